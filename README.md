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

The design is not signed off: the top level is SIGNOFF OPEN on one item, the
M4.W.3 markers that the sign-off command reports inside the partitions at
their RAMs' supply straps, a tool row (see below). Release 1.0 is commit
7fb04e6, built and judged by one `make signoff` from a fresh clone with an
empty build folder, run release-1.0 (4 h 10 min, exit status 0; clean
sign-off record, "Run release-1.0"):

- Bank and front end: SIGNOFF PASS, and SIGNOFF PASS under `signoff run
  --release` (29 checks, the lock included). The bank is route-8 (setup
  +14.1 ps at SS, hold +5.9 ps at FF, estimates), the front end route-4
  (+3.7 ps, +6.0 ps, estimates), both rebuilt from synthesis.
- Top: SIGNOFF OPEN, 29 checks passing and drc open on the M4.W.3 tool row
  alone: slew at every corner (worst 0.284 ns at SS), setup +19.5 ps at SS
  and hold +6.2 ps at FF (estimates), static drop VDD 1.55% and VSS 1.19%, clock-pin slew
  51.4 ps, routing with 0 router markers, LVS, equivalence, gate simulation
  from every start, mutants, and the committed hand-off views equal to the
  rebuilt ones. The layout repeats run top-l4r4 stage for stage.
  `signoff run --release` on the top: SIGNOFF FAIL on that one open row
  (30 checks passing, the lock included), since the release bars allow no
  open item.
- Own checks: flat timing across the levels passes, judged on setup and
  hold at SS and at FF in the functional mode and in scan shift (run
  release-1.0b, which repeated release-1.0's make: functional setup +13.1 ps
  at SS and +100.1 ps at FF, hold +11.5 ps at SS and +5.9 ps at FF; shift
  hold +11.5 ps at SS and +7.0 ps at FF), every bus-plan segment is positive
  at both corners, utilization, channels, the long leg's 3.64:1 and the
  SLVT share (2.6%) pass, the scan shift passes through every chain of every
  level (top: 8 of 8 chains, 44,687 flops), the four-state reset simulation
  passes, and the abstract reads back and places in the partitioner's notch.

Every setup and hold figure here and in the table below, flat timing and the
bus-plan table included, is an estimate: the kit's RAMs and register files
have a typical view only, which every corner reads at SS and FF with a 10%
derate.

The M4.W.3 markers (15,767) lie where each partition's grid lands on the
supply straps of its RAMs and register files, which have only a LEF
abstract in the kit. Each partition's own drc draws those abstracts' pins
and finds no marker in the windows that it checks; the top's drc reads the
partitions' GDS, in which those cells are empty, so the grid's landing
patches stand alone there. A trial that drew the abstracts' pins into the
GDS removed every M4.W.3 marker and showed the abstract's own pin shapes
breaking two other rules (top sign-off record), so the row stays a tool row
and the partitions' own drc stands in. That stand-in is partial: it checks
a sample of windows near the cell rows, and six seeds drew 4 of the bank's
72 windows at RAM pins and none of the front end's register-file column
(partition sign-off record, DRC windows). Other open items, all in signoff/pending or below: the
partitions' register clock skew (51 ps bank, 60 ps front end, against the
plan's aim of about 30 ps) and the front end's synthesized cell count
(29,320, against the specification's estimate of about 18,000).

![Routed top level (top-l4r4, repeated by release-1.0): the front end and banks 0 to 2 along the long leg, bank 3 and the output stage above bank 2](runs/pictures/bishamon_6_final.png)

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
figures are from the `make signoff` of run release-1.0 at commit 7fb04e6
(the bank's route-8, the front end's route-4 and the top's top-l4r4, all
three rebuilt from an empty build folder, stage for stage as recorded)
where the row names it, and otherwise from the earlier runs that the row
names. Each row names the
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
| Setup at SS, routed and extracted, top (partition views) | no negative slack | +19.5 ps, estimate (top-l4r3: +15.6 ps) | sign-off slack, release-1.0 |
| Starting utilization, bank / front end | 52% / 55% | 50.7% / 55.0% at global placement | `make check-targets-LEVEL` |
| Channels between partitions | at most 12 um | 10.8 to 11.7 um | "Own checks on placed data"; top-l4 |
| Long leg aspect | about 3.5:1 | 3.64:1 (own check, held to 3.5:1 +- 0.2) | "Top-level placement", top-l4 |
| Setup at SS, routed and extracted, bank | no negative slack | +14.1 ps, estimate (+16.4 ps before the ECO's re-route of three marker nets, no threshold polish) | sign-off slack, route-8 in release-1.0 |
| Setup at SS, routed and extracted, front end | no negative slack | +3.7 ps, estimate | sign-off slack, route-4 in release-1.0 |
| Hold at FF, routed, bank / front end / top | no negative slack | +5.9 ps / +6.0 ps / +6.2 ps, estimates | sign-off slack, release-1.0 |
| Register clock skew at SS, partitions | about 30 ps aim | 51 ps bank, 60 ps front end (missed) | `6_final` register latency, route-8 / route-3 (route-4 keeps route-3's tree) |
| Clock-pin slew at TT | at most 60 ps | met in both partitions | sign-off clocks |
| Slew, bank / top | at most 0.32 ns | bank met (worst 0.255 ns) / top met (worst 0.284 ns at SS; top-l4r3: 3 pins up to 0.381 ns) | sign-off electrical, release-1.0 |
| IR drop inside the partitions | 1% of the 3% share | front end passes (0.60%); bank VDD 0.881%, VSS 0.825% | sign-off ir, release-1.0 |
| IR drop at the top | 2% of the 3% share | VDD 1.55%, VSS 1.19% | sign-off ir, release-1.0 |
| Global route, partitions / top | no overflow | 0 / 0 | "Bank routing", route-8; "Top-level placement", top-l4r2 |
| Bus crossings past `u_bank0` and `u_bank1` | at most 70% of derated tracks | band 27% / 30%, north channel 59% / 48%, south channel 54% / 24% (global route) | top-l4 crossing report |
| DRC, LVS (metal trace), both partitions | clean | clean | sign-off drc, lvs, routing |
| DRC, LVS, routing, top | clean | LVS and routing clean, 0 router markers; M4.W.3 (15,767) on the partitions' RAM supply straps (tool row, tried again with the memories' pins drawn into the GDS) | sign-off, release-1.0; top sign-off record |
| Clock-pin slew, top | at most 60 ps | 51.4 ps at TT | sign-off clocks, release-1.0 |
| SLVT share | at most 25% of cells | unit 2.6% (bank 3.0%, front end 2.5%, top 1.0%) | own checks, release-1.0 |
| Utilization after routing, bank / front end | (starting figure only) | 55.6% / 60.7% | own checks, release-1.0 |
| Flat timing at SS / FF, all levels, functional mode and scan shift | no negative slack | functional: setup +13.1 ps at SS and +100.1 ps at FF, hold +11.5 ps at SS and +5.9 ps at FF; shift: hold +11.5 ps at SS and +7.0 ps at FF, setup over 9 ns at 100 MHz; all eight judged, pass (estimates) | own checks, release-1.0b (release-1.0's layouts rebuilt) |
| Bus-plan table, every station segment | positive slack at both corners | every segment positive at SS and FF (least hold +11.5 ps at SS, +6.4 ps at FF; estimates) | own checks, release-1.0 |
| Scan shift through every chain of the assembled top | every bit | 8 of 8 chains, 44,687 flops (and each partition's 8 chains) | `make scan-shift` in `make signoff`, release-1.0 |
| Top level: detailed route, GDS, sign-off | sign-off | GDS; SIGNOFF OPEN on the M4.W.3 tool row alone, in one whole `make signoff` from a clean checkout; `--release`: FAIL on that row alone | clean sign-off record, release-1.0 |
| Hand-over: GDS, abstract, pin orders, budgets, bus plan | pass from a clean build | built by `make signoff`: abstract read back and placed (pass), committed abstract and Liberty equal to the rebuilt ones (rebuilt passes), integration notes agree with the layout (pass), budgets with no negative port slack; the notes, budgets and bus plan name top-l4r4, whose layout release-1.0 repeats | `make handoff` in `make signoff`, release-1.0 |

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
levels, setup and hold at SS and at FF in the functional mode and in scan
shift, the bus-plan table, utilization, channels, SLVT share and
clock-pin slew (`make own-checks`), the scan shift through every chain of each
partition and of the assembled top (`make scan-shift`), the four-state
reset simulation and the hand-off views. The place and route stages run at 6
threads for the partitions and the top (`PNR_THREADS`, `TOP_THREADS`);
`THREADS` sets the other tools, `SIGNOFF_CORES` the sign-off runs and
`SIGNOFF_CORES_bishamon` the top's, which runs alone after the partitions'.
Release 1.0 ran `make -j3 SIGNOFF_CORES=5 SIGNOFF_CORES_bishamon=12
signoff` on a fresh clone in 4 h 10 min: the partitions side by side to
their views in 1 h 26 min (bank detailed route 46 min and marker ECO 29 min,
front end detailed route 35 min and input branch stage 13 min), their
sign-off runs beside the top's place and route, the top to GDS in 1 h 56 min
(detailed route 37 min, the ECO's two rounds 34 and 33 min), its sign-off
in 25 min at 12 cores, and the own checks, scan shift, reset simulation and
hand-off in 23 min ("Run release-1.0"). Earlier whole runs, and what each
taught the make, are in the same record. After its verdicts, `make
signoff` builds no layout, so a level whose flow stopped fails the later
parts instead of being built again by them.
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
