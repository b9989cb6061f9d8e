Release 1.2
===========

Release 1.2 is built from commit aca0d55. It is release 1.1 with ECO 1, the output
format bit (``eco_01.rst``), made on release 1.1's routed top. All three levels are
signed off: SIGNOFF PASS at ``nzc_tile`` (26 checks), at ``nzc`` (28 checks, release
1.1's top) and at ``nzc_eco`` (29 checks, the top after the ECO, with ``[frozen]`` and
the goals met). Every own step of ``make signoff`` passed on both tops, and
``signoff run --release`` passed at all three levels.

The run was made in the clone of the project in which release 1.1 was built (commit
5c5da73, ``release_1_1.rst``), moved to commit aca0d55 with the ECO stages' outputs
removed from its build folder. Every stage is keyed on the content of its inputs, and
none of the tile's or the released top's inputs changed between the two commits, so
``make signoff`` kept both levels' databases and views, and ran every sign-off and own
check again, the ECO round from its patched copy and synthesis on, the sign-off of
``nzc_eco`` and the own checks on its top. The machine also carried the
``--release`` runs, the hand-off and a CI dry run beside it.

======================================  =======  ====  ===============================
step                                    time     exit  verdict
======================================  =======  ====  ===============================
``make signoff``                        7,610 s  0     ``nzc_tile`` SIGNOFF PASS (26),
                                                       ``nzc`` SIGNOFF PASS (28),
                                                       ``nzc_eco`` SIGNOFF PASS (29)
``signoff run --release``, tile         628 s    0     SIGNOFF PASS, 27 checks
``signoff run --release``, ``nzc``      2,656 s  0     SIGNOFF PASS, 29 checks
``signoff run --release``, ``nzc_eco``  2,526 s  0     SIGNOFF PASS, 30 checks
``make handoff``                        933 s    0     read-back: 0 failures at both
                                                       levels, for each top
======================================  =======  ====  ===============================

The lock check reads N/A in a clone, which has no lock beside it. ``signoff lock`` in
the project's own folder on the same commit read ``LOCK PASS``.

The ECO round in the run
------------------------

``make eco-synth eco-top`` (eight threads) gave the same round as round 3 of the ECO
record at six threads: 48 cells added on the sites of 61 fill cells, 39 nets touched,
155 others rerouted by the router, none lost, no routing violation, and its guard::

   eco guard: setup slow:    20.14 ->    16.74 ps kept
   eco guard: hold  slow:     4.81 ->     4.59 ps kept
   eco guard: slew misses slow: 0 -> 0
   eco guard: hold  fast:     3.32 ->     2.88 ps kept
   eco guard: slew misses fast: 0 -> 0
   eco guard: PASS

Sign-off figures
----------------

===================================  =================  =================  =================
figure                               ``nzc_tile``       ``nzc`` 1.1        ``nzc_eco`` 1.2
===================================  =================  =================  =================
setup WNS at SS, func                +82.3 ps           +20.1 ps           +16.7 ps
hold WNS at FF                       +22.5 ps           +4.0 ps            +3.6 ps
hold WNS at SS                       +63.3 ps           +14.7 ps           +14.5 ps
register clock-pin slew at TT        26.6 ps            25.5 ps            25.6 ps
clk port skew at SS                  9.1 ps             28.6 ps            28.5 ps
static IR drop                       0.403%             2.07%              2.07%
power on the workload                12.74 mW           156.5 mW           156.6 mW
die area                             6,017 um2          98,259 um2         98,259 um2
placed cells                         25,352             27,634             27,682
cells added, moved, removed                                                48, 0, 0
nets rerouted                                                              266
===================================  =================  =================  =================

The top's figures rest on the SRAM's typical-only view, so they are estimates. The
ECO's 48 cells came on the sites of 61 fill cells, which sign-off's cells_removed does
not count; ``make eco-fill-check`` found every removed cell to be fill under a new cell
and no other start cell changed::

   eco fill: 48 cells added, 38 fill cells added, 61 fill cells removed under new cells, 0 start cells changed
   eco fill: PASS

Own checks
----------

Every own step of ``make signoff`` passed, on release 1.1's top as in its release
record, and on the ECO's top:

* ``XCHECK PASS 300 cycles, 18 registers read back`` on the patched RTL;
* ``SCAN PASS top 38 chains 22786 flops`` (22,775 in release 1.1, and the eleven new
  flops);
* ``FUNC PROOF PASS top`` (1,451 cycles, 14,394 words, the patched bench and vectors;
  the ``scan_en`` random run failing on 7,233);
* the Vt and leakage report: 98.2/1.2/0.5% RVT/LVT/SLVT, 520.60 uW at TT against
  520.59 uW in release 1.1, of which the SRAMs' 515.60 uW come from their typical-only
  view (an estimate);
* flat timing, ``MET`` in all four sessions;
* the clock-slew check, met.

Flat timing of the ECO's top (both levels' final netlists, sign-off's SPEF of
``nzc_eco``, one session a corner and mode, every register of the channel):

=======  ======  ==========  =========  ==================
mode     corner  setup WNS   hold WNS   clk port skew
=======  ======  ==========  =========  ==================
func     SS      +16.74 ps   +17.91 ps  -44.45 ps (50)
func     FF      +307.86 ps  +4.81 ps   -34.31 ps (50)
shift    SS      +779.16 ps  +17.91 ps  -44.45 ps (500)
shift    FF      +888.92 ps  +4.81 ps   -34.31 ps (500)
=======  ======  ==========  =========  ==================

The top's own slack at the tile pins against flat timing (``tile_pins.txt``) moved by
1.34 ps at most against release 1.1's rows (shift mode, input setup at SS): input setup
+18.72 ps at worst at SS in the functional mode, input hold -1.79 ps at SS and -3.22 ps
at FF, output hold +15.60 ps at SS and +19.86 ps at FF
on the tiles' ``scan_out`` pins. The clock-slew check read 5,444 tree pins (5,433 and
the eleven new flops' clock pins), worst 52.66 ps at TT against 60, as in release 1.1.

Hand-off
--------

``make handoff`` wrote release 1.1's top with the tile into ``build/handoff`` and the
ECO's top with the same tile into ``build/handoff_eco``, each with its manifest (commit
aca0d55, work tree ``dirty:runs/signoff.csv``, the file that ``signoff --record``
renews), and read each back in a fresh session with 0 failures. The ECO's top::

   check_handoff: pass clock slow: clock tree paths within 5.0 ps of the routed insertion delay, axi_clk 637.73 to 684.28 ps (routed 637.73 to 684.28), clk 551.98 to 678.55 ps (routed 551.98 to 678.55)
   check_handoff: pass clock typ: clock tree paths within 5.0 ps of the routed insertion delay, axi_clk 454.13 to 489.24 ps (routed 454.12 to 489.24), clk 396.79 to 495.98 ps (routed 396.79 to 495.98)
   check_handoff: pass clock fast: clock tree paths within 5.0 ps of the routed insertion delay, axi_clk 346.82 to 375.96 ps (routed 346.82 to 375.96), clk 306.34 to 389.14 ps (routed 306.35 to 389.14)
   check_handoff: pass slack func: worst setup slack at slow 16.741 ps with nzc_func_resolved.sdc, 16.741 ps with nzc_func.sdc
   check_handoff: nzc_tile 0 failures
   check_handoff: nzc 0 failures

The routed picture in the README (``nzc_eco_routed.png``) was drawn from the ECO's top
of this run.

Not run
-------

No four-state run was made on the ECO netlist: the four-state check is an RTL check, run
on the patched RTL. The integration notes' generated run tables were not regenerated
from the ECO's top, and the documents of release 1.2 exist in the patched copy only.
