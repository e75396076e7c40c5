=====================
Top clock balance
=====================

The top was rebuilt from synthesis with the flow of commits 46b146c and
d6b7e3e at eight threads, on the slice's routed LEF and views of commit
db8bd39. It changes the clock tree, the synthesis of register arrays and the
slice LEF that the top is built on, after the first full sign-off run of the
top (record ``top_signoff.rst``).

Clock tree
==========

The first top's tree reached the top's registers between 551 and 734 ps at SS,
and the slices' registers at a mean of 588 to 621 ps. A reading of the routed
database by gated branch showed the cause: the tree builder gave each clock
gate's net a tree of its own and balanced them only coarsely, so the clock
inputs of the gates were reached between 398 and 624 ps. Sink clustering had
also joined registers up to 175 um apart under one leaf, which gave 167 ps of
clock-pin slew at TT, and the eight slice gates (``ICGx1``) drove their slice
pins at 104 to 114 ps of slew at TT.

Trials of the tree stage alone on the first top's placement, judged by each
branch's mean register arrival at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - Tree
     - Branch means (ps)
     - Top registers (ps)
     - Worst clock-pin slew at SS (ps)
   * - as routed (clusters of 20 within 30 um, ``ICGx1`` slice gates)
     - 527 to 733
     - 551 to 734 (routed)
     - 178 (routed)
   * - no sink clustering, ``ICGx4`` slice gates
     - 527 to 630
     - 521 to 631
     - 127.5
   * - the same, then branch delays and leaf splits
     - 621 to 642
     - 613 to 672
     - 54.6

The flow now builds the top's tree without sink clustering, with ``ICGx4``
slice gates, and then runs ``flow/clock_balance.tcl``: slow leaves are upsized
and, at the largest size, split by cloning their driver onto the same parent
net, and every branch (a clock gate's input, or a buffer below which only
registers hang) that lies more than half a buffer's delay ahead of the latest
branch gets a ``BUFx2`` ahead of its root, round by round. A slice counts with
its pin arrival plus the insertion delay of its slow view (241.8 ps).

On the rebuilt top the stage split 12 leaves, added 219 delay buffers in five
rounds and left the 106 branch means between 604.4 and 623.8 ps at SS.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +28.3
     - not timed
     - 39,439 cells, ideal clocks
   * - clock tree and repair
     - -0.3
     - -19.5 (FF)
     - 2,749 hold buffers (6,149 in the first top); hold repair stopped on
       scan inputs between branches that are balanced at SS but 84 ps apart
       at FF
   * - global route and repair
     - -5.8
     - +9.8
     - overflow 0, 544,849 um; egress clock-gate enable
   * - detailed route
     - -5.8
     - -3.0
     - 2 h 17 min, 15,147, 1,861, 930, 27, 1, 1, then 0 violations
   * - ECO and final, own extraction
     - +0.5
     - -7.0 (FF)
     - two drivers swapped to SLVT for slew, no swap for setup

The routed top has 48,232 cells and 7,791 taps, with 5,725 hold buffers and
the 219 delay buffers of the balance.

Clock tree on the routed top
============================

From ``make clock-report LEVEL=lro_top`` on the final database (extracted
wires; the 13 ``clk_ref`` registers and the eight slice pins, which are
reached 241.8 ps before the slice's registers, make up the low tail):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion mean (ps)
     - Registers within 20 ps of the mean
     - Worst clock-pin slew (ps)
   * - SS
     - 589.5
     - 10,992 of 11,337
     - 60.2 at ``g_slice[4].u_slice/clk_core``
   * - TT
     - 444.6
     - 11,142 of 11,337
     - 44.2
   * - FF
     - 363.9
     - 11,121 of 11,337
     - 42.4

The first top read 648 ps of mean insertion at SS and 166.8 ps of clock-pin
slew at TT.

Flat timing
===========

``make flat-timing`` on the final netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS / TNS (ps)
     - ``clk_core`` skew over 38,580 registers (ps)
     - First top (hold WNS / TNS, ps)
   * - func, SS
     - -4.0 (egress clock-gate enable)
     - +3.1 / 0
     - 93.0
     - -26.9 / -289.2
   * - func, FF
     - +186.5
     - -10.9 / -50.8
     - 79.1
     - -49.7 / -13,074.7
   * - shift, SS
     - +710.4
     - +10.3 / 0
     - 93.0
     - -20.9 / -53.8
   * - shift, FF
     - +827.5
     - -3.4 / -25.5
     - 79.1
     - -40.5 / -3,019.3

Hold at FF still misses on scan and merge-stage inputs between branches that
are balanced at SS. The slices' clock pins lie 8.7 ps apart at SS.

Power ratios
============

``make power-ratio`` on the routed netlists of this top and of the slice of
db8bd39, with the bench of 581740b, now annotates all 38,553 registers by
their RTL names:

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - SRAMs (mW)
     - Ratio to full load
   * - full, 3325 to 8325 ns
     - 17.372
     - 52.206
     -
   * - partial, 20325 to 25325 ns
     - 7.038
     - 19.056
     - 40.5% (limit 40%)
   * - idle, 33581 to 38581 ns
     - 3.404
     - 6.237
     - 19.6% (limit 15%)

The first top read 23.7% and 45.7% (partial with the corrected bench).

Sign-off run
============

``signoff run signoff/lro_top.toml --record`` ran on this top with every
check but the layout rule check (``drc``), ``coverage`` and ``mutants``, which
do not depend on the layout and pass in the test command. A rule check of its
own was started beside it and stopped after 32 of its 337 windows, since it
would not have ended before this record; the first top passed it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Verdict
     - Finding
   * - lock, size, design, bench, structure, equiv, rtl, gatesim, grid, power,
       crossings, placement, macros, lvs, parasitics, corners
     - pass
     - rtl and macros pass with the fixes of 46b146c; equiv and crossings
       with those of 2f5f4ee
   * - ir
     - open
     - 2.19% on VDD at ``g_slice[7]`` and 2.12% on VSS at ``g_slice[6]``,
       against 1.8%. ``make ir-map`` gives 3.21% and 3.14% at 1.25 times,
       against 3%.
   * - slack
     - open
     - Setup and the shift-mode removal pass. Hold misses on three endpoints
       from ``scan_in[1]`` into a scan input: -0.8 ps at SS, -2.8 ps at TT
       and -7.0 ps at FF.
   * - electrical
     - open
     - 4 pins over the 320 ps slew limit at SS, worst 360.9 ps at
       ``place6375/A``.

The checks ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``levels``, ``goals`` and ``record`` had not reported when this record was
written, so the run wrote no figures to ``runs/signoff.csv``, and the
``clocks`` row of ``signoff/pending`` still gives the first top's figures.
The own clock report above gives this top's tree.
