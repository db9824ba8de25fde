# Beam, basis and coefficient selection

import cmath
import math
import random

import pytest

from model.csic_model import (Config, basis_select, beam_phase, beam_powers,
                              differential_amplitude, group_metrics, group_select,
                              psk, reference_amplitude, select_layers, transform,
                              twiddle_values)


def planted_beam(cfg, j, units=2, amplitude=20000):
    ev = []
    for t in range(units):
        elements = []
        for n in range(cfg.ports):
            z = amplitude * cmath.exp(2j * math.pi * (beam_phase(cfg, j, n) / 16 + 0.1 * t))
            elements.append((round(z.real), round(z.imag)))
        ev.append([elements])
    return ev


@pytest.mark.parametrize("geometry", [0, 2, 4])
def test_planted_beam_is_found(geometry):
    cfg = Config.from_fields(geometry, 1, 2, 1)
    step = 5 if cfg.beams > 64 else 1
    for j in range(0, cfg.beams, step):
        powers = beam_powers(cfg, planted_beam(cfg, j))
        q1, q2, beams = group_select(cfg, powers)
        assert (q1 * cfg.o2 + q2) * cfg.n1n2 + beams[0] == j


def test_planted_beam_with_noise_is_found():
    cfg = Config.from_fields(4, 2, 4, 6)
    rng = random.Random(11)
    j = 6 * 16 + 9
    clean = planted_beam(cfg, j, units=4, amplitude=9000)
    ev = [[[(xi + rng.randint(-6000, 6000), xq + rng.randint(-6000, 6000))
            for xi, xq in clean[t][0]] for _ in range(2)] for t in range(4)]
    q1, q2, beams = group_select(cfg, beam_powers(cfg, ev))
    assert (q1, q2, beams[0]) == (1, 2, 9)


def test_group_ranking_and_ties():
    cfg = Config.from_fields(4, 1, 4, 1)
    powers = [0] * cfg.beams

    # equal metrics go to the lower group, equal beams to the lower index
    for group in (5, 9):
        powers[group * 16 + 3] = 700
        powers[group * 16 + 12] = 500
        powers[group * 16 + 7] = 500
    assert group_select(cfg, powers) == (1, 1, [3, 7])

    # one more unit of power decides
    powers[9 * 16 + 12] += 1
    assert group_select(cfg, powers) == (2, 1, [3, 12])


def test_metric_is_the_strongest_beam_when_every_beam_is_chosen():
    cfg = Config.from_fields(0, 1, 4, 1)
    powers = [10, 10, 12, 0, 0, 0, 0, 0]
    assert cfg.L == cfg.n1n2
    assert group_metrics(cfg, powers)[:2] == [10, 12]
    assert group_select(cfg, powers) == (1, 0, [0, 1])

    # with fewer chosen beams than the group holds, the sum decides
    wide = Config.from_fields(2, 1, 4, 1)
    powers = [0] * wide.beams
    powers[0:4] = [10, 10, 1, 1]
    powers[4:8] = [12, 0, 0, 0]
    assert group_select(wide, powers) == (0, 0, [0, 1])


def tone_rows(cfg, tones, amplitude=100000, phase=0.3):
    rows = []
    for r, f0 in enumerate(tones):
        row = []
        for t in range(cfg.n3):
            z = amplitude * (1 - 0.1 * r) * cmath.exp(2j * math.pi * f0 * t / cfg.n3 + 1j * phase)
            row.append((round(z.real), round(z.imag)))
        rows.append(row)
    return rows


@pytest.mark.parametrize("n3", [2, 7, 19])
def test_pure_tone_picks_its_basis(n3):
    cfg = Config.from_fields(4, 4, n3, 6)
    tw = twiddle_values(n3)
    for f0 in range(n3):
        X = transform(cfg, tone_rows(cfg, [f0] * 8), tw)
        assert f0 in basis_select(cfg, X)
        peak = abs(complex(*X[0][f0]))
        assert abs(peak - n3 * 100000) <= n3 * 100000 * 0.001
        for f in range(n3):
            if f != f0:
                assert abs(complex(*X[0][f])) <= 0.001 * peak


def test_bases_tie_to_lower_index_and_come_sorted():
    cfg = Config.from_fields(4, 4, 19, 6)
    X = [[(0, 0)] * 19 for _ in range(8)]
    for f in (18, 3, 11, 7, 15, 2):
        X[0][f] = (5000, 0)
    X[1][18] = (6000, 0)
    assert basis_select(cfg, X) == [2, 3, 7, 11, 18]


@pytest.mark.parametrize("k", range(16))
def test_psk_of_known_angles(k):
    centre = k * math.pi / 8
    for offset in (0.0, 0.19, -0.19):
        angle = centre + offset
        x = (round(30000 * math.cos(angle)), round(30000 * math.sin(angle)))
        assert psk(x) == k, (angle, x)
    outside = centre + math.pi / 16 + 0.01
    x = (round(30000 * math.cos(outside)), round(30000 * math.sin(outside)))
    assert psk(x) == (k + 1) % 16


def test_psk_axes():
    assert psk((0, 0)) == 0
    assert psk((0, 5)) == 4
    assert psk((-5, 0)) == 8
    assert psk((0, -5)) == 12


def test_amplitudes_against_floating_point():
    rng = random.Random(5)
    peak = 1 << 28
    checked = 0
    while checked < 2000:
        ratio = 2 ** (-rng.uniform(0, 16))
        value = int(peak * ratio)

        # skip values too near a threshold for floating point to judge
        exponent = -math.log2(value / peak) * 4
        if abs(exponent - round(exponent)) < 1e-3:
            continue
        kref = reference_amplitude(value, peak)
        assert kref == 15 - sum(value < peak * 2 ** (-(2 * n + 1) / 4) for n in range(14))
        for level in (15, 12, 7, 1):
            m = differential_amplitude(value, level, peak)
            count = sum(value < peak * 2 ** (-(2 * (15 - level) + 4 * j + 2) / 4) for j in range(7))
            assert m == 7 - count
        checked += 1
    assert reference_amplitude(0, peak) == 1
    assert reference_amplitude(peak, peak) == 15


def candidate_layers(cfg, powers_per_layer):
    Xs = []
    bases = []
    for powers in powers_per_layer:
        X = [[(0, 0)] * cfg.n3 for _ in range(2 * cfg.L)]
        for c, value in enumerate(powers):
            r, k = divmod(c, cfg.mv)
            X[r][k] = (value, 0)
        Xs.append(X)
        bases.append(list(range(cfg.mv)))
    return Xs, bases


def test_strongest_ties_to_lower_candidate():
    cfg = Config.from_fields(0, 2, 4, 1)
    assert (cfg.L, cfg.mv, cfg.k0, cfg.budget) == (2, 1, 1, 2)
    layers = select_layers(cfg, *candidate_layers(cfg, [[0, 4096, 4096, 256], [0, 256, 0, 4096]]))
    assert layers[0]["cstar"] == 1
    assert layers[1]["cstar"] == 3
    assert [entry["kept"] for entry in layers] == [[1], [3]]


def test_reduction_and_merge_ties():
    cfg = Config.from_fields(0, 3, 16, 1)
    assert (cfg.mv, cfg.k0, cfg.budget, cfg.candidates) == (2, 4, 8, 8)
    first = [9000, 3000, 0, 0, 0, 3000, 2000, 0]
    second = [0, 0, 3000, 1000, 2000, 0, 0, 9000]
    third = [3000, 500, 500, 9000, 500, 0, 0, 0]

    # equal powers rank by layer, then by candidate
    layers = select_layers(cfg, *candidate_layers(cfg, [first, second, third]))
    assert [entry["cstar"] for entry in layers] == [0, 7, 3]
    assert layers[2]["survivors"] == [0, 1, 2, 3]
    assert [entry["kept"] for entry in layers] == [[0, 1, 5, 6], [2, 7], [0, 3]]

    # a slightly stronger candidate takes the last place
    second[4] = 2100
    layers = select_layers(cfg, *candidate_layers(cfg, [first, second, third]))
    assert [entry["kept"] for entry in layers] == [[0, 1, 5], [2, 4, 7], [0, 3]]


def test_zero_candidates_never_survive_but_the_strongest_does():
    cfg = Config.from_fields(0, 1, 8, 2)
    layers = select_layers(cfg, *candidate_layers(cfg, [[0, 0, 0, 0, 0, 0, 0, 0]]))
    assert layers[0]["cstar"] == 0
    assert layers[0]["kept"] == [0]
    layers = select_layers(cfg, *candidate_layers(cfg, [[0, 0, 300, 0, 0, 0, 0, 400]]))
    assert layers[0]["kept"] == [2, 7]
