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
review (`design_review.rst`). Run records are in `runs/`.

## Status

Release 1.1 (tag `v1.1`) lays the base out for its metal-only change, and
both revisions are **signed off at both levels** from one run of
`make signoff` in one piece from a clean checkout: the engine E18, the top
T17, the B engine B-E18 and the B top B-T17 each give SIGNOFF PASS, with
`frozen` passing on M1 with no `except` at both B levels. `make eco-xor`
is empty on M1 and below at both levels, `make eco-untouched` passes, and
flat timing, scan shift, layout, floorplan, landings and reset checks pass
on the run's databases. `make handoff` then wrote the 44 views of both
levels and revisions from them. `signoff/pending` is empty. All figures
below come from that run unless a row says otherwise.

How the run was made: a fresh clone of `8f5ebd7`, build/ a link to an
empty cache folder, `make signoff SIGNOFF_ALL_JOBS=6` (8 threads for each
flow step, 6 for each sign-off run) started at 12:20:52 UTC on 23 December
and ended at 15:33:02 with "every step passed" (log of each step under
`build/signoff/steps/`): `make engine` 64 minutes, its views 1, engine
sign-off 9, `make eco-engine` 12, B engine sign-off 8, `make top` 78,
scan shift 5, flat timing 8, `make eco-top` 9, `make eco-xor` 9, top
sign-off 23 and B top sign-off 30 minutes, the other checks under a minute
each. Nothing was pulled into it or run again. `make handoff` in the same
checkout (15:34 to 15:38) found every flow stage up to date by its stamps
and wrote the views. E18 and B-E18 came out as in the earlier runs of
those names (sign-off figures equal). T17 is T16's flow with the fix
stage's port-path swap (`df37068`, `24f9d64`); B-T17 is the B stepping on
it with the flag nets' upper-layer guides and the B scripts' timing notes
on extracted parasitics (`c2f2e58`).

An earlier one-piece run at `24f9d64` passed every step up to the B top's
sign-off, whose result was lost when the machine was replaced; it is not
quoted. Its first three starts had been stopped by their own process
group and started again.

Release 1.0 (tag `v1.0`, runs E14 and T14) stays signed off at the base
revision from `make signoff` in one piece; its B stepping failed `frozen`
on M1.

The table gives release 1.1's figures (runs E18, B-E18, T17 and B-T17,
sign-off excerpts in `runs/`) and, where a figure did not come from that
run, the run that made it.

| target | specification | measured | run |
| --- | --- | --- | --- |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable; the die-area goal, at most 13,078.3 um2, passes at 13,078) | E18 (`runs/smu_engine_e18_signoff.txt`) |
| engine setup slack, SS, func | 0 or better | +27.0 ps (`u_requant`'s emit select); TT +234.6 ps, FF +287.8 ps | E18 |
| engine hold slack, worst corner | 0 or better | +8.0 ps (FF) | E18 |
| engine clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 45.6 ps, 17.8 ps (SS) | E18 |
| engine electrical (slew) | at most 320 ps | 286 ps worst (SS) | E18 |
| engine DRC, LVS, routing | clean | clean (258 rules, 0 deck violations, 0 router violations) | E18 |
| engine IR drop | 1.0% | 0.76% (VDD), 0.75% (VSS) | E18 |
| engine equiv and rtl | proved | pass, every register | E18 |
| engine standard-cell density after routing | 56% | 55.8% (5,316 um2 over 9,535 um2) | E18, `make check-layout` |
| engine outline | from the two-lane netlist | 140.4 by 93.15 um (13,078 um2) | E18 |
| engine power, sustained workload, TT | | 64.9 mW (48.4 mW of it SRAM, E14) | E18 |
| engine landings | every pin of the respin's cells on one V1 via inside it | 3,094 of 3,111 pins landed (937 stubs), every landing on an M2 track and apart from the others; 17 spare outputs open, no place for a stub | E18, `make check-landings` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed, 4 not applicable; `levels` on E18's verdict) | T17 (`runs/smu_top_t17_signoff.txt`) |
| top setup slack, SS, func | 0 or better | +2.5 ps (`u_drain/count[1]` to `u_drain/entry[1][172]`); TT +136.5 ps, FF +183.5 ps (`wb_ready` to `u_wb/wb_data[170]`) | T17 |
| top hold slack | 0 or better | +10.4 ps (FF, `u_p2_ctrl/shared_sum[121]` to `shared_sumsq[123]`, scan input) | T17 |
| top clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 52.6 ps, 17.9 ps (SS) | T17 |
| top electrical (slew) | at most 320 ps; 150 ps at the engines' inputs | no pin over its limit at any corner; worst 315.4 ps (`clkbuf_0_clk/A`, SS); at FF the worst pin is an engine input, 124.4 ps (`u_engine3/gb_data[24]`) | T17 |
| top DRC, LVS, routing | clean | clean (258 rules, 0 violations; 0 router violations) | T17 |
| top IR drop | 2.0% at the top, 3.0% in all | top 1.44% (VDD) and 1.07% (VSS) at the engines' pins; with the engine's own, 2.20% and 1.82% in all (`scripts/ir_total.py` on the two sign-off reports) | T17 and E18 |
| top power, sustained workload, TT | | 314.6 mW | T17 |
| top landings | every pin of the respin's cells on one V1 via inside it | 2,113 of 2,121 pins landed (596 stubs); 8 spare outputs open | T17, `make check-landings` |
| flat timing, func and shift | 0 or better | passes at SS and FF in both modes: SS func setup +2.5 ps, hold +4.5 ps; SS shift +312.4 ps, +31.9 ps; FF func +165.9 ps, +8.0 ps; FF shift +564.7 ps, +10.4 ps; across the engine boundary at SS func +54.1 ps setup, +4.5 ps hold | E18 and T17, `make flat-timing` |
| B engine sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed): `frozen` passes with M1 frozen and no `except` (0 changes to ports, clock tree, placement and base layers); setup +27.0 ps (SS), hold +7.0 ps (FF); 52 spares, 152 nets to route in the ECO (52 new; `frozen` counts 153 routed again), all 23 old landings back | B-E18 (`runs/smu_engine_b_e18_signoff.txt`) |
| B top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks passed): `frozen` passes with M1 frozen and no `except` (0 changes to ports, clock tree, placement and base layers; no cell added, removed, resized or moved; 93 nets routed again), `levels` on B-E18's verdict; setup +2.5 ps at SS (T17's own worst path), hold +10.4 ps (FF); the NaN flag's read path, `u_engine3/spare_out` to `u_regs/read_data[1]`, +15.7 ps at SS in the ECO's notes on its extracted SPEF | B-T17 (`runs/smu_top_b_t17_signoff.txt`) |
| B stepping, XOR on M1 and below | empty | empty at both levels | B-E18, B-T17, `make eco-xor` |
| B stepping, untouched nets | routed as in the base | equal to the base's routing at both levels (39,329 and 31,201 nets) | B-E18, B-T17, `make eco-untouched` |
| B stepping, cells and nets | spare cells only | engine 52 spares, 152 nets (52 new); top 28 spares, 93 nets (28 new) | B-E18, B-T17 |
| requantizer scale stage slack at SS | at least 500 ps in the base | base +543.3 ps (`block_sat_q`; `block_scale_q[0]` +567.1 ps), timed on E18's routed database with its sign-off SS SPEF (a probe, not a project script); +78.9 ps left after the B rule's change, in the B ECO's notes on its extracted SPEF | E18, B-E18 |
| row period, 4,096-element rows | at most 2,080 cycles | 2,049 cycles | testbench `workload` (E18, T17) |
| row period, 32- and 256-element rows | stated in the specification | 59 and 129 cycles | testbench `short` (E18, T17) |
| SLVT share | at most 35% of cells | engine 15.2%, top 16.8% | E18, T17, `make check-layout` |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.06%, 19.0 um; top 1.94%, 20.2 um; every cell of the top's west strip within 21.6 um | E18, T17, `make check-layout` |
| engine cells | planned at the first two-lane synthesis | 33,252 synthesized (34,264 at the first two-lane synthesis) | E18 |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6%; top 99.8% and 99.7% | E14, T14, release 1.0 |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20; top 27 of 30 (2 more proved equivalent) and 19 of 20 | E14, T14, release 1.0 |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | E18, T17 (`bench` and `gatesim`) |
| scan shift | every chain shifts | engine 4 of 4 chains, top 20 of 20 (21,523 scan flops) | E18, T17, `make scan-sim` |

Release 1.0's figures (E14 and T14) are in `runs/README.rst` and the
release's own README (tag `v1.0`).

### RTL freeze

The two-lane RTL is frozen at commit `628cbad`. The routed engine's standard
cells cover 55.8% of its core less the macros (runs E12 and E14), against the
56% the floorplan asks for, so the outline of 140.4 by 93.15 um (13,078 um2)
stands. Later RTL changes need a reason from a report, a review or a failing
test.

### Closed

- Release 1.1 at both levels and both revisions, from `make signoff` in
  one piece from a clean checkout at `8f5ebd7` (Status): E18, T17, B-E18
  and B-T17 give SIGNOFF PASS, `make eco-xor` is empty on M1 and below at
  both levels, `make eco-untouched` passes, and flat timing, scan shift,
  layout, floorplan, landings and reset checks pass on the run's databases
  (`runs/project_checks_t17.txt`); `make handoff` wrote the 44 views from
  them. Every signal pin of the spare cells, the
  revision tie cells and the tie cells that drive a port lands on one V1
  via inside the pin, on an M2 track and apart from the other such
  landings, and each open spare output has a net and a 40 nm M2 stub
  (`flow/common/landings.tcl`, `eco/README.rst` section "Landings in the
  base").
- Release 1.0's base revision at both levels, from `make signoff` in one
  piece from a clean checkout (tag `v1.0`).
- The B engine on the landed base (B-E18): `frozen` passes with M1 frozen
  and no `except`, no cell added, removed, resized or moved; every pin that
  had a V1 via in the base lands on it alone.
- The B top (B-T17): `frozen` passes on M1 with no `except`. Its NaN flag
  read path, which missed by 26.9 ps on B-T16, has +15.7 ps in the ECO's
  notes: `eco/b_guides.tcl` moves every straight stretch of the flag nets'
  route guides longer than 20 um to M7 or M6 (19.3 and 36 ohm/um on M5 and
  M3 against 11.9 to 12.5 on M6 and M7), and the B scripts' timing notes
  now read the extracted SPEF back (`eco/b_parasitics.tcl`;
  `runs/records/landings.rst`).
- Flat timing at SS in func (T16 -4.3 ps on two `wb_ready` endpoints): the
  top's fix stage swaps to the SLVT flavor every cell on a path from
  `drn_valid`, `drn_data` or `wb_ready` within 40 ps of setup (6 cells on 26
  paths in T17, worst such path then +55.8 ps), with no wire changed; flat
  timing on T17 passes with setup +2.5 ps and hold +4.5 ps at SS.
- Release 1.0's B vias sorted at both levels: its base and B databases
  were built again from tag `v1.0` (the B ECOs with the scripts of
  `896e434`), `frozen` gives the same 91 and 55 changes, and
  `scripts/frozen_vias.tcl` sorts every differing via by the pin it stands
  on (`runs/records/landings.rst`, section "Which V1 vias were new in
  release 1.0"): at the top 112 new and 52 gone on 55 nets, of them 52
  pins that took another point of their base via's pin, 28 spare outputs
  with no base via and 32 pins with M2 shapes of their own given a V1 via.
- `cells_removed = 1` in release 1.0's B engine: release 1.0's engine and
  B engine were built again from tag `v1.0` (same `frozen` figures: 91 M1
  changes with the same first five, `cells_removed` 1). The start and final
  cell lists that `frozen` writes hold the same 80,010 instances at the
  same places once the escaped separator of 373 clock-tree names is read
  alike, and no clock-tree cell differs otherwise. The one instance whose
  state changes is `_404__5`, the TIELOx1 that drove `spare_out` in the
  base: the B netlist keeps it with no pin connected. The check names no
  cell, so this is the only candidate found, not its printed item. Release
  1.1 keeps that tie on a net of its own (`spare_out_tie`), and B-E18
  counts 0 (`runs/records/landings.rst`).
- T15's hold miss (-41.7 ps at FF in the gamma/beta store): traced to the
  fix stage's gate balance, whose second and later rounds in one session
  timed each new pad without the wire of its input net (the net's SPEF
  named the gate's pin), so the store's gate got seven pads. The fix stage
  now balances one round a session, routes and extracts the result
  (`flow/smu_top/fix_balance.tcl`, `fix_extract.tcl`) before the next, and
  its corner passes route both nets of a router violation
  (`flow/smu_top/fix_pass.tcl`); T17's hold at sign-off is +10.4 ps
  (`runs/records/landings.rst`, which also gives the test on a copy of
  T15's routed top).
- The top's west strip spare reach (T15: `wire6509` 33.8 um from a group):
  the top's spares now cover every free place of the strip
  (`SMU_SPARE_COVER_WEST`, one group more); T17's worst cell is 21.6 um
  from one.
- The top's land stage on nets to the engines' pins: such a net is metal
  that stays, never a net in a stub's way (`8d56811`, after an earlier
  run's stop on DRT-0218).
- The engine's figures (`runs/records/engine_setup.rst`), two lanes per
  engine with the review rows V1 to V4, and the cell counts at four and two
  lanes (`runs/records/engine_size.rst`).
- Engine IR at its cause (register-file straps, `runs/records/engine_ir.rst`),
  equiv and rtl (spare flops on the ungated clock,
  `runs/records/engine_proofs.rst`), and clock slew.
- Views and build order: the top is laid out and signed off on the final
  engine's views by make dependency, each corner's view written in a
  session of its own, without driving cells and with a 150 ps transition
  limit on every input.
- Top port-register skew and clock slew (`runs/records/top_clock_tree.rst`):
  the writeback registers in the east strip and the register block's clk
  leaves in the south strip hang on repeated branches of their own, padded
  to the other registers' mean, and late clock gates move up the tree on the
  first global route.
- The B stepping's M1 scheme, held nets and routing: each touched instance
  routes on access points of its own, every untouched net is routed as in
  the base (`make eco-untouched`), and a last step extends a line end left
  at a corner spacing (`eco/README.rst`).
- Mutants: the survivors are listed with their reasons in `tb/README.rst`.
- The top's scan chains 16 to 18 walk out and back and end in the west strip
  by their `scan_out` pins (`SMU_SCAN_RETURN`); the floorplan check passes
  on T17 and fails a chain that ends more than half the die from its pin
  (self-test). The scan-shift simulation passes 20 of 20 chains on T17.
- The supply connection after the floorplan that did nothing is gone; the
  floorplan document names the scan pins' edges as laid.
- The runs table renders, and CI renders every document with docutils.
- The project's own checks, each with a self-test on a damaged input:
  `make scan-sim`, `make check-layout`, `make clock-report`,
  `make flat-timing`, `make eco-untouched`, `make eco-xor`, the floorplan
  check, the land stage's check, the four-state reset check and
  `scripts/ir_total.py`.

### Open

- T17's setup slack at SS is +2.5 ps (T14 +14.1 ps), on `u_drain/count[1]`
  to `u_drain/entry[1][172]`. Its cause, from a probe of the path on T17's
  sign-off database and SS SPEF (OpenROAD, func SDC, propagated clocks; not
  a project script): the capture flop's clock arrives 88.4 ps before the
  launch flop's (486.1 ps against 574.5 ps, 38.2 ps of it given back as
  reconvergence pessimism), and 54.4 ps of the launch side is the leaf pad
  `clk_leaf_pad_142` that the fix stage's leaf balance put ahead of
  `clkbuf_leaf_38_clk_regs`. The leaf balance pads without a setup guard.
  Not tried: a setup guard in the balance, or a leaf of its own for the
  drain's count.
- 17 spare outputs of E18 and 8 of T17 have no stub (no place within the
  spacing rules); those spares are left out of the pool.
- The spare flops' clock pins stay on their via as routed, whose pad may
  reach past the pin (22 in E18, 41 in T17): routing a clock leaf again
  among the held nets stopped the router (DRT-0255). A respin never moves a
  spare flop off its clock, so these vias stay.
- Functional pins that a respin rewires (D pins, QN outputs feeding new
  logic) keep the base router's via wherever its pad lies; the B stepping
  lands them on that via alone, so M1 and V1 stay.
- The NaN flag of the B stepping crosses some 530 um of the top through
  eight spare cells, and its read path has +15.7 ps at SS in B-T17's ECO
  notes; it meets only because `eco/b_guides.tcl` moves the flag nets' long
  stretches to M6 and M7. A flag trunk of stronger spare buffers laid in
  the base along the engines' east edge would leave more margin (not
  tried).
- Weaknesses: `eco/b_guides.tcl` hooks into the B top's ECO by renaming
  OpenROAD's `global_route` command inside that session. One flag net
  (`eco_b_none01_b3`) left its M7 guide for M3, M5 and M6, its M7 column
  being the one another flag net took. The B scripts' timing notes before
  `c2f2e58` read no wire parasitics (`eco_extract` does not annotate the
  timer), so the B figures of earlier runs in `runs/records/` from those
  notes are optimistic. The scale stage's base figure comes from a probe,
  not a project script. The engine's land-stage input changed after
  release 1.1's first E18 (`8d56811`); this run built E18 with it, and its
  sign-off figures equal those of the first. The fix stage's leaf balance
  pads without a setup guard. The fix stage swaps threshold
  flavors, which rewrites the cells' wires in this OpenROAD, so their nets
  are routed again; it leaves out cells on nets of more than eight pins.
  The global route's repairs run at a 20% slew margin (GRT-0228 at 40%).
  The register port runs slow `clk` below its rating, because the interface
  bounds `reg_ack` in `reg_clk` cycles alone. The top clock nets route
  without the tree builder's double-spacing rule (GRT-0228 with it). The
  access-point scheme gives `dbAccessPoint_create` its index through a Tcl
  command named after the number. The line-end step does not look at
  obstructions inside cells or macros. The land stage overrides
  `eco_violation_list` inside `flow/common/landings.tcl`, and its passes
  route nets that the stage had not routed, so it can move functional nets
  beside the respin's cells. `duplicates --change --base 41d3961` on an
  earlier change pairs the opening lines of `flow/smu_top/fix_balance.tcl`
  and `fix.tcl`, and the end of `flow/smu_top/fix_pass.tcl` with
  `eco/corner_route.tcl`; the pass-dropping loop of the `Makefile` now
  serves both fix sessions from one macro, but the land stage's and the B
  stepping's rules keep copies of it. `duplicates` also lists repeats
  between `flow/smu_top/cts/east_spine.tcl`, `flow/common/early_branch.tcl`
  and `gate_balance.tcl`, inside `eco/spare_eco.tcl`, and between
  `eco/b_pass.tcl` and `eco/corner_route.tcl`. They were left as they are.
  `duplicates --change --base ac4f2de` found no repeat added since.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
document render check and its self-test, the four-state reset check, the
function checks of sign-off (lock, design description, testbench, mutants and
coverage), the engine through placement with its constraint checks, the
floorplan check and its self-test on a damaged copy, and early sign-off of
both levels. It prints a closing line `N passed, N failed`. It passed in a
fresh clone with an empty HOME at commit `8f5ebd7` (12 passed, 0 failed, 13 minutes, beside other runs); after it
only documents, run excerpts and pictures changed.

Other targets: `make engine-place`, `make engine-cts`, `make engine-route`,
`make engine`, `make top-place` and `make top` run the flow stage by stage with
databases saved under `build/flow/`. Each stage keeps a stamp with a hash of
its inputs, so a fresh checkout reruns only what changed, and `FLOW_smu_engine`
and `FLOW_smu_top` can put the levels in folders of their own. `make signoff`
rebuilds both levels from a clean checkout to GDS, writes the engine's views,
runs the sign-off command on both levels, the project's scripts and the
B-stepping ECOs with their sign-off runs. Independent steps run side by side
(`scripts/signoff_all.sh` gives the order and writes one log a step under
`build/signoff/steps/`), each step runs even when an earlier one failed, and
the target fails at the end if any did. Release 1.1's run at `8f5ebd7`
took 3 hours 12 minutes on 15 cores with `SIGNOFF_ALL_JOBS=6`: 64 minutes
for the engine (its land stage included) and 78 for the top (fix and land
stages included) on 8 threads, 12 and 9 minutes for the B engine's and the
B top's ECO, 8 to 9 minutes for each engine sign-off run, 23 minutes for
the top's and 30 for the B top's, 5 of which it waited for the top's to
end (the sign-off runs take turns; their deck runs included). Release 1.0's run took about four hours, with 4 threads for
each sign-off run.
`make engine` ends with the engine's land stage and `make top` with the
top's fix stage and then its land stage (`flow/common/landings.tcl`);
`make check-landings` runs the land stage's check on both final databases,
and `make check-landings-selftest` must see it fail on the engine's database
from before the stage (it did on E15's database before the stage: 648 pins
with a pad past the pin; the 954 open outputs there count as misses, not
failures). `SIGNOFF_ARGS=--record`
makes `make signoff-run` write the run's figures to `runs/signoff.csv`.
`make handoff`
builds both levels and writes, for both levels and both revisions, GDS, LEF,
Liberty at SS, TT and FF, the final netlist, the sign-off run's SPEF at each
corner and the SDC of each mode under `build/flow/handoff/` (11 files for
each level and revision); `make handoff-views` writes them from the databases
as they stand. For release 1.1, `make handoff` ran in the checkout of the
`8f5ebd7` run right after it (4.5 minutes): every flow stage was up to date
by its stamps, and it wrote the 44 files from the run's databases. The B
views are for checking the respin; the B revision is signed off at both
levels (`doc/integration.rst`).

Required tools: the sign-off command `signoff`, which judges every check and
is the project's only sign-off, OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3.11 with docutils and GNU make. `build/` may be a
link to a cache folder; it is not committed.
