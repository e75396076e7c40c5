=================
Slice route to GDS
=================

The slice was taken from synthesis to GDS with the stages of commits 3adadf3
to 66e06c2 at eight threads, and its routed views were written for the top.
The first sign-off run of the routed slice is recorded here with the fix that
it called for.

Floorplan
=========

The first detailed route of the slice (commit 783a184, record
``slice_clock_tree.rst``) left 8,571 violations after its first pass and was
stopped. The global placer reported the cause::

   [INFO GPL-0017] Fixed instances area:         5880.858 um^2
   [INFO GPL-0018] Movable instances area:       3434.212 um^2
   [INFO GPL-0019] Utilization:                    93.704 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.

The two 10.3 um bank channels had no rows, since rows narrower than 14 um were
cut, so 1,930 um² of the core held no cells and the logic above the SRAMs was
packed to 94%. A second try gave the channels rows with the same outline. The
placer then filled them with the descriptor queue's registers, and global
route read WNS -268.4 ps and hold -84.3 ps, from long M2 and M3 nets and gated
clock branches stretched along the channels.

The run kept the rows in the channels, widened them to 10.8 um and raised the
port band from 16.2 to 24.3 um, so the core is 96.12 x 108.54 um. Global route
now repairs design, setup and hold on the routes' own parasitics and routes the
changed nets again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Overflow
     - Notes
   * - first try, global route (783a184)
     - -37.5
     - +1.0
     - 0
     - detailed route stopped with 8,571 violations after pass 1
   * - rows in 10.3 um channels, global route
     - -268.4
     - -84.3
     - 0
     - not routed
   * - this run, clock tree and repair
     - +9.4
     - +8.8
     - -
     - placement estimates
   * - this run, global route and repair
     - -19.1
     - +10.0
     - 0
     - M2 42.8%, M3 49.1% of tracks
   * - this run, detailed route
     - -2.7
     - +5.7
     - -
     - own extraction; violations 6,335, 924, 560, 21, then 0 after 76 min
   * - this run, after the ECO
     - +4.6
     - +5.7
     - -
     - three AND2 cells swapped to SLVT

The setup misses after global route and routing are the timer's clock-gate
enables, whose gate is clocked about 150 ps before the registers that drive
the enable.

ECO and the patches
===================

The first ECO stage rebuffered on the routed database and stopped with
RSZ-0074. Routing the changed nets again then rerouted every net and passed
280,000 violations, so it was stopped. The ECO now swaps cells on failing
paths for faster flavours of the same footprint and stops if any cell moved or
changed nets. It first wrote its database after extraction, which drops the
router's patches, and the first sign-off run found the damage::

   fail opens: 7 of 20528 nets open: net2370 (u_flow/place2365/A on M1 ...
   fail rules/Min_Area/M2: 8073 ...
   fail rule/V1.M2.EN.2: 7530 of 'enclosure of V1 by M2 on one side : 5nm' ...

The ECO now chooses the swaps in one session and applies them in another on
the routed database as it was written. ``signoff run --only
routing,lvs,structure`` on the result passed routing (no router marker, no
open or short) and LVS.

Clock tree
==========

From ``make clock-report LEVEL=lro_slice`` on the final database (3,408
sinks, extracted wires):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Worst clock-pin slew (ps)
   * - SS
     - 255 / 284 / 305
     - 50
     - 56
   * - TT
     - 183 / 204 / 220
     - 38
     - 52 (limit 60)
   * - FF
     - 142 / 161 / 175
     - 33
     - 51

Area
====

The routed slice has 22,007 cells with taps and hold buffers, 2,969.3 um² of
cell area, which is 45.8% of the core less the SRAMs by the specification's
definition. Sign-off's own ``utilisation_pct`` figure reads 66.3%.

Sign-off
========

The first full ``signoff run`` read the database with the dropped patches. Its
figures for the parts that the patches do not touch: setup +5.6 ps at SS,
hold +2.0 ps at FF, shift mode +6.76 ns, clock skew 48 ps, clock-pin slew
51.6 ps, power 16.07 mW at TT (SRAMs 14.84 mW), IR drop 0.39% against 0.6%,
coverage 99.56% lines and 99.68% branches, mutants 96.7% and 95.0%. DRC had
8,231 markers, from the missing patches. The second full run, on the repaired
database, is recorded with ``--record`` in ``signoff.csv`` and summarized in
``runs.rst``.

Slice at 53%
============

A copy of the flow at commit 66e06c2 with the port band cut from 24.3 to
15.12 um, which gives the core of 96.12 x 99.36 um that the specification
proposes at 53%, was run from synthesis through global route at four threads
in a build folder of its own. The global placer raised its density to 0.70
(69.2% of the rows in use) and found room without spilling the queue into the
channels.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - clock tree and repair
     - +20.9
     - +7.6
     - placement estimates
   * - global route and repair
     - -9.7
     - +9.6
     - overflow 0, M2 47.0%, M3 52.1% of tracks

Detailed routing of the trial was started at four threads and stopped after
its second pass to free the machine for the top. It left 6,596 violations
after the first pass and 963 after the second, against 6,335 and 924 at the
same passes of this record's run, which went on to route clean. The trial is
therefore likely to route, but it has not been routed to the end, timed on
extracted wires or signed off.
