=====================
Release 1.1 candidate
=====================

``make signoff RELEASE=1 NUM_THREADS=8`` ran at commit 3e2dfdd in a clean
clone whose ``build/`` was a link to an empty folder, from 13:03 to 16:26 on
2026-12-23, on the 15-core build machine (run "release 1.1 candidate"). A
second build of both levels from the same commit ran beside it to GDS, so the
slice's sign-off run was given four jobs (``SLICE_SIGNOFF_JOBS=4``) in place
of six. Both levels' ``signoff run --release`` gave **SIGNOFF PASS**, and
every own check passed but flat timing, which read -5.9 ps of hold at FF in
functional mode. The summary therefore read **SIGNOFF ALL FAIL**, and this
run is not release 1.1.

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
     - GDS written; own extraction: setup 24.5 ps, hold 3.1 ps (worst corner)
   * - views_lro_slice
     - PASS
     - 1
     - LEF and SS, TT, FF Liberty
   * - signoff_lro_slice
     - PASS
     - 100
     - verdict PASS, setup 24.51 ps, hold 3.10 ps, power 22.17 mW, IR 0.45 %, not passed: none
   * - build_lro_top
     - PASS
     - 97
     - GDS written; own extraction: setup 9.9 ps, hold 4.5 ps (worst corner)
   * - views_lro_top
     - PASS
     - 3
     - LEF and SS, TT, FF Liberty
   * - handoff
     - PASS
     - 0
     - 22 files, commit 3e2dfdd, tracked files changed since the commit: none
   * - signoff_lro_top
     - PASS
     - 68
     - verdict PASS, setup 9.88 ps, hold 4.19 ps, power 192.87 mW, IR 0.90 %, not passed: none
   * - scan_lro_slice, scan_lro_top
     - PASS
     - 1, 5
     - 2 and 4 chains, 0 wrong bits
   * - four_state
     - PASS
     - 0
     - 0 design assertion failures, 0 SRAM corruptions
   * - flat_timing
     - **FAIL**
     - 14
     - func SS setup WNS 9.9, hold WNS 12.2; func FF setup WNS 186.6, **hold WNS -5.9**; shift SS setup WNS 695.1, hold WNS 18.3; shift FF setup WNS 819.2, hold WNS 3.1 ps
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
     - 1
     - input port 215, scan input 251, SRAM input 237, register data 32
   * - hold_cells_lro_top
     - PASS
     - 2
     - input port 1611, scan input 355, register data 305
   * - hold_shift_lro_slice, hold_shift_lro_top
     - PASS
     - 1, 3
     - classes in each level's ``reports/hold_shift.txt``
   * - ir_map
     - PASS
     - 0
     - lro_top VDD 1.65%, lro_top VSS 1.69% against 3%

The sign-off runs compared their figures with ``runs/signoff.csv`` (the
slice's rows of release 1.0.1, the top's of run "hold record") and every
recorded figure lay within its bar: record 29 of 29 on the slice, 30 of 30 on
the top.


Against release 1.0.1
=====================

Release 1.0.1 kept only the worst setup and hold of each level, so its other
corners are given as a dash.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run "release 1.0.1" (69bb086)
     - This run (3e2dfdd)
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
     - **2,271** (2,059 at the tree, 212 at global route, 0 in the ECO)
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
     - +4.2, +14.1, +16.9 ps; shift +4.5, +14.1, +16.9 ps
   * - top power at TT in the workload window
     - 193.28 mW
     - 192.87 mW (slices 177.33 mW)
   * - top static drop, VDD and VSS
     - 0.876%, 0.905%
     - 0.88%, 0.90% (6.13 and 6.33 mV)
   * - top detailed route, violations after each pass
     - 14,622, 1,787, 930, 22, 6, 0
     - 14,961, 1,735, 876, 16, 3, 3, 0; 1 h 15 min in the router
   * - top ECO
     - one cell to SLVT
     - one lockup latch (``scan_lockup_1_224``) to SLVT, setup -4.3 to +9.9 ps; no hold cell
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
     - idle 11.3%, partial 33.2% (16.143, 5.361, 1.828 mW)
   * - IR map at 1.25 times peak, both levels added
     - 1.81% VDD, 1.88% VSS
     - 1.65% VDD, 1.69% VSS; the slice's part 0.56% on VSS
   * - flat timing, func FF hold
     - +5.7 ps
     - **-5.9 ps** (FAIL)
   * - mutants, main and control draw; coverage
     - slice 96.7%, 95%; top 93.3%, 90%; 100%
     - the same


Repeatable builds
=================

The second build ran from a clean clone at 3e2dfdd at eight threads, to the
GDS of both levels. Every stage digest of both levels (floorplan, global
placement, placement, clock tree, global route, route, ECO, final) equals this
run's. The slice's digests also equal those of the slice built at e35c198
with four threads (run "slice slew margin"), whose flow inputs are the same.


The flat hold miss
==================

Flat timing failed at FF in functional mode on 40 endpoints of the top, all
but one capture registers of the ingress ports (worst
``u_front/ingress_data[483]_reg/D``, -5.9 ps, total -56.2 ps). The top's own
sign-off run read +4.2 ps at the same endpoint, on the same parasitics.

The two differ in the register from which the port budgets count. The
constraints take it from the sign-off's helper ``at_mean_arrival``, which
picks the register nearest the mean clock arrival of every register that the
session holds. With the slices as timing models, the top's session holds only
the top's registers, and the helper picked
``g_slice[1].u_insert_spine.spare_data[84]_reg`` (early arrival 317.4 ps at
FF). Flat, the session holds the slices' 27,264 registers too, and the helper
picked ``scan_lockup_0_43`` (flat report: "port budgets of clk_core count
from scan_lockup_0_43/CLK"), about 10 ps earlier at FF. Every input path's
hold at FF then reads about 10 ps worse flat. The flow repaired input-port
hold to the top's own reference with its 10 ps margin, so the ingress
endpoints that sat within 10 ps of it missed flat. In release 1.0.1 flat hold at
FF read +5.7 ps against the top's +9.8 ps, inside that release's 20 ps
margin, and flat timing of run "hold record"'s databases (run once by hand
before this run) read +1.0 ps, at an endpoint inside a slice.

Since the flat reference is a property of the whole netlist, which the flow's
top sessions never hold, the fix goes into the routed ECO: before its hold
repair, the ECO runs flat timing at FF in both modes on the swapped netlist
and the routed extraction, and lists every top endpoint below the ECO's 2 ps
margin. For each, the ECO swaps the hold cells on its worst hold path to a
slower threshold voltage of the same footprint, nearest the endpoint first,
until the top's own slack has risen by what flat timing lacked; a delay cell
is inserted only where no swap is left.


Trial of the fix on this run's databases
========================================

The ECO stage of the fix ran on a copy of this run's routed top (route stage
unchanged). Flat timing listed 73 top endpoints below 2 ps (func and shift,
the worst the same -5.95 ps).

- First version, delay cells only: 73 ``HB1xp67`` cells, one in front of each
  endpoint, raised the top's slack there by 9 to 13 ps. The ECO's detailed
  route then stopped at 25 violations (71, 43, 42, then 25 from the third
  pass to the sixteenth), 15 of them shorts, all within 12 um of the west
  edge, where the ingress ports, their buffers and the capture registers
  already crowd M2 and M3. The stage failed on the leftover violations, as
  it must.
- Second version, swaps first: 74 hold cells went from LVT to RVT and no cell
  was added, so nothing was routed again. The top's slack at the listed
  endpoints rose by 6 to 13 ps (``u_front/ingress_data[483]_reg/D`` from
  +5.3 to +18.0 ps in the ECO's three-corner session).

The fill stage then ran on that ECO database, and flat timing on its netlist
and extraction read:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - This run
     - After the fix (trial)
   * - func FF
     - setup +186.6, hold **-5.9** ps (FAIL)
     - setup +186.6, hold **+2.1** ps (PASS)
   * - shift FF
     - setup +819.2, hold +3.1 ps
     - setup +819.2, hold +3.1 ps (PASS, at a slice endpoint)
   * - func SS
     - setup +9.9, hold +12.2 ps
     - setup +9.9, hold +12.2 ps (PASS)

The top's own final timing stayed at setup +9.9 ps and hold +4.5 ps. The
swaps went in at commit 0f3e72c; shift SS was not run in the trial, nor a
sign-off run on the trial database.


Not checked
===========

- The fix has not had a release run; release 1.1 needs ``make signoff
  RELEASE=1`` from a clean clone at the commit that holds it.
- In the trial, make ran the ECO's flat timing and the first version's hold
  repair; the second version's hold repair, the fill stage and the flat
  timing after it ran by hand with the same scripts and settings.
- The routed and IR pictures in ``runs/`` were not drawn again from this run.
