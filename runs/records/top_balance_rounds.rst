T15's hold miss and one gate-balance round a session (T15, T16)
===============================================================

``make signoff-run LEVEL_CONFIG=smu_top SIGNOFF_JOBS=4`` on T15 (started at
``e22af99``, 01:15 UTC) gave SIGNOFF FAIL with 28 checks passed. ``slack``
failed on hold at every corner, and ``record`` on the hold figure that
follows it (``runs/smu_top_t15_signoff.txt``). Routing, DRC and LVS were
clean, setup +4.1 ps at SS (T14 +14.1 ps), clock slew 47.0 ps,
port-register skew 21.8 ps, IR 1.44% at the top, 314.6 mW, routed wire
321,228 um.

What the reports showed
-----------------------

The hold misses, -41.7 ps at FF on 126 endpoints, all lie in the gamma/beta
store (``gb_data`` 116, ``read_beat`` 9, ``read_pending`` 1). In the worst path
the capture clock of ``u_gb_store/gb_data[19]`` comes through five delay
buffers ahead of the store's gate (``clk_gate_pad_3`` to ``_9``) that the fix
stage's gate balance added. The first of them takes 90.6 ps at FF, most of
it the wire of its input net ``net6571``, which runs from ``wire6572`` at
(95.6, 198.5) um to ``clkbuf_0_clk`` and to the pads of the two gates hoisted
onto it, at (182.6, 190.9) and (27.5, 151.7) um. The flow's own final report
of T15, on its extraction of the routed result, shows the miss that sign-off
gives, -42.3 ps at the fast corner on ``u_gb_store/gb_data[19]``, while the
fix stage had read hold +1.4 ps after the balance.

The project checks of T15 (``runs/project_checks_t15.txt``): ``make
flat-timing`` gives the same hold misses, and a setup miss of -14.9 ps at SS
on 45 endpoints from the port ``wb_ready`` into the writeback registers,
which sign-off's ``slack`` passes with the port's budget
(``top_port_hold_buffer.rst``). ``make check-layout`` fails the west strip's
spare reach (the port-side buffer ``wire6509``, 33.8 um from a group, against
25 um). The floorplan, landings, scan-shift and reset checks pass.

Cause
-----

T15's fix stage ran four rounds of the gate balance in one session on the
routed SPEF. A pad takes the gate's place on the gate's input net, and that
net's SPEF names the gate's pin, not the pad's. From the second round on,
the pad's input was therefore timed without its wire. The store's gate
looked early again and got more pads, seven in all (``clk_gate_pad_3`` to
``_9``), and the leaves under it did too. A probe of the same balance on
T15's routed database, which estimated every net from placement and then
read the SPEF again, made the same choices (two gates padded, one
shortened, 10.9 ps off at the end) and read the same +1.4 ps, so it took
that net from the stale SPEF too. The stale SPEF inside the session, not the
extraction, made the gap.

Fix
---

The fix stage now balances one round a session
(``flow/smu_top/fix_balance.tcl``), routes what the round changed, passes
over its corners, extracts the result (``flow/smu_top/fix_extract.tcl``, as
the final report does) and runs the next round on that SPEF, two rounds in
all. Leaves under a gate changed in a round wait for the next. Its corner
passes (``flow/smu_top/fix_pass.tcl``) route both nets of each router
violation again, without a blockage on it.

We tried it on a copy of T15's routed database (a ``/var/cache`` folder of
its own, six threads, scripts of ``5126f06`` to ``fb0751e``, 02:48 to 04:37
UTC). T16 is the name of the whole rebuild that followed.

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - balance, round 1
     - start: setup +16.0 ps, hold -14.7 ps (as T15); two gates padded
       (65.6 ps off at worst), 16 leaves padded, 38 nets routed, no router
       violation; one pass and one line end for a corner
   * - balance, round 2
     - on the extracted SPEF: setup +15.0 ps, hold -11.8 ps; 20.4 ps off at
       worst, one gate padded and one shortened, 31 leaves padded, 44 nets
   * - fix
     - on the extracted SPEF: setup +16.6 ps, hold -1.7 ps (T15's session
       read +1.4 ps); the hold buffer ``hold10821`` taken off port
       ``wb_ready`` (``top_port_hold_buffer.rst``); 8 slew buffers; 53
       endpoints below 10 ps of hold, 58 delay buffers; 130 nets routed
   * - passes
     - first try: the passes of ``eco/corner_route.tcl``, which route only
       the stage's own net of a violation around a blocked box, left M2
       shorts of ``clk_east_2_5_out`` and ``clknet_5_6_0_clk_regs`` (two
       clock nets that the balance's second round had left to the fix
       session) through passes 2 to 4, and the stage failed; with both nets
       routed again (``fix_pass.tcl``) one pass cleared them. In the last
       try pass 2 left three corners, pass 3 was dropped as no better, and
       three line ends were extended
   * - final report
     - setup +20.5 ps (worst slack), hold +5.4 ps at the fast corner
       (T15: -42.3 ps)
   * - flat timing
     - slow func: setup +14.8 ps (``wb_ready`` to ``u_wb/wb_data[151]``),
       hold +9.4 ps; fast func: setup +181.3 ps, hold +8.0 ps (inside an
       engine); both pass (T15: -14.9 ps and -41.7 ps)

The west strip's spare reach was fixed at the same time: the top's spares
now cover every free place of the strip (``SMU_SPARE_COVER_WEST``), one group
more.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - T15
     - test on T15's copy
     - T16 (sign-off)
     - T17 (sign-off)
   * - hold at FF
     - -41.7 ps (final report -42.3 ps)
     - +5.4 ps (final report)
     - +10.4 ps
     - +10.4 ps
   * - setup at SS
     - +4.1 ps
     - +20.5 ps (final report)
     - +2.5 ps
     - +2.5 ps
   * - west strip spare reach
     - 33.8 um (fails)
     - not checked
     - 21.6 um
     - 21.6 um
   * - verdict
     - SIGNOFF FAIL
     - not signed off
     - SIGNOFF PASS
     - SIGNOFF PASS

What failed or went unchecked
-----------------------------

A probe with only the changed nets estimated was not run, so that the stale
net is the whole 40 ps is likely, not shown. Shift mode of flat timing was
not run on the test.
