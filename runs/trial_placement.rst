===============
Trial placement
===============

This run took both levels from their first synthesis through detailed
placement with the real clock, at commit 20593bf, with ``make place
LEVEL=lro_slice``, ``make abstract`` and ``make place LEVEL=lro_top`` at eight
threads from an empty build folder. It decided the slice count and showed that
the RTL meets 1.0 ns at the slow corner before the clock tree.

Cell count and slice count
==========================

Yosys counts at synthesis, macros included, scan-ready flops and clock gates in:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
   * - ``lro_slice``
     - 17,644
     - 6,420 (macros 3,950)
   * - ``lro_top``, slices as black boxes
     - 38,911
     - 6,859

Eight slices give 8 x 17,644 + 38,911 = 180,063 cells and six give 144,775,
against the planned 214,000. Neither is within 10% of the plan. Eight is the
nearer, so ``SLICES`` stays 8. No logic was added or removed to reach a size.
The slice is smaller than its estimate of 25,000 cells, and the top larger than
its estimate of 14,000, because of the storage that the spine needs: a steering
queue of four 130-bit entries and a two-entry skid for each slice, and seven
128-bit merge skids. An earlier, uncommitted version of the top synthesized to
56,322 cells. Before its first commit it was reduced to the count above by
keeping only the hash bits that are used, reading the steering queues one-hot
and splitting the Toeplitz networks into smaller XOR groups. The top's size
limit allows 1.5 times 28,000 cells.

Placed timing
=============

From ``build/<level>/reports/place_timing.txt``::

  lro_slice: corner SS, after detailed placement
  worst slack max 17.1
  tns max 0.0

  lro_top: corner SS, after detailed placement
  worst slack max 25.7
  tns max 0.0

.. list-table::
   :header-rows: 1

   * - Path group
     - Slack (ps)
     - Path
   * - bank loop
     - +19.8
     - odd bank ``rd_out[22]`` through the flow unit and the timer engine to
       even bank ``wd_in``, 17 cells, SRAM clock-to-output 239.8 ps with its
       10% derate
   * - bank enables and addresses
     - +37.4
     - ``u_timer/flush_remaining[13]_reg`` to the odd bank's address
   * - gate enable
     - +668.0
     - ``status_busy`` of slice 0 through OR4 and OR5 to the ICG enable
   * - top worst
     - +25.7
     - ``u_front/hash_valid_reg`` to ``u_front/ingress_tready_reg``
   * - tick crossing
     - +717.3
     - ``tick_toggle_reg`` (``clk_ref``) to ``u_time.u_sync.stage1_reg``,
       bounded to one core period

The gate-enable slack is with ideal clocks. Once the slice has its clock tree,
the gate's clock leads the slice's registers by the tree's insertion, which
the slice's 700 ps output budget on ``status_busy`` allows for up to 350 ps (the specification, Clock gate enable).

Placement
=========

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed cells
     - Utilization
     - LVT / RVT / SLVT
   * - ``lro_slice``
     - 97.20 x 102.60
     - 17,334
     - 46.3% of the core less macros
     - 41.2% / 58.4% / 0.4%
   * - ``lro_top``
     - 538.92 x 269.46
     - 38,988
     - 11.2% of the core less slices
     - 54.4% / 45.6% / 0.0%

The floorplan check (``scripts/check_floorplan.tcl``) passes on both placed
databases: banks MY west and R0 east, slice pins on M5 at the north edge, slices
0 to 3 in MX and 4 to 7 in R0, plain channels at most 11.9 um, the keep-out
free of cells and pins with its blockages, and logic in both end regions of the
spine.

.. image:: lro_slice_place.png

.. image:: lro_top_place.png

What was not checked
====================

The run has no clock tree, so no hold figure and no FF corner. Nothing is
routed, so there is no wire, DRC, power or IR figure. The global placer's
minimum feasible density in the slice was 0.94, because the placement rows
leave out the bank channels and the timer channel between the SRAMs. The
routed utilization and congestion of the slice are the first things to check
when it is routed.
