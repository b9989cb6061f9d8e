# nzc: Nyquist-zone converter channel

`nzc` is one channel of the complex-to-real Nyquist-zone converter of a four-channel
RF-sampling DAC, in ASAP7 at 1.0 GHz. Each core clock cycle it takes four complex
16-bit samples, delays them by a programmed 0 to 255 cycles in four SRAMs,
interpolates by two with a fixed half-band filter, mixes by +fs/4 or -fs/4, and
filters the 8 GS/s real result with a programmable 23-tap symmetric FIR that is
split into eight placed tiles (`nzc_tile`), one per output phase. Control is
AXI4-Lite. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`.

![placed top](runs/nzc_placed.png)

The placed top: the L outline with the notch at the south-east, eight tiles on the
12 um channel grid, and the hub with the four SRAMs and the top's own logic.

## Targets and results

Figures are from the runs named in the last column, whose records are in `runs/`
(`runs/index.rst` lists them). Nothing is signed off: no level has been routed or
run through the whole of `signoff` yet. Top figures rest on the tile's placed
abstract and the SRAM's typical-only view, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 100% | 100% at both levels | bench workload runs, commit 8735a25 |
| latency, top | at most 20 + D | 16 + D | `nzc_tb` workload, commit 8735a25 |
| latency, tile | at most 10 | 7 | `nzc_tile_tb` workload, commit 8735a25 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both levels | runs/function_01.rst |
| coverage | 90% of lines and branches | 100% at both levels | runs/function_01.rst |
| tile cells | about 24,000 | 25,287 logic cells at TAPS 23 (22,713 once the compressors are flattened) | runs/tile_taps.rst |
| tile placed setup WNS, SS | -50 ps or better | +136 ps | runs/tile_place_01.rst |
| top placed setup WNS, SS | -50 ps or better | -2.3 ps (estimate) | runs/top_place_01.rst |
| Vt shares, tile placed | SLVT at most 35%, RVT at least 30% | SLVT 0%, RVT 96.9% | runs/tile_place_01.rst |
| Vt shares, top placed | SLVT at most 35%, RVT at least 30% | SLVT 14%, RVT 75% | runs/top_place_01.rst |
| notch share | about 25% | 23.0% | runs/top_place_01.rst |
| channels | at most 12 um | 11.93 to 12.00 um | runs/top_place_01.rst |
| setup and hold at SS and FF, both modes | met | not yet run on a routed layout | |
| static IR drop | tile 0.5%, top 2.5% | not yet run | |
| DRC, LVS | clean | not yet run | |

## Status

Closed:
- specification, interface and design review (`doc/`);
- NumPy model, cycle exact at the ports, and the vectors of every bench run;
- full RTL of both levels with TAPS = 23; benches pass at both levels with every
  drawn mutant caught and full line and branch coverage;
- four-state Icarus check of the top after reset (`scripts/xcheck.sh`);
- constraints of both levels in both modes, and both levels placed on the designed
  floorplan, with `signoff --early` and `scripts/check_floorplan.py` passing.

Open:
- clock trees, routing, GDS and views at both levels, and a full `signoff` run at
  each level;
- the scan shift simulation through every chain, flat timing of the top with all
  eight tiles, and the Vt and leakage table after recovery;
- the top's placed WNS of -2.3 ps at one scan output, whose chain ends far from its pin.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants at both levels, four-state check, tile through placement with `signoff --early`, floorplan check, early check of the top |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make tile-place`, `make top-place` | each level through placement |

`.ci/run` installs what the checks need and runs `make ci`. The build folder is
`build/`.
