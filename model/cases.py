# ==========================================================================
# cases.py : named fit regions for the review cases
# ==========================================================================

import math

from model.fit import PIXELS, REGION, starting_estimates


def gaussian_region(x, y, width, amplitude, background):
    pixels = []
    for row in range(REGION):
        for column in range(REGION):
            distance = (column - x) ** 2 + (row - y) ** 2
            value = background + amplitude * math.exp(-distance / (2 * width * width))
            pixels.append(max(0, min(0xFFFF, int(round(value)))))
    return pixels


def noise(count, seed, spread):
    """Deterministic integer noise in -spread to +spread from a 32-bit LCG."""
    state = seed & 0xFFFFFFFF
    values = []
    for _ in range(count):
        state = (1664525 * state + 1013904223) & 0xFFFFFFFF
        values.append((state >> 16) % (2 * spread + 1) - spread)
    return values


def job(pixels, amplitude=None, background=None, cap=10, width=0x0140):
    start_amplitude, start_background = starting_estimates(pixels)
    return {
        "pixels": pixels,
        "amplitude": start_amplitude if amplitude is None else amplitude,
        "background": start_background if background is None else background,
        "cap": cap,
        "width": width,
    }


def review_cases():
    """Each case is a job for fit_spot: pixels, amplitude, background, cap, width."""
    cases = {}

    # first step overshoots and is rejected
    cases["overshoot"] = job(gaussian_region(2.74, 2.60, 1.55, 5000, 100), 1068, 594, 10, 0x0080)

    # flat noise, no spot
    flat = [1000 + value for value in noise(PIXELS, 1, 30)]
    cases["flat_noise"] = job(flat, 60, None)

    # every residual and Jacobian term at its limit
    cases["saturated_sums"] = job([0] * PIXELS, (1 << 20) - 1, (1 << 20) - 1, 10, 0x0400)

    # spot off centre, first step runs into the corner clamps
    cases["edge_spot"] = job(gaussian_region(1.50, 4.50, 1.0, 8000, 300), 5000, None)

    # dark dip drives the amplitude to its clamp at 0
    cases["amplitude_clamped"] = job(gaussian_region(3.0, 3.0, 1.2, -1500, 3000), 800, 3000, 20, 0x0140)

    # amplitude 0 from the start
    cases["amplitude_zero"] = job(gaussian_region(3.0, 3.0, 1.2, 2000, 500), 0, 500, 20, 0x0140)

    # centred spot, only the width is wrong at the start
    cases["width_only"] = job(gaussian_region(3.0, 3.0, 2.0, 6000, 400), None, None, 10, 0x0100)

    return cases
