# ----------------------------------------------------------------------------
# measure_utilization.py  Flat utilization of top and tiles
# ----------------------------------------------------------------------------
import argparse

from measure_common import MeasureError, number, read_table, read_values, run, verdict

# The outline's window is 53% +/- 1.6 points of flat utilization, the same
# window that the top's die-area goal takes at RTL freeze.
TARGET_PCT = 53.0
WINDOW_PCT = 1.6
TILE_MASTER = "csirx_slice"
TILE_COPIES = 4
SRAM_MASTERS = {"fakeram_256x128": 2, "fakeregfile_64x64": 1}


def level_areas(folder):
    rows = read_table(f"{folder}/cells.tsv", ["instance", "master", "kind", "area_um2"])
    cells = 0.0
    blocks = {}
    for row in rows:
        area = number(row["area_um2"], row["instance"])
        if row["kind"] in ("cell", "tap"):
            cells += area
        elif row["kind"] == "block":
            blocks.setdefault(row["master"], []).append(area)
    return cells, blocks


def measure():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    args = parser.parse_args()

    top_cells, top_blocks = level_areas(args.top)
    tile_cells, tile_blocks = level_areas(args.tile)
    core_area = number(read_values(f"{args.top}/outline.tsv").get("core_area_um2"), "core_area_um2")

    # Tiles and SRAMs
    tiles = len(top_blocks.get(TILE_MASTER, []))
    if tiles != TILE_COPIES or set(top_blocks) - {TILE_MASTER}:
        raise MeasureError(f"the top holds {tiles} tiles and other macros {sorted(set(top_blocks) - {TILE_MASTER})}")
    counts = {master: len(areas) for master, areas in tile_blocks.items()}
    if counts != SRAM_MASTERS:
        raise MeasureError(f"the tile holds macros {counts}, expected {SRAM_MASTERS}")
    sram_area = TILE_COPIES * sum(sum(areas) for areas in tile_blocks.values())

    total = top_cells + TILE_COPIES * tile_cells + sram_area
    utilization = 100.0 * total / core_area
    print(f"top standard cells     {top_cells:10.1f} um2")
    print(f"tile standard cells    {tile_cells:10.1f} um2 x {TILE_COPIES}")
    print(f"SRAMs                  {sram_area:10.1f} um2 ({TILE_COPIES * sum(counts.values())} macros)")
    print(f"top core               {core_area:10.1f} um2")
    return verdict("flat_utilization", abs(utilization - TARGET_PCT) <= WINDOW_PCT,
                   f"{utilization:.1f}% (target {TARGET_PCT:.0f} +/- {WINDOW_PCT:.1f})")


run("flat_utilization", measure)
