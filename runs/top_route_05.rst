nzc route 5: the fourth clock tree
===================================

The top was rebuilt from synthesis in the working build folder on the tile of the
closure run (tile route 2), eight threads, with the files of commit 3e01752 and the two
fixes that the build itself called for (commits 7769124 and a4cbf0c). The sign-off
checks of this section were run with ``signoff run --only`` on that database, so the
full sign-off and the project's own checks of this tree are those of the release run
(``release_1_0.rst``), which was built from the same files. Global routing with the
trial route of the trim took 9 min 33 s and detailed routing 34 min 54 s.

Cause
-----

The third tree (commit 17bb85f) halved each register leaf over 30 um once. Timed at
TT on its own routed wires, four leaves of six flops over 33 to 47 um still read 70 to
78 ps at their far pins, each behind a BUFx16f whose output edge was only 44 to 45 ps::

   clknet_leaf_27_clk_regs   BUFx16f  sinks 6 span 33.2 um  driver out 43.8 ps  worst 77.8 ps
   clknet_leaf_12_clk_regs   BUFx16f  sinks 6 span 47.2 um  driver out 45.2 ps  worst 75.0 ps

The wire, not the driver, set the edge. The same reading, taken over every clock sink
rather than the flops alone, showed what the earlier count had left out:
``u_tile4/clk`` read 231.4 ps, and the SRAM clock pins 56 to 73 ps. The trim had taken
out ``u_tile4``'s only stage, so its pin hung on 86 um of a tree leaf. The sign-off run
of route 4 reads the same pin at 232.6 ps at TT (``timing/func/TT/sta.tsv``), but
sign-off's clock-pin slew check counts 3,887 register clock pins and leaves out the
twelve macro clock pins, so it reported 114.8 ps at a flop instead.

Fix
---

* ``flow/nzc/cts_post.tcl`` splits every register leaf again and again, along its
  longer side and by the position of each sink pin, until none spans more than 20 um.
  This tree took 49 splits.
* Every tile pin gets at least one stage of its own at the pin after the tree.
* ``flow/nzc/clock_trim.tcl`` no longer takes a late pin's own stage. It removes the
  buffer ahead of the stage where that buffer drives the stage alone, and otherwise
  feeds the stage from the net one tree level earlier.

The first build stopped in the trim. ``u_tile4`` was early and got a stage in the first
round, before any round of detailed placement had run in the session, and
``insert_buffer`` crashed in the detailed placer::

   [INFO FLW-0985] u_tile3/clk: remove delaybuf_0_clk
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

The trim now runs the detailed placer once before its first round (commit 7769124).
It then converged in three rounds with every tile pin 0 to 16 ps over its target::

   [INFO FLW-0980] round 3 u_tile0/clk: arrival 368.0 ps against 356.9 ps
   [INFO FLW-0980] round 3 u_tile4/clk: arrival 367.0 ps against 356.9 ps
   [INFO FLW-0980] round 3 u_tile6/clk: arrival 373.1 ps against 356.9 ps
   [INFO FLW-0981] tile clock pins trimmed in 3 rounds

Leakage recovery
----------------

The top's recovery then stopped on its own guard::

   recover_leakage: before setup WNS    17.05 ps  TNS       0.00 ps (SS)  hold WNS   10.06 ps (FF)
   recover_leakage: after  setup WNS    16.60 ps  TNS       0.00 ps (SS)  hold WNS   10.02 ps (FF)
   Error: recover_leakage.tcl, 230 recover_leakage: timing got worse

The path into ``u_regs.u_active_gate.u_icg/ENA`` lost 1.8 ps with no swapped cell on
its nets. Its NOR2 carried a slower edge to its output (77.0 to 83.0 ps) from its other
input, whose driver had gone to RVT, since the timer takes the worst input slew to the
output. The drivers of the other inputs of every cell on a hurt path now go back as
well (commit a4cbf0c): 13 swaps were taken back and setup ended at 17.06 ps. The tile's
recovery has no path under its 20 ps margin, so its result is unchanged.

Results
-------

Clock figures from ``signoff run signoff/nzc.toml --only clocks,electrical`` and the
slack from ``--only slack,clocks,electrical``, on the database after the ECO. For
route 4 the tile and SRAM clock pins are sign-off's timing facts at TT (the SRAMs' read
clock pins only), and for the other two the flow's own extraction at TT, read over every
clock sink.

===================================  ===============  ===============  =================
item                                 route 4          third tree       route 5
===================================  ===============  ===============  =================
register clock-pin slew at TT        114.8 ps, 79     77.8 ps, 16      54.6 ps, none
                                     over 60          over (flow)      over
tile clock pins at TT                16.0 to 232.6    up to 231.4      15.9 to 16.5 ps
                                     ps               ps (flow)        (flow)
SRAM clock pins at TT                68.2 to 91.9 ps  56.2 to 73.4 ps  39.6 to 45.6 ps
                                                      (flow)           (flow)
clk port skew at SS                  42.3 ps          -                22.3 ps
setup WNS at SS                      +20.1 ps         +41.3 ps (GRT)   +17.1 ps
hold WNS                             +8.4 ps (FF)     -                +9.7 ps
slew pins over their limit           1 (SS)           -                1 (SS), 6 (FF)
===================================  ===============  ===============  =================

Clocks now pass. Setup read +6.0 ps at global route, against +41.3 ps for the third
tree, and +17.1 ps once routed.

What is still open
------------------

Electrical still fails on seven pins, each behind a driver that the ECO already runs
in SLVT:

* ``u_tile3/feed_data[19]`` at 82.8 ps at SS against the 80 ps that the tile's views
  allow at a data pin, the last wire of a feeder bus from a BUFx12f repeater;
* six loads of one net at up to 321.9 ps at FF against 320. The net carries
  ``u_delay_buffer.fetch_ptr[0]`` to 108 loads of the read-data select behind a
  BUFx24. Its wire holds 15.5 fF and its pins 92 fF at FF, and the buffer's own edge is
  20 ps. Neither Liberty nor the SDC limits fanout, so placement's repair sized the
  buffer up instead of splitting the net.

A fanout limit at placement would split that net, and a further repeater would cure
the feeder wire, but both move every later stage, so they were left for a later build.
Both stand in ``signoff/pending``.
