=============
Timer backlog
=============

The bench's timer-backlog cases ran on the slice timer before and after the
mend of 7949015 (run "timer backlog"): ``signoff run signoff/lro_top.toml
--only lock,design,bench`` with the cases of 13c01dd, once with
``rtl/slice/lro_slice_timer.sv`` as at e4ec27b and once as at 7949015, and
``--only mutants`` on the mended RTL.

Cause
=====

A slice's timer sequencer moved the push time and reloaded the push-head
register only in its idle and swap states. A walk, relink or flush walk
stayed in its own state until it could launch its next flow operation, and
an operation that can close a descriptor needs three free queue entries.
With the queue short of room, because the host held ``descriptor_ready`` low
or the slice waited for pointers, inserts still went on, since they need one
entry, and took ``push_time + timeout`` from the tick at which the walk had
stopped. Their descriptors were pushed into a bucket that lay in the past by
the time the walks caught up, and closed early.

Fix
===

Each of the three states returns to the idle state when ``time_now`` has
moved or a time write waits, no operation is in flight and none launches in
that cycle. The walk and the flush keep their place in their registers. A
relink drops the target heads that it has read and reads them again after
the reload, since the reload may load or write back that bucket. Insert swaps
did not make the engine give way in this mend, so an insert that needed
another bucket still waited for the engine (mended in run "insert swap").

Runs
====

The four cases of ``+test=backpressure`` (and ``+test=timer_backlog``) check
every descriptor that opens while the engine waits, by its handle, against
the walk of the tick to *t + T*. On the earlier timer the run failed with 12
errors, for example::

    [40542000] ERROR slice 7 flow 54, opened at time 37 with timeout 4: timer close at time 40, before the walk of 41
    [55376000] ERROR slice 7 flow 74, opened at time 52 with timeout 5: timer close at time 55, before the walk of 57
    [105049000] ERROR slice 6 flow 114, opened at time 102 with timeout 6: timer close at time 105, before the walk of 108

Each case alone failed as well (``+timer_case=``): pool "opened at time 37
with timeout 4: timer close at time 40", walk "opened at time 10 with timeout
6: timer close at time 13", relink "opened at time 7 with timeout 12: timer
close at time 16", flush "opened at time 6 with timeout 8: timer close at
time 10". A variant of the mend that left the relink state out failed the
relink case. In the smallest-pool case only the rounds with timeouts 4 and 5
closed early on the earlier timer; those with 2 and 3 passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - earlier timer
     - mended timer (7949015)
   * - backpressure run
     - BENCH FAIL, 12 errors
     - BENCH PASS, 7,024 descriptors checked, 0 errors
   * - held descriptors closing at *t + T*
     - no: 1 to 4 us early
     - every one, for example "opened at time 128 with timeout 12: timer close at time 140"
   * - smallest pool, latest close after its deadline
     - -
     - 8 us, 76 closes checked
   * - ingress, slice inserts, close latency
     - 1000, 500, 13
     - 1000, 500, 13
   * - bench group time, backpressure cycles
     - 49 s, under 150,000
     - 66 s, 212,612
   * - mutants of the top's draw, main and control
     - 28 of 30, 18 of 20 (run "release 1.1")
     - 28 of 30, 18 of 20

The survivors in ``lro_slice_timer.sv`` (#30, #96, #104) are the ones that the
specification's Verification section already lists. None of the 50 drawn
mutants touched the new logic. No case of this run changes the timeout while
a walk is held; run "insert swap" adds such cases.


Checks seen to fail
===================

Two checks of the bench were run on spoiled copies of ``tb/lro_tb.sv`` at
69d4607 (``signoff run signoff/lro_top.toml --only lock,design,bench -j 3``
in scratch clones; the spoiled copies are not kept):

- With the bypass stream of the smallest-pool case left out, so that its
  queue never backs up, the backpressure run fails with "smallest pool: 76
  timer closes checked, the latest 0 us after its deadline" and "ERROR
  smallest pool: no close came late, so the walks never waited for
  pointers"; the other bench items pass.
- With the descriptors of the final drain withheld from the pack-order
  check, so that the last partial handle record of a slice is never
  followed, the single-slice run and both random runs fail at the end of
  the run, for example "ERROR slice 0: handle record of 2 entries (flows 96
  483) still without its descriptor at the end" (random, seed 2, five
  slices). The workload run fails in its drain on a partial handle
  record followed by another handle record, and at its end as well.
