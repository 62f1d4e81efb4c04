#!/usr/bin/env python3
"""Factored spread and gather of the model against the direct per-point sums."""

import argparse
from fractions import Fraction
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pme_model as model  # noqa: E402

SPREAD_SHIFT = 32  # M (1 fraction bit) times three Q2.13 weights, to 8 fraction bits
GATHER_SHIFT = 39  # phi times three Q2.13 weights, to integers

EDGE_FRACTIONS = (0, 1, 32767, 32768, 65535)


def random_packet(rng, index):
    frac = [rng.choice(EDGE_FRACTIONS) if index % 4 == 0 else rng.randrange(1 << 16) for _ in range(3)]
    if index % 2:
        base = [rng.randrange(4) for _ in range(3)]
    else:
        base = [rng.randrange(16) for _ in range(3)]
    multipoles = [rng.randrange(-(1 << 18), 1 << 18) for _ in range(10)]
    return frac, base, multipoles


def swap_orders(pkt):
    theta, base, multipoles = model.decode_packet(pkt)
    theta[0][1], theta[0][2] = theta[0][2], theta[0][1]
    return model.encode_packet(theta, base, multipoles)


# Spread: the factored increment rounds yz to 2^-13 (error 1/2 in its units),
# P_t to 2^-4 and the increment to 2^-8. Carried to the increment's units the
# first costs |theta_x M_t| / 2^20, the second |theta_x| / 2^10 and the last
# 1/2, summed over t; against the rounded direct sum we allow 1/2 more.
def spread_bound(theta_x, multipoles, jx):
    total = Fraction(1, 2)
    for t in range(10):
        weight = abs(theta_x[model.ORDERS[t][0]][jx])
        total += Fraction(weight, 1 << 10) + Fraction(weight * abs(multipoles[t]), 1 << 20)
    return total


def check_spread(packets, inject):
    worst_exact = Fraction(0)
    worst_integer = 0
    worst_ratio = Fraction(0)
    largest_bound = Fraction(0)
    failures = 0
    for pkt in packets:
        grid = model.new_grid()
        model.spread_atom(grid, swap_orders(pkt) if inject else pkt)

        theta, base, multipoles = model.decode_packet(pkt)
        xs, ys, zs = (model.window(value) for value in base)
        for jz in range(model.ORDER):
            for jy in range(model.ORDER):
                for jx in range(model.ORDER):
                    direct = sum(multipoles[t] * theta[0][dx][jx] * theta[1][dy][jy] * theta[2][dz][jz]
                                 for t, (dx, dy, dz) in enumerate(model.ORDERS[:10]))
                    factored = grid[model.grid_index(xs[jx], ys[jy], zs[jz])]
                    rounded = model.wrap(model.rnd(direct, SPREAD_SHIFT), 32)

                    error = abs(Fraction(factored) - Fraction(direct, 1 << SPREAD_SHIFT))
                    bound = spread_bound(theta[0], multipoles, jx)
                    worst_exact = max(worst_exact, error)
                    worst_integer = max(worst_integer, abs(factored - rounded))
                    worst_ratio = max(worst_ratio, error / bound)
                    largest_bound = max(largest_bound, bound)
                    if error > bound or abs(factored - rounded) > bound + Fraction(1, 2):
                        failures += 1
    return failures, worst_exact, worst_integer, worst_ratio, largest_bound


# Gather: per row the factored path rounds s_d and yz to 1/2 of their units
# and the term to 1/2, which costs |S_d| / 2^27 + |yz| / 2^27 + 2^-15 + 1/2
# in units of D_t, summed over the 25 rows; against the rounded direct sum we
# allow 1/2 more.
def gather_reference(potential, pkt):
    theta, base, _ = model.decode_packet(pkt)
    xs, ys, zs = (model.window(value) for value in base)
    direct = [0] * 20
    bound = [Fraction(0)] * 20
    for jz in range(model.ORDER):
        for jy in range(model.ORDER):
            row = [potential[model.grid_index(xs[jx], ys[jy], zs[jz])] for jx in range(model.ORDER)]
            sums = [sum(phi * theta[0][d][jx] for jx, phi in enumerate(row)) for d in range(4)]
            for t, (dx, dy, dz) in enumerate(model.ORDERS):
                weight = theta[1][dy][jy] * theta[2][dz][jz]
                direct[t] += sums[dx] * weight
                bound[t] += Fraction(abs(sums[dx]) + abs(weight), 1 << 27) + Fraction(1, 1 << 15) + Fraction(1, 2)
    return direct, bound


def check_gather(packets, potential, inject):
    worst_exact = Fraction(0)
    worst_integer = 0
    worst_ratio = Fraction(0)
    largest_bound = Fraction(0)
    failures = 0
    for pkt in packets:
        factored = model.gather_atom(potential, swap_orders(pkt) if inject else pkt)
        direct, bounds = gather_reference(potential, pkt)
        for t in range(20):
            rounded = model.wrap(model.rnd(direct[t], GATHER_SHIFT), 32)
            error = abs(Fraction(factored[t]) - Fraction(direct[t], 1 << GATHER_SHIFT))
            worst_exact = max(worst_exact, error)
            worst_integer = max(worst_integer, abs(factored[t] - rounded))
            worst_ratio = max(worst_ratio, error / bounds[t])
            largest_bound = max(largest_bound, bounds[t])
            if error > bounds[t] or abs(factored[t] - rounded) > bounds[t] + Fraction(1, 2):
                failures += 1
    return failures, worst_exact, worst_integer, worst_ratio, largest_bound


def check_tables(rng):
    """A general triangular R must give 6, 20 and 50 non-zero R, T6 and T10 entries."""
    failures = 0
    for _ in range(20):
        box_r = [rng.choice((-1, 1)) * rng.randrange(1 << 22, 1 << 26) for _ in range(6)]
        counts = model.table_counts(model.r_matrix(box_r))
        failures += counts != (6, 20, 50)
    return failures


def check_rows():
    """Every window must split its 25 rows 7, 6, 6, 6 between the engines."""
    failures = 0
    for base_y in range(model.GRID):
        for base_z in range(model.GRID):
            split = sorted(len(model.engine_rows((0, base_y, base_z), engine)) for engine in range(model.ENGINES))
            failures += split != [6, 6, 6, 7]
    return failures


def report(name, result):
    failures, worst_exact, worst_integer, worst_ratio, largest_bound = result
    print(f"{name}: worst {float(worst_exact):.3f} ulp against the exact sum, "
          f"{worst_integer} ulp against the rounded direct sum, "
          f"{float(worst_ratio):.3f} of the bound (largest bound {float(largest_bound):.1f} ulp), "
          f"{failures} over the bound")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--atoms", type=int, default=400, help="random atoms per phase")
    parser.add_argument("--inject", choices=("swap",),
                        help="swap: feed the factored path theta_x of orders 1 and 2 exchanged, which must fail")
    args = parser.parse_args()

    rng = random.Random(2024)
    packets = []
    for index in range(args.atoms):
        frac, base, multipoles = random_packet(rng, index)
        packets.append(model.encode_packet([model.spline(value) for value in frac], base, multipoles))
    potential = [rng.randrange(-(1 << 24) + 1, 1 << 24) for _ in range(model.GRID ** 3)]
    inject = args.inject == "swap"

    failures = report("spread", check_spread(packets, inject))
    failures += report("gather", check_gather(packets, potential, inject))
    table_failures = check_tables(rng)
    print(f"tables: {table_failures} of 20 general R without 6, 20 and 50 non-zero entries")
    failures += table_failures
    row_failures = check_rows()
    print(f"rows: {row_failures} of 256 windows without a 7, 6, 6, 6 split")
    failures += row_failures

    print("factored check failed" if failures else "factored check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
