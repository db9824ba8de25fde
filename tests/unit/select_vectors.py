#!/usr/bin/env python3
# Selection unit bench vectors

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import csic_model as model  # noqa: E402

TOP = (1 << 23) - 1

# name, geometry, rank, N3, pc, coefficient kind, stall percent, reset in mid-selection
CASES = [
    ("full", 4, 4, 19, 6, "spread", 0, False),
    ("full_stall", 4, 4, 19, 6, "spread", 30, False),
    ("weak_layer", 4, 4, 19, 6, "weak", 20, False),
    ("rank1", 4, 1, 19, 6, "spread", 15, False),
    ("l6", 4, 2, 19, 8, "spread", 25, True),
    ("ties", 3, 3, 13, 5, "ties", 10, False),
    ("zeros", 4, 4, 19, 6, "zeros", 20, False),
    ("sparse", 3, 2, 17, 4, "zeros", 5, False),
    ("rank3_pc5", 4, 3, 19, 5, "spread", 35, False),
    ("rank4_n3_2", 1, 4, 2, 1, "spread", 40, False),
    ("rank3_n3_4", 2, 3, 4, 2, "ties", 20, False),
    ("rank2_pc7", 4, 2, 7, 7, "weak", 10, False),
    ("edges", 4, 4, 19, 6, "edges", 25, True),
    ("phases", 4, 2, 16, 3, "phases", 15, False),
]

# Values on the 16-PSK sector edges: b 65536 = a tan(pi/16) and b 65536 = a tan(3pi/16)
EDGE_PAIRS = [(16384, 3259), (32768, 21895), (21895, 32768), (3259, 16384)]
EQUAL_POWER = [(3000, 4000), (4000, -3000), (-5000, 0), (0, 5000), (-3000, -4000), (0, -5000)]


def value(rng, bits):
    high = (1 << bits) - 1
    return rng.randint(-high - 1, high)


def spread(rng):
    bits = rng.randint(1, 23)
    return (value(rng, bits), value(rng, bits))


def coefficient(kind, rng, layer):
    if kind == "weak" and layer == 1:
        return (value(rng, 9), value(rng, 9))
    if kind == "zeros":
        roll = rng.random()
        if layer == 0:
            return (value(rng, 7), value(rng, 7))
        if roll < 0.6:
            return (value(rng, 7), value(rng, 7))
        return spread(rng)
    if kind == "ties":
        roll = rng.random()
        if roll < 0.5:
            return rng.choice(EQUAL_POWER)
        if roll < 0.6:
            return (0, 0)
        return (value(rng, 13), value(rng, 13))
    if kind == "edges":
        roll = rng.random()
        if roll < 0.3:
            return (rng.choice([-TOP - 1, TOP]), rng.choice([-TOP - 1, TOP]))
        if roll < 0.5:
            a, b = rng.choice(EDGE_PAIRS)
            return (rng.choice([a, -a]), rng.choice([b, -b]))
        if roll < 0.6:
            return (rng.choice([-TOP - 1, TOP, 0]), 0)
        return spread(rng)
    if kind == "phases":
        a, b = rng.choice(EDGE_PAIRS)
        scale = rng.randint(1, 255)
        a, b = min(a * scale, TOP), min(b * scale, TOP)
        return (rng.choice([a, -a, a + 1, 1 - a]), rng.choice([b, -b, b - 1, -b - 1]))
    return spread(rng)


def build(cfg, kind, rng):
    rows = 2 * cfg.L
    Xs = [[[coefficient(kind, rng, layer) for _ in range(cfg.n3)] for _ in range(rows)]
          for layer in range(cfg.rank)]
    if kind == "zeros":
        # one layer with nothing above zero power, so its strongest is kept alone
        Xs[0] = [[(value(rng, 6), value(rng, 6)) for _ in range(cfg.n3)] for _ in range(rows)]
    if kind == "weak" and cfg.rank == 4:
        # DR-6: a faint last layer that the merge would starve
        Xs[3] = [[(value(rng, 8), value(rng, 8)) for _ in range(cfg.n3)] for _ in range(rows)]
    bases = [sorted(rng.sample(range(cfg.n3), cfg.mv)) for _ in range(cfg.rank)]
    return Xs, bases


def pair_word(i, q):
    return ((q & 0xffffffff) << 32) | (i & 0xffffffff)


def main(argv):
    if len(argv) != 1:
        print("usage: select_vectors.py OUTDIR", file=sys.stderr)
        return 2
    out = Path(argv[0])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261220)
    words = []

    for name, geometry, rank, n3, pc, kind, stall, abort in CASES:
        cfg = model.Config.from_fields(geometry, rank, n3, pc)
        assert cfg.legal, name
        Xs, bases = build(cfg, kind, rng)
        q1 = rng.randrange(4)
        q2 = rng.randrange(4) if cfg.o2 > 1 else 0
        beams = rng.sample(range(cfg.n1n2), cfg.L)
        layers = model.select_layers(cfg, Xs, bases)
        fields = model.part2_fields(cfg, q1, q2, beams, bases, layers, max_width=16)
        knz = sum(len(entry["kept"]) for entry in layers)
        length = sum(width for width, _ in fields)

        # header, selected group, bases, coefficients, then the expected fields
        words.append((1 << 63) | (int(abort) << 44) | (stall << 36) | (cfg.budget << 28) | (cfg.k0 << 20)
                     | (rank << 16) | (cfg.mv << 12) | (cfg.L << 8) | n3)
        words.append(sum(index << (4 * k) for k, index in enumerate(beams)) << 4 | (q2 << 2) | q1)
        for layer in range(4):
            listed = bases[layer] if layer < rank else []
            words.append(sum(f << (5 * k) for k, f in enumerate(listed)))
        for X in Xs:
            words += [pair_word(xi, xq) for row in X for xi, xq in row]
        words.append((length << 24) | (knz << 16) | len(fields))
        words += [(width << 16) | field for width, field in fields]

        kept = [len(entry["kept"]) for entry in layers]
        print(f"{name}: rank {rank}, L {cfg.L}, Mv {cfg.mv}, K0 {cfg.k0}, B {cfg.budget}, "
              f"kept {kept}, knz {knz}, {len(fields)} fields, {length} bits, stall {stall}%")

    words.append(0)
    path = out / "select_cases.hex"
    path.write_text("".join(f"{w:016x}\n" for w in words))
    print(f"{len(CASES)} cases, {len(words)} words in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
