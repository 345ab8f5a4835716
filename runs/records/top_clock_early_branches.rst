Top clock tree: early branches for the engines (T9, T10)
========================================================

In T8 the tree builder balanced the top's registers behind the engines'
whole insertion delay (``top_clock_engine_sinks.rst``). The top's tree was
about 1 ns deep at SS, longer than the 909 ps period, and the OCV on each
side of the boundary grew with it.

Fix
---

From T9 on, the engines' ``clk`` pins come off the tree before it is built
(``SMU_EARLY_BLOCKS``), and ``flow/common/early_branch.tcl`` gives each engine
a branch of its own after it: a BUFx12 beside the port and a BUFx16f every
60 um to the pin. The engines' registers then arrive at the pin's arrival
plus the insertion delay of the engine's slow view (the mean of its
``min_clock_tree_path`` and ``max_clock_tree_path``). Even on bare branches
they come after the top's registers, so the top's tree is padded ahead of
its root to the latest engine, in rounds that undershoot, and each engine's
branch is then padded up to the top's registers. Before that, the clock-gate
branches are balanced to the registers' mean, and early leaves are lifted to
it (``flow/common/gate_balance.tcl``).

.. list-table:: Arrival at SS in T10, placement parasitics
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

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - T8
     - T10
   * - insertion of the top's registers at SS
     - about 1 ns
     - 0.63 ns
   * - engine registers against the top's
     - mean 902 ps against 980 ps
     - 3 to 11 ps before the top's

What failed or went unchecked
-----------------------------

A first version put a single pair of buffers on each branch, learned the
padding buffer's delay from one buffer and overshot twice. The top's
registers ended at 1,018 ps.

The engines' bare branches still take 150 to 280 ps from the port, about
100 ps of it the port's BUFx2 driving model, so the top's tree is padded by
about 0.2 ns. A faster branch would take that off. It has not been tried.
