# Lovebird-LRO

Lovebird-LRO is the UDP large-receive aggregation engine of a 400G NIC receive
path, built in ASAP7 for 1.0 GHz at the slow corner. It takes one packet header
per cycle, hashes its five-tuple with a Toeplitz hash and steers it to one of
eight slices. Each slice owns 512 direct-mapped flows in two flow-state SRAM
banks, coalesces UDP payloads into host descriptors and closes them on size, an
RTP sequence gap, a key collision, timer expiry or a flush. The top level merges
the slices' descriptors onto one 128-bit stream, holds the configuration
registers and keeps the time base. `lro_slice` is hardened once with its five
SRAMs, and `lro_top` places it eight times.

Release 1.2 is commit 04a78d4. It mends the slice timer so that a walk,
relink or flush walk held by a full descriptor queue no longer holds the push
time and gives way to an insert that needs another push bucket (RTL changes
after the freeze), and so hardens the slice and the top again. Both levels
were built from an empty `build/` in a clean clone whose stage inputs are
those of 04a78d4, and `make signoff RELEASE=1` at that commit passed every
step (run "release 1.2", `runs/release_1_2.rst`): `signoff run --release`
gave **SIGNOFF PASS** on the slice and on the top, and flat timing of both
levels, the layout checks, scan shift, the four-state run, the power ratios,
the power windows, the cell counts, the hold-cell bounds and the IR map pass
on the same databases. `signoff/pending` is empty. Release 1.1 is commit
33f8809 (run "release 1.1", `runs/release_1_1.rst`).

ECO 1, which hashes non-IP headers over their MAC addresses as an ECO on
release 1.1's top (`doc/eco.rst`), is deferred. Its patches and scripts
(`eco/`, `signoff/lro_top_eco1.toml`, `designs/lro_top_eco1.json`,
`scripts/non_ip_before.sh`) stay in the tree but outside the build and CI.
They run at commit e4ec27b, whose Makefile includes `eco/eco1.mk`, against
the release 1.1 databases, and their routed stage has not completed
(`runs/eco1.rst`).

<img src="runs/lro_top_route.png" width="600" alt="Routed top in the frozen outline">

## Targets and measured results

Every figure comes from run "release 1.2": `make signoff RELEASE=1
NUM_THREADS=8` at commit 04a78d4, on both levels built from a clean clone
(`runs/release_1_2.rst`), except the repeatable-build row. Earlier runs are
in `runs/`, and `runs/runs.rst` has a row for each run. Power and IR
figures are estimates, because the SRAMs have typical-only models and
estimated power.

| target | limit | measured in run "release 1.2" at 04a78d4 | source in that run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 29 checks passed | `signoff run signoff/lro_slice.toml --release` |
| slice outline | die at most 9,978 um², 53% utilization | 98.28 x 101.52 um (9,977.4 um²); 52.6% routed | sign-off run, layout check |
| slice `clk_core` (func, shift) | setup and hold >= 0 at SS, TT and FF | setup +27.8 ps at SS, hold +3.0 ps at FF; shift setup +6.71 ns | slice sign-off run |
| slice clock tree | insertion within 350 ps at SS, clock-pin slew at TT within 60 ps | mean insertion 261.0 ps at SS, skew 43.1 ps, slew 44.0 ps | slice sign-off run |
| slice power and IR | IR drop at most 0.6% inside a slice at the peak workload's power | 22.19 mW at TT in the workload window (SRAMs 19.78 mW); drop 0.441% on VDD, 0.445% on VSS (3.12 mV) | slice sign-off run |
| slice DRC, LVS, routing | no marker beyond a stock block's | 0 markers judged, LVS and routing pass | slice sign-off run |
| slice scan shift | every chain shifts | 2 chains of 1,702 flops each, no error | scan shift of the routed slice |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 30 checks passed; drc passes on 292 of 1,458 windows | `signoff run signoff/lro_top.toml --release` |
| top outline | 534.60 x 267.30 um (142,900 um²), two rows of four, channels at most 12 um | layout check 20 of 20: widest plain channel 11.88 um, slices in their rows and orientations, 812 ports on their edges | layout checks |
| top clock tree | balanced against the slices' insertion, hold buffers few | clocks check passes; mean insertion 585.5 ps at SS and 364.9 ps at FF, 24.5 ps of skew between the slice pins at SS; **2,062 hold cells** | top sign-off run, flat timing, `make cell-counts` |
| top `clk_core` (func, shift) | setup and hold >= 0 | slack check passes in both modes at SS, TT and FF: setup 0.0 ps at SS on lockup-latch D pins, which borrow from the latch's open phase (worst flop +26.5 ps in flat timing), hold +5.2 ps at FF (the flow's own final timing reads the same) | top sign-off run |
| top power and IR | IR drop at most 1.8% at the peak workload's power | 193.21 mW at TT in the workload window, of which the eight slices 177.52 mW; drop 0.88% on VDD, 0.91% on VSS (6.34 mV), at the pins of slice 0 | top sign-off run |
| peak window | the workload window is the highest span | **pass**: window 133.59 mW (standard cells 35.13, SRAMs 98.46), whole run 75.92 mW, full load 68.57 mW; top and slices at TT | `make power-windows` (`doc/power.rst`) |
| top slew | at most 320 ps | electrical check passes: worst pin 295.3 ps | top sign-off run |
| flat timing (both levels' netlists and parasitics) | setup and hold >= 0 in both modes at SS and FF | **pass**: func setup +0.2 ps at SS (lockup latches), hold +3.0 ps at FF; shift setup +702.6 ps at SS, hold +3.0 ps at FF | `make flat-timing` |
| headers accepted | at least 1000 per kcycle | 1000 | `+test=workload` in both sign-off runs |
| inserts into one slice | at least 500 per kcycle | 500 | `+test=single_slice` in both sign-off runs |
| closing-header latency | at most 14 cycles | 13 | `+test=latency` in both sign-off runs |
| placed cells, 8 slices and top | about 214,000 | **202,524** routed standard cells (8 x 19,578 + 45,900): 163,927 logic, 8,382 hold, 9,609 clock tree, 20,606 repair; 194,142 without the hold cells; 40 SRAMs; fill and taps left out | `make cell-counts` |
| hold cells, routed | at most 2,500 at the top and 900 in each slice | **pass**: top 2,062 (input port 1,474, scan 386, register data 202); slice 790 (input port 215, scan 259, SRAM 282, register data 34) | `make hold-cells`, which fails above either bound, in `make signoff` |
| keep-out | 40 x 40 um at the northeast corner | placement and M1-M7 routing blockage; no pin, wire or cell in it | layout checks |
| SLVT share | at most 25% of cells | slice 3.5% routed; top 1.4% routed | layout checks |
| mutants, main draw | at least 85% | slice 96.7% (29 of 30); top 93.3% (28 of 30) | both sign-off runs |
| mutants, control draw | at least 70% | slice 100% (20 of 20); top 90% (18 of 20) | both sign-off runs |
| RTL line and branch coverage | 90% | slice and top 100% of lines and branches | both sign-off runs |
| full scan, chains apart by clock | every flop but the reset synchronizers | slice 2 chains; top 3 `clk_core` chains of 12,849, 12,849 and 12,848 through the slices with 526 lockup latches, and one `clk_ref` chain of 11; all shift without error | build's chain reports, scan shift of both routed netlists |
| power ratios | idle at most 15%, partial load at most 40% of full, standard cells at TT | **pass**: idle 13.1%, partial load 34.5% (16.36, 5.65 and 2.14 mW) | `make power-ratio` (`doc/power.rst`) |
| IR at 1.25 times peak | at most 3% per rail; the slice's own drop at most 0.57% at peak | **pass**: 1.65% on VDD, 1.69% on VSS, both levels' drops added; the slice's own 0.441% and 0.445% | `make ir-map` on both sign-off runs (`runs/lro_top_ir_map.png`) |
| repeatable build | two builds from one commit equal | not measured for release 1.2, which had one build; in release 1.1 a second build from 33f8809 and the release build gave the same digests at every stage of both levels | stage digests (`runs/release_1_1.rst`) |

## Release

**1.2, commit 04a78d4.** The release mends two faults of the slice timer
under a host backlog and hardens both levels again. Changed since 1.1
(33f8809):

- A timer walk, relink or flush walk that waits for queue room or a bank
  gives way to a tick or a time write, so descriptors that open behind it
  get their deadlines from the present time (7949015); while it waits for
  queue room it also gives way to an insert that needs another push bucket
  (9416c28). The RTL changes are listed below.
- The bench holds a walk, a relink and a flush walk of one slice on a full
  queue and checks that descriptors opened meanwhile close at their own
  deadlines, and that 16 headers after a timeout write are taken within 40
  cycles (13c01dd, 9416c28, 04a78d4; `runs/timer_backlog.rst`,
  `runs/insert_swap.rst`). It also checks that a partial handle record is
  followed by a descriptor of one of its flows (2190420).
- The hold-cell check fails above 2,500 cells at the top or 900 in the
  slice (cff694c).
- ECO 1 (non-IP hashing over the MAC addresses) was prepared as an ECO on
  release 1.1 and is deferred: its patches and scripts stay outside the
  build and CI (aeaa931, afa7d68).

Against release 1.1: the slice's setup +27.8 ps (from +24.5), hold +3.0 ps
(+3.1), 790 hold cells (735); the top's hold +5.2 ps (+4.5), 2,062 hold
cells (2,271), setup 0.0 ps on lockup-latch D pins by borrowed time (the
worst flop +26.5 ps in flat timing; +9.9 ps on a lockup latch in release
1.1),
193.21 mW (192.87), 202,524 routed cells (201,413), idle power 13.1% of
full load (11.3%). The run and its comparison with release 1.1 and with
run "release 1.2 candidate 2" (69d4607, before the second mend) are in
`runs/release_1_2.rst`.

Commits after 04a78d4 change the documents, the run records and the
pictures, and one report of `flow/eco.tcl`: the ECO stage recomputes the
timer's required times before its closing report, whose worst slack could
otherwise read a stale record after hold-path swaps (-1,191.0 ps in run
"release 1.2 candidate 2" on a path that reads +265.3 ps). That file is a
stage input, so `make` at a later commit redoes the ECO stage of both levels
and the stages after it from the routed databases, not the routing.

Open: the SRAM timing and power figures are estimates on typical-only
models, and the points under Known weaknesses.

**1.1, commit 33f8809.** The release recovers most of the hold cells at
their causes: 735 in the slice and 2,271 at the top, from 1,636 and 12,401 in
release 1.0.1, and 201,413 routed standard cells from 218,714, with no change
to the RTL or the testbench. Changed since 1.0.1 (69bb086):

- Hold repair uses delay cells only and two margins a level, the smaller
  for scan hops within one leaf net, from the measured move of hold between
  the repair and extraction (656dbc6, `runs/hold_recovery.rst`). The
  flow's SRAM hold check is no longer derated below the 50 ps that sign-off
  reads (656dbc6).
- The routed ECO inserts delay cells for any hold miss left on the extracted
  wires and routes the block again (d5641c8, 0bada0d), and swaps failing
  scan lockup latches to SLVT (ece4633). At the top it also runs flat timing
  at FF and mends the top's endpoints that miss hold only flat, by slower
  threshold voltages on their hold cells (0f3e72c): 74 swaps, no cell added,
  in this release.
- The slice repairs slew at global route with a 20% margin (e35c198), and
  its grid has three times the M5 straps over the level-1 wheel SRAM, where
  its worst drop was: 0.445% on VSS from 0.597% (ecca3b5, `doc/power.rst`).
- `make hold-cells` sorts both levels' hold cells by endpoint, `make
  hold-shift` measures the move of hold from repair to sign-off (1293161),
  and the command tables moved to `doc/user_guide.rst` (7e225d1).

The release's figures against release 1.0.1 are in `runs/release_1_1.rst`;
the first release run of this flow (run "release 1.1 candidate", 3e2dfdd)
failed on flat hold alone, which 0f3e72c mends.

**1.0.1, commit 69bb086** (run "release 1.0.1", `runs/release_1_0_1.rst`):
the sign-off power and IR are those of the workload's mass-expiry window
(0298fd7), the flow's stages repeat and write digests (25b89e7), and `make
signoff` counts the routed cells and sorts the top's hold cells (69bb086).

Release 1.0 is commit b817c8c (run "release 1.0", `runs/release.rst`).

## RTL changes after the freeze

The RTL was frozen at commit 1e48fe9. A later change needs a reason from a
report, a review or a failing test, given in its commit message:

- The slice timer's per-bank push and write-back registers are written from
  one process a bank, so that Icarus compiles the unit as it stands and the
  four-state run simulates the design's own files. The netlist's function is
  unchanged.
- The slice's assertions are held until the first reset. With random initial
  values they fired at 1 ns, before reset.
- The slice queue decodes an entry's kind from bit 1 alone, since no writer
  sets kind 3. A mutant of the top's draw survived on that unused kind.
- `ingress_tready` and `refill_ready` are qualified with the synchronized core
  reset, which clears at once. The review of the coarse clock gates (CR-1 in
  the design review) found that both stayed high until the first edge after
  an asynchronous core reset, so one beat offered there was lost.
- The top's clock gating is restructured into coarse gates near the clock
  root, one for each spine group, enabled by the activity that the group can
  see. The power-ratio report of run "top clock balance" read idle 19.6% and
  partial load 40.5% of full load, against 15% and 40%.
- The timer's swap rule counts a tick that the push time has not yet taken as
  other work. The bench's alternating-timeout case (500 headers to one slice
  with the timeout written before each) failed on the frozen RTL: insert swaps
  followed each other, the push time stayed behind the time base, and
  descriptors got deadlines more than 1 us early.
- A timer walk, relink or flush walk that waits for queue room or a bank
  gives way to a tick or a time write, so the push time and the push-head
  reload follow the tick; a relink that gives way reads its target heads
  again. The bench's timer-backlog cases (`+test=backpressure`, or
  `+test=timer_backlog` alone) failed on the earlier RTL: while a full queue
  held a walk, descriptors that opened took their deadlines from the tick at
  which the walk stopped and closed up to 4 us early (run "timer backlog").
- While it waits for queue room, such a walk, relink or flush walk also gives
  way to an insert that needs another push bucket. The bench's held-swap
  cases (`+test=backpressure`, or `+test=timer_backlog +timer_case=swap`)
  failed on the earlier RTL: after a timeout write behind a held walk, 16
  headers to the slice were taken 391 to 398 cycles after the first was
  offered, at the next tick, against 40 (run "insert swap").

## Using the repository

You need the `signoff` command (the project's sign-off, which the repository
does not copy or wrap), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, GNU make and Python 3 (and, for the layout pictures only,
xvfb-run and ImageMagick's `convert`), and the ASAP7 platform of
OpenROAD-flow-scripts where it is installed (`FLOW_HOME`, default
`/opt/orfs/flow`). Nothing of the kit is copied into the repository.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: bench, mutants, coverage and early sign-off of both levels, the slice through global placement and the own checks' failure cases (about 12 minutes on 15 cores) |
| `make gds LEVEL=lro_slice`, `make views`, `make gds LEVEL=lro_top` | the slice to GDS, its views, and the top to GDS with the slice as a macro |
| `make signoff RELEASE=1` | from an empty `build/`: both levels, their sign-off runs with the release bars and every own check, with one summary of verdicts and figures |

`doc/user_guide.rst` lists every command and folder. Keep `NUM_THREADS`
fixed (default 8), since the thread count is a stage input.

## Known weaknesses

- Five mutants survive every bench run (#9, #30, #96 and #104 at the top, #5
  in the slice) because no check that the specification supports can
  tell them apart; its Verification section gives the reason for each.
- A coarse clock gate's enable term stuck at 1 costs only power, so no bench
  run at the ports catches it; the power ratios would.
- Three directed cases depend on the engine's present slot timing: the one
  that reopens flows between a lagging walk's plan and its relink, the one
  that holds a relink behind a hammered bank while the other bank's list
  expires (slice 4 only), and the latency run's timeout changes around a
  tick, whose 15 offsets reach each slice in the cycle that matters once.
- The resets run starts from random register and memory values with one
  fixed seed (`+verilator+rand+reset+2 +verilator+seed+3`). It is one start,
  not a sweep, and two-state values hide X propagation, which the four-state
  run covers.
- Non-IP bypass traffic all goes to slice 0, flow 0, and one full steering
  queue holds ingress for every slice: 500 headers per kcycle at line rate
  (`make eco1-before` at e4ec27b, `runs/eco1.rst`). ECO 1, deferred, spreads
  such traffic by MAC pair: 1000 per kcycle over 80 pairs on its patched RTL
  (run "eco1 bench").
- The bench's model judges a flush's closes by each flow's present state, so
  a flow that a collision reopens after the flush reads as left open by it.
  The held-swap relink case therefore runs ahead of every flush in the
  backpressure run.
- The bench's model takes an untagged configuration packet cut before byte
  22 for a bypass header, where the RTL and the interface answer it with
  error 1. No run of the bench sends one. ECO 1's bench patch corrects the
  model and sends one in the config run.
- The slice's descriptor ready depends on the partner slice's valid through two
  gates in the first merge stage, and so crosses the slice boundary twice.
  Flat timing of the top in the frozen outline (run "top frozen route") puts
  the worst setup path through any slice input at +84.1 ps at SS, so the
  path is not registered.
- The four-state Icarus run reads two internal nets (the slice gate enables
  and gated clocks) to see the power-on hazard of the gates, which the ports
  cannot show.
- Flat timing can read hold inside a block a few picoseconds worse than the
  block alone. At the top it also counts the port budgets from another
  register, since the constraints' mean clock arrival then takes in the
  slices' registers: about 10 ps earlier at FF. The top's ECO reads flat
  timing for that reason and swaps hold cells on the endpoints that miss
  only flat (74 in run "release 1.1", none in run "release 1.2"). The
  margin left is small: flat hold at FF reads +3.0 ps (inside the slices,
  as the slice alone), against +5.2 ps in the top's own sign-off run
  (run "release 1.2").
- The routed ECO repairs setup only by threshold-voltage swaps: rebuffering
  on a routed database stops with RSZ-0074, because the guides kept after
  detailed routing do not reach every pin. Hold misses get delay cells in a
  session of their own, and any insertion sends the whole block through the
  detailed router again, with the clock nets' non-default rules taken off
  (read back from the database, the router sees spacing violations against
  them that it never closes). One cell on the top took 15 minutes at eight
  threads (run "hold record").
- The flow repairs hold at two margins a level (top 10 and 6 ps, slice 6
  and 2 ps), the smaller for scan hops within one leaf net, from the move
  of hold between the global-route estimate and extraction
  (`runs/hold_recovery.rst`). The estimate's layer values put about twice
  the extracted capacitance on long M4 and M5 wires. A calibrated estimate
  brought hold closer but made setup at global route optimistic by up to
  15 ps, so the flow keeps the kit's values.
- The hold cells that remain have causes (run "release 1.1"). The
  top's 1,611 input-port cells serve the port budgets, which count from the mean
  clock arrival: the capture registers sit at that mean, but the hold check
  takes the reference's early arrival against the register's late one, 53
  ps apart at FF under the 5% derates, and their gates' enables come from
  the same ports, so the clock cannot come earlier. The slice's 215
  input-port, 251 scan and 237 SRAM cells come from the skew of its own
  tree: its ungated registers and the SRAM clocks taken from them arrive 35
  to 40 ps after its gated branches at FF. Run "release 1.2" has the same
  classes: 1,474 input-port cells at the top, and 215 input-port, 259 scan
  and 282 SRAM cells in the slice.
- The top's detailed route takes 1 h 15 to 1 h 30 min at eight threads on the
  build machine, with a second build beside it (runs "release 1.1 candidate"
  and "release 1.1"), most of it in its first two passes (14,961 and 1,735
  violations, mostly on M2). With the mended slice it took 2 h 41 min in run
  "release 1.2 candidate 2" (15,303 and 1,778 violations in 47 and 64
  minutes), where one delay cell added by the ECO cost another 18.5 minutes of
  routing and the builds of both levels took 5 h 15 min before the top's
  sign-off run could start, and 3 h 10 min in run "release 1.2" (14,648 and
  1,751 violations in 49 and 69 minutes, the machine shared for its first 50
  minutes).
- Running a target at another `NUM_THREADS` than the build's rebuilds that
  build from global placement, since the thread count is a stage input.
- `scripts/power_ratio.tcl` and `scripts/flat_timing.tcl` repeat the few lines
  that read both levels' netlists and parasitics.
