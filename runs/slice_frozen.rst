===================
Slice at the freeze
===================

The slice was rebuilt from synthesis in the frozen outline, 98.28 x 101.52 um
with a core of 96.12 x 99.36 um, at eight threads, twice:

- Run "slice frozen outline", RTL and flow of commit 921113e, with every RTL
  change listed in the README up to the ready outputs' core-reset term, and
  the routed ECO that swaps clock gates whose enables miss setup and slows
  short paths for hold (commit 08bbd42).
- Run "slice timer fix", commit e2f37ef, after the bench's alternating-timeout
  case failed on the timer's swap rule and the rule was fixed (commit
  8e18dfb). Its flow is the same for the slice.

Stages
======

Setup and hold are the flow's own, at the worst of SS and FF with its own
extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice frozen outline
     - Slice timer fix
   * - synthesis
     - 17,722 cells, 6,421.7 um2
     - 17,759 cells, 6,428.6 um2
   * - detailed placement, setup
     - +22.8 ps, 47.5% of the core less the SRAMs
     - +17.5 ps, 47.7%
   * - clock tree and repair, setup / hold
     - +18.6 / +7.2 ps, 885 hold buffers
     - +18.5 / +7.2 ps, 990 hold buffers
   * - global route, setup / hold
     - +19.8 / +9.9 ps, no overflow, M3 at 51.7%
     - +19.8 / +8.7 ps, no overflow, M3 at 51.0%
   * - detailed route, violations after each pass
     - 4,395, 761, 438, 14, 2, then 0 in 60 min
     - 4,870, 760, 586, 18, 4, 4, then 0 in 52 min
   * - ECO and final extraction, setup / hold
     - +19.5 / +6.4 ps, 24 cells slowed for hold
     - +19.0 / +7.3 ps, 24 cells slowed for hold

Neither ECO needed a clock-gate or slew swap. In the first run the ECO
session's report after the swaps read -793.3 ps for one endpoint while its
worst path read +19.5 ps. A separate session on the final database and
parasitics read +19.5 ps, so the figure was a stale value of that session.

Layout check and scan
=====================

``scripts/check_floorplan.tcl`` on the routed database of "slice timer fix":

::

   PASS SLVT share: 2.9% (SLVT 591, LVT 7822, RVT 11898 of 20311 cells, ...), limit 25%
   PASS utilization: 53.1% (cells and taps 2974 um2 over core 9550 less macros 3950 um2, ...), band 52.0-56.0% routed, target 53%
   PASS pins north on M5: 357 ports for the north edge, 0 misplaced

Every one of its 12 checks passed (52.9% in the first run). The scan shift
simulation of each routed netlist (``make scan-shift LEVEL=lro_slice
SCAN_STAGE=final``) shifted 1,726 bits through each of the two chains (1,702
and 1,701 flops) with no error.

Sign-off
========

The sign-off run of "slice frozen outline" passed every check that it reached:
lock, size, structure, design, crossings, grid, lvs, rtl, equiv, routing,
placement, electrical, parasitics, corners, slack, bench, coverage, exceptions,
constrained, clocks, sdc, power, ir, macros and drc. It was stopped before
mutants, gatesim, levels, goals and faults, when the alternating-timeout case
showed the timer fault, since the RTL it was judging was then to change.

The sign-off run of "slice timer fix" (``signoff run signoff/lro_slice.toml
-j 6 --record``, 31 min) ended::

   SIGNOFF PASS lro_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run without ``--record`` just before it failed only ``record``, since
``runs/signoff.csv`` still held the figures of the old outline (die 10,880
um2). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 98.28 x 101.52 um (9,977.4 um2, goal at most 9,978), core 96.12 x 99.36 um
   * - setup, func, SS / TT / FF
     - +19.0 / +128.8 / +166.3 ps
   * - hold, func, SS / TT / FF
     - +24.4 / +13.0 / +2.4 ps
   * - setup, shift, SS
     - +6.78 ns
   * - clock insertion at SS, skew, clock-pin slew
     - 254.9 ps mean, 55.1 ps, 50.8 ps
   * - power at TT
     - 16.07 mW (SRAMs 14.84 mW, an estimate from their typical views)
   * - IR drop
     - 0.39% (2.75 mV), against 0.6%
   * - wire length, vias, router violations
     - 148,447 um, 221,514, 0
   * - rule check
     - 0 markers judged, 16,059 in the 15 rules that stock blocks break too,
       36 of 110 windows
   * - coverage, mutants
     - 100% lines and branches; 96.7% (29 of 30) and 95% (19 of 20)

The mutant survivors are #5 and #109, whose reasons are in the README.
