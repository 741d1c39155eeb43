# ==========================================================================
# test_model.py : reference model against a floating-point fit
# ==========================================================================

import math
import random

import pytest

from model import detector, fit, localizer
from model.arith import reciprocal, round_shift, saturate
from model.cases import gaussian_region, review_cases

NOISE_FREE_POSITION = 0.01
NOISE_FREE_WIDTH = 0.02
NOISE_FREE_AMPLITUDE = 0.01
NOISY_POSITION = 0.01
NOISY_CONVERGED_SHARE = 0.9

RANGES = {
    fit.INDEX_A: (0, fit.PARAMETER_MAX),
    fit.INDEX_B: (0, fit.PARAMETER_MAX),
    fit.INDEX_X: (0, fit.POSITION_MAX),
    fit.INDEX_Y: (0, fit.POSITION_MAX),
    fit.INDEX_S: (fit.WIDTH_MIN, fit.WIDTH_MAX),
}


# --------------------------------------------------------------------------
# Floating-point reference
# --------------------------------------------------------------------------

def float_model(pixels, params):
    amplitude, background, x, y, width = params
    jacobian = []
    residual = []
    for row in range(7):
        for column in range(7):
            distance = (column - x) ** 2 + (row - y) ** 2
            value = math.exp(-distance / (2 * width * width))
            residual.append(pixels[row * 7 + column] - background - amplitude * value)
            jacobian.append([
                value,
                1.0,
                amplitude * value * (column - x) / width ** 2,
                amplitude * value * (row - y) / width ** 2,
                amplitude * value * distance / width ** 3,
            ])
    return jacobian, residual


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(column + 1, size):
            factor = rows[i][column] / rows[column][column]
            for j in range(column, size + 1):
                rows[i][j] -= factor * rows[column][j]
    result = [0.0] * size
    for i in reversed(range(size)):
        total = rows[i][size] - sum(rows[i][j] * result[j] for j in range(i + 1, size))
        result[i] = total / rows[i][i]
    return result


def normal_equations(jacobian, residual):
    matrix = [[sum(row[p] * row[q] for row in jacobian) for q in range(5)] for p in range(5)]
    gradient = [sum(row[p] * value for row, value in zip(jacobian, residual)) for p in range(5)]
    return matrix, gradient


def float_fit(pixels, amplitude, background, width):
    params = [float(amplitude), float(background), 3.0, 3.0, width]
    damping = 1e-3
    jacobian, residual = float_model(pixels, params)
    chi2 = sum(value * value for value in residual)
    for _ in range(200):
        matrix, gradient = normal_equations(jacobian, residual)
        damped = [[matrix[p][q] * (1 + damping if p == q else 1) for q in range(5)] for p in range(5)]
        step = solve(damped, gradient)
        trial = [value + delta for value, delta in zip(params, step)]
        trial[4] = max(trial[4], 0.3)
        trial_jacobian, trial_residual = float_model(pixels, trial)
        trial_chi2 = sum(value * value for value in trial_residual)
        if trial_chi2 < chi2:
            params, jacobian, residual, chi2 = trial, trial_jacobian, trial_residual, trial_chi2
            damping /= 4
        else:
            damping *= 4
        if max(abs(value) for value in step[2:]) < 1e-7:
            break
    return params


def float_bound(pixels, params):
    jacobian, residual = float_model(pixels, params)
    matrix, _ = normal_equations(jacobian, residual)
    variance = sum(value * value for value in residual) / 44
    bounds = []
    for p in (2, 3):
        unit = [1.0 if i == p else 0.0 for i in range(5)]
        bounds.append(math.sqrt(variance * solve(matrix, unit)[p]))
    return bounds


def noisy_region(generator, x, y, width, amplitude, background):
    clean = gaussian_region(x, y, width, amplitude, background)
    return [max(0, min(0xFFFF, int(round(generator.gauss(value, math.sqrt(value)))))) for value in clean]


def in_range(params):
    return all(RANGES[p][0] <= params[p] <= RANGES[p][1] for p in RANGES)


def noisy_set():
    generator = random.Random(20)
    spots = []
    while len(spots) < 40:
        x, y = generator.uniform(2.5, 3.5), generator.uniform(2.5, 3.5)
        width = generator.uniform(0.7, 2.5)
        amplitude = math.exp(generator.uniform(math.log(300), math.log(40000)))
        background = generator.uniform(50, 5000)
        if amplitude < 8 * math.sqrt(amplitude + background):
            continue
        spots.append(noisy_region(generator, x, y, width, amplitude, background))
    return spots


NOISY = noisy_set()


# --------------------------------------------------------------------------
# Arithmetic helpers and tables
# --------------------------------------------------------------------------

def test_round_shift_ties_to_even():
    assert [round_shift(value, 1) for value in (1, 3, 5, -1, -3)] == [0, 2, 2, 0, -2]
    assert round_shift(7, 2) == 2
    assert round_shift(5, -3) == 40
    assert saturate(1 << 20, 18) == (1 << 17) - 1
    assert saturate(-(1 << 20), 18) == -(1 << 17)


def test_exp_table():
    table = fit.exp_table()
    assert len(table) == 512
    assert table[0] == 0x8000
    assert all(table[k] >= table[k + 1] for k in range(511))
    assert all(abs(table[k] - 32768 * math.exp(-k / 32)) <= 0.5 for k in range(512))


def test_reciprocal_accuracy():
    for value in list(range(1 << 17, 1 << 18, 37)) + [1, 3, 32, 128, 1024, 65535]:
        mantissa, exponent = reciprocal(value)
        assert abs(mantissa * value * 2.0 ** -(17 + exponent) - 1) < 2.5e-5


# --------------------------------------------------------------------------
# Fit against the floating-point reference
# --------------------------------------------------------------------------

@pytest.mark.parametrize("spot", [
    (3.0, 3.0, 1.3, 1000, 100),
    (3.4, 2.7, 1.5, 1000, 100),
    (2.6, 3.3, 0.7, 20000, 2000),
    (3.2, 3.1, 1.0, 65535 - 20000, 20000),
    (2.9, 2.8, 2.0, 5000, 500),
    (3.1, 3.45, 0.6, 60000, 500),
    (2.55, 2.55, 1.2, 300, 50),
    (3.3, 2.6, 2.5, 30000, 10000),
])
def test_noise_free_spot(spot):
    x, y, width, amplitude, background = spot
    pixels = gaussian_region(*spot)
    start_amplitude, start_background = fit.starting_estimates(pixels)
    result = fit.fit_spot(pixels, start_amplitude, start_background, 20, 0x0140)
    assert result.status == fit.STATUS_CONVERGED
    assert abs(result.x / 256 - x) <= NOISE_FREE_POSITION
    assert abs(result.y / 256 - y) <= NOISE_FREE_POSITION
    assert abs(result.width / 256 - width) <= NOISE_FREE_WIDTH
    assert abs(result.amplitude - amplitude) <= NOISE_FREE_AMPLITUDE * amplitude


def test_noisy_spots_against_float_fit():
    converged = 0
    for pixels in NOISY:
        start_amplitude, start_background = fit.starting_estimates(pixels)
        result = fit.fit_spot(pixels, start_amplitude, start_background, 10, 0x0140)
        assert all(in_range(record.params) for record in result.trace)
        if result.status != fit.STATUS_CONVERGED:
            continue
        converged += 1
        reference = float_fit(pixels, start_amplitude, start_background, 1.25)
        assert abs(result.x / 256 - reference[2]) <= NOISY_POSITION
        assert abs(result.y / 256 - reference[3]) <= NOISY_POSITION
    assert converged >= NOISY_CONVERGED_SHARE * len(NOISY)


def test_bound_against_float():
    for pixels in NOISY[:15]:
        start_amplitude, start_background = fit.starting_estimates(pixels)
        result = fit.fit_spot(pixels, start_amplitude, start_background, 20, 0x0140)
        if result.status != fit.STATUS_CONVERGED:
            continue
        accepted = result.trace[-1].base
        params = [accepted[0], accepted[1], accepted[2] / 256, accepted[3] / 256, accepted[4] / 256]
        bound_x, bound_y = float_bound(pixels, params)
        assert abs(result.crb_x - 256 * bound_x) <= 1.0
        assert abs(result.crb_y - 256 * bound_y) <= 1.0


def test_lanes_do_not_change_result():
    pixels = NOISY[0]
    amplitude, background = fit.starting_estimates(pixels)
    results = [fit.fit_spot(pixels, amplitude, background, 10, 0x0140, lanes) for lanes in (2, 3, 4)]
    assert len({(r.x, r.y, r.width, r.amplitude, r.background, r.status, r.iterations) for r in results}) == 1


# --------------------------------------------------------------------------
# Stopping rule and iteration count
# --------------------------------------------------------------------------

def changes_under_limits(base, updated):
    return fit.has_converged(base, updated)


def solved_records(result):
    return [record for record in result.trace if record.pivots is not None]


def test_stopping_rule_and_count():
    for pixels in NOISY[:20]:
        amplitude, background = fit.starting_estimates(pixels)
        result = fit.fit_spot(pixels, amplitude, background, 10, 0x0140)
        assert result.iterations == len(solved_records(result))
        assert 1 <= result.iterations <= 10

        stops = [changes_under_limits(record.base, record.params)
                 for record in result.trace if record.steps is not None]
        assert not any(stops[:-1])
        if result.status == fit.STATUS_CONVERGED:
            assert stops[-1]
            assert (result.x, result.y, result.width) == result.trace[-1].params[2:]
        else:
            assert result.status == fit.STATUS_CAP and result.iterations == 10


def test_cap_reports_accepted_point():
    case = dict(review_cases()["overshoot"], cap=2)
    result = fit.fit_spot(**case)
    assert result.status == fit.STATUS_CAP
    assert result.iterations == 2
    assert (result.amplitude, result.background, result.x, result.y, result.width) == result.trace[-1].base


def test_cap_zero_taken_as_one():
    pixels = gaussian_region(3.0, 3.0, 1.3, 1000, 100)
    result = fit.fit_spot(pixels, 900, 100, 0, 0x0140)
    assert result.iterations == 1


def test_width_step_blocks_convergence():
    result = fit.fit_spot(**review_cases()["width_only"])
    first = result.trace[0].params
    assert (first[fit.INDEX_X], first[fit.INDEX_Y]) == (fit.CENTRE, fit.CENTRE)
    assert result.iterations > 1
    assert result.status == fit.STATUS_CONVERGED
    assert abs(result.width / 256 - 2.0) <= NOISE_FREE_WIDTH


def test_convergence_limits():
    base = (10000, 1000, 0x0300, 0x0300, 0x0140)
    assert fit.has_converged(base, (10042, 994, 0x0303, 0x02FD, 0x0143))
    assert not fit.has_converged(base, (10000, 1000, 0x0300, 0x0300, 0x0144))
    assert not fit.has_converged(base, (10000, 1000, 0x0304, 0x0300, 0x0140))
    assert not fit.has_converged(base, (10043, 1000, 0x0300, 0x0300, 0x0140))
    assert not fit.has_converged(base, (10000, 1008, 0x0300, 0x0300, 0x0140))


# --------------------------------------------------------------------------
# Review cases
# --------------------------------------------------------------------------

def test_overshoot_rejects_without_repeating_a_pass():
    result = fit.fit_spot(**review_cases()["overshoot"])
    trace = result.trace
    assert trace[1].had_pass and trace[1].accepted is False
    assert trace[1].damping == trace[0].damping - 2
    assert trace[1].words == trace[0].words

    evaluated = [record.params for record in trace if record.steps is not None]
    assert len(set(evaluated)) == len(evaluated)
    assert result.status == fit.STATUS_CONVERGED
    assert result.iterations < 10
    assert abs(result.x / 256 - 2.74) <= NOISE_FREE_POSITION


def test_flat_noise():
    result = fit.fit_spot(**review_cases()["flat_noise"])
    assert all(in_range(record.params) for record in result.trace)
    assert result.status & 0x7 in (fit.STATUS_CONVERGED, fit.STATUS_CAP, fit.STATUS_FAILED)
    assert bin(result.status & 0x7).count("1") == 1


def test_saturated_sums():
    case = review_cases()["saturated_sums"]
    params = (case["amplitude"], case["background"], fit.CENTRE, fit.CENTRE, case["width"])
    matrix, gradient, chi2 = fit.pass_sums(case["pixels"], params, fit.inverse_width(case["width"]))
    limit = (1 << 39) - 1
    assert chi2 == limit
    assert matrix[(fit.INDEX_S, fit.INDEX_S)] == limit
    assert min(gradient) == -(1 << 39)

    result = fit.fit_spot(**case)
    assert all(in_range(record.params) for record in result.trace)
    assert result.status & fit.STATUS_FAILED


def test_edge_spot_stays_in_region():
    result = fit.fit_spot(**review_cases()["edge_spot"])
    assert all(in_range(record.params) for record in result.trace)
    positions = [(record.params[fit.INDEX_X], record.params[fit.INDEX_Y]) for record in result.trace]
    assert (0, fit.POSITION_MAX) in positions


def test_amplitude_clamped_to_zero():
    result = fit.fit_spot(**review_cases()["amplitude_clamped"])
    assert result.trace[0].params[fit.INDEX_A] == 0
    assert result.status == fit.STATUS_FAILED | fit.STATUS_CRB_INVALID
    assert result.amplitude == 0


def test_failed_pivot_solves_again_without_pass():
    result = fit.fit_spot(**review_cases()["amplitude_zero"])
    trace = result.trace
    assert [record.pivot_failed for record in trace] == [True] * 4
    assert [record.had_pass for record in trace] == [True, False, False, False]
    assert [record.damping for record in trace] == [6, 4, 2, 0]
    assert result.iterations == 4
    assert result.status == fit.STATUS_FAILED | fit.STATUS_CRB_INVALID
    assert (result.crb_x, result.crb_y) == (0xFFFF, 0xFFFF)


def test_failed_pivot_counts_against_cap():
    case = dict(review_cases()["amplitude_zero"], cap=2)
    result = fit.fit_spot(**case)
    assert result.iterations == 2
    assert result.status == fit.STATUS_CAP | fit.STATUS_CRB_INVALID


def test_pivot_floor_and_damping():
    words = {entry: 0 for entry in fit.MATRIX_ENTRIES}
    for p in range(fit.PARAMETERS):
        words[(p, p)] = 16384
    words[(fit.INDEX_X, fit.INDEX_Y)] = 16384
    assert fit.factorise(words, None)[0] is None
    assert fit.factorise(words, 8)[0] is not None

    words[(fit.INDEX_X, fit.INDEX_Y)] = 16380
    assert fit.factorise(words, None)[0] is None
    assert fit.factorise(words, 10)[0] is not None


# --------------------------------------------------------------------------
# Detector
# --------------------------------------------------------------------------

def flat_frame(height, width, level):
    return [[level] * width for _ in range(height)]


def test_bright_bead_gives_one_candidate():
    rows = flat_frame(20, 24, 100)
    for i in range(20):
        for j in range(24):
            rows[i][j] += int(40000 * math.exp(-((i - 10.2) ** 2 + (j - 11.7) ** 2) / (2 * 0.9 ** 2)))
    assert detector.candidates(rows, 24, 0x0200) == [(10, 12)]


def test_equal_maxima_give_one_candidate():
    rows = flat_frame(20, 24, 100)
    rows[10][10] = 8000
    rows[10][11] = 8000
    filtered = detector.filtered_frame(rows, 24)
    assert filtered[10][10] == filtered[10][11] > 0x0200
    assert len(detector.candidates(rows, 24, 0x0200)) == 1


def test_filtered_format():
    rows = flat_frame(7, 8, 65535)
    assert detector.filter_value(rows, 3, 3) == 64
    rows = flat_frame(7, 8, 0)
    for i in range(2, 5):
        for j in range(2, 5):
            rows[i][j] = 65535
    assert detector.filter_value(rows, 3, 3) == 23615


def test_candidate_margins():
    def spots(centres):
        return detector.candidates(spot_frame(12, 16, centres, 20000), 16, 0x0200)

    assert spots([(6, 12)]) == [(6, 12)]
    assert spots([(6, 13)]) == []
    assert spots([(6, 3)]) == [(6, 3)]
    assert spots([(6, 2)]) == []
    assert spots([(3, 8)]) == [(3, 8)]
    assert spots([(2, 8)]) == []
    assert spots([(8, 8)]) == [(8, 8)]
    assert spots([(9, 8)]) == []


# --------------------------------------------------------------------------
# Frame stream and records
# --------------------------------------------------------------------------

def spot_frame(height, width, centres, amplitude=20000):
    rows = flat_frame(height, width, 100)
    for row, column in centres:
        for i in range(height):
            for j in range(width):
                rows[i][j] += int(amplitude * math.exp(-((i - row) ** 2 + (j - column) ** 2) / (2 * 1.2 ** 2)))
    return rows


def test_settings_take_effect_at_next_frame():
    rows = spot_frame(16, 16, [(7.2, 8.4)])
    beats = localizer.config_beats({3: 16})
    beats += localizer.frame_beats(rows)
    beats += localizer.config_beats({1: 3, 2: 0x0200})
    beats += localizer.frame_beats(rows)
    records = localizer.process(beats)
    assert [record.frame for record in records] == [0, 1]
    assert (records[0].cap, records[0].start_width) == (10, 0x0140)
    assert (records[1].cap, records[1].start_width) == (3, 0x0200)


def test_packet_straddling_start_of_frame():
    rows = spot_frame(16, 16, [(7.2, 8.4)])
    packet = localizer.config_beats({1: 4, 2: 0x0180})
    beats = localizer.config_beats({3: 16}) + localizer.frame_beats(rows) + packet[:1]
    beats += localizer.frame_beats(rows)[:1] + packet[1:] + localizer.frame_beats(rows)[1:]
    beats += localizer.frame_beats(rows)
    frames = localizer.split_frames(beats)
    assert [(frame.settings.cap, frame.settings.width) for frame in frames] == [(10, 0x0140), (10, 0x0140), (4, 0x0180)]
    assert [len(frame.rows) for frame in frames] == [16, 16, 16]


def test_line_length_rules():
    beats = localizer.config_beats({3: 9})
    beats.append((0x00020001, 1, 0, 0))
    beats += [(0x00040003, 0, 0, 0)] * 5
    beats.append((0x00060005, 0, 1, 0))
    beats.append((0x00080007, 0, 1, 0))
    frame = localizer.split_frames(beats)[0]
    assert frame.settings.line_length == 8
    assert frame.rows[0] == [1, 2, 3, 4, 3, 4, 3, 4]
    assert frame.rows[1] == [7, 8, 0, 0, 0, 0, 0, 0]

    assert localizer.effective_line_length(2048 & 0x7FF) == 8
    assert localizer.effective_line_length(2047) == 1024


def test_mid_line_start_of_frame_and_early_beats():
    beats = [(0x00010001, 0, 1, 0)]
    beats += localizer.config_beats({3: 8})
    beats.append((0x00020002, 1, 0, 0))
    beats.append((0x00030003, 0, 0, 0))
    beats.append((0x00040004, 1, 1, 0))
    frames = localizer.split_frames(beats)
    assert [frame.number for frame in frames] == [0, 1]
    assert frames[0].rows == [[2, 2, 3, 3, 0, 0, 0, 0]]
    assert frames[1].rows == [[4, 4, 0, 0, 0, 0, 0, 0]]


def test_record_packing_round_trip():
    rows = spot_frame(16, 16, [(7.2, 8.4)])
    records = localizer.process(localizer.config_beats({3: 16}) + localizer.frame_beats(rows))
    assert len(records) == 1
    record = records[0]
    assert (record.origin_row, record.origin_col) == (4, 5)
    fields = localizer.unpack_record(localizer.pack_record(record, tile=2, slot=5, longest_iteration=600))
    assert (fields["tile"], fields["slot"], fields["longest_iteration"]) == (2, 5, 511)
    for name in ("frame", "origin_col", "origin_row", "x", "y", "width", "crb_x", "crb_y",
                 "amplitude", "background", "iterations", "status"):
        assert fields[name] == getattr(record, name)
    assert all(beat < (1 << 64) for beat in localizer.pack_record(record))
