nzc_tile clock tree, routing and views, first runs
==================================================

The tile was taken from synthesis to GDS and views with ``make tile-views`` (ORFS with
``flow/nzc_tile/config.mk``, six threads), on the tile RTL of commit 31494e3 with
``TAPS`` = 23. The ORFS steps took 1,761 s in all, of which detailed routing took
1,080 s, global routing 147 s and the clock tree stage 98 s. Figures marked sign-off
come from ``signoff run signoff/nzc_tile.toml -j 6``, which took 6 min. The other
slacks were read in OpenSTA with one corner a session, the functional SDC as sign-off
reads it (``scan_en`` held low) and propagated clocks after the tree. The picture
``nzc_tile_routed.png`` was drawn from the final DEF by
``flow/scripts/layout_picture.py --routed``.

Synthesis without constant flops
--------------------------------

With ``SYNTH_MINIMUM_KEEP_SIZE`` = 800 each multiplier's compressor stayed a module of
its own, and the constants of its rows stopped at its ports. Three settings were
taken through placement. Constant flops were counted in the synthesized database by
tracing each D pin through buffers to a tie cell, and setup is at SS with ideal clocks.

==================================  =======  ==========  ===========  ============
synthesis                           flops    constant D  cell area    placed setup
==================================  =======  ==========  ===========  ============
``SYNTH_MINIMUM_KEEP_SIZE`` = 800   2,959    592         3,749.9 um2  +136.0 ps
``SYNTH_MINIMUM_KEEP_SIZE`` = 3000  2,366    3           3,214.6 um2  +50.7 ps
flat (``SYNTH_HIERARCHICAL`` = 0)   2,361    2           3,128.7 um2  +152.7 ps
==================================  =======  ==========  ===========  ============

At 3000 the multipliers and their compressors are flattened into the tile and only
the adder tree's compressors stay modules. The worst path was then a pre-adder, whose
slack fell from +149.9 ps to +50.7 ps while the multipliers and the adder tree kept
theirs. Flat synthesis keeps the pre-adder at +152.7 ps and is now used. The tie cells
at the floorplan fell from 526 to 6, and the outline from 84.564 x 84.780 um to
77.382 x 77.760 um. Two flops keep a constant D that synthesis does not see
(``g_tap[11].u_multiplier.product[103]`` and ``u_adder_tree.middle_q[179]``).

Clock tree
----------

The clock wires are estimated with M5's resistance (``set_wire_rc -clock -layer M5``
in ``flow/nzc_tile/layer_rc.tcl``) and the tree uses BUFx12 alone. The tree builder
put the 13 clock gates on a tree of their own, built the gated nets below them and
balanced both sides with delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 13 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1977 sinks.
   [INFO CTS-0010]  Clock net "u_coef_bank.active_clk" has 192 sinks.
   [INFO CTS-0036]  inserted 10 delay buffers

Four variants were built on the same placement and read at TT with placement
parasitics:

==============================================  ===============  =========
tree                                            mean latency     spread
==============================================  ===============  =========
BUFx12 (kept)                                   246.6 ps         15.7 ps
BUFx4, BUFx8 and BUFx12                         251.3 ps         14.4 ps
BUFx12, ``-no_insertion_delay``                 185.9 ps         130.3 ps
BUFx12, ``-macro_clustering_size 13``           240.4 ps         45.9 ps
==============================================  ===============  =========

Without the delay buffers the spread grows to 130 ps, so the two that they add on
each side (about 45 ps at TT) are kept. On the routed tile sign-off gives a clock
latency of 303.0 ps at SS (211.1 ps at TT, 158.4 ps at FF), a clock skew of 23.7 ps,
port registers within 8.8 ps of the mean and a clock-pin slew of 24.5 ps at TT.

Hold repair and its margin
--------------------------

The stage reads the SDC again after the tree and repairs at both corners::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1230 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2176 hold buffers.

The worst endpoint was ``coef_wr_data_q[4]/D`` at -40.0 ps. Input hold is counted
from the mean register clock with a minimum delay of 0, and the derates take 5% of the
whole insertion delay from that reference and add 5% to the capture clock with no
common path to credit. Scan links from a gated branch to a free one (the active bank
into the shadow entries) lose their skew in the same way. Global routing added 30
more buffers. A run of the same flow with a margin of 15 ps compares as follows:

=====================  ============  ==========  ==========  ==========  =======  ======
``HOLD_SLACK_MARGIN``  hold buffers  FF hold     SS setup    cell area   power    IR
=====================  ============  ==========  ==========  ==========  =======  ======
15 ps                  1,214         +9.9 ps     +131.9 ps   3,386.3     12.53    0.465%
25 ps                  2,206         +20.9 ps    +130.9 ps   3,458.6     12.72    0.436%
=====================  ============  ==========  ==========  ==========  =======  ======

Areas are in um2, power in mW, and slack, area, power and IR are sign-off's on the
routed tile. At 15 ps the routed tile read +9.9 ps at FF, and the top's flat timing
reads a tile's hold 4 to 6 ps worse, so the margin is 25 ps. That is 0.93
hold buffers a flop, against the floorplan's allowance of 0.25, and the utilization
stays at 61.3%.

Routing
-------

Signals route on M2 to M6. Global routing had no overflow with the platform's
adjustment of 0.25::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              149732         64761           43.25%             0 /  0 /  0
   M3              207063         80981           39.11%             0 /  0 /  0
   M4              158054         20819           13.17%             0 /  0 /  0
   M5              152658          5777            3.78%             0 /  0 /  0
   M6               97602           632            0.65%             0 /  0 /  0
   Total           765109        172970           22.61%             0 /  0 /  0

Detailed routing converged in five iterations (7,077, 760, 564, 15 and 0 violations).
Sign-off's router check found no marker, the kit's DRC deck found no violation beyond
the stock markers, and LVS passed. The kit has no antenna rules. Signal wire is
101,354 um with 252,610 vias, of which M2 and M3 carry 77%.

Figures
-------

=============================  ===========  =========  ========  =========  ========
stage                          parasitics   SS setup   SS hold   FF setup   FF hold
=============================  ===========  =========  ========  =========  ========
placed, ideal clocks           placement    +152.7 ps  +19.5 ps  +306.0 ps  +4.8 ps
after the tree and repair      placement    +130.7 ps  +62.7 ps  +301.3 ps  +24.7 ps
global route                   estimated    +117.3 ps  +64.7 ps  +296.5 ps  +25.0 ps
routed, sign-off               extracted    +130.9 ps  +60.6 ps  +299.3 ps  +20.9 ps
=============================  ===========  =========  ========  =========  ========

TNS is 0 at every stage and corner, and the shift mode has the same hold slacks.

=======================================  ==========================================
figure                                   value
=======================================  ==========================================
core, die                                75.222 x 75.600 um, 77.382 x 77.760 um
cells, cell area                         25,361 placed, 3,458.6 um2
utilization                              61.3%
threshold flavours, fill and taps aside  RVT 96.6%, LVT 3.1%, SLVT 0.3%
power on the workload (TT)               12.72 mW, 2.28 mW of it in the clock
IR drop (TT, fed at the M6 pins)         0.436% (3.05 mV), limit 0.5%
=======================================  ==========================================

Views
-----

``make tile-views`` writes the LEF abstract, a Liberty view and a SPEF for each of
SS, TT and FF, the netlist, the SDC and the GDS into ``build/nzc_tile/views/``. Each
timing view comes from a session with that corner's libraries alone and
``constraints/nzc_tile_views.sdc``, which has no port driver. The clock to
``lane_data[0]`` at the smallest load reads 473.2 ps at SS, 324.0 ps at TT and
239.0 ps at FF. The kit has one set of extraction rules, so the three SPEFs differ
only in their date line.

Sign-off and open points
------------------------

The full run gave SIGNOFF PASS, with 28 checks passed and frozen, macros, antenna,
rebuilt, levels and faults not applicable. The tile has no row in
``signoff/pending``.

* The first ``make tile-views`` from synthesis stopped after detailed routing, when
  ORFS could not move the step's log (``mv: cannot stat .../5_2_route.tmp.log``). The
  cause was not found, and the same target run again from the routing stage passed.
* The top's flat timing with these views and SPEFs was not run, so the 4 to 6 ps it
  takes from the tile's hold is assumed, not measured here.
* The Liberty views are not compared with the layout by sign-off.
