#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  Shift simulation through every scan chain
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR   = FLOW_HOME / "platforms/asap7/lib/NLDM"

# The routed layouts are the ones that sign-off judges: the tile's final
# database and the top's after its ECO.
DATABASES = {
    "routed": {"slice": ROOT / "build/slice/results/asap7/slice/base/6_final.odb",
               "top": ROOT / "build/top/results/asap7/csirx/eco/6_final.odb"},
    "placed": {"slice": ROOT / "build/slice/results/asap7/slice/base/3_place.odb",
               "top": ROOT / "build/top/results/asap7/csirx/base/3_place.odb"},
}
SLICE_REPORT = ROOT / "build/slice/reports/asap7/slice/base/3_scan_chains.rpt"
TOP_REPORT   = ROOT / "build/top/reports/asap7/csirx/base/3_scan_chains.rpt"

SRAM_MODELS = [ROOT / "sim/fakeram_256x128.sv", ROOT / "sim/fakeregfile_64x64.sv"]
BENCH       = ROOT / "tests/scan"

VT_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIB_GROUPS   = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# About ten times the 131 s that the top's shift took here
SIMULATION_TIMEOUT_S = 1200

# The specification's chain rules
CHAIN_COUNT      = 16
CHAIN_MAX_LENGTH = 900
DOMAIN_NAMES     = {"core_clk": "core_clk", "clk_core": "core_clk", "clk_tw0": "tw0",
                    "clk_tw1": "tw1", "clk_tw2": "tw2", "clk_apb": "pclk"}
PORT_DOMAINS     = {**{port: "core_clk" for port in range(12)}, 12: "tw0", 13: "tw1", 14: "tw2", 15: "pclk"}

CHAIN_LINE = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\S+)\s*$")
FLOP_LINE  = re.compile(r"^\s+(\d+)\s+(true|inverted)\s+\S+")
CELL_LINE  = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.M)
RESULT     = re.compile(r"^CHAIN (\d+) expected (-?\d+) measured (\S+)( inverted)? (PASS|FAIL)$", re.M)


class FlushError(Exception):
    pass


def run(command, log, env=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise FlushError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise FlushError(f"{command[0]} failed, see {log}:\n  " + "\n  ".join(tail))


def require(path, what):
    if not Path(path).is_file():
        raise FlushError(f"{what} {path} is missing")


# ============================================================================
# Chain reports
# ============================================================================
# Returns {port: (length, domain)} from the flow's chain report. The flop
# lines under each chain are counted too, so the summary and the list agree.
def read_chains(report):
    require(report, "chain report")
    chains = {}
    current = None
    listed = {}
    for line in Path(report).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            port_in, port_out = int(match.group(2)), int(match.group(3))
            if port_in != port_out:
                raise FlushError(f"{report}: chain {match.group(1)} runs from scan_in[{port_in}] "
                                 f"to scan_out[{port_out}]")
            current = port_in
            chains[current] = (int(match.group(5)), match.group(4))
            listed[current] = 0
        elif FLOP_LINE.match(line) and current is not None:
            listed[current] += 1
    if not chains:
        raise FlushError(f"{report} lists no chain")
    for port, (length, _) in chains.items():
        if listed[port] != length:
            raise FlushError(f"{report}: scan_in[{port}] is given {length} flops but lists {listed[port]}")
    return chains


def expected_chains(level):
    tile = read_chains(SLICE_REPORT)
    if level == "slice":
        return {port: (length, DOMAIN_NAMES.get(domain, domain), "tile")
                for port, (length, domain) in tile.items()}

    # Tile s carries top chains 2s and 2s+1 through its own ports
    chains = {}
    for tile_index in range(4):
        for port, (length, domain) in tile.items():
            chains[2 * tile_index + port] = (length, DOMAIN_NAMES.get(domain, domain), f"u_slice{tile_index}")
    for port, (length, domain) in read_chains(TOP_REPORT).items():
        if port in chains:
            raise FlushError(f"top chain on scan_in[{port}] clashes with a tile chain")
        chains[port] = (length, DOMAIN_NAMES.get(domain, domain), "top")
    missing = sorted(set(range(CHAIN_COUNT)) - set(chains))
    if missing:
        raise FlushError(f"no chain on scan_in{missing}")
    return chains


# ============================================================================
# Netlists and cell models
# ============================================================================
def write_netlist(database, netlist, work):
    require(database, "database")
    env = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(BENCH / "write_netlist.tcl")],
        work / f"{netlist.stem}.log", env)
    require(netlist, "netlist")


# Liberty gives every logic cell and flop. It leaves out the clock gates,
# whose function is a state table, so those are written here, as is an empty
# body for each physical cell.
def write_cell_models(netlists, work):
    cells = set()
    for netlist in netlists:
        cells.update(match.group(1) for match in CELL_LINE.finditer(Path(netlist).read_text()))

    commands = []
    for suffix in sorted({cell.rsplit("_", 1)[1] for cell in cells}):
        vt = VT_LIBRARIES[suffix]
        for group in LIB_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise FlushError(f"no {group} {vt} Liberty under {LIB_DIR}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = work / "cells_liberty.v"
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells_liberty.log")

    extra = work / "cells_extra.v"
    with open(extra, "w") as handle:
        for cell in sorted(cells):
            if cell.startswith("ICG"):
                handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg open;\n"
                             "  always @* if (!CLK) open = ENA | SE;\n"
                             "  assign GCLK = CLK & open;\n"
                             "endmodule\n\n")
            elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                handle.write(f"module {cell};\nendmodule\n\n")
    return [models, extra]


# ============================================================================
# Simulation
# ============================================================================
def flush(level, netlists, chains, work):
    models = write_cell_models(netlists, work)
    bench = BENCH / f"{level}_flush_tb.sv"
    image = work / "flush.vvp"
    sources = [*models, *netlists, *SRAM_MODELS, BENCH / "scan_flush_check.sv", bench]
    for source in sources:
        require(source, "source")
    run(["iverilog", "-g2012", "-s", f"{level}_flush_tb", "-o", str(image), *map(str, sources)],
        work / "compile.log")

    plusargs = [f"+length{port}={length}" for port, (length, _, _) in sorted(chains.items())]
    log = work / "flush.log"
    run(["vvp", "-n", str(image), *plusargs], log, timeout=SIMULATION_TIMEOUT_S)
    text = log.read_text()

    results = {int(match.group(1)): match for match in RESULT.finditer(text)}
    print(f"{'chain':>5} {'domain':<9} {'holder':<9} {'expected':>8} {'measured':>8}  result")
    failed = 0
    for port, (length, domain, holder) in sorted(chains.items()):
        match = results.get(port)
        if match is None:
            measured, verdict = "none", "FAIL"
        else:
            measured = match.group(3) + (" inv" if match.group(4) else "")
            verdict = match.group(5)
        failed += verdict != "PASS"
        if length > CHAIN_MAX_LENGTH:
            verdict += f", over the {CHAIN_MAX_LENGTH} allowed"
            failed += 1
        if domain != PORT_DOMAINS[port]:
            verdict += f", domain should be {PORT_DOMAINS[port]}"
            failed += 1
        print(f"{port:>5} {domain:<9} {holder:<9} {length:>8} {measured:>8}  {verdict}")
    if "SCAN FLUSH PASS" not in text or failed:
        failed = max(failed, 1)
    return failed


def run_level(level, args):
    work = args.out / level
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    started = time.time()
    chains = expected_chains(level)

    if args.slice_netlist:
        slice_netlist = Path(args.slice_netlist).absolute()
        require(slice_netlist, "tile netlist")
    else:
        slice_netlist = work / "csirx_slice.v"
        write_netlist(DATABASES[args.stage]["slice"], slice_netlist, work)
    netlists = [slice_netlist]
    if level == "top":
        if args.top_netlist:
            top_netlist = Path(args.top_netlist).absolute()
            require(top_netlist, "top netlist")
        else:
            top_netlist = work / "csirx.v"
            write_netlist(DATABASES[args.stage]["top"], top_netlist, work)
        netlists.append(top_netlist)

    shown = [str(netlist.relative_to(ROOT)) if netlist.is_relative_to(ROOT) else str(netlist)
             for netlist in netlists]
    print(f"== {level} ({args.stage}): {', '.join(shown)}")
    failed = flush(level, netlists, chains, work)
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"SCAN FLUSH {level} {verdict}: {len(chains)} chains in {time.time() - started:.0f} s\n")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("levels", nargs="*", choices=["slice", "top"], default=["slice", "top"])
    parser.add_argument("--stage", choices=sorted(DATABASES), default="routed",
                        help="database that the netlists are written from")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--slice-netlist", help="tile netlist to flush instead of the one from its database")
    parser.add_argument("--top-netlist", help="top netlist to flush instead of the one from its database")
    args = parser.parse_args()
    args.out = args.out.absolute()

    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"SCAN FLUSH FAIL: {tool} is not on the path")
            return 1

    passed = True
    for level in args.levels:
        try:
            passed &= run_level(level, args)
        except FlushError as error:
            print(f"SCAN FLUSH {level} FAIL: {error}\n")
            passed = False
    print("SCAN FLUSH PASS" if passed else "SCAN FLUSH FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
