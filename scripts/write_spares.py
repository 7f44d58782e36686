#!/usr/bin/env python3
# ============================================================================
#  write_spares.py  Spare cell island sites from the floorplan
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

GRID_PITCH_UM = 35.0
REACH_UM      = 25.0
ISLAND_SITES  = 80
ISLAND_ROWS   = 2
ROW_UM        = 0.270
SITE_UM       = 0.054
POINT_STEP_UM = 1.0


# ============================================================================
#  Reading
# ============================================================================

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(?:::)?(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_floorplan(path):
    """Die, rows as (y, x0, x1, orientation) and placed components as (master, x, y), in um."""
    units, die, rows, components = None, None, [], []
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA") and units:
            die = [float(n) / units for n in re.findall(r"-?\d+", line)][:4]
        elif line.startswith("ROW ") and units:
            words = line.split()
            x, y = float(words[3]) / units, float(words[4]) / units
            count, step = int(words[7]), float(words[11]) / units
            rows.append((y, x, x + count * step, words[5]))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                components.append((match.group(2), float(match.group(3)) / units, float(match.group(4)) / units))
    if units is None or die is None or not rows or not components:
        raise SystemExit(f"write_spares: {path} has no units, die area, rows or components")
    return die, rows, components


# ============================================================================
#  Rows and sites
# ============================================================================

def subtract(intervals, low, high):
    kept = []
    for start, end in intervals:
        if high <= start or low >= end:
            kept.append((start, end))
            continue
        if low > start:
            kept.append((start, low))
        if high < end:
            kept.append((high, end))
    return kept


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


class Floorplan:
    """Free rows west of the limit, and the sites where an island fits."""

    def __init__(self, rows, obstacles, width, height, east_limit):
        self.width, self.height = width, height
        by_row = {}
        for y, x0, x1, orient in rows:
            by_row.setdefault(round(y / ROW_UM), []).append((x0, x1, orient))

        # Row spans, merged where segments touch
        self.spans = {}
        for key, segments in by_row.items():
            merged = []
            for x0, x1, _ in sorted(segments):
                x1 = min(x1, east_limit)
                if x1 <= x0:
                    continue
                if merged and x0 <= merged[-1][1] + 1e-6:
                    merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
                else:
                    merged.append((x0, x1))
            if merged:
                self.spans[key] = merged

        # Lower-left x ranges of islands whose rows are all present and clear
        self.sites = []
        for key in sorted(by_row):
            y = key * ROW_UM
            for x0, x1, orient in by_row[key]:
                free = [(x0, min(x1, east_limit))]
                for level in range(1, ISLAND_ROWS):
                    upper = [(u0, u1) for u0, u1, _ in by_row.get(key + level, [])]
                    free = [(max(a, u0), min(b, u1)) for a, b in free for u0, u1 in upper
                            if min(b, u1) > max(a, u0)]
                for ox0, oy0, ox1, oy1 in obstacles:
                    if oy0 < y + height and oy1 > y:
                        free = subtract(free, ox0, ox1)
                ranges = [(a, b - width) for a, b in free if b - a >= width - 1e-6]
                if ranges:
                    self.sites.append((y, orient, ranges))

    def snap(self, x, start, end):
        x = round(min(max(x, start), end) / SITE_UM) * SITE_UM
        if x < start - 1e-6:
            x += SITE_UM
        return x if x <= end + 1e-6 else None

    def nearest_site(self, x, y):
        best = None
        for row_y, orient, ranges in self.sites:
            dy = row_y + self.height / 2 - y
            if best and abs(dy) >= best[0]:
                continue
            for start, end in ranges:
                site_x = self.snap(x - self.width / 2, start, end)
                if site_x is None:
                    continue
                distance = math.hypot(site_x + self.width / 2 - x, dy)
                if best is None or distance < best[0]:
                    best = (distance, (site_x, row_y, orient))
        return best[1] if best else None

    def sites_near(self, x, y, step=1.08):
        """Sites within reach of a point, on every fourth row and every step in x."""
        found = []
        for row_y, orient, ranges in self.sites:
            if abs(row_y - y) > REACH_UM + self.height or round(row_y / ROW_UM) % 4:
                continue
            for start, end in ranges:
                low = max(start, x - REACH_UM - self.width)
                high = min(end, x + REACH_UM)
                site_x = self.snap(low, start, end)
                while site_x is not None and site_x <= high + 1e-6:
                    island = (site_x, row_y, orient)
                    if distance_to_box(x, y, self.box(island)) <= REACH_UM:
                        found.append(island)
                    site_x = self.snap(site_x + step, start, end) if site_x + step <= end + 1e-6 else None
        return found

    def box(self, island):
        return (island[0], island[1], island[0] + self.width, island[1] + self.height)

    def rectangles(self):
        """Runs of rows that share one span, as (x0, y0, x1, y1)."""
        rectangles, runs = [], {}
        for key in sorted(self.spans):
            current = {}
            for x0, x1 in self.spans[key]:
                span = (round(x0, 3), round(x1, 3))
                run = runs.pop(span, None)
                if run and run[1] == key - 1:
                    current[span] = (run[0], key)
                    continue
                if run:
                    rectangles.append((span[0], run[0] * ROW_UM, span[1], (run[1] + 1) * ROW_UM))
                current[span] = (key, key)
            for span, (first, last) in runs.items():
                rectangles.append((span[0], first * ROW_UM, span[1], (last + 1) * ROW_UM))
            runs = current
        for span, (first, last) in runs.items():
            rectangles.append((span[0], first * ROW_UM, span[1], (last + 1) * ROW_UM))
        return rectangles

    def points(self):
        found = []
        for key, segments in sorted(self.spans.items()):
            y = (key + 0.5) * ROW_UM
            for x0, x1 in segments:
                count = max(1, int((x1 - x0) / POINT_STEP_UM))
                found += [(x0 + (x1 - x0) * i / count, y) for i in range(count + 1)]
        return found


def grid_targets(rectangle, width):
    """Grid over one run of rows that leaves none of its points beyond reach."""
    x0, y0, x1, y1 = rectangle
    columns = max(1, math.ceil((x1 - x0) / GRID_PITCH_UM))
    column = (x1 - x0) / columns

    # Columns are at most a grid pitch apart, and the islands in a column as
    # far apart as the reach allows at the column's edge.
    across = max(0.0, column / 2 - width / 2)

    # The pitch keeps 5% in hand for the move to the nearest free site.
    pitch = 2 * math.sqrt(REACH_UM ** 2 - across ** 2) * 0.95
    lines = max(1, math.ceil((y1 - y0) / pitch))
    return [(x0 + (i + 0.5) * column, y0 + (j + 0.5) * (y1 - y0) / lines)
            for j in range(lines) for i in range(columns)]


# ============================================================================
#  Reach
# ============================================================================

class Reach:
    """Row points bucketed by place, and which of them each island reaches."""

    def __init__(self, floorplan):
        self.floorplan = floorplan
        self.points = floorplan.points()
        self.buckets = {}
        for index, (x, y) in enumerate(self.points):
            self.buckets.setdefault((int(x // REACH_UM), int(y // REACH_UM)), []).append(index)

    def of(self, island):
        box = self.floorplan.box(island)
        found = []
        for i in range(int(box[0] // REACH_UM) - 1, int(box[2] // REACH_UM) + 2):
            for j in range(int(box[1] // REACH_UM) - 1, int(box[3] // REACH_UM) + 2):
                for index in self.buckets.get((i, j), ()):
                    if distance_to_box(*self.points[index], box) <= REACH_UM:
                        found.append(index)
        return found

    def unreached(self, islands):
        reached = set()
        for island in islands:
            reached.update(self.of(island))
        return [index for index in range(len(self.points)) if index not in reached]

    def farthest(self, islands, indices=None):
        boxes = [self.floorplan.box(island) for island in islands]
        worst, where = -1.0, None
        for index in range(len(self.points)) if indices is None else indices:
            x, y = self.points[index]
            distance = min(distance_to_box(x, y, box) for box in boxes)
            if distance > worst:
                worst, where = distance, index
        return worst, where


def prune(reach, islands, order):
    """Drops, in the given order, each island whose points others reach."""
    covering = [reach.of(island) for island in islands]
    count = {}
    for indices in covering:
        for index in indices:
            count[index] = count.get(index, 0) + 1
    kept = set(range(len(islands)))
    for k in order:
        if all(count[index] > 1 for index in covering[k]):
            kept.discard(k)
            for index in covering[k]:
                count[index] -= 1
    return [island for k, island in enumerate(islands) if k in kept]


# ============================================================================
#  Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Choose the spare cell islands of a floorplan.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF of the base outline")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.settings):
        if not os.path.isfile(path):
            print(f"write_spares: {path} is missing")
            return 1
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    die, rows, components = read_floorplan(arguments.def_file)

    names = ("die_width", "strip_width", "core_margin", "macro_halo", "tap_cell")
    missing = [name for name in names if name not in settings]
    if missing or settings["tap_cell"] not in sizes:
        print(f"write_spares: settings {missing} or the tap cell's LEF not found")
        return 1
    die_width = float(settings["die_width"])
    halo = float(settings["macro_halo"])
    tap_width = sizes[settings["tap_cell"]][0]
    if abs(die[2] - die[0] - die_width) > 0.0005:
        print(f"write_spares: {arguments.def_file} is {die[2] - die[0]:.3f} um wide, not the base's {die_width:.3f}")
        return 1

    # The reduced outline taps its rows again, with an end cap at its own
    # core edge, so islands keep west of that cap as well as of the strip.
    east_limit = die_width - float(settings["strip_width"]) - float(settings["core_margin"]) - tap_width

    # Taps, and memories with their halos
    obstacles = []
    for master, x, y in components:
        if master not in sizes:
            print(f"write_spares: no LEF size for {master}")
            return 1
        width, height = sizes[master]
        if master == settings["tap_cell"]:
            obstacles.append((x, y, x + width, y + height))
        elif height > ROW_UM + 1e-6:
            obstacles.append((x - halo, y - halo, x + width + halo, y + height + halo))

    floorplan = Floorplan(rows, obstacles, ISLAND_SITES * SITE_UM, ISLAND_ROWS * ROW_UM, east_limit)
    if not floorplan.sites:
        print("write_spares: no row can hold an island")
        return 1
    reach = Reach(floorplan)

    # A grid over each run of rows at least a reach tall, largest first,
    # each point taken to its nearest site
    rectangles = [r for r in floorplan.rectangles() if r[3] - r[1] >= REACH_UM]
    rectangles.sort(key=lambda r: (r[2] - r[0]) * (r[3] - r[1]), reverse=True)
    islands = []
    for rectangle in rectangles:
        for x, y in grid_targets(rectangle, floorplan.width):
            site = floorplan.nearest_site(x, y)
            if site and site not in islands:
                islands.append(site)

    # Islands of the smaller runs whose points others reach are dropped.
    islands = prune(reach, islands, reversed(range(len(islands))))

    # Points still beyond reach, those of the thin bands above and below the
    # memories among them: each time, of the sites within reach of the
    # farthest point, the one that reaches the most of them
    while True:
        unreached = reach.unreached(islands)
        if not unreached:
            break
        _, farthest = reach.farthest(islands, unreached)
        best, gain = None, 0
        for site in floorplan.sites_near(*reach.points[farthest]):
            box = floorplan.box(site)
            count = sum(1 for index in unreached if distance_to_box(*reach.points[index], box) <= REACH_UM)
            if count > gain:
                best, gain = site, count
        if best is None:
            x, y = reach.points[farthest]
            print(f"write_spares: no site within reach of the row point at {x:.2f} {y:.2f}")
            return 1
        islands.append(best)
    islands = prune(reach, islands, range(len(islands)))
    worst, _ = reach.farthest(islands)

    islands.sort(key=lambda island: (island[1], island[0]))
    with open(arguments.out, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("#  cob_slice.spares  Spare cell islands of both outlines\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write(f"# Written by scripts/write_spares.py from {arguments.def_file}.\n")
        out.write("# Lower left corner of each island in um from the die's lower left corner,\n")
        out.write("# and the orientation of its lower row. Every row point west of the strip\n")
        out.write(f"# lies within {worst:.1f} um of an island.\n\n")
        out.write(f"width  {floorplan.width:.3f}\n")
        out.write(f"rows   {ISLAND_ROWS}\n\n")
        for index, (x, y, orient) in enumerate(islands):
            out.write(f"{index:02d}  {x:8.3f} {y:8.3f}  {orient}\n")
    print(f"write_spares: {len(islands)} islands written to {arguments.out}, "
          f"every row point within {worst:.1f} um of one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
