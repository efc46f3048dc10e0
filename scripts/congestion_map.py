#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
                   r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Global route overflow of a congestion report, summed in square tiles")
    parser.add_argument("report", help="the global router's congestion report (congestion-N.rpt)")
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also sum the overflow whose gcell lies in this box (um)")
    args = parser.parse_args()

    text = Path(args.report).read_text()
    entries = ENTRY.findall(text)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"CONGESTION MAP FAIL: {text.count('violation type:') - len(entries)} entries of {args.report} unread")

    tiles = collections.Counter()
    total = collections.Counter()
    inside = 0
    for kind, capacity, usage, overflow, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        key = (int(x // args.tile), int(y // args.tile))
        tiles[key, kind] += int(overflow)
        total[kind] += int(overflow)
        if args.region and args.region[0] <= x < args.region[2] and args.region[1] <= y < args.region[3]:
            inside += int(overflow)

    print(f"{args.report}: {len(entries)} congested gcells, overflow {sum(total.values())} "
          f"(horizontal {total['Horizontal']}, vertical {total['Vertical']})")
    print(f"tile ({args.tile:g} um)   horizontal  vertical")
    for column, row in sorted({key for key, _ in tiles}, key=lambda item: (item[1], item[0])):
        print(f"x {column * args.tile:6.0f}  y {row * args.tile:6.0f}  {tiles[(column, row), 'Horizontal']:10d}"
              f"  {tiles[(column, row), 'Vertical']:8d}")
    if args.region:
        print("overflow in x %g to %g, y %g to %g um: %d" % (args.region[0], args.region[2], args.region[1],
                                                            args.region[3], inside))
    return 0


if __name__ == "__main__":
    sys.exit(main())
