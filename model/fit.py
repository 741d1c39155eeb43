# ==========================================================================
# fit.py : bit-exact Levenberg-Marquardt Gaussian fit of one spot
# ==========================================================================

import argparse
import decimal
import sys
from dataclasses import dataclass, field

from model.arith import bit_length, isqrt_floor, reciprocal, round_shift, saturate

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

REGION = 7
PIXELS = REGION * REGION
PARAMETERS = 5
INDEX_A, INDEX_B, INDEX_X, INDEX_Y, INDEX_S = range(PARAMETERS)

PARAMETER_MAX = (1 << 20) - 1
POSITION_MAX = 6 << 8
WIDTH_MIN = 0x0080
WIDTH_MAX = 0x0400
CENTRE = 3 << 8

EXP_ENTRIES = 512
EXP_ONE = 1 << 15
EXP_FRACTION = 6
ARGUMENT_LIMIT = EXP_ENTRIES << EXP_FRACTION

INVERSE_WIDTH_FRACTION = 16
OFFSET_FRACTION = 12
JACOBIAN_GAIN = 1
LANE_BITS = 18
SUM_BITS = 40

DIAGONAL_TARGET = 14
GRADIENT_TARGET = 13
SOLUTION_TARGET = 13
L_FRACTION = 11
WORD_BITS = 18
PIVOT_FLOOR = 32

DAMPING_START = 4
DAMPING_WEAKEST = 10
DAMPING_STEP = 2
STEP_BITS = 22
POSITION_STEP_LIMIT = 4
LEVEL_STEP_SHIFT = 8
LEVEL_STEP_OFFSET = 4

RESIDUAL_DEGREES = PIXELS - PARAMETERS
VARIANCE_SCALE = 21
VARIANCE_FACTOR = ((1 << (VARIANCE_SCALE + 1)) + RESIDUAL_DEGREES) // (2 * RESIDUAL_DEGREES)
CRB_MAX = 0xFFFF

STATUS_CONVERGED = 1
STATUS_CAP = 2
STATUS_FAILED = 4
STATUS_CRB_INVALID = 8

# upper triangle in storage order, then the gradient
MATRIX_ENTRIES = [(p, q) for p in range(PARAMETERS) for q in range(p, PARAMETERS)]


# --------------------------------------------------------------------------
# Exponential table
# --------------------------------------------------------------------------

def exp_table():
    context = decimal.Context(prec=40, rounding=decimal.ROUND_HALF_EVEN)
    table = []
    for index in range(EXP_ENTRIES):
        argument = context.divide(decimal.Decimal(-index), decimal.Decimal(32))
        value = context.multiply(context.exp(argument), decimal.Decimal(EXP_ONE))
        table.append(int(value.to_integral_value(rounding=decimal.ROUND_HALF_EVEN)))
    return table


EXP_TABLE = exp_table()


def exponential(argument):
    if argument >= ARGUMENT_LIMIT:
        return 0
    index = argument >> EXP_FRACTION
    fraction = argument & ((1 << EXP_FRACTION) - 1)
    upper = EXP_TABLE[index]
    lower = EXP_TABLE[index + 1] if index + 1 < EXP_ENTRIES else 0
    return upper - round_shift((upper - lower) * fraction, EXP_FRACTION)


def inverse_width(width):
    mantissa, exponent = reciprocal(width)
    return round_shift(mantissa, exponent - 7)


# --------------------------------------------------------------------------
# Pass over the region
# --------------------------------------------------------------------------

def pass_sums(pixels, params, inverse):
    amplitude, background, x, y, _ = params
    limit_high = (1 << (SUM_BITS - 1)) - 1
    limit_low = -(1 << (SUM_BITS - 1))
    matrix = {entry: 0 for entry in MATRIX_ENTRIES}
    gradient = [0] * PARAMETERS
    chi2 = 0

    def accumulate(total, term):
        return max(limit_low, min(limit_high, total + term))

    for row in range(REGION):
        for column in range(REGION):
            pixel = pixels[row * REGION + column]

            # offsets and exponent argument
            offset_x = round_shift(((column << 8) - x) * inverse, 12)
            offset_y = round_shift(((row << 8) - y) * inverse, 12)
            argument = round_shift(offset_x * offset_x + offset_y * offset_y, 14)

            # model and residual
            value = exponential(argument)
            scaled = round_shift(amplitude * value, 15)
            residual = saturate(pixel - background - scaled, LANE_BITS)

            # Jacobian columns A, B, x, y, s
            jacobian = [
                value,
                1,
                saturate(round_shift(scaled * offset_x, OFFSET_FRACTION - JACOBIAN_GAIN), LANE_BITS),
                saturate(round_shift(scaled * offset_y, OFFSET_FRACTION - JACOBIAN_GAIN), LANE_BITS),
                saturate(round_shift(scaled * min(argument, ARGUMENT_LIMIT - 1), 9), LANE_BITS),
            ]

            for p, q in MATRIX_ENTRIES:
                if (p, q) != (INDEX_B, INDEX_B):
                    matrix[(p, q)] = accumulate(matrix[(p, q)], jacobian[p] * jacobian[q])
            for p in range(PARAMETERS):
                gradient[p] = accumulate(gradient[p], residual * jacobian[p])
            chi2 = accumulate(chi2, residual * residual)

    matrix[(INDEX_B, INDEX_B)] = PIXELS
    return matrix, gradient, chi2


# --------------------------------------------------------------------------
# Normalisation
# --------------------------------------------------------------------------

@dataclass
class Normalised:
    matrix: dict
    gradient: list
    exponents: list
    gradient_exponent: int

    def words(self):
        return [self.matrix[entry] for entry in MATRIX_ENTRIES] + list(self.gradient)


def normalise(matrix, gradient):
    exponents = []
    for p in range(PARAMETERS):
        diagonal = matrix[(p, p)]
        if diagonal > 0:
            exponents.append((diagonal.bit_length() - DIAGONAL_TARGET) >> 1)
        else:
            exponents.append(0)

    words = {}
    for p, q in MATRIX_ENTRIES:
        shifted = round_shift(matrix[(p, q)], exponents[p] + exponents[q])
        words[(p, q)] = saturate(shifted, WORD_BITS)

    magnitudes = [bit_length(gradient[p]) - exponents[p] for p in range(PARAMETERS) if gradient[p] != 0]
    gradient_exponent = max(magnitudes) - GRADIENT_TARGET if magnitudes else 0
    scaled = [
        saturate(round_shift(gradient[p], exponents[p] + gradient_exponent), WORD_BITS)
        for p in range(PARAMETERS)
    ]
    return Normalised(words, scaled, exponents, gradient_exponent)


# --------------------------------------------------------------------------
# LDL^T factorisation and solve
# --------------------------------------------------------------------------

def factorise(words, damping):
    """Return (unit lower factor, pivots, reciprocals) or None at a failed pivot."""
    size = PARAMETERS
    upper = [[0] * size for _ in range(size)]
    lower = [[0] * size for _ in range(size)]
    pivots = []
    reciprocals = []

    def entry(i, j):
        value = words[(min(i, j), max(i, j))]
        if i == j and damping is not None:
            value += value >> damping
        return value

    for j in range(size):
        for i in range(j, size):
            total = entry(i, j) << L_FRACTION
            for k in range(j):
                total -= upper[i][k] * lower[j][k]
            upper[i][j] = saturate(round_shift(total, L_FRACTION), WORD_BITS)

        pivot = upper[j][j]
        if pivot < PIVOT_FLOOR:
            return None, pivots
        mantissa, exponent = reciprocal(pivot)
        pivots.append(pivot)
        reciprocals.append((mantissa, exponent))

        for i in range(j + 1, size):
            quotient = round_shift(upper[i][j] * mantissa, 17 + exponent - L_FRACTION)
            lower[i][j] = saturate(quotient, WORD_BITS)

    return (lower, pivots, reciprocals), pivots


def substitute(factors, right_side):
    """Solve (L D L^T) v = right_side; return (v words, block exponent)."""
    lower, _, reciprocals = factors
    size = PARAMETERS

    # forward substitution
    forward = [0] * size
    for i in range(size):
        total = right_side[i] << L_FRACTION
        for k in range(i):
            total -= lower[i][k] * forward[k]
        forward[i] = saturate(round_shift(total, L_FRACTION), WORD_BITS)

    # diagonal, one block exponent
    products = []
    magnitudes = []
    for i in range(size):
        mantissa, exponent = reciprocals[i]
        product = forward[i] * mantissa
        products.append((product, 17 + exponent))
        if product != 0:
            magnitudes.append(bit_length(product) - 17 - exponent)
    block = max(magnitudes) - SOLUTION_TARGET if magnitudes else 0
    scaled = [saturate(round_shift(product, shift + block), WORD_BITS) for product, shift in products]

    # back substitution
    solution = [0] * size
    for i in reversed(range(size)):
        total = scaled[i] << L_FRACTION
        for k in range(i + 1, size):
            total -= lower[k][i] * solution[k]
        solution[i] = saturate(round_shift(total, L_FRACTION), WORD_BITS)

    return solution, block


# --------------------------------------------------------------------------
# Update, stopping rule and bound
# --------------------------------------------------------------------------

def parameter_steps(solution, block, normalised, width):
    steps = []
    for p in range(PARAMETERS):
        exponent = block + normalised.gradient_exponent - normalised.exponents[p]
        if p == INDEX_A:
            product, exponent = solution[p], exponent + 15
        elif p == INDEX_B:
            product = solution[p]
        else:
            product, exponent = solution[p] * width, exponent + JACOBIAN_GAIN
        steps.append(saturate(round_shift(product, -exponent), STEP_BITS))
    return steps


def apply_steps(base, steps):
    amplitude, background, x, y, width = base
    return (
        max(0, min(PARAMETER_MAX, amplitude + steps[INDEX_A])),
        max(0, min(PARAMETER_MAX, background + steps[INDEX_B])),
        max(0, min(POSITION_MAX, x + steps[INDEX_X])),
        max(0, min(POSITION_MAX, y + steps[INDEX_Y])),
        max(WIDTH_MIN, min(WIDTH_MAX, width + steps[INDEX_S])),
    )


def has_converged(base, updated):
    for p in (INDEX_X, INDEX_Y, INDEX_S):
        if abs(updated[p] - base[p]) >= POSITION_STEP_LIMIT:
            return False
    for p in (INDEX_A, INDEX_B):
        limit = (base[p] >> LEVEL_STEP_SHIFT) + LEVEL_STEP_OFFSET
        if abs(updated[p] - base[p]) >= limit:
            return False
    return True


def float_multiply(mantissa, exponent, factor):
    product = mantissa * factor
    shift = max(0, product.bit_length() - WORD_BITS)
    return product >> shift, exponent + shift


def bound(normalised, chi2, width):
    """Return (crb_x, crb_y, invalid) from the undamped accepted copy."""
    factors, _ = factorise(normalised.matrix, None)
    if factors is None:
        return CRB_MAX, CRB_MAX, True

    chi2_shift = max(0, chi2.bit_length() - WORD_BITS)
    chi2_mantissa = chi2 >> chi2_shift

    results = []
    for p in (INDEX_X, INDEX_Y):
        unit = [0] * PARAMETERS
        unit[p] = 1 << (SOLUTION_TARGET - 1)
        solution, block = substitute(factors, unit)
        inverse = solution[p]
        if inverse <= 0 or chi2_mantissa == 0:
            results.append(0)
            continue

        mantissa, exponent = float_multiply(chi2_mantissa, chi2_shift, inverse)
        mantissa, exponent = float_multiply(mantissa, exponent, width)
        mantissa, exponent = float_multiply(mantissa, exponent, width)
        mantissa, exponent = float_multiply(mantissa, exponent, VARIANCE_FACTOR)
        exponent += block - (SOLUTION_TARGET - 1) - 2 * normalised.exponents[p]
        exponent += 2 * JACOBIAN_GAIN - VARIANCE_SCALE

        square = mantissa << exponent if exponent >= 0 else mantissa >> -exponent
        results.append(min(CRB_MAX, isqrt_floor(square)))

    return results[0], results[1], False


# --------------------------------------------------------------------------
# Fit
# --------------------------------------------------------------------------

@dataclass
class Iteration:
    had_pass: bool
    damping: int
    accepted: object
    pivot_failed: bool
    params: tuple
    base: tuple = None
    chi2: object = None
    words: list = None
    exponents: list = None
    gradient_exponent: int = None
    pivots: list = None
    solution: list = None
    solution_exponent: int = None
    steps: list = None


@dataclass
class FitResult:
    x: int
    y: int
    width: int
    amplitude: int
    background: int
    crb_x: int
    crb_y: int
    iterations: int
    status: int
    trace: list = field(default_factory=list)


def starting_estimates(pixels):
    border = sum(pixels[row * REGION + column] for row in range(REGION) for column in range(REGION)
                 if row in (0, REGION - 1) or column in (0, REGION - 1))
    background = (border * 2731) >> 16
    amplitude = max(pixels[PIXELS // 2] - background, 0)
    return amplitude, background


def fit_spot(pixels, amplitude, background, cap, width, lanes=3):
    if len(pixels) != PIXELS:
        raise ValueError("a region holds 49 pixels")
    if lanes not in (2, 3, 4):
        raise ValueError("lanes must be 2, 3 or 4")
    pixels = [int(value) & 0xFFFF for value in pixels]
    cap = max(1, int(cap) & 0x3F)
    width = max(WIDTH_MIN, min(WIDTH_MAX, int(width) & 0xFFFF))

    params = (int(amplitude) & PARAMETER_MAX, int(background) & PARAMETER_MAX, CENTRE, CENTRE, width)
    inverse = inverse_width(width)
    damping = DAMPING_START
    accepted_params = None
    accepted_copy = None
    accepted_chi2 = None
    needs_pass = True
    iterations = 0
    status = 0
    reported = None
    trace = []

    while True:
        record = Iteration(needs_pass, damping, None, False, params)

        # pass and step decision
        if needs_pass:
            matrix, gradient, chi2 = pass_sums(pixels, params, inverse)
            record.chi2 = chi2
            if accepted_copy is None or chi2 < accepted_chi2:
                record.accepted = True
                accepted_params = params
                accepted_copy = normalise(matrix, gradient)
                accepted_chi2 = chi2
                damping = min(DAMPING_WEAKEST, damping + DAMPING_STEP)
            else:
                record.accepted = False
                params = accepted_params
                inverse = inverse_width(params[INDEX_S])
                if damping == 0:
                    record.params = params
                    record.base = params
                    trace.append(record)
                    status = STATUS_FAILED
                    break
                damping -= DAMPING_STEP

        record.damping = damping
        record.base = accepted_params
        record.words = accepted_copy.words()
        record.exponents = list(accepted_copy.exponents)
        record.gradient_exponent = accepted_copy.gradient_exponent

        # solve from the accepted copy
        iterations += 1
        factors, pivots = factorise(accepted_copy.matrix, damping)
        record.pivots = list(pivots)
        if factors is None:
            record.pivot_failed = True
            record.params = accepted_params
            params = accepted_params
            trace.append(record)
            if damping == 0:
                status = STATUS_FAILED
                break
            damping -= DAMPING_STEP
            needs_pass = False
            if iterations >= cap:
                status = STATUS_CAP
                break
            continue

        solution, block = substitute(factors, accepted_copy.gradient)
        steps = parameter_steps(solution, block, accepted_copy, accepted_params[INDEX_S])
        params = apply_steps(accepted_params, steps)
        inverse = inverse_width(params[INDEX_S])
        record.solution = solution
        record.solution_exponent = block
        record.steps = steps
        record.params = params
        trace.append(record)
        needs_pass = True

        if has_converged(accepted_params, params):
            status = STATUS_CONVERGED
            reported = params
            break
        if iterations >= cap:
            status = STATUS_CAP
            break

    if reported is None:
        reported = accepted_params
    crb_x, crb_y, invalid = bound(accepted_copy, accepted_chi2, accepted_params[INDEX_S])
    if invalid:
        status |= STATUS_CRB_INVALID

    return FitResult(
        x=reported[INDEX_X],
        y=reported[INDEX_Y],
        width=reported[INDEX_S],
        amplitude=reported[INDEX_A],
        background=reported[INDEX_B],
        crb_x=crb_x,
        crb_y=crb_y,
        iterations=iterations,
        status=status,
        trace=trace,
    )


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def format_trace(result):
    lines = []
    for number, record in enumerate(result.trace, 1):
        accepted = {True: "accept", False: "reject", None: "-"}[record.accepted]
        amplitude, background, x, y, width = record.params
        lines.append(
            f"{number:3d} pass={int(record.had_pass)} k={record.damping:2d} {accepted:6s} "
            f"pivot_failed={int(record.pivot_failed)} chi2={record.chi2} "
            f"A={amplitude} B={background} x=0x{x:04x} y=0x{y:04x} s=0x{width:04x}"
        )
        lines.append(f"    exponents={record.exponents} gradient_exponent={record.gradient_exponent}")
        lines.append(f"    words={record.words}")
        if record.pivots is not None:
            lines.append(f"    pivots={record.pivots}")
        if record.solution is not None:
            lines.append(
                f"    solution={record.solution} block={record.solution_exponent} steps={record.steps}"
            )
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.fit", description="Fit one 7x7 region.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--pixels", help="49 pixel values in raster order, comma or space separated")
    source.add_argument("--synthetic", nargs=5, type=float, metavar=("X", "Y", "WIDTH", "AMPLITUDE", "BACKGROUND"),
                        help="noise-free spot in region coordinates")
    parser.add_argument("--amplitude", type=lambda text: int(text, 0), help="starting amplitude, counts")
    parser.add_argument("--background", type=lambda text: int(text, 0), help="starting background, counts")
    parser.add_argument("--cap", type=int, default=10)
    parser.add_argument("--width", type=lambda text: int(text, 0), default=0x0140, help="starting width, Q8.8")
    parser.add_argument("--lanes", type=int, default=3)
    arguments = parser.parse_args(argv)

    if arguments.pixels is not None:
        pixels = [int(item, 0) for item in arguments.pixels.replace(",", " ").split()]
    else:
        from model.cases import gaussian_region
        pixels = gaussian_region(*arguments.synthetic)

    start_amplitude, start_background = starting_estimates(pixels)
    if arguments.amplitude is not None:
        start_amplitude = arguments.amplitude
    if arguments.background is not None:
        start_background = arguments.background

    result = fit_spot(pixels, start_amplitude, start_background, arguments.cap, arguments.width, arguments.lanes)
    print(f"start     A={start_amplitude} B={start_background} width=0x{arguments.width:04x} cap={arguments.cap}")
    print(format_trace(result))
    print(
        f"result    x=0x{result.x:04x} ({result.x / 256:.4f}) y=0x{result.y:04x} ({result.y / 256:.4f}) "
        f"width=0x{result.width:04x} ({result.width / 256:.4f}) A={result.amplitude} B={result.background}"
    )
    print(
        f"          crb_x=0x{result.crb_x:04x} crb_y=0x{result.crb_y:04x} "
        f"iterations={result.iterations} status=0x{result.status:x}"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
