#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

import numpy
import klayout.db as db

RAM_MACROS = ("fakeram", "fakeregfile")
WINDOW_UM = 10.0
# A window file holds the shapes that reach up to about 0.6 um past the
# window, so a shape counts for every window within this margin of it.
MARGIN_UM = 1.0
PLACED_SHARE = 0.95
EPSILON_UM = 1e-6


class Unusable(Exception):
    pass


# DEF
def def_statements(path):
    statement = []
    with open(path) as lines:
        for line in lines:
            tokens = line.split()
            # Section ends carry no semicolon.
            if tokens[:1] == ["END"] and not statement:
                yield tokens
                continue
            for token in tokens:
                statement.append(token)
                if token == ";":
                    yield statement
                    statement = []


def read_def(path):
    if not path.exists():
        raise Unusable(f"no DEF {path}")
    design = scale = die = None
    rows = []
    components = []
    section = None
    for statement in def_statements(path):
        head = statement[0]
        if section is None:
            if head == "DESIGN":
                design = statement[1]
            elif statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(statement[3])
            elif head == "DIEAREA":
                numbers = [float(token) for token in statement if re.fullmatch(r"-?\d+", token)]
                if len(numbers) != 4:
                    raise Unusable(f"{path}: unparsed DIEAREA {' '.join(statement)}")
                die = numbers
            elif head == "ROW":
                if len(statement) < 13 or statement[6:11:2] != ["DO", "BY", "STEP"]:
                    raise Unusable(f"{path}: unparsed row {' '.join(statement)}")
                x, y, across, up, step_x, step_y = (float(statement[index]) for index in (3, 4, 7, 9, 11, 12))
                rows.append((x, y, x + across * step_x, y + (up - 1) * step_y))
            elif head == "COMPONENTS":
                section = "components"
        elif head == "END" and statement[1:2] == ["COMPONENTS"]:
            break
        elif head == "-":
            components.append(statement)
        else:
            raise Unusable(f"{path}: unparsed component {' '.join(statement[:8])}")
    if design is None or scale is None or die is None or section is None or not rows:
        raise Unusable(f"{path} lacks DESIGN, UNITS, DIEAREA, ROW or COMPONENTS")
    die = [value / scale for value in die]
    if die[0] != 0 or die[1] != 0:
        raise Unusable(f"{path}: the die does not start at the origin ({die[0]}, {die[1]})")

    # The rows' height is their pitch, since the site is defined elsewhere.
    rows = numpy.array(rows) / scale
    heights = numpy.diff(numpy.unique(rows[:, 1]))
    rows[:, 3] += heights.min() if len(heights) else 0.0

    macros = []
    for statement in components:
        name, master = statement[1], statement[2]
        if not master.startswith(RAM_MACROS):
            continue
        if "FIXED" in statement:
            at = statement.index("FIXED")
        elif "PLACED" in statement:
            at = statement.index("PLACED")
        else:
            raise Unusable(f"{path}: {name} ({master}) is not placed")
        if statement[at + 1] != "(" or statement[at + 4] != ")":
            raise Unusable(f"{path}: unparsed placement of {name}")
        x, y = float(statement[at + 2]) / scale, float(statement[at + 3]) / scale
        macros.append((name.replace("\\", ""), master, x, y, statement[at + 5]))
    if not macros:
        raise Unusable(f"{path} places no {' or '.join(RAM_MACROS)} macro")
    return design, die[2], die[3], rows, macros


# LEF
def read_pins(path):
    if not path.exists():
        raise Unusable(f"no LEF {path}")
    size = None
    shapes = []
    pin = None
    in_port = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        tokens = line.replace(";", " ").split()
        if not tokens:
            continue
        if tokens[0] == "SIZE" and pin is None:
            size = (float(tokens[1]), float(tokens[3]))
        elif tokens[0] == "PIN":
            pin = tokens[1]
            supply = False
        elif tokens[0] == "USE" and pin:
            supply = tokens[1] in ("POWER", "GROUND")
        elif tokens[0] == "PORT" and pin:
            in_port = True
        elif tokens[0] == "END" and in_port:
            in_port = False
        elif tokens[0] == "END" and pin and tokens[1:2] == [pin]:
            pin = None
        elif in_port and tokens[0] == "LAYER":
            continue
        elif in_port and tokens[0] == "RECT" and len(tokens) == 5:
            x1, y1, x2, y2 = (float(token) for token in tokens[1:])
            shapes.append((pin, supply, [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]))
        elif in_port:
            raise Unusable(f"{path}:{number}: unparsed pin geometry {line.strip()!r}")
    if size is None or not shapes:
        raise Unusable(f"{path} has no SIZE or no pin shapes")
    return size, shapes


def placed(point, size, orientation, origin):
    x, y = point
    width, height = size
    moved = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in moved:
        raise Unusable(f"unknown orientation {orientation}")
    mx, my = moved[orientation]
    return origin[0] + mx, origin[1] + my


# WINDOW GRID
def window_name(window):
    return f"({window[0]},{window[1]})"


class Grid:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.columns = math.ceil(width / WINDOW_UM - EPSILON_UM)
        self.rows = math.ceil(height / WINDOW_UM - EPSILON_UM)
        self.step_x = width / self.columns
        self.step_y = height / self.rows

    def span(self, low, high, step, count):
        first = math.floor((low - EPSILON_UM) / step)
        last = math.floor((high + EPSILON_UM) / step)
        return max(first, 0), min(last, count - 1)

    def windows_touching(self, x1, y1, x2, y2):
        c1, c2 = self.span(min(x1, x2), max(x1, x2), self.step_x, self.columns)
        r1, r2 = self.span(min(y1, y2), max(y1, y2), self.step_y, self.rows)
        return [(c, r) for c in range(c1, c2 + 1) for r in range(r1, r2 + 1)]

    def box(self, window):
        column, row = window
        return (column * self.step_x, row * self.step_y, (column + 1) * self.step_x, (row + 1) * self.step_y)

    def label(self, window):
        x1, y1, x2, y2 = self.box(window)
        return f"{window_name(window):8s} x {x1:7.3f} to {x2:7.3f}  y {y1:7.3f} to {y2:7.3f}"

    def row_distance(self, window, rows):
        x1, y1, x2, y2 = self.box(window)
        across = numpy.maximum(numpy.maximum(rows[:, 0] - x2, x1 - rows[:, 2]), 0)
        up = numpy.maximum(numpy.maximum(rows[:, 1] - y2, y1 - rows[:, 3]), 0)
        return float(numpy.hypot(across, up).min())


def required_windows(grid, macros, lef_dir):
    pins = {}
    masters = {}
    for name, master, x, y, orientation in macros:
        if master not in masters:
            masters[master] = read_pins(lef_dir / f"{master}.lef")
        size, shapes = masters[master]
        for pin, supply, points in shapes:
            corners = [placed(point, size, orientation, (x, y)) for point in points]
            for start, end in zip(corners, corners[1:] + corners[:1]):
                for window in grid.windows_touching(*start, *end):
                    pins.setdefault(window, set()).add((name, pin, supply))
    return pins


# RUN FOLDERS
def window_number(path):
    return int(re.fullmatch(r"window(\d+)\.gds", path.name).group(1))


def place_window(path, grid, design):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unusable(f"{path} cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise Unusable(f"{path} has top cells {', '.join(tops)}, not {design}")
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.left <= 0 and box.bottom <= 0 and box.right >= grid.width and box.top >= grid.height:
                continue
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise Unusable(f"{path} holds no shape to place it by")

    # The window files carry no position, so each is placed on the one window
    # that holds nearly all of its shapes.
    boxes = numpy.array(boxes)
    c1 = numpy.clip(numpy.floor((boxes[:, 0] - MARGIN_UM) / grid.step_x), 0, grid.columns - 1).astype(int)
    c2 = numpy.clip(numpy.floor((boxes[:, 2] + MARGIN_UM) / grid.step_x), 0, grid.columns - 1).astype(int)
    r1 = numpy.clip(numpy.floor((boxes[:, 1] - MARGIN_UM) / grid.step_y), 0, grid.rows - 1).astype(int)
    r2 = numpy.clip(numpy.floor((boxes[:, 3] + MARGIN_UM) / grid.step_y), 0, grid.rows - 1).astype(int)
    counts = numpy.zeros((grid.columns + 1, grid.rows + 1))
    numpy.add.at(counts, (c1, r1), 1)
    numpy.add.at(counts, (c2 + 1, r1), -1)
    numpy.add.at(counts, (c1, r2 + 1), -1)
    numpy.add.at(counts, (c2 + 1, r2 + 1), 1)
    counts = counts.cumsum(axis=0).cumsum(axis=1)[:-1, :-1] / len(boxes)

    holding = numpy.argwhere(counts >= PLACED_SHARE)
    if len(holding) != 1:
        best = numpy.sort(counts, axis=None)[::-1][:2]
        raise Unusable(f"{path} cannot be placed on the die's {grid.columns} x {grid.rows} windows: "
                       f"{len(holding)} windows hold {PLACED_SHARE:.0%} of its {len(boxes)} shapes "
                       f"(best shares {best[0]:.1%} and {best[1]:.1%})")
    return tuple(int(index) for index in holding[0])


def read_run(folder, grid, design, gds_digest):
    report_path = folder / "report.json"
    if not report_path.exists():
        raise Unusable(f"no {report_path}")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise Unusable(f"{report_path} has no drc check")
    digests = [value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")]
    if digests != [gds_digest]:
        raise Unusable(f"{report_path}: the run read another GDS than the DEF's")
    counts = None
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            counts = int(found.group(1)), int(found.group(2))
    if counts is None:
        raise Unusable(f"{report_path}: the drc check does not say which share of windows it ran on")
    if counts[1] != grid.columns * grid.rows:
        raise Unusable(f"{report_path}: the die has {counts[1]} windows, not {grid.columns} x {grid.rows}")

    files = sorted((folder / "drc").glob("window*.gds"), key=window_number)
    if len(files) != counts[0]:
        raise Unusable(f"{folder / 'drc'} holds {len(files)} window GDS files, the report says {counts[0]}")
    windows = {}
    for path in files:
        window = place_window(path, grid, design)
        if window in windows:
            raise Unusable(f"{path.name} and {windows[window]} fall on the same window {window}")
        windows[window] = path.name
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if markers is None:
        raise Unusable(f"{report_path}: the drc check has no drc_violations figure")
    return drc["status"], markers, set(windows)


def pin_counts(pins):
    supply = sum(1 for _, _, is_supply in pins if is_supply)
    return f"{len(pins) - supply:3d} signal and {supply} supply pins"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="routed DEF; its GDS stands beside it")
    parser.add_argument("runs", type=Path, nargs="*", help="folders of signoff run --only drc --seed N --out")
    parser.add_argument("--lef-dir", type=Path)
    arguments = parser.parse_args()

    try:
        lef_dir = arguments.lef_dir
        if lef_dir is None:
            if "FLOW_HOME" not in os.environ:
                raise Unusable("FLOW_HOME is not set")
            lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        design, width, height, rows, macros = read_def(arguments.def_file)
        grid = Grid(width, height)
        pins = required_windows(grid, macros, lef_dir)
        gds = arguments.def_file.with_suffix(".gds")
        runs = []
        if arguments.runs:
            if not gds.exists():
                raise Unusable(f"no GDS {gds} beside the DEF")
            with open(gds, "rb") as data:
                digest = hashlib.file_digest(data, "sha256").hexdigest()
            for folder in arguments.runs:
                if not folder.is_dir():
                    raise Unusable(f"no run folder {folder}")
                runs.append((folder.name, *read_run(folder, grid, design, digest)))
    except (Unusable, OSError, ValueError) as error:
        print(f"drc_windows: ERROR {error}")
        return 1

    # REQUIRED WINDOWS
    required = sorted(pins)
    masters = sorted({master for _, master, _, _, _ in macros})
    print(f"{design}: die {width:.3f} x {height:.3f} um in {grid.columns} x {grid.rows} windows "
          f"of {grid.step_x:.3f} x {grid.step_y:.3f} um")
    supply_only = sum(1 for window in required if all(is_supply for _, _, is_supply in pins[window]))
    print(f"{len(macros)} macros ({', '.join(masters)}); {len(required)} windows hold an edge of their pins, "
          f"{supply_only} of them of supply pins only")
    distance = {window: grid.row_distance(window, rows) for window in required}
    if not runs:
        for window in required:
            print(f"  {grid.label(window)}  {pin_counts(pins[window])}  {distance[window]:5.2f} um from the cell rows")
        return 0

    # COVERAGE
    checked = {}
    failed = []
    for name, status, markers, windows in runs:
        hits = sorted(windows & pins.keys())
        print(f"{name}: drc {status}, {markers} markers, {len(windows)} windows, "
              f"{len(hits)} required: {' '.join(window_name(window) for window in hits) or 'none'}")
        if status != "pass":
            failed.append(name)
            continue
        for window in hits:
            checked.setdefault(window, []).append(name)
    print()
    for window in required:
        print(f"  {grid.label(window)}  {pin_counts(pins[window])}  {distance[window]:5.2f} um from the cell rows  "
              f"{' '.join(checked.get(window, ['not checked']))}")
    missing = [window for window in required if window not in checked]
    hits = sum(len(windows & pins.keys()) for _, _, _, windows in runs)
    expected = sum(len(windows) for _, _, _, windows in runs) * len(required) / (grid.columns * grid.rows)
    print()
    reach = max(grid.row_distance(window, rows) for _, _, _, windows in runs for window in windows)
    beyond = sum(1 for window in missing if distance[window] > reach)
    print(f"The runs drew a required window {hits} times, against about {expected:.1f} "
          f"for a uniform draw over the die's windows.")
    print(f"No run drew a window more than {reach:.2f} um from the cell rows, and {beyond} of the "
          f"{len(missing)} windows not checked lie farther.")
    if failed:
        print(f"DRC WINDOWS FAIL: drc did not pass in {', '.join(failed)}")
        return 1
    if missing:
        print(f"DRC WINDOWS OPEN: {len(missing)} of {len(required)} required windows not checked")
        return 1
    print(f"DRC WINDOWS PASS: all {len(required)} required windows checked in {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
