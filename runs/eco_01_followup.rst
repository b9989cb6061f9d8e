ECO 1 follow-up
===============

This record closes three points that ECO 1 (``eco_01.rst``) left open: the COMMIT that
a core reset answers with SLVERR, the extra mutant draws of seeds 3 to 5, and the
hand-off of release 1.2's documents. The runs were made in a working clone of commit
3516099 whose build folder held release 1.2's ``build/nzc_eco``. Only the function
checks and the hand-off rule ran, and no stage of the flow. The RTL part of
``eco/rtl.patch`` is byte for byte as released.

COMMIT answered with SLVERR
---------------------------

``nzc_regs`` loads the active FMT at the commit edge with the rest of the active set,
while the COMMIT's response waits ``COMMIT_ACK_CYCLES`` for ``ack``. A core reset in
between clears DIR, D, the commit count and the coefficients, and the AXI side answers
SLVERR, but ``active_fmt`` clears only on ``format_clear``, and ``out_format`` takes it
at every edge of the reset. The patched model already did the same. What was missing
was the outcome in the documents and a test over the whole window.

The outcome was read from the RTL and swept in the model over every cycle of the
transfer, with c the cycle that begins with the COMMIT's handshake edge:

==================================  ========  ====================  ======================
``rst_n`` first sampled low at the  response  STATUS[1] after the   ``out_data`` format
edge that ends cycle                          reset
==================================  ========  ====================  ======================
c - 4 to c - 2                      SLVERR    old FMT               old
c - 1 to c + 9                      SLVERR    new FMT               new from the third
                                                                    edge (known defect)
c + 10 to c + 14                    OKAY      new FMT               new
==================================  ========  ====================  ======================

The patched interface (*Requests that meet*), specification (*Clocks, resets and
modes*) and integration notes (*Output format*) now state this as a known defect of
ECO 1, with the correction, no effect from a COMMIT answered with SLVERR, left for a
later ECO. The integration notes tell software to read STATUS[1] after such a reset.

The model gained a comment at the commit and the test
``test_format_commit_caught_by_core_reset`` over the 19 offsets. The bench gained the
case ``eco_slverr_commit`` (2,939 cycles, in the ECO run of ``designs/nzc_eco.json``).
For each offset from c - 4 to c + 14 it commits a coefficient set, then a COMMIT that
changes FMT with ``rst_n`` low for 32 cycles from that offset, in random traffic and
with FMT alternating. The bench compares ``BRESP`` and the read data with the model in
every cycle, reads STATUS and CTRL after each reset, and checks every lane of
``out_data`` against zero in the expected format from the end of the reset to word W
of the next commit (1,511 words). The case failed on copies of the patched RTL that
were changed on purpose:

==================================================================  ==========
copy                                                                mismatches
==================================================================  ==========
active FMT cleared by a core reset alone                            1,512
``out_format`` not loaded during a core reset                       1,128
the correction (previous FMT restored when the reset catches the    2,280
COMMIT before its response)
==================================================================  ==========

Mutant draws
------------

Each draw ran ``signoff run signoff/nzc_eco.toml --only mutants --seed N -j 3 --out
build/mutants/final/seedN``. The ECO lines are those that ECO 1 adds or renames
(``format_clear``, ``format_stage``, ``out_format``, ``out_word`` and the inversion on
``out_data`` in ``nzc.sv``, and ``shadow_fmt``, ``active_fmt`` and their read-back in
``nzc_regs.sv``). Every draw also reaches the released logic. Mutants that sign-off
proved equivalent or set aside by its rule are redrawn and not counted. Seeds 2 to 11
ran on the bench with ``eco_slverr_commit`` and the new section of ``eco_core_reset``
below. Seed 12 ran on it as well and again after ``eco_commit_count`` was added.

====  ==========  ==============  ==================================  ===================================
seed  all caught  control caught  ECO lines drawn, all caught         survivors
====  ==========  ==============  ==================================  ===================================
2     30 of 30    18 of 20        ``nzc_regs.sv:152``                 ``nzc.sv:205`` (two)
3     30 of 30    17 of 20        ``nzc.sv:363``                      ``nzc_delay_buffer.sv:61``,
                                                                      ``nzc.sv:205``, ``nzc_tile.sv:34``
4     30 of 30    19 of 20        ``nzc_regs.sv:94``, ``nzc.sv:365``  ``nzc_regs.sv:241``
5     30 of 30    19 of 20        ``nzc.sv:364``, ``nzc.sv:371``,     ``nzc_axi_slave.sv:65``
                                  ``nzc_regs.sv:148``
6     29 of 30    19 of 20        ``nzc_regs.sv:94``                  ``nzc_delay_buffer.sv:59``, ``:60``
7     30 of 30    18 of 20        ``nzc.sv:62``, ``nzc.sv:365``,      ``nzc.sv:206``, ``nzc.sv:340``
                                  ``nzc_regs.sv:152``
8     29 of 30    18 of 20        ``nzc_regs.sv:93``                  ``nzc_clock_gate.sv:8``,
                                                                      ``nzc_delay_buffer.sv:60``, ``:62``
9     30 of 30    19 of 20        ``nzc.sv:364``                      ``nzc.sv:206``
10    29 of 30    19 of 20        ``nzc.sv:335``                      ``nzc_regs.sv:241``,
                                                                      ``nzc_axi_slave.sv:65``
11    30 of 30    18 of 20        ``nzc_regs.sv:152``                 ``nzc_delay_buffer.sv:59``,
                                                                      ``nzc_tile_coef_bank.sv:27``
12    30 of 30    20 of 20        ``nzc.sv:364``                      none (``nzc_regs.sv:136`` before
                                                                      ``eco_commit_count``)
====  ==========  ==============  ==================================  ===================================

Every draw meets the bars (26 of 30 and 14 of 20). Every mutant on an ECO line was
caught, and where the ECO run was the run that failed, ``eco_slverr_commit`` failed
as well. Seed 2's former survivor (the reset condition of ``active_fmt`` stuck at 1,
``nzc_regs.sv:152``) is caught by ``eco_core_reset`` and ``eco_slverr_commit``.

Two survivors of the first draws got a better test:

- Seed 6 drew tile 0's active bank taking its shadow set instead of zeros at the first
  edge of a core reset (``nzc_tile_coef_bank.sv:55``). The model leaves the tile
  outputs of those cycles uncompared, because the ports leave open the stage at which
  a word reads the active bank. ``eco_core_reset`` now writes a random shadow set that
  is never committed over a zero active set and resets the core twice, so every word
  must be zero whichever bank clears first (952 zero words in the case). The draw on
  the bench before this change (``build/mutants/seed6``) caught 28 of 30, and the one
  in the table catches the mutant in that case with two mismatching words.
- Seed 12 drew bit 6 of the commit count stuck at 0 (``nzc_regs.sv:136``). No case
  made 64 commits between resets. The new case ``eco_commit_count`` (2,407 cycles)
  makes 127 back-to-back COMMITs and reads STATUS at counts 127 and 128, so bits 0 to
  7 are each seen set and clear. The draw repeated with the case catches the mutant
  there (51 mismatches), and seed 12 reaches 20 of 20.

The other survivors are in the released logic and cannot be seen at the top's ports
within the specified reset lengths, so no top-level test can catch them:

- The write enable of the coefficient bus inverted: a tile's copy (``tile_coef_wr_en``,
  ``nzc.sv:205``, seeds 2 and 3), the register file's (``nzc_regs.sv:241``, seed 4), a
  tile's edge register (``nzc_tile.sv:34``, seed 3) or one shadow entry's enable
  (``nzc_tile_coef_bank.sv:27``, seed 11). The bus holds the address and data of the
  last COEF write, so the entry takes the same value one cycle late and again in idle
  cycles. A COMMIT is performed only after that write's response, so ``coef_commit``
  reaches the tiles long after the late write. A probe bound into a scratch copy of the
  bench measured 14 cycles from a tile write to the next ``coef_commit`` at the closest
  over the twelve runs.
- The clock of tile 2's shadow entry 8 inverted at its clock gate
  (``nzc_clock_gate.sv:8``, seed 8). The entry loads half a cycle early, which only a
  coefficient write in the cycle of ``coef_commit`` could show, and the top never
  issues one.
- A write enable of the coefficient bus set during the core reset (``nzc.sv:206``,
  seeds 7 and 9, and ``nzc_regs.sv:241``, seed 10). The extra write reaches the tile
  together with the tile's registered reset, or carries the bus value that the reset
  cleared, so it writes zero into a cleared entry.
- The ``!ack`` term of the IDLE read acceptance (``nzc_axi_slave.sv:65``, seeds 5 and
  10). IDLE can see ``ack`` high only when the core side raises it with ``req`` low,
  which happens only for a COMMIT whose AXI side is reset during its wait. ``ack`` then
  falls one cycle later, well inside the 32-cycle minimum AXI reset. The same probe
  found IDLE with ``ack`` high in no cycle of the twelve runs.
- Extra SRAM reads (``bank0_read`` stuck at 1, ``nzc_delay_buffer.sv:61``, seed 3, and
  ``bank1_read`` in bypass, ``:62``, seed 8), whose data is never selected.
- SRAM writes during the core reset (``nzc_delay_buffer.sv:59`` and ``:60``, seeds 6, 8
  and 11). The reset clears the valid bits, and each such address stays invalid until
  it is written again after the reset.
- ``valid_stage`` not cleared by the core reset (``nzc.sv:340``, seed 7).
  ``read_valid`` is 0 through the reset, so the 12-stage chain is empty long before
  the 32-cycle minimum reset ends, and ``out_valid`` has a clear of its own.

Tests for the survivors
~~~~~~~~~~~~~~~~~~~~~~~

Three of the delay buffer's four survivor lines now fail the bench in the SRAM model
that the benches use (``tb/models/fakeregfile_128x64.sv``), and the tile's own bench
now catches the three tile survivors. These runs were made later, in a clone of commit
5a1c365.

The model gained two checks, each of which stops the run with ``BENCH FAIL``:

- A read of the word that is written at the same edge. The kit gives no read data for
  it, as its Liberty view of the register file has separate read and write clocks with
  no arc between them, and the specification (*Delay buffer*) states that the buffer
  never makes such a read. The check is always on.
- With ``+sram_write_order``, a write in the cycle after a write that does not go to
  the next word. Out of reset the buffer writes at ``wptr`` and advances it by one every
  cycle, so two writes in a row always address consecutive words. Scan shift loads the
  pointer from the chain, and the scan benches use the same model, so the check is
  behind the plusarg. Every run of ``designs/nzc.json`` and ``designs/nzc_eco.json``
  passes it.

Each check failed on scratch copies of the patched RTL with the drawn change made by
hand, in the bench check of ``nzc_eco``:

====================================================  =============  ============================
change in ``nzc_delay_buffer.sv``                     runs failed    check
====================================================  =============  ============================
``rst_n`` stuck at 1 in ``bank0_write`` (line 59)     12 of 12       write order, word 0 written
                                                                     in every cycle of the reset
the same, without ``+sram_write_order``               0 of 12
``rst_n`` stuck at 1 in ``bank1_write`` (line 60)     0 of 12
``bank0_read`` stuck at 1 (line 61)                   12 of 12       read of the written word
``!bypass`` stuck at 1 in ``bank1_read`` (line 62)    7 of 12        read of the written word
====================================================  =============  ============================

The tile's survivors were checked on scratch copies of the tile with the bench of
``nzc_tile``. The inverted write enable of the edge register (``nzc_tile.sv:34``) and of
shadow entry 1 or 5 (``nzc_tile_coef_bank.sv:27``) failed all six runs, because the tile
bench writes entries back to back, commits in the next cycle and drives the bus with
noise while ``coef_wr_en`` is low. A shadow entry's clock inverted at its gate
(``nzc_clock_gate.sv:8``) needs a write in the cycle of ``coef_commit``. The commit case
made such writes to four of the twelve entries (1, 2, 4 and 7), and the copies with the
clock of any other entry inverted passed. The case now ends by writing each entry in
the cycle of a commit with a value that differs from the committed one, and committing
it 13 cycles later (599 cycles, 287 before). Every one of the twelve copies fails it,
with 6 to 39 mismatches.

The four draws on the patched top whose survivors included delay-buffer lines were
repeated with the new model (``signoff run signoff/nzc_eco.toml --only mutants --seed N
-j 3``). Each drew the record's survivors again, and the counts before are those of the
table above. Seed 6's draw, repeated on the old model in the same clone, gave those
counts with the same 50 mutants.

====  ==========  ==========  ==============  ==============  ==========================
seed  all before  all after   control before  control after   caught now
====  ==========  ==========  ==============  ==============  ==========================
3     30 of 30    30 of 30    17 of 20        18 of 20        ``nzc_delay_buffer.sv:61``
6     29 of 30    30 of 30    19 of 20        19 of 20        ``nzc_delay_buffer.sv:59``
8     29 of 30    29 of 30    18 of 20        19 of 20        ``nzc_delay_buffer.sv:62``
11    30 of 30    30 of 30    18 of 20        19 of 20        ``nzc_delay_buffer.sv:59``
====  ==========  ==========  ==============  ==============  ==========================

The tile's own draws (``signoff run signoff/nzc_tile.toml --only mutants --seed N -j
3`` for seeds 2 to 12, and the default draw of its function run) drew the same changes
on the tile 16 times. The edge register's write enable was inverted in five draws, a
shadow entry's write enable in ten, and the clock of entry 9 at its gate once (seed 8).
Every one was caught, the clock change by the new section of the commit case, as entry
9 had no write in the cycle of a commit before. All twelve tile draws caught 20 of 20
in control logic, and all but seed 5 caught 30 of 30. Seed 5's survivor is not one of
the record's. It is bit 32 of the adder tree's row 22 stuck at 1 in the sum of a
carry-save counter (``nzc_tile_compressor.sv:32``). Row 22 is product row 2 of tap 5,
whose bit 32 comes only from the multiplier's sign-extension constant (0xF55560000,
bit 32 set, bit 31 clear) and is therefore 1 from the product register's first edge
on. The change shows only before that edge, inside the first reset, where the outputs
are not defined, so no test can catch it. This was read from the RTL, and a scratch
simulation of the multiplier alone found bit 32 of that row set for 200,000 random
operands.

What stays uncaught, with the reason read from the RTL:

- ``rst_n`` stuck at 1 in ``bank1_write`` (``nzc_delay_buffer.sv:60``, seeds 6 and 8).
  During the reset ``wptr`` is 0, so bank 1 is not addressed. The only extra write is
  the one at the first edge of the reset when ``wptr`` is in bank 1, and it goes to the
  word after the last one written, as an ordinary write would. The same edge clears
  that word's valid bit, and the word is written again before it is read as valid. At
  the macro's pins this write differs from an ordinary one only in its timing against
  the synchronized core reset, which the macro does not see.
- The tile survivors at the top (``nzc_tile.sv:34``, ``nzc_tile_coef_bank.sv:27``,
  ``nzc_clock_gate.sv:8``). The tile's own bench catches the same changes, but at the
  top each would need a tile write within one cycle of ``coef_commit``. The slave
  answers each transfer and returns to IDLE before it accepts the next, so a COMMIT
  reaches ``nzc_regs`` at least 8 cycles of ``clk`` after a COEF write, and the commit
  marker then passes six registers more than the write on the way to the tile.
  ``coef_commit`` is therefore at least 14 cycles after the tile's write, as the probe
  measured.
- The write enable of the coefficient bus inverted or set in the tile's copy or in
  the register file (``nzc.sv:205``, ``nzc.sv:206``, ``nzc_regs.sv:241``), for the
  same 14 cycles and the reasons given above.
- The ``!ack`` term of the IDLE acceptance (``nzc_axi_slave.sv:65``). The core raises
  ``ack`` with ``req`` low only at the end of a COMMIT's 10-cycle wait, so IDLE could
  see it only after an AXI reset that begins after the COMMIT's access and ends within
  that wait. The specified minimum AXI reset is 16 cycles of ``axi_clk`` (32 of
  ``clk``). A scratch probe outside the interface placed AXI resets of 1, 2, 3 and 16
  cycles of ``axi_clk`` at eight offsets after a COMMIT's handshake, with a read queued
  behind each. The patched RTL passed all 32 cases against the model, and a copy with
  the term stuck at 1 failed four, each with a reset of one or two cycles.
- ``valid_stage`` not cleared by the core reset (``nzc.sv:340``), as given above. The
  same probe with core resets of 2 to 32 cycles in valid traffic found ``out_valid``
  of such a copy different from the patched RTL only for resets of 12 cycles or fewer.
  There the model agrees with the copy rather than with the RTL, as it does not clear
  its valid chain in a reset, which is outside the specified interface.

The generator's longer commit case moved the hunks of ``eco/rtl.patch`` and
``eco/tb.patch`` that follow it, so both were regenerated with the same content, and
``make eco-source`` applies them with ``--fuzz=0`` and no offset. ``make model-test``
(32 passed) and ``make eco-model-test`` (74 passed) passed, and the four-state check
passed on both copies. The function checks at three threads (``signoff run
signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 3``) gave SIGNOFF PARTIAL
with lock N/A, as the clone has no lock beside it, and the rest passed:

============  ==========  ====================  ======================  ==================
design        bench runs  lines covered         branches covered        default draw
============  ==========  ====================  ======================  ==================
``nzc_eco``   12, pass    335 of 335            118 of 118              30 of 30, 20 of 20
``nzc``       11, pass    318 of 318            109 of 109              30 of 30, 20 of 20
``nzc_tile``  6, pass     42 of 42              6 of 6                  30 of 30, 20 of 20
============  ==========  ====================  ======================  ==================

Gatesim, the scan simulation and the functional scan proof were not run, as the clone
has no netlists. All three use the same SRAM model, and gatesim passes the plusarg. Both
checks hold from any register state. A read and a write of one word at one edge needs
D = 0, which selects the bypass, and a write is made exactly when the pointer advances,
as both follow the synchronized core reset. This was reasoned from the RTL and not
simulated on the netlists. The scan benches pass no plusarg, so the write-order check
is off there.

Later, these ran with the new model on the netlists of release 1.3's fifth run (the tile
and top of commit 5a1c365, and ECO 1's round made after it in the same folder), in a
clone of commit e943fe9. ``signoff run --only gatesim`` passed 12 of 12 items at
``nzc_tile``, 22 of 22 at ``nzc`` and 24 of 24 at ``nzc_eco``, and scan shift (4 chains
of 2,361 flops in the tile, 38 chains of 22,803 flops in the top and of 22,814 in the
ECO's top) and the functional proofs of both levels and of the ECO's top passed, each
run with ``scan_en`` random failing as it must. A clean-clone run of ``.ci/run`` passed
its 15 checks at commit 6c89294.

Hand-off documents
------------------

``make handoff`` now runs ``handoff-docs`` for the ECO's hand-off, which copies the
patched specification, interface and integration notes (with
``integration_figures.rst``, which the notes include) into ``build/handoff_eco/doc``
with a manifest row each. The read-back ``handoff-check`` then runs
``handoff-docs-check``, which fails when a document is missing or differs from its
manifest row. The rule was tested on a scratch folder (``make handoff-docs
handoff-docs-check HANDOFF=build/scratch/handoff_eco
HANDOFF_ECO=build/scratch/handoff_eco``), where it copied the four files and passed,
and failed with one of them removed. ``make handoff-docs-test`` runs the check on
``tests/cases/handoff_docs``, passing on the complete folder and failing on one with a
document missing and another changed::

   handoff-check: pass doc/specification.rst
   handoff-check: FAIL doc/interface.rst is missing
   handoff-check: FAIL doc/integration.rst differs from the manifest
   handoff-check: pass doc/integration_figures.rst

Results
-------

=====================  ============================  ============================
figure                 ECO 1 record                  this run
=====================  ============================  ============================
model tests            53 passed                     74 passed
ECO bench cases        6, 7,138 cycles               8, 12,884 cycles
bench runs             12, all pass                  12, all pass
lines covered          100%                          335 of 335
branches covered       100%                          118 of 118
mutants, default draw  30 of 30, 20 of 20            30 of 30, 20 of 20
extra draws            seeds 2 to 5, seeds 3 to 5    seeds 2 to 12, seeds 2 to 11
                       before the last bench change  before ``eco_commit_count``
=====================  ============================  ============================

``make eco-source`` applied both regenerated patches with ``--fuzz=0`` and no offset.
The hunk of the integration notes had applied one line off before. ``make
eco-model-test``, ``make model-test``, ``make eco-guard-test`` and ``make
handoff-docs-test`` passed. ``signoff run signoff/nzc_eco.toml --only
lock,design,bench,mutants,coverage -j 3 --out build/ci/nzc_eco.function`` (the command
of ``make function-eco`` at three threads) gave SIGNOFF PARTIAL with design, bench,
coverage and mutants passed, and lock N/A because the clone has no lock beside it.
``signoff run signoff/nzc_eco.toml --only gatesim -j 3``, with the release build's tile
views linked read-only into the clone's build folder, passed 24 of 24 items in 69 s:
every bench run, the new cases among them, on the synthesized and the ECO's final
netlist from three random starts and from all ones.

What was not done
-----------------

- The defect stays in the hardware of release 1.2.
- The survivors that remain after *Tests for the survivors* have no test, for the
  reasons given. The bits of the commit count above bit 7 need 256 or more commits
  and are left to the bars.
- Seeds 2 to 11 were not repeated after ``eco_commit_count`` was added. That case only
  adds checks, so their caught mutants stay caught.
- No full sign-off of ``nzc_eco`` ran on the new bench, only its function checks and
  gatesim.
- The full ``make handoff`` and ``make ci`` were not run. Of CI, only the ECO's steps,
  the released model tests and the two checks' test cases ran, and the function check
  at three threads instead of four.
- Of the extra draws on the patched top, only seeds 3, 6, 8 and 11 were repeated with
  the new SRAM model and tile vectors. The others have no survivor that the new checks
  address. Nothing was drawn again on ``nzc`` beyond its default draw.
- Gatesim, the scan simulation and the functional scan proof ran with the new SRAM
  model only on the netlists of release 1.3's fifth run, not in a sign-off of a commit
  that holds the model.
- The tile's seed 5 survivor in the compressor has no test, for the reason given.
- The model's ``out_valid`` after a core reset of 12 cycles or fewer, shorter than
  specified, differs from the RTL. It was left as it is.
