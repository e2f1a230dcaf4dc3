# Bishamon-TJU

Bishamon-TJU is the multi-version temporal hash-join unit of an HTAP database
accelerator. It holds one radix partition of a build table on chip as 128-bit
versioned slots (key, begin and end commit timestamps, row pointer), applies
inserts in arrival order, and answers probes with the newest version of a key
that is visible at the probe's snapshot. Four 128-bit operation lanes come in
from the partitioner and four 64-bit result lanes leave toward the aggregation
unit. The design is built in ASAP7 at 1.067 GHz (937 ps) as a top with bus
stations, one front-end partition and four placements of one bank partition,
with 20 SRAM macros.

The design is not signed off. The full-size RTL passes its testbench at
every level with full line and branch coverage, and is frozen apart from one
listed change. The latest run, top-l4r4, began in an empty build folder on
a fresh clone ("Whole sign-off run from a clean checkout", run top-l4r4):
both partitions were rebuilt from synthesis as the recorded route-8 and
route-4 and are SIGNOFF PASS, in `make signoff` and in `signoff run
--release`. The top was rebuilt from its floorplan in `make -j3
SIGNOFF_CORES=5 signoff` at commit af3404b (the pending list brought to
117d360 before the top's sign-off), with the top's ECO in two
rounds that put a repeater halfway on every long slew hop and with 20 ps
more hold uncertainty on paths out of the partitions in the repair stages
(design review B8). Its sign-off passes every check of the layout: slew at
every corner (worst 0.284 ns at SS; top-l4r3 missed on 3 pins up to
0.381 ns), setup +19.5 ps at SS, hold +6.2 ps at FF, routing with 0 router
markers, LVS, static drop (VDD 1.55%, VSS 1.19%), clocks, equivalence, gate
simulation and mutants. Flat timing across the levels passes (setup
+13.1 ps at SS, hold +11.5 ps at SS and +5.9 ps at FF), every bus-plan
segment is positive at both corners, and the own checks, the scan shift and
the reset simulation pass. The top's verdict in that run was SIGNOFF FAIL on
two committed copies of the run's own outputs, the hand-off Liberty and the
recorded cell area, with the M4.W.3 tool row open; both were renewed from the
run and pass in `--only` runs, so the top stands OPEN on the tool row alone,
but not from one whole run, and `signoff run --release` was not run on the
top. The run's make was started twice (the first stopped at the top's tree
stage on the resizer's cap and, unnoticed, went on to rebuild the top beside
the second; the record gives the details). Every open item is listed in
signoff/pending with its cause and what was tried.

![Routed top level (top-l4r4): the front end and banks 0 to 2 along the long leg, bank 3 and the output stage above bank 2](runs/pictures/bishamon_6_final.png)

![Routed bank partition (route-8): four RAMs along the north edge, logic in the two pin channels and the strip below](runs/pictures/bishamon_bank_6_final.png)

## RTL freeze

The RTL is frozen at commit 4174bc9 ("Bishamon-TJU plan", RTL freeze). A later
RTL change needs a reason from a report, a review finding or a failing test,
and is listed there with it. One has been made, in commit b9446d1: a stronger
reset gate for the bank's protocol assertions, since a gate simulation of the
top from one random start stopped on the old gate before the real reset had
reached the bank. It adds no function (the bank's synthesis gives 24,999
cells against 24,994). It waited for a bank flow that holds setup through
the detailed route on a changed netlist, which route-8 is ("Bank routing").

## Targets and measured results

The RTL of these figures is that of the freeze commit 4174bc9 with the bank's reset-gate change (b9446d1). Sign-off
figures are from the `make signoff` of run top-l4r4 (the bank's route-8 and
the front end's route-4, both rebuilt from an empty build folder, and the
top's top-l4r4) where the row names it, and otherwise from the earlier runs
that the row names. Each row names the
run or record that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Probe throughput, keys spread over the banks | 4 per cycle (at least 3.99) | 4.00 | bench `+test=workload` |
| Probe latency, every bank | at most 20 cycles | 19 | bench `+test=latency` |
| Insert interval, one bucket | at most 2.0 cycles | 2.0 | bench `+test=insert_interval` |
| Probe throughput, uniform random keys | aim 3.0, not a goal | 3.24 | bench `+test=random` |
| Bank cells (synthesis) | about 24,000 | 24,999 (`FORWARD_DEPTH` 6) | `make synth-bishamon_bank` |
| Front-end cells (synthesis) | about 18,000 | 29,320 | `make synth-bishamon_frontend` |
| Top cells (synthesis) | about 9,000 | 9,912 | `make synth-bishamon` |
| Setup at SS, routed and extracted, top (partition views) | no negative slack | +19.5 ps (top-l4r3: +15.6 ps) | sign-off slack, top-l4r4 |
| Starting utilization, bank / front end | 52% / 55% | 50.7% / 55.0% at global placement | `make check-targets-LEVEL` |
| Channels between partitions | at most 12 um | 10.8 to 11.7 um | "Own checks on placed data"; top-l4 |
| Long leg aspect | about 3.5:1 | 3.64:1 (own check, held to 3.5:1 +- 0.2) | "Top-level placement", top-l4 |
| Setup at SS, routed and extracted, bank | no negative slack | +14.1 ps (+16.4 ps before the ECO's re-route of three marker nets, no threshold polish) | sign-off slack, route-8 |
| Setup at SS, routed and extracted, front end | no negative slack | +3.7 ps | sign-off slack, route-4 |
| Hold, routed, bank / front end / top | no negative slack | +5.9 ps / +6.0 ps / +6.2 ps | sign-off slack, route-8 / route-4 / top-l4r4 |
| Register clock skew at SS, partitions | about 30 ps aim | 51 ps bank, 60 ps front end (missed) | `6_final` register latency, route-8 / route-3 (route-4 keeps route-3's tree) |
| Clock-pin slew at TT | at most 60 ps | met in both partitions | sign-off clocks |
| Slew, bank / top | at most 0.32 ns | bank met (worst 0.255 ns) / top met (worst 0.284 ns at SS; top-l4r3: 3 pins up to 0.381 ns) | sign-off electrical, route-8 / top-l4r4 |
| IR drop inside the partitions | 1% of the 3% share | front end passes; bank VDD 0.881%, VSS 0.825% | sign-off ir, route-8 |
| IR drop at the top | 2% of the 3% share | VDD 1.55%, VSS 1.19% | sign-off ir, top-l4r4 |
| Global route, partitions / top | no overflow | 0 / 0 | "Bank routing", route-8; "Top-level placement", top-l4r2 |
| Bus crossings past `u_bank0` and `u_bank1` | at most 70% of derated tracks | band 27% / 30%, north channel 59% / 48%, south channel 54% / 24% (global route) | top-l4 crossing report |
| DRC, LVS (metal trace), both partitions | clean | clean | sign-off drc, lvs, routing |
| DRC, LVS, routing, top | clean | LVS and routing clean, 0 router markers; M4.W.3 (15,767) on the partitions' RAM supply straps (tool row, tried again) | sign-off, top-l4r4 |
| Clock-pin slew, top | at most 60 ps | 51.4 ps at TT | sign-off clocks, top-l4r4 |
| SLVT share | at most 25% of cells | unit 2.6% (bank 3.0%, front end 2.5%, top 1.0%) | own checks, top-l4r4 |
| Utilization after routing, bank / front end | (starting figure only) | 55.6% / 60.7% | own checks, top-l4r4 |
| Flat timing at SS / FF, all levels | no negative slack | setup +13.1 ps at SS, hold +11.5 ps at SS and +5.9 ps at FF (pass; top-l4r3's hold at SS -2.2 ps on bank 1's return hop is closed) | own checks, top-l4r4 |
| Bus-plan table, every station segment | positive slack at both corners | every segment positive at SS and FF (least hold +11.5 ps at SS, +6.4 ps at FF) | own checks, top-l4r4 |
| Scan shift through every chain of the assembled top | every bit | 8 of 8 chains, 44,687 flops (and each partition's 8 chains) | `make scan-shift` in `make signoff`, top-l4r4 |
| Top level: detailed route, GDS, sign-off | sign-off | GDS; SIGNOFF FAIL in `make signoff` on the committed hand-off Liberty and recorded cell area of top-l4r3, OPEN on the M4.W.3 tool row; with both renewed from the run, OPEN on the tool row alone (`--only` runs, not one whole run) | clean sign-off record, top-l4r4 |
| Hand-over: GDS, abstract, pin orders, budgets, bus plan | pass from a clean build | built by `make signoff` of top-l4r4: abstract read back and placed (pass); the committed Liberty renewed from the run (rebuilt then passes), the abstract unchanged; integration notes, budgets and bus plan written from top-l4r4 after the run (its notes check failed on the notes of top-l4r3) | `make handoff`, top-l4r4 |

## Layout

The outline is an L around the partitioner: the front end and three banks
along the long leg on the south edge, the fourth bank and the output port
stage up the short leg above the third. The plan, floorplan and power grid
are derived in doc/.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's tests, the testbench through `signoff run
--only lock,design,bench,coverage,mutants` at each level, the traced
comparison with the reference model, the four-state reset simulation, the
bad-input tests of the project's own scan-shift, flat-timing, bus-plan,
hand-off, target and drc-window scripts, the bank's flow through global placement with the floorplan
and scan target check, and `signoff run --early` at every level. These run
in three streams side by side that share `CI_CORES` (8 in CI): the top's
function run, the partitions' function runs, and the other checks. Timed
one at a time at their shares of eight cores, the streams take 6.5 to 6.8
minutes. A whole `.ci/run` from a clean clone with an empty HOME took
6.8 minutes (406 s, tool install included) beside a detailed route of the
top at 6 threads. On three cores the whole run
took 16 minutes, against 28 minutes for the former order of one part after
another ("CI timing"). Test inputs that the project writes stand in
tests/cases/.

`make -j3 signoff` rebuilds every level to GDS, runs `signoff run` on each
(partitions first) and then the project's own checks: flat timing across the
levels at SS and FF, the bus-plan table, utilization, channels, SLVT share and
clock-pin slew (`make own-checks`), the scan shift through every chain of each
partition and of the assembled top (`make scan-shift`), the four-state
reset simulation and the hand-off views. The place and route stages run at 6
threads for the partitions and the top (`PNR_THREADS`, `TOP_THREADS`);
`THREADS` sets the other tools and `SIGNOFF_CORES` the sign-off runs. The
latest whole run (top-l4r2) took 2 h 8 min for the partitions from a clean
clone and 3 h 23 min more for the top to GDS, its sign-off, the own checks,
the scan shift, the reset simulation and the hand-off: both partitions byte
for byte as route-8 and route-3 and SIGNOFF PASS, the top to GDS with the
verdict and misses given above, the scan shift (8 of 8 chains at every
level) and the reset simulation passing, flat timing failing as listed
("Whole sign-off run from a clean checkout"). The run top-l4r3 (`make
-j3 THREADS=4 SIGNOFF_CORES=5 signoff` in a kept build folder, where only
the front end's new stage and the top were out of date) took 3 h 44 min
after the top's clock tree and global route (10 min, in a make of their
own after the first attempt stopped): the partitions' sign-off runs beside
the top's detailed route (70 min there), the top's ECO (47 min), its
sign-off (about 70 min at five cores), then the own checks, the scan
shift, the reset simulation and the hand-off. In run top-l4r4 the partitions
took 2 h 8 min from a clean clone (synthesis to GDS, side by side at 6
threads) and the top 3 h 10 min from its tree stage to the end of its
sign-off, beside a second copy of its own chain (clean sign-off record):
detailed route 50 min, the ECO's two rounds 39 and 38 min, the sign-off 45
min at five cores. After its verdicts, `make signoff` builds no layout, so a
level whose flow stopped fails the later parts instead of being built again
by them. The front end's input branch stage
(`5_5_branches`, after the threshold polish) takes 20 min at 6 threads.
`make handoff` writes the hand-off views into `build/handoff/` from the
final databases of every level: the GDS that the top's sign-off reads, the
L-shaped LEF abstract with VDD and VSS pins at the bumps, Liberty at SS, TT
and FF, the netlists and SPEF of every level and the SDC of each mode. It
reads the abstract back and places it in an empty die, fails where the
generated sections of the integration notes differ from the database
(`make integration-notes` writes them), and writes the bus-plan table and
the port slack of the budgets note from flat timing of the final layouts.
It is the last part of `make signoff`. `TOP_RUN`, `BANK_RUN` and
`FRONTEND_RUN` name the runs in the documents. On top-route-6 it took
11 min at two threads ("Hand-off views").

`make model` runs the Murphi models (outside CI).
`make drc-windows-LEVEL DRC_SEEDS="1 2 3"` runs a partition's drc once for
each seed and reports which windows that hold a RAM or register-file pin
edge were checked. On the front end's route-3 layout no seed reached the
register-file column, which lies outside the cell rows, and on the bank's
route-8 six seeds drew 4 of the 72 windows at its RAM pins ("DRC windows at
the front end's register-file pins", "DRC windows at the bank's RAM pins").

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, rumur for the
models, and the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/`
holds every generated file and may be a link to a cache folder.

## Documents

- doc/interface.rst: the specification of everything seen at the ports.
- doc/plan.rst: levels, partition ports, credits, reset, latency budget, bank
  and front-end pipelines.
- doc/design_review.rst: the review findings, their fixes and their tests.
- doc/budgets.rst: the partition port budgets and their slack at the final
  databases.
- doc/bus_plan.rst: the bus-plan table, generated from flat timing.
- doc/integration.rst: the hand-off views, outline, pin orders, port
  timing, bumps, reset and scan, for chip integration.
- doc/floorplan.rst: outline, channels, pins, bus track budgets and power grid.
- doc/model_checking.rst: the Murphi models and what they found.
- runs/: the table of runs and the records of the runs that decided something.
