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

Release 1.1 (tag `v1.1`) lays the base out for its metal-only change. Its
base revision is **signed off at both levels**: the engine E18 and the top
T16 give SIGNOFF PASS. Its B stepping is signed off at the engine (B-E18,
SIGNOFF PASS, `frozen` passing on M1 with no `except`) and **not at the
top**: B-T16 is SIGNOFF OPEN on one setup path, the NaN flag's read path,
which misses by 26.9 ps at SS (`signoff/pending`). Of the project's checks,
`make flat-timing` misses setup by 4.3 ps at SS on two endpoints of T16;
every other one passes on these databases. All figures below come from
that run unless a row says otherwise.

How the run was made: `make signoff` started in a clean checkout (build/ a
link to an empty cache folder) at `7e2262b` at 02:38 UTC on 23 December.
Commits `5126f06`, `46d4cd4` and `fb0751e`, which change only the top's fix
stage and documents, were pulled into it before `make top` started
(03:57), so every step is that of `fb0751e`. The engine (77 minutes), its
views, its sign-off, the B engine and its sign-off passed. `make top`
stopped in the top's land stage: its stubs step routed three nets to
`u_engine3`'s pins again, their incremental guides missed the engine's
pins, and the router stopped (DRT-0218). The land stage was changed in
`8d56811` (a net with a pin on a hardened partition is metal that stays;
the engine has none) and run again in the same build (`make smu_top-land`,
no other stage ran), and the steps of `scripts/signoff_all.sh` after
`make top` were run again from a driver of their own, with the two top
sign-off runs side by side. The first top sign-off run was stopped once
its `slack` check had failed only on the row of T15's hold miss, under
which nothing failed; the row was taken out of `signoff/pending`
(`12b0ca7`) and the run made again whole. The kill that stopped it, by the
driver's process group, also ended `make eco-xor` and flat timing while
they ran, before `make eco-untouched` and the B top's sign-off had
started; those four ran from a second driver. So `make signoff` did **not** run in one piece for this
release. `make handoff-views` wrote the views of both levels and revisions
from these databases; `make handoff` was not run, since its engine target
would run the engine's land stage again (its script changed in `8d56811`,
though no net of the engine is touched by the change).

Release 1.0 (tag `v1.0`, runs E14 and T14) stays signed off at both levels
from `make signoff` in one piece; its B stepping failed `frozen` on M1.

The table gives release 1.1's figures (runs E18, B-E18, T16 and B-T16 of
the run above, sign-off excerpts in `runs/`) and, where a figure did not
come from it, the run that made it.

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
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed, 4 not applicable; `levels` on E18's verdict) | T16 (`runs/smu_top_t16_signoff.txt`) |
| top setup slack, SS, func | 0 or better | +2.5 ps (`u_drain/count[1]` to `u_drain/entry[1][172]`); TT +121.8 ps, FF +175.2 ps | T16 |
| top hold slack | 0 or better | +10.4 ps (FF, `u_p2_ctrl/shared_sum[121]` to `shared_sumsq[123]`, scan input) | T16 |
| top clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 52.6 ps, 17.9 ps (SS) | T16 |
| top electrical (slew) | at most 320 ps; 150 ps at the engines' inputs | no pin over its limit at any corner; worst 315.4 ps (`clkbuf_0_clk/A`, SS); at FF the worst pin is an engine input, 124.4 ps (`u_engine3/gb_data[24]`) | T16 |
| top DRC, LVS, routing | clean | clean (258 rules, 0 violations; 0 router violations) | T16 |
| top IR drop | 2.0% at the top, 3.0% in all | top 1.44% (VDD) and 1.07% (VSS) at the engines' pins; with the engine's own, 2.20% and 1.82% in all (`scripts/ir_total.py`) | T16 and E18 |
| top power, sustained workload, TT | | 314.6 mW | T16 |
| top landings | every pin of the respin's cells on one V1 via inside it | 2,113 of 2,121 pins landed (596 stubs); 8 spare outputs open | T16, `make check-landings` |
| flat timing, func and shift | 0 or better | **misses** at SS in func: setup -4.3 ps on 2 endpoints (`wb_ready` to `u_wb/wb_data[81]`, `[82]`), hold +4.5 ps; SS shift, FF func and FF shift pass (FF func hold +8.0 ps; across the engine boundary +54.1 ps setup, +4.5 ps hold) | E18 and T16, `make flat-timing` |
| B engine sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed): `frozen` passes with M1 frozen and no `except` (0 changes to ports, clock tree, placement and base layers); setup +27.0 ps (SS), hold +7.0 ps (FF); 52 spares, 152 nets routed (52 new), all 23 old landings back | B-E18 (`runs/smu_engine_b_e18_signoff.txt`) |
| B top sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (29 checks passed; `slack` and `record` open under `signoff/pending`): setup -26.9 ps at SS on `u_engine3/spare_out` to `u_regs/read_data[1]`, hold +10.4 ps (FF); `frozen` passes on M1 (0 changes to ports, clock tree, placement and base layers), `levels` on B-E18's verdict; routing, DRC, LVS, equiv and rtl against the patched RTL pass | B-T16 (`runs/smu_top_b_t16_signoff.txt`) |
| B stepping, XOR on M1 and below | empty | empty at both levels | B-E18, B-T16, `make eco-xor` |
| B stepping, untouched nets | routed as in the base | equal to the base's routing at both levels (39,329 and 31,201 nets) | B-E18, B-T16, `make eco-untouched` |
| B stepping, cells and nets | spare cells only | engine 52 spares, 152 nets (52 new); top 28 spares, 93 nets (28 new) | B-E18, B-T16 |
| requantizer scale stage slack at SS | at least 500 ps in the base | 564.7 ps in E12's tree database (placement parasitics); +191.9 ps left after the B rule's increment, routed | E12; B ECO of E14, release 1.0 |
| row period, 4,096-element rows | at most 2,080 cycles | 2,049 cycles | testbench `workload` (E18, T16) |
| row period, 32- and 256-element rows | stated in the specification | 59 and 129 cycles | testbench `short` (E18, T16) |
| SLVT share | at most 35% of cells | engine 15.2%, top 16.8% | E18, T16, `make check-layout` |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.06%, 19.0 um; top 1.94%, 20.2 um; every cell of the top's west strip within 21.6 um | E18, T16, `make check-layout` |
| engine cells | planned at the first two-lane synthesis | 33,252 synthesized (34,264 at the first two-lane synthesis) | E18 |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6%; top 99.8% and 99.7% | E14, T14, release 1.0 |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20; top 27 of 30 (2 more proved equivalent) and 19 of 20 | E14, T14, release 1.0 |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | E18, T16 (`bench` and `gatesim`) |
| scan shift | every chain shifts | engine 4 of 4 chains, top 20 of 20 (21,523 scan flops) | E18, T16, `make scan-sim` |

Release 1.0's figures (E14 and T14) are in `runs/README.rst` and the
release's own README (tag `v1.0`).

### RTL freeze

The two-lane RTL is frozen at commit `628cbad`. The routed engine's standard
cells cover 55.8% of its core less the macros (runs E12 and E14), against the
56% the floorplan asks for, so the outline of 140.4 by 93.15 um (13,078 um2)
stands. Later RTL changes need a reason from a report, a review or a failing
test.

### Closed

- Release 1.1's base revision at both levels: E18 and T16 give SIGNOFF PASS
  (see Status for how the run was made), with the scan shift, layout,
  floorplan, landings and reset checks passing on their databases
  (`runs/project_checks_t16.txt`). Every signal pin of the spare cells, the
  revision tie cells and the tie cells that drive a port lands on one V1
  via inside the pin, on an M2 track and apart from the other such
  landings, and each open spare output has a net and a 40 nm M2 stub
  (`flow/common/landings.tcl`, `eco/README.rst` section "Landings in the
  base").
- Release 1.0's base revision at both levels, from `make signoff` in one
  piece from a clean checkout (tag `v1.0`).
- The B engine on the landed base (B-E18): SIGNOFF PASS, with `frozen`
  passing with M1 frozen and no `except`, no cell added, removed, resized or
  moved; every pin that had a V1 via in the base lands on it alone.
- The B top's M1 (B-T16, as B-T15): `frozen` passes on M1 with no `except`,
  and `make eco-xor` is empty on M1 and below at both levels; its pending
  row is gone. B-T16 itself is not signed off (Open).
- T15's hold miss (-41.7 ps at FF in the gamma/beta store): traced to the
  fix stage's gate balance, whose second and later rounds in one session
  timed each new pad without the wire of its input net (the net's SPEF
  named the gate's pin), so the store's gate got seven pads. The fix stage
  now balances one round a session, routes and extracts the result
  (`flow/smu_top/fix_balance.tcl`, `fix_extract.tcl`) before the next, and
  its corner passes route both nets of a router violation
  (`flow/smu_top/fix_pass.tcl`); T16's hold at sign-off is +10.4 ps
  (`runs/records/landings.rst`, which also gives the test on a copy of
  T15's routed top).
- The top's west strip spare reach (T15: `wire6509` 33.8 um from a group):
  the top's spares now cover every free place of the strip
  (`SMU_SPARE_COVER_WEST`, one group more); T16's worst cell is 21.6 um
  from one.
- The top's land stage on nets to the engines' pins: such a net is metal
  that stays, never a net in a stub's way (`8d56811`, after the run's stop
  on DRT-0218).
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
  on T16 and fails a chain that ends more than half the die from its pin
  (self-test). The scan-shift simulation passes 20 of 20 chains on T16.
- The supply connection after the floorplan that did nothing is gone; the
  floorplan document names the scan pins' edges as laid.
- The runs table renders, and CI renders every document with docutils.
- The project's own checks, each with a self-test on a damaged input:
  `make scan-sim`, `make check-layout`, `make clock-report`,
  `make flat-timing`, `make eco-untouched`, `make eco-xor`, the floorplan
  check, the land stage's check, the four-state reset check and
  `scripts/ir_total.py`.

### Open

- `make signoff` did not run in one piece for release 1.1: the top's land
  stage stopped in the clean checkout (DRT-0218), was changed and run again
  in the same build, and the later steps ran from a driver of their own (see
  Status). `make handoff` was not run; `make handoff-views` wrote the views
  from the run's databases. A clean run of the tagged commit was not made.
- The B top (B-T16) misses setup by 26.9 ps at SS on the NaN flag's read
  path, `u_engine3/spare_out` to `u_regs/read_data[1]` (one endpoint;
  B-T15 -15.8 ps, B-T14.2 +11.2 ps), so B-T16 is SIGNOFF OPEN
  (`signoff/pending`). The flag of the farthest engine crosses some 530 um
  of the top through eight x1 and x2 spare cells, whose runs of about
  100 um among the held nets take 65 to 112 ps each, after the engine's own
  505 ps from its clock pin to `spare_out`. Two other forms were tried and
  dropped: a NOR, inverter and OAI21 form with one gate fewer (-66.0 ps on
  B-T15), and one more buffer where the last run turns (-53.2 ps on
  B-T16); the x1 cells and the held routing made each slower
  (`runs/records/landings.rst`). What would serve, not tried: a flag trunk
  of stronger spare buffers laid in the base along the engines' east edge,
  or the register block's STATUS read from a flop by the engines.
- `make flat-timing` misses setup by 4.3 ps at SS in func mode on T16, on
  two endpoints, `wb_ready` to `u_wb/wb_data[81]` and `[82]`; sign-off's
  `slack` passes at the top. The top's port budgets come from the mean
  clock arrival of the registers (`at_mean_arrival`); timed flat, that mean
  takes in the engines' registers and was 31 ps later than the top's own on
  the T15 test, while the writeback registers are clocked about 100 ps
  before it. The fix stage now takes a hold buffer off the net of an input
  port with a path within 50 ps of setup (on the T15 test the wb_ready path
  went from -14.8 ps to +14.8 ps), but T16 had none there. Not tried: pads
  on the writeback registers' leaves, or a stronger wb_ready fan-out tree.
- T16's setup slack at SS is +2.5 ps (T14 +14.1 ps): the fix stage started
  at +2.8 ps after its second balance round had padded 48 leaves; the leaf
  balance has no setup guard, which is the likely cause, not shown.
- The release 1.0 top's B vias are not sorted by pin (its release B database
  was not rebuilt); B-T15 and B-T16 pass `frozen` on M1.
- 17 spare outputs of E18 and 8 of T16 have no stub (no place within the
  spacing rules); those spares are left out of the pool.
- The spare flops' clock pins stay on their via as routed, whose pad may
  reach past the pin (22 in E18, 41 in T16): routing a clock leaf again
  among the held nets stopped the router (DRT-0255). A respin never moves a
  spare flop off its clock, so these vias stay.
- Functional pins that a respin rewires (D pins, QN outputs feeding new
  logic) keep the base router's via wherever its pad lies; the B stepping
  lands them on that via alone, so M1 and V1 stay.
- `cells_removed = 1` in release 1.0's B engine: the check does not name the
  cell, and both databases hold the same 80,010 cells once the escaped
  separator of 373 clock-tree names is read alike. On B-E17 and B-E18 the
  figure is 0. One change between them bears on a cell's connections: the
  tie cell of `spare_out` now keeps its net (`spare_out_tie`). That this was
  the cell counted is likely but not shown.
- Weaknesses: in this session a process kill of mine, by the process group
  of the driver, ended two running steps of the run's second part and kept
  two more from starting; all four ran again. The engine's land-stage input changed after E18 was built
  (`8d56811`), so `make engine` on that build would run the engine's land
  stage again, with no net that the change touches. The fix stage's leaf
  balance pads without a setup guard. The fix stage swaps threshold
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
  beside the respin's cells. `duplicates --change --base 41d3961` on this
  session's change pairs the opening lines of `flow/smu_top/fix_balance.tcl`
  and `fix.tcl`, and the end of `flow/smu_top/fix_pass.tcl` with
  `eco/corner_route.tcl`; the pass-dropping loop of the `Makefile` now
  serves both fix sessions from one macro, but the land stage's and the B
  stepping's rules keep copies of it. `duplicates` also lists repeats
  between `flow/smu_top/cts/east_spine.tcl`, `flow/common/early_branch.tcl`
  and `gate_balance.tcl`, inside `eco/spare_eco.tcl`, and between
  `eco/b_pass.tcl` and `eco/corner_route.tcl`. They were left as they are.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
document render check and its self-test, the four-state reset check, the
function checks of sign-off (lock, design description, testbench, mutants and
coverage), the engine through placement with its constraint checks, the
floorplan check and its self-test on a damaged copy, and early sign-off of
both levels. It prints a closing line `N passed, N failed`. It passed in a
fresh clone with an empty HOME at commit `4ab0602` (12 passed, 0 failed,
about 13 minutes, beside other runs); after it only documents, run
excerpts and pictures changed.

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
date, took 56 minutes with 8 threads for each sign-off run. Release 1.1's
run took 77 minutes for the engine (its land stage included) and 82 for the
top up to its land stage's stop on 8 threads, 12 to 14 minutes for each
engine sign-off run on 4 threads, 22 minutes for the top's land stage run
again, 12 minutes for the B top's ECO and about 30 minutes for each top
sign-off run on 6 threads.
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
B databases it took (44 files). For release 1.1 `make handoff-views` ran on
the run's databases and wrote the 44 files; the B top's views are for
checking, since B-T16 is not signed off (`doc/integration.rst`).

Required tools: the sign-off command `signoff`, which judges every check and
is the project's only sign-off, OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3.11 with docutils and GNU make. `build/` may be a
link to a cache folder; it is not committed.
