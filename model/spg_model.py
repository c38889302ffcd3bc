# ============================================================================
# spg_model.py : reference model of the lane datapath and sequencing
# ============================================================================

import copy
import itertools

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
UI            = 1 << 24
STEP_MAX      = 12582912
LATENCY_EXT   = 17               # sampling edge to word 0 at dac_codeN
LATENCY_ACC   = LATENCY_EXT - 1  # accepting edge to word 0 at dac_codeN
IDLE_CODE     = 32

RESET_GLOBAL = {
    0x00: 0x53504731,          # ID
    0x04: 0x0,                 # SEQ_CTRL
    0x08: 0x0,                 # ARM
    0x0C: 0x0,                 # CMD
    0x10: 0x0,                 # STATUS
    0x14: 0x147AE,             # SSC_PEAK
    0x18: 0x4B3,               # SSC_SLOPE
    0x1C: 0x0,                 # SJ_FREQ
}

RESET_LANE = {
    0x00: 0x0,                 # CTRL
    0x04: 0x92AAAB,            # RATE
    0x08: 0x0,                 # PHASE
    0x0C: 0x7FFFFFFF,          # SEED
    0x10: 0x00001800,          # TAPS0
    0x14: 0x0,                 # TAPS1
    0x18: 0x2020,              # LEVEL
    0x1C: 0x0,                 # USER
    0x20: 0xFF,                # PM_LEN
    0x24: 0x0,                 # LSTATUS
}

FIELD_GLOBAL = {0x04: 0x7, 0x08: 0xFF, 0x14: 0x3FFFF, 0x18: 0xFFFFF, 0x1C: 0xFFFFFFFF}

FIELD_LANE = {
    0x00: 0x7FF,
    0x04: 0xFFFFFF,
    0x08: 0xFFFFFF,
    0x0C: 0x7FFFFFFF,
    0x10: 0x3F3F3F3F,
    0x14: 0x3F,
    0x18: 0x3F3F,
    0x1C: 0xFFFFFFFF,
    0x20: 0xFF,
}

PRBS_POLY = [(7, 6), (9, 5), (11, 9), (15, 14), (23, 18), (31, 28), (31, 28), (31, 28)]

SOURCE_PRBS, SOURCE_COMPLIANCE, SOURCE_MEMORY = 0, 1, 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pam3_level(code):
    return (-1, 0, 1, 0)[code & 3]


def lane_base(lane):
    return 0x0100 + 0x40 * lane


def ctrl_word(enable=1, pam3=0, source=0, order=0, cpat=0, ssc=0, sj=0):
    return (enable | pam3 << 1 | source << 2 | order << 4 | cpat << 7
            | ssc << 9 | sj << 10)


# ----------------------------------------------------------------------------
# Lane configuration
# ----------------------------------------------------------------------------
class Lane:
    def __init__(self, **regs):
        self.ctrl   = regs.get("ctrl",   RESET_LANE[0x00])
        self.rate   = regs.get("rate",   RESET_LANE[0x04])
        self.phase  = regs.get("phase",  RESET_LANE[0x08])
        self.seed   = regs.get("seed",   RESET_LANE[0x0C])
        self.taps0  = regs.get("taps0",  RESET_LANE[0x10])
        self.taps1  = regs.get("taps1",  RESET_LANE[0x14])
        self.level  = regs.get("level",  RESET_LANE[0x18])
        self.user   = regs.get("user",   RESET_LANE[0x1C])
        self.pm_len = regs.get("pm_len", RESET_LANE[0x20])
        self.memory = list(regs.get("memory", []))

    def registers(self):
        return {0x00: self.ctrl, 0x04: self.rate, 0x08: self.phase,
                0x0C: self.seed, 0x10: self.taps0, 0x14: self.taps1,
                0x18: self.level, 0x1C: self.user, 0x20: self.pm_len}

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def pam3(self):
        return (self.ctrl >> 1) & 1

    @property
    def source(self):
        return (self.ctrl >> 2) & 3

    @property
    def order(self):
        return (self.ctrl >> 4) & 7

    @property
    def cpat(self):
        return (self.ctrl >> 7) & 3

    @property
    def ssc_en(self):
        return (self.ctrl >> 9) & 1

    @property
    def sj_en(self):
        return (self.ctrl >> 10) & 1

    @property
    def idle_code(self):
        return (self.level >> 8) & 0x3F

    def coefficients(self, fir_taps):
        pre   = signed(self.taps0, 6)
        main  = signed(self.taps0 >> 8, 6)
        post  = [signed(self.taps0 >> 16, 6), signed(self.taps0 >> 24, 6),
                 signed(self.taps1, 6)]
        return pre, main, post[:fir_taps - 2]


# ----------------------------------------------------------------------------
# Pattern sources
# ----------------------------------------------------------------------------
def prbs_bits(order, seed):
    length, tap = PRBS_POLY[order & 7]
    start = seed & ((1 << length) - 1)
    if start == 0:
        start = (1 << length) - 1
    bits = [(start >> k) & 1 for k in range(length)]
    yield from bits
    k = length
    while True:
        bit = bits[k - length] ^ bits[k - tap]
        bits.append(bit)
        yield bit
        k += 1


def prbs_symbols(order, seed, pam3):
    bits = prbs_bits(order, seed)
    if not pam3:
        for bit in bits:
            yield 1 if bit else -1
    else:
        for first, second in zip(bits, bits):
            yield (-1, 0, 0, 1)[first << 1 | second]


def compliance_symbols(cpat, user, pam3):
    for k in itertools.count():
        if cpat == 0:
            yield -1 if k % 2 == 0 else 1
        elif cpat == 1:
            yield 1 if k % 32 < 16 else -1
        elif cpat == 2:
            if pam3:
                j = k % 16
                yield pam3_level(user >> (2 * j))
            else:
                yield 1 if (user >> (k % 32)) & 1 else -1
        else:
            yield (-1, 0, 1, 0)[k % 4]


def memory_symbols(memory, pm_len, pam3):
    for word in itertools.count():
        value = memory[word % (pm_len + 1)]
        if pam3:
            for j in range(32):
                yield pam3_level(value >> (2 * j))
        else:
            for j in range(64):
                yield 1 if (value >> j) & 1 else -1


def symbol_stream(lane):
    if lane.source == SOURCE_COMPLIANCE:
        return compliance_symbols(lane.cpat, lane.user, lane.pam3)
    if lane.source == SOURCE_MEMORY:
        memory = lane.memory + [0] * (256 - len(lane.memory))
        return memory_symbols(memory, lane.pm_len & 0xFF, lane.pam3)
    return prbs_symbols(lane.order, lane.seed, lane.pam3)


class Symbols:
    """Lazily extended list of S[k]."""

    def __init__(self, stream):
        self.stream = stream
        self.values = []

    def __getitem__(self, k):
        while k >= len(self.values):
            self.values.append(next(self.stream))
        return self.values[k]


# ----------------------------------------------------------------------------
# Modulation engines
# ----------------------------------------------------------------------------
def ssc_levels(peak, slope, count):
    """L(m) for m = 0 .. count-1, with the turn events (m where L turned
    from falling to rising)."""
    top     = (peak & 0x3FFFF) * 256
    slope  &= 0xFFFFF
    level   = 0
    rising  = True
    levels  = []
    turns   = []
    for m in range(count):
        levels.append(level)
        if rising:
            if level + slope >= top:
                level, rising = top, False
            else:
                level += slope
        else:
            if level <= slope:
                level, rising = 0, True
                if m + 1 < count:
                    turns.append(m + 1)
            else:
                level -= slope
    return levels, turns


def sj_deltas(frequency, table, count):
    """j(m) for m = 0 .. count-1 and the phase wraps (m where Q wrapped)."""
    frequency &= 0xFFFFFFFF
    deltas   = []
    wraps    = []
    previous = None
    for m in range(count):
        phase = (m * frequency) & 0xFFFFFFFF
        if m > 0 and (m - 1) * frequency >> 32 != m * frequency >> 32:
            wraps.append(m)
        point = signed(table[phase >> 23], 16)
        if previous is None:
            previous = point
        deltas.append((point - previous) * 128)
        previous = point
    return deltas, wraps


def jitter_points(words):
    points = []
    for word in words:
        points.append(word & 0xFFFF)
        points.append((word >> 16) & 0xFFFF)
    return points + [0] * (512 - len(points))


# ----------------------------------------------------------------------------
# Lane datapath
# ----------------------------------------------------------------------------
def steps(lane, ssc, sj):
    """T(m) for each word, from the SSC fractions d(m) and SJ deltas j(m)."""
    rate   = lane.rate & 0xFFFFFF
    result = []
    for d, j in zip(ssc, sj):
        c = (rate * d) >> 24 if lane.ssc_en else 0
        jitter = j if lane.sj_en else 0
        result.append(min(max(rate - c + jitter, 0), STEP_MAX))
    return result


def fir(symbols, n, coefficients):
    pre, main, post = coefficients
    y = pre * symbols[n + 1] + main * symbols[n]
    for k, c in enumerate(post):
        y += c * symbols[n - 1 - k]
    return y


def dac_code(lane, symbols, position, coefficients):
    n      = position >> 24
    f      = (position >> 20) & 15
    y0     = fir(symbols, n, coefficients)
    y1     = fir(symbols, n + 1, coefficients)
    v      = 16 * y0 + f * (y1 - y0)
    offset = lane.level & 0x3F
    return min(max(offset + (v >> 4), 0), 63)


def pack(codes):
    word = 0
    for i, code in enumerate(codes):
        word |= code << (6 * i)
    return word


def start_position(lane):
    return 3 * UI + (lane.phase & 0xFFFFFF)


def lane_words(lane, step_list, fir_taps=3, symbols=None, accumulator=None):
    """DAC words of a run, one per entry of step_list, from the first word or
    from a later one whose accumulator A(m) is given."""
    if symbols is None:
        symbols = Symbols(symbol_stream(lane))
    if accumulator is None:
        accumulator = start_position(lane)
    coefficients = lane.coefficients(fir_taps)
    words        = []
    for step in step_list:
        codes = [dac_code(lane, symbols, accumulator + i * step, coefficients)
                 for i in range(32)]
        words.append(pack(codes))
        accumulator += 32 * step
    return words


def idle_word(code):
    return pack([code & 0x3F] * 32)


# ----------------------------------------------------------------------------
# Run of the whole block
# ----------------------------------------------------------------------------
class Run:
    """One armed run: global modulation settings and eight lanes."""

    def __init__(self, lanes, peak=0x147AE, slope=0x4B3, sj_freq=0,
                 jitter=(), fir_taps=3):
        self.lanes    = lanes
        self.peak     = peak
        self.slope    = slope
        self.sj_freq  = sj_freq
        self.jitter   = list(jitter)
        self.fir_taps = fir_taps

    def simulate(self, count):
        levels, self.ssc_turns = ssc_levels(self.peak, self.slope, count)
        self.ssc = [level >> 8 for level in levels]
        self.sj, self.sj_wraps = sj_deltas(self.sj_freq,
                                           jitter_points(self.jitter), count)
        self.steps = {}
        self.words = {}
        for index, lane in self.lanes.items():
            self.steps[index] = steps(lane, self.ssc, self.sj)
            self.words[index] = lane_words(lane, self.steps[index],
                                           self.fir_taps)
        return self.words

    def rate_switch(self, index, rate, boundaries, count):
        """Words k to k + count - 1 of a lane whose RATE changes to rate at
        word boundary k, for each k of boundaries. The accumulator carries on
        across the boundary, and each word takes both terms of its step from
        one RATE value."""
        lane         = self.lanes[index]
        changed      = copy.copy(lane)
        changed.rate = rate
        after        = steps(changed, self.ssc, self.sj)
        before       = self.steps[index]
        symbols      = Symbols(symbol_stream(lane))
        result       = {}
        for k in boundaries:
            if k + count > len(after):
                raise ValueError("boundary %d needs more simulated words" % k)
            accumulator = start_position(lane) + 32 * sum(before[:k])
            result[k]   = lane_words(lane, after[k:k + count], self.fir_taps,
                                     symbols, accumulator)
        return result

    def max_spread(self, index):
        """Largest SSC reduction C(m) of a lane over the simulated words."""
        rate = self.lanes[index].rate & 0xFFFFFF
        return max((rate * d) >> 24 for d in self.ssc)
