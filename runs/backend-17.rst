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
