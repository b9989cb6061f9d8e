Benches, coverage and mutants
=============================

Both benches play the model's vectors and compare every checked output in every
cycle. Runs of ``signoff run --only lock,design,bench,coverage,mutants`` on commit
8735a25:

=====================  ============  ============
figure                 nzc_tile      nzc
=====================  ============  ============
bench runs             6, all pass   11, all pass
latency                7             16 + D
throughput             100%          100%
lines covered          42 of 42      318 of 318
branches covered       6 of 6        109 of 109
mutants caught         30 of 30      30 of 30
control mutants        20 of 20      20 of 20
wall time, -j 4        22.5 s        202 s
=====================  ============  ============

The first draw left two survivors in each level: Booth digit selects of two tile
multipliers, a bit of the half-band's carry-save sum, the COEF write enable of the
register file and a COEF clock gate's test pin. Each got a better test: the tile run
``booth`` gives every digit of every tap all eight triplet values and places sums
one step from a rounding boundary, the top run ``rounding`` places interpolants and
tile sums on their rounding steps, and ``axi_protocol`` writes every COEF address
that aliases in bits 5:2 and each byte strobe alone.

Draws with other seeds (``--seed 2`` to ``5``) leave these survivors, which cannot be
seen at the ports:

* tile, ``nzc_tile_compressor.sv:32``, a bit of product row 2 stuck at 1: that bit is
  the sign constant's 1 and both carries into it are always 0, so the net is a
  constant 1;
* top, an inverted ``coef_wr_en`` of tiles 3, 4 and 5 or inside tile 5: the bus holds
  its last address and data, so the inverted enable rewrites the same value one
  cycle late, and no commit or reset can follow that closely;
* top, ``bank0_read`` stuck at 1: extra SRAM reads whose data is never selected.

Seeds 2 and 3 were not run again after the last change of ``axi_protocol``, and tile
seeds 2 and 4 only before the later changes.
