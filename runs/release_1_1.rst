===========
Release 1.1
===========

``make signoff RELEASE=1 NUM_THREADS=8`` ran at commit 33f8809 in a clean
clone whose ``build/`` was a link to an empty folder, from 18:24 to 22:19 on
2026-12-23, on the 15-core build machine (run "release 1.1"). A second build
of both levels from the same commit ran beside it to GDS, so the slice's
sign-off run was given four jobs (``SLICE_SIGNOFF_JOBS=4``) in place of six,
and the steps took longer than in run "release 1.1 candidate". Both levels'
``signoff run --release`` gave **SIGNOFF PASS**, every own check passed, and
the summary read **SIGNOFF ALL PASS**. ``signoff/pending`` is empty. Release
1.1 is commit 33f8809.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Step
     - Verdict
     - Minutes
     - Figures
   * - build_lro_slice
     - PASS
     - 41
     - GDS written; own extraction: setup 24.5 ps, hold 3.1 ps (worst corner)
   * - views_lro_slice
     - PASS
     - 1
     - LEF and SS, TT, FF Liberty
   * - signoff_lro_slice
     - PASS
     - 123
     - verdict PASS, setup 24.51 ps, hold 3.10 ps, power 22.17 mW, IR 0.45 %, not passed: none
   * - build_lro_top
     - PASS
     - 121
     - GDS written; own extraction: setup 9.9 ps, hold 4.5 ps (worst corner)
   * - views_lro_top
     - PASS
     - 2
     - LEF and SS, TT, FF Liberty
   * - handoff
     - PASS
     - 0
     - 22 files, commit 33f8809, tracked files changed since the commit: none
   * - signoff_lro_top
     - PASS
     - 67
     - verdict PASS, setup 9.88 ps, hold 4.48 ps, power 192.87 mW, IR 0.90 %, not passed: none
   * - scan_lro_slice, scan_lro_top
     - PASS
     - 0, 4
     - 2 and 4 chains, 0 wrong bits
   * - four_state
     - PASS
     - 0
     - 0 design assertion failures, 0 SRAM corruptions
   * - flat_timing
     - PASS
     - 13
     - func SS setup WNS 9.9, hold WNS 12.2; func FF setup WNS 186.6, hold WNS 2.1; shift SS setup WNS 695.1, hold WNS 18.3; shift FF setup WNS 819.2, hold WNS 3.1 ps
   * - layout_checks
     - PASS
     - 1
     - lro_slice 12 checks, lro_top 20 checks, 0 failed, 0 skipped
   * - reset_bypass
     - PASS
     - 1
     - the synchronizers' flops reach only each other; functional mode fails, as it must
   * - power_ratio
     - PASS
     - 4
     - idle is 11.3% of full load (limit 15%); partial is 33.2% of full load (limit 40%)
   * - power_windows
     - PASS
     - 6
     - 10304-14400 ns: 133.581 mW, standard cells 35.119 mW, the highest span
   * - cell_counts
     - PASS
     - 0
     - 8 x 19415 + 46093 = 201413, against about 214000 (-5.9%)
   * - hold_cells_lro_slice
     - PASS
     - 0
     - input port 215, scan input 251, SRAM input 237, register data 32
   * - hold_cells_lro_top
     - PASS
     - 2
     - input port 1611, scan input 355, register data 305
   * - hold_shift_lro_slice, hold_shift_lro_top
     - PASS
     - 1, 4
     - classes in each level's ``reports/hold_shift.txt``
   * - ir_map
     - PASS
     - 0
     - lro_top VDD 1.65%, lro_top VSS 1.69% against 3%

The run took 3 h 55 min. The sign-off runs compared their figures with
``runs/signoff.csv`` (the slice's rows of release 1.0.1, the top's of run
"hold record") and every recorded figure lay within its bar: record 29 of 29
on the slice, 30 of 30 on the top. The top's detailed route took 1 h 30 min
in the router, against 1 h 15 min in run "release 1.1 candidate", with the
second build's router beside it.

The slice's databases equal run "release 1.1 candidate"'s at every stage, and
so do its sign-off figures. The top's equal that run's up to detailed route;
its ECO stage differs by the flat hold mend below.


The top's ECO
=============

The ECO stage took 7.5 minutes. Its setup swap took the same lockup latch,
``scan_lockup_1_224``, to SLVT (setup at SS from -4.3 to +9.9 ps). Flat
timing at FF in both modes then listed 73 top endpoints below the ECO's 2 ps
margin, 40 of them below 0 (worst ``u_front/ingress_data[483]_reg/D`` at
-6.0 ps; all but two are ingress capture registers, the others
``u_config/closes[4][26]_reg/SI`` and ``u_refill/send_data[34]_reg/D``). The
stage swapped 74 hold cells on their worst hold paths from LVT to RVT and added
no cell, so nothing was routed again (``eco: 74 hold cells swapped to a slower
threshold voltage and 0 delay cells added for the flat hold misses``). The
top's own slack at the listed endpoints rose by 5.6 to 13.2 ps, for example
``u_front/ingress_data[483]_reg/D`` from +5.3 to +18.0 ps. Its hold repair on
the routed wires then found no miss. The top's worst hold at FF, in both
modes, is now ``u_front/insert_record[42]_reg/D`` at +4.5 ps (+4.2 ps in run
"release 1.1 candidate" at an ingress register). Flat timing of the released
databases read +2.1 ps of hold at FF in functional mode, as in the trial.


Against release 1.0.1
=====================

Release 1.0.1 kept only the worst setup and hold of each level, so its other
corners are given as a dash.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run "release 1.0.1" (69bb086)
     - Run "release 1.1" (33f8809)
   * - slice hold cells, routed
     - 1,636
     - **735** (717 at the tree, 18 at global route, 0 in the ECO)
   * - slice hold cells: input port, scan, SRAM, register data
     - 625, 461, 473, 77
     - 215, 251, 237, 32
   * - slice standard-cell area (sign-off)
     - 2,926.0 um²
     - 2,882.2 um²
   * - slice setup WNS at SS, TT, FF
     - +19.0 ps, -, -
     - +24.5, +135.5, +171.3 ps
   * - slice hold WNS at FF, TT, SS
     - +2.4 ps, -, -
     - +3.1, +9.3, +18.3 ps (the same in shift mode)
   * - slice clock tree at SS
     - insertion 254.9 ps, skew 55.1 ps, slew 50.8 ps
     - insertion 255.6 ps, skew 52.0 ps, slew 52.6 ps
   * - slice power at TT in the workload window
     - 22.18 mW
     - 22.17 mW (SRAMs 19.78 mW)
   * - slice static drop, VDD and VSS
     - 0.571%, 0.597%
     - **0.441%, 0.445%** (3.09 and 3.12 mV, at the level-1 wheel)
   * - top hold cells, routed
     - 12,401 (12,003 at the tree, 398 at global route)
     - **2,271** (2,059 at the tree, 212 at global route, 0 in the ECO; 74 of them swapped to RVT by the ECO)
   * - top hold cells: input port, scan, register data
     - 1,576, 10,533, 292
     - 1,611, 355, 305
   * - top standard-cell area (sign-off)
     - 9,152.2 um²
     - 8,130.4 um²
   * - top setup WNS at SS, TT, FF (func)
     - +16.0 ps, -, -
     - +9.9, +143.6, +201.8 ps
   * - top hold WNS at FF, TT, SS (func; shift)
     - +9.8 ps, -, -
     - +4.5, +14.1, +16.9 ps; shift the same
   * - top ``clk_core`` insertion at the registers (flat timing)
     - mean 581.3 ps at SS, 361.8 ps at FF; 28.2 ps at SS and 15.0 ps at FF between the slice pins
     - mean 597.4 ps at SS, 368.0 ps at FF; 11.2 ps at SS and 11.3 ps at FF between the slice pins
   * - top power at TT in the workload window
     - 193.28 mW
     - 192.87 mW (slices 177.33 mW)
   * - top static drop, VDD and VSS
     - 0.876%, 0.905%
     - 0.88%, 0.90% (6.13 and 6.33 mV)
   * - top detailed route, violations after each pass
     - 14,622, 1,787, 930, 22, 6, 0
     - 14,961, 1,735, 876, 16, 3, 3, 0; 1 h 30 min in the router
   * - top ECO
     - one cell to SLVT
     - one lockup latch to SLVT; 74 hold cells to RVT for flat hold; no cell added
   * - routed standard cells, 8 slices and the top
     - 218,714
     - **201,413** (8 x 19,415 + 46,093)
   * - of which hold, clock tree, repair
     - 25,489, 9,594, 18,880
     - 8,151, 9,591, 18,920
   * - power windows, total (standard cells)
     - window 133.956 (35.494), whole run 75.981, full load 68.610 mW
     - window 133.581 (35.119), whole run 75.749, full load 68.349 mW
   * - power ratios
     - idle 12.2%, partial 33.8%
     - idle 11.3%, partial 33.2% (16.142, 5.361, 1.828 mW)
   * - IR map at 1.25 times peak, both levels added
     - 1.81% VDD, 1.88% VSS
     - **1.65% VDD, 1.69% VSS**; the slice's part 0.55% and 0.56%
   * - flat timing, func FF hold
     - +5.7 ps
     - +2.1 ps
   * - flat timing, func SS setup and hold; shift SS and FF hold
     - +16.0, +24.3 ps; +24.3, +5.7 ps
     - +9.9, +12.2 ps; +18.3, +3.1 ps
   * - mutants, main and control draw; coverage
     - slice 96.7%, 95%; top 93.3%, 90%; 100%
     - the same

The top's setup WNS at SS fell from +16.0 to +9.9 ps; its worst path is
that of run "release 1.1 candidate", mended by the ECO's SLVT swap. The
slice's figures before the ECO, and its classification of hold cells, are
given in run "release 1.1 candidate" and in ``runs/hold_recovery.rst``.


Targets of the hold-cell recovery
=================================

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Run "release 1.1"
   * - hold cells at the top, routed (``make cell-counts``)
     - at most 2,500
     - 2,271, pass
   * - hold cells in each slice, routed
     - at most 900
     - 735, pass
   * - sign-off of both levels with ``--release``
     - SIGNOFF PASS, ``signoff/pending`` empty
     - SIGNOFF PASS on both, pending empty
   * - setup and hold in func and shift at SS, TT and FF, both levels and flat
     - >= 0
     - pass; the least is flat hold at FF, +2.1 ps
   * - power ratios
     - idle 15%, partial 40%
     - 11.3%, 33.2%
   * - IR map at 1.25 times the window's power
     - at most 3% per rail
     - 1.65%, 1.69%
   * - the slice's own drop
     - at most 0.57% on each rail
     - 0.441%, 0.445%
   * - two builds of each level from one commit
     - equal stage digests
     - equal at every stage of both levels (below)
   * - routed cell count against about 214,000
     - reported
     - 201,413 (hold 8,151, clock tree 9,591, repair 18,920)


Repeatable builds
=================

The second build ran from a clean clone at 33f8809 at eight threads (``make
gds LEVEL=lro_slice``, ``make views``, ``make gds LEVEL=lro_top``). Every
stage digest of both levels (floorplan, global placement, placement, clock
tree, global route, route, ECO, final; ``build/LEVEL/reports/*_digest.txt``)
equals this run's. The ECO stage, whose swaps are decided from flat timing,
repeats as well.


Pictures
========

``runs/lro_slice_route.png`` and ``runs/lro_top_route.png`` were drawn by
``flow/route_picture.tcl`` from the second build's final databases, which
equal this run's, and reduced as ``make runs-route-pictures`` does.
``runs/lro_top_ir_map.png`` is the one that this run wrote.


Not checked
===========

- The placement and global-route pictures in ``runs/`` are of earlier runs.
- ``runs/signoff.csv`` still holds the slice's rows of release 1.0.1 and the
  top's of run "hold record"; this run's figures lie within their bars, and
  no ``--record`` run was made.
- The drc check of the top ran on 292 of its 1,458 windows, as in every
  earlier top sign-off run.
