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
