nzc route 10: SRAM clock pins on their own buffers, long clock nets repeated
============================================================================

Route 10 is the top of commit 3bbf523 on the delivered tile. It was built twice from
synthesis with the same result: in a working folder at six threads, and as the first
``make signoff`` of a clean checkout of that commit at eight threads, which was stopped
during the top's sign-off, once its electrical check had failed. The commit changed three things against route 9:

* each SRAM's ``rclk`` and ``wclk`` move to a copy of their leaf's driver, placed at the
  ``rclk`` pin, once they have joined the register tree;
* a clock net that stays over its slew limit behind a BUFx24 gets a BUFx12 halfway to
  each group of loads more than 50 um from its driver, or is halved with a copy of its
  driver when its loads are near, and the trim keeps those repeaters;
* the flow repairs the AXI inputs' hold 10 ps beyond their budget.

The tree step's own lines on the clean checkout::

   [INFO FLW-0973] 8 SRAM clock pins joined to the register tree, 4 SRAMs on buffers of their own
   [INFO FLW-0986] long clock nets: 14 repeaters to far loads, 4 nets halved, in 5 rounds
   [INFO FLW-0976] 25 clock buffers taken up for slew, worst clock input 49.4 ps behind clkbuf_0_u_axi_slave.read_clk

The step ran its four rounds, and its message counted one more (corrected in commit
3d0cb75). Route 9's step had ended at 167.9 ps behind ``wire9610``.

Sign-off
--------

The top's full sign-off of the working folder (2,063 s at six threads, no ``--record``)
passed 27 checks. Clocks failed only because the pending rows for route 9's two clock
pins had nothing left under them. Electrical failed on one pin::

   fail slew/func/SS: 1 pins over; worst wire9440/A 0.3201 ns (at most 0.32)
   fail pending/slew/func/TT: nothing fails under the pending row nzc:clocks:slew/func/TT: remove the row

The clean checkout's sign-off read the same pin at the same 0.3201 ns.

==============================  ===============  ===============
figure                          route 9          route 10
==============================  ===============  ===============
setup WNS at SS, func           +20.2 ps         +20.1 ps
hold WNS (FF)                   +6.4 ps          +5.2 ps
register clock-pin slew at TT   62.3 ps, 2 over  25.8 ps
SRAM clock pins at TT           51.1 ps          35.3 ps
clock-tree pins over 60 ps, TT  17 of 5,369      1 of 5,427
worst clock-tree pin, TT        175.5 ps         65.8 ps
slew pins over their limit      0                1 (320.1 ps)
IR drop, power                  2.07%, 156.3 mW  2.07%, 156.5 mW
hold buffers at the tree step   1,982            1,941
==============================  ===============  ===============

The slew pin is the input of a feeder repeater on ``feed_data[420]``. Its driver, a
BUFx3 already in SLVT, sits 83 um north of it, and the net is routed around a tile on
M2 and M3 over 154 um (5.1 kohm, 32.8 fF in the sign-off extraction). Global route
estimated the pin at 253.4 ps at SS, under the 256 ps that the 20% slew margin allows,
and routing added 26%. The route stage now repairs with a 30% margin (commit 3d0cb75).

The one clock-tree pin over 60 ps is ``wire9609/A``, the tree builder's first repeater,
76 um from the ``clk`` port that the constraints drive with a BUFx2. Each clock port
now drives a BUFx16f placed at the port (commit 3d0cb75).

Flat timing
-----------

``make flat-timing`` on the working folder met in three sessions and read -3.00 ps of
hold in the fourth, shift at FF, at ``s_axi_wdata[6]``:

=======  ======  ==========  =========  ==================
mode     corner  setup WNS   hold WNS   clk port skew
=======  ======  ==========  =========  ==================
func     SS      +20.11 ps   +18.65 ps  -40.12 ps (50)
shift    SS      +766.63 ps  +8.10 ps   -40.12 ps (500)
func     FF      +313.56 ps  +5.18 ps   -32.14 ps (50)
shift    FF      +882.18 ps  -3.00 ps   -32.14 ps (500)
=======  ======  ==========  =========  ==================

That session referred the AXI ports' budget to ``u_axi_reset_sync.rst_meta_n``, whose
clock arrives 30 ps ahead of axi_clk's mean. The script set the scan flops' SE to 1 only
after reading the SDC, so the reference register was chosen while every gated register
had no clock. The script now makes that change in a copy of the SDC ahead of the port
budgets (commit 5c5da73), and the same session then read +5.18 ps and met. Route 9's
-0.87 ps in the same session is taken to have had this cause, since its reference was
also a register other than sign-off's. It was not rerun.

The top's own slack at the tile pins against flat timing (``tile_pins.txt``, positive
where the top's own run is optimistic):

=======  ======  ============  =============  ==================================
mode     corner  check         worst          pin
=======  ======  ============  =============  ==================================
func     SS      input setup   +20.62 ps      ``u_tile2/feed_data[10]``
func     SS      input hold    -2.18 ps       ``u_tile0/feed_data[65]``
func     SS      output setup  +0.46 ps       ``u_tile1/lane_data[14]``
func     SS      output hold   +12.50 ps      ``u_tile7/scan_out[1]``
func     FF      input hold    -3.21 ps       ``u_tile0/feed_data[65]``
func     FF      output hold   +17.88 ps      ``u_tile6/scan_out[0]``
=======  ======  ============  =============  ==================================
