Clock tree of the frozen RTL
============================

Run ``backend-3`` took the placed database of run ``place-4`` (frozen RTL,
commit ``0287413``) through the cloning stage, the clock tree and global
routing with that commit's back-end stages at three threads
(``make build/flow/5_1_grt.odb`` in the same checkout). It measures what the
RTL changes and the cloning ahead of repair give after the tree, against run
``backend-2`` on the RTL before the freeze.

==============================  ===================  ===================
Figure                          ``backend-2``        ``backend-3``
==============================  ===================  ===================
RTL                             ``278182e``          ``0287413``
Copies added by the cloning     1,348                5 (1,329 already
stage                                                made before repair)
Clock gates after the split     1,128                1,134
Setup WNS after the tree        -42.2 ps             -49.9 ps
Setup TNS after the tree        -5.01 ns             -2.09 ns
Hold buffers at the tree        5,795                6,589
Hold after the tree             +4.6 ps              +4.6 ps
``clk`` insertion at registers  not measured         270 to 442 ps
                                                     (172 ps spread)
SLVT share                      not measured         10.0% of 121,492
Matcher fanout                  not measured         PASS, worst 24
Setup WNS at global routing     -291.2 ps            -267.7 ps
  after design repair           not reported         -160.5 ps
  after setup repair            -64.6 ps             -70.6 ps
  after hold repair and the     -146.0 ps            -73.9 ps
  last incremental route
Setup TNS at global routing     -23.3 ns             -7.23 ns
Hold buffers at global routing  689                  8
Hold at global routing          +3.3 ps              +2.1 ps
Overflow                        none                 none
Cells at global routing         129,514              123,525
==============================  ===================  ===================

Per-stage slack after the tree (placement estimates, propagated clocks):

=========  ==========  ===============  ===============
Stage      Class       ``backend-2``    ``backend-3``
=========  ==========  ===============  ===============
``dm_s0``  other       43.0             95.2
``dm_s1``  other       255.4            236.9
``dm_s2``  arithmetic  21.5             76.1
``dm_s3``  arithmetic  4.9              10.2
``dm_s4``  arithmetic  7.7              25.5
``dm_s5``  other       17.5             85.2
``dm_s6``  arithmetic  -36.9            19.5
``dm_s7``  arithmetic  -27.3            -33.2
``dm_s8``  other       434.4            302.0
``dm_s9``  arithmetic  -6.0             6.3
``dm_s10`` other       249.6            205.2
``sm_s0``  other       -24.2            -8.9
``sm_s1``  other       322.4            325.4
``sm_s2``  arithmetic  -23.3            -11.6
``sm_s3``  arithmetic  109.4            4.3
``sm_s4``  arithmetic  -29.9            -14.8
``sm_s5``  arithmetic  -27.8            -15.8
=========  ==========  ===============  ===============

The lane distance stage ``dm_s6`` gained 56 ps and the plane evaluation
``dm_s2`` 55 ps, as intended, and the support stages lost half their
deficit. ``dm_s7``, which now also folds the byte distances, lost 6 ps and
is the worst stage. No arithmetic stage keeps more than a quarter period.
The spread of clock arrivals grew to 172 ps, which the tree's clustering of
gated registers decides.

From the stages' output and the own checks::

    flow: split 111 clock gates into 1134
    flow: 4 matcher registers drive more than 24 loads
    flow: round 1: added 5 register copies
    [INFO RSZ-0032] Inserted 6589 hold buffers.
    worst slack max -49.9
    tns max -2086.9
    worst slack min 4.6
    fanout: PASS worst u_dense.dm_s5_index[0]$_DFF_P__clone1 with 24 loads, limit 24
    vt_share: PASS SLVT is 10.01% of 121492 cells, limit 28%
    physical_figures: clk 22988 sinks, insertion delay mean 367.7 ps, max 442.3 ps, min 270.2 ps, skew 172.1 ps
    stage_slack: FAIL 5 stages out of balance

Global routing ended without overflow in every route, and no congestion
report was written. Hold repair at global routing needed 8 buffers where
run ``backend-2`` needed 689, so the last incremental route cost 3 ps
instead of 81 ps. The worst endpoints at global routing are the argmin's
``dm_s7_cost`` and the lane distances behind the dense ring SRAMs::

    0* | ... | -160.478 | ... | u_dense.g_lane\[1\].u_lane.dm_s6_difference\[123\]$_D...
    final | 8 | 1469 | 38 | 1 | 18 | +0.0% | -70.570 | ... | u_dense.u_argmin.dm_s7_cost\[37\]
    [INFO RSZ-0032] Inserted 8 hold buffers.
    worst slack max -73.9
    tns max -7227.3
    worst slack min 2.1

Detailed routing was not started in this run: at twelve threads it needed
38.5 GB within its first iteration in run ``backend-2``, and the run is
left at global routing with -73.9 ps, short of the near-closed timing at
which detailed routing is worth its hours.

A probe of detailed routing on this database at eight threads (the stage of
commit ``12d4ba0``, run by hand) reached 20% of its first iteration in 9.4
minutes with 28.3 GB of memory, against 30.3 GB at the same point at twelve
threads in run ``backend-2``. Memory therefore does not fall much with the
thread count. The probe was stopped unfinished::

        elapsed time = 00:03:18, memory = 14772.27 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:09:24, memory = 28280.21 (MB).

