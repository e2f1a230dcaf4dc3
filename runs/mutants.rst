Mutants
=======

The sign-off tool draws 30 mutants over all modules (26 must be caught) and
20 more in control logic (14 must be caught), at each level, and runs the
twelve bench runs against each. The counts below come from ``signoff run
signoff/<level>.toml --only bench,mutants,coverage -j 3`` on the commit
named in each column.

=====================  ================  ==============  ==============  ==================
Level                  First bench       bde1d14         688e752         Survivors, before
                       (all)             (all, control)  (all, control)  and after
=====================  ================  ==============  ==============  ==================
bishamon_bank          28 of 30          30, 20          30, 20          0, 0
bishamon_frontend      21 of 30 (fail)   27, 16          28, 20          7, 2
bishamon               27 of 30          28, 18          30, 20          4, 0
=====================  ================  ==============  ==============  ==================

Commit bde1d14 is the bench that states the ``in_ready`` room rule as the
ports see it. Commit 688e752 adds the cases below. At the top one more
control mutant is proved equivalent by the tool in both runs (the wrap of
bank queue 0's read row). Line and branch coverage stay at 100% at every
level.

Survivors of bde1d14
--------------------

Nine of the eleven survivors change the ports only when results of one lane
meet at the return switch, or while a bank's probes wait for its result
queue, and the bench had no case of either. Most of them only delay a result
or an operation, so the new cases also check when things happen. Each of the
nine now fails one run. The cases follow the interface specification and the
plan's rules for the return switch, the bank's issue and the ready register.

=======================================  ==========  ===============================
Mutant (draw and number)                 Caught by   Case
                                         (+test=)
=======================================  ==========  ===============================
front end 6: lane 0's ``head_wrap``      latency     entry 63 meets entry 0 of its
stuck at 1                                           lane at the switch
front end 105: queue 1 reads the wrap    latency     entry 0 arrives at its queue at
of lane 0 or 2 for an arriving result                the edge of the lane's wrap
of lane 1 or 3
front end 90: queue 0's second entry     latency     entry 0 waits as a second entry
misses the wrap of its lane                          through the wrap
front end 92: queue 3's second entry     latency     as above, on queue 3 and lane 3
reads the wrap of lane 0 or 2
front end 107: queue 0's second entry    latency     entry 0 of one lane blocks the
takes the age of the backlog head                    head while a second lane's
                                                     result arrives behind it
top 103: queue 0's second entry does     latency     two second entries compete for
not hold off queue 3's                               one lane
top 109: queue 2's second entry always   latency     as above
beats queue 1's
top 8: bank 3 holds clears while its     stall       a held bank takes a clear a
result queue is full                                 cycle, ``in_ready`` exact
top 27: the ready rule drops bank 3's    stall       held queue at the limit with 3
term for 3 at the input registers and 1              operations at the input
accepted                                             registers and 1 accepted
=======================================  ==========  ===============================

The return-order cases in the latency run give a bucket wait to one result so
that two results meet at the switch, then keep the lane busy with one probe
a cycle, and limit every probe's latency to 19 cycles plus the one-cycle waits
that the rules allow. A result taken out of age order then waits behind the
lane's younger results. Mutant 103 grants both second entries in one cycle,
which writes two results into one lane at once, so one is lost and the run
stops. There are 28 cases: the four wrap cases on every lane with the
queue of its own number, and every ordered pair of queues for the second
entries. The bench runs are ``+test=latency +seed=3`` and ``+test=stall
+seed=12``, and the mutants' runs stopped with lines such as these::

   front end 6:   BENCH FAIL cycle 914 (latency): lane 0 result 00000120dbce99d9 came 44 cycles
                  after its probe of edge 870, limit 20
   top 109:       BENCH FAIL cycle 2664 (latency): lane 3 result 000000000000fbed came 27 cycles
                  after its probe of edge 2637, limit 20
   top 103:       BENCH FAIL cycle 4083 (latency): no operation or result has moved for 1500 cycles
   top 8:         BENCH FAIL cycle 16309 (stall): in_ready 0000 with room in every bank queue
                  (0 0 0 12 held, 0 accepted)
   top 27:        BENCH FAIL cycle 18401 (stall): in_ready rose with bank 3's queue at its limit
                  (3 operations at the input registers, 1 accepted)

The held-bank cases in the stall run crowd one lane with older results of
three banks held back by inserts, so that the fourth bank's return credits
and result queue fill and its probes wait at issue. With the bank held, the
clear case checks ``in_ready`` against the queue model while the bank takes
four clears a row, and the queue cases fill the front end's queue to its
limit with each split between the input registers (0 to 4) and the
accepting edge (1 to 4), and check that the row after it waits. Each split
runs once, on a bank that moves on with the split, so the other banks' terms
for the same split are not run.

With these cases the front end's gate simulation (``signoff run --only
gatesim`` on its synthesized and final netlists) passed 24 of 24 items. The
bank's and the top's gate simulations were not run with them.

Shown equivalent
----------------

Two front-end mutants change the front end's ports but nothing at the unit's
ports. They stay survivors in the tool's count, which proves at the level's
own ports from a start of zeros, and 28 of 30 is above the bar of 26.

* Front end 1: the return queue 0's credit register loses its reset. Its
  next value is the queue's take in the cycle before, and the head and
  second valid bits that make a take are cleared at the first reset edge.
  The register therefore differs only between the first and second reset
  edges, as a possible credit pulse. The pulse goes to
  ``u_ret_credit_station0_bank0``, which is reset by the top's own reset
  register. That register is four stages from the pin, like the front end's,
  so it is in reset at the same edges, and a reset lasts at least five
  edges. The station drops the pulse, and from the second reset edge on the
  two designs hold the same state.

* Front end 7: in bank queue 0's bucket recomputation, the parity of hash
  bit 3 takes key bit 10 under mask bit 0, which is 0 and was folded to a
  constant 0. The mutant inverts that constant, so it inverts hash bit 3,
  which is bucket bit 1, in every request to bank 0 and in no other queue.
  Bank 0 uses the bucket only as an address of its RAMs
  and its slot-valid and overflow bits, and in equality compares between
  requests (bucket wait, forwarding lookup, the merge's update compare).
  Relabelling every bucket of one bank by the same permutation therefore
  changes no result and no timing. A slot's contents count for a result or
  a slot choice only while its valid bit is set, and the valid bits start
  cleared, so the relabelled buckets also start alike.

Neither argument was checked by a proof tool. A proof at the unit's ports
would have to match RAM contents across the two designs, which the
equivalence flows here do not do.
