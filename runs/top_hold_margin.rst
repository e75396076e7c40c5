=====================================
Top with a hold margin of 20 ps
=====================================

The top was rebuilt from synthesis in the frozen outline, 534.60 x 267.30 um,
with the flow of commit fb0caf0 at eight threads, on the routed views of run
"slice timer fix" (run "top hold margin"). Against run "top frozen route" it
adds the stitch that keeps the tick synchronizer's second stage right behind
its first (0a91709), and a hold margin of 20 ps in place of 10 ps at the tree
and at global route (fb0caf0).

Cause
=====

In run "top frozen route" the margin of 10 ps left +9.9 ps at global route,
-3.0 ps on the routed wires before the ECO, -0.9 ps after it in the ECO's own
timing, +0.7 ps in the final report and -0.7 ps at sign-off, on
``scan_in[1]`` to ``u_config/closes[4][27]_reg/SI``. Its hold cells were
already at the slowest threshold voltage, so the ECO could not swap them. The
next endpoints at sign-off, +0.9 to +4.4 ps at FF, were short register paths
inside ``u_front`` (``parse_length[0]_reg`` to ``insert_record[41]_reg``, a
QN output and one inverter), whose capture branch sits behind a second
clock gate and two balance buffers, 64 ps after the launch branch. Detailed
routing moved hold by up to 13 ps on such paths, and sign-off's extraction
read it 1.4 ps worse than the flow's. The margin of 20 ps covers both with
about 5 ps to spare. Timing repair has one hold margin for all endpoints, so
the margin is raised for all of them.

Stages
======

Setup and hold are the flow's own, at the worst of SS and FF, on placement
or global-route estimates up to global route and on the flow's extraction
after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis, placement
     - +23.1
     - -
     - as in run "top frozen route": 39,288 cells at synthesis, 40,452 cells
       and 7,340.8 um2 placed; the chain report reads
       ``u_time.u_sync.stage1_reg``, ``u_time.toggle_synced_reg``, then a
       lockup latch
   * - clock tree and repair
     - -14.5
     - +16.1
     - 520 delay buffers; 12,829 endpoints below the margin, 12,003
       ``HB4xp67`` hold cells (1,896 with the margin of 10 ps); the same two
       pins over the 320 ps slew limit as before, the scan input
       ``u_config/closes[4][27]_reg/SI`` at 372.1 ps behind a hold cell
   * - global route
     - +21.1
     - +20.0
     - no overflow (M4 at 14.4% of its tracks); seven slew misses repaired
       with 11 buffers; 500 more hold buffers for 486 endpoints (237 before);
       no pin over the slew limit in the stage's report
   * - detailed route
     - -
     - -
     - 2 h 35 min for the stage, 2 h 30 min of it in the router; violations
       after each pass 14,744, 1,632, 958, 13, 2, 2, then 0; 460,402 um of
       wire, 518,083 vias
   * - ECO
     - +25.1
     - +7.6 before, +10.5 after
     - one cell to a slower threshold voltage for hold, none for slew or the
       clock gates' enables; the wires are unchanged
   * - final
     - +25.1
     - +10.5
     -

The top holds 12,503 hold cells (12,001 ``HB4xp67``, 501 ``BUFx2``, one
``BUFx4``) against 2,133 in run "top frozen route". They add about
1,200 um2 of cell area. The detailed route took 16 minutes less than run
"top frozen route", which ran beside a trial for its first 21 minutes.

Own checks on the routed databases
==================================

``make signoff`` at commit 0db1f24 ran on the cache's builds, which it found
up to date (the slice of run "slice timer fix" and this run's top), with
every step but the slice's sign-off run, which passed at e2f37ef on the same
slice. Its steps, in order:

- views and ``make handoff``: the slice's and the top's LEF and SS, TT and FF
  models, one session a corner; HANDOFF PASS, 22 files, commit 0db1f24 with
  no tracked file changed.
- ``make scan-shift`` on both levels: SCAN SHIFT PASS, 2 chains of the slice
  and 4 of the top, no wrong bit.
- ``make four-state``: FOUR-STATE PASS, no design assertion failure and no
  SRAM corruption.
- ``make flat-timing``: PASS in both modes at both corners:

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup WNS (ps)
       - Hold WNS (ps)
       - ``clk_core`` skew at the slice pins (ps)
     * - func SS
       - +25.1
       - +24.3
       - 30.2
     * - func FF
       - +202.7
       - +5.7
       - 16.4
     * - shift SS
       - +695.7
       - +24.3
       - 30.2
     * - shift FF
       - +813.3
       - +5.7
       - 16.4

  The mean ``clk_core`` insertion at the registers is 583.3 ps at SS and
  363.0 ps at FF.
- ``make layout-checks``: slice 12 of 12, top 20 of 20 pass: widest plain
  channel 11.88 um, keep-out empty and blocked on M1 to M7, 812 of 812 ports
  on their edges, slices in their rows and orientations, SLVT 1.3% of
  56,329 cells.
- ``make reset-bypass``: the target passed (the synchronizers' flops reach
  only each other in shift mode, and the functional-mode run fails, as it
  must), but the summary judged it FAIL: it took the functional-mode run's
  expected FAIL line, printed last, as the verdict. Commit ce188e4 gives that
  run a line of its own, which the summary now asks for; the target's rerun
  at ce188e4 printed PASS and that line.
- ``make power-ratio``: POWER RATIO PASS, idle 12.2% and partial load 33.8%
  of full load (16.409, 5.544 and 2.003 mW of standard cells at TT; SRAMs
  52.206, 19.056 and 6.237 mW, estimates).
- ``make ir-map`` on this run's sign-off and the slice's of e2f37ef: IR MAP
  PASS, 1.26% on VDD and 1.31% on VSS at 1.25 times peak (estimates), the
  worst at the pins of slice 0; picture ``runs/lro_top_ir_map.png``.

The summary of that run read SIGNOFF ALL FAIL: besides reset_bypass above, it
judged the top's SIGNOFF PASS a failure, since it compared the whole verdict
line, which goes on with the level and the counts, with ``SIGNOFF PASS``
(fixed in commit 4121f7f), and the slice's sign-off step was left out.

Sign-off run
============

``signoff run signoff/lro_top.toml --record -j 12`` at commit 0db1f24, from
``make signoff`` (2 h 1 min, beside the own checks above and, for its last
45 minutes, a CI run): **SIGNOFF PASS**, 29 checks passed; frozen, antenna,
rebuilt, faults and record not applicable. The lock compared both locked
limit files. The layout rule check ran on 292 of the die's 1,458 windows and
passed (276,743 markers in the 18 rules that stock blocks break too, not
judged). Figures, written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (worst of modes and corners)
     - +25.1 ps
   * - hold slack (worst of modes and corners)
     - +10.5 ps, at FF
   * - power at TT, workload run (estimate)
     - 136.75 mW
   * - IR drop at peak (estimate)
     - 0.63% on VDD, 0.65% on VSS, against 1.8%
   * - cell area, wire length
     - 9,159.3 um2, 460,403 um
   * - timed endpoints
     - 50,320

A first sign-off run at commit fb0caf0 was stopped after 20 minutes: it ran
in a checkout where the locked limits could not be compared (lock not
applicable), and crossings, which passed every item, failed only on its
pending row, as slack would have. Commit 0db1f24 cleared both rows.
