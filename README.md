# Quelea-SMU

Quelea-SMU is the softmax and normalization unit of a data-center inference
accelerator. It takes rows of MXFP8 matrix-engine output (E4M3 elements with
one E8M0 scale per 32), normalizes each row by softmax, LayerNorm or RMSNorm
and returns MXFP8. Four hardened row engines (`smu_engine`, two lanes each)
run in lockstep, one row each, under the top level `smu_top`, which feeds
them, holds BF16 gamma and beta for 4,096 columns and computes the shared
reciprocals. The design is built in ASAP7 for a 1.1 GHz core clock with 24
SRAM macros.

![Routed smu_top](runs/smu_top_route.png)

The documents are in `doc/`: the specification (`spec.rst`), the port and
register behaviour (`interface.rst`), the floorplan, clock and power plan
(`floorplan.rst`), integration notes (`integration.rst`) and the design
review (`design_review.rst`). The runs table, the history of the releases
and their weaknesses are in `runs/README.rst`, and the cause and fix of each
decision in `runs/records/`.

## Status

A new layout of release 1.1's design is under way. In the released design
(tag `v1.1`) a softmax row of values beyond 45,426 in magnitude comes out
wrong: with 65,536 over 31 elements of 61,440 every column reads 1/32
instead of the first column carrying the row. The RTL and model at
`cd710a0` repair it (`doc/spec.rst`, section "Pass 1 statistics";
`runs/records/softmax_wide_rows.rst`), and the testbench's `v1_row` run
fails on the old RTL and passes on the new. Because the repair is inside the
engine, both levels are laid out again, the B stepping's ECO is made again
on the new base, and all four levels are signed off again, with flat timing,
scan shift and the reset check now run on the B revision too
(`runs/README.rst`, section "Softmax repair layout"). At this commit the new
engine, E19, gives SIGNOFF PASS (29 checks passed, setup +18.2 ps at SS,
hold +7.9 ps at FF, 64.8 mW; `runs/smu_engine_e19_signoff.txt`), and so
does its B stepping, B-E19 (29 checks passed, `frozen` with M1 frozen and
no `except`, 52 spares on 154 nets, setup +13.9 ps, hold +7.9 ps;
`runs/smu_engine_b_e19_signoff.txt`). B-E19's first run failed only
`record`, on 33,670 synthesized cells against release 1.1's 32,999, and a
second run on the same databases wrote the new layout's figures
(`--record`). The new top T18 was still in its fix stage at this commit, so
the top, the B top and the project's checks on them are not done, and
the figures in the table below are still release 1.1's, and release 1.1's
softmax error stands in them.

Release 1.1 (tag `v1.1`) is signed off at both levels and both revisions
from one run of `make signoff` in one piece, in a fresh clone of commit
`8f5ebd7`. The engine E18, the top T17, the B engine B-E18 and the B top
B-T17 each give SIGNOFF PASS, and `frozen` passes on M1 with no `except` at
both B levels. `make eco-xor` is empty on M1 and below at both levels,
`make eco-untouched` passes, and the flat timing, scan shift, layout,
floorplan, landings and reset checks pass on the run's databases.
`make handoff` then wrote the 44 views of both levels and revisions from
them, and `signoff/pending` is empty. Every figure in the 1.1 GHz column
comes from that run at `8f5ebd7` unless the run column names another.
`runs/README.rst` (section "Release 1.1") tells how the run was made.

Release 1.0 (tag `v1.0`, runs E14 and T14) stays signed off at the base
revision. Its B stepping failed `frozen` on M1. Its figures are in
`runs/README.rst` and in the release's own README.

The 1.2 GHz speed grade (`smu_engine_1200`, `smu_top_1200`) is the same
design closed at 833 ps for the accelerator's 9.6 Gb/s part
(`doc/spec.rst`, section "1.2 GHz speed grade"). It is **not signed off**:
its engine gives SIGNOFF PASS (GE2, and GE3, its rebuild on this machine
at `2746053` with the same figures), and its top does not. The best top,
GT2 (`make top GRADE=1200` at `7580da3`, which balances the engines' clock
branches again on the first global route), passes 26 checks and misses
setup by 21.3 ps at SS, the clock slew at TT on one leaf, the port-register
skew on three drain registers and the slew limit at two clock-tree pins.
The cause is the top's clock tree, whose upper levels stand in the channels
between the engines (`runs/records/grade_1200_top.rst`). Three passes have
missed (GT1, GT2, and GT3 stopped after its global route). v1.2 is not
tagged. The grade's B stepping is not part of its first release. Every
figure in the 1.2 GHz column comes from GE2 (equal to GE3's) or GT2 as the
cell says.

A rebuild of release 1.1 with this project's scripts (`make signoff
GRADES=1100` in a fresh clone of `99bc360`, build/ a link to an empty cache
folder, 18:38 to 22:33 UTC on 23 December) gave SIGNOFF PASS at all four
levels with the released figures: E18, B-E18, T17 and B-T17 read exactly
the figures of their release runs, the engine's databases matched byte for
byte through the clock tree (the flow's hash of each database), and every
project check passed. The scripts changed after `99bc360` add the grade's
reports and the land stage's clock-leaf step, which changes nothing where no
leaf reads over 57 ps at TT; on that run's databases before their land
stages it found 45.4 ps (engine) and 52.6 ps (top), so the released levels'
flow inputs act as before. The changes after it for the grade's top are
files of the grade alone (`flow/smu_top/grade_1200.mk` and
`flow/smu_top/grade_1200/`) and a Makefile line that adds them to the
grade's route stage; the released levels' stage hashes are the same before
and after (printed by make), so their flow inputs are unchanged and the
release was not built again. The two grades were not run in one `make
signoff` at one commit.

| target | specification | 1.1 GHz, release 1.1 | 1.2 GHz grade | run (1.1 GHz) |
| --- | --- | --- | --- | --- |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable; the die-area goal, at most 13,078.3 um2, passes at 13,078) | SIGNOFF PASS (28 checks passed; goals on width 140.4 um and height 93.15 um pass), GE2 | E18 (`runs/smu_engine_e18_signoff.txt`) |
| engine setup slack, SS, func | 0 or better | +27.0 ps (`u_requant`'s emit select); TT +234.6 ps, FF +287.8 ps | +24.2 ps (`u_requant`'s emit select), GE2 | E18 |
| engine hold slack, worst corner | 0 or better | +8.0 ps (FF) | +2.1 ps (FF), GE2 | E18 |
| engine clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 45.6 ps, 17.8 ps (SS) | 58.5 ps, 27.0 ps (at most 41.65 ps), GE2; GE1 read 63.2 ps | E18 |
| engine electrical (slew) | at most 320 ps | 286 ps worst (SS) | 274 ps worst (SS), GE2 | E18 |
| engine DRC, LVS, routing | clean | clean (258 rules, 0 deck violations, 0 router violations) | clean, GE2 | E18 |
| engine IR drop | 1.0% | 0.76% (VDD), 0.75% (VSS) | 0.88% (VDD), 0.85% (VSS), GE2 | E18 |
| engine equiv and rtl | proved | pass, every register | pass, GE2 | E18 |
| engine standard-cell density after routing | 56%, so 55.5% to 56.5% | 55.8% (5,316 um2 over 9,535 um2) | 56.1% (5,348 um2 over 9,535 um2), GE2 | E18, `make check-layout` |
| engine outline | from the two-lane netlist; exactly 140.4 by 93.15 um at 1.2 GHz | 140.4 by 93.15 um (13,078 um2) | 140.4 by 93.15 um, GE2 | E18 |
| engine power, sustained workload, TT |  | 64.9 mW (48.4 mW of it SRAM, E14) | 71.1 mW (53.1 mW of it SRAM), GE2 | E18 |
| engine landings | every pin of the respin's cells on one V1 via inside it | 3,094 of 3,111 pins landed (937 stubs); 17 spare outputs open | 2,966 of 2,974 pins landed (904 stubs); 8 spare outputs open, GE2 | E18, `make check-landings` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed, 4 not applicable; `levels` on E18's verdict) | SIGNOFF FAIL, GT2: 26 checks passed; slack, clocks and electrical miss (`runs/smu_top_1200_gt2_signoff.txt`) | T17 (`runs/smu_top_t17_signoff.txt`) |
| top setup slack, SS, func | 0 or better | +2.5 ps (`u_drain/count[1]` to `u_drain/entry[1][172]`); TT +136.5 ps, FF +183.5 ps (`wb_ready` to `u_wb/wb_data[170]`) | -21.3 ps (`u_p2_ctrl/shared_start` to `u_shared/ctx_wide[0][36]`, 16 endpoints), GT2; GT1 -202.7 ps | T17 |
| top hold slack | 0 or better | +10.4 ps (FF, `u_p2_ctrl/shared_sum[121]` to `shared_sumsq[123]`, scan input) | +8.0 ps, GT2; GT1 -48.2 ps | T17 |
| top clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 52.6 ps, 17.9 ps (SS) | 190.0 ps (one two-register leaf, `u_wb/first_sat[3]`), 59.9 ps (SS, 3 of 364 drain registers; at most 41.65 ps), GT2 | T17 |
| top electrical (slew) | at most 320 ps; 150 ps at the engines' inputs | no pin over its limit at any corner; worst 315.4 ps (`clkbuf_0_clk/A`, SS); at FF the worst pin is an engine input, 124.4 ps (`u_engine3/gb_data[24]`) | 2 pins over: `clkbuf_2_1_0_clk_regs/A` 358 ps and `clkbuf_2_0_0_clk_regs/A` 339 ps (SS), the far ends of the tree's longest hop, GT2 | T17 |
| top DRC, LVS, routing | clean | clean (258 rules, 0 violations; 0 router violations) | clean, GT2 | T17 |
| top IR drop | 2.0% at the top, 3.0% in all | top 1.44% (VDD) and 1.07% (VSS) at the engines' pins; with the engine's own, 2.20% and 1.82% in all (`scripts/ir_total.py` on the two sign-off reports) | top 1.58% (VDD) and 1.18% (VSS); with the engine's own, 2.46% and 2.03% in all, GT2 and GE3 | T17 and E18 |
| top power, sustained workload, TT |  | 314.6 mW | 348.1 mW, GT2 | T17 |
| top landings | every pin of the respin's cells on one V1 via inside it | 2,113 of 2,121 pins landed (596 stubs); 8 spare outputs open | 2,310 of 2,317 pins landed (653 stubs); 7 spare outputs open, GT2 | T17, `make check-landings` |
| flat timing, func and shift | 0 or better | passes at SS and FF in both modes: SS func setup +2.5 ps, hold +4.5 ps; SS shift +312.4 ps, +31.9 ps; FF func +165.9 ps, +8.0 ps; FF shift +564.7 ps, +10.4 ps; across the engine boundary at SS func +54.1 ps setup, +4.5 ps hold | fails SS func setup, -27.8 ps on 68 endpoints; hold met (SS +16.5 ps, FF +3.9 ps, inside the engines +3.9 ps at FF); shift passes at SS and FF, GT2 with GE3 | E18 and T17, `make flat-timing` |
| B engine sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed), `frozen` passing with M1 frozen and no `except`; setup +27.0 ps (SS), hold +7.0 ps (FF) | not in the grade's first release | B-E18 (`runs/smu_engine_b_e18_signoff.txt`) |
| B top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks passed), `frozen` passing with M1 frozen and no `except`, `levels` on B-E18's verdict; setup +2.5 ps at SS (T17's own worst path), hold +10.4 ps (FF); NaN flag read path +15.7 ps at SS in the ECO's notes | not in the grade's first release | B-T17 (`runs/smu_top_b_t17_signoff.txt`) |
| B stepping, XOR on M1 and below | empty | empty at both levels | not in the grade's first release | B-E18, B-T17, `make eco-xor` |
| B stepping, untouched nets | routed as in the base | equal to the base's routing at both levels (39,329 and 31,201 nets) | not in the grade's first release | B-E18, B-T17, `make eco-untouched` |
| B stepping, cells and nets | spare cells only | engine 52 spares, 152 nets (52 new); top 28 spares, 93 nets (28 new) | not in the grade's first release | B-E18, B-T17 |
| requantizer scale stage slack at SS | at least 500 ps in the base | base +543.3 ps (`block_sat_q`, a probe on E18's sign-off SPEF); +78.9 ps after the B rule's change, in the B ECO's notes | base +576.6 ps (`make scale-stage-report`, GE2); about +88 ps after the B rule, estimated from B-E18's increment (488.2 ps), GE2 | E18, B-E18 |
| row period, 4,096-element rows | at most 2,080 cycles | 2,049 cycles | 2,049 cycles (2.34 million rows a second for the unit against 2.15 million, 9.1% more), GE2 | testbench `workload` (E18, T17) |
| row period, 32- and 256-element rows | stated in the specification | 59 and 129 cycles | 59 and 129 cycles, GE2 | testbench `short` (E18, T17) |
| SLVT share | at most 35% of cells | engine 15.2%, top 16.8% | engine 15.7% (GE2); top 18.3% (GT2) | E18, T17, `make check-layout` |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.06%, 19.0 um; top 1.94%, 20.2 um; every cell of the top's west strip within 21.6 um | engine 1.96%, 20.0 um (GE2); top 1.82%, 20.8 um, flag hook within 2.0 um of each engine's `spare_out` (GT2) | E18, T17, `make check-layout` |
| engine cells | planned at the first two-lane synthesis | 33,252 synthesized (34,264 at the first two-lane synthesis) | 33,252 synthesized (the same netlist), GE2 | E18 |
| channels between engines | at most 10 um | 4.32 um | 4.32 um (same floorplan) | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6%; top 99.8% and 99.7% | engine and top as at 1.1 GHz (same RTL and testbench); the grade's runs pass coverage, GE2 | E14, T14, release 1.0 |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20; top 27 of 30 (2 more proved equivalent) and 19 of 20 | pass, GE2 | E14, T14, release 1.0 |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | all twelve on the RTL, the synthesized and the final netlist, GE2 | E18, T17 (`bench` and `gatesim`) |
| scan shift | every chain shifts | engine 4 of 4 chains, top 20 of 20 (21,523 scan flops) | engine 4 of 4 chains (4,475 scan flops), top 20 of 20 (21,523 scan flops), GT2 with GE3 | E18, T17, `make scan-sim` |

### Closed

- Release 1.1 at both levels and both revisions, and release 1.0's base
  revision (Status).
- Landings for the respin: every signal pin of the respin's cells lands on
  one V1 via in the base, and both B levels keep M1
  (`runs/records/release_1_0_vias.rst`, `release_1_0_removed_cell.rst`,
  `engine_land_stage.rst`).
- The B top's NaN flag read path, routed on M6 and M7, and the B scripts'
  timing notes on extracted parasitics (`runs/records/b_top_flag_path.rst`,
  `b_timing_notes.rst`).
- T15's hold miss and flat timing's port paths
  (`runs/records/top_balance_rounds.rst`, `top_port_hold_buffer.rst`,
  `top_port_path_swap.rst`).
- The top's clock tree and fix stage (`runs/records/top_clock_*.rst`,
  `top_fix_stage.rst`).
- The 1.2 GHz engine: SIGNOFF PASS at the released outline with 56.1%
  standard-cell density, the scale stage at +576.6 ps and the flag hook's
  spare groups in place; its first pass failed the clock slew at TT, and the
  land stage now gives such a leaf a stronger driver
  (`runs/records/grade_1200_engine.rst`).
- The grade's build: `GRADE=1200`, the period as a setting of the SDCs, the
  grade's own settings files, its sign-off configurations, early sign-off of
  both grade levels in CI, and the layout check's 55.5% to 56.5% band for
  both grades' engines and its flag-hook check.

Every closed item, with its figures, is in `runs/README.rst`, section
"Closed items".

### Open

- The layout with the softmax repair is not finished (Status): the top T18
  was in its fix stage at this commit, and the B top, their sign-off and the
  project's checks (flat timing, scan shift and reset also on the B
  revision) wait on it. The 1.2 GHz engine on the repaired RTL (GE4)
  stopped in its land stage, where the stub step's route found no path for
  one net (DRT-0255), so the grade's engine still predates the repair.
- The 1.2 GHz top is not signed off after three passes. GT2, the best,
  misses setup by 21.3 ps at SS (16 endpoints), clock slew at TT on one
  two-register leaf of the writeback gate (190.0 ps), port-register skew on
  three drain registers (59.9 ps) and the 320 ps slew limit at the two far
  ends of the tree's longest hop; flat timing misses setup by 27.8 ps.
  Hold, DRC, LVS, IR drop (2.46% in all), power (348.1 mW) and the landings
  pass. What limits it is the top's clock tree: its upper levels stand in
  the 4.32 um channels between the engines, hops from channel to channel
  take up to 129 ps on the global route, and the leaves spread by some
  190 ps there. GT2 balanced the engines' branches again on the first
  global route (the engines had stood 95 to 134 ps ahead); GT3 split the
  long hops before the balances, which the flow's own global route undid,
  and was stopped. The hand-off views and v1.2 wait on it. The B stepping's
  flag path is estimated at -12.8 ps for its second part on GT2, short of
  the 50 ps aim (`runs/records/grade_1200_top.rst`, `signoff/pending`).
- T17's setup slack at SS is +2.5 ps, and 54.4 ps of its launch clock is the
  leaf pad `clk_leaf_pad_142`, which the leaf balance put in without a setup
  guard. The 1.2 GHz grade's top has the guard as a setting of its own.
- The B stepping's NaN flag read path keeps +15.7 ps only because its long
  runs are on M6 and M7. At 833 ps it would miss by about 60 ps, so the
  1.2 GHz grade's base places a flag hook (`doc/design_review.rst`, section
  "1.2 GHz speed grade").
- 17 spare outputs of E18 and 8 of T17 have no stub, and those spares are
  left out of the pool.
- The 1.2 GHz engine holds +2.1 ps of hold at FF on its own; flat timing
  on GT2 reads +3.9 ps inside the engines at FF, so it holds there, but on
  a top that is not closed.

The other open points and the flow's weaknesses are in `runs/README.rst`,
sections "Open items" and "Weaknesses".

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
document render check and its self-test, the four-state reset check, the
function checks of sign-off (lock, design description, testbench, mutants and
coverage), the engine through placement with its constraint checks, the
floorplan check and its self-test on a damaged copy, early sign-off of
both levels, and the 1.2 GHz engine and top synthesized with their early
sign-off, and it prints a closing line `N passed, N failed`. It passed in a
fresh clone with an empty HOME at `8e84e3f` (16 passed, 0 failed, 13
minutes, with the machine otherwise idle); after it only documents, run
excerpts and the pending list changed.

`make engine-place`, `make engine-cts`, `make engine-route`, `make engine`,
`make top-place` and `make top` run the flow stage by stage, with databases
under `build/flow/`. Each stage keeps a stamp with a hash of its inputs, so a
fresh checkout reruns only what changed, and `FLOW_smu_engine` and
`FLOW_smu_top` can put the levels in folders of their own. `make engine` ends
with the engine's land stage, and `make top` with the top's fix stage and
then its land stage (`flow/common/landings.tcl`).

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the
engine's views, and runs the sign-off command on both levels, the project's
checks, and the B-stepping ECOs with their sign-off runs. Independent steps
run side by side (`scripts/signoff_all.sh` gives the order and writes one log
a step under `build/signoff/steps/`). Every step runs even when an earlier
one failed, and the target fails at the end if any did.
`SIGNOFF_ARGS=--record` makes `make signoff-run` write the run's figures to
`runs/signoff.csv`.

`GRADE=1200` selects the 1.2 GHz speed grade for any target, for example
`make GRADE=1200 engine`. Its builds go in folders of their own
(`build/flow_1200`, `build/checks_1200`, `build/flat_1200`,
`build/scan_sim_1200`), its period comes from `flow/grade/1200.mk` and the
levels' settings for the grade alone from their `grade_1200.mk` files, and
its sign-off configurations are
`signoff/smu_engine_1200.toml` and `signoff/smu_top_1200.toml`. `make signoff`
covers both grades side by side, and `GRADES=1100` or `GRADES=1200` runs one.

The project's own checks each have a self-test on a damaged input:
`make scan-sim`, `make check-layout`, `make clock-report`, `make flat-timing`,
`make eco-untouched`, `make eco-xor`, the floorplan check, the land stage's
check, the four-state reset check and `scripts/ir_total.py`.
`make check-landings` runs the land stage's check on both final databases,
and `make check-landings-selftest` must see it fail on the engine's database
from before the stage (on E15's: 648 pins with a pad past the pin, while the
954 open outputs there count as misses, not failures).

`make handoff` builds both levels and writes, for both levels and both
revisions, GDS, LEF, Liberty at SS, TT and FF, the final netlist, the sign-off
run's SPEF at each corner and the SDC of each mode under `build/flow/handoff/`
(11 files for each level and revision). `make handoff-views` writes them from
the databases as they stand. The B views are for checking the respin, and
the B revision is signed off at both levels (`doc/integration.rst`). With
`GRADE=1200` the hand-off holds the base revision alone.

Required tools: the sign-off command `signoff`, which judges every check and
is the project's only sign-off, OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3.11 with docutils and GNU make. `build/` may be a
link to a cache folder; it is not committed.
