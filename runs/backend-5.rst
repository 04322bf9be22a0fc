First pass to GDS and the first whole sign-off run
==================================================

Run ``backend-5`` took the frozen RTL from global routing to GDS, the
hand-off views and the first whole ``signoff run`` with ``--record``. It ran
on a clone at commit ``943c3a0`` whose build folder held the databases of
run ``backend-4`` up to ``5_1_grt.odb``. Those stages were built there from a
clean checkout of ``a9e0e52``, and their inputs are the same in ``943c3a0``,
so the stage stamps matched and only detailed routing and the later stages
ran.

Resistance-aware global routing, second probe
---------------------------------------------

Run ``backend-4`` showed that ``global_route -resistance_aware`` starts
repair 200 ps nearer to the target, and that the stage with that option
stopped in its incremental route with GRT-0183. The planned change was to
route in full after each repair instead of incrementally. A run of that
stage from ``4_1_cts.odb`` at eight threads (not committed) showed the same
first route as the probe (-67.4 ps, TNS -6.93 ns, hold -2.7 ps), and then
stopped in the first pass of ``repair_design``::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    ---------------------------------------------------------------------
            0 |     +0.0% |       0 |       0 |             0 |    123904
    [ERROR GRT-0183] Net _013696_: heap underflow during 3D maze routing.

With global-routing parasitics the resizer routes the nets that it changes
through the same incremental maze route, so the fault is met inside every
repair, not only in the stage's own incremental rounds. The net is an
ordinary scan-chain and logic net (a flop's ``QN`` to the next flop's ``SI``
and a ``NOR2`` 79 um away) with no non-default rule. In this OpenROAD build
the resistance-aware route therefore serves only with repairs on placement
estimates, which do not see the detours that it removes. The stage was left
as committed, and this run routed the database of run ``backend-4``.

Detailed routing, first iteration only
--------------------------------------

``flow/route.tcl`` now ends the detailed route after iteration 0, so that
the pass reaches GDS and sign-off in one working session. The route ran at
twelve threads from 18:23 and repeated run ``backend-4`` figure for figure:
pin access and track assignment in 13 minutes, iteration 0 in 96 minutes
(17 h 37 min of CPU time), 42,733 violations, 1,034.6 mm of wire, 1.42
million vias, and a peak of 45.8 GB. No antenna violation was found (the
kit's LEFs carry no antenna rules). The stage wrote ``5_2_route.odb`` with
every net routed::

    [INFO DRT-0199]   Number of violations = 42733.
    [INFO DRT-0267] cpu time = 17:37:27, elapsed time = 01:35:53, memory = 42967.76 (MB), peak = 45818.82 (MB)
    flow: 42733 routing violations
    flow: wrote 5_2_route.odb

The end iteration was read from the router on the platform's small ``gcd``
example before the run: ``-droute_end_iter 1`` ran iterations 0 and 1
(63, then 9 violations), and ``-droute_end_iter 0`` ran iteration 0 alone.

``flow/drc_map.py`` reads the router's report, which lists 34,027 markers
against the router's count of 42,733; the difference was not traced.
By layer, M2 holds 18,147, M3 8,433 and M4 4,659; the largest kinds are
M2 end-of-line keep-out (7,704), M2 recheck (4,948), M3 recheck (3,427) and
M2 shorts (2,838). In 20 um bins of the core, north row first (x to the
east, y from 0 at the south edge)::

    y 180    0    0    0    0    0    0    2    8    0    0   53  187    0   12  103    9    0
    y 160    0    2  118    0    0    0  166    5    0    0  100  240    0   80  344  304   28
    y 140    0    5  252    0    0    0  261   24    0  225  575  484  255  311  255  197   25
    y 120    0    1  370    0    0    0  288   53    0  403  392  262   95  309  193  213   14
    y 100   11  160  318  304  265  282  377  372  394  361  235  178  194  262  167   72   12
    y  80   11   14   16  139  358  397  469  356  363  670  416  340  247   76   76    3    0
    y  60    5    0   10  210  429  322  377  353  658  732  625  384  233  121  196    5    0
    y  40    1    0  156  325  305  205  503  738  626   38   90  427  160   11  113    0    0
    y  20    0    0  145  226  340  620  749  962  590   11  136  455  171    0  112    4    0
    y   0    5   16  124  199  268  466  655  700  668 1124  903  356  243  201   82    0    0

The violations gather in the south half between x = 100 and 220 um: the
dense matcher's lanes west of the dense ring SRAM ``ring_dense0`` and the
row along the south edge, where the stream pins are. The worst bin, at x =
180 to 200 um along the south edge, holds 1,124. The bins between the two
dense ring SRAMs, the densest placement of the design (71 to 80% of the
bin's area in cells), hold 427 to 455. The west strip beside the APB and
clock pins is nearly empty of cells and of violations.

Fill, final database, GDS and views
-----------------------------------

``make views`` ran fill, the final database and its extraction, the
abstract, the SS and FF timing views each in a session of its own, and the
GDS in 20 minutes at eight threads. Fill placed 169,419 filler and decap
cells and left no empty site. The GDS holds 300,706 cell instances and
1,530,769 vias, each matched to the DEF, with the four fakeram masters as
black boxes, since the kit ships no layout for them. The picture of the
routed layout (``make flow-image``) is ``runs/img/routed.png``.

Own checks on the final database
--------------------------------

``make own DB=build/flow/6_final.odb`` read the final database and its
extracted parasitics:

===============================  ==========================================
Check                            Result
===============================  ==========================================
Scan shift, 16 chains            PASS
Four-state reset check           PASS, every control output known
Matcher register fanout          PASS, worst 24 loads
SLVT share                       PASS, 10.93% of 123,529 cells
Per-stage slack at SS            FAIL, seven stages negative (below)
Physical figures                 ``clk`` 22,988 sinks, insertion 383 to
                                 628 ps, spread 245.0 ps; ``pclk`` 131 to
                                 145 ps
===============================  ==========================================

The physical-figures script counted the 169,419 filler and decap cells as
logic and printed 97.2% utilization. It now sums them apart (commit
``686ea91``), and on the same database prints 60.2% of the core for cells
and macros (19,731.3 um2 of cells, 19,152.0 of macros, 23,905.2 of fill).

The per-stage slack table on the unfinished route:

=======  ==========  =========  =======  ==========  =========
Stage    Class       Slack ps   Stage    Class       Slack ps
=======  ==========  =========  =======  ==========  =========
dm_s0    other       6.2        dm_s8    other       315.5
dm_s1    other       213.5      dm_s9    arithmetic  -3.4
dm_s2    arithmetic  73.9       dm_s10   other       246.3
dm_s3    arithmetic  -2.6       sm_s0    other       -16.3
dm_s4    arithmetic  17.5       sm_s1    other       328.9
dm_s5    other       39.6       sm_s2    arithmetic  -22.7
dm_s6    arithmetic  -100.4     sm_s3    arithmetic  -0.7
dm_s7    arithmetic  -57.0      sm_s4    arithmetic  14.6
                                sm_s5    arithmetic  10.7
=======  ==========  =========  =======  ==========  =========

The worst, ``dm_s6``, starts at the read data of the dense ring SRAM
``ring_dense1``, behind which global routing detoured a net of run
``backend-4``; whether this path's net is detoured too was not read.

Sign-off run
------------

``signoff run signoff/pumori_sde.toml --record -j 8`` took 67 minutes and
wrote ``runs/signoff.csv``. Its verdict was ``SIGNOFF FAIL``: every item
that failed outright was a row of ``signoff/pending`` from before the
route that now passes (equivalence, structure, crossings, placement,
macros, grid, antenna, corners, parasitics, constraints, exceptions and
the record row). ``signoff/pending`` is renewed from this run, so that
those rows are gone and each miss below has its row. The run was not
repeated with the renewed list. Its last line::

    SIGNOFF FAIL pumori_sde (not signed off): 8 passed; failed: equiv, structure, crossings, placement, macros, grid, antenna, corners, parasitics, sdc, constrained, exceptions, record; open: gatesim, rtl, routing, power, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels

=============  ==============================================================
Group          Result in run ``backend-5``
=============  ==============================================================
lock, size,    PASS
design, bench,
coverage,
mutants,
faults
equiv          PASS: the final netlist equals the synthesized one
structure,     PASS
crossings,
placement,
macros, grid,
antenna,
corners,
parasitics,
sdc,
constrained,
exceptions
gatesim        10 of 20: the synthesized netlist passes; every run of the
               final netlist stopped on the bench's tie-low check of
               ``scan_out``
power, ir      not judged: no activity, since the workload run of the final
               netlist stopped on the same check
rtl            68 registers and 6 plane-store address inputs differ, 162
               undecided, 7,356 registers unmatched
routing        4 of 42: corner spacing, cut shorts and the other rules where
               the route is unfinished
drc            3 of 21 on 139 of 693 windows: 18 spacing, bend, width and
               corner rules on M2 to M7 and V1, V3 to V6
lvs            2,479 shorts between nets, supplies included
electrical     517 pins over the slew limit at SS, worst 2.07 ns; one output
               at 23.13 fF of 23.04
slack          setup at SS -100.4 ps (325 endpoints, 8.54 ns in all); hold
               -0.7 ps at TT, -5.5 ps at FF (87 endpoints)
clocks         port-register skew of ``clk`` 104 ps at SS (limit 47 ps);
               clock slew 268 ps at TT on 27 pins
=============  ==============================================================

Many of the deck's markers on M4 to V6 lie near x = 191.5 um (M4 bends
at 191.41, 68.57; V4 spacing at 191.51, 72.91; V3 width at 191.49, 12.43).
Why they line up there was not read.

The bench's ``scan_out`` check asked of the final netlist what the
specification asks of the RTL alone: in the stitched netlist each bit
shows its chain's last flip-flop. The check is out of the bench since
commit ``686ea91``, and the interface now says that ``scan_out`` is not
specified while ``scan_en`` is low. Before that commit, a hand run of the
gate-level model that the command built, with the corrected bench, passed
eight of the ten bench runs on the final netlist (from the first random
start; the two other random runs were not made), the workload at 445.0
Mpixel/s.

The ``rtl`` comparison matches registers of the RTL with those of the final
netlist. 142 registers of the RTL and 1,346 of the netlist (most of them
register copies of the cloning stage) have no partner, and 68 registers
differ, among them the dense walker's ``landing_place`` and
``reader_position``. Since the final netlist is proved equal to the
synthesized one, the question lies between the RTL and synthesis; the
cause is not yet found and stays open.

What the next pass changes
--------------------------

- The full detailed route: iterations past the first, with the whole
  machine for the router (it peaks at 45.8 GB), and then the ECO stage on
  the routed database.
- The crowded south half, from the violation map: more room for the dense
  matcher's lanes west of ``ring_dense0`` and along the stream pins, where
  the west strip of the core stands nearly empty; judged by global-route
  congestion and a short first iteration.
- The detours of critical nets at global routing without the
  resistance-aware mode, whose incremental route this OpenROAD build
  cannot run.
- The register correspondence of the ``rtl`` comparison.

Gate-level, power and IR rerun
------------------------------

``signoff run signoff/pumori_sde.toml --only gatesim,power,ir`` ran again
on the same databases at commit ``686ea91``, with the corrected bench:

- gatesim: every run passes on the synthesized and the final netlist, from
  three random starts and from all ones.
- power: 86.57 mW at SS on the workload run (macros 43.76, clock 13.02,
  leakage 3.19 mW), with 100% of 442,298 pins annotated.
- IR drop: 0.79% on VDD and 2.11% on VSS (13.3 mV), at most 3%, static,
  with the supplies ideal at the 15 M9 pin shapes of each net.

Its verdict was ``SIGNOFF FAIL`` only on the three pending rows that no
longer failed (``fail pending/*: nothing fails under the pending row
pumori_sde:gatesim: remove the row``, and the same for power and ir), which are now taken out of ``signoff/pending``.
``runs/signoff.csv`` comes from the whole run, before the correction, and
so holds no power figure.
