#!/usr/bin/env python3
# ============================================================================
# correlation_nets.py
# Routed, guided and extracted wire figures per net
# ============================================================================

import argparse
import collections
import re

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def read_def(path):
    """net -> (layer lengths in um, cut counts, signal or clock, has a diode)"""
    nets = {}
    scale = 1000.0
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                break
        text = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            text.append(line)
    statement = ""
    for line in text:
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        body = statement
        statement = ""
        head = re.match(r"\s*-\s+(\S+)", body)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        use = "CLOCK" if "+ USE CLOCK" in body else "SIGNAL"
        diode = "( ANTENNA_" in body
        lengths = collections.Counter()
        cuts = collections.Counter()
        for part in re.split(r"\+ ROUTED|NEW", body)[1:]:
            fields = re.match(r"\s*(\S+)\s*(.*)", part, re.S)
            layer, rest = fields.group(1), fields.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x),
                               previous[1] if y == "*" else float(y))
                    lengths[layer] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / scale
                previous = current
            via = re.search(r"\)\s+(Via\d|TopVia\d)\w*", rest)
            if via:
                cuts[via.group(1)] += 1
        nets[name] = (lengths, cuts, use, diode)
    return nets


def read_guides(path, gcell=7.2):
    """net -> layer lengths in um, gcell centre to centre"""
    nets = {}
    name = None
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line == "(":
                continue
            if line == ")":
                name = None
                continue
            fields = line.split()
            if name is None:
                name = line.replace("\\", "")
                nets[name] = collections.Counter()
                continue
            x0, y0, x1, y1 = (float(value) / 1000.0 for value in fields[:4])
            span = max(x1 - x0, y1 - y0) - gcell
            if span > 0:
                nets[name][fields[4]] += span
    return nets


def read_spef(path):
    """net -> (total capacitance in pF, summed resistance in ohm)"""
    names = {}
    nets = {}
    c_unit = 1.0
    r_unit = 1.0
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                c_unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                r_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * r_unit
    return nets


def fit(rows, columns, target):
    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    vector = numpy.array([row[target] for row in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    predicted = matrix @ solution
    residual = numpy.sqrt(numpy.mean((predicted - vector) ** 2)) / numpy.mean(vector)
    return dict(zip(columns, solution)), residual


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--extract", required=True)
    parser.add_argument("--estimate", action="append", default=[], help="NAME=SPEF")
    parser.add_argument("--nets", help="nets of the worst paths, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    routed = read_def(arguments.def_file)
    guided = read_guides(arguments.guides)
    extracted = read_spef(arguments.extract)
    estimates = {}
    for item in arguments.estimate:
        name, path = item.split("=", 1)
        estimates[name] = read_spef(path)

    rows = []
    for net, (lengths, cuts, use, diode) in routed.items():
        if net not in extracted or net not in guided:
            continue
        total = sum(lengths.values())
        if total < 20.0:
            continue
        row = {"net": net, "use": use, "diode": diode, "c": extracted[net][0], "r": extracted[net][1],
               "routed": total, "guided": sum(guided[net].values())}
        for layer in LAYERS:
            row[layer] = lengths.get(layer, 0.0)
            row["g" + layer] = guided[net].get(layer, 0.0)
        for cut in CUTS:
            row[cut] = cuts.get(cut, 0)
        for name, nets in estimates.items():
            if net in nets:
                row[name + "_c"], row[name + "_r"] = nets[net]
        rows.append(row)

    out = open(arguments.out, "w")

    # per-layer fit of the extraction against the routed lengths
    signal = [row for row in rows if row["use"] == "SIGNAL"]
    layers = LAYERS[:5]
    c_fit, c_error = fit(signal, layers, "c")
    r_fit, r_error = fit(signal, layers + CUTS[:4], "r")
    out.write("Extraction against routed length, %d signal nets over 20 um\n" % len(signal))
    out.write("%-8s %14s %14s\n" % ("layer", "C (pF/um)", "R (ohm/um)"))
    for layer in layers:
        out.write("%-8s %14.4e %14.4f\n" % (layer, c_fit[layer], r_fit[layer]))
    for cut in CUTS[:4]:
        out.write("%-8s %14s %14.2f\n" % (cut, "", r_fit[cut]))
    out.write("rms residual C %.3f, R %.3f of the mean\n\n" % (c_error, r_error))

    # the same against the guided lengths, which the estimate reads
    guided_layers = ["g" + layer for layer in layers]
    c_fit, c_error = fit(signal, guided_layers, "c")
    r_fit, r_error = fit(signal, guided_layers + CUTS[:4], "r")
    out.write("Extraction against guided length\n")
    out.write("%-8s %14s %14s\n" % ("layer", "C (pF/um)", "R (ohm/um)"))
    for layer in layers:
        out.write("%-8s %14.4e %14.4f\n" % (layer, c_fit["g" + layer], r_fit["g" + layer]))
    out.write("rms residual C %.3f, R %.3f of the mean\n\n" % (c_error, r_error))

    # routed against guided length
    out.write("Routed length over guided length, by layer (all nets over 20 um)\n")
    out.write("%-8s %12s %12s %8s\n" % ("layer", "routed (um)", "guided (um)", "ratio"))
    for layer in layers:
        routed_sum = sum(row[layer] for row in rows)
        guided_sum = sum(row["g" + layer] for row in rows)
        out.write("%-8s %12.0f %12.0f %8.3f\n" % (layer, routed_sum, guided_sum,
                                                   routed_sum / max(guided_sum, 1.0)))
    clock = [row for row in rows if row["use"] == "CLOCK"]
    out.write("clock nets routed by layer (um): %s\n" % "  ".join(
        "%s %.0f" % (layer, sum(row[layer] for row in clock)) for layer in layers))
    for use in ("SIGNAL", "CLOCK"):
        group = [row for row in rows if row["use"] == use]
        ratios = numpy.array([row["routed"] / max(row["guided"], 1.0) for row in group])
        if len(ratios):
            out.write("%-6s nets %6d  routed/guided quantiles 0.5 %.3f 0.9 %.3f 0.99 %.3f\n" % (
                use, len(group), *numpy.quantile(ratios, [0.5, 0.9, 0.99])))
    for diode in (False, True):
        group = [row for row in rows if row["use"] == "SIGNAL" and row["diode"] == diode]
        ratios = numpy.array([row["routed"] / max(row["guided"], 1.0) for row in group])
        detoured = [row for row in group if row["routed"] > 2 * row["guided"] + 50]
        out.write("%s diode: nets %6d  routed/guided quantiles 0.5 %.3f 0.9 %.3f 0.99 %.3f, "
                  "over twice the guide and 50 um: %d (%.0f um routed over %.0f um guided)\n" % (
                      "with" if diode else "no  ", len(group), *numpy.quantile(ratios, [0.5, 0.9, 0.99]),
                      len(detoured), sum(row["routed"] for row in detoured),
                      sum(row["guided"] for row in detoured)))
    out.write("\n")

    # estimates against the extraction
    for name in estimates:
        for use in ("SIGNAL", "CLOCK"):
            group = [row for row in rows if row["use"] == use and name + "_c" in row]
            if not group:
                continue
            c_sum = sum(row["c"] for row in group)
            e_sum = sum(row[name + "_c"] for row in group)
            c_ratio = numpy.array([row["c"] / max(row[name + "_c"], 1e-6) for row in group])
            r_ratio = numpy.array([row["r"] / max(row[name + "_r"], 1e-3) for row in group])
            long = [row for row in group if row["routed"] > 200.0]
            out.write("%s %s over 200 um: %d nets, extracted over estimated in sum C %.3f, R %.3f\n" % (
                name, use, len(long), sum(row["c"] for row in long) / sum(row[name + "_c"] for row in long),
                sum(row["r"] for row in long) / sum(row[name + "_r"] for row in long)))
            out.write("%s %s: %d nets, extracted over estimated C %.3f in sum, "
                      "quantiles C %s, R %s\n" % (
                          name, use, len(group), c_sum / e_sum,
                          " ".join("%.2f" % q for q in numpy.quantile(c_ratio, [0.1, 0.5, 0.9, 0.99])),
                          " ".join("%.2f" % q for q in numpy.quantile(r_ratio, [0.1, 0.5, 0.9, 0.99]))))
    out.write("\n")

    # the worst paths' nets
    if arguments.nets:
        wanted = [line.strip() for line in open(arguments.nets) if line.strip()]
        index = {row["net"]: row for row in rows}
        out.write("%-44s %7s %7s %6s  %-38s %8s %8s" % ("net", "routed", "guided", "ratio",
                                                       "M2/M3/M4/M5 routed (um)", "C (fF)", "R (ohm)"))
        for name in estimates:
            out.write(" %10s %10s" % (name + " fF", name + " ohm"))
        out.write("\n")
        for net in wanted:
            row = index.get(net)
            if row is None:
                continue
            split = "/".join("%.0f" % row[layer] for layer in LAYERS[1:5])
            out.write("%-44s %7.0f %7.0f %6.2f  %-38s %8.1f %8.0f" % (
                net[-44:], row["routed"], row["guided"], row["routed"] / max(row["guided"], 1.0),
                split, row["c"] * 1000, row["r"]))
            for name in estimates:
                out.write(" %10.1f %10.0f" % (row.get(name + "_c", 0) * 1000, row.get(name + "_r", 0)))
            out.write("\n")
    out.close()
    print(open(arguments.out).read())


if __name__ == "__main__":
    main()
