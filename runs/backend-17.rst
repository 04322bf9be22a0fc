The current design from an empty folder
=======================================

Run ``backend-17`` is ``make signoff`` in a fresh clone of commit
``e559c56`` with an empty build folder, as::

    make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

Commit ``e559c56`` carries the reload-request fix, the dense fetch change,
the cloning stage that stitches the chains again over every scan flop, and
the hold repair after the second setup repair of global routing. The later
commits of this version change the bench, the own checks and documents, and
no input of a stage before the views.

A first invocation at an earlier version of the fetch, with a prefetch of
eight pixels, synthesized 129,515 cells of 36,338.4 um2, 56.8% of the fixed
core at the floorplan, and was stopped there, since the floorplan check
allows 53% plus or minus 1% (``runs/synth-fetch.rst``).

Stages
------

=====================================  ==========  =========  ===========
Stage                                  Ended at    Minutes    backend-16
=====================================  ==========  =========  ===========
Synthesis                              07:28       3          4
Floorplan to scan replacement          07:31       3          3
Global placement and scan stitching    07:49       18         23
Detailed placement and its repair      08:10       21         23
Cloning and stitching again            08:11       1          1
Clock tree and its repair              08:28       17         22
=====================================  ==========  =========  ===========

Synthesis gives 111,902 cells of 34,327.7 um2, 53.7% at the floorplan,
against 109,272 cells and 53.1% in run ``backend-16``. Scan replacement
swapped 22,618 flops, 724 more than there, the dense prefetch's fifth entry
and second set of engines. The placement stage made 1,268 register copies
and the cloning stage 5 more, and the cloning stage ordered the chains
anew::

    flow: clk clocks 23641 scan flops
    flow: pclk clocks 250 scan flops
    flow: chain 0: 250 flops
    flow: chain 1: 1576 flops
    ...
    flow: chain 15: 1577 flops
    flow: chains stitched again; removed 0 buffers left without loads

On the cloning-stage database the chain check passes, the scan shift
passes in every chain, and the chain description, pin order and ``shift``
constraints scripts write their views; the description agrees with the
scan shift's trace in every chain's length and polarity::

    check_chains: PASS
    scan_shift: chain 15: 1577 flops, inverting, 65 bits compared, 0 wrong, trace ok: ok
    scan_shift: PASS every chain shifts its pattern to scan_out after its length
    flow: wrote pumori_sde_chains.txt with 23891 flops

Timing
------

=====================================  ===========  ===========  ===========
Stage                                  Setup (ps)   TNS (ns)     Hold (ps)
=====================================  ===========  ===========  ===========
Detailed placement                     -40.0        -2.54        \-
Cloning                                -67.1        -3.70        \-
Clock tree                             -45.5        -3.72        +0.9
=====================================  ===========  ===========  ===========

Against run ``backend-16`` (-13.8, -55.4 and -24.0 ps) every stage is
worse. At cloning the worst path is the core reset into a clock gate of the
left support pipe, and 107 of the 247 failing endpoints start at
``ring_dense1``, whose read data reaches the lanes through the window's
bypass of its second slots::

    u_dense.ring_dense1.macro/rd_out[152] (fakeram7_64x256)   239.8
    _124410_/Y (INVx11_ASAP7_75t_SL)                          459.5
    ...
    u_dense.g_lane[4].u_lane.dm_s6_difference[34]$_DFF_P_/D   925.3
    slack (VIOLATED)                                          -40.2

Global routing, first pass
--------------------------

The first pass of global routing ran the sequence of commit ``e559c56``,
which repairs hold once more after the second setup repair. It ended at
10:04, after 91 minutes, with setup at -179.1 ps (TNS -7.04 ns) and hold
at +2.9 ps::

    final |       3 |     232 |      114 |      1 |   159 |    +0.0% |  -25.455 |    -2462.1 |      -42.1 |      5 | u_dense.u_argmin.dm_s7_
    final |       0 |     356 |            0 |    +0.1% |   5.001 |   0.000 | u_dense.g_lane[5].u_lane.dm_s6_difference[91]$_DFF_P_/SI
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    worst slack max -179.1
    tns max -7035.4
    worst slack min 2.9

The second setup repair had left -25.5 ps. The hold repair after it put 356
buffers in, and the last incremental route then gave the dense ring SRAMs'
read data 417 ps of wire on its way to the lanes::

    u_dense.ring_dense1.macro/rd_out[154] (fakeram7_64x256)     715.8
    _114855_/Y (OA211x2_ASAP7_75t_R)                   417.1   1132.8
    ...
    u_dense.g_lane[3].u_lane.dm_s6_difference[34]$_DFF_P_/D    1591.3
    slack (VIOLATED)                                            -179.1

Before that, the first hold repair had faced -94.1 ps at the window slot
registers, which take the same read data with no logic between. Their
gated clocks arrived about 230 ps after the SRAMs' (673.8 ps against 442.8
ps on the worst path), so hold on those nets could only be met by buffers
on them, and those buffers lengthen the bypass path to the lanes.

Two changes follow in commit ``0f1add9``. The clock tree stage moves the
slot registers' clock gates up the tree until every slot register is within
20 ps of the mean arrival, as it does for the port registers, and global
routing drops the hold repair after its second setup repair and leaves the
remaining hold misses to the timing ECO, as in run ``backend-16``::

    flow: window slot registers, round 1: 202 late
    ...
    flow: window slot registers, round 6: 0 late
    flow: window slot registers: 1024, 289 clock pins moved up, latest +19.8 ps from the mean at SS

The detailed route had started at 10:04 on the first pass's database and
was stopped then. The clock tree stage ran again from the cloning-stage
database and ended at 10:33 with the same figures as before (-45.5 ps,
TNS -3.70 ns, hold +0.9 ps, 6,549 hold buffers against 6,573), since its
worst paths lie elsewhere.

Global routing, second pass
---------------------------

The second pass started at 10:33. After its first route (-329.2 ps setup,
-87.0 ps hold, against -309.4 and -94.1 in the first pass) and the design
repair (1,754 buffers in 854 nets), its setup repair faced -232.4 ps on
1,290 endpoints, against -174.8 ps on 1,236 in the first pass::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -232.409 |   -31387.4 |   -54949.9 |   1290 | u_dense.g_lane\[0\].u_lane.dm_s6_

The setup repair printed no row past its first in 54 minutes, where the
first pass's took 10 minutes in all, and the pass was stopped there at
12:08, 95 minutes in, so ``5_1_grt.odb`` is not written for it. The first
pass's database was set aside, so that the stage runs again. It runs again from the saved clock
tree, and whether moving the slot registers' clock keeps the hold buffers
off the read nets is not yet known.

Not run in this run: global routing to its end with the fix, the detailed
route and every later stage, the hand-off views on a final database,
``signoff run`` and the own checks on a final database.
