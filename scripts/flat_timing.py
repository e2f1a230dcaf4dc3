#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

KEYS = ("source", "view", "corner", "mode", "clocks", "cells", "ram_derates", "mean_arrival_ps",
        "unannotated_drivers", "partially_unannotated_drivers", "missing_parasitics",
        "setup_wns_ps", "setup_tns_ps", "setup_violations",
        "hold_wns_ps", "hold_tns_ps", "hold_violations", "top_setup_ps", "top_hold_ps")
TEXT_KEYS = ("source", "view", "corner", "clocks", "mode")
SOURCES = {
    "signoff": "the sign-off runs' layouts and extracted parasitics",
    "flow": "the flow's final netlists and extracted parasitics",
    "placed": "placed netlists with placement-estimated parasitics",
}


# The sessions read: both views in the functional mode, the flat design in
# scan shift. Each is the folder that scripts/flat_timing.tcl writes.
SESSIONS = (("flat", "func", "SS"), ("flat", "func", "FF"), ("block", "func", "SS"), ("block", "func", "FF"),
            ("flat", "shift", "SS"), ("flat", "shift", "FF"))
# The verdict: setup and hold of the flat design at both corners in both
# modes. A negative worst slack of any of the eight is a miss.
JUDGED = tuple((mode, corner, kind) for mode in ("func", "shift") for corner in ("SS", "FF")
               for kind in ("setup", "hold"))
MODE_NAMES = {"func": "functional", "shift": "shift"}


def folder_name(view, mode, corner):
    return f"{view}_{'' if mode == 'func' else mode + '_'}{corner}"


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
        for view, mode, corner in SESSIONS:
            runs[view, mode, corner] = read_summary(arguments.out / folder_name(view, mode, corner))
        sources = {run["source"] for run in runs.values()}
        if len(sources) != 1:
            raise Unusable(f"the sessions read different inputs ({', '.join(sorted(sources))})")
        source = sources.pop()
        if source not in SOURCES:
            raise Unusable(f"unknown source {source}")
        signoff = signoff_figures(arguments.signoff_report) if arguments.signoff_report else None
        worst = {}
        for mode, corner, kind in JUDGED:
            count = 10 if (mode, corner, kind) in (("func", "SS", "setup"), ("func", "FF", "hold")) else 5
            worst[mode, corner, kind] = read_worst(arguments.out / folder_name("flat", mode, corner), kind, count)
    except (Unusable, OSError, ValueError) as error:
        print(f"flat_timing: ERROR {error}")
        return 1

    # INPUT CHECKS
    faults = []
    for (view, mode, corner), run in runs.items():
        name = folder_name(view, mode, corner)
        if run["missing_parasitics"] or run["partially_unannotated_drivers"]:
            faults.append(f"{name}: {run['missing_parasitics']:.0f} drivers without parasitics, "
                          f"{run['partially_unannotated_drivers']:.0f} partly annotated")
        if (run["view"], run["mode"], run["corner"]) != (view, mode, corner):
            faults.append(f"{name} holds the {run['view']} session in {run['mode']} at {run['corner']}")
        if view == "flat" and run["ram_derates"] != 8:
            faults.append(f"{name}: {run['ram_derates']:.0f} RAM derates, expected 8")
    if len({run["cells"] for (view, _, _), run in runs.items() if view == "flat"}) != 1:
        faults.append("the flat sessions read different netlists")

    # VERDICT
    misses = []
    for mode, corner, kind in JUDGED:
        value = runs["flat", mode, corner][f"{kind}_wns_ps"]
        if value < 0:
            prefix = "" if mode == "func" else "shift "
            misses.append(f"{prefix}{kind} at {corner} {value:+.1f} ps")

    def figure(key, mode, corner, view):
        value = runs[view, mode, corner][key]
        return f"{value:.0f}" if key.endswith("violations") else f"{value:+.1f}"

    def signoff_cell(label):
        if label == "Setup WNS at SS (ps)":
            return "%+.1f" % signoff["setup_slack_func_SS_ns"]
        if label == "Hold WNS at FF (ps)":
            return "%+.1f" % signoff["hold_slack_func_FF_ns"]
        return ""

    figure_rows = []
    for corner in ("SS", "FF"):
        for kind in ("setup", "hold"):
            title = kind.capitalize()
            figure_rows += [(f"{title} WNS at {corner} (ps)", f"{kind}_wns_ps", corner),
                            (f"{title} TNS at {corner} (ps)", f"{kind}_tns_ps", corner),
                            (f"{title} endpoints failing at {corner}", f"{kind}_violations", corner)]
    top_rows = [("Worst setup at the top's own endpoints, SS (ps)", "top_setup_ps", "SS"),
                ("Worst hold at the top's own endpoints, FF (ps)", "top_hold_ps", "FF")]

    rows = [(label, figure(key, "func", corner, "flat"), figure(key, "func", corner, "block"))
            for label, key, corner in figure_rows + top_rows]
    header = ("Functional mode", "Flat", "Top with partition views")
    if signoff:
        header += ("Sign-off run of the top",)
        rows = [row + (signoff_cell(row[0]),) for row in rows]
    shift_rows = [(label, figure(key, "shift", corner, "flat")) for label, key, corner in figure_rows]

    flat_ss = runs["flat", "func", "SS"]
    flat_ff = runs["flat", "func", "FF"]
    lines = [f"Flat timing from {SOURCES[source]}, clocks {flat_ss['clocks']}", ""]
    lines += [f"Flat: {flat_ss['cells']:.0f} cells, every partition instance with its own parasitics. "
              f"Mean clock arrival {flat_ss['mean_arrival_ps']:+.1f} ps at SS, {flat_ff['mean_arrival_ps']:+.1f} ps at FF.",
              "Judged: the worst setup and hold slack of the flat design at SS and at FF, in the functional mode "
              "and in scan shift (eight figures). The top with partition views is printed beside, not judged.", ""]
    lines += table(header, rows)
    lines += [""]
    lines += table(("Scan shift", "Flat"), shift_rows)
    for mode, corner, kind in JUDGED:
        lines += ["", f"Worst {kind} paths at {corner}, {MODE_NAMES[mode]} mode", ""]
        lines += table(("Slack (ps)", "Startpoint", "Endpoint"),
                       [(f"{slack:+.1f}", start, end) for slack, start, end in worst[mode, corner, kind]])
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
