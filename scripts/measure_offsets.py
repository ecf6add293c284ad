# ----------------------------------------------------------------------------
# measure_offsets.py  Routed against intended offsets, and the schedule
# ----------------------------------------------------------------------------
import argparse
import csv
import os

from measure_common import read_arrivals, read_schedule, run, scheduled_offsets, verdict

LIMIT_PS = 120.0

# A pin further than the skew limit from its intended offset breaks the
# skew target by itself, so that limit also bounds the deviation.
DEVIATION_PS = 80.0
CORNERS = ("SS", "FF")


def routed_offsets(rows, schedule):
    # Each offset counts from the mean arrival of its own tile's sinks that
    # carry no offset, so the spread between tiles stays with the skew figure.
    routed = {}
    for tile in sorted({row["level"] for row in rows if row["level"] != "top"}):
        own = [row for row in rows if row["level"] == tile]
        plain = [row["arrival_ps"] for row in own if row["local_pin"] not in schedule]
        reference = sum(plain) / len(plain)
        for row in own:
            if row["local_pin"] in schedule:
                routed[row["pin"]] = (row["local_pin"], row["arrival_ps"] - reference)
    return routed


def measure():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    schedule = read_schedule(args.schedule)

    routed = {}
    for corner in CORNERS:
        rows = read_arrivals(args.arrivals, corner)
        scheduled_offsets(rows, schedule, corner)
        routed[corner] = routed_offsets(rows, schedule)

    intended_over = [f"{pin} {corner}" for pin, entry in schedule.items() for corner in CORNERS
                     if abs(entry[corner]) > LIMIT_PS]

    # Handed-over schedule
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    worst = 0.0
    worst_deviation = 0.0
    routed_over = 0
    deviating = 0
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "intended_ss_ps", "routed_ss_ps", "intended_ff_ps", "routed_ff_ps", "serves"])
        for pin in sorted(routed["SS"]):
            entry = schedule[routed["SS"][pin][0]]
            values = [routed[corner][pin][1] for corner in CORNERS]
            writer.writerow([pin, f"{entry['SS']:+.1f}", f"{values[0]:+.1f}",
                             f"{entry['FF']:+.1f}", f"{values[1]:+.1f}", entry["path"]])
            for corner, value in zip(CORNERS, values):
                worst = max(worst, abs(value))
                worst_deviation = max(worst_deviation, abs(value - entry[corner]))
                over = abs(value) > LIMIT_PS
                astray = abs(value - entry[corner]) > DEVIATION_PS
                routed_over += over
                deviating += astray
                print(f"{pin:60s} {corner}  intended {entry[corner]:+7.1f}  routed {value:+7.1f} ps"
                      + ("  over" if over else "") + ("  astray" if astray else ""))

    print(f"table: {args.table}, {len(routed['SS'])} pins")
    if intended_over:
        print(f"intended offsets over the limit: {', '.join(intended_over)}")
    passed = verdict("offsets/deviation", not deviating,
                     f"largest {worst_deviation:.1f} ps from the intended offset, {deviating} pin corners "
                     f"over {DEVIATION_PS:.0f} ps")
    passed &= verdict("offsets/range", not intended_over and not routed_over,
                      f"largest routed offset {worst:.1f} ps, {routed_over} routed and {len(intended_over)} "
                      f"intended offsets over +/-{LIMIT_PS:.0f} ps at SS and FF")
    return passed


run("offsets", measure)
