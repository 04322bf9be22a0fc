# Pumori-SDE

Pumori-SDE is the support-point stereo depth engine of a robot vision SoC. It
takes a rectified stereo pair on two 64-bit AXI4-Stream inputs, finds support
points on a 5-pixel grid, triangulates them into a piecewise-planar prior and
matches every pixel against eleven candidates around that prior. Disparities
leave on one 64-bit AXI4-Stream output, and an APB3 port holds the frame size,
thresholds and penalty table. The block is a flat ASAP7 macro with its core
clock at 1.0625 GHz (941 ps) and ten SRAMs.

**The block is not signed off.** The RTL is frozen at commit `0287413`,
with one later fix (below). Run `backend-10` rebuilt the fixed RTL from a
clean clone (commits `b55efed` to `5dc9665`) through the full detailed
route, with the port registers of `clk` brought to the mean clock arrival
by the clock tree stage. Run `backend-11` (commit `a870ceb`,
`runs/backend-11.rst`) took that detailed route through the timing ECO,
which repairs on the extracted wires and then routes the whole design
again, to a filled GDS, the hand-off views, a whole `signoff run --record`
and the own checks; its figures below are the last sign-off. The clocks
group now passes. Setup misses by 54.9 ps at SS (110 endpoints), hold by
3.7 ps at FF (7 endpoints), and 13 pins are over the slew limit. Every miss
is in `signoff/pending` and `runs/backend-11.rst`. Commit `181d1ae` then
corrected the bounds of the two reset ports (see Open), and commit
`f896c81` moved the routing settings and the detailed route with its checks
of three back-end stages into shared procedures; the back end has not been
rebuilt with either. The new procedures were only loaded into openroad and
the settings procedure called on a database; no route has run through them.

![Routed layout, run backend-11](runs/img/routed.png)

The picture shows run `backend-11` from its GDS: signal wires on M2 to M7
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
| Matcher register fanout | <= 24 loads | PASS on the final database, worst 24 | `backend-11` | `a870ceb` |
| Setup at SS after the clock tree | no negative slack | -47.0 ps, TNS -3.63 ns (placement estimates) | `backend-9` | `7b22d6b` |
| Per-stage slack after the clock tree | every stage positive, arithmetic <= 235 ps to spare | 5 stages negative by 8.9 to 33.2 ps, none above 235 ps (open) | `backend-3` | `0287413` |
| Clock insertion and skew at the registers | recorded | `clk` 414.1 to 609.7 ps over 22,991 sinks (mean 505.6 ps, skew 195.6 ps) on the extracted route; `pclk` 119.4 to 131.8 ps | `backend-11` | `a870ceb` |
| SLVT share | <= 28% | 11.99% of 126,845 cells; the failing input (a third of the cells SLVT) fails the check | `backend-11` | `a870ceb` |
| Setup at SS at global routing | no negative slack | -63.1 ps, TNS -7.47 ns after repair and the last incremental route (open) | `backend-9` | `7b22d6b` |
| Hold after repair | no negative slack | +4.3 ps at global routing, both corners | `backend-9` | `7b22d6b` |
| Global-route overflow | none | none | `backend-9` | `7b22d6b` |
| Detailed routing | no violations | 1 M2 spacing marker after 64 iterations (2 h 22 min, 47.8 GB peak); sign-off's routing and drc groups pass (open) | `backend-9` | `7b22d6b` |
| Port registers of `clk` | within 47.05 ps of the mean at every corner | PASS, sign-off's clocks group on the routed layout | `backend-11` | `a870ceb` |
| Detailed routing, latest | no violations | 0 violations after 8 iterations of the ECO's route (2 h 04 min, 47.8 GB peak); sign-off's routing and drc groups pass | `backend-11` | `a870ceb` |
| Timing ECO on the routed database | repairs kept through the route | repairs to -20.2 ps and +5.0 ps on the extracted wires; the whole re-route after them loses the setup and slew gain (open) | `backend-11` | `a870ceb` |
| Setup at SS, routed | no negative slack | -54.9 ps, 110 endpoints, 1.66 ns in all (open) | `backend-11` | `a870ceb` |
| Hold, routed | no negative slack | -3.7 ps at FF, 7 endpoints (open) | `backend-11` | `a870ceb` |
| Per-stage slack, routed | every stage positive | 6 stages negative, worst `dm_s6` -54.9 ps (open) | `backend-11` | `a870ceb` |
| Utilization of the final database | recorded | 60.8% of the core, cells and macros, fill left out | `backend-11` | `a870ceb` |
| Final netlist against the synthesized one | proved equal | PASS | `backend-11` | `a870ceb` |
| Final netlist against the RTL | proved equal | PASS, the rtl group; 1 of 71,289 compare points rests on 20,000 random cycles | `backend-11` | `a870ceb` |
| Scan shift, all 16 chains, and four-state reset check | pass | PASS on the final database | `backend-11` | `a870ceb` |
| Gate-level runs, both netlists | every run passes | PASS, 20 of 20 | `backend-11` | `a870ceb` |
| Power and IR drop at SS | recorded, drop <= 3% | 88.11 mW; ir PASS | `backend-11` | `a870ceb` |
| DRC, LVS, electrical, clocks | sign-off | drc, lvs and clocks pass; electrical open (13 slew pins at SS, worst 389.0 ps) | `backend-11` | `a870ceb` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 26 groups pass; clocks fails only on its stale pending row, now removed; slack and electrical open | `backend-11` | `a870ceb` |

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
  SLVT, fails the check on this design's database (run `backend-11`).
- Clocks (run `backend-11`): every item of sign-off's clocks group passes,
  the port registers of `clk` within the band at every corner and every
  clock pin within the 60 ps slew limit at TT. The clock tree stage delays
  the early port registers and moves the late ones up the tree, and the ECO
  stage moves registers that stood far from their clock leaf.

Open:

- Timing. Setup at SS is -54.9 ps on the layout of run `backend-11` (110
  endpoints, 1.66 ns in all), from the dense ring SRAMs' read data into the
  lanes' `dm_s6_difference`; the SRAM pin's long wire costs most of it.
  Hold misses by 3.7 ps at FF on 7 endpoints in `u_front.u_sup_left_pipe`.
  The per-stage table is in `runs/backend-11.rst`.
- The reset bounds. In run `backend-11` the path from `rst_n` to the first
  stage of the core reset synchronizer missed by 20.2 ps at SS, though its
  wire and cells take 31 ps: the port's 400 ps budget counts from the clock
  arrival at the reference pin that `at_mean_arrival` picks (505 ps), and
  `set_max_delay 941 -ignore_clock_latency` keeps that arrival in the path.
  Commit `181d1ae` adds the mean clock arrival and the budget to each reset
  port's bound, in both modes. Sign-off's sdc, constrained, exceptions,
  clocks and slack groups on the layout of run `backend-11` with the new
  constraints (run `sdc-reset`) pass the first four, and the `rst_n` path
  leaves the misses (109 setup endpoints at SS). The back end has not been
  rebuilt with them: the constraints are an input of every back-end stage,
  so the next `make signoff` runs them all again.
- The timing ECO (`flow/eco_repair.tcl`, `flow/eco.tcl`) repairs on the
  extracted route, to -20.2 ps and +5.0 ps in run `backend-11` with only
  the `rst_n` endpoint left, and then routes the whole design again in a
  fresh session. The new route changes the wires of the nets that the
  repairs did not touch, so the setup gain and the slew repairs are lost
  (-54.9 ps and 13 slew pins after it). An incremental route that keeps the
  other nets' wires crashed in run `backend-10` (the router's connectivity
  check broke and openroad ended with a segmentation fault); its cause was
  not found. A probe on a small routed block (not committed) made the same
  kinds of change ahead of the incremental route, two buffered nets and a
  register moved to another clock leaf, with and without a reconnected pin
  on each changed net, and both routed without error, so the break is not
  reproduced at that size.
- Electrical: 13 pins over the 320 ps slew limit at SS in run `backend-11`,
  worst 389.0 ps at `u_support.sm_s1_verify_word[187]`, on data nets and
  one scan-data input; none is on the scan enable's chains any more.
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
- Weaknesses of the latest flow changes: the step that moves registers to
  a nearer clock leaf runs in the ECO stage, not in the clock tree stage
  where it belongs; and the ECO's whole re-route gives up the repairs'
  timing gain, as above.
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
