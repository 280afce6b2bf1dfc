#!/usr/bin/env python3
# sanderling-hfe reference model

import argparse
import math
import sys
from dataclasses import dataclass

import numpy as np

MASK32 = (1 << 32) - 1

HALFBAND = (-35, 0, 188, 0, -547, 0, 1285, 0, -2936, 0, 10237, 16384,
            10237, 0, -2936, 0, 1285, 0, -547, 0, 188, 0, -35)

RECIPROCAL = (120, 108, 98, 89, 82, 76, 71, 66)

A_RESET = 1 << 29

# lead a stream with invalid cycles, as while the FIFO fills after a reset
LEAD_IN = 24

# count the words that the stream flag waits for, and the cycles from a FIFO word to the port
STREAM_FILL = 10
PORT_DELAY = 10

# count the register stages from the mixer output to the cosine and sine register
LOOP_STAGES = 21

# map the registers of the interface
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_NCO_FREQ = 0x008
ADDR_LOOP_GAIN = 0x00C
ADDR_CANCEL_STEP = 0x010
ADDR_STATUS = 0x014
ADDR_FREQ_CORR = 0x018
ADDR_TABLE_LANES = 0x020
ADDR_TABLE_ADDR = 0x024
ADDR_TABLE_DATA = 0x028
ADDR_SNAP_CONTROL = 0x030
ADDR_SNAP_ADDR = 0x034
ADDR_SNAP_DATA_LO = 0x038
ADDR_SNAP_DATA_HI = 0x03C


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def table_entry(index):
    angle = 2.0 * math.pi * index / 1024.0
    cosine = int(math.floor(32767.0 * math.cos(angle) + 0.5))
    sine = int(math.floor(32767.0 * math.sin(angle) + 0.5))
    return ((cosine & 0xFFFF) << 16) | (sine & 0xFFFF)


def standard_table():
    return tuple(table_entry(index) for index in range(256))


def fold(word, quadrant):
    cosine = signed(word >> 16, 16)
    sine = signed(word, 16)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return signed(-sine, 16), cosine
    if quadrant == 2:
        return signed(-cosine, 16), signed(-sine, 16)
    return sine, signed(-cosine, 16)


def mix(sample, cosine, sine):
    return sat(rnd(sample * cosine, 11), 12), sat(rnd(-(sample * sine), 11), 12)


def halfband(history, newest):
    # history[newest] is u[2m+1]; pairs are pre-added as in the pipeline
    acc_i = 0
    acc_q = 0
    for i in range(0, 11, 2):
        a = history[newest - i]
        b = history[newest - 22 + i]
        acc_i += HALFBAND[i] * (a[0] + b[0])
        acc_q += HALFBAND[i] * (a[1] + b[1])
    centre = history[newest - 11]
    acc_i += HALFBAND[11] * centre[0]
    acc_q += HALFBAND[11] * centre[1]
    return sat(rnd(acc_i, 15), 12), sat(rnd(acc_q, 15), 12)


def cancel(y, older, g_k):
    # older[k] is y[m-k]; g conj(y) = (gr yi + gi yq) + j (gi yi - gr yq)
    acc_i = y[0] << 15
    acc_q = y[1] << 15
    for (gr, gi), (yi, yq) in zip(g_k, older):
        acc_i += gr * yi + gi * yq
        acc_q += gi * yi - gr * yq
    return acc_i, acc_q


def square12(o, shift):
    a, b = o
    return sat(rnd(a * a - b * b, shift), 12), sat(rnd(2 * a * b, shift), 12)


def leading(A):
    E = A.bit_length() - 1
    if E >= 3:
        m = (A >> (E - 3)) & 7
    else:
        m = (A << (3 - E)) & 7
    return E, m


def normalize(N1, E1):
    if E1 >= 19:
        return sat(N1 >> (E1 - 19), 24)
    return sat(N1 << (19 - E1), 24)


def pack_bb(samples):
    value = 0
    for index, (i, q) in enumerate(samples):
        value |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * index)
    return value


def unpack_bb(value):
    samples = []
    for index in range(2):
        field = value >> (20 * index)
        samples.append((signed(field, 10), signed(field >> 10, 10)))
    return samples


def word_samples(word):
    x = [signed(word >> (8 * k), 8) for k in range(4)]
    y = [signed(word >> (32 + 8 * k), 8) for k in range(4)]
    return x, y


@dataclass
class Config:
    nco_freq: int = 0
    kp: int = 31
    ki: int = 31
    step: int = 0
    run: bool = True
    loop_enable: bool = False
    cancel_taps: int = 1
    table: tuple = None
    detector: str = "normalized"


class HfeModel:
    def __init__(self, config=None):
        self.config = config or Config()
        if not 1 <= self.config.cancel_taps <= 3:
            raise ValueError("CANCEL_TAPS must be 1 to 3")
        self.table = self.config.table or standard_table()
        self.F = self.config.nco_freq & MASK32
        self.reset()

    def reset(self):
        taps = self.config.cancel_taps

        # clear the FIFO output and stream flag
        self.valid_run = 0

        # clear the NCO
        self.phi = 0
        self.m_k = [0, 0, 0, 0]
        self.p_k = [0, 0, 0, 0]
        self.table_word = [0, 0, 0, 0]
        self.quadrant = [0, 0, 0, 0]
        self.cs = [(0, 0)] * 4

        # clear the mixers
        self.xr = 0
        self.xr_flag = False
        self.products = ([(0, 0)] * 4, [(0, 0)] * 4)
        self.products_flag = False
        self.mixed = ([(0, 0)] * 4, [(0, 0)] * 4)
        self.mixed_flag = False

        # clear the decimators
        self.history = ([(0, 0)] * 28, [(0, 0)] * 28)
        self.decimator = [(((0, 0), (0, 0)), ((0, 0), (0, 0)), False)] * 4
        self.previous_y = (((0, 0), (0, 0)), ((0, 0), (0, 0)))

        # clear the cancellers
        self.G_k = [[[0, 0] for _ in range(taps)] for _ in range(2)]
        self.sum_stages = [(None, False), (None, False)]
        self.o = (((0, 0), (0, 0)), ((0, 0), (0, 0)))
        self.o_flag = False
        self.previous_o = self.o
        self.previous_o_flag = False
        self.phase_bit = False
        self.e_k = None
        self.update = False
        self.e_step = None
        self.step_update = False

        # clear the frequency detector
        self.square = ((0, 0), (0, 0))
        self.square_flag = False
        self.q = ((0, 0), (0, 0))
        self.q_flag = False
        self.fourth = ((0, 0), (0, 0))
        self.fourth_flag = False
        self.z = ((0, 0), (0, 0))
        self.z_flag = False
        self.previous_z = ((0, 0), (0, 0))
        self.previous_z_flag = False
        self.cross = ((0, 0), (0, 0))
        self.cross_flag = False
        self.z_squares = ((0, 0), (0, 0))
        self.z_squares_flag = False
        self.pw = 0
        self.pw_flag = False
        self.D = 0
        self.D_flag = False
        self.A = A_RESET
        self.E, self.m = leading(A_RESET)
        self.N1 = 0
        self.E1 = 0
        self.N1_flag = False
        self.n = 0
        self.n_flag = False

        # clear the loop filter
        self.P = 0
        self.I = 0
        self.c = 0

    def outputs(self):
        x, y = self.o
        return pack_bb(x), pack_bb(y), self.o_flag

    def tap_words(self):
        """Return tap 0 of X and Y as CANCEL_TAP_X and CANCEL_TAP_Y show it in this cycle."""
        words = []
        for G_k in self.G_k:
            real, imag = G_k[0]
            words.append((((real >> 12) & 0xFFFF) << 16) | ((imag >> 12) & 0xFFFF))
        return tuple(words)

    def clock(self, word, valid):
        """Advance one clk_core cycle with FIFO word w[t] and flag v[t].

        Returns the baseband port (bb_x_data, bb_y_data, bb_valid) held in
        cycle t, that is before this cycle's edge.
        """
        config = self.config
        F = self.F
        if not valid:
            word = 0
        self.valid_run = self.valid_run + 1 if valid else 0
        s = self.valid_run >= STREAM_FILL
        held = self.outputs()

        # step the accumulator and the lane multiples
        c = self.c
        if valid:
            next_phi = (self.phi + 4 * F + 4 * c) & MASK32
        else:
            next_phi = 0
        next_m_k = [0, (F + c) & MASK32, (2 * F + 2 * c) & MASK32, (3 * F + 3 * c) & MASK32]
        next_p_k = [(self.phi + self.m_k[k]) & MASK32 for k in range(4)]

        # read the tables and fold the quadrants
        next_table_word = [self.table[(self.p_k[k] >> 22) & 0xFF] for k in range(4)]
        next_quadrant = [self.p_k[k] >> 30 for k in range(4)]
        next_cs = [fold(self.table_word[k], self.quadrant[k]) for k in range(4)]

        # register, multiply and round in the mixers
        next_xr = word
        next_xr_flag = s
        samples = word_samples(self.xr)
        next_products = tuple(
            [(samples[pol][k] * self.cs[k][0], samples[pol][k] * self.cs[k][1]) for k in range(4)]
            for pol in range(2))
        next_products_flag = self.xr_flag
        next_mixed = tuple(
            [(sat(rnd(pc, 11), 12), sat(rnd(-ps, 11), 12)) for pc, ps in self.products[pol]]
            for pol in range(2))
        next_mixed_flag = self.products_flag

        # decimate in four stages
        new_y = []
        for pol in range(2):
            history = self.history[pol]
            history.extend(self.mixed[pol])
            del history[:4]
            newest = len(history) - 1
            new_y.append((halfband(history, newest - 2), halfband(history, newest)))
        next_decimator = [(new_y[0], new_y[1], self.mixed_flag)] + self.decimator[:3]
        y_x, y_y, y_flag = self.decimator[3]

        # cancel the image in three stages
        sums = []
        for pol, y in enumerate((y_x, y_y)):
            older = self.previous_y[pol]
            G_k = self.G_k[pol]
            g_k = [(gr >> 12, gi >> 12) for gr, gi in G_k]
            taps = len(g_k)
            sample0 = cancel(y[0], [y[0], older[1], older[0]][:taps], g_k)
            sample1 = cancel(y[1], [y[1], y[0], older[1]][:taps], g_k)
            sums.append((sample0, sample1))
        next_sum_stages = [(sums, y_flag), self.sum_stages[0]]
        next_previous_y = (y_x, y_y)
        last_sums, last_flag = self.sum_stages[1]
        if last_sums is None:
            next_o = self.o
        else:
            next_o = tuple(
                tuple((sat(rnd(a_i, 17), 10), sat(rnd(a_q, 17), 10)) for a_i, a_q in pol_sums)
                for pol_sums in last_sums)
        next_o_flag = last_flag and config.run

        # update the taps, a delayed LMS
        o_flag = self.o_flag
        next_phase_bit = (not self.phase_bit) if o_flag else False
        next_update = self.phase_bit and o_flag and self.previous_o_flag and config.step != 0
        next_e_k = None
        if next_update:
            next_e_k = []
            for pol in range(2):
                current = self.o[pol]
                lags = [current[0], self.previous_o[pol][1], self.previous_o[pol][0]]
                a, b = current[0]
                products = []
                for k in range(config.cancel_taps):
                    c_, d_ = lags[k]
                    products.append((a * c_ - b * d_, a * d_ + b * c_))
                next_e_k.append(products)
        next_step_update = self.update
        next_e_step = None
        if self.update:
            next_e_step = [[(e_r >> config.step, e_i >> config.step) for e_r, e_i in products]
                           for products in self.e_k]
        if self.step_update:
            for pol in range(2):
                for k in range(config.cancel_taps):
                    s_r, s_i = self.e_step[pol][k]
                    G = self.G_k[pol][k]
                    G[0] = sat(G[0] - s_r, 28)
                    G[1] = sat(G[1] - s_i, 28)

        # square twice, registering each product before its rounding
        next_square = tuple((a * a - b * b, 2 * a * b) for a, b in (self.o[0][0], self.o[1][0]))
        next_square_flag = o_flag
        next_q = tuple((sat(rnd(re, 7), 12), sat(rnd(im, 7), 12)) for re, im in self.square)
        next_q_flag = self.square_flag
        next_fourth = tuple((a * a - b * b, 2 * a * b) for a, b in self.q)
        next_fourth_flag = self.q_flag
        next_z = tuple((sat(rnd(re, 8), 12), sat(rnd(im, 8), 12)) for re, im in self.fourth)
        next_z_flag = self.fourth_flag

        # form the cross products and the squares of z
        z = self.z
        zp = self.previous_z
        next_cross = tuple((z[pol][1] * zp[pol][0], z[pol][0] * zp[pol][1]) for pol in range(2))
        next_cross_flag = self.z_flag and self.previous_z_flag
        next_z_squares = tuple((z[pol][0] * z[pol][0], z[pol][1] * z[pol][1]) for pol in range(2))
        next_z_squares_flag = self.z_flag

        # sum the polarizations and average the power
        next_D = sum(new - old for new, old in self.cross)
        next_D_flag = self.cross_flag
        next_pw = sum(sum(squares) for squares in self.z_squares)
        next_pw_flag = self.z_squares_flag
        if self.pw_flag:
            next_A = self.A - (self.A >> 10) + self.pw
        else:
            next_A = self.A
        next_E, next_m = leading(self.A)

        # normalize by the averaged power
        next_E1 = self.E
        next_N1_flag = self.D_flag
        if config.detector == "raw":
            next_N1 = self.D
            next_n = sat(self.N1 >> 3, 24)
        else:
            next_N1 = self.D * RECIPROCAL[self.m]
            next_n = normalize(self.N1, self.E1)
        next_n_flag = self.N1_flag

        # filter the loop
        u = self.n << 16
        if config.loop_enable and self.n_flag:
            next_P = u >> config.kp
            next_I = sat(self.I + (u >> config.ki), 32)
        elif config.loop_enable:
            next_P = 0
            next_I = self.I
        else:
            next_P = 0
            next_I = 0
        next_c = sat(self.P + self.I, 32)

        # load the registers
        self.phi = next_phi
        self.m_k = next_m_k
        self.p_k = next_p_k
        self.table_word = next_table_word
        self.quadrant = next_quadrant
        self.cs = next_cs
        self.xr = next_xr
        self.xr_flag = next_xr_flag
        self.products = next_products
        self.products_flag = next_products_flag
        self.mixed = next_mixed
        self.mixed_flag = next_mixed_flag
        self.decimator = next_decimator
        self.previous_y = next_previous_y
        self.sum_stages = next_sum_stages
        self.previous_o = self.o
        self.previous_o_flag = self.o_flag
        self.o = next_o
        self.o_flag = next_o_flag
        self.phase_bit = next_phase_bit
        self.update = next_update
        self.e_k = next_e_k
        self.step_update = next_step_update
        self.e_step = next_e_step
        self.previous_z = self.z
        self.previous_z_flag = self.z_flag
        self.square = next_square
        self.square_flag = next_square_flag
        self.q = next_q
        self.q_flag = next_q_flag
        self.fourth = next_fourth
        self.fourth_flag = next_fourth_flag
        self.z = next_z
        self.z_flag = next_z_flag
        self.cross = next_cross
        self.cross_flag = next_cross_flag
        self.z_squares = next_z_squares
        self.z_squares_flag = next_z_squares_flag
        self.pw = next_pw
        self.pw_flag = next_pw_flag
        self.D = next_D
        self.D_flag = next_D_flag
        self.A = next_A
        self.E = next_E
        self.m = next_m
        self.N1 = next_N1
        self.E1 = next_E1
        self.N1_flag = next_N1_flag
        self.n = next_n
        self.n_flag = next_n_flag
        self.P = next_P
        self.I = next_I
        self.c = next_c
        return held

    def run(self, words, valid=None):
        """Clock a whole word stream and return the port and loop traces."""
        count = len(words)
        if valid is None:
            valid = np.ones(count, dtype=bool)
        bb_x = np.zeros(count, dtype=np.int64)
        bb_y = np.zeros(count, dtype=np.int64)
        bb_valid = np.zeros(count, dtype=bool)
        c = np.zeros(count, dtype=np.int64)
        n = np.zeros(count, dtype=np.int64)
        n_flag = np.zeros(count, dtype=bool)
        A = np.zeros(count, dtype=np.int64)
        tap_x = np.zeros(count, dtype=np.int64)
        tap_y = np.zeros(count, dtype=np.int64)
        for t in range(count):
            c[t] = self.c
            n[t] = self.n
            n_flag[t] = self.n_flag
            A[t] = self.A
            tap_x[t], tap_y[t] = self.tap_words()
            bb_x[t], bb_y[t], bb_valid[t] = self.clock(int(words[t]), bool(valid[t]))
        return {"bb_x": bb_x, "bb_y": bb_y, "bb_valid": bb_valid,
                "c": c, "n": n, "n_flag": n_flag, "A": A, "tap_x": tap_x, "tap_y": tap_y}


def selftest():
    failures = []

    def check(name, actual, expected):
        status = "ok" if actual == expected else "FAIL"
        print(f"{status:<5}{name}: {actual} (expected {expected})")
        if actual != expected:
            failures.append(name)

    # check rounding and saturation
    check("rnd(5, 1)", rnd(5, 1), 3)
    check("rnd(-5, 1)", rnd(-5, 1), -2)
    check("rnd(-6, 2)", rnd(-6, 2), -1)
    check("sat12(2048)", sat(2048, 12), 2047)
    check("sat12(-2049)", sat(-2049, 12), -2048)

    # check the table and the quadrant fold
    table = standard_table()
    check("table entry 0", hex(table[0]), "0x7fff0000")
    check("table entry 128", hex(table[128]), "0x5a825a82")
    check("fold quadrant 0", fold(0x7FFF0000, 0), (32767, 0))
    check("fold quadrant 1", fold(0x7FFF0000, 1), (0, 32767))
    check("fold quadrant 2", fold(0x7FFF0000, 2), (-32767, 0))
    check("fold quadrant 3", fold(0x7FFF0000, 3), (0, -32767))

    # check the mixer
    check("mix(-128, 32767, 0)", mix(-128, 32767, 0), (-2048, 0))
    check("mix(127, 32767, 0)", mix(127, 32767, 0), (2032, 0))
    check("mix(100, 0, 23170)", mix(100, 0, 23170), (0, -1131))

    # check the half-band decimator
    dc = [(1000, -500)] * 23
    check("half-band DC", halfband(dc, 22), (1000, -500))
    impulse = [(0, 0)] * 23
    impulse[11] = (2047, 0)
    check("half-band centre tap", halfband(impulse, 22), (1024, 0))
    impulse[11] = (0, 0)
    impulse[12] = (2047, 0)
    check("half-band tap 10", halfband(impulse, 22), (640, 0))
    impulse[12] = (0, 0)
    impulse[22] = (2047, 0)
    check("half-band tap 0", halfband(impulse, 22), (-2, 0))

    # check the canceller
    sums = cancel((100, -50), [(100, -50)], [(16384, 0)])
    check("canceller output", tuple(sat(rnd(a, 17), 10) for a in sums), (38, -6))

    # check the detector
    check("square of (100, 0)", square12((100, 0), 7), (78, 0))
    check("fourth power of (78, 0)", square12((78, 0), 8), (24, 0))
    check("square of (100, 100)", square12((100, 100), 7), (0, 156))
    check("leading one of 2**29", leading(1 << 29), (29, 0))
    check("leading one of 13 << 20", leading(13 << 20), (23, 5))
    check("normalized 1000 at 2**29", normalize(1000 * RECIPROCAL[0], 29), 117)
    check("normalized 1000 at E 10", normalize(1000, 10), 512000)
    check("normalized 1000 at E 2", normalize(1000, 2), (1 << 23) - 1)

    # clock the detector and the loop filter from a set state
    state = HfeModel(Config(loop_enable=True, kp=4, ki=8))
    state.z = ((0, 100), (0, 0))
    state.previous_z = ((100, 0), (0, 0))
    state.z_flag = True
    state.previous_z_flag = True
    state.clock(0, False)
    check("cross product d", tuple(new - old for new, old in state.cross), (10000, 0))
    state = HfeModel(Config(loop_enable=True, kp=4, ki=8))
    state.n = 100
    state.n_flag = True
    state.clock(0, False)
    check("loop P and I", (state.P, state.I), (409600, 25600))
    state.clock(0, False)
    check("loop c", state.c, 435200)

    # check the depth from a word to the port
    words = [0] * 60
    words[30] = 127 << 8
    trace = HfeModel(Config(nco_freq=1 << 30)).run(words)
    changed = [t for t in range(60) if trace["bb_valid"][t] and trace["bb_x"][t] != 0]
    check("first port cycle of word 30", changed[0] if changed else None, 40)
    check("port value of word 30", unpack_bb(int(trace["bb_x"][40])), [(0, 1), (0, -3)])

    # measure the loop latency at the ports
    check("port loop latency", port_loop_latency(), LOOP_STAGES)

    if failures:
        print(f"selftest FAILED: {len(failures)} checks")
        return 1
    print("selftest passed")
    return 0


def tone_words(count, amplitude, step_word, step_radians, phase=0.3):
    """Tone at a quarter of the sample rate with a phase step at one word."""
    words = []
    for t in range(count):
        theta = phase + (step_radians if t >= step_word else 0.0)
        word = 0
        for k in range(4):
            value = int(math.floor(amplitude * math.cos(math.pi / 2 * k + theta) + 0.5))
            value = max(-128, min(127, value))
            word |= (value & 0xFF) << (8 * k)
            word |= (value & 0xFF) << (32 + 8 * k)
        words.append(word)
    return words


def port_loop_latency(amplitude=120.0, step_word=60, step_radians=1.0, count=140):
    """Measure t2 - t1 - M at the ports, as the testbench does.

    t1 is the first cycle in which sample 0 of either polarization changes,
    because the detector takes sample o[2t] only. t2 is the first cycle in
    which the port differs from the same stream with the loop disabled.
    """
    words = tone_words(count, amplitude, step_word, step_radians)
    valid = [t >= LEAD_IN for t in range(count)]
    closed = HfeModel(Config(nco_freq=1 << 30, loop_enable=True, kp=0, ki=31)).run(words, valid)
    opened = HfeModel(Config(nco_freq=1 << 30)).run(words, valid)
    sample0 = [((int(x) & 0xFFFFF) << 20) | (int(y) & 0xFFFFF) for x, y in zip(closed["bb_x"], closed["bb_y"])]
    valid_out = closed["bb_valid"]
    t1 = None
    for t in range(1, count):
        if valid_out[t] and valid_out[t - 1] and sample0[t] != sample0[t - 1]:
            t1 = t
            break
    t2 = None
    for t in range(count):
        if valid_out[t] and (closed["bb_x"][t] != opened["bb_x"][t] or closed["bb_y"][t] != opened["bb_y"][t]):
            t2 = t
            break
    if t1 is None or t2 is None:
        return None
    return t2 - t1 - 2


def main():
    parser = argparse.ArgumentParser(description="sanderling-hfe reference model")
    parser.add_argument("--selftest", action="store_true", help="check hand-computed values of each stage")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
