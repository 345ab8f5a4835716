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

Release 1.0. The base revision is **signed off at both levels**. `make
signoff` ran in one piece in a clean checkout (`build/` a link to an empty
cache folder) from 22:21 on 21 December to 02:23 UTC on 22 December,
and gave `SIGNOFF PASS smu_engine` and `SIGNOFF PASS smu_top` in whole
sign-off runs at SS, TT and FF in both modes. On its databases the scan
shift simulation (20 of 20 chains), the layout, floorplan and four-state
reset checks and flat timing at SS and FF in both modes pass. The rebuilt
databases are those of runs E14 and T14 exactly (their DEFs are equal byte
for byte), so E14 and T14 name them below.

The B stepping is **not signed off**, and now stands on a `tool:` row
alone. A second `make signoff` ran at commit `896e434` (03:43 to 04:39 UTC
on 22 December) in a clean checkout whose `build/` was a copy of the
release run's build folder, so the base stages were up to date by their
stamps and everything else ran again: the two ECOs, the project's checks and
all four sign-off runs (runs B-E14.2 and B-T14.2), and no step failed (an OPEN verdict exits 0). Its base runs gave the
same verdicts and figures as the release run. The B engine is SIGNOFF OPEN
with 27 checks passed and `frozen` open, and the B top SIGNOFF OPEN with 28
passed and `frozen` and `levels` open. `frozen` counts each V1 via at a new
place as a change on M1 although its pad lies inside the pin (a `tool:` row,
with `make eco-xor` standing in), and the top's `levels` reads the B
engine's verdict. Routing, DRC, LVS and timing pass at both B levels, M1
and every layer below are those of the base (`make eco-xor` finds no
difference), and every net that the ECO left alone is routed as in the base.

The release run started at commit `fb3850b`. Four commits that change only the B
stepping's ECO scripts, the Makefile's B-stepping block, the B pending rows
and one line that makes `signoff-run` create its output folder (`f2bfa0f`,
`c59c000`, `90e8705`, `fabbc29`) were pulled into that checkout during the
run, each before any step whose outcome it could change, so the run is that
of `fabbc29`. Its flat-timing step failed on the script's exit status
although all four sessions passed, and the floorplan check was not among its
steps; both were fixed in `650db67` and run again on its databases. The
base figures below come from that run, and the release is tagged `v1.0`.
The B figures come from the second run at `896e434` (B-E14.2, B-T14.2).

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
| engine cells | planned at the first two-lane synthesis | 33,252 synthesized (34,264 at the first two-lane synthesis) | E14, release |
| channels between engines | at most 10 um | 4.32 um | floorplan |
| coverage | 90% of lines and branches | engine 99.8% and 99.6%; top 99.8% and 99.7% | E14, T14, release |
| mutants caught | 85%, and 70% in control logic | engine 29 of 30 and 20 of 20; top 27 of 30 (2 more proved equivalent) and 19 of 20 | E14, T14, release |
| testbench runs | every run passes | all twelve on the RTL, the synthesized and the final netlist | E14, T14, release |
| B engine sign-off | SIGNOFF PASS | SIGNOFF OPEN (27 checks passed): `frozen` alone, on its `tool:` row (91 V1 vias at new places, pads inside their pins); equiv and rtl against the patched RTL, slack at every corner (setup +27.1 ps, hold +8.0 ps), clocks, electrical, IR, routing, DRC, LVS, B testbench runs, gate-level simulation and mutants pass | B-E14.2, `896e434` |
| B top sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 checks passed): `frozen` on its `tool:` row (55 V1 vias at new places, pads inside their pins) and `levels` on the B engine's verdict; slack at every corner (setup +11.2 ps on the NaN flag's read path `u_engine3/spare_out` to `u_regs/read_data[1]`, hold +6.1 ps), clocks, electrical, IR, routing, DRC, LVS, equiv and rtl against the patched RTL, B testbench runs, gate-level simulation and mutants (27 of 30) pass | B-T14.2, `896e434` |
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
- Mutants: the survivors are listed with their reasons in `tb/README.rst`.
- The runs table renders, and CI renders every document with docutils.
- The project's own checks, each with a self-test on a damaged input:
  `make scan-sim`, `make check-layout`, `make clock-report`,
  `make flat-timing`, `make eco-untouched`, `make eco-xor`, the floorplan
  check, the four-state reset check and `scripts/ir_total.py`.

### Open

- `frozen` on M1 at both B levels stands as a `tool:` row: the check counts
  a V1 via at a new place as a change on M1, so no ECO that wires a spare's
  output (which had no net in the base) can pass it. `make eco-xor`, the GDS
  XOR of every layer up to and including M1, stands in and is empty. It was
  tried again this session with the same `signoff` (1.6d) and fails as
  before (91 vias at the engine, 55 at the top). The B top's `levels` is open
  only because it reads the B engine's verdict.
- Weaknesses: the release run's checkout took four B-stepping commits while
  it ran (see above). `make flat-timing` exited 1 on every pass until
  `650db67`, so earlier notes that it passed rested on its summary lines,
  which did pass. The fix stage swaps threshold flavors, which rewrites the
  cells' wires in this OpenROAD, so their nets are routed again; it leaves
  out cells on nets of more than eight pins. The gate hoist left the
  gamma/beta store's gate 38 ps late at global routing. The global route's
  repairs run at a 20% slew margin, because 40% stopped FastRoute with
  GRT-0228. The new register-port runs slow `clk` below its rating, because
  the interface bounds `reg_ack` in `reg_clk` cycles alone. The engine's E9
  rtl mismatch was not reproduced; the top clock nets route without the
  tree builder's double-spacing rule (GRT-0228 with it); the top's own
  chains 16 to 18 end in the east strip but leave on the west edge; the
  supply connection in `flow/common/post_floorplan.tcl` runs before any
  connection rule exists and does nothing. The access-point scheme gives
  `dbAccessPoint_create` its index through a Tcl command named after the
  number, because the Tcl binding will not take a plain integer there.
  The B engine's `frozen` figures read one cell removed while its placement
  and base layers show no change. The check's own start and final instance
  lists hold the same 80,010 cells at the same places once the escaped
  separator of 373 clock-tree cell names (`\/` in the base, `/` in the B
  database) is read alike; whether that gives the figure was not traced.
  The second run's checkout took its build folder from the release run, so
  its base stages did not run again; the release run is the one that built
  them from nothing. The line-end step draws its patches where no other
  metal lies on the track within 31 nm ahead or closer than the spacing
  beside, and does not look at obstructions inside cells or macros; its four
  patches (two at each level) are on M2, and routing and DRC pass on them.
  `duplicates` lists repeated lines between `flow/smu_top/cts/east_spine.tcl`
  and `flow/common/early_branch.tcl` and `gate_balance.tcl`, one repeat inside
  `east_spine.tcl` and one inside `eco/spare_eco.tcl`; the common files were
  left alone because they feed the signed-off engine's clock tree. It also
  pairs the first eight lines of `eco/b_pass.tcl` with those of
  `eco/corner_route.tcl` (loading the pass's database and lists); the shared
  part was not moved into `eco/spare_eco.tcl`, because that file and
  `corner_route.tcl` are inputs of the signed-off top's fix stage.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on every landing. It runs the model's unit tests, the
document render check and its self-test, the four-state reset check, the
function checks of sign-off (lock, design description, testbench, mutants and
coverage), the engine through placement with its constraint checks, the
floorplan check and its self-test on a damaged copy, and early sign-off of
both levels. It prints a closing line `N passed, N failed`. It passed in a
fresh clone with an empty HOME at commit `02dfc80` (12 passed, 0 failed, in
about ten minutes); only documents changed after it.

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
`make top` ends with the top's fix stage. `SIGNOFF_ARGS=--record`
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
