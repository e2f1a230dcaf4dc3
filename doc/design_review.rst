Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: operation sequences, queue and credit
counts, track and power budgets, and reset. A second pass took three more
cases. Each row gives the failing case, its severity, the fix that the plan
and specification now carry, and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The request credit loop to the farthest bank is nine edges. With eight
       input-queue entries the bank gets eight operations in nine cycles and
       four lanes reach only 3.56 probes a cycle.
     - high
     - Every credit-fed queue is its loop plus three entries deep. The bank
       input queue, the front-end return queues and the top's output queues
       hold 12.
     - ``workload`` (``probes_per_cycle`` at least 3.99, every bank loaded
       every cycle)
   * - O2
     - With in-order return queues, heads for the same lane from two banks
       leave other lanes idle. A saturated model of random keys gave 2.69
       results a cycle.
     - high
     - The return switch looks at the first two entries of each return
       queue. The random-key figure is measured and reported with an aim of
       3.0, not as a sign-off goal, because random keys load each bank at
       exactly one operation a cycle.
     - ``random`` (``probes_per_cycle_random``), ``workload``
   * - L1
     - Insert, clear and probe on one bucket in consecutive cycles. The clear
       resets the valid bits before the insert's update enters the
       forwarding buffer, which then brings the old slots back, and a
       dropped insert sets the overflow bit after the clear.
     - high
     - A clear issues only when no insert is between issue and the
       forwarding buffer, and at issue drops every forwarding entry and
       pending write. All bank state changes at the stage that reads it.
     - bank pipeline model; ``clear_race`` (every lane and cycle offset)
   * - L2
     - With a registered ``in_ready``, lane 0 holds 63 outstanding probes
       while ``res_ready[0]`` is low. One probe takes entry 64, and a second
       one accepted an edge later aliases the head.
     - medium
     - ``in_ready`` is computed from the counts after this edge's
       acceptances and reserves room for everything that can arrive before
       it falls.
     - ``reorder_full``
   * - L3
     - ``rst_n`` falls in mid-traffic while ``in_ready`` is high. Up to four
       operations complete their handshake on the edge that resets the input
       registers and are lost.
     - medium
     - ``in_ready`` is ANDed with ``rst_n`` beside the pins.
     - ``reset``
   * - L4
     - Chains only inside the partitions leave the stations, output queues
       and port registers of the top unscanned.
     - medium
     - The top has chains of its own, joined in series with the partitions'
       chains on ``scan_in`` and ``scan_out``.
     - scan shift simulation (every chain of the assembled netlist)
   * - L5
     - The kit's RAM models OR a write into the stored word, and the
       register file's model has ports that match neither its LEF nor its
       Liberty. Ending a version in place, reclaiming a slot and reusing a
       reorder entry read back wrong data.
     - medium
     - Behavioural models of our own for both macros, with plain writes and
       the macros' pin names.
     - ``versions`` (ends in place, reclaim, reorder wrap)
   * - B1
     - Full-width buses put 852 wires across ``u_bank0`` on M6 over its RAM
       row, against 820 to 855 tracks after straps and the router's
       derating.
     - high
     - Buses carry only the bits in use (115, 51 and 43 wires per channel),
       the output bus takes the long leg's south channel and M7 over the
       short leg, the bank's M6 straps are thinned over the RAM row, and
       every crossing is held to 70% of the derated tracks.
     - top global route without overflow; bus-plan table
   * - B2
     - About 9,000 cells of the top sit in channels and station areas with
       no rails, because the top had only M8 and M9 straps.
     - high
     - Rails and M5 and M6 straps in every channel and station area, joined
       to M8 and M9 by via stacks and counted in the top's 2% share of the
       drop and in the channels' track budgets.
     - placement check for unconnected supplies; sign-off grid and ir at the
       top
   * - B3
     - With the front end, ``u_bank0`` and ``u_bank1`` in the long leg and
       125.28 um partitions with a channel on each side, the long leg is
       397.4 x 149.0 um, 2.7:1 against the specification's about 3.5:1.
       Partitions short enough for 3.5:1 no longer fit the bank's port row
       under the RAM halo or the front end's column of reorder RAMs.
     - medium
     - Four partitions in the long leg, ``u_bank3`` and the output stage
       above ``u_bank2``: 543.0 x 149.0 um, 3.64:1, in a bounding box of
       163,038 um2 under the 175,000 um2 outline goal. Bank 2's buses cross
       both long-leg banks in the M6 band, and bank 3's turn north west of
       ``u_bank2``.
     - own check ``long_leg_aspect`` on the placed top (3.5:1 +- 0.2) and
       its bad-input case in the own-checks test; crossing report at
       placement and global route (run top-l4)
   * - B4
     - The bank's newest-version tree compares slots read in the west pin
       channel with slots read in the east one. Left to the placer its logic
       sat in both channels, its worst path crossed the middle RAM pair three
       times, and the bank missed setup by 50.5 ps on its routes (route-6),
       which its ECO recovered only by re-routing the whole bank.
     - high
     - The tree's cone and the result queue's input register are held in a
       region under the middle RAM pair, where the two channels meet, and
       the bank's setup is repaired on global routes with a 30 ps margin.
     - bank route-8: +16.4 ps routed with no ECO repair, worst tree path
       +75.0 ps (bank routing record)
   * - B5
     - At the top, the bank's reset input passes the top's pin register and
       two reset stations, which start random. The bank's reset register can
       then read low once and high again before the real reset arrives, and
       the protocol assertions, gated by "reset seen", fired in the top's
       gate simulation from one random start.
     - low
     - "Reset seen" needs the reset register low on ``RESET_STAGES + 1``
       consecutive edges (RTL change after the freeze, plan section RTL
       freeze).
     - gate simulation of every level from its random starts; four-state
       reset simulation
   * - B6
     - The port budgets count from the register nearest the mean clock
       arrival, which the SDC picks when it is read. The top's stages read
       it before any parasitics, and timed SS and FF in one session with
       one register for both corners, while sign-off reads each corner on
       its own with that corner's register. In top-l4r the hold ECO put
       buffers on the lane-input stems that sign-off found not needed
       (``in_valid[2]``: hold +41.7 ps at FF), and setup missed there by
       6.8 ps at SS.
     - medium
     - The top's clock-tree, global-route and ECO stages read the SDC once
       their parasitics are in, with every max budget counted from the
       register nearest the SS mean and every min budget from the one
       nearest the FF mean (flow change; the SDC is unchanged).
     - top sign-off (slack); top placement record, port budgets
   * - B7
     - The lane pins feed the front end's input registers and the low bits
       of its ready and credit counters by short paths, and its ready and
       credit logic by long ones that share the first gates. The front end
       allowed the lane inputs to change 20 ps before its clock; the routed
       top clocks it up to 47 ps after the top's registers at FF, so
       sign-off of top-l4r2 missed hold by up to 9.1 ps on three opcode
       bits, and a hold buffer that the top put on ``in_valid[2]``'s stem
       (80 ps at SS) cost the ready logic's setup (-0.4 ps; flat -38.4 ps).
       A front end rebuilt with a 60 ps budget put its own hold buffers on
       the shared stems and missed setup by 227 ps at global route.
     - medium
     - The front end's routed database takes a stage of its own
       (flow/stages/branches.tcl): with the lane inputs' hold budget at
       60 ps, every register pin that misses hold takes delay cells at the
       pin, or, where the pin's setup has no room, in front of the gate
       where its short path leaves the long ones. The top's repair stages
       count the partitions' underated internal paths as clock uncertainty
       at their clock pins.
     - front end and top sign-off (slack); flat timing; partition sign-off
       record, front end route-4
   * - B8
     - A partition's timing view carries its clock tree and its paths to and
       from its pins without the SDC's 5% derates, which flat timing applies.
       The top's repair stages made up for it on paths into a partition
       only, so in top-l4r3 bank 1's return hop into return station 0 read
       +14.2 ps of hold at SS through the view and -2.2 ps flat, the bus
       plan's one negative segment. In the same run the long repeater hops
       across a bank (153 um from driver to load, routed 213 to 222 um round
       the bank) missed slew at SS up to 0.381 ns behind BUFx12f drivers on
       M4 and M5.
     - medium
     - The top's repair stages count 20 ps more hold uncertainty at every
       top register that a partition output reaches (flow change; the SDC
       is unchanged). The routed ECO puts a repeater halfway on every slew
       pin more than 120 um from its driver, outside the partition it would
       stand over, and runs twice, so that the second round judges the
       first one's new routes.
     - flat timing and the bus-plan table (own checks); top sign-off
       (electrical); top placement record, trial top-l4r3-rep; clean
       sign-off record, run top-l4r4
   * - R1
     - An old probe sits in a request station while ``rst_n`` is low for one
       edge. The front end restarts its sequence numbers and credits, the
       old probe enters the fresh bank and returns ten edges later with the
       sequence number of a new probe, which gets the old tag. Old credits
       raise a counter above 12.
     - high
     - ``rst_n`` passes one register beside the pin and two reset stations
       to every level, which registers it once more, so every register of the
       design is reset at the same edge. Stations reset their valid bits.
       The minimum reset is five edges, which keeps ``in_ready`` low until
       the ready register has been reset.
     - ``reset`` (mid-traffic, minimum length, first-cycle access);
       four-state reset simulation
   * - R2
     - Probes at four a cycle on distinct banks, one of them held a cycle
       behind an insert to its bucket. That bank then stays a cycle late, and
       with a changing lane-to-bank mapping two banks offer results for one
       lane in the same cycle while another lane idles. The backlog does not
       drain while input stays at full rate.
     - medium
     - The return switch grants each lane to its oldest sequence number
       relative to the lane's reorder head, and prefers a queue's head over
       its second entry.
     - ``stall`` (full rate with changing mappings after a one-bank
       stall)
   * - R3
     - A version whose end is all ones is invisible to snapshot
       ``FFFFFFFF``, and an insert with commit ``FFFFFFFF`` writes all ones
       into the old version's end, which leaves two live versions of one key.
     - medium
     - ``FFFFFFFF`` is only the live marker. An insert with that commit
       timestamp is discarded, a probe with that snapshot sees nothing, and
       ``FFFFFFFE`` is the largest useful snapshot.
     - ``versions`` (both boundaries)

Model checking
--------------

The Murphi models of the bank pipeline and of the message flow (see the
model-checking note) found no fault in the plan as it now stands. Their
counterexamples on deliberately broken rules (a clear one cycle early, a
clear with no wait, late reads of the valid and overflow bits, a watermark
written at issue, no same-bucket wait, newest-first retire, a full buffer
ignored, two reorder writes on one lane, two entries taken from one return
queue) are replayed as directed cases in ``clear_race`` and ``versions``.
They also showed that holding one lane's ``res_ready`` low stops only that
lane, which the interface specification now says.

Noted, not a fault: the RAM Liberty of the kit is typical only (0.7 V,
25 C). The 218 ps read time at SS and every figure that rests on it are
estimates and are marked so.
