# Pumori-SDE

Pumori-SDE is the support-point stereo depth engine of a robot vision SoC. It
takes a rectified stereo pair on two 64-bit AXI4-Stream inputs, finds support
points on a 5-pixel grid, triangulates them into a piecewise-planar prior and
matches every pixel against eleven candidates around that prior. Disparities
leave on one 64-bit AXI4-Stream output, and an APB3 port holds the frame size,
thresholds and penalty table. The block is a flat ASAP7 macro with its core
clock at 1.0625 GHz (941 ps) and ten SRAMs.

**The block is not signed off.** The RTL is frozen at commit `0287413`.
It places at -6.0 ps at SS and reaches global routing at -73.9 ps. Run
`backend-4` rebuilt it from a clean checkout on a new build machine with the
same figures, and its detailed route was stopped in its second iteration:
the first took 93 minutes and left 42,733 violations, over half on M2, at a
peak of 45.8 GB. Fill, GDS, the hand-off views and the full sign-off run are
not reached yet.


![Placement of the frozen RTL, run place-4](runs/img/placed.png)

The picture shows run `place-4` after detailed placement: line buffers and
support rings in the north row facing across their channels, the grid store
below them, the dense rings and the plane store in the south-east, stream
pins on the south edge and APB, clock, reset and test pins on the west edge.

## RTL freeze

The RTL is frozen at commit `0287413`. From there on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. The outline is fixed from the frozen netlist (specification,
Floorplan): core 321.408 x 200.880 um, die 325.728 x 205.200 um, die area
66,839.4 um2.

## Targets and results

| Target | Goal | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Bench runs on the RTL | every run passes | 10 of 10 pass | `rtl-5` | `edb6e46` |
| Sustained throughput | >= 283.2 Mpixel/s | 445.0 Mpixel/s (234,754 cycles, two 1024 x 48 frames) | `rtl-5` | `edb6e46` |
| Plane read to output beat | <= 18 cycles | 10 cycles, asserted in every run | `rtl-5` | `edb6e46` |
| Extra-stage fault caught | the bench fails | caught by the latency assertion | `rtl-5` | `edb6e46` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | `rtl-5` | `edb6e46` |
| Mutants | 85% over all, 70% in control logic | 29 of 30, 20 of 20 | `ci-4` | `dd60093` |
| Placed cells | about 50,000 | 109,317 at `DENSE_LANES` = 6 (open) | `place-4` | `0287413` |
| `DENSE_LANES` | 6 to 10 | 6 | `stage-slack-lanes` | `4e6a25c` |
| Early sign-off (constraints, taps) | pass | PASS on the stitched database | `place-4` | `0287413` |
| Floorplan and scan check | pass | PASS: fixed outline, aspect 1.60, 53.1% at floorplan, 16 chains | `place-4` | `11361c4` |
| Placed WNS at SS, `func` | >= -47 ps | -6.0 ps, TNS -0.09 ns | `place-4` | `0287413` |
| Per-stage slack before layout | every stage positive, arithmetic <= 235 ps to spare | PASS, 56.0 to 232.3 ps | `place-4` | `0287413` |
| Matcher register fanout | <= 24 loads | PASS after placement, worst 24 | `place-4` | `0287413` |
| Setup at SS after the clock tree | no negative slack | -49.9 ps, TNS -2.09 ns (placement estimates) | `backend-3` | `0287413` |
| Per-stage slack after the clock tree | every stage positive, arithmetic <= 235 ps to spare | 5 stages negative by 8.9 to 33.2 ps, none above 235 ps (open) | `backend-3` | `0287413` |
| Clock insertion and skew at the registers | recorded | `clk` 270 to 442 ps over 22,988 sinks (spread 172.1 ps) | `backend-3` | `0287413` |
| SLVT share | <= 28% | 10.0% of 121,492 cells | `backend-3` | `0287413` |
| Setup at SS at global routing | no negative slack | -73.9 ps, TNS -7.23 ns after repair and the last incremental route | `backend-3`, `backend-4` | `0287413`, `a9e0e52` |
| Hold after repair | no negative slack | +2.1 ps at global routing, both corners | `backend-3`, `backend-4` | `0287413`, `a9e0e52` |
| Global-route overflow | none | none | `backend-3` | `0287413` |
| Detailed routing | no violations | stopped in its second iteration: the first took 93 minutes and left 42,733 violations, over half on M2, at a peak of 45.8 GB | `backend-4` | `a9e0e52` |
| Routed timing, DRC, LVS, IR drop | sign-off | not reached | | |

Run `rtl-4` is `make rtl-checks` on a clone of commit `c473d73`, whose RTL
is the frozen RTL and whose bench has the scenes added after the freeze. The
other runs are recorded in `runs/`, with the table in `runs/README.rst`.

## What is closed and what is open

Closed in this version:

- Specification, interface and unit contracts in `doc/`, with the border,
  invalid and clamping rules fixed before the RTL.
- Full-size RTL of every unit, a cycle-free reference model and a
  self-checking testbench that compares every output beat with the model.
- RTL freeze at `0287413`, with the outline derived from its netlist.
- Coverage and mutants run in CI and pass.
- The three cases of the second plan review are built in and covered by
  `test=core_reset`.
- Constraints for `func` and `shift`, and a flow through global placement
  and scan stitching whose database passes the early sign-off check and the
  floorplan and scan check.
- Placed timing of the frozen RTL within the trial target, with the heavy
  matcher registers cloned ahead of placement repair (`runs/place-3.rst`,
  `runs/place-4.rst`).
- Back-end stages to GDS and the hand-off views (`flow/`), and the project's
  own checks (`scripts/own.mk`), each shown failing on a bad input.

Open:

- No routed database exists. Run `backend-4` took the frozen RTL from a
  clean checkout through global routing in 2 hours 18 minutes at eleven
  threads, with every figure of runs `place-4` and `backend-3`, and its
  detailed route at twelve threads was stopped in its second iteration: the
  first took 93 minutes and left 42,733 violations, over half on M2, at a
  peak of 45.8 GB (`runs/backend-4.rst`). The router needs about 11 minutes
  for pin access and an hour and a half for its first iteration, so a clean-checkout
  `make signoff` takes longer than any run made so far. The ECO stage, fill,
  GDS, the hand-off views, `make signoff` and `runs/signoff.csv` are not
  reached.

- Setup at SS is -73.9 ps at global routing in `backend-3` and `backend-4`.
  The stock global route detours critical nets: the worst one, behind the
  dense ring SRAM `ring_dense1`, is 343.7 um long for loads within 48 x 18
  um. With `global_route -resistance_aware` the same database read -67.4 ps
  before any repair instead of -267.7 ps, but the stage with that option
  stopped in its incremental route with GRT-0183, a known fault of this
  OpenROAD version. Routing in full after each repair in that mode is the
  next change to the global-route stage, judged at global routing.
- The design is 2.2 times the planned cell count at six lanes, the nearest
  setting. No function was cut to reach a size. See `runs/synth-lanes.rst`.
- One mutant survives: a line-buffer SRAM enable held high, which changes
  no output, since the extra reads are never used. The inverted load
  condition of the support matcher's `verify_high`, a survivor until run
  `ci-4`, is caught by the last step of `test=core_reset`. A core reset
  inside the first support row of a `wall_end` frame leaves low columns in
  the check queue, and a sweep whose end followed them would stop near
  column 127 and fail the far wall's support points. The step depends on
  the reset landing inside that row, which the bench cannot observe, so a
  change of the support row's timing could lose the catch without failing.
  Under random start values the RTL's assertions can fire at 0 ns, before
  the reset synchronizers have filled; the bench runs and gate simulation
  are not affected.
- The own checks have not run on a routed database; the rows in
  `signoff/pending` give their last figures.
- Known weaknesses of the flow and scripts: the scan enable reaches the
  flops through the buffer chains that repair builds, not a planned tree;
  the cloning stage counts loads through buffers and inverters while the
  fanout check also looks through hold buffers, so the two agree only
  before hold repair; the synthesized-area sum is written in the floorplan,
  report and physical-figures scripts separately; and the back end reads
  its two corners through a procedure of its own beside the single-corner
  one.
- The 18-cycle bound is checked by the dense matcher's assertion in every
  bench run, and the extra-stage fault shows it failing. The bench cannot
  print the figure, since it may not look inside the design.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage, faults and mutants; the flow through global placement and scan stitching; the early sign-off check and the floorplan check on that database, and the check's failing input |
| `make bench` | Lock, design and bench checks on the RTL |
| `make place` | Synthesis and the Tcl stages through detailed placement, with a report and a picture |
| `make views` | Every stage to the routed, filled layout, its GDS and the hand-off views in `build/flow/views` |
| `make signoff` | `make views`, then `signoff run signoff/pumori_sde.toml` and the own checks |
| `make flow-image` | A picture of the routed layout from the final GDS, in `build/flow/6_final.png` |
| `make views FILL_SOURCE=5_3_eco` | `make views` with fill taken from the timing ECO stage on the routed database instead of the detailed route |
| `make own DB=...` | The own checks on a database: scan shift, four-state simulation, matcher fanout, per-stage slack, SLVT share, physical figures, and each check's failing input |

`build/` holds every built file and is never committed. Each flow stage
saves its database and reruns only when the content of its inputs changes.

Tools that the project needs, all installed on the build machine:
`signoff` (the sign-off command; only its SIGNOFF PASS signs the block off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout with its Python module.

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | The plan: targets, memories, schedule, clocks, floorplan and back end, with the derived sizes |
| `doc/function.rst` | The function, bit-exact |
| `doc/interface.rst` | Ports, registers and what is seen at them |
| `doc/units.rst` | The unit split and internal contracts |
| `doc/integration.rst` | Integration notes |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `runs/README.rst` | The run table and records |
