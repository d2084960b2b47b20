<!-- ============================================================== -->
<!-- README.md: overview and status of the marker                   -->
<!-- ============================================================== -->

# Niaouli-TVM

Niaouli-TVM is the texel-space visibility marker of an object-space-shading
GPU. It takes visible 2x2 pixel quads, four per cycle, finds the mip level
and the 8x8-texel blocks that each quad's bilinear footprints touch, marks
them in a double-buffered occupancy bitmap per open texture window, and
drains closed windows as 64-bit shading-work records. It is built on ASAP7
at 1.0 GHz as NUM_TILES copies of one hardened tile (`tvm_tile`) on the
spine of a top level (`tvm_top`). NUM_TILES is 16 today. By the sizing
rule 14 comes nearest 400,000 cells on the current counts, and that change
is open (`runs/sizing_01.rst`).

![Routed tvm_tile](runs/tvm_tile_route.png)

The routed tile above is 110.16 x 55.08 um, with its ports on the south
edge and the bitmap in the north band.

## Status

Nothing is signed off. The tile is routed to GDS and has had one full
`signoff` run, which failed four checks (listed below). The top is
synthesized and placed, but not yet routed, and has had no full `signoff`
run. The figures come from the commit that carries this README and the
runs named in the table.

The targets and the measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile, SS setup | 1.0 GHz | WNS +14.1 ps, TNS 0 (routed, extracted) | tvm_tile_route_01 |
| Core clock, tile, hold SS / FF | 0 ps | +25.1 / +6.1 ps | tvm_tile_route_01 |
| Core clock, top, SS setup | 1.0 GHz | WNS -169.0 ps, TNS -229 ns (placed, ideal clocks) | tvm_top_place_02 |
| Sustained input rate | 4.0 quads/cycle | 4.000 (random window order 4.000) | bench `workload` |
| Latency, acceptance to set | 16 cycles | 15 (farthest tile), 12 (nearest) | `make check-latency` |
| Tile outline | 2:1 at 54% | 2.000, 53.5% at floorplan | `make check-outline` |
| Channels | 12 um | 6.05 um | `make check-outline` |
| Scan chains | 350 flops | 237 (tile), about 305 (top, intermediate RTL) | `make check-scan-shift`, tvm_top_place_01 |
| SLVT share | 28% | tile 16.2%, top 17.6%, overall 16.4% (pre-route netlists) | `make check-slvt` |
| Tile clock leaf spread | 30 ps share of 100 ps | 33.2 ps at SS | tvm_tile_route_01 (open) |
| Tile static IR drop | 0.5% | 0.255% | tile sign-off run 1 |
| Top static IR drop | 2.5% | not run | open |
| Idle power ratio | 15% | not measured | open |
| Core skew, tile and top port registers | 100 ps | not measured (top has no tree yet) | open |
| Top size (logic cells) | 48,000 | 48,673 | `signoff --only size` (open) |

Closed: the specification and model, the full RTL of both levels, the
testbench with every review case, the tile flow to GDS and its views, the
top flow through placement, and the project's own checks.

Open, with their figures in `signoff/pending`: the tile's electrical
check (17 pins over the FF slew limit), its mutant score (23 of 30) and
its record row, the tile's leaf spread, the top's mutant score (25 of 30
against 26), the top's size, NUM_TILES (14 by the sizing rule), the top's
setup after placement (WNS -169 ps, on the intake's append path), the
tile's input budget, which the removed select registers leave too tight,
and everything of the top from clock tree onwards (routing, IR, power,
idle ratio, flat timing, skew). The tile's gate-level simulation passes
22 of 22 runs. RTL is not frozen.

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
| `runs/` | Run table, run records and layout pictures |

## Build and test

    bash .ci/run

runs the checks that CI runs (`make ci`): the model's unit tests, the
generated cases, `signoff` on the bench with mutants, the tile flow
through placement with its floorplan check, and the early constraint
checks of both levels. Each flow stage has its own target
(`make tile-synth` to `make tile-views`, `make top-synth` to
`make top-place`), writes its own database under `build/`, and reruns
only when the content of its inputs changes.

## Tools

The project needs the installed EDA tools (Yosys with read_slang,
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout) and the machine's `signoff` command,
which is the project's sign-off.
