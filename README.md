# Pumori-SDE

Pumori-SDE is the support-point stereo depth engine of a robot vision SoC. It
takes a rectified stereo pair on two 64-bit AXI4-Stream inputs, finds support
points on a 5-pixel grid, triangulates them into a piecewise-planar prior and
matches every pixel against eleven candidates around that prior. Disparities
leave on one 64-bit AXI4-Stream output, and an APB3 port holds the frame size,
thresholds and penalty table. The block is a flat ASAP7 macro with its core
clock at 1.0625 GHz (941 ps) and ten SRAMs.

**The block is not signed off.** The RTL is frozen at commit `0287413`,
with one later fix (below). Run `backend-12` (commits `817c8a8` and
`4e3328b`, `runs/backend-12.rst`) rebuilt the back end from the clock tree
stage, starting from the cloning database of run `backend-10`, with the
corrected reset bounds, a timing repair of every failing endpoint at global
routing and a timing ECO that only swaps cells to their twins of another
threshold voltage, which keeps every routed wire. Its whole `signoff run
--record` gives SIGNOFF OPEN with no failed group: 27 groups pass, setup
misses by 3.8 ps at SS on one endpoint, hold by 3.2 ps at FF on 15
endpoints, and 6 pins are over the slew limit. Every miss is in
`signoff/pending` and the run record. The stages before the clock tree in
that run were built with the old reset bounds, so no `make signoff` has
run in one go from an empty build folder at this commit.

![Routed layout, run backend-12](runs/img/routed.png)

The picture shows run `backend-12` from its GDS: signal wires on M2 to M7
over the logic, the M7 straps and the M8 and M9 mesh, and the SRAMs without
signal wires (the kit ships no layout for them).

![Placement of the frozen RTL, run place-4](runs/img/placed.png)

The placement picture shows run `place-4` after detailed placement: line buffers and
support rings in the north row facing across their channels, the grid store
below them, the dense rings and the plane store in the south-east, stream
pins on the south edge and APB, clock, reset and test pins on the west edge.

## RTL freeze

The RTL is frozen at commit `0287413`. From there on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. The outline is fixed from the frozen netlist (specification,
Floorplan): core 321.408 x 200.880 um, die 325.728 x 205.200 um, die area
66,839.4 um2.

| Commit | RTL change after the freeze | Reason |
| --- | --- | --- |
| `e9866a8` | The support point index is stored without its bit 0, which is always 0, and the search index appends the slot number as bit 0 | The rtl check of run `backend-7` found random-run differences: synthesis tied the bit to 0, while an odd start value of the RTL reached the check queue |

## Targets and results

| Target | Goal | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Bench runs on the RTL | every run passes | 10 of 10 pass | `rtl-5` | `edb6e46` |
| Sustained throughput | >= 283.2 Mpixel/s | 445.0 Mpixel/s (234,754 cycles, two 1024 x 48 frames) | `rtl-5` | `edb6e46` |
| Plane read to output beat | <= 18 cycles | 10 cycles, asserted in every run | `rtl-5` | `edb6e46` |
| Extra-stage fault caught | the bench fails | caught by the latency assertion | `rtl-5` | `edb6e46` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | `rtl-5` | `edb6e46` |
| Mutants | 85% over all, 70% in control logic | 29 of 30, 20 of 20 | `ci-6` | `e6fe6f5` |
| Placed cells | about 50,000 | 109,317 at `DENSE_LANES` = 6 (open) | `place-4` | `0287413` |
| `DENSE_LANES` | 6 to 10 | 6 | `stage-slack-lanes` | `4e6a25c` |
| Early sign-off (constraints, taps) | pass | PASS on the stitched database | `place-4` | `0287413` |
| Floorplan and scan check | pass | PASS: fixed outline, aspect 1.60, 53.1% at floorplan, 16 chains | `place-4` | `11361c4` |
| Placed WNS at SS, `func` | >= -47 ps | -14.9 ps, TNS -0.15 ns | `backend-9` | `8869037` |
| Per-stage slack before layout | every stage positive, arithmetic <= 235 ps to spare | PASS, 56.0 to 232.3 ps | `place-4` | `0287413` |
| Matcher register fanout | <= 24 loads | PASS on the final database, worst 24 | `backend-12` | `4e3328b` |
| Setup at SS after the clock tree | no negative slack | -47.0 ps, TNS -3.63 ns (placement estimates) | `backend-9` | `7b22d6b` |
| Per-stage slack after the clock tree | every stage positive, arithmetic <= 235 ps to spare | 5 stages negative by 8.9 to 33.2 ps, none above 235 ps (open) | `backend-3` | `0287413` |
| Clock insertion and skew at the registers | recorded | `clk` 416.3 to 612.3 ps over 22,991 sinks (mean 508.1 ps, skew 196.1 ps) on the extracted route; `pclk` 117.5 to 128.2 ps | `backend-12` | `4e3328b` |
| SLVT share | <= 28% | 11.83% of 126,133 cells; the failing input (a third of the cells SLVT) fails the check | `backend-12` | `4e3328b` |
| Setup at SS at global routing | no negative slack | -7.7 ps, TNS -0.01 ns, 3 endpoints, after repair of every failing endpoint (open) | `backend-12` | `d353dcf` |
| Hold after repair | no negative slack | +5.0 ps at global routing, both corners | `backend-12` | `d353dcf` |
| Global-route overflow | none | none | `backend-12` | `d353dcf` |
| Port registers of `clk` | within 47.05 ps of the mean at every corner | PASS, sign-off's clocks group on the routed layout | `backend-12` | `4e3328b` |
| Detailed routing | no violations | 1 M2 spacing marker (VDD against a clock net) after 64 iterations (2 h 1 min, 47.6 GB peak); sign-off's routing and drc groups pass (open) | `backend-12` | `d353dcf` |
| Timing ECO on the routed database | every wire kept | 58 cells swapped to another threshold voltage, every cell, place, net and wire checked unchanged; setup -45.7 to -3.8 ps, hold -3.5 to -3.2 ps | `backend-12` | `4e3328b` |
| Setup at SS, routed | no negative slack | -3.8 ps, 1 endpoint (open) | `backend-12` | `4e3328b` |
| Hold, routed | no negative slack | -3.2 ps at FF, 15 endpoints, 24.8 ps in all (open) | `backend-12` | `4e3328b` |
| Per-stage slack, routed | every stage positive | `dm_s6` -3.8 ps, every other stage positive (open) | `backend-12` | `4e3328b` |
| Utilization of the final database | recorded | 60.7% of the core, cells and macros, fill left out | `backend-12` | `4e3328b` |
| Final netlist against the synthesized one | proved equal | PASS | `backend-12` | `4e3328b` |
| Final netlist against the RTL | proved equal | PASS, the rtl group; 1 of 71,289 compare points rests on 20,000 random cycles | `backend-12` | `4e3328b` |
| Scan shift, all 16 chains, and four-state reset check | pass | PASS on the final database | `backend-12` | `4e3328b` |
| Gate-level runs, both netlists | every run passes | PASS, 20 of 20 | `backend-12` | `4e3328b` |
| Power and IR drop at SS | recorded, drop <= 3% | 88.13 mW; ir PASS | `backend-12` | `4e3328b` |
| DRC, LVS, electrical, clocks | sign-off | drc, lvs and clocks pass; electrical open (6 slew pins at SS, worst 358.5 ps) | `backend-12` | `4e3328b` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 groups pass, none fails; slack and electrical open | `backend-12` | `4e3328b` |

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
- A first pass of the full design to a routed, filled GDS with its views,
  and a whole sign-off run with `--record` on it (run `backend-5`, with the
  route unfinished on purpose).
- The full detailed route (runs `backend-8` and `backend-9`): one router
  marker is left, and sign-off's routing, drc and lvs groups pass. On the
  layout of run `backend-9` the rtl comparison, equivalence, gate-level
  runs, crossings, structure, placement, grid, macros, power, IR drop,
  constraints, coverage and mutants pass too.
- The own SLVT check's failing input, which makes a third of the cells
  SLVT, fails the check on this design's database (runs `backend-11` and
  `backend-12`).
- Clocks (runs `backend-11` and `backend-12`): every item of sign-off's
  clocks group passes, the port registers of `clk` within the band at every
  corner and every clock pin within the 60 ps slew limit at TT. The clock
  tree stage delays the early port registers, moves the late ones up the
  tree, and moves registers that stood far from their clock leaf to a
  nearer leaf of the same branch.
- The reset bounds (commit `181d1ae`): each reset port's bound adds the
  mean clock arrival and the port's budget, since the budget counts from
  the reference pin's arrival that `set_max_delay -ignore_clock_latency`
  keeps. Sign-off's sdc, constrained, exceptions and clocks groups pass with
  them on the layout of run `backend-12`, and `rst_n` is no longer among
  the misses.
- Repair at global routing (commit `d353dcf`): every failing endpoint with
  a 10 ps setup margin, and slew repaired again after the timing repair.
  In run `backend-12` it left -7.7 ps on 3 endpoints, against -63.0 ps on
  347 in run `backend-11`, and the routed and extracted design missed by
  -45.7 ps on 61 endpoints.
- The timing ECO on the routed database (`flow/extract.tcl`,
  `flow/eco.tcl`): the route is extracted in a session of its own, and the
  ECO swaps logic cells along each failing path to their faster twin for
  setup and their slower twin for hold, through the timer's own cell edit,
  then checks that every cell, place, net and wire is unchanged. In run
  `backend-12` it took setup from -45.7 ps on 61 endpoints to -3.8 ps on
  one, with 58 cells swapped.

Open:

- Timing (run `backend-12`). Setup at SS misses by 3.8 ps on one endpoint,
  a read-data pin of `ring_dense1` to a lane's `dm_s6_difference`, which the
  per-stage table shows as the one negative stage. Hold at FF misses by up
  to 3.2 ps on 15 endpoints (24.8 ps in all) between registers of the
  support matcher's extension slots and queue and the dense support
  entries. The routed hold lay 8.5 ps below the 5.0 ps that global routing
  reported, and the ECO's hold swaps found no slower twin with setup to
  spare on most of those paths; closing them needs delay cells and routed
  nets, by a larger hold margin at global routing or an ECO that routes
  the new cells. Neither has run.
- Electrical (run `backend-12`): 6 pins over the 320 ps slew limit at SS in
  both modes, worst 358.5 ps at `_127315_/B`, on data and scan-data nets.
  The ECO cannot resize or buffer, so slew rests on the repairs at global
  routing.
- The detailed route keeps one M2 spacing marker, between the VDD rail and
  a dense window clock net; sign-off's drc and routing groups pass with it.
- No `make signoff` has run in one go from an empty build folder at this
  commit: run `backend-12` started at the clock tree stage from run
  `backend-10`'s cloning database, whose global placement and placement
  repair ran with the old reset bounds.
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
- Known weaknesses of the flow and scripts: the scan enable reaches the
  flops through the buffer chains that repair builds, not a planned tree;
  the cloning stage counts loads through buffers and inverters while the
  fanout check also looks through hold buffers, so the two agree only
  before hold repair; the synthesized-area sum is written in the floorplan,
  report and physical-figures scripts separately; and the back end reads
  its two corners through a procedure of its own beside the single-corner
  one.
- Weaknesses of the latest flow changes: the ECO reads the extracted
  parasitics again after each set of rounds, because a swap leaves the
  timer's worst-slack report stale (-1,066.9 ps after one swap in a probe,
  where the path search found -61.2 ps), so it judges from a fresh path
  search; the swaps decide on each cell's pin slack without a look ahead,
  one step a round; and the resizer's own swaps are not used, since they
  removed the swapped cells' wires in a probe.
- Sign-off's rtl group passes with 1 of 71,289 compare points
  (`u_support.next_stop[10]`) resting on 20,000 random cycles, not on a
  proof.
- The bench no longer checks that the RTL holds `scan_out` low in functional
  mode (commit `686ea91`), so no test shows it; equivalence leaves the scan
  outputs uncompared.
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
| `make views FILL_SOURCE=5_2_route` | `make views` with fill taken from the detailed route, leaving the timing ECO out |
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
