Release 1.1
===========

Release 1.1 is built from commit 5c5da73. Both levels are signed off: SIGNOFF PASS at
``nzc_tile`` (26 checks) and at ``nzc`` (28 checks), every own step of
``make signoff`` passed, and ``signoff run --release`` passed at both levels.

The run was made in a clone of the project with no build folder. ``make signoff`` of
commit 3bbf523 built the tile and the top there first (route 10, ``top_route_10.rst``)
and was stopped during the top's sign-off. The clone was then moved to commit 3d0cb75
and ``make signoff`` started again. Every stage is keyed on the content of its inputs,
so the tile and the top's synthesis, floorplan and placement were kept, and the top
was built again from its clock tree. While its top was being built the clone moved on
to 5c5da73, which changes only the flat-timing script and its make rule, read by the
run's last steps. The machine also carried up to four threads of other work during
the second start.

=====================================  ===========  =====  ==================================
step                                   time         exit   verdict
=====================================  ===========  =====  ==================================
``make signoff``, second start         6,493 s      0      ``nzc_tile`` SIGNOFF PASS (26),
                                                           ``nzc`` SIGNOFF PASS (28)
``signoff run --release``, tile        671 s        0      SIGNOFF PASS, 27 checks
``signoff run --release``, top         1,556 s      0      SIGNOFF PASS, 29 checks
``make handoff``                       448 s        0      read-back: 0 failures at both
                                                           levels
=====================================  ===========  =====  ==================================

The lock check reads N/A in a clone, which has no lock beside it. ``signoff lock`` in
the project's own folder on the same commit read ``LOCK PASS``.

What changed since release 1.0
------------------------------

============================  ==================================================  =================================
class                         fix                                                 record
============================  ==================================================  =================================
108-load select               fanout limit 32 in the flow's constraints           ``top_route_06.rst``
feeder last wire              the flow repairs tile data pins to 60 ps            ``top_route_06.rst``
trim refeed (EST-0104)        refeed move removed, late-tile step instead         ``top_route_06.rst``
top Liberty clock tree paths  latency with the tiles' trees, no double load       ``top_route_08.rst``
hold at the tile pins         derated hold checks, early clock-to-output arcs     ``top_route_08.rst``
clock slew at macro pins      ``make clock-slew``; SRAM pins on own buffers,      ``top_route_10.rst``
                              long clock nets repeated, a buffer at each clock
                              port
feeder hop at 320.1 ps        the route stage repairs slew with a 30% margin      ``top_route_10.rst``
flat shift FF hold            the flat script's shift constant set in the SDC     ``top_route_10.rst``
============================  ==================================================  =================================

Sign-off figures
----------------

===================================  =================  =================  =================
figure                               ``nzc_tile``       ``nzc`` 1.0        ``nzc`` 1.1
===================================  =================  =================  =================
setup WNS at SS, func                +82.3 ps           +17.1 ps           +20.1 ps
hold WNS at FF                       +22.5 ps           +9.7 ps            +4.0 ps
register clock-pin slew at TT        26.6 ps            54.6 ps            25.5 ps
clk port skew at SS                  9.1 ps             22.3 ps            28.6 ps
slew pins over their limit           0                  7                  0
static IR drop                       0.403%             2.07%              2.07%
power on the workload                12.74 mW           156.4 mW           156.5 mW
die area                             6,017 um2          98,259 um2         98,259 um2
logic cells, placed cells            21,738, 25,352     20,247, 27,267     20,247, 27,634
===================================  =================  =================  =================

The tile's delivered database is release 1.0's, and so are its figures. The top's
figures rest on the SRAM's typical-only view, so they are estimates.

The six classes of release 1.0's open items, on this build, from an OpenSTA session on
the delivered top with sign-off's SPEF:

* the read-data select is a tree of 17 nets with a fanout of 30 at most, worst slew
  199.4 ps at SS and 93.4 ps at FF against 320 (``place8726/A``);
* the slowest tile data pin reads 57.0 ps at SS (``u_tile2/feed_data[126]``, 66 um from
  a BUFx24) against the 80 ps of the tile's views;
* the trim ended without a refeed, the late tiles met by the late-tile step::

     [INFO FLW-0984] the latest tile pin is 40.8 ps late, the others aimed 28.0 ps later

* ``make clock-slew`` finds no clock-tree pin over 60 ps at TT::

     clock_slew: TT limit 60.00 ps, 5433 pins, worst 52.66 ps at wire9610_rep5/A (buffer, SS 60.25 ps, FF 49.73 ps), met

Own checks
----------

Every own step of ``make signoff`` passed:

* ``XCHECK PASS 300 cycles, 18 registers read back``;
* ``SCAN PASS tile 4 chains 2361 flops`` and ``SCAN PASS top 38 chains 22775 flops``;
* ``FUNC PROOF PASS tile`` (1,225 words, the release run failing on all 1,225) and
  ``FUNC PROOF PASS top`` (14,394 words, the release run failing on 7,258);
* the Vt and leakage reports of both levels;
* flat timing, ``MET`` in all four sessions;
* the clock-slew check, met.

=======  ======  ==========  =========  ==================
mode     corner  setup WNS   hold WNS   clk port skew
=======  ======  ==========  =========  ==================
func     SS      +20.14 ps   +17.94 ps  -44.95 ps (50)
func     FF      +307.58 ps  +4.84 ps   -34.81 ps (50)
shift    SS      +779.16 ps  +17.94 ps  -44.95 ps (500)
shift    FF      +888.92 ps  +4.84 ps   -34.81 ps (500)
=======  ======  ==========  =========  ==================

The top's own slack at the tile pins against flat timing (``tile_pins.txt``, positive
where the top's own run is optimistic):

=======  ======  ============  ==========  ==========  ==============================
mode     corner  check         worst       mean        pin
=======  ======  ============  ==========  ==========  ==============================
func     SS      input setup   +18.72 ps   +8.25 ps    ``u_tile2/feed_data[126]``
func     SS      input hold    -1.79 ps    -5.90 ps    ``u_tile3/feed_data[73]``
func     SS      output setup  +1.22 ps    -0.77 ps    ``u_tile5/lane_data[13]``
func     SS      output hold   +16.43 ps   +0.18 ps    ``u_tile6/scan_out[0]``
func     FF      input hold    -3.22 ps    -5.55 ps    ``u_tile3/feed_data[73]``
func     FF      output hold   +20.08 ps   +3.59 ps    ``u_tile6/scan_out[0]``
=======  ======  ============  ==========  ==========  ==============================

Input hold is within 3.2 ps of flat timing and on the pessimistic side. Two
differences remain. Setup at the tile inputs reads up to 18.7 ps optimistic, because
the views' setup constraints carry no derate (derated, they were 18.5 ps pessimistic on
release 1.0's database), and the flat setup of +20.14 ps covers it. Output hold reads
up to 20.1 ps optimistic at FF, on the tiles' ``scan_out`` pins, whose paths end at the
top's ``scan_out`` ports. Their budget counts from the mean clock arrival, which the
top's own run takes over the top's registers and flat timing over every register of
the channel, the tiles' included.

Vt shares and TT leakage (``build/reports/vt_*.rst``; the top's own cells, the SRAMs'
515.60 uW from their typical-only view aside):

================================  ======  =====  =====  ======  ==========
level                             cells   RVT    LVT    SLVT    leakage
================================  ======  =====  =====  ======  ==========
``nzc_tile`` routed               25,352  96.6%  3.1%   0.3%    3.75 uW
``nzc_tile`` delivered            25,352  99.6%  0.1%   0.3%    3.06 uW
``nzc`` routed                    27,634  71.3%  16.4%  12.3%   42.18 uW
``nzc`` delivered                 27,634  98.2%  1.2%   0.5%    4.99 uW
================================  ======  =====  =====  ======  ==========

Hand-off
--------

``make handoff`` wrote both levels' views with their manifest and read each back in a
fresh session. The manifest records commit 5c5da73 and the work tree as
``dirty:runs/signoff.csv``, the file that ``signoff --record`` renews. The clock tree
paths of the top's Liberty now match the routed insertion delay at every corner, where
release 1.0's read 377.9 ps of minimum against 251.6 ps of maximum at TT::

   check_handoff: pass clock slow: clock tree paths within 5.0 ps of the routed insertion delay, axi_clk 637.34 to 683.93 ps (routed 637.35 to 683.93), clk 550.40 to 677.35 ps (routed 550.40 to 677.35)
   check_handoff: pass clock typ: clock tree paths within 5.0 ps of the routed insertion delay, axi_clk 453.86 to 489.03 ps (routed 453.86 to 489.03), clk 395.32 to 494.84 ps (routed 395.32 to 494.84)
   check_handoff: pass clock fast: clock tree paths within 5.0 ps of the routed insertion delay, axi_clk 346.61 to 375.82 ps (routed 346.61 to 375.82), clk 304.93 to 388.09 ps (routed 304.93 to 388.09)
   check_handoff: pass slack func: worst setup slack at slow 20.141 ps with nzc_func_resolved.sdc, 20.141 ps with nzc_func.sdc
   check_handoff: nzc_tile 0 failures
   check_handoff: nzc 0 failures

The integration notes' run tables were generated from this build folder
(``scripts/integration_figures.py``), and the routed picture in the README was drawn
from its top.

Not run
-------

The top's Liberty of this release was not timed against flat timing at the channel's
ports, as it was on release 1.0's database with the same scripts. The tile's routed
picture is release 1.0's, since the tile is unchanged.
