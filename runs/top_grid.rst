========
Top grid
========

The top's power grid was designed again from the current it carries
(*Lovebird-LRO specification*, Power grid and IR drop) after the sign-off run
of "top clock balance" read 2.19% on VDD and 2.12% on VSS against 1.8%, and
the IR map 3.21% and 3.14% at 1.25 times peak against 3%.

Cause
=====

Every slice's current reaches the bumps over M7 straps of 0.544 um on a
10.8 um pitch and an M8/M9 mesh of 1.6 um pairs every 25 um. The hand
derivation in the specification puts most of a slice's drop in the M9 and M8
mesh spreading from the two straps under a pad, and the worst point of the
first grid lay at the clock balance buffers in the middle of the spine, on a
row beside a slice that had no via to M5 across the slice's width (13.94 mV on
VSS), because the low grid ended at the slice's halo.

Fix
===

Commit fc3a25b: M8 and M9 straps of 2 um in VSS/VDD pairs every 6.25 um with
every bump between the straps of a pair, M7 pairs every 10.908 um with one
pair on each slice's centre line, V6 arrays at a cut pitch of 0.08 um, and the
low grid 0.54 um from a slice. The bump feed points were generated again for
the 534.60 x 267.30 um die (28 VDD and 27 VSS bumps).

Estimate before routing
=======================

Sign-off's ``ir`` check needs a routed database, so the grid was judged with
``scripts/ir_estimate.tcl`` (OpenROAD ``analyze_power_grid``, the bump feed
points as the only sources, sign-off's sheet and cut resistances, each slice a
16.07 mW sink, the top's cells at their sign-off powers scaled to 8.01 mW) at
one thread. On the routed top of "top clock balance" it gives sign-off's VDD
drop exactly (15.32 mV), and on its placed database the slice drops within
0.03 mV. The placed databases of the frozen outline used the slice's placed
view at 53%.

.. list-table::
   :header-rows: 1

   * - Grid and database
     - VDD at the slice pins
     - VSS at the slice pins
     - 1.25 times peak with the slice's own drop (VDD, VSS)
   * - first grid, routed top of "top clock balance" (sign-off)
     - 2.19%
     - 2.12%
     - 3.21%, 3.14%
   * - first grid, frozen outline, placed
     - 2.37%
     - 2.40%
     - 3.43%, 3.49%
   * - this grid, routed top of "top clock balance"
     - 0.58%
     - 0.55%
     - 1.20%, 1.18%
   * - this grid, frozen outline, placed
     - 0.63%
     - 0.65%
     - 1.26%, 1.30%

``signoff run --only grid`` passed its 7 items on the placed top with this
grid. The kit's rule deck, run on three windows of M5 to M9 and their vias,
flagged only the auxiliary via rules that sign-off lists as a stock block's.

Not yet checked
===============

The grid has not been routed. Sign-off's ``ir`` check and ``make ir-map`` on
the routed top are still to come, and the 1.25 times figures add the 45.8%
slice's own drop (0.47% and 0.49%), not that of the slice in the frozen
outline. The M5 straps now end 1.06 um from the slices' pin edge, and the
router's access to the slice pins there is untested.
