#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# closure_record.py  Closure record from both levels' sign-off reports
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

LEVELS = ("wrf_filter", "meerkat_wrf")
LEVEL_TITLES = {"wrf_filter": "Partition", "meerkat_wrf": "Top"}
MODES = ("func", "shift")
CORNERS = ("SS", "FF", "TT")
OPTIONAL_CORNERS = ("TT",)
RAILS = ("VDD", "VSS")
STATES = ("fail", "error", "open", "pass")


class ClosureError(Exception):
    pass


class Missing(ClosureError):
    pass


def worst(states):
    return next(state for state in STATES if state in states)


def grouped(value):
    return f"{value:,}"


def counted(value, noun):
    return f"{grouped(value)} {noun}" + ("" if value == 1 else "s")


WORDS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")


def spelled(value):
    return WORDS[value] if value < len(WORDS) else grouped(value)


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
class Report:

    def __init__(self, level, path):
        self.level = level
        self.path = path
        if not os.path.isfile(path):
            raise ClosureError(f"{path}: no such report")
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise ClosureError(f"{path}: not a readable report ({error})")
        if not isinstance(data, dict):
            raise ClosureError(f"{path}: not a sign-off report")
        for key, kind in (("name", str), ("verdict", str), ("not_run", list), ("figures", dict), ("checks", dict)):
            if not isinstance(data.get(key), kind):
                raise ClosureError(f"{path}: no '{key}' in the report, or not a {kind.__name__}")
        for check, section in data["checks"].items():
            if not isinstance(section, dict) or not all(key in section for key in ("status", "items", "notes")):
                raise ClosureError(f"{path}: the '{check}' check lacks its status, items or notes")
            for item in section["items"]:
                if not all(key in item for key in ("name", "status", "text")):
                    raise ClosureError(f"{path}: an item of the '{check}' check lacks its name, status or text")
        if data["name"] != level and not data["name"].startswith(level + "-"):
            raise ClosureError(f"{path}: a report of {data['name']}, where one of {level} is wanted")

        # An early run has ideal clocks and no parasitics, so its figures can't stand in a record.
        if data.get("early"):
            raise ClosureError(f"{path}: an early run, where a whole run is wanted")

        self.verdict = data["verdict"]
        self.release = bool(data.get("release"))
        self.not_run = list(data["not_run"])
        self.figures = data["figures"]
        self.checks = data["checks"]
        self.inputs = data.get("inputs", {})

    def status(self, check):
        if check in self.not_run:
            return "not run"
        if check not in self.checks:
            raise ClosureError(f"{self.path}: no '{check}' check, and the report does not list it as not run")
        return self.checks[check]["status"]

    def figure(self, name, check):
        if name not in self.figures:
            raise Missing(f"{self.path}: no figure '{name}' from the '{check}' check")
        value = self.figures[name]
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise ClosureError(f"{self.path}: figure '{name}' is not a number ({value!r})")
        return value

    def has_item(self, check, name):
        return any(item["name"] == name for item in self.checks[check]["items"])

    def item(self, check, name):
        for item in self.checks[check]["items"]:
            if item["name"] == name:
                return item
        raise Missing(f"{self.path}: no item '{name}' in the '{check}' check")

    def items(self, check, prefix):
        return [item for item in self.checks[check]["items"] if item["name"].startswith(prefix)]

    def state(self, item):
        """An item's status as the report counts it: a miss under a pending row is open."""
        if item["status"] != "pass" and "pending" in item and (not self.release or item.get("may_stand")):
            return "open"
        return item["status"]

    def notes(self, check):
        return self.checks[check]["notes"]


def read_text(report, check, item, pattern, what):
    found = re.search(pattern, item["text"])
    if not found:
        raise ClosureError(f"{report.path}: can't read {what} from item '{item['name']}' "
                           f"of '{check}': {item['text']!r}")
    return found


def bound(text, scale=1.0, unit=""):
    found = re.search(r"\(at (least|most) ([-+0-9.e]+)\)", text)
    if not found:
        return ""
    value = float(found.group(2)) * scale
    return f"at {found.group(1)} {value:g}{unit}"


# ----------------------------------------------------------------------------
# Table rows
# ----------------------------------------------------------------------------
class Row:

    def __init__(self, figure, mode, value, limit, result, estimate=False):
        self.figure = figure
        self.mode = mode
        self.value = value
        self.limit = limit
        self.result = result
        self.estimate = estimate


def measured(report, check, figure, mode, build, estimate=False):
    """A row from BUILD, or the reason why the check gave nothing to build it from."""
    status = report.status(check)
    if status == "not run":
        return Row(figure, mode, "not run", "", "not run")
    if status == "n/a":
        return Row(figure, mode, "n/a", "", "n/a")
    try:
        value, limit, result = build()
    except Missing:
        # A check that could not run fails with an error item and leaves its figures out.
        if any(item["status"] == "error" for item in report.checks[check]["items"]):
            return Row(figure, mode, "not measured", "", "error")
        raise
    return Row(figure, mode, value, limit, result, estimate)


def timing_rows(report):
    rows = []
    for mode in MODES:
        for kind, corners in (("setup", ("SS",)), ("hold", CORNERS)):
            for corner in corners:
                name = f"{kind}_slack_{mode}_{corner}_ns"
                if corner in OPTIONAL_CORNERS and report.status("slack") not in ("not run", "n/a") \
                        and name not in report.figures:
                    continue

                def build(name=name, item_name=f"{kind}/{mode}/{corner}"):
                    value = report.figure(name, "slack")
                    item = report.item("slack", item_name)
                    return f"{value * 1000:+.1f} ps", bound(item["text"], 1000, " ps"), report.state(item)

                label = f"{kind.capitalize()} slack, {corner}"
                rows.append(measured(report, "slack", label, mode, build, True))

    for mode in MODES:
        for corner in CORNERS:
            name = f"slew/{mode}/{corner}"
            if corner in OPTIONAL_CORNERS and report.status("electrical") not in ("not run", "n/a") \
                    and not report.has_item("electrical", name):
                continue

            def data_slew(name=name):
                item = report.item("electrical", name)
                found = read_text(report, "electrical", item,
                                  r"^(\d+) pins over; worst \S+ ([-+0-9.e]+) ns \(at most ([0-9.e]+)\)",
                                  "the data slew")
                over = int(found.group(1))
                value = f"{float(found.group(2)) * 1000:.1f} ps"
                if over:
                    value += f", {counted(over, 'pin')} over"
                return value, f"at most {float(found.group(3)) * 1000:g} ps", report.state(item)

            rows.append(measured(report, "electrical", f"Data slew, {corner}", mode, data_slew, True))

    for mode in MODES:
        def clock_slew(mode=mode):
            items = report.items("clocks", f"slew/{mode}/")
            if not items:
                raise Missing(f"{report.path}: no clock slew item (slew/{mode}/CORNER) in the 'clocks' check")
            parts, limits, states = [], set(), []
            for item in items:
                found = read_text(report, "clocks", item,
                                  r"^([0-9.e]+) ps \(at most ([0-9.e]+)\), \S+; (\d+) of (\d+) pins over",
                                  "the clock slew")
                corner = item["name"].split("/")[-1]
                over = int(found.group(3))
                part = f"{float(found.group(1)):.1f} ps at {corner}"
                if over:
                    part += f", {grouped(over)} of {counted(int(found.group(4)), 'pin')} over"
                parts.append(part)
                limits.add(f"at most {float(found.group(2)):g} ps")
                states.append(report.state(item))
            return ", ".join(parts), " or ".join(sorted(limits)), worst(states)

        rows.append(measured(report, "clocks", "Clock slew", mode, clock_slew, True))
    return rows


def layout_rows(report):
    rows = []
    for rail in RAILS:
        def drop(rail=rail):
            item = report.item("ir", f"drop/{rail}")
            found = read_text(report, "ir", item, r"^([0-9.e]+) % \(at most ([0-9.e]+)\), ([0-9.e]+) mV",
                              "the drop")
            return (f"{float(found.group(1)):.2f}% ({float(found.group(3)):.2f} mV)",
                    f"at most {float(found.group(2)):g}%", report.state(item))

        rows.append(measured(report, "ir", f"Static IR drop, {rail}", "", drop, True))

    def drc():
        violations = report.figure("drc_violations", "drc")
        value = counted(int(violations), "violation")
        for note in report.notes("drc"):
            found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
            if found:
                value += f" in {found.group(1)} of {found.group(2)} windows"
        return value, "", report.status("drc")

    rows.append(measured(report, "drc", "DRC", "", drc))

    def lvs():
        shorts = read_text(report, "lvs", report.item("lvs", "shorts"), r"^(\d+) shorts", "the shorts")
        opens = read_text(report, "lvs", report.item("lvs", "opens"), r"^(\d+) of (\d+) nets open", "the opens")
        value = (f"{counted(int(shorts.group(1)), 'short')}, {grouped(int(opens.group(1)))} of "
                 f"{grouped(int(opens.group(2)))} nets open")
        return value, "", report.status("lvs")

    rows.append(measured(report, "lvs", "LVS", "", lvs, report.level == "meerkat_wrf"))

    def antenna():
        items = report.checks["antenna"]["items"]
        missed = [item for item in items if item["status"] != "pass"]
        return f"{len(missed)} of {len(items)} items missed", "", report.status("antenna")

    rows.append(measured(report, "antenna", "Antennas", "", antenna))

    def utilization():
        return f"{report.figure('utilisation_pct', 'placement'):.2f}%", "", report.status("placement")

    rows.append(measured(report, "placement", "Utilization", "", utilization))

    def die():
        area = report.figure("die_area_um2", "placement")
        width = report.figure("die_width_um", "placement")
        height = report.figure("die_height_um", "placement")
        return f"{grouped(round(area))} um2 ({width:g} x {height:g} um)", "", report.status("placement")

    rows.append(measured(report, "placement", "Die area", "", die))
    return rows


def function_rows(report):
    rows = []

    def throughput():
        value = report.figure("bench_samples_per_kcycle", "bench")
        text = f"{value:g} samples per 1000 cycles"
        goal = report.status("goals") not in ("not run", "n/a")
        if goal and report.has_item("goals", "bench_samples_per_kcycle"):
            item = report.item("goals", "bench_samples_per_kcycle")
            return text, bound(item["text"]), report.state(item)
        return text, "", report.status("bench")

    rows.append(measured(report, "bench", "Throughput, sustained workload", "", throughput))

    for name, figure in (("lines", "lines_percent"), ("branches", "branches_percent")):
        def coverage(name=name, figure=figure):
            value = report.figure(figure, "coverage")
            item = report.item("coverage", name)
            return f"{value:.1f}%", bound(item["text"], 1, "%"), report.state(item)

        rows.append(measured(report, "coverage", f"Coverage, {name}", "", coverage))

    for name, figure, label in (("all", "mutants_percent", "Mutants caught"),
                                ("control", "control_mutants_percent", "Mutants caught, control logic")):
        def mutants(name=name, figure=figure):
            value = report.figure(figure, "mutants")
            item = report.item("mutants", name)
            found = read_text(report, "mutants", item, r"(\d+) of (\d+) caught", "the mutant count")
            return (f"{found.group(1)} of {found.group(2)} ({value:.1f}%)", bound(item["text"], 1, "%"),
                    report.state(item))

        rows.append(measured(report, "mutants", label, "", mutants))

    def power():
        value = report.figure("power_mw", "power")
        item = report.item("power", "total")
        found = read_text(report, "power", item, r"on the run (\S+), mode (\w+), corner (\w+)",
                          "the workload")
        return f"{value:.2f} mW at {found.group(3)} on {found.group(1)}", "", report.state(item)

    rows.append(measured(report, "power", "Power", "", power, True))
    return rows


# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
class Outcome:
    """One project check's result at one level, with the lines behind a miss."""

    def __init__(self, value, limit, result, lines=()):
        self.value = value
        self.limit = limit
        self.result = result
        self.lines = list(lines)


def result_lines(path, check):
    if not os.path.isfile(path):
        raise ClosureError(f"{path}: no such output of the {check} check")
    with open(path, errors="replace") as handle:
        text = handle.read()
    results = []
    listing = False
    for line in text.splitlines():
        found = re.match(rf"^(PASS|FAIL)\s+{check}\s+(\S.*?)\s*$", line)
        if found:
            results.append([found.group(1).lower(), found.group(2), []])
            listing = found.group(1) == "FAIL"
        elif listing and re.match(r"^\s{4,}\S", line):
            results[-1][2].append(line.strip())
        else:
            listing = False
    return text, results


def clock_layers(path):
    text, results = result_lines(path, "clock_layers")
    verdicts = re.findall(r"^check_clock_layers: (passed|FAILED)\s*$", text, re.M)
    if len(verdicts) != 1:
        raise ClosureError(f"{path}: {len(verdicts)} results of check_clock_layers.tcl, "
                           "where one level's is wanted")
    failed = [result for result in results if result[0] == "fail"]
    passed = [result for result in results if result[0] == "pass"]
    if verdicts[0] == "passed" and (failed or len(passed) != 1):
        raise ClosureError(f"{path}: check_clock_layers.tcl passed, but its lines do not agree")
    if verdicts[0] == "FAILED" and not failed:
        raise ClosureError(f"{path}: check_clock_layers.tcl failed without a FAIL line")

    if passed and not failed:
        found = re.match(r"(\d+) trunk nets on (M\d+-M\d+)", passed[0][1])
        if not found:
            raise ClosureError(f"{path}: can't read the clock layers from {passed[0][1]!r}")
        value = f"{grouped(int(found.group(1)))} trunk nets in range"
        return Outcome(value, found.group(2), "pass")
    lines = []
    for result in failed:
        lines.append(result[1])
        lines.extend(result[2])
    ranges = re.findall(r"outside (M\d+-M\d+)", " ".join(result[1] for result in failed))
    return Outcome("; ".join(result[1] for result in failed), ranges[0] if ranges else "",
                   "fail", lines)


def slvt(paths, level):
    found = []
    for path in paths:
        _, results = result_lines(path, "slvt")
        found += [result for result in results if result[1].startswith(level + ":")]
    if not found:
        return None
    if len(found) > 1:
        raise ClosureError(f"{', '.join(paths)}: {len(found)} SLVT results for {level}, where one is wanted")
    state, text, _ = found[0]
    text = text[len(level) + 1:].strip()
    share = re.match(r"([0-9.]+)% SLVT \(.*? of (\d+) cells", text)
    limit = re.search(r"limit ([0-9.]+)%", text)
    value = f"{share.group(1)}% of {grouped(int(share.group(2)))} cells" if share else text
    return Outcome(value, f"at most {limit.group(1)}%" if limit else "", state,
                   [] if state == "pass" else [text])


def latency(path):
    _, results = result_lines(path, "latency")
    if len(results) != 1:
        raise ClosureError(f"{path}: {len(results)} latency results, where one is wanted")
    state, text, _ = results[0]
    cycles = re.search(r"bank read to window write (\d+) to (\d+) cycles over (\d+) rows", text)
    limit = re.search(r"limit (\d+)", text)
    if cycles and state == "pass":
        low, high = cycles.group(1), cycles.group(2)
        span = high if low == high else f"{low} to {high}"
        value = f"{span} cycles over {cycles.group(3)} rows"
    else:
        value = text
    return Outcome(value, f"at most {limit.group(1)} cycles" if limit else "", state,
                   [] if state == "pass" else [text])


PROJECT_CHECKS = (
    ("clock_layers", "Clock layers above the last buffer level", LEVELS),
    ("slvt", "SLVT share", LEVELS),
    ("latency", "Bank-to-window latency", ("meerkat_wrf",)),
)


def project_outcomes(arguments):
    layer_files = {}
    for entry in arguments.clock_layers:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            raise ClosureError(f"--clock-layers {entry}: give LEVEL=FILE, "
                               f"with LEVEL one of {', '.join(LEVELS)}")
        if level in layer_files:
            raise ClosureError(f"--clock-layers given twice for {level}")
        layer_files[level] = path

    outcomes = {level: {} for level in LEVELS}
    for level, path in layer_files.items():
        outcomes[level]["clock_layers"] = clock_layers(path)
    for level in LEVELS:
        if arguments.slvt:
            outcome = slvt(arguments.slvt, level)
            if outcome:
                outcomes[level]["slvt"] = outcome
    if arguments.latency:
        outcomes["meerkat_wrf"]["latency"] = latency(arguments.latency)

    for check, _, levels in PROJECT_CHECKS:
        for level in levels:
            outcomes[level].setdefault(check, Outcome("not run", "", "not run"))
    return outcomes


def project_rows(outcomes, level):
    return {check: Row(label, "", outcomes[level][check].value, outcomes[level][check].limit,
                       outcomes[level][check].result)
            for check, label, levels in PROJECT_CHECKS if level in levels}


# ----------------------------------------------------------------------------
# List of open items
# ----------------------------------------------------------------------------
def pending_rows(path):
    if not os.path.isfile(path):
        raise ClosureError(f"{path}: no such list of open items")
    rows = []
    seen = set()
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            where = f"{path}:{index}"

            # A row that runs on to a second line would read as a row of its own.
            if line[0].isspace():
                raise ClosureError(f"{where}: a row must start in the first column "
                                   "(a reason wrapped onto this line?)")
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise ClosureError(f"{where}: the row {fields[0]} has no reason")
            key, reason = fields[0], fields[1].strip()
            parts = key.split(":", 2)
            if len(parts) == 1:
                readable = re.fullmatch(r"[a-z][a-z0-9_]*", key)
            else:
                readable = re.fullmatch(r"[A-Za-z0-9_.*/-]+", parts[0]) and re.fullmatch(r"[a-z_*]+", parts[1]) \
                    and (len(parts) == 2 or parts[2])
            if not readable:
                raise ClosureError(f"{where}: can't read the key {key!r} "
                                   "(LEVEL:CHECK, LEVEL:CHECK:ITEM or CHECK)")
            if len(reason.split()) < 3:
                raise ClosureError(f"{where}: the row {key} needs its reason in three words or more")
            if key in seen:
                raise ClosureError(f"{where}: the row {key} is listed twice")
            seen.add(key)
            rows.append((parts + ["", ""])[:3] + [reason])
    return rows


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def reasons(rows, level, check, items=()):
    found = []
    for name, row_check, item, reason in rows:
        if row_check != check or not matches(name, level):
            continue
        if item and items and not any(matches(item, each) for each in items):
            continue
        found.append(reason)
    return found


def project_reasons(rows, level, check):
    return [reason for name, row_check, _, reason in rows
            if (row_check == check and (name == "project" or matches(name, level)))
            or (name == check and not row_check)]


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
SPECIAL = re.compile(r"[_*|`\\\[\]$]|::")


def inline(text):
    """Identifiers go in literals, so that their underscores and brackets stay as written."""
    words = []
    for word in text.split():
        if not SPECIAL.search(word):
            words.append(word)
            continue
        found = re.fullmatch(r"([(\"']*)(.*?)((?:'s)?[)\"',.;:]*)", word)
        lead, core, tail = found.groups()
        if not core or "`" in core or core.endswith("\\"):
            words.append(re.sub(r"([_*|`\\\[\]$:])", r"\\\1", word))
        else:
            words.append(f"{lead}``{core}``{tail}")
    return " ".join(words)


def heading(text, rule, over=False):
    line = rule * len(text)
    return ([line] if over else []) + [text, line, ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def cell(first, text, indent):
    wrapped = textwrap.wrap(text, 100, break_long_words=False, break_on_hyphens=False) or [""]
    return [first + wrapped[0]] + [" " * indent + part for part in wrapped[1:]]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for column, content in enumerate(row):
            first = "   * - " if column == 0 else "     - "
            if isinstance(content, list):
                lines += cell(first + "* ", inline(content[0]), 9)
                for entry in content[1:]:
                    lines += cell("       * ", inline(entry), 9)
            else:
                lines += cell(first, inline(content) if row is not header else content, 7)
    return lines + [""]


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def verdict_sentence(reports):
    filter_report, top_report = reports["wrf_filter"], reports["meerkat_wrf"]
    text = (f"The partition's sign-off ended in SIGNOFF {filter_report.verdict} and the top's in "
            f"SIGNOFF {top_report.verdict}")
    passed = [level for level in LEVELS if reports[level].verdict == "PASS"]
    if len(passed) == 2:
        return text + ", so both levels pass sign-off."
    if passed:
        return text + f", so only the {LEVEL_TITLES[passed[0]].lower()} passes sign-off."
    return text + ", so neither level is signed off."


def shared_inputs(reports):
    first, second = reports["wrf_filter"].inputs, reports["meerkat_wrf"].inputs
    return sorted(path for path in set(first) & set(second) if first[path] != second[path])


def value_text(row):
    return row.value + (" (estimate)" if row.estimate else "")


def level_table(report, outcomes, source):
    project = project_rows(outcomes, report.level)
    rows = timing_rows(report) + [project["clock_layers"]] + layout_rows(report) + \
        [project[check] for check in ("slvt", "latency") if check in project] + function_rows(report)
    cells = [[row.figure, row.mode, inline(value_text(row)), row.limit, row.result, source] for row in rows]
    return simple_table(["Figure", "Mode", "Value", "Limit", "Result", "Run"], cells)


def miss_rows(reports, outcomes, pending):
    missed, inapplicable = [], []
    for level in LEVELS:
        report = reports[level]
        for check in report.not_run:
            missed.append([level, check, "not run", ["not run in this sign-off run"],
                           " ".join(reasons(pending, level, check)) or "no pending row"])
        for check, section in report.checks.items():
            status = report.status(check)
            if status == "pass":
                continue
            if status == "n/a":
                inapplicable.append([level, check, "; ".join(section["notes"]) or "no reason given"])
                continue
            failing = [item for item in section["items"] if item["status"] != "pass"]
            texts = [f"{item['name']}: {item['text']}" for item in failing] or ["no failing item listed"]
            found = reasons(pending, level, check, [item["name"] for item in failing])
            missed.append([level, check, status, texts, " ".join(found) or "no pending row"])
        for check, _, levels in PROJECT_CHECKS:
            if level not in levels or outcomes[level][check].result == "pass":
                continue
            outcome = outcomes[level][check]
            texts = outcome.lines or [outcome.value]
            if outcome.result == "not run":
                texts = ["not run for this record"]
            found = " ".join(project_reasons(pending, level, check)) or "no pending row"
            missed.append([level, f"{check} (project)", outcome.result, texts, found])
    return missed, inapplicable


def document(arguments, reports, outcomes, pending):
    name = os.path.basename(arguments.out)
    runs = {level: (arguments.run, arguments.commit) for level in LEVELS}
    if arguments.partition_run:
        runs["wrf_filter"] = (arguments.partition_run, arguments.partition_commit)
    lines = [".. Generated by scripts/closure_record.py. Do not edit by hand.",
             ".. " + "-" * 76,
             f".. {name}  Closure record of both levels",
             ".. " + "-" * 76,
             ""]
    lines += heading("Meerkat-WRF Closure Record", "=", over=True)

    lines += heading("1. Design", "=")
    unrun = sum(1 for level in LEVELS for outcome in outcomes[level].values() if outcome.result != "pass")
    text = ("Meerkat-WRF is the warped-motion reference fetch unit of an AV1 decoder, built on ASAP7 at "
            "1.1 GHz. It is signed off as two levels: the hardened filter partition wrf_filter and the top "
            "meerkat_wrf, which holds four copies of the partition. "
            f"This record holds the figures of the sign-off runs of {arguments.run} at commit "
            f"{arguments.commit}"
            + (f" (the partition's of {arguments.partition_run} at commit {arguments.partition_commit})"
               if arguments.partition_run else "")
            + ", with the project's own checks of clock layers, SLVT share and "
            "bank-to-window latency. " + verdict_sentence(reports))
    if unrun:
        text += (f" {spelled(unrun).capitalize()} of the project's own check results missed or "
                 + ("were" if unrun > 1 else "was") + " not run.")
    differing = shared_inputs(reports)
    if differing:
        text += (" Note that the two reports read different versions of " + ", ".join(differing) +
                 ", so the top's figures do not come from the same build as the partition's.")
    text += (" A value marked as an estimate rests on the typical-only views of the SRAMs (every timing, "
             "slew, power and IR-drop figure of both levels) or on the partition's abstract and timing "
             "models (the same figures and LVS at the top).")
    lines += paragraph(inline(text))

    for index, level in enumerate(LEVELS, 2):
        lines += heading(f"{index}. {LEVEL_TITLES[level]} ``{level}``", "=")
        run, commit = runs[level]
        lines += paragraph(inline(f"The following table lists the {LEVEL_TITLES[level].lower()}'s figures from "
                                  f"{run} at commit {commit}, each with the result of the "
                                  "check or item that reported it."))
        lines += level_table(reports[level], outcomes, f"{run}, {commit}")

    lines += heading("4. Misses", "=")
    missed, inapplicable = miss_rows(reports, outcomes, pending)
    if missed:
        lines += paragraph("The following table lists every check of either level that did not pass, with its "
                           "failing items as reported and the reason of its row in the list of open items.")
        lines += list_table(["Level", "Check", "Result", "Failing items", "Pending reason"], missed,
                            [10, 10, 6, 44, 30])
    else:
        lines += paragraph("Every check of both levels passed.")
    if inapplicable:
        lines += paragraph("The following checks had nothing to judge, for the reason that sign-off gave.")
        lines += list_table(["Level", "Check", "Reason"], inapplicable, [15, 15, 70])
    while lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def head_commit():
    try:
        done = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        raise ClosureError(f"git rev-parse failed ({error}); give --commit")
    if done.returncode:
        raise ClosureError(f"git rev-parse failed: {done.stderr.strip()}; give --commit")
    return done.stdout.strip()


def main():
    parser = argparse.ArgumentParser(prog="closure_record.py")
    parser.add_argument("--run", required=True, help='run label, as in "run 20"')
    parser.add_argument("--commit", help="commit of the run (default: git rev-parse --short HEAD)")
    parser.add_argument("--partition-run", help="run label of the partition's sign-off, where it is another run's")
    parser.add_argument("--partition-commit", help="commit of the partition's run (with --partition-run)")
    parser.add_argument("--filter", default=os.path.join(ROOT, "build/signoff/wrf_filter/report.json"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/meerkat_wrf/report.json"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff/pending"))
    parser.add_argument("--clock-layers", action="append", default=[], metavar="LEVEL=FILE",
                        help="output of scripts/check_clock_layers.tcl for one level")
    parser.add_argument("--slvt", action="append", default=[], metavar="FILE",
                        help="output of scripts/check_vt.tcl, for either level or both")
    parser.add_argument("--latency", metavar="FILE", help="output of scripts/latency_check_tb.v")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/closure.rst"))
    arguments = parser.parse_args()

    try:
        if not arguments.run.strip():
            raise ClosureError("--run needs a label")
        arguments.commit = arguments.commit or head_commit()
        if bool(arguments.partition_run) != bool(arguments.partition_commit):
            raise ClosureError("--partition-run and --partition-commit go together")
        if arguments.partition_commit and not re.fullmatch(r"[0-9a-fA-F]{7,40}", arguments.partition_commit):
            raise ClosureError(f"--partition-commit {arguments.partition_commit!r} is not a commit hash")
        if not re.fullmatch(r"[0-9a-fA-F]{7,40}", arguments.commit):
            raise ClosureError(f"--commit {arguments.commit!r} is not a commit hash")
        reports = {"wrf_filter": Report("wrf_filter", arguments.filter),
                   "meerkat_wrf": Report("meerkat_wrf", arguments.top)}
        pending = pending_rows(arguments.pending)
        outcomes = project_outcomes(arguments)
        text = document(arguments, reports, outcomes, pending)
    except ClosureError as error:
        sys.exit(f"closure_record: {error}")

    # The record is written whole or not at all, so a failed run leaves the last one in place.
    folder = os.path.dirname(os.path.abspath(arguments.out))
    if not os.path.isdir(folder):
        sys.exit(f"closure_record: no folder {folder} for {arguments.out}")
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".closure_")
    with os.fdopen(handle, "w") as output:
        output.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, arguments.out)
    print(f"closure_record: {arguments.out} written")


if __name__ == "__main__":
    main()
