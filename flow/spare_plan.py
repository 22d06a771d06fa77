#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_plan.py    Sites of the spare clusters and revision cells
# ------------------------------------------------------------------
# Run by flow/spares.tcl, which writes the rows and obstacles of the
# placed block and reads back one line per cluster and one for the
# revision row. All lengths are in database units.

import argparse
import sys


def read_plan(path):
    plan = {"row": [], "obstacle": [], "keepout": [], "kind": [], "revision": None}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "kind":
            plan["kind"].append((words[1], int(words[2]), int(words[3])))
            continue
        key, values = words[0], [int(word) for word in words[1:]]
        if key in ("row", "obstacle", "keepout"):
            plan[key].append(values)
        elif key in ("core", "pitch", "reach", "cluster", "site", "search", "pull", "revision"):
            plan[key] = values
        else:
            sys.exit("spare_plan: unknown line %r" % line.strip())
    for key in ("core", "pitch", "reach", "cluster", "site", "search", "pull"):
        if key not in plan:
            sys.exit("spare_plan: no %s line" % key)
    return plan


class Sites:
    """Row segments and the boxes that no new cell may overlap."""

    def __init__(self, rows, obstacles, keepouts, site):
        self.site = site
        self.height = rows[0][3]
        self.segments = {}
        for y, x0, x1, height in rows:
            self.segments.setdefault(y, []).append((x0, x1))
        self.ys = sorted(self.segments)
        self.keepouts = [tuple(box) for box in keepouts]
        self.obstacles = [tuple(box) for box in obstacles + keepouts]

    def row_covers(self, y, x0, x1):
        return any(left <= x0 and x1 <= right for left, right in self.segments.get(y, []))

    def free(self, x0, y0, x1, y1):
        for left, bottom, right, top in self.obstacles:
            if left < x1 and x0 < right and bottom < y1 and y0 < top:
                return False
        return True

    def find(self, target_x, target_y, widths, radius):
        """Lower-left of a block of len(widths) stacked rows, each width
        wide, nearest the target, or None."""
        rows = len(widths)
        span = max(widths)
        best = None
        for index in range(len(self.ys) - rows + 1):
            ys = self.ys[index:index + rows]
            if ys[-1] - ys[0] != (rows - 1) * self.height:
                continue
            centre_y = ys[0] + rows * self.height // 2
            distance_y = abs(centre_y - target_y)
            if distance_y > radius:
                continue
            bottom, top = ys[0], ys[-1] + self.height
            near = [box for box in self.obstacles if box[1] < top and bottom < box[3]]
            step = 4 * self.site
            first = target_x - span // 2
            first -= first % self.site
            for offset in range(0, radius + step, step):
                if best is not None and distance_y + offset >= best[0]:
                    break
                for x0 in {first - offset, first + offset}:
                    x1 = x0 + span
                    if not all(self.row_covers(y, x0, x0 + width) for y, width in zip(ys, widths)):
                        continue
                    if any(box[0] < x1 and x0 < box[2] for box in near):
                        continue
                    cost = distance_y + abs(x0 + span // 2 - target_x)
                    if best is None or cost < best[0]:
                        best = (cost, x0, bottom)
        return None if best is None else (best[1], best[2])

    def take(self, x0, y0, x1, y1):
        self.obstacles.append((x0, y0, x1, y1))


def samples(sites, step):
    """Points along every row, outside macros, halos and hard
    blockages, which hold no cells. A row that such a box overlaps in
    part holds no cell there either: between two banks' halos a sliver
    of 4 um is left of one row."""
    points = []
    for y in sites.ys:
        middle = y + sites.height // 2
        boxes = [box for box in sites.keepouts if box[1] < y + sites.height and y < box[3]]
        for x0, x1 in sites.segments[y]:
            xs = list(range(x0, x1, step)) + [x1]
            points += [(x, middle) for x in xs if not any(box[0] <= x <= box[2] for box in boxes)]
    return points


class Reach:
    """Distance from each row point to the nearest cell of each kind."""

    def __init__(self, points, offsets, pitch):
        self.points = points
        self.offsets = offsets
        self.pitch = pitch
        self.nearest = [[1 << 40] * len(offsets) for _ in points]
        self.buckets = {}
        for index, (x, y) in enumerate(points):
            self.buckets.setdefault((x // pitch, y // pitch), []).append(index)

    def add(self, x0, y0):
        bx, by = x0 // self.pitch, y0 // self.pitch
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                for index in self.buckets.get((bx + dx, by + dy), ()):
                    x, y = self.points[index]
                    row = self.nearest[index]
                    for kind, offset in enumerate(self.offsets):
                        distance = min(abs(x - x0 - ox) + abs(y - y0 - oy) for ox, oy in offset)
                        if distance < row[kind]:
                            row[kind] = distance

    def gain(self, x0, y0, reach):
        """Row points near a cluster at x0 y0 that it would bring within
        reach of every kind, out of those not yet within it."""
        bx, by = x0 // self.pitch, y0 // self.pitch
        count = 0
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                for index in self.buckets.get((bx + dx, by + dy), ()):
                    row = self.nearest[index]
                    if max(row) <= reach:
                        continue
                    x, y = self.points[index]
                    if all(min(row[kind], min(abs(x - x0 - ox) + abs(y - y0 - oy) for ox, oy in offset)) <= reach
                           for kind, offset in enumerate(self.offsets)):
                        count += 1
        return count

    def covers(self, x0, y0, point, reach):
        index = self.points.index(point)
        x, y = point
        row = self.nearest[index]
        return all(min(row[kind], min(abs(x - x0 - ox) + abs(y - y0 - oy) for ox, oy in offset)) <= reach
                   for kind, offset in enumerate(self.offsets))

    def worst(self):
        worst = (-1, None)
        for index, row in enumerate(self.nearest):
            if max(row) > worst[0]:
                worst = (max(row), self.points[index])
        return worst


def free_name(clusters, column, row):
    """The grid point's own indices, or the nearest free pair."""
    for ring in range(0, 100):
        for dc in range(-ring, ring + 1):
            for dr in (-(ring - abs(dc)), ring - abs(dc)):
                key = (column + dc, row + dr)
                if key not in clusters and min(key) >= 0:
                    return key
    sys.exit("spare_plan: no free name near %d %d" % (column, row))


def main():
    parser = argparse.ArgumentParser(description="Sites of the spare clusters")
    parser.add_argument("plan")
    parser.add_argument("out")
    args = parser.parse_args()
    plan = read_plan(args.plan)

    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    pitch = plan["pitch"][0]
    reach = plan["reach"][0]
    widths = plan["cluster"]
    radius = plan["search"][0]
    pull = plan["pull"][0]
    sites = Sites(plan["row"], plan["obstacle"], plan["keepout"], plan["site"][0])
    height = len(widths) * sites.height
    span = max(widths)

    # Revision row first, so that the clusters keep clear of it
    lines = []
    if plan["revision"]:
        target_x, target_y, width = plan["revision"]
        spot = sites.find(target_x, target_y, [width], radius)
        if spot is None:
            sys.exit("spare_plan: no row for the revision cells near %d %d" % (target_x, target_y))
        sites.take(spot[0], spot[1], spot[0] + width, spot[1] + sites.height)
        lines.append("revision %d %d" % spot)

    # Grid points on free rows or near them. Those on macros and halos
    # are dropped, and clusters are then added only where the reach asks
    # for them, named after the nearest grid point left free.
    clusters = {}
    dropped = 0
    # Every other point of a square grid, so that the clusters stand
    # one pitch apart along the diagonals: the largest Manhattan distance
    # to a cluster is then one pitch, with half the clusters of the full
    # grid. The outer grid lines stand closer to the core's edges than
    # half a pitch, since a cluster's cells spread about its centre and
    # an edge point has clusters on one side only.
    margin = pitch // 2 - pull
    columns = -(-(core_x1 - core_x0 - 2 * margin) // pitch) + 1
    grid_rows = -(-(core_y1 - core_y0 - 2 * margin) // pitch) + 1
    step_x = (core_x1 - core_x0 - 2 * margin) / (columns - 1)
    step_y = (core_y1 - core_y0 - 2 * margin) / (grid_rows - 1)
    margin_x = margin_y = margin
    for row in range(grid_rows):
        for column in range(row % 2, columns, 2):
            gx = round(core_x0 + margin_x + column * step_x)
            gy = round(core_y0 + margin_y + row * step_y)
            spot = sites.find(gx, gy, widths, radius // 3)
            if spot is None:
                dropped += 1
                continue
            sites.take(spot[0], spot[1], spot[0] + span, spot[1] + height)
            clusters[(column, row)] = spot

    kinds = {}
    for name, dx, dy in plan["kind"]:
        kinds.setdefault(name, []).append((dx, dy))
    reach_table = Reach(samples(sites, 10 * sites.site), list(kinds.values()), pitch)
    for x, y in clusters.values():
        reach_table.add(x, y)
    added = 0
    while True:
        distance, point = reach_table.worst()
        if distance <= reach or added >= 200:
            break
        # Of the free sites around the worst point that bring it within
        # reach, the one that brings the most other points within reach
        best = None
        step = radius // 2
        for dx in range(-2 * step, 2 * step + 1, step):
            for dy in range(-2 * step, 2 * step + 1, step):
                spot = sites.find(point[0] + dx, point[1] + dy, widths, step)
                if spot is None or not reach_table.covers(spot[0], spot[1], point, reach):
                    continue
                gain = reach_table.gain(spot[0], spot[1], reach)
                if best is None or gain > best[0]:
                    best = (gain, spot)
        spot = best[1] if best else sites.find(point[0], point[1], widths, radius)
        if spot is None:
            sys.exit("spare_plan: reach %d at %s and no rows free near it" % (distance, point))
        column = round((spot[0] + span // 2 - core_x0 - margin_x) / step_x)
        row = round((spot[1] + height // 2 - core_y0 - margin_y) / step_y)
        name = free_name(clusters, column, row)
        print("Spare added: reach %.1f um at %.1f %.1f, cluster %d %d added at %.1f %.1f"
              % (distance / 1000.0, point[0] / 1000.0, point[1] / 1000.0, name[0], name[1],
                 spot[0] / 1000.0, spot[1] / 1000.0))
        sites.take(spot[0], spot[1], spot[0] + span, spot[1] + height)
        clusters[name] = spot
        reach_table.add(*spot)
        added += 1
    distance, point = reach_table.worst()

    with open(args.out, "w") as out:
        for line in lines:
            out.write(line + "\n")
        for (column, row), (x, y) in sorted(clusters.items()):
            out.write("cluster %d %d %d %d\n" % (column, row, x, y))
    print("Spare plan: %d clusters, %d grid points dropped, %d added for reach, bound %d at %s"
          % (len(clusters), dropped, added, distance, point))


if __name__ == "__main__":
    main()
