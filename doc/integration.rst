Integration notes
=================

These notes are for the chip integration of Bishamon-TJU and for the two
neighbours, the partitioner in the notch of the L and the aggregation unit
across the die. The behaviour at the ports is specified in the interface
specification. The outline, pin positions and power grid are derived in the
top-level floorplan note.

Hand-off views
--------------

The unit is handed over as one hard macro ``bishamon``. ``make signoff``
builds the views below. At this stage only the placed database exists; the
GDS, LEF, Liberty, routed netlist and SPEF of the unit are not built yet.

=====================  ====================================================
View                   Contents
=====================  ====================================================
GDS                    the unit with both partitions merged
LEF abstract           the L outline, pins, M1 to M9 obstructions and the
                       M9 supply straps
Liberty                SS, TT and FF, each written in a session of its own
Verilog netlist        the routed netlist, with the partitions as modules
SPEF                   per corner
SDC                    ``constraints/bishamon.func.sdc`` and
                       ``constraints/bishamon.shift.sdc``
=====================  ====================================================

Outline and pins
----------------

The die is an L of 543.0 x 300.2 um in its bounding box, with the inside
corner at (396.5, 149.0) um. Both pin orders are lane-major and are tabled in
the top-level floorplan note (section Pins):

* The operation lanes, ``in_ready`` and ``rst_n`` are on the notch edge of the
  long leg, over the front end, lane 0 westmost. This edge faces the
  partitioner.
* The result lanes are on the north edge of the short leg, lane 0 westmost.
  The aggregation unit is reached from there.
* ``clk`` and ``scan_en`` enter on the notch edge of the long leg between
  ``u_bank0`` and ``u_bank1``, ``scan_in`` on the west edge and ``scan_out``
  on the notch edge of the short leg.

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the unit's registers.

===============================  =============  ==========  ===========
Ports                            Input (ps)     Output (ps) Load
===============================  =============  ==========  ===========
``in_valid``, ``in_data``        375                        BUFx4 driver
``in_ready``                                    375         5 fF
``rst_n``                        375
``res_valid``, ``res_data``                     470         10 fF
``res_ready``                    470
===============================  =============  ==========  ===========

``in_ready`` is the front end's ready register ANDed with ``rst_n`` beside
the pins, so ``rst_n`` must meet the same budget as the lanes.

Reset and start-up
------------------

``rst_n`` is synchronous and active low. It must stay low for at least five
rising edges. Every register of the unit is reset at the same edge, four
edges after ``rst_n`` is first sampled low, and ``in_ready`` stays low until
the reset has ended. No supply sequencing or clock enable is needed.

Scan
----

The unit has eight chains, each running from ``scan_in[c]`` through the
front end, the four banks and the top's own flops to ``scan_out[c]``. Shift
runs at 100 MHz with ``scan_en`` high, which also opens every clock gate.
Every scan flop is an SDFH with only an inverted output, so a chain inverts
once per flop. The placed chains of the current build:

==========================  ==================  ==============
Level                       Flops per chain     Flops in all
==========================  ==================  ==============
``bishamon_bank`` (each)    1,067 or 1,068      8,540
``bishamon_frontend``       1,371 or 1,372      10,973
top's own                   472 or 473          3,782
whole chain                 6,111 to 6,117      48,915
==========================  ==================  ==============

These counts were taken with a forwarding buffer of eight entries. The
current bank has six, and the counts are remade by ``make scan-chains-<level>``.

Power
-----

VDD and VSS are taken from bumps on M9, each net on a 50 um lattice, VSS half
a pitch off from VDD. The static drop allowed is 3% of the supply, of which
2% is the top's and 1% each partition's. The RAM power assumed for the drop
is 5 mW per ``fakeram_256x128`` and 2 mW per ``fakeregfile_64x64``. The
kit's RAM views are typical only, so every figure that rests on the 218 ps
read at SS or FF is an estimate.
