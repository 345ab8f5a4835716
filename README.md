# Quelea-SMU

Quelea-SMU is the softmax and normalization unit of a data-center inference
accelerator. It takes rows of MXFP8 matrix-engine output (E4M3 elements with
one E8M0 scale per 32), normalizes each row by softmax, LayerNorm or RMSNorm
and returns MXFP8. Four hardened row engines (`smu_engine`) run in lockstep,
one row each, under the top level `smu_top`, which feeds them, holds BF16
gamma and beta for 4,096 columns and computes the shared reciprocals. The
design is built in ASAP7 for a 1.1 GHz core clock with 24 SRAM macros.

![Placed smu_engine](runs/smu_engine_place.png)

The documents are in `doc/`: the specification (`spec.rst`), the port and
register behaviour (`interface.rst`), the floorplan and power plan
(`floorplan.rst`), integration notes (`integration.rst`) and the design
review (`design_review.rst`). Run records are in `runs/`.

## Status

The design is **not signed off**. Both levels are synthesized, placed on their
floorplans and checked against their constraints; the engine also has its
clock tree. Nothing is routed yet, so no GDS, sign-off run or hand-off view
exists. The figures below come from the RTL of commit `b7d6398`; run E8 adds the
placement-stage setup repair of commit `dc869db`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| engine setup slack after detailed placement (SS, OCV, uncertainty) | no worse than -45 ps | -2.5 ps (TNS -7 ps, 6 endpoints) | E8 (`runs/smu_engine_place.txt`) |
| engine setup slack after the clock tree | | -4.8 ps, hold +14.7 ps | E7 (`runs/smu_engine_cts.txt`) |
| top setup slack after detailed placement | no worse than -45 ps | -41.2 ps (TNS -0.08 ns, 18 endpoints) | T7 (`runs/smu_top_place.txt`) |
| requantizer scale stage slack at SS | at least 500 ps | 570 ps | E7, `make scale-stage-report` |
| row period, 4,096-element rows | at most 1,040 cycles | 1,025 cycles | testbench `workload` |
| row period, 256-element rows | stated, 80 cycles in the plan | 70 cycles | testbench `short` |
| engine standard-cell density (spares and taps in) | 56% | 50.3% placed (E8), 54.7% after the tree (E7) | floorplan check |
| SLVT share | at most 35% of cells | engine 20.6% (E8), top 19.9% (T7) | |
| engine cells | 24,000 planned, 48,000 locked | 59,586 synthesized | first synthesis |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| routing layers | engine M1 to M6, top M1 to M7 | as set; not routed | floorplan check |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | `signoff --only mutants` |
| testbench runs | every run passes | 11 of 11 on RTL and on Yosys's reading of the top | `signoff --only bench` |
| IR drop | 3% in all, 1.0% engine and 2.0% top | not run | |
| spares | 1.5% of cell area, every flop within 25 um | 2.18% of the engine's cell area; distance not checked | E7 placement log |
| setup and hold at SS and FF in both modes, DRC, LVS | clean | not run | |

### Closed

- Specification, interface and register map, written before the RTL, with
  the review table of the plan's ten faults, three further cases and seven
  faults found in the review of the specification's own changes.
- Bit-exact reference model with 39 unit tests.
- Full-size RTL of both levels with every unit of the plan and all 24 macros.
- Self-checking testbench written from the specification: eleven runs,
  including each review finding, each reset alone in mid-traffic and the
  sustained workload. Mutant check passes.
- Constraints by mode and interface, early sign-off of both levels passing.
- A four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`): no
  handshake output is unknown after reset.
- Floorplans, power grids, scan (four chains per engine, 6,015 flops) and spare
  groups with the requantizer cluster, placed at both levels within 5% of the
  period at SS (engine -2.5 ps, top -41.2 ps).

### Open

- Hold at the top is still unrepaired (its clocks are ideal at placement),
  and the scan outputs miss their functional-mode budget by up to 41 ps.
- Routing, GDS, full sign-off of both levels, flat timing, the B-stepping ECO
  scripts, IR drop, coverage in CI and RTL freeze are the next work. The
  pending items stand in `signoff/pending`.
- Four mutants over all modules and two in control logic survive; they are
  listed in `runs/records/mutants.rst`.
- The engine is about 2.5 times the planned cell count, so its outline is
  178.2 by 108.0 um rather than the plan's 135 by 82 um.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
four-state reset check, the
function checks of sign-off (lock, design description, testbench and mutants),
the engine through placement with its constraint checks, the floorplan check
and its self-test on a damaged copy, and early sign-off of both levels. It
prints a closing line `N passed, N failed`.

Other targets: `make engine-place`, `make engine-cts`, `make top-place` run the
flow stage by stage with databases saved under `build/flow/`. Each stage keeps
a stamp with a hash of its inputs, so a fresh checkout reruns only what
changed. `make engine`, `make top` and `make handoff` (GDS, LEF, Liberty per
corner, netlist, SPEF, SDC) are written but have not been run.

Required tools: the sign-off command `signoff`, which judges every check and
is the project's only sign-off, OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout,
Python 3.11 and GNU make. `build/` may be a link to a cache folder; it is not
committed.
