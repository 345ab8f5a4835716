The top's fix stage: gate balance on the routed SPEF first
==========================================================

Before T15, a test top was built once, stage by stage, in a clean checkout
from an empty build folder, on an earlier E15 (before the stubs kept clear of
the cells' own M2). Its floorplan check passes on its placement, with chains
16 to 18 of 1,179 flops each ending in the west strip. Its first land stage
crashed in ``dbWire::destroy`` on a net without a wire, which was fixed in
``1312141``. Its fix stage, run again, started at setup -9.1 ps and hold
-22.4 ps, placed 1,158 delay buffers (T14: 46), and its passes left 52 router
violations. It was stopped.

What the reports showed
-----------------------

We traced that fix stage on the test top's routed database, in OpenROAD
sessions of the fix stage's start with reports between its steps.

.. list-table::
   :header-rows: 1

   * - step
     - worst hold (FF)
     - endpoints below 10 ps of hold
   * - routed database, flow's SPEF
     - -22.4 ps
     - 360
   * - after the clock gates are balanced again on that SPEF
     - -0.8 ps (setup -9.1 ps became +13.0 ps)
     - 22
   * - after the slew step
     - -49.4 ps
     - 204

The two worst hold paths were merged writeback data racing the port
registers on the east spine (``u_wb/merged[77]`` to ``u_wb/wb_data[77]``,
-13.0 ps) and the scan path ``u_wb/first_data[7]`` to
``u_shared/epsilon_mant[2]`` (-22.4 ps).

Cause
-----

On the routed parasitics the writeback gate's 254 registers reached their
clock at 505.7 ps at SS, against 555.5 ps for the top's registers as a whole,
every other group being within 17 ps of that mean. The gate balance before
global routing (``balance_route.tcl``) had hoisted the gate on the first
global route, where it read 107 ps late, and the routed tree came out 50 ps
early. So the hold misses were the routed tree's, not the chains' order or
the corner rule.

Fix
---

The fix stage now runs the same gate balance on the flow's SPEF first
(``flow/smu_top/fix.tcl``). The balance leaves the nets it changes without
routed parasitics until they are routed, and the slew step's report then put
the root net's two loads (``clkbuf_0_clk/A``, ``clk_gate_pad_0/A``) over the
limit. Buffers there undid the balance, as the third row of the table shows.
The slew step now leaves clock pins to the tree, and the hold after it stays
at -0.8 ps on 22 endpoints.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - fix stage as run on the test top
     - balance first, slew step without clock pins
   * - worst hold (FF), before the hold step
     - -22.4 ps (-49.4 ps after the slew step)
     - -0.8 ps
   * - endpoints below 10 ps of hold
     - 360
     - 22
   * - worst setup (SS)
     - -9.1 ps
     - +13.0 ps

What failed or went unchecked
-----------------------------

The figures after the change come from the traced sessions on the test top.
The next whole run of the stage was T15's, which placed 6 delay buffers
(``top_land_stage.rst``). The balance on the routed SPEF ran several
rounds in one session, and T15 later showed that its later rounds read a
stale SPEF (``top_balance_rounds.rst``).
