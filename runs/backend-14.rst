``make signoff`` once more from an empty build folder, on a new build machine
=============================================================================

Run ``backend-14`` is ``make signoff`` in a fresh clone of commit
``baa1896`` with an empty build folder, on a build machine that had none of
the earlier runs' files. It ran as::

    make signoff NUM_CORES=13 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

Commits ``bb8d61f`` (the bench's open items in ``signoff/pending``) and
``0d73432`` (the ECO's clock rounds) were pulled into the clone during the
detailed route. Neither touches an input of a stage before the timing ECO.

Result: the run did not finish. At 06:03, after almost four hours of
detailed routing, the router was in its 12th of 64 iterations with one
violation left, and the session had to stop; stopping the session ended
the run. No routed database was written, so the ECO's clock rounds did not
run on a route, and no sign-off or own check ran. The figures of the
README stay those of run ``backend-13``.

Stages
------

Every stage up to global routing gave run ``backend-13``'s figures to the
digit, at the same thread count::

    flow: synthesized cells: 109417 3.39E+04 cells
    flow: core 321.408 x 200.880 um, utilization 0.531
    flow: 21894 flops replaced by scan flops
    worst slack max -14.9                           (detailed placement)
    tns max -145.5
    flow: split 111 clock gates into 1134
    flow: port registers: 73 delay buffers, 16 clock pins moved up, worst offset 19.4 ps at SS
    worst slack max -39.3                           (clock tree, after repair)
    worst slack min -0.4
    final |       3 |    1705 |      176 |      9 |   193 |    +0.1% |   -7.238 |    -1931.7 |       -8.9 |      3 | u_dense.u_argmin.dm_s7_cost\[11\]$_DFF_P_/D
    final |       0 |     994 |            0 |    +0.2% |   5.002 |   0.000 | u_dense.u_left_inlet.g_entry[3].entry_reg[17]$_DFF_P_/SI

=====================================  ==========  =========  ===========
Stage                                  Ended at    Minutes    backend-13
=====================================  ==========  =========  ===========
Synthesis                              23:31       5          3
Floorplan to scan replacement          23:36       5          3
Global placement and scan stitching    00:08       32         20
Detailed placement and its repair      00:42       34         19
Cloning                                00:44       2          1
Clock tree and its repair              01:04       20         11
Global routing and its repair          02:09       65         44
Detailed routing                       stopped     over 234   143
=====================================  ==========  =========  ===========

Every stage took longer than on the machine of run ``backend-13``. From
01:05 on, probes of the ECO at two threads ran beside the run at times
(below), which takes two of the fifteen cores; the stages before them were
slower too.

The detailed route ran slower on this machine than in run ``backend-13``
(2 h 23 min in all there): its 0th iteration took 54 min and its first
82 min, with the router's own memory between 43 and 47.8 GB of the
machine's 48 GB, while its violation counts followed run ``backend-12``'s
to the digit::

    [INFO DRT-0199]   Number of violations = 36467.   (0th iteration, 54 min)
    [INFO DRT-0199]   Number of violations = 4251.    (1st, 82 min)
    [INFO DRT-0199]   Number of violations = 2254.    (2nd, 48 min)
    [INFO DRT-0199]   Number of violations = 34.      (3rd, 30 min)
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.       (6th, and to the 11th)

The machine swapped little (about 1 GB at most); the router ran at 12 to 13 cores
throughout, so the time went to the work itself, not to paging. On this
machine the whole command needs about seven hours, more than a session
leaves once the documents and CI are counted: the next run should start
from a build folder that keeps the detailed route, or run the detailed
route with more memory to spare.

The ECO's clock rounds
----------------------

Commit ``0d73432`` adds clock rounds to the timing ECO, after the
data-path rounds, for what those leave: the clock buffers above the
capturing register one step slower for setup or faster for hold, those
above the launching register the other way, through clock gates, up to
three levels. A clock swap moves the clock of every register below that
buffer, so it is judged on the whole design: the total and worst deficit
of setup (against 0) and of hold (against the 2 ps goal) and the count of
pins over the slew limit, each read after reading the parasitics again.
The hold rounds also try both twins of the capturing flop.

A probe of the clock rounds on this run's clock-tree database, with
placement estimates in place of the route's parasitics and each failing
path list cut to three paths a group, showed two things:

- Without reading the parasitics again, the figures drifted: after one
  clock buffer swapped and swapped back, the next reading before a swap
  gave a worst setup of -65.6 ps where the design had -53.2 ps, and some
  swaps that made the design worse were kept. With the parasitics read
  again before each reading, every reading after an undone swap equalled
  the one before it.
- The first clock round for setup kept 7 of 15 swaps, and took the worst
  setup from -53.2 to -36.2 ps and the setup deficit from -2,332.6 to
  -2,237.9 ps, with the hold deficit from -6,337.9 to -5,430.2 ps and no pin
  over the slew limit. Each trial took about a minute there.

That probe was stopped to leave the memory to the detailed route. A second
probe, of commit ``bbdf247`` on the same database after the run had
stopped, with one path a group, one round and one level of clock buffers,
ran the hold round with the capturing flop's choices and both clock
rounds to the end of the stage, including its layout check::

    flow: hold round 1: 2 cells made slower
    flow: clock round 1 for setup: 1 clock buffers swapped
    flow: clock round 1 for hold: 2 clock buffers swapped
    flow: clock swaps: setup -50.4 ps, 172 endpoints, -2329.3 ps in all
    flow: clock swaps: hold -20.8 ps, 810 endpoints, -4316.4 ps in all
    flow: 5 cells swapped to another threshold voltage, every wire kept

Neither probe ran on a route, so neither says what the rounds do to the
last misses of run ``backend-13``.
