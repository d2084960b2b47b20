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

![tvm_top of 12 tiles after its fourth ECO pass](runs/tvm_top_route_14.png)

The picture is the routed 12-tile top of run tvm_top_route_14 after its
ECO passes. The routed tile, the placed tops, the congestion and marker
maps and the IR map are in `runs/`.

## Status

The design is not signed off as a whole. The tile is: `signoff run
signoff/tvm_tile.toml` gives SIGNOFF PASS for `tvm_tile` (layout of run
tvm_tile_route_03 with the views of commit 622bbb8, run on commit
2ce9aa1; its record in `runs/signoff.csv` is from commit 59cbbca and
the run matched it). The top's last sign-off run is that of the 12-tile
top of tvm_top_route_14 (flow of commit 2ce9aa1, sign-off with
`--record` on the same commit; `runs/tvm_top_route_14.rst`): SIGNOFF
FAIL, 27 checks passed. Setup (+2.4 ps at SS), hold (+9.8 ps at FF) and
data-pin slew are met. Two checks did not pass:

- clocks: clock-pin slew at TT, 64.175 ps on 15 of 10,846 clock pins
  (limit 60 ps), the registers of the clock gate `_89325_`, which drives
  15 registers directly (open, in `signoff/pending`);
- levels: the tile's sign-off ran beside the top's and had not written
  its report when the top's run started. Run alone afterwards
  (`--only levels`), the levels check passes.

The other checks pass: lock, size, design, structure, equivalence,
coverage, bench, RTL, crossings, gate-level simulation, mutants, LVS,
placement, power (44.47 mW on the sustained workload at TT), DRC, grid,
parasitics, corners, macros, constraints, exceptions, SDC, slack,
electrical, static IR drop (1.860% worst against 2.5%), routing and the
goals (die area 139,700 um2). The record check had nothing to compare,
since the run wrote its figures to `runs/signoff.csv` (cell area
10,475.5 um2).

Run tvm_top_route_14 builds the top on tile views with measured input
checks (commit 622bbb8, `runs/tvm_top_route_13.rst`), and commit
2ce9aa1 adds two flow changes:

- The clock gate of the 64 output record registers (`_89275_`, enable
  from rec_ready) is cut into gates of at most 8 registers that drive
  their registers directly, by a rule for late gates of 17 to 64
  registers (config.mk section "Clock tree").
- Each session after global routing reads the SDC again once its
  parasitics are loaded, so that the port budgets' reference register
  (at_mean_arrival) is chosen on the delays that the session times.

The project's flat analysis of the same database (`make
check-flat-timing`) misses setup at SS by 12.3 ps (TNS -100.8 ps) on
inputs from rec_ready and quad_valid[3], and hold at FF by 2.7 ps (TNS
-10.1 ps) from tile 8's drain records into u_drain.return_data[0]. In
the flat analysis the budgets' reference register is chosen among the
tiles' registers too, which sign-off leaves out of the mean as macros,
so the flat input paths count from a later edge.

RTL freeze is declared at commit 4131041. Since then an RTL change needs
a reason from a report, a review or a failing test, and
`doc/rtl_changes.rst` lists each one with its reason.

Each figure below names the run and commit that made it. Figures of the
top marked "14 tiles" are from the top before the change to 12 tiles.
Rows marked open are in `signoff/pending` or in the list that follows.
Run tvm_top_route_14 is on the RTL of change 8 (commit f60cf86) and
flow commit 2ce9aa1, and its sign-off and checks ran on that commit.
Rows that name tvm_top_route_12 (flow commit 42cf185, checks on commits
42cf185 to 6a9f148) were not run again on tvm_top_route_14.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Tile, setup at SS | 1.0 GHz | +10.8 ps, TNS 0 (routed, extracted) | tvm_tile_route_03, sign-off on 2ce9aa1 | met |
| Tile, hold at SS / FF | 0 ps | +21.4 / +5.8 ps | tvm_tile_route_03, sign-off on 2ce9aa1 | met |
| Tile clock leaf spread | 30 ps share of 100 ps | 26.4 / 17.7 / 15.4 ps at SS / TT / FF | tvm_tile_route_03 (`make check-clock-spread`), bd9020d | met |
| Tile static IR drop | 0.5% | 0.210% | tvm_tile_route_03, f5db626 | met |
| Tile sign-off | SIGNOFF PASS | PASS | tvm_tile_route_03, sign-off on 2ce9aa1 (and 59cbbca, ddbdd2b) | met |
| Top, global-route overflow on M2 to M7 (placement and after the tree) | none | 0 edges | tvm_top_route_14, 2ce9aa1 | met |
| Top, setup at SS, placement with ideal clocks | 1.0 GHz | +70.7 ps | tvm_top_route_14, 2ce9aa1 | met at placement |
| Top, setup at SS after global-route repair | within 30 ps to route | +0.7 ps, TNS 0 | tvm_top_route_14, 2ce9aa1 | met |
| Top, detailed route | 0 markers | 0 markers after iteration 8, 32.1 min on 14 threads | tvm_top_route_14, 2ce9aa1 | met |
| Top, setup at SS, extracted (sign-off, tile views of tvm_tile_route_03 with measured checks) | 0 ps | +2.4 ps | tvm_top_route_14, 2ce9aa1 | met |
| Top, hold at SS / FF, extracted (sign-off) | 0 ps | +16.3 / +9.8 ps | tvm_top_route_14, 2ce9aa1 | met |
| Top, flat timing, func SS setup / FF hold | 0 ps | -12.3 ps (TNS -100.8 ps) / -2.7 ps (TNS -10.1 ps) | tvm_top_route_14 (`make check-flat-timing`), 2ce9aa1 | open |
| Top, data-pin slew | 320 ps | no pin over | tvm_top_route_14, 2ce9aa1 | met |
| Top, buffers at the ports | every port | met | tvm_top_route_14, 2ce9aa1 | met |
| Top, signal layers | M2 to M7 | met, no open or short | tvm_top_route_14, 2ce9aa1 | met |
| Top die area goal | 139,712 um2 | 139,700 um2 | tvm_top_route_14, 2ce9aa1 | met |
| Top, DRC | no violations | no judged marker | tvm_top_route_14, 2ce9aa1 | met |
| Top, LVS (metal and vias traced to the cells' pins) | no short or open | met | tvm_top_route_14, 2ce9aa1 | met |
| Top, clock-pin slew at TT | 60 ps | 64.175 ps, 15 of 10,846 pins over (one directly driving ICGx3) | tvm_top_route_14, 2ce9aa1 | open |
| Top, port skew | sign-off clock window, 50 ps | 24.0 ps | tvm_top_route_14, 2ce9aa1 | met |
| Core skew, tile and top registers | 100 ps | 60.1 ps SS, 60.5 ps FF | tvm_top_route_14 (`make check-skew`), 2ce9aa1 | met |
| Top static IR drop, sustained workload | 2.5% | 1.27% VDD, 1.86% VSS | tvm_top_route_14, 2ce9aa1 | met |
| Top static IR drop, review case R2-4 | 2.5% | 1.914% VDD, 2.457% VSS (sign-off cannot judge the case, `make check-ir-neighbours` stands in) | tvm_top_route_12, check of 6a9f148 | open (tool) |
| Idle power ratio | 15% | 13.01% (idle 11.42 mW of 87.79 mW sustained, flat 12-tile top at TT) | tvm_top_route_12 (`make check-idle-power`), 42cf185 | met (layout not signed off) |
| SLVT share, tile / top / overall | 28% | 16.0% / 11.9% / 15.2% | tvm_top_route_12 (`make check-slvt`), 42cf185 | met |
| Sustained input rate | 4.0 quads/cycle | 4.000 at 12 tiles | bench `workload`, top sign-off on bd9020d | met |
| Latency, acceptance to set | 16 cycles | 16 (farthest tile), 14 (nearest), 12 tiles | `make check-latency`, bd9020d | met, at the limit |
| Tile outline | 2:1 at 54% | 2.000, 53.5% at floorplan | `make check-outline`, bd9020d | met |
| Channels | at most 12 um | 6.048 um | `make check-outline` on tvm_top_route_12, 42cf185 | met |
| Scan chains | 350 flops | 237 (tile, bd9020d); 278 (top, 184 chains of 184 shift, 44,902 flops, tvm_top_route_12, 42cf185) | `make check-scan-shift`, `make check-scan-shift-top` | met |
| Mutants, top / tile | 85% | 90% (27 of 30, control 20 of 20) / 93% (28 of 30) | top sign-off on bd9020d; tile sign-off on ddbdd2b | met |
| Coverage, top | 90% lines and branches | 100% / 100% | top sign-off on bd9020d | met |
| Root gates closed when idle (spec section 6) | within 10 edges | 7 edges, 0 violations in 543 checks | `make check-root-gate`, bd9020d | met |
| Hand-off views of both levels, read alone in OpenSTA | every mode and corner reads | all 12 sets read; top func SS +2.2 ps, FF hold +6.4 ps | `make handoff check-handoff` on tvm_top_route_12, ee1819f | met |

Closed: the specification and model, the full RTL of both levels (frozen,
with the recorded changes), the testbench with every review case at any
tile count, mutants and coverage above their bars, the tile from RTL to a
signed-off GDS with its hand-off views, the project's own latency,
four-state, outline, scan-shift, root-gate, skew, SLVT and idle-power
checks at 12 tiles, and on the routed 12-tile top of tvm_top_route_14
the route without a marker, setup and hold at every corner as the
sign-off times them through the tile views, data-pin slew, the port
buffers, DRC, LVS and IR drop (the hand-off views were checked on
tvm_top_route_12).

Open:

- Clock-pin slew at TT: 64.175 ps on 15 of 10,846 clock pins (limit
  60 ps) on tvm_top_route_14, worst u_intake.order_slot[38]/CLK. The
  ICGx3 `_89325_` drives 15 registers directly, by the rule for small
  gates with late enables, and no flow stage reads clock slew at TT. The
  rule needs a slew bound.
- Flat timing (`make check-flat-timing`) on tvm_top_route_14: func SS
  setup -12.3 ps (TNS -100.8 ps) on inputs from rec_ready and
  quad_valid[3], whose budgets count from a tile register in the flat
  analysis, and func FF hold -2.7 ps (TNS -10.1 ps) from tile 8's drain
  records into u_drain.return_data[0] (section Status above).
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
  The top's flow from synthesis to the last ECO pass takes about four
  hours, and with the resumable route stage the same command, run again,
  continues where it stopped. Release 1.0 has not been made.
- The views' clk edge is 50 ps at all three corners; the top's taps at
  TT and FF were not measured.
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
`make signoff-tile` and `make signoff-top` run each level's sign-off. `make signoff` rebuilds
both levels from RTL to GDS with their hand-off views, runs both
sign-offs and then every project check, and lists each step's verdict
in `build/signoff/steps.txt`.

## Tools

The project needs the installed EDA tools (Yosys with read_slang,
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, and ImageMagick for `make top-picture`) and the machine's `signoff` command,
which is the project's sign-off.
