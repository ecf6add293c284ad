#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_xcheck.py  Four-state reset check of the top RTL in Icarus
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent.parent
BENCH = Path(__file__).resolve().parent

BENCH_FILES = [ROOT / "tb/csirx_tb_pkg.sv", BENCH / "xcheck_trio.sv", BENCH / "xcheck_tb.sv"]
TIMEOUT_S   = 120


# The design's own file list, packages first, since Icarus needs a package
# compiled before any module imports it
def design_sources(design_file, replacements):
    design = json.loads(design_file.read_text())
    sources = []
    for pattern in design["files"]:
        for name in sorted(glob.glob(str(ROOT / pattern))):
            if Path(name) not in sources:
                sources.append(Path(name))
    sources = [path for path in sources if path.stem.endswith("_pkg")] + \
              [path for path in sources if not path.stem.endswith("_pkg")]

    for replacement in replacements:
        matches = [index for index, path in enumerate(sources) if path.name == replacement.name]
        if not matches:
            raise SystemExit(f"XCHECK FAIL: {replacement.name} is not a design source")
        sources[matches[0]] = replacement
    return sources + sorted(Path(name) for name in glob.glob(str(ROOT / "sim/*.sv")))


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset check on the top RTL.")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/xcheck")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description whose files are checked")
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="use this file in place of the design source of the same name")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"XCHECK FAIL: {tool} is not on the path")
            return 1

    sources = design_sources(args.design, [path.absolute() for path in args.replace]) + BENCH_FILES
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print(f"XCHECK FAIL: missing {', '.join(missing)}")
        return 1
    for replacement in args.replace:
        print(f"XCHECK uses {replacement} in place of the design's {replacement.name}")

    args.out.mkdir(parents=True, exist_ok=True)
    image = args.out / "xcheck.vvp"
    log = args.out / "xcheck.log"
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(image), *map(str, sources)],
                              capture_output=True, text=True)
    log.write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print(f"XCHECK FAIL: compile, see {log}")
        return 1

    try:
        ran = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"XCHECK FAIL: no verdict within {TIMEOUT_S} s")
        return 1
    output = ran.stdout + ran.stderr
    with open(log, "a") as handle:
        handle.write(output)
    print(output, end="")

    lines = output.splitlines()
    if ran.returncode != 0 or "XCHECK PASS" not in lines or any(line.startswith("XCHECK FAIL") for line in lines):
        print(f"XCHECK FAIL: see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
