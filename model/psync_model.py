#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

WORD_IDS = 32
# lanes of the engine: a full pass covers the survivors that share a lane group
LANES = 16
LANE_CHOICES = (16, 32)
SUBCARRIERS = 512
TABLE_WORDS = 4096
SA_GROUPS = 24
SA_ELEMENTS = 144
SA_IDS = 768
PARTIAL_READS = 49
PA_ELEMENTS = 124
PA_SEQUENCES = 8
PA_BASE = 3584
OFFSETS = (-2, -1, 0, 1, 2)
LIST_SIZE = 8
RESULT_BEATS = 9
ACC_BITS = 24


# subcarrier maps

def sa_subcarrier(segment, m):
    return 40 + segment + 3 * m + (1 if m >= 72 else 0)


def pa_subcarrier(m):
    return 132 + 2 * m + (1 if m >= 62 else 0)


def sa_word(group, m):
    return SA_ELEMENTS * group + m


def pa_word(m):
    return PA_BASE + m


def group_of(cell_id):
    return cell_id // WORD_IDS


def pass_group_of(cell_id, lanes=LANES):
    return cell_id // lanes


def cell_id(group, lane):
    segment = group // 8
    block = group % 8
    return 256 * segment + 32 * block + lane


# fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def usat16(value):
    return max(0, min(65535, value))


def narrow(value, shift):
    return sat16(value >> shift)


# input words

def unpack_beat(word):
    fields = [signed(word >> (12 * index), 12) for index in range(4)]
    return ((fields[0], fields[1]), (fields[2], fields[3]))


def pack_beat(antennas):
    word = 0
    for index, (i, q) in enumerate(antennas):
        word |= (i & 0xFFF) << (24 * index)
        word |= (q & 0xFFF) << (24 * index + 12)
    return word


# differential product

def product(first, second):
    """D for two consecutive reads, first = Y[m], second = Y[m+1]."""
    real = 0
    imag = 0
    for (i0, q0), (i1, q1) in zip(first, second):
        real += i1 * i0 + q1 * q0
        imag += q1 * i0 - i1 * q0
    return real, imag


def narrow_product(d, prod_shift):
    return narrow(d[0], prod_shift), narrow(d[1], prod_shift)


# lanes

def element(word, lane):
    return (word >> (2 * lane)) & 3


def differential_code(first, second):
    return (second - first) & 3


def rotate(p, d):
    i, q = p
    if d == 0:
        return i, q
    if d == 1:
        return q, -i
    if d == 2:
        return -i, -q
    return -q, i


def lane_step(acc, p, d):
    r = rotate(p, d)
    acc_i = acc[0] + r[0]
    acc_q = acc[1] + r[1]
    limit = 1 << (ACC_BITS - 1)
    if not (-limit <= acc_i < limit and -limit <= acc_q < limit):
        raise ArithmeticError("lane accumulator leaves 24 bits")
    return acc_i, acc_q


# metric

def metric_terms(acc, acc_shift, recip):
    """(a_I, a_Q, S, s, M) for one finished accumulator pair."""
    a_i = narrow(acc[0], acc_shift)
    a_q = narrow(acc[1], acc_shift)
    square_sum = a_i * a_i + a_q * a_q
    s = usat16(square_sum >> 15)
    m = usat16((s * recip) >> 12)
    return a_i, a_q, square_sum, s, m


def metric(acc, acc_shift, recip):
    return metric_terms(acc, acc_shift, recip)[4]


# symbol energy

def energy(symbol):
    total = 0
    for word in symbol:
        for i, q in unpack_beat(word):
            total += i * i + q * q
    return total


def reciprocal(e):
    if e == 0:
        return 65535
    return usat16((1 << 40) // e)


# survivor list

def insert_position(entries, value):
    position = 0
    for index, entry in enumerate(entries):
        if entry[0] >= value:
            position = index + 1
    return position


def insert(entries, candidate):
    """candidate is (metric, ID, offset index); returns the new list."""
    position = insert_position(entries, candidate[0])
    updated = list(entries[:position]) + [candidate] + list(entries[position:])
    return updated[:LIST_SIZE]


# PA decision

def pa_decision(metrics):
    """metrics[k][p] for offset OFFSETS[k]; returns (p*, f1, f2, PA metric)."""
    best = None
    for k, row in enumerate(metrics):
        for p, value in enumerate(row):
            if best is None or value > best[0]:
                best = (value, p, k)
    pa_metric, p_star, k1 = best

    second = None
    for k, row in enumerate(metrics):
        if k == k1:
            continue
        peak = max(row)
        if second is None or peak > second[0]:
            second = (peak, k)
    return p_star, OFFSETS[k1], OFFSETS[second[1]], pa_metric


# result words

def pa_beat(p_star, f1, f2, pa_metric):
    return (p_star << 24) | ((f1 & 7) << 20) | ((f2 & 7) << 16) | pa_metric


def survivor_beat(number, entry):
    value, identity, offset_index = entry
    return (number << 28) | (offset_index << 26) | (identity << 16) | value


def ctrl_fields(ctrl):
    return ctrl & 1, (ctrl >> 8) & 15, (ctrl >> 12) & 15


# monitor: saturation and tie counts, optional trace

class Monitor:

    def __init__(self, trace_dir=None):
        self.saturations = Counter()
        self.ties = Counter()
        self.trace_dir = trace_dir
        self.stream = None
        if trace_dir:
            os.makedirs(trace_dir, exist_ok=True)

    def begin(self, name):
        self.end()
        if self.trace_dir:
            self.stream = open(os.path.join(self.trace_dir, name + ".txt"), "w")

    def write(self, line):
        if self.stream:
            self.stream.write(line + "\n")

    def end(self):
        if self.stream:
            self.stream.close()
            self.stream = None

    def narrow(self, kind, value, shift):
        shifted = value >> shift
        result = sat16(shifted)
        if result != shifted:
            self.saturations[kind] += 1
        return result

    def list_insert(self, kind, entries, candidate):
        if any(entry[0] == candidate[0] for entry in entries):
            self.ties[kind] += 1
        updated = insert(entries, candidate)
        self.write("insert %s -> %s" % (format_entry(candidate), format_list(updated)))
        return updated


def format_entry(entry):
    return "(%d id=%d o=%d)" % entry


def format_list(entries):
    return "[" + " ".join(format_entry(entry) for entry in entries) + "]"


# full-pass plan

# The first survivor not yet covered starts a pass over its lane group and
# offset index. A pass drains its lanes in order, so survivors with equal full
# metrics keep list order across lane groups and take lane order within one.
def full_pass_plan(survivors, lanes=LANES):
    """(table group, offset index, lanes in the word) of each pass in order."""
    plan = []
    covered = [False] * len(survivors)
    for first, (_, identity, offset_index) in enumerate(survivors):
        if covered[first]:
            continue
        word_lanes = []
        for index in range(first, len(survivors)):
            other = survivors[index]
            if pass_group_of(other[1], lanes) == pass_group_of(identity, lanes) and other[2] == offset_index:
                covered[index] = True
                word_lanes.append(other[1] % WORD_IDS)
        plan.append((group_of(identity), offset_index, sorted(word_lanes)))
    return plan


# one pass

def correlate(symbol, subcarriers, words, lanes, prod_shift, monitor):
    """Accumulators of the enabled lanes after one pass of len(words) reads."""
    reads = [unpack_beat(symbol[k]) for k in subcarriers]
    products = []
    for m in range(len(reads) - 1):
        d = product(reads[m], reads[m + 1])
        p = (monitor.narrow("product", d[0], prod_shift),
             monitor.narrow("product", d[1], prod_shift))
        products.append(p)
        monitor.write("product m=%d k=%d,%d D=(%d,%d) P=(%d,%d)"
                      % (m, subcarriers[m], subcarriers[m + 1], d[0], d[1], p[0], p[1]))

    accumulators = {}
    for lane in lanes:
        acc = (0, 0)
        for m, p in enumerate(products):
            d = differential_code(element(words[m], lane), element(words[m + 1], lane))
            acc = lane_step(acc, p, d)
        accumulators[lane] = acc
        monitor.write("lane %d acc=(%d,%d)" % (lane, acc[0], acc[1]))
    return accumulators


def lane_metric(acc, acc_shift, recip, monitor, label):
    a_i, a_q, square_sum, s, value = metric_terms(acc, acc_shift, recip)
    for narrowed, component in ((a_i, acc[0]), (a_q, acc[1])):
        if narrowed != component >> acc_shift:
            monitor.saturations["accumulator"] += 1
    if s != square_sum >> 15:
        monitor.saturations["square sum"] += 1
    if value != (s * recip) >> 12:
        monitor.saturations["metric"] += 1
    monitor.write("metric %s a=(%d,%d) S=%d s=%d M=%d" % (label, a_i, a_q, square_sum, s, value))
    return value


# whole search

class Result:

    def __init__(self):
        self.beats = []
        self.metric_store = [0] * SA_IDS
        self.energy_register = 0
        self.pa_metrics = []
        self.partial_list = []
        self.final_list = []
        self.pa = None
        self.full_passes = 0
        self.lanes = LANES
        self.monitor = None


def search(table, sa_symbol, pa_symbol, ctrl, monitor=None, lanes=LANES):
    if lanes not in LANE_CHOICES:
        raise ValueError("LANES must be 16 or 32, not %r" % lanes)
    if monitor is None:
        monitor = Monitor()
    _, prod_shift, acc_shift = ctrl_fields(ctrl)
    result = Result()
    result.lanes = lanes
    result.monitor = monitor

    # symbol energy
    e_sa = energy(sa_symbol)
    e_pa = energy(pa_symbol)
    r_sa = reciprocal(e_sa)
    r_pa = reciprocal(e_pa)
    for e, r in ((e_sa, r_sa), (e_pa, r_pa)):
        if e and r != (1 << 40) // e:
            monitor.saturations["reciprocal"] += 1
    result.energy_register = (r_pa << 16) | r_sa
    monitor.begin("energy")
    monitor.write("E_SA=%d R_SA=%d E_PA=%d R_PA=%d prod_shift=%d acc_shift=%d"
                  % (e_sa, r_sa, e_pa, r_pa, prod_shift, acc_shift))

    # PA pass
    pa_words = [table[pa_word(m)] for m in range(PA_ELEMENTS)]
    for f in OFFSETS:
        monitor.begin("pa_f%+d" % f)
        subcarriers = [pa_subcarrier(m) + f for m in range(PA_ELEMENTS)]
        sequences = range(PA_SEQUENCES)
        accumulators = correlate(pa_symbol, subcarriers, pa_words, sequences, prod_shift, monitor)
        row = [lane_metric(accumulators[p], acc_shift, r_pa, monitor, "p=%d" % p) for p in sequences]
        result.pa_metrics.append(row)

    p_star, f1, f2, pa_metric = pa_decision(result.pa_metrics)
    result.pa = (p_star, f1, f2, pa_metric)
    flat = [value for row in result.pa_metrics for value in row]
    monitor.ties["PA decision"] += flat.count(pa_metric) - 1
    peaks = [max(row) for k, row in enumerate(result.pa_metrics) if OFFSETS[k] != f1]
    monitor.ties["second offset"] += peaks.count(max(peaks)) - 1
    monitor.begin("pa_decision")
    monitor.write("p*=%d f1=%+d f2=%+d metric=%d" % result.pa)

    # SA partial pass
    offsets = (f1, f2)
    survivors = []
    for offset_index, f in enumerate(offsets):
        for group in range(SA_GROUPS):
            monitor.begin("partial_o%d_g%02d" % (offset_index, group))
            segment = group // 8
            subcarriers = [sa_subcarrier(segment, m) + f for m in range(PARTIAL_READS)]
            words = [table[sa_word(group, m)] for m in range(PARTIAL_READS)]
            accumulators = correlate(sa_symbol, subcarriers, words, range(WORD_IDS), prod_shift, monitor)
            for lane in range(WORD_IDS):
                identity = cell_id(group, lane)
                value = lane_metric(accumulators[lane], acc_shift, r_sa, monitor, "id=%d" % identity)
                shift = 16 * offset_index
                result.metric_store[identity] &= ~(0xFFFF << shift)
                result.metric_store[identity] |= value << shift
                survivors = monitor.list_insert("partial list", survivors, (value, identity, offset_index))
    result.partial_list = survivors

    # SA full passes
    final = []
    plan = full_pass_plan(survivors, lanes)
    for number, (group, offset_index, word_lanes) in enumerate(plan):
        monitor.begin("full_pass%d" % number)
        monitor.write("group=%d o=%d lanes=%s" % (group, offset_index, word_lanes))
        segment = group // 8
        f = offsets[offset_index]
        subcarriers = [sa_subcarrier(segment, m) + f for m in range(SA_ELEMENTS)]
        words = [table[sa_word(group, m)] for m in range(SA_ELEMENTS)]
        accumulators = correlate(sa_symbol, subcarriers, words, word_lanes, prod_shift, monitor)
        for lane in word_lanes:
            identity = cell_id(group, lane)
            value = lane_metric(accumulators[lane], acc_shift, r_sa, monitor, "id=%d" % identity)
            final = monitor.list_insert("full list", final, (value, identity, offset_index))
    result.final_list = final
    result.full_passes = len(plan)

    # result beats
    result.beats = [pa_beat(p_star, f1, f2, pa_metric)]
    for number, entry in enumerate(final, start=1):
        result.beats.append(survivor_beat(number, entry))
    monitor.begin("results")
    for number, beat in enumerate(result.beats):
        monitor.write("beat %d %08x" % (number, beat))
    monitor.end()
    return result


# case files

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream.read().split()]


def write_hex(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write("%0*x\n" % (digits, value))


def load_case(folder):
    table = read_hex(os.path.join(folder, "table.hex"))
    sa_symbol = read_hex(os.path.join(folder, "sa.hex"))
    pa_symbol = read_hex(os.path.join(folder, "pa.hex"))
    ctrl = read_hex(os.path.join(folder, "ctrl.hex"))
    if len(table) != TABLE_WORDS or len(sa_symbol) != SUBCARRIERS or len(pa_symbol) != SUBCARRIERS or len(ctrl) != 1:
        raise ValueError("%s: wrong number of words in an input file" % folder)
    return table, sa_symbol, pa_symbol, ctrl[0]


def results_name(lanes):
    return "results.hex" if lanes == LANES else "results_%d.hex" % lanes


def check_case(folder, result):
    expected = {
        results_name(result.lanes): result.beats,
        "metric.hex": result.metric_store,
        "energy.hex": [result.energy_register],
    }
    failures = 0
    for name, values in expected.items():
        if not os.path.exists(os.path.join(folder, name)):
            failures += 1
            print("MISSING %s %s" % (folder, name))
            continue
        stored = read_hex(os.path.join(folder, name))
        if stored != values:
            failures += 1
            print("MISMATCH %s %s" % (folder, name))
    return failures


def trace_folder_allowed(path):
    # traces belong under build/, never in the source tree
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = os.path.join(repository, "build")
    absolute = os.path.abspath(path)
    if absolute == build or absolute.startswith(build + os.sep):
        return True
    real = os.path.realpath(path)
    return not (real == os.path.realpath(repository) or real.startswith(os.path.realpath(repository) + os.sep))


def main():
    parser = argparse.ArgumentParser(description="Run the psync search on a case folder.")
    parser.add_argument("case", help="folder with table.hex, sa.hex, pa.hex and ctrl.hex")
    parser.add_argument("--trace", metavar="FOLDER", help="write a per-pass trace into FOLDER (under build/)")
    parser.add_argument("--check", action="store_true",
                        help="compare with results.hex (results_32.hex at 32 lanes), metric.hex and energy.hex "
                             "in the case folder")
    parser.add_argument("--lanes", type=int, default=LANES, choices=LANE_CHOICES,
                        help="lanes of the engine (default %d)" % LANES)
    args = parser.parse_args()

    if args.trace and not trace_folder_allowed(args.trace):
        parser.error("trace folder must be under build/ or outside the repository")

    table, sa_symbol, pa_symbol, ctrl = load_case(args.case)
    result = search(table, sa_symbol, pa_symbol, ctrl, Monitor(args.trace), args.lanes)
    for number, beat in enumerate(result.beats):
        print("beat %d %08x" % (number, beat))
    print("energy %08x" % result.energy_register)

    if args.check:
        failures = check_case(args.case, result)
        print("check %s at %d lanes: %s" % (args.case, args.lanes, "FAIL" if failures else "PASS"))
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
