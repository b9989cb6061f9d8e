# nzc: Nyquist-zone converter channel

`nzc` is one channel of the complex-to-real Nyquist-zone converter of a four-channel
RF-sampling DAC, in ASAP7 at 1.0 GHz. Each core clock cycle it takes four complex
16-bit samples, delays them by a programmed 0 to 255 cycles in four SRAMs,
interpolates by two with a fixed half-band filter, mixes by +fs/4 or -fs/4, and
filters the 8 GS/s real result with a programmable 23-tap symmetric FIR that is
split into eight placed tiles (`nzc_tile`), one per output phase. Control is
AXI4-Lite. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`.

<img src="runs/nzc_routed.png" alt="routed top" width="300">

The routed top of release 1.0 after its ECO round: the L outline with the notch at the
south-east, eight tiles on the 12 um channel grid, and the hub with the four SRAMs and
the top's own logic.

## Release 1.0

Release 1.0 is built from commit a59fbf7: `make signoff` and then `make handoff` from
a clean checkout with an empty build folder, 7,723 s and 406 s, both exiting 0
(`runs/release_1_0.rst`). The integration notes are `doc/integration.rst`.

- `nzc_tile` is signed off: SIGNOFF PASS, 26 checks.
- `nzc` is **not signed off**: SIGNOFF OPEN, 27 checks passed and electrical open on
  seven slew pins, each behind a driver already in SLVT. One tile data pin reads
  82.8 ps at SS against the 80 ps that the tile's views allow (`u_tile3/feed_data[19]`),
  and six loads of one 108-load net read up to 321.9 ps at FF against 320. Both stand
  in `signoff/pending`. `make signoff` exits 0 because `signoff` does for a verdict
  whose only misses are pending rows.
- Under `signoff run --release` on the same build, `nzc_tile` passes (27 checks) and
  `nzc` fails on electrical alone (28 checks passed), since no item may stay open there.
- Every own check of `make signoff` passed, and the hand-off read back with no failure
  at either level.

## Towards release 1.1

Release 1.1 has not been built yet, and release 1.0 is the latest release. The flow
and views of commit 26b9c6b were built in a working folder on the delivered tile
(route 9, `runs/top_route_08.rst`), and the sign-off command was run on that build;
the figures below are from it, not from a release run. On route 9 the tile passes
(SIGNOFF PASS, 27 checks), and the top passes 28 checks and fails only sign-off's clock
check, on two register clock pins (below), which stand in `signoff/pending`.

- The seven slew misses of release 1.0 are gone at their cause. The flow's constraints
  limit fanout to 32, so the 108-load read-data select became a buffer tree (95.4 ps at
  FF on route 6, against 321.9), and the flow repairs the drivers of the tile data pins
  to 60 ps from its own copy of the tile's views (at most 56.5 ps at SS on route 6,
  against 82.8).
- The tile's views carry derated hold constraints and an early clock-to-output arc on
  every clocked output, and the top's Liberty takes its clock tree paths from the
  latency with the tiles' internal trees, with no output load in the writing session.
  The hand-off read-back fails on a view whose min_clock_tree_path exceeds its max or
  lies more than 5 ps off the routed insertion delay.
- The clock trim no longer refeeds a stage: no way of making that move kept the
  estimator consistent, and a tree that needs it now goes to the late-tile step.
- `make clock-slew` reads the slew at every pin of the top's clock trees at TT.
- Route 9 against release 1.0: setup +20.2 ps at SS (+17.1), hold +6.4 ps at FF (+9.7),
  clk port skew 27.0 ps (22.3), IR drop 2.07% (2.07%), flat timing met at SS in
  both modes (setup +20.16 ps, hold +22.43 ps, clk port skew +24.20 ps) and at FF in
  the functional mode (hold +6.42 ps), the top's own
  hold at the tile pins within +0.60 ps of flat timing at inputs and -2.36 ps at
  outputs (+21.14 and +21.48 ps), delivered top Vt 98.3/1.3/0.5% with 4.77 uW of TT
  leakage (5.55).
- Open on route 9: sign-off's clock check fails on two register clock pins at 62.3 ps
  at TT (limit 60), on the leaf that also carries the clock pins of
  `u_delay_buffer.u_bank0_low`, and `make clock-slew` finds 17 pins over 60 ps, most of
  them inputs of buffers on the two long nets that carry the tiles' clock across the
  die (up to 175.5 ps). Flat timing misses hold in shift at FF by 0.87 ps at
  `s_axi_wdata[14]`, where its session refers the port budget to another register than
  sign-off does (sign-off reads +6.4 ps on the same path). All three stand in
  `signoff/pending`.

## Targets and results

Every figure is from the release 1.0 run (commit a59fbf7) unless the last column names
another. Top figures rest on the SRAM's typical-only view, so they are estimates.

| target | limit | tile (`nzc_tile`) | top (`nzc`) | run |
|---|---|---|---|---|
| throughput | 100% | 100% | 100% | release 1.0 (bench) |
| latency | tile 10, top 20 + D | 7 | 16 + D | release 1.0 (bench) |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | runs/function_01.rst, release 1.0 |
| coverage, lines and branches | 90% | 100% | 100% | release 1.0 |
| cells | tile about 24,000, top about 16,000 own | 21,738 logic cells (24,005 synthesized) | 20,247 logic cells (21,433 synthesized) | release 1.0 |
| setup WNS at SS, routed | 0 ps or better | +82.3 ps | +17.1 ps | release 1.0 |
| hold WNS, routed | 0 ps or better | +22.5 ps (FF) | +9.7 ps (FF) | release 1.0 |
| clock-pin slew at TT | 60 ps | 26.6 ps | 54.6 ps | release 1.0 |
| port skew at SS | 50 ps (clk) | 9.1 ps | 22.3 ps | release 1.0 |
| flat timing, all eight tiles | setup, hold and port skew met | | met, see below | release 1.0 (`make flat-timing`) |
| slew, capacitance, fanout | Liberty and SDC limits | met | 7 slew pins over (open) | release 1.0 |
| static IR drop | tile 0.5%, top 2.5% | 0.403% | 2.07% | release 1.0 |
| power on the workload | | 12.74 mW | 156.4 mW, tiles and SRAMs included | release 1.0 |
| DRC, LVS | clean | clean | clean | release 1.0 |
| die area (goal) | tile 6,100 um2, top 100,000 um2 | 6,017 um2 | 98,259 um2 | release 1.0 |
| Vt shares, delivered | SLVT at most 35%, RVT at least 30% | SLVT 0.3%, RVT 99.6% | SLVT 0.7%, RVT 98.1% | release 1.0 (`make vt-report-*`) |
| notch share | about 25% | | 23.0% | floorplan of route 4, unchanged since |
| channels | at most 12 um | | 11.90 to 12.00 um | floorplan of route 4, unchanged since |

Flat timing of the release run (`make flat-timing`: both levels' final netlists and
sign-off's SPEF, one session a corner and mode, every register of the channel):

| mode | corner | setup WNS | hold WNS | clk port skew (limit) |
|---|---|---|---|---|
| func | SS | +17.06 ps | +15.41 ps | +22.72 ps (50) |
| func | FF | +312.67 ps | +10.04 ps | -30.64 ps (50) |
| shift | SS | +800.40 ps | +15.41 ps | +22.72 ps (500) |
| shift | FF | +898.87 ps | +10.04 ps | -30.64 ps (500) |

The top's own slack at the tile pins against the flat slack of the same pins, func SS
(positive where the top's own run is optimistic): input setup +9.5 ps on average and
+26.1 ps at worst, input hold +21.1 ps at worst, output setup +0.3 ps at worst. In
closure 1 input hold read up to +75.3 ps, at `u_tile4`, whose clock pin had lost its
stage.

Vt shares and TT leakage before and after the recovery step, both "after" rows from the
delivered databases of the release run (`scripts/vt_report.py`; fill, decap, taps and
macros not counted; the top's own cells only, the four SRAMs adding 515.6 uW from their
typical-only view):

| level | cells counted | RVT | LVT | SLVT | TT leakage |
|---|---|---|---|---|---|
| `nzc_tile`, routed | 25,352 | 96.6% | 3.1% | 0.3% | 3.75 uW |
| `nzc_tile`, after recovery (delivered) | 25,352 | 99.6% | 0.1% | 0.3% | 3.06 uW |
| `nzc`, routed | 27,267 | 72.0% | 15.7% | 12.3% | 42.00 uW |
| `nzc`, after the ECO (delivered) | 27,267 | 98.1% | 1.1% | 0.7% | 5.55 uW |

## Status

RTL freeze: the RTL is frozen at commit 31494e3 (`runs/rtl_freeze.rst`); no report since
has called for a change.

Closed:
- specification, interface, design review and integration notes (`doc/`), with the
  run-dependent figures of the integration notes generated from the release build by
  `scripts/integration_figures.py`;
- NumPy model, cycle exact at the ports, and the vectors of every bench run;
- full RTL of both levels with TAPS = 23, frozen; benches at both levels with every
  drawn mutant caught and full line and branch coverage;
- `nzc_tile` signed off (SIGNOFF PASS) with its leakage recovery delivered;
- the test ports in the functional mode: setup-only false paths at both levels, proved
  by the workload on each final netlist with `scan_in` random and `scan_en` at 0
  (`make func-proof-tile`, `make func-proof-top`);
- clock-pin slew at TT, after three trees had missed it: leaves split until none spans
  20 um and a stage kept at every tile clock pin (`runs/top_route_05.rst`); the tile
  clock pins read 15.9 to 16.5 ps at TT in sign-off's timing of the release run, where
  `u_tile4`'s read 232.6 ps in closure 1 (sign-off's clock-pin check does not count the
  tile and SRAM clock pins), and the SRAM read clock pins 39.9 to 44.8 ps;
- tile clock balance: flat port skew +22.7 ps at SS and -30.6 ps at FF, flat hold met;
- tile views with setup from an 80 ps edge, hold from a 10 ps edge and an 80 ps
  max_transition on every data pin;
- the hand-off (`make handoff`) with a self-contained SDC per level and mode besides the
  project's own, read back in a fresh session;
- the top's own checks in `make signoff`: four-state check, scan shift through every
  chain of both final netlists, the functional test-port proof, Vt and leakage
  report, flat timing with the tile-pin slack comparison.

Open:
- release 1.1, the release run of the current flow from a clean checkout, has not been
  made; release 1.0 is the latest release and its seven slew pins, inverted top clock
  tree paths and tile-pin hold optimism stand in it (fixed in the flow and view scripts
  since, as above);
- `nzc` clock-pin slew at TT on route 9: two register clock pins at 62.3 ps against 60
  on the leaf that also carries the clock pins of `u_delay_buffer.u_bank0_low`, in
  `signoff/pending`; the SRAM's clock pins on a leaf of their own is the next step;
- `make clock-slew` on route 9: 17 of 5,369 clock-tree pins over 60 ps at TT, up to
  175.5 ps on the buffers fed by the two nets that carry the tiles' clock across the
  die, in `signoff/pending` with three attempts (`runs/top_route_06.rst`);
- the clock trim has no refeed move: no way of making it kept the estimator consistent,
  so a late tile pin whose stage shares its driver is met by aiming the other tiles
  later;
- flat timing on route 9: hold in shift at FF -0.87 ps at `s_axi_wdata[14]`, from the
  register that its FF session takes for the port budget's reference, in
  `signoff/pending`;
- the top's own setup at the tile inputs is up to 18.4 ps optimistic against flat
  timing, because the tile's setup constraints are written without derates (derated,
  they were 18.5 ps pessimistic);
- the top's Liberty reads input hold up to 11.3 ps optimistic at `scan_in[13]` and
  7.4 ps at `in_data[114]` against flat timing, from the ideal edge at which each input
  is taken (`doc/integration.rst`).

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`, default `/opt/orfs/flow`),
OpenSTA (`sta`), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants and coverage at both levels, four-state check, tile through placement with `signoff --early`, floorplan check, early check of the top |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-eco`, `make top-eco` | each level to GDS with its leakage recovery (the top's ECO also mends slew by flavour) |
| `make handoff` | hand-off views of both levels with a manifest, each level's SDC per mode as written and as a self-contained copy, read back in a fresh session (`build/handoff`) |
| `python3 scripts/integration_figures.py build RUN` | regenerates `doc/integration_figures.rst` from a build folder after `make signoff` and `make handoff` |
| `make flat-timing` | the top with all eight tiles, flat, at SS and FF in both modes, and the top's own slack at the tile pins against it |
| `make clock-slew` | slew at every pin of the top's clock trees (ports, buffers, gates, registers, SRAM and tile clock pins) at TT against 60 ps, with SS and FF beside it, on sign-off's SPEF |
| `make func-proof-tile`, `make func-proof-top` | the workload on each final netlist with `scan_in` random, and the run with `scan_en` random that must fail |
| `make signoff` | every level to GDS, then `signoff` at each level and the project's own checks; every step runs, and it fails if any failed (an OPEN verdict, whose misses are all pending rows, does not fail it) |

`.ci/run` installs what the checks need and runs `make ci`. The build folder is
`build/`.
