"""Bit-exact reference model of Reticulum-SDU."""

import math

import numpy as np

FRAME_CYCLES = 1024
TICK_OFFSET = 496
LATENCY = 2618
DELAY_MIN = 2112
DELAY_MAX = 61312
N_FFT = 2048

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# register map
REG_ID = 0x00
REG_CONTROL = 0x04
REG_STATUS = 0x08
REG_DELAY_INT = 0x10
REG_DELAY_FRAC = 0x14
REG_DELAY_RATE = 0x18
REG_PHASE = 0x1C
REG_PHASE_RATE = 0x20
REG_SHIFT = 0x24
REG_ACTIVE_DELAY_INT = 0x30
REG_ACTIVE_DELAY_FRAC = 0x34
REG_ACTIVE_PHASE = 0x38
REG_FRAME_COUNT = 0x3C

ID_VALUE = 0x53445531

SHADOW_RESET = {
    "delay_int": 0x840,
    "delay_frac": 0,
    "delay_rate": 0,
    "phase": 0,
    "phase_rate": 0,
    "shift": 8,
}

SHADOW_FIELDS = {
    REG_DELAY_INT: ("delay_int", 0xFFFF),
    REG_DELAY_FRAC: ("delay_frac", MASK32),
    REG_DELAY_RATE: ("delay_rate", MASK32),
    REG_PHASE: ("phase", MASK32),
    REG_PHASE_RATE: ("phase_rate", MASK32),
    REG_SHIFT: ("shift", 0x1F),
}

MAPPED = {
    REG_ID, REG_CONTROL, REG_STATUS, REG_DELAY_INT, REG_DELAY_FRAC,
    REG_DELAY_RATE, REG_PHASE, REG_PHASE_RATE, REG_SHIFT,
    REG_ACTIVE_DELAY_INT, REG_ACTIVE_DELAY_FRAC, REG_ACTIVE_PHASE,
    REG_FRAME_COUNT,
}


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(value, low, high)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_cs(e, m):
    angle = 2.0 * math.pi * e / m
    c = math.floor(1024.0 * math.cos(angle) + 0.5)
    s = math.floor(1024.0 * math.sin(angle) + 0.5)
    return c, s


def quarter_table():
    return [math.floor(511.0 * math.sin(2.0 * math.pi * (i + 0.5) / 1024.0) + 0.5)
            for i in range(256)]


QUARTER = quarter_table()
BITREV11 = np.array([bitrev(r, 11) for r in range(N_FFT)])


class SatCounter:
    """Counts saturations by stage so that the generator can aim stimuli."""

    def __init__(self):
        self.counts = {}

    def add(self, name, before, after):
        hits = int(np.count_nonzero(before != after))
        if hits:
            self.counts[name] = self.counts.get(name, 0) + hits


# FFT

def fft_input(window, width):
    """Window of 4,096 sample values (+-1, +-3) to the FFT's complex input."""
    x = np.asarray(window, dtype=np.int64)
    scale = 1 << (width - 3)
    return x[0::2] * scale, x[1::2] * scale


def _butterfly(a_re, a_im, b_re, b_im, width, counter, name):
    s_re = (a_re + b_re + 1) >> 1
    s_im = (a_im + b_im + 1) >> 1
    d_re = (a_re - b_re + 1) >> 1
    d_im = (a_im - b_im + 1) >> 1
    out = []
    for value in (s_re, s_im, d_re, d_im):
        limited = sat(value, width)
        if counter is not None:
            counter.add(name, value, limited)
        out.append(limited)
    return out


_TWIDDLE_CACHE = {}


def _twiddle_table(m):
    if m not in _TWIDDLE_CACHE:
        quarter = m // 4
        c_table = np.zeros((4, quarter), dtype=np.int64)
        s_table = np.zeros((4, quarter), dtype=np.int64)
        for k1 in range(2):
            for k2 in range(2):
                for n3 in range(quarter):
                    c, s = twiddle_cs(n3 * (k1 + 2 * k2), m)
                    c_table[2 * k2 + k1, n3] = c
                    s_table[2 * k2 + k1, n3] = s
        _TWIDDLE_CACHE[m] = (c_table, s_table)
    return _TWIDDLE_CACHE[m]


def fft2048(z_re, z_im, width, counter=None):
    """Returns (re, im) of Z[0..2047] in natural order, FFT/2048 in fixed point."""
    re = np.array(z_re, dtype=np.int64).copy()
    im = np.array(z_im, dtype=np.int64).copy()

    for p in range(5):
        m = N_FFT >> (2 * p)
        half = m // 2
        quarter = m // 4
        re = re.reshape(-1, m)
        im = im.reshape(-1, m)

        # stage A
        s_re, s_im, d_re, d_im = _butterfly(re[:, :half], im[:, :half], re[:, half:], im[:, half:],
                                            width, counter, "fft_bf%d" % (2 * p + 1))
        re = np.concatenate([s_re, d_re], axis=1)
        im = np.concatenate([s_im, d_im], axis=1)

        # -j on the last quarter
        last = slice(3 * quarter, m)
        rot_re = im[:, last].copy()
        neg = -re[:, last]
        rot_im = sat(neg, width)
        if counter is not None:
            counter.add("fft_negj%d" % (p + 1), neg, rot_im)
        re[:, last] = rot_re
        im[:, last] = rot_im

        # stage B
        blocks = []
        for h in range(2):
            base = h * half
            a = slice(base, base + quarter)
            b = slice(base + quarter, base + half)
            blocks.append(_butterfly(re[:, a], im[:, a], re[:, b], im[:, b],
                                     width, counter, "fft_bf%d" % (2 * p + 2)))
        re = np.concatenate([blocks[0][0], blocks[0][2], blocks[1][0], blocks[1][2]], axis=1)
        im = np.concatenate([blocks[0][1], blocks[0][3], blocks[1][1], blocks[1][3]], axis=1)

        # twiddle W_M^(n3 (k1 + 2 k2)) at position (M/2) k1 + (M/4) k2 + n3
        c_table, s_table = _twiddle_table(m)
        c_row = np.concatenate([c_table[0], c_table[2], c_table[1], c_table[3]])
        s_row = np.concatenate([s_table[0], s_table[2], s_table[1], s_table[3]])
        t_re = (re * c_row + im * s_row + 512) >> 10
        t_im = (im * c_row - re * s_row + 512) >> 10
        re = sat(t_re, width)
        im = sat(t_im, width)
        if counter is not None:
            counter.add("fft_tw%d" % (p + 1), t_re, re)
            counter.add("fft_tw%d" % (p + 1), t_im, im)

    # final radix-2 stage
    re = re.reshape(-1, 2)
    im = im.reshape(-1, 2)
    s_re, s_im, d_re, d_im = _butterfly(re[:, 0], im[:, 0], re[:, 1], im[:, 1],
                                        width, counter, "fft_bf11")
    pos_re = np.stack([s_re, d_re], axis=1).reshape(-1)
    pos_im = np.stack([s_im, d_im], axis=1).reshape(-1)

    out_re = np.zeros(N_FFT, dtype=np.int64)
    out_im = np.zeros(N_FFT, dtype=np.int64)
    out_re[BITREV11] = pos_re
    out_im[BITREV11] = pos_im
    return out_re, out_im


# real split

_SPLIT_C = np.array([twiddle_cs(k, 4096)[0] for k in range(N_FFT)], dtype=np.int64)
_SPLIT_S = np.array([twiddle_cs(k, 4096)[1] for k in range(N_FFT)], dtype=np.int64)


def real_split(z_re, z_im, width, counter=None):
    k = np.arange(N_FFT)
    mirror = (N_FFT - k) % N_FFT
    a_re = z_re
    a_im = z_im
    b_re = z_re[mirror]
    b_im = -z_im[mirror]
    u_re = a_re + b_re
    u_im = a_im + b_im
    v_re = a_re - b_re
    v_im = a_im - b_im
    t_re = v_im * _SPLIT_C - v_re * _SPLIT_S
    t_im = -v_re * _SPLIT_C - v_im * _SPLIT_S
    x_re = (1024 * u_re + t_re + 1024) >> 11
    x_im = (1024 * u_im + t_im + 1024) >> 11
    out_re = sat(x_re, width)
    out_im = sat(x_im, width)
    if counter is not None:
        counter.add("split", x_re, out_re)
        counter.add("split", x_im, out_im)
    return out_re, out_im


# rotator

def phasor(phase):
    p = (phase >> 22) & 0x3FF
    quadrant = p >> 8
    i = p & 0xFF
    t_i = QUARTER[i]
    t_m = QUARTER[255 - i]
    if quadrant == 0:
        return t_m, t_i
    if quadrant == 1:
        return -t_i, t_m
    if quadrant == 2:
        return -t_m, -t_i
    return t_i, -t_m


_PHASOR_COS = np.array([phasor(p << 22)[0] for p in range(1024)], dtype=np.int64)
_PHASOR_SIN = np.array([phasor(p << 22)[1] for p in range(1024)], dtype=np.int64)


def rotate_rounded(x_re, x_im, phase, slope, shift):
    """Y + h of every channel, ahead of the shift."""
    k = np.arange(N_FFT, dtype=np.int64)
    phase_k = (phase - k * slope) & MASK32
    index = phase_k >> 22
    cos = _PHASOR_COS[index]
    sin = _PHASOR_SIN[index]
    y_re = x_re * cos - x_im * sin
    y_im = x_re * sin + x_im * cos
    half = (1 << (shift - 1)) if shift > 0 else 0
    return y_re + half, y_im + half


def rotate(x_re, x_im, phase, slope, shift, counter=None):
    rounded_re, rounded_im = rotate_rounded(x_re, x_im, phase, slope, shift)
    q_re = rounded_re >> shift
    q_im = rounded_im >> shift
    out_re = np.clip(q_re, -7, 7)
    out_im = np.clip(q_im, -7, 7)
    if counter is not None:
        counter.add("requant", q_re, out_re)
        counter.add("requant", q_im, out_im)
    return out_re, out_im


def output_words(y_re, y_im):
    """The 1,024 spec_data words of one frame."""
    words = []
    for c in range(FRAME_CYCLES):
        lane0 = c
        lane1 = 1024 if c == 0 else N_FFT - c
        word = (int(y_re[lane0]) & 0xF) | ((int(y_im[lane0]) & 0xF) << 4)
        word |= ((int(y_re[lane1]) & 0xF) << 8) | ((int(y_im[lane1]) & 0xF) << 12)
        words.append(word)
    return words


def frame_spectrum(window, phase, slope, shift, width, counter=None):
    z_re, z_im = fft_input(window, width)
    f_re, f_im = fft2048(z_re, z_im, width, counter)
    x_re, x_im = real_split(f_re, f_im, width, counter)
    y_re, y_im = rotate(x_re, x_im, phase, slope, shift, counter)
    return output_words(y_re, y_im)


# model unit

class ModelUnit:
    """Shadow and active model, commit and per-frame stepping."""

    def __init__(self):
        self.reset_all()

    def reset_shadow(self):
        self.shadow = dict(SHADOW_RESET)
        self.pending = False
        self.marker_error = False

    def reset_all(self):
        self.reset_shadow()
        self.active = dict(SHADOW_RESET)
        self.frame_count = 0
        self.running = False

    def write(self, addr, data, strobe):
        """Returns the response: 0 OKAY, 2 SLVERR."""
        if addr & 3 or addr not in MAPPED:
            return 2
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if addr in SHADOW_FIELDS:
            name, width_mask = SHADOW_FIELDS[addr]
            old = self.shadow[name]
            self.shadow[name] = ((old & ~mask) | (data & mask)) & width_mask
        elif addr == REG_CONTROL:
            if data & mask & 1:
                if self.running:
                    self.pending = True
                else:
                    # no window has used the active model yet
                    self.active = dict(self.shadow)
        elif addr == REG_STATUS:
            if data & mask & 4:
                self.marker_error = False
        return 0

    def read(self, addr):
        if addr & 3 or addr not in MAPPED:
            return 0, 2
        if addr == REG_ID:
            value = ID_VALUE
        elif addr == REG_CONTROL:
            value = int(self.pending)
        elif addr == REG_STATUS:
            value = int(self.pending) | int(self.running) << 1 | int(self.marker_error) << 2
        elif addr in SHADOW_FIELDS:
            value = self.shadow[SHADOW_FIELDS[addr][0]]
        elif addr == REG_ACTIVE_DELAY_INT:
            value = self.active["delay_int"]
        elif addr == REG_ACTIVE_DELAY_FRAC:
            value = self.active["delay_frac"]
        elif addr == REG_ACTIVE_PHASE:
            value = self.active["phase"]
        else:
            value = self.frame_count & MASK32
        return value, 0

    def tick(self):
        """Frame tick of the next window; returns (D_q, phase, slope, shift)."""
        if self.pending:
            self.active = dict(self.shadow)
            self.pending = False
        else:
            delay = (self.active["delay_int"] << 32) | self.active["delay_frac"]
            rate = signed32(self.active["delay_rate"])
            delay = (delay + rate) & MASK48
            self.active["delay_int"] = delay >> 32
            self.active["delay_frac"] = delay & MASK32
            self.active["phase"] = (self.active["phase"] + self.active["phase_rate"]) & MASK32
        self.frame_count += 1
        delay_q = min(max(self.active["delay_int"], DELAY_MIN), DELAY_MAX)
        slope = self.active["delay_frac"] >> 12
        return delay_q, self.active["phase"], slope, self.active["shift"]
