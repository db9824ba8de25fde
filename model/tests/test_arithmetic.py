# Arithmetic and rotation

import cmath
import math
import random

from model.csic_model import (AMPLITUDE, COSINE, TAN_1, TAN_3, Config, beam_phase,
                              projection, rnd, rotate, sat, usat)


def half_up(x):
    return math.floor(x + 0.5)


def test_rounding_is_half_up():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(6, 2) == 2
    assert rnd((1 << 20) - 1, 20) == 1


def test_saturation():
    assert sat(1 << 30, 24) == (1 << 23) - 1
    assert sat(-(1 << 30), 24) == -(1 << 23)
    assert sat(-5, 24) == -5
    assert usat(1 << 40, 32) == (1 << 32) - 1
    assert usat(7, 32) == 7


def test_constants_match_their_definitions():
    assert COSINE == [half_up(2 ** 14 * math.cos(k * math.pi / 8)) for k in range(5)]
    assert AMPLITUDE == [half_up(2 ** 16 * 2 ** (-k / 4)) for k in range(4)]
    assert TAN_1 == half_up(2 ** 16 * math.tan(math.pi / 16))
    assert TAN_3 == half_up(2 ** 16 * math.tan(3 * math.pi / 16))


def sample_values(count, seed):
    rng = random.Random(seed)
    edges = [-32768, -32767, -1, 0, 1, 32767]
    values = [(a, b) for a in edges for b in edges]
    values += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count)]
    return values


def test_quarter_turns_are_exact():
    for xi, xq in sample_values(200, 1):
        assert rotate(xi, xq, 0) == (xi, xq)
        assert rotate(xi, xq, 4) == (xq, -xi)
        assert rotate(xi, xq, 8) == (-xi, -xq)
        assert rotate(xi, xq, 12) == (-xq, xi)


def test_rotation_against_complex_arithmetic():
    # Two products, each within half an LSB of rounding plus at most one LSB of constant error
    worst = 0.0
    for xi, xq in sample_values(500, 2):
        for phi in range(16):
            exact = complex(xi, xq) * cmath.exp(-2j * math.pi * phi / 16)
            ri, rq = rotate(xi, xq, phi)
            worst = max(worst, abs(ri - exact.real), abs(rq - exact.imag))
            assert -(1 << 16) <= ri < (1 << 16)
            assert -(1 << 16) <= rq < (1 << 16)
    print(f"worst rotation error {worst:.3f} LSB")
    assert worst <= 3.0


def test_projection_against_complex_arithmetic():
    cfg = Config.from_fields(4, 1, 2, 1)
    rng = random.Random(3)
    ev = [[[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]]
          for _ in range(2)]
    for j in range(0, cfg.beams, 7):
        for pol in range(2):
            exact = sum(complex(*ev[1][0][pol * 16 + n])
                        * cmath.exp(-2j * math.pi * beam_phase(cfg, j, pol * 16 + n) / 16)
                        for n in range(16))
            pi, pq = projection(cfg, ev, j, 1, 0, pol)
            assert abs(pi - exact.real) <= 48
            assert abs(pq - exact.imag) <= 48
            assert -(1 << 20) <= pi < (1 << 20)


def test_beam_phase_follows_the_dft_grid():
    cfg = Config.from_fields(4, 1, 2, 1)
    for j in range(cfg.beams):
        group, index = divmod(j, 16)
        q1, q2 = divmod(group, 4)
        i1, i2 = divmod(index, 4)
        for n in range(32):
            n1, n2 = divmod(n % 16, 4)
            turns = (4 * i1 + q1) * n1 / 16 + (4 * i2 + q2) * n2 / 16
            assert beam_phase(cfg, j, n) == round(16 * turns) % 16
