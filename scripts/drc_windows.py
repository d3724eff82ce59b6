#!/usr/bin/env python3
"""DRC window draws"""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb
import numpy

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235
REACH_UM = 2.5
MARGIN = 10


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def read_window(path):
    """Die box and the boxes of the window's shapes, in database units."""
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    if top.child_instances() != 0:
        fail(f"{path} is not flat")

    # Take the die from the boundary, the rest are the window's shapes
    die = None
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            for shape in top.shapes(index).each():
                die = shape.bbox() if die is None else die + shape.bbox()
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if die is None:
        fail(f"{path} has no die boundary on layer {BOUNDARY_LAYER}")
    if not boxes:
        fail(f"{path} holds no shapes")
    return layout.dbu, die, numpy.array(boxes, dtype=numpy.int64)


def grid_cell(dbu, die, boxes):
    """Column and row of the window, with the shapes beyond its reach and beyond the next best cell's."""
    # Choose the cell with the fewest shapes beyond reach of its window, not the
    # one holding most shapes. Every shape that touches a window is kept whole,
    # and a window mostly over a memory holds little more than the cells at its edge.

    # Windows of 10 um sit at the die's size over their count, so they overlap a little
    columns = math.ceil(round(die.width() * dbu / WINDOW_UM, 6))
    rows = math.ceil(round(die.height() * dbu / WINDOW_UM, 6))
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    reach = (WINDOW_UM / 2 + REACH_UM) / dbu
    left, bottom, right, top = boxes.T

    # Try the cells around the median shape centre
    middle_column = int((numpy.median((left + right) / 2) - die.left) // pitch_x)
    middle_row = int((numpy.median((bottom + top) / 2) - die.bottom) // pitch_y)
    far = {}
    for column in range(max(middle_column - 2, 0), min(middle_column + 2, columns - 1) + 1):
        for row in range(max(middle_row - 2, 0), min(middle_row + 2, rows - 1) + 1):
            centre_x = die.left + (column + 0.5) * pitch_x
            centre_y = die.bottom + (row + 0.5) * pitch_y
            outside = ((right < centre_x - reach) | (left > centre_x + reach)
                       | (top < centre_y - reach) | (bottom > centre_y + reach))
            far[(column, row)] = int(outside.sum())
    ranked = sorted(far, key=lambda cell: far[cell])
    return (columns, rows), ranked[0], far[ranked[0]], far[ranked[1]]


def window_files(folder):
    files = [path for path in folder.glob("window*.gds") if re.fullmatch(r"window\d+\.gds", path.name)]
    return sorted(files, key=lambda path: int(re.sub(r"\D", "", path.name)))


def identify(args):
    folder = args.folder / "drc" if (args.folder / "drc").is_dir() else args.folder
    files = window_files(folder)
    if not files:
        fail(f"no window files in {folder}")
    if args.expect and len(files) != args.expect:
        fail(f"{folder} holds {len(files)} window files, expected {args.expect}")

    # Place each window on the grid
    lines = []
    seen = {}
    grid = None
    for path in files:
        dbu, die, boxes = read_window(path)
        size, cell, far, runner_up = grid_cell(dbu, die, boxes)
        if grid is not None and size != grid:
            fail(f"{path} gives a {size[0]} x {size[1]} grid, the others {grid[0]} x {grid[1]}")
        grid = size
        if runner_up < MARGIN * max(far, 1):
            fail(f"{path}: column {cell[0]}, row {cell[1]} leaves {far} shapes beyond reach, the next cell {runner_up}")
        if cell in seen:
            fail(f"{path} and {seen[cell]} both fall on column {cell[0]}, row {cell[1]}")
        seen[cell] = path.name
        lines.append(f"{args.seed}\t{path.name}\t{cell[0]}\t{cell[1]}\t{far}\t{runner_up}")
        print(f"drc_windows: seed {args.seed} {path.name} column {cell[0]} row {cell[1]} "
              f"({far} shapes beyond reach, {runner_up} for the next cell)")

    # Write the draw's list
    header = f"# grid {grid[0]} x {grid[1]}\nseed\tfile\tcolumn\trow\tfar\tnext_far\n"
    args.out.write_text(header + "\n".join(lines) + "\n")
    print(f"drc_windows: seed {args.seed}, {len(lines)} windows on a {grid[0]} x {grid[1]} grid, written to {args.out}")
    return 0


def read_list(path):
    text = path.read_text() if path.is_file() else fail(f"{path} is missing")
    match = re.match(r"# grid (\d+) x (\d+)\n", text)
    if not match:
        fail(f"{path} has no grid line")
    grid = (int(match.group(1)), int(match.group(2)))
    draws = {}
    for line in text.splitlines()[2:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line {line!r}")
        draws.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    return grid, draws


def cover(args):
    draws = {}
    grid = None
    for path in args.lists:
        size, found = read_list(path)
        if grid is not None and size != grid:
            fail(f"{path} is on a {size[0]} x {size[1]} grid, the others on {grid[0]} x {grid[1]}")
        grid = size
        for seed, cells in found.items():
            if seed in draws and draws[seed] != cells:
                fail(f"seed {seed} drew different windows in two lists")
            draws[seed] = cells
    total = grid[0] * grid[1]
    union = set().union(*draws.values())
    need = set()
    if args.need:
        text = args.need.read_text().splitlines()
        if not text or text[0] != f"# grid {grid[0]} x {grid[1]}":
            fail(f"{args.need} is not on the draws' {grid[0]} x {grid[1]} grid")
        need = {tuple(int(value) for value in line.split("\t")) for line in text[2:] if line.strip()}
        draws = {seed: cells & need for seed, cells in draws.items()}
        union = set().union(*draws.values())
        total = len(need)
        missing = need - union
        print(f"drc_windows: {len(need)} windows to cover, {len(union)} of them drawn by some seed")
        if missing:
            print("drc_windows: drawn by no seed: " + " ".join(f"{column},{row}" for column, row in sorted(missing)))
    print(f"drc_windows: {len(draws)} draws, {len(union)} of {total} windows between them")

    # Start from the draws already run, then take the draw that adds most until nothing more is added
    chosen = []
    covered = set()
    for seed in args.given:
        if seed not in draws:
            fail(f"given seed {seed} is in no list")
        added = draws[seed] - covered
        covered |= added
        chosen.append(seed)
        print(f"drc_windows: seed {seed} (already run) adds {len(added)} windows, {len(covered)} of {total}")
    while len(covered) < len(union):
        seed = max(sorted(draws, key=lambda name: (not name.isdigit(), int(name) if name.isdigit() else 0, name)),
                   key=lambda name: len(draws[name] - covered))
        added = draws[seed] - covered
        covered |= added
        chosen.append(seed)
        print(f"drc_windows: seed {seed} adds {len(added)} windows, {len(covered)} of {total}")

    # Windows that no draw reached
    universe = need if args.need else set((column, row) for column in range(grid[0]) for row in range(grid[1]))
    missing = sorted(universe - covered)
    print(f"drc_windows: {len(chosen)} draws cover {len(covered)} of {total} windows: " + " ".join(chosen))
    if missing:
        print("drc_windows: not covered: " + " ".join(f"{column},{row}" for column, row in missing))
        return 1
    return 0


def wiring(args):
    """Windows that hold wires of the nets that an ECO's change list names"""
    names = set()
    for line in args.changes.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "net" and fields[1] in ("new", "changed", "moved"):
            names.add(fields[2])
    if not names:
        fail(f"{args.changes} names no net")
    die = None
    cells = set()
    found = set()
    current = None
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
                columns = math.ceil(round((die[2] - die[0]) / 1000 / WINDOW_UM, 6))
                rows = math.ceil(round((die[3] - die[1]) / 1000 / WINDOW_UM, 6))
                pitch_x = (die[2] - die[0]) / columns
                pitch_y = (die[3] - die[1]) / rows
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                start = re.match(r"\s+-\s+(\S+)", line)
                if start:
                    current = start.group(1).replace("\\", "")
                if current not in names:
                    continue
                found.add(current)
                if die is None:
                    fail(f"{args.def_file} has no DIEAREA before its nets")
                points = []
                last_x = last_y = None
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                    x = last_x if x == "*" else int(x)
                    y = last_y if y == "*" else int(y)
                    points.append((x, y))
                    last_x, last_y = x, y
                # Every window along each wire
                for index, (x, y) in enumerate(points):
                    previous = points[index - 1] if index and "(" in line else (x, y)
                    x0, x1 = sorted((previous[0], x))
                    y0, y1 = sorted((previous[1], y))
                    step = int(min(pitch_x, pitch_y) / 2)
                    for xx in range(x0, x1 + 1, step) if x0 != x1 else [x]:
                        for yy in range(y0, y1 + 1, step) if y0 != y1 else [y]:
                            cells.add((min(columns - 1, int((xx - die[0]) // pitch_x)),
                                       min(rows - 1, int((yy - die[1]) // pitch_y))))
    missing = names - found
    if missing:
        fail(f"{len(missing)} nets of {args.changes} are not in {args.def_file}: {', '.join(sorted(missing)[:5])}")
    lines = [f"# grid {columns} x {rows}", "column\trow"] + [f"{column}\t{row}" for column, row in sorted(cells)]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"drc_windows: {len(cells)} windows hold wires of {len(names)} nets, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wires = commands.add_parser("wiring")
    wires.add_argument("def_file", type=Path)
    wires.add_argument("changes", type=Path)
    wires.add_argument("--out", type=Path, required=True)
    windows = commands.add_parser("windows")
    windows.add_argument("folder", type=Path)
    windows.add_argument("--seed", required=True)
    windows.add_argument("--out", type=Path, required=True)
    windows.add_argument("--expect", type=int, default=0)
    choices = commands.add_parser("cover")
    choices.add_argument("lists", type=Path, nargs="+")
    choices.add_argument("--given", nargs="*", default=[])
    choices.add_argument("--need", type=Path, default=None, help="windows to cover, from wiring; all by default")
    args = parser.parse_args()
    if args.command == "wiring":
        return wiring(args)
    return identify(args) if args.command == "windows" else cover(args)


if __name__ == "__main__":
    sys.exit(main())
