Cloning ahead of placement repair
=================================

Run ``place-3`` ran the placement stage of commit ``58e87c5`` at four threads
on the stitched database of run ``place-2`` (RTL of ``278182e``). The only
change from ``place-2`` is that the matcher registers with more than 24 loads
are cloned next to their loads before placement repair, by the same procedure
that the cloning stage runs after the clock gates are split.

Repair had driven the dense window's ``select_rotate`` and ``dm_s5_read``
registers through chains of up to twelve buffers in ``place-2``. With the
copies in place first, repair buffers short nets, and the worst path is no
longer a fanout path.

==============================  ===================  ===================
Figure                          ``place-2``          ``place-3``
==============================  ===================  ===================
Register copies before repair   none                 1,344 in two rounds
Placed cells                    117,807              116,732
Cell area (um2)                 17,893               18,256
Utilization                     56.2%                56.7%
Setup WNS at SS, ``func``       -231.5 ps            -35.0 ps
Setup TNS                       -111.9 ns            -2.12 ns
==============================  ===================  ===================

From the stage's log and ``3_3_place.rpt``::

    flow: 148 matcher registers drive more than 24 loads
    [INFO RSZ-0026] Removed 3332 buffers.
    flow: round 1: added 1340 register copies
    flow: round 2: added 4 register copies
    flow: 0 matcher registers drive more than 24 loads
    [WARNING RSZ-0062] Unable to repair all setup violations.
    setup WNS (ps)                      -35.0
    setup TNS (ps)                    -2115.8

The worst path now runs from one copy of the dense support engine's
``pair_reg`` to another copy of the same register. The gate that drives the
data inputs of all 28 copies reaches them through three repair buffers
(170 ps). It meets the trial target of -47 ps. The 3,332 buffers removed
before cloning are those that timing-driven global placement left on the
heavy nets.
