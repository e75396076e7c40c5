========================
Lovebird-LRO integration
========================

``lro_top`` is a hard block that the chip places once for each 400GbE receive
path. It contains eight copies of the hardened ``lro_slice`` and needs from
the chip its two clocks, two resets, the scan and test controls, the header
stream from the parser on its west edge, the descriptor and refill streams of
the DMA queue manager on its east edge, and power through bumps over its whole
area. The ports, beat and record formats and registers are given in
*Lovebird-LRO interface*, and the floorplan, clocking and budgets are derived
in *Lovebird-LRO specification*. This page gives what you need to place and
connect the block.

The outlines below are frozen. This page describes release 1.2, commit
04a78d4: both levels were built from a clean clone with that commit's stage
inputs, and ``make signoff RELEASE=1`` at that commit signed both off with the
release bars and wrote the hand-off views (run "release 1.2" in ``runs/``).
Its figures are those quoted here.
Positions that the pin and grid scripts derive from the outline are given here
for the frozen one, and the exact shapes are those of the hand-off LEF.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Level
     - Die (um)
     - Core (um)
     - Layers
   * - ``lro_top``
     - 534.60 x 267.30
     - inset by 1.08 on every side
     - signals M1 to M7, power M1 to M9, supply pins on M9
   * - ``lro_slice``
     - 98.28 x 101.52
     - 96.12 x 99.36
     - signals and power M1 to M6, supply pins on M6

The top is drawn with its long side horizontal. The slices sit in two rows of
four about the central spine, the north row flipped so that every slice faces
the spine (specification, Floorplan, Top). The block uses M1 to M7 for signals
and M8 and M9 for its power meshes. Its abstract blocks every one of these
layers over the whole outline, M1 to M7 apart from the keep-out, so the chip
routes nothing across the block.

The northeast corner of the block, 40 x 40 um (x = 494.60 to 534.60 um and
y = 227.30 to 267.30 um in the frozen outline), is kept free for the die's
thermal and process monitor. It holds no cell, fill, pin or signal wire of the
block. It is a placement blockage and a routing blockage on M1 to M7, and the
layout check of ``make layout-checks`` confirms both on the routed database.
The block's M8 and M9 power straps pass over it, so the monitor and its wiring
must stay on M7 and below, and reach it across the block's north or east
boundary. The abstract opens the corner on M1 to M7 and on the threshold-voltage
implant layers, and keeps it blocked on M8 and M9. Its outline is still the
whole rectangle, so your placer must allow the monitor inside the block's
outline, for example as a fixed instance.


Pins
====

Signal pins are placed by ``flow/lro_top/pins.tcl`` in regions that follow
the outline. The spine's centre line lies at half the die height (y = 133.65
um) and the die's vertical centre line at x = 267.30 um.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Ports
     - Count
     - Edge
     - Layers
     - Region in the frozen outline
   * - ``ingress_*``
     - 602
     - west
     - M4, M6
     - within 60 um centred on the spine, y = 103.65 to 163.65 um
   * - ``descriptor_*``
     - 130
     - east
     - M4
     - within 20 um centred 9 um above the spine centre, y = 132.65 to
       152.65 um, in bit order
   * - ``refill_*``
     - 66
     - east
     - M4
     - within 12 um centred 10 um below the spine centre, y = 117.65 to
       129.65 um, in bit order
   * - ``clk_core``, ``clk_ref``, ``rst_core_n``, ``rst_ref_n``,
       ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 14
     - south
     - M5
     - within 8 um centred on the die's centre line, x = 263.30 to 271.30 um
   * - ``VDD``, ``VSS``
     - 2
     -
     - M9
     - vertical strap pairs over the full height, one pair under each bump
       column

In the last routed top the ingress pins span y = 121.73 to 172.83 um, the
descriptor pins 141.89 to 154.30 um and the refill pins 126.91 to 133.18 um,
and the south pins x = 285.70 to 286.97 um. The ingress pins face the parser,
which the requirements place beside the west edge, and the east pins run to
the DMA queue manager across the die, which their larger budgets allow for.
The slice's pins are all on its north edge in its R0 view (*Lovebird-LRO
interface*, section Ports).


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Port
     - Clock
     - Use and source
   * - ``clk_core``
     - 1.0 GHz in operation, 100 MHz in shift
     - every data path of both levels. It enters at the south pins and rises
       in the central channel to the spine. Its mean insertion delay to the
       block's registers is 585.5 ps at SS and 364.9 ps at FF on the routed
       top (flat timing of run "release 1.2").
   * - ``clk_ref``
     - 156.25 MHz in operation, 100 MHz in shift
     - the time reference, asynchronous to ``clk_core``, which reaches only
       the tick divider and the synchronizer's source register. The divider
       makes one tick a microsecond from it, so its frequency sets the
       accuracy of every timeout.
   * - ``rst_core_n``
     - asserted low
     - core reset, asserted asynchronously and released through a
       two-stage synchronizer on ``clk_core`` inside the block
   * - ``rst_ref_n``
     - asserted low
     - reference reset, asserted asynchronously and released through a
       two-stage synchronizer on ``clk_ref`` inside the block

Either reset can be asserted alone. A core reset alone clears every core register, restarts the time at 0 and
runs each slice's initialization sweep. ``ingress_tready`` and
``refill_ready`` are low from the assertion until the 260th ``clk_core`` edge
after the release, so no port accepts a transfer while the logic behind it is
in reset. ``descriptor_valid`` falls at the first ``clk_core`` edge after the
assertion, so a record taken at that edge leaves whole. Open descriptors and the
buffer pointers that the block holds are lost, and the host must take back
every pointer that has not returned on a transferred descriptor. A reference
reset alone stops the ticks, so the time holds and nothing expires while
traffic goes on, and the first tick after it comes about 1 us after the
release. The specification (Clocks, modes and resets) gives both cases in
full, and *Lovebird-LRO interface* (First access after a reset) the first
transfer after each.

``clk_core`` must run while ``rst_core_n`` is low, because every flip-flop
other than the synchronizers resets synchronously, and the reset holds the
slices' clock gates open for it. The shortest core reset with the full effect
is one ``clk_core`` cycle.
``test_mode`` must be 0 in operation. With
``test_mode`` at 1 the synchronizers are bypassed and the reset pins drive the
resets directly.


Port timing
===========

The budgets are those of the constraints (``constraints/lro_top_func.sdc``,
``constraints/lro_top_shift.sdc``) and of the sign-off configuration, and
they are the chip's share of each path. They count from the mean clock
arrival at the block's own port registers, not from the ``clk_core`` pin, so
the chip's clock tree must reach the block's pin earlier by the block's
insertion delay, which the Liberty views include in every arc. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 18

   * - Ports
     - Direction
     - func, max (ps)
     - shift, max (ps)
     - Driver, load
   * - ``ingress_tdata``, ``ingress_tkeep``, ``ingress_tuser``,
       ``ingress_tvalid``
     - input
     - 400
     - 400
     - ``BUFx2_ASAP7_75t_R``
   * - ``ingress_tready``
     - output
     - 400
     - 400
     - 5 fF
   * - ``descriptor_data``, ``descriptor_valid``
     - output
     - 520
     - 520
     - 10 fF
   * - ``descriptor_ready``
     - input
     - 480
     - 480
     - ``BUFx2_ASAP7_75t_R``
   * - ``refill_data``, ``refill_valid``
     - input
     - 480
     - 480
     - ``BUFx2_ASAP7_75t_R``
   * - ``refill_ready``
     - output
     - 520
     - 520
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - input, output
     - 400
     - 3,000
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``rst_core_n``, ``rst_ref_n``
     - input
     - asynchronous, bounded to 1,000
     - 3,000
     - ``BUFx2_ASAP7_75t_R``

Every minimum delay is 0 ps, so the chip's inputs may change from the port
registers' clock edge on, and the block holds each output until that edge.
``scan_in[3]`` and ``scan_out[3]`` and ``rst_ref_n`` are timed against
``clk_ref``, the others against ``clk_core``. ``descriptor_ready`` drives the
egress register's load enable without a pin register, so the block has only
the rest of the cycle for it and the chip must keep to its 480 ps.


Power and bumps
===============

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V at TT (0.63 V at
SS).
The bumps stand on a 50 um grid over the whole die in a checkerboard of VDD and
VSS. The first bump is 25 um from the southwest corner in x and y, and a bump
is VDD where its column and row indices add up to an even number. In the
frozen outline that gives 11 columns (x = 25 to 525 um) and 5 rows (y = 25 to
225 um), 55 bumps, 28 of them VDD. A pair of M9 straps is centred under every
bump column and a pair of M8 straps under every bump row, and each bump feeds
the M9 straps of its net below its 16 um pad. ``make bump-sources`` writes
these feed points for the IR analysis (``signoff/lro_top.bumps.toml``).

The specification's limit of 3% static drop per rail at 1.25 times the peak
power is taken entirely inside the block, from the bumps to the cells: 2.25%
from the bumps to the slice pins and 0.75% inside a slice at 1.25 times peak
(1.8% and 0.6% at peak). The analysis holds each bump at the ideal supply, so
the drop of the package and of the chip's supply network up to the bumps is
not in it and must be budgeted by the chip. The peak power is that of the
workload's mass-expiry window, 193.21 mW at TT (an estimate, since
the SRAM power is estimated), about 276 mA, and at 1.25 times
242 mW. The top routed in the frozen outline takes 1.65% on VDD and 1.69% on VSS at
1.25 times peak, both levels' drops added (run "release 1.2", estimates), as
*Lovebird-LRO power and IR* shows with its map; the chip's own network may
use the rest of its budget.


Scan and test mode
==================

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100
MHz. Every flip-flop is on a chain except the four of the two reset
synchronizers, and every clock gate's test enable is on ``scan_en``. The
chains are stitched by location and run through the slices' own chains. No
chain mixes the two clocks. The scan step puts a ``DLLx1`` lockup latch at
each step of a top chain to another branch of ``clk_core`` (between gated
branches, between the top's registers and a slice, or between slices), beside
the element before the step and clocked by that element's clock. The chains of
the release 1.2 top hold 526 of these latches.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Chain
     - Clock
     - Length
     - Contents in the last routed top
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk_core``
     - 12,849
     - 2,637 top flip-flops, then six slice chains
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk_core``
     - 12,849
     - 4,339 top flip-flops, then five slice chains
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk_core``
     - 12,848
     - 4,338 top flip-flops, then five slice chains
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk_ref``
     - 11
     - the divider and the tick toggle

The scan flip-flops have only an inverting output, so a chain of odd length
inverts what it shifts: chains 0, 1 and 3 invert, chain 2 does not. The
lengths count flip-flops; the lockup latches do not invert and are not
counted. The exact
order of each chain is written to ``reports/scan_chains.txt`` of the top's
build. ``make scan-shift`` shifts a pattern through every chain of a routed
netlist. Only shift is constrained and simulated for test. Capture with
``test_mode`` at 1 is not constrained as a mode of its own, and no test
patterns are part of the hand-off.


Hand-off views
==============

``make handoff`` writes the views of the slice and of the top into
``build/handoff/`` with ``manifest.txt``, which lists each file with its size
and SHA-256, the folder and commit it was built from and any tracked file that
differed from that commit. The views are built by make from the committed
sources and are never committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Files
     - How they are made
   * - ``LEVEL.gds``
     - The routed DEF streamed by KLayout with the kit's cell layouts
       (``make gds``). The top's GDS contains the slice's. The kit has no
       layout for its SRAMs, so their cells are empty and you must merge
       the SRAM layouts of your library.
   * - ``LEVEL.lef``
     - The abstract of the routed database, with its pins and every occupied
       layer blocked over the outline (``write_abstract_lef
       -bloat_occupied_layers``), by ``flow/views.tcl`` for the slice and
       ``flow/top_views.tcl`` for the top. The top's abstract then opens the
       keep-out on the layers that the block leaves free there.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model`` on the routed database with its extracted
       parasitics and propagated clocks, one OpenROAD session for each
       corner, from the functional constraints without ``set_driving_cell``
       and with no source latency. A session with several corners would give
       every model the slow clock-to-output. The models are for functional
       mode only. The SRAMs have a typical view only, so every corner uses
       it with a 10% derate, and the SS and FF models are estimates for the
       paths through the SRAMs.
   * - ``LEVEL.v``
     - The netlist of the final stage after fill (``flow/finish.tcl``). It
       contains the tap and fill cells, which have no ports, and the top's
       netlist instantiates ``lro_slice`` eight times.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - The extraction of the final stage with the kit's rules. ASAP7 has one
       set of extraction rules, so the three files are the same extraction,
       as the manifest's checksums show.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The committed constraints of each mode.


Open items
==========

Both levels pass sign-off with the release bars (SIGNOFF PASS with
``--release``) in run "release 1.2" at commit 04a78d4, and
``signoff/pending`` is empty. Flat timing of both levels, the power ratios,
the IR map, the layout checks and scan shift pass on the same databases. The
hand-off views of the release are those that ``make handoff`` wrote in that
run (22 files, the manifest naming 04a78d4 with no tracked file changed); the
repository does not hold them, and ``make signoff`` or ``make handoff`` at
that commit writes them again.

Two points concern the views themselves. The constraints take the mean clock
arrival at the port registers from a helper of the sign-off installation
(``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival``), so outside this
build machine you must replace those lines with the arrivals of the routed
block. The power and IR figures are estimates, because the SRAMs have
typical-only models and estimated power. The slice's drop on VSS at peak
uses 3.12 mV of its 4.20 mV.
