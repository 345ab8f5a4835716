Top clock tree: balance on a first global route (T12)
=====================================================

T11's registers spread over 93 ps at SS after the tree with placement
parasitics, 184 ps at global routing and 191 ps at sign-off. The root wire of
the gated branches (``wire5776`` to ``clkbuf_0_clk``) read 17.8 fF and 52 ps at
SS on the placement estimate and 44.2 fF and 158 ps on the global route. The
flow's hold repair at global routing then saw -101.6 ps and put in 3,723 hold
buffers, and those buffers cost setup elsewhere.

Cause
-----

The estimate after the tree draws each net as a Steiner tree across the die,
but the engines block M1 to M6 over most of it. A branch that crosses the
engine column is routed around them or up to M7, and the writeback registers
behind their gate came out late by the difference.

Fix
---

T12 makes a first global route before the flow's own and balances the clock
gates and early leaves again on its parasitics
(``flow/common/balance_route.tcl``, sourced ahead of ``gate_balance.tcl`` in
the top's pre-routing hook). Each round routes the nets it changed
incrementally. T12 also has the engine views without driving cells, the
port buffers at their pins and the gate balance that weighs setup.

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

The gamma/beta store's address path and the drain's hold at FF, T11's worst
misses, are met in T12.

What failed or went unchecked
-----------------------------

The spread of the top's registers as a whole did not shrink: 184.6 ps at SS
on T12's routed database against 190.7 ps in T11 (``make clock-report``),
with the register block in the south strip the latest. What changed is where
the hold repair had to work.

The writeback port registers of T12 spread by 70.3 ps at SS against the
45.5 ps allowed (``u_wb/wb_data[32]`` at 0.628 ns, their mean 0.558 ns), and
``wb_ready``, whose input hold against the latest of them took five hold
buffers on its shared net, misses setup by 40.3 ps into the earlier ones. The
late registers sit on leaves that long repeated wires reach across the die,
and the leaf balance lifts early leaves only.

The writeback gate itself is not late as a whole. On a trial global route
after T12, with every gate more than 30 ps after the registers' mean hung on
a branch of its own from the port, only the gamma/beta store's gate
qualified (32.1 ps). The second balance then overshot it by 323 ps and
needed four rounds to come back. The trial was stopped and the code dropped.
Balancing the port registers as one group at their leaves, late leaves
included, was not tried. T13 went to the leaves' source instead
(``top_clock_east_strip.rst``).
