#!/usr/bin/env python3
# ==========================================================================
# gen_fit_cases.py : fitting tile bench vectors from the model
# ==========================================================================

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import arith  # noqa: E402
from model import fit  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "fit"
RECORD_WORDS = 62
MASK_BITS = 64
DEFAULT_CAP = 10
DEFAULT_WIDTH = 0x0140
SUM_LIMIT = (1 << (fit.SUM_BITS - 1)) - 1


# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

def region(x, y, width, amplitude, background, rng=None):
    pixels = []
    for row in range(fit.REGION):
        for column in range(fit.REGION):
            distance = (column - x) ** 2 + (row - y) ** 2
            value = background + amplitude * math.exp(-distance / (2 * width * width))

            # shot noise as a Gaussian of the Poisson variance
            if rng is not None:
                value += rng.gauss(0.0, math.sqrt(max(value, 1.0)))
            pixels.append(max(0, min(0xFFFF, int(round(value)))))
    return pixels


def random_spot(rng):
    x = 3.0 + rng.uniform(-0.6, 0.6)
    y = 3.0 + rng.uniform(-0.6, 0.6)
    width = rng.uniform(0.8, 2.5)
    amplitude = math.exp(rng.uniform(math.log(200), math.log(40000)))
    background = math.exp(rng.uniform(math.log(50), math.log(5000)))
    return region(x, y, width, amplitude, background, rng)


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

class Case:
    def __init__(self, name, pixels, amplitude=None, background=None, cap=DEFAULT_CAP, width=DEFAULT_WIDTH):
        start_amplitude, start_background = fit.starting_estimates(pixels)
        self.name = name
        self.pixels = pixels
        self.amplitude = start_amplitude if amplitude is None else amplitude
        self.background = start_background if background is None else background
        self.cap = cap
        self.width = width
        self.result = fit.fit_spot(pixels, self.amplitude, self.background, cap, width)

    def pass_mask(self):
        mask = 0
        for index, record in enumerate(self.result.trace):
            if record.had_pass:
                mask |= 1 << index
        if mask >> MASK_BITS:
            raise ValueError(f"{self.name}: trace longer than {MASK_BITS} records")
        return mask

    # records whose width change is at or over 1/64 pixel
    def width_mask(self):
        mask = 0
        for index, record in enumerate(self.result.trace):
            if record.steps is not None and width_moved(record):
                mask |= 1 << index
        return mask

    def words(self):
        result = self.result
        mask = self.pass_mask()
        width_mask = self.width_mask()
        words = [
            (self.width << 16) | (self.cap & 0x3F),
            self.amplitude,
            self.background,
            (len(result.trace) << 16) | (result.status << 8) | result.iterations,
            mask & 0xFFFFFFFF,
            mask >> 32,
            (result.y << 16) | result.x,
            (result.crb_x << 16) | result.width,
            result.crb_y,
            result.amplitude,
            result.background,
            width_mask & 0xFFFFFFFF,
            width_mask >> 32,
        ]
        words += self.pixels
        assert len(words) == RECORD_WORDS
        return words

    def summary(self):
        result = self.result
        passes = bin(self.pass_mask()).count("1")
        return (f"{self.name} cap {self.cap} width 0x{self.width:04x} iterations {result.iterations} "
                f"passes {passes} status 0x{result.status:x}")


def width_moved(record):
    return abs(record.params[fit.INDEX_S] - record.base[fit.INDEX_S]) >= fit.POSITION_STEP_LIMIT


def first_match(name, rng, make, accept, tries=4000):
    for _ in range(tries):
        case = make(rng)
        if accept(case):
            case.name = name
            return case
    raise SystemExit(f"gen_fit_cases: no region found for {name}")


# --------------------------------------------------------------------------
# Review cases
# --------------------------------------------------------------------------

def poor_start(rng):
    spot = region(3.0 + rng.uniform(-1.0, 1.0), 3.0 + rng.uniform(-1.0, 1.0), rng.uniform(0.8, 2.5),
                  rng.uniform(300, 40000), rng.uniform(50, 5000), rng)
    amplitude, background = fit.starting_estimates(spot)
    amplitude = min(fit.PARAMETER_MAX, int(amplitude * rng.choice([0.1, 0.5, 2.0, 8.0])))
    background = min(fit.PARAMETER_MAX, int(background * rng.choice([0.0, 0.5, 2.0])))
    width = rng.choice([0x0080, 0x00A0, 0x0100, 0x0200, 0x0300, 0x0400])
    return Case("", spot, amplitude=amplitude, background=background, width=width)


def first_step_rejected(case):
    trace = case.result.trace
    return (len(trace) > 3 and trace[1].accepted is False and trace[2].accepted is True
            and case.result.status == fit.STATUS_CONVERGED)


def rejected_to_failed(case):
    trace = case.result.trace
    return trace[-1].accepted is False and case.result.status & fit.STATUS_FAILED


# The same ending with a valid bound and iterations to spare, so the bound
# runs its whole schedule after the rejection and the next job must still
# request its later passes.
def rejected_with_bound(case):
    trace = case.result.trace
    return (trace[-1].accepted is False and case.result.status == fit.STATUS_FAILED
            and case.result.iterations + 1 < case.cap)


def flat_noise(rng):
    return Case("", region(3.0, 3.0, 1.0, 0.0, rng.uniform(200, 3000), rng))


def saturating(rng):
    spot = region(3.0, 3.0, rng.uniform(1.5, 2.5), 200000.0, 0.0)
    return Case("", spot, amplitude=fit.PARAMETER_MAX, background=0)


def sums_saturate(case):
    params = (case.amplitude, case.background, fit.CENTRE, fit.CENTRE, case.width)
    matrix, gradient, chi2 = fit.pass_sums(case.pixels, params, fit.inverse_width(case.width))
    values = list(matrix.values()) + gradient + [chi2]
    return any(abs(value) >= SUM_LIMIT for value in values)


def edge_spot(low):
    def make(rng):
        x = rng.uniform(0.2, 0.9) if low else rng.uniform(5.1, 5.8)
        spot = region(x, 3.0 + rng.uniform(-1.0, 1.0), rng.uniform(0.9, 1.6), rng.uniform(2000, 20000),
                      rng.uniform(100, 1000), rng)
        _, background = fit.starting_estimates(spot)
        return Case("", spot, amplitude=max(spot) - background, background=background)
    return make


def x_clamps(limit):
    return lambda case: any(record.params[fit.INDEX_X] == limit for record in case.result.trace)


def amplitude_to_zero(rng):
    flat = region(3.0, 3.0, 1.0, 0.0, rng.uniform(200, 2000), rng)
    return Case("", flat, amplitude=rng.randrange(20, 400), cap=30)


def zero_accepted_and_failed(case):
    trace = case.result.trace
    clamped = any(record.accepted and record.params[fit.INDEX_A] == 0 for record in trace)
    failed = any(record.pivot_failed for record in trace)
    return clamped and failed and case.result.status & fit.STATUS_FAILED


def slow_spot(rng):
    spot = region(3.0 + rng.uniform(-0.5, 0.5), 3.0 + rng.uniform(-0.5, 0.5), rng.uniform(1.8, 2.5),
                  rng.uniform(200, 800), rng.uniform(2000, 5000), rng)
    return Case("", spot, cap=3)


def reached_cap(case):
    return case.result.status & fit.STATUS_CAP and case.result.iterations == 3


def failed_pivot_at_cap(case):
    last = case.result.trace[-1]
    return last.pivot_failed and case.result.status & fit.STATUS_CAP


def capped_amplitude_to_zero(rng):
    flat = region(3.0, 3.0, 1.0, 0.0, rng.uniform(200, 2000), rng)
    return Case("", flat, amplitude=rng.randrange(20, 400), cap=rng.randrange(2, 6))


def width_pivot_after_update(case):
    trace = case.result.trace
    return any(trace[index].had_pass and trace[index].pivot_failed and len(trace[index].pivots) == 4
               and trace[index - 1].had_pass and not trace[index - 1].pivot_failed
               for index in range(1, len(trace)))


# x, y and width move by less than 1/64 pixel while amplitude or background
# still moves past its limit, so the fit must go on
def level_step_only(case):
    trace = case.result.trace
    for record in trace[:-1]:
        if record.steps is None:
            continue
        base, params = record.base, record.params
        still = all(abs(params[p] - base[p]) < fit.POSITION_STEP_LIMIT for p in (fit.INDEX_X, fit.INDEX_Y, fit.INDEX_S))
        if still and not fit.has_converged(base, params):
            return True
    return False


# Amplitude, background, x and y have converged while the width still moves
# by 1/64 pixel or more, so the fit must take one more iteration.
def width_step_only(case):
    for record in case.result.trace:
        if record.steps is None or not width_moved(record):
            continue
        held = tuple(record.base[p] if p == fit.INDEX_S else record.params[p] for p in range(fit.PARAMETERS))
        if fit.has_converged(record.base, held):
            return True
    return False


# A broad, bright spot on a start with a high background drives the
# amplitude and background steps past 22 bits, one each way.
def overshoot_start(rng):
    spot = region(3.0 + rng.uniform(-1.0, 1.0), 3.0 + rng.uniform(-1.0, 1.0), rng.uniform(2.0, 4.0),
                  rng.uniform(20000, 200000), rng.uniform(0, 30000), rng)
    return Case("", spot, amplitude=rng.randrange(0, 400000), background=rng.randrange(30000, 70000),
                cap=rng.randrange(1, 4), width=rng.choice([0x0300, 0x0400]))


def steps_saturate(case):
    high = (1 << (fit.STEP_BITS - 1)) - 1
    steps = [step for record in case.result.trace if record.steps for step in record.steps]
    return high in steps and -high - 1 in steps


# fit of a case with one function of the model replaced
def changed_fit(case, name, replacement):
    original = getattr(fit, name)
    setattr(fit, name, replacement)
    try:
        return fit.fit_spot(case.pixels, case.amplitude, case.background, case.cap, case.width)
    finally:
        setattr(fit, name, original)


# The model's steps with the 22-bit saturation replaced by a wrap
def wrapped_steps(solution, block, normalised, width):
    steps = []
    modulus = 1 << fit.STEP_BITS
    for p in range(fit.PARAMETERS):
        exponent = block + normalised.gradient_exponent - normalised.exponents[p]
        if p == fit.INDEX_A:
            product, exponent = solution[p], exponent + 15
        elif p == fit.INDEX_B:
            product = solution[p]
        else:
            product, exponent = solution[p] * width, exponent + fit.JACOBIAN_GAIN
        step = fit.round_shift(product, -exponent) % modulus
        steps.append(step - modulus if step >= modulus // 2 else step)
    return steps


# With a cap of 1 the saturated steps of step_saturation never reach a
# pass. This case goes on after them, and its result would change if the
# steps wrapped instead.
def overshoot_continued(rng):
    case = overshoot_start(rng)
    return Case("", case.pixels, amplitude=case.amplitude, background=case.background, cap=rng.randrange(2, 11),
                width=case.width)


def saturation_used(case):
    if not steps_saturate(case):
        return False
    return outcome(changed_fit(case, "parameter_steps", wrapped_steps)) != outcome(case.result)


# The reciprocal's correction (2^35 - M y0) >> 17 takes a borrow from the
# low product bits unless all 17 are zero. That happens for a start width of
# 0x00C0, so this copy always borrows, and the case must change with it.
def borrowed_reciprocal(value):
    exponent = value.bit_length() - 1
    mantissa = value >> (exponent - 17) if exponent >= 17 else value << (17 - exponent)
    seed = arith.SEED_TABLE[(mantissa >> 10) & 127]
    correction = (1 << 18) - ((mantissa * seed) >> 17) - 1
    return fit.round_shift(seed * correction, 17), exponent


def borrow_sensitive(case):
    return outcome(changed_fit(case, "reciprocal", borrowed_reciprocal)) != outcome(case.result)


ORIGINAL_NORMALISE = fit.normalise


# The gradient's block exponent follows its largest word, chosen by a
# priority select. In this case B's word is the largest and y's is above
# those of A and x and not below that of s, so the fit must change when the
# select lets both through and their exponents are ORed.
def merged_normalise(matrix, gradient):
    normalised = ORIGINAL_NORMALISE(matrix, gradient)
    magnitudes = [arith.bit_length(gradient[p]) - normalised.exponents[p] if gradient[p] != 0 else None
                  for p in range(fit.PARAMETERS)]
    y, b = magnitudes[fit.INDEX_Y], magnitudes[fit.INDEX_B]
    if y is None or b is None or not b > y:
        return normalised
    if any(magnitudes[p] is not None and magnitudes[p] >= y for p in (fit.INDEX_A, fit.INDEX_X)):
        return normalised
    if magnitudes[fit.INDEX_S] is not None and magnitudes[fit.INDEX_S] > y:
        return normalised
    merged = ((b - fit.GRADIENT_TARGET) | (y - fit.GRADIENT_TARGET)) & 0xFF
    exponent = merged - 0x100 if merged & 0x80 else merged
    scaled = [fit.saturate(fit.round_shift(gradient[p], normalised.exponents[p] + exponent), fit.WORD_BITS)
              for p in range(fit.PARAMETERS)]
    return fit.Normalised(normalised.matrix, scaled, normalised.exponents, exponent)


def merge_sensitive(case):
    return outcome(changed_fit(case, "normalise", merged_normalise)) != outcome(case.result)


def review_cases(rng):
    cases = [
        first_match("dr3_overshoot", rng, poor_start, first_step_rejected),
        first_match("reject_to_failed", rng, poor_start, rejected_to_failed),
        first_match("reject_valid_bound", random.Random(20270), poor_start, rejected_with_bound),
        first_match("dr4_flat_noise", rng, flat_noise, lambda case: True),
        first_match("dr4_saturation", rng, saturating, sums_saturate),
        first_match("dr4_edge_low", rng, edge_spot(True), x_clamps(0)),
        first_match("dr4_edge_high", rng, edge_spot(False), x_clamps(fit.POSITION_MAX)),
    ]

    # Every gradient sum of this fit is 0, and the next job must not carry
    # that over into its own first normalisation.
    exact = Case("exact_start", exact_region(3000, 400, DEFAULT_WIDTH), amplitude=3000, background=400)
    assert exact.result.iterations == 1 and exact.result.status == fit.STATUS_CONVERGED
    cases.append(exact)

    centred = Case("r1_centred_width", region(3.0, 3.0, 2.0, 6000.0, 400.0))
    assert centred.result.iterations > 1
    cases.append(centred)

    cases.append(first_match("r4_failed_pivot", rng, amplitude_to_zero, zero_accepted_and_failed))
    zero_start = Case("r4_zero_amplitude", region(3.0, 3.0, 1.4, 3000.0, 500.0, rng), amplitude=0, cap=20)
    assert zero_start.result.status & fit.STATUS_FAILED
    cases.append(zero_start)

    cases.append(first_match("cap_reached", rng, slow_spot, reached_cap))
    cases.append(first_match("cap_at_failed_pivot", rng, capped_amplitude_to_zero, failed_pivot_at_cap))
    cases.append(Case("cap_one", random_spot(rng), cap=1))
    cases.append(Case("cap_zero", random_spot(rng), cap=0))
    cases.append(Case("width_below_range", region(3.2, 2.9, 0.9, 5000.0, 300.0, rng), width=0x0040))
    cases.append(Case("width_above_range", region(2.8, 3.1, 2.4, 5000.0, 300.0, rng), width=0x0700))
    cases.append(first_match("r1_level_step", rng, lambda source: Case("", random_spot(source)), level_step_only))
    return cases


# --------------------------------------------------------------------------
# MAC rounding
# --------------------------------------------------------------------------

# The solver's MAC subtracts lane products and rounds by 2^11, so an error in
# the low bits of a product shows only in a fit that depends on a word near a
# rounding boundary. These are the model's factorisation and substitution with
# the products of one lane changed. Lane k carries product k of a column or
# row, lane 0 also the fourth product of column and row 4, and the back
# substitution puts the first product of each row and v[4] of row 0 on lane 0.
LANE_ERROR = 16
LANE_TWO_BIT = 4


def column_lane(k):
    return k if k < 3 else 0


def back_lane(i, k):
    position = k - i - 1
    return position if position < 3 else 0


# every lane 0 product off by 16
def lane_zero_error(product, lane):
    return product ^ LANE_ERROR if lane == 0 else product


# bit 2 of every lane 2 product held at 1
def lane_two_error(product, lane):
    return product | LANE_TWO_BIT if lane == 2 else product


def factorise_with_error(words, damping, error):
    upper = [[0] * fit.PARAMETERS for _ in range(fit.PARAMETERS)]
    lower = [[0] * fit.PARAMETERS for _ in range(fit.PARAMETERS)]
    pivots = []
    reciprocals = []
    for j in range(fit.PARAMETERS):
        for i in range(j, fit.PARAMETERS):
            total = words[(j, i)]
            if i == j and damping is not None:
                total += total >> damping
            total <<= fit.L_FRACTION
            for k in range(j):
                total -= error(upper[i][k] * lower[j][k], column_lane(k))
            upper[i][j] = fit.saturate(fit.round_shift(total, fit.L_FRACTION), fit.WORD_BITS)
        pivot = upper[j][j]
        if pivot < fit.PIVOT_FLOOR:
            return None, pivots
        mantissa, exponent = fit.reciprocal(pivot)
        pivots.append(pivot)
        reciprocals.append((mantissa, exponent))
        for i in range(j + 1, fit.PARAMETERS):
            quotient = fit.round_shift(upper[i][j] * mantissa, 17 + exponent - fit.L_FRACTION)
            lower[i][j] = fit.saturate(quotient, fit.WORD_BITS)
    return (lower, pivots, reciprocals), pivots


def substitute_with_error(factors, right_side, error):
    lower, _, reciprocals = factors
    size = fit.PARAMETERS
    forward = [0] * size
    for i in range(size):
        total = right_side[i] << fit.L_FRACTION
        for k in range(i):
            total -= error(lower[i][k] * forward[k], column_lane(k))
        forward[i] = fit.saturate(fit.round_shift(total, fit.L_FRACTION), fit.WORD_BITS)
    products = [(forward[i] * mantissa, 17 + exponent) for i, (mantissa, exponent) in enumerate(reciprocals)]
    magnitudes = [fit.bit_length(product) - shift for product, shift in products if product != 0]
    block = max(magnitudes) - fit.SOLUTION_TARGET if magnitudes else 0
    scaled = [fit.saturate(fit.round_shift(product, shift + block), fit.WORD_BITS) for product, shift in products]
    solution = [0] * size
    for i in reversed(range(size)):
        total = scaled[i] << fit.L_FRACTION
        for k in range(i + 1, size):
            total -= error(lower[k][i] * solution[k], back_lane(i, k))
        solution[i] = fit.saturate(fit.round_shift(total, fit.L_FRACTION), fit.WORD_BITS)
    return solution, block


def outcome(result):
    return (result.x, result.y, result.width, result.amplitude, result.background, result.crb_x, result.crb_y,
            result.iterations, result.status)


def rounding_sensitive(case, error=lane_zero_error):
    original = fit.factorise, fit.substitute
    fit.factorise = lambda words, damping: factorise_with_error(words, damping, error)
    fit.substitute = lambda factors, right_side: substitute_with_error(factors, right_side, error)
    try:
        changed = fit.fit_spot(case.pixels, case.amplitude, case.background, case.cap, case.width)
    finally:
        fit.factorise, fit.substitute = original
    return outcome(changed) != outcome(case.result)


# A bright, realistic spot on a low background and near the region centre,
# so that its region can also be placed in a frame of the top-level bench
# and is detected there at its centre.
def mac_rounding_case():
    def accept(case):
        result = case.result
        centred = abs(result.x - fit.CENTRE) < 90 and abs(result.y - fit.CENTRE) < 90
        return (case.background < 300 and case.amplitude >= 800 and centred
                and result.status & fit.STATUS_CONVERGED and rounding_sensitive(case))
    return first_match("mac_rounding", random.Random(20268), lambda source: Case("", random_spot(source)), accept)


# Lane 2 carries only the third product of a MAC, so few words depend on it.
def mac_lane_two_case():
    def accept(case):
        return case.result.status & fit.STATUS_CONVERGED and rounding_sensitive(case, lane_two_error)
    return first_match("mac_lane_two", random.Random(20269), lambda source: Case("", random_spot(source)), accept)


# --------------------------------------------------------------------------
# Bound cases
# --------------------------------------------------------------------------

def accepted_chi2(case):
    return [record.chi2 for record in case.result.trace if record.accepted][-1]


# One pass from a start whose background is off by a chosen amount, so the
# accepted chi2 of the bound takes every bit length that a valid bound allows.
def bound_cases():
    spot = region(3.0, 3.0, DEFAULT_WIDTH / 256, 3000.0, 400.0)
    amplitude = 3000
    background = 400
    cases = {}
    for step in range(1200):
        offset = int(round(1.02 ** step)) - 1
        for sign in (1, -1):
            start = max(0, min(fit.PARAMETER_MAX, background + sign * offset))
            case = Case("", spot, amplitude=amplitude, background=start, cap=1)
            length = accepted_chi2(case).bit_length()
            if length not in cases and not case.result.status & fit.STATUS_CRB_INVALID:
                case.name = f"bound_chi2_{length}"
                cases[length] = case
    return [cases[length] for length in sorted(cases)]


# The bound's first product is chi2 times the inverse element. A faint spot
# with a small chi2 keeps that product under 22 bits while the bound stays
# large enough to show a loss of its low bits.
def chain_products(case):
    lengths = []
    original = fit.float_multiply

    def recorder(mantissa, exponent, factor):
        lengths.append((mantissa * factor).bit_length())
        return original(mantissa, exponent, factor)

    fit.float_multiply = recorder
    try:
        fit.fit_spot(case.pixels, case.amplitude, case.background, case.cap, case.width)
    finally:
        fit.float_multiply = original
    return lengths


# first product of each bound kept to ten bits
def coarse_bound(case):
    original = fit.float_multiply
    calls = []

    def coarse(mantissa, exponent, factor):
        calls.append(factor)
        if len(calls) in (1, 5):
            product = mantissa * factor
            shift = max(0, product.bit_length() - 10)
            return product >> shift, exponent + shift
        return original(mantissa, exponent, factor)

    fit.float_multiply = coarse
    try:
        result = fit.fit_spot(case.pixels, case.amplitude, case.background, case.cap, case.width)
    finally:
        fit.float_multiply = original
    return result.crb_x, result.crb_y


def faint_spot(rng):
    amplitude = rng.randrange(1, 12)
    width = rng.choice([0x0080, 0x00A0, 0x00C0, 0x0100, 0x0140, 0x0200, 0x0300, 0x0400])
    background = rng.randrange(0, 300)
    spot = region(3.0 + rng.uniform(-0.5, 0.5), 3.0 + rng.uniform(-0.5, 0.5), width / 256, amplitude, background)
    return Case("", spot, amplitude=amplitude, background=background + rng.randrange(1, 6), cap=1, width=width)


def short_chain(length):
    def accept(case):
        lengths = chain_products(case)
        return (len(lengths) == 8 and lengths[0] == length
                and coarse_bound(case) != (case.result.crb_x, case.result.crb_y))
    return accept


def faint_cases(rng):
    return [first_match(f"bound_product_{length}", rng, faint_spot, short_chain(length), tries=20000)
            for length in (18, 19, 20, 21)]


# A region that equals the model at the start point leaves every residual at
# 0, so chi2, the gradient and the steps are 0 and both bounds are 0.
def exact_region(amplitude, background, width):
    inverse = fit.inverse_width(width)
    pixels = []
    for row in range(fit.REGION):
        for column in range(fit.REGION):
            offset_x = fit.round_shift(((column << 8) - fit.CENTRE) * inverse, 12)
            offset_y = fit.round_shift(((row << 8) - fit.CENTRE) * inverse, 12)
            argument = fit.round_shift(offset_x * offset_x + offset_y * offset_y, 14)
            pixels.append(background + fit.round_shift(amplitude * fit.exponential(argument), 15))
    return pixels


def exact_case():
    case = Case("exact_fit", exact_region(3000, 400, DEFAULT_WIDTH), amplitude=3000, background=400)
    assert accepted_chi2(case) == 0 and case.result.crb_x == 0 and case.result.crb_y == 0
    return case


# A faint spot on a bright background gives a bound past the Q8.8 range,
# which saturates without a failed pivot.
def buried_spot(rng):
    width = rng.choice([0x0300, 0x0380, 0x0400])
    background = rng.randrange(30000, 60000)
    spot = region(3.0 + rng.uniform(-0.5, 0.5), 3.0 + rng.uniform(-0.5, 0.5), width / 256, rng.randrange(1, 4),
                  background, rng)
    return Case("", spot, amplitude=1, background=background, cap=1, width=width)


def bound_saturates(case):
    result = case.result
    return result.crb_x == fit.CRB_MAX and result.crb_y == fit.CRB_MAX and not result.status & fit.STATUS_CRB_INVALID


# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

def write(name, description, cases):
    lines = [
        "// " + "=" * 74,
        f"// {name}.hex : {description}",
        "// " + "=" * 74,
        "// Generated by tests/gen_fit_cases.py from model/fit.py. Do not edit.",
        f"{len(cases):08x}",
    ]
    for number, case in enumerate(cases):
        lines.append(f"// case {number} {case.summary()}")
        words = case.words()
        for start in range(0, RECORD_WORDS, 10):
            lines.append(" ".join(f"{word:08x}" for word in words[start:start + 10]))
    (OUTPUT / f"{name}.hex").write_text("\n".join(lines) + "\n")


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)

    rng = random.Random(20261)
    workload = [Case(f"spot_{number}", random_spot(rng)) for number in range(32)]
    write("workload", "realistic spots for the fitting tile", workload)

    rng = random.Random(20262)
    review = review_cases(rng)
    review.append(first_match("step_saturation", random.Random(20266), overshoot_start, steps_saturate, tries=20000))
    review.append(first_match("saturated_steps", random.Random(20271), overshoot_continued, saturation_used,
                              tries=20000))
    review.append(mac_rounding_case())
    review.append(mac_lane_two_case())
    review.append(first_match("reciprocal_borrow", random.Random(20272),
                              lambda source: Case("", random_spot(source), width=0x00C0), borrow_sensitive))
    review.append(first_match("gradient_order", random.Random(20273), poor_start, merge_sensitive))
    review.append(first_match("r1_width_step", random.Random(20274), lambda source: Case("", random_spot(source)),
                              width_step_only))
    write("review", "review cases for the fitting tile", review)

    rng = random.Random(20264)
    limits = [exact_case(), first_match("bound_saturated", rng, buried_spot, bound_saturates)]
    write("bound", "Cramer-Rao bound over the range of chi2", bound_cases() + faint_cases(rng) + limits)

    # The same fit once for each delay of the fetch handshake.
    rng = random.Random(20265)
    pivot = first_match("width_pivot", rng, poor_start, width_pivot_after_update, tries=20000)
    write("delays", "one fit under every fetch delay", [pivot] * 14)

    rng = random.Random(20263)
    stress = [Case(f"spot_{number}", random_spot(rng)) for number in range(14)]
    stress.insert(3, first_match("failed_pivot", rng, amplitude_to_zero, zero_accepted_and_failed))
    stress.insert(9, Case("cap_one", random_spot(rng), cap=1))
    write("stress", "spots for the stall and reset runs", stress)
    return 0


if __name__ == "__main__":
    sys.exit(main())
