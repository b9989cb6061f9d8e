Scan shift simulation, first runs
=================================

``scripts/scan_sim.sh`` was run on the placed databases of a CI run of the committed
flow, the tile's ``3_place.odb`` and the top's ``3_place.odb``, with the top's tiles
taken from the same tile database. ``scripts/scan_chains.tcl`` traces every chain in
the database from its ``scan_in`` port to its ``scan_out`` port and writes the
netlist with ``write_verilog``. Verilator 5.046 then simulates that netlist with cell
models written by Yosys from the typical Liberty of the RVT, LVT and SLVT libraries,
the clock gate model ``tb/models/icg_asap7.v`` and, at the top, the SRAM model. Both
clocks run at 10 ns. The testbench ``tb/scan_shift_tb.sv`` loads a pseudo-random
pattern of the longest chain's length plus 100 bits, applies one capture cycle with
``scan_en`` low and the functional inputs held, unloads while loading the same
pattern again, and then unloads once more with no capture. The capture passes only
if, in every chain, the two unloads differ and some flop shows neither its own loaded
bit nor its neighbour's, because a flop that still sees SE high shifts and one behind
a closed clock gate holds.

Results
-------

=====  ======  ======  ============  =========================  ================  ========
level  chains  flops   lengths       capture changed, per chain  verdict           time
=====  ======  ======  ============  =========================  ================  ========
tile   4       2,959   739 to 740    355 to 380 bits            SCAN PASS         1 m 10 s
top    38      27,559  75 to 763     31 to 411 bits             SCAN PASS         2 m 12 s
=====  ======  ======  ============  =========================  ================  ========

The top's figures come from the testbench before the neighbour condition was added,
and the tile's from the final testbench.

Every chain's output repeated its input after exactly the traced length, with the
traced parity, before and after the capture. The chains hold no inverter, so each
parity is that of the length. Top chains 0 to 31 each pass through chain c of tile p
for index 4p + c, and chains 32 to 37 hold the top's own 3,887 flops (762 or 763 on
``clk``, 75 on ``axi_clk``).

::

  SCAN TRACE PASS 38 chains 3887 own flops
  chain 34: length 763 parity 1, 220 of 763 bits changed by the capture
  chain 37: length 75 parity 1, 31 of 75 bits changed by the capture
  SCAN PASS top 38 chains 27559 flops

Simulator build
---------------

Built flat, the top took 212 s in Verilator alone (156 s of it converting), because
the tile was converted again in its context. With the tile as a hierarchical block
the whole top build fell to about 2 minutes. A hierarchical build with four parallel
make jobs once verilated the tile twice and then restarted itself without end until
the 900 s time-out, so the build runs with one make job. The simulation itself takes
under 4 s at the top.

Bad inputs
----------

Three copies of the tile's netlist were simulated in place of the one from the
database, with the chain table still traced from the database
(``SCAN_NETLIST``):

==========================================  ===========================================  =========
change                                      result                                       verdict
==========================================  ===========================================  =========
one flop of chain 2 skipped (SI of the      chain 2: measured length 739 parity 1, for   SCAN FAIL
third flop on the first flop's QN)          740 and 0
outputs of chains 1 and 2 swapped at their  chains 1 and 2: no length and parity fit     SCAN FAIL
port buffers
SE of every flop tied high, as with a       every chain: every flop only shifted or      SCAN FAIL
registered ``scan_en`` at the capture edge  held in the capture cycle
==========================================  ===========================================  =========

Not checked
-----------

Verilator is two-state, so a floating net reads 0 and the SRAM starts at zero. The
capture check shows only that each chain's unload changes. It does not compare the
captured bits with the flops' D inputs. The routed top has not been simulated.

Later runs
----------

The top was run again with the final testbench, and the tile on its first routed
database (``6_final.odb``, built with the compressors flattened, so 2,361 flops)::

   SCAN PASS top 38 chains 27559 flops
   SCAN PASS tile 4 chains 2361 flops
