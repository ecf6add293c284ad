# ----------------------------------------------------------------------------
# measure_common.py  Table reading and verdicts of the measure scripts
# ----------------------------------------------------------------------------
import csv
import os
import sys


class MeasureError(Exception):
    pass


def read_table(path, columns, delimiter="\t"):
    if not os.path.isfile(path):
        raise MeasureError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter=delimiter)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise MeasureError(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise MeasureError(f"{path} has no rows")
    return rows


def read_values(path):
    if not os.path.isfile(path):
        raise MeasureError(f"{path} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition("\t")
            values[key] = value
    return values


def number(text, where):
    # A run's report gives a figure as a bare number, or as a table with
    # its value and how it compares with the recorded row.
    if isinstance(text, dict) and "value" in text:
        text = text["value"]
    try:
        return float(text)
    except (TypeError, ValueError):
        raise MeasureError(f"{where}: '{text}' is not a number")


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    return passed


def run(name, measure):
    try:
        passed = measure()
    except MeasureError as error:
        print(f"FAIL  {name}: cannot measure, {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


# Skew schedule of the tile, after its comment lines:
#   pin,offset_ss_ps,offset_ff_ps,serves
# The pin is named inside the tile and holds for all four copies. The last
# field may hold commas.
SCHEDULE_HEADER = "pin,offset_ss_ps,offset_ff_ps,serves"


def read_schedule(path):
    if not os.path.isfile(path):
        raise MeasureError(f"{path} is missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle
                 if line.strip() and not line.startswith("#")]
    if not lines or lines[0].strip() != SCHEDULE_HEADER:
        raise MeasureError(f"{path} does not start with the header {SCHEDULE_HEADER}")
    schedule = {}
    for line in lines[1:]:
        fields = line.split(",", 3)
        if len(fields) != 4:
            raise MeasureError(f"{path}: '{line}' has fewer than four fields")
        pin = fields[0].strip()
        if pin in schedule:
            raise MeasureError(f"{path} lists {pin} twice")
        schedule[pin] = {"SS": number(fields[1], pin), "FF": number(fields[2], pin), "path": fields[3].strip()}
    return schedule


def read_arrivals(folder, corner):
    rows = read_table(f"{folder}/{corner}.tsv", ["pin", "level", "local_pin", "kind", "arrival_ps"])
    for row in rows:
        row["arrival_ps"] = number(row["arrival_ps"], row["pin"])
    return rows


def scheduled_offsets(rows, schedule, corner):
    tiles = sorted({row["level"] for row in rows if row["level"] != "top"})
    if len(tiles) != 4:
        raise MeasureError(f"arrivals at {corner} cover tiles {tiles}, expected 4")
    found = {(row["level"], row["local_pin"]) for row in rows if row["level"] != "top"}
    absent = [f"{tile}/{pin}" for tile in tiles for pin in schedule if (tile, pin) not in found]
    if absent:
        raise MeasureError(f"scheduled pins are no core_clk sink at {corner}: {', '.join(absent[:5])}")
    return {row["pin"]: (schedule[row["local_pin"]][corner]
                         if row["level"] != "top" and row["local_pin"] in schedule else 0.0)
            for row in rows}
