<!-- ============================================================== -->
<!-- README.md: overview and status of the marker                   -->
<!-- ============================================================== -->

# Niaouli-TVM

Niaouli-TVM is the texel-space visibility marker of an object-space-shading
GPU. It takes visible 2x2 pixel quads, four per cycle, finds the mip level
and the 8x8-texel blocks that each quad's bilinear footprints touch, marks
them in a double-buffered occupancy bitmap per open texture window, and
drains closed windows as 64-bit shading-work records. It is built on ASAP7
at 1.0 GHz as NUM_TILES = 12 copies of one hardened tile (`tvm_tile`) on
the spine of a top level (`tvm_top`), two rows of six tiles on a die of
693.576 x 201.420 um. The tile count and the 89.1 um spine follow from the
spine's routing capacity inside the die-area goal (`doc/spec.rst`
section 4.2, `runs/tvm_top_place_06.rst`).

![tvm_top of 14 tiles after the ECO's repair pass](runs/tvm_top_eco_01.png)

The picture is the last routed top, the 14-tile top of run tvm_top_eco_01
(809.784 x 172.530 um). The 12-tile top has not been routed yet. The
routed tile, the placed tops, the congestion and marker maps and the IR
map are in `runs/`.

## Status

The design is not signed off. The tile is: `make signoff-tile` gives
SIGNOFF PASS for `tvm_tile` on the build of commit f5db626 (run
tvm_tile_route_03). The top's last sign-off run is that of the 14-tile
top of tvm_top_eco_01 (flow of commit 0f1e4cf; `runs/tvm_top_eco_01.rst`),
and it gives SIGNOFF FAIL. The top is now being rebuilt with 12 tiles.

That run passed hold in both modes, port skew, static IR drop (1.55% on
VDD and 1.81% on VSS against 2.5%), LVS without shorts, mutants and power,
and the project's core-skew check gave 43.6 ps at SS against 100 ps. It
missed setup at SS (-45.7 ps), data-pin slew (83 pins over 320 ps),
clock-pin slew at TT (61.7 ps on 2 pclk pins), routing (1,727 signal nets
on M8, where the specification routes signals on M2 to M7), DRC (176 M7
width and 947 M8 spacing markers) and the die-area goal (139,712.03 um2
against 139,712). Idle power was 19.19% against 15%.

The changes since that run each answer one of those misses:

- Twelve tiles on an 89.1 um spine (commit 3ae5c08). With 14 tiles the
  60 um spine cannot carry the top's horizontal wiring on M2, M4 and M6:
  global routing on M2 to M7 overflowed on 33,224 edges at the flow's
  density (tvm_top_place_06, trial A7). Twelve tiles, the low end of the
  count that the requirements accept, leave room in the die-area goal for
  an 89.1 um spine, and the same placement overflows on 1 edge (trial A6).
  Signals route on M2 to M7 again, and the die is 139,700 um2. The bench,
  model, cases and checks follow (commit 2259220), and the documents
  (commit 2c5d408), with nine review cases for the change in
  `doc/design_review.rst`.
- Payload columns of 7, 7, 8 and 10 slots (commit d2f5e50). At 12 tiles
  the bench's sustained run refused one beat with column 3 full (3.998
  quads per cycle). With the new sizes it runs at 4.000, and the function
  sign-off (lock, design, bench, mutants 27 of 30, coverage 100%) passes.
- Delay chains of BUFx3 in place of BUFx12f (commit 8ca7264). They drew
  11.1 of the 19.7 mW of idle power; BUFx3 costs about a third as much per
  ps of delay.
- Four cut columns in the M6 to M9 stacks over the tiles (commit 8ca7264),
  which keep their M7 landings to 0.63 um against the 0.64 um maximum
  width (M7.W.2).
- Repair at global route keeps a 20% slew margin (commit 3ae5c08), and
  the clock tree gets no non-default rule (commit 9a8c3e1), which global
  routing otherwise gave up one net at a time.
- Each ECO pass routes in sessions of its own (commit 8c039b3): the
  repair pass of tvm_top_eco_01 counted 1,326 markers after a second
  router call in its failed session, where a new session found none.

RTL freeze is declared at commit 4131041. Since then an RTL change needs
a reason from a report, a review or a failing test, and
`doc/rtl_changes.rst` lists each one with its reason.

Each figure below names the run and commit that made it. Figures of the
top marked "14 tiles" are from the top before the change to 12 tiles.
Rows marked open are in `signoff/pending` or in the list that follows.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Tile, setup at SS | 1.0 GHz | +2.2 ps, TNS 0 (routed, extracted) | tvm_tile_route_03, f5db626 | met |
| Tile, hold at SS / FF | 0 ps | +22.9 / +6.2 ps | tvm_tile_route_03, f5db626 | met |
| Tile clock leaf spread | 30 ps share of 100 ps | 26.4 / 17.7 / 15.4 ps at SS / TT / FF | tvm_tile_route_03, f5db626 | met |
| Tile static IR drop | 0.5% | 0.210% | tvm_tile_route_03, f5db626 | met |
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks | tvm_tile_route_03, f5db626 | met |
| Top, global-route overflow on M2 to M7 (placement) | none | 1 edge (12 tiles); 33,224 (14 tiles) | tvm_top_place_06, 3ae5c08 | open until routed |
| Top, global-route overflow on M2 to M7 (after the tree) | none | 198 edges (12 tiles) | tvm_top_route_08, d2f5e50 | open |
| Top, setup at SS, placement with ideal clocks | 1.0 GHz | +23.9 ps (12 tiles) | tvm_top_place_06, 3ae5c08 | met at placement |
| Top, setup at SS, extracted (sign-off) | 0 ps | -45.7 ps, 129 endpoints (14 tiles) | tvm_top_eco_01, 0f1e4cf | open |
| Top, hold at SS / FF, extracted (sign-off) | 0 ps | met in both modes (14 tiles) | tvm_top_eco_01, 0f1e4cf | open until rerun |
| Top, flat timing, func SS setup / FF hold | 0 ps | -65.2 / -8.2 ps (14 tiles) | tvm_top_eco_01 (`make check-flat-timing`), 0f1e4cf | open |
| Top, signal layers | M2 to M7 | 1,727 nets on M8 (14 tiles) | tvm_top_eco_01, 0f1e4cf | open |
| Top die area goal | 139,712 um2 | 139,700 um2 (12 tiles, floorplan); 139,712.03 (14 tiles) | floorplan of 3ae5c08 | open until signed off |
| Top, DRC | no violations | 176 M7.W.2, 947 M8.S.4 / M8.S.5 (14 tiles) | tvm_top_eco_01, 0f1e4cf | open |
| Top, data-pin slew | 320 ps | 83 pins over at SS (14 tiles) | tvm_top_eco_01, 0f1e4cf | open |
| Top, clock-pin slew at TT | 60 ps | 61.7 ps, 2 pclk pins (14 tiles) | tvm_top_eco_01, 0f1e4cf | open |
| Top, port skew | sign-off clock window | met (14 tiles) | tvm_top_eco_01, 0f1e4cf | open until rerun |
| Core skew, tile and top registers | 100 ps | 43.6 ps SS, 45.1 ps FF (14 tiles) | tvm_top_eco_01 (`make check-skew`), 0f1e4cf | open until rerun |
| Top static IR drop, sustained workload | 2.5% | 1.55% VDD, 1.81% VSS (14 tiles) | tvm_top_eco_01, 0f1e4cf | open until rerun |
| Top static IR drop, review case R2-4 | 2.5% | 1.91% VDD, 2.03% VSS (14 tiles; sign-off cannot judge the case, `make check-ir-neighbours` stands in) | tvm_top_eco_01, check of 8c8ff69 | open (tool) |
| Idle power ratio | 15% | 19.19% (14 tiles, BUFx12f chains) | tvm_top_eco_01 (`make check-idle-power`), 0f1e4cf | open |
| SLVT share, tile / top / overall | 28% | 16.0% / 15.0% / 15.8% (14 tiles) | tvm_top_eco_01 (`make check-slvt`), 0f1e4cf | open until rerun |
| Sustained input rate | 4.0 quads/cycle | 4.000 at 12 tiles | bench `workload`, function sign-off on d2f5e50 | met |
| Latency, acceptance to set | 16 cycles | 15 (farthest tile), 13 (nearest), 12 tiles | `check_latency.py`, d2f5e50 | met |
| Tile outline | 2:1 at 54% | 2.000, 53.5% at floorplan | `make check-outline` | met |
| Channels | at most 12 um | 6.048 um | floorplan of 3ae5c08 | met |
| Scan chains | 350 flops | 237 (tile); the 12-tile top's not yet shifted | `make check-scan-shift` | open for the top |
| Mutants, top / tile | 85% | 90% (27 of 30, control 20 of 20) / 93% (28 of 30) | `signoff --only mutants`, d2f5e50 (top), e3e35b7 (tile) | met |
| Coverage, top | 90% lines and branches | 100% / 100% | `signoff --only coverage`, d2f5e50 | met |
| Root gates closed when idle (spec section 6) | within 10 edges | 7 edges, 0 violations (12 tiles) | `check_root_gate.py`, d2f5e50 | met |
| Hand-off views of both levels, read alone in OpenSTA | every mode and corner reads | passes on the 14-tile top | `make handoff check-handoff`, 6a75d95 | open until rerun |

Closed: the specification and model, the full RTL of both levels (frozen,
with the recorded changes), the testbench with every review case at any
tile count, mutants and coverage above their bars, the tile from RTL to a
signed-off GDS with its hand-off views, and the project's own latency,
four-state, outline, tile scan-shift and root-gate checks at 12 tiles.

Open:

- The 12-tile top from its global route to sign-off. Its first flow run
  (`runs/tvm_top_route_08.rst`, RTL of d2f5e50) placed at +20.7 ps with
  no overflow and built its tree at -39.8 ps, hold met, but its global
  route stopped with 198 overflowed edges, 94 of them just inside the west
  edge, where the pin placer had packed the quad stream's 646 pins into
  40 um. The stages were started again from the floorplan with the pins
  spread (commit 90ed7f9): placement at +8.8 ps with 3 overflowed edges
  at the placement stage's global route, and the tree and global route
  still running. Every top figure in the table that says
  "14 tiles" is to be measured again on it.
- The issue queue can refuse one beat when its 16 entries belong to only
  three tiles: 5 of 240 generated sustained streams at 12 tiles lost one
  cycle (the committed case does not). A 17-entry queue gave 4.000 on all
  of them, but adds a scan level to the top's worst setup path, and is not
  made (`doc/spec.rst` section 3.1.1).
- IR drop under review case R2-4 cannot be judged by sign-off, which
  counts every copy of the tile with one power (a `tool:` row in
  `signoff/pending`). The project's `make check-ir-neighbours` stands in:
  1.91% VDD and 2.03% VSS on the routed 14-tile top, not yet run on the
  12-tile top.
- Idle power was 19.19% on the 14-tile top; the BUFx3 chains are expected
  to bring it under 15% and are not yet measured.
- `make signoff` has not yet run as one command from a clean checkout. The
  top's detailed route takes hours, and with the resumable route stage the
  same command, run again, continues where it stopped.
- Hold inside the tile is thin at FF (+6.2 ps).
- The top's mutant survivors (3 of 30) are equivalent or change only power,
  as `doc/rtl_changes.rst` explains; `make check-root-gate` kills the
  power-only ones on hand-made mutants.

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
and hold repair on the trimmed route) and `top-final`), writes its own
database under `build/`, and reruns only when the content of its inputs
changes. Each ECO pass runs as a repair session, one or more route
sessions and a check session. `make top-marker-map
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
