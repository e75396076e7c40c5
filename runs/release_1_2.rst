===========
Release 1.2
===========

Run "release 1.2" builds both levels with both timer mends, 7949015 (a
held walk gives way to a tick) and 9416c28 (a walk that waits for queue
room gives way to an insert swap), on the 15-core build machine at eight
threads. The builds started at 06:41 on 2026-12-25 in a clean clone whose
``build/`` was a link to an empty folder, at 4412ae7 with the timer of
9416c28 in the working tree (``make gds`` and ``make views`` of the slice,
then of the top). At 07:43, during the slice's detailed route, the clone
moved to 04a78d4 without rewriting that file; 04a78d4 holds exactly that
timer, and the commits after 4412ae7 change only the bench, the documents
and the run records, none of them a stage input. The stages are judged by
their content, so ``make signoff RELEASE=1`` at a later commit takes these
builds as done.

The resumed run "release 1.2 candidate 2" shared the machine until 09:30,
at a lower priority, and one ``.ci/run`` of 04a78d4 ran beside the top's
build (19 of 19 steps passed in 14 minutes). The session's stop at 12:00
ended the top's build in its ECO stage, after the routed database was
saved.

The run was resumed at 12:13 in the same clone, still at 04a78d4 with no
tracked file changed, by ``make signoff RELEASE=1 NUM_THREADS=8`` on the
kept ``build/``. Every stage was judged by its digest: the slice's build and
views and the top's stages up to the detailed route were taken as done in
under a minute, the top's build went on from its ECO stage, and the slice's
sign-off run and every later step ran again. The resumed run took 2 h 29
min and ended at 14:42 with **SIGNOFF ALL PASS**. No other build ran beside
it.

Slice
=====

The slice's build took 84 minutes (06:41 to 08:05). Its global route had
no overflow, with setup +19.0 ps and hold +6.2 ps; the tree step added 776
hold cells and the global route's repair 14, and the ECO none. The own
extraction of the final database read setup +27.8 ps and hold +3.0 ps.

``signoff run signoff/lro_slice.toml --out build/signoff/lro_slice -j 6
--release`` ran from 08:07 to 08:39 beside the top's build and gave
**SIGNOFF PASS**, and again from 12:13 to 12:45 in the resumed run, with the
same figures::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS lro_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice figure
     - release 1.2 candidate 2
     - release 1.2
   * - setup slack SS, TT, FF (ps)
     - +24.0, +133.3, +166.0
     - +27.8, +138.3, +169.5
   * - hold slack FF, TT, SS (ps)
     - +3.5, +10.6, +18.9
     - +3.0, +9.5, +17.9
   * - standard-cell area (um2), wire (um)
     - 2,920.6, 146,044
     - 2,896.2, 144,278
   * - clock skew, slew (ps)
     - 51.5, 54.7
     - 43.1, 44.0
   * - power at TT (mW), static drop
     - 22.20, 0.445%
     - 22.19, 0.445%
   * - mutants, main and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Top
===

The top's build started at 08:05 on the slice's routed views. Its tree
step added 1,924 hold cells and the global route's repair 138; global
route had no overflow, with hold +10.0 ps and setup met (the lockup latches'
D pins read 0.0 ps, their borrowed time; the worst flop endpoint +19.4 ps).
The detailed route ran from 08:43 to 11:55, 3 h 10 min in the router, the
machine shared until 09:30 with the resumed candidate run. Its passes left
14,648, 1,751, 945, 20, 2, 2 and 0 violations; the first three took 49, 69
and 40 minutes (47, 64 and 36 in run "release 1.2 candidate 2").

The ECO stage read the routed wires at worst setup 0.0 ps (the lockup
latches' D pins, by borrowed time) and hold +5.2 ps, and swapped no cell:
no clock gate or lockup latch for setup, no hold-path cell and no slew
driver. Flat timing at FF in both modes, in the resumed run, read setup
+205.8 ps and hold +3.0 ps (inside the slices) and listed no top endpoint
below the stage's 2 ps margin, so the stage added no delay cell and the
block was not routed again. The top's build ended at 12:31, 18 minutes
after the resume; its own extraction read setup 0.0 ps at SS on the lockup
latches and hold +5.2 ps at FF. The views took five minutes and the
hand-off passed (22 files, the manifest naming 04a78d4 with no tracked file
changed).

Sign-off of the top and own checks
==================================

The top's ``signoff run signoff/lro_top.toml --release -j 10`` ran from
12:45 to 14:37 and gave **SIGNOFF PASS**::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lro_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared the run with the top's rows of
``runs/signoff.csv`` (run "hold record"), and every figure lay within its
bar.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top figure
     - release 1.1
     - release 1.2 candidate 2
     - release 1.2
   * - setup slack SS, TT, FF (ps)
     - +9.9, +143.6, +201.8
     - +25.6, +140.6, +190.7
     - 0.0, +122.6, +199.4
   * - hold slack FF, TT, SS (ps)
     - +4.5, +14.1, +16.9
     - +3.0, +13.3, +21.7
     - +5.2, +15.0, +21.3
   * - power at TT (mW), slices
     - 192.87, 177.33
     - 193.41, 177.57
     - 193.21, 177.52
   * - static drop, IR map VDD and VSS
     - 0.88%, 1.65% and 1.69%
     - 0.91%, 1.65% and 1.69%
     - 0.91%, 1.65% and 1.69%
   * - standard-cell area (um2), wire (um)
     - 8,130.4, -
     - 8,143.5, -
     - 8,100.2, 447,272
   * - hold cells of the top, of the slice
     - 2,271, 735
     - 2,339, 883
     - 2,062, 790
   * - routed cells
     - 201,413
     - 204,643 (8 x 19,802 + 46,227)
     - 202,524 (8 x 19,578 + 45,900)

The worst setup slack at SS, 0.0 ps, is on the D pins of lockup latches
after a slice's scan output (``g_slice[4].u_slice/scan_out[0]`` to
``scan_lockup_0_84/D``; ``scan_lockup_2_214/D`` at TT and FF). A
``DLLx1`` is open while its clock is low, so a path that arrives after the
falling edge borrows from the latch's open phase, and the timer reports the
borrowed path at 0.0 ps and times the borrowed part on to the next
element. The next worst endpoints in flat timing at SS are the time base's
clock-gate enable (``u_time.u_count_gate.u_icg/ENA``, +8.7 ps) and a slice
queue register (``g_slice[4].u_slice/u_queue/write_index[0]_reg/D``,
+26.5 ps). In release 1.1 the worst setup path also ended on a lockup
latch, ``scan_lockup_1_224``, at +9.9 ps after the ECO had swapped it to
SLVT. The ECO swaps a lockup latch only where it launches a path within
its setup margin; here the latches at 0.0 ps are the paths' ends, launched
from the slices' scan outputs, so it swapped none.

Every own check passed:

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Step
     - Verdict
     - Figures
   * - scan_lro_slice, scan_lro_top
     - PASS
     - 2 and 4 chains, 0 wrong bits; the top's ``clk_core`` chains hold
       12,849, 12,849 and 12,848 elements with 526 lockup latches (86, 224
       and 216), its ``clk_ref`` chain 11
   * - four_state
     - PASS
     - 0 design assertion failures, 0 SRAM corruptions
   * - flat_timing
     - PASS
     - func SS setup +0.2, hold +17.8; func FF setup +205.8, hold +3.0;
       shift SS setup +702.6, hold +17.8; shift FF setup +818.5, hold +3.0
       ps. ``clk_core`` mean insertion 585.5 ps at SS and 364.9 ps at FF
       over 39,114 registers (skew 297.0 and 171.9 ps), 24.5 and 10.5 ps of
       skew between the slice pins
   * - layout_checks
     - PASS
     - slice 12 of 12, top 20 of 20
   * - reset_bypass
     - PASS
     - the synchronizers' flops reach only each other
   * - power_ratio
     - PASS
     - idle 13.1%, partial 34.5% of full load (standard cells 16.361,
       5.651 and 2.139 mW)
   * - power_windows
     - PASS
     - workload window 133.588 mW, the highest (standard cells 35.126 mW);
       whole run 75.915, full load 68.567 mW
   * - cell_counts
     - PASS
     - 202,524 against about 214,000 (-5.4%): 163,927 logic, 8,382 hold,
       9,609 clock tree, 20,606 repair (526 lockup latches among them);
       194,142 without the hold cells
   * - hold_cells
     - PASS
     - slice 790 of at most 900 (input port 215, scan input 259, SRAM input
       282, register data 34); top 2,062 of at most 2,500 (input port
       1,474, scan input 386, register data 202)
   * - hold_shift
     - PASS
     - both levels
   * - ir_map
     - PASS
     - VDD 1.65%, VSS 1.69% against 3%

Notes
=====

The power ratios moved toward their limits: idle 13.1% of full load
against 15%, from 11.3% in release 1.1 and 11.9% in candidate 2. The
standard cells' idle power rose from 1.83 to 2.14 mW while full load rose
from 16.14 to 16.36 mW. The power runs annotate 38,561 of the 39,087
registers; the 526 left out are the lockup latches.

The slice's hold cells fell from 883 in candidate 2 to 790, 55 more than
release 1.1's 735; the top's fell from 2,339 to 2,062, 209 fewer than
release 1.1's 2,271.

Record runs
===========

``runs/signoff.csv`` is written by ``signoff run --record`` and compared by
the record check of every later run. After the release passed, ``signoff
run signoff/lro_slice.toml --record -j 4`` ran on the release's slice
databases in a second clone at 04a78d4 (14:24 to 15:19, beside the pictures
and the top's record run) and gave SIGNOFF PASS with the same figures as the
release run; it wrote the slice's 27 rows (setup +27.8 ps, hold +3.0 ps,
22.19 mW, 2,896.2 um2 of cells, 144,278 um of wire, 17,630 synthesized
cells, 14,742 timed endpoints), which replace those of the frozen rebuild
of release 1.1. ``signoff run signoff/lro_top.toml --record -j 10`` ran on
the release's top databases in a third clone at 04a78d4 (14:51 to 16:48)
and gave SIGNOFF PASS with the same figures as the release run; it wrote
the top's 28 rows (setup 0.0 ps, hold +5.2 ps, 193.21 mW, 8,100.2 um2 of
cells, 447,272 um of wire, 50,340 timed endpoints), which replace those of
run "hold record". Both levels' rows are now release 1.2's.
