#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stages.py  Content stamps of the flow's stages
# ----------------------------------------------------------------------------
"""Redo a stage of a level when the content of its inputs changes.

Each stage of a level has a stamp: a SHA-256 over the previous stage's stamp
and the content of the stage's own inputs (scripts, the section of the
level's config.mk that the stage reads, and, for the first stage, the RTL,
the constraints and, at the top, the partition's hand-off views). A stage's
results are kept only while its stored stamp matches; otherwise they and the
results of every later stage are removed, and flow.mk's rules, which build
any missing database, build them again. File dates play no part, so a
checkout laid anew over a kept build folder redoes only what changed.

    stages.py check LEVEL [FILE...]   remove the results of stale stages
    stages.py stamp LEVEL STAGE [FILE...]  record STAGE's stamp once built
    stages.py show  LEVEL [FILE...]   print each stage's state

FILE... are the level's RTL sources (flow.mk passes them). Results without a
stamp count as stale: nothing tells which files built them.
"""

import glob
import hashlib
import os
import shutil
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, os.environ.get("WRF_FLOW_BUILD", os.path.join("build", "flow")))

# Section headers of config.mk and the first stage that reads each. The
# lines before the first header belong to synthesis.
SECTIONS = {
    "Libraries and corners": "synth",
    "Synthesis": "synth",
    "Floorplan": "floorplan",
    "Placement": "place",
    "Clock tree and repair": "cts",
    "Routing": "grt",
    "ECO": "eco",
    "Finishing": "final",
}

# Stage, its results (globs in the results folder), and its own inputs:
# files of the project, with {level} for the level's name.
STAGES = [
    ("synth", ["1_*"],
     ["constraints/{level}.sdc", "constraints/wrf_derate.tcl", "flow/flow.mk"]),
    ("floorplan", ["2_*"],
     ["flow/outline.mk", "flow/constants.tcl", "flow/scan_swap.tcl",
      "flow/{level}/floorplan.tcl", "flow/{level}/macros.tcl", "flow/{level}/pdn.tcl"]),
    ("place", ["3_*"],
     ["flow/scan_stitch.tcl", "flow/{level}/pins.tcl", "flow/{level}/pins_post.tcl",
      "flow/{level}/resize_pre.tcl", "flow/{level}/scan_en_tree.tcl",
      "flow/{level}/resize_post.tcl"]),
    ("cts", ["4_*"],
     ["flow/cts_setup.tcl", "flow/cts_repair.tcl", "flow/clock_split.tcl", "flow/scan_reorder.tcl",
      "flow/clock_leaves.tcl", "flow/clock_arrivals.tcl", "flow/{level}/cts.tcl",
      "flow/{level}/cts_gates.tcl", "flow/{level}/cts_trunk.tcl",
      "flow/{level}/cts_balance.tcl"]),
    ("grt", ["5_1_*", "route.guide"],
     ["flow/route.tcl", "flow/clock_leaves.tcl", "flow/clock_arrivals.tcl",
      "flow/clock_guides.tcl", "flow/clock_split.tcl", "flow/{level}/grt_pre.tcl", "flow/{level}/grt_post.tcl",
      "flow/{level}/strap_gaps.tcl"]),
    ("route", ["5_2_*", "5_3_fillcell.odb", "5_3_route_pre_eco.odb", "5_route.odb",
               "5_route.sdc"],
     ["flow/{level}/grt_repair.tcl", "flow/{level}/hold_trim.tcl", "flow/{level}/port_balance.tcl",
      "flow/{level}/grt_repeaters.tcl"]),
    ("eco", ["5_3_route_repaired.odb", "5_4_*"],
     ["flow/eco.tcl", "flow/eco_extract.tcl", "flow/eco_repair.tcl",
      "flow/eco_hold.tcl"]),
    ("final", ["6_1_*", "6_final.*", "6_report*"],
     ["flow/{level}/final_report.tcl"]),
    ("views", ["6_final_views_*.txt", "{level}.lef", "{level}_*.lib", "{level}_*.spef"],
     ["flow/write_views.tcl"]),
]
NAMES = [stage[0] for stage in STAGES]

# The partition's views that the top reads: its abstract and timing from
# synthesis on, its layout when the top's GDS is written
PARTITION_VIEWS = {
    "synth": ["wrf_filter.lef", "wrf_filter_slow.lib", "wrf_filter_fast.lib",
              "wrf_filter_typical.lib"],
    "final": ["6_final.gds"],
}


def fail(message):
    print("stages.py: " + message, file=sys.stderr)
    sys.exit(1)


def config_sections(level):
    """The text of the level's config.mk by the stage that first reads it."""
    path = os.path.join(ROOT, "flow", level, "config.mk")
    if not os.path.isfile(path):
        fail("no " + path)
    parts = {name: "" for name in NAMES}
    stage = "synth"
    lines = open(path).read().split("\n")
    for number, line in enumerate(lines):
        previous = lines[number - 1] if number else ""
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if (previous.startswith("# ----") and following.startswith("# ----") and number > 1
                and line.startswith("# ")):
            title = line[2:].strip()
            if title not in SECTIONS:
                fail("%s line %d: section '%s' has no stage" % (path, number + 1, title))
            stage = SECTIONS[title]
        parts[stage] += line + "\n"
    return parts


def results(level):
    return os.path.join(BUILD, level, "results")


def stage_files(level, stage):
    """The results of a stage that are present."""
    found = []
    for pattern in stage[1]:
        found += glob.glob(os.path.join(results(level), pattern.format(level=level)))
    return sorted(set(found))


class Missing(Exception):
    """An input of a stage is not there."""


def file_digest(digest, path):
    if not os.path.isfile(path):
        raise Missing(path)
    digest.update(os.path.relpath(path, ROOT).encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def stamps(level, rtl, last=None):
    """Each stage's stamp from the current files, up to the stage last. A
    stage with an input missing, and every later one, has none (None)."""
    parts = config_sections(level)
    result = {name: None for name in NAMES}
    previous = b""
    for name, _, inputs in STAGES:
        try:
            result[name] = stage_stamp(level, name, inputs, parts, rtl, previous)
        except Missing as missing:
            print("stages: %s %s: input missing: %s" % (level, name, missing))
            break
        previous = result[name].encode()
        if name == last:
            break
    return result


def stage_stamp(level, name, inputs, parts, rtl, previous):
    """The stamp of one stage over the previous stage's stamp and its inputs."""
    digest = hashlib.sha256(previous)
    digest.update(parts[name].encode())
    for pattern in inputs:
        path = os.path.join(ROOT, pattern.format(level=level))
        # A script of the level that it does not have is not an input.
        if "{level}" in pattern and not os.path.exists(path):
            continue
        file_digest(digest, path)
    if name == "synth":
        if not rtl:
            fail("no RTL sources given for " + level)
        for path in sorted(rtl):
            file_digest(digest, os.path.abspath(path))
    if level == "meerkat_wrf":
        for view in PARTITION_VIEWS.get(name, []):
            file_digest(digest, os.path.join(results("wrf_filter"), view))
    return digest.hexdigest()


def stamp_path(level, name):
    return os.path.join(results(level), ".stamp_" + name)


def stored(level, name):
    path = stamp_path(level, name)
    return open(path).read().strip() if os.path.isfile(path) else None


def remove_from(level, first):
    """Remove the results and stamps of a stage and every later one.

    The ECO stage writes its database over the router's 5_route.odb; where
    the ECO is redone and the routing is kept, the router's database comes
    back from 5_3_route_pre_eco.odb."""
    for stage in STAGES[NAMES.index(first):]:
        for path in stage_files(level, stage):
            os.remove(path)
        if os.path.isfile(stamp_path(level, stage[0])):
            os.remove(stamp_path(level, stage[0]))
    pre_eco = os.path.join(results(level), "5_3_route_pre_eco.odb")
    if first == "eco" and os.path.isfile(pre_eco):
        shutil.copyfile(pre_eco, os.path.join(results(level), "5_route.odb"))


def main(argv):
    if len(argv) < 2 or argv[0] not in ("check", "stamp", "show"):
        fail("usage: stages.py check|show LEVEL [FILE...] | stamp LEVEL STAGE [FILE...]")
    command, level = argv[0], argv[1]
    if level not in ("wrf_filter", "meerkat_wrf"):
        fail("unknown level " + level)
    if command == "stamp":
        if len(argv) < 3 or argv[2] not in NAMES:
            fail("stamp needs one of the stages " + ", ".join(NAMES))
        name, rtl = argv[2], argv[3:]
        current = stamps(level, rtl, name)
        if current[name] is None:
            fail("%s %s: an input is missing, so the stage has no stamp" % (level, name))
        for earlier in NAMES[:NAMES.index(name)]:
            if stored(level, earlier) != current[earlier]:
                fail("%s %s: the earlier stage %s has no current stamp" % (level, name, earlier))
        with open(stamp_path(level, name), "w") as handle:
            handle.write(current[name] + "\n")
        print("stages: %s %s stamped %s" % (level, name, current[name][:12]))
        return
    current = stamps(level, argv[2:])
    stale = None
    for stage in STAGES:
        name = stage[0]
        present = stage_files(level, stage)
        mark = stored(level, name)
        if command == "show":
            state = ("current" if mark == current[name] else
                     "no stamp" if mark is None else "stale")
            print("%-12s %-9s %d files" % (name, state, len(present)))
            continue
        if stale:
            continue
        if current[name] is None or mark != current[name]:
            stale = name
    if command == "check" and stale:
        remove_from(level, stale)
        print("stages: %s is redone from %s" % (level, stale))
    elif command == "check":
        print("stages: %s is current" % level)


if __name__ == "__main__":
    main(sys.argv[1:])
