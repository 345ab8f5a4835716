The top's land stage (T15)
==========================

T15 is the top's flow from synthesis on eight threads in the working build,
laid out against E16's views and merged with E17's GDS. The engine's views
were written once, from E16, when ``make top`` started. E16 and E17 differ
only in landings inside the engine. T15 is the first top to end with the
land stage that the engine had from E15 (``engine_land_stage.rst``).

T15's fix stage (last run at ``2beb908``) started at setup +16.0 ps and hold
-14.7 ps, and read hold +1.4 ps after the gate balance. It buffered 8 load
pins over their slew limit, none of them a clock pin, put 6 delay buffers on
6 hold endpoints below 10 ps, and routed 68 nets again with no router
violation. One corner spacing was left, which pass 2 did not take away (the
pass was dropped) and a line-end extension did. The stage's first run, before
its passes could be dropped and line ends extended, ended after pass 5 with
that corner spacing left.

What the stage reported
-----------------------

The land stage's last try, at ``e22af99`` (00:57 to 01:15 UTC):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - survey before
     - 2,072 signal pins on 731 cells: 802 on one V1 via inside the pin,
       235 on their own M2, 40 spare flop clock pins, 590 open outputs, 391
       with a via pad past the pin, 8 unused revision tie outputs on nets of
       their own without a wire, 6 too close to another landing of their net
   * - ``land``
     - 405 pins landed again, each on one point apart from the other
       landings, on 116 nets routed in 2.6 minutes; 4 router violations
       (``u_regs/revision[4]`` against ``u_regs/_0355_``)
   * - ``stubs``
     - 594 stubs (the 8 revision tie outputs among them, on their own
       nets); 66 nets in their way routed again in 5.3 minutes; 3 router
       violations, 36 corner spacings
   * - passes
     - pass 2 dropped the stub of ``spare_g36_1_INVx1_2/Y`` (the tie net of
       its group could leave that cell's A landing only along the track
       through the stub), extended 35 line ends and routed 8 nets again,
       both nets of each violation, with no violation left; pass 3 extended
       the last 7
   * - check
     - pass: 2,067 of 2,072 pins landed, 585 stubs on ``land_*`` nets, 5
       spare outputs open
   * - final report
     - no setup violation (``report_wns``, worst +8.4 ps); its hold path
       shows -42.3 ps at the fast corner on ``u_gb_store/gb_data[19]``, the
       same path and figure as sign-off's

Cause
-----

Four tries before it, in the working build, each left router violations.
Their fixes are in the commits between ``383fdc2`` and ``e22af99``.

.. list-table:: Before and after
   :header-rows: 1

   * - try
     - result
   * - points clear by the plain spacing test alone
     - a line-end conflict at ``u_regs/revision[4]``
   * - passes that route only the stage's own net of a violation, with a
       blockage on it
     - violations grew from 21 to 66 over four passes
   * - the other net of a violation taken as the stub itself
     - the stub lost its via when routed again
   * - every stub kept
     - the stub of ``spare_g36_1_INVx1_2/Y`` kept a short with its group's
       tie net through every pass
   * - the try at ``e22af99``
     - no violation left; check passes, 2,067 of 2,072 pins landed

Fix
---

The stage's points are clear of line-end conflicts as well as of the plain
spacing. Its passes route both nets of each violation again, and the other
net is no longer the stub itself. A stub that leaves its group's tie net no
way out is dropped in the passes, and its spare output counts as open.

What failed or went unchecked
-----------------------------

The final report's hold miss, -42.3 ps at FF, went unnoticed until T15's
sign-off run failed on it (``top_balance_rounds.rst``).
