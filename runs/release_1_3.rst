Release 1.3 runs
================

Release 1.3 has had five release runs, each one ``make signoff`` of one commit in a fresh
clone of the project with an empty build folder, none moved to another commit while it
ran. None has given a release, and release 1.2 stays the current one. The first two
failed in ECO 1's round on the new top: the first (commit b26822a) also failed flat
timing's port skew, and the second (commit 70be3ef) passed every other step. The third
and fourth (commit b688c1f) were stopped by restarts of the machine before ``nzc_eco``
was judged. The fifth (commit 5a1c365) ran the steps after both levels side by side,
and the kernel ended ECO 1's round for lack of memory; every other step passed, and the
round, made again by hand in the same folder, passed, as did the sign-off of
``nzc_eco`` on its top. Each run built the tile and the top again bit for bit.

Fifth run, of commit 5a1c365
----------------------------

Commit 5a1c365 is commit b688c1f with ``make signoff`` running its steps after both
levels are built in four chains side by side, so that the longest chain (ECO 1's round,
the sign-off of ``nzc_eco`` and the own checks on its top) sets the time, not the sum
of the steps. The run started at 03:33:31 UTC on 2026-12-28 in the clone
``rel13h`` and ended at 06:33:25 with exit 2. The release run of ``nzc_tile`` was
started once the tile was final, and the release run of ``nzc`` and the hand-off of the
top before ECO 1 once the top was final, as in the earlier runs.

==============================================  ========  ====  ======================================
step                                            ended     exit  result
==============================================  ========  ====  ======================================
``make signoff``: tile and its leakage round    04:14           netlists as release 1.1
(six threads)
``make signoff``: top and its leakage round     05:36           netlists as run 2
(eight threads)
``make signoff``: sign-off of ``nzc_tile``      05:43           SIGNOFF PASS, 26 checks
``make signoff``: light own checks (below)      05:47           all passed
``make signoff``: ECO 1's round                 05:49           ended by the kernel, no result
``make signoff``: sign-off of ``nzc``           06:16           SIGNOFF PASS, 28 checks
``make signoff``: flat timing, clock slew       06:33           both passed
``make signoff``, the whole run                 06:33     2     failed: the ECO round (10,794 s)
``signoff run --release``, ``nzc_tile``         04:23     0     SIGNOFF PASS, 27 checks (554 s)
``signoff run --release``, ``nzc``              06:46     0     SIGNOFF PASS, 29 checks (4,190 s)
``make handoff-views``, the top before ECO 1    06:39     0     read-back 0 failures at both levels,
(3,767 s)                                                       every channel port within 2 ps
==============================================  ========  ====  ======================================

The light own checks are the four-state run, scan shift of both levels, both functional
proofs, both Vt reports and the spare cells with their planted faults. The sign-off of
``nzc_eco`` and the own checks on its top had no round to judge, and ``make signoff``
reported each of them as without a result.

The round's session was ended at 05:49:26 by the kernel's out-of-memory killer::

   Out of memory: Killed process 31569 (openroad.bin) total-vm:17377136kB, anon-rss:16330532kB

At that moment the round ran beside the sign-off of ``nzc``, the release run of ``nzc``
and the hand-off, with 46.7 of 48 GB in use (sampled every 30 s). The serial order of
the earlier runs had never put the round beside a sign-off of the top. Commit e943fe9
makes the top's sign-off chain wait for the round, so that only the tile's sign-off and
the light own checks run beside it, and the release runs of the tops are to start only
after the sign-off of their level.

Every figure of the tile and the top equals run 2's: the tile's final netlists have
release 1.1's SHA-256, the top's those of runs 2 to 4 with the same clock-tree database,
and ``nzc`` gave setup +20.05 ps at SS, hold +11.20 ps at FF and +25.13 ps at SS,
``clk`` port skew 38.52 ps, register clock-pin slew 25.70 ps at TT, IR drop 2.073%,
156.66 mW, 28,023 placed cells and 3,965.31 um2. Flat timing met in all four sessions
(setup +20.04 ps at SS, hold +11.20 ps at FF, ``clk`` port skew +37.77 ps at SS against
50) with the same tile-pin table as run 2, and clock slew read 41.88 ps at TT over 5,457
tree pins. The top's hand-off read every channel port between 0.28 ps pessimistic
(setup at ``s_axi_araddr[4]``) and 0.12 ps optimistic (hold at ``s_axi_araddr[8]``).

ECO 1's round after the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

To judge ECO 1 on this top within the session, the round was made again by hand in the
run's folder beside the run's remaining steps, with at most 34.6 GB in use: ``make eco-synth eco-top`` (05:58 to 06:23,
1,494 s), then ``signoff run signoff/nzc_eco.toml -j 8 --record``, then ``make
eco-checks``, ``signoff run signoff/nzc_eco.toml --release`` and the ECO's hand-off side
by side. This is not part of the release run. The round made one attempt::

   [INFO FLW-1013] eco_format: 39 nets touched, 96 others rerouted, 0 lost
   [INFO FLW-1016] eco_format: 50 cells added, 64 fill cells removed
   eco guard: setup slow:    20.05 ->     2.75 ps kept
   eco guard: hold  slow:    22.46 ->    22.46 ps kept
   eco guard: hold  fast:     9.76 ->     9.76 ps kept
   eco guard: PASS

``signoff`` passed at ``nzc_eco`` (29 checks, 1,446 s) with ``[frozen]`` and the goals
met: 50 cells added, none moved, removed or resized, 187 nets rerouted against 300,
setup +2.75 ps at SS, hold +11.37 ps at FF and +25.25 ps at SS, ``clk`` port skew
38.46 ps, register clock-pin slew 25.88 ps at TT, IR drop 2.073%, 156.68 mW, 28,073
placed cells. The routed top after the round, with the spare clusters in red, is
``nzc_eco_routed_1_3_run5.png``.

``make eco-checks`` passed every step (1,183 s): the fill check (50 cells added, 64 fill
cells removed under them, no start cell changed), the 224 spares in place, the
four-state run, scan shift through 38 chains of 22,814 flops, the functional proof,
flat timing met in all four sessions (setup +2.75 ps at SS, hold +11.37 ps at FF, ``clk``
port skew +36.91 ps at SS), clock slew 41.88 ps at TT over 5,468 tree pins, and the Vt
report (98.1/1.2/0.8% RVT/LVT/SLVT over 27,849 cells, 521.19 uW at TT of which the
SRAMs' 515.60 uW are an estimate from their typical-only view).

``signoff run signoff/nzc_eco.toml --release`` gave SIGNOFF PASS with 30 checks (2,668
s, exit 0), and the ECO's hand-off (2,220 s, exit 0) read back with 0 failures at both
levels, the patched documents in its folder, and every channel port between 0.28 ps
pessimistic (setup at ``s_axi_araddr[4]``) and 0.12 ps optimistic (hold at
``s_axi_araddr[8]``), as for the top before the round. Every level of commit 5a1c365
has now passed ``signoff`` and its release run, and ECO 1's own checks passed, but in
two invocations, so release 1.3 is not given. A sixth run of main, with the round ahead
of the top's sign-off, is to give it.

``make release`` in the same folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` (commit 2ced095's Makefile copied into the run's clone) was then run in
the same folder, where every stage and the ECO round were up to date, to try its chains
with the real tools. It started at 07:46. The round's step had nothing to do, so the
sign-off of ``nzc_eco`` started beside the tile's own release run, which empties its
folder first, and ``nzc_eco`` failed two checks that read that run::

   FAIL  levels       0 of 1 items passed, 0 s
           fail nzc_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 54.792, recorded as 156.68 (within 3.13)

The 101.89 mW missing from the power figure are the eight tiles' 12.736 mW each, which
the check takes from the tile's own run. In a run from an empty folder the round takes
about 25 minutes and the tile's run about 10, so the order would have held by chance.
Commit fe20d5d makes the ECO's sign-off wait for the tile's run. The tile's release run
passed (27 checks), and every own check that had ended by 08:35 passed. The release run
of ``nzc``, both hand-offs and the checks that read the parasitics were stopped by hand at
08:36, before they ended, to leave the machine to CI, so they have no result here.

Third and fourth runs, of commit b688c1f
----------------------------------------

Commit b688c1f holds the three fixes of ECO 1's round made after the second run (below).
Its third run started at 20:54 UTC on 2026-12-27 and ended at about 00:45 on 2026-12-28,
when the machine was replaced during the sign-off of ``nzc_eco``. Its fourth run started
at 00:34:33 on a new machine and ended at about 03:35, when the machine was restarted
during the sign-off of ``nzc``. Neither was stopped by hand, and neither left a build
folder, so the figures below are the ones read off while they ran.

===================================================  ========  ========  ====================================
step                                                 run 3     run 4     result
===================================================  ========  ========  ====================================
``make signoff``: tile and its leakage round         21:28     01:21     netlists as release 1.1
``make signoff``: top and its leakage round          22:48     02:47     netlists as run 2
``make signoff``: sign-off of ``nzc_tile``           22:53     03:13     SIGNOFF PASS, 26 checks
``make signoff``: sign-off of ``nzc``                23:33     stopped   SIGNOFF PASS, 28 checks (run 3)
``make signoff``: own checks of both levels          23:58               all passed (run 3)
``make signoff``: ECO 1's round                      00:19               guard passed (run 3)
``make signoff``: sign-off of ``nzc_eco``            stopped             not ended
``signoff run --release``, ``nzc_tile``              21:45     01:35     SIGNOFF PASS, 27 checks, exit 0
``signoff run --release``, ``nzc``                   23:46     stopped   SIGNOFF PASS, 29 checks, exit 0 (run 3)
``make handoff-views``, the top before ECO 1         23:36     stopped   read-back 0 failures, ports within 2 ps (run 3)
===================================================  ========  ========  ====================================

In both runs the tile's final netlists had release 1.1's SHA-256 (``9e09a166...0ae`` for
the routed tile, ``e034d464...efaafc`` for the delivered one), and the top's had run
2's (``2710dbf1...78ed5`` before the leakage round's netlist, ``b011b4ad...55d48``
after it), with the same clock-tree database (``4_cts.odb``, ``b58283fd...c0e025``).
Every figure of the tile, the top, flat timing and the own checks read in run 3 equals
run 2's above. The views at the channel's ports were again within 0.28 ps of flat timing
at every port (worst optimism +0.12 ps hold at ``s_axi_araddr[8]``, worst pessimism
-0.28 ps setup at ``s_axi_araddr[4]``), and the base hand-off took 2,365 s.

ECO 1's round of run 3 made one attempt, and its guard passed with setup at SS from
+20.05 to +2.75 ps, hold at SS +22.46 ps and at FF +9.76 ps before and after, and no
more slew misses. These are the figures of the working round on build D (``top_route_12.rst``). The
sign-off of ``nzc_eco``, its own checks, its release run and its hand-off were not
reached in either run.

Second run, of commit 70be3ef
-----------------------------

Commit 70be3ef is the first run's design with the top's clock tree of top route 12's
build C (route 11's long-net repair, no legalisation in its rounds) and its long clock
nets at twice the spacing, twice the width on M2 and M3 and three times the width on M4
to M7 (``top_route_12.rst``), and with ECO 1's round made again in a new session where
its router finds a pin without access. The run started at 16:30 UTC on 2026-12-27.

Three runs ahead of it that session were stopped by hand during the tile's build, before
any level was judged, each when a working build of the same top showed a fault that the
run would meet (``top_route_12.rst``): the run of commit 19aee14 (15:11 to 15:35), when
ECO 1's round on build C stopped at a pin without access; of 79eb8cc (15:43 to 15:55),
when build C's sign-off failed the deck's M4.W.3 and M5.W.3 at the double-width clock
wires; and of 6337f21 (15:55 to 16:29), when the round's second router run in the same
session rerouted 10,334 nets. None left a result that this record uses.

=============================================  ========  ====  ======================================
step                                           ended     exit  verdict
=============================================  ========  ====  ======================================
``make signoff``: tile to GDS and its          17:06
leakage round (six threads)
``make signoff``: top to GDS and its leakage   18:26
round (eight threads)
``make signoff``: sign-off of ``nzc_tile``     18:31           SIGNOFF PASS, 26 checks
``make signoff``: sign-off of ``nzc``          19:02           SIGNOFF PASS, 28 checks
``make signoff``: own checks of both levels    19:24           all passed
``make signoff``: ECO 1's round                20:08           guard FAILED: setup at SS +20.05 to
                                                               -15.63 ps; ``nzc_eco`` not signed off
``make signoff``, the whole run                20:08     2     failed: the ECO round (13,090 s)
``signoff run --release``, ``nzc_tile``        18:12     0     SIGNOFF PASS, 27 checks (511 s)
``signoff run --release``, ``nzc``             19:30     0     SIGNOFF PASS, 29 checks (2,728 s)
``make handoff-views``, the top before ECO 1   20:02     0     read-back 0 failures at both levels,
(2,122 s)                                                      every channel port within 2 ps
=============================================  ========  ====  ======================================

The release runs of ``nzc_tile`` and ``nzc`` and the hand-off of the top before ECO 1
were started while ``make signoff`` went on, once those levels' delivered databases
were final (no later step writes them), each with its own output folder. Working builds of the same top
ran beside the run at eight and four threads.

The tile
~~~~~~~~

None of the tile's flow inputs changed, and at six threads its database came out as
release 1.1's again: the final netlists of the routed and the delivered tile have the
same SHA-256 as in release 1.1 and the first run::

   9e09a166c4beae2083982803a834641a97495ac5ed864fcc65baf41d0f9760ae  nzc_tile/base/6_final.v
   e034d4644db3214a30f5db2c468c80c79efbe5dbed1e86f99c21ca476befaafc  nzc_tile/eco/6_final.v

Its figures are release 1.1's (setup +82.3 ps at SS, hold +22.5 ps at FF, IR drop
0.403%, 12.74 mW, 25,352 placed cells).

The top
~~~~~~~

The clock flow gave route 11's tree, with 7 nets on the wide rule, and the trim left no
tile late::

   [INFO FLW-0986] long clock nets: 16 repeaters to far loads, 8 nets halved, in 4 rounds
   [INFO FLW-0988] 7 clock nets with a load over 60 um from their driver routed at two or three times the width and twice the spacing
   [INFO FLW-0981] tile clock pins trimmed in 3 rounds

Its final netlists are those of top route 12's build D, built from the same placement
and clock flow in a working folder at eight threads. ``signoff`` passed at ``nzc`` (28
checks), the deck with them, which had failed at double width on build C: setup +20.05
ps at SS, hold +11.20 ps at FF and +25.13 ps at SS, ``clk`` port skew 38.52 ps against
50, register clock-pin slew 25.70 ps at TT, IR drop 2.073%, 156.66 mW, 28,023 placed
cells and 3,965.31 um2 of cell area. The routed top with its 14 spare clusters in red
is ``nzc_routed_1_3_run2.png`` (``flow/nzc/layout_image.py --spares``).

Flat timing and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing met in all four sessions:

=======  ======  ==========  =========  ================  ===========
mode     corner  setup WNS   hold WNS   clk port skew     mean clk
=======  ======  ==========  =========  ================  ===========
func     SS      +20.04 ps   +26.83 ps  +37.77 ps (50)    613.97 ps
func     FF      +308.41 ps  +11.20 ps  -27.68 ps (50)    345.19 ps
shift    SS      +783.94 ps  +26.83 ps  +37.77 ps (500)   613.97 ps
shift    FF      +893.74 ps  +11.20 ps  -27.68 ps (500)   345.19 ps
=======  ======  ==========  =========  ================  ===========

``axi_clk`` port skew read -33.10 ps at SS against 100. The top's own slack at the tile
pins against flat timing (own minus flat, positive is optimistic):

=====================================  ===========  ===========  ===========
check                                  release 1.2  run 2, SS    run 2, FF
=====================================  ===========  ===========  ===========
input setup, functional mode           +18.72 ps    -1.37 ps     -1.30 ps
input setup at ``scan_in``, shift      not given    -1.37 ps     +10.16 ps
input hold                             -1.79 ps     -2.70 ps     -3.51 ps
output setup (``lane_data[13]``)       +1.22 ps     +0.94 ps     -0.64 ps
output hold at ``scan_out``            +15.60 ps    -1.75 ps     +9.54 ps
=====================================  ===========  ===========  ===========

The other own checks passed: the four-state run (RTL and patched RTL), scan shift
through 4 chains of 2,361 flops in the tile and 38 chains of 22,803 flops in the top,
both levels' functional proofs with ``scan_in`` random (and the ``scan_en`` random runs
failing as they must), clock slew (5,457 tree pins, worst 41.88 ps at TT at
``clkbuf_leaf_11_clk_regs_sram1/Y``, 62.70 ps at SS), the spare cells (224 in 14
clusters, 0.81% of 27,799 other own cells, every planted fault reported), and the Vt
reports: the top 98.1/1.2/0.7% RVT/LVT/SLVT over 27,799 cells, 521.06 uW at TT of which
the SRAMs' 515.60 uW come from their typical-only view (an estimate).

ECO 1's round
~~~~~~~~~~~~~

``make eco-synth eco-top`` synthesised the patched top and made the round in one
attempt, since its router met no pin without access on this top: 50 cells added on the
sites of 65 fill cells, 39 nets touched, 240 others rerouted, none lost, and no
violation after 33 router iterations. Its guard failed::

   eco guard: setup slow:    20.05 ->   -15.63 ps LOST
   eco guard: hold  slow:    22.46 ->    19.42 ps kept
   eco guard: hold  fast:     9.76 ->     8.82 ps kept
   eco guard: FAIL setup at slow went from 20.05 to -15.63 ps

The path is the ECO's own reset logic: from ``u_core_reset_sync.rst_sync_n``, clocked at
692.01 ps, through the reset tree (``place6229``, ``place6227``) and the round's
``eco_fmt_core_reset_n`` (BUFx2, 118.62 ps) and ``eco_fmt_core_reset`` (INVx1, 116.45 ps)
and the format clear into ``u_regs.shadow_fmt``, clocked at 554.01 ps. This is the fault
that the working round on build C had shown ahead of the run (-45.76 ps there), fixed
after this run's commit. ``make signoff`` therefore ran neither the sign-off of
``nzc_eco`` nor the own checks on its top, and the release run of ``nzc_eco`` and the
ECO's hand-off were not made.

Views at the channel's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-views`` on the top before ECO 1 read back with 0 failures at
``nzc_tile`` and ``nzc``, and the port check passed in all four sessions (1,512 and
1,664 port checks), none optimistic by more than 2 ps:

==========================  ====================================  =====================================
port group                  worst optimism, SS and FF             worst pessimism
==========================  ====================================  =====================================
AXI                         +0.12 ps hold at ``s_axi_araddr[8]``  -0.28 ps setup at ``s_axi_araddr[4]``
``scan_in``                 +0.05 ps hold at ``scan_in[7]``       -0.16 ps setup at ``scan_in[7]``
``in_data``                 +0.10 ps hold at ``in_data[40]``      -0.21 ps setup at ``in_data[70]``
``out_data``, ``scan_out``  +0.00 ps                              -0.00 ps
==========================  ====================================  =====================================


Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from its record (``release_1_2.rst``): release 1.1's top
(``nzc`` 1.1) and the top after ECO 1 (``nzc_eco`` 1.2). This run's top is ``nzc``, run
2; the last column is the working round of ECO 1 on build D, the same top, with the
fixes made after the run (``top_route_12.rst``), and is no release figure. Top figures
rest on the SRAM's typical-only view, so they are estimates.

==========================================  =============  ===============  =================================  ========================
figure                                      ``nzc`` 1.1    ``nzc_eco`` 1.2  ``nzc``, run 2                     ECO 1 on build D
==========================================  =============  ===============  =================================  ========================
sign-off                                    PASS (28)      PASS (29)        PASS (28; 29 under ``--release``)  every check, two runs
setup WNS at SS, func                       +20.1 ps       +16.7 ps         +20.05 ps                          +2.75 ps
hold WNS at FF                              +4.0 ps        +3.6 ps          +11.20 ps                          +11.37 ps
hold WNS at SS                              +14.7 ps       +14.5 ps         +25.13 ps                          +25.25 ps
clk port skew at SS, sign-off (50)          28.6 ps        28.5 ps          38.5 ps                            38.5 ps
register clock-pin slew at TT (60)          25.5 ps        25.6 ps          25.7 ps                            25.9 ps
every clock-tree pin at TT (60, own)        52.7 ps        52.7 ps          41.9 ps                            41.9 ps
flat timing                                 met            met              met (clk port skew +37.8 ps)       not run
own minus flat, tile input setup (SS)       +18.72 ps      +18.72 ps        -1.37 ps                           not run
own minus flat, ``scan_out`` hold           not given      +15.60 ps (SS)   +9.54 ps (FF)                      not run
view minus flat at the channel ports        as 1.2's       +70.71 ps        +0.12 ps at most                   not made
static IR drop                              2.07%          2.07%            2.07%                              2.05%
power on the workload                       156.5 mW       156.6 mW         156.7 mW                           156.7 mW
RVT/LVT/SLVT                                98.2/1.2/0.5%  98.2/1.2/0.5%    98.1/1.2/0.7%                      not run
TT leakage, own cells (SRAMs aside)         4.99 uW        5.00 uW          5.46 uW                            not run
placed cells                                27,634         27,682           28,023                             28,073
own cells, without and with spares          27,634         27,682           27,799 and 28,023                  not counted
ECO 1: cells added, fill removed, rerouted                 48, 61, 266      guard failed (50, 65)              50, 64, 187
==========================================  =============  ===============  =================================  ========================

The spares are 0.81% of the top's 27,799 other own cells; the placed own cells are 1.74
times the plan's 16,000 without them and 1.75 times with them.

Fixes of ECO 1's round after the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Build D is this run's top, bit for bit, so ECO 1's round was tried there ahead of the
run's own. Three faults came to light, each on build C or D (``top_route_12.rst``):

* the router stopped at a pin without access (DRT-1231) on a net that the round had not
  touched; run again in the same session it rerouted 10,334 nets of the hub, so commit
  70be3ef makes the round again in a new session with that net taken up (build C: 270
  other nets rerouted, in this run's commit);
* the core reset's synchroniser launches at 695 ps against 555 ps at the format
  registers, and the path through the format clear into ``shadow_fmt`` missed setup by
  45.76 ps (build C); commit 67312b7 puts the reset's gates at x4 and x3 and the terms
  behind them in SLVT;
* the round's router left two of the wide clock nets open and rerouted 423 nets (build
  D, ``nzc_eco``'s routing, LVS, parasitics and goals failed); commit 60bd4db takes the
  non-default rules off for the round.

With all three, the round on build D passed its guard (setup +20.05 to +2.75 ps at SS,
hold +22.46 and +9.76 ps kept), rerouted 187 nets with none open, and ``nzc_eco`` passed
frozen, routing, LVS, parasitics and slack (``--only``), the clock slew of its top met
41.88 ps at TT. Its full sign-off then passed 28 checks, the deck among them, and
failed only levels and record, since that working folder held no sign-off of the tile of
its own; with the tile signed off there (SIGNOFF PASS, 27 checks), levels, power and
record passed too (``--only``, 156.68 mW). These are working runs, not a release run,
and no single run gave SIGNOFF PASS at ``nzc_eco``.

First run, of commit b26822a
----------------------------

The release run of release 1.3 is one ``make signoff`` of commit b26822a in a fresh clone
of the project with an empty build folder, started at 10:53 UTC on 2026-12-27 and neither
stopped nor moved to another commit while it ran. Commit b26822a is release 1.2's design
(the RTL of both levels frozen, ECO 1 applied again by ``make signoff`` from ``eco/``)
with the top's views written as calibrated tables and checked at every channel port, the
tile views' setup as derated tables, 224 spare cells in the top, the long-net repair of
the top's clock tree legalised in each round, and ECO 1's open points closed or stated.

The run did not give a release. ``signoff`` passed at ``nzc_tile`` (26 checks) and at
``nzc`` (28), and again under ``--release`` (27 and 29). ECO 1's round on the new top
stopped at its own timing guard (setup at SS went from +20.19 ps to -1.42 ps), so
``nzc_eco`` was not signed off. Of the own checks, flat timing failed: at SS in the
functional mode the top's ``clk`` port registers stand up to 65.62 ps before the mean
clock arrival of the channel's 22,736 registers, against the 50 ps port-skew limit (162
of 258 over). The cause of both lies in the top's new clock tree, below. Every other own check
passed, the clock-slew check among them (52.17 ps at TT against 60). Release 1.2 stays
the current release.

Two earlier runs of the release were stopped by hand before any level was judged, each to
take a fix of the top's clock tree: one on commit 86e6642 (started 09:09, stopped at 09:18
while the tile was routed), after the routed working builds of top route 11 had read
65.6 ps at one clock repeater input against the 60 ps of ``make clock-slew``; and one on
commit 3314659 (started 09:18, stopped at 10:53 while the tile was signed off), when the
working build of that commit's fix still read 63.6 ps (``top_route_12.rst``). Neither
left a result that this record uses.

The run
~~~~~~~

=============================================  ========  ====  ======================================
step                                           ended     exit  verdict
=============================================  ========  ====  ======================================
``make signoff``: tile to GDS and its          11:31
leakage round (six threads)
``make signoff``: top to GDS and its leakage   12:47
round (eight threads)
``make signoff``: sign-off of ``nzc_tile``     12:53           SIGNOFF PASS, 26 checks
``make signoff``: sign-off of ``nzc``          13:20           SIGNOFF PASS, 28 checks
``make signoff``: own checks of both levels    13:42           flat timing FAILED, the others passed
``make signoff``: ECO 1's round                14:10           guard FAILED: setup at SS +20.19 to
                                                               -1.42 ps; ``nzc_eco`` not signed off
``make signoff``, the whole run                14:10     2     failed: flat timing, the ECO round
                                                               (11,381 s)
``signoff run --release``, ``nzc_tile``        12:49     0     SIGNOFF PASS, 27 checks (683 s)
``signoff run --release``, ``nzc``             13:37     0     SIGNOFF PASS, 29 checks (2,506 s)
``make handoff-views``, the top before ECO 1   13:26     0     read-back 0 failures at both levels,
(2,310 s)                                                      every channel port within 2 ps
=============================================  ========  ====  ======================================

``signoff run --release`` of ``nzc_tile`` and ``nzc`` and the hand-off of the top before
ECO 1 (``build/handoff``) were started while ``make signoff`` was still in its later
steps, once the delivered databases of those levels were final (the tile after its
leakage round, the top after its own at 12:47); no later step of ``make signoff`` writes
those databases. The ECO round gave no database, so the release run of ``nzc_eco`` and
the ECO's hand-off were not made. Each ``--release`` run had its own output folder
(``build/release/LEVEL``). The machine carried working builds of top route 12 beside the
run, at six threads, until 12:37 and again from 13:42.

The tile
~~~~~~~~

None of the tile's flow inputs changed since release 1.1, and at the pinned six threads
its database came out as release 1.1's: the final netlists of the routed tile and of the
delivered tile after its leakage round have the same SHA-256 as release 1.1's::

   9e09a166c4beae2083982803a834641a97495ac5ed864fcc65baf41d0f9760ae  nzc_tile/base/6_final.v
   e034d4644db3214a30f5db2c468c80c79efbe5dbed1e86f99c21ca476befaafc  nzc_tile/eco/6_final.v

Its sign-off figures are release 1.1's: setup +82.3 ps at SS, hold +22.5 ps at FF,
clock-pin slew 26.6 ps at TT, ``clk`` port skew 9.1 ps, IR drop 0.403%, 12.74 mW, 25,352
placed cells, 99.6/0.1/0.3% RVT/LVT/SLVT and 3.06 uW at TT after its leakage round.

The top
~~~~~~~

The top was built from synthesis on the tile's views (``flow/nzc/tile_views.tcl``), with
the 224 spare cells placed before global placement and the clock flow of commit b26822a.
Its placement and clock tree are those of top route 12's second build
(``top_route_12.rst``), and so are its sign-off figures: the clock flow's messages and
every sign-off figure given below came out the same. The long-net repair settled in five rounds (19 repeaters, 7 nets halved)::

   [INFO FLW-0986] long clock nets: 19 repeaters to far loads, 7 nets halved, settled in 5 rounds
   [INFO FLW-0987] u_axi_slave.u_read_gate.u_icg: 2 loads at up to 192.9 ps moved to a buffer beside the gate

Flat timing's port skew
~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (``make flat-timing``: both levels' final netlists, sign-off's SPEF of the
top and the tile's SPEF for each copy, one session a corner and mode, every register of
the channel) met setup and hold in all four sessions, and missed ``clk`` port skew at SS
in the functional mode, where the limit is 50 ps:

=======  ======  ==========  =========  ===============================  ===========
mode     corner  setup WNS   hold WNS   clk port skew (limit)            mean clk
=======  ======  ==========  =========  ===============================  ===========
func     SS      +20.19 ps   +40.04 ps  -65.62 ps (50), 162 of 258 over  653.69 ps
func     FF      +291.45 ps  +16.96 ps  -44.68 ps (50)                   367.43 ps
shift    SS      +781.38 ps  +40.04 ps  -65.62 ps (500)                  653.69 ps
shift    FF      +892.87 ps  +16.96 ps  -44.68 ps (500)                  367.43 ps
=======  ======  ==========  =========  ===============================  ===========

``axi_clk`` port skew read -30.87 ps at SS against 100. Sign-off's port-skew check passed
at 41.3 ps (``u_delay_buffer.in_word[57]``) against a mean of 618.1 ps at SS, near the
top's own registers. Flat timing's mean takes every register of the channel, 18,888 of them in the tiles: it read 653.69 ps here,
against 628.13 ps on top route 11's build B, whose worst port register stood at
-40.36 ps. The earliest port registers arrive as before (``out_data[53]`` at 588.1 ps
here, ``out_data[32]`` at 587.8 ps on build B); the channel's mean is 25.6 ps later.

The cause is the clock of ``u_tile3``. Its branch runs from the BUFx24 ``wire9588``
north of ``u_tile4`` round the tile's east side to the tile's delay stage
``clock_delay_17`` in the channel south of it, about 170 um. On top route 11 that branch
had one repeater, ``wire9588_rep6``, whose input read 65.6 ps. The repair of commit
b26822a, legalising each round, timed that input at its true place and put two more
BUFx12 in series ahead of it (``wire9588_rep17`` and ``wire9588_rep11``), which met the
clock-slew limit and made the branch later. The tile stages are set before the
repair (FLW-0975, the same delays as on route 11), so after global routing the trim
read ``u_tile3/clk`` at 482.6 ps against 371.2 ps (429.1 on route 11), took out the leaf
buffer ahead of the stage, and was left 60.7 ps late with no earlier tap. Having no
refeed move, it aimed the other tiles 41.6 ps later (21.8 ps on route 11)::

   [WARNING FLW-0983] u_tile3/clk: late by 60.7 ps with no earlier tap
   [INFO FLW-0984] the latest tile pin is 60.7 ps late, the others aimed 41.6 ps later

With the tiles later, the channel's mean moved away from the top's port registers.

A third working build of top route 12 keeps route 11's long-net repair, whose tree met
flat timing's port skew, and routes the clock nets with a load more than 60 um from their
driver at double width and spacing, so that the long branches meet the slew limit
without new stages (``top_route_12.rst``, build C). It read 48.67 ps at the worst
clock-tree pin at TT, its trim left no tile late, and its flat timing met setup, hold and port skew in all four sessions (clk port skew +38.64 ps at SS, -26.97 ps at FF, against 50). Main
carries that script now; it has not had a release run.

The top's own slack at the tile pins against flat timing (``tile_pins.txt``, own minus
flat; positive is optimistic):

=====================================  ===========  ===========  ===========  ===========
check                                  release 1.2  route 11 B   1.3, SS      1.3, FF
                                       SS           SS
=====================================  ===========  ===========  ===========  ===========
input setup, functional mode           +18.72 ps    -1.41 ps     -1.35 ps     -1.34 ps
input setup at ``scan_in``, shift      not given    +8.48 ps     +35.30 ps    +28.06 ps
input hold                             -1.79 ps     -2.15 ps     -2.32 ps     -3.38 ps
output setup (``lane_data[13]``)       +1.22 ps     +1.09 ps     +0.93 ps     -1.36 ps
output hold at ``scan_out``            +15.60 ps    +6.69 ps     +30.80 ps    +26.91 ps
=====================================  ===========  ===========  ===========  ===========

The functional input setup is pessimistic at every pin, as the tile views' tables meant
it to be. The ``scan_in`` and ``scan_out`` rows come from the register that the port
budgets count from (``tile_views_01.rst``); they grew from route 11's figures as the
tiles were aimed 41.6 ps later in place of 21.8 ps.

Own checks
~~~~~~~~~~

* ``XCHECK PASS 300 cycles, 18 registers read back`` (RTL and patched RTL);
* ``SCAN PASS tile 4 chains 2361 flops``, ``SCAN PASS top 38 chains 22803 flops`` (the
  28 spare flops in chains 32 to 36);
* ``FUNC PROOF PASS tile`` (1,241 cycles, 1,225 words) and ``FUNC PROOF PASS top``
  (1,451 cycles, 14,394 words; the ``scan_en`` random runs failing as they must, on 1,225
  and 6,742 words);
* Vt and leakage: tile 99.6/0.1/0.3% RVT/LVT/SLVT, 3.06 uW at TT; top 98.0/1.2/0.8% over
  27,803 cells and the 224 spares (all RVT), 521.19 uW at TT of which the SRAMs' 515.60 uW
  come from their typical-only view (an estimate);
* flat timing: FAILED, as above;
* clock slew: 5,475 tree pins, worst 52.17 ps at TT at ``clock_delay_17/A`` (60.20 ps at
  SS, 48.63 ps at FF), met;
* spare cells: 224 in 14 clusters at their places, masters, ties and supplies, PASS; 0.81%
  of the top's 27,803 other own cells; every planted fault reported.

ECO 1's round
~~~~~~~~~~~~~

``make eco-synth eco-top`` synthesised the patched top and made the round on the new
top's routed database: 56 cells added on the sites of 68 fill cells, 39 nets touched, 136
others rerouted, none lost. One clock-gated leaf had no chain neighbour and took one of
its gated clock (FLW-1018), as on top route 11. The round's guard, one corner a
session::

   eco guard: setup slow:    20.19 ->    -1.42 ps LOST
   eco guard: hold  slow:     9.71 ->     9.53 ps kept
   eco guard: slew misses slow: 0 -> 0
   eco guard: hold  fast:     4.10 ->     3.97 ps kept
   eco guard: slew misses fast: 0 -> 0
   eco guard: FAIL setup at slow went from 20.19 to -1.42 ps

The path is the one that held ECO 1's margin on top route 11 (+3.32 ps there): from
``u_axi_slave.req_addr[3]`` (``axi_clk``, launched at 692.38 ps) through the read-data
select and the ECO's ``eco_fmt_rdata9_d`` (OR2x2, 38.53 ps) into ``u_regs.ack_rdata[9]``
(``clk``, captured at 556.91 ps, with the 50 ps inter-clock uncertainty). Its slack after
the round is 4.74 ps below route 11's on the same placement; the clock tree and routing
are what differ, and the ECO's gate costs more than the slack that is left.
``make signoff`` therefore did not run the sign-off of ``nzc_eco`` or the own checks on
its top.

With the three read-data gates taken in SLVT (``flow/nzc/eco_format.tcl``), the same
round on a copy of this run's build folder passed its guard::

   [INFO FLW-1001] eco_format after  setup   14.89 ps (SS)  hold   9.53 ps (SS)   3.97 ps (FF)  slew misses 0
   eco guard: PASS

That copy's round is a working run, not part of the release run; the sign-off of
``nzc_eco`` was not run on it.

Views at the channel's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-views`` on the top before ECO 1 wrote the views from the release's
databases and read them back in a fresh session: ``check_handoff`` 0 failures at
``nzc_tile`` and at ``nzc``, and the port check (each port of the SS and FF views against
flat timing of the channel with the SDC's drivers and loads, both modes) passed in all
four sessions, 1,512 and 1,664 port checks, none optimistic by more than 2 ps:

==========================  ===================================  ============================================
port group                  worst optimism, SS and FF            worst pessimism
==========================  ===================================  ============================================
AXI                         +0.10 ps hold at ``s_axi_wdata[5]``  -0.17 ps setup at ``s_axi_araddr[8]`` (FF)
``scan_in``                 +0.06 ps hold at ``scan_in[0]``      -0.18 ps setup at ``scan_in[0]`` (SS, shift)
``in_data``                 +0.10 ps hold at ``in_data[40]``     -0.23 ps setup at ``in_data[77]`` (SS)
``out_data``, ``scan_out``  +0.00 ps                             -0.00 ps
==========================  ===================================  ============================================

Release 1.2's views, measured the same way, read up to +70.71 ps of setup at
``s_axi_bready`` and +16.53 ps of hold at ``in_data[82]`` (``views_ports_01.rst``).

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from its record (``release_1_2.rst``), on release 1.1's top
(``nzc`` 1.1) and the top after ECO 1 (``nzc_eco`` 1.2); release 1.3's are this run's top
before ECO 1, which is the only top it made. Top figures rest on the SRAM's typical-only
view, so they are estimates.

===========================================  =================  =================  =================
figure                                       ``nzc`` 1.1        ``nzc_eco`` 1.2    ``nzc`` 1.3 run
===========================================  =================  =================  =================
sign-off                                     PASS (28)          PASS (29)          PASS (28)
setup WNS at SS, func                        +20.1 ps           +16.7 ps           +20.2 ps
hold WNS at FF                               +4.0 ps            +3.6 ps            +8.6 ps
hold WNS at SS                               +14.7 ps           +14.5 ps           +15.5 ps
clk port skew at SS, sign-off (50)           28.6 ps            28.5 ps            41.3 ps
axi_clk port skew at SS, sign-off (100)      not given          not given          30.9 ps
register clock-pin slew at TT (60)           25.5 ps            25.6 ps            26.0 ps
every clock-tree pin at TT (60, own)         52.7 ps            52.7 ps            52.2 ps
flat timing                                  met                met (+16.74 SS,    FAILED: clk port
                                                                +4.81 FF)          skew -65.62 ps SS
own minus flat, tile input setup (SS)        +18.72 ps          +18.72 ps          -1.35 ps
own minus flat, ``scan_out`` hold (SS)       not given          +15.60 ps          +30.80 ps
view minus flat at the channel ports         within 0.1 ps of   +70.71 ps setup,   +0.10 ps at most
                                             ``nzc_eco`` 1.2    +16.53 ps hold
static IR drop                               2.07%              2.07%              2.07%
power on the workload                        156.5 mW           156.6 mW           156.7 mW
RVT/LVT/SLVT                                 98.2/1.2/0.5%      98.2/1.2/0.5%      98.0/1.2/0.8%
TT leakage, own cells (SRAMs aside)          4.99 uW            5.00 uW            5.59 uW
placed cells                                 27,634             27,682             28,027
own cells counted, without and with spares   27,634             27,682             27,803 and 28,027
ECO 1: cells added, fill removed, rerouted                      48, 61, 266        56, 68, 136 (guard
                                                                                   failed, -1.42 ps)
===========================================  =================  =================  =================

The spares are 0.81% of the top's other own cells and 1.05% of the 21,433 synthesized
cells; the placed own cells are 1.74 times the plan's 16,000 without them and 1.75
times with them. The 0.59 uW of added leakage comes with 393 more cells (the 224 spares
and 169 others) and a larger SLVT share (0.8% against 0.5%).

Not run
~~~~~~~

* ``signoff run --release`` of ``nzc_eco`` and the ECO's hand-off
  (``build/handoff_eco``): the ECO round did not give a database.
* The sign-off of ``nzc_eco`` and the own checks on its top, for the same reason.
* ``runs/signoff.csv`` is not renewed from this run: ``--record`` rewrote it in the
  release clone for ``nzc_tile`` and ``nzc``, but the run gave no release, and the file
  on main keeps release 1.2's figures.
