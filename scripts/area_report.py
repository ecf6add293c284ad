#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_report.py  Cells, flops and area by unit and level
# ----------------------------------------------------------------------------
"""Area table of the tile and the top, at synthesis and at placement.

Synthesis figures come from each level's mapped netlist, by module, with
each module's own cells only. Placement figures come from each level's
placed database, written out by OpenROAD, without taps, fill and macros.
Cell areas are the Liberty areas of the standard cells. A missing file, a
netlist without modules, a cell without a Liberty area or a database that
OpenROAD could not read stops the report with exit status 1.
"""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

# Liberty
# ----------------------------------------------------------------------------
CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
AREA_RE = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
SEQ_RE = re.compile(r"^\s*(ff|latch)\s*\(")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as text:
            for line in text:
                match = CELL_RE.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": None, "seq": False}
                    continue
                if name is None:
                    continue
                match = AREA_RE.match(line)
                if match and cells[name]["area"] is None:
                    cells[name]["area"] = float(match.group(1))
                elif SEQ_RE.match(line):
                    cells[name]["seq"] = True
    return cells


# Mapped netlist
# ----------------------------------------------------------------------------
MODULE_RE = re.compile(r"^module\s+(\\\S+|\S+?)\s*\(")
INSTANCE_RE = re.compile(r"^  (\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
KEYWORDS = {"wire", "input", "output", "inout", "assign", "reg", "module", "endmodule"}


def unit_name(module):
    # Yosys names a kept module after its first instance path
    return module.lstrip("\\").split("$", 1)[0]


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as text:
        for line in text:
            match = MODULE_RE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE_RE.match(line.rstrip("\n"))
            if match and match.group(1) not in KEYWORDS:
                modules[current].append(match.group(1).lstrip("\\"))
    if not modules:
        raise SystemExit(f"area_report: no module read from {path}")
    return modules


def synthesis_table(netlist, liberty, top):
    modules = read_netlist(netlist)
    if top not in modules:
        raise SystemExit(f"area_report: top module {top} not in {netlist}")
    units = {}
    macros = {}
    for module, cells in modules.items():
        unit = units.setdefault(unit_name(module), {"instances": 0, "cells": 0, "flops": 0, "area": 0.0})
        unit["instances"] += 1
        for cell in cells:
            if cell in modules:
                continue
            if cell not in liberty:
                macros[cell] = macros.get(cell, 0) + 1
                continue
            if liberty[cell]["area"] is None:
                raise SystemExit(f"area_report: no Liberty area for {cell}")
            unit["cells"] += 1
            unit["area"] += liberty[cell]["area"]
            unit["flops"] += int(liberty[cell]["seq"])
    return units, macros


# Placed database
# ----------------------------------------------------------------------------
DUMP_TCL = """
read_db {odb}
set out [open {tsv} w]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  puts $out "[$inst getName]\\t[$master getName]\\t[$master getType]"
}}
close $out
"""


# Taps, fill and decap are left out; tie cells count, as in sign-off's count.
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
LOGIC = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def placed_table(odb, liberty):
    if not os.path.isfile(odb):
        raise SystemExit(f"area_report: no placed database {odb}")
    with tempfile.TemporaryDirectory() as work:
        tsv = os.path.join(work, "insts.tsv")
        script = os.path.join(work, "dump.tcl")
        with open(script, "w") as tcl:
            tcl.write(DUMP_TCL.format(odb=os.path.abspath(odb), tsv=tsv))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(tsv):
            sys.stderr.write(run.stdout + run.stderr)
            raise SystemExit(f"area_report: OpenROAD could not read {odb}")
        with open(tsv) as text:
            rows = [line.rstrip("\n").split("\t") for line in text]
    if not rows:
        raise SystemExit(f"area_report: no instance in {odb}")
    placed = {"cells": 0, "flops": 0, "area": 0.0, "buffers": 0, "buffer_area": 0.0,
              "physical": 0, "macros": 0}
    for name, master, kind in rows:
        if kind == "BLOCK":
            placed["macros"] += 1
            continue
        if kind in PHYSICAL:
            placed["physical"] += 1
            continue
        if kind not in LOGIC:
            raise SystemExit(f"area_report: {name} is a {master} of unknown type {kind}")
        if master not in liberty or liberty[master]["area"] is None:
            raise SystemExit(f"area_report: no Liberty area for {master} ({name})")
        area = liberty[master]["area"]
        placed["cells"] += 1
        placed["area"] += area
        placed["flops"] += int(liberty[master]["seq"])
        if master.startswith(("BUF", "HB")):
            placed["buffers"] += 1
            placed["buffer_area"] += area
    return placed


# Report
# ----------------------------------------------------------------------------
def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [rule(widths), "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))),
             rule(widths)]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    lines.append(rule(widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file or glob, repeated")
    parser.add_argument("--level", action="append", required=True, nargs=4,
                        metavar=("TOP", "COUNT", "NETLIST", "ODB"),
                        help="level's top module, its copies in the design, netlist and placed database")
    parser.add_argument("--label", default="", help="name of the build in the report's title")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    parser.add_argument("--tsv", required=True, help="the same figures, tab separated")
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit(f"area_report: no Liberty file matches {pattern}")
        paths.extend(found)
    liberty = read_liberty(paths)

    unit_rows = []
    level_rows = []
    tsv_rows = []
    total = {"synth_cells": 0, "synth_area": 0.0, "cells": 0, "area": 0.0}
    for top, count, netlist, odb in args.level:
        count = int(count)
        for path in (netlist,):
            if not os.path.isfile(path):
                raise SystemExit(f"area_report: no netlist {path}")
        units, macros = synthesis_table(netlist, liberty, top)
        placed = placed_table(odb, liberty)
        synth_cells = sum(unit["cells"] for unit in units.values())
        synth_flops = sum(unit["flops"] for unit in units.values())
        synth_area = sum(unit["area"] for unit in units.values())
        for name, unit in sorted(units.items(), key=lambda item: -item[1]["area"]):
            if unit["cells"] == 0:
                continue
            unit_rows.append([top, name, unit["instances"], unit["cells"], unit["flops"],
                              f"{unit['area']:.1f}"])
            tsv_rows.append(["synth", top, name, unit["instances"], unit["cells"], unit["flops"],
                             f"{unit['area']:.3f}"])
        level_rows.append([top, count, synth_cells, synth_flops, f"{synth_area:.1f}",
                           placed["cells"], placed["flops"], f"{placed['area']:.1f}",
                           placed["buffers"], f"{placed['buffer_area']:.1f}"])
        tsv_rows.append(["synth_level", top, count, synth_cells, synth_flops, f"{synth_area:.3f}"])
        tsv_rows.append(["placed_level", top, count, placed["cells"], placed["flops"],
                         f"{placed['area']:.3f}", placed["buffers"], f"{placed['buffer_area']:.3f}",
                         placed["physical"], placed["macros"]])
        total["synth_cells"] += count * synth_cells
        total["synth_area"] += count * synth_area
        total["cells"] += count * placed["cells"]
        total["area"] += count * placed["area"]
    tsv_rows.append(["design", total["synth_cells"], f"{total['synth_area']:.3f}",
                     total["cells"], f"{total['area']:.3f}"])

    title = f"Area by unit and level{': ' + args.label if args.label else ''}"
    text = [title, "=" * len(title), "",
            "Each module's own standard cells in the mapped netlist, summed over its instances.", "",
            table(["Level", "Module", "Instances", "Cells", "Flops", "Area um2"], unit_rows), "",
            "Each level once, at synthesis and after detailed placement (taps, fill and macros left out).",
            "",
            table(["Level", "Copies", "Synth cells", "Synth flops", "Synth um2", "Placed cells",
                   "Placed flops", "Placed um2", "Buffers", "Buffer um2"], level_rows), "",
            "Over the whole design, each level times its copies.", "",
            table(["Figure", "Synthesis", "Placement"],
                  [["Cells", total["synth_cells"], total["cells"]],
                   ["Standard-cell area um2", f"{total['synth_area']:.1f}", f"{total['area']:.1f}"]]),
            ""]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(text))
    with open(args.tsv, "w") as report:
        for row in tsv_rows:
            report.write("\t".join(str(value) for value in row) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
