Spare cells in the top, first runs
==================================

The top was taken from synthesis through the clock tree with ``make top-place`` and
``make top-cts`` at six threads, with ``flow/nzc/spares.tcl`` hooked in ahead of global
placement (top spares 1). Two runs at the same thread count served as references: the
top without spares (commit 3516099 as it stands), and the top with the gate part of each
cluster only, the two SDFHx1 left out. The reference without spares gave the same
clock-tree log as release 1.1 at eight threads (hold before repair -79.2 ps, 1,959 hold
buffers), so placement does not depend on the thread count. Timing below is at the slow
corner with placement parasitics and the propagated tree, read from the databases
after the clock tree. The spare figures rest on the SRAM's typical-only view and are
estimates.

Placement
---------

The script placed 224 cells in 14 clusters, all FIRM and 2.7 to 3.0 um wide, and the
flow left every one of them in place. Synthesis gave the same 21,433 cells as before, and
the buffer removal ahead of global placement took the same 1,184 synthesis buffers,
none of them a spare. ``check_placement`` found no violation, and
``scripts/check_floorplan.py top`` passed all six checks.

::

   [INFO FLW-0994] 224 spare cells in 14 clusters
   [INFO FLW-0961] moved 786 cells into the hub
   [INFO FLW-0962] scan chain 32 restitched to end at the north edge, 768 flops
   spare cells: 224 in 14 clusters, 28.4 um2, 14 AO21x1, 14 AO22x1, 14 BUFx2, 28 INVx2, ...
   spare cells: PASS

``make spare-cells-fault`` planted a spare moved by one site, a spare flop set PLACED,
a buffer on a tie net and a cut clock pin in a copy of the placed top, and the check
reported each of them. Connecting the buffer first failed on ODB-0373, because the tie
net is dont_touch, which is what keeps the repairs off it, so the planted copy clears it.

The picture ``nzc_spares.png`` marks each spare grown by 1.5 um
(``make top-spares-picture``).

Clock tree
----------

The tree builder took the 28 spare flops as sinks of ``clk_regs`` (3,561 against 3,533)
and gave each a BUFx8 leaf of 10 sinks. Their clock arrival was 782 to 816 ps, within the
666 to 836 ps of all 3,840 ``clk`` scan flops (median 800 ps). The chain trace passed on
38 chains and 3,915 of the top's own flops, with 768 flops in each of chains 32 to 36.

The tree itself came out slower than without spares, and so did the gates-only run,
which adds no sink:

=================  =============  =============  ===========  ========  =======  ======  ===========
run                ``clk``        ``axi_clk``    hold before  hold      leaf     nets    buffers up
                   median, max    median, max    repair       buffers   splits   halved  for slew
=================  =============  =============  ===========  ========  =======  ======  ===========
no spares          669, 717 ps    732, 752 ps    -79.2 ps     1,959     83       4       25
gates only         759, 805 ps    810, 830 ps    -101.4 ps    2,761     63       33      46
spares             800, 836 ps    805, 998 ps    -294.2 ps    2,881     62       29      51
spares after GP    669, 717 ps    732, 752 ps    -77.1 ps     1,945     70       3       25
=================  =============  =============  ===========  ========  =======  ======  ===========

The spread comes from a different placement, which the clock flow answers with more
halved nets and stronger drivers (``cts_post.tcl``, FLW-0977, 0986 and 0976). In the run
with spares the net of the clock gate ``u_axi_slave.u_read_gate.u_icg`` (ICGx1) was
halved three times into four buffers up to 20 um away, 22.4 fF with a 341 ps edge, so
the 33 registers behind it, the ``s_axi_rdata`` port registers among them, read about
997 ps against the ``axi_clk`` median of 805 ps. Without spares the gate drives one
buffer beside it. Over the 75 ``axi_clk`` registers the mean arrival is 884.2 ps and the
largest deviation 113.3 ps, against 20.6 ps without spares, which is over the 100 ps (5%
of the period) that sign-off's clock check allows at port registers. Hold repair closed
every run to +20 ps.

The gate stands at (128.7, 232.2) um after placement in every run, away from its
registers along the hub's north edge, and reaches them only in the clock stage. Halving
adds loads to the gate's own net, and the step that strengthens a slow driver swaps
buffers only, so a gate that lands far from its subtree is not mended. The clock stage
now puts a buffer beside a gate whose net reads over the leaf limit after the halving
(commit 01a4fc9). Run on this record's placement, it read 22.1 ps at the gate's output
and 41.3 ps at the halves, and on the routed tops of top route 11 the ``axi_clk`` port
registers read within 32.1 ps of their mean at SS.

A fourth run (spares after GP) sourced the same script as the first step of
``flow/nzc/global_place.tcl``, right after global placement and before the move into the
hub, the stitch, the repairs and the legaliser, with the hook ahead of global placement
removed. It placed the same 224 cells at the same places, and global placement was that
of the run without spares (761 cells moved into the hub in both). The legaliser moved the
cells that global placement had left on the clusters' sites, the spare check passed on
the placed database, and the tree came out as without spares, with the ``axi_clk``
registers within 20.3 ps of their mean (733.9 ps). The 28 spare flops were again leaves
of the ``clk`` tree.

Other checks
------------

``signoff run signoff/nzc.toml --early`` on the placed database passed placement,
constrained, exceptions and sdc, with 19,120 timed endpoints against 19,064 on release
1.1's placed database. With a copy of ``signoff/nzc.toml`` whose ``odb`` named the
database after the clock tree, ``--only`` runs of equiv, structure, rtl, crossings and
gatesim passed. Equivalence compared the clocks of 3,887 registers, so the spares are
not among them, and structure listed nothing new.
``scripts/vt_report.py`` on the same database counted 28,168 cells and left the 224
spares out, all RVT. The scan shift simulation and the test-port proof ran on the same
database and its netlist, with the delivered tile:

::

   SCAN PASS top 38 chains 22803 flops
   FUNC PROOF PASS top: 1451 cycles, 14394 words compared, scan_in random, scan_en 0 (seed 1, 2 s)
   FUNC PROOF PASS top release: 7765 mismatches in 14394 words, scan_in random, scan_en random, failed as it must (seed 1, 1 s)

The register index and chain search of ECO 1 (``flow/nzc/eco_format_procs.tcl``), run
on the same database, found the 3,887 registers of synthesis and no spare, and chose a
netlist flop as the chain neighbour next to ``spare_out0_14``.

A second run of the place and clock-tree stages gave databases equal to the first in
every instance's master, place and orientation.

``scripts/spare_cells.py`` on the database after the clock tree, against the place
stage's ``spares.rpt``, passed, so the clock tree and its repairs left every spare's
master, place and connections as placed. On that database every tie net has 20 loads
(low) or 7 (high), and no spare flop is first or last in its chain. The QN of 19 spare
flops drives a hold buffer that the repair put on the link, and that of the other 9 the
next SI directly. Read from the same database, the nearest register of each cluster's
target lies 0.7 to 15.8 um from the ``regs`` clusters (``nzc_regs``), 2.4 to 27.7 um
from the ``delay`` clusters (the write and fetch pointers) and 1.2 to 22.5 um from the
``out`` clusters (the ``out_data`` and ``out_valid`` registers).

Not run here: routing, the sign-off of a routed top with spares, ``make clock-slew``,
which needs the routed netlist and its SPEF, and the ECO 1 round on a top with spares.
