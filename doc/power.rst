==========================
Lovebird-LRO power and IR
==========================

The power of the block is measured on the routed netlists of both levels at
TT, with the activity of the self-checking testbench and the parasitics that
the flow extracted from each level's layout. Three windows of one bench run
give full load, partial load and idle, and their standard-cell power is held to
the limits of the specification (Sign-off targets): idle at most 15% and
partial load at most 40% of full load. The workload run gives the peak power
for the IR analysis, and the IR map scales that analysis to 1.25 times peak,
where the drop must stay within 3% per rail.

Every figure on this page comes from run "release 1.2" in ``runs/``:
``make signoff RELEASE=1`` at commit 04a78d4, which built the slice
(98.28 x 101.52 um) and the top (534.60 x 267.30 um) in their frozen outlines
from a clean clone, measured the power ratios with ``make power-ratio`` and
the power spans with ``make power-windows``, ran both levels' sign-off runs
and drew the IR map from them.

The SRAMs have a typical view only, and their power in the kit's Liberty and
the SRAM power estimates of the requirements are not measured on silicon or
on a transistor model. Every figure below that contains SRAM power, and every
IR figure, is therefore an estimate and is marked so.


Activity
========

The bench run ``+test=power`` of the top-level testbench (``run_power`` in
``tb/lro_tb.sv``) sets the timeout to 8 us and then offers three loads in a
row. Each load runs first to a steady state and then for a window of 5,000
cycles, whose edges the run prints as ``FIGURE power_WINDOW_start_ns`` and
``_end_ns``. Its packets are RTP over UDP with 1,472-byte payloads, spread
over 32 flows of each loaded slice.

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 34

   * - Window
     - Offered headers
     - Window (ns)
     - Measured in the window
   * - full load
     - 0.595 per cycle over every slice, after 3,000 cycles
     - 3,325 to 8,325
     - 595 headers per thousand cycles
   * - partial load
     - 0.149 per cycle on slices 2 and 6, after 12,000 cycles
     - 20,325 to 25,325
     - 149 headers per thousand cycles, 382 inserts into slice 2 and 363 into
       slice 6, none into the other six
   * - idle
     - none, 500 cycles after every descriptor has drained, wheel ticking
     - 33,581 to 38,581
     - no header

``make power-ratio`` (``scripts/power_ratio.sh``) builds the RTL and the bench
in Verilator with SAIF tracing, runs the power test once to read the window
edges, and then traces it from time 0 to each edge. Each trace ends exactly at
its edge (``build/power/trace/at_NS.saif``), and a window's activity is the
difference of the toggle counts and high times of the traces at its two
edges. ``scripts/power_ratio.tcl`` then links the top with the slice's
netlist in OpenSTA, reads the extracted parasitics of the top and of every
slice instance, and sets the window's activity on these pins:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pins
     - Annotated
     - Of
   * - register outputs, paired with the trace by their RTL names
     - 38,561 registers
     - 39,087
   * - SRAM outputs
     - 3,040
     - 3,040
   * - enable and gated clock of the RTL's clock gates
     - 54
     - 54
   * - inputs
     - 675
     - 675

The 526 registers left out are the scan lockup latches, which the flow adds
and the RTL does not name; they hold still outside scan shift. The annotated
pins are 42,330, 5.8% of the 734,915 pins of the flat netlist. The
others take the activity that the timer propagates from them through the
logic. The same figures hold for all three windows, and the parasitics were
read without a warning. The check ``scripts/power_ratio_check.tcl`` fails a
window with fewer than 95% of the registers annotated, an SRAM output, clock
gate pin or input left out, or a parasitics warning. Activity comes from a
simulation without cell delays, so glitch power is not counted.


Power ratios
============

``make power-ratio`` on the routed netlists named above gave these figures at
TT. Standard-cell power is the sequential, combinational and clock groups of
the report. SRAM power is the macro group, taken from the kit's typical SRAM
Liberty.

.. list-table::
   :header-rows: 1
   :widths: 14 15 12 12 15 15 17

   * - Window
     - Standard cells (mW)
     - of which clock (mW)
     - Ratio to full load
     - SRAMs (mW, estimate)
     - SRAM ratio (estimate)
     - Limit, verdict
   * - full load
     - 16.361
     - 8.113
     -
     - 52.206
     -
     -
   * - partial load
     - 5.651
     - 3.326
     - 34.5%
     - 19.056
     - 36.5%
     - 40%, pass
   * - idle
     - 2.139
     - 1.710
     - 13.1%
     - 6.237
     - 11.9%
     - 15%, pass

With the SRAMs the totals are 68.57, 24.71 and 8.38 mW (estimates), which puts
partial load at 36.0% and idle at 12.2% of full load. The limits apply to
standard-cell power alone, and both ratios pass. The SRAMs' leakage of 5.16 mW
(estimate) is the same in every window. On the last top of the old outline
(run "top clock balance", before the coarse clock gates) the same check read
idle 19.6% and partial load 40.5%. Release 1.0.1, with 1,636 hold cells in
each slice and 12,401 at the top, read 16.404, 5.541 and 2.000 mW (idle
12.2%, partial load 33.8%). Release 1.1 had 735 and 2,271 hold cells and read
16.142, 5.361 and 1.828 mW (idle 11.3%, partial load 33.2%), so the hold cells
that it recovered took 0.26 mW at full load and 0.17 mW at idle. This run has
790 and 2,062 hold cells, but its idle power is 0.31 mW above release 1.1's.
The rise is in the top's own cells (1.39 to 1.69 mW) and in the clock group
(1.41 to 1.71 mW). The power reports of the windows give only these groups
and each slice's total, so they do not show which cells of the top take it.

The same reports give each slice instance's power, and with the SRAMs taken
out they split the standard-cell power between the levels:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Window
     - Top's own cells (mW)
     - Eight slices' cells (mW)
     - Top's share
   * - full load
     - 8.93
     - 7.43
     - 55%
   * - partial load
     - 3.34
     - 2.31
     - 59%
   * - idle
     - 1.69
     - 0.45
     - 79%

At idle the slices are gated between ticks and take little, and 80% of the
standard-cell power is in the clock group: the free-running part of the top's
tree above the coarse gates, its delay cells and the ungated registers.


Peak power
==========

The peak workload of the requirements is line rate spread over all slices
during a mass timer expiry. The bench run ``+test=workload`` opens every even
flow of every slice with a timeout of 10 us, then offers one header per cycle
to the odd flows over all slices, 1.68 times line rate, while the opened flows
expire. Its window is the 4,096 cycles that start 256 cycles after the first
timer close. The run prints the window's first and last clock edge, rounded
to whole nanoseconds, and fails when the timer closes do not span the window
(the first one after its start, or the last one more than 64 cycles before
its end).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure of ``+test=workload``
     - Value
     - Goal in both sign-off configurations
   * - ``workload_window_start_ns``
     - 10,304
     - exactly 10,304
   * - ``workload_window_end_ns``
     - 14,400
     - exactly 14,400
   * - headers accepted in the window
     - 4,096
     -
   * - timer closes in the window
     - 1,914
     -

Both sign-off configurations name the two figures as ``power.from_ns`` and
``power.to_ns``, so the power check, and the IR check that follows it, count
the activity of the window alone. The goals pin the edges, because the power
check accepts any span that the run prints. If you change the testbench so
that the window moves, sign-off fails on the goals until you have checked that
the new window still holds the mass expiry and set them again.

The window is the highest span of the bench. ``make power-windows``
(``scripts/power_windows.sh``) measures it against the whole workload run and
against the full-load window of the power run by the method of the power
ratios: the same traces of the RTL, the same annotation of the routed
netlists of both levels and the same ``report_power`` at TT. It fails when
another span is higher than the window in standard cells, SRAMs or the total.
In run "release 1.2" it gave:

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 15 15

   * - Span
     - Window (ns)
     - Standard cells (mW)
     - of which clock (mW)
     - SRAMs (mW, estimate)
     - Total (mW, estimate)
   * - whole workload run
     - 0 to 24,266
     - 16.504
     - 8.120
     - 59.411
     - 75.915
   * - mass-expiry window
     - 10,304 to 14,400
     - 35.126
     - 15.629
     - 98.462
     - 133.588
   * - full load (``+test=power``)
     - 3,325 to 8,325
     - 16.361
     - 8.113
     - 52.206
     - 68.567

The window's standard-cell power is 2.1 times both the mean of the whole run
and full load, and its SRAM power 1.7 and 1.9 times. The mean of the
whole run lies close to full load, because it includes the reset, the 4 us in
which the flows are opened at half a header per cycle and about 10 us of drain
after the window. The SRAM column is the kit's typical Liberty alone, without
the estimates of the requirements that the sign-off adds.

The sign-off's power check counts the same window. Its SRAM power adds the
estimates of the requirements (7.4 mW a slice) to the Liberty power, and the
top counts each slice with the power of the slice's own sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Level
     - Power at TT in the window (mW, estimate)
     - Static drop at peak, VDD and VSS (estimate)
   * - slice, each
     - 22.19, of which SRAMs 19.78
     - 0.441% (3.09 mV) and 0.445% (3.12 mV), against 0.6%
   * - top with eight slices
     - 193.21: own cells 15.69, slices 177.52
     - 0.88% (6.14 mV) and 0.91% (6.34 mV), against 1.8%

The slice's drop on VSS uses 3.12 mV of the 4.20 mV that its share allows,
at the level-1 wheel SRAM, whose grid was designed again for release 1.1
(below). In release 1.0.1 it used 4.18 mV.

Up to release 1.0 the sign-off took the mean of the whole run (16.07 mW a
slice and 136.75 mW for the top in run "release 1.0"), which the drain and
the opening phase diluted by about 30%.


IR drop at 1.25 times peak
==========================

The sign-off's IR check solves the static drop of each rail at the peak power
above, with the supplies at 0.7 V fed at the bumps (the top's points on the M9
straps, ``signoff/lro_top.bumps.toml``) and at the slice's M6 pins. In a
resistive grid the drop is proportional to the current, and at a fixed supply
the current is proportional to the power. The drop at 1.25 times peak is
therefore 1.25 times each drop of that analysis, and the limit of 3% at 1.25
times peak is 2.4% at peak. The specification (Floorplan, Power grid and IR
drop) gives 0.6% of it to the slice and 1.8% to the top, which are 0.75% and
2.25% at 1.25 times. The drops of the two levels add, since every slice is a
single node of the top's analysis.

``make ir-map`` (``scripts/ir_map.py``) reads the voltage files of both
sign-off runs, scales every drop by 1.25, paints the slice's own map into each
slice area of the top on top of the drop at that slice's pins, and judges the
worst total against 3%. On both sign-off runs of run "release 1.2" it
gave these drops (estimates):

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 22 16

   * - Rail
     - Inside the slice
     - At the slice pins (top)
     - Worst total
     - Limit, verdict
   * - VDD
     - 0.55% (3.86 mV)
     - 1.10% (7.67 mV), ``g_slice[0]``
     - 1.65% (11.53 mV)
     - 3%, pass
   * - VSS
     - 0.56% (3.90 mV)
     - 1.13% (7.92 mV), ``g_slice[0]``
     - 1.69% (11.82 mV)
     - 3%, pass

The worst drop lies at the pins of slice 0 on both rails; the other slices
read 0.67% to 1.07% at their pins. Inside the slice it lies at the level-1
wheel SRAM (``u_timer/u_wheel_level1``, at 60.3, 48.5 um in the slice), and
uses 0.56% of the slice's 0.75% budget on VSS (0.75% in release 1.0.1,
before the wheel's grid below). The top's own cells reach 0.95% on VDD at a
clock balance buffer (``clkbal_2878914``) and 0.85% on VSS at the root buffer
of the gated clock of merge group 0 (``clkbuf_0_g_group[0].merge_clock``),
both in the spine at about 355, 139.5 um, against 0.77% and 0.74% in release
1.1. The map of release 1.0.1 read 1.81% on VDD and 1.88% on VSS; up to
release 1.0, with the mean of the whole workload run, it read 1.26% and 1.31%.

.. figure:: ../runs/lro_top_ir_map.png

   Static drop of the top at 1.25 times peak, VDD above and VSS below, each
   slice area painted with the drop at its pins plus the slice's own map. The
   cross marks the worst total. The 3% limit (21 mV) lies above the colour
   scale and is printed under each bar.

The picture is a generated file, written by ``make ir-map
IR_PICTURE=runs/lro_top_ir_map.png`` (``scripts/ir_map.py --picture``) and
committed with its generator. ``make signoff`` writes it again from its own
sign-off runs. The full maps of both levels and rails are in
``build/ir_map/``.


Slice grid at the level-1 wheel
===============================

The slice's worst drop sits at the level-1 wheel SRAM (``fakeram7_64x28``)
on both rails. In the window it draws about as much as each of the other
SRAMs (2.46 mW of Liberty power and the 0.4 mW estimate, about 4 mA at
0.7 V), but its supply enters through eight M4 rails of 14.4 um, against 55
rails of 8.4 um on the level-0 wheel (``fakeram7_256x32``). The core's M5
straps, a pair every 3.24 um, crossed the wheel's rails with five pairs, so
its current passed through about 40 via stacks. In run "release 1.0.1" the
wheel read 4.18 mV on VSS, 0.597% against the slice's 0.6% share, while
the level-0 wheel read 0.9 mV at the same power.

The wheel now has a macro grid of its own with M5 straps every 1.08 um, a
third of the core pitch, which crosses its rails with 13 pairs. A static
solve on the floorplan (``analyze_power_grid`` with the SRAMs' Liberty power
at TT, no other cell placed) gave these worst drops on VSS, each at the
wheel:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M5 pitch over the level-1 wheel
     - Strap pairs over its rails
     - Worst drop (mV)
   * - 3.24 um (core grid)
     - 5
     - 4.14
   * - 1.62 um
     - 9
     - 3.87
   * - 1.08 um
     - 13
     - 3.09
   * - 0.81 um
     - 18
     - 2.63

At the core pitch the solve read 4.14 mV, against 4.18 mV in the sign-off
run. The 1.08 um pitch keeps the drop under 0.57% with room for the rest of
the slice's current, and its straps take about a fifth of the M5 tracks over
the wheel.

With the 1.08 um pitch, the routed slice of run "release 1.2" read 3.09 mV
on VDD and 3.12 mV on VSS (0.441% and 0.445%) at the wheel in its sign-off
run, against 4.18 mV on VSS in release 1.0.1 and the floorplan solve's
3.09 mV.
