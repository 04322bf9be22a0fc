Sizing the dense support prefetch
=================================

The dense fetch of commit ``7e17975`` misses the required rate on steep
cells whose four corner disparities are equal mod 4, and misses 16 cycles
an output beat on walls at disparities that are multiples of 4
(``test=dense_rate``, commit ``5e32406``). Every corner read of such a pixel
falls on one ring bank, and the four prefetch engines, one per candidate,
each waited on that bank in order while the other bank stood idle. The
prefetch held four pixels, and a pixel left its entry only at ``dm_s3``, so
it ran one or two pixels ahead of the plane read.

The mend gives each candidate one engine for each bank and lets the prefetch
run further ahead. Both cost area inside an outline that was fixed at RTL
freeze for 53% utilization, and the floorplan check allows 1%, so the
synthesized area may grow by at most about 590 um2 over run ``backend-16``'s
33,919.9 um2 (34,864.8 um2 at the floorplan, where 354.9 um2 more stand than
in the synthesized netlist). Each version below was synthesized with the
flow's own synthesis step (``make flow-synth`` on a copy of the RTL) and run
through ``test=dense_rate`` at six lanes.

Versions
--------

.. list-table::
   :header-rows: 1

   * - Prefetch
     - Area (um2)
     - Cells
     - At the floorplan
     - Worst band (cycles)
     - Steep frame (Mpixel/s)
     - Wall at 124 (cycles a beat)
   * - Four pixels, one engine and spare for each candidate (``7e17975``)
     - 33,919.9
     - 109,272
     - 53.1%
     - 20,341
     - 272.1
     - 16.723
   * - Eight pixels, an engine and a spare for each bank and candidate
     - 36,338.4
     - 129,515
     - 56.8%
     - 16,318
     - 345.3
     - 16.005
   * - Five pixels, an engine for each bank and candidate, one spare for each candidate, the bank chosen at each entry
     - 34,983.9
     - 119,375
     - 54.7%, computed
     - 17,897
     - 313.1
     - 16.029
   * - Five pixels, one fill bus and spare for each candidate
     - 34,652.2
     - 114,895
     - 54.2%, computed
     - 18,212
     - 309.0
     - 16.034
   * - Five pixels, one fill bus for each candidate, the spare keeps upper columns only (``e559c56``)
     - 34,327.7
     - 111,902
     - 53.7%
     - 18,399
     - 307.3
     - 16.042

The eight-pixel version came from run ``backend-17``'s first synthesis,
which stopped at the floorplan on the 56.8% that the floorplan check fails.
Its area went into the 4,096 column registers of eight entries and a 2:1
bank select in front of each of them. With five entries, one fill bus for
each candidate replaces the bank select. The spare of the earlier fetch
kept whichever column of a pair was not used, but only the upper column of a
pair read for its lower one serves the next pixel, so the last version
stores that one from either bank and drops the half select in front of the
spare. Both engines of a candidate then share the spare, and a row bit in
its tag keeps an engine still in the last row from serving the next.

Depth
-----

Probes on copies of the RTL with the prefetch depth changed, at six lanes:

=============================================  ===========  ===========  ============
Prefetch                                       Worst band   Steep frame  Wall at 124
=============================================  ===========  ===========  ============
One engine for each candidate, five pixels     18,993       297.1        16.130 (fails)
One engine for each candidate, six pixels      19,199       297.3        16.023
An engine for each bank, four pixels           20,787       267.1        16.727 (fails)
An engine for each bank, five pixels           17,598       316.3        16.029
An engine for each bank, six pixels            17,443       321.9        16.022
=============================================  ===========  ===========  ============

Engines for each bank alone do not help at four pixels, since about one
and a half entries are held by pixels between the plane read and ``dm_s3``.
Five pixels with engines for each bank is the smallest version that passes
with margin on both cases. In the fill-bus version, keeping the column of
the later engine in the spare where both engines of a candidate land in one
cycle took the worst band from 18,665 to 18,212 cycles, and without that and
with the engines of a bank in a fixed order by candidate instead of by the
age of their pixels it took 20,710.

Bank use
--------

A probe build of the bench with counters on the ring banks (not in the
repository, since the bench may not look inside the design) counted each
bank's cycles over the middle of the steep rows, columns 128 to 895 of
rows 5 to 34 of the first frame:

==========================================  ======  =======  =====  =====  =================
Prefetch                                    Window  Corners  Write  Idle   Cycles a pixel
==========================================  ======  =======  =====  =====  =================
Eight pixels, an engine and spare for each  1.984   0.90     0.25   0.13   3.26
Five pixels, fill bus, upper spare          1.984   1.21     0.26   0.24   3.70
==========================================  ======  =======  =====  =====  =================

Reads and idle cycles are a bank's, per pixel, the mean of the two banks.
With five pixels these rows reach the fetch's derived worst case on each
bank, 2 window reads, 1.2 corner reads and 0.25 pair writes a pixel, and
leave 6% of the bank cycles idle. The eight-pixel prefetch needs fewer
corner reads, most likely because more pixels wait on one pair at a time
there and one read serves them all; this was not counted. Where both engines of a candidate landed in one cycle
(0.2 times a pixel with five pixels), the later one's column was kept only
if it was an upper one.

At ten lanes (``make bench-lanes``) the last version gives the same figures
as at six, since the fetch, not the lanes, sets the rate.

Not run: the probes' RTL copies are not in the repository, and the probes
of depth were not synthesized. The bank counters come from the probe
alone.
