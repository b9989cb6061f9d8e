Integration notes
=================

The ``nzc`` channel is delivered to the chip as one hard block with an L-shaped outline.
It contains eight ``nzc_tile`` instances, four ``fakeregfile_128x64`` SRAMs and the
top's own logic, and it is clocked by ``clk`` at 1.0 GHz and ``axi_clk`` at 500 MHz.
Its function, registers and cycle rules are given in the specification
(*Nyquist-zone converter channel*) and in *Interface*, and are not repeated here.

The figures that depend on a run come from top route 13 (*Runs*), one
``make signoff SIGNOFF_HANDOFF=1`` of commit 072378d, which makes the hand-off beside the
sign-off, in a build folder whose stages with unchanged inputs were kept from the route's
earlier runs. Their tables are generated from that build folder by
``scripts/integration_figures.py`` and each names the run and the tool that produced it.
The manifest gives the work tree as clean. The outline, pins, macros and bumps were first
read from earlier runs, as noted where they are given.

.. include:: integration_figures.rst
   :start-after: .. begin run
   :end-before: .. end run

Outline
-------

The die is the L itself, a polygon in the block's database. The notch at the south-east
corner is reserved for the DAC core's clock receiver and serializer.
The vertices below were read from the database of top ECO 3 by
``scripts/integration_pins.py``, and the final DEF and the LEF abstract of release 1.0
give the same outline.

.. list-table::
   :header-rows: 1

   * - vertex
     - x (um)
     - y (um)
   * - south-west corner
     - 0
     - 0
   * - south end of the notch's west edge
     - 184.608
     - 0
   * - inner corner of the notch
     - 184.608
     - 270.300
   * - east end of the notch's north edge
     - 268.380
     - 270.300
   * - north-east corner
     - 268.380
     - 366.120
   * - north-west corner
     - 0
     - 366.120

The bounding box is 268.38 x 366.12 um (98,259 um2). The notch is 83.772 x 270.300 um
and takes 23.0% of the bounding box, so the block covers 75,616 um2. The core is inset
by 1 um from every edge. The LEF abstract gives the bounding box as its size, and its
blockages cover the L on every layer and leave the notch free for the chip. Like the
pins, the blockages reach 0.15 um beyond the west and north edges. The pins on the
notch's edges reach 0.15 um into it.

The macros were placed as follows (top ECO 3, ``scripts/integration_pins.py``). The
final DEF of release 1.0 places them at the same origins and orientations.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_tile0``
     - ``nzc_tile``
     - MX
     - (6.048, 6.000)
     - (83.430, 83.760)
   * - ``u_tile1``
     - ``nzc_tile``
     - MX
     - (6.048, 95.760)
     - (83.430, 173.520)
   * - ``u_tile2``
     - ``nzc_tile``
     - R0
     - (6.048, 185.520)
     - (83.430, 263.280)
   * - ``u_tile3``
     - ``nzc_tile``
     - MX
     - (95.328, 6.000)
     - (172.710, 83.760)
   * - ``u_tile4``
     - ``nzc_tile``
     - MX
     - (95.328, 95.760)
     - (172.710, 173.520)
   * - ``u_tile5``
     - ``nzc_tile``
     - R0
     - (6.048, 275.280)
     - (83.430, 353.040)
   * - ``u_tile6``
     - ``nzc_tile``
     - R0
     - (95.328, 282.300)
     - (172.710, 360.060)
   * - ``u_tile7``
     - ``nzc_tile``
     - R0
     - (184.608, 282.300)
     - (261.990, 360.060)
   * - ``u_delay_buffer.u_bank0_low.u_macro``
     - ``fakeregfile_128x64``
     - MY
     - (97.308, 192.240)
     - (105.668, 225.840)
   * - ``u_delay_buffer.u_bank0_high.u_macro``
     - ``fakeregfile_128x64``
     - MY
     - (97.308, 230.064)
     - (105.668, 263.664)
   * - ``u_delay_buffer.u_bank1_low.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - (117.666, 192.240)
     - (126.026, 225.840)
   * - ``u_delay_buffer.u_bank1_high.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - (117.666, 230.064)
     - (126.026, 263.664)

Signal pins
-----------

Every signal pin is a rectangle on the die edge. Pins on the west edge and the
notch's west edge are on M4 or M6, and pins on the north edges are on M3 or M5. Where a
group alternates between two layers, the even bits take the first layer named and the
odd bits the second. Within a group the pins run in increasing bit order in the
direction given. The positions are pin centres from the database of top ECO 3
(``scripts/integration_pins.py``), and the LEF abstract of release 1.0 has the same
centres, layers and order.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - span (um)
     - order
   * - ``in_data[127:0]``, then ``in_valid``
     - west (x = 0)
     - M4, M6 (``in_valid`` M4)
     - y = 262.092 to 276.444
     - northward
   * - AXI, see below
     - north (y = 366.120)
     - M5, M3
     - x = 81.660 to 97.101
     - eastward
   * - scan, see the section on scan
     - north (y = 366.120)
     - M5
     - x = 144.204 to 258.396
     - eastward
   * - ``clk``
     - notch's north edge (y = 270.300)
     - M5
     - x = 185.628
     - 1.02 um east of the inner corner
   * - ``out_data[127:80]``, then ``out_valid``
     - notch's north edge (y = 270.300)
     - M5
     - x = 187.596 to 235.452
     - eastward
   * - ``out_data[79:0]``
     - notch's west edge (x = 184.608)
     - M4
     - y = 187.500 to 266.316
     - northward
   * - ``rst_n``
     - notch's west edge (x = 184.608)
     - M4
     - y = 269.292
     - north of ``out_data[79]``

The AXI group runs eastward in this order: ``axi_clk`` (M5) and ``axi_rst_n`` (M3),
then ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[11:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The layer alternates from pin to pin, starting
with M5 at ``axi_clk``.

The inputs ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:16]`` and
``s_axi_wstrb[3:2]`` are not used inside the block, because address bits 1:0 are
ignored and no register holds more than 16 bits. Their nets have no load and no
parasitics.

Output lanes
~~~~~~~~~~~~

The output pins run in the serializer's lane order, from the south end of the notch's
west edge round the inner corner and east along the notch's north edge. The order is
the one that the top's floorplan step records, and the spans are pin centres of top
ECO 3 (``scripts/integration_pins.py``), the same in release 1.0. The bit pitch is about
1.0 um on both edges.

.. list-table::
   :header-rows: 1

   * - lane
     - bits
     - tile
     - edge and layer
     - span of bit 0 to bit 15 (um)
   * - 0
     - ``out_data[15:0]``
     - ``u_tile0``
     - notch's west edge, M4
     - y = 187.500 to 202.476
   * - 1
     - ``out_data[31:16]``
     - ``u_tile1``
     - notch's west edge, M4
     - y = 203.484 to 218.412
   * - 2
     - ``out_data[47:32]``
     - ``u_tile2``
     - notch's west edge, M4
     - y = 219.420 to 234.396
   * - 3
     - ``out_data[63:48]``
     - ``u_tile3``
     - notch's west edge, M4
     - y = 235.404 to 250.332
   * - 4
     - ``out_data[79:64]``
     - ``u_tile4``
     - notch's west edge, M4
     - y = 251.340 to 266.316
   * - 5
     - ``out_data[95:80]``
     - ``u_tile5``
     - notch's north edge, M5
     - x = 187.596 to 202.572
   * - 6
     - ``out_data[111:96]``
     - ``u_tile6``
     - notch's north edge, M5
     - x = 203.580 to 218.508
   * - 7
     - ``out_data[127:112]``
     - ``u_tile7``
     - notch's north edge, M5
     - x = 219.516 to 234.492

``out_valid`` follows lane 7 at x = 235.452. ``clk`` sits between the two edges' groups,
just east of the inner corner.

Clocks
------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` divided by two
outside the block. They are synchronous, and every rising edge of ``axi_clk`` must
coincide with a rising edge of ``clk`` (specification, section *Cycle numbering*).
Both clocks run at 10 ns in shift.

The two clock pins must be at most 20 ps apart as delivered by the chip's tree. The
block's constraints add this skew to the uncertainty of every path between the two
clocks, so the 30 ps setup and 8 ps hold uncertainty become 50 ps and 28 ps there. A
larger skew at the pins is not covered by the block's timing.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relation
   * - ``clk``
     - (185.628, 270.300), M5
     - 1.0 ns (10 ns in shift)
     - source
   * - ``axi_clk``
     - (81.660, 366.120), M5
     - 2.0 ns (10 ns in shift)
     - ``clk`` divided by two, rising together, at most 20 ps from ``clk`` at the pins

Insertion delay
~~~~~~~~~~~~~~~

The chip's tree must balance the block's insertion delay at every corner. The first
table gives the clock arrival at the top's own registers in the functional mode, as the
sign-off timing reports it: the mean, from which the port budgets count, and the range.
It leaves out the tiles' registers, which sit behind each tile's own tree. The port skew
is the distance of the port register farthest from the mean. The flat run times every
register of the channel, the tiles' included, at SS and FF.

.. include:: integration_figures.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

Tile clock pins
~~~~~~~~~~~~~~~

Each tile has its own tree behind its ``clk`` pin, and its views are characterised with
a 25 ps edge at that pin. The arrival behind the pin below comes from the tile's own
sign-off. The sign-off slew check of the top counts the registers' clock pins and not
the tiles' clock pins, so the slew at each tile's pin is listed on its own. In release
1.0 every tile clock pin is driven by a delay stage of its own, a ``BUFx8`` in the
delivered netlist. Closure 1 was built before the clock tree step kept that stage, and
there the pin of ``u_tile4``, whose only stage the trim had removed, read 232.6 ps at TT.

.. include:: integration_figures.rst
   :start-after: .. begin tileclock
   :end-before: .. end tileclock

Port budgets
------------

Input and output delays are given against the clock pin of the register whose arrival
is nearest the mean at every corner (``set_input_delay -reference_pin``), so the chip's
budget counts from the block's mean insertion delay. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. Cell and net delays carry a 5%
derate, and the SRAM's cell delays 10%.

The top's own run takes that register among the top's registers, and flat timing of the
channel among every register, the tiles' included. Flat timing's reference comes later
(17.5 ps early and 23.3 ps late at SS in the shift mode on release 1.2's databases), so
the top's own run reads the paths between the ports and the tiles' scan pins earlier
than flat timing: input setup at the tiles' ``scan_in`` pins reads about 21.5 ps
optimistic in the shift mode, and output hold at their ``scan_out`` pins up to 15.8 ps
at SS and 19.8 ps at FF (*Runs*, tile views 1). These differences are listed figures of
the comparison, and flat timing checks those paths.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``in_data``, ``in_valid``
     - ``clk``
     - 450 ps, 0
     -
   * - ``out_data``, ``out_valid``
     - ``clk``
     -
     - 350 ps, 0
   * - AXI inputs
     - ``axi_clk``
     - 1000 ps, 0
     -
   * - AXI outputs
     - ``axi_clk``
     -
     - 1000 ps, 0
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - ``clk``
     - 500 ps, 0 (hold only)
     - 500 ps, 0 (hold only)
   * - ``scan_in[37]``, ``scan_out[37]``
     - ``axi_clk``
     - 1000 ps, 0 (hold only)
     - 1000 ps, 0 (hold only)
   * - ``scan_en``
     - ``clk``
     - held at 0
     -
   * - ``rst_n``, ``axi_rst_n``
     - none
     - 1000 ps from the pin to the first synchronizer stage, no hold check
     -

In the functional mode nothing samples the scan ports, so their setup is not timed and
only their hold is.

.. list-table:: Shift mode (``shift``)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``scan_in[36:0]``, ``scan_en``, ``in_data``, ``in_valid``
     - ``clk``
     - 3000 ps, 0
     -
   * - ``scan_out[36:0]``, ``out_data``, ``out_valid``
     - ``clk``
     -
     - 3000 ps, 0
   * - ``scan_in[37]``, AXI inputs
     - ``axi_clk``
     - 3000 ps, 0
     -
   * - ``scan_out[37]``, AXI outputs
     - ``axi_clk``
     -
     - 3000 ps, 0
   * - ``rst_n``, ``axi_rst_n``
     - none
     - as in the functional mode
     -

The shift SDC of both levels holds the SE pin of every scan flop (the SDFH cells) at 1
by case analysis. It leaves ``scan_en`` free, because OpenSTA passes no clock edge
through a clock gate whose SE is held at 1, and times it at its 3.0 ns budget to the SE
pins of the clock gates and, at the top, to the tiles' ``scan_en`` pins.

Slack
~~~~~

Each level was signed off on its own under these constraints, the top on the tile's
Liberty views. The flat run times the top with all eight tiles' netlists and the
sign-off parasitics of both levels.

.. include:: integration_figures.rst
   :start-after: .. begin timing
   :end-before: .. end timing

Resets
------

Both resets are active low and asynchronous to their clocks at the pin. Each drives only
its own two-flop synchronizer, and every flip-flop behind it has a synchronous reset
or none.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - pin
   * - ``rst_n``
     - ``clk``
     - 32 cycles of ``clk``
     - notch's west edge, (184.608, 269.292), M4
   * - ``axi_rst_n``
     - ``axi_clk``
     - 16 cycles of ``axi_clk``
     - north edge, (81.837, 366.120), M3

The specification defines the effect of each reset alone, so no order of assertion or
release is required. While the core is in reset the AXI side accepts no new transfer,
and it answers a pending one with SLVERR unless the core side has already acknowledged
it. A write already passed to the core side completes when the AXI side is reset
alone. An AXI master reset by ``axi_rst_n`` drops its valids at once, and the AXI side
then takes no transfer whose handshake has not completed (specification, sections
*Register access* and *Clocks, resets and modes*).

Edges after a reset pin is sampled are counted here with the sampling edge as the
first. The core is out of reset from the second ``clk`` edge after ``rst_n`` is sampled
high, and the AXI side raises its readies for the first access at the first
``axi_clk`` edge after that. After ``axi_rst_n`` the first handshake can complete at
the fourth ``axi_clk`` edge after it is sampled high. The 32-cycle core reset clears
every datapath register, so ``out_data`` is defined in every cycle after it.

Their overlap matters for the output format alone. FMT is cleared only when both
synchronized resets are asserted at one ``clk`` edge, so the chip's power-up reset must
hold both pins low together, and a reset meant for one domain must keep the other pin
high around it. The specification gives both margins (section *Clocks, resets and
modes*). A power-up reset without the overlap leaves FMT undefined.

Output format
-------------

The block delivers ``out_data`` in two's complement or, with CTRL[1] (FMT) set, in
offset binary, with bit 15 of every lane inverted. A new FMT takes effect with a COMMIT,
from the first output word computed with the new coefficients, and STATUS[1] reads the
active FMT (specification, sections *Output*, *Registers* and *Commit*). A DAC core that
takes two's complement leaves FMT at 0.

FMT is 0 after power-up, so the block delivers two's complement until the first COMMIT
with FMT = 1. A revision-2 DAC core, which takes offset binary, must therefore hold
its output from power-up until that COMMIT has taken effect. The first word in offset
binary reaches ``out_data`` one cycle of ``axi_clk`` after the earliest write response
handshake that the COMMIT can have, so the hold can be released one cycle of
``axi_clk`` after the COMMIT's write response is accepted. A reset of either domain
alone keeps FMT, so with FMT = 1 the zeros of the cleared datapath leave as 0x8000 and
the core need not hold its output again. After both resets together FMT is 0 again,
and the core holds its output until the next COMMIT with FMT = 1.

A COMMIT answered OKAY has made its FMT active, and one that a core reset answers with
SLVERR leaves FMT as it was (specification, section *Clocks, resets and modes*).

Scan
----

The block has 38 scan chains with one clock each. Chain 4p + c is chain c of tile p,
and chains 32 to 37 are the top's own. ``scan_en`` must be held at 0 outside shift,
because it also opens every clock gate (its test enable) and selects the scan input of
every flop. In shift both clocks run at 10 ns.

Chain 37 is clocked by ``axi_clk`` and every other chain by ``clk``. The lengths below
were counted by shifting through every chain of the final netlists of the run above.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Each chain's ``scan_in[n]`` is followed by its ``scan_out[n]``, at a pitch of about
1.5 um, all on M5 on the north edge. The chains are grouped by tile, the farthest
tiles first, and ``scan_en`` closes the group (top ECO 3,
``scripts/integration_pins.py``, the same in release 1.0).

.. list-table::
   :header-rows: 1

   * - chains
     - source
     - span (x, um)
   * - 0 to 3
     - ``u_tile0``
     - 144.204 to 154.716
   * - 12 to 15
     - ``u_tile3``
     - 156.204 to 166.716
   * - 4 to 7
     - ``u_tile1``
     - 168.252 to 178.764
   * - 8 to 11
     - ``u_tile2``
     - 180.252 to 190.764
   * - 16 to 19
     - ``u_tile4``
     - 192.252 to 202.764
   * - 20 to 23
     - ``u_tile5``
     - 204.300 to 214.812
   * - 28 to 31
     - ``u_tile7``
     - 216.300 to 226.812
   * - 24 to 27
     - ``u_tile6``
     - 228.348 to 238.860
   * - 32 to 37
     - top
     - 240.348 to 256.860
   * - ``scan_en``
     -
     - 258.396

Spare cells
-----------

The top contains 224 spare cells for a logic fix in the metal and via layers alone,
in 14 clusters of 16 in the hub. The tiles have none. Every cluster holds the
following RVT cells:

=========  =====  =========
cell       count  in all 14
=========  =====  =========
TIELOx1    1      14
TIEHIx1    1      14
INVx2      2      28
BUFx2      1      14
NAND2x1    2      28
NOR2x1     2      28
XOR2x1     1      14
XNOR2x1    1      14
AO21x1     1      14
AO22x1     1      14
OA21x2     1      14
SDFHx1     2      28
=========  =====  =========

The gate inputs are tied to the cluster's TIELO or TIEHI cell and the gate outputs are
open. The spare flops have D tied low, are clocked by ``clk`` and are stitched into
chains 32 to 36, which then hold 768 flops each (top spares 1, *Runs*) against 762 or
763 in release 1.1. Cell N of cluster C, counted in the order of the table from 0
(TIELOx1) to 15 (the second SDFHx1), is the instance ``spare_C_N``. The cluster's tie
nets are ``spare_C_low`` (20 loads) and ``spare_C_high`` (7 loads). A spare flop's
position in its chain is read from the chain trace of the build.

Every spare is placed FIRM before global placement at a site that follows from the
floorplan (specification, *Spare cells*), so each build of this floorplan places them
alike. The table gives the placed centre and the extent of each cluster in the block's
coordinates. ``delay`` clusters stand at the SRAMs, ``regs`` clusters along the hub's
north edge and ``out`` clusters along the notch's west edge and at its inner corner.

.. include:: spare_cells.rst

Power
-----

The block has one supply, VDD, and its ground, VSS. Their pins are the M9 straps of the
block's grid, 1.6 um wide at a pitch of 10.8 um, which run the full height of the west
part (y = 1.071 to 365.049) and over the part north of the notch (y = 271.300 to
365.049). The top's grid uses M8 and M9 for its mesh, with M7 straps onto the tiles'
M6 supply pins. The tiles have their own followpins on M1 and M2 and straps on M5 and
M6.

.. include:: integration_figures.rst
   :start-after: .. begin supply
   :end-before: .. end supply

Bumps
~~~~~

The IR figures assume 16 um pads on a 35 um grid per rail, with the VSS grid offset by
17.5 um in x and y from the VDD grid, and no pad over the notch. Each pad feeds the M9
straps of its net under it, and is modelled as source points every 4 um along those
straps. The bump plan below is that of the top's floorplan
(``make top-floorplan``), the same in top route 3 and release 1.0.

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - pad centres, x (um)
     - pad centres, y (um)
   * - VDD
     - 54
     - 34.968 + 35i, i = 0 to 6
     - 17.910 + 35j, j = 0 to 9
   * - VSS
     - 56
     - 17.468 + 35i, i = 0 to 6
     - 35.410 + 35j, j = 0 to 9

Positions whose pad would leave the die or overlap the notch are left out.

IR drop and power
~~~~~~~~~~~~~~~~~

The static IR drop limit of 3% per rail is shared as 0.5% for the tile and 2.5% for
the top, at TT (0.70 V). Power is taken on the bench workload. The top's power includes
the tiles, each counted with the power of its own sign-off, and the SRAMs.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The top's power and drop rest on the SRAM's typical-only view, so they are estimates.

Leakage
~~~~~~~

Each level is given on its routed database, before the leakage recovery, and on the
delivered database after it. The shares count each level's own cells, without fill,
decap, tap cells and macros. The top's TT leakage includes the four SRAMs, whose
leakage comes from their typical-only view.

.. include:: integration_figures.rst
   :start-after: .. begin leakage
   :end-before: .. end leakage

The SRAM's typical-only view
----------------------------

The kit gives ``fakeregfile_128x64`` one Liberty view, at the typical corner, and no
layout. The following rest on it.

* The top's timing at SS and FF reads the typical view at every corner, with twice the
  cells' derate on the SRAM's delays to cover the missing corners.
* The top's Liberty views at SS and FF are estimates. Their library group carries the
  comment ``estimate at SS: fakeregfile_128x64 timed with its typical-only view`` (or
  ``FF``), and the TT view says that it uses that view.
* The top's power, and so its IR drop, take the SRAMs' power from the typical view. The
  SRAMs' leakage in the leakage table is an estimate.
* The top's GDS holds the four ``fakeregfile_128x64`` cells empty, because the kit has
  no layout for them. The chip's layout must supply it.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/nzc`` and
``build/handoff/nzc_tile``, with a manifest in ``build/handoff/manifest.tsv``. The
manifest gives, for every file, its level, view, corner or mode, SHA-256, the database
that it came from, the script or copy that made it, and the commit with the state of
the work tree. It also records whether the tile's views were written by the current
characterisation.

.. list-table::
   :header-rows: 1

   * - view
     - ``nzc``
     - ``nzc_tile``
   * - GDS
     - ``nzc.gds``, the top's final GDS with the tile merged
     - ``nzc_tile.gds``, the delivered tile's GDS
   * - LEF abstract
     - ``nzc.lef``, written from the top's final database
     - ``nzc_tile.lef``, the one the top was built on
   * - Liberty
     - ``nzc_slow.lib``, ``nzc_typ.lib``, ``nzc_fast.lib``
     - ``nzc_tile_slow.lib``, ``nzc_tile_typ.lib``, ``nzc_tile_fast.lib``, the ones the
       top was built on
   * - netlist, with scan
     - ``nzc.v``
     - ``nzc_tile.v``
   * - SPEF
     - ``nzc_slow.spef``, ``nzc_typ.spef``, ``nzc_fast.spef``
     - ``nzc_tile_slow.spef``, ``nzc_tile_typ.spef``, ``nzc_tile_fast.spef``
   * - SDC
     - ``nzc_func.sdc``, ``nzc_shift.sdc``
     - ``nzc_tile_func.sdc``, ``nzc_tile_shift.sdc``
   * - SDC, resolved
     - ``nzc_func_resolved.sdc``, ``nzc_shift_resolved.sdc``
     - ``nzc_tile_func_resolved.sdc``, ``nzc_tile_shift_resolved.sdc``

Each Liberty view is written in a session with that corner alone (SS at 0.63 V and
100 C, TT at 0.70 V and 25 C, FF), with a 10 ps edge at every input, no driving cell,
because the driving cell of the clock would be folded into every arc, and no output
load, because the model anchors each output table at the port's own wire capacitance
and a load set in the session would be counted again in the chip. Their delay arcs carry no derate or uncertainty, which the chip applies to
the block as to any cell. The views of release 1.1 differ from those of release 1.0 in
three ways. A hold constraint folds the
block's clock tree and its first data path into one check arc, which a timer does not derate, so every hold constraint
is written with the block's own functional derates (0.95 early, 1.05 late). Each
clocked output has two clock-to-output arcs: the latest path, and an earlier arc that
differs from it by the spread between the earliest and latest arrival at that output
(the second arc carries ``sdf_cond : "early"`` so that a timer keeps both). A timer
then takes the later arc for setup and the earlier for hold. The clock pins'
min_clock_tree_path and max_clock_tree_path give the insertion delay to the registers,
the tiles' own trees included.

The timing model alone does not give the chip the channel's timing at its ports. It
takes every input, the clocks included, at an ideal 10 ps edge with the port's wire
inside each constraint, while the chip drives the view's pin capacitance, which holds
that whole wire, from a cell of its own. Its setup constraints carry no derate, and it
times the tiles through their views. Release 1.2's SS views were therefore up to
70.7 ps optimistic in input setup and 16.5 ps in input hold against flat timing of the
channel (*Runs*, views and ports 1). Each top view is now finished in a last step.
Flat timing of the channel at that corner (both netlists, the top's SPEF and the
tile's) and a session that times the view as one cell each take every port from a zero
port delay against its clock, with the derates and constants of the mode's SDC, in both
modes and with four sets of drivers and loads:

.. list-table::
   :header-rows: 1

   * - set
     - data inputs
     - clocks
     - outputs
   * - the SDC's
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - middle
     - ``BUFx4_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - strong data
     - ``BUFx12f_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - strong clock
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx12f_ASAP7_75t_R``
     - 4 fF

Each setup and hold constraint becomes a table over the transitions at its clock pin
and at its own pin, whose values give the flat slack at the transitions that the view's
pin capacitance sees with each set (the larger of the two modes). Where both the data
and the clock drivers are strong, the two shifts are taken to add. Each clock-to-output
arc becomes a table over the clock pin's transition and the load, moved by the
difference in arrival over the derate that the chip applies to it (1.05 for the latest
arc, 0.95 for the early one), linear in the load between 4 and 10 fF at the port. The
load axis counts the output pin's own capacitance, the port's wire, on top of the
load at the port. The constraints of ``rst_n`` and ``axi_rst_n``, which have no port
budget in either mode, stay as the model wrote them. Outside the drivers and loads of
the table the chip reads the tables extrapolated. The same record gives the figures of
other drivers and loads.

The tile's Liberty views carry an 80 ps max_transition
on every input pin but ``clk``. Their setup constraints are tables over the edge at the pin
(5 to 80 ps) and at ``clk`` (10 to 40 ps), measured with the functional derates, and each
input pin carries the capacitance range of its net, whose smaller value a timer takes for
early paths. The tile's Liberty and LEF are the views in the top's build folder that the
top's flow and sign-off read, and its SPEF was written with them, so the top and its
tile views agree. Every corner is extracted with the first model of the kit's
extraction rules, so the three SPEF files of a level differ only in their header.

The SDC files named after a mode are the project's constraints. They source the
sign-off tool's constraint helpers, which pick the register clock pin nearest the mean
arrival at each corner, so they can be read only where that tool is installed. The
resolved files need no helper. ``scripts/write_resolved_sdc.tcl`` reads the delivered
netlist and the SS parasitics of the level, reads its SDC after the tree, and writes
what the timer holds. Every port delay then counts from one fixed register clock pin
per clock, chosen at SS. Against the sign-off's clock arrivals of release 1.0 these pins
lie within 6.3 ps of the mean arrival at every corner and in both modes, the most for
``clk`` of the top at FF in the functional mode. An integrator who times the block at TT
or FF with the resolved files therefore counts the port budgets from a point a few
picoseconds off the block's mean insertion delay.

The files of the hand-off of the run above are listed below as its manifest gives them.

.. include:: integration_figures.rst
   :start-after: .. begin views
   :end-before: .. end views

The views are rebuilt from the databases of a complete run, and the tables of this
document from the same build folder, with the run's name as the label (``RUN`` below).
The script fails, and writes nothing, if any figure is missing or cannot be read.

.. code-block:: sh

   make signoff
   make handoff
   python3 scripts/integration_figures.py build "RUN"

``make handoff`` runs no stage of the flow. It fails if a database is missing, if the
tile's views in the top's build folder were not written from the delivered tile
database, if the tile GDS merged into the top is not that database's GDS, or if the
tile's views were written by another revision of the characterisation scripts. For a
top built on an earlier characterisation, ``HANDOFF_STALE_VIEWS=accept`` lets the
target go on and the manifest says so.

The target then reads every view back in a fresh OpenROAD session per level
(``make handoff-check``), as the chip would. The check fails on a missing or changed
file, a manifest entry missing, a LEF, Liberty and netlist that disagree on any pin, a
cell without a Liberty view at any corner, a warning in the link, a top LEF that blocks
its notch, a SPEF that leaves a net unannotated, or a name in any SDC that matches
nothing. Drivers that drive no net
(the clock tree's dummy loads and the spare gates) and the unused AXI inputs above are
listed and left out of the SPEF count. Each resolved SDC is read at SS in a session
without the sign-off helpers, and must give the same worst setup slack as its source SDC to within 0.1 ps.
In top route 13 both gave +20.064 ps in the functional mode and +846.894 ps in shift at
the top, and +82.295 ps and +6,363.052 ps at the tile. The read-back also holds every
clock pin's min_clock_tree_path and max_clock_tree_path to the routed insertion delay of
that corner, within 5 ps, one corner a session. In top route 13 they agree to within
0.01 ps at both levels (``clk`` of the top from 574.26 to 662.12 ps at SS, 410.15 to
488.22 ps at TT and 314.43 to 385.84 ps at FF).

Last, ``make handoff-ports`` times every port of the top's SS and FF views against flat
timing of the channel from the hand-off's own netlists and SPEF, one corner and mode a
session (``scripts/view_port_check.tcl``), in the same way as the last step of the
views. It takes setup and hold at each input and the latest and earliest arrival at
each output, for rise and fall, and fails where a view promises more slack than flat
timing by over 2 ps, where a port check has a figure in one session only, or where a
file or a table line cannot be read. Ports that the mode holds constant or gives no
port budget, checks on a false path, unused inputs and outputs tied low are listed and
not compared. The tables are in ``ports`` of each hand-off folder.

Open items
----------

Both levels are signed off in top route 13 (*Runs*, top route 13): the tile passed
every check, and so did the top. It is a working sign-off, not a release: the last
release, 1.3, passed every check also under the release bars.

.. include:: integration_figures.rst
   :start-after: .. begin signoff
   :end-before: .. end signoff

* The released top's own setup at the tile inputs is optimistic by up to 18.7 ps at SS
  against flat timing (``u_tile2/feed_data[126]``), because the views it was built on
  carry no derate in their setup constraints. The views with derated setup tables read
  it between 1.3 and 1.9 ps pessimistic on release 1.2's databases (*Runs*, tile views
  1), and the top has not been rebuilt on them. Flat timing met setup, hold and port skew
  in every session.
* Release 1.2's Liberty views of the top were up to 70.7 ps optimistic at SS against
  flat timing, and the read-back now fails on them. The views written by the current
  scripts from the same databases read between -0.23 and +0.13 ps at every port with
  the SDC's drivers and load, and within 2 ps with the other drivers of *Runs*, views
  and ports 1, but an output load of 20 fF leaves the earliest arrival at
  ``scan_out[26]`` 2.17 ps optimistic at SS. They have not been delivered in a release.
* The source SDC files of both levels can be read only where the sign-off tool is
  installed. The resolved files count the port delays from pins chosen at SS, as
  described under *Views*.
* The SRAM's views are typical only and it has no layout, as described above.
* The spare cells have been taken to a routed top in working builds only (top spares 1
  and top route 11, *Runs*), and not yet through a release run. On the routed top with
  spares, sign-off passed at ``nzc`` (29 checks), flat timing met in all four sessions,
  and ``make clock-slew`` read 65.6 ps at one clock repeater input against 60 ps. The
  clock flow left the clock gate of the AXI read data (``u_axi_slave.u_read_gate``)
  driving four halved nets at 316.5 ps on that placement, and the clock stage now puts a
  buffer beside such a gate, after which the ``axi_clk`` port registers read within
  32.1 ps of their mean at SS.
