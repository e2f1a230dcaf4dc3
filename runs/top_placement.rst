Top-level placement
===================

The top was floorplanned on the L outline and placed with the partitions as
hard macros, timed by Liberty views written from the placed partitions, one
OpenROAD session per corner (``make place-bishamon TOP_VIEWS=place``, 4
threads). The partitions were the bank at ``FORWARD_DEPTH`` 6 (133.9 x 125.3
um) and the front end (104.5 x 125.3 um). The clocks are ideal at both
levels, because the partitions' views come from before their clock trees.

===========================  =============================================
Figure                       Value
===========================  =============================================
die, bounding box            397.4 x 436.3 um, L of 101,298 um2
worst setup slack at SS      +60.0 ps, ``rst_n`` to ``in_ready[3]``
total negative slack         0
instances                    17,172
row utilization              12.9%
global-route overflow        143 edges after 10 iterations (estimate)
run time                     1.5 min floorplan, 5.6 min placement
===========================  =============================================

The overflow lies at the mouths of the channels beside ``u_bank0`` and
``u_bank1`` (x 117 and 248 to 251 um, y 114 to 142 um), where the returns of
banks 1 to 3 leave the front end's east edge, turn into the north channel
and meet the request wires. The global router halves M6 over a partition's M5
obstruction, so it sees about half of the band over the bank's RAM row and
pushes the crossing into the north channel (63.5% of its derated tracks,
against 10.3% of the band). The next floorplan change is to give the band its
real capacity in the router (an explicit adjustment over the RAM rows) so
that the crossing moves onto M6, as planned.

.. image:: pictures/bishamon_3_place.png

The long leg is 2.7:1 against the specification's "about 3.5:1". With
partitions 125.3 um tall and a channel on each side, the leg cannot be much
lower than 149 um. This stands as a miss in signoff/pending.

Not run: the top's clock tree (it needs the partitions' views after their
own trees), routing, IR drop and the sign-off run.

Four partitions in the long leg (run top-l4)
--------------------------------------------

The floorplan now stands the front end and banks 0 to 2 in the long leg and
bank 3 with the output stage above bank 2 ("Top-level floorplan"). The top
was taken through its floorplan, placement, clock tree and global route
stages (``make global-route-bishamon``, 6 threads) in a build folder of its
own, on the partition flow's final views of the bank (route-6) and the front
end (route-3). No detailed route was run.

::

   floorplan: die 542.970 x 300.240 um, long leg 542.970 x 149.040 um (3.64:1), notch at x 396.522 y 149.040
   PASS long_leg_aspect: long leg 542.970 x 149.040 um is 3.64:1, target 3.5:1 +- 0.2 (3_place)
   bumps: 42 VDD bumps
   bumps: 42 VSS bumps

Crossings
~~~~~~~~~

The first placement stood every front-end station west of ``u_bank0`` and
every bank station beside its ports, with the global router's earlier
settings (M6 left underated, the band halved by the router). Each later
trial changed one thing on the same floorplan. Nets at
placement's estimate, use of derated tracks in brackets:

=========================  ============  ============  ============  ============  ========
Trial                      Band over     North over    Band over     North over    Overflow
                           ``u_bank0``   ``u_bank0``   ``u_bank1``   ``u_bank1``   edges
=========================  ============  ============  ============  ============  ========
router as before           67 (12%)      234 (56%)     11 (2%)       162 (39%)     848
band opened for the        158 (28%)     169 (40%)     20 (4%)       162 (39%)     366
router
banks 1 and 2 stationed    196 (35%)     311 (74%)     73 (13%)      271 (65%)     0
at the band's height
and repeaters kept off     183 (33%)     321 (77%)     130 (23%)     227 (54%)     0
the partitions
bank 1 beside its ports,   200 (36%)     195 (47%)     168 (30%)     198 (47%)     0
bank 2 at the band
=========================  ============  ============  ============  ============  ========

With the band halved, the router put bank 2's buses in the south channel
beside the output bus and bank 3's in the north channel, and the overflow
lay beside the bank stations west of ``u_bank1`` and ``u_bank2``. With the
band opened and bank 2's station at the band's height, its hop ran over both
RAM rows, but the repeaters of the long hops were placed in the north
channel and the hops followed them there. The timing-driven placement keeps
the repeaters that its repair inserts and spreads them into the nearest free
rows. Two ways to have fewer of them were tried and not kept: with
``-keep_resize_below_overflow 0`` the repair after placement inserted 4,815
buffers and left 1,358 edges of overflow, and estimating the top's wires on
M6 changed the repair's count little (3,982 against 4,740 in the first
timing-driven iteration). The last row is the plan that stands: bank 1's hop
takes the south channel, bank 2's the band and bank 3's the north channel.

After the global route stage's repair passes every crossing is still within
its 70% (``reports/5_1_grt.crossings.rpt`` of the third attempt below):

::

   crossing                       layers     tracks    free  derated  budget   nets   use %
   over u_bank0 RAM row           M6            777     747      560     392    149   26.6%
   north channel over u_bank0     M2/M4/M6      608     559      419     293    248   59.2%
   south channel under u_bank0    M2/M4/M6      741     678      508     355    272   53.5%
   over u_bank1 RAM row           M6            777     747      560     392    169   30.2%
   north channel over u_bank1     M2/M4/M6      608     559      419     293    203   48.4%
   south channel under u_bank1    M2/M4/M6      741     678      508     355    121   23.8%
   over u_bank2                   M7           2092    1816     1362     953      8    0.6%
   over u_bank3                   M7           2092    1816     1362     953    109    8.0%
   channel west of u_bank2        M3/M5/M7      752     702      526     368    323   61.4%
   strip west of u_bank3          M3/M5/M7      752     702      526     368    131   24.9%

Placement repeats
~~~~~~~~~~~~~~~~~

Two placements of the same sources from one floorplan at 6 threads differed
from the first Nesterov iteration on (``Iter 1, overflow: 0.335, HPWL:
500310241`` against ``500365053``), before any timing-driven step. The
start positions already differed: ``path_stations`` sorted each path's nets
as database handles, whose text is an address, so the stations were packed
in another order in each run. With the nets kept in pin order, three
placements at 6 threads gave byte-identical ``3_1_place_gp.odb`` and, with
the clock pin at the inside corner, byte-identical ``3_place.odb``. On the
final floorplan ``3_1_place_gp.odb`` is again byte-identical, the DEF written
from each of three ``3_place.odb`` is identical and so is the clock tree
stage's log after two of them, but the databases differ in 29 to 63 bytes of
internal tables that the DEF does not carry. Runs at 8 threads were not
made, since this work was held to 6; the top's stages now run at 6
(``TOP_THREADS``).

Clock tree
~~~~~~~~~~

The first tree left the top's registers 311 ps apart at SS. The tree
builder had cloned the registers' root buffer and fed the clone from the
port, so the delay buffers that bring the registers to the partitions' level
went in front of the original root only and delayed the eastern areas
alone. With every clone delayed the spread was 49 ps, but hold at FF then
missed by 17.9 ps on the lane inputs into the front end: from the clock pin
at the inside corner, 530 um from the front end's clock pin, the top's
registers needed about 170 ps of delay buffers to meet the front end at SS,
and at FF the partitions came 25 to 45 ps after them. The clock pin now
enters in the middle of the long leg's notch edge:

::

   clock: registers SS late  min 670.7 p1 681.7 mean 696.5 p99 712.6 max 715.5 spread 44.8 ps
   clock: SS top registers 652.4 ps, partitions' registers -1.0 to 7.7 ps from them
   clock: FF top registers 393.5 ps, partitions' registers 10.4 to 30.2 ps from them
   timing: 4_cts setup at SS, WNS -11.6 ps, TNS -18.1 ps
   timing: 4_cts hold at FF, WNS 10.0 ps, TNS 0.0 ps

Global route
~~~~~~~~~~~~

The first attempt stopped in the second repair pass on ``[ERROR EST-0104]
inconsistent parasitics state``: the banks had been put back on their own
abstract between the global route and the repair on its parasitics. The
stage now swaps them once before its first global route and once after its
last. The second attempt ran its three passes:

::

   Total          4774360        716484           15.01%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:26
   timing: 5_1_grt_before_repair at SS, WNS -80.4 ps, TNS -80.4 ps, 1 setup violations
   timing: 5_1_grt setup at SS, WNS -29.2 ps, TNS -814.0 ps
   timing: 5_1_grt hold at FF, WNS 6.6 ps, TNS 0.0 ps
   Error: 5_1_grt.tcl, 128 flow: 0 overflow edges and setup WNS -29.2 ps after repair, so no detailed route

The global route has no overflow and took 26 s (4.5 to 7 min on the earlier
outline). Every one of the 20 worst paths ran from the ``res_ready[3]`` pin
into lane 3's queue indices and result registers, the class of path that
misses flat setup on top-route-6. The worst carried two hold buffers in
series on the input's stem, 188 ps at SS, and hold through them had 40 ps to
spare on the global routes at FF: the tree's hold repair and the first
repair pass had put them there when hold was short, and the setup repair
held every hold cell. The stage's setup repair may now resize and remove
hold cells, and hold is repaired after it as before. The third attempt:

::

   route: repair pass 1, 0 overflow edges and 14 slew misses on the new global routes
   route: repair pass 2, 0 overflow edges and 5 slew misses on the new global routes
   route: repair pass 3, 0 overflow edges and 6 slew misses on the new global routes
   timing: 5_1_grt setup at SS, WNS -22.6 ps, TNS -100.7 ps
   timing: 5_1_grt hold at FF, WNS 8.7 ps, TNS 0.0 ps
   Error: 5_1_grt.tcl, 130 flow: 0 overflow edges and setup WNS -22.6 ps after repair, so no detailed route

The ``res_ready[3]`` paths now meet setup (+0.3 ps), and the 6 endpoints
that miss all start at the top's reset register ``top_reset_n``: the valid
and credit bits of the front-end stations west of ``u_bank0`` and of bank
1's return station, up to about 480 um from the register, which placement
put at the inside corner among the output stage that it also resets. The
stage still stops at its -20 ps floor and leaves ``5_1_grt_failed.odb``. A
run of the whole stage sequence again from the floorplan gave the same
figures to the tenth of a picosecond.

A trial that packed the top's reset register in the north channel over
``u_bank1`` picked the top's flop with the most direct loads, which after
synthesis is a clock gate of the output stage (42 loads) and not the reset
register, whose loads hang on gates; setup fell to -99.0 ps at global route,
and the code was not kept.

=============================  ==================  ==================
Figure                         top-route-6         top-l4
=============================  ==================  ==================
long leg                       397.4 x 149.0 um,   543.0 x 149.0 um,
                               2.7:1               3.64:1
bounding box                   173,387 um2         163,021 um2
band over ``u_bank0``          11 nets (2.0%)      149 nets (26.6%)
north channel over             352 nets (84.0%)    248 nets (59.2%)
``u_bank0``
global route overflow          0                   0
setup at SS after the tree     +0.4 ps             -11.6 ps
hold at FF after the tree      +10.0 ps            +10.0 ps
setup at SS, global route      -8.4 ps             -22.6 ps (stage
                                                   stopped)
hold at FF, global route       +8.8 ps             +8.7 ps
=============================  ==================  ==================

.. image:: pictures/bishamon_4_cts.png

The picture is the tree's database of top-l4, drawn by
``scripts/layout_png.py`` (``make runs/pictures/bishamon_4_cts.png PICTURE_STAGE=4_cts``): the
front-end stations stacked in the channel west of ``u_bank0``, bank 1's and
bank 2's bank stations west of their banks, bank 3's in the strip beside it,
the output stations in the south channel and at the inside corner, and the
output stage along the north edge of the short leg.

Not run: the detailed route, extraction, the top's sign-off, the static drop
on the new grid, flat timing and the bus-plan table, and the 6 slew misses
left on the last global route (2 on top-route-6) were not looked into. The
next step is the top reset register's paths, so that the global route stage
writes its database for the detailed route.

Top-l4r: the reset register at the middle of its loads
------------------------------------------------------

The placement now holds the top's reset register at the centre of the box
around its loads (``stations: top_reset_n held at 321.4, 148.0 um, the
middle of its 63 loads``), on the notch edge of the long leg. The run was
made in a build folder of its own on the bank's route-8 views, from a
database whose ECO left shorts at one RAM's pins (the views' timing and pins
are those of the final route-8, setup +14.1 ps and hold +5.8 ps against
+5.9 ps), and its finish stage then ran in the main build folder on the
final route-8 and route-3 GDS. The front end, rebuilt there through the
changed shared stage scripts, came out byte for byte as route-3.

::

   timing: 3_place at SS, WNS 38.2 ps, TNS 0.0 ps, 0 setup violations
   timing: 4_cts at SS, WNS -2.0 ps, TNS -7.7 ps, 8 setup violations
   timing: 5_1_grt at SS, WNS 2.5 ps, TNS 0.0 ps, 0 setup violations
   route: 0 overflow edges after repair, 0 allowed
   route: 0 violations left by the detailed router
   timing: 6_final at SS, WNS 15.0 ps, TNS 0.0 ps, 0 setup violations
   timing: 6_final hold at FF, WNS -24.9 ps, TNS -976.2 ps

Setup is met on the extracted routes, but hold at FF misses on 153
endpoints, all inputs of ``u_bank2`` and ``u_bank3`` (``req_data``,
``ret_credit``) from their bank stations. After the detailed route the two
banks' clock pins at the far end of the short leg arrive later than on the
global routes, while the top's own registers arrive earlier:

==========================  ===============  ===============
FF, early clock             global route     routed
==========================  ===============  ===============
top registers, mean         394.5 ps         380.2 ps
``u_bank2`` registers       +18.6 ps         +45.6 ps
``u_bank3`` registers       +19.4 ps         +56.2 ps
==========================  ===============  ===============

The route-8 bank also asks 11 ps more hold at its request inputs than
route-6 (104.2 ps against 93.1 ps at FF). The top had no repair after the detailed
route, so a hold ECO on the routed database is now a stage of its own
(``5_3_eco``): the extraction runs in one session (``5_3_extract``), since
extraction drops the router's patches from the wires in memory, and the
repair in a second one on that SPEF, with every placed cell locked, the
fillers taken out, the changed nets' wires removed, a global route of those
nets alone and the detailed router keeping every other wire.

::

   eco: setup 15.0 ps, hold -24.9 ps, repairing hold
   [INFO RSZ-0046] Found 244 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 239 hold buffers.
   eco: 478 nets changed by the hold repair
   [INFO GRT-0018] Total wirelength: 2134 um
   route: 0 violations left by the detailed router
   flow: wrote 5_3_eco.odb after 33.2 min on 6 threads
   timing: 6_final at SS, WNS 14.4 ps, TNS 0.0 ps, 0 setup violations
   timing: 6_final hold at FF, WNS -11.4 ps, TNS -22.7 ps

The first try stopped on ``RSZ-0060 Max buffer count reached`` at 1% of the
instances; the stage allows 5%. Hold into ``u_bank2`` and ``u_bank3`` is
met after the ECO. Four endpoints still miss at FF, all from the lane input
ports (``in_data[254]``, ``in_data[255]``, ``in_data[511]`` and one more)
into ``u_frontend``, by up to 11.4 ps, which the repair left (RSZ-0064).

Sign-off of top-l4r
-------------------

``signoff run signoff/bishamon.toml --record -j 6`` on top-l4r after its
hold ECO, with the bank's route-8 and the front end's route-3:

::

   FAIL  slack        fail setup/func/SS: -0.006791 ns (at least 0), in_valid[2] to u_frontend/in_valid[2]; 15 of 8828 endpoints miss
   OPEN  electrical   slew/func/SS: 10 pins over; worst _13750_/A 0.3643 ns (at most 0.32)
   OPEN  ir           drop/VDD: 2.1379 % (at most 2), 15 mV at u_bank0 (184.032, 61.122); drop/VSS 1.824 % passes
   OPEN  drc          rule/M4.W.3: 15485 markers (tool row)
   FAIL  gatesim      nothing fails under the pending row bishamon:gatesim:final/*: remove the row
   FAIL  levels       bishamon_frontend: its report says PASS, but changed since: rtl/bank/...
   PASS  routing, lvs, equiv, clocks, power, mutants, coverage, bench and the rest
   SIGNOFF FAIL bishamon (not signed off): 23 passed; failed: gatesim, slack, levels; open: ir, drc, electrical

Hold at FF is met at sign-off (+3.8 ps), and so is the clock-pin slew
(47.9 ps). The gate simulation now passes from every random start, with the
bank's stronger reset gate, so its pending row was removed. The levels check
failed because the front end's recorded run predates the bank's RTL change,
which the front end's bench reads; the front end's run was repeated. Setup
misses on the lane inputs into the front end, where the hold ECO put its
buffers on the input stems (a new pending row), and the slew, VDD drop and
M4.W.3 rows stand with top-l4r's figures. The bounding box is 543.0 x
300.2 um (163,038 um2), 126,405 cells at all levels, 409 mm of top wire.
The flat timing, bus-plan table and scan shift were not run on top-l4r.

After the front end's repeated run and the pending rows brought to top-l4r,
``signoff run signoff/bishamon.toml --only levels,gatesim,slack`` on the same
layout gives levels PASS (both partitions' runs PASS), gatesim PASS (24 of
24 from every start) and slack OPEN on the listed setup miss. The whole run
was not repeated; with these three results every failing item of top-l4r is
on the pending list, that is SIGNOFF OPEN.

Port budgets counted from sign-off's registers
----------------------------------------------

The SDC counts every port budget from the register nearest the mean clock
arrival (``at_mean_arrival`` of the sign-off tool's SDC helper), and picks
that register from the timing that it sees when it is read. Three things
made the top's flow time the lane inputs and ``res_ready`` apart from
sign-off:

- The global-route and ECO stages read the SDC before any parasitics, so
  the register was picked on unloaded wires. Read again by hand on
  top-l4r's routed database and its extracted SPEF (``5_route.odb``,
  ``5_3_eco_before.spef``, both corners in one session): with the SDC read
  first, hold at FF on ``u_frontend/in_valid[2]``, ``in_valid[1]``,
  ``in_data[254]`` and ``in_data[383]`` was -5.9, -6.7, -12.4 and -7.8 ps;
  with the parasitics read first, +11.7, +10.9, +5.2 and +9.8 ps. The ECO
  of top-l4r had read the SDC first and put hold buffers on those stems,
  and sign-off then read hold +41.7 ps and setup -6.8 ps at
  ``in_valid[2]``.
- The stages that time SS and FF in one session get one register for both
  corners, the one least far from both means, while sign-off times each
  corner in a session of its own and takes the register nearest that
  corner's mean. On a trial placement of the new flow (below) the shared
  register stood 29 ps after the SS mean, so the flow read the input ports
  29 ps worse at SS than sign-off.
- The clock-tree stage read the SDC again after the tree, before the
  tree's parasitics were estimated.

Fix (``flow/bishamon/budgets.tcl`` and the stages that source it): the
clock-tree, global-route and ECO stages read the SDC once their parasitics
are in, and read a copy of it in which every max budget counts from the
register nearest the SS mean and every min budget (``-add_delay``) from the
one nearest the FF mean, as sign-off's one-corner sessions do. The
committed SDC is unchanged. The clock-tree stage removes the budgets of its
first reading, which name no register before the tree, so that none stays
behind the min budgets that the second reading adds.

Trial of the new flow: floorplan, placement, clock tree and global route of
top-l4r's inputs, in a build folder of its own at 3 threads (the placement
is not the one that 6 threads gives), on the partitions' views of top-l4r.
The same placement was taken through the clock tree and the global route
twice, with the budgets counted from one register for both corners and from
each corner's register (the clock tree kept 1,222 and 1,204 hold cells):

==================================  ======================  ======================
Global route, SS                    one register, both      each corner's register
==================================  ======================  ======================
setup WNS before repair             -14.5 ps (40 ends)      +2.1 ps (0 ends)
setup WNS after repair              -12.6 ps (21 ends)      +3.0 ps
hold WNS at FF after repair         +8.1 ps                 +8.4 ps
overflow                            0                       0
slew misses on the last routes      8                       8
==================================  ======================  ======================

The hold ECO with the budgets read on the extracted parasitics, each
corner's register, was run on top-l4r's routed database (``5_route.odb``,
whose stems carry the hold buffers of the earlier stages): it found 84
endpoints that miss hold with its 5 ps margin, against 244 in top-l4r's
own ECO, and inserted 82 buffers against 239.

Run top-l4r2 (the whole make signoff from a clean checkout)
------------------------------------------------------------

The top of the whole ``make signoff`` run recorded in the clean sign-off
record, on the bank's route-8 and the front end's route-3 rebuilt in the
same run (both byte for byte as recorded), with the M7 pairs at the
partitions' middles, the budgets counted from each corner's register and
the ECO's slew step. Stage times at 6 threads: floorplan 1.6 min,
placement 3.0, clock tree 3.4, global route 8.4, detailed route 40.7, ECO
41.0 (its detailed route of the changed nets 35 min), finish 0.2 min plus
streaming.

===========================================  ==========================
Figure                                       top-l4r2
===========================================  ==========================
clock tree, hold cells                       1,204
global route, setup WNS at SS before repair  +2.1 ps
global route, setup WNS at SS after repair   +3.0 ps, hold +8.4 ps at FF
global route, overflow                       0
detailed route, markers                      0 (40.7 min)
routed and extracted, setup / hold           +15.9 ps / -19.5 ps (192 endpoints)
ECO                                          71 hold buffers, 40 drivers resized, 618 nets routed again, 0 markers
===========================================  ==========================

The hold repair of the ECO stopped at -9.6 ps (``RSZ-0064``) on
``u_frontend/in_data[254]``: the lane inputs' opcode bits feed both the
front end's input register, a short path that misses hold at FF, and its
ready and credit logic, a long path with little setup to spare, so a hold
buffer on the stem would cost the setup that the long path needs.

The detailed route of top-l4r2 left 12 pins over 0.32 ns at SS on its
extracted routes, up to 0.451 ns (``_13762_/A``; timed by hand on
``5_route.odb`` and the ECO's SPEF with the stage's constraints). The ECO's
slew step resized 40 drivers of the 75 pins over 0.304 ns (16 INVx1 to
INVx8, 16 BUFx2 or BUFx3 to BUFx12f, 4 BUFx12 or BUFx16f to BUFx24, 4 INVx2
or INVx3 to INVx8). Sign-off then read 3 pins over 0.32 ns at SS (top-l4r:
10), up to 0.392 ns at ``wire12045/A``, whose slew had been under 0.32 ns
before the ECO. Its net, a 138 um
hop from the channel west of ``u_bank0`` to the channel east of it, was
routed again after its driver became a BUFx24, and with every other wire
kept the only room was M2 in the south channel: 137.7 um of M2 and 50.1 um
of M3, where top-l4r's route had 52.8 um of M4 and 61.7 um of M5 besides
87 um of M2. So a driver resized after the detailed route helps where its
net keeps its layers and hurts where the new route falls to M2; the other
two misses (``_08129_/A`` 0.335 ns, ``_08079_/A`` 0.326 ns) are loads of
nets driven by BUFx24 cells at the east die edge, resized too.

Trial: strong drivers on long hops before the global route
-----------------------------------------------------------

Every slew miss of top-l4r and top-l4r2 is the one load of a hop of 130
to 180 um (one 284 um) from a buffer or inverter, across a bank or along a
channel. A trial made the driver of every such hop over 120 um a BUFx12f
(for a weaker buffer) or an INVx8 (for a weaker inverter) at the start of
the global-route stage, before the routes are planned, on the same
placement and clock tree as the port-budget trial above (3 threads, the
partitions' views of top-l4r). It resized 977 drivers. The global route
then had 12 slew misses after its last repair pass (8 without), and after
the detailed route (0 markers, 79.7 min at 3 threads) 8 pins were over
0.32 ns at SS on the extracted routes, up to 0.405 ns (``_07881_/A``),
with setup +23.9 ps and hold -14.0 ps before any ECO. top-l4r2 had 12 pins
up to 0.451 ns at that point. It narrows the misses but does not close
them, at the cost of 977 larger cells, and it is not in the flow; the trial
was stopped before its ECO. Of top-l4r's ten misses, six ran 135 to
177 um on M6 from a BUFx2, BUFx3 or INVx2, which a stronger driver helps,
and four ran most of their length on M4 or M2 (87 to 139 um), as
``wire12045/A``'s net does in top-l4r2 (138 um of M2), which a stronger
driver barely helps (a BUFx12 on 87 um of M2 gave 0.335 ns). What is left
is the layer that the detailed router gives a long hop.

Trial: the routed ECO with the slew nets on M4 to M7 (run top-l4r2-eco)
------------------------------------------------------------------------

The third attempt recorded under the slew row above left the layer of a
long hop as the cause. The global router gives a layer range of its own
only to clock nets that reach no register clock pin (``set_routing_layers
-clock``), so the ECO stage now types the nets of its slew pins CLOCK for
its one global route, which keeps them on M4 to M7 apart from their pin
access, and SIGNAL again before the detailed route follows their guides
(flow/bishamon/5_3_eco.tcl). Its limit is 280 ps at SS on the flow's
extraction, 12.5% under the specification's 0.32 ns, since sign-off's
extraction read the misses of top-l4r2 up to 10% slower. In the same
stage, the top's repair stages now count the partitions' clock and input
paths, which their views carry without the SDC's derates, as clock
uncertainty at each partition's clock pin: 40 ps more for setup and 12 ps
more for hold (flow/bishamon/budgets.tcl), from top-l4r2's flat timing
against the views (38 ps at the lane inputs at SS, 11.5 ps at the hops
into ``u_bank3`` at FF).

The trial ran the new ECO stage and the finish stage by hand on
top-l4r2's routed database (``5_route.odb`` and its ECO SPEF, the
partitions' views of top-l4r2, 6 threads), then ``signoff run --only
electrical,slack,routing``:

=======================================  ====================  ====================
Figure                                   top-l4r2              trial
=======================================  ====================  ====================
pins over the ECO's limit at SS          75 (at 304 ps)        126 (at 280 ps)
drivers resized                          40                    73
nets routed on M4 to M7                  none                  93 (13,780 um of global route, 434 um below M4 at the pins)
hold buffers, ECO                        71                    61 (stopped at -22.8 ps on ``u_frontend/in_valid[0]``)
ECO stage time                           41.0 min              52.2 min, 0 router markers
sign-off slew at SS                      3 pins up to 0.392 ns 0 pins; worst 0.311 ns (``_08897_/Y``)
sign-off slew at TT / FF                 3 pins                0 pins; worst 0.289 / 0.286 ns
sign-off setup at SS                     -0.4 ps               +7.6 ps
sign-off hold at FF                      -9.1 ps (4 endpoints) -10.4 ps (9 endpoints, lane inputs into ``u_frontend``)
sign-off routing                         pass                  pass
=======================================  ====================  ====================

The slew class closes on the routed database, with 9 ps to spare at SS.
The hold misses that remain are those of the lane inputs at the front
end's pins, which the front end's own input-branch stage addresses (front
end route-4, partition sign-off record), since from the top every buffer on
those stems costs the ready logic's setup.

The same trial ran again with the front end's route-4 in place of route-3
(its views and GDS; the top's routed database and ECO SPEF of top-l4r2 as
before): the ECO found 179 hold misses on the views before repair, put 50
hold buffers (its repair ended at -2.7 ps on ``u_frontend/in_data[254]``
against the 12 ps guard, so at +9 ps without it), resized the same 73
drivers and raised the same 93 nets, and routed 518 nets again with 0
router markers (47.8 min). ``signoff run --only electrical,slack,routing``
on it, with the slew, setup and hold rows taken off the pending list:

::

   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst _08897_/Y 0.3114 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
         setup/func/SS 0.00536 ns (at least 0), res_ready[2] to res_data[139]$_DFFE_PP_/D
         hold/func/FF 0.007154 ns (at least 0), u_output_stage.g_lane[2].u_queue.entry_data[169]$_DFF_P_/QN
                      to u_output_stage.g_lane[2].u_queue.entry_data[421]$_DFF_P_/SI
   PASS  routing      6 of 6 items passed

So on top-l4r2's layout the three classes close together: slew by the
raised nets, the lane-input hold by the front end's branch stage, and the
lane-input setup since the top's hold repair no longer needs those stems.
This is a trial by hand on a routed database, not a run of the flow from
its floorplan; the flow's own run is top-l4r3 below.

Run top-l4r3 (the front end's route-4, the ECO's slew nets on M4 to M7)
------------------------------------------------------------------------

The top rebuilt by ``make -j3 THREADS=4 SIGNOFF_CORES=5 signoff`` in a
kept build folder, on the bank's route-8 (its stages rerun from the fill
stage after the fill script changed, final database byte for byte as
route-8) and the front end's route-4, with the partition input guard of the
repair stages and the ECO's slew nets on M4 to M7 (above).

First attempt: the global-route stage stopped on its floor, at -20.4 ps
setup after repair (-34.9 ps before; 33 endpoints), from ``res_ready[3]``
into ``res_data[218]``: an HB4xp67 of 95 ps at SS that the tree stage's hold
repair had put on the port's stem, behind which the long paths to the
output stage's data registers (clocked 89 ps before the reference register
at SS) had no time left. Timed on that database, the buffer's two loads were
``_13622_/C`` (hold 29.3 ps, setup 127.3 ps) and ``_11616_/A`` (hold 41.5
ps, setup -19.1 ps): the buffer served the first branch, which had room for
it at its own pin, and was paid for by the second. This is the same case as
the front end's lane pins (design review B7), in the top's own logic, and
the same remedy went into the top's tree and global-route stages
(flow/lib/hold_branches.tcl): before the resizer's hold repair, each
register pin that a path from the top's own input ports reaches with less
hold than the stage's margin takes delay cells at the pin, or in front of
the input pin nearest it on its worst hold path that has the setup room.

Second attempt (the same placement):

===========================================  ====================  ====================
Figure                                       first attempt         second attempt
===========================================  ====================  ====================
branch delay cells, tree stage               none                  32 at 30 pins (19 ahead of the register, 1 pin left to the resizer)
hold cells after the tree stage              1,244                 1,275
tree stage, setup at SS / hold at FF         -0.8 / +10.0 ps       -7.3 / +10.0 ps
global route, setup before repair            -34.9 ps              -23.1 ps
branch delay cells, global-route passes      none                  5, 1, 0
global route, setup / hold after repair      -20.4 / +8.9 ps       -9.3 / +7.3 ps
global route, overflow                       0                     0
===========================================  ====================  ====================

The tree stage's worst path is now ``res_ready[0]`` into the output queue's
``count[1]``, which carries a branch cell (80 ps at SS) and a stem HB4xp67
that the resizer added after it for another endpoint (92 ps): the branch
step does not keep the resizer off a stem whose other branches still need
hold. The output stage's registers stand about 95 ps before the SS
reference register, which is what leaves those paths short.

The rest of the second attempt, in the same ``make signoff``:

===========================================  ==========================
Figure                                       top-l4r3
===========================================  ==========================
detailed route                               1 marker after the route stage, 70.3 min (beside the two partitions' sign-off runs)
routed and extracted, setup / hold (flow)    +23.4 ps / -5.2 ps (6 endpoints, with the 12 ps guard)
ECO, pins over 280 ps at SS                  128
ECO                                          6 hold buffers, 73 drivers resized, 92 nets raised (13,523 um of global route, 973 um below M4), 177 nets routed again, 0 markers, 46.7 min
final report (flow, SDC before extraction)   setup +18.7 ps at SS, hold +6.9 ps at FF
cells                                        88,902 instances, 2,786.6 um2
===========================================  ==========================

Sign-off of top-l4r3
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bishamon.toml -j 5`` in the same ``make``:

::

   FAIL  electrical   slew/func/SS: 3 pins over; worst place10509/A 0.3813 ns (at most 0.32), _08821_/A 0.3623 ns
                      slew/func/TT and FF: 2 pins over (0.3717 / 0.367 ns at place10509/A)
   PASS  slack        30 of 30 items passed (setup +15.6 ps at SS, res_ready[1] to res_data[91]; hold +6.9 ps at FF)
   OPEN  drc          rule/M4.W.3: 15644 markers [open: tool row]
   FAIL  rebuilt      the committed hand-off Liberty was top-l4r2's
   FAIL  record       setup_slack_ns: 0.015634, recorded as -0.006791 (within 0.0187)
   PASS  routing, lvs, ir (VDD 1.5449%, VSS 1.1889%), clocks (48.3 ps at TT), gatesim, mutants, equiv,
         levels, goals and the rest
   SIGNOFF FAIL bishamon (not signed off): 27 passed; failed: electrical, rebuilt, record; open: drc

The slew row had been taken off the pending list before the run, on the
trial's evidence above; the two misses named are the one loads of hops of
222 and 213 um driven by a BUFx12f, which the ECO had raised: 154 and
149 um of M4, 54 and 64 um of M5. The row is back with these figures. The
hand-off Liberty was copied from the run (``--only rebuilt`` then passed),
and ``--only slack,electrical,rebuilt,record --record`` renewed the
recorded slack (electrical OPEN on the row), so the top stands OPEN on
listed misses, as after top-l4r2, but not from one whole run.

Trial: the raised nets on M6 and M7 (run top-l4r3-m6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ECO by hand on top-l4r3's routed database and ECO SPEF, with the
raised nets' lowest layer at M6 instead of M4 (a one-line change, not in
the flow): of 13,526 um of global route on the 92 raised nets, 4,906 um
still fell below M6, where M6 and M7 had no room, and after its detailed
route (0 markers, 51.0 min) ``--only electrical,slack,routing`` read 2 pins
over at SS, up to 0.3545 ns (``_09276_/A``; ``place11221/A`` 0.331 ns), none
at TT (worst 0.312 ns) or FF, with slack and routing passing (setup
+17.9 ps, hold +6.9 ps). So upper layers narrow the class on this
placement but do not close it; the longest hops need a repeater place.

Trial: repeaters on the long hops and a guard on partition outputs (run top-l4r3-rep)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes to the top's repair, tried by hand on top-l4r3's routed
database and its ECO SPEF (the partitions' route-8 and route-4 views, 4
threads), before they went into the flow:

* In the ECO stage, a slew pin more than 120 um from its driver gets a
  BUFx12f halfway; where that point lies over a partition, the repeater
  stands 3 um outside the partition's nearest edge, in the channel that the
  hop's route takes round it. Both halves are raised to M4 to M7 like the
  other slew nets. The two pins named in top-l4r3's sign-off are hops of
  153 um from driver to load across ``u_bank1`` and ``u_bank0`` at the RAM
  row, routed 222 and 213 um through the north channel.
* In the tree, global-route and ECO stages, the hold uncertainty at the
  clock pin of every top register that a partition output reaches without
  a register between is 20 ps larger than the SDC's (849 registers), for
  the return hop that flat timing read at -2.2 ps of hold at SS against
  +14.2 ps through bank 1's view (doc/budgets.rst, the top's repair guards).

The ECO stage, as then written (repeaters by ``insert_buffer``), found the
same 128 pins over 280 ps at SS and 684 hold endpoints under the guard
(-10.2 ps; the guard also covers the registers' scan inputs, so 654 of the
new hold cells stand on shift paths), put 683 hold cells and 29 repeaters,
resized 45 drivers, and routed 1,530 nets again with 0 router markers in
76.3 min. The finish stage by hand, then ``signoff run --only
electrical,slack,routing``:

===========================================  ====================  ====================
Figure                                       top-l4r3              trial top-l4r3-rep
===========================================  ====================  ====================
sign-off slew at SS                          3 pins up to 0.381 ns 1 pin, 0.341 ns (``_09276_/A``)
sign-off slew at TT / FF                     2 pins / 2 pins       0 / 0
sign-off setup at SS                         +15.6 ps              +15.8 ps
sign-off hold at FF                          +6.9 ps               +6.9 ps
routing                                      pass                  pass
flat setup at SS (own check)                 +6.6 ps               +6.5 ps
flat hold at SS (own check)                  -2.2 ps               +16.8 ps
===========================================  ====================  ====================

Every pin that the repeaters served passes. The one pin left is another
hop across ``u_bank0`` (140 um from driver to load, below the RAM row, so
round the south channel), which the stage had read at 258 ps before its
repair and did not list. Its net was not among the 1,530 and kept its
BUFx3 driver, yet the flow's own extraction of the result reads 341 ps, as
sign-off does; what changed it (the detailed router's moves of wires
beside the nets it routes, or new neighbours) was not traced. Two
changes went into the flow from it (flow/bishamon/5_3_eco.tcl): the ECO runs
twice, the second round judging the first round's routes on their own
extraction, and the repeater is made in the database, since
``insert_buffer`` ran a legalization of some 700 cells on each call. The
flat hold at FF of this trial was not taken (its session was stopped).

The flow's form of the change, again by hand on top-l4r3's routed database
and ECO SPEF (4 threads): the first round (5_route to 5_3_eco_1; repeaters
made in the database) found the same 128 pins and 684 hold endpoints, put
29 repeaters and the same hold cells, resized 45 drivers and routed 1,530
nets again (the new hold cells' nets are most of them), 0 markers, 54.8
min. The second round (5_3_eco_1 to 5_3_eco) read setup +23.6 ps and hold
+2.2 ps on the first round's extraction and 37 pins over 280 ps, 33 of them
bank scan pins that a bank drives and the stage leaves as they are; it put
3 more repeaters (among them the one for ``_09276_/A``), resized 4 drivers,
routed 30 nets again, 0 markers, 57.6 min (most of it the detailed router's
passes over the whole top). The finish stage, then ``signoff run --only
electrical,slack,routing``:

::

   FAIL  electrical   13 of 14 items passed
         slew/func/SS pass 0 pins over; worst _08853_/Y 0.2822 ns (at most 0.32)
         slew/func/TT pass 0 pins over; worst _08675_/A 0.2473 ns
         slew/func/FF pass 0 pins over; worst frontend_reset_n$_DFF_P_/SE 0.2487 ns
         fail pending/slew/*/*: nothing fails under the pending row bishamon:electrical:slew/*/*: remove the row
   PASS  slack        30 of 30 items passed (setup +16.0 ps at SS, hold +6.9 ps at FF)
   PASS  routing      6 of 6 items passed

Flat timing on it (``make OWN_SOURCE=flow flat-timing``, the finish
stage's own extraction): setup +7.5 ps at SS, hold +16.2 ps at SS and
+2.4 ps at FF (bank 3's last request station into ``u_bank3``), FLAT TIMING
PASS. The slew class closes on this layout with 38 ps to spare at SS, so
the row is removed from the pending list; the whole flow's run on it is the
clean sign-off record's.
