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
