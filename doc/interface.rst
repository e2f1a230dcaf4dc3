Bishamon-TJU interface
======================

Bishamon-TJU is the temporal hash-join unit of the HTAP accelerator. It holds
one radix partition of a build table as versioned slots, applies inserts and
configuration packets to it, and answers probes with the newest version of a
key that is visible at the probe's snapshot. Operations arrive on four 128-bit
lanes from the partitioner. Results leave on four 64-bit lanes toward the
aggregation unit. Everything runs on one clock, ``clk``, at 1.067 GHz
(937 ps).

Ports
-----

=============  =====  =====  ================================================
Port           Dir    Width  Description
=============  =====  =====  ================================================
``clk``        in     1      core clock, rising edge
``rst_n``      in     1      synchronous reset, active low
``in_valid``   in     4      lane k holds an operation
``in_data``    in     512    lane k at bits ``128k+127:128k``
``in_ready``   out    4      lane k accepts an operation at the next edge
``res_valid``  out    4      lane k holds a result
``res_data``   out    256    lane k at bits ``64k+63:64k``
``res_ready``  in     4      the receiver takes lane k's result
``scan_en``    in     1      scan shift enable, 0 in functional mode
``scan_in``    in     8      scan chain inputs
``scan_out``   out    8      scan chain outputs
=============  =====  =====  ================================================

A transfer takes place on lane k at a rising edge of ``clk`` where both
``in_valid[k]`` and ``in_ready[k]`` are 1 (an accepted operation), and on
result lane k where both ``res_valid[k]`` and ``res_ready[k]`` are 1.
``in_valid`` and ``in_data`` may change freely while ``in_ready`` is 0, and
``in_ready`` does not depend combinationally on ``in_valid``. ``res_valid``
and ``res_data`` come from registers, and a result stays on the lane until it
is taken. ``in_ready[k]`` is a register ANDed with ``rst_n``, so it is 0 in
every cycle in which ``rst_n`` is 0.

Timing at the ports is given in the plan (port budgets). ``scan_en``,
``scan_in`` and ``scan_out`` are used only in the scan shift mode and must be
held at 0 (``scan_en``) in functional mode.

Operation word
--------------

Bits ``127:126`` of a lane word hold the opcode. Unused bits are ignored.

======  ==========  ===========================================================
Opcode  Operation   Fields
======  ==========  ===========================================================
0       probe       key ``39:0``, snapshot ``71:40``, tag ``87:72``
1       insert      key ``39:0``, commit timestamp ``71:40``, row pointer
                    ``95:72``
2       clear       bank mask ``3:0`` (bit b clears bank b)
3       watermark   oldest snapshot ``71:40``
======  ==========  ===========================================================

All timestamps are unsigned 32-bit numbers. The value ``FFFFFFFF`` is the
live marker of a version's end and is never a valid commit or snapshot
timestamp. An insert with commit timestamp ``FFFFFFFF`` is accepted and then
discarded: it changes no slot and no overflow bit. A probe with snapshot
``FFFFFFFF`` sees no version, by the visibility rule below, and returns a miss
(or an overflow). The largest useful snapshot is ``FFFFFFFE``, which sees every
live version.

Result word
-----------

Only probes produce results. A result word has these fields. Bits ``63:42``
are 0.

=======  =============  =======================================================
Bits     Field          Value
=======  =============  =======================================================
15:0     tag            the probe's tag
39:16    row pointer    the selected version's row pointer on a hit, else 0
41:40    flag           0 miss, 1 hit, 2 overflow (3 is never sent)
=======  =============  =======================================================

Results leave on the lane that the probe arrived on, in that lane's probe
order. Results of different lanes are independent of each other in time.

Table
-----

The table has four banks of 256 buckets with four slots each. A slot holds a
version: a 40-bit key, a begin timestamp, an end timestamp and a 24-bit row
pointer, and is either valid or free. Each bucket also has an overflow bit.

A key is hashed to a bank and a bucket by a fixed XOR matrix. Bit i of the
10-bit hash h is key bit i XORed with the parity of ``key[39:10] & M[i]``.
The bank is ``h[1:0]`` and the bucket is ``h[9:2]``.

=====  ==============
i      M[i]
=====  ==============
0      ``07541d43``
1      ``3d7443e1``
2      ``1921aa4a``
3      ``36cef7d8``
4      ``3f0d39cb``
5      ``308ab994``
6      ``1f98d6fe``
7      ``2685ade0``
8      ``210ab088``
9      ``11a50d78``
=====  ==============

Because the low ten key bits enter the hash directly, a key for any bank and
bucket can be formed from any upper part.

Operations
----------

Operations take effect in arrival order: an operation accepted at an earlier
edge comes first, and of those accepted at one edge, the lower lane comes
first. Only operations on one bank interact, and every outcome below is the
one that this order gives.

Probe
   A version is visible at snapshot s when it is valid, its key equals the
   probe's key, its begin is at or below s and its end is above s. The probe
   returns the visible version with the largest begin. If two visible versions
   have the same begin, the one in the lower slot is returned. The flag is hit
   and the row pointer is the version's. Without a visible version the flag
   is miss. If the probe's bucket has its overflow bit set, the flag is
   overflow and the row pointer is 0, whatever the slots hold.

Insert
   Let t be the commit timestamp and K the key. The live version of K in the
   bucket is the valid slot with key K and end ``FFFFFFFF``. The insert picks
   a slot for the new version: the lowest free slot, or if no slot is free,
   the lowest valid slot whose end is below the watermark. The live version
   is never picked, because its end is all ones. If a slot is found, the live
   version's end becomes t (if there is one), and the picked slot receives
   key K, begin t, end ``FFFFFFFF`` and the row pointer, and becomes valid.
   If no slot is found, the insert is dropped whole: the live version stays
   live and the bucket's overflow bit is set. The unit does not check that t
   is above the live version's begin. A smaller t makes the old version
   invisible to every snapshot, as the visibility rule gives.

Clear
   Every bank whose mask bit is set has all its slots freed and all its
   overflow bits cleared. A clear with mask 0 changes nothing.

Watermark
   The watermark of every bank becomes the given value. It takes effect for
   every insert after the watermark operation in arrival order. The watermark
   is 0 after reset, so that no slot is reclaimed until one is set. Any
   value is allowed. ``FFFFFFFF`` makes every ended version reclaimable.

Where operations meet
---------------------

Every case below follows from arrival order. The table lists the cases that
the testbench checks, each of which the design must handle with no further
rule.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
insert K, then probe K in the same     the probe sees the new version if its
edge on a higher lane                  snapshot is at or above the commit
probe K, then insert K in the same     the probe sees the table before the
edge on a higher lane                  insert
two inserts on one bucket in one edge  applied in lane order; the second may
                                       end the first's version
insert, clear of its bank, probe, in   the probe misses; the cleared bucket's
any edges                              overflow bit is 0 even if the insert was
                                       dropped
watermark, then insert                 the insert may reclaim slots whose end
                                       is below the new watermark
insert, then watermark                 the insert uses the old watermark
insert into a full bucket              dropped; later probes of that bucket
                                       return overflow until a clear
two probes on one lane                 results in probe order on that lane
probes on different lanes              each lane's results in its own order;
                                       no order between lanes
=====================================  ========================================

Backpressure
------------

``in_ready[k]`` falls when the unit cannot take another operation on lane k:
when a bank queue in the front end could overflow, or when lane k has 64
probes whose reorder entries are in use. An entry is freed four edges after
its result is taken on ``res_*``, so a lane held at 64 can accept again at the
fifth edge after a take. An operation is never
lost or reordered by backpressure. While ``res_ready[k]`` is 0, results of
lane k wait in the unit. Because a probe takes its lane's reorder entry when it
is accepted, its result always has a place to go, so holding ``res_ready[k]``
low stops only lane k, once its 64 entries are in use. The other lanes go on.

The unit takes one operation per lane per cycle while no bank is
oversubscribed. Each bank takes one probe per cycle, so four probes per cycle
are sustained when the four lanes address four different banks in every
cycle. Inserts to one bank are taken at one per two cycles, also when all of
them address one bucket. A probe to the bucket of an insert that the same
bank took one cycle earlier waits one cycle.

Latency
-------

A probe accepted at edge e, with no other traffic, has its result in the
``res_data`` register at edge e + 19, for every bank. This also holds under
load while ``res_ready`` of the lane is 1, no bank is given two operations in
one cycle and no operation waits at issue. The limit of the specification is
20 cycles.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. The unit passes it through
four registers to every unit, so that every register of the design is reset
at the same edge, four edges after ``rst_n`` is first sampled low.

``rst_n`` must be held low for at least five consecutive edges. ``rst_n`` may
fall again after any number of high edges. A reset then has this effect:

* ``in_ready`` is 0 in every cycle with ``rst_n`` low, and stays 0 until the
  internal reset has ended. It rises at the fourth edge after the first edge
  that samples ``rst_n`` high, so an operation can be accepted from the
  fifth.
* Every operation accepted before ``rst_n`` fell is abandoned. Its result may
  still appear on ``res_*`` during the first four cycles after ``rst_n`` is
  first sampled low, and never later. Nothing else appears on ``res_*`` until
  operations are accepted after reset.
* After reset every slot is free, every overflow bit is 0 and the watermark
  is 0. An operation accepted in the first cycle in which ``in_ready`` is 1
  is processed normally.

A shorter reset is not supported: operations accepted around it can be lost.

Scan
----

In scan shift mode (``scan_en`` = 1, ``clk`` at 100 MHz) the eight chains
shift from ``scan_in[c]`` to ``scan_out[c]``. Each chain passes through the
top's own registers, the front end and the four banks. Chain lengths are
given in the integration notes. ``scan_out`` is 0 in the RTL, before the
chains are stitched. A shift leaves the shifted data in every register, so
functional operation after a shift starts with a reset.
