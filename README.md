# Lovebird-LRO

Lovebird-LRO is the UDP large-receive aggregation engine of a 400G NIC receive
path, built in ASAP7 for 1.0 GHz at the slow corner. It takes one packet header
per cycle, hashes its five-tuple with a Toeplitz hash and steers it to one of
eight slices. Each slice owns 512 direct-mapped flows in two flow-state SRAM
banks, coalesces UDP payloads into host descriptors and closes them on size, an
RTP sequence gap, a key collision, timer expiry or a flush. The top level merges
the slices' descriptors onto one 128-bit stream, holds the configuration
registers and keeps the time base.

The design has two levels: `lro_slice`, hardened once with its five SRAMs, and
`lro_top`, which places it eight times. The slice is routed to GDS and signed
off (SIGNOFF PASS at commit db8bd39). The top was routed to GDS on the slice's
routed views (commit 092c6b3, run "top route") and given its first full
sign-off run, which failed on IR drop, timing, slew and three naming and view
faults (record `runs/top_signoff.rst`). It was then rebuilt with its gated
clock branches balanced and those faults fixed (commit d6b7e3e, run "top clock
balance"), and signed off again without the layout rule check, which the first
run passed. The block as a whole is **not signed off**. What is open is listed
in `signoff/pending`.

The RTL is frozen as it stands at commit 1e48fe9, the last change to `rtl/` and
`models/`. A later change to the RTL needs a reason from a report, a review or
a failing test, given in its commit message and listed here:

- The slice timer's per-bank push and write-back registers are written from
  one process a bank, and a relink writes a whole list head, so that Icarus
  compiles the unit as it stands. The four-state run, which simulated a
  mechanical rewrite of the unit, now simulates the frozen design's own files.
  The netlist's function is unchanged.
- The slice's assertions are held until the first reset (assertion code
  only). With random initial values they fired at 1 ns, before reset.
- The slice queue decodes an entry's kind from bit 1 alone, since no writer
  sets kind 3. A mutant of the top's draw survived on that unused kind.
- `ingress_tready` and `refill_ready` are qualified with the synchronized core
  reset, which clears at once. The review of the coarse clock gates (CR-1 in
  the design review) found that both stayed high until the first edge after
  an asynchronous core reset, so one beat offered there was lost.
- The top's clock gating is restructured into coarse gates near the clock
  root, one for each spine group, enabled by the activity that the group can
  see, with the synthesis gates below them. The power-ratio report of run
  "top clock balance" read idle 19.6% and partial load 40.5% of full load,
  against limits of 15% and 40%, with most of the idle power in the tree above
  the synthesis gates and in 310 ungated registers.

The outlines
proposed for the freeze, at 53% slice utilization, are derived in the
specification (Floorplan, Outlines at RTL freeze):

| level | routed now | proposed at 53% |
|---|---|---|
| slice die | 98.28 x 110.70 um (10,880 um²), 45.8% | 98.28 x 101.52 um (9,977 um²), core 96.12 x 99.36 um |
| top die | 571.32 x 285.66 um (163,203 um²) | 534.60 x 267.30 um (142,900 um²) |

The proposed slice outline was placed and routed globally without overflow,
and its detailed route converged like the routed slice's until it was stopped
after two passes (run "slice at 53%" in `runs/slice_route.rst`). It is not yet
the outline of record.

![Routed slice](runs/lro_slice_route.png)

![Routed top level](runs/lro_top_route.png)

## Targets and measured results

Figures come from the commit and run named in each row. Run records are in
`runs/`. A placed figure has ideal clocks and estimated wires, so it is not a
sign-off figure.

| target | limit | measured | commit, run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | db8bd39, slice route record (`signoff run`, figures in `runs/signoff.csv`) |
| slice `clk_core` at SS, FF (func) | setup and hold >= 0 | setup +4.6 ps at SS, hold +2.0 ps at FF; shift mode setup +6.76 ns | db8bd39, slice route record |
| slice clock tree | insertion within 350 ps at SS, clock-pin slew at TT within 60 ps | insertion 255 to 305 ps at SS (sign-off mean 261 ps), skew 50 ps; slew 51.6 ps at TT | db8bd39, slice route record |
| slice power and IR | IR drop at most 0.6% inside a slice | 16.07 mW at TT (SRAMs 14.84 mW); drop 0.39% (2.7 mV) | db8bd39, slice route record |
| slice DRC, LVS, routing | no marker beyond a stock block's | 0 DRC markers, LVS and routing pass | db8bd39, slice route record |
| slice utilization | 53% routed | 45.8% routed (core 96.12 x 108.54 um); 53% needs a core of 96.12 x 99.36 um, proposed below | db8bd39, slice route record |
| top sign-off | SIGNOFF PASS | not signed off. First full run: open rtl, macros, ir, slack, electrical and clocks; every other check passes, equiv and crossings after fixes of the configuration, and sdc, constrained and exceptions in a run of their own after their session was stopped. Rebuilt top, run without the rule check: rtl and macros pass, ir, slack and electrical stay open | 092c6b3, top sign-off record (`runs/signoff.csv`); d6b7e3e, top clock balance record |
| top clock tree (sign-off) | port-register skew within 50 ps at SS, clock-pin slew within 60 ps at TT | port skew 62.9 ps, slew 166.8 ps on 104 pins | 092c6b3, top sign-off record |
| top `clk_core` (func, shift) | setup and hold >= 0 | setup and shift-mode removal pass; hold -0.8 ps at SS, -2.8 ps at TT, -7.0 ps at FF on three scan-input endpoints (the first top: setup -36.5 ps, hold -9.5 ps, removal -46.9 ps) | d6b7e3e, top clock balance record (sign-off run) |
| top power and IR | IR drop at most 1.8% from the bumps to the slice pins at the workload's power | **fail**: 2.19% on VDD, 2.12% on VSS; 136.33 mW at TT on the first top | d6b7e3e, top clock balance record; 092c6b3, top sign-off record |
| top slew | at most 320 ps | 4 pins over, worst 360.9 ps at SS (the first top: 14 pins, 386.4 ps) | d6b7e3e, top clock balance record (sign-off run) |
| top clock tree | balanced against the slices' insertion, clock-pin slew at TT within 60 ps | 10,992 of 11,337 clock pins within 20 ps of the mean (589.5 ps) at SS, slice pins 8.7 ps apart flat; slew 44.2 ps at TT (the first top: 551 to 734 ps, 166.8 ps) | d6b7e3e, top clock balance record |
| flat timing (both levels' netlists and parasitics) | setup and hold >= 0 in both modes at SS and FF | func setup -4.0 ps at SS (egress clock-gate enable), hold +3.1 ps at SS and -10.9 ps at FF (TNS -50.8 ps); shift hold +10.3 ps at SS and -3.4 ps at FF (the first top: hold -26.9 and -49.7 ps, TNS -13,075 ps) | d6b7e3e, `make flat-timing`, top clock balance record |
| headers accepted | at least 1000 per kcycle | 1000 | db8bd39, `+test=workload` in the slice's sign-off run |
| inserts into one slice | at least 500 per kcycle | 500 | db8bd39, `+test=single_slice` in the slice's sign-off run |
| closing-header latency | at most 14 cycles | 13 | db8bd39, `+test=latency` in the slice's sign-off run |
| cells, 8 slices and top | about 214,000 | 180,800 at synthesis (slice 17,644, top 38,903); 232,079 routed (slice 22,007, top 56,023 with 7,791 taps, 5,725 hold buffers and 219 clock delay buffers) | 20593bf, trial placement; d6b7e3e, top clock balance record |
| top outline | 2:1, two rows of four, channels at most 12 um | 571.32 x 285.66 um, channels at most 11.88 um | d6b7e3e, layout check on the routed top |
| keep-out | 40 x 40 um at the northeast corner | placement and M1-M7 routing blockage; no cell, fill, pin or signal wire inside the routed top | d6b7e3e, layout check on the routed top |
| SLVT share | at most 25% of cells | slice 3.8%, top 1.1%, routed | db8bd39 and d6b7e3e, layout check on the routed databases |
| mutants, main draw | at least 85% | slice 96.7% (29 of 30); top 90% (27 of 30) | db8bd39, slice sign-off run; 88a3922, `make test` from a clean clone |
| mutants, control draw | at least 70% | slice 95% (19 of 20); top 80% (16 of 20) | db8bd39, slice sign-off run; 88a3922, `make test` from a clean clone |
| RTL line and branch coverage | 90% | slice 99.56% lines, 99.68% branches; top 99.69% lines, 99.78% branches | 88a3922, `make test` from a clean clone (coverage of each level) |
| full scan, chains apart by clock | every flop but the reset synchronizers | slice 2 chains of 1,702; top 3 chains of 12,846 through the slices and one `clk_ref` chain of 11; shift simulation passes at both levels | 3736954, scan record |
| power ratios | idle at most 15%, partial load at most 40% of full, standard cells at TT | **fail**: idle 19.6% (3.40 of 17.37 mW), partial 40.5% (7.04 mW); the first top read 23.7% and 45.7% | routed netlists of d6b7e3e and db8bd39, `make power-ratio`, top clock balance record |
| IR at 1.25 times peak | at most 3% per rail | **fail**: 3.21% on VDD, 3.14% on VSS (top 2.74% and 2.65% at a slice, plus the slice's 0.47% and 0.49%) | d6b7e3e, `make ir-map` on the sign-off run of the top clock balance record |

`SLICES` is 8. With eight slices the design has 180,800 cells against the
planned 214,000, 16% below it, and six slices would give 144,000. Eight is
nearer, so the count stays at 8, with no logic added or removed for size.

## Using the repository

The tools are those installed on the build machine: the `signoff` command (the
project's sign-off, which it does not copy or wrap), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, GNU make and Python 3. The ASAP7 platform of
OpenROAD-flow-scripts is read where it is installed (`FLOW_HOME`, default
`/opt/orfs/flow`). Nothing of the kit is copied into the repository.

| command | what it does |
|---|---|
| `make test` | the test command (about 13 minutes on 15 cores; the bench's twelve runs take about 22 s): lock, design, bench, mutants and coverage on both levels, the four-state reset run, the slice's scan shift simulation (and its failure on swapped scan inputs), the slice flow through global placement with its CI checks, the floorplan check (and its failures on a flipped bank and on too many SLVT cells), `signoff run --early` on both levels |
| `make place LEVEL=lro_slice` | synthesis, floorplan, global and detailed placement of the slice |
| `make gds LEVEL=lro_slice` | the slice through clock tree, global and detailed route, the ECO, fill and GDS |
| `make views` | the routed slice's LEF and SS, TT and FF timing models, one OpenROAD session a corner |
| `make abstract` | the placed slice's abstract and timing models, which the top's placement reads |
| `make gds LEVEL=lro_top` | the same for the top, with the slice as a macro (placement on the abstract, clock tree and later on the routed views) |
| `make eco LEVEL=...` | threshold-voltage swaps on failing paths of the routed database, wires unchanged |
| `make clock-report LEVEL=...` | insertion delay, skew and clock-pin slew at SS, TT and FF (`CLOCK_STAGE=cts` for the tree stage) |
| `make flat-timing` | the top with every slice flat in sta, from both levels' netlists and parasitics, func and shift at SS and FF |
| `make layout-checks` | the floorplan check on both routed databases: utilization, channels, keep-out, pin sides, orientation, layers, SLVT share |
| `make bump-sources` | the bumps' feed points for the top's IR analysis, written to `signoff/lro_top.bumps.toml` |
| `make picture LEVEL=...`, `make runs-route-pictures` | pictures of the placed and routed levels |
| `make four-state` | the four-state reset simulation of the top in Icarus Verilog |
| `make power-ratio` | idle and partial-load power against full load on both routed netlists at TT, with each window's activity from the bench's power run (about 7 minutes); `make power-ratio-selftest` feeds the check spoiled reports of the last run |
| `make ir-map` | maps of IR drop at 1.25 times the workload power for each level and rail, from the sign-off run's voltage files, judged against 3%; `make ir-map-selftest` is its check on small spoiled cases |
| `make reset-bypass` | the proof of the shift-mode reset exception on the top's netlist, and its failure in functional mode |
| `make ci-place LEVEL=lro_slice` | the slice through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |

`signoff run signoff/lro_slice.toml` and `signoff run signoff/lro_top.toml`
are the sign-off. Run the slice first: the top's `levels` check reads the
slice's run in `build/signoff/lro_slice`. An early run of the top before the
slice is routed takes `-D slice_views=abstract`.

Keep `NUM_THREADS` fixed (default 8): runs repeat exactly only at one thread
count, and the thread count is part of each stage's inputs, so a different
value reruns the flow from global placement. `build/` holds every result and can be a link to a cache folder. Each
stage reruns when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` records, skid buffer and wrappers of SRAMs, clock gates and synchronizers; `slice/`; `top/` |
| `models/` | behavioural model of `fakeram7_64x28`, which the kit ships without one |
| `tb/` | the reference model and the self-checking top-level testbench; `runs.txt` lists its runs |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; locked limits; `pending` |
| `scripts/` | the test command, the floorplan check, scan shift, four-state run, clock report, flat timing and bump feed points |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Known weaknesses

- The mutation check leaves survivors that no test at the ports can tell
  apart. At the top: one bit of the digest network's partial sums inverted,
  which inverts the same digest bit of every header, and digests are only
  compared with each other; the level-0 walk flag set on every walk step,
  which only makes the engine detach each bucket again right after its walk.
  In the control draw: the relink hold flag inverted and the swap rule's
  "other work" term stuck at 1, which only slow the walks; the timer's busy
  term stuck at 1, which only holds the slice's clock gate open; and the init
  term of the swap-timeout update, for which no reason has been found yet. In
  the slice: a list-end term of the walk for an unlinked flow, which the
  wheel's invariant rules out (the timer's assertion that a walked flow is
  linked holds in every run), and a one-cycle choice of push time when an
  insert's reload meets a tick or a time write, which moves a deadline by
  1 us only in a case the specification allows.
- A coarse clock gate's enable term stuck at 1 costs only power, so no bench
  run at the ports catches it; the power ratios would.
- The resets run starts from random register and memory values with one
  fixed seed (`+verilator+rand+reset+2 +verilator+seed+3`). It is one start,
  not a sweep, and two-state values hide X propagation, which the four-state
  run covers. The directed case that reopens flows between a lagging walk's
  plan and its relink is timed to the engine's present slot use.
- Non-IP bypass traffic all goes to slice 0, flow 0, and one full steering
  queue holds ingress for every slice.
- The slice's descriptor ready depends on the partner slice's valid through two
  gates in the first merge stage, and so crosses the slice boundary twice. Flat
  timing of the last routed top with its slice (run "top clock balance") puts
  the worst path through it at +120.1 ps at SS, to the receiving slice's clock
  gate, so it stays unregistered; the frozen outlines are not yet timed flat.
- The four-state Icarus run reads two internal nets (the slice gate enables
  and gated clocks) to see the power-on hazard of the gates, which the ports
  cannot show.
- The routed slice is at 45.8% utilization against the 53% target. The 53%
  outline is proposed from a global-route trial and not yet signed off.
- The slice's hold slack at FF is +2.0 ps alone. Flat timing can read hold
  inside a block a few picoseconds worse than the block alone.
- The ECO stage only swaps threshold voltages. Rebuffering on a routed database
  stopped with RSZ-0074, and rerouting changed nets rerouted the whole slice.
- Standard-cell power at idle is 19.6% of full load against 15%, and partial
  load 40.5% against 40%, on the last routed top. With the coarse clock gates
  the clock-tree netlist reads 9.7% and 31.8%; the routed figure is not yet
  measured.
- IR drop misses its limit on the last routed top: 2.19% and 2.12% at the
  workload's power against 1.8%. The redesigned grid reads 0.63% and 0.65% in
  the estimate before routing (`scripts/ir_estimate.tcl`); sign-off has not yet
  judged it.
- The balancing of the top's clock branches aims at the SS arrival. Branches
  whose delay is mostly wire are relatively slower at FF, so hold repair at FF
  left -19.6 ps on scan inputs after the tree stage of the rebuilt top, and
  flat timing still misses hold at FF by 10.9 ps. Global route's repair added
  hold buffers again (5,725 in all against 6,149 on the first top).
- Flat timing and the top alone miss setup by 4 to 6 ps on the egress
  register's clock-gate enable on the last routed top, which `descriptor_ready`
  drives from the east pins across about 180 um. The egress stage is now held
  at the east pins during placement; the routed result is not yet measured.
- `scripts/power_ratio.tcl` and `scripts/flat_timing.tcl` repeat the few lines
  that read both levels' netlists and parasitics.
