==============
Top clock tree
==============

The top with its coarse clock gates (commit 5465bcb) was taken through the
tree stage on a placement in the frozen outline, on the slice's routed views
of the run "slice frozen" (SS insertion 239.0 ps), at four threads (run "top
tree trials"). The stage was split in two sessions for the trials, one that
builds and balances the tree and one that repairs, and a full session of
``flow/cts.tcl`` then gave the same figures as the last trial. Figures are on
placement estimates, each corner in a session of its own.

Cause
=====

The tree builder's own insertion-delay balance treated every clock gate as a
sink and estimated the tree below it. The estimates were far off: it put 14
``BUFx16f`` ahead of one fine gate of the front end, whose sibling then came
out early, and the balance stage added 14 ``BUFx2`` to that one. It inserted
269 delay buffers in all and set the balance target at 812.1 ps at SS. Delay
below a coarse gate clocked the gate early against the late registers that
launch its enable, so the slice gates' enables missed setup by up to 270 ps
before repair.

Branches were not mostly wire. Wire is 11 to 19% of every root-to-sink path
(far slice 14%, near slice 14%, spine registers 13%, egress 14%). The spread at
FF came from branches balanced with ``BUFx2`` chains against branches of
``BUFx16f``, whose delays scale differently from SS to FF. Hold repair then
took only ``BUFx2`` cells of about 12 ps at FF.

Fix
===

Commit 6694455: the top's tree is built with ``-no_insertion_delay``, clock
wires over 60 um are buffered, the registers on a net that also feeds clock
gates get a ``BUFx8`` of their own (29 nets), the delay buffers are
``BUFx12f`` (an SS/FF delay ratio of 1.73, against 1.82 for ``BUFx2`` and
about 1.73 for the tree), a slice's branch counts at the slice alone and not
at the lockup latches beside its pin, a branch takes several buffers in a
round at the measured step, delay goes ahead of a coarse gate where its enable
would otherwise miss setup, and hold repair uses the ``HB`` delay cells alone.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Before
     - After
   * - balance target at SS
     - 812.1 ps
     - 630.5 ps (the slices: pin plus 239 ps)
   * - branch-mean spread, SS / FF
     - 43.5 / 46.9 ps
     - 31.0 / 43.1 ps
   * - the same, branches of 20 registers or more
     - 24.8 / 46.9 ps
     - 17.2 / 31.5 ps
   * - register clock arrivals, SS / FF
     - 784 to 853 / 459 to 513 ps
     - 620 to 690 / 358 to 417 ps
   * - hold misses before repair, SS / FF
     - 946 / 1,301
     - 734 / 817
   * - worst hold before repair, SS / FF
     - -104.6 / -83.5 ps
     - -90.9 / -66.4 ps
   * - hold buffers inserted
     - 6,356 ``BUFx2``
     - 2,152 ``HB4xp67`` (5,035 ``BUFx2`` with the plain buffers allowed)
   * - worst setup after repair
     - -46.1 ps (slice gate enable)
     - +3.5 ps, every coarse gate enable at least +20.8 ps
   * - worst hold after repair
     - +5.4 ps
     - +7.2 ps (FF)
   * - worst register clock-pin slew at SS
     - 96.2 ps
     - 39.4 ps
   * - delay cells
     - 269 ``BUFx16f`` from the builder and 186 ``BUFx2``
     - 481 ``BUFx12f`` and 29 ``BUFx8``, with 13 long-wire buffers

Still open
==========

Of the hold misses left before repair, 728 of 736 at SS are input ports
(ingress -91 ps at worst, refill -80 ps). Their budgets count from the
registers' mean clock arrival, and the 5% derates on a 630 ps insertion take
about 60 ps of their margin. A shorter path from the root to the slice pins
(12 to 13 cells, two ``BUFx16f`` of them between each slice gate and its pin)
would lower both the target and these misses. The ingress bank reaches the
target at SS but lies about 27 ps early at FF against the slices. Balancing
on the mean of the SS and FF arrivals was not tried. The free-running delay
cells rose from about 84 to 106, and the idle power that they cost was not
measured at this stage. The trials ran without the 320 ps transition limit of
commit 921113e.
