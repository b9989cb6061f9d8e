Top route 11: spare cells and exact views, working build
=======================================================

The top was built to GDS with the spare cells (``flow/nzc/spares.tcl``) and on the tile's
views with derated setup tables (``tile_views_01.rst``), then signed off and given ECO 1,
in working folders under the build cache. Every stage ran at eight threads unless given.
The tile is release 1.1's delivered database, copied, not rebuilt. The runs found four
faults in the new scripts, each fixed on main, and main's last commit has not been built
from an empty folder. Top figures rest on the SRAM's typical-only view, so they are
estimates.

Builds
------

====================  ==========================================  =================
build                 files                                       stages
====================  ==========================================  =================
A                     spares without supply connection, the       synthesis to GDS
                      clock-gate buffer after the leaf split
B                     A with the spares' ``global_connect`` and   placement to GDS
                      the clock-gate buffer after the halving
C                     B with global connection ahead of the       placement to GDS
                      dont_touch (commit c6356c4), six threads
====================  ==========================================  =================

Build A placed 224 spares in 14 clusters and came out close to release 1.1 at the clock
tree (``clk`` target 644.5 ps against 645.0 ps, the same tile delay stages). Build B did
not repeat A: its clock flow halved 8 nets where A's halved 3, and the flow's final
report read 39.2 ps of setup slack against A's 32.3 ps. The halving left
``u_axi_slave.u_read_gate.u_icg`` (ICGx1) driving four halves at 316.5 ps, and the new
step put a buffer beside the gate::

   [INFO FLW-0987] u_axi_slave.u_read_gate.u_icg: 4 loads at up to 316.5 ps moved to a buffer beside the gate

Build C repeated build B's placement, clock tree and final report (setup 39.2 ps in the
flow's own report, 806 cells moved into the hub in both), with the spares' supply pins
joined. ``nzc_route11_spares.png`` shows its routed top with every spare marked.

The report line that follows it (FLW-0976) still read 316.5 ps from the session's stale
timing. The saved database of a run on top spares 1's placement read 22.1 ps at the gate's
output and 41.3 ps at the halves.

Sign-off of the top
-------------------

``signoff run signoff/nzc.toml -j 6`` on build A (29 min) and on build B (27 min) passed
25 checks each and failed four:

- grid and ir: 392 supply pins of the spare gates and ties were on no net. The script
  made them dont_touch, and ``global_connect`` skips dont_touch cells (ODB-0383). Build
  B's ``global_connect`` in the script therefore changed nothing. The script now connects
  first and sets dont_touch after (commit c6356c4), checked on the floorplan database:
  224 spares, 196 dont_touch, 0 open supply pins. ``make spare-cells`` now reads the
  supply pins, and it failed on build B with the same 392 pins.
- levels and record: the working folder held no sign-off run of the tile, so the tile's
  GDS was not judged and the tile's power was missing from the total (54.8 mW against
  156.5 mW recorded). Build C's folder ran the tile's sign-off (SIGNOFF PASS, 27 checks).

The other checks passed on build B, among them equiv (3,908 registers), gatesim, bench,
rtl, mutants, crossings, structure, electrical, clocks, routing, DRC and LVS.

================================  ============  ===========
figure (build B)                  release 1.2   build B
================================  ============  ===========
setup WNS at SS                   +16.7 ps      +20.2 ps
hold WNS at FF                    +3.6 ps       +9.1 ps
clk port skew at SS (50)          28.5 ps       39.4 ps
axi_clk port skew at SS (100)                   32.1 ps
register clock-pin slew at TT     25.6 ps       27.3 ps
worst data slew at SS (320)                     314.7 ps
placed cells                      27,682        27,991
cell area                         3,926 um2     3,962 um2
hold buffers at the clock tree                  2,108
================================  ============  ===========

Release 1.2's column is the top after ECO 1, build B's the top before it.

``signoff run signoff/nzc.toml -j 6`` on build C (28 min), after the tile's sign-off in
the same folder (SIGNOFF PASS, 27 checks, 8 min)::

   SIGNOFF PASS nzc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures equal build B's (setup +20.18 ps at SS, hold +9.08 ps at FF, port skew 39.4
and 32.1 ps, clock-pin slew 27.3 ps at TT, data slew 314.7 ps of 320 at SS at
``place7007/A``), with IR drop 2.07% on VDD and 1.90% on VSS, power 156.7 mW on the
workload (release 1.2: 156.5 mW) and 27,991 placed cells. ``make spare-cells`` passed on
its databases, supply pins included, and ``make spare-cells-fault`` reported all five
planted faults. The run was not recorded in ``runs/signoff.csv``.

Own checks on build B
---------------------

``make spare-cells`` (before the supply check existed) and ``make spare-cells-fault``
passed, ``make vt-report-top`` counted 27,665 cells besides the 224 spares (98.1% RVT,
1.1% LVT, 0.7% SLVT after recovery, 521.05 uW at TT with 515.60 uW of SRAM estimate),
``make scan-sim-top`` shifted 38 chains of 22,803 flops, ``make func-proof-top`` passed
and its ``scan_en`` random run failed as it must, and ``make xcheck`` passed.

``make clock-slew`` failed at one pin::

   clock_slew: TT limit 60.00 ps, 5459 pins, worst 65.58 ps at wire9588_rep6/A (buffer, SS 73.21 ps, FF 62.45 ps), VIOLATED, 1 over

The pin is the input of a repeater that the clock flow's long-net repair added. That
repair runs four rounds and stops, and on this placement it left the net ahead of the
repeater over its 50 ps target at SS. It is open.

``make flat-timing`` on build B (both final netlists, sign-off's SPEF, the tile's SPEF
from build C's tile sign-off of the same tile database) met setup, hold and port skew in
all four sessions. The top was built and timed on the tile's derated setup tables, and
its own setup at every tile input reads pessimistic against flat timing, as
``tile_views_01.rst`` measured on release 1.2's top:

=======  ======  ========  ========  ==========  ==================  ==================  ==================
mode     corner  setup     hold      clk port    own minus flat,     own minus flat,     own minus flat,
                 WNS       WNS       skew (lim)  input setup         input hold          output hold
=======  ======  ========  ========  ==========  ==================  ==================  ==================
func     SS      +20.18    +26.85    40.4 (50)   -1.41               -2.15               +6.69 ``scan_out``
shift    SS      +774.22   +26.85    40.4 (500)  +8.48 ``scan_in``   -2.15               +4.82 ``scan_out``
func     FF      +302.81   +10.32    32.3 (50)   -1.34               -3.24               +14.29 ``scan_out``
shift    FF      +889.28   +10.32    32.3 (500)  +15.21 ``scan_in``  -3.24               +13.38 ``scan_out``
=======  ======  ========  ========  ==========  ==================  ==================  ==================

Each own-minus-flat figure is the least pessimistic pin, in ps. The ``scan_in`` setup in
the shift mode and the ``scan_out`` hold come from the register that the port budgets
count from, which flat timing picks among every register of the channel
(``tile_views_01.rst``). Output setup read +1.09 ps at worst (``u_tile7/lane_data[13]``,
SS). Release 1.2 read +18.72 ps of input setup at SS and +20.08 ps of ``scan_out`` hold at
FF.

ECO 1 on the top with spares
----------------------------

ECO 1's round failed four times on builds A and B, each on a cause in the round's own
script:

- ``FLW-1008`` no chain neighbour on the leaf of ``u_regs.active_clk``: every flop of
  that leaf drove its chain through a hold buffer. The round now takes the nearest flop
  of the same gated clock (``FLW-1018``), and inserts the format stages behind a chain
  neighbour of the commit flop's clock, since ``commit_stage[4]`` drove no scan input
  straight either (``FLW-1019`` names such a flop).
- Its guard then failed setup, +20.19 to -21.67 ps at SS, on ``u_core_reset_sync`` to
  ``tile_rst_n[2]``: the new loads hung on the core reset's nearest tap, which fed the
  tiles' reset branch. The new logic now takes that tap through one buffer.
- Its guard failed setup again, +20.18 to -18.20 ps, on ``u_axi_slave.req_addr[11]`` to
  the enable of ``u_regs.u_active_gate``: the address decode's loads on the flops'
  outputs. With a buffer for each tap whose driver had under 40 ps of setup slack, placed
  at the new logic, it still read -17.86 ps on the same path, because the wire from the
  flop to the buffer stayed on the flop's output. The buffer now stands at the tap's
  driver (commit af085e9).

Build B's round with that script (six threads, 33 min) passed its guard::

   [INFO FLW-1013] eco_format: 39 nets touched, 122 others rerouted, 0 lost
   [INFO FLW-1016] eco_format: 56 cells added, 67 fill cells removed
   eco guard: setup slow:    20.18 ->     3.32 ps kept
   eco guard: hold  slow:    13.45 ->    13.17 ps kept
   eco guard: hold  fast:     6.45 ->     6.40 ps kept
   eco guard: PASS

Its worst path is the ECO's own read data, ``u_axi_slave.req_addr[3]`` through
``eco_fmt_rdata9_d`` into ``u_regs.ack_rdata[9]``, at +3.32 ps against +16.7 ps in
release 1.2. The round adds 56 cells, within the goal of 60, where release 1.1's top
took 48. ``signoff run signoff/nzc_eco.toml -j 8`` on that round's database (19 min)
passed 26 checks, frozen (7 of 7) and the goals among them (56 cells added, 0 moved, 0
removed, 243 nets rerouted against at most 300), with setup +3.32 ps at SS and hold
+9.33 ps at FF, and failed grid and IR on build B's open spare supply pins, and levels
and record because that folder held no sign-off run of the tile (power 54.8 mW without
the tiles).

Views of build B
----------------

``make handoff-views`` on build B's top before the ECO (32 min, the views of the current
``flow/nzc/views.tcl``) wrote both levels' views and read them back with 0 failures at
both levels, and its port check passed in all four sessions (1,512 port checks in the
functional mode and 1,664 in shift at each corner, none optimistic by more than 2 ps).
Over every port group the view read between 0.21 ps pessimistic and 0.10 ps optimistic
against flat timing (``axi_clk`` input hold at FF). The tile views in that folder were
accepted as written by a ``tile_views.tcl`` that differs from main's in a comment only
(``HANDOFF_STALE_VIEWS=accept``).

Not run
-------

No ``make signoff`` of main's last commit, from an empty build folder or otherwise. No
passing sign-off of ``nzc_eco`` on a top with spares, no ECO round on build C, and no
hand-off of the ECO's top with spares. Build C's own checks other than the spare check (flat timing,
clock slew, scan shift, test-port proof, Vt report) were run on build B only, whose
placement and tree build C repeated. No ``make handoff`` as one target.
