==========================
Hold cells and their cause
==========================

Release 1.0.1 carried 25,489 hold cells, 11.7% of its 218,714 routed standard
cells: 12,401 at the top and 1,636 in each slice. This record sorts them by
cause on the release databases, measures how far hold moves from the repair
stages to sign-off, and gives the flow changes and the builds that followed.
The analysis read the databases of run "release 1.0.1" (commit 69bb086). The
scripts are ``make hold-cells LEVEL=...`` and ``make hold-shift LEVEL=...``.


Where the hold cells sit
========================

Hold slack at FF on placement estimates, with and without the hold cells, for
the endpoints that the cells serve (``make hold-cells``). Each class is timed
in its own mode.

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 11 14 12 24

   * - Level
     - Class
     - Cells
     - Endpoints
     - Worst without (ps)
     - Median without (ps)
     - Endpoints below 0 / 0 to 10 ps without
   * - top
     - input port path
     - 1,576
     - 728
     - -59.0
     - -49.5
     - 728 / 0
   * - top
     - scan input
     - 10,533
     - 10,529
     - -13.8
     - +16.3
     - 7 / 234
   * - top
     - register data
     - 292
     - 2,570
     - -19.9
     - +77.9
     - 69 / 177
   * - slice
     - input port path
     - 625
     - 419
     - -27.0
     - -10.8
     - 335 / 15
   * - slice
     - scan input
     - 461
     - 361
     - -27.9
     - +4.0
     - 94 / 236
   * - slice
     - SRAM input
     - 473
     - 295
     - -37.3
     - 0.0
     - 148 / 64
   * - slice
     - register data
     - 77
     - 77
     - -27.0
     - +4.2
     - 15 / 43

The top's scan cells serve the single 20 ps margin alone: 10,186 of their
endpoints have 10 to 20 ps without them. Its register-data class reaches
69 endpoints below 0, and the worst of them is an input port behind one gate
(``descriptor_ready`` through an AND3 to ``egress_event_reg/D``), which
misses for the same reason as the input ports below. Every top hold cell was an
``HB4xp67`` delay cell at the tree stage, but global route added 398 plain
``BUFx2`` cells, because only the tree stage barred plain buffers. Every slice
hold cell was a ``BUFx2`` (13.7 ps at FF against 36.1 ps for an ``HB4xp67``),
so an input 30 ps short took three of them.

The slice's classes share one cause, the skew of its own tree. Its gated
branches reach their registers at 123 to 163 ps at FF, while the ungated
register tree, behind five ``BUFx16f`` delay buffers that the tree builder
added to balance it, and the SRAM clocks taken from its leaves, arrive at 170
to 178 ps:

- Input ports: the budget counts from the registers' mean arrival (137.5 ps
  at FF), and the capture registers arrive 24 ps later on average, for an
  input path of 13 to 33 ps.
- Scan inputs: chains link registers on different gated branches straight
  from QN to SI, about 29 ps of data.
- SRAM inputs: the SRAM clock arrives 37 to 40 ps after the launching
  registers on gated branches, and the SRAM's hold time is 50 ps.

::

   13.3  105.7 ^ clkbuf_regs_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
   34.6  174.5 ^ u_flow/clkbuf_sram_u_flow_u_bank_even_u_macro2836/Y (BUFx8_ASAP7_75t_L)
   45.0  229.9   library hold time
        -22.4   slack (VIOLATED)

The flow derated the SRAMs' hold check early by 10%, to 45 ps, while sign-off
reads the full 50 ps. The slice's worst sign-off hold in run "release 1.0.1"
(+2.4 ps at ``u_ring.u_ring.u_macro``) is 4.9 ps below the flow's own +7.3 ps
for that reason. The flow now derates only the SRAMs' setup check.


How far hold moves after repair
===============================

``make hold-shift`` times every endpoint at FF on the global-route database
with placement and global-route estimates, on the routed database with the
flow's extraction, and on the final database with sign-off's parasitics. The
move is sign-off's slack less the global-route estimate's, over the endpoints
within 40 ps of a miss at global route (negative is worse).

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 12 12 18

   * - Level
     - Class
     - Endpoints
     - Worst (ps)
     - 1st percentile (ps)
     - Below -M for M = 4, 6, 10
   * - top
     - scan input, same leaf net
     - 653
     - -8.3
     - -5.5
     - 12, 4, 0
   * - top
     - scan input, other leaf net
     - 126
     - -11.3
     - -10.1
     - 13, 6, 3
   * - top
     - register data, other leaf net
     - 4,445
     - -24.0
     - -11.2
     - 487, 283, 78
   * - top
     - input port path
     - 654
     - -10.5
     - -2.7
     - 4, 3, 2
   * - slice
     - scan input, same leaf net
     - 2,214
     - -7.6
     - -1.9
     - 10, 3, 0
   * - slice
     - scan input, other leaf net
     - 1,161
     - -7.7
     - -3.5
     - 9, 3, 0
   * - slice
     - register data, other leaf net
     - 750
     - -8.3
     - -5.8
     - 25, 7, 0
   * - slice
     - SRAM input
     - 349
     - -8.5
     - -7.7
     - 64, 13, 0

Detailed routing moved nothing. The flow's extraction of the routed database
equals sign-off's at every endpoint of both levels, the routed wires keep the
guides' layers, and no clock net is longer than its guide (routed against
guide length: median 0.68, at most 0.97 over the 845 clock nets above 10 um).
The move is the global-route estimate's: the kit's layer values put about
twice the extracted capacitance on long M4 and M5 wires, 1.32 times over all
of the top's clock nets and 1.09 times over its signal nets::

   net u_refill/_0139_  (52 um on M4)   wire capacitance 10.28 fF estimated, 4.98 fF extracted
   net net8535 (clock root, 105 um M5)  wire capacitance 18.71 fF estimated, 8.81 fF extracted

The estimate slows the data and both clocks. On the 20 endpoints that lost
the most, the data got 8 to 22 ps faster when extracted, the credit for the
shared clock path shrank by 2 to 3.5 ps, and launch against capture moved by
at most 3.3 ps. The 13 ps that run "top frozen route" put on detailed routing
is this estimate error.


Changes
=======

Hold margins by class (656dbc6)
-------------------------------

Each level repairs hold in two passes at the tree and at global route. The
first repairs every endpoint except the scan hops whose launch and capture
registers hang from one leaf net, at the level's margin, and the second
repairs those hops at a margin of their own. The margins follow the 1st
percentile of each class's move: top 10 ps and 6 ps, slice 6 ps and 2 ps.
Both levels repair with delay cells only, at global route too. The routed
ECO repairs any hold miss left on the flow's extraction at 2 ps, with delay
cells placed a site apart from their neighbours, and routes the split nets
again.

Trials at the tree stage on the release's placed databases, four threads:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Trial
     - Margins (ps)
     - Hold cells at the tree
     - Note
   * - release 1.0.1, slice
     - 10
     - 1,571 ``BUFx2``
     -
   * - slice, delay cells only
     - 5 and 3
     - 640
     - 639 ``HB4xp67``
   * - release 1.0.1, top
     - 20
     - 12,003
     -
   * - top, delay cells only
     - 8 and 4
     - 1,660
     - the second pass found no scan hop within a leaf below 4 ps

A slice build at 656dbc6's margins, before the SRAM derate change, carried
678 hold cells after the tree and 15 more after global route, 693 in all. Its
routed hold on the flow's extraction was +3.4 ps and setup +16.9 ps, and the
ECO added no cell.


Calibrated wire estimate (not adopted)
--------------------------------------

Per-layer resistance and capacitance were fitted to each level's extraction,
with the method of OpenROAD-flow-scripts' RC correlation (global-route length
per layer against extracted wire values, 20,626 slice and 56,886 top nets).
The top's M5 came out at 0.136 fF/um against the kit's 0.172, and its clock
wires at 0.132. The fit brought the global-route hold closer to sign-off
(1st-percentile move of the top's register data across leaves from -23.7 to
-16.7 ps on all endpoints, scan hops within a leaf from -3.3 to -2.2 ps), but
global-route setup became optimistic: worst setup +30.7 ps at SS against
+16.0 ps at sign-off on the top, and +26.2 against +19.0 on the slice. The
top's long clock wires extract at 0.08 to 0.10 fF/um and signal wires on the
same layers at 0.14 to 0.18, and one value a layer cannot hold both. The flow
keeps the kit's values, and the margins cover the move.


Input ports (delay cells kept)
------------------------------

The top's ingress and refill capture registers are not late. By the port
budget's own measure, the midpoint of a register's early and late clock
arrival, they sit within 8 ps of the mean at FF. The hold check compares the
reference register's early arrival with the capture register's late arrival,
and the 5% derates spread those by 53 ps at FF on a 350 ps tree::

   326.8 ^ g_slice[4].u_queue/entry[2][35]_reg/CLK   (reference, early)
   384.2 ^ u_front/ingress_data[467]_reg/CLK          (capture, late)
   -59.0   slack (VIOLATED)

To meet hold without delay cells, the capture registers would have to be
clocked about 57 ps ahead of the mean. Their clock gates take their enables
from the same ports, so an earlier gate clock costs enable setup one for one.
A prototype that moved the ingress gate's enable driver beside the gate and
took six balance buffers (98.9 ps at SS) off the gate's clock halved the
ingress hold cells at the tree stage (1,195 to 591) but did nothing for the
refill registers, whose shared coarse gate carries the balance delay. It was
not built further. The delay cells stay on the input ports, and they are
counted apart in ``make hold-cells``.


Post-route hold repair
======================

The first ECO stage stopped in setup repair on the routed database. The
message gives the cause::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_queue/place1469/Y'
   and net 'u_queue/net1469' at grid (37335, 89205): found route to 1 pins, expected 8

Rebuffering builds each net's tree from its global route, and the guides kept
in a routed database do not reach every pin. Hold repair inserts its delay
cells at the load pins and builds no tree, so it runs on the routed database
with the ECO's extraction read back as SPEF; setup in the ECO stays with
threshold-voltage swaps.

Routing the split nets again is slow. A trial on the release's routed slice
with 14 delay cells took 13 minutes for the router's first pass at four
threads, left 565 violations, and then stopped on a pin that no ECO net
touched::

   [ERROR DRT-1231] Pin u_queue/entries\[12\]\[16\]_reg/SI does not have access point

The same pin stopped a trial with 233 cells. The stage now destroys that
pin's net and routes again, and the trial went on at about ten minutes a
pass (826, 524, 522 and 270 violations).

The violations did not come from the new cells. The router run again on the
release's routed slice with nothing changed read 256 spacing violations on
M1 and M2 in its first pass and closed none of them in the next. All of them
involve clock nets, whose root nets carry a non-default rule of double
spacing. With those rules taken off first, the same run read no violation
and its first pass took 3.4 minutes at four threads instead of 9. The ECO
now takes the clock nets' rules off before it routes, after the wires that
were routed under them are in place.

The first record build showed two more faults of the stage. Its slice read
+1.0 ps of hold, under the 2 ps margin, and one delay cell sent it through
the router, which stalled at 264 of those violations. Insertion now repairs
misses only, since the flow's extraction equals sign-off's, and the
threshold-voltage swaps keep the 2 ps margin. The slice then passed its own
timing with no cell added but failed sign-off with two open nets, the input
and output of its one driver swapped for slew::

   fail opens: 2 of 19721 signal nets open: u_queue/_07211_ (u_queue/place2197/A on M1 at
   9.099 95.175 um does not reach u_queue/_13018_/Y), u_queue/net2197 (...)

Timing repair routes again, in global, the nets that the router has marked
as changed, and drops their detailed wires. A swap marks the cell's nets, so
the hold repair, run in the session of the swaps, opened them even though it
added nothing. The hold repair now has a session of its own
(``flow/eco_hold.tcl``) on the swapped database. With no cell added, its
database has the same wires as the routed one, digest for digest. The ECO also swaps a scan lockup latch that launches a failing
setup path to SLVT: the top's global route left -18.7 ps at SS on a
half-cycle path from ``scan_lockup_2_195``, clocked 680 ps late on the egress
branch, into slice 7's ``scan_in[1]``, and timing repair leaves latches alone.
The SLVT latch gave +26.3 ps on the same estimate.

With these fixes the stage was tried on the release's routed slice at a hold
margin of 9 ps, to force insertions: 24 swaps, then 68 delay cells, and the
router's passes read 84, 3, 7 and 0 violations in 12 minutes at three
threads. ``signoff run --only routing,lvs,slack,parasitics`` on the result
passed, with hold at +9.0 ps against the flow's own +9.0 ps.


Record build
============

Run "hold record" built both levels with ``make signoff RECORD=1
NUM_THREADS=8`` from a clean clone. It started at commit ecca3b5 and was
carried on as the ECO stage was mended: the slice's routed database is that
of ecca3b5's flow, its ECO and finish stages were run again at 0bada0d, and
its sign-off run (``--record``) was repeated on that database. The top was
built on the slice's views from the first ECO, which lacked the parasitics of
the two open nets.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run "release 1.0.1"
     - Run "hold record"
   * - hold cells, routed
     - 1,636 (all ``BUFx2``)
     - 728 (``HB4xp67`` but two ``HB1xp67``)
   * - hold cells: input port, scan, SRAM, register data
     - 625, 461, 473, 77
     - 215, 248, 237, 28
   * - standard-cell area (sign-off)
     - 2,926.0 um²
     - 2,881.0 um²
   * - setup WNS at SS, TT, FF (ps)
     - +19.0, -, -
     - +21.1, +198.1, +289.6
   * - hold WNS at FF, TT, SS (ps)
     - +2.4, -, -
     - +1.0, +7.8, +16.8
   * - power at TT in the workload window
     - 22.18 mW
     - 22.17 mW
   * - static drop, VDD and VSS
     - 0.571%, 0.597%
     - 0.441%, 0.445% (3.12 mV, at the level-1 wheel)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL on ``electrical`` alone: 9 pins over 320 ps at FF

The margins left 0 to 2 ps of hold at most of the slice's worst endpoints
and nothing below 0, so the ECO added no cell. The grid over the level-1
wheel took its drop from 4.18 to 3.12 mV, as the floorplan solve predicted
(3.09 mV).

The slew miss is a routed long net. The 62-load select net
``u_queue/net2197`` reached 325 ps at its far loads at FF, against 273 ps on
the global-route estimate at about the same capacitance (31.5 against 33.1
fF of wire), so the routed wire is the more resistive. The ECO's only remedy
on the routed database, the SLVT driver of the same footprint, was not
enough. The slice now repairs slew at global route with the top's 20%
margin (e35c198).

Top
---

The top was built at 0bada0d's flow through routing. The make run then
stopped at the final stage, because it had read the Makefile before the ECO
was split into two sessions, and the ECO, finish and GDS steps were run by
hand with the scripts of 0bada0d. Its sign-off run covered the layout and
timing checks with ``--record``, without drc, the RTL checks, mutants and
levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run "release 1.0.1"
     - Run "hold record"
   * - hold cells, routed
     - 12,401
     - 2,271 (2,053 at the tree, 217 at global route, 1 in the ECO)
   * - hold cells: input port, scan, register data
     - 1,576, 10,533, 292
     - 1,577, 378, 316
   * - routed standard cells, 8 slices and the top
     - 218,714
     - 201,339 (8 x 19,406 + 46,091), 8,095 of them hold cells
   * - setup WNS at SS, TT, FF (ps)
     - +16.0, -, -
     - +7.4, +117.4, +174.0
   * - hold WNS at FF, TT, SS (ps)
     - +9.8, -, -
     - +5.8, +14.0, +11.3
   * - detailed route
     - 14,622 violations in the first pass, 0 at the end
     - 14,936 in the first pass, 0 at the end; the ECO's route of one
       cell 1, then 0, in 15 minutes
   * - sign-off checks run
     - all, SIGNOFF PASS
     - 14 checks passed (layout, routing, LVS, parasitics, slack, clocks,
       electrical, power 192.92 mW, IR 0.88% and 0.90%); 8,137.2 um² of
       standard cells against 9,152.2

The one ECO cell mended ``u_refill/spare_valid_reg/D``, -0.6 ps on the
extracted wires. Setup came out at +7.4 ps against +16.0 in release 1.0.1:
global route left +5.4 ps on ``u_front/parse_rss`` registers, which its setup
repair did not raise to the 20 ps margin. The 378 scan cells serve endpoints
with up to 15 ps of hold without them in shift mode (5 below 0), and the
input-port cells did not change, for the reason given above.

The top's 13 figures of this run (cell area 11% lower with the hold cells
gone) replace release 1.0.1's in ``runs/signoff.csv``. The slice's rows stay
those of release 1.0.1, which the slice build at e35c198 met.
