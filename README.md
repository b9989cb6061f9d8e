# nzc: Nyquist-zone converter channel

`nzc` is one channel of the complex-to-real Nyquist-zone converter of a four-channel
RF-sampling DAC, in ASAP7 at 1.0 GHz. Each core clock cycle it takes four complex
16-bit samples, delays them by a programmed 0 to 255 cycles in four SRAMs,
interpolates by two with a fixed half-band filter, mixes by +fs/4 or -fs/4, and
filters the 8 GS/s real result with a programmable 23-tap symmetric FIR that is
split into eight placed tiles (`nzc_tile`), one per output phase. Control is
AXI4-Lite. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`.

![routed top](runs/nzc_routed.png)

The routed top: the L outline with the notch at the south-east, eight tiles on the
12 um channel grid, and the hub with the four SRAMs and the top's own logic.

## Targets and results

Figures are from the runs named in the last column, whose records are in `runs/`
(`runs/index.rst` lists them). The tile passes a full `signoff` run (SIGNOFF PASS on
commit 074a07a). The top does not: its open items are in `signoff/pending`. Top figures rest on the SRAM's
typical-only view, so they are estimates.

| target | limit | tile (`nzc_tile`) | top (`nzc`) | run |
|---|---|---|---|---|
| throughput | 100% | 100% | 100% | bench workload runs |
| latency | tile 10, top 20 + D | 7 | 16 + D | bench workload runs |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | runs/function_01.rst |
| coverage, lines and branches | 90% | 100% | 100% | runs/function_01.rst |
| cells | tile about 24,000, top about 16,000 own | 22,713 logic cells (TAPS 23) | 20,247 logic cells | runs/tile_taps.rst, sign-off |
| setup WNS at SS, routed | 0 ps or better | +130.9 ps | -87.8 ps (tile scan test pins) | runs/tile_route_01.rst, runs/top_route_01.rst |
| hold WNS, routed | 0 ps or better | +20.9 ps | -11.6 ps (SS), -5.7 ps (FF) | same |
| slew, capacitance, fanout | Liberty and SDC limits | met | 96 pins over the slew limit | same |
| static IR drop | tile 0.5%, top 2.5% | 0.436% | 2.05% (estimate) | same |
| DRC, LVS | clean | clean | clean (DRC on 200 of 999 windows) | same |
| Vt shares, routed | SLVT at most 35%, RVT at least 30% | SLVT 0.3%, RVT 96.6% | SLVT 13.8%, RVT 76.7% | same |
| notch share | about 25% | | 23.0% | runs/top_place_01.rst |
| channels | at most 12 um | | 11.93 to 12.00 um | runs/top_place_01.rst |

TT leakage before and after the recovery step (placed databases, `scripts/vt_report.py`,
runs/vt_leakage_01.rst): tile 3.57 to 2.82 uW, top's own cells 37.95 to 7.29 uW.

## Status

Closed:
- specification, interface and design review (`doc/`);
- NumPy model, cycle exact at the ports, and the vectors of every bench run;
- full RTL of both levels with TAPS = 23; benches at both levels with every drawn
  mutant caught and full line and branch coverage;
- four-state Icarus check of the top after reset (`scripts/xcheck.sh`) and the scan
  shift simulation through every chain (`scripts/scan_sim.sh`);
- both levels routed to GDS, the tile's GDS merged into the top's;
- `nzc_tile` signed off (SIGNOFF PASS).

Open (each with its figure in `signoff/pending`):
- top setup at the tiles' scan test pins, about 480 um from their tiles;
- top hold and slew after routing, with no repair round on the routed database yet;
- the top's `levels` check, since the top merged the GDS of an earlier tile run, and
  its `record`;
- flat timing of the top with all eight tiles on the final netlists and SPEF, and the
  leakage recovery on the routed databases;
- RTL freeze, declared once the top closes.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants at both levels, four-state check, tile through placement with `signoff --early`, floorplan check, early check of the top |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make tile-place`, `make top-place` | each level through placement |
| `make signoff` | every level to GDS, then `signoff` at each level and the project's own checks |

`.ci/run` installs what the checks need and runs `make ci`. The build folder is
`build/`.
