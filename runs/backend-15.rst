The detailed route finished, and the ECO's clock rounds on a route
==================================================================

Run ``backend-15`` is ``make signoff`` resumed on run ``backend-14``'s
clone and build folder, on the same build machine, as::

    make signoff NUM_CORES=13 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

The clone was brought to commit ``1cad3c8`` before the command. Since the
clone's commit ``0d73432`` only the timing ECO and documents had changed,
so make found every stage up to global routing current by its content
stamps and started at the detailed route, from run ``backend-14``'s global
route. Commit ``bd6372d``, which takes the slack and stage-slack rows out of
``signoff/pending``, was pulled in after the timing ECO had ended and before
the sign-off started (below). Neither commit touches an input of a stage
before the timing ECO.

Result: SIGNOFF PASS. The detailed route ended with run ``backend-13``'s
single router marker, the timing ECO's clock rounds took the last setup
and hold misses with one clock buffer swap each, and ``signoff run
--record`` passed every group that applies, slack included (setup
+0.9 ps at SS, hold +1.1 ps at FF).

Stage times
-----------

=====================================  ==========  =========  ===========
Stage                                  Ended at    Minutes    backend-13
=====================================  ==========  =========  ===========
Detailed routing                       12:21       247        143
Extraction of the detailed route       12:23       2          1
Timing ECO                             12:54       31         14
Fill, final database, GDS, views       13:08       14         10
``signoff run`` with ``--record``      13:50       42         27
Own checks                             14:16       26         17
=====================================  ==========  =========  ===========

The stages before the detailed route are those of run ``backend-14``
(``runs/backend-14.rst``), which gave run ``backend-13``'s figures to the
digit.

Detailed routing
----------------

The route took 4 h 7 min at 13 threads, with a peak of 47.8 GB, and
repeated run ``backend-13``'s counts: 36,467 violations after the first
iteration, 4,251, 2,254, 34, 5, 5, and then the single M2 spacing marker
from the 6th iteration to the 64th::

    [INFO DRT-0267] cpu time = 46:16:05, elapsed time = 04:06:34, memory = 42898.93 (MB), peak = 47847.88 (MB)
    flow: 1 routing violations

The first four iterations took 3 h 27 min (54.8, 83.8, 48.8 and 19.3 min).
The later ones alternate between tiles around the guides, about 11 s each,
and the stubborn tiles around the marker, 1.4 to 5.6 min each.

The timing ECO
--------------

The data-path rounds repeated run ``backend-13``'s figures, except that
the hold rounds, which now also try the capturing flop one step faster,
made 48 swaps where run ``backend-13`` made 37, with the same result of
one endpoint at -0.6 ps. The clock rounds then took both last misses on
their first trial each::

    flow: routed: setup -45.7 ps, 61 endpoints, -759.8 ps in all
    flow: routed: hold -3.5 ps, 20 endpoints, -35.1 ps in all
    flow: setup swaps: setup -1.0 ps, 1 endpoints, -1.0 ps in all
    flow: hold swaps: setup -1.0 ps, 1 endpoints, -1.0 ps in all
    flow: hold swaps: hold -0.6 ps, 1 endpoints, -0.6 ps in all
    flow: clock swap kept: clkbuf_1_1__f_u_dense.g_lane[4].u_lane.distance_clk_cluster6 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, deficits from -1.0 -1.0 -3.1 -2.6 0.0 to 0.0 0.0 -3.1 -2.6 0.0
    flow: clock round 1 for setup: 1 clock buffers swapped
    flow: clock swap kept: clkbuf_1_0__f_u_support.search_word_clk_cluster4 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, deficits from 0.0 0.0 -3.1 -2.6 0.0 to 0.0 0.0 -1.4 -0.9 0.0
    flow: clock round 1 for hold: 1 clock buffers swapped
    flow: clock swaps: setup 0.0 ps, 0 endpoints, 0.0 ps in all
    flow: clock swaps: hold 0.0 ps, 0 endpoints, 0.0 ps in all
    flow: 2 swaps for slew, 81 for setup, 48 for hold, 2 of clock buffers
    flow: 115 cells swapped to another threshold voltage, every wire kept

The five deficits are the total and worst of setup against 0, the total and
worst of hold against the 2 ps goal, and the count of pins over the slew
limit. For setup, the leaf buffer that clocks ``dm_s6_difference`` in dense
lane 4 went from LVT to RVT, which captures the failing read of
``ring_dense1`` later. For hold, the leaf buffer above
``sm_s1_search_word`` went from LVT to SLVT, which captures the failing
path from ``sm_s0_right_slot[4]`` earlier. Neither swap left a setup
endpoint under 0 or a hold endpoint under 1.1 ps, and neither raised the
hold deficit against the goal.
The stage's layout check found every cell, place, net and wire unchanged.
The clock rounds read both corners' extracted parasitics four times, once
before and once after each trial, and the whole stage took 31 minutes.

Since the stage's own reading left no endpoint under 0, commit ``bd6372d``
took the ``pumori_sde:slack`` and ``own_stage_slack`` rows out of
``signoff/pending`` before the sign-off started, so that neither could fail
as a row that covers nothing, as the electrical row did in run
``backend-13``.

Sign-off
--------

``signoff run signoff/pumori_sde.toml -j 12 --record`` on the filled ECO
layout ended in 42 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  bench        14 of 14 items passed, 111 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  crossings    5 of 5 items passed, 329 s
    PASS  mutants      2 of 2 items passed, 408 s
    PASS  lvs          7 of 7 items passed, 753 s
    PASS  electrical   13 of 13 items passed, 1118 s
    PASS  parasitics   3 of 3 items passed, 1124 s
    PASS  slack        36 of 36 items passed, 1131 s
    PASS  corners      11 of 11 items passed, 1133 s
    PASS  gatesim      20 of 20 items passed, 1205 s
    PASS  equiv        6 of 6 items passed, 1406 s
    PASS  macros       19 of 19 items passed, 1444 s
    PASS  power        4 of 4 items passed, 1589 s
    PASS  drc          3 of 3 items passed, 1806 s
    PASS  exceptions   3 of 3 items passed, 1887 s
    PASS  constrained  19 of 19 items passed, 1888 s
    PASS  clocks       16 of 16 items passed, 1888 s
    PASS  sdc          21 of 21 items passed, 1888 s
    PASS  ir           2 of 2 items passed, 2073 s
    PASS  rtl          7 of 7 items passed, 2200 s
    PASS  routing      6 of 6 items passed, 2518 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 128 s
    figures: ... power_mw=88.137 period_ns=0.941 setup_slack_ns=0.000855 hold_slack_ns=0.001063 timed_endpoints=99957 ...
    SIGNOFF PASS pumori_sde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The notes are those of run ``backend-13``: equivalence and the rtl group
compare with ``scan_en`` and ``test_mode`` at 0 and leave the scan outputs
uncompared, 1 of 71,289 rtl compare points rests on 20,000 random cycles,
power and IR drop take the SRAMs from their Liberty views, and the drc deck
ran on 139 of the die's 693 windows. ``runs/signoff.csv`` is this run's
record: 88.14 mW, 1.117 m of wire, 19,819.7 um2 of cells.

=====================================  ======================  ======================
Item                                   ``backend-13``          ``backend-15``
=====================================  ======================  ======================
Setup at SS, ``func``                  -1.0 ps, 1 endpoint     +0.9 ps
Hold at FF, both modes                 -0.6 ps, 1 endpoint     +1.1 ps
Pins over the slew limit (SS)          none                    none
Cells swapped by the ECO               102                     115, 2 of them clock
                                                               buffers
Detailed route's markers               1 (M2 spacing)          1 (M2 spacing)
Verdict                                SIGNOFF FAIL            SIGNOFF PASS
=====================================  ======================  ======================

Both margins are thin: 0.9 ps of setup and 1.1 ps of hold on this layout.
Flat timing at a top level can read hold inside a block a few ps worse than
the block alone, and the integration notes give no hold margin for that.

Own checks
----------

``make own``, the last step of ``make signoff``, ran every own check on the
final database and each check's failing input, and every one passed::

    scan_shift: PASS every chain shifts its pattern to scan_out after its length
    xcheck: PASS every control output is known for 200 cycles after reset
    fanout: PASS worst u_dense.dm_s5_index[0]$_DFF_P_CLONE1_ with 24 loads, limit 24
    stage_slack: dm_s6   arithmetic         0.9  u_dense.g_lane[4].u_lane.dm_s6_difference[26]$_DFF_P_
    stage_slack: PASS every stage positive, no arithmetic stage above 235.0 ps to spare
    vt_share: PASS SLVT is 11.84% of 126133 cells, limit 28%
    physical_figures: utilization 60.7% (cells and macros over the core; specification 53% at the floorplan)
    physical_figures: clk 22991 sinks, insertion delay mean 508.1 ps, max 612.3 ps, min 416.3 ps, skew 196.1 ps
    physical_figures: pclk 250 sinks, insertion delay mean 124.0 ps, max 128.2 ps, min 117.5 ps, skew 10.7 ps
    own: PASS

The stage with the least slack is ``dm_s6`` at 0.9 ps, the setup endpoint
of the slack group, and the arithmetic stage with the most is ``sm_s4`` at
72.0 ps. The command ended with make's status 0 at 14:16.

Not run
-------

The layout picture was not drawn again: ``runs/img/routed.png`` is run
``backend-13``'s, whose cells have the same outlines and wires.

The run was not a build from an empty folder in one invocation: the
stages to global routing ran in run ``backend-14``, whose detailed route
was stopped, and this invocation resumed from its global route.
