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

Every figure on this page comes from run "release 1.0" in ``runs/``:
``make signoff RELEASE=1`` at commit b817c8c, which rebuilt the slice
(98.28 x 101.52 um) and the top (534.60 x 267.30 um) in their frozen outlines
from a clean clone, measured the power ratios with ``make power-ratio``, ran
both levels' sign-off runs and drew the IR map from them.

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
     - 38,553 registers
     - 39,069
   * - SRAM outputs
     - 3,040
     - 3,040
   * - enable and gated clock of the RTL's clock gates
     - 54
     - 54
   * - inputs
     - 675
     - 675

The 516 registers left out are the scan lockup latches, which the flow adds
and the RTL does not name; they hold still outside scan shift. The annotated
pins are 42,322, 5.5% of the 768,317 pins of the flat netlist. The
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
     - 16.404
     - 8.026
     -
     - 52.206
     -
     -
   * - partial load
     - 5.541
     - 3.189
     - 33.8%
     - 19.056
     - 36.5%
     - 40%, pass
   * - idle
     - 2.000
     - 1.580
     - 12.2%
     - 6.237
     - 11.9%
     - 15%, pass

With the SRAMs the totals are 68.62, 24.60 and 8.24 mW (estimates), which puts
partial load at 35.9% and idle at 12.0% of full load. The limits apply to
standard-cell power alone, and both ratios pass. The SRAMs' leakage of 5.16 mW
(estimate) is the same in every window. On the last top of the old outline
(run "top clock balance", before the coarse clock gates) the same check read
idle 19.6% and partial load 40.5%. The top of run "top frozen route", with
2,133 hold cells against this run's 12,401, read 16.371, 5.531 and
1.998 mW: the added hold cells cost about 0.03 mW at full load.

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
     - 8.91
     - 7.49
     - 54%
   * - partial load
     - 3.22
     - 2.32
     - 58%
   * - idle
     - 1.56
     - 0.44
     - 78%

At idle the slices are gated between ticks and take little, and 79% of the
standard-cell power is in the clock group: the free-running part of the top's
tree above the coarse gates, its delay cells and the ungated registers.


Peak power
==========

The sign-off's power check takes the bench run ``+test=workload``, which offers
one header per cycle over all slices, 1.68 times line rate, while every open
flow expires at once. That is above the peak workload of the requirements,
line rate spread over all slices during a mass timer expiry, so its power
stands for the peak. The configuration sets no window, so the power is the
mean over the whole run of 24,266 ns, from the reset to the end of the drain.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Level
     - Power at TT (mW)
     - Source
   * - slice, each
     - 16.07 (estimate), of which SRAMs 14.84
     - sign-off run of the slice in run "release 1.0" (commit b817c8c)
   * - top with eight slices
     - 137 (estimate)
     - sign-off run of the top in run "release 1.0" (commit b817c8c);
       its IR analysis reads 0.137 W

The mean over the whole run includes about 10 us of drain after the
mass-expiry window, at lower activity. The power of that window alone has not
been measured, so the peak may lie above the figure used here. This is an open
point of the IR analysis.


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
worst total against 3%. On both sign-off runs of run "release 1.0" (commit
b817c8c) it gave these drops (estimates), the same as on the signed-off runs
of the slice at e2f37ef and the top at 0db1f24:

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 22 16

   * - Rail
     - Inside the slice
     - At the slice pins (top)
     - Worst total
     - Limit, verdict
   * - VDD
     - 0.47% (3.29 mV)
     - 0.79% (5.53 mV), ``g_slice[0]``
     - 1.26% (8.81 mV)
     - 3%, pass
   * - VSS
     - 0.49% (3.44 mV)
     - 0.82% (5.71 mV), ``g_slice[0]``
     - 1.31% (9.14 mV)
     - 3%, pass

The worst drop lies at the pins of slice 0 on both rails; the other slices
read 0.49% to 0.77% at their pins. Inside the slice it lies at the
level-1 wheel SRAM (``u_timer/u_wheel_level1``, at 60.3, 48.5 um in the
slice). The top's own cells reach 0.66% on VDD and 0.62% on VSS at clock
balance buffers in the spine (``u_front/clkbal_398621`` and
``clkbal_678649``). At peak power the sign-off's IR check reads 0.63% on VDD
and 0.65% on VSS at the top against 1.8%; the last top of the old outline,
before the grid was designed again from its current, read 2.19% and 2.12%.

.. figure:: ../runs/lro_top_ir_map.png

   Static drop of the top at 1.25 times peak, VDD above and VSS below, each
   slice area painted with the drop at its pins plus the slice's own map. The
   cross marks the worst total, and the tick on the colour bar the 3% limit.

The picture is a generated file, written by ``make ir-map
IR_PICTURE=runs/lro_top_ir_map.png`` (``scripts/ir_map.py --picture``) and
committed with its generator. ``make signoff`` writes it again from its own
sign-off runs. The full maps of both levels and rails are in
``build/ir_map/``.
