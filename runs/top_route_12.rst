Top route 12: the clock tree's long-net repair, working build
=============================================================

Top route 11's builds failed ``make clock-slew`` at one pin of the clock tree:
``wire9588_rep6/A`` read 65.58 ps at TT (73.21 ps at SS, 62.45 ps at FF) against the
60 ps limit at TT, where sign-off's register clock-pin slew passed at 27.3 ps. Two
fixes of ``flow/nzc/cts_post.tcl`` were built here, from the clock tree on, on build
C's placement (``top_route_11.rst``) and the tile of release 1.1, in a working clone of
commit 86e6642 with the script of each fix. Top figures rest on the SRAM's
typical-only view, so they are estimates.

Cause
-----

A database of build C after its clock flow, read with the flow's placement estimates
(``set_wire_rc -clock -layer M5``), gave 50.1 ps at SS at ``wire9588_rep6/A``, the
worst input of the BUFx24 ``wire9588``. The repair's limit for a net whose loads are
all buffers is 50 ps, and the loop had stopped at its fourth round (FLW-0986, "in 4
rounds"). The repeater ``wire9588_rep6`` drives ``clkbuf_leaf_9_clk`` at (134.1, 90.0)
in the channel south of ``u_tile4``; the loop had put it halfway between that load and
its driver north of the tile, at about (136.8, 133.0), which lies on ``u_tile4``
(95.3 to 172.7 um by 95.8 to 173.5 um), and the detailed placement after the loop moved
it to (174.9, 132.8) in the channel east of the tile. Its input wire then ran round the
tile, and the loop had timed the net before that move.

Fix 1 (commit 3314659)
----------------------

A net that a BUFx24 drives held to 40 ps where all its loads are buffers, and the loop
run until no net changes, at most eight rounds. The loop settled in seven rounds (18
repeaters, 10 nets halved, against 16 and 8), and halved ``wire9588``'s net. The halved
net's copy ``wire9588_half8``, put at the centroid of its two loads, again on
``u_tile4``, was moved by the later legalisation to (135.4, 175.8), north of the tile.
Routed (six threads, the flow's leakage round, sign-off's extraction)::

   clock_slew: TT limit 60.00 ps, 5483 pins, worst 63.60 ps at wire9588_rep6/A (buffer, SS 68.11 ps, FF 61.92 ps), VIOLATED, 1 over

The net from ``wire9588_half8`` to ``wire9588_rep6`` ran 84 um round the tile's
north-east corner (40.8 um on M4, 43.1 um on M5), with 1,764 ohm and 20.1 fF in the SS
SPEF, 21 ohm/um with its vias against the platform's 20.3 and 19.3 ohm/um on those
layers: the estimate per um held, but the buffer that the loop timed was not where it
ended. The release run started on this
commit was stopped during the tile's sign-off, before its top was judged.

Fix 2 (commit b26822a)
----------------------

Each round of the long-net repair runs ``detailed_placement`` before it is timed, so a
buffer put on a tile is timed where it will stand. On the same placement the loop
settled in five rounds (19 repeaters, 7 nets halved), and no BUFx24 net read over 36 ps
on the legal placement's estimates. The clock gate ``u_axi_slave.u_read_gate.u_icg`` got
its buffer as before, now for two loads (FLW-0987, 192.9 ps). Routed::

   clock_slew: buffer    1482 pins, worst TT 52.17 ps at clock_delay_17/A, SS 62.84 ps at clkbuf_leaf_11_clk_regs_sram1/Y, FF 48.63 ps at clock_delay_17/A
   clock_slew: register  3915 pins, worst TT 26.03 ps at u_regs.ack_rdata[11]$_SDFF_PN0_/CLK, SS 33.87 ps at u_regs.ack_rdata[11]$_SDFF_PN0_/CLK, FF 22.52 ps at u_regs.ack_rdata[11]$_SDFF_PN0_/CLK
   clock_slew: TT limit 60.00 ps, 5475 pins, worst 52.17 ps at clock_delay_17/A (buffer, SS 60.20 ps, FF 48.63 ps), met

``signoff run signoff/nzc.toml -j 6`` on fix 2's top, after the leakage round, in a
folder that holds release 1.1's tile sign-off: SIGNOFF PASS, 29 checks (lock, frozen,
antenna, rebuilt and faults not applicable). Against build C (``top_route_11.rst``):

===============================  ===========  ===========
figure                           build C      fix 2
===============================  ===========  ===========
setup WNS at SS, func            +20.18 ps    +20.19 ps
hold WNS at FF                   +9.08 ps     +8.63 ps
clk port skew at SS (50)         39.4 ps      41.3 ps
register clock-pin slew at TT    27.3 ps      26.0 ps
every clock-tree pin at TT (60)  65.58 ps     52.17 ps
static IR drop                   2.07%        2.07%
power on the workload            156.7 mW     156.7 mW
placed cells                     27,991       28,027
===============================  ===========  ===========

Build C's clock-tree figure is build B's, whose tree it repeated. No flat timing, ECO
round or view writing was run on these builds; the release run covers them.

The release run of release 1.3 was made on commit b26822a (``release_1_3.rst``). It
built this top again, with the same figures, and its flat timing then missed ``clk``
port skew at SS (-65.62 ps against 50): the repair had put two BUFx12 in series ahead of
``wire9588_rep6`` on ``u_tile3``'s clock branch, the tile pin arrived 60.7 ps late after
the trim, and the other tiles were aimed 41.6 ps later. Fix 2 is therefore not the fix.

Build C
-------

Build C keeps route 11's long-net repair (limit 50 ps, four rounds, no legalisation), whose
tree met flat timing's port skew on route 11, and after the clock flow routes each clock
net that reaches a load more than 60 um from its driver at double width and spacing on
M2 to M7 (``create_ndr``, ``assign_ndr``), so that the branch round ``u_tile4`` can meet
the slew limit without new stages. The clock flow gave route 11's tree again (16
repeaters, 8 nets halved) and put 7 nets on the rule::

   [INFO FLW-0988] 7 clock nets with a load over 60 um from their driver routed at double width and spacing

Routed at six threads beside the release run, on main's script of the same code (its
comments aside, commit after afd58bb)::

   clock_slew: buffer    1464 pins, worst TT 48.67 ps at clock_delay_24/A, SS 62.64 ps at clkbuf_leaf_11_clk_regs_sram1/Y, FF 46.56 ps at clock_delay_24/A
   clock_slew: register  3915 pins, worst TT 25.88 ps at u_regs.ack_rdata[11]$_SDFF_PN0_/CLK, SS 33.83 ps at u_regs.ack_rdata[11]$_SDFF_PN0_/CLK, FF 22.30 ps at u_regs.ack_rdata[11]$_SDFF_PN0_/CLK
   clock_slew: TT limit 60.00 ps, 5457 pins, worst 48.67 ps at clock_delay_24/A (buffer, SS 53.98 ps, FF 46.56 ps), met

``wire9588_rep6/A`` read 37.40 ps at TT (65.58 ps on route 11). The trim after global
routing met every tile pin in three rounds and reported no late pin (no FLW-0983 or
FLW-0984), so no tile was aimed later. Flat timing (``make flat-timing``, with release
1.1's tile sign-off SPEF, which is the same tile):

=======  ======  ==========  =========  ================  ===========
mode     corner  setup WNS   hold WNS   clk port skew     mean clk
=======  ======  ==========  =========  ================  ===========
func     SS      +20.04 ps   +26.58 ps  +38.64 ps (50)    614.05 ps
func     FF      +313.07 ps  +8.22 ps   -26.97 ps (50)
shift    SS      +783.37 ps  +26.58 ps  +38.64 ps (500)
shift    FF      +893.50 ps  +8.22 ps   -26.97 ps (500)
=======  ======  ==========  =========  ================  ===========

``flat_timing: MET`` in all four sessions. The top's own slack at the tile pins against
flat timing: functional input setup -1.37 ps at SS and -1.30 ps at FF (pessimistic),
``scan_out`` hold -2.79 ps at SS and +9.43 ps at FF, ``scan_in`` setup in the shift mode
+8.74 ps at FF.

Sign-off of this build at ``nzc`` had passed 25 checks when the session's end stopped
it, before ``drc`` and ``goals`` had ended. ``drc`` alone (``signoff run --only drc -j
3``, its own output folder) then failed::

   FAIL  drc          3 of 5 items passed, 2376 s
           fail rule/M4.W.3: 4 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (146.29, 236.51) in nzc, (146.11, 236.51) in nzc, (92.00, 154.00) in nzc and 1 more; stock blocks have none
           fail rule/M5.W.3: 4 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (138.54, 175.52) in nzc, (134.75, 175.96) in nzc, (134.75, 175.57) in nzc and 1 more; stock blocks have none
           note: the deck ran on 200 of the die's 999 windows; --seed draws others

The 7 nets run mostly on M4 and M5 (``net9586``: 83.6 um on M4, 64.0 um on M5, 2.7 um
below), and at double width their wire ends are 48 nm, twice the minimum, which the
deck forbids on M4 to M7. The technology LEF's width tables list 24, 120 and 216 nm on
M4 and M5 and 32, 160 and 288 nm on M6 and M7; the router reported no violation at 48 nm,
so it does not hold NDR wires to those tables. From commit 6337f21 the rule takes twice
the width on M2 and M3, which have no such rule, and three times on M4 to M7 (72 nm on
M4 and M5, 96 nm on M6 and M7), with twice the spacing throughout. The 72 nm width is
not in the LEF's width table either; the deck, which is sign-off's, allows odd
multiples.

ECO 1's round on this build (``make eco-synth eco-top``, eight threads) stopped in the
router::

   [ERROR DRT-1231] Pin u_regs.g_coef\[7\].g_byte\[1\].byte_value\[3\]$_DFF_P_/SE does not have access point

The scan-enable net ``net9008`` of that flop was none of the round's 39 touched nets;
the router had taken it up beside them, and no new cell stands within 9 um of the flop.
A first fix (commit 79eb8cc) destroyed that net's wire, routed it globally again and ran
the router again in the same session: the router got past the pin and ended with no
violation after 26 iterations, but 10,334 other nets of the hub were rerouted (136 on
the release 1.3 run's build) and the round's guard failed::

   [INFO FLW-1013] eco_format: 40 nets touched, 10334 others rerouted, 0 lost
   [INFO FLW-1001] eco_format after  setup  -37.48 ps (SS)  hold  21.27 ps (SS)   7.91 ps (FF)  slew misses 1
   eco guard: FAIL setup at slow went from 20.04 to -37.48 ps

From commit 70be3ef the round writes such a net to a file and stops, and ``make eco-top``
makes the round again from the start in a new session with that net taken up as the
round's own, at most eight attempts. On build C the second attempt rerouted 270 other
nets, and the guard failed on the ECO's own reset logic::

   [INFO FLW-1021] eco_format: net9008 taken up for pin access
   [INFO FLW-1013] eco_format: 40 nets touched, 270 others rerouted, 0 lost
   eco guard: FAIL setup at slow went from 20.04 to -45.76 ps

The path runs from ``u_core_reset_sync.rst_sync_n``, clocked at 694.83 ps, through the
reset tree and the round's ``eco_fmt_core_reset_n`` (BUFx2, 116.55 ps) and
``eco_fmt_core_reset`` (INVx1, 112.73 ps) into ``u_regs.shadow_fmt``, clocked at
554.79 ps. Commit 67312b7 takes those two gates at x4 and x3 and puts them and the
terms behind them in SLVT.

Build D
-------

Build D is the top of commits 6337f21 and 70be3ef: build C's clock flow with the long
clock nets at three times the width on M4 to M7, synthesised and placed again in a
working folder at eight threads from the same inputs. Its final netlists are bit for bit
those of the second release run of release 1.3 (``release_1_3.rst``), which signed it
off at ``nzc`` (28 checks, the deck among them) and met flat timing and clock slew
(41.88 ps at TT). ``drc`` alone on build D, ahead of that run, passed on the same 200
windows.

ECO 1's round on build D, with the round of commit 70be3ef and the core reset's gates
of commit 67312b7, passed its guard (setup +20.05 to +5.10 ps at SS) but not sign-off::

   fail opens: 2 of 28501 signal nets open: clknet_1_1_0_clk_rep1 (clkbuf_1_1_0_clk_rep1/Y on M1 at 86.112 202.464 um does not reach clkbuf_leaf_0_clk/A), net9587_rep8 (max_length9589_rep8/Y on M1 at 183.150 237.024 um does not reach clock_delay_24/A)
   fail rules/Min_Area/M6: 2 in build/signoff/nzc_eco/routing/violations.txt: clknet_1_1_0_clk_rep1 at 45.564 182.544 um, clknet_1_1_0_clk_rep1 at 49.644 182.544 um
   fail nets_rerouted: 423 (at most 300)

Both open nets are on the wide rule, and neither was one of the round's touched nets;
the round's router had taken them up among 246 others and rerouted them with gaps, one
of them 90 um west of any new cell. On the same build before the round, routing, LVS
and parasitics passed. With the non-default rules taken off for the round (commit
60bd4db), the router rerouted 96 other nets in place of 246::

   [INFO FLW-1022] eco_format: non-default rule taken off 91 nets
   [INFO FLW-1013] eco_format: 39 nets touched, 96 others rerouted, 0 lost
   eco guard: setup slow:    20.05 ->     2.75 ps kept
   eco guard: PASS

and ``nzc_eco`` passed frozen, parasitics, slack, routing and LVS (``--only``), with
187 nets rerouted, the clock slew of its top 41.88 ps at TT (``make eco-clock-slew``).
The worst setup path after the round is released logic, from ``u_axi_slave.req_addr[10]``
(``axi_clk``) through the address decode into the enable of the clock gate
``u_regs.g_coef[3].g_byte[1].u_coef_gate`` (``clk``), which the address taps load; with
the wide rule kept it had been ``req_addr[6]`` into ``u_regs.u_active_gate`` at +5.10
ps.
