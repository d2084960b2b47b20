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

![tvm_top of 12 tiles after the ECO's repair pass](runs/tvm_top_route_09.png)

The picture is the routed 12-tile top of run tvm_top_route_09 after its
ECO passes. The routed tile, the placed tops, the congestion and marker
maps and the IR map are in `runs/`.

## Status

The design is not signed off. The tile is: `make signoff-tile` gives
SIGNOFF PASS for `tvm_tile` on the build of commit f5db626 (run
tvm_tile_route_03). The top's last sign-off run is that of the 12-tile
top of tvm_top_route_09 (flow of commit 8bb6726, RTL of commit d2f5e50;
`runs/tvm_top_route_09.rst`), and it gives SIGNOFF FAIL.

That top was routed to measure the classes after global routing: its
detailed route was started past the route stage's floor of -30 ps
(setup -50.4 ps at global route) by a command-line setting, and a build
from the committed files stops there. It routed without a marker in 43
minutes, both ECO passes and the final stage ran, and the sign-off
passed DRC, LVS, clocks (clock-pin slew and port skew), power, the grid,
equivalence, gate-level simulation, crossings, the bench, mutants and
coverage, static IR drop (1.47% on VDD and 1.92% on VSS against 2.5%),
routing (signals on M2 to M7) and the die-area goal (139,700 um2). It
missed setup at SS (-65.0 ps on 386 endpoints), hold on two scan_in to
SI endpoints (-4.7 ps at SS, -14.2 ps at FF), data-pin slew (39 pins
over 320 ps, worst 372.9 ps) and a buffer at one chain head
(scan_in[183]), and its levels check found the tile's sign-off report
older than the top's RTL changes. The pending rows of DRC, clock slew,
routing, the die-area goal and the record are removed, since nothing
fails under them any more, and the run's figures are in
`runs/signoff.csv`.

The worst setup class of that run, the dispatch path from
u_intake.lane_eligible to u_xbar.bus_data[0] (about 960 ps of logic),
is answered in the RTL by change 7 (commit 0ddfdf5), a dispatch select
register after the one-hot slot select. It adds one cycle to the quad
path, which then takes 16 cycles at the farthest tiles, the limit, so
the design supports 12 tiles only. With it (run tvm_top_route_10, same
flow) setup is +72.1 ps after placement, -36.0 ps with TNS -143 ps after
global-route repair, and -50.0 ps with TNS -423 ps on 52 endpoints once
routed and extracted, against -86.7 ps and -7,881 ps on 458 endpoints
before. The worst paths left are clock-gate enables in the intake,
whose gates see the clock about 170 ps before their registers. The top
has not yet been built from the committed RTL through the ECO and
sign-off.

The changes since the 14-tile sign-off run (tvm_top_eco_01) each answer
one of its misses or of the 12-tile runs':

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
  quads per cycle). With the new sizes it runs at 4.000.
- Delay chains of BUFx3 in place of BUFx12f (commit 8ca7264). They drew
  11.1 of the 19.7 mW of idle power on the 14-tile top.
- Four cut columns in the M6 to M9 stacks over the tiles (commit 8ca7264),
  which keep their M7 landings to 0.63 um against the 0.64 um maximum
  width (M7.W.2).
- Repair at global route keeps a 20% slew margin (commit 3ae5c08), and
  the clock tree gets no non-default rule (commit 9a8c3e1).
- Each ECO pass routes in sessions of its own (commit 8c039b3).
- West pins kept apart (commit 90ed7f9): the pin placer had packed the
  quad stream's 646 pins into 40 um, and global routing overflowed there.
- Global routing at 0.25 on M2 to M4 (commit 8a6be34). At the placement's
  adjustments it detoured the clock trunks of the intake's stretch to
  3.7 times their length (top registers' spread 248 ps, setup -551.5 ps).
  The placer keeps its own adjustments. Repair at global route ends with
  a full global route (commit 8bb6726).
- The dispatch select register (commit 0ddfdf5, above), with an assertion
  at the crossbar that a tile's in_valid follows its in_wake, which fails
  every bench run when the wake is one cycle early or late.

RTL freeze is declared at commit 4131041. Since then an RTL change needs
a reason from a report, a review or a failing test, and
`doc/rtl_changes.rst` lists each one with its reason.

Each figure below names the run and commit that made it. Figures of the
top marked "14 tiles" are from the top before the change to 12 tiles.
Runs tvm_top_route_09 and tvm_top_route_10 are on flow commit 8bb6726;
their figures of the layout do not yet come from the committed RTL.
Rows marked open are in `signoff/pending` or in the list that follows.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Tile, setup at SS | 1.0 GHz | +2.2 ps, TNS 0 (routed, extracted) | tvm_tile_route_03, f5db626 | met |
| Tile, hold at SS / FF | 0 ps | +22.9 / +6.2 ps | tvm_tile_route_03, f5db626 | met |
| Tile clock leaf spread | 30 ps share of 100 ps | 26.4 / 17.7 / 15.4 ps at SS / TT / FF | tvm_tile_route_03, f5db626 | met |
| Tile static IR drop | 0.5% | 0.210% | tvm_tile_route_03, f5db626 | met |
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks | tvm_tile_route_03, f5db626 | met |
| Top, global-route overflow on M2 to M7 (placement) | none | 0 edges (12 tiles) | tvm_top_route_10, 0ddfdf5 | met |
| Top, global-route overflow on M2 to M7 (after the tree) | none | 0 edges (12 tiles, routing adjustments 0.25) | tvm_top_route_09, 8a6be34 | met |
| Top, setup at SS, placement with ideal clocks | 1.0 GHz | +72.1 ps (12 tiles, RTL change 7) | tvm_top_route_10, 0ddfdf5 | met at placement |
| Top, setup at SS, extracted (sign-off) | 0 ps | -65.0 ps, 386 endpoints (12 tiles, RTL before change 7); -50.0 ps, 52 endpoints routed before the ECO with change 7 | tvm_top_route_09, 8bb6726 (sign-off); tvm_top_route_10, 0ddfdf5 | open |
| Top, hold at SS / FF, extracted (sign-off) | 0 ps | -4.7 / -14.2 ps, 2 scan_in to SI endpoints (12 tiles) | tvm_top_route_09, 8bb6726 | open |
| Top, flat timing, func SS setup / FF hold | 0 ps | -65.2 / -8.2 ps (14 tiles) | tvm_top_eco_01 (`make check-flat-timing`), 0f1e4cf | open |
| Top, signal layers | M2 to M7 | met (12 tiles) | tvm_top_route_09, 8bb6726 | met |
| Top die area goal | 139,712 um2 | 139,700 um2 (12 tiles) | tvm_top_route_09, 8bb6726 | met |
| Top, DRC | no violations | no judged marker (12 tiles; the deck runs on 294 of 1,470 windows) | tvm_top_route_09, 8bb6726 | met |
| Top, LVS (metal and vias traced to the cells' pins) | no short or open | met (12 tiles) | tvm_top_route_09, 8bb6726 | met |
| Top, data-pin slew | 320 ps | 39 pins over at SS, worst 372.9 ps (12 tiles) | tvm_top_route_09, 8bb6726 | open |
| Top, buffers at the ports | every port | scan_in[183] reaches u_regs.core_index[0]/SI without a buffer (12 tiles) | tvm_top_route_09, 8bb6726 | open |
| Top, clock-pin slew at TT | 60 ps | met (12 tiles) | tvm_top_route_09, 8bb6726 | met |
| Top, port skew | sign-off clock window | met (12 tiles) | tvm_top_route_09, 8bb6726 | met |
| Core skew, tile and top registers | 100 ps | 43.6 ps SS, 45.1 ps FF (14 tiles) | tvm_top_eco_01 (`make check-skew`), 0f1e4cf | open until rerun |
| Top static IR drop, sustained workload | 2.5% | 1.47% VDD, 1.92% VSS (12 tiles) | tvm_top_route_09, 8bb6726 | met (layout not signed off) |
| Top static IR drop, review case R2-4 | 2.5% | 1.91% VDD, 2.03% VSS (14 tiles; sign-off cannot judge the case, `make check-ir-neighbours` stands in) | tvm_top_eco_01, check of 8c8ff69 | open (tool) |
| Idle power ratio | 15% | 12.55% (idle 11.05 mW of 88.02 mW sustained, flat 12-tile top at TT) | tvm_top_route_09 (`make check-idle-power`), 8bb6726 | met (layout not signed off) |
| SLVT share, tile / top / overall | 28% | 16.0% / 15.0% / 15.8% (14 tiles) | tvm_top_eco_01 (`make check-slvt`), 0f1e4cf | open until rerun |
| Sustained input rate | 4.0 quads/cycle | 4.000 at 12 tiles | bench `workload`, function sign-off on 0ddfdf5 | met |
| Latency, acceptance to set | 16 cycles | 16 (farthest tile), 14 (nearest), 12 tiles | `check_latency.py`, 0ddfdf5 | met, at the limit |
| Tile outline | 2:1 at 54% | 2.000, 53.5% at floorplan | `make check-outline` | met |
| Channels | at most 12 um | 6.048 um | floorplan of 3ae5c08 | met |
| Scan chains | 350 flops | 237 (tile); the 12-tile top's not yet shifted | `make check-scan-shift` | open for the top |
| Mutants, top / tile | 85% | 90% (27 of 30, control 20 of 20) / 93% (28 of 30) | `signoff --only mutants`, 0ddfdf5 (top), e3e35b7 (tile) | met |
| Coverage, top | 90% lines and branches | 100% / 100% | `signoff --only coverage`, 0ddfdf5 | met |
| Root gates closed when idle (spec section 6) | within 10 edges | 7 edges, 0 violations in 543 checks (12 tiles) | `check_root_gate.py`, 0ddfdf5 | met |
| Hand-off views of both levels, read alone in OpenSTA | every mode and corner reads | passes on the 14-tile top | `make handoff check-handoff`, 6a75d95 | open until rerun |

Closed: the specification and model, the full RTL of both levels (frozen,
with the recorded changes), the testbench with every review case at any
tile count, mutants and coverage above their bars, the tile from RTL to a
signed-off GDS with its hand-off views, and the project's own latency,
four-state, outline, tile scan-shift and root-gate checks at 12 tiles.
On the routed 12-tile top of tvm_top_route_09, sign-off passes DRC,
LVS, clocks (clock-pin slew and port skew), power and the grid, and the
idle-power ratio is 12.55%.

Open:

- The top built from the committed RTL. The sign-off run above is on the
  RTL before change 7, and its route was started past the route stage's
  floor. Setup misses by 65.0 ps on 386 endpoints there; with change 7
  the routed top reads -50.0 ps on 52 endpoints before its ECO
  (tvm_top_route_10), the worst now clock-gate enables of the intake,
  whose gates see the clock about 170 ps ahead of their registers. The
  next run builds the committed RTL from synthesis and mends that class.
- Hold misses on two scan_in to SI endpoints (-14.2 ps at FF), data-pin
  slew (39 pins over 320 ps) and an unbuffered chain head (scan_in[183])
  on the same run, each in `signoff/pending` with its cause.
- The tile's sign-off report predates the top's RTL changes, which the
  top's levels check counts; `make signoff` runs the tile's sign-off
  again.
- Flat timing, core skew, the SLVT share, the top's scan shift, the
  review case R2-4 (`make check-ir-neighbours`) and the hand-off views
  have not been run on a 12-tile top; their rows give the 14-tile figures.
- The issue queue can refuse one beat when its 16 entries belong to only
  three tiles: 5 of 240 generated sustained streams at 12 tiles lost one
  cycle (the committed case does not), before and after change 7. A
  17-entry queue gave 4.000 on all of them and is not made
  (`doc/spec.rst` section 3.1.1).
- Change 7 sets the farthest tiles on edge 16, the latency limit, so the
  design supports 12 tiles only.
- IR drop under review case R2-4 cannot be judged by sign-off, which
  counts every copy of the tile with one power (a `tool:` row in
  `signoff/pending`). The project's `make check-ir-neighbours` stands in:
  1.91% VDD and 2.03% VSS on the routed 14-tile top.
- The wake assertion checks only that a wake precedes each valid. The
  testbench alone does not see a wake one cycle early, and mutants and
  gate-level runs read the RTL without assertions.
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
Verilator, Icarus Verilog, KLayout, and ImageMagick for `make top-picture`) and the machine's `signoff` command,
which is the project's sign-off.
