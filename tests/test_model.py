"""Checks of the Straiten-NC reference model: exact steps and adaptive behaviour."""

import pathlib
import random
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import straiten_model as sm  # noqa: E402


# HELPERS

def config_beat(opcode, value=0, tone=0):
    return sm.Beat(sm.TYPE_CONFIG, 0, tone, sm.command(opcode, value))


def configured_model(lines, enables=0xF, lam=sm.LAMBDA_RESET):
    """A model after reset with the lines' table words, enables and lambda written by beats."""
    model = sm.StraitenModel()
    for tone, line in lines.items():
        model.beat(config_beat(sm.OP_TONE_WRITE, line.word(), tone))
    model.beat(config_beat(sm.OP_ENABLE_WRITE, enables))
    model.beat(config_beat(sm.OP_LAMBDA_WRITE, lam))
    return model


def power(value, point):
    return (value[0] - point[0]) ** 2 + (value[1] - point[1]) ** 2


def drive(model, lines, symbols, observe=None):
    """Run symbols over the lines; returns per-symbol records.

    A record maps tone to a list, per port, of (uncancelled, residual) noise
    power: the scaled sample and the output against the transmitted point.
    ``observe(symbol, tone, model)`` is called after every tone.
    """
    history = []
    for symbol in range(symbols):
        record = {}
        for tone in sorted(lines):
            raw, points = lines[tone].symbol()
            model.beat(sm.Beat(sm.TYPE_TONE, 0, tone, sm.pack_lanes(raw)))
            trace = model.trace
            record[tone] = [(power(trace.top.scaled[port], points[port]),
                             power(trace.cleaned[port], points[port]))
                            for port in range(sm.NUM_PORTS)]
            if observe is not None:
                observe(symbol, tone, model)
        history.append(record)
    return history


def mean_powers(history, tone, port, first, last=None):
    records = history[first:last]
    uncancelled = np.mean([record[tone][port][0] for record in records])
    residual = np.mean([record[tone][port][1] for record in records])
    return uncancelled, residual


def definite(state):
    """Exact test of the decoded M: every leading principal minor is positive."""
    diagonal = state.diagonal
    o01, o02, o12 = state.upper
    size01 = o01[0] ** 2 + o01[1] ** 2
    size02 = o02[0] ** 2 + o02[1] ** 2
    size12 = o12[0] ** 2 + o12[1] ** 2
    cycle = sm.cmul(sm.cmul(o01, o12), sm.conj(o02))[0]
    minor2 = diagonal[0] * diagonal[1] - size01
    minor3 = (diagonal[0] * diagonal[1] * diagonal[2] + 2 * cycle - diagonal[0] * size12
              - diagonal[1] * size02 - diagonal[2] * size01)
    return diagonal[0] > 0 and minor2 > 0 and minor3 > 0


def eigenvalues(state):
    matrix = np.array([[complex(*entry) for entry in row] for row in state.matrix()])
    return np.linalg.eigvalsh(matrix)


# TOP STEPS

def unit_of(bitload):
    return 1 << (15 - ((bitload + 1) >> 1))


def distances(samples, points):
    """Squared distance from every sample (rows) to every point (columns)."""
    samples = np.asarray(samples, dtype=np.int64)
    points = np.asarray(points, dtype=np.int64)
    return ((samples[:, None, :] - points[None, :, :]) ** 2).sum(axis=2)


def decided(sample, bitload):
    """The decision, checked against the decision error where that does not saturate."""
    value = sm.decision(sample, bitload)
    error = sm.slice_error(sample, bitload)
    for part, sample_part, value_part in zip(error, sample, value):
        if -32768 < part < 32767:
            assert part == sample_part - value_part
    return value


def grid_error(sample, bits):
    """Error against the nearest centre of 2^bits equal cells over full scale."""
    if bits == 0:
        return sample
    cell = 1 << (16 - bits)
    index = (sample + 32768) // cell
    return sample - (-32768 + index * cell + cell // 2)


@pytest.mark.parametrize("bitload", range(0, 16, 2))
def test_even_slicer_matches_grid(bitload):
    rng = random.Random(bitload)
    bits = bitload // 2
    samples = [-32768, -32767, -1, 0, 1, 32767] + [rng.randrange(-32768, 32768) for _ in range(300)]
    for value in samples:
        error = sm.slice_error((value, -value - 1), bitload)
        assert error == (grid_error(value, bits), grid_error(-value - 1, bits))
        for part in error:
            if bits:
                assert -(1 << (15 - bits)) <= part < (1 << (15 - bits))


@pytest.mark.parametrize("bitload", range(16))
def test_every_point_decides_to_itself(bitload):
    points = gen_cases.constellation(bitload)
    assert len(points) == 1 << bitload
    for point in points:
        assert sm.slice_error(point, bitload) == (0, 0)


def test_generated_points_are_in_the_set():
    rng = random.Random(40)
    for bitload in range(16):
        points = set(gen_cases.constellation(bitload))
        for _ in range(300):
            assert gen_cases.constellation_point(rng, bitload) in points


@pytest.mark.parametrize("bitload", range(1, 16))
def test_offset_under_one_unit_keeps_point(bitload):
    rng = random.Random(30 + bitload)
    unit = unit_of(bitload)
    points = gen_cases.constellation(bitload)
    edges = [-unit, -unit + 1, -1, 0, 1, unit - 1]
    for point in rng.sample(points, min(len(points), 400)):
        offsets = [(rng.choice(edges), rng.choice(edges)) for _ in range(4)]
        offsets += [(rng.randrange(-unit, unit), rng.randrange(-unit, unit)) for _ in range(4)]
        for offset in offsets:
            sample = (point[0] + offset[0], point[1] + offset[1])
            assert decided(sample, bitload) == point, (sample, point)


def nearest_grid(step, low=-32768, high=32767):
    values = list(range(low, high + 1, step)) + [high]
    return [(i, q) for i in values for q in values]


@pytest.mark.parametrize("bitload", [1, 3, 5, 7])
def test_decision_is_nearest_point(bitload):
    points = gen_cases.constellation(bitload)
    # A coarse grid over full scale, and a fine one over a corner region
    # where the corner and outline rules meet.
    samples = nearest_grid(257)
    samples += [(sign_i * i, sign_q * q)
                for i, q in nearest_grid(97, 12000, 32767)
                for sign_i, sign_q in ((1, 1), (-1, 1), (1, -1), (-1, -1))]
    decisions = [decided(sample, bitload) for sample in samples]
    index = {point: column for column, point in enumerate(points)}
    assert all(decision in index for decision in decisions)
    for first in range(0, len(samples), 4096):
        block = samples[first:first + 4096]
        table = distances(block, points)
        chosen = table[np.arange(len(block)),
                       [index[decision] for decision in decisions[first:first + 4096]]]
        assert np.array_equal(chosen, table.min(axis=1))


@pytest.mark.parametrize("bitload", range(16))
def test_decision_error_fits_16_bits(bitload):
    errors = []
    for value in range(-32768, 32768):
        for other in (-32768, 32767):
            errors.extend(sm.slice_error((value, other), bitload))
            errors.extend(sm.slice_error((other, value), bitload))
    assert -32768 <= min(errors) and max(errors) <= 32767


def test_slicer_examples():
    assert sm.slice_error((1234, -5678), 0) == (1234, -5678)
    assert sm.slice_error((1000, 1000), 1) == (-15384, -15384)
    assert sm.slice_error((-1000, 50), 1) == (15384, 16434)
    # b = 1: the two points meet on I + Q = 0; an error beyond 16 bits saturates
    assert sm.slice_error((13107, -1638), 1) == (-3277, -18022)
    assert sm.slice_error((-32767, 32767), 1) == (-32768, 16383)
    assert sm.slice_error((32767, -32767), 1) == (16383, -32768)
    assert sm.slice_error((300, 300), 15) == (-84, -84)
    assert sm.slice_error((32767, -32768), 2) == (16383, -16384)
    # b = 5: outline at 5 units of 4096, corner points move the smaller axis
    assert sm.slice_error((32767, 0), 5) == (32767 - 20480, -4096)
    assert sm.slice_error((-32768, 30000), 5) == (-32768 + 20480, 30000 - 12288)
    assert sm.slice_error((30000, 30000), 5) == (30000 - 20480, 30000 - 12288)
    # b = 3: the G.993.2 set of eight points, (1, 3), (-3, 1), (-1, -3), (3, -1)
    # and (+-1, +-1) units of 8192
    assert sm.slice_error((-17000, 20000), 3) == (-17000 + 24576, 20000 - 8192)
    assert sm.slice_error((-32768, -32768), 3) == (-32768 + 8192, -32768 + 24576)
    assert sm.slice_error((20000, 10000), 3) == (20000 - 8192, 10000 - 8192)
    assert sm.slice_error((-5000, 25000), 3) == (-5000 - 8192, 25000 - 24576)
    assert sm.slice_error((16384, 0), 3) == (16384 - 24576, 0 + 8192)
    assert sm.slice_error((16383, 0), 3) == (16383 - 8192, 0 - 8192)


def test_gain_rounding():
    assert sm.scaled_sample(1, 512) == 1
    assert sm.scaled_sample(1, 511) == 0
    assert sm.scaled_sample(-1, 512) == 0
    assert sm.scaled_sample(-1, 513) == -1
    assert sm.scaled_sample(-3, 1536) == -4
    assert sm.scaled_sample(1000, 1024) == 1000
    assert sm.scaled_sample(12345, 0) == 0


def test_gain_saturation():
    assert sm.scaled_sample(32767, 4095) == 32767
    assert sm.scaled_sample(-32768, 4095) == -32768
    assert sm.scaled_sample(16384, 2048) == 32767
    assert sm.scaled_sample(-16384, 2048) == -32768
    assert sm.scaled_sample(-16385, 2047) == -32754


def test_reference_and_mute_rules():
    raw = [(100, -50), (2000, 3000), (-7, 9), (0, 0)]
    word = sm.table_word([4, 0, 4, 6], [1024, 1500, 0, 2048])
    top = sm.top_stage(raw, word, 0b1011)
    assert top.scaled == [(100, -50), (2930, 4395), (0, 0), (0, 0)]
    assert top.refs[0] == (100 - 8192, -50 + 8192)
    assert top.refs[1] == (2000, 3000)          # bit loading 0: raw sample
    assert top.refs[2] == (-7, 9)               # disabled: raw sample, not gain x sample
    assert top.refs[3] == (-4096, -4096)
    assert top.mutes == [False, False, True, False]
    assert sm.partition_refs(top.refs, 2) == [top.refs[0], top.refs[1], top.refs[3]]


# PARTITION STEPS

def test_lambda_clamp():
    model = sm.StraitenModel()
    cases = [(0, 63488), (63487, 63488), (63488, 63488), (64000, 64000),
             (65472, 65472), (65473, 65472), (65535, 65472)]
    for written, expected in cases:
        model.beat(config_beat(sm.OP_LAMBDA_WRITE, (0xABCD << 16) | written))
        response = model.beat(config_beat(sm.OP_REGISTER_READ, sm.REGISTER_LAMBDA))
        assert response.data == sm.command(sm.OP_REGISTER_READ, expected)


def test_inverse_lambda_and_floor_values():
    assert sm.forgetting_constants(65472) == (65600, 512)
    assert sm.forgetting_constants(63488) == (67648, 16)
    assert sm.forgetting_constants(64881) == (66197, 64)
    assert sm.forgetting_constants(65405) == (65667, 256)


def test_inverse_lambda_accuracy_and_floor_growth():
    for lam in range(sm.LAMBDA_MIN, sm.LAMBDA_MAX + 1):
        inverse, floor = sm.forgetting_constants(lam)
        assert abs(inverse - 65536 * 65536 / lam) < 3
        assert 16 <= floor <= 512
        assert floor * (65536 - lam) >= 32768
        assert floor == 16 or (floor // 2) * (65536 - lam) < 32768
        assert (floor * inverse + 32768) >> 16 > floor


def test_vector_scaling_and_quadratic_form():
    vector, shift = sm.scale_vector([(40000, -3), (5, 70000), (0, 0)])
    assert (vector, shift) == ([(10000, -1), (1, 17500), (0, 0)], 2)
    assert sm.scale_vector([(32767, -32767), (0, 0), (0, 0)]) == ([(32767, -32767), (0, 0), (0, 0)], 0)
    assert sm.scale_vector([(-32768, 0), (0, 0), (0, 0)]) == ([(-16384, 0), (0, 0), (0, 0)], 1)
    assert sm.quadratic_form([(2, 1), (0, 0), (1, 1)], [(3, 4), (9, 9), (0, 0)]) == 10
    assert sm.quadratic_form([(1, 0), (0, 0), (0, 0)], [(-5, 0), (0, 0), (0, 0)]) == 0


def test_denominator_and_reciprocal():
    assert sm.denominator(64881, 2560000, 0, 6) == 224881
    assert sm.denominator(65000, 3, 0, 12) == 65012
    assert sm.denominator(65000, 1023, 0, 0) == 65000
    assert sm.normalise_denominator(224881) == (56220, 2)
    assert sm.normalise_denominator(65535) == (65535, 0)
    assert sm.reciprocal(56220) == 19098
    assert sm.reciprocal(32768) == 32768
    assert sm.reciprocal(65535) == 16384
    assert sm.gain_vector(19098, [(25600, -25600), (0, 1), (-1, 0)]) == [(14920, -14921), (0, 0), (-1, 0)]


def test_rank_one_update_by_hand():
    matrix = sm.PartitionState((100, 20000, 20000), ((0, 0),) * 3, ((0, 0),) * 3, 0).matrix()
    diagonal, upper = sm.rank_one_update(matrix, [(300, 0), (0, 0), (0, 0)],
                                         [(200, 0), (0, 1000), (0, 0)], 1, 0, 13)
    assert diagonal == [0, 20016, 20016]
    assert upper == [(0, 131072), (0, 0), (0, 0)]
    diagonal, upper = sm.rank_one_update(matrix, [(7, 0), (0, 0), (0, 0)],
                                         [(3, 0), (0, 0), (0, 0)], 3, 0, 13)
    assert diagonal == [111, 20016, 20016]


def test_normalise_down():
    diagonal, upper, exponent = sm.normalise(
        [40000, 100, 3], [(5, -5), (-3, 7), (1, 1)], 4)
    assert diagonal == [20000, 50, 2]
    assert upper == [(3, -2), (-1, 4), (1, 1)]
    assert exponent == 3


def test_normalise_up():
    diagonal, upper, exponent = sm.normalise([1000, 20, 0], [(-3, 2), (0, 1), (7, -7)], 5)
    assert diagonal == [32000, 640, 0]
    assert upper == [(-96, 64), (0, 32), (224, -224)]
    assert exponent == 10
    assert sm.normalise([0, 0, 0], [(0, 0)] * 3, 10) == ([0, 0, 0], [(0, 0)] * 3, 25)
    assert sm.normalise([16383, 1, 1], [(1, 1)] * 3, 0)[2] == 1


def test_normalise_limits():
    assert sm.normalise([1000, 20, 0], [(1, 1)] * 3, 61) == ([4000, 80, 0], [(4, 4)] * 3, 63)
    assert sm.normalise([1000, 20, 0], [(1, 1)] * 3, 63) == ([1000, 20, 0], [(1, 1)] * 3, 63)
    for largest in (16384, 20000, 32767):
        assert sm.normalise([largest, 5, 6], [(1, 2)] * 3, 7) == ([largest, 5, 6], [(1, 2)] * 3, 7)


def test_cap_and_capped_lane_rule():
    diagonal, capped = sm.scale_diagonal([16384, 16000, 100], 66197, 0)
    assert diagonal == [16384, 16161, 101]
    assert capped == [True, False, False]
    upper = sm.scale_off_diagonal([(1000, -1000), (-500, 20), (2000, -3)], 66197, capped)
    assert upper == [(1000, -1000), (-500, 20), (2020, -3)]
    diagonal, capped = sm.scale_diagonal([32767, 30000, 16384], 66197, 1)
    assert diagonal == [32768, 30303, 16549]
    assert capped == [True, False, False]
    diagonal, capped = sm.scale_diagonal([32767, 30000, 16384], 66197, 2)
    assert diagonal == [33097, 30303, 16549]
    assert capped == [False, False, False]


def test_floor():
    assert sm.apply_floor([10, 300, 0], 64) == [64, 300, 64]
    assert sm.apply_floor([16, 15, 17], 16) == [16, 16, 17]


def test_zero_references_keep_initial_state():
    result = sm.process_tone(sm.INITIAL_WORD, (1234, -4321), [(0, 0)] * 3, 6,
                             sm.LAMBDA_RESET, True, False)
    assert result.cleaned == (1234, -4321)
    assert result.word == sm.INITIAL_WORD


def test_single_update_by_hand():
    state = sm.update(sm.INITIAL_STATE, [(100, 0), (0, 0), (0, 0)], (500, -300), 64881)
    assert state.diagonal == (4792, 16384, 16384)
    assert state.upper == ((0, 0), (0, 0), (0, 0))
    assert state.taps == ((29141, 17484), (0, 0), (0, 0))
    assert state.exponent == 0


def test_prediction_rounding_and_saturation():
    taps = [(8192, 0), (0, 8192), (4096, 0)]
    refs = [(100, 7), (10, 10), (3, -3)]
    # conj(W) r: (100, 7) + (10, -10) + (1.5, -1.5), rounded half up
    assert sm.predict(taps, refs) == (112, -4)
    assert sm.clean((-32768, 32767), (1, -1)) == (-32768, 32767)
    assert sm.clean((100, 100), (-20, 30)) == (120, 70)


def test_state_word_layout():
    state = sm.PartitionState((1, 2, 3), ((4, -5), (6, -7), (8, -9)),
                              ((10, -11), (12, -13), (-14, 15)), 63)
    word = sm.pack_state(state)
    fields = [(word >> (16 * index)) & 0xFFFF for index in range(16)]
    assert fields == [1, 2, 3, 4, 0xFFFB, 6, 0xFFF9, 8, 0xFFF7, 10, 0xFFF5, 12, 0xFFF3,
                      0xFFF2, 15, 63]
    assert sm.unpack_state(word) == state
    assert sm.state_memory_words(sm.INITIAL_WORD) == [0x4000_4000_4000, 0, 0, 0]


def test_lane_layout():
    data = sm.pack_lanes([(1, 2), (-1, 3), (4, -32768), (32767, 0)])
    assert data == 0x00007FFF_80000004_0003FFFF_00020001
    assert sm.unpack_lanes(data) == [(1, 2), (-1, 3), (4, -32768), (32767, 0)]


# BEAT LEVEL

def test_commands_and_responses():
    model = sm.StraitenModel()
    assert model.beat(config_beat(sm.OP_TONE_WRITE, (0x5A5A << 64) | 0x1234_5678_9ABC_DEF0, 77)) is None
    response = model.beat(config_beat(sm.OP_TONE_READ, 0, 77))
    assert response == sm.Beat(1, 0, 77, (0x5 << 124) | 0x1234_5678_9ABC_DEF0)
    assert model.beat(config_beat(sm.OP_ENABLE_WRITE, 0xF5)) is None
    assert model.beat(config_beat(sm.OP_REGISTER_READ, 1, 9)) == sm.Beat(1, 0, 9, (0x6 << 124) | 0x5)
    assert model.beat(config_beat(sm.OP_REGISTER_READ, 0)).data == (0x6 << 124) | 64881
    for address in (2, 3, 15):
        assert model.beat(config_beat(sm.OP_REGISTER_READ, address)).data == 0x6 << 124
    before = (list(model.table), model.lam, model.enables)
    for opcode in (0x0, 0x7, 0x8, 0xF):
        assert model.beat(config_beat(opcode, (1 << 64) - 1, 77)) is None
    assert (list(model.table), model.lam, model.enables) == before


def test_reset_and_clear():
    rng = random.Random(3)
    lines = {tone: gen_cases.plain_line(rng) for tone in (5, 6)}
    model = configured_model(lines, enables=0xF, lam=64000)
    drive(model, lines, 5)
    assert all(model.words[port][5] != sm.INITIAL_WORD for port in range(4))
    model.beat(config_beat(sm.OP_CLEAR, 0xF0 | 0b0101))
    assert [model.words[port][5] == sm.INITIAL_WORD for port in range(4)] == [True, False, True, False]
    model.reset()
    assert model.table == [0] * sm.NUM_TONES
    assert (model.lam, model.enables) == (sm.LAMBDA_RESET, 0xF)
    assert all(word == sm.INITIAL_WORD for words in model.words for word in words)
    # After reset every tone is masked with gain 0, so nothing is updated.
    output = model.beat(sm.Beat(0, 1, 5, sm.pack_lanes([(900, -900)] * 4)))
    assert output == sm.Beat(0, 1, 5, 0)
    assert model.trace.updated == [False] * 4


def test_disabled_port_passes_victim_and_keeps_state():
    rng = random.Random(4)
    lines = {9: gen_cases.plain_line(rng)}
    model = configured_model(lines)
    drive(model, lines, 10)
    trained = model.words[0][9]
    model.beat(config_beat(sm.OP_ENABLE_WRITE, 0b1110))
    for _ in range(5):
        raw, _ = lines[9].symbol()
        model.beat(sm.Beat(sm.TYPE_TONE, 0, 9, sm.pack_lanes(raw)))
        top = model.trace.top
        kept = sm.unpack_state(trained)
        assert model.trace.cleaned[0] == top.scaled[0]
        assert model.trace.cleaned[0] != sm.clean(top.scaled[0], sm.predict(kept.taps, sm.partition_refs(top.refs, 0)))
        assert model.trace.updated == [False, True, True, True]
    assert model.words[0][9] == trained


def test_zero_bitload_victim_updates_with_zero_decision():
    word = sm.table_word([0, 4, 4, 4], [1024] * 4)
    model = sm.StraitenModel()
    model.beat(config_beat(sm.OP_TONE_WRITE, word, 3))
    model.beat(sm.Beat(0, 0, 3, sm.pack_lanes([(300, -200), (10, 20), (-30, 40), (50, 60)])))
    assert model.trace.updated == [True] * 4
    assert model.trace.errors[0] == model.trace.cleaned[0]


def test_repeated_tone_uses_updated_state():
    word = sm.table_word([4] * 4, [1024] * 4)
    raw = [(500, 100), (4000, 200), (-300, 4500), (1000, -3000)]
    model = sm.StraitenModel()
    model.beat(config_beat(sm.OP_TONE_WRITE, word, 11))
    first = model.beat(sm.Beat(0, 0, 11, sm.pack_lanes(raw)))
    second = model.beat(sm.Beat(0, 0, 11, sm.pack_lanes(raw)))
    assert first != second
    top = sm.top_stage(raw, word, 0xF)
    for port in range(4):
        refs = sm.partition_refs(top.refs, port)
        once = sm.process_tone(sm.INITIAL_WORD, top.scaled[port], refs, 4, sm.LAMBDA_RESET, True, False)
        twice = sm.process_tone(once.word, top.scaled[port], refs, 4, sm.LAMBDA_RESET, True, False)
        assert sm.unpack_lanes(second.data)[port] == twice.cleaned


# ADAPTIVE BEHAVIOUR

def test_correlated_noise_converges():
    rng = random.Random(21)
    mix = [[0.6, 0.5j, -0.4], [1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]
    lines = {tone: gen_cases.Line(rng, [6, 8, 4, 6], [1024, 1300, 1800, 1100], mix, 300.0,
                                  [10.0, 6.0, 6.0, 6.0])
             for tone in (40, 41)}
    model = configured_model(lines)
    history = drive(model, lines, 80)
    for tone in lines:
        uncancelled, residual = mean_powers(history, tone, 0, 50)
        assert residual < uncancelled / 100
        early_uncancelled, early_residual = mean_powers(history, tone, 0, 0, 1)
        assert early_residual > early_uncancelled / 2


@pytest.mark.parametrize("bitload", range(1, 16))
def test_shared_noise_cancelled_on_every_bitload(bitload):
    """Points of the decision set and one noise source on all four ports.

    Noise is measured against the nearest point of the set, found by search
    and not by the slicer, over the last 60 of 200 symbols.
    """
    rng = random.Random(50 + bitload)
    lines = {90: gen_cases.shared_source_line(rng, bitload)}
    model = configured_model(lines)
    scaled, cleaned = [], []
    for symbol in range(200):
        raw, _ = lines[90].symbol()
        model.beat(sm.Beat(sm.TYPE_TONE, 0, 90, sm.pack_lanes(raw)))
        if symbol >= 140:
            scaled.extend(model.trace.top.scaled)
            cleaned.extend(model.trace.cleaned)
    points = gen_cases.constellation(bitload)
    before = distances(scaled, points).min(axis=1).mean()
    after = distances(cleaned, points).min(axis=1).mean()
    assert 10 * np.log10(before / after) >= 12.0


@pytest.mark.parametrize("bitload, seeds, least_db", [(1, range(1, 4), 19.0), (3, range(1, 7), 16.5)])
def test_small_sets_cancel_at_their_noisiest(bitload, seeds, least_db):
    """b = 1 and b = 3: points of the G.993.2 sets with strong common noise.

    Eight tones per run, 600 symbols, measured against the nearest point of
    the standard's set (found by search) over the last 200. b = 1 must
    reach the least cancellation in every run, b = 3 on the mean over its runs.
    """
    results = []
    for seed in seeds:
        rng = random.Random(seed)
        lines = {100 + index: gen_cases.small_set_line(rng, bitload) for index in range(8)}
        model = configured_model(lines)
        scaled, cleaned = [], []
        for symbol in range(600):
            for tone in sorted(lines):
                raw, _ = lines[tone].symbol()
                model.beat(sm.Beat(sm.TYPE_TONE, 0, tone, sm.pack_lanes(raw)))
                if symbol >= 400:
                    scaled.extend(model.trace.top.scaled)
                    cleaned.extend(model.trace.cleaned)
        points = gen_cases.constellation(bitload)
        before = distances(scaled, points).min(axis=1).mean()
        after = distances(cleaned, points).min(axis=1).mean()
        results.append(10 * np.log10(before / after))
    if bitload == 1:
        assert min(results) >= least_db, results
    else:
        assert np.mean(results) >= least_db, results


def test_disabled_port_and_gain0_band():
    rng = random.Random(707)
    lines = gen_cases.disabled_lines(rng)
    exponents = []

    def observe(symbol, tone, model):
        for port in range(3):
            state = model.state(port, tone)
            exponents.append(state.exponent)
            assert max(state.diagonal) < 32768

    model = configured_model(lines, enables=0x7)
    history = drive(model, lines, 300, observe)
    for tone in lines:
        victims = (0, 1) if lines[tone].gains[2] == 0 else (0, 1, 2)
        for port in victims:
            uncancelled, residual = mean_powers(history, tone, port, 240)
            assert residual < uncancelled / 10, (tone, port)
    assert max(exponents) <= 16
    assert model.words[2][20] == sm.INITIAL_WORD


def test_correlated_references_stay_psd():
    rng = random.Random(7)
    lines = {tone: line for tone, line in gen_cases.correlated_lines(rng).items() if tone in (60, 61)}
    worst = []
    largest_tap = []

    def observe(symbol, tone, model):
        for port in range(3):
            state = model.state(port, tone)
            worst.append(eigenvalues(state)[0])
            largest_tap.append(max(abs(part) for tap in state.taps for part in tap))

    model = configured_model(lines)
    history = drive(model, lines, 400, observe)
    assert min(worst) > -2.0
    assert max(largest_tap) < 16384
    for tone in lines:
        uncancelled, residual = mean_powers(history, tone, 0, 350)
        assert residual < uncancelled / 100


def test_ingress_recovery():
    rng = random.Random(5)
    line = gen_cases.ingress_line(rng)
    lines = {70: line}
    model = configured_model(lines, lam=gen_cases.INGRESS_LAMBDA)
    _, floor = sm.forgetting_constants(gen_cases.INGRESS_LAMBDA)
    diagonal = []
    exponents = []

    def observe(symbol, tone, model):
        state = model.state(0, tone)
        diagonal.append(state.diagonal)
        exponents.append(state.exponent)

    drive(model, lines, 400, observe)
    before = np.mean([entry[1] for entry in diagonal[300:400]])
    assert before > 2 * floor
    line.burst[2] = 100.0
    drive(model, lines, 3, observe)
    assert diagonal[-1][1] <= floor
    line.burst[2] = 1.0
    drive(model, lines, 500, observe)
    assert diagonal[-1][1] >= before / 2
    assert set(exponents) == {0}
    assert all(entry[2] == 16384 for entry in diagonal)


def test_muted_victim_keeps_state():
    rng = random.Random(12)
    line = gen_cases.plain_line(rng)
    line.gains[0] = 1024
    lines = {80: line}
    model = configured_model(lines)
    history = drive(model, lines, 60)
    _, converged = mean_powers(history, 80, 0, 40)
    kept = model.words[0][80]

    saved = (line.bitloads[0], line.gains[0])
    line.bitloads[0], line.gains[0] = 0, 0
    model.beat(config_beat(sm.OP_TONE_WRITE, line.word(), 80))

    def observe(symbol, tone, model):
        assert model.words[0][tone] == kept

    drive(model, lines, 40, observe)
    line.bitloads[0], line.gains[0] = saved
    model.beat(config_beat(sm.OP_TONE_WRITE, line.word(), 80))
    history = drive(model, lines, 3)
    uncancelled, residual = mean_powers(history, 80, 0, 0)
    assert residual < 3 * converged
    assert residual < uncancelled / 10


# POSITIVE DEFINITE P

def random_definite_state(rng):
    """A random positive definite state, with eigenvalue ratios up to 2^22."""
    while True:
        basis = np.linalg.qr(rng.normal(size=(3, 3)) + 1j * rng.normal(size=(3, 3)))[0]
        top = rng.uniform(16384, 32767)
        values = top * 2.0 ** -rng.uniform(0, 22, size=3)
        values[rng.integers(3)] = top
        matrix = basis @ np.diag(values) @ basis.conj().T
        diagonal = tuple(int(round(matrix[i][i].real)) for i in range(3))
        upper = tuple((int(round(matrix[i][j].real)), int(round(matrix[i][j].imag)))
                      for i, j in sm.UPPER_PAIRS)
        exponent = int(rng.choice([0, 1, 2, rng.integers(0, 64)]))
        if exponent <= 1 and max(diagonal) > 1 << (14 + exponent):
            continue
        if max(diagonal) > 32767 or max(abs(part) for entry in upper for part in entry) > 32767:
            continue
        state = sm.PartitionState(diagonal, upper, ((0, 0),) * 3, exponent)
        if definite(state):
            return state


def random_references(rng):
    """Three references: random, extreme, full-scale or with a lane at zero."""
    kind = rng.integers(5)
    if kind == 0:
        return [(int(rng.choice([32767, -32768])), int(rng.choice([32767, -32768])))
                for _ in range(3)]
    magnitudes = rng.choice([0, 1, 30, 600, 5000, 20000, 32767], size=3) if kind < 3 \
        else 2.0 ** rng.uniform(0, 15, size=3)
    if kind == 4:
        magnitudes[rng.integers(3)] = 0
    values = magnitudes * np.exp(1j * rng.uniform(-np.pi, np.pi, size=3))
    return [(sm.sat16(int(value.real)), sm.sat16(int(value.imag))) for value in values]


def test_update_keeps_any_definite_state_definite():
    rng = np.random.default_rng(2024)
    for _ in range(4000):
        state = random_definite_state(rng)
        refs = random_references(rng)
        lam = int(rng.choice([sm.LAMBDA_MIN, sm.LAMBDA_RESET, sm.LAMBDA_MAX,
                              rng.integers(sm.LAMBDA_MIN, sm.LAMBDA_MAX + 1)]))
        result = sm.update(state, refs, (0, 0), lam)
        assert definite(result), (state, refs, lam, result)


B6_WORD = 0x6400640064006400
B6_LEVELS = (-28672, -20480, -12288, -4096, 4096, 12288, 20480, 28672)


def common_noise_samples(rng, points=True):
    """Four ports of one tone: b = 6 points (or none) plus 600 rms of one source
    on every port and 60 rms of each port's own, per axis."""
    source = rng.normal(0, 600, size=2)
    samples = []
    for _ in range(sm.NUM_PORTS):
        value = source + rng.normal(0, 60, size=2)
        if points:
            value = value + rng.choice(B6_LEVELS, size=2)
        samples.append((sm.sat16(int(round(value[0]))), sm.sat16(int(round(value[1])))))
    return samples


def error_power(samples, bitload):
    return np.mean([sum(part ** 2 for part in sm.slice_error(sample, bitload)) for sample in samples])


def test_disabled_port_reference_keeps_p_definite():
    model = sm.StraitenModel()
    model.beat(config_beat(sm.OP_ENABLE_WRITE, 0x7))
    for tone in range(8):
        model.beat(config_beat(sm.OP_TONE_WRITE, B6_WORD, tone))
    first = [[(-3375, -21226), (-19492, 11817), (-20442, 27865), (-21509, -19657)],
             [(-13239, 27403), (-29166, 18975), (-13463, -12611), (-3007, 13959)],
             [(4304, 20759), (-3947, 4455), (28823, 4129), (20226, -20772)]]
    for samples in first:
        model.beat(sm.Beat(sm.TYPE_TONE, 0, 5, sm.pack_lanes(samples)))
        assert definite(model.state(1, 5)), model.state(1, 5)
    rng = np.random.default_rng(30)
    inputs, outputs = {}, {}
    for symbol in range(600):
        for tone in range(8):
            samples = common_noise_samples(rng)
            cleaned = sm.unpack_lanes(model.beat(sm.Beat(sm.TYPE_TONE, 0, tone,
                                                         sm.pack_lanes(samples))).data)
            for port in range(3):
                assert definite(model.state(port, tone)), (symbol, port, tone)
                if symbol >= 400:
                    inputs.setdefault((port, tone), []).append(samples[port])
                    outputs.setdefault((port, tone), []).append(cleaned[port])
    for key in inputs:
        assert error_power(outputs[key], 6) < 0.1 * error_power(inputs[key], 6), key


def masked_tone_run(impulse, lam, symbols_after, seed):
    """Eight masked tones under common noise, with or without one symbol of
    full-scale samples after 150 symbols; returns the model and the output
    power per port and tone over the last 200 symbols."""
    model = sm.StraitenModel()
    model.beat(config_beat(sm.OP_LAMBDA_WRITE, lam))
    for tone in range(8):
        model.beat(config_beat(sm.OP_TONE_WRITE, 0x0400040004000400, tone))
    rng = np.random.default_rng(seed)
    extremes = np.random.default_rng(seed + 1)
    power_sum = np.zeros((sm.NUM_PORTS, 8))
    total = 150 + 1 + symbols_after
    for symbol in range(total):
        for tone in range(8):
            samples = common_noise_samples(rng, points=False)
            if symbol == 150 and impulse:
                samples = [(int(extremes.choice([32767, -32768])), int(extremes.choice([32767, -32768])))
                           for _ in range(sm.NUM_PORTS)]
            cleaned = sm.unpack_lanes(model.beat(sm.Beat(sm.TYPE_TONE, 0, tone,
                                                         sm.pack_lanes(samples))).data)
            for port in range(sm.NUM_PORTS):
                assert definite(model.state(port, tone)), (symbol, port, tone)
                if symbol >= total - 200:
                    power_sum[port][tone] += cleaned[port][0] ** 2 + cleaned[port][1] ** 2
    return power_sum / 200


@pytest.mark.parametrize("lam", [sm.LAMBDA_RESET, sm.LAMBDA_MIN])
def test_impulse_recovery(lam):
    # The same noise with and without the impulse symbol; 400 to 600 symbols
    # after it every port and tone is back within 3 dB of the run without it.
    undisturbed = masked_tone_run(False, lam, 600, 41)
    recovered = masked_tone_run(True, lam, 600, 41)
    assert np.all(recovered < 2.0 * undisturbed), 10 * np.log10(recovered / undisturbed)


# CASE FILES

def test_case_files_are_current():
    for builder in gen_cases.BUILDERS:
        for name, text in builder().files().items():
            path = gen_cases.CASES / name
            assert path.exists(), name
            assert path.read_text() == text, f"{name} is stale, run tests/gen_cases.py"
