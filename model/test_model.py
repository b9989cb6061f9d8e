import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_vectors import (CASES, TILE_RUNS, TOP_RUNS, TileBench, TopBench, generate, random_traffic,  # noqa: E402
                         random_word)
from nzc_model import Registers, mix_word, read_package, round_half_up, saturate  # noqa: E402

PARAMS = read_package()


# direct computation over whole streams

def unpack(value):
    fields = np.array([(value >> (16 * lane)) & 0xFFFF for lane in range(8)], dtype=np.int64)
    return fields - ((fields & 0x8000) << 1)


def pack(fields):
    return sum((int(field) & 0xFFFF) << (16 * lane) for lane, field in enumerate(fields))


SIGN_BITS = pack([-32768] * 8)


def sat16(values):
    return np.clip(values, -32768, 32767)


def halfband_stream(read_words):
    in_phase = read_words[:, 0::2].reshape(-1)
    quadrature = read_words[:, 1::2].reshape(-1)
    h = PARAMS.halfband
    kernel = np.concatenate([h[::-1], h])
    interpolant = sat16((np.convolve(quadrature, kernel)[:len(quadrature)] + (1 << 15)) >> 16)
    delayed = np.concatenate([np.zeros(6, dtype=np.int64), in_phase[:-6]])
    stream = np.empty(2 * len(quadrature), dtype=np.int64)
    stream[0::2] = delayed
    stream[1::2] = interpolant
    return stream.reshape(-1, 8)


SIGNS = {0: np.array([1, -1, -1, 1]), 1: np.array([1, 1, -1, -1])}


def mixer_stream(halfband, direction):
    signs = np.stack([np.tile(SIGNS[int(value)], 2) for value in direction])
    return sat16(halfband * signs)


def fir_stream(samples, coef):
    taps = np.concatenate([coef, coef[-2::-1]])
    return sat16((np.convolve(samples, taps)[:len(samples)] + (1 << 14)) >> 15)


def expected_top(rst_n, in_valid, in_data, commits):
    """out_data words and out_valid per cycle; commits maps the commit edge's cycle to (delay, dir, coef)"""
    cycles = len(rst_n)
    core_reset = np.zeros(cycles + 16, dtype=bool)
    core_reset[:2] = True
    core_reset[2:cycles + 2] = rst_n == 0
    words = np.array([unpack(value) for value in in_data])

    # settings in force in each cycle
    delay = np.zeros(cycles, dtype=np.int64)
    direction = np.zeros(cycles, dtype=np.int64)
    coef_sets = [tuple([0] * PARAMS.unique_taps)]
    coef_index = np.zeros(cycles, dtype=np.int64)
    current = (0, 0, coef_sets[0])
    for cycle in range(1, cycles):
        if core_reset[cycle - 1]:
            current = (0, 0, coef_sets[0])
        elif cycle - 1 in commits:
            new_delay, new_direction, coef = commits[cycle - 1]
            coef_sets.append(tuple(coef))
            current = (new_delay, new_direction, coef_sets[-1])
        delay[cycle], direction[cycle] = current[0], current[1]
        coef_index[cycle] = coef_sets.index(current[2])

    # read register stream
    read_words = np.zeros((cycles, 8), dtype=np.int64)
    read_valid = np.zeros(cycles, dtype=np.int64)
    read_direction = np.zeros(cycles, dtype=np.int64)
    read_coef = np.zeros(cycles, dtype=np.int64)
    for read in range(2, cycles - 2):
        register = read + 2
        d = int(delay[read])
        source = read - 1 - d
        written = source >= 0 and not core_reset[read - d] and not core_reset[read - d:read].any()
        if written and in_valid[source] and not core_reset[read + 1]:
            read_words[register] = words[source]
            read_valid[register] = 1
        read_direction[register] = direction[read]
        cleared = core_reset[read:read + 7].any()
        read_coef[register] = 0 if cleared else coef_index[read]

    # half-band, mixer and tile filter
    samples = mixer_stream(halfband_stream(read_words), read_direction).reshape(-1)
    filtered = {index: fir_stream(samples, np.array(coef)) for index, coef in enumerate(coef_sets)}
    out_data = np.zeros((cycles, 8), dtype=np.int64)
    out_valid = np.zeros(cycles, dtype=np.int64)
    for register in range(cycles - 13):
        out_data[register + 13] = filtered[read_coef[register]].reshape(-1, 8)[register]
        out_valid[register + 13] = read_valid[register] and not core_reset[register + 12]
    return out_data, out_valid


def expected_format(cycles, formats):
    """FMT per cycle for a run with no reset after power-up; formats maps the commit edge's cycle to FMT"""
    fmt = np.zeros(cycles, dtype=np.int64)
    for cycle, value in sorted(formats.items()):
        fmt[cycle + 16:] = value
    return fmt


class Recorder(TopBench):
    def __init__(self, seed):
        super().__init__(PARAMS, seed)
        self.inputs = []
        self.outputs = []
        self.commits = {}
        self.formats = {}

    def step(self):
        out = super().step()
        self.inputs.append(self.applied)
        self.outputs.append(out)
        return out

    def commit(self, delay, direction, coef, fmt=0):
        # entries that a test leaves out keep their reset value of 0
        coef = list(coef) + [0] * (PARAMS.unique_taps - len(coef))
        self.program(coef=coef, delay=delay, direction=direction, fmt=fmt, commit=False)
        self.settle()
        transfer = self.write(PARAMS.addr_commit, 1)
        self.run_until(lambda: transfer.handshake is not None)
        self.commits[transfer.handshake] = (delay, direction, list(coef))
        self.formats[transfer.handshake] = fmt
        return transfer

    def compare(self):
        rst_n = np.array([entry[0] for entry in self.inputs])
        in_valid = np.array([entry[1] for entry in self.inputs])
        in_data = [entry[2] for entry in self.inputs]
        out_data, out_valid = expected_top(rst_n, in_valid, in_data, self.commits)
        fmt = expected_format(len(rst_n), self.formats)
        checked = 0
        for cycle, out in enumerate(self.outputs):
            if not out["out_known"]:
                continue
            checked += 1
            assert out["out_valid"] == out_valid[cycle], f"out_valid in cycle {cycle}"
            assert out["out_data"] == pack(out_data[cycle]) ^ (SIGN_BITS if fmt[cycle] else 0), \
                f"out_data in cycle {cycle}"
        return checked


# top level against the direct computation

def mixed_traffic(bench, cycle):
    rng = bench.rng
    if rng.random() < 0.3:
        return int(rng.random() < 0.9), pack(rng.choice([-32768, 32767], 8))
    return int(rng.random() < 0.8), random_word(rng)


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_top_random_commits(seed):
    bench = Recorder(seed)
    rng = bench.rng
    bench.power_on()
    bench.traffic = mixed_traffic
    for _ in range(6):
        delay = int(rng.choice([0, 1, 2, int(rng.integers(3, 40))]))
        coef = [int(value) for value in rng.integers(-12000, 12000, PARAMS.unique_taps)]
        bench.commit(delay, int(rng.integers(0, 2)), coef)
        bench.run(int(rng.integers(20, 80)))
    bench.settle(80)
    checked = bench.compare()
    assert checked > 0.9 * len(bench.outputs)


def test_top_core_reset_in_traffic():
    bench = Recorder(7)
    bench.power_on()
    bench.traffic = random_traffic(0.9)
    bench.commit(5, 1, list(range(1000, 11000, 1000)))
    bench.run(60)
    bench.rst_n = 0
    bench.run(32)
    bench.rst_n = 1
    bench.run(50)
    bench.commit(0, 0, [4000] * PARAMS.unique_taps)
    bench.run(60)
    checked = bench.compare()
    assert checked > 0.9 * len(bench.outputs)


def test_top_long_delay():
    bench = Recorder(8)
    bench.power_on()
    bench.traffic = random_traffic(0.7)
    bench.commit(255, 0, [3000, -2000, 1500, 800, -600, 400, 300, -200, 100, 16000])
    bench.run(300)
    bench.commit(254, 1, [3000, -2000, 1500, 800, -600, 400, 300, -200, 100, 16000])
    bench.run(40)
    checked = bench.compare()
    assert checked > 0.9 * len(bench.outputs)


# tile against the direct computation

def test_tile_random_commits():
    bench = TileBench(PARAMS, 11)
    rng = bench.rng
    bench.reset()
    feeds, lanes, checks, events = [], [], [], []
    for cycle in range(600):
        feed = random_word(rng)
        write = None
        if rng.random() < 0.3:
            write = (int(rng.integers(0, 16)), int(rng.integers(-32768, 32768)))
        commit = int(rng.random() < 0.05)
        lane, known = bench.step(feed, write=write, commit=commit)
        feeds.append(unpack(feed))
        lanes.append(lane)
        checks.append(known)
        events.append((write, commit))

    # coefficient set of each feed word by the port rule
    shadow = [0] * PARAMS.unique_taps
    active = tuple(shadow)
    word_sets = []
    for write, commit in events:
        if commit:
            active = tuple(shadow)
        word_sets.append(active)
        if write is not None and write[0] < PARAMS.unique_taps:
            shadow[write[0]] = write[1]
    samples = np.concatenate(feeds)
    checked = 0
    for cycle in range(7, len(lanes)):
        word = cycle - 7
        if not checks[cycle]:
            continue
        expected = fir_stream(samples, np.array(word_sets[word]))[8 * word + 7]
        assert lanes[cycle] == expected, f"lane_data in cycle {cycle}"
        checked += 1
    assert checked > 500


# arithmetic

def test_rounding_half_up():
    values = np.array([-3, -2, -1, 0, 1, 2, 3]) * (1 << 14)
    assert list(round_half_up(values, 15)) == [-1, -1, 0, 0, 1, 1, 2]
    assert list(round_half_up(np.array([(1 << 14) - 1, -(1 << 14) - 1]), 15)) == [0, -1]


def test_saturation():
    assert list(saturate(np.array([-40000, -32768, 32767, 40000]))) == [-32768, -32768, 32767, 32767]


def test_mixer_negation():
    word = np.array([-32768] * 8)
    assert list(mix_word(word, 0)) == [-32768, 32767, 32767, -32768, -32768, 32767, 32767, -32768]
    assert list(mix_word(word, 1)) == [-32768, -32768, 32767, 32767, -32768, -32768, 32767, 32767]


def test_halfband_constants():
    assert PARAMS.halfband.sum() == 1 << 15
    constant = np.full((4, 8), -32768)
    stream = halfband_stream(np.tile(constant, (4, 1)))
    assert (stream[-1] == -32768).all()


def test_package_values():
    assert PARAMS.taps in range(15, 24, 2) and PARAMS.unique_taps == (PARAMS.taps + 1) // 2
    assert PARAMS.id_value == 0x4E5A0200 | PARAMS.taps
    assert PARAMS.commit_ack_cycles == 10


# register map

def test_register_map():
    regs = Registers(PARAMS)
    okay, slverr = PARAMS.okay, PARAMS.slverr
    assert regs.read(0x000) == (okay, 0x4E5A0200 | PARAMS.taps)
    assert regs.write(0x000, 0, 0xF)[0] == slverr
    assert regs.write(0x010, 0, 0xF)[0] == slverr
    assert regs.write(0x004, 0xFFFFFFFF, 0xE) == (okay, False, None)
    assert regs.read(0x004) == (okay, 0)
    regs.write(0x004, 0xFFFFFFFF, 0x1)
    assert regs.read(0x007) == (okay, 3)
    regs.write(0x008, 0x1234, 0xF)
    assert regs.read(0x008) == (okay, 0x34)
    assert regs.write(0x00C, 0, 0xF) == (okay, False, None)
    assert regs.write(0x00C, 1, 0xE) == (okay, False, None)
    assert regs.write(0x00C, 1, 0x1) == (okay, True, None)
    assert regs.read(0x00C) == (okay, 0)
    regs.commit()
    assert regs.read(0x010) == (okay, 1 | 0x34 << 8 | 1 << 16)
    regs.load_format()
    assert regs.read(0x010) == (okay, 3 | 0x34 << 8 | 1 << 16)
    assert regs.write(0x104, 0xBEEF, 0x2) == (okay, False, (1, -0x4200))
    assert regs.read(0x104) == (okay, 0xBE00)
    regs.write(0x104, 0xBEEF, 0x1)
    assert regs.read(0x105) == (okay, 0xBEEF)
    last = PARAMS.coef_addr(PARAMS.unique_taps - 1)
    assert regs.read(last)[0] == okay
    for addr in (0x014, 0x0FC, last + 4, 0x200, 0xFFC):
        assert regs.read(addr) == (slverr, 0)
        assert regs.write(addr, 1, 0xF)[0] == slverr
    regs.commit_count = 0xFFFF
    regs.commit()
    assert regs.read(0x010)[1] >> 16 == 0


def test_axi_timing():
    bench = TopBench(PARAMS, 3)
    bench.power_on()
    write = bench.write(PARAMS.addr_delay, 7, expect=(PARAMS.okay, 0))
    read = bench.read(PARAMS.addr_delay, expect=(PARAMS.okay, 7))
    commit = bench.write(PARAMS.addr_commit, 1, expect=(PARAMS.okay, 0))
    bench.settle()
    assert write.handshake == 40
    assert write.response_cycle - write.handshake == 4
    assert read.response_cycle - read.handshake == 4
    assert commit.response_cycle - commit.handshake == 14

    # transfers caught by a core reset
    bench.run(10)
    bench.align()
    read = bench.read(PARAMS.addr_delay, start=bench.cycle + 2, expect=(PARAMS.slverr, 0))
    bench.run(2)
    bench.core_reset()
    bench.settle()
    assert read.response_cycle - read.handshake == 4
    commit = bench.write(PARAMS.addr_commit, 1, expect=(PARAMS.slverr, 0))
    bench.run_until(lambda: commit.handshake is not None)
    bench.core_reset()
    bench.settle()
    assert bench.model.regs.commit_count == 0


def test_reset_timing():
    bench = Recorder(4)
    bench.power_on()
    bench.traffic = lambda bench, cycle: (1, random_word(bench.rng))
    bench.run(40)
    first = next(cycle for cycle, out in enumerate(bench.outputs) if out["out_valid"])
    assert first == 33 + 16
    bench.rst_n = 0
    fall = bench.cycle
    bench.run(32)
    assert bench.outputs[fall + 2]["out_valid"] == 1
    assert all(out["out_valid"] == 0 for out in bench.outputs[fall + 3:])

    # AXI reset during a pending write response
    bench.rst_n = 1
    bench.run(10)
    write = bench.write(PARAMS.addr_ctrl, 1, ready_delay=100)
    bench.run_until(lambda: write.seen_valid >= 1)
    bench.align()
    fall = bench.cycle
    bench.axi_reset()
    assert bench.outputs[fall + 5]["bvalid"] == 1
    assert all(out["bvalid"] == 0 for out in bench.outputs[fall + 6:])


# output format

def test_format_random_commits():
    bench = Recorder(21)
    rng = bench.rng
    bench.power_on()
    bench.traffic = mixed_traffic
    for _ in range(8):
        delay = int(rng.choice([0, 1, 2, 255, int(rng.integers(3, 40))]))
        coef = [int(value) for value in rng.integers(-12000, 12000, PARAMS.unique_taps)]
        bench.commit(delay, int(rng.integers(0, 2)), coef, fmt=int(rng.integers(0, 2)))
        bench.run(int(rng.integers(20, 80)))
    bench.settle(80)
    assert set(bench.formats.values()) == {0, 1}
    checked = bench.compare()
    assert checked > 0.9 * len(bench.outputs)


@pytest.mark.parametrize("delay", [0, 1, 37, 255])
def test_format_first_word(delay):
    bench = Recorder(22)
    bench.power_on()
    bench.traffic = lambda bench, cycle: (1, random_word(bench.rng))
    bench.commit(delay, 0, [1000 * (index + 1) for index in range(PARAMS.unique_taps)])
    bench.run(300)
    transfer = bench.commit(delay, 1, [-700 * (index + 1) for index in range(PARAMS.unique_taps)], fmt=1)
    bench.run(40)
    assert bench.compare() > 0.9 * len(bench.outputs)

    # the word in c + 16 is the first with the new coefficients and the first in offset binary
    commit = transfer.handshake
    rst_n = np.array([entry[0] for entry in bench.inputs])
    in_valid = np.array([entry[1] for entry in bench.inputs])
    in_data = [entry[2] for entry in bench.inputs]
    without = {cycle: value for cycle, value in bench.commits.items() if cycle != commit}
    old_words, _ = expected_top(rst_n, in_valid, in_data, without)
    new_words, _ = expected_top(rst_n, in_valid, in_data, bench.commits)
    changed = [cycle for cycle in range(commit, len(rst_n)) if (old_words[cycle] != new_words[cycle]).any()]
    assert changed[0] == commit + 16
    assert bench.outputs[commit + 15]["out_data"] == pack(new_words[commit + 15])
    assert bench.outputs[commit + 16]["out_data"] == pack(new_words[commit + 16]) ^ SIGN_BITS

    # the earliest write response comes one axi_clk cycle ahead of that word
    assert transfer.response_cycle == commit + 14


def test_format_back_to_back():
    bench = Recorder(23)
    bench.power_on()
    bench.traffic = random_traffic(0.9)
    bench.commit(4, 1, [2000] * PARAMS.unique_taps)
    okay = (PARAMS.okay, 0)
    transfers = []
    for fmt in (1, 0, 1, 1, 0):
        bench.write(PARAMS.addr_ctrl, fmt << 1 | 1, expect=okay)
        transfers.append((bench.write(PARAMS.addr_commit, 1, expect=okay), fmt))
    transfers += [(bench.write(PARAMS.addr_commit, 1, expect=okay), 0) for _ in range(2)]
    bench.settle(40)
    for transfer, fmt in transfers:
        bench.commits[transfer.handshake] = (4, 1, [2000] * PARAMS.unique_taps)
        bench.formats[transfer.handshake] = fmt
    commits = sorted(transfer.handshake for transfer, _ in transfers)
    assert min(later - earlier for earlier, later in zip(commits, commits[1:])) >= 18
    assert bench.compare() > 0.9 * len(bench.outputs)


def test_format_registers():
    bench = TopBench(PARAMS, 24)
    okay = PARAMS.okay
    bench.power_on()
    bench.read_all({PARAMS.addr_id: 0x4E5A0200 | PARAMS.taps, PARAMS.addr_ctrl: 0, PARAMS.addr_status: 0})
    bench.write(PARAMS.addr_ctrl, 2, expect=(okay, 0))
    bench.read_all({PARAMS.addr_ctrl: 2, PARAMS.addr_status: 0})

    # a CTRL write right behind the COMMIT does not join it
    bench.write(PARAMS.addr_commit, 1, expect=(okay, 0))
    bench.write(PARAMS.addr_ctrl, 1, expect=(okay, 0))
    bench.read_all({PARAMS.addr_ctrl: 1, PARAMS.addr_status: 2 | 1 << 16})
    bench.write(PARAMS.addr_ctrl, 0xFFFFFFFF, strobe=0b1110, expect=(okay, 0))
    bench.read_all({PARAMS.addr_ctrl: 1})
    bench.write(PARAMS.addr_commit, 1, expect=(okay, 0))
    bench.read_all({PARAMS.addr_status: 1 | 2 << 16})


def format_run(seed):
    bench = Recorder(seed)
    bench.power_on()
    bench.traffic = random_traffic(0.8)
    bench.commit(3, 1, [1500] * PARAMS.unique_taps, fmt=1)
    bench.run(40)
    return bench


def settled_outputs(bench, start):
    return [out["out_data"] for out in bench.outputs[start:] if out["out_known"]]


def test_format_core_reset_keeps():
    bench = format_run(25)
    bench.traffic = random_traffic(0.0)
    bench.core_reset()
    bench.run(40)
    assert set(settled_outputs(bench, bench.cycle - 20)) == {SIGN_BITS}
    bench.read_all({PARAMS.addr_ctrl: 2, PARAMS.addr_status: 2})


def test_format_axi_reset_keeps():
    bench = format_run(26)
    bench.axi_reset()
    bench.settle(10)
    bench.read_all({PARAMS.addr_ctrl: 3, PARAMS.addr_status: 3 | 3 << 8 | 1 << 16})
    assert bench.model.out_format == 1
    assert bench.compare() > 150


def test_format_both_resets_clear():
    bench = format_run(27)
    bench.traffic = random_traffic(0.0)
    bench.both_resets()
    bench.run(40)
    assert set(settled_outputs(bench, bench.cycle - 20)) == {0}
    bench.read_all({PARAMS.addr_ctrl: 0, PARAMS.addr_status: 0})


# Pins low together for two axi_clk cycles clear FMT. Each reset alone keeps it when the other
# pin is high from two axi_clk cycles before it falls until two after it rises.
@pytest.mark.parametrize("core_fall, axi_fall, cleared", [(0, 28, True), (28, 0, True), (0, 36, False),
                                                          (36, 0, False)])
def test_format_reset_overlap(core_fall, axi_fall, cleared):
    bench = format_run(28)
    bench.settle()
    bench.align()
    for cycle in range(max(core_fall, axi_fall) + 40):
        bench.rst_n = int(not core_fall <= cycle < core_fall + 32)
        if cycle % 2 == 0:
            bench.set_axi_reset(int(not axi_fall <= cycle < axi_fall + 32))
        bench.step()
    fmt = 0 if cleared else 1
    assert bench.model.out_format == fmt
    bench.read_all({PARAMS.addr_ctrl: 2 * fmt, PARAMS.addr_status: 2 * fmt})


# Offset is the cycle of the first low rst_n, counted from the cycle that begins with the
# write handshake. From offset 9 on the COMMIT is acknowledged before the reset acts and is
# answered OKAY with its FMT. Earlier it is answered SLVERR and the active FMT stays.
@pytest.mark.parametrize("old", [0, 1])
@pytest.mark.parametrize("offset", range(-4, 16))
def test_format_commit_caught_by_core_reset(offset, old):
    bench = TopBench(PARAMS, 30)
    okay, slverr = PARAMS.okay, PARAMS.slverr
    new = 1 - old
    bench.power_on()
    bench.traffic = random_traffic(0.9)
    bench.program(coef=[1500] * PARAMS.unique_taps, delay=3, direction=1, fmt=old)
    bench.write(PARAMS.addr_ctrl, 1 | new << 1, expect=(okay, 0))
    bench.settle(20)
    bench.align()
    start = bench.cycle
    commit = bench.write(PARAMS.addr_commit, 1, start=start)
    bench.run(4 + offset)
    bench.rst_n = 0
    formats = []
    for _ in range(32):
        bench.step()
        formats.append(bench.model.out_format)
    bench.rst_n = 1
    bench.settle(4)
    assert commit.handshake == start + 4
    assert commit.response == ((okay if offset >= 9 else slverr), 0)
    fmt = new if offset >= 9 else old
    bench.read_all({PARAMS.addr_status: 2 * fmt, PARAMS.addr_ctrl: 2 * new})
    assert formats[2:] == [fmt] * 30


# A CTRL write is performed and answered OKAY from offset -1 on. Earlier it is answered
# SLVERR and leaves CTRL as it was.
@pytest.mark.parametrize("old", [0, 1])
@pytest.mark.parametrize("offset", range(-4, 6))
def test_format_ctrl_caught_by_core_reset(offset, old):
    bench = TopBench(PARAMS, 31)
    okay, slverr = PARAMS.okay, PARAMS.slverr
    new = 1 - old
    bench.power_on()
    bench.traffic = random_traffic(0.9)
    bench.program(direction=1, fmt=old)
    bench.settle(20)
    bench.align()
    start = bench.cycle
    write = bench.write(PARAMS.addr_ctrl, 1 | new << 1, start=start)
    bench.run(4 + offset)
    bench.core_reset()
    bench.settle(4)
    assert write.handshake == start + 4
    performed = offset >= -1
    assert write.response == ((okay if performed else slverr), 0)
    shadow = new if performed else old
    bench.read_all({PARAMS.addr_status: 2 * old, PARAMS.addr_ctrl: 2 * shadow})
    assert bench.model.out_format == old


# a read acknowledged before the core reset acts returns its own data
@pytest.mark.parametrize("offset", range(-4, 6))
def test_read_caught_by_core_reset(offset):
    bench = TopBench(PARAMS, 32)
    okay, slverr = PARAMS.okay, PARAMS.slverr
    bench.power_on()
    bench.write(PARAMS.addr_delay, 0x5A, expect=(okay, 0))
    bench.settle(4)
    bench.align()
    start = bench.cycle
    read = bench.read(PARAMS.addr_delay, start=start)
    bench.run(4 + offset)
    bench.core_reset()
    bench.settle(4)
    assert read.handshake == start + 4
    assert read.response == ((okay, 0x5A) if offset >= -1 else (slverr, 0))


def test_format_loads_at_acknowledgement():
    bench = TopBench(PARAMS, 33)
    regs = bench.model.regs
    bench.power_on()
    bench.program(delay=9, direction=1, fmt=1, commit=False)
    bench.settle()
    commit = bench.write(PARAMS.addr_commit, 1, expect=(PARAMS.okay, 0))
    history = []
    while commit.response is None:
        bench.step()
        history.append((bench.cycle - 1, regs.active_delay, regs.active_fmt, bench.model.ack))
    edge = commit.handshake
    acknowledged = edge + PARAMS.commit_ack_cycles
    for cycle, delay, fmt, ack in history:
        assert delay == (9 if cycle >= edge else 0), f"active delay after the edge that ends cycle {cycle}"
        assert fmt == int(cycle >= acknowledged), f"active FMT after the edge that ends cycle {cycle}"
        if cycle <= acknowledged:
            assert ack == int(cycle == acknowledged), f"ack after the edge that ends cycle {cycle}"


# AXI reset in WACC and RACC

@pytest.mark.parametrize("late", [0, 1])
@pytest.mark.parametrize("target", ["delay", "ctrl", "coef", "commit", "read"])
def test_axi_reset_in_accept(target, late):
    # The readies rise at the edge that begins cycle start + 2, and axi_rst_n falls in that
    # cycle or the next. WDATA then carries a value that would change every target.
    bench = TopBench(PARAMS, 34)
    p = PARAMS
    bench.power_on()
    bench.traffic = random_traffic(0.5)
    bench.program(coef=[0x1234] * p.unique_taps, delay=0x11, direction=1, fmt=1)
    bench.settle()
    addr = dict(delay=p.addr_delay, ctrl=p.addr_ctrl, coef=p.coef_addr(2), commit=p.addr_commit,
                read=p.addr_delay)[target]
    bench.align()
    start = bench.cycle + 2
    if target == "read":
        transfer = bench.read(addr, start=start)
    else:
        transfer = bench.write(addr, 0xA7, start=start)
    bench.run_until(lambda: bench.cycle == start + 2 + late)
    bench.set_axi_reset(0, dict(awaddr=addr, araddr=addr, wstrb=0xF, wdata=0xFFFFFF59))
    outputs, requests = [], []
    for _ in range(34 - late):
        outputs.append(bench.step())
        requests.append(bench.model.axi.req)
    bench.set_axi_reset(1)
    ready = "arready" if target == "read" else "awready"
    assert outputs[0][ready] == 1 and outputs[2 - late][ready] == 0
    assert transfer.lost and transfer.handshake is None
    assert not any(requests)
    assert not any(out["bvalid"] or out["rvalid"] for out in outputs)
    bench.read_all({p.addr_delay: 0x11, p.addr_ctrl: 3, p.coef_addr(2): 0x1234,
                    p.addr_status: 3 | 0x11 << 8 | 1 << 16})


def test_format_unknown_without_power_up():
    bench = TopBench(PARAMS, 29)
    bench.set_axi_reset(1)
    bench.core_reset()
    bench.set_axi_reset(0)
    bench.run(32)
    bench.set_axi_reset(1)
    bench.run(40)
    assert not bench.model.format_known
    assert not bench.model.outputs()["out_known"]
    bench.read(PARAMS.addr_status)
    with pytest.raises(RuntimeError, match="FMT"):
        bench.settle()


# vector files

def test_vectors_current(tmp_path):
    written = generate(tmp_path)
    expected = {f"nzc_{name}" for name in TOP_RUNS} | {f"nzc_tile_{name}" for name in TILE_RUNS}
    assert set(written) == expected
    for case in sorted(expected):
        committed = CASES / f"{case}.hex"
        assert committed.exists(), f"{committed} is missing, run make vectors"
        assert committed.read_bytes() == (tmp_path / f"{case}.hex").read_bytes(), f"{case} is stale"


@pytest.mark.parametrize("case", [f"nzc_{name}" for name in TOP_RUNS] + [f"nzc_tile_{name}" for name in TILE_RUNS])
def test_vector_format(case):
    lines = (CASES / f"{case}.hex").read_text().splitlines()
    digits = 42 if case.startswith("nzc_tile_") else 96
    assert lines[0].startswith("// generated by model/gen_vectors.py")
    assert lines[-1] == "f" + "0" * (digits - 1)
    assert not any(line.startswith("f") for line in lines[1:-1])
    body = [int(line, 16) for line in lines[1:-1]]
    assert all(len(line) == digits for line in lines[1:-1])
    assert len(body) <= 3000
    if digits == 96:
        # AXI inputs change only at axi_clk edges, except that axi_rst_n may fall in between
        # with the valids and readies low from that cycle
        axi_inputs = ((1 << 7) - 1) << 371 | ((1 << 60) - 1) << 308 | 1 << 382
        handshake = ((1 << 5) - 1) << 371
        for cycle in range(0, len(body) - 1, 2):
            now, following = body[cycle], body[cycle + 1]
            if now & axi_inputs == following & axi_inputs:
                continue
            falls = now >> 382 & 1 and not following >> 382 & 1
            assert falls and not following & handshake, f"AXI input changes in cycle {cycle + 1}"
