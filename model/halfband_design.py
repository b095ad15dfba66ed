#!/usr/bin/env python3
# ============================================================================
# halfband_design.py : designs and quantises the three half-band filters
# ============================================================================

import os
import sys

# The design's least-squares loop would otherwise take every core of a shared machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddc_model as model  # noqa: E402

# taps, stopband edge (of the stage's input rate)
STAGES = ((7, 0.45), (11, 0.40), (35, 0.30))
GRID_POINTS = 2000
ITERATIONS = 3000
SCALE = 32768


def design(taps, stopband_edge):
    """Lawson minimax of the odd taps of a half-band filter.

    The centre tap is 0.5, so the stopband target for the sum over the odd
    taps is -0.5 on [stopband_edge, 0.5] (cycles per sample).
    """
    unknowns = (taps + 1) // 4
    grid = np.linspace(stopband_edge, 0.5, GRID_POINTS)
    basis = 2 * np.cos(2 * np.pi * np.outer(grid, 2 * np.arange(1, unknowns + 1) - 1))
    target = -0.5 * np.ones_like(grid)
    weights = np.ones_like(grid) / len(grid)
    for _ in range(ITERATIONS):
        root = np.sqrt(weights)
        odd = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        error = np.abs(basis @ odd - target)
        weights = weights * error
        weights /= weights.sum()

    centre = (taps - 1) // 2
    response = np.zeros(taps)
    response[centre] = 0.5
    for k, value in enumerate(odd):
        response[centre - (2 * k + 1)] = value
        response[centre + (2 * k + 1)] = value
    return response


def quantise(response):
    # centre fixed at one half; the sum error goes onto the taps beside it
    centre = (len(response) - 1) // 2
    quantised = np.round(response * SCALE).astype(np.int64)
    quantised[centre] = SCALE // 2
    error = SCALE - int(quantised.sum())
    quantised[centre - 1] += error // 2
    quantised[centre + 1] += error // 2
    return tuple(int(v) for v in quantised)


def stopband_attenuation(coefficients, stopband_edge, points=20001):
    grid = np.linspace(stopband_edge, 0.5, points)
    taps = np.asarray(coefficients, dtype=float) / SCALE
    response = np.exp(-2j * np.pi * np.outer(grid, np.arange(len(taps)))) @ taps
    return -20 * np.log10(np.abs(response).max())


def main():
    tables = (model.H1, model.H2, model.H3)
    failed = False
    for (taps, edge), table in zip(STAGES, tables):
        coefficients = quantise(design(taps, edge))
        attenuation = stopband_attenuation(coefficients, edge)
        match = coefficients == table
        failed |= not match or sum(coefficients) != SCALE
        print(f"{taps:2d} taps  stopband {edge:.2f} to 0.50  {attenuation:5.1f} dB  "
              f"{'matches the model' if match else 'DIFFERS from the model'}")
        print("   ", list(coefficients))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
