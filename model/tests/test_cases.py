# Committed testbench vectors

import sys
from pathlib import Path

import pytest

from model.csic_model import (RESET_NOTE, Config, Stream, encode_word, group_select, read_beats,
                              read_segments, read_words, replay)

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "tests"))
import gen_cases  # noqa: E402

BUILT = {case.name: case for case in gen_cases.build()}


def numbers(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER.strip()
    return [int(line, 16) for line in lines[1:] if not line.startswith(RESET_NOTE)]


@pytest.mark.parametrize("name", sorted(BUILT))
def test_files_match_the_generator(name):
    case = BUILT[name]
    beats = [beat for segment in case.segments for beat in segment[0]]
    words = [word for segment in case.segments for word in segment[1]]
    assert read_beats(CASES / f"{name}.in.hex") == beats
    assert read_words(CASES / f"{name}.out.hex") == words

    # segment lengths
    lengths = numbers(CASES / f"{name}.len.hex")
    assert lengths[0] == len(case.segments)
    assert lengths[1::2] == [len(segment[0]) for segment in case.segments]
    assert lengths[2::2] == [len(segment[1]) for segment in case.segments]
    assert read_segments(CASES / f"{name}.len.hex")[1] == case.resets


@pytest.mark.parametrize("name", sorted(BUILT))
def test_stream_reproduces_the_files(name):
    beats = read_beats(CASES / f"{name}.in.hex")
    expected = read_words(CASES / f"{name}.out.hex")
    segments, resets = read_segments(CASES / f"{name}.len.hex")
    assert [encode_word(word) for word in replay(beats, segments, resets, Stream())] == \
        [encode_word(word) for word in expected]
    for line in (CASES / f"{name}.in.hex").read_text().splitlines()[1:]:
        assert len(line) == 17
    for line in (CASES / f"{name}.out.hex").read_text().splitlines()[1:]:
        assert len(line) == 12


def test_case_contents():
    statuses = {}
    for name, case in BUILT.items():
        words = [word for segment in case.segments for word in segment[1]]
        statuses[name] = [(word[0] >> 20) & 3 for word in words if word[2] == 0]
    assert statuses["workload"] == [0, 0, 0]
    assert statuses["excluded"].count(1) == len(gen_cases.EXCLUDED)
    assert statuses["excluded"].count(2) == 6
    assert statuses["excluded"].count(3) == 2
    assert statuses["excluded"].count(0) == 3
    assert statuses["excluded"][-6:] == [2, 2, 3, 2, 3, 0]
    assert statuses["unknown"] == [3, 3, 3, 3, 0, 3, 3, 0]
    assert statuses["reset_core"] == [0, 0, 3, 0, 3, 0]
    assert BUILT["reset_core"].resets == [2, 5]
    assert all(set(statuses[name]) == {0} for name in
               ("mixed", "l6", "weak_layer", "four_port", "geometries", "reset_fab", "beam_tie"))


def test_command_line(capsys):
    from model.csic_model import main

    assert main(["check", "mixed"]) == 0
    assert "words match" in capsys.readouterr().out
    assert main(["dump", "four_port"]) == 0
    dumped = capsys.readouterr().out
    assert '"beam_powers"' in dumped and '"words_hex"' in dumped
    assert main(["list"]) == 2


def recorded(name):
    stream = Stream(record=True)
    stream.run(read_beats(CASES / f"{name}.in.hex"))
    return [entry for entry in stream.reports if entry["status"] == 0]


def test_weak_layer_case_keeps_only_its_strongest():
    entry = recorded("weak_layer")[0]
    layers = entry["layers"]
    assert layers[3]["kept"] == [layers[3]["cstar"]]
    assert all(len(layer["kept"]) > 1 for layer in layers[:3])

    # the weak layer's strongest would lose the merge on its own power
    budget = entry["config"]["budget"]
    pool = sorted((-layer["powers"][c], number, c) for number, layer in enumerate(layers)
                  for c in layer["survivors"])
    assert all(number != 3 for _, number, _ in pool[:budget])


def test_mixed_case_saturates_the_transform():
    limit = (1 << 23) - 1
    saturated = 0
    for entry in recorded("mixed"):
        for X in entry["X"]:
            saturated += sum(value in (limit, -limit - 1)
                             for row in X for point in row for value in point)
    print(f"{saturated} saturated transform outputs")
    assert saturated > 0


def test_l6_case_covers_six_beams():
    reports = recorded("l6")
    assert [(entry["config"]["L"], entry["config"]["pc"]) for entry in reports] == [(6, 7), (6, 8)]
    assert all(len(entry["beams"]) == 6 for entry in reports)


def test_beam_tie_case_hangs_on_lane_20():
    reports = recorded("beam_tie")
    assert len(reports) == 2
    for entry in reports:
        config = entry["config"]
        cfg = Config(config["geometry"], config["rank"], config["n3"], config["pc"])
        base = gen_cases.TIE_GROUP * cfg.n1n2
        powers = [entry["beam_powers"][base + i] for i in gen_cases.TIE_BEAMS]
        assert len(set(powers)) == 1
        assert entry["beams"] == gen_cases.TIE_BEAMS

        # in-group beam 4 is beam 20, on lane 20 of the first block at 29 lanes
        for step in (-1, 1):
            changed = list(entry["beam_powers"])
            changed[base + 4] += step
            assert group_select(cfg, changed)[2] != entry["beams"]
