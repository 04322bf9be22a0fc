Timing ECO with a whole re-route, and the sign-off of run backend-10's layout
============================================================================

Run ``backend-11`` took the checkout and build folder of run ``backend-10``
on the same machine, pulled in commit ``8991b8d`` and then commit
``a870ceb`` (the timing ECO split into a repair stage and a route stage),
and ran ``make signoff FILL_SOURCE=5_3_eco NUM_CORES=13 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record``. The content stamps of every stage up to the
detailed route matched their inputs, so synthesis to the detailed route are
those of run ``backend-10`` and did not run again; the run began with the
ECO's repair stage.

Stage times
-----------

=====================================  ========
Stage                                  Minutes
=====================================  ========
ECO repair (extraction, repairs,       5
clock-leaf step, legalization)
ECO route: loading, unrouting and      about 4
global routing
ECO route, detailed                    124
Fill, final database, GDS, views       7
``signoff run`` with ``--record``      42
Own checks                             17
=====================================  ========

The ECO repair stage
--------------------

The repair stage read the detailed route, extracted it and repaired on the
extracted wires, as the third attempt of run ``backend-10`` did, with the
same result::

    worst slack max -61.2
    worst slack min -4.2
    final |     +0.0% |       9 |      56 |            44 |         0
    final |       1 |     154 |       20 |      0 |    39 |    +0.0% |  -20.199 |    -1831.0 |      -20.2 |      1 | u_core_reset.reset_meta$_DFF_P_/D
    final |       0 |     421 |            0 |    +0.1% |   5.005 |   0.000 | u_dense.ring_dense0.macro/wd_in[119]
    flow: 43 registers moved to a nearer sibling clock leaf
    flow: 134603 cells, 134051 before the repairs, 126137 left in place

The one endpoint left, ``u_core_reset.reset_meta``, is the first stage of
the core reset synchronizer behind ``rst_n``; see "The rst_n bound" below.

The ECO route stage
-------------------

The route stage read the repaired database in a fresh session, removed the
wires of all 128,667 routed nets and routed the design again: global routing
with the layers and adjustments of the global routing stage, which ended
without overflow (it wrote no congestion report), and a detailed route of
2 h 4 min at 13 threads with a peak of 47.8 GB, which ended with no
violation after eight iterations::

    [INFO DRT-0199]   Number of violations = 37558.
    [INFO DRT-0199]   Number of violations = 3943.
    [INFO DRT-0199]   Number of violations = 2074.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:19:31, elapsed time = 02:03:52, memory = 41066.59 (MB), peak = 47798.78 (MB)

Sign-off
--------

``signoff run signoff/pumori_sde.toml -j 12 --record`` on the filled ECO
layout ended in 42 minutes::

    OPEN  electrical   11 of 13 items passed, 980 s
            fail slew/func/SS: 13 pins over; worst u_support.sm_s1_verify_word[187]$_DFF_P_/D 0.389 ns (at most 0.32), _104605_/A2 0.3794 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 987 s
            fail setup/func/SS: -0.054854 ns (at least 0), u_dense.ring_dense1.macro/rd_out[219] to u_dense.g_lane[2].u_lane.dm_s6_difference[106]$_DFF_P_/D; 110 of 49860 endpoints miss, by 1.656 ns in all
            fail hold/func/FF: -0.003672 ns (at least 0), u_front.u_sup_left_pipe.pending_sample[58]$_DFF_P_/QN to u_front.u_sup_left_pipe.du_bottom[2]$_DFF_P_/D; 7 of 49858 endpoints miss, by 0.006966 ns in all
    FAIL  clocks       16 of 17 items passed, 1500 s
            fail pending/*: nothing fails under the pending row pumori_sde:clocks: remove the row
    PASS  routing      6 of 6 items passed, 2521 s
    SIGNOFF FAIL pumori_sde (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The groups lock, size, structure, bench, design, coverage, mutants, lvs,
grid, placement, gatesim, equiv, parasitics, corners, power, drc, rtl,
constrained, exceptions, sdc, macros, crossings, ir, routing, goals and
faults pass. The rtl group notes that 1 of 71,289 compare points
(``u_support.next_stop[10]``) rests on 20,000 random cycles and not on a
proof. ``runs/signoff.csv`` is this run's record: 88.11 mW, 1.124 m of
wire, 19,865.7 um2 of cells.

Against run ``backend-9``, the last sign-off before this one:

=====================================  ======================  ======================
Item                                   ``backend-9``           ``backend-11``
=====================================  ======================  ======================
Setup at SS, ``func``                  -53.8 ps, 218           -54.9 ps, 110
                                       endpoints, 3.54 ns      endpoints, 1.66 ns
Hold at FF                             -1.3 ps, 7 endpoints    -3.7 ps, 7 endpoints
Pins over the 320 ps slew limit (SS)   10, worst 336.9 ps      13, worst 389.0 ps
Clocks group                           open: port skew 83.7    every item passes
                                       ps at SS, clock-pin
                                       slew 113.9 ps at TT
=====================================  ======================  ======================

The clocks group passes for the first time: the port registers of ``clk``
are within the band at every corner and no clock pin is over the 60 ps
slew limit at TT. The group still reports FAIL, only because the pending
row that held it open was left in; the row is now removed.

The worst setup path is the one of run ``backend-9``: a read-data pin of
``ring_dense1`` (``rd_out[219]``, 58 fF over five loads) to a lane's
``dm_s6_difference``. Its first inverter takes 206 ps, most of it on the
SRAM pin's wire::

     5   58.2145    0.0324    0.2398    0.6826 ^ u_dense.ring_dense1.macro/rd_out[219] (fakeram7_64x256)
     3   17.9535    0.0794    0.2057    0.8883 v _117816_/Y (INVx2_ASAP7_75t_SL)
    ...
                                       -0.0549   slack (VIOLATED)

On the old wires the setup repair ended with one endpoint under 0,
``u_core_reset.reset_meta``, so this path had been repaired there. The whole
re-route changes the wires of the nets that the repairs did not
touch, and the path fell back to -54.9 ps. The same holds for the pins over
the slew limit: the 13 pins are on data nets (``sm_s1_verify_word``,
``search_odd``, ``first_right``) and one scan-data input, none on the scan
enable chains of run ``backend-9``, and ``repair_design`` left no slew miss
on the old wires. A whole re-route therefore keeps the repairs' cells but
not their timing gain; an incremental route that keeps the other nets'
wires would.

The rst_n bound
---------------

The sign-off's worst path in the ``path delay`` group is ``rst_n`` to
``u_core_reset.reset_meta``, -20.2 ps at SS. The port takes its 400 ps
budget against the reference pin that ``at_mean_arrival`` picks, so the
port's arrival is that pin's clock arrival (505.3 ps) plus 400 ps, while
``set_max_delay 941 -ignore_clock_latency`` counts the required time from
0. The wire and two cells from the pin to the flop take 31 ps::

                    0.0150    0.0005    0.5053 ^ u_front.u_dense_left_pipe.vertical_sum[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.4000    0.9053 v input external delay
    ...
                    0.0064    0.0001    0.9360 ^ u_core_reset.reset_meta$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              0.9410    0.9410   max_delay
                                       -0.0202   slack (VIOLATED)

So the bound, meant as one period from the port, leaves 941 ps less the
mean clock arrival and the budget. The miss is the constraint's, not the
layout's. The same holds for ``apb_presetn``, whose bound of 10 ns leaves
ample room.

Commit ``181d1ae`` adds the mean clock arrival and the budget to each reset
port's bound, in both modes. Run ``sdc-reset`` ran ``signoff run
signoff/pumori_sde.toml --only sdc,constrained,exceptions,slack,clocks -j
3`` in a clone of that commit, on this run's layout (29 minutes). The
sdc, constrained, exceptions and clocks groups pass; the bounds read as
1.815 ns for ``rst_n`` and 10.518 ns for ``apb_presetn`` at SS, and setup at
SS misses on 109 endpoints by 1.636 ns in all, ``rst_n`` no longer among
them. The constraints are an input of every back-end stage, so the next
``make signoff`` builds the back end again with them; this run's layout was
built with the old bound.

Own checks
----------

``make own`` ran every own check on the final database and each check's
failing input. Every check and every failing input passed except the
per-stage slack table, which fails with six stages negative at SS::

    scan_shift: PASS every chain shifts its pattern to scan_out after its length
    xcheck: PASS every control output is known for 200 cycles after reset
    fanout: PASS worst u_dense.dm_s5_index[0]$_DFF_P_CLONE1_ with 24 loads, limit 24
    stage_slack: VIOLATION dm_s4 is negative at -1.6 ps
    stage_slack: VIOLATION dm_s6 is negative at -54.9 ps
    stage_slack: VIOLATION dm_s7 is negative at -10.0 ps
    stage_slack: VIOLATION dm_s9 is negative at -3.5 ps
    stage_slack: VIOLATION sm_s0 is negative at -4.9 ps
    stage_slack: VIOLATION sm_s2 is negative at -10.0 ps
    stage_slack: FAIL 6 stages out of balance
    vt_share: PASS SLVT is 11.99% of 126845 cells, limit 28%
    physical_figures: utilization 60.8% (cells and macros over the core; specification 53% at the floorplan)
    physical_figures: clk 22991 sinks, insertion delay mean 505.6 ps, max 609.7 ps, min 414.1 ps, skew 195.6 ps
    physical_figures: pclk 250 sinks, insertion delay mean 126.3 ps, max 131.8 ps, min 119.4 ps, skew 12.4 ps
    vt_share: FAIL SLVT is 33.00% of 126845 cells, above 28%
    own-vt-fails: PASS the check failed on the bad input
    own: FAIL own-stage-slack

No stage has more than 235 ps to spare among the arithmetic stages (the
most is ``sm_s5`` at 80.7 ps). The SLVT check's failing input, which makes
a third of the cells SLVT, failed the check on this design's database: here
and, before this run, on the detailed route of run ``backend-10`` with
``make -f scripts/own.mk own-vt-fails DB=build/flow/5_2_route.odb``
(33.00% of 126,293 cells).

The layout picture ``runs/img/routed.png`` is ``make flow-image
FILL_SOURCE=5_3_eco`` on this run's GDS.

Not run
-------

Synthesis to the detailed route did not run again in this run; their
figures are those of run ``backend-10``. No incremental detailed route of
this design was tried. A probe on the routed ORFS ``gcd`` block for ASAP7
(not committed) buffered two nets and moved one register to another clock
leaf before opening the incremental global route, destroyed the changed
nets' wires, and routed in detail, once with a pin of each changed net
reconnected and once without: both ended with no violation and no
connectivity error, so the break of run ``backend-10`` does not show at
that size.
