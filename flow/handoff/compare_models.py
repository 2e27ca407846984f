#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_models.py  Hand-off timing models against the level's own timing
# ----------------------------------------------------------------------------
"""Compare each corner's model with the figures timed on its database.

    compare_models.py LEVEL REPORT --corner NAME MODEL REFERENCE UNLOADED SIGNOFF ...
        [--tolerance PS]

REFERENCE is the table that model.tcl measures at the SDC's loads with the
grade's derate script, UNLOADED the clock-to-output that it measures with
no external load, SIGNOFF the sign-off's sta.tsv of the same corner in the
functional mode. Ports are grouped by bus, check and clock port. For each
group the model's worst value (setup or hold margin of an input,
clock-to-output of an output at the load that the reference timed) is set
against the reference's worst, and the difference may not exceed the
tolerance. The same difference without the external load, the reference's
least clock-to-output and both worst slacks are listed beside them. A
missing file, an unread line or a group on one side only fails the
comparison.
"""

import argparse
import csv
import os
import re
import sys

CHECKS = {"setup": "setup", "hold": "hold", "rising_edge": "clock_to_output",
          "falling_edge": "clock_to_output"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(index, values, load):
    if len(values) == 1 or len(index) < 2:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1, y0, y1 = index[low], index[low + 1], values[low], values[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_model(path):
    """{(pin, check, edge, clock port): (index, values)} of a model."""
    arcs = {}
    pin = related = check = edge = None
    index = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            match = re.match(r'pin\s*\("?([^")]+)"?\)', text)
            if match:
                pin = match.group(1)
            elif text.startswith("timing()"):
                related = check = None
            elif text.startswith("related_pin"):
                related = text.split('"')[1]
            elif text.startswith("timing_type"):
                kind = text.split(":")[1].strip(" ;")
                check = CHECKS.get(kind.split("_")[0], CHECKS.get(kind))
            elif re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", text):
                edge = EDGES[text.split("(")[0]]
                index = []
            elif re.match(r"(rise_transition|fall_transition)\(", text):
                edge = None
            elif text.startswith("index_1"):
                index = numbers(text.split('"')[1])
            elif text.startswith("values") and edge and check:
                try:
                    arcs[(pin, check, edge, related)] = (index, numbers(text.split('"')[1]))
                except ValueError:
                    sys.exit(f"compare_models.py: {path}:{number}: unread values")
    if not arcs:
        sys.exit(f"compare_models.py: no timing arcs in {path}")
    return arcs


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_signoff(path):
    """Worst setup and hold slack, in ps, of each port that a path of the
    listing starts or ends at."""
    worst = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            side, role, slack = fields[1], fields[2], float(fields[4]) * 1000
            check = "setup" if side == "max" else "hold"
            for port in (fields[5], fields[6] if len(fields) > 6 else ""):
                if port and "/" not in port:
                    key = (port, check)
                    worst[key] = min(worst.get(key, slack), slack)
    return worst


def worst_by_group(path, model):
    """{(group, clock): (model's worst, timed worst)} of the clock-to-output
    lines of a table."""
    worst = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["check"] != "clock_to_output":
                continue
            arc = model.get((row["port"], "clock_to_output", row["edge"], row["clock"]))
            if arc is None:
                sys.exit(f"compare_models.py: {path}: no model arc for {row['port']}")
            key = (group_of(row["port"]), row["clock"])
            pair = (interpolate(arc[0], arc[1], float(row["load_ff"])), float(row["value_ps"]))
            old = worst.get(key, pair)
            worst[key] = (max(old[0], pair[0]), max(old[1], pair[1]))
    return worst


def compare(corner, model_path, reference_path, unloaded_path, signoff_path, tolerance):
    for path in (model_path, reference_path, unloaded_path):
        if not os.path.isfile(path):
            sys.exit(f"compare_models.py: {path} is missing")
    model = read_model(model_path)
    unloaded = worst_by_group(unloaded_path, model)
    signoff = read_signoff(signoff_path) if os.path.isfile(signoff_path) else None

    groups = {}
    with open(reference_path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            check = row["check"]
            key = (group_of(row["port"]), "clock_to_output" if check == "clock_to_output_min" else check,
                   row["clock"])
            entry = groups.setdefault(key, {"reference": [], "model": [], "least": [], "slack": [],
                                            "ports": set()})
            entry["ports"].add(row["port"])
            value, slack = float(row["value_ps"]), float(row["slack_ps"])
            if check == "clock_to_output_min":
                entry["least"].append(value)
                continue
            entry["reference"].append(value)
            entry["slack"].append(slack)
            arc = model.get((row["port"], check, row["edge"], row["clock"]))
            if arc is None:
                entry["model"].append(None)
            else:
                entry["model"].append(interpolate(arc[0], arc[1], float(row["load_ff"])))

    rows, failures = [], []
    for (group, check, clock), entry in sorted(groups.items()):
        if not entry["reference"]:
            failures.append(f"{corner} {group} {check}: no maximum in the reference")
            continue
        reference = max(entry["reference"])
        if None in entry["model"]:
            model_value, difference = None, None
            failures.append(f"{corner} {group} {check} against {clock}: no arc in the model")
        else:
            model_value = max(entry["model"])
            difference = model_value - reference
            if abs(difference) > tolerance:
                failures.append(f"{corner} {group} {check} against {clock}: model {model_value:.1f} ps, "
                                f"reference {reference:.1f} ps")
        signoff_slack = None
        if signoff is not None:
            side = "hold" if check == "hold" else "setup"
            found = [signoff[(port, side)] for port in entry["ports"] if (port, side) in signoff]
            signoff_slack = min(found) if found else None
        no_load = None
        if check == "clock_to_output" and (group, clock) in unloaded:
            pair = unloaded[(group, clock)]
            no_load = pair[0] - pair[1]
        rows.append((group, check, clock, len(entry["ports"]), model_value, reference, difference,
                     no_load, min(entry["least"]) if entry["least"] else None, min(entry["slack"]),
                     signoff_slack))
    return rows, failures, signoff is not None


def cell(value, width=10):
    return f"{value:>{width}.1f}" if value is not None else f"{'n/a':>{width}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report")
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "MODEL", "REFERENCE", "UNLOADED", "SIGNOFF"))
    parser.add_argument("--tolerance", type=float, default=1.0)
    options = parser.parse_args()

    lines = [f"Timing models of {options.level} against its own timing",
             "",
             "Model: the hand-off Liberty model's worst value of the group (setup or hold",
             "margin against the clock port, or clock-to-output at the reference's load).",
             "Reference: the same figure timed on the routed database with the grade's",
             "derate script at the SDC's loads and without driving cells. No load: the",
             "difference of the two clock-to-output figures without the external load,",
             "which shows the model's lumped load against the routed net. Least: the least",
             "clock-to-output (the model gives the greatest only). Slack: the reference's",
             "worst slack against the SDC's budgets. Sign-off: the worst slack that the",
             "sign-off's listing gives to a path from or to a port of the group (it lists",
             "the worst path of each endpoint only, so an input may have none), with the",
             "SDC's driving cells and the sign-off's own extraction. All figures in ps,",
             f"functional mode. Tolerance {options.tolerance:.1f} ps on the difference.",
             ""]
    failures = []
    for name, model_path, reference_path, unloaded_path, signoff_path in options.corner:
        rows, failed, with_signoff = compare(name, model_path, reference_path, unloaded_path,
                                             signoff_path, options.tolerance)
        failures += failed
        lines.append(f"Corner {name}: {os.path.basename(model_path)}, sign-off listing "
                     f"{signoff_path if with_signoff else 'not found'}")
        lines.append("")
        lines.append(f"{'Group':<14}{'Check':<17}{'Clock':<12}{'Ports':>6}{'Model':>10}{'Reference':>10}"
                     f"{'Diff':>10}{'No load':>10}{'Least':>10}{'Slack':>10}{'Sign-off':>10}")
        for group, check, clock, ports, model, reference, difference, no_load, least, slack, signoff in rows:
            lines.append(f"{group:<14}{check:<17}{clock:<12}{ports:>6}{cell(model)}{cell(reference)}"
                         f"{cell(difference)}{cell(no_load)}{cell(least)}{cell(slack)}{cell(signoff)}")
        lines.append("")
    lines.append(f"FAIL  {len(failures)} groups" if failures else "PASS  every group within the tolerance")
    lines += [f"FAIL  {failure}" for failure in failures]

    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("PASS", "FAIL"))))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
