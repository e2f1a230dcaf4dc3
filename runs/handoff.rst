Hand-off views
==============

Run top-route-6
---------------

``make -j1 handoff`` on 2026-12-26, in a build folder of its own holding
copies of the final databases of run top-route-6 (top), the bank's route-6
and the front end's route-3. ``make -n`` in that folder had nothing to
rebuild upstream. The whole target took 11.4 min at two threads, about
8 min of it in the flat timing sessions for the bus plan and the port
budgets. Each Liberty session took about 12 s, each SDC session 25 s, and
the abstract, the database facts and the abstract check a second or less.

::

   ABSTRACT CHECK PASS: build/handoff/bishamon.lef, 397.386 x 436.320 um, 803 signal pins and 81 bumps as in the database, placed in a 437 x 476 um die with a 248.9 x 285.3 um partitioner in the notch
   INTEGRATION NOTES PASS: 5 sections of doc/integration.rst agree with run top-route-6
   BUS PLAN PASS
   BUDGETS: wrote the port slack of doc/budgets.rst from run top-route-6, with the bank's route-6 and the front end's route-3; negative slack at no port

The integration notes' sections were written from the first set of views,
then every view was deleted and built again: the check found the same
text. Checked by hand beside the target, every feed point that the top's
sign-off takes from the bumps (378 on VDD, 234 on VSS) lies inside an M9
pin of its net in the abstract.

Clock insertion in the unit's view
----------------------------------

The first view of the top gave a clock tree path of 343.2 to 382.8 ps at SS
(rising edge), where flat timing puts the mean register arrival at 637.8 ps.
``write_timing_model`` follows the clock to each partition's clock pin and
leaves out the partition's own tree, whose 204.6 to 267.8 ps the bank's view
gives as its clock tree path. A chip tree balanced to that figure would clock
the partitioner some 250 ps ahead of the unit's registers. The view now takes
the earliest and latest register latency from ``report_clock_latency
-include_internal_latency``, without derates as the rest of the model:

======  ====================  ======================
Corner  Tool's figure (ps)    Register latency (ps)
======  ====================  ======================
SS      343.2 to 382.8        547.8 to 650.6
TT      not kept              419.1 to 516.3
FF      not kept              337.9 to 441.7
======  ====================  ======================

The partitions' views are unchanged by this, since they hold no clocked
block. Written again with the renamed script, the bank's SS view differed
from route-6's only in its estimate note, and its abstract was the same to
the byte.

What the views give
-------------------

=========================================  ==========  ==========  ==========
Figure (worst over the bits)               SS          TT          FF
=========================================  ==========  ==========  ==========
``in_data`` setup / hold at ``clk`` (ps)   -172 / 453  -168 / 362  -159 / 307
``res_ready`` setup / hold (ps)            -252 / 448  -212 / 358  -174 / 306
``res_data`` clock to output, 10 fF (ps)   840         623         508
``in_ready`` clock to output, 5 fF (ps)    890         668         539
=========================================  ==========  ==========  ==========

The arcs carry no derate and no clock uncertainty, as ``write_timing_model``
leaves them out. The functional SDC as written for hand-off read back in
OpenSTA with the three final netlists and named no object that was missing;
that was run by hand and is not part of the target.

Port budgets and bus plan
-------------------------

No partition port has negative slack on its own or flat, at SS or FF. The
tightest are the bank's ``req_data`` at FF, whose flat hold is +1.4 ps into
``u_bank0``, and the front end's ``ret_data`` at SS, whose own setup is
+2.7 ps (the front end's sign-off slack). Every bus-plan segment has
positive slack in all four columns. Of the two columns added in this run,
the least is +13.4 ps of hold at SS (bank 1's request, front end to its
first station) and +346.8 ps of setup at FF (lane 3's last output segment).

Not checked
-----------

* The abstract was checked against the database, not against the GDS.
* No other tool read the abstract. Each needs an ``OVERLAP`` layer in its
  technology, which the kit's LEF leaves commented out.
* Only R0 was placed. The views carry no symmetry.
* The views are of the functional mode alone.
