# Quelea-SMU

Quelea-SMU is the softmax and normalization unit of a data-center inference
accelerator. It takes rows of MXFP8 matrix-engine output (E4M3 elements with
one E8M0 scale per 32), normalizes each row by softmax, LayerNorm or RMSNorm
and returns MXFP8. Four hardened row engines (`smu_engine`) run in lockstep,
one row each, under the top level `smu_top`, which feeds them, holds BF16
gamma and beta for 4,096 columns and computes the shared reciprocals. The
design is built in ASAP7 for a 1.1 GHz core clock with 24 SRAM macros.

![Routed smu_engine](runs/smu_engine_route.png)

The documents are in `doc/`: the specification (`spec.rst`), the port and
register behaviour (`interface.rst`), the floorplan and power plan
(`floorplan.rst`), integration notes (`integration.rst`) and the design
review (`design_review.rst`). Run records are in `runs/`.

## Status

The design is **not signed off**. Both levels have been routed to GDS and have
had a whole sign-off run in both modes at SS, TT and FF, recorded in
`runs/signoff.csv`. Both are OPEN: every miss stands in `signoff/pending` with
its figure. The RTL is frozen
at commit `b7d6398`, and every figure below comes from that RTL with the flow
scripts of commit `5b853fb` (engine run E9, top run T8, see `runs/`).

| target | specification | measured | run |
| --- | --- | --- | --- |
| engine setup slack, SS, func | 0 or better | -28.1 ps (10 endpoints, TNS -0.087 ns) | E9, sign-off |
| engine hold slack, worst corner | 0 or better | +2.6 ps (FF) | E9, sign-off |
| engine DRC, LVS, routing | clean | clean (0 deck violations, 0 router violations); ASAP7 has no antenna rules | E9, sign-off |
| engine IR drop | 1.0% | VDD 2.65%, VSS 1.81% (at the register file) | E9, sign-off |
| engine clock-pin slew at TT | at most 60 ps | 66.2 ps on 2 of 6,015 pins | E9, sign-off |
| engine standard-cell density after routing | 56% | 56.0% (8,736 um2) | E9, `make check-layout` |
| engine power, sustained workload | | 73.6 mW (48.5 mW of it SRAM) | E9, sign-off |
| top setup slack, SS, func | 0 or better | -163.3 ps (217 endpoints, scan inputs) | T8, sign-off |
| top hold slack | 0 or better | -63.2 ps (SS), -35.2 ps (FF) | T8, sign-off |
| top DRC | clean | clean | T8, sign-off |
| top LVS | clean | 3 shorts into the engines (layout on the engine's clock-tree abstract) | T8, sign-off |
| top IR drop | 2.0% | VDD 2.93% (inside an engine) | T8, sign-off |
| top port-register skew | at most 45.5 ps | 63.6 ps (writeback registers) | T8, sign-off |
| requantizer scale stage slack at SS | at least 500 ps | 542.1 ps routed; 104.0 ps left with the B increment (global-route parasitics) | E9, `eco/smu_engine_b.tcl` |
| row period, 4,096-element rows | at most 1,040 cycles | 1,025 cycles | testbench `workload` |
| row period, 256-element rows | stated, 80 cycles in the plan | 70 cycles | testbench `short` |
| SLVT share | at most 35% of cells | engine 20.8%, top 15.5% | E9, T8, `make check-layout` |
| spares | 1.5% of cell area, every flop within 25 um | engine 2.03%, 20.7 um; top 1.72%, 21.2 um | E9, T8, `make check-layout` |
| engine cells | 24,000 planned; the size check allows 1.5 times the locked 48,000 | 56,734 synthesized, size passes | E9, sign-off |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| coverage | 90% of lines and branches | engine 99.7% and 99.6%, top 99.8% and 99.7% | `signoff --only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | engine 30 of 30 and 19 of 20 | E9, sign-off |
| testbench runs | every run passes | all eleven on the RTL, the synthesized and the final netlist | E9, sign-off |

### RTL freeze

The RTL is frozen at commit `b7d6398`. The routed engine's standard cells
cover 8,736 um2, 56.0% of its core less the macros, which is the density the
floorplan asks for, so the engine outline stays at 178.2 by 108.0 um. Later
RTL changes need a reason from a report, a review or a failing test.

### Closed

- Specification, interface and register map, written before the RTL, with
  the review table of the plan's ten faults, three further cases and seven
  faults found in the review of the specification's own changes.
- Bit-exact reference model with 39 unit tests.
- Full-size RTL of both levels with every unit of the plan and all 24 macros.
- Self-checking testbench written from the specification: eleven runs,
  including each review finding, each reset alone in mid-traffic and the
  sustained workload. Mutants and coverage pass, and CI runs both.
- Both levels placed, clock-tree built, routed with no router violation and
  written to GDS. The engine passes DRC, LVS, routing, placement, grid,
  macros, crossings, structure, electrical, parasitics, corners, power and the
  testbench on its final netlist. The top passes DRC, routing, placement,
  grid, crossings, structure, equiv, rtl, parasitics, corners, power and the
  testbench on its final netlist.
- The project's own checks, each with a self-test on a damaged input:
  `make scan-sim` (every chain shifts; all 24 chains pass on both final
  netlists),
  `make check-layout` (spares, SLVT share, utilization; both levels pass),
  `make clock-report`, `make flat-timing`, the floorplan check and the
  four-state reset check (`scripts/reset_xcheck.sh`).

### Open

- Engine setup (-28.1 ps at SS), clock-pin slew at TT and IR drop at the
  register file. A timing ECO by threshold-voltage swaps met setup in its own
  timing but changed wires and was dropped (`runs/records/engine_route.rst`).
- The `rtl` check finds 969 engine registers in the pass-2 lanes unmatched or
  different from the RTL. The testbench passes on both netlists and the final
  netlist equals the synthesized one; the cause is not found yet.
- `equiv` leaves 20 of the engine's 36 spare scan flops undecided. The spare
  script gives each spare flop the clock of its nearest flop, often a gated
  leaf, and the flops have no counterpart in the synthesized netlist.
- The top (T8) was laid out on the engine's clock-tree abstract, which gave
  three shorts into the engines and hold misses against the routed engine. A
  second pass on the final engine's views is the next run. The top's clock
  tree is about 1 ns deep, because it starts the register tree after the
  engines' 450 ps of insertion, and its writeback branch misses the port skew
  (`runs/records/top_clock_tree.rst`). The scan inputs run 400 um from the
  north edge to the engines and miss their functional-mode budget.
- The B-stepping ECO scripts (`eco/`) are written and tried. On the routed
  engine the patched scale stage keeps +104.0 ps of setup at SS with
  global-route parasitics, the patched RTL passes every testbench run, and
  the proofs hold for the changed registers (on the placed database). The
  ECO's detailed routing did not finish, so no B GDS or XOR exists yet, and
  the router may move vias of untouched nets, which the M1 XOR would catch
  (`runs/records/b_step_eco.rst`).
- Flat timing across the levels (`make flat-timing`) misses setup by 173.9 ps
  at SS and hold by 127.5 ps (SS) and 68.8 ps (FF), all on paths across the
  engine boundary; inside the engines it agrees with the engine's own run.
- One mutant in control logic survives at the engine, listed in
  `runs/records/mutants.rst`.
- Weaknesses found and not yet mended: the top has no spare cells near the
  engines' east pins (an OR gate of the B stepping's NaN flag stands 52 um from
  its anchor); under the B scale rule no legal input saturates, so the
  `saturate` run no longer exercises `SAT_BLOCKS` in the B stepping; the ID
  register keeps revision 0x01 in the B stepping; the reading of the sticky
  NaN flag (each engine pulses `spare_out`, the top holds a sticky bit that a
  write of 1 clears) is our own.

## Building and testing

Excerpts of the last reports are in `runs/`: `smu_top_signoff.txt`,
`smu_engine_signoff.txt`, `clock_report.txt` and `project_checks.txt`.

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
four-state reset check, the function checks of sign-off (lock, design
description, testbench, mutants and coverage), the engine through placement
with its constraint checks, the floorplan check and its self-test on a damaged
copy, and early sign-off of both levels. It prints a closing line
`N passed, N failed`. In a fresh clone with an empty HOME it passed (10
passed, 0 failed) in about 20 minutes at commit `7e504ae`.

Other targets: `make engine-place`, `make engine-cts`, `make engine-route`,
`make engine`, `make top-place` and `make top` run the flow stage by stage with
databases saved under `build/flow/`. Each stage keeps a stamp with a hash of
its inputs, so a fresh checkout reruns only what changed, and `FLOW_smu_engine`
and `FLOW_smu_top` can put the levels in folders of their own. `make signoff`
rebuilds both levels from a clean checkout to GDS, writes the engine's views,
runs the sign-off command on both levels and then the project's scripts and the
B-stepping ECOs; each step runs even when an earlier one failed. It has not yet
run in one piece. Its parts took about 2.5 hours for the engine from its
placement (clock tree 13 minutes, global routing with repair 45, detailed
routing 69, sign-off 21, on 8 threads) and about 2 hours for the top to GDS
(80 minutes of it detailed routing on 4 threads) plus 50 minutes of sign-off. `make handoff` writes GDS,
LEF, Liberty per corner, netlist, SPEF and SDC of both levels; it has not been
run.

Required tools: the sign-off command `signoff`, which judges every check and
is the project's only sign-off, OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout,
Python 3.11 and GNU make. `build/` may be a link to a cache folder; it is not
committed.
