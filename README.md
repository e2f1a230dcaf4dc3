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
listed change. The latest `make -j3 THREADS=4 SIGNOFF_CORES=5 signoff` ran
in a kept build folder at commit 96aaddc (run top-l4r3, "Top-level
placement"); the last whole run from a clean checkout is top-l4r2 ("Whole
sign-off run from a clean checkout"). In top-l4r3 both partitions are
SIGNOFF PASS: the bank's route-8 (rebuilt byte for byte, +14.1 ps setup,
+5.9 ps hold) and the front end's route-4 (+3.7 ps, +6.0 ps), which is
route-3 with a stage that delays the lane pins' short hold paths at their
register pins, or where they leave the ready logic's long paths, against
lane inputs that change 60 ps before its clock (design review B7). With it,
the top's sign-off slack passes at every corner and mode: the lane-input
hold misses (up to -9.1 ps at FF in top-l4r2) and the lane-input setup miss
(-0.4 ps) are closed, since the top no longer buffers those stems. The top
(four partitions in a 3.64:1 long leg) routes with no marker, and routing,
LVS, equivalence, clocks, gate simulation, mutants and the static drop pass.
Flat timing now passes (setup +6.6 ps at SS, hold +2.9 ps at FF; top-l4r2:
-38.4 and -11.3 ps). What stayed open at the top in top-l4r3: slew on 3
pins at SS, up to 0.381 ns, on hops of 213 to 222 um round a bank; flat
hold at SS, -2.2 ps on bank 1's 14 um return hop, the bus-plan table's one
negative segment; and the M4.W.3 tool row. The make run's own verdict for
the top was FAIL on three stale entries (the slew row taken off, the
hand-off Liberty and the recorded slack of top-l4r2), and OPEN once they
were brought to top-l4r3 by `--only` runs. Since then the top's ECO puts a
repeater halfway on every slew pin more than 120 um from its driver and
runs in two rounds, and the top's repair stages hold paths out of the
partitions with 20 ps more hold uncertainty (design review B8). By hand on
top-l4r3's routed top (trial top-l4r3-rep, not a make run) that gave 0 slew
pins at every corner (worst 0.2822 ns at SS), sign-off slack passing (+16.0
ps setup, +6.9 ps hold) and flat timing passing (hold +16.2 ps at SS, +2.4
ps at FF), so the slew row is off the pending list; a whole `make signoff`
of the flow with these changes is not recorded yet. Every miss is listed in
signoff/pending with its cause and what was tried.

![Routed top level (top-l4r3): the front end and banks 0 to 2 along the long leg, bank 3 and the output stage above bank 2](runs/pictures/bishamon_6_final.png)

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
figures are from the `make signoff` of run top-l4r3 (the bank's route-8,
rebuilt byte for byte, the front end's route-4 and the top's top-l4r3) where
the row names it, and otherwise from the whole `make signoff` of the clean
sign-off record (top-l4r2, with the front end's route-3). Each row names the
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
| Setup at SS, routed and extracted, top (partition views) | no negative slack | +15.6 ps (`res_ready[1]` into `res_data`; top-l4r2: -0.4 ps on `in_valid[2]`) | sign-off slack, top-l4r3 |
| Starting utilization, bank / front end | 52% / 55% | 50.7% / 55.0% at global placement | `make check-targets-LEVEL` |
| Channels between partitions | at most 12 um | 10.8 to 11.7 um | "Own checks on placed data"; top-l4 |
| Long leg aspect | about 3.5:1 | 3.64:1 (own check, held to 3.5:1 +- 0.2) | "Top-level placement", top-l4 |
| Setup at SS, routed and extracted, bank | no negative slack | +14.1 ps (+16.4 ps before the ECO's re-route of three marker nets, no threshold polish) | sign-off slack, route-8 |
| Setup at SS, routed and extracted, front end | no negative slack | +3.7 ps | sign-off slack, route-4 |
| Hold, routed, bank / front end / top | no negative slack | +5.9 ps / +6.0 ps / +6.9 ps (top-l4r2: -9.1 ps on three lane-input opcode bits) | sign-off slack, route-8 / route-4 / top-l4r3 |
| Register clock skew at SS, partitions | about 30 ps aim | 51 ps bank, 60 ps front end (missed) | `6_final` register latency, route-8 / route-3 (route-4 keeps route-3's tree) |
| Clock-pin slew at TT | at most 60 ps | met in both partitions | sign-off clocks |
| Slew, bank / top | at most 0.32 ns | bank met (worst 0.255 ns) / top 3 pins up to 0.381 ns at SS in top-l4r3 (missed); the two-round ECO with repeaters by hand on that layout: 0 pins, worst 0.2822 ns | sign-off electrical, route-8 / top-l4r3, trial top-l4r3-rep |
| IR drop inside the partitions | 1% of the 3% share | front end passes; bank VDD 0.881%, VSS 0.825% | sign-off ir, route-8 |
| IR drop at the top | 2% of the 3% share | VDD 1.54%, VSS 1.19% | sign-off ir, top-l4r3 |
| Global route, partitions / top | no overflow | 0 / 0 | "Bank routing", route-8; "Top-level placement", top-l4r2 |
| Bus crossings past `u_bank0` and `u_bank1` | at most 70% of derated tracks | band 27% / 30%, north channel 59% / 48%, south channel 54% / 24% (global route) | top-l4 crossing report |
| DRC, LVS (metal trace), both partitions | clean | clean | sign-off drc, lvs, routing |
| DRC, LVS, routing, top | clean | LVS and routing clean, 0 router markers; M4.W.3 (15,644) on the partitions' RAM supply straps (tool row, tried again) | sign-off, top-l4r3 |
| Clock-pin slew, top | at most 60 ps | 48.3 ps at TT | sign-off clocks, top-l4r3 |
| SLVT share | at most 25% of cells | unit 2.7% (bank 3.0%, front end 2.5%, top 1.1%) | own checks, top-l4r3 |
| Utilization after routing, bank / front end | (starting figure only) | 55.6% / 60.7% | own checks, top-l4r3 |
| Flat timing at SS / FF, all levels | no negative slack | setup +6.6 ps at SS, hold +2.9 ps at FF (pass; top-l4r2: -38.4 / -11.3 ps); hold at SS, not judged by the check, -2.2 ps on bank 1's return hop (listed) | own checks, top-l4r3 |
| Bus-plan table, every station segment | positive slack at both corners | every station-to-station segment positive; one hop out of a partition misses hold at SS (bank 1's return into station 0, -2.2 ps, listed); with the partition output guard by hand on that layout, flat hold at SS +16.2 ps | own checks, top-l4r3; trial top-l4r3-rep |
| Scan shift through every chain of the assembled top | every bit | 8 of 8 chains, 44,687 flops (and each partition's 8 chains) | `make scan-shift` in `make signoff`, top-l4r3 |
| Top level: detailed route, GDS, sign-off | sign-off | GDS; SIGNOFF FAIL in `make signoff` (the slew row had been taken off on a trial's evidence, the hand-off Liberty and the recorded slack were top-l4r2's); with the list, the Liberty and the record brought to top-l4r3, OPEN on slew and the M4.W.3 tool row (`--only` runs, not one whole run) | "Top-level placement", top-l4r3 |
| Hand-over: GDS, abstract, pin orders, budgets, bus plan | pass from a clean build | built by `make signoff` of top-l4r3: abstract read back and placed (pass); abstract and Liberty committed in handoff/ and equal to the built ones (rebuilt passes); integration notes, budgets and bus plan regenerated from top-l4r3 after the run (its notes check failed on the notes of top-l4r2) | `make handoff`, top-l4r3 |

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
shift, the reset simulation and the hand-off. The front end's input branch stage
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
