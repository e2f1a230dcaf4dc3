Top-level floorplan
===================

The top level ``bishamon`` is an L wrapped around the partitioner. The long
leg runs west to east along the south edge and holds ``u_frontend``,
``u_bank0``, ``u_bank1`` and ``u_bank2``. The short leg rises from the east
end of the long leg, above ``u_bank2``, and holds ``u_bank3`` and the output
port stage along its north edge. The partitioner sits in the notch. Every
partition stands in R0, so the four banks share one layout and all face
their ports west.

The top's own cells (about 9,900 after synthesis: bus stations, reset
stations, the output stage and the port gates) sit in the channels between
the partitions and in the station areas. The scripts are in
``flow/bishamon/``. ``make place-bishamon`` writes the floorplan
(``2_floorplan.odb``) and the placement (``3_place.odb``) from the
partitions' abstracts and timing views. These are the partition flow's final
views, or with ``TOP_VIEWS=place`` views written from the placed partitions,
one OpenROAD session a corner and without the SDC's driving cells.

Outline
-------

The outline is derived from the partitions' abstracts each time the floorplan
runs, so it follows the partitions when their sizes change. The figures below
come from the partitions' placed databases: the bank is 133.920 x 125.280 um
and the front end 104.544 x 125.280 um (route-8 and route-3).

Partition origins step by 0.432 um in x, which is a whole number of sites and
of M3 and M5 tracks, and by 2.16 um in y, which is a whole number of rows and
of M4 tracks. The partitions' pins then land on the top's tracks. The front
end's channel pins are on M6, whose track phase the 12.96 um offset of the
long leg shifts by half a pitch, so the top's M6 tracks are laid in phase
with the front end's.

Widths, west to east along the long leg:

* die margin 0.864 um (the front end is flush with the core edge)
* ``u_frontend`` 104.544 um
* channel 11.664 um
* ``u_bank0`` 133.920 um
* channel 11.664 um
* ``u_bank1`` 133.920 um
* channel 11.664 um
* ``u_bank2`` 133.920 um
* die margin 0.864 um

That gives 543.024 um with the bank of route-8 (542.970 um with route-6's
bank, 0.054 um narrower, whose two channels were 11.718 um). Each channel is the widest that the 0.432 um step
allows under the specification's 12 um limit.

Heights, south to north:

* south channel 12.960 um, for the output bus and its first stations
* long-leg partitions 125.280 um
* north channel 10.800 um, over the front end, ``u_bank0`` and ``u_bank1``
  to the notch edge

That gives a long leg 149.040 um tall. The short leg continues above
``u_bank2`` with ``u_bank3`` (from 149.040 um) and a 25.920 um output band.

The short leg is 146.448 um wide, from the east edge of ``u_bank1`` to the
east die edge, so the channel west of ``u_bank2`` runs on north as the strip
that ``u_bank3`` faces.

=========================  =====================
Outline                    Value
=========================  =====================
bounding box               543.024 x 300.240 um
inside corner (die)        x 396.576, y 149.040
long leg                   543.024 x 149.040 um
short leg                  146.448 x 151.200 um
area of the L              103,075 um2
bounding box area          163,038 um2
=========================  =====================

The long leg is 3.64:1. Its aspect is set by how many partitions stand in
it, since every partition is 125.28 um tall and needs a channel under it for
the output bus and one over it for the crossing. With three (the front end,
``u_bank0`` and ``u_bank1``) the leg was 397.386 um long, 2.7:1. With four it
is 3.64:1, and the bounding box stays under the 175,000 um2 outline goal of
the top. The own checks measure the long leg on the placed database and hold
it to 3.5:1 +- 0.2, which we take for the specification's "about".

Making the partitions shorter instead, about 107 um tall at the same area
for 3.5:1 with three in the leg, was worked through and not taken. The
bank's 187 ports then no longer fit one M4 row under the RAM halo, the front
end's four reorder RAMs no longer fit one column, the tree's nets between
the bank's pin channels grow by about 10 um on a path with 10 ps of margin,
and the top's M6 supply pins over each bank fall from 14 pairs to 11.

The north channel holds the lane port buffers, the ``in_ready`` gates and the
reset pin register over the front end, and over ``u_bank0`` and ``u_bank1``
it carries bank 3's buses (see below). The output band is sized for the
output stage at the placement density. Timing-driven placement still draws
about a quarter of the stage's 1,944 named cells (486 in run top-l4) down
into the strip beside ``u_bank3``, toward the
second output stations at the inside corner.

Partitions
----------

==============  ==================  ============
Instance        Origin (um)         Orientation
==============  ==================  ============
``u_frontend``  0.864, 12.960       R0
``u_bank0``     117.072, 12.960     R0
``u_bank1``     262.656, 12.960     R0
``u_bank2``     408.240, 12.960     R0
``u_bank3``     408.240, 149.040    R0
==============  ==================  ============

The front end and the long-leg banks stand at one height, because the front
end's request and return pins for banks 1 to 3 lie level with the banks' RAM
rows, where the top crosses ``u_bank0`` and ``u_bank1`` on M6. The floorplan
stops if the two partitions differ in height.

Stations
--------

Every request, return, credit and reset path has two stations. A station is
found from the data flow, not from its name: the script walks from the
sending partition's pins through combinational cells to the first flops
(station 0) and on to the next (station 1). Each station is packed as a block
in its area, nearest the pins that it serves unless the plan below says
otherwise, and held there through global placement. It is legalized with the
rest.

==================  ====================================  ==========================
Bank                Front-end station                     Bank station
==================  ====================================  ==========================
``u_bank0``         west of ``u_bank0``                   west of ``u_bank0``
``u_bank1``         west of ``u_bank0``, level with the   west of ``u_bank1``, level
                    front end's pins for bank 1           with its ports
``u_bank2``         west of ``u_bank0``, level with the   west of ``u_bank2``, at the
                    front end's pins for bank 2           band's height
``u_bank3``         west of ``u_bank0``, level with the   strip west of ``u_bank3``,
                    front end's pins for bank 3           level with its ports
==================  ====================================  ==========================

On a request and a return credit, station 0 is the front-end station. On a
return and a request credit, station 0 is the bank station. The reset
stations of a bank use the same two areas. Every front-end station stands
near the front end, so that the hops into its ports, whose inputs need about
270 ps inside it, are short, and every hop past ``u_bank0`` runs from flop to
flop with the whole cycle.

The bank stations give each far bank's long hop a crossing of its own past
``u_bank0``. Bank 1's hop, from about 64 um high at the front end to its
ports below 50 um, passes under ``u_bank0`` in the south channel beside the
output bus. The front end's pins for bank 2 lie at the height of the band
over the RAM rows, and so does bank 2's bank station, so its hop runs straight
over both banks on M6, and its last hop drops about 90 um to the bank's
ports. Bank 3's hop takes the north channel and turns north in the channel
west of ``u_bank2``. The hops of the requests and returns in run top-l4's
placement, from the centre of the pins to the centre of each station block:

===========  ==============  =============  ==========
Bank         Front-end side  Long hop       Bank side
===========  ==============  =============  ==========
``u_bank1``  5 to 8 um       181 to 183 um  5 to 7 um
``u_bank2``  4 to 6 um       294 to 316 um  69 to 93 um
``u_bank3``  5 to 6 um       337 to 341 um  5 to 6 um
===========  ==============  =============  ==========

The longest, 341 um, is inside the 400 um for which the port budgets give a
station's clock to D pin as 276 ps.

With bank stations beside the ports of banks 1 and 2, bank 2's hop shared
the south channel with the output bus, the band over ``u_bank1`` carried 20
nets, and 366 edges of overflow remained beside those stations. With both
at the band's height, bank 1's hop left the band for the north channel over
``u_bank0``, which then carried 321 nets against its budget of 293 (top
placement record). Before this outline the front-end stations of banks 2
and 3 stood at the west end of the north channel over ``u_bank0``, and the
band carried 11 nets (top-route-6).

The output lanes take their first station in the south channel, a third of
the way from the front end's output pins to the output stage, and the second
at the inside corner. That splits the route into segments of about 215 to
260, 315 and 145 to 190 um. The output stage fills the output band under the
result pins, with part of its queue entries in the strip below.

Pins
----

The lane pins are on the long leg's notch edge over the front end. Each
stands straight above the front end's pin of the same name, on the same
layer (M5 and M3 in turn), so each lane drops through the north channel to
its port buffer and on to the front end without a jog. The order is therefore
the front end's, lane-major with lane 0 westmost. ``rst_n`` takes a free M7
track between lane 1 and lane 2, beside the four ``in_ready`` gates and the
reset pin register.

Lane pins, on the notch edge at y = 149.04 um (x in um, west to east):

=====  ==============  ================================  ==============
Lane   ``in_valid``    ``in_data``                       ``in_ready``
=====  ==============  ================================  ==============
0      2.652           [0] 2.673 to [127] 25.212         25.137
1      25.500          [128] 25.497 to [255] 47.964      47.961
2      48.348          [256] 48.321 to [383] 70.812      70.785
3      71.100          [384] 71.145 to [511] 93.660      93.609
=====  ==============  ================================  ==============

Within a lane the data bits rise from west to east. ``rst_n`` is at x =
48.208 um on M7.

Result pins, on the short leg's north edge at y = 300.24 um, lane-major from
west to east on M5 and M3 in turn:

=====  ==============  ================================  ==============
Lane   ``res_valid``   ``res_data``                      ``res_ready``
=====  ==============  ================================  ==============
0      399.036         [0] 399.033 to [63] 433.404       433.449
1      434.748         [64] 434.745 to [127] 469.164     469.233
2      470.220         [128] 470.241 to [191] 505.068    505.017
3      506.028         [192] 506.025 to [255] 540.444    540.441
=====  ==============  ================================  ==============

The lane pin positions follow the front end's pins and move with them. The
result pins are spread evenly over the short leg and move only with its
width.

The clock enters on M5 on the long leg's notch edge over the channel
between ``u_bank0`` and ``u_bank1`` (x = 256.38 um), the middle of the L's
sinks, with ``scan_en`` beside it (x = 257.34 um). At the inside corner,
530 um from the front end's clock pin, the top's registers needed about
170 ps of delay buffers to meet the front end at SS, and at FF the
partitions' registers then came 25 to 45 ps after them, which left hold on
the lane inputs missed by up to 17.9 ps after the tree (top placement
record).
``scan_in[7:0]`` enter on the long leg's west edge in the south channel,
beside the front end's scan pins. ``scan_out[7:0]`` leave on the short leg's
notch edge beside ``u_bank3`` (y = 149.6 to 158.5 um), where each chain ends
after the top's own flops.

Crossings and track budgets
---------------------------

The top routes M2 to M7 and the partitions M1 to M6. Over a partition the
top has only M7 and, over a bank's RAM row, M6. Every crossing is budgeted at
no more than 70% of the tracks that are left after supply straps and the
router's derating (0.25 on every layer). The buses carry only the bits in
use: a request channel is 115 wires, a return channel 51 and an output lane
43, each with one credit wire back.

Past ``u_bank0`` go the requests and returns of banks 1 to 3 (3 x 115 +
3 x 51), their six credit wires and the eight scan joins from ``u_bank0`` to
``u_bank1``, 512 wires. Past ``u_bank1`` go those of banks 2 and 3 and the
scan joins to ``u_bank2``, 344 wires. Each can take the M6 band over the
bank's RAM row, the north channel or the south channel. The output bus (4 x
43 and 4 credits, 176 wires) runs east in the south channel, rises in the
channel west of ``u_bank2`` to the inside corner and continues north over
``u_bank3`` on M7.

The band runs from the bank's M6 obstruction (75.60 um into the bank) to its
north edge, 49.68 um. Below it the bank keeps M6 over the lower part of its
RAM row, where the nets between its two pin channels cross the middle pair
(the bank routing record gives the reason). The bank's thinned straps (one
pair in every 16.2 um) take 33 of the band's 776 M6 tracks. The channels are
counted on M2, M4 and M6, less the top's rails and straps, and the vertical
channel and strip on M3, M5 and M7. Over the short-leg bank the top's M7
straps (0.288 um every 5.4 um a pair) take 276 of 2,092 tracks.

================================  =========  =======  ========  ======
Crossing                          Layers     Free     Derated   Budget
================================  =========  =======  ========  ======
band over a long-leg bank         M6         747      560       392
north channel over a bank         M2 M4 M6   559      419       293
south channel under a bank        M2 M4 M6   678      508       355
channel west of ``u_bank2``       M3 M5 M7   702      526       368
over ``u_bank3``                  M7         1,816    1,362     953
================================  =========  =======  ========  ======

The station plan gives each far bank's long hop a crossing of its own
(Stations): bank 1's takes the south channel under ``u_bank0`` beside the
output bus, 342 wires or 67% of its derated tracks, bank 2's the band over
both banks (166 wires, 30%), and bank 3's the north channel (168 wires,
40%). The front end's pins for bank 2 lie at the band's height, and those
for bank 3 rise to the north channel in the channel west of ``u_bank0``.

The global router sees less than this in two places, and the top's global
routes allow for both:

* It copies a partition's obstructions on the layer below its top layer onto
  the top layer, which closes M7 over the banks' logic (their lower 36.7 um)
  and with it every vertical route over the short leg. The top routes with
  M8 as a top layer of no capacity, so that M7 stays open.
* It takes M6 for a layer of wide vias and halves it wherever a macro
  obstructs M5, so over the RAM row it counts about 3 tracks in a 0.57 um
  cell where 6.7 are left after derating. Left to itself it then takes the
  channels past their budget: in top-route-6 the band over ``u_bank0``
  carried 11 nets and the north channel 352, 84% of its derated tracks. For
  a stage's global routes, and the repairs between them, the banks therefore
  stand on a copy of their abstract whose M5 obstruction ends at the band,
  with a blockage of the top on M5 over the band. The bank's own abstract is
  put back before the stage's database is written
  (``flow/bishamon/crossings.tcl``).

The resizer puts a repeater where its wire needs one, which on a long hop
is often over a bank, and legalization then takes it to the nearest row: for
a hop at the band's height that is the north channel, and the global route
follows the repeaters there. The top therefore moves a repeater that lies
over a partition along its wires to the partition's nearer edge before it is
legalized, so that the hop's repeaters stand in the channels between the
banks. The repeaters that timing-driven global placement inserts are placed
by the placer itself and still gather in the north channel, which is why
bank 1's hop is given the south channel (Stations).

After placement the estimate gives, for each crossing, the nets that cross
it (``reports/3_place.crossings.rpt``), and the global route stage gives
the same from its routes (``reports/5_1_grt.crossings.rpt``). These figures
are from run top-l4, the first placement of this outline to reach global
routing:

================================  ============  ============
Crossing                          Placement     Global route
================================  ============  ============
band over ``u_bank0``             200, 35.7%    149, 26.6%
north channel over ``u_bank0``    195, 46.5%    248, 59.2%
south channel under ``u_bank0``   271, 53.3%    272, 53.5%
band over ``u_bank1``             168, 30.0%    169, 30.2%
north channel over ``u_bank1``    198, 47.3%    203, 48.4%
south channel under ``u_bank1``   118, 23.2%    121, 23.8%
channel west of ``u_bank2``       322, 61.2%    323, 61.4%
strip west of ``u_bank3``         142, 27.0%    131, 24.9%
over ``u_bank2``                  8, 0.6%       8, 0.6%
over ``u_bank3``                  110, 8.1%     109, 8.0%
================================  ============  ============

Use is of the derated tracks, and the channels also carry local nets of the
stations and repeaters. Every crossing is within its budget of 70%, with no
overflow, before and after the global route stage's three repair passes,
which took the north channel over ``u_bank0`` from 194 to 248 nets and the
band from 206 to 149. Top-route-6, on the earlier outline, had the band over
``u_bank0`` at 11 nets and the north channel at 352 (84%).

Power grid
----------

=======  ==========  ==========  ===========  ===========================
Layer    Direction   Width (um)  Pitch (um)   Where
=======  ==========  ==========  ===========  ===========================
M1, M2   rails       0.018       0.54         rows in every channel
M5       vertical    0.120       5.4 a pair   channels and station areas
M6       horizontal  0.288       5.4 a pair   channels and station areas
M7       vertical    0.288       5.4 a pair   whole unit
M8       horizontal  1.960       6.25 a pair  whole unit
M9       vertical    1.960       6.25 a pair  whole unit, supply pins
=======  ==========  ==========  ===========  ===========================

The top's cells get rails and M5 and M6 straps of their own in every channel.
These stop short of the partitions: pdngen keeps straps off a partition's
obstructions but not off the free M6 over a bank's RAM row, so M5 and M6 are
blocked over every partition, and 0.216 um around it, while the grid is
built. With the blockage at the full 1.08 um halo the M5 straps ended short
of the outermost row of each channel, whose rail was then fed along M1 and
M2 alone (22.5% of VSS drop in the third top run's sign-off). Every horizontal
channel has at least 8.6 um of rows and so holds an M6 pair wherever the
5.4 um pitch falls.

M7 runs over the whole unit and lands on the partitions' M6 supply pins
wherever it crosses one, the thinned straps over the RAM rows included. It
runs at a 5.4 um pitch a pair: at 10.8 um the third top run's sign-off read
3.08% of VDD drop at ``u_bank0``'s supply pins against the top's 2%. A
channel of 11.7 um holds two M7 straps of each net.
M7 is 0.288 um wide, not the 0.544 um that the deck also allows, because a
wider strap leaves the router no M7 track in a 0.57 um cell under it. M8 and
M9 carry the current from the bumps; they are 1.96 um wide, just under the
deck's 2.0 um maximum, since M8 and M9 carry no signal at the top (1.6 um up
to top-route-5). pdngen's default via arrays break the
deck's spacing between M6 and M7 and between M8 and M9, so those connections
are cut at a pitch of 0.078 um and 0.114 um.

VDD and VSS are fed at modelled bumps on M9. Each net's bumps stand on a
50 um lattice, VSS half a pitch off from VDD in both directions, wherever a
whole 16 um pad lies inside the L. The lattice is centred on the long leg, so
that both nets get the same number of bumps across it: VDD at (8.985 + 50i,
12.02 + 50j) um and VSS at (33.985 + 50i, 37.02 + 50j) um, 42 of each. At a 6.25 um pitch, two or three straps of a net pass under each pad.
A bump is modelled as feed points on those straps at the pad's centre line
and a third of the pad above and below it, because M9 is thin enough that
one point per bump overstates the drop. ``make bumps-bishamon`` writes the
feed points for the sign-off tool's ``power.sources`` to
``build/bishamon/power_sources.toml``.

The static drop allowed at the top is 2% of the supply, since the
partitions' own 1% comes on top of it within the specification's 3%.

Placement
---------

The placement stage reads the func constraints at SS with the partitions
timed by their views. It buffers the ports, places the top's cells
timing-driven, stitches the top's flops into the chains, repairs slew,
capacitance and setup, and legalizes.

Results at SS of run top-l4, with the partition flow's final views of the
bank (route-6) and the front end (route-3), clocks ideal:

=======================  ========================================
Figure                   Value
=======================  ========================================
worst setup slack        +32.7 ps (top reset register to lane 2's
                         queue index in the output stage)
total negative slack     0
instances                18,135
row utilization          12.3%
global route overflow    0 edges after 10 iterations
run time, 6 threads      1.4 min floorplan, 2.1 min placement
=======================  ========================================

The placement repeats: placements from one floorplan at 6 threads give a
byte-identical ``3_1_place_gp.odb`` and the same placed layout (the DEF
written from each ``3_place.odb`` is identical), and the stages after them
give the same figures. The top's stages therefore run at 6 threads
(``TOP_THREADS``). Before, the seeding of the stations sorted each path's
nets as database handles, whose text is an address, so the stations were
packed in another order in each run (top placement record).

Polygon die
-----------

OpenROAD 26Q2 takes the L itself as the die and core (``initialize_floorplan
-die_area`` and ``-core_area`` with six corners). We tried each step on it.

==================  =========================================================
Step                Result on the L
==================  =========================================================
floorplan, rows     Works. Rows follow the L. IFP reports the core area and
                    utilization of the bounding box, so the flow reports
                    utilization over the rows instead.
taps                Works.
power grid          Works. Straps end at the outline.
pins                Works on the notch edges, but there ``place_pin`` centres
                    the pin on the given point, half of it in the notch. The
                    script moves each notch pin inward by half its length.
global placement    Diverges (GPL-0305) when cells start at the core centre,
                    which lies in the notch. Converges when every cell starts
                    in a channel. Region constraints diverge (GPL-0304),
                    because each region counts the whole notch (about
                    70,000 um2) as fixed area, so stations are packed and held
                    instead.
detailed placement  Works.
global routing      Works. The notch has no capacity, and routes keep out of
                    it once the stations are held in their channels.
detailed routing    Works on a small L with pins on both notch edges: no DRC
                    markers and no wire in the notch. Not yet run on the top.
==================  =========================================================

We keep the L as the die. Every step works on it with the two workarounds in
the scripts, and the abstract and GDS of the unit then show the real outline
to chip integration. The nearest alternative, the bounding rectangle with the
notch blocked for placement and routing, would give the router the same zero
capacity in the notch and would hand over an abstract that claims the
partitioner's area.
