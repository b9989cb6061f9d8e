nzc routes 8 and 9: the kept tree, signed off in a working folder
===================================================================

Both tops were built from synthesis in clones on the delivered tile, eight threads,
route 8 from commit e2ee932 and route 9 from commit 26b9c6b. They carry the fanout
limit, the 60 ps repair edge at the tile pins, the corrected tile views and route 5's
clock tree with stronger drivers on slow nets (``top_route_06.rst``). Route 9 differs
from route 8 only in its clock tree step, which also takes slow leaves on to BUFx24.
They are not release runs: a release run of commit 26b9c6b from a clean checkout was
started and stopped before its top was built, so that this work could land.

Sign-off
--------

Route 8 was checked with ``signoff run --only slack,clocks,electrical``. Route 9 had
the tile's full sign-off run on the same tile (SIGNOFF PASS, 27 checks) and then the
top's full sign-off run (980 s, ten threads), with no pending rows and without
``--record``. Its top passed 28 checks and failed one::

   FAIL  clocks       14 of 16 items passed, 151 s
           fail slew/func/TT: 62.335 ps (at most 60), tile_coef_wr_data[60]$_DFF_P_/CLK; 2 of 3887 pins over
           fail slew/shift/TT: 62.335 ps (at most 60), tile_coef_wr_data[60]$_DFF_P_/CLK; 2 of 3887 pins over

Electrical, with every slew and capacitance item, passed, and so did DRC, LVS, IR drop
(2.07%), power (156.3 mW), equivalence, the bench and the record, whose figures lie
within 2% of release 1.0's. With the two rows for these pins in ``signoff/pending``,
the top's verdict is OPEN.

==============================  =============  ===============  ===============
figure                          release 1.0    route 8          route 9
==============================  =============  ===============  ===============
setup WNS at SS, func           +17.1 ps       +20.1 ps         +20.2 ps
hold WNS (FF)                   +9.7 ps        +4.9 ps          +6.4 ps
slew pins over their limit      7              0                0
register clock-pin slew at TT   54.6 ps        61.1 ps, 2 over  62.3 ps, 2 over
flat setup, func SS             +17.06 ps      -                +20.16 ps
flat hold, func SS              +15.41 ps      -                +22.43 ps
flat clk port skew, func SS     +22.72 ps      -                +24.20 ps
top Vt RVT/LVT/SLVT, delivered  98.1/1.1/0.7%  -                98.3/1.3/0.5%
top TT leakage, delivered       5.55 uW        -                4.77 uW
==============================  =============  ===============  ===============

The two clock pins lie on ``clknet_leaf_12_clk_regs``, the leaf that also carries the
``rclk`` and ``wclk`` pins of ``u_delay_buffer.u_bank0_low``. Its BUFx24 puts out
39.9 ps at TT, and the two flops at the far end of the leaf read 62.3 ps: the leaf's
wire sets the edge, so a stronger driver gained nothing (61.1 ps behind a BUFx16f on
route 8). The SRAM's clock pins on a leaf of their own is the next step. Release 1.0's
placement, before the fanout limit, had read 54.6 ps on this leaf's tree.

The tile pins against flat timing
---------------------------------

With the corrected views, the top's own hold at the tile pins is within a few
picoseconds of flat timing or pessimistic, func SS (``make flat-timing``,
``tile_pins.txt``):

=====================  ===================  ===================
own minus flat         release 1.0          route 9
=====================  ===================  ===================
input hold, worst      +21.14 ps            +0.60 ps
input hold, mean       +16.30 ps            -4.54 ps
output hold, worst     +21.48 ps            -2.36 ps
input setup, worst     +26.09 ps            +18.41 ps
output setup, worst    +0.27 ps             +2.81 ps
=====================  ===================  ===================

Setup at the tile inputs stays optimistic by up to 18.4 ps, because the setup
constraints are written without the derates: derated, they put the top's own setup
18.5 ps below flat timing at ``u_tile0/feed_data[84]`` on release 1.0's database. The
channel's flat setup, +20.16 ps at SS, covers it.

The clock trees
---------------

``make clock-slew`` on route 9 finds 17 of 5,369 clock-tree pins over 60 ps at TT::

   clock_slew: buffer    1404 pins, worst TT 175.51 ps at clock_delay_13/A, SS 182.44 ps at clock_delay_13/A, FF 172.86 ps at clock_delay_13/A
   clock_slew: register  3887 pins, worst TT 62.34 ps at tile_coef_wr_data[60]$_DFF_P_/CLK, SS 75.28 ps at tile_coef_wr_data[60]$_DFF_P_/CLK, FF 56.53 ps at tile_coef_wr_data[60]$_DFF_P_/CLK
   clock_slew: tile         8 pins, worst TT 21.86 ps at u_tile0/clk, SS 30.74 ps at u_tile0/clk, FF 17.20 ps at u_tile0/clk
   clock_slew: TT limit 60.00 ps, 5369 pins, worst 175.51 ps at clock_delay_13/A (buffer, SS 182.44 ps, FF 172.86 ps), VIOLATED, 17 over

The buffers over the limit are the tile stages and leaf buffers fed by the two nets that
carry the tiles' clock across the die, one driver to leaf buffers at the tile pins over
about 185 um. Repeaters on those wires made the tiles' clock later than the registers'
by more than the trim can take out (``top_route_06.rst``). Both misses stand in
``signoff/pending``.

Own checks
----------

On route 9: ``SCAN PASS top 38 chains 22775 flops``, the functional test-port proof
(``FUNC PROOF PASS top``, and the release run with ``scan_en`` random failed as it
must) and the Vt report above. Flat timing met three of its four sessions and missed
hold in shift at FF by 0.87 ps::

   flat_timing: func fast setup WNS 303.52 ps TNS 0.00 ps, hold WNS 6.42 ps TNS 0.00 ps
   flat_timing: shift fast setup WNS 885.42 ps TNS 0.00 ps, hold WNS -0.87 ps TNS -0.87 ps

The path runs from ``s_axi_wdata[14]`` to ``u_axi_slave.req_wdata[14]``, a port budget
path. The flat session at FF takes ``u_axi_slave.s_axi_arready``'s clock pin as the
register nearest the mean, while sign-off, choosing over all corners, takes
``u_axi_slave.req_addr[9]``'s and reads +6.4 ps on the same path. At FF the own slack at
the tile pins reads input hold -1.60 ps at worst and output hold +16.30 ps at
``u_tile4/scan_out[0]``, whose port budget depends on the same choice of reference. The
four-state check and the tile's own checks were not part of this preview.
