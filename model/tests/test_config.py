# Configurations and derived sizes

import math
from fractions import Fraction

import pytest

from model.csic_model import Config

GEOMETRY_TABLE = {
    0: (2, 1, 4, 1, 4, 8, 4),
    1: (2, 2, 4, 4, 8, 64, 16),
    2: (4, 1, 4, 1, 8, 16, 4),
    3: (4, 2, 4, 4, 16, 128, 16),
    4: (4, 4, 4, 4, 32, 256, 16),
}

BEAM_COUNT = {1: 2, 2: 2, 3: 4, 4: 4, 5: 4, 6: 4, 7: 6, 8: 6}


def expected_legal(geometry, rank, n3, pc):
    if geometry not in GEOMETRY_TABLE or not 1 <= rank <= 4:
        return False
    if not 2 <= n3 <= 19 or not 1 <= pc <= 8:
        return False
    n1, n2 = GEOMETRY_TABLE[geometry][:2]
    ports = 2 * n1 * n2
    if BEAM_COUNT[pc] > n1 * n2:
        return False
    if ports == 4 and pc >= 3:
        return False
    if pc >= 7 and (ports != 32 or rank >= 3):
        return False
    return True


def test_full_configuration_sizes():
    cfg = Config.from_fields(4, 4, 19, 6, 0)
    assert cfg.legal
    assert (cfg.L, cfg.mv, cfg.m1, cfg.k0, cfg.budget) == (4, 5, 10, 40, 80)
    assert (cfg.ports, cfg.beams, cfg.groups, cfg.n1n2) == (32, 256, 16, 16)
    assert cfg.eigen_beats == 19 * 4 * 16


@pytest.mark.parametrize("fields, sizes", [
    ((4, 2, 9, 7), (6, 3, 3, 18, 36)),
    ((4, 4, 8, 6), (4, 2, 4, 16, 32)),
    ((3, 2, 7, 4), (4, 2, 2, 8, 16)),
    ((1, 1, 5, 2), (2, 2, 2, 4, 4)),
    ((4, 2, 19, 8), (6, 5, 5, 45, 90)),
    ((3, 3, 19, 5), (4, 5, 5, 30, 60)),
    ((0, 4, 19, 2), (2, 3, 5, 10, 20)),
])
def test_derived_sizes(fields, sizes):
    cfg = Config.from_fields(*fields)
    assert (cfg.L, cfg.mv, cfg.m1, cfg.k0, cfg.budget) == sizes


def test_geometry_table():
    for code, row in GEOMETRY_TABLE.items():
        cfg = Config.from_fields(code, 1, 4, 1)
        assert (cfg.n1, cfg.n2, cfg.o1, cfg.o2, cfg.ports, cfg.beams, cfg.groups) == row


def test_legality_over_every_field_value():
    legal = 0
    for geometry in range(8):
        for rank in range(1, 5):
            for n3 in range(32):
                for pc in range(16):
                    cfg = Config.from_fields(geometry, rank, n3, pc)
                    assert cfg.legal == expected_legal(geometry, rank, n3, pc), cfg
                    legal += cfg.legal
    print(f"{legal} legal configurations")

    # per n3: 4 ports 2 pc x 4 ranks, 8 ports 6 x 4 twice, 16 ports 6 x 4, 32 ports 6 x 4 + 2 x 2
    assert legal == 18 * (8 + 24 + 24 + 24 + 28)


@pytest.mark.parametrize("fields, rule", [
    ((5, 1, 4, 1), "geometry"),
    ((7, 1, 4, 1), "geometry"),
    ((1, 1, 1, 1), "n3"),
    ((1, 1, 20, 1), "n3"),
    ((1, 1, 0, 1), "n3"),
    ((1, 1, 4, 0), "pc"),
    ((1, 1, 4, 9), "pc"),
    ((0, 1, 4, 3), "beams"),
    ((0, 1, 4, 3), "four ports"),
    ((0, 2, 4, 4), "four ports"),
    ((0, 1, 4, 5), "four ports"),
    ((0, 3, 4, 6), "four ports"),
    ((0, 1, 4, 7), "four ports"),
    ((0, 2, 4, 8), "four ports"),
    ((3, 1, 4, 7), "six beams"),
    ((1, 1, 4, 7), "six beams"),
    ((4, 3, 4, 8), "six beams"),
    ((4, 4, 4, 7), "six beams"),
])
def test_excluded_configurations(fields, rule):
    cfg = Config.from_fields(*fields)
    assert not cfg.legal
    assert rule in cfg.violations


def test_sizes_follow_the_formulas():
    pv_low = {1: Fraction(1, 4), 2: Fraction(1, 4), 3: Fraction(1, 4), 4: Fraction(1, 4),
              5: Fraction(1, 4), 6: Fraction(1, 2), 7: Fraction(1, 4), 8: Fraction(1, 4)}
    pv_high = {1: Fraction(1, 8), 2: Fraction(1, 8), 3: Fraction(1, 8), 4: Fraction(1, 8),
               5: Fraction(1, 4), 6: Fraction(1, 4)}
    beta = {1: Fraction(1, 4), 2: Fraction(1, 2), 3: Fraction(1, 4), 4: Fraction(1, 2),
            5: Fraction(3, 4), 6: Fraction(1, 2), 7: Fraction(1, 2), 8: Fraction(3, 4)}
    for pc in range(1, 9):
        for rank in (1, 2) if pc >= 7 else (1, 2, 3, 4):
            for n3 in range(2, 20):
                cfg = Config.from_fields(4, rank, n3, pc)
                pv = pv_low[pc] if rank <= 2 else pv_high[pc]
                m1 = math.ceil(pv_low[pc] * n3)
                k0 = math.ceil(beta[pc] * 2 * BEAM_COUNT[pc] * m1)
                assert cfg.mv == math.ceil(pv * n3)
                assert cfg.k0 == k0
                assert cfg.budget == (k0 if rank == 1 else 2 * k0)
                assert cfg.candidates <= 127
