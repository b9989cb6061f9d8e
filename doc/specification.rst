Nyquist-zone converter channel
==============================

The ``nzc`` block is one channel of the DAC's digital front end. Every cycle of the
1.0 GHz core clock it takes one word of four complex baseband samples, delays it by a
programmed 0 to 255 cycles, interpolates by two with a fixed half-band filter, mixes
by +fs/4 or -fs/4 and keeps the real part. The resulting 8 GS/s real stream is filtered
by a programmable symmetric image-reject FIR, split into eight identical tiles
(``nzc_tile``), one per output phase. Each cycle the block delivers one word of eight
real 16-bit samples to the DAC core. Throughput is one input word and one output word
every cycle, with no stall and no backpressure.

The NumPy model in ``model/`` implements this document bit for bit and cycle for
cycle at the ports, and writes the testbench vectors.

Levels and names
----------------

===================================  ==========================================================
item                                 name
===================================  ==========================================================
top level                            ``nzc``
hardened partition                   ``nzc_tile``, instances ``u_tile0`` to ``u_tile7``;
                                     ``u_tileP`` computes output phase P
clocks                               ``clk`` (1.0 ns), ``axi_clk`` (2.0 ns); 10 ns in scan shift
modes                                ``func``, ``shift``
resets                               ``rst_n`` (core domain), ``axi_rst_n`` (AXI domain),
                                     both active low
FIR length                           ``TAPS`` in ``nzc_pkg``, odd, 15 to 23, set to 23
===================================  ==========================================================

Units
-----

=====================  ========  ==============================================================
module                 level     function
=====================  ========  ==============================================================
``nzc_delay_buffer``   top       input register, write and read pointers, four SRAMs, bypass
                                 register for D = 0, 256-entry valid array, read register
``nzc_halfband``       top       I delay, Q interpolating phase of the half-band, round and
                                 saturate
``nzc_mixer``          top       +fs/4 or -fs/4 sign pattern
``nzc_feeder``         top       eight phase-aligned 128-bit buses, one register stage each
``nzc_axi_slave``      top       AXI4-Lite protocol on ``axi_clk``, four-phase handshake
``nzc_regs``           top       register file, commit, tile coefficient write bus
``nzc_tile``           tile      symmetric FIR of one output phase with its coefficient banks
``nzc_sram_128x64``    top       wrapper of the ``fakeregfile_128x64`` macro
``nzc_clock_gate``     both      wrapper of the ``ICGx1_ASAP7_75t_R`` clock gate
``nzc_reset_sync``     top       two-flop reset synchronizer
=====================  ========  ==============================================================

Cycle numbering
---------------

Cycle t of ``clk`` is the interval that begins with rising edge t. A register that
samples its input at the edge that ends cycle t shows the value in cycle t + 1. The
rising edges of ``axi_clk`` coincide with the rising edges of ``clk`` that begin even
cycles, so AXI cycle n covers core cycles 2n and 2n + 1. Edges counted after a pin is
sampled include the sampling edge as the first.

Latency is counted in cycles from the cycle in which a word is presented on
``in_data`` to the cycle in which the first output word whose value depends on it is
presented on ``out_data``. It equals the number of registers on the path.

Data formats
------------

============================  ================================================================
signal                        content
============================  ================================================================
``in_data[32j+15:32j]``       I of sample j of the word, signed, j = 0 is the oldest
``in_data[32j+31:32j+16]``    Q of sample j
``out_data[16p+15:16p]``      real output sample 8k + p of output word k, from tile p, two's
                              complement, or offset binary with FMT = 1
``feed_data[16i+15:16i]``     on the tile: sample x[8k + p - 7 + i], lane 7 is the newest
``lane_data[15:0]``           on the tile: output sample y[8k + p]
============================  ================================================================

Datapath
--------

Delay buffer
~~~~~~~~~~~~

``in_data`` and ``in_valid`` are sampled every cycle into the input register. In each
cycle out of reset, the word in the input register is written at the write pointer
``wptr`` and its valid bit into the valid array at the same address, and ``wptr``
advances by one (modulo 256). In the first cycle after the core reset ends, ``wptr``
is 0 and the input register holds the word presented in the cycle that begins with the
edge at which ``rst_n`` is first sampled high, which is the first word to reach the
filters at every D.

In each cycle t the buffer reads the word at ``wptr(t) - D(t)`` (modulo 256), where
D(t) is the active delay in that cycle. For D = 0 the word is taken from the bypass
register instead, which holds the input register's word and its ``in_valid`` of cycle
t. The word read in cycle t, with its valid bit, reaches the read register in cycle
t + 2. A word whose valid bit is 0 enters the read register as zeros, and while the
core reset is active the read register holds zeros with valid 0. The read register
therefore shows in cycle 3 + D the word presented on ``in_data`` in cycle 0, and
storage that has not been written since reset never reaches the filters.

The four macros are two wide by two deep. Address bit 7 selects the bank, and each
bank holds bits 63:0 of the word in one macro and bits 127:64 in the other. Only the
addressed bank's read and write enables are asserted, and the write mask is all ones.
A read never addresses the word that is written at the same edge.

When D changes, the read pointer moves with it, so a word can be read twice (D
increased) or skipped (D decreased). The valid bit travels with the word that is read.

Half-band interpolator
~~~~~~~~~~~~~~~~~~~~~~

Let s[m] be the stream of complex samples leaving the read register, with s[4k + j]
sample j of the word in the read register in cycle r(k) = k + constant. The stream has
one word every cycle. The interpolant between Q samples m - 6 and m - 5 is

   v[m] = sat16( floor( ( sum over i = 1..6 of h_i * (sQ[m - 6 + i] + sQ[m - 5 - i]) + 2^15 ) / 2^16 ) )

with the constants below, scaled by 2^16. They sum to 2^15, so a constant Q passes
with unit gain.

=====  =======
tap    h_i
=====  =======
h1     40995
h2     -11795
h3     5217
h4     -2278
h5     841
h6     -212
=====  =======

The coefficients were fitted by least squares to a flat response of the interpolating
phase up to 0.35 of the input sample rate (70% of the complex band), quantized, and h1
was adjusted so that they sum to exactly 2^15. The fitted phase stays within -49 dB of
unity over that band. The even-phase filter of a half-band is a single centre tap, so
I needs no arithmetic, only a delay.

Half-band output word k carries, for j = 0 to 3, lane 2j = sI[4k + j - 6] and lane
2j + 1 = v[4k + j]. Its newest input is s[4k + 3], so it appears three cycles after
read-register word k, in cycle r(k) + 3.

Mixer
~~~~~

The mixer multiplies the interpolated stream by exp(+j pi n / 2) or exp(-j pi n / 2)
and keeps the real part. With n = 8k + i the pattern repeats every four lanes:

==========  =========  =========  =========  =========
direction   lane 0, 4  lane 1, 5  lane 2, 6  lane 3, 7
==========  =========  =========  =========  =========
DIR = 0     +I         -Q         -I         +Q
DIR = 1     +I         +Q         -I         -Q
==========  =========  =========  =========  =========

DIR = 0 is +fs/4. The negation of -32768 saturates to +32767. Mixer word k appears in
cycle r(k) + 4.

Feeders
~~~~~~~

Feeder p takes lanes 0 to p of mixer word k and lanes p + 1 to 7 of mixer word k - 1,
so that lane i of feed word k holds x[8k + p - 7 + i]:

* lane i for i >= 7 - p is mixer word k, lane i - 7 + p;
* lane i for i < 7 - p is mixer word k - 1, lane i + 1 + p.

Feed word k is on the ``feed_data`` port of every tile in cycle r(k) + 5.

Tile FIR
~~~~~~~~

Tile p computes output sample n = 8k + p from feed words k, k - 1 and k - 2:

   y[n] = sat16( floor( ( sum over t = 0..TAPS-1 of c[t] * x[n - t] + 2^14 ) / 2^15 ) )

with c[t] = c[TAPS - 1 - t], signed Q1.15. Coefficient register COEF[i] holds c[i] and
c[TAPS - 1 - i] for i < (TAPS + 1) / 2. The pairs are pre-added to 17 bits, each
unique tap takes one 17 x 16 signed multiply (33-bit product), and the products are
summed at full precision in 36 bits. The window of three feed words holds 24 samples,
enough for TAPS up to 23.

The tile's port-to-port latency is 7 cycles: feed word k on ``feed_data`` in cycle f
gives ``lane_data`` of output word k in cycle f + 7.

================================================  ======
tile stage                                        cycles
================================================  ======
input register                                    1
pre-adders                                        1
Booth partial products, reduced to four rows      1
sum of all rows and the rounding constant, in     2
carry-save form
carry-propagate add in two halves, saturate and   2
output register
================================================  ======

Output
~~~~~~

The top's output register takes ``lane_data`` of all eight tiles, so output word k is
on ``out_data`` in cycle r(k) + 13. ``out_valid`` in that cycle is the valid bit of
read-register word k.

``out_data`` always carries the filter output of the zero-filled stream, the filter
tails after a burst included. It is not masked by ``out_valid``.

The output format register (``out_format``) sets the format of every sample on
``out_data``:

==========  ======================================================================
format      ``out_data[16p+15:16p]``
==========  ======================================================================
0           two's complement
1           offset binary: bit 16p + 15 of every lane inverted, every other bit as
            for format 0
==========  ======================================================================

``out_valid`` is the same in both formats. The inversion is made between the output
register (``out_word``) and the ``out_data`` pins, so the latency does not change. It
is not placed ahead of the register because the lane paths into it have only about
+17 ps of setup slack at SS, while the output ports have about +300 ps (+306 ps in
release 1.0, *Port budgets of the top*).
``out_format`` loads the active FMT as given under *Commit* and *Clocks, resets and
modes*.

Latency
~~~~~~~

=================================================  ======
step                                               cycles
=================================================  ======
input register                                     1
delay buffer (SRAM or bypass) and read register    2 + D
half-band                                          3
mixer                                              1
feeder register                                    1
tile, port to port                                 7
output register                                    1
total                                              16 + D
=================================================  ======

The limits are 20 + D at the top and 10 at the tile. Because the latency is fixed,
wire delay on feeder and lane buses is met inside one cycle by placement and
repeaters.

Control
-------

Register access
~~~~~~~~~~~~~~~

The AXI4-Lite slave (``nzc_axi_slave``, on ``axi_clk``) serves one transfer at a time
and passes it to the register file (``nzc_regs``, on ``clk``) as a four-phase
handshake on levels: ``req`` from the AXI side with the address, write flag, data and
strobes held stable while it is high, ``ack`` from the core side with the read data and
response held stable while it is high. Each side resets only its own signals. The two
clocks are synchronous, so the handshake signals are timed as ordinary paths and need
no synchronizer.

The AXI side moves between these states at each ``axi_clk`` edge (the first matching
row applies):

=======  =================================================  ==========================================
state    condition at the edge                              action
=======  =================================================  ==========================================
any      AXI domain in reset                                IDLE, every output and ``req`` low, data 0
IDLE     core in reset, or ``ack`` high                     stay
IDLE     ``AWVALID`` and ``WVALID``                          ``AWREADY`` and ``WREADY`` high, to WACC
IDLE     ``ARVALID``                                         ``ARREADY`` high, to RACC
WACC     ``AWVALID`` and ``WVALID`` (address and data       readies low, hold address, data and strobes,
         handshake at this edge)                            ``req`` high as a write, to WAIT
WACC     otherwise (no transfer)                            readies low, to IDLE
RACC     ``ARVALID`` (address handshake at this edge)       ``ARREADY`` low, hold address, ``req`` high
                                                            as a read, to WAIT
RACC     otherwise (no transfer)                            ``ARREADY`` low, to IDLE
WAIT     ``ack`` high                                       ``req`` low, response and read data from the
                                                            core side, ``BVALID`` or ``RVALID`` high,
                                                            to RESP
WAIT     core in reset                                      ``req`` low, response SLVERR (read data 0),
                                                            ``BVALID`` or ``RVALID`` high, to RESP
RESP     ``BVALID`` and ``BREADY``, or ``RVALID`` and        valid low, to IDLE
         ``RREADY``
=======  =================================================  ==========================================

A write waits in IDLE until both ``AWVALID`` and ``WVALID`` are high. When a write and
a read are both waiting in IDLE, the write is served first. A master in reset drops its
valids at once (AMBA AXI and ACE Protocol Specification, section A3.1.2), while the AXI
side enters reset two edges after ``axi_rst_n`` falls, so valids that are low in WACC or
RACC mean that no transfer took place. An access that the core side has acknowledged
gets its own response, even when the core reset has begun. ``BRESP``, ``RRESP`` and
``RDATA`` hold their last value until the next response, and are 0 after reset.

The core side acts at each ``clk`` edge. With the core out of reset, ``req`` high and
``ack`` low, and no commit in progress, it performs the access at that edge and raises
``ack`` at the same edge, or for a commit ``COMMIT_ACK_CYCLES`` (10) edges later. With
``req`` low and ``ack`` high, it lowers ``ack``. In reset, ``ack`` is low.

Because ``req`` rises at the ``axi_clk`` edge that ends the handshake, an access
whose handshake completes at the edge beginning core cycle c is performed at the edge
that ends cycle c.

Registers
~~~~~~~~~

Address bits 1:0 are ignored. Writes honour ``WSTRB`` byte by byte. Bits not listed
read 0 and ignore writes.

=========  ========  ======  ===========  ======================================================
offset     name      access  reset        content
=========  ========  ======  ===========  ======================================================
0x000      ID        RO      0x4E5A0217   [31:16] 0x4E5A, [15:8] version 2, [7:0] TAPS
0x004      CTRL      RW      0            [0] DIR, mixer direction (shadow), 0 is +fs/4;
                                          [1] FMT, output format (shadow), 0 is two's
                                          complement
0x008      DELAY     RW      0            [7:0] D, programmed delay (shadow)
0x00C      COMMIT    WO      0            writing 1 to bit 0 commits the shadow set; reads 0
0x010      STATUS    RO      0            [0] active DIR, [1] active FMT, [15:8] active D,
                                          [31:16] commit count
0x100+4i   COEF[i]   RW      0            [15:0] c[i] = c[TAPS-1-i], signed Q1.15 (shadow),
                                          i < (TAPS + 1) / 2
=========  ========  ======  ===========  ======================================================

A write to ID or STATUS, and any access to an address not listed, gets SLVERR and has
no effect (reads return 0). Every other access gets OKAY. Writing 0 to COMMIT bit 0
(or with ``WSTRB[0]`` low) does nothing and is acknowledged at once. The commit count
wraps at 2^16. The reset values are those after power-up. A reset of one domain alone
leaves FMT as it was (*Clocks, resets and modes*).

A COEF write updates the register file's read-back copy and is sent to every tile's
shadow bank over the coefficient write bus (``coef_wr_en``, ``coef_wr_addr``,
``coef_wr_data``), whose registers put it on the tile ports two cycles after the
access edge. Reads of COEF return the read-back copy.

Commit
~~~~~~

A commit performed at the edge that ends cycle c loads the active delay, direction
and commit count from the shadow set at that edge, and the active FMT at the edge that
raises its acknowledgement, which ends cycle c + ``COMMIT_ACK_CYCLES``. Let W be the
word that the delay buffer reads in cycle c + 1, which is the first read with the new
delay. Then:

* the delay acts from the read in cycle c + 1;
* the mixer applies the new direction from mixer word W on;
* ``coef_commit`` is high for one cycle on every tile's port in the cycle in which feed
  word W is on ``feed_data`` (cycle c + 8), so output words from W on are computed
  with the new coefficients in every tile;
* ``out_format`` loads the active FMT at the edge that ends cycle c + 15, so output
  word W, on ``out_data`` in cycle c + 16 whatever D is, is the first word in the new
  format. Unless a core reset drops the commit in flight, no word leaves with one
  commit's format and another's coefficients.

The commit marker reaches ``coef_commit`` through eight registers on ``clk`` (the
marker, the delay buffer's fetch and read registers, ``commit_stage[1]`` to ``[4]`` and
the tile copies). ``out_format`` is timed by ``format_stage[1]`` to ``[8]``, which follow
``commit_stage[4]`` and show the marker in cycles c + 8 to c + 15. No clock-domain
crossing is involved. ``out_format`` reads the active FMT only while ``format_stage[8]``
is high, so the active FMT must be loaded before the edge that ends cycle c + 15 and a
later commit must not change it before then. It loads at the edge that ends cycle
c + ``COMMIT_ACK_CYCLES``, and the acknowledgement delay below puts the next commit's FMT
at cycle c + 2 ``COMMIT_ACK_CYCLES`` + 8 at the earliest, so ``COMMIT_ACK_CYCLES`` must
lie between 4 and 14.

The filter windows keep the samples that they hold. Output words just after W
therefore combine the new coefficients with older samples that were read with the old
delay or mixed in the old direction, as the model computes. The COMMIT's
acknowledgement waits ``COMMIT_ACK_CYCLES`` (10) cycles, until every tile has loaded
its active bank, so a shadow write that follows the COMMIT can never join it.

On the tile, a coefficient bus write in a cycle before ``coef_commit``'s cycle joins
that commit, and a write in the same cycle or later does not.

Clocks, resets and modes
------------------------

``axi_clk`` is divided by two from ``clk`` outside the block. Both clocks are timed
together, and paths between them are ordinary synchronous paths. The skew between the
two clock pins, as delivered to the block, must stay within 20 ps; it is carried as
extra uncertainty on every path between the two clocks in both directions, on top of
the 30 ps setup and 8 ps hold uncertainty.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each reset pin drives only its ``nzc_reset_sync`` in its own domain.
Datapath registers have no reset.

=================  ==================  ============================================================
reset              minimum length      effect of this reset alone
=================  ==================  ============================================================
``rst_n``          32 cycles of clk    the core logic is in reset from the second clk edge after
                                       ``rst_n`` is sampled low until the second edge after it is
                                       sampled high; input words are not written, the read register
                                       holds zeros, the valid array, pointers, shadow and active
                                       settings other than FMT, commit count and the tiles'
                                       coefficient banks clear, ``out_valid`` is low from the
                                       third edge; a pending AXI transfer that the core side
                                       has not acknowledged is answered with SLVERR and leaves FMT
                                       as it was, and no new transfer is accepted
``axi_rst_n``      16 cycles of        the AXI side is in reset from the second axi_clk edge after
                   axi_clk             ``axi_rst_n`` is sampled low; its valid and ready outputs are
                                       low from the third edge; a write in progress at the core side
                                       completes, and its response is lost
=================  ==================  ============================================================

The tiles' ``rst_n`` is the top's synchronized core reset after one register, and the
tile registers it again at its edge. The 32-cycle minimum core reset is longer than
every datapath register and filter window behind the read register (about 22 cycles),
so every datapath register holds zeros when it ends and ``out_data`` is defined in
every cycle after it.

FMT is kept through a reset of either domain alone. Its shadow and active bits in
``nzc_regs`` and ``out_format`` clear only at a ``clk`` edge at which both synchronized
resets are asserted (``format_clear``), as at power-up. Until the first COMMIT with
FMT = 1 after such an edge, ``out_data`` is two's complement. A core reset alone drops
a commit in flight but keeps the active FMT, so ``out_format`` takes the active FMT at
every edge of the reset. The words that leave early in such a reset can therefore
carry the FMT of a COMMIT acknowledged just before it with the old coefficients, until
the datapath holds zeros. ``format_stage`` has no reset, and the cleared
``commit_stage[4]`` empties it well within the 32-cycle minimum reset. The zeros of the
cleared datapath therefore leave as 0x8000 in offset binary. An AXI reset alone does
not reach the register file.

A transfer's response and its effect on FMT agree through a core reset. With the
handshake at the edge that begins cycle c and ``rst_n`` first sampled low at the edge
that ends cycle c - 2 or earlier, the access is not performed and is answered SLVERR. A
CTRL write is performed at the edge that ends cycle c when ``rst_n`` is first sampled
low at the edge that ends cycle c - 1 or later, and is then answered OKAY. A COMMIT is
answered OKAY, with its FMT active, when ``rst_n`` is first sampled low at the edge that
ends cycle c + 9 or later. From the edges that end cycles c - 1 to c + 8 it is answered
SLVERR and FMT stays as it was, while its other settings clear with the reset.

``format_clear`` is decoded on ``clk`` from ``core_rst_n`` and ``axi_reset_n``, the
outputs of the two synchronizers. ``axi_reset_n`` is a register on ``axi_clk``, and
because the two clocks are synchronous and timed together, its path into the ``clk``
domain is an ordinary timed path like ``req``. It needs no synchronizer and is no new
clock-domain crossing, and each reset pin still drives only the first stage of its own
synchronizer. Sampling ``axi_rst_n`` itself on ``clk`` would take an asynchronous pin
to logic other than a synchronizer's first stage, and a third synchronizer would be a
crossing of its own.

Counted from the pins, the core's synchronized reset is seen at the ``clk`` edges from
2 to 3 ns after ``rst_n`` falls until 1 to 2 ns after it rises, and the AXI one from 3 to
5 ns after ``axi_rst_n`` falls until 2 to 4 ns after it rises. The spread comes from
sampling an asynchronous pin. Hence:

* both pins low together for at least two cycles of ``axi_clk`` clear FMT, which the
  power-up reset must provide;
* a reset of one domain keeps FMT when the other pin is high from two cycles of
  ``axi_clk`` before it falls until two cycles after it rises;
* between the two, whether FMT clears is not defined.

Full scan uses ``scan_en``, ``scan_in[]`` and ``scan_out[]``. Chains hold at most
1,000 flip-flops and one clock each. Each tile has ``TILE_SCAN_CHAINS`` (4) chains,
brought out to the top's ports, and the top has ``TOP_SCAN_CHAINS`` (6) of its own
(chains 32 to 36 on ``clk``, chain 37 on ``axi_clk``), 38 in all. Top chain index
4p + c is chain c of tile p. The RTL declares the scan ports with outputs tied low;
flops are swapped and stitched after placement, and the flops of each clock are split
evenly over its chains:

=====================  ========  ==============  ============
chains                 clock     flip-flops      chain length
=====================  ========  ==============  ============
0 to 3 of each tile    clk       2,361 per tile  590 or 591
32 to 36               clk       3,840           768
37                     axi_clk   75              75
all 38                           22,803
=====================  ========  ==============  ============

The tile's lengths and chain 37 are those that ``make scan-sim-tile`` and ``make
scan-sim-top`` shifted through in release 1.0 (*Runs*). Chains 32 to 36 also hold the
28 spare flops (*Spare cells*), and the chain trace of top spares 1 (*Runs*) counted
768 flops in each, against 762 or 763 without them. The lengths follow from the flop
counts of the RTL and the spare cells. The counts of chains 32 to 36 above leave out
the 11 flops of the output format (``shadow_fmt``, ``active_fmt``, ``format_stage[1]``
to ``[8]`` and ``out_format``), which are split over the same chains with the rest and
bring them to 770 flops in chains 32 to 35 and 771 in chain 36, the lengths that
``make scan-sim-top`` shifted through on the top of route 13 (*Runs*).

The test ports carry data only in shift, where ``scan_in`` and ``scan_out`` have a
budget of 3.0 ns of the 10 ns shift period at both levels. In the functional mode
``scan_en`` is held at 0, so no scan flop takes its SI and nothing samples ``scan_out``.
The functional constraints keep the port delays that the test ports would have as
ordinary ports (at the tile the 0.40 ns input and 0.55 ns output delay of every tile
port, at the top half a cycle of the chain's clock), and carry a setup-only false path
from every ``scan_in`` and to every ``scan_out``, with hold still timed. The exception
is proved by simulation: the workload runs on each level's final netlist with every
``scan_in`` bit random in every cycle and ``scan_en`` at 0, every output word matching
the model, and the same run with ``scan_en`` random must fail (``make func-proof-tile``,
``make func-proof-top``).

Clock gates (``nzc_clock_gate``, test enable on ``scan_en``) gate the coefficient
banks, the register file and other registers that load rarely; the datapath is not
gated. Each gate's enable includes its domain's synchronized reset, because a
synchronous reset acts only on a clock edge.

Floorplan
---------

The top is an L in a grid of three columns (c0 to c2, west to east) by four rows of
slots (r0 to r3, south to north), with 12 um channels between slots (11.898 um between
columns, see *Sizes*). The notch is
column c2 in rows r0 to r2 and holds the DAC core's clock receiver and serializer.
The die is the L itself, as a polygon. The hub, slot c1r2, holds all of the top's own
logic and the four SRAMs; its east edge is the notch's west edge and its north-east
corner is the notch's inner corner.

::

            c0        c1        c2
  r3    [tile 5]  [tile 6]  [tile 7]      north edge: AXI (west half), test (east half)
  r2    [tile 2]  [  HUB  ]  .........
  r1    [tile 1]  [tile 4]  : notch :    clk at the inner corner (hub NE)
  r0    [tile 0]  [tile 3]  :.......:    outputs on the notch's edges beside the hub
  west edge: input stream at the mouth of the r2/r3 channel

The tile's signal pins lie on its south edge. Each tile is placed R0 or MX so that its
pins face the channel that leads toward the hub. Output phases are assigned to slots
so that the longest lane route is shortest:

=====  ===========  ======  ============  =====================================
slot   instance     orient  pins face     output pins
=====  ===========  ======  ============  =====================================
c0r0   ``u_tile0``  MX      north         lane 0, notch's west edge, southmost
c0r1   ``u_tile1``  MX      north         lane 1, notch's west edge
c0r2   ``u_tile2``  R0      south         lane 2, notch's west edge
c1r0   ``u_tile3``  MX      north         lane 3, notch's west edge
c1r1   ``u_tile4``  MX      north         lane 4, notch's west edge, at the corner
c0r3   ``u_tile5``  R0      south         lane 5, notch's north edge, after ``clk``
c1r3   ``u_tile6``  R0      south         lane 6, notch's north edge
c2r3   ``u_tile7``  R0      south         lane 7, notch's north edge, then
                                          ``out_valid``
=====  ===========  ======  ============  =====================================

The output pins therefore run in the serializer's lane order, from the south end of
the notch's west edge round the inner corner, where ``clk`` sits, and east along the
notch's north edge. Tiles c0r1 and c0r2 face each other across the r1/r2 channel, so
the r2/r3 channel west of the hub carries only the input stream and c0r3's bus.

Inside the hub the SRAMs stand in two columns on its west side, 2 um halos round each,
with their pin edges facing an 8 um strip of logic between the columns. Data flows
from the input registers and SRAMs on the west side through the half-band and mixer to
the feeder registers on the hub's edges toward each tile, and to the output registers
on the east side.

The tile routes signals on M2 to M6. Its grid has followpins on M1 and M2 and straps
on M5 and M6, and its supply pins are on M6. The top routes signals on M2 to M7, and
its supply pins are the M9 straps of its grid. M7, the one top signal layer above the
tiles, may carry feeder buses over them.

Figures marked release 1.0 come from the run of that name (*Runs*, release 1.0),
``make signoff`` and ``make handoff`` from a clean checkout of commit a59fbf7. The
outlines and pins below follow from the frozen RTL and the floorplan scripts, and the
port budgets from the constraints, so a later build keeps them. Closure 1, the earlier
run of commit 4bdd425, is named only where its history explains a step of the flow.

Sizes
~~~~~

Outlines are sized from the cell area after the scan swap (SDFHx1 at 0.36 um2 in
place of DFFHQNx1 at 0.29 um2, 0.073 um2 more for each flop) plus an allowance for
hold buffers, at 60% utilization. BUFx2 cells (0.073 um2) stand for the hold buffers.

The tile is square (``flow/floorplan/tile_floorplan.py``):

=================================================  ===================
step                                               value
=================================================  ===================
cells from synthesis, 2,361 of them flip-flops     24,005, 3,128.7 um2
after the scan swap                                3,300.8 um2
hold allowance, one buffer for every four flops    43.0 um2 (590)
tap cells                                          49.0 um2
side at 60%, the square root of 3,392.8 / 0.60     75.20 um
core, snapped to the site and to two rows          75.222 x 75.600 um
die, with a 1.08 um margin on every side           77.382 x 77.760 um
die area                                           6,017 um2
utilization at the floorplan, without allowance    58.9%
=================================================  ===================

The hub holds the top's own cells at 60% and the four SRAMs with their halos, and its
allowance is five hold buffers at each of the 80 data, address and enable inputs of
every SRAM (``flow/floorplan/top_floorplan.py``):

=================================================  ===================
step                                               value
=================================================  ===================
cells from synthesis, 3,887 of them flip-flops     21,433, 3,016.5 um2
scan swap                                          283.4 um2
hold allowance (1,600 buffers)                     116.6 um2
cells to place                                     3,416.5 um2
at 60%                                             5,694.2 um2
four SRAMs of 8.36 x 33.6 um with 2 um halos       1,858.9 um2
area needed                                        7,553.1 um2
width, a slot and its channel (89.382 um)          89.280 um
height, 7,553.1 / 89.382 = 84.50 um                84.780 um
hub area and utilization                           7,569 um2, 59.8%
=================================================  ===================

The die follows from the tile, the hub and the channels:

* the columns start at x = 6.048, 95.328 and 184.608 um, 6 um from the west edge and
  then a tile and a 12 um channel apart. Each is snapped down to the 0.144 um grid on
  which ``place_macro`` keeps the tile's M3 and M5 pins on track, so the channels
  between columns are 11.898 um and those between rows 12.000 um;
* rows r0 to r2 start at y = 6.00, 95.76 and 185.52 um, a tile and a channel
  (89.76 um) apart, and c0r3 at 275.28 um;
* the hub is 7.02 um taller than a slot, so c1r3 and c2r3 stand a channel above it at
  282.30 um, 7.02 um north of c0r3;
* the bounding box is 184.608 + 77.382 + 6 = 267.99 um wide and 282.30 + 77.76 + 6 =
  366.06 um tall, snapped up to 268.38 x 366.12 um (98,259 um2);
* the notch is 83.772 x 270.30 um (22,644 um2), 23.0% of the bounding box, and the L
  covers 75,616 um2.

Sign-off reports the bounding box as the die area, and release 1.0 met both goals with
these outlines: 6,017 against 6,100 um2 for the tile and 98,259 against 100,000 um2
for the top.

The top's own logic synthesizes to 21,433 cells, 20,247 of them logic cells with
buffers and ties aside, over the plan's estimate of about 16,000. Its 3,887
flip-flops include the 1,024 feeder flops and a copy of the coefficient bus, commit
and reset registers for each tile, kept apart so that each drives one tile, and the
half-band's constant multiplies are carry-save trees so that each stage fits its
cycle. The tile synthesizes to 24,005 cells, 21,738 of them logic cells. After
routing, the tile's cells fill 61.3% of its core (release 1.0).

Pins
~~~~

The tile's signal pins lie on its south edge, alternately on M5 and M3
(``flow/nzc_tile/pins.tcl``). ``clk`` is on M5 at the centre, x = 38.7 um. West of it,
from 2 um off the corner, stand ``scan_in``, ``scan_en``, ``rst_n``, ``coef_commit``,
``coef_wr_en``, ``coef_wr_addr``, ``coef_wr_data`` and ``feed_data[63:0]``, and east of
it ``feed_data[127:64]``, ``lane_data`` and ``scan_out``, about 0.4 um apart.

The top's pins are placed by group (``flow/floorplan/top_floorplan.py``):

==================================  ===================  ============  ==================================
group                               edge                 layers        place
==================================  ===================  ============  ==================================
``clk``                             notch's north edge   M5            1 um east of the inner corner
``rst_n``                           notch's west edge    M4            1 um south of the inner corner
``out_data[79:0]``                  notch's west edge    M4            y = 187.5 to 266.3 um, lane 0 at
                                                                       the south end, about 1 um apart
``out_data[127:80]``,               notch's north edge   M5            x = 187.6 to 235.5 um, west to
``out_valid``                                                          east
``in_data``, ``in_valid``           west edge            M4 and M6     y = 262.1 to 276.4 um, centred
                                                                       on the mouth of the r2/r3 channel
``axi_clk``, ``axi_rst_n``, AXI     north edge           M5 and M3     x = 81.7 to 97.1 um, centred
                                                                       over the c0/c1 channel
``scan_in``, ``scan_out``,          north edge           M5            x = 144.2 to 258.4 um, the chains
``scan_en``                                                            of the tiles farthest from the
                                                                       edge first, then 32 to 37, and
                                                                       ``scan_en`` last
==================================  ===================  ============  ==================================

Where two layers are given, neighbouring pins alternate between them.

Channel loads
~~~~~~~~~~~~~

Each tile has 176 signal pins besides ``clk``: 128 of ``feed_data``, 16 of
``lane_data``, 21 of the coefficient bus, ``coef_commit``, ``rst_n``, ``scan_en`` and
eight scan pins. A 12 um channel between rows has about 704 horizontal tracks (266 on
M2, where the rail takes one track in seven, 250 on M4 and 187 on M6), about 528 after
the platform's global-route adjustment of 25%. An 11.898 um channel between columns
has about 760 vertical tracks on M3, M5 and M7. The busiest channel, r1/r2 west of the
hub, carries two tile buses (352 signals), and the r2/r3 channel west of the hub the
input stream and one bus (305). The global route of release 1.0 had no overflow on any
layer, and no layer was more than 21% used.

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

Tile inputs arrive 0.40 ns after the tile's mean register clock, and outputs have an
output delay of 0.55 ns. A feeder register in the hub drives its tile over at most
about 250 um (the floorplan's longest lane route, from ``u_tile0`` to its output pins,
is 252 um). At about 1 ps/um with repeaters on M5 and M7 that leaves the 0.40 ns for the
feeder's clock-to-output, the wire and skew. The lane outputs cross the same distance
to the top's output register and get the remaining 0.45 ns of the cycle for the tile's
own clock-to-output, so the budget for outside the tile is 0.55 ns. Release 1.0 kept
both values. The tile's own sign-off read +240 ps at its lane outputs at SS, and the
flat timing of the channel, which puts the routed feeder and lane wires in place of the
budgets, read +17.1 ps of setup at SS.

In shift, the scan ports have 3.0 ns and every other port keeps its functional budget.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

The chip's budgets at the top's ports are fixed by the sign-off limits, against the
block's mean register clock of each clock. What is left of the cycle covers the path
inside the block:

=============================  =======  ==========  ==========  ====================================
ports                          clock    input       output      inside the block
=============================  =======  ==========  ==========  ====================================
``in_data``, ``in_valid``      clk      450 ps                  550 ps, from the west edge over at
                                                                least 95 um into the hub
``out_data``, ``out_valid``    clk                  350 ps      650 ps, from the hub's east side to
                                                                the pins beside it, ``out_valid``
                                                                51 um east of the hub's corner
AXI4-Lite                      axi_clk  1,000 ps    1,000 ps    1,000 ps of the 2 ns cycle
``scan_in``, ``scan_out``      clk      500 ps      500 ps      500 ps, hold timed only
0 to 36
``scan_in``, ``scan_out`` 37   axi_clk  1,000 ps    1,000 ps    1,000 ps, hold timed only
=============================  =======  ==========  ==========  ====================================

Every minimum delay is 0. In shift every port has 3.0 ns of the 10 ns period, and
``scan_en`` has the shift period in the flow's own constraints. ``rst_n`` and
``axi_rst_n`` are asynchronous and each drives only the first stage of its
synchronizer, so the wire to that stage is held within 1.0 ns with no hold check.
In release 1.0 the outputs read +306 ps of setup slack at SS and the inputs at least
+27.2 ps of hold slack at SS (``s_axi_wdata[10]``). The top's least hold slack at SS,
+15.4 ps, is on a scan path inside the hub.

Timing margins
~~~~~~~~~~~~~~

Both levels are timed at SS, TT and FF in both modes, with these margins:

==============================================  ===================================
item                                            value
==============================================  ===================================
clock uncertainty, setup and hold               30 ps and 8 ps
between ``clk`` and ``axi_clk``, both ways      50 ps and 28 ps
derate on cell and net delays, early and late   0.95 and 1.05
derate on SRAM cell delays, early and late      0.90 and 1.10
setup repair margin                             0 ps
hold repair margin                              25 ps tile, 20 ps top
slew and capacitance repair margin, top         20% and 10%
==============================================  ===================================

The 20 ps between the two clocks is the pin skew allowed in *Clocks, resets and
modes*. The SRAM has a typical view only, so its delays carry twice the derate of the
cells. The tile's views carry no derate or uncertainty, which the top applies to the
tile as to any other cell.

The repair margins cover what the repairs do not see. At a hold margin of 15 ps the
routed tile read +9.9 ps at FF, and the channel's flat timing reads a tile's hold 4 to
6 ps worse than its own, so the tile repairs to 25 ps, which costs about 1,000 more
hold buffers. The first routed top read hold 12 ps worse than the global-route
estimates that its repairs see, so it repairs to 20 ps, which leaves about 8 ps after
routing. In release 1.0 the tile read
+22.5 ps and the top +9.7 ps of hold at FF. The same top read slew up to 38% worse than
estimated, more than the 20% slew margin covers, so the top's ECO takes the driver of
every pin still over its limit one flavour faster. In release 1.0 the ECO swapped 15
cells, and seven pins stayed over their limits: one tile input at 82.8 ps against 80 ps
at SS, and six loads of one net at up to 321.9 ps against the 320 ps Liberty limit at FF.

The slew limits are 320 ps from Liberty on data pins, 80 ps at the tiles' data pins
(*Tile views*) and 60 ps on register clock pins at TT. Neither Liberty nor these
constraints limit fanout, so the flow's own constraints limit it to 32: in release 1.0
the register that drives the SRAMs' read-data select reached 108 loads behind one
BUFx24, and six of them read 321.9 ps at FF. Route 6 split that net into 17 nets of at
most 30 loads and read 95.4 ps. The port skew of ``clk`` must
stay within 50 ps of the mean register clock in the functional mode.

Tile views
~~~~~~~~~~

The top sees each tile through Liberty views written from the delivered tile, one
corner a session. Their pin constraints are scalar and computed at one input edge, and
a slower edge raises setup and lowers hold. Each view therefore takes its setup
constraints from a model written at an 80 ps data edge and its hold constraints from
one written at 10 ps, with the clock pin at 25 ps (the edge that the top's tree gives
it), and gives every data pin a max_transition of 80 ps. The top's repair and its slew
check then hold every driver of a tile pin within the edge at which the view was made.
Without that limit the routed top of route 3 brought a median edge of 213 ps and up to
706 ps to the tile pins at SS, and its own slack at those pins read up to 130 ps better
than the flat run's.

A hold constraint folds the tile's clock tree and its path to the first register into
one check arc, which the top does not derate, while flat timing derates both. The hold
constraints are therefore written with the functional derates (0.95 early, 1.05 late).
The timing model gives each output one clock-to-output arc from the latest path, which
the top would also take as the earliest, so each clocked output gets a second arc that
is shorter by the difference between the earliest and latest arrival, the earliest
taken at a 10 ps clock edge. In release 1.0, without both, the top's own hold at the
tile pins read up to 21.1 ps (inputs) and 21.5 ps (outputs) better than flat timing at
SS, and up to 31.3 ps at FF. Setup constraints stay as the model writes them: derated,
they put the top's own setup 18.5 ps below flat timing at ``u_tile0/feed_data[84]``.

The top's flow repairs the drivers of the tile data pins to a 60 ps edge, from copies
of the slow and fast views with that max_transition. Release 1.0 repaired them to 64 ps
on global-route estimates (80 ps less the 20% slew margin) and read up to 82.8 ps after
detailed routing at ``u_tile3/feed_data[19]``, whose last wire ran 88 um from a BUFx12f
repeater. With M4 and M5 at about 20 ohm/um and 0.18 fF/um, such a wire adds about
25 ps of edge on its own, and a BUFx2 33 um away gave 69.9 ps, so the length and the
drive of the last wire both count. The routed edge was 1.29 times the repair target,
which puts the 48 ps that the repairs aim at on placement estimates near 62 ps
routed, 18 ps inside the views' 80 ps. At global route the repairs keep a 30% slew
margin, and so aim at 42 ps there, because a feeder repeater's input on route 10 read
320.1 ps routed against 253.4 ps estimated (1.26 times), over the 320 ps of its cell.
Release 1.1 read 57.0 ps at the slowest tile data pin at SS.

Tile clock balance
~~~~~~~~~~~~~~~~~~

Each tile's registers should meet the channel's mean register clock, so each tile's
clock pin is aimed at the mean arrival of the top's registers less the tile's own mean
insertion delay from its view. After the tree, on placement estimates, delay stages
(BUFx8) are added at each tile pin until it is no more than 7.5 ps early, and every
pin keeps at least one stage of its own, placed at the pin. A trial global route
before the flow's own then times the pins again. In up to six rounds it adds a stage
(about 31 ps at SS) to every pin that is early by more than 0.55 of a stage, and takes
one tree level out ahead of every pin that is late by as much: the buffer ahead of a
late pin's stage is removed where it drives that stage alone, so the stage at the pin
stays. Feeding the stage from the net one level earlier instead has no resizer command,
and made by hand it stopped the next repair with EST-0104, so it is not done. A pin
that is still late with nothing left to move pulls the channel's mean only by its own
share, about a tenth, so the other pins are aimed later by its lateness over 1.46,
which leaves that tile and the top's registers about equally far from the mean.

On placement estimates alone the tile pins of route 3 came out within 42 ps of each
other, and routed they spread over 93 ps, which put one tile's registers 60 ps after
the channel's mean against the 50 ps limit. Closure 1 was built before a stage was
kept at every pin. Its trim took out the only stage of ``u_tile4``, whose pin still
read 50.2 ps late on the trial route and hung on 86 um of a tree leaf, and the other
pins were aimed 34.4 ps later. The channel's flat timing of closure 1 put the
functional port skew at -34.6 ps at SS and -37.6 ps at FF, within the 50 ps.

Release 1.0 keeps a stage at every pin. On its trial route the first round read
``u_tile3`` 43.3 ps late and ``u_tile4`` 50.3 ps early against an aim of 356.9 ps. The
buffer ahead of the stage of ``u_tile3`` was removed, and after three rounds every pin
read between 0 and 16.2 ps late. The channel's flat timing put the functional port skew
at +22.7 ps at SS and -30.6 ps at FF.

The top's tree uses BUFx4, BUFx8 and BUFx12, and ``axi_clk`` is delayed at its root to
meet the mean arrival of ``clk``. After the tree, a clock net whose slowest input reads
over 70 ps at SS on placement estimates (50 ps where all its loads are buffers) gets
a BUFx16f and then a BUFx24 as its driver. A cluster diameter of 20 um alone turns the tree
builder's own cluster sizing off, so the flow sets a cluster size of 10 as well, and it
splits every register leaf whose sinks span more than 20 um. In release 1.0 the mean
register clock arrived at 592 ps at SS at the top (591 ps on ``axi_clk``, after 12
delay buffers at its root) and at 304 ps in the tile. The top's tree had 49 leaves
split. Clock-pin slew at TT was 26.6 ps in the tile and 54.6 ps at the top, with none of
the 3,887 register clock pins over 60 ps. Closure 1, built with the diameter alone,
read 114.8 ps at the top with 79 pins over.

From release 1.1 each clock port drives a BUFx16f placed at the port, and each SRAM's
``rclk`` and ``wclk`` move from the register leaf that they joined to a copy of that
leaf's driver, placed at the ``rclk`` pin. A clock net that stays over its limit behind
a BUFx24 gets a BUFx12 halfway to each group of loads more than 50 um from its driver,
or is halved with a copy of its driver where its loads are near, and the trim keeps
those repeaters. On route 9, without them, the register leaf that also carried an
SRAM's clock pins read 62.3 ps at TT, a net from one repeater to four tile delay stages
at the corners of a 90 um square 175.5 ps, and the first repeater after the ``clk``
port 63.0 ps. Release 1.1 reads 25.5 ps at the worst register clock pin and 52.7 ps at
the worst of the 5,433 pins of its clock trees at TT (``make clock-slew``).

From release 1.3 each clock net that reaches a load more than 60 um from its driver is
routed at twice the spacing on M2 to M7, at twice the width on M2 and M3 and at three
times the width on M4 to M7, since the deck forbids widths that are even multiples of
the minimum on M4 to M7 (rules M4.W.3 to M7.W.3). On top
route 11, with the spare cells placed, ``wire9588_rep6/A`` read 65.6 ps at TT routed,
over the 60 ps limit: the repair had put that repeater halfway to its load, on
``u_tile4``, and legalisation moved it 38 um east after the repair had timed it. Two
repairs with more repeaters met the limit but lengthened ``u_tile3``'s clock branch by
two stages, so that the trim left that tile 60.7 ps late and aimed the others 41.6 ps
later, and flat timing's port skew failed (top route 12, release 1.3 run). With the rule
on route 11's tree, 7 nets are widened, that input reads 37.4 ps, every clock-tree pin
is within 48.7 ps at TT, and the trim leaves no tile late (top route 12, build C); at
double width on M4 and M5, where those nets mostly run, sign-off's deck failed M4.W.3
and M5.W.3 at the wires' ends, hence the triple width there.

Power grid and IR drop
----------------------

The IR-drop limit of 3% per rail is shared: 0.5% for the tile and 2.5% for the top. The
tile has followpins on M1 and M2, straps on M5 and M6, and its supply pins on M6. The
top has followpins and M5/M6 straps in the hub, M7 straps onto the tiles' M6 pins, an
M8/M9 mesh, and supply sources on M9. The plan put the hub at about 15 to 20 mW on
about 6,400 um2 (the SRAMs at 3 mW each included), nearly 3 W/mm2, so each rail's bumps
stand at most 35 um apart over the die, 16 um pads, each modelled as source points on
the M9 straps under the pad (``signoff/nzc_power.toml``, generated by the top's
power-grid step). The floorplan places 54 VDD and 56 VSS pads, and the VSS pattern is
offset from the VDD pattern by half a pitch in both directions.

In release 1.0 the top's own cells drew 20.4 mW on the workload at TT and the four
SRAMs 22.1 mW by their typical-only view, an estimate, on a hub of 7,569 um2 (sign-off's
power report by instance). The eight tiles drew the remaining 113.9 mW of the block's
156.4 mW, 14.2 mW each, more than the tile's own 12.74 mW on its own workload. The
static drop was 2.07% (VDD) and 1.90% (VSS) at the top, and 0.35% (VDD) and 0.40% (VSS)
in the tile.

Threshold voltages
------------------

At each level, SLVT cells are at most 35% and RVT cells at least 30% of all cells, with
timing met. Fill, decap and tap cells, macros and the top's spare cells are not counted.
The spare cells are all RVT, so leaving them out, whether a fix uses them or not, can
only lower the RVT share and raise the SLVT share. Synthesis maps to RVT alone, flops
and clock buffers are RVT, and the repair steps move a cell to LVT or SLVT only where
timing needs it. The leakage recovery step then swaps every LVT or SLVT cell off the
clock network that keeps at least 20 ps of setup slack at SS, and its hold slack at FF,
back to the RVT cell of the same footprint (or from SLVT to LVT), so that it needs no
new routing. At the top, the ECO then takes the driver of every pin over its slew limit
one flavour faster, which is included in the recovered row.

=========================  =============  =====  =====  ======  =============
level                      cells counted  RVT %  LVT %  SLVT %  TT leakage uW
=========================  =============  =====  =====  ======  =============
``nzc_tile``, routed       25,352         96.6   3.1    0.3     3.75
``nzc_tile``, recovered    25,352         99.6   0.1    0.3     3.06
``nzc``, routed            27,267         72.0   15.7   12.3    42.00
``nzc``, recovered         27,267         98.1   1.1    0.7     5.55
=========================  =============  =====  =====  ======  =============

The leakage is OpenSTA's at TT (0.70 V, 25 C) with default signal probabilities, and the
top's figure is that of its own cells. The four SRAMs add 515.6 uW from their
typical-only view, an estimate, and the tiles' views carry no leakage. The rows come
from ``make vt-report-tile`` and ``make vt-report-top`` of release 1.0 (*Runs*, release
1.0), and both recovered rows are the databases that it delivered. The tile's recovery
is a stage of its flow, and the top was built on the views of the recovered tile. The
repairs and the ECO act on the clock tree's timing, so a later build of the top changes
its rows, and the top's rows predate its spare cells.

Spare cells
-----------

The top carries 224 spare cells, so that a logic fix after tape-out can be made in
the metal and via layers alone. They stand in 14 clusters in the hub, where a change of
function is most likely to land: beside the register file and commit logic of
``nzc_regs``, along the output register row at the notch's edges, and at the delay
buffer's pointers and SRAM controls. The spares are about 1% of the top's own cells
(224 against the 21,433 cells of synthesis, 1.05%). They are added at placement, so
synthesis and its size check do not see them. Every cluster contains the same 16 RVT
cells, numbered as in the table:

==========  =====  ======  ===========================================
cell        count  number  inputs
==========  =====  ======  ===========================================
TIELOx1     1      0       none, drives the cluster's low net
TIEHIx1     1      1       none, drives the cluster's high net
INVx2       2      2, 3    low net
BUFx2       1      4       low net
NAND2x1     2      5, 6    high net
NOR2x1      2      7, 8    low net
XOR2x1      1      9       low net
XNOR2x1     1      10      low net
AO21x1      1      11      low net
AO22x1      1      12      low net
OA21x2      1      13      high net
SDFHx1      2      14, 15  D on the low net, CLK on ``clk``, SE on ``scan_en``, SI and
                           QN in a scan chain
==========  =====  ======  ===========================================

Cell N of cluster C is the instance ``spare_C_N`` (``spare_regs1_14`` is the first
flop of ``regs1``). The tie nets are ``spare_C_low`` and ``spare_C_high``, and the
flops' QN nets ``spare_C_14_qn`` and ``spare_C_15_qn``. The low net has 20 loads and
the high net 7, within the fanout limit of 32 (*Timing margins*). The gate outputs are
left open, and the tie cells give a fix a constant of either value inside the cluster.
In all, the spares are 28 each of INVx2, NAND2x1, NOR2x1 and SDFHx1, 14 of each other
cell, and 28.4 um2, 0.38% of the hub's area. No cell matches the top's DONT_USE list
(``*xp*``, ``*x1p*``).

The library has no MUX2. A cluster can build two 2:1 multiplexers at most (AO22x1 with
an inverter, and AO21x1 with NOR2x1 and an inverter), and both use up its inverters.
A spare flop that takes the place of a register behind a clock gate runs on the ungated
``clk`` and needs one of them to hold its value, and the flop has QN only. A cluster
therefore fixes one or two register bits, a fix to a wider field (DELAY, a COEF word)
spans several clusters, and no fix can use more than the 28 spare flops.

Sites
~~~~~

``flow/nzc/spares.tcl`` finds the sites from the floorplan, the SRAMs and the ports,
and packs each cluster into the free row sites nearest its site, in a window 3 um
wide. Taps, macros with their 2 um halos and hard blockages are avoided, so a cluster
takes three or four rows (2.7 to 3.0 by 0.8 to 1.1 um).

=================  ============================================================
clusters           site (centre of the cluster)
=================  ============================================================
``delay0`` to 3    between the SRAM columns (x = 111.7 um), where the pins of
                   both columns face, and east of the east column, one cluster
                   width beyond its halo (x = 131.0 um), each level with the
                   centre of the low and of the high SRAMs (y = 209.0, 246.9 um)
``regs0`` to 3     8 um below the hub's north edge (y = 262.3 um), at one to
                   four fifths of the way from the east SRAM column's halo to
                   the hub's east edge (x = 139.3 to 173.3 um)
``out0`` to 4      3 um inside the notch's west edge (x = 181.6 um), each at the
                   middle port of one fifth of the 80 output pins on that edge,
                   taken by height (y = 195.5 to 259.3 um)
``out5``           8 um west and 2 um south of the hub's north-east corner, the
                   notch's inner corner, for the 49 output pins on the notch's
                   north edge
=================  ============================================================

The coordinates follow from the floorplan, so every build of it gives the same
places. The integration notes give the placed centre of each cluster, which lies within
0.1 um of its site because the cells snap to the row sites. The sites follow the
floorplan, not the placed logic, and nothing holds the logic of a cluster's target
near it. The middle of the hub (half-band and mixer) and the feeder edges toward the
tiles have no cluster. The point of the hub farthest from every placed centre lies on
its south edge at x = 151.7 um, 31 um from the nearest. The coefficient bus, commit and
reset registers have a copy for each tile, so a fix in them would be made eight times,
mostly far from a cluster.

Insertion
~~~~~~~~~

The script runs at the start of the place stage, before global placement
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), and sets every spare FIRM. Global placement, the
move of stray cells into the hub, the legaliser and the repairs therefore leave them
where they are. The gates, the tie cells and the tie nets are also dont_touch, so that
repair neither sizes the gates nor buffers or splits the tie nets. The spare flops are
not dont_touch, because the tree builder must move their clock pins onto its leaf nets
and ODB refuses to connect a pin of a dont_touch instance. A repair may therefore
resize a spare flop or change its threshold voltage, and ``make spare-cells`` then
fails on its master.

The spare flops are leaves of the ``clk`` tree, on its ungated register branch, and
are balanced by clock tree synthesis like every other register. A fix that uses one
then changes only its D and the fanout of its QN, and the clock tree keeps the wiring,
balance and slew that were signed off. A flop with a tied clock would need a new clock
wire to a leaf buffer in the fix, which adds load to a leaf balanced without it, and
the latency and skew of that leaf could not be repaired in metal. In top spares 1
(*Runs*) the ungated branch had 3,561 sinks against 3,533 without spares, and the other
279 of the 3,840 ``clk`` flops sit behind the clock gates of ``nzc_regs``. The spare
flops' clock pin power has not been measured. All spare flops are on ``clk``, because
a fix in the register file also lands in the ``clk`` domain.

The spare flops are scan flops and are stitched into the top's ``clk`` chains like the
netlist's own flops, so the top stays full scan. Chains 32 to 36 grow from 762 or 763 to
768 flops (*Clocks, resets and modes*). A spare flop's QN drives the SI of the next
flop, directly or through hold buffers that repair put on the link, and a spare at the
end of a chain drives its ``scan_out`` buffer. The stitch does not keep spares off the
chain ends, and in top spares 1 none was at either end.

Checks
~~~~~~

``make spare-cells`` (``scripts/spare_cells.py``) holds every spare of the last
database to the cluster list, to RVT, to FIRM or LOCKED, to the place and master that
the place stage recorded (``spares.rpt``), to a row site without overlap, and to its
connections: gate inputs on the cluster's tie nets, gate outputs open, tie nets
dont_touch and reaching only the cluster, flops with D on a tie net, CLK from ``clk``,
SE from ``scan_en`` and SI stitched. ``make spare-cells-fault`` plants a moved spare,
a freed flop, a buffered tie net and a cut clock pin in a copy of the placed top, and
the check must report each of them. Both run in CI and in ``make signoff``. The other
checks treat the spares as follows:

========================================  ==============================================
check                                     treatment of the spares
========================================  ==============================================
CI floorplan check                        spare flops are chain flops, held to the
(``scripts/check_floorplan.py``)          1,000-flop limit and counted in the chains
scan trace and shift simulation           chain flops like any other, counted in the
(``scripts/scan_chains.tcl``,             chain lengths
``scripts/scan_sim.sh``)
test-port proof                           no change. With ``scan_en`` at 0 the spare
(``scripts/func_scan_proof.sh``)          flops load their tied D, and no spare output
                                          reaches a functional port or a register's D
clock slew (``scripts/clock_slew.tcl``)   spare clock pins are register clock pins of
                                          the ``clk`` tree and are judged with them
Vt report (``scripts/vt_report.py``)      left out of the shares (*Threshold
                                          voltages*), and their number is given
ECO fill check                            spares are start cells, which must keep
(``scripts/eco_fill_check.py``)           master, place and orientation
sign-off equiv, rtl and gatesim           no entry. The spare flops have no counterpart
                                          in the RTL, and the netlist's 3,887 registers
                                          are compared as before
sign-off structure and crossings          no entry. The spare flops are on ``clk`` and
                                          their only fanout is the scan path
sign-off electrical                       the tie nets are held to the fanout limit and
                                          the spare flops' clock pins to the slew limits
sign-off power                            the spare flops add their clock pin power on
                                          ``clk``
sign-off record                           the top's row in ``runs/signoff.csv`` is that
                                          of a top with spares from release 1.3 on
========================================  ==============================================

Top spares 1 (*Runs*) ran the spare check and the CI floorplan check on the placed top
with spares. After the clock tree it ran the spare check, the Vt report, the scan trace,
the shift simulation, the test-port proof and sign-off's equiv, rtl, gatesim, structure
and crossings. All of them passed with no entry added to the sign-off configuration.
Routing, the rest of sign-off (electrical, power, clocks, IR drop among them),
``make clock-slew`` and flat timing have not been run on a top with spares in that run
(routed sign-off: see the release record).

Metal-only fix
~~~~~~~~~~~~~~

A fix after tape-out is an ECO on the routed release database and follows the project's
ECO rule. The released RTL and scripts stay as they are, the RTL and test change is a
patch in ``eco/``, and the fix has its own sign-off configuration with the same limits,
its own goals (cells added, moved and removed all 0) and a ``[frozen]`` table. The table
keeps ``base_layers`` (the same cells in the same places, fill included), ``pins``,
``pin_order``, ``outline`` and the wires of M8 and M9. It keeps neither ``logic`` nor
``netlist``, because the function changes. Equivalence then compares the layout with
the patched RTL, so a spare flop used as a register may have to take the name of the
new register.

The fix's script loads the routed database and keeps every placement. It clears the
dont_touch of each spare and tie net that the fix uses, takes the spare's inputs off the
tie net and connects them to the signals of the fix, and connects its output to the
load that changes. The wires of every net whose pins changed are removed, and the global
and detailed routes are finished on those nets alone, although the detailed router may
also reroute nets beside them (155 in the ECO 1 round). Antennas on the new wires are
repaired by layer changes in the router, never by diodes, and sign-off's antenna check
must pass. A spare flop used as a register keeps its SI and SE, so it stays in its chain.

A fix must meet setup and hold with the spare cells as they are placed. They are all
RVT, and a cluster's BUFx2 and a longer route are the only hold delay that it offers. A
change of threshold voltage, drive strength or hold buffering is a base-layer change.
The spare check fails on every spare that a fix uses, so the fix's configuration must
list them and the check must exempt them, which ``scripts/spare_cells.py`` cannot do
yet. The stuck-at faults of unused spares cannot be tested, so a scan fault-coverage
figure must leave them out.

The ``axi_clk`` domain has no spare flop, and no cluster lies near ``nzc_axi_slave`` or
the AXI pins. A fix that needs a new ``axi_clk`` register therefore cannot be made in
metal, which rules out a change to the AXI slave's state machine, its side of the
``req`` and ``ack`` handshake, or its read data and response registers.

Tile
~~~~

The tile has no spare cells in this release. None of the tile's flow inputs change, so
the release keeps its signed-off database, views and GDS, and a tile with spares needs a
new tile build and its own sign-off. Until then, a fault inside the tile needs new base
layers for all eight copies. Such faults include those in the shadow and active
coefficient banks, the rule that a write joins a commit only if it comes before the
commit's cycle, the pre-adders, the multiplies and sum, and the round and saturation. A
fix in how coefficients are written or committed at the hub's side can use the top's
spares.

The cost of spares in the tile is small, which is the case for them in its next build.
At 1% of its 24,005 cells of synthesis and at the top's kit, about 240 cells in
clusters at the coefficient banks and at the round and saturation take about 30 um2,
0.5% of the 75.222 x 75.600 um core. Utilization at the floorplan rises from 58.9% to
about 59.4%, with the outline and the 6,017 um2 die unchanged, and the leakage rises by
about 0.03 uW a tile at the recovered tile's 3.06 uW for 25,352 cells. These figures
are estimates from the cell areas and have not been built.
