Top-level sign-off
==================

Run top-route-6
---------------

``signoff run signoff/bishamon.toml -j 8 --record`` on 2026-12-26, on the
layout of run top-route-6 (main build folder) with the partitions' final
files: the bank's route-6 layout and the front end's route-3 routing.
Verdict: SIGNOFF OPEN. Setup at SS +16.4 ps and hold at FF +6.0 ps with the
partitions timed by their views; routing, LVS, equivalence, structure,
clock-pin slew (50.0 ps at TT, was 60.9 ps) and the VSS drop (1.885%, was
2.11%) pass. Open, each with its row in signoff/pending: slew on 12 pins at
SS (22 before), the VDD drop (2.017% against 2%, 2.31% before; "Top static drop"
on what that figure is made of), the gate simulation from one of its random
starts (the bank assertion's reset gate), the M4.W.3 markers inside the
partitions (a tool row, 16,591) and levels, because the bank's own run is
OPEN.

Before it, ``--only electrical,clocks,slack`` and ``--only ir`` runs (in
folders of their own) showed that the clock-slew and VSS rows of top-route-5
had nothing left under them; those rows were removed. A first full run was
stopped after its gate simulation failed from the random start seed2 on the
bank's result-queue credit assertion, a failure with no row then; top-route-5's
starts had not hit it. The row was added, with the reason, and the run made
again.

The items:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 54 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  bench        15 of 15 items passed, 175 s
   PASS  rtl          6 of 6 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 275 s
   OPEN  electrical   7 of 13 items passed, 292 s
   PASS  slack        30 of 30 items passed, 293 s
   PASS  corners      11 of 11 items passed, 297 s
   PASS  power        3 of 3 items passed, 312 s
   OPEN  gatesim      12 of 24 items passed, 312 s
   PASS  routing      6 of 6 items passed, 369 s
   PASS  macros       11 of 11 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 430 s
   PASS  clocks       10 of 10 items passed, 431 s
   PASS  constrained  19 of 19 items passed, 431 s
   PASS  sdc          20 of 20 items passed, 457 s
   OPEN  ir           1 of 2 items passed, 522 s
   PASS  mutants      2 of 2 items passed, 818 s
   PASS  lvs          7 of 7 items passed, 831 s
   OPEN  drc          3 of 4 items passed, 1897 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The failing items, without their pending text:

::

   fail slew/func/SS: 12 pins over; worst place8896/A 0.385 ns (at most 0.32), ret_data_station0[130]$_DFF_P_/D 0.3692 ns (at most 0.32)
   fail slew/func/TT: 7 pins over; worst place8896/A 0.3523 ns (at most 0.32), wire11991/A 0.3497 ns (at most 0.32)
   fail slew/func/FF: 5 pins over; worst wire11991/A 0.3488 ns (at most 0.32), place8896/A 0.3349 ns (at most 0.32)
   fail slew/shift/SS: 12 pins over; worst place8896/A 0.385 ns (at most 0.32), ret_data_station0[130]$_DFF_P_/D 0.3692 ns (at most 0.32)
   fail slew/shift/TT: 7 pins over; worst place8896/A 0.3523 ns (at most 0.32), wire11991/A 0.3497 ns (at most 0.32)
   fail slew/shift/FF: 5 pins over; worst wire11991/A 0.3488 ns (at most 0.32), place8896/A 0.3349 ns (at most 0.32)
   fail final/test=workload,seed=1: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/s
   fail final/test=random,seed=2: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/sig
   fail final/test=latency,seed=3: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/si
   fail final/test=insert_interval,seed=4: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/
   fail final/test=mixed,seed=5: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/sign
   fail final/test=mixed,seed=6: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/sign
   fail final/test=clear_race,seed=7: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build
   fail final/test=reorder_full,seed=8: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/bui
   fail final/test=reset,seed=9: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/sign
   fail final/test=reset,seed=10: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/sig
   fail final/test=versions,seed=11: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/
   fail final/test=stall,seed=12: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank0.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/build/sig
   fail drop/VDD: 2.0166 % (at most 2), 14.1 mV at u_bank0 (184.005, 61.122)
   fail rule/M4.W.3: 16591 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (264.17, 407.76) in bishamon, (264.38, 407.76) in bishamon, (265.25, 407.76) in bishamon and 16588 more; stock bl
   fail bishamon_bank: build/signoff/bishamon_bank/report.json says OPEN
   SIGNOFF OPEN bishamon (not signed off): 24 passed; open: gatesim, ir, drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Checks run again on top-route-6
-------------------------------

``--only`` runs in scratch folders, on the same layout, after the recorded
run. The drc check (``-j 2``, 97 min beside other work) found the same
16,591 M4.W.3 markers, so that row stays a tool row.

::

   OPEN  drc          3 of 4 items passed, 5798 s
           note: the deck ran on 352 of the die's 1760 windows; --seed draws others

The gate simulation was also run with the bank's RTL gate in a form that
synthesis does not read (``ifdef SYNTHESIS``, plan, RTL freeze): every item
passed from every start, and the tool then asked for the gatesim row to be
removed. That form fails sign-off's design check (``rtl/tool_switches``),
so it was not taken and the row stays.

Run top-route-5
---------------

``signoff run signoff/bishamon.toml -j 8 --record`` on 2026-12-26, on the
layout of run top-route-5 (copied into the main build folder) with the
partitions' final files: the bank's route-6 layout and the front end's
route-3 routing. Verdict: SIGNOFF OPEN. Setup at SS +21.9 ps and hold at FF
+2.9 ps with the partitions timed by their views; routing, LVS, equivalence,
gate simulation from every start and structure pass. Open, each with its row
in signoff/pending: slew on 22 pins, clock-pin slew at TT on 8 pins of the
output stage (60.9 ps against 60 ps), the static drop (VDD 2.31%, VSS 2.11%
against the top's 2%), the M4.W.3 markers at the partitions' RAM and
register-file pins (a tool row), and levels, because the bank's own run is
OPEN. A first run of this layout was stopped after its early checks, since
three pending rows of top-route-3 no longer had anything under them (hold,
gate simulation, routing), which the tool fails; the rows were removed or
brought to this run's figures and the run was made again.

The items, with the tool's own lines shortened to 220 characters:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  rtl          6 of 6 items passed, 77 s
   PASS  crossings    2 of 2 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 106 s
   OPEN  electrical   7 of 13 items passed, 107 s
           fail slew/func/SS: 22 pins over; worst place8500/A 0.6155 ns (at most 0.32), _08079_/A 0.5047 ns (at most 0.32) [open: top-route-5: 22 pins at SS up to 0.616 ns against 0.32 ns (place8500/A), 8 at TT, 7 at FF, af
           fail slew/func/TT: 8 pins over; worst place8500/A 0.5669 ns (at most 0.32), _08079_/A 0.4751 ns (at most 0.32) [open: top-route-5: 22 pins at SS up to 0.616 ns against 0.32 ns (place8500/A), 8 at TT, 7 at FF, aft
           fail slew/func/FF: 7 pins over; worst place8500/A 0.5422 ns (at most 0.32), _08079_/A 0.4599 ns (at most 0.32) [open: top-route-5: 22 pins at SS up to 0.616 ns against 0.32 ns (place8500/A), 8 at TT, 7 at FF, aft
           fail slew/shift/SS: 22 pins over; worst place8500/A 0.6155 ns (at most 0.32), _08079_/A 0.5047 ns (at most 0.32) [open: top-route-5: 22 pins at SS up to 0.616 ns against 0.32 ns (place8500/A), 8 at TT, 7 at FF, a
           fail slew/shift/TT: 8 pins over; worst place8500/A 0.5669 ns (at most 0.32), _08079_/A 0.4751 ns (at most 0.32) [open: top-route-5: 22 pins at SS up to 0.616 ns against 0.32 ns (place8500/A), 8 at TT, 7 at FF, af
           fail slew/shift/FF: 7 pins over; worst place8500/A 0.5422 ns (at most 0.32), _08079_/A 0.4599 ns (at most 0.32) [open: top-route-5: 22 pins at SS up to 0.616 ns against 0.32 ns (place8500/A), 8 at TT, 7 at FF, af
   PASS  slack        30 of 30 items passed, 107 s
   PASS  corners      11 of 11 items passed, 116 s
   PASS  bench        15 of 15 items passed, 243 s
   PASS  exceptions   3 of 3 items passed, 277 s
   OPEN  clocks       8 of 10 items passed, 277 s
           fail slew/func/TT: 60.945 ps (at most 60), u_output_stage.g_lane[0].u_queue.entry_data[258]$_DFF_P_/CLK; 8 of 3782 pins over [open: top-route-5: 60.9 ps against 60 ps at TT on 8 register clock pins of the output 
           fail slew/shift/TT: 60.945 ps (at most 60), u_output_stage.g_lane[0].u_queue.entry_data[258]$_DFF_P_/CLK; 8 of 3782 pins over [open: top-route-5: 60.9 ps against 60 ps at TT on 8 register clock pins of the output
   PASS  constrained  19 of 19 items passed, 277 s
   PASS  sdc          20 of 20 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 289 s
   PASS  macros       11 of 11 items passed, 292 s
   PASS  power        3 of 3 items passed, 298 s
   PASS  routing      6 of 6 items passed, 317 s
   OPEN  ir           0 of 2 items passed, 495 s
           fail drop/VDD: 2.3123 % (at most 2), 16.2 mV at u_bank0 (184.005, 61.122) [open: top-route-5: 2.31% against 2% at u_bank0's supply pins (184.0, 61.1 um), with M7 at 5.4 um a pair (3.08% at 10.8 um in top-route-3)
           fail drop/VSS: 2.1149 % (at most 2), 14.8 mV at u_bank1 (329.589, 60.738) [open: top-route-5: 2.11% against 2% at u_bank1's supply pins (329.6, 60.7 um); the 22.5% of top-route-3 at an unfed channel rail is gone 
   PASS  mutants      2 of 2 items passed, 700 s
   PASS  lvs          7 of 7 items passed, 794 s
   OPEN  drc          3 of 4 items passed, 1877 s
           fail rule/M4.W.3: 16778 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (265.25, 407.76) in bishamon, (265.46, 407.76) in bishamon, (266.33, 407.76) in bishamon and 16775 more; 
   OPEN  levels       1 of 2 items passed, 0 s
           fail bishamon_bank: build/signoff/bishamon_bank/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bishamon (not signed off): 24 passed; open: ir, drc, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took about 33 minutes on 8 cores; drc, which covered 352 of the
die's 1,760 windows, ended last, 31 minutes in.

Run top-route-3
---------------

First full ``signoff run signoff/bishamon.toml --record`` at the top, on
2026-12-26, on the layout of run top-route-3 (copied into the main build
folder) with the partitions' final files: the bank's route-6 layout and the
front end's route-3 routing. The pending rows for the top were written while
the run was going, so it ended FAIL; a run of the routing and ir checks
alone afterwards read them and ended OPEN on both
(``--only routing,ir``). Every failing item below has a row in
signoff/pending with its figure, the drc one as a tool row.

The items, with the tool's own lines shortened to 220 characters:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  bench        15 of 15 items passed, 80 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 247 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 252 s
   FAIL  electrical   7 of 13 items passed, 270 s
           fail slew/func/SS: 77 pins over; worst req_data_station0[115]$_DFF_P_/D 0.4974 ns (at most 0.32), _08413_/Y 0.4443 ns (at most 0.32)
           fail slew/func/TT: 15 pins over; worst req_data_station0[115]$_DFF_P_/D 0.4568 ns (at most 0.32), req_data_station0[171]$_DFF_P_/D 0.3922 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst req_data_station0[115]$_DFF_P_/D 0.4352 ns (at most 0.32), req_data_station0[171]$_DFF_P_/D 0.3682 ns (at most 0.32)
           fail slew/shift/SS: 77 pins over; worst req_data_station0[115]$_DFF_P_/D 0.4974 ns (at most 0.32), _08413_/Y 0.4443 ns (at most 0.32)
           fail slew/shift/TT: 15 pins over; worst req_data_station0[115]$_DFF_P_/D 0.4568 ns (at most 0.32), req_data_station0[171]$_DFF_P_/D 0.3922 ns (at most 0.32)
           fail slew/shift/FF: 11 pins over; worst req_data_station0[115]$_DFF_P_/D 0.4352 ns (at most 0.32), req_data_station0[171]$_DFF_P_/D 0.3682 ns (at most 0.32)
   PASS  coverage     3 of 3 items passed, 272 s
   FAIL  slack        28 of 30 items passed, 273 s
           fail hold/func/FF: -0.010817 ns (at least 0), bank_req_data[161]$_DFF_P_/QN to u_bank1/req_data[47]; 20 of 8845 endpoints miss, by 0.1094 ns in all
           fail hold/shift/FF: -0.010817 ns (at least 0), bank_req_data[161]$_DFF_P_/QN to u_bank1/req_data[47]; 20 of 8845 endpoints miss, by 0.1094 ns in all
   PASS  placement    4 of 4 items passed, 273 s
   PASS  crossings    2 of 2 items passed, 273 s
   PASS  corners      11 of 11 items passed, 284 s
   PASS  exceptions   3 of 3 items passed, 418 s
   PASS  constrained  19 of 19 items passed, 418 s
   PASS  clocks       10 of 10 items passed, 418 s
   PASS  power        3 of 3 items passed, 432 s
   PASS  sdc          20 of 20 items passed, 432 s
   PASS  macros       11 of 11 items passed, 444 s
   FAIL  gatesim      12 of 24 items passed, 445 s
           fail final/test=workload,seed=1: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon
           fail final/test=random,seed=2: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/b
           fail final/test=latency,seed=3: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/
           fail final/test=insert_interval,seed=4: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/b
           fail final/test=mixed,seed=5: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/bu
           fail final/test=mixed,seed=6: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/bu
           fail final/test=clear_race,seed=7: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bisham
           fail final/test=reorder_full,seed=8: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bish
           fail final/test=reset,seed=9: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/bu
           fail final/test=reset,seed=10: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/b
           fail final/test=versions,seed=11: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamo
           fail final/test=stall,seed=12: fails from seed2: %Error: bank_result_queue.sv:157: Assertion failed in bishamon_tb.dut.u_u_bank2.u_result_queue: bank return credit above the queue depth; see /var/cache/bishamon/b
   FAIL  routing      5 of 6 items passed, 453 s
           fail rules/Short/M6: 2 in /var/cache/bishamon/build/signoff/bishamon/routing/violations.txt: inst:u_frontend and net7125 at 105.370 109.040 um, inst:u_frontend and net8975 at 105.147 24.560 um
   FAIL  ir           0 of 2 items passed, 524 s
           fail drop/VDD: 3.0821 % (at most 2), 21.6 mV at u_bank0 (184.005, 61.122)
           fail drop/VSS: 22.498 % (at most 2), 157 mV at wire10733 (395.82, 147.96)
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 1120 s
   FAIL  drc          3 of 4 items passed, 2356 s
           fail rule/M4.W.3: 16089 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (265.25, 407.76) in bishamon, (265.46, 407.76) in bishamon, (266.33, 407.76) in bishamon and 16086 more; 
   OPEN  levels       1 of 2 items passed, 0 s
           fail bishamon_bank: build/signoff/bishamon_bank/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bishamon (not signed off): 22 passed; failed: gatesim, routing, ir, drc, slack, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

What each miss comes from is in the top routing record (third run) and in
the pending rows: hold at FF on the bank stations' last hop into
``u_bank1``, slew on bank 1's requests under ``u_bank0``, the two M6 shorts
at the front end's east edge, the bank RTL assertion's reset gate in gate
simulation from one random start, the two grid faults behind the IR drop,
and the M4.W.3 markers at the partitions' RAM and register-file pins. levels
is open because the bank's own run is OPEN. The run took about 40 minutes
on 6 cores; drc, which covered 352 of the die's 1,760 windows, ended last,
39 minutes in.

M4.W.3 with the memories' LEF pins in the GDS (trial on top-l4r4)
-----------------------------------------------------------------

The top's M4.W.3 markers (15,767 in top-l4r4) stand as a tool row: each
partition's own drc draws its RAMs' and register files' LEF pins, since the
kit has no layout for them, while the top's drc reads the partitions' GDS,
where those cells are empty. The marker at (409.75, 101.76) in top-l4r4's
drc windows, on the RAM ``g_slot[0]`` of ``u_bank2``, shows what the deck
sees: the bank's grid lands on each RAM supply strap with a V4 pair and an
M4 patch of 0.216 x 0.096 um under its M5 strap, and with no strap drawn
the patch alone is 0.096 um tall, an even multiple (4) of M4's minimum
width. In two windows of the bank's own drc (seed 2 of the drc-window runs
on route-8), where the partition's run drew 29 straps and 261 such patches,
the patches merge into the straps and the deck gave no M4.W.3 marker.

The trial drew the straps in the GDS itself. ``scripts/macro_pins_gds.py``
wrote a GDS with one cell for ``fakeram_256x128`` and one for
``fakeregfile_64x64``, holding the RECTs of every PIN of the kit's LEF on
the M4 drawing layer (486 and 245 shapes, no obstructions, in the database
unit of the kit's cell GDS). The partitions' final DEF of top-l4r4 were
streamed again with it by the platform's ``def2stream.py`` (the finish
stage's command with that GDS added and no cell allowed empty), the top's
DEF with those two partition GDS, and configurations that differ from the
committed ones only in those GDS paths ran
``signoff run ... --only drc,lvs -j 2`` on each partition and
``--only drc -j 3`` on the top. Only M4 differs from the committed GDS (an
XOR of every layer).

::

   bank       PASS  lvs   7 of 7 items passed
              FAIL  drc   rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm'
                          at (48.03, 38.94) ... ; 37 of 182 windows
   front end  PASS  lvs   7 of 7 items passed
              PASS  drc   36 of 143 windows
   top        FAIL  drc   rule/M4.S.2: 240 of 'Min. horizontal spacing between M4 : 40nm'
                          rule/M4.W.5: 4 of 'Min. horizontal width of M4 : 44nm'
                          (no M4.W.3 marker); 341 of 1,705 windows, 3,686 s

The M4.W.3 markers are gone, and the kit's abstract itself now breaks two
rules. At (48.03, 38.94) in the bank, the LEF's signal pin ``rd_out[0]``
(0.024 x 0.024 um at the RAM's west edge) stands 24 nm west of the end of
the VSS strap in the same track, against 40 nm; the four M4.W.5 markers lie
on register-file pins in the front end's column, 24 nm wide against 44 nm.
Both are the abstract's own shapes, which neither partition's run judges in
a black box. So drawing the kit's abstract as layout does not give a clean
GDS either, the flow streams the memories' cells empty as before, and the
row stays a tool row with this attempt in its reason. The trial's
configurations and GDS were not kept in the project.
