# ----------------------------------------------------------------------------
# measure_skew.py  core_clk skew outside scheduled offsets, SS and FF
# ----------------------------------------------------------------------------
import argparse

from measure_common import read_arrivals, read_schedule, run, scheduled_offsets, verdict

LIMIT_PS = 80.0


def measure():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--schedule", required=True)
    args = parser.parse_args()
    schedule = read_schedule(args.schedule)

    passed = True
    for corner in ("SS", "FF"):
        rows = read_arrivals(args.arrivals, corner)
        offsets = scheduled_offsets(rows, schedule, corner)
        times = sorted((row["arrival_ps"] - offsets[row["pin"]], row["pin"]) for row in rows)
        (early, early_pin), (late, late_pin) = times[0], times[-1]
        print(f"{corner}  earliest {early:8.1f} ps at {early_pin}")
        print(f"{corner}  latest   {late:8.1f} ps at {late_pin}")
        passed &= verdict(f"skew/{corner}", late - early <= LIMIT_PS,
                          f"{late - early:.1f} ps over {len(rows)} sinks (limit {LIMIT_PS:.0f} ps)")
    return passed


run("skew", measure)
