#!/usr/bin/env python3
# Beam search unit bench vectors

import cmath
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import csic_model as model  # noqa: E402

# name, geometry, rank, N3, pc, eigenvector kind, stall percent, reset in pass 1 or 2
CASES = [
    ("full", 4, 4, 19, 6, "beams", 0, 0),
    ("full_stall", 4, 4, 19, 6, "random", 25, 1),
    ("four_port", 0, 2, 7, 2, "random", 0, 0),
    ("four_port_ties", 0, 1, 3, 1, "zeros", 10, 0),
    ("l6", 4, 2, 5, 7, "beams", 20, 2),
    ("l6_n3_2", 4, 1, 2, 8, "extreme", 40, 0),
    ("geometry_1", 1, 3, 4, 3, "extreme", 15, 0),
    ("geometry_2", 2, 1, 9, 4, "random", 0, 0),
    ("geometry_3", 3, 4, 2, 5, "beams", 30, 0),
    ("ties", 3, 1, 2, 3, "zeros", 0, 0),
    ("largest", 4, 4, 19, 6, "largest", 0, 0),
]


def clip(value):
    return max(-32768, min(32767, value))


def eigenvectors(cfg, kind, rng):
    ev = [[[None] * cfg.ports for _ in range(cfg.rank)] for _ in range(cfg.n3)]
    planted = [rng.randrange(cfg.beams) for _ in range(3)]
    for t in range(cfg.n3):
        for layer in range(cfg.rank):
            for n in range(cfg.ports):
                if kind == "zeros":
                    ev[t][layer][n] = (0, 0)
                elif kind == "largest":
                    # every element at full scale, the largest power a beam can have
                    ev[t][layer][n] = (-32768, -32768)
                elif kind == "extreme":
                    ev[t][layer][n] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
                elif kind == "random":
                    ev[t][layer][n] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                else:
                    # a few steered beams under noise, so that one group stands out
                    x = complex(rng.gauss(0, 600), rng.gauss(0, 600))
                    for rank, j in enumerate(planted):
                        phi = model.beam_phase(cfg, j, n)
                        x += (9000 >> rank) * cmath.exp(2j * cmath.pi * (phi + layer) / 16)
                    ev[t][layer][n] = (clip(round(x.real)), clip(round(x.imag)))
    return ev, planted


def main(argv):
    if len(argv) != 1:
        print("usage: beam_vectors.py OUTDIR", file=sys.stderr)
        return 2
    out = Path(argv[0])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261220)
    words = []

    for name, geometry, rank, n3, pc, kind, stall, reset in CASES:
        cfg = model.Config.from_fields(geometry, rank, n3, pc)
        assert cfg.legal, name
        ev, planted = eigenvectors(cfg, kind, rng)
        print(f"{name}: {cfg.ports} ports, rank {rank}, N3 {n3}, L {cfg.L}, {kind}, stall {stall}%")

        # header and derived sizes
        reset_flag = 1 << (39 + reset) if reset else 0
        words.append((1 << 63) | reset_flag | (stall << 32) | (cfg.L << 24)
                     | (pc << 16) | (n3 << 8) | (rank << 4) | geometry)
        words.append((cfg.units << 48) | (cfg.groups << 40) | (cfg.beams << 28) | (cfg.ports << 20)
                     | (cfg.n1n2 << 12) | (cfg.o2 << 8) | (cfg.n2 << 4) | cfg.n1)

        # eigenvector words, P/2 for each s = t * v + l
        words += [value for value, _ in model.eigen_beats(cfg, ev)[1:]]

        # beam powers and the group choice
        powers = model.beam_powers(cfg, ev)
        q1, q2, beams = model.group_select(cfg, powers)
        words += powers
        words.append((q1 << 26) | (q2 << 24) | sum(i << (4 * k) for k, i in enumerate(beams)))
        print(f"  planted {planted if kind == 'beams' else '-'}, group ({q1}, {q2}), beams {beams}")

        # projection writes of each layer, by frequency unit, polarization and beam
        for layer in range(rank):
            rows = model.proj_matrix(cfg, ev, q1, q2, beams, layer)
            for t in range(n3):
                for r in range(2 * cfg.L):
                    pi, pq = rows[r][t]
                    bank = 2 * (layer % 2) + r % 2
                    words.append((bank << 8) | ((r // 2) * n3 + t))
                    words.append(((pq & 0xFFFFFFFF) << 32) | (pi & 0xFFFFFFFF))

    words.append(0)
    path = out / "beam_cases.hex"
    path.write_text("".join(f"{w:016x}\n" for w in words))
    print(f"{len(CASES)} cases, {len(words)} words in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
