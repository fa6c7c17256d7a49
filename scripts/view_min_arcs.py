#!/usr/bin/env python3
"""Add earliest-arrival arcs to a timing view written by write_timing_model.

write_timing_model gives each clocked output one arc, built from the
output's latest arrival. Where several registers reach an output through
logic, the earliest arrival is shorter, and a top that reads the view would
time hold against the later figure. For each output whose earliest arrival
(from the table that scripts/write_views.tcl writes in the same session) is
earlier than its latest by more than 0.5 ps, a second timing group with the
same clock and type is added: its cell_rise and cell_fall tables are the
first arc's, shifted by the difference, and it carries min_delay_flag. A
timer that honours the flag uses it for hold only; one that reads parallel
arcs takes the later for setup and the earlier for hold, as intended.
OpenSTA drops a second timing group with the same pins, type and
conditions as a duplicate; the sdf_cond string, which names the arc in an
SDF file and does not enter the timing, keeps the two apart.

The optional CONSTRAINTS table gives, for each input, clock, edge and
side, how much the SDC's derates tighten the input's window in the flat
block. The top's derates do not reach the model's setup and hold arcs, so
that amount is added to them.

Usage: view_min_arcs.py RAW_LIB ARRIVALS OUT_LIB [CONSTRAINTS]
Fails on an unparsed table line, an empty table, or a table entry whose
port and clock have no arc of its kind in the view.
"""
import re
import sys


def fail(message):
    print(f"view_min_arcs: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    arrivals = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("max", "min"):
                fail(f"{path}:{number}: unparsed line {line!r}")
            port, clock, rf, side, value = fields
            try:
                value = float(value)
            except ValueError:
                fail(f"{path}:{number}: unparsed time {value!r}")
            entry = arrivals.setdefault((port, clock), {})
            key = (rf, side)
            if key in entry:
                value = max(entry[key], value) if side == "max" else min(entry[key], value)
            entry[key] = value
    if not arrivals:
        fail(f"{path}: no arrivals")
    return arrivals


def read_constraints(path):
    tighter = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("max", "min"):
                fail(f"{path}:{number}: unparsed line {line!r}")
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed time {fields[4]!r}")
            tighter[(fields[0], fields[1], fields[3], fields[2])] = value
    if not tighter:
        fail(f"{path}: no constraints")
    return tighter


def shifts(entry):
    result = {}
    for rf in ("rise", "fall"):
        if (rf, "max") in entry and (rf, "min") in entry:
            result[rf] = entry[(rf, "min")] - entry[(rf, "max")]
    return result


def shift_values(block, group, delta):
    """Shift every number in the values() of each GROUP(...) { } in block."""
    out = []
    position = 0
    pattern = re.compile(r"\b" + group + r"\([^)]*\)\s*\{")
    while True:
        match = pattern.search(block, position)
        if not match:
            out.append(block[position:])
            return "".join(out)
        end = block.index("}", match.end())
        body = block[match.end():end]
        values = re.search(r'values\(([^;]*)\);', body, re.S)
        if not values:
            fail(f"{group} without values")
        text = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                      lambda number: f"{float(number.group(0)) + delta:.5f}",
                      values.group(1))
        body = body[:values.start(1)] + text + body[values.end(1):]
        out.append(block[position:match.end()] + body)
        position = end


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: view_min_arcs.py RAW_LIB ARRIVALS OUT_LIB [CONSTRAINTS]")
    raw, table, target = sys.argv[1:4]
    arrivals = read_table(table)
    tighter = read_constraints(sys.argv[4]) if len(sys.argv) == 5 else {}
    checks_seen = set()
    checks_shifted = 0
    with open(raw) as source:
        lines = source.readlines()

    out = []
    pin = None
    seen = set()
    added = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            depth = 0
            block = []
            while True:
                block.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
                if index == len(lines):
                    fail(f"{raw}: timing group of {pin} not closed")
            text = "".join(block)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
            kind = re.search(r"timing_type\s*:\s*(\w+)", text)
            if tighter and related and kind and re.match(r"(setup|hold)_(rising|falling)$", kind.group(1)):
                side = "max" if kind.group(1).startswith("setup") else "min"
                for rf, group in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    key = (pin, related.group(1), side, rf)
                    if key in tighter:
                        checks_seen.add(key)
                        text = shift_values(text, group, max(tighter[key], 0.0))
                        checks_shifted += 1
            out.append(text)
            if related and kind and kind.group(1) in ("rising_edge", "falling_edge"):
                key = (pin, related.group(1))
                seen.add(key)
                delta = shifts(arrivals.get(key, {}))
                if any(value < -0.0005 for value in delta.values()):
                    copy = text
                    for rf, group in (("rise", "cell_rise"), ("fall", "cell_fall")):
                        copy = shift_values(copy, group, min(delta.get(rf, 0.0), 0.0))
                    copy = re.sub(r"^([ \t]*)timing_type\s*:\s*\w+\s*;\n",
                                  lambda m: m.group(0) + m.group(1) + "min_delay_flag : true;\n"
                                  + m.group(1) + "sdf_cond : \"min_delay\";\n",
                                  copy, count=1, flags=re.M)
                    out.append(copy)
                    added.append((pin, related.group(1), delta))
            continue
        out.append(line)
        index += 1

    unmatched = sorted(key for key in tighter if key not in checks_seen)
    if unmatched:
        fail(f"no setup or hold arc in {raw} for " + ", ".join(
            f"{port} {side} {rf} ({clock})" for port, clock, side, rf in unmatched[:10]))
    missing = sorted(key for key in arrivals if key not in seen)
    if missing:
        fail(f"no clocked arc in {raw} for " + ", ".join(f"{port} ({clock})" for port, clock in missing[:10]))
    with open(target, "w") as sink:
        sink.writelines(out)
    for pin, clock, delta in added:
        print("view_min_arcs: %s from %s: earliest arrival %s" % (
            pin, clock, ", ".join(f"{rf} {value:+.3f} ns" for rf, value in sorted(delta.items()))))
    print(f"view_min_arcs: {len(added)} earliest-arrival arcs added, {len(seen)} clocked arcs read")
    if tighter:
        print(f"view_min_arcs: {checks_shifted} setup and hold constraints tightened by the derates, "
              f"up to {max(tighter.values()):.3f} ns")


if __name__ == "__main__":
    main()
