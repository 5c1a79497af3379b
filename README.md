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

The picture is the routed top of the marker ECO that the sixth whole
sign-off run of the top judged (`make top-picture` on the routed top of
`xtc_top_eco_14`, files of 909bb0d, RTL of 305086b; signal wires only, the
M8 and M9 supply mesh left out). The placement of the top of the present
files (`flow/xtc_top/report_placed.tcl` and `flow/xtc_top/picture.py`, as
`make top-report` runs them, on the placed top of `xtc_top_grt_9`, RTL of
678e562) is in `doc/images/xtc_top_placed.png`, and the routed tile of
`xtc_tile_signoff_10` in `doc/images/xtc_tile_routed.png`.

The block is **not signed off**.

- The tile is. Its RTL and constraints are unchanged since its figures
  were recorded (`xtc_tile_signoff_9`, files of 9226cf3, in
  `runs/signoff.csv`). Built again from an empty build folder with the
  files of ba9cfcd, its whole `signoff run` on the hold ECO's database
  ended SIGNOFF PASS with all 28 checks, the record check among them
  (`xtc_tile_signoff_10`). The top reads this build's views.
- The top's RTL and constraints changed after its last layout:
  - The framing logic now pairs the two input streams by frame order, and
    takes records of an abandoned frame without waiting for windows. The
    bench's `pairing` run failed on the old RTL in 16 of the 19 scenes it
    had then.
  - The issue stage checks the tile pairs of a start wherever a due start
    may be the next record taken (678e562). With fewer than 16 tiles a
    start taken right behind the passed records of an abandoned frame
    could wait for its tile pair and come back unchanged; scene 20 of the
    `pairing` run, built with 12 tiles by `tests/top/pairing.sh`, failed
    on the RTL before the change and passes now.
  - `scan_en` is now timed within the 5 ns shift period at both levels.
  - A skew budget of 30 ps between the `axi_clk` and `core_clk` pins is
    timed in every mode.
- The top of the present files (RTL of 678e562) is not laid out to the
  end: the first item of the Open list below says where its layout
  stands and what is still to run.

Every routed figure of the top below comes from the layout of the RTL of
305086b and the constraints of b2822d4. `make top-final` built that layout
through four ECO stages (`xtc_top_eco_5`, `xtc_top_eco_9`, `xtc_top_eco_13`
and `xtc_top_eco_14`). Its whole `signoff run` in both modes
(`xtc_top_signoff_6`) ended SIGNOFF OPEN with 25 checks passed and none
failed. DRC, LVS, parasitics, IR drop, equivalence, the RTL match and gate
simulation passed there. Routing, slack, clocks, electrical and the record
were open, each miss listed in `signoff/pending`:
- setup -25.0 ps on 4 endpoints, the reset path into the skids' blocking
  registers;
- hold -3.8 ps at FF on one scan input;
- port skew 50.7 ps at SS (limit 47.2);
- 6 slew pins at SS;
- one M4 wire end beside `g_tile[5]`, which counts as 2 markers.

`make top-eco5` (`xtc_top_eco_15`, files of 386b0ba) is a slew and marker
ECO on that layout. It is not part of `top-final`, since its M4 marker moved
to the next pin (`runs/xtc_top_eco_15.rst`). The run records
`runs/xtc_top_eco_*.rst` and `runs/xtc_top_signoff_*.rst` tell how each ECO
stage came about.

## Targets and results

Each figure names its run; `runs/runs.csv` gives the commit of each run.
Timing is at the slow corner (SS) or the fast one (FF) with 5% OCV and the
specification's uncertainty. The row-buffer SRAM has one typical Liberty view,
which the flow and sign-off read at both corners with a 10% derate, so the
top's setup, hold and flat-timing figures at SS and FF are estimates, marked
"(estimate)" below.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 1.96 wells per cycle | 2.00 | bench `workload` at 305086b |
| Latency | at most 48 cycles | 40 | bench `workload` at 305086b |
| `xtc_tile` setup, routed, sign-off | 0 ps at SS and FF | +6.0 ps at SS (after the hold ECO) | `xtc_tile_signoff_10` |
| `xtc_tile` hold, routed, sign-off | 0 ps | +7.1 ps at FF (after the hold ECO, 51 buffers; -3.3 ps before it) | `xtc_tile_signoff_10` |
| `xtc_tile` clock slew | at most 60 ps at TT | 42.5 ps | `xtc_tile_signoff_10` |
| `xtc_tile` LVS, DRC, routing, rtl, equivalence | clean | all pass | `xtc_tile_signoff_10` |
| `xtc_tile` whole sign-off on the ECO's database | SIGNOFF PASS | SIGNOFF PASS, 28 of 28 checks, the record check among them against the figures that `xtc_tile_signoff_9` recorded | `xtc_tile_signoff_10` |
| `xtc_tile` static IR drop | at most 0.5% | 0.13% | `xtc_tile_signoff_10` |
| `xtc_tile` power at full load | | 8.62 mW | `xtc_tile_signoff_10` |
| `xtc_top` setup after the clock tree | 0 ps | (estimate) -70.8 ps at SS (the flow's line, placement estimate) | `xtc_top_cts_7` |
| `xtc_top` setup and hold at global route, repaired there, present files | 0 ps | (estimate) setup -48.1 ps (flow's repair; -50.2 ps in a session on its database) on 73 endpoints at SS, hold -33.9 ps at FF on 7 (flow SDC); worst `core_rst_n` into the skids' `port_blocked`, then `u_collect/row_valid[0]` into the skids' buffers at -21.7 ps; the hold misses are `scan_in[33]` to `scan_in[35]` into `u_collect` row registers, `core_rst_n` and `scan_in[32]` into `u_reset_pipe/south_first` and two `u_state_skid` scan inputs; 248 overflow units, 223 of them on M6 (setup -58.4 ps on 25 endpoints, hold -1.5 ps on 1 and 159 overflow units in `xtc_top_grt_8`, an earlier build of the same files) | `xtc_top_grt_9`, `xtc_top_grt_8` |
| `xtc_top` after the first ECO round, present files, on the route of `xtc_top_grt_8`'s build | 0 ps, at most 320 ps slew | (estimate) `signoff --only parasitics,electrical,slack,clocks`, not a sign-off: setup -44.5 ps at SS on 297 endpoints (`u_collect/row_valid[2]` into `u_state_skid`); hold -82.0 ps at SS on the reset into `u_compensated_skid/port_blocked` (its clock about 105 ps after the round's target), -35.5 ps at FF on 229 endpoints; 100 slew pins at SS; clock port skew 114.4 ps at SS on `u_state_skid/port_blocked` (limit 47.2); route 603 markers after iteration 4, no net open; the second round's repair then read setup -1.3 ps and hold at least +7.2 ps on wire-load models for its new nets (files of 6a7e9bf) | `xtc_top_eco_16` |
| `xtc_top` setup and hold at global route, repaired there, RTL of 305086b | 0 ps | (estimate) setup -66.9 ps on 55 paths, hold -17.7 ps on one path (sign-off SDC) | `xtc_top_grt_5` |
| `xtc_top` setup, routed, sign-off | 0 ps at SS and FF | (estimate) -25.0 ps at SS in `func`, 4 of 35,135 endpoints (worst `core_rst_n` into `u_state_skid/port_blocked`, about 520 um from the reset pin; then `m_cmp_tready` into `u_compensated_skid` at -8.2 ps); -67.0 ps in `xtc_top_signoff_5` (the second round alone), -112.1 ps in `xtc_top_signoff_4`, -35.4 ps in `xtc_top_signoff_3` | `xtc_top_signoff_6` |
| `xtc_top` hold, routed, sign-off | 0 ps | (estimate) -3.8 ps at FF on 1 endpoint (`scan_in[32]` into `u_status/frames[23]/SI`); met at SS and TT; -11.8 ps on 4 in `xtc_top_signoff_5`, -9.5 ps on 2 in `xtc_top_signoff_4`, -25.3 ps on 289 in `xtc_top_signoff_3` | `xtc_top_signoff_6` |
| `xtc_top` register clock arrivals | balanced | 854.9 to 896.0 ps at SS on the placement estimate, 769.6 to 1,063.9 ps routed (mean 874.3); after the first round's re-balance on the flow's extracted wires 951.0 to 991.1 ps, and 786.6 to 1,046.7 ps on its routed wires; the second round's trim 841.1–985.3 to 875.1–961.4 ps by the midpoint measure on those wires (`core_clk`, 13,704 registers, before its route), and, after its route, 815.4 to 1,021.5 ps from the earliest early to the latest late arrival (mean 906.3, by `flow/targets/clock_skew.tcl`, a wider measure than the trim's); the route kept the clock nets' delays (standard deviation 0.30 ps over 4,516 nets); after the closing and marker ECOs, which keep the trees, 815.2 to 1,022.1 ps (mean 906.3) | `xtc_top_cts_7`, `xtc_top_signoff_1`, `xtc_top_eco_5`, `xtc_top_signoff_3`, `xtc_top_eco_9`, `xtc_top_eco_14` |
| `xtc_top` clock port skew | at most 47.2 ps | 50.7 ps at SS (6 of 4,639 port registers over, each behind a pad the trim keeps), 55.2 ps at FF, on the second round's trees, which the closing and marker ECOs keep; 50.4 ps in `xtc_top_signoff_5`, 60.3 ps in `xtc_top_signoff_4`, 68.2 ps after the first round, 129.5 ps before the ECO | `xtc_top_signoff_6`, `xtc_top_signoff_5`, `xtc_top_signoff_4`, `xtc_top_signoff_3`, `xtc_top_signoff_1` |
| `xtc_top` global route | no overflow | 130 units, each gcell one wire over, kept for the detailed router (the router counts M6 over the tiles at half its tracks) | `xtc_top_grt_5` |
| `xtc_top` detailed route | no marker | 2 markers at one place after the marker ECO, an M4 wire end of `net25348` 7 nm outside `g_tile[5]`'s west edge (205 nets routed again among the kept wires, 4,618 to 2 violations in 46 min at 12 threads); 936 after the closing ECO, whose new nets met kept ones; 15 M4 markers after the second round's full route with M2 strips along the tiles' edges; no net open | `xtc_top_eco_14`, `xtc_top_eco_13`, `xtc_top_eco_9` |
| `xtc_top` routing, DRC, LVS | clean | routing: 1 Metal_Spacing and 1 Lef58SpacingEndOfLine marker on M4 at one place (open, listed in `signoff/pending`); DRC passes on 559 of 2,795 windows; LVS passes | `xtc_top_signoff_6` |
| `xtc_top` static IR drop | at most 2.5% | 1.15% on VDD, 1.18% on VSS | `xtc_top_signoff_6` |
| `xtc_top` power at full load | | 233.55 mW at TT (233.55 mW in `xtc_top_signoff_5`, 233.54 mW after the first round, 231.6 mW before the ECO) | `xtc_top_signoff_6` |
| `xtc_top` slew | at most 320 ps | 6 pins over at SS (worst `wire24730/A` 328.5 ps, then five scan-enable pins of `g_lane[0]` registers at 320.6 to 321.3 ps), none at TT or FF; 9 / 3 / 2 in `xtc_top_signoff_5`, 152 at SS in `xtc_top_signoff_4` (delay cells driving long runs), 81 after the first round, 796 before the ECO | `xtc_top_signoff_6`, `xtc_top_signoff_5`, `xtc_top_signoff_4`, `xtc_top_signoff_3` |
| `xtc_top` whole sign-off, both modes | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed, none failed; routing, slack, clocks, electrical and record open, each miss listed in `signoff/pending` (SIGNOFF FAIL in `xtc_top_signoff_5`) | `xtc_top_signoff_6` |
| Coverage, lines and branches | at least 90% | tile 100% and 99.40%, top 99.68% and 99.35% | CI run at 513a9b6 |
| Mutants | 26 of 30 | tile 26 of 30, top 26 of 30 | CI run at 513a9b6 |
| Flops behind clock gates | at least 92% | 99.42% block-wide (95,624 of 96,181; top 96.44%) | `flow/targets/gated_flops.tcl` on the final databases of `xtc_tile_signoff_7` and `xtc_top_signoff_6` |
| SLVT share | at most 28% block-wide | 1.23% (11,043 of 896,246 cells) | `flow/targets/slvt_share.tcl`, same databases |
| Tile starting utilization | 62% | 60.91% (final 62.57%) | `flow/targets/tile_utilization.tcl` on the floorplan of `xtc_tile_synth_1` and the final database of `xtc_tile_signoff_7` (run with the top's checks of `xtc_top_signoff_6`) |
| Channel widths | as in the floorplan document | all match | `flow/targets/channel_widths.tcl` on the database of `xtc_top_signoff_6` |
| Bump sources for IR drop | on the straps, 50 um a rail | each on its strap; farthest place 41.9 um from a VDD bump, 47.5 um from a VSS bump | `flow/targets/bump_sources.tcl` |
| Power ratios, standard cells | idle at most 15%, partial at most 62% of full | block (16 tiles and the top): full 184.4 mW, partial 101.5 mW (55.1%), idle 12.6 mW (6.8%); the top alone 46.4, 31.4 and 9.3 mW of standard cells | `signoff run --only power` at three load points on the final databases of `xtc_tile_signoff_7` and `xtc_top_signoff_6` (`make targets-power`), `flow/targets/power_ratios.tcl` |
| Cross-level clock skew | at most 30 ps | 31.6 ps between the tiles' mean register arrival and the top's registers at SS on the routed SPEF (fails; the tiles 6.1 to 31.6 ps after the top's registers, aimed at 15; 32.0 ps in `xtc_top_signoff_5`, 32.6 ps in `xtc_top_signoff_4`, 57.0 ps after the first round); the top's own registers 815.2 to 1,022.1 ps | `flow/targets/clock_skew.tcl` on the database of `xtc_top_signoff_6` |
| Scan shift | every chain | tile 2,572 and 2,573 flops; top 37 chains, 13,861 flops, on the final netlists | `tests/scan/run.sh` on the netlists of `xtc_tile_signoff_10` (tile) and of `xtc_tile_signoff_7` and `xtc_top_signoff_6` (top) |
| Four-state reset | no control output unknown | pass | `tests/reset/run.sh` at 305086b |
| Block cells | about 430,000 | 896,246 with 16 tiles | `flow/targets/slvt_share.tcl` on the databases of `xtc_tile_signoff_7` and `xtc_top_signoff_6` |
| Flat timing, both levels | as hierarchical | (estimate) fails: setup -82.8 ps at SS in `func` on 42 endpoints (hierarchical -25.0 on 4), the worst path into a tile (`g_lane[0]` window data into `g_tile[6]`, +8.4 ps hierarchical); hold -33.8 ps at FF on 325 endpoints, all of them port paths, whose budgets the flat session counts from a register in a tile, since it takes the mean over the tiles' registers too; register to register, hold -5.6 ps at FF out of `g_tile[2]` into `u_collect` (+3.4 ps hierarchical); inside a tile +7.2 ps; `shift` at SS passes | `make flat-timing` on the netlists and SPEF of `xtc_tile_signoff_7` and `xtc_top_signoff_6` |

`NUM_TILES` is 16. The tile came out at twice the requirements' estimate of
26,000 cells, because its twenty two-stage multipliers take about three
quarters of it, so 12 tiles would come nearest 430,000 cells. The
specification's throughput goal of 1.96 wells per cycle needs 16 tiles, so
the count stays at 16 (specification, "Size and tile count").

## Status

Closed: the specification, interface, floorplan and design review documents;
the bit-exact reference model with its format study; the full RTL of both
levels; the self-checking top-level testbench (eleven runs, all
passing bit-exact); constraints for the flow and the `func` and `shift`
modes at both levels, with `scan_en` timed within the shift period and a
30 ps budget for the skew between the clock pins; the tile's flow to GDS with its hold and slew ECO,
its views for the top and its sign-off (SIGNOFF PASS, recorded); the RTL
freeze; the top's flow to GDS (synthesis, balanced clock tree, global route
with repair on its parasitics, detailed route, fill, final report, GDS with
the tiles merged in), its two ECO rounds, each with a full detailed route,
its closing ECO and marker ECO, which route among the kept wires, and six
whole sign-off runs in both modes on the RTL of 305086b; the
hand-off views of the top (`make handoff`, run only on the tile's database
so far); the framing and pairing rule in the interface, the model, the RTL
and the bench; the
scan shift of the final netlists of both levels; the block's power at three
load points and its power ratios; flat timing of the final netlists; the
project's own scripts for every target the command does not measure, each
shown to fail on a bad input; and CI, which includes coverage, the reset
check, the tile's scan shift and the target scripts' self-tests.

Open:

- The top of the present RTL (678e562) and constraints is laid out
  through the flow's detailed route, on a build from an empty build folder
  that reads the views of `xtc_tile_signoff_10`: global route and its
  repair (`xtc_top_grt_9`, 1 h 47 min: setup -48.1 ps on 73 endpoints,
  the reset into the skids' `port_blocked` registers first, and hold -33.9
  ps at FF on 7, scan inputs into `u_collect` first, as global-route
  estimates; 248 overflow units), then the flow's detailed route, which
  now ends with iteration 1 since the first ECO round routes every net
  again (`xtc_top_route_6`: 14,997 markers after iteration 1 in 1 h 42 min,
  every signal net with a wire). The first ECO round starts
  from that database (`make top-final` builds every later stage). A
  study of that round's repair on this route, stopped before its route,
  read its re-balance target 88 ps above the registers' mean, set by a
  late `u_collect` row-0 branch (1,125 to 1,127 ps), which delays nearly
  every other register by about 75 ps: its leaf is fed through three
  long-wire buffers of about 100 ps each on a run that overshoots it by
  93 um to the east (`runs/xtc_top_route_6.rst`). The first round itself, the
  second round, the closing and marker ECOs, the top's sign-off in both
  modes, its hand-off views, scan shift, power, flat timing and the axi
  crossings against the 30 ps budget are to run.
  An earlier build of the same files (`xtc_top_grt_8`, whose detailed
  route, `xtc_top_route_5`, ran to iteration 4) went through the first ECO
  round (`xtc_top_eco_16`) and the second round's repair; the stages
  above start again from the new build's route. A partial sign-off of
  that first round (parasitics, electrical, slack and clocks, not a
  sign-off) read setup -44.5 ps on 297 endpoints, hold -82.0 ps at SS on
  the reset into `u_compensated_skid/port_blocked`, whose clock branch
  the first round had made about 105 ps late, hold -35.5 ps on 229
  endpoints at FF, 100 slew pins at SS and a port skew of 114.4 ps at SS
  on the same branch. The second round's trim now takes out a register's
  sole pad where its driver is near and lets a branch's sub-branches move
  what the branch could not, which brought `port_blocked` from 65 to 40
  ps after the registers' mean at the placed stage of that build
  (`runs/xtc_top_eco_16.rst`).
- Issue-stage start fix (678e562): the top bench's `pairing` run passes
  with 12 tiles in CI and with 16 in sign-off's bench; the top is not yet
  laid out to the end or signed off with it.
- The top is not signed off (`xtc_top_signoff_6`, every miss in
  `signoff/pending`). The tree builder stopped the register root's H-tree
  at two levels, so each last-level net serves a region of 142 by 180 um
  that holds tiles; balanced on the placement estimate at 854.9 to 896.0
  ps, the registers arrived at 769.6 to 1,063.9 ps on the flow's routed
  wires (`xtc_top_signoff_1`). The ECO stage balances them again on the
  extracted wires (`flow/xtc_top/clock_eco.tcl`: 951.0 to 991.1 ps with
  1,013 pads, the tiles' clock pins within 11 ps of their target), and
  port skew fell from 129.5 to 68.2 ps (50.7 ps after the second round,
  whose trees the closing and marker ECOs keep).
  A deeper root tree at the tree step
  remains the cleaner cure; it rebuilds from the tree.
- The ECO's route (`runs/xtc_top_eco_4.rst`, `runs/xtc_top_eco_5.rst`)
  takes every signal net's wires off and routes the whole die again from
  the global routes, since the incremental routes of `xtc_top_eco_3` kept
  about 2,400 M1 spacing violations through every pass and stopped on
  DRT-1231, and an incremental route that tried to mend 129 open nets of
  `xtc_top_eco_4` kept 972 M1 and 1,378 M2 spacing violations after its
  first pass. The closing ECO's routes showed where such markers come
  from: in `xtc_top_eco_11` most of them named a clock wire with the tree
  builder's non-default rule, and with those rules taken off the kept nets
  (`xtc_top_eco_12`) no M1 spacing marker was left. The shorts that
  stayed came from guides that the incremental global route had run over
  tiles on blocked layers (`xtc_top_eco_13`, now lifted to M6 and M7) and
  from new nets laid on kept ones, which the router's later passes do not
  take up; the marker ECO routes both nets of each such pair again and
  ended at 2 markers (`xtc_top_eco_14`). `xtc_top_eco_5` starts the incremental global route ahead of
  the re-balance and left no net open (`flow/xtc_top/eco_open.tcl` checks
  it). Its re-balance puts each pad at the pin it drives:
  `xtc_top_eco_4` had put them at the sink cell's origin, the corner of a
  macro, which sent the tiles' clocks 41 um and two SRAMs' 86 and 101 um
  to a pad and back, unseen by the re-balance, whose pads' nets have no
  wires in its timing. `flow/xtc_top/eco_pads.tcl` fails the stage when a
  pad's load is farther than its round's reach: 25 um for the first
  round's pads, whose routed nets the second round extracts and times,
  and 20 um for the second round's, which the later ECOs keep.
- Hold and setup on the routed top. The first ECO round repairs on the
  flow's extracted wires and then routes every net again, which left hold
  at -25 to -28 ps at every corner (`xtc_top_signoff_3`). The second round
  (`make top-eco2`, part of `top-final`) repairs on the first round's
  routed wires and routes every net again (`xtc_top_eco_9`): hold is met
  at SS and TT and misses by 11.8 ps on 4 endpoints at FF
  (`xtc_top_signoff_5`). Its hold repair times the nets that it makes on
  wire-load models (EST-0027), which in `xtc_top_eco_8` left delay cells
  driving 50 to 83 um runs (setup -112.1 ps, 152 slew pins). The round now
  moves each such cell to its loads (`ECO_HOLD_DELAY_REACH`), and setup
  came to -67.0 ps on 31 endpoints, with 9 slew pins at SS
  (`xtc_top_signoff_5`). Every round routed the whole die again after its
  repair, which moves the wires that the repair timed. The closing ECO
  (`make top-eco3`) repairs on the second round's routed wires and keeps
  them. Its first routes could not close: the router stopped on DRT-1231
  at scan pins that the ECO had not touched (`xtc_top_eco_11`; each run now
  loses two attempts, about 22 minutes, to it), kept spacing markers on
  clock wires with non-default rules (`xtc_top_eco_11`, since taken off
  the kept nets), and left shorts on new nets over the tiles and on kept
  ones (`xtc_top_eco_12`, `xtc_top_eco_13`). With the marker ECO after it
  (`xtc_top_eco_14`), sign-off read setup -25.0 ps on 4 endpoints, hold
  -3.8 ps on 1 at FF and 6 slew pins at SS (`xtc_top_signoff_6`). The hold
  endpoint (`scan_in[32]` into `u_status/frames[23]/SI`) is where the
  closing ECO's hold repair stopped at -2.7 ps. Its clock reaches the
  register at 0.676 ns at FF through two wire buffers of the register
  tree (64 and 110 ps), 129 ps after the port's reference, behind 13 hold
  buffers on the scan input already; the same register is the port-skew
  outlier at FF, so the cure is in that clock branch.
- Setup: the reset path misses by 25.0 ps (38.8 ps before the closing
  ECO): `core_rst_n` enters at (39.2, 0) um and `u_state_skid/port_blocked`
  stands at (391.3, 167.4) um, about 520 um away. On `xtc_top_eco_8`'s
  database, its runs of 104 to 122 um between buffers took 48 to 59 ps
  each. A pin nearer the middle of the south edge would shorten both this
  run and the one to `u_sample_in` to about 350 um. That is a floorplan
  change, and it rebuilds the top. A register stage for the reset near its
  pin would be an RTL change, with this report as its reason. Next comes
  `m_cmp_tready` into `u_compensated_skid` (-8.2 ps, from -67.0): the
  port's input delay counts from its reference register's late arrival and
  the capture from the early one, about 100 ps apart under the 5% OCV.
- The clock. Study sessions (`runs/xtc_top_eco_9.rst`) found that the full
  route keeps the clock nets' delays: over 4,516 nets, the standard
  deviation of the change is 0.30 ps. The skew comes from the trim itself.
  It keeps the only pad of a register's chain, and six late port registers
  each stand behind one; they give the port skew of 50.7 ps at SS (limit
  47.2). Its 25 ps pad step leaves the tiles' pins up to half a pad off
  their target, which gives the cross-level skew of 31.6 ps (limit 30).
  The round now may take such a pad out (`ECO_CLOCK_SOLE_PAD_REACH`) and
  fine-tunes the pins by the pads' threshold voltage (`ECO_CLOCK_FINE`).
  At the placed stage, the worst port register went from 47.9 to 32.9 ps
  off the mean, and the tiles' pins came to within 2.7 ps of their target,
  for 52 more hold cells. `xtc_top_eco_10` routed these settings together
  with the M4 strips and was stopped for the strips' sake (84 pads out,
  every tile's pin within 2.7 ps of its target before the route). They
  have not been routed without the strips and are out of the recipe. At
  FF, port skew is 55.2 ps on `u_status/frames[23]`, which the study did
  not measure.
- Slew: 6 pins over 320 ps at SS after the marker ECO (`wire24730/A` at
  328.5 ps and five scan-enable pins of `g_lane[0]` registers at 320.6 to
  321.3 ps), none at TT or FF; 9 after the second round, 152 before its
  delay cells moved. A slew repair on the marker ECO's wires
  (`xtc_top_eco_15`, `make top-eco5`) left none at sign-off's electrical
  check, but that stage is not in `top-final`, since its M4 marker moved
  to the next pin.
- The ready fan-out and the reset paths at the east ports: the setup misses
  at global route were port paths (`m_st_tready` to 63 read-select copies,
  `core_rst_n` to the skids' blocking registers); pin trials did not help
  (`runs/xtc_top_place_4.rst`), and the ready fan-out is a matter of the
  skid's structure, an RTL change that would need its reason from these
  reports. On the marker ECO's routed top only the reset path and
  `m_cmp_tready` miss setup (`xtc_top_signoff_6`).
- The detailed routes stop with markers at the tiles' east and west edges,
  each a wire end just outside an edge where the abstract blocks the layer
  over the tile (`runs/xtc_top_route_3.rst`). On M2 there were 9 after the
  flow's route, 6 after the first ECO round's and 5 after the second's.
  With an M2 strip 0.1 um wide outside every edge (`xtc_top_eco_9`), no M2
  marker remained, but 15 came up on M4 beside the tiles' M4 pins. Strips
  on M4 too, open at each pin's track (`xtc_top_eco_10`), left gaps one
  minimum spacing wide (24 nm), where the router keeps 72 nm from a
  blockage, as from wide metal. After two passes 21,714 markers were M4
  spacing, 8,195 of them in those gaps, and the run was stopped.
  `flow/xtc_top/eco_edges.tcl` now widens each gap by that spacing. A
  session on `xtc_top_eco_9`'s database found every M4 tile pin 72 nm
  from the nearest strip piece, with 8 of the 15 old marker places inside
  a strip. This has not been routed. The marker ECO, which routes again
  only the nets at the last markers, left one such M4 wire end, of
  `net25348` beside `g_tile[5]`'s west edge (`xtc_top_eco_14`); a further
  marker ECO with a blockage at that place (`ECO_MARKER_BLOCKAGES`,
  `xtc_top_eco_15`) took that wire end away, but its blockage, 0.4 um
  tall, overlapped the next pin's net, whose new route ended 7 nm outside
  the same edge. The wire ends at the tiles' M4 pins, where the abstract's
  blockage over the tile stands beside each pin: a blockage on the
  marker's own track only, or a change in the tile's abstract or the
  pins' access, is the next step.
- `flow/xtc_top/cts_post.tcl` names clock nets after the buffers that drive
  them and keeps escapes in the pad chains' names, which SPEF cannot carry;
  `flow/xtc_top/names.tcl` renames them before any SPEF is written. The
  names change in `cts_post.tcl` waits for the next build of the tree.
- Flat timing reads setup into a tile 91.2 ps worse than the hierarchical
  run at SS (`g_lane[0]` window data into `g_tile[6]`: -82.8 ps flat, +8.4
  ps hierarchical, on `xtc_top_signoff_6`'s netlist; 76.2 ps worse on
  `xtc_top_signoff_5`'s, 59 ps on `xtc_top_signoff_3`'s), so the tile's
  Liberty view is optimistic on those inputs. Out of a tile, flat hold at
  FF reads -5.6 ps (`g_tile[2]` into `u_collect/row_residual[0][23]`)
  where the hierarchical run reads +3.4 ps. Its hold at FF misses on 325
  endpoints, all of them port paths, because the flat session's port
  budgets count from the mean arrival over the tiles' registers as well as
  the top's; `flow/flat/flat_timing.tcl` also reports the worst paths from
  a register to a register, which need no port reference.
- The tile's starting utilization (60.91% against 62%) follows from the
  rebuilt RTL, which registers 32 fewer flops; the outline was not derived
  again.
- The specification gives no limit for the cross-level clock insertion, so
  its script fails the figure for want of a limit (1,022.1 ps to the latest
  top register at SS in `xtc_top_signoff_6`).
- The framing logic cannot tell a lost beat from a surplus one. A stream
  that gains a row or more of surplus beats before a start, or keeps less
  than a row of a frame that lost its start beat, is paired with the other
  stream's next frame until a core reset (interface, "Framing errors and
  discard"; the model's check of that limit).
- The format study misses its bias rule for steady neighbors at k = 6 over
  20,000 updates (9.9 against 7.5 LSB), which longer runs do not show
  (`doc/format_study.rst`).
- The four-state reset check passes with resets of one to three cycles as
  well, because the simulation has no delays, so it cannot catch a reset
  that is too short but not zero. It treats `tlast`, `tuser`, `bresp` and
  `rresp` as payload, checked only while their valid is high.
- Mutant survivors of the top (`signoff run --only bench,coverage,mutants`
  on the RTL of 9226cf3 and the bench of be97747: 26 of 30 in the draw
  `all`, 18 of 20 in `control`). 13 (an address compare that can only add a
  mapped address), 27 (a carry-save bit that is always 0) and 93 (the
  tile-pair busy counters without their core reset, for resets of at least
  the 4 cycles that the interface asks) cannot change an output, which
  `tests/mutants/run.sh` proves; the last proof starts both copies from
  zeroed registers. Three stay open. 12 (tile 15 keeps its wells through a
  core reset) changes no output in any bench run, since a lone result of
  lane 1 makes no output beat, but has no proof. 21 (tile 12's root clock
  gate always on) has neither a scene nor a proof. 109 lies in the issue
  unit's held-record path, which no bench run reaches (its lines are the
  ones that coverage misses), and it is not known whether any input order
  reaches it.

## Freeze

The RTL was frozen at 305086b. Since then two changes were made, with failing
tests as their reason. 678e562 makes the issue stage's ready prediction
check the tile pairs of a start wherever a due start may be the next record
taken, because scene 20 of the bench's `pairing` run failed with 12 tiles
(`tests/top/pairing.sh 12`): a start taken on the edge of its frame's
offending sample beat, right behind the passed records of the frame before,
waited for tile pair 0 and came back unchanged although no hold came. 9226cf3 rewrote the framing logic of `xtc_issue` and
`xtc_sample_in`, because the bench's `pairing` run failed on the frozen RTL
in 16 of the 19 scenes it then had (a sample frame without its start, a record start
lost after a fault or a core reset, a surplus record, faults on both
streams in one frame, early starts, and records of an abandoned last frame
that were never taken). The tile's RTL is unchanged. Before the freeze, the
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
| `tests/tile/`, `tests/top/` | unit and smoke benches of the RTL; `tests/top/pairing.sh` runs the sign-off bench's `pairing` test with another tile count |
| `tests/mutants/` | proofs that stand in for the command on five survivors that cannot change an output |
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

It runs the model's self-checks, the tile unit test, the mutant survivors' proofs,
the four-state reset check (once more without a core reset, where it must
fail), `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the sign-off bench's `pairing` test built with 12 tiles
(`tests/top/pairing.sh 12`, which sign-off's bench, built with the design's
16, does not cover), the tile flow through placement with the placed-design and
floorplan checks and the scan shift simulation (each also run once on a
broken input, where it must fail), the self-tests of the target scripts, and
`signoff run --early` on the placed tile and on the synthesized top. `.ci/run`
calls it. It took about 20 minutes on 4 threads a job (CI run at 66795eb), and
passed on clean clones at 4d55a3c, 63335a6, e9962f7, 46b82a6, 290e676, 1b58cb4 and 92727d8 with `CI_CORES=6` and
an empty HOME, in about 22, 20, 18, 18, 31, 32 and 27 minutes (the third beside a flat-timing session, the
fifth beside a detailed route, the sixth beside flat timing and an ECO study), and at fbc3abb and eb1f374 with
`CI_CORES=2` at low priority beside a route (eb1f374 in about 23 minutes), at 9e2df8e with `CI_CORES=2` and at
ca92dea with `CI_CORES=3`, each at low priority beside a route, in about 20 and 26 minutes, and at
41bc596 and 386b0ba with `CI_CORES=3` at low priority beside flat timing and a route, in about 25 and
22 minutes. CI passed on a clean clone of be97747 with `CI_CORES=3` at low
priority beside the top's global route, in about 27 minutes, and on
7470bf0 and 4814390 with `CI_CORES=6` and nothing else running, in about
26 and 25 minutes. It passed on clean clones of eef46bf and 1740228 with
`CI_CORES=3` at low priority beside the top's layout runs, in about 35 and
45 minutes, on f852c76 the same way in about 33 minutes, and on 00d21ea
with `CI_CORES=6` beside a partial sign-off and ECO studies in about 31
minutes, on ba9cfcd with `CI_CORES=12` and nothing else running in about
30, on 65f4c0a and bda6ec8 with `CI_CORES=3` beside the tile's
sign-off and the top's layout runs in about 23 and 29 minutes, and on
5781844 with `CI_CORES=12` beside an ECO study at three threads in about
22 minutes.

Stage targets rebuild every result from committed files into `build/`:
`make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-eco tile-signoff`
for the tile, `make top-synth top-floorplan top-place top-cts top-grt top-route top-final top-signoff`
for the top (`top-final` runs the ECO stage, `top-final-flow` the flow's own final report and GDS
without it, `top-eco2` the second ECO round on the first round's routed top, which `top-final` includes,
`top-eco3` the closing ECO on the second round's routed top and `top-eco4` the marker ECO on the
closing ECO's, both of which `top-final` includes, `top-eco5` the slew and marker ECO on the marker
ECO's, which it does not, and `top-picture` draws the routed top), `make handoff` (the hand-off views below), `make targets`, `make flat-timing` and `make signoff`, which
builds both levels to GDS and runs the command and the project's own checks
at each. From an empty build folder on 12 threads, the tile took 73 minutes
to its views (23 of them in detailed route and 29 in the hold ECO), and
the top 24 minutes from synthesis to its tree, 17 to its global route and
31 to the repair on it (`xtc_tile_signoff_7`, `xtc_top_cts_7`,
`xtc_top_grt_5`; the present files took 89 minutes for the tile to its
views beside other runs, and 100 minutes for the top from synthesis through
the repair on its global route, `xtc_tile_signoff_8` and `xtc_top_grt_6`,
and 74 minutes from the placement through that repair, `xtc_top_grt_7`;
the top of 678e562 took 2 h 4 min from synthesis through that repair,
`xtc_top_grt_8`; from an empty build folder at ba9cfcd the tile took 76
minutes to its views and the top 1 h 47 min through that repair,
`xtc_tile_signoff_10` and `xtc_top_grt_9`); the top's detailed route took 3 h 8 min at a peak of
34 GB (`xtc_top_route_3`), when it ran to its end, and its final report and
GDS 26 minutes. The flow's route now ends with iteration 1, and the
first ECO round's as well: both are routed again whole by the next stage,
and serve only its extraction. The flow's route took 1 h 42 min that way (`xtc_top_route_6`)
and 2 h 52 min to iteration 4 (`xtc_top_route_5`), and the
first ECO round 3 h 6 min with its route to iteration 4, 2 h 40 min of it
in that route (`xtc_top_eco_16`). The second round stops after its repair and pads'
check (`build/xtc_top/eco2/results/5_5_eco_pads.log`, 10 minutes), so
that its route can start there in a session of its own. Earlier, the
ECO stage took 10 minutes to its placed database and 2 h 37 min to route
it in full at 14 threads, 31 GB at its peak (`xtc_top_eco_5`); the second
round 12 minutes to its placed database and 2 h 33 min to route it in full
at 12 threads, 33 GB at its peak, 2 h 55 min in all (`xtc_top_eco_9`); the
closing ECO 1 h 20 min at 12 threads, 22 minutes of it in two route attempts
that stopped on DRT-1231, and its report and GDS (`xtc_top_eco_13`); the
marker ECO 56 minutes, 27 GB at its peak (`xtc_top_eco_14`). The
top's whole sign-off run took 52 minutes at `-j 10`, its drc check ending last
(`xtc_top_signoff_6`, beside the scan shift, power runs, picture and target
scripts); it needs about 16 GB in its own process besides its
checks' sessions, and a first attempt beside flat timing was stopped by the
kernel for want of memory. Make `build` a link to a folder outside the checkout if you want
results to survive a new checkout. Make decides by file dates, so in a new
checkout of an old build folder every stage looks stale: where a stage's
inputs are unchanged in content, name its result as old
(`make -o build/xtc_top/results/5_route.odb top-final`, as for
`xtc_top_eco_4` and `xtc_top_eco_5`).

## Hand-off views

`make handoff` writes the top's views from its final database into
`build/handoff/`, and `make signoff` runs it after the top's sign-off. The
Liberty views come from the flow's SPEF of the final database, in the
`func` mode, one corner a session, without the ports' driving cell and with
no source latency.

| File | Contents |
| --- | --- |
| `xtc_top.gds` | the routed top, with the tiles merged in |
| `xtc_top.lef` | abstract of the top |
| `xtc_top_slow.lib`, `xtc_top_fast.lib` | timing views at SS and FF |
| `xtc_top.v`, `xtc_tile.v` | netlists of the top and the tile |
| `xtc_top.spef`, `xtc_tile.spef` | the flow's parasitics of each level |
| `xtc_top_func.sdc` | the top's `func` constraints as applied, with resolved port references |
| `xtc_top.sdc`, `xtc_tile.sdc` | the constraint sources of both levels |

The views have not been written from a routed top of the present files,
which has not been built. The script ran once on the tile's final database
(`xtc_tile_signoff_8`'s), where it wrote a LEF, both Liberty views and the
resolved SDC.
