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

The routed tile is in `doc/images/xtc_tile_routed.png`.

The block is **not signed off**. Both levels are placed at 943 ps. The tile
is routed to GDS and its whole `signoff run` ends in SIGNOFF FAIL with 22
checks passed and three open (`signoff/pending`). The top is placed and its
clock tree is not yet built.

## Targets and results

Figures come from the runs named in the last column, listed with their
commits in `runs/runs.csv`. Placed timing is at the slow corner with 5% OCV
and 28 ps setup uncertainty, ideal clocks.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 1.96 wells per cycle | 2.00 | bench `workload` at 3a1a11e |
| Latency | at most 48 cycles | 40 | bench `workload` at 3a1a11e |
| `xtc_tile` setup at SS, placed | no worse than -47 ps | -23.9 ps | `xtc_tile_place_0` |
| `xtc_tile` setup at SS, clock tree built | 0 ps | +1.1 ps, hold +6.0 ps | `xtc_tile_cts_1` |
| `xtc_tile` global route | no overflow | 0 overflow, setup +3.0 ps | `xtc_tile_grt_1` |
| `xtc_tile` routed, sign-off | setup and hold 0 ps at SS and FF | setup +10.5 ps at SS, hold -6.6 ps at FF on 4 root-register endpoints | `xtc_tile_signoff_2` |
| `xtc_tile` port skew | at most 47 ps (5% of the period) | 87 ps at SS, then within the limit after the root chain was trimmed | `xtc_tile_signoff_1`, `xtc_tile_signoff_2` |
| `xtc_tile` DRC, LVS, routing | clean | 0 DRC, LVS and routing pass | `xtc_tile_signoff_1` |
| `xtc_tile` static IR drop | at most 0.5% | 0.12% | `xtc_tile_signoff_1` |
| `xtc_tile` power at full load | | 8.69 mW | `xtc_tile_signoff_1` |
| `xtc_tile` coverage | 90% of lines and branches | 100% and 99.4% | `xtc_tile_signoff_1` |
| `xtc_top` setup at SS, placed | no worse than -47 ps | +23.1 ps with the placed tile's views; -94.6 ps with views from the tile's clock tree, on scan ports of the row-3 tiles | `xtc_top_place_1`, `xtc_top_place_2` |
| Tile cells, first synthesis | planned 52,000 | 52,608 (6,765 um2) | `xtc_tile_synth_0` |
| Top cells, synthesis | planned 28,000 | 33,771 logic cells (35,543 with buffers, ties and the 22 macros) | `xtc_top_synth_1` |
| Block cells | about 430,000 | about 845,000 with 16 tiles | see below |
| Tile starting utilization | 62% | 62.0%, placed 60.7% | `xtc_tile_place_0` |
| SLVT share | at most 28% block-wide | tile 0.5% after the tree, top 24% at synthesis | `xtc_tile_cts_1`, `xtc_top_synth_1` |
| Flops behind clock gates | at least 92% | tile 99.9% | `xtc_tile_place_0` |
| Static IR drop, top | at most 2.5% | not run | |
| Power ratios | idle 15%, partial 62% of full | not run | |
| DRC, LVS, antennas, top | clean | not run | |

`NUM_TILES` is 16. The tile came out at twice the requirements' estimate of
26,000 cells, because its twenty two-stage multipliers take about three
quarters of it, so 12 tiles would come nearest 430,000 cells. The
specification's throughput goal of 1.96 wells per cycle needs 16 tiles, so the count stays at
16 (specification, "Size and tile count").

## Status

Closed: the specification, interface, floorplan and design review documents;
the bit-exact reference model with its format study; the full RTL of both
levels; the self-checking top-level testbench (ten runs, all passing
bit-exact); constraints for the flow and the `func` and `shift` modes at both
levels; the flow of both levels through placement and of the tile to GDS
with its views for the top; and CI.

Open:

- The tile's three sign-off misses (`xtc_tile_signoff_2`): hold at FF of
  -6.6 ps on four endpoints at the root registers (reset, wake, hold); 16
  registers (the top two accumulator bits of the accumulating multipliers)
  that the command's `rtl` check finds different from the RTL although gate
  simulation and equivalence pass; and the record.
- The top's clock tree, balanced to the tiles' registers (a first attempt
  left about 1 ns of skew and hold repair stopped), its own scan chains,
  routing, GDS and a whole `signoff run` in both modes.
- The top's mutant score is 24 of 30 against 26 (`signoff/pending`). Two
  survivors are carry bits that `tests/mutants/run.sh` proves constant, but
  the command's own proof stops at its time limit at the top's size.
- Flat timing across the hierarchy, the scan shift simulation, the four-state
  reset simulation of the top, power at the three load points, the top's IR
  analysis (each tile counts as an 8.7 mW macro load, design review R16),
  coverage in CI, and the scripts for the targets that the command does not
  measure. RTL freeze is not declared.
- A surplus record beat after a frame's end, followed by the next start of
  frame, leaves the two input streams a frame apart until the next framing
  error or core reset.
- The format study misses its bias rule for steady neighbors at k = 6 over
  20,000 updates (9.9 against 7.5 LSB), which longer runs do not show
  (`doc/format_study.rst`).

## Repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan, design review, format study |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, vector generator, format study |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `tests/tile/`, `tests/top/` | unit and smoke benches of the RTL |
| `tests/mutants/` | proofs that stand in for the command on two survivors |
| `tb/` | the top-level sign-off testbench |
| `constraints/` | SDC of each level, for the flow and the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks, by level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's EDA tools where they are installed:
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS is signed off.

## Building and testing

The test command is

    make ci

It runs the model's self-checks, the tile unit test, the constant-net proofs,
`signoff run --only lock,design,bench,mutants` at both levels, the tile flow
through placement with the placed-design and floorplan checks (each also run
once on a broken input, where it must fail), `signoff run --early` on the
placed tile and on the synthesized top. `.ci/run` calls it. It takes about 25
minutes on 6 threads a job.

Stage targets rebuild every result from committed files into `build/`:
`make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-signoff` for the tile,
and `make top-views top-synth top-floorplan top-place` for the top. Make
`build` a link to a folder outside the checkout if you want results to
survive a new checkout.
