#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# PARTITION
# Two chains behind the cells that the clock tree and the repairs put in: a
# cloned ICGx3 and an ICGx1 with its enable tied low, a BUFx3 leaf driver, hold
# cells and an inverter on the links, and buffers at both ends.
PARTITION = r"""module scan_part (clk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 wire clknet_0;
 wire gclk_a;
 wire gclk_b;
 wire clknet_group_0;
 wire enable_low;
 wire si_0;
 wire q_0;
 wire hold_net_0;
 wire q_1;
 wire q_2;
 wire q_2_n;
 wire q_3;
 wire q_4;
 wire hold_net_1;
 wire q_5;

 BUFx12_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clknet_0));
 ICGx3_ASAP7_75t_L \u_queue.u_gate.u_icg  (.CLK(clknet_0), .ENA(data_in), .SE(scan_en), .GCLK(gclk_a));
 TIELOx1_ASAP7_75t_L tie_enable (.L(enable_low));
 ICGx1_ASAP7_75t_SL \u_spare.u_gate.u_icg_1  (.CLK(clknet_0), .ENA(enable_low), .SE(scan_en), .GCLK(gclk_b));
 BUFx3_ASAP7_75t_L clkbuf_group_0 (.A(clknet_0), .Y(clknet_group_0));

 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]), .Y(si_0));
 SDFHx1_ASAP7_75t_L \u_queue.entry[0]$_DFFE_PP_  (.CLK(gclk_a), .D(data_in), .SE(scan_en), .SI(si_0), .QN(q_0));
 HB1xp67_ASAP7_75t_L hold1 (.A(q_0), .Y(hold_net_0));
 SDFHx2_ASAP7_75t_L \u_queue.entry[1]$_DFFE_PP_  (.CLK(gclk_a), .D(data_in), .SE(scan_en), .SI(hold_net_0), .QN(q_1));
 SDFHx3_ASAP7_75t_SL \state_reg[0]$_DFF_P_  (.CLK(clknet_group_0), .D(q_0), .SE(scan_en), .SI(q_1), .QN(q_2));
 INVx1_ASAP7_75t_L inv_link_0 (.A(q_2), .Y(q_2_n));
 SDFHx1_ASAP7_75t_L \u_spare.entry[0]$_DFFE_PP_  (.CLK(gclk_b), .D(data_in), .SE(scan_en), .SI(q_2_n), .QN(q_3));
 BUFx2_ASAP7_75t_L output0 (.A(q_3), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \state_reg[1]$_DFF_P_  (.CLK(clknet_group_0), .D(q_3), .SE(scan_en), .SI(scan_in[1]), .QN(q_4));
 HB4xp67_ASAP7_75t_L hold2 (.A(q_4), .Y(hold_net_1));
 SDFHx1_ASAP7_75t_L \u_spare.entry[1]$_DFFE_PP_  (.CLK(gclk_b), .D(data_in), .SE(scan_en), .SI(hold_net_1), .QN(q_5));
 SDFHx1_ASAP7_75t_L \u_queue.entry[2]$_DFFE_PP_  (.CLK(gclk_a), .D(q_5), .SE(scan_en), .SI(q_5), .QN(scan_out[1]));

 NAND2xp5_ASAP7_75t_L data_gate (.A(q_3), .B(scan_out[1]), .Y(data_out));
endmodule
"""

PARTITION_REPORT = r"""chain 0 scan_in[0] scan_out[0] partitions 0 flops 4 inversions 5 inverted
  flop u_queue.entry\[0\]$_DFFE_PP_
  flop u_queue.entry\[1\]$_DFFE_PP_
  flop state_reg\[0\]$_DFF_P_
  inverter inv_link_0
  flop u_spare.entry\[0\]$_DFFE_PP_
chain 1 scan_in[1] scan_out[1] partitions 0 flops 3 inversions 3 inverted
  flop state_reg\[1\]$_DFF_P_
  flop u_spare.entry\[1\]$_DFFE_PP_
  flop u_queue.entry\[2\]$_DFFE_PP_
"""

# TOP
# Both chains pass through two copies of the partition and end on the top's
# own flops, as in the unit.
TOP = r"""module scan_top (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 wire clknet_top;
 wire gclk_top;
 wire a_out_0;
 wire a_out_1;
 wire b_in_1;
 wire b_out_0;
 wire b_out_1;
 wire a_data;
 wire t_0;

 BUFx4_ASAP7_75t_L clkbuf_top (.A(clk), .Y(clknet_top));
 ICGx3_ASAP7_75t_L \u_output.u_gate.u_icg  (.CLK(clknet_top), .ENA(rst_n), .SE(scan_en), .GCLK(gclk_top));

 scan_part u_a (.clk(clknet_top), .scan_en(scan_en), .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({a_out_1, a_out_0}), .data_in(data_in), .data_out(a_data));
 BUFx2_ASAP7_75t_L join1 (.A(a_out_1), .Y(b_in_1));
 scan_part u_b (.clk(clknet_top), .scan_en(scan_en), .scan_in({b_in_1, a_out_0}),
    .scan_out({b_out_1, b_out_0}), .data_in(a_data), .data_out(data_out));

 SDFHx1_ASAP7_75t_L \u_output.valid[0]$_DFF_P_  (.CLK(gclk_top), .D(a_data), .SE(scan_en), .SI(b_out_0), .QN(t_0));
 SDFHx1_ASAP7_75t_L \u_output.valid[1]$_DFF_P_  (.CLK(clknet_top), .D(a_data), .SE(scan_en), .SI(t_0), .QN(scan_out[0]));
 SDFHx2_ASAP7_75t_L \u_output.valid[2]$_DFF_P_  (.CLK(gclk_top), .D(a_data), .SE(scan_en), .SI(b_out_1), .QN(scan_out[1]));
endmodule
"""

TOP_REPORT = r"""chain 0 scan_in[0] scan_out[0] partitions 2 flops 2 inversions 2 true
  partition u_a scan_in[0] scan_out[0]
  partition u_b scan_in[0] scan_out[0]
  flop u_output.valid\[0\]$_DFF_P_
  flop u_output.valid\[1\]$_DFF_P_
chain 1 scan_in[1] scan_out[1] partitions 2 flops 1 inversions 1 inverted
  partition u_a scan_in[1] scan_out[1]
  partition u_b scan_in[1] scan_out[1]
  flop u_output.valid\[2\]$_DFF_P_
"""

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
