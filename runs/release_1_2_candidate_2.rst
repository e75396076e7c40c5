=======================
Release 1.2 candidate 2
=======================

``make signoff RELEASE=1 NUM_THREADS=8`` ran at commit 69d4607 in a clean
clone whose ``build/`` was a link to an empty folder, from 00:25 on
2026-12-25, on the 15-core build machine (run "release 1.2 candidate 2").
Commit 69d4607 holds the timer mend (7949015), its bench cases (13c01dd) and
the pack-order check (2190420), but not the mend of 9416c28, which lets a
held walk give way to an insert swap. No other build ran beside it; two
short bench runs on spoiled copies (``runs/timer_backlog.rst``) ran in its
first five minutes. The session's stop ended the run at 06:12, during the
top's sign-off run.

The run was resumed at 06:35 in a new clone at 69d4607 on the kept
``build/`` with ``SIGNOFF_STEPS`` naming every step but the slice's sign-off
run, which had passed: the builds, views and hand-off were taken as done by
their stage digests in under a minute, and the top's sign-off run and every
own check ran again. The resumed run shared the machine with the builds of
run "release 1.2" from 06:41, at a lower priority.

Slice
=====

The slice's build took 78 minutes, 60 of them in the detailed router (first
pass 6,374 violations, fifth 0), and its own extraction read setup +24.0 ps
and hold +3.5 ps at the worst corners. Its views took one minute. Its
``signoff run signoff/lro_slice.toml --release`` ran from 01:44 to 02:10
beside the top's build and gave **SIGNOFF PASS**::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS lro_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with the rows of the frozen rebuild of
release 1.1 in ``runs/signoff.csv``, and every figure lay within its bar.
Every figure of the sign-off run equals run "release 1.2 candidate"'s
(13c01dd; the RTL is the same, and 69d4607 changes only the bench and the
documents after it): setup +24.0, +133.3 and +166.0 ps at SS, TT and FF,
hold +3.5, +10.6 and +18.9 ps at FF, TT and SS in both modes, shift setup
+6.78 ns, 2,920.6 um² of standard cells, 146,044 um of wire, clock
insertion 261.3 ps at SS with 51.5 ps of skew and 54.7 ps of slew, 22.20 mW
at TT in the workload window, 0.445% of static drop (3.12 mV), and line and
branch coverage of 100%.

With the pack-order check of 2190420 in the bench, the slice's mutants gave
96.7% on the main draw (29 of 30; 26 caught, 3 hung, 1 equivalent left out)
and 100% on the control draw (20 of 20; 19 caught, 1 hung). The one survivor
is #5 (``u_timer.u_visit.word[121]`` stuck at 1 in ``!word.linked``), which
the specification's Verification section lists.

Top
===

The top's build ran from 01:44 to 05:40 on the routed slice views, beside
the slice's sign-off run for its first 26 minutes and alone after that. The tree step added 1,803
hold cells (2,059 in run "release 1.1") and the global route's repair 535
(212). Global route had no overflow, and the flow's timing there read a
worst setup slack of +4.8 ps and a worst hold slack of +9.1 ps, as in run
"release 1.2 candidate". The detailed route took 2 h 41 min in the router
(1 h 30 min in run "release 1.1"); its passes left 15,303, 1,778, 882, 13
and 0 violations, the first three taking 47, 64 and 36 minutes.

The ECO stage swapped two cells on hold paths to a slower threshold voltage
(``u_config/wire11010`` to ``BUFx6f_ASAP7_75t_R`` and ``u_config/hold11017``
to ``HB4xp67_ASAP7_75t_R``) and one driver over the slew limit to SLVT
(``place7871``, ``BUFx10_ASAP7_75t_SL``; ten pins had read 320.16 to 320.93
ps against 320 ps), and swapped no clock gate or lockup latch for setup.
Flat timing at FF in both modes then listed one top endpoint below the ECO's
2 ps margin, ``u_front/opcode[4]_reg/D`` at +0.4 ps, where no hold cell was
left to swap, so the stage added one delay cell on it (the top's own slack
there from +0.4 to +9.4 ps) and sent the block through the detailed router
again: 18.5 minutes, 0 violations. The build's own extraction then read
setup +25.6 ps at SS (``u_front/advance_reg/D``; +9.9 ps in release 1.1)
and hold +3.0 ps at FF. The views took four minutes and the hand-off
passed (22 files, no tracked file changed since the commit).

Sign-off of the top and own checks
==================================

The top's ``signoff run signoff/lro_top.toml --release -j 10`` of the
resumed run (06:36 to 09:26) gave **SIGNOFF PASS**::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lro_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - release 1.1
     - release 1.2 candidate 2
   * - setup slack SS, TT, FF (ps)
     - +9.9, +143.6, +201.8
     - +25.6, +140.6, +190.7
   * - hold slack FF, TT, SS (ps)
     - +4.5, +14.1, +16.9
     - +3.0, +13.3, +21.7
   * - power at TT (mW), slices
     - 192.87, 177.33
     - 193.41, 177.57
   * - static drop, IR map VDD and VSS
     - 0.88%, 1.65% and 1.69%
     - 0.91%, 1.65% and 1.69%
   * - standard-cell area (um2)
     - 8,130.4
     - 8,143.5
   * - hold cells of the top, of the slice
     - 2,271, 735
     - 2,339, 883
   * - routed cells
     - 201,413
     - 204,643 (8 x 19,802 + 46,227)

Every own check passed:

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Step
     - Verdict
     - Figures
   * - scan_lro_slice, scan_lro_top
     - PASS
     - 2 and 4 chains, 0 wrong bits; the top's ``clk_core`` chains hold
       12,849, 12,849 and 12,848 elements with 528 lockup latches (90, 207
       and 231), its ``clk_ref`` chain 11
   * - four_state
     - PASS
     - 0 design assertion failures, 0 SRAM corruptions
   * - flat_timing
     - PASS
     - func SS setup +25.6, hold +19.7; func FF setup +190.5, hold +3.0;
       shift SS setup +661.7, hold +19.7; shift FF setup +784.5, hold +3.0
       ps. ``clk_core`` skew 301.9 ps at SS over 39,116 registers, 33.0 ps
       between the slice pins
   * - layout_checks
     - PASS
     - slice 12 of 12, top 20 of 20
   * - reset_bypass
     - PASS
     - the synchronizers' flops reach only each other
   * - power_ratio
     - PASS
     - idle 11.9%, partial 33.7% of full load (standard cells 16.263,
       5.476 and 1.936 mW)
   * - power_windows
     - PASS
     - workload window 133.766 mW, the highest (standard cells 35.304 mW);
       whole run 75.916, full load 68.469 mW
   * - cell_counts
     - PASS
     - 204,643 against about 214,000 (-4.4%)
   * - hold_cells
     - PASS
     - slice 883 of at most 900 (input port 215, scan input 273, SRAM input
       360, register data 35); top 2,339 of at most 2,500 (input port
       1,762, scan input 313, register data 264)
   * - hold_shift
     - PASS
     - both levels
   * - ir_map
     - PASS
     - VDD 1.65%, VSS 1.69% against 3%

The summary reads **SIGNOFF ALL FAIL**, for the one step that the resumed
run left out: ``signoff_lro_slice  NOT RUN  not in SIGNOFF_STEPS``. That
step had passed at 02:10 on the same databases (Slice, above).

Notes
=====

The slice's hold cells stand at 883 of the 900 that its check allows, 148
more than in release 1.1, most of them on SRAM inputs (360, 237 in release
1.1). The top's ``runs/signoff.csv`` rows were not rewritten from this run.
The top's ECO session reported a worst setup slack and TNS of -1,191.0 ps
after its swaps ("after the ECO" in the stage's timing report), while the
same report's paths all met. A later session on a copy of the routed
database repeated the stage's steps and found the figure stale: the timer's
running worst-slack record kept the endpoint ``u_config/closes[4][25]_reg/SI``
(from ``scan_in[1]`` through the two swapped hold-path cells) with a required
time of zero after the hold-path swaps, so ``report_worst_slack`` and
``report_tns`` read 0 minus its arrival of 1,191.0 ps, where ``report_checks
-to`` that pin read +265.3 ps. After ``sta::find_requireds`` the same session
read +25.6 ps and a TNS of 0. The stage's decisions read paths afresh
(``repair_timing`` before any swap, ``find_timing_paths``, pin slacks and
``report_check_types``), so only its closing report is affected. The release itself is run "release 1.2" at the commits
that hold the insert-swap mend (``runs/release_1_2.rst``).
