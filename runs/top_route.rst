=============
Top route
=============

The top was placed again with its scan chains, tie cells for each load and the
slice outline of run "slice route" (commit c218b45), and then taken through its
clock tree, global and detailed route on the slice's routed views (commit
db8bd39), at eight threads.

Placement
=========

The die is 571.32 x 285.66 um, the 2:1 outline around two rows of four slices
of 98.28 x 110.70 um, with 10.8 um channels and 71.82 um end regions. After
detailed placement the top has 39,551 cells (7,209 um²) and WNS +30.4 ps at SS
with ideal clocks. The first placement of this run left the reset
synchronizers' tie net, which fed 19 pins across the die, at 2.4 ns of slew.
``repair_tie_fanout`` now gives every load its own tie cell (19 TIEHI and 316
TIELO cells).

Clock tree
==========

From ``make clock-report LEVEL=lro_top CLOCK_STAGE=cts`` (11,337 sinks with
the slices' clock pins, placement wire estimates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Worst clock-pin slew (ps)
   * - SS
     - 61 / 676 / 761
     - 700
     - 182 at ``g_slice[0].u_slice/clk_core``
   * - TT
     - 44 / 508 / 576
     - 532
     - 153

The 13 sinks near 60 ps are the ``clk_ref`` registers, which the report
counts with the rest. Flat timing (below) gives the ``clk_core`` figures on the
routed database: the slices' clock pins are reached at 330 to 364 ps at SS and
their registers at a mean of 588 to 621 ps, while the top's own registers lie
between 551 and 734 ps (mean 649 ps). The tree is thus balanced against the
slices' insertion, but it is slow and its spread is 182 ps over all 38,580
registers, against 50 ps inside a slice. Hold repair at the tree stage added
6,149 buffers, and the clock-pin slew at TT is far above the 60 ps limit.

The tree builder took the whole die as one tree of clusters of 20 within 30
um, with no trunk along the spine. The next run needs the planned structure: a
trunk from the south pin up the centre channel and along the spine, with taps
that drive the port and spine registers and the slice gates, and a stronger
driver on each gate's wire to its slice pin.

Global and detailed route
=========================

Global route with repair had no overflow and used little of the tracks (M2
9.8%, M3 7.4%, M4 12.2%, M7 0.01%). It read WNS -76.3 ps at SS on the
whole-slice and top clock-gate enables, and hold +10.0 ps. Detailed routing
took about 140 minutes at eight threads, most of it in the first two passes
(14,668, 1,873, 1,011, 19, 1, 1, then 0 violations). The ECO found no
threshold swap that helps, since the misses come from the clock tree, and it
stopped once on a pin swap that its last pass made, which the stage now
skips.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - clock tree and repair
     - -75.4
     - +7.3
     - placement estimates, 6,149 hold buffers
   * - global route and repair
     - -76.3
     - +10.0
     - overflow 0
   * - routed, own extraction
     - -36.9
     - -10.6 (FF)
     - two core clock-gate enables; hold at ``u_front/ingress_valid_reg/D``

The routed top has 58,819 cells with taps, tie cells and hold buffers (8,446
um²), so the eight slices and the top hold 234,875 cells. The own timing
report also lists data nets with slew up to 386 ps against the 320 ps limit.

On the final database (``make clock-report LEVEL=lro_top``, extracted wires)
the top's tree reads insertion 60 / 648 / 734 ps (min / mean / max) at SS and
43 / 487 / 553 ps at TT, with a worst clock-pin slew of 178 ps at SS and 167 ps
at TT.

Flat timing
===========

``scripts/flat_timing.tcl`` timed the top with all eight slices from both
levels' final netlists and parasitics (2,980,737 leaf cells with fill, every
net annotated), one sta session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS / TNS (ps)
     - Worst hold endpoint
   * - func, SS
     - +3.3
     - -26.9 / -289.2
     - ``u_front/ingress_valid_reg/D``
   * - func, FF
     - +189.0
     - -49.7 / -13,074.7
     - ``u_front/ingress_valid_reg/D``
   * - shift, SS
     - +785.1
     - -20.9 / -53.8
     - ``u_ref_reset.stage2_reg/RESETN``
   * - shift, FF
     - +883.8
     - -40.5 / -3,019.3
     - ``g_slice[7].u_insert_spine.spare_valid_reg/D``

Every run fails on hold. Setup is met flat, while the top alone on the slice
views misses by 36.9 ps on two clock-gate enables. The flat figures rest on the
project's own extraction with one set of RC rules for both corners.

The own layout check (``scripts/check_floorplan.tcl`` with ``STAGE=routed``)
passed all 20 items on the final database: signal wiring on M2 to M7 only,
supply wiring up to M9 with M8 and M9 used, SLVT 1.2% of cells, nothing in
the keep-out (cells, fill, pins and signal wires), pins on their edges, slices
in MX in the north row and R0 in the south row, and plain channels at most
11.88 um.

No full sign-off run of the top was made in this run, so every layout and
timing check of the top stays in ``signoff/pending``.
