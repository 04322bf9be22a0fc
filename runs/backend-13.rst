The whole sign-off from an empty build folder, and a timing ECO that swaps flops and repairs slew
=================================================================================================

Run ``backend-13`` is ``make signoff`` in a fresh clone of the repository
with an empty build folder: synthesis, every Tcl stage to the routed and
filled GDS, the hand-off views, ``signoff run signoff/pumori_sde.toml
--record`` and the own checks. It ran as::

    make signoff NUM_CORES=13 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

The command ran twice on the same build folder:

1. At commit ``62e26ac`` it built every stage from synthesis to the clock
   tree from nothing, and was stopped after 95 minutes in global routing
   (below). Commit ``7c863b7``, the ECO's new rounds, had been pulled into
   the clone by then; it changes only the ECO stage, which had not started.
2. At commit ``8c9e589`` the same command found synthesis to detailed
   placement up to date by their content stamps, and ran again from the
   cloning stage, whose input ``flow/backend.tcl`` had changed back, to the
   end.

No stage was skipped by hand, and no database came from another run.

Stage times
-----------

=====================================  ========  ===========
Stage                                  Minutes   Invocation
=====================================  ========  ===========
Synthesis                              3         1
Floorplan to scan replacement          3         1
Global placement                       20        1
Scan stitching                         0.3       1
Detailed placement and its repair      19        1
Cloning                                1         1, 2
Clock tree and its repair              11        1, 2
Global routing and its repair          95, 44    1 (stopped), 2
Detailed routing                       143       2
Extraction of the detailed route       1         2
Timing ECO                             14        2
Fill, final database, GDS, views       10        2
``signoff run`` with ``--record``      27        2
Own checks                             17        2
=====================================  ========  ===========

Placement and the clock tree
----------------------------

Built from synthesis with the reset bounds of commit ``181d1ae``, placement
ended at -14.9 ps (TNS -0.15 ns), and the clock tree stage at -39.3 ps with
hold at -0.4 ps on placement estimates, as in run ``backend-12``::

    flow: 109407 cells of 15138 um2, macros 19152 um2
    flow: core 321.408 x 200.880 um, utilization 0.531
    flow: 21894 flops replaced by scan flops
    worst slack max -14.9                           (detailed placement)
    flow: split 111 clock gates into 1134
    flow: round 1: added 4 register copies
    flow: moved 33 leaf clock buffers to the centre of their registers
    flow: 40 registers moved to a nearer sibling clock leaf
    flow: port registers: 73 delay buffers, 16 clock pins moved up, worst offset 19.4 ps at SS
    worst slack max -39.3                           (clock tree, after repair)

A hold margin of 12 ps at global routing
----------------------------------------

Commit ``62e26ac`` raised the hold margin of the repair at global routing
from 5 to 12 ps, since the routed hold of run ``backend-12`` came out
8.5 ps below the global-route estimate. The setup repair ended as in run
``backend-12`` after 31 minutes; the hold repair then ran for over an hour.
A stack sample at 63 minutes showed it inside the resizer's hold repair,
routing the nets of each new delay buffer again on the global grid
(``RepairHold::makeHoldDelay`` to ``GlobalRouter::updateDirtyRoutes``); the
log gave no count, since the repair prints only at its end. At 5 ps the
whole hold repair had taken about two minutes in run ``backend-12``. The
run was stopped, and commit ``8c9e589`` put the margin back to 5 ps, with
the ECO's hold rounds (below) as the answer to the routed hold.

The ECO's new rounds
--------------------

Commit ``7c863b7`` widened the ECO's threshold-voltage swaps:

- A path's launching flop and, for setup, its capturing flop may be
  swapped too. A swap is judged on every pin of the cell, so that a flop
  answers for the paths that it launches and those that it captures.
  Clock gates are never swapped.
- Slew rounds come first: the cell that drives a net over the slew limit
  moves one step faster, if the net's worst slew falls and the cell keeps
  its hold slack. The timing rounds reject any swap that adds a pin over
  the limit.
- The rounds run up to 20 times and stop at the first that makes no swap.

A probe of the new stage on run ``backend-12``'s detailed route, at two
threads, before the run::

    flow: routed: setup -45.7 ps, 61 endpoints, -759.8 ps in all
    flow: routed: hold -3.5 ps, 20 endpoints, -35.1 ps in all
    flow: slew round 1: 2 cells made faster
    flow: slew round 2: 0 cells made faster
    flow: setup round 1: 74 cells made faster
    ...
    flow: setup round 7: 0 cells made faster
    flow: setup swaps: setup -1.0 ps, 1 endpoints, -1.0 ps in all
    flow: hold round 1: 35 cells made slower
    flow: hold round 2: 2 cells made slower
    flow: hold round 3: 0 cells made slower
    flow: hold swaps: setup -1.0 ps, 1 endpoints, -1.0 ps in all
    flow: hold swaps: hold -0.6 ps, 1 endpoints, -0.6 ps in all
    flow: 2 swaps for slew, 81 for setup, 37 for hold
    flow: 102 cells swapped to another threshold voltage, every wire kept

The six pins over the slew limit sat on two nets, driven by an RVT AO21 and
an LVT scan flop; one step faster took them to 294.2 and 290.2 ps. The last
setup miss is a read of ``ring_dense1`` into a lane's ``dm_s6_difference``,
whose logic cells are all SLVT already: the capturing flop one step faster
took it from -3.8 to -1.0 ps. The worst hold miss, a scan-data path from one
extension slot's flop to the next with no cell between, went from -3.2 to
+3.9 ps with the launching flop one step slower.

Global and detailed routing
---------------------------

With the hold margin back at 5 ps, global routing and its repair gave the
figures of run ``backend-12`` to the digit: -7.7 ps (TNS -9.8 ps) on 3
endpoints, hold +5.0 ps with 994 hold buffers, and no overflow::

    final |       3 |    1705 |      176 |      9 |   193 |    +0.1% |   -7.238 |    -1931.7 |       -8.9 |      3 | u_dense.u_argmin.dm_s7_cost\[11\]$_DFF_P_/D
    final |       0 |     994 |            0 |    +0.2% |   5.002 |   0.000 | u_dense.u_left_inlet.g_entry[3].entry_reg[17]$_DFF_P_/SI
    worst slack max -7.7
    tns max -9.8
    worst slack min 5.0

The detailed route took 2 h 23 min at 13 threads (2 h 1 min in run
``backend-12``, with the first two iterations 10 minutes slower here) with
a peak of 47.7 GB, and fell from 36,467 violations to the same single M2
spacing marker between the VDD rail and
``u_dense.u_window.g_slot[1].slot_clk_cluster8``, kept to the end of 64
iterations.

The timing ECO
--------------

On this route the ECO gave the probe's figures::

    flow: routed: setup -45.7 ps, 61 endpoints, -759.8 ps in all
    flow: routed: hold -3.5 ps, 20 endpoints, -35.1 ps in all
    flow: slew round 1: 2 cells made faster
    flow: slew round 2: 0 cells made faster
    flow: slew swaps: setup -45.7 ps, 61 endpoints, -759.8 ps in all
    flow: slew swaps: hold -3.5 ps, 20 endpoints, -35.1 ps in all
    flow: setup round 1: 74 cells made faster
    flow: setup round 2: 3 cells made faster
    flow: setup round 3: 1 cells made faster
    flow: setup round 4: 1 cells made faster
    flow: setup round 5: 1 cells made faster
    flow: setup round 6: 1 cells made faster
    flow: setup round 7: 0 cells made faster
    flow: setup swaps: setup -1.0 ps, 1 endpoints, -1.0 ps in all
    flow: setup swaps: hold -3.5 ps, 20 endpoints, -35.1 ps in all
    flow: hold round 1: 35 cells made slower
    flow: hold round 2: 2 cells made slower
    flow: hold round 3: 0 cells made slower
    flow: hold swaps: setup -1.0 ps, 1 endpoints, -1.0 ps in all
    flow: hold swaps: hold -0.6 ps, 1 endpoints, -0.6 ps in all
    flow: 2 swaps for slew, 81 for setup, 37 for hold
    flow: 102 cells swapped to another threshold voltage, every wire kept

The stage's layout check found every cell, place, net and wire unchanged,
and each swapped cell in its own family. A cell can take more than one
swap, so 120 swaps changed 102 cells. The last setup miss is the read of
``ring_dense1`` into ``g_lane[4]``'s ``dm_s6_difference[142]``, whose logic
cells are all SLVT; what is left of hold is one endpoint.

Sign-off
--------

``signoff run signoff/pumori_sde.toml -j 12 --record`` on the filled ECO
layout ended in 27 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  bench        14 of 14 items passed, 98 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  crossings    5 of 5 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 492 s
    FAIL  electrical   13 of 14 items passed, 570 s
            fail pending/*: nothing fails under the pending row pumori_sde:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 572 s
    OPEN  slack        33 of 36 items passed, 576 s
            fail setup/func/SS: -0.000989 ns (at least 0), u_dense.ring_dense1.macro/rd_out[120] to u_dense.g_lane[4].u_lane.dm_s6_difference[142]$_DFF_P_/D; 1 of 49860 endpoints miss, by 0.000989 ns in all
            fail hold/func/FF: -0.000564 ns (at least 0), u_support.sm_s0_right_slot[4]$_SDFF_PP0_/QN to u_support.sm_s1_search_word[239]$_DFF_P_/D; 1 of 49858 endpoints miss, by 0.000564 ns in all
            fail hold/shift/FF: -0.000564 ns (at least 0), u_support.sm_s0_right_slot[4]$_SDFF_PP0_/QN to u_support.sm_s1_search_word[239]$_DFF_P_/D; 1 of 49853 endpoints miss, by 0.000564 ns in all
    PASS  corners      11 of 11 items passed, 576 s
    PASS  gatesim      20 of 20 items passed, 678 s
    PASS  macros       19 of 19 items passed, 758 s
    PASS  equiv        6 of 6 items passed, 785 s
    PASS  power        4 of 4 items passed, 1027 s
    PASS  drc          3 of 3 items passed, 1174 s
    PASS  exceptions   3 of 3 items passed, 1240 s
    PASS  clocks       16 of 16 items passed, 1240 s
    PASS  constrained  19 of 19 items passed, 1240 s
    PASS  sdc          21 of 21 items passed, 1240 s
    PASS  ir           2 of 2 items passed, 1332 s
    PASS  rtl          7 of 7 items passed, 1348 s
    PASS  routing      6 of 6 items passed, 1655 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 95 s
    SIGNOFF FAIL pumori_sde (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

Every slew, capacitance and fanout item of the electrical group passed: the
ECO's slew rounds took the six pins of run ``backend-12`` under the limit.
The group failed only because the pending row ``pumori_sde:electrical``,
written for those pins, now covered nothing, and sign-off asks for such a
row to be removed; it is removed from ``signoff/pending``. Slack is open on
one setup endpoint at SS (-1.0 ps, a read of ``ring_dense1``) and one hold
endpoint at FF in both modes (-0.6 ps, ``sm_s0_right_slot[4]`` to
``sm_s1_search_word[239]``). ``runs/signoff.csv`` is this run's record:
88.14 mW, 1.117 m of wire, 19,819.7 um2 of cells.

=====================================  ======================  ======================
Item                                   ``backend-12``          ``backend-13``
=====================================  ======================  ======================
Setup at SS, ``func``                  -3.8 ps, 1 endpoint     -1.0 ps, 1 endpoint
Hold at FF                             -3.2 ps, 15 endpoints   -0.6 ps, 1 endpoint
Pins over the 320 ps slew limit (SS)   6, worst 358.5 ps       none
Cells swapped by the ECO               58                      102
Detailed route's markers               1 (M2 spacing)          1 (M2 spacing)
Verdict                                SIGNOFF OPEN            SIGNOFF FAIL (stale
                                                               electrical pending row)
=====================================  ======================  ======================

Own checks
----------

``make own``, the last step of ``make signoff``, ran every own check on the
final database and each check's failing input. Every check and every
failing input passed except the per-stage slack table, which fails on the
one setup endpoint::

    scan_shift: PASS every chain shifts its pattern to scan_out after its length
    xcheck: PASS every control output is known for 200 cycles after reset
    fanout: PASS worst u_dense.dm_s5_index[0]$_DFF_P_CLONE1_ with 24 loads, limit 24
    stage_slack: VIOLATION dm_s6 is negative at -1.0 ps
    stage_slack: FAIL 1 stages out of balance
    vt_share: PASS SLVT is 11.84% of 126133 cells, limit 28%
    physical_figures: utilization 60.7% (cells and macros over the core; specification 53% at the floorplan)
    physical_figures: clk 22991 sinks, insertion delay mean 508.1 ps, max 612.3 ps, min 416.3 ps, skew 196.1 ps
    physical_figures: pclk 250 sinks, insertion delay mean 124.0 ps, max 128.2 ps, min 117.5 ps, skew 10.7 ps
    own-scan-fails: PASS the check failed on the bad input
    own-scan-fails: PASS the check failed on the bad input
    own-xcheck-fails: PASS the check failed on the bad input
    own-fanout-fails: PASS the check failed on the bad input
    own-stage-slack-fails: PASS the check failed on the bad input
    own-vt-fails: PASS the check failed on the bad input
    own-physical-fails: PASS the check failed on the bad input
    own: FAIL own-stage-slack

The command ended with make's status 2, from the sign-off verdict and the
per-stage slack table. The other stages are positive, from ``dm_s7`` at
7.4 ps up, and no arithmetic stage has more than 235 ps to spare (the most
is ``sm_s4`` at 72.0 ps).

Layout picture
--------------

``flow/routed_image.py`` (the script behind ``make flow-image``) drew
``runs/img/routed.png`` from this run's GDS after the views were written.

Not run
-------

No sign-off has run since the electrical group's pending row was removed.
An ECO that sizes or buffers on the routed nets, which the last setup and
hold misses need, has not been written.
