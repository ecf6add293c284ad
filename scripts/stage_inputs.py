#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_inputs.py  Clears flow stages whose input content changed
# ----------------------------------------------------------------------------
"""Compare each flow stage's input digest with the one it was built from.

The flow's make rules follow file dates, which a fresh checkout or a copied
build folder makes meaningless. Each stage's digest covers its own input
files and settings and the digest of the stage before it. Where a digest
differs from the stamp kept beside the results, that stage's results and
every later stage's are removed, so the flow builds them again. Each make
target checks its own stage after its prerequisites checked theirs, so an
earlier stage that is stale here changed while the flow ran, which stops
the flow. The results
of stages whose inputs are unchanged get fresh dates in stage order, so the
flow's date rules do not rebuild them after a checkout.
"""

import argparse
import fnmatch
import glob
import hashlib
import os
import shutil
import sys
import time

PREFIXES = ["1_", "2_", "3_", "4_", "5_", "6_"]

# Results made from a placed or later database and not named by stage
DERIVED = ["*.lef", "*.lib", "views", "route.guide", "updated_clks.sdc"]


def read_table(path):
    stages = []
    with open(path) as table:
        for raw in table:
            line = raw.split("#", 1)[0]
            if not line.strip():
                continue
            fields = line.split()
            if line[0].isspace() and stages:
                stages[-1][2].extend(fields)
            else:
                stages.append((fields[0], fields[1], fields[2:]))
    return stages


def digest(previous, root, patterns, settings):
    hasher = hashlib.sha256(previous.encode())
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.join(root, os.path.expandvars(pattern))))
        if not matches:
            sys.exit(f"stage_inputs: no file matches {pattern}")
        for path in matches:
            hasher.update(os.path.basename(path).encode())
            with open(path, "rb") as source:
                hasher.update(hashlib.sha256(source.read()).digest())
    for setting in settings:
        hasher.update(setting.encode())
    return hasher.hexdigest()


def remove_from(work, variant, prefix):
    first = PREFIXES.index(prefix)
    doomed = PREFIXES[first:]
    removed = 0
    for folder in ("results", "logs", "reports"):
        base = os.path.join(work, folder, variant)
        if not os.path.isdir(base):
            continue
        for name in os.listdir(base):
            path = os.path.join(base, name)
            stale = any(name.startswith(p) for p in doomed)
            if folder == "results" and first <= PREFIXES.index("3_"):
                stale = stale or any(fnmatch.fnmatch(name, p) for p in DERIVED)
            if not stale:
                continue
            if os.path.isdir(path):
                shutil.rmtree(path)
            else:
                os.remove(path)
            removed += 1
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True, help="the flow's WORK_HOME")
    parser.add_argument("--variant", required=True, help="PLATFORM/NICKNAME/VARIANT under results/")
    parser.add_argument("--upto", required=True)
    parser.add_argument("--setting", action="append", default=[],
                        help="a make setting that changes every stage's result")
    args = parser.parse_args()

    stages = read_table(args.table)
    names = [stage[0] for stage in stages]
    if args.upto not in names:
        sys.exit(f"stage_inputs: no stage {args.upto} in {args.table}")
    stamps = os.path.join(args.work, "stamps", args.variant)
    os.makedirs(stamps, exist_ok=True)

    previous = "\n".join(args.setting)
    cleared = False
    kept_stages = []
    for name, prefix, patterns in stages[: names.index(args.upto) + 1]:
        current = digest(previous, args.root, patterns, [])
        stamp = os.path.join(stamps, name + ".sha256")
        kept = open(stamp).read().strip() if os.path.exists(stamp) else ""
        if kept != current and not cleared:
            if name != args.upto:
                sys.exit(f"stage_inputs: inputs of stage {name} changed after its own check ran;"
                         f" run the flow from stage {name} again")
            removed = remove_from(args.work, args.variant, prefix)
            print(f"stage_inputs: {name} inputs changed, {removed} files of stage {prefix}* and later removed")
            for later in names[names.index(name):]:
                path = os.path.join(stamps, later + ".sha256")
                if os.path.exists(path):
                    os.remove(path)
            cleared = True
        with open(stamp, "w") as out:
            out.write(current + "\n")
        if not cleared:
            kept_stages.append(prefix)
        previous = current

    # Dates of the kept results, oldest stage first
    base = os.path.join(args.work, "results", args.variant)
    if os.path.isdir(base):
        step = time.time_ns() - 10**9 * len(os.listdir(base))
        for prefix in kept_stages:
            for name in sorted(os.listdir(base)):
                if name.startswith(prefix):
                    step += 10**9
                    os.utime(os.path.join(base, name), ns=(step, step))


if __name__ == "__main__":
    main()
