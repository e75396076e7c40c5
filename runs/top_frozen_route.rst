=====================================
Top routed in the frozen outline
=====================================

The top was rebuilt from synthesis in the frozen outline, 534.60 x 267.30 um,
with the flow of commit 2597d7d at eight threads, on the routed views of run
"slice timer fix" (run "top frozen route"). Against run "top frozen" it adds
the slew repair with the test controls free after the tree (26d693c) and at
global route (880ae8b). It is the first top in the frozen outline with a
routed database, an ECO, a GDS and a sign-off run.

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
   * - synthesis
     - -
     - -
     - 39,288 cells, 6,884.9 um2 (top module without the slices)
   * - placement
     - +23.1
     - -
     - 40,452 cells, 7,340.8 um2, 12.0% of the core less the slices; three
       ``clk_core`` chains of 12,846 with 516 lockup latches
   * - clock tree and repair
     - -14.3
     - +6.1
     - 520 delay buffers, 1,896 ``HB4xp67`` hold cells; two pins over the
       320 ps slew limit, a scan input of the configuration registers
       driven by a hold cell at 372.1 ps
   * - global route
     - +20.9
     - +9.9
     - no overflow (M4 at 14.4% of its tracks); 237 more hold buffers; six
       data pins over the slew limit, up to 364.7 ps
   * - detailed route
     - -
     - -
     - 2 h 51 min with pin access; violations after each pass 14,353,
       1,573, 964, 12, then 0; 450,830 um of wire, 474,324 vias
   * - ECO
     - +25.6
     - -3.0 before, -0.9 after
     - 8 cells to a slower threshold voltage for hold, 1 driver to SLVT for
       slew (two pins were over the limit, at up to 339.1 ps); the wires are
       unchanged
   * - final
     - +25.6
     - +0.7
     - the worst hold endpoint is ``u_config/closes[4][27]_reg/SI`` at FF

The detailed route took longer than the old outline's (2 h 17 min) and its
passes followed the same course. The stage began while a trial route ran
beside it for 21 minutes at six threads (see below), which slowed its first
pass: 50% of it took 23 minutes, against 15 minutes in run "top frozen".

Own checks on the routed databases
==================================

- ``make layout-checks``: slice 12 of 12 pass (53.1% utilization), top 20 of
  20 pass: channels at most 11.88 um, keep-out empty of pins, wiring and
  cells and blocked on M1 to M7, 812 of 812 ports on their edges, slices 0
  to 3 MX in the north row and 4 to 7 R0 in the south row, supply wiring up
  to M9, SLVT 1.5% of cells.
- ``make scan-shift LEVEL=lro_top``: SCAN SHIFT PASS through every chain of
  the routed top and slices, 516 lockup latches in the netlist and in the
  chain report.
- ``make flat-timing``: PASS in both modes at both corners, with the slices'
  routed netlists and parasitics flat in the top:

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup WNS (ps)
       - Hold WNS (ps)
       - ``clk_core`` skew at the slice pins (ps)
     * - func SS
       - +25.7
       - +19.7
       - 24.7
     * - func FF
       - +207.1
       - +0.9
       - 10.3
     * - shift SS
       - +702.1
       - +19.7
       - 24.7
     * - shift FF
       - +818.6
       - +0.9
       - 10.3

Trial: global-route layer adjustments
=====================================

The first pass of detailed routing left 8,720 violations, most of them on
M2 (eolKeepOut, spacing and shorts in run "top frozen"), while global route
used M5 for 3.1% and M7 for 0.06% of their tracks. A trial on this run's tree
database (six threads, beside the main run) raised the adjustments from M2
0.35, M3 to M7 0.25 to M2 0.6, M3 0.45, M4 0.3 and M5 to M7 0.2. Global route
then moved 29% of the M2 demand up (M6 from 11.0 to 13.6% of a smaller
capacity), read setup +18.3 ps and hold +10.0 ps, and listed no pin over the
slew limit. At 40% of the first pass of detailed routing it had 3,511
violations against the main run's 4,415 at the same point. It was stopped
there, 21 minutes in, because it slowed the main run; whether it shortens
the whole route is not known.

Sign-off run
============

``signoff run signoff/lro_top.toml --record -j 12`` (1 h 44 min, verdict
SIGNOFF FAIL) ran on this run's GDS and database, beside the own checks above, with the slice's routed views, GDS and
sign-off run of commit e2f37ef. The layout rule check ran on 292 of the die's
1,458 windows, passed (276,828 markers in the 18 rules that stock blocks break
too, not judged) and took 3,457 s, 58 minutes at 12 jobs, with the
configuration's patience of 4.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Finding
   * - lock, size, structure, bench, design, coverage, equiv, rtl, gatesim,
       mutants, power, lvs, parasitics, corners, drc, constrained, sdc,
       grid, placement, macros
     - pass
     - power 136.7 mW at TT (estimate); coverage 100% of lines and
       branches; mutants 93.3% and 90%; setup +25.6 ps at SS
   * - crossings
     - fail
     - ``tick_toggle_reg`` to ``u_time.u_sync.stage1_reg``: stage 1 of 2
       must feed one flip-flop of its own clock and nothing else, and feeds
       ``scan_lockup_1_59`` and ``u_time.toggle_synced_reg``. The chain was
       stitched by nearest neighbour with the second stage ahead of the
       first, so the first stage's output went on to the next element
       through a lockup latch. Commit 0a91709 keeps the second stage behind
       the first.
   * - slack
     - open
     - hold -0.663 ps (func) and -0.730 ps (shift) at FF, 1 of 25,020
       endpoints: ``scan_in[1]`` to ``u_config/closes[4][27]_reg/SI``, the pin
       that the tree stage left at 372 ps of slew behind a hold cell. The
       flow's final timing read +0.7 ps there.
   * - electrical, clocks, ir
     - fail on a stale row
     - Every item passed; each failed only because its row in
       ``signoff/pending`` (from the old outline's top) had nothing left to
       cover. The rows are removed. IR 0.63% on VDD and 0.65% on VSS at peak
       (estimate), against 1.8%; port-register skew 36.0 ps against 50 ps;
       clock-pin slew 36.0 ps.

The stitch fix at global route
==============================

A ``make`` target of the routed pictures, run in a checkout at commit
0a91709 while the sign-off run went on, rebuilt the top from global
placement, since the stitch script had changed (run "top stitch fix"; the
slice's global placement was rerun too and came out identical, so nothing
after it was rebuilt). The chain report then reads
``u_time.u_sync.stage1_reg``, ``u_time.toggle_synced_reg`` and a lockup
latch, in that order. The tree stage matched this run (-14.3 ps, +6.1 ps,
1,896 hold cells), and global route read setup +21.4 ps and hold +10.0 ps
with no overflow and no pin over the slew limit. The rebuild was stopped 4
minutes into detailed routing; the sign-off run above read this run's
routed database and GDS, which the rebuild had not reached.
