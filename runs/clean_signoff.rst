Whole sign-off run from a clean checkout
=========================================

Run: ``make -j2 THREADS=6 signoff`` on a fresh clone of commit f6597f9, with
an empty build folder of its own, started 2026-12-26 03:50 UTC. It is the
first time the whole chain ran in one piece: synthesis of the three levels,
both partitions to GDS side by side, the top to GDS, ``signoff run`` on each
level (partitions first), then the project's own checks (flat timing, the
bus-plan table, utilization, channels, SLVT share, clock-pin slew), the scan
shift through every chain and the four-state reset simulation.

Its first start stopped at once: under ``make -j2`` the own checks began
before any layout existed (``own_checks: ERROR no database``). The
``signoff`` target now runs its parts one after the other (commit f6597f9),
and the run was started again on that commit.

Partitions
----------

Both partitions came out byte for byte as the recorded layouts: the front
end's final netlist, DEF and routed database equal route-3's, and the
bank's final netlist and DEF equal route-6's, although route-6 had been
made partly at 8 threads. Their runs gave the recorded verdicts:

::

   SIGNOFF PASS bishamon_frontend: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN bishamon_bank (not signed off): 25 passed; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Stage times at 6 threads, with the other partition and other work on the
machine: bank 88.7 min (detailed route 36.6, ECO 41.4), front end 65.6 min
(detailed route 48.6). Both GDS were written by 05:20.

Top
---

At 6 threads the top's global placement came out differently from
top-route-5, which was made at 8: 4_cts at -82.0 ps of setup at SS
(top-route-5: +2.0 ps), and after routing +10.5 ps of setup but -34.7 ps
of hold at FF on 67 endpoints. The place and route stages now run at a
pinned count (6 for the partitions, 8 for the top) whatever ``THREADS``
says.

The top's ``signoff run`` then stopped on a missing file in most checks:
``make signoff`` had not built the partitions' TT views
(``there is no file build/bishamon_bank/bishamon_bank_TT.lib``), which
only ``make views-LEVEL`` wrote. The top's run now depends on every
corner's views.

::

   bishamon_bank        SIGNOFF OPEN
   bishamon_frontend    SIGNOFF PASS
   bishamon             SIGNOFF FAIL   (gatesim, size, equiv, rtl, structure, crossings, macros,
                                        power, ir, corners, parasitics, slack, clocks, electrical,
                                        sdc, constrained, exceptions: no TT view of the partitions)

What ran of the rest: the top's routing, LVS, grid, placement, bench,
coverage and mutants checks passed in that run. The own checks stopped at
flat timing (``flat_timing: ERROR no input file at
build/signoff/bishamon/parasitics/SS.spef``, since the top's parasitics
check had not run); the level figures were written. The scan shift passed
through every chain of both partitions (their tree and final databases) and
of the assembled top (8 of 8 chains, 44,687 flops, 5,877 cycles at 10 ns),
and the four-state reset simulation passed (605 edges, reset of 5 edges).
``make`` ended with an error, as it should on a FAIL.

The whole run took 3 h 21 min (03:50 to 07:12 UTC) with two build jobs at
6 threads. Its database, logs and reports stay in the machine's cache, not
in the project.

Changed after it, each by its own commit: the own checks, scan shift and
reset simulation run after the verdicts (before this run), the place and
route thread counts are pinned, and the top's run depends on the
partitions' views of every corner.

Second attempt: stopped by the machine
--------------------------------------

``make -j2 THREADS=6 signoff`` on a fresh clone of commit b431926, started
09:13 UTC. At 10:11 the kernel's out-of-memory killer stopped the front
end's detailed route (``mk/pnr.mk:85: build/bishamon_frontend/5_2_route.odb]
Error 137``, the last line of its log at 10:11, 14.8 GB). An ECO trial's
detailed route (11 GB) ran beside the run's own jobs, and three
``signoff run --only`` sessions of bench, coverage and mutants had started
a minute before. make went on with what it could: the
bank's chain, the verdicts of what existed, the scan shift of the bank's
tree database and the reset simulation passed, and the rest failed for
want of the front end's layout. Nothing in the project caused it, and the
run was not resumed. The machine has 47 GB, and a detailed route of either
partition takes 13 to 16 GB at 6 threads, so the whole run leaves room for
one more such job at most.

Third attempt: the whole run
----------------------------

``make -j2 THREADS=6 signoff`` on a fresh clone of commit 628c71b, with an
empty build folder of its own, from 11:18 to 14:48 UTC (3 h 30 min), with
only light analysis sessions and a trial detailed route at 3 threads beside
it (that route was stopped by hand once when the machine's free memory fell
to 10 GB, and run again after the front end's detailed route). It ran every part to its
end: GDS at every level, a ``signoff run`` verdict at every level, the own
checks with flat timing at both corners and the bus-plan table, the scan
shift through every chain and the reset simulation.

::

   bishamon_bank        SIGNOFF OPEN
   bishamon_frontend    SIGNOFF PASS
   bishamon             SIGNOFF FAIL
   FLAT TIMING FAIL: setup at SS -10.7 ps
   BUS PLAN PASS
   OWN CHECKS PASS
   SCAN_SHIFT PASS bishamon: 8 of 8 chains, 44687 flops, 5877 cycles at 10 ns
   RESET_X PASS: 605 edges, reset of 5 edges, 3715 operations accepted, 3112 results taken

Both partitions came out byte for byte as the recorded layouts again (final
netlists and DEF equal to route-6's and route-3's), with the recorded
verdicts and figures (bank: 7 slew pins up to 0.362 ns, VSS 1.018%).

The top did not. Its floorplan database equals top-route-6's, but its
global placement differs from the first iteration of the timing-driven
placement on (overflow 0.3295 against 0.3297, 3,843 buffers inserted by the
placer's repair against 3,842), at the same 8 threads and on the same
views. So the top's global placement does not repeat exactly even at a
pinned thread count, while the partitions' does at 6. This run's top
against top-route-6:

=====================================  =================  ===============
Top                                    this run           top-route-6
=====================================  =================  ===============
setup at SS, views (sign-off)          +5.5 ps            +16.4 ps
hold at FF, views (sign-off)           +4.0 ps            +6.0 ps
slew pins over 0.32 ns at SS           8, up to 0.400 ns  12, up to 0.385 ns
VDD drop                               2.0166%            2.0166%
M4.W.3 markers (tool row)              16,419             16,591
gate simulation, every start           passes             fails from one
flat setup at SS                       -10.7 ps (47)      -4.3 ps (4)
flat hold at FF                        +5.6 ps            +1.4 ps
=====================================  =================  ===============

The top's verdict is FAIL and not OPEN for one reason: its gate simulation
passed from every start, and the tool fails a pending row with nothing
under it (``fail pending/final/*: nothing fails under the pending row
bishamon:gatesim:final/*``). The row belongs to top-route-6, which stays
the recorded top, so it was kept. The flat setup miss is of the same kind
as top-route-6's, on input paths from ``res_ready[0]``, ``[2]`` and ``[3]``
into the output stage. ``make`` ended with an error, as it should on a FAIL
and a failing own check.

Partition stage times at 6 threads beside each other: bank detailed route
31.0 min, front end 39.0 min; the top's detailed route 34.0 min at 8
threads. A detailed route of either partition took 13 to 16 GB. Its
databases, logs and reports stay in the machine's cache.

Run top-l4r2: the whole make signoff on the four-in-a-row outline
------------------------------------------------------------------

A fresh clone of commit 097224b with an empty build folder of its own ran
``make -j2 THREADS=4 signoff-bishamon_bank signoff-bishamon_frontend
views-bishamon_bank views-bishamon_frontend`` from 23:29 to 01:37 UTC
(2 h 8 min): synthesis, both partitions to GDS side by side at 6 threads,
their views at every corner and their sign-off runs. The checkout was then
brought to commit 61f809b (the top's flow changes of this record's
companions: the port budgets counted from each corner's register, the M7
pairs at the partitions' middles, the ECO's slew step; no partition input
changed), and ``make -j3 THREADS=4 SIGNOFF_CORES=4 signoff`` ran in the
same build folder from 01:38. It rebuilt nothing of the partitions (their
content stamps matched), ran both partitions' sign-off again, and built the
top to GDS, its hand-off abstract and Liberty, and the top's sign-off run.
A first start with ``-j2`` ran only the two partitions' sign-off runs
before the top and was stopped after a minute for ``-j3``.

Partitions: byte for byte as recorded (the bank's ``6_final.odb`` equals
route-8's, the front end's equals route-3's), and both sign-off runs gave
SIGNOFF PASS, the first time on the clone's commit and again in the whole
run:

::

   SIGNOFF PASS bishamon_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bishamon_frontend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(``lock`` is not applicable in a clone outside the project's own folder,
which has no lock folder beside it.) Stage times at 6 threads, side by
side: bank placement 2.5 min, clock tree 3.5, global route 4.5, detailed
route 61.2, marker ECO 40.6; front end placement 3.5, clock tree 6.8,
global route 5.3, detailed route 45.8.

Top (top-l4r2): floorplan 1.6 min, placement 3.0, clock tree 3.4, global
route 8.4, detailed route 40.7, ECO 41.0, each at 6 threads; its figures
are in the top placement record (run top-l4r2). The top's sign-off run
(4 cores) gave:

::

   PASS  design, size, structure, crossings, grid, equiv, parasitics, rtl, placement, corners, bench,
         exceptions, constrained, clocks, sdc, macros, coverage, power, routing, lvs, gatesim (24 of 24), mutants
   OPEN  electrical   slew/func/SS: 3 pins over; worst wire12045/A 0.392 ns (at most 0.32)
   FAIL  slack        hold/func/FF -9.1 ps at u_frontend/in_data[254]; setup/func/SS -0.4 ps at u_frontend/in_valid[2]
   FAIL  ir           VDD 1.54 %, VSS 1.19 % pass; the pending row of VDD, which top-l4r needed, has nothing under it
   OPEN  drc          rule/M4.W.3: 15,359 markers (tool row); the deck ran on 341 of the die's 1,705 windows
   SIGNOFF FAIL bishamon (not signed off): 25 passed; failed: ir, slack; open: drc, electrical

The two failing checks are of the pending list, not of the layout's other
figures: the VDD drop passed, and the tool fails a pending row with nothing
under it, and the hold miss at FF on the lane inputs was new to this run.
With the pending list brought to top-l4r2 (the VDD row removed, a hold row
added for both modes, the slew and setup rows at the new figures), a run of
the same checks on the same build folder, ``signoff run
signoff/bishamon.toml --only ir,slack,electrical,rebuilt``, gave ir PASS,
slack OPEN, electrical OPEN and rebuilt PASS (the committed abstract and
Liberty equal the built ones); with the rest of the whole run (drc OPEN on
its tool row, every other check PASS) the top stands OPEN on listed misses.
The whole run was not repeated after the pending list changed.

Own checks of the whole run (``make signoff`` after the verdicts):
utilization, channels (11.664 um and 10.800 um against 12 um), the long
leg's aspect (3.64:1) and the SLVT share (2.7%) pass, and the bus plan
passes on every station-to-station segment (OWN CHECKS PASS, BUS PLAN
PASS). Flat timing fails: setup -38.4 ps at SS on 39 endpoints from
``in_valid`` into the front end's ready and credit registers, hold -11.3 ps
at FF on 68 endpoints, the worst from bank 3's last request station into
``u_bank3``; the bus plan shows the same two hops into partitions below
zero at FF (bank 3's request into ``u_bank3`` -11.3 ps, bank 2's return
into ``u_frontend`` -2.6 ps).

The scan shift then passed at every level, the assembled top's 8 chains of
44,687 flops included (``SCAN_SHIFT PASS bishamon: 8 of 8 chains, 44687
flops, 5877 cycles at 10 ns``), and the four-state reset simulation passed
(``RESET_X PASS: 605 edges, reset of 5 edges``).

The hand-off ran last: the abstract was read back and placed beside a
partitioner in its notch (``ABSTRACT CHECK PASS: build/handoff/bishamon.lef,
543.024 x 300.240 um, 803 signal pins and 84 bumps as in the database``),
the budgets and bus-plan documents were written from the run, and the
integration notes' check failed, since the committed notes were those of
top-route-6 (``INTEGRATION NOTES FAIL``); ``make`` ended with an error
(exit 2) on the top's FAIL, the flat timing and that check. The notes,
budgets and bus plan were then written from top-l4r2 (``make
integration-notes``, then ``INTEGRATION NOTES PASS``) and committed, with
the abstract and the Liberty in handoff/. The top's part of the run took
3 h 23 min (01:38 to 05:01 UTC) beside other work on the machine.

Run top-l4r4: make signoff with the two-round ECO and the output guard
-----------------------------------------------------------------------

A fresh clone of commit 4bb328b with an empty build folder of its own
(``/var/cache/bishamon/s10``) ran ``make -j2 THREADS=4
build/bishamon_bank/6_final.gds build/bishamon_frontend/6_final.gds`` from
12:45 to 14:53 UTC (2 h 8 min): synthesis and both partitions to GDS side by
side at 6 threads. Both came out as the recorded route-8 and route-4: the
front end's ``6_final.odb`` byte for byte, the bank's with the same figures
at every stage and SPEF bodies equal to the recorded ones (its database
files differ in bytes from global route on). Stage times: bank placement
4.0 min, clock tree 4.7, global route 5.9, detailed route 71.7, marker ECO
36.8 (4 threads); front end placement 6.0, clock tree 9.0, global route
7.0, detailed route 55.0, input branch stage 19.2.

The checkout was then brought to commit e1cbe20 (the top's ECO in two
rounds with repeaters, and the partition output guard; no partition input
changed) and ``make -j3 SIGNOFF_CORES=5 signoff`` started at 14:54. The
top's clock-tree stage stopped on the resizer's cap: with the output guard
its first hold repair found 2,132 endpoints (1,253 in top-l4r3) and
inserted 1,900 cells, 10% of the cells, then RSZ-0060. The cap became 20%
(commit af3404b) and a second ``make -j3 SIGNOFF_CORES=5 signoff`` started
at 15:11, with the checkout at that commit.

The first make had not ended. Its top-level recipe runs the own checks,
the scan shift, the reset simulation and the hand-off after the verdicts
whatever their result, and once its partition sign-off runs were done its
hand-off step started the top's chain again from the clock tree, with the
new commit's scripts, beside the second make's chain in the same build
folder. The two chains ran a few minutes apart (the first one's finish
stage ended at 17:28, the second one's started at 17:34) and wrote the same
files; every stage's figures (timing, ECO, route and area
lines) were the same in both logs, and only stage times differed, so the
files that the second make's sign-off read are the same whichever chain
wrote them last. The first make ended soon after 17:34 on its own-check step, whose
flat-timing session read ``6_final.spef`` while the second chain's finish
stage wrote it (a syntax error). The slew row was taken off the pending list
(commit 117d360) before the second make's top sign-off started. Both
chains' stages took longer than alone, since they shared the machine with
each other and with the partitions' sign-off runs.

Partitions in the second make: rebuilt nothing (their content stamps
matched), sign-off again:

::

   SIGNOFF PASS bishamon_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bishamon_frontend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on each partition's layout of this run, from the
project's own folder (where the lock check runs), 4 cores each:

::

   SIGNOFF PASS bishamon_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bishamon_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (top-l4r4), at 6 threads: floorplan, global placement and placement
byte for byte as top-l4r3's (1.4, 1.2 and 2.5 min); then

===========================================  ==========================  ==========================
Figure                                       top-l4r3                    top-l4r4
===========================================  ==========================  ==========================
hold cells after the tree stage              1,275                       2,139 (the output guard)
tree stage, setup at SS / hold at FF         -7.3 / +10.0 ps             -7.5 / +10.0 ps
global route, setup before / after repair    -23.1 / -9.3 ps             -21.6 / -12.9 ps (7 endpoints)
global route, overflow                       0                           0
detailed route                               70.3 min, 1 marker          49.9 min, 0 markers
routed and extracted, setup / hold (flow)    +23.4 / -5.2 ps             +12.8 / +2.0 ps (with the guards)
ECO round 1, pins over 280 ps at SS          128                         117
ECO round 1                                  6 hold cells, 73 resized    no hold repair, 33 repeaters, 42 resized, 127 nets raised, 169 nets routed again, 0 markers, 39.2 min
ECO round 2                                  (one round)                 setup +9.2 / hold -2.2 ps (guards, 32 endpoints) before; 40 pins over 280 ps (33 bank scan pins, left); 3 repeaters, 4 resized, 93 nets routed again, 0 markers, 37.9 min
final report (flow)                          +18.7 / +6.9 ps             +12.6 ps setup at SS, +6.2 ps hold at FF
cells                                        88,902, 2,786.6 um2         90,380, 2,889.7 um2
===========================================  ==========================  ==========================

The top's sign-off run in the second make (``signoff run signoff/bishamon.toml
-j 5``, 17:36 to 18:21 UTC):

::

   PASS  design, placement, size, structure, grid, equiv, crossings, parasitics, bench, coverage,
         corners, exceptions, constrained, sdc, power, routing, gatesim (24 of 24), lvs, mutants, levels, goals
   PASS  electrical   13 of 13 items passed (slew at SS 0 pins over, worst _08896_/Y 0.284 ns; TT 0.2515 ns; FF 0.2486 ns)
   PASS  slack        30 of 30 items passed (setup +19.5 ps at SS, hold +6.2 ps at FF)
   PASS  clocks       10 of 10 items passed (clock-pin slew 51.4 ps at TT; port skew 28.8 ps at SS)
   PASS  ir           VDD 1.5451 %, VSS 1.1889 % (at most 2)
   FAIL  rebuilt      1 of 4 items passed: the committed hand-off Liberty at SS, TT and FF was top-l4r3's
   FAIL  record       cell_area_um2: 2740.4, recorded as 2645.7 (within 52.9)
   OPEN  drc          rule/M4.W.3: 15767 markers [open: tool row]
   SIGNOFF FAIL bishamon (not signed off): 27 passed; failed: rebuilt, record; open: drc

Slew, which no earlier top had met after its detailed route, passes at
every corner with 36 ps to spare at SS, and so does every other check of
the layout; the M4.W.3 markers stay a tool row (15,767, tried again). The
two failures are of committed copies of this run's own outputs: the
hand-off Liberty (2,000 entries, from the new clock insertion and the
guard's hold cells) and the recorded cell area (+94.7 um2, most of it the
2,139 hold cells of the tree stage). The Liberty was copied into handoff/
from the run and the recorded figures renewed (``signoff run --only
size,slack,power,routing,exceptions,constrained,bench,rebuilt,record
--record``, then ``--only placement,macros,corners,parasitics,record
--record``): rebuilt then passes, and the whole run's checks stand at PASS
but for the drc tool row. So the top is OPEN on the tool row on this
layout, but from ``--only`` runs after the whole run, not from one whole
run; a clean ``make signoff`` at a commit that holds these copies is the
next step. ``signoff run --release`` was not run on the top.

Flat timing on the finish stage's extraction (``make OWN_SOURCE=flow
flat-timing``, beside the sign-off run): setup +13.1 ps at SS, hold
+11.5 ps at SS and +5.9 ps at FF, every bus-plan segment positive at both
corners (least: bank 2's request segment 0 at SS, hold +11.5 ps; bank 3's
request segment 2 at FF, hold +6.4 ps), FLAT TIMING PASS. Bank 1's return
hop, -2.2 ps at SS in top-l4r3, now passes, so its pending row is removed.

After the verdicts the second make ran the own checks on the sign-off run's
layouts (OWN CHECKS PASS: utilization, channels of 10.8 to 11.7 um, the long
leg's 3.64:1 and the SLVT share of 2.6%; FLAT TIMING PASS and BUS PLAN PASS,
with the figures above), the scan shift at every level (``SCAN_SHIFT PASS
bishamon: 8 of 8 chains, 44687 flops, 5877 cycles at 10 ns``, and each
partition's 8 chains), the four-state reset simulation (``RESET_X PASS: 605
edges, reset of 5 edges``) and the hand-off: the abstract read back and
placed in the partitioner's notch (``ABSTRACT CHECK PASS``), and the
integration notes' check failed, since the committed notes were those of
top-l4r3 (``INTEGRATION NOTES FAIL``); ``make`` ended with an error (exit 2)
on the top's FAIL and that check. The notes, the budgets and the bus plan
were then written from top-l4r4 (``make integration-notes``, ``make
handoff-docs``, with ``-o`` on the final layouts) and committed.

Run release-1.0: one make signoff from a clean checkout
-------------------------------------------------------

A fresh clone of commit 7fb04e6 with an empty build folder of its own
(``/var/cache/bishamon/s11``) ran one ``make -j3 SIGNOFF_CORES=5
SIGNOFF_CORES_bishamon=12 signoff`` from 19:06:54 to 23:17 UTC on
2026-12-27 (4 h 10 min), exit status 0. Nothing else was started in that
build folder. The make built every level from synthesis, ran ``signoff
run`` on each level, then the own checks, the scan shift, the four-state
reset simulation and the hand-off. The top's sign-off run had 12 cores,
since it runs alone after the partitions' runs (``SIGNOFF_CORES_bishamon``,
new in 7fb04e6); the partitions' runs had 5 each, beside the top's place
and route. A drc trial on other layouts (top sign-off record, "M4.W.3 with
the memories' LEF pins in the GDS") ran on 2 to 3 cores beside the
partitions until 20:45.

Stage ends, from the logs' times (6 threads each):

=================  ==========================================  ==========================================
Level              Stages (minutes)                             Views and sign-off
=================  ==========================================  ==========================================
bishamon_bank      synthesis and floorplan 0.5, global          views 20:32:49; ``signoff run`` (5 cores)
                   placement 1.3, placement 0.6, clock tree     to 20:42, SIGNOFF PASS
                   2.5, global route 3.2, detailed route
                   45.7, ECO 1.1, marker ECO 28.6, threshold
                   polish, fill and finish 1.7
bishamon_frontend  synthesis and floorplan 0.6, global          views 20:13:08; ``signoff run`` (5 cores)
                   placement 1.8, placement 0.8, clock tree     to 20:24:50, SIGNOFF PASS
                   4.9, global route 4.6, detailed route
                   34.6, ECO and marker ECO 1.9, threshold
                   polish 0.8, input branch stage 13.4, fill
                   and finish 1.5
bishamon           floorplan and bumps 20:33:50, placement      hand-off views 22:28:57; ``signoff run``
                   2.3, clock tree 2.6, global route 5.7,       (12 cores) 22:28:57 to 22:53:54, SIGNOFF OPEN
                   detailed route 36.7, ECO round 1 33.7,
                   ECO round 2 33.0, finish 0.6
=================  ==========================================  ==========================================

The layouts repeat the recorded ones. The front end's ``6_final.odb`` and
the top's databases up to the clock tree are byte for byte those of run
top-l4r4 (route-4 and top-l4r4); the bank's database differs in bytes, as
in top-l4r4, with the same timing view at SS byte for byte; every timing,
repair, route and area line of the top's stage logs from global route to
the finish is the same as in top-l4r4 (0 overflow, -12.9 ps at global
route, ECO rounds of 33 and 3 repeaters, 90,380 instances, 2,889.7 um2 of
cells in the flow's count, +12.6 ps setup at SS and +6.2 ps hold at FF in
the flow's final report). So the documents that name route-8, route-4 and
top-l4r4 (budgets, bus plan, integration notes, pictures) describe these
layouts too; the notes check of this run says so
(``INTEGRATION NOTES PASS: 5 sections of doc/integration.rst agree with run
top-l4r4``).

Verdicts in the make (the partitions' runs find no lock folder beside the
clone, so lock is N/A there):

::

   bishamon_bank        SIGNOFF PASS   28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   bishamon_frontend    SIGNOFF PASS   28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   bishamon             SIGNOFF OPEN   29 passed; open: drc; not applicable: lock, frozen, antenna, faults

The top's run, failing and noted items only:

::

   PASS  rebuilt      4 of 4 items passed (the committed abstract and Liberty equal the rebuilt ones)
   PASS  electrical   13 of 13 items passed (slew at SS 0 pins over, worst 0.284 ns)
   PASS  slack        30 of 30 items passed (setup +19.5 ps at SS, hold +6.2 ps at FF)
   PASS  ir           2 of 2 items passed (VDD 1.5451 %, VSS 1.1889 %, at most 2)
   PASS  lvs          7 of 7 items passed
           note: traced to their pins, and not checked inside: bishamon_bank, bishamon_frontend
   OPEN  drc          3 of 4 items passed, 1497 s
           fail rule/M4.W.3: 15767 of 'M4 vertical width may not be an even integer multiple of its
                minimum width' at (409.75, 271.68) in bishamon ... [open: tool: ...]
           note: the deck ran on 341 of the die's 1705 windows; --seed draws others
   PASS  levels       2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN bishamon (not signed off): 29 passed; open: drc; not applicable: lock, frozen, antenna, faults

So the top is OPEN on the M4.W.3 tool row alone, from one whole run, with
every other check passing (slew, setup, hold, IR drop, clocks, routing,
LVS, equivalence, gate simulation from every start, mutants, the rebuilt
views and the recorded figures).

After the verdicts, on the sign-off runs' layouts:

::

   FLAT TIMING PASS      setup +13.1 ps at SS, hold +11.5 ps at SS and +5.9 ps at FF (157,520 cells)
   BUS PLAN PASS         every segment positive at SS and FF (least hold +6.4 ps at FF, bank 3's
                         station 1 to u_bank3)
   OWN CHECKS PASS       utilization 50.8% / 55.0% at the start (55.6% / 60.7% routed), channels
                         10.8 to 11.7 um, long leg 3.64:1, SLVT 2.6% of the unit's cells
   SCAN_SHIFT PASS bishamon_bank: 8 of 8 chains, 7483 flops, 1224 cycles at 10 ns
   SCAN_SHIFT PASS bishamon_frontend: 8 of 8 chains, 10973 flops, 1660 cycles at 10 ns
   SCAN_SHIFT PASS bishamon: 8 of 8 chains, 44687 flops, 5877 cycles at 10 ns
   RESET_X PASS: 605 edges, reset of 5 edges, 3715 operations accepted, 3112 results taken
   INTEGRATION NOTES PASS: 5 sections of doc/integration.rst agree with run top-l4r4
   ABSTRACT CHECK PASS: build/handoff/bishamon.lef, 543.024 x 300.240 um, 803 signal pins and 84
                        bumps as in the database, placed in a 583 x 340 um die with a 394.6 x
                        149.2 um partitioner in the notch
   BUDGETS: negative slack at no port

The own-check report is the same as top-l4r4's, line for line.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release -j 4 --out ...`` on each level's
layouts of this run, from a worktree of commit 7fb04e6 beside the project's
folder (where the lock check finds the locked limits) whose build folder is
this run's: the partitions' during the top's place and route, the top's
beside the make's own run of the top.

::

   SIGNOFF PASS bishamon_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bishamon_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bishamon (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults

The top's release run (22:35 to 23:28 UTC) passes the lock and every other
check, and fails only on drc: the release bars allow no open item, and the
M4.W.3 tool row (15,767 markers, the same as in the make's run) is open.
The top is therefore not released as signed off; release 1.0 goes on from
this run's layouts with that row open, as the README says.

Run release-1.0b: release 1.0 rebuilt on a new machine
------------------------------------------------------

The machine that held release-1.0's build folder was replaced, and with it
every report of that run. To judge its flat timing with the verdict that
now covers all eight figures, the same make was run again: ``make -j3
SIGNOFF_CORES=5 SIGNOFF_CORES_bishamon=12 signoff`` on a fresh clone of
commit 5571a16 with an empty build folder, started 2026-12-28 15:24 UTC.
Between 7fb04e6 and 5571a16 only records, the README and a trial script
that the flow does not run changed, so the flow, RTL and constraints are
release 1.0's. This machine ran every stage about 1.5 times slower (bank
detailed route 72 min against 45.7, the top's 52.8 min against 36.7).

The layouts repeat release-1.0: the top's stage logs give the same timing
lines (-12.9 ps at global route with 0 overflow, +12.6 ps setup at SS and
+6.2 ps hold at FF in the flow's final report), and the sign-off runs give
the same verdicts and figures:

::

   bishamon_bank        SIGNOFF PASS   28 passed (setup +14.1 ps SS, hold +5.9 ps FF, VDD 0.881 %, VSS 0.825 %)
   bishamon_frontend    SIGNOFF PASS   28 passed (setup +3.7 ps SS, hold +6.0 ps FF, VDD 0.601 %, VSS 0.550 %)
   bishamon             SIGNOFF OPEN   29 passed; open: drc (M4.W.3, 15767, the tool row, signoff 1.6d)
                                       setup +19.5 ps SS, hold +6.2 ps FF, VDD 1.5451 %, VSS 1.1889 %,
                                       236.9 mW at TT, clock-pin slew 51.4 ps

The M4.W.3 tool row was thus run again at signoff 1.6d, with the same
15,767 markers.

The make ended with exit status 0 after 6 h 04 min (15:24 to 21:28). After
the verdicts: own checks, bus plan, scan shift of every level (bank 7,483,
front end 10,973 and top 44,687 flops, 8 of 8 chains each), the four-state
reset simulation (605 edges), the integration-notes check (5 sections agree
with top-l4r4), the abstract check and the budgets (negative slack at no
port) all pass, and the regenerated bus-plan table and budgets note equal
the committed ones (the clone's worktree stayed clean).

Flat timing with all eight figures judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The make's own checks ran the four functional sessions on the sign-off
runs' layouts. The two scan-shift sessions (``make own-flat-shift-sessions
OWN_SOURCE=signoff`` into a folder of their own, 3.1 min each at two
threads) were run after the top's verdict on the same layouts, the four
functional sessions copied beside them, and ``scripts/flat_timing.py`` of
commit 3eb2734 judged the six (report excerpt):

::

   Functional mode                                  Flat    Top with partition views  Sign-off run of the top
   Setup WNS at SS (ps)                             +13.1   +19.5                     +19.5
   Hold WNS at SS (ps)                              +11.5   +25.4
   Setup WNS at FF (ps)                             +100.1  +100.1
   Hold WNS at FF (ps)                              +5.9    +6.2                      +6.2
   Worst setup at the top's own endpoints, SS (ps)  +22.6   +19.5
   Worst hold at the top's own endpoints, FF (ps)   +8.4    +10.9

   Scan shift (flat)
   Setup WNS at SS (ps)           +9076.1
   Hold WNS at SS (ps)            +11.5
   Setup WNS at FF (ps)           +9163.1
   Hold WNS at FF (ps)            +7.0

   FLAT TIMING PASS

Every failing-endpoint count is 0. The worst shift hold at FF (+7.0 ps) is
the return credit from bank 3's second credit station into the bank's
result queue; at SS it is the front end's request register into station 0
(+11.5 ps). No figure is negative, so no ECO was needed.

Scan shift of the top
~~~~~~~~~~~~~~~~~~~~~

``tests/scan_shift/run.sh`` on the flow's final databases of the three
levels, run beside the make once the top's GDS was written (the make's own
scan shift of the same databases follows its verdicts):

::

   chain 0: 5583 flops, 5 partitions, inverted, scan_out 295/295 bits, flops 178656/178656 samples: PASS
   chain 1: 5585 flops, 5 partitions, inverted, scan_out 293/293 bits, flops 178720/178720 samples: PASS
   chain 2: 5588 flops, 5 partitions, true, scan_out 290/290 bits, flops 178816/178816 samples: PASS
   chain 3: 5585 flops, 5 partitions, inverted, scan_out 293/293 bits, flops 178720/178720 samples: PASS
   chain 4: 5584 flops, 5 partitions, true, scan_out 294/294 bits, flops 178688/178688 samples: PASS
   chain 5: 5588 flops, 5 partitions, true, scan_out 290/290 bits, flops 178816/178816 samples: PASS
   chain 6: 5585 flops, 5 partitions, inverted, scan_out 293/293 bits, flops 178720/178720 samples: PASS
   chain 7: 5589 flops, 5 partitions, inverted, scan_out 289/289 bits, flops 178848/178848 samples: PASS
   SCAN_SHIFT PASS bishamon: 8 of 8 chains, 44687 flops, 5877 cycles at 10 ns

This is the chain table of the integration notes.
