nzc_tile through placement, first runs
======================================

The tile was taken from synthesis to detailed placement with ``make tile-place``
(ORFS with ``flow/nzc_tile/config.mk``, six threads). The last run used the tile RTL
of commit 31494e3 with ``TAPS`` = 23 from ``nzc_pkg``. The whole flow took 6 min 12 s,
of which global placement with scan stitching took 1 min 56 s. Timing below is at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks, placement parasitics, 5%
derate early and late, 30 ps setup and 8 ps hold uncertainty and the functional
SDC as sign-off reads it (``scan_en`` held low). The picture ``nzc_tile_placed.png``
was drawn from the placed DEF by ``flow/scripts/layout_picture.py``.

Synthesis with every flavour
----------------------------

The first synthesis, of an earlier state of the RTL with 19 taps, offered ABC all
three threshold flavours. Cells of one function have the same area in every
flavour, so the delay-driven mapping took the fastest one nearly everywhere:

========  =======  ======
flavour   cells    share
========  =======  ======
RVT       8,981    36.9%
LVT       2,066    8.5%
SLVT      13,308   54.6%
========  =======  ======

SLVT is limited to 35% of the cells. Synthesis now maps to RVT alone
(``*_ASAP7_75t_L`` and ``*_ASAP7_75t_SL`` are dont-use for that stage only), and
the repair steps may move a cell to LVT or SLVT where timing needs it. No such
move was needed up to placement.

Constants at kept module ports
------------------------------

With ``SYNTH_MINIMUM_KEEP_SIZE`` = 800 each multiplier and the adder tree stay
whole, but constant product bits then stopped at the module ports, and the
floorplan's tie repair reported::

   [INFO RSZ-0042] Inserted 3259 tie TIELOx1_ASAP7_75t_R instances.
   [INFO RSZ-0042] Inserted 232 tie TIEHIx1_ASAP7_75t_R instances.

``SYNTH_OPT_HIER`` = 1 carries the constants across the boundaries. On the same
RTL the ties fell to 486 and 40 and the flops from 3,059 to 2,540.

Scan swap before the floorplan repair
-------------------------------------

The scan swap first ran right after synthesis. The floorplan's timing repair then
saw ``scan_en`` driving every SE pin through one port buffer and gave up::

   [INFO RSZ-0094] Found 3070 endpoints with setup violations.
       final | ... | -12708.179 | ... | coef_commit_q$_DFF_P_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

The swap now runs in ``POST_FLOORPLAN_TCL``, after that repair, and the enable is
buffered by ``repair_design`` after global placement. The repair then reported
``[INFO RSZ-0098] No setup violations found``. Port buffering had also taken
``BUFx2_ASAP7_75t_L``, and ``BUFFER_PORTS_ARGS`` now names the RVT buffer.

Last run
--------

::

   [INFO FLW-0904] scan swap: 2959 flops replaced by SDFH
   [INFO RSZ-0026] Removed 3249 buffers.
   [INFO RSZ-0038] Inserted 1376 buffers in 424 nets.
   [INFO FLW-0914] scan chain 0: clock clk, 739 flops
   [INFO FLW-0916] scan stitch: 2959 flops in chains
   [INFO FLW-0932] place checks passed

=======================================  ==========================================
figure                                   value
=======================================  ==========================================
cells after synthesis                    28,790 (25,287 without 3,470 buffers and 33 ties)
flops, clock gates                       2,959 SDFHx1, 13 ICGx1
cell area after synthesis                3,749.9 um2, 3,965.6 um2 after the scan swap
core, die                                82.404 x 82.620 um, 84.564 x 84.780 um
utilization at the floorplan             58.9% (60% with the hold allowance)
cells after placement                    26,928 and 1,074 taps, 3,859 um2
setup WNS, TNS                           +136.0 ps, 0 (``scan_out[0]``)
worst register path                      +149.9 ps (pre-adder)
hold WNS, ideal clocks                   +4.9 ps
threshold flavours                       RVT 96.9%, LVT 3.1%, SLVT 0%
scan chains                              739, 740, 740 and 740 flops, all on ``clk``
=======================================  ==========================================

The worst slack of each stage, with and without the wire parasitics:

=========================  ========  =============
stage                      slack     without wires
=========================  ========  =============
pre-adders                 149.9 ps  219.5 ps
carry-propagate add        187.9 ps  295.6 ps
output register            198.6 ps
adder tree, first stage    199.6 ps  285.3 ps
multipliers                203.3 ps  290.7 ps
=========================  ========  =============

Logic takes 640 to 720 ps of each stage and wire 70 to 110 ps. The pre-adder path
starts at a window flop whose QN drives 16 fF (169 ps) and runs through ten gates
of the 17-bit carry chain. The multiplier path spends 285 ps on three buffer levels
(fanouts of 35 to 46) that carry a coefficient bit to the Booth selectors, and the
adder tree path is eleven XNOR2 stages. The worst endpoint, ``scan_out[0]``, is the last flop of
chain 0 and its port buffer.

``signoff run signoff/nzc_tile.toml --early`` on ``3_place.odb`` gave SIGNOFF
PARTIAL with lock, placement (taps), sdc, constrained and exceptions passed in
both modes and no failure. ``scripts/check_floorplan.py tile`` passed all five
checks.

Open points
-----------

* 592 flops have a constant D after mapping, 588 of them upper bits of the product
  rows in the multipliers. They cost about 215 um2 and sit in the scan chains.
* A trial of the clock tree stage read the SDC again with reference pins and
  inserted 1,190 hold buffers at 654 endpoints, most of them on SI, with a hold
  margin of 10 ps. That is 0.40 buffers a flop against the allowance of 0.25 in
  the floorplan. The trial is not part of these figures.
* The cells fill about the south 85% of the core at a placement density of 0.70.
  Routing, the built clock tree, hold with propagated clocks, IR drop and a shift
  simulation through the chains were not run.
