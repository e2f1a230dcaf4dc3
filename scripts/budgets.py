#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from doc_tables import Unusable, begin_line, paragraph, read_rows, replace_sections, table

GENERATOR = "scripts/budgets.py (make budgets)"
CORNERS = ("SS", "FF")
PARTITIONS = (("bishamon_bank", "Bank", "u_bank"), ("bishamon_frontend", "Front end", "u_frontend"))
OWN_KEYS = ("port", "direction", "bits", "budget_max_ps", "budget_min_ps", "setup_ps", "hold_ps")
FLAT_KEYS = ("instance", "port", "direction", "setup_ps", "hold_ps")


def slack_rows(path, keys):
    rows = read_rows(path, keys)
    for number, row in enumerate(rows, 2):
        for key in ("setup_ps", "hold_ps"):
            if row[key] != "untimed":
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise Unusable(f"{path}:{number}: {key} is {row[key]!r}")
    return rows


def shown(value, instance=None):
    if value == "untimed":
        return "untimed"
    return f"{value:+.1f}" + (f" ({instance})" if instance else "")


def budget(value):
    try:
        return "/".join(f"{float(part):g}" for part in value.split("/"))
    except ValueError:
        raise Unusable(f"a budget of {value!r}")


def worst(rows, key):
    timed = [row for row in rows if row[key] != "untimed"]
    if not timed:
        return "untimed", None
    row = min(timed, key=lambda row: row[key])
    return row[key], row["instance"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("own", type=Path, help="folder of scripts/port_slack.tcl's tables, LEVEL_CORNER.tsv")
    parser.add_argument("flat", type=Path, help="folder of the flat timing sessions")
    parser.add_argument("--run", required=True, help="names of the runs whose databases were read")
    parser.add_argument("--document", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        flat = {corner: slack_rows(arguments.flat / f"flat_{corner}" / "ports.tsv", FLAT_KEYS) for corner in CORNERS}
        lines = paragraph(
            f"From the final databases of run {arguments.run}, with the top's functional constraints for flat "
            "timing and each partition's own for its own timing. Slack is in ps, the worst over a port's bits, "
            "and for the banks the worst of the four instances, which is named. A budget is the delay outside "
            "the port that the partition's constraints set, maximum and minimum.")
        misses = []
        for level, title, prefix in PARTITIONS:
            for corner in CORNERS:
                own = slack_rows(arguments.own / f"{level}_{corner}.tsv", OWN_KEYS)
                body = []
                for port in own:
                    instances = [row for row in flat[corner]
                                 if row["instance"].startswith(prefix) and row["port"] == port["port"]]
                    if not instances:
                        raise Unusable(f"no flat slack for {level} port {port['port']} at {corner}")
                    flat_setup, setup_at = worst(instances, "setup_ps")
                    flat_hold, hold_at = worst(instances, "hold_ps")
                    several = len(instances) > 1
                    body.append((f"``{port['port']}``", "in" if port["direction"] == "input" else "out",
                                 " / ".join(budget(port[key]) for key in ("budget_max_ps", "budget_min_ps")),
                                 shown(port["setup_ps"]), shown(port["hold_ps"]),
                                 shown(flat_setup, setup_at if several else None),
                                 shown(flat_hold, hold_at if several else None)))
                    for value in (port["setup_ps"], port["hold_ps"], flat_setup, flat_hold):
                        if value != "untimed" and value < 0:
                            misses.append(f"{level} {port['port']} at {corner}")
                lines += paragraph(f"{title} at {corner}:")
                lines += table(("Port", "Dir", "Budget", "Own setup", "Own hold", "Flat setup", "Flat hold"), body)
        if not arguments.document.exists():
            raise Unusable(f"no {arguments.document}")
        text = replace_sections(arguments.document.read_text(),
                                {"port-slack": (begin_line("port-slack", GENERATOR, f"run {arguments.run}"), lines)})
    except (Unusable, OSError) as error:
        print(f"BUDGETS ERROR: {error}")
        return 1
    arguments.document.write_text(text)
    misses = sorted(set(misses))
    print(f"BUDGETS: wrote the port slack of {arguments.document} from run {arguments.run}; "
          f"negative slack at {', '.join(misses) if misses else 'no port'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
