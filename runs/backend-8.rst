Full detailed route, fill, GDS and sign-off of the spread placement
===================================================================

Run ``backend-8`` checked out commit ``220209a`` in the folder of run
``backend-7`` and ran
``make signoff NUM_CORES=14 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``. The
stages up to ``5_1_grt.odb`` had unchanged inputs and were not run again,
so the layout holds the RTL of commit ``1139d17``, from before the fix of
commit ``e9866a8``. The detailed route ran all its iterations, and fill,
the final database, the GDS, the views, the sign-off and the own checks
followed. The timing ECO stage was not run: fill started from
``5_2_route.odb``. ``make signoff`` ended with status 2, since sign-off and
the own per-stage slack check both fail.

Stage times
-----------

=====================================  ========
Stage                                  Minutes
=====================================  ========
Detailed routing                       119
Fill                                   1
Final database, abstract, views, GDS   7
Sign-off, 12 jobs                      28
Own checks                             15
=====================================  ========

Detailed routing
----------------

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          35,878      26
1          4,154       44
2          2,035       22
3          50          10
4 to 63    4, then 1   14
=========  ==========  ========

The peak was 47.7 GB, so the swap file was in use during iteration 1. One
M2 metal-spacing marker stayed from iteration 5 to the end, between
``u_support.search_word_clk`` and VSS at (237.06, 148.51). The wire is
1,108.4 mm long, with 1,347,381 vias. Fill placed 234,014 filler and decap
cells, and the GDS holds 365,512 cell instances.

Sign-off
--------

``signoff run signoff/pumori_sde.toml -j 12 --record`` ended in 28 minutes
with ``SIGNOFF FAIL``: 22 groups passed, routing, drc and lvs failed, and
rtl, slack, clocks and electrical were open.

===========  ======  ==========================================================
Group        Result  What fails
===========  ======  ==========================================================
routing      FAIL    only the pending row, which nothing fails any more
drc          FAIL    only the pending row, which nothing fails any more
lvs          FAIL    only the pending row, which nothing fails any more
rtl          OPEN    random runs: 7 differences, from ``u_support.verify_low``
slack        OPEN    setup at SS -95.3 ps (270 endpoints, 5.264 ns in all);
                     hold at FF -3.7 ps in func and shift (17 endpoints)
clocks       OPEN    port-register skew of ``clk`` 107.7 ps at SS, 81.7 at TT,
                     66.8 at FF (limit 47.05); clock-pin slew 213.6 ps at TT
                     on 35 pins (limit 60)
electrical   OPEN    slew at SS on 195 pins, worst 2.891 ns at the D of
                     ``u_dense.u_support.land_pair[0]``; one output at
                     23.65 fF (limit 23.04)
===========  ======  ==========================================================

The other groups passed: lock, size, structure, placement, bench, grid,
design, crossings, coverage, mutants, parasitics, corners, power, gatesim
(20 of 20), macros, equiv, ir, exceptions, constrained, sdc, goals and
faults. frozen, antenna, rebuilt, levels and record do not apply.

The worst setup path runs from ``u_dense.ring_dense1.macro/rd_out[16]`` to
``u_dense.g_lane[2].u_lane.dm_s6_difference[25]``. The rtl differences are
those that run ``backend-7`` traced to the support point index, which
commit ``e9866a8`` fixes. The slew at ``land_pair[0]`` comes from the single
tie cell of the netlist, whose net runs from the grid store's write data to
that register. The hold misses lead from ``u_front.u_dense_right_pipe`` to
the scan inputs of ``u_dense.u_right_inlet.stage_a_data``.

The verdict and the router's last lines::

    SIGNOFF FAIL pumori_sde (not signed off): 22 passed; failed: routing, drc, lvs; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 24:11:00, elapsed time = 01:56:49, memory = 41473.12 (MB), peak = 47703.46 (MB)

Own checks
----------

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
Scan shift               PASS    every chain shifts its pattern to ``scan_out``
Unknown outputs          PASS    every control output known for 200 cycles
Matcher fanout           PASS    worst 24 loads, limit 24
Per-stage slack          FAIL    eight stages negative, worst ``dm_s6`` -95.3 ps
SLVT share               PASS    12.31% of 123,740 cells, limit 28%
Physical figures         done    utilization 60.3%, ``clk`` insertion 416.1 to
                                 623.0 ps (skew 206.9 ps), ``pclk`` skew 12.3 ps
=======================  ======  ==============================================

Each own check also failed on its bad input, as intended. The per-stage
table at SS, in ps::

    dm_s0    36.5   dm_s4   -4.1   dm_s8   164.0   sm_s2  -16.6
    dm_s1   209.4   dm_s5  -17.2   dm_s9   -61.9   sm_s3    9.2
    dm_s2    87.3   dm_s6  -95.3   dm_s10  286.6   sm_s4    3.1
    dm_s3   -12.2   dm_s7  -82.3   sm_s0   -19.4   sm_s5   63.9
                                   sm_s1   334.6

Not run
-------

The timing ECO stage did not run, so the marker, the hold misses, the slew
and the setup misses stay as the detailed route left them.
