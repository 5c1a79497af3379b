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

![Routed xtc_top: SRAMs in the west strip, the 4 x 4 tile array with the result buses on M6 and M7 over it, output logic in the east strip](doc/images/xtc_top_routed.png)

The picture is the ECO's routed top that the third whole sign-off run of
the top judged (`make top-picture` on the routed top of `xtc_top_eco_5`,
files of cd8a159; signal wires only, the M8 and M9 supply mesh left out).
The placed top is in `doc/images/xtc_top_placed.png` and the routed tile in
`doc/images/xtc_tile_routed.png`.

The block is **not signed off**. The tile is: its whole `signoff run` with
`--record` on the ECO's database ended SIGNOFF PASS with all 27 checks
(`xtc_tile_signoff_7`, files of 72e14fc); its figures are in
`runs/signoff.csv`. The top is routed to GDS through its ECO stage
(`xtc_top_eco_5`: clock re-balance on the extracted wires, slew, setup and
hold repair, and a full detailed route of the result, 6 router markers
kept, no net open), and its third whole `signoff run` in both modes
(`xtc_top_signoff_3`, files of cd8a159) ended SIGNOFF FAIL: DRC, LVS,
parasitics, IR drop, equivalence, the RTL match and gate simulation pass
(LVS and parasitics failed in that run only on the pending rows of the
opens, which had nothing left to cover and are removed); routing (6 M2
markers), slack, clocks, electrical and the record fail. Against the
second run (`xtc_top_signoff_2`, files of 4d55a3c, 129 clock pad nets open),
hold at FF went from -65.1 to -25.3 ps once the re-balance's pads stood at
the pins they drive, setup from -51.8 to -35.4 ps; port skew is 68.2 ps and
81 slew pins at SS are over. Every miss is listed in `signoff/pending`. The RTL is
frozen at 305086b (see Freeze below).

The top's figures come from `xtc_top_eco_5` and `xtc_top_signoff_3` (files
of cd8a159). The ECO scripts have changed since only by options that the
first round's recipe in `make top-final` leaves off (`ECO_CLOCK=rebalance`,
`ECO_SLEW_DRIVERS=0`, `ECO_MARKER_BLOCKAGES=0`, no cut resistances and no delay cells); this
was read in the code and not rebuilt. A second ECO round on that routed top
(`make top-eco2`, `xtc_top_eco_6`) trimmed the clock trees and the tiles'
clock pins on the routed wires and repaired there, but its route did not
converge within the session (1,115 violations after seven iterations, in
one column channel crowded by its hold buffers) and it left no database;
nothing of it is signed off or counted in the table below.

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
| `xtc_top` setup and hold at global route, repaired there | 0 ps | setup -66.9 ps on 55 paths, hold -17.7 ps on one path (sign-off SDC) | `xtc_top_grt_5` |
| `xtc_top` setup, routed, sign-off | 0 ps at SS and FF | -35.4 ps at SS in `func`, 64 of 35,135 endpoints (worst `core_rst_n` into the state skid, about 520 um from the reset pin, then clock-gate enables behind `u_collect/push_processed`); output ports -0.063 ps on one (-40.5 ps on 3 in `xtc_top_signoff_1`); -51.8 ps in `xtc_top_signoff_2` | `xtc_top_signoff_3` |
| `xtc_top` hold, routed, sign-off | 0 ps | -25.3 ps at FF on 289 endpoints, -25.6 ps at TT on 89, -27.5 ps at SS on 102 (scan shift paths, tile results into `u_collect`); -65.1 ps at FF in `xtc_top_signoff_2` | `xtc_top_signoff_3` |
| `xtc_top` register clock arrivals | balanced | 854.9 to 896.0 ps at SS on the placement estimate, 769.6 to 1,063.9 ps routed (mean 874.3); after the ECO's re-balance on the flow's extracted wires 951.0 to 991.1 ps (`core_clk`, 13,704 registers, before the ECO's route); 786.6 to 1,046.7 ps on the ECO's routed wires (mean 910.6, by `flow/targets/clock_skew.tcl`, not the re-balance's own measure) | `xtc_top_cts_7`, `xtc_top_signoff_1`, `xtc_top_eco_5`, `xtc_top_signoff_3` |
| `xtc_top` clock port skew | at most 47.2 ps | 68.2 ps at SS (6 of 4,639 port registers over), 61.6 ps at FF; 129.5 ps before the ECO | `xtc_top_signoff_3`, `xtc_top_signoff_1` |
| `xtc_top` global route | no overflow | 130 units, each gcell one wire over, kept for the detailed router (the router counts M6 over the tiles at half its tracks) | `xtc_top_grt_5` |
| `xtc_top` detailed route | no marker | 6 M2 spacing markers after the ECO's full route (65,567 to 6 in 2 h 37 min), each a wire end 10 nm east of a tile's east edge; no net open | `xtc_top_eco_5` |
| `xtc_top` routing, DRC, LVS | clean | routing: 6 M2 markers (fails); DRC passes on 559 of 2,795 windows; LVS passes (no open) | `xtc_top_signoff_3` |
| `xtc_top` static IR drop | at most 2.5% | 1.15% on VDD, 1.18% on VSS | `xtc_top_signoff_3` |
| `xtc_top` power at full load | | 233.54 mW at TT (231.6 mW before the ECO) | `xtc_top_signoff_3` |
| `xtc_top` slew | at most 320 ps | 81 pins over at SS (worst 406.3 ps), 14 at TT, 6 at FF; 796 at SS before the ECO | `xtc_top_signoff_3` |
| `xtc_top` whole sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL; routing, slack, clocks, electrical and record fail, each listed in `signoff/pending` | `xtc_top_signoff_3` |
| Coverage, lines and branches | at least 90% | tile 100% and 99.40%, top 99.68% and 99.35% | CI run at 513a9b6 |
| Mutants | 26 of 30 | tile 26 of 30, top 26 of 30 | CI run at 513a9b6 |
| Flops behind clock gates | at least 92% | 99.42% block-wide (95,624 of 96,181; top 96.44%) | `flow/targets/gated_flops.tcl` on the final databases of `xtc_tile_signoff_7` and `xtc_top_signoff_3` |
| SLVT share | at most 28% block-wide | 1.23% (10,965 of 894,610 cells) | `flow/targets/slvt_share.tcl`, same databases |
| Tile starting utilization | 62% | 60.91% (final 62.54%) | `flow/targets/tile_utilization.tcl` on `xtc_tile_synth_1` |
| Channel widths | as in the floorplan document | all match | `flow/targets/channel_widths.tcl` on the database of `xtc_top_signoff_3` |
| Bump sources for IR drop | on the straps, 50 um a rail | each on its strap; farthest place 41.9 um from a VDD bump, 47.5 um from a VSS bump | `flow/targets/bump_sources.tcl` |
| Power ratios, standard cells | idle at most 15%, partial at most 62% of full | block (16 tiles and the top): full 184.3 mW, partial 101.6 mW (55.1%), idle 12.8 mW (6.9%); the top alone 46.4, 31.5 and 9.4 mW of standard cells | `signoff run --only power` at three load points on the final databases of `xtc_tile_signoff_7` and `xtc_top_signoff_3` (`make targets-power`), `flow/targets/power_ratios.tcl` |
| Cross-level clock skew | at most 30 ps | 57.0 ps between the tiles' mean register arrival and the top's registers at SS on the routed SPEF (fails; 41.2 ps on the flow's routed top); the top's own registers 786.6 to 1,046.7 ps | `flow/targets/clock_skew.tcl` on the database of `xtc_top_signoff_3` |
| Scan shift | every chain | tile 2,572 and 2,573 flops; top 37 chains, 13,861 flops, on the final netlists | `tests/scan/run.sh` on the netlists of `xtc_tile_signoff_7` and `xtc_top_signoff_3` |
| Four-state reset | no control output unknown | pass | `tests/reset/run.sh` at 305086b |
| Block cells | about 430,000 | 894,610 with 16 tiles | `flow/targets/slvt_share.tcl` on the databases of `xtc_tile_signoff_7` and `xtc_top_signoff_3` |
| Flat timing, both levels | as hierarchical | fails as the hierarchical run does: setup -79.4 ps at SS in `func`, hold -42.3 ps at SS and -35.0 ps at FF (785 endpoints); flat minus hierarchical: setup -44.0 ps overall and -59.0 ps into a tile, hold -14.7 ps at SS and -9.7 ps at FF overall, -31.6 ps into a tile at FF (on `xtc_top_signoff_1`: -90.1 ps setup and -39.2 ps hold into a tile) | `make flat-timing` on the netlists and SPEF of `xtc_tile_signoff_7` and `xtc_top_signoff_3` |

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
freeze; the top's flow to GDS (synthesis, balanced clock tree, global route
with repair on its parasitics, detailed route, fill, final report, GDS with
the tiles merged in), its ECO stage with a full detailed route, and three
whole sign-off runs in both modes; the
scan shift of the final netlists of both levels; the block's power at three
load points and its power ratios; flat timing of the final netlists; the
project's own scripts for every target the command does not measure, each
shown to fail on a bad input; and CI, which includes coverage, the reset
check, the tile's scan shift and the target scripts' self-tests.

Open:

- The top is not signed off (`xtc_top_signoff_3`, every miss in
  `signoff/pending`). The tree builder stopped the register root's H-tree
  at two levels, so each last-level net serves a region of 142 by 180 um
  that holds tiles; balanced on the placement estimate at 854.9 to 896.0
  ps, the registers arrived at 769.6 to 1,063.9 ps on the flow's routed
  wires (`xtc_top_signoff_1`). The ECO stage balances them again on the
  extracted wires (`flow/xtc_top/clock_eco.tcl`: 951.0 to 991.1 ps with
  1,013 pads, the tiles' clock pins within 11 ps of their target), and
  port skew fell from 129.5 to 68.2 ps. A deeper root tree at the tree step
  remains the cleaner cure; it rebuilds from the tree.
- The ECO's route (`runs/xtc_top_eco_4.rst`, `runs/xtc_top_eco_5.rst`)
  takes every signal net's wires off and routes the whole die again from
  the global routes, since the incremental routes of `xtc_top_eco_3` kept
  about 2,400 M1 spacing violations through every pass and stopped on
  DRT-1231, and an incremental route that tried to mend 129 open nets of
  `xtc_top_eco_4` kept 972 M1 and 1,378 M2 spacing violations after its
  first pass. `xtc_top_eco_5` starts the incremental global route ahead of
  the re-balance and left no net open (`flow/xtc_top/eco_open.tcl` checks
  it). Its re-balance puts each pad at the pin it drives:
  `xtc_top_eco_4` had put them at the sink cell's origin, the corner of a
  macro, which sent the tiles' clocks 41 um and two SRAMs' 86 and 101 um
  to a pad and back, unseen by the re-balance, whose pads' nets have no
  wires in its timing. `flow/xtc_top/eco_pads.tcl` fails the stage when a
  pad's load is over 20 um away.
- Hold on the ECO's routed top: -25 to -28 ps at every corner (289
  endpoints at FF), scan shift paths and tile results into `u_collect`.
  The ECO repairs hold on the flow's extracted wires and then routes every
  net again, so no repair has seen these wires. The second round
  (`xtc_top_eco_6`, `make top-eco2`) repairs on them: its incremental
  route stopped on DRT-1231 halfway through the first pass, and its full
  route stood at 1,115 violations after seven iterations (the first
  round's at 55), 1,116 of the 1,221 before that in one column channel east
  of `g_tile[12]`, which its hold buffers for the tiles' results into
  `u_collect` had filled (301 hold buffers in a 10 by 20 um box, 162 in the
  first round's). It was stopped and wrote no database. Two studies at the
  placed stage (tiles aimed 15 ps after the mean, then delay cells freed
  for the hold repair) took its 3,959 hold buffers to 2,219 and then 1,554,
  and the new ones in that box from 139 to 69; `make top-eco2` now carries
  both settings. Its route with them stood at 12,260 violations after the
  second iteration (16,632 without them, 12,366 in the first round) and was
  stopped at the session's end, with no database.
- Setup misses by 35.4 ps. The worst path is the reset port into the state
  skid: `core_rst_n` enters at (39.2, 0) um and `u_state_skid/port_blocked`
  stands at (391.3, 167.4) um, about 520 um away, through five buffers in
  0.33 ns, which no repair on the placed cells shortens; a register stage
  for the reset near its pin (an RTL change, with this report as its
  reason) or a moved pin would. Then come clock-gate enables behind
  `u_collect/push_processed`, a path of about 364 um across three column
  channels, and one output port path by 0.063 ps.
- The cross-level clock skew is 57.0 ps on the ECO's routed top (limit
  30 ps, 41.2 ps on the flow's routed top), and the top's registers arrive
  from 786.6 to 1,046.7 ps there, where the re-balance left 951.0 to 991.1
  ps on the flow's wires. `ECO_REROUTE=all` takes the clock nets' wires off
  with the rest, so the re-balance is judged on wires that the ECO's route
  then replaces. The two figures come from different scripts: the
  re-balance takes the late arrival, and `clock_skew.tcl` the early one for
  the earliest register and the late one for the latest. On the sign-off
  parasitics of `xtc_top_signoff_3` the late arrivals span 889.1 to 1,042.0
  ps (mean 959.4), all but 654 registers within 40 ps of the mean. The
  first round also aimed the tiles' clock pins at the midpoint of the tile
  view's clock tree paths (345.1 ps), 21 ps below the tile's mean register
  arrival (366.0 ps), which `flow/xtc_top/tile_clock_mean.tcl` now
  measures for the second round. That round's trim brought the registers
  to 875.1 to 961.4 ps by the midpoint measure and the tiles' pins within
  13 ps of their target on the routed wires, before its route.
- Slew: 81 pins over 320 ps at SS on the ECO's routed top (796 on the
  flow's). The ECO buffers 983 tile result outputs at the tile's edge; the
  pins left are long runs from repair buffers, where `repair_design`
  reports RSZ-0075. The second round's `eco_slew_drivers` makes such
  drivers BUFx12f and buffers nets over 60 um a third of the way (38 drivers
  and 39 buffers on the routed wires); it has not been through a route.
- The ready fan-out and the reset paths at the east ports: the setup misses
  at global route were port paths (`m_st_tready` to 63 read-select copies,
  `core_rst_n` to the skids' blocking registers); pin trials did not help
  (`runs/xtc_top_place_4.rst`), and the ready fan-out is a matter of the
  skid's structure, an RTL change that would need its reason from these
  reports. On the routed top the worst setup paths are the state skid's
  entries from `u_collect/row_valid[2]` and the issue's clock-gate enables.
- The detailed routes stop with M2 spacing markers (9 after the flow's,
  4 and 6 after the ECO's), each a wire end in a column channel 10 to 13 nm
  from a tile's east edge, whose abstract blocks M2 over its whole width
  (`runs/xtc_top_route_3.rst`). The second round puts routing blockages at
  the last markers for its route and takes them out after; its route did
  not end, so whether they help is not known.
- `flow/xtc_top/cts_post.tcl` names clock nets after the buffers that drive
  them and keeps escapes in the pad chains' names, which SPEF cannot carry;
  `flow/xtc_top/names.tcl` renames them before any SPEF is written. The
  names change in `cts_post.tcl` waits for the next build of the tree.
- Flat timing reads setup worse than the hierarchical run into a tile
  by 59 ps at SS and hold into a tile worse by 32 ps at FF
  (`xtc_top_signoff_3`'s netlist; 90 and 39 ps on `xtc_top_signoff_1`'s), so
  the tile's Liberty view is optimistic on those inputs.
- The tile's starting utilization (60.91% against 62%) follows from the
  rebuilt RTL, which registers 32 fewer flops; the outline was not derived
  again.
- The specification gives no limit for the cross-level clock insertion, so
  its script reports the figure without a verdict (1,063.9 ps to the latest
  top register at SS).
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
calls it. It took about 20 minutes on 4 threads a job (CI run at 66795eb), and
passed on clean clones at 4d55a3c, 63335a6, e9962f7, 46b82a6 and 290e676 with `CI_CORES=6` and
an empty HOME, in about 22, 20, 18, 18 and 31 minutes (the third beside a flat-timing session, the
last beside a detailed route), and at fbc3abb with `CI_CORES=2` at low priority beside a route.

Stage targets rebuild every result from committed files into `build/`:
`make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-eco tile-signoff`
for the tile, `make top-synth top-floorplan top-place top-cts top-grt top-route top-final top-signoff`
for the top (`top-final` runs the ECO stage, `top-final-flow` the flow's own final report and GDS
without it, `top-eco2` a second ECO round on the ECO's routed top, not yet part of `top-final`,
and `top-picture` draws the routed top), `make targets`, `make flat-timing` and `make signoff`, which
builds both levels to GDS and runs the command and the project's own checks
at each. From an empty build folder on 12 threads, the tile took 73 minutes
to its views (23 of them in detailed route and 29 in the hold ECO), and
the top 24 minutes from synthesis to its tree, 17 to its global route and
31 to the repair on it (`xtc_tile_signoff_7`, `xtc_top_cts_7`,
`xtc_top_grt_5`); the top's detailed route took 3 h 8 min at a peak of
34 GB (`xtc_top_route_3`) and its final report and GDS 26 minutes. The
ECO stage took 10 minutes to its placed database and 2 h 37 min to route
it in full at 14 threads, 31 GB at its peak (`xtc_top_eco_5`). The top's
whole sign-off run took 52 minutes at `-j 11`, its drc check on 559
windows ending last (`xtc_top_signoff_3`). Make `build` a link to a folder outside the checkout if you want
results to survive a new checkout. Make decides by file dates, so in a new
checkout of an old build folder every stage looks stale: where a stage's
inputs are unchanged in content, name its result as old
(`make -o build/xtc_top/results/5_route.odb top-final`, as for
`xtc_top_eco_4` and `xtc_top_eco_5`).
