Rebuild and the resistance-aware route probe
============================================

Run ``backend-4`` rebuilt the frozen RTL from a clean checkout of commit
``a9e0e52`` on a new build machine, whose build folder had been lost, with
``make build/flow/5_1_grt.odb NUM_CORES=11`` and then
``make build/flow/5_2_route.odb NUM_CORES=12``. The stages from synthesis to
global routing are those of runs ``place-4`` and ``backend-3``.

Every figure of those runs came out the same at eleven threads, so the
stages repeat across thread counts as well as across machines:

==================================  ==============  ==============
Figure                              earlier run     ``backend-4``
==================================  ==============  ==============
Cells at synthesis                  108,952         108,952
Register copies before repair       1,329           1,325 + 4
Placed WNS at SS                    -6.0 ps         -6.0 ps
Clock gates after the split         1,134           1,134
Hold buffers at the tree            6,589           6,589
Setup WNS after the tree            -49.9 ps        -49.9 ps
Setup WNS at global routing         -73.9 ps        -73.9 ps
Setup TNS at global routing         -7.23 ns        -7.23 ns
Hold at global routing              +2.1 ps         +2.1 ps
==================================  ==============  ==============

The stages took 2 hours 18 minutes from the clean checkout to
``5_1_grt.odb``:

=====================================  ========
Stage                                  Minutes
=====================================  ========
Synthesis                              6
Floorplan, macros, pins, grid, scan    7
Global placement                       33
Scan stitching                         1
Repair and detailed placement          33
Cloning                                2
Clock tree and its repair              19
Global routing and its repair          37
=====================================  ========

Long nets at global routing
---------------------------

Setup falls from -49.9 ps after the tree to -267.7 ps at the first global
route, before repair. The worst path leaves the dense ring SRAM
``ring_dense1`` through an ``INVx1`` whose net has five loads within a box
of about 48 x 18 um. The global route of that net is 343.7 um long and
loads the inverter with 52.1 fF of wire, which gives a 614 ps slew. Design
and setup repair then buffer such nets, and the stage ends at -73.9 ps.

A probe routed the tree's database once more with ``global_route
-resistance_aware``, which routes timing-critical nets first and on the
low-resistance layers, and read the same path (scripts run by hand, not
committed):

=============================  ===============  =====================
Figure before repair           stock route      ``-resistance_aware``
=============================  ===============  =====================
Setup WNS                      -267.7 ps        -67.4 ps
Setup TNS                      -39.7 ns         -6.93 ns
Hold WNS                       -49.3 ps         -2.7 ps
Net ``_065740_`` length        343.7 um         88.4 um (M6 and M7)
Net ``_065740_`` wire load     52.1 fF          14.0 fF
Wire on M2 / M3 / M4           195 / 312 / 249  185 / 287 / 243 mm
Wire on M5 / M6 / M7           110 / 125 / 20   97 / 141 / 36 mm
=============================  ===============  =====================

The critical nets are detours of the stock route, not only wires on a
resistive layer. The resistance-aware route starts repair 200 ps nearer
and with 2.2% less wire in all (989 against 1,011 mm).

The whole global-route stage with that option stopped in the incremental
route after design repair::

    [ERROR GRT-0183] Net _013696_: heap underflow during 3D maze routing.

The net is an ordinary register output. The error is a known fault of the
incremental maze route in this OpenROAD version, fixed upstream after it by
restoring the edge instead of stopping. The stage is therefore unchanged
here. The next pass routes in full after each repair, in the
resistance-aware mode, in place of the incremental rounds, and judges the
result at global routing.

Detailed routing
----------------

Detailed routing started at 15:00 on ``5_1_grt.odb`` of the stock stage at
twelve threads. Pin access and track assignment took 11 minutes, and the
first iteration reached 30% after 9.3 minutes with 8,480 violations and
34.2 GB of memory::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:07, memory = 15515.04 (MB).
        Completing 30% with 8480 violations.
        elapsed time = 00:09:18, memory = 34181.16 (MB).
        Completing 100% with 27419 violations.
        elapsed time = 01:32:48, memory = 43264.21 (MB).
    [INFO DRT-0199]   Number of violations = 42733.
    [INFO DRT-0267] cpu time = 17:11:32, elapsed time = 01:33:01, memory = 42829.23 (MB), peak = 45793.76 (MB)

The first iteration took 93 minutes and left 42,733 violations, more than
half of them on M2:

===============  ======  ======  ======  ======  ======  ======
Violation        M2      M3      M4      M5      M6      M7
===============  ======  ======  ======  ======  ======  ======
eolKeepOut       9,900   1,388   1,728   294     73      9
Recheck          7,538   5,409   1,740   445     136     25
Short            2,838   912     947     269     247     7
EOL              1,692   402     298     42      4       3
Metal spacing    964     2,666   1,064   248     36      12
===============  ======  ======  ======  ======  ======  ======

The cut layers V2 to V6 add 1,280 more, and M1 116. The routed wire is
1,034.6 mm, 2.3% over the first global route of the probe above, with
1.42 million vias.

Memory peaked at 45.8 GB of the machine's 47 GB. The probe of run
``backend-3`` at eight threads used as much at 50% of the first iteration
(35.6 against 35.8 GB), so fewer threads do not make room. The memory grew
with the violations, from 34 GB at 30% to 43 GB at 80%, and nothing may run
beside the router. The run was stopped early in its second iteration, so it
leaves no routed database, and the ECO stage, fill, GDS and sign-off were
not run.

What the next pass changes, from these figures:

- The global-route stage routes in full after each repair with
  ``-resistance_aware``, which avoids the incremental route that stopped
  with GRT-0183.
- M2 holds 54% of the violations while it carries 17% of the wire. Its
  global-route adjustment (0.45 now) is raised, and the change is judged by
  the congestion report and the violations of a short first iteration.
