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

The picture is the routed top of the second ECO round that the fourth whole
sign-off run of the top judged (`make top-picture` on the routed top of
`xtc_top_eco_8`, files of 69ed437; signal wires only, the M8 and M9 supply
mesh left out).
The placed top is in `doc/images/xtc_top_placed.png` and the routed tile in
`doc/images/xtc_tile_routed.png`.

The block is **not signed off**. The tile is: its whole `signoff run` with
`--record` on the ECO's database ended SIGNOFF PASS with all 27 checks
(`xtc_tile_signoff_7`, files of 72e14fc); its figures are in
`runs/signoff.csv`. The top is routed to GDS through two ECO rounds
(`make top-final`): the first (`xtc_top_eco_5`) re-balances the clock on
the flow's extracted wires, repairs slew, setup and hold and routes the
whole die again; the second (`xtc_top_eco_8`) extracts that routed top
with sign-off's cut resistances, trims the clock branches and the tiles'
clock pins there, repairs on those wires and routes the whole die again
(5 router markers, no net open). Its whole `signoff run` in both modes
(`xtc_top_signoff_4`, files of 69ed437) ended SIGNOFF FAIL with 25 checks
passed: DRC, LVS, parasitics, IR drop, equivalence, the RTL match and gate
simulation pass; slack failed only on three pending rows that no longer
fail (hold at SS and TT and output setup, now met: the rows are removed);
routing (5 M2 markers), slack, clocks, electrical and the record stay
open. Against the third run (`xtc_top_signoff_3`, the first round alone),
hold went from -25.3 to -9.5 ps at FF (2 endpoints, from 289) and is met
at SS and TT, port skew from 68.2 to 60.3 ps, and the cross-level skew from
57.0 to 32.6 ps; setup went from -35.4 to -112.1 ps and the slew pins at SS
from 81 to 152, because the second round's hold repair left delay cells
driving long runs (`runs/xtc_top_eco_8.rst`). `make top-final` now moves
such cells to their loads and puts M2 blockages along the tiles' edges;
that version was judged at the placed stage only and has not been routed.
Every miss is listed in `signoff/pending`. The RTL is frozen at 305086b
(see Freeze below).

The top's figures come from `xtc_top_eco_8` and `xtc_top_signoff_4`, run
with the files of 69ed437 (`make top-eco2`, whose round 1b58cb4 made the
one that `top-final` builds and sign-off reads). 1b58cb4 also added the
delay-cell reach and the edge blockages to the round's recipe; the round
has not been rebuilt with them, so `make top-final` on the present files
gives another database than the one these figures describe.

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
| `xtc_top` setup, routed, sign-off | 0 ps at SS and FF | -112.1 ps at SS in `func`, 40 of 35,135 endpoints (worst tile results into `u_collect` through delay cells that drive 50 to 83 um runs, then `m_cmp_tready` into `u_compensated_skid` at -68.2 ps and `core_rst_n` into the state skid at -32.5 ps, about 520 um from the reset pin); output ports met; -35.4 ps in `xtc_top_signoff_3`, -51.8 ps in `xtc_top_signoff_2` | `xtc_top_signoff_4` |
| `xtc_top` hold, routed, sign-off | 0 ps | -9.5 ps at FF on 2 endpoints (an `axi_clk` register into `u_sample_in`); met at SS and TT; -25.3 ps at FF on 289 endpoints in `xtc_top_signoff_3`, -65.1 ps in `xtc_top_signoff_2` | `xtc_top_signoff_4` |
| `xtc_top` register clock arrivals | balanced | 854.9 to 896.0 ps at SS on the placement estimate, 769.6 to 1,063.9 ps routed (mean 874.3); after the first round's re-balance on the flow's extracted wires 951.0 to 991.1 ps, and 786.6 to 1,046.7 ps on its routed wires; the second round's trim 841.1–985.3 to 875.1–961.4 ps by the midpoint measure on those wires (`core_clk`, 13,704 registers, before its route), and 816.2 to 1,025.3 ps on its routed wires (mean 907.0, by `flow/targets/clock_skew.tcl`) | `xtc_top_cts_7`, `xtc_top_signoff_1`, `xtc_top_eco_5`, `xtc_top_signoff_3`, `xtc_top_eco_8` |
| `xtc_top` clock port skew | at most 47.2 ps | 60.3 ps at SS (6 of 4,639 port registers over), 53.2 ps at FF; 68.2 ps after the first round, 129.5 ps before the ECO | `xtc_top_signoff_4`, `xtc_top_signoff_3`, `xtc_top_signoff_1` |
| `xtc_top` global route | no overflow | 130 units, each gcell one wire over, kept for the detailed router (the router counts M6 over the tiles at half its tracks) | `xtc_top_grt_5` |
| `xtc_top` detailed route | no marker | 5 M2 spacing markers after the second round's full route (72,459 to 5 in 2 h 43 min at 12 threads), each a wire end within 13 nm outside a tile's east or west edge; 6 after the first round's; no net open | `xtc_top_eco_8`, `xtc_top_eco_5` |
| `xtc_top` routing, DRC, LVS | clean | routing: 5 M2 markers (fails); DRC passes on 559 of 2,795 windows; LVS passes (no open) | `xtc_top_signoff_4` |
| `xtc_top` static IR drop | at most 2.5% | 1.15% on VDD, 1.18% on VSS | `xtc_top_signoff_4` |
| `xtc_top` power at full load | | 233.58 mW at TT (233.54 mW after the first round, 231.6 mW before the ECO) | `xtc_top_signoff_4` |
| `xtc_top` slew | at most 320 ps | 152 pins over at SS (worst 526.8 ps, behind the second round's delay cells), 12 at TT, 12 at FF; 81 at SS after the first round, 796 before the ECO | `xtc_top_signoff_4`, `xtc_top_signoff_3` |
| `xtc_top` whole sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed; slack fails (and failed only on three pending rows that no longer fail, since removed), routing, clocks, electrical and record open, each listed in `signoff/pending` | `xtc_top_signoff_4` |
| Coverage, lines and branches | at least 90% | tile 100% and 99.40%, top 99.68% and 99.35% | CI run at 513a9b6 |
| Mutants | 26 of 30 | tile 26 of 30, top 26 of 30 | CI run at 513a9b6 |
| Flops behind clock gates | at least 92% | 99.42% block-wide (95,624 of 96,181; top 96.44%) | `flow/targets/gated_flops.tcl` on the final databases of `xtc_tile_signoff_7` and `xtc_top_signoff_4` |
| SLVT share | at most 28% block-wide | 1.23% (11,028 of 896,221 cells) | `flow/targets/slvt_share.tcl`, same databases |
| Tile starting utilization | 62% | 60.91% (final 62.57%) | `flow/targets/tile_utilization.tcl` on the floorplan of `xtc_tile_synth_1` and the final database of `xtc_tile_signoff_7` (run with the top's checks of `xtc_top_signoff_4`) |
| Channel widths | as in the floorplan document | all match | `flow/targets/channel_widths.tcl` on the database of `xtc_top_signoff_4` |
| Bump sources for IR drop | on the straps, 50 um a rail | each on its strap; farthest place 41.9 um from a VDD bump, 47.5 um from a VSS bump | `flow/targets/bump_sources.tcl` |
| Power ratios, standard cells | idle at most 15%, partial at most 62% of full | block (16 tiles and the top): full 184.4 mW, partial 101.5 mW (55.1%), idle 12.6 mW (6.8%); the top alone 46.4, 31.4 and 9.3 mW of standard cells | `signoff run --only power` at three load points on the final databases of `xtc_tile_signoff_7` and `xtc_top_signoff_4` (`make targets-power`), `flow/targets/power_ratios.tcl` |
| Cross-level clock skew | at most 30 ps | 32.6 ps between the tiles' mean register arrival and the top's registers at SS on the routed SPEF (fails; the tiles 7.9 to 32.6 ps after the top's registers, aimed at 15; 57.0 ps after the first round, 41.2 ps on the flow's routed top); the top's own registers 816.2 to 1,025.3 ps | `flow/targets/clock_skew.tcl` on the database of `xtc_top_signoff_4` |
| Scan shift | every chain | tile 2,572 and 2,573 flops; top 37 chains, 13,861 flops, on the final netlists | `tests/scan/run.sh` on the netlists of `xtc_tile_signoff_7` and `xtc_top_signoff_4` |
| Four-state reset | no control output unknown | pass | `tests/reset/run.sh` at 305086b |
| Block cells | about 430,000 | 896,221 with 16 tiles | `flow/targets/slvt_share.tcl` on the databases of `xtc_tile_signoff_7` and `xtc_top_signoff_4` |
| Flat timing, both levels | as hierarchical | fails as the hierarchical run does: setup -120.7 ps at SS in `func` (hierarchical -112.1); into a tile -80.0 ps at SS (`g_lane[0]` window data into `g_tile[6]`, hierarchical -5.5); hold -32.1 ps at FF on 338 endpoints (hierarchical -9.5 on 2); the 10 worst, all that its report lists, are input-port paths (`scan_in`, `s_st_tdata` into `u_issue`), whose budgets count from the mean register arrival, which the flat session takes over the tiles' registers too (its reference register stands in `g_tile[7]`); inside a tile +7.2 ps | `make flat-timing` on the netlists and SPEF of `xtc_tile_signoff_7` and `xtc_top_signoff_4` |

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
the tiles merged in), its two ECO rounds, each with a full detailed route,
and four whole sign-off runs in both modes; the
scan shift of the final netlists of both levels; the block's power at three
load points and its power ratios; flat timing of the final netlists; the
project's own scripts for every target the command does not measure, each
shown to fail on a bad input; and CI, which includes coverage, the reset
check, the tile's scan shift and the target scripts' self-tests.

Open:

- The top is not signed off (`xtc_top_signoff_4`, every miss in
  `signoff/pending`). The tree builder stopped the register root's H-tree
  at two levels, so each last-level net serves a region of 142 by 180 um
  that holds tiles; balanced on the placement estimate at 854.9 to 896.0
  ps, the registers arrived at 769.6 to 1,063.9 ps on the flow's routed
  wires (`xtc_top_signoff_1`). The ECO stage balances them again on the
  extracted wires (`flow/xtc_top/clock_eco.tcl`: 951.0 to 991.1 ps with
  1,013 pads, the tiles' clock pins within 11 ps of their target), and
  port skew fell from 129.5 to 68.2 ps (60.3 ps after the second round).
  A deeper root tree at the tree step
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
- Hold and setup on the routed top. The first ECO round repairs on the
  flow's extracted wires and then routes every net again, which left hold
  at -25 to -28 ps at every corner (`xtc_top_signoff_3`). The second round
  (`make top-eco2`, now part of `top-final`) repairs on the first round's
  routed wires: after its full route (`xtc_top_eco_8`; the incremental
  route of `xtc_top_eco_6` had stopped on DRT-1231) hold is met at SS and
  TT and misses by 9.5 ps on 2 endpoints at FF (`xtc_top_signoff_4`). Its
  hold repair times the nets that it makes on wire-load models (EST-0027),
  so it left 107 HB4 delay cells driving 50 to 83 um runs of the tiles'
  results into `u_collect`: setup fell to -112.1 ps on 40 endpoints and
  152 pins at SS broke the slew limit. The round now moves each new delay
  cell whose farthest load lies over 15 um away to its loads' middle
  (`ECO_HOLD_DELAY_REACH`); a study to the placed stage left 2 of them over
  15 um (at most 16.1 um), and on the placement estimate took the slew pins
  over the limit from 172 to 84, none of them at a delay cell or in
  `u_collect`. It has not been routed.
- Setup beyond the delay cells: `m_cmp_tready` into `u_compensated_skid`
  misses by 68.2 ps, because those registers arrive about 100 ps before
  the register that the port's budget counts from, and the reset path by
  32.5 ps: `core_rst_n` enters at (39.2, 0) um and
  `u_state_skid/port_blocked` stands at (391.3, 167.4) um, about 520 um
  away, through five buffers in 0.33 ns, which no repair on the placed
  cells shortens; a register stage for the reset near its pin (an RTL
  change, with this report as its reason) or a moved pin would.
- The clock after the full route. Each ECO round takes the clock nets'
  wires off with the rest (`ECO_REROUTE=all`; 4,523 clock nets), so the
  arrivals that it trimmed do not survive its route: the second round left
  the registers within 875.1 to 961.4 ps by the midpoint measure before
  its route, and `clock_skew.tcl` reads 816.2 to 1,025.3 ps after it. Port
  skew is 60.3 ps at SS (limit 47.2) and the cross-level skew 32.6 ps
  (limit 30; 57.0 after the first round), with the tiles aimed 15 ps after
  the top's registers. Keeping the clock wires through the route would
  keep the trim, but kept wires end on pin-access vias that the ECO
  session's router does not reproduce (`xtc_top_eco_4`), so it has not
  been tried.
- Slew: 152 pins over 320 ps at SS after the second round (81 after the
  first, 796 on the flow's routed top), most behind the second round's
  delay cells above; its `eco_slew_drivers` makes the drivers that
  `repair_design` leaves with RSZ-0075 BUFx12f and buffers nets over 60 um
  a third of the way (38 drivers and 39 buffers).
- The ready fan-out and the reset paths at the east ports: the setup misses
  at global route were port paths (`m_st_tready` to 63 read-select copies,
  `core_rst_n` to the skids' blocking registers); pin trials did not help
  (`runs/xtc_top_place_4.rst`), and the ready fan-out is a matter of the
  skid's structure, an RTL change that would need its reason from these
  reports. On the routed top the worst setup paths are the state skid's
  entries from `u_collect/row_valid[2]` and the issue's clock-gate enables.
- The detailed routes stop with M2 spacing markers (9 after the flow's,
  6 after the first ECO round's, 5 after the second's), each a wire end
  within 13 nm outside a tile's east or west edge, whose abstract blocks
  M2 over its whole width (`runs/xtc_top_route_3.rst`). Blockages at the
  first round's markers moved them to other places on the same edges
  (`xtc_top_eco_8`); the round now puts an M2 blockage 0.1 um wide outside
  every tile's east and west edge for its route (`ECO_EDGE_BLOCKAGES`,
  `flow/xtc_top/eco_edges.tcl`), not yet routed.
- `flow/xtc_top/cts_post.tcl` names clock nets after the buffers that drive
  them and keeps escapes in the pad chains' names, which SPEF cannot carry;
  `flow/xtc_top/names.tcl` renames them before any SPEF is written. The
  names change in `cts_post.tcl` waits for the next build of the tree.
- Flat timing reads setup into a tile 74.5 ps worse than the
  hierarchical run at SS (`g_lane[0]` window data into `g_tile[6]`; 59 ps
  on `xtc_top_signoff_3`'s netlist, 90 ps on `xtc_top_signoff_1`'s), so the
  tile's Liberty view is optimistic on those inputs. Its hold at FF misses
  on 338 endpoints where the hierarchical run misses on 2, and the 10
  worst (all that its report lists) are input-port paths: the flat
  session's port budgets count from the mean arrival over the tiles'
  registers as well as the top's, a later reference than sign-off's; the
  flat script does not yet take the top's registers alone.
- The tile's starting utilization (60.91% against 62%) follows from the
  rebuilt RTL, which registers 32 fewer flops; the outline was not derived
  again.
- The specification gives no limit for the cross-level clock insertion, so
  its script fails the figure for want of a limit (1,025.3 ps to the latest
  top register at SS in `xtc_top_signoff_4`).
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
passed on clean clones at 4d55a3c, 63335a6, e9962f7, 46b82a6, 290e676 and 1b58cb4 with `CI_CORES=6` and
an empty HOME, in about 22, 20, 18, 18, 31 and 32 minutes (the third beside a flat-timing session, the
fifth beside a detailed route, the last beside flat timing and an ECO study), and at fbc3abb with
`CI_CORES=2` at low priority beside a route.

Stage targets rebuild every result from committed files into `build/`:
`make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-eco tile-signoff`
for the tile, `make top-synth top-floorplan top-place top-cts top-grt top-route top-final top-signoff`
for the top (`top-final` runs the ECO stage, `top-final-flow` the flow's own final report and GDS
without it, `top-eco2` the second ECO round on the first round's routed top, which `top-final` includes,
and `top-picture` draws the routed top), `make targets`, `make flat-timing` and `make signoff`, which
builds both levels to GDS and runs the command and the project's own checks
at each. From an empty build folder on 12 threads, the tile took 73 minutes
to its views (23 of them in detailed route and 29 in the hold ECO), and
the top 24 minutes from synthesis to its tree, 17 to its global route and
31 to the repair on it (`xtc_tile_signoff_7`, `xtc_top_cts_7`,
`xtc_top_grt_5`); the top's detailed route took 3 h 8 min at a peak of
34 GB (`xtc_top_route_3`) and its final report and GDS 26 minutes. The
ECO stage took 10 minutes to its placed database and 2 h 37 min to route
it in full at 14 threads, 31 GB at its peak (`xtc_top_eco_5`); the second
round 12 minutes to its placed database and 2 h 43 min to route it in full
at 12 threads, 27 GB at its peak, 2 h 59 min in all (`xtc_top_eco_8`). The
top's whole sign-off run took 61 minutes at `-j 10`, its drc check on 559
windows ending last (`xtc_top_signoff_4`). Make `build` a link to a folder outside the checkout if you want
results to survive a new checkout. Make decides by file dates, so in a new
checkout of an old build folder every stage looks stale: where a stage's
inputs are unchanged in content, name its result as old
(`make -o build/xtc_top/results/5_route.odb top-final`, as for
`xtc_top_eco_4` and `xtc_top_eco_5`).
