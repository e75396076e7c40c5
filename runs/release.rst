===========
Release 1.0
===========

Release 1.0 is commit b817c8c. ``make signoff RELEASE=1 NUM_THREADS=8`` ran
at that commit in a clean clone whose ``build/`` was a link to an empty
folder, from 15:35 to 18:56 on 2026-12-22, on this build machine with 15
cores (run "release 1.0"). It rebuilt both levels from the RTL to GDS with
the routed ECO, wrote both levels' views and the hand-off folder, ran
``signoff run --release`` on the slice and then the top, and the project's
own checks. Its summary read **SIGNOFF ALL PASS** after 3 h 17 min:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Step
     - Verdict
     - Minutes
     - Figures
   * - build_lro_slice
     - PASS
     - 31
     - GDS written; own extraction: setup +19.0 ps, hold +7.3 ps (worst
       corner)
   * - views_lro_slice
     - PASS
     - 1
     - LEF and SS, TT, FF Liberty
   * - signoff_lro_slice
     - PASS
     - 98
     - SIGNOFF PASS with ``--release``: setup +18.99 ps, hold +2.43 ps,
       16.07 mW, IR 0.39%
   * - build_lro_top
     - PASS
     - 95
     - GDS written; own extraction: setup +16.0 ps, hold +9.8 ps (worst
       corner)
   * - views_lro_top
     - PASS
     - 3
     - LEF and SS, TT, FF Liberty
   * - handoff
     - PASS
     - 0
     - 22 files, commit b817c8c, no tracked file changed since the commit
   * - signoff_lro_top
     - PASS
     - 69
     - SIGNOFF PASS with ``--release``: setup +16.02 ps, hold +9.78 ps,
       136.75 mW, IR 0.65%
   * - scan_lro_slice, scan_lro_top
     - PASS
     - 0, 4
     - 2 chains of the slice and 4 of the top, no wrong bit
   * - four_state
     - PASS
     - 0
     - no design assertion failure, no SRAM corruption
   * - flat_timing
     - PASS
     - 12
     - func SS setup +16.0, hold +24.3; func FF setup +218.6, hold +5.7;
       shift SS setup +688.5, hold +24.3; shift FF setup +807.4, hold +5.7 ps
   * - layout_checks
     - PASS
     - 1
     - slice 12 of 12, top 20 of 20
   * - reset_bypass
     - PASS
     - 1
     - the synchronizers' flops reach only each other in shift mode; the
       functional-mode run fails, as it must
   * - power_ratio
     - PASS
     - 4
     - idle 12.2%, partial load 33.8% of full load
   * - ir_map
     - PASS
     - 0
     - 1.26% on VDD, 1.31% on VSS at 1.25 times peak, against 3%

The slice's sign-off run (six jobs) ran beside the top's build, and the
top's (ten jobs) beside the own checks. The run times are this machine's;
the same slice build took 1 h 15 min on the machine of the release try at
195aa10.


Slice
=====

The slice repeated run "slice timer fix" (e2f37ef), as it did in the release
try at 195aa10: 17,754 cells at synthesis, the router's passes left 6,970,
943, 723, 24, 4, 4 and then 0 violations (24 min), and the final timing, the
sign-off figures and the layout check equal that run's. Its sign-off run
passed 29 checks (frozen, antenna, rebuilt, levels and faults not
applicable), with the record's 27 figures within their bars.


Top
===

The top was built on the slice's routed views of this run. Its figures at
the clock tree are those of run "top hold margin"; from global route on they
differ, as the release try found (see *Known weaknesses* in the README).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis, placement
     - -
     - -
     - 39,280 cells at synthesis
   * - clock tree and repair
     - -14.5
     - +16.1
     - 12,003 hold cells, as in run "top hold margin"
   * - global route
     - +20.1
     - +20.0
     - 398 more hold cells (500 in run "top hold margin"), 13 slew buffers
   * - detailed route
     - -
     - -
     - 1 h 11 min; violations after each pass 14,622, 1,787, 930, 22, 6,
       then 0; 459,266 um of wire, 517,210 vias
   * - ECO
     - -29.5 before (TNS -145.9), +16.0 after
     - +9.8
     - one cell (``_15972_``, an inverter on the worst setup path to
       ``descriptor_data[92]_reg``) swapped to SLVT; the wires are unchanged
   * - final
     - +16.0
     - +9.8
     -

The top holds 12,401 hold cells (12,002 ``HB4xp67``, 399 ``BUFx2``) against
12,503 in run "top hold margin".

``signoff run signoff/lro_top.toml --release -j 10``: **SIGNOFF PASS**, 30
checks passed (frozen, antenna, rebuilt and faults not applicable), the
record's 28 figures within their bars, the lock compared with both locked
limit files. The layout rule check ran on 292 of the die's 1,458 windows and
passed (277,188 markers in the 18 rules that stock blocks break too, not
judged).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Run "top hold margin" (0db1f24)
   * - setup slack (worst of modes and corners)
     - +16.0 ps, func SS
     - +25.1 ps
   * - hold slack (worst of modes and corners)
     - +9.8 ps, FF
     - +10.5 ps
   * - power at TT, workload run (estimate)
     - 136.75 mW
     - 136.75 mW
   * - IR drop at peak (estimate)
     - 0.63% on VDD, 0.65% on VSS, at the pins of slice 0, against 1.8%
     - the same
   * - cell area, wire length
     - 9,152.2 um2, 459,267 um
     - 9,159.3 um2, 460,403 um
   * - timed endpoints
     - 50,320
     - 50,320
   * - mean ``clk_core`` insertion at the registers (flat timing)
     - 581.3 ps at SS, 361.8 ps at FF
     - 583.3 ps, 363.0 ps
   * - ``clk_core`` skew between the slice pins (flat timing)
     - 28.2 ps at SS, 15.0 ps at FF
     - 30.2 ps, 16.4 ps

The power ratios read 16.404, 5.541 and 2.000 mW of standard cells at TT
(16.409, 5.544 and 2.003 in run "top hold margin"); the SRAMs' 52.206,
19.056 and 6.237 mW (estimates) are the same. The IR map's figures equal
that run's.


After the run
=============

- The pictures ``runs/lro_slice_route.png``, ``runs/lro_top_route.png`` and
  ``runs/lro_top_ir_map.png`` are those of this run. ``make
  runs-route-pictures`` was first started at four threads in the release
  clone; since the thread count is a stage input it began to rebuild the
  slice from global placement, and it was stopped in detailed routing. That
  overwrote the slice's databases and stage reports from global placement to
  global route in that build folder (its final databases, views, hand-off
  files and every figure above were written before). The two routed
  pictures were then drawn by ``flow/route_picture.tcl`` directly from the
  final databases.
- ``signoff run signoff/lro_top.toml --record -j 10`` on the same build at
  b817c8c, in a folder of its own, from 18:58 to 20:21 (the first 10 minutes
  beside the mistaken rebuild above, which changed none of the files that it
  reads): SIGNOFF PASS, 29 checks passed, and the same figures as the release
  run. It wrote the top's rows of ``runs/signoff.csv``: setup +16.02 ps,
  hold +9.78 ps, 136.752 mW, 9,152.25 um2 of cells and 459,267 um of wire in
  place of run "top hold margin"'s. The slice's rows are unchanged, since its
  figures are.
