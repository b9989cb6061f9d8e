Views and ports 1: the top's Liberty views against flat timing
==============================================================

The chip times each channel as one cell on the top's Liberty view, with 8 ps of hold
uncertainty at its ports, so a view that promises more slack than the channel has can
hide a chip-level hold miss. This record measures release 1.2's SS and FF views of both
tops at every port against flat timing of the channel, adds that measurement to the
hand-off read-back, and changes the way the views are written.

Measurement
-----------

``scripts/view_port_check.tcl`` runs in ``sta``, one corner and one mode a session. The
flat session reads both netlists of a hand-off folder, the top's SPEF and the tile's
SPEF under each of the eight instances. The view session reads the top's Liberty view as
the one cell of a wrapper. Both read the mode's SDC with every port delay set to 0
against the same clock, so both time each port from the ideal clock edge and the port
budgets drop out, while the clocks, uncertainty, derates, driving cells, loads, constants
and exceptions stay as written. For every input the setup and hold slack is taken, and
for every output the slack of the latest and the earliest arrival, each for a rising and
a falling port. The optimism is the view's slack minus the flat slack, so a positive
figure is slack that the view promises and the channel does not have.

``make handoff-ports`` runs both modes at SS and FF for one hand-off folder, each flat
session ahead of its view session and the two modes side by side, and writes the tables
to ``ports`` in that folder. ``make handoff-check`` runs it after the read-back of both
levels, so ``make handoff`` checks both folders. It fails where any port is optimistic by
more than 2 ps, where a port check has a figure in one session only, or where a file,
a table line or a session's result cannot be read. Ports that the mode holds constant
(``scan_en``) or gives no port budget (the clocks and resets), checks on a false path
(setup of the scan ports in the functional mode, hold of the resets), the 22 unused
AXI inputs and the two outputs tied low (``s_axi_bresp[0]``, ``s_axi_rresp[0]``) are
listed in each session's output and not compared. A pair of sessions takes about 2
minutes, and the target about 4 minutes a folder.

Release 1.2's views
-------------------

``make handoff-ports HANDOFF=build/handoff_eco`` on the delivered views of the ECO's top
failed in all four sessions::

   view_ports: func slow stream_in  clk     input  hold  worst optimism  +16.53 ps at in_data[82] (fall), worst pessimism  -14.93 ps at in_data[124] (rise)
   view_ports: func slow axi        axi_clk input  setup worst optimism  +70.71 ps at s_axi_bready (rise), worst pessimism  +36.36 ps at s_axi_wdata[7] (fall)
   view_ports: func slow OPTIMISTIC s_axi_bready setup rise by +70.71 ps (view 1929.63 ps, flat 1858.91 ps)
   view_ports: func slow 1512 port checks compared, 908 optimistic by more than 2 ps, 0 without a figure in both sessions, FAILED
   view_ports: shift slow 1664 port checks compared, 1058 optimistic by more than 2 ps, 0 without a figure in both sessions, FAILED
   view_ports: func fast 1512 port checks compared, 444 optimistic by more than 2 ps, 0 without a figure in both sessions, FAILED
   view_ports: shift fast 1664 port checks compared, 571 optimistic by more than 2 ps, 0 without a figure in both sessions, FAILED
   make: *** [mk/handoff.mk:148: handoff-ports] Error 1

Release 1.1's top in ``build/handoff`` gives the same figures to within 0.1 ps and
failed in the same way (907, 1057, 457 and 584 optimistic checks). The table under *Run*
gives the largest and the smallest difference of each group over both modes (view minus
flat). Where the smallest is positive, every port of the group is optimistic.

Causes
------

Setup at every input is optimistic, by 22 to 71 ps at SS and about half that at FF.
``flow/nzc/views.tcl`` measured the hold constraints again with the functional derates,
but left the setup constraints as the timing model wrote them, without derates. A setup
constraint folds the late data path and the early clock path of the block into one check
arc, which the chip does not derate, so 5% of both is lost.

The clock pins were written at an ideal 10 ps edge, while the SDC's ``BUFx2`` gives
23 ps at ``clk``. The channel's tree then starts later than the view assumes, which
makes the latest arrival at every ``out_data`` pin 5.1 to 7.3 ps optimistic at SS and
adds to the input hold.

Each data input was also written at an ideal 10 ps edge, with the delay of the port's
wire inside the constraint, while the chip drives the view's pin capacitance, which
holds that whole wire, from its own cell. At ``in_data[82]`` (30.9 fF) the flat path
reaches the input buffer with a 255 ps edge after 92.4 ps, and the buffer takes
72.3 ps; the view's pin reads 74.9 ps from the same ``BUFx2``, to which the chip adds
the 10 ps-edge path inside the constraint. The input hold was up to 16.5 ps optimistic
at SS and 14.2 ps at FF, and up to 14.9 ps pessimistic at other inputs.

The paths of ``scan_in[31:0]`` and ``scan_out[31:0]`` end in the tiles, which the
writing session timed through the tile's views. Their hold spreads from -13.3 to
+13.6 ps at SS, against +1.5 to +5.5 ps for the top's own chains 32 to 37.

Fix
---

``flow/nzc/views.tcl`` keeps the timing model, its clock tree paths, the early output
arcs and ``merge_view_edges.py`` as before, and then times the draft view against flat
timing of the channel from the same netlists and SPEF, with the check's own sessions.
This is done in both modes with four sets of drivers and loads: the SDC's (``BUFx2`` at
every input, 4 fF at every output), a ``BUFx4`` and a ``BUFx12f`` at the data inputs
(the latter with 10 fF at the outputs), and a ``BUFx12f`` at the clocks. Each setup and
hold constraint is written as a table over the transition at the clock pin and at its own
pin, at the transitions that the view's pin capacitance sees with each set, with the
values that give the flat slack there (the larger of the two modes). The shift of a
strong clock is added to that of a strong data driver. Each clock-to-output arc becomes a
table over the clock transition and the load, moved by the difference in arrival over
the chip's derate on it, linear in the load between 4 and 10 fF at the port. The setup
derates, the clock and data edges, the port's wire and the tiles' paths are thus all
taken from flat timing. ``rst_n`` and ``axi_rst_n`` have no port budget in either mode,
so their constraints stay as the model wrote them. The calibration adds eight flat
sessions to each corner of the views.

The check and the views use the same sessions, so at the SDC's drivers and load the
check confirms the writing step on the delivered files rather than judging it
independently. The probes below time the views with drivers and loads that the writing
step did not use.

Run
---

Both tops' views were written again in this clone from release 1.2's databases, with
``make handoff-views HANDOFF=build/handoff_ports`` (release 1.1's top) and
``make handoff-views HANDOFF=build/handoff_eco_ports HANDOFF_TOP_RESULTS=build/nzc_eco/results/asap7/nzc/fmt``
(the ECO's top), side by side at two threads each. Each exited 0: the read-back gave
0 failures at both levels, and the port check passed in all four sessions::

   views: axi_rst_n rst_n left as written, without a port budget in either mode
   views: 840 input constraints over the clock and data transitions, 824 clock-to-output arcs over the clock transition and load
   check_handoff: nzc 0 failures
   view_ports: func slow 1512 port checks compared, 0 optimistic by more than 2 ps, 0 without a figure in both sessions, passed
   view_ports: shift slow 1664 port checks compared, 0 optimistic by more than 2 ps, 0 without a figure in both sessions, passed
   view_ports: func fast 1512 port checks compared, 0 optimistic by more than 2 ps, 0 without a figure in both sessions, passed
   view_ports: shift fast 1664 port checks compared, 0 optimistic by more than 2 ps, 0 without a figure in both sessions, passed

The largest difference of any port check is now +0.13 ps (``in_data[45]``, hold, rise)
and the smallest -0.23 ps (``in_data[67]``, setup, rise), in both folders. Every group
reads between -0.2 and +0.1 ps at SS and FF.

.. list-table:: Before and after, ECO top, largest / smallest difference over both modes (ps)
   :header-rows: 1

   * - ports
     - check
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``in_data``, ``in_valid``
     - setup
     - +53.9 / +22.1
     - 0.0 / -0.2
     - +23.4 / +5.8
     - 0.0 / -0.2
   * - ``in_data``, ``in_valid``
     - hold
     - +16.5 / -14.9
     - +0.1 / 0.0
     - +14.2 / -1.6
     - +0.1 / 0.0
   * - AXI inputs
     - setup
     - +70.7 / +36.4
     - 0.0 / -0.2
     - +37.5 / +16.7
     - 0.0 / -0.1
   * - AXI inputs
     - hold
     - +3.0 / -10.7
     - +0.1 / 0.0
     - +4.6 / -2.0
     - +0.1 / 0.0
   * - ``scan_in[36:0]``
     - setup (shift)
     - +58.9 / +21.6
     - 0.0 / -0.1
     - +34.9 / +9.2
     - 0.0 / 0.0
   * - ``scan_in[36:0]``
     - hold
     - +13.6 / -13.2
     - 0.0 / 0.0
     - +8.0 / -8.3
     - 0.0 / 0.0
   * - ``scan_in[37]``
     - setup (shift)
     - +40.8 / +40.8
     - 0.0 / 0.0
     - +22.9 / +22.9
     - 0.0 / 0.0
   * - ``scan_in[37]``
     - hold
     - +1.5 / +1.4
     - 0.0 / 0.0
     - +0.6 / +0.4
     - 0.0 / 0.0
   * - ``out_data``, ``out_valid``
     - latest
     - +7.3 / +5.1
     - 0.0 / 0.0
     - +2.7 / +0.4
     - 0.0 / 0.0
   * - ``out_data``, ``out_valid``
     - earliest
     - -0.9 / -3.0
     - 0.0 / 0.0
     - +1.1 / -1.0
     - 0.0 / 0.0
   * - AXI outputs
     - latest
     - +6.5 / +1.4
     - 0.0 / 0.0
     - +5.4 / -1.1
     - 0.0 / 0.0
   * - AXI outputs
     - earliest
     - 0.0 / -4.7
     - 0.0 / 0.0
     - +1.5 / -4.4
     - 0.0 / 0.0
   * - ``scan_out[36:0]``
     - latest (shift)
     - +16.4 / +5.2
     - 0.0 / 0.0
     - +9.0 / 0.0
     - 0.0 / 0.0
   * - ``scan_out[36:0]``
     - earliest
     - -1.0 / -15.3
     - 0.0 / 0.0
     - +1.1 / -10.2
     - 0.0 / 0.0
   * - ``scan_out[37]``
     - latest (shift)
     - +1.4 / +1.4
     - 0.0 / 0.0
     - -1.0 / -1.0
     - 0.0 / 0.0
   * - ``scan_out[37]``
     - earliest
     - -0.1 / -0.1
     - 0.0 / 0.0
     - +1.4 / +1.4
     - 0.0 / 0.0

With the two folders side by side at two threads each on a shared machine, the views
took about 9 minutes a corner, against about 2.5 without the calibration, and the port
check about 4 minutes a folder. ``make handoff-views`` took 37 minutes a folder.

Other drivers and loads
-----------------------

The probe files in ``tests/cases`` (``view_ports_*.tcl``) change the drivers or loads of
both sessions alike after the mode's SDC (``make handoff-ports VIEW_PORT_PROBE=FILE``).
Each was run on the new views of the ECO's top at SS and FF in both modes, and release
1.2's views were timed against the same flat tables. The figures are the largest and
smallest difference over both corners and modes (ps). Only the 20 fF load fails the
check on the new views, at one early arc::

   view_ports: func slow OPTIMISTIC scan_out[26] hold rise by +2.166 ps (view 932.382 ps, flat 930.216 ps)

The load axis of the arcs is set at 4 and 10 fF and extrapolated beyond, and there the
early arc of ``scan_out[26]`` rises more steeply with the load than the flat path does.

.. list-table:: Other drivers and loads, ECO top, largest / smallest difference (ps)
   :header-rows: 1

   * - drivers and loads
     - views
     - input setup
     - input hold
     - latest output
     - earliest output
   * - the SDC's: ``BUFx2``, 4 fF
     - release 1.2
     - +70.7 / +5.8
     - +16.5 / -14.9
     - +16.4 / -1.1
     - +1.5 / -15.3
   * - the SDC's: ``BUFx2``, 4 fF
     - new
     - 0.0 / -0.2
     - +0.1 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``BUFx6f`` at the data inputs, ``BUFx12f`` at the clocks
     - release 1.2
     - +65.7 / +13.2
     - +8.7 / -11.9
     - +11.1 / -1.9
     - +1.7 / -13.6
   * - ``BUFx6f`` at the data inputs, ``BUFx12f`` at the clocks
     - new
     - +0.2 / -1.5
     - +1.4 / -0.1
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``BUFx16f`` at every input
     - release 1.2
     - +64.4 / +14.3
     - +4.9 / -10.2
     - +11.5 / -1.8
     - +1.5 / -14.0
   * - ``BUFx16f`` at every input
     - new
     - +0.8 / -0.4
     - 0.0 / -1.0
     - 0.0 / 0.0
     - -0.1 / -0.3
   * - ``HB1xp67`` at the clocks
     - release 1.2
     - +68.0 / +4.1
     - +28.1 / -5.1
     - +28.0 / +1.1
     - +0.4 / -19.9
   * - ``HB1xp67`` at the clocks
     - new
     - -0.2 / -0.8
     - +0.8 / -1.8
     - +0.7 / -1.8
     - -0.2 / -0.7
   * - ``BUFx2`` driven by a 40 ps edge
     - release 1.2
     - +70.5 / +5.8
     - +17.0 / -14.8
     - +16.6 / -0.7
     - +1.1 / -15.5
   * - ``BUFx2`` driven by a 40 ps edge
     - new
     - +0.5 / -0.5
     - +0.6 / -0.7
     - 0.0 / 0.0
     - -0.1 / -0.2
   * - 20 fF at every output
     - release 1.2
     - +70.7 / +5.8
     - +16.5 / -14.9
     - +67.4 / -0.4
     - +0.8 / -61.4
   * - 20 fF at every output
     - new
     - 0.0 / -0.2
     - +0.1 / 0.0
     - +1.6 / -2.4
     - +2.2 / -1.4

Failures seen
-------------

Release 1.2's views fail the check in both folders, as above. ``make
handoff-ports-planted`` copies the new SS and FF views of the ECO's top, lowers the rise
hold constraint of ``in_valid`` by 5 ps at every point of its table and takes out the
setup group of ``s_axi_wvalid`` (``tests/cases/view_ports_optimistic.py``), and requires
the check to fail on both::

   view_ports: func slow OPTIMISTIC in_valid hold rise by +5.000 ps (view -474.913 ps, flat -479.912 ps)
   view_ports: func slow NO FIGURE s_axi_wvalid setup rise (view INF, flat 2043.069336)
   view_ports: func slow 1510 port checks compared, 1 optimistic by more than 2 ps, 2 without a figure in both sessions, FAILED
   handoff-ports-planted: the check failed on both planted faults

The check also stopped with exit status 2 on a view file that does not exist ("cannot be
read") and on a flat table with an unparsed line, and failed with 1,604 checks without a
figure on a flat table cut to four lines.

Not checked
-----------

* The TT views are written the same way but are not compared with flat timing.
* ``rst_n`` and ``axi_rst_n`` keep the model's constraints, which no mode times.
* The views rest on the SRAM's typical-only view at SS and FF, so their figures and
  this record's are estimates.
* The check and the writing step share the sessions of ``scripts/view_port_check.tcl``,
  so at the SDC's drivers and load a fault in those sessions would show in neither.
* Outputs loaded beyond 10 fF: at 20 fF the early arc of ``scan_out[26]`` is 2.17 ps
  optimistic at SS.
* Drivers and loads other than those of the probes, and a chip whose derates differ
  from the block's own (0.95 and 1.05, twice that on the SRAM), were not tried.
* ``make handoff`` was not run as one target. Its two ``handoff-views`` runs were made
  separately, side by side, with the arguments that it gives them.
* After this run the clone was brought to the integrated main, whose
  ``merge_view_edges.py`` adds table and capacitance options and leaves the output of
  ``--early`` and ``--checks`` as it was. Its ``tile_views.tcl`` changed too, so the
  tile views in this build folder no longer match the stamp that ``make handoff`` checks.
