# ----------------------------------------------------------------------------
# measure_ir_drop.py  Static drop of top and tile added per rail
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re

from measure_common import MeasureError, number, run, verdict

LIMIT_PCT = 3.0
SUPPLY_MV = 700.0
PER_NET = [re.compile(r"ir_drop_(?P<net>\w+?)_(?P<unit>pct|mv)$"),
           re.compile(r"ir_drop_(?P<unit>pct|mv)_(?P<net>\w+)$")]


def level_drops(path):
    if not os.path.isfile(path):
        raise MeasureError(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise MeasureError(f"{path} is not JSON ({error})")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise MeasureError(f"{path} has no ir check")

    figures = dict(report.get("figures", {}))
    figures.update(report["checks"]["ir"].get("figures", {}))

    # Per-net figures win. A single figure is the worst net's, so it then
    # stands for every rail.
    drops = {}
    for key, value in figures.items():
        for pattern in PER_NET:
            match = pattern.match(key)
            if match:
                share = number(value, key)
                if match.group("unit") == "mv":
                    share = 100.0 * share / SUPPLY_MV
                net = match.group("net")
                drops[net] = max(drops.get(net, 0.0), share)
                break
    if drops:
        return drops, True
    if "ir_drop_pct" in figures:
        return {"worst": number(figures["ir_drop_pct"], "ir_drop_pct")}, False
    if "ir_drop_mv" in figures:
        return {"worst": 100.0 * number(figures["ir_drop_mv"], "ir_drop_mv") / SUPPLY_MV}, False
    raise MeasureError(f"{path} has no ir_drop_pct or ir_drop_mv figure")


def measure():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/csirx/report.json")
    parser.add_argument("--tile", default="build/signoff/csirx_slice/report.json")
    args = parser.parse_args()

    top, top_per_net = level_drops(args.top)
    tile, tile_per_net = level_drops(args.tile)
    if top_per_net and tile_per_net:
        if set(top) != set(tile):
            raise MeasureError(f"the levels report different nets, top {sorted(top)} and tile {sorted(tile)}")
        rails = {net: (top[net], tile[net]) for net in sorted(top)}
    else:
        rails = {"worst": (max(top.values()), max(tile.values()))}
        print("note: a level reports only its worst net, so both worst drops are added")

    passed = True
    for net, (top_share, tile_share) in rails.items():
        total = top_share + tile_share
        passed &= verdict(f"ir_drop/{net}", total <= LIMIT_PCT,
                          f"{total:.2f}% ({total * SUPPLY_MV / 100.0:.1f} mV), top {top_share:.2f}% "
                          f"and tile {tile_share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    return passed


run("ir_drop", measure)
