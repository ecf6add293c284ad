# ----------------------------------------------------------------------------
# measure_insertion.py  core_clk insertion delay at SS before offsets
# ----------------------------------------------------------------------------
import argparse

from measure_common import read_arrivals, read_schedule, run, scheduled_offsets, verdict

LIMIT_PS = 350.0


def measure():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--schedule", required=True)
    args = parser.parse_args()

    rows = read_arrivals(args.arrivals, "SS")
    offsets = scheduled_offsets(rows, read_schedule(args.schedule), "SS")
    delays = sorted((row["arrival_ps"] - offsets[row["pin"]], row["pin"]) for row in rows)

    for level in sorted({row["level"] for row in rows}):
        own = [row["arrival_ps"] - offsets[row["pin"]] for row in rows if row["level"] == level]
        print(f"{level:9s} {len(own):6d} sinks  {min(own):8.1f} to {max(own):8.1f} ps")
    worst, pin = delays[-1]
    return verdict("insertion_delay", worst <= LIMIT_PS,
                   f"{worst:.1f} ps at {pin}, {len(rows)} sinks at SS (limit {LIMIT_PS:.0f} ps)")


run("insertion_delay", measure)
