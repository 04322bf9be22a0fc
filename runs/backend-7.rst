Clean rebuild on the spread placement, to the first routing iteration
=====================================================================

Run ``backend-7`` built commit ``1139d17`` from a clean clone on a new build
machine, with ``make build/flow/3_3_place.odb NUM_CORES=12`` and then
``make signoff NUM_CORES=13 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``. It
places without the routability mode (commit ``1a46e86``), names register
copies inside the cell type suffix (commit ``39065ae``) and ends the detailed
route after iteration 0. The run was stopped once that iteration had
finished, because it took 29 minutes instead of 96, and run ``backend-8``
routes the same global route in full.

Stage times
-----------

=====================================  ========
Stage                                  Minutes
=====================================  ========
Synthesis                              3
Floorplan, macros, pins, grid, scan    3
Global placement                       19
Scan stitching                         1
Repair and detailed placement          21
Cloning                                2
Clock tree and its repair              14
Global routing and its repair          17
Detailed routing, iteration 0          29
=====================================  ========

The stages from the clean clone to ``5_1_grt.odb`` took 79 minutes, against
2 hours 18 minutes in run ``backend-4``. Synthesis gave 108,952 cells, as
before.

Timing
------

==============================  ==============  ==============
Figure at SS                    ``backend-4``   ``backend-7``
==============================  ==============  ==============
Placed WNS                      -6.0 ps         -52.6 ps
Placed TNS                      -0.09 ns        -4.66 ns
WNS after the tree              -49.9 ps        -114.7 ps
TNS after the tree              -2.09 ns        -4.64 ns
Hold buffers at the tree        6,589           6,394
First global route, WNS         -267.7 ps       -340.7 ps
WNS at global routing           -73.9 ps        -133.6 ps
TNS at global routing           -7.23 ns        -10.10 ns
Hold at global routing          +2.1 ps         +3.6 ps
==============================  ==============  ==============

The lower density and the padding cost timing at every stage. The worst
endpoint after the tree is the arg-min's ``dm_s7_cost``, fed by the lanes'
``dm_s6_difference``. The placed WNS misses the target of -47 ps.

Detailed routing, iteration 0
-----------------------------

The first iteration finished in 28 minutes 50 seconds at thirteen threads
(5 h 48 min of CPU time, against 17 h 37 min in run ``backend-5``) with
35,878 violations, 16% fewer, and a peak of 45.97 GB::

    Completing 100% with 23029 violations.
    elapsed time = 00:28:44, memory = 43056.99 (MB).
    [INFO DRT-0199]   Number of violations = 35878.
    [INFO DRT-0267] cpu time = 05:48:17, elapsed time = 00:28:49, memory = 42809.47 (MB), peak = 45970.47 (MB)

The wire grew by 7% to 1,111.6 mm, with 1.37 million vias. M2 holds 17,916
of the router report's 31,842 markers. The markers are now spread over the
south half, with no bin of 20 um above 572 (1,124 in run ``backend-5``)::

    y    40    77   217   269   260   382   548   518     1   174   387   358   450   136     0   129     2     0
    y    20   159   423   437   493   543   376   349     1   193   450   326   351   145     0    68     1     0
    y     0    38   186   244   249   452   398   369   546   572   353   216   289   199   131   118    20     0

The peak leaves about 1 GB of the machine free, so a swap file of 24 GB
was added outside the repository before the full route.

The rtl check on the placed database
------------------------------------

``signoff run --only rtl`` on ``3_3_place.odb`` of this run, with a copy of
the configuration that names that database, passed 6 of 7 items in 398 s.
The renamed register copies all found their RTL partners, and 9 registers
stayed unmatched and 103 undecided, against 7,356 and 162 in run
``backend-5``. The random runs found seven differences::

    fail random: 7 differences from the RTL in 64 random runs of 20000 cycles: u_support.verify_low[6] in cycle 3130, u_support.u_queue.head_column[17] in cycle 3141, ...

They start at the support point index. ``point_index`` steps by two from 0,
so its bit 0 keeps the value that it starts with, and synthesis ties that
bit to 0. The random runs start the RTL with an odd index, which reaches the
check queue through ``insert_index``. Listing ``point_index`` and
``search_index`` as moved by synthesis left six differences. Commit
``e9866a8`` stores the index without bit 0 and appends the slot number as
bit 0 of ``sm_s5_search_index``. A synthesis of that RTL in a scratch build
then passed all 7 items in 362 s, with one compare point
(``u_support.next_stop[10]``) left to the random runs, and the bench passed
unchanged. That netlist has 109,417 cells. The layout of this run still
holds the old RTL, so its sign-off shows the differences.

Not run
-------

Fill, views, the sign-off run and the own checks of this run were not run:
the chain was stopped after the first routing iteration.
