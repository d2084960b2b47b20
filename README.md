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

![tvm_top of 12 tiles after its third ECO pass](runs/tvm_top_route_11.png)

The picture is the routed 12-tile top of run tvm_top_route_11 after its
ECO passes. The routed tile, the placed tops, the congestion and marker
maps and the IR map are in `runs/`.

## Status

The design is not signed off. The tile is: `signoff run
signoff/tvm_tile.toml --record` gives SIGNOFF PASS for `tvm_tile` on
commit ddbdd2b (layout of run tvm_tile_route_03, figures in
`runs/signoff.csv`). The top's last sign-off run is that of the 12-tile
top of tvm_top_route_11 (flow of commit b1cbc01, RTL of commit 0ddfdf5,
sign-off with `--record` on commit bd9020d; `runs/tvm_top_route_11.rst`),
and it gives SIGNOFF FAIL on two items:

- setup at SS misses by 14.6 ps on 3 of 23,606 endpoints (TNS
  -15.8 ps), two bits of the first drain station's drop sum fed from
  tile 0 and one clock-gate enable of the intake (-0.7 ps);
- five output buffers of tile scan chains (scan_out[92] and four more)
  exceed the 320 ps slew limit, worst 328.4 ps.

The other 26 checks pass: lock, size, design, structure, equivalence,
coverage, bench, RTL, placement, gate-level simulation, mutants, LVS,
crossings, DRC, parasitics, corners, grid, constraints, exceptions,
clocks (clock-pin slew 43.3 ps at TT, port skew 18.2 ps at SS), SDC,
macros, power (58.49 mW on the sustained workload at TT), static IR
drop (1.274% on VDD and 1.841% on VSS against 2.5%), routing (signals
on M2 to M7, no open or short) and the goals (die area 139,700 um2).
Hold passes with +1.3 ps at worst. The levels check failed only on its
pending row, since the tile's report now postdates the RTL, and the row
is removed, as are those of hold and of the port buffers. The run's
figures are in `runs/signoff.csv`.

That top was built from the committed RTL from synthesis with the
committed flow and no command-line setting: its global route after
repair read -6.5 ps, above the route stage's floor of -30 ps, and the
detailed route ended without a marker in 37.5 minutes. Its third ECO
pass ran by the recipe of `flow/top.mk` in a copy of the build folder,
while a sign-off of the two-pass database had started. The changes of
this run each answer a miss of tvm_top_route_09 or tvm_top_route_10:

- Small clock gates whose enables arrive late drive their registers
  directly as ICGx3 (commit de4bba4). The tree builder had put two
  levels of buffers under the intake's 16-register gates, so the gates
  took the clock 170 ps ahead of their registers. Setup after
  global-route repair went from -36.0 ps (TNS -143 ps) to -6.5 ps
  (TNS -12.7 ps).
- Each top scan chain starts at a buffer (commit de4bba4), which closes
  the port-buffer item of scan_in[183].
- The ECO's repair pass repairs slew on the extracted parasitics, and a
  third pass repairs again on the second pass's extracted route (commits
  de4bba4 and b1cbc01). The second pass's estimate of +0.1 ps became
  -37.3 ps once its buffers were routed; the third pass brought setup to
  -14.6 ps, hold to +19.4 ps at SS and +5.8 ps at FF, and the slew
  misses from 12 pins to 5.
- The testbench switches the design's assertions on at the release of
  rst_n (commit ddbdd2b). The tile's gate-level runs start from random
  register states, and the crossbar's wake assertion had failed before
  the first core reset.

RTL change 8 (commit f60cf86) registers each tile's drop count before
its station's adder, the cause of the worst setup path left. It is
verified at RTL (bench, coverage, mutants, latency, four-state and
root-gate checks) and has not yet been built; the layout figures below
come from the RTL before it.

RTL freeze is declared at commit 4131041. Since then an RTL change needs
a reason from a report, a review or a failing test, and
`doc/rtl_changes.rst` lists each one with its reason.

Each figure below names the run and commit that made it. Figures of the
top marked "14 tiles" are from the top before the change to 12 tiles.
Rows marked open are in `signoff/pending` or in the list that follows.
Run tvm_top_route_11 is on flow commit b1cbc01 and RTL commit 0ddfdf5;
its checks ran on commit bd9020d, which holds the same flow and RTL.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Tile, setup at SS | 1.0 GHz | +2.2 ps, TNS 0 (routed, extracted) | tvm_tile_route_03, sign-off on ddbdd2b | met |
| Tile, hold at SS / FF | 0 ps | +22.9 / +6.2 ps | tvm_tile_route_03, sign-off on ddbdd2b | met |
| Tile clock leaf spread | 30 ps share of 100 ps | 26.4 / 17.7 / 15.4 ps at SS / TT / FF | tvm_tile_route_03 (`make check-clock-spread`), bd9020d | met |
| Tile static IR drop | 0.5% | 0.210% | tvm_tile_route_03, f5db626 | met |
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks | tvm_tile_route_03, sign-off on ddbdd2b | met |
| Top, global-route overflow on M2 to M7 (placement and after the tree) | none | 0 edges | tvm_top_route_11, de4bba4 | met |
| Top, setup at SS, placement with ideal clocks | 1.0 GHz | +72.1 ps | tvm_top_route_11, de4bba4 | met at placement |
| Top, setup at SS after global-route repair | within 30 ps to route | -6.5 ps, TNS -12.7 ps | tvm_top_route_11, de4bba4 | met |
| Top, detailed route | 0 markers | 0 markers after 8 passes, 37.5 min on 10 threads | tvm_top_route_11, de4bba4 | met |
| Top, setup at SS, extracted (sign-off) | 0 ps | -14.6 ps, 3 endpoints, TNS -15.8 ps | tvm_top_route_11, b1cbc01 | open |
| Top, hold at SS / FF, extracted (sign-off) | 0 ps | met, +1.3 ps at worst | tvm_top_route_11, b1cbc01 | met |
| Top, flat timing, func SS setup / FF hold | 0 ps | -47.6 ps (TNS -1,500 ps) / -3.1 ps | tvm_top_route_11 (`make check-flat-timing`), bd9020d | open |
| Top, data-pin slew | 320 ps | 5 pins over at SS, worst 328.4 ps (scan_out buffers) | tvm_top_route_11, b1cbc01 | open |
| Top, buffers at the ports | every port | met | tvm_top_route_11, b1cbc01 | met |
| Top, signal layers | M2 to M7 | met, no open or short | tvm_top_route_11, b1cbc01 | met |
| Top die area goal | 139,712 um2 | 139,700 um2 | tvm_top_route_11, b1cbc01 | met |
| Top, DRC | no violations | no judged marker | tvm_top_route_11, b1cbc01 | met |
| Top, LVS (metal and vias traced to the cells' pins) | no short or open | met | tvm_top_route_11, b1cbc01 | met |
| Top, clock-pin slew at TT and port skew | 60 ps; sign-off clock window | 43.3 ps at TT; 18.2 ps at SS (limit 50 ps) | tvm_top_route_11, b1cbc01 | met |
| Core skew, tile and top registers | 100 ps | 65.8 ps SS, 55.6 ps FF | tvm_top_route_11 (`make check-skew`), bd9020d | met |
| Top static IR drop, sustained workload | 2.5% | 1.274% VDD, 1.841% VSS | tvm_top_route_11, b1cbc01 | met |
| Top static IR drop, review case R2-4 | 2.5% | 1.913% VDD, 2.456% VSS (sign-off cannot judge the case, `make check-ir-neighbours` stands in) | tvm_top_route_11, check of bd9020d | open (tool) |
| Idle power ratio | 15% | 12.69% (idle 11.05 mW of 87.06 mW sustained, flat 12-tile top at TT) | tvm_top_route_11 (`make check-idle-power`), bd9020d | met (layout not signed off) |
| SLVT share, tile / top / overall | 28% | 16.0% / 12.2% / 15.3% | tvm_top_route_11 (`make check-slvt`), bd9020d | met |
| Sustained input rate | 4.0 quads/cycle | 4.000 at 12 tiles | bench `workload`, top sign-off on bd9020d | met |
| Latency, acceptance to set | 16 cycles | 16 (farthest tile), 14 (nearest), 12 tiles | `make check-latency`, bd9020d | met, at the limit |
| Tile outline | 2:1 at 54% | 2.000, 53.5% at floorplan | `make check-outline`, bd9020d | met |
| Channels | at most 12 um | 6.048 um | `make check-outline` on tvm_top_route_11, bd9020d | met |
| Scan chains | 350 flops | 237 (tile); 276 (top, 184 chains of 184 shift, 44,842 flops) | `make check-scan-shift`, `make check-scan-shift-top`, bd9020d | met |
| Mutants, top / tile | 85% | 90% (27 of 30, control 20 of 20) / 93% (28 of 30) | top sign-off on bd9020d; tile sign-off on ddbdd2b | met |
| Coverage, top | 90% lines and branches | 100% / 100% | top sign-off on bd9020d | met |
| Root gates closed when idle (spec section 6) | within 10 edges | 7 edges, 0 violations in 543 checks | `make check-root-gate`, bd9020d | met |
| Hand-off views of both levels, read alone in OpenSTA | every mode and corner reads | all 12 sets read; top func SS -14.6 ps, FF hold +2.6 ps | `make handoff check-handoff` on tvm_top_route_11, bd9020d | met |

Closed: the specification and model, the full RTL of both levels (frozen,
with the recorded changes), the testbench with every review case at any
tile count, mutants and coverage above their bars, the tile from RTL to a
signed-off GDS with its hand-off views, the project's own latency,
four-state, outline, scan-shift, root-gate, skew, SLVT and idle-power
checks at 12 tiles, and on the routed 12-tile top of tvm_top_route_11
the route without a marker, hold, the port buffers, DRC, LVS and the
hand-off views.

Open:

- Setup at SS on the routed top, -14.6 ps on 3 endpoints
  (tvm_top_route_11). Two are the drop sum of the first drain station,
  which RTL change 8 answers; the build of that RTL from synthesis is the
  next run. The third is a clock-gate enable of the intake at -0.7 ps.
- Five output buffers of tile scan chains exceed 320 ps (worst 328.4 ps
  at the buffer of scan_out[92]). Each BUFx2 or BUFx3 sits at the
  spine's edge and drives the M7 wire across its tile to the pin and the
  port's 20 fF, and neither repair pass resized it.
- Flat timing (`make check-flat-timing`): func SS setup -47.6 ps on the
  bus into the tiles' slot registers (u_xbar.bus_tile[0][3] to
  g_tile[1].u_tile/slot_data[108]), which the hierarchical sign-off
  with the tile's Liberty view passes, and FF hold -3.1 ps on tile scan
  inputs.
- IR drop under review case R2-4 cannot be judged by sign-off, which
  counts every copy of the tile with one power (a `tool:` row in
  `signoff/pending`). The project's `make check-ir-neighbours` stands in
  and passes: 1.913% VDD and 2.456% VSS on the routed 12-tile top.
- The issue queue can refuse one beat when its 16 entries belong to only
  three tiles: 5 of 240 generated sustained streams at 12 tiles lost one
  cycle (the committed case does not), before and after change 7. A
  17-entry queue gave 4.000 on all of them and is not made
  (`doc/spec.rst` section 3.1.1).
- Change 7 sets the farthest tiles on edge 16, the latency limit, so the
  design supports 12 tiles only.
- The wake assertion checks only that a wake precedes each valid. The
  testbench alone does not see a wake one cycle early, and mutants and
  gate-level runs of the top read the RTL without assertions.
- `make signoff` has not yet run as one command from a clean checkout.
  The top's flow from synthesis to the last ECO pass takes about four
  hours, and with the resumable route stage the same command, run again,
  continues where it stopped. Release 1.0 has not been made.
- Hold inside the tile is thin at FF (+6.2 ps), and the top's hand-off
  view gives +2.6 ps of hold at FF.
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
`top-eco` (the clock trim on the routed database), `top-eco2` (setup,
hold and slew repair on the trimmed route), `top-eco3` (the same repair
on the second pass's extracted route) and `top-final`), writes its own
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
