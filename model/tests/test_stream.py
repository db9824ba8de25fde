# Stream behaviour

import random

from model.csic_model import (Config, Stream, config_beats, eigen_beats, report,
                              report_words, twiddle_beats, twiddle_packet, twiddle_values)

SMALL = (1, 1, 4, 1)


def small_eigen(cfg, seed):
    rng = random.Random(seed)
    return [[[(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
              for _ in range(cfg.ports)] for _ in range(cfg.rank)] for _ in range(cfg.n3)]


def part1(word):
    data = word[0]
    return (data >> 30) & 3, (data >> 22) & 255, (data >> 20) & 3, (data >> 10) & 1023


def eigen_packet(data_beats):
    beats = [(3 << 60, 1 if data_beats == 0 else 0)]
    beats += [(k * 0x0101010101, 1 if k == data_beats - 1 else 0) for k in range(data_beats)]
    return beats


def test_good_report_matches_direct_model():
    cfg = Config.from_fields(*SMALL, tag=33)
    ev = small_eigen(cfg, 1)
    stream = Stream()
    words = stream.run(config_beats(*SMALL, 33) + twiddle_beats(4))
    assert words == []
    words = stream.run(eigen_beats(cfg, ev))
    assert words == report_words(cfg, ev, twiddle_values(4))


def test_rejected_configuration():
    stream = Stream()
    stream.run(config_beats(*SMALL, 1) + twiddle_beats(4))
    words = stream.run(config_beats(0, 3, 4, 6, 44))
    assert len(words) == 1
    data, last, part, bits, tag = words[0]
    assert (last, part, bits, tag) == (1, 0, 32, 44)
    assert part1(words[0]) == (2, 0, 1, 0)
    assert data & 1023 == 0

    # the earlier configuration is gone, so eigenvectors are discarded
    cfg = Config.from_fields(*SMALL)
    assert stream.run(eigen_beats(cfg, small_eigen(cfg, 2))) == []
    assert stream.config is None


def test_eigenvectors_without_configuration_are_discarded():
    stream = Stream()
    assert stream.run(eigen_packet(5)) == []
    assert stream.run(eigen_packet(0)) == []
    assert stream.run(config_beats(*SMALL, 2) + twiddle_beats(4)) == []
    cfg = Config.from_fields(*SMALL, tag=2)
    assert len(stream.run(eigen_beats(cfg, small_eigen(cfg, 3)))) > 1


def test_length_errors_keep_the_configuration():
    cfg = Config.from_fields(*SMALL, tag=12)
    stream = Stream()
    stream.run(config_beats(*SMALL, 12) + twiddle_beats(4))
    for count in (cfg.eigen_beats - 1, cfg.eigen_beats + 1, 0, 1):
        words = stream.run(eigen_packet(count))
        assert len(words) == 1
        assert words[0][1:] == (1, 0, 32, 12)
        assert part1(words[0]) == (0, 0, 2, 0)

    ev = small_eigen(cfg, 4)
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))


def test_error_is_sent_at_the_last_beat():
    cfg = Config.from_fields(*SMALL, tag=3)
    stream = Stream()
    stream.run(config_beats(*SMALL, 3) + twiddle_beats(4))
    beats = eigen_packet(cfg.eigen_beats + 3)
    produced = [len(stream.push(data, last)) for data, last in beats]
    assert produced == [0] * (len(beats) - 1) + [1]


def test_unknown_types_are_discarded():
    cfg = Config.from_fields(*SMALL, tag=5)
    ev = small_eigen(cfg, 5)
    stream = Stream()
    stream.run(config_beats(*SMALL, 5) + twiddle_beats(4))
    for kind in (0, 4, 5, 7, 15):
        # the body looks like configuration and eigenvector headers
        beats = [(kind << 60, 0), ((1 << 60) | 7, 0), (3 << 60, 1)]
        assert stream.run(beats) == []
    assert stream.run([(6 << 60, 1)]) == []
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))


def test_configuration_body_is_ignored():
    stream = Stream()
    header = config_beats(*SMALL, 6)[0][0]
    assert stream.run([(header, 0), ((1 << 60) | 7, 0), (3 << 60, 1)]) == []
    assert stream.config.tag == 6


def test_later_configuration_wins():
    cfg = Config.from_fields(2, 1, 4, 2, tag=8)
    ev = small_eigen(cfg, 6)
    stream = Stream()
    stream.run(config_beats(*SMALL, 7) + config_beats(2, 1, 4, 2, 8) + twiddle_beats(4))
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))


def test_twiddles_stop_at_64():
    rng = random.Random(9)
    values = twiddle_values(4) + [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192))
                                  for _ in range(66)]
    stream = Stream()
    stream.run(twiddle_packet(values))
    assert stream.twiddles == values[:64]
    assert stream.n_tw == 20


def test_twiddles_persist_across_configurations():
    cfg = Config.from_fields(2, 1, 4, 2, tag=9)
    ev = small_eigen(cfg, 7)
    stream = Stream()
    stream.run(config_beats(*SMALL, 8) + twiddle_beats(4))

    # a later configuration of the same N3 needs no new table
    stream.run(config_beats(2, 1, 4, 2, 9))
    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))


def test_core_reset_keeps_twiddles_and_drops_configuration():
    cfg = Config.from_fields(*SMALL, tag=9)
    stream = Stream()
    stream.run(config_beats(*SMALL, 9) + twiddle_beats(4))
    stream.reset_core()
    assert stream.config is None
    assert stream.twiddles[:4] == twiddle_values(4)
    assert stream.run(eigen_beats(cfg, small_eigen(cfg, 7))) == []


def test_loaded_twiddles_are_used_as_given():
    cfg = Config.from_fields(*SMALL, tag=10)
    ev = small_eigen(cfg, 8)
    odd = [(4000, 100), (-50, -4000), (-4096, 3), (0, 4095)]
    stream = Stream()
    stream.run(config_beats(*SMALL, 10) + twiddle_packet(odd))
    words = stream.run(eigen_beats(cfg, ev))
    assert words == report_words(cfg, ev, odd)
    assert report(cfg, ev, odd)["X"] != report(cfg, ev, twiddle_values(4))["X"]
