====
Runs
====

One row for each run that decided something. Figures at placement are at the
SS corner with ideal clocks, estimated wires, 5% derates and 10% on the SRAMs.
A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 9 8 8 9 8 12

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial placement
     - 20593bf
     - lro_slice
     - detailed placement
     - +17.1
     - 0
     - not timed
     - 0.194 (GPL)
     - -
     - 2,591
   * - trial placement
     - 20593bf
     - lro_top
     - detailed placement
     - +25.7
     - 0
     - not timed
     - 0.193 (GPL)
     - -
     - 7,160
   * - slice clock tree
     - 783a184
     - lro_slice
     - global route (detailed route stopped)
     - -37.5
     - -156.6
     - +1.0 (FF)
     - 0 (GRT)
     - 8,571 after the first detailed pass
     - -

   * - slice route, first sign-off
     - 66e06c2
     - lro_slice
     - GDS, full sign-off
     - +5.6
     - 0
     - +2.0 (FF)
     - 0 (GRT)
     - 8,231 (ECO database lost the router's patches)
     - 2,917
   * - slice route, sign-off
     - db8bd39
     - lro_slice
     - GDS, SIGNOFF PASS
     - +4.6
     - 0
     - +2.0 (FF)
     - 0 (GRT)
     - 0
     - 2,917
   * - slice at 53%
     - 66e06c2 with a port band of 15.12 um
     - lro_slice
     - detailed route, stopped after two passes
     - -9.7 (global route)
     - -16.9
     - +9.6 (FF)
     - 0 (GRT)
     - 963 after pass 2
     - -
   * - top route
     - 092c6b3
     - lro_top
     - GDS (first full sign-off run in ``top_signoff.rst``)
     - -36.9
     - -71.8
     - -10.6 (FF)
     - 0 (GRT)
     - 0 router violations
     - 8,446
   * - top clock balance
     - d6b7e3e
     - lro_top
     - GDS, sign-off run without the rule check
     - +0.5
     - 0
     - -7.0 (FF)
     - 0 (GRT)
     - 0 router violations
     - 8,276
   * - slice frozen outline
     - 921113e
     - lro_slice
     - GDS, sign-off run stopped before mutants
     - +19.5
     - 0
     - +6.4 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,961 (with taps)
   * - slice timer fix
     - e2f37ef
     - lro_slice
     - GDS, full sign-off run
     - +19.0
     - 0
     - +7.3 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,974 (with taps)
   * - top tree trials
     - 6694455
     - lro_top
     - clock tree and repair
     - +3.5
     - 0
     - +7.2 (FF)
     - -
     - -
     - -
   * - top frozen
     - 6694455
     - lro_top
     - global route (detailed route not finished)
     - +20.5
     - 0
     - +10.0 (FF)
     - 0 (GRT)
     - 8,805 after pass 1
     - 7,341 at placement
   * - top tree slew fix
     - 880ae8b
     - lro_top
     - global route, on the placement of "top frozen"
     - +20.9
     - 0
     - +9.9 (FF)
     - 0 (GRT)
     - -
     - -
   * - top frozen route
     - 2597d7d
     - lro_top
     - GDS and sign-off run
     - +25.6
     - 0
     - +0.7 (FF)
     - 0 (GRT)
     - 0 router violations
     - 7,341 at placement
   * - top stitch fix
     - 0a91709
     - lro_top
     - global route (detailed route stopped in pass 1)
     - +21.4
     - 0
     - +10.0 (FF)
     - 0 (GRT)
     - -
     - -
   * - top layer trial
     - 2597d7d, M2 0.6, M3 0.45 adjustments
     - lro_top
     - detailed route, stopped in the first pass
     - +18.3 (GRT)
     - 0
     - +10.0 (FF, GRT)
     - 0 (GRT)
     - 3,511 at 40% of pass 1
     - -
   * - top hold margin
     - fb0caf0
     - lro_top
     - GDS and sign-off run
     - +25.1
     - 0
     - +10.5 (FF)
     - 0 (GRT)
     - 0 router violations
     - 7,341 at placement
   * - release try
     - 195aa10, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run
     - +19.0
     - 0
     - +2.4 (FF)
     - 0 (GRT)
     - 0 router violations
     - reports equal to "slice timer fix"
   * - release try
     - 195aa10, clean clone
     - lro_top
     - detailed route, stopped in pass 2
     - not kept
     - not kept
     - not kept
     - 0 (GRT)
     - 14,809 after pass 1
     - reports equal to "top hold margin" up to the tree
   * - release 1.0
     - b817c8c, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run
     - +19.0
     - 0
     - +2.4 (FF)
     - 0 (GRT)
     - 0 router violations
     - figures equal to "slice timer fix"
   * - release 1.0
     - b817c8c, clean clone
     - lro_top
     - GDS, ``--release`` sign-off run and own checks
     - +16.0
     - 0
     - +9.8 (FF)
     - 0 (GRT)
     - 0 router violations
     - 9,152.2 routed
   * - top repeat A and B
     - 0475fab
     - lro_top
     - global route, two builds side by side
     - -
     - -
     - -
     - 0 (GRT)
     - -
     - clock tree differs in 5 orientations, then 459 and 500 hold cells
   * - second build
     - 25b89e7
     - both
     - GDS
     - +16.0
     - 0
     - +9.8 (FF)
     - 0 (GRT)
     - 0 router violations
     - every stage digest equal to "release 1.0.1"
   * - release 1.0.1
     - 69bb086, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run
     - +19.0
     - 0
     - +2.4 (FF)
     - 0 (GRT)
     - 0 router violations
     - databases equal to "release 1.0"
   * - release 1.0.1
     - 69bb086, clean clone
     - lro_top
     - GDS, ``--release`` sign-off run and own checks
     - +16.0
     - 0
     - +9.8 (FF)
     - 0 (GRT)
     - 0 router violations
     - 9,152.2 routed; equal to "release 1.0" from global route on

   * - hold trials at the tree stage
     - 656dbc6 (margins varied)
     - both
     - clock tree, on the databases of "release 1.0.1"
     - -
     - -
     - -
     - -
     - -
     - hold cells 640 (slice, 5 and 3 ps) and 1,660 (top, 8 and 4 ps)
   * - hold record
     - ecca3b5 to 0bada0d, clean clone
     - lro_slice
     - GDS, sign-off run with ``--record``
     - +21.1
     - 0
     - +1.0 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,881.0; 728 hold cells; FAIL on slew at FF alone
   * - hold record
     - ecca3b5 to 0bada0d, clean clone
     - lro_top
     - GDS, sign-off run of the layout and timing checks with ``--record``
     - +7.4
     - 0
     - +5.8 (FF)
     - 0 (GRT)
     - 0 router violations, 0 after the ECO route of one cell
     - 2,271 hold cells; power 193 mW, drop 0.88% and 0.90%
   * - slice slew margin
     - e35c198, four threads
     - lro_slice
     - GDS, full sign-off run
     - +24.5
     - 0
     - +3.1 (FF)
     - 0 (GRT)
     - 0 router violations
     - 735 hold cells; SIGNOFF PASS
   * - release 1.1 candidate
     - 3e2dfdd, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run
     - +24.5
     - 0
     - +3.1 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,882.2; 735 hold cells; SIGNOFF PASS; digests equal to "slice slew margin"
   * - release 1.1 candidate
     - 3e2dfdd, clean clone
     - lro_top
     - GDS, ``--release`` sign-off run and own checks
     - +9.9
     - 0
     - +4.2 (FF)
     - 0 (GRT)
     - 0 router violations
     - 8,130.4; 2,271 hold cells; SIGNOFF PASS; flat hold -5.9 ps at FF, so SIGNOFF ALL FAIL
   * - second build
     - 3e2dfdd, clean clone
     - both
     - GDS
     - +9.9
     - 0
     - +4.5 (FF)
     - 0 (GRT)
     - 0 router violations
     - every stage digest equal to "release 1.1 candidate"
   * - flat hold ECO trial
     - 0f3e72c's ECO on 3e2dfdd's databases
     - lro_top
     - ECO and final, on a copy of "release 1.1 candidate"
     - -
     - -
     - flat +2.1 (FF)
     - -
     - 25 violations with 73 delay cells (failed); none with 74 swaps
     - 0 cells added in the second version
   * - release 1.1
     - 33f8809, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run
     - +24.5
     - 0
     - +3.1 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,882.2; 735 hold cells; SIGNOFF PASS; digests equal to "release 1.1 candidate"
   * - release 1.1
     - 33f8809, clean clone
     - lro_top
     - GDS, ``--release`` sign-off run and own checks
     - +9.9
     - 0
     - +4.5 (FF)
     - 0 (GRT)
     - 0 router violations
     - 8,130.4; 2,271 hold cells, 74 swapped to RVT by the ECO; SIGNOFF PASS; flat hold +2.1 ps; SIGNOFF ALL PASS
   * - second build
     - 33f8809, clean clone
     - both
     - GDS
     - +9.9
     - 0
     - +4.5 (FF)
     - 0 (GRT)
     - 0 router violations
     - every stage digest equal to "release 1.1"
   * - frozen rebuild
     - e3d3c94, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run
     - +24.5
     - 0
     - +3.1 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,882.2; SIGNOFF PASS; figures equal to "release 1.1"
   * - frozen rebuild
     - e3d3c94, clean clone
     - lro_top
     - GDS and hand-off; sign-off run not ended at the record
     - +9.9
     - 0
     - +4.5 (FF)
     - 0 (GRT)
     - 0 router violations
     - figures equal to "release 1.1"
   * - eco1 bench
     - e1c10cc
     - lro_top_eco1
     - bench and coverage of the patched design
     - -
     - -
     - -
     - -
     - -
     - non-IP 1000 headers per kcycle (500 on the frozen RTL); coverage 100%
   * - eco1 trial
     - before e1c10cc (AO322 in LVT)
     - lro_top_eco1
     - ECO script to legalization on the frozen clock-tree database
     - -9.1 (a slice scan input, as before)
     - -
     - not timed
     - -
     - -
     - 272 cells added, 96 removed; worst parse-to-hash path +34.7 to +11.8 ps
   * - eco1 route
     - e1c10cc
     - lro_top_eco1
     - detailed route of the ECO, second attempt, not ended at the record
     - -
     - -
     - -
     - -
     - -
     - 272 cells added, 96 removed, 552 nets routed again
   * - timer backlog
     - 7949015, cases of 13c01dd
     - lro_top
     - bench on the earlier and the mended timer, mutants
     - -
     - -
     - -
     - -
     - -
     - backpressure 12 errors before, 0 after; held descriptors close at t + T
   * - release 1.2 candidate
     - 13c01dd, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run; stopped in the top's detailed route
     - +24.0
     - 0
     - +3.5 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,920.6; SIGNOFF PASS; 883 hold cells
   * - release 1.2 candidate 2
     - 69d4607, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run
     - +24.0
     - 0
     - +3.5 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,920.6; SIGNOFF PASS; figures equal to "release 1.2 candidate"
   * - release 1.2 candidate 2
     - 69d4607, clean clone
     - lro_top
     - GDS, hand-off and ``--release`` sign-off run, resumed on the kept databases
     - +25.6
     - 0
     - +3.0 (FF)
     - 0 (GRT)
     - 0 router violations
     - 8,143.5; SIGNOFF PASS; 1,803 hold cells at the tree, 535 at global route, 1 in the ECO
   * - insert swap
     - 9416c28
     - lro_top
     - bench on the earlier and the mended timer, ``make test``
     - -
     - -
     - -
     - -
     - -
     - 16 headers behind a held walk taken in 391 to 398 cycles before, 22 to 23 after
   * - release 1.2
     - 04a78d4, clean clone
     - lro_slice
     - GDS and ``--release`` sign-off run
     - +27.8
     - 0
     - +3.0 (FF)
     - 0 (GRT)
     - 0 router violations
     - 2,896.2; SIGNOFF PASS; 790 hold cells
   * - release 1.2
     - 04a78d4, clean clone
     - lro_top
     - GDS, hand-off and ``--release`` sign-off run, resumed on the kept databases after the route stage; every own check
     - 0.0
     - 0
     - +5.2 (FF)
     - 0 (GRT)
     - 0 router violations
     - 8,100.2; SIGNOFF PASS, SIGNOFF ALL PASS; 0.0 on lockup-latch D pins (borrowed time); 1,924 hold cells at the tree, 138 at global route, 0 in the ECO

Records:

- ``trial_placement.rst``: first synthesis of both levels, the choice of
  ``SLICES``, and the trial placement of both levels at 1.0 GHz.
- ``scan.rst``: scan chains of both levels and their shift simulation.
- ``slice_clock_tree.rst``: the slice's clock tree, global route and the first
  detailed route attempt, which did not finish.
- ``slice_route.rst``: the slice's floorplan fix, detailed route, ECO and its
  first two sign-off runs, the second of which passed, and the trial of the
  outline proposed at 53%.
- ``top_route.rst``: the top's placement, clock tree, route and GDS on the
  routed slice views, its own timing, layout check and flat timing.
- ``top_signoff.rst``: the first full sign-off run of the top and the fixes
  that it called for.
- ``top_clock_balance.rst``: the top rebuilt with its gated clock branches
  balanced, register names kept by synthesis and the routed slice LEF, with
  its flat timing, power ratios and sign-off run.
- ``slice_frozen.rst``: the slice rebuilt twice in the frozen outline, before
  and after the timer's swap-rule fix, with its layout check, scan shift and
  sign-off runs.
- ``top_clock_tree.rst``: the top's tree built without the builder's latency
  balance and balanced with delay that tracks across corners.
- ``top_grid.rst``: the top's power grid designed again from the current it
  carries.
- ``top_frozen.rst``: the top rebuilt in the frozen outline through global
  route, and the slew repair of the test controls after the tree.
- ``top_frozen_route.rst``: the top routed in the frozen outline, its ECO,
  own checks, flat timing, power ratios and sign-off run, and the trial of
  higher global-route layer adjustments.
- ``top_hold_margin.rst``: the top rebuilt with the synchronizer stitch fix
  and a hold margin of 20 ps, its own checks, flat timing, power ratios and
  sign-off run.
- ``release.rst``: release 1.0, ``make signoff RELEASE=1`` from a clean clone
  at commit b817c8c, with both levels' ``--release`` sign-off runs and the
  own checks.
- ``top_repeat.rst``: the first stage at which two builds of the top
  differed, its cause in the clock-tree stage's mirroring, the fix, and two
  builds of the fixed flow compared stage by stage.
- ``release_1_0_1.rst``: release 1.0.1, ``make signoff RELEASE=1`` from a
  clean clone at commit 69bb086, with the power of the workload window, the
  routed cell counts and the top's hold cells by endpoint.
- ``hold_recovery.rst``: the release's hold cells sorted by cause, the move
  of hold from the repair stages to sign-off, the trials of margins by class,
  a calibrated wire estimate and the input-port clock, the routed ECO's hold
  repair, and run "hold record".
- ``release_1_1_candidate.rst``: ``make signoff RELEASE=1`` from a clean clone
  at 3e2dfdd, against release 1.0.1, with its second build, the cause of its
  flat hold miss and the trial of the ECO that mends it.
- ``release_1_1.rst``: release 1.1, ``make signoff RELEASE=1`` from a clean
  clone at commit 33f8809, with the ECO's flat hold mend, the targets of the
  hold-cell recovery, the comparison with release 1.0.1 and the second build.
- ``timer_backlog.rst``: the bench's timer-backlog cases on the slice timer
  before and after the mend that lets a held walk give way to a tick.
- ``release_1_2_candidate.rst``: ``make signoff RELEASE=1`` at 13c01dd, the
  slice with the timer mend built and signed off with the release bars, the
  top not finished.
- ``release_1_2_candidate_2.rst``: ``make signoff RELEASE=1`` at 69d4607,
  before the insert-swap mend: both levels signed off with the release bars
  and every own check passed, the top's sign-off run resumed on the kept
  databases.
- ``insert_swap.rst``: the bench's held-swap cases before and after the mend
  that lets a walk waiting for queue room give way to an insert swap.
- ``release_1_2.rst``: release 1.2 with both timer mends, built from a clean
  clone at 04a78d4 and resumed on the kept databases: both levels signed off
  with the release bars and every own check passed (SIGNOFF ALL PASS).
- ``eco1.rst``: the first runs of ECO 1 (deferred): the frozen rebuild of
  the slice, the bench of the patched design, the trial of the ECO script on
  the clock-tree database and the route trial on the slice.
