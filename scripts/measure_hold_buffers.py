# ----------------------------------------------------------------------------
# measure_hold_buffers.py  Hold repair cell area over both levels
# ----------------------------------------------------------------------------
import argparse
import re

from measure_common import number, read_table, run, verdict

LIMIT_PCT = 8.0
TILE_COPIES = 4

# The resizer names every cell that repair_timing -hold inserts hold<N>.
# Names from a hold ECO join by a further --pattern.
HOLD_NAME = r"hold[0-9]+"


def level_areas(folder, patterns):
    rows = read_table(f"{folder}/cells.tsv", ["instance", "master", "kind", "area_um2"])
    total = 0.0
    hold = 0.0
    count = 0
    masters = {}
    for row in rows:
        if row["kind"] != "cell":
            continue
        area = number(row["area_um2"], row["instance"])
        total += area
        leaf = row["instance"].rsplit("/", 1)[-1]
        if any(re.fullmatch(pattern, leaf) for pattern in patterns):
            hold += area
            count += 1
            masters[row["master"]] = masters.get(row["master"], 0) + 1
    return total, hold, count, masters


def measure():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--pattern", action="append", default=[])
    args = parser.parse_args()
    patterns = [HOLD_NAME] + args.pattern

    top_total, top_hold, top_count, top_masters = level_areas(args.top, patterns)
    tile_total, tile_hold, tile_count, tile_masters = level_areas(args.tile, patterns)
    total = top_total + TILE_COPIES * tile_total
    hold = top_hold + TILE_COPIES * tile_hold
    share = 100.0 * hold / total

    print(f"top    {top_count:6d} hold cells {top_hold:9.1f} um2 of {top_total:9.1f} um2")
    print(f"tile   {tile_count:6d} hold cells {tile_hold:9.1f} um2 of {tile_total:9.1f} um2, x {TILE_COPIES}")
    masters = sorted(set(top_masters) | set(tile_masters),
                     key=lambda name: -(top_masters.get(name, 0) + TILE_COPIES * tile_masters.get(name, 0)))
    for master in masters[:8]:
        print(f"       {master:28s} {top_masters.get(master, 0):6d} top {tile_masters.get(master, 0):6d} tile")
    return verdict("hold_buffers", share <= LIMIT_PCT,
                   f"{share:.2f}% of {total:.1f} um2 standard-cell area (limit {LIMIT_PCT:.0f}%)")


run("hold_buffers", measure)
