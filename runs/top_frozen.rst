=======================
Top in the frozen outline
=======================

The top was rebuilt from synthesis in the frozen outline, 534.60 x 267.30 um,
with the flow of commit 6694455 at eight threads, on the routed views of run
"slice timer fix" (run "top frozen"). It is the first top with the coarse
clock gates, the redesigned power grid, the egress region, the scan lockup
latches, the 320 ps transition limit on every pin and the tree of record
``top_clock_tree.rst``.

Stages
======

Setup and hold are the flow's own, at the worst of SS and FF on placement or
global-route estimates.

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
     - 40,452 cells, 7,340.8 um2; egress region of 400 cells at the east
       pins; 516 lockup latches on three chains of 12,846 flops
   * - clock tree and repair
     - -20.2
     - +6.1
     - target 633.3 ps at SS (slice insertion 246.5 ps); 520 delay buffers;
       1,896 ``HB4xp67`` hold cells (6,356 ``BUFx2`` before the tree's
       redesign)
   * - global route
     - +20.5
     - +10.0
     - no overflow, M4 at 14.3% of its tracks; 215 more hold buffers

Detailed routing began at 16:47 at eight threads. Its first pass ended with
8,805 violations after 50 min, and its second was at 70% (6,003 violations)
at 18:22, where the run was stopped. The top in the
frozen outline therefore has no routed database, own final timing, layout
check or sign-off run yet.

Slew on the test controls
=========================

The tree stage's report lists six pins over the 320 ps transition limit, and
global route's report the same six::

   u_front/_3945_/SE                     320.00  427.48 -107.48 (VIOLATED)
   u_front/_3944_/SE                     320.00  418.10  -98.10 (VIOLATED)
   u_front/_3943_/SE                     320.00  361.88  -41.88 (VIOLATED)
   u_front/u_pipeline_gate.u_icg/SE      320.00  358.47  -38.47 (VIOLATED)

The placed database reads 75 to 126 ps at these pins. The tree builder moved
the front end's clock gates towards their registers, ``u_front/_3944_`` from
x = 219.2 um to 77.4 um and ``u_front/_3945_`` from 210.4 um to 37.6 um, so
that the scan and test enable nets to their SE pins, and the enable net of
``_3944_``, grew to span 184 um. The tree stage ran no slew repair, and global
route's repair holds the test controls constant, so those nets were not
repaired. The setup miss of the tree stage (-20.2 ps at ``u_front/_3945_/ENA``)
has the same cause. On this run's tree database, a ``repair_design`` with the
test controls free left no pin over the limit. Commit 26d693c adds it to the
top's tree stage; this run was built before it and keeps the violations.

The tree stage of commit 26d693c on this run's placement, at six threads
rather than the pinned eight (run "top tree slew fix"), repaired five nets
with 10 buffers and left no SE pin over the limit. Its report lists two pins,
a scan input of the configuration registers driven by a hold cell at 372 ps,
which the global route's repair treats as any data net. Setup after the stage
read -14.3 ps at ``u_front/_3945_/ENA`` (-20.2 ps in "top frozen") and hold
+6.1 ps, with the same 1,896 hold cells.

Its global route with the repair of commit 26d693c alone still read four SE
pins over the limit (up to 374.8 ps), since global route's repair held the
test controls constant. With the test controls freed there too (commit
880ae8b), global route read setup +20.9 ps and hold +9.9 ps with no overflow,
and no SE pin over the limit. Six other pins were then over it, the input
``[28]`` of four queue entries of slice 2 and one of slice 6 at up to
364.7 ps and one placement buffer's input at 363.5 ps, all data nets that the
stage's setup and hold repairs reach after its slew repair. They are open.
