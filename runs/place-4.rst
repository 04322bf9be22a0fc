Placement of the frozen RTL
===========================

Run ``place-4`` built commit ``0287413`` from a clean checkout with
``make place`` at eight threads: synthesis, the Tcl stages through scan
stitching, and the placement stage with cloning ahead of repair. Its netlist
is the one from which the outline was fixed at RTL freeze.

The RTL changes of ``0287413`` answer the per-stage table of run
``backend-1``, where ``sm_s2``, ``dm_s6`` and ``dm_s2`` were negative after
the clock tree while the next stages kept time to spare:

- The dense lanes register the signed byte differences. The absolute value
  is finished in ``dm_s7`` as a ones' complement plus the count of negative
  bytes, which the adder tree takes as extra terms.
- The support lanes register sums of byte pairs and the negative flags, and
  ``sm_s3`` adds the rest of the tree.
- The prior registers the fraction of the plane value in carry-save form.
  Its carry selects between two precomputed integer sums in ``dm_s3``, so the
  plane SRAM's 240 ps access no longer feeds a carry chain in ``dm_s2``.

Per-stage slack at SS before layout (ideal clocks, no wires), from
``scripts/stage_slack.tcl`` on the netlist of the run, against run
``stage-slack-lanes`` at six lanes:

=========  ==  ===================  ===========
Stage          ``stage-slack-lanes``  ``place-4``
=========  ==  ===================  ===========
``dm_s2``  A   70.4                 162.9
``dm_s3``  A   200.1                130.5
``dm_s4``  A   258.0                232.3
``dm_s6``  A   34.4                 56.0
``dm_s7``  A   177.8                115.5
``dm_s9``  A   188.9                117.2
``sm_s2``  A   166.9                148.2
``sm_s3``  A   253.5                149.3
``sm_s4``  A   200.2                155.3
``sm_s5``  A   189.1                177.8
=========  ==  ===================  ===========

Every stage is positive and no arithmetic stage keeps more than 235 ps, so
the check passes before layout. The other stages hold register copies and
keep 188 ps or more.

==============================  ===================  ===================
Figure                          ``place-3``          ``place-4``
==============================  ===================  ===================
RTL                             ``278182e``          ``0287413``
Cells at synthesis              116,141              108,952
Register copies before repair   1,344                1,329
Placed cells                    116,732              109,317
Cell area (um2)                 18,256               17,648
Core (um)                       324.864 x 203.040    321.408 x 200.880
Utilization                     56.7%                57.0%
Setup WNS at SS, ``func``       -35.0 ps             -6.0 ps
Setup TNS                       -2.12 ns             -0.09 ns
==============================  ===================  ===================

From ``3_3_place.rpt``::

    placed cells                       109317
    utilization (%)                      57.0
    setup WNS (ps)                       -6.0
    setup TNS (ps)                      -85.7

The worst path runs from the check queue's ``head_column`` through the
extension slot decode into a copy of ``sm_s0_right_slot``, whose data input
is shared by the register's copies and reaches them through four repair
buffers. After repair every stage sits within 6 ps of zero, so the
per-stage check fails at placement on five stages by 0.9 to 6.0 ps. That
table is not a balance figure, since repair stops at zero slack wherever it
can. The matcher fanout check passes (worst 24 loads).

The early sign-off check and the floorplan check pass on the stitched
database of this run.
