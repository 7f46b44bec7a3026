"""Bit-exact reference model of the fhtx engine."""

import numpy as np

# Carrier
NUM_PRBS = 273
PRB_SUBCARRIERS = 12
NUM_SUBCARRIERS = 3276
NUM_PAIRS = 1638
NUM_ANTENNAS = 4
NUM_LAYERS = 4
NUM_GROUPS = 69
GROUP_SUBCARRIERS = 48
WEIGHT_WORDS = 138

# Number formats
CORR_SHIFT = 6
THRESHOLD_MAX = (1 << 15) - 1
ALLOW_MAX = (1 << 20) - 1
MU_MAX = (1 << 8) - 1

# Output stream
BEATS_PER_ANTENNA_SYMBOL = 957
DATA_BEATS = 956

# Pass limit at two lanes
MAX_PASS_LIMIT = 5

# Modulation codes: bits per symbol and amplitude step
BITS_PER_SYMBOL = (0, 2, 4, 6, 8)
STEP = (0, 11585, 5181, 2528, 1257)
RESERVED_CODES = (5, 6, 7)

WEIGHT_MESSAGE = 1
GRID_MESSAGE = 2
WEIGHT_MESSAGE_BEATS = 1 + 4 * WEIGHT_WORDS
GRID_MESSAGE_BEATS = 1 + 7 * NUM_PRBS


def _result(value):
    if np.ndim(value) == 0:
        return int(value)
    return value


def rha(x, n):
    x = np.asarray(x, dtype=np.int64)
    magnitude = (np.abs(x) + (1 << (n - 1))) >> n
    return _result(np.where(x < 0, -magnitude, magnitude))


def raz(x, n):
    x = np.asarray(x, dtype=np.int64)
    magnitude = (np.abs(x) + (1 << n) - 1) >> n
    return _result(np.where(x < 0, -magnitude, magnitude))


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return _result(np.clip(np.asarray(x, dtype=np.int64), low, high))


# Constellation map

def _bit(index, qm, i):
    return (index >> (qm - 1 - i)) & 1


def _level(index, qm, first):
    # first = 0 for I (even bits), 1 for Q (odd bits)
    half = qm // 2
    signs = [1 - 2 * _bit(index, qm, first + 2 * j) for j in range(half)]
    if half == 1:
        return signs[0]
    level = 2 - signs[half - 1]
    for j in range(half - 2, 0, -1):
        level = (1 << (half - j)) - signs[j] * level
    return signs[0] * level


def constellation_map(index, code):
    """Mapped value (x_I, x_Q) of a layer index under modulation code 0 to 4."""
    index = np.asarray(index, dtype=np.int64)
    code = np.asarray(code, dtype=np.int64)
    x_i = np.zeros(np.broadcast(index, code).shape, dtype=np.int64)
    x_q = np.zeros_like(x_i)
    for m in range(1, 5):
        qm = BITS_PER_SYMBOL[m]
        masked = index & ((1 << qm) - 1)
        select = code == m
        x_i = np.where(select, STEP[m] * _level(masked, qm, 0), x_i)
        x_q = np.where(select, STEP[m] * _level(masked, qm, 1), x_q)
    return _result(x_i), _result(x_q)


def map_layers(indices, code, mask):
    """Mapped values of the four layers of each subcarrier.

    indices has the layer on its last axis; code and mask broadcast against
    the other axes. A disabled layer maps to zero.
    """
    indices = np.asarray(indices, dtype=np.int64)
    code = np.asarray(code, dtype=np.int64)[..., None]
    mask = np.asarray(mask, dtype=np.int64)[..., None]
    enabled = (mask >> np.arange(NUM_LAYERS)) & 1
    x_i, x_q = constellation_map(indices, code)
    return x_i * enabled, x_q * enabled


# Precoder

def precode(w_i, w_q, x_i, x_q):
    """P of one antenna, summing the layers on the last axis."""
    w_i = np.asarray(w_i, dtype=np.int64)
    w_q = np.asarray(w_q, dtype=np.int64)
    acc_i = np.sum(w_i * x_i - w_q * x_q, axis=-1)
    acc_q = np.sum(w_i * x_q + w_q * x_i, axis=-1)
    return sat(rha(acc_i, 15), 16), sat(rha(acc_q, 15), 16)


def precode_subcarrier(weights, x):
    """weights: four (W_I, W_Q) of one antenna; x: four (x_I, x_Q)."""
    w = np.asarray(weights, dtype=np.int64)
    v = np.asarray(x, dtype=np.int64)
    return precode(w[:, 0], w[:, 1], v[:, 0], v[:, 1])


# Clip lane

def correction_add(p, c):
    return sat(np.asarray(p, dtype=np.int64) + (np.asarray(c, dtype=np.int64) << CORR_SHIFT), 16)


def magnitude_squared(y_i, y_q):
    y_i = np.asarray(y_i, dtype=np.int64)
    y_q = np.asarray(y_q, dtype=np.int64)
    return _result(y_i * y_i + y_q * y_q)


def peak_test(y_i, y_q, threshold):
    n = magnitude_squared(y_i, y_q)
    return _result(np.asarray(n) > int(threshold) ** 2)


def _seed_value(i):
    # Nearest integer to 2048 / sqrt(i + 0.5), compared exactly in integers
    target = 8 * 2048 * 2048
    r = int(round(2048 / np.sqrt(i + 0.5)))
    while (2 * r + 1) ** 2 * (2 * i + 1) <= target:
        r += 1
    while (2 * r - 1) ** 2 * (2 * i + 1) >= target:
        r -= 1
    assert (2 * r - 1) ** 2 * (2 * i + 1) < target < (2 * r + 1) ** 2 * (2 * i + 1)
    return r


SEED = np.array([0] * 16 + [_seed_value(i) for i in range(16, 64)], dtype=np.int64)


def clip_gain(n, threshold):
    """Gain g (2^16 is 1.0) for an element with n > T^2."""
    n = np.asarray(n, dtype=np.int64)
    threshold = np.asarray(threshold, dtype=np.int64)
    n_safe = np.maximum(n, 1)

    # frexp gives the bit length exactly for integers below 2^53
    bit_length = np.frexp(n_safe.astype(np.float64))[1].astype(np.int64)
    k = np.minimum(15, (32 - bit_length) // 2)
    m = n_safe << (2 * k)

    m16 = m >> 16
    r0 = SEED[m16 >> 10]
    t = r0 * r0
    u = (m16 * t) >> 16
    v = 3 * (1 << 16) - u
    r1 = (r0 * v) >> 10
    g = np.minimum(65535, np.right_shift(threshold * r1, 15 - k))
    return _result(g)


def residue(y_i, y_q, threshold):
    """Clipping residue (r_I, r_Q), zero where the element is not a peak."""
    y_i = np.asarray(y_i, dtype=np.int64)
    y_q = np.asarray(y_q, dtype=np.int64)
    n = np.asarray(magnitude_squared(y_i, y_q))
    peak = n > int(threshold) ** 2
    r_i = np.zeros(np.shape(y_i), dtype=np.int64)
    r_q = np.zeros_like(r_i)
    g = np.asarray(clip_gain(n[peak], threshold))
    r_i[peak] = rha(y_i[peak] * g, 16) - y_i[peak]
    r_q[peak] = rha(y_q[peak] * g, 16) - y_q[peak]
    return _result(r_i), _result(r_q)


# Residue filter and correction update

TAPS = (1, 4, 6, 4, 1)


def residue_filter(r):
    """Filter one component of an antenna-symbol (3,276 values)."""
    return np.convolve(np.asarray(r, dtype=np.int64), np.array(TAPS, dtype=np.int64), "same")


def correction_update(c, f, mu):
    delta = raz(np.asarray(mu, dtype=np.int64) * np.asarray(f, dtype=np.int64), 18)
    return sat(np.asarray(c, dtype=np.int64) + delta, 8)


def prb_error_sums(c_i, c_q):
    c_i = np.asarray(c_i, dtype=np.int64).reshape(-1, PRB_SUBCARRIERS)
    c_q = np.asarray(c_q, dtype=np.int64).reshape(-1, PRB_SUBCARRIERS)
    return np.sum(c_i * c_i + c_q * c_q, axis=1)


def freeze_decision(error_sum, allowance, code, frozen):
    """Returns (write, frozen after) for each PRB.

    A PRB that fails its allowance writes nothing, except in pass 1, where
    the caller writes zero words for it.
    """
    error_sum = np.asarray(error_sum)
    code = np.asarray(code)
    frozen = np.asarray(frozen, dtype=bool)
    fails = (code != 0) & (error_sum >= allowance)
    write = ~frozen & ~fails
    return write, frozen | (~frozen & fails)


# Compressor

def prb_exponent(values):
    """Exponent of each row of values (24 per PRB)."""
    values = np.asarray(values, dtype=np.int64)
    exponent = np.full(values.shape[:-1], 7, dtype=np.int64)
    for e in range(7, -1, -1):
        shifted = values >> e
        fits = np.all((shifted >= -256) & (shifted <= 255), axis=-1)
        exponent = np.where(fits, e, exponent)
    return exponent


def compress_prbs(y_i, y_q):
    """28-byte records of all PRBs of y, as an array of shape (PRBs, 28)."""
    y_i = np.asarray(y_i, dtype=np.int64).reshape(-1, PRB_SUBCARRIERS)
    y_q = np.asarray(y_q, dtype=np.int64).reshape(-1, PRB_SUBCARRIERS)
    values = np.stack([y_i, y_q], axis=-1).reshape(len(y_i), 2 * PRB_SUBCARRIERS)
    exponent = prb_exponent(values)
    mantissa = (values >> exponent[:, None]) & 0x1FF
    bits = (mantissa[:, :, None] >> np.arange(8, -1, -1)) & 1
    packed = np.packbits(bits.reshape(len(values), 216).astype(np.uint8), axis=1)
    return np.concatenate([exponent[:, None].astype(np.uint8), packed], axis=1)


def compress_prb(y_i, y_q):
    """28 bytes of one PRB from its 12 (y_I, y_Q)."""
    return bytes(compress_prbs(y_i, y_q)[0])


def header_beat(symbol, antenna, pass_number, pass_limit):
    return ((symbol & 0xFFFF) << 48) | (antenna << 46) | (pass_number << 43) | (pass_limit << 40)


def pack_antenna_symbol(header, y_i, y_q):
    """The 957 beats of one antenna-symbol as Python ints, header first."""
    stream = compress_prbs(y_i, y_q).reshape(-1)
    stream = np.concatenate([stream, np.zeros(4, dtype=np.uint8)])
    beats = stream.reshape(DATA_BEATS, 8).view(">u8").reshape(-1)
    return [header] + [int(b) for b in beats]


# Memory words

def grid_word(indices, code, mask):
    word = 0
    for layer, index in enumerate(indices):
        word |= (index & 0xFF) << (8 * layer)
    return word | ((code & 7) << 32) | ((mask & 15) << 35)


def correction_word(c_even, c_odd):
    """c_even and c_odd are (c_I, c_Q) of subcarriers 2j and 2j + 1."""
    parts = [c_even[0], c_even[1], c_odd[0], c_odd[1]]
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(parts))


def weight_word(w_i, w_q, group, half):
    """256-bit word at address 2g + h from weight arrays [group, antenna, layer]."""
    word = 0
    for e in range(2):
        for layer in range(NUM_LAYERS):
            slot = 4 * e + layer
            antenna = 2 * half + e
            pair = (int(w_i[group, antenna, layer]) & 0xFFFF) | ((int(w_q[group, antenna, layer]) & 0xFFFF) << 16)
            word |= pair << (32 * slot)
    return word


def weights_from_words(words):
    """Inverse of weight_word over all 138 words."""
    w_i = np.zeros((NUM_GROUPS, NUM_ANTENNAS, NUM_LAYERS), dtype=np.int64)
    w_q = np.zeros_like(w_i)
    for address, word in enumerate(words):
        group, half = divmod(address, 2)
        for e in range(2):
            for layer in range(NUM_LAYERS):
                pair = (word >> (32 * (4 * e + layer))) & 0xFFFFFFFF
                w_i[group, 2 * half + e, layer] = _signed(pair & 0xFFFF, 16)
                w_q[group, 2 * half + e, layer] = _signed(pair >> 16, 16)
    return w_i, w_q


def _signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# Symbol

class Config:
    """Configuration as the engine holds it (reset values by default)."""

    def __init__(self, pass_limit=MAX_PASS_LIMIT, threshold=None, allow=None, mu=None):
        self.pass_limit = pass_limit
        self.threshold = list(threshold or [THRESHOLD_MAX] * 4)
        self.allow = list(allow or [ALLOW_MAX] * 4)
        self.mu = list(mu or [0x80] * 4)

    def copy(self):
        return Config(self.pass_limit, self.threshold, self.allow, self.mu)

    def mu_of_code(self, code):
        table = np.array([0] + self.mu, dtype=np.int64)
        return table[np.asarray(code)]

    def allow_of_code(self, code):
        table = np.array([0] + self.allow, dtype=np.int64)
        return table[np.asarray(code)]


class Grid:
    """Layer grid of one symbol: indices [3276, 4], code and mask [273]."""

    def __init__(self, indices, code, mask, new_slot=False):
        self.indices = np.asarray(indices, dtype=np.int64)
        self.code = np.asarray(code, dtype=np.int64)
        self.mask = np.asarray(mask, dtype=np.int64)
        self.new_slot = bool(new_slot)

    def mapped(self):
        code = np.repeat(self.code, PRB_SUBCARRIERS)
        mask = np.repeat(self.mask, PRB_SUBCARRIERS)
        return map_layers(self.indices, code, mask)


class AntennaSymbol:
    def __init__(self, antenna, pass_number, commit, beats, peaks, error_sums, frozen, stored):
        self.antenna = antenna
        self.pass_number = pass_number
        self.commit = commit
        self.beats = beats
        self.peaks = peaks
        self.error_sums = error_sums
        self.frozen = frozen
        self.stored = stored


def precode_symbol(grid, w_i, w_q):
    """P of all antennas, arrays [antenna, subcarrier]."""
    x_i, x_q = grid.mapped()
    group = np.arange(NUM_SUBCARRIERS) // GROUP_SUBCARRIERS
    p_i = np.zeros((NUM_ANTENNAS, NUM_SUBCARRIERS), dtype=np.int64)
    p_q = np.zeros_like(p_i)
    if w_i is None:
        return p_i, p_q
    for antenna in range(NUM_ANTENNAS):
        p_i[antenna], p_q[antenna] = precode(w_i[group, antenna], w_q[group, antenna], x_i, x_q)
    return p_i, p_q


def antenna_pass(p_i, p_q, stored, frozen, threshold, mu, allowance, code, first):
    """One pass of one antenna-symbol.

    stored is the (c_I, c_Q) pair of arrays after the previous pass; mu is per
    subcarrier, allowance and code per PRB. Returns y, the peak count, the
    stored correction and frozen map after the pass, and the error sums.
    """
    if first:
        c_i = np.zeros(NUM_SUBCARRIERS, dtype=np.int64)
        c_q = np.zeros(NUM_SUBCARRIERS, dtype=np.int64)
    else:
        c_i, c_q = stored

    # Correction add and peak test
    y_i = correction_add(p_i, c_i)
    y_q = correction_add(p_q, c_q)
    peaks = int(np.count_nonzero(peak_test(y_i, y_q, threshold)))

    # Residue, filter and update
    r_i, r_q = residue(y_i, y_q, threshold)
    new_i = correction_update(c_i, residue_filter(r_i), mu)
    new_q = correction_update(c_q, residue_filter(r_q), mu)
    error_sums = prb_error_sums(new_i, new_q)

    # Write-back of the PRBs that pass. Pass 1 writes zero words for the
    # PRBs that fail, which is what c_i and c_q hold then.
    write, frozen = freeze_decision(error_sums, allowance, code, frozen)
    write_sub = np.repeat(write, PRB_SUBCARRIERS)
    stored = (np.where(write_sub, new_i, c_i), np.where(write_sub, new_q, c_q))
    return (y_i, y_q), peaks, stored, frozen, error_sums


def run_symbol(grid, w_i, w_q, config, symbol_number):
    """All antenna-symbols of one symbol in the order they are sent.

    w_i and w_q are None while no weights are in use.
    """
    p_i, p_q = precode_symbol(grid, w_i, w_q)
    mu = config.mu_of_code(np.repeat(grid.code, PRB_SUBCARRIERS))
    allowance = config.allow_of_code(grid.code)

    stored = [None] * NUM_ANTENNAS
    frozen = [np.zeros(NUM_PRBS, dtype=bool) for _ in range(NUM_ANTENNAS)]
    committed = [False] * NUM_ANTENNAS
    sent = []

    for pass_number in range(1, config.pass_limit + 1):
        for antenna in range(NUM_ANTENNAS):
            if committed[antenna]:
                continue
            y, peaks, stored[antenna], frozen[antenna], error_sums = antenna_pass(
                p_i[antenna], p_q[antenna], stored[antenna], frozen[antenna],
                config.threshold[antenna], mu, allowance, grid.code, pass_number == 1)

            commit = peaks == 0 or pass_number == config.pass_limit
            header = header_beat(symbol_number, antenna, pass_number, config.pass_limit)
            beats = pack_antenna_symbol(header, y[0], y[1])
            sent.append(AntennaSymbol(antenna, pass_number, commit, beats, peaks, error_sums,
                                      frozen[antenna], stored[antenna]))
            if commit:
                committed[antenna] = True

        if all(committed):
            break
    return sent


def commit_pass(p_i, p_q, threshold, config, code, stop_after=None):
    """Pass in which one antenna commits, from its precoded values alone."""
    mu = config.mu_of_code(np.repeat(code, PRB_SUBCARRIERS))
    allowance = config.allow_of_code(code)
    stored = None
    frozen = np.zeros(NUM_PRBS, dtype=bool)
    limit = config.pass_limit if stop_after is None else min(stop_after, config.pass_limit)
    for pass_number in range(1, limit + 1):
        _, peaks, stored, frozen, _ = antenna_pass(p_i, p_q, stored, frozen, threshold, mu,
                                                  allowance, code, pass_number == 1)
        if peaks == 0:
            return pass_number
    return config.pass_limit if limit == config.pass_limit else None


# Register map

PASS_LIMIT = 0x000
SNAPSHOT = 0x004
THRESHOLD = 0x010
ALLOW = 0x020
MU = 0x030
COUNTER_BASE = 0x040
COUNTER_NAMES = ("symbols", "drops", "late_grid", "overrun", "malformed")


def clamp_pass_limit(value):
    return min(max(value & 7, 1), MAX_PASS_LIMIT)


# Bench commands

END, SYM, WRITE, READ, STROBE, WAIT, DRAIN, RESET_MAIN, RESET_FABRIC, TAKEN = range(10)
START, LATE, OVERRUN = range(3)
OUTCOME_NAMES = ("start", "late grid", "overrun")


def encode_command(code, **fields):
    word = code << 120
    if code == SYM:
        word |= (fields["last"] << 64) | fields["data"]
    elif code in (WRITE, READ):
        word |= (fields["address"] << 32) | (fields["data"] & 0xFFFFFFFF)
    elif code == STROBE:
        word |= (fields["outcome"] << 70) | (fields["relative"] << 64) | fields["cycle"]
    elif code == RESET_MAIN:
        word |= (fields.get("snapshot", 0) << 16) | fields["cycles"]
    elif code in (WAIT, RESET_FABRIC):
        word |= fields["cycles"]
    elif code == TAKEN:
        word |= fields["lines"]
    return word


def decode_command(word):
    code = word >> 120
    fields = {}
    if code == SYM:
        fields = {"last": (word >> 64) & 1, "data": word & ((1 << 64) - 1)}
    elif code in (WRITE, READ):
        fields = {"address": (word >> 32) & 0xFFF, "data": word & 0xFFFFFFFF}
    elif code == STROBE:
        fields = {"outcome": (word >> 70) & 3, "relative": (word >> 64) & 1,
                  "cycle": word & ((1 << 64) - 1)}
    elif code == WAIT:
        fields = {"cycles": word & ((1 << 64) - 1)}
    elif code == RESET_MAIN:
        fields = {"cycles": word & 0xFFFF, "snapshot": (word >> 16) & 1}
    elif code == RESET_FABRIC:
        fields = {"cycles": word & 0xFFFF}
    elif code == TAKEN:
        fields = {"lines": word & ((1 << 64) - 1)}
    return code, fields


def expect_line(kind, commit=0, last=0, data=0):
    return (kind << 72) | (commit << 65) | (last << 64) | data


class ModelError(Exception):
    pass


class Span:
    """Earliest and latest clk cycle of an event, counted from the end of reset.

    mark counts the cycles that the commands before the event take at least.
    Two events in program order are at least the difference of their marks
    apart, which is a much tighter bound than their spans give. Events that
    do not lie on the command sequence (the end of a symbol) have no mark.
    """

    def __init__(self, low, high=None, mark=None):
        self.low = low
        self.high = low if high is None else high
        self.mark = mark

    def __add__(self, other):
        if not isinstance(other, Span):
            other = Span(other)
        mark = None if self.mark is None else self.mark + other.low
        return Span(self.low + other.low, self.high + other.high, mark)

    def wait_until(self, other):
        return Span(max(self.low, other.low), max(self.high, other.high), self.mark)

    def latest(self, other):
        marks = (self.mark, other.mark)
        mark = None if None in marks else max(marks)
        return Span(max(self.low, other.low), max(self.high, other.high), mark)

    def __repr__(self):
        return f"{self.low}..{self.high}"


def apart(earlier, later, margin):
    """True when later surely comes at least margin cycles after earlier."""
    if later.low - earlier.high >= margin:
        return True
    return None not in (earlier.mark, later.mark) and later.mark - earlier.mark >= margin


NEVER = Span(-10 ** 6, -10 ** 6, -10 ** 6)


class Timing:
    """Bounds used to check that a program's outcomes do not hang on a few cycles."""

    sym_beat = Span(1, 3)
    ahb_access = Span(2, 24)
    loader_settle = 16
    config_settle = 300
    snapshot_settle = 200
    counter_settle = 40
    strobe_delay = Span(2, 24)
    update_drain = Span(0, 100)
    pass_turnaround = Span(4, 120)
    drain = Span(20, 200)
    reset_release = 7
    reset_snapshot_hold = 40
    hclk_per_clk = 2.5 / 0.904


class RunningSymbol:
    def __init__(self, bank, start, end):
        self.bank = bank
        self.start = start
        self.end = end
        self.taken = False
        self.held_until = None


class Engine:
    """The engine and its register port, stepped by bench commands in order.

    Each start computes its whole symbol at once. A Span of clk cycles is kept
    alongside, so that a program whose outcome would depend on a few cycles
    of RTL timing is refused instead of modelled.
    """

    def __init__(self, stall_factor=1.0):
        self.stall_factor = stall_factor
        self.now = Span(0, 0, 0)
        self.expect = []
        self.symbols = []
        self.weight_words = [[0] * WEIGHT_WORDS, [0] * WEIGHT_WORDS]
        self.last_strobe = None
        self.origin = Span(0, 0, 0)
        self.registers = Config()
        self.snapshot_copies = [0] * 5
        self.snapshot_ready = None
        self.snapshot_rise = None
        self.config_changed = Span(0, 0, 0)
        self.last_counter_event = Span(0, 0, 0)
        self.reset_end = NEVER
        self.fabric_reset_end = NEVER
        self._reset_main()

    # Main reset state

    def _reset_main(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.current_weights = 0
        self.weights_in_use = False
        self.weights_pending = False
        self.bank_state = ["free", "free"]
        self.bank_grid = [None, None]
        self.complete_order = []
        self.bank_done = [NEVER, NEVER]
        self.next_bank = 0
        self.running = None
        self.loader_state = "idle"
        self.weight_event = NEVER

    def _count(self, name, when):
        if self.snapshot_ready is not None and not apart(self.snapshot_ready, when, 0):
            raise ModelError(f"{name} counted at {when} while a snapshot may be in flight")
        self.counters[name] += 1
        self.last_counter_event = self.last_counter_event.latest(when)

    # Symbol stream

    def _malformed(self, last):
        self._count("malformed", self.now)
        self.loader_state = "idle" if last else "drop"

    def sym(self, data, last):
        self._wait_bank_if_needed()
        self.now = self.now.wait_until(self.reset_end + Timing.reset_release) + Timing.sym_beat
        state = self.loader_state

        if state == "drop":
            if last:
                self.loader_state = "idle"
            return

        if state == "idle":
            kind = data >> 60
            self.beat = 0
            if kind == WEIGHT_MESSAGE:
                self.weights_pending = False
                self.weight_event = self.now
                self.loader_state = "weights"
            elif kind == GRID_MESSAGE:
                self.grid_new_slot = bool(data & 1)
                self.grid_indices = np.zeros((NUM_SUBCARRIERS, NUM_LAYERS), dtype=np.int64)
                self.grid_code = np.zeros(NUM_PRBS, dtype=np.int64)
                self.grid_mask = np.zeros(NUM_PRBS, dtype=np.int64)
                self.loader_state = "grid_header"
            else:
                self._malformed(last)
                return
            if last:
                self._malformed(last)
            return

        self.beat += 1
        if state == "weights":
            word, part = divmod(self.beat - 1, 4)
            macro = self.weight_words[1 - self.current_weights]
            shift = 64 * part
            macro[word] = (macro[word] & ~(((1 << 64) - 1) << shift)) | (data << shift)
            final = self.beat == WEIGHT_MESSAGE_BEATS - 1
            if last and not final:
                self._malformed(last)
            elif final and not last:
                self._malformed(last)
            elif final:
                self.weights_pending = True
                self.weight_event = self.now
                self.loader_state = "idle"
            return

        # Grid beats
        self.loader_state = "grid"
        prb, position = divmod(self.beat - 1, 7)
        if position == 0:
            code = data & 7
            if code in RESERVED_CODES:
                self._malformed(last)
                return
            self.grid_code[prb] = code
            self.grid_mask[prb] = (data >> 3) & 15
        else:
            k = PRB_SUBCARRIERS * prb + 2 * (position - 1)
            for layer in range(NUM_LAYERS):
                self.grid_indices[k, layer] = (data >> (8 * layer)) & 0xFF
                self.grid_indices[k + 1, layer] = (data >> (32 + 8 * layer)) & 0xFF
        final = self.beat == GRID_MESSAGE_BEATS - 1
        if last and not final:
            self._malformed(last)
        elif final and not last:
            self._malformed(last)
        elif final:
            bank = self.next_bank
            self.bank_grid[bank] = Grid(self.grid_indices, self.grid_code, self.grid_mask, self.grid_new_slot)
            self.bank_state[bank] = "complete"
            self.bank_done[bank] = self.now
            self.complete_order.append(bank)
            self.next_bank = 1 - bank
            self.loader_state = "idle"

    def _wait_bank_if_needed(self):
        # The first beat after a grid header waits until its bank is free
        if self.loader_state != "grid_header":
            return
        bank = self.next_bank
        if self.bank_state[bank] == "complete":
            raise ModelError(f"grid message waits for bank {bank}, which only a later strobe frees")
        if self.bank_state[bank] == "in_use":
            self.now = self.now.wait_until(self.running.end + 2)
            self._end_symbol()

    def _end_symbol(self):
        self.bank_state[self.running.bank] = "free"
        self.running = None

    # Strobe

    def strobe(self, cycle, relative, outcome):
        if relative and self.last_strobe is None:
            raise ModelError("relative strobe without an earlier strobe")
        target = (self.last_strobe + cycle) if relative else (self.origin + cycle)
        self.now = self.now.wait_until(target)
        when = self.now
        self.last_strobe = when
        self.now = self.now + 1
        if not apart(self.reset_end, when, 1):
            raise ModelError(f"strobe at {when} falls in a reset ending {self.reset_end}")

        # Running symbol. Once its last beat has been taken it has surely ended,
        # and a start may wait while its last corrections are written back.
        hold = Span(0)
        if self.running is not None and self.running.taken:
            self._end_symbol()
            hold = Timing.update_drain
        if self.running is not None:
            if when.high < self.running.end.low:
                if outcome != OVERRUN:
                    raise ModelError(f"strobe at {when} meets the symbol running until {self.running.end}")
                self._count("overrun", when)
                return OVERRUN, []
            if not apart(self.running.end, when, 3):
                raise ModelError(f"strobe at {when} too near the end of a symbol at {self.running.end}")
            self._end_symbol()

        # Grid
        ready = [b for b in self.complete_order
                 if apart(self.bank_done[b], when, Timing.loader_settle)]
        if len(ready) != len(self.complete_order):
            raise ModelError(f"strobe at {when} too near the end of a grid message")
        if not ready:
            if outcome != LATE:
                raise ModelError(f"strobe at {when} finds no complete grid")
            self._count("late_grid", when)
            return LATE, []
        if outcome != START:
            raise ModelError(f"strobe at {when} starts a symbol, not '{OUTCOME_NAMES[outcome]}'")

        # Start
        if not apart(self.config_changed, when, Timing.config_settle):
            raise ModelError(f"strobe at {when} too near a configuration change at {self.config_changed}")
        if not apart(self.weight_event, when, Timing.loader_settle):
            raise ModelError(f"strobe at {when} too near a weight message beat at {self.weight_event}")
        bank = self.complete_order.pop(0)
        grid = self.bank_grid[bank]
        self.bank_state[bank] = "in_use"
        if grid.new_slot and self.weights_pending:
            self.current_weights = 1 - self.current_weights
            self.weights_in_use = True
            self.weights_pending = False
        if self.weights_in_use:
            w_i, w_q = weights_from_words(self.weight_words[self.current_weights])
        else:
            w_i = w_q = None

        config = self.registers.copy()
        number = self.counters["symbols"] & 0xFFFF
        self._count("symbols", when)
        sent = run_symbol(grid, w_i, w_q, config, number)
        for item in sent:
            for index, beat in enumerate(item.beats):
                last = int(index == BEATS_PER_ANTENNA_SYMBOL - 1)
                self.expect.append(expect_line(0, int(item.commit) & last, last, beat))
            if not item.commit:
                self.counters["drops"] += 1

        # Duration
        passes = {}
        for item in sent:
            passes[item.pass_number] = passes.get(item.pass_number, 0) + 1
        work = sum(passes.values()) * NUM_PAIRS
        duration = Timing.strobe_delay + hold + Timing.drain + work
        for _ in passes:
            duration = duration + Timing.pass_turnaround
        duration.high = int(duration.high * self.stall_factor)
        # As an earlier event the end may carry the latest mark it can have
        end = when + duration
        end.mark = None if when.mark is None else when.mark + duration.high
        self.running = RunningSymbol(bank, when, end)
        if hold.high > 0:
            self.running.held_until = when + hold.high
        self.last_counter_event = self.last_counter_event.latest(end)
        self.symbols.append((when, end, config, sent))
        return START, sent

    # Register port

    def _ahb(self):
        self.now = self.now + Timing.ahb_access
        return self.now

    def write(self, address, data):
        when = self._ahb()
        held = None if self.running is None else self.running.held_until
        if address != SNAPSHOT and held is not None and not apart(held, when, 1):
            raise ModelError(f"write at {when} may reach a start held until {held}")
        if address == PASS_LIMIT:
            self.registers.pass_limit = clamp_pass_limit(data)
        elif THRESHOLD <= address < THRESHOLD + 16 and address % 4 == 0:
            self.registers.threshold[(address - THRESHOLD) // 4] = data & THRESHOLD_MAX
        elif ALLOW <= address < ALLOW + 16 and address % 4 == 0:
            self.registers.allow[(address - ALLOW) // 4] = data & ALLOW_MAX
        elif MU <= address < MU + 16 and address % 4 == 0:
            self.registers.mu[(address - MU) // 4] = data & MU_MAX
        elif address == SNAPSHOT:
            if data & 1:
                self._snapshot(when)
            return
        else:
            return
        self.config_changed = self.config_changed.latest(when)

    def _snapshot(self, when):
        if self.snapshot_ready is not None and not apart(self.snapshot_ready, when, 0):
            raise ModelError(f"snapshot at {when} while the previous one may be busy")
        if not apart(self.last_counter_event, when, Timing.counter_settle):
            raise ModelError(f"snapshot at {when} too near a counter change at {self.last_counter_event}")
        if not apart(self.reset_end.latest(self.fabric_reset_end), when, Timing.config_settle):
            raise ModelError(f"snapshot at {when} too near a reset ending {self.reset_end}")
        self.snapshot_copies = [self.counters[name] & 0xFFFF for name in COUNTER_NAMES]
        self.snapshot_ready = when + Timing.snapshot_settle
        self.snapshot_rise = None

    def read(self, address):
        # A read straight after a main reset that asked for a snapshot ends within
        # ahb_access, before the clk side leaves its 24-cycle link hold, so BUSY is 1.
        straight_after = self.snapshot_rise is not None and self.now is self.snapshot_rise
        when = self._ahb()
        busy_check = address == SNAPSHOT or COUNTER_BASE <= address < COUNTER_BASE + 20
        in_flight = self.snapshot_ready is not None and not apart(self.snapshot_ready, when, 0)
        if address == SNAPSHOT and in_flight and straight_after:
            return 1
        if busy_check and in_flight:
            raise ModelError(f"read of {address:#x} at {when} while a snapshot may be in flight")
        if address == PASS_LIMIT:
            return self.registers.pass_limit
        if address == SNAPSHOT:
            return 0
        if THRESHOLD <= address < THRESHOLD + 16 and address % 4 == 0:
            return self.registers.threshold[(address - THRESHOLD) // 4]
        if ALLOW <= address < ALLOW + 16 and address % 4 == 0:
            return self.registers.allow[(address - ALLOW) // 4]
        if MU <= address < MU + 16 and address % 4 == 0:
            return self.registers.mu[(address - MU) // 4]
        if COUNTER_BASE <= address < COUNTER_BASE + 20 and address % 4 == 0:
            return self.snapshot_copies[(address - COUNTER_BASE) // 4]
        return 0

    # Time and resets

    def wait(self, cycles):
        self.now = self.now + cycles

    def drain(self):
        if self.running is not None:
            self.now = self.now.wait_until(self.running.end)
            # Every beat has arrived, so the symbol and its counts lie behind us
            self.running.end = self._behind(self.running.end)
            self.last_counter_event = self._behind(self.last_counter_event)

    def taken(self, lines):
        # The bench waits until the checker has passed this many lines of the
        # expected output, which must be all of them so far.
        if lines != len(self.expect):
            raise ModelError(f"TAKEN of {lines} lines, but {len(self.expect)} are expected so far")
        if self.running is not None:
            self.now = self.now.wait_until(self.running.end)
            self.running.end = self._behind(self.running.end)
            self.running.taken = True
            self.last_counter_event = self._behind(self.last_counter_event)

    def _behind(self, event):
        mark = self.now.mark if event.mark is None else min(event.mark, self.now.mark)
        return Span(event.low, min(event.high, self.now.high), mark)

    def reset_main(self, cycles, snapshot=False):
        # The bench returns once rst_n has risen, somewhere in the cycle after
        # the hold, and counts absolute strobe cycles from that rise.
        start = self.now
        if self.snapshot_ready is not None and not apart(self.snapshot_ready, start, 0):
            raise ModelError(f"main reset at {start} may cancel a snapshot in flight")
        self.reset_end = start + (cycles + Timing.reset_release)
        self.now = start + Span(cycles, cycles + 1)
        self.origin = self.now
        self.last_strobe = self.now
        self.expect.append(expect_line(1))
        self._reset_main()
        self.snapshot_ready = None
        self.snapshot_rise = None
        if snapshot:
            # The bench writes SNAPSHOT 20 cycles into the hold, after the register
            # port has seen the link drop. The copy is of the cleared counters.
            if cycles < Timing.reset_snapshot_hold:
                raise ModelError(f"snapshot under a main reset of only {cycles} cycles")
            self.snapshot_copies = [0] * 5
            self.snapshot_ready = self.reset_end + Timing.config_settle
            self.snapshot_rise = self.now
        self.config_changed = self.config_changed.latest(self.reset_end)
        self.last_counter_event = self.last_counter_event.latest(self.reset_end)

    def reset_fabric(self, cycles):
        low = int(cycles * Timing.hclk_per_clk)
        high = int((cycles + 2) * Timing.hclk_per_clk) + 1
        if self.snapshot_ready is not None and not apart(self.snapshot_ready, self.now, 0):
            raise ModelError(f"fabric reset at {self.now} may cut a snapshot in flight")
        self.now = self.now + Span(low, high)
        self.fabric_reset_end = self.now
        self.registers = Config()
        self.snapshot_copies = [0] * 5
        self.snapshot_ready = None
        self.config_changed = self.config_changed.latest(self.now)

    # Command dispatch

    def execute(self, word):
        """Runs one command; returns the model's read data or strobe outcome."""
        code, fields = decode_command(word)
        if code == SYM:
            self.sym(fields["data"], fields["last"])
        elif code == WRITE:
            self.write(fields["address"], fields["data"])
        elif code == READ:
            return self.read(fields["address"])
        elif code == STROBE:
            return self.strobe(fields["cycle"], fields["relative"], fields["outcome"])[0]
        elif code == WAIT:
            self.wait(fields["cycles"])
        elif code == DRAIN:
            self.drain()
        elif code == RESET_MAIN:
            self.reset_main(fields["cycles"], bool(fields["snapshot"]))
        elif code == RESET_FABRIC:
            self.reset_fabric(fields["cycles"])
        elif code == TAKEN:
            self.taken(fields["lines"])
        elif code == END:
            self.drain()
        else:
            raise ModelError(f"unknown command {code:#x}")
        return None


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def run_program(program, stall_factor=1.0):
    """Runs program words through a fresh engine.

    Returns the expected lines and a list of the READ data and strobe
    outcomes in the program that disagree with the model.
    """
    engine = Engine(stall_factor)
    mismatches = []
    for number, word in enumerate(program):
        code, fields = decode_command(word)
        result = engine.execute(word)
        if code == READ and result != fields["data"]:
            mismatches.append((number, "read", fields["data"], result))
        if code == STROBE and result != fields["outcome"]:
            mismatches.append((number, "strobe", fields["outcome"], result))
        if code == END:
            break
    return engine.expect, mismatches
