Top clock tree with the engines on it
=====================================

Run T8 built the top's tree on the engine views of run E9's clock-tree
database. Up to T7 the pre-CTS script took every macro clock pin off the tree,
the engines' included, and hung it on a register leaf after the tree was
built. The engine's own tree is about 450 ps deep at SS (its view gives
``min_clock_tree_path`` 364 ps and ``max_clock_tree_path`` 494 ps), so an
engine clocked at a leaf of the top would capture half a period after the top's
registers, and every path between the levels would lose or gain that much.

Fix. Only the SRAM clock pins leave the tree now. The engines stay on it as
macro sinks, and the tree builder allows for the insertion delay of their
Liberty view. It did so by adding 20 delay buffers (about 440 ps at SS) ahead
of the register tree, so that the top's registers and the engines' registers
arrive within about 60 ps of each other:

.. list-table:: Clock arrival at SS after the tree, placement parasitics (ps)
   :header-rows: 1

   * - sinks
     - min
     - mean
     - max
   * - engine clock pins
     - 421
     - 448
     - 484
   * - engine registers (pin plus the engine's mean of 454)
     - 876
     - 902
     - 937
   * - top registers on ``clk``
     - 798
     - 980
     - 1065

The price is a tree about 1 ns deep at SS, longer than the period, and a
spread of 150 ps over the top's own registers. The register block (``u_regs``)
arrives last (1,045 to 1,065 ps), because its leaf buffers see twice the delay
of the others (79 against about 35 ps), and the gated writeback registers
(``u_wb``) spread from 798 to 1,065 ps. Hold repair after global routing then
put up to 20 hold buffers on some register-block paths, which broke their
setup by up to 146 ps.

Tried on the same placement, the tree alone (no repair), read at SS:

.. list-table::
   :header-rows: 1

   * - tree builder settings
     - top registers, mean
     - max
     - ``u_regs`` mean
   * - as in the flow
     - 980
     - 1065
     - 1062
   * - ``-balance_levels``
     - 980
     - 1065
     - 1062
   * - clusters of 12 sinks, 40 um
     - 979
     - 1064
     - 1058
   * - a buffer every 40 um
     - 979
     - 1065
     - 1062
   * - SLVT clock buffers
     - 962
     - 1059
     - 1045
   * - ``-no_insertion_delay``
     - 509
     - 820
     - 601

None of the settings changed the spread, so it follows from the placement of
the leaves and the gated branches rather than from the builder's options. The
depth follows from the engine's own insertion delay. A shallower engine tree
(SLVT clock buffers gave about 25 ps less here) and leaf balancing by hand at
the top are the next steps; they were not tried in this session.

Early branches for the engines (T9, T10)
----------------------------------------

The tree builder balanced the top's registers behind the engines' whole
insertion, so the top's tree was about 1 ns deep and the OCV on each side of
the boundary grew with it. From T9 on, the engines' ``clk`` pins come off the
tree before it is built (``SMU_EARLY_BLOCKS``), and ``flow/common/early_branch.tcl``
gives each engine a branch of its own after it: a BUFx12 beside the port and
a BUFx16f every 60 um to the pin. The engines' registers then arrive at the
pin's arrival plus the insertion of the engine's slow view (the mean of its
``min_clock_tree_path`` and ``max_clock_tree_path``). Even on bare branches
they come after the top's registers, so the top's tree is padded ahead of its
root to the latest engine, in rounds that undershoot, and each engine's
branch is then padded up to the top's registers. Before that, the clock-gate
branches are balanced to the registers' mean, and early leaves are lifted to
it (``flow/common/gate_balance.tcl``).

A first version put a single pair of buffers on each branch, learned the
padding buffer's delay from one buffer and overshot twice: the top ended at
1,018 ps. The present rounds give, in run T10 at SS with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ps)
   * - top registers, after the tree and before padding
     - 433.1
   * - engine registers on bare branches, latest
     - 668.7
   * - top registers after 7 padding buffers
     - 634.7
   * - engine registers after padding their branches
     - 623.5 to 631.4

The top's insertion falls from about 1 ns (T8) to 0.63 ns, and the engines sit
3 to 11 ps before the top. The engines' bare branches still take 150 to
280 ps from the port (about 100 ps of it the port's BUFx2 driving model), so
the top's tree is padded by about 0.2 ns; a faster branch would take that
off.

Balance on global routing (T12)
-------------------------------

T11's registers spread over 93 ps at SS after the tree with placement
parasitics, 184 ps at global routing and 191 ps at sign-off. The estimate
after the tree draws each net as a Steiner tree across the die, but the
engines block M1 to M6 over most of it, so a branch that crosses the engine
column is routed around them or up to M7. The root wire of the gated branches
(``wire5776`` to ``clkbuf_0_clk``) read 17.8 fF and 52 ps at SS on the
estimate and 44.2 fF and 158 ps on the global route, and the writeback
registers behind their gate came out late by the difference. The flow's hold
repair at global routing then saw -101.6 ps and put in 3,723 hold buffers, and
those buffers cost setup elsewhere.

T12 makes a first global route before the flow's own and balances the clock
gates and early leaves again on its parasitics
(``flow/common/balance_route.tcl``, sourced ahead of ``gate_balance.tcl`` in
the top's pre-routing hook). Each round routes the nets it changed
incrementally. T12 also has the engine views without driving cells, the port
buffers at their pins and the gate balance that weighs setup.

.. list-table:: Top at global routing, SS
   :header-rows: 1

   * - run
     - setup WNS after repair
     - hold WNS before repair
     - hold buffers added
     - setup WNS at sign-off
   * - T11
     - +0.0 ps
     - -101.6 ps (814 endpoints)
     - 3,723
     - -48.8 ps
   * - T12
     - +3.1 ps
     - -29.1 ps (938 endpoints)
     - 419
     - -40.3 ps

The spread of the top's registers as a whole did not shrink: 184.6 ps at SS
on T12's routed database (190.7 ps in T11, ``make clock-report``), with the
register block in the south strip the latest. What changed is where the
hold repair had to work: the worst hold before repair fell from -101.6 to
-29.1 ps and the hold buffers from 3,723 to 419, and the gamma/beta store's
address path and the drain's hold at FF, T11's worst misses, are met.

That is what is left in T12: the writeback port registers spread by 70.3 ps
at SS against 45.5 (``u_wb/wb_data[32]`` at 0.628 ns, their mean 0.558 ns),
and ``wb_ready``, whose input hold against the latest of them took five hold
buffers on its shared net, misses setup by 40.3 ps into the earlier ones.
The late registers sit on leaves that long repeated wires reach across the
die, and the leaf balance lifts early leaves only. The writeback gate itself
is not late as a whole: on a trial global route after T12, with every gate
more than 30 ps after the registers' mean hung on a branch of its own from
the port, only the gamma/beta store's gate qualified (32.1 ps), and the
second balance then overshot it by 323 ps and needed four rounds to come
back. The trial was stopped and the code dropped. Balancing the port
registers as one group at their leaves, late leaves included, is the next
step; it has not been tried.

Branches of their own for the east strip (T13)
----------------------------------------------

Reading T12's routed database at SS showed where the writeback spread came
from. Every writeback register sat on an ungated leaf of the register tree,
not behind the writeback gate, and every leaf in the east strip was fed from
the west strip through the middle channel. Leaves at the strip's south end
then ran another 100 um down the strip:

.. code-block:: text

   u_wb/wb_data[107] 568.2  clkbuf_leaf_200 (185,221) <- wire6485 (115,200) <- clkbuf_5_29 (38,214)
   u_wb/wb_data[11]  668.6  clkbuf_leaf_222 (185,104) <- wire6480 (129,198) <- wire6481 (87,198)

T13 takes every ungated leaf east of the engines off the tree after it is
built and drives it from one of three repeated branches, one to the east
mouth of each channel between the engines, each leaf on the branch of its
nearest channel (``flow/smu_top/cts/east_spine.tcl``). Each branch is padded
at its head to the other registers' mean, after the tree and again on the
first global route. On that global route the three clock gates came out 67
to 89 ps late, so a late gate now also moves up the tree before the gate
balance; after both, the worst gate was 25 ps off.

.. list-table:: Port registers on clk at SS, own timing sessions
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

T13's sign-off run passed the port-register skew. It was stopped before its
end, because its routing and LVS checks failed on thousands of minimum-area
and corner-spacing violations and three M2 shapes missing from the GDS: a
hook after detailed routing that extracted parasitics for a timing report
re-encoded every wire before the database was written, and dropped the
router's patches, the same fault that the B stepping's ECO had. The hook was
removed. Its timing figures are those of its own extraction:

* setup -14.6 ps at SS on 8 endpoints (``u_drain/count[0]`` through the
  distributor to ``u_drain/entry``), where the flow's repairs had no setup
  margin;
* hold -27.5 ps at FF on 22 endpoints, ``u_regs/sat_blocks`` in the south
  strip, whose leaves were clocked over engine 0 through 210 um of wire that
  read 109 ps at FF;
* 113 ps of clock slew at TT on ``u_p2_ctrl/shared_blocks[11]``, which the
  tree builder had hung on a BUFx8 62 um away;
* slew up to 173 ps at SS on ``u_engine3/gb_data`` (limit 150), 96 um runs
  of M3 from a BUFx10.

T14 adds the south strip trunk and leaf buffers for registers hung above the
leaves (``doc/floorplan.rst``), and sets the flow's setup margin to 20 ps and
its slew margin to 40%.

South strip trunk and the last misses (T14)
-------------------------------------------

T14 adds the trunk for the register block's clk leaves in the south strip
and a leaf of their own for three registers that hung on branches above the
leaves. A first try put the register port's reg_clk leaves on the clk trunk
as well, which the global route's setup repair showed at once (-1.7 ns on
``reg_rdata``); the leaves are now taken only where their root is the clk
port. With a 40% slew margin at global routing, repair_design stopped
FastRoute with GRT-0228 (an edge usage of 65535); the global route's repairs
therefore keep 20%, and the stages before it use 40%.

.. list-table:: Top at sign-off, whole runs
   :header-rows: 1

   * - figure
     - T12
     - T14
   * - setup at SS
     - -40.3 ps (102 endpoints)
     - -4.8 ps (1 endpoint)
   * - hold at FF
     - -9.3 ps (16 endpoints)
     - -4.7 ps (2 endpoints)
   * - port-register skew at SS
     - 70.3 ps
     - 16.5 ps
   * - clock slew at TT
     - pass
     - 51.7 ps
   * - register skew at SS (``make clock-report``)
     - 184.6 ps
     - 55.2 ps
   * - worst slew at SS
     - 408 ps (``u_shared``)
     - 175 ps at ``u_engine3/gb_data[48]`` (limit 150)
   * - hold buffers at global routing
     - 419
     - 1,350

The last misses are for ``flow/smu_top/fix.tcl``, a stage on the routed
database that puts delay buffers at hold endpoints, a buffer beside each
pin over its slew limit and SLVT flavors on failing setup paths, and routes
only the nets whose pins changed, holding every other net as the B
stepping's ECO does. Its first run on T14 met setup (+13.9 ps), hold
(+6.0 ps) and every slew limit in a partial sign-off run, but the routing
check found 41 corner spacings and 5 spacing violations in ``u_shared`` and
beside ``u_engine0``: the threshold swap rewrites a cell's wires in this
OpenROAD, and the swapped cells' nets had been held, and the slew buffer at
an engine pin crowded the engine's obstruction. The nets of swapped cells
are now routed again, cells on nets of more than eight pins are not swapped,
and each slew buffer stands halfway between driver and pin (beside the pin,
its own input read 331 ps). That run routed 125 nets with no violation left
(corner passes 4, then 0) and the top passes its whole sign-off run:

.. list-table:: T14 after the fix stage, whole sign-off run
   :header-rows: 1

   * - figure
     - before the fix
     - after
   * - setup at SS
     - -4.8 ps
     - +14.1 ps
   * - hold at FF
     - -4.7 ps
     - +6.0 ps
   * - worst slew at the engines' inputs (SS)
     - 175 ps
     - 146.5 ps
   * - port-register skew at SS
     - 16.5 ps
     - 17.1 ps
   * - verdict
     - SIGNOFF FAIL (slack, electrical)
     - SIGNOFF PASS
