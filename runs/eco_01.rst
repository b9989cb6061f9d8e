ECO 1: output format, first runs
================================

The output-format change (FMT, release 1.2) is made as a patch to a copy of the sources
and as a script on the routed top of release 1.1. These are its first runs. The ECO has
not yet been signed off.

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

``make eco-synth eco-top`` with the release clone's build folder (six threads, the ECO
scripts of this change) synthesised the patched top and ran the ECO script
on the release database. The script placed the new cells on fill, rerouted the touched
nets with no routing violation left, and then stopped at its own timing guard::

   [INFO FLW-1013] eco_format: 39 nets touched, 155 others rerouted, 0 lost
   [INFO FLW-1016] eco_format: 48 cells added, 61 fill cells removed
   [INFO FLW-1001] eco_format after  setup   16.74 ps (SS)  hold   7.91 ps (SS)  -5.19 ps (FF)  slew misses 0
   [ERROR FLW-1002] eco_format: hold at FF slack went from -5.156819436535792 to -5.1874338365621595 ps

The guard times the database with the flow's SDC, whose AXI inputs carry 10 ps more
hold than sign-off's budget, so the release database already read -5.16 ps there
where sign-off reads +4.0 ps. The ECO moved that figure by 0.03 ps. The guard must
judge the functional constraints that sign-off reads, which is the next change.

Not run
-------

The ECO's sign-off (frozen and goals, equivalence with the resynthesised RTL, timing,
layout, DRC and LVS), its own checks on the ECO netlist (four-state run, scan shift,
functional test-port proof, flat timing, Vt and leakage) and the hand-off of
``nzc_eco`` have not run on release 1.1's database.
