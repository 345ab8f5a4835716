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
