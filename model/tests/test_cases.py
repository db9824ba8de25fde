# Committed testbench vectors

import sys
from pathlib import Path

import pytest

from model.csic_model import Stream, encode_word, read_beats, read_words

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "tests"))
import gen_cases  # noqa: E402

BUILT = {case.name: case for case in gen_cases.build()}


def numbers(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER.strip()
    return [int(line, 16) for line in lines[1:]]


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


@pytest.mark.parametrize("name", sorted(BUILT))
def test_stream_reproduces_the_files(name):
    beats = read_beats(CASES / f"{name}.in.hex")
    expected = read_words(CASES / f"{name}.out.hex")
    assert [encode_word(word) for word in Stream().run(beats)] == \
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
    assert statuses["excluded"].count(2) == 3
    assert statuses["excluded"].count(0) == 2
    assert statuses["unknown"] == [0]
    assert all(set(statuses[name]) == {0} for name in
               ("mixed", "l6", "weak_layer", "four_port", "geometries", "reset_core", "reset_fab"))


def test_command_line(capsys):
    from model.csic_model import main

    assert main(["check", "mixed"]) == 0
    assert "words match" in capsys.readouterr().out
    assert main(["dump", "four_port"]) == 0
    dumped = capsys.readouterr().out
    assert '"beam_powers"' in dumped and '"words_hex"' in dumped
    assert main(["list"]) == 2
