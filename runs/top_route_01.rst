nzc clock tree and routing, first runs
======================================

The top was taken from its placed database through the clock tree, routing, fill and
GDS with ``make top-final`` (ORFS with ``flow/nzc/config.mk``, six threads). The tile's
views and GDS came from one run of the tile's flow with flat synthesis, whose outline is
77.382 x 77.76 um. The views were written by ``flow/nzc/tile_views.tcl`` from that run's
database after its clock tree (``4_cts.odb``), with propagated clocks and placement
parasitics, and its GDS (``6_final.gds``) was merged::

   make top-final TILE_SOURCE=build/nzc_tile/scratch/flat/nzc_tile/results/asap7/nzc_tile/base \
                  TILE_VIEW_ODB=build/nzc_tile/scratch/flat/nzc_tile/results/asap7/nzc_tile/base/4_cts.odb

Without these settings the views and GDS are taken from the tile's own ``6_final.odb``
and ``6_final.gds``, which ``make tile-final`` builds. Timing below is at the slow (SS)
and fast (FF) corners with the flow's SDC and placement parasitics unless stated.

Tile views
----------

The tile's views are written by the top's own script rather than by the tile's view
target, because the tile's target reads only a routed database and the top had to start
from the tile's clock tree. The script now propagates the tile's clock and extracts the
parasitics when the database is routed, so on a routed tile it does what the tile's
target does. The earlier views came from a database without a tree and with an ideal
clock, so they carried no insertion delay:

==========================================  ==================  ==================
arc of the slow view                        placed tile         tile after its tree
==========================================  ==================  ==================
``clk`` insertion, min / max (rise)         0 / 565 ps          264 / 300 ps
``clk`` to ``lane_data[0]``                 128 ps              469 ps
``feed_data[0]`` setup / hold               71 / -47 ps         -117 / 157 ps
==========================================  ==================  ==================

The insertion at the typical and fast corners is 190 / 219 ps and 146 / 173 ps.

Scan chain ends
---------------

The shared stitch walks each chain up the west half of its strip and down the east
half, so both ends of the top's chains lay on the hub's south edge, about 300 um of
wire from the test pins on the die's north edge. ``flow/nzc/global_place.tcl`` now
walks each top chain again down its west half and up its east half, so that both ends
lie on the hub's north edge. ``scan_out[32]`` read +54.7 ps after the tree, and none of
the top chains' outputs is among the failing endpoints at any later stage.

Clock tree
----------

The tree builder put the tiles and the 28 clock gates on one macro tree and balanced
the register tree against it with 50 delay buffers, which left the top's registers at
a mean of 702 ps at SS. It balanced axi_clk alone, at 277 ps, and the tiles' clock
pins arrived between 285 and 367 ps, so with their own 282 ps the tiles' flops ran 53
to 135 ps ahead of the top's. After this tree and its repair the worst path read
-176 ps, the AXI request decode into a clock gate's enable, whose data had been delayed
by about 350 ps of hold buffers against the skew between the clocks.

``flow/nzc/cts_post.tcl`` now adds BUFx8 stages at the axi_clk root and at each tile's
clock pin, placed at the pin, until each meets the mean arrival of clk at SS, less the
tile's own insertion for a tile pin (282 ps from its slow view). It then takes every
clock buffer whose sinks read over 70 ps of slew at SS up to BUFx16f, reads the SDC
again with the tree built and runs the repair and detailed placement.

=============================================  ============  ============
figure at SS, after the tree                   first run     last run
=============================================  ============  ============
axi_clk delay stages / mean arrival            none, 277 ps  15, 721 ps
tile clock-pin delay stages                    none          2 to 5
tile clock pins, mid arrival                   285 to 367    413 to 435 ps
clk sink latency, min / max                    342 / 802 ps  581 / 791 ps
hold buffers                                   908           890
worst clock-pin slew at typical                (not read)    47.5 ps
setup WNS / TNS (ps)                           -176 / -3014  -81 / -317
=============================================  ============  ============

The clk latency spans 581 to 791 ps, the top of it being the registers behind the
clock gates. With the balancing stages but before the slew step, the tiles' clock pins
read 124 to 163 ps of slew at typical, since the stages stood at the tree's buffer far
from the pin, and 40 register pins about 80 ps. The clock-pin slews are placement
estimates.

Stages
------

The figures after the tree are from ``4_cts.odb`` with placement parasitics, those at
global route from the flow's repair log, and the routed ones from ``6_final.odb`` with
the flow's extracted SPEF, read in one session for each corner with the functional
SDC.

===========================  ===============  ==============  ==============
figure                       after the tree   global route    routed
===========================  ===============  ==============  ==============
setup WNS / TNS, SS (ps)     -80.9 / -316.9   -138.1 / -668   -73.6 / -456.6
setup WNS, FF (ps)           +123.2           (not read)      +102.7
hold WNS, SS (ps)            +1.5             +10.0           -23.1
hold WNS, FF (ps)            +6.6             +10.0           -7.0
hold buffers added           890              261             none
===========================  ===============  ==============  ==============

==========================================  ============================================
routed figure                               value
==========================================  ============================================
global route overflow                       0 on every layer (M7 at 1.2% of its tracks)
router's violations at the end              0 (6,249 after the first pass)
signal wire / vias                          328,121 um / 243,759
own cells, taps and fill aside              24,721, 3,675 um2
Vt shares of the own cells (count)          RVT 76.7%, LVT 9.5%, SLVT 13.8%
design area                                 53,215 um2, 55% of the core with tiles and SRAMs
clk register latency, SS                    552 to 733 ps, 181 ps spread with the gated ones
axi_clk register latency, SS                638 to 752 ps
mean clock arrival, typical                 clk 477 ps, axi_clk 490 ps
worst clock-pin slew, typical               48.8 ps, none over 60
Liberty slew limit (320 ps at SS)           97 pins over it
==========================================  ============================================

=====================  ======================================================
stage                  run time (six threads)
=====================  ======================================================
clock tree and repair  8 min 39 s, most of it the balancing loop
global route           4 min 29 s
detailed route         34 min 14 s, beside another run of the flow on the machine
fill, report, GDS      about 6 min
=====================  ======================================================

Failing paths
-------------

The setup misses at SS are all on the tile chains' test pins in the functional mode,
which keeps the half-cycle port budget of the specification on every port. The pins lie
on the east half of the north edge, and ``u_tile0`` sits in the far south-west corner,
so its scan nets run about 480 um::

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
        500.00 1234.11 v input external delay
                        1505.12   data arrival time
                        1431.48   data required time
                         -73.64   slack (VIOLATED)

The worst are ``u_tile0/scan_in[0]`` (-73.6 ps), ``u_tile0/scan_in[2]`` (-67.4 ps),
``scan_out[12]`` and ``scan_out[17]`` (-47 ps) and ``u_tile0/scan_in[3]`` (-22.5 ps),
thirteen endpoints in all. ``scan_in[3]`` read +14 ps at placement only because the
earlier view had no insertion delay. A skew between the tile and the top's registers
cannot recover both the input and the output of one tile's chains, so the fix has to
shorten the wires, for instance by routing these nets on M6 and M7 with repeaters
placed along the straight line, or by moving the tile chains' pins.

The hold misses at SS (-23.1 ps at ``u_delay_buffer.in_word[79]``, three endpoints) and
FF (-7.0 ps, ``in_word[79]`` and two ``u_tile4/feed_data`` pins) and the 97 pins over
the Liberty slew limit appeared only with the routed parasitics, since the flow repairs
nothing after detailed routing. They need one repair round on the routed database.

Sign-off
--------

``signoff run signoff/nzc.toml -j 6`` on the routed database and its GDS took 30
minutes and ended in FAIL, with 24 checks passed. These failed:

===========  =========================================================================
check        items and figures
===========  =========================================================================
slack        setup/func/SS -87.8 ps (7 endpoints), output_setup/func/SS -32.8 ps (8),
             hold SS -11.6 ps (4), TT -3.3 ps (2), FF -5.7 ps (43), the same in shift
electrical   slew at SS, 96 pins over 320 ps, worst 443 ps
structure    22 unread inputs and 2 constant outputs not listed, since listed under
             ``[[allow]]``; ``--only structure`` then passed, 7 of 7
crossings    the two reset synchronizers have no ``[[crossing]]`` entry
levels       no run of the tile's own has judged the merged GDS
record       ``runs/signoff.csv`` has no row for the top (an error, not a failure)
===========  =========================================================================

Clocks (16 of 16, slew, skew and the port registers), sdc, constrained, exceptions,
routing, macros, grid, lvs and drc with the tile's GDS merged, power (55.1 mW), ir,
gatesim, equiv, bench, mutants and corners passed. The drc deck ran on 200 of the die's
999 windows. The failures stand in ``signoff/pending``.

Not checked
-----------

The tile's views come from its database after the tree with placement parasitics, so the
top was balanced to an insertion delay that the routed tile will move. No repair round
was run on the routed database, and ``make top-final`` was not run from a clean
checkout.
