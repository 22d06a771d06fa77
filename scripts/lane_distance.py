#!/usr/bin/env python3
# ------------------------------------------------------------------
# lane_distance.py    Distance from each lane's results to the select
# ------------------------------------------------------------------
# Reads a placed DEF and gives, for every lane, the Manhattan distance
# in um from the centre of its result registers (match and free) to the
# centre of the select's registers (write_join, write_open), and from
# the farthest of them.
#   python3 scripts/lane_distance.py build/LEVEL/layout/detail_place.def

import argparse
import re
import sys

RESULT = re.compile(r"u_matcher\.g_lane\\?\[(\d+)\\?\]\.u_lane\.(match_valid|match_age|match_slot|free_valid|free_slot)\b")
SELECT = re.compile(r"u_matcher\.(write_join|write_open)\b")


def read_places(path):
    units = None
    places = []
    inside = False
    for line in open(path):
        if units is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        found = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found:
            places.append((found.group(1), int(found.group(2)) / units, int(found.group(3)) / units))
    if units is None:
        sys.exit("lane_distance: no UNITS in %s" % path)
    return places


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="Distance of each lane's result registers to the select")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=700.0, help="distance in um that each lane's centre must keep")
    args = parser.parse_args()

    lanes = {}
    select = []
    for name, x, y in read_places(args.def_file):
        found = RESULT.search(name)
        if found:
            lanes.setdefault(int(found.group(1)), []).append((x, y))
        elif SELECT.search(name):
            select.append((x, y))
    if not lanes or not select:
        sys.exit("lane_distance: found %d lanes and %d select registers" % (len(lanes), len(select)))

    sx, sy = centre(select)
    print("select registers: %d at %.1f %.1f um" % (len(select), sx, sy))
    print("lane  registers  centre x  centre y  distance  farthest")
    over = 0
    for lane in sorted(lanes):
        cx, cy = centre(lanes[lane])
        distance = abs(cx - sx) + abs(cy - sy)
        farthest = max(abs(x - sx) + abs(y - sy) for x, y in lanes[lane])
        over += distance > args.limit
        print("%4d  %9d  %8.1f  %8.1f  %8.1f  %8.1f" % (lane, len(lanes[lane]), cx, cy, distance, farthest))
    print("lanes over %.0f um: %d" % (args.limit, over))


if __name__ == "__main__":
    main()
