Synthesis size against DENSE_LANES
==================================

Runs ``synth-lanes6`` and ``synth-lanes10`` synthesized commit ``1b4cdd3``
with the project's ORFS settings (slow corner, LVT first, empty adder map,
``-noabc``), changing only ``DENSE_LANES`` through ``VERILOG_TOP_PARAMS``.

==============  ========  ===========  ===========================
``DENSE_LANES``  Cells    Area (um2)   Area without macros (um2)
==============  ========  ===========  ===========================
6               116,620   34,532       15,380
10              123,348   35,427       16,275
==============  ========  ===========  ===========================

A dense lane costs about 1,700 cells. The requirement asks for about 50,000
placed cells, and the design is far off at either end of the accepted range:
even at six lanes the synthesized netlist has 2.3 times that count. The plan
estimated 9,000 um2 of synthesized cells, and the netlist has 15,380 um2.
The largest contributors are about 22,800 flip-flops (the support matcher's
4,096 extension flip-flops and its lanes, the four descriptor pipes' windows
and strips, and the dense pipeline) and about 13,000 single inverters. The
mapped flip-flop (``DFFHQNx1``) has only an inverted output.

``DENSE_LANES`` is set to 6, the value nearest the planned size. Six lanes
keep two passes per pixel (``ceil(11 / 6)`` = 2), as ten would, so the lane
count does not change throughput. One disparity every two cycles holds on
smooth planes only (specification, Schedule and throughput). No function was cut and nothing was added to reach a size.
