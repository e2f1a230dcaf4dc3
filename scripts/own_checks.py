#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("bishamon", "bishamon_bank", "bishamon_frontend")
PARTITION_LEVELS = ("bishamon_bank", "bishamon_frontend")
# The specification's floorplan section: SLVT within 25% of cells.
SLVT_LIMIT_PCT = 25.0
CHANNEL_TOLERANCE_UM = 0.0015
# The specification's floorplan section: a long leg of about 3.5:1, taken as
# within 0.2 of it.
LONG_LEG_ASPECT = 3.5
LONG_LEG_TOLERANCE = 0.2
SLEW_CORNERS = ("SS", "TT", "FF")


class Unusable(Exception):
    pass


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, verdict, name, detail):
        self.lines.append(f"{verdict} {name}: {detail}")
        if verdict in ("FAIL", "ERROR"):
            self.failed += 1


def read_figures(path):
    if not path.exists():
        raise Unusable(f"no {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, tab, value = line.partition("\t")
        if not tab:
            raise Unusable(f"{path}:{number}: unparsed line {line!r}")
        figures[key] = value
    for key in ("utilization_pct", "cells", "slvt_cells", "std_area_um2", "slvt_area_um2", "channels"):
        if key not in figures:
            raise Unusable(f"{path} lacks {key}")
    return figures


# UTILIZATION
# The partitions' starting utilization is judged by the floorplan target
# check. Its lines are taken as they stand.
def utilization(results, out, figures):
    for level in PARTITION_LEVELS:
        log = out / f"check_targets_{level}.log"
        name = f"utilization_{level}"
        if not log.exists():
            results.add("ERROR", name, f"no {log}")
            continue
        text = log.read_text()
        verdict = re.search(r"^(PASS|FAIL) utilization: (.+)$", text, re.M)
        current = re.search(r"^NOTE utilization of this database ([\d.]+)%", text, re.M)
        if not verdict or not current:
            results.add("ERROR", name, f"{log} has no utilization result")
            continue
        results.add(verdict.group(1), name, f"{verdict.group(2)}, {current.group(1)}% now "
                    f"({figures[level]['stage']})")
    top = figures["bishamon"]
    results.add("NOTE", "utilization_bishamon", f"{float(top['utilization_pct']):.1f}% of the rows "
                f"({top['stage']}); the specification states no target for the top")


# CHANNELS
def doc_channels(path):
    text = path.read_text()
    sizes = re.search(r"the bank is ([\d.]+) x ([\d.]+) um and the front end ([\d.]+) x ([\d.]+) um",
                      re.sub(r"\s+", " ", text))
    origins = dict(re.findall(r"^``(u_\w+)``\s+([\d.]+, [\d.]+)\s+R0\s*$", text, re.M))
    if not sizes or not origins:
        raise Unusable(f"{path}: no partition sizes or origins table")
    bank = tuple(map(float, sizes.group(1, 2)))
    frontend = tuple(map(float, sizes.group(3, 4)))
    boxes = {}
    for name, origin in origins.items():
        x, y = map(float, origin.split(", "))
        width, height = frontend if name == "u_frontend" else bank
        boxes[name] = (x, y, x + width, y + height)
    return channels_of(boxes)


def channels_of(boxes):
    found = {}
    for first, a in boxes.items():
        for second, b in boxes.items():
            if first == second:
                continue
            for axis in (0, 1):
                other = 1 - axis
                gap = b[axis] - a[axis + 2]
                low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                if gap < 0 or high <= low:
                    continue
                between = any(c[axis] >= a[axis + 2] and c[axis + 2] <= b[axis]
                              and c[other + 2] > low and c[other] < high
                              for name, c in boxes.items() if name not in (first, second))
                if not between:
                    found[f"{first}|{second}"] = gap
    return found


def channels(results, figures, floorplan, setup):
    match = re.search(r"^set channel_limit ([\d.]+)", setup.read_text(), re.M)
    if not match:
        results.add("ERROR", "channels", f"{setup} sets no channel_limit")
        return
    limit = float(match.group(1))
    words = figures["bishamon"]["channels"].split()
    if not words or len(words) % 2:
        results.add("ERROR", "channels", "the top's database gave no channels between partitions")
        return
    measured = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    try:
        planned = doc_channels(floorplan)
    except Unusable as error:
        results.add("ERROR", "channels", str(error))
        return
    if set(planned) != set(measured):
        results.add("FAIL", "channels", f"the database has {sorted(measured)}, the floorplan note {sorted(planned)}")
        return
    for name in sorted(measured):
        width = measured[name]
        faults = []
        if width > limit:
            faults.append(f"over the {limit} um limit")
        if abs(width - planned[name]) > CHANNEL_TOLERANCE_UM:
            faults.append(f"the floorplan note gives {planned[name]:.3f} um")
        results.add("FAIL" if faults else "PASS", f"channel {name.replace('|', ' to ')}",
                    f"{width:.3f} um, limit {limit} um" + (", " + ", ".join(faults) if faults else ""))


# LONG LEG
def long_leg(results, figures):
    value = figures["bishamon"].get("long_leg_um")
    if value is None:
        results.add("ERROR", "long_leg_aspect", "the top's figures give no long leg")
        return
    match = re.fullmatch(r"([\d.]+),([\d.]+)", value)
    if not match or float(match.group(2)) <= 0:
        results.add("ERROR", "long_leg_aspect", f"unparsed long leg {value!r}")
        return
    width, height = float(match.group(1)), float(match.group(2))
    aspect = width / height
    ok = abs(aspect - LONG_LEG_ASPECT) <= LONG_LEG_TOLERANCE
    results.add("PASS" if ok else "FAIL", "long_leg_aspect",
                f"long leg {width:.3f} x {height:.3f} um is {aspect:.2f}:1, "
                f"target {LONG_LEG_ASPECT}:1 +- {LONG_LEG_TOLERANCE} ({figures['bishamon']['stage']})")


# SLVT SHARE
def slvt(results, figures):
    top = figures["bishamon"]
    partitions = [key[len("partition_"):] for key in top if key.startswith("partition_")]
    copies = {"bishamon_bank": sum(name.startswith("u_bank") for name in partitions),
              "bishamon_frontend": sum(name == "u_frontend" for name in partitions)}
    if copies["bishamon_bank"] == 0 or copies["bishamon_frontend"] == 0:
        results.add("ERROR", "slvt", "the top's database gave no partition instances")
        return
    cells = slvt_cells = area = slvt_area = 0.0
    for level in LEVELS:
        level_figures = figures[level]
        count = copies.get(level, 1)
        level_cells = float(level_figures["cells"])
        level_slvt = float(level_figures["slvt_cells"])
        share = 100.0 * level_slvt / level_cells
        area_share = 100.0 * float(level_figures["slvt_area_um2"]) / float(level_figures["std_area_um2"])
        results.add("NOTE", f"slvt_{level}", f"{level_slvt:.0f} of {level_cells:.0f} cells ({share:.1f}%), "
                    f"{area_share:.1f}% of the area, placed {'once' if count == 1 else f'{count} times'}")
        cells += count * level_cells
        slvt_cells += count * level_slvt
        area += count * float(level_figures["std_area_um2"])
        slvt_area += count * float(level_figures["slvt_area_um2"])
    share = 100.0 * slvt_cells / cells
    results.add("PASS" if share <= SLVT_LIMIT_PCT else "FAIL", "slvt",
                f"{slvt_cells:.0f} of {cells:.0f} cells of the unit ({share:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%), "
                f"{100.0 * slvt_area / area:.1f}% of the standard-cell area")


# CLOCK SLEW
def slew_limits(folder):
    files = sorted(folder.glob("*.sdc"))
    if not files:
        raise Unusable(f"no constraints in {folder}")
    limits = {}
    for path in files:
        text = re.sub(r"\\\n", " ", path.read_text())
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#")[0].split()
            if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
                continue
            values = [word for word in words[1:] if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
            if len(values) != 1:
                raise Unusable(f"{path}:{number}: unparsed limit {line.strip()!r}")
            mode = path.name.split(".")[-2]
            limits[mode] = min(limits.get(mode, float("inf")), float(values[0]))
    return limits


def clock_slew(results, out, constraints, source):
    try:
        limits = slew_limits(constraints)
    except Unusable as error:
        results.add("ERROR", "clock_slew", str(error))
        return
    if not limits:
        results.add("NOTE", "clock_slew", f"no SDC in {constraints} limits the slew on clock paths "
                    "(set_max_transition -clock_path), so nothing is measured")
        return
    if source == "placed":
        results.add("ERROR", "clock_slew", "the SDC limits clock slew, which is measured on the final "
                    "layout only, and the inputs are placed")
        return
    for mode, limit in sorted(limits.items()):
        for corner in SLEW_CORNERS:
            name = f"clock_slew_{mode}_{corner}"
            environment = dict(os.environ, FLAT_SOURCE=source, FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_CLOCK_SLEW="1", FLAT_OUT=str(out / "clock_slew"))
            run = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "2", "-exit", "scripts/flat_timing.tcl"],
                                 env=environment, capture_output=True, text=True)
            (out / f"{name}.log").write_text(run.stdout + run.stderr)
            folder = f"flat_{corner}" if mode == "func" else f"flat_{mode}_{corner}"
            summary = out / "clock_slew" / folder / "summary.tsv"
            if run.returncode != 0 or not summary.exists():
                results.add("ERROR", name, f"the timing session failed, see {out / (name + '.log')}")
                continue
            values = dict(line.split("\t", 1) for line in summary.read_text().splitlines())
            if values.get("clocks") != "propagated" or int(values.get("clock_pins", 0)) == 0:
                results.add("ERROR", name, "no propagated clock tree to measure")
                continue
            worst = float(values["clock_slew_max_ps"])
            results.add("PASS" if worst <= limit else "FAIL", name,
                        f"worst {worst:.1f} ps over {values['clock_pins']} clock pins, limit {limit:g} ps")
            if values.get("missing_parasitics") != "0":
                results.add("ERROR", name, f"{values.get('missing_parasitics')} drivers have no parasitics")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--floorplan", type=Path, default=Path("doc/floorplan.rst"))
    parser.add_argument("--setup", type=Path, default=Path("flow/bishamon/setup.tcl"))
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--source", default="placed", choices=("signoff", "flow", "placed"))
    parser.add_argument("--only", choices=("clock_slew",))
    arguments = parser.parse_args()

    results = Results()
    if arguments.only != "clock_slew":
        try:
            figures = {level: read_figures(arguments.out / f"figures_{level}.tsv") for level in LEVELS}
        except Unusable as error:
            print(f"own_checks: ERROR {error}")
            return 1
        utilization(results, arguments.out, figures)
        channels(results, figures, arguments.floorplan, arguments.setup)
        long_leg(results, figures)
        slvt(results, figures)
    clock_slew(results, arguments.out, arguments.constraints, arguments.source)

    verdict = "OWN CHECKS PASS" if not results.failed else f"OWN CHECKS FAIL ({results.failed})"
    text = "\n".join(results.lines + [verdict]) + "\n"
    (arguments.out / ("clock_slew.rpt" if arguments.only else "own_checks.rpt")).write_text(text)
    print(text, end="")
    return 0 if not results.failed else 1


if __name__ == "__main__":
    sys.exit(main())
