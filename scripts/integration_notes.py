#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from doc_tables import Unusable, begin_line, differences, paragraph, read_rows, replace_sections, table

GENERATOR = "scripts/integration_notes.py (make integration-notes)"
CORNERS = ("SS", "TT", "FF")
NEIGHBOURS = (
    ("partitioner-pins", "partitioner", re.compile(r"^(in_\w+|rst_n|clk|scan_\w+)(\[\d+\])?$")),
    ("aggregation-pins", "aggregation unit", re.compile(r"^res_\w+(\[\d+\])?$")),
)
SHORTEST_RUN = 4


def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# PIN ORDERS
# Bits of one bus in a row, each one index on from the last, at one pitch and
# with the same layers and widths every bit or every second bit, make one row.
def fits(run, row):
    bus, bit = bus_bit(row["pin"])
    first_bus, first_bit = bus_bit(run[0]["pin"])
    if bus != first_bus or bit is None or first_bit is None or row["edge"] != run[0]["edge"]:
        return False
    step = bit - bus_bit(run[-1]["pin"])[1]
    if step not in (1, -1) or (len(run) > 1 and step != bus_bit(run[1]["pin"])[1] - first_bit):
        return False
    if len(run) > 1:
        pitch = float(row["offset"]) - float(run[-1]["offset"])
        if abs(pitch - (float(run[1]["offset"]) - float(run[0]["offset"]))) > 0.0015:
            return False
        if (row["layer"], row["width"]) != (run[-2]["layer"], run[-2]["width"]):
            return False
    return True


def pin_rows(pins, edges):
    order = {edge["edge"]: index for index, edge in enumerate(edges)}
    pins = sorted(pins, key=lambda row: (order[row["edge"]], float(row["offset"])))
    runs = []
    for row in pins:
        if runs and fits(runs[-1], row):
            runs[-1].append(row)
        else:
            runs.append([row])
    body = []
    compressed = 0
    for run in runs:
        if len(run) < SHORTEST_RUN:
            body += [(row["pin"], row["edge"], row["offset"], row["layer"], row["width"]) for row in run]
            continue
        compressed += 1
        bus, first = bus_bit(run[0]["pin"])
        last = bus_bit(run[-1]["pin"])[1]
        pitch = float(run[1]["offset"]) - float(run[0]["offset"])
        layers = list(dict.fromkeys(row["layer"] for row in run))
        widths = list(dict.fromkeys(row["width"] for row in run))
        body.append((f"{bus}[{first}:{last}]", run[0]["edge"],
                     f"{run[0]['offset']} to {run[-1]['offset']}, pitch {pitch:.3f}",
                     " and ".join(layers) + (" in turn" if len(layers) > 1 else ""), " and ".join(widths)))
    return body, compressed


def pin_section(title, pins, edges, run):
    body, compressed = pin_rows(pins, edges)
    used = sorted({row["edge"] for row in pins}, key=[edge["edge"] for edge in edges].index)
    places = used[0] if len(used) == 1 else ", ".join(used[:-1]) + " and " + used[-1]
    text = (f"Pins for the {title} in run {run}, {len(pins)} in all, on the {places} "
            + ("edge. " if len(used) == 1 else "edges. "))
    if compressed:
        text += ("A row that names a range of bits stands for bits at the regular pitch that it gives, "
                 "with the layers and widths in turn.")
    else:
        text += "No run of bits lies at a regular pitch, so every bit has a row of its own."
    return paragraph(text) + table(("Pin", "Edge", "Offset (um)", "Layer", "Width (um)"), body)


# OUTLINE
def outline_section(die, edges, partitions, run):
    lines = paragraph(
        f"The outline of run {run} is an L of {die['width_um']} x {die['height_um']} um in its bounding box "
        f"and {int(die['area_um2']):,} um2 in area, with the inside corner at ({die['notch_x_um']}, "
        f"{die['notch_y_um']}) um. Each edge starts at its west or south end, and a pin's offset is "
        "measured from there to the pin's centre.")
    lines += table(("Edge", "Start (um)", "End (um)", "Length (um)"),
                   [(edge["edge"], f"{edge['x0']}, {edge['y0']}", f"{edge['x1']}, {edge['y1']}", edge["length"])
                    for edge in edges])
    if partitions:
        lines += table(("Instance", "Master", "Lower left (um)", "Upper right (um)"),
                       [(f"``{row['instance']}``", f"``{row['master']}``", f"{row['x0']}, {row['y0']}",
                         f"{row['x1']}, {row['y1']}") for row in partitions])
    return lines


# SUPPLY
def supply_ports(lef):
    if not lef.exists():
        raise Unusable(f"no {lef}")
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"^  PIN {net}\n(.*?)^  END {net}$", lef.read_text(), re.MULTILINE | re.DOTALL)
        if not match:
            raise Unusable(f"{lef} has no pin {net}")
        layers = sorted(set(re.findall(r"LAYER (\S+) ;", match.group(1))))
        found[net] = (match.group(1).count("    PORT\n"), layers)
    return found


def lattice_rows(sites):
    rows = []
    for y in sorted({site[1] for site in sites}):
        xs = sorted(site[0] for site in sites if site[1] == y)
        steps = {round(b - a, 3) for a, b in zip(xs, xs[1:])}
        if len(steps) == 1:
            rows.append((f"{y:.3f}", f"{xs[0]:.3f} to {xs[-1]:.3f}, every {steps.pop():g}", str(len(xs))))
        else:
            rows.append((f"{y:.3f}", ", ".join(f"{x:.3f}" for x in xs), str(len(xs))))
    return rows


def supply_section(bumps, ports, run):
    nets = {}
    for row in bumps:
        nets.setdefault(row["net"], []).append((float(row["x"]), float(row["y"])))
    pads = {row["pad"] for row in bumps}
    if set(nets) != {"VDD", "VSS"} or len(pads) != 1:
        raise Unusable("the bumps are not of VDD and VSS with one pad size")
    for net, sites in nets.items():
        if ports[net][0] != len(sites):
            raise Unusable(f"the abstract gives {net} {ports[net][0]} ports, the database {len(sites)} bumps")
    layers = sorted(set(ports["VDD"][1]) | set(ports["VSS"][1]))
    steps = Counter()
    for sites in nets.values():
        ordered = sorted(sites, key=lambda site: (site[1], site[0]))
        steps.update(round(b[0] - a[0], 3) for a, b in zip(ordered, ordered[1:]) if a[1] == b[1])
    if not steps:
        raise Unusable("no two bumps of a net share a row")
    pitch = steps.most_common(1)[0][0]
    lines = paragraph(
        f"In run {run} the unit has {len(nets['VDD'])} VDD and {len(nets['VSS'])} VSS bumps, each net on a "
        f"{pitch:g} um lattice wherever a whole {float(pads.pop()):g} um pad lies inside the L. In the "
        f"abstract every bump is one port of its net, made of the mesh straps under its pad on "
        f"{' and '.join(layers)}.")
    for net in ("VDD", "VSS"):
        lines += table((f"{net} row y (um)", "Bump centres x (um)", "Bumps"), lattice_rows(nets[net]))
    return lines


# PORT TIMING
def block(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise Unusable("unbalanced braces in a Liberty file")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position - 1]


def liberty_pins(path):
    if not path.exists():
        raise Unusable(f"no {path}")
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = block(text, match.end())
        arcs = []
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            group = block(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+);", group)
            if not kind:
                raise Unusable(f"{path}: a timing group of {match.group(1)} has no timing_type")
            tables = {}
            for found in re.finditer(r"\b(\w+)\((\w+)\)\s*\{", group):
                content = block(group, found.end())
                index = re.search(r'index_1\("([^"]*)"\)', content)
                values = re.search(r'values\("([^"]*)"\)', content)
                tables[found.group(1)] = ([float(value) for value in index.group(1).split(",")] if index else None,
                                          [float(value) for value in values.group(1).split(",")])
            arcs.append((kind.group(1), tables))
        pins[match.group(1)] = arcs
    if "clk" not in pins:
        raise Unusable(f"{path} has no clk pin")
    return pins


def at_load(table_entry, load):
    index, values = table_entry
    if index is None:
        return values[0]
    if load <= index[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return values[-1]


def port_loads(sdc):
    if not sdc.exists():
        raise Unusable(f"no {sdc}")
    loads = {}
    for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$", sdc.read_text(), re.MULTILINE):
        loads.setdefault(bus_bit(port)[0], set()).add(float(value))
    return {bus: max(values) for bus, values in loads.items()}


def timing_section(liberty_dir, loads, run, partition_runs):
    views = {corner: liberty_pins(liberty_dir / f"bishamon_{corner}.lib") for corner in CORNERS}
    insertion = []
    for corner in CORNERS:
        paths = dict(views[corner]["clk"])
        if "min_clock_tree_path" not in paths or "max_clock_tree_path" not in paths:
            raise Unusable(f"the {corner} view has no clock tree path on clk")
        insertion.append((corner, f"{paths['min_clock_tree_path']['cell_rise'][1][0]:.1f}",
                          f"{paths['max_clock_tree_path']['cell_rise'][1][0]:.1f}"))
    checks = {}
    delays = {}
    for corner, pins in views.items():
        for name, arcs in pins.items():
            bus = bus_bit(name)[0]
            for kind, tables in arcs:
                if kind in ("setup_rising", "hold_rising"):
                    worst = max(values[0] for key, (index, values) in tables.items() if key.endswith("constraint"))
                    key = (bus, corner, kind)
                    checks[key] = max(checks.get(key, worst), worst)
                elif kind == "rising_edge":
                    worst = max(at_load(tables[key], loads.get(bus, 0.0)) for key in ("cell_rise", "cell_fall"))
                    key = (bus, corner)
                    delays[key] = max(delays.get(key, worst), worst)
    inputs = sorted({key[0] for key in checks})
    outputs = sorted({key[0] for key in delays})
    if not inputs or not outputs:
        raise Unusable("the views have no setup and hold arcs or no clock-to-output arcs")
    lines = paragraph(
        f"From the unit's Liberty views of run {run}"
        + (f" with the partitions' views of {partition_runs}" if partition_runs else "")
        + ", one written in each corner's own session in the functional mode, where ``scan_en`` is held "
        "low and has no arc. "
        "The clock insertion is the earliest and the latest clock arrival at a register, the partitions' "
        "own registers included, after a rising edge at ``clk``. The arcs count from that edge at the pin "
        "and carry no derate and no clock uncertainty. A setup figure is how long before the edge an input "
        "must be stable (after it, where negative), a hold figure how long after the edge it must stay, "
        "and each is the worst over the bits and both data edges.")
    lines += table(("Corner", "Earliest register (ps)", "Latest register (ps)"), insertion)
    lines += table(("Input", *(f"{check} {corner} (ps)" for corner in CORNERS for check in ("Setup", "Hold"))),
                   [(f"``{bus}``", *(f"{checks[(bus, corner, kind)]:.1f}" if (bus, corner, kind) in checks else "none"
                                    for corner in CORNERS for kind in ("setup_rising", "hold_rising")))
                    for bus in inputs])
    lines += paragraph("Clock to output is the latest over the bits and both edges, at the load that the "
                       "constraints give each output.")
    lines += table(("Output", "Load (fF)", *(f"{corner} (ps)" for corner in CORNERS)),
                   [(f"``{bus}``", f"{loads.get(bus, 0.0):g}", *(f"{delays[(bus, corner)]:.1f}" for corner in CORNERS))
                    for bus in outputs])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", type=Path, required=True, help="folder of scripts/handoff_facts.tcl's tables")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True, help="folder of bishamon_CORNER.lib")
    parser.add_argument("--sdc", type=Path, required=True, help="the unit's functional SDC as written for hand-off")
    parser.add_argument("--run", required=True, help="name of the run whose database was read")
    parser.add_argument("--partition-runs", default="", help="the runs of the partitions' views, for the port timing")
    parser.add_argument("--document", type=Path, required=True)
    parser.add_argument("--check", action="store_true", help="compare the document with the database, write nothing")
    arguments = parser.parse_args()

    try:
        die = {row["figure"]: row["value"] for row in read_rows(arguments.facts / "die.tsv", ("figure", "value"))}
        edges = read_rows(arguments.facts / "outline.tsv", ("edge", "x0", "y0", "x1", "y1", "length"))
        pins = read_rows(arguments.facts / "pins.tsv", ("pin", "direction", "use", "layer", "edge", "offset", "width",
                                                        "x0", "y0", "x1", "y1"))
        bumps = read_rows(arguments.facts / "bumps.tsv", ("net", "x", "y", "pad"))
        partitions = read_rows(arguments.facts / "partitions.tsv", ("instance", "master", "orientation",
                                                                    "x0", "y0", "x1", "y1"), empty=True)
        if sorted(die) != ["area_um2", "height_um", "notch_x_um", "notch_y_um", "width_um"]:
            raise Unusable(f"{arguments.facts / 'die.tsv'} gives {', '.join(sorted(die))}")
        source = f"run {arguments.run}"
        sections = {"outline": (begin_line("outline", GENERATOR, source), outline_section(die, edges, partitions,
                                                                                          arguments.run))}
        placed = set()
        for name, title, pattern in NEIGHBOURS:
            selected = [row for row in pins if pattern.match(row["pin"])]
            if not selected:
                raise Unusable(f"no pin for the {title}")
            placed.update(row["pin"] for row in selected)
            sections[name] = (begin_line(name, GENERATOR, source), pin_section(title, selected, edges, arguments.run))
        others = sorted({row["pin"] for row in pins} - placed)
        if others:
            raise Unusable(f"pins for neither neighbour: {', '.join(others[:5])}")
        sections["supply"] = (begin_line("supply", GENERATOR, source),
                              supply_section(bumps, supply_ports(arguments.lef), arguments.run))
        sections["port-timing"] = (begin_line("port-timing", GENERATOR, source),
                                   timing_section(arguments.liberty, port_loads(arguments.sdc), arguments.run,
                                                  arguments.partition_runs))
        if not arguments.document.exists():
            raise Unusable(f"no {arguments.document}")
        old = arguments.document.read_text()
        new = replace_sections(old, sections)
    except (Unusable, OSError, ValueError, KeyError) as error:
        print(f"INTEGRATION NOTES ERROR: {error}")
        return 1

    if not arguments.check:
        arguments.document.write_text(new)
        print(f"INTEGRATION NOTES: wrote {len(sections)} sections of {arguments.document} from run {arguments.run}")
        return 0
    changed = differences(old, new, arguments.document)
    if changed:
        print("\n".join(changed[:20]))
        print(f"INTEGRATION NOTES FAIL: {arguments.document} differs from the database of run {arguments.run}; "
              "make integration-notes writes it")
        return 1
    print(f"INTEGRATION NOTES PASS: {len(sections)} sections of {arguments.document} agree with run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
