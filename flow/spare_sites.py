#!/usr/bin/env python3
"""Places the spare-cell modules on the floorplan's rows.

Reads the rows, the occupied boxes and the module's cells written by flow/spares.tcl, and writes one line
per spare cell: module, cell name, master, x, y and orientation in database units.
"""
import argparse
import math
import sys


def read_floorplan(path):
    rows, blocked, cells = [], [], []
    settings = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "row":
                x_min, y_min, x_max, y_max = map(int, fields[1:5])
                rows.append({"x_min": x_min, "x_max": x_max, "y": y_min, "height": y_max - y_min,
                             "orient": fields[5], "site": int(fields[6])})
            elif kind == "blocked":
                blocked.append(tuple(map(int, fields[1:5])))
            elif kind == "cell":
                cells.append((fields[1], fields[2], int(fields[3]), fields[4] == "1"))
            elif kind == "set":
                settings[fields[1]] = float(fields[2])
            else:
                sys.exit(f"spare_sites: unknown line in {path}: {line.strip()}")
    return rows, blocked, cells, settings


def module_rows(cells, row_count):
    """Cells shared over the module's rows by width, widest first."""
    rows = [[] for _ in range(row_count)]
    widths = [0] * row_count
    for cell in sorted(cells, key=lambda cell: (-cell[2], cell[0])):
        index = widths.index(min(widths))
        rows[index].append(cell)
        widths[index] += cell[2]
    return rows


def gaps(row):
    """Free sites before each cell and after the last. A gap is one site, and two beside a padded cell,
    since the placer keeps the padding of two cells apart."""
    padded = [False] + [cell[3] for cell in row] + [False]
    return [1 + (padded[index] or padded[index + 1]) for index in range(len(row) + 1)]


class Floor:
    def __init__(self, rows, blocked):
        self.rows = sorted(rows, key=lambda row: (row["y"], row["x_min"]))
        self.site = self.rows[0]["site"]
        self.height = self.rows[0]["height"]
        self.by_y = {}
        for row in self.rows:
            self.by_y.setdefault(row["y"], []).append(row)
        self.taken = {y: [] for y in self.by_y}
        for x_min, y_min, x_max, y_max in blocked:
            for y in self.by_y:
                if y < y_max and y + self.height > y_min:
                    self.taken[y].append((x_min, x_max))

    def row_at(self, y, x_min, x_max):
        for row in self.by_y.get(y, []):
            if row["x_min"] <= x_min and x_max <= row["x_max"]:
                return row
        return None

    def free(self, y, x_min, x_max):
        if self.row_at(y, x_min, x_max) is None:
            return False
        return all(x_max <= left or right <= x_min for left, right in self.taken[y])

    def take(self, y, x_min, x_max):
        self.taken[y].append((x_min, x_max))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("sites")
    arguments = parser.parse_args()

    rows, blocked, cells, settings = read_floorplan(arguments.floorplan)
    if not rows or not cells:
        sys.exit("spare_sites: no rows or no module cells")
    floor = Floor(rows, blocked)
    dbu = settings["dbu"]
    reach = settings["reach_um"] * dbu
    row_count = int(settings["module_rows"])
    sample_step = settings["sample_step_um"] * dbu
    site = floor.site

    # MODULE FOOTPRINT
    # Free sites stand between the cells and at both ends of each row, so that no spare touches another
    # cell and the padding rule holds for the spares with five or more signal pins.
    layout = module_rows(cells, row_count)
    width_sites = max(sum(gaps(row)) + sum(cell[2] // site for cell in row) for row in layout)
    width = width_sites * site
    height = row_count * floor.height

    # Offsets of the cell centres from the footprint's lower left corner.
    offsets = []
    for index, row in enumerate(layout):
        x = 0
        for (name, master, cell_width, _), gap in zip(row, gaps(row)):
            x += gap * site
            offsets.append((name, master, x, index, cell_width))
            x += cell_width

    def cell_centres(x0, y0):
        return [(x0 + x + cell_width / 2, y0 + index * floor.height + floor.height / 2)
                for _, _, x, index, cell_width in offsets]

    # SAMPLES
    # Points along every row, each the centre of a register that could stand there.
    samples = []
    for row in floor.rows:
        y = row["y"] + row["height"] / 2
        x = row["x_min"] + sample_step / 2
        while x < row["x_max"]:
            samples.append((x, y))
            x += sample_step

    # Spots where a footprint fits: its rows are consecutive, present and free over its width.
    ys = sorted(floor.by_y)
    def spot_fits(x0, y_index):
        for k in range(row_count):
            if y_index + k >= len(ys) or ys[y_index + k] != ys[y_index] + k * floor.height:
                return False
            if not floor.free(ys[y_index + k], x0, x0 + width):
                return False
        return True

    def nearest_spot(target_x, target_y):
        """The free footprint whose centre lies nearest the target, searched ring by ring."""
        best = None
        centre_y = [y + height / 2 for y in ys]
        order = sorted(range(len(ys)), key=lambda index: abs(centre_y[index] - target_y))
        for y_index in order:
            dy = abs(centre_y[y_index] - target_y)
            if best is not None and dy >= best[0]:
                break
            for row in floor.by_y[ys[y_index]]:
                first = row["x_min"] + site
                last = row["x_max"] - width - site
                if last < first:
                    continue
                start = first + round((target_x - width / 2 - first) / site) * site
                start = min(max(start, first), last)
                # Walk outwards from the nearest site column until a spot fits or the distance is beaten.
                for step in range(0, (last - first) // site + 2):
                    found = False
                    for x0 in ({start - step * site, start + step * site}):
                        if x0 < first or x0 > last:
                            continue
                        distance = dy + abs(x0 + width / 2 - target_x)
                        if best is not None and distance >= best[0]:
                            continue
                        if spot_fits(x0, y_index):
                            best = (distance, x0, ys[y_index])
                            found = True
                    if found or (best is not None and dy + step * site >= best[0]):
                        break
        return best

    def out_of_reach(x0, y0, point):
        px, py = point
        centre = abs(px - x0 - width / 2) + abs(py - y0 - height / 2)
        if centre + (width + height) / 2 <= reach:
            return False
        if centre - (width + height) / 2 > reach:
            return True
        return max(abs(px - cx) + abs(py - cy) for cx, cy in cell_centres(x0, y0)) > reach

    modules = []
    def place(target):
        spot = nearest_spot(*target)
        if spot is None:
            sys.exit(f"spare_sites: no room for a module near {target[0] / dbu:.1f} {target[1] / dbu:.1f} um")
        _, x0, y0 = spot
        for k in range(row_count):
            floor.take(y0 + k * floor.height, x0 - site, x0 + width + site)
        modules.append((x0, y0))
        return x0, y0

    # LATTICE
    # Centres on a checkerboard of pitch s lie within s of every point, Manhattan. The pitch leaves room
    # for the module's own size and for a centre moved to the nearest free spot.
    half = (width + height) / 2
    pitch = reach - half - 2 * settings["displacement_um"] * dbu
    x_max = max(row["x_max"] for row in floor.rows)
    y_max = max(row["y"] + row["height"] for row in floor.rows)
    uncovered = samples
    for b in range(int(y_max / pitch) + 2):
        for a in range(int(x_max / pitch) + 2):
            if (a + b) % 2:
                continue
            centre = (a * pitch, b * pitch)
            if not any(abs(x - centre[0]) + abs(y - centre[1]) <= pitch for x, y in uncovered):
                continue
            x0, y0 = place(centre)
            uncovered = [point for point in uncovered if out_of_reach(x0, y0, point)]

    # PATCHES
    # Any row point still out of reach gets a module of its own, centred at most half the reach away.
    patches = 0
    while uncovered:
        x, y = uncovered[0]
        x0, y0 = place((x, y))
        patches += 1
        uncovered = [point for point in uncovered if out_of_reach(x0, y0, point)]
        if patches > 500:
            sys.exit("spare_sites: coverage does not converge")

    # OUTPUT
    # Modules are numbered from the south west, row by row.
    modules.sort(key=lambda spot: (round(spot[1] / (20 * dbu)), spot[0]))
    with open(arguments.sites, "w") as handle:
        for number, (x0, y0) in enumerate(modules):
            for name, master, x, index, cell_width in offsets:
                y = y0 + index * floor.height
                row = floor.row_at(y, x0 + x, x0 + x + cell_width)
                handle.write(f"{number} {name} {master} {x0 + x} {y} {row['orient']}\n")
    print(f"spare modules: {len(modules)} ({len(modules) - patches} on the lattice of {pitch / dbu:.1f} um, "
          f"{patches} added), footprint {width / dbu:.3f} x {height / dbu:.3f} um, {len(samples)} row points")


if __name__ == "__main__":
    main()
