Runs
====

Each row is a run that decided something; its record is the file named in the last
column. WNS, TNS and hold are at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and the specification's uncertainty, in ps. Area is the placed standard-cell area of
the level's own cells, taps aside.

=================  ========  ==========  ========  ========  ===========  ========  =====  ========  ==========================
run                level     stage       WNS       TNS       hold         overflow  DRC    area um2  record
=================  ========  ==========  ========  ========  ===========  ========  =====  ========  ==========================
tile TAPS sweep    nzc_tile  synthesis   -         -         -            -         -      -         ``tile_taps.rst``
tile place 1       nzc_tile  placement   +136.0    0         +4.9 ideal   -         -      3,859     ``tile_place_01.rst``
top place 1        nzc       placement   -2.3      -2.3      -            0 (GR)    -      3,412     ``top_place_01.rst``
tile route 1       nzc_tile  routed      +130.9    0         +20.9 FF     0         0      3,459     ``tile_route_01.rst``
top route 1        nzc       routed      -87.8     -456.6    -11.6 SS     0         0      3,675     ``top_route_01.rst``
function 1         both      RTL         -         -         -            -         -      -         ``function_01.rst``
scan shift 1       both      placement   -         -         -            -         -      -         ``scan_sim_01.rst``
Vt and leakage 1   both      placement   -         -         -            -         -      -         ``vt_leakage_01.rst``
top route 2        nzc       routed      +28.7     0         +3.3 SS      0         -      -         ``top_route_02.rst``
top route 3        nzc       routed      -93.0     -374.7    +2.9 FF      0         -      3,749     ``top_route_03.rst``
top ECO 3          nzc       sign-off    -89.2     -283.7    +6.9 FF      0         0      3,749     ``top_route_03.rst``
Vt and leakage 2   both      routed      -         -         -            -         -      -         ``vt_leakage_02.rst``
scan shift 2       both      routed      -         -         -            -         -      -         ``scan_sim_02.rst``
RTL freeze         both      RTL         -         -         -            -         -      -         ``rtl_freeze.rst``
tile route 2       nzc_tile  sign-off    +82.3     0         +22.5 FF     0         0      3,459     ``tile_route_02.rst``
top route 4        nzc       sign-off    +20.1     0         +8.4 FF      0         0      3,865     ``top_route_04.rst``
closure 1          both      sign-off    -         -         -            -         0      -         ``closure_01.rst``
top route 5        nzc       sign-off    +17.1     0         +9.7 FF      0         -      3,901     ``top_route_05.rst``
release 1.0        both      sign-off    -         -         -            -         0      -         ``release_1_0.rst``
top route 6        nzc       sign-off    +20.1     0         +3.3 FF      0         -      -         ``top_route_06.rst``
top route 7        nzc       GRT trial   -         -         -            -         -      -         ``top_route_06.rst``
top route 8        nzc       sign-off    +20.1     0         +4.9 FF      0         -      -         ``top_route_08.rst``
top route 9        nzc       sign-off    +20.2     0         +6.4 FF      0         0      3,901     ``top_route_08.rst``
top route 10       nzc       sign-off    +20.1     0         +5.2 FF      0         0      3,903     ``top_route_10.rst``
release 1.1        both      sign-off    +20.1     0         +4.0 FF      0         0      3,918     ``release_1_1.rst``
ECO 1 round 1      nzc_eco   ECO guard   +16.7     -         -5.2 FF      -         -      -         ``eco_01.rst``
ECO 1 round 2      nzc_eco   ECO guard   +16.7     -         -4.0 FF      -         -      -         ``eco_01.rst``
ECO 1 round 3      nzc_eco   sign-off    +16.7     0         +3.6 FF      0         0      3,926     ``eco_01.rst``
release 1.2        all       sign-off    +16.7     0         +3.6 FF      0         0      3,926     ``release_1_2.rst``
tile views 1       both      views       -         -         -            -         -      -         ``tile_views_01.rst``
CI schedule        both      placement   -         -         -            -         -      -         ``ci_01.rst``
top spares 1       nzc       CTS         -         -         -            -         -      -         ``top_spares_01.rst``
ECO 1 follow-up    nzc_eco   RTL         -         -         -            -         -      -         ``eco_01_followup.rst``
views and ports 1  nzc       hand-off    -         -         -            -         -      -         ``views_ports_01.rst``
top route 11       nzc       sign-off    +20.2     0         +9.1 FF      0         0      3,962     ``top_route_11.rst``
top route 12       nzc       sign-off    +20.2     0         +8.6 FF      0         0      3,967     ``top_route_12.rst``
release 1.3 run    all       sign-off    +20.2     0         +8.6 FF      0         0      3,967     ``release_1_3.rst``
top route 12 D     nzc_eco   sign-off    +2.8      0         +11.4 FF     0         0      3,973     ``top_route_12.rst``
release 1.3 run 2  all       sign-off    +20.1     0         +11.2 FF     0         0      3,965     ``release_1_3.rst``
release 1.3 run 3  all       sign-off    +20.1     0         +11.2 FF     0         0      3,965     ``release_1_3.rst``
release 1.3 run 4  both      sign-off    -         -         -            -         -      -         ``release_1_3.rst``
release 1.3 run 5  all       sign-off    +20.1     0         +11.2 FF     0         0      3,965     ``release_1_3.rst``
run 5 ECO round    nzc_eco   sign-off    +2.8      0         +11.4 FF     0         0      3,973     ``release_1_3.rst``
release 1.3        all       sign-off    +2.8      0         +11.2 FF     0         0      3,973     ``release_1_3.rst``
top route 13       nzc       sign-off    +20.1     0         +8.9 FF      0         0      3,930     ``top_route_13.rst``
=================  ========  ==========  ========  ========  ===========  ========  =====  ========  ==========================

The tile placement ran on commit 31494e3, the top placement on the top RTL of commit
e43e1ae with the tile's placed views, and the function run on commit 8735a25. Top
route 2 used a test port budget that was then withdrawn, and its figures are from the
flow's own final report. Top route 3 and its ECO were built from the files of commit
5319872, and the ECO row is the full sign-off run of that database. A dash is a figure
that the stage does not give. The top's place 1 figures rest on the tile's placed
abstract, and every top figure rests on the SRAM's typical-only view, so they are
estimates. Tile route 2, top route 4 and closure 1 are one run, ``make signoff`` from a
clean checkout of commit 4bdd425. Top route 5 was built in the working folder and its
sign-off figures come from ``signoff run --only``, and release 1.0 rebuilt the same
files from a clean checkout of commit a59fbf7 with the same figures. Top routes 6, 8 and 9 were
built in separate working folders on the delivered tile, route 6 and route 8 with
sign-off's slack, clock and electrical checks alone, and route 9 with the full sign-off
of both levels; route 7 was stopped at its trial global route. Top route 10 is commit
3bbf523, built in a working folder and again in the release clone with the same figures.
Release 1.1 rebuilt the top from its clock tree at commit 3d0cb75 in that clone and
signed off both levels there (commit 5c5da73); its row is the top's. The
ECO rounds ran on release 1.1's database in that clone; rounds 1 and 2 stopped at the
round's own timing guard, whose in-session figures are given (round 1 with the flow's
SDC, round 2 with both corners in one session), and round 3's row is the sign-off run of
its level. Release 1.2 signed off the three levels in the same clone at commit aca0d55;
its row is the ECO's top.
Tile views 1 wrote the tile's views on commit 3516099 from release 1.2's tile and
compared the top's own slack on them with flat timing on release 1.2's databases. The
CI schedule's runs timed ``make ci`` one check at a time on commit 3516099 and side by
side from a fresh clone with ``mk/ci.mk``.
Top spares 1 was built at six threads in a working folder on commit 3516099 with the
spare-cell script, and went no further than the clock tree; its record compares it with
two reference runs.
Views and ports 1 measured the top's views of release 1.2 in a clone at commit 3516099,
and wrote and measured new views of both tops there from release 1.2's databases.
The ECO 1 follow-up ran the function checks of ``nzc_eco`` on the patched copy of commit
3516099 with its changes, in a working clone.
Top route 11 built the top with spare cells on the new tile views in working folders at
commits between 3516099 and c6356c4 with the tile of release 1.1; its row is build C's
sign-off run (SIGNOFF PASS at ``nzc``).
Top route 12 rebuilt the top from its clock tree on build C's placement in a working
clone of commit 86e6642 with two fixes of the clock flow (commits 3314659 and b26822a);
its row is the second fix's sign-off at ``nzc``. The release 1.3 run is one
``make signoff`` of commit b26822a from an empty build folder; it passed sign-off at
``nzc_tile`` and ``nzc``, and failed flat timing's port skew and ECO 1's timing guard, so
it gave no release; its row is the top's.
Top route 12's build D is the top of commits 6337f21 and 70be3ef, built in a working
folder; its row is ECO 1's round on it with the fixes of commits 67312b7 and 60bd4db
and that round's sign-off of ``nzc_eco``. The second release 1.3 run is one
``make signoff`` of commit 70be3ef from an empty build folder; it passed sign-off at
``nzc_tile`` and ``nzc`` and every own check of both levels, and failed ECO 1's timing
guard, so it gave no release; its row is the top's.
The third and fourth release 1.3 runs are ``make signoff`` of commit b688c1f from an
empty build folder, each stopped by a restart of the machine. The third passed sign-off
at ``nzc_tile`` and ``nzc``, every own check of both levels and ECO 1's timing guard
(setup +2.75 ps at SS), and was stopped during the sign-off of ``nzc_eco``; its row is
the top's. The fourth passed sign-off at ``nzc_tile`` and was stopped during that of
``nzc``, so it has no top figures.
The fifth release 1.3 run is ``make signoff`` of commit 5a1c365 from an empty build
folder. It passed sign-off at ``nzc_tile`` and ``nzc`` and every own check of both levels,
and failed because the kernel ended ECO 1's round for lack of memory; its row is the
top's. The round was then made again by hand in the same folder, and the row below it is
the sign-off of ``nzc_eco`` on that round, which is not part of the release run.
Release 1.3 is the sixth release 1.3 run, ``make release`` of commit dcfd058 from an
empty build folder: SIGNOFF PASS under ``--release`` at ``nzc_tile``, ``nzc`` and
``nzc_eco``, every own check and both hand-offs; its row gives the worst of the two
tops (setup from ``nzc_eco``, hold from ``nzc``, area from ``nzc_eco``).
Top route 13 built both levels from the mended sources with the output format in the
RTL (commits a53b9b4 to 8e4bdb0); the tile came out as release 1.1's. Its row is
``make signoff SIGNOFF_HANDOFF=1`` of commit 072378d, whose ECO stage draws again the
one net that the detailed router had left shorted: SIGNOFF PASS at ``nzc_tile`` and
``nzc``, every own check and the hand-off. It is a working sign-off, not a release.
