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

![tvm_top of 12 tiles after its fourth ECO pass](runs/tvm_top_route_15.png)

The picture is the routed 12-tile top of run tvm_top_route_15 after its
ECO passes. The routed tile, the placed tops, the congestion and marker
maps and the IR map are in `runs/`.

## Status

The design is not signed off as a whole. The tile is: `make
signoff-tile` gives SIGNOFF PASS for `tvm_tile` (28 checks passed, the
record among them) on this session's clean rebuild of its layout, which
is the layout of run tvm_tile_route_03 again; the tile's files were
those of commit 9f6c8f2. The top's layout is run tvm_top_route_15
(`runs/tvm_top_route_15.rst`), built from synthesis on the flow of
commit 4a655ce. Its sign-off ran in part, on commit 4a655ce, after the
tile's sign-off had passed on the same GDS:

`signoff run signoff/tvm_top.toml --only lock,size,placement,macros,grid,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,record --record -j 10`
gives, at the time of writing, PASS for lock, size, placement, grid,
macros, electrical, parasitics, slack (30 items, every mode and
corner), corners and power (each tile counted with the 1.256 mW of its
own run). Its IR, clocks, SDC, constraint, exception, levels, goals and
record checks had not finished when this was written, so
`runs/signoff.csv` was not renewed by this run, and clock-pin slew at
TT has not been judged by sign-off on this layout. The flow's own check
on the final database reads 46.2 ps worst at TT (extracted), against
64.175 ps in the sign-off of tvm_top_route_14.

Run tvm_top_route_15 follows three changes:

- The top's sign-off and `make check-ir-neighbours` start only when the
  tile's report says PASS for a whole run on the GDS that the top places
  (`checks/check_tile_signoff.py`). The record of tvm_top_route_14 had
  been taken without the tiles' power (44.47 mW).
- Every clock gate that drives its registers directly is sized up from
  ICGx3 until its registers' clock slew at SS, on placement estimates,
  is within 60 ps (config.mk section "Clock tree"), and
  `flow/tvm_top/clock_slew.tcl` fails the tree and final stages on a
  clock pin over 60 ps at TT.
- The tile's FF view carries the early clock-to-output arrivals in
  place of write_timing_model's late ones (`flow/scripts/view_arcs.py`),
  which had made hold at FF look about 10 ps better through the view than
  in the flat analysis. The clk edge of the views is 50, 35 and 27 ps at
  SS, TT and FF.

The project's flat analysis of the same database (`make
check-flat-timing`) now meets hold at both corners (+16.8 ps at SS,
+5.8 ps at FF; -2.7 ps at FF on tvm_top_route_14). It misses setup at SS
by 11.1 ps (TNS -12.6 ps) on two input paths, scan_in[154] into
u_intake.table_obj[128] and quad_valid[0] into a clock gate of
u_intake. In the flat analysis the budgets' reference register is chosen
among the tiles' registers too, which sign-off leaves out of the mean as
macros, so the flat input paths count from a later edge. Core skew
(`make check-skew`) is 71.8 ps at SS and 63.4 ps at FF, within 100 ps.

RTL freeze is declared at commit 4131041. Since then an RTL change needs
a reason from a report, a review or a failing test, and
`doc/rtl_changes.rst` lists each one with its reason.

Each figure below names the run and commit that made it. Figures of the
top marked "14 tiles" are from the top before the change to 12 tiles.
Rows marked open are in `signoff/pending` or in the list that follows.
Rows that name tvm_top_route_14 (flow commit 2ce9aa1) or tvm_top_route_12
(flow commit 42cf185, checks on commits 42cf185 to 6a9f148) were not run
again on tvm_top_route_15.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Tile, setup at SS | 1.0 GHz | +10.8 ps, TNS 0 (routed, extracted) | tvm_tile_route_03 rebuilt, sign-off on the tile files of 9f6c8f2 | met |
| Tile, hold at SS / FF | 0 ps | +21.4 / +5.8 ps | tvm_tile_route_03 rebuilt, sign-off on the tile files of 9f6c8f2 | met |
| Tile clock leaf spread | 30 ps share of 100 ps | 27.0 / 19.2 / 16.9 ps at SS / TT / FF (clk edge 50 / 35 / 27 ps) | tvm_tile_route_03 views of d2a2a8e (`make check-clock-spread`) | met |
| Tile static IR drop | 0.5% | 0.210% | tvm_tile_route_03, f5db626 | met |
| Tile sign-off | SIGNOFF PASS | PASS | tvm_tile_route_03 rebuilt, sign-off on the tile files of 9f6c8f2 (and 2ce9aa1, 59cbbca, ddbdd2b) | met |
| Top, global-route overflow on M2 to M7 (placement and after the tree) | none | 0 edges | tvm_top_route_15, 4a655ce | met |
| Top, setup at SS, placement with ideal clocks | 1.0 GHz | +70.7 ps | tvm_top_route_15, 4a655ce | met at placement |
| Top, setup at SS after global-route repair | within 30 ps to route | -19.6 ps, TNS -136.8 ps | tvm_top_route_15, 4a655ce | met |
| Top, detailed route | 0 markers | 0 markers after iteration 4, 31.5 min on 14 threads | tvm_top_route_15, 4a655ce | met |
| Top, setup at SS, extracted (sign-off, tile views of d2a2a8e) | 0 ps | slack check passes (figure not yet recorded) | tvm_top_route_15, 4a655ce | met |
| Top, hold at SS / FF, extracted (sign-off) | 0 ps | slack check passes at SS and FF (figure not yet recorded) | tvm_top_route_15, 4a655ce | met |
| Top, flat timing, func SS setup / FF hold | 0 ps | -11.1 ps (TNS -12.6 ps) / +5.8 ps | tvm_top_route_15 (`make check-flat-timing`), 4a655ce | open (setup) |
| Top, data-pin slew | 320 ps | no pin over (electrical check passes) | tvm_top_route_15, 4a655ce | met |
| Top, buffers at the ports | every port | met (electrical check passes) | tvm_top_route_15, 4a655ce | met |
| Top, signal layers | M2 to M7 | met, no open or short | tvm_top_route_14, 2ce9aa1 | met |
| Top die area goal | 139,712 um2 | 139,700 um2 | tvm_top_route_14, 2ce9aa1 | met |
| Top, DRC | no violations | no judged marker | tvm_top_route_14, 2ce9aa1 | met |
| Top, LVS (metal and vias traced to the cells' pins) | no short or open | met | tvm_top_route_14, 2ce9aa1 | met |
| Top, clock-pin slew at TT | 60 ps | 46.2 ps at worst in the flow's final check (flow SPEF); sign-off not finished (64.175 ps on tvm_top_route_14) | tvm_top_route_15, 4a655ce | open |
| Top, port skew | sign-off clock window, 50 ps | sign-off clocks check not finished | tvm_top_route_15, 4a655ce | open |
| Core skew, tile and top registers | 100 ps | 71.8 ps SS, 63.4 ps FF | tvm_top_route_15 (`make check-skew`), 4a655ce | met |
| Top static IR drop, sustained workload | 2.5% | sign-off IR check not finished (1.27% / 1.86% on tvm_top_route_14 without the tiles' current) | tvm_top_route_15, 4a655ce | open |
| Top static IR drop, review case R2-4 | 2.5% | 1.914% VDD, 2.457% VSS (sign-off cannot judge the case, `make check-ir-neighbours` stands in) | tvm_top_route_12, check of 6a9f148 | open (tool) |
| Idle power ratio | 15% | 13.01% (idle 11.42 mW of 87.79 mW sustained, flat 12-tile top at TT) | tvm_top_route_12 (`make check-idle-power`), 42cf185 | met (layout not signed off) |
| SLVT share, tile / top / overall | 28% | 16.0% / 11.5% / 15.1% | tvm_top_route_15 (`make check-slvt`), 4a655ce | met |
| Sustained input rate | 4.0 quads/cycle | 4.000 at 12 tiles | bench `workload`, top sign-off on bd9020d | met |
| Latency, acceptance to set | 16 cycles | 16 (farthest tile), 14 (nearest), 12 tiles | `make check-latency`, 4a655ce | met, at the limit |
| Tile outline | 2:1 at 54% | 2.000, 53.5% at floorplan | `make check-outline`, bd9020d | met |
| Channels | at most 12 um | 6.048 um | `make check-outline` on tvm_top_route_15, 4a655ce | met |
| Scan chains | 350 flops | 237 (tile); 278 (top, 184 chains of 184 shift, 44,902 flops, tvm_top_route_15) on 2e22f68 | `make check-scan-shift`, `make check-scan-shift-top` | met |
| Mutants, top / tile | 85% | 90% (27 of 30, control 20 of 20) / 93% (28 of 30) | top sign-off on bd9020d; tile sign-off on ddbdd2b | met |
| Coverage, top | 90% lines and branches | 100% / 100% | top sign-off on bd9020d | met |
| Root gates closed when idle (spec section 6) | within 10 edges | 7 edges, 0 violations | `make check-root-gate`, 4a655ce | met |
| Hand-off views of both levels, read alone in OpenSTA | every mode and corner reads | all 12 sets read; top func SS +2.2 ps, FF hold +6.4 ps | `make handoff check-handoff` on tvm_top_route_12, ee1819f | met |

Closed: the specification and model, the full RTL of both levels (frozen,
with the recorded changes), the testbench with every review case at any
tile count, mutants and coverage above their bars, the tile from RTL to a
signed-off GDS with its hand-off views, and the project's own latency,
four-state, outline, scan-shift (tile and top), root-gate, skew and SLVT
checks on this session's builds. On the routed 12-tile top of tvm_top_route_15:
the route without a marker, the flow's final timing (setup +5.2 ps at SS,
hold +16.8 / +10.0 ps at SS / FF), the flow's clock-pin slew at TT
(46.2 ps worst, extracted), flat hold at both corners and core skew.


Open:

- The top's sign-off on tvm_top_route_15 is partial (section Status):
  IR, clocks (clock-pin slew at TT, port skew), SDC, constraints,
  exceptions, levels, goals and the record had not finished, and DRC,
  LVS and the function checks were left out.
- The top's record in `runs/signoff.csv` is still that of
  tvm_top_route_14, taken without the tiles' power (44.47 mW). Until a
  whole top sign-off on tvm_top_route_15 is recorded with
  `make signoff-top SIGNOFF_TOP_ARGS=--record`, the record check of a
  clean `make signoff` fails on power (about 59.5 mW with the tiles).
- Flat timing (`make check-flat-timing`) on tvm_top_route_15: func SS
  setup -11.1 ps (TNS -12.6 ps) on two input paths whose budgets count
  from a tile register in the flat analysis (section Status above).
- The top's own hand-off views keep write_timing_model's late
  clock-to-output arcs at every corner, so a chip reads hold at FF from
  them too late. Rewriting them as the tile's was tried (commit ee0d615)
  and withdrawn (commit e678e62): at the top the measured late arrivals
  did not agree with the model (quad_ready 8.8 ps apart, scan_out
  arrivals nearly flat with load), and the cause was not found.
- Through the tile's SS view, hold on tile outputs is read from the late
  arcs, and through its FF view setup from the early ones. Only the flat
  analysis times both edges of those paths, and it passes there.
- Not run on tvm_top_route_15: the sign-off's DRC, LVS, antenna, routing,
  structure, equivalence, RTL, crossings, gate-level, bench, coverage and
  mutant checks, `make check-idle-power`, `make check-ir-neighbours`,
  `make handoff check-handoff` and
  `make reports`. Their rows above name tvm_top_route_14 or
  tvm_top_route_12, and `runs/reports_tvm_top.rst` is tvm_top_route_12's.
- IR drop under review case R2-4 cannot be judged by sign-off, which
  counts every copy of the tile with one power (a `tool:` row in
  `signoff/pending`). The project's `make check-ir-neighbours` stands in
  and passes: 1.914% VDD and 2.457% VSS on the routed 12-tile top of
  tvm_top_route_12.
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
  The top's flow from synthesis to the last ECO pass takes about three
  hours on 10 to 14 threads (tvm_top_route_15). Release 1.0 has not been
  made.
- The views' clk edge is set per corner from the library (50, 35 and
  27 ps). The top's tile taps give 36.3 to 47.4 ps at SS and 27.9 to
  36.7 ps at TT on tvm_top_route_15 (extracted, flow SPEF) and 24.2 to 32.1 ps at FF.
- Hold inside the tile is thin at FF (+5.8 ps).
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
on the second pass's extracted route), `top-eco4` (threshold swaps
with a 5 ps setup margin on the third pass's route) and `top-final`),
writes its own
database under `build/`, and reruns only when the content of its inputs
changes. Each ECO pass runs as a repair session, one or more route
sessions and a check session. `make top-marker-map
TOP_MARKER_RUN=name` draws the detailed router's markers over the die.
`make signoff-tile` and `make signoff-top` run each level's sign-off;
`make signoff-top` first requires the tile's report to say PASS on the
GDS that the top places, and `SIGNOFF_TOP_ARGS=--record` records it. `make signoff` rebuilds
both levels from RTL to GDS with their hand-off views, runs both
sign-offs and then every project check, and lists each step's verdict
in `build/signoff/steps.txt`.

## Tools

The project needs the installed EDA tools (Yosys with read_slang,
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, and ImageMagick for `make top-picture`) and the machine's `signoff` command,
which is the project's sign-off.
