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
`backend-5` (commit `943c3a0`, on the databases that run `backend-4` built
from a clean checkout) took it to a routed, filled GDS, the hand-off views
and the first whole `signoff run`, with detailed routing stopped on purpose
after its first iteration: the layout still has 42,733 router violations,
and timing on it is -100.4 ps at SS. The verdict and every miss are in
`signoff/pending` and `runs/backend-5.rst`.

![Routed layout of the first pass, run backend-5](runs/img/routed.png)

The picture shows run `backend-5` from its GDS: signal wires on M2 to M7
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
| Placed WNS at SS, `func` | >= -47 ps | -6.0 ps, TNS -0.09 ns | `place-4` | `0287413` |
| Per-stage slack before layout | every stage positive, arithmetic <= 235 ps to spare | PASS, 56.0 to 232.3 ps | `place-4` | `0287413` |
| Matcher register fanout | <= 24 loads | PASS on the final database, worst 24 | `backend-5` | `943c3a0` |
| Setup at SS after the clock tree | no negative slack | -49.9 ps, TNS -2.09 ns (placement estimates) | `backend-3` | `0287413` |
| Per-stage slack after the clock tree | every stage positive, arithmetic <= 235 ps to spare | 5 stages negative by 8.9 to 33.2 ps, none above 235 ps (open) | `backend-3` | `0287413` |
| Clock insertion and skew at the registers | recorded | `clk` 383 to 628 ps over 22,988 sinks (spread 245.0 ps) on the extracted first-pass route; `pclk` 131 to 145 ps | `backend-5` | `943c3a0` |
| SLVT share | <= 28% | 10.93% of 123,529 cells | `backend-5` | `943c3a0` |
| Setup at SS at global routing | no negative slack | -73.9 ps, TNS -7.23 ns after repair and the last incremental route | `backend-3`, `backend-4` | `0287413`, `a9e0e52` |
| Hold after repair | no negative slack | +2.1 ps at global routing, both corners | `backend-3`, `backend-4` | `0287413`, `a9e0e52` |
| Global-route overflow | none | none | `backend-3` | `0287413` |
| Detailed routing | no violations | stopped on purpose after its first iteration: 42,733 violations, over half on M2 (96 minutes, 45.8 GB peak) (open) | `backend-5` | `943c3a0` |
| Setup at SS, routed | no negative slack | -100.4 ps, 325 endpoints, 8.54 ns in all (open) | `backend-5` | `943c3a0` |
| Hold, routed | no negative slack | -0.7 ps at TT, -5.5 ps at FF (87 endpoints) (open) | `backend-5` | `943c3a0` |
| Per-stage slack, routed | every stage positive | 7 stages negative, worst `dm_s6` -100.4 ps (open) | `backend-5` | `943c3a0` |
| Utilization of the final database | recorded | 60.2% of the core, cells and macros, fill left out | `backend-5` | `686ea91` script on the `943c3a0` database |
| Final netlist against the synthesized one | proved equal | PASS | `backend-5` | `943c3a0` |
| Final netlist against the RTL | proved equal | 68 registers differ, 7,356 unmatched (open) | `backend-5` | `943c3a0` |
| Scan shift, all 16 chains, and four-state reset check | pass | PASS on the final database | `backend-5` | `943c3a0` |
| Gate-level runs, both netlists | every run passes | PASS after the bench correction | `backend-5` rerun | `686ea91` |
| Power and IR drop at SS | recorded, drop <= 3% | 86.57 mW; 2.11% (13.3 mV) | `backend-5` rerun | `686ea91` |
| DRC, LVS, electrical, clocks | sign-off | open: shorts and spacing where the route is unfinished, slew and port skew; see `signoff/pending` | `backend-5` | `943c3a0` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, every outright failure a stale row of `signoff/pending` that now passes; the list is renewed from the run and the run was not repeated (open) | `backend-5` | `943c3a0` |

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
  route unfinished on purpose): equivalence of the final and synthesized
  netlists, crossings, structure, placement, grid, macros, constraints and
  mutants pass there.

Open:

- The route is unfinished. Run `backend-5` stopped detailed routing after
  its first iteration on purpose (`flow/route.tcl`), since that iteration
  alone takes 96 minutes at twelve threads and 45.8 GB; its 42,733
  violations gather in the south half between x = 100 and 220 um, west of
  the dense ring SRAMs and along the stream pins (`runs/backend-5.rst`).
  Sign-off's shorts, spacing and slew misses are measured on that route. The full
  search and repair, and the ECO stage, which is built but has never run on
  a routed database, are the next pass's. The stages to global routing were
  built from a clean checkout in run `backend-4`; `make signoff` has not yet
  run from a clean checkout in one go (about five hours).
- Setup at SS is -100.4 ps on the first-pass route and -73.9 ps at global
  routing. The stock global route detours critical nets behind the dense
  ring SRAMs. `global_route -resistance_aware` removes the detours (-67.4 ps
  before any repair), but this OpenROAD build stops with GRT-0183 in its
  incremental maze route, which the resizer also uses for every repair on
  global-routing parasitics, so the mode is not in the flow.
- The final netlist is proved equal to the synthesized one, but the
  command's comparison with the RTL finds 68 registers that differ and
  leaves 7,356 unmatched; the gate-level bench runs of the final netlist
  pass with the corrected bench. The cause is not yet found.
- Every gate-level run of the final netlist in the whole run of
  `backend-5` stopped on the bench's tie-low check of `scan_out`, which the
  specification asks of the RTL only. The check is out of the bench since
  commit `686ea91`; a rerun of gatesim, power and IR at that commit passes
  all three (86.57 mW, 2.11% drop), but `runs/signoff.csv` comes from the
  whole run and holds no power figure.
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
- The own checks ran on the final database of run `backend-5`: scan
  shift, four-state reset, fanout and SLVT share pass, and the per-stage
  slack table fails with seven stages negative on the unfinished route.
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
