#!/usr/bin/env python3
# Transform unit bench vectors

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import csic_model as model  # noqa: E402

# Cases that reset the unit once in mid-layer
RESET_CASES = {"full_stall", "n3_11"}

# name, geometry, rank, N3, pc, projection kind, twiddle kind, stall percent
CASES = [
    ("full", 4, 4, 19, 6, "typical", "exact", 0),
    ("full_stall", 4, 4, 19, 6, "typical", "exact", 30),
    ("n3_2", 1, 1, 2, 1, "typical", "exact", 25),
    ("l6", 4, 2, 19, 7, "typical", "exact", 20),
    ("saturate", 4, 2, 19, 6, "extreme", "extreme", 40),
    ("ties", 3, 3, 7, 5, "ties", "random", 10),
    ("n3_3", 2, 2, 3, 2, "typical", "random", 15),
    ("n3_11", 3, 4, 11, 4, "typical", "exact", 50),
    ("n3_16", 4, 1, 16, 8, "typical", "exact", 5),
    ("l6_n3_2", 4, 2, 2, 8, "typical", "random", 35),
]


def projections(cfg, kind, layer, rng):
    rows = 2 * cfg.L
    edge = [-(1 << 20), (1 << 20) - 1]
    if kind == "extreme" and layer == 0:
        return [[(rng.choice(edge), rng.choice(edge)) for _ in range(cfg.n3)] for _ in range(rows)]
    if kind == "extreme":
        # one full-scale row among small ones, so that only some bases saturate
        matrix = [[(rng.randint(-4096, 4095), rng.randint(-4096, 4095)) for _ in range(cfg.n3)]
                  for _ in range(rows)]
        matrix[3] = [(rng.choice(edge), rng.choice(edge)) for _ in range(cfg.n3)]
        return matrix
    if kind == "ties" and layer == 0:
        return [[(0, 0)] * cfg.n3 for _ in range(rows)]
    if kind == "ties" and layer == 1:
        # only t = 0 is nonzero, so every f has the same basis power
        return [[(rng.randint(-5000, 5000), rng.randint(-5000, 5000))] + [(0, 0)] * (cfg.n3 - 1)
                for _ in range(rows)]
    matrix = []
    for _ in range(rows):
        scale = 1 << rng.randint(8, 18)
        matrix.append([(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1))
                       for _ in range(cfg.n3)])
    return matrix


def twiddles(n3, kind, rng):
    if kind == "exact":
        return model.twiddle_values(n3)
    if kind == "extreme":
        return [(rng.choice([-(1 << 13), (1 << 13) - 1]), rng.choice([-(1 << 13), (1 << 13) - 1]))
                for _ in range(n3)]
    return [(rng.randint(-(1 << 13), (1 << 13) - 1), rng.randint(-(1 << 13), (1 << 13) - 1))
            for _ in range(n3)]


def pair_word(i, q, width):
    mask = (1 << width) - 1
    return ((q & mask) << width) | (i & mask)


def main(argv):
    if len(argv) != 1:
        print("usage: transform_vectors.py OUTDIR", file=sys.stderr)
        return 2
    out = Path(argv[0])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261220)
    words = []

    for name, geometry, rank, n3, pc, kind, tw_kind, stall in CASES:
        cfg = model.Config.from_fields(geometry, rank, n3, pc)
        assert cfg.legal, name
        tw = twiddles(n3, tw_kind, rng)

        # header, twiddles, then projections, coefficients and bases of each layer
        words.append((1 << 63) | (int(name in RESET_CASES) << 32) | (stall << 24) | (rank << 16) | (cfg.mv << 12) | (cfg.L << 8) | n3)
        words += [pair_word(wi, wq, 14) for wi, wq in tw]
        matrices = [projections(cfg, kind, layer, rng) for layer in range(rank)]
        results = [model.transform(cfg, p, tw) for p in matrices]
        for p in matrices:
            words += [pair_word(pi, pq, 32) for row in p for pi, pq in row]
        for X in results:
            words += [pair_word(xi, xq, 32) for row in X for xi, xq in row]
        for X in results:
            bases = model.basis_select(cfg, X)
            words.append(sum(f << (5 * k) for k, f in enumerate(bases)))

        saturated = sum(abs(v) in (1 << 23, (1 << 23) - 1) for X in results for row in X for x in row for v in x)
        print(f"{name}: N3 {n3}, {2 * cfg.L} rows, rank {rank}, Mv {cfg.mv}, stall {stall}%, "
              f"{saturated} saturated values, bases {[model.basis_select(cfg, X) for X in results]}")

    words.append(0)
    path = out / "transform_cases.hex"
    path.write_text("".join(f"{w:016x}\n" for w in words))
    print(f"{len(CASES)} cases, {len(words)} words in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
