Port registers at the mean arrival, incremental ECO route
==========================================================

Run ``backend-10`` built a clean clone of commit ``b55efed`` on a new
machine, with ``make build/flow/3_5_clone.odb NUM_CORES=14``. Commits
``fc11137`` to ``98bd7e3`` (the port-register step of the clock tree stage)
were pulled in before the tree stage, which ran with ``make
build/flow/4_1_cts.odb NUM_CORES=14``. ``make build/flow/5_1_grt.odb
NUM_CORES=14`` and ``make build/flow/5_2_route.odb NUM_CORES=13`` followed.
Commits ``4b11cdc`` to ``5dc9665`` (the incremental ECO route, the clock
leaf step, the SLVT bad input and the reordering of the ECO stage below)
were pulled in before each of three runs of ``make signoff
FILL_SOURCE=5_3_eco NUM_CORES=13 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``,
whose first stage is the timing ECO.
Synthesis to the cloning stage repeated run ``backend-9`` exactly (placed
WNS -14.9 ps, TNS -0.15 ns).

Stage times
-----------

=====================================  ========
Stage                                  Minutes
=====================================  ========
Synthesis                              4
Floorplan, macros, pins, grid, scan    3
Global placement                       17
Scan stitching                         1
Repair and detailed placement          17
Cloning                                1
Clock tree and its repair              11
Global routing and its repair          32
Detailed routing                       127
=====================================  ========

Synthesis gave 109,417 cells, as in run ``backend-9``.

The port-register step
----------------------

The clock tree stage found 447 registers on paths from and to the ``clk``
ports. Before the step, 71 arrived more than 20 ps before the mean arrival at
SS and 11 more than 20 ps after it. In five rounds it inserted 73 delay
buffers (``BUFx2_ASAP7_75t_L``) in front of early clock pins and moved 16
clock pins of late registers or their clock gates one level up the tree,
and ended with every port register within 19.4 ps of the mean at SS, on
placement estimates::

    flow: 447 registers on clk port paths
    flow: port registers, round 1: 71 early, 11 late
    flow: port registers, round 4: 6 early, 1 late
    flow: port registers, round 5: 0 early, 0 late
    flow: port registers: 73 delay buffers, 16 clock pins moved up, worst offset 19.4 ps at SS

Timing
------

==============================  ==============  ==============
Figure at SS                    ``backend-9``   ``backend-10``
==============================  ==============  ==============
Placed WNS                      -14.9 ps        -14.9 ps
Placed TNS                      -0.15 ns        -0.15 ns
WNS after the tree              -47.0 ps        -43.7 ps
TNS after the tree              -3.63 ns        -1.80 ns
Hold buffers at the tree        7,280           7,384
First global route, WNS         -349.5 ps       -463.6 ps
WNS at global routing           -63.1 ps        -63.0 ps
TNS at global routing           -7.47 ns        -4.72 ns
Hold at global routing          +4.3 ps         +3.0 ps
Routed, extracted, WNS          -53.8 ps        -61.2 ps
Routed, extracted, TNS          -3.67 ns        -3.34 ns
Routed, extracted, hold         -1.3 ps         -4.2 ps
==============================  ==============  ==============

Global routing wrote no congestion report, so it ended without overflow.

Detailed routing
----------------

The route took 2 h 7 min at 13 threads with a peak of 47.7 GB, and ended
with no violation after eight iterations::

    [INFO DRT-0199]   Number of violations = 36623.
    [INFO DRT-0199]   Number of violations = 4409.
    [INFO DRT-0199]   Number of violations = 2302.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:39:41, elapsed time = 02:07:02, memory = 42800.48 (MB), peak = 47724.52 (MB)

The timing ECO stage
--------------------

The stage ran three times. The first two stopped in ``repair_design`` with
EST-0104 (inconsistent parasitics state): the first with incremental global
routing open from the start, the second with the routes loaded and
incremental mode closed again, both with the clock sinks moved ahead of the
repairs. Which of the two changes caused it was not isolated; the third run
repairs first, as run ``backend-9`` did, and then moves the clock sinks and
loads the routes. Its figures:

=======================================  =============
Step at SS and FF                        Result
=======================================  =============
Before, setup                            -61.2 ps, TNS -3.34 ns
Before, hold                             -4.2 ps, TNS -15.7 ps
``repair_design`` with margins           56 buffers on 44 nets
Setup repair                             -20.2 ps, 1 endpoint left,
                                         ``u_core_reset.reset_meta``
Hold repair                              +5.0 ps, 421 hold buffers
Clock sinks moved to a nearer leaf       43
Cells                                    134,603, 126,137 left in place
Nets to route again                      1,685
=======================================  =============

The repairs' own lines::

    final |       1 |     154 |       20 |      0 |    39 |    +0.0% |  -20.199 |    -1831.0 |      -20.2 |      1 | u_core_reset.reset_meta$_DFF_P_/D
    final |       0 |     421 |            0 |    +0.1% |   5.005 |   0.000 | u_dense.ring_dense0.macro/wd_in[119]
    flow: 43 registers moved to a nearer sibling clock leaf
    flow: 134603 cells, 134051 before the repairs, 126137 left in place
    flow: 1685 nets to route again

The stage then loaded the global routes, legalized the new cells, unrouted
the 1,685 changed nets and ended the incremental global route. The detailed
router ran its first iteration over the database, which used 48.7 GB of
memory and 14 GB of swap beside the timer's parasitics, and then stopped in
its connectivity check, about 50 minutes into the route::

    INSTTERM: (INST/CELL/TERM/NET) _156701_ OA211x2_ASAP7_75t_R B _090361_
    Error: checkConnectivity break, net s_right_tdata[7]
    make: *** [flow/flow.mk:87: build/flow/5_3_eco.odb] Segmentation fault

The cause was not found. Whether the pin reconnected on each changed net,
the kept wires of nets beside moved cells, or the router's own state after
the repairs broke the check is open.

Not run
-------

The ECO stage did not finish, and the session's time did not allow a
sign-off of the detailed route without it, so run ``backend-10`` has no
fill, GDS, views, sign-off or own checks. The port-register step and the
clock-leaf step are not yet judged by sign-off. The SLVT check's new failing
input has not run on this design. The last sign-off stays that of run
``backend-9``.

