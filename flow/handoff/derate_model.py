#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derate_model.py  Grade derates written into a timing model
# ----------------------------------------------------------------------------
"""Replace the values of a model from write_timing_model by derated figures.

    derate_model.py MODEL FIGURES OUT --load-derate FACTOR

FIGURES is the table that model.tcl measures with the grade's derate script
at the SDC's loads: one line for each port, check, edge and clock port.
Setup and hold constraints and clock tree paths take the figure. A
clock-to-output table is moved so that it gives the figure at the load that
the figure was timed with, and the delay that another load adds or takes
away is scaled by FACTOR, the late cell derate of the output driver. Every arc of the model needs its
figure and every figure its arc, or nothing is written.
"""

import argparse
import csv
import re
import sys

CHECKS = {"setup": "setup", "hold": "hold", "rising_edge": "clock_to_output",
          "falling_edge": "clock_to_output", "min_clock_tree_path": "min_clock_tree_path",
          "max_clock_tree_path": "max_clock_tree_path"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def interpolate(index, values, load):
    if len(values) == 1 or len(index) < 2:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1, y0, y1 = index[low], index[low + 1], values[low], values[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in text.split(",")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("figures")
    parser.add_argument("output")
    parser.add_argument("--load-derate", type=float, required=True)
    options = parser.parse_args()

    figures = {}
    with open(options.figures) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = (row["port"], row["check"], row["edge"], row["clock"])
            figure = (float(row["value_ps"]), float(row["load_ff"]))
            figures[key] = max(figures.get(key, figure), figure)

    used = set()
    errors = []
    lines = []
    pin = related = check = edge = None
    load = 0.0
    index = []
    with open(options.model) as file:
        for line in file:
            text = line.strip()
            match = re.match(r'pin\s*\("?([^")]+)"?\)', text)
            if match:
                pin, load = match.group(1), 0.0
            elif text.startswith("capacitance :"):
                load = float(text.split(":")[1].strip(" ;"))
            elif text.startswith("timing()"):
                related = check = None
            elif text.startswith("related_pin"):
                related = text.split('"')[1]
            elif text.startswith("timing_type"):
                kind = text.split(":")[1].strip(" ;")
                check = CHECKS.get(kind.split("_")[0], CHECKS.get(kind))
                if check is None:
                    errors.append(f"{pin}: no derated figure is measured for a {kind} arc")
            elif re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", text):
                edge = EDGES[text.split("(")[0]]
                index = []
            elif re.match(r"(rise_transition|fall_transition)\(", text):
                edge = None
            elif text.startswith("index_1"):
                index = numbers(text.split('"')[1])
            elif text.startswith("values") and edge and check:
                related_port = related or pin
                key = (pin, check, edge, related_port)
                if key not in figures:
                    errors.append(f"{pin}: no derated figure for {check} {edge} against {related_port}")
                else:
                    used.add(key)
                    figure, figure_load = figures[key]
                    values = numbers(text.split('"')[1])
                    if check == "clock_to_output":
                        anchor = interpolate(index, values, figure_load if figure_load > 0 else load)
                        values = [figure + (value - anchor) * options.load_derate for value in values]
                    else:
                        values = [figure]
                    written = ",".join(f"{value:.5f}" for value in values)
                    line = re.sub(r'values\("[^"]*"\)', f'values("{written}")', line)
            lines.append(line)

    for key in sorted(set(figures) - used):
        errors.append(f"{key[0]}: the model has no {key[1]} {key[2]} arc against {key[3]}")
    if not used:
        errors.append(f"no arc of {options.model} was derated")
    if errors:
        for error in errors[:20]:
            print(f"derate_model.py: {error}", file=sys.stderr)
        sys.exit(f"derate_model.py: {len(errors)} arcs or figures unmatched, nothing written")

    with open(options.output, "w") as file:
        file.writelines(lines)
    print(f"derate_model: {len(used)} arcs derated in {options.output}")


if __name__ == "__main__":
    main()
