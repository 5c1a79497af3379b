# Barisal-XTC

Barisal-XTC is the crosstalk and spectral-bleed compensator of a sequencer
readout chip. It takes two wells per cycle from a zero-mode-waveguide sensor,
predicts the light that leaks into each well from its four neighbors with a
per-well linear model, subtracts it, and refines the model of every
pulse-free well with one recursive least-squares (RLS) update. Each well's
model is a 256-bit record that the memory controller streams in and out once
per frame. The block is hardened on ASAP7 at 1.06 GHz in two levels:
`xtc_tile`, one RLS datapath placed sixteen times, and `xtc_top`, which holds
the tiles, six `fakeram_256x128` row-buffer SRAMs, the window builder, issue
and collection, and the AXI4-Lite registers.

![Placed xtc_top: SRAMs in the west strip, the 4 x 4 tile array, output logic in the east strip](doc/images/xtc_top_placed.png)

The picture is the placed top of the first full pass (commit 86159e2, run
`xtc_top_cts_2`). The routed tile is in `doc/images/xtc_tile_routed.png`.

The block is **not signed off**. The tile is: the build folder was laid
anew for this pass, the tile was built again from the committed files,
and its whole `signoff run` with `--record` on the ECO's database ended
SIGNOFF PASS with all 27 checks (`xtc_tile_signoff_7`, files of 72e14fc);
its figures are in `runs/signoff.csv`. The top was built again from
synthesis and through its balanced clock tree (`xtc_top_cts_7`), then
globally routed and repaired on the route's parasitics by a new step
(`xtc_top_grt_5`, aed2f96). There, with the sign-off SDC, it misses setup
by 66.9 ps on 55 paths (port paths from the two output ready pins and the
core reset, and one clock-gate enable) and hold by 17.7 ps on one scan
input. A detailed route of that database on 12 threads fell from 52,554
violations after its first iteration to 9 after its twenty-second and was
stopped, without a database, when this pass's time ran out (`xtc_top_route_2`). The top's GDS and whole sign-off runs in
both modes are not done (see Status). The RTL is frozen at 305086b (see
Freeze below).

## Targets and results

Each figure names its run; `runs/runs.csv` gives the commit of each run.
Timing is at the slow corner (SS) or the fast one (FF) with 5% OCV and the
specification's uncertainty.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 1.96 wells per cycle | 2.00 | bench `workload` at 305086b |
| Latency | at most 48 cycles | 40 | bench `workload` at 305086b |
| `xtc_tile` setup, routed, sign-off | 0 ps at SS and FF | +6.5 ps at SS (after the hold ECO) | `xtc_tile_signoff_7` |
| `xtc_tile` hold, routed, sign-off | 0 ps | +7.2 ps at FF (after the hold ECO, 48 buffers; -2.8 ps before it) | `xtc_tile_signoff_7` |
| `xtc_tile` clock slew | at most 60 ps at TT | 42.5 ps | `xtc_tile_signoff_7` |
| `xtc_tile` LVS, DRC, routing, rtl, equivalence | clean | all pass | `xtc_tile_signoff_7` |
| `xtc_tile` whole sign-off on the ECO's database | SIGNOFF PASS | SIGNOFF PASS, 27 of 27 checks, recorded | `xtc_tile_signoff_7` |
| `xtc_tile` static IR drop | at most 0.5% | 0.13% | `xtc_tile_signoff_7` |
| `xtc_tile` power at full load | | 8.62 mW | `xtc_tile_signoff_7` |
| `xtc_top` setup after the clock tree | 0 ps | -70.8 ps at SS (the flow's line, placement estimate) | `xtc_top_cts_7` |
| `xtc_top` hold after the clock tree | 0 ps | met with a 10 ps margin, 13,327 hold buffers | `xtc_top_cts_7` |
| `xtc_top` register clock arrivals | balanced | 854.9 to 896.0 ps at SS on the placement estimate; 912.6 to 1,086.8 ps on the global route's parasitics | `xtc_top_cts_7`, `xtc_top_grt_5` |
| Tiles' registers against the top's | balanced | 899.9 to 921.1 ps against a mean of 914.5 ps at SS (placement estimate) | `xtc_top_cts_7` |
| `xtc_top` global route | no overflow | 130 units, each gcell one wire over, kept for the detailed router (the router counts M6 over the tiles at half its tracks) | `xtc_top_grt_5` |
| `xtc_top` setup and hold at global route, repaired there | 0 ps | setup -66.9 ps on 55 paths, hold -17.7 ps on one path (sign-off SDC; -162.4 and -75.3 ps before the repair step existed) | `xtc_top_grt_5`, `xtc_top_grt_4` |
| `xtc_top` detailed routing, DRC, LVS, IR drop | clean, 2.5% | detailed route stopped at 9 violations after 22 iterations, no database (3,429 after three before the repair step); DRC, LVS and IR not run | `xtc_top_route_2`, `xtc_top_route_1` |
| Coverage, lines and branches | at least 90% | tile 100% and 99.40%, top 99.68% and 99.35% | CI run at 513a9b6 |
| Mutants | 26 of 30 | tile 26 of 30, top 26 of 30 | CI run at 513a9b6 |
| Flops behind clock gates | at least 92% | 99.42% block-wide (95,624 of 96,181; top 96.44%) | `flow/targets/gated_flops.tcl` on the databases of `xtc_tile_signoff_7` and `xtc_top_grt_5` |
| SLVT share | at most 28% block-wide | 1.22% (10,891 of 890,729 cells) | `flow/targets/slvt_share.tcl`, same databases |
| Tile starting utilization | 62% | 60.91% (final 62.54%) | `flow/targets/tile_utilization.tcl` on `xtc_tile_synth_1` |
| Channel widths | as in the floorplan document | all match | `flow/targets/channel_widths.tcl` on the database of `xtc_top_grt_5` |
| Bump sources for IR drop | on the straps, 50 um a rail | 195 bumps a rail, each on its strap | `flow/targets/bump_sources.tcl` |
| Power ratios, standard cells | idle at most 15%, partial at most 62% of full | tile alone, on the rebuilt ECO tile: full 8.62 mW, partial 4.38 mW (50.8%), idle 0.208 mW (2.4%); the block's ratio waits for the routed top | `signoff run --only power` at three load points on the database of `xtc_tile_signoff_7` (`make targets-power`) |
| Cross-level clock skew | at most 30 ps | not judged on parasitics: the script needs the routed top | |
| Scan shift | every chain | tile 2,572 and 2,573 flops; top 37 chains on a placed top at b4cb8fa | `tests/scan/run.sh`, CI run at 513a9b6 for the tile |
| Four-state reset | no control output unknown | pass | `tests/reset/run.sh` at 305086b |
| Block cells | about 430,000 | 890,729 with 16 tiles | `flow/targets/slvt_share.tcl`, same databases |

`NUM_TILES` is 16. The tile came out at twice the requirements' estimate of
26,000 cells, because its twenty two-stage multipliers take about three
quarters of it, so 12 tiles would come nearest 430,000 cells. The
specification's throughput goal of 1.96 wells per cycle needs 16 tiles, so
the count stays at 16 (specification, "Size and tile count").

## Status

Closed: the specification, interface, floorplan and design review documents;
the bit-exact reference model with its format study; the full RTL of both
levels; the self-checking top-level testbench (ten runs, all
passing bit-exact); constraints for the flow and the `func` and `shift`
modes at both levels; the tile's flow to GDS with its hold and slew ECO,
its views for the top and its sign-off (SIGNOFF PASS, recorded); the RTL
freeze; the top's flow through its clock tree with balanced register trees
and through global route with repair on the route's parasitics; the project's own scripts for the
scan shift, the four-state reset, flat timing and every target the command
does not measure, each shown to fail on a bad input; and CI, which now
includes coverage, the reset check, the tile's scan shift and the target
scripts' self-tests.

Open:

- The top's detailed route, GDS and whole `signoff run` in both modes.
  The detailed route of `xtc_top_grt_5` fell from 52,554 violations to 9
  in 22 iterations (under 70 after eight, then slowly) and was stopped
  without a database; the markers were mostly M3 spacing beside the west
  strip's edge at tile column 0 (`runs/xtc_top_route_2.rst`). The global route keeps 130 overflow units, one wire
  over in each gcell: the global router counts M6 over the tiles at half
  its tracks, and the flow's own step could neither keep such a route nor
  repair on it in reasonable time (`runs/xtc_top_grt_3.rst`), so
  `flow/xtc_top/grt.tcl` routes once and keeps the result. Routing signals
  on M8 removed the overflow but breaks the layer rule (top M1 to M7, M8
  and M9 for power), and was withdrawn.
- `flow/xtc_top/grt_repair.tcl` now repairs slew, setup and hold on the
  global route's parasitics (`runs/xtc_top_grt_5.rst`). What it leaves is
  port paths: `m_st_tready` enters at the foot of the east edge and feeds
  63 read-select copies from 142 to 496 um up the east strip (-66.9 ps),
  `m_cmp_tready` feeds its skid 270 um up (-32.6 ps), `core_rst_n` crosses
  the die from the south-west to the skids' blocking registers (-34.9 ps),
  plus the issue's clock-gate enable from `port_user` (-39.0 ps), three
  sample data bits (-10.2 ps) and one scan input's hold at FF (-17.7 ps).
  Moving the two ready pins to the middle of their data pins gained only
  12 ps on `m_st_tready`, since its path fans out to 63 copies spread over
  356 um, and drew the reset-blocking registers after it, which cost the
  reset 76 ps; pinning those registers beside the reset pin broke other
  paths (`runs/xtc_top_place_4.rst`). The pins stay; the ready fan-out is
  a matter of the skid's structure, an RTL change that would need its
  reason from these reports.
- The register tree's last-level nets are long: the tree builder stopped
  its H-tree over the 425 sinks of the register root at two levels, so
  each last-level net serves a region of 142 by 180 um that holds tiles,
  and routed around and over them such a net came out about twice its
  Steiner length. On the global route's parasitics the register arrivals
  spread from 912.6 to 1,086.8 ps at SS, against 854.9 to 896.0 ps on the
  placement estimate on which the tree was balanced. The hold repair at
  global route covered it with 1,660 buffers, but the skew costs setup too.
  A smaller sink clustering did not deepen the tree (`runs/xtc_top_place_4.rst`).
  No ECO for the routed top exists yet.
- Flat timing, the cross-level skew, the top's power at the three load
  points and the scan shift of the final top netlist need the routed top.
  The flat script has only run on the placed top.
- The tile's starting utilization (60.91% against 62%) follows from the
  rebuilt RTL, which registers 32 fewer flops; the outline was not derived
  again.
- The specification gives no limit for the cross-level clock insertion, so
  its script reports the figure without a verdict.
- A surplus record beat after a frame's end, followed by the next start of
  frame, leaves the two input streams a frame apart until the next framing
  error or core reset.
- The format study misses its bias rule for steady neighbors at k = 6 over
  20,000 updates (9.9 against 7.5 LSB), which longer runs do not show
  (`doc/format_study.rst`).
- The four-state reset check passes with resets of one to three cycles as
  well, because the simulation has no delays, so it cannot catch a reset
  that is too short but not zero. It treats `tlast`, `tuser`, `bresp` and
  `rresp` as payload, checked only while their valid is high.
- Top mutant survivor 10 (tile 15's reset no longer clears its well
  positions) cannot reach a port, and 11 cannot change any output.

## Freeze

The RTL is frozen at 305086b, the last commit that changed `rtl/`. The
first full pass called for RTL changes, and each names the run behind it:
the tile's multipliers no longer register constant carry-save bits (the
`rtl` check of `xtc_tile_signoff_2`), and the top's output buffers, port
registers and port reset were changed after the clock-tree runs
(`runs/xtc_top_cts_1.rst` to `runs/xtc_top_cts_4.rst`). The 190 ps miss from
the ready ports that held the freeze back in `xtc_top_cts_4` came from the
clock tree, whose free registers arrived up to 200 ps before the gated
ones; with the register trees balanced (`xtc_top_cts_5`) it is 25 ps, and
the misses left are long wires and pin placement. From here on, every RTL
change names its reason from a report, a review or a failing test.

## Repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan, design review, format study |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, vector generator, format study |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `tests/tile/`, `tests/top/` | unit and smoke benches of the RTL |
| `tests/mutants/` | proofs that stand in for the command on two survivors |
| `tests/scan/`, `tests/reset/` | scan shift simulation of the gate netlists, four-state reset check of the top |
| `tests/targets/` | bad inputs on which each target script must fail |
| `tb/` | the top-level sign-off testbench |
| `constraints/` | SDC of each level, for the flow and the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks, by level; `flow/targets/` and `flow/flat/` hold the target scripts and flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's EDA tools where they are installed:
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, Tcl with tcllib, and the `signoff` command, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS is signed off.

## Building and testing

The test command is

    make ci

It runs the model's self-checks, the tile unit test, the constant-net proofs,
the four-state reset check (once more without a core reset, where it must
fail), `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the tile flow through placement with the placed-design and
floorplan checks and the scan shift simulation (each also run once on a
broken input, where it must fail), the self-tests of the target scripts, and
`signoff run --early` on the placed tile and on the synthesized top. `.ci/run`
calls it. It took about 20 minutes on 4 threads a job (CI run at 66795eb).

Stage targets rebuild every result from committed files into `build/`:
`make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-eco tile-signoff`
for the tile, `make top-synth top-floorplan top-place top-cts top-grt top-route top-final top-signoff`
for the top, `make targets`, `make flat-timing` and `make signoff`, which
builds both levels to GDS and runs the command and the project's own checks
at each. From an empty build folder on 12 threads, the tile took 73 minutes
to its views (23 of them in detailed route and 29 in the hold ECO), and
the top 24 minutes from synthesis to its tree, 17 to its global route and
31 to the repair on it (`xtc_tile_signoff_7`, `xtc_top_cts_7`,
`xtc_top_grt_5`). Make `build` a link to a folder outside the checkout if you want
results to survive a new checkout.
