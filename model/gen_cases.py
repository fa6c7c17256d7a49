#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import psync_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


# random source
# only random() is drawn on, because its sequence for an integer seed is the
# same in every Python 3 release, so the files regenerate identically

class Source:

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.generator.random()

    def index(self, count):
        return min(count - 1, int(self.generator.random() * count))

    def bits(self, count):
        value = 0
        for _ in range(0, count, 16):
            value = (value << 16) | self.index(1 << 16)
        return value & ((1 << count) - 1)

    def gauss(self, sigma):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        angle = 2.0 * math.pi * self.generator.random()
        return sigma * radius * math.cos(angle), sigma * radius * math.sin(angle)

    def phase(self):
        return cmath.exp(2j * math.pi * self.generator.random())


# sequence table

def random_table(source):
    table = [0] * model.TABLE_WORDS
    for word in range(model.SA_GROUPS * model.SA_ELEMENTS):
        table[word] = source.bits(64)
    for m in range(model.PA_ELEMENTS):
        table[model.pa_word(m)] = source.bits(16)
    return table


def sa_sequence(table, identity):
    group = model.group_of(identity)
    lane = identity % model.WORD_IDS
    return [model.element(table[model.sa_word(group, m)], lane) for m in range(model.SA_ELEMENTS)]


def set_sa_sequence(table, identity, codes, count=model.SA_ELEMENTS):
    group = model.group_of(identity)
    lane = identity % model.WORD_IDS
    for m in range(count):
        word = model.sa_word(group, m)
        table[word] = (table[word] & ~(3 << (2 * lane))) | (codes[m] << (2 * lane))


def pa_sequence(table, index):
    return [model.element(table[model.pa_word(m)], index) for m in range(model.PA_ELEMENTS)]


def set_pa_sequence(table, index, codes):
    for m in range(model.PA_ELEMENTS):
        word = model.pa_word(m)
        table[word] = (table[word] & ~(3 << (2 * index))) | (codes[m] << (2 * index))


# received symbols

QPSK = (1, 1j, -1, -1j)


def blank_symbol():
    return [[0j] * model.SUBCARRIERS for _ in range(2)]


def add_sequence(symbol, subcarriers, codes, gains, amplitude, slope):
    for k, code in zip(subcarriers, codes):
        rotation = cmath.exp(1j * slope * (k - model.SUBCARRIERS // 2))
        for antenna, gain in enumerate(gains):
            symbol[antenna][k] += amplitude * gain * rotation * QPSK[code]


def add_sa(symbol, table, identity, f, gains, amplitude, slope):
    segment = model.group_of(identity) // 8
    subcarriers = [model.sa_subcarrier(segment, m) + f for m in range(model.SA_ELEMENTS)]
    add_sequence(symbol, subcarriers, sa_sequence(table, identity), gains, amplitude, slope)


def add_pa(symbol, table, index, f, gains, amplitude, slope):
    subcarriers = [model.pa_subcarrier(m) + f for m in range(model.PA_ELEMENTS)]
    add_sequence(symbol, subcarriers, pa_sequence(table, index), gains, amplitude, slope)


def add_noise(symbol, source, sigma):
    for antenna in symbol:
        for k in range(model.SUBCARRIERS):
            re, im = source.gauss(sigma)
            antenna[k] += complex(re, im)


def quantize_component(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))


def quantize(symbol):
    words = []
    clipped = 0
    for k in range(model.SUBCARRIERS):
        antennas = []
        for antenna in symbol:
            sample = antenna[k]
            i = quantize_component(sample.real)
            q = quantize_component(sample.imag)
            clipped += (i != math.floor(sample.real + 0.5)) + (q != math.floor(sample.imag + 0.5))
            antennas.append((i, q))
        words.append(model.pack_beat(antennas))
    return words, clipped


def full_scale(value):
    return 2047 if value > 0 else -2048


def ctrl_value(prod_shift, acc_shift):
    return 1 | (prod_shift << 8) | (acc_shift << 12)


def channel(source, low, high):
    return [source.phase() * source.uniform(low, high) for _ in range(2)]


# cases

class Case:

    def __init__(self, name):
        self.name = name
        self.table = None
        self.sa = None
        self.pa = None
        self.ctrl = None
        self.true = None
        self.note = ""
        self.expect = None
        self.result = None
        self.results = {}


def case_typical():
    case = Case("typical")
    source = Source(0x7007)
    case.table = random_table(source)

    true_id = source.index(model.SA_IDS)
    pa_index = source.index(model.PA_SEQUENCES)
    f = source.index(5) - 2
    segment = model.group_of(true_id) // 8
    other_segment = (segment + 1 + source.index(2)) % 3
    interferer = 256 * other_segment + source.index(256)
    slope = source.uniform(-0.01, 0.01)
    gains = channel(source, 0.8, 1.2)
    weak_gains = [0.7 * gain for gain in channel(source, 0.8, 1.2)]

    sa = blank_symbol()
    add_sa(sa, case.table, true_id, f, gains, 700.0, slope)
    add_sa(sa, case.table, interferer, f, weak_gains, 700.0, slope)
    add_noise(sa, source, 120.0)
    pa = blank_symbol()
    add_pa(pa, case.table, pa_index, f, gains, 700.0, slope)
    add_pa(pa, case.table, pa_index, f, weak_gains, 700.0, slope)
    add_noise(pa, source, 120.0)
    case.sa, sa_clipped = quantize(sa)
    case.pa, pa_clipped = quantize(pa)
    case.ctrl = ctrl_value(8, 5)

    case.true = (true_id, pa_index, f)
    case.note = (
        "Random table. Cell %d and PA-preamble %d at offset %+d, each antenna "
        "with its own complex gain, a linear phase of %.4f rad per subcarrier "
        "and Gaussian noise. Cell %d in segment %d arrives 3 dB weaker with the "
        "same PA-preamble. %d samples clipped at the 12-bit range."
        % (true_id, pa_index, f, slope, interferer, other_segment, sa_clipped + pa_clipped))

    def expect(result):
        assert result.pa[:2] == (pa_index, f), "PA decision missed the true PA index or offset"
        assert result.final_list[0][1:] == (true_id, 0), "true cell is not first"
        assert interferer in [entry[1] for entry in result.final_list], "interfering cell not in the list"
    case.expect = expect
    return case


def case_offset():
    case = Case("offset")
    source = Source(0x7002)
    case.table = random_table(source)

    true_id = source.index(model.SA_IDS)
    pa_index = source.index(model.PA_SEQUENCES)
    other_pa = (pa_index + 1 + source.index(7)) % 8
    f = -1 - source.index(2)
    strong_f = f + 1
    slope = source.uniform(-0.01, 0.01)
    gains = channel(source, 0.8, 1.2)
    strong_gains = [1.6 * gain for gain in channel(source, 0.8, 1.2)]

    sa = blank_symbol()
    add_sa(sa, case.table, true_id, f, gains, 700.0, slope)
    add_noise(sa, source, 120.0)
    pa = blank_symbol()
    add_pa(pa, case.table, pa_index, f, gains, 700.0, slope)
    add_pa(pa, case.table, other_pa, strong_f, strong_gains, 700.0, slope)
    add_noise(pa, source, 120.0)
    case.sa, sa_clipped = quantize(sa)
    case.pa, pa_clipped = quantize(pa)
    case.ctrl = ctrl_value(8, 5)

    case.true = (true_id, pa_index, f)
    case.note = (
        "Random table. Cell %d and PA-preamble %d at offset %+d with noise. The "
        "PA symbol also carries PA-preamble %d 4 dB stronger at offset %+d, so "
        "the PA decision takes f1 = %+d and the cell is found only in the pass "
        "at f2 = %+d (offset index 1). %d samples clipped."
        % (true_id, pa_index, f, other_pa, strong_f, strong_f, f, sa_clipped + pa_clipped))

    def expect(result):
        assert result.pa[:3] == (other_pa, strong_f, f), "PA decision is not the planned one"
        assert result.final_list[0][1:] == (true_id, 1), "true cell is not first at offset index 1"
    case.expect = expect
    return case


def case_saturate():
    case = Case("saturate")
    source = Source(0x7003)
    case.table = random_table(source)

    true_id = source.index(model.SA_IDS)
    pa_index = source.index(model.PA_SEQUENCES)
    f = source.index(5) - 2
    elements = 7
    segment = model.group_of(true_id) // 8

    # full-scale samples on the first elements only, zero elsewhere
    sa_codes = sa_sequence(case.table, true_id)
    pa_codes = pa_sequence(case.table, pa_index)
    sa = [[(0, 0)] * 2 for _ in range(model.SUBCARRIERS)]
    pa = [[(0, 0)] * 2 for _ in range(model.SUBCARRIERS)]
    for m in range(elements):
        for symbol, k, code in ((sa, model.sa_subcarrier(segment, m) + f, sa_codes[m]),
                                (pa, model.pa_subcarrier(m) + f, pa_codes[m])):
            value = QPSK[code] * (1 + 1j)
            symbol[k] = [(full_scale(value.real), full_scale(value.imag)),
                         (full_scale(-value.imag), full_scale(value.real))]
    case.sa = [model.pack_beat(beat) for beat in sa]
    case.pa = [model.pack_beat(beat) for beat in pa]
    case.ctrl = ctrl_value(0, 0)

    case.true = (true_id, pa_index, f)
    case.note = (
        "Random table, shifts of 0. Cell %d and PA-preamble %d at offset %+d "
        "with full-scale samples (-2048 or 2047 in I and Q, both antennas) on "
        "their first %d elements and zero elsewhere. The energy is low, so the "
        "reciprocals are large, and every narrowing saturates: the products, "
        "the accumulator narrowing, the sum of squares (both components at "
        "-32768) and the reciprocal multiply. The generator checks that each "
        "of these clamps at least once. Most metrics are 65535, so the tie "
        "rules also decide the PA result and both lists."
        % (true_id, pa_index, f, elements))

    def expect(result):
        counts = result.monitor.saturations
        for kind in ("product", "accumulator", "square sum", "metric"):
            assert counts[kind] > 0, "no %s saturation" % kind
    case.expect = expect
    return case


def case_ties():
    case = Case("ties")
    source = Source(0x7004)
    case.table = random_table(source)

    # pa sequences 2 and 5 both constant, so their metrics are equal at
    # every offset, and offsets -2 and +2 see the same 120 products
    constant = [0] * model.PA_ELEMENTS
    set_pa_sequence(case.table, 2, constant)
    set_pa_sequence(case.table, 5, constant)
    pa_gains = channel(source, 0.8, 1.2)
    pa = blank_symbol()
    add_pa(pa, case.table, 5, 0, pa_gains, 700.0, 0.0)

    # ten copies of one sa sequence in segment 1, the last five only over
    # the partial length
    codes = [source.index(4) for _ in range(model.SA_ELEMENTS)]
    full_copies = [256 + 3, 256 + 17, 256 + 64 + 5, 256 + 96 + 5, 256 + 160 + 30]
    partial_copies = [256 + 9, 256 + 64 + 8, 256 + 128, 256 + 160 + 31, 256 + 224 + 1]
    for identity in full_copies:
        set_sa_sequence(case.table, identity, codes)
    for identity in partial_copies:
        set_sa_sequence(case.table, identity, codes, model.PARTIAL_READS)
    slope = source.uniform(-0.01, 0.01)
    gains = channel(source, 0.8, 1.2)
    sa = blank_symbol()
    add_sa(sa, case.table, full_copies[0], 0, gains, 700.0, slope)
    add_noise(sa, source, 120.0)
    case.sa, _ = quantize(sa)
    case.pa, _ = quantize(pa)
    case.ctrl = ctrl_value(8, 5)

    case.true = (full_copies[0], 5, 0)
    case.note = (
        "Random table with repeated sequences. PA-preambles 2 and 5 are both "
        "constant, and the PA symbol carries sequence 5 at offset 0 without "
        "noise or phase slope, so M(2, f) = M(5, f) at every offset and the "
        "offsets -2 and +2 see the same 120 products. Cells %s share one "
        "sequence, and cells %s share its first %d elements only. Cell %d is "
        "received at offset 0 with noise. All ten tie in the partial pass, the "
        "last two tie the eighth entry and are not taken, and the five full "
        "copies tie again in the full pass."
        % (", ".join(map(str, full_copies)), ", ".join(map(str, partial_copies)),
           model.PARTIAL_READS, full_copies[0]))

    def expect(result):
        ties = result.monitor.ties
        metrics = result.pa_metrics
        zero = model.OFFSETS.index(0)
        assert metrics[zero][2] == metrics[zero][5] == max(max(row) for row in metrics), \
            "PA sequences 2 and 5 do not tie for the maximum"
        assert max(metrics[0]) == max(metrics[4]), "offsets -2 and +2 do not tie"
        assert result.pa[:3] == (2, 0, -2), "PA tie rules not exercised as planned"
        copies = sorted(full_copies + partial_copies)
        assert [entry[1:] for entry in result.partial_list] == [(i, 0) for i in copies[:8]], \
            "partial list is not the first eight copies"
        assert len({entry[0] for entry in result.partial_list}) == 1, "partial metrics differ"
        for identity in copies[8:]:
            assert result.metric_store[identity] & 0xFFFF == result.partial_list[7][0], \
                "dropped copy does not tie the eighth entry"
        assert [entry[1] for entry in result.final_list[:5]] == full_copies, "full copies out of order"
        assert len({entry[0] for entry in result.final_list[:5]}) == 1, "full metrics differ"
        for kind in ("PA decision", "second offset", "partial list", "full list"):
            assert ties[kind] > 0, "no tie in the %s" % kind
    case.expect = expect
    return case


def case_silent():
    case = Case("silent")
    source = Source(0x7005)
    case.table = random_table(source)

    pa_index = source.index(model.PA_SEQUENCES)
    f = source.index(5) - 2
    slope = source.uniform(-0.01, 0.01)
    gains = channel(source, 0.8, 1.2)
    pa = blank_symbol()
    add_pa(pa, case.table, pa_index, f, gains, 90.0, slope)
    add_noise(pa, source, 10.0)
    case.sa = [0] * model.SUBCARRIERS
    case.pa, _ = quantize(pa)
    case.ctrl = ctrl_value(0, 9)

    case.true = (None, pa_index, f)
    case.note = (
        "Random table. The SA symbol is all zeros, so E = 0 and R_SA = 65535, "
        "every SA metric is 0 and the list keeps the first eight candidates "
        "(cells 0 to 7 at offset index 0). The PA symbol carries PA-preamble "
        "%d at offset %+d at a low level, so its energy is below 2^24 and "
        "R_PA saturates at 65535." % (pa_index, f))

    def expect(result):
        assert result.energy_register & 0xFFFF == 65535, "R_SA is not 65535"
        assert result.monitor.saturations["reciprocal"] == 1, "R_PA does not saturate"
        assert result.pa[:2] == (pa_index, f), "PA decision missed"
        assert [entry[1:] for entry in result.final_list] == [(i, 0) for i in range(8)], \
            "list is not cells 0 to 7 at offset index 0"
        assert all(entry[0] == 0 for entry in result.final_list), "an SA metric is not 0"
    case.expect = expect
    return case


def case_faint():
    case = Case("faint")
    source = Source(0x7006)
    case.table = random_table(source)

    true_id = source.index(model.SA_IDS)
    pa_index = source.index(model.PA_SEQUENCES)
    f = source.index(5) - 2
    slope = source.uniform(-0.01, 0.01)
    gains = channel(source, 0.9, 1.1)

    sa = blank_symbol()
    add_sa(sa, case.table, true_id, f, gains, 200.0, slope)
    add_noise(sa, source, 70.0)
    pa = blank_symbol()
    add_pa(pa, case.table, pa_index, f, gains, 200.0, slope)
    add_noise(pa, source, 70.0)
    case.sa, _ = quantize(sa)
    case.pa, _ = quantize(pa)
    case.ctrl = ctrl_value(3, 8)

    energies = (model.energy(case.sa), model.energy(case.pa))
    case.true = (true_id, pa_index, f)
    case.note = (
        "Random table. Cell %d and PA-preamble %d at offset %+d at a low level "
        "with noise. The symbol energies are %d (SA) and %d (PA), a little above "
        "2^24, so both reciprocals lie near the top of their range without "
        "saturating. There one step of R is a few hundred units of energy, and "
        "an error of a few units in the square of a single sample shows in "
        "ENERGY." % (true_id, pa_index, f, energies[0], energies[1]))

    def expect(result):
        for name, e in zip(("SA", "PA"), energies):
            assert (1 << 24) < e < (1 << 25), "%s energy is not between 2^24 and 2^25" % name
        assert result.monitor.saturations["reciprocal"] == 0, "a reciprocal saturates"
        assert result.pa[:2] == (pa_index, f), "PA decision missed the true PA index or offset"
        assert result.final_list[0][1:] == (true_id, 0), "true cell is not first"
    case.expect = expect
    return case


def case_tie_halves():
    case = Case("tie_halves")
    source = Source(0x7008)
    case.table = random_table(source)

    # two cells of table group 9, one in each 16-lane half of its words
    low = 256 + 32 + 12
    high = low + 15
    pa_index = source.index(model.PA_SEQUENCES)
    slope = source.uniform(-0.01, 0.01)
    gains = channel(source, 0.8, 1.2)
    sa = blank_symbol()
    add_sa(sa, case.table, low, 0, gains, 300.0, slope)
    add_sa(sa, case.table, high, 0, gains, 420.0, slope)
    add_noise(sa, source, 60.0)
    pa = blank_symbol()
    add_pa(pa, case.table, pa_index, 0, gains, 420.0, slope)
    add_noise(pa, source, 60.0)
    case.sa, _ = quantize(sa)
    case.pa, _ = quantize(pa)
    case.ctrl = ctrl_value(8, 2)

    case.true = (high, pa_index, 0)
    case.note = (
        "Random table. Cells %d and %d, 15 apart in table group %d and so in "
        "lanes %d and %d of one 32-lane group or in 16-lane groups %d and %d, "
        "are received at offset 0 through the same channel, cell %d 3 dB "
        "stronger, with PA-preamble %d and noise. Cell %d leads the partial "
        "list with the larger metric and cell %d follows, and with acc_shift 2 "
        "both full metrics saturate at 65535. At 16 lanes each has a full "
        "pass of its own and the earlier pass keeps the first place, so beats "
        "1 and 2 are cells %d and %d. At 32 lanes one pass drains both in lane "
        "order, so they are %d and %d."
        % (low, high, model.group_of(low), low % model.WORD_IDS, high % model.WORD_IDS,
           model.pass_group_of(low, 16), model.pass_group_of(high, 16),
           high, pa_index, high, low, high, low, low, high))

    def expect(result):
        assert result.pa[:2] == (pa_index, 0), "PA decision missed the true PA index or offset"
        assert [entry[1:] for entry in result.partial_list[:2]] == [(high, 0), (low, 0)], \
            "partial list does not start with cell %d, then %d" % (high, low)
        assert result.partial_list[0][0] > result.partial_list[1][0], "partial metrics tie"
        values = [entry[0] for entry in result.final_list]
        assert values[:2] == [65535, 65535] and values[2] < 65535, "not exactly two full metrics saturate"
        first = (high, low) if result.lanes == 16 else (low, high)
        assert tuple(entry[1] for entry in result.final_list[:2]) == first, \
            "tied cells out of order at %d lanes" % result.lanes
    case.expect = expect
    return case


# The cases below share one table, so that a run of the gating bench loads it
# once and then searches them in any order.

def shared_table():
    return random_table(Source(0x7100))


def single_cell_case(name, seed, true_id, f, amplitude, sigma, prod_shift, acc_shift):
    case = Case(name)
    source = Source(seed)
    case.table = shared_table()

    pa_index = source.index(model.PA_SEQUENCES)
    slope = source.uniform(-0.01, 0.01)
    gains = channel(source, 0.8, 1.2)
    sa = blank_symbol()
    add_sa(sa, case.table, true_id, f, gains, amplitude, slope)
    add_noise(sa, source, sigma)
    pa = blank_symbol()
    add_pa(pa, case.table, pa_index, f, gains, amplitude, slope)
    add_noise(pa, source, sigma)
    case.sa, sa_clipped = quantize(sa)
    case.pa, pa_clipped = quantize(pa)
    case.ctrl = ctrl_value(prod_shift, acc_shift)
    case.true = (true_id, pa_index, f)
    case.clipped = sa_clipped + pa_clipped
    return case


def case_last_offset():
    true_id = 752 + Source(0x7111).index(16)
    case = single_cell_case("last_offset", 0x7101, true_id, 2, 700.0, 120.0, 8, 5)
    pa_index = case.true[1]
    case.note = (
        "Random table, shared by this case and the three below so that a bench "
        "run loads it once. Cell %d, in the last lane group at either lane "
        "count (IDs 752 to 767 at 16 lanes, 736 to 767 at 32), and "
        "PA-preamble %d at offset +2 with noise, so the largest PA metric "
        "comes from the last offset of the PA pass and the cell from the last "
        "lane group of the partial pass at f1. %d samples clipped."
        % (true_id, pa_index, case.clipped))

    def expect(result):
        assert result.pa[:2] == (pa_index, 2), "PA decision is not PA-preamble %d at +2" % pa_index
        assert result.final_list[0][1:] == (true_id, 0), "cell of the last lane group is not first"
    case.expect = expect
    return case


def case_last_group():
    case = Case("last_group")
    source = Source(0x7102)
    case.table = shared_table()

    true_id = 752 + source.index(16)
    pa_index = source.index(model.PA_SEQUENCES)
    other_pa = (pa_index + 1 + source.index(7)) % 8
    f = 2
    strong_f = 1
    slope = source.uniform(-0.01, 0.01)
    gains = channel(source, 0.8, 1.2)
    strong_gains = [1.6 * gain for gain in channel(source, 0.8, 1.2)]

    sa = blank_symbol()
    add_sa(sa, case.table, true_id, f, gains, 700.0, slope)
    add_noise(sa, source, 120.0)
    pa = blank_symbol()
    add_pa(pa, case.table, pa_index, f, gains, 700.0, slope)
    add_pa(pa, case.table, other_pa, strong_f, strong_gains, 700.0, slope)
    add_noise(pa, source, 120.0)
    case.sa, sa_clipped = quantize(sa)
    case.pa, pa_clipped = quantize(pa)
    case.ctrl = ctrl_value(8, 5)

    case.true = (true_id, pa_index, f)
    case.note = (
        "Shared table. Cell %d, in the last lane group, and PA-preamble %d at offset "
        "+2 with noise. The PA symbol also carries PA-preamble %d 4 dB "
        "stronger at +1, so f1 = +1 and f2 = +2, and the cell is found in the "
        "last lane group of the last partial pass (offset index 1). %d "
        "samples clipped." % (true_id, pa_index, other_pa, sa_clipped + pa_clipped))

    def expect(result):
        assert result.pa[:3] == (other_pa, strong_f, f), "PA decision is not the planned one"
        assert result.final_list[0][1:] == (true_id, 1), "cell of the last lane group is not first at offset index 1"
    case.expect = expect
    return case


def case_strong():
    source = Source(0x7103)
    true_id = source.index(model.SA_IDS)
    f = source.index(5) - 2
    case = single_cell_case("strong", 0x7104, true_id, f, 900.0, 40.0, 8, 5)
    case.note = (
        "Shared table. Cell %d and PA-preamble %d at offset %+d, 900 units "
        "with little noise, so its partial metrics lie far above those of case "
        "weak. %d samples clipped." % (true_id, case.true[1], f, case.clipped))

    def expect(result):
        assert result.pa[:2] == case.true[1:], "PA decision missed the true PA index or offset"
        assert result.final_list[0][1:] == (true_id, 0), "true cell is not first"
    case.expect = expect
    return case


def case_weak():
    source = Source(0x7105)
    true_id = source.index(model.SA_IDS)
    f = source.index(5) - 2
    case = single_cell_case("weak", 0x7106, true_id, f, 450.0, 160.0, 9, 5)
    case.note = (
        "Shared table. Cell %d and PA-preamble %d at offset %+d, 450 units in "
        "strong noise, with a product shift one larger than case strong. Its "
        "symbols follow those of case "
        "strong, whose first partial entries, kept by a start that fails to "
        "clear the list, would outrank every candidate of this search. %d "
        "samples clipped." % (true_id, case.true[1], f, case.clipped))

    def expect(result):
        assert result.pa[:2] == case.true[1:], "PA decision missed the true PA index or offset"
        assert result.final_list[0][1:] == (true_id, 0), "true cell is not first"
    case.expect = expect
    return case


SHARED_BUILDERS = (case_last_offset, case_last_group, case_strong, case_weak)


# A start that misses the list clear, the reciprocal load or the shift load
# must change the result of any of these cases searched after any other.
def check_shared(cases):
    failures = []
    for first in cases:
        for second in cases:
            if first is second:
                continue
            if (first.result.energy_register & 0xFFFF) == (second.result.energy_register & 0xFFFF):
                failures.append("%s and %s share R_SA" % (first.name, second.name))
            if (first.result.energy_register >> 16) == (second.result.energy_register >> 16):
                failures.append("%s and %s share R_PA" % (first.name, second.name))
            if first.result.metric_store[0] == second.result.metric_store[0] or \
                    first.result.metric_store[767] == second.result.metric_store[767]:
                failures.append("%s and %s share metric store word 0 or 767" % (first.name, second.name))
    by_name = {case.name: case for case in cases}
    strong = by_name["strong"].result
    weak = by_name["weak"].result
    if by_name["strong"].ctrl == by_name["weak"].ctrl:
        failures.append("strong and weak share CTRL")
    if strong.partial_list[1][0] <= weak.partial_list[0][0]:
        failures.append("the first two partial entries of strong do not outrank every entry of weak")
    weak_entries = {entry[1:] for entry in weak.partial_list}
    if any(entry[1:] in weak_entries for entry in strong.partial_list[:2]):
        failures.append("strong and weak share a leading partial entry")
    return failures


CASE_BUILDERS = (case_typical, case_offset, case_saturate, case_ties, case_silent, case_faint,
                 case_tie_halves) + SHARED_BUILDERS


# Only the order of the full list may depend on LANES. The other expected
# files are written once and must hold at every lane count.
def lane_differences(first, second):
    differences = []
    if first.partial_list != second.partial_list:
        differences.append("partial list")
    if first.metric_store != second.metric_store:
        differences.append("metric store")
    if first.energy_register != second.energy_register:
        differences.append("ENERGY")
    return differences


# output

def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    result = case.result
    model.write_hex(os.path.join(folder, "table.hex"), case.table, 16)
    model.write_hex(os.path.join(folder, "sa.hex"), case.sa, 12)
    model.write_hex(os.path.join(folder, "pa.hex"), case.pa, 12)
    model.write_hex(os.path.join(folder, "ctrl.hex"), [case.ctrl], 8)
    for lanes, lane_result in sorted(case.results.items()):
        model.write_hex(os.path.join(folder, model.results_name(lanes)), lane_result.beats, 8)
    model.write_hex(os.path.join(folder, "metric.hex"), result.metric_store, 8)
    model.write_hex(os.path.join(folder, "energy.hex"), [result.energy_register], 8)


def counts_text(counter, kinds):
    return ", ".join("%s %d" % (kind, counter[kind]) for kind in kinds)


SATURATION_KINDS = ("product", "accumulator", "square sum", "metric", "reciprocal")
TIE_KINDS = ("PA decision", "second offset", "partial list", "full list")


def summary(case):
    result = case.result
    true_id, pa_index, f = case.true
    found = " ".join("%d/%d" % entry[1:] for entry in result.final_list)
    return ("%s: true cell %s PA %d f %+d | found PA %d f1 %+d f2 %+d, list %s | "
            "saturations: %s | ties: %s"
            % (case.name, "none" if true_id is None else true_id, pa_index, f,
               result.pa[0], result.pa[1], result.pa[2], found,
               counts_text(result.monitor.saturations, SATURATION_KINDS),
               counts_text(result.monitor.ties, TIE_KINDS)))


README_HEAD = """Test cases
==========

Each folder below holds the inputs and the expected outputs of one whole
search. The files are generated by model/gen_cases.py from fixed seeds, and
running it again gives identical files. The expected outputs come from the
reference model in model/psync_model.py, which also checks a folder on its
own (``python3 model/psync_model.py tests/cases/NAME --check``, with
``--lanes 32`` against results_32.hex).

Every file is plain hexadecimal for ``$readmemh``, one word per line and
without comments.

=============== ======= ====== ====================================================
file            lines   digits content
=============== ======= ====== ====================================================
table.hex       4096    16     sequence table, word 0 first, unread words 0
sa.hex          512     12     SA-preamble symbol, fft_data of subcarrier 0 to 511
pa.hex          512     12     PA-preamble symbol, fft_data of subcarrier 0 to 511
ctrl.hex        1       8      CTRL value to write, enable set
results.hex     9       8      result beats 0 to 8 at 16 lanes
results_32.hex  9       8      result beats 0 to 8 at 32 lanes
metric.hex      768     8      metric store words 0 to 767 after the search
energy.hex      1       8      ENERGY after both symbols are stored
=============== ======= ====== ====================================================

Only the order of survivors with equal full metrics depends on the lane
count, and a list at 32 lanes is given below where it differs. The counts
after each case are those of the model run at 16 lanes.
A saturation is counted once for each value that the narrowing clamps (I and
Q separately for products and accumulators), and a tie once for each
candidate that meets an equal metric already in the list, or for each metric
equal to the winner in the PA decision and the choice of f2.

Cases
-----
"""


def list_text(result):
    return ", ".join("%d/%d" % entry[1:] for entry in result.final_list)


def readme(cases):
    lines = [README_HEAD]
    for case in cases:
        result = case.result
        lines.append(case.name)
        lines.append("~" * len(case.name))
        lines.append("")
        lines.append(wrap(case.note))
        lines.append("")
        text = ("CTRL is 0x%08x. The model finds PA-preamble %d with f1 = %+d and "
                "f2 = %+d, and the list %s (cell ID/offset index)."
                % (case.ctrl, result.pa[0], result.pa[1], result.pa[2], list_text(result)))
        for lanes, lane_result in sorted(case.results.items()):
            if lane_result.final_list != result.final_list:
                text += " At %d lanes the list is %s." % (lanes, list_text(lane_result))
        lines.append(wrap(text))
        lines.append("")
        lines.append(wrap("Saturations: %s. Ties: %s."
                          % (counts_text(result.monitor.saturations, SATURATION_KINDS),
                             counts_text(result.monitor.ties, TIE_KINDS))))
        lines.append("")
    return "\n".join(lines)


def wrap(text, width=78):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = word if not line else line + " " + word
    lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases into tests/cases.")
    parser.add_argument("--output", default=CASES, help="cases folder (default tests/cases)")
    args = parser.parse_args()

    cases = []
    failed = False
    for builder in CASE_BUILDERS:
        case = builder()
        case.results = {lanes: model.search(case.table, case.sa, case.pa, case.ctrl, lanes=lanes)
                        for lanes in model.LANE_CHOICES}
        case.result = case.results[model.LANES]
        for lanes, result in sorted(case.results.items()):
            try:
                case.expect(result)
            except AssertionError as error:
                print("FAIL %s at %d lanes: %s" % (case.name, lanes, error))
                failed = True
            for difference in lane_differences(case.result, result):
                print("FAIL %s: %s differs at %d lanes" % (case.name, difference, lanes))
                failed = True
        write_case(case, os.path.join(args.output, case.name))
        print(summary(case))
        cases.append(case)

    for failure in check_shared(cases[-len(SHARED_BUILDERS):]):
        print("FAIL shared table cases: %s" % failure)
        failed = True

    with open(os.path.join(args.output, "README.rst"), "w") as stream:
        stream.write(readme(cases))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
