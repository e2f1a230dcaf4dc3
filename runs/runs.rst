Runs
====

Every run that reached a stage and decided something. Slack is at SS with
5% derate and 30 ps setup uncertainty, unless the column says otherwise. Hold
is at FF with 8 ps. Stages before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2 cells, utilization)
     - Record
   * - 2026-12-25 synth
     - all
     - synthesis
     - bank +171, front end +162 (no wires)
     - 0
     - not run
     - n/a
     - n/a
     - bank 28,076 cells, front end 29,320, top 9,912
     - trial_synthesis.rst
   * - 2026-12-25 place-fd6
     - bishamon_bank
     - detailed placement
     - +50.6
     - 0
     - not run
     - not run
     - not run
     - 4,684 (53.0%), die 133.9 x 125.3 um
     - partition_placement.rst
   * - 2026-12-25 place
     - bishamon_frontend
     - detailed placement
     - +21.1
     - 0
     - not run
     - not run
     - not run
     - 6,312 (56.8%), die 104.5 x 125.3 um
     - partition_placement.rst
   * - 2026-12-25 place
     - bishamon
     - detailed placement
     - +60.0 (ideal clocks)
     - 0
     - not run
     - 143 edges (estimate)
     - not run
     - 2,231 (12.9% of rows), L of 101,298 um2
     - top_placement.rst
   * - 2026-12-25 mutants
     - all
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank 28/30, front end 27/30, top 27/30
     - mutants.rst
   * - 2026-12-25 cts
     - bishamon_bank
     - clock tree, global route (failed)
     - +0.1
     - 0
     - met (929 hold cells)
     - 5,905 (global route stopped)
     - not run
     - 56.4% after the tree
     - clock_tree.rst
   * - 2026-12-25 cts
     - bishamon_frontend
     - clock tree
     - +0.3
     - 0
     - met (1,276 hold cells)
     - not run
     - not run
     - 60.3% after the tree
     - clock_tree.rst
   * - 2026-12-25 route-1
     - bishamon_bank
     - global route (stopped)
     - -52.8 after repair
     - not recorded
     - met
     - 0
     - not run
     - 55.7%, RAM row edge to edge, M6 closed over the row
     - bank_routing.rst
   * - 2026-12-25 route-2
     - bishamon_bank
     - detailed route, fill failed (DPL-0050)
     - -15.9 at global route
     - -69.0
     - met
     - 0
     - 0 (router)
     - 54.9%, bank M6 under the band
     - bank_routing.rst
   * - 2026-12-25 signoff-1
     - bishamon_bank
     - sign-off FAIL
     - -49.3
     - -680.5
     - +6.8
     - 0
     - drc pass, 0 router markers
     - 54.9%; scan_out[5] had two drivers
     - bank_routing.rst
   * - 2026-12-25 route-3
     - bishamon_bank
     - GDS, sign-off FAIL (setup, slew, clock slew, one short)
     - -64.2 (signoff -64.2)
     - -355.4
     - +7.3
     - 0
     - 1 router marker; drc pass
     - 54.9%, SLVT 3.2%, 263,095 um
     - bank_routing.rst
   * - 2026-12-25 route-3
     - bishamon_frontend
     - GDS, sign-off FAIL (gatesim from random starts, unread inputs)
     - +11.4 (signoff +2.7)
     - 0
     - +6.9
     - 0
     - 0 router markers; drc pass
     - 60.4%, SLVT 2.5%, 367,761 um
     - bank_routing.rst
   * - 2026-12-25 eco-1
     - bishamon_bank
     - ECO detailed route crashed
     - +11.3 (repair estimate)
     - n/a
     - met
     - n/a
     - 4,861 nets broken
     - 228 nets rerouted
     - bank_routing.rst
   * - 2026-12-25 top-route-1
     - bishamon
     - global route (detailed route running)
     - +0.3 at global route
     - 0
     - +1.8
     - 0
     - not run
     - 15.9% of rows; earlier partition views
     - top_route.rst
   * - 2026-12-25 route-4
     - bishamon_bank
     - ECO, GDS, sign-off FAIL (routing, drc, lvs: ECO database without the router's patches)
     - -19.7 after ECO; +10.3 after threshold swaps
     - 0
     - +6.2
     - 0
     - thousands of markers in sign-off (patches lost)
     - 24,994 cells synthesised
     - bank_routing.rst
   * - 2026-12-25 route-5
     - bishamon_bank
     - GDS, sign-off FAIL (slew 39 pins up to 0.496 ns), OPEN (clock-pin slew)
     - +10.3 (flow); setup passes sign-off
     - 0
     - +6.2
     - 0
     - 0 router markers; drc, lvs pass
     - 55.9%, SLVT 3.1%
     - bank_routing.rst
   * - 2026-12-25 route-3 signoff
     - bishamon_frontend
     - sign-off PASS (gatesim from random starts now passes)
     - +2.7 (signoff)
     - 0
     - +6.9
     - 0
     - drc pass
     - 60.4%, SLVT 2.5%
     - partition_signoff.rst
   * - 2026-12-25 top-route-2
     - bishamon
     - global route, 55 overflow edges; repair did not finish
     - +0.2 after the tree; -268.3 at global route before repair
     - n/a
     - +10.0 after the tree
     - 55
     - not run
     - n/a
     - top_route.rst
   * - 2026-12-25 route-6
     - bishamon_bank
     - GDS, sign-off OPEN (slew 7 pins up to 0.362 ns after driver swaps, 10 before; VSS drop 1.018%)
     - +10.5 (sign-off)
     - 0
     - +4.0
     - 0
     - 0 router markers; drc, lvs, routing pass
     - 56.1%, SLVT 3.1%, 267,350 um
     - bank_routing.rst
   * - 2026-12-25 top-route-3
     - bishamon
     - GDS; sign-off run on a scratch configuration, not recorded (hold, slew, 2 M6 shorts, gatesim from one random start, ir)
     - +17.5 after extraction (flow)
     - 0
     - -13.2 after extraction (26 endpoints)
     - 0 (4.5 min)
     - 2 router markers (M6 shorts at the front end's edge)
     - 14.9% of rows; stations moved
     - top_route.rst
   * - 2026-12-25 fe-eco-skip
     - bishamon_frontend
     - ECO stage keeps the route-3 routing; GDS; sign-off PASS (recorded)
     - +11.4 (flow), sign-off PASS
     - 0
     - +6.9
     - 0
     - 0
     - 60.4%, SLVT 2.5%
     - top_route.rst
   * - 2026-12-26 top-route-4
     - bishamon
     - global-route repair stopped (incremental repair too slow; then setup -75.5 ps and hold repair at 35 ps unfinished)
     - -75.5 after setup repair (estimate)
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - top_route.rst
   * - 2026-12-26 top-route-5
     - bishamon
     - GDS; sign-off (recorded, see top_signoff.rst); flat timing and bus plan pass
     - +10.1 (flow), +22.7 with views and +1.5 flat (own checks)
     - 0
     - +7.2 (flow), +4.3 flat
     - 0
     - 0 router markers
     - 15.9% of rows
     - top_route.rst, own_checks_routed.rst
   * - 2026-12-26 clean
     - all
     - whole ``make -j2 THREADS=6 signoff`` from a clean checkout: GDS at every level; bank OPEN, front end PASS, top FAIL (no TT views); scan shift and reset simulation pass; flat timing not run
     - bank and front end as route-6 and route-3 (byte for byte); top +10.5 (flow, 6 threads)
     - 0
     - top -34.7 at FF (67 endpoints, flow)
     - 0
     - 0 router markers
     - n/a
     - clean_signoff.rst
   * - 2026-12-26 route-7
     - bishamon_bank
     - rebuilt from synthesis with the reset gate and grid change; GDS; not taken
     - -76.3 after ECO, -55.5 after the polish
     - -4114.7
     - -0.3
     - 0
     - 0 router markers
     - 57.1%, SLVT 3.4%; VSS drop 0.559%
     - bank_routing.rst
   * - 2026-12-26 top-route-6
     - bishamon
     - GDS; sign-off OPEN (recorded, see top_signoff.rst); bus plan passes, flat setup misses by 4.3 ps
     - +2.4 (flow), +16.4 with views (sign-off), -4.3 flat (own checks)
     - 0
     - +6.0 (flow and sign-off), +1.4 flat
     - 0
     - 0 router markers
     - 16.1% of rows
     - top_route.rst, top_signoff.rst, own_checks_routed.rst
   * - 2026-12-26 clean-3
     - all
     - whole ``make -j2 THREADS=6 signoff`` from a clean checkout, every part to its end: GDS and a verdict at every level (bank OPEN, front end PASS, top FAIL on its stale gate-simulation row), flat timing, bus plan, own checks, scan shift, reset simulation
     - bank and front end as route-6 and route-3 (byte for byte); top +5.5 with views, -10.7 flat
     - top -158.9 flat
     - top +4.0 with views, +5.6 flat
     - 0
     - 0 router markers
     - top 16.2% of rows
     - clean_signoff.rst
   * - 2026-12-26 margin trial
     - bishamon_bank
     - route-6 from its tree database: global route with a 30 ps setup margin, detailed route (3 threads); extracted, not finished, not taken
     - +11.8 on global routes, -34.8 routed (route-6: -11.0, -50.5)
     - -149.9 routed (route-6: -402.6)
     - +4.9
     - 0
     - 0 router markers
     - 67% of the core in cells and RAMs
     - bank_routing.rst
   * - 2026-12-26 handoff
     - bishamon
     - hand-off views of top-route-6 with the bank's route-6 and the front end's route-3 (``make -j1 handoff``, 11.4 min at two threads): abstract read back and placed, integration notes agree with the database, bus plan and port slack written
     - no partition port negative, own or flat
     - n/a
     - +1.4 flat (bank ``req_data`` into ``u_bank0``)
     - n/a
     - n/a
     - n/a
     - handoff.rst
   * - 2026-12-26 drc seeds 1-5
     - bishamon_frontend
     - route-3 layout: ``--only drc`` with seeds 1 to 5 (2 cores each), against the register-file pin windows
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 0 markers in every run; none of the 13 register-file pin windows drawn
     - n/a
     - partition_signoff.rst
   * - 2026-12-26 top-l4 trials
     - bishamon
     - placement, five station, router and repeater plans on the outline with four partitions in the long leg
     - +8.9 to +53.5 (ideal clocks)
     - 0
     - not run
     - 848, 366, 0, 0, 0 (estimate)
     - not run
     - 12.3% of rows
     - top_placement.rst
   * - 2026-12-26 top-l4
     - bishamon
     - global route; the stage stopped at its setup floor, no detailed route
     - +32.7 placed (ideal clocks), -11.6 after the tree, -22.6 at global route (top reset register)
     - -100.7 at global route
     - +10.0 after the tree, +8.7 at global route
     - 0
     - not run
     - 14.8% of rows; bounding box 163,021 um2, long leg 3.64:1
     - top_placement.rst
   * - 2026-12-26 route-8
     - bishamon_bank
     - rebuilt from synthesis (reset gate, tree region, 30 ps margin on global routes, grid under the RAM row); routed; the router's 3 markers rerouted by the new ECO stage; GDS
     - +22.4 global route, +16.4 routed, +14.1 final
     - 0
     - +4.9 routed, +5.9 final
     - 0
     - 3 router markers, 0 after the ECO
     - 4,954 um2 cells, 55.6%
     - bank_routing.rst
   * - 2026-12-26 route-8 sign-off
     - bishamon_bank
     - ``signoff run --record`` on route-8's final database: SIGNOFF PASS
     - +14.1
     - 0
     - +5.9
     - n/a
     - 0
     - die 16,777 um2
     - bank_routing.rst
   * - 2026-12-26 top-l4r
     - bishamon
     - reset register held at the middle of its loads; routed; hold ECO (239 buffers); GDS; sign-off FAIL (setup on lane inputs, two stale items)
     - +2.5 global route, +15.0 routed, -6.8 at sign-off
     - -54.9 at sign-off
     - +8.8 global route, -24.9 routed, -11.4 after the ECO (flow), +3.8 at sign-off
     - 0
     - 0 router markers; M4.W.3 15,485 (tool row)
     - bounding box 163,038 um2, 51.4% utilization
     - top_placement.rst
   * - 2026-12-27 top-l4r2
     - bishamon
     - whole make signoff from a clean checkout (partitions rebuilt byte for byte, both PASS); budgets from each corner's register; M7 pairs at the partitions' middles; ECO slew step (40 drivers)
     - +3.0 global route, +15.9 routed, -0.4 at sign-off
     - -0.4 at sign-off
     - +8.4 global route, -19.5 routed, -9.1 at sign-off
     - 0
     - 0 router markers
     - bounding box 163,038 um2; VDD 1.54%, VSS 1.19%
     - top_placement.rst, clean_signoff.rst
   * - 2026-12-27 fe-b60
     - bishamon_frontend
     - rebuilt from the floorplan with the lane inputs' hold budget at -60 ps in the SDC; stopped before the detailed route
     - -98.2 after the tree, -227.5 global route
     - -2150.8 global route
     - +5.6 global route
     - 0
     - n/a
     - not kept
     - partition_signoff.rst
   * - 2026-12-27 route-4
     - bishamon_frontend
     - route-3 plus the input branch stage (327 delay cells, 653 nets routed again, 0 markers); ``make signoff``: SIGNOFF PASS
     - +11.3 flow, +3.7 at sign-off
     - 0
     - +6.0 flow, +6.0 at sign-off
     - 0
     - 0
     - utilization 60.7%
     - partition_signoff.rst
   * - 2026-12-27 top-l4r2-eco
     - bishamon
     - trial: the new ECO stage (slew nets on M4 to M7, partition input guard) by hand on top-l4r2's routed top, views of top-l4r2; ``--only electrical,slack,routing``
     - +7.6 at sign-off
     - 0
     - -10.4 at sign-off (lane inputs)
     - n/a
     - 0 router markers
     - slew 0 pins over (worst 0.311 ns)
     - top_placement.rst
   * - 2026-12-27 top-l4r3
     - bishamon
     - ``make signoff`` in a kept build folder on route-8 and route-4; first attempt stopped at global route (-20.4 ps, ``res_ready`` stem), second with the branch step; routed; ECO (6 hold buffers, 73 drivers, 92 nets raised); sign-off FAIL (slew row taken off, hand-off Liberty, record), then OPEN with the list and record renewed
     - -9.3 global route, +23.4 routed (flow), +15.6 at sign-off
     - 0 at sign-off
     - +7.3 global route, +6.9 at sign-off
     - 0
     - 0 router markers; M4.W.3 15,644 (tool row)
     - VDD 1.54%, VSS 1.19%; flat +6.6 / +2.9 ps
     - top_placement.rst, own_checks_routed.rst
   * - 2026-12-27 top-l4r3-m6
     - bishamon
     - trial: the ECO with the raised nets on M6 and M7, by hand on top-l4r3's routed top; ``--only electrical,slack,routing``
     - +17.9 at sign-off
     - 0
     - +6.9 at sign-off
     - n/a
     - 0 router markers
     - slew 2 pins at SS up to 0.3545 ns
     - top_placement.rst
   * - 2026-12-27 top-l4r3-rep
     - bishamon
     - trial: the ECO with repeaters on slew hops over 120 um and the partition output hold guard, by hand on top-l4r3's routed top; first as one round (``insert_buffer``), then as the flow's two rounds; ``--only electrical,slack,routing`` and flat timing
     - +15.8 / +16.0 at sign-off (one round / two)
     - 0
     - +6.9 at sign-off; flat +16.8 ps at SS (was -2.2), +2.4 ps at FF (two rounds)
     - n/a
     - 0 router markers
     - slew 1 pin at 0.341 ns (one round), 0 pins, worst 0.2822 ns (two rounds)
     - top_placement.rst
   * - 2026-12-27 top-l4r4
     - bishamon
     - ``make signoff`` from an empty build folder (partitions from synthesis as route-8 and route-4, SIGNOFF PASS, also ``--release``); the top from its floorplan with the two-round ECO and the output guard; make started twice (tree stage cap); sign-off FAIL on the stale hand-off Liberty and recorded cell area, renewed by ``--only`` runs
     - -12.9 global route, +12.8 routed (flow), +19.5 at sign-off
     - 0 at sign-off
     - +1.3 global route, +6.2 at sign-off
     - 0
     - 0 router markers; M4.W.3 15,767 (tool row)
     - slew 0 pins (worst 0.284 ns); VDD 1.55%, VSS 1.19%; flat +13.1 / +11.5 (SS) / +5.9 (FF) ps
     - clean_signoff.rst
   * - 2026-12-27 top-l4r4-pins
     - all
     - trial: top-l4r4's partitions and top streamed again with the kit LEF's memory pins drawn in the memories' cells; ``--only drc,lvs`` on each partition, ``--only drc`` on the top
     - n/a
     - n/a
     - n/a
     - n/a
     - top: M4.W.3 0 (15,767 before), M4.S.2 240, M4.W.5 4; bank: M4.S.2 32; front end drc passes; LVS passes at both partitions
     - no layout change
     - top_signoff.rst
   * - 2026-12-27 release-1.0
     - all
     - one ``make signoff`` from a fresh clone of 7fb04e6 and an empty build folder (4 h 10 min): partitions as route-8 and route-4, SIGNOFF PASS (also ``--release``); top as top-l4r4, stage for stage, SIGNOFF OPEN on the M4.W.3 tool row alone; own checks, scan shift, reset simulation and hand-off pass
     - -12.9 global route, +12.6 routed (flow), +19.5 at sign-off
     - 0 at sign-off
     - +6.2 at sign-off
     - 0
     - 0 router markers; M4.W.3 15,767 (tool row)
     - slew 0 pins (worst 0.284 ns); VDD 1.55%, VSS 1.19%; flat +13.1 / +11.5 (SS) / +5.9 (FF) ps
     - clean_signoff.rst
   * - 2026-12-28 release-1.0b
     - all
     - the same ``make signoff`` as release-1.0 on a fresh clone of 5571a16 (flow as 7fb04e6) on a new machine, since release-1.0's build was lost with the old one; layouts and verdicts repeat release-1.0; flat timing judged on all eight figures (functional and shift, SS and FF)
     - -12.9 global route, +12.6 routed (flow), +19.5 at sign-off
     - 0 at sign-off
     - +6.2 at sign-off
     - 0
     - 0 router markers; M4.W.3 15,767 (tool row)
     - VDD 1.55%, VSS 1.19%; flat +13.1 / +100.1 setup, +11.5 / +5.9 hold (SS / FF); shift hold +11.5 / +7.0 ps
     - clean_signoff.rst
