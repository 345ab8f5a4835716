Hold buffers on an input port's net (wb_ready)
==============================================

T15 missed ``make flat-timing`` by 14.9 ps at SS on 45 endpoints from the port
``wb_ready`` into the writeback registers, while sign-off's ``slack`` at the
top passed them with the port's budget. On the test of the one-round balance
on T15's copy (``top_balance_rounds.rst``), before this fix, ``wb_ready``'s
paths into the writeback registers met by 16.6 ps at the top and missed flat
timing by 14.8 ps.

Cause
-----

The top's SDC takes its port budgets from the mean clock arrival of the
registers (``at_mean_arrival``). Timed flat, that mean takes in the engines'
registers too, 608.8 ps at SS on the test top, against 577.3 ps
(``u_shared/product[15]``) for the top alone, so a port path needs about
31 ps at the top to pass flat. 28.6 ps of the ``wb_ready`` path was
``hold10821``, a delay buffer that the flow's hold repair had put on the
port's net, where it delays every path from the port.

Fix
---

The fix stage now takes hold buffers off the net of an input port that has a
path within 50 ps of setup, and its hold step then buffers only the
endpoints that need it (53 endpoints, the same count as without the change).

.. list-table:: Before and after, slow func on the test top
   :header-rows: 1

   * - figure
     - with ``hold10821``
     - without
   * - ``wb_ready`` to the writeback registers, flat timing
     - -14.8 ps
     - +14.8 ps (``u_wb/wb_data[151]``)
   * - hold endpoints buffered
     - 53
     - 53

What failed or went unchecked
-----------------------------

In T16 no hold buffer was on an input port, and flat timing still missed by
4.3 ps on two ``wb_ready`` endpoints (``top_port_path_swap.rst``).
