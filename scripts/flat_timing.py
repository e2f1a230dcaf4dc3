#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

KEYS = ("source", "view", "corner", "clocks", "cells", "ram_derates", "mean_arrival_ps",
        "unannotated_drivers", "partially_unannotated_drivers", "missing_parasitics",
        "setup_wns_ps", "setup_tns_ps", "setup_violations",
        "hold_wns_ps", "hold_tns_ps", "hold_violations", "top_setup_ps", "top_hold_ps")
TEXT_KEYS = ("source", "view", "corner", "clocks", "mode")
SOURCES = {
    "signoff": "the sign-off runs' layouts and extracted parasitics",
    "flow": "the flow's final netlists and extracted parasitics",
    "placed": "placed netlists with placement-estimated parasitics",
}


class Unusable(Exception):
    pass


def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.exists():
        raise Unusable(f"no {path}, the session did not finish")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unusable(f"{path}:{number}: unparsed line {line!r}")
        key, value = fields
        if key in TEXT_KEYS or key == "minutes":
            values[key] = value
            continue
        try:
            values[key] = float(value)
        except ValueError:
            raise Unusable(f"{path}:{number}: {key} is not a number ({value!r})")
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise Unusable(f"{path} lacks {', '.join(missing)}")
    return values


def read_worst(folder, kind, count):
    path = folder / "worst.tsv"
    if not path.exists():
        raise Unusable(f"no {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            raise Unusable(f"{path}:{number}: unparsed line {line!r}")
        if fields[0] == kind:
            rows.append((float(fields[1]), fields[2], fields[3]))
    if not rows:
        raise Unusable(f"{path} has no {kind} paths")
    return rows[:count]


def signoff_figures(path):
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    wanted = {"setup_slack_func_SS_ns": None, "hold_slack_func_FF_ns": None}
    for key in wanted:
        if key not in figures:
            raise Unusable(f"{path} has no figure {key}")
        wanted[key] = 1000.0 * float(figures[key])
    return wanted


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--signoff-report", type=Path)
    arguments = parser.parse_args()

    try:
        runs = {}
        for view in ("flat", "block"):
            for corner in ("SS", "FF"):
                runs[view, corner] = read_summary(arguments.out / f"{view}_{corner}")
        sources = {run["source"] for run in runs.values()}
        if len(sources) != 1:
            raise Unusable(f"the sessions read different inputs ({', '.join(sorted(sources))})")
        source = sources.pop()
        if source not in SOURCES:
            raise Unusable(f"unknown source {source}")
        signoff = signoff_figures(arguments.signoff_report) if arguments.signoff_report else None
        setup_paths = read_worst(arguments.out / "flat_SS", "setup", 10)
        hold_paths = read_worst(arguments.out / "flat_FF", "hold", 10)
    except (Unusable, OSError, ValueError) as error:
        print(f"flat_timing: ERROR {error}")
        return 1

    # INPUT CHECKS
    faults = []
    for (view, corner), run in runs.items():
        if run["missing_parasitics"] or run["partially_unannotated_drivers"]:
            faults.append(f"{view} {corner}: {run['missing_parasitics']:.0f} drivers without parasitics, "
                          f"{run['partially_unannotated_drivers']:.0f} partly annotated")
        if run["corner"] != corner or run["view"] != view:
            faults.append(f"{view}_{corner} holds the {run['view']} session at {run['corner']}")
    if runs["flat", "SS"]["cells"] != runs["flat", "FF"]["cells"]:
        faults.append("the flat sessions read different netlists")
    for corner in ("SS", "FF"):
        if runs["flat", corner]["ram_derates"] != 8:
            faults.append(f"flat {corner}: {runs['flat', corner]['ram_derates']:.0f} RAM derates, expected 8")

    # VERDICT
    flat_ss = runs["flat", "SS"]
    flat_ff = runs["flat", "FF"]
    misses = []
    if flat_ss["setup_wns_ps"] < 0:
        misses.append(f"setup at SS {flat_ss['setup_wns_ps']:+.1f} ps")
    if flat_ff["hold_wns_ps"] < 0:
        misses.append(f"hold at FF {flat_ff['hold_wns_ps']:+.1f} ps")

    def figure(key, corner, view):
        value = runs[view, corner][key]
        return f"{value:.0f}" if key.endswith("violations") else f"{value:+.1f}"

    rows = []
    for label, key, corner in (
            ("Setup WNS at SS (ps)", "setup_wns_ps", "SS"),
            ("Setup TNS at SS (ps)", "setup_tns_ps", "SS"),
            ("Setup endpoints failing at SS", "setup_violations", "SS"),
            ("Hold WNS at FF (ps)", "hold_wns_ps", "FF"),
            ("Hold TNS at FF (ps)", "hold_tns_ps", "FF"),
            ("Hold endpoints failing at FF", "hold_violations", "FF"),
            ("Worst setup at the top's own endpoints, SS (ps)", "top_setup_ps", "SS"),
            ("Worst hold at the top's own endpoints, FF (ps)", "top_hold_ps", "FF"),
            ("Setup WNS at FF (ps)", "setup_wns_ps", "FF"),
            ("Hold WNS at SS (ps)", "hold_wns_ps", "SS")):
        rows.append((label, figure(key, corner, "flat"), figure(key, corner, "block")))
    header = ("Figure", "Flat", "Top with partition views")
    if signoff:
        header += ("Sign-off run of the top",)
        rows = [row + (("%+.1f" % signoff["setup_slack_func_SS_ns"]) if row[0].startswith("Setup WNS at SS")
                       else ("%+.1f" % signoff["hold_slack_func_FF_ns"]) if row[0].startswith("Hold WNS at FF")
                       else "",) for row in rows]

    lines = [f"Flat timing from {SOURCES[source]}, clocks {flat_ss['clocks']}", ""]
    lines += [f"Flat: {flat_ss['cells']:.0f} cells, every partition instance with its own parasitics. "
              f"Mean clock arrival {flat_ss['mean_arrival_ps']:+.1f} ps at SS, {flat_ff['mean_arrival_ps']:+.1f} ps at FF.", ""]
    lines += table(header, rows)
    for title, paths in (("Worst setup paths at SS", setup_paths), ("Worst hold paths at FF", hold_paths)):
        lines += ["", title, ""]
        lines += table(("Slack (ps)", "Startpoint", "Endpoint"),
                       [(f"{slack:+.1f}", start, end) for slack, start, end in paths])
    lines.append("")
    for fault in faults:
        lines.append(f"ERROR {fault}")
    if faults:
        verdict = "FLAT TIMING ERROR: the inputs are incomplete"
    elif misses:
        verdict = "FLAT TIMING FAIL: " + ", ".join(misses)
    else:
        verdict = "FLAT TIMING PASS"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    (arguments.out / "flat_timing.rpt").write_text(text)
    print(text, end="")
    return 0 if verdict == "FLAT TIMING PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
