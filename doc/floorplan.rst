Top-level floorplan
===================

The top level ``bishamon`` is an L wrapped around the partitioner. The long
leg runs west to east along the south edge and holds ``u_frontend``,
``u_bank0`` and ``u_bank1``. The short leg rises from the east end of the long
leg and holds ``u_bank2``, ``u_bank3`` and the output port stage along its
north edge. The partitioner sits in the notch. Every partition stands in R0,
so the four banks share one layout and all face their ports west.

The top's own cells (about 9,900 after synthesis: bus stations, reset
stations, the output stage and the port gates) sit in the channels between
the partitions and in the station areas. The scripts are in
``flow/bishamon/``. ``make place-bishamon`` writes the floorplan
(``2_floorplan.odb``) and the placement (``3_place.odb``) from the
partitions' abstracts and timing views. These are the partition flow's views
after its clock tree, or with ``TOP_VIEWS=place`` views written from the
placed partitions, one OpenROAD session a corner and without the SDC's
driving cells.

Outline
-------

The outline is derived from the partitions' abstracts each time the floorplan
runs, so it follows the partitions when their sizes change. The figures below
come from the partitions' placed databases: the bank is 133.866 x 125.280 um
and the front end 104.544 x 125.280 um.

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
* ``u_bank0`` 133.866 um
* channel 11.718 um
* ``u_bank1`` 133.866 um
* die margin 0.864 um

That gives 397.386 um. Each channel is the widest that the 0.432 um step
allows under the specification's 12 um limit.

Heights, south to north:

* south channel 12.960 um, for the output bus and its first stations
* long-leg partitions 125.280 um
* north channel 10.800 um, over the front end and ``u_bank0`` to the notch
  edge

That gives a long leg 149.040 um tall. The short leg continues above
``u_bank1`` with ``u_bank2`` (from 149.040 um), a 10.800 um channel,
``u_bank3`` and a 25.920 um output band.

The short leg is 146.448 um wide, from the east edge of ``u_bank0`` to the
east die edge, so the channel west of ``u_bank1`` runs on north as the strip
that ``u_bank2`` and ``u_bank3`` face.

=========================  =====================
Outline                    Value
=========================  =====================
bounding box               397.386 x 436.320 um
inside corner (die)        x 250.938, y 149.040
long leg                   397.386 x 149.040 um
short leg                  146.448 x 287.280 um
area of the L              101,298 um2
=========================  =====================

The long leg is 2.7:1, not the 3.5:1 of the specification. The partitions
are 125.28 um tall, and the output bus and the crossing need channels under
and over them, so the long leg cannot be much less than 150 um tall. A leg of
3.5:1 would need a row of partitions about 90 um tall, which the banks' 84 um
RAM row and its halo do not allow.

The north channel holds the lane port buffers, the ``in_ready`` gates and the
reset pin register over the front end, and over ``u_bank0`` it carries part
of the crossing to the far banks (see below). The output band is sized for
the output stage at the placement density. Timing-driven placement still
draws about a third of the queue entries (650 of the stage's 1,950 named
cells) down into the strip beside ``u_bank3``, toward the second output
stations at the inside corner.

Partitions
----------

==============  ==================  ============
Instance        Origin (um)         Orientation
==============  ==================  ============
``u_frontend``  0.864, 12.960       R0
``u_bank0``     117.072, 12.960     R0
``u_bank1``     262.656, 12.960     R0
``u_bank2``     262.656, 149.040    R0
``u_bank3``     262.656, 285.120    R0
==============  ==================  ============

The front end and the long-leg banks stand at one height, because the front
end's request and return pins for banks 1 to 3 lie level with the banks' RAM
rows, where the top crosses ``u_bank0`` on M6. The floorplan stops if the two
partitions differ in height.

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
``u_bank2``         north channel over ``u_bank0``, at    inside corner
                    its west end
``u_bank3``         north channel over ``u_bank0``, at    strip west of ``u_bank2``
                    its west end
==================  ====================================  ==========================

On a request and a return credit, station 0 is the front-end station. On a
return and a request credit, station 0 is the bank station. The reset
stations of a bank use the same two areas. The far banks' front-end stations
stand near the front end, so that the hops into its ports, whose inputs need
about 270 ps inside it, are short, and every hop past ``u_bank0`` runs from
flop to flop with the whole cycle. That hop is about 150 um of wire: bank 1's
passes under or over ``u_bank0``, and those of banks 2 and 3 run along the
north channel or the band to the inside corner, where they turn north.

Until the top's third routing run, the front-end stations of all three far
banks stood west of ``u_bank1``. That channel then held about 760 flops, the
global router spread their local wiring over the band at ``u_bank0``'s east
end, and the band carried 5 of the crossing nets while 55 edges of overflow
remained beside the channel. In the third and fourth runs bank 1's stood west
of ``u_bank1`` and those of banks 2 and 3 at the east end of the north
channel: the global route had no overflow, but bank 1's return into the front
end, a hop of about 150 um, missed setup by 75 ps after the repair on global
routes in the fourth run (top routing record).

The output lanes take their first station in the south channel under the foot
of the short leg and the second at the inside corner. That splits the route
from the front end's south pins to the output stage into segments of about
190, 200 and 280 um. The output stage fills the output band under the result
pins, with part of its queue entries in the strip below.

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

Result pins, on the short leg's north edge at y = 436.32 um, lane-major from
west to east on M5 and M3 in turn:

=====  ==============  ================================  ==============
Lane   ``res_valid``   ``res_data``                      ``res_ready``
=====  ==============  ================================  ==============
0      253.452         [0] 253.449 to [63] 287.868       287.865
1      289.260         [64] 289.161 to [127] 323.676     323.649
2      324.636         [128] 324.657 to [191] 359.436    359.433
3      360.396         [192] 360.441 to [255] 394.812    394.857
=====  ==============  ================================  ==============

The lane pin positions follow the front end's pins and move with them. The
result pins are spread evenly over the short leg and move only with its
width.

The clock enters on M4 at the inside corner (x = 250.938 um, y = 150.54 um),
which is the middle of the L's sinks, with ``scan_en`` beside it.
``scan_in[7:0]`` enter on the long leg's west edge in the south channel,
beside the front end's scan pins. ``scan_out[7:0]`` leave on the short leg's
notch edge beside ``u_bank3`` (y = 285.7 to 294.5 um), where each chain ends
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
``u_bank1``, 512 wires. They can take the M6 band over the bank's RAM row or
the north channel. The output bus (4 x 43 and 4 credits, 176 wires) runs
east in the south channel and north over the short leg on M7, next to the
channel of ``u_bank3`` (115 + 51 + 2, its reset and eight scan joins).

The band runs from the bank's M6 obstruction (75.60 um into the bank) to its
north edge, 49.68 um. Below it the bank keeps M6 over the lower part of its
RAM row, where the nets between its two pin channels cross the middle pair
(the bank routing record gives the reason). The bank's thinned straps (one
pair in every 16.2 um) take 33 of the band's 776 M6 tracks. The channels are
counted on M2, M4 and M6, less the top's rails and straps. Over the short-leg
banks the top's M7 straps (0.288 um every 5.4 um a pair) take 276 of 2,092
tracks (the figures below are from the crossing report of top-route-5).

================================  =========  =======  ========  ======
Crossing                          Layers     Free     Derated   Budget
================================  =========  =======  ========  ======
band over ``u_bank0``             M6         747      560       392
north channel over ``u_bank0``    M2 M4 M6   559      419       293
south channel under ``u_bank0``   M2 M4 M6   678      508       355
over ``u_bank1``                  M7         1,816    1,362     953
over ``u_bank2``                  M7         1,816    1,362     953
================================  =========  =======  ========  ======

The 512 wires past ``u_bank0`` take 52% of the band and the north channel
together, the output bus 35% of the south channel, and the short leg at most
26% of M7. The front end's far-bank pins span the RAM row's height below the
band as well (36.7 to 122 um in the front end), so part of those wires must
rise in the channel west of ``u_bank0`` to reach the band.

Measured on the routed partitions' views, the band does not serve as
planned. In top-route-2 the global router put 5 nets on it, the north
channel took 342 against its budget of 293, and 55 edges of overflow
remained beside the channel between ``u_bank0`` and ``u_bank1``. With the
stations moved (Stations), top-route-5 routes with no overflow, but the
band carries 16 nets and the north channel 355, 85% of its derated tracks
against the 70% budget; the south channel carries 287. Top-route-6 is much
the same: band 11, north channel 352 (84%), south channel 290. The router halves M6
over the bank's M5 obstruction, and so prefers the channel (top routing
record, third run). The budgets are therefore not met by the router, and the
miss is listed.

The requests and returns of banks 2 and 3 turn north in the channel west of
``u_bank1``, which continues as the strip beside the short-leg banks. Its
11.7 um hold 325 M3, 244 M5 and 183 M7 tracks, and M7 over ``u_bank1`` and
``u_bank2`` beside it is free, so the turn needs no budget of its own.

The global router sees less than this in two places, and the placement
stage's estimate allows for both:

* It copies a partition's obstructions on the layer below its top layer onto
  the top layer, which closes M7 over the banks' logic (their lower 36.7 um)
  and with it every vertical route over the short leg. The estimate routes
  with M8 as a top layer of no capacity, so that M7 stays open.
* It halves M6 over a partition's M5 obstruction, so over the RAM row it
  counts about 3 tracks in a 0.57 um cell where 6.7 are left after derating.
  Left to itself it then takes the channels beside ``u_bank0`` past their
  budget. M4 and M6 in those channels are held to 70% of their derated
  tracks, and the rest of the crossing takes the band.

After placement the estimate gives, for each crossing, the nets that cross
it (``reports/3_place.crossings.rpt``). These figures are from the top's
placement with the earlier band, which covered the whole RAM row (987
derated tracks):

================================  ======  ======
Crossing                          Nets    Use
================================  ======  ======
band over ``u_bank0``             102     10.3%
north channel over ``u_bank0``    266     63.5%
south channel under ``u_bank0``   242     47.6%
over ``u_bank1``                  57      3.9%
over ``u_bank2``                  110     7.5%
================================  ======  ======

Use is of the derated tracks. Some of the output bus rises in the strip
rather than over ``u_bank1``, and the channels also carry local nets of the
stations.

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
that both nets get the same number of bumps across it: VDD at (11.19 + 50i,
12.02 + 50j) um and VSS at (36.19 + 50i, 37.02 + 50j) um, 42 VDD and 39 VSS
bumps. At a 6.25 um pitch, two or three straps of a net pass under each pad.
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

Results at SS, with views from the placed partitions (``TOP_VIEWS=place``):

=======================  ========================================
Figure                   Value
=======================  ========================================
worst setup slack        +60.0 ps (``rst_n`` to ``in_ready[3]``)
total negative slack     0
instances                17,172
row utilization          12.9%
global route overflow    143 edges after 10 iterations
run time, 4 threads      1.5 min floorplan, 5.6 min placement
=======================  ========================================

The views come from the partitions before their clock trees, so these
figures assume ideal clocks at both levels. The global route of the estimate
takes about 3.4 min of the placement stage. Repeated runs differ by a few
tenths of a picosecond and a few tens of overflow edges, because the
multi-threaded placer does not repeat itself exactly.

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
