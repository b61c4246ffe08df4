import argparse
import sys
from dataclasses import dataclass, field

LANES = 4
BEATS = 256
BINS = LANES * BEATS
LATENCY = 22
ESTIMATOR_DELAY = 24
MIN_GAP = 32
SAFE_GAP = 12
RESET_DEPTH = 4
WRITE_DISTANCE = 12
BLOCK_PERIOD = 327
PARTIAL_DELAY = 11

CTRL_RESET = 0x0000_0243
NVAR_INIT_RESET = 0x0000_0040
INV_POW_RESET = 0x0000_0800
ID_VALUE = 0x4D46_4445
REVISION_VALUE = 0x0000_0104

GAP_SHORT = 1 << 0
BLOCK_SHORT = 1 << 1
RX_STRAY = 1 << 2
DEC_STRAY = 1 << 3
REF_TIMEOUT = 1 << 4
DEC_PARTIAL = 1 << 5
SEEDED = 1 << 8
CORE_RESET = 1 << 9


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def usat(x, n):
    return max(0, min((1 << n) - 1, x))


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def wrap(x, n):
    return signed(x, n)


def reciprocal(den):
    """Return (r1, p), where r1 is close to 2^(16+p) / den."""
    if den <= 0:
        raise ValueError("den must be positive")
    p = den.bit_length() - 1
    if p <= 15:
        mantissa = den << (15 - p)
    else:
        mantissa = den >> (p - 15)
    index = (mantissa >> 8) - 128
    r0 = (1 << 31) // ((1 << 15) + 256 * index + 128)
    r1 = (r0 * ((1 << 32) - mantissa * r0)) >> 31
    return r1, p


def decision_to_x(d, g):
    return (sat(d[0] + g[0], 16), sat(d[1] + g[1], 16))


def seed_bin(y, r, width):
    f = width - 4
    hr = sat(rnd(y[0] * r[0] - y[1] * r[1], 22 - f), width)
    hi = sat(rnd(y[0] * r[1] + y[1] * r[0], 22 - f), width)
    return (hr, hi)


def update_bin(h, yp, x, step, update_en, width):
    """One LMS step; returns (H', err)."""
    f = width - 4
    pr = h[0] * x[0] - h[1] * x[1]
    pi = h[0] * x[1] + h[1] * x[0]
    er = sat(yp[0] - rnd(pr, f), 16)
    ei = sat(yp[1] - rnd(pi, f), 16)
    err = usat(er * er + ei * ei, 16)
    if not update_en:
        return h, err
    qr = er * x[0] + ei * x[1]
    qi = ei * x[0] - er * x[1]
    shift = 18 - f + step
    hr = sat(h[0] + rnd(qr, shift), width)
    hi = sat(h[1] + rnd(qi, shift), width)
    return (hr, hi), err


def equalize_bin(h, y, nvar, width, eco=False):
    f = width - 4
    mr = h[0] * y[0] + h[1] * y[1]
    mi = h[0] * y[1] - h[1] * y[0]
    den = h[0] * h[0] + h[1] * h[1] + (nvar << (2 * f - 12))
    if den == 0:
        den = 1
    if eco:
        den = max(den, 1 << (2 * width - 14))
    r1, p = reciprocal(den)
    shift = p + 17 - width
    zr = rnd(mr * r1, shift)
    zi = rnd(mi * r1, shift)
    if eco:
        return (sat(zr, 14), sat(zi, 14))
    return (wrap(zr, 14), wrap(zi, 14))


# PACKING

def unpack_bins(word, bits):
    """Four complex bins of a bus, I below Q, each component `bits` wide."""
    mask = (1 << bits) - 1
    bins = []
    for k in range(LANES):
        chunk = word >> (2 * bits * k)
        bins.append((signed(chunk & mask, bits), signed((chunk >> bits) & mask, bits)))
    return bins


def pack_bins(bins, bits):
    mask = (1 << bits) - 1
    word = 0
    for k, (i, q) in enumerate(bins):
        word |= ((i & mask) | ((q & mask) << bits)) << (2 * bits * k)
    return word


def reference_bin(word):
    return (signed(word, 16), signed(word >> 16, 16))


def reference_word(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


# PORTS AND SETTINGS

@dataclass
class PortIn:
    rst_n: int = 1
    rx_valid: int = 0
    rx_first: int = 0
    rx_cef: int = 0
    rx_data: int = 0
    dec_valid: int = 0
    dec_first: int = 0
    dec_data: int = 0

    def pack(self):
        word = self.rst_n & 1
        word = (word << 1) | (self.rx_valid & 1)
        word = (word << 1) | (self.rx_first & 1)
        word = (word << 1) | (self.rx_cef & 1)
        word = (word << 96) | (self.rx_data & ((1 << 96) - 1))
        word = (word << 1) | (self.dec_valid & 1)
        word = (word << 1) | (self.dec_first & 1)
        word = (word << 80) | (self.dec_data & ((1 << 80) - 1))
        return word

    @classmethod
    def unpack(cls, word):
        dec_data = word & ((1 << 80) - 1)
        word >>= 80
        dec_first = word & 1
        dec_valid = (word >> 1) & 1
        word >>= 2
        rx_data = word & ((1 << 96) - 1)
        word >>= 96
        return cls(rst_n=(word >> 3) & 1, rx_valid=(word >> 2) & 1, rx_first=(word >> 1) & 1,
                   rx_cef=word & 1, rx_data=rx_data, dec_valid=dec_valid,
                   dec_first=dec_first, dec_data=dec_data)


@dataclass
class PortOut:
    eq_valid: object = None
    eq_first: object = None
    eq_bins: object = None  # four (I, Q) pairs, a pair is None where unknown
    eq_nvar: object = None
    source_edge: object = None

    @property
    def eq_data(self):
        if self.eq_bins is None or any(z is None for z in self.eq_bins):
            return None
        return pack_bins(self.eq_bins, 14)

    def pack(self):
        """Expected-output word, unknown fields written as zeros."""
        word = (self.eq_valid or 0) & 1
        word = (word << 1) | ((self.eq_first or 0) & 1)
        word = (word << 112) | (self.eq_data or 0)
        word = (word << 16) | ((self.eq_nvar or 0) & 0xFFFF)
        return word


@dataclass
class Settings:
    update_en: int
    eq_en: int
    nv_track: int
    step: int
    smooth: int
    nvar_init: int
    inv_pow: int

    @classmethod
    def from_registers(cls, ctrl, nvar_init, inv_pow):
        return cls(update_en=ctrl & 1, eq_en=(ctrl >> 1) & 1, nv_track=(ctrl >> 2) & 1,
                   step=(ctrl >> 4) & 0xF, smooth=(ctrl >> 8) & 0x7,
                   nvar_init=nvar_init & 0xFFFF, inv_pow=inv_pow & 0xFFFF)


@dataclass
class Block:
    number: int
    cef: bool
    open_edge: int
    settings: Settings
    nvar: object
    seeded: bool
    output: bool
    decisions_allowed: bool
    gi: list
    cef_reference: list
    beats: int = 0
    count: int = 0
    total: object = 0
    last_edge: object = None
    complete: bool = False
    short: bool = False
    history: int = 0
    gap: object = None


def add_unknown(a, b):
    if a is None or b is None:
        return None
    return a + b


# MODEL

class FdeModel:
    """Edge-by-edge model of minke_fde as seen at its ports and registers."""

    def __init__(self, width=16, eco=False, gi=None, cef=None, ctrl=CTRL_RESET,
                 nvar_init=NVAR_INIT_RESET, inv_pow=INV_POW_RESET, metal=False):
        if not 12 <= width <= 16:
            raise ValueError("EST_WIDTH must be 12 to 16")
        self.width = width
        self.eco = eco
        self.metal = metal
        self.ctrl = ctrl
        self.nvar_init = nvar_init
        self.inv_pow = inv_pow
        self.gi = list(gi) if gi is not None else [None] * BINS
        self.cef = list(cef) if cef is not None else [None] * BINS
        self.estimates = [[[None] * BEATS for _ in range(2)] for _ in range(LANES)]
        self.received = [[[None] * BEATS for _ in range(3)] for _ in range(LANES)]
        self.edge = 0
        self.previous_rst_n = 1
        self.reset_windows = []
        self.in_reset = False
        self.powered = False
        self.recent_writes = []
        self.pending_outputs = {}
        self.pending_events = {}
        self.last_bins = None
        self.last_nvar = None
        self.blocks = []
        self.violations = []
        self._clear_core()

    # REGISTER SIDE

    def write_register(self, name, value):
        """Value holds from the next edge stepped on."""
        if name == "CTRL":
            self.ctrl = value & 0x7F7
        elif name == "NVAR_INIT":
            self.nvar_init = value & 0xFFFF
        elif name == "INV_POW":
            self.inv_pow = value & 0xFFFF
        elif name == "STATUS":
            self.status &= ~(value & (0x3F if self.metal else 0x1F))
        elif name == "REVISION" and self.metal:
            pass
        else:
            raise KeyError(name)

    def write_reference(self, memory, bin_index, word):
        table = self.gi if memory == "GI" else self.cef
        table[bin_index] = word & 0xFFFF_FFFF

    def registers(self):
        status = self.status
        if self.seeded:
            status |= SEEDED
        if self.in_reset:
            status |= CORE_RESET
        nvar = None
        if self.state is not None and self.nvar_last is not None:
            nvar = (self.state & 0xFFFF) | ((self.nvar_last & 0xFFFF) << 16)
        values = {
            "CTRL": self.ctrl,
            "NVAR_INIT": self.nvar_init,
            "INV_POW": self.inv_pow,
            "ID": ID_VALUE,
            "STATUS": status,
            "BLOCK_COUNT": self.block_count & 0xFFFF_FFFF,
            "NVAR": nvar,
            "ERR_COUNT": self.err_count,
            "ERR_SUM": self.err_sum,
        }
        if self.metal:
            values["REVISION"] = REVISION_VALUE
        return values

    # CORE STATE

    def _clear_core(self):
        self.block = None
        self.block_count = 0
        self.seeded = False
        self.history = {}
        self.state = self.nvar_init
        self.nvar_last = 0
        self.err_count = 0
        self.err_sum = 0
        self.status = 0
        self.last_complete_edge = None
        self.last_beat_edge = None

    def _enter_reset(self, t):
        self.powered = True
        for edge in [e for e in self.pending_outputs if e >= t]:
            del self.pending_outputs[edge]
        for edge in [e for e in self.pending_events if e >= t]:
            del self.pending_events[edge]

        # writes still in the lane pipeline when the reset lands are not known to complete
        for edge, bank, lane, slot, address in self.recent_writes:
            if edge + WRITE_DISTANCE >= t:
                bank[lane][slot][address] = None
        self.recent_writes = []
        self._clear_core()

    def _reset_edges(self, t, rst_n):
        if not rst_n and self.previous_rst_n:
            self.reset_windows.append([t + RESET_DEPTH, None])
        if rst_n and not self.previous_rst_n and self.reset_windows:
            window = self.reset_windows[-1]
            window[1] = t + RESET_DEPTH - 1
            if t - (window[0] - RESET_DEPTH) < 16:
                self.violations.append((t, "rst_n low for fewer than 16 cycles"))
        self.previous_rst_n = rst_n
        self.reset_windows = self.reset_windows[-2:]
        return any(start <= t and (end is None or t <= end) for start, end in self.reset_windows)

    # EVENTS

    def _fire_events(self, t):
        for action in self.pending_events.pop(t, []):
            action()

    def _schedule(self, edge, action):
        self.pending_events.setdefault(edge, []).append(action)

    def _statistics_event(self, block, update):
        def action():
            self.err_count = block.count
            self.err_sum = block.total
            if not update:
                return
            settings = block.settings
            if block.total is None or self.state is None:
                self.state = None
                return
            mean = block.total // BINS
            inst = usat((mean * settings.inv_pow) >> 16, 16)
            self.state = self.state + ((inst - self.state) >> settings.smooth)
        return action

    def _partial_event(self):
        self.status |= DEC_PARTIAL

    # BLOCKS

    def _close_short(self, t):
        block = self.block
        block.short = True
        block.history = 0
        self.history[block.number] = 0
        self.status |= BLOCK_SHORT
        self._schedule(t + ESTIMATOR_DELAY, self._statistics_event(block, False))

    def _open_block(self, t, cef):
        previous_complete = self.block is not None and self.block.complete
        if self.block is not None and not self.block.complete:
            self._close_short(t)
        gap = None
        if self.last_complete_edge is not None:
            gap = t - self.last_complete_edge
            if gap < MIN_GAP and previous_complete:
                self.status |= GAP_SHORT

        # a read that meets the previous block's last estimate writes on the single-port bank,
        # and the earlier block's last beats may take the new block's settings
        if self.last_beat_edge is not None and t - self.last_beat_edge < SAFE_GAP:
            for lane in range(LANES):
                for slot in range(2):
                    self.estimates[lane][slot] = [None] * BEATS
            for edge, out in self.pending_outputs.items():
                if out.source_edge is not None and out.source_edge >= t - SAFE_GAP:
                    self.pending_outputs[edge] = PortOut(source_edge=out.source_edge)

        number = self.block_count
        self.block_count += 1
        settings = Settings.from_registers(self.ctrl, self.nvar_init, self.inv_pow)
        if cef:
            self.seeded = True
            self.history[number - 1] = 0
            self.history[number - 2] = 0
        nvar = self.state if settings.nv_track else settings.nvar_init
        self.nvar_last = nvar
        block = Block(number=number, cef=bool(cef), open_edge=t, settings=settings, nvar=nvar,
                      seeded=self.seeded, output=(not cef) and self.seeded and bool(settings.eq_en),
                      decisions_allowed=(not cef) and self.history.get(number - 2, 0) == 1,
                      gi=list(self.gi), cef_reference=list(self.cef), gap=gap)
        self.history = {n: bit for n, bit in self.history.items() if n >= number - 2}
        self.block = block
        self.blocks.append(block)
        return block

    def _process_beat(self, t, port, decision_used):
        block = self.block
        address = block.beats
        block.beats += 1
        block.last_edge = t
        self.last_beat_edge = t
        number = block.number
        read_slot = number % 2
        write_slot = (number + 1) % 2
        received = unpack_bins(port.rx_data, 12)
        decisions = unpack_bins(port.dec_data, 10)
        eligible = decision_used and block.decisions_allowed
        outputs = []
        for lane in range(LANES):
            bin_index = LANES * address + lane
            y = received[lane]
            h = self.estimates[lane][read_slot][address]
            y_past = self.received[lane][number % 3][address]
            self.received[lane][(number + 2) % 3][address] = y
            self.recent_writes.append((t, self.received, lane, (number + 2) % 3, address))
            if block.cef:
                word = block.cef_reference[bin_index]
                h_new = None if word is None else seed_bin(y, reference_bin(word), self.width)
            elif eligible:
                word = block.gi[bin_index]
                if h is None or word is None or y_past is None:
                    h_new = None
                    err = None
                else:
                    x = decision_to_x(decisions[lane], reference_bin(word))
                    h_new, err = update_bin(h, y_past, x, block.settings.step,
                                            block.settings.update_en, self.width)
                block.count += 1
                block.total = add_unknown(block.total, err)
            else:
                h_new = h
            self.estimates[lane][write_slot][address] = h_new
            self.recent_writes.append((t, self.estimates, lane, write_slot, address))
            if block.output:
                if h_new is None or block.nvar is None:
                    outputs.append(None)
                else:
                    outputs.append(equalize_bin(h_new, y, block.nvar, self.width, self.eco))
        self.recent_writes = [w for w in self.recent_writes if w[0] + WRITE_DISTANCE >= t]

        if block.output:
            self.pending_outputs[t + LATENCY - 1] = PortOut(
                eq_valid=1, eq_first=int(address == 0), eq_bins=outputs,
                eq_nvar=block.nvar, source_edge=t)

        if block.beats == BEATS:
            block.complete = True
            block.history = int(block.output)
            self.history[number] = block.history
            self.last_complete_edge = t
            update = (not block.cef) and block.count == BINS
            self._schedule(t + ESTIMATOR_DELAY, self._statistics_event(block, update))
            if self.metal and not block.cef and 0 < block.count < BINS:
                self._schedule(t + PARTIAL_DELAY, self._partial_event)

    # EDGE

    def step(self, port):
        """Sample the inputs at the next edge; return the outputs just after it."""
        t = self.edge
        self.edge += 1
        in_reset = self._reset_edges(t, port.rst_n)
        if in_reset:
            if not self.in_reset:
                self._enter_reset(t)
            self.in_reset = True
            self.state = self.nvar_init
            return self._idle_output()
        self.in_reset = False
        if not self.powered:
            return PortOut()

        self._fire_events(t)

        accepted = False
        if port.rx_valid:
            if port.rx_first:
                self._open_block(t, port.rx_cef)
                accepted = True
            elif self.block is not None and not self.block.complete:
                accepted = True
            else:
                self.status |= RX_STRAY

        decision_used = False
        if port.dec_valid:
            if accepted and self.block.cef:
                pass
            elif accepted and port.dec_first == port.rx_first:
                decision_used = True
            else:
                self.status |= DEC_STRAY

        if accepted:
            self._process_beat(t, port, decision_used)

        out = self.pending_outputs.pop(t, None)
        if out is None:
            return self._idle_output()
        self.last_bins = out.eq_bins
        self.last_nvar = out.eq_nvar
        return out

    def _idle_output(self):
        return PortOut(eq_valid=0, eq_first=0, eq_bins=self.last_bins, eq_nvar=self.last_nvar)

    def run(self, stimulus, register_writes=(), reference_writes=()):
        """Step through a whole stimulus.

        register_writes holds (edge, name, value) and reference_writes holds
        (edge, memory, bin, word); each value holds after its edge.
        """
        registers = {}
        for edge, name, value in register_writes:
            registers.setdefault(edge, []).append((name, value))
        references = {}
        for edge, memory, bin_index, word in reference_writes:
            references.setdefault(edge, []).append((memory, bin_index, word))
        outputs = []
        for port in stimulus:
            for name, value in registers.get(self.edge, []):
                self.write_register(name, value)
            for memory, bin_index, word in references.get(self.edge, []):
                self.write_reference(memory, bin_index, word)
            outputs.append(self.step(port))
        return outputs


# VECTOR FILES

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_cases(folder, expect="expect.hex"):
    """Return (config, gi, cef, stimulus, expected words) of a vector folder."""
    ctrl, nvar_init, inv_pow = read_hex(f"{folder}/config.hex")
    gi = []
    for word in read_hex(f"{folder}/gi.hex"):
        gi.extend((word >> (32 * k)) & 0xFFFF_FFFF for k in range(LANES))
    cef = []
    for word in read_hex(f"{folder}/cef.hex"):
        cef.extend((word >> (32 * k)) & 0xFFFF_FFFF for k in range(LANES))
    stimulus = [PortIn.unpack(word) for word in read_hex(f"{folder}/stim.hex")]
    expected = read_hex(f"{folder}/{expect}")
    return (ctrl, nvar_init, inv_pow), gi, cef, stimulus, expected


# FIGURES

def figures(outputs):
    """Bins per cycle during output blocks and the largest port-to-port latency."""
    spans = []
    beats = 0
    start = None
    latency = 0
    for edge, out in enumerate(outputs):
        if not out.eq_valid:
            continue
        latency = max(latency, edge + 1 - out.source_edge)
        if out.eq_first:
            if start is not None:
                spans.append((start, last, beats))
            start = edge
            beats = 0
        beats += 1
        last = edge
    if start is not None:
        spans.append((start, last, beats))
    bins = sum(count * LANES for _, _, count in spans)
    cycles = sum(end - begin + 1 for begin, end, _ in spans)
    return {"bins_per_cycle": bins / cycles if cycles else 0.0, "latency_cycles": latency,
            "blocks": len(spans)}


def sustained_workload(blocks, period=BLOCK_PERIOD, seed=1):
    """A CEF block and data blocks at the block period, flat channel, no gaps."""
    import random
    generator = random.Random(seed)
    stimulus = [PortIn(rst_n=0) for _ in range(20)]
    stimulus += [PortIn() for _ in range(RESET_DEPTH)]
    cef_word = reference_word(8192, -8192)
    for number in range(blocks + 1):
        for beat in range(period):
            if beat >= BEATS:
                stimulus.append(PortIn())
                continue
            if number == 0:
                bins = [(256, 256)] * LANES
            else:
                bins = [(generator.choice((-384, -128, 128, 384)), generator.choice((-384, -128, 128, 384)))
                        for _ in range(LANES)]
            stimulus.append(PortIn(rx_valid=1, rx_first=int(beat == 0), rx_cef=int(number == 0),
                                   rx_data=pack_bins(bins, 12)))
    stimulus += [PortIn() for _ in range(LATENCY + 2)]
    return stimulus, [0] * BINS, [cef_word] * BINS


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the model on a workload and print its figures.")
    parser.add_argument("--cases", help="vector folder (config.hex, gi.hex, cef.hex, stim.hex, expect.hex)")
    parser.add_argument("--blocks", type=int, default=8, help="data blocks of the sustained workload")
    parser.add_argument("--width", type=int, default=16, help="EST_WIDTH")
    parser.add_argument("--eco", action="store_true", help="denominator floor and output saturation")
    parser.add_argument("--metal", action="store_true", help="STATUS.DEC_PARTIAL and the REVISION register")
    arguments = parser.parse_args(argv)

    if arguments.cases:
        (ctrl, nvar_init, inv_pow), gi, cef, stimulus, expected = read_cases(
            arguments.cases, "expect_eco.hex" if arguments.eco else "expect.hex")
        model = FdeModel(width=arguments.width, eco=arguments.eco, gi=gi, cef=cef,
                         ctrl=ctrl, nvar_init=nvar_init, inv_pow=inv_pow, metal=arguments.metal)
    else:
        stimulus, gi, cef = sustained_workload(arguments.blocks)
        expected = None
        model = FdeModel(width=arguments.width, eco=arguments.eco, gi=gi, cef=cef, metal=arguments.metal)
    outputs = model.run(stimulus)
    result = figures(outputs)
    print(f"FIGURE bins_per_cycle {result['bins_per_cycle']:.2f}")
    print(f"FIGURE latency_cycles {result['latency_cycles']}")
    print(f"FIGURE output_blocks {result['blocks']}")
    if expected is not None:
        mismatches = [edge for edge, (out, word) in enumerate(zip(outputs, expected)) if out.pack() != word]
        if len(expected) != len(outputs):
            mismatches.append(len(outputs))
        print(f"FIGURE expect_mismatches {len(mismatches)}")
        if mismatches:
            print(f"first mismatch at edge {mismatches[0]}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
