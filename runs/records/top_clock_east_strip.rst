Top clock tree: branches of their own for the east strip (T13)
==============================================================

T12's writeback port registers spread by 70.3 ps at SS against 45.5
(``top_clock_route_balance.rst``). Reading T12's routed database at SS showed
where the spread came from. The two extremes, with each register's arrival
and the chain of its leaf back to the west strip:

.. code-block:: text

   u_wb/wb_data[107] 568.2  clkbuf_leaf_200 (185,221) <- wire6485 (115,200) <- clkbuf_5_29 (38,214)
   u_wb/wb_data[11]  668.6  clkbuf_leaf_222 (185,104) <- wire6480 (129,198) <- wire6481 (87,198)

Cause
-----

Every writeback register sat on an ungated leaf of the register tree, not
behind the writeback gate, and every leaf in the east strip was fed from the
west strip through the middle channel. Leaves at the strip's south end then
ran another 100 um down the strip.

Fix
---

T13 takes every ungated leaf east of the engines off the tree after it is
built and drives it from one of three repeated branches, one to the east
mouth of each channel between the engines, each leaf on the branch of its
nearest channel (``flow/smu_top/cts/east_spine.tcl``). Each branch is padded
at its head to the other registers' mean, after the tree and again on the
first global route. On that global route the three clock gates came out 67
to 89 ps late, so a late gate now also moves up the tree before the gate
balance. After both, the worst gate was 25 ps off.

.. list-table:: Port registers on clk at SS, timing sessions of our own
   :header-rows: 1

   * - run and parasitics
     - earliest (ps)
     - latest (ps)
     - mean (ps)
   * - T12, routed (OpenRCX SPEF of the flow)
     - 568.2
     - 672.1
     - 602.1
   * - T13, after the tree (placement)
     - 543.4
     - 586.4
     - 553.8
   * - T13, global route
     - 553.5
     - 599.3
     - 573.9

T13's sign-off run passed the port-register skew.

What failed or went unchecked
-----------------------------

T13's sign-off run was stopped before its end, because a hook after detailed
routing had dropped the router's patches (``top_route_timing_hook.rst``). Its
timing figures are those of the hook's own extraction:

* setup -14.6 ps at SS on 8 endpoints (``u_drain/count[0]`` through the
  distributor to ``u_drain/entry``), where the flow's repairs had no setup
  margin;
* hold -27.5 ps at FF on 22 endpoints, ``u_regs/sat_blocks`` in the south
  strip, whose leaves were clocked over engine 0 through 210 um of wire that
  read 109 ps at FF;
* 113 ps of clock slew at TT on ``u_p2_ctrl/shared_blocks[11]``, which the
  tree builder had hung on a BUFx8 62 um away;
* slew up to 173 ps at SS on ``u_engine3/gb_data`` (limit 150), 96 um runs of
  M3 from a BUFx10.

T14 took up the first three (``top_clock_south_trunk.rst``), and the top's
fix stage the last (``top_fix_stage.rst``).
