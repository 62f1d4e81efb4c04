"""Bit-exact reference model of pme_mesh, in Python integers."""

from collections import namedtuple
from fractions import Fraction
from functools import lru_cache
from itertools import permutations
import math

GRID = 16
ORDER = 5
ENGINES = 4
GRID_BEATS = 1024
RESULT_BEATS = 5
PACKET_BEATS = 5

# Derivative orders (dx, dy, dz) of term t
ORDERS = (
    (0, 0, 0),
    (1, 0, 0), (0, 1, 0), (0, 0, 1),
    (2, 0, 0), (0, 2, 0), (0, 0, 2), (1, 1, 0), (1, 0, 1), (0, 1, 1),
    (3, 0, 0), (0, 3, 0), (0, 0, 3), (2, 1, 0), (2, 0, 1),
    (1, 2, 0), (0, 2, 1), (1, 0, 2), (0, 1, 2), (1, 1, 1),
)


def axes_of(orders):
    """Axis indices of a term in ascending order, e.g. (2, 1, 0) -> (0, 0, 1)."""
    return tuple(axis for axis in range(3) for _ in range(orders[axis]))


PAIRS = tuple(axes_of(ORDERS[t]) for t in range(4, 10))
TRIPLES = tuple(axes_of(ORDERS[t]) for t in range(10, 20))

Config = namedtuple("Config", "box_r origin atom_count")
Config.__doc__ = """box_r: (R00, R01, R02, R11, R12, R22) in Q7.24, origin: (x, y, z) in Q15.16."""


# Rounding and wrapping

def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def wrap(v, bits):
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        v -= 1 << bits
    return v


def field(word, low, bits):
    return wrap(word >> low, bits)


def cross(a, b):
    return wrap(rnd(a * b, 24), 32)


# Frame transform tables

def r_matrix(box_r):
    r00, r01, r02, r11, r12, r22 = (wrap(value, 32) for value in box_r)
    return ((r00, r01, r02), (0, r11, r12), (0, 0, r22))


def _t6_entry(r, pair_in, pair_out, product):
    i, j = pair_in
    a, b = pair_out
    value = product(r[i][a], r[j][b])
    if i != j:
        value += product(r[j][a], r[i][b])
    return value


def _t10_entry(r, triple_out, triple_in, product):
    a, b, c = triple_out
    value = 0
    for i, j, k in set(permutations(triple_in)):
        value += product(product(r[i][a], r[j][b]), r[k][c])
    return value


def _structure():
    mask = ((1, 1, 1), (0, 1, 1), (0, 0, 1))
    both = lambda x, y: x & y
    t6 = [[_t6_entry(mask, p, q, both) > 0 for q in PAIRS] for p in PAIRS]
    t10 = [[_t10_entry(mask, a, s, both) > 0 for s in TRIPLES] for a in TRIPLES]
    return t6, t10


T6_MASK, T10_MASK = _structure()
# Through a triangular R the pairs (0, 2) and (1, 1) never feed each other, and
# five pairs of triples are alike, so T6 has 20 structural non-zeros and T10 50.
assert sum(map(sum, T6_MASK)) == 20
assert sum(map(sum, T10_MASK)) == 50


@lru_cache(maxsize=16)
def form_tables(r):
    """T6[(ij)][(ab)] and T10[(abc)][(ijk)], pair and triple indices in the order of t."""
    t6 = tuple(tuple(wrap(_t6_entry(r, p, q, cross), 32) for q in PAIRS) for p in PAIRS)
    t10 = tuple(tuple(wrap(_t10_entry(r, a, s, cross), 32) for s in TRIPLES) for a in TRIPLES)

    for table, mask in ((t6, T6_MASK), (t10, T10_MASK)):
        for row, row_mask in zip(table, mask):
            assert all(value == 0 for value, used in zip(row, row_mask) if not used)
    return t6, t10


def table_counts(r):
    """Non-zero entries of R, T6 and T10, 6, 20 and 50 for a general triangular R."""
    t6, t10 = form_tables(r)
    count = sum(1 for row in r for value in row if value)
    count6 = sum(1 for row in t6 for value in row if value)
    count10 = sum(1 for row in t10 for value in row if value)
    return count, count6, count10


# Atom input and record

def encode_atom(position, charge, dipole, quadrupole):
    """Two 128-bit atom beats from Q15.16 positions and 16-bit multipoles."""
    beat0 = 0
    for axis in range(3):
        beat0 |= (position[axis] & 0xFFFFFFFF) << (32 * axis)
    beat0 |= (charge & 0xFFFF) << 96
    beat0 |= (dipole[0] & 0xFFFF) << 112
    beat1 = (dipole[1] & 0xFFFF) | (dipole[2] & 0xFFFF) << 16
    for index in range(6):
        beat1 |= (quadrupole[index] & 0xFFFF) << (32 + 16 * index)
    return beat0, beat1


def decode_atom(beat0, beat1):
    position = [field(beat0, 32 * axis, 32) for axis in range(3)]
    charge = field(beat0, 96, 16)
    dipole = [field(beat0, 112, 16), field(beat1, 0, 16), field(beat1, 16, 16)]
    quadrupole = [field(beat1, 32 + 16 * index, 16) for index in range(6)]
    return position, charge, dipole, quadrupole


def transform_atom(cfg, beat0, beat1):
    """256-bit atom store record of one atom."""
    r = r_matrix(cfg.box_r)
    t6, _ = form_tables(r)
    position, charge, dipole, quadrupole = decode_atom(beat0, beat1)

    u = []
    for i in range(3):
        total = sum(r[i][a] * position[a] for a in range(3))
        u.append(wrap(rnd(total, 24) - wrap(cfg.origin[i], 32), 32))

    multipoles = [2 * charge]
    for i in range(3):
        total = sum(r[i][a] * dipole[a] for a in range(3))
        multipoles.append(wrap(rnd(total, 23), 19))
    for p in range(6):
        total = sum(t6[p][q] * quadrupole[q] for q in range(6))
        multipoles.append(wrap(rnd(total, 23), 19))

    record = 0
    for axis in range(3):
        record |= (u[axis] & 0xFFFFF) << (20 * axis)
    for t in range(10):
        record |= (multipoles[t] & 0x7FFFF) << (60 + 19 * t)
    return record


def decode_record(record):
    frac = [(record >> (20 * axis)) & 0xFFFF for axis in range(3)]
    base = [(record >> (20 * axis + 16)) & 0xF for axis in range(3)]
    multipoles = [field(record, 60 + 19 * t, 19) for t in range(10)]
    return frac, base, multipoles


def store_location(index):
    """(macro, word) of an atom's record."""
    return index & 1, index >> 1


# Spline unit

# c[j][o][k] as fractions of 24
_SPLINE_24THS = (
    ((1, -4, 6, -4, 1), (-4, 12, -12, 4), (12, -24, 12), (-24, 24)),
    ((11, -12, -6, 12, -4), (-12, -12, 36, -16), (-12, 72, -48), (72, -96)),
    ((11, 12, -6, -12, 6), (12, -12, -36, 24), (-12, -72, 72), (-72, 144)),
    ((1, 4, 6, 4, -4), (4, 12, 12, -16), (12, 24, -48), (24, -96)),
    ((0, 0, 0, 0, 1), (0, 0, 0, 4), (0, 0, 12), (0, 24)),
)

SPLINE_C = tuple(
    tuple(tuple(Fraction(n, 24) for n in poly) for poly in point)
    for point in _SPLINE_24THS
)

SPLINE_A = tuple(
    tuple(tuple(math.floor(c * 65536 + Fraction(1, 2)) for c in poly) for poly in point)
    for point in SPLINE_C
)


def spline(frac):
    """theta[o][j], Q2.13, for the 16-bit fraction of one dimension."""
    powers = [1 << 16, frac]
    for _ in range(2, 5):
        powers.append(rnd(powers[-1] * frac, 16))

    theta = [[0] * ORDER for _ in range(4)]
    for j in range(ORDER):
        for o in range(4):
            total = sum(a * w for a, w in zip(SPLINE_A[j][o], powers))
            theta[o][j] = wrap(rnd(total, 19), 16)
    return theta


# Packet

def packet(record):
    """1280-bit packet of one atom."""
    frac, base, multipoles = decode_record(record)
    return encode_packet([spline(value) for value in frac], base, multipoles)


def encode_packet(theta, base, multipoles):
    """1280-bit packet from theta[d][o][j], base[d] and M_t."""
    value = 0
    for d in range(3):
        for o in range(4):
            for j in range(ORDER):
                value |= (theta[d][o][j] & 0xFFFF) << (16 * (20 * d + 5 * o + j))
        value |= (base[d] & 0xF) << (960 + 4 * d)
    for t in range(10):
        value |= (multipoles[t] & 0x7FFFF) << (972 + 19 * t)
    return value


def packet_beats(value):
    return [(value >> (256 * beat)) & ((1 << 256) - 1) for beat in range(PACKET_BEATS)]


def decode_packet(value):
    """theta[d][o][j], base[d] and M_t of a packet."""
    theta = [[[field(value, 16 * (20 * d + 5 * o + j), 16) for j in range(ORDER)]
              for o in range(4)] for d in range(3)]
    base = [(value >> (960 + 4 * d)) & 0xF for d in range(3)]
    multipoles = [field(value, 972 + 19 * t, 19) for t in range(10)]
    return theta, base, multipoles


# Ownership and addressing

def window(base):
    return [(base - 4 + j) % GRID for j in range(ORDER)]


def owner(y, z):
    return (y + z) % ENGINES


def local_row(y, z):
    return (GRID * z + y) >> 2


def point_location(x, y, z):
    """(engine, bank, address, half) of a grid point."""
    word = x >> 1
    return owner(y, z), word % 4, 2 * local_row(y, z) + (word >> 2), x & 1


def grid_index(x, y, z):
    return (GRID * z + y) * GRID + x


def engine_rows(base, engine):
    """(jy, jz) of the window rows an engine owns, in its walking order."""
    ys = window(base[1])
    zs = window(base[2])
    return [(jy, jz) for jz in range(ORDER) for jy in range(ORDER) if owner(ys[jy], zs[jz]) == engine]


def engine_banks(grid):
    """banks[engine][bank][address] as 64-bit words."""
    banks = [[[0] * 128 for _ in range(4)] for _ in range(ENGINES)]
    for z in range(GRID):
        for y in range(GRID):
            for x in range(GRID):
                engine, bank, address, half = point_location(x, y, z)
                banks[engine][bank][address] |= (grid[grid_index(x, y, z)] & 0xFFFFFFFF) << (32 * half)
    return banks


# Spread

def new_grid():
    return [0] * (GRID ** 3)


def spread_atom(grid, pkt):
    """Add one atom's increments to the full 16^3 grid in place."""
    theta, base, multipoles = decode_packet(pkt)
    theta_x, theta_y, theta_z = theta
    xs, ys, zs = (window(b) for b in base)

    for engine in range(ENGINES):
        for jy, jz in engine_rows(base, engine):
            yz = {}
            for db in range(3):
                for dc in range(3 - db):
                    yz[db, dc] = wrap(rnd(theta_y[db][jy] * theta_z[dc][jz], 13), 16)
            products = [wrap(rnd(multipoles[t] * yz[ORDERS[t][1], ORDERS[t][2]], 10), 24)
                        for t in range(10)]

            row = GRID * (GRID * zs[jz] + ys[jy])
            for jx in range(ORDER):
                total = sum(theta_x[ORDERS[t][0]][jx] * products[t] for t in range(10))
                increment = wrap(rnd(total, 9), 32)
                grid[row + xs[jx]] = wrap(grid[row + xs[jx]] + increment, 32)


# Grid streams

def unload(grid):
    beats = []
    for n in range(GRID_BEATS):
        row = n >> 2
        first = 4 * (n & 3)
        value = 0
        for i in range(4):
            value |= (grid[GRID * row + first + i] & 0xFFFFFFFF) << (32 * i)
        beats.append(value)
    return beats


def load(beats):
    assert len(beats) == GRID_BEATS
    grid = new_grid()
    for n, value in enumerate(beats):
        row = n >> 2
        first = 4 * (n & 3)
        for i in range(4):
            grid[GRID * row + first + i] = field(value, 32 * i, 32)
    return grid


# Gather

def engine_partials(potential, pkt):
    """D_t of each engine for one atom, before the reduction."""
    theta, base, _ = decode_packet(pkt)
    theta_x, theta_y, theta_z = theta
    xs, ys, zs = (window(b) for b in base)

    partials = []
    for engine in range(ENGINES):
        terms = [0] * 20
        for jy, jz in engine_rows(base, engine):
            row = GRID * (GRID * zs[jz] + ys[jy])
            sums = [sum(potential[row + xs[jx]] * theta_x[d][jx] for jx in range(ORDER))
                    for d in range(4)]
            rounded = [wrap(rnd(total, 13), 32) for total in sums]

            for t in range(20):
                dx, dy, dz = ORDERS[t]
                weight = wrap(rnd(theta_y[dy][jy] * theta_z[dz][jz], 13), 16)
                terms[t] = wrap(terms[t] + wrap(rnd(rounded[dx] * weight, 13), 32), 32)
        partials.append(terms)
    return partials


def reduce_partials(partials):
    west = [wrap(a + b, 32) for a, b in zip(partials[0], partials[2])]
    east = [wrap(a + b, 32) for a, b in zip(partials[1], partials[3])]
    return [wrap(a + b, 32) for a, b in zip(west, east)]


def gather_atom(potential, pkt):
    return reduce_partials(engine_partials(potential, pkt))


def back_transform(cfg, partials):
    """The 20 result terms, Cartesian, from the reduced D_t."""
    r = r_matrix(cfg.box_r)
    t6, t10 = form_tables(r)
    d = partials

    result = [d[0]]
    for a in range(3):
        result.append(wrap(rnd(sum(r[i][a] * d[1 + i] for i in range(3)), 24), 32))
    for q in range(6):
        result.append(wrap(rnd(sum(t6[p][q] * d[4 + p] for p in range(6)), 24), 32))
    for s in range(10):
        result.append(wrap(rnd(sum(t10[s][k] * d[10 + k] for k in range(10)), 24), 32))
    return result


def term_beats(terms):
    """Five 128-bit beats of 20 terms, term t in lane t mod 4 of beat t / 4."""
    beats = [0] * RESULT_BEATS
    for t, value in enumerate(terms):
        beats[t >> 2] |= (value & 0xFFFFFFFF) << (32 * (t & 3))
    return beats


def result_beats(cfg, partials):
    return term_beats(back_transform(cfg, partials))


# Whole run

def run(cfg, atoms, potential_beats):
    """(grid_beats, result_beats) of a run from a cleared grid, atoms as (beat0, beat1)."""
    assert len(atoms) == cfg.atom_count
    packets = [packet(transform_atom(cfg, beat0, beat1)) for beat0, beat1 in atoms]

    grid = new_grid()
    for pkt in packets:
        spread_atom(grid, pkt)
    grid_beats = unload(grid)

    potential = load(potential_beats)
    results = []
    for pkt in packets:
        results.extend(result_beats(cfg, gather_atom(potential, pkt)))
    return grid_beats, results
