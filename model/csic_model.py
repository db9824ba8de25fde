# Nikawiy-CSIC reference model

import json
import math
import sys
from fractions import Fraction
from pathlib import Path

# Geometry codes as (N1, N2)
GEOMETRIES = {0: (2, 1), 1: (2, 2), 2: (4, 1), 3: (4, 2), 4: (4, 4)}

# Parameter combinations as (L, pv for ranks 1-2, pv for ranks 3-4, beta)
PARAMETERS = {
    1: (2, Fraction(1, 4), Fraction(1, 8), Fraction(1, 4)),
    2: (2, Fraction(1, 4), Fraction(1, 8), Fraction(1, 2)),
    3: (4, Fraction(1, 4), Fraction(1, 8), Fraction(1, 4)),
    4: (4, Fraction(1, 4), Fraction(1, 8), Fraction(1, 2)),
    5: (4, Fraction(1, 4), Fraction(1, 4), Fraction(3, 4)),
    6: (4, Fraction(1, 2), Fraction(1, 4), Fraction(1, 2)),
    7: (6, Fraction(1, 4), None, Fraction(1, 2)),
    8: (6, Fraction(1, 4), None, Fraction(3, 4)),
}

# Fixed-point constants
COSINE = [16384, 15137, 11585, 6270, 0]
AMPLITUDE = [65536, 55109, 46341, 38968]
TAN_1 = 13036
TAN_3 = 43790

# Packet types
CONFIG = 1
TWIDDLE = 2
EIGEN = 3

TWIDDLE_DEPTH = 64
TWIDDLE_COUNT_MAX = 20

# Report status
STATUS_OK = 0
STATUS_CONFIG = 1
STATUS_LENGTH = 2
STATUS_TABLE = 3


def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, x))


def usat(x, width):
    return min(x, (1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


class Config:

    def __init__(self, geometry, rank, n3, pc, tag=0):
        self.geometry = geometry
        self.rank = rank
        self.n3 = n3
        self.pc = pc
        self.tag = tag

        # Geometry sizes
        self.n1 = self.n2 = self.o1 = self.o2 = None
        self.n1n2 = self.ports = self.beams = self.groups = None
        if geometry in GEOMETRIES:
            self.n1, self.n2 = GEOMETRIES[geometry]
            self.o1 = 4
            self.o2 = 4 if self.n2 > 1 else 1
            self.n1n2 = self.n1 * self.n2
            self.ports = 2 * self.n1n2
            self.beams = self.o1 * self.n1 * self.o2 * self.n2
            self.groups = self.o1 * self.o2

        self.violations = self._check()
        self.legal = not self.violations

        # Coefficient sizes
        self.L = self.mv = self.m1 = self.k0 = self.budget = None
        if pc in PARAMETERS:
            self.L = PARAMETERS[pc][0]
        if self.legal:
            beams_l, pv_low, pv_high, beta = PARAMETERS[pc]
            pv = pv_low if rank <= 2 else pv_high
            self.mv = math.ceil(pv * n3)
            self.m1 = math.ceil(pv_low * n3)
            self.k0 = math.ceil(beta * 2 * beams_l * self.m1)
            self.budget = self.k0 if rank == 1 else 2 * self.k0

    @classmethod
    def from_fields(cls, geometry, rank, n3, pc, tag=0):
        return cls(geometry, rank, n3, pc, tag)

    def _check(self):
        broken = []
        if self.geometry not in GEOMETRIES:
            broken.append("geometry")
        if not 1 <= self.rank <= 4:
            broken.append("rank")
        if not 2 <= self.n3 <= 19:
            broken.append("n3")
        if self.pc not in PARAMETERS:
            broken.append("pc")
        if broken:
            return broken
        if PARAMETERS[self.pc][0] > self.n1n2:
            broken.append("beams")
        if self.pc >= 3 and self.ports == 4:
            broken.append("four ports")
        if self.pc >= 7 and (self.ports != 32 or self.rank > 2):
            broken.append("six beams")
        return broken

    @property
    def units(self):
        return self.n3 * self.rank

    @property
    def candidates(self):
        return 2 * self.L * self.mv

    @property
    def eigen_beats(self):
        return self.units * self.ports // 2

    def as_dict(self):
        names = ["geometry", "rank", "n3", "pc", "tag", "n1", "n2", "o1", "o2",
                 "n1n2", "ports", "beams", "groups", "L", "mv", "m1", "k0",
                 "budget", "legal"]
        return {name: getattr(self, name) for name in names}

    def __repr__(self):
        return (f"Config(geometry={self.geometry}, rank={self.rank}, "
                f"n3={self.n3}, pc={self.pc}, tag={self.tag})")


# Beam search

def _product(a, k):
    return rnd(a * COSINE[k], 14)


def rotate(xi, xq, phi):
    quarter, step = divmod(phi % 16, 4)
    ui = _product(xi, step) + _product(xq, 4 - step)
    uq = _product(xq, step) - _product(xi, 4 - step)
    if quarter == 0:
        return ui, uq
    if quarter == 1:
        return uq, -ui
    if quarter == 2:
        return -ui, -uq
    return -uq, ui


def beam_phase(cfg, j, n):
    group, index = divmod(j, cfg.n1n2)
    q1, q2 = divmod(group, cfg.o2)
    i1, i2 = divmod(index, cfg.n2)
    n1, n2 = divmod(n % cfg.n1n2, cfg.n2)
    first = cfg.o1 * i1 + q1
    second = cfg.o2 * i2 + q2
    phi = first * n1 * 16 // (cfg.o1 * cfg.n1)
    if cfg.n2 > 1:
        phi += second * n2 * 16 // (cfg.o2 * cfg.n2)
    return phi % 16


def projection(cfg, ev, j, t, l, pol):
    total_i = 0
    total_q = 0
    for n in range(cfg.n1n2):
        element = pol * cfg.n1n2 + n
        xi, xq = ev[t][l][element]
        ri, rq = rotate(xi, xq, beam_phase(cfg, j, element))
        total_i += ri
        total_q += rq
    return total_i, total_q


def beam_powers(cfg, ev):
    phases = [[beam_phase(cfg, j, n) for n in range(cfg.n1n2)]
              for j in range(cfg.beams)]
    sums = [0] * cfg.beams

    # rotate each element once by all sixteen phases
    for t in range(cfg.n3):
        for layer in range(cfg.rank):
            for pol in range(2):
                table = []
                for n in range(cfg.n1n2):
                    xi, xq = ev[t][layer][pol * cfg.n1n2 + n]
                    table.append([rotate(xi, xq, phi) for phi in range(16)])

                # accumulate each beam
                for j, row in enumerate(phases):
                    total_i = 0
                    total_q = 0
                    for n, phi in enumerate(row):
                        ri, rq = table[n][phi]
                        total_i += ri
                        total_q += rq
                    sums[j] += rnd(total_i * total_i + total_q * total_q, 16)

    return [usat(value, 32) for value in sums]


def rank_group(cfg, powers, group):
    base = group * cfg.n1n2
    order = sorted(range(cfg.n1n2), key=lambda i: (-powers[base + i], i))
    return order[:cfg.L]


def group_metrics(cfg, powers):
    metrics = []
    for group in range(cfg.groups):
        chosen = rank_group(cfg, powers, group)
        base = group * cfg.n1n2
        if cfg.L == cfg.n1n2:
            metric = powers[base + chosen[0]]
        else:
            metric = sum(powers[base + i] for i in chosen)
        metrics.append(metric)
    return metrics


def group_select(cfg, powers):
    metrics = group_metrics(cfg, powers)
    winner = min(range(cfg.groups), key=lambda g: (-metrics[g], g))
    q1, q2 = divmod(winner, cfg.o2)
    return q1, q2, rank_group(cfg, powers, winner)


def proj_matrix(cfg, ev, q1, q2, beams, layer):
    group = q1 * cfg.o2 + q2
    rows = []
    for pol in range(2):
        for index in beams:
            j = group * cfg.n1n2 + index
            rows.append([projection(cfg, ev, j, t, layer, pol)
                         for t in range(cfg.n3)])
    return rows


# Frequency transform

def twiddle_values(n3):
    # Python's round() rounds half to even, so round half up explicitly
    values = []
    for k in range(n3):
        angle = 2 * math.pi * k / n3
        wi = math.floor(4096 * math.cos(angle) + 0.5)
        wq = math.floor(-4096 * math.sin(angle) + 0.5)
        values.append((wi, wq))
    return values


def transform(cfg, p, tw):
    n3 = cfg.n3
    result = []
    for row in p:
        out = []
        for f in range(n3):
            acc_i = 0
            acc_q = 0
            for t in range(n3):
                pi, pq = row[t]
                wi, wq = tw[(f * t) % n3]
                acc_i += pi * wi - pq * wq
                acc_q += pi * wq + pq * wi
            out.append((sat(rnd(acc_i, 12), 24), sat(rnd(acc_q, 12), 24)))
        result.append(out)
    return result


def power(x):
    xi, xq = x
    return usat(rnd(xi * xi + xq * xq, 16), 32)


def basis_powers(cfg, X):
    return [usat(sum(power(row[f]) for row in X), 32) for f in range(cfg.n3)]


def basis_select(cfg, X):
    energy = basis_powers(cfg, X)
    order = sorted(range(cfg.n3), key=lambda f: (-energy[f], f))
    return sorted(order[:cfg.mv])


# Coefficient selection and quantization

def psk(x):
    xi, xq = x
    a = abs(xi)
    b = abs(xq)
    if b * 65536 <= a * TAN_1:
        sector = 0
    elif b * 65536 <= a * TAN_3:
        sector = 1
    elif b * TAN_3 <= a * 65536:
        sector = 2
    elif b * TAN_1 <= a * 65536:
        sector = 3
    else:
        sector = 4
    if xi >= 0 and xq >= 0:
        return sector
    if xi < 0 and xq >= 0:
        return 8 - sector
    if xi < 0:
        return 8 + sector
    return (16 - sector) % 16


def below(x, e, strongest):
    return x * (1 << (16 + e // 4)) < strongest * AMPLITUDE[e % 4]


def reference_amplitude(reference, strongest):
    return 15 - sum(below(reference, 2 * n + 1, strongest) for n in range(14))


def differential_amplitude(value, level, strongest):
    return 7 - sum(below(value, 2 * (15 - level) + 4 * j + 2, strongest)
                   for j in range(7))


def polarization(cfg, c):
    return 1 if c // cfg.mv >= cfg.L else 0


def candidates(cfg, X, bases):
    return [X[r][bases[k]] for r in range(2 * cfg.L) for k in range(cfg.mv)]


def select_layers(cfg, Xs, bases):
    count = cfg.candidates
    layers = []

    # find strongest and per-layer survivors
    for layer in range(cfg.rank):
        values = candidates(cfg, Xs[layer], bases[layer])
        powers = [power(x) for x in values]
        order = sorted(range(count), key=lambda c: (-powers[c], c))
        strongest = order[0]
        survivors = [c for position, c in enumerate(order)
                     if position < cfg.k0 and powers[c] > 0]
        if strongest not in survivors:
            survivors.append(strongest)
        layers.append({
            "values": values,
            "powers": powers,
            "cstar": strongest,
            "survivors": sorted(survivors),
        })

    # merge the other survivors of all layers
    pool = [(layer, c) for layer, entry in enumerate(layers)
            for c in entry["survivors"] if c != entry["cstar"]]
    pool.sort(key=lambda item: (-layers[item[0]]["powers"][item[1]],
                                item[0], item[1]))
    merged = pool[:cfg.budget - cfg.rank]

    # quantize every kept coefficient
    for layer, entry in enumerate(layers):
        strongest = entry["cstar"]
        powers = entry["powers"]
        kept = sorted([strongest] + [c for owner, c in merged if owner == layer])
        pol_star = polarization(cfg, strongest)
        peak = powers[strongest]
        other = [powers[c] for c in kept if polarization(cfg, c) != pol_star]
        reference = max(other) if other else 0
        kref = reference_amplitude(reference, peak)
        coefficients = []
        for c in kept:
            if c == strongest:
                continue
            level = 15 if polarization(cfg, c) == pol_star else kref
            amplitude = differential_amplitude(powers[c], level, peak)
            phase = (psk(entry["values"][c]) - psk(entry["values"][strongest])) % 16
            coefficients.append((c, amplitude, phase))
        entry.update({
            "pstar": pol_star,
            "pwstar": peak,
            "kept": kept,
            "reference": reference,
            "kref": kref,
            "coefficients": coefficients,
        })
    return layers


def part2_fields(cfg, q1, q2, beams, bases, layers, max_width=None):
    fields = [(2, q1), (2, q2)]
    fields += [(4, index) for index in beams]
    for layer in range(cfg.rank):
        entry = layers[layer]
        fields += [(5, f) for f in bases[layer]]
        fields.append((7, entry["cstar"]))
        bitmap = 0
        for c in range(cfg.candidates):
            bitmap = (bitmap << 1) | (1 if c in entry["kept"] else 0)
        fields.append((cfg.candidates, bitmap))
        fields.append((4, entry["kref"]))
        for c, amplitude, phase in entry["coefficients"]:
            fields.append((3, amplitude))
            fields.append((4, phase))
    if max_width is not None:
        fields = split_fields(fields, max_width)
    return fields


def split_fields(fields, max_width):
    pieces = []
    for width, value in fields:
        while width > max_width:
            width -= max_width
            pieces.append((max_width, value >> width))
            value &= (1 << width) - 1
        pieces.append((width, value))
    return pieces


# Report words

def part1_word(rank_field, knz, status, length):
    return ((rank_field & 3) << 30) | ((knz & 255) << 22) | ((status & 3) << 20) | ((length & 1023) << 10)


def pack_bits(fields):
    stream = 0
    length = 0
    for width, value in fields:
        if value < 0 or value >> width:
            raise ValueError(f"field value {value} does not fit {width} bits")
        stream = (stream << width) | value
        length += width
    chunks = []
    for start in range(0, length, 32):
        bits = min(32, length - start)
        chunk = (stream >> (length - start - bits)) & ((1 << bits) - 1)
        chunks.append((chunk << (32 - bits), bits))
    return chunks, length


def error_words(rank_field, status, tag):
    return [(part1_word(rank_field, 0, status, 0), 1, 0, 32, tag)]


def report(cfg, ev, tw):
    powers = beam_powers(cfg, ev)
    q1, q2, beams = group_select(cfg, powers)

    # transform every layer
    projections = []
    Xs = []
    bases = []
    for layer in range(cfg.rank):
        p = proj_matrix(cfg, ev, q1, q2, beams, layer)
        X = transform(cfg, p, tw)
        projections.append(p)
        Xs.append(X)
        bases.append(basis_select(cfg, X))

    layers = select_layers(cfg, Xs, bases)
    fields = part2_fields(cfg, q1, q2, beams, bases, layers)
    chunks, length = pack_bits(fields)
    knz = sum(len(entry["kept"]) for entry in layers)

    # frame Part 1 and Part 2
    words = [(part1_word(cfg.rank - 1, knz, STATUS_OK, length), 0, 0, 32, cfg.tag)]
    for position, (data, bits) in enumerate(chunks):
        last = 1 if position == len(chunks) - 1 else 0
        words.append((data, last, 1, bits, cfg.tag))

    return {
        "config": cfg.as_dict(),
        "beam_powers": powers,
        "group_metrics": group_metrics(cfg, powers),
        "q1": q1,
        "q2": q2,
        "beams": beams,
        "projections": projections,
        "X": Xs,
        "basis_powers": [basis_powers(cfg, X) for X in Xs],
        "bases": bases,
        "layers": [{key: entry[key] for key in
                    ("cstar", "pstar", "pwstar", "powers", "survivors", "kept",
                     "reference", "kref", "coefficients")}
                   for entry in layers],
        "knz": knz,
        "length": length,
        "fields": fields,
        "words": words,
    }


def report_words(cfg, ev, tw):
    return report(cfg, ev, tw)["words"]


# Packet builders

def config_beats(geometry, rank, n3, pc, tag=0):
    data = (CONFIG << 60) | ((tag & 63) << 24) | ((pc & 15) << 16) | ((n3 & 31) << 8)
    data |= (((rank - 1) & 3) << 4) | (geometry & 7)
    return [(data, 1)]


def twiddle_packet(values):
    beats = [(TWIDDLE << 60, 0 if values else 1)]
    for k, (wi, wq) in enumerate(values):
        data = ((wq & 0x3FFF) << 14) | (wi & 0x3FFF)
        beats.append((data, 1 if k == len(values) - 1 else 0))
    return beats


def twiddle_beats(n3):
    return twiddle_packet(twiddle_values(n3))


def element_bits(xi, xq):
    return ((xq & 0xFFFF) << 16) | (xi & 0xFFFF)


def eigen_beats(cfg, ev):
    data = []
    for t in range(cfg.n3):
        for layer in range(cfg.rank):
            for w in range(cfg.ports // 2):
                low = element_bits(*ev[t][layer][2 * w])
                high = element_bits(*ev[t][layer][2 * w + 1])
                data.append((high << 32) | low)
    beats = [(EIGEN << 60, 0)]
    beats += [(value, 1 if k == len(data) - 1 else 0) for k, value in enumerate(data)]
    return beats


def decode_eigen(cfg, data):
    ev = [[[None] * cfg.ports for _ in range(cfg.rank)] for _ in range(cfg.n3)]
    for position, value in enumerate(data):
        s, w = divmod(position, cfg.ports // 2)
        t, layer = divmod(s, cfg.rank)
        for half in range(2):
            bits = value >> (32 * half)
            ev[t][layer][2 * w + half] = (signed(bits, 16), signed(bits >> 16, 16))
    return ev


# Stream model

class Stream:

    def __init__(self, record=False):
        self.config = None
        self.twiddles = [None] * TWIDDLE_DEPTH
        self.n_tw = 0
        self.record = record
        self.reports = []
        self._state = "header"
        self._index = 0
        self._data = []

    def reset_core(self):
        # Twiddles survive a reset but cannot be used until the next twiddle packet
        self.config = None
        self.n_tw = 0
        self._state = "header"
        self._index = 0
        self._data = []

    def push(self, data, last):
        if self._state == "header":
            return self._header(data, last)

        words = []
        if self._state == "twiddle":
            if self._index < TWIDDLE_DEPTH:
                self.twiddles[self._index] = (signed(data, 14), signed(data >> 14, 14))
            self._index += 1
            self.n_tw = min(self._index, TWIDDLE_COUNT_MAX)
        elif self._state == "eigen":
            self._index += 1
            if self._index <= self.config.eigen_beats:
                self._data.append(data)
            if last:
                words = self._finish_eigen()
        if last:
            self._state = "header"
        return words

    def run(self, beats):
        words = []
        for data, last in beats:
            words += self.push(data, last)
        return words

    def _header(self, data, last):
        kind = (data >> 60) & 15
        words = []
        state = "discard"

        # decode the header by type
        if kind == CONFIG:
            words = self._configure(data)
        elif kind == TWIDDLE:
            state = "twiddle"
            self._index = 0
            self.n_tw = 0
        elif kind == EIGEN and self.config is not None:
            state = "eigen"
            self._index = 0
            self._data = []
            if last:
                words = self._finish_eigen()

        self._state = "header" if last else state
        return words

    def _configure(self, data):
        tag = (data >> 24) & 63
        pc = (data >> 16) & 15
        n3 = (data >> 8) & 31
        rank_field = (data >> 4) & 3
        geometry = data & 7
        cfg = Config(geometry, rank_field + 1, n3, pc, tag)
        if cfg.legal:
            self.config = cfg
            return []
        self.config = None
        words = error_words(rank_field, STATUS_CONFIG, tag)
        self._note({"status": STATUS_CONFIG, "config": cfg.as_dict(),
                    "violations": cfg.violations, "words": words})
        return words

    def _finish_eigen(self):
        cfg = self.config
        if self._index != cfg.eigen_beats:
            words = error_words(cfg.rank - 1, STATUS_LENGTH, cfg.tag)
            self._note({"status": STATUS_LENGTH, "config": cfg.as_dict(),
                        "beats": self._index, "expected": cfg.eigen_beats, "words": words})
            return words

        # refuse a twiddle table of another length
        if self.n_tw != cfg.n3:
            words = error_words(cfg.rank - 1, STATUS_TABLE, cfg.tag)
            self._note({"status": STATUS_TABLE, "config": cfg.as_dict(),
                        "twiddles": self.n_tw, "expected": cfg.n3, "words": words})
            return words

        ev = decode_eigen(cfg, self._data)
        result = report(cfg, ev, self.twiddles[:cfg.n3])
        self._note(dict(result, status=STATUS_OK, eigenvectors=ev))
        return result["words"]

    def _note(self, entry):
        if self.record:
            entry["words_hex"] = [f"{encode_word(word):012x}" for word in entry["words"]]
            self.reports.append(entry)


# Case files

RESET_NOTE = "// core reset before segment "


def read_beats(path):
    beats = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            value = int(line, 16)
            beats.append((value & ((1 << 64) - 1), value >> 64))
    return beats


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            value = int(line, 16)
            words.append((value & 0xFFFFFFFF, (value >> 32) & 1, (value >> 33) & 1,
                          (value >> 34) & 63, (value >> 40) & 63))
    return words


def read_segments(path):
    # read (beats, words) for each segment, and the segments that follow a core reset
    numbers = []
    resets = []
    for line in Path(path).read_text().splitlines():
        if line.startswith(RESET_NOTE):
            resets.append(int(line[len(RESET_NOTE):]))
            continue
        line = line.split("//")[0].strip()
        if line:
            numbers.append(int(line, 16))
    count = numbers[0]
    segments = list(zip(numbers[1:2 * count + 1:2], numbers[2:2 * count + 2:2]))
    return segments, resets


def replay(beats, segments, resets, stream):
    # run the segments in order, with a core reset where the case has one
    words = []
    position = 0
    for index, (count, _) in enumerate(segments):
        if index in resets:
            stream.reset_core()
        words += stream.run(beats[position:position + count])
        position += count
    return words


def encode_word(word):
    data, last, part, bits, tag = word
    return (tag << 40) | (bits << 34) | (part << 33) | (last << 32) | data


def _case_path(name, suffix):
    if "/" in name or name.endswith(".hex"):
        stem = name.removesuffix(".in.hex").removesuffix(".out.hex")
    else:
        stem = str(Path(__file__).resolve().parents[1] / "tests" / "cases" / name)
    return Path(stem + suffix)


def main(argv):
    if len(argv) != 2 or argv[0] not in ("dump", "check"):
        print("usage: python3 -m model.csic_model dump|check CASE", file=sys.stderr)
        return 2
    command, name = argv
    beats = read_beats(_case_path(name, ".in.hex"))
    segments, resets = read_segments(_case_path(name, ".len.hex"))
    stream = Stream(record=(command == "dump"))
    words = replay(beats, segments, resets, stream)

    if command == "dump":
        json.dump(stream.reports, sys.stdout, indent=1)
        print()
        return 0

    # compare with the expected words
    expected = read_words(_case_path(name, ".out.hex"))
    for position, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            print(f"word {position}: model {encode_word(got):012x}, file {encode_word(want):012x}")
            return 1
    if len(words) != len(expected):
        print(f"model gives {len(words)} words, file holds {len(expected)}")
        return 1
    print(f"{name}: {len(beats)} beats, {len(words)} words match")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
