Threshold flavours, leakage recovery and flat timing on the placed levels
=========================================================================

The Vt shares and TT leakage of both levels were measured by ``scripts/vt_report.py`` on
the placed databases of commit abc7602 (``3_place.odb`` of each level), before and after
a trial of ``flow/scripts/recover_leakage.tcl``, run by hand with the settings that
``make leakage-trial`` uses. The trial ran
on placed databases with ideal clocks and placement parasitics, and the real step will
run on the routed databases. Every figure of the top rests on the tile's placed
abstract and the SRAM's typical-only view, so it is an estimate.

Leakage recovery
----------------

The step takes every LVT and SLVT cell off the clock network with at least 20 ps of
setup slack at SS, swaps it to the RVT cell of the same footprint (an SLVT cell that
then fails tries LVT), and takes a swap back when the slack through the cell falls
under 20 ps or its hold slack at FF falls. Setup is read at SS and hold at FF with the
functional constraints. The first version checked each swap alone with the wires of
the cell's nets estimated again, and those estimates proved wrong: the tile read
-156 ps after all 836 swaps, where a full estimate read +134.9 ps. Swaps are now made
in batches, with the whole block estimated after each batch.

At the top, the first batch left the worst path at -29.4 ps against -24.3 ps before,
because a swapped cell's input loads a net of a path that does not pass through the
cell. The step now takes back every swapped load on a path that got worse::

   recover_leakage: before setup WNS   -24.32 ps  TNS     -56.79 ps (SS)  hold WNS   -2.04 ps (FF)  R 27001  L 2508  SL 3249
   recover_leakage: round 1 kept 5626 of 5731 swaps
   recover_leakage: round 2 kept 31 of 63 swaps
   recover_leakage: 441 swaps taken back on paths that got worse
   recover_leakage: after  setup WNS   -24.32 ps  TNS     -56.79 ps (SS)  hold WNS   -2.04 ps (FF)  R 32193  L 138  SL 427

The tile kept all 836 swaps, and its WNS went from +136.0 to +134.9 ps, with hold at FF
unchanged at +4.86 ps.

=========================  =============  =====  =====  ======  =============  ===============
level                      cells counted  RVT %  LVT %  SLVT %  TT leakage uW  of it macros uW
=========================  =============  =====  =====  ======  =============  ===============
nzc_tile before recovery   26,928         96.9   3.1    0.0     3.57           -
nzc_tile after recovery    26,928         100.0  0.0    0.0     2.82           -
nzc before recovery        22,620         74.5   11.1   14.4    553.55         515.60
nzc after recovery         22,620         97.5   0.6    1.9     522.89         515.60
=========================  =============  =====  =====  ======  =============  ===============

Fill, decap and tap cells are not counted, and neither are the four SRAMs and the eight
tiles at the top. The macro column is the SRAMs' leakage from their typical-only view.
The tiles' view carries no leakage, so the top's figure leaves them out. Leakage is
OpenSTA's ``report_power`` at TT (0.70 V, 25 C) with default signal probabilities.

Recovery takes 21% of the tile's leakage and 81% of the top's own cells' leakage (37.95
to 7.29 uW), at no cost in slack on these databases. Over the channel, eight tiles and
the top's own cells come to about 67 uW before and 30 uW after, which is small against
the 516 uW of the SRAM model. Both levels met the Vt shares before recovery, so the step
is worth keeping for leakage alone, and it costs only a new GDS on a routed database
because the footprints are the same. The shares must be measured again after the clock
tree and hold repair, which add cells at both levels.

Flat timing
-----------

``scripts/flat_timing.tcl`` was run in ``sta`` on netlists written from the two placed
databases, with the tile's netlist linked for each of the eight instances and each
corner and mode in a session of its own, by hand with the settings of ``make flat-timing
FLAT_STAGE=placed``. These
runs have NO parasitics, so every wire delay is zero, and ideal clocks.

======  ======  =========  =========  ========  ========
mode    corner  setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
func    SS      +197.21    0          +11.17    0
func    FF      +336.74    0          -7.23     -7.23
shift   SS      +940.03    0          +11.17    0
shift   FF      +969.26    0          -7.23     -7.23
======  ======  =========  =========  ========  ========

The hold miss at FF, with no hold repair before the tree, is to be expected here.
The insertion delay that ``report_clock_latency`` gives for ``clk`` (24.8 to 44.5 ns
at SS) is that of an unbuffered clock net driving 27,563 register pins, and means
nothing before the tree is built. Port skew is not computed by the script yet.

Failing inputs
--------------

Each script was run once on a bad input. ``vt_report.py`` exited 1 on a copy of the
tile with every RVT cell swapped to SLVT (SLVT 96.9%, RVT 0%) and on a file that is no
database. ``recover_leakage.tcl`` exited 1 on the same file. ``flat_timing.tcl`` exited
2 when the top's netlist was missing, and 1 on the hold miss above.

Not run
-------

The recovery on routed databases with SPEF, the clock tree and hold repair after it,
and flat timing with SPEF and propagated clocks were not run.
