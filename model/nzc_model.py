import ast
import operator
import re
from pathlib import Path

import numpy as np

PACKAGE_PATH = Path(__file__).resolve().parents[1] / "rtl" / "nzc_pkg.sv"

LITERAL = re.compile(r"(\d+)?'(s?)([bodhBODH])([0-9a-fA-F_]+)")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}
OPERATORS = {
    ast.Add: operator.add,
    ast.Sub: operator.sub,
    ast.Mult: operator.mul,
    ast.Div: operator.floordiv,
    ast.FloorDiv: operator.floordiv,
    ast.Mod: operator.mod,
    ast.LShift: operator.lshift,
    ast.RShift: operator.rshift,
}

IDLE, WACC, RACC, WAIT, RESP = range(5)
DEPTH = 256

# stages from the commit edge to the output format register, and the sign bits that it inverts
FORMAT_STAGES = 15
OFFSET_BINARY = sum(0x8000 << 16 * lane for lane in range(8))


# package parser

def literal_value(match):
    width, signed, base, digits = match.groups()
    value = int(digits.replace("_", ""), BASES[base.lower()])
    if signed and width and value >= 1 << (int(width) - 1):
        value -= 1 << int(width)
    return str(value)


def evaluate(node, names):
    if isinstance(node, ast.Expression):
        return evaluate(node.body, names)
    if isinstance(node, ast.Constant):
        return node.value
    if isinstance(node, ast.Name):
        return names[node.id]
    if isinstance(node, ast.List):
        return [evaluate(item, names) for item in node.elts]
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -evaluate(node.operand, names)
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.UAdd):
        return evaluate(node.operand, names)
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](evaluate(node.left, names), evaluate(node.right, names))
    raise ValueError(f"unsupported expression in package: {ast.dump(node)}")


def read_package(path=PACKAGE_PATH):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"\bfunction\b.*?\bendfunction\b", ";", text, flags=re.S)
    names = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement.startswith("localparam"):
            continue
        left, right = statement.split("=", 1)
        name = re.sub(r"\[[^\]]*\]", " ", left).split()[-1]
        expression = LITERAL.sub(literal_value, right.strip())
        expression = expression.replace("'{", "[").replace("{", "[").replace("}", "]")
        names[name] = evaluate(ast.parse(expression, mode="eval"), names)
    return Parameters(names)


class Parameters:
    def __init__(self, names):
        self.names = names
        self.taps = names["TAPS"]
        self.unique_taps = names["UNIQUE_TAPS"]
        self.lanes = names["LANES"]
        self.sample_bits = names["SAMPLE_BITS"]
        self.word_bits = names["WORD_BITS"]
        self.halfband = np.array(names["HB_COEF_BITS"], dtype=np.int64)
        self.addr_id = names["ADDR_ID"]
        self.addr_ctrl = names["ADDR_CTRL"]
        self.addr_delay = names["ADDR_DELAY"]
        self.addr_commit = names["ADDR_COMMIT"]
        self.addr_status = names["ADDR_STATUS"]
        self.addr_coef = names["ADDR_COEF"]
        self.id_value = (names["ID_MAGIC"] << 16) | (names["ID_VERSION"] << 8) | (self.taps & 0xFF)
        self.commit_ack_cycles = names["COMMIT_ACK_CYCLES"]
        self.okay = names["RESP_OKAY"]
        self.slverr = names["RESP_SLVERR"]
        assert self.taps % 2 == 1 and self.taps <= 3 * self.lanes - 1
        assert len(self.halfband) == names["HB_TAPS"]

    def coef_addr(self, index):
        return self.addr_coef + 4 * index


# word packing

def split_word(value, count=8, bits=16):
    mask = (1 << bits) - 1
    fields = np.array([(value >> (bits * i)) & mask for i in range(count)], dtype=np.int64)
    return np.where(fields >= 1 << (bits - 1), fields - (1 << bits), fields)


def join_word(fields, bits=16):
    mask = (1 << bits) - 1
    value = 0
    for i, field in enumerate(fields):
        value |= (int(field) & mask) << (bits * i)
    return value


# arithmetic

def saturate(value, bits=16):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_half_up(value, shift):
    return (np.asarray(value, dtype=np.int64) + (1 << (shift - 1))) >> shift


def halfband_word(window, coef):
    # window holds read-register words r-3 to r, oldest first
    in_phase = window[:, 0::2].reshape(-1)
    quadrature = window[:, 1::2].reshape(-1)
    centre = 12 + np.arange(4)[:, None]
    taps = np.arange(1, len(coef) + 1)[None, :]
    pairs = quadrature[centre - 6 + taps] + quadrature[centre - 5 - taps]
    interpolant = saturate(round_half_up(pairs @ coef, 16))
    word = np.empty(8, dtype=np.int64)
    word[0::2] = in_phase[6 + np.arange(4)]
    word[1::2] = interpolant
    return word


MIXER_SIGNS = np.array([[1, -1, -1, 1, 1, -1, -1, 1], [1, 1, -1, -1, 1, 1, -1, -1]], dtype=np.int64)


def mix_word(word, direction):
    return saturate(word * MIXER_SIGNS[direction])


FEED_INDEX = np.arange(8)[:, None] + np.arange(8)[None, :] + 1


def feed_words(previous, current):
    # row p is the feed word of tile p
    return np.concatenate([previous, current])[FEED_INDEX]


class FirTaps:
    def __init__(self, params):
        unique = params.unique_taps
        self.near = 23 - np.arange(unique)
        self.far = 23 - (params.taps - 1 - np.arange(unique))
        self.single = self.near == self.far

    def preadd(self, window):
        return window[:, self.near] + np.where(self.single, 0, window[:, self.far])

    @staticmethod
    def output(preadded, coef):
        return saturate(round_half_up(preadded @ coef, 15))


# tile

class Tile:
    """nzc_tile at its ports, for one tile or a batch of tiles that share the control inputs"""

    def __init__(self, params, count=1, settle=True):
        self.params = params
        self.count = count
        self.settled = not settle
        self.reset_seen = False
        self.fir = FirTaps(params)
        unique = params.unique_taps
        zero_word = np.zeros((count, 8), dtype=np.int64)
        self.cycle = 0
        self.input_known = False
        self.input_reset = None
        self.input_feed = zero_word
        self.input_write = (0, 0, 0)
        self.input_commit = 0
        self.previous_reset = None
        self.window = [(zero_word, False), (zero_word, False)]
        self.preadded = (np.zeros((count, unique), dtype=np.int64), False)
        self.pipe = [(np.zeros(count, dtype=np.int64), False)] * 5
        self.shadow = np.zeros(unique, dtype=np.int64)
        self.shadow_known = np.zeros(unique, dtype=bool)
        self.active = np.zeros(unique, dtype=np.int64)
        self.active_known = np.zeros(unique, dtype=bool)
        self.blind = []

    def step(self, rst_n, feed, wr_en=0, wr_addr=0, wr_data=0, commit=0, feed_known=True):
        # outputs are compared once the first reset is over
        if rst_n is not None and not rst_n:
            self.reset_seen = True
        elif self.reset_seen:
            self.settled = True
        lane, known = self.pipe[-1]
        known = known and self.settled and not any(start <= self.cycle <= end for start, end in self.blind)

        # multiply, sum and output stages
        preadded, preadded_known = self.preadded
        product = self.fir.output(preadded, self.active)
        product_known = preadded_known and bool(self.active_known.all())
        self.pipe = [(product, product_known)] + self.pipe[:-1]

        # window and pre-adders
        newest = (self.input_feed, self.input_known)
        (older, older_known), (middle, middle_known) = self.window
        window = np.concatenate([older, middle, self.input_feed], axis=1)
        self.preadded = (self.fir.preadd(window), older_known and middle_known and self.input_known)
        self.window = [self.window[1], newest]

        # coefficient banks
        if self.input_reset is None:
            self.shadow_known[:] = False
            self.active_known[:] = False
        elif self.input_reset:
            self.shadow[:] = 0
            self.active[:] = 0
            self.shadow_known[:] = True
            self.active_known[:] = True
            # Outputs around the bank clear are not compared, because the ports leave open
            # the stage at which a word reads the active bank.
            if self.previous_reset is False:
                self.blind.append((self.cycle + 3, self.cycle + 7))
        else:
            if self.input_commit:
                self.active = self.shadow.copy()
                self.active_known = self.shadow_known.copy()
            enable, address, data = self.input_write
            if enable and address < self.params.unique_taps:
                data &= 0xFFFF
                self.shadow[address] = data - 0x10000 if data & 0x8000 else data
                self.shadow_known[address] = True
        self.previous_reset = self.input_reset
        self.blind = [(start, end) for start, end in self.blind if end > self.cycle]

        # input registers
        self.input_reset = None if rst_n is None else not rst_n
        self.input_feed = np.asarray(feed, dtype=np.int64).reshape(self.count, 8)
        self.input_write = (int(wr_en), int(wr_addr), int(wr_data))
        self.input_commit = int(commit)
        self.input_known = bool(feed_known)
        self.cycle += 1
        return lane, known


# register file

class Registers:
    def __init__(self, params):
        self.params = params
        self.clear_format()
        self.reset()

    # FMT is cleared only with both resets, never by reset()
    def clear_format(self):
        self.shadow_fmt = 0
        self.active_fmt = 0

    def reset(self):
        self.shadow_dir = 0
        self.shadow_delay = 0
        self.coef = [0] * self.params.unique_taps
        self.active_dir = 0
        self.active_delay = 0
        self.commit_count = 0

    def coef_index(self, offset):
        index = (offset - self.params.addr_coef) >> 2
        if offset >= self.params.addr_coef and index < self.params.unique_taps:
            return index
        return None

    def status(self):
        return self.active_dir | (self.active_fmt << 1) | (self.active_delay << 8) | (self.commit_count << 16)

    def read(self, addr):
        p = self.params
        offset = addr & 0xFFC
        values = {
            p.addr_id: p.id_value,
            p.addr_ctrl: self.shadow_dir | (self.shadow_fmt << 1),
            p.addr_delay: self.shadow_delay,
            p.addr_commit: 0,
            p.addr_status: self.status(),
        }
        if offset in values:
            return p.okay, values[offset]
        index = self.coef_index(offset)
        if index is not None:
            return p.okay, self.coef[index] & 0xFFFF
        return p.slverr, 0

    def write(self, addr, data, strobe):
        """returns the response, whether a commit starts, and the coefficient bus write"""
        p = self.params
        offset = addr & 0xFFC
        low = strobe & 1
        if offset == p.addr_ctrl:
            if low:
                self.shadow_dir = data & 1
                self.shadow_fmt = data >> 1 & 1
            return p.okay, False, None
        if offset == p.addr_delay:
            if low:
                self.shadow_delay = data & 0xFF
            return p.okay, False, None
        if offset == p.addr_commit:
            return p.okay, bool(low and data & 1), None
        index = self.coef_index(offset)
        if index is not None:
            value = self.coef[index] & 0xFFFF
            for byte in range(2):
                if strobe >> byte & 1:
                    value = (value & ~(0xFF << 8 * byte)) | (data & (0xFF << 8 * byte))
            self.coef[index] = value - 0x10000 if value & 0x8000 else value
            return p.okay, False, (index, self.coef[index])
        return p.slverr, False, None

    def commit(self):
        self.active_dir = self.shadow_dir
        self.active_delay = self.shadow_delay
        self.commit_count = (self.commit_count + 1) & 0xFFFF

    # FMT follows at the edge that acknowledges the COMMIT
    def load_format(self):
        self.active_fmt = self.shadow_fmt


# AXI side

class AxiSlave:
    def __init__(self):
        self.sync = [None, None]
        self.known = False
        self.clear()

    def clear(self):
        self.state = IDLE
        self.awready = self.wready = self.arready = 0
        self.bvalid = self.rvalid = 0
        self.bresp = self.rresp = 0
        self.rdata = 0
        self.req = 0
        self.req_write = 0
        self.req_addr = self.req_data = self.req_strobe = 0

    def outputs(self):
        return dict(awready=self.awready, wready=self.wready, bvalid=self.bvalid, bresp=self.bresp,
                    arready=self.arready, rvalid=self.rvalid, rresp=self.rresp, rdata=self.rdata)

    def edge(self, bus, axi_rst_n, core_reset, ack, core_resp, core_rdata, slverr):
        in_reset = None if self.sync[1] is None else not self.sync[1]
        self.sync = [bool(axi_rst_n), self.sync[0]]
        if in_reset is None:
            self.known = False
            return
        if in_reset:
            self.clear()
            self.known = True
            return
        if self.known and core_reset is None and self.state in (IDLE, WAIT):
            raise RuntimeError("AXI side samples the core side before the core reset has acted")

        if self.state == IDLE:
            if core_reset or ack:
                pass
            elif bus["awvalid"] and bus["wvalid"]:
                self.awready = self.wready = 1
                self.state = WACC
            elif bus["arvalid"]:
                self.arready = 1
                self.state = RACC
        elif self.state == WACC:
            self.awready = self.wready = 0
            if bus["awvalid"] and bus["wvalid"]:
                self.req, self.req_write = 1, 1
                self.req_addr, self.req_data, self.req_strobe = bus["awaddr"], bus["wdata"], bus["wstrb"]
                self.state = WAIT
            else:
                self.state = IDLE
        elif self.state == RACC:
            self.arready = 0
            if bus["arvalid"]:
                self.req, self.req_write = 1, 0
                self.req_addr = bus["araddr"]
                self.state = WAIT
            else:
                self.state = IDLE
        elif self.state == WAIT:
            if ack or core_reset:
                self.req = 0
                response, data = (core_resp, core_rdata) if ack else (slverr, 0)
                if self.req_write:
                    self.bresp, self.bvalid = response, 1
                else:
                    self.rresp, self.rdata, self.rvalid = response, data, 1
                self.state = RESP
        elif self.state == RESP:
            if (self.bvalid and bus["bready"]) or (self.rvalid and bus["rready"]):
                self.bvalid = self.rvalid = 0
                self.state = IDLE


# top level

class Nzc:
    """nzc at its ports, one step for each clk cycle"""

    def __init__(self, params):
        self.params = params
        self.cycle = 0
        self.tiles = Tile(params, count=8, settle=False)
        self.axi = AxiSlave()
        self.regs = Registers(params)
        zero_word = np.zeros(8, dtype=np.int64)

        # core reset synchronizer and control (None is unknown)
        self.sync = [None, None]
        self.core_known = False
        self.settled = False
        self.ack = 0
        self.commit_due = None
        self.core_resp = 0
        self.core_rdata = 0

        # delay buffer
        self.input_word, self.input_valid, self.input_known = zero_word, 0, False
        self.wptr = 0
        self.memory = np.zeros((DEPTH, 8), dtype=np.int64)
        self.memory_known = np.zeros(DEPTH, dtype=bool)
        self.valid_array = np.zeros(DEPTH, dtype=bool)
        self.read_stage = (zero_word, 0, 0, False)
        self.read_register = (zero_word, 0, 0, False)

        # half-band, mixer and feeders
        self.halfband_window = [(zero_word, False)] * 3
        self.halfband_pipe = [(zero_word, 0, 0, False)] * 3
        self.mixer = (zero_word, 0, False)
        self.mixer_previous = (zero_word, False)
        self.feed = (np.zeros((8, 8), dtype=np.int64), 0, False)

        # tile control buses
        self.tile_reset = None
        self.coef_bus = [(0, 0, 0), (0, 0, 0)]
        self.commit_line = [0] * 8
        self.valid_line = [(0, False)] * 7

        # output register
        self.out_data = zero_word
        self.out_valid = 0
        self.out_known = False
        self.out_valid_known = False

        # output format, unknown until both resets have cleared FMT
        self.format_line = [0] * FORMAT_STAGES
        self.out_format = 0
        self.format_known = False

    @property
    def core_reset(self):
        return None if self.sync[1] is None else not self.sync[1]

    @property
    def axi_reset(self):
        return None if self.axi.sync[1] is None else not self.axi.sync[1]

    def outputs(self):
        known = self.settled and self.out_known and self.out_valid_known and self.format_known
        out_data = join_word(self.out_data) ^ (OFFSET_BINARY if self.out_format else 0)
        result = dict(out_data=out_data, out_valid=self.out_valid, out_known=known,
                      axi_known=self.axi.known)
        result.update(self.axi.outputs())
        return result

    def step(self, rst_n=1, axi_rst_n=1, in_valid=0, in_data=0, awvalid=0, awaddr=0, wvalid=0, wdata=0,
             wstrb=0, bready=0, arvalid=0, araddr=0, rready=0):
        p = self.params
        reset = self.core_reset
        format_clear = reset is True and self.axi_reset is True

        # outputs are compared from the first cycle out of the first reset
        if reset is False and self.core_known:
            self.settled = True
        result = self.outputs()

        # output register
        tile_rst_n = None if self.tile_reset is None else not self.tile_reset
        lanes, lanes_known = self.tiles.step(tile_rst_n, self.feed[0],
                                             *self.coef_bus[-1], self.commit_line[-1], self.feed[2])
        valid_out, valid_known = self.valid_line[-1]
        self.out_data = lanes
        self.out_known = lanes_known
        if reset is None:
            self.out_valid, self.out_valid_known = 0, False
        elif reset:
            self.out_valid, self.out_valid_known = 0, True
        else:
            self.out_valid, self.out_valid_known = valid_out, valid_known
        feed_words_now, feed_valid, feed_known = self.feed
        self.valid_line = [(feed_valid, feed_known)] + self.valid_line[:-1]

        # output format, from the active FMT in every cycle of a core reset
        if format_clear:
            self.out_format = 0
        elif reset or self.format_line[-1]:
            self.out_format = self.regs.active_fmt

        # feeders and mixer
        mixer_word, mixer_valid, mixer_known = self.mixer
        previous_word, previous_known = self.mixer_previous
        self.feed = (feed_words(previous_word, mixer_word), mixer_valid, mixer_known and previous_known)
        self.mixer_previous = (mixer_word, mixer_known)
        halfband_word_now, halfband_valid, direction, halfband_known = self.halfband_pipe[-1]
        self.mixer = (mix_word(halfband_word_now, direction), halfband_valid, halfband_known)

        # half-band
        read_word, read_valid, read_direction, read_known = self.read_register
        window = np.stack([word for word, _ in self.halfband_window] + [read_word])
        window_known = all(known for _, known in self.halfband_window) and read_known
        computed = (halfband_word(window, p.halfband), read_valid, read_direction, window_known)
        self.halfband_pipe = [computed] + self.halfband_pipe[:-1]
        self.halfband_window = self.halfband_window[1:] + [(read_word, read_known)]

        # read register
        zero_word = np.zeros(8, dtype=np.int64)
        if reset is None:
            self.read_register = (zero_word, 0, 0, False)
        elif reset:
            self.read_register = (zero_word, 0, 0, True)
        else:
            self.read_register = self.read_stage

        # delay buffer read
        delay = self.regs.active_delay
        if delay == 0:
            word, valid, word_known = self.input_word, self.input_valid, self.input_known
            # A valid word in the input register in the last cycle of the core reset is
            # dropped and marked unknown, because the bypass may pass it.
            ambiguous = bool(reset) and bool(valid)
            if reset:
                valid = 0
        else:
            address = (self.wptr - delay) % DEPTH
            word, valid = self.memory[address].copy(), int(self.valid_array[address])
            word_known = bool(self.memory_known[address])
            ambiguous = False
        known = self.core_known and (word_known or not valid) and not ambiguous
        self.read_stage = (word if valid else zero_word, valid, self.regs.active_dir, known)

        # delay buffer write
        if reset is None:
            self.core_known = False
        elif reset:
            self.wptr = 0
            self.valid_array[:] = False
        else:
            self.memory[self.wptr] = self.input_word
            self.memory_known[self.wptr] = self.input_known
            self.valid_array[self.wptr] = bool(self.input_valid)
            self.wptr = (self.wptr + 1) % DEPTH
        self.input_word = split_word(in_data)
        self.input_valid = int(in_valid)
        self.input_known = True

        # core side of the handshake
        request = self.axi.req
        ack_seen, resp_seen, rdata_seen = self.ack, self.core_resp, self.core_rdata
        bus_write = (0, 0, 0)
        commit_now = 0
        if reset is None:
            pass
        elif reset:
            if format_clear:
                self.regs.clear_format()
                self.format_known = True
            self.regs.reset()
            self.ack = 0
            self.commit_due = None
            self.core_resp = self.core_rdata = 0
            self.core_known = True
        elif self.commit_due is not None:
            if self.cycle + 1 == self.commit_due:
                self.regs.load_format()
                self.ack = 1
                self.commit_due = None
        elif request and not self.ack:
            if not self.axi.known:
                raise RuntimeError("core side sees a request from an unknown AXI side")
            if self.axi.req_write:
                response, commit, coef_write = self.regs.write(self.axi.req_addr, self.axi.req_data,
                                                               self.axi.req_strobe)
                self.core_resp, self.core_rdata = response, 0
                if coef_write is not None:
                    bus_write = (1, coef_write[0], coef_write[1] & 0xFFFF)
                # A core reset before the acknowledgement answers the COMMIT with SLVERR and
                # clears the settings loaded here, while FMT keeps its value.
                if commit:
                    self.regs.commit()
                    commit_now = 1
                    self.commit_due = self.cycle + 1 + p.commit_ack_cycles
                else:
                    self.ack = 1
            else:
                if not self.format_known and self.axi.req_addr & 0xFFC in (p.addr_ctrl, p.addr_status):
                    raise RuntimeError("CTRL or STATUS is read before both resets have cleared FMT")
                self.core_resp, self.core_rdata = self.regs.read(self.axi.req_addr)
                self.ack = 1
        elif not request and self.ack:
            self.ack = 0

        # tile control buses
        self.tile_reset = reset
        self.coef_bus = [bus_write, self.coef_bus[0]]
        self.commit_line = [commit_now] + self.commit_line[:-1]
        self.format_line = [0] * FORMAT_STAGES if reset else [commit_now] + self.format_line[:-1]

        # AXI side, at the axi_clk edge that ends every odd cycle
        if self.cycle % 2 == 1:
            bus = dict(awvalid=awvalid, awaddr=awaddr, wvalid=wvalid, wdata=wdata, wstrb=wstrb, bready=bready,
                       arvalid=arvalid, araddr=araddr, rready=rready)
            core_reset_seen = None if not self.core_known and reset is not True else reset
            self.axi.edge(bus, axi_rst_n, core_reset_seen, ack_seen, resp_seen, rdata_seen, p.slverr)

        self.sync = [bool(rst_n), self.sync[0]]
        self.cycle += 1
        return result
