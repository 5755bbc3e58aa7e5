#!/usr/bin/env python3
# ============================================================================
# correlation_split.py
# Per-endpoint split of the slack difference between sources
# ============================================================================

import argparse
import json


def read_paths(path):
    text = "".join(line for line in open(path) if not line.startswith("["))
    paths = {}
    for check in json.loads(text)["checks"]:
        endpoint = check["endpoint"]
        if endpoint in paths and paths[endpoint]["slack"] <= check["slack"]:
            continue
        launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
        capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
        cell = 0.0
        wire = 0.0
        previous = launch
        previous_instance = None
        for stage in check["source_path"]:
            step = stage["arrival"] - previous
            # a step into a pin of the same instance is a cell arc, else a wire
            if stage["instance"] == previous_instance or previous_instance is None:
                cell += step
            else:
                wire += step
            previous = stage["arrival"]
            previous_instance = stage["instance"]
        paths[endpoint] = {
            "slack": check["slack"] * 1e9,
            "launch": launch * 1e9,
            "capture": (capture + check["crpr"]) * 1e9,
            "margin": check["margin"] * 1e9,
            "cell": cell * 1e9,
            "wire": wire * 1e9,
            "end_slew": check["source_path"][-1].get("slew", 0.0) * 1e9,
            "startpoint": check["startpoint"],
        }
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="flow's global-route estimate")
    parser.add_argument("--estimate", required=True, help="estimate on the routed database")
    parser.add_argument("--estimate-no-r", required=True)
    parser.add_argument("--extract", required=True)
    parser.add_argument("--extract-no-r", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--list", type=int, default=25)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before = read_paths(arguments.before)
    estimate = read_paths(arguments.estimate)
    estimate_no_r = read_paths(arguments.estimate_no_r)
    extract = read_paths(arguments.extract)
    extract_no_r = read_paths(arguments.extract_no_r)
    endpoints = [line.strip() for line in open(arguments.endpoints) if line.strip()]

    rows = []
    missing = []
    for endpoint in endpoints:
        sources = (before, estimate, estimate_no_r, extract, extract_no_r)
        if not all(endpoint in source for source in sources):
            missing.append(endpoint)
            continue
        b, e, en, x, xn = (source[endpoint] for source in sources)
        clock = (x["capture"] - e["capture"]) - (x["launch"] - e["launch"])
        capacitance = -(xn["cell"] - en["cell"])
        resistance = -(x["wire"] - e["wire"])
        slew = -((x["cell"] - xn["cell"]) - (e["cell"] - en["cell"])) - (x["margin"] - e["margin"])
        total = x["slack"] - e["slack"]
        rows.append({
            "endpoint": endpoint, "before": b["slack"], "estimate": e["slack"], "extract": x["slack"],
            "route": e["slack"] - b["slack"], "total": total, "clock": clock,
            "capacitance": capacitance, "resistance": resistance, "slew": slew,
            "rest": total - clock - capacitance - resistance - slew,
            "end_slew": x["end_slew"], "estimate_end_slew": e["end_slew"],
        })

    columns = ["before", "estimate", "extract", "route", "total", "clock", "capacitance",
               "resistance", "slew", "rest"]
    out = open(arguments.out, "w")
    out.write("%d endpoints, %d missing from a source\n\n" % (len(rows), len(missing)))
    out.write("Sum and mean over the endpoints (ns)\n")
    out.write("%-8s" % "" + "".join("%12s" % column for column in columns) + "\n")
    for label, divide in (("sum", 1), ("mean", len(rows))):
        out.write("%-8s" % label + "".join(
            "%12.3f" % (sum(row[column] for row in rows) / divide) for column in columns) + "\n")
    for limit in (2.0, 1.0):
        steep = [row for row in rows if row["end_slew"] > limit]
        out.write("endpoints with over %.1f ns of slew at the endpoint, extracted: %d "
                  "(estimate: %d)\n" % (limit, len(steep),
                                        sum(1 for row in rows if row["estimate_end_slew"] > limit)))
    out.write("\nWorst endpoints by extracted slack (ns)\n")
    out.write("%-56s" % "endpoint" + "".join("%9s" % column[:8] for column in columns) + "\n")
    for row in sorted(rows, key=lambda row: row["extract"])[:arguments.list]:
        out.write("%-56s" % row["endpoint"][-56:] + "".join("%9.3f" % row[column] for column in columns) + "\n")
    for endpoint in missing:
        out.write("missing: %s\n" % endpoint)
    out.close()
    print(open(arguments.out).read())


if __name__ == "__main__":
    main()
