# nzc: Nyquist-zone converter channel

`nzc` is one channel of the complex-to-real Nyquist-zone converter of a four-channel
RF-sampling DAC, in ASAP7 at 1.0 GHz. Each core clock cycle it takes four complex
16-bit samples, delays them by a programmed 0 to 255 cycles in four SRAMs,
interpolates by two with a fixed half-band filter, mixes by +fs/4 or -fs/4, and
filters the 8 GS/s real result with a programmable 23-tap symmetric FIR that is
split into eight placed tiles (`nzc_tile`), one per output phase. Control is
AXI4-Lite. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, and the integration notes are `doc/integration.rst`.

<img src="runs/nzc_eco_routed_1_3.png" alt="routed top" width="300">

The routed top of release 1.3 after ECO 1 (from the release run's database): the L
outline with its notch, eight tiles on the 12 um channel grid, and the hub with the four SRAMs, the
top's own logic and its 14 spare-cell clusters (red).

## Current release: 1.3

Release 1.3 is one `make release` of commit dcfd058 in a fresh clone with an empty
build folder (`runs/release_1_3.rst`, sixth run): `make signoff` with `signoff run
--release` at each level, and the hand-off of both tops. `signoff` gave SIGNOFF PASS at
all three levels under `--release`: `nzc_tile` (27 checks), `nzc` (29) and `nzc_eco`
(the top after ECO 1, the output-format bit FMT, 30). Every own check of the run
passed, and the hand-off of each top read back with no failure and every channel port
within 2 ps of flat timing. Release 1.2 and earlier are described in their run records.

Every figure in the two tables is from that run. Top figures rest on the SRAM's
typical-only view, so they are estimates.

| target | limit | tile (`nzc_tile`) | top (`nzc`) | top after ECO 1 (`nzc_eco`) |
|---|---|---|---|---|
| sign-off under `--release` | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks | PASS, 30 checks |
| throughput | 100% | 100% | 100% | 100% |
| latency | tile 10, top 20 + D | 7 | 16 + D | 16 + D |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| coverage, lines and branches | 90% | 100% | 100% | 100% |
| cells | tile about 24,000, top about 16,000 own | 21,738 logic cells (24,005 synthesized), 25,352 placed | 20,247 logic cells (21,433 synthesized), 28,023 placed of which 224 spares | 21,350 synthesized, 28,073 placed, 50 added by the ECO |
| setup WNS at SS, routed | 0 ps or better | +82.3 ps | +20.1 ps | +2.8 ps |
| hold WNS, routed | 0 ps or better | +22.5 ps (FF) | +11.2 ps (FF) | +11.4 ps (FF) |
| clock-pin slew at TT | 60 ps | 26.6 ps | 25.7 ps | 25.9 ps |
| every clock-tree pin at TT (own check) | 60 ps | | 41.9 ps, 5,457 pins | 41.9 ps, 5,468 pins |
| port skew at SS | 50 ps (clk) | 9.1 ps | 38.5 ps | 38.5 ps |
| flat timing, all eight tiles (own check) | setup, hold and port skew met | | met: setup +20.04 ps SS, hold +11.20 ps FF, clk port skew +37.77 ps | met: setup +2.75 ps SS, hold +11.37 ps FF, clk port skew +36.91 ps |
| view against flat timing at the channel ports | at most 2 ps optimistic | | +0.12 ps to -0.28 ps | +0.12 ps to -0.28 ps |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met |
| static IR drop | tile 0.5%, top 2.5% | 0.403% | 2.07% | 2.07% |
| power on the workload | | 12.74 mW | 156.7 mW, tiles and SRAMs included | 156.7 mW |
| DRC, LVS | clean | clean | clean | clean |
| die area (goal) | tile 6,100 um2, top 100,000 um2 | 6,017 um2 | 98,259 um2 | 98,259 um2 |
| ECO: cells moved, removed; added; nets rerouted | 0, 0; tens; hundreds at most | | | 0, 0 (64 fill under new cells); 50; 187 |
| notch share, channels | about 25%, at most 12 um | | 23.0%, 11.90 to 12.00 um | unchanged |

Vt shares and TT leakage of the delivered databases (`scripts/vt_report.py`; fill,
decap, taps, macros and the 224 spare cells not counted in the shares, the spares'
leakage in the total; the four SRAMs add 515.6 uW from their typical-only view):

| level | cells counted | RVT | LVT | SLVT | TT leakage, own cells |
|---|---|---|---|---|---|
| `nzc_tile` | 25,352 | 99.6% | 0.1% | 0.3% | 3.06 uW |
| `nzc` | 27,799 | 98.1% | 1.2% | 0.7% | 5.46 uW |
| `nzc_eco` | 27,849 | 98.1% | 1.2% | 0.8% | 5.59 uW |

## Status

The RTL of both levels is frozen at commit 31494e3 (`runs/rtl_freeze.rst`). The
output-format change (ECO 1) is a patch in `eco/`, applied to a copy, so the released
files stay as they are. The ECO's documents (specification, interface, integration
notes) are the patched copies, which `make handoff` writes into `build/handoff_eco`
beside its views.

Closed:
- specification, interface, design review and integration notes (`doc/`);
- NumPy model, cycle exact at the ports, and the vectors of every bench run;
- full RTL of both levels with TAPS = 23, frozen; benches at both levels and on the
  patched copy with every drawn mutant caught and full line and branch coverage;
- `nzc_tile`, `nzc` and `nzc_eco` signed off by one `make release` from an empty build
  folder, with their leakage recovery delivered;
- the clock trees (every clock-tree pin within 60 ps at TT, `make clock-slew`), flat
  timing of the channel with all eight tiles in both modes at SS and FF;
- the top's views at the channel's ports within 2 ps of flat timing, checked by the
  hand-off (`runs/views_ports_01.rst`), and the tile views' setup at the tile pins on
  the pessimistic side of flat timing in the functional mode (`runs/tile_views_01.rst`);
- 224 spare cells in 14 clusters in the top (`make spare-cells`, `doc/integration.rst`);
- ECO 1 with its own sign-off, goals and own checks, its SLVERR defect stated and
  covered by a bench case (`runs/eco_01_followup.rst`);
- the hand-off with a self-contained SDC per level and mode, read back in a fresh
  session; CI within 20 minutes (`runs/ci_01.rst`).

Open:
- The long clock nets' widths, 72 nm on M4 and M5 and 96 nm on M6 and M7, are odd
  multiples of the minimum, as the deck asks, but not in the technology LEF's width
  tables (24, 120 and 216 nm on M4); the router does not hold rules to those tables.
- ECO 1's setup margin is thin: +2.75 ps at SS after the round, on a released
  address-decode path into a coefficient clock gate.
- ECO 1's round takes the non-default rules off, so a wide clock net that its router
  takes up is rerouted at the default width there (clock slew 41.88 ps at TT on the
  ECO's top, as before the round).
- Own against flat timing at the tile pins (`make flat-timing`): in the shift mode the
  input setup at `scan_in` reads up to 10.16 ps optimistic at FF, and the output hold
  at `scan_out` up to 9.54 ps at FF, since the port budgets count from one register and
  flat timing picks among every register of the channel; output setup at
  `lane_data[13]` reads 0.94 ps optimistic at SS.
- Sign-off's data slew at SS read 316.1 ps against 320 at `place7077/A` (release 1.3's
  second run; not read in the sixth).
- With 20 fF on the outputs, `scan_out[26]` hold read 2.17 ps optimistic at SS against
  flat timing (release 1.2's databases); the views are calibrated in the view session
  against flat timing, so the hand-off check at the SDC's drivers confirms the
  calibration rather than judging it afresh.
- ECO 1: a COMMIT answered with SLVERR can still change FMT, which the patched interface
  states as a known defect, left for a later ECO on the spare cells; FMT clears only
  when both resets overlap; the mutant survivors without a case that the top's
  interface allows are listed in `runs/eco_01_followup.rst`; the four-state check runs
  on the patched RTL, not on the ECO netlist.
- Spare cells: no `axi_clk` spare flop and no cluster at the hub's south or west edge,
  no list of used spares that `make spare-cells` would exempt, congestion at the
  clusters not measured, and a resized spare flop not among the planted faults (design
  review S-8 to S-16).
- The tile's own raw views from `make tile-views` are optimistic (up to 35 ps of setup at
  SS) and feed nothing; the views that the top and the hand-off use are written by
  `flow/nzc/tile_views.tcl`.
- The clock trim has no refeed move, so a late tile pin whose stage shares its driver is
  met by aiming the other tiles later.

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
