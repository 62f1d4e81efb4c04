#!/usr/bin/env python3
"""Accuracy of the pme_mesh model against a double-precision SPME spread and gather."""

from itertools import permutations
import math
import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pme_model as model  # noqa: E402

K = model.GRID

# Bounds on the relative RMS error. The Q2.13 weights are rounded to 2^-14,
# a few 1e-4 of a typical weight, so the grid and phi must be within 1e-3. A
# gathered derivative carries about the same absolute error as phi while its
# size falls by the wave's gain (about 0.3 a order here), hence the looser
# bounds for G and H. Against the exact waves the order-5 interpolation adds
# its own aliasing, about (m / (K - m))^5 times the derivative gain.
SPREAD_BOUND = 1e-3
GATHER_BOUNDS = {"phi": 1e-3, "E": 2e-3, "G": 4e-3, "H": 1e-2}
WAVE_BOUNDS = {"phi": 1e-3, "E": 2e-3, "G": 6e-3, "H": 3e-2}

GROUPS = (("phi", range(0, 1)), ("E", range(1, 4)), ("G", range(4, 10)), ("H", range(10, 20)))


# Cardinal B-spline by its recursion, independent of the model's table

def cardinal(n, x):
    if n == 2:
        return max(0.0, 1.0 - abs(x - 1.0)) if 0.0 <= x <= 2.0 else 0.0
    return (x * cardinal(n - 1, x) + (n - x) * cardinal(n - 1, x - 1.0)) / (n - 1)


def cardinal_derivative(n, order, x):
    return sum((-1) ** l * math.comb(order, l) * cardinal(n - order, x - l) for l in range(order + 1))


def float_weights(w):
    """theta[o][j] of the points base - 4 + j for the fraction w."""
    return [[cardinal_derivative(model.ORDER, o, w + 4 - j) for j in range(model.ORDER)] for o in range(4)]


# Float frame transform from the same quantized R

def float_r(cfg):
    return np.array(model.r_matrix(cfg.box_r), dtype=float) / 2.0 ** 24


def float_t6(r):
    t6 = np.zeros((6, 6))
    for p, (i, j) in enumerate(model.PAIRS):
        for q, (a, b) in enumerate(model.PAIRS):
            t6[p, q] = r[i, a] * r[j, b] + (r[j, a] * r[i, b] if i != j else 0.0)
    return t6


def float_t10(r):
    t10 = np.zeros((10, 10))
    for s, (a, b, c) in enumerate(model.TRIPLES):
        for k, triple in enumerate(model.TRIPLES):
            t10[s, k] = sum(r[i, a] * r[j, b] * r[l, c] for i, j, l in set(permutations(triple)))
    return t10


def float_u(cfg, position):
    r = float_r(cfg)
    u = r @ (np.array(position, dtype=float) / 2.0 ** 16) - np.array(cfg.origin, dtype=float) / 2.0 ** 16
    return u


def float_spread(cfg, atoms):
    r = float_r(cfg)
    t6 = float_t6(r)
    grid = np.zeros((K, K, K))
    for beat0, beat1 in atoms:
        position, charge, dipole, quadrupole = model.decode_atom(beat0, beat1)
        u = float_u(cfg, position)
        moments = np.concatenate(([charge], r @ np.array(dipole, float), t6 @ np.array(quadrupole, float)))

        base = np.floor(u).astype(int)
        weights = [float_weights(u[d] - base[d]) for d in range(3)]
        points = [model.window(int(base[d]) % K) for d in range(3)]
        for jz in range(model.ORDER):
            for jy in range(model.ORDER):
                for jx in range(model.ORDER):
                    value = sum(moments[t] * weights[0][dx][jx] * weights[1][dy][jy] * weights[2][dz][jz]
                                for t, (dx, dy, dz) in enumerate(model.ORDERS[:10]))
                    grid[points[2][jz], points[1][jy], points[0][jx]] += value
    return grid


def float_gather(cfg, potential, position):
    r = float_r(cfg)
    u = float_u(cfg, position)
    base = np.floor(u).astype(int)
    weights = [float_weights(u[d] - base[d]) for d in range(3)]
    points = [model.window(int(base[d]) % K) for d in range(3)]

    partials = np.zeros(20)
    for jz in range(model.ORDER):
        for jy in range(model.ORDER):
            for jx in range(model.ORDER):
                phi = potential[points[2][jz], points[1][jy], points[0][jx]]
                for t, (dx, dy, dz) in enumerate(model.ORDERS):
                    partials[t] += phi * weights[0][dx][jx] * weights[1][dy][jy] * weights[2][dz][jz]

    return np.concatenate(([partials[0]], r.T @ partials[1:4],
                           float_t6(r).T @ partials[4:10], float_t10(r) @ partials[10:20]))


# Smooth potential of a few plane waves

WAVES = (
    ((1, 0, 0), 2.0 ** 22, 0.3),
    ((0, 1, -1), 2.0 ** 21.5, 1.1),
    ((1, -1, 1), 2.0 ** 21, -0.7),
    ((0, 0, 2), 2.0 ** 20, 2.0),
)


def wave_grid():
    z, y, x = np.meshgrid(np.arange(K), np.arange(K), np.arange(K), indexing="ij")
    grid = np.zeros((K, K, K))
    for m, amplitude, phase in WAVES:
        grid += amplitude * np.cos(2 * math.pi * (m[0] * x + m[1] * y + m[2] * z) / K + phase)
    return np.rint(grid).astype(np.int64)


def wave_derivatives(cfg, position):
    """Cartesian derivatives of the B-spline interpolant of the waves, in t order.

    The interpolant of a wave is the wave shifted by half the spline width and
    scaled by sinc^5 per dimension, up to aliasing terms.
    """
    r = float_r(cfg)
    u = float_u(cfg, position)
    result = np.zeros(20)
    for m, amplitude, phase in WAVES:
        m = np.array(m, dtype=float)
        scale = amplitude * np.prod([np.sinc(value / K) ** model.ORDER for value in m])
        angle = 2 * math.pi * m @ (u - model.ORDER / 2) / K + phase
        wavevector = 2 * math.pi / K * (r.T @ m)
        for t, orders in enumerate(model.ORDERS):
            n = sum(orders)
            gain = np.prod([wavevector[a] ** orders[a] for a in range(3)])
            result[t] += scale * gain * math.cos(angle + n * math.pi / 2)
    return result


# Cases

def random_atoms(rng, box, count):
    atoms = []
    for _ in range(count):
        s = [rng.random() for _ in range(3)]
        position = [round(sum(box[a][i] * s[i] for i in range(3)) * 2 ** 16) for a in range(3)]
        values = [rng.randint(-12000, 12000) for _ in range(10)]
        atoms.append(model.encode_atom(position, values[0], values[1:4], values[4:10]))
    return atoms


def reciprocal_config(box, origin, count):
    inverse = np.linalg.inv(np.array(box))
    box_r = tuple(int(round(K * inverse[i, a] * 2 ** 24))
                  for i, a in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)))
    return model.Config(box_r, tuple(int(round(value * 2 ** 16)) for value in origin), count)


def relative_rms(values, reference):
    values = np.asarray(values, dtype=float)
    reference = np.asarray(reference, dtype=float)
    return math.sqrt(np.sum((values - reference) ** 2) / np.sum(reference ** 2))


def check_box(name, box, origin, seed):
    rng = random.Random(seed)
    cfg = reciprocal_config(box, origin, 8)
    atoms = random_atoms(rng, box, 8)
    potential = wave_grid()
    potential_beats = model.unload([int(value) for value in potential.ravel()])
    grid_beats, result_beats = model.run(cfg, atoms, potential_beats)

    model_grid = np.array(model.load(grid_beats), dtype=float).reshape(K, K, K) / 2.0 ** 8
    spread_error = relative_rms(model_grid, float_spread(cfg, atoms))

    model_results = []
    float_results = []
    exact_results = []
    for index, (beat0, beat1) in enumerate(atoms):
        beats = result_beats[5 * index:5 * index + 5]
        model_results.append([model.field(beats[t >> 2], 32 * (t & 3), 32) for t in range(20)])
        position = model.decode_atom(beat0, beat1)[0]
        float_results.append(float_gather(cfg, potential, position))
        exact_results.append(wave_derivatives(cfg, position))
    model_results = np.array(model_results, dtype=float)
    float_results = np.array(float_results)
    exact_results = np.array(exact_results)

    failures = 0
    print(f"{name}: spread, model against float B-splines  {spread_error:.2e}")
    failures += spread_error > SPREAD_BOUND
    for group, terms in GROUPS:
        terms = list(terms)
        datapath = relative_rms(model_results[:, terms], float_results[:, terms])
        method = relative_rms(model_results[:, terms], exact_results[:, terms])
        print(f"{name}: gather {group:3s} model against float {datapath:.2e}, against plane waves {method:.2e}")
        failures += datapath > GATHER_BOUNDS[group]
        failures += method > WAVE_BOUNDS[group]
    return failures


def main():
    cubic = ((20.0, 0.0, 0.0), (0.0, 20.0, 0.0), (0.0, 0.0, 20.0))
    triclinic = ((31.5, 6.25, -4.75), (0.0, 29.0, 7.5), (0.0, 0.0, 27.25))
    failures = check_box("cubic", cubic, (0.0, 0.0, 0.0), 11)
    failures += check_box("triclinic", triclinic, (0.75, -0.5, 1.25), 12)
    print(f"bounds: spread {SPREAD_BOUND:.0e}, gather {GATHER_BOUNDS}, plane waves {WAVE_BOUNDS}")
    print("accuracy check failed" if failures else "accuracy check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
