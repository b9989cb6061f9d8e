Release 1.0
===========

Release 1.0 is built from commit a59fbf7. The commit was cloned into an empty folder,
with no build folder, and ``make signoff`` followed by ``make handoff`` ran there. The
machine also carried a continuous-integration run of the same commit for the first
17 minutes and a six-thread trial build of the top (below) for most of the run.

=====================  ===========  =========  =======================================
step                   time         exit       verdict
=====================  ===========  =========  =======================================
``make signoff``       7,723 s      0          ``nzc_tile`` SIGNOFF PASS (26 checks),
                                               ``nzc`` SIGNOFF OPEN (27 checks passed,
                                               electrical open)
``make handoff``       406 s        0          read-back: 0 failures at both levels
=====================  ===========  =========  =======================================

``make signoff`` exits 0 because ``signoff`` does for a verdict whose only misses stand
in ``signoff/pending``. ``nzc`` is therefore not signed off. Its electrical check reads
seven pins over their slew limits, each behind a driver that already runs in SLVT:

::

   fail slew/func/SS: 1 pins over; worst u_tile3/feed_data[19] 0.08276 ns (at most 0.08)
   fail slew/func/FF: 6 pins over; worst _25431_/B 0.3219 ns (at most 0.32), _25240_/A2 0.3218 ns (at most 0.32)
   SIGNOFF OPEN nzc (not signed off): 27 passed; open: electrical

After the run, ``signoff run --release`` on the same build folder, with its own output
folder, applied the release bars: ``SIGNOFF PASS nzc_tile: 27 passed`` and
``SIGNOFF FAIL nzc (not signed off): 28 passed; failed: electrical``, the same seven
pins, since no item may stay open there.

The first is the last wire of a feeder bus to a tile data pin, whose limit of 80 ps
comes from the tile's views. The other six are loads of one net of 108 loads behind a
BUFx24, which placement's repair sized up instead of splitting, since nothing limits
fanout (``top_route_05.rst``). The shift mode repeats both rows.

Sign-off figures
----------------

===================================  =================  =================
figure                               ``nzc_tile``       ``nzc``
===================================  =================  =================
setup WNS at SS, func                +82.3 ps           +17.1 ps
hold WNS at FF                       +22.5 ps           +9.7 ps
register clock-pin slew at TT        26.6 ps            54.6 ps
clk port skew at SS                  9.1 ps             22.3 ps
static IR drop                       0.403%             2.07%
power on the workload                12.74 mW           156.4 mW
die area                             6,017 um2          98,259 um2
logic cells, placed cells            21,738, 25,352     20,247, 27,267
===================================  =================  =================

The top's figures rest on the SRAM's typical-only view, so they are estimates. The
tile's delivered netlist and DEF are identical to those of closure 1, and so are its
figures.

Own checks
----------

Every own step of ``make signoff`` passed:

* ``XCHECK PASS 300 cycles, 18 registers read back``;
* ``SCAN PASS tile 4 chains 2361 flops`` and ``SCAN PASS top 38 chains 22775 flops``;
* ``FUNC PROOF PASS tile`` (1,225 words, the release run failing on all 1,225) and
  ``FUNC PROOF PASS top`` (14,394 words, the release run failing on 6,984);
* the Vt and leakage reports of both levels;
* flat timing, ``MET`` in all four sessions.

=======  ======  ==========  =========  ==================  ========================
mode     corner  setup WNS   hold WNS   clk port skew       clk registers
=======  ======  ==========  =========  ==================  ========================
func     SS      +17.06 ps   +15.41 ps  +22.72 ps (50)      545.6 to 616.4 ps
func     FF      +312.67 ps  +10.04 ps  -30.64 ps (50)      298.3 to 361.3 ps
shift    SS      +800.40 ps  +15.41 ps  +22.72 ps (500)     545.6 to 616.4 ps
shift    FF      +898.87 ps  +10.04 ps  -30.64 ps (500)     298.3 to 361.3 ps
=======  ======  ==========  =========  ==================  ========================

The top's own slack at the tile pins, set against the flat slack of the same pins, at
SS in the functional mode (positive where the top's own run is optimistic):

==========================  ==========  ===========  ===============================
comparison                  closure 1   release 1.0  worst pin
==========================  ==========  ===========  ===============================
input setup, mean           +3.0 ps     +9.5 ps
input setup, worst          +25.1 ps    +26.1 ps     ``u_tile3/feed_data[19]``
input hold, worst           +75.3 ps    +21.1 ps     ``u_tile3/feed_data[97]``
output setup, worst         +55.4 ps    +0.3 ps      ``u_tile5/lane_data[14]``
==========================  ==========  ===========  ===============================

The hold difference of closure 1 came from ``u_tile4``'s clock pin, which had lost its
stage. Every tile pin now keeps one. The remaining hold differences, 16 ps on average
and 21 ps at worst on inputs and outputs alike, were not traced in this run. The worst
setup pin is the one over its slew limit.

Vt shares and TT leakage (``build/reports/vt_*.rst``; the top's own cells, the SRAMs'
515.60 uW from their typical-only view aside):

================================  ======  =====  =====  ======  ==========
level                             cells   RVT    LVT    SLVT    leakage
================================  ======  =====  =====  ======  ==========
``nzc_tile`` routed               25,352  96.6%  3.1%   0.3%    3.75 uW
``nzc_tile`` delivered            25,352  99.6%  0.1%   0.3%    3.06 uW
``nzc`` routed                    27,267  72.0%  15.7%  12.3%   42.00 uW
``nzc`` delivered                 27,267  98.1%  1.1%   0.7%    5.55 uW
================================  ======  =====  =====  ======  ==========

Hand-off
--------

``make handoff`` wrote both levels' views with their manifest, including for the first
time a self-contained SDC per level and mode. The read-back read each one without the
sign-off helper and found the same worst setup slack as with the source SDC::

   check_handoff: pass slack func: worst setup slack at slow 17.058 ps with nzc_func_resolved.sdc, 17.058 ps with nzc_func.sdc
   check_handoff: pass slack shift: worst setup slack at slow 800.404 ps with nzc_shift_resolved.sdc, 800.404 ps with nzc_shift.sdc
   check_handoff: nzc_tile 0 failures
   check_handoff: nzc 0 failures

The manifest records the work tree as ``dirty:runs/signoff.csv``, the file that
``signoff --record`` renews.

Against the README
------------------

The README took its figures from this run. Against the working build of the same files
(``top_route_05.rst``), the clone reached the same clock-tree steps, line for line, and
the same global-route slack (+5.96 ps), and sign-off gave the same setup, hold, clock
and slew figures.

Trial with a fanout limit
-------------------------

Beside the release run, a trial build of the top in a separate folder added
``set_max_fanout 32`` to the flow's constraints (six threads). It is not part of the
release. Placement's repair then buffered 232 nets with 567 buffers, against 222 nets
and 564 buffers without the limit. The tree came out differently, the trial route put
``u_tile0`` and ``u_tile3`` 125 and 156 ps after their target, and in the second round
the trim fed two stages from the net ahead of their buffers. The flow's global route
then stopped::

   [INFO FLW-0985] u_tile0/clk: refeed clock_delay_13
   [INFO FLW-0985] u_tile1/clk: refeed clock_delay_14
   [ERROR EST-0104] inconsistent parasitics state

The release build only removed and added stages, so it is not affected, but the
trim's refeed move (``disconnect_pin`` and ``connect_pin`` between incremental global
routes) does not hold up, and a tree that needs it stops the build. It is listed as
open.
