# ----------------------------------------------------------------------------
# measure_flat.py  Flat and per-level slack in every mode and corner
# ----------------------------------------------------------------------------
import argparse
import json
import os

from measure_common import number, read_table, run, verdict

RUNS = [("func", "SS", "setup"), ("func", "SS", "hold"), ("func", "FF", "hold"),
        ("shift", "SS", "setup"), ("shift", "SS", "hold"), ("shift", "FF", "hold")]
CLASSES = ("all", "top", "tile", "across")


def level_slack(report, metrics, mode, corner, check):
    # Sign-off's own figure where a level has been signed off, else the
    # flow's placement figure, which mixes corners and times the flow mode.
    if os.path.isfile(report):
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key in figures:
            return f"{1000.0 * figures[key]:+.1f} signoff"
    if os.path.isfile(metrics):
        with open(metrics) as handle:
            figures = json.load(handle)
        key = f"detailedplace__timing__{check}__ws"
        if key in figures:
            return f"{figures[key]:+.1f} flow"
    return "none"


def measure():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--top-report", default="build/signoff/csirx/report.json")
    parser.add_argument("--tile-report", default="build/signoff/csirx_slice/report.json")
    parser.add_argument("--top-metrics", default="build/top/logs/asap7/csirx/base/3_5_place_dp.json")
    parser.add_argument("--tile-metrics", default="build/slice/logs/asap7/slice/base/3_5_place_dp.json")
    args = parser.parse_args()

    print(f"{'mode':6s} {'corner':6s} {'check':6s} {'flat':>9s} {'in top':>9s} {'in tiles':>9s} "
          f"{'across':>9s} {'failing':>8s}   {'top level':>16s} {'tile level':>16s}")
    passed = True
    for mode, corner, check in RUNS:
        rows = read_table(f"{args.flat}/{mode}_{corner}.tsv", ["check", "class", "slack_ps", "failing_endpoints"])
        found = {row["class"]: row for row in rows if row["check"] == check}
        if set(found) != set(CLASSES) or found["all"]["slack_ps"] == "none":
            return verdict("flat_timing", False, f"{mode} {corner} has no complete {check} summary")
        slack = {name: found[name]["slack_ps"] for name in CLASSES}
        worst = number(slack["all"], f"{mode} {corner} {check}")
        failing = int(found["all"]["failing_endpoints"])
        print(f"{mode:6s} {corner:6s} {check:6s} " + " ".join(f"{slack[name]:>9s}" for name in CLASSES)
              + f" {failing:8d}   {level_slack(args.top_report, args.top_metrics, mode, corner, check):>16s}"
              + f" {level_slack(args.tile_report, args.tile_metrics, mode, corner, check):>16s}")
        passed &= worst >= 0.0
    return verdict("flat_timing", passed, "worst flat setup and hold slack in ps above, none may be negative")


run("flat_timing", measure)
