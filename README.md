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
`lro_top`, which places it eight times. The block is **not signed off**. Both
levels are synthesized, placed and scan-stitched; the slice has a clock tree
and a global route, and nothing is detail-routed yet. What is open is
listed in `signoff/pending`.

![Placed top level, trial placement](runs/lro_top_place.png)

## Targets and measured results

Figures come from the commit and run named in each row. Run records are in
`runs/`. A placed figure has ideal clocks and estimated wires, so it is not a
sign-off figure.

| target | limit | measured | commit, run |
|---|---|---|---|
| clock `clk_core` at SS | 1.000 ns, WNS >= 0 | slice +17.1 ps, top +25.7 ps WNS after detailed placement (not routed) | 20593bf, trial placement |
| placed timing within 5% of the period | WNS >= -50 ps | met at both levels | 20593bf, trial placement |
| bank loop (SRAM read to SRAM write data) | 1.000 ns | +19.8 ps slack, 17 cells | 20593bf, trial placement |
| bank enables and addresses | 1.000 ns | +37.4 ps slack | 20593bf, trial placement |
| whole-slice gate enable (`status_busy` to ICG) | 1.000 ns | +668 ps slack with ideal clocks; the slice's clock tree will take most of it | 20593bf, trial placement |
| headers accepted | at least 1000 per kcycle | 1000 | 374ceff, `+test=workload` in `make test` |
| inserts into one slice | at least 500 per kcycle | 500 | 374ceff, `+test=single_slice` in `make test` |
| closing-header latency | at most 14 cycles | 13 | 374ceff, `+test=latency` in `make test` |
| cells, 8 slices and top | about 214,000 | 180,800 (slice 17,644, top 38,903) | 20593bf, trial placement synthesis |
| slice utilization | 53% routed | 46.3% placed | 20593bf, trial placement |
| top outline | 2:1, two rows of four, channels at most 12 um | 538.92 x 269.46 um, channels 10.8 um (11.9 um at the north edge) | 20593bf, trial placement |
| keep-out | 40 x 40 um at the northeast corner | placement and M1-M7 routing blockage, no cell or pin inside | 20593bf, trial placement |
| SLVT share | at most 25% of cells | slice 0.4%, top 0.0% | 20593bf, trial placement |
| mutants, main draw | at least 85% | top 90% (27 of 30), slice 96.7% (29 of 30) | 374ceff, `make test` from a clean clone |
| mutants, control draw | at least 70% | top 80% (16 of 20), slice 95% (19 of 20) | 374ceff, `make test` from a clean clone |
| RTL line and branch coverage | 90% | slice 98.3% lines, 98.4% branches | 20593bf, `signoff run --only coverage` on `lro_slice` |
| full scan, chains apart by clock | every flop but the reset synchronizers | slice 2 chains of 1,702; top 3 chains of 12,846 through the slices and one `clk_ref` chain of 11; shift simulation passes at both levels | 3736954, scan record |
| slice clock tree at SS | insertion within 350 ps, clock-pin slew at TT within 60 ps | insertion 247 to 300 ps, skew 53 ps; slew 28 ps at TT | 783a184, slice clock tree record |
| slice after global route | WNS >= 0, overflow 0 | WNS -37.5 ps on clock-gate enables, hold +1.0 ps at FF, overflow 0 | 783a184, slice clock tree record |
| routing, DRC, LVS, power ratios, IR, shift-mode timing | see the specification | not measured yet: the slice's detailed route did not finish | |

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
| `make test` | the test command (about 12 minutes on 15 cores; the bench's twelve runs take about 22 s): lock, design, bench and mutants on both levels, the four-state reset run, the slice's scan shift simulation (and its failure on swapped scan inputs), the slice flow through global placement with its CI checks, the floorplan check (and its failure on a flipped bank), `signoff run --early` on both levels |
| `make place LEVEL=lro_slice` | synthesis, floorplan, global and detailed placement of the slice |
| `make abstract` | the slice's abstract LEF and SS, TT and FF timing models for the top |
| `make place LEVEL=lro_top` | the same for the top, with the slice as a macro |
| `make picture LEVEL=...` | a picture of the placed level |
| `make four-state` | the four-state reset simulation of the top in Icarus Verilog |
| `make ci-place LEVEL=lro_slice` | the slice through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |

Keep `NUM_THREADS` fixed (default 8): runs repeat exactly only at one thread
count. `build/` holds every result and can be a link to a cache folder. Each
stage reruns when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` records, skid buffer and wrappers of SRAMs, clock gates and synchronizers; `slice/`; `top/` |
| `models/` | behavioural model of `fakeram7_64x28`, which the kit ships without one |
| `tb/` | the reference model and the self-checking top-level testbench; `runs.txt` lists its runs |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; locked limits; `pending` |
| `scripts/` | the test command and the floorplan check |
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
- Non-IP bypass traffic all goes to slice 0, flow 0, and one full steering
  queue holds ingress for every slice.
- The slice's descriptor ready depends on the partner slice's valid through two
  gates in the first merge stage. Only the top's timing with the slice views
  (and, later, flat timing) covers that path.
- The four-state Icarus run simulates a mechanical rewrite of the timer unit,
  because Icarus cannot compile one of its constructs, and it reads two
  internal nets (the slice gate enables and gated clocks) to see the power-on
  hazard of the gates, which the ports cannot show.
- The slice's port band is too full to route: detailed routing left 8,571
  violations after its first pass. The floorplan needs a taller port band or
  rows in the southern channels before routing is tried again.
- The top's clock tree and routing, every layout sign-off check, the power
  ratios, IR and flat timing are not done yet. The top has not been placed
  again since its scan ports moved to their own clock.
