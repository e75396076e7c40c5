=====================================
Lovebird-LRO ECO 1: non-IP steering
=====================================

ECO 1 is deferred. Its patches and scripts run at commit e4ec27b, on the
databases of release 1.1, and are not part of the build at later commits.

ECO 1 changes one function of the frozen top as an ECO on the routed
database of release 1.1 (commit 33f8809). A header whose EtherType, the inner
one when tagged, is neither IPv4 nor IPv6 and which is not a configuration
packet is hashed over its destination and source MAC addresses instead of a
tuple of zeros. *Lovebird-LRO interface*, section Hashes, gives the rule that
is seen at the ports. The slice, the top's RTL and scripts, its outline, pins,
clock tree and placement stay as they were, so that make still rebuilds the
frozen databases of release 1.1 and signs them off.

Release 1.1 sends every non-IP header to slice 0, flow 0. Slice 0 takes one
insert every two cycles, so its steering queue fills, and the front pipeline
then holds ingress for every slice. Non-IP traffic at line rate is accepted at
about 500 headers per kcycle, against the 1000 that the requirements ask of
the top. Hashed over their MAC addresses, such headers spread over the eight
slices, and the headers of one MAC pair stay in one slice and keep their
order.


Logic change
============

The parse stage gains one term in each of the tuple's first 12 bytes. For a
header that is neither IPv4 nor IPv6 nor a configuration packet, byte *j* of
the tuple (0 to 11) is packet byte *j* when its keep bit is set, and zero
otherwise. For every other header these bytes are zero from the new term, so
the term is ORed into the frozen logic behind its last gate and the IPv4 and
IPv6 hashes are unchanged. The key digest reads the same tuple.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Source
     - Change
   * - ``eco/rtl.patch``
     - ``lro_top_parse``: the signal ``other`` (not IPv4, not IPv6, not a
       configuration packet) and, for bytes 0 to 11, the term
       ``{8{other && keep[j]}} & octet[j]`` in the tuple
   * - ``eco/tb.patch``
     - the model's tuple for non-IP headers (and the release 1.1 tuple under
       ``+hash=frozen``), five hash check vectors, and the non-IP traffic as
       a phase of ``+test=directed``, which ``+test=non_ip`` runs alone
   * - ``eco/eco1_decode.v``
     - the EtherType decode that the layout change adds, mapped by Yosys
   * - ``eco/eco1.tcl``
     - the layout change on the frozen top's final database

``rtl/`` and ``tb/`` are locked. Make copies both to
``build/lro_top_eco1/src/`` and applies the two patches there. The patched
RTL goes through the frozen synthesis script only to give the equivalence
check its reference netlist.


Layout change
=============

The ingress register of release 1.1 already captures packet bytes 0 to 11 and
their keep bits, since it loads the whole beat, but nothing reads them. The
parse module keeps its own hierarchy in synthesis, so the register's whole
output reaches its input port, and the flops are in the frozen layout with
their hold cells from the ports. The ECO therefore adds logic only.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Cells
     - Number
     - Function
   * - ``eco1_decode*``
     - 46
     - the EtherType decode and one select per MAC address byte, from the
       inverted outputs of the type and keep flops
   * - ``eco1_decode_buffer_*``
     - 34
     - a buffer from each type and keep flop to the decode
   * - ``eco1_address_gate_*``
     - 96
     - NOR2: the address bit, gated by its byte's select
   * - ``eco1_tuple_gate_*``
     - 96
     - AO322 in place of the parse logic's AO32, with the address bit as its
       third term (an OR2, ``eco1_tuple_or_*``, would follow any other
       driver)

The script finds every object by query. It traces each needed data and keep
bit from its ingress port through the hold cells to the flop's D pin, and
takes the flop's inverted output. It finds tuple bit *t* as the net
``u_front/tuple[t]``, the output of the parse module, and stops unless the
register that feeds the bit's IPv4 and IPv6 fields (packet byte 26 + *j*) is
in that net's fan-in.

Placement removes the fill cells, locks every start cell and sets each new
cell on its anchor (the tuple bit's gate, or the keep flop of byte 13 for the
decode), then legalizes the new cells alone. The new cells' nets lose their
wires and are routed again through incremental global routing and the
detailed router. The frozen flow's routed ECO (``flow/eco.tcl``,
``flow/eco_apply.tcl``, ``flow/eco_hold.tcl``) then repairs any setup or hold
miss in place with threshold-voltage swaps of the same footprint and, only
where hold still misses, delay cells. The frozen ``flow/finish.tcl`` fills
the rows again and writes the database, netlist, DEF and parasitics, and the
GDS is streamed as for the frozen top.


Timing
======

Each tuple bit of bytes 0 to 11 is driven by an AO32 gate of the parse logic,
and feeds about 20 XOR gates of the two hash networks. These bits carry the
IPv4 addresses and ports and the first 12 bytes of the IPv6 addresses, and the
parse-to-hash stage (ingress register to ``parse_rss`` and ``parse_digest``)
had the top's worst setup slack in run "release 1.1", +9.9 ps at SS. The ECO
therefore adds no stage to these paths. Each AO32 is replaced by an SLVT AO322
of twice the drive whose third term is the address bit, and the decode reads
the type and keep registers, which also start the parse logic's slowest
paths, through a small buffer each. A trial of the script on the clock-tree
database, timed on estimated wires, showed why: an OR2 behind the AO32 cost
a path to ``parse_rss[260]`` 47 ps, and the decode's loads on the type
registers' outputs about 8 ps more. With the AO322 and the buffers the worst
parse-to-hash path of that trial lost about 20 ps, from +34.7 to +11.8 ps.
The frozen flow's routed ECO repairs any miss left after the change with
threshold-voltage swaps.


Sign-off
========

``signoff/lro_top_eco1.toml`` includes the top's locked limits unchanged,
reads the patched RTL and bench, and takes the ECO's final database. Its
frozen table names the frozen top's final database as the start and keeps
ports, pins, pin order, outline, clock tree and placement. New cells break
none of these. The script adds 272 cells and removes 96, 368 against the
goal's 500 before any repair. Each AO32 that it replaces is a removed start
cell and stands under ``except`` by name. The frozen check counts no fill
cell, and it reports resized cells, such as threshold-voltage swaps, apart
from added and removed ones.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Goal
     - Bound
   * - ``bench_non_ip_headers_per_kcycle``, from ``+test=directed``
     - at least 1000
   * - cells added plus removed
     - at most 500
   * - the three locked bench goals
     - as for the frozen top
   * - hold cells at the top
     - at most 2,500, a bound of the project's hold-cell check (``make hold-cells``), not a goal of the configuration

The non-IP phase of ``+test=directed`` offers non-IP headers at line rate
over 80 MAC pairs, tagged and untagged, with seven EtherTypes and one header
in 16 an edge case (keep ending inside the MAC addresses, a tagged header
with the configuration EtherType inside or without its inner type, IP
EtherTypes cut before their addresses, double tags). It checks every
descriptor against the model and the order of each pair's descriptors, and
prints the figure over a window of 4,096 cycles. ``+test=non_ip`` runs the
phase alone, and ``make eco1-before`` runs it on the frozen RTL with the
model in its release 1.1 mode, which gives the figure before the change.


Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make eco1-sources``
     - the patched RTL and bench under ``build/lro_top_eco1/src/``
   * - ``make eco1-synth``
     - the patched RTL's netlist for the equivalence check
   * - ``make eco1``
     - the ECO'd top's final database, netlist, parasitics and GDS
   * - ``make eco1-before``
     - the non-IP figure of the frozen RTL
