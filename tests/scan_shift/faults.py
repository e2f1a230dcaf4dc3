#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# CASE NETLISTS
# The partition has two chains behind the cells that the clock tree and the
# repairs put in: a cloned ICGx3 and an ICGx1 with its enable tied low, a BUFx3
# leaf driver, hold cells and an inverter on the links, and buffers at both
# ends. In the top, both chains pass through two copies of the partition and
# end on the top's own flops, as in the unit. Each netlist has its chain report
# beside it.
CASES_DIR = ROOT / "tests/cases/scan_shift"
PARTITION = (CASES_DIR / "scan_part.v").read_text()
PARTITION_REPORT = (CASES_DIR / "scan_part.chains.txt").read_text()
TOP = (CASES_DIR / "scan_top.v").read_text()
TOP_REPORT = (CASES_DIR / "scan_top.chains.txt").read_text()

# The chain tracer of the flow runs on the partition netlist alone.
TRACER = """source flow/lib/platform.tcl
platform_read_lef
read_verilog $::env(SCAN_NETLIST)
link_design scan_part
set scan_chains 2
source flow/scan/chains_report.tcl
"""


def edit(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"faults: {old!r} stands {text.count(old)} times in the netlist or report")
    return text.replace(old, new)


def move_flop(report):
    report = edit(report, "flops 4 inversions 5 inverted", "flops 5 inversions 6 true")
    report = edit(report, "flops 3 inversions 3 inverted\n  flop state_reg\\[1\\]$_DFF_P_\n",
                  "flops 2 inversions 2 true\n")
    return edit(report, "  flop u_spare.entry\\[0\\]$_DFFE_PP_\n",
                "  flop u_spare.entry\\[0\\]$_DFFE_PP_\n  flop state_reg\\[1\\]$_DFF_P_\n")


def drop_flop(report):
    report = edit(report, "flops 3 inversions 3 inverted", "flops 2 inversions 2 true")
    return edit(report, "  flop u_spare.entry\\[1\\]$_DFFE_PP_\n", "")


def trade_flops(netlist):
    netlist = edit(netlist, ".SI(hold_net_0), .QN(q_1)", ".SI(q_2), .QN(q_1)")
    netlist = edit(netlist, ".SI(q_1), .QN(q_2)", ".SI(hold_net_0), .QN(q_2)")
    return edit(netlist, "inv_link_0 (.A(q_2)", "inv_link_0 (.A(q_1)")


def swap_link(netlist):
    netlist = edit(netlist, ".SI(hold_net_0), .QN(q_1)", ".SI(q_1), .QN(q_1)")
    return edit(netlist, ".SI(q_1), .QN(q_2)", ".SI(hold_net_0), .QN(q_2)")


def add_inverter(netlist):
    return edit(netlist, "BUFx2_ASAP7_75t_L output0", "INVx1_ASAP7_75t_L output0")


def cut_link(netlist):
    return edit(netlist, "hold1 (.A(q_0)", "hold1 (.A(enable_low)")


def cross_chains(netlist):
    netlist = edit(netlist, "join1 (.A(a_out_1)", "join1 (.A(a_out_0)")
    return edit(netlist, ".scan_in({b_in_1, a_out_0})", ".scan_in({b_in_1, a_out_1})")


# CASES
# Each case names its level, what it changes and what the run must print. A
# fault must fail for the reason given, not for any other.
CASES = [
    ("intact", "scan_part", None, None, True, r"SCAN_SHIFT PASS scan_part: 2 of 2 chains, 7 flops"),
    ("report_length", "scan_part", None, move_flop, False,
     r"chain 0: 5 flops.*FAIL\n(  .*\n)*  scan_out\[0\] fits 4 flops, inverted"),
    ("report_missing_flop", "scan_part", None, drop_flop, False,
     r"SCAN_SHIFT FAIL: the chains hold 6 flops and the netlists 7"),
    ("traded_flops", "scan_part", trade_flops, None, False,
     r"chain 0: 4 flops, 0 partitions, inverted, scan_out (\d+)/\1 bits, .*FAIL\n"
     r"  first flop in error is number 1 from scan_in"),
    ("swapped_link", "scan_part", swap_link, None, False, r"chain 0: 4 flops.*FAIL\n(  .*\n)*  scan_out\[0\] fits 3 flops"),
    ("added_inverter", "scan_part", add_inverter, None, False,
     r"chain 0: 4 flops.*FAIL\n(  .*\n)*  scan_out\[0\] fits 4 flops, true"),
    ("cut_link", "scan_part", cut_link, None, False, r"chain 0: 4 flops.*FAIL\n(  .*\n)*  scan_out\[0\] fits (2 flops|no chain)"),
    ("missing_report", "scan_part", None, "remove", False, r"SCAN_SHIFT FAIL scan_part: no \S+\.chains\.txt"),
    ("top_intact", "scan_top", None, None, True, r"SCAN_SHIFT PASS scan_top: 2 of 2 chains, 17 flops"),
    ("top_crossed_chains", "scan_top", cross_chains, None, False,
     r"chain 0: 10 flops, 2 partitions.*FAIL\n(  .*\n)*  scan_out\[0\] fits no chain length"),
]


def write_design(folder, netlist, report, report_edit):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "design.v").write_text(netlist)
    report_path = folder / "design.chains.txt"
    if report_edit == "remove":
        report_path.unlink(missing_ok=True)
    else:
        report_path.write_text(report_edit(report) if report_edit else report)
    return folder / "design.v"


def run_case(out, name, level, netlist_edit, report_edit):
    folder = out / name
    partition = write_design(folder / "scan_part", netlist_edit(PARTITION) if netlist_edit and level == "scan_part"
                             else PARTITION, PARTITION_REPORT, report_edit if level == "scan_part" else None)
    command = [str(ROOT / "tests/scan_shift/run.sh"), str(folder / "run"), level]
    if level == "scan_part":
        command.append(str(partition))
    else:
        top = write_design(folder / "scan_top", netlist_edit(TOP) if netlist_edit else TOP, TOP_REPORT, report_edit)
        command += [str(top), "scan_part", str(partition)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "run.txt").write_text(result.stdout)
    return result.returncode, result.stdout


def check_tracer(out):
    folder = out / "report_tracer"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "design.v").write_text(PARTITION)
    (folder / "tracer.tcl").write_text(TRACER)
    environment = dict(os.environ, SCAN_NETLIST=str(folder / "design.v"), SCAN_REPORT=str(folder / "traced.txt"))
    environment.pop("SCAN_DB", None)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(folder / "tracer.tcl")],
                            cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=300)
    (folder / "tracer.log").write_text(result.stdout)
    traced = folder / "traced.txt"
    if result.returncode != 0 or not traced.is_file():
        return False, f"the tracer exited with {result.returncode}, see {folder / 'tracer.log'}"
    if traced.read_text() != PARTITION_REPORT:
        return False, f"the tracer's report {traced} differs from the written one"
    return True, "the tracer's report equals the written one"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", action="append", default=[], help="run only this case")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    if not arguments.only or "report_tracer" in arguments.only:
        good, note = check_tracer(out)
        print(f"{'PASS' if good else 'FAIL'} report_tracer: {note}")
        passed += good
        failed += not good

    for name, level, netlist_edit, report_edit, should_pass, expected in CASES:
        if arguments.only and name not in arguments.only:
            continue
        status, output = run_case(out, name, level, netlist_edit, report_edit)
        outcome = "passed" if status == 0 and "SCAN_SHIFT PASS" in output else "failed"
        good = (outcome == "passed") == should_pass and re.search(expected, output) is not None
        verdict = f"{'PASS' if good else 'FAIL'} {name}: the run {outcome}"
        if not good:
            verdict += f", expected /{expected}/, see {out / name / 'run.txt'}"
        print(verdict)
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
