# nzc: Nyquist-zone converter channel

`nzc` is one channel of the complex-to-real Nyquist-zone converter of a four-channel
RF-sampling DAC, in ASAP7 at 1.0 GHz. Each core clock cycle it takes four complex
16-bit samples, delays them by a programmed 0 to 255 cycles in four SRAMs,
interpolates by two with a fixed half-band filter, mixes by +fs/4 or -fs/4, and
filters the 8 GS/s real result with a programmable 23-tap symmetric FIR that is
split into eight placed tiles (`nzc_tile`), one per output phase. Control is
AXI4-Lite. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`.

<img src="runs/nzc_eco_routed.png" alt="routed top" width="300">

The routed top of release 1.2: release 1.1's top after its output-format ECO, the L
outline with the notch at the south-east, eight tiles on the 12 um channel grid, and the
hub with the four SRAMs and the top's own logic.

## Release 1.2

Release 1.2 is built from commit aca0d55 (`runs/release_1_2.rst`). It adds the output-format
bit FMT (CTRL[1], STATUS[1], ID version 2, 0x4E5A0217): with FMT = 1, bit 15 of each of
the eight samples on `out_data` is inverted (offset binary) for a revision-2 DAC core.
It is made as a chip team makes a late change to a signed-off block, as an ECO on
release 1.1's routed top (`runs/eco_01.rst`); the tile, its views and its GDS are
release 1.1's. All three levels are signed off:

- `nzc_tile`: SIGNOFF PASS, 26 checks (27 under `signoff run --release`).
- `nzc` (release 1.1's top): SIGNOFF PASS, 28 checks (29 under `--release`).
- `nzc_eco` (the top after the ECO): SIGNOFF PASS, 29 checks (30 under
  `--release`), with `[frozen]` (ports, pins, pin order, outline, placement, M8 and
  M9 wires kept from release 1.1's database) and the goals met: 48 cells added
  (bounds 1 to 60), none moved, none removed but fill, 266 nets rerouted (at most 300).
- Every own check of `make signoff` passed on both tops: four-state check, scan shift
  through every chain, the functional test-port proof, Vt and leakage reports, flat
  timing in all four sessions, clock-tree slew, and on the ECO's top the fill check.
- `make handoff` wrote and read back the views of release 1.1's top (`build/handoff`)
  and of the ECO's top (`build/handoff_eco`), with no failure.

What the ECO changed: eleven new flops (shadow and active FMT, an eight-stage delay that
lines the format up with the first word of new coefficients, and the output format
register) and their logic, 48 cells in all, on the sites of 61 fill cells; 39 nets
touched and 266 nets rerouted in all; no start cell moved, and none removed but that
fill. The inversion sits
between the output register and the `out_data` pins. Setup at SS went from +20.1 to
+16.7 ps and hold at FF from +4.0 to +3.6 ps.

The RTL, model, bench and document changes are patches in `eco/`, which `make eco-source`
applies to a copy under `build/nzc_eco/source`; the released files are unchanged, so the
same `make signoff` still builds and signs off release 1.1 before it applies the ECO.
The documents of release 1.2 (specification, interface, integration notes) are the
patched copies in `build/nzc_eco/source/doc`.

`make signoff` ran in the clone in which release 1.1 was built, moved to commit aca0d55
with the ECO's outputs removed, and exited 0 in 7,610 s. Stages are keyed on the content
of their inputs, and none of the tile's or the released top's inputs changed, so both
levels' databases were kept; every sign-off and own check ran again, and the ECO was
applied from its patched copy on. The integration notes are `doc/integration.rst`, with
release 1.1's run tables.

## Release 1.1

Release 1.1 is built from commit 5c5da73 (`runs/release_1_1.rst`): `nzc_tile` and `nzc`
signed off, every own check passed, hand-off read back. Release 1.0 (commit a59fbf7,
`runs/release_1_0.rst`) left the top open on seven slew pins; release 1.1 fixed them at
their cause, corrected the top's Liberty and the tile views' hold, and added the
clock-tree slew check (`runs/top_route_06.rst` to `runs/top_route_10.rst`).

## Targets and results

Every figure is from the release 1.2 run (commit aca0d55) unless the last column names
another; `nzc` 1.1 is release 1.1's top, signed off again in that run, and `nzc_eco` 1.2
the top after ECO 1. Top figures rest on the SRAM's typical-only view, so they are
estimates.

| target | limit | tile (`nzc_tile`) | top 1.1 (`nzc`) | top 1.2 (`nzc_eco`) | run |
|---|---|---|---|---|---|
| throughput | 100% | 100% | 100% | 100% | release 1.2 (bench) |
| latency | tile 10, top 20 + D | 7 | 16 + D | 16 + D | release 1.2 (bench) |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | release 1.2 |
| coverage, lines and branches | 90% | 100% | 100% | 100% | release 1.2 |
| cells | tile about 24,000, top about 16,000 own | 21,738 logic cells (24,005 synthesized) | 20,247 logic cells (21,433 synthesized) | 27,682 placed cells, 48 added by the ECO | release 1.2 |
| setup WNS at SS, routed | 0 ps or better | +82.3 ps | +20.1 ps | +16.7 ps | release 1.2 |
| hold WNS, routed | 0 ps or better | +22.5 ps (FF) | +4.0 ps (FF) | +3.6 ps (FF) | release 1.2 |
| clock-pin slew at TT | 60 ps | 26.6 ps | 25.5 ps | 25.6 ps | release 1.2 |
| every clock-tree pin at TT (own check) | 60 ps | | 52.7 ps, 5,433 pins | 52.7 ps, 5,444 pins | release 1.2 (`make clock-slew`, `make eco-clock-slew`) |
| port skew at SS | 50 ps (clk) | 9.1 ps | 28.6 ps | 28.5 ps | release 1.2 |
| flat timing, all eight tiles | setup, hold and port skew met | | met | met, see below | release 1.2 (`make flat-timing`, `make eco-flat-timing`) |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met | release 1.2 |
| static IR drop | tile 0.5%, top 2.5% | 0.403% | 2.07% | 2.07% | release 1.2 |
| power on the workload | | 12.74 mW | 156.5 mW, tiles and SRAMs included | 156.6 mW | release 1.2 |
| DRC, LVS | clean | clean | clean | clean | release 1.2 |
| die area (goal) | tile 6,100 um2, top 100,000 um2 | 6,017 um2 | 98,259 um2 | 98,259 um2 | release 1.2 |
| Vt shares, delivered | SLVT at most 35%, RVT at least 30% | SLVT 0.3%, RVT 99.6% | SLVT 0.5%, RVT 98.2% | SLVT 0.5%, RVT 98.2% | release 1.2 (`make vt-report-*`, `make eco-vt-report`) |
| ECO: cells moved, removed; added; nets rerouted | 0, 0; tens; hundreds at most | | | 0, 0 (61 fill under new cells); 48; 266 | release 1.2 (goals, `make eco-fill-check`) |
| notch share | about 25% | | 23.0% | 23.0% | floorplan of route 4, unchanged since |
| channels | at most 12 um | | 11.90 to 12.00 um | 11.90 to 12.00 um | floorplan of route 4, unchanged since |

Flat timing of the ECO's top in the release 1.2 run (`make eco-flat-timing`: both
levels' final netlists and sign-off's SPEF, one session a corner and mode, every
register of the channel); release 1.1's top read the same as in its release record
(+20.14 ps setup at SS, +4.84 ps hold at FF):

| mode | corner | setup WNS | hold WNS | clk port skew (limit) |
|---|---|---|---|---|
| func | SS | +16.74 ps | +17.91 ps | -44.45 ps (50) |
| func | FF | +307.86 ps | +4.81 ps | -34.31 ps (50) |
| shift | SS | +779.16 ps | +17.91 ps | -44.45 ps (500) |
| shift | FF | +888.92 ps | +4.81 ps | -34.31 ps (500) |

The top's own slack at the tile pins against the flat slack of the same pins (positive
where the top's own run is optimistic), on the ECO's top: input hold -1.8 ps at worst
at SS and -3.2 ps at FF, output setup +1.2 ps, input setup +18.7 ps (the views' setup
constraints carry no derate), output hold +15.6 ps at SS and +19.9 ps at FF on the
tiles' `scan_out` pins, whose port budget the top's own run counts from the mean over
the top's registers and flat timing from the mean over every register of the channel.
Release 1.1's top read within 1.4 ps of these.

Vt shares and TT leakage from the release 1.2 run (`scripts/vt_report.py`; fill, decap,
taps and macros not counted; the top's own cells only, the four SRAMs adding 515.6 uW
from their typical-only view):

| level | cells counted | RVT | LVT | SLVT | TT leakage |
|---|---|---|---|---|---|
| `nzc_tile`, routed | 25,352 | 96.6% | 3.1% | 0.3% | 3.75 uW |
| `nzc_tile`, after leakage recovery (delivered) | 25,352 | 99.6% | 0.1% | 0.3% | 3.06 uW |
| `nzc` 1.1, routed | 27,634 | 71.3% | 16.4% | 12.3% | 42.18 uW |
| `nzc` 1.1, after leakage recovery (delivered in release 1.1) | 27,634 | 98.2% | 1.2% | 0.5% | 4.99 uW |
| `nzc_eco` 1.2, after ECO 1 (delivered) | 27,682 | 98.2% | 1.2% | 0.5% | 5.00 uW |

## Status

RTL freeze: the RTL of release 1.1 is frozen at commit 31494e3 (`runs/rtl_freeze.rst`).
The output-format change of release 1.2 is a patch in `eco/`, applied to a copy, so the
released files stay as they are.

Closed:
- specification, interface, design review and integration notes (`doc/`), with the
  run-dependent figures of the integration notes generated from the release build by
  `scripts/integration_figures.py`;
- NumPy model, cycle exact at the ports, and the vectors of every bench run;
- full RTL of both levels with TAPS = 23, frozen; benches at both levels with every
  drawn mutant caught and full line and branch coverage;
- `nzc_tile` and `nzc` signed off (SIGNOFF PASS, and PASS under `--release`), with
  their leakage recovery delivered;
- the read-data select of 108 loads, split by the flow's fanout limit of 32 into a tree
  of 17 nets (199.4 ps at SS and 93.4 ps at FF against 320 in release 1.1), and the
  feeder's last wire, repaired to 60 ps at the tile data pins (57.0 ps at SS at worst
  against the views' 80 ps);
- the clock trees: SRAM clock pins on buffers of their own, long tree nets repeated, a
  buffer at each clock port, every one of the 5,433 clock-tree pins within 60 ps at TT
  (`make clock-slew`, 52.7 ps at worst);
- the top's Liberty: clock tree paths from the latency with the tiles' trees, no output
  load counted twice, and a read-back that fails on a min_clock_tree_path above the
  max or more than 5 ps off the routed insertion delay;
- hold at the tile pins: the tile views carry derated hold checks and an early
  clock-to-output arc, and the top's own input hold reads within 3.2 ps of flat timing,
  on the pessimistic side;
- the test ports in the functional mode: setup-only false paths at both levels, proved
  by the workload on each final netlist with `scan_in` random and `scan_en` at 0
  (`make func-proof-tile`, `make func-proof-top`);
- tile views with setup from an 80 ps edge, hold from a 10 ps edge and an 80 ps
  max_transition on every data pin;
- the hand-off (`make handoff`) with a self-contained SDC per level and mode besides the
  project's own, read back in a fresh session;
- the top's own checks in `make signoff`: four-state check, scan shift through every
  chain of both final netlists, the functional test-port proof, Vt and leakage
  report, flat timing with the tile-pin slack comparison, clock-tree slew;
- ECO 1, the output format (release 1.2): patched model, RTL and bench with six ECO
  cases, 30 of 30 mutants and full coverage of the patched RTL (`make function-eco`, in
  CI); the ECO round on release 1.1's routed top with its timing guard one corner a
  session (`make eco-top`); `nzc_eco` signed off with `[frozen]` and goals; the own
  checks on the ECO's top, the fill check among them (`make eco-checks`); its hand-off.

Open:
- the top's own setup at the tile inputs is up to 18.7 ps optimistic against flat
  timing, because the tile's setup constraints are written without derates (derated,
  they were 18.5 ps pessimistic); flat setup at SS, +20.14 ps, covers it;
- the top's own output hold at the tiles' `scan_out` pins reads up to 20.1 ps above
  flat timing at FF, from the register set over which each run takes the mean clock
  arrival of the port budget;
- the top's Liberty reads input hold up to 11.3 ps optimistic at `scan_in[13]` and
  7.4 ps at `in_data[114]` against flat timing, from the ideal edge at which each input
  is taken (`doc/integration.rst`, measured on release 1.0's database);
- the clock trim has no refeed move: no way of making it kept the estimator consistent,
  so a late tile pin whose stage shares its driver is met by aiming the other tiles
  later (40.8 ps late in release 1.1, the others aimed 28.0 ps later);
- ECO 1: sign-off's `[frozen]` placement keep and its cells_removed figure count no fill
  cell, and failed an `except` list of the 61 removed fill cells as "names that match no
  change", so the list is empty, cells_removed is bounded at 0, and `make
  eco-fill-check` checks that every removed cell is fill under a new cell;
- ECO 1: the four-state check runs on the patched RTL, not on the ECO netlist (whose
  gate-level simulation is sign-off's gatesim); a COMMIT answered with SLVERR can still
  change FMT; FMT clears only when both resets overlap, so the chip's power-up reset
  must assert both together; mutants of the FMT lines were reached only by extra draws,
  and the draws of seeds 3 to 5 were not repeated after the fix of seed 2's survivor;
- the documents of release 1.2 exist only in the patched copy, and the integration
  notes' generated run tables (`doc/integration_figures.rst`) are release 1.1's.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`, default `/opt/orfs/flow`),
OpenSTA (`sta`), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants and coverage at both levels and on the patched copy of release 1.2, the ECO guard's comparison on its test cases, four-state check, tile through placement with `signoff --early`, floorplan check, early check of the top |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-eco`, `make top-eco` | each level to GDS with its leakage recovery (the top's ECO also mends slew by flavour) |
| `make handoff` | hand-off views of both levels with a manifest, each level's SDC per mode as written and as a self-contained copy, read back in a fresh session: release 1.1's top in `build/handoff`, the ECO's top in `build/handoff_eco` |
| `python3 scripts/integration_figures.py build RUN` | regenerates `doc/integration_figures.rst` from a build folder after `make signoff` and `make handoff` |
| `make flat-timing` | the top with all eight tiles, flat, at SS and FF in both modes, and the top's own slack at the tile pins against it |
| `make clock-slew` | slew at every pin of the top's clock trees (ports, buffers, gates, registers, SRAM and tile clock pins) at TT against 60 ps, with SS and FF beside it, on sign-off's SPEF |
| `make func-proof-tile`, `make func-proof-top` | the workload on each final netlist with `scan_in` random, and the run with `scan_en` random that must fail |
| `make eco-source`, `make function-eco` | the patched copy of the sources for release 1.2, and its model tests, bench, mutants and coverage |
| `make eco-synth`, `make eco-top` | the patched top synthesised, and the ECO round on release 1.1's routed top (`build/nzc_eco`), judged by `make eco-guard` (both databases timed one corner a session) |
| `make eco-checks` | the own checks on the ECO's top: fill check, four-state check of the patched RTL, scan shift, test-port proof, Vt report, flat timing, clock-tree slew |
| `make signoff` | every level to GDS, `signoff` at each level and the project's own checks, then the ECO round, `signoff` of `nzc_eco` and the own checks on its top; every step runs, and it fails if any failed (an OPEN verdict, whose misses are all pending rows, does not fail it) |

`.ci/run` installs what the checks need and runs `make ci`. The build folder is
`build/`.
