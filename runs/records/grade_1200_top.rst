1.2 GHz top: the trial at placement and the first pass (GT1)
=============================================================

The grade's top is T17's RTL, floorplan and settings at 833 ps, with one
grade-only setting: the leaf balance's setup guard
(``flow/smu_top/grade_1200.mk``, ``SMU_LEAF_SETUP_GUARD = 1``), which pads a
clock leaf only as far as the worst slack its registers launch stays at or
above both the worst they capture after the move and 50 ps, the gate
balance's rule. T17's worst path carried the 54.4 ps pad
``clk_leaf_pad_142`` that the unguarded balance gave the drain's count leaf.

Trial at placement
------------------

A trial top (``make top-place GRADE=1200 ABSTRACT_SOURCE=4_cts``, 4
threads, in a folder of its own) was placed against views of the grade
engine's clock-tree database while the engine routed. With ideal clocks at
SS, by group::

    -1.4  17  u_shared/mul_b[12] -> u_shared/sum_row[29]             shared unit
     1.1  14  u_gb_store/read_macro[0] -> u_gb_store/capture[52]     gamma/beta read
     6.5  16  u_wb/stall_q -> u_drain/entry[1][175]                  stall, east to west
     8.9   6  wb_ready -> u_wb/wb_data[175]                          writeback port
    24.3  15  u_drain/count[0] -> u_drain/entry[1][140]              drain port
   201.5  10  u_regs/u_port/access_index[0] -> u_regs/epsilon[1]     register block

T17's placement read +31.8 ps, so every group lost about the 76 ps of the
period, and all stood within the 42 ps aim. Nothing was changed before the
full pass.

The first pass (GT1)
--------------------

GT1 was built on GE1's views (the Liberty of GE2, built later, differs from
it by under 0.1 ps an arc). After the tree the repair ended at +1.5 ps
(T17 +21.6 ps). The global route then read -69.2 ps of setup and -109.0 ps
of hold (T17 +21.5 ps and +14.6 ps), and the fix stage started at
-101.0 ps of setup and -48.2 ps of hold. The cause is in the clock tree,
which came out much later than T17's:

.. list-table:: Mean clock arrival of the top's registers at SS (ps)
   :header-rows: 1

   * - figure
     - T17
     - GT1
   * - engine insertion, from its slow view
     - 304.7
     - 346.2
   * - top registers after the tree, placement parasitics
     - 402.5
     - 494.0
   * - top registers on the first global route
     - 562.2
     - 710.9

The top's registers are brought to the engines' insertion by the early
branch (``flow/common/early_branch.tcl``), so the 41.5 ps that the grade
engine's own tree added carries into the whole top tree, and the global
route's parasitics stretch it by 217 ps against T17's 160 ps. The worst
setup path at the global route is a drain input behind twelve hold buffers::

    410.00 1010.54 v input external delay    (reference register at 600.5)
                   drn_data[32] -> 12 x BUFx2 (hold) -> input114 -> u_drain/taken_data[32]/D
                            1497.98   data arrival time
    capture clock at u_drain/taken_data[32]/CLK 1475.36 (642.4 after the edge)
                              -69.22   slack (VIOLATED)

The hold buffers follow from the tree: with the input's minimum delay at
the registers' mean arrival, a drain register clocked later than that mean
at FF needs the difference in delay on its input, and the deeper tree made
that difference larger. The worst hold path at the global route ends at the
writeback merge registers, whose gated leaf ``clknet_2_0__leaf_u_wb/gclk``
read 251.8 ps of slew at FF before a repair buffer.

What this pass leaves open, and what we would try next, in order:

- The engine's insertion. GE1's tree is 41.5 ps deeper than E18's; a grade
  setting that keeps the engine's tree at E18's depth (its leaves, the
  repair's buffers on the clock) would take that out of the whole top.
- The drain's input hold. The drain registers could hang on an early leaf
  of their own, as the writeback registers do on the east branches, so
  that the input needs no hold chain.
- The writeback gate's branch across the east strip, which the tree builder
  left with one long net.

None of these was tried in this session.

GT1 at sign-off
---------------

The fix stage's first balance round left setup at -226.4 ps (its leaf
balance padded 85 of 344 leaves and held 17 for setup), its last session
started 664 nets to route and its passes still left 10 router violations
after the second, so GT1 was stopped in the fix stage's third pass. Its
final stage's database, before the fix and land stages, was timed by
sign-off (``--only slack,clocks``, ``runs/smu_top_1200_gt1_timing.txt``)::

    fail setup/func/SS: -0.20266 ns (at least 0), drn_data[32] to u_drain/taken_data[32]$_DFF_P_/D; 770 of 8382 endpoints miss
    fail hold/func/FF: -0.048221 ns (at least 0), u_engine1/out_tag[2] to u_wb/first_mark[1]$_DFFE_PP_/D; 58 of 8382 endpoints miss
    fail port_skew/func/SS/clk: 0.097544 ns (at most 0.04165), u_gb_store/capture[15]$_DFFE_PP_/CLK at 0.5545, mean 0.652
    fail slew/func/TT: 167.07 ps (at most 60), u_wb/first_sat[3]$_DFFE_PP_/CLK; 1 of 3627 pins over

.. list-table:: The top at 909 and 833 ps
   :header-rows: 1

   * - figure
     - T17 (909 ps, signed off)
     - GT1 (833 ps, final stage)
   * - setup at SS
     - +2.5 ps
     - -202.7 ps, 770 endpoints
   * - hold
     - +10.4 ps (FF)
     - -48.2 ps (FF), 58 endpoints
   * - clock slew at TT
     - 52.6 ps
     - 167.1 ps
   * - port-register skew at SS
     - 17.9 ps
     - 97.5 ps (at most 41.65 ps)
   * - standard cells
     - 36,302 cells, 4,104.9 um2
     - 47,288 cells, 5,026.0 um2
   * - SLVT share
     - 16.8%
     - 14.7%

The layout check passes on GT1's final database (spares 1.73% of cell area,
every flop within 20.8 um of a group, the flag hook 1.9 to 2.0 um from each
engine's ``spare_out``). ``make flag-hook-report`` on the same database
estimates the B stepping's flag path at 833 ps with part A (``spare_out`` to
the hook) at +611.6 ps and part B (the hook to ``u_regs/read_data[1]``) at
+6.5 ps, short of the 50 ps aim: the hooks' leaves arrive at 689 to 699 ps
and the read register's at 609 ps. These estimates rest on a top that is not
closed. The DRC, LVS, IR drop, power, scan-shift and flat-timing checks were
not run on the grade's top.

The second and third passes (GT2, GT3)
--------------------------------------

This machine's build folder started empty, so the grade engine was built
again first (``make engine GRADE=1200``, 8 threads, at ``2746053``). Its
run, GE3, reproduced GE2: the same leaf over 57 ps at TT before the land
stage (63.3 ps), the final report's +24.12 ps, and a sign-off run with
SIGNOFF PASS whose figures equal GE2's (setup +24.2 ps, hold +2.1 ps, 71.1 mW,
29 checks passed, ``record`` among them since the figures match the recorded
ones).

Trials on the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Three trials took the grade top through the tree and the first global route
in folders of their own, on the same placement, and a probe
(``report_worst_slack``, the registers' clock arrival by unit and by leaf at
SS on the route's parasitics) read each:

.. list-table:: Trials at global routing (SS unless noted)
   :header-rows: 1

   * - trial
     - what changed
     - what it showed
   * - on views of the engine's clock-tree database
     - nothing
     - setup -0.3 ps and hold met after the route's repair, with 532 hold
       buffers. The clock-tree database's LEF has no obstruction on M3 and M4,
       so the top's wires crossed the engines there: the trial is not a
       guide to the final views.
   * - vA, on GE3's final views
     - nothing
     - the top's registers 586.7 ps after the tree and 697.8 ps on the route;
       the engines' registers 95 to 134 ps ahead of them; the repair began at
       setup -118.9 ps into ``u_engine*/scan_in`` and hold -164.6 ps from the
       engines' outputs into ``u_wb/merged``
   * - vB
     - the engines' branches balanced again on the route
       (``flow/smu_top/grade_1200/branch_balance.tcl``)
     - engines within 10 ps of the top's 713.2 ps; worst slack before the
       repair -69.4 ps setup, -89.5 ps hold. The top's registers spread from
       607.8 to 799.8 ps: the leaves under ``clkbuf_2_1_0_clk_regs`` and the
       writeback gate's leaves stood 50 to 86 ps late, the store's and the
       shared unit's earliest leaves 105 ps early and held by the leaf
       balance's setup guard.

Lifting every early leaf to the arrival of 90% of the registers instead of
the mean (the leaf balance called again with that target, in a probe only;
the script was not kept, since it repeated the balance's register loop)
moved the worst slack before the repair to -60.4 ps and -79.3 ps and held
35 leaves for setup; it is not in the flow.

The late leaves hang below long hops of the tree. Its upper levels stand in
the 4.32 um channels between the engines, and a hop from one channel to the
next read up to 128.7 ps at SS with 387 ps of slew at the far buffer
(``clkbuf_1_0_1_clk_regs`` to ``clkbuf_2_1_0_clk_regs`` and
``clkbuf_2_0_0_clk_regs``, a BUFx8 driving two such wires), and the
writeback gate's branch 40 to 91 ps a hop. 32 hops took over 40 ps.

GT2 and GT3
~~~~~~~~~~~

GT2 is ``make top GRADE=1200`` at ``7580da3`` (the branch balance added).
GT3 is GT2 with the long hops split before the balances
(``flow/smu_top/grade_1200/clock_hops.tcl``, at ``02cebd5``: each load of a
clock net whose wire takes over 40 ps gets a BUFx16f of its own beside the
driver), run from GT2's clock-tree stage in a folder of its own.

.. list-table:: GT2 and GT3 at global routing (the flow's own route and repair, SS)
   :header-rows: 1

   * - figure
     - GT1
     - GT2
     - GT3
   * - setup before the route's repair
     - not kept
     - -68.0 ps, 563 endpoints
     - -113.5 ps, 875 endpoints
   * - setup after it
     - -69.2 ps
     - -5.7 ps (report -22.1 ps)
     - -86.0 ps (report -111.6 ps)
   * - hold
     - -109.0 ps
     - -60.1 ps after 201 buffers
     - met after 4 buffers

GT3 was stopped after its global route. Its probe ahead of the flow's route
had read -51.0 ps and -53.5 ps, but the flow's own global route, which
routes every net again after the balances, laid the split hops' long wires
otherwise: the leaves under ``clkbuf_5_11_0_clk_regs`` came out 94 to 115 ps
after the top's mean of 672.8 ps, and ``u_engine3``'s pin 34 to 55 ps ahead of
the other engines'. A balance made on a route that the flow then replaces
does not hold where the tree's wires are long; the split and the balances
would have to follow the flow's last global route, or the clock nets be
routed first and kept. That was not tried.

GT2 went through its final, fix and land stages. Its final report read
setup -64.8 ps and hold -19.0 ps (GT1 -101.0 ps and -48.2 ps). Sign-off of
its final stage's database (``--only slack,clocks``,
``runs/smu_top_1200_gt2_final_timing.txt``)::

    fail setup/func/SS: -0.051571 ns, u_p2_ctrl/shared_start to u_shared/ctx_wide[0][36]; 268 of 8382 endpoints miss
    fail hold/func/FF: -0.018958 ns, spare_g22_flop/QN to u_wb/merged[175]/SI; 7 of 8382 endpoints miss
    fail port_skew/func/SS/clk: 0.056138 ns (at most 0.04165), u_drain/taken_data[128]; 5 of 364 port registers over
    fail slew/func/TT: 195.82 ps (at most 60), u_wb/first_sat[3]/CLK; 1 of 3627 pins over

The clock slew miss is the writeback gate's two-register leaf
``clknet_leaf_29_u_wb/gclk``, whose driver stands far from both registers
(285.6 ps of slew at SS on the first global route). Its fix stage balanced
two rounds (76 and 20 nets), then swapped 1,338 cells on 334 input-port
paths and 73 on failing paths to SLVT, took 19 hold buffers off drain
inputs, gave 36 pins a slew buffer and 116 hold endpoints 125 delay buffers;
its corner passes went from 2 router violations to 10 and 18 and were
dropped back, and line ends at two corners left none.

GT2's whole sign-off run (``make signoff-run LEVEL_CONFIG=smu_top_1200
GRADE=1200``, ``runs/smu_top_1200_gt2_signoff.txt``) gives SIGNOFF FAIL with
26 checks passed. ``record`` fails because GT2's figures are not the
recorded ones (none are recorded for the grade's top), and three checks
miss::

    fail setup/func/SS: -0.021258 ns, u_p2_ctrl/shared_start to u_shared/ctx_wide[0][36]; 16 of 8382 endpoints miss
    fail port_skew/func/SS/clk: 0.059909 ns (at most 0.04165), u_drain/taken_data[128]; 3 of 364 port registers over
    fail slew/func/TT: 190.02 ps (at most 60), u_wb/first_sat[3]/CLK; 1 of 3627 pins over
    fail slew/func/SS: 2 pins over; worst clkbuf_2_1_0_clk_regs/A 0.358 ns (at most 0.32), clkbuf_2_0_0_clk_regs/A 0.3391 ns

Hold (+8.0 ps), DRC, LVS, routing, IR drop (1.58% and 1.18% at the top,
2.46% and 2.03% in all by ``scripts/ir_total.py``), power (348.1 mW at TT on
the workload, T17 314.6 mW), equivalence, the testbench and gate-level runs
pass. The land stage landed 2,310 of 2,317 pins (653 stubs, 7 spare outputs
open). Its clock-leaf step gave the writeback leaf's driver SLVT, which took
the leaf from 195.8 to 194.7 ps: the leaf's two registers stand 100 um apart
in two channels, so its wire, not its driver, sets the slew.

The project's checks on GT2 (``runs/smu_top_1200_gt2_checks.txt``): flat
timing misses setup at SS in ``func`` by 27.8 ps on 68 endpoints and meets
hold everywhere (+3.9 ps inside the engines at FF, where the engine alone
has +2.1 ps); ``shift`` passes at SS and FF. ``make flag-hook-report``
estimates part A of the flag path at +492.1 ps and part B at -12.8 ps
(GT1 +6.5 ps), since the hooks' leaves come at 683 to 698 ps and the read
register's at 589 ps.

.. list-table:: The grade's top at 833 ps
   :header-rows: 1

   * - figure
     - GT1 (final stage)
     - GT2 (landed, whole sign-off)
   * - setup at SS
     - -202.7 ps, 770 endpoints
     - -21.3 ps, 16 endpoints
   * - hold
     - -48.2 ps (FF)
     - +8.0 ps
   * - clock slew at TT
     - 167.1 ps
     - 190.0 ps (one leaf)
   * - port-register skew at SS
     - 97.5 ps
     - 59.9 ps (3 registers)
   * - slew at SS
     - not run
     - 358 ps and 339 ps at two clock buffers (at most 320 ps)
   * - flat timing, SS func setup
     - not run
     - -27.8 ps

What is left, and what we would try next
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three passes have missed the grade's top; GT2's figures are its best. Every
miss traces to the top's clock tree on the engines' floorplan, and the next
attempt should change the tree, not the repairs after it:

- Build the top's tree for the west strip alone and reach the east strip,
  the south strip and the channels by spines, as the east strip already is,
  so that no level of the tree hops from channel to channel.
- Or route the clock nets first and keep them (global and detailed), and
  make the balances (gates, leaves, engines' branches, split hops) on that
  route; GT3 showed that a balance on a route which the flow then replaces
  does not hold.
- Give each register of the writeback gate's far leaf a leaf of its own.
- ``flow/common/hold_mend.tcl`` estimates parasitics from placement between
  its rounds, also when it runs after the global route; its later rounds
  there read placement delays (GT2: 22 endpoints in round 0, 766 in round
  1). It is shared with the released top and was not changed.

``make scan-sim GRADE=1200`` shifts every chain of GE3 (4 of 4, 4,475 scan
flops) and GT2 (20 of 20, 21,523 scan flops). ``make check-layout
GRADE=1200`` passes on both (the top: SLVT 18.3% of 43,979 cells, spares
1.82% with every flop within 20.8 um of a group, the four flag hooks 1.9 to
2.0 um from ``spare_out``). Not run on the grade's top: the floorplan and
landings checks, ``make clock-report`` and ``make handoff GRADE=1200``.

The grade's scripts as committed after these runs are GT2's
(``flow/smu_top/grade_1200/`` holds the branch balance and its hook); GT3's
hop split stands in the history at ``02cebd5``. The Makefile's stage hashes
are evaluated when a stage starts, and GT3's files were added while GT2 ran,
so GT2's stamps after its route stage were written with hashes that named
them; a ``make top GRADE=1200`` on GT2's folder would run its final, fix and
land stages again, though its route stage is up to date.
