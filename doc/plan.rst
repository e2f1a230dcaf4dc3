Bishamon-TJU plan
=================

Bishamon-TJU joins a probe stream against one radix partition of a build
table, held on chip as 128-bit versioned slots, in ASAP7 at 1.067 GHz (period
937 ps). What is seen at the ports is specified in the interface
specification. This plan gives the structure behind it: the levels and their
ports, the pipelines, the queue depths and the physical plan.

Levels
------

==========================  ===================  ==========================
Module                      Instances            Hardened
==========================  ===================  ==========================
``bishamon``                top                  yes, the sign-off top
``bishamon_frontend``       ``u_frontend``       yes, placed once
``bishamon_bank``           ``u_bank0`` to       yes, one layout placed
                            ``u_bank3``          four times
==========================  ===================  ==========================

The top holds only bus stations, the reset pipeline, the output port stage,
the ``in_ready`` gate and the scan joins. The RAMs are behind two wrappers:
``slot_ram`` (``fakeram_256x128``, single port, four per bank) and
``reorder_ram`` (``fakeregfile_64x64``, one read and one write port, four in
the front end). Clock gates are behind ``clock_gate``, which is an ICG cell
with its test enable on ``scan_en``.

Partition ports
---------------

Buses carry only the bits in use. Each channel has its valid bit apart from
its data. A vector of several channels holds channel c at bits
``W*c+W-1:W*c`` for data width W.

Bank (``bishamon_bank``):

===============  =====  =====  ===============================================
Port             Dir    Width  Description
===============  =====  =====  ===============================================
``clk``          in     1      core clock
``rst_n``        in     1      reset from the top's reset pipeline, three
                               edges after the pin
``req_valid``    in     1      request channel valid
``req_data``     in     114    request word
``req_credit``   out    1      one pulse for each operation that leaves the
                               bank's input queue
``ret_valid``    out    1      return channel valid
``ret_data``     out    50     return word
``ret_credit``   in     1      one pulse for each entry freed in the front
                               end's return queue of this bank
``scan_en``      in     1      shift enable and clock-gate test enable
``scan_in``      in     8      chain inputs
``scan_out``     out    8      chain outputs, 0 before stitching
===============  =====  =====  ===============================================

Front end (``bishamon_frontend``):

===============  =====  =====  ===============================================
Port             Dir    Width  Description
===============  =====  =====  ===============================================
``clk``          in     1      core clock
``rst_n``        in     1      reset from the top's reset pipeline
``in_valid``     in     4      from the top ports
``in_data``      in     512    from the top ports
``in_ready``     out    4      the ready register, before the top's AND with
                               the ``rst_n`` pin
``req_valid``    out    4      request channel of bank b at bit b
``req_data``     out    456    request word of bank b
``req_credit``   in     4      credit pulses of bank b
``ret_valid``    in     4      return channel of bank b
``ret_data``     in     200    return word of bank b
``ret_credit``   out    4      return-queue credit pulses to bank b
``out_valid``    out    4      output channel of lane k
``out_data``     out    168    output word of lane k
``out_credit``   in     4      output-queue credit pulses of lane k
``scan_en``      in     1
``scan_in``      in     8
``scan_out``     out    8
===============  =====  =====  ===============================================

Request word (114 bits):

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
1:0        opcode          probe, insert, clear, watermark, as on the lanes
41:2       key
73:42      timestamp       snapshot, commit timestamp or new watermark
97:74      payload         tag (bits 89:74) of a probe, row pointer of an
                           insert
105:98     bucket          from the key hash
107:106    lane            the probe's lane (unused by other operations)
113:108    sequence        the probe's reorder entry on its lane (unused by
                           other operations)
=========  ==============  ===================================================

Fields that an operation does not use are ignored.

Return word (50 bits): lane ``1:0``, sequence ``7:2``, tag ``23:8``, row
pointer ``47:24``, flag ``49:48``. Output word (42 bits): tag ``15:0``, row
pointer ``39:16``, flag ``41:40``, which are the low bits of the result word.

Every field position is in ``bishamon_pkg``.

Credits
-------

Every channel between the levels is credit-fed, with no ready wire. The
sender holds a counter of free entries at the receiver, takes one credit for
each word it sends, and gets one back for each pulse on the credit wire. A
counter starts full when its reset ends.

=====================  ================  ======  ===========================
Channel                Receiving queue   Depth   Credit loop (edges)
=====================  ================  ======  ===========================
request, per bank      bank input queue  12      9
return, per bank       front-end return  12      9
                       queue
output, per lane       top output queue  12      9
=====================  ================  ======  ===========================

The request loop of every bank is nine edges: the front end's port register,
two request stations, the bank's input register, issue, two credit stations,
the front end's credit register and its counter. A queue of the loop plus
three entries keeps one word a cycle flowing with room for a late credit.
The return and output loops have the same structure.

Bus stations
------------

Every request, return, output and credit path has exactly two stations in
the top, for the near banks too, so that every bank has the same round trip
and results of one cycle return in one cycle. A station is a plain register
(no handshake); its valid bit is reset, its data is not.

Reset
-----

``rst_n`` is registered beside its pin and passes two more registers on its
way to each level (the reset stations). Each level registers it once more and
resets all its state from that register, so every register of the design is
reset at the same edge, four edges after ``rst_n`` is first sampled low.
Because all units reset together for at least one edge, every station, queue
and credit counter is empty or full together and no old word survives. The
pins' ``in_ready`` is the front end's ready register ANDed with ``rst_n``, so
a reset of at least five edges keeps ``in_ready`` low until the ready
register itself has been reset.

Latency budget
--------------

Edges after the probe is accepted at the input port. The accepting edge
itself loads the front end's input register.

====  =========================================================
Edge  Step
====  =========================================================
0     front-end input register (the accepting edge)
1     hash
2     bank queue in the front end
3     request port register
4, 5  request stations
6     bank input register
7     issue (the RAMs sample the bucket address)
8     merge and compare register
9     newest-version tree and slot choice
10    bank result register
11,   return stations
12
13    front-end return register
14    return switch register
15    reorder write, or bypass at the head
16    front-end output register
17,   output stations
18
19    output port register
====  =========================================================

The specification allows 20 cycles, so one is spare. The testbench measures
19 on every bank.

Bank pipeline
-------------

Issue drives the bucket address to all four RAMs. In the cycle after issue the
218 ps read data passes the forwarding merge and the key and timestamp
compares into the merge register. The newest-version tree and the insert's
slot choice follow into the next register, where an insert's bucket update
enters the forwarding buffer (``FORWARD_DEPTH`` entries, 6 here) and the
slot-valid and overflow bits change. The update is written to the RAMs on a
later cycle in which nothing issues.

An insert's slot choice is ready one cycle after its read, so an operation on
the same bucket can issue two cycles after the insert at the earliest. A
probe or insert that would issue one cycle after an insert to its own bucket
waits one cycle. An insert issues only while the stored forwarding entries
plus the inserts between issue and the buffer are fewer than
``FORWARD_DEPTH``. Probes, clears and watermarks never wait for the buffer.
The queue issues in order, so an insert that waits at its head leaves the
RAMs idle and the oldest entry retires in that cycle. A bank returns its
results in request order.

A clear waits only for an insert issued in the cycle before it. At its issue
edge it frees every slot of the bank, clears the overflow bits and drops
every forwarding entry, and it wins over the update of an insert issued two
cycles earlier that lands at the same edge. A watermark loads the bank's
watermark register one edge after it issues, because the reclaim compare
("end below the watermark") sits in the merge stage, where it shares each
slot's end comparator with the probe's snapshot compare.

Bank registers and storage:

=========================  ==================================================
Item                       Contents
=========================  ==================================================
slot word (128 bits)       key ``39:0``, begin ``71:40``, end ``103:72``, row
                           pointer ``127:104``
slot-valid bits            4 x 256 flops
overflow bits              256 flops
watermark                  32 bits, reset to 0
input queue                12 operations: the input register, a head
                           register and 10 clock-gated entries
forwarding entry           bucket, the whole bucket image (512 bits), a
                           4-bit slot write mask and a superseded bit
result queue               4 results; a probe issues only with a free entry
                           reserved for it
=========================  ==================================================

A forwarding entry holds the whole bucket, so the newest entry of a bucket is
its full state and the merge after the RAM is one 2:1 select. The buffer
lookup and the read of the valid and overflow bits happen in the issue cycle
and are registered, including the update that lands at the issue edge.
Entries retire to the RAMs oldest first, and an entry leaves the buffer at
the edge where the RAMs take its write.

Front end
---------

Each lane's input register feeds a hash stage, and a 4x4 crossbar writes the
operations of one cycle into the four bank queues in lane order, so each
queue is in arrival order without timestamps. A clear goes to every bank in
its mask and a watermark to all four, each at its arrival position. The
bucket is computed again from the stored key at the request register, which
keeps eight bits out of every queue entry.

The bank queues are 16 deep. ``in_ready`` is set for the next edge only if,
for every bank, the entries in use plus the operations accepted at this edge
plus four fit in 16. Operations in the hash register and the queue are
counted exactly per bank. Operations in the input register are charged to
every bank, because their bank is not known yet. The four cover what can
arrive at the edge after ``in_ready`` falls. Spread traffic needs 2 + 4 + 4 =
10 entries, so 12 would serve the throughput goal. At 12 the random-key figure
falls from 3.24 to about 2.95, so we keep 16 at a cost of about 3,000 cells.

A lane's reorder entry is held from the probe's acceptance until its output
credit returns, so ``in_ready[k]`` falls at 64 results of lane k that are not
yet taken at the result port or were taken at one of the last four edges.

Each return queue has a head register, a second register and a backlog of
ten. The return switch writes at most one result per lane and takes at most
one entry of each return queue per cycle, so that one credit pulse a cycle
per bank suffices. Heads go first: each lane takes the head with the oldest
sequence number relative to its reorder head (modulo 64). A second entry
competes only for a lane that no head wants, and only in a queue whose head
stays. Each entry carries a registered age bit that changes only when its
lane's head wraps, which keeps the reorder head out of the grant path.

A result whose sequence number equals its lane's head, with the head path
empty, bypasses the RAM into the output register. The output credit is taken
one edge before the output register, so the output loop is ten edges against
twelve credits.

Size
----

The first synthesis at full size (ASAP7, SS Liberty, 937 ps) gave these
counts, against the specification's estimates:

======================  ==========  ===================  ====================
Level                   Estimate    ``FORWARD_DEPTH`` 8  ``FORWARD_DEPTH`` 6
======================  ==========  ===================  ====================
bank                    24,000      28,076               24,965
front end               18,000      29,320               29,320
top (own cells)         9,000       9,912                9,912
placed in all           123,000     151,536              129,092
======================  ==========  ===================  ====================

``FORWARD_DEPTH`` moves the bank by about 1,550 cells per entry. We set it to
6, the bottom of the accepted range, because that comes nearest to the
estimates. Six entries are well above the read-to-write depth: an insert's
update enters the buffer two edges after issue and can retire in the next
cycle without an issue, so a same-bucket insert run holds one entry and a
run of inserts to different buckets fills the buffer and then alternates
reads and writes. Every testbench run passes at 6, with the same figures as
at 8. The front end stays 63% over its estimate. Its four 16-entry bank
queues take about 17,600 cells, and the reason for 16 rather than 12 is given
in the front-end section above.

Floorplan
---------

The outline is an L around the partitioner. The front end, ``u_bank0``,
``u_bank1`` and ``u_bank2`` stand west to east along the long leg, which is
then 3.64:1, and ``u_bank3`` and the output port stage rise above
``u_bank2`` at its east end. Every partition stands in R0, so the four banks
share one layout and face their ports west.
Channels between partitions are 10.8 to 11.7 um, under the specification's
12 um. The top-level floorplan note derives the outline, the positions, the
pin orders and the track budget of every bus crossing.

Inside a bank the four slot RAMs stand in one row along the north edge, from
the west core edge to the east one, paired so that each pair's pins face a
shared channel about 30 um wide. The merge, compare and tree logic fills the
strip below the row and the two channels. No logic stands beside an outer
RAM, because a net from there to a channel would have to cross a RAM. Nets
between the two channels cross the middle pair on M6 in the lower 38.9 um of
the row and its halo. Above that, M6 is the top's band: it carries no bank
signal, the bank's straps are thinned there, and the top crosses the long-leg
banks in it. Inside the front end the four
reorder RAMs stand along the east edge, the lane inputs sit under the
``in_*`` pins on the north edge, and the request and return ports face
``u_bank0`` on the east edge.

Clocking
--------

There is one clock, ``clk``, in both modes: 937 ps in ``func`` and 10 ns in
``shift``. Each partition builds its own tree, with the RAM clock pins on the
register tree, not on a macro tree of their own. The top's tree drives the
partitions' clock pins and the stations, balanced to the partitions'
insertion delay from their timing views. Clock gates are ICG cells behind
``clock_gate``, on storage that loads rarely (queue, forwarding and output
queue entries), and their test enable is ``scan_en``. There are no other
clocks and no crossings.

Power
-----

The partitions have M1 and M2 rails and M5 and M6 straps, and their supply
pins are the M6 straps. The top has rails and M5 and M6 straps of its own in
every channel, M7 to M9 over the whole unit, and via stacks to the
partitions' M6 pins. VDD and VSS are fed at bumps on M9, each net on a 50 um
lattice. The static drop limit of 3% per rail is shared because the drops of
the two levels add: 2% for the top's grid from the bumps to the partition
pins, and 1% inside each partition. The drop is computed with 5 mW per
``fakeram_256x128`` and 2 mW per ``fakeregfile_64x64``.

DFT
---

Full scan with SDFH flops swapped in after the floorplan by the project's own
script, because the stock scan replacement does not work on ASAP7. Each level
has eight chains, stitched by location after global placement, and the top
joins them in series with its own flops last:
``scan_in[c]``, ``u_frontend``, ``u_bank0`` to ``u_bank3``, the top's flops,
``scan_out[c]``. Resets are synchronous, so no reset bypass is needed. The
scan shift simulation flushes a pattern through every chain of a placed
netlist.

RTL freeze
----------

The RTL is frozen at commit 4174bc9. Its last change, in that commit, starts
the bank's protocol assertions (input queue, result queue and forwarding
buffer) only once reset has been seen: the front end's gate simulation, which
runs the banks as RTL, starts from random register contents, and the bank's
reset register alone could read high before reset had reached the state, so
the assertions fired ("forwarding buffer overflow") on a design that was
working. The change adds no function; the bank's synthesis gives 24,994 cells
against 24,965 before, since the assertions are removed only after the
generic synthesis pass. With it the front end's gate simulation passes all
its runs (``signoff run --only gatesim``).

From here an RTL change needs a reason from a report, a review finding or a
failing test, and is listed in this section with that reason and its commit.

Changes since the freeze:

* Commit b9446d1. The bank's protocol assertions wait for a stronger reset
  gate (``bank_reset_seen``, used by the input queue, the result queue and
  the forwarding buffer). Reason: in the top's gate simulation (sign-off of run
  top-route-3, and again of top-route-6 from the random start seed2) every
  test stopped on the result queue's credit assertion before the real reset
  had reached the bank. At the top the bank's reset input comes through the
  top's pin register and two reset stations, which start random, so the
  bank's reset register could read low once and then high, and the old
  one-register gate was set on that. The new gate needs ``rst_n_q`` low on
  ``RESET_STAGES + 1`` consecutive edges, since the ``RESET_STAGES``
  registers between ``rst_n`` and ``rst_n_q`` give at most that many random
  low samples before the real reset. It adds no function. The bank's
  synthesis gives 24,999 cells against 24,994. It passed the bank's bench
  and coverage (100% of lines and branches) when it was first written, and
  it was held back until the bank's flow held setup through the detailed
  route on a changed netlist (bank routing record, route-7 and route-8).
  A form kept from synthesis under ``ifdef SYNTHESIS`` was refused by
  sign-off's design check (``rtl/tool_switches``), so the gate is plain RTL
  that every tool reads alike.
