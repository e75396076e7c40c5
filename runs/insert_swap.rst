===========
Insert swap
===========

The bench's held-swap cases ran on the slice timer before and after the mend
that lets a held walk give way to an insert swap (run "insert swap"). The
cases were run alone (``+test=timer_backlog +timer_case=swap_walk``,
``swap_relink`` and ``swap_flush``) and in the backpressure run, once on the
timer of 4412ae7 and once with the mend of 9416c28, and ``make test`` ran
once on the mended RTL with ``NUM_THREADS=4``.

Cause
=====

An insert whose timeout needs another push bucket asks the timer sequencer
for a swap, which the sequencer serves only from its idle state. A walk,
relink or flush walk gave way to a tick or a time write, but not to a swap,
so while it waited for queue room the insert waited with it until the next
tick made it give way. Inserts that make no record need one queue entry and
could otherwise go on. Meanwhile the slice's steering buffer filled and
``ingress_tready`` fell for every slice.

Fix
===

``give_way`` also counts a swap request while the queue lacks room. The
walk and the flush keep their place, and a relink drops the heads that it
has read and reads them again after the reload, as for a tick. A relink that
waits for a bank with room in the queue still does not give way to swaps,
so inserts on its bank cannot keep it out. With room in the queue the
sequencer behaves as before.

Runs
====

Each case holds the engine of slice 5 on a full queue with
``descriptor_ready`` low: a walk at its first timer close, a walk of 40
relinks, or a flush walk. It writes the timeout (7, or 307 for a level-1
bucket) 600 cycles into a microsecond, then offers 16 data headers that open
descriptors on fresh flows of that slice. The bound is four slots for the
reload and one slot for each insert, 2 x (4 + 16) = 40 cycles, and each of
the 16 descriptors must close in the walk of its open time plus its timeout.
On the earlier timer every case failed::

    ERROR held walk, timeout 7: 16 headers taken 392 cycles after the first was offered, more than 40
    ERROR held relink, timeout 307: 16 headers taken 392 cycles after the first was offered, more than 40
    ERROR held flush, timeout 7: 16 headers taken 398 cycles after the first was offered, more than 40
    ERROR slice 5 flow 30, opened at time 9 with timeout 7: timer close at time 17, after the walk of 16

The last line comes from the headers that the top had accepted before the
tick but that the slice inserted after it, so their descriptors closed 1 us
late.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - earlier timer (4412ae7)
     - mended timer
   * - 16 headers taken, six cases
     - 391 to 398 cycles
     - 22 to 23 cycles
   * - backpressure run
     - BENCH FAIL (walk 7 and relink 307)
     - BENCH PASS, 7,305 descriptors, 0 errors
   * - timer-backlog run, all cases
     - -
     - BENCH PASS, 1,518 descriptors, 0 errors
   * - ingress, slice inserts, close latency
     - 1000, 500, 13
     - 1000, 500, 13
   * - mutants of the top, main and control
     - 28 of 30, 18 of 20 (run "release 1.2 candidate 2")
     - 28 of 30, 18 of 20
   * - mutants of the slice, main and control
     - 29 of 30, 20 of 20 (run "release 1.2 candidate 2")
     - 29 of 30, 20 of 20

``make test`` passed 19 of 19 steps in 27 minutes beside a slice build. The
ingress, insert and latency figures are those of ``signoff run
signoff/lro_top.toml --only lock,design,bench`` on the mended RTL.

A level-1 deadline lies 307 us ahead, longer than the bench's idle
watchdog allows, so the cases with timeout 307 run the time base 100 times
faster until 3 us before the deadline, as the wrap run does throughout, and
check the close at the usual rate.

Not checked
===========

- The slice rate with every insert on one bank (444 per kcycle) has no
  bench figure and was not measured. The new term needs a queue short of
  room, which that case does not have.
- The bench and its model fix eight slices, so the six-slice build ran only
  in a scratch copy with both set to 6: the three swap runs failed before
  the mend (391 to 399 cycles) and passed after (22 to 23 cycles). The
  backpressure run uses slice 6 and cannot run with six slices.
- The relink case runs ahead of every flush, because the model judges a
  flush's closes by each flow's present state (README, Known weaknesses).
