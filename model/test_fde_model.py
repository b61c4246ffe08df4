import filecmp
import os
import random
import shutil
import subprocess
import sys
from fractions import Fraction

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases", "model")
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import fde_model as fde

LEVELS = (-384, -128, 128, 384)


# HELPERS

class Driver:
    def __init__(self, **options):
        options.setdefault("gi", [0] * fde.BINS)
        options.setdefault("cef", [fde.reference_word(8192, 0)] * fde.BINS)
        self.model = fde.FdeModel(**options)
        self.outputs = []

    @property
    def t(self):
        return self.model.edge

    def edge(self, port=None):
        out = self.model.step(port or fde.PortIn())
        self.outputs.append(out)
        return out

    def idle(self, count):
        for _ in range(count):
            self.edge()

    def reset(self, length=16):
        for _ in range(length):
            self.edge(fde.PortIn(rst_n=0))
        self.idle(fde.RESET_DEPTH)

    def block(self, received, cef=False, decisions=None, beats=fde.BEATS, gaps=None):
        """Drive one block; return the edges of its beats."""
        edges = []
        for beat in range(beats):
            self.idle((gaps or {}).get(beat, 0))
            dec = decisions(beat) if decisions else None
            edges.append(self.t)
            self.edge(fde.PortIn(rx_valid=1, rx_first=int(beat == 0), rx_cef=int(cef),
                                 rx_data=fde.pack_bins(received(beat), 12),
                                 dec_valid=int(dec is not None), dec_first=int(dec is not None and beat == 0),
                                 dec_data=fde.pack_bins(dec, 10) if dec else 0))
        return edges


def true_channel(bin_index):
    return complex(0.8 + 0.6 * ((bin_index * 37) % 11) / 10, -0.5 + ((bin_index * 53) % 7) / 7)


def cef_received(beat):
    return [(round(true_channel(4 * beat + k).real * 512), round(true_channel(4 * beat + k).imag * 512))
            for k in range(4)]


def symbols(block):
    generator = random.Random(block)
    return [[(generator.choice(LEVELS), generator.choice(LEVELS)) for _ in range(4)] for _ in range(fde.BEATS)]


def data_received(block, noise=0):
    generator = random.Random(1000 + block)
    table = symbols(block)

    def received(beat):
        bins = []
        for k in range(4):
            y = true_channel(4 * beat + k) * complex(*table[beat][k])
            y += complex(generator.gauss(0, noise), generator.gauss(0, noise)) if noise else 0
            bins.append((fde.sat(round(y.real), 12), fde.sat(round(y.imag), 12)))
        return bins
    return received


def true_decisions(block):
    table = symbols(block)
    return lambda beat: table[beat]


def standard_run(driver, data_blocks, gap=71, decisions=True):
    """CEF block then data blocks at the block period, decisions from the transmitted symbols."""
    edges = [driver.block(cef_received, cef=True)]
    driver.idle(gap)
    for number in range(1, data_blocks + 1):
        dec = true_decisions(number - 2) if decisions and number >= 2 else None
        edges.append(driver.block(data_received(number), decisions=dec))
        driver.idle(gap)
    return edges


def reciprocal_errors(function):
    """Worst error of r1 below 2^31 / m over every mantissa, and the largest r1."""
    worst = Fraction(0)
    largest = 0
    for mantissa in range(1 << 15, 1 << 16):
        r1, p = function(mantissa)
        assert p == 15
        worst = max(worst, abs(Fraction(1 << 31, mantissa) - r1))
        largest = max(largest, r1)
    return worst, largest


# ARITHMETIC

def test_operators():
    assert fde.sat(40000, 16) == 32767 and fde.sat(-40000, 16) == -32768
    assert fde.usat(-5, 16) == 0 and fde.usat(70000, 16) == 65535
    assert fde.rnd(3, 1) == 2 and fde.rnd(-3, 1) == -1 and fde.rnd(-5, 2) == -1
    assert fde.wrap(8192, 14) == -8192 and fde.wrap(-8193, 14) == 8191


def test_reciprocal_every_mantissa():
    worst, largest = reciprocal_errors(fde.reciprocal)
    assert largest < 1 << 16
    assert worst < 2


def test_reciprocal_check_fails_on_a_bad_seed_table():
    def bad(den):
        p = den.bit_length() - 1
        mantissa = den << (15 - p)
        index = (mantissa >> 8) - 128
        r0 = (1 << 31) // ((1 << 15) + 256 * index)
        return (r0 * ((1 << 32) - mantissa * r0)) >> 31, p
    worst, _ = reciprocal_errors(bad)
    assert worst >= 2


def test_reciprocal_against_exact_division():
    generator = random.Random(3)
    for _ in range(20000):
        den = generator.randrange(1, 1 << generator.randrange(1, 34))
        r1, p = fde.reciprocal(den)
        exact = Fraction(1 << (16 + p), den)
        assert -2 < exact - r1 < 2
        assert 2 ** p <= den < 2 ** (p + 1)


@pytest.mark.parametrize("width", [12, 14, 16])
def test_equalize_against_exact_division(width):
    generator = random.Random(width)
    f = width - 4
    limit = 1 << (width - 1)
    checked = 0
    for _ in range(5000):
        h = (generator.randrange(-limit, limit), generator.randrange(-limit, limit))
        y = (generator.randrange(-2048, 2048), generator.randrange(-2048, 2048))
        nvar = generator.randrange(0, 1 << 16)
        den = h[0] ** 2 + h[1] ** 2 + nvar * 2 ** (2 * f - 12)
        if den == 0:
            continue
        mr = h[0] * y[0] + h[1] * y[1]
        mi = h[0] * y[1] - h[1] * y[0]
        exact = (Fraction(mr * 2 ** (f + 3), den), Fraction(mi * 2 ** (f + 3), den))
        if max(abs(exact[0]), abs(exact[1])) > 8000:
            continue
        z = fde.equalize_bin(h, y, nvar, width)
        assert abs(z[0] - exact[0]) <= 1 and abs(z[1] - exact[1]) <= 1
        checked += 1
    assert checked > 1000


def test_equalize_wraps_and_eco_saturates_and_floors():
    h = (40, 0)
    y = (150, -150)
    z = fde.equalize_bin(h, y, 0, 14)
    raw = fde.rnd((40 * 150) * fde.reciprocal(1600)[0], fde.reciprocal(1600)[1] + 3)
    assert raw > 8191
    assert z[0] == fde.wrap(raw, 14)
    eco = fde.equalize_bin(h, y, 0, 14, eco=True)
    floored = Fraction(40 * 150 * 2 ** 13, 1 << 14)
    assert abs(eco[0] - floored) <= 1 and abs(eco[1] + floored) <= 1
    assert fde.equalize_bin(h, (1500, -1500), 0, 14, eco=True) == (8191, -8192)
    assert fde.equalize_bin((1024, 0), (2047, 0), 0, 14, eco=True)[0] == 8191
    assert fde.equalize_bin((0, 0), (100, 100), 0, 14) == (0, 0)


def test_eco_floor_leaves_a_weak_channel_alone():
    # |H'| = 0.5 at the reset noise variance, which a floor at |H'|^2 = 1 would flatten to 768
    h = (2048, 0)
    y = (192, 192)
    z = fde.equalize_bin(h, y, 0x40, 16, eco=True)
    assert z == fde.equalize_bin(h, y, 0x40, 16) == (2891, 2891)
    assert min(LEVELS, key=lambda level: abs(z[0] / 8 - level)) == 384
    assert fde.rnd(2048 * 192 * 65535, 16 + 9) == 768


def test_eco_floor_and_saturation_bounds():
    for width in range(12, 17):
        f = width - 4
        assert fde.reciprocal(1 << (2 * width - 14)) == (65535, 2 * width - 14)

        # an estimate of two noise units, so that nvar 62 puts den exactly on the floor
        h = (1 << (f - 6), 1 << (f - 6))
        y = (500, -300)
        mr = h[0] * y[0] + h[1] * y[1]
        mi = h[0] * y[1] - h[1] * y[0]
        floored = (fde.rnd(mr * 65535, width + 3), fde.rnd(mi * 65535, width + 3))
        for nvar in (0, 1, 30, 62):
            assert fde.equalize_bin(h, y, nvar, width, eco=True) == floored
        above = fde.equalize_bin(h, y, 63, width, eco=True)
        assert above == fde.equalize_bin(h, y, 63, width) and above != floored
        assert fde.equalize_bin((0, 0), y, 0, width, eco=True) == (0, 0)

        # the floor is |H'| = 1/8, and a weaker estimate takes it
        edge = (1 << (f - 3), 0)
        weaker = ((1 << (f - 3)) - 1, 0)
        assert fde.equalize_bin(edge, (100, -100), 0, width, eco=True) == (6400, -6400)
        assert fde.equalize_bin(weaker, (100, -100), 0, width, eco=True) == \
            (fde.rnd(weaker[0] * 100 * 65535, width + 3), fde.rnd(-weaker[0] * 100 * 65535, width + 3))
        assert fde.equalize_bin(weaker, (100, -100), 0, width) != \
            fde.equalize_bin(weaker, (100, -100), 0, width, eco=True)

        # |H'| = 1 with full-scale Y leaves 14 bits at both ends
        full = fde.equalize_bin((1 << f, 0), (2047, -2048), 0, width, eco=True)
        assert full == (8191, -8192)
        assert fde.equalize_bin((1 << f, 0), (2047, -2048), 0, width) != full


def test_eco_clamp_edges():
    # on the floor, Z = floor((a + 1) / 2) with a = floor(M 65535 / 2^18)
    for yr, expected in ((127, 8128), (128, 8191), (-128, -8192), (-129, -8192), (-2048, -8192)):
        assert fde.equalize_bin((512, 0), (yr, 0), 0, 16, eco=True)[0] == expected
    assert fde.equalize_bin((512, 0), (128, 0), 0, 16)[0] == -8192
    # an estimate just under the floor with full-scale Y gives the largest a, which needs 20 bits
    h = (357, 367)
    r1, p = fde.reciprocal(1 << 18)
    a = ((h[0] + h[1]) * -2048 * r1) >> p
    assert a == -370683 and -(1 << 19) <= a < -(1 << 18)
    assert fde.equalize_bin(h, (-2048, -2048), 0, 16, eco=True)[0] == -8192


def test_eco_clamp_covers_every_scaled_value():
    # cycle 20 clamps the 15 low bits of a from its 20 bits, and cycle 21 rounds them as frozen
    def field(value, high, low):
        return (value >> low) & ((1 << (high - low + 1)) - 1)

    for a in range(-(1 << 19), 1 << 19):
        bits = a & 0xFFFFF
        over = not field(bits, 19, 19) and (field(bits, 18, 14) != 0 or field(bits, 13, 0) == 0x3FFF)
        under = field(bits, 19, 19) and field(bits, 18, 14) != 0x1F
        scaled = 0x3FFE if over else 0x4000 if under else field(bits, 14, 0)
        assert ((scaled + 1) & 0x7FFF) >> 1 == fde.sat((a + 1) >> 1, 14) & 0x3FFF


def test_update_direction():
    generator = random.Random(5)
    true = (700, -300)
    h = (1100, 200)
    distance = abs(complex(*h) - complex(*true))
    for _ in range(200):
        x = (generator.choice(LEVELS), generator.choice(LEVELS))
        yp = (fde.rnd(true[0] * x[0] - true[1] * x[1], 10), fde.rnd(true[0] * x[1] + true[1] * x[0], 10))
        h, err = fde.update_bin(h, yp, x, 3, 1, 14)
    assert abs(complex(*h) - complex(*true)) < 0.02 * distance
    h1, err = fde.update_bin((0, 0), (100, 0), (256, 0), 0, 1, 14)
    assert h1[0] > 0 and h1[1] == 0 and err == 10000
    h2, err = fde.update_bin((0, 0), (0, 100), (256, 0), 0, 1, 14)
    assert h2[1] > 0 and h2[0] == 0
    assert fde.update_bin((5, 6), (100, 0), (256, 0), 0, 0, 14) == ((5, 6), 99 ** 2 + 2 ** 2)
    assert fde.update_bin((0, 0), (2047, 2047), (0, 0), 0, 1, 14)[1] == 65535


def test_seed_recovers_the_channel():
    generator = random.Random(9)
    for _ in range(500):
        h = complex(generator.uniform(-2, 2), generator.uniform(-2, 2))
        c = complex(generator.randrange(-600, 600), generator.randrange(-600, 600))
        if abs(c) < 200:
            continue
        r = (2 ** 22) * c.conjugate() / abs(c) ** 2
        r = (fde.sat(round(r.real), 16), fde.sat(round(r.imag), 16))
        y = h * c
        y = (round(y.real), round(y.imag))
        seed = fde.seed_bin(y, r, 14)
        assert abs(complex(*seed) / 1024 - h) < 0.01


# BLOCKS AND BANKS

def test_banks_across_a_cef_block_and_six_data_blocks():
    driver = Driver()
    driver.reset()
    width = driver.model.width
    estimate = {}
    for beat in range(fde.BEATS):
        for k in range(4):
            estimate[(beat, k)] = fde.seed_bin(cef_received(beat)[k], (8192, 0), width)
    received = {}
    edges = standard_run(driver, 6)
    driver.idle(30)
    for number in range(1, 7):
        received[number] = [data_received(number)(beat) for beat in range(fde.BEATS)]
        block = driver.model.blocks[number]
        assert block.nvar == 64
        if number >= 3:
            decisions = symbols(number - 2)
            for beat in range(fde.BEATS):
                for k in range(4):
                    estimate[(beat, k)], _ = fde.update_bin(estimate[(beat, k)], received[number - 2][beat][k],
                                                            decisions[beat][k], 4, 1, width)
        assert block.count == (fde.BINS if number >= 3 else 0)
        for beat in range(fde.BEATS):
            out = driver.outputs[edges[number][beat] + 21]
            assert out.eq_valid == 1 and out.eq_first == int(beat == 0)
            expected = [fde.equalize_bin(estimate[(beat, k)], received[number][beat][k], 64, width)
                        for k in range(4)]
            assert out.eq_bins == expected
        # the banks are read at the end, so only each bank's last writer is compared
        if number < 5:
            continue
        slot = (number + 1) % 2
        for beat in range(fde.BEATS):
            for k in range(4):
                assert driver.model.estimates[k][slot][beat] == estimate[(beat, k)]


def test_equalized_output_is_the_transmitted_symbol():
    driver = Driver(ctrl=0x0213, nvar_init=0)
    driver.reset()
    edges = standard_run(driver, 4)
    table = symbols(4)
    for beat in range(fde.BEATS):
        out = driver.outputs[edges[4][beat] + 21]
        for k in range(4):
            assert abs(out.eq_bins[k][0] / 8 - table[beat][k][0]) < 2
            assert abs(out.eq_bins[k][1] / 8 - table[beat][k][1]) < 2


def test_history_bits_across_two_preambles_and_a_core_reset():
    driver = Driver()
    driver.reset()
    kinds = ["cef", "data", "data", "data", "data", "cef", "data", "data", "data", "noeq", "data", "data"]
    for number, kind in enumerate(kinds):
        driver.model.write_register("CTRL", 0x241 if kind == "noeq" else 0x243)
        if kind == "cef":
            driver.block(cef_received, cef=True, decisions=true_decisions(0))
        else:
            driver.block(data_received(number), decisions=true_decisions(0))
        driver.idle(71)
    counts = [block.count for block in driver.model.blocks]
    assert counts == [0, 0, 0, 1024, 1024, 0, 0, 0, 1024, 1024, 1024, 0]
    assert [block.history for block in driver.model.blocks] == [0, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1, 1]
    assert driver.model.status & fde.DEC_STRAY == 0

    driver.model.write_register("CTRL", 0x243)
    driver.reset()
    assert not driver.model.seeded and driver.model.registers()["BLOCK_COUNT"] == 0
    start = len(driver.model.blocks)
    data_edges = driver.block(data_received(1), decisions=true_decisions(0))
    driver.idle(71)
    driver.block(cef_received, cef=True)
    driver.idle(71)
    for number in range(3):
        driver.block(data_received(number), decisions=true_decisions(0))
        driver.idle(71)
    after = driver.model.blocks[start:]
    assert [block.number for block in after] == [0, 1, 2, 3, 4]
    assert [block.count for block in after] == [0, 0, 0, 0, 1024]
    assert not any(driver.outputs[edge + 21].eq_valid for edge in data_edges)


# NOISE ESTIMATOR

def estimator_step(state, total, inv_pow, smooth):
    inst = fde.usat(((total // 1024) * inv_pow) >> 16, 16)
    return state + ((inst - state) >> smooth)


def test_estimator_arithmetic_floors_toward_minus_infinity():
    assert estimator_step(100, 37 * 1024 * 65536 // 2048, 2048, 2) == 100 + ((37 - 100) >> 2) == 84


def test_estimator_hold_and_the_t_l_plus_24_rule():
    driver = Driver(ctrl=0x0237, nvar_init=64, inv_pow=2048)
    driver.reset()
    blocks = driver.model.blocks
    driver.block(cef_received, cef=True)
    driver.idle(71)
    driver.block(data_received(1, noise=30))
    driver.idle(71)
    driver.block(data_received(2, noise=30))
    driver.idle(71)
    edges3 = driver.block(data_received(3, noise=30), decisions=true_decisions(1))
    t_l = edges3[-1]
    driver.idle(23 - 1)
    assert driver.model.registers()["ERR_COUNT"] == 0
    edges4 = driver.block(data_received(4, noise=30), decisions=true_decisions(2))
    assert driver.model.registers()["ERR_COUNT"] == 1024
    assert edges4[0] == t_l + 23
    assert blocks[4].nvar == 64
    state3 = estimator_step(64, blocks[3].total, 2048, 2)
    assert state3 != 64
    t_l = edges4[-1]
    driver.idle(24 - 1)
    edges5 = driver.block(data_received(5, noise=30), decisions=true_decisions(3))
    assert edges5[0] == t_l + 24
    state4 = estimator_step(state3, blocks[4].total, 2048, 2)
    assert blocks[5].nvar == state4 != state3
    assert driver.model.status & fde.GAP_SHORT

    # one missing decision beat holds the state
    driver.idle(71)
    table = symbols(4)
    driver.block(data_received(6, noise=30), decisions=lambda beat: None if beat == 100 else table[beat])
    driver.idle(71)
    held = blocks[6]
    assert held.count == 1020
    driver.block(data_received(7, noise=30))
    assert driver.model.registers()["ERR_COUNT"] == 1020
    state5 = estimator_step(state4, blocks[5].total, 2048, 2)
    assert blocks[7].nvar == state5
    assert driver.model.registers()["NVAR"] == state5 | (state5 << 16)


def test_nvar_init_when_tracking_is_off():
    driver = Driver(ctrl=0x0233, nvar_init=99)
    driver.reset()
    standard_run(driver, 4)
    assert [block.nvar for block in driver.model.blocks] == [99] * 5
    assert driver.model.state != 99


# SHORT BLOCKS, GAPS AND STRAYS

def test_short_block():
    driver = Driver()
    driver.reset()
    driver.block(cef_received, cef=True)
    driver.idle(71)
    driver.block(data_received(1))
    driver.idle(71)
    driver.block(data_received(2))
    driver.idle(71)
    short = driver.block(data_received(3), decisions=true_decisions(1), beats=128)
    driver.idle(71)
    assert driver.model.status & fde.BLOCK_SHORT == 0
    opening = driver.block(data_received(4), decisions=true_decisions(2))
    assert driver.model.status & fde.BLOCK_SHORT
    assert driver.model.status & fde.GAP_SHORT == 0
    assert driver.outputs[short[-1] + 21].eq_valid == 1
    assert driver.outputs[short[-1] + 22].eq_valid == 0
    block3 = driver.model.blocks[3]
    assert block3.short and block3.history == 0 and block3.count == 512
    driver.idle(71)
    driver.block(data_received(5), decisions=true_decisions(3))
    assert driver.model.blocks[5].count == 0
    assert driver.model.blocks[4].nvar == 64


def test_short_block_statistics_edge():
    driver = Driver()
    driver.reset()
    driver.block(cef_received, cef=True)
    driver.idle(71)
    driver.block(data_received(1))
    driver.idle(71)
    driver.block(data_received(2))
    driver.idle(71)
    driver.block(data_received(3), decisions=true_decisions(1), beats=10)
    driver.idle(40)
    opening = driver.t
    driver.edge(fde.PortIn(rx_valid=1, rx_first=1, rx_data=0))
    while driver.t <= opening + 24:
        assert driver.model.registers()["ERR_COUNT"] == 0
        driver.edge()
    assert driver.model.registers()["ERR_COUNT"] == 40


@pytest.mark.parametrize("gap,flag,known", [(32, 0, True), (31, 1, True), (12, 1, True), (11, 1, False)])
def test_gaps_between_blocks(gap, flag, known):
    driver = Driver()
    driver.reset()
    driver.block(cef_received, cef=True)
    driver.idle(71)
    last = driver.block(data_received(1))[-1]
    driver.idle(gap - 1)
    edges = driver.block(data_received(2))
    assert edges[0] - last == gap
    assert bool(driver.model.status & fde.GAP_SHORT) == bool(flag)
    driver.idle(30)
    out = driver.outputs[edges[0] + 21]
    assert out.eq_valid == 1
    assert (out.eq_data is not None) == known


def test_gaps_inside_a_block_keep_their_timing():
    driver = Driver()
    driver.reset()
    driver.block(cef_received, cef=True)
    driver.idle(71)
    edges = driver.block(data_received(1), gaps={0: 0, 1: 3, 200: 1, 255: 7})
    driver.idle(30)
    valid = [edge - 21 for edge, out in enumerate(driver.outputs) if out.eq_valid]
    assert valid == edges
    assert [driver.outputs[edge + 21].eq_first for edge in edges[:2]] == [1, 0]
    first = driver.outputs[edges[0] + 21]
    for edge in range(edges[0] + 22, edges[1] + 21):
        out = driver.outputs[edge]
        assert out.eq_valid == 0 and out.eq_first == 0
        assert out.eq_bins == first.eq_bins and out.eq_nvar == first.eq_nvar


def test_strays():
    driver = Driver()
    driver.reset()
    driver.edge(fde.PortIn(rx_valid=1))
    assert driver.model.status == fde.RX_STRAY
    driver.model.write_register("STATUS", fde.RX_STRAY)
    driver.block(cef_received, cef=True, decisions=lambda beat: [(1, 1)] * 4)
    assert driver.model.status == 0
    driver.edge(fde.PortIn(dec_valid=1))
    assert driver.model.status == fde.DEC_STRAY
    driver.model.write_register("STATUS", 0x1F)
    driver.idle(71)
    driver.block(data_received(1), decisions=lambda beat: [(0, 0)] * 4, beats=3)
    assert driver.model.status == 0
    driver.edge(fde.PortIn(rx_valid=1, rx_first=0, dec_valid=1, dec_first=1))
    assert driver.model.status == fde.DEC_STRAY
    driver.model.write_register("STATUS", 0x1F)
    driver.block(data_received(1))
    assert driver.model.status == fde.BLOCK_SHORT
    driver.edge(fde.PortIn(rx_valid=1, dec_valid=1))
    assert driver.model.status == fde.RX_STRAY | fde.DEC_STRAY | fde.BLOCK_SHORT


# LATENCY AND RESET

def test_latency_and_nvar_on_every_beat():
    driver = Driver()
    driver.reset()
    edges = standard_run(driver, 2)
    driver.idle(30)
    for edge in edges[1] + edges[2]:
        out = driver.outputs[edge + fde.LATENCY - 1]
        assert out.eq_valid == 1 and out.source_edge == edge and out.eq_nvar == 64
    assert not any(driver.outputs[edge + 21].eq_valid for edge in edges[0])
    assert fde.figures(driver.outputs) == {"bins_per_cycle": 4.0, "latency_cycles": 22, "blocks": 2}


def test_outputs_unknown_before_the_first_reset():
    driver = Driver()
    for _ in range(3):
        assert driver.edge(fde.PortIn(rst_n=0)).eq_valid is None
    driver.edge(fde.PortIn(rst_n=0, rx_valid=1, rx_first=1))
    assert driver.edge(fde.PortIn(rst_n=0)).eq_valid == 0


def test_core_reset_edges():
    driver = Driver()
    driver.reset()
    driver.block(cef_received, cef=True)
    driver.idle(71)
    driver.model.write_register("NVAR_INIT", 77)
    t0 = driver.t + 100
    received = data_received(1)
    for beat in range(fde.BEATS):
        rst_n = 0 if t0 <= driver.t < t0 + 16 else 1
        driver.edge(fde.PortIn(rst_n=rst_n, rx_valid=1, rx_first=int(beat == 0), rx_data=fde.pack_bins(received(beat), 12)))
        if driver.t - 1 == t0 + 3:
            assert not driver.model.in_reset
        if t0 + 4 <= driver.t - 1 <= t0 + 16 + 3:
            assert driver.model.registers()["STATUS"] == fde.CORE_RESET
            assert driver.model.registers()["NVAR"] == 77
    assert driver.outputs[t0 + 3].eq_valid == 1
    assert all(out.eq_valid == 0 for out in driver.outputs[t0 + 4:])
    assert driver.model.status == fde.RX_STRAY

    # first accepted beat at t1+4
    driver.model.write_register("STATUS", 0x1F)
    for _ in range(16):
        driver.edge(fde.PortIn(rst_n=0))
    t1 = driver.t
    driver.idle(3)
    driver.edge(fde.PortIn(rx_valid=1, rx_first=1, rx_cef=1))
    assert driver.model.registers()["BLOCK_COUNT"] == 0 and not driver.model.seeded
    driver.edge(fde.PortIn(rx_valid=1, rx_first=1, rx_cef=1))
    assert driver.t - 1 == t1 + 4
    assert driver.model.registers()["BLOCK_COUNT"] == 1 and driver.model.seeded
    assert driver.model.status == 0


def test_a_short_cef_block_leaves_bins_unknown_after_power_up():
    driver = Driver()
    driver.reset()
    driver.block(cef_received, cef=True, beats=100)
    driver.idle(71)
    edges = driver.block(data_received(1))
    driver.idle(30)
    assert driver.outputs[edges[99] + 21].eq_data is not None
    assert driver.outputs[edges[100] + 21].eq_data is None
    assert driver.outputs[edges[100] + 21].eq_valid == 1


def test_block_takes_register_values_at_its_first_beat():
    driver = Driver()
    driver.reset()
    driver.block(cef_received, cef=True)
    driver.idle(71)
    driver.model.write_register("CTRL", 0x241)
    edges = driver.block(data_received(1), beats=1)
    driver.model.write_register("CTRL", 0x243)
    driver.block(data_received(1), beats=fde.BEATS)
    assert driver.model.blocks[1].settings.eq_en == 0
    assert driver.model.blocks[2].settings.eq_en == 1
    driver.idle(30)
    assert driver.outputs[edges[0] + 21].eq_valid == 0


@pytest.mark.parametrize("width", [12, 16])
def test_other_widths(width):
    cef = [fde.reference_word(8192, 0)] * fde.BINS
    driver = Driver(width=width, cef=cef)
    driver.reset()
    edges = standard_run(driver, 3)
    table = symbols(3)
    for beat in range(0, fde.BEATS, 17):
        out = driver.outputs[edges[3][beat] + 21]
        for k in range(4):
            assert abs(out.eq_bins[k][0] / 8 - table[beat][k][0] * 4096 / (4096 + 64 / abs(true_channel(4 * beat + k)) ** 2)) < 3


def test_eco_option_changes_only_the_output():
    def weak_seed(beat):
        return [(round(i / 16), round(q / 16)) for i, q in cef_received(beat)]

    plain = Driver()
    eco = Driver(eco=True)
    for driver in (plain, eco):
        driver.reset()
        # a seed 24 dB under the channel and no noise term, so that the floor and the clamps act
        driver.model.write_register("NVAR_INIT", 0)
        driver.block(weak_seed, cef=True)
        driver.idle(71)
        for number in range(1, 5):
            driver.block(data_received(number), decisions=true_decisions(number - 2) if number >= 2 else None)
            driver.idle(71)
    assert [b.total for b in plain.model.blocks] == [b.total for b in eco.model.blocks]
    assert plain.model.estimates == eco.model.estimates
    assert any(a.eq_bins != b.eq_bins for a, b in zip(plain.outputs, eco.outputs) if a.eq_valid)



# RELEASE 1.4: DEC_PARTIAL AND REVISION

def some_decisions(block, kept):
    """Decisions of block n-2 on the beats for which kept(beat) holds."""
    table = symbols(block)
    return lambda beat: table[beat] if kept(beat) else None


def metal_driver(**options):
    """A core after a preamble and two data blocks, so the next block has eligible decisions."""
    driver = Driver(metal=True, **options)
    driver.reset()
    standard_run(driver, 2)
    return driver


def partial_flag(driver):
    return bool(driver.model.registers()["STATUS"] & fde.DEC_PARTIAL)


def test_metal_flag_is_set_at_t_l_plus_11():
    driver = metal_driver()
    edges = driver.block(data_received(3), decisions=some_decisions(1, lambda beat: beat < 10))
    driver.idle(fde.PARTIAL_DELAY - 1)
    assert not partial_flag(driver)
    driver.edge()
    assert driver.t - 1 == edges[-1] + fde.PARTIAL_DELAY
    assert partial_flag(driver)
    driver.idle(fde.ESTIMATOR_DELAY - fde.PARTIAL_DELAY - 1)
    assert driver.model.registers()["ERR_COUNT"] == 0
    driver.edge()
    assert driver.model.registers()["ERR_COUNT"] == 40


@pytest.mark.parametrize("kept,count,flag", [
    (lambda beat: True, 1024, False),
    (lambda beat: False, 0, False),
    (lambda beat: beat == 0, 4, True),
    (lambda beat: beat != 255, 1020, True),
    (lambda beat: beat % 2 == 1, 512, True),
])
def test_metal_flag_follows_the_count_of_a_complete_data_block(kept, count, flag):
    driver = metal_driver()
    driver.block(data_received(3), decisions=some_decisions(1, kept))
    driver.idle(fde.ESTIMATOR_DELAY + 1)
    assert driver.model.registers()["ERR_COUNT"] == count
    assert partial_flag(driver) == flag


def test_metal_flag_stays_clear_after_preambles_and_short_blocks():
    driver = metal_driver()
    partial = some_decisions(1, lambda beat: beat < 100)
    driver.block(cef_received, cef=True, decisions=partial)
    driver.idle(71)
    for number in (4, 5):
        driver.block(data_received(number), decisions=partial)
        driver.idle(71)
    assert [block.count for block in driver.model.blocks[-3:]] == [0, 0, 0]
    driver.block(data_received(6), decisions=some_decisions(4, lambda beat: True))
    driver.idle(71)
    driver.block(data_received(7), decisions=some_decisions(5, lambda beat: beat < 60), beats=100)
    driver.idle(40)
    driver.block(data_received(8), decisions=some_decisions(6, lambda beat: True), beats=255)
    driver.idle(40)
    driver.block(data_received(9))
    driver.idle(fde.ESTIMATOR_DELAY + 1)
    assert [block.count for block in driver.model.blocks[-4:]] == [1024, 240, 1020, 0]
    assert driver.model.blocks[-2].short and driver.model.blocks[-3].short
    assert not partial_flag(driver)


@pytest.mark.parametrize("offset,kept", [(-1, False), (0, True), (1, True)])
def test_metal_clear_at_the_edge_of_a_set_event(offset, kept):
    driver = metal_driver()
    driver.block(data_received(3), decisions=some_decisions(1, lambda beat: beat < 20))
    driver.idle(71)
    assert partial_flag(driver)
    edges = driver.block(data_received(4), decisions=some_decisions(2, lambda beat: beat < 20))
    clear_edge = edges[-1] + fde.PARTIAL_DELAY - offset
    driver.idle(clear_edge - driver.t)
    driver.model.write_register("STATUS", fde.DEC_PARTIAL)
    driver.edge()
    assert partial_flag(driver) == (offset == 0)
    driver.idle(4)
    assert partial_flag(driver) == kept


def test_metal_clear_leaves_the_other_flags_and_needs_bit_5():
    driver = metal_driver()
    driver.edge(fde.PortIn(rx_valid=1))
    driver.block(data_received(3), decisions=some_decisions(1, lambda beat: beat < 20))
    driver.idle(30)
    assert driver.model.status == fde.RX_STRAY | fde.DEC_PARTIAL
    driver.model.write_register("STATUS", 0x1F)
    assert driver.model.status == fde.DEC_PARTIAL
    driver.model.write_register("STATUS", fde.DEC_PARTIAL)
    assert driver.model.status == 0


def test_metal_core_reset_clears_the_flag_and_drops_a_set_event_in_flight():
    driver = metal_driver()
    driver.block(data_received(3), decisions=some_decisions(1, lambda beat: beat < 20))
    driver.idle(71)
    assert partial_flag(driver)
    driver.block(data_received(4), decisions=some_decisions(2, lambda beat: beat < 20))
    driver.idle(fde.PARTIAL_DELAY - fde.RESET_DEPTH - 1)
    driver.reset()
    assert not partial_flag(driver)
    driver.idle(40)
    assert not partial_flag(driver)


def test_metal_revision_register():
    driver = metal_driver()
    before = driver.model.registers()
    assert before["REVISION"] == fde.REVISION_VALUE == 0x104
    driver.model.write_register("REVISION", 0xFFFF_FFFF)
    assert driver.model.registers() == before
    plain = Driver()
    assert "REVISION" not in plain.model.registers()
    with pytest.raises(KeyError):
        plain.model.write_register("REVISION", 0)


def test_metal_option_changes_only_the_status():
    plain = Driver()
    metal = Driver(metal=True)
    for driver in (plain, metal):
        driver.reset()
        standard_run(driver, 2)
        for number in range(3, 7):
            driver.block(data_received(number), decisions=some_decisions(number - 2, lambda beat: beat % 3 != 0))
            driver.idle(71)
    assert plain.outputs == metal.outputs
    assert [b.total for b in plain.model.blocks] == [b.total for b in metal.model.blocks]
    plain_registers = plain.model.registers()
    metal_registers = metal.model.registers()
    assert metal_registers.pop("REVISION") == fde.REVISION_VALUE
    assert metal_registers.pop("STATUS") == plain_registers.pop("STATUS") | fde.DEC_PARTIAL
    assert metal_registers == plain_registers
    assert fde.main(["--blocks", "2", "--metal"]) == 0


# VECTOR FILES

def vector_problems(folder):
    widths = {"gi.hex": (32, 256), "cef.hex": (32, 256), "config.hex": (8, 3)}
    problems = []
    lengths = {}
    for name in ("gi.hex", "cef.hex", "config.hex", "stim.hex", "expect.hex", "expect_eco.hex"):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            problems.append(f"{name} missing")
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("// generated by"):
            problems.append(f"{name} does not say that it is generated")
        data = [line for line in lines if not line.startswith("//")]
        width, count = widths.get(name, (46 if name == "stim.hex" else 33, None))
        if count is not None and len(data) != count:
            problems.append(f"{name} has {len(data)} lines")
        for number, line in enumerate(data):
            if len(line) != width or any(c not in "0123456789abcdef" for c in line):
                problems.append(f"{name} line {number} malformed")
                break
        lengths[name] = len(data)
    if lengths.get("stim.hex") != lengths.get("expect.hex") or lengths.get("stim.hex", 0) > 4000:
        problems.append("stim.hex and expect.hex lengths")
    return problems


def test_committed_vectors_are_well_formed():
    assert vector_problems(CASES) == []


def test_vector_check_fails_on_a_bad_file(tmp_path):
    shutil.copytree(CASES, tmp_path / "bad")
    path = tmp_path / "bad" / "expect.hex"
    lines = path.read_text().splitlines()
    lines[500] = lines[500][:-1]
    path.write_text("\n".join(lines) + "\n")
    assert vector_problems(str(tmp_path / "bad")) == ["expect.hex line 499 malformed"]


def test_committed_vectors_match_the_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "gen_vectors.py"), "--quiet",
                    "--out", str(tmp_path)], check=True)
    names = sorted(os.listdir(CASES))
    assert names == sorted(os.listdir(tmp_path))
    match, mismatch, errors = filecmp.cmpfiles(CASES, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []


def test_model_reproduces_the_committed_expectation(tmp_path, capsys):
    assert fde.main(["--cases", CASES]) == 0
    assert "FIGURE expect_mismatches 0" in capsys.readouterr().out
    assert fde.main(["--cases", CASES, "--eco"]) == 0
    assert "FIGURE expect_mismatches 0" in capsys.readouterr().out
    shutil.copytree(CASES, tmp_path / "bad")
    path = tmp_path / "bad" / "expect.hex"
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        if not line.startswith("//") and int(line, 16) >> 128 & 2:
            lines[number] = f"{int(line, 16) ^ 1:033x}"
            break
    path.write_text("\n".join(lines) + "\n")
    assert fde.main(["--cases", str(tmp_path / "bad")]) == 1


def test_vectors_decisions_and_stimulus_layout():
    (ctrl, nvar_init, inv_pow), gi, cef, stimulus, expected = fde.read_cases(CASES)
    assert ctrl & 0x4 and (ctrl >> 8) & 7 and (ctrl >> 4) & 0xF == 3
    assert all(port.rst_n == 0 for port in stimulus[:20]) and stimulus[20].rst_n == 1
    firsts = [edge for edge, port in enumerate(stimulus) if port.rx_valid and port.rx_first]
    assert len(firsts) >= 9
    assert all(b - a == fde.BLOCK_PERIOD for a, b in zip(firsts[:9], firsts[1:9]))
    assert sum(1 for word in expected if word >> 128 & 2) == 10 * fde.BEATS


# FIGURES

def test_figures_command():
    result = subprocess.run([sys.executable, os.path.join(HERE, "fde_model.py"), "--blocks", "3"],
                            capture_output=True, text=True, check=True)
    assert "FIGURE bins_per_cycle 4.00" in result.stdout
    assert "FIGURE latency_cycles 22" in result.stdout


def test_estimate_writes_in_flight_at_a_core_reset_become_unknown():
    driver = Driver()
    driver.reset()
    driver.block(cef_received, cef=True)
    driver.idle(71)
    driver.block(data_received(1))
    driver.idle(71)
    received = data_received(2)
    for beat in range(60):
        driver.edge(fde.PortIn(rx_valid=1, rx_first=int(beat == 0), rx_data=fde.pack_bins(received(beat), 12)))
    t0 = driver.t
    driver.reset()
    driver.block(cef_received, cef=True, beats=40)
    driver.idle(71)
    edges = driver.block(data_received(3))
    driver.idle(30)
    unknown = [beat for beat, edge in enumerate(edges) if driver.outputs[edge + 21].eq_data is None]
    assert unknown == list(range(52, 60))
