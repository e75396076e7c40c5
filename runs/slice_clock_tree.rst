====================================
Slice clock tree and first route try
====================================

This run took the slice from detailed placement through its clock tree and
global route, and started detailed routing, with the stages of commit 783a184
at six threads in a build folder of its own. Its placement came from an
intermediate, uncommitted version of the scan stage, and its placed WNS at SS
was +19.8 ps.

Clock tree
==========

From ``make clock-report LEVEL=lro_slice CLOCK_STAGE=cts`` (3,408 sinks,
placement wire estimates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Worst clock-pin slew (ps)
   * - SS
     - 247 / 273 / 300
     - 53
     - 38
   * - TT
     - 176 / 195 / 220
     - 45
     - 28 (limit 60)
   * - FF
     - 137 / 153 / 177
     - 39
     - 23

The insertion at SS stays inside the 350 ps that the status budget assumes. The
SRAM clock pins hang on register leaves and land 7 to 27 ps after the mean.

Timing
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
   * - after the tree and repair
     - +12.0
     - +9.0 at FF, +21.5 at SS
   * - after global route
     - -37.5 (TNS -156.6), all on clock-gate enables
     - +1.0

Hold repair inserted 3,724 buffers (4% of the area) for 2,752 endpoints, most
of them SRAM inputs, scan inputs and inputs with a minimum budget of 0 ps. The
setup misses after global route are clock-gate enables (``_3741_/ENA``,
``_3742_/ENA``, ``u_timer/_4720_/ENA``), whose gates are clocked earlier than
their registers.

Routing
=======

Global route ended with no overflow, M3 the busiest layer at 47.7%, and
190,145 um of wire. Detailed routing did not finish: its first pass took 25.5
minutes and ended with 8,571 violations, and a second attempt was stopped in
its second pass with 6,786 violations at 30%.

.. image:: lro_slice_route_global.png

Diagnosis
=========

The band between the pins and the banks is full. Measured on the tree's
database, cell area fills 84 to 97% of each 10 um bin along the north band,
worst beside the refill registers, and the congestion picture shows the same
band and the northeast corner near the odd bank at the top of the scale, while
the channels between the southern SRAMs stay nearly empty. Twenty
hold-buffered cells found no site nearby and were moved up to 50 um by the
legalizer. The next floorplan must give the port band more height (it is 16.2
um) or move the logic's rows into the southern channels, and keep the hold
buffers of the inputs off the band, before detailed routing is tried again.

Not reached: detailed-route DRC count, fill, the final database, GDS, routed
views, routed timing and the sign-off run.
