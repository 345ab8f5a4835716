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

The design in this checkout is release 1.1 with two repairs of its softmax
rule. The first (`cd710a0`, `runs/records/softmax_wide_rows.rst`) made rows
of values beyond 45,426 in magnitude come out right in the block that holds
the maximum. The second (`b5a806a`, `runs/records/softmax_key_step.rst`)
puts such keys 128 integer units apart instead of 64, so that the next
E4M3 value below a maximum of 49,152 or more reads zero in every block
(`doc/spec.rst`, section "Pass 1 statistics"). The testbench's `v1_row`,
`mixed` and `stall` runs fail on the base RTL before `b5a806a` and pass on
it in both revisions (sign-off's `design` and `bench` groups; the B
revision's RTL before `b5a806a` was not run).

**The layout of this RTL gives SIGNOFF PASS at the engine, the B engine,
the top and both levels of the 1.2 GHz grade, in one run at `2e04d49` that
was not made from a clean checkout; the B top is not signed off**
(`runs/README.rst`, section "Run at 2e04d49"). That run took the clean
run's stages of `4d877b5` up to the top's final stage from a build folder
rebuilt at `4d877b5`, whose input hashes are those of `2e04d49`, and ran
the land, fix and B stages and the sign-off runs anew:

- Engine E23: SIGNOFF PASS, 28 checks passed, setup +19.4 ps at SS and
  hold +9.6 ps at FF (`runs/smu_engine_e23_signoff.txt`). B engine B-E23:
  SIGNOFF PASS, 29 checks passed (`runs/smu_engine_b_e23_signoff.txt`).
  1.2 GHz engine GE5: SIGNOFF PASS, 29 checks passed.
- Top T23: SIGNOFF PASS, 29 checks passed, setup +25.5 ps at SS, hold
  +10.0 ps, power 314.3 mW (`runs/smu_top_t23_signoff.txt`).
  `make check-layout`, `check-floorplan`, `check-landings`, `scan-sim` and
  `reset-xcheck` pass; `make flat-timing` misses hold by 2.2 ps at SS on
  one path across an engine boundary (`signoff/pending`).
- B top B-T23: `make eco-xor` passes; `make eco-untouched` finds one base
  net that the B ECO routed again, and `make flat-timing REVISION=b` misses
  hold by 2.3 ps on T23's path (`signoff/pending`); its sign-off run had
  passed 26 checks, every one that had ended, `frozen`, `slack`, `clocks`,
  `electrical` and `routing` among them, with `drc`, `mutants`, `levels`, `goals` and `record` not ended when this
  session closed (`runs/smu_top_b_t23_signoff.txt`). **Not signed off.**
- 1.2 GHz top GT4, the grade's first top on a repaired engine: SIGNOFF
  PASS, 29 checks passed, setup +6.6 ps at SS, hold +2.3 ps, power
  347.7 mW (`runs/smu_top_1200_gt4_signoff.txt`).

The commits after `2e04d49` change the pending list, the documents and
the fix passes' list restore of `62dc189`, which has not run.

The table below still gives the last layout before the key step, E19,
T18, B-E19 and B-T18, built at `72224a5` from the RTL of `cd710a0`. The
figures of the run at `2e04d49` are in `runs/README.rst` and in the
excerpts `runs/*_e23_signoff.txt`, `runs/*_t23_signoff.txt` and
`runs/smu_top_1200_gt4_signoff.txt`.

A clean `make signoff` at `4d877b5` had failed on items outside
`signoff/pending`, because the top's fix stage stopped on one router
violation and its land stage never ran; the fix stage, the land stage's
leaf step and the line-end step were changed for it
(`runs/records/clean_run_misses.rst`). One run of `make signoff` from a
clean checkout takes about eight hours here (in the run at `2e04d49` the
top's fix and land stages took 122 minutes and the top-level sign-off
runs, at four threads each, over 80), longer than a working session;
none has been made of this commit.

The release run must record (`SIGNOFF_ARGS=--record`), since a new layout
moves the figures that sign-off's `record` compares with `runs/signoff.csv`.
Tag `v1.1` keeps both softmax errors, and no new tag is made.

The 1.2 GHz speed grade (`smu_engine_1200`, `smu_top_1200`) is the same
design closed at 833 ps for the accelerator's 9.6 Gb/s part
(`doc/spec.rst`, section "1.2 GHz speed grade"). In the run at `2e04d49`
its engine GE5 gives SIGNOFF PASS (29 checks passed, setup +30.0 ps at SS,
hold +7.6 ps at FF) and its top GT4, the grade's first top on a repaired
engine, gives SIGNOFF PASS (29 checks passed, setup +6.6 ps, hold
+2.3 ps). The grade's own project checks (`make flat-timing`,
`scan-sim`, `check-layout` and the others with `GRADE=1200`) and the flag
hook's estimate have not run on GT4; on GT2, the grade's top on the
pre-repair GE3, flat timing missed setup by 27.8 ps (`signoff/pending`).
v1.2 is not tagged. The grade's B stepping is not part of its first
release. The 1.2 GHz column of the table gives GE4 and GT2, as each cell
says.

Release 1.1's figures, from its run in one piece at `8f5ebd7`, and release
1.0's are in `runs/README.rst` (sections "Release 1.1" and "Runs").

| target | specification | 1.1 GHz, RTL before the key step (`72224a5`) | 1.2 GHz grade | run (1.1 GHz) |
| --- | --- | --- | --- | --- |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable; the die-area goal, at most 13,078.3 um2, passes at 13,078) | SIGNOFF PASS (29 checks passed; goals on width 140.4 um and height 93.15 um pass), GE4 (`runs/smu_engine_1200_ge4_signoff.txt`) | E19 (`runs/smu_engine_e19_signoff.txt`) |
| engine setup slack, SS, func | 0 or better | +18.2 ps (`u_requant`'s emit select); TT +229.7 ps, FF +285.3 ps | +23.3 ps (`u_requant`'s emit select); TT +216.3 ps, FF +260.0 ps, GE4 | E19 |
| engine hold slack, worst corner | 0 or better | +7.9 ps (FF) | +7.8 ps (FF), GE4 | E19 |
| engine clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 52.3 ps, 20.3 ps (SS) | 44.9 ps, 25.8 ps (SS; at most 41.65 ps), GE4 | E19 |
| engine electrical (slew) | at most 320 ps | 295 ps worst (FF) | 262 ps worst (SS), GE4 | E19 |
| engine DRC, LVS, routing | clean | clean (258 rules, 0 deck violations, 0 router violations) | clean, GE4 | E19 |
| engine IR drop | 1.0% | 0.81% (VDD), 0.73% (VSS) | 0.99% (VDD), 0.93% (VSS), GE4 | E19 |
| engine equiv and rtl | proved | pass, every register | pass, GE4 | E19 |
| engine standard-cell density after routing | 56%, so 55.5% to 56.5% | 55.9% (5,327 um2 over 9,535 um2) | 55.9% (5,331 um2 over 9,535 um2), GE4 | E19, `make check-layout` |
| engine outline | from the two-lane netlist; exactly 140.4 by 93.15 um at 1.2 GHz | 140.4 by 93.15 um (13,078 um2) | 140.4 by 93.15 um, GE4 | E19 |
| engine power, sustained workload, TT |  | 64.8 mW (48.4 mW of it SRAM) | 71.0 mW, GE4 | E19 |
| engine landings | every pin of the respin's cells on one V1 via inside it | 3,099 of 3,111 pins landed (942 stubs); 12 spare outputs open | 2,959 of 2,974 pins landed (897 stubs); 15 spare outputs open, GE4 | E19, `make check-landings` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed, 4 not applicable; `levels` on E19's verdict) | SIGNOFF FAIL, GT2: 26 checks passed; slack, clocks and electrical miss (`runs/smu_top_1200_gt2_signoff.txt`) | T18 (`runs/smu_top_t18_signoff.txt`) |
| top setup slack, SS, func | 0 or better | +6.4 ps (`u_drain/count[0]` to `u_drain/entry[1][165]`); TT +127.5 ps, FF +172.7 ps (`wb_ready` to `u_wb/wb_data[40]`) | -21.3 ps (`u_p2_ctrl/shared_start` to `u_shared/ctx_wide[0][36]`, 16 endpoints), GT2; GT1 -202.7 ps | T18 |
| top hold slack | 0 or better | +10.2 ps (FF, `u_shared/mean[102]` to `u_shared/mean[115]`, scan input) | +8.0 ps, GT2; GT1 -48.2 ps | T18 |
| top clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 47.8 ps, 25.4 ps (SS) | 190.0 ps (one two-register leaf, `u_wb/first_sat[3]`), 59.9 ps (SS, 3 of 364 drain registers; at most 41.65 ps), GT2 | T18 |
| top electrical (slew) | at most 320 ps; 150 ps at the engines' inputs | no pin over its limit at any corner; the worst against its limit is an engine input, 136.2 ps at SS (`u_engine0/gb_data[22]`, at most 150 ps) | 2 pins over: `clkbuf_2_1_0_clk_regs/A` 358 ps and `clkbuf_2_0_0_clk_regs/A` 339 ps (SS), the far ends of the tree's longest hop, GT2 | T18 |
| top DRC, LVS, routing | clean | clean (258 rules, 0 violations; 0 router violations) | clean, GT2 | T18 |
| top IR drop | 2.0% at the top, 3.0% in all | top 1.44% (VDD) and 1.07% (VSS) at the engines' pins; with the engine's own, 2.25% and 1.80% in all (`scripts/ir_total.py` on the two sign-off reports) | top 1.58% (VDD) and 1.18% (VSS); with the engine's own, 2.46% and 2.03% in all, GT2 and GE3 | T18 and E19 |
| top power, sustained workload, TT |  | 314.0 mW | 348.1 mW, GT2 | T18 |
| top landings | every pin of the respin's cells on one V1 via inside it | 2,108 of 2,121 pins landed (591 stubs); 13 spare outputs open | 2,310 of 2,317 pins landed (653 stubs); 7 spare outputs open, GT2 | T18, `make check-landings` |
| flat timing, func and shift | 0 or better | passes at SS and FF in both modes on both revisions. Base: SS func setup +6.4 ps, hold +21.4 ps; SS shift +376.2 ps, +16.3 ps; FF func +161.1 ps, +7.9 ps; FF shift +590.6 ps, +8.9 ps; across the engine boundary at SS func +81.8 ps setup, +21.4 ps hold. B: SS func +6.4 ps, +21.9 ps; SS shift +138.9 ps, +16.4 ps; FF func +160.8 ps, +7.9 ps; FF shift +509.7 ps, +8.9 ps | fails SS func setup, -27.8 ps on 68 endpoints; hold met (SS +16.5 ps, FF +3.9 ps, inside the engines +3.9 ps at FF); shift passes at SS and FF, GT2 with GE3 | E19 and T18, B-E19 and B-T18, `make flat-timing` and `REVISION=b` |
| B engine sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed), `frozen` passing with M1 frozen and no `except`; setup +13.9 ps (SS, the B rule's scale stage), hold +7.9 ps (FF) | not in the grade's first release | B-E19 (`runs/smu_engine_b_e19_signoff.txt`) |
| B top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks passed), `frozen` passing with M1 frozen and no `except`, `levels` on B-E19's verdict; setup +6.4 ps at SS (T18's own worst path), hold +10.2 ps (FF); NaN flag read path +120.9 ps at SS in the ECO's notes | not in the grade's first release | B-T18 (`runs/smu_top_b_t18_signoff.txt`) |
| B stepping, XOR on M1 and below | empty | empty at both levels | not in the grade's first release | B-E19, B-T18, `make eco-xor` |
| B stepping, untouched nets | routed as in the base | equal to the base's routing at both levels (39,314 and 30,978 nets) | not in the grade's first release | B-E19, B-T18, `make eco-untouched` |
| B stepping, cells and nets | spare cells only | engine 52 spares, 154 nets (52 new); top 28 spares, 92 nets (28 new) | not in the grade's first release | B-E19, B-T18 |
| requantizer scale stage slack at SS | at least 500 ps in the base | base +548.5 ps (`make scale-stage-report`); +13.4 ps after the B rule's change, in the B ECO's notes | base +574.4 ps (`make scale-stage-report`, GE4); about +39 ps after the B rule, estimated from B-E19's increment (535.1 ps), GE4 | E19, B-E19 |
| row period, 4,096-element rows | at most 2,080 cycles | 2,049 cycles | 2,049 cycles (2.34 million rows a second for the unit against 2.15 million, 9.1% more), GE4 | testbench `workload` (E19, T18) |
| row period, 32- and 256-element rows | stated in the specification | 59 and 129 cycles | 59 and 129 cycles, GE4 | testbench `short` (E19, T18) |
| SLVT share | at most 35% of cells | engine 15.1%, top 16.9% | engine 15.1% (GE4); top 18.3% (GT2) | E19, T18, `make check-layout` |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.06%, 17.3 um; top 1.95%, 18.7 um; one cell of the top's west strip 36.8 um from a group, over the project's 25 um (the cover of `b5a806a` passes on T22, 21.4 um) | engine 1.97%, 19.7 um (GE4); top 1.82%, 20.8 um, flag hook within 2.0 um of each engine's `spare_out` (GT2) | E19, T18, `make check-layout` |
| engine cells | planned at the first two-lane synthesis | 33,500 synthesized (34,264 at the first two-lane synthesis) | 33,500 synthesized (the repaired RTL), GE4 | E19 |
| channels between engines | at most 10 um | 4.32 um | 4.32 um (same floorplan) | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6%; top 99.8% and 99.7% | engine 99.8% and 99.6% (GE4); top as at 1.1 GHz (same RTL and testbench) | E19, T18 |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20; top 27 of 30 (3 more proved equivalent) and 19 of 20 | engine 29 of 30 and 20 of 20, GE4 | E19, T18 |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | all twelve on the RTL, the synthesized and the final netlist, GE4 | E19, T18 (`bench` and `gatesim`) |
| scan shift | every chain shifts | engine 4 of 4 chains (4,517 scan flops), top 20 of 20 (21,687 scan flops), on both revisions | engine 4 of 4 chains (4,475 scan flops), top 20 of 20 (21,523 scan flops), GT2 with GE3 | E19, T18, B-E19, B-T18, `make scan-sim` and `REVISION=b` |

### Closed

- The softmax rule for rows of any scale, in RTL, model and specification:
  rows beyond 45,426 (`cd710a0`) and keys 128 units apart (`b5a806a`), with
  the `v1_row` rows that fail on the RTL before each (Status). Its layout is
  under Open.
- The clean run's misses at `4d877b5`: the 1.2 GHz engine's clock slew
  (GE5 gives SIGNOFF PASS), and the top's slew, hold, clock slew and
  routing and the B top's M1, which came from a fix stage that stopped:
  the fix stage now runs through, T23 gives SIGNOFF PASS, and `frozen`
  passes on B-T23 (`runs/records/clean_run_misses.rst`).
- The 1.2 GHz top: GT4 gives SIGNOFF PASS in the run at `2e04d49`.
- The top's west-strip spares also cover the band between the north SRAM
  and the core's edge (`flow/spares/spares.tcl`, `b5a806a`); on T18's
  database after global placement this adds a group there, where T18's
  input buffer stood 36.8 um from one. It has not yet been through a whole
  top layout.
- The B revision's own checks: `make signoff` runs flat timing, the scan
  shift simulation and the four-state reset check on the B revision too, and
  a LayerNorm row with `EPSILON` 0 reaches scale 254 in the B cases.
- The land stage's stub step leaves out a stub whose net in the way the
  router stops on, and the stages' corner list holds M4
  (`runs/records/land_stage_router_stops.rst`).
- Release 1.1 at both levels and both revisions, and release 1.0's base
  revision (`runs/README.rst`).
- Landings for the respin: every signal pin of the respin's cells lands on
  one V1 via in the base, and both B levels keep M1
  (`runs/records/release_1_0_vias.rst`, `release_1_0_removed_cell.rst`,
  `engine_land_stage.rst`).
- The B top's NaN flag read path and the B scripts' timing notes on
  extracted parasitics (`runs/records/b_top_flag_path.rst`,
  `b_timing_notes.rst`).
- T15's hold miss and flat timing's port paths
  (`runs/records/top_balance_rounds.rst`, `top_port_hold_buffer.rst`,
  `top_port_path_swap.rst`).
- The top's clock tree and fix stage (`runs/records/top_clock_*.rst`,
  `top_fix_stage.rst`).
- The 1.2 GHz engine on the repaired RTL: GE4 gives SIGNOFF PASS at the
  released outline with 55.9% standard-cell density, the scale stage at
  +574.4 ps and the flag hook's spare groups in place
  (`runs/records/grade_1200_engine.rst`).
- The grade's build: `GRADE=1200`, the period as a setting of the SDCs, the
  grade's own settings files, its sign-off configurations, early sign-off of
  both grade levels in CI, and the layout check's 55.5% to 56.5% band for
  both grades' engines and its flag-hook check.

Every closed item, with its figures, is in `runs/README.rst`, section
"Closed items".

### Open

- The layout of this RTL has no run of `make signoff` from a clean
  checkout (Status; `signoff/pending`, row `clean-run`).
- `make flat-timing` misses hold by 2.2 ps at SS on T23 (2.3 ps on
  B-T23), on `u_engine3/out_scale[2]` to `u_wb/merged[166]`, which the
  fix stage, timing against the engines' views, does not see; and `make
  eco-untouched` finds `net9867` of B-T23 routed again by the B ECO, whose
  passes route a violation's held base net since `57a1602`
  (`signoff/pending`, rows `flat-timing` and `eco-untouched`).
- The top's clock-gate balance rounds move setup by tens of picoseconds:
  T22 went from +29.7 ps to +4.9 ps in its first round and back to
  +29.7 ps in its second, and T20 from +2.1 ps to -18.8 ps. The fix stage
  cannot repair the drain path that limited T18. The top keeps 60 ps after
  global routing (`runs/records/top_setup_margin.rst`).
- The top's fix stage reroutes, in its next round, the nets that
  `eco_corners` lists against the SRAMs' supply pins, which sign-off's
  routing check passes: on T23 a dropped third pass had put 67 such nets of
  `u_gb_store` on the stage's list. A dropped pass now restores that list;
  this came after the run at `2e04d49` and has not run
  (`runs/README.rst`, section "Run at 2e04d49").
- The 1.2 GHz grade's project checks and flag-hook estimate on GT4, and
  the hand-off views and v1.2 (`signoff/pending`,
  `runs/records/grade_1200_top.rst`). The B top's whole sign-off run on
  B-T23 (Status).
- T18's setup slack at SS was +6.4 ps. T17's was +2.5 ps, of which 54.4 ps
  of launch clock was the leaf pad `clk_leaf_pad_142`, put in by the leaf
  balance without a setup guard; T18's launch clock was not traced. The
  1.2 GHz grade's top has the guard as a setting of its own.
- The B rule's scale stage kept +13.4 ps at SS on B-E19 (B-E18 kept
  +78.9 ps), in the B ECO's notes. At 833 ps it is estimated at about
  +39 ps on GE4.
- 12 spare outputs of E19, 15 of E20 and 13 of T18 have no stub (two of
  T18's were left out after the router stopped on a net in their way), and
  those spares are left out of the pool.
- The stages' M4 corner list also flags corners between SRAM pins and the
  supply grid (268 on T18, 34 nm), which sign-off does not count. A stage
  that routes a net on an SRAM pin again could fail on them.
- The four-state reset check simulates each revision's RTL, not its
  netlists.
- GE4 holds +7.8 ps of hold at FF on its own; flat timing was not run on it.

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
minutes, with the machine otherwise idle), and the landing CI passed at
`8993a60` in 34.6 minutes, over the 20-minute aim. It was not run locally on
the commits after that. Of them, the land stage, the ECO's corner list, the
spares and the engine's repair margin lie beyond what CI reaches, while the
key step's RTL, model and cases are in its function checks; on
`b5a806a`, `signoff run signoff/smu_top.toml --only design,bench` passed
and the model's unit tests passed.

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
`runs/signoff.csv`; `make signoff` then runs the sign-off runs one at a
time, and otherwise side by side. `SIGNOFF_FLOW_CORES` sets the threads of
the engine and top steps, which lie on the critical path (a layout repeats
exactly only at the same count). A release run on this machine is

    make signoff GRADES=1100 SIGNOFF_FLOW_CORES=8 SIGNOFF_ALL_JOBS=6 SIGNOFF_LATE_JOBS=12 SIGNOFF_ARGS=--record

after which `runs/signoff.csv` is committed.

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
