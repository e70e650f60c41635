# Seille-EQ reference model

from dataclasses import dataclass
from functools import lru_cache

LINEAR_TAPS = 5
DELAY = 8
HOLD_OFF = 16
PROFILES = 16
SLOTS = 64
UNITS = 16
PHASES = 4
NONLINEAR_LIMIT = 14335
HISTORY_DEPTH = 16

# Product table, (stream, delay) of x_a, x_b and conj(x_c)
PRODUCTS = (
    ((0, 1), (0, 1), (0, 1)),
    ((1, 1), (1, 1), (1, 1)),
    ((0, 1), (1, 1), (1, 1)),
    ((1, 1), (0, 1), (0, 1)),
    ((0, 2), (0, 1), (0, 1)),
    ((1, 2), (1, 1), (1, 1)),
    ((0, 1), (0, 1), (1, 1)),
    ((1, 1), (1, 1), (0, 1)),
)


@dataclass(frozen=True)
class Constellation:
    name: str
    levels: int
    corner: int
    reset_shift: int


CONSTELLATIONS = (
    Constellation("QPSK", 2, 0, 12),
    Constellation("16-QAM", 4, 0, 11),
    Constellation("32-QAM cross", 6, 1, 10),
    Constellation("64-QAM", 8, 0, 10),
    Constellation("128-QAM cross", 12, 2, 9),
    Constellation("256-QAM", 16, 0, 9),
    Constellation("512-QAM cross", 24, 4, 8),
    Constellation("1024-QAM", 32, 0, 8),
)

# Register offsets
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STEP = 0x0008
REG_STATUS = 0x000C
REG_SYMBOLS = 0x0010
REG_PROFILE0 = 0x0040
KERNEL_BASE = 0x1000
ID_BASE = 0x5E1E0100

CTRL_RESET = 0x00000001
STEP_RESET = 0x00000F0F


class BusError(Exception):
    """The slave answered ERROR."""


# Fixed-point helpers

def kernel_sram(unit):
    """Kernel SRAM and half of a unit: linear k in K(k mod 4), nonlinear k in K(4 + k mod 4), half k div 4."""
    return 4 * (unit // 8) + unit % 4, (unit // 4) % 2


def sram_units(sram):
    """Unit indices held by a kernel SRAM, half 0 first."""
    return [unit for unit in range(UNITS) if kernel_sram(unit)[0] == sram]


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(i, q):
    """Kernel word from its I and Q parts."""
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def unpack(word):
    """I and Q parts of a kernel word."""
    return to_signed(word, 16), to_signed(word >> 16, 16)


def quantize(value, fraction_bits=11, width=12):
    """Round a complex value to the nearest code (halves up) and saturate."""
    scale = 1 << fraction_bits
    i = saturate(int((value.real * scale + 0.5) // 1), width)
    q = saturate(int((value.imag * scale + 0.5) // 1), width)
    return i, q


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def cmul_conj(a, b):
    """a * conj(b)"""
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


# Arithmetic of the datapath

def product(xa, xb, xc):
    """Third-order product xa * xb * conj(xc), Q3.13 per part."""
    first = cmul(xa, xb)
    first = tuple(saturate(round_shift(v, 9), 16) for v in first)
    second = cmul_conj(first, xc)
    return tuple(saturate(round_shift(v, 11), 16) for v in second)


def _nearest_power(rest):
    """Nearest of 0 and 2^j (j of 4 or more) in units of 2^-14, halves up."""
    if rest < 8:
        return 0
    if rest < 16:
        return 16
    top = rest.bit_length() - 1
    if rest >= 3 << (top - 1):
        return 1 << (top + 1)
    return 1 << top


def two_term_round(part):
    """Nearest two-term centre of a Q2.14 kernel part, in units of 2^-10."""
    value = to_signed(part, 16)
    magnitude = abs(value)
    if magnitude >= 12288:
        centre = 12288
    elif magnitude < 8:
        centre = 0
    elif magnitude < 16:
        centre = 16
    else:
        top = magnitude.bit_length() - 1
        centre = (1 << top) + _nearest_power(magnitude - (1 << top))
    centre >>= 4
    return -centre if value < 0 else centre


@lru_cache(maxsize=1 << 16)
def rounded_kernel(word):
    """Both parts of a nonlinear kernel word after two-term rounding."""
    i, q = unpack(word)
    return two_term_round(i), two_term_round(q)


def linear_partial(x_first, h_first, x_second, h_second):
    """Partial sum of one linear unit for one output, Q8.16 per part."""
    a = cmul(x_first, h_first)
    b = cmul(x_second, h_second)
    return tuple(saturate((a[k] + b[k]) >> 9, 24) for k in range(2))


def nonlinear_partial(z_first, g_first, z_second, g_second):
    """Partial sum of one nonlinear unit for one output, Q8.16 per part."""
    a = cmul(z_first, g_first)
    b = cmul(z_second, g_second)
    return tuple(saturate((a[k] + b[k]) >> 7, 24) for k in range(2))


def merge(partials):
    """Output sample from the partial sums of one output, Q1.13 per part."""
    total_i = sum(p[0] for p in partials)
    total_q = sum(p[1] for p in partials)
    return saturate((total_i + 4) >> 3, 14), saturate((total_q + 4) >> 3, 14)


def level(index, shift):
    return (2 * index + 1) << shift


def slice_point(y, code, shift):
    """Decision (I, Q) for output sample y under a constellation code and shift."""
    constellation = CONSTELLATIONS[code]
    half = constellation.levels // 2
    indices = [clamp(v >> (shift + 1), -half, half - 1) for v in y]

    # Move out of a removed corner
    if constellation.corner:
        inner = half - constellation.corner
        offsets = [i if i >= 0 else -i - 1 for i in indices]
        if offsets[0] >= inner and offsets[1] >= inner:
            edge = [inner - 1 if i >= 0 else -inner for i in indices]
            d = [level(i, shift) for i in indices]
            edge_level = [level(i, shift) for i in edge]
            move_i = (y[0] - edge_level[0]) ** 2 + (y[1] - d[1]) ** 2
            move_q = (y[0] - d[0]) ** 2 + (y[1] - edge_level[1]) ** 2
            if move_i <= move_q:
                indices[0] = edge[0]
            else:
                indices[1] = edge[1]

    return level(indices[0], shift), level(indices[1], shift)


def slice_error(y, code, shift):
    """Decision and error e = sat_15(d - y) of one output sample."""
    d = slice_point(y, code, shift)
    return d, (saturate(d[0] - y[0], 15), saturate(d[1] - y[1], 15))


def power_log(power):
    return power.bit_length() - 1 if power > 0 else 0


@dataclass
class SymbolTrace:
    """What one accepted symbol did, for a testbench to compare."""
    index: int
    profile: int
    freeze: int
    outputs: tuple
    decisions: tuple
    errors: tuple
    adapted: bool
    kernel_sram: int
    defined: bool


class SeilleEq:
    """Bit-exact symbol-level model of seille_eq.

    symbol() takes the samples of one accepted symbol and returns both outputs.
    Host accesses between two calls take effect before the later symbol.
    """

    def __init__(self, linear_taps=LINEAR_TAPS):
        if not 5 <= linear_taps <= 8:
            raise ValueError("linear_taps must be 5 to 8")
        self.taps = linear_taps
        self.depth = max(linear_taps, 3)

        # Storage without reset
        self.kernels = [[0] * SLOTS for _ in range(PROFILES)]
        self.line = [[(0, 0)] * self.depth for _ in range(2)]
        self.previous_products = [(0, 0)] * len(PRODUCTS)
        self.history = [[(0, 0)] * SLOTS for _ in range(HISTORY_DEPTH)]
        self.error_buffer = [((0, 0), (0, 0))] * DELAY
        self.settled = 0
        self.trace = None

        self._reset_control()

    # Reset

    def _reset_control(self):
        self.freeze = CTRL_RESET & 1
        self.profile = 0
        self.step_linear = STEP_RESET & 0xF
        self.step_nonlinear = (STEP_RESET >> 8) & 0xF
        self.update_steps = (self.step_linear, self.step_nonlinear)
        self.drop = 0
        self.adapting = 0
        self.count = 0
        self.power = 0
        self.run = 0
        self.run_profile = None
        self.last_accept = None
        self.profile_table = [
            (p % 8, CONSTELLATIONS[p % 8].reset_shift) for p in range(PROFILES)
        ]

    def core_reset(self, symbol_in_flight=False):
        """Core reset between symbols.

        Kernels, delay line and history are kept. With symbol_in_flight the
        reset cut an accepted symbol short, so the delay line and the product
        history are no longer known and outputs stay undefined until they
        have been refilled.
        """
        self._reset_control()
        if symbol_in_flight:
            self.settled = 0

    # Kernel memory as the host sees it

    def slot_present(self, slot):
        unit = slot // PHASES
        return unit >= 8 or unit < self.taps

    def write_kernel(self, profile, slot, value):
        if self.slot_present(slot):
            self.kernels[profile][slot] = value & 0xFFFFFFFF

    def read_kernel(self, profile, slot):
        return self.kernels[profile][slot] if self.slot_present(slot) else 0

    # Register and kernel window

    def access(self, address, write=False, data=0):
        """One 32-bit host transfer. Returns (okay, read data)."""
        if address & 3 or not 0 <= address <= 0xFFFF:
            return False, 0

        if KERNEL_BASE <= address < KERNEL_BASE + 0x1000:
            profile = (address >> 8) & 0xF
            slot = (address >> 2) & 0x3F
            if write:
                self.write_kernel(profile, slot, data)
                return True, 0
            return True, self.read_kernel(profile, slot)

        if address == REG_ID:
            return True, 0 if write else ID_BASE | self.taps
        if address == REG_CTRL:
            if write:
                self.freeze = data & 1
                self.profile = (data >> 4) & 0xF
                return True, 0
            return True, self.freeze | (self.profile << 4)
        if address == REG_STEP:
            if write:
                self.step_linear = data & 0xF
                self.step_nonlinear = (data >> 8) & 0xF
                return True, 0
            return True, self.step_linear | (self.step_nonlinear << 8)
        if address == REG_STATUS:
            if write:
                if data & 1:
                    self.drop = 0
                return True, 0
            return True, self.drop | (self.adapting << 1)
        if address == REG_SYMBOLS:
            return True, 0 if write else self.count & 0xFFFFFFFF
        if REG_PROFILE0 <= address < REG_PROFILE0 + 4 * PROFILES:
            entry = (address - REG_PROFILE0) >> 2
            if write:
                self.profile_table[entry] = (data & 0x7, (data >> 8) & 0xF)
                return True, 0
            code, shift = self.profile_table[entry]
            return True, code | (shift << 8)
        return False, 0

    def write_reg(self, address, value):
        okay, _ = self.access(address, True, value)
        if not okay:
            raise BusError(hex(address))

    def read_reg(self, address):
        okay, data = self.access(address)
        if not okay:
            raise BusError(hex(address))
        return data

    # Sample bus

    def in_valid(self, cycle, x0, x1):
        """in_valid at a core cycle. Returns the outputs, or None if dropped."""
        if self.last_accept is not None and cycle - self.last_accept < 4:
            self.drop = 1
            return None
        self.last_accept = cycle
        return self.symbol(x0, x1)

    def dropped(self):
        """A sample dropped for its spacing."""
        self.drop = 1

    # One accepted symbol

    def symbol(self, x0, x1):
        """Accept one symbol. x0, x1 and the outputs are (I, Q) integer pairs."""
        samples = (tuple(x0), tuple(x1))
        for sample in samples:
            for part in sample:
                if not -2048 <= part <= 2047:
                    raise ValueError("sample part out of 12-bit range")

        n = self.count
        profile = self.profile
        freeze = self.freeze
        code, shift = self.profile_table[profile]

        # Check the hold-off
        if profile != self.run_profile:
            self.run = 0
        allowed = freeze == 0 and self.run >= HOLD_OFF

        # Shift the delay line
        for stream in range(2):
            self.line[stream] = [samples[stream]] + self.line[stream][:-1]
        self.settled += 1

        # Form the products and terms
        current = [
            product(*(self.line[s][d] for s, d in entry)) for entry in PRODUCTS
        ]
        terms = []
        for j in range(len(PRODUCTS)):
            terms += [current[j], self.previous_products[j]]
        self.previous_products = current

        # Filter with the kernels before this symbol's update
        words = self.kernels[profile]
        outputs = []
        for output in range(2):
            partials = []
            for k in range(self.taps):
                slot = 4 * k + 2 * output
                partials.append(linear_partial(
                    self.line[0][k], unpack(words[slot]),
                    self.line[1][k], unpack(words[slot + 1])))
            for k in range(8):
                slot = 4 * (8 + k) + 2 * output
                partials.append(nonlinear_partial(
                    terms[2 * k], rounded_kernel(words[slot]),
                    terms[2 * k + 1], rounded_kernel(words[slot + 1])))
            outputs.append(merge(partials))

        # Slice both outputs
        decisions = []
        errors = []
        for y in outputs:
            d, e = slice_error(y, code, shift)
            decisions.append(d)
            errors.append(e)

        # Collect this symbol's regressors
        regressors = []
        for unit in range(UNITS):
            for phase in range(PHASES):
                if unit < 8:
                    if unit < self.taps:
                        x = self.line[phase % 2][unit]
                        regressors.append((x[0] >> 4, x[1] >> 4))
                    else:
                        regressors.append((0, 0))
                else:
                    z = terms[2 * (unit - 8) + phase % 2]
                    regressors.append((saturate(z[0] >> 6, 8), saturate(z[1] >> 6, 8)))

        # Update one kernel SRAM from symbol n - D
        sram = n % 8
        if allowed:
            nu = power_log(self.power)
            old_regressors = self.history[(n - DELAY) % HISTORY_DEPTH]
            old_errors = self.error_buffer[(n - DELAY) % DELAY]
            for unit in sram_units(sram):
                if unit < 8 and unit >= self.taps:
                    continue
                mu = self.update_steps[0] if unit < 8 else self.update_steps[1]
                for phase in range(PHASES):
                    slot = 4 * unit + phase
                    c = cmul_conj(old_errors[phase // 2], old_regressors[slot])
                    h = unpack(words[slot])
                    new = []
                    for k in range(2):
                        value = h[k] + round_shift(c[k], mu + nu)
                        if unit < 8:
                            new.append(saturate(value, 16))
                        else:
                            new.append(clamp(value, -NONLINEAR_LIMIT, NONLINEAR_LIMIT))
                    words[slot] = pack(*new)

        # Track the power estimate
        w = sum(r * r for slot in (0, 1) for r in regressors[slot])
        self.power += (w - self.power) >> 4

        # Sample the steps for the next symbol's update
        self.update_steps = (self.step_linear, self.step_nonlinear)

        # Store regressors and errors
        self.history[n % HISTORY_DEPTH] = regressors
        self.error_buffer[n % DELAY] = tuple(errors)

        # Advance the counters
        self.count += 1
        self.run += 1
        self.run_profile = profile
        self.adapting = int(allowed)

        outputs = tuple(outputs)
        self.trace = SymbolTrace(
            index=n, profile=profile, freeze=freeze, outputs=outputs,
            decisions=tuple(decisions), errors=tuple(errors), adapted=allowed,
            kernel_sram=sram, defined=self.settled >= max(self.taps, 4))
        return outputs
