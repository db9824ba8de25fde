# Report fields and words

import random
import sys
from pathlib import Path

import pytest

from model.csic_model import (Config, pack_bits, report, select_layers, split_fields,
                              twiddle_values)

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests"))
from gen_cases import synthesize  # noqa: E402


def noise(cfg, seed, amplitude=30000):
    rng = random.Random(seed)
    return [[[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
              for _ in range(cfg.ports)] for _ in range(cfg.rank)] for _ in range(cfg.n3)]


def decode_part1(data):
    return {
        "rank": (data >> 30) & 3,
        "knz": (data >> 22) & 255,
        "status": (data >> 20) & 3,
        "length": (data >> 10) & 1023,
        "zero": data & 1023,
    }


def test_word_packing_is_msb_first():
    chunks, length = pack_bits([(2, 3), (2, 1), (4, 0xA)])
    assert length == 8
    assert chunks == [(0b11011010 << 24, 8)]

    chunks, length = pack_bits([(32, 0x89ABCDEF), (1, 1)])
    assert chunks == [(0x89ABCDEF, 32), (1 << 31, 1)]

    with pytest.raises(ValueError):
        pack_bits([(3, 8)])


def test_split_fields_keeps_the_bit_order():
    fields = [(40, 0x123456789A), (3, 5)]
    pieces = split_fields(fields, 16)
    assert [width for width, _ in pieces] == [16, 16, 8, 3]
    assert pack_bits(pieces) == pack_bits(fields)


@pytest.mark.parametrize("fields", [(4, 4, 19, 6), (4, 2, 9, 7), (3, 2, 7, 4),
                                    (0, 1, 10, 1), (1, 3, 5, 3), (2, 4, 12, 5)])
def test_fields_and_words_agree(fields):
    cfg = Config.from_fields(*fields, tag=fields[2] + 20)
    result = report(cfg, noise(cfg, sum(fields)), twiddle_values(cfg.n3))
    words = result["words"]
    total = sum(width for width, _ in result["fields"])
    part1 = decode_part1(words[0][0])

    # Part 1 word
    assert part1 == {"rank": cfg.rank - 1, "knz": result["knz"], "status": 0,
                     "length": total, "zero": 0}
    assert words[0][1:] == (0, 0, 32, cfg.tag)

    # Part 2 words
    part2 = words[1:]
    assert len(part2) == (total + 31) // 32
    assert sum(word[3] for word in part2) == total
    assert all(word[2] == 1 and word[4] == cfg.tag for word in part2)
    assert [word[1] for word in part2] == [0] * (len(part2) - 1) + [1]
    assert all(word[3] == 32 for word in part2[:-1])
    last_data, _, _, last_bits, _ = part2[-1]
    assert last_data & ((1 << (32 - last_bits)) - 1) == 0

    # field layout
    per_layer = 5 * cfg.mv + 7 + cfg.candidates + 4
    kept_other = result["knz"] - cfg.rank
    assert total == 4 + 4 * cfg.L + cfg.rank * per_layer + 7 * kept_other
    assert cfg.rank <= result["knz"] <= cfg.budget


def test_full_configuration_length_limit():
    cfg = Config.from_fields(4, 4, 19, 6, 1)

    # dense noise keeps every candidate, which is the longest report
    result = report(cfg, noise(cfg, 77), twiddle_values(19))
    assert result["knz"] == cfg.budget
    assert result["length"] == 856
    assert len(result["words"]) == 1 + 27

    # a planted channel gives a shorter one
    ev, _ = synthesize(cfg, random.Random(8))
    result = report(cfg, ev, twiddle_values(19))
    print(f"planted channel: knz {result['knz']}, {result['length']} bits")
    assert result["length"] <= 856


def test_weak_layer_keeps_its_strongest():
    cfg = Config.from_fields(4, 4, 8, 6, 9)
    ev, _ = synthesize(cfg, random.Random(3), weak_layer=3)
    result = report(cfg, ev, twiddle_values(8))
    layers = select_layers(cfg, result["X"], result["bases"])
    weak = layers[3]
    assert weak["kept"] == [weak["cstar"]]
    assert weak["pwstar"] > 0

    # without the rule every survivor of the weak layer ranks below the budget
    pool = [(entry["powers"][c], layer, c) for layer, entry in enumerate(layers)
            for c in entry["survivors"]]
    pool.sort(key=lambda item: (-item[0], item[1], item[2]))
    assert all(layer != 3 for _, layer, _ in pool[:cfg.budget])
    assert all(len(entry["kept"]) > 1 for entry in layers[:3])
