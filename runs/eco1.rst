=================
ECO 1: first runs
=================

These runs prepared ECO 1 of release 1.2 (*Lovebird-LRO ECO 1*), which hashes
non-IP headers over their MAC addresses. They ran on 2026-12-23 and 24 on the
15-core build machine, beside run "frozen rebuild", a ``make signoff
RELEASE=1`` of both frozen levels at commit e3d3c94, whose RTL, testbench and
flow equal those of release 1.1 (33f8809).


Frozen rebuild
==============

Run "frozen rebuild" gave the figures of run "release 1.1" to the last
digit. The slice reads setup +24.5 ps and hold +3.1 ps on the flow's
extraction, and its sign-off run with ``--release`` ended in **SIGNOFF
PASS**, 29 checks passed, power 22.166 mW. The top reads setup +9.9 ps and
hold +4.5 ps, its detailed route passed through 14,961, 1,735 and 876
violations to none, and the hand-off step wrote its 22 files with no tracked
file changed. The stage digests of run "release 1.1" were not committed, so
the rebuild is compared by its figures. The top's sign-off run with
``--release`` was still running when these records were written.

A record run of the slice's configuration on that database (``signoff run
signoff/lro_slice.toml --record --only
bench,size,placement,slack,power,routing,exceptions,constrained``) renewed
the slice's rows of ``runs/signoff.csv``, which held the figures of release
1.0.1.


Bench of the patched design (run "eco1 bench")
==============================================

``signoff run signoff/lro_top_eco1.toml --only lock,design,bench,coverage``
at commit e1c10cc, on the copies that ``make eco1-sources`` patches:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - lock
     - pass: ``rtl/`` and ``tb/`` equal the locked files
   * - design
     - pass: 12 runs (at most 12)
   * - bench
     - pass: 12 of 12 runs, ``non_ip_headers_per_kcycle`` 1000,
       ``ingress_headers_per_kcycle`` 1000, ``slice_inserts_per_kcycle`` 500,
       ``close_latency_cycles`` 13
   * - coverage
     - pass: 100% of 1,006 lines and 475 branches

The directed run's non-IP phase offered 80 MAC pairs at one header a cycle.
In its window of 4,096 cycles the slices took 672, 518, 496, 462, 373, 389,
410 and 776 headers, and all five check vectors of the interface came out
as typed there, with both non-IP vectors steered to their slice and flow::

    directed: vector ARP 00:25:90:12:34:56 > 00:1b:21:3a:4f:50: hash e59d8bbb, flow 443, slice 7, digest 5b0016ef
    directed: vector LLDP 3c:fd:fe:a5:0b:72 > 01:80:c2:00:00:0e: hash 54afd3c1, flow 449, slice 2, digest cd3dece9
    directed: vector ARP 00:25:90:12:34:56 > 00:1b:21:3a:4f:50 on slice 7 flow 443

``make eco1-before`` ran the same phase on the frozen RTL with the model in
its release 1.1 mode: 500 headers per kcycle, every header of the window on
slice 0, 2,837 descriptors checked with no error. Run on the patched RTL in
that mode, the script fails, as it must, on the first non-IP vector
(``bypass ... on slice 7 flow 443, expected slice 0 flow 0``).

The mutants of the ECO configuration (a run of the same checks with
``mutants``, before the commit) caught 28 of 30 over all modules and 18 of 20
in control logic. No drawn mutant fell in the changed lines of
``lro_top_parse``. A mutant set by hand, with ``keep[j]`` dropped from the
address term, failed the non-IP phase with wrong-slice errors.


Trial on the clock-tree database
================================

Before the frozen top was routed, the script ran on the frozen top's
clock-tree database up to legalization, and the result was timed on
estimated wires at SS. It found every register and tuple net by its query
(``found the registers of 128 data bits and 14 keep bits from their ports``)
and every tuple bit's driver was an AO32.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Variant
     - Cells added, removed
     - Path to ``parse_rss[260]``
     - Cause
   * - frozen database
     - 0, 0
     - +34.7 ps
     -
   * - OR2 behind the AO32 of the 62 bits with 30 ps or more, AO322 in
       place of the other 34
     - 238, 34
     - -12.2 ps
     - an OR2 stage on a tuple bit, and the decode's loads on the type
       registers (the register's output 22 ps and its first inverter 11 ps
       slower on the worst path)
   * - AO322 in place of every AO32, a buffer from each type and keep
       register to the decode
     - 272, 96
     - +11.8 ps
     - the larger AO322 inputs and one buffer's load on each type register

The worst setup path of the whole top on that trial was -9.1 ps before and
after the change, at a slice's scan input, which the frozen flow repairs in
its later stages. The script keeps the last variant, with the AO322 in its
SLVT form.


Route trial on the slice
========================

The routing part of the script was tried on the routed slice of run "frozen
rebuild", with one OR2 added: fill removed, the cell legalized with a free
site on each side and every start cell locked, its nets routed by
incremental global routing and the detailed router. The router stopped on a
pin of a routed neighbour::

    [ERROR DRT-1231] Pin u_queue/entries\[14\]\[17\]_reg/SE does not have access point

The same stop came without the free sites. The frozen flow's ECO meets it by
routing again without the wires of that pin's net, and so does the script:
the second attempt rerouted net2809 and ended with no violation, about 30
minutes after the first began, at four threads.


ECO on the frozen top's final database
======================================

``make build/lro_top_eco1/final.gds`` started at 04:07 on the final database
of run "frozen rebuild", beside that run's sign-off of the top (ten jobs)
and its own checks. The script found every object by its query and made the
change as on the trial::

    eco1: found the registers of 128 data bits and 14 keep bits from their ports
    eco1: 46 cells decode the EtherType
    eco1: 96 tuple bits gated, 272 cells added, 96 gates replaced
    eco1: 552 nets routed again

The detailed router's first attempt stopped on a pin of a routed spine
register, as on the route trial of the slice, and the script routed again
without that pin's net::

    [ERROR DRT-1231] Pin g_slice\[7\].u_insert_spine.spare_data\[72\]_reg/SE does not have access point
    eco1: routing again without the wires of net8350


Not run yet
===========

At 04:50 the second routing attempt was 60% through its first pass with 1,094
violations. That attempt, the frozen flow's timing ECO and finish on the ECO's
database, the ECO's sign-off run, the own checks on the ECO'd top and the
record runs of the top and of the ECO configuration had not ended when these
records were written. The frozen table's ``except`` list of the 96 replaced
AO32 gates waits for the ECO's cell report
(``build/lro_top_eco1/reports/eco1_cells.txt``).
