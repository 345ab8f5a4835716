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

Release 1.0 (tag `v1.0`) is the signed-off release: its base revision is
**signed off at both levels** from `make signoff` in one piece in a clean
checkout (22:21 on 21 December to 02:23 UTC on 22 December, runs E14 and
T14). Its B stepping is not signed off: `frozen` fails on M1 at both levels.

Release 1.1 lays the base out for its metal-only change and is **in
progress, not released**. What stands at this commit (runs in the working
build, stage by stage, not from `make signoff` in one piece):

- The base ends each level with a land stage (`flow/common/landings.tcl`,
  `eco/README.rst` section "Landings in the base"): every signal pin of the
  spare cells, the revision tie cells and the tie cells that drive a port
  lands on one V1 via inside the pin, on an M2 track, apart from the other
  such landings by the spacings of different nets (or on its own M2 where
  the pin has an M2 shape), and each open spare output gets a net and a
  40 nm M2 stub. The engine built with it, **run E17, gives SIGNOFF PASS**
  (29 checks passed, 5 not applicable; land stage of `383fdc2`): 3,094 of
  3,111 pins landed, 17 spare outputs open (no place for a stub; the B
  stepping leaves those spares unused).
- **The B engine on E17 (B-E17) gives SIGNOFF PASS** (30 checks passed):
  `frozen` passes on M1 with no `except` and no pending row, no cell added,
  removed, resized or moved; its first route went through at the first try
  with every pin on its base via. Why E15's B stepping could not route is in
  `runs/records/landings.rst`: half of E15's stubs stood between the
  platform's M2 tracks (they repeat with the row, seven a row), where the
  router has no M2 edge; then landings of one tie net's pins too close for
  different nets, and a tie net's kept M2 segment over a moved landing.
- The top: its fix stage balances the clock gates again on the routed
  parasitics before its hold repair (the test top's hold of -22.4 ps on 360
  endpoints came from the writeback gate's branch, 50 ps early on the
  routed tree; `runs/records/landings.rst`), and T15 was built with it:
  T15's fix stage started at hold -14.7 ps and, after the balance,
  placed 6 delay buffers; its land stage landed 2,067 of 2,072 pins (585
  stubs, 5 outputs open). **T15 is not signed off**: its whole sign-off run
  (`runs/smu_top_t15_signoff.txt`) fails `slack` on hold at every corner,
  -41.7 ps at FF on 126 endpoints, all in the gamma/beta store: the fix
  stage's balance padded that store's gate, and at sign-off the first pad
  takes 90.6 ps at FF, most of it the wire of its input net, which the
  balance had given new loads so that the flow's SPEF no longer matched it;
  the fix stage read hold +1.4 ps (listed in
  `signoff/pending`; `make flat-timing` and `make check-layout` also miss
  on T15, see Open, while the floorplan, landings, scan-shift and reset
  checks pass, `runs/project_checks_t15.txt`). The B top on T15 (B-T15) passes `frozen` on
  M1 (the check reported nothing under the pending row, and no V1 via
  differs from T15's), `make eco-xor` and `make eco-untouched` pass at both
  levels; its whole sign-off run fails `slack` and `record` on T15's hold
  misses and on a setup miss of 15.8 ps at SS on the NaN flag's read path
  (29 checks passed, `levels` among them on B-E17's verdict;
  `runs/smu_top_b_t15_signoff.txt`), so **B-T15 is not signed off**.
- Release 1.1 is not tagged, and `make signoff` has not run in one piece on
  the new base; the figures above come from the working build.

The table gives the release 1.0 figures (runs E14 and T14, the release run)
and the release 1.1 runs of the working build (E17, B-E17, T15, B-T15),
each row naming its run and commit.

| target | specification | measured | run |
| --- | --- | --- | --- |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks passed, 7 not applicable) | E14, release |
| engine setup slack, SS, func | 0 or better | +27.1 ps (`u_requant`'s emit select); TT +234.7 ps, FF +287.5 ps | E14, release |
| engine hold slack, worst corner | 0 or better | +8.0 ps (FF) | E14, release |
| engine clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 45.4 ps, 17.7 ps (SS) | E14, release |
| engine electrical (slew) | at most 320 ps | 286 ps worst (SS) | E14, release |
| engine DRC, LVS, routing | clean | clean (258 rules, 0 deck violations, 0 router violations) | E14, release |
| engine IR drop | 1.0% | 0.76% (VDD), 0.75% (VSS) | E14, release |
| engine equiv and rtl | proved | pass, every register | E14, release |
| engine standard-cell density after routing | 56% | 55.8% (5,316 um2 over 9,535 um2) | E14, `check_cells.tcl` |
| engine outline | from the two-lane netlist | 140.4 by 93.15 um (13,078 um2) | E14 |
| engine power, sustained workload, TT | | 64.9 mW (48.4 mW of it SRAM) | E14, release |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable) | T14, release |
| top setup slack, SS, func | 0 or better | +14.1 ps (`u_shared/ctx_aux[3][2]` to `ctx_wide[0][15]`); TT +137.4 ps, FF +178.0 ps | T14, release |
| top hold slack | 0 or better | +6.0 ps (FF, `drn_data[87]` to `u_drain/taken_data[87]`) | T14, release |
| top clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 51.7 ps, 17.1 ps (SS) | T14, release |
| top electrical (slew) | at most 320 ps; 150 ps at the engines' inputs | every pin within its limit; worst at the engines' inputs 146.5 ps (`u_engine3/gb_data[25]`, SS) | T14, release |
| top DRC, LVS, routing | clean | clean (258 rules, 0 violations; 0 router violations) | T14, release |
| top IR drop | 2.0% at the top, 3.0% in all | top 1.44% (VDD) and 1.07% (VSS) at the engines' pins; with the engine's own 0.76% and 0.75%, 2.20% and 1.82% in all (`scripts/ir_total.py`) | T14 and E14, release |
| flat timing, func and shift | 0 or better | passes at SS and FF in both modes: func setup +14.1 ps (SS), hold +8.0 ps (FF); across the engine boundary +58.4 ps and +10.2 ps | E14 and T14, `make flat-timing` |
| top power, sustained workload, TT | | 314.4 mW | T14, release |
| requantizer scale stage slack at SS | at least 500 ps in the base | 564.7 ps in E12's tree database (placement parasitics); +191.9 ps left after the B rule's increment, routed | E12; B ECO of E14, release |
| row period, 4,096-element rows | at most 2,080 cycles | 2,049 cycles | testbench `workload` |
| row period, 32- and 256-element rows | stated in the specification | 59 and 129 cycles | testbench `short` |
| SLVT share | at most 35% of cells | engine 15.2%, top 16.8% | E14, T14, `make check-layout` |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.06%, 19.0 um; top 1.89%, 23.2 um | E14, T14, `make check-layout` |
| engine with landings, sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable; the die-area goal of 13,078.3 um2 passes at 13,078.26): setup +27.0 ps at SS (TT +236.2 ps, FF +287.3 ps), hold +8.0 ps (FF), clock slew 45.6 ps, port-register skew 17.8 ps, IR 0.76%, DRC, LVS and routing clean, 64.9 mW; routed wire 162,084 um (E14 161,998 um: the stubs and the nets routed again) | E17, land stage of `383fdc2`, signed off at `15c17f8`, working build (`runs/smu_engine_e17_signoff.txt`) |
| engine landings | every pin of the respin's cells on one V1 via inside it | 3,094 of 3,111 pins landed (937 stubs), every landing on an M2 track and apart from the others; 17 spare outputs open, no place for a stub | E17, the land stage's check |
| engine cells | planned at the first two-lane synthesis | 33,252 synthesized (34,264 at the first two-lane synthesis) | E14, release |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6%; top 99.8% and 99.7% | E14, T14, release |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20; top 27 of 30 (2 more proved equivalent) and 19 of 20 | E14, T14, release |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | E14, T14, release |
| B engine sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed): `frozen` passes on M1 (0 changes, no cell added, removed, resized or moved, 153 nets routed again); equiv and rtl against the patched RTL, setup +27.0 ps (SS), hold +7.0 ps (FF), clocks, electrical, IR 0.76%, routing, DRC, LVS, B testbench runs, gate-level simulation and mutants pass. Release 1.0's B engine (B-E14.2) was SIGNOFF OPEN on `frozen` alone | B-E17, scripts of `383fdc2`, signed off at `15c17f8` (`runs/smu_engine_b_e17_signoff.txt`) |
| B top sign-off | SIGNOFF PASS | SIGNOFF FAIL (29 checks passed): `frozen` passes on M1 and `levels` on B-E17's verdict; `slack` fails on T15's hold misses and on setup -15.8 ps at SS (`u_engine3/spare_out` to `u_regs/read_data[1]`), and `record` on both figures; routing, DRC, LVS, equiv and rtl against the patched RTL pass. Release 1.0's B top (B-T14.2) was SIGNOFF OPEN on `frozen` and `levels` | B-T15, scripts of `e22af99`, signed off at `19596f0` (`runs/smu_top_b_t15_signoff.txt`) |
| top with landings, sign-off | SIGNOFF PASS | SIGNOFF FAIL (28 checks passed): hold -41.7 ps at FF on 126 endpoints in the gamma/beta store, and `record` on that figure; setup +4.1 ps at SS (TT +121.6 ps, FF +184.0 ps), clock slew 47.0 ps, port-register skew 21.8 ps, IR 1.44% at the top, DRC, LVS and routing clean, 314.6 mW | T15, fix and land stages of `e22af99` (`runs/smu_top_t15_signoff.txt`) |
| top landings | every pin of the respin's cells on one V1 via inside it | 2,067 of 2,072 pins landed (585 stubs); 5 spare outputs open | T15, the land stage's check |
| B stepping, XOR on M1 and below | empty | empty at both levels | `make eco-xor`, release and `896e434` |
| B stepping, untouched nets | routed as in the base | equal to the base DEF's routing at both levels (38,445 and 30,779 nets) | `make eco-untouched`, release and `896e434` |
| B stepping, cells and nets | spare cells only | engine 52 spares, 98 nets (52 new); top 28 spares, 65 nets (28 new); two line ends extended at each level | B ECOs, release and `896e434` |

### RTL freeze

The two-lane RTL is frozen at commit `628cbad`. The routed engine's standard
cells cover 55.8% of its core less the macros (runs E12 and E14), against the
56% the floorplan asks for, so the outline of 140.4 by 93.15 um (13,078 um2)
stands. Later RTL changes need a reason from a report, a review or a failing
test.

### Closed

- Both levels of the base revision, from `make signoff` in one piece from a
  clean checkout (see above), with flat timing, the scan shift, layout,
  floorplan and reset checks passing on its databases.
- The engine's figures (`runs/records/engine_setup.rst`), two lanes per
  engine with the review rows V1 to V4, and the cell counts at four and two
  lanes (`runs/records/engine_size.rst`).
- Engine IR at its cause (register-file straps, `runs/records/engine_ir.rst`),
  equiv and rtl (spare flops on the ungated clock,
  `runs/records/engine_proofs.rst`), and clock slew.
- Views and build order: the top is laid out and signed off on the final
  engine's views by make dependency, written without driving cells and with
  a 150 ps transition limit on every input.
- Clocking across the hierarchy: every path across the engine boundary meets
  setup and hold in flat timing at SS and FF.
- Top port-register skew and clock slew (`runs/records/top_clock_tree.rst`):
  the writeback registers in the east strip and the register block's clk
  leaves in the south strip hang on repeated branches of their own, padded
  to the other registers' mean, and late clock gates move up the tree on the
  first global route.
- Top setup, hold and slew: the last misses of the flow are mended by the
  fix stage on the routed database (`flow/smu_top/fix.tcl`, part of `make
  top`), which routes only the nets it changed.
- The B stepping's M1: the ECO routes each touched instance on access points
  of its own, on the base's V1 landing where that pad reached past the pin
  and elsewhere wholly inside it, so every old landing comes back and no new
  pad reaches past its pin (`eco/README.rst`, Keeping M1). `make eco-xor` is
  empty on M1 and below at both levels. The three earlier trials that did
  not keep M1 are listed there.
- The B stepping's held nets: every untouched net is routed exactly as in
  the base (`make eco-untouched`), and the nets of the base's fix stage stay
  held in the B top's ECO.
- The B stepping's routing: the passes after the first route land each pin
  that had a V1 via in the base on that via alone, read from the base
  database, and a last step extends a line end left at a corner spacing
  along its own track past the other end (`eco/README.rst`, Corner
  spacing). Routing, DRC and LVS are clean at both B levels (B-E14.2,
  B-T14.2); the release run's one corner spacing at the engine and the top's
  corner spacing, three end-of-line spacings and deck marker are gone.
- The B engine on the landed base (B-E17): SIGNOFF PASS, with `frozen`
  passing on M1 and no pending row; no V1 via differs from the base
  (`scripts/frozen_vias.tcl`). The landings stand on the platform's M2
  tracks and apart from each other as landings of different nets, and each
  pin landed again gets one point (`eco/README.rst`, Landings in the base).
- The B top's M1 (B-T15): `frozen` passes on M1 and no V1 via differs from
  T15's; its pending row is gone. B-T15 itself is not signed off (Open).
- The test top's hold (-22.4 ps on 360 endpoints) traced to the routed
  tree's writeback gate, 50 ps early; the fix stage now balances the gates
  again on the routed parasitics and leaves clock pins out of its slew step
  (`runs/records/landings.rst`). T15 started its fix stage at -14.7 ps and
  needed 6 delay buffers (the balance's own fault on T15 is Open).
- Mutants: the survivors are listed with their reasons in `tb/README.rst`.
- The top's scan chains 16 to 18 now walk out and back and end in the
  west strip by their `scan_out` pins (`SMU_SCAN_RETURN`); the floorplan
  check fails a chain that ends more than half the die from its `scan_out`
  pin, and its self-test shows it (chain 0's pin moved). The check passes
  on the placed top of this session's test build (chains 16 to 18 of 1,179
  flops each); that top is not signed off.
- The supply connection after the floorplan that did nothing is gone; the
  top's grid script ties the revision ties' supplies.
- The floorplan document names the scan pins' edges as laid.
- The ECO's corner check takes the corner rule as the square that the
  router and sign-off use (it took a circle, which let an 18 by 18 nm pair
  through).
- The runs table renders, and CI renders every document with docutils.
- The project's own checks, each with a self-test on a damaged input:
  `make scan-sim`, `make check-layout`, `make clock-report`,
  `make flat-timing`, `make eco-untouched`, `make eco-xor`, the floorplan
  check, the four-state reset check and `scripts/ir_total.py`.

### Open

- Release 1.1 (see Status): `make signoff` in one piece from a clean
  checkout on the new base, `make handoff` from it, the README's table from
  that run, and the tag v1.1. The runs of this release so far are stage by
  stage in the working build, and E17 was built by the land stage of
  `383fdc2`; the later commits changed how the land step picks points and
  how its passes route (for the top). The same stage at `068c5ed` on a copy
  of E14's routed engine (six threads) passed its check with the same
  counts, and its V1 vias differ from E17's at 56 places, so E17 is not the
  engine that the current scripts build. The release 1.0 top's B vias are
  not sorted by pin (its release B database was not rebuilt); B-T15 has
  no V1 via that differs from T15's.
- T15's hold in the gamma/beta store (above and `signoff/pending`): the
  first pad's input net (`net6571`, from `wire6572` at (95.6, 198.5) um to
  `clkbuf_0_clk` and the hoisted gates' pads 155 um apart) got new loads
  from the fix stage's gate balance, after which its SPEF annotation no
  longer matched its pins, and the balance timed it from that. A probe that
  estimated every net from placement and then read the SPEF again made the
  same choices and read +1.4 ps, so it too took that net from the stale
  SPEF; a probe with only the changed nets estimated was not run, so that
  this is the whole 40 ps is likely, not shown. Not tried yet: pads placed
  by the driver, or the changed nets estimated before the balance judges
  them. `make flat-timing` gives the same
  hold misses (-27.8 ps at SS, -41.7 ps at FF), and a setup miss of
  -14.9 ps at SS on 45 endpoints from the port `wb_ready` into the
  writeback registers (`u_wb/wb_data[151]`), which sign-off's `slack`
  passes with the port's own budget; the setup miss was not traced.
- `make check-layout` fails on T15: the west strip's cell furthest from a
  spare group is the port-side buffer `wire6509` at (3.8, 306.2) um,
  33.8 um from one, against 25 um (T14 passed). Not traced further.
- The B top (B-T15) is built on T15 and carries its hold misses; it is not
  signed off either.
- 17 spare outputs of E17 have no stub (no place within the spacing rules);
  those spares are left out of the pool.
- The spare flops' clock pins stay on their via as routed, whose pad may
  reach past the pin (22 in E17): routing a clock leaf again among the held
  nets stopped the router (DRT-0255). A respin never moves a spare flop off
  its clock, so these vias stay.
- Functional pins that a respin rewires (D pins, QN outputs feeding new
  logic) keep the base router's via wherever its pad lies; the land stage
  cannot know them in general, and the B stepping lands them on that via
  alone, so M1 and V1 stay.
- `cells_removed = 1` in release 1.0's B engine (rebuilt last session): the
  check does not name the cell, and both databases' instance, DEF and
  Verilog lists hold the same 80,010 cells once the escaped separator of 373
  clock-tree names is read alike. On B-E17 the figure is 0. One change
  between the two bears on a cell's connections: the tie cell of
  `spare_out` now keeps its net (`spare_out_tie`), where release 1.0 left it
  without one. That this was the cell counted is likely but not shown.
- Weaknesses: the release 1.0 run's checkout took four B-stepping commits
  while it ran. `make flat-timing` exited 1 on every pass until `650db67`.
  The fix stage swaps threshold flavors, which rewrites the cells' wires in
  this OpenROAD, so their nets are routed again; it leaves out cells on nets
  of more than eight pins. The gate hoist left the gamma/beta store's gate
  38 ps late at global routing. The global route's repairs run at a 20%
  slew margin, because 40% stopped FastRoute with GRT-0228. The new
  register-port runs slow `clk` below its rating, because the interface
  bounds `reg_ack` in `reg_clk` cycles alone. The engine's E9 rtl mismatch
  was not reproduced; the top clock nets route without the tree builder's
  double-spacing rule (GRT-0228 with it). The access-point scheme gives
  `dbAccessPoint_create` its index through a Tcl command named after the
  number. The line-end step does not look at obstructions inside cells or
  macros. The eighth session's clean checkouts of `make signoff` were
  stopped twice: once by a process kill of its own that hit the run's land
  stage, and once on a land-stage fault. In the ninth session a process kill
  meant for the engine's land stage hit T15's first land stage (it was run
  again), T15 was laid out against E16's views and merged with E17's GDS,
  and the top's fix stage ran again whenever `eco/spare_eco.tcl` changed.
  The land stage now overrides `eco_violation_list` inside
  `flow/common/landings.tcl` to list stubs in a violation's way, and its
  passes route nets the stage had not routed, so a land stage can move
  functional nets beside the respin's cells. `duplicates --change --base
  376bada` on the ninth session's change lists one pair: the loop that drops
  a corner pass which does not improve, in the land stage's make rule and in
  the B stepping's (`Makefile`); the top's fix rule has a third copy. They
  were left as they are.
  `duplicates` lists repeated lines between `flow/smu_top/cts/east_spine.tcl`
  and `flow/common/early_branch.tcl` and `gate_balance.tcl`, one repeat
  inside `east_spine.tcl` and one inside `eco/spare_eco.tcl`, and the first
  eight lines of `eco/b_pass.tcl` against `eco/corner_route.tcl`. Run on
  this session's change (`duplicates --change --base 2a2d0f4`), it also
  pairs the land stage's `land_fixed_rects` with the special-wiring, pin and
  port part of `eco_net_rects` in `eco/spare_eco.tcl`, `eco_m2_vias` with
  `eco_v1_vias`, and two step branches of `flow/common/landings.tcl`; they
  were left as they are this session.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
document render check and its self-test, the four-state reset check, the
function checks of sign-off (lock, design description, testbench, mutants and
coverage), the engine through placement with its constraint checks, the
floorplan check and its self-test on a damaged copy, and early sign-off of
both levels. It prints a closing line `N passed, N failed`. It passed in a
fresh clone with an empty HOME at commit `19596f0` (12 passed, 0 failed,
about 25 minutes, beside other runs); after it only documents, run
excerpts and `signoff/pending` changed.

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
the target fails at the end if any did. The release run took about four
hours on 15 cores: 73 minutes for the engine and 80 for the top on 8
threads, 13 to 15 minutes for each B-stepping ECO, and 16 to 44 minutes for
each sign-off run on 4 threads, the top's deck run included. The second
run at `896e434`, on a copy of that build folder with the base stages up to
date, took 56 minutes with 8 threads for each sign-off run.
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
as they stand. Both ran on the release run's databases and wrote the 44
files, and `make handoff` ran again after the second run at `896e434`, whose
B databases it took (44 files). The B views are for checking, since the B
stepping is not signed off (`doc/integration.rst`).

Required tools: the sign-off command `signoff`, which judges every check and
is the project's only sign-off, OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3.11 with docutils and GNU make. `build/` may be a
link to a cache folder; it is not committed.
