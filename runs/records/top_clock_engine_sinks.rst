Top clock tree: the engines as sinks of the tree (T8)
=====================================================

Up to run T7 the top's pre-CTS script took every macro clock pin off the
tree, the engines' included, and hung it on a register leaf after the tree
was built. The engine's own tree is about 450 ps deep at SS. Its view of run
E9's clock-tree database gives ``min_clock_tree_path`` 364 ps and
``max_clock_tree_path`` 494 ps.

Cause
-----

An engine clocked at a leaf of the top captures about that much, half a
period, after the top's registers. Every path between the levels then loses
or gains the same amount.

Fix
---

Only the SRAM clock pins leave the tree now. The engines stay on it as macro
sinks, and the tree builder allows for the insertion delay of their Liberty
view. In T8 it did so with 20 delay buffers (about 440 ps at SS) ahead of the
register tree, so that the top's registers and the engines' registers arrive
within about 60 ps of each other.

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

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - up to T7
     - T8
   * - engines' ``clk`` pins
     - on a register leaf after the tree
     - sinks of the tree, with their insertion delay
   * - engine registers against the top's
     - about half a period late (estimated from the view, not timed)
     - mean 902 ps against 980 ps
   * - depth of the top's tree at SS
     - not recorded
     - about 1 ns

What failed or went unchecked
-----------------------------

The price is a tree about 1 ns deep at SS, longer than the period, and a
spread of 150 ps over the top's own registers. The register block
(``u_regs``) arrives last (1,045 to 1,065 ps), because its leaf buffers see
twice the delay of the others (79 against about 35 ps), and the gated
writeback registers (``u_wb``) spread from 798 to 1,065 ps. Hold repair after
global routing then put up to 20 hold buffers on some register-block paths,
which broke their setup by up to 146 ps.

We tried the tree builder's settings on the same placement, the tree alone
and no repair, read at SS (ps):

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

None of them changed the spread, so it follows from the placement of the
leaves and the gated branches rather than from the builder's options. The
depth follows from the engine's own insertion delay. A shallower engine tree
(SLVT clock buffers gave about 25 ps less here) and leaf balancing by hand at
the top were not tried at the time. T9 took the engines off the tree instead
(``top_clock_early_branches.rst``).

T8 was routed with no violation. Its sign-off run read the views of E9's
final database (``top_route.rst``).
