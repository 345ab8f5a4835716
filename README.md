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

The base revision is **signed off at both levels**. The engine's routed
database (run E14) and the top's (run T14, laid out on E14's final views and
finished by the fix stage) each pass every check of a whole sign-off run in
both modes at SS, TT and FF (`SIGNOFF PASS smu_engine`, `SIGNOFF PASS
smu_top`). Flat timing of E14 and T14 meets every path at SS and FF in both
modes. The B stepping is **not signed off**: its engine (ECO on E14) passes
every check but the frozen M1 mask, where 98 V1 pads differ on M1, so the XOR
on M1 and below is not empty, and the B top has not been rebuilt on T14.
`make signoff` in one piece from a clean checkout has not run, and v1.0 is
not tagged.

The RTL is frozen at commit `628cbad`. The engine's figures come from that
RTL and the flow of commit `4e3d7f8` (run E14); the top's from `make top` at
commit `5b8b497` (run T14: the flow to GDS, then the fix stage of
`flow/smu_top/fix.tcl`), and the B engine's from the ECO scripts of
commit `eed1d9f`; see `runs/`.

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
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | T14, sign-off |
| top setup slack, SS, func | 0 or better | +14.1 ps (`u_shared/ctx_aux[3][2]` to `ctx_wide[0][15]`); TT +137.4 ps, FF +178.0 ps | T14, sign-off |
| top hold slack | 0 or better | +6.0 ps (FF, `drn_data[87]` to `u_drain/taken_data[87]`) | T14, sign-off |
| top clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 51.7 ps, 17.1 ps (SS) | T14, sign-off |
| top electrical (slew) | at most 320 ps; 150 ps at the engines' inputs | every pin within its limit; worst at the engines' inputs 146.5 ps (`u_engine3/gb_data[25]`, SS) | T14, sign-off |
| top DRC, LVS, routing | clean | clean (258 rules, 0 violations; 0 router violations) | T14, sign-off |
| top IR drop | 2.0% at the top, 3.0% in all | top 1.44% (VDD) and 1.07% (VSS) at the engines' pins; with the engine's own 0.76% and 0.75%, 2.20% and 1.82% in all (`scripts/ir_total.py`) | T14 and E14, sign-off |
| flat timing, func and shift | 0 or better | passes at SS and FF in both modes: func setup +14.1 ps (SS), hold +8.0 ps (FF); across the engine boundary +58.4 ps and +10.2 ps | E14 and T14, `make flat-timing` |
| top power, sustained workload, TT | | 314.4 mW | T14, sign-off |
| requantizer scale stage slack at SS | at least 500 ps | 564.7 ps in E12's tree database (placement parasitics); the B stepping's rewired stage reads +191.9 ps routed | E12, B ECO of E14 |
| row period, 4,096-element rows | at most 2,080 cycles | 2,049 cycles | testbench `workload` |
| row period, 32- and 256-element rows | stated in the specification | 59 and 129 cycles | testbench `short` |
| SLVT share | at most 35% of cells | engine 15.2%, top 16.8% | E14, T14 |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.06%, 19.0 um; top 1.89%, 23.2 um | E14, T14 |
| engine cells | planned at the first two-lane synthesis | 33,252 synthesized (34,264 at the first two-lane synthesis) | E14, sign-off |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6%; top 99.8% and 99.7% | E14, T14, sign-off |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20; top 27 of 30 (2 more proved equivalent) and 19 of 20 | E14, T14, sign-off |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | E14, T14, sign-off |
| B stepping, engine sign-off | SIGNOFF PASS | SIGNOFF OPEN: frozen M1 (98 changes) open; equiv and rtl against the patched RTL, routing, DRC, LVS, slack at every corner, electrical, IR, the B testbench runs, gate-level simulation and mutants pass | B ECO of E14, sign-off |
| B stepping, untouched nets | routed as in the base | 38,445 nets compared, every untouched net's routing equal to the base DEF's | `make eco-untouched` |
| B stepping, XOR on M1 and below | empty | not empty: 105 M1 polygons in the engine | `make eco-xor` |

### RTL freeze

The two-lane RTL is frozen at commit `628cbad`. The routed engine's standard
cells cover 55.8% of its core less the macros (runs E12 and E14), against the
56% the floorplan asks for, so the outline of 140.4 by 93.15 um (13,078 um2)
stands. Later RTL changes need a reason from a report, a review or a failing
test.

### Closed

- The engine: E14 passes a whole sign-off run (`runs/records/engine_setup.rst`).
- Two lanes per engine: specification, interface, register map, reference
  model and its unit tests, RTL and testbench, with the review rows V1 to V4
  and a run for each. Cell counts at four and two lanes are in
  `runs/records/engine_size.rst`.
- Engine IR at its cause (register-file straps, `runs/records/engine_ir.rst`),
  equiv and rtl (spare flops on the ungated clock,
  `runs/records/engine_proofs.rst`), and clock slew.
- Views and build order: the top is laid out and signed off on the final
  engine's views by make dependency, written without driving cells and with
  a 150 ps transition limit on every input.
- Clocking across the hierarchy: every path across the engine boundary meets
  setup and hold in flat timing at SS and FF (E14 and T14).
- Top port-register skew and clock slew (T14, 16.5 ps and 51.7 ps): the
  writeback registers in the east strip and the register block's clk leaves
  in the south strip hang on repeated branches of their own, padded to the
  other registers' mean, and late clock gates move up the tree on the first
  global route (`runs/records/top_clock_tree.rst`). The `wb_ready` setup miss
  of T12 went with the skew.
- The top's revision ties have their supplies connected by the grid script,
  so the grid and IR checks pass on the database as routed (T14).
- Top DRC, LVS and routing clean (T14).
- Top setup, hold and slew: the last misses of T14's flow (setup -4.8 ps,
  hold -4.7 ps, 175 ps on seven of `u_engine3`'s `gb_data` inputs) are
  mended by the fix stage on the routed database (`flow/smu_top/fix.tcl`,
  part of `make top`): delay buffers at 46 hold endpoints, a buffer halfway
  along each run over its slew limit, SLVT flavors for two cells of the
  failing path, and only the 125 changed nets routed again with every other
  net held, then corner passes. The top then passes its whole sign-off run
  (`SIGNOFF PASS smu_top`), and flat timing passes at SS and FF.
- The B stepping's held nets: the ECO wrote its database after extraction,
  which re-encoded every wire and dropped the router's patches; it now
  writes first, and `make eco-untouched` shows every untouched net of the B
  engine routed exactly as in the base. Corner spacings between rerouted and
  held nets, which the router does not check, are measured and routed again
  in passes of their own (`eco/README.rst`). The B engine's routing, DRC,
  LVS and electrical checks pass.
- Mutants: new runs catch the register port's acknowledge and the reciprocal
  seed survivors (top 27 of 30, B top 27 of 30 on the patched RTL); the
  others are listed with their reasons in `tb/README.rst`.
- The runs table renders, and CI renders every document with docutils.
- The project's own checks, each with a self-test on a damaged input:
  `make scan-sim`, `make check-layout`, `make clock-report`,
  `make flat-timing`, `make eco-untouched`, the floorplan check, the
  four-state reset check and `scripts/ir_total.py`.

### Open

- The B stepping's M1 mask: rerouted nets lose the M1 pads of old V1 vias
  that reached past their pins, and some new pads reach past theirs (98
  changes in the engine). Writing the old pads back as M1 wires, V1
  blockages over the pin ends and obstructed copies of the spare masters did
  not clear it (`eco/README.rst`), so the XOR on M1 is not empty.
- The B top is built on T12, not on T14, and its whole sign-off run is from
  T12 (`smu_top-b:*` rows).
- `make handoff-views` wrote the base views of E14 and T12 and the B
  engine's earlier ECO; it has not been run on T14. `make signoff` in one
  piece from a clean checkout has not been run, and v1.0 is not tagged.
- E14's clock-tree database in the build cache is a later rerun of that
  stage, stopped at global routing; the routed database, its views and its
  sign-off run are E14's own (`runs/records/engine_setup.rst`).
- Weaknesses: T14's flow and fix stage ran in a flow folder of their own
  (`FLOW_smu_top`) and were copied into `build/flow/` with their stamps for
  sign-off. The fix stage swaps threshold flavors, which rewrites the cells'
  wires in this OpenROAD, so their nets are routed again; it leaves out cells
  on nets of more than eight pins. T13's routed database was written after a timing report had
  extracted parasitics, which dropped the router's patches (its routing and
  LVS failed); T14 reran the route without it. The gate hoist left the
  gamma/beta store's gate 38 ps late at global routing. The global route's
  repairs run at a 20% slew margin, because 40% stopped FastRoute with
  GRT-0228. The surviving top mutants and why no short run reaches them are
  in `tb/README.rst`; the new register-port runs slow `clk` below its rating,
  because the interface bounds `reg_ack` in `reg_clk` cycles alone. The
  engine's E9 rtl mismatch was not reproduced; the top clock nets route
  without the tree builder's double-spacing rule (GRT-0228 with it); the
  top's own chains 16 to 18 end in the east strip but leave on the west
  edge; the supply connection in `flow/common/post_floorplan.tcl` runs
  before any connection rule exists and does nothing.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
document render check and its self-test, the four-state reset check, the
function checks of sign-off (lock, design description, testbench, mutants and
coverage), the engine through placement with its constraint checks, the
floorplan check and its self-test on a damaged copy, and early sign-off of
both levels. It prints a closing line `N passed, N failed`. It passed in a
fresh clone with an empty HOME in about 865 s at commit `fd1ac17` (12 passed,
0 failed); the README changes after it have not been through it.

Other targets: `make engine-place`, `make engine-cts`, `make engine-route`,
`make engine`, `make top-place` and `make top` run the flow stage by stage with
databases saved under `build/flow/`. Each stage keeps a stamp with a hash of
its inputs, so a fresh checkout reruns only what changed, and `FLOW_smu_engine`
and `FLOW_smu_top` can put the levels in folders of their own. `make signoff`
rebuilds both levels from a clean checkout to GDS, writes the engine's views,
runs the sign-off command on both levels and then the project's scripts and the
B-stepping ECOs; each step runs even when an earlier one failed. It has not yet
run in one piece. Its parts took about 75 minutes for each level on 8
threads (E14, T14), 15 to 20 minutes for each B-stepping ECO, and 12 to 40
minutes for each sign-off run, the top's 25-minute deck run included.
`make top` ends with the top's fix stage. `SIGNOFF_ARGS=--record`
makes `make signoff-run` write the run's figures to `runs/signoff.csv`.
`make handoff`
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
