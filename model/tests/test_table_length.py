# Twiddle table length check

import random

import pytest

from model.csic_model import (Config, Stream, config_beats, eigen_beats, report_words,
                              twiddle_beats, twiddle_packet, twiddle_values)

SMALL = (1, 1, 4, 1)


def small_eigen(cfg, seed):
    rng = random.Random(seed)
    return [[[(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
              for _ in range(cfg.ports)] for _ in range(cfg.rank)] for _ in range(cfg.n3)]


def eigen_packet(data_beats):
    beats = [(3 << 60, 1 if data_beats == 0 else 0)]
    beats += [(k * 0x0101010101, 1 if k == data_beats - 1 else 0) for k in range(data_beats)]
    return beats


def table(n3, count, seed=0):
    # Keep the right twiddles where the packet has them, so only its length is wrong
    rng = random.Random(seed)
    values = twiddle_values(n3)[:count]
    values += [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192))
               for _ in range(count - len(values))]
    return twiddle_packet(values)


def assert_refused(words, rank_field, tag):
    assert len(words) == 1
    data, last, part, bits, word_tag = words[0]
    assert (last, part, bits, word_tag) == (1, 0, 32, tag)
    assert (data >> 30, (data >> 22) & 255, (data >> 20) & 3, (data >> 10) & 1023) == \
        (rank_field, 0, 3, 0)
    assert data & 1023 == 0


@pytest.mark.parametrize("count", [0, 3, 4, 5, 19, 20, 64, 65, 70])
def test_table_must_have_exactly_n3_beats(count):
    cfg = Config.from_fields(*SMALL, tag=40)
    ev = small_eigen(cfg, count)
    stream = Stream()

    # start from a good table, so that the packet under test must replace it
    stream.run(config_beats(*SMALL, 40) + twiddle_beats(4))
    assert stream.n_tw == 4
    stream.run(table(4, count, seed=count))
    assert stream.n_tw == min(count, 20)

    words = stream.run(eigen_beats(cfg, ev))
    if count == 4:
        assert words == report_words(cfg, ev, twiddle_values(4))
    else:
        assert_refused(words, 0, 40)
    assert stream.config.tag == 40


def test_count_saturates_at_20():
    cfg = Config.from_fields(1, 1, 19, 1, tag=41)
    ev = small_eigen(cfg, 41)
    stream = Stream()
    stream.run(config_beats(1, 1, 19, 1, 41))

    # 51 beats would wrap a 5-bit count to 19
    for count in (20, 21, 51, 64):
        stream.run(table(19, count))
        assert stream.n_tw == 20
        assert_refused(stream.run(eigen_beats(cfg, ev)), 0, 41)

    stream.run(twiddle_beats(19))
    assert stream.n_tw == 19
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(19))


def test_header_with_last_gives_an_empty_table():
    cfg = Config.from_fields(*SMALL, tag=42)
    stream = Stream()
    stream.run(config_beats(*SMALL, 42) + twiddle_beats(4))
    assert stream.run([(2 << 60, 1)]) == []
    assert stream.n_tw == 0
    assert_refused(stream.run(eigen_beats(cfg, small_eigen(cfg, 42))), 0, 42)


def test_new_n3_without_twiddles_is_refused():
    stream = Stream()
    stream.run(config_beats(*SMALL, 43) + twiddle_beats(4))
    for n3 in (5, 3):
        cfg = Config.from_fields(1, 1, n3, 1, tag=44)
        stream.run(config_beats(1, 1, n3, 1, 44))
        assert_refused(stream.run(eigen_beats(cfg, small_eigen(cfg, n3))), 0, 44)
        assert stream.n_tw == 4

    # going back to N3 = 4 uses the table loaded before
    cfg = Config.from_fields(1, 2, 4, 2, tag=45)
    ev = small_eigen(cfg, 45)
    stream.run(config_beats(1, 2, 4, 2, 45))
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))


def test_core_reset_clears_the_count():
    cfg = Config.from_fields(*SMALL, tag=46)
    ev = small_eigen(cfg, 46)
    stream = Stream()
    stream.run(config_beats(*SMALL, 46) + twiddle_beats(4))
    stream.reset_core()
    assert stream.n_tw == 0

    # the configuration has gone, so it comes first
    stream.run(config_beats(*SMALL, 46))
    assert_refused(stream.run(eigen_beats(cfg, ev)), 0, 46)
    stream.run(twiddle_beats(4))
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))


def test_core_reset_within_a_twiddle_packet():
    cfg = Config.from_fields(*SMALL, tag=47)
    ev = small_eigen(cfg, 47)
    stream = Stream()
    stream.run(config_beats(*SMALL, 47))

    # stop a long packet after exactly N3 beats
    stream.run(table(4, 30)[:5])
    assert stream.n_tw == 4
    stream.reset_core()
    assert stream.n_tw == 0

    # the next beat is a header again
    stream.run(config_beats(*SMALL, 47))
    assert stream.config.tag == 47
    assert_refused(stream.run(eigen_beats(cfg, ev)), 0, 47)
    stream.run(twiddle_beats(4))
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))


def test_length_error_wins_over_the_table_check():
    cfg = Config.from_fields(0, 2, 4, 1, tag=48)
    ev = small_eigen(cfg, 48)
    stream = Stream()
    stream.run(config_beats(0, 2, 4, 1, 48) + table(4, 3))
    for count in (cfg.eigen_beats - 1, cfg.eigen_beats + 1, 0):
        words = stream.run(eigen_packet(count))
        assert len(words) == 1
        assert words[0][1:] == (1, 0, 32, 48)
        assert (words[0][0] >> 20) & 3 == 2

    # the right length then meets the table check, and neither error changes the state
    assert_refused(stream.run(eigen_beats(cfg, ev)), 1, 48)
    assert stream.n_tw == 3
    assert stream.config.tag == 48
    stream.run(twiddle_beats(4))
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))


def test_no_configuration_discards_the_packet():
    cfg = Config.from_fields(*SMALL)
    stream = Stream()
    stream.run(table(4, 3))
    assert stream.run(eigen_beats(cfg, small_eigen(cfg, 49))) == []

    # a rejected configuration leaves none either
    words = stream.run(config_beats(0, 1, 4, 3, 49))
    assert [(word[0] >> 20) & 3 for word in words] == [1]
    assert stream.run(eigen_beats(cfg, small_eigen(cfg, 50))) == []
    assert stream.run(eigen_packet(3)) == []
