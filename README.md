<!-- ============================================================== -->
<!-- README.md: overview and status of the marker                   -->
<!-- ============================================================== -->

# Niaouli-TVM

Niaouli-TVM is the texel-space visibility marker of an object-space-shading
GPU. It takes visible 2x2 pixel quads, four per cycle, finds the mip level
and the 8x8-texel blocks that each quad's bilinear footprints touch, marks
them in a double-buffered occupancy bitmap per open texture window, and
drains closed windows as 64-bit shading-work records. It is built on ASAP7
at 1.0 GHz as NUM_TILES = 14 copies of one hardened tile (`tvm_tile`) on
the spine of a top level (`tvm_top`), two rows of seven tiles on a die of
809.78 x 172.53 um. NUM_TILES was set by the sizing rule
(`runs/sizing_01.rst`).

![tvm_top after the ECO's repair pass](runs/tvm_top_eco_01.png)

The picture shows the routed top of tvm_top_eco_01 after the ECO's
repair pass and the final stage, with the fourteen tiles above and
below the spine. The routed
tile, the placed top, the first full pass, the congestion and marker
maps and the IR map are in `runs/`.

## Status

The tile is signed off and the top is not. `make signoff-tile` gives
SIGNOFF PASS for `tvm_tile` on the build of commit f5db626 (run
tvm_tile_route_03). The top's latest sign-off run is on the routed top
of tvm_top_eco_01 (flow of commit 0f1e4cf; `runs/tvm_top_eco_01.rst`),
and gives SIGNOFF FAIL. On that run the top passes, among others, its
hold at SS and FF in both modes, port skew, static IR drop (1.55% on
VDD and 1.81% on VSS against 2.5%), LVS without shorts, mutants and
power, and the project's core-skew check gives 43.6 ps at SS and
45.1 ps at FF against 100 ps. It misses setup at SS (-45.7 ps,
129 endpoints, all in the crossbar's bus 0 data), data-pin slew (83
pins over 320 ps at SS), clock-pin slew at TT (2 pclk pins at
61.7 ps against 60 ps), routing (1,727 signal nets on M8, where the
specification routes signals on M2 to M7),
DRC (M7 width and M8 spacing), the die-area goal (the unchanged outline,
139,712.03 um2, against the locked 139,712) and the run record (the run
was made without `--record`). The project's idle-power check gives
19.19% against 15%. Each open item is in `signoff/pending` or in the
list below.

The route of tvm_top_route_07 ended the router's schedule with 109
markers (`runs/tvm_top_route_07.rst`). Its post-route ECO now runs in
two passes (commit 9b2b793). The first ECO, which trimmed the clock and
repaired timing in one session, ended its route with no marker, but
its trim had worked on nets that carried no wire parasitics: the
estimate that it asks for is made only while the estimator has a
source, which a session that reads SPEF alone has not, and the routed
taps of the tiles then lay 70.8 ps apart (hold -50.6 ps at SS). With
the source set, the resizer stops with EST-0104, so the trim pass
(`make top-eco`) sets the trims on estimates and routes them, and the
repair pass (`make top-eco2`) repairs setup and hold on the SPEF alone
and routes its changes. The trim pass gave the tiles' taps within
1.9 ps and the top registers' spread at 21.2 ps, with hold at
-11.3 ps, and its route ended with no marker. The repair pass took
setup from -50.6 to -10.2 ps and hold to its 10 ps margin before its
route, with 896 hold buffers, 616 of them at the west edge where the
quad inputs enter. Its route stopped once with DRT-1231, was called
again in the same session, and stalled at 1,326 markers, 615 of them at
that edge (`runs/tvm_top_eco_01_markers.png`). Read back in a new
session, the same database gave no marker in the router's incremental
pass, so the count came from the router's state left by the failed
call, not from the wires. On that route setup is
-45.7 ps at SS and hold -0.5 ps at FF on the final stage's extraction.
In this build the trim pass ran by hand on the first ECO's database,
with the arguments of `flow/top.mk`; a clean build runs it on the
route itself, so its databases will differ.

RTL freeze is declared at commit 4131041. Since then an RTL change needs
a reason from a report, a review or a failing test, and
`doc/rtl_changes.rst` lists each one with its reason: the issue order's
eligibility bits became registers, the drop statistics are summed at the
drain stations, both rst_n synchronizers are kept, and the head's
clock-gate enable is written from the stage handshakes with copies of
the eligible bits (commit 1953fad).

Each figure below names the run and commit that made it. Rows marked
open are in `signoff/pending` or in the list that follows.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Tile, setup at SS | 1.0 GHz | +2.2 ps, TNS 0 (routed, extracted) | tvm_tile_route_03, f5db626 | met |
| Tile, hold at SS / FF | 0 ps | +22.9 / +6.2 ps | tvm_tile_route_03, f5db626 | met |
| Tile clock leaf spread | 30 ps share of 100 ps | 26.4 / 17.7 / 15.4 ps at SS / TT / FF | tvm_tile_route_03, f5db626 | met |
| Tile static IR drop | 0.5% | 0.210% | tvm_tile_route_03, f5db626 | met |
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks | tvm_tile_route_03, f5db626 | met |
| Top, setup at SS, global route | 1.0 GHz | -22.5 ps, TNS -0.23 ns | tvm_top_route_07, b3372e9 | open |
| Top, hold at SS / FF, global route | 0 ps | -34.6 / -29.2 ps (before the hold ECO) | tvm_top_route_07, b3372e9 | open |
| Top, global-route overflow | none | 0 | tvm_top_route_07, b3372e9 | met |
| Top, setup at SS, extracted (sign-off) | 0 ps | -45.7 ps, 129 of 25,197 endpoints, all u_xbar.bus_data[0]; -10.2 ps before the repair pass's route | tvm_top_eco_01, 0f1e4cf | open |
| Top, hold at SS / FF, extracted (sign-off) | 0 ps | met in both modes; final stage +7.3 / -0.5 ps | tvm_top_eco_01, 0f1e4cf | met at sign-off |
| Top, flat timing, func SS setup / FF hold | 0 ps | -65.2 / -8.2 ps (shift: met / -8.2 ps) | tvm_top_eco_01 (`make check-flat-timing`), 0f1e4cf | open |
| Top, detailed routing | no markers | 0 in a new session's incremental pass (1,326 in the repair pass's own session) | tvm_top_eco_01, 0f1e4cf | met; the stage's count is open |
| Top, signal layers | M2 to M7 | 1,727 nets on M8 | tvm_top_eco_01, 0f1e4cf | open |
| Top die area goal | 139,712 um2 | 139,712.03 um2 (outline at freeze) | tvm_top_eco_01 | open |
| Top, DRC | no violations | 176 M7 width (M7.W.2), 947 M8 spacing (M8.S.4, M8.S.5) | tvm_top_eco_01, 0f1e4cf | open |
| Top, data-pin slew | 320 ps | 83 pins over at SS, worst 376.7 ps | tvm_top_eco_01, 0f1e4cf | open |
| Top, clock-pin slew at TT | 60 ps | 61.7 ps, 2 of 11,438 pins (pclk) | tvm_top_eco_01, 0f1e4cf | open |
| Top, port skew | sign-off clock window | met | tvm_top_eco_01, 0f1e4cf | met |
| Top registers' clock spread | 30 ps share of 100 ps | 20.2 ps at SS (flat, 827.3 to 847.5 ps) | tvm_top_eco_01 (`make check-skew`), 0f1e4cf | met |
| Core skew, tile and top registers | 100 ps | 43.6 ps SS, 45.1 ps FF | tvm_top_eco_01 (`make check-skew`), 0f1e4cf | met |
| Top static IR drop, sustained workload | 2.5% | 1.55% VDD, 1.81% VSS | tvm_top_eco_01, 0f1e4cf | met |
| Top static IR drop, review case R2-4 | 2.5% | 2.01% / 1.85% estimated on the grid of commit 037dfb3; not run on the routed top | `doc/design_review.rst` R2-4 | open |
| Idle power ratio | 15% | 19.19% (19.66 of 102.44 mW, flat; clock 16.86 mW of the idle figure) | tvm_top_eco_01 (`make check-idle-power`), 0f1e4cf | open |
| Top power, sustained, TT | no limit | 71.91 mW | tvm_top_eco_01, 0f1e4cf | reported |
| SLVT share, tile / top / overall | 28% | 16.0% / 15.0% / 15.8% | tvm_top_eco_01 (`make check-slvt`), 0f1e4cf | met |
| Sustained input rate | 4.0 quads/cycle | 4.000 (random window order 4.000) | bench `workload`, 1953fad | met |
| Latency, acceptance to set | 16 cycles | 16 (farthest tile), 13 (nearest) | `make check-latency`, 1953fad | met |
| Tile outline | 2:1 at 54% | 2.000, 53.5% at floorplan | `make check-outline` | met |
| Channels | at most 12 um | 6.05 um | `make check-outline` | met |
| Scan chains | 350 flops | 237 (tile), 293 (top), every chain shifted | `make check-scan-shift`; `check-scan-shift-top` on tvm_top_eco_01 | met |
| Mutants, top / tile | 85% | 86.7% (26 of 30, control 18 of 20) / 93% (28 of 30) | `signoff --only mutants`, 1953fad (top), e3e35b7 (tile) | met |
| Hand-off views of both levels, read alone in OpenSTA | every mode and corner reads | passes; slack within 7.2 ps of the reports | `make handoff check-handoff`, tvm_top_eco_01 / tvm_tile_route_03, 6a75d95 | met |
| Root gates closed when idle (spec section 6) | within 10 edges | 8 edges, 543 checks, 0 violations | `make check-root-gate`, b83103b | met |
| Coverage, top | 90% lines and branches | 100% / 100% | `signoff --only coverage`, 1953fad | met |
| Top size (logic cells) | 1.5 times the planned 50,000 | size check passed; 55,619 cells synthesized | tvm_top_eco_01, 0f1e4cf | met |

Closed: the specification and model, the full RTL of both levels at 14
tiles (frozen), the testbench with every review case at any tile count,
mutants and coverage above their bars, the tile from RTL to a signed-off
GDS with its hand-off views, the top through detailed routing and the
ECO, with hand-off views of the routed top, to a sign-off run in which hold, port skew, IR drop under the
sustained workload, LVS, power and the other checks not listed below
pass, and the project's own latency, four-state, SLVT, outline,
scan-shift (every chain of both levels, the top's on the netlist of
tvm_top_eco_01), leaf-spread, core-skew and root-gate checks.

Open (figures of tvm_top_eco_01, flow of commit 0f1e4cf):

- Signal routing on M8. Since tvm_top_route_05 the top routes signals
  on M2 to M8, because global routing on M2 to M7 overflowed in the
  intake's stretch; the specification, and the sign-off's layer limit,
  keep signals on M2 to M7. 1,727 nets use M8, and the 947 M8 spacing
  markers of the DRC run lie in the spine, where those wires run
  beside its M8 straps (not traced further).
  Routing on M2 to M7 again needs the intake's congestion solved
  (`runs/tvm_top_place_05.rst` lists what was tried).
- The ECO's repair pass counted 1,326 markers at the end of its route.
  After DRT-1231 it calls the router again in the failed session, which
  keeps the router's state from the failed call; read back in a new
  session, the database gave no marker. The retry should continue in a
  new session, so that the stage's own count holds. 616 of the 896 hold
  buffers lie at x 0 to 50 um, where hold on the quad inputs is repaired
  against a clock insertion of about 895 ps.
- Setup at SS: -45.7 ps on 129 endpoints of u_xbar.bus_data[0], from
  -10.2 ps before the repair pass's route; flat timing gives -65.2 ps
  at SS and hold -8.2 ps at FF.
- Data-pin slew (83 pins over 320 ps at SS, on select nets of 20 to 28
  loads), clock-pin slew at TT (2 pclk pins at 61.7 ps), and 176 M7
  width markers (M7.W.2) not yet traced.
- IR drop under review case R2-4 has been estimated (2.01% / 1.85% on
  the grid of commit 037dfb3) and not run on the routed top.
- The die-area goal: the locked goal gives the outline at freeze as
  139,712 um2, and that unchanged outline is 139,712.03 um2.
- Idle power: 19.66 of 102.44 mW (19.19%, limit 15%) on the flat top
  with the bench's activity at TT, where the first pass gave 12.70%.
  16.86 mW of the idle figure is clock power, in the top's tree that
  keeps running while the tiles' root gates are closed. How much of it
  the trim's delay chains take (they hold the top registers about
  100 ps later to meet the tiles' taps) has not been measured.
- `make signoff` has not yet run as one command from a clean checkout.
  From an empty build/ it needs the top's detailed route, which takes
  longer than a working session on its own; with the resumable route
  stage the same command, run again, continues where it stopped.
- Hold inside the tile is thin at FF (+6.2 ps).
- The top's mutant figure (26 of 30) is exactly the bar. Two of the
  four survivors are equivalent and one is equivalent for a legal reset.
  The two that change only power cannot be seen by a testbench that
  stays at the ports, which is all the sign-off allows, and the project
  check `make check-root-gate` (a probe on each tile's root clock gate)
  kills them on hand-made mutants; the sign-off's figure does not count it
  (`doc/rtl_changes.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, tile ports, design review |
| `rtl/` | SystemVerilog of both levels |
| `model/` | Bit-exact Python model and its unit tests |
| `tests/` | Case generator and the generated cases |
| `tb/` | Self-checking top-level testbench |
| `flow/` | Constraints by mode, synthesis and OpenROAD stages |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Run table, run records, sign-off figures and layout pictures |

## Build and test

    bash .ci/run

runs the checks that CI runs (`make ci`): the model's unit tests, the
generated cases, `signoff` on the bench with mutants, the tile flow
through placement with its floorplan check, and the early constraint
checks of both levels, with coverage. Each flow stage has its own
target (`make tile-synth` to `make tile-views`, `make top-synth`,
`top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`,
`top-eco` (the clock trim on the routed database), `top-eco2` (setup
and hold repair on the trimmed route) and `top-final`), writes its own database under `build/`, and reruns
only when the content of its inputs changes. `make top-marker-map
TOP_MARKER_RUN=name` draws the detailed router's markers over the die.
`make signoff-tile` and `make signoff-top` run each level's sign-off. `make signoff` rebuilds
both levels from RTL to GDS with their hand-off views, runs both
sign-offs and then every project check, and lists each step's verdict
in `build/signoff/steps.txt`.

## Tools

The project needs the installed EDA tools (Yosys with read_slang,
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout) and the machine's `signoff` command,
which is the project's sign-off.
