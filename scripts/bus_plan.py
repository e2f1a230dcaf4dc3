#!/usr/bin/env python3
import argparse
import sys
import textwrap
from pathlib import Path

from doc_tables import Unusable, read_rows, table

GEOMETRY_KEYS = ("bus", "channel", "segment", "from", "to", "stations", "bits", "length_max_um",
                 "length_mean_um", "wires", "layers", "repeaters", "repeaters_per_bit", "logic_cells",
                 "start_pins", "end_pins", "end_kind")
SLACK_KEYS = ("bus", "channel", "segment", "setup_ps", "hold_ps")
CORNERS = ("SS", "FF")
CHECKS = tuple((check, corner) for corner in CORNERS for check in ("setup", "hold"))
BUSES = (
    ("request", "Request bus", "from the front end to each bank"),
    ("return", "Return bus", "from each bank to the front end"),
    ("output", "Output bus", "from the front end to the output stage, one channel a lane"),
)
SOURCES = {
    "signoff": "the sign-off runs' layouts with extracted parasitics",
    "flow": "the flow's final layouts with extracted parasitics",
    "placed": "the placed databases with placement-estimated parasitics and ideal clocks",
}


def read_summary(path):
    if not path.exists():
        raise Unusable(f"no {path}")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    for key in ("source", "clocks", "bus_segments"):
        if key not in values:
            raise Unusable(f"{path} lacks {key}")
    return values


def slack(value, where):
    try:
        return float(value)
    except ValueError:
        raise Unusable(f"{where}: no slack ({value})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("segments", type=Path)
    parser.add_argument("timing", type=Path, help="folder of the flat timing sessions")
    parser.add_argument("report", type=Path)
    parser.add_argument("--document", type=Path)
    parser.add_argument("--run", help="name of the run whose databases were read, for the document")
    arguments = parser.parse_args()

    try:
        geometry = read_rows(arguments.segments, GEOMETRY_KEYS)
        timed = {corner: read_rows(arguments.timing / f"flat_{corner}" / "segments.tsv", SLACK_KEYS)
                 for corner in CORNERS}
        summaries = [read_summary(arguments.timing / f"flat_{corner}" / "summary.tsv") for corner in CORNERS]
        if any(len(geometry) != len(timed[corner]) for corner in CORNERS):
            raise Unusable(f"{len(geometry)} segments in the database, "
                           + ", ".join(f"{len(timed[corner])} timed at {corner}" for corner in CORNERS))
        rows = []
        for index, shape in enumerate(geometry):
            key = tuple(shape[name] for name in ("bus", "channel", "segment"))
            for corner in CORNERS:
                if tuple(timed[corner][index][name] for name in ("bus", "channel", "segment")) != key:
                    raise Unusable(f"the timed segments are not those of the database at {' '.join(key)}")
            if int(shape["stations"]) < 1:
                raise Unusable(f"{shape['bus']} {shape['channel']} has no station")
            where = f"{shape['bus']} {shape['channel']} segment {shape['segment']}"
            slacks = {(check, corner): slack(timed[corner][index][f"{check}_ps"], f"{where} at {corner}")
                      for corner in CORNERS for check in ("setup", "hold")}
            rows.append(dict(shape, slacks=slacks))
        sources = {summary["source"] for summary in summaries}
        if len(sources) != 1 or next(iter(sources)) not in SOURCES:
            raise Unusable(f"the flat sessions read {', '.join(sorted(sources))}")
    except (Unusable, OSError, ValueError) as error:
        print(f"bus_plan: ERROR {error}")
        return 1

    source = sources.pop()
    wires = {row["wires"] for row in rows}
    lengths = "routed wire" if wires == {"routed"} else "half perimeter of each net (not routed)"
    lines = []
    for bus, title, direction in BUSES:
        selected = [row for row in rows if row["bus"] == bus]
        if not selected:
            print(f"bus_plan: ERROR no {bus} segments")
            return 1
        body = []
        for row in selected:
            body.append((row["channel"].capitalize(), f"{row['from']} to {row['to']}", row["bits"],
                         f"{float(row['length_max_um']):.0f} / {float(row['length_mean_um']):.0f}",
                         row["layers"].replace(",", " ") or "not routed", row["repeaters"], row["stations"],
                         *(f"{row['slacks'][key]:+.1f}" for key in CHECKS)))
        lines += [title, "-" * len(title), "", f"The {title.lower()} runs {direction}.", ""]
        lines += table(("Channel", "Segment", "Bits", "Length (um)", "Layers", "Repeaters", "Stations",
                        *(f"{check.capitalize()} {corner} (ps)" for check, corner in CHECKS)), body)

    # EVERY SEGMENT BETWEEN TWO STATIONS
    misses = [f"{row['bus']} {row['channel']} {row['from']} to {row['to']}"
              for row in rows if row["from"].startswith("station") and row["to"].startswith("station")
              and min(row["slacks"].values()) <= 0]
    others = [f"{row['bus']} {row['channel']} {row['from']} to {row['to']}"
              for row in rows if min(row["slacks"].values()) < 0]

    notes = [f"Inputs: {SOURCES[source]}. Lengths are the {lengths}, longest bit and mean over the bits.",
             f"Clocks {summaries[0]['clocks']}. Setup and hold at SS and at FF, worst path through each segment.", ""]
    verdict = "BUS PLAN PASS" if not misses else "BUS PLAN FAIL: " + ", ".join(misses)
    report = "\n".join(notes + lines + [f"Segments with negative slack: {', '.join(others) or 'none'}", verdict]) + "\n"
    arguments.report.write_text(report)
    print(report, end="")

    if arguments.document:
        heading = "Bus plan"
        paragraphs = [
            "Every request, return and output channel passes two bus stations in the top level. The tables "
            "give each segment of each channel: from the sending partition's pins to the first station, "
            "between the stations, and from the last station to the receiving partition's pins or, for the "
            "output lanes, to the output queue. The stations are found from the data flow in the top's "
            "database, and the slack is that of the worst path through the segment in the flat timing of "
            "all levels.",
            f"These tables come from {SOURCES[source]}"
            + (f" of run {arguments.run}" if arguments.run else "")
            + f". Lengths are the {lengths}, given as the longest bit "
            "and the mean over the bits. Repeaters are the buffers and inverters of the segment over all its "
            "bits. They include the inverter behind each station flop, because the scan flops have only an "
            "inverted output. Setup and hold slack are given at SS and at FF, with the top's functional "
            "constraints, the 5% derates and 10% on the RAMs.",
            "Every segment between two stations must have positive slack at both corners.",
        ]
        document = [heading, "=" * len(heading), "",
                    ".. Generated by scripts/bus_plan.py (make bus-plan). Do not edit by hand.", ""]
        for paragraph in paragraphs:
            document += textwrap.wrap(paragraph, 78) + [""]
        document += lines
        arguments.document.write_text("\n".join(document).rstrip() + "\n")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
