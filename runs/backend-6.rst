Wider dense channel, lower density and padded placement
=======================================================

Run ``backend-6`` rebuilt commit ``5ba5226`` from the synthesized netlist
of run ``backend-5``. It reached the clock tree stage before its build
machine stopped, and its build folder was lost, so it left no database.
The figures below are from its logs as they were read during the run.

Cause
-----

The violation map of run ``backend-5`` put the most router markers along
the south edge between x = 100 and 220 um. The deck's markers on M4 to V6
near x = 191.5 um sit on one M5 strap column, where the grid's M2 to M5
via stacks stand every 5.4 um. They are worst where the read data of
``ring_dense0`` ran round the bank's south edge to lanes placed west of it
(median lane x of 108 um, with ``u_dense.u_support`` at y of about 14 um).
The 40 um channel between the dense ring banks was too narrow for the
dense fetch, the ring extension registers and six lanes, so the placer
spilled them west of ``ring_dense0``. Bins between the two banks held 71 to
80% of their area in cells.

Changes
-------

================================  ===============  ========================
Setting                           ``backend-5``    ``backend-6``
================================  ===============  ========================
Dense ring channel                40 um            80 um
Placement density target          0.60             0.55
Cell padding, each side           none             one site
Global placement mode             timing           timing and routability
Detailed route end iteration      0                64
================================  ===============  ========================

Global placement
----------------

The routability mode estimated a weighted congestion of 1.195, kept no
inflation and reverted to the timing-driven placement, for 22 more minutes
(55 against 33). Commit ``1a46e86`` leaves the mode out. The movable area
was 19,878.9 um2, or 22,452 um2 with the padding. The placement bins in the
south half held 35 to 49% of their area in cells, against 55 to 65% in run
``backend-5``, and the west strip beside the APB and clock pins was used.
Wire length (HPWL) rose by 11%.

Placement timing got worse:

=============================================  =============  =============
Figure at SS after repair and legalization     ``backend-5``  ``backend-6``
=============================================  =============  =============
Setup WNS                                      -6.0 ps        -49.2 ps
Setup TNS                                      -0.086 ns      -4.25 ns
=============================================  =============  =============

The worst paths start at ``u_support.u_queue.head_column`` (-49.2 ps to
``take_held`` and ``verify_high``), the read data of ``ring_dense1`` into
the lanes' ``dm_s6_difference`` (-45.5 ps, 128 endpoints),
``sm_s2_search_sum`` into ``search_odd`` (-43.7 ps), ``dm_s6_difference``
into the arg-min's ``dm_s7_cost`` (-35.7 ps) and ``dm_s2_u`` into the
window tags (-31.9 ps). The cloning stage ran and was legal. The run
stopped in the clock tree stage, so neither global routing nor the
detailed route of this placement was seen.

Port-register skew of run ``backend-5``
---------------------------------------

A probe on the final database of run ``backend-5`` (not committed) read the
clock arrival at SS of each register on a ``clk`` port path. Sign-off's mean
over every register was 464.8 ps, so the band of 47 ps is 418 to 512 ps.

=======================================  ===================
Registers on port paths                  Arrival at SS
=======================================  ===================
``u_core_reset.reset_meta``              383 ps
Ungated input registers (``row_q``,      400 to 435 ps
``column_q``, ``count_q``) and the
clock gates' own clock pins
Registers behind a clock gate            up to 526 ps
=======================================  ===================

The tree is built with ``-no_insertion_delay``, so the tree builder
balances each clock gate's clock pin with the ungated registers, and the
registers behind a gate arrive later by the gate's delay (70 to 90 ps). That
lag helps the SRAM read paths, since the SRAMs hang on ungated leaves.
Building the tree without the option would cost those paths up to 80 ps.
Delay cells on the early port registers' clock pins after the tree, and an
earlier tap for the late gated clusters, were not tried.

Register copies in the rtl check
--------------------------------

In the rtl check of run ``backend-5``, 142 registers of the RTL had no
partner although a netlist register of the same name exists, for example
``u_dense.dm_s0_entry[0]``. In the final netlist that register's data comes
from a copy of the cloning stage through an inverter
(``u_dense.u_support.head_entry[0]$_SDFFE_PP0P__clone6``), where synthesis
had ``u_dense.head_entry[0]``. The copies carried their number after the
cell type suffix that Yosys gives each register. Commit ``39065ae`` puts the
number inside that suffix (``head_entry[0]$_SDFFE_PP0P_CLONE6_``) and lists
the support matcher's search index, whose bit 0 synthesis ties and whose
upper bits it merges, as moved by synthesis. The effect of both is read in
the next run.

Not run
-------

Global and detailed routing, the ECO stage, fill, views and sign-off were
not reached.
