Tile views 1: setup at the tile pins
====================================

The top is built and signed off on the tile's Liberty views, which
``flow/nzc/tile_views.tcl`` writes one corner a session and
``flow/scripts/merge_view_edges.py`` merges. In release 1.2 the top's own setup slack at
the tile inputs read up to 18.7 ps better than flat timing (``u_tile2/feed_data[126]``,
SS). This run changed how the views write their setup constraints and measured the
result against flat timing on release 1.2's databases.

Cause
-----

Each setup constraint was the scalar that write_timing_model gives at an 80 ps input
edge, without derates. Flat timing derates the tile's data path late and its capture
clock early, and the first buffer behind each pin is slower with a slower edge. At SS,
the setup constraint of ``scan_in[0]`` (fall, ``clk`` at 25 ps) is -50.9 ps in the model
and -27.1 ps with the derates at the same edges, and the derated constraint rises by
25.6 ps from a 5 ps edge to an 80 ps one. A scalar at one edge is therefore optimistic
without derates, and with them pessimistic for the pins that the top drives with a fast
edge (by up to 18.5 ps when it was tried on release 1.0's database).

Two smaller effects showed once the constraints were tabulated. An edge set at a port of
the view session reaches the loads of ``clk`` 3.6 to 7.4 ps slower, while in flat timing
the tile's part of the net adds about 0.5 ps to the edge of the top's driver, so the
session's capture clock was late. The view also gives each input the largest capacitance
of its net, which the top's driver of ``clk`` then drives for early paths as well (6.81
fF against 6.19 fF in flat timing, 1.2 ps later at ``clock_delay_100411577`` for
``u_tile3``). With tables alone, setup still read up to 2.1 ps optimistic at SS.

Fix
---

The view session measures every setup constraint as the clock period less the pin's
setup slack, from a zero input delay with the functional derates set. It sweeps the
pins' edge over 5, 10, 20, 30, 45, 60 and 80 ps and the edge at ``clk`` over 10, 25 and
40 ps, and the merge writes each constraint as a table over
``constrained_pin_transition`` and ``related_pin_transition``. The edge set at each port
is lowered by what its net adds, so that its loads see the table's edge: on ``clk`` by
the most that any load gets, on a data pin by the least, which keeps each point on the
pessimistic side of setup. The merge also gives every input pin
``rise_capacitance_range`` and ``fall_capacitance_range`` from its net. The plain setup
constraints at 80 ps are matched against the model to 0.05 ps, as the hold constraints
are at 10 ps. Hold constraints, clock tree paths, early output arcs and the 80 ps
max_transition are unchanged::

   tile_views: slow: the ports' nets add 7.41 ps to clk's edge, up to 1.22 ps to a data pin's
   tile_views: slow: setup tables at 21 points, loads within 0.000 ps of the tables' edges
   merge_view_edges: 312 setup and 312 hold values, max_transition 80 on 156 input pins, 20 early output arcs, 624 derated constraints, 312 constraint tables, capacitance ranges on 157 pins

On a database from before routing, placement estimates add up to 24 ps to ``clk``'s edge
(23.6 ps for ``4_cts.odb`` at SS), and an axis then starts above what its net adds
(``clk`` at 25, 40 and 55 ps there), so that the view step still runs for a top started
on the tile's clock tree.

The merge's two options are new, and its output without them is byte for byte what it
was: for the top's own views (``flow/nzc/views.tcl`` on release 1.2's top, all three
corners) and for the tile's views of release 1.2 (all three corners).

Result
------

The views were written into ``build/views_new`` of a clone at commit 3516099, with the
environment that ``mk/top.mk`` gives the view step, from release 1.2's tile
(``build/nzc_tile/results/asap7/nzc_tile/eco/6_final.odb``), and then compared by ``make
flat-timing FLAT_TILE_VIEWS=build/views_new FLAT_DIR=build/reports/flat_views_new`` on
release 1.2's ``nzc`` netlist and sign-off SPEF. Flat timing was met in all four
sessions, with the release figures (setup +20.14 ps at SS, hold +17.94 ps at SS). Own
minus flat slack at the tile pins, positive where the top's own timing is optimistic, in
ps, in release 1.2 (``build/reports/flat_final``):

=====  ======  ============  ===============  ==========================  ================  =========================  =====
mode   corner  pins          most optimistic  at                          most pessimistic  at                         mean
=====  ======  ============  ===============  ==========================  ================  =========================  =====
func   SS      input setup   +18.72           ``u_tile2/feed_data[126]``  +3.14             ``u_tile3/feed_data[73]``  +8.25
func   SS      input hold    -1.79            ``u_tile3/feed_data[73]``   -28.82            ``u_tile7/scan_in[3]``     -5.90
func   SS      output setup  +1.22            ``u_tile5/lane_data[13]``   -1.66             ``u_tile3/lane_data[12]``  -0.77
func   SS      output hold   +16.43           ``u_tile6/scan_out[0]``     -5.60             ``u_tile5/lane_data[13]``  +0.18
shift  SS      input setup   +33.38           ``u_tile7/scan_in[3]``      +3.14             ``u_tile3/feed_data[73]``  +8.83
shift  SS      input hold    -1.79            ``u_tile3/feed_data[73]``   -27.00            ``u_tile7/scan_in[3]``     -5.86
shift  SS      output setup  +1.22            ``u_tile5/lane_data[13]``   -24.71            ``u_tile6/scan_out[1]``    -5.44
shift  SS      output hold   +14.61           ``u_tile6/scan_out[0]``     -5.60             ``u_tile5/lane_data[13]``  -0.19
func   FF      input setup   +12.78           ``u_tile2/feed_data[126]``  -0.26             ``u_tile0/feed_data[65]``  +3.79
func   FF      input hold    -3.22            ``u_tile3/feed_data[73]``   -27.69            ``u_tile7/scan_in[3]``     -5.55
func   FF      output setup  -0.95            ``u_tile5/lane_data[13]``   -4.55             ``u_tile6/lane_data[11]``  -3.73
func   FF      output hold   +20.08           ``u_tile6/scan_out[0]``     -2.84             ``u_tile7/lane_data[14]``  +3.59
shift  FF      input setup   +27.58           ``u_tile7/scan_in[3]``      -0.27             ``u_tile0/feed_data[65]``  +4.32
shift  FF      input hold    -3.22            ``u_tile3/feed_data[73]``   -26.75            ``u_tile7/scan_in[3]``     -5.52
shift  FF      output setup  -0.95            ``u_tile5/lane_data[13]``   -27.39            ``u_tile6/scan_out[1]``    -8.32
shift  FF      output hold   +19.15           ``u_tile6/scan_out[0]``     -2.84             ``u_tile7/lane_data[14]``  +3.40
=====  ======  ============  ===============  ==========================  ================  =========================  =====

and on the new views (``build/reports/flat_views_new``):

=====  ======  ============  ===============  =========================  ================  =========================  =====
mode   corner  pins          most optimistic  at                         most pessimistic  at                         mean
=====  ======  ============  ===============  =========================  ================  =========================  =====
func   SS      input setup   -1.37            ``u_tile3/feed_data[5]``   -1.92             ``u_tile0/feed_data[66]``  -1.82
func   SS      input hold    -2.24            ``u_tile3/feed_data[73]``  -29.06            ``u_tile7/scan_in[3]``     -6.36
func   SS      output setup  +1.22            ``u_tile5/lane_data[13]``  -1.66             ``u_tile3/lane_data[12]``  -0.77
func   SS      output hold   +15.80           ``u_tile6/scan_out[0]``    -6.24             ``u_tile5/lane_data[13]``  -0.46
shift  SS      input setup   +21.67           ``u_tile7/scan_in[3]``     -1.92             ``u_tile1/feed_data[64]``  -1.22
shift  SS      input hold    -2.24            ``u_tile3/feed_data[73]``  -27.24            ``u_tile7/scan_in[3]``     -6.31
shift  SS      output setup  +1.22            ``u_tile5/lane_data[13]``  -24.71            ``u_tile6/scan_out[1]``    -5.44
shift  SS      output hold   +13.98           ``u_tile6/scan_out[0]``    -6.24             ``u_tile5/lane_data[13]``  -0.82
func   FF      input setup   -1.30            ``u_tile2/feed_data[8]``   -1.71             ``u_tile0/feed_data[64]``  -1.61
func   FF      input hold    -3.43            ``u_tile3/feed_data[73]``  -27.83            ``u_tile7/scan_in[3]``     -5.76
func   FF      output setup  -0.95            ``u_tile5/lane_data[13]``  -4.55             ``u_tile6/lane_data[11]``  -3.73
func   FF      output hold   +19.78           ``u_tile6/scan_out[0]``    -3.14             ``u_tile7/lane_data[14]``  +3.28
shift  FF      input setup   +21.36           ``u_tile7/scan_in[3]``     -1.71             ``u_tile0/feed_data[64]``  -1.02
shift  FF      input hold    -3.43            ``u_tile3/feed_data[73]``  -26.90            ``u_tile7/scan_in[3]``     -5.74
shift  FF      output setup  -0.95            ``u_tile5/lane_data[13]``  -27.39            ``u_tile6/scan_out[1]``    -8.32
shift  FF      output hold   +18.85           ``u_tile6/scan_out[0]``    -3.14             ``u_tile7/lane_data[14]``  +3.09
=====  ======  ============  ===============  =========================  ================  =========================  =====

Every input setup row that the views decide now reads between 1.30 and 1.92 ps
pessimistic. The registers behind the data pins are clocked through ``delaybuf_8_clk``,
whose input gets 3.8 ps less edge than the table's point, because the session lowers
``clk``'s edge for its other load, so their capture clock comes about 1.4 ps early.
Input hold moved 0.45 ps (SS) and 0.21 ps (FF) further to the pessimistic side, from the
smaller capacitance on early paths, and output hold moved 0.6 ps and 0.3 ps toward flat
timing, from the same range at ``clk``.

The same comparison on the ECO's top (``build/nzc_eco`` netlist and its sign-off SPEF,
``make flat-timing`` into ``build/reports/flat_eco_views_new``, met in all four sessions)
reads the same input rows: setup -1.37 to -1.92 ps at SS and -1.30 to -1.71 ps at FF,
hold at least 2.24 ps and 3.43 ps pessimistic. Its listed figures below are input setup
+20.33 ps (SS) and +20.68 ps (FF) at ``scan_in`` in the shift mode (release 1.2: +32.04 and
+26.91) and output hold +14.97 ps (SS) and +19.56 ps (FF) at ``scan_out`` (release 1.2:
+15.60 and +19.86).

Port budgets
------------

Four figures come from the port budgets and not from the views: input setup at the 32
``scan_in`` pins in the shift mode (+21.17 to +21.67 ps), input hold at the same pins
(-21.85 to -29.06 ps), output setup at ``scan_out`` in the shift mode (down to -27.39
ps) and output hold at ``scan_out`` (up to +19.78 ps at FF). Those pins connect to the
top's ``scan_in`` and ``scan_out`` ports, whose delays count from the register nearest
the mean clock arrival. The top's own session takes that register among the top's
registers and flat timing among every register of the channel, so the two sessions time
the ports from different points. In the shift mode at SS the input path of
``u_tile7/scan_in[3]`` starts at ``u_feeder.feed_data[330]`` in the top's own session
(663.03 ps late, 581.07 ps early) and at ``u_tile3/g_pre_add[2].near[4]`` in flat timing
(686.28 ps and 598.55 ps). Without those 23.25 ps its setup reads -1.58 ps, as at the other
pins. No change to the views can move the reference register, so these rows are listed
figures of the comparison: input setup at ``scan_in`` in the shift mode reads about 21.5
ps optimistic and output hold at ``scan_out`` up to 15.8 ps (SS) and 19.8 ps (FF)
optimistic, both checked by the flat timing of ``make signoff``.

Hold
----

Hold was tabulated the same way as a trial (the ports' edges lowered on the pessimistic
side of hold, by the least of ``clk``'s loads and the most of a data pin's). Outside the
``scan_in`` pins it read between +0.02 and +0.45 ps at SS and between +0.07 and +0.52 ps
at FF, optimistic at every pin, so it was not taken. The derated scalar from the 10 ps
edge stays, and reads at least 2.24 ps (SS) and 3.43 ps (FF) pessimistic. Its margin
rests on the edge at ``clk`` as much as on the data edge. At FF the top brings 6.3 ps to
``u_tile3/feed_data[73]``, faster than the scalar's 10 ps, and the pin still reads 3.43
ps pessimistic because the scalar was taken with 25 ps at ``clk`` and the top brings 11
to 13 ps there. At SS the top brings 12.3 to 57.0 ps to the data pins and 21.4 to 24.3
ps to ``clk``.

Tests
-----

``tests/cases/merge_view_edges`` holds a small view with its constraint, table and
capacitance files. The merge passes on ``tables.tsv`` and ``capacitance.tsv``, and stops
on each bad input: a table with a point left out (``tables_missing_point.tsv``), a table
that does not hold the view's derated constraint (``tables_other_view.tsv``) and a range
whose largest value is not the view's capacitance (``capacitance_other_view.tsv``)::

   python3 flow/scripts/merge_view_edges.py tests/cases/merge_view_edges/view.lib \
     tests/cases/merge_view_edges/view.lib - OUT.lib --checks tests/cases/merge_view_edges/checks.tsv \
     --tables tests/cases/merge_view_edges/tables.tsv --capacitance tests/cases/merge_view_edges/capacitance.tsv

No make target runs them.

The tile's own views
--------------------

``make tile-views`` writes a second set of tile views with ``flow/nzc_tile/views.tcl``:
write_timing_model at a 10 ps edge on every input, ``clk`` included, without derates and
without the merge. No target of the top or of the hand-off reads them. Written from the
same database and compared in the same way, they read input setup up to +35.09 ps, input
hold up to +26.73 ps and output hold up to +50.06 ps optimistic at SS. They must not be
used to time the tile in a parent. ``flow/nzc_tile`` belongs to the tile's flow and was
not changed.

Not checked
-----------

Output setup at ``u_tile5/lane_data[13]`` still reads 1.22 ps optimistic at SS, as in
release 1.2. The tile's output buffer there drives 18.3 fF of the top's wire, and the
view's clock-to-output arc gives 183.7 ps at the far register's D pin where flat timing
gives 192.5 ps, so that register's setup time comes out 1.07 ps smaller. The output arcs
were not changed.

The top was not rebuilt on the new views, so the top's repair at the tile pins on them
is not known. The typical view was written and read, but no flat timing runs at TT. The
views were read by OpenSTA, by OpenROAD and by Yosys and ABC on a small design, not in a
full top synthesis.
