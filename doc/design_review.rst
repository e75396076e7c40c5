==========================
Lovebird-LRO design review
==========================

Before design work the architecture was checked against the requirements by
working concrete cases through it: area and pins against the floorplan, timing
budgets across the partition boundary and the corners, the clock and power
plans, and the design's own hazards. Each row below is a case that failed on the
architecture as first planned, and each fix is part of *Lovebird-LRO
specification* and *Lovebird-LRO interface*. Rows DR-1 to DR-11 come from the
first check and rows SR-1 to SR-5 from a second reading. A change to the
architecture is checked the same way before it is made.

Runs of the testbench are named by their argument (``+test=NAME``). The model in
the testbench checks all records of all runs, so the runs named here are the
ones that set up each case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A slice whose gate is shut when ``rst_core_n`` falls gets no clock edge,
       so its synchronous reset and its sweep never act, and at power-on its
       ``status_busy`` and gate enable are unknown. After a wake-up the gate shut
       one edge early, so a lone closing header waited in the slice for the next
       tick, up to 1,000 cycles.
     - high
     - The gate enable ORs the synchronized reset, initialization not done, each
       event waiting at the slice pins and ``status_busy``, which resets to 1 and
       is set by the edge that captures any input valid. The gate's test enable
       is ``scan_en``.
     - ``+test=resets`` (a start from random register and memory values before
       the first reset, core reset while slices are gated, lone closing headers
       into gated slices within 14 cycles), the four-state Icarus run (``make
       four-state``, a core reset while every gate is shut), and the scan shift
       simulation through both chains of the placed slice (``make test``, step
       ``shift_slice``)
   * - DR-2
     - Tenants on VLAN 10 and VLAN 20 send the same UDP five-tuple. Index, slice
       and digest agree, so the second tenant's payload joins the first tenant's
       descriptor.
     - high
     - The digest also covers the VLAN ID, the tagged flag and the IP version.
       Steering stays on the five-tuple.
     - ``+test=close_rules`` (equal five-tuples on two VLANs and tagged against
       untagged give collision closes)
   * - DR-3
     - At partial load on slices 0 and 1, round-robin refill over rings that are
       not full moves returned buffers into the six idle rings. The active rings
       run dry, queues and steering buffers fill, ``ingress_tready`` falls and
       nothing moves again.
     - high
     - Refill beats go to the slice that holds the fewest pointers. The first
       fix, by coarse ring levels, was replaced by exact counts (SR-4).
     - ``+test=backpressure`` (two slices with 64 recycled buffers, checked for
       no stall), ``+test=power`` (partial window)
   * - DR-4
     - With a limit of 65,535 and 1,472-byte payloads, segment 45 takes the count
       from 64,768 past the limit, the 16-bit add wraps and the descriptor
       reports 704 bytes. Any limit below 65,536 is passed by up to one payload.
     - high
     - Close without the segment when count plus length would exceed the limit,
       and add and close on equality. A segment longer than the limit leaves
       alone.
     - ``+test=close_rules`` (limits 65,535, 64,000 and 1, lengths on, one under
       and one over the limit, a segment longer than the limit)
   * - DR-5
     - With 14-bit time, a flow reopened at 11,990 us with a timeout of 12,000 us
       was judged expired 10 us later. An engine held back by a stalled egress
       judged a late deadline to be 16 ms ahead. A shorter timeout did not reach
       a flow that was still linked.
     - medium
     - Time and deadlines are 15 bits, compared by the sign of their difference.
       The engine's backlog must stay below 16,384 us. The shorter-timeout rule
       is stated in the specification.
     - ``+test=directed`` (reopen near the old deadline), ``+test=backpressure``
       (``descriptor_ready`` low through an expiry), ``+test=config`` (timeout
       written in traffic), ``+test=wrap`` (time set near the wrap, two level-1
       flows 8,192 us apart)
   * - DR-6
     - The engine reads flow 5 for a relink, an insert writes flow 5's new count,
       and the engine then writes flow 5 from its old copy. The word has no write
       mask, so the insert's bytes, segments and RTP state are lost. A push into a
       bucket between the engine's read and write of its head is lost too, and
       that flow never expires.
     - high
     - Each change to a flow word is a read and a write inside one slot. A relink
       learns the bucket, reads the head, and then reads and writes the flow
       again in a later slot. Inserts push through the push-head register and do
       not touch the wheel SRAMs.
     - ``+test=directed`` (relink into the push bucket, all flows must expire,
       and flows reopened between a lagging walk's plan and its relink, which
       then plans again), ``+test=random`` (short and level-1 timeouts against
       the model)
   * - DR-7
     - Nine sources need four 2:1 merge levels, and a header that reaches its
       slice in the second cycle of a slot waits one more cycle, so the planned 13
       cycles became 15.
     - high
     - The egress register is the last merge level and takes the configuration
       responses as a third input. Latency counts from the accepting edge to the
       transferring edge, 13 in the worse slot phase.
     - ``+test=latency`` (``FIGURE close_latency_cycles`` at most 14, all slices,
       both slot phases, a response in the same cycle)
   * - DR-8
     - With a registered ready through two spine stages, the top sees a slice's
       ready four cycles late and sends one insert every three or four cycles,
       250 to 333 per thousand cycles.
     - high
     - Each stage on the insert, refill and descriptor paths is a two-entry skid
       buffer with registered valid and ready.
     - ``+test=single_slice`` (``FIGURE slice_inserts_per_kcycle`` at least 500)
   * - DR-9
     - A registered ``descriptor_ready`` lets the egress register advance only
       every other cycle, so back-to-back bypass traffic and an expiry drain at
       half rate, and ingress falls to about 500 headers per thousand cycles.
     - high
     - ``descriptor_ready`` drives the egress register's load enable directly,
       within its input budget of 480 ps.
     - ``+test=workload`` (``FIGURE ingress_headers_per_kcycle`` at least 1,000),
       ``+test=directed`` (64 back-to-back bypass packets)
   * - DR-10
     - Bank read to bank write through the 16-bit add, the compare of the sum with
       the limit, the close priority and the 123-bit select takes about 940 ps at
       SS with RVT cells, against 675 ps left after the SRAM's derated
       clock-to-output and setup.
     - medium
     - The input stage computes ``limit - length``, so the compare runs on the
       stored count beside the add. SLVT cells are allowed on this loop.
     - placed timing of the bank loop at SS (trial placement record), and
       setup at SS in the sign-off run of the routed slice at 45.8% (slice route
       record)
   * - DR-11
     - One header per cycle is 1.68 times the header rate of 400 Gb/s, so an idle
       ratio of 15% measured against it is 22.9% against line rate.
     - medium
     - Full load is 0.595 headers per cycle and partial load 0.149. One header
       per cycle is used only in the workload run, for throughput and the IR peak.
     - ``+test=power`` (full, partial and idle windows), and ``make
       power-ratio`` on the routed netlists, which misses both limits: idle
       19.6% and partial 40.5% (top clock balance record)
   * - SR-1
     - The payload handles of appended segments were stored nowhere, so a
       coalesced descriptor lost or mixed payload.
     - high
     - Handle records carry the flow and handle of each appended segment, ahead
       of their descriptor.
     - ``+test=directed`` (interleaved flows with known handles),
       ``+test=close_rules``, ``+test=random``
   * - SR-2
     - The timer relink and the insert push-head register overwrote each other
       when the relink target was the push bucket, so a flow was flagged linked
       but was in no bucket and never expired.
     - high
     - A relink into the push bucket goes through the register, which is written
       back and reloaded whenever its bucket changes.
     - ``+test=directed`` (relink into the push bucket), ``+test=random``
   * - SR-3
     - Inserts at full rate to one flow bank left the engine no bank slot, which
       stopped expiry and flush for the whole slice.
     - high
     - The last-flow register frees the read cycle of back-to-back inserts to one
       flow, and after 8 slots of waiting the engine takes one slot of the bank.
     - ``+test=directed`` (one even flow at full rate while other flows expire
       and a flush runs, closed flows unlinked under a hammered flow),
       ``+test=single_slice`` (one flow hammered)
   * - SR-4
     - Coarse ring levels let idle slices take the whole host pool and hang the
       engine.
     - high
     - The top keeps an exact pointer count per slice and sends each beat to the
       lowest count, so an idle slice holds at most its share. A pool of 8
       buffers cannot hang.
     - ``+test=backpressure`` (one slice and two slices with 64 recycled
       buffers), ``+test=power`` (partial window), ``+test=directed`` (a burst of
       descriptors on each slice in turn while the others hold 256 pointers,
       with every ring full again afterwards)
   * - SR-5
     - Bypass descriptors had no defined byte count.
     - medium
     - Byte count 0 means the whole stored packet, as stated in the interface.
     - ``+test=close_rules`` (bypass kinds), ``+test=directed`` (back-to-back
       bypass packets)

Cases that the project found itself are added here with the same columns when
they change the architecture. The second reading's cases SR-1 to SR-5 were each
checked on the RTL by the runs named above. The per-bank timer lists that
followed SR-3 are described in *Lovebird-LRO specification*, Sharing the banks.


Coarse clock gates of the top
=============================

The coarse clock gates of the top (*Lovebird-LRO specification*, Coarse clock
gates of the top) changed the clock plan after the RTL freeze, so the change
was checked against the requirements and the plan alone by working cases edge
by edge through the top's RTL: power-on with both resets asserted from time 0,
the reset of each domain alone, wake-up from idle for a closing header, a
configuration packet, a refill beat, a time write and a tick, scan shift, and
backpressure with long ``descriptor_ready`` stalls and a full steering queue.
The traces were repeated in a four-state Icarus simulation that ran the top
twice on the same stimulus, once with its gates working and once with
``scan_en`` high, and compared the ports and a few internal counts after every
edge: 120,000 cycles of random traffic with 10 core-only and 8 reference-only
resets, and 40,000 cycles with a steering queue full for 11,018 of them, gave
no mismatch. That simulation used a stand-in for the slice written from the
specification's ``status_busy`` rule and a behavioural latch for the gate. It
is kept outside the repository, so the slice RTL, the netlists and capture
mode were not examined by it. Removing an enable term (the pair stage's
``pair_valid`` or a refill term) made it fail, as it should.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - After an asynchronous assertion of ``rst_core_n``, ``ingress_tready``
       and ``refill_ready`` stayed high until the next edge, so a header or a
       refill pointer offered at that edge was accepted and lost. The gates do
       not cause it; it was in the design before them.
     - high
     - Both ready outputs are qualified with the synchronized core reset, which
       clears at once.
     - ``+test=resets`` (core reset asserted between edges with both valid
       inputs high)
   * - CR-2
     - At idle the refill group is clocked on every edge while ``refill_ready``
       is high, and a refill beat opens the spine and slice gates of every
       slice that could take it for one edge. The power plan said otherwise.
     - low
     - The power plan now says so. The gate cannot use ``refill_valid``, which
       arrives too late for a gate near the root.
     - ``make power-ratio`` (idle and partial-load ratios)
   * - CR-3
     - Enable terms of the slice, spine and pair gates are launched far from
       their gates (refill distributor, time base, hash register, reset
       buffer tree, the slices' ``descriptor_valid``), and the gates are
       clocked ahead of those registers. The port budgets price only the
       slice's status outputs.
     - medium
     - Timed, budgets open. Sign-off times every enable as a clock-gating
       check, and on the top of run "top frozen route" every gating check
       met setup (worst the egress gate's enable, +25.6 ps at SS in the
       flow's final timing); flat timing with the slices met it too (the
       slices' gate enables at +59.6 ps or more). The port budgets have no
       row for these terms yet.
     - ``signoff run`` slack on the top; flat timing
   * - CR-4
     - Yosys ``clockgate`` gives no fine gate to a register whose synchronous
       reset overrides its load enable, so those registers sit behind their
       coarse gate alone. No reset is lost, but the specification claimed two
       levels of gating for them.
     - low
     - The specification now says which registers are gated twice.
     - review only
   * - CR-5
     - ``ticked`` and ``time_tick`` are redundant terms of the time base's
       enable, so a mutant that removes one cannot be told apart at the ports.
     - low
     - None. The terms stay, and such a survivor is equivalent.
     - review only


ECO 1: non-IP steering
======================

ECO 1 (*Lovebird-LRO ECO 1*), now deferred, was checked in the same way
before the ECO was written, from the requirements, the changed sections of the
specification and the interface, and the ECO plan alone. Each case was worked
through the documents, and the hash figures were computed from the keys and
tuples that the interface gives. The IPv4 and IPv6 check vectors came out as
the interface states them. Rows EC-1 to EC-15 come from that check, and EC-16
from the testbench work that followed. The sections of the specification and
the interface that it changed describe the design without ECO 1 again, and the
tests named in these rows are those of its bench patch at commit e4ec27b.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The plan reads flops of packet bytes 0 to 11 and their keep bits that
       nothing reads in release 1.1. Synthesis could have removed them, and
       the ECO would then need 108 new flops on the clock tree and the scan
       chains, with hold cells, for about 450 of its 500 cells.
     - high
     - They exist: the parse module keeps its own hierarchy in synthesis, so
       the whole ingress register reaches its input port and is kept. The ECO
       script traces each of the 142 data and keep bits from its port to one
       flop's D pin and stops otherwise.
     - ``eco/eco1.tcl`` on the frozen database (its log lists the registers
       found)
   * - EC-2
     - The OR2 adds a stage to every path through tuple bytes 0 to 11, among
       them the IPv4 ports, which may carry the worst setup path (+9.9 ps at SS
       in run "release 1.1"). The plan gave no estimate of the endpoints that
       fail or of the repair's cost.
     - high
     - Each tuple bit's AO32 gate is replaced by an SLVT AO322 of twice the
       drive that takes the address term, so no path gains a stage, and the
       decode reads the type and keep registers through buffers of its own.
       On a trial at the clock-tree stage an OR2 behind the AO32 cost up to 47
       ps, and the decode's loads on the type registers up to 30 ps. The
       frozen flow's routed ECO repairs what is left by threshold-voltage
       swaps in place. The run record gives the slack before and after.
     - ECO sign-off run (setup and hold at SS, TT, FF in both modes), flat
       timing of the ECO's netlist
   * - EC-3
     - Only SS setup was planned. Faster cells can break hold at FF, and the
       plan named neither the other corners and modes nor the project's own
       checks on the ECO database (scan shift, four-state run, power ratios,
       power windows, IR map, flat timing).
     - medium
     - The ECO's sign-off configuration carries every timing check of the top,
       and ``make signoff`` runs the project's own checks on the ECO'd top,
       which is the hand-off level.
     - ``make signoff RELEASE=1``
   * - EC-4
     - Cell counting was undefined: fill removed and placed again, threshold
       swaps and hold cells could count against the 500 cells, and the
       swapped cells have no exception.
     - medium
     - The frozen check counts no fill (seen on a trial of the check on the
       slice), and it reports resized cells apart from added and removed
       ones. New cells break no kept item. Each replaced AO32 is a removed
       start cell and stands under ``except`` by name.
     - frozen check of the ECO's sign-off run, goal on cells added plus
       removed
   * - EC-5
     - Few MAC pairs do not spread. One pair at line rate is taken at 500
       headers per kcycle and holds ingress for every slice, and two or three
       pairs of equal rate share a slice with probability 1/8 and 1/3. The
       Toeplitz hash is linear, so sources that differ in a few low bits can
       share a slice.
     - medium
     - None in the ECO: the hash stays as it is, as for few five-tuples. The
       specification states the limits (Insert rate).
     - review only
   * - EC-6
     - Non-IP traffic at line rate fills the egress with one bypass record a
       cycle, so any timer close, flush, response or low ``descriptor_ready``
       holds ingress.
     - medium
     - The specification qualifies the rate (Egress rate), as it does for any
       bypass traffic.
     - the non-IP phase of ``+test=directed`` measures the rate with the
       egress free
   * - EC-7
     - A non-IP header can have the same flow index and digest as an IPv4
       flow (64:50:0a:ea:06:e6 to 42:09:95:bb:a1:8e against the IPv4 check
       vector).
     - medium
     - None needed: a bypass insert touches no flow word, so its digest is
       never compared. The specification now says so.
     - every run's descriptor checks against the model
   * - EC-8
     - The interface promised order for all bypass descriptors of one MAC pair,
       but an ARP frame, an IPv4 fragment and an IPv4 TCP header of one pair go
       to three slices.
     - low
     - The interface now promises order only for non-IP headers of one pair.
     - review only
   * - EC-9
     - A non-IP check vector left to the model could share a byte-order error
       with the RTL.
     - low
     - The vector in the interface (00:25:90:12:34:56 to 00:1b:21:3a:4f:50)
       was computed from the documents alone, and the bench checks its model
       and the design against it.
     - ``+test=directed`` (its non-IP phase)
   * - EC-10
     - Keep bit 12 clear with bit 13 set would classify differently by the
       presence rule and by a decode of keep bit 13 alone.
     - low
     - None needed: keep is contiguous from byte 0 (Ports).
     - review only
   * - EC-11
     - The tuple nets might not survive synthesis and repair under their names.
     - medium
     - The parse module keeps its hierarchy, so each tuple bit is a net at its
       output. The script checks each one's fan-in against the register of
       packet byte 26 + *j* and stops on a miss, and the equivalence check
       compares the whole result with the patched RTL.
     - ``eco/eco1.tcl``, equivalence in the ECO's sign-off run
   * - EC-12
     - A run of full frames from many pairs would not reach the edge rows
       (runts, short tagged headers, tagged 0x88B5, mixed VLANs on one pair),
       so mutants there could survive.
     - medium
     - The non-IP phase sends those cases too, and the model checks each
       descriptor's slice and flow.
     - ``+test=directed`` (its non-IP phase), mutants of the ECO's sign-off
       run
   * - EC-13
     - One pair is taken at 8 in 18 cycles, not one every two, while the engine
       waits for its bank.
     - low
     - The specification now says so.
     - review only
   * - EC-14
     - 44 coalesced headers cost 15.7 egress records by the specification's own
       rule, not 15.3.
     - low
     - Corrected in the specification (Egress rate).
     - review only
   * - EC-15
     - The order of a response and records that wait together at the egress
       while ``descriptor_ready`` is low was not stated.
     - low
     - The interface now states it as free.
     - review only
   * - EC-16
     - The plan and the sign-off command allow twelve testbench runs, and all
       twelve are in use, so a new run for non-IP traffic does not fit.
     - medium
     - The non-IP traffic is a phase of ``+test=directed``, which prints the
       figure. ``+test=non_ip`` runs the same phase alone, for the figure of
       the frozen RTL (``make eco1-before``).
     - ``+test=directed``, ``make eco1-before``
