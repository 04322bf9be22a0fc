Integration notes
=================

Pumori-SDE is delivered as a flat hard macro. You place it once in the vision
subsystem, feed it the two rectified camera streams, and take disparities from
its output stream. This chapter lists what you need to connect and time it.

Views
-----

===================  ============================================================
View                 Use
===================  ============================================================
GDS                  Layout of the macro, cells and SRAMs as instances
LEF                  Abstract with pins on M4 to M7 and power pins on M9
Liberty (SS, FF)     Timing views, one written per corner in its own session
Netlist              Verilog of the final layout, with scan flip-flops
SPEF                 Extracted parasitics of the final layout
SDC                  ``func`` and ``shift`` constraints, as signed off, with every
                     budget written out as a number
Pin order            Each edge's pins in order, with offset and layer, from the
                     final layout
Scan chains          Each chain's flip-flops in shift order with their polarity,
                     register copies included
===================  ============================================================

``make views`` builds all of them from a clean checkout. Until the block is
signed off, the README lists what is still open in them.

Pins
----

The south edge carries the left stream, then the right stream, then the
disparity stream, each with ``tdata`` LSB first from west to east and its
control signals beside it. This is the vision fabric's order, so the streams
reach the fabric without crossing. The west edge carries APB, ``clk``,
``apb_pclk``, both resets and the test pins, with ``clk`` at mid-height. The
supply pins are the M9 straps, ``VDD`` and ``VSS``.

Clocks and resets
-----------------

Drive ``clk`` at 941 ps and ``apb_pclk`` at 10 ns. The two clocks are
asynchronous, and the block crosses between them only through its own
synchronizers, so you need no phase relation between them, but ``clk`` must
run at least three times as fast as ``apb_pclk``. Slower, an APB reset during
a configuration transfer can leave the core with the reset defaults instead
of the old or the new set. Both resets may be
asserted and released at any time, in either domain, together or alone. The
interface chapter gives the cycles until each port closes and opens.

Timing budgets
--------------

The block is signed off with the port budgets below, counted from the mean
clock arrival at its port registers. Your top-level budget must leave at
least this much to the block.

====================================  ==========  ===========
Ports                                 Input (ps)  Output (ps)
====================================  ==========  ===========
``s_left_*``, ``s_right_*``,          400         330
``m_disp_*``
``apb_*``                             5,000       5,000
Resets and test pins (``func``)       400         330
Every port (``shift``)                2,000       2,000
====================================  ==========  ===========

Each input is characterized with a ``BUFx4_ASAP7_75t_R`` driver and each
output with a 10 fF load.

Power
-----

Supply the M9 straps at 0.63 V (SS). The static IR-drop budget of the block
is 3% of the supply. Because drops at the block and at the chip level add,
your chip-level grid must keep its own share so that the two together stay
within your chip budget.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional operation. For scan, set
``test_mode`` high, which releases both reset synchronizers and opens every
clock gate, and shift with ``scan_en`` high at 200 MHz on both clocks. Chain
0 is the ``apb_pclk`` chain and chains 1 to 15 the ``clk`` chains. Data
inverts at every stage of a chain, because the kit's scan flip-flop has only
an inverted output, so your pattern tool needs the chain description that the
flow writes (``pumori_sde_chains.txt``). Its polarity column is 1 for a
flip-flop that holds the inverse of the bit shifted in at ``scan_in``. The
SRAMs are not scanned.
