======================
Lovebird-LRO interface
======================

``lro_top`` is the block that the chip instantiates. Its slices are copies of
``lro_slice``, placed as ``g_slice[i].u_slice`` for slice *i*. This document
gives what can be seen at the ports of both levels: the signals, the beat and
record formats, the registers, and the outcome wherever two requests meet on one
address or resource. Timing budgets and the floorplan are in *Lovebird-LRO
specification*.

Every interface except the clocks, resets and scan is synchronous to
``clk_core``. A transfer takes place on a rising edge at which valid and ready
are both high. A source keeps valid high and its data unchanged until the
transfer. The block's outputs follow that rule, except that a core reset drops
``descriptor_valid`` at the first edge after its assertion, and a record not
taken at that edge is lost.


Ports
=====

lro_top
-------

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 16 12 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - south, centre
     - core clock, 1.0 GHz
   * - ``clk_ref``
     - in
     - 1
     -
     - south, centre
     - time reference, 156.25 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous assertion
     - south, centre
     - core reset, asserted low, released through a synchronizer
   * - ``rst_ref_n``
     - in
     - 1
     - asynchronous assertion
     - south, centre
     - reference reset, asserted low, released through a synchronizer
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - south, centre
     - scan shift enable and test enable of every clock gate, 0 in operation
   * - ``test_mode``
     - in
     - 1
     - static
     - south, centre
     - 1 in test, where the reset pins drive the resets directly
   * - ``scan_in[3:0]``
     - in
     - 4
     - bits 2 to 0 ``clk_core``, bit 3 ``clk_ref``
     - south, centre
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - as ``scan_in``
     - south, centre
     - scan chain outputs, low before scan insertion
   * - ``ingress_tdata[511:0]``
     - in
     - 512
     - ``clk_core``
     - west
     - first 64 bytes of the packet, byte *k* on bits 8\ *k* + 7 to 8\ *k*
   * - ``ingress_tkeep[63:0]``
     - in
     - 64
     - ``clk_core``
     - west
     - bit *k* marks byte *k* as valid, contiguous from byte 0
   * - ``ingress_tuser[23:0]``
     - in
     - 24
     - ``clk_core``
     - west
     - payload handle, returned on the packet's descriptor or handle record
   * - ``ingress_tvalid``
     - in
     - 1
     - ``clk_core``
     - west
     - one beat per packet
   * - ``ingress_tready``
     - out
     - 1
     - ``clk_core``
     - west
     - from a register
   * - ``descriptor_data[127:0]``
     - out
     - 128
     - ``clk_core``
     - east
     - descriptor, handle record or configuration response
   * - ``descriptor_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - from the egress register
   * - ``descriptor_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - loads the egress register directly, without a pin register
   * - ``refill_data[63:0]``
     - in
     - 64
     - ``clk_core``
     - east
     - host buffer pointer, passed unchanged to one descriptor
   * - ``refill_valid``
     - in
     - 1
     - ``clk_core``
     - east
     - one pointer per beat
   * - ``refill_ready``
     - out
     - 1
     - ``clk_core``
     - east
     - from a register

lro_slice
---------

All slice ports are on the north edge of the R0 view, which faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - the slice's clock, from its gate in the spine
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - the top's synchronized core reset, used synchronously
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``clk_core``, static
     - as at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2 each
     - ``clk_core``
     - the slice's two scan chains
   * - ``config_slice_id[2:0]``
     - in
     - 3
     - static
     - the slice number, tied at the top
   * - ``time_now[14:0]``
     - in
     - 15
     - ``clk_core``
     - current time in microseconds
   * - ``time_tick``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse in the cycle in which ``time_now`` has just advanced
   * - ``insert_valid``, ``insert_ready``
     - in, out
     - 1 each
     - ``clk_core``
     - insert handshake
   * - ``insert_data[129:0]``
     - in
     - 130
     - ``clk_core``
     - insert record
   * - ``refill_valid``, ``refill_ready``
     - in, out
     - 1 each
     - ``clk_core``
     - refill handshake
   * - ``refill_data[63:0]``
     - in
     - 64
     - ``clk_core``
     - host buffer pointer
   * - ``descriptor_valid``, ``descriptor_ready``
     - out, in
     - 1 each
     - ``clk_core``
     - record handshake
   * - ``descriptor_data[127:0]``
     - out
     - 128
     - ``clk_core``
     - descriptor or handle record
   * - ``status_busy``
     - out
     - 1
     - ``clk_core``
     - 1 while the slice has work, for its clock gate
   * - ``status_init_done``
     - out
     - 1
     - ``clk_core``
     - 1 once the initialization sweep has finished

``insert_ready`` and ``refill_ready`` are low until ``status_init_done`` is 1.


Ingress beat
============

Each beat carries the first 64 bytes of one packet. Byte 0 is the first byte of
the destination MAC address, and multi-byte fields are big endian. A field is
present when ``ingress_tkeep`` marks all its bytes.

Field offsets
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Field (bytes)
     - IPv4
     - IPv4, tagged
     - IPv6
     - IPv6, tagged
   * - EtherType
     - 12 to 13
     - 12 to 13 (0x8100)
     - 12 to 13
     - 12 to 13 (0x8100)
   * - VLAN TCI (VLAN ID in bits 11 to 0)
     -
     - 14 to 15
     -
     - 14 to 15
   * - inner EtherType
     -
     - 16 to 17
     -
     - 16 to 17
   * - IP header
     - 14
     - 18
     - 14
     - 18
   * - version and IHL, or version
     - 14
     - 18
     - 14 (bits 7 to 4)
     - 18 (bits 7 to 4)
   * - flags and fragment offset
     - 20 to 21
     - 24 to 25
     -
     -
   * - protocol, or next header
     - 23
     - 27
     - 20
     - 24
   * - source address
     - 26 to 29
     - 30 to 33
     - 22 to 37
     - 26 to 41
   * - destination address
     - 30 to 33
     - 34 to 37
     - 38 to 53
     - 42 to 57
   * - UDP source port
     - 34 to 35
     - 38 to 39
     - 54 to 55
     - 58 to 59
   * - UDP destination port
     - 36 to 37
     - 40 to 41
     - 56 to 57
     - 60 to 61
   * - UDP length
     - 38 to 39
     - 42 to 43
     - 58 to 59
     - 62 to 63
   * - RTP first byte (version in bits 7 to 6)
     - 42
     - 46
     - 62
     - past the beat
   * - RTP sequence number
     - 44 to 45
     - 48 to 49
     - past the beat
     - past the beat

Classification
--------------

The top decides each beat in this order.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Result
   * - EtherType not present, or tagged and the inner EtherType not present
     - bypass
   * - inner EtherType 0x8100 or 0x88A8 (a second tag)
     - bypass
   * - untagged EtherType 0x88B5
     - configuration packet
   * - tagged EtherType 0x88B5
     - bypass
   * - EtherType 0x0800 with version and IHL other than 0x45 (IP options)
     - bypass
   * - EtherType 0x0800, MF set or fragment offset not 0
     - bypass
   * - EtherType 0x0800, protocol other than 17
     - bypass
   * - EtherType 0x86DD with version other than 6, or next header other than 17
     - bypass
   * - any other EtherType
     - bypass
   * - UDP header through its length field not present
     - bypass
   * - UDP length below 8
     - bypass
   * - coalescing disabled (control bit 0 is 0)
     - bypass
   * - any other beat
     - data header with payload length UDP length - 8

A data header carries an RTP sequence number (``rtp_valid``) when the RTP check
is enabled (control bit 1), the RTP sequence number is present and the first RTP
byte has version 2. This is possible only for IPv4, because the IPv6 payload
starts at byte 62 or 66.

A configuration packet gets one response and makes no descriptor, so its payload
handle is not returned. A bypass header makes a bypass descriptor.

Hashes
------

Both hashes are the Toeplitz hash. The input is a byte string taken in packet
order, most significant bit first. For each input bit *i* (counted from 0) that
is 1, the 32 key bits starting at key bit *i* (most significant first) are XORed
into the result.

The flow hash runs over the tuple below with the RSS key and gives
``hash[31:0]``. The flow index is ``hash[8:0]`` and the slice is ``(hash[31:16]
x SLICES) >> 16``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - EtherType (the inner one when tagged)
     - Addresses (source, destination)
     - Ports (source, destination)
   * - 0x0800
     - from the header when both addresses are present, else zeros (8 bytes)
     - from the header when version and IHL are 0x45, the packet is not a
       fragment, the protocol is 6 or 17 and both ports are present, else
       zeros (4 bytes)
   * - 0x86DD
     - from the header when both addresses are present, else zeros (32 bytes)
     - from the header when the version is 6, the next header is 6 or 17 and
       both ports are present, else zeros (4 bytes)
   * - any other
     - zeros (8 bytes)
     - zeros (4 bytes)

Data headers and bypass headers use the same tuple, so one TCP flow stays in one
slice and keeps its order. Every header in the last row, and every header whose
addresses are not present, is hashed over zeros and goes to flow 0 of slice 0.

The key digest runs over two bytes followed by the same tuple, with the digest
key. The first byte is {tagged, IPv6, 0, 0, VLAN ID bits 11 to 8} and the second
is VLAN ID bits 7 to 0. The VLAN ID is 0 for an untagged header, and the IPv6
bit is 1 for EtherType 0x86DD. Equal five-tuples on different VLANs, or tagged
against untagged, therefore have different digests.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Key
     - Value (first byte first)
   * - RSS key
     - ``6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa``
       (40 bytes)
   * - digest key
     - ``12880a00888804047122300c08263046030e10027b144410a8019ac922017005481463140120a09181152240``
       (44 bytes)

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Check vector
     - hash
     - flow, slice of 8
     - digest
   * - IPv4 66.9.149.187 port 2794 to 161.142.100.80 port 1766, untagged
     - 0x51CCC178
     - 376, 2
     - 0xEAA969CD
   * - the same on VLAN 10
     - 0x51CCC178
     - 376, 2
     - 0x7A014967
   * - IPv6 3ffe:2501:200:1fff::7 port 2794 to 3ffe:2501:200:3::1 port 1766
     - 0x40207D3D
     - 317, 2
     - 0xAB6BD9D4


Records
=======

Insert record
-------------

The insert record (``insert_data``, 130 bits) goes from the top to a slice. The
limit and timeout are the register values when the header was parsed.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - flow
     - ``hash[8:0]``
   * - 40:9
     - digest
     - key digest
   * - 56:41
     - length
     - payload length, UDP length - 8 (0 for bypass)
   * - 72:57
     - limit
     - size limit, 1 to 65,535
   * - 96:73
     - handle
     - payload handle from ``ingress_tuser``
   * - 112:97
     - rtp_seq
     - RTP sequence number
   * - 113
     - rtp_valid
     - the header carries an RTP sequence number
   * - 114
     - bypass
     - send a bypass descriptor
   * - 128:115
     - timeout
     - timeout in microseconds, 1 to 16,383
   * - 129
     - flush
     - flush marker, all other fields are ignored

Descriptor stream
-----------------

``descriptor_data`` carries three kinds of record. Bit 0 is the record type, 0
for a descriptor or handle record and 1 for a configuration response. For type
0, bits 3:1 give the reason.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reason
     - Name
     - Record
   * - 1
     - size
     - descriptor closed at the size limit or at 255 segments
   * - 2
     - gap
     - descriptor closed by an RTP sequence gap
   * - 3
     - collision
     - descriptor closed by a different digest on its flow index
   * - 4
     - timer
     - descriptor closed at its deadline
   * - 5
     - flush
     - descriptor closed by the flush command
   * - 6
     - bypass
     - single-segment descriptor of a header that is not coalesced
   * - 7
     - handles
     - handle record

**Descriptor** (reasons 1 to 6).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - 127:64
     - pointer
     - host buffer pointer from the slice's free ring
   * - 63:40
     - handle
     - payload handle of the first segment
   * - 39:24
     - bytes
     - payload bytes
   * - 23:16
     - segments
     - segments, 1 to 255
   * - 15:13
     - slice
     - slice number
   * - 12:4
     - flow
     - flow index
   * - 3:1
     - reason
     - 1 to 6
   * - 0
     - type
     - 0

A bypass descriptor has reason 6, segments 1, bytes 0 and the header's handle.
Bytes 0 means the whole stored packet, whose length the host takes from the
payload store. Its flow and slice are those of the hash. A bypass neither closes
nor joins an open descriptor with the same flow index.

**Handle record** (reason 7).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - 127:119
     - entry 0 flow
     - flow index
   * - 118:95
     - entry 0 handle
     - payload handle
   * - 94:86
     - entry 1 flow
     -
   * - 85:62
     - entry 1 handle
     -
   * - 61:53
     - entry 2 flow
     -
   * - 52:29
     - entry 2 handle
     -
   * - 28:18
     - zero
     -
   * - 17:16
     - count
     - entries used, 1 to 3, from entry 0 up (unused entries are zero)
   * - 15:13
     - slice
     - slice number
   * - 12:4
     - zero
     -
   * - 3:1
     - reason
     - 7
   * - 0
     - type
     - 0

Each segment that is added to an open descriptor (segment 2 onward) puts its
flow and handle into one handle record of its slice, in arrival order. The
appended handles of a descriptor are on the stream after the flow's previous
descriptor and before the descriptor itself. A handle record takes no buffer
pointer.

**Configuration response** (type 1).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - 127:96
     - data
     - read data, or the register's value after a write, 0 on error
   * - 95:80
     - tag
     - tag of the packet
   * - 79:68
     - address
     - address of the packet
   * - 67:64
     - opcode
     - bits 3:0 of the packet's opcode byte
   * - 63:2
     - zero
     -
   * - 1
     - error
     - unknown opcode or address, or an incomplete packet
   * - 0
     - type
     - 1


Configuration
=============

Configuration packet
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bytes
     - Field
     - Meaning
   * - 0 to 11
     - MAC addresses
     - ignored
   * - 12 to 13
     - EtherType
     - 0x88B5, untagged
   * - 14
     - opcode
     - 0x00 read, 0x01 write, any other value is an error
   * - 15 to 16
     - address
     - bits 11 to 0 used, bits 15 to 12 ignored
   * - 17 to 20
     - write data
     - ignored for a read
   * - 21 to 22
     - tag
     - returned in the response
   * - 23 to 63
     - rest
     - ignored

Every configuration packet gets one response on the descriptor stream, and the
responses leave in the order of the packets. A packet whose bytes 0 to 22 are
not all present is answered with error 1 and changes nothing. The fields that
come from bytes not present are then undefined.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C524F01
     - identification
   * - 0x004
     - control
     - RW
     - 0x3
     - bit 0 coalescing enable, bit 1 RTP check enable, bit 2 flush (write 1 to
       start, reads 0)
   * - 0x008
     - size limit
     - RW
     - 65,535
     - bits 15:0 in bytes, 0 is stored as 1
   * - 0x00C
     - timeout
     - RW
     - 1,000
     - bits 13:0 in microseconds, 0 is stored as 1
   * - 0x010
     - time
     - RW
     - 0
     - bits 14:0, the current microsecond
   * - 0x020
     - headers
     - RO
     - 0
     - headers steered to a slice, bypass headers included (configuration
       packets excluded), wrapping
   * - 0x024
     - bypasses
     - RO
     - 0
     - bypass descriptors transferred, wrapping
   * - 0x030
     - size closes
     - RO
     - 0
     - descriptors transferred with reason size, wrapping
   * - 0x034
     - gap closes
     - RO
     - 0
     - reason gap
   * - 0x038
     - collision closes
     - RO
     - 0
     - reason collision
   * - 0x03C
     - timer closes
     - RO
     - 0
     - reason timer
   * - 0x040
     - flush closes
     - RO
     - 0
     - reason flush

Unused bits read 0 and are ignored on a write. A write to an RO register changes
nothing and is not an error. Any address not in the table is unknown, so a read
or write of it answers with error 1 and data 0. The counters are 32 bits. The
descriptor counters count at the transfer on the east edge, and the header
counter counts a header when it is steered to its slice.

A write to control, size limit or timeout applies to all headers behind the
configuration packet and to none ahead of it. A write to control with bit 2 set
also starts a flush, and the written bits 1:0 take effect as for any control
write. A write to the time register moves the time base when the block makes
the packet's response, between the packet's acceptance and the transfer of that
response. Timer closes are specified only for time writes made while no flow is
linked, that is, after a core reset and before the first data header.


Requests that meet
==================

Back-to-back inserts to one flow
--------------------------------

Each insert sees the result of the one before it, in the order of the headers at
ingress. This holds at one insert per slot and through the last-flow register.

An insert and an engine change of one flow
------------------------------------------

Each is a read and a write of the current flow word in one slot, so both changes
are kept. The order between them is free. An insert that meets the timer visit
of its flow either joins the open descriptor, which then closes (timer) with it,
or finds it closed and opens a new one. No bytes, segments, handles or RTP state
are lost either way.

A push and a walk on one bucket
-------------------------------

A flow pushed or relinked into a bucket before the bucket's walk starts is
visited by that walk. One that arrives after it starts waits for the bucket's
next turn. Either way the flow closes at its deadline (see *Lovebird-LRO
specification*, Timer engine).

A configuration write against headers in flight
-----------------------------------------------

Limit, timeout, RTP enable and coalescing enable are stamped into each header at
parse time, so a write applies to the headers behind the packet and to no
others. A timeout change reaches a flow that is still linked only when its
earlier bucket comes round (see the specification, Timer engine).

A configuration read against traffic
------------------------------------

The header counter counts exactly the headers, bypass headers included, accepted
before the packet. A descriptor counter or the time returns a value between the
one at the acceptance of the packet and the one at the transfer of its response.

Refill against pops on one ring
-------------------------------

A slice's ring reads ahead of a refill write when both want its port in one
cycle, and the refill beat waits. Pointers leave each slice in the order in
which that slice received them. Which slice receives a beat follows the rule in
*Lovebird-LRO specification*, Refill distributor and host pool, and depends on
which refill paths are ready. A testbench therefore checks that each pointer
comes back on one descriptor only, and not while it is still outstanding.

Flush against inserts
---------------------

The flush marker enters the insert path of each slice behind all earlier headers
of that slice. A descriptor that is open when the marker reaches the slice is
closed by the flush, with all its segments from ahead of the marker, unless its
own rules close it earlier. A header that enters after the flush packet, on a
flow that the walk has not yet visited, may or may not be included in the flush.
The order is free.

Responses against descriptors at the merge
------------------------------------------

A response and slice records that reach the egress register in the same cycle,
or wait there together while ``descriptor_ready`` is low, leave in either order.
The order is free. Records of one slice leave in the
order the slice made them, so the records of a flow keep their order. Records of
different slices have no order between them. Bypass descriptors follow the same
rule. Those of one five-tuple come from one slice and keep their order, and so
do those of all headers hashed over zeros (see Hashes), which all come from
slice 0.

First access after a reset
--------------------------

What each reset does is given in the specification, Clocks, modes and resets.
After a core reset, ``ingress_tready`` and ``refill_ready`` rise once all slices
have finished their sweeps. A header, a refill beat or a configuration packet
accepted in the first cycle in which they are high is handled normally. A read
in the first configuration packet returns the reset values, apart from the time,
which has counted from 0 since the release. The first refill beats go to slices
0, 1, 2 and so on, because all counts start at 0. A reference reset does not
stop any port. A header accepted in the first cycle after it ends is handled
normally, and the next tick follows the rule in the specification.
