Partition port budgets
======================

Every port between the top and a partition is registered on the top side by a
bus station, and most are registered again inside the partition. A partition
is therefore closed on its own against a delay outside each port, and the top
closes the wire between the station and the pin. The delays derived here are
the ``set_input_delay`` and ``set_output_delay`` values of the partitions'
constraints (``constraints/<level>.func.sdc`` and ``.shift.sdc``), and the
sign-off configurations must repeat them as port entries.

Every budget counts from the mean clock arrival at the level's own registers
(``at_mean_arrival`` in the constraints). The constraints are read again once
the clock tree is built, with ``::clock_tree_built`` set to 1, so that the
reference follows the tree. Times are in ps.

Figures we use
--------------

The cell figures are from the kit's LVT Liberty with the 5% derate applied.
The wire figures come from placing a station flop, a ``BUFx4`` and a second
flop at a given distance, estimating M6 parasitics and letting
``repair_design`` add repeaters.

=========================================  ========  ==========
Figure                                     SS        FF
=========================================  ========  ==========
Period                                     937
Setup uncertainty                          30
Hold uncertainty                                     8
``DFFHQNx1`` clock to QN                   59        28
``DFFHQNx1`` setup                         25
``DFFHQNx1`` hold                                    8
Station clock to D pin, 150 um             139
Station clock to D pin, 250 um             190
Station clock to D pin, 400 um             276
=========================================  ========  ==========

Each side of a port also carries a clock allowance of 50 ps at SS. Of that,
30 ps is skew between a station and the partition's port registers. Sign-off
holds port registers within 47 ps (5% of the period) of their mean, and both
trees aim at the same mean. The other 20 ps is the 5% derate on the parts of
the two trees that are not shared, about 400 ps together. At FF we take 20 ps
for the whole allowance.

Distances
---------

The floorplan gives the lengths that the budgets must cover.

* A request, return or output path has two stations. The longest route is
  the output bus, about 690 um from the front end's south edge to the output
  stage on the north edge of the short leg, and its first station stands a
  third of the way along. We budget 250 um for a hop between a station and a
  partition (the longest at placement is that first output hop, 258 um). The
  hops between two stations run from flop to flop with the whole cycle, up
  to 341 um.
* The lane pins sit on the notch edge directly over the front end, so the
  wire from a pin to the front end's port is under 50 um.
* Scan chains run from partition to partition with no station. Bank ports all
  sit on the west edge, so the longest link, from one bank to the next, is
  about 150 um.

Setup budgets
-------------

With the setup uncertainty taken out, 907 ps of each cycle remain. A port
budget is the outside need rounded up, and the partition keeps the rest.

============================================  ===  ======  =======  ======
Ports                                         Dir  Budget  Outside  Inside
============================================  ===  ======  =======  ======
Bank ``rst_n``, ``req_valid``, ``req_data``,  in   300     240      607
``ret_credit``
Front end ``rst_n``, ``req_credit``,          in   300     240      607
``ret_valid``, ``ret_data``, ``out_credit``
Bank ``req_credit``, ``ret_valid``,           out  300     211      607
``ret_data``
Front end ``req_valid``, ``req_data``,        out  300     211      607
``ret_credit``, ``out_valid``, ``out_data``
Front end ``in_valid``, ``in_data``           in   450     450      457
Front end ``in_ready``                        out  500     465      407
``scan_in``, ``scan_en`` (both partitions)    in   550     see      357
                                                           below
``scan_out`` (both partitions)                out  550     see      357
                                                           below
============================================  ===  ======  =======  ======

The outside needs are made up as follows.

* Station to partition: clock to D pin over 250 um (190) and the clock
  allowance (50). The top keeps 60 ps for detours around the inside corner.
* Partition to station: 250 um of wire and repeaters (190 less the station's
  own 59 ps, rounded to 136), the station's setup (25) and the clock
  allowance (50).
* Lanes into the front end: the specification's 375 ps at the pin, the pin
  buffer and 50 um of wire (25) and the clock allowance (50).
* ``in_ready``: the specification's 375 ps at the pin, the AND with ``rst_n``
  and the output buffer beside the pins (40) and the clock allowance (50).

A scan link joins two partitions with no register between them, so the two
budgets must share one cycle. With ``OUT`` the upstream ``scan_out`` budget,
``IN`` the downstream ``scan_in`` budget and a wire ``w``, the link closes
when ``OUT + IN >= 907 + w + 50``. For 150 um (85 ps) that is 1,042, and we
give 550 to each side, which leaves each partition 357 ps between its end
flop and its pin. The top's own ``scan_in`` pin (375) reaches the front end's
``scan_in`` well inside 550. These paths matter only at 937 ps, because
OpenSTA times the SI pin of a scan flop in both modes. At the 10 ns shift
period they have over 9 ns to spare.

``scan_en`` is held by case analysis in both modes and is never timed at
sign-off. It takes the ``scan_in`` budget so that no input is left without a
delay where a flow frees it.

Hold budgets
------------

==================================  ======  =====================================
Ports                               -min    Reason
==================================  ======  =====================================
Inputs from stations, and the       0       The station's clock to QN at FF (28),
banks' ``scan_in``                          or the upstream partition's held
                                            output, covers the 20 ps allowance.
Front end ``in_valid``,             -20     These come from the top's pins, whose
``in_data`` and ``scan_in``                 minimum is 0, so the partition takes
                                            the whole allowance.
Every partition output              -30     The partition holds its output 30 ps
                                            past the mean edge, for the station's
                                            hold (8) and the allowance (20).
==================================  ======  =====================================

A partition input therefore needs its own path from pin to register to meet
the register's hold with little or nothing added outside, which the partition
flow repairs.

The front end's lane pins take more than their -20 ps. The routed top clocks
the front end up to 47 ps after its own registers at FF (run top-l4r2), and
the pins' short paths (into the input registers and the low bits of the
ready counters) share their first gates with the ready and credit logic's
long ones, so the top cannot delay them without costing that setup. The
front end's input branch stage (flow/stages/branches.tcl) therefore holds
those short paths against lane inputs that change 60 ps before its mean
clock edge, with delay cells at the register pins or where the short path
leaves the long ones, on its routed database; the SDC keeps -20 ps, which
the front end's sign-off judges (front end route-4, partition sign-off
record). A partition output needs 38 ps from the clock to its pin at FF,
against 28 for the clock to QN and a few more for the port buffer, so an output
that comes straight from a register may need a hold buffer.

The top's repair stages (tree, global route and the routed ECO) time the
partitions through their views, which carry each partition's clock tree and
its paths to and from its pins without the SDC's 5% derates. Flat timing
applies them, so those stages add clock uncertainty that the sign-off SDC
does not carry (flow/bishamon/budgets.tcl): at each partition's clock pin 40
ps more for setup and 12 ps more for hold, for paths into a partition; and at
the clock pin of every top register that a partition output reaches without
a register between, 20 ps more for hold, for paths out of one. The input
figures come from top-l4r2's flat timing against the views (38 ps at the
lane inputs at SS, 11.5 ps into ``u_bank3`` at FF), the output figure from
top-l4r3's return hop of bank 1 into return station 0 (+14.2 ps of hold at
SS through the view, -2.2 ps flat). Sign-off and the flat-timing check read
the committed SDC.

Top ports
---------

The top's pins take the specification's budgets: 375 ps on ``in_valid``,
``in_data``, ``in_ready`` and ``rst_n``, and 470 ps on ``res_valid``,
``res_data`` and ``res_ready``, with 0 as the minimum. The scan pins take 375 ps
too. Inputs are driven by ``BUFx4_ASAP7_75t_R``, ``in_ready`` and ``scan_out``
see 5 fF and ``res_valid`` and ``res_data`` 10 fF.

Note that ``in_ready`` is the front end's ready register ANDed with the
``rst_n`` pin, so ``rst_n`` reaches ``in_ready`` with no register between
them. That path has 937 - 30 - 375 - 375 = 157 ps at SS for the input buffer,
the AND, the output buffer and their wires, which holds only while the
``rst_n`` pin and the AND sit beside the ``in_ready`` pins.

Partition outputs see 10 fF, which stands for a top repeater within about
40 um of the pin. Every input, the clock included, is driven by
``BUFx4_ASAP7_75t_R``.

Derates and exceptions
----------------------

Cells and nets are derated by 5% early and late at every level. The two RAM
macros have only a typical view (0.70 V, 25 C), so their delays and their
setup and hold checks are derated by 10% each way. Every figure that rests on
the macros (the 218 ps read in particular) is an estimate at SS and FF.

The constraints hold one exception, the case analysis on ``scan_en``: 0 in the
functional mode and 1 in the shift mode. There are no false paths and no
multicycle paths. The reset is synchronous and is timed like data, and no
path crosses a clock. Note that OpenSTA passes no rising edge through an ICG
cell whose SE is held at 1, so a flow that reads the shift constraints leaves
the registers behind clock gates untimed in that mode. Sign-off times them.

Slack at the final databases
----------------------------

The tables below hold every partition port to its budget on the final
databases. For each port they give the budget that the partition's
constraints set outside it, the worst slack through the port when the
partition is timed on its own against that budget, and the worst slack
through it in the flat timing of all levels, where the outside is the top's
real wiring and stations. Both are timed with extracted parasitics, setup
and hold at SS and at FF.

A port with positive slack on its own and negative slack flat has a budget
that the top does not keep. The reverse shows a budget tighter than the top
needs. ``scan_en`` is held by case analysis and stays untimed.

.. BEGIN port-slack: generated by scripts/budgets.py (make budgets) from run top-l4r4, with the bank's route-8 and the front end's route-4. Do not edit by hand.

From the final databases of run top-l4r4, with the bank's route-8 and the
front end's route-4, with the top's functional constraints for flat timing and
each partition's own for its own timing. Slack is in ps, the worst over a
port's bits, and for the banks the worst of the four instances, which is
named. A budget is the delay outside the port that the partition's constraints
set, maximum and minimum.

Bank at SS:

==============  ===  =========  =========  ========  ================  ================
Port            Dir  Budget     Own setup  Own hold  Flat setup        Flat hold
==============  ===  =========  =========  ========  ================  ================
``req_credit``  out  300 / -30  +401.1     +144.1    +519.3 (u_bank2)  +56.0 (u_bank0)
``req_data``    in   300 / 0    +329.5     +10.4     +347.5 (u_bank2)  +75.9 (u_bank1)
``req_valid``   in   300 / 0    +336.0     +59.4     +445.9 (u_bank2)  +100.8 (u_bank3)
``ret_credit``  in   300 / 0    +440.6     +27.3     +472.7 (u_bank2)  +96.5 (u_bank3)
``ret_data``    out  300 / -30  +362.0     +107.4    +514.8 (u_bank2)  +26.1 (u_bank1)
``ret_valid``   out  300 / -30  +470.5     +78.3     +588.4 (u_bank2)  +56.4 (u_bank3)
``rst_n``       in   300 / 0    +365.3     +82.6     +436.5 (u_bank2)  +133.6 (u_bank1)
``scan_en``     in   550 / 0    untimed    untimed   untimed           untimed
``scan_in``     in   550 / 0    +69.1      +62.7     +176.1 (u_bank1)  +264.4 (u_bank3)
``scan_out``    out  550 / -30  +125.2     +70.3     +176.1 (u_bank0)  +56.3 (u_bank3)
==============  ===  =========  =========  ========  ================  ================

Bank at FF:

==============  ===  =========  =========  ========  ================  ================
Port            Dir  Budget     Own setup  Own hold  Flat setup        Flat hold
==============  ===  =========  =========  ========  ================  ================
``req_credit``  out  300 / -30  +502.1     +55.3     +660.6 (u_bank2)  +24.0 (u_bank0)
``req_data``    in   300 / 0    +453.5     +7.6      +631.2 (u_bank2)  +6.4 (u_bank3)
``req_valid``   in   300 / 0    +437.5     +32.1     +647.1 (u_bank0)  +9.4 (u_bank3)
``ret_credit``  in   300 / 0    +515.5     +11.4     +703.6 (u_bank1)  +7.0 (u_bank3)
``ret_data``    out  300 / -30  +486.7     +39.0     +670.0 (u_bank2)  +15.6 (u_bank0)
``ret_valid``   out  300 / -30  +537.8     +24.9     +697.1 (u_bank2)  +44.1 (u_bank1)
``rst_n``       in   300 / 0    +484.2     +40.2     +689.6 (u_bank2)  +33.5 (u_bank3)
``scan_en``     in   550 / 0    untimed    untimed   untimed           untimed
``scan_in``     in   550 / 0    +206.6     +27.3     +434.1 (u_bank1)  +121.4 (u_bank3)
``scan_out``    out  550 / -30  +232.2     +18.7     +434.1 (u_bank0)  +74.7 (u_bank3)
==============  ===  =========  =========  ========  ================  ================

Front end at SS:

==============  ===  =========  =========  ========  ==========  =========
Port            Dir  Budget     Own setup  Own hold  Flat setup  Flat hold
==============  ===  =========  =========  ========  ==========  =========
``in_data``     in   450 / -20  +16.0      +97.2     +28.3       +86.1
``in_ready``    out  500 / -30  +136.0     +125.2    +222.7      +198.5
``in_valid``    in   450 / -20  +11.4      +116.2    +27.5       +112.2
``out_credit``  in   300 / 0    +338.7     +83.4     +317.6      +254.3
``out_data``    out  300 / -30  +418.7     +63.5     +392.2      +70.2
``out_valid``   out  300 / -30  +451.2     +73.2     +462.4      +201.7
``req_credit``  in   300 / 0    +353.5     +52.8     +468.0      +121.1
``req_data``    out  300 / -30  +358.3     +68.7     +544.6      +11.5
``req_valid``   out  300 / -30  +424.9     +96.1     +643.3      +20.6
``ret_credit``  out  300 / -30  +303.6     +160.6    +518.9      +94.8
``ret_data``    in   300 / 0    +3.7       +38.1     +111.8      +106.8
``ret_valid``   in   300 / 0    +129.3     +49.2     +218.2      +132.5
``rst_n``       in   300 / 0    +424.8     +49.6     +583.0      +104.5
``scan_en``     in   550 / -20  untimed    untimed   untimed     untimed
``scan_in``     in   550 / -20  +43.5      +62.4     +109.5      +109.2
``scan_out``    out  550 / -30  +116.0     +77.0     +314.0      +301.5
==============  ===  =========  =========  ========  ==========  =========

Front end at FF:

==============  ===  =========  =========  ========  ==========  =========
Port            Dir  Budget     Own setup  Own hold  Flat setup  Flat hold
==============  ===  =========  =========  ========  ==========  =========
``in_data``     in   450 / -20  +216.7     +40.3     +256.8      +33.1
``in_ready``    out  500 / -30  +267.6     +45.4     +362.9      +104.6
``in_valid``    in   450 / -20  +214.3     +48.0     +254.5      +44.0
``out_credit``  in   300 / 0    +470.6     +35.0     +587.8      +114.8
``out_data``    out  300 / -30  +515.2     +14.1     +568.4      +79.0
``out_valid``   out  300 / -30  +528.7     +20.2     +607.3      +153.5
``req_credit``  in   300 / 0    +473.0     +22.3     +689.8      +40.6
``req_data``    out  300 / -30  +483.4     +19.0     +702.5      +8.4
``req_valid``   out  300 / -30  +515.1     +34.4     +752.1      +18.5
``ret_credit``  out  300 / -30  +446.3     +66.2     +679.0      +52.8
``ret_data``    in   300 / 0    +285.8     +14.4     +544.8      +32.9
``ret_valid``   in   300 / 0    +359.0     +25.2     +567.0      +50.6
``rst_n``       in   300 / 0    +511.6     +18.9     +747.8      +29.5
``scan_en``     in   550 / -20  untimed    untimed   untimed     untimed
``scan_in``     in   550 / -20  +193.4     +21.1     +315.8      +37.8
``scan_out``    out  550 / -30  +225.9     +20.9     +564.8      +158.7
==============  ===  =========  =========  ========  ==========  =========

.. END port-slack
