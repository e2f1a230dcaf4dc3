CI timing
=========

``make ci`` ran its parts one after the other and took 20 to 25 minutes on
the eight cores of CI, against an aim of 20. We timed each part from a clean
clone, with an empty ``HOME`` and the build folder in the cache, on three
cores (``CI_CORES=3 THREADS=3 PNR_THREADS=3``), first at main (bde1d14) and
then at the commit that compiles the bench without optimization (71d61df).
The machine was shared with other jobs throughout.

Where the time went
-------------------

=====================================  ===========  ===========  ============
Part                                   bde1d14 (s)  71d61df (s)  71d61df CPU
                                                                 (s)
=====================================  ===========  ===========  ============
``model-test``                         1            1            0
``bench-trace``                        320          40           60
``reset-x``                            3            2            2
``own-checks-test``                    4            4            4
``scan-shift-test``                    38           39           71
``ci-function-bishamon_bank``          142          155          278
``ci-function-bishamon_frontend``      250          162          290
``ci-function-bishamon``               595          407          999
``ci-pnr``                             136          129          189
``ci-early``                           179          173          287
total, one part at a time              1,668        1,112        2,180
=====================================  ===========  ===========  ============

* ``bench-trace`` built the bench with the compiler's default optimization.
  The bench's tasks become one C++ function of about 17 MB, and the compiler
  spent about 300 s on it. Without optimization the build and the two
  traced runs take 40 s.
* The function runs spend about a minute trying to prove each surviving
  mutant equivalent. The top had four survivors and the front end seven at
  bde1d14, and the front end has two now (mutants record), although the
  bench's runs are 10% longer (64,600 cycles in all against 58,500).
* No part uses its cores all the time. The function runs build the bench
  three times each and write the mutated netlist on one core, so the top's
  run used 999 CPU seconds in 407 s on three cores.

Streams
-------

``make ci`` now runs three streams side by side: the top's function run,
the partitions' function runs, and the other parts in their old order with
the bank's flow and the early runs. Each stream gives its tools a share of
``CI_CORES`` (3, 2 and 3 of eight), so no more than ``CI_CORES`` threads run.
Timed alone at their shares of eight cores, on this machine:

===========================  ======  ==========
Stream                       Cores   Time (s)
===========================  ======  ==========
top's function run           3       407
partitions' function runs    2       410
other parts                  3       388 (the parts' times above)
===========================  ======  ==========

So ``make ci`` should take about 7 minutes on CI's eight cores, plus the tool
install of ``.ci/run``. That figure is an estimate from streams timed one at
a time. The three-thread budget of this work did not allow a run on eight
cores, so how the streams slow each other down on a loaded machine was not
measured. The whole ``make ci THREADS=4 CI_CORES=3`` at commit 1a5e8f3, one
core for each stream, passed in 974 s (16.2 minutes, 2,054 CPU seconds),
against 1,668 s for the parts one after the other at bde1d14. A run with a
missing bench file and an unknown sign-off check failed all three streams
and ended ``make ci`` with exit status 2.

The bank's placement in CI now runs on the other parts' share of threads (3
of eight) instead of ``PNR_THREADS`` (6). Its target check only holds the
database to the floorplan and scan targets, which it passes at three threads,
and sign-off builds keep their own thread counts.
