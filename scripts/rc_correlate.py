#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BUCKETS = [(0, 50, "<50"), (50, 200, "50-200"), (200, 500, "200-500"), (500, 1e9, ">500")]


def read_spef(path, wanted=None):
    """Per net: wire capacitance (pF, coupling counted to ground) and the sum of
    its resistors (ohm)."""
    names = {}
    c_scale = 1.0
    r_scale = 1.0
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                net = name if wanted is None or name in wanted else None
                if net is not None:
                    nets[net] = [0.0, 0.0, 0]
                section = None
            elif net is None:
                fields = line.split()
                if section == "map" and len(fields) == 2 and line.startswith("*"):
                    names[fields[0]] = fields[1]
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*"):
                continue
            elif section == "cap":
                fields = line.split()
                if len(fields) >= 3:
                    nets[net][0] += float(fields[-1]) * c_scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[-1]) * r_scale
                    nets[net][2] += 1
    return nets


def plain(name):
    return name.replace("\\", "").strip("{}")


def read_lengths(path):
    """Per net: total length, pins, vias and length per layer (um)."""
    nets = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            fields = line.split()
            if len(fields) < 4:
                continue
            row = dict(zip(header, fields))
            layers = {layer: float(row.get(layer + "_wl", 0)) for layer in LAYERS}
            nets[plain(row["net"])] = {
                "length": float(row["total_wl"]),
                "pins": int(row["#pins"]),
                "vias": int(row.get("#vias", 0)),
                "layers": layers,
            }
    return nets


def read_stages(path):
    stages = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) < 16:
                continue
            index, net, source, driver, load = [plain(field) for field in fields[:5]]
            values = [float(x) if x not in ("", "NULL") else float("nan") for x in fields[5:16]]
            arrival_in, arrival_driver, arrival_load = values[0:2], values[2:4], values[4:6]
            wire = max(arrival_load[k] - arrival_driver[k] for k in range(2))
            stage = max(arrival_load) - max(arrival_in)
            stages.append({
                "path": int(index), "net": net, "driver": driver, "load": load,
                "wire": wire, "stage": stage, "cell": max(arrival_driver) - max(arrival_in),
                "slew_driver": max(values[6:8]), "slew_load": max(values[8:10]), "load_c": values[10],
            })
    return stages


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            key, value = line.split(None, 1)
            figures[key] = value.strip()
    return figures


def bucket(length):
    for low, high, name in BUCKETS:
        if low <= length < high:
            return name
    return BUCKETS[-1][2]


def dominant(layers):
    layer = max(LAYERS, key=lambda name: layers[name])
    return layer if layers[layer] > 0 else "none"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def nnls(matrix, target, iterations=500):
    """Non-negative least squares by projected coordinate descent."""
    x = numpy.zeros(matrix.shape[1])
    gram = matrix.T @ matrix
    rhs = matrix.T @ target
    for _ in range(iterations):
        for j in range(len(x)):
            if gram[j, j] > 0:
                x[j] = max(0.0, x[j] + (rhs[j] - gram[j] @ x) / gram[j, j])
    return x


def compare(args):
    ext_stages = read_stages(args.ext + ".stages")
    ext_routes = read_lengths(args.ext + ".paths_wl.csv")
    nets = {stage["net"] for stage in ext_stages}
    ext_spef = read_spef(args.ext_spef, nets)
    ext_summary = read_summary(args.ext + ".summary")

    summary_rows = [["extraction", ext_summary["setup_wns"], ext_summary["setup_tns"],
                     ext_summary["max_slew_pins"], ext_summary["max_capacitance_pins"]]]
    for est in args.est:
        label, prefix = est.split("=", 1)
        est_summary = read_summary(prefix + ".summary")
        summary_rows.append([label, est_summary["setup_wns"], est_summary["setup_tns"],
                             est_summary["max_slew_pins"], est_summary["max_capacitance_pins"]])
    print("Worst slack and violations at slow\n")
    print(table(summary_rows, ["view", "WNS ns", "TNS ns", "slew pins", "cap pins"]))

    for est in args.est:
        label, prefix = est.split("=", 1)
        est_stages = {(s["driver"], s["load"]): s for s in read_stages(prefix + ".stages")}
        est_routes = read_lengths(prefix + ".paths_wl.csv")
        est_spef = read_spef(prefix + "_slow.spef", nets)

        # one record per net, on its worst stage in the extracted view
        per_net = {}
        for stage in ext_stages:
            key = (stage["driver"], stage["load"])
            if key not in est_stages or stage["net"] not in ext_routes or stage["net"] not in est_routes:
                continue
            known = per_net.get(stage["net"])
            if known is None or stage["wire"] > known[0]["wire"]:
                per_net[stage["net"]] = (stage, est_stages[key])

        groups = {"layer": collections.defaultdict(list), "length": collections.defaultdict(list)}
        detail = []
        for net, (ext, est_stage) in per_net.items():
            routed = ext_routes[net]
            guide = est_routes[net]
            record = {
                "c_ext": ext_spef.get(net, [0, 0, 0])[0] * 1e3, "c_est": est_spef.get(net, [0, 0, 0])[0] * 1e3,
                "r_ext": ext_spef.get(net, [0, 0, 0])[1], "r_est": est_spef.get(net, [0, 0, 0])[1],
                "load_ext": ext["load_c"] * 1e15, "load_est": est_stage["load_c"] * 1e15,
                "wire_ext": ext["wire"] * 1e3, "wire_est": est_stage["wire"] * 1e3,
                "stage_ext": ext["stage"] * 1e3, "stage_est": est_stage["stage"] * 1e3,
                "slew_ext": ext["slew_load"] * 1e3, "slew_est": est_stage["slew_load"] * 1e3,
                "len_route": routed["length"], "len_guide": guide["length"],
                "via_route": routed["vias"], "via_guide": guide["vias"],
                "m1_route": routed["layers"]["Metal1"],
            }
            detail.append((net, record))
            groups["layer"][dominant(routed["layers"])].append(record)
            groups["length"][bucket(routed["length"])].append(record)

        header = ["group", "nets", "C est/ext fF", "R est/ext ohm", "load est/ext fF", "wire est/ext ps",
                  "stage est/ext ps", "slew est/ext ps", "len guide/route um", "vias guide/route", "M1 route um"]

        def row(name, records):
            def mean(key):
                return sum(r[key] for r in records) / len(records)
            return [name, len(records),
                    "%.1f / %.1f" % (mean("c_est"), mean("c_ext")),
                    "%.0f / %.0f" % (mean("r_est"), mean("r_ext")),
                    "%.1f / %.1f" % (mean("load_est"), mean("load_ext")),
                    "%.0f / %.0f" % (mean("wire_est"), mean("wire_ext")),
                    "%.0f / %.0f" % (mean("stage_est"), mean("stage_ext")),
                    "%.0f / %.0f" % (mean("slew_est"), mean("slew_ext")),
                    "%.0f / %.0f" % (mean("len_guide"), mean("len_route")),
                    "%.1f / %.1f" % (mean("via_guide"), mean("via_route")),
                    "%.1f" % mean("m1_route")]

        records = [r for _, r in detail]
        print("\n%s against extraction, %d nets of the worst paths, means per net\n" % (label, len(records)))
        rows = [row(layer, groups["layer"][layer]) for layer in LAYERS + ["none"] if groups["layer"][layer]]
        rows.append(row("all", records))
        print(table(rows, ["dominant layer"] + header[1:]))
        print()
        rows = [row(name, groups["length"][name]) for _, _, name in BUCKETS if groups["length"][name]]
        print(table(rows, ["routed length"] + header[1:]))
        if args.detail:
            with open(args.detail + "_" + label + ".txt", "w") as out:
                keys = list(records[0].keys())
                out.write("net " + " ".join(keys) + "\n")
                for net, record in sorted(detail, key=lambda item: item[1]["stage_est"] - item[1]["stage_ext"]):
                    out.write(net + " " + " ".join("%.4g" % record[k] for k in keys) + "\n")


def fit(args):
    routes = read_lengths(args.routes)
    guides = read_lengths(args.guides) if args.guides else {}
    spef = read_spef(args.ext_spef, set(routes))
    scale = args.scale

    names = [n for n in routes if n in spef and routes[n]["length"] > 0 and (not guides or n in guides)]
    names = [n for n in names if not n.startswith("clk") and not n.startswith("clknet") and n not in args.skip]
    c_ext = numpy.array([spef[n][0] for n in names]) / scale
    r_ext = numpy.array([spef[n][1] for n in names])
    print("%d signal nets with routes and extracted parasitics" % len(names))

    for basis_name, basis in (("routed", routes), ("global route", guides)):
        if not basis:
            continue
        lengths = numpy.array([[basis[n]["layers"][layer] for layer in LAYERS] for n in names])
        vias = numpy.array([basis[n]["vias"] for n in names], dtype=float)
        pins = numpy.array([basis[n]["pins"] for n in names], dtype=float)

        # capacitance per um of each layer, with a per-pin term for pin access
        matrix = numpy.column_stack([lengths, pins])
        c_fit = nnls(matrix, c_ext)
        error = matrix @ c_fit - c_ext
        print("\ncapacitance on %s lengths (pF/um at nominal, pF a pin):" % basis_name)
        for name, value in zip(LAYERS + ["pin"], c_fit):
            print("  %-7s %.4e" % (name, value))
        print("  rms error %.2f fF, total fitted/extracted %.4f" % (1e3 * numpy.sqrt(numpy.mean(error ** 2)),
                                                                   (matrix @ c_fit).sum() / c_ext.sum()))
        matrix = lengths
        c_layer = nnls(matrix, c_ext)
        error = matrix @ c_layer - c_ext
        print("capacitance on %s lengths, layers alone:" % basis_name)
        for name, value in zip(LAYERS, c_layer):
            print("  %-7s %.4e" % (name, value))
        print("  rms error %.2f fF, total fitted/extracted %.4f" % (1e3 * numpy.sqrt(numpy.mean(error ** 2)),
                                                                   (matrix @ c_layer).sum() / c_ext.sum()))

        # resistance per um (ohm) and per via
        matrix = numpy.column_stack([lengths, vias])
        r_fit = nnls(matrix, r_ext)
        error = matrix @ r_fit - r_ext
        print("resistance on %s lengths (ohm/um, ohm a via):" % basis_name)
        for name, value in zip(LAYERS + ["via"], r_fit):
            print("  %-7s %.4e" % (name, value))
        print("  rms error %.1f ohm, total fitted/extracted %.4f" % (numpy.sqrt(numpy.mean(error ** 2)),
                                                                   (matrix @ r_fit).sum() / r_ext.sum()))

    if guides:
        total_route = sum(routes[n]["length"] for n in names)
        total_guide = sum(guides[n]["length"] for n in names)
        print("\nrouted/global-route length %.3f (%.0f / %.0f um)" % (total_route / total_guide, total_route, total_guide))
        for layer in LAYERS:
            print("  %-7s routed %.0f um, global route %.0f um" % (
                layer, sum(routes[n]["layers"][layer] for n in names), sum(guides[n]["layers"][layer] for n in names)))
        print("  vias routed %d, global route %d" % (sum(routes[n]["vias"] for n in names),
                                                     sum(guides[n]["vias"] for n in names)))


def clock(args):
    def read(path):
        with open(path) as sinks:
            return {f[0]: float(f[1]) for f in (line.split() for line in sinks) if len(f) >= 2}

    ext = read(args.ext + ".clock")
    rows = [["extraction", len(ext), "%.0f" % (1e3 * sum(ext.values()) / len(ext)),
             "%.0f" % (1e3 * (max(ext.values()) - min(ext.values()))), "-", "-", "-"]]
    for est in args.est:
        label, prefix = est.split("=", 1)
        view = read(prefix + ".clock")
        pins = [p for p in ext if p in view]
        delta = numpy.array([view[p] - ext[p] for p in pins]) * 1e3
        values = [view[p] for p in pins]
        rows.append([label, len(pins), "%.0f" % (1e3 * sum(values) / len(values)),
                     "%.0f" % (1e3 * (max(values) - min(values))), "%+.0f" % delta.mean(),
                     "%.0f" % numpy.abs(delta).max(), "%.0f" % (delta.max() - delta.min())])
    print("clk_core sinks at slow, latency against extraction (ps)\n")
    print(table(rows, ["view", "sinks", "mean latency", "skew", "mean error", "worst error", "error spread"]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--ext", required=True)
    command.add_argument("--ext-spef", required=True)
    command.add_argument("--est", action="append", default=[], help="label=prefix")
    command.add_argument("--detail")
    command = commands.add_parser("clock")
    command.add_argument("--ext", required=True)
    command.add_argument("--est", action="append", default=[], help="label=prefix")
    command = commands.add_parser("fit")
    command.add_argument("--routes", required=True)
    command.add_argument("--guides")
    command.add_argument("--ext-spef", required=True)
    command.add_argument("--scale", type=float, default=1.12)
    command.add_argument("--skip", nargs="*", default=[])
    args = parser.parse_args()
    {"compare": compare, "fit": fit, "clock": clock}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
