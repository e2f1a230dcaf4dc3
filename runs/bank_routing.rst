Bank routing
============

The bank was taken from the clock tree through global and detailed routing on
8 threads (``make route-bishamon_bank THREADS=8``). Two floorplan changes were
needed before the global route converged with setup near met.

Logic beside the outer RAMs
---------------------------

The first floorplan had a logic column west of the RAM row and 20 um pin
channels. Global routing stopped with GRT-0116 after 30 congestion iterations
(28 minutes) and 5,905 overflows, 4,442 of them horizontal over the RAMs at
zero capacity (the clock tree record has the report). A net from the column to
a channel had to cross a RAM, where the RAM holds M1 to M4 and the band held
M6.

The RAM row now spans the core from edge to edge with 30.2 um channels, and no
logic stands beside an outer RAM (``flow/bishamon_bank/floorplan.tcl``). The
core and the die are unchanged (131.7 x 121.0 um core), so the top's floorplan
is too. Placement and the tree came out at +0.6 ps and +0.1 ps. Global routing
then had no overflow, but setup was far off:

::

   timing: 5_1_grt_before_repair at SS, WNS -450.1 ps, TNS -43137.5 ps, 646 setup violations
   Error: route.tcl, 61 flow: setup WNS -52.8 ps at global route, below -20.0 ps, so no detailed route

The worst paths run from ``merged_slot_begin`` through the newest-version tree
to ``u_result_queue.tree_data``, and zigzag between the two channels at about
y = 67 um (cells at x = 41 and x = 91 um in turn). The placer sees 50 um
between the channels, but with M6 closed over the row the router goes down one
channel, across the strip below and up the other. In the placed database 348
nets join cells in both channels above the strip.

M6 under the band
-----------------

The bank now keeps M6 over the lower 38.9 um of the row and its halo
(``bank_m6_height``), where those nets cross the middle pair, and the band for
the top starts at 75.6 um. The band's M6 is thinned and blocked as before.
Sized for the 348 crossing nets at 70% of derated tracks, this leaves the top
49.7 um of band, about 780 tracks.

=====================  ================  ===============  ==============
Global route           Logic column      Channels only    M6 under band
=====================  ================  ===============  ==============
Overflow               5,905             0                0
Wire length (um)       472,262           349,058          327,230
WNS before repair      not reached       -450.1 ps        -253.8 ps
WNS after repair       not reached       -52.8 ps         -15.9 ps
TNS after repair       not reached       not recorded     -69.0 ps
Utilization            56.4%             55.7%            54.9%
=====================  ================  ===============  ==============

After repair the seven remaining setup misses are ``u_result_queue.tree_data``
bits (-15.9 ps worst). Hold is met at FF (+10.1 ps, 636 hold cells from the
tree stage). SLVT is 878 of 26,356 cells (3.3%).

Detailed routing
----------------

Detailed routing finished in 20 minutes with no violations left, 263,224 um of
wire and 354,395 vias, and the antenna check found nothing. The stage then
stopped in fill with DPL-0050 (``No fillers found for SLVTN``): the filler
placer matches each gap's implant, and only LVT fill was listed. The route
stage did not save its database before fill, so the detailed route was lost.
Fill now lists every flavour, and detailed routing writes ``5_2_route.odb``
before the fill stage (``flow/stages/fill.tcl``). The front end lost a
32-minute detailed route (no violations) the same way.

First sign-off run
------------------

The routed bank (fill and GDS after a second detailed route, 27 minutes,
no violations, 263,224 um as before) went through ``make signoff-bishamon_bank``
in 10 minutes on 6 cores. DRC, LVS, routing, placement, grid, parasitics and
the bench passed. Setup missed by 49.3 ps at SS on the extracted routes
(29 endpoints, ``u_result_queue.tree_data``), against -15.9 ps at global
route, and five clock pins had 62 ps of slew at TT against 60 ps.

Equivalence, the gate simulation of four runs and power failed on one
function fault. ``scan_out[5]`` had two drivers:

::

   FAIL  structure    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[5]
   FAIL  equiv        fail registers: 1 of 7483 registers' next states differ from the synthesised netlist: merged_payload[16]
   FAIL  gatesim      final/test=workload,seed=1: BENCH FAIL cycle 1242 (workload): lane 1 result 000001ff10a1ad9e, expected 000001df10a1ad9e

Equivalence runs on each stage's database put the fault in the tree stage.
Repair in placement had removed the scan_out port's buffer, so the port sat
on the functional net of the last flop of chain 5
(``u_forward_buffer.entry_image[125]``). Moving the chain's end after the
tree then connected the new last flop to that same net. Signoff also listed
six scan_out ports with no buffer between port and logic.

Each scan_out port now gets a buffer of its own after stitching, whose output
net is kept through every repair (``flow/lib/scan_ports.tcl``). Marking the
buffer instead stopped repair_design with RSZ-3006, since it could not buffer
ahead of a kept load. Both partitions were run again from global placement.

Second pass and the ECO
-----------------------

With the scan port buffers, the bank placed at +0.6 ps, came out of the tree
at 637 hold cells and of global routing at -3.8 ps (TNS -7.7 ps). Detailed
routing took 49 minutes on 8 threads beside the other runs and left one
violation. The front end's took 48 minutes on 6 threads and left none.

An ECO stage (``flow/stages/eco.tcl``, ``make eco-LEVEL``) extracts the routed
bank, repairs slew, setup and hold with every placed cell locked except
resized ones, destroys the wires of each net whose pins changed and routes
again. On the bank it found -64.2 ps at SS on the extracted routes, and the
repair reached +11.3 ps by its own estimate with 26 resized cells, one buffer
and 40 hold buffers (228 nets to route again). Two attempts failed:

* Locked cells that repair had resized overlapped their neighbours
  (DPL-0033). Resized cells are now unlocked before legalization.
* The incremental detailed route then reported connectivity breaks on 4,861
  nets, most of which the ECO had not touched, and crashed with a
  segmentation fault after 18 minutes.

The ECO is therefore left out of the chain for now, and both partitions go
from detailed route to fill. The setup misses stand at sign-off.

Not checked
-----------

* The front end's far-bank pins still span the whole RAM row height (36.7 to
  122 um), while the band starts at 75.6 um, so the top must jog the lower
  third of those wires up in the channel west of ``u_bank0``.
* The band figures in the top-level floorplan note are those of the full band.

Third pass: the ECO in the chain
--------------------------------

The bank was rebuilt from synthesis on 6 threads after the RTL change that
starts its protocol assertions once reset is seen (24,994 cells), with leaf
groups of 14 registers within 26 um. Figures of the stages:

::

   timing: 4_cts at SS, WNS 0.2 ps, hold at FF 10.0 ps, 1009 hold cells
   timing: 5_1_grt at SS, WNS -16.2 ps, TNS -157.5 ps, 34 setup violations
   detailed route: 34.1 min, no violations left

The ECO stage (``flow/stages/eco.tcl``) now repairs on the extracted routes
and then routes the whole block again, global and detailed, instead of the
changed nets only:

::

   timing: 5_3_eco_before at SS, WNS -49.0 ps, TNS -559.1 ps, 33 setup violations
   repair: 65 cells resized, 1 buffer, 13 slew buffers, 75 hold buffers; +12.9 ps by its estimate
   eco: 343 nets changed by the repair; full route 30.2 min, no violations left
   timing: 5_3_eco at SS, WNS -19.7 ps, TNS -79.9 ps, 5 setup violations

The new routes moved the critical paths by about 30 ps, so a further stage
(``flow/stages/vt_polish.tcl``) swaps cells on the worst path to SLVT, one at
a time, which keeps every footprint, pin and wire:

::

   vt: 14 cells swapped to SLVT, setup WNS 10.3 ps
   vt: cells, nets and wired nets unchanged (29361 27759 27757)

The resizer's own threshold swaps (``repair_timing -sequence vt_swap``)
reached +5.0 ps in a trial, but they route the touched nets again globally:
the stage's check of cells, nets and wired nets failed on them (27,757 wired
nets before, 27,713 after), so the swaps are the stage's own.

The first sign-off of this database failed on routing (thousands of
min-area and corner-spacing markers), DRC and LVS (three wires missing from
the GDS). The ECO had written its database after extraction, which drops the
detailed router's patches; KLayout's warnings about joined short paths in the
GDS stream came from the same cause. The ECO now writes its database before
extracting. The second sign-off (``--record``) then passed setup (+10 ps
class), hold, routing, DRC, LVS, equivalence, gate simulation and the rest,
and failed on two items:

::

   FAIL  electrical   slew/func/SS: 39 pins over; worst _38113_/B2 0.4963 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 71.205 ps (at most 60); 90 of 7483 pins over

* The slew misses are nets between the two pin channels whose cells sit
  above the bank's M6 strip, so that their route drops below 75.6 um to
  cross the middle RAM pair (``_16564_``: INVx1 on 30.4 fF of wire). The ECO
  had repaired slew on the routes before its re-route, with the flow's 10%
  margin.
* Every clock pin over the limit is behind a light clock gate, an ICGx1
  driving six registers (5.8 fF of wire), which the smaller leaf groups made
  more common.

A fourth pass (8 threads) uses ICGx2 for light groups and repairs slew in
the ECO with a 30% margin.

Fourth pass (route-6)
---------------------

From the tree on 8 threads, with ICGx2 as the light clock gate and the ECO's
slew margin at 30%:

::

   timing: 5_1_grt at SS, WNS -11.0 ps, TNS -189.4 ps, 31 setup violations
   detailed route: 19.8 min, no violations left
   timing: 5_3_eco_before at SS, WNS -50.5 ps, TNS -402.6 ps, 27 setup violations
   eco: 432 nets changed by the repair; full route 27.8 min, no violations left
   timing: 5_3_eco at SS, WNS -6.3 ps, TNS -36.4 ps, 12 setup violations
   vt: 8 cells swapped to SLVT, setup WNS 10.5 ps
   timing: 6_final at SS, WNS 10.5 ps; hold 3.9 ps

Sign-off (``--record``, 8 cores) ends OPEN on two listed misses; setup
(+10.5 ps), hold (+4.0 ps), clock-pin slew, routing, DRC and LVS pass:

::

   OPEN  electrical   slew/func/SS: 10 pins over; worst _27160_/B2 0.3907 ns (at most 0.32)
                      slew/func/TT: 4 pins over; worst _27047_/A 0.3252 ns
   OPEN  ir           drop/VSS: 1.0181 % (at most 1), 7.13 mV at place1585 (67.662, 36.72)
   SIGNOFF OPEN bishamon_bank (not signed off): 25 passed; open: ir, electrical

The slew misses fell from 39 pins to 10, but the cause stands: the ECO
repairs on routes that its own re-route then replaces. A slew repair after
the re-route that keeps the routes (sizing only within a footprint, or an
incremental route of the few nets it changes) is the next step. The drop
miss sits at the foot of the RAM row, where a repair buffer landed beside
the RAM halo.

The polish stage then also swaps to SLVT the driver of each net with a pin
over its slew limit at SS, which keeps the routes as the setup swaps do. Run
again from the ECO's database (same routes), it swapped 2 drivers, and the
sign-off run (``--record``) ended OPEN on the same two items with 7 pins at
SS up to 0.362 ns (4 at TT up to 0.325 ns) and the same VSS drop. The rest
(an INVx1 on 28 fF of wire among them) needs a larger driver or a buffer,
that is a route change.

Route-6 rebuilt after the ECO stage's change
--------------------------------------------

The ECO stage now repairs only a routed block that misses setup, hold, slew
or capacitance. The bank's route-6 database misses setup and slew before the
ECO (``eco: setup -50.5 ps, hold 4.6 ps, 8 slew and 0 capacitance misses,
repairing``), so its path is unchanged. It was run again in the main build
folder from the ECO onward at the same 8 threads (``make
views-bishamon_bank``): the final netlist, DEF, abstract and the three timing
views came out byte for byte as before, and the SPEF apart from its date line.

Rebuild after the freeze change (route-7)
-----------------------------------------

The bank was rebuilt from synthesis in the main build folder at 6 threads
(``make THREADS=6 build/bishamon_bank/6_final.gds``) for three changes: the
protocol assertions' reset gate ("Bishamon-TJU plan", changes since the freeze), the
core grid kept 0.864 um closer to the RAMs so that the rail along the RAM
row's foot has vias to M5 (route-6's 1.018% VSS drop sat on that rail), and
the ECO stage. Synthesis gives 24,999 cells (24,994 before, same 7,483
flops). The new floorplan's grid, read back from ``2_floorplan.odb``: the
VSS rail at y = 36.72 um now has its via stack to M5 under each strap
(M5 straps end at 36.743 um, were 36.203 um), and an M5 strap now fits
between the middle RAM pair. The bank is one site wider (132.84 um against
132.786 um), since its width follows the synthesized area.

Before its ECO the new bank misses setup by 76.9 ps (78 endpoints), hold by
2.1 ps (3 endpoints) and slew on 27 pins, on the extracted routes.

The ECO stage's slew repair was found not to read the extracted routes:
``repair_design`` has no estimated parasitics in that session and falls back
on the library's wire-load model (``EST-0027 no estimated parasitics. Using
wire load models``), which goes by fanout. That is why route-6's ECO never
repaired the long two-pin nets between the pin channels. Three changes were
tried on this bank, each from its routed database (5_2_route), and left out:

1. A global route before the repair, to repair on its parasitics: the global
   router leaves alone every net that has wires (``GRT-0018 Total
   wirelength: 0 um``), so the repair ran on the placement estimate (451 slew
   misses at a 50% margin, 542 buffers). Stopped.
2. All wires removed first, then global route (334,543 um), slew repaired
   on its parasitics (451 misses at 50%, 524 buffers in 287 nets), setup
   (181 endpoints), then hold: with the clock wires estimated too, 328
   endpoints missed hold and the repair stopped at its buffer limit
   (``RSZ-0060 Max buffer count reached``) after 308 buffers.
3. Setup and hold first on the extracted routes, then 2.: the setup repair
   crashed at its first cell swap, in the global router's callback
   (``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``, signal
   11). Route-6's sequence, with ``repair_design`` first, does not reach it.

The ECO stage keeps route-6's sequence (slew margin 30%), with what it does
written down in it.

Route-7 result, and the bank taken back to route-6
--------------------------------------------------

With route-6's ECO sequence the rebuilt bank came out as below
(``make THREADS=6``; the database is kept outside the project):

::

   eco: setup -76.9 ps, hold -2.1 ps, 27 slew and 0 capacitance misses, repairing
   [INFO RSZ-0034] Found 125 slew violations.        (wire-load model)
   repair_timing: final WNS +10.550 ps on its own parasitics
   eco: 526 nets changed by the repair; detailed route 0 violations
   timing: 5_4_vt_before at SS, WNS -76.3 ps, TNS -5662.3 ps, 161 setup violations
   vt: nothing left to swap on the worst path (-55.5 ps)
   timing: 6_final at SS, WNS -55.5 ps, TNS -4114.7 ps, 139 setup violations
   timing: 6_final hold, worst -0.3 ps, 2 hold violations

The worst path runs from ``merged_slot_begin[95]`` to the result queue's
``tree_data[30]``, with its launch clock 71 ps later than its capture clock
(320.1 ps against 249.3 ps) and an OR4x1 driving 21 fF of wire (212 ps).
``signoff run --only ir,electrical`` on this bank: VSS drop 0.559% and VDD
0.519% (route-6: VSS 1.018%), so the grid change does what it was for;
slew 4 pins at SS up to 0.340 ns.

A bank 66 ps worse in setup was not taken. The RTL gate and the grid
change were taken out again and route-6's files put back in the main build
folder; the clean run of the same day had rebuilt route-6 from a clean
checkout byte for byte (clean sign-off record), so those files are what the
committed sources make. The ECO stage keeps only its corrected comments
(its code is route-6's). The next bank rebuild needs an ECO whose repair
sees the routes it repairs, and then both changes again.

ECO on the extracted parasitics (trials on route-6)
---------------------------------------------------

Three sessions were run by hand on route-6's routed database
(``5_2_route.odb``, before its ECO: setup -50.5 ps, hold +4.6 ps, 8 slew
pins at SS), each in a scratch folder at 3 threads, to find an ECO whose
repair sees the routes. None is taken; the ECO stage is unchanged.

1. The resizer takes the extracted parasitics as its source
   (``est::set_parasitics_src detailed_routing``, after an in-session
   extraction and a ``global_route`` call that routes no net), with the
   global router's incremental mode for the nets that it changes. The
   repair now sees the long nets: 112 slew misses at the 30% margin
   (127 buffers in 86 nets, 28 cells resized), and setup went from -50.5 ps
   to +13.3 ps on its parasitics. The detailed router, run with the untouched
   nets' wires kept, stopped on a broken net (``checkConnectivity break, net
   scan_in[5]``). In that session no cell was locked before detailed
   placement, which can leave kept wires off their pins; the cause was not
   followed further.
2. The same repair, then every wire removed and the block detailed-routed on
   the guides that the database keeps (the route stage's global routes and
   the incremental ones of the changed nets): 0 violations after 59 min,
   267,052 um (route stage: 267,022 um). After extraction: setup -28.5 ps,
   hold +3.4 ps, 12 slew pins. The route stage's ECO on the same database
   had reached -6.3 ps before its threshold polish (+10.5 ps after).
3. Only the changed nets' wires removed, the rest kept: the repair stopped
   at once (``RSZ-0074 Failed to build tree from global routes ... found
   route to 1 pins, expected 26``) in three variants of the session (cells
   locked or free, the router's state queried first or not), so the kept
   wires could not be tried. Why the first trial's session passed this
   point was not found.

So the repair's own figures are now close to the routed block, but a full
detailed route moves the paths by tens of picoseconds (+13.3 ps estimated,
-28.5 ps routed), even on the same guides. An ECO that holds timing needs
the untouched nets' wires kept, which neither the detailed router nor the
resizer accepted in these trials.

Why the routed bank misses what its global route met
----------------------------------------------------

Route-6 met setup on its global routes and missed it by 50.5 ps after the
detailed route; route-7 went from -13.2 ps to -76.9 ps. To see where the
difference comes from, route-6's routed database was timed twice in one
session at SS: on the global routes that the database keeps (the route
stage's guides, ``estimate_parasitics -global_routing``), then on its
extracted parasitics. Every endpoint within 150 ps of failing in both:

=====================================  =========  ========
Endpoint slack, routed less global     Endpoints  ps
=====================================  =========  ========
mean                                   1,369      -0.0
standard deviation                     1,369      11.6
1st percentile                         1,369      -31.7
worst                                  1,369      -53.9
=====================================  =========  ========

The estimate is not biased: over a seventh of the signal nets (3,818) the
extracted wire capacitance is 0.93 of the estimate in total, and 1.01 to
1.03 for nets over 10 fF, with a tenth of those 14% to 24% above it. The
miss comes from the tail. The repair on global routes brings some thousand
paths close to zero, and the few whose nets come out longest after the
detailed route set the routed figure. The worst is the result queue's
``tree_data[26]``, +2.3 ps on the global routes and -50.5 ps routed: its
long nets grew from 12.6 to 17.2 fF (a register's own output), 18.7 to
23.1 fF (an AO21x1) and 17.5 to 29.3 ps of wire delay at the capture pin,
while the clock arrivals moved by the same amount at launch and capture.

A margin where the bank is repaired on estimated routes should absorb
that spread. It was tried on route-6 in a scratch folder: the global route
stage from route-6's tree database with the setup repair at a 30 ps margin
(6 threads, as the flow runs it), then the route stage at 3 threads.

=================================  ==========  ====================
Setup at SS                        route-6     30 ps margin (trial)
=================================  ==========  ====================
global routes, after the repair    -11.0 ps    +11.8 ps
routed and extracted, WNS          -50.5 ps    -34.8 ps
routed and extracted, TNS          -402.6 ps   -149.9 ps
failing endpoints, routed          27          8
slew pins over the limit, routed   8           13
=================================  ==========  ====================

The margin helps but does not close the gap, since the same endpoints lead
both runs: the result queue's ``tree_data`` registers, whose paths lose
about 47 to 53 ps between the global and the detailed route in both, far
more than the spread of the other endpoints. Their long nets run between
the two pin channels (x = 30 um and x = 92 um, y = 54 to 68 um), over the
middle RAM pair. So the next step is to see where the detailed router
takes those nets against their global routes, before a bank rebuild with
the margin, the reset gate and the grid change. The trial's database is
kept outside the project.

Route-8: the tree held where the channels meet
----------------------------------------------

We read route-6's worst routed path cell by cell before changing anything.
It starts at ``merged_slot_begin[82]`` in the east channel, runs down and
west under the RAM row to an inverter in the west channel, back east over
the middle pair to the comparators, and west again to ``tree_data[28]``:
three crossings of the middle pair, two of them single hops of about 25 fF
with 64 ps of wire delay each. Slots 0 and 1 are read in the west channel
and slots 2 and 3 in the east one, so the newest-version tree must cross
once, but global placement spread its logic over both channels.

The floorplan now holds the tree's whole cone (747 cells, from the
``merged_*`` registers that feed it to the result queue's ``tree_data``
register, found by tracing back from those registers) in an inclusive
region under the middle pair, 37.9 x 8.64 um below the RAM halo, where the
two channels meet (``flow/bishamon_bank/floorplan.tcl``). Other cells may
sit in the region too. A trial of the region alone on route-6's floorplan
(global placement only, ideal clocks) took the worst ``tree_data`` path from
+66 ps to +150 ps. The same rebuild also took:

* setup repaired on the global routes with a 30 ps margin and slew with a
  30% margin (bank only; the front end keeps 0 ps and 10%),
* the assertions' stronger reset gate (plan, changes since the freeze),
* the grid kept 0.864 um closer to the RAMs, so the rail under the RAM row
  has its vias to M5,
* one pass that puts a delay buffer in front of a leaf driver whose
  registers arrive more than 10 ps ahead of the latest leaf on its tap
  (96 buffers).

``make THREADS=4 views-bishamon_bank`` (place and route stages at 6
threads) from synthesis:

::

   bishamon_bank: 24999 cells, 7483 flops, 22 clock gates, 4 macros
   floorplan: 797 cells of the newest-version tree held in 48.006 to 85.894 x 28.080 to 36.720 um
   timing: 3_1_place_gp at SS, WNS -3.9 ps, TNS -39.0 ps, 17 setup violations
   timing: 3_place at SS, WNS 25.9 ps, TNS 0.0 ps, 0 setup violations
   timing: 4_cts at SS, WNS 4.3 ps, TNS 0.0 ps, 0 setup violations
   timing: 5_1_grt_before_repair at SS, WNS -53.8 ps, TNS -2130.5 ps, 122 setup violations
   timing: 5_1_grt at SS, WNS 22.4 ps, TNS 0.0 ps, 0 setup violations
   timing: 5_3_eco_before at SS, WNS 16.4 ps, TNS 0.0 ps, 0 setup violations
   eco: setup 16.4 ps, hold 4.9 ps, 0 slew and 0 capacitance misses, nothing to repair
   vt: 0 cells swapped to SLVT, setup WNS 16.4 ps

The bank meets setup on its extracted routes without an ECO or a threshold
polish, and without a slew miss.

==================================  ==========  ==========
Setup at SS                         route-6     route-8
==================================  ==========  ==========
global placement, ideal clocks      -86.3 ps    -3.9 ps
global routes, after the repair     -11.0 ps    +22.4 ps
global routes, TNS                  -189.4 ps   0
routed and extracted, WNS           -50.5 ps    +16.4 ps
routed and extracted, TNS           -402.6 ps   0
after ECO and polish                +10.5 ps    +16.4 ps
worst ``tree_data`` path, final     +16.5 ps    +75.0 ps
hold at FF, final                   +4.0 ps     +4.9 ps
slew pins over the limit, SS        7           0
detailed route                      19.8 min    48.8 min
wire length                         267,353 um  276,958 um
==================================  ==========  ==========

The worst ``tree_data`` path is still launched later than it is captured:
308.8 ps at ``merged_slot_begin[32]`` against 254.0 ps at
``tree_data[30]`` (SS, late against early), where route-6's worst had
299.2 ps against 241.0 ps. The path now has 75 ps to spare, so the skew no
longer sets it. The leaf pass did not narrow the tree: after the tap
passes the registers spread over 41.9 ps at SS on the tree's estimate
(route-6: 40.6 ps), the mean latency rose from 310.1 to 331.8 ps, and on
the extracted routes the registers lie between 252.3 and 336.5 ps (1st to
99th percentile 288.4 to 327.6 ps; route-6: 252.8 to 311.3 ps). The
register skew therefore stays a listed miss.

The detailed router left three markers, all on M4 at the east pins of the
third RAM (``g_slot[2]``, x = 85.9 um), against the nets ``changed[2]`` and
``net3010``; the sign-off run shows them as its only failure.

Route-8's three router markers
------------------------------

Each marker sits where a net crosses the middle RAM pair on M6, drops on
M5 on the first track beside the third RAM's pin edge (x = 85.932 um, 38 nm
from the RAM) and turns onto M4; the via's M4 landing comes within the
spacing of the RAM's pins (``changed[2]`` at y = 94.33 um, ``net3010`` at
88.86 um). The detailed router ended at 3 markers after 57 iterations.

Three ECO sessions were tried on the routed database:

1. The two nets' wires removed and the router run again with every other
   wire kept: still 3 to 4 markers after 30 iterations, since the nets'
   guides lead back to the same track.
2. The same in the ECO stage's own session, with M5 kept off a 0.15 um strip
   along every RAM's pin edge: the router stopped on ``checkConnectivity
   break, net req_data[14]``, a net it had not touched. That session had
   extracted the block first, which drops the router's patches from the
   wires in memory.
3. A session of its own on the routed database, the strips as in 2, the two
   nets' wires removed, a global route (which routes only those two nets,
   231 um) and the detailed router with the other wires kept: 173 markers
   at first, where kept wires touched the strips, and 0 after 26 iterations
   (28.6 min at 4 threads); setup +14.1 ps and hold +5.9 ps on the
   extracted routes.

The third is now the stage ``eco_markers`` after the ECO (``make`` runs it
with the ECO stage). It does nothing on a block without markers, so the
front end keeps its routing. It runs at 4 threads, the count at which it
converged, and removes the strips before it writes the database, since the
GDS has no layer for them.
