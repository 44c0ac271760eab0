# dotterel-drx reference model

import os
from dataclasses import dataclass, field

# pin the numerical library to one thread, on a shared machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

MASK32 = (1 << 32) - 1
MASK42 = (1 << 42) - 1

FRAME_CYCLES = 4

# CORDIC angle table, one turn is 2^20
CORDIC_ANGLES = (
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
    326, 163, 81, 41, 20, 10, 5, 3, 1,
)
CORDIC_STAGES = len(CORDIC_ANGLES)
CORDIC_GAIN = 1.64676

# resampler sizes
BRANCHES = 32
TAPS = 8
COEFFICIENT_WORDS = BRANCHES * TAPS

# output time, 11 integer and 21 fraction bits
STEP_FRACTION_BITS = 21
SETTLING_PERIODS = 11

# event and sample path, in cycles
EVENT_LATENCY = 7
SAMPLE_LATENCY = 22

RATE_MIN = 8
RATE_MAX = 64


# Rounding and saturation

def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rhe_array(values, shift):
    values = np.asarray(values, dtype=np.int64)
    if shift == 0:
        return values.copy()
    quotient = values >> shift
    remainder = values & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def _require(condition, message):
    if not condition:
        raise ValueError(message)


# Rate and shift

def clamp_rate(value):
    return max(RATE_MIN, min(RATE_MAX, value))


def cic_shift(rate):
    _require(RATE_MIN <= rate <= RATE_MAX, f"rate {rate} outside {RATE_MIN} to {RATE_MAX}")
    # ceil(4 log2 R) - 2, computed without floating point
    return (rate ** 4 - 1).bit_length() - 2


def farrow_gain(rate):
    return 1.0 / (CORDIC_GAIN * rate ** 4 / 2 ** cic_shift(rate))


def check_programming(rate, step):
    _require(RATE_MIN <= rate <= RATE_MAX, f"rate {rate} outside {RATE_MIN} to {RATE_MAX}")
    _require(0 < step <= MASK32, f"step {step:#x} is not a 32-bit value above zero")
    _require(step * rate >= 75 << STEP_FRACTION_BITS, "step * R is below 75")
    _require((step >> STEP_FRACTION_BITS) * 4 * rate >= 160, "floor(step) * 4R is below 160")


# NCO

@dataclass
class NcoSwitch:
    frame: int
    frequency: int
    phase: int


def nco_theta(accumulator, phase):
    return ((accumulator + phase) & MASK32) >> 12


def nco_thetas(switches, frames, accumulator=0):
    """Angles of one coil for frames 0 to frames-1.

    The active words are zero (their reset value) before the first switch,
    and the accumulator holds `accumulator` before frame 0.
    """
    frequency = np.zeros(frames, dtype=np.int64)
    phase = np.zeros(frames, dtype=np.int64)
    for switch in sorted(switches, key=lambda item: item.frame):
        _require(0 <= switch.frame, "switch frame before frame 0")
        frequency[switch.frame:] = switch.frequency & MASK32
        phase[switch.frame:] = switch.phase & MASK32
    accumulators = (accumulator + np.cumsum(frequency)) & MASK32
    return ((accumulators + phase) & MASK32) >> 12


def strobe_switch_frame(strobe_cycle, frame_cycle=0):
    """First frame whose words come from a strobe at the port in strobe_cycle.

    frame_cycle is the pin cycle of coil 0 of frame 0, and frames follow every
    four cycles.
    """
    earliest = strobe_cycle + EVENT_LATENCY + 2
    return -(-(earliest - frame_cycle) // FRAME_CYCLES)


# CORDIC mixer

def _prerotate(sample, quadrant):
    scaled = 8 * sample
    return ((scaled, 0), (0, -scaled), (-scaled, 0), (0, scaled))[quadrant]


def cordic(sample, theta):
    _require(fits(sample, 16), f"sample {sample} is not 16-bit")
    _require(0 <= theta < 1 << 20, f"angle {theta:#x} is not 20-bit")
    x, y = _prerotate(sample, theta >> 18)
    z = theta & 0x3FFFF
    for stage, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x + (y >> stage), y - (x >> stage), z - angle
        else:
            x, y, z = x - (y >> stage), y + (x >> stage), z + angle
        _require(fits(x, 21) and fits(y, 21) and fits(z, 20), "CORDIC register overflow")
    i_out, q_out = rhe(x, 3), rhe(y, 3)
    _require(fits(i_out, 18) and fits(q_out, 18), "mixer output exceeds 18 bits")
    return i_out, q_out


def cordic_array(samples, thetas):
    samples = np.asarray(samples, dtype=np.int64)
    thetas = np.asarray(thetas, dtype=np.int64)
    _require(np.all(samples >= -32768) and np.all(samples <= 32767), "samples must be 16-bit")
    _require(np.all(thetas >= 0) and np.all(thetas < 1 << 20), "angles must be 20-bit")
    quadrant = thetas >> 18
    scaled = 8 * samples
    zero = np.zeros_like(scaled)
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [scaled, zero, -scaled], zero)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [zero, -scaled, zero], scaled)
    z = thetas & 0x3FFFF
    for stage, angle in enumerate(CORDIC_ANGLES):
        positive = z >= 0
        x, y, z = (
            np.where(positive, x + (y >> stage), x - (y >> stage)),
            np.where(positive, y - (x >> stage), y + (x >> stage)),
            np.where(positive, z - angle, z + angle),
        )
    limit = 1 << 20
    _require(np.all(np.abs(x) < limit) and np.all(np.abs(y) < limit), "CORDIC register overflow")
    return rhe_array(x, 3), rhe_array(y, 3)


# CIC decimator

class Cic:
    """One coil and rail of the CIC decimator, in direct form."""

    def __init__(self, integrators=(0, 0, 0, 0), combs=(0, 0, 0, 0)):
        self.integrators = [value & MASK42 for value in integrators]
        self.combs = [value & MASK42 for value in combs]
        self.rounded = 0

    def push(self, sample):
        _require(fits(sample, 18), f"CIC input {sample} is not 18-bit")
        value = sample & MASK42
        for stage in range(4):
            value = (self.integrators[stage] + value) & MASK42
            self.integrators[stage] = value

    def dump(self, shift):
        value = self.integrators[3]
        for stage in range(4):
            value, self.combs[stage] = (value - self.combs[stage]) & MASK42, value
        self.rounded = rhe(to_signed(value, 42), shift)
        return sat(self.rounded, 20)


def cic_outputs(inputs, gate_frame, rate, periods):
    """CIC outputs y[0] to y[periods-1] of a readout for rows of mixer outputs.

    inputs has one row a coil and one column a frame, from frame 0. The model
    starts the integrators at frame 0 and the combs at the gate from zero.
    y[0] to y[3] depend on that start state, so the hardware's differ; every
    later output depends only on the input from the gate frame on.
    """
    inputs = np.atleast_2d(np.asarray(inputs, dtype=np.int64))
    _require(np.all(inputs >= -(1 << 17)) and np.all(inputs < 1 << 17), "CIC inputs must be 18-bit")
    _require(gate_frame >= 0, "gate frame before frame 0")
    shift = cic_shift(rate)
    last = gate_frame + periods * rate - 1
    _require(last < inputs.shape[1], "input ends before the last period")
    integrated = inputs[:, :last + 1] & MASK42
    for _ in range(4):
        integrated = np.cumsum(integrated, axis=1) & MASK42
    ends = gate_frame + np.arange(1, periods + 1) * rate - 1
    combed = integrated[:, ends]
    for _ in range(4):
        previous = np.concatenate([np.zeros_like(combed[:, :1]), combed[:, :-1]], axis=1)
        combed = (combed - previous) & MASK42
    signed = np.where(combed >> 41, combed - (1 << 42), combed)
    return sat_array(rhe_array(signed, shift), 20)


# Farrow resampler

def unpack_coefficient_word(word):
    return tuple(to_signed(word >> (16 * term), 16) for term in range(4))


def pack_coefficient_word(terms):
    word = 0
    for term, value in enumerate(terms):
        _require(fits(value, 16), f"coefficient {value} is not 16-bit")
        word |= to_unsigned(value, 16) << (16 * term)
    return word


@dataclass
class FarrowResult:
    sums: tuple
    terms: tuple
    horner: tuple
    output: int


def farrow_detail(window, words, fraction):
    """One rail of one coil: window x[0] (newest) to x[7], tap words 0 to 7."""
    _require(len(window) == TAPS and len(words) == TAPS, "window and taps must have 8 entries")
    _require(all(fits(value, 20) for value in window), "window entry is not 20-bit")
    _require(0 <= fraction < 1 << 16, "fraction is not 16-bit unsigned")
    coefficients = [unpack_coefficient_word(word) for word in words]
    sums = tuple(sum(coefficients[tap][term] * window[tap] for tap in range(TAPS)) for term in range(4))
    terms = tuple(sat(value >> 10, 27) for value in sums)
    a3 = terms[3]
    a2 = sat(terms[2] + ((a3 * fraction) >> 16), 27)
    a1 = sat(terms[1] + ((a2 * fraction) >> 16), 27)
    a0 = sat(terms[0] + ((a1 * fraction) >> 16), 27)
    return FarrowResult(sums, terms, (a0, a1, a2, a3), sat(rhe(a0, 1), 24))


def farrow(window, words, fraction):
    return farrow_detail(window, words, fraction).output


def branch_words(coefficients, branch):
    return list(coefficients[TAPS * branch:TAPS * branch + TAPS])


def load_coefficients(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    _require(len(words) == COEFFICIENT_WORDS, f"{path} holds {len(words)} words, not 256")
    return words


# Output instants and readout timing

def instant_time(index, step):
    """Period, branch and fraction of instant `index` of a readout."""
    tau = (SETTLING_PERIODS << STEP_FRACTION_BITS) + index * step
    period = tau >> STEP_FRACTION_BITS
    fraction21 = tau & ((1 << STEP_FRACTION_BITS) - 1)
    return period, fraction21 >> 16, fraction21 & 0xFFFF


def gate_start_frame(gate_cycle, frame_cycle=0):
    """First frame of decimated period 0 for a gate rising at the port in gate_cycle."""
    earliest = gate_cycle + EVENT_LATENCY - SAMPLE_LATENCY
    return -(-(earliest - frame_cycle) // FRAME_CYCLES)


def period_last_frame(gate_frame, rate, period):
    return gate_frame + (period + 1) * rate - 1


def issue_check_cycle(gate_frame, rate, period, frame_cycle=0):
    """Port cycle at which the gate must still be high for an instant of this period.

    The instant is issued at the end of period + 1, and the gate is sampled
    15 cycles after coil 0 of that period's last frame is on the pins.
    """
    last = period_last_frame(gate_frame, rate, period + 1)
    return frame_cycle + FRAME_CYCLES * last + SAMPLE_LATENCY - EVENT_LATENCY


# Output words

def output_word(i_value, q_value, coil, tag, first, loss):
    _require(0 <= coil < 128 and 0 <= tag < 128, "coil or tag outside 7 bits")
    return (
        to_unsigned(i_value, 24) << 40
        | to_unsigned(q_value, 24) << 16
        | coil << 9
        | tag << 2
        | int(bool(first)) << 1
        | int(bool(loss))
    )


def unpack_output_word(word):
    return {
        "i": to_signed(word >> 40, 24),
        "q": to_signed(word >> 16, 24),
        "coil": (word >> 9) & 0x7F,
        "tag": (word >> 2) & 0x7F,
        "first": (word >> 1) & 1,
        "loss": word & 1,
    }


def tile_word(i_value, q_value, lane, coil):
    return to_unsigned(i_value, 24) << 40 | to_unsigned(q_value, 24) << 16 | (4 * lane + coil) << 9


# Whole datapath

@dataclass
class Instant:
    index: int
    period: int
    branch: int
    fraction: int
    issue_frame: int
    admitted: bool = True
    first: bool = False
    loss: bool = False
    values: list = field(default_factory=list)
    words: list = field(default_factory=list)


def mixer_outputs(samples, nco, accumulators=None):
    """Mixer I and Q of every coil and frame, as two arrays (coil, frame)."""
    samples = np.atleast_2d(np.asarray(samples, dtype=np.int64))
    coils, frames = samples.shape
    _require(len(nco) == coils, "one NCO schedule is needed a coil")
    if accumulators is None:
        accumulators = [0] * coils
    thetas = np.stack([nco_thetas(nco[coil], frames, accumulators[coil]) for coil in range(coils)])
    return cordic_array(samples, thetas)


def readout(samples, nco, gate_frame, rate, step, coefficients, tag=0, count=None,
            gate_fall_cycle=None, frame_cycle=0, lost=(), loss_pending=False, accumulators=None):
    """Instants of one readout, each with its words in coil order.

    samples holds one sequence of converter samples a coil (global coil order),
    from frame 0. nco holds a list of NcoSwitch a coil, and accumulators the
    accumulator of each coil before frame 0 (zero after reset). Instants are
    produced while the input reaches their issue frame, up to `count`, and only
    while the gate is still high at their check cycle. The indices in `lost`
    are instants that the sample buffers dropped.
    """
    check_programming(rate, step)
    _require(len(coefficients) == COEFFICIENT_WORDS, "a coefficient set holds 256 words")
    _require(0 <= tag < 128, "tag outside 7 bits")
    samples = np.atleast_2d(np.asarray(samples, dtype=np.int64))
    coils, frames = samples.shape
    _require(coils <= 128, "at most 128 coils")

    # list the instants that are issued
    schedule = []
    index = 0
    while count is None or index < count:
        period, branch, fraction = instant_time(index, step)
        issue_frame = period_last_frame(gate_frame, rate, period + 1)
        if issue_frame >= frames:
            break
        if gate_fall_cycle is not None:
            if issue_check_cycle(gate_frame, rate, period, frame_cycle) >= gate_fall_cycle:
                break
        schedule.append(Instant(index, period, branch, fraction, issue_frame))
        index += 1
    if not schedule:
        return []

    # run the mixer and the CIC up to the last window
    mixer_i, mixer_q = mixer_outputs(samples, nco, accumulators)
    periods = schedule[-1].period + 1
    cic_i = cic_outputs(mixer_i, gate_frame, rate, periods)
    cic_q = cic_outputs(mixer_q, gate_frame, rate, periods)

    # resample each admitted instant
    first_pending = True
    for instant in schedule:
        if instant.index in lost:
            instant.admitted = False
            loss_pending = True
            continue
        instant.first = first_pending
        instant.loss = loss_pending
        first_pending = False
        loss_pending = False
        words = branch_words(coefficients, instant.branch)
        newest = instant.period
        for coil in range(coils):
            window_i = [int(cic_i[coil, newest - tap]) for tap in range(TAPS)]
            window_q = [int(cic_q[coil, newest - tap]) for tap in range(TAPS)]
            value_i = farrow(window_i, words, instant.fraction)
            value_q = farrow(window_q, words, instant.fraction)
            instant.values.append((value_i, value_q))
            instant.words.append(output_word(value_i, value_q, coil, tag, instant.first, instant.loss))
    return schedule


def expected_words(samples, nco, gate_frame, rate, step, coefficients, **options):
    """Words of each admitted instant of a readout, in coil order."""
    instants = readout(samples, nco, gate_frame, rate, step, coefficients, **options)
    return [instant.words for instant in instants if instant.admitted]
