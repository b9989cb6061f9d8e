# nzc: Nyquist-zone converter channel

`nzc` is one channel of the complex-to-real Nyquist-zone converter of a four-channel
RF-sampling DAC, in ASAP7 at 1.0 GHz. Each core clock cycle it takes four complex
16-bit samples, delays them by a programmed 0 to 255 cycles in four SRAMs,
interpolates by two with a fixed half-band filter, mixes by +fs/4 or -fs/4, and
filters the 8 GS/s real result with a programmable 23-tap symmetric FIR that is
split into eight placed tiles (`nzc_tile`), one per output phase. Control is
AXI4-Lite. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`.

![placed tile](runs/nzc_tile_placed.png)

## Targets and results

Figures are from the runs named in the last column; the runs' records are in `runs/`.
Nothing is signed off yet.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 100% | 100% (both levels) | bench workload runs, commit 31494e3 |
| latency, top | at most 20 + D | 16 + D | `nzc_tb` workload, commit 31494e3 |
| latency, tile | at most 10 | 7 | `nzc_tile_tb` workload, commit 31494e3 |
| tile cells | about 24,000 | 25,287 logic cells (TAPS 23) | tile synthesis, runs/tile_place_01.rst |
| tile placed setup WNS at SS | within 5% of 1.0 ns | +136 ps | runs/tile_place_01.rst |
| tile Vt share, placed | SLVT at most 35%, RVT at least 30% | SLVT 0%, RVT 96.9% | runs/tile_place_01.rst |

## Status

Closed:
- specification, interface and design review documents;
- NumPy model, cycle exact at the ports, and the vectors of every bench run;
- full RTL of both levels, benches passing at both levels with mutants;
- tile constraints and flow through placement.

Open:
- top placement, clock trees, routing, GDS and views at both levels;
- a full `signoff` run at each level.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants at both levels, four-state check, tile through placement with `signoff --early`, floorplan check, early check of the top |
| `make vectors` | regenerates `tests/cases/*.hex` from the model |
| `make tile-place`, `make top-place` | each level through placement |
| `make signoff` | every level to GDS, then `signoff` and the project's own scripts |

`.ci/run` installs what the checks need and runs `make ci`. The build folder is
`build/`.
