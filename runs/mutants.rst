Mutants
=======

The sign-off tool draws 30 mutants over all modules (26 must be caught) and
20 more in control logic (14 must be caught), at each level, and runs the
twelve bench runs against each. ``signoff run signoff/<level>.toml --only
mutants``.

=====================  ================  ==============  ===============================
Level                  All, first bench  All, now        Control, now
=====================  ================  ==============  ===============================
bishamon_bank          28 of 30          30 of 30        20 of 20
bishamon_frontend      21 of 30 (fail)   27 of 30        16 of 20
bishamon               27 of 30          28 of 30        18 of 20, 1 proved equivalent
=====================  ================  ==============  ===============================

"Now" is the bench at the commit that states the ``in_ready`` room rule as the
ports see it, run with ``-j 4`` on 2026-12-25.

The first bench left nine front-end mutants alive. Most sat in the return
queues' age bits, the return switch's second-entry grant and the ready rule's
reserve arithmetic, where a fault changes only which result is written first
or when ``in_ready`` falls, and in bits of the request word that the bench
never set. Moving the bank to ``FORWARD_DEPTH`` 6 changed the top's draw and
left it at 25 of 30.

The bench gained, from the interface specification alone, overflow and slot
sweeps that probe every bucket index in every bank, a hot bank that must take
one probe a cycle (``probes_per_cycle_hot_bank`` 1.0), full-range keys,
timestamps, tags and row pointers, and tighter ordering and ready checks. The
design was not changed.

Survivors that remain:

* Front end: the reset of one credit counter, a stuck wrap bit of one reorder
  head, one inverted mask bit of the hash in a bank queue's bucket
  recomputation, and, in control logic, the age and wrap selection of the
  return queues' second entries (four mutants).
* Top: ``head_probe`` stuck at 1 in one bank's stall term, one term of the
  ready rule's room sum, and two bits of the return switch's second-entry
  grant (``second_eligible``, ``second_older``).

None of them has been traced to a case yet, so whether each is reachable by a
short test is open. They stay listed as the next tests to write.
