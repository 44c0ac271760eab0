# Reference model self-checks

import math
import os
import random
import sys
import time
import traceback

# keep the bytecode cache out of the source tree
sys.dont_write_bytecode = True

# import the model first, it limits the numerical library to one thread
import drx_model as model
import coefficients
import gen_cases
import numpy as np

CASES = os.path.normpath(gen_cases.CASES)
EXACT_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * stage)) for stage in range(model.CORDIC_STAGES))

# measured over every angle at both full-scale samples: 2.38 LSB
CORDIC_ERROR_BOUND = 3.0

# Horner truncations and the final rounding: below 2.5 LSB
FARROW_ERROR_BOUND = 3.0


# Checks shared by the tests and their negative controls

def check_cordic_against_float(samples, angles, gain=EXACT_GAIN):
    i_values, q_values = model.cordic_array(samples, angles)
    radians = 2 * np.pi * np.asarray(angles) / 2 ** 20
    amplitude = gain * np.asarray(samples, dtype=float)
    error = max(
        np.abs(i_values - amplitude * np.cos(radians)).max(),
        np.abs(q_values + amplitude * np.sin(radians)).max(),
    )
    assert error <= CORDIC_ERROR_BOUND, f"CORDIC error {error:.2f} LSB above {CORDIC_ERROR_BOUND}"
    return error


def float_cic(inputs, gate_frame, rate, periods, shift):
    box = np.ones(rate)
    response = np.convolve(np.convolve(box, box), np.convolve(box, box))
    filtered = np.convolve(np.asarray(inputs, dtype=float), response)
    ends = gate_frame + np.arange(1, periods + 1) * rate - 1
    return np.clip(np.round(filtered[ends] / 2.0 ** shift), -(1 << 19), (1 << 19) - 1)


def check_cic_against_float(inputs, gate_frame, rate, periods, shift=None):
    if shift is None:
        shift = model.cic_shift(rate)
    exact = model.cic_outputs(inputs, gate_frame, rate, periods)[0]
    reference = float_cic(inputs, gate_frame, rate, periods, shift)
    mismatches = np.flatnonzero(exact[4:] != reference[4:])
    assert mismatches.size == 0, f"R = {rate}: {mismatches.size} outputs differ, first at period {mismatches[0] + 4}"


def check_dc_gain(words, rate):
    gain = model.farrow_gain(rate)
    level = 200000
    for branch in range(model.BRANCHES):
        taps = model.branch_words(words, branch)
        column = sum(model.unpack_coefficient_word(word)[0] for word in taps)
        assert abs(column / 32768 - gain) <= 0.5 / 32768, f"branch {branch} c0 sums to {column}"
        for fraction in (0x0000, 0x4000, 0x8000, 0xC000, 0xFFFF):
            output = model.farrow([level] * model.TAPS, taps, fraction)
            expected = model.rhe((level * column) >> 10, 1)
            assert output == expected, f"branch {branch} fraction {fraction:#06x}: {output} not {expected}"
            assert abs(output / (16 * level * gain) - 1) < 1e-3


def read_hex(name):
    path = os.path.join(CASES, name)
    with open(path) as handle:
        rows = [text.split("//")[0].strip() for text in handle]
    return [int(text, 16) for text in rows if text]


def replay_cordic(rows):
    for row in rows[1:1 + rows[0]]:
        sample = model.to_signed(row >> 60, 16)
        angle = (row >> 40) & 0xFFFFF
        expected = (model.to_signed(row >> 20, 20), model.to_signed(row, 20))
        assert model.cordic(sample, angle) == expected, f"CORDIC vector {row:019x} differs"


def replay_cic(rows):
    cic = model.Cic()
    shift = None
    outputs = 0
    for row in rows:
        operation = row >> 60
        if operation == gen_cases.CIC_RATE:
            shift = (row >> 8) & 0xFF
            assert shift == model.cic_shift(row & 0xFF)
        elif operation == gen_cases.CIC_SAMPLE:
            for _ in range((row >> 32) & 0xFF):
                cic.push(model.to_signed(row, 20))
        elif operation == gen_cases.CIC_OUTPUT:
            output = cic.dump(shift)
            assert output == model.to_signed(row, 20), f"CIC output {outputs} is {output}, file has {row:016x}"
            outputs += 1
        else:
            assert operation == gen_cases.CIC_END, f"unknown CIC line {row:016x}"
            return outputs
    raise AssertionError("CIC vectors end without an end line")


def replay_ties(rows):
    """Each coil line gives the settled CIC outputs of its sample and angle, and
    every block meets each rounding case on both rails."""
    row = 1
    for _ in range(rows[0]):
        rate = rows[row] & 0xFF
        shift = model.cic_shift(rate)
        assert (rows[row] >> 8) & 0xFF == shift
        kinds = set()
        for coil in range(gen_cases.TIE_COILS):
            word = rows[row + 1 + coil]
            mixer = model.cordic(model.to_signed(word >> 60, 16), (word >> 40) & 0xFFFFF)
            for rail, value in enumerate(mixer):
                frames = np.full((1, 6 * rate), value, dtype=np.int64)
                output = int(model.cic_outputs(frames, 0, rate, 6)[0, -1])
                expected = model.to_signed(word >> (20 - 20 * rail), 20)
                assert output == expected, f"R = {rate}, coil {coil}, rail {rail}: {output}, file has {expected}"
                kinds.add((gen_cases.tie_kind(value * rate ** 4, shift), rail))
        wanted = 2 * (shift - 8)
        assert len(kinds - {(None, 0), (None, 1)}) == wanted, f"R = {rate}: {len(kinds)} kinds of tie"
        row += 1 + gen_cases.TIE_COILS
    return row - 1


def replay_farrow(rows):
    for case in range(rows[0]):
        record = rows[1 + 9 * case:10 + 9 * case]
        words = [row >> 20 for row in record[:8]]
        window = [model.to_signed(row, 20) for row in record[:8]]
        fraction = (record[8] >> 24) & 0xFFFF
        output = model.farrow(window, words, fraction)
        assert output == model.to_signed(record[8], 24), f"Farrow case {case} gives {output}"


def tone_samples(coils, frames, amplitude, frequency, phase=0.0):
    turns = frequency / 2 ** 32 * np.arange(frames) + phase
    row = np.round(amplitude * np.cos(2 * np.pi * turns)).astype(np.int64)
    return np.tile(row, (coils, 1))


# Arithmetic

def test_round_half_even():
    table = [
        (5, 0, 5), (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
        (2, 2, 0), (6, 2, 2), (10, 2, 2), (14, 2, 4), (7, 2, 2), (9, 2, 2), (-6, 2, -2), (-7, 2, -2),
        (-2, 2, 0), (-10, 2, -2), ((1 << 21) + (1 << 9), 10, 2048), ((1 << 21) + (3 << 9), 10, 2050),
    ]
    for value, shift, expected in table:
        assert model.rhe(value, shift) == expected, f"rhe({value}, {shift}) is {model.rhe(value, shift)}"
    values = np.arange(-4096, 4097)
    for shift in range(0, 6):
        vector = model.rhe_array(values, shift)
        assert all(int(vector[index]) == model.rhe(int(value), shift) for index, value in enumerate(values))
        if shift:
            assert np.array_equal(vector, np.round(values / 2.0 ** shift).astype(np.int64))


def test_saturation_limits():
    assert model.sat((1 << 23), 24) == (1 << 23) - 1
    assert model.sat((1 << 23) - 1, 24) == (1 << 23) - 1
    assert model.sat(-(1 << 23), 24) == -(1 << 23)
    assert model.sat(-(1 << 23) - 1, 24) == -(1 << 23)
    assert model.sat(1 << 40, 27) == (1 << 26) - 1
    assert model.sat(-(1 << 40), 20) == -(1 << 19)
    assert model.to_signed(0x80000, 20) == -(1 << 19)
    assert model.to_signed(0x7FFFF, 20) == (1 << 19) - 1


def test_shift_table():
    table = {
        8: 10, 9: 11, (10, 11): 12, (12, 13): 13, (14, 16): 14, (17, 19): 15, (20, 22): 16,
        (23, 26): 17, (27, 32): 18, (33, 38): 19, (39, 45): 20, (46, 53): 21, (54, 64): 22,
    }
    covered = set()
    for rates, shift in table.items():
        low, high = (rates, rates) if isinstance(rates, int) else rates
        for rate in range(low, high + 1):
            assert model.cic_shift(rate) == shift, f"s({rate}) is {model.cic_shift(rate)}"
            assert math.ceil(4 * math.log2(rate)) - 2 == shift
            assert 2 < rate ** 4 / 2 ** shift <= 4
            covered.add(rate)
    assert covered == set(range(8, 65))
    assert [model.clamp_rate(value) for value in (0, 7, 8, 64, 65, 127)] == [8, 8, 8, 64, 64, 64]


# CORDIC

def test_angle_table():
    for stage, angle in enumerate(model.CORDIC_ANGLES):
        assert angle == round(2 ** 20 * math.atan(2.0 ** -stage) / (2 * math.pi)), f"A[{stage}] is {angle}"
    assert abs(EXACT_GAIN - model.CORDIC_GAIN) < 1e-5


def test_cordic_against_float():
    generator = np.random.default_rng(7)
    samples = generator.integers(-32768, 32768, 100000)
    angles = generator.integers(0, 1 << 20, 100000)
    error = check_cordic_against_float(samples, angles)
    every = np.arange(1 << 20)
    for sample in (-32768, 32767):
        error = max(error, check_cordic_against_float(np.full(every.size, sample), every))
        i_values, q_values = model.cordic_array(np.full(every.size, sample), every)
        largest = max(np.abs(i_values).max(), np.abs(q_values).max())
        assert largest <= 53968, f"mixer output {largest} above the specified 53,968"
    print(f"    largest CORDIC error {error:.2f} LSB")


def test_cordic_scalar_matches_vector():
    generator = random.Random(5)
    pairs = [(generator.randrange(-32768, 32768), generator.getrandbits(20)) for _ in range(3000)]
    pairs += [(sample, angle) for sample in (-32768, 32767, 0) for angle in (0, 0x3FFFF, 0x40000, 0xFFFFF)]
    i_values, q_values = model.cordic_array([pair[0] for pair in pairs], [pair[1] for pair in pairs])
    for index, (sample, angle) in enumerate(pairs):
        assert model.cordic(sample, angle) == (int(i_values[index]), int(q_values[index]))


# CIC

def test_cic_against_float():
    generator = np.random.default_rng(3)
    for rate in (8, 11, 17, 39, 64):
        periods = 24
        gate_frame = 13
        inputs = generator.integers(-(1 << 17), 1 << 17, gate_frame + periods * rate + 5)
        check_cic_against_float(inputs, gate_frame, rate, periods)
        check_cic_against_float(np.full(inputs.size, (1 << 17) - 1), gate_frame, rate, periods)
        check_cic_against_float(np.full(inputs.size, -(1 << 17)), gate_frame, rate, periods)


def test_cic_direct_form_matches_vector():
    generator = random.Random(9)
    for rate in (8, 11, 64):
        inputs = [generator.randrange(-(1 << 17), 1 << 17) for _ in range(12 * rate)]
        cic = model.Cic()
        outputs = []
        for frame, sample in enumerate(inputs):
            cic.push(sample)
            if frame % rate == rate - 1:
                outputs.append(cic.dump(model.cic_shift(rate)))
        assert outputs == [int(value) for value in model.cic_outputs([inputs], 0, rate, 12)[0]]


def test_cic_start_state_cancels():
    generator = random.Random(4)
    rate = 11
    inputs = [generator.randrange(-(1 << 17), 1 << 17) for _ in range(10 * rate)]
    results = []
    for start in (None, 1):
        if start is None:
            cic = model.Cic()
        else:
            cic = model.Cic([generator.getrandbits(42) for _ in range(4)], [generator.getrandbits(42) for _ in range(4)])
        outputs = []
        for frame, sample in enumerate(inputs):
            cic.push(sample)
            if frame % rate == rate - 1:
                outputs.append(cic.dump(model.cic_shift(rate)))
        results.append(outputs)
    assert results[0][4:] == results[1][4:]
    assert results[0][:4] != results[1][:4]


# Farrow

def test_farrow_unit_gain_at_dc():
    for rate in (8, 11, 39, 54, 64):
        check_dc_gain(coefficients.coefficient_set(rate), rate)


def test_farrow_against_float():
    generator = np.random.default_rng(12)
    words = coefficients.coefficient_set(11)
    worst = 0.0
    for _ in range(400):
        branch = int(generator.integers(0, 32))
        fraction = int(generator.integers(0, 1 << 16))
        window = [int(value) for value in generator.integers(-(1 << 19), 1 << 19, 8)]
        taps = model.branch_words(words, branch)
        terms = [model.unpack_coefficient_word(word) for word in taps]
        position = fraction / 65536.0
        reference = sum(
            sum(terms[tap][term] * window[tap] for tap in range(8)) / 32768.0 * position ** term for term in range(4)
        )
        worst = max(worst, abs(model.farrow(window, taps, fraction) - 16 * reference))
    assert worst <= FARROW_ERROR_BOUND, f"Farrow error {worst:.2f} LSB"
    print(f"    largest Farrow error {worst:.2f} LSB")


def test_farrow_ramp_is_linear():
    # a ramp must come out as a ramp delayed by the prototype's centre, also
    # across the step from branch 31 to branch 0 of the next period
    words = coefficients.coefficient_set(8)
    column = sum(model.unpack_coefficient_word(word)[0] for word in model.branch_words(words, 0))
    slope = 1000
    times = []
    outputs = []
    for period in (20, 21):
        for position in range(0, 1 << 21, 4099):
            window = [slope * (period - tap) for tap in range(model.TAPS)]
            outputs.append(model.farrow(window, model.branch_words(words, position >> 16), position & 0xFFFF))
            times.append(period + position / 2.0 ** 21)
    gain, offset = np.polyfit(times, outputs, 1)
    residual = np.abs(np.polyval((gain, offset), times) - outputs).max()
    delay = -offset / gain
    print(f"    delay {delay:.4f} periods, largest deviation {residual:.1f} LSB of {np.abs(outputs).max()}")
    assert abs(gain / (16 * slope * column / 32768) - 1) < 1e-3, gain
    assert abs(delay - 127.5 / 32) < 0.01, delay
    assert residual < 2e-4 * np.abs(outputs).max(), residual


def test_farrow_widths_and_saturation():
    top = (1 << 19) - 1
    bottom = -(1 << 19)
    largest = model.pack_coefficient_word((-32768,) * 4)
    result = model.farrow_detail([bottom] * 8, [largest] * 8, 0xFFFF)
    assert result.sums == (1 << 37,) * 4
    assert result.terms == ((1 << 26) - 1,) * 4
    assert result.output == (1 << 23) - 1
    result = model.farrow_detail([top] * 8, [largest] * 8, 0x8000)
    assert result.terms == (-(1 << 26),) * 4 and result.output == -(1 << 23)

    # a fraction of 0xC000 means 0.75, never -0.25
    slope = model.pack_coefficient_word((0, 1024, 0, 0))
    result = model.farrow_detail([4000] + [0] * 7, [slope] + [0] * 7, 0xC000)
    assert result.horner[0] == 3000 and result.output == 1500

    # sums truncate towards minus infinity, the output rounds half to even
    single = model.pack_coefficient_word((1, 0, 0, 0))
    assert model.farrow_detail([-1] + [0] * 7, [single] + [0] * 7, 0).terms[0] == -1
    unit = model.pack_coefficient_word((1024, 0, 0, 0))
    assert [model.farrow([value] + [0] * 7, [unit] + [0] * 7, 0) for value in (1, 3, -1, -3, 5)] == [0, 2, 0, -2, 2]


def test_coefficient_layout():
    words = coefficients.coefficient_set(8)
    assert len(words) == 256
    word = model.pack_coefficient_word((1, -2, 3, -4))
    assert word == 0xFFFC_0003_FFFE_0001
    assert model.unpack_coefficient_word(word) == (1, -2, 3, -4)
    for rate in (8, 64):
        assert model.load_coefficients(os.path.join(CASES, f"coef_r{rate}.hex")) == coefficients.coefficient_set(rate)

    # the middle tap of branch 0 holds the largest c0
    centre = model.unpack_coefficient_word(words[8 * 0 + 4])[0]
    assert centre == max(model.unpack_coefficient_word(word)[0] for word in words)


def test_coefficient_response():
    for rate in (8, 11, 64):
        figures = coefficients.measure(coefficients.coefficient_set(rate))
        assert figures["ripple_db"] < 0.1, figures
        assert figures["stop_db"] > 65.0, figures
        print(f"    R = {rate}: ripple {figures['ripple_db']:.4f} dB, stop band {figures['stop_db']:.1f} dB")


# Timing rules

def test_instant_times():
    step = 0x00258000
    assert model.instant_time(0, step) == (11, 0, 0)
    assert model.instant_time(1, step) == (12, 5, 0x8000)
    assert model.instant_time(2, step) == (13, 11, 0)
    step = int(9.375 * (1 << 21))
    assert [model.instant_time(index, step)[0] for index in range(4)] == [11, 20, 29, 39]
    model.check_programming(8, step)
    model.check_programming(64, 0x00258000)
    for rate, value in ((8, int(9.3 * (1 << 21))), (64, 0x00200000), (7, 0x01400000), (8, 0)):
        try:
            model.check_programming(rate, value)
        except ValueError:
            continue
        raise AssertionError(f"R = {rate}, step {value:#x} accepted")


def test_strobe_switch_frame():
    # derive the switch from the lane's view: the copy happens at the end of
    # the first cycle at or after t + 7 in which the NCO reads coil 3
    frame_cycle = 2
    for strobe in range(0, 40):
        loaded = strobe + model.EVENT_LATENCY
        cycle = loaded
        while (cycle - (frame_cycle - 1)) % 4 != 3:
            cycle += 1
        switch = (cycle + 2 - frame_cycle) // 4
        assert model.strobe_switch_frame(strobe, frame_cycle) == switch, f"strobe at {strobe}"
    for frame in range(3, 8):
        slots = {model.strobe_switch_frame(frame_cycle + 4 * frame + slot, frame_cycle) for slot in range(4)}
        assert slots == {frame + 3}


def test_gate_start_frame():
    frame_cycle = 1
    for gate in range(20, 60):
        cycle = gate + model.EVENT_LATENCY
        while (cycle - model.SAMPLE_LATENCY - frame_cycle) % 4:
            cycle += 1
        first = (cycle - model.SAMPLE_LATENCY - frame_cycle) // 4
        assert model.gate_start_frame(gate, frame_cycle) == first, f"gate at {gate}"
        assert frame_cycle + 4 * first >= gate - 15 > frame_cycle + 4 * first - 4


def test_issue_rule():
    rate = 8
    step = int(9.375 * (1 << 21))
    gate_frame = 5
    samples = np.zeros((4, 1200), dtype=np.int64)
    nco = [[] for _ in range(4)]
    words = coefficients.coefficient_set(rate)
    period = model.instant_time(3, step)[0]
    check = model.issue_check_cycle(gate_frame, rate, period)
    assert check == 4 * (gate_frame + (period + 2) * rate - 1) + 15
    for fall, count in ((check, 3), (check + 1, 4)):
        instants = model.readout(samples, nco, gate_frame, rate, step, words, gate_fall_cycle=fall, count=6)
        assert len(instants) == count, f"gate falling at {fall} gives {len(instants)} instants"


def test_output_word_layout():
    word = model.output_word(-1, 0x123456, 127, 0x55, True, False)
    assert word >> 40 == 0xFFFFFF and (word >> 16) & 0xFFFFFF == 0x123456
    assert (word >> 9) & 0x7F == 127 and (word >> 2) & 0x7F == 0x55 and word & 3 == 2
    fields = model.unpack_output_word(word)
    assert fields == {"i": -1, "q": 0x123456, "coil": 127, "tag": 0x55, "first": 1, "loss": 0}
    assert model.tile_word(5, -5, 1, 3) == (5 << 40) | (model.to_unsigned(-5, 24) << 16) | (7 << 9)


def test_loss_and_first_flags():
    rate = 8
    step = int(9.375 * (1 << 21))
    samples = np.zeros((8, 1000), dtype=np.int64)
    nco = [[] for _ in range(8)]
    words = coefficients.coefficient_set(rate)
    instants = model.readout(samples, nco, 0, rate, step, words, tag=9, count=6, lost={0, 2, 3})
    flags = [(item.admitted, item.first, item.loss) for item in instants]
    assert flags == [
        (False, False, False), (True, True, True), (False, False, False),
        (False, False, False), (True, False, True), (True, False, False),
    ]
    for item in instants:
        for coil, word in enumerate(item.words):
            fields = model.unpack_output_word(word)
            assert fields["coil"] == coil and fields["tag"] == 9


# Whole datapath

def test_chain_dc_gain():
    rate = 8
    step = int(9.375 * (1 << 21))
    level = 10000
    samples = np.full((8, 1100), level, dtype=np.int64)
    nco = [[] for _ in range(8)]
    instants = model.readout(samples, nco, 3, rate, step, coefficients.coefficient_set(rate))
    assert len(instants) == 14
    for instant in instants:
        for i_value, q_value in instant.values:
            assert abs(i_value / (16 * level) - 1) < 1e-3, i_value
            assert abs(q_value) <= 4, q_value


def test_chain_tone_gain_and_phase():
    rate = 64
    step = 0x00258000
    amplitude = 20000
    frequency = 1 << 27
    offset = 1 << 30
    frames = 3000
    # align the tone with the accumulator, which has taken one step at frame 0
    samples = tone_samples(4, frames, amplitude, frequency, frequency / 2 ** 32)
    nco = [[model.NcoSwitch(0, frequency, 0)], [model.NcoSwitch(0, frequency, offset)], [], [model.NcoSwitch(0, -frequency, 0)]]
    instants = model.readout(samples, nco, 0, rate, step, coefficients.coefficient_set(rate), count=20)
    for instant in instants:
        plain, shifted, idle, mirrored = [complex(*values) for values in instant.values]
        assert abs(abs(plain) / (8 * amplitude) - 1) < 2e-3, abs(plain)
        assert abs(plain.imag) < 4
        assert abs(shifted / plain - (-1j)) < 1e-4
        assert abs(idle) < 4 and abs(mirrored - plain.conjugate()) < 4


def test_frequency_switch_is_frame_aligned():
    rate = 8
    step = int(9.375 * (1 << 21))
    frames = 1200
    samples = tone_samples(8, frames, 12000, 3 << 26)
    words = coefficients.coefficient_set(rate)
    reference = None
    for slot in range(4):
        switch = model.strobe_switch_frame(4 * 150 + slot)
        nco = [[model.NcoSwitch(0, 1 << 26, 0), model.NcoSwitch(switch, 3 << 26, 0)] for _ in range(8)]
        result = model.expected_words(samples, nco, 0, rate, step, words)
        reference = reference or result
        assert result == reference, f"strobe in slot {slot} changes the words"
        for coil_words in result:
            assert len({word & ~(0x7F << 9) for word in coil_words}) == 1


def test_full_block_run():
    rate = 8
    step = int(9.375 * (1 << 21))
    generator = np.random.default_rng(21)
    frames = 8 * 112
    samples = generator.integers(-32768, 32768, (128, frames))
    nco = [[model.NcoSwitch(0, int(generator.integers(0, 1 << 32)), int(generator.integers(0, 1 << 32)))] for _ in range(128)]
    started = time.perf_counter()
    words = model.expected_words(samples, nco, 0, rate, step, coefficients.coefficient_set(rate), tag=3)
    elapsed = time.perf_counter() - started
    assert len(words) == 11 and all(len(instant) == 128 for instant in words)
    assert [model.unpack_output_word(word)["coil"] for word in words[0]] == list(range(128))
    assert words[0][0] & 3 == 2 and all(word & 3 == 0 for word in words[1])
    print(f"    128 coils, {frames} frames, {len(words)} instants in {elapsed:.2f} s")


# Test vector files

def test_vector_files_current():
    generated = gen_cases.build()
    for name, text in generated.items():
        path = os.path.join(CASES, name)
        assert os.path.exists(path), f"{path} is missing"
        with open(path) as handle:
            assert handle.read() == text, f"{path} differs from model/gen_cases.py"
        assert text.startswith(gen_cases.HEADER + "\n")


def test_vector_files_replay():
    replay_cordic(read_hex("cordic_vectors.hex"))
    outputs = replay_cic(read_hex("cic_vectors.hex"))
    replay_farrow(read_hex("farrow_vectors.hex"))
    ties = replay_ties(read_hex("cic_ties.hex"))
    assert read_hex("cordic_vectors.hex")[0] == gen_cases.CORDIC_VECTORS
    print(f"    {outputs} CIC outputs and {ties} lines of rounding cases replayed")


# Negative controls

def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} accepted a wrong input")


def test_checks_reject_wrong_inputs():
    # Each check below passes in the tests above and must fail here, on an
    # input that is wrong on purpose.
    every = np.arange(0, 1 << 20, 17)
    expect_failure(check_cordic_against_float, np.full(every.size, 32767), every, EXACT_GAIN * 1.0001)

    generator = np.random.default_rng(30)
    inputs = generator.integers(-(1 << 17), 1 << 17, 40 * 11)
    expect_failure(check_cic_against_float, inputs, 0, 11, 30, model.cic_shift(11) + 1)

    words = list(coefficients.coefficient_set(8))
    c0, c1, c2, c3 = model.unpack_coefficient_word(words[8 * 7 + 3])
    words[8 * 7 + 3] = model.pack_coefficient_word((c0 + 1, c1, c2, c3))
    expect_failure(check_dc_gain, words, 8)

    rows = read_hex("cordic_vectors.hex")
    rows[40] ^= 1
    expect_failure(replay_cordic, rows)
    rows = read_hex("cic_vectors.hex")
    position = next(index for index, row in enumerate(rows) if row >> 60 == gen_cases.CIC_OUTPUT and index > 60)
    rows[position] ^= 2
    expect_failure(replay_cic, rows)
    rows = read_hex("farrow_vectors.hex")
    rows[9 * 30 + 9] ^= 1
    expect_failure(replay_farrow, rows)
    rows = read_hex("cic_ties.hex")
    rows[2 + gen_cases.TIE_COILS + 7] ^= 1 << 20
    expect_failure(replay_ties, rows)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        started = time.perf_counter()
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {name} ({time.perf_counter() - started:.1f} s)")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
