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

The design is **not signed off**. Both levels of the two-lane design have been
routed to GDS. The engine (run E12) had a whole sign-off run in both modes at
SS, TT and FF, and misses only its setup at SS by 26.6 ps on 8 endpoints and
the slew limit on 20 pins of one select net. The top (run T11, laid out on
E12's final views) had every check but mutants and coverage, with DRC in a
run of its own. It passes routing, LVS, equiv, rtl, the testbench on its
netlists, crossings, grid, IR and power, and misses setup at SS by 48.8 ps on
the gamma/beta store's SRAM addresses, hold at FF by 22.5 ps, the writeback
port-register skew and the slew limit on the drain's input buffers. Every miss
stands in `signoff/pending` with its figure.

The RTL is frozen at commit `628cbad`. The figures below come from that RTL
and the flow of commit `e194249` (runs E12 and T11, see `runs/`), except that
T11's database had its revision ties' supply pins connected afterwards, as the
flow now does itself (see Open). The B stepping has not been rebuilt on these
databases.

| target | specification | measured | run |
| --- | --- | --- | --- |
| engine setup slack, SS, func | 0 or better | -26.6 ps (8 of 9,420 endpoints, TNS -0.179 ns); TT +190.3 ps | E12, sign-off |
| engine hold slack, worst corner | 0 or better | +9.3 ps (FF) | E12, sign-off |
| engine clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 58.8 ps, 16.4 ps (SS) | E12, sign-off |
| engine electrical (slew) | at most 320 ps | 328 ps at SS on 20 pins of `u_requant`'s emit select | E12, sign-off |
| engine DRC, LVS, routing | clean | clean (0 deck violations, 0 router violations) | E12, sign-off |
| engine IR drop | 1.0% | 0.76% | E12, sign-off |
| engine equiv and rtl | proved | pass, every register | E12, sign-off |
| engine standard-cell density after routing | 56% | 55.8% (5,318 um2 over 9,535 um2) | E12, `check_cells.tcl` |
| engine outline | from the two-lane netlist | 140.4 by 93.15 um (13,078 um2) | E12 |
| engine power, sustained workload, TT | | 64.9 mW (48.4 mW of it SRAM) | E12, sign-off |
| top setup slack, SS, func | 0 or better | -48.8 ps (136 of 8,375 endpoints, TNS -1.707 ns); TT +83.9 ps, FF +135.2 ps | T11, sign-off |
| top hold slack | 0 or better | -22.5 ps (FF, 68 endpoints), -1.2 ps (TT, 1), +15.5 ps (SS) | T11, sign-off |
| top routing, LVS | clean | 0 router violations; LVS passes | T11, sign-off |
| top DRC | clean | run not finished in this pass | T11 |
| top clocks (slew at TT, port-register skew) | at most 60 ps, 45.5 ps | 52.8 ps; 65.9 ps on 35 of 363 writeback registers | T11, sign-off |
| top electrical (slew) | at most 320 ps | 454 ps at SS on 48 pins (drain input buffers) | T11, sign-off |
| top IR drop | 2.0% at the top, 3.0% in all | top 1.44% (VDD) and 1.08% (VSS) at the engines' pins; with the engine's own 0.76% and 0.75%, 2.20% and 1.82% in all (`scripts/ir_total.py`) | T11, sign-off |
| top clock insertion at SS | as low as the engines allow | 0.63 ns, engines within 7 ps (about 1 ns in T8) | T11, clock tree |
| flat timing across the levels, func | 0 or better | setup -77.4 ps at SS across the boundary (-26.5 ps inside the engines); hold -39.2 ps at SS and -39.8 ps at FF | E12 and T11, `make flat-timing` |
| top power, sustained workload, TT | | 316.4 mW (296.1 mW of it in the engines and SRAMs) | T11, sign-off |
| requantizer scale stage slack at SS | at least 500 ps | 564.7 ps (clock-tree database, placement parasitics) | E12 |
| row period, 4,096-element rows | at most 2,080 cycles | 2,049 cycles | testbench `workload` |
| row period, 32- and 256-element rows | stated in the specification | 59 and 129 cycles | testbench `short` |
| SLVT share | at most 35% of cells | engine 15.3%, top 15.2% | E12, T11 |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.06%, 19.0 um; top 1.68%, 24.4 um | E12, T11 |
| engine cells | planned at the first two-lane synthesis | 33,252 synthesized (34,264 at the first two-lane synthesis) | E12, sign-off |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6% (E12, sign-off); top 99.8% and 99.7% (`--only coverage` on the two-lane RTL before the multiply rewrite) | E12 |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20 (E12, sign-off); top 26 of 30 and 19 of 20 (`--only mutants` on the two-lane RTL before the multiply rewrite) | E12 |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | E12, sign-off |

### RTL freeze

The two-lane RTL is frozen at commit `628cbad`. The routed engine's standard
cells cover 55.8% of its core less the macros (run E12), against the 56% the
floorplan asks for, so the outline of 140.4 by 93.15 um (13,078 um2) stands.
Later RTL changes need a reason from a report, a review or a failing test.

### Closed

- Two lanes per engine: specification, interface, register map, reference
  model and its unit tests, RTL and testbench, with the review rows V1 to V4
  and a run for each (`v1_row`, distinct gamma and beta in every column,
  stalls at the ends of 4,096-element rows, resets in the middle of a
  gathered beat). Cell counts at four and two lanes are in
  `runs/records/engine_size.rst`.
- Engine setup at its cause: the pass-2 lanes' and the exponential unit's
  multiplies are Booth carry-save trees with the row factor's digits recoded
  a stage earlier (same latency), and the clock-gate branches are balanced
  after the tree (`runs/records/engine_setup.rst`). E10 missed by 64.5 ps at
  global routing; E11 passed sign-off setup at +6.4 ps.
- Engine IR at its cause: the register file has M5 straps of its own
  (2.65% in E9, 0.76% in E12; `runs/records/engine_ir.rst`).
- Engine equiv and rtl: spare flops on the ungated clock; both checks pass
  (`runs/records/engine_proofs.rst`).
- Engine clock slew: the SRAMs' clock pins get leaf buffers of their own.
- Scan pins by engine: no scan wire crosses the die and the north edge has no
  port; the floorplan check holds the new sides.
- Top clock: the engines get early branches from the port, the top's tree is
  padded to them, and its insertion falls from about 1 ns to 0.63 ns
  (`runs/records/top_clock_tree.rst`).
- The top is laid out and signed off on the final engine's views by make
  dependency.
- The runs table renders again, and CI renders every document with docutils
  (`scripts/check_docs.py`, with a self-test on a broken table).
- The project's own checks, each with a self-test on a damaged input:
  `make scan-sim`, `make check-layout`, `make clock-report`,
  `make flat-timing`, the floorplan check, the four-state reset check and
  `scripts/ir_total.py` (the two levels' drop per rail).

### Open

- Engine setup at SS (-26.6 ps on 8 endpoints of `u_requant`'s emit select)
  and slew on the same net (328 ps against 320). E11, the same netlist and
  placement with another clock tree, passed both (+6.4 ps); the flow's margin
  to sign-off is thinner than the spread between trees. A run with 20 ps of
  setup margin and 10% of slew margin in the flow's repairs (E13) was routed
  at the end of this pass and read -4.0 ps on 5 endpoints (TNS -0.012 ns), with
  the slew within its limit; its sign-off run had not ended when this pass
  stopped, and the top was not laid out on it. The margins are now in the
  engine's settings, so the next engine run repeats E13's repairs. Three
  attempts (the select moved with the multiply's rewrite, the gate balance,
  the margins) have narrowed the miss from -64.5 ps at global routing (E10)
  to -4.0 ps at sign-off; the cause left is the emit select's fanout in
  `u_requant` (`runs/records/engine_setup.rst`).
- Top setup at SS (-48.8 ps) on the gamma/beta store's per-beat read address
  into its SRAMs, whose typical-only views carry a 10% derate; hold at FF
  (-22.5 ps) in the drain port; the writeback port-register skew (65.9 ps);
  the slew of the drain's input buffers (454 ps). The top's tree is 0.63 ns
  deep, because the engines' bare branches already take 150 to 280 ps and the
  engines add 390 ps inside.
- The top's database T11 was written before the flow connected the revision
  tie cells' supplies ahead of their dont_touch mark (global_connect skips
  dont_touch cells). Its 32 supply pins were connected on the database by a
  one-off script, and the grid and IR checks were run again on it; the flow
  now does this itself and has not been run again.
- Top DRC: the deck run on T11 (152 windows on three threads) had finished
  36 windows when this pass stopped, so T11's DRC is not known. E12's deck
  run passes.
- The top's own chains 16 to 18 end in the east strip but leave on the west
  edge, so their scan outputs cross the die.
- Flat timing misses setup by 77.4 ps at SS across the engine boundary and
  hold by 39.2 ps; at FF hold misses by 39.8 ps from the engines' statistics outputs into `u_p2_ctrl`, where the top's own run on the engines' views reads +15.5 ps at SS and -22.5 ps at FF elsewhere. The setup miss is the gamma/beta broadcast to the farthest engine (`u_engine3`).
- The B stepping: patch, scripts and B configurations are up to date for two
  lanes and pass the B benches, but the ECO's detailed routing on E12 did not
  converge in the time given (417 violations after two iterations) and was
  stopped, so no B GDS, XOR or B sign-off exists (`runs/records/b_step_eco.rst`).
- `make handoff` and `make signoff` in one piece have not been run; the README's
  figures come from the runs named in the table.
- Weaknesses: one top control mutant (`valid_a` stuck at 1 in `level_step`)
  survives and may be equivalent; an 11-bit trailing compare put back on a
  scratch copy of the RTL was caught by no run; the engine's E9 rtl mismatch
  was not reproduced and its cause not found (`runs/records/engine_proofs.rst`);
  the top clock nets route without the tree builder's double-spacing rule,
  because with it the global router stopped (GRT-0228).

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
document render check and its self-test, the four-state reset check, the
function checks of sign-off (lock, design description, testbench, mutants and
coverage), the engine through placement with its constraint checks, the
floorplan check and its self-test on a damaged copy, and early sign-off of
both levels. It prints a closing line `N passed, N failed`. It passed in a
fresh clone with an empty HOME (10 passed, 0 failed, about 20 minutes) at
commit `7e504ae`, before the two-lane change; it has not been run in a fresh
clone since.

Other targets: `make engine-place`, `make engine-cts`, `make engine-route`,
`make engine`, `make top-place` and `make top` run the flow stage by stage with
databases saved under `build/flow/`. Each stage keeps a stamp with a hash of
its inputs, so a fresh checkout reruns only what changed, and `FLOW_smu_engine`
and `FLOW_smu_top` can put the levels in folders of their own. `make signoff`
rebuilds both levels from a clean checkout to GDS, writes the engine's views,
runs the sign-off command on both levels and then the project's scripts and the
B-stepping ECOs; each step runs even when an earlier one failed. It has not yet
run in one piece. Its parts took about 1 hour for the engine (8 threads), 1
hour for the top and 20 to 40 minutes for each sign-off run. `make handoff`
writes GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels; it
has not been run.

Required tools: the sign-off command `signoff`, which judges every check and
is the project's only sign-off, OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3.11 with docutils and GNU make. `build/` may be a
link to a cache folder; it is not committed.
