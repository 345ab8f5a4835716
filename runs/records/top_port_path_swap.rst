Flat timing's port paths in the fix stage (T16, T17)
====================================================

T16 missed ``make flat-timing`` by 4.3 ps at SS on ``wb_ready`` to
``u_wb/wb_data[81]`` and ``[82]`` (``runs/project_checks_t16.txt``). The same
paths met by 24.8 ps at the top, in a probe on T16's database with its
sign-off SPEF.

Cause
-----

The clock was not the cause. The writeback leaves lie within 19 ps of the
register mean (``clknet_leaf_187`` to ``_230``, 548.6 to 575.6 ps late at SS
against the input reference's 567.0 ps). The flat view's reference lies
29 ps later than the top's (``top_port_hold_buffer.rst``), and the path runs
345 ps from the port through ``input256``, ``u_wb/_3224_``, two BUFx5 cells of
the enable's fan-out and the bit's mux.

Fix
---

The fix stage now swaps every cell on a path from ``drn_valid``, ``drn_data``
or ``wb_ready`` within 40 ps of setup to the SLVT flavor of its footprint, on
the database before it takes the nets' signatures (``df37068``). One
procedure picks the SLVT flavor for this swap and for the setup swap, with
the same rules as before (``24f9d64``). The flavors differ only in the
implant, so no wire changes and nothing is routed again for it.

We tested it on a copy of T16's balanced database (the fix session, its
passes and the final report, three threads). 6 cells on 26 paths were
swapped (``input256``, ``u_wb/_3224_``, ``place4494``, ``place4493``,
``_3752_``, ``_3753_``), and the worst port path came to +55.8 ps. The DEF
routes of their nets equal T16's but for the order of the pins. The rest of
the session ran as on T16 (9 slew buffers, 53 delay buffers on 42
endpoints, 113 nets routed), and its final report gave +2.6 ps. ``make
flat-timing`` on the result (engine E18, without the land stage) gave slow
func setup +2.6 ps and hold +4.4 ps, and slow shift, fast func and fast
shift passed as on T16.

.. list-table:: Before and after, flat timing at SS in func
   :header-rows: 1

   * - figure
     - T16
     - test on T16's copy
     - T17
   * - setup
     - -4.3 ps (``wb_ready`` to ``u_wb/wb_data[81]``, ``[82]``)
     - +2.6 ps
     - +2.5 ps
   * - hold
     - not recorded
     - +4.4 ps
     - +4.5 ps
   * - cells swapped on port paths
     - 0
     - 6 on 26 paths, worst such path +55.8 ps
     - 6 on 26 paths, worst such path +55.8 ps

What failed or went unchecked
-----------------------------

The test ran flat timing on the fix session's result without the land
stage. T17 ran the whole flow with the swap, and flat timing passes on it
(``runs/project_checks_t17.txt``). Its setup there, +2.5 ps, equals the
top's worst setup slack at sign-off, whose launch clock carries a 54.4 ps leaf
pad (``runs/README.rst``, section "Release 1.1").
