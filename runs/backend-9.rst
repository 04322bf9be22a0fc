Rebuild with the index fix, one tie cell per constant and moved clock leaves
============================================================================

Run ``backend-9`` built a clean clone of commit ``3dd3a2f``, which holds the
RTL fix of commit ``e9866a8``, with ``make build/flow/3_3_place.odb
NUM_CORES=14``. Commit ``8869037`` (a tie cell for every constant pin) was
pulled in before the place stage ran, and commit ``7b22d6b`` (leaf clock
buffers moved to their registers, repair with margins at global routing)
before the cloning stage. ``make build/flow/5_1_grt.odb NUM_CORES=14`` and
``make build/flow/5_2_route.odb NUM_CORES=13`` followed, and then, after a
pull of commit ``778cbc3``, ``make signoff NUM_CORES=13 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record``, whose first stage is the timing ECO.

Stage times
-----------

=====================================  ========
Stage                                  Minutes
=====================================  ========
Synthesis                              4
Floorplan, macros, pins, grid, scan    3
Global placement                       17
Scan stitching                         1
Repair and detailed placement          16
Cloning                                1
Clock tree and its repair              10
Global routing and its repair          30
Detailed routing                       142
=====================================  ========

Synthesis gave 109,417 cells. Global routing took 13 minutes longer than in
run ``backend-7``, as its repair with margins added 862 buffers on 481 nets.

Timing
------

==============================  ==============  ==============
Figure at SS                    ``backend-7``   ``backend-9``
==============================  ==============  ==============
Placed WNS                      -52.6 ps        -14.9 ps
Placed TNS                      -4.66 ns        -0.15 ns
WNS after the tree              -114.7 ps       -47.0 ps
TNS after the tree              -4.64 ns        -3.63 ns
Hold buffers at the tree        6,394           7,280
First global route, WNS         -340.7 ps       -349.5 ps
WNS at global routing           -133.6 ps       -63.1 ps
TNS at global routing           -10.10 ns       -7.47 ns
Hold at global routing          +3.6 ps         +4.3 ps
Routed, extracted, WNS          -95.3 ps [1]_   -53.8 ps
Routed, extracted, TNS          -5.26 ns [1]_   -3.67 ns
Routed, extracted, hold         -3.7 ps [1]_    -1.3 ps
==============================  ==============  ==============

.. [1] Run ``backend-8``, the full route of run ``backend-7``'s stages.

The place stage gave 36 tie cells in place of one. The clock tree stage
moved 33 leaf buffers to the centre of their registers. Global routing
wrote no congestion report, so it ended without overflow.

Detailed routing
----------------

The route started with 37,115 violations after iteration 0 and 4,310
after iteration 1 (48 minutes, 47.8 GB peak), and ended after 64
iterations with one M2 spacing marker, between VDD and the clock net
``u_dense.u_window.g_slot[1].slot_clk_cluster8`` at (117.83, 28.36).

The timing ECO stage
--------------------

The ECO stage ran first in ``make signoff``. On the extracted route its
repairs went as follows:

=======================================  =============
Step at SS and FF                        Result
=======================================  =============
Before, setup                            -53.8 ps, TNS -3.67 ns
Before, hold                             -1.3 ps, TNS -4.3 ps
``repair_design`` with margins           59 buffers on 43 nets, 6 cells resized
Setup repair                             -18.9 ps, 2 endpoints left, worst
                                         ``u_core_reset.reset_meta``
Hold repair                              +5.0 ps, 386 hold buffers
Cells added                              538, with 125,651 left in place
Nets to route again                      1,902
=======================================  =============

The stage then routed globally from scratch and ran the detailed router
over the database, whose other nets kept their wires. After 23 minutes and
60% of the first iteration the router counted 2,898,407 violations, so the
router did not take the kept wires as a finished route. The stage was
stopped, and ``make signoff`` ran again with ``FILL_SOURCE=5_2_route``, so
the sign-off below is of the detailed route without the ECO. The build
takes that source again by default. The ECO figures above are
on estimates for the changed nets, not on a route.

Sign-off
--------

``signoff run signoff/pumori_sde.toml -j 12 --record`` on the detailed
route, filled, ended in 22 minutes with ``SIGNOFF FAIL``: 25 groups passed,
rtl failed only on its pending row, which nothing fails any more, and
slack, clocks and electrical were open.

===========  ======  ==========================================================
Group        Result  Figure
===========  ======  ==========================================================
rtl          FAIL    only the stale pending row: the index fix passes
routing      PASS    6 of 6
drc, lvs     PASS    3 of 3, 7 of 7
slack        OPEN    setup at SS -53.8 ps (218 endpoints, 3.54 ns in all),
                     ``ring_dense1`` read data to
                     ``g_lane[0].u_lane.dm_s6_difference[25]``; hold at FF
                     -1.3 ps (7 endpoints, scan path of
                     ``u_support.u_right_extension``)
clocks       OPEN    port-register skew of ``clk`` 83.7 ps at SS, 61.7 at TT,
                     49.5 at FF (limit 47.05); clock-pin slew 113.9 ps at TT
                     on 4 pins of ``u_dense.g_lane[3].first_right`` (limit 60)
electrical   OPEN    slew on 10 pins at SS, worst 336.9 ps at a clock gate's
                     test enable (limit 320); capacitance passes
===========  ======  ==========================================================

Against run ``backend-8``: the tie cells removed the 2.9 ns slew, and the
slew misses fell from 195 pins to 10; the moved leaves took the clock-pin
misses from 35 pins and 213.6 ps to 4 pins and 113.9 ps; setup improved by
41.5 ps. The wire is 1,119.4 mm long and the power at SS 87.90 mW.

Tool lines
----------

The detailed route, first two iterations and the end::

    [INFO DRT-0199]   Number of violations = 37115.
    [INFO DRT-0199]   Number of violations = 4310.
    [INFO DRT-0267] cpu time = 25:56:33, elapsed time = 02:20:02, memory = 41786.40 (MB), peak = 47814.52 (MB)

The ECO stage's repairs (``repair_design``, setup, hold)::

    worst slack max -53.8
    worst slack min -1.3
        final |     +0.0% |       6 |      59 |            43 |         0
        final |       7 |     261 |       51 |      0 |    70 |    +0.0% |  -18.912 |    -1840.4 |      -27.6 |      2 | u_core_reset.reset_meta$_DFF_P_/D
        final |       0 |     386 |            0 |    +0.1% |   5.002 |   0.000 | u_front.u_sup_left_pipe.held_columns[202]$_DFF_P_/SI

The ECO stage's route when it was stopped::

    Completing 60% with 2898407 violations.
    elapsed time = 00:23:43, memory = 46792.01 (MB).

The sign-off verdict::

    SIGNOFF FAIL pumori_sde (not signed off): 25 passed; failed: rtl; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Own checks
----------

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
Scan shift               PASS    every chain shifts its pattern to ``scan_out``
Unknown outputs          PASS    every control output known for 200 cycles
Matcher fanout           PASS    worst 24 loads, limit 24
Per-stage slack          FAIL    six stages negative, worst ``dm_s6`` -53.8 ps
SLVT share               PASS    11.92% of 125,898 cells, limit 28%
Physical figures         done    utilization 60.7%, ``clk`` insertion 415.2 to
                                 628.0 ps (skew 212.8 ps), ``pclk`` skew 10.2 ps
=======================  ======  ==============================================

The per-stage table at SS, in ps::

    dm_s0   207.5   dm_s4   12.2   dm_s8   506.0   sm_s2  -22.4
    dm_s1   403.5   dm_s5  -21.7   dm_s9    -2.5   sm_s3   66.2
    dm_s2    47.5   dm_s6  -53.8   dm_s10  303.7   sm_s4   77.7
    dm_s3    21.3   dm_s7  -44.7   sm_s0    -2.7   sm_s5   79.3
                                   sm_s1   366.3

Each own check failed on its bad input except the SLVT share: its bad
input moved 19,963 cells to SLVT, which gave 27.78% of 125,898 cells, under
the limit of 28%, so that check was not seen to fail in this run (a listed
miss; in run ``backend-8`` the same input gave 28.07%). ``make signoff``
ended with status 2.

Not run
-------

The ECO stage's route was stopped (above), so no routed database holds its
repairs.
