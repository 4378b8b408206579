#!/usr/bin/env python3
"""Gray pointer bus table for the hand-off, from the per-corner timing."""
import csv
import sys

MAX_DELAY_PS = 600.0
MAX_SPREAD_PS = 150.0
BUSES = [f"{kind}_gray{lane}" for lane in range(4) for kind in ("write", "read")]
DIRECTION = {"write": "rx_clk{} to core_clk", "read": "core_clk to rx_clk{}"}


def read_corner(path):
    bits = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (row["bus"], int(row["bit"]))
            if key in bits:
                raise ValueError(f"{path}: {row['bus']} bit {row['bit']} twice")
            bits[key] = float(row["delay_ps"])
    return bits


def main():
    if len(sys.argv) < 4:
        print("usage: gray_table.py STAGE OUT_BASE CORNER_CSV...")
        return 1
    stage, out_base, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    rows = []
    misses = []
    for path in paths:
        try:
            bits = read_corner(path)
        except (OSError, ValueError, KeyError) as error:
            print(f"gray: cannot read {path}: {error}")
            return 1
        with open(path, newline="") as handle:
            corners = {row["corner"] for row in csv.DictReader(handle)}
        if len(corners) != 1:
            print(f"gray: {path} holds corners {sorted(corners)}, expected one")
            return 1
        corner = corners.pop()
        for bus in BUSES:
            delays = [bits.get((bus, bit)) for bit in range(7)]
            if None in delays:
                misses.append(f"{bus} at {corner}: bits missing")
                continue
            longest = max(delays)
            spread = longest - min(delays)
            slowest = delays.index(longest)
            status = "met"
            if longest > MAX_DELAY_PS or spread > MAX_SPREAD_PS:
                status = "MISSED"
                misses.append(f"{bus} at {corner}: {longest:.1f} ps, spread {spread:.1f} ps")
            kind, lane = bus[:-6].rstrip("_"), bus[-1]
            rows.append([bus, DIRECTION[kind].format(lane), corner, f"{longest:.1f}", slowest,
                         f"{min(delays):.1f}", f"{spread:.1f}", status])
        extra = {key for key in bits if key[0] not in BUSES or not 0 <= key[1] < 7}
        if extra:
            misses.append(f"{path}: unexpected bits {sorted(extra)}")
    if len(paths) < 2:
        misses.append("fewer than two corners given")

    header = ["bus", "crossing", "corner", "max_ps", "slowest_bit", "min_ps", "spread_ps", "status"]
    with open(out_base + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    with open(out_base + ".rst", "w") as handle:
        title = f"Gray pointer buses, {stage} layout"
        handle.write(f"{title}\n{'=' * len(title)}\n\n")
        handle.write("Delay from each source flop's clock pin (clock to Q plus wire) to the D pin of its\n"
                     "first synchronizer flop, at the late (setup) derate. Spread is the slowest bit's\n"
                     f"arrival minus the fastest one's. Limits: {MAX_DELAY_PS:.0f} ps and "
                     f"{MAX_SPREAD_PS:.0f} ps spread at every corner.\n\n")
        handle.write(".. csv-table::\n   :header: " + ", ".join(header) + "\n\n")
        for row in rows:
            handle.write("   " + ", ".join(str(value) for value in row) + "\n")
    for row in rows:
        print("gray: {:<12} {:<20} {:<3} max {:>6} ps (bit {})  spread {:>6} ps  {}".format(
            row[0], row[1], row[2], row[3], row[4], row[6], row[7]))
    if misses:
        for miss in misses:
            print(f"gray MISS: {miss}")
        return 1
    print(f"gray: PASS, {len(rows)} bus corners within {MAX_DELAY_PS:.0f} ps and {MAX_SPREAD_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
