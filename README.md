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

The design is **not signed off** as a whole. The engine is: its routed
database (run E14) passes every check of a whole sign-off run in both modes
at SS, TT and FF (`SIGNOFF PASS smu_engine`). The top (run T12, laid out on
E14's final views) had a whole sign-off run too and misses four classes:
setup at SS by 40.3 ps on the `wb_ready` input into the writeback enables,
hold at FF by 9.3 ps on 16 scan inputs, the writeback port-register skew
(70.3 ps against 45.5) and the slew limit on 14 pins in `u_shared`. Its DRC,
LVS, routing, equivalence, rtl, gate-level simulation, coverage, mutants and
power checks pass. Its revision tie cells have their supply pins open, so the
grid and IR checks fail on the database as routed; with the 32 pins
connected on the database by a one-off script, both pass. Flat timing of E14 and T12
meets every path across the engine boundary at SS and FF, and fails on the
same top paths. Every miss stands in `signoff/pending` with its figure.

The B stepping is rewired at both levels on E14 and T12, and its patched
paths meet timing, but it is not clean: the nets that the ECO holds while it
routes do not come back unchanged, and its XOR on M1 is not empty (27 new V1
vias in the engine and 21 at the top land at the end of a spare's pin bar,
and their M1 pads reach past it). `make handoff-views` has written the base views (see Open).

The RTL is frozen at commit `628cbad`. The figures below come from that RTL
and the flow of commit `4e3d7f8` (runs E14 and T12), and the B stepping's
from the ECO scripts of commit `6c9eeb3`; see `runs/`. Since then the top's
grid script ties the revision cells' supplies and its configuration names a
typical view for the hand-off, so the next top run starts again from the
floorplan.

| target | specification | measured | run |
| --- | --- | --- | --- |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks passed, 7 not applicable) | E14, sign-off |
| engine setup slack, SS, func | 0 or better | +27.1 ps (`u_requant`'s emit select); TT +234.7 ps, FF +287.5 ps | E14, sign-off |
| engine hold slack, worst corner | 0 or better | +8.0 ps (FF) | E14, sign-off |
| engine clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 45.4 ps, 17.7 ps (SS) | E14, sign-off |
| engine electrical (slew) | at most 320 ps | 286 ps worst (SS) | E14, sign-off |
| engine DRC, LVS, routing | clean | clean (0 deck violations, 0 router violations) | E14, sign-off |
| engine IR drop | 1.0% | 0.76% (VDD), 0.75% (VSS) | E14, sign-off |
| engine equiv and rtl | proved | pass, every register | E14, sign-off |
| engine standard-cell density after routing | 56% | 55.8% (5,316 um2 over 9,535 um2) | E14, `check_cells.tcl` |
| engine outline | from the two-lane netlist | 140.4 by 93.15 um (13,078 um2) | E14 |
| engine power, sustained workload, TT | | 64.9 mW (48.4 mW of it SRAM) | E14, sign-off |
| top setup slack, SS, func | 0 or better | -40.3 ps (102 of 8,377 endpoints, TNS -1.649 ns), `wb_ready` to the writeback enables | T12, sign-off |
| top hold slack | 0 or better | -9.3 ps (FF, 16 scan-input endpoints) | T12, sign-off |
| top routing, LVS | clean | 0 router violations; LVS passes | T12, sign-off |
| top DRC | clean | clean (258 rules, 0 violations) | T12, sign-off |
| top clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | slew passes; skew 70.3 ps on 54 of 364 port registers | T12, sign-off |
| top electrical (slew) | at most 320 ps; 150 ps at the engines' inputs | 408 ps at SS on 14 pins in `u_shared`; 158 ps at TT on `u_engine3`'s `gb_data` | T12, sign-off |
| top IR drop | 2.0% at the top, 3.0% in all | top 1.44% (VDD) and 1.08% (VSS) at the engines' pins; with the engine's own 0.76% and 0.75%, 2.20% and 1.82% in all (`scripts/ir_total.py`), with the revision ties' supplies connected on the database | T12, sign-off |
| flat timing across the levels, func | 0 or better | across the boundary +54.0 ps setup (SS) and +8.3 ps hold (FF); inside the top -29.3 ps setup (SS) and -9.3 ps hold (FF) | E14 and T12, `make flat-timing` |
| top power, sustained workload, TT | | 315.8 mW (296.0 mW of it in the engines and SRAMs) | T12, sign-off |
| requantizer scale stage slack at SS | at least 500 ps | 564.7 ps in E12's tree database (placement parasitics); the B stepping's rewired stage reads +191.9 ps routed | E12, B ECO of E14 |
| row period, 4,096-element rows | at most 2,080 cycles | 2,049 cycles | testbench `workload` |
| row period, 32- and 256-element rows | stated in the specification | 59 and 129 cycles | testbench `short` |
| SLVT share | at most 35% of cells | engine 15.2%, top 15.9% | E14, T12 |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.06%, 19.0 um; top 1.82%, 23.1 um | E14, T12 |
| engine cells | planned at the first two-lane synthesis | 33,252 synthesized (34,264 at the first two-lane synthesis) | E14, sign-off |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6%; top 99.8% and 99.7% | E14, T12, sign-off |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20; top 26 of 30 (2 more proved equivalent) and 19 of 20 | E14, T12, sign-off |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | E14, T12, sign-off |
| B stepping, routing | metal only, clean | the router ends with 0 violations at both levels (engine 45 spares, 85 nets; top 28 spares, 65 nets), but sign-off's routing check on the B engine reads about 3,100 corner-spacing and 8,700 minimum-area violations on nets the ECO did not touch | B ECO of E14 and T12; B sign-off of the engine |
| B stepping, engine sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, drc (10,253 V1 enclosures by M2), frozen (M1), lvs (7 M2 shapes missing from the GDS) and electrical (one spare input, 376 ps) fail; equiv and rtl against the patched RTL, the B testbench runs, slack at every corner, IR and power pass | B sign-off of the engine |
| B stepping, top sign-off | SIGNOFF PASS | SIGNOFF FAIL: the base's setup, hold and port skew carried over; slew up to 978 ps on `u_regs` inputs that the ECO's status wiring drives; routing and deck (V1 enclosures, corner spacing) on the held nets; frozen M1 (65 changes); 3 M2 shapes missing from the GDS; grid and IR (the base's open tie supplies); mutants 25 of 30 on the patched RTL (83.3% against 85%). equiv, rtl, the B testbench runs, gate-level simulation, crossings and power pass | B sign-off of the top |
| B stepping, XOR on M1 and below | empty | not empty: 27 M1 pads in the engine, 129 at the top (21 of its own and the engine's in four instances) | `make eco-xor` |

### RTL freeze

The two-lane RTL is frozen at commit `628cbad`. The routed engine's standard
cells cover 55.8% of its core less the macros (runs E12 and E14), against the
56% the floorplan asks for, so the outline of 140.4 by 93.15 um (13,078 um2)
stands. Later RTL changes need a reason from a report, a review or a failing
test.

### Closed

- The engine: E14 passes a whole sign-off run (`runs/records/engine_setup.rst`).
  The last misses of E12 (setup -26.6 ps and slew 328 ps on `u_requant`'s
  emit select) came from the gate balance padding the gate that launches the
  select; the balance now weighs launched against captured slack.
- Two lanes per engine: specification, interface, register map, reference
  model and its unit tests, RTL and testbench, with the review rows V1 to V4
  and a run for each. Cell counts at four and two lanes are in
  `runs/records/engine_size.rst`.
- Engine IR at its cause (register-file straps, `runs/records/engine_ir.rst`),
  equiv and rtl (spare flops on the ungated clock,
  `runs/records/engine_proofs.rst`), and clock slew.
- Views and build order: the top is laid out and signed off on the final
  engine's views by make dependency. The views are written without driving
  cells, which had made the engine's outputs read 24 ps late at the top and
  hid hold misses there, and every input carries a 150 ps transition limit.
  Flat timing and the top's own run now agree: the engine-to-top hold that
  flat timing read at -39.8 ps (E12, T11) is met in both (+8.3 ps flat).
- Clocking across the hierarchy: every path across the engine boundary meets
  setup and hold in flat timing at SS and FF (E14 and T12). The top's tree is
  0.56 ns deep at SS (1 ns in T8), with the engines 5 to 13 ps before it.
- Top setup on the gamma/beta store's SRAM addresses (-48.8 ps in T11) and
  the drain's hold at FF (-22.5 ps in T11) and input slew (454 ps): fixed by
  the gate balance that weighs setup, the port buffers moved to their pins and
  the clock balance on global routing (`runs/records/top_clock_tree.rst`).
- Scan pins by engine; the floorplan check holds the new sides.
- The runs table renders, and CI renders every document with docutils.
- The project's own checks, each with a self-test on a damaged input:
  `make scan-sim`, `make check-layout`, `make clock-report`,
  `make flat-timing` (which now also fails on a port net that lacks either
  level's parasitics), the floorplan check, the four-state reset check and
  `scripts/ir_total.py`.

### Open

- Top setup at SS (-40.3 ps) from `wb_ready` into the writeback enables and
  the writeback port-register skew (70.3 ps) share one cause: the writeback
  registers in the east strip spread over about 70 ps behind their gate
  (`u_wb/wb_data[32]` at 0.628 ns against the port registers' mean of
  0.558 ns at SS), on leaves that long repeated wires reach across the die.
  The leaf balance lifts early leaves only, and the hold buffers that the
  latest of these registers needed sit on `wb_ready`'s shared net, where they
  cost the earlier ones their setup. The gate itself is within 30 ps of the
  registers' mean at global routing (checked on a trial after T12), so
  hanging it on a branch of its own, which was tried there, moved the wrong
  gate and was dropped. Balancing the port registers as a group at their
  leaves is the next step; it has not been tried.
- Top hold at FF (-9.3 ps on 16 scan inputs) and slew (408 ps on 14 pins of
  `u_shared`): small enough for a scripted ECO on the routed database, which
  has not been written.
- The top's revision tie cells have their 32 supply pins open in T12 as in
  T11: the connection after the floorplan ran before any connection rule
  existed, so it did nothing. The top's power-grid script now ties them; it
  has not run in a flow.
- The B stepping: the ECO holds every untouched net as fixed wiring while it
  routes the changed ones, and the router ends clean at both levels, but the
  held nets do not come back as they were: the B engine's sign-off reads
  thousands of spacing, minimum-area and V1-enclosure violations on them and
  7 M2 shapes missing from the GDS. The XOR on M1 is not empty either (new V1 pads past
  the ends of spares' pin bars). The B top's sign-off has not been run
  (`eco/README.rst`).
- `make handoff-views` wrote the base views of both levels and the B engine's
  (`build/flow/handoff/`); it stopped at the B top, whose sign-off run had
  not yet written its SPEF, and was not run again; the B views are not for
  use. `make signoff` in one piece from a clean
  checkout has not been run, and v1.0 is not tagged.
- E14's clock-tree database in the build cache is a later rerun of that
  stage, stopped at global routing; the routed database, its views and its
  sign-off run are E14's own (`runs/records/engine_setup.rst`).
- Weaknesses: one top control mutant (`valid_a` stuck at 1 in `level_step`)
  survives and may be equivalent; an 11-bit trailing compare put back on a
  scratch copy of the RTL was caught by no run; the engine's E9 rtl mismatch
  was not reproduced and its cause not found; the top clock nets route without
  the tree builder's double-spacing rule (GRT-0228 with it); the top's own
  chains 16 to 18 end in the east strip but leave on the west edge; the
  supply connection in `flow/common/post_floorplan.tcl` runs before any
  connection rule exists and does nothing (left until the engine is rerun,
  since editing it reruns the engine's floorplan).

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
document render check and its self-test, the four-state reset check, the
function checks of sign-off (lock, design description, testbench, mutants and
coverage), the engine through placement with its constraint checks, the
floorplan check and its self-test on a damaged copy, and early sign-off of
both levels. It prints a closing line `N passed, N failed`. It passed in a
fresh clone with an empty HOME in 938 s on the landing of commit `5c7a462`;
the changes since have not been through it.

Other targets: `make engine-place`, `make engine-cts`, `make engine-route`,
`make engine`, `make top-place` and `make top` run the flow stage by stage with
databases saved under `build/flow/`. Each stage keeps a stamp with a hash of
its inputs, so a fresh checkout reruns only what changed, and `FLOW_smu_engine`
and `FLOW_smu_top` can put the levels in folders of their own. `make signoff`
rebuilds both levels from a clean checkout to GDS, writes the engine's views,
runs the sign-off command on both levels and then the project's scripts and the
B-stepping ECOs; each step runs even when an earlier one failed. It has not yet
run in one piece. Its parts took about 75 minutes for each level on 8
threads (E14, T12) and 20 to 30 minutes for each sign-off run, the top's
deck run included. `make handoff`
builds both levels and writes, for both levels and both revisions, GDS, LEF,
Liberty at SS, TT and FF, the final netlist, the sign-off run's SPEF at each
corner and the SDC of each mode under `build/flow/handoff/`;
`make handoff-views` writes them from the databases as they stand. It has
written the base views of E14 and T12; see Open for the B views.

Required tools: the sign-off command `signoff`, which judges every check and
is the project's only sign-off, OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3.11 with docutils and GNU make. `build/` may be a
link to a cache folder; it is not committed.
