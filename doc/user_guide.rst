=======================
Lovebird-LRO user guide
=======================

The repository builds both levels from RTL to GDS with Yosys and OpenROAD,
driven by ``make``, and signs them off with the installed ``signoff``
command. You need the tools installed on the build machine: ``signoff`` (the
project's sign-off, which the repository does not copy or wrap), Yosys with
``read_slang``, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3. The ASAP7 platform of OpenROAD-flow-scripts is read where it is
installed (``FLOW_HOME``, default ``/opt/orfs/flow``), and nothing of the kit
is copied into the repository.


Building
========

Every result goes to ``build/``, which can be a link to a cache folder. Each
stage writes its database and reruns when the content of its inputs changes,
not their dates, so a fresh checkout over an old ``build/`` reruns only the
stages whose scripts, settings or inputs differ.

Keep ``NUM_THREADS`` fixed (default 8). Runs repeat exactly only at one
thread count, and the thread count is part of each stage's inputs, so a
different value reruns the flow from global placement. Two builds from one
commit at one thread count give the same stage digests
(``build/LEVEL/reports/STAGE_digest.txt``).

``signoff run signoff/lro_slice.toml`` and ``signoff run
signoff/lro_top.toml`` are the sign-off. Run the slice first, because the
top's ``levels`` check reads the slice's run in ``build/signoff/lro_slice``.
An early run of the top before the slice is routed takes ``-D
slice_views=abstract``. Give a run with ``--only`` a folder of its own with
``--out``, since every run empties its folder first.


Commands
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make test``
     - the test command (12 minutes on 15 cores at commit dd0ce6d; the bench's twelve runs take about 30 s): lock, design, bench, mutants and coverage on both levels, the four-state reset run, the slice's scan shift simulation (and its failure on swapped scan inputs), the slice flow through global placement with its CI checks, the floorplan check (and its failures on a flipped bank and on too many SLVT cells), ``signoff run --early`` on both levels
   * - ``make place LEVEL=lro_slice``
     - synthesis, floorplan, global and detailed placement of the slice
   * - ``make gds LEVEL=lro_slice``
     - the slice through clock tree, global and detailed route, the ECO, fill and GDS
   * - ``make views``
     - the routed slice's LEF and SS, TT and FF timing models, one OpenROAD session a corner
   * - ``make abstract``
     - the placed slice's abstract and timing models, which the top's placement reads
   * - ``make gds LEVEL=lro_top``
     - the same for the top, with the slice as a macro (placement on the abstract, clock tree and later on the routed views)
   * - ``make eco LEVEL=...``
     - the routed ECO: threshold-voltage swaps on failing paths with the wires unchanged, then delay cells for any hold miss on the extracted wires, placed beside the routed cells and routed; at the top, flat timing at FF in both modes first lists the top's endpoints below the ECO margin, whose hold cells go to a slower threshold voltage (or, failing that, get delay cells) until the top's own slack has risen by the flat miss (logs and lists in ``build/lro_top/eco_flat/``)
   * - ``make clock-report LEVEL=...``
     - insertion delay, skew and clock-pin slew at SS, TT and FF (``CLOCK_STAGE=cts`` for the tree stage)
   * - ``make flat-timing``
     - the top with every slice flat in sta, from both levels' netlists and parasitics, func and shift at SS and FF
   * - ``make layout-checks``
     - the floorplan check on both routed databases: utilization, channels, keep-out, pin sides, orientation, layers, SLVT share
   * - ``make bump-sources``
     - the bumps' feed points for the top's IR analysis, written to ``signoff/lro_top.bumps.toml``
   * - ``make picture LEVEL=...``, ``make runs-route-pictures``
     - pictures of the placed and routed levels
   * - ``make four-state``
     - the four-state reset simulation of the top in Icarus Verilog
   * - ``make power-ratio``
     - idle and partial-load power against full load on both routed netlists at TT, with each window's activity from the bench's power run (about 7 minutes); ``make power-ratio-selftest`` feeds the check spoiled reports of the last run
   * - ``make power-windows``
     - standard-cell and SRAM power at TT over the whole workload run, its mass-expiry window and the power run's full-load window, one method for all three; fails unless the window is the highest
   * - ``make cell-counts``
     - the routed cells of both levels by origin (logic, hold, clock tree, repair), fill and taps left out, against the cell budget, cross-checked with the flow's logs
   * - ``make hold-cells LEVEL=...``
     - the level's hold cells sorted by the endpoint that they serve, with each class's worst and median hold slack at FF with and without them and a histogram of the slack without them; fails above 2,500 hold cells at the top or 900 in the slice
   * - ``make hold-shift LEVEL=...``
     - every endpoint's hold slack at FF at the tree stage, at global route, on the flow's routed extraction and on the sign-off run's, and the move of each class of endpoint between them; it reads the level's sign-off run
   * - ``make ir-map``
     - maps of IR drop at 1.25 times the workload window's power for each level and rail, from the sign-off run's voltage files, judged against 3%; ``make ir-map-selftest`` is its check on small spoiled cases
   * - ``make reset-bypass``
     - the proof of the shift-mode reset exception on the top's netlist, and its failure in functional mode
   * - ``make signoff``
     - from an empty ``build/``: both levels to GDS with the routed ECO, their views, ``signoff run`` on the slice and then the top, the scan shift through every chain of both routed netlists, the four-state run, flat timing, the layout checks, the power ratios, the power windows, the cell counts, the hold-cell classes and hold moves of both levels and the IR map, with one summary of verdicts and figures; ``RECORD=1`` passes ``--record`` and ``RELEASE=1`` passes ``--release`` to both sign-off runs; signoff refuses the two together, and so does ``make signoff``. The slice's sign-off run (six jobs) runs beside the top's build, and the top's (ten jobs) beside the own checks. From a clean clone at 33f8809 it took 3 h 55 min on the 15-core build machine at eight threads (run "release 1.1"), with a second build of both levels beside it to GDS; run "release 1.0.1" took 3 h 41 min with another build of the top beside it for its first 75 minutes, and run "release 1.0" 3 h 17 min alone
   * - ``make handoff``
     - GDS, LEF, SS/TT/FF Liberty (a session a corner), netlist, SPEF and SDC of both levels in ``build/handoff/`` with a manifest of names, sizes and commit
   * - ``make scan-shift LEVEL=... SCAN_STAGE=final``
     - the scan shift simulation through every chain of a routed netlist
   * - ``make ci-place LEVEL=lro_slice``
     - the slice through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply


Folders
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog: ``common/`` records, skid buffer and wrappers of SRAMs, clock gates and synchronizers; ``slice/``; ``top/``
   * - ``models/``
     - behavioural model of ``fakeram7_64x28``, which the kit ships without one
   * - ``tb/``
     - the reference model and the self-checking top-level testbench; ``runs.txt`` lists its runs
   * - ``constraints/``
     - SDC for each level and mode
   * - ``flow/``
     - Yosys and OpenROAD scripts, one per stage, with per-level settings
   * - ``designs/``, ``signoff/``
     - design descriptions and sign-off configurations; locked limits; ``pending``
   * - ``scripts/``
     - the test command, the floorplan check, scan shift, four-state run, clock report, flat timing, bump feed points, power ratios and windows, routed cell counts, hold-cell classes, hold moves and the release run (``signoff_all.sh``)
   * - ``doc/``
     - specification, interface, design review, power, integration and this guide
   * - ``runs/``
     - run table, run records and layout pictures
