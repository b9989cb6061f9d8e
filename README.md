# nzc: Nyquist-zone converter channel

`nzc` is one channel of the complex-to-real Nyquist-zone converter of a four-channel
RF-sampling DAC, in ASAP7 at 1.0 GHz. Each core clock cycle it takes four complex
16-bit samples, delays them by a programmed 0 to 255 cycles in four SRAMs,
interpolates by two with a fixed half-band filter, mixes by +fs/4 or -fs/4, and
filters the 8 GS/s real result with a programmable 23-tap symmetric FIR that is
split into eight placed tiles (`nzc_tile`), one per output phase. Control is
AXI4-Lite. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, and the integration notes are `doc/integration.rst`.

<img src="runs/nzc_eco_routed.png" alt="routed top" width="300">

The routed top of release 1.2: the L outline with the notch at the south-east, eight
tiles on the 12 um channel grid, and the hub with the four SRAMs and the top's own logic.

## Current release: 1.2

Release 1.2 is built from commit aca0d55 (`runs/release_1_2.rst`). It is release 1.1
(`runs/release_1_1.rst`) with ECO 1, the output-format bit FMT (CTRL[1], STATUS[1], ID
version 2), made as a late change on release 1.1's routed top (`runs/eco_01.rst`).
`signoff` gave SIGNOFF PASS at all three levels, and again under `--release`:
`nzc_tile` (26 checks, 27 under `--release`), `nzc` (release 1.1's top, 28 and 29) and
`nzc_eco` (the top after the ECO, 29 and 30, with `[frozen]` and the ECO's goals). Every
own check of `make signoff` passed, and `make handoff` read back both tops' views with no
failure. That run was made in release 1.1's build folder, not from an empty one
(`runs/release_1_2.rst`).

Every figure in the two tables is from the release 1.2 run. Top figures rest on the
SRAM's typical-only view, so they are estimates.

| target | limit | tile (`nzc_tile`) | top 1.1 (`nzc`) | top 1.2 (`nzc_eco`) |
|---|---|---|---|---|
| throughput | 100% | 100% | 100% | 100% |
| latency | tile 10, top 20 + D | 7 | 16 + D | 16 + D |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| coverage, lines and branches | 90% | 100% | 100% | 100% |
| cells | tile about 24,000, top about 16,000 own | 21,738 logic cells (24,005 synthesized) | 20,247 logic cells (21,433 synthesized) | 27,682 placed cells, 48 added by the ECO |
| setup WNS at SS, routed | 0 ps or better | +82.3 ps | +20.1 ps | +16.7 ps |
| hold WNS, routed | 0 ps or better | +22.5 ps (FF) | +4.0 ps (FF) | +3.6 ps (FF) |
| clock-pin slew at TT | 60 ps | 26.6 ps | 25.5 ps | 25.6 ps |
| every clock-tree pin at TT (own check) | 60 ps | | 52.7 ps, 5,433 pins | 52.7 ps, 5,444 pins |
| port skew at SS | 50 ps (clk) | 9.1 ps | 28.6 ps | 28.5 ps |
| flat timing, all eight tiles | setup, hold and port skew met | | met | met (setup +16.74 ps SS, hold +4.81 ps FF) |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met |
| static IR drop | tile 0.5%, top 2.5% | 0.403% | 2.07% | 2.07% |
| power on the workload | | 12.74 mW | 156.5 mW, tiles and SRAMs included | 156.6 mW |
| DRC, LVS | clean | clean | clean | clean |
| die area (goal) | tile 6,100 um2, top 100,000 um2 | 6,017 um2 | 98,259 um2 | 98,259 um2 |
| ECO: cells moved, removed; added; nets rerouted | 0, 0; tens; hundreds at most | | | 0, 0 (61 fill under new cells); 48; 266 |
| notch share, channels | about 25%, at most 12 um | | 23.0%, 11.90 to 12.00 um | unchanged |

Vt shares and TT leakage of the delivered databases (`scripts/vt_report.py`; fill,
decap, taps and macros not counted; the four SRAMs add 515.6 uW from their typical-only
view):

| level | cells counted | RVT | LVT | SLVT | TT leakage |
|---|---|---|---|---|---|
| `nzc_tile` | 25,352 | 99.6% | 0.1% | 0.3% | 3.06 uW |
| `nzc` 1.1 | 27,634 | 98.2% | 1.2% | 0.5% | 4.99 uW |
| `nzc_eco` 1.2 | 27,682 | 98.2% | 1.2% | 0.5% | 5.00 uW |

## Release 1.3 on main: not signed off

Main holds the changes for release 1.3, and none of its five release runs has given a
release yet (`runs/release_1_3.rst`). Each was one `make signoff` of one commit from an
empty build folder. Nothing below is signed off as a release, and the tables above stay
release 1.2's.

The fifth run, of commit 5a1c365, passed `signoff` at `nzc_tile` (26 checks, 27 under
`--release`) and at `nzc` (28 and 29), and every own check of both levels: flat timing
met in all four sessions (`clk` port skew +37.8 ps at SS against 50), every clock-tree
pin within 41.9 ps at TT, scan shift through 22,803 flops, functional proofs, spare
cells, Vt reports, and the top's views within 0.28 ps of flat timing at every channel
port. It failed because the kernel ended ECO 1's round for lack of memory, as the run
had put the round beside the top's sign-off; commit e943fe9 orders them. The round,
made again by hand in the same folder, passed its guard (setup +20.05 to +2.75 ps at SS)
and `signoff` passed at `nzc_eco` on its top (29 checks): 50 cells added, 187 nets
rerouted, hold +11.37 ps at FF, 156.7 mW, 28,073 placed cells. The third and fourth
runs, of commit b688c1f, were stopped by restarts of the machine, and the first two
failed in ECO 1's round before its fixes. Every run rebuilt the tile and the top bit for
bit. A sixth run of main, by `make release`, is the next step.

What the release runs showed besides:
- The tile came out bit for bit as release 1.1's in every run (the same SHA-256 of both
  final netlists), with its figures.
- The top carries 224 RVT spare cells in 14 clusters (0.81% of its 27,799 other own
  cells), held to their places, masters, ties and supplies (`make spare-cells`, and the
  five planted faults reported). `nzc` signed off with them in the fifth run: setup
  +20.05 ps at SS, hold +11.20 ps at FF, `clk` port skew 38.5 ps, IR drop 2.07%,
  156.7 mW, 28,023 placed cells, 98.1/1.2/0.7% RVT/LVT/SLVT.
- The top's views read back with every channel port between 0.28 ps pessimistic and
  0.12 ps optimistic against flat timing at SS and FF in both modes in the fifth run
  (release 1.2's views read up to 70.7 ps optimistic); the hand-off check fails above
  2 ps (`runs/views_ports_01.rst`).
- The top's own setup at every tile input in the functional mode reads 1.3 ps or more
  pessimistic against flat timing (release 1.2: up to 18.7 ps optimistic), from the tile
  views' derated tables (`runs/tile_views_01.rst`).
- ECO 1's SLVERR commit is stated as a known defect and covered by a model test and the
  bench case `eco_slverr_commit`; mutant draws of seeds 2 to 12 were made on the final
  bench, and their survivors got cases where the interface allows one (the benches'
  SRAM model and the tile's commit case); the patched documents go into the ECO's
  hand-off folder (`runs/eco_01_followup.rst`).
- CI runs its checks side by side (`runs/ci_01.rst`): a clean-clone run of `.ci/run` with
  an empty HOME passed 15 checks in 818 s at commit 78dcd3e, and in 1,146 s at commit
  6c89294 beside the fifth release run at the lowest priority.

## Status

The RTL of both levels is frozen at commit 31494e3 (`runs/rtl_freeze.rst`). The
output-format change of release 1.2 is a patch in `eco/`, applied to a copy, so the
released files stay as they are. Release 1.2's documents (specification, interface,
integration notes) are the patched copies, which `make handoff` writes into the ECO's
hand-off folder.

Closed in release 1.2:
- specification, interface, design review and integration notes (`doc/`);
- NumPy model, cycle exact at the ports, and the vectors of every bench run;
- full RTL of both levels with TAPS = 23, frozen; benches at both levels and on the
  patched copy with every drawn mutant caught and full line and branch coverage;
- `nzc_tile`, `nzc` and `nzc_eco` signed off, with their leakage recovery delivered;
- the clock trees (every clock-tree pin within 60 ps at TT, `make clock-slew`), the
  read-data select, the feeder's repeaters and the tile pins' 80 ps edge;
- hold at the tile pins, the test ports' setup-only false paths (proved by
  `make func-proof-tile` and `make func-proof-top`), the top's clock tree paths in its
  Liberty;
- the hand-off with a self-contained SDC per level and mode, read back in a fresh
  session;
- ECO 1 with its own sign-off, goals and own checks, the fill check among them.

Open:
- Release 1.3 is not signed off (`runs/release_1_3.rst`, `signoff/pending`): no single
  `make signoff` has yet signed off all three levels. In the fifth run every step passed
  but ECO 1's round, which the kernel ended for lack of memory; made again by hand in
  the same folder, the round passed its guard and `nzc_eco` passed `signoff`.
  - The long clock nets' widths, 72 nm on M4 and M5 and 96 nm on M6 and M7, are odd
    multiples of the minimum, as the deck asks, but not in the technology LEF's width
    tables (24, 120 and 216 nm on M4); the router does not hold rules to those tables.
  - ECO 1's setup margin on the new top is thin: +2.75 ps at SS after the round, on a
    released address-decode path into a coefficient clock gate.
  - ECO 1's round takes the non-default rules off, so a wide clock net that its router
    takes up is rerouted at the default width there (clock slew on the fifth run's ECO
    top 41.88 ps at TT, 41.88 ps before the round).
- With 20 fF on the outputs, `scan_out[26]` hold reads 2.17 ps optimistic at SS against
  flat timing (release 1.2's databases); the views are calibrated in the view session
  against flat timing, so the hand-off check at the SDC's drivers confirms the
  calibration rather than judging it afresh. Writing them takes about 38 minutes a
  folder.
- Own against flat timing at the tile pins (`make flat-timing`): the tile pins' output
  hold at `scan_out` and, in the shift mode, the input setup at `scan_in` come from the
  register that the port budgets count from, which flat timing picks among every register
  of the channel: up to 9.5 ps and 10.2 ps optimistic at FF in the second release run
  (30.8 and 35.3 ps in the first); output setup at `lane_data[13]` reads up to 0.9 ps
  optimistic.
- Sign-off's data slew at SS read 319.8 ps against 320 at `place6993/A` in the first
  release run, 316.1 ps at `place7077/A` in the second.
- ECO 1: a COMMIT answered with SLVERR can still change FMT, which the patched interface
  states as a known defect of the ECO's logic, left for a later ECO on the spare cells;
  FMT clears only when both resets overlap; of the survivors of the extra mutant draws
  in the released logic, three of the delay buffer's four now fail in the benches' SRAM
  model and the tile's three in the tile's own bench, and the rest have no case that the
  top's interface allows (`runs/eco_01_followup.rst`); the four-state check runs on
  the patched RTL, not on the ECO netlist.
- Spare cells: no `axi_clk` spare flop and no cluster at the hub's south or west edge,
  no list of used spares that `make spare-cells` would exempt, congestion at the clusters
  not measured, and a resized spare flop not among the planted faults (design review S-8
  to S-16).
- The tile's own raw views from `make tile-views` are optimistic (up to 35 ps of setup at
  SS) and feed nothing; the views that the top and the hand-off use are written by
  `flow/nzc/tile_views.tcl`.
- The clock trim has no refeed move, so a late tile pin whose stage shares its driver is
  met by aiming the other tiles later (the first release run's port-skew miss).

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`, default `/opt/orfs/flow`),
OpenSTA (`sta`), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants and coverage at both levels and on the patched copy of release 1.2, the ECO guard's comparison on its test cases, four-state check, each level through placement with `signoff --early`, floorplan checks, spare-cell check and its planted faults |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-eco`, `make top-eco` | each level to GDS with its leakage recovery |
| `make signoff` | every level to GDS, then `signoff` at each level and the project's own checks, and the ECO round, `signoff` of `nzc_eco` and the own checks on its top, in four chains side by side; every step runs, and it fails if any failed or left no result |
| `make release` | `make signoff` with `signoff run --release` at each level, which compares the figures with `runs/signoff.csv` of the commit, and the hand-off of both tops beside the sign-off; run in a fresh clone with an empty build folder |
| `make handoff` | hand-off views of both levels with a manifest and each level's SDC per mode, read back in a fresh session: release 1.1's top in `build/handoff`, the ECO's top and the patched documents in `build/handoff_eco` |
| `make flat-timing`, `make eco-flat-timing` | the top with all eight tiles, flat, at SS and FF in both modes, and the top's own slack at the tile pins against it |
| `make clock-slew` | slew at every pin of the top's clock trees at TT against 60 ps, on sign-off's SPEF |
| `make func-proof-tile`, `make func-proof-top` | the workload on each final netlist with `scan_in` random, and the run with `scan_en` random that must fail |
| `make spare-cells`, `make spare-cells-fault` | the spare cells held to their places, masters and ties, and the check on a copy with planted faults |
| `make eco-source`, `make function-eco` | the patched copy of the sources for release 1.2, and its model tests, bench, mutants and coverage |
| `make eco-synth`, `make eco-top`, `make eco-checks` | the patched top synthesised, the ECO round on the routed top with its timing guard, and the own checks on the ECO's top |
| `python3 scripts/integration_figures.py build RUN` | regenerates `doc/integration_figures.rst` from a build folder after `make signoff` and `make handoff` |

`.ci/run` installs what the checks need and runs `make ci`. `make ci` runs its checks
four at a time (`CI_JOBS`) within 15 threads, writes each check's output to
`build/ci/logs/CHECK.log`, prints a line as each ends with the end of the log of any
that failed, and fails once all have ended if any check failed or was skipped. The
build folder is `build/`.
