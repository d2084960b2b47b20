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

![tvm_top after one pass of detailed routing](runs/tvm_top_final.png)

The picture shows the top of its first full pass (tvm_top_final_01),
after one pass of the detailed router, with the fourteen tiles above and
below the spine. The routed tile, the placed top and the congestion maps
are in `runs/` (`tvm_tile_route.png`, `tvm_top_place.png`,
`tvm_top_route_06_congestion.png`).

## Status

The tile is signed off and the top is not. `make signoff-tile` gives
SIGNOFF PASS for `tvm_tile` on the build of commit f5db626 (run
tvm_tile_route_03). The top's last full pass (tvm_top_final_01, flow of
commit 6492165) gives SIGNOFF FAIL, with each miss in `signoff/pending`.
The flow of commit b3372e9 takes the top to global route with setup
within the route stage's floor (tvm_top_route_07): -22.5 ps at SS with
TNS -0.23 ns, no overflow, hold -34.6 ps at SS and -29.2 ps at FF for
the hold ECO, and the top registers' clock spread at 30.7 ps. Its
detailed route is resumable (commit da03055): the router writes a
snapshot after each pass, and a later `make top-route` continues from
the last one with one incremental pass and the rest of the router's
schedule. The first call reached 345 markers after pass 10 (5 h 31 min
on twelve threads). Resumed from there, the route first kept about 650
extra M1 and M2 spacing markers: the router judges read-back wires of
the clock tree's nets against their double-spacing rule at the rails
and pins, which it had not done when it made them (353 such markers on
the signed-off tile's final database, 0 without the rule). With the
rule taken off before a routed database is routed again (commit
5229643), the resumed route ended the router's schedule in 47 minutes
with 109 markers, all in the intake's stretch of the spine
(`runs/tvm_top_route_07_markers.png`, `runs/tvm_top_route_07.rst`).

The post-route ECO (`make top-eco`) trims the register tree's branches,
the tile tree's taps and both roots on the extracted route, repairs
setup by threshold swaps, sizing and pin swaps, repairs hold, and
routes what it changed. On the routed top (tvm_top_route_07, commit
5229643) it took setup at SS from -105.4 ps (TNS -14.3 ns) to -31.7 ps
(TNS -0.16 ns, 23 endpoints) before its route, with the branch means
within 2.7 ps and the top registers' spread at 19.2 ps on placement
estimates for the trim's nets. Hold repair added 753 buffers for
660 endpoints within its 10 ps margin, and the ECO's router call
had 19,646 markers after its first pass and 2,011 after its second; it
was still running when this session landed (`runs/tvm_top_route_07.rst`).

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
| Top, extracted, func SS / FF | 1.0 GHz, hold 0 | setup -198.9 ps; hold -50.6 ps at FF | tvm_top_final_01, 6492165 | open |
| Top, detailed routing | no markers | 109 after the router's schedule, x 100 to 250 um | tvm_top_route_07 (resumed), 5229643 | open |
| Top, setup after the ECO's repair, extracted | 0 ps | -31.7 ps, TNS -159.7 ps, 23 endpoints (before the ECO route) | tvm_top_route_07 ECO, 5229643 | open |
| Top registers' clock spread | 30 ps share of 100 ps | 30.7 ps at global route; 19.2 ps after the ECO's trim, trim nets on placement estimates | tvm_top_route_07, b3372e9; ECO 5229643 | open |
| Core skew, tile and top port registers | 100 ps | 137.9 ps SS, 74.5 ps FF | tvm_top_final_01 (`make check-skew`) | open |
| Top static IR drop | 2.5% | 9.99% VDD, 14.70% VSS; 1.16% / 1.55% estimated on the grid of commit 037dfb3 | tvm_top_final_01; estimate in `doc/design_review.rst` R2-4 | open |
| Idle power ratio | 15% | 12.70% (11.59 of 91.27 mW, flat) | tvm_top_final_01 (`make check-idle-power`) | met on the first pass |
| Top power, sustained, TT | no limit | 62.05 mW | tvm_top_final_01 | reported |
| SLVT share, tile / top / overall | 28% | 15.9% / 20.4% / 16.6% | tvm_top_final_01 (`make check-slvt`) | met |
| Sustained input rate | 4.0 quads/cycle | 4.000 (random window order 4.000) | bench `workload`, 1953fad | met |
| Latency, acceptance to set | 16 cycles | 16 (farthest tile), 13 (nearest) | `make check-latency`, 1953fad | met |
| Tile outline | 2:1 at 54% | 2.000, 53.5% at floorplan | `make check-outline` | met |
| Channels | at most 12 um | 6.05 um | `make check-outline` | met |
| Scan chains | 350 flops | 237 (tile), 290 (top), every chain shifted | `make check-scan-shift`, `check-scan-shift-top` | met |
| Mutants, top / tile | 85% | 86.7% (26 of 30, control 18 of 20) / 93% (28 of 30) | `signoff --only mutants`, 1953fad (top), e3e35b7 (tile) | met |
| Root gates closed when idle (spec section 6) | within 10 edges | 8 edges, 543 checks, 0 violations | `make check-root-gate`, b83103b | met |
| Coverage, top | 90% lines and branches | 100% / 100% | `signoff --only coverage`, 1953fad | met |
| Top size (logic cells) | 1.5 times the planned 50,000 | 50,430 after layout | tvm_top_final_01 | met |

Closed: the specification and model, the full RTL of both levels at 14
tiles (frozen), the testbench with every review case at any tile count,
mutants and coverage above their bars, the tile from RTL to a signed-off
GDS with its hand-off views, the top through global routing within the
route stage's setup floor, and the project's own latency, four-state,
SLVT, outline, scan-shift (every chain of both levels), leaf-spread and
root-gate checks.

Open:

- Detailed routing of the top. The route ended the router's schedule
  with 109 markers (tvm_top_route_07, resumed after pass 10 on the flow
  of commit 5229643), on the placement of tvm_top_route_06 with the
  tree of tvm_top_route_07; all lie in the intake's stretch of the
  spine, 74 of them between x 150 and 200 um
  (`runs/tvm_top_route_07_markers.png`).
  Raising the placer's routability target, padding cells near overflow,
  a payload region, density 0.45 and a coarser M5 grid were tried and
  none was kept (`runs/tvm_top_place_05.rst`). Global routing with 0.65 /
  0.50 / 0.40 / 0.15 on M2 / M3 / M4 / above overflows where the router
  fails, and is the predictor for the next placement. The ECO's own
  router call, after 753 hold buffers and the clock trim, started from
  19,646 markers and had not ended when this session landed.
- The top registers' clock spread, 30.7 ps at global route against
  the 30 ps share (tvm_top_route_07). The ECO's trim on the routed top
  gave 19.2 ps with its own nets on placement estimates; the figure on
  the ECO's route is open.
- Setup on extracted parasitics: -105.4 ps on the routed top, -31.7 ps
  (23 endpoints) after the ECO's setup repair, which stopped there
  (RSZ-0062); the figure after the ECO route is open.
- The top's IR drop, slew, clock slew, port skew and core skew, which
  are judged only on a routed top. The grid of commit 037dfb3 is
  estimated at 1.55% VSS and 1.16% VDD, and 2.01% / 1.85% under review
  case R2-4.
- `make signoff` has not yet run as one command from a clean checkout.
  From an empty build/ it needs the top's detailed route, which takes
  longer than a working session on its own; with the resumable route
  stage the same command, run again, continues where it stopped.
- Hold inside the tile is thin at FF (+6.2 ps), and the top's flat
  timing has not yet been run against the new views.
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
