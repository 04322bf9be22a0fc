Second back-end pass
====================

Run ``backend-2`` is ``make signoff`` in a checkout of commit ``f56f577``
whose build folder started from the placed database of run ``place-2`` (RTL
of ``278182e``, the RTL before the freeze). Every stage input up to
placement had the same content as in ``place-2``, so the flow went on from
the cloning stage. Cloning ran at six threads and the later stages at
twelve. Detailed routing first stopped at once on DRT-0509 (the layer
options that this OpenROAD no longer takes); commit ``12d4ba0`` fixed the
stage and the run went on from global routing.

The run tests the back-end stages of the first pass with their fixes: the
cloning rounds, the clock gates split into clusters, the trunk and the hold
repair at global routing, now with supplies connected after the last
incremental route.

==============================  ===================  ===================
Figure                          ``backend-1``        ``backend-2``
==============================  ===================  ===================
Register copies                 1,430 in one round   1,348 in two rounds
Clock gates after the split     1,132                1,128
Setup WNS after the tree        -65.5 ps             -42.2 ps
Setup TNS after the tree        -7.80 ns             -5.01 ns
Hold buffers at the tree        5,764                5,795
Hold after the tree             +4.8 ps              +4.6 ps
Setup WNS at global routing     -241.1 ps            -291.2 ps
  after setup repair            -89.8 ps             -64.6 ps
  after hold repair and the     -174.5 ps            -146.0 ps
  last incremental route
Hold buffers at global routing  944                  689
Hold at global routing          -1.4 ps              +3.3 ps
Overflow, last route            congestion           none
Detailed-route violations       not run              18,316 at 60% of the
                                                     first iteration
Stage reached                   global routing       detailed routing, 60% of
                                                     its first iteration
==============================  ===================  ===================

From the stages' output::

    flow: split 111 clock gates into 1128
    flow: round 1: added 1344 register copies
    flow: round 2: added 4 register copies
    flow: 0 matcher registers drive more than 24 loads
    [INFO RSZ-0032] Inserted 5795 hold buffers.
    worst slack max -42.2
    tns max -5013.6
    worst slack min 4.6
    ...
    worst slack max -291.2
    final |      37 |    2560 |      459 |      2 |   420 |    +0.1% |  -64.556 | ...
    [INFO RSZ-0032] Inserted 689 hold buffers.
    worst slack max -146.0
    tns max -23342.6
    worst slack min 3.3

Global-route parasitics cost 250 ps against the placement estimates after
the tree, and setup repair, limited to a tenth of the failing endpoints, won
back 227 ps of it. Hold repair and the last incremental route then cost
81 ps. The last route now ends without overflow, so the stage saves its
database.

The worst path at global routing leaves ``ring_dense1`` and ends in lane 3's
``dm_s6_distance``. The SRAM's ``rd_out[95]`` drives 46 fF of wire to five
window gates without a buffer, which adds about 200 ps before the first
gate, and an ``AOI211x1`` further on drives 12.5 fF with a 200 ps slew.
Neither breaks a slew, capacitance or wire-length limit, so design repair
leaves them, and setup repair reaches only a tenth of the endpoints. From
the stage's database with global-route parasitics::

    0.0  494.2   clock network delay (propagated)
    5   46.2   27.1  239.8  734.0 v u_dense.ring_dense1.macro/rd_out[95] (fakeram7_64x256)
    2    1.4   19.1  241.3  975.3 v _158033_/Y (OA21x2_ASAP7_75t_SL)
    1   12.5  200.3   82.8 1133.2 ^ _173302_/Y (AOI211x1_ASAP7_75t_SL)
    ...
                            -146.0   slack (VIOLATED)

The next pass should buffer the dense ring outputs at their pins and repair
every failing endpoint at global routing.

Per-stage slack after the tree (placement estimates, propagated clocks), on
the RTL before the freeze:

=========  ==========  =========
Stage      Class       Slack ps
=========  ==========  =========
``dm_s0``  other       43.0
``dm_s1``  other       255.4
``dm_s2``  arithmetic  21.5
``dm_s3``  arithmetic  4.9
``dm_s4``  arithmetic  7.7
``dm_s5``  other       17.5
``dm_s6``  arithmetic  -36.9
``dm_s7``  arithmetic  -27.3
``dm_s8``  other       434.4
``dm_s9``  arithmetic  -6.0
``dm_s10`` other       249.6
``sm_s0``  other       -24.2
``sm_s1``  other       322.4
``sm_s2``  arithmetic  -23.3
``sm_s3``  arithmetic  109.4
``sm_s4``  arithmetic  -29.9
``sm_s5``  arithmetic  -27.8
=========  ==========  =========

Repair brings most stages to within a few tens of picoseconds of zero, so
the table after the tree shows which stages have no logic margin left
(``dm_s6``, ``dm_s7``, ``sm_s2``) rather than a balance. The frozen RTL
moves work out of ``dm_s6`` and ``sm_s2`` (run ``place-4``).

Detailed routing at twelve threads took 10.5 minutes for pin access and
then 35.5 minutes for 60% of its first iteration, with 18,316 violations
counted by then. Its memory grew to 38.5 GB of the machine's 47 GB, so the
run was stopped there to leave room for the other jobs. Fill, GDS, the views
and the sign-off run were not reached. From the stage's output::

    [INFO DRT-0267] cpu time = 02:03:21, elapsed time = 00:10:33, memory = 3043.63 (MB), peak = 3192.81 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        elapsed time = 00:06:19, memory = 30311.40 (MB).
        Completing 60% with 18316 violations.
        elapsed time = 00:35:30, memory = 38451.26 (MB).

At that rate the first iteration alone takes about an hour. The next pass
should route at fewer threads, so that memory stays within the machine,
and start detailed routing only once global routing is near timing.

An experiment on the global-routing database of this run buffered every net
longer than 60 um (``repair_design -max_wire_length 60`` inside an
incremental route). It inserted 4,569 buffers in 3,108 nets and took the
WNS from -146.0 to -114.8 ps, while the TNS grew from -23.3 to -31.0 ns. A
setup repair of every failing endpoint after it had not ended when the
experiment was stopped, so the idea is not judged yet::

    [INFO RSZ-0037] Found 3108 long wires.
    [INFO RSZ-0038] Inserted 4569 buffers in 3108 nets.
    worst slack max -114.8
    tns max -31024.7

