ECO 1: output format
====================

The output-format change (FMT, release 1.2) is made as a patch to a copy of the sources
and as a script on the routed top of release 1.1. This record holds its function runs,
its three rounds on release 1.1's database and the sign-off runs of its level before the
release run (``runs/release_1_2.rst``).

Function
--------

``eco/rtl.patch`` changes the RTL, the model, the vector generator and the documents,
and ``eco/tb.patch`` the bench and its cases. ``make eco-source`` applies both to a copy
under ``build/nzc_eco/source`` and regenerates the vectors there. The released vectors
come out byte for byte the same, except ``nzc_axi_protocol``, whose ID reads version 2.

The RTL adds eleven flops: ``u_regs.shadow_fmt`` and ``u_regs.active_fmt`` on the
existing shadow and active clock gates, ``format_stage[1]`` to ``[8]`` after
``commit_stage[4]``, and ``out_format``, which drives the XOR on bit 15 of each lane
behind the output register (renamed ``out_word``). ``format_clear`` is decoded on
``clk`` from the two synchronizers' outputs, so no new crossing appears.

``make function-eco`` (in CI) runs the patched model's tests and then
``signoff run signoff/nzc_eco.toml --only lock,design,bench,mutants,coverage`` (179 s
in the working folder). 53 model tests passed, and every bench run passed: the eleven
released runs on the copy's vectors and one run of the six ECO cases
(``eco_traffic``, ``eco_commit``, ``eco_registers``, ``eco_core_reset``,
``eco_axi_reset``, ``eco_both_resets``, 7,138 cycles). Mutants: 30 of 30 caught, 20 of
20 in control. Coverage: 100% of lines and branches.

Extra mutant draws (seeds 2 to 5) reached the FMT lines. One survived in seed 2, the
reset condition of ``active_fmt`` stuck at 1, and ``eco_core_reset`` then gained core
resets while the shadow and active FMT differ, which catches it. Seeds 3 to 5 were drawn
before that case and were not repeated. Each ECO case failed against the released RTL
and against copies broken on purpose (format loaded a cycle early or late, FMT cleared
by a reset of one domain, STATUS[1] showing the shadow bit, lane 7 not inverted), with
2 to 1,639 mismatches.

The bench fixes one point that the specification's commit rule did not cover: a core
reset that drops a commit in flight lets words with the old coefficients leave in the
new format until the datapath holds zeros. The patched specification now says so.

The ECO on release 1.1's database
---------------------------------

All three rounds ran ``make eco-synth eco-top`` in a clone of the project whose build
folder is the release 1.1 build (commit 5c5da73), so they start from release 1.1's
database (``build/nzc/results/asap7/nzc/eco/6_final.odb`` with its SDC and SPEF).

Round 1 (previous commit's scripts, six threads) placed the new cells on fill, rerouted
the touched nets with no routing violation left, and then stopped at its own timing
guard::

   [INFO FLW-1013] eco_format: 39 nets touched, 155 others rerouted, 0 lost
   [INFO FLW-1016] eco_format: 48 cells added, 61 fill cells removed
   [INFO FLW-1001] eco_format after  setup   16.74 ps (SS)  hold   7.91 ps (SS)  -5.19 ps (FF)  slew misses 0
   [ERROR FLW-1002] eco_format: hold at FF slack went from -5.156819436535792 to -5.1874338365621595 ps

The guard timed the database with the flow's SDC, whose AXI inputs carry 10 ps more
hold than sign-off's budget.

Round 2 (six threads, 27.5 min) read the functional SDC that sign-off reads, and stopped
at the same guard::

   [INFO FLW-1001] eco_format before setup   20.14 ps (SS)  hold   4.81 ps (SS)  -3.62 ps (FF)  slew misses 0
   [INFO FLW-1001] eco_format after  setup   16.74 ps (SS)  hold   4.59 ps (SS)  -4.02 ps (FF)  slew misses 0
   [ERROR FLW-1002] eco_format: hold at FF slack went from -3.6249892121883405 to -4.021449855866162 ps

The release database read -3.62 ps of hold at FF where sign-off reads +4.0 ps. Its worst
path, ``in_data[53]`` into ``u_delay_buffer.in_word[53]``, showed the cause: the round
times both corners in one session, and there the fast corner's clock paths and the port
budget that follows the tree (mean register clock arrival) carry delays of the other
corner. The same database timed with the fast corner alone read +3.32 ps.

Round 3 (six threads, 32.4 min to GDS) keeps the in-session figures as information only
and judges the round by ``make eco-guard``: ``flow/nzc/eco_guard.tcl`` times the start
and the ECO's database one corner a session with the functional SDC, and
``scripts/eco_guard_check.py`` fails the round where a slack falls below both its start
value and zero, or slew misses grow (seen failing on ``tests/cases/eco_guard``)::

   eco guard: setup slow:    20.14 ->    16.74 ps kept
   eco guard: hold  slow:     4.81 ->     4.59 ps kept
   eco guard: slew misses slow: 0 -> 0
   eco guard: hold  fast:     3.32 ->     2.88 ps kept
   eco guard: slew misses fast: 0 -> 0
   eco guard: PASS

The round's own report: 48 cells added on the sites of 61 fill cells, 39 nets touched,
155 other nets rerouted by the router, none lost, no routing violation. The new flops
joined chains 33, 34 and 36 (764, 771 and 764 flops).

Sign-off of the ECO's level
---------------------------

``signoff run signoff/nzc_eco.toml -j 8`` on round 3 (1,547 s) passed 27 checks, among
them equiv (the ECO netlist against the resynthesised patched RTL), rtl, gatesim,
bench, mutants, coverage, slack, electrical, clocks, ir, power, routing, drc and lvs,
and failed three:

- frozen: the ``except`` list of the 61 removed fill cells failed as "names that match no
  change", since the ``placement`` keep counts no fill cell. The list was taken out; with
  ``--only frozen,goals`` frozen then passed 7 of 7 items.
- goals: ``cells_removed`` read 0 against the bound of 61, for the same reason. The goal
  is now ``cells_removed`` at most 0 (no start cell but fill removed), and
  ``make eco-fill-check`` (``scripts/eco_fill_check.py``) checks that every removed
  cell is fill under a new cell: 48 cells added, 61 fill removed under new cells, 38
  fill added, 0 start cells changed. It fails when given the two databases the other
  way round, and on the pre-recovery database against the ECO's (resized cells).
- record: no row for ``nzc_eco`` yet in ``runs/signoff.csv``; ``make signoff`` records it.

Figures of that run: setup +16.7 ps at SS, hold +3.6 ps at FF and +14.5 ps at SS, clock
port skew 28.5 ps, register clock-pin slew 25.6 ps, IR drop 2.07%, power 156.56 mW,
48 cells added, 0 moved, 0 removed, 266 nets rerouted, 27,682 placed cells, cell area
3,925.9 um2, DRC 0.

Own checks on round 3 (same build folder): four-state run of the patched RTL
(``make eco-xcheck``) passed; scan shift through 38 chains, 22,786 flops (22,775 in
release 1.1) passed; the functional test-port proof passed (1,451 cycles, 14,394 words,
and the ``scan_en`` random run failed as it must with 7,233 mismatches); the Vt report
gives 98.2/1.2/0.5% RVT/LVT/SLVT and 520.60 uW TT leakage of which 515.60 uW are the
SRAMs' typical-only view (an estimate), against 520.59 uW for release 1.1; flat timing
at SS in the functional mode: setup +16.74 ps, hold +17.91 ps, clk port skew -44.45 ps
against 50. The release run records the full set.

The hand-off of the ECO's top (``make handoff-views`` into ``build/handoff_eco``) wrote
its views and read them back with 0 failures at both levels.

Weaknesses and what was not done
--------------------------------

- A COMMIT answered with SLVERR can still change FMT (found while the bench was
  written, and left as it is).
- FMT clears only when both resets overlap, so the chip's power-up reset must hold both
  pins low together; the patched integration notes state it, and nothing in the block
  can check it.
- Mutants of the FMT lines were reached only by extra draws (seeds 2 to 5); the seed 2
  survivor got a new case, and seeds 3 to 5 were not repeated after it. Survivors of
  those draws in the released logic were not analysed.
- The four-state check (``make eco-xcheck``) runs on the patched RTL, as the released
  one does; no four-state run was made on the ECO netlist. Gate-level simulation of the
  netlist is sign-off's gatesim, which starts from random states.
- The round's in-session timing figures (FLW-1001) time both corners in one session and
  are kept as information only; the guard reads one corner a session.
- The documents of release 1.2 (specification, interface, integration notes) are part of
  ``eco/rtl.patch`` and exist only in the patched copy.
