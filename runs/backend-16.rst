The fixed RTL with every register copy in the scan chains
=========================================================

Run ``backend-16`` is ``make signoff`` in a fresh clone of commit
``408f7d3`` with an empty build folder, on a build machine that had none of
the earlier runs' files, as::

    make signoff NUM_CORES=10 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

Commit ``408f7d3`` carries the reload-request fix of the RTL and the
cloning stage that stitches the chains again over every scan flop. The
later commits of this version change the bench, the own checks, the
hand-off views and documents, and no input of a stage before the views.

Stages
------

=====================================  ==========  =========  ===========
Stage                                  Ended at    Minutes    backend-14
=====================================  ==========  =========  ===========
Synthesis                              00:08       4          5
Floorplan to scan replacement          00:11       3          5
Global placement and scan stitching    00:34       23         32
Detailed placement and its repair      00:57       23         34
Cloning and stitching again            00:58       1          2
Clock tree and its repair              01:20       22         20
=====================================  ==========  =========  ===========

Synthesis gives 109,272 cells, against 109,417 for the RTL before the fix. The placement stage made
1,346 register copies and the cloning stage 5 more, against 1,337 in run
``chains-1``. The cloning stage then ordered the chains anew::

    flow: clk clocks 22995 scan flops
    flow: pclk clocks 250 scan flops
    flow: chain 0: 250 flops
    flow: chain 1: 1533 flops
    ...
    flow: chain 15: 1533 flops
    flow: chains stitched again; removed 0 buffers left without loads

No repair buffer stood on a scan connection before the stitching, and no
matcher register went above 24 loads with it. On that database the chain
trace and the shift simulation pass, every chain shifting its pattern, and
so does the chain check; the pin order and chain description scripts ran
there too, and each chain's length and output polarity in the description
agree with the trace (run ``chains-1`` has the lines).

=====================================  ===============  ===============
Figure                                 ``backend-14``   ``backend-16``
=====================================  ===============  ===============
Setup WNS at SS, detailed placement    -14.9 ps         -13.8 ps
Setup TNS, detailed placement          -0.15 ns         -0.18 ns
Setup WNS after cloning                -90.8 ps         -55.4 ps
Setup WNS after the clock tree         -39.3 ps         -24.0 ps
Setup TNS after the clock tree         \-               -0.94 ns
Hold WNS after the clock tree          -0.4 ps          +4.9 ps
=====================================  ===============  ===============

The ``backend-14`` figures after cloning are run ``chains-1``'s, the same
flow at 4 threads.

Global routing
--------------

The first pass of the global routing stage stopped the run at 01:42::

    [INFO RSZ-0038] Inserted 738 buffers in 410 nets.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A probe of the same steps on the clock tree's database, with the
incremental route allowed to end with overflow, showed how much was over::

    M4              1266456        490307           38.71%             1 /  0 /  1
    Total          7365678       1974724           26.81%             1 /  0 /  1

One M4 gcell was one track over capacity, after the design repair's 738
buffers, in a route whose layers are used 27% in all (M2 49%, M3 37%, M4
39%, M5 13%, M6 22%, M7 3%). The first full route of the stage had needed 9
of its 100 extra iterations to end without overflow, and the incremental
route after the repair runs none. Commit ``34ad351`` lets that incremental
route end with overflow, and ends the stage with a full route with 100
extra iterations in place of the last incremental one, so the stage still
stops if overflow is left for the detailed route. The run was started again
at that commit at 14 threads::

    make signoff NUM_CORES=14 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

and found every stage up to the clock tree current by its content stamps.

The full route removed the overflow, but it cost the timing that the
repairs had reached on the incremental routes::

    final |       1 |    1683 |       39 |      0 |    47 |    +0.0% |  -33.022 |    -5593.1 |    -3347.1 |    506 | u_dense.u_window.tag_high\[26\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 1149 hold buffers.
    worst slack max -127.2
    tns max -8917.5
    worst slack min -21.2
    tns min -401.3

Of the 467 failing endpoints after the full route, 143 start at the two
dense ring SRAMs. On the worst path a read data net of ``ring_dense1``
(five loads, 52.5 fF) has 289.5 ps of wire delay at 39.9 ps of slew.
Commit ``a81ae9f`` went back to the incremental route for the last pass,
keeping the middle incremental route allowed to end with overflow, and the
stage ran again from 03:04. It repeated every figure up to the hold repair
and ended worse, with overflow left in the last pass::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    worst slack max -152.9
    tns max -6821.1
    worst slack min 0.7

The worst paths start at the same SRAM read nets, now with 315 ps of wire
(seven loads, 63.1 fF). The read data of ``ring_dense1`` (x = 253.6 um)
runs to the window slot registers about 180 um west (their mean x is
92.6 um), as in the flow of run ``chains-1`` (94.1 um), so the long nets
are not new. They are within -33.0 ps after the setup repair and fall to
-152.9 ps when the last pass routes them again after the 1,149 hold
buffers, with either kind of route. Commit ``a0c65fe`` repairs setup once
more after that pass and routes the changed nets incrementally. The stage
ran again from 04:00.

That last run of the stage repaired the SRAM read paths with 164 buffers
and 726 resized cells, and ended with overflow reported again by the last
incremental route::

    final |       3 |     726 |      164 |      3 |   249 |    +0.1% |   -9.741 |    -2015.9 |      -27.8 |      5 | u_dense.u_argmin.dm_s7_cost\[75\]$_DFF_P_/D
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    worst slack max -11.6
    tns max -33.7
    worst slack min -12.0
    tns min -17.2

=====================================  ==========  =========  ===========
Global routing                         Ended at    Minutes    Setup / hold
=====================================  ==========  =========  ===========
First run, incremental after repair    01:42       22         stopped
Full route at the end (``34ad351``)    02:59       52         -127.2 / -21.2
Incremental at the end (``a81ae9f``)   03:57       53         -152.9 / +0.7
Setup repaired again (``a0c65fe``)     05:01       61         -11.6 / -12.0
=====================================  ==========  =========  ===========

Against run ``backend-13``'s global route (-7.7 ps setup on 3 endpoints,
+5.0 ps hold), setup is close and hold is 17 ps worse, since the last
setup repair follows the hold repair. The overflow at the end was not
counted: the incremental route prints its table only when verbose, and the
stage's database does not give it back. The detailed route started from
that database in the next session and was stopped after about 25 minutes
at 14 threads (45.9 GB resident), still in pin access before its first
iteration, once
the dense fetch change of commit ``e559c56`` made the run's RTL out of
date. Run ``backend-17`` lays out that RTL from an empty folder.

Not run in this run: the detailed route to its end and every later stage,
the hand-off views, ``signoff run`` and the own checks on a final database.
