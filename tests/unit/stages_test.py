#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stages_test.py  Content stamps of the flow's stages (flow/stages.py)
# ----------------------------------------------------------------------------
"""Runs flow/stages.py on a copy of the project's flow files with a build
folder of empty stand-in results, and checks which stages it keeps:

- all stages stamped and nothing changed: everything is kept;
- a file's date changed and not its content: everything is kept;
- the clock tree section of config.mk changed: placement is kept, the tree
  stage and every later one are removed;
- the ECO script changed: routing is kept and the router's database is
  restored from 5_3_route_pre_eco.odb;
- results without a stamp: they are removed;
- an unknown section header in config.mk: check fails.
"""

import os
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LEVEL = "wrf_filter"
RESULTS = ["1_synth.odb", "2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_1_grt.odb",
           "5_2_route.odb", "5_3_route_pre_eco.odb", "5_route.odb", "5_4_eco.odb",
           "6_final.odb", "6_final_views_typical.txt", "wrf_filter.lef"]
STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "final", "views"]
failures = 0


def check(condition, message):
    global failures
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures += 1


def run(root, *args):
    env = dict(os.environ, WRF_FLOW_BUILD=os.path.join(root, "build", "flow"))
    rtl = sorted(os.path.join(root, "rtl", name) for name in os.listdir(os.path.join(root, "rtl")))
    command = [sys.executable, os.path.join(root, "flow", "stages.py"), *args]
    if args[0] != "stamp" or len(args) == 3:
        command += rtl
    return subprocess.run(command, env=env, capture_output=True, text=True)


def results(root):
    return os.path.join(root, "build", "flow", LEVEL, "results")


def build(root):
    """Stand-in results of every stage, each stamped in turn."""
    os.makedirs(results(root), exist_ok=True)
    for name in RESULTS:
        with open(os.path.join(results(root), name), "w") as handle:
            handle.write(name)
    for stage in STAGES:
        done = run(root, "stamp", LEVEL, stage)
        if done.returncode:
            raise SystemExit("stamp %s failed: %s" % (stage, done.stderr))


def present(root):
    return set(os.listdir(results(root)))


def main():
    with tempfile.TemporaryDirectory() as temp:
        root = os.path.join(temp, "project")
        for folder in ("flow", "constraints", "rtl"):
            shutil.copytree(os.path.join(ROOT, folder), os.path.join(root, folder))
        build(root)
        every = present(root)

        done = run(root, "check", LEVEL)
        check(done.returncode == 0 and present(root) == every, "unchanged files keep every stage")

        config = os.path.join(root, "flow", LEVEL, "config.mk")
        later = time.time() + 100
        os.utime(config, (later, later))
        done = run(root, "check", LEVEL)
        check(done.returncode == 0 and present(root) == every, "a new date alone keeps every stage")

        text = open(config).read()
        open(config, "w").write(text.replace("export HOLD_SLACK_MARGIN  = 10",
                                             "export HOLD_SLACK_MARGIN  = 11"))
        done = run(root, "check", LEVEL)
        kept = present(root)
        check(done.returncode == 0 and "3_place.odb" in kept and "4_cts.odb" not in kept
              and "5_route.odb" not in kept and "6_final.odb" not in kept,
              "a change in the tree section redoes the tree stage and later ones")
        open(config, "w").write(text)

        shutil.rmtree(os.path.join(root, "build"))
        build(root)
        with open(os.path.join(results(root), "5_route.odb"), "w") as handle:
            handle.write("eco result")
        with open(os.path.join(root, "flow", "eco_hold.tcl"), "a") as handle:
            handle.write("# changed\n")
        done = run(root, "check", LEVEL)
        kept = present(root)
        check(done.returncode == 0 and "5_3_route_pre_eco.odb" in kept and "5_4_eco.odb" not in kept
              and open(os.path.join(results(root), "5_route.odb")).read() == "5_3_route_pre_eco.odb",
              "a change in the ECO keeps the routing and restores the router's database")

        for name in os.listdir(results(root)):
            if name.startswith(".stamp_"):
                os.remove(os.path.join(results(root), name))
        done = run(root, "check", LEVEL)
        check(done.returncode == 0 and not present(root),
              "results without a stamp are removed")

        open(config, "w").write(text.replace("# Routing\n", "# Routing and more\n"))
        done = run(root, "check", LEVEL)
        check(done.returncode != 0 and "has no stage" in done.stderr,
              "an unknown config.mk section fails the check")

    if failures:
        print("stages_test: FAIL, %d of 6 cases" % failures)
        sys.exit(1)
    print("stages_test: PASS, 6 cases")


if __name__ == "__main__":
    main()
