diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -249,6 +249,7 @@
         self.traffic = silence
         self.previous_rst_n = 0
         self.applied = None
+        self.zero_words = {}
 
     def set_axi_reset(self, value):
         assert self.cycle % 2 == 0, "axi_rst_n changes only at axi_clk edges"
@@ -354,8 +355,18 @@
             self.read(addr, expect=(self.params.okay, value))
         self.settle()
 
+    def expect_zero(self, first, last, fmt):
+        # out_data must be zero in every lane, 0x8000 in offset binary, in cycles first to last
+        assert first <= last
+        for cycle in range(first, last + 1):
+            self.zero_words[cycle] = fmt
+
     def text(self):
-        return case_text(self.lines, 96)
+        # zero-word requests in bits 370 and 369
+        lines = list(self.lines)
+        for cycle, fmt in self.zero_words.items():
+            lines[cycle] = f"{int(lines[cycle], 16) | 1 << 370 | fmt << 369:096x}\n"
+        return case_text(lines, 96)
 
 
 def silence(bench, cycle):
@@ -892,138 +903,425 @@
 
 # output format runs
 
-def eco_format(params):
-    bench = TopBench(params, 301)
+# ID of release 1.2, with TAPS in bits 7:0
+RELEASE_1_2_ID = 0x4E5A0200
+
+
+def sparse_coefficients(rng, params, count=3, limit=12000):
+    coef = [0] * params.unique_taps
+    for index in rng.choice(params.unique_taps, count, replace=False):
+        coef[int(index)] = int(rng.integers(-limit, limit))
+    return coef
+
+
+def reprogram(bench, old, new, delay, direction, fmt):
+    # only the entries that change are written, to keep the runs short
+    p = bench.params
+    for index, (before, after) in enumerate(zip(old, new)):
+        if before != after:
+            bench.write(p.coef_addr(index), after & 0xFFFF, expect=(p.okay, 0))
+    return bench.program(delay=delay, direction=direction, fmt=fmt)
+
+
+def quiet(bench, cycles, delay, fmt):
+    # Output u depends on the words presented in cycles u - 22 - D to u - 16 - D, so a
+    # silence from s to e gives zeros from s + 22 + D to e + 16 + D, checked here with one
+    # cycle of margin at both ends.
+    traffic = bench.traffic
+    bench.traffic = silence
+    first = bench.cycle
+    bench.run(cycles)
+    bench.traffic = traffic
+    bench.run(delay + 16)
+    bench.expect_zero(first + 23 + delay, first + cycles + 14 + delay, fmt)
+
+
+def eco_traffic(params):
+    bench = TopBench(params, 311)
     p = params
-    okay = p.okay
     rng = bench.rng
     bench.power_on()
-    bench.read_all({p.addr_id: p.id_value, p.addr_ctrl: 0, p.addr_status: 0})
-
-    # offset binary from the commit on, and back, at delays from 0 to 255
-    bench.traffic = steady
-    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=37, direction=1, fmt=1)
-    bench.settle(40)
-    bench.read_all({p.addr_ctrl: 3, p.addr_status: 3 | 37 << 8 | 1 << 16})
-    for delay, direction, fmt in ((0, 0, 0), (0, 1, 1), (1, 0, 0), (255, 1, 1), (2, 0, 0), (254, 0, 1)):
-        bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=delay, direction=direction,
-                      fmt=fmt)
-        bench.settle(30)
-
-    # back-to-back commits, with and without a change of FMT between them
-    for fmt in (0, 1, 0, 1):
-        bench.write(p.addr_ctrl, fmt << 1, expect=(okay, 0))
-        bench.write(p.addr_commit, 1, expect=(okay, 0))
-    bench.write(p.addr_commit, 1, expect=(okay, 0))
-    bench.write(p.addr_commit, 1, expect=(okay, 0))
-    bench.settle(30)
+    bench.traffic = random_traffic(0.7)
 
-    # a CTRL write right behind the COMMIT stays in the shadow set
-    bench.write(p.addr_commit, 1, expect=(okay, 0))
-    bench.write(p.addr_ctrl, 1, expect=(okay, 0))
-    bench.settle(30)
-    bench.read_all({p.addr_ctrl: 1, p.addr_status: 2 | 254 << 8 | 14 << 16})
-    bench.program()
-    bench.settle(30)
-    bench.read_all({p.addr_status: 1 | 254 << 8 | 15 << 16})
+    # one coefficient set in both formats
+    current = random_coefficients(rng, p.unique_taps, 8000)
+    bench.program(coef=current, delay=37, direction=1, fmt=0)
+    bench.settle(60)
+    quiet(bench, 30, 37, 0)
+    bench.program(direction=1, fmt=1)
+    bench.settle(60)
+    quiet(bench, 30, 37, 1)
 
-    # byte strobes and address bits 1:0 on CTRL
-    bench.write(p.addr_ctrl, 0xFFFFFFFE, strobe=0b1110, expect=(okay, 0))
-    bench.read_all({p.addr_ctrl: 1})
-    bench.write(p.addr_ctrl + 3, 0x00000002, strobe=0b0001, expect=(okay, 0))
-    bench.read_all({p.addr_ctrl + 1: 2})
-    bench.program()
-    bench.settle(30)
+    # delays, directions and formats in turn
+    for delay, direction, fmt in ((0, 0, 1), (0, 1, 0), (255, 0, 1), (1, 1, 0), (2, 0, 1)):
+        coef = sparse_coefficients(rng, p, 4)
+        reprogram(bench, current, coef, delay, direction, fmt)
+        current = coef
+        bench.settle(40)
+        quiet(bench, 24, delay, fmt)
 
-    # full-scale outputs in both formats through a centre tap of -1.0
-    bench.program(coef=[0] * (p.unique_taps - 1) + [-32768], delay=2, fmt=1)
+    # full scale in both formats, where offset binary gives 0x0000 and 0xFFFF
+    bench.program(coef=[0] * (p.unique_taps - 1) + [-32768], delay=2, direction=0, fmt=1)
     bench.traffic = saturating_traffic
-    bench.settle(100)
+    bench.settle(80)
     bench.program(direction=1, fmt=0)
     bench.settle(60)
-    bench.program(coef=[32767] * p.unique_taps, fmt=1)
+    bench.program(coef=[32767] * p.unique_taps, direction=1, fmt=1)
     bench.settle(60)
+    quiet(bench, 24, 2, 1)
     bench.traffic = silence
-    bench.run(40)
+    bench.run(20)
     return bench
 
 
-def eco_resets(params):
-    bench = TopBench(params, 302)
+def eco_commit(params):
+    bench = TopBench(params, 312)
     p = params
-    okay = p.okay
+    okay = (p.okay, 0)
     rng = bench.rng
     bench.power_on()
-    bench.traffic = random_traffic(0.8)
-    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=5, direction=1, fmt=1)
+    bench.traffic = steady
+    current = sparse_coefficients(rng, p)
+    bench.program(coef=current, delay=5, direction=0, fmt=0)
     bench.settle(40)
 
-    # a core reset alone keeps FMT, so the cleared datapath gives 0x8000 in every lane
-    bench.core_reset()
+    # Commits change FMT and the coefficients together, every other one to all zeros. From
+    # W on a zero set gives zero words, so out_data must read zeros in the new format from
+    # c + 16 of that commit to c + 15 of the next, which pins both edges of the format.
+    zero = [0] * p.unique_taps
+    steps = [(zero, 0, 1, 1), (sparse_coefficients(rng, p), 255, 0, 0), (sparse_coefficients(rng, p), 1, 1, 1),
+             (zero, 37, 0, 0), (sparse_coefficients(rng, p), 2, 1, 1)]
+    commits = []
+    for coef, delay, direction, fmt in steps:
+        commits.append((reprogram(bench, current, coef, delay, direction, fmt), coef, fmt))
+        current = coef
+        bench.settle(40)
+
+    # FMT alone, then the coefficients alone
+    bench.program(delay=2, direction=1, fmt=0)
     bench.settle(40)
-    bench.read_all({p.addr_ctrl: 2, p.addr_delay: 0, p.addr_status: 2})
-    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=9)
+    coef = sparse_coefficients(rng, p)
+    commits.append((reprogram(bench, current, coef, 2, 1, 0), coef, 0))
     bench.settle(40)
 
-    # an AXI reset alone keeps FMT
-    bench.axi_reset()
-    bench.settle(4)
-    bench.read_all({p.addr_ctrl: 2, p.addr_status: 2 | 9 << 8 | 1 << 16})
-    bench.program(fmt=1)
+    # back-to-back commits, FMT toggled by a CTRL write between some of them
+    for fmt in (1, 0):
+        bench.write(p.addr_ctrl, 1 | fmt << 1, expect=okay)
+        bench.write(p.addr_commit, 1, expect=okay)
+    bench.write(p.addr_commit, 1, expect=okay)
+    bench.write(p.addr_ctrl, 3, expect=okay)
+    bench.write(p.addr_commit, 1, expect=okay)
+    bench.settle(40)
+    quiet(bench, 24, 2, 1)
+    bench.traffic = silence
+    bench.run(20)
+
+    for (commit, coef, fmt), (following, _, _) in zip(commits, commits[1:]):
+        if not any(coef):
+            bench.expect_zero(commit.handshake + 16, following.handshake + 15, fmt)
+    return bench
+
+
+def eco_registers(params):
+    bench = TopBench(params, 313)
+    p = params
+    okay, slverr = (p.okay, 0), (p.slverr, 0)
+    identity = RELEASE_1_2_ID | p.taps
+    rng = bench.rng
+    bench.power_on()
+    bench.traffic = random_traffic(0.6)
+    bench.read_all({p.addr_id: identity, p.addr_ctrl: 0, p.addr_status: 0})
+
+    # FMT in CTRL at once, in STATUS and on out_data only after the COMMIT
+    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=4, direction=1, fmt=0)
+    bench.settle(10)
+    bench.write(p.addr_ctrl, 0xFFFFFFFE, expect=okay)
+    bench.read_all({p.addr_ctrl: 2, p.addr_status: 1 | 4 << 8 | 1 << 16})
+    quiet(bench, 24, 4, 0)
+    bench.write(p.addr_commit, 1, expect=okay)
+    bench.read_all({p.addr_ctrl: 2, p.addr_status: 2 | 4 << 8 | 2 << 16})
+    quiet(bench, 24, 4, 1)
+
+    # byte strobes and address bits 1:0
+    bench.write(p.addr_ctrl, 0x00000001, strobe=0b1110, expect=okay)
+    bench.read_all({p.addr_ctrl: 2})
+    bench.write(p.addr_ctrl + 3, 0x00000003, strobe=0b0001, expect=okay)
+    bench.read_all({p.addr_ctrl + 1: 3, p.addr_ctrl + 2: 3})
+    bench.write(p.addr_ctrl, 0x00000200, strobe=0b0010, expect=okay)
+    bench.read_all({p.addr_ctrl: 3})
+
+    # a COMMIT with bit 0 clear or WSTRB[0] low, and writes to ID and STATUS, load nothing
+    bench.write(p.addr_commit, 0xFFFFFFFE, expect=okay)
+    bench.write(p.addr_commit, 1, strobe=0b1110, expect=okay)
+    bench.write(p.addr_status, 0xFFFFFFFF, expect=slverr)
+    bench.write(p.addr_id, 0, expect=slverr)
+    bench.read_all({p.addr_id: identity, p.addr_status: 2 | 4 << 8 | 2 << 16})
+
+    # a CTRL write right after the COMMIT stays in the shadow set
+    bench.write(p.addr_commit, 1, expect=okay)
+    bench.write(p.addr_ctrl, 0, expect=okay)
+    bench.read_all({p.addr_ctrl: 0, p.addr_status: 3 | 4 << 8 | 3 << 16})
+    quiet(bench, 24, 4, 1)
+    bench.write(p.addr_commit, 1, expect=okay)
+    bench.read_all({p.addr_ctrl: 0, p.addr_status: 4 << 8 | 4 << 16})
+    quiet(bench, 24, 4, 0)
+    bench.traffic = silence
+    bench.run(20)
+    return bench
+
+
+def eco_core_reset(params):
+    bench = TopBench(params, 314)
+    p = params
+    okay, slverr = p.okay, p.slverr
+    rng = bench.rng
+    bench.power_on()
+    bench.traffic = random_traffic(0.9)
+    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=6, direction=1, fmt=1)
+    bench.settle(60)
+
+    # A minimum core reset in traffic clears the coefficients, so out_data stays at zero in
+    # offset binary from the end of the reset up to the next commit's word W.
+    bench.core_reset(32)
+    rise = bench.cycle
+    start = bench.first_accepting_cycle(rise)
+    first = bench.read(p.addr_ctrl, start=start, expect=(okay, 2))
+    bench.read_all({p.addr_status: 2, p.addr_delay: 0})
+    assert first.handshake == start + 4
+    bench.run(20)
+    current = sparse_coefficients(rng, p)
+    commit = reprogram(bench, [0] * p.unique_taps, current, 3, 0, 1)
     bench.settle(40)
+    bench.expect_zero(rise, commit.handshake + 15, 1)
 
-    # a core reset while a change of FMT is on its way to the output
-    for fmt, offset in ((0, 2), (1, 9), (0, 13), (1, 14), (0, 15), (1, 20)):
-        bench.program(fmt=fmt, commit=False)
+    # A core reset behind a COMMIT that changes FMT clears the other settings of that commit
+    # and keeps its FMT. From offset 13 on the reset meets or follows the format load.
+    for fmt, offset, response in ((0, 2, slverr), (1, 9, None), (0, 13, None), (1, 14, None)):
+        bench.program(fmt=fmt, direction=1, commit=False)
+        bench.settle()
         commit = bench.write(p.addr_commit, 1)
         bench.run_until(lambda: commit.handshake is not None)
         bench.run(offset)
-        bench.core_reset()
+        bench.core_reset(32)
+        rise = bench.cycle
+        start = bench.first_accepting_cycle(rise)
+        first = bench.read(p.addr_status, start=start, expect=(okay, 2 * fmt))
+        bench.read_all({p.addr_ctrl: 2 * fmt})
+        assert first.handshake == start + 4
+        assert response is None or commit.response == (response, 0)
+        commit = reprogram(bench, [0] * p.unique_taps, current, 3, 0, fmt)
         bench.settle(40)
-    bench.read_all({p.addr_ctrl: 2, p.addr_status: 2})
+        bench.expect_zero(rise, commit.handshake + 15, fmt)
 
-    # both resets together clear FMT
-    bench.both_resets()
+    # A core reset keeps a shadow FMT that differs from the active one. The last access
+    # before the reset reads CTRL after a write whose bit 1 differs from the shadow FMT, so
+    # that address and bit stay on the request lines through the reset.
+    for shadow, delay in ((0, 3), (1, 1)):
+        active = 1 - shadow
+        bench.write(p.addr_ctrl, 2 * shadow, expect=(okay, 0))
+        bench.write(p.addr_delay, delay, expect=(okay, 0))
+        bench.read_all({p.addr_status: 2 * active | 3 << 8 | 1 << 16, p.addr_ctrl: 2 * shadow})
+        bench.core_reset(32)
+        rise = bench.cycle
+        start = bench.first_accepting_cycle(rise)
+        first = bench.read(p.addr_ctrl, start=start, expect=(okay, 2 * shadow))
+        bench.read_all({p.addr_status: 2 * active})
+        assert first.handshake == start + 4
+        commit = reprogram(bench, [0] * p.unique_taps, current, 3, 0, shadow)
+        bench.settle(40)
+        bench.expect_zero(rise, commit.handshake + 15, active)
+
+    # A set written but never committed stays out of the filters, also in the first cycles
+    # of a core reset, in which the tiles clear both banks. The active set is zero here, so
+    # every word must be zero whichever stage the clear reaches first.
+    bench.core_reset(32)
+    rise = bench.cycle
+    for _ in range(2):
+        bench.run(4)
+        bench.program(coef=random_coefficients(rng, p.unique_taps, 30000), commit=False)
+        bench.settle(30)
+        bench.core_reset(32)
     bench.settle(40)
-    bench.read_all({p.addr_ctrl: 0, p.addr_status: 0})
-    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), fmt=1)
+    bench.expect_zero(rise, bench.cycle, 1)
+    bench.traffic = silence
+    bench.run(30)
+    return bench
+
+
+def eco_axi_reset(params):
+    bench = TopBench(params, 315)
+    p = params
+    okay = p.okay
+    rng = bench.rng
+    bench.power_on()
+    bench.traffic = random_traffic(0.9)
+    bench.program(coef=random_coefficients(rng, p.unique_taps, 8000), delay=0, direction=0, fmt=1)
     bench.settle(40)
 
-    # resets two axi_clk cycles apart keep FMT, and resets that overlap by two cycles clear it
+    # A minimum AXI reset in traffic, with a read response pending. The traffic stops two
+    # cycles into the reset, so the emptied datapath gives 0x8000 before it ends.
+    pending = bench.read(p.addr_status, ready_delay=1000)
+    bench.run_until(lambda: pending.seen_valid >= 2)
     bench.align()
-    bench.core_reset()
-    bench.run(4)
     bench.set_axi_reset(0)
-    bench.run(32)
+    bench.run(2)
+    bench.traffic = silence
+    first_silent = bench.cycle
+    bench.run(30)
     bench.set_axi_reset(1)
+    assert pending.lost
+    first = bench.read(p.addr_ctrl, start=bench.cycle, expect=(okay, 2))
+    bench.read_all({p.addr_status: 2 | 1 << 16})
+    assert first.handshake == first.started + 8
+    bench.run(4)
+    bench.expect_zero(first_silent + 23, bench.cycle + 14, 1)
+    bench.traffic = random_traffic(0.9)
+    bench.run(40)
+
+    # a COMMIT that changes FMT completes at the core side while the AXI side is in reset
+    bench.program(fmt=0, direction=1, commit=False)
+    bench.settle()
+    commit = bench.write(p.addr_commit, 1)
+    bench.run_until(lambda: commit.handshake is not None)
+    bench.run(4)
+    bench.axi_reset(16)
+    assert commit.lost
+    first = bench.write(p.addr_ctrl, 2, start=bench.cycle, expect=(okay, 0))
+    bench.read_all({p.addr_ctrl: 2, p.addr_status: 1 | 2 << 16})
+    assert first.handshake == first.started + 8
+    quiet(bench, 24, 0, 0)
+    bench.program(direction=0, fmt=1)
     bench.settle(40)
-    bench.read_all({p.addr_ctrl: 2, p.addr_status: 2})
-    bench.program(fmt=1)
-    bench.settle(20)
-    for core_first in (True, False):
+    quiet(bench, 24, 0, 1)
+    bench.traffic = silence
+    bench.run(20)
+    return bench
+
+
+def eco_both_resets(params):
+    bench = TopBench(params, 316)
+    p = params
+    okay = p.okay
+    rng = bench.rng
+    bench.power_on()
+    bench.traffic = random_traffic(0.9)
+    current = sparse_coefficients(rng, p)
+    bench.program(coef=current, delay=3, direction=1, fmt=1)
+    bench.settle(40)
+
+    # both resets together at their minimum lengths clear FMT, so the zeros leave as 0x0000
+    bench.both_resets(32, 16)
+    rise = bench.cycle
+    first = bench.read(p.addr_ctrl, start=rise, expect=(okay, 0))
+    bench.read_all({p.addr_status: 0})
+    assert first.handshake == rise + 8
+    commit = reprogram(bench, [0] * p.unique_taps, current, 3, 1, 1)
+    bench.settle(40)
+    bench.expect_zero(rise, commit.handshake + 15, 0)
+
+    # Resets two axi_clk cycles apart keep FMT, and resets that overlap by two axi_clk
+    # cycles clear it. Each case gives the cycles of its falling pins.
+    for core_fall, axi_fall, fmt in ((0, 36, 1), (36, 0, 1), (0, 28, 0), (28, 0, 0)):
         bench.align()
-        if core_first:
-            bench.rst_n = 0
-            bench.run(28)
-            bench.set_axi_reset(0)
-        else:
-            bench.set_axi_reset(0)
-            bench.run(28)
-            bench.rst_n = 0
-        bench.run(4)
-        if core_first:
-            bench.rst_n = 1
-        else:
-            bench.set_axi_reset(1)
-        bench.run(28)
+        begin = bench.cycle
+        for cycle in range(max(core_fall, axi_fall) + 32):
+            bench.rst_n = int(not core_fall <= cycle < core_fall + 32)
+            if cycle % 2 == 0:
+                bench.set_axi_reset(int(not axi_fall <= cycle < axi_fall + 32))
+            bench.step()
         bench.rst_n = 1
         bench.set_axi_reset(1)
+        core_rise = begin + core_fall + 32
+        if axi_fall >= core_fall:
+            start, wait = bench.cycle, 8
+        else:
+            start, wait = bench.first_accepting_cycle(core_rise), 4
+        first = bench.read(p.addr_ctrl, start=start, expect=(okay, 2 * fmt))
+        bench.read_all({p.addr_status: 2 * fmt})
+        assert first.handshake == start + wait
+        commit = reprogram(bench, [0] * p.unique_taps, current, 3, 1, 1)
         bench.settle(40)
-        bench.read_all({p.addr_ctrl: 0, p.addr_status: 0})
-        bench.program(fmt=1)
-        bench.settle(20)
+
+        # the clear can come at the last edge of the core reset, up to 2 ns after rst_n rises
+        bench.expect_zero(core_rise + 2, commit.handshake + 15, fmt)
     bench.traffic = silence
-    bench.run(40)
+    bench.run(30)
+    return bench
+
+
+def eco_slverr_commit(params):
+    bench = TopBench(params, 317)
+    p = params
+    okay, slverr = p.okay, p.slverr
+    rng = bench.rng
+    bench.power_on()
+    bench.traffic = random_traffic(0.9)
+
+    # A COMMIT that changes FMT, with rst_n low for 32 cycles from each cycle of the transfer:
+    # from the cycle in which AWVALID rises (handshake - 4) to the B handshake (handshake + 14).
+    # With rst_n first low in handshake - 1 to handshake + 9 the commit is performed and then
+    # answered with SLVERR, and its FMT stays active through the reset (known defect of ECO 1).
+    active = fmt = 0
+    current = [0] * p.unique_taps
+    zero_from = None
+    for offset in range(-4, 15):
+        coef = sparse_coefficients(rng, p)
+        delay = int(rng.choice([0, 1, 4, 37]))
+        direction = int(rng.integers(0, 2))
+        commit = reprogram(bench, current, coef, delay, direction, active)
+        current = coef
+        bench.settle(16)
+
+        # the cleared banks give zero words in the active format up to word W of this commit
+        if zero_from is not None:
+            bench.expect_zero(zero_from, commit.handshake + 15, fmt)
+
+        new = 1 - active
+        bench.write(p.addr_ctrl, direction | new << 1, expect=(okay, 0))
+        bench.settle()
+        bench.align()
+        start = bench.cycle
+        commit = bench.write(p.addr_commit, 1, start=start)
+        bench.run(4 + offset)
+        bench.core_reset(32)
+        rise = bench.cycle
+        assert commit.handshake == start + 4
+
+        performed = offset >= -1
+        answered = okay if offset >= 10 else slverr
+        if performed:
+            active = new
+        bench.read(p.addr_status, start=bench.first_accepting_cycle(rise), expect=(okay, 2 * active))
+        bench.read_all({p.addr_ctrl: 2 * new})
+        assert commit.response == (answered, 0)
+        current = [0] * p.unique_taps
+        zero_from, fmt = rise, active
+    commit = reprogram(bench, current, sparse_coefficients(rng, p), 2, 0, active)
+    bench.settle(30)
+    bench.expect_zero(zero_from, commit.handshake + 15, fmt)
+    bench.traffic = silence
+    bench.run(30)
+    return bench
+
+
+def eco_commit_count(params):
+    bench = TopBench(params, 318)
+    p = params
+    okay = (p.okay, 0)
+    bench.power_on()
+    bench.traffic = random_traffic(0.5)
+    bench.program(delay=2, direction=1, fmt=1)
+    bench.settle(10)
+
+    # back-to-back COMMITs to counts 127 and 128, so that STATUS shows bits 0 to 6 of the
+    # commit count set and then clear with bit 7 set
+    for _ in range(126):
+        bench.write(p.addr_commit, 1, expect=okay)
+    bench.read_all({p.addr_status: 3 | 2 << 8 | 127 << 16})
+    bench.write(p.addr_commit, 1, expect=okay)
+    bench.read_all({p.addr_status: 3 | 2 << 8 | 128 << 16})
+    bench.traffic = silence
+    bench.run(20)
     return bench
 
 
@@ -1241,8 +1539,14 @@
 }
 
 ECO_RUNS = {
-    "format": eco_format,
-    "resets": eco_resets,
+    "traffic": eco_traffic,
+    "commit": eco_commit,
+    "registers": eco_registers,
+    "core_reset": eco_core_reset,
+    "axi_reset": eco_axi_reset,
+    "both_resets": eco_both_resets,
+    "slverr_commit": eco_slverr_commit,
+    "commit_count": eco_commit_count,
 }
 
 TILE_RUNS = {
diff -ruN a/tb/nzc_tb.sv b/tb/nzc_tb.sv
--- a/tb/nzc_tb.sv
+++ b/tb/nzc_tb.sv
@@ -9,6 +9,7 @@
   localparam int SCAN_CHAINS = 38;
   localparam logic [LINE_BITS-1:0] END_LINE = {4'hF, {(LINE_BITS - 4){1'b0}}};
   localparam logic [11:0] COMMIT_ADDR = 12'h00C;
+  localparam logic [127:0] OFFSET_ZERO = {8{16'h8000}};
 
   // dut ports
   logic clk = 1'b0;
@@ -76,11 +77,22 @@
   logic [LINE_BITS-1:0] vector;
   string test_name = "";
   string file_name = "";
+  string cases_dir = "tests/cases";
+  string case_names [$];
   real period_ns = 1.0;
   int delay_cycles = 0;
   int line_count = 0;
   int mismatches = 0;
   int compared = 0;
+  int zero_checks = 0;
+  int zero_mismatches = 0;
+  int total_lines = 0;
+  int run_cycles = 0;
+  int case_start = 0;
+  int case_mismatches = 0;
+  int case_compared = 0;
+  int case_zero_checks = 0;
+  int case_zero_mismatches = 0;
   int file_handle = 0;
   longint clk_edge = 0;
   longint axi_edge = 0;
@@ -112,6 +124,53 @@
     end
   endtask
 
+  // bit 370 asks for a zero word, in offset binary when bit 369 is set
+  task automatic check_zero_word(input int cycle, input logic [LINE_BITS-1:0] line);
+    logic [127:0] expected;
+    expected = line[369] ? OFFSET_ZERO : '0;
+    zero_checks++;
+    if (out_data !== expected) begin
+      mismatches++;
+      zero_mismatches++;
+      if (mismatches <= MAX_REPORTS)
+        $display("cycle %0d out_data zero word expected %0h got %0h", cycle, expected, out_data);
+    end
+  endtask
+
+  // +test takes one case or a comma-separated list, run one after another
+  task automatic split_names(input string names);
+    int first;
+    first = 0;
+    for (int index = 0; index <= names.len(); index++) begin
+      if (index == names.len() || names.getc(index) == ",") begin
+        if (index == first)
+          fail_now({"empty case name in +test=", names});
+        case_names.push_back(names.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+  endtask
+
+  task automatic load_case(input string name);
+    file_name = {cases_dir, "/nzc_", name, ".hex"};
+    file_handle = $fopen(file_name, "r");
+    if (file_handle == 0)
+      fail_now({"cannot open ", file_name});
+    $fclose(file_handle);
+    for (int index = 0; index < MAX_LINES; index++)
+      vectors[index] = '0;
+    $readmemh(file_name, vectors);
+    line_count = -1;
+    for (int index = 0; index < MAX_LINES; index++) begin
+      if (vectors[index] === END_LINE) begin
+        line_count = index;
+        break;
+      end
+    end
+    if (line_count <= 0)
+      fail_now({"no end line in ", file_name});
+  endtask
+
   task automatic apply_line(input logic [LINE_BITS-1:0] line);
     rst_n = line[383];
     axi_rst_n = line[382];
@@ -164,28 +223,18 @@
       period_ns = 1.0;
     if (!$value$plusargs("delay=%d", delay_cycles))
       delay_cycles = 0;
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
     scan_noise = $test$plusargs("scan_noise");
     scan_release = $test$plusargs("scan_release");
-    file_name = {"tests/cases/nzc_", test_name, ".hex"};
+    split_names(test_name);
 
-    // load vectors
-    file_handle = $fopen(file_name, "r");
-    if (file_handle == 0)
-      fail_now({"cannot open ", file_name});
-    $fclose(file_handle);
-    for (int index = 0; index < MAX_LINES; index++)
-      vectors[index] = '0;
-    $readmemh(file_name, vectors);
-    line_count = -1;
-    for (int index = 0; index < MAX_LINES; index++) begin
-      if (vectors[index] === END_LINE) begin
-        line_count = index;
-        break;
-      end
+    // Every case starts on an axi_clk edge, so a case of odd length is followed by one
+    // idle cycle that repeats its last inputs.
+    foreach (case_names[index]) begin
+      load_case(case_names[index]);
+      total_lines += line_count + line_count % 2;
     end
-    if (line_count <= 0)
-      fail_now({"no end line in ", file_name});
-    $display("%s: %0d cycles at %0.3f ns", file_name, line_count, period_ns);
 
     // both clocks from absolute edge times, so that coincident edges fall in one time step
     fork
@@ -202,42 +251,63 @@
       end
 
       begin
-        #(period_ns * (line_count + WATCHDOG_MARGIN));
+        #(period_ns * (total_lines + WATCHDOG_MARGIN));
         fail_now("watchdog, run exceeded the vector length");
       end
     join_none
 
     // drive at 1/4 period, compare at 3/4 period of each cycle
-    apply_line(vectors[0]);
-    drive_scan();
-    for (int cycle = 0; cycle < line_count; cycle++) begin
-      vector = vectors[cycle];
-      #(period_ns * (cycle + 0.75) - $realtime);
-      apply_line(vector);
-      drive_scan();
-
-      #(period_ns * (cycle + 1.25) - $realtime);
-      if (vector[379]) begin
-        check_field(cycle, "out_valid", 128'(vector[179]), 128'(out_valid));
-        check_field(cycle, "out_data", vector[127:0], out_data);
-      end
-      if (vector[378]) begin
-        check_field(cycle, "s_axi_awready", 128'(vector[178]), 128'(s_axi_awready));
-        check_field(cycle, "s_axi_wready", 128'(vector[177]), 128'(s_axi_wready));
-        check_field(cycle, "s_axi_bvalid", 128'(vector[176]), 128'(s_axi_bvalid));
-        check_field(cycle, "s_axi_arready", 128'(vector[175]), 128'(s_axi_arready));
-        check_field(cycle, "s_axi_rvalid", 128'(vector[174]), 128'(s_axi_rvalid));
-        check_field(cycle, "s_axi_bresp", 128'(vector[171:170]), 128'(s_axi_bresp));
-        check_field(cycle, "s_axi_rresp", 128'(vector[169:168]), 128'(s_axi_rresp));
-        check_field(cycle, "s_axi_rdata", 128'(vector[167:136]), 128'(s_axi_rdata));
+    foreach (case_names[name_index]) begin
+      load_case(case_names[name_index]);
+      $display("%s: %0d cycles at %0.3f ns", file_name, line_count, period_ns);
+      case_mismatches = mismatches;
+      case_compared = compared;
+      case_zero_checks = zero_checks;
+      case_zero_mismatches = zero_mismatches;
+      if (name_index == 0) begin
+        apply_line(vectors[0]);
+        drive_scan();
       end
-      track_workload(cycle);
+
+      for (int line = 0; line < line_count; line++) begin
+        int cycle;
+        cycle = case_start + line;
+        vector = vectors[line];
+        #(period_ns * (cycle + 0.75) - $realtime);
+        apply_line(vector);
+        drive_scan();
+
+        #(period_ns * (cycle + 1.25) - $realtime);
+        if (vector[379]) begin
+          check_field(cycle, "out_valid", 128'(vector[179]), 128'(out_valid));
+          check_field(cycle, "out_data", vector[127:0], out_data);
+        end
+        if (vector[370])
+          check_zero_word(cycle, vector);
+        if (vector[378]) begin
+          check_field(cycle, "s_axi_awready", 128'(vector[178]), 128'(s_axi_awready));
+          check_field(cycle, "s_axi_wready", 128'(vector[177]), 128'(s_axi_wready));
+          check_field(cycle, "s_axi_bvalid", 128'(vector[176]), 128'(s_axi_bvalid));
+          check_field(cycle, "s_axi_arready", 128'(vector[175]), 128'(s_axi_arready));
+          check_field(cycle, "s_axi_rvalid", 128'(vector[174]), 128'(s_axi_rvalid));
+          check_field(cycle, "s_axi_bresp", 128'(vector[171:170]), 128'(s_axi_bresp));
+          check_field(cycle, "s_axi_rresp", 128'(vector[169:168]), 128'(s_axi_rresp));
+          check_field(cycle, "s_axi_rdata", 128'(vector[167:136]), 128'(s_axi_rdata));
+        end
+        track_workload(cycle);
+      end
+
+      $display("CASE %s: %0d cycles, %0d words compared, %0d zero words checked, %0d mismatches, %0d of them in zero words",
+               case_names[name_index], line_count, compared - case_compared, zero_checks - case_zero_checks,
+               mismatches - case_mismatches, zero_mismatches - case_zero_mismatches);
+      run_cycles += line_count;
+      case_start += line_count + line_count % 2;
     end
 
     // figures and verdict
     if (scan_noise || scan_release)
       $display("SCAN PORTS scan_in %0s scan_en %0s: %0d cycles, %0d words compared, %0d mismatches",
-               scan_noise ? "random" : "0", scan_release ? "random" : "0", line_count, compared, mismatches);
+               scan_noise ? "random" : "0", scan_release ? "random" : "0", run_cycles, compared, mismatches);
     if (test_name == "workload") begin
       if (first_output_cycle < 0)
         fail_now("latency not measured, no out_valid after the first word past the commit");
@@ -245,7 +315,7 @@
       $display("FIGURE throughput_pct %0d", 100 * burst_outputs / burst_length);
     end
     if (mismatches > 0)
-      fail_now($sformatf("%0d mismatches in %0d cycles", mismatches, line_count));
+      fail_now($sformatf("%0d mismatches in %0d cycles", mismatches, run_cycles));
     $display("BENCH PASS");
     $finish;
   end
