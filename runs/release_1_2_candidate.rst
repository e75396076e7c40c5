=====================
Release 1.2 candidate
=====================

``make signoff RELEASE=1 NUM_THREADS=8`` ran at commit 13c01dd, the first
commit with the timer mend and its bench cases, in a clean clone whose
``build/`` was a link to an empty folder, from 20:57 on 2026-12-24 on the
15-core build machine (run "release 1.2 candidate"). The slice was built and
signed off with the release bars. The run was stopped while the top was in
its detailed route, so the top has no figures from it, and the summary was
not written.

Slice
=====

The slice's build took 78 minutes, 60 of them in the detailed router, whose
first pass left 6,374 violations (``[INFO DRT-0199] Number of violations =
6374``) and its fifth 0. For its first 13 minutes a second build of the same
slice ran beside it, and the test command for a further 16. Its
``signoff run signoff/lro_slice.toml --release`` gave **SIGNOFF PASS**::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS lro_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with the rows of the frozen rebuild of
release 1.1 in ``runs/signoff.csv``, and every figure lay within its bar.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run "release 1.1" (33f8809)
     - Run "release 1.2 candidate" (13c01dd)
   * - setup WNS at SS, TT, FF (func)
     - +24.5, +135.5, +171.3 ps
     - +24.0, +133.3, +166.0 ps
   * - hold WNS at FF, TT, SS (func and shift)
     - +3.1, +9.3, +18.3 ps
     - +3.5, +10.6, +18.9 ps
   * - standard-cell area (sign-off)
     - 2,882.2 um²
     - 2,920.6 um²
   * - synthesized cells, timed endpoints
     - 17,754, 14,738
     - 17,687, 14,742
   * - wire length
     - 146,582 um
     - 146,044 um
   * - clock tree at SS
     - insertion 255.6 ps, skew 52.0 ps, slew 52.6 ps
     - insertion 261.3 ps, skew 51.5 ps, slew 54.7 ps
   * - power at TT in the workload window
     - 22.17 mW (SRAMs 19.78 mW)
     - 22.20 mW (SRAMs 19.78 mW)
   * - static drop
     - 0.445% (3.12 mV)
     - 0.445% (3.12 mV)
   * - hold cells, routed
     - 735: input port 215, scan 251, SRAM 237, register data 32
     - 883: input port 215, scan 273, SRAM 360, register data 35
   * - mutants, main and control draw
     - 96.7% (29 of 30), 95% (19 of 20)
     - 96.7% (29 of 30), 95% (19 of 20)

The hold cells come from ``make hold-cells LEVEL=lro_slice`` on a copy of
the run's final database, which the run's own step had not reached. The SRAM
inputs took 123 more than in release 1.1: their worst endpoint misses hold by
56.7 ps at FF without the cells (``u_ring.u_ring.u_macro/wd_in[55]``), so the
macro clocks of this layout arrive later against their data. The count is
within the bound of 900. The same command with ``HOLD_BOUND=100`` failed as
it must: ``hold cells: FAIL, 883 hold cells in the slice, above the bound of
100``.

The draw of mutants follows the netlist, so it differs from release 1.1's.
Its control draw left #106 alive (``u_flow.u_update.pack_two`` inverted),
which sends the handle pack after each appended segment. The bench did not
check how many entries a handle record carries. It now checks that a handle
record of fewer than three entries is followed, as the slice's next record, by
a descriptor of one of its flows (*Lovebird-LRO specification*, Descriptor
queue, handle pack and free ring). On a copy of the RTL with the mutation, 11
of the 12 runs failed on that check alone, for example ``ERROR slice 0:
handle record of 1 entries (flows 271) followed by a handle record of 1
entries (flows 161), expected a descriptor of one of its flows``; only
``latency``, which makes no handle record, passed. The slice's mutants run
with the check (``--only mutants``, same draw) caught 29 of 30 and 20 of 20,
#106 by ``close_rules``, and left only #5.

Top
===

The top's build started at 22:17 on the routed slice views. Global route had
no overflow, and the flow's timing there read a worst setup slack of +4.8 ps
and a worst hold slack of +9.1 ps. The first pass of the detailed route took 54 minutes and left 15,303
violations (14,961 in run "release 1.1"). The second pass, with the test
command running beside it, was at 20% with 13,577 violations after 15
minutes when the run was stopped.

Not run
=======

The top's build after detailed route, its views, the hand-off, the top's
sign-off run and every own check (scan shift, four-state run, flat timing,
layout checks, power ratios, power windows, cell counts, hold cells and hold
moves, IR map) did not run in this candidate.
