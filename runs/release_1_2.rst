===========
Release 1.2
===========

Run "release 1.2" builds both levels with both timer mends, 7949015 (a
held walk gives way to a tick) and 9416c28 (a walk that waits for queue
room gives way to an insert swap), on the 15-core build machine at eight
threads. The builds started at 06:41 on 2026-12-25 in a clean clone whose
``build/`` was a link to an empty folder, at 4412ae7 with the timer of
9416c28 in the working tree (``make gds`` and ``make views`` of the slice,
then of the top). At 07:43, during the slice's detailed route, the clone
moved to 04a78d4 without rewriting that file; 04a78d4 holds exactly that
timer, and the commits after 4412ae7 change only the bench, the documents
and the run records, none of them a stage input. The stages are judged by
their content, so ``make signoff RELEASE=1`` at a later commit takes these
builds as done.

The resumed run "release 1.2 candidate 2" shared the machine until 09:30,
at a lower priority, and one ``.ci/run`` of 04a78d4 ran beside the top's
build (19 of 19 steps passed in 14 minutes).

Slice
=====

The slice's build took 84 minutes (06:41 to 08:05). Its global route had
no overflow, with setup +19.0 ps and hold +6.2 ps; the tree step added 776
hold cells and the global route's repair 14, and the ECO none. The own
extraction of the final database read setup +27.8 ps and hold +3.0 ps.

``signoff run signoff/lro_slice.toml --out build/signoff/lro_slice -j 6
--release`` ran from 08:07 to 08:39 beside the top's build and gave
**SIGNOFF PASS**::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS lro_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice figure
     - release 1.2 candidate 2
     - release 1.2
   * - setup slack SS, TT, FF (ps)
     - +24.0, +133.3, +166.0
     - +27.8, +138.3, +169.5
   * - hold slack FF, TT, SS (ps)
     - +3.5, +10.6, +18.9
     - +3.0, +9.5, +17.9
   * - standard-cell area (um2), wire (um)
     - 2,920.6, 146,044
     - 2,896.2, 144,278
   * - clock skew, slew (ps)
     - 51.5, 54.7
     - 43.1, 44.0
   * - power at TT (mW), static drop
     - 22.20, 0.445%
     - 22.19, 0.445%
   * - mutants, main and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Top
===

The top's build started at 08:05 on the slice's routed views. Its tree
step added 1,924 hold cells and the global route's repair 138; global
route had no overflow, with hold +10.0 ps and setup met (the lockup latches'
D pins read 0.0 ps, their borrowed time; the worst flop endpoint +19.4 ps).
The detailed route ran from 08:43 to 11:55, 3 h 10 min in the router, the
machine shared until 09:30 with the resumed candidate run. Its passes left
14,648, 1,751, 945, 20, 2, 2 and 0 violations; the first three took 49, 69
and 40 minutes (47, 64 and 36 in run "release 1.2 candidate 2").

The ECO stage read the routed wires at worst setup 0.0 ps (the lockup
latches' D pins, by borrowed time) and hold +5.2 ps, and swapped no cell:
no clock gate or lockup latch for setup, no hold-path cell and no slew
driver. Its flat timing at FF in both modes was running when this record
was written.

Not run
=======

This record was written at the session's stop, which ends the top's build
in its ECO stage after the routed database was saved. The rest of the
top's ECO, its views and hand-off, both sign-off runs of ``make signoff
RELEASE=1`` and every own check are still to run, so release 1.2 is not
signed off.
