1.2 GHz engine: the trial at placement, the scale stage and a clock leaf
=========================================================================

The 1.2 GHz grade builds E18's RTL, outline, floorplan and settings at an
833 ps clock (``make engine GRADE=1200``, 8 threads). We placed it first and
read the worst paths before changing anything, then took it through the flow
with two grade-only settings, and signed it off. That run (GE1) failed one
check, the clock slew at TT, and the land stage got a step for it (GE2).

Trial at placement
------------------

With the period alone changed, the worst paths at placement (ideal clocks,
SS, the SDC's derates and uncertainty) were E18's, 76 ps closer::

    E18   39.0  18  u_requant/emit_slot_q[0] -> u_requant/out_data[9]
    833    1.8  22  u_requant/emit_slot_q[1] -> u_requant/out_data[9]
    833   14.3  21  u_requant/emit_slot_q[1] -> u_requant/out_data[15]
    833   39.2  14  g_lane[0].u_lane/multiplier_mant[14] -> product_sum[28]

The emit select leads, as in E18, with three buffers on the select's fanout
ahead of its mux tree. Placement sees no timing repair, so nothing was
changed for the emit select: the repairs after the tree swap threshold
flavors before they size up, and their 20 ps margin covers it. The cell area
at placement was 4,673.7 um2 against E18's 4,662.6 um2 (49.0% density
against 48.9%).

The one path that needed a setting was the requantizer's scale stage. E18
keeps 567.1 ps there at 909 ps (``make scale-stage-report`` on its routed
database and SPEF), so the same layout would keep 491 ps at 833 ps, under
the 500 ps that the base keeps for the B rule. The B rule's increment cost
488.2 ps on B-E18 (567.1 ps against 78.9 ps), so a base with 540 ps would
leave the B stepping about 50 ps. ``flow/smu_engine/grade_1200.mk`` sets
``SMU_SCALE_STAGE_KEEP = 540``, and ``flow/common/scale_stage_keep.tcl`` then
adds a flow-only ``set_max_delay`` of 833 - 540 = 293 ps to the scale
register's inputs after the tree, so that the repairs treat the stage as
critical. It opened the tree's repair as the worst endpoint::

    repair_timing ... 0* ... WNS -42.478 ... u_p2_datapath/u_requant/block_scale_q\[0\]$
                  final ... WNS  20.662 ... u_p2_datapath/g_lane\[0\].u_lane/order_gap\

Sign-off times the stage by the clock, since the committed SDC has no such
exception; the report times it the same way.

The first pass (GE1)
--------------------

The tree's repair ended at +20.7 ps and the global route's at +20.0 ps
(+10.9 ps in its report, E18 +25.4 ps), the final report read +24.1 ps
(E18 +24.2 ps), and the router left no violation. Sign-off then gave
SIGNOFF FAIL with 27 checks passed and one failed::

    FAIL  clocks       8 of 10 items passed, 358 s
            fail slew/func/TT: 63.243 ps (at most 60), u_p2_datapath/g_lane[1].u_lane/gamma_mant_q[13]$_DFF_P_/CLK; 7 of 4475 pins over

Every other figure met its limit (``runs/smu_engine_1200_ge1_signoff.txt``).
The timing-driven placement had moved the lane-1 registers, and the tree
builder gave the stage-8 gate's leaf a BUFx8 (``clkbuf_3_7_0_...clk_stage[8]``)
at one corner of its 19 registers, 40 by 24 um across. In E18 the same
registers hang on a BUFx12 near their middle. The flow's repairs load SS and
FF only, so nothing before sign-off read the TT slew. A session with the TT
Liberty and the flow's SPEF read exactly sign-off's 63.243 ps, and trying
drivers on that leaf showed that the wire sets most of it:

.. list-table:: Worst register clock pin at TT on GE1's leaf (ps)
   :header-rows: 1

   * - driver
     - slew
   * - BUFx8 LVT (as built)
     - 63.3
   * - BUFx8 SLVT
     - 61.3
   * - BUFx10 LVT
     - 60.2
   * - BUFx12 LVT
     - 58.9
   * - BUFx12 SLVT
     - 57.7
   * - BUFx16f LVT
     - 56.3

Fix
---

The land stage now starts with ``flow/common/leaf_slew.tcl``. In a session
with the TT corner it reads every register clock pin, and the driver of
each leaf over 57 ps becomes a BUFx12 in SLVT, the only cell that may move in
legalisation. The leaf's two nets are routed again with every other net
held, as in the top's fix stage, and the stage's corner passes follow. On
GE1's database the first route left two corner spacings on M3 and the third
pass none. A database with no leaf over 57 ps is left as it is, so the step
changes nothing on E18 (45.6 ps at TT) or T17 (52.6 ps).

The first land run after the step failed its check with 50 corner spacings
left: the step's pass loop set the shell variable that the land stage's own
loop reads, so the stage's passes looked at the leaf step's empty list and
did not run. The leaf step's loop now has a variable of its own.

With the step, the land stage of GE2 (8 threads, as the flow runs) changed
the one leaf, its corner passes left none, and the landings passed as on
GE1. Sign-off of GE2 gave SIGNOFF PASS with 28 checks passed
(``runs/smu_engine_1200_ge2_signoff.txt``)::

    clocks slew/func/TT 58.51 ps (at most 60), u_p2_datapath/g_lane[1].u_lane/gamma_mant_q[10]$_DFF_P_/CLK; 0 of 4475 pins over
    SIGNOFF PASS smu_engine_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The engine at 909 and 833 ps
   :header-rows: 1

   * - figure
     - E18 (909 ps)
     - GE1 (833 ps)
     - GE2 (833 ps)
   * - sign-off
     - PASS
     - FAIL (clocks)
     - PASS
   * - setup at SS
     - +27.0 ps
     - +24.2 ps (``emit_slot_q[1]`` to ``out_data[3]``)
     - +24.2 ps
   * - hold
     - +8.0 ps (FF)
     - +2.1 ps (FF, ``beat_data[14]`` to ``gamma_beta[0]``'s scan input)
     - +2.1 ps
   * - clock slew at TT
     - 45.6 ps
     - 63.2 ps
     - 58.5 ps
   * - port-register skew at SS
     - 17.8 ps
     - 27.0 ps (at most 41.65 ps)
     - 27.0 ps
   * - IR drop, VDD and VSS
     - 0.76%, 0.75%
     - 0.88%, 0.85%
     - 0.88%, 0.85%
   * - power at TT, workload
     - 64.9 mW
     - 71.1 mW (53.1 mW of it SRAM)
     - 71.1 mW
   * - standard-cell density after routing
     - 55.8%
     - 56.1% (5,348.3 um2)
     - 56.1%
   * - SLVT share
     - 15.2%
     - 15.7%
     - 15.7%
   * - scale stage at SS
     - +567.1 ps
     - +576.6 ps
     - +576.6 ps
   * - landings
     - 3,094 of 3,111 pins, 17 open
     - 2,966 of 2,974 pins, 8 open
     - 2,966 of 2,974 pins, 8 open

The engine's clock insertion, as its slow view gives it to the top, grew
from 304.7 ps (E18) to 346.2 ps (GE1), and its mean register arrival from
386.7 to 407.5 ps at SS. The top balances its own registers to the engines'
(``flow/common/early_branch.tcl``), so the top's tree is deeper too
(``grade_1200_top.rst``).

Hold inside the engine is +2.1 ps at FF. Flat timing read hold inside a
block 4 to 6 ps worse than the block alone on this kit, so that margin may
not hold in flat timing; it was not run on this engine.

The scale stage's figure for the B stepping is an estimate, not a run: the
base's +576.6 ps less B-E18's 488.2 ps for the increment leaves about
+88 ps at 833 ps. It assumes that the B rule's spares and wires cost what
they cost on B-E18; the grade's B stepping was not built.
