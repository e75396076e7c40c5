==========================
Lovebird-LRO specification
==========================

Lovebird-LRO coalesces the payloads of UDP flows into host descriptors for one
400 Gb/s receive path of the NIC. It takes one packet header per cycle from the
header parser, hashes the header's five-tuple, steers it to one of eight slices and merges
the slices' descriptors onto one stream toward the DMA queue manager.
Each slice owns 512 direct-mapped flows and closes a descriptor on size, an RTP
sequence gap, a key collision, timer expiry or a flush. The block is built in
ASAP7 for 1.0 GHz at the slow corner.

The ports, registers, record formats and the outcome of colliding requests are
given in *Lovebird-LRO interface*. The faults that the design review found, and
the runs that cover them, are listed in *Lovebird-LRO design review*.


Design
======

The design has two levels. ``lro_slice`` is hardened once and placed eight
times. ``lro_top`` holds the slices and everything they share. The slice count
is the parameter ``SLICES`` of ``lro_top``. It is 8, and 6 is accepted if the
trial synthesis runs large. Steering, merging and refill work for either value.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Function
   * - top
     - ingress and parser
     - Registers the beat at the west edge and decodes Ethernet, one VLAN tag,
       IPv4, IPv6, UDP and RTP. Builds the hash tuple. Configuration packets
       are taken out here.
   * - top
     - hash and steering
     - Two Toeplitz networks over the hash tuple give the flow hash and the key
       digest in two pipeline stages. A steering buffer of four entries per
       slice follows.
   * - top
     - spine
     - Two-entry skid stages with registered valid and ready on the insert,
       refill and descriptor path, and the eight whole-slice clock gates.
   * - top
     - merge and egress
     - Three levels of registered round-robin 2:1 merges. The last level is the
       egress register, which takes the configuration responses as a third
       input.
   * - top
     - configuration
     - Registers, counters, responses and flush markers.
   * - top
     - time base
     - Fractional divider on ``clk_ref``, tick synchronizer and the 15-bit
       microsecond count.
   * - top
     - refill distributor
     - Exact pointer count per slice, and the choice of slice for each refill
       beat.
   * - slice
     - insert pipeline
     - Input stage, two flow-state banks, last-flow register and the close rules.
   * - slice
     - timer engine
     - Two-level timer wheel, push-head register, tick walk, cascade and flush
       walk.
   * - slice
     - output
     - Handle pack, descriptor queue, free ring and the output register.

A header is accepted on the west edge, parsed and hashed, and placed in the
steering buffer of its slice. It crosses the spine in one skid stage and enters
the slice as an insert record, which carries the flow index, the key digest and
the size limit and timeout in force when the header was parsed. The slice adds
the payload to the flow's open descriptor or closes it. A closed descriptor
takes a host buffer pointer from the slice's free ring and leaves through the
merge tree to the east edge. Refill beats enter on the east edge and are sent to
the slices by the refill distributor.

Slice inputs are registered at the pin, and slice outputs come straight from a
register. The same holds at the top, except for ``descriptor_ready``, which
drives the egress register's load enable directly. Registering it would halve
the egress rate.

Parse and hash
--------------

The ingress register holds the beat, its keep bits and the payload handle. In
the cycle after a header is accepted, the parser finds the VLAN tag, classifies
the header and builds the 36-byte hash tuple from the registered beat. An IPv4
or IPv6 header puts its addresses and then its ports into the tuple, or zeros
where a field is absent or not used. Every other header, and a configuration
packet, has a tuple of zeros. The exact fields, the keys and the check
vectors are given in *Lovebird-LRO interface*, Hashes.

Both Toeplitz networks take the tuple, and the digest network takes the VLAN
ID, the tagged flag and the IP version in two bytes ahead of it. The flow hash
network is split into 12 groups of input bits and the digest network into 16.
The XOR of each group is registered in the parse register, and the hash stage
joins the groups, computes the slice and registers the flow index, the slice and
the digest.

All non-IP traffic therefore goes to flow 0 of slice 0. Because one slice takes
one insert every two cycles, non-IP traffic is accepted at no more than one
header every two cycles, and the full steering buffer of slice 0 then holds
ingress for every slice.


Floorplan
=========

The first sizes below assume 0.13 um² a cell. They are derived again from the
trial synthesis count with the same steps, and the outline is fixed at RTL
freeze. Utilization is standard-cell area (taps included, fill and decap
excluded) over the core area less the macro area.

Slice
-----

The slice holds five SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 14 22

   * - Use
     - Macro
     - Size (um)
     - Area (um²)
     - Placement
   * - flow-state bank 0 (even flows)
     - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.5
     - west edge, MY
   * - flow-state bank 1 (odd flows)
     - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.5
     - east edge, R0
   * - free ring
     - ``fakeram_256x64``
     - 16.72 x 42
     - 702.2
     - south centre
   * - level-0 wheel
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.1
     - south centre
   * - level-1 wheel
     - ``fakeram7_64x28``
     - 14.63 x 6
     - 87.8
     - south centre
   * - total
     -
     -
     - 3,950.1
     -

The estimate of 25,000 cells is 3,250 um² of cells. At 53% they need 6,132 um²,
so the core needs at least 10,082 um². The core is 100 x 104 um (10,400 um²),
which leaves 6,450 um² beside the macros and holds 26,300 cells at 53%. The 3%
of headroom covers the halos of the macros.

The width is set by the banks. Both banks stand on the east and west edges with
their pin columns facing inward, which leaves 66.6 um between them for the
insert datapath, the timer engine and the ring and wheel SRAMs. The height is
the 84 um of a bank plus a 20 um band along the pin edge. The band holds the
port registers, the input stage and the descriptor queue (16 entries of 64 bits,
since the pointer is added at the head), about 1,000 um² of cells, which is half
of its area.

In the R0 view the signal pins are on M5 along the north edge. There are 357 of
them, which take 51 um at a pitch of three tracks (0.144 um). The insert pins
lie on the west half, the descriptor pins on the east half, and ``clk_core``,
the refill, time, status, reset and scan pins near the middle. Mirroring about
the x axis keeps this order, so both rows of the top see the same pin order
along the spine. Routing ends at M6.

The sign-off configuration plans for up to 50,000 cells in a slice and 28,000 at
the top. A trial count above the estimate enlarges the core by 245 um² for each
thousand cells, which is 2.5 um of height at the same width.

Top
---

The top is a 2:1 rectangle of 512 x 256 um with the slices in two rows of four.
The height is two slices (104 um each), the spine (40 um) and a plain channel of
4 um on the north and south edges. The width is twice the height. The centre
line carries a plain channel of 8 um, and each half then holds an end column of
44 um, two slices and a plain channel of 8 um between them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 27 27

   * - Slice
     - Row
     - Orientation
     - x (um)
     - y (um)
   * - 0, 1, 2, 3
     - north
     - MX, pins south
     - 44, 152, 260, 368 to +100
     - 148 to 252
   * - 4, 5, 6, 7
     - south
     - R0, pins north
     - 44, 152, 260, 368 to +100
     - 4 to 108

The spine spans y = 108 to 148. Its height is set by routing. At its busiest
section, east of the centre, it carries the insert record to the steering
buffers (146 wires with the per-slice valid and ready), up to three descriptor
buses of the merge tree (390), the refill bus (80) and the time and status
signals (about 32), about 650 wires. M4 and M6 give 36.5 horizontal tracks per
micrometre. With half of them usable beside the straps and the slices' pin
escapes, 650 wires need 36 um, which is rounded to 40 um. The spine's registers
and merges fill about a third of its area.

The keep-out for the die's thermal and process monitor is the 40 x 40 um square
at the northeast corner (x = 494.60 to 534.60 um and y = 227.30 to 267.30 um in
the outline of record). It is a placement blockage and a routing blockage on M1
to M7, and slice 3 ends 14.54 um west of it. It takes 15% of the east edge, and
the descriptor and refill pins lie well below it.

The west end column holds the ingress register, the parser and the hash. The
east end column below the keep-out holds the egress register, the refill
distributor and the configuration registers. The divider, the tick synchronizer
and the microsecond count sit in the spine at the centre line.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Pins
     - Count
     - Edge
     - Placement
   * - ``ingress_*``
     - 602
     - west
     - M4 at 0.144 um, 87 um centred on the spine (y = 85 to 171)
   * - ``descriptor_*``
     - 130
     - east
     - M4 at 0.144 um, 19 um centred on the spine
   * - ``refill_*``
     - 66
     - east
     - M4 at 0.144 um, 10 um directly below the descriptor pins
   * - clocks, resets, ``scan_*``, ``test_mode``
     - 14
     - south
     - M5, in the centre channel at x = 256

Top routing ends at M7. Only M7 crosses the slices.

Outlines at RTL freeze
----------------------

The RTL is frozen as it stands at commit 1e48fe9, the last change to ``rtl/``
and ``models/``. A later change to the RTL needs a reason from a report, a
review or a failing test, which its commit message and the README give.

The sizes above were planned before synthesis. The first routed slice (run
"slice route" in ``runs/``, commit 66e06c2) used a larger core than the 53%
target gives, so that routing would close at the first try. Its cells, taps
and hold buffers included, take 2,969.3 um² in 22,007 cells, 45.8% of a core of
96.12 x 108.54 um less the SRAMs.

At 53% the cells need 2,969.3 / 0.53 = 5,602.5 um² beside the 3,950.1 um² of
SRAMs, so the core needs 9,552.6 um². The width cannot shrink. It is set by the
two banks, the level-0 wheel and the ring side by side (2 x 16.72 + 8.36 +
16.72 um), the two bank channels of 10.8 um, which carry the banks' pin columns
and hold rows, and the 16 um timer channel, 96.12 um in all. The height is
then 9,552.6 / 96.12 = 99.38 um, which is 184 rows of 0.54 um (99.36 um): the
84 um of a bank and a port band of 15.36 um. With the 1.08 um margins the
proposed slice outline follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed in run "slice route" / "top route" (um)
     - Proposed at 53% (um)
     - Proposed die area (um²)
   * - slice core
     - 96.12 x 108.54
     - 96.12 x 99.36 (53.0%)
     - 
   * - slice die
     - 98.28 x 110.70
     - 98.28 x 101.52
     - 9,977
   * - top die
     - 571.32 x 285.66
     - 534.60 x 267.30
     - 142,900

The top keeps its derivation. The die is two slices (101.52 um each), the 40.5
um spine, two 10.8 um edge channels and the 1.08 um margins high, 267.30 um,
and twice as wide, 534.60 um. The end regions are then 53.46 um wide, which
holds the 40 um keep-out beside the north row with a 10.8 um channel to
spare.

A trial of the proposed slice outline was placed and routed globally from the
same netlist and stages (run "slice at 53%" in ``runs/``). Global route had no
overflow, with 47.0% of the M2 and 52.1% of the M3 tracks in use, and read
WNS -9.7 ps at SS on the timer's clock-gate enables and hold +9.6 ps. Its
detailed route, stopped after two passes, left 963 violations where the routed
slice had 924 at the same pass. The outline is proposed on that evidence.

Power grid and IR drop
----------------------

Each slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The M5 straps cross the SRAMs' M4 supply pins. The top repeats that grid in the
spine and the end columns, adds M7 straps that land on the slices' M6 pins, and
adds a mesh on M8 and M9. M7 stops at the keep-out, and M8 and M9 pass over it.

Bumps sit on a 50 um grid over the whole die in a VDD and VSS checkerboard.
The first bump is 25 um from the southwest corner in x and y, and VDD bumps are
those whose column and row indices add up to an even number. The die of 534.60
x 267.30 um has 11 columns and 5 rows of bumps, 28 on VDD and 27 on VSS. Each
16 um pad feeds every M9 strap of its net that lies wholly under it. The feed
points for the IR analysis are generated from the top's grid by
``make bump-sources``.

The requirement is a static drop of at most 3% per rail at 1.25 times the peak
workload's power. Static drop scales with current, so this is 2.4% at peak
power. The slice gets 0.6% (4.2 mV at the typical 0.7 V) for the path from its
M6 pins to its rails, which carries its own current only. The top gets 1.8%
(12.6 mV) for the path from the bumps through M9, M8 and M7 to the slice pins,
which carries the current of all the slices under a bump. The drops of the two
levels add, so together they meet the limit.

The SRAMs carry the estimates for full activity in the analysis, which are 2.4
mW for each bank, 1.4 mW for the ring, 0.8 mW for the level-0 wheel and 0.4 mW
for the level-1 wheel, 7.4 mW a slice. The activity comes from the workload run,
one header per cycle over all slices during a mass expiry, which is above the
line-rate peak. The hand-off map at 1.25 times peak is the same analysis with
the power scaled by 1.25, against 3%.

**Currents.** The sign-off power of the routed top in run "top clock balance"
is 16.07 mW in each slice and 8.01 mW in the top's own cells, 136.56 mW in all.
At 0.7 V a slice draws 22.96 mA and each rail carries 195.1 mA. A slice draws
2.3 uA/um², 13 times the density of the top's own cells. A bump serves the 5,000
um² square between its four nearest neighbours of the same net, so a bump over
the slices carries 11.5 mA, against 7.0 mA on average over the die. These
are means over the whole workload run. Its mass-expiry window, which the
sign-off takes as the peak, draws about 1.4 times as much (22.18 mW in each
slice, 193.3 mW in all), and the drops below grow in proportion.

**Sizes.** M8 and M9 carry no signals, so their straps have the largest width
that the layout rules allow, 2 um with 1 um of spacing. A VSS and a VDD strap
form a pair every 6.25 um, eight pairs to the bump pitch, and every bump row
and column lies midway between the two straps of a pair, so each pad covers
two straps of its own net. Each rail then has 1.25 ohm/sq on each of M8 and
M9, five times less than with the 1.6 um pairs every 25 um of the first grid.
M7 keeps 0.544 um straps, the widest in its width table, in pairs every 10.908
um, which is ten pairs to a slice and its channel. The analysis reports a
slice's drop at the middle of its M6 pins and draws part of the slice's current
there, so one pair is centred on every slice. The pairs take 15% of the M7
tracks, while the signals of the routed top in run "top clock balance" used
258 um of M7 wire in all. The via arrays are pdngen's, with the cut pitches
that the layout rules need: 0.08 um for V6 and 0.078 um for V7 (45 nm
spacing), and 0.114 um for V8 (57 nm).

The low grid of the spine and the channels stops 0.54 um from a slice, two
rows closer than the rows themselves. With the rows' own halo of 1.08 um, the
M5 straps ended short of the first row beside each slice, and the rails of
that row ran the width of a slice to the next channel without a via to M5.
On the routed top of run "top clock balance" the clock balance buffers sat in
such a row at the middle of the spine and read 13.94 mV (1.99%) on VSS.

The table follows a bump's current to the middle of a slice's pins at the
workload's power. Sheet resistances are 0.401 ohm/sq on M7 to M9 and 0.38
ohm/sq on M6, and a cut is 8.2 ohm on V6 and V7 and 6.3 ohm on V8, the kit's
values that sign-off uses. Currents are the largest of each kind in the
estimate below.

.. list-table::
   :header-rows: 1
   :widths: 20 36 14 16 14

   * - Segment
     - Structure
     - Resistance
     - Current
     - Drop (mV)
   * - M9 and M8 mesh
     - 1.05 ohm/sq a rail with M7 and the slice pins, spreading from two
       straps under a pad (about 6 um radius) to the edge of the bump's 5,000
       um² (39.9 um radius): I R (ln(39.9 / 6) - 1/2) / 2 pi
     - 0.23 ohm
     - 11.5 mA a bump
     - 2.7
   * - V8 (M8 to M9)
     - 17 x 18 cuts at each crossing
     - 0.021 ohm
     - 0.45 mA
     - 0.01
   * - V7 (M8 to M7)
     - 26 x 7 cuts at each crossing
     - 0.045 ohm
     - 1.1 mA
     - 0.05
   * - M7 on a slice's centre line
     - 0.544 um, 6.25 um between M8 straps, current drawn along it
     - 4.6 ohm
     - 1.8 mA
     - 1.0
   * - V6 (M7 to a slice pin)
     - 3 x 7 cuts at each crossing
     - 0.39 ohm
     - 2.1 mA
     - 0.8
   * - slice pin
     - 0.288 um of M6, 0.5 um from the strap to the pin's middle
     - 0.66 ohm
     - 0.5 mA
     - 0.3
   * - total
     -
     -
     -
     - 4.8 (0.69%)

**Estimate before routing.** Sign-off's ``ir`` check needs the routed database,
so the grid is judged earlier with OpenROAD's ``analyze_power_grid``
(``scripts/ir_estimate.tcl``) on the
placed database: the bumps' feed points as the only sources, the resistances
above, each slice as a sink of 16.07 mW at its pins, and the top's cells with
their powers from the sign-off run, scaled to 8.01 mW in all because placement
lacks the clock tree and the hold buffers. On the routed top of run "top clock
balance" the same analysis gives sign-off's VDD figures exactly (15.32 mV), and
on its placed database it gives the same slice drops within 0.03 mV. The top's
cells read up to 4.1 mV less there on VSS, because the clock balance buffers
are not yet placed. The present outline was placed with the placed view of the
53% slice. At 1.25 times, the slice's own 0.47% (VDD) and 0.49% (VSS) from run
"slice route" are added, as the hand-off map does.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 12 20

   * - Grid and database
     - VDD slice pins
     - VDD top cells
     - VSS slice pins
     - VSS top cells
     - 1.25 times peak with the slice (VDD, VSS)
   * - first grid, routed top of "top clock balance" (sign-off)
     - 2.19%
     - 1.52%
     - 2.12%
     - 1.99%
     - 3.21%, 3.14%
   * - first grid, placed top of "top clock balance"
     - 2.19%
     - 1.51%
     - 2.12%
     - 1.40%
     -
   * - this grid, routed top of "top clock balance"
     - 0.58%
     - 0.44%
     - 0.55%
     - 0.40%
     - 1.20%, 1.18%
   * - first grid, present outline, placed
     - 2.37%
     - 1.65%
     - 2.40%
     - 1.68%
     - 3.43%, 3.49%
   * - this grid, present outline, placed
     - 0.63%
     - 0.39%
     - 0.65%
     - 0.42%
     - 1.26%, 1.30%

The third row puts this grid on the routed database of the earlier outline,
clock tree and hold buffers included. Its worst VSS cell at the clock balance
buffers reads 1.92 mV, down from 13.94 mV. The slice pins of the present
outline stay within 1.8% with 8 mV to spare. Sign-off's ``ir`` check and
``make ir-map`` on the routed top give the figures of record.

Clock distribution
------------------

``clk_core`` enters on the south edge at the centre line, rises 104 um in the
centre channel to the middle of the spine, and spreads along the spine in a
balanced tree to the coarse clock gates of the top's groups, the eight slice
gates and the few registers that run free (Clock gating and power). Each
slice's gate stands in the spine beside the slice's clock pin. Below each
coarse gate the tree builder gives the gated net a tree of its own, whose sinks
are that group's registers and the fine gates that synthesis added.

The top's tree is balanced against the slices' insertion delay as their timing
views give it. The spine registers beside a slice's pins therefore clock at the
same mean time as the slice's own registers, and the slice's gate receives the
clock earlier by the gate delay, the delay buffers below it and the slice's
insertion delay. The slice's tree must keep its insertion delay within 350 ps
at SS, because the status budget below counts on it.

The tree builder is run without its own insertion-delay balance. Its
estimate of the trees below the clock gates was far off, and its delay chains
made the whole tree late (a target of 812 ps at SS, against 631 ps without
them). Clock wires longer than 60 um are buffered, so that no branch is mostly
wire. After the tree, the flow gives the registers on a net that also feeds
clock gates a buffer of their own at their centre, upsizes or splits leaf
buffers whose registers see more than 50 ps of slew at SS, and then adds
``BUFx12f`` delay buffers to each branch that lies more than half a buffer's
delay earlier than the latest branch. ``BUFx12f`` is chosen because its delay
scales from SS to FF as the tree's own buffers do (a ratio of 1.73, against
1.82 for ``BUFx2``), so that balanced branches stay close at FF. A slice's
branch counts at its clock pin plus the insertion delay of its slow view, and
the scan lockup latches beside the pin are left out of its mean. The delay
goes on the gated side of the coarse gates, so that it stops with its group:

- A coarse gate with fine gates below it is passed through. Delay that every
  branch below it needs is added once, on the gate's output. Beyond that,
  each fine gate under it takes its delay ahead of its clock input, and so
  does each buffer under it that drives only registers.
- A coarse gate with only registers or a slice pin below it, which includes
  every slice gate, takes its delay on its output. A slice gate takes at most
  100 ps there, because that delay counts against the status budget (Slice
  port budgets), and any more ahead of its clock input.
- Delay below a coarse gate clocks the gate earlier against the registers that
  launch its enable. Where the enable's setup slack, with those registers at
  the target, would fall below zero, the delay goes ahead of the gate instead.
- A fine gate on the free-running tree (the ingress register's) takes its
  delay ahead of its clock input. Its enable comes from ``ingress_tvalid``
  and has no slack to give to an earlier gate clock.

Each slice's gate is an ``ICGx4`` rather than the RTL's ``ICGx1``, since the
slice's clock pin and its wire load the gate as much as a whole leaf.

Hold repair after the tree uses the ``HB`` delay cells alone. With the plain
buffers allowed it took ``BUFx2`` cells of about 12 ps at FF, six of them for
an input that is 70 ps short. Most of the hold misses before repair are at the
ingress and refill inputs, whose budgets count from the registers' mean clock
arrival, so that 5% derates on a 630 ps insertion delay take about 60 ps of
their hold margin.

``clk_ref`` enters beside ``clk_core`` and reaches only the divider and the
synchronizer's source register. The project's scripts report skew and insertion
delay at both levels and flat.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - func
     - shift
     - Use
   * - ``clk_core``
     - 1.000 ns
     - 10.0 ns
     - every data path at both levels
   * - ``clk_ref``
     - 6.400 ns (156.25 MHz)
     - 10.0 ns
     - the tick divider, asynchronous to ``clk_core``

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are
1 and both clocks run at 100 MHz. Uncertainty and corners are listed in Sign-off
targets. On-chip variation is 5% early and late on cells and nets, and 10% on
the SRAMs, which have only a typical view.

``rst_core_n`` and ``rst_ref_n`` are asserted low. Each passes through its own
synchronizer (``lro_reset_sync``) in its domain, which asserts at once and
releases after two edges. These are the only flip-flops with an asynchronous
reset. All other flip-flops take a synchronous reset from the synchronized
reset, because ASAP7 has no scan flop with an asynchronous reset. The slices'
``rst_core_n`` pins are driven by the top's synchronized core reset. In
``test_mode`` the synchronizers are bypassed and the pins drive the resets
directly.

**Core reset alone.** All core registers clear. The configuration registers
return to their reset values, the time restarts at 0, and each slice runs its
initialization sweep, which writes all words of its five SRAMs to zero in 256
cycles. ``ingress_tready`` and ``refill_ready`` are low from the assertion
until all slices report ``status_init_done``. ``descriptor_valid`` falls at
the first edge after the assertion and stays low until then, so a record that
the host takes at that edge leaves whole. Both ready outputs rise on the 260th rising edge of
``clk_core`` after the release, counting the first edge after it as edge 1. The
synchronizer takes two of these edges and the sweep 256, one collects the
slices' ``status_init_done`` and one loads the ready registers. Open
descriptors are lost, and so are the pointers in the rings and in descriptors
not yet transferred. The host must treat any pointer that has not come back on
a transferred descriptor as free again. The reference domain keeps running.
Its tick toggle may differ from the cleared synchronizer, so one tick can follow within three cycles of the release. Ticks during the
sweep advance the time but start no walk.

**Reference reset alone.** The divider and the tick toggle clear, so ticks stop,
the time holds and nothing expires. The core domain keeps running and accepting
traffic. If the toggle was 1 when the reset began, clearing it gives the core
one extra tick at once. When the reset ends, the divider starts from 0, so the
first tick comes 157 ``clk_ref`` cycles (1.005 us) after the release, however
much of a microsecond had passed before the reset.

No port accepts a transfer while the logic behind it is in reset. What a port
does in the first cycle after each reset is given in *Lovebird-LRO interface*,
section First access after a reset.

The constraints hold these exceptions, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Modes
     - Reason
   * - reset pins to every load
     - func
     - The resets assert asynchronously at the synchronizers, so each pin has
       a 1 ns bound instead of a recovery check and no removal check. Release
       is synchronized in each domain.
   * - reset pins to the synchronizers' own flops
     - shift
     - In test mode the multiplexer after each synchronizer selects the pin,
       and the synchronizers' flops feed only that multiplexer's other input
       and are on no scan chain, so nothing observes their state. The removal
       check at them is waived, and every other reset load stays timed.
       ``make reset-bypass`` shows on the top's netlist that no path leaves
       these flops under shift mode's case analysis, and that 564 endpoints
       are reached in functional mode.
   * - ``clk_ref`` to the tick synchronizer's first stage
     - func, shift
     - The clocks are asynchronous. The delay is bounded to one core period,
       and the crossing has no hold relation.


Slice port budgets
==================

The slice's ports are timed against the top's clock plan. Each slice input comes
from a spine register next to the slice pin, and each slice output goes to a
spine register next to the pin, except ``status_busy`` and ``status_init_done``,
which feed the slice's clock gate. Budgets count from the mean clock arrival at
the slice's registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs
carry 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14

   * - Ports
     - Direction
     - Max (ps)
     - Min (ps)
   * - ``insert_valid``, ``insert_data``, ``refill_valid``, ``refill_data``,
       ``descriptor_ready``, ``time_now``, ``time_tick``, ``config_slice_id``,
       ``rst_core_n``, ``scan_in``
     - input
     - 400
     - 0
   * - ``insert_ready``, ``refill_ready``, ``descriptor_valid``,
       ``descriptor_data``, ``scan_out``
     - output
     - 400
     - 0
   * - ``status_busy``, ``status_init_done``
     - output
     - 700
     - 0

**Inputs.** A spine register clocks within 30 ps of the slice's registers. Its
clock-to-output at SS with the 5% derate is about 100 ps, and its buffer and up
to 20 um of wire to the pin take about 60 ps. With the skew that makes 190 ps,
and the budget of 400 ps keeps 210 ps for the top. The slice has the remaining
570 ps (after the 30 ps uncertainty) from the pin to its input register, which
needs little more than a buffer and the register's setup.

**Outputs.** The spine side needs about 60 ps of wire and buffer, 45 ps of setup
and 30 ps of skew, 135 ps in all. The budget of 400 ps keeps 265 ps for the top
and leaves the slice 570 ps for its register's clock-to-output and its path to
the pin, which need about 160 ps. The margins are split so that either side can
grow without a new budget.

**Clock gate enable.** The gate is clocked ahead of the slice's registers by the
gate's delay (35 ps at SS), the balance delay below the gate (at most 100 ps,
Clock distribution) and the slice's insertion delay (at most 350 ps), with 20
ps of derate on that path. The enable then crosses the wire and the OR of the
enable terms (120 ps) and meets the gate's enable setup (65 ps). That is 690
ps, and the budget of 700 ps keeps 10 ps for the top. The slice has 270 ps,
which covers a register next to the pin and its wire, and nothing more. Both
status outputs must therefore come straight from a register placed at the pin.

The minimum of 0 ps makes the slice hold its outputs past the capturing edge and
accept inputs that change right after it. In ``shift`` mode ``scan_in`` and
``scan_out`` have 3,000 ps and the other ports keep their functional budgets in
picoseconds.


Insert pipeline
===============

Normal operation
----------------

The slice's input stage registers the insert at the pin. It selects the bank
from ``flow[0]`` and the address from ``flow[8:1]``, and it computes ``limit -
length`` (17 bits, so that a length above the limit shows), the deadline
``time_now + timeout`` and the level and bucket that the deadline would need.

Each bank is used in slots of two cycles. An insert reads its bank in the first
cycle of a slot and writes the new flow word in the second. Slots have a fixed
phase, so an insert waits zero or one cycle in the input stage, and a slice
accepts one insert in each slot. The next insert to the same flow therefore sees
the word written by the previous one, with no bypass.

The flow word holds these fields (123 bits).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Meaning
   * - open
     - 1
     - a descriptor is open
   * - linked
     - 1
     - the flow is in a wheel bucket
   * - digest
     - 32
     - key digest of the open descriptor
   * - first handle
     - 24
     - payload handle of the first segment
   * - bytes
     - 16
     - payload bytes so far
   * - segments
     - 8
     - segments so far
   * - RTP expected, valid
     - 17
     - next expected RTP sequence number and its valid flag
   * - deadline
     - 15
     - microsecond at which the descriptor expires
   * - link
     - 9
     - next flow of the same bank in the bucket list (the flow's own index ends the list)

The slice keeps the flow word that it last wrote, for an insert or for the timer
engine, in the last-flow register. An insert to that flow takes its word from
the register and leaves its bank's read cycle to the engine. Because the
engine's writes update the register too, the next insert sees the engine's
change.

Close rules
-----------

The update applies the first rule that matches, in this order, to each insert
whose bypass flag is 0.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Condition
     - Result
   * - 1
     - flow open and digest differs
     - close the open descriptor (collision), open a new one with this segment
   * - 2
     - flow open, ``rtp_valid`` set, stored RTP valid and ``rtp_seq`` differs from
       the expected number
     - close the open descriptor (gap), open a new one with this segment
   * - 3
     - flow open and bytes + length > limit
     - close the open descriptor (size) without this segment, open a new one with
       it
   * - 4
     - any other case
     - add the segment to the open descriptor, or open one if the flow is closed

After the rule, the new or extended descriptor closes (size) when its byte count
reaches the limit or its segment count reaches 255. A byte count therefore does
not exceed the limit or wrap. The one exception is a segment longer than the
limit. It closes any open descriptor by rules 1 to 3 and then leaves alone in a
descriptor with reason size, whose byte count is the segment's length.

A new descriptor takes the insert's digest and handle, the byte count of its
length and one segment, and the deadline ``time_now + timeout``. After each
accepted segment with ``rtp_valid`` set, the expected RTP number is ``rtp_seq +
1`` (16-bit wrap) and marked valid. A segment without ``rtp_valid`` clears the
stored valid flag. The limit and the timeout come with the insert, so each
header uses the values in force when it was parsed.

One insert can add up to three records to the queue, which are a handle record,
the old descriptor and the descriptor of an oversize segment.

An insert with the bypass flag set sends a bypass descriptor and touches no flow
state. It keeps its place in the slice's order. An insert with the flush flag
set starts the flush walk described below.

Bank loop timing
----------------

The loop from the bank's read data through the update to the bank's write data
must complete in one cycle. Adding the length and then comparing the sum with
the limit took about 940 ps at SS with RVT cells. The input stage therefore
supplies ``limit - length``, so the stored byte count is compared with a
register while the add runs beside it. SLVT cells are allowed on this loop.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - clock period
     - 1,000
   * - setup uncertainty
     - -30
   * - SRAM clock to read data, 218 ps with the 10% derate
     - -240
   * - SRAM write-data setup, 50 ps with the 10% derate
     - -55
   * - **window for logic and wire**
     - **675**
   * - wire from the read-data pins into the datapath
     - 40
   * - select between read data and the last-flow register
     - 25
   * - byte count against ``limit - length``, with the add and the digest and
       RTP compares beside it
     - 240
   * - close priority and next-state decode
     - 90
   * - 123-bit select, buffered to its loads
     - 150
   * - wire to the write-data pins
     - 40
   * - kept for the step from placement to routing (5% of the period)
     - 50
   * - spare
     - 40

The bank-loop target in Sign-off targets is the margin kept for routing, checked
on placed timing at SS. The bank enables and addresses come from the input stage
register through the decode and the arbitration between insert and engine, and
have 815 ps after the register's clock-to-output and the macro's setup.


Timer engine
============

Time and deadlines are 15 bits of microseconds and wrap at 32,768. A deadline is
reached when the 15-bit difference ``time_now - deadline`` has its sign bit
clear. Each compare uses ``time_now`` at the moment of the visit, not the time
of the bucket being walked. The difference covers the largest timeout of 16,383
us plus the engine's backlog, which must stay below 16,384 us.

Wheel and push
--------------

Level 0 holds 256 buckets of 1 us (bucket ``deadline[7:0]``) and level 1 holds
64 buckets of 256 us (bucket ``deadline[13:8]``). Each bucket holds one list
for each bank. Its word holds a valid flag and the head flow index of each list,
bank 0 in bits 9:0 and bank 1 in bits 19:10, so a link names a flow of the same
bank. A flow is linked into at most one bucket.

An insert that opens a descriptor on an unlinked flow pushes the flow at the
head of the bucket of its deadline, in level 0 when the timeout is below 256 and
in level 1 otherwise. A flow that is already linked stays in its earlier bucket.

All inserts in one microsecond with one timeout push to the same bucket, so the
slice keeps that bucket's two heads in the push-head register. A push writes the
head of the flow's bank into the flow's link and the flow's index into that
head. Inserts do not access the wheel SRAMs. When the push bucket changes, both
heads are written back to their bucket together and reloaded from the new one
before the next push. After a tick the slice does this at once for the timeout
of the last push. Until that reload ends, inserts keep the old push time, so a
descriptor that opens within those few cycles after a tick gets a deadline 1 us
earlier than ``time_now`` plus its timeout would give. An insert that needs a
bucket that is not loaded because the timeout has changed waits for the reload,
at most four slots. Two such reloads never follow each other while a tick is
still to be taken, so the reload after a tick happens within those few cycles
even when every header needs another bucket. While the register holds a
bucket, the SRAM copy of that bucket's heads is stale and is not used.

Walk and cascade
----------------

On each tick the engine walks the level-0 bucket of the new microsecond. When
the new microsecond's low eight bits are 0, it first moves the level-1 bucket
``time_now[13:8]`` into level 0 in the same way. The engine takes both lists of
a bucket and marks the bucket empty before it visits the first flow, taking the
heads from the push-head register when the register holds that bucket. A flow
pushed or relinked into the bucket after that waits for the bucket's next turn,
which is no later than its deadline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Visited flow
     - Action
   * - open, deadline reached
     - close the descriptor (timer) and unlink the flow
   * - open, deadline ahead
     - relink it into level 0 if the deadline is less than 256 us ahead, else
       into level 1
   * - closed
     - unlink it

A descriptor that opens on an unlinked flow at time *t* with timeout *T*
therefore closes (timer) in the walk of the tick to *t + T*.

Changing a flow word
--------------------

The flow SRAMs have no write mask. Each change to a flow word, by an insert or
by the engine, is a read and a write of that word inside one slot, and not a
write from an older copy. A relink first reads the flow word to learn the target
bucket, then reads that bucket's word, and then reads and writes the flow word
again in a later slot, linking it in front of the head of its bank. The bucket
word is written back with the other bank's head as it was read. If the last read
of the flow shows a different state, the engine acts on the word it has just
read. When the target bucket is the one in the push-head register, the relink
goes through the register and not through the SRAM copy. The register does not
load or write back a bucket whose heads the engine has read and not yet written.
A relink that gives way (see Backlog) drops the heads that it has read and reads
them again after the reload.
An insert and the engine that change the register in the same cycle always
change different heads, because they use different banks in that slot.

Sharing the banks
-----------------

The engine uses the other bank's slot, any slot without an insert, and the read
cycle that the last-flow register frees. In each slot it takes the next flow of
the list whose bank the insert leaves free, so it waits for a bank only when all
its remaining work in the bucket lies on the bank that the inserts keep busy.
While a relink waits for its bank, the walk of the other bank's list goes on
until one of its flows needs a relink as well. That flow stays in its list and
is visited again after the relink. Inserts do not wait for the engine, with one
exception. When the engine has waited 8 slots for a bank, the next insert that
needs that bank waits one slot. This keeps expiry and flush moving when all
inserts use one bank.

Flush walk
----------

A flush marker that reaches a slice starts the flush walk, which visits all 512
flows and closes every open descriptor (flush). The even and the odd flows are
each visited in index order, with one count for each bank. In each slot the walk
takes the bank that the slot's insert leaves free, and with no insert the bank
with more flows left. A visited flow stays linked, and its bucket's walk unlinks
it later. The flush walk shares the engine with the tick walks, and the tick
walks go first. The marker itself needs no bank, so it is taken in either cycle
of a slot and costs no insert slot. A marker that arrives while a flush walk
runs restarts both counts, so the walk goes on until it has visited all 512
flows after the later marker.

Special cases
-------------

**Shorter timeout.** A descriptor that opens on a flow that is still linked
stays in the flow's earlier bucket. When that bucket comes round, the engine
relinks the flow by its new deadline or closes it if the deadline has passed.
With the same or a longer timeout the earlier bucket comes first, so the close
still comes at the deadline. After the timeout is shortened, a descriptor on a
flow that is still linked closes at the later of its deadline and the turn of
the earlier bucket.

**Time write.** When ``time_now`` changes at the slice's pins without
``time_tick``, the slice takes it as a write of the time register. Once the
engine is idle it sets its walk position and push time to the new value *T*. No
bucket up to *T* is walked. The next tick, to *T + 1*, walks bucket *T + 1*,
after the level-1 move if its low eight bits are 0. A walk in progress finishes
its current lists against the new time. Timer closes are specified only for
writes made while no flow is linked. Ticks during the initialization sweep also
move the walk position, so they start no walk.

**Backlog.** A host that holds ``descriptor_ready`` low, or leaves a slice
without pointers, fills the slice's queue and so delays the walks. The walks
that are due are all made once the queue drains. A walk, relink or flush walk
that waits for queue room or for a bank gives way to each tick and each time
write, so the push time and the push-head reload still follow the tick within
the few cycles given in Wheel and push. While it waits for room, it also gives
way to an insert that needs another push bucket, so that insert waits at most
the four slots given there. A descriptor that opens during a backlog
therefore closes at its own deadline, or later if the backlog still holds the
walk of that tick. If the backlog reaches 16,384
us, deadlines can be judged ahead, and timer closes are no longer specified. A
flush still closes all open descriptors.


Descriptor queue, handle pack and free ring
===========================================

Closed descriptors and handle records enter the slice's descriptor queue of 16
entries in the order they are made, and the contents of up to eight handle
records are kept beside it. The timer engine may fill the queue only to three
entries short of full, so an insert's own records do not wait for expiry
traffic. An insert waits in the input stage until the queue has room for the
records that it can make.

Each segment that is added to an open descriptor (segment 2 onward) puts its
flow index and handle into the slice's handle pack, in arrival order. The pack
holds up to three entries. It leaves as one handle record when it holds three,
and directly before any descriptor of a flow that has an entry in it, as the
slice's record ahead of it, whatever closes that descriptor (a bypass
descriptor does not send it). It is never sent on its
own otherwise, so a partial pack can wait indefinitely. This is safe because
every close that sends it comes from an insert, a tick or a flush marker, and
each of these opens the slice's clock gate.

At the head of the queue, each descriptor (reasons size to bypass) takes the
next host buffer pointer, which the slice prefetches from its free ring into a
register. Handle records take no pointer. With the ring empty the queue waits.
The ring is a circular buffer in the 256x64 SRAM, first in, first out, and holds
up to 256 pointers beside the one in the prefetch register. ``refill_ready`` is
low while the ring is full. The ring port reads when the prefetch register is
empty or being used, and otherwise takes a waiting refill beat.

The slice's records leave in queue order, and the merge tree keeps the order of
each slice. Each merge grants its waiting inputs in turn, starting after the
input that it granted last. With all eight slices holding a backlog and no
response waiting, each slice therefore sends one record in eight at the egress.


Refill distributor and host pool
================================

The top keeps an exact count of pointers for each slice. The count rises when
the distributor sends a refill beat to the slice and falls when a descriptor of
that slice (reasons size to bypass) is transferred at egress. It therefore
covers the pointers on the refill path, in the ring and prefetch register, and
in descriptors not yet transferred. A slice can take a beat when its refill path
is ready and its count is below 256, the size of its ring, so a beat does not
wait in front of a full ring. Each beat goes to the slice with the lowest count
among those that can take it, and ties go to the lowest slice number.
``refill_ready`` is low while no slice can take a beat. From reset, with no
descriptor transferred, the block takes 2,050 beats before ``refill_ready``
falls: 256 for each of the eight slices and one in each of the distributor's
two beat registers.

**Idle slices hold at most their share.** A slice receives a beat only when its
count is the lowest among the slices that can take one, so after the beat it
holds at most one more than that lowest count. The beat in flight is not yet
counted, so with a pool of *N* pointers the counted total is at most *N* - 1.
When all slices can take the beat, the lowest count is at most (*N* - 1)/*S*,
and the slice then holds at most ceil(*N*/*S*) pointers. A slice whose path
cannot take a beat holds at least the two beats waiting in its first stage, so
the bound also holds while some paths are busy, as long as *N* is at most 2*S* +
1. A slice that has gone idle receives no more beats while any active slice has
a lower count, so it keeps its share and no more.

**Smallest pool that cannot hang.** A slice that waits for a pointer reaches a
count of 0 once its descriptors in flight have been transferred, and its refill
path is then empty, so it can take the next beat. Only a slice that also has a
count of 0 and a lower number can take that beat first, and it takes one beat
only. With *N* = *S*, the *S* - 1 other slices hold at most one pointer each, so
at least one pointer is always with the host, on its way, or in a slice that
uses it, and it comes back to the waiting slice. The smallest pool that cannot
hang is therefore *S* pointers, 8 with eight slices. With 7, the first seven
beats after reset go to slices 0 to 6, and a slice 7 that carries all the
traffic never receives one.

**Smallest pool for line rate.** A pointer spends *L* = 11 cycles in the block
when its ring is empty: pin register, distributor, spine stage, slice input
stage, ring write, ring read, prefetch register, slice output register, two
merge levels and the egress register, then the transfer. The host round trip *R*
runs from the transfer of a descriptor to the acceptance of its pointer on
refill. At line rate each slice may close up to 0.595/8 = 0.0744 descriptors a
cycle, when each header closes one. The partial-load window gives the same rate
on each of its two slices. Because each active slice can count only on its share
*N*/*S*, the pool must be

   *N* = *S* x ceil(0.0744 x (*R* + 11)).

For a host round trip of 2 us (*R* = 2,000 cycles) that is 8 x 150 = 1,200
buffers. A pool of 64 sustains line rate for round trips up to 96 cycles. A
smaller pool still runs, at *N*/(*R* + 11) descriptors a cycle. If the traffic
falls on fewer slices, use the highest rate of any one slice in place of 0.0744.
A slice is given at most 256 pointers at a time, so one slice sustains its full
rate of 0.5 descriptors a cycle only while *R* + 11 is at most 512 cycles.


Clock gating and power
======================

Whole-slice clock gates
-----------------------

Each slice's clock pin is driven by a ``lro_clock_gate`` (``ICGx1_ASAP7_75t_R``)
in the spine beside that pin, with its test enable on ``scan_en``. The enable is
the OR of these terms.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Term
     - Reason
   * - synchronized core reset asserted
     - the slice's synchronous reset needs clock edges
   * - ``status_init_done`` low
     - the initialization sweep needs clock edges
   * - an insert, refill beat, flush marker or tick for the slice in the spine
       register that feeds its pins
     - the edge that captures it reaches the slice
   * - ``status_busy``
     - the slice still has work

``status_busy`` resets to 1. The edge that captures any valid at the slice's
inputs (``insert_valid``, ``refill_valid``, ``time_tick``) or a change of
``time_now`` sets it. It stays 1 while an insert is in the input stage or the
pipeline, while the timer engine has a walk, level-1 move, relink, flush walk,
push-head reload or time update still to do, while the descriptor queue has
records or pending record writes, while the free ring has a prefetch to issue
or in flight, and while an output register holds a record. Open flows, linked
flows and a partial handle pack are not work, so a slice with open flows is
gated between ticks. A slice therefore sees
clock edges through reset and its sweep, and does not lose the edge after a
wake-up. At power-on the reset term holds the gate open while ``status_busy`` is
still unknown.

Coarse clock gates of the top
-----------------------------

The top's registers are divided into groups, and each group takes its clock
from a ``lro_clock_gate`` of its own on the free-running tree. Synthesis still
adds its fine gates below these coarse gates (Yosys ``clockgate``, four or
more flip-flops on one enable), so a register without a reset that loads only
now and then is gated twice. A register whose synchronous reset overrides its
load enable gets no fine gate, so it sits behind its coarse gate alone and
holds its value through a multiplexer. Each coarse enable is the OR of the synchronized core reset
(asserted) and the terms in the table. Every term is true in the cycle before
each edge at which a register of its group can change, so a group's registers
hold exactly the values that a free-running clock would give them.

.. list-table::
   :header-rows: 1
   :widths: 17 22 25 36

   * - Group
     - Gate
     - Registers
     - Enable terms besides the reset
   * - ingress pipeline
     - ``u_front/u_pipeline_gate``
     - parse and hash registers, the advance register (``ingress_tready``)
     - ``ingress_valid``, ``parse_valid``, ``hash_valid``, advance low
   * - steering queue and spine paths of slice *i*
     - ``g_slice[i].u_spine_gate``
     - ``u_queue``, ``u_insert_spine``, ``u_refill_spine``
     - a header or flush issued to the queue, the queue not empty, the insert
       spine register full, a refill beat pending for the slice, the refill
       spine register full
   * - merge pair *j*
     - ``g_pair[j].u_merge_gate``
     - the stage of slices *j* and *j* + 4
     - a record from either slice, the stage's output full
   * - merge group *k*
     - ``g_group[k].u_merge_gate``
     - the stage of pairs *k* and *k* + 2
     - a record from either pair, the stage's output full
   * - egress
     - ``u_egress_gate``
     - the egress register, ``egress_event``, ``egress_fields``
     - a record from either group, ``response_valid``, ``descriptor_valid``,
       ``egress_event``
   * - configuration
     - ``u_config_gate``
     - configuration registers, counters, response, ``all_init_done``
     - ``all_init_done`` low, a header or configuration packet issued,
       ``egress_event``, ``response_valid``
   * - refill
     - ``u_refill/u_refill_gate``
     - both beat registers, ``refill_ready``, the pointer counts
     - ``refill_ready``, a beat moving to a spine path, a pointer returned at
       egress, ``all_init_done`` with the second beat register empty
   * - time base
     - ``u_time.u_count_gate``
     - the time base except its synchronizer
     - a tick or a time write, and the tick and event registers in the two
       cycles after it

Eighteen flip-flops run free: the four of the two reset synchronizers, the
two stages of the tick synchronizer, ``ingress_valid``, and the divider and
its toggle on ``clk_ref``. The synchronizers must sample every edge, and the
divider counts on every ``clk_ref`` edge. The ingress register's data sit
behind a fine gate on the free-running tree.

No coarse enable takes an interface input of the top. ``ingress_tvalid``, ``refill_valid`` and
``descriptor_ready`` arrive 400 to 480 ps after the port registers' clock, too
late for a gate that is clocked near the root. Registered signals stand in for
them: ``ingress_valid`` wakes the ingress pipeline one edge ahead of the parse
register, a refill beat is accepted only while ``refill_ready`` is high, and
the egress register can only unload while ``descriptor_valid`` is high. The
refill distributor therefore runs on every edge while ``refill_ready`` is high
and stops when it holds two beats that no slice can take.

**Wake-up.** Each group's first edge after a pause is the edge that captures
the event that woke it, so the coarse gates add no cycle to any path. A
closing header still leaves 12 or 13 edges after the edge that accepts it
(Close latency), within the limit of 14.

**Enable timing.** A coarse gate is clocked ahead of the registers that launch
its enable terms by the tree below it, the balance delay below it included.
The enable path therefore has the period less that lead, the gate's enable
setup and the uncertainty, so only registered signals, their decode and the OR
reach it. The reset term is the longest of these paths, because it comes
through the buffer tree of the synchronized core reset.

**Reset.** Every enable holds the reset term, so each gate passes every edge
while the synchronized core reset is asserted, and every gated register takes
its synchronous reset however its gate stood when the reset began. The
synchronizer asserts its output asynchronously, so at power-on the term is
known before the first edge while the other terms are still unknown, and every
gated clock is known. In ``test_mode`` the reset pin drives the term directly.
A reference reset alone touches only the divider and its toggle. The extra tick
that it can cause reaches the time base as an ordinary tick and opens the time
base's gate through the tick term.

**Scan.** Each coarse gate's test enable is ``scan_en``, as is every fine
gate's after the scan step, so in ``shift`` every gate passes the shift clock
whatever its functional enable. The gates hold no state on a chain, and the
chains cross gated branches as Design for test describes.

Power windows
-------------

Line rate is 400 Gb/s of minimum-size frames, 595.2 Mpps, which is 0.595 headers
per cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Window
     - Offered headers
     - Condition
   * - full load
     - 0.595 per cycle
     - spread over all slices, no mass expiry
   * - partial load
     - 0.149 per cycle
     - on flows that hash to two slices, six slices idle
   * - idle
     - none
     - traffic stopped with the wheel ticking, after all descriptors have
       drained

The idle and partial-load limits of Sign-off targets apply to standard-cell
power from the routed netlists at TT, with the activity of each window's run.
The workload run offers one header per cycle, 1.68 times line rate, and is used
only for throughput and the IR peak.

Power plan
----------

All registers are clock-gated in synthesis (Yosys ``clockgate`` with
``ICGx1_ASAP7_75t_R``, its test enable joined to ``scan_en`` in the scan step).
The whole-slice gates stop a slice that has no work, and the top's coarse gates
stop each of its groups. At idle a slice is clocked for the tick and the walk of
an empty bucket, a few cycles in each thousand. Of the top's groups the time
base runs for three cycles at each tick, and the refill distributor runs while
``refill_ready`` is high, since ``refill_valid`` arrives too late for its gate;
it stops only once every ring is full and two beats wait at the pins. Idle
power is then mostly the free-running tree up to the gates, the distributor,
the slices' ticks and leakage. At partial load on slices 2 and 6 the spine
groups of the other six slices, merge pairs 0, 1 and 3 and merge group 1 stay
shut, except that each refill beat opens the spine and slice gates of every
slice that could take it for one edge. SLVT cells are limited to 25% of the cells
at each level and are placed on the bank loop first.


Latency and rates
=================

Close latency
-------------

A header that closes a descriptor, with nothing ahead of it, is transferred 12
or 13 edges after the edge that accepts it, depending on the slot phase. The
count runs from the accepting edge E0 to the transferring edge with
``descriptor_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Step
   * - E0
     - ingress register accepts the header
   * - E1, E2
     - parse and hash
   * - E3
     - steering buffer
   * - E4
     - spine stage beside the slice pins
   * - E5
     - slice input stage
   * - E6 or E7
     - bank read, in the better or the worse slot phase
   * - E7 or E8
     - update, bank write and queue write
   * - E8 or E9
     - pointer from the prefetch register, slice output register
   * - E9 to E11, or E10 to E12
     - merge levels 1 and 2, egress register
   * - E12 or E13
     - transfer

A configuration response that reaches the egress register in the same cycle can
take the egress first, which adds one edge. The requirement of 14 cycles holds
in that case too. A handle record of the same flow sent just ahead of the
descriptor is a record ahead of it, not part of this count.

An oversize segment that closes an open descriptor with appended segments makes
three records, which leave on consecutive edges: the handle record, the closed
descriptor within 14 edges of the acceptance and the segment's own descriptor on
the next edge, up to 15. The requirement of 14 cycles counts the descriptor that
the header closes, and the segment's own descriptor follows on the next edge
because the egress carries one record a cycle.

Insert rate
-----------

The top accepts one header per cycle. Each slice takes one insert per slot of
two cycles, so eight slices take up to four inserts a cycle and six slices
three, which covers uneven hashing. A run of headers to one slice fills that
slice's steering buffer and skid stages by half a header a cycle, and
``ingress_tready`` falls once they are full, after 11 to 14 headers.

Non-IP headers all go to slice 0 (Parse and hash), like the headers of one
five-tuple, so they are taken at one every two cycles, or 8 in 18 cycles while
the engine waits for their bank, and at line rate they hold ingress for every
slice.

A slice sustains one insert every two cycles while it expires and flushes, as
long as its inserts use both banks. The engine then waits for a bank only for
the last flows of a bucket or for a relink, and an insert waits only when 8
inserts in a row need that bank. The ``+test=single_slice`` run of the
testbench, which sends every header to one slice while 256 flows expire and a
flush runs, takes 2,048 inserts in its window of 4,096 cycles (``FIGURE
slice_inserts_per_kcycle`` 500). The reload of the push-head register after a
tick holds no insert. When all inserts use one
bank and the engine waits for that bank, the bounded wait gives the engine one
slot in nine, so the slice then sustains 8 inserts in 18 cycles (444 per
thousand cycles). In that case the engine changes at most one flow word in 18
cycles, which walks a bucket of 512 flows in 9.2 us.

Egress rate
-----------

The egress carries at most one record a cycle. A coalescing header costs one
third of a handle record and its share of a descriptor. At the default limit,
1,472-byte payloads fill a descriptor with 44 segments, 15.7 records for 44
headers, so one header a cycle uses 0.36 of the egress and leaves 0.64 for timer
closes. Headers that each close a descriptor, such as bypass traffic, use the
whole egress at one header a cycle. A bypass insert touches no flow word, so
its key digest is never compared with a flow's key.


Design for test
===============

All flip-flops are scanned except the four of the two reset synchronizers. Scan
flip-flops have a synchronous reset, so the reset does not disturb shifting. The
gates' test enables are on ``scan_en``, so all registers receive the shift
clock.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Chains
     - Contents
   * - slice
     - 2 (``scan_in[1:0]`` to ``scan_out[1:0]``)
     - the slice's flip-flops, split evenly, all on its gated ``clk_core``
   * - top
     - 0 to 2
     - the top's ``clk_core`` flip-flops and the sixteen slice chains, divided so
       that the three chains differ in length by less than one slice chain
   * - top
     - 3
     - the ``clk_ref`` flip-flops alone (the divider and the tick toggle)

Each chain is ordered by location from its ``scan_in`` pin. A top chain 0 to 2
takes its top flip-flops first and its slice chains last, so it ends at a
slice's ``scan_out`` and never on the first stage of the tick synchronizer. No
chain mixes the two clock domains. The scan flip-flops have only an inverting
output, so a chain inverts the data that it shifts when its length is odd.

The scan step puts a lockup latch (``DLLx1``) at each step of a top chain to
another branch of ``clk_core``, that is, between gated branches, between the
top's registers and a slice, and between slices. Each latch is placed beside the
element before the step and is clocked by that element's clock. It holds the
shifted bit until that clock falls, so the step keeps about half of the 10 ns
shift period as hold margin. The release 1.2 top has 526 of these latches. A
slice's own chains have none, and hold repair covers their steps between gated
branches. A shift simulation flushes a pattern through each chain at both
levels.


Verification
============

The testbench drives the top's ports, predicts every descriptor, refill
request and register read with the reference model, and fails on the first
mismatch. It runs twelve times, once for each line of ``tb/runs.txt``, and
both levels' sign-off runs take the same twelve runs. The slice is verified
inside the top, because its ports are only meaningful with the top's
steering, merge and time base around it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Purpose
   * - ``workload``
     - one header a cycle over all slices while every open flow expires, for
       the ingress throughput and the power window
   * - ``single_slice``
     - every header to one slice while it expires and flushes
   * - ``latency``
     - closing headers with nothing else in flight
   * - ``power``
     - full, partial and idle load, for the power ratios
   * - ``close_rules``
     - the size, gap, collision and bypass rules
   * - ``config``
     - every register, then a timeout change in traffic and a flush
   * - ``backpressure``
     - a small refill pool recycled and the descriptor stream stalled; a pool of exactly ``SLICES`` pointers with a slow host, and a walk, a relink and a flush walk held by a full queue, with the descriptors opened meanwhile checked to close at *t + T* (``+test=timer_backlog`` runs these cases alone)
   * - ``resets``
     - each reset domain alone, from random register and memory values
   * - ``random`` (two seeds), ``wrap``
     - random traffic against the model, and across the time base's wrap
   * - ``directed``
     - the cases raised in the design review

Mutation and coverage are judged by the sign-off runs on the RTL of each
level. The draw follows the netlist, so a change to the RTL can draw other
mutants. The following mutants of the present draws survive every run, because no check that this
specification supports can tell them apart from the design.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Mutant
     - Why no run can detect it
   * - top
     - one bit of the digest network's partial sums inverted (#9)
     - The same digest bit of every header is inverted, and digests are only
       compared with each other.
   * - top
     - level-0 walk flag set on every walk step (#30)
     - The engine detaches the bucket that it has just walked a second time.
       That list holds only flows pushed in between, with a deadline 256 us
       ahead, which the level-1 move brings back before their deadline, so
       only the walk takes a few cycles longer.
   * - top, control draw
     - the swap rule's "other work" terms stuck at 1 (#96)
     - Two insert swaps never follow each other, which only slows a run of
       headers that alternate timeouts.
   * - top, control draw
     - the timer's busy term stuck at 1 (#104)
     - It only holds the slice's clock gate open.
   * - slice
     - a list-end term of the walk for an unlinked flow (#5)
     - The wheel's invariant rules the case out. The timer's assertion that a
       walked flow is linked holds in every run.

A coarse clock gate's enable term stuck at 1 costs only power, so no run at
the ports catches it. The power ratios would.


Sign-off targets
================

The table holds targets only. Measured results are not part of this
specification.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Target
   * - core clock
     - 1.000 ns at SS (0.63 V, 100 C) in ``func``, 10 ns in ``shift``
   * - reference clock
     - 6.400 ns in ``func``, 10 ns in ``shift``, asynchronous
   * - uncertainty
     - 30 ps setup, 8 ps hold, in both modes
   * - corners
     - setup at SS, hold at SS and FF, power and IR at TT
   * - ingress ports (west)
     - input 400 ps, output 400 ps
   * - descriptor ports (east)
     - output 520 ps, input 480 ps
   * - refill ports (east)
     - input 480 ps, output 520 ps
   * - slice ports
     - as in Slice port budgets
   * - slice die and utilization
     - 98.28 x 101.52 um, 53% on the routed slice
   * - top outline
     - 534.60 x 267.30 um (2:1), slices in two rows of four, pins facing the
       spine
   * - plain channels
     - at most 12 um
   * - keep-out
     - 40 x 40 um at the northeast corner, no cells and no signal wires
   * - routing layers
     - slices M1 to M6, top M1 to M7, power on M8 and M9
   * - SLVT share
     - at most 25% of cells at each level
   * - synthesized cells
     - at most 1.5 times the planned 50,000 (slice) and 28,000 (top)
   * - idle power
     - standard-cell power at most 15% of full load
   * - partial-load power
     - at most 40% of full load
   * - static IR drop
     - 3% per rail at 1.25 times peak, shared as 0.6% (slice) and 1.8% (top) at
       peak
   * - ingress throughput
     - at least 1,000 headers per thousand cycles, workload run
   * - slice throughput
     - at least 500 inserts per thousand cycles, one slice expiring and flushing
   * - close latency
     - at most 14 cycles
   * - bank loop
     - at least 50 ps of setup slack at SS after placement
   * - scan
     - full scan except the reset synchronizers, chains do not mix clocks
