Top-level clock tree and routing
================================

The top (``make route-bishamon``, 4 threads) was run in a build folder of its
own on partition views written from the partitions' earlier tree databases,
whose bank abstract still gave the top the whole RAM row as its M6 band. The
routed partitions' views (``TOP_VIEWS=final``) replace them in the next run,
so these figures are for the flow, not for the final top.

Clock tree
----------

The partitions' clock pins are sinks of the top's tree, balanced to the
insertion delay that their views give.

::

   timing: 1255 hold cells, 90 area and partition delay buffers
   timing: 4_cts at SS, WNS 0.2 ps, TNS 0.0 ps, 0 setup violations
   clock: registers SS late  min 625.0 p1 633.6 mean 649.2 p99 662.4 max 664.3 spread 39.3 ps
   clock: SS top registers 607.5 ps, partitions' registers 2.2 to 13.7 ps from them
   clock: FF top registers 369.2 ps, partitions' registers 20.1 to 33.8 ps from them

Global route
------------

The first global route failed on overflow. The second had none, in 38.5
minutes:

::

   Total          5069292        736284           14.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 460406 um
   timing: 5_1_grt at SS, WNS 0.3 ps, TNS 0.0 ps, 0 setup violations
   timing: 5_1_grt hold at FF, WNS 1.8 ps, TNS 0.0 ps

The first detailed route stopped at once on DRT-0509 (a deprecated layer
option, the same as in the partitions' flow). The second was still running
when this record was written (4,281 violations after its first pass), so
there are no DRC, extracted timing or GDS figures for the top yet, and no
flat timing or bus-plan table on routed data.

Second run, on the routed partitions' views
-------------------------------------------

The top was run again from synthesis in a build folder of its own
(``make finish-bishamon TOP_VIEWS=final THREADS=8``), on views written from
the route-3 databases of both partitions (their final abstracts, with the
bank's band over the upper 49.7 um of its RAM row only). Placement and the
tree came out as before:

::

   timing: 3_place at SS, WNS 59.6 ps, TNS 0.0 ps, 0 setup violations
   timing: 1247 hold cells, 81 area and partition delay buffers
   timing: 4_cts setup at SS, WNS 0.2 ps; hold at FF, WNS 10.0 ps
   clock: SS top registers 609.6 ps, partitions' registers -3.7 to 6.3 ps from them
   clock: FF top registers 372.7 ps, partitions' registers 12.8 to 22.4 ps from them

Global routing took 29 minutes and left 55 edges of overflow (23 gcells of
one track each; 2 on M3, 27 on M4, 2 on M5, 24 on M6), against none with the
earlier full-height band:

::

   crossing                       layers     tracks    free  derated  budget   nets   use %
   over u_bank0 RAM row           M6            777     747      560     392      5    0.9%
   south channel under u_bank0    M2/M4/M6      741     678      508     355    295   58.1%
   north channel over u_bank0     M2/M4/M6      608     559      419     293    342   81.6%
   timing: 5_1_grt_before_repair at SS, WNS -268.3 ps, TNS -15709.4 ps, 129 setup violations

The overflow lies at the edges of ``u_bank0`` and ``u_bank1`` beside the
10.8 um channel between them (x = 247 to 265 um, y = 25 to 72 um) and at its
north end, on return wires of the far banks (``frontend_ret_data``). The
band carries 5 nets where placement estimated 36, and the north channel is
over its budget. The cause is the height of the pins: the bank's ports are on
its west edge in its lower 36 um, below the RAM row, while the band now
begins 75.6 um up. Every request and return of banks 1 to 3 must climb the
channel between ``u_bank0`` and ``u_bank1`` from y = 16 to 49 um to the band
(from 88.6 um) or the north channel, and about 500 wires do not fit the
vertical tracks of one 10.8 um channel. The front end's far-bank pins
(y = 39 to 135 um) need the same climb on the other side of ``u_bank0``.

With the overflow allowed (``overflow_limit``, 60 edges), the repair on
global routes did not finish: every repeater that ``repair_design`` inserted
routed its net again incrementally, and with overflow present each update
ran the maze router over the congested region (a stack sample showed
``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes``). It was stopped
after 55 minutes in its first pass, so this run has no detailed route.

The floorplan change that this calls for: ``u_bank1`` mirrored about the
x axis, so that its ports stand level with the band, and the front end's
far-bank pins moved into the band's height, so that the far banks' buses
run straight across ``u_bank0`` on M6. Both are listed as pending.

Trial: u_bank1 mirrored
-----------------------

A trial in a scratch checkout placed ``u_bank1`` mirrored about the x axis
(MX), 1.08 um higher so that its M4 pins fall on the top's tracks (the first
trial, on the row grid but off the tracks, stopped with DRT-0073 at
``u_bank1/clk``), with the front end's pins as they are. Placement's estimate
already moved the far banks' wires into the channels (band 6 nets, south
channel 385, north 249), and global routing took 67 minutes and left 2,306
edges of overflow, 1,977 of them on M6 between x = 220 and 280 um, where
``u_bank1``'s ports now meet the channel at the band's height:

::

   crossing                       layers     tracks    free  derated  budget   nets   use %
   over u_bank0 RAM row           M6            777     747      560     392      3    0.5%
   south channel under u_bank0    M2/M4/M6      741     678      508     355    433   85.2%
   north channel over u_bank0     M2/M4/M6      608     559      419     293    280   66.8%
   timing: 5_1_grt_before_repair at SS, WNS -846.8 ps, TNS -46828.3 ps, 281 setup violations

Mirroring alone makes it worse. In both runs the global router carries only
3 to 5 nets over the band, whatever the pins' height, so the band is not
usable as the router sees it: it halves M6 over the bank's M5 obstruction
(the floorplan note's second point) and the wires cannot reach the band's
tracks from the channels. The next step is to find what closes the band to
the router (the bank's abstract over the band, the top's own M6 straps and
blockages there) before any pin or orientation change. The trial's code was
not kept.

Trial: pins at the band's height on both sides
----------------------------------------------

A second trial in a scratch checkout moved the front end's far-bank pins into
the band's height (75.6 to 122.6 um, on M6 and M4, since M6 alone has only
307 free tracks there for 504 pins) and mirrored ``u_bank1`` as above, so
that the far banks' buses could run straight across ``u_bank0`` on M6.
Placement's estimate (top on the partitions' placed views) still routed them
around the band:

::

   crossing                       layers     tracks    free  derated  budget   nets   use %
   over u_bank0 RAM row           M6            777     747      560     392     25    4.5%
   south channel under u_bank0    M2/M4/M6      741     678      508     355    274   53.9%
   north channel over u_bank0     M2/M4/M6      608     559      419     293    341   81.4%

The clock tree of that trial stopped in hold repair (RSZ-0060) on the
placed views, which carry no partition clock latency, so it has no global
route. With the pins level with the band on both sides, the router's model
still prefers the north channel, so the band's capacity as the router sees
it, not only the pins' height, keeps the buses off it. That is the first
thing to settle before the top is routed again. The trial's code was not
kept.

Third run: stations moved, routed to GDS (top-route-3)
------------------------------------------------------

The global router's view of the band was probed first, on a small test
block with one bank abstract between two rows of pins at the band's height
(scratch script, not kept). With the bank's abstract as written (M5
obstructed over the whole bank) 300 level nets put 166 on the band and the
rest in the channel above; with the M5 obstruction cut back below the band,
367 of 400 took it. The router halves M6 over a macro's M5 obstruction
(its transition-layer rule), and the bank's own M5 wiring in its two logic
channels reaches into the band's height, so the band carries about half of
its tracks as the router sees it. On the top itself, 3 level nets alone
took the band. In top-route-2's guides, however, M6 over the band's east
end (x = 240 to 250 um) carried 112 to 214 horizontal guides of local
wiring from the channel west of ``u_bank1``, where the front-end stations of
all three far banks (about 760 flops) stood, while the middle of the band
carried 5. The crossing nets were pushed off the band by that local wiring
and climbed the channel instead.

The front-end stations of banks 2 and 3 were moved to the east end of the
north channel over ``u_bank0``, next to the inside corner, and bank 1's
front-end station to the height of its ports (``flow/bishamon/stations.tcl``).
The top was run from the floorplan in a build folder of its own
(``make finish-bishamon``, 8 threads), on views written from the bank's
route-6 and the front end's route-3 databases:

::

   timing: 3_place at SS, WNS 65.0 ps, TNS 0.0 ps, 0 setup violations
   Total          4624401        628990           13.60%             2 /  2 / 46     (placement's estimate)
   timing: 4_cts setup at SS, WNS 0.1 ps; hold at FF, WNS 10.0 ps
   clock: SS top registers 594.3 ps, partitions' registers -8.6 to 2.8 ps from them
   [INFO GRT-0303] Global routing runtime = 00:04:29
   Total          4624003        658893           14.25%             0 /  0 /  0
   crossing                       layers     tracks    free  derated  budget   nets   use %
   over u_bank0 RAM row           M6            777     747      560     392     32    5.7%
   south channel under u_bank0    M2/M4/M6      741     678      508     355    281   55.3%
   north channel over u_bank0     M2/M4/M6      608     559      419     293    331   79.0%
   over u_bank1                   M7           2092    1951     1463    1024     16    1.1%
   over u_bank2                   M7           2092    1951     1463    1024     77    5.3%
   timing: 5_1_grt_before_repair at SS, WNS -181.3 ps, TNS -2678.3 ps, 133 setup violations
   timing: 5_1_grt at SS, WNS 0.3 ps; hold at FF, WNS 10.0 ps
   flow: wrote 5_1_grt.odb after 17.8 min on 8 threads

Global routing took 4.5 minutes (25 before) with no overflow. The north
channel over ``u_bank0`` carries 331 nets, over its budget of 293 (79% of
its derated tracks), and the band 32: the budgets of the floorplan are not
met as planned, though nothing overflows. The detailed route took 39
minutes and left 2 markers, M6 shorts between top wires and the front end's
obstruction at its east edge (x = 105.33 to 105.41 um, y = 24.56 and
109.04 um), on the track beside a front-end pin. After extraction:

::

   timing: 6_final setup at SS, WNS 17.5 ps; setup at FF, WNS 108.4 ps
   timing: 6_final hold at FF, WNS -13.2 ps, TNS -154.8 ps (26 endpoints)

The hold misses are the bank stations' last hop into ``u_bank1``'s request
ports, +10.0 ps on the global routes and -13.2 ps on the extracted ones.

A sign-off run on this layout (its own configuration naming the scratch
build's files, not recorded) gave, besides the hold misses:

* structure: 88 constant outputs, bits 63 to 42 of the four result words,
  which the interface specification's Result word defines as 0. They are
  now listed under [[allow]] in ``signoff/bishamon.toml``.
* electrical: 77 pins over the 0.32 ns slew limit at SS, up to 0.497 ns at
  bank 1's request stations, on the wires under ``u_bank0``, which the
  repair on global routes had left inside its 10% margin.
* routing: the 2 M6 shorts above.
* gatesim: every test from the second of the three random starts stops on
  the bank's credit assertion in ``u_bank2`` ("bank return credit above the
  queue depth") at 2 ns, before reset has passed the top's reset stations.
  At the top the bank runs as its RTL, and its reset input comes through the
  top's pin register and two reset stations, which start random; the
  assertion's "reset seen" gate is set by the first low of the bank's own
  reset register, which a random start can give before the real reset
  arrives. From the other two random starts and from all ones every test
  passes. This is a weakness of the assertion's gate in the bank RTL; the fix
  is an RTL change in the bank, which needs the bank rebuilt, and is listed.
* ir: VDD 3.08% at ``u_bank0`` (184.0, 61.1 um) and VSS 22.5% at a buffer at
  the east end of the channel between ``u_bank1`` and ``u_bank2`` (395.8,
  148.0 um), against 2%. The second is a hole in the grid: the M5 straps
  stopped about 0.5 um short of the partitions' 1.08 um keep-out, so the
  rail of each channel's outermost row next to a partition had no via to M5
  and was fed along its M1 and M2 only. The keep-out is now 0.216 um. The
  first is the feed into the bank's M6 straps, which the top's M7 straps
  reached every 10.8 um; M7 now runs at 5.4 um a pair.

For the next run the repair on global routes uses a slew margin of 30% and
a hold margin of 35 ps (``flow/bishamon/5_1_grt.tcl``).

Front end after the ECO stage
-----------------------------

The front end was taken through the ECO, threshold, fill and finish stages
that the flow now has (``make views-bishamon_frontend``). Its ECO repaired
nets although the routed block met every limit, and the full re-route that
follows moved its clock wires: sign-off then failed clocks on 2 register
clock pins at 60.167 ps against 60 ps at TT. The ECO now runs only on a block
that misses setup, hold, slew or capacitance after routing, and otherwise
keeps the routed database (``eco: setup 11.4 ps, hold 6.9 ps, 0 slew and 0
capacitance misses, nothing to repair``), so the front end's final layout is
its route-3 routing again. The copy kept the routed database's date, which
left the later stages looking up to date; the ECO stage now dates its copy.

Trial: resizing the bank's slew violators after the re-route
------------------------------------------------------------

In a scratch checkout the threshold stage was extended to size up the two
drivers that stay over the slew limit on route-6 (``wire5182`` BUFx2 to
BUFx4, ``_27158_`` INVx1 to INVx2), legalize them with every other cell
locked, and route only their nets again on top of the kept routes. The
detailed router stopped at once on a pin of an untouched flop
(``DRT-1231``, no access point for ``u_input_queue.entry_data[661]``'s
scan enable). With that net's wires removed too, the second attempt routed
the whole block again from its first iteration (12,180 violations at 10%,
373,411 um of wire), so it was stopped. The code was not kept; the slew
misses stay listed.

Fourth run: margins and grid changes (stopped)
----------------------------------------------

The top was run again from its floorplan (``make finish-bishamon``, 8
threads) with the changes above: the M5 straps' keep-out at 0.216 um, M7 at
5.4 um a pair, and the repair on global routes at a 30% slew margin and a
35 ps hold margin, on the partition flow's own views (the front end after
its ECO stage kept route-3's routing, the bank route-6). Placement and the
tree came out as in the third run (+65.1 ps at placement, +0.2 ps and hold
+10.0 ps after the tree), and the global route again had no overflow. The
crossing report after placement:

::

   over u_bank0 RAM row           M6            777     747      560     392     38    6.8%
   south channel under u_bank0    M2/M4/M6      741     678      508     355    280   55.1%
   north channel over u_bank0     M2/M4/M6      608     559      419     293    319   76.1%
   over u_bank1                   M7           2092    1816     1362     953     13    1.0%
   over u_bank2                   M7           2092    1816     1362     953    110    8.1%

The denser M7 straps take 276 of the 2,092 M7 tracks over a short-leg bank
(141 before).

The repair inside the router's incremental mode legalized the design after
every few buffers and had added 106 cells in 17 minutes, so it was stopped.
The repair now works on the global routes' parasitics, legalizes once and
routes the whole top globally again. Run that way, slew repair inserted 521
buffers on 311 nets, but setup repair ended at -75.5 ps on bank 1's return
into the front end's ``ret_data`` ports: bank 1's front-end station stood
west of ``u_bank1``, about 150 um of wire from the front end, whose return
inputs need about 270 ps inside it. Hold repair at 35 ps found 3,477
endpoints below its margin. The run was stopped there. The front-end
stations of all far banks now stand near the front end (floorplan note,
Stations), and the hold margin is 25 ps.

Fifth run: stations next to the front end, routed clean (top-route-5)
---------------------------------------------------------------------

The front-end stations of all far banks next to the front end (floorplan
note, Stations), the repair on global routes at a 30% slew margin and the
tree's 10 ps hold margin, then a full global route again; the M5 keep-out at
0.216 um and M7 at 5.4 um as in the fourth run. Its own build folder
(``make finish-bishamon bumps-bishamon``, 8 threads), on the partition
flow's views of the bank's route-6 and the front end's route-3 routing. The
hold repair ran first at 25 ps and was stopped after 25 minutes without
finishing its first iteration (2,492 endpoints under the margin); the stage
was run again at 10 ps.

::

   timing: 3_place at SS, WNS 64.9 ps, TNS 0.0 ps, 0 setup violations
   timing: 4_cts setup at SS, WNS 2.0 ps; hold at FF, WNS 10.0 ps
   clock: SS top registers 584.7 ps, partitions' registers 2.3 to 13.1 ps from them
   Total          4509603        661241           14.66%             0 /  0 /  0     (global route, 7.0 min)
   timing: 5_1_grt_before_repair at SS, WNS -113.6 ps, TNS -5032.8 ps, 173 setup violations
   [INFO RSZ-0038] Inserted 636 buffers in 367 nets.
   [INFO RSZ-0032] Inserted 98 hold buffers.
   Total          4509602        665177           14.75%             0 /  0 /  0     (after repair, 3.0 min)
   timing: 5_1_grt at SS, WNS -1.8 ps; hold at FF, WNS 1.8 ps
   crossing                       layers     tracks    free  derated  budget   nets   use %
   over u_bank0 RAM row           M6            777     747      560     392     16    2.9%
   south channel under u_bank0    M2/M4/M6      741     678      508     355    287   56.5%
   north channel over u_bank0     M2/M4/M6      608     559      419     293    355   84.7%
   over u_bank1                   M7           2092    1816     1362     953     14    1.0%
   over u_bank2                   M7           2092    1816     1362     953     63    4.6%
   route: 0 violations left by the detailed router
   flow: wrote 5_route.odb after 34.1 min on 8 threads
   timing: 6_final setup at SS, WNS 10.1 ps; setup at FF, WNS 108.5 ps
   timing: 6_final hold at FF, WNS 7.2 ps; hold at SS, WNS 19.0 ps
   utilization 15.9% of the rows

The detailed router left no marker (2 in the third run), and hold at FF is
met after extraction (+7.2 ps, against -13.2 ps), with the partitions timed
by their views. The north channel over ``u_bank0`` carries 355 nets against
its budget of 293, the band 16.

Slew after top-route-5: where the misses come from
---------------------------------------------------

The 22 pins over 0.32 ns at SS in top-route-5's sign-off were already there
on the stage's own global routes: its ``5_1_grt`` timing report, on the
routes that follow the repair, lists 17 pins over the limit, up to
0.576 ns at ``place8500/A`` (0.616 ns after extraction). The repair ran on
the first global route; legalization and the second global route then gave
some nets other routes, and the stage wrote its database without a look at
slew. The worst nets are hops of the far banks' buses across a long-leg
bank, each driven by a BUFx3 that placement inserted: ``net8501`` from
``place8501`` at (319.8, 142.6) um to ``place8500`` at (323.0, 283.8) um,
across ``u_bank2``, about 141 um apart, has about 350 um of detailed route
on M2 to M7 and 6.8 kOhm, 62 fF in the sign-off SPEF.

Trial on the stage's database (scratch folder, 4 threads): a second slew
repair on a fresh global route of ``5_1_grt.odb`` found 15 misses on those
routes, inserted 113 buffers in 88 nets and resized 2; after legalization
and a third global route 3 misses were left (up to 0.491 ns at
``place8468/A``) and setup was -2.1 ps on the estimate, since that trial
repaired no setup. The stage now repeats its repair, setup and hold
included, on each new global route while slew misses remain, three passes
at most.

A repair after detailed routing was also tried on top-route-5's routed
database, with the partitions' ECO sequence: ``repair_design`` there reads
no extracted parasitics and falls back on the wire-load model
(``EST-0027``), and counted 774 slew misses where the extraction has 22
(906 buffers in 708 nets). With the parasitics source set to the detailed
routes it crashed in the global router (``getPinGridPositions`` under
``makeBufferedNetGroute``). The top has no ECO stage.

Sixth run: repair passes, light gates, wider mesh (top-route-6)
---------------------------------------------------------------

The top was run again from its floorplan in the main build folder
(``make build/bishamon/6_final.gds``, 8 threads) on the same partitions as
top-route-5 (bank route-6, front end route-3), with three changes: the
global route stage repeats its repair while slew misses remain, the light
clock gates are ICGx2, and the M8 and M9 mesh is 1.96 um wide. Placement
came out as in top-route-5 (``3_place`` +64.9 ps). A run of the same flow
at 6 threads, in the clean run of the same day, had placed differently
(clean sign-off record), so the top's stages now run at 8 threads.

::

   timing: 4_cts setup at SS, WNS 0.4 ps; hold at FF, WNS 10.0 ps
   Total          4509316        659980           14.64%             0 /  0 /  0
   timing: 5_1_grt_before_repair at SS, WNS -39.1 ps, TNS -1242.0 ps, 108 setup violations
   [INFO RSZ-0038] Inserted 589 buffers in 333 nets.
   route: repair pass 1, 0 overflow edges and 33 slew misses on the new global routes
   [INFO RSZ-0038] Inserted 133 buffers in 91 nets.
   route: repair pass 2, 0 overflow edges and 8 slew misses on the new global routes
   [INFO RSZ-0038] Inserted 74 buffers in 53 nets.
   route: repair pass 3, 0 overflow edges and 2 slew misses on the new global routes
   timing: 5_1_grt at SS, WNS -8.4 ps, TNS -25.4 ps; hold at FF, WNS 8.8 ps
   north channel over u_bank0     M2/M4/M6      608     559      419     293    352   84.0%
   route: 0 violations left by the detailed router
   flow: wrote 5_route.odb after 33.4 min on 8 threads
   timing: 6_final setup at SS, WNS 2.4 ps; hold at FF, WNS 6.0 ps
   utilization 16.1% of the rows

The global route stage took 36.8 min with its three passes (20.0 before).
After extraction the flow's own report has 12 pins over 0.32 ns at SS, up
to 0.385 ns at ``place8896/A`` (top-route-5: 22 up to 0.616 ns).
