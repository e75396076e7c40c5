===========
Scan chains
===========

This run stitched the scan chains of both levels by location after global
placement (``flow/scan.tcl``) and shifted a pattern through every chain of the
placed netlists with ``scripts/scan_shift.tcl``, at the RTL of commit 1e48fe9
and the scan stage of commit 3736954, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Length
     - Polarity
   * - ``lro_slice``
     - 0
     - ``clk_core``
     - 1,702
     - non-inverting
   * - ``lro_slice``
     - 1
     - ``clk_core``
     - 1,701
     - inverting
   * - ``lro_top``
     - 0
     - ``clk_core``
     - 12,846 (2,636 top flip-flops and six slice chains)
     - non-inverting
   * - ``lro_top``
     - 1 and 2
     - ``clk_core``
     - 12,846 each (4,339 top flip-flops and five slice chains)
     - non-inverting
   * - ``lro_top``
     - 3
     - ``clk_ref``
     - 11 (the divider and the tick toggle)
     - inverting

The shift simulation passed on both levels::

  lro_slice: 1726 bits checked per chain, 0 wrong, SCAN SHIFT PASS
  lro_top:   12870 bits checked per chain, 0 wrong, SCAN SHIFT PASS

With two scan inputs of slice chain 0 swapped, it failed as it must::

  chain 0 length 1702 non-inverting: 1726 bits checked, 63 wrong
  SCAN SHIFT FAIL

Placed WNS at SS of the slice went from +17.1 ps to +19.7 ps with the chains.
The top first missed by 295 ps on two endpoints, ``scan_out[3]`` and the first
divider flip-flop's scan input, because its SDC timed every scan port against
``clk_core`` while chain 3 runs on ``clk_ref``. The SDC now times
``scan_in[3]`` and ``scan_out[3]`` against ``clk_ref``; a timing run on the
placed top with that SDC gave WNS +31.0 ps. The top has not been placed again
since.

Not checked: hold in shift mode after a clock tree, and a broken chain at the
top level.
