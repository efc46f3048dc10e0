"""Bit-exact reference model of Straiten-NC at the beat level.

The model follows the arithmetic of the design plan (section Arithmetic) step
by step, with exact Python integers. Complex values are ``(re, im)`` tuples of
ints. Every numbered step has its own function, so unit checks can call a
single step.

Typical use::

    model = StraitenModel()
    out = model.beat(Beat(1, 0, 5, command(OP_TONE_WRITE, table_word)))
    out = model.beat(Beat(0, 1, 5, pack_lanes(samples)))   # cleaned tone

``run()`` takes a list of beats and ``RESET`` markers and returns the output
beats in order. ``process_tone()`` is one partition's work on one tone, and
``pack_state()`` / ``unpack_state()`` convert the 256-bit state word.
"""

import collections
import dataclasses

# SIZES AND CONSTANTS
NUM_PORTS = 4
NUM_TONES = 512
NUM_LANES = 3                     # references per partition

OUTLINE_LIMIT = 24576             # odd b >= 5: decisions within 3/4 of full scale
CORNER_LIMIT = 16384              # odd b >= 5: no decision beyond half scale on both axes
SMALL_UNIT_1 = 16384              # b = 1: the unit of its two points
SMALL_UNIT_3 = 8192               # b = 3: the unit of its eight points

LAMBDA_MIN = 63488                # 1 - 2^-5
LAMBDA_MAX = 65472                # 1 - 2^-10
LAMBDA_RESET = 64881              # 0.99
ENABLES_RESET = 0xF

INITIAL_DIAGONAL = 16384          # delta = 2^-12 at E = 0
DIAGONAL_CAP_BASE = 14            # cap C = 2^(14 + E)
TERM_LIMIT = 131071               # 18-bit clamp of tap and rank-one terms
DIAGONAL_LOADING = 16             # added to each A[i][i] in step 9
EXPONENT_MAX = 63

UPPER_PAIRS = ((0, 1), (0, 2), (1, 2))

# COMMANDS
OP_TONE_WRITE = 0x1
OP_LAMBDA_WRITE = 0x2
OP_ENABLE_WRITE = 0x3
OP_CLEAR = 0x4
OP_TONE_READ = 0x5
OP_REGISTER_READ = 0x6

REGISTER_LAMBDA = 0
REGISTER_ENABLES = 1

TYPE_TONE = 0
TYPE_CONFIG = 1

Beat = collections.namedtuple("Beat", "type symbol tone data")
Beat.__doc__ = "One beat of either link: type, symbol marker, tone index, 128-bit data."

RESET = "reset"


# BASIC OPERATIONS

def sat16(value):
    """Clamp to the signed 16-bit range -32768 to 32767."""
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    """Clamp ``value`` to ``low`` .. ``high``."""
    return max(low, min(high, value))


def bitlen(value):
    """Number of bits of a non-negative integer, with bitlen(0) = 0."""
    if value < 0:
        raise ValueError("bitlen of a negative value")
    return value.bit_length()


def rshr(value, shift):
    """Rounding shift: (x + 2^(s-1)) >>> s for s > 0, and x << -s otherwise."""
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def rshf(value, shift):
    """Plain shift: x >>> s for s >= 0, and x << -s otherwise."""
    if shift >= 0:
        return value >> shift
    return value << -shift


def to_signed16(field):
    """Read a 16-bit field as two's complement."""
    field &= 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


# COMPLEX HELPERS

def cmul(a, b):
    """Exact complex product of two (re, im) tuples."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    """Complex conjugate."""
    return (a[0], -a[1])


def cadd(a, b):
    """Complex sum."""
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    """Complex difference."""
    return (a[0] - b[0], a[1] - b[1])


def axes(function, value, *args):
    """Apply a one-axis function to I and Q separately."""
    return (function(value[0], *args), function(value[1], *args))


# LANES AND WORDS

def pack_lanes(samples):
    """Pack four complex samples into a 128-bit beat (I low, Q high per lane)."""
    data = 0
    for port, (i_part, q_part) in enumerate(samples):
        lane = ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)
        data |= lane << (32 * port)
    return data


def unpack_lanes(data):
    """Split a 128-bit beat into four complex samples."""
    samples = []
    for port in range(NUM_PORTS):
        lane = (data >> (32 * port)) & 0xFFFFFFFF
        samples.append((to_signed16(lane), to_signed16(lane >> 16)))
    return samples


def table_lane(bitload, gain):
    """One port's 16-bit table lane: bit loading in bits 15:12, gain in 11:0."""
    return ((bitload & 0xF) << 12) | (gain & 0xFFF)


def table_word(bitloads, gains):
    """A tone's 64-bit table word from four bit loadings and four gains."""
    word = 0
    for port in range(NUM_PORTS):
        word |= table_lane(bitloads[port], gains[port]) << (16 * port)
    return word


def split_table_word(word):
    """Return (bitloads, gains) of a 64-bit table word."""
    bitloads = [(word >> (16 * port + 12)) & 0xF for port in range(NUM_PORTS)]
    gains = [(word >> (16 * port)) & 0xFFF for port in range(NUM_PORTS)]
    return bitloads, gains


def command(opcode, value=0):
    """Data of a configuration beat: opcode in bits 127:124, value below."""
    return ((opcode & 0xF) << 124) | value


# TOP: GAIN, SLICER AND REFERENCE

def scaled_sample(raw, gain):
    """Step 1 on one axis: y = sat16((x * G + 512) >>> 10)."""
    return sat16((raw * gain + 512) >> 10)


def axis_bits(bitload):
    """Step 2: bits on the I and Q axes, (b + 1) >> 1 on both."""
    bits = (bitload + 1) >> 1
    return bits, bits


def axis_decision(sample, bits):
    """Step 3a: the odd multiple of the unit 2^(15-n) nearest the sample."""
    if bits == 0:
        return 0
    shift = 16 - bits
    return ((sample >> shift) << shift) + (1 << (15 - bits))


def outline_decision(decision_value, bitload):
    """Step 3b: odd b of 5 or more limits each axis to 3 * 2^13 - unit."""
    if bitload % 2 == 0 or bitload < 5:
        return decision_value
    unit = 1 << (15 - axis_bits(bitload)[0])
    limit = OUTLINE_LIMIT - unit
    return clamp(decision_value, -limit, limit)


def corner_decision(sample, decision_value, bitload):
    """Step 3c: odd b of 5 or more moves a corner decision onto the set.

    With both axes beyond half scale, the axis of the smaller sample
    magnitude (Q on a tie) takes the edge 2^14 - unit with its sign.
    """
    if bitload % 2 == 0 or bitload < 5:
        return decision_value
    if min(abs(decision_value[0]), abs(decision_value[1])) <= CORNER_LIMIT:
        return decision_value
    unit = 1 << (15 - axis_bits(bitload)[0])
    edge = CORNER_LIMIT - unit
    if abs(sample[1]) <= abs(sample[0]):
        return (decision_value[0], edge if decision_value[1] > 0 else -edge)
    return (edge if decision_value[0] > 0 else -edge, decision_value[1])


def small_set_decision(sample, bitload):
    """Step 3d: b = 1 and b = 3 decide on the G.993.2 sets of 2 and 8 points.

    b = 1: (1, 1) units where I + Q >= 0, else (-1, -1), with a unit of 16384.
    b = 3: with a unit u of 8192, each outer point (1, 3), (-3, 1), (-1, -3)
    and (3, -1) units takes the samples beyond 2u on its outer axis that
    are also beyond 2u along I + Q (north and south) or I - Q (east and
    west); every other sample takes the inner point (+-1, +-1) units of its
    quadrant. ">= 2u" and "< -2u" are beyond, as in step 3a.
    """
    i, q = sample
    if bitload == 1:
        level = SMALL_UNIT_1 if i + q >= 0 else -SMALL_UNIT_1
        return (level, level)
    unit = SMALL_UNIT_3
    edge = 2 * unit
    if q >= edge and i + q >= edge:
        return (unit, 3 * unit)
    if i < -edge and i - q < -edge:
        return (-3 * unit, unit)
    if q < -edge and i + q < -edge:
        return (-unit, -3 * unit)
    if i >= edge and i - q >= edge:
        return (3 * unit, -unit)
    return (unit if i >= 0 else -unit, unit if q >= 0 else -unit)


def decision(sample, bitload):
    """Steps 2 and 3 on a complex sample: its decision for bit loading b."""
    if bitload in (1, 3):
        return small_set_decision(sample, bitload)
    bits_i, bits_q = axis_bits(bitload)
    value = (outline_decision(axis_decision(sample[0], bits_i), bitload),
             outline_decision(axis_decision(sample[1], bits_q), bitload))
    return corner_decision(sample, value, bitload)


def slice_error(sample, bitload):
    """Step 4: the decision error e = y - d on each axis, saturated for b = 1."""
    value = decision(sample, bitload)
    error = (sample[0] - value[0], sample[1] - value[1])
    if bitload == 1:
        return (sat16(error[0]), sat16(error[1]))
    return error


def reference(raw, error, enabled, bitload):
    """Step 5: the decision error, or the raw sample for a disabled port or b = 0."""
    if enabled and bitload != 0:
        return error
    return raw


def mute_flag(gain):
    """Step 6: the lane is muted when its gain is 0."""
    return gain == 0


TopResult = collections.namedtuple("TopResult", "scaled refs bitloads mutes")
TopResult.__doc__ = "Broadcast of one tone: scaled samples y, references, bit loadings, mute flags."


def top_stage(raw_samples, word, enables):
    """Gain, slicer and reference of all four ports for one tone.

    ``raw_samples`` holds four complex samples, ``word`` is the tone's table
    word and ``enables`` the 4-bit port enable register.
    """
    bitloads, gains = split_table_word(word)
    scaled, refs, mutes = [], [], []
    for port in range(NUM_PORTS):
        raw = raw_samples[port]
        sample = axes(scaled_sample, raw, gains[port])
        error = slice_error(sample, bitloads[port])
        enabled = bool((enables >> port) & 1)
        scaled.append(sample)
        refs.append(reference(raw, error, enabled, bitloads[port]))
        mutes.append(mute_flag(gains[port]))
    return TopResult(scaled, refs, bitloads, mutes)


def partition_refs(refs, port):
    """The reference vector of partition ``port``: the other lanes in ascending order."""
    return [refs[q] for q in range(NUM_PORTS) if q != port]


# PARTITION STATE WORD

@dataclasses.dataclass(frozen=True)
class PartitionState:
    """One tone's state in a partition, as decoded from its 256-bit word.

    ``diagonal`` holds D[0..2], ``upper`` the complex O[0][1], O[0][2] and
    O[1][2], ``taps`` the complex W[0..2] and ``exponent`` E. The inverse
    covariance is P = M * 2^-(E+26) with the Hermitian mantissa matrix M.
    """

    diagonal: tuple
    upper: tuple
    taps: tuple
    exponent: int

    def matrix(self):
        """The Hermitian mantissa matrix M as a 3x3 list of (re, im) tuples."""
        matrix = [[(0, 0)] * NUM_LANES for _ in range(NUM_LANES)]
        for lane in range(NUM_LANES):
            matrix[lane][lane] = (self.diagonal[lane], 0)
        for index, (row, column) in enumerate(UPPER_PAIRS):
            matrix[row][column] = self.upper[index]
            matrix[column][row] = conj(self.upper[index])
        return matrix


INITIAL_STATE = PartitionState(
    diagonal=(INITIAL_DIAGONAL,) * NUM_LANES,
    upper=((0, 0),) * NUM_LANES,
    taps=((0, 0),) * NUM_LANES,
    exponent=0,
)


def pack_state(state):
    """Pack a PartitionState into its 256-bit word (field f in bits 16f+15:16f)."""
    fields = list(state.diagonal)
    for value in state.upper:
        fields.extend(value)
    for value in state.taps:
        fields.extend(value)
    fields.append(state.exponent & 0x3F)
    word = 0
    for index, field in enumerate(fields):
        word |= (field & 0xFFFF) << (16 * index)
    return word


def unpack_state(word):
    """Decode a 256-bit state word into a PartitionState."""
    fields = [(word >> (16 * index)) & 0xFFFF for index in range(16)]
    diagonal = tuple(fields[0:3])
    upper = tuple((to_signed16(fields[3 + 2 * n]), to_signed16(fields[4 + 2 * n]))
                  for n in range(3))
    taps = tuple((to_signed16(fields[9 + 2 * n]), to_signed16(fields[10 + 2 * n]))
                 for n in range(3))
    return PartitionState(diagonal, upper, taps, fields[15] & 0x3F)


INITIAL_WORD = pack_state(INITIAL_STATE)


def state_memory_words(word):
    """The four 64-bit SRAM words of a state word, SRAM 0 first."""
    return [(word >> (64 * index)) & ((1 << 64) - 1) for index in range(4)]


# PARTITION: PREDICTION AND CLEANED SAMPLE

def predict(taps, refs):
    """Prediction step 1: n = (sum conj(W[i]) * r[i] + 4096) >>> 13 per axis."""
    total = (0, 0)
    for tap, ref in zip(taps, refs):
        total = cadd(total, cmul(conj(tap), ref))
    return ((total[0] + 4096) >> 13, (total[1] + 4096) >> 13)


def clean(victim, noise):
    """Prediction step 2: c = sat16(v - n) per axis."""
    return (sat16(victim[0] - noise[0]), sat16(victim[1] - noise[1]))


def prediction_error(cleaned, bitload):
    """Prediction step 4: the decision error of Top step 4 for c and the victim's bit loading."""
    return slice_error(cleaned, bitload)


# PARTITION: UPDATE

def forgetting_constants(lam):
    """IL (about 65536 / lambda) and the floor F for a forgetting factor L."""
    mu = 65536 - lam
    inverse = 65536 + mu + ((mu * mu) >> 16)
    exponent = 0
    while (1 << exponent) * mu < 32768:
        exponent += 1
    return inverse, 1 << exponent


def clamp_lambda(value):
    """The top clamps a written forgetting factor into LAMBDA_MIN .. LAMBDA_MAX."""
    return clamp(value, LAMBDA_MIN, LAMBDA_MAX)


def matrix_vector(matrix, refs):
    """Update step 1: U[i] = sum_j M[i][j] * r[j] (exact)."""
    result = []
    for row in range(NUM_LANES):
        total = (0, 0)
        for column in range(NUM_LANES):
            total = cadd(total, cmul(matrix[row][column], refs[column]))
        result.append(total)
    return result


def scale_vector(vector):
    """Update step 2: shift U to 16 bits; returns (u, su)."""
    largest = max(max(abs(value[0]), abs(value[1])) for value in vector)
    shift = max(0, bitlen(largest) - 15)
    return [(value[0] >> shift, value[1] >> shift) for value in vector], shift


def quadratic_form(refs, vector):
    """Update step 3: A = sum Re(conj(r[i]) * u[i]), or 0 if negative."""
    total = 0
    for ref, value in zip(refs, vector):
        total += cmul(conj(ref), value)[0]
    return max(0, total)


def denominator(lam, quadratic, exponent, shift_u):
    """Update step 4: X = L + rshf(A, E + 10 - su), that is 2^16 (lambda + alpha)."""
    return lam + rshf(quadratic, exponent + 10 - shift_u)


def normalise_denominator(value):
    """Update step 5: returns (xm, sx) with xm = X >> sx in 32768 .. 65535."""
    shift = bitlen(value) - 16
    return value >> shift, shift


def reciprocal(mantissa):
    """Update step 6: gm = floor(2^30 / xm)."""
    return (1 << 30) // mantissa


def gain_vector(reciprocal_value, vector):
    """Update step 7: k[i] = (gm * u[i]) >>> 15."""
    return [((reciprocal_value * value[0]) >> 15, (reciprocal_value * value[1]) >> 15)
            for value in vector]


def clamp_term(value):
    """Clamp a shifted term to 18 bits, -131072 to 131071."""
    return clamp(value, -TERM_LIMIT - 1, TERM_LIMIT)


def update_taps(taps, gains, error, shift_x, exponent, shift_u):
    """Update step 8: W[i] = sat16(W[i] + clamp(rshr(k[i] * conj(eps), sw)))."""
    shift = shift_x + exponent + 12 - shift_u
    result = []
    for tap, gain in zip(taps, gains):
        term = cmul(gain, conj(error))
        step = (clamp_term(rshr(term[0], shift)), clamp_term(rshr(term[1], shift)))
        result.append((sat16(tap[0] + step[0]), sat16(tap[1] + step[1])))
    return result


def rank_one_update(matrix, gains, vector, shift_x, exponent, shift_u):
    """Update step 9: A[i][j] = M[i][j] - dM[i][j] for i < j, and
    A[i][i] = M[i][i] + 16 - dM[i][i].

    Returns (diagonal, upper): the real diagonal, with negative entries set
    to 0, and the complex upper entries in UPPER_PAIRS order.
    """
    shift = shift_x + exponent + 25 - 2 * shift_u
    diagonal = []
    for lane in range(NUM_LANES):
        term = cmul(gains[lane], conj(vector[lane]))[0]
        value = matrix[lane][lane][0] + DIAGONAL_LOADING - clamp_term(rshr(term, shift))
        diagonal.append(max(0, value))
    upper = []
    for row, column in UPPER_PAIRS:
        term = cmul(gains[row], conj(vector[column]))
        delta = (clamp_term(rshr(term[0], shift)), clamp_term(rshr(term[1], shift)))
        upper.append(csub(matrix[row][column], delta))
    return diagonal, upper


def scale_diagonal(diagonal, inverse, exponent):
    """Update step 10: B[i][i] = (A[i][i] * IL + 32768) >> 16, capped at 2^(14+E).

    Returns (diagonal, capped flags).
    """
    cap = 1 << (DIAGONAL_CAP_BASE + exponent)
    result, capped = [], []
    for value in diagonal:
        scaled = (value * inverse + 32768) >> 16
        capped.append(scaled > cap)
        result.append(min(scaled, cap))
    return result, capped


def scale_off_diagonal(upper, inverse, capped):
    """Update step 11: scale by IL unless lane i or lane j is capped."""
    result = []
    for (row, column), value in zip(UPPER_PAIRS, upper):
        if capped[row] or capped[column]:
            result.append(value)
        else:
            result.append(((value[0] * inverse + 32768) >> 16,
                           (value[1] * inverse + 32768) >> 16))
    return result


def normalise(diagonal, upper, exponent):
    """Update step 12: keep the largest diagonal entry in 16384 .. 32767.

    Returns (diagonal, upper, exponent).
    """
    largest = max(diagonal)
    if largest >= 32768:
        diagonal = [(value + 1) >> 1 for value in diagonal]
        upper = [((value[0] + 1) >> 1, (value[1] + 1) >> 1) for value in upper]
        return diagonal, upper, exponent - 1
    if largest < 16384 and exponent < EXPONENT_MAX:
        needed = 15 if largest == 0 else 15 - bitlen(largest)
        shift = min(15, EXPONENT_MAX - exponent, needed)
        diagonal = [value << shift for value in diagonal]
        upper = [(value[0] << shift, value[1] << shift) for value in upper]
        return diagonal, upper, exponent + shift
    return diagonal, upper, exponent


def apply_floor(diagonal, floor):
    """Update step 13: D[i] = max(B[i][i], F)."""
    return [max(value, floor) for value in diagonal]


def write_back(diagonal, upper, taps, exponent):
    """Update step 14: saturate the off-diagonal entries and build the new state."""
    return PartitionState(
        diagonal=tuple(diagonal),
        upper=tuple((sat16(value[0]), sat16(value[1])) for value in upper),
        taps=tuple(taps),
        exponent=exponent,
    )


def update(state, refs, error, lam):
    """The RLS update (steps 1 to 14) of one tone's state; returns the new state."""
    inverse, floor = forgetting_constants(lam)
    matrix = state.matrix()
    exponent = state.exponent

    vector_full = matrix_vector(matrix, refs)
    vector, shift_u = scale_vector(vector_full)
    quadratic = quadratic_form(refs, vector)
    total = denominator(lam, quadratic, exponent, shift_u)
    mantissa, shift_x = normalise_denominator(total)
    reciprocal_value = reciprocal(mantissa)
    gains = gain_vector(reciprocal_value, vector)

    taps = update_taps(state.taps, gains, error, shift_x, exponent, shift_u)

    diagonal, upper = rank_one_update(matrix, gains, vector, shift_x, exponent, shift_u)
    diagonal, capped = scale_diagonal(diagonal, inverse, exponent)
    upper = scale_off_diagonal(upper, inverse, capped)
    diagonal, upper, exponent = normalise(diagonal, upper, exponent)
    diagonal = apply_floor(diagonal, floor)
    return write_back(diagonal, upper, taps, exponent)


ToneResult = collections.namedtuple("ToneResult", "cleaned error word")
ToneResult.__doc__ = "Partition result: output sample, prediction error eps, new state word or None."


def process_tone(word, victim, refs, bitload, lam, enabled, mute):
    """One partition's work on one tone.

    ``word`` is the tone's 256-bit state word, ``victim`` the scaled sample y
    of this port, ``refs`` the three references in ascending port order,
    ``bitload`` the victim's bit loading, ``lam`` the forgetting factor L,
    ``enabled`` the port's enable and ``mute`` its gain-zero flag. Returns
    ToneResult(cleaned, error, word): the sample sent to the output (the
    victim unchanged on a disabled port), the prediction error eps, and the
    new state word, or None when the state is not written.
    """
    state = unpack_state(word)
    noise = predict(state.taps, refs)
    cleaned = clean(victim, noise)
    error = prediction_error(cleaned, bitload)
    output = cleaned if enabled else victim
    if not enabled or mute:
        return ToneResult(output, error, None)
    return ToneResult(output, error, pack_state(update(state, refs, error, lam)))


# BEAT LEVEL

ToneTrace = collections.namedtuple("ToneTrace", "tone top cleaned errors updated")
ToneTrace.__doc__ = "Internals of the last tone: top stage, outputs, eps and update flags per port."


class StraitenModel:
    """Straiten-NC as seen at its ports, one accepted beat at a time.

    The state follows the specification: the bit loading and gain table
    (``table``), the forgetting factor (``lam``), the port enables
    (``enables``) and each port's state word per tone (``words[port][tone]``).
    After each tone beat ``trace`` holds its internals for unit checks.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """State after reset: table zero, L = 0.99, every port enabled, P = delta I."""
        self.table = [0] * NUM_TONES
        self.lam = LAMBDA_RESET
        self.enables = ENABLES_RESET
        self.words = [[INITIAL_WORD] * NUM_TONES for _ in range(NUM_PORTS)]
        self.trace = None

    def clear(self, mask):
        """Initialise the state of every port whose bit is set in ``mask``."""
        for port in range(NUM_PORTS):
            if (mask >> port) & 1:
                self.words[port] = [INITIAL_WORD] * NUM_TONES

    def state(self, port, tone):
        """Decoded state of one port and tone."""
        return unpack_state(self.words[port][tone])

    def tone(self, symbol, tone, data):
        """Process a tone beat and return its cleaned output beat."""
        raw = unpack_lanes(data)
        top = top_stage(raw, self.table[tone], self.enables)
        cleaned, errors, updated = [], [], []
        for port in range(NUM_PORTS):
            enabled = bool((self.enables >> port) & 1)
            result = process_tone(self.words[port][tone], top.scaled[port],
                                  partition_refs(top.refs, port), top.bitloads[port],
                                  self.lam, enabled, top.mutes[port])
            if result.word is not None:
                self.words[port][tone] = result.word
            cleaned.append(result.cleaned)
            errors.append(result.error)
            updated.append(result.word is not None)
        self.trace = ToneTrace(tone, top, cleaned, errors, updated)
        return Beat(TYPE_TONE, symbol, tone, pack_lanes(cleaned))

    def command(self, tone, data):
        """Process a configuration beat; returns its response beat or None."""
        opcode = (data >> 124) & 0xF
        if opcode == OP_TONE_WRITE:
            self.table[tone] = data & ((1 << 64) - 1)
        elif opcode == OP_LAMBDA_WRITE:
            self.lam = clamp_lambda(data & 0xFFFF)
        elif opcode == OP_ENABLE_WRITE:
            self.enables = data & 0xF
        elif opcode == OP_CLEAR:
            self.clear(data & 0xF)
        elif opcode == OP_TONE_READ:
            return Beat(TYPE_CONFIG, 0, tone, command(opcode, self.table[tone]))
        elif opcode == OP_REGISTER_READ:
            address = data & 0xF
            value = {REGISTER_LAMBDA: self.lam, REGISTER_ENABLES: self.enables}.get(address, 0)
            return Beat(TYPE_CONFIG, 0, tone, command(opcode, value))
        return None

    def beat(self, beat):
        """Process one accepted input beat; returns the output beat or None."""
        tone = beat.tone & (NUM_TONES - 1)
        if beat.type == TYPE_TONE:
            return self.tone(beat.symbol & 1, tone, beat.data)
        return self.command(tone, beat.data)

    def run(self, events):
        """Process a list of beats and RESET markers; returns every output beat."""
        outputs = []
        for event in events:
            if event == RESET:
                self.reset()
                continue
            result = self.beat(event)
            if result is not None:
                outputs.append(result)
        return outputs
