diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -453,6 +453,37 @@
 fourth ``axi_clk`` edge after it is sampled high. The 32-cycle core reset clears every
 datapath register, so ``out_data`` is defined in every cycle after it.
 
+From release 1.2 the order of the resets matters for the output format. Its FMT bit is
+cleared only when both synchronized resets are asserted at one ``clk`` edge, so the
+chip's power-up reset must hold both pins low together, and a reset meant for one domain
+must keep the other pin high around it. The specification gives both margins (section
+*Clocks, resets and modes*). A power-up reset without the overlap leaves FMT undefined.
+
+Output format
+-------------
+
+From release 1.2 (ID version 2) the block delivers ``out_data`` in two's complement or,
+with CTRL[1] (FMT) set, in offset binary, with bit 15 of every lane inverted. A new FMT
+takes effect with a COMMIT, from the first output word computed with the new
+coefficients, and STATUS[1] reads the active FMT (specification, sections *Output*,
+*Registers* and *Commit*). A DAC core that takes two's complement leaves FMT at 0, and
+the block then behaves as release 1.1 apart from its ID.
+
+FMT is 0 after power-up, so the block delivers two's complement until the first COMMIT
+with FMT = 1. A revision-2 DAC core, which takes offset binary, must therefore hold
+its output from power-up until that COMMIT has taken effect. The first word in offset
+binary reaches ``out_data`` one cycle of ``axi_clk`` after the earliest write response
+handshake that the COMMIT can have, so the hold can be released one cycle of
+``axi_clk`` after the COMMIT's write response is accepted. A reset of either domain
+alone keeps FMT, so with FMT = 1 the zeros of the cleared datapath leave as 0x8000 and
+the core need not hold its output again. After both resets together FMT is 0 again,
+and the core holds its output until the next COMMIT with FMT = 1.
+
+A COMMIT that a core reset answers with SLVERR can still have changed FMT (a known
+defect of release 1.2, specification section *Clocks, resets and modes*). Software that
+gets SLVERR for a COMMIT must read STATUS[1] after the reset for the format in use
+before it programs and commits the set again.
+
 Scan
 ----
 
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -16,7 +16,9 @@
                                           32 cycles of ``clk``
 ``in_data``        in   128    clk        four complex samples, I low and Q high per sample
 ``in_valid``       in   1      clk        ``in_data`` holds a word
-``out_data``       out  128    clk        eight real samples, lane p from tile p
+``out_data``       out  128    clk        eight real samples, lane p from tile p, two's
+                                          complement, or offset binary with FMT = 1
+                                          (release 1.2)
 ``out_valid``      out  1      clk        ``out_data`` is the output of a valid input word
 ``axi_clk``        in   1      -          AXI clock, ``clk`` divided by two, rising together
 ``axi_rst_n``      in   1      -          AXI reset, active low, asynchronous, at least
@@ -85,9 +87,31 @@
                                            can be read twice or skipped; its valid bit travels
                                            with it
 transfer pending when ``rst_n`` falls      answered SLVERR (read data 0) once the core is in
-                                           reset, and dropped
+                                           reset, and dropped; a COMMIT that has already been
+                                           performed keeps its FMT (release 1.2, below)
 transfer pending when ``axi_rst_n`` falls  valid and ready outputs low from the third axi_clk
                                            edge; a write already at the core side completes
+COMMIT that changes FMT (release 1.2)      ``out_data`` changes format with output word W, the
+                                           first word computed with the new coefficients, at
+                                           every delay
+COMMIT caught by a core reset after its    known defect of ECO 1. With the handshake at the edge
+commit edge (release 1.2)                  that begins cycle c and ``rst_n`` first sampled low
+                                           at one of the edges that end cycles c - 1 to c + 9,
+                                           the commit is performed at the edge that ends cycle
+                                           c and the COMMIT is then answered SLVERR. Its FMT
+                                           stays active, so STATUS[1] reads it after the reset
+                                           and ``out_data`` is in that format from the third
+                                           clk edge after ``rst_n`` is sampled low. DIR, D, the
+                                           commit count and the coefficients clear as in every
+                                           core reset. With ``rst_n`` sampled low at the edge
+                                           that ends cycle c - 2 or earlier the COMMIT has no
+                                           effect, and from the edge that ends cycle c + 10 on
+                                           it is answered OKAY
+reset of one domain alone (release 1.2)    FMT is kept, so with FMT = 1 the zeros of a cleared
+                                           datapath leave as 0x8000; the other reset pin must
+                                           stay high around it as the specification gives
+both resets together (release 1.2)         FMT clears, and ``out_data`` is two's complement
+                                           until a COMMIT with FMT = 1
 access in the first cycle after            ``rst_n``: accepted once the core is out of reset
 a reset ends                               (second clk edge after ``rst_n`` is sampled high);
                                            ``axi_rst_n``: the first handshake can complete at
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -69,7 +69,8 @@
 ============================  ================================================================
 ``in_data[32j+15:32j]``       I of sample j of the word, signed, j = 0 is the oldest
 ``in_data[32j+31:32j+16]``    Q of sample j
-``out_data[16p+15:16p]``      real output sample 8k + p of output word k, signed, from tile p
+``out_data[16p+15:16p]``      real output sample 8k + p of output word k, from tile p, two's
+                              complement, or offset binary with FMT = 1 (release 1.2)
 ``feed_data[16i+15:16i]``     on the tile: sample x[8k + p - 7 + i], lane 7 is the newest
 ``lane_data[15:0]``           on the tile: output sample y[8k + p]
 ============================  ================================================================
@@ -201,6 +202,25 @@
 ``out_data`` always carries the filter output of the zero-filled stream, the filter
 tails after a burst included. It is not masked by ``out_valid``.
 
+From release 1.2 the output format register (``out_format``) sets the format of every
+sample on ``out_data``:
+
+==========  ======================================================================
+format      ``out_data[16p+15:16p]``
+==========  ======================================================================
+0           two's complement, exactly as in release 1.1
+1           offset binary: bit 16p + 15 of every lane inverted, every other bit as
+            for format 0
+==========  ======================================================================
+
+``out_valid`` is the same in both formats. The inversion is made between the output
+register (``out_word``) and the ``out_data`` pins, so the latency does not change. It
+is not placed ahead of the register because the lane paths into it have only about
++17 ps of setup slack at SS, while the output ports have about +300 ps (+306 ps in
+release 1.0, *Port budgets of the top*).
+``out_format`` loads the active FMT as given under *Commit* and *Clocks, resets and
+modes*.
+
 Latency
 ~~~~~~~
 
@@ -280,11 +300,15 @@
 =========  ========  ======  ===========  ======================================================
 offset     name      access  reset        content
 =========  ========  ======  ===========  ======================================================
-0x000      ID        RO      0x4E5A0117   [31:16] 0x4E5A, [15:8] version 1, [7:0] TAPS
-0x004      CTRL      RW      0            [0] DIR, mixer direction (shadow), 0 is +fs/4
+0x000      ID        RO      0x4E5A0217   [31:16] 0x4E5A, [15:8] version, [7:0] TAPS; version 2
+                                          from release 1.2, version 1 (0x4E5A0117) before
+0x004      CTRL      RW      0            [0] DIR, mixer direction (shadow), 0 is +fs/4;
+                                          [1] FMT, output format (shadow), 0 is two's
+                                          complement, release 1.2
 0x008      DELAY     RW      0            [7:0] D, programmed delay (shadow)
 0x00C      COMMIT    WO      0            writing 1 to bit 0 commits the shadow set; reads 0
-0x010      STATUS    RO      0            [0] active DIR, [15:8] active D, [31:16] commit count
+0x010      STATUS    RO      0            [0] active DIR, [1] active FMT (release 1.2),
+                                          [15:8] active D, [31:16] commit count
 0x100+4i   COEF[i]   RW      0            [15:0] c[i] = c[TAPS-1-i], signed Q1.15 (shadow),
                                           i < (TAPS + 1) / 2
 =========  ========  ======  ===========  ======================================================
@@ -292,7 +316,8 @@
 A write to ID or STATUS, and any access to an address not listed, gets SLVERR and has
 no effect (reads return 0). Every other access gets OKAY. Writing 0 to COMMIT bit 0
 (or with ``WSTRB[0]`` low) does nothing and is acknowledged at once. The commit count
-wraps at 2^16.
+wraps at 2^16. The reset values are those after power-up. From release 1.2 a reset of
+one domain alone leaves FMT as it was (*Clocks, resets and modes*).
 
 A COEF write updates the register file's read-back copy and is sent to every tile's
 shadow bank over the coefficient write bus (``coef_wr_en``, ``coef_wr_addr``,
@@ -302,15 +327,29 @@
 Commit
 ~~~~~~
 
-A commit performed at the edge that ends cycle c loads the active delay, direction
-and commit count from the shadow set at that edge. Let W be the word that the delay
-buffer reads in cycle c + 1, which is the first read with the new delay. Then:
+A commit performed at the edge that ends cycle c loads the active delay, direction,
+FMT (release 1.2) and commit count from the shadow set at that edge. Let W be the word
+that the delay buffer reads in cycle c + 1, which is the first read with the new delay.
+Then:
 
 * the delay acts from the read in cycle c + 1;
 * the mixer applies the new direction from mixer word W on;
 * ``coef_commit`` is high for one cycle on every tile's port in the cycle in which feed
   word W is on ``feed_data`` (cycle c + 8), so output words from W on are computed
-  with the new coefficients in every tile.
+  with the new coefficients in every tile;
+* from release 1.2, ``out_format`` loads the active FMT at the edge that ends cycle
+  c + 15, so output word W, on ``out_data`` in cycle c + 16 whatever D is, is the first
+  word in the new format. Unless a core reset drops the commit in flight, no word
+  leaves with one commit's format and another's coefficients.
+
+The commit marker reaches ``coef_commit`` through eight registers on ``clk`` (the
+marker, the delay buffer's fetch and read registers, ``commit_stage[1]`` to ``[4]`` and
+the tile copies). ``out_format`` is timed by ``format_stage[1]`` to ``[8]``, which follow
+``commit_stage[4]`` and show the marker in cycles c + 8 to c + 15. No clock-domain
+crossing is involved. ``out_format`` reads the active FMT only while ``format_stage[8]``
+is high, so a later commit must not change it before the edge that ends cycle c + 15.
+The acknowledgement delay below puts the next commit at c + 18 at the earliest
+(``COMMIT_ACK_CYCLES`` + 8), so ``COMMIT_ACK_CYCLES`` must not be set below 7.
 
 The filter windows keep the samples that they hold. Output words just after W
 therefore combine the new coefficients with older samples that were read with the old
@@ -341,10 +380,11 @@
                                        ``rst_n`` is sampled low until the second edge after it is
                                        sampled high; input words are not written, the read register
                                        holds zeros, the valid array, pointers, shadow and active
-                                       settings, commit count and the tiles' coefficient banks
-                                       clear, ``out_valid`` is low from the third edge; a pending
-                                       AXI transfer is answered with SLVERR and dropped, and no new
-                                       transfer is accepted
+                                       settings (FMT aside from release 1.2), commit count and the
+                                       tiles' coefficient banks clear, ``out_valid`` is low from
+                                       the third edge; a pending AXI transfer is answered with
+                                       SLVERR and dropped (from release 1.2 a COMMIT already
+                                       performed keeps its FMT), and no new transfer is accepted
 ``axi_rst_n``      16 cycles of        the AXI side is in reset from the second axi_clk edge after
                    axi_clk             ``axi_rst_n`` is sampled low; its valid and ready outputs are
                                        low from the third edge; a write in progress at the core side
@@ -357,6 +397,50 @@
 so every datapath register holds zeros when it ends and ``out_data`` is defined in
 every cycle after it.
 
+From release 1.2, FMT is kept through a reset of either domain alone. Its shadow and
+active bits in ``nzc_regs`` and ``out_format`` clear only at a ``clk`` edge at which both
+synchronized resets are asserted (``format_clear``), as at power-up. Until the first
+COMMIT with FMT = 1 after such an edge, ``out_data`` is two's complement. A core reset
+alone drops a commit in flight but keeps the active FMT, so ``out_format`` takes the
+active FMT at every edge of the reset. The words that leave early in such a reset can
+therefore carry a dropped commit's FMT with the old coefficients, until the datapath
+holds zeros. ``format_stage`` has no reset, and the cleared
+``commit_stage[4]`` empties it well within the 32-cycle minimum reset. The zeros of the
+cleared datapath therefore leave as 0x8000 in offset binary. An AXI reset alone does
+not reach the register file.
+
+A COMMIT that the core reset catches after its commit edge is not undone, which is a
+known defect of ECO 1. The active FMT is loaded at the commit edge, but the response
+waits for the acknowledgement, so a core reset between the two answers the COMMIT with
+SLVERR and leaves its FMT active. With the COMMIT's handshake at the edge that begins
+cycle c, this happens when ``rst_n`` is first sampled low at one of the edges that end
+cycles c - 1 to c + 9. STATUS[1] then reads the new FMT after the reset, ``out_format``
+takes it at the third edge after ``rst_n`` is sampled low, and the other settings of
+the commit clear with the reset. When ``rst_n`` is sampled low at the edge that ends
+cycle c - 2 or earlier, the reset stops the access and the COMMIT has no effect. From
+the edge that ends cycle c + 10 on, the COMMIT is answered OKAY before the reset acts.
+The correction, no effect from a COMMIT answered with SLVERR, is left for a later ECO.
+
+``format_clear`` is decoded on ``clk`` from ``core_rst_n`` and ``axi_reset_n``, the
+outputs of the two synchronizers. ``axi_reset_n`` is a register on ``axi_clk``, and
+because the two clocks are synchronous and timed together, its path into the ``clk``
+domain is an ordinary timed path like ``req``. It needs no synchronizer and is no new
+clock-domain crossing, and each reset pin still drives only the first stage of its own
+synchronizer. Sampling ``axi_rst_n`` itself on ``clk`` would take an asynchronous pin
+to logic other than a synchronizer's first stage, and a third synchronizer would be a
+crossing of its own.
+
+Counted from the pins, the core's synchronized reset is seen at the ``clk`` edges from
+2 to 3 ns after ``rst_n`` falls until 1 to 2 ns after it rises, and the AXI one from 3 to
+5 ns after ``axi_rst_n`` falls until 2 to 4 ns after it rises. The spread comes from
+sampling an asynchronous pin. Hence:
+
+* both pins low together for at least two cycles of ``axi_clk`` clear FMT, which the
+  power-up reset must provide;
+* a reset of one domain keeps FMT when the other pin is high from two cycles of
+  ``axi_clk`` before it falls until two cycles after it rises;
+* between the two, whether FMT clears is not defined.
+
 Full scan uses ``scan_en``, ``scan_in[]`` and ``scan_out[]``. Chains hold at most
 1,000 flip-flops and one clock each. Each tile has ``TILE_SCAN_CHAINS`` (4) chains,
 brought out to the top's ports, and the top has ``TOP_SCAN_CHAINS`` (6) of its own
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -305,7 +305,8 @@
     def read(self, addr, **options):
         return self.master.submit(Transfer("read", addr, **options))
 
-    def program(self, coef=None, delay=None, direction=None, commit=True, **options):
+    def program(self, coef=None, delay=None, direction=None, fmt=None, commit=True, **options):
+        # DIR and FMT share CTRL, so a CTRL write with one of them given writes the other as 0
         p = self.params
         okay = (p.okay, 0)
         if coef is not None:
@@ -313,8 +314,8 @@
                 self.write(p.coef_addr(index), value & 0xFFFF, expect=okay, **options)
         if delay is not None:
             self.write(p.addr_delay, delay, expect=okay, **options)
-        if direction is not None:
-            self.write(p.addr_ctrl, direction, expect=okay, **options)
+        if direction is not None or fmt is not None:
+            self.write(p.addr_ctrl, (direction or 0) | (fmt or 0) << 1, expect=okay, **options)
         if commit:
             return self.write(p.addr_commit, 1, expect=okay, **options)
         return None
@@ -889,6 +890,143 @@
     return bench
 
 
+# output format runs
+
+def eco_format(params):
+    bench = TopBench(params, 301)
+    p = params
+    okay = p.okay
+    rng = bench.rng
+    bench.power_on()
+    bench.read_all({p.addr_id: p.id_value, p.addr_ctrl: 0, p.addr_status: 0})
+
+    # offset binary from the commit on, and back, at delays from 0 to 255
+    bench.traffic = steady
+    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=37, direction=1, fmt=1)
+    bench.settle(40)
+    bench.read_all({p.addr_ctrl: 3, p.addr_status: 3 | 37 << 8 | 1 << 16})
+    for delay, direction, fmt in ((0, 0, 0), (0, 1, 1), (1, 0, 0), (255, 1, 1), (2, 0, 0), (254, 0, 1)):
+        bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=delay, direction=direction,
+                      fmt=fmt)
+        bench.settle(30)
+
+    # back-to-back commits, with and without a change of FMT between them
+    for fmt in (0, 1, 0, 1):
+        bench.write(p.addr_ctrl, fmt << 1, expect=(okay, 0))
+        bench.write(p.addr_commit, 1, expect=(okay, 0))
+    bench.write(p.addr_commit, 1, expect=(okay, 0))
+    bench.write(p.addr_commit, 1, expect=(okay, 0))
+    bench.settle(30)
+
+    # a CTRL write right behind the COMMIT stays in the shadow set
+    bench.write(p.addr_commit, 1, expect=(okay, 0))
+    bench.write(p.addr_ctrl, 1, expect=(okay, 0))
+    bench.settle(30)
+    bench.read_all({p.addr_ctrl: 1, p.addr_status: 2 | 254 << 8 | 14 << 16})
+    bench.program()
+    bench.settle(30)
+    bench.read_all({p.addr_status: 1 | 254 << 8 | 15 << 16})
+
+    # byte strobes and address bits 1:0 on CTRL
+    bench.write(p.addr_ctrl, 0xFFFFFFFE, strobe=0b1110, expect=(okay, 0))
+    bench.read_all({p.addr_ctrl: 1})
+    bench.write(p.addr_ctrl + 3, 0x00000002, strobe=0b0001, expect=(okay, 0))
+    bench.read_all({p.addr_ctrl + 1: 2})
+    bench.program()
+    bench.settle(30)
+
+    # full-scale outputs in both formats through a centre tap of -1.0
+    bench.program(coef=[0] * (p.unique_taps - 1) + [-32768], delay=2, fmt=1)
+    bench.traffic = saturating_traffic
+    bench.settle(100)
+    bench.program(direction=1, fmt=0)
+    bench.settle(60)
+    bench.program(coef=[32767] * p.unique_taps, fmt=1)
+    bench.settle(60)
+    bench.traffic = silence
+    bench.run(40)
+    return bench
+
+
+def eco_resets(params):
+    bench = TopBench(params, 302)
+    p = params
+    okay = p.okay
+    rng = bench.rng
+    bench.power_on()
+    bench.traffic = random_traffic(0.8)
+    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=5, direction=1, fmt=1)
+    bench.settle(40)
+
+    # a core reset alone keeps FMT, so the cleared datapath gives 0x8000 in every lane
+    bench.core_reset()
+    bench.settle(40)
+    bench.read_all({p.addr_ctrl: 2, p.addr_delay: 0, p.addr_status: 2})
+    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=9)
+    bench.settle(40)
+
+    # an AXI reset alone keeps FMT
+    bench.axi_reset()
+    bench.settle(4)
+    bench.read_all({p.addr_ctrl: 2, p.addr_status: 2 | 9 << 8 | 1 << 16})
+    bench.program(fmt=1)
+    bench.settle(40)
+
+    # a core reset while a change of FMT is on its way to the output
+    for fmt, offset in ((0, 2), (1, 9), (0, 13), (1, 14), (0, 15), (1, 20)):
+        bench.program(fmt=fmt, commit=False)
+        commit = bench.write(p.addr_commit, 1)
+        bench.run_until(lambda: commit.handshake is not None)
+        bench.run(offset)
+        bench.core_reset()
+        bench.settle(40)
+    bench.read_all({p.addr_ctrl: 2, p.addr_status: 2})
+
+    # both resets together clear FMT
+    bench.both_resets()
+    bench.settle(40)
+    bench.read_all({p.addr_ctrl: 0, p.addr_status: 0})
+    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), fmt=1)
+    bench.settle(40)
+
+    # resets two axi_clk cycles apart keep FMT, and resets that overlap by two cycles clear it
+    bench.align()
+    bench.core_reset()
+    bench.run(4)
+    bench.set_axi_reset(0)
+    bench.run(32)
+    bench.set_axi_reset(1)
+    bench.settle(40)
+    bench.read_all({p.addr_ctrl: 2, p.addr_status: 2})
+    bench.program(fmt=1)
+    bench.settle(20)
+    for core_first in (True, False):
+        bench.align()
+        if core_first:
+            bench.rst_n = 0
+            bench.run(28)
+            bench.set_axi_reset(0)
+        else:
+            bench.set_axi_reset(0)
+            bench.run(28)
+            bench.rst_n = 0
+        bench.run(4)
+        if core_first:
+            bench.rst_n = 1
+        else:
+            bench.set_axi_reset(1)
+        bench.run(28)
+        bench.rst_n = 1
+        bench.set_axi_reset(1)
+        bench.settle(40)
+        bench.read_all({p.addr_ctrl: 0, p.addr_status: 0})
+        bench.program(fmt=1)
+        bench.settle(20)
+    bench.traffic = silence
+    bench.run(40)
+    return bench
+
+
 # tile runs
 
 def tile_workload(params):
@@ -1102,6 +1240,11 @@
     "rounding": top_rounding,
 }
 
+ECO_RUNS = {
+    "format": eco_format,
+    "resets": eco_resets,
+}
+
 TILE_RUNS = {
     "workload": tile_workload,
     "impulse": tile_impulse,
@@ -1117,7 +1260,7 @@
     folder = Path(folder)
     folder.mkdir(parents=True, exist_ok=True)
     written = {}
-    for level, runs in (("nzc", TOP_RUNS), ("nzc_tile", TILE_RUNS)):
+    for level, runs in (("nzc", TOP_RUNS), ("nzc_eco", ECO_RUNS), ("nzc_tile", TILE_RUNS)):
         for name, build in runs.items():
             case = f"{level}_{name}"
             if names and case not in names:
diff -ruN a/model/nzc_model.py b/model/nzc_model.py
--- a/model/nzc_model.py
+++ b/model/nzc_model.py
@@ -23,6 +23,10 @@
 IDLE, WACC, RACC, WAIT, RESP = range(5)
 DEPTH = 256
 
+# stages from the commit edge to the output format register, and the sign bits that it inverts
+FORMAT_STAGES = 15
+OFFSET_BINARY = sum(0x8000 << 16 * lane for lane in range(8))
+
 
 # package parser
 
@@ -255,8 +259,14 @@
 class Registers:
     def __init__(self, params):
         self.params = params
+        self.clear_format()
         self.reset()
 
+    # FMT is cleared only with both resets, never by reset()
+    def clear_format(self):
+        self.shadow_fmt = 0
+        self.active_fmt = 0
+
     def reset(self):
         self.shadow_dir = 0
         self.shadow_delay = 0
@@ -272,14 +282,14 @@
         return None
 
     def status(self):
-        return self.active_dir | (self.active_delay << 8) | (self.commit_count << 16)
+        return self.active_dir | (self.active_fmt << 1) | (self.active_delay << 8) | (self.commit_count << 16)
 
     def read(self, addr):
         p = self.params
         offset = addr & 0xFFC
         values = {
             p.addr_id: p.id_value,
-            p.addr_ctrl: self.shadow_dir,
+            p.addr_ctrl: self.shadow_dir | (self.shadow_fmt << 1),
             p.addr_delay: self.shadow_delay,
             p.addr_commit: 0,
             p.addr_status: self.status(),
@@ -299,6 +309,7 @@
         if offset == p.addr_ctrl:
             if low:
                 self.shadow_dir = data & 1
+                self.shadow_fmt = data >> 1 & 1
             return p.okay, False, None
         if offset == p.addr_delay:
             if low:
@@ -318,6 +329,7 @@
 
     def commit(self):
         self.active_dir = self.shadow_dir
+        self.active_fmt = self.shadow_fmt
         self.active_delay = self.shadow_delay
         self.commit_count = (self.commit_count + 1) & 0xFFFF
 
@@ -441,13 +453,23 @@
         self.out_known = False
         self.out_valid_known = False
 
+        # output format, unknown until both resets have cleared FMT
+        self.format_line = [0] * FORMAT_STAGES
+        self.out_format = 0
+        self.format_known = False
+
     @property
     def core_reset(self):
         return None if self.sync[1] is None else not self.sync[1]
 
+    @property
+    def axi_reset(self):
+        return None if self.axi.sync[1] is None else not self.axi.sync[1]
+
     def outputs(self):
-        known = self.settled and self.out_known and self.out_valid_known
-        result = dict(out_data=join_word(self.out_data), out_valid=self.out_valid, out_known=known,
+        known = self.settled and self.out_known and self.out_valid_known and self.format_known
+        out_data = join_word(self.out_data) ^ (OFFSET_BINARY if self.out_format else 0)
+        result = dict(out_data=out_data, out_valid=self.out_valid, out_known=known,
                       axi_known=self.axi.known)
         result.update(self.axi.outputs())
         return result
@@ -456,6 +478,7 @@
              wstrb=0, bready=0, arvalid=0, araddr=0, rready=0):
         p = self.params
         reset = self.core_reset
+        format_clear = reset is True and self.axi_reset is True
 
         # outputs are compared from the first cycle out of the first reset
         if reset is False and self.core_known:
@@ -478,6 +501,12 @@
         feed_words_now, feed_valid, feed_known = self.feed
         self.valid_line = [(feed_valid, feed_known)] + self.valid_line[:-1]
 
+        # output format, from the active FMT in every cycle of a core reset
+        if format_clear:
+            self.out_format = 0
+        elif reset or self.format_line[-1]:
+            self.out_format = self.regs.active_fmt
+
         # feeders and mixer
         mixer_word, mixer_valid, mixer_known = self.mixer
         previous_word, previous_known = self.mixer_previous
@@ -543,6 +572,9 @@
         if reset is None:
             pass
         elif reset:
+            if format_clear:
+                self.regs.clear_format()
+                self.format_known = True
             self.regs.reset()
             self.ack = 0
             self.commit_due = None
@@ -561,6 +593,9 @@
                 self.core_resp, self.core_rdata = response, 0
                 if coef_write is not None:
                     bus_write = (1, coef_write[0], coef_write[1] & 0xFFFF)
+                # The active FMT is loaded here. A core reset before the acknowledgement answers
+                # the COMMIT with SLVERR and clears the rest of the set, but keeps this FMT, as the
+                # RTL of ECO 1 does.
                 if commit:
                     self.regs.commit()
                     commit_now = 1
@@ -568,6 +603,8 @@
                 else:
                     self.ack = 1
             else:
+                if not self.format_known and self.axi.req_addr & 0xFFC in (p.addr_ctrl, p.addr_status):
+                    raise RuntimeError("CTRL or STATUS is read before both resets have cleared FMT")
                 self.core_resp, self.core_rdata = self.regs.read(self.axi.req_addr)
                 self.ack = 1
         elif not request and self.ack:
@@ -577,6 +614,7 @@
         self.tile_reset = reset
         self.coef_bus = [bus_write, self.coef_bus[0]]
         self.commit_line = [commit_now] + self.commit_line[:-1]
+        self.format_line = [0] * FORMAT_STAGES if reset else [commit_now] + self.format_line[:-1]
 
         # AXI side, at the axi_clk edge that ends every odd cycle
         if self.cycle % 2 == 1:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,8 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from gen_vectors import (CASES, TILE_RUNS, TOP_RUNS, TileBench, TopBench, generate, random_traffic,  # noqa: E402
-                         random_word)
+from gen_vectors import (CASES, ECO_RUNS, TILE_RUNS, TOP_RUNS, TileBench, TopBench, generate,  # noqa: E402
+                         random_traffic, random_word)
 from nzc_model import Registers, mix_word, read_package, round_half_up, saturate  # noqa: E402
 
 PARAMS = read_package()
@@ -24,6 +24,9 @@
     return sum((int(field) & 0xFFFF) << (16 * lane) for lane, field in enumerate(fields))
 
 
+SIGN_BITS = pack([-32768] * 8)
+
+
 def sat16(values):
     return np.clip(values, -32768, 32767)
 
@@ -106,12 +109,21 @@
     return out_data, out_valid
 
 
+def expected_format(cycles, formats):
+    """FMT per cycle for a run with no reset after power-up; formats maps the commit edge's cycle to FMT"""
+    fmt = np.zeros(cycles, dtype=np.int64)
+    for cycle, value in sorted(formats.items()):
+        fmt[cycle + 16:] = value
+    return fmt
+
+
 class Recorder(TopBench):
     def __init__(self, seed):
         super().__init__(PARAMS, seed)
         self.inputs = []
         self.outputs = []
         self.commits = {}
+        self.formats = {}
 
     def step(self):
         out = super().step()
@@ -119,14 +131,15 @@
         self.outputs.append(out)
         return out
 
-    def commit(self, delay, direction, coef):
+    def commit(self, delay, direction, coef, fmt=0):
         # entries that a test leaves out keep their reset value of 0
         coef = list(coef) + [0] * (PARAMS.unique_taps - len(coef))
-        self.program(coef=coef, delay=delay, direction=direction, commit=False)
+        self.program(coef=coef, delay=delay, direction=direction, fmt=fmt, commit=False)
         self.settle()
         transfer = self.write(PARAMS.addr_commit, 1)
         self.run_until(lambda: transfer.handshake is not None)
         self.commits[transfer.handshake] = (delay, direction, list(coef))
+        self.formats[transfer.handshake] = fmt
         return transfer
 
     def compare(self):
@@ -134,13 +147,15 @@
         in_valid = np.array([entry[1] for entry in self.inputs])
         in_data = [entry[2] for entry in self.inputs]
         out_data, out_valid = expected_top(rst_n, in_valid, in_data, self.commits)
+        fmt = expected_format(len(rst_n), self.formats)
         checked = 0
         for cycle, out in enumerate(self.outputs):
             if not out["out_known"]:
                 continue
             checked += 1
             assert out["out_valid"] == out_valid[cycle], f"out_valid in cycle {cycle}"
-            assert out["out_data"] == pack(out_data[cycle]), f"out_data in cycle {cycle}"
+            assert out["out_data"] == pack(out_data[cycle]) ^ (SIGN_BITS if fmt[cycle] else 0), \
+                f"out_data in cycle {cycle}"
         return checked
 
 
@@ -265,7 +280,7 @@
 
 def test_package_values():
     assert PARAMS.taps in range(15, 24, 2) and PARAMS.unique_taps == (PARAMS.taps + 1) // 2
-    assert PARAMS.id_value == 0x4E5A0100 | PARAMS.taps
+    assert PARAMS.id_value == 0x4E5A0200 | PARAMS.taps
     assert PARAMS.commit_ack_cycles == 10
 
 
@@ -274,13 +289,13 @@
 def test_register_map():
     regs = Registers(PARAMS)
     okay, slverr = PARAMS.okay, PARAMS.slverr
-    assert regs.read(0x000) == (okay, 0x4E5A0100 | PARAMS.taps)
+    assert regs.read(0x000) == (okay, 0x4E5A0200 | PARAMS.taps)
     assert regs.write(0x000, 0, 0xF)[0] == slverr
     assert regs.write(0x010, 0, 0xF)[0] == slverr
     assert regs.write(0x004, 0xFFFFFFFF, 0xE) == (okay, False, None)
     assert regs.read(0x004) == (okay, 0)
     regs.write(0x004, 0xFFFFFFFF, 0x1)
-    assert regs.read(0x007) == (okay, 1)
+    assert regs.read(0x007) == (okay, 3)
     regs.write(0x008, 0x1234, 0xF)
     assert regs.read(0x008) == (okay, 0x34)
     assert regs.write(0x00C, 0, 0xF) == (okay, False, None)
@@ -288,7 +303,7 @@
     assert regs.write(0x00C, 1, 0x1) == (okay, True, None)
     assert regs.read(0x00C) == (okay, 0)
     regs.commit()
-    assert regs.read(0x010) == (okay, 1 | 0x34 << 8 | 1 << 16)
+    assert regs.read(0x010) == (okay, 3 | 0x34 << 8 | 1 << 16)
     assert regs.write(0x104, 0xBEEF, 0x2) == (okay, False, (1, -0x4200))
     assert regs.read(0x104) == (okay, 0xBE00)
     regs.write(0x104, 0xBEEF, 0x1)
@@ -355,11 +370,199 @@
     assert all(out["bvalid"] == 0 for out in bench.outputs[fall + 6:])
 
 
+# output format
+
+def test_format_random_commits():
+    bench = Recorder(21)
+    rng = bench.rng
+    bench.power_on()
+    bench.traffic = mixed_traffic
+    for _ in range(8):
+        delay = int(rng.choice([0, 1, 2, 255, int(rng.integers(3, 40))]))
+        coef = [int(value) for value in rng.integers(-12000, 12000, PARAMS.unique_taps)]
+        bench.commit(delay, int(rng.integers(0, 2)), coef, fmt=int(rng.integers(0, 2)))
+        bench.run(int(rng.integers(20, 80)))
+    bench.settle(80)
+    assert set(bench.formats.values()) == {0, 1}
+    checked = bench.compare()
+    assert checked > 0.9 * len(bench.outputs)
+
+
+@pytest.mark.parametrize("delay", [0, 1, 37, 255])
+def test_format_first_word(delay):
+    bench = Recorder(22)
+    bench.power_on()
+    bench.traffic = lambda bench, cycle: (1, random_word(bench.rng))
+    bench.commit(delay, 0, [1000 * (index + 1) for index in range(PARAMS.unique_taps)])
+    bench.run(300)
+    transfer = bench.commit(delay, 1, [-700 * (index + 1) for index in range(PARAMS.unique_taps)], fmt=1)
+    bench.run(40)
+    assert bench.compare() > 0.9 * len(bench.outputs)
+
+    # the word in c + 16 is the first with the new coefficients and the first in offset binary
+    commit = transfer.handshake
+    rst_n = np.array([entry[0] for entry in bench.inputs])
+    in_valid = np.array([entry[1] for entry in bench.inputs])
+    in_data = [entry[2] for entry in bench.inputs]
+    without = {cycle: value for cycle, value in bench.commits.items() if cycle != commit}
+    old_words, _ = expected_top(rst_n, in_valid, in_data, without)
+    new_words, _ = expected_top(rst_n, in_valid, in_data, bench.commits)
+    changed = [cycle for cycle in range(commit, len(rst_n)) if (old_words[cycle] != new_words[cycle]).any()]
+    assert changed[0] == commit + 16
+    assert bench.outputs[commit + 15]["out_data"] == pack(new_words[commit + 15])
+    assert bench.outputs[commit + 16]["out_data"] == pack(new_words[commit + 16]) ^ SIGN_BITS
+
+    # the earliest write response comes one axi_clk cycle ahead of that word
+    assert transfer.response_cycle == commit + 14
+
+
+def test_format_back_to_back():
+    bench = Recorder(23)
+    bench.power_on()
+    bench.traffic = random_traffic(0.9)
+    bench.commit(4, 1, [2000] * PARAMS.unique_taps)
+    okay = (PARAMS.okay, 0)
+    transfers = []
+    for fmt in (1, 0, 1, 1, 0):
+        bench.write(PARAMS.addr_ctrl, fmt << 1 | 1, expect=okay)
+        transfers.append((bench.write(PARAMS.addr_commit, 1, expect=okay), fmt))
+    transfers += [(bench.write(PARAMS.addr_commit, 1, expect=okay), 0) for _ in range(2)]
+    bench.settle(40)
+    for transfer, fmt in transfers:
+        bench.commits[transfer.handshake] = (4, 1, [2000] * PARAMS.unique_taps)
+        bench.formats[transfer.handshake] = fmt
+    commits = sorted(transfer.handshake for transfer, _ in transfers)
+    assert min(later - earlier for earlier, later in zip(commits, commits[1:])) >= 18
+    assert bench.compare() > 0.9 * len(bench.outputs)
+
+
+def test_format_registers():
+    bench = TopBench(PARAMS, 24)
+    okay = PARAMS.okay
+    bench.power_on()
+    bench.read_all({PARAMS.addr_id: 0x4E5A0200 | PARAMS.taps, PARAMS.addr_ctrl: 0, PARAMS.addr_status: 0})
+    bench.write(PARAMS.addr_ctrl, 2, expect=(okay, 0))
+    bench.read_all({PARAMS.addr_ctrl: 2, PARAMS.addr_status: 0})
+
+    # a CTRL write right behind the COMMIT does not join it
+    bench.write(PARAMS.addr_commit, 1, expect=(okay, 0))
+    bench.write(PARAMS.addr_ctrl, 1, expect=(okay, 0))
+    bench.read_all({PARAMS.addr_ctrl: 1, PARAMS.addr_status: 2 | 1 << 16})
+    bench.write(PARAMS.addr_ctrl, 0xFFFFFFFF, strobe=0b1110, expect=(okay, 0))
+    bench.read_all({PARAMS.addr_ctrl: 1})
+    bench.write(PARAMS.addr_commit, 1, expect=(okay, 0))
+    bench.read_all({PARAMS.addr_status: 1 | 2 << 16})
+
+
+def format_run(seed):
+    bench = Recorder(seed)
+    bench.power_on()
+    bench.traffic = random_traffic(0.8)
+    bench.commit(3, 1, [1500] * PARAMS.unique_taps, fmt=1)
+    bench.run(40)
+    return bench
+
+
+def settled_outputs(bench, start):
+    return [out["out_data"] for out in bench.outputs[start:] if out["out_known"]]
+
+
+def test_format_core_reset_keeps():
+    bench = format_run(25)
+    bench.traffic = random_traffic(0.0)
+    bench.core_reset()
+    bench.run(40)
+    assert set(settled_outputs(bench, bench.cycle - 20)) == {SIGN_BITS}
+    bench.read_all({PARAMS.addr_ctrl: 2, PARAMS.addr_status: 2})
+
+
+def test_format_axi_reset_keeps():
+    bench = format_run(26)
+    bench.axi_reset()
+    bench.settle(10)
+    bench.read_all({PARAMS.addr_ctrl: 3, PARAMS.addr_status: 3 | 3 << 8 | 1 << 16})
+    assert bench.model.out_format == 1
+    assert bench.compare() > 150
+
+
+def test_format_both_resets_clear():
+    bench = format_run(27)
+    bench.traffic = random_traffic(0.0)
+    bench.both_resets()
+    bench.run(40)
+    assert set(settled_outputs(bench, bench.cycle - 20)) == {0}
+    bench.read_all({PARAMS.addr_ctrl: 0, PARAMS.addr_status: 0})
+
+
+# Pins low together for two axi_clk cycles clear FMT. Each reset alone keeps it when the other
+# pin is high from two axi_clk cycles before it falls until two after it rises.
+@pytest.mark.parametrize("core_fall, axi_fall, cleared", [(0, 28, True), (28, 0, True), (0, 36, False),
+                                                          (36, 0, False)])
+def test_format_reset_overlap(core_fall, axi_fall, cleared):
+    bench = format_run(28)
+    bench.settle()
+    bench.align()
+    for cycle in range(max(core_fall, axi_fall) + 40):
+        bench.rst_n = int(not core_fall <= cycle < core_fall + 32)
+        if cycle % 2 == 0:
+            bench.set_axi_reset(int(not axi_fall <= cycle < axi_fall + 32))
+        bench.step()
+    fmt = 0 if cleared else 1
+    assert bench.model.out_format == fmt
+    bench.read_all({PARAMS.addr_ctrl: 2 * fmt, PARAMS.addr_status: 2 * fmt})
+
+
+# A core reset from the commit edge to the acknowledgement answers the COMMIT with SLVERR and
+# keeps its FMT (known defect of ECO 1). Offset is the cycle of the first low rst_n, counted
+# from the cycle that begins with the write handshake.
+@pytest.mark.parametrize("offset", range(-4, 15))
+def test_format_commit_caught_by_core_reset(offset):
+    bench = TopBench(PARAMS, 30)
+    okay, slverr = PARAMS.okay, PARAMS.slverr
+    bench.power_on()
+    bench.traffic = random_traffic(0.9)
+    bench.program(coef=[1500] * PARAMS.unique_taps, delay=3, direction=1, fmt=0)
+    bench.write(PARAMS.addr_ctrl, 3, expect=(okay, 0))
+    bench.settle(20)
+    bench.align()
+    start = bench.cycle
+    commit = bench.write(PARAMS.addr_commit, 1, start=start)
+    bench.run(4 + offset)
+    bench.rst_n = 0
+    formats = []
+    for _ in range(32):
+        bench.step()
+        formats.append(bench.model.out_format)
+    bench.rst_n = 1
+    bench.settle(4)
+    assert commit.handshake == start + 4
+    assert commit.response == ((okay if offset >= 10 else slverr), 0)
+    fmt = int(offset >= -1)
+    bench.read_all({PARAMS.addr_status: 2 * fmt, PARAMS.addr_ctrl: 2})
+    assert formats[2:] == [fmt] * 30
+
+
+def test_format_unknown_without_power_up():
+    bench = TopBench(PARAMS, 29)
+    bench.set_axi_reset(1)
+    bench.core_reset()
+    bench.set_axi_reset(0)
+    bench.run(32)
+    bench.set_axi_reset(1)
+    bench.run(40)
+    assert not bench.model.format_known
+    assert not bench.model.outputs()["out_known"]
+    bench.read(PARAMS.addr_status)
+    with pytest.raises(RuntimeError, match="FMT"):
+        bench.settle()
+
+
 # vector files
 
 def test_vectors_current(tmp_path):
     written = generate(tmp_path)
-    expected = {f"nzc_{name}" for name in TOP_RUNS} | {f"nzc_tile_{name}" for name in TILE_RUNS}
+    expected = {f"nzc_{name}" for name in TOP_RUNS} | {f"nzc_eco_{name}" for name in ECO_RUNS}
+    expected |= {f"nzc_tile_{name}" for name in TILE_RUNS}
     assert set(written) == expected
     for case in sorted(expected):
         committed = CASES / f"{case}.hex"
@@ -367,7 +570,8 @@
         assert committed.read_bytes() == (tmp_path / f"{case}.hex").read_bytes(), f"{case} is stale"
 
 
-@pytest.mark.parametrize("case", [f"nzc_{name}" for name in TOP_RUNS] + [f"nzc_tile_{name}" for name in TILE_RUNS])
+@pytest.mark.parametrize("case", [f"nzc_{name}" for name in TOP_RUNS] + [f"nzc_eco_{name}" for name in ECO_RUNS]
+                         + [f"nzc_tile_{name}" for name in TILE_RUNS])
 def test_vector_format(case):
     lines = (CASES / f"{case}.hex").read_text().splitlines()
     digits = 42 if case.startswith("nzc_tile_") else 96
diff -ruN a/rtl/nzc.sv b/rtl/nzc.sv
--- a/rtl/nzc.sv
+++ b/rtl/nzc.sv
@@ -55,6 +55,12 @@
     .rst_sync_n (axi_reset_n)
   );
 
+  // Both synchronized resets at one edge, as at power-up, are the only clear of the output
+  // format. axi_reset_n is a register on axi_clk, which is timed with clk, so no synchronizer.
+  logic format_clear;
+
+  assign format_clear = !core_rst_n && !axi_reset_n;
+
   // register access
   logic        req;
   logic        req_write;
@@ -99,6 +105,7 @@
 
   logic [7:0]  active_delay;
   logic        active_dir;
+  logic        active_fmt;
   logic        commit_marker;
   logic        coef_wr_en;
   logic [3:0]  coef_wr_addr;
@@ -107,6 +114,7 @@
   nzc_regs u_regs (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .format_clear  (format_clear),
     .scan_en       (scan_en),
     .req           (req),
     .req_write     (req_write),
@@ -118,6 +126,7 @@
     .ack_rdata     (ack_rdata),
     .active_delay  (active_delay),
     .active_dir    (active_dir),
+    .active_fmt    (active_fmt),
     .commit_marker (commit_marker),
     .coef_wr_en    (coef_wr_en),
     .coef_wr_addr  (coef_wr_addr),
@@ -320,10 +329,11 @@
   assign scan_out[SCAN_CHAINS-1:LANES*TILE_SCAN_CHAINS] = '0;
 
   // output register and valid pipeline
-  logic [12:1] valid_stage;
+  logic [12:1]          valid_stage;
+  logic [WORD_BITS-1:0] out_word;
 
   always_ff @(posedge clk) begin
-    out_data <= lane_data;
+    out_word <= lane_data;
   end
 
   always_ff @(posedge clk) begin
@@ -336,4 +346,28 @@
     end
   end
 
+  // output format, switched for the first output word of the new coefficients
+  logic [8:1] format_stage;
+  logic       out_format;
+
+  // The chain has no reset of its own. commit_stage[4] is low in a core reset, so the
+  // 32-cycle minimum reset empties it.
+  always_ff @(posedge clk) begin
+    format_stage <= {format_stage[7:1], commit_stage[4]};
+  end
+
+  // A core reset drops a commit in flight but not the active FMT, so the output takes the
+  // active FMT in every cycle of a core reset to stay in step with it.
+  always_ff @(posedge clk) begin
+    if (format_clear) begin
+      out_format <= 1'b0;
+    end else if (!core_rst_n || format_stage[8]) begin
+      out_format <= active_fmt;
+    end
+  end
+
+  // The sign bits are inverted behind the output register, because the lane paths into it
+  // have about 17 ps of slack and the output ports about 300 ps.
+  assign out_data = out_word ^ {LANES{out_format, 15'd0}};
+
 endmodule
diff -ruN a/rtl/nzc_pkg.sv b/rtl/nzc_pkg.sv
--- a/rtl/nzc_pkg.sv
+++ b/rtl/nzc_pkg.sv
@@ -36,7 +36,7 @@
   localparam logic [11:0] ADDR_COEF = 12'h100;
 
   localparam logic [15:0] ID_MAGIC = 16'h4E5A;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   // cycles from the commit edge to the COMMIT acknowledgement
   localparam int COMMIT_ACK_CYCLES = 10;
diff -ruN a/rtl/nzc_regs.sv b/rtl/nzc_regs.sv
--- a/rtl/nzc_regs.sv
+++ b/rtl/nzc_regs.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        format_clear,
   input  logic        scan_en,
   input  logic        req,
   input  logic        req_write,
@@ -14,6 +15,7 @@
   output logic [31:0] ack_rdata,
   output logic [7:0]  active_delay,
   output logic        active_dir,
+  output logic        active_fmt,
   output logic        commit_marker,
   output logic        coef_wr_en,
   output logic [3:0]  coef_wr_addr,
@@ -62,6 +64,7 @@
   // shadow settings
   logic       shadow_clk;
   logic       shadow_dir;
+  logic       shadow_fmt;
   logic [7:0] shadow_delay;
 
   nzc_clock_gate u_shadow_gate (
@@ -83,6 +86,15 @@
     end
   end
 
+  // FMT clears only when both domains are in reset, and holds through a reset of one
+  always_ff @(posedge shadow_clk) begin
+    if (format_clear) begin
+      shadow_fmt <= 1'b0;
+    end else if (rst_n && hit_ctrl) begin
+      shadow_fmt <= req_wdata[1];
+    end
+  end
+
   // coefficient read-back copy, one gate per byte
   logic [UNIQUE_TAPS-1:0][1:0][7:0] coef_copy;
 
@@ -133,6 +145,14 @@
     end
   end
 
+  always_ff @(posedge active_clk) begin
+    if (format_clear) begin
+      active_fmt <= 1'b0;
+    end else if (rst_n) begin
+      active_fmt <= shadow_fmt;
+    end
+  end
+
   // commit marker and acknowledgement delay
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -166,11 +186,11 @@
     if (hit_id) begin
       read_value = {ID_MAGIC, ID_VERSION, 8'(TAPS)};
     end else if (hit_ctrl) begin
-      read_value[0] = shadow_dir;
+      read_value[1:0] = {shadow_fmt, shadow_dir};
     end else if (hit_delay) begin
       read_value[7:0] = shadow_delay;
     end else if (hit_status) begin
-      read_value = {commit_count, active_delay, 7'd0, active_dir};
+      read_value = {commit_count, active_delay, 6'd0, active_fmt, active_dir};
     end else if (hit_coef) begin
       read_value[15:0] = coef_copy[coef_index];
     end
