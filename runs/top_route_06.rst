nzc routes 6 and 7: slew at the tile pins and the select, the clock trees' inner nets
=====================================================================================

Both tops were built from synthesis in separate clones on the tile of release 1.0,
eight threads. Route 6 carried the fanout limit, the faster repair edge at the tile
pins and the new refeed, on the tile views of release 1.0. Route 7 added the corrected
tile views and a first repair of the clock trees' long wires; it was stopped in
detailed routing once its global route showed the tiles' clocks far behind the
registers'. The build after them is that of release 1.1 (``release_1_1.rst``).

Slew at the tile data pins
--------------------------

Release 1.0 had repaired the drivers of the tile data pins to 64 ps on global-route
estimates (the views' 80 ps less the 20% slew margin), and the routed pins read up to
82.8 ps at SS. The worst, ``u_tile3/feed_data[19]``, sat 88 um from its BUFx12f
repeater; a BUFx2 33 um away gave 69.9 ps and a BUFx24 80 um away 67.8 ps, so both the
length and the drive of the last wire set the edge. The routed edge was 1.29 times its
repair target. The flow now reads copies of the tile's views whose data pins allow
60 ps (48 ps with the margin), which the same ratio puts at 62 ps routed.

=================================  ===============  ===============
worst slew at SS (sign-off SPEF)   release 1.0      route 6
=================================  ===============  ===============
any tile data pin                  82.8 ps          56.5 ps
``feed_data``, 1,024 pins          82.8 ps          52.2 ps
=================================  ===============  ===============

The read-data select
--------------------

``u_delay_buffer.fetch_ptr[0]`` drove 108 loads of the read-data select behind a
BUFx24, since neither Liberty nor the SDC limits fanout. With ``set_max_fanout 32`` in
the flow's constraints, placement's repair found 18 fanout violations and built a
buffer tree. Over the register's whole fanout (257 logic loads) on sign-off's SPEF:

=============================  ================  ================
select tree                    release 1.0       route 6
=============================  ================  ================
nets, largest fanout           5, 108            17, 30
worst slew at SS               289.8 ps          199.6 ps
worst slew at FF               321.9 ps          95.4 ps
limit (cells)                  320 ps            320 ps
=============================  ================  ================

``signoff run --only slack,clocks,electrical`` on route 6 passed every slew and
capacitance item, and failed only on the four pending rows, which had nothing under
them any more. Setup read +20.1 ps and hold +3.3 ps, on the views of release 1.0.

The refeed
----------

In the fanout trial of release 1.0, the trim's refeed (``disconnect_pin`` and
``connect_pin`` inside an incremental global route) left the estimator inconsistent,
and the next removal stopped with EST-0104. The same round was replayed on the
route-5 tree in the global-route step: ``u_tile1`` refed and ``u_tile0`` then
losing its buffer stopped at once::

   EXP refeed applied
   [ERROR EST-0104] inconsistent parasitics state

The second attempt made the refeeds after the round's incremental route and followed
them by a fresh global route. A replay on the route-5 tree with the trim's own
procedures passed (``u_tile1`` refed, ``u_tile3``'s buffer removed in the same round, a
stage added in the next, then ``repair_design``), and route 6's trim needed no refeed.
On the kept tree below, though, the trim refed ``u_tile7`` in round 4, and the late-tile
step's first ``insert_buffer`` stopped::

   [INFO FLW-0985] u_tile7/clk: refeed clock_delay_23
   [INFO FLW-0984] the latest tile pin is 37.7 ps late, the others aimed 25.8 ps later
   [ERROR EST-0104] inconsistent parasitics state

The resizer has no command for the move, so the refeed is gone: the trim removes only a
buffer that drives a late pin's stage alone, and leaves any other late pin to the
late-tile step, which aims the other tiles later. On the same tree the trim then
finished in four rounds with ``u_tile3`` 26.7 ps late and the others aimed 18.3 ps
later, and the flow's global route ran through its repairs.

The clock trees
---------------

The own clock-slew check (``make clock-slew``), run on release 1.0's build, found 30
buffer inputs of the upper clk tree over 60 ps at TT, up to 182.7 ps. All lay on five
nets: the two nets that carry the tiles' clock across the die (``clknet_1_1_0_clk``,
284 um from a BUFx16f to nine buffers) and three second-level nets of the register
tree (a BUFx12 into 12 to 21 buffers over 73 to 83 um). Sign-off's clock check counts
only register clock pins and passed.

Route 7 put repeaters (``repair_clock_nets -max_wire_length 70``) on every tree wire
before the tile stages and the leaf splits, and took drivers up to BUFx24 or split them
at 50 ps. At the trial global route the tiles then came 28 to 144 ps after their
target, with no earlier tap within 70 um::

   [INFO FLW-0980] round 1 u_tile1/clk: arrival 515.3 ps against 371.0 ps
   [WARNING FLW-0983] u_tile1/clk: late by 147.6 ps with no earlier tap
   [INFO FLW-0984] the latest tile pin is 147.6 ps late, the others aimed 101.1 ps later

``u_tile1``'s clock ran from the leaf buffer's place in the tree builder's topology
down to y = 94 um and back up to the tile at y = 173 um: the repeaters had been placed
on the wires before the leaf splits moved the leaf buffers out to the tile pins. The
stronger drivers had also taken 33 ps off the registers' mean arrival, which the tiles
cannot follow. Route 7 was stopped.

Trial tree steps on route 6's placement followed (CTS and the trial global route only):

=====================================================  ================================
tree step                                              result
=====================================================  ================================
repeaters after the leaf splits, slow nets split at    the net above a split stretched
their sinks' centre                                    to 177 um (157 ps at SS)
as above, slow leaves split beside their driver        130 splits, tiles up to 104 ps
                                                       after their target
inner nets split beside their driver, stages at        a repeater net read 55.9 ps at
``clkbuf_0_clk_regs`` until the latest tile meets      TT on estimates, and
its target                                             ``clkbuf_0_clk_regs`` reaches
                                                       only 474 of the 3,887 top
                                                       registers, so its stages skew
                                                       the registers instead
as above, plus a repeater halfway to a far sink and    two root stages in the trim
stages at both roots in the trim                       moved the registers' mean by
                                                       7.5 ps
=====================================================  ================================

None of them is kept. The release 1.1 tree is route 5's with one change: a clock net
whose loads are all buffers and whose slowest input reads over 50 ps at SS goes to
BUFx16f and then BUFx24 (19 buffers on route 6's placement). That covers the register
tree's second level but not the two long nets of the tiles' tree, which read 165.2 ps
at SS on placement estimates behind ``wire9610``. What the release build reads is in
``release_1_1.rst``.

Not checked here
----------------

Route 6's hold and the tile-pin comparison were taken on the views of release 1.0, and
route 7 and the trial tree steps were not routed. The flat timing, the clock-slew check
and the full sign-off of the kept tree are those of release 1.1.
