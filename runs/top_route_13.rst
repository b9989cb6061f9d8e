Top route 13: the mended RTL, the shift-mode SDC and the clock tree's slew readings
===================================================================================

The RTL of both levels now carries the output format (FMT) that release 1.2 and 1.3 added
by ECO 1, and three faults are mended (design review rows R5-4 and R6-1 to R6-3): a write
performed without an AXI handshake when ``axi_rst_n`` falls, a CTRL write or COMMIT
answered SLVERR by a core reset that still changed FMT, and the shift-mode SDC of both
levels, which left every flop behind a clock gate unclocked in OpenSTA. Both levels were
laid out again from the new sources: the tile came out bit for bit as before, and the top
is a new layout. Top figures rest on the SRAM's typical-only view, so they are estimates.

Tests before and after the RTL mend
-----------------------------------

Three bench cases were added to the project's bench, from the specification: 

- ``axi_reset_handshake``: DELAY, CTRL, COEF, COMMIT and a read with the master reset by
  ``axi_rst_n``, which falls one and two ``clk`` cycles after the readies rise, and the
  valids dropped at once;
- ``format_ctrl_reset_sweep``: a CTRL write of each FMT direction with ``rst_n`` first
  sampled low at every edge from four cycles before the handshake to after the response;
- ``format_commit_reset_sweep``: the same for a COMMIT that changes FMT.

Built by Verilator with the bench of the sign-off's bench check, on the sources before the
mend (commit 793938e with ECO 1's patch ``eco/rtl.patch`` applied) and after it (commit
a53b9b4):

==============================  ================  ===============
case                            before the mend   after the mend
==============================  ================  ===============
``axi_reset_handshake``         902 mismatches    0
``format_ctrl_reset_sweep``     108 mismatches    0
``format_commit_reset_sweep``   2,566 mismatches  0
==============================  ================  ===============

The model's tests of the same points (``make model-test``) pass on the mended model, 139
tests. ``signoff run signoff/nzc.toml --only lock,design,bench,mutants,coverage`` on commit
a53b9b4: bench 16 of 16 runs, mutants 30 of 30 and 20 of 20, lines 341 of 341, branches
122 of 122.

The shift-mode SDC: register clock pins left unclocked
------------------------------------------------------

``scripts/unclocked_pins.tcl`` counts the register clock pins that get no rising clock
edge in OpenSTA under a level's SDC of one mode (``make unclocked-pins``; its test in CI
fails on ``scan_en`` held at 1 on the port of a three-flop chain and passes with the SE
pins held). Before: the SDCs of commit 793938e, which hold ``scan_en`` at 1 on the port in
shift. After: the SDCs of commit bcccd68, which hold the scan flops' SE pins at 1. Both on
the final netlists of this route (the tile of release 1.1, the top built here):

==========  ======  ====================  ===========================  ==========================
level       mode    register clock pins   unclocked, before            unclocked, after
==========  ======  ====================  ===========================  ==========================
nzc_tile    func    2,361                 0                            0
nzc_tile    shift   2,361                 384 (``u_coef_bank.coef``)   0
nzc         func    3,938                 0                            0
nzc         shift   3,938                 342                          0
==========  ======  ====================  ===========================  ==========================

The top's 342 are the register file's, AXI payload's and read registers behind their clock
gates. With every flop clocked, the tile's sign-off times 9,511 endpoints (9,498 before);
its shift setup reads +6,363 ps at SS, at ``scan_en`` into a coefficient clock gate's SE,
and its shift hold +22.5 ps at FF (``lower_q[10]`` to ``coef[14]``'s SI).

The tile
--------

The tile's sources did not change, so its flow built it bit for bit as release 1.1 (six
threads): SHA-256 of the routed tile's final netlist 9e09a166...0ae, of the delivered
one e034d464...efaafc. Its sign-off was run again for the new shift SDC.

The top: first build and the clock tree's slew readings
-------------------------------------------------------

The first top built from the new sources (commit bcccd68, eight threads) failed
``make clock-slew`` at 242.6 ps at TT (``clkbuf_5_0__f_clk_regs_half1/A``, 103 of 5,522
tree pins over 60 ps) and sign-off's slack and port skew (setup -20.3 ps at SS, hold
-1.7 ps at FF, ``clk`` port skew 69.6 ps at SS against 50). The long-net repair of
``flow/nzc/cts_post.tcl`` had stopped at its cap of four rounds (FLW-0986, 39 nets
halved), with the register tree's second-level BUFx12 driving 27 and 32 BUFx24 copies.

With the cap at twelve rounds the loop stopped by itself after eight (96 nets halved) and
the routed top (a working clone) read 94.3 ps at TT at the register tree's root copies,
17 pins over. In a fresh session on that tree's database, the root, a BUFx8 into twelve
BUFx24 copies, read 155 ps at SS on placement estimates, where the loop's own timer had
read 14 ps. After buffers and copies added through the database, OpenSTA kept slews from
before them, even after ``estimate_parasitics`` and ``sta::delays_invalid``; in a fresh
session too, a change of master did not show in the slews until
``sta::network_changed_non_sdc`` was called (``sta::network_changed`` shows it as well,
but the SDC's second reading in the flow then refuses its referenced input delays).

Fix (commit 8e4bdb0): the loop's reading calls ``sta::network_changed_non_sdc`` before
the estimate, runs until a round changes nothing, at most twelve rounds, and stops the
flow (FLW-0989) if a round still changes the tree. On the same placement it ended in five
rounds with 16 repeaters, 4 nets halved and 24 drivers upsized, the worst clock input
48.7 ps at SS on placement estimates (FLW-0976). The clock trim then found ``u_tile7``
30.2 ps late with no earlier tap and aimed the other tiles 20.7 ps later (FLW-0984).

Routed (commit 8e4bdb0, eight threads): global route without overflow, detailed route
2,795 s, ending with one violation, a short on M6 between ``net11737`` (an ``in_data``
repeater hop to ``u_delay_buffer.in_word[27]``) and ``u_tile2`` at (82.04 to 82.35,
216.83 to 216.86) um, 0.31 um inside the tile's M6 obstruction at the edge of the 1.08 um
margin that the obstruction leaves at the tile's east side.

``make signoff SIGNOFF_HANDOFF=1`` of commit 8e4bdb0 (05:17 to 06:06 UTC): every step
passed but the sign-off of ``nzc``, which failed only its routing check on that short
(28 checks passed; KLayout's deck and LVS passed, as the tile has no metal there):

===============================================  ======================================
figure (sign-off of ``nzc``, or the own check)   value
===============================================  ======================================
setup WNS, SS                                    +20.06 ps
hold WNS, FF                                     +8.94 ps
shift setup, SS                                  +846.9 ps
register clock-pin slew, TT                      27.1 ps (limit 60)
every clock-tree pin, TT (``make clock-slew``)   50.19 ps at ``clkbuf_5_2__f_clk_regs/A``, 5,454 pins, met
flat timing, SS func                             setup +20.06 ps, hold +33.63 ps, ``clk`` port skew -39.35 ps (limit 50)
flat timing, FF func                             setup +308.27 ps, hold +17.06 ps, ``clk`` port skew -30.74 ps
static IR drop                                   2.07%
power on the workload                            156.6 mW
DRC (KLayout), LVS                               clean
placed cells, synthesized cells                  27,648, 21,323
===============================================  ======================================

The short
---------

Attempt 1 (commit d61e031): the top's ECO stage took the wires off each net that the
router's report names and routed them again on the routed database with every other wire
in place. The router's whole-design pass went from 318 markers to 1 in 64 rounds (30
minutes, eight threads) and ended with the same short, so the stage stopped.

Cause, read from the routed database's DEF: the net climbs on M7 at x = 82.064 um, over
``u_tile2``, and must turn on M6 at y = 216.848 um to reach its M6 run east at
y = 216.336 um, since routing stops at M7 and M7 runs only north-south. At x = 82.064 um
M6 is the tile's obstruction (to x = 82.35 um), so the turn's via and its M6 jog to the
M7 track x = 82.512 um lie in it. That track, over the tile's 1.08 um east margin, was
taken by ``lane_data[34]`` up to y = 185.872 um, where the climb begins; the next tracks
east were free from y = 184 to 218 um.

Fix (commit 072378d): the ECO stage draws the net's wire again from path statements, with
the climb on the M7 track x = 82.768 um over the margin: M6 east from the net's M5 stub at
y = 184.848 um, below the tile, M7 up to y = 216.336 um, and M6 east to the rest, every
other segment and via the router's. It applies only to the route report that it was written
for and stops the stage on any other; run alone on the routed database with a copy of the
report whose first coordinate reads 82.0371 in place of 82.0370, it stopped, and with the
report itself it drew the wire. ``make top-eco`` took 5.6 minutes;
``signoff run signoff/nzc.toml --only routing`` on its database: 6 of 6 items passed.

``make signoff SIGNOFF_HANDOFF=1`` of commit 072378d (14:48 to 15:31 UTC, exit 0), in the
same build folder, where only the ECO stage of the top had run again: SIGNOFF PASS at
``nzc_tile`` (27 checks) and at ``nzc`` (29 checks, routing 6 of 6 items), and every own
check and the hand-off passed. Every figure of the table above came out the same; the
top's signal wire length is 329,358 um (329,359 before). The hand-off's port check
compared 1,512 port checks in each functional session and 1,664 in each shift session at
SS and FF: no view more than +0.10 ps optimistic or -0.18 ps pessimistic against flat
timing. ``runs/signoff.csv`` is that run's ``--record``, and ``doc/integration_figures.rst``
is generated from its build folder.
