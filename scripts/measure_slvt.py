# ----------------------------------------------------------------------------
# measure_slvt.py  SLVT share of the standard cells of both levels
# ----------------------------------------------------------------------------
import argparse
import re

from measure_common import MeasureError, read_table, run, verdict

LIMIT_PCT = 28.0
TILE_COPIES = 4
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def level_counts(folder):
    rows = read_table(f"{folder}/cells.tsv", ["instance", "master", "kind"])
    counts = {}
    for row in rows:
        if row["kind"] != "cell":
            continue
        match = FLAVOR.search(row["master"])
        if not match:
            raise MeasureError(f"{folder}: master {row['master']} of {row['instance']} has no threshold flavor")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def measure():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    args = parser.parse_args()

    top = level_counts(args.top)
    tile = level_counts(args.tile)
    flavors = sorted(set(top) | set(tile))
    total = sum(top.values()) + TILE_COPIES * sum(tile.values())
    slvt = top.get("SL", 0) + TILE_COPIES * tile.get("SL", 0)

    for flavor in flavors:
        print(f"{flavor:5s} top {top.get(flavor, 0):7d}  tile {tile.get(flavor, 0):7d} x {TILE_COPIES}")
    return verdict("slvt_cells", 100.0 * slvt <= LIMIT_PCT * total,
                   f"{slvt} of {total} cells, {100.0 * slvt / total:.2f}% (limit {LIMIT_PCT:.0f}%)")


run("slvt_cells", measure)
