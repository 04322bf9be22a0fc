Full repair at global routing, the clock-leaf step in the tree, and a timing ECO of threshold-voltage swaps
==========================================================================================================

Run ``backend-12`` rebuilt the back end from the clock tree stage with the
reset bounds of commit ``181d1ae``, the shared routing procedures of commit
``f896c81`` and the flow changes of commits ``d353dcf`` to ``4e3328b``. It
ran in a fresh clone of commit ``817c8a8`` whose build folder held copies of
run ``backend-10``'s synthesis, floorplan, placement and cloning databases
(``1_synth.v`` to ``3_5_clone.odb``) with their content stamps. The
constraints are inputs of every stage from global placement on, so make
would have run those stages again; the run passed ``-o
build/flow/3_5_clone.odb`` to make so that it started at the clock tree
stage. Global placement and placement repair therefore ran with the old
reset bounds, under which the ``rst_n`` path was their worst; a clean build
would run them again with the new ones. The chain was::

    make -o build/flow/3_5_clone.odb build/flow/5_1_grt.odb NUM_CORES=11
    make -o build/flow/3_5_clone.odb build/flow/5_2_route.odb NUM_CORES=13
    make -o build/flow/3_5_clone.odb signoff NUM_CORES=13 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

Commit ``4e3328b`` was pulled into the clone during the detailed route; it
changes only the ECO, its extraction stage and the specification, which
the first two steps do not read.

Stage times
-----------

=====================================  ========
Stage                                  Minutes
=====================================  ========
Clock tree and its repair              11
Global routing and its repair          33
Detailed routing                       123
Extraction of the detailed route       1
Timing ECO                             4
Fill, final database, GDS, views       6
``signoff run`` with ``--record``      23
Own checks                             about 12
=====================================  ========

The clock tree stage
--------------------

The step that moves a register to a nearer sibling leaf now runs in the
tree stage, before any route, after the step that moves leaf buffers to
their registers' centre::

    flow: moved 33 leaf clock buffers to the centre of their registers
    flow: 40 registers moved to a nearer sibling clock leaf
    flow: port registers: 73 delay buffers, 16 clock pins moved up, worst offset 19.4 ps at SS

The stage's own repair is unchanged (the worst tenth of the failing
endpoints): -39.3 ps and 7,372 hold buffers on placement estimates.

Global routing
--------------

The repair at global routing now works on every failing endpoint with a
setup margin of 10 ps, and repairs slew and capacitance once more after the
timing repair. With the reset bounds corrected, the worst endpoint is no
longer the reset input, which run ``backend-11``'s repair could not move::

    worst slack max -444.8                    (first route, before repair)
    final |     +0.4% |     558 |     811 |           459 |         0
    final |       3 |    1705 |      176 |      9 |   193 |    +0.1% |   -7.238 |    -1931.7 |       -8.9 |      3 | u_dense.u_argmin.dm_s7_cost\[11\]$_DFF_P_/D
    final |       0 |     994 |            0 |    +0.2% |   5.002 |   0.000 | u_dense.u_left_inlet.g_entry[3].entry_reg[17]$_DFF_P_/SI
    final |     +0.0% |       0 |      17 |             9 |         0
    worst slack max -7.7
    tns max -9.8
    worst slack min 5.0

=====================================  ======================  ======================
Global routing, after repair           ``backend-11``          ``backend-12``
=====================================  ======================  ======================
Endpoints repaired                     182 of 1,820            1,975 of 1,975
WNS at SS                              -63.0 ps (``rst_n``)    -7.7 ps
TNS at SS                              -4.72 ns                -0.0098 ns
Failing endpoints                      347                     3
Hold at FF                             +3.0 ps                 +5.0 ps
Slew repair after the timing repair    not run                 9 nets, 17 buffers
=====================================  ======================  ======================

Global routing wrote no congestion report, so it ended without overflow.

Detailed routing
----------------

The route took 2 h 1 min at 13 threads with a peak of 47.6 GB. It fell to
one violation by the seventh iteration and kept it to the end::

    [INFO DRT-0199]   Number of violations = 36467.
    [INFO DRT-0199]   Number of violations = 4251.
    [INFO DRT-0199]   Number of violations = 2254.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.
    ...
    [INFO DRT-0267] cpu time = 22:42:42, elapsed time = 02:00:57, memory = 40158.12 (MB), peak = 47583.53 (MB)

The one marker is an M2 spacing between the VDD rail and a clock net of the
dense window, as in run ``backend-9``::

    violation type: Metal Spacing
        srcs: net:VDD net:u_dense.u_window.g_slot\[1\].slot_clk_cluster8
        bbox = (117.8310, 28.3590) - (117.8610, 28.3860) on Layer M2

The timing ECO
--------------

The extraction stage wrote the SPEF of the detailed route in a session of
its own. The ECO read it for both corners and swapped cells along each
failing path, one threshold voltage a round, with the timer's own cell edit;
it read the SPEF again after the setup rounds and after the hold rounds,
and judged the result on a fresh path search::

    flow: routed: setup -45.7 ps, 61 endpoints, -759.8 ps in all
    flow: routed: hold -3.5 ps, 20 endpoints, -35.1 ps in all
    flow: setup round 1: 62 cells made faster
    flow: setup round 2: 4 cells made faster
    flow: setup round 3: 1 cells made faster
    flow: setup round 4: 1 cells made faster
    flow: setup round 5: 1 cells made faster
    flow: setup round 6: 1 cells made faster
    flow: setup swaps: setup -3.8 ps, 1 endpoints, -3.8 ps in all
    flow: setup swaps: hold -3.5 ps, 20 endpoints, -35.1 ps in all
    flow: hold round 1: 6 cells made slower
    flow: hold round 2: 0 cells made slower
    flow: hold swaps: setup -3.8 ps, 1 endpoints, -3.8 ps in all
    flow: hold swaps: hold -3.2 ps, 15 endpoints, -24.8 ps in all
    flow: 70 swaps for setup, 6 for hold
    flow: 58 cells swapped to another threshold voltage, every wire kept

The 76 swaps changed 58 cells: a cell can take more than one swap, two
steps over two rounds or a hold swap after a setup swap, and the stage does
not count them apart. The stage's layout check found the same cells at
the same places on the same nets, each in its own family, and every net's
wire unchanged. The pins over the slew limit at SS did not change in the
ECO, which cannot resize: six, worst 358.5 ps at ``_127315_/B``.

The setup rounds stopped at their limit of six while each of the last four
still gained on the one endpoint left, so more rounds might close it; that
has not run. Hold is what the swaps could not close: most cells on the failing paths
are RVT already, or their setup slack is under the 20 ps reserve that the
hold swaps keep. The routed hold at FF (-3.5 ps) is 8.5 ps below the 5.0 ps
that global routing reported, as in runs ``backend-10`` (+3.0 to -4.2 ps)
and ``backend-11``.

How the ECO stage was settled
-----------------------------

Probes on run ``backend-11``'s detailed route, not committed, decided the
form of the stage:

- ``repair_timing -sequence vt_swap`` took setup from -61.2 ps and 175
  endpoints to -50.6 ps and 18, but only in a session with a global route in
  memory: without one, its first swap crashed openroad in the global
  router's dirty-net callback (signal 11).
- The same repair removed the wires of the nets on the swapped cells. The
  stage's layout check caught it (``FAIL the wires of _000054_ changed``),
  and a probe showed the wire gone after the repair and present after the
  global route and the SPEF read. A swap by the timer's cell edit or by
  ``dbInst::swapMaster``, with or without a global route, kept every wire.
- With the extraction in the stage's own session, the check failed on the
  first net (``FAIL the wires of _000000_ changed``): extraction rewrites
  the wires, and the final stage already notes that it drops the router's
  patches. Extraction therefore runs in a session of its own that writes
  no database.
- After a swap, ``report_worst_slack`` gave -1,066.9 ps while
  ``report_checks`` found the same worst path as before at -61.2 ps; the
  stage reports from a fresh path search instead.

Sign-off
--------

``signoff run signoff/pumori_sde.toml -j 12 --record`` on the filled ECO
layout ended in 23 minutes with no failed group, two open ones and 27
passing::

    OPEN  electrical   11 of 13 items passed, 475 s
            fail slew/func/SS: 6 pins over; worst _127315_/B 0.3585 ns (at most 0.32), _127325_/B 0.3585 ns (at most 0.32)
            fail slew/shift/SS: 6 pins over; worst _127315_/B 0.3585 ns (at most 0.32), _127325_/B 0.3585 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 478 s
            fail setup/func/SS: -0.003787 ns (at least 0), u_dense.ring_dense1.macro/rd_out[120] to u_dense.g_lane[4].u_lane.dm_s6_difference[142]$_DFF_P_/D; 1 of 49860 endpoints miss, by 0.003787 ns in all
            fail hold/func/FF: -0.003248 ns (at least 0), u_support.u_right_extension.g_slot[0].slot_word[18]$_DFF_P_/QN to u_support.u_right_extension.g_slot[2].slot_word[18]$_DFF_P_/SI; 15 of 49858 endpoints miss, by 0.02477 ns in all
            fail hold/shift/FF: -0.003248 ns (at least 0), ...; 15 of 49853 endpoints miss, by 0.02477 ns in all
    PASS  drc          3 of 3 items passed, 907 s
    PASS  clocks       16 of 16 items passed, 945 s
    PASS  routing      6 of 6 items passed, 1348 s
    SIGNOFF OPEN pumori_sde (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The groups lock, size, placement, structure, bench, grid, design,
crossings, coverage, mutants, lvs, parasitics, corners, gatesim, power,
macros, equiv, drc, ir, constrained, clocks, exceptions, sdc, rtl,
routing, goals and faults pass. The drc group passes with the router's one
M2 marker in the layout. The slack and electrical rows of
``signoff/pending`` hold the misses open; they still named run
``backend-11``'s figures during the run and now name this run's.
``runs/signoff.csv`` is this run's record: 88.13 mW, 1.117 m of wire,
19,819.7 um2 of cells.

=====================================  ======================  ======================
Item                                   ``backend-11``          ``backend-12``
=====================================  ======================  ======================
Setup at SS, ``func``                  -54.9 ps, 110           -3.8 ps, 1 endpoint
                                       endpoints, 1.66 ns
Hold at FF                             -3.7 ps, 7 endpoints    -3.2 ps, 15 endpoints,
                                                               24.8 ps in all
Pins over the 320 ps slew limit (SS)   13, worst 389.0 ps      6, worst 358.5 ps
Detailed route's markers               0                       1 (M2 spacing)
Verdict                                SIGNOFF FAIL            SIGNOFF OPEN
=====================================  ======================  ======================

The hold misses at FF are short paths between registers of the support
matcher (its right extension slots and its queue, some of them scan
inputs) and of the dense support entries, 0.3 to 3.2 ps short. The routed
hold came out 8.5 ps below global routing's estimate, and the hold margin
there is 5 ps. They need delay cells, which means routing new nets: either
a larger hold margin at global routing or an ECO that routes the new
buffers. Neither has run.

Own checks
----------

``make own`` ran every own check on the final database and each check's
failing input. Every check and every failing input passed except the
per-stage slack table, which fails on the one setup endpoint::

    scan_shift: PASS every chain shifts its pattern to scan_out after its length
    xcheck: PASS every control output is known for 200 cycles after reset
    fanout: PASS worst u_dense.dm_s5_index[0]$_DFF_P_CLONE1_ with 24 loads, limit 24
    stage_slack: VIOLATION dm_s6 is negative at -3.8 ps
    stage_slack: FAIL 1 stages out of balance
    vt_share: PASS SLVT is 11.83% of 126133 cells, limit 28%
    physical_figures: utilization 60.7% (cells and macros over the core; specification 53% at the floorplan)
    physical_figures: clk 22991 sinks, insertion delay mean 508.1 ps, max 612.3 ps, min 416.3 ps, skew 196.1 ps
    physical_figures: pclk 250 sinks, insertion delay mean 124.0 ps, max 128.2 ps, min 117.5 ps, skew 10.7 ps
    own: FAIL own-stage-slack

The other stages are positive, from ``dm_s7`` at 7.4 ps up, and no
arithmetic stage has more than 235 ps to spare (the most is ``sm_s4`` at
72.0 ps).

Not run
-------

The stages before the clock tree did not run with the new reset bounds (see
the top of this record), so no ``make signoff`` has yet run in one go from
an empty build folder at this commit. ``make flow-image`` made the layout
picture afterwards from this run's GDS.
