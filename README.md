# nzc: Nyquist-zone converter channel

`nzc` is one channel of the complex-to-real Nyquist-zone converter of a four-channel
RF-sampling DAC, in ASAP7 at 1.0 GHz. Each core clock cycle it takes four complex
16-bit samples, delays them by a programmed 0 to 255 cycles in four SRAMs,
interpolates by two with a fixed half-band filter, mixes by +fs/4 or -fs/4, and
filters the 8 GS/s real result with a programmable 23-tap symmetric FIR that is
split into eight placed tiles (`nzc_tile`), one per output phase. The output is two's
complement or offset binary (FMT). Control is AXI4-Lite. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the
integration notes are `doc/integration.rst`.

<img src="runs/nzc_routed_route13.png" alt="routed top" width="300">

The routed top of route 13 (commit 072378d): the L outline with its notch, eight tiles on
the 12 um channel grid, and the hub with the four SRAMs and the top's own logic.

## Current state

The sources carry the output format (FMT) in the RTL itself, and three faults are mended:
the AXI slave takes a handshake in WACC and RACC only while the valids are high, an
access that the core side acknowledged gets its own response, and the active FMT loads
with the COMMIT's acknowledgement, so a transfer answered SLVERR leaves FMT as it was.
The shift-mode SDC of both levels holds the scan flops' SE pins at 1, not `scan_en`, so
that OpenSTA clocks every flop behind a clock gate (design review R5-4, R6-1 to R6-3).
Both levels were laid out again from these sources (`runs/top_route_13.rst`).

`make signoff SIGNOFF_HANDOFF=1` of commit 072378d (`runs/top_route_13.rst`): SIGNOFF PASS at
`nzc_tile` (27 checks) and at `nzc` (29 checks), and every own check and the hand-off
passed. The detailed router had left one short on M6 between `net11737` and `u_tile2`'s
obstruction; the top's ECO stage draws that net's wire again over the tile's east margin.

This is a working sign-off, not a release: no `make release` of these sources has been
run. The last release is 1.3 (`runs/release_1_3.rst`, commit 793938e), of the earlier
RTL with the output format added by ECO 1.

Figures of that run. Top figures rest on the SRAM's typical-only view, so they are
estimates.

| target | limit | tile (`nzc_tile`) | top (`nzc`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks |
| throughput | 100% | 100% | 100% |
| latency | tile 10, top 20 + D | 7 | 16 + D |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| coverage, lines and branches | 90% | 100% | 100% |
| cells | tile about 24,000, top about 16,000 own | 21,738 logic cells (24,005 synthesized), 25,352 placed | 20,034 logic cells (21,323 synthesized), 27,648 placed of which 224 spares |
| setup WNS at SS, routed | 0 ps or better | +82.3 ps | +20.1 ps |
| hold WNS, routed | 0 ps or better | +22.5 ps (FF) | +8.9 ps (FF) |
| shift setup WNS at SS | 0 ps or better | +6,363 ps | +846.9 ps |
| register clock pins unclocked in shift (own check) | 0 | 0 of 2,361 | 0 of 3,938 |
| clock-pin slew at TT | 60 ps | 26.6 ps | 27.1 ps |
| every clock-tree pin at TT (own check) | 60 ps | | 50.2 ps, 5,454 pins |
| flat timing, all eight tiles (own check) | setup, hold and port skew met | | met: setup +20.06 ps SS, hold +17.06 ps FF, clk port skew -39.35 ps |
| view against flat timing at the channel ports (hand-off) | at most 2 ps optimistic | | met: +0.10 ps at most |
| static IR drop | tile 0.5%, top 2.5% | 0.403% | 2.07% |
| power on the workload | | 12.74 mW | 156.6 mW, tiles and SRAMs included |
| DRC (KLayout), LVS | clean | clean | clean |
| die area (goal) | tile 6,100 um2, top 100,000 um2 | 6,017 um2 | 98,259 um2 |

## Status

Closed:
- specification, interface, design review and integration notes (`doc/`), with the
  outcome of every transfer around the resets stated once;
- NumPy model, cycle exact at the ports, and the vectors of every bench run;
- full RTL of both levels with TAPS = 23 and the output format; benches at both levels
  with every drawn mutant caught and full line and branch coverage, and bench cases
  that fail on the RTL before each mend (`runs/top_route_13.rst`);
- the shift-mode SDC of both levels with every register clock pin clocked
  (`make unclocked-pins`, 0 of 2,361 and 0 of 3,938 unclocked in both modes);
- the tile, bit for bit as release 1.1, signed off again with the new shift SDC;
- the top laid out again from the new sources and signed off (route 13), with the one
  short that its detailed router left mended by the ECO stage;
- the clock flow's long-net repair reading fresh slews, and the top's clock trees within
  60 ps at TT (`make clock-slew`);
- flat timing of the channel with all eight tiles in both modes at SS and FF, the
  hand-off with every channel port of the views within 2 ps of flat timing, scan shift
  through every chain, the functional proofs, the Vt reports and the spare cells with
  their planted faults, in the run named above.

Open:
- No release of these sources: `make release`, which builds from an empty folder with
  the release bars, has not been run on them.
- The ECO stage's repair of `net11737` is a drawn wire that applies only to route 13's
  router report: a route that changes stops the stage, and its short, if any, needs a
  repair of its own.
- The top's Liberty views carry no arc from `scan_en`: the views' SDC holds it at 0, as
  the view tooling stops on its hold checks when it is free. Its shift budget is timed by
  sign-off on the netlist, not by the views.
- The clock trim has no refeed move: in route 13 `u_tile7` stayed 30.2 ps late with no
  earlier tap, and the trim aimed the other tiles 20.7 ps later (flat `clk` port skew
  -39.35 ps at SS against 50).
- The long clock nets' widths, 72 nm on M4 and M5 and 96 nm on M6 and M7, are odd
  multiples of the minimum, as the deck asks, but not in the technology LEF's width
  tables (24, 120 and 216 nm on M4); the router does not hold rules to those tables.
- Own against flat timing at the tile pins (`make flat-timing`): in the shift mode the
  port budgets count from one register and flat timing picks among every register of
  the channel, so `scan_in` setup and `scan_out` hold read a few ps optimistic at FF
  (release 1.3: up to 10.16 and 9.54 ps).
- With 20 fF on the outputs, `scan_out[26]` hold read 2.17 ps optimistic at SS against
  flat timing (release 1.2's databases); the views are calibrated in the view session
  against flat timing, so the hand-off check at the SDC's drivers confirms the
  calibration rather than judging it afresh.
- Spare cells: no `axi_clk` spare flop and no cluster at the hub's south or west edge,
  no list of used spares that `make spare-cells` would exempt, congestion at the
  clusters not measured, and a resized spare flop not among the planted faults (design
  review S-8 to S-16).
- The tile's own raw views from `make tile-views` are optimistic (up to 35 ps of setup at
  SS) and feed nothing; the views that the top and the hand-off use are written by
  `flow/nzc/tile_views.tcl`.

ECO 1's patch and round, no longer needed since the sources carry the output format, stay
in the tree outside the build and CI, and run at commit 793938e: `eco/`, `mk/eco.mk`,
`flow/nzc/eco_format.tcl`, `flow/nzc/eco_format_procs.tcl`, `flow/nzc/eco_guard.tcl`,
`scripts/eco_fill_check.py`, `scripts/eco_guard_check.py`, `designs/nzc_eco.json`,
`signoff/nzc_eco.toml` and `tests/cases/eco_guard/`. The `nzc_eco` rows of
`runs/signoff.csv` are release 1.3's.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`, default `/opt/orfs/flow`),
OpenSTA (`sta`), Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the hand-off documents' test, the unclocked-pin check's test, four-state check, bench, mutants and coverage at both levels, each level through placement with `signoff --early`, floorplan checks, spare-cell check and its planted faults |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-eco`, `make top-eco` | each level to GDS with its leakage recovery; the top's also draws again the wire of the one net that route 13's detailed router left shorted |
| `make signoff` | every level to GDS, then `signoff` at each level and the project's own checks in chains side by side (`SIGNOFF_HANDOFF=1` adds the hand-off); every step runs, and it fails if any failed or left no result |
| `make release` | `make signoff` with `signoff run --release` at each level, which compares the figures with `runs/signoff.csv` of the commit, and the hand-off of the top beside the sign-off; run in a fresh clone with an empty build folder |
| `make handoff` | hand-off views of both levels with a manifest, each level's SDC per mode and the documents, read back in a fresh session, in `build/handoff` |
| `make flat-timing` | the top with all eight tiles, flat, at SS and FF in both modes, and the top's own slack at the tile pins against it |
| `make clock-slew` | slew at every pin of the top's clock trees at TT against 60 ps, on sign-off's SPEF |
| `make func-proof-tile`, `make func-proof-top` | the workload on each final netlist with `scan_in` random, and the run with `scan_en` random that must fail |
| `make unclocked-pins` | the register clock pins that get no clock edge under each level's SDC of each mode, on the final netlists |
| `make spare-cells`, `make spare-cells-fault` | the spare cells held to their places, masters and ties, and the check on a copy with planted faults |
| `python3 scripts/integration_figures.py build RUN` | regenerates `doc/integration_figures.rst` from a build folder after `make signoff` and `make handoff` |

`.ci/run` installs what the checks need and runs `make ci`. `make ci` runs its checks
four at a time (`CI_JOBS`) within 15 threads, writes each check's output to
`build/ci/logs/CHECK.log`, prints a line as each ends with the end of the log of any
that failed, and fails once all have ended if any check failed or was skipped. The
build folder is `build/`.
