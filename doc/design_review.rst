Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets. Each row gives the failing case,
its severity, the fix that the specification now carries (or the reason for none), and
the test or run that covers it. A second reading of the plan later added rows R2-1 to
R2-3, and the routed runs showed two more faults whose cause was in the plan (R3-1 and
R3-2). The slew misses of release 1.0 traced two more to the plan (R4-1 and
R4-2). The plan of the output-format change (ECO 1, release 1.2) was reviewed the same
way (E-1 to E-3). The spare-cell plan of release 1.3 was read the same way by a reader
who had only the requirements and the changed plan (S-1 to S-20). The points that
release 1.3 closes are rows R5-1 to R5-3. Row R5-4 and rows R6-1 to R6-3, faults
around the resets and in the shift-mode constraints, are closed by the RTL with the
output format in it and one new layout run of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - in_valid high for words 0 to 99 and low from word 100: output words 100 to 105
       still carry the filter tails of words 94 to 99, so an output that is zero
       whenever out_valid is low cannot be built. After a core reset in mid-traffic
       about 20 datapath registers still hold live data, more than a 16-cycle reset
       clears.
     - out_valid marks the word whose own input word was valid; out_data always carries
       the filter output of the zero-filled stream. The core reset forces the read
       register to zero and lasts at least 32 cycles, longer than every register and
       window behind it.
     - ``nzc_tb`` runs ``bursts`` (out_data compared in every cycle), ``core_reset`` and
       ``both_resets``; gatesim from random and all-ones starts
   * - DR-2
     - serious
     - from an all-ones start with rst_n low and no AXI traffic, registers behind clock
       gates enabled only by a write or commit get no edge, so their synchronous reset
       never acts and the delay stays 255 (X in a four-state run).
     - every clock gate's enable includes its domain's synchronized reset.
     - four-state Icarus run (``scripts/xcheck.sh``); ``nzc_tb`` run ``core_reset``
       (read-back reset values and the latency at the reset value of D); gatesim from
       all ones
   * - DR-3
     - serious
     - the hub draws 15 to 20 mW on about 6,400 um2, nearly 3 W/mm2; scaled from
       measured ASAP7 drops this gives 2.2% to 2.9% at the top, over a 2.25% share.
     - IR split of 0.5% for the tile and 2.5% for the top; each rail's bumps at most
       35 um apart over the die, modelled as source points on the M9 straps under each
       pad.
     - bump plan in ``flow/floorplan/top_floorplan.py``, source points in
       ``signoff/nzc_power.toml`` from the top's power-grid step; signoff ir at both
       levels, 0.40% at the tile and 2.07% at the top in release 1.0
   * - DR-4
     - serious
     - outlines sized from the netlist with DFFHQNx1 (0.29 um2) start at 62.6% (tile)
       and 70% (hub) once the scan swap to SDFHx1 (0.36 um2) and the SRAM hold buffers
       are in.
     - outlines are sized from the scan-swapped cell area plus a hold allowance.
     - ``scripts/check_floorplan.py`` in CI measures the tile's utilization after the
       scan swap (58.9% in release 1.0, against 60% within 2%); the top's floorplan
       script reports the hub's (59.8%), and the check covers the top's outline, channels, tiles, SRAMs
       and pins
   * - DR-5
     - minor
     - D = 0 just after reset: the valid bit read from the array at the address being
       written shows the word of 256 cycles earlier, so the first 256 words are zeroed.
     - in_valid rides in the bypass register with the data.
     - ``nzc_tb`` run ``delay_zero``
   * - DR-6
     - minor
     - one commit edge loading delay, direction and coefficients at once makes about nine
       output words mix new coefficients with the old direction or delay.
     - the commit travels with the data: delay first, direction at the mixer, tile
       coefficients at the multiply stage of the same word.
     - ``nzc_tb`` run ``commit_all``
   * - DR-7
     - minor
     - axi_rst_n falls while BVALID is high: through the synchronizer and synchronous
       clears BVALID stays high until the third axi_clk edge.
     - the specification states that the slave's valid and ready outputs are low from
       the third axi_clk edge; the minimum AXI reset is 16 axi_clk cycles.
     - ``nzc_tb`` run ``axi_reset``
   * - DR-8
     - minor
     - scan_en registered at the tile edge: at the switch from shift to capture the
       tile's flops still see SE = 1 and shift instead of capturing.
     - clk, scan_en and the scan chains are exempt from the tile's edge registers.
     - ``scripts/scan_sim.sh`` at both levels: every chain shifted, then a capture cycle
       between two shifts (``make scan-sim-tile``, ``make scan-sim-top``)
   * - DR-9
     - minor
     - a horizontal 12 um channel has about 704 tracks, about 528 after the platform's
       global-route adjustment, not 770; with c0r2 facing north the r2/r3 channel west
       of the hub would carry 479 signals.
     - horizontal capacity taken as 528; c0r2 is flipped (MX) so that its bus uses the
       r1/r2 channel.
     - top global route with no overflow on any layer (release 1.0); channel loads in
       the specification
   * - R2-1
     - serious
     - a coefficient write issued right after COMMIT reaches the tile shadow banks
       before the commit has reached them, and becomes active with it.
     - the COMMIT is acknowledged only after every tile has loaded its active bank
       (``COMMIT_ACK_CYCLES``), so no later write can start before then; on the tile a
       write in the commit's own cycle does not join it.
     - ``nzc_tb`` run ``commit_all`` (COMMIT followed at once by COEF and CTRL writes);
       ``nzc_tile_tb`` run ``commit``
   * - R2-2
     - minor
     - after a commit, output words combine new coefficients with samples in the filter
       windows that were read with the old delay or mixed in the old direction, so a
       rule that every word uses only the old or only the new set is false.
     - the specification states where each setting acts (delay at the read, direction
       at the mixer, coefficients at the multiply stage, each from word W) and that the
       windows keep their samples; the model does the same.
     - ``nzc_tb`` run ``commit_all``, every output word compared with the model
   * - R2-3
     - serious
     - axi_clk is divided outside the block and enters on the north edge, clk at the
       notch corner; with no stated tolerance, 60 ps of skew between the two pins breaks
       hold on the handshake paths although block timing passes.
     - the specification limits the skew between the two clock pins to 20 ps, and the
       SDC adds it to the setup and hold uncertainty of every path between the two
       clocks in both directions.
     - signoff timing in mode func at every corner (paths between ``clk`` and
       ``axi_clk``); integration checks the pin skew
   * - R3-1
     - serious
     - the plan gives every functional port half a cycle, test ports included, so a
       ``scan_in`` on the north edge has about 0.27 ns to reach a chain 390 um away at
       1 GHz; the routed top missed it by 89 ps and ``scan_out`` by 28 ps, on paths that
       carry no data outside shift.
     - the functional constraints keep the port delays and add setup-only false paths
       from ``scan_in`` and to ``scan_out``, with hold kept; shift keeps its 3.0 ns
       budget.
     - ``make func-proof-tile`` and ``make func-proof-top`` (workload with random
       ``scan_in`` and ``scan_en`` at 0 on each final netlist, and the negative run with
       ``scan_en`` random); signoff timing in mode shift; ``make flat-timing``
   * - R3-2
     - serious
     - the plan balances the tile clock pins on placement estimates; routed, the pins
       of route 3 spread over 93 ps, so one tile's registers ran 60 ps after the
       channel's mean (limit 50) and flat hold missed by 1.9 ps at FF into that tile.
     - the delay stages at the tile pins are trimmed again on a trial global route
       before the flow's own, every tile pin keeps a stage of its own, and the tile
       views carry the edge at which they were made as the pins' max_transition.
     - ``make flat-timing`` (port skew and insertion delay over every register of the
       channel, setup and hold at SS and FF, the tile-pin slack comparison). Release
       1.0, the first full run with a stage at every tile pin, met it (port skew
       +22.7 ps at SS and -30.6 ps at FF)
   * - R4-1
     - serious
     - the plan meets the feeder wires inside one cycle by placement and repeaters and
       sets no edge for them at the tile pins. The tile's views are made for an 80 ps
       edge at a data pin, and the repairs, which aimed at 64 ps on global-route estimates, left the
       last wire of ``u_tile3/feed_data[19]`` 88 um long behind a BUFx12f: 82.8 ps at SS
       after detailed routing, 1.29 times the estimate.
     - the specification plans the last feeder wire from the wire's RC and gives the
       repairs a 60 ps edge at every tile data pin (48 ps on placement estimates, and
       42 ps at global route, where the repairs keep a 30% slew margin), so that the
       routed edge stays near 60 ps, 20 ps inside the views' 80 ps.
     - signoff electrical (slew at every tile data pin at SS and FF) on the release 1.1
       build; the figures are in the release record
   * - R4-2
     - serious
     - the plan selects the bank of a read word by address bit 7, so one pointer
       register drives the read-data select. Its bit 0 reached 108 loads across the
       four SRAM macros, and neither Liberty nor
       the SDC limits fanout, so placement sized its buffer up to a BUFx24 instead of
       splitting the net; six loads read 321.9 ps at FF against the cells' 320 ps.
     - the flow's constraints limit fanout to 32, so that the repairs build a buffer
       tree on every larger net; the RTL is unchanged.
     - signoff electrical on the release 1.1 build, and the select tree's worst edge
       at SS and FF in the release record
   * - E-1
     - serious
     - the released top is filled, so no free site is left. The first new cell can
       only go where fill is taken out, which a ``placement`` keep counts as a removed
       cell, and with ``placement`` not kept nothing checks that no start cell moved.
       ``clock_tree``, ``logic``, ``netlist`` and ``base_layers`` cannot be kept by a
       change that adds flops and gates.
     - ``[frozen]`` keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
       ``placement`` and the wires of M8 and M9. The ECO script removes fill only under
       new cells and refills the gaps. Sign-off's ``placement`` keep and its
       cells_removed figure leave fill cells out, and failed an ``except`` list of the
       removed fill as names that match no change, so ``except`` is empty; the goals
       are cells_moved = 0, cells_removed = 0, cells_added 1 to 60 and nets_rerouted at
       most 300, and ``make eco-fill-check`` checks that every removed cell is fill
       under a new cell and no other start cell changed.
     - ``signoff run signoff/nzc_eco.toml`` (frozen and goals) and
       ``make eco-fill-check`` on the ECO of release 1.1's database: 48 cells added, 0
       moved, 61 fill removed under new cells, 266 nets rerouted (ECO 1 record and
       release 1.2 record)
   * - E-2
     - serious
     - FMT = 1 and traffic running, a core reset alone clears FMT, so from the next
       cycle the output is two's complement again, and once the tiles clear every lane
       is 0x0000, which a revision-2 core reads as negative full scale for the whole
       reset and until software commits FMT again.
     - shadow and active FMT clear only at an edge at which both synchronized resets
       are asserted (power-up), and a reset of either domain alone keeps the format, so
       zeros leave as 0x8000. The specification and the integration notes state that a
       revision-2 core holds its output from power-up until the first COMMIT with
       FMT = 1.
     - bench cases ``format_core_reset``, ``format_axi_reset`` and
       ``format_both_resets`` at the resets' minimum lengths, compared with the model
       and checked for 0x8000 in every lane once the datapath is zero (CI's
       ``make function-top``; sign-off's bench check of ``nzc``); top route 13: that check passed
   * - E-3
     - minor
     - a new flop left out of scan resets to 0 and is never loaded in test, so a
       stuck-at-0 on the inversion's select cannot be detected, and the design is no
       longer full scan.
     - every new flop is a scan flop stitched into a top ``clk`` chain, which stays
       under 1,000 flops.
     - scan shift simulation (38 chains, 22,786 flops) and the functional test-port
       proof on the ECO netlist (``make eco-scan-sim``, ``make eco-func-proof``; ECO 1
       record and release 1.2 record)
   * - S-1
     - minor
     - the plan gave 28 of 3,561 register sinks of the ``clk`` tree as the cost of the
       spare flops, against 3,840 flops on ``clk`` in the chain table, and said that
       the flops are clocked at the root of the tree although they are its leaves.
     - the specification gives 3,561 as the sinks of the tree's ungated register
       branch (3,533 without spares), with the other 279 of the 3,840 ``clk`` flops
       behind the clock gates of ``nzc_regs``, and calls the spare flops leaves.
     - clock-tree log and chain trace of top spares 1
   * - S-2
     - minor
     - the plan said that no spare output reaches a port or a register's D. Every spare
       QN drives the next SI, and nothing keeps a spare off a chain end, where it drives
       ``scan_out``.
     - the specification states that a spare QN drives the next SI, directly or through
       hold buffers, or the ``scan_out`` buffer at a chain end, and that with
       ``scan_en`` at 0 no spare output reaches a functional port or a register's D.
       The stitch is unchanged.
     - ``make func-proof-top`` and its negative run on the netlist of top spares 1
       after the clock tree; its chain trace put no spare at a chain end
   * - S-3
     - serious
     - sign-off's equiv, rtl and structure read the final netlist, which holds 28
       registers with no counterpart in the RTL and 168 gates with open outputs, and
       the plan relied on "no entry" without a run.
     - run on a database with spares. No ``[[allow]]`` or ``[[inserted]]`` entry was
       needed, and equivalence compared the 3,887 registers of synthesis.
     - sign-off's equiv, rtl, gatesim, structure and crossings passed on top spares 1
       after the clock tree; routed sign-off: see the release record
   * - S-4
     - minor
     - the Vt rule left spares out only in the checks table, while the Vt section and
       its note named fill, decap, tap cells and macros.
     - the rule is stated once, under *Threshold voltages*. Every spare, used by a fix
       or not, is left out, which errs on the safe side because all are RVT.
     - ``make vt-report-top`` on top spares 1 (28,168 cells counted, 224 spares apart,
       all RVT)
   * - S-5
     - serious
     - the metal-only fix named no patch, configuration, ``[frozen]`` table or goals,
       did not say how the new function is proved, and repeated sign-off's frozen
       check with ``scripts/eco_fill_check.py``.
     - a fix follows the project's ECO rule: a patch in ``eco/``, its own sign-off
       configuration with the same limits and goals of no cell added, moved or removed,
       and ``[frozen]`` keeping ``base_layers`` (fill included), ``pins``,
       ``pin_order``, ``outline`` and M8 and M9, not ``logic`` or ``netlist``.
       Equivalence compares the layout with the patched RTL.
     - not run yet, as no fix exists (a fix's own sign-off run)
   * - S-6
     - serious
     - the spares go into the top's place stage although ECO 1 starts from the frozen
       top, so the top figures of releases 1.0 and 1.1 and the start of ECO 1 change.
     - the top's base flow is reopened in release 1.3, because the release plan asks
       for spares placed FIRM before global placement. The release rebuilds the top
       and applies ECO 1 again by ``make signoff``, and the earlier top figures keep
       the runs that made them.
     - routed sign-off: see the release record
   * - S-7
     - serious
     - the tile has no spares, so a fault in its coefficient banks, the rule by which a
       write joins a commit, the pre-adders, the multiplies or the round and saturation
       needs new base layers, and the reasons given for none did not hold.
     - none in this release. None of the tile's flow inputs change, so the release
       keeps its signed-off database, views and GDS, and a tile with spares needs a new
       tile build and sign-off. The cost, about 240 cells and 30 um2 a tile (0.5% of
       the core, utilization 58.9% to about 59.4%, about 0.03 uW of leakage), is the
       case for spares in the tile's next build.
     - not run yet (the figures are estimates from cell areas)
   * - S-8
     - minor
     - ``axi_clk`` has no spare flop and no cluster lies near ``nzc_axi_slave``, so a
       fix in the slave's state machine or its side of the ``req`` and ``ack``
       handshake cannot be made in metal.
     - accepted risk, stated in the specification. A cluster with two ``axi_clk``
       flops beside the slave would have cost 16 cells and taken chain 37 to 77 flops.
       Without it, no fix can add a register to the slave's state machine, handshake,
       read data or response.
     - none
   * - S-9
     - minor
     - a spare flop in a gated register group needs a hold multiplexer, a cluster can
       build two at most, and the flops have QN only, so a multi-bit field needs many
       clusters and 28 flops is the ceiling.
     - the specification states the size of fix that the spares support (one or two
       register bits a cluster, 28 flops in all). More flops and a spare clock gate in
       the clusters are an accepted risk, not changed now.
     - none
   * - S-10
     - minor
     - the clusters cover the north band, the east edge and the SRAM columns, not the
       hub's middle or the feeder edges, and a fix in the per-tile copies of commit or
       coefficient registers must be made eight times.
     - accepted risk, stated in the specification. Measured from the placed centres,
       the farthest point of the hub is 31 um from a cluster, on its south edge at
       x = 151.7 um.
     - cluster table of top spares 1; no check holds it
   * - S-11
     - minor
     - the sites come from the floorplan, and nothing shows that the target logic is
       placed near them.
     - accepted risk, stated in the specification. ``make spare-cells`` reports no
       distance and holds none to a limit.
     - read once on top spares 1 after the clock tree: nearest target register 0.7 to
       15.8 um from the ``regs`` clusters, 2.4 to 27.7 um from the ``delay`` clusters
       (pointers), 1.2 to 22.5 um from the ``out`` clusters (top spares 1 record)
   * - S-12
     - minor
     - the spare flops are not dont_touch, so a repair or the top's slew ECO could
       resize one or move it to LVT.
     - they stay free, because ODB refuses to connect a pin of a dont_touch instance
       and the tree builder must move their clock pins. A resized or faster flop fails
       ``make spare-cells`` on its master, so it cannot pass unseen.
     - ``scripts/spare_cells.py`` passed on top spares 1 after the clock tree; a
       resized spare flop is not yet planted in ``make spare-cells-fault``; routed
       sign-off: see the release record
   * - S-13
     - minor
     - every spare is RVT and a cluster has one BUFx2 and no delay cell, so a fix on a
       near-critical path may miss setup, or a new short path may miss hold with no way
       to repair it.
     - accepted risk. The specification states that a fix must meet setup and hold
       with the spares as placed, and that a change of Vt, drive or hold buffering is a
       base-layer change. No LVT spares or extra buffers are added.
     - a fix's own sign-off timing, not run yet
   * - S-14
     - minor
     - antenna or slew repair by diodes or buffers breaks the metal-only rule, and
       destroying the wires of the changed nets alone may not let the router finish.
     - antennas on the new wires are repaired by layer changes in the router, never by
       diodes, and sign-off's antenna check must pass. The specification notes that the
       router may reroute other nets too (155 in the ECO 1 round).
     - a fix's own sign-off (antennas, frozen ``base_layers``), not run yet
   * - S-15
     - minor
     - ``delay0`` and ``delay1`` sit in the 8 um strip between the SRAM columns, which
       carries the SRAM pins and most hold buffers, so a fix wired there may not route.
     - accepted risk, with the sites unchanged.
     - congestion at the clusters not measured yet; routed sign-off: see the release
       record
   * - S-16
     - minor
     - the plan gave no instance, tie-net or chain names, and ``make spare-cells`` fails
       on every database after a first fix.
     - the specification and integration notes give the names (``spare_C_N``,
       ``spare_C_low``, ``spare_C_high``, ``spare_C_14_qn``) and take chain positions
       from the chain trace. A fix's configuration must list the spares that it uses,
       and the check must exempt them, which it cannot do yet.
     - ``make spare-cells`` holds the names on top spares 1; the exemption is not built
   * - S-17
     - minor
     - ECO 1 adds flops to chains 32 to 36, and the plan gave only their base length of
       768.
     - the specification gives the bound after ECO 1 (11 flops, so at most 779 in any
       chain) and the lengths of release 1.2 (764, 771 and 764 on chains 33, 34 and
       36).
     - ECO 1 record; ``make eco-scan-sim`` on the release's ECO: see the release record
   * - S-18
     - minor
     - the checks table left out the CI floorplan check, rtl, gatesim, crossings,
       electrical, power and record.
     - rows added for each of them.
     - top spares 1 for the CI floorplan check, rtl, gatesim and crossings; routed
       sign-off: see the release record
   * - S-19
     - minor
     - the tie-net fanout was not given.
     - the specification gives 20 loads on the low net and 7 on the high net, within
       the fanout limit of 32.
     - read on every cluster of top spares 1 after the clock tree; routed sign-off: see
       the release record
   * - S-20
     - minor
     - the plan did not say what had been run with spares, which was placement and the
       clock tree only.
     - the specification and the integration notes list the checks that passed on top
       spares 1 and those not run there (routing, the rest of sign-off,
       ``make clock-slew``, flat timing, IR drop, the ECO 1 round).
     - top spares 1 record; routed sign-off: see the release record
   * - R5-1
     - serious
     - release 1.2's top views, measured per port against flat timing of the channel
       with the SDC's drivers and loads, read up to 70.71 ps optimistic in setup
       (``s_axi_bready``) and 16.53 ps in hold (``in_data[82]``): setup constraints
       without derates, clock pins at an ideal 10 ps edge, the port wire counted twice
       and tile paths through the tile views. A chip timed on them can miss a failure at
       the channel's ports.
     - the views give constraints and clock-to-output arcs as tables over the edges and
       the load, calibrated against flat timing in the view session; the hand-off
       read-back compares every port of the SS and FF views with flat timing in both
       modes and fails above 2 ps (``make handoff-ports``, seen failing on planted
       views).
     - views and ports 1 (release 1.2's views failing, new views within -0.23 to
       +0.13 ps); first release 1.3 run: every port within -0.23 to +0.10 ps, 0
       failures; second run: every
       port within -0.28 to +0.12 ps, 0 failures; release 1.3 (sixth run): both tops'
       hand-offs 0 failures, every port within -0.28 to +0.12 ps
   * - R5-2
     - serious
     - the tile views' setup constraints carried no derate, so the top's own setup at
       the tile inputs read up to 18.72 ps optimistic against flat timing
       (``u_tile2/feed_data[126]``), and the derated scalar tried for release 1.1 was
       18.5 ps pessimistic.
     - setup as derated tables over the pin's and ``clk``'s edges, measured with the
       functional derates, with capacitance ranges (``flow/nzc/tile_views.tcl``).
     - tile views 1; first release 1.3 run: the functional input setup -1.35 ps at SS
       and -1.34 ps at FF (pessimistic at every pin); second run: -1.37 and -1.30 ps;
       the ``scan_in`` and ``scan_out`` rows of the port budgets' reference register
       stay open (up to +35.3 ps in the first run, +10.16 ps in the second); release 1.3
       (sixth run): -1.37 ps at SS, and ``scan_in`` +10.16 ps at FF, as in the second
   * - R5-3
     - serious
     - the top had no spare cells, so a logic fix after tape-out could only be a
       base-layer change.
     - 224 RVT spares in 14 clusters at the register file and commit logic, the output
       row and the delay buffer's control, inserted and fixed before global placement
       (``flow/nzc/spares.tcl``), flops on ``clk`` in the scan chains, gates and ties
       dont_touch; the specification says how each check treats them (S-1 to S-20).
     - top spares 1, top route 11; both release 1.3 runs: ``make spare-cells`` and its
       five planted faults, ``nzc`` SIGNOFF PASS with the spares, scan shift through
       22,803 flops; ECO 1's round failed in both runs; release 1.3 (sixth run):
       ``nzc`` and ``nzc_eco`` SIGNOFF PASS with the spares, ``make spare-cells`` on
       both tops; ECO 1 added its 50 cells beside the spares, so no spare has yet been
       used by a metal-only ECO
   * - R5-4
     - serious
     - a COMMIT answered with SLVERR (the core reset fell while its response waited) can
       still change FMT, where the patched interface said that such a transfer is
       dropped.
     - the active FMT loads at the edge that raises the COMMIT's acknowledgement, and
       an acknowledged access gets its own response, so a COMMIT answered SLVERR
       leaves FMT as it was (specification, *Commit*).
     - bench cases ``commit_core_reset`` and ``format_commit_reset_sweep`` (``rst_n``
       first sampled low at every edge from before the handshake to after the
       response, both FMT directions) and the model's test of the same points (CI's
       ``make function-top`` and ``make model-test``; sign-off's bench check of
       ``nzc``); top route 13: that check passed
   * - R6-1
     - serious
     - a master reset by ``axi_rst_n`` drops AWVALID and WVALID before the slave's reset
       acts, two ``axi_clk`` edges later; the slave in WACC still latched the bus and
       raised ``req``, so a DELAY write of 0xA7 whose WDATA changed to 0xFFFFFF58 wrote
       0x58 with no transfer (AMBA AXI and ACE Protocol Specification, sections A3.1.2
       and A3.2.1).
     - WACC and RACC take the handshake only while the valids are high, and otherwise
       return to IDLE with the readies low and no request (specification, *Register
       access*).
     - bench case ``axi_reset_handshake`` (DELAY, CTRL, COEF, COMMIT and a read, with
       ``axi_rst_n`` falling one and two ``clk`` cycles after the readies rise) and the
       model's test of the same points (CI's ``make function-top`` and
       ``make model-test``; sign-off's bench check of ``nzc``); top route 13: that check passed
   * - R6-2
     - serious
     - a CTRL write whose handshake came as ``rst_n`` fell was performed by the core
       side, which then raised its acknowledgement, and answered SLVERR by the AXI
       side, which decided from the core reset alone; the write of FMT, which the
       reset keeps, stood under SLVERR.
     - an acknowledged access gets its own response: the acknowledgement comes before
       the core reset in WAIT (specification, *Register access* and *Clocks, resets
       and modes*).
     - bench case ``format_ctrl_reset_sweep`` (``rst_n`` first sampled low at every
       edge from before the handshake to after the response, both FMT directions) and
       the model's test of the same points (CI's ``make function-top`` and
       ``make model-test``; sign-off's bench check of ``nzc``); top route 13: that check passed
   * - R6-3
     - serious
     - the shift-mode SDC of both levels held ``scan_en`` at 1 on the port, and OpenSTA
       passes no clock edge through an ICG whose SE is held at 1, so every flop behind a
       clock gate and every scan link into or out of it was untimed in shift (384 of
       the tile's 2,361 register clock pins), and ``scan_en``'s shift budget was timed
       by no mode.
     - both shift SDCs hold the scan flops' SE pins at 1 instead, ahead of the port
       budgets; flat timing and the hand-off's port check read the SDC as delivered.
     - ``make unclocked-pins`` (in ``make signoff``) on both levels in both modes, and
       its test in CI; the shift mode's sign-off at both levels; top route 13: 0
       unclocked at both levels in both modes, shift setup and hold met at both levels

The remaining remarks on the spare-cell plan are answered as follows. The spare flops'
clock power has not been measured, and sign-off's power check on the routed top gives
the top's total. No scan fault-coverage figure is made, and any such figure must leave
unused spares out, since their faults cannot be tested. The integration notes state that
the cluster table gives placed centres, which lie within 0.1 um of the sites.
``make spare-cells-fault`` stays a make target beside its check, run in CI and by
``make signoff``, and no ``[[fault]]`` entry was added for it. The ratio of placed cells
to the planned 16,000 was dropped, because no bar judges it and the size check reads the
synthesized netlist, which has no spares.
