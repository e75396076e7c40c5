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
off (SIGNOFF PASS at commit db8bd39). The top is placed, clock-tree built and
routed to GDS on the slice's routed views (commit 092c6b3, run "top route"), with no full sign-off run of the top yet. The block as a whole is **not
signed off**. What is open is listed in `signoff/pending`.

The RTL is frozen as it stands at commit 1e48fe9, the last change to `rtl/` and
`models/`. A later change to the RTL needs a reason from a report, a review or
a failing test, given in its commit message and listed here. The outlines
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
| top sign-off | SIGNOFF PASS | not run yet: routed with no router violation and streamed; every check of the top is in `signoff/pending` | 092c6b3, top route record |
| top `clk_core` (func) | setup and hold >= 0 | own extraction: setup -36.9 ps at SS on two clock-gate enables, hold -10.6 ps at FF | 092c6b3, top route record |
| top clock tree | balanced against the slices' insertion, clock-pin slew at TT within 60 ps | balanced but slow: top registers 551 to 734 ps at SS, slices' registers 588 to 621 ps (mean), 182 ps spread over all registers; slew 167 ps at TT | 092c6b3, top route record (flat timing) |
| flat timing (both levels' netlists and parasitics) | setup and hold >= 0 in both modes at SS and FF | fails on hold: func setup +3.3 ps at SS, hold -26.9 ps at SS and -49.7 ps at FF; shift hold -20.9 and -40.5 ps | 092c6b3, `make flat-timing` sessions, top route record |
| headers accepted | at least 1000 per kcycle | 1000 | db8bd39, `+test=workload` in the slice's sign-off run |
| inserts into one slice | at least 500 per kcycle | 500 | db8bd39, `+test=single_slice` in the slice's sign-off run |
| closing-header latency | at most 14 cycles | 13 | db8bd39, `+test=latency` in the slice's sign-off run |
| cells, 8 slices and top | about 214,000 | 180,800 at synthesis (slice 17,644, top 38,903); 234,875 routed (slice 22,007, top 58,819, with taps, ties and 6,149 hold buffers at the top) | 20593bf, trial placement; 092c6b3, top route record |
| top outline | 2:1, two rows of four, channels at most 12 um | 571.32 x 285.66 um, channels at most 11.88 um | 092c6b3, layout check on the routed top |
| keep-out | 40 x 40 um at the northeast corner | placement and M1-M7 routing blockage; no cell, fill, pin or signal wire inside the routed top | 092c6b3, layout check on the routed top |
| SLVT share | at most 25% of cells | slice 3.8%, top 1.2%, routed | db8bd39 and 092c6b3, layout check on the routed databases |
| mutants, main draw | at least 85% | slice 96.7% (29 of 30); top 90% (27 of 30) | db8bd39, slice sign-off run; 88a3922, `make test` from a clean clone |
| mutants, control draw | at least 70% | slice 95% (19 of 20); top 80% (16 of 20) | db8bd39, slice sign-off run; 88a3922, `make test` from a clean clone |
| RTL line and branch coverage | 90% | slice 99.56% lines, 99.68% branches; top 99.69% lines, 99.78% branches | 88a3922, `make test` from a clean clone (coverage of each level) |
| full scan, chains apart by clock | every flop but the reset synchronizers | slice 2 chains of 1,702; top 3 chains of 12,846 through the slices and one `clk_ref` chain of 11; shift simulation passes at both levels | 3736954, scan record |
| power ratios, IR at 1.25 times peak | idle at most 15%, partial load at most 40% of full | not measured: no script yet | |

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

- The mutation check leaves survivors that no test reaches yet: at the top a
  digest partial-sum inversion (a constant shift of every digest, not visible at
  the ports), an unused queue-entry kind, and a timer bookkeeping term whose
  only effect is on the speed of an idle slice's flush walk; in the slice a
  list-end term of the walk for an unlinked flow, which an invariant of the
  wheel rules out, and a one-cycle choice of push time after a tick, which the
  specification allows.
- One line of the slice's timer (a planned relink that finds a new deadline and
  defers again) is not covered. It needs the flow to be reopened in the few
  cycles between the walk's plan and its relink; no short stimulus hits it.
- With random register initialization before reset, two RTL assertions (free
  ring and descriptor queue) fire at 1 ns, before reset. They need a disable
  term for reset, which is an RTL change after the freeze.
- Non-IP bypass traffic all goes to slice 0, flow 0, and one full steering
  queue holds ingress for every slice.
- The slice's descriptor ready depends on the partner slice's valid through two
  gates in the first merge stage, and so crosses the slice boundary twice. A
  development run of flat timing on placed netlists put it at -16.7 ps.
- The four-state Icarus run simulates a mechanical rewrite of the timer unit,
  because Icarus cannot compile one of its constructs, and it reads two
  internal nets (the slice gate enables and gated clocks) to see the power-on
  hazard of the gates, which the ports cannot show.
- The routed slice is at 45.8% utilization against the 53% target. The 53%
  outline is proposed from a global-route trial and not yet signed off.
- The slice's hold slack at FF is +2.0 ps alone. Flat timing can read hold
  inside a block a few picoseconds worse than the block alone.
- The ECO stage only swaps threshold voltages. Rebuffering on a routed database
  stopped with RSZ-0074, and rerouting changed nets rerouted the whole slice.
- The top's clock tree is slow and wide. It reaches the top's registers at 551
  to 734 ps at SS and the slices' at 588 to 621 ps (mean), 182 ps of spread
  over all registers, with a clock-pin slew of 167 ps at TT against 60 ps. Hold
  repair added 6,149 buffers, and flat timing still misses hold in both modes.
  The top needs the planned trunk along the spine (run record "top route").
- The top has no full sign-off run yet. Its own timing on extracted wires
  misses setup by 36.9 ps and hold by 10.6 ps, and a few data nets exceed the
  slew limit.
- The power ratios (idle and partial load against full load) and the IR map at
  1.25 times peak have no script yet.
