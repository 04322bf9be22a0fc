Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none), and the
test or run that covers it. A row whose test has not landed says so.
"Passing" refers to the bench check of the commit and run that the README
names for the bench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - More than two right-to-left checks fall due in one support step. A
       textured box at d = 63 on a wall at d = 20 puts three or four checks in
       one step, and a corridor wall 2.55 a step on average. With a fixed step
       the extra checks read evicted columns and valid points are lost.
     - High
     - Steps are variable. Each check has one or two steps whose ring and
       extension cover it, runs earliest deadline first, and the pipes hold
       until every check at its last chance has run.
     - Bench run ``test=scenes`` (box on a wall, corridor wall), every beat
       against the model, and the support matcher's assertions that no search
       reads outside the ring and extension and no check misses its window.
       Passing.
   * - R2
     - Checks near the right edge never fall due, so the row never finishes
       and the first frame gives no output. Below the last grid row no grid
       row ``k + 1`` exists.
     - High
     - A row-end flush runs every pending check clipped at the last column,
       and left-to-right searches are clipped at column 0. Pixels right of or
       below the last grid line use the last cell's planes extrapolated.
     - Bench runs ``test=workload`` and ``test=scenes`` (far plane at d = 0,
       near plane at d = 123 to 127, borders) under the watchdog. Passing.
   * - R3
     - Extension registers are overwritten before a check that still needs
       them (g = 500, d = 125), and steps without a check never refresh them.
     - High
     - An evicted word is copied into the extension before it is
       overwritten in every step. A check created in its due step runs in
       the next one.
     - Bench run ``test=scenes`` (near plane at d = 123 to 127) and the
       column-tag assertion of R1. Passing.
   * - R4
     - Two frames are in flight at every frame boundary, but one
       configuration copy would let the tail of a frame run with the next
       frame's size and table.
     - High
     - Two configuration banks. Each frame takes the staged copy into a bank
       at its first beat and carries the bank; a third frame waits for the
       first to leave the output.
     - Bench run ``test=config`` (1024 x 16, 320 x 20 and 1024 x 16 back to
       back with different tables, and 32 x 768). Passing. Full 1024 x 768
       frames are not simulated, because the bench must stay under 40 s.
   * - R5
     - Live APB registers sampled long after a request can be captured half
       old and half new, and a toggle handshake loses its parity after a
       reset of one domain alone.
     - High
     - A commit starts a four-phase handshake that both sides reset to idle,
       and carries a committed copy that only a commit changes. After a core
       reset alone the core requests a reload.
     - Bench runs ``test=config`` (commits swept across a frame's first beat
       at eight phases) and ``test=core_reset`` (after odd and even numbers of
       commits). Passing.
   * - R6
     - A port accepted a transfer in the first cycle after its reset pin
       fell, because the pin asserts asynchronously and the flops reset
       synchronously.
     - Medium
     - A registered copy of each synchronized reset beside its ports closes
       them in the cycle the logic enters reset. The interface chapter gives
       the cycle counts.
     - Bench runs ``test=core_reset`` and ``test=apb_reset`` with the
       port-closing assertions and an access in the first cycle after the
       reset ends. Passing.
   * - R7
     - The dense pipeline was over-staged: a pass merge or half a SAD per
       stage keeps far more than a quarter period, while at 10 lanes the
       penalty and minimum stage would have no slack.
     - Medium
     - One SAD stage with the penalty as an extra addend, lane argmin with
       the first pass's winner fed into the second pass.
     - Run ``stage-slack-lanes``: per-stage slack at SS on the synthesized
       netlists at 6, 8 and 10 lanes, before layout. Every stage is
       positive; ``dm_s4`` and ``sm_s3`` keep more than a quarter period
       before layout. Run ``backend-1`` after the clock tree: five stages
       negative by 21 to 61 ps. The frozen RTL (run ``place-4``) moves work
       out of ``dm_s2``, ``dm_s6`` and ``sm_s2``; before layout every stage
       is positive and none keeps more than 232.3 ps. After its clock tree
       (run ``backend-3``) five stages are negative by 8.9 to 33.2 ps and
       none keeps more than a quarter period. Not yet run on a routed
       database.
   * - R8
     - The floorplan had no room in the north-east for the extension
       registers, and the east edge stacked 172.8 um of macros in 179 um.
       Hold buffers for about 2,300 SRAM inputs were budgeted nowhere.
     - Medium
     - The support rings form a third facing pair in the north row, their
       logic goes below them, and hold-cell area is reserved along every macro
       pin edge.
     - Floorplan script with halos, the floorplan check after global
       placement (run in CI) and ``check_placement`` after detailed placement
       (run ``ci-1-place``). Global routing in run ``backend-1`` ended
       without overflow (24.8% of the resources used, M2 at 41.7%), but the
       last incremental route after hold repair overflowed. In run
       ``backend-2`` the first route and both incremental routes, after 689
       hold buffers, ended without overflow, as did those of the frozen RTL
       in run ``backend-3``. Detailed routing decides the channel mouths.
   * - R9
     - The support-row budget left out the row-end flush, gap fill and
       triangulation, and a near plane doubled every step.
     - Medium
     - The extension lets same-step checks run one step later, and the budget
       counts flush, fill and triangulation: about 11,300 cycles per band
       nominal, against 19,200.
     - Bench run ``test=workload`` (449.6 Mpixel/s on two 1024 x 48 frames
       of mixed and occluded scenes, run ``rtl-6``). Passing. A workload on a near plane
       alone is not run.
   * - R10
     - The limits' ``cells = 100000`` lets a synthesis of up to 150,000 cells
       pass the size check.
     - Low
     - No change. Every cell count is an estimate until trial synthesis, and
       the limit stops a runaway netlist. The design is brought to size by
       ``DENSE_LANES`` and the counts are reported.
     - Cell counts at synthesis for six and ten lanes in the run records,
       and 109,317 placed cells at six lanes for the frozen RTL (run
       ``place-4``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset near a frame boundary, with one input a row ahead, lets
       the inputs restart at different frames, so every later frame pairs a
       left and a right image of different camera pairs.
     - High
     - Both inputs wait at a frame start until both show a ``tuser`` beat and
       accept them in the same cycle; beats before ``tuser`` are dropped.
     - Bench run ``test=core_reset`` (reset while the left ``tuser`` beat
       waits for the right one). Passing.
   * - S2
     - After a core reset the inputs open before the reload has arrived, so
       the first frame runs with the default size and tables.
     - High
     - The inputs stay closed until the reloaded configuration is staged. The
       opening time in the interface chapter includes the reload.
     - Bench run ``test=core_reset`` (frames after each reset checked
       against the last committed set, and the reopening time). Passing.
   * - S3
     - The reload after a core reset copies the live APB registers, so a
       register written but not committed becomes active.
     - High
     - A committed copy on the ``pclk`` side, loaded only by a commit, is the
       source of every transfer.
     - Bench run ``test=core_reset`` (reset between register writes and their
       commit). Passing.
