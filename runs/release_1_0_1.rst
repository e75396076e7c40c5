=============
Release 1.0.1
=============

Release 1.0.1 is commit 69bb086. ``make signoff RELEASE=1 NUM_THREADS=8`` ran
at that commit in a clean clone whose ``build/`` was a link to an empty
folder, from 02:06 to 05:47 on 2026-12-23, on the 15-core build machine
(run "release 1.0.1"). For its first 75 minutes a second build of the top (the
second build of ``runs/top_repeat.rst``) ran beside it. It rebuilt both
levels from the RTL to GDS with the routed ECO, wrote both levels' views and
the hand-off folder, ran ``signoff run --release`` on the slice and then the
top, and the project's own checks. Its summary read **SIGNOFF ALL PASS**
after 3 h 41 min:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Step
     - Verdict
     - Minutes
     - Figures
   * - build_lro_slice
     - PASS
     - 36
     - GDS written; own extraction: setup 19.0 ps, hold 7.3 ps (worst corner)
   * - views_lro_slice
     - PASS
     - 1
     - LEF and SS, TT, FF Liberty
   * - signoff_lro_slice
     - PASS
     - 116
     - verdict PASS, setup 18.99 ps, hold 2.43 ps, power 22.18 mW, IR 0.60 %, not passed: none
   * - build_lro_top
     - PASS
     - 113
     - GDS written; own extraction: setup 16.0 ps, hold 9.8 ps (worst corner)
   * - views_lro_top
     - PASS
     - 3
     - LEF and SS, TT, FF Liberty
   * - handoff
     - PASS
     - 0
     - 22 files, commit 69bb0861c84a593edbd6e1592f6c29e045bc7ed3, tracked files changed since the commit: none
   * - signoff_lro_top
     - PASS
     - 69
     - verdict PASS, setup 16.02 ps, hold 9.78 ps, power 193.28 mW, IR 0.91 %, not passed: none
   * - scan_lro_slice
     - PASS
     - 1
     - 2 chains, 0 wrong bits
   * - scan_lro_top
     - PASS
     - 4
     - 4 chains, 0 wrong bits
   * - four_state
     - PASS
     - 0
     - 0 design assertion failures, 0 SRAM corruptions
   * - flat_timing
     - PASS
     - 11
     - func SS setup WNS 16.0, hold WNS 24.3; func FF setup WNS 218.6, hold WNS 5.7; shift SS setup WNS 688.5, hold WNS 24.3; shift FF setup WNS 807.4, hold WNS 5.7 ps
   * - layout_checks
     - PASS
     - 1
     - lro_slice 12 checks, 0 failed, 0 skipped; lro_top 20 checks, 0 failed, 0 skipped
   * - reset_bypass
     - PASS
     - 1
     - the synchronizers' flops reach only each other; functional mode fails, as it must
   * - power_ratio
     - PASS
     - 4
     - idle is 12.2% of full load (limit 15%); partial is 33.8% of full load (limit 40%)
   * - power_windows
     - PASS
     - 7
     - 10304-14400 ns: 133.956 mW, standard cells 35.494 mW, the highest span
   * - cell_counts
     - PASS
     - 0
     - 8 x 20311 + 56226 = 218714, against about 214000 (+2.2%)
   * - hold_cells
     - PASS
     - 2
     - input port 1576, scan input 10533, register data 292
   * - ir_map
     - PASS
     - 0
     - lro_top VDD 1.81%, lro_top VSS 1.88% against 3%

Against release 1.0 the release changes three things: sign-off power is that
of the workload's mass-expiry window, the flow mirrors cells at the start of a
session and writes a digest of each stage, and ``make signoff`` counts the
routed cells, sorts the top's hold cells and compares the power spans.


Record before the run
=====================

The window raised the power figures by 38% (slice) and 41% (top) and added
two bench figures, so the record check of a release run would have failed
against the record of release 1.0. ``runs/signoff.csv`` was renewed before
the run, in commit 69bb086:

- The slice's rows by ``signoff run signoff/lro_slice.toml --record -j 7``
  on the slice of the second build (flow of 25b89e7, the same stage inputs as
  69bb086): SIGNOFF PASS, 28 checks passed, 22.179 mW. That slice's final
  database equals the slice of run "release 1.0".
- The top's power and bench rows by ``signoff run signoff/lro_top.toml
  --only power,bench --record`` on the top database of run "release 1.0"
  with that slice run: 193.28 mW, each slice counted at its 22.18 mW. The
  top's other rows stayed those of run "release 1.0".

The release run compared its figures with these and all lay within the
record's bars.


Both levels
===========

The slice and the top repeated: every stage digest of both levels equals
that of the second build (``runs/top_repeat.rst``), and the top equals run
"release 1.0" from global route on. So every figure of both levels other than
power and IR equals release 1.0's.

Both levels' sign-off runs passed with ``--release``: the slice 29 checks
(setup +18.99 ps, hold +2.43 ps), the top 30 checks (setup +16.02 ps, hold
+9.78 ps; the layout rule check on 292 of 1,458 windows), each with every
recorded figure within its bar. The top inserted 12,003 hold cells at the
tree stage and 398 at global route, its router passes left 14,622, 1,787,
930, 22, 6 and then 0 violations, and the ECO swapped the same one cell to
SLVT as in release 1.0. The slice's sign-off run took 116 min and the top's
build 113 min here, against 98 and 95 min in run "release 1.0", because the
second build ran beside them.


Power in the workload window
============================

Both sign-off runs counted the activity from 10,304 to 14,400 ns of the
workload run's 24,266.5 ns, the edges that the bench printed and the goals
pinned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Window, this run
     - Whole run, run "release 1.0"
   * - slice power at TT (estimate)
     - 22.18 mW, SRAMs 19.78 mW
     - 16.07 mW, SRAMs 14.84 mW
   * - slice drop at peak, VDD and VSS (estimate)
     - 0.571% and 0.597% (4.18 mV), against 0.6%
     - 0.47% and 0.49%
   * - top power at TT (estimate)
     - 193.28 mW, own cells 15.85, slices 177.43
     - 136.75 mW
   * - top drop at peak, VDD and VSS (estimate)
     - 0.876% and 0.905%, at the pins of slice 0, against 1.8%
     - 0.63% and 0.65%
   * - IR map at 1.25 times peak, both levels added (estimate)
     - 1.81% and 1.88%, against 3%
     - 1.26% and 1.31%

``make power-windows`` on the same netlists, standard cells and SRAMs of both
levels at TT by the method of the power ratios:

.. list-table::
   :header-rows: 1

   * - Span
     - Standard cells (mW)
     - SRAMs (mW, estimate)
     - Total (mW)
   * - whole workload run, 0 to 24,266 ns
     - 16.571
     - 59.411
     - 75.981
   * - mass-expiry window, 10,304 to 14,400 ns
     - 35.494
     - 98.462
     - 133.956
   * - full load of the power run, 3,325 to 8,325 ns
     - 16.404
     - 52.206
     - 68.610

The window is the highest span in both columns. The slice's drop on VSS
leaves 0.02 mV of its share, so any rise of the slice's power at the window
fails its IR check.


Routed cells
============

``make cell-counts`` on both final databases, fill and tap cells left out
(1,423,225 fill and 6,982 tap cells at the top, 76,220 and 1,661 in each
slice). The hold cells agree with the repair logs, the gates with the
synthesis reports and the lockup latches with the chain report.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Eight slices and the top
   * - logic from synthesis, with tie cells
     - 16,027
     - 36,535
     - 164,751
   * - hold cells
     - 1,636
     - 12,401
     - 25,489
   * - clock tree (tree, dummy loads, delay and balance buffers)
     - 781
     - 3,346
     - 9,594
   * - repair (port buffers, placement, slew and setup repair, lockup latches)
     - 1,867
     - 3,944
     - 18,880
   * - standard cells
     - 20,311
     - 56,226
     - **218,714**
   * - SRAMs
     - 5
     - 0
     - 40

The requirements give about 214,000 placed cells. The block has 2.2% more,
and 9.7% fewer without the hold cells. Timing-driven placement removed 3,064
of the top's 3,373 buffers from synthesis and 1,726 of the slice's 1,749.


Hold cells of the top
=====================

``make hold-cells`` traced each of the top's hold cells forward to the
endpoints that it delays and timed each class at FF on placement estimates,
with the cells and with the cells removed in the analysis session (the
extracted parasitics no longer fit once they are removed, so neither figure
is the sign-off's). Scan inputs are timed in shift mode, the rest in
functional mode.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Worst endpoint without the cells
     - Without (ps)
     - With (ps)
     - Below 0 without
   * - scan input
     - 10,533
     - 10,529
     - ``scan_lockup_1_151/D``
     - -13.8
     - +34.4
     - 7
   * - input port path
     - 1,576
     - 728
     - ``u_front/ingress_data[467]_reg/D``
     - -59.0
     - +36.6
     - 728
   * - register data input
     - 292
     - 2,570
     - ``egress_event_reg/D``
     - -19.9
     - +28.9
     - 69
   * - SRAM, slice input, clock gate enable, output port
     - 0
     - -
     - -
     - -
     - -
     - -

Cause of the largest class. Nearly every scan endpoint has one ``HB4xp67``
on the wire from its neighbour's output to its scan input. In a typical hop
(``u_refill/spare_data[30]_reg`` to ``u_refill/spare_data[41]_reg``) both
flops hang from the same leaf buffer, so the 52.7 ps between the early launch
and the late capture clock at FF is the 5% derate alone, and clock
reconvergence pessimism removal gives 52.6 ps of it back. What remains is the
flop's clock-to-output delay (28.8 ps) less the 8 ps hold uncertainty and the
4.5 ps library hold time, about +16 ps. The class has a median of +16.3 ps
without the cells, and 10,420 of its 10,529 endpoints lie between 0 and
20 ps. They are below the single hold margin of 20 ps that timing repair
applies to every endpoint, and which run "top hold margin" set because
routing moved hold by up to 13 ps on paths between gated branches. They miss
no hold without the cells. A margin that applies only where launch and
capture clocks do not share a leaf, or a margin per endpoint, would drop most
of this class. Nothing is changed for it in this release.

The input-port class does miss hold without its cells, by up to 59 ps (81 ps
at SS in one extra run of the analysis at SS): the input budgets count from a
register near the mean clock arrival, while the ingress registers sit on a
later gated branch, and an input path gets no pessimism credit.


Not checked
===========

- The hold-cell slacks are on placement estimates, with and without the
  cells, and at FF only.
- The second build ran from 25b89e7, not from 69bb086; the commits between
  them change no stage input, which make confirmed by finding every stage of
  that build up to date at 69bb086.
- The routed pictures ``runs/lro_slice_route.png`` and
  ``runs/lro_top_route.png`` were not drawn again. They show the databases of
  run "release 1.0", which equal this run's. ``runs/lro_top_ir_map.png`` is
  this run's.
