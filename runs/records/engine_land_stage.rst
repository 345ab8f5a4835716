The engine's land stage (E15)
=============================

Release 1.0's B stepping put new V1 vias on the engine's spare pins, so
``frozen`` failed on M1 (``release_1_0_vias.rst``). E15 is the first engine
that ends with the land stage (``flow/common/landings.tcl``), which lands
every signal pin of the respin's cells on one V1 via inside the pin, or on
its own M2, and gives every open spare output a net and a 40 nm M2 stub.

E15 is the flow of E14 followed by the land stage. Its database up to the
final stage is E14's, with a worst setup slack of +27.1 ps in the flow's own
report. It ran in the working build on eight threads, after the trials that
shaped it (below).

What the stage reported
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - survey before
     - 3,111 signal pins on 1,114 cells: 1,233 on one V1 via inside the
       pin, 254 on their own M2, 22 spare flop clock pins, 954 open outputs,
       648 with a via pad past the pin
   * - ``land``
     - 648 pins landed again on 144 nets, routed with every other net held
       in 2.5 minutes, no router violation left
   * - ``stubs``
     - 937 stubs; 170 nets in their way routed again in 3.3 minutes, no
       router violation left; 75 corner spacings on M2 and M3
   * - passes
     - pass 2 extended 74 line ends and routed one net again, pass 3
       extended the last two; no corner spacing and no violation left
   * - check
     - pass: 3,094 of 3,111 pins landed, 17 spare outputs open (no place
       for a stub within the rules; the B stepping leaves those spares
       unused)
   * - final report
     - worst setup slack +27.1 ps (flow's report, SS)

Trials
------

Each trial ran on E15's database before the stage.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - stubs first, then every net in the way and every pin to land again
       in one route
     - 92 router violations after ten iterations, nearly all between tie
       nets and their own spare's stub; the router's later iterations grew
       to 25 GB and were stopped
   * - pins landed on clear points on full M2 tracks alone
     - the router found no path for tie nets (DRT-0255); a spare flop's
       clock leaf failed in the same way, so those pins stay as routed
   * - stubs after the landings, a stub taking a landing of another
       respin pin where nothing else would do
     - one tie net kept its violations through four passes; such places are
       no longer taken
   * - stubs without the cells' own M2 in view
     - sign-off's ``routing`` (the first E15, in the clean checkout) read 28
       end-of-line keep-outs and one end-of-line spacing between stubs and
       scan flops' internal M2, and two corner spacings that the stage's
       check, which took the rule as a circle of 20 nm, had passed; both
       are fixed
   * - stubs only where a respin can leave them upwards on M3
     - 534 of 954 outputs found no place; now a preference

The first E15 was built in the clean checkout of ``make signoff``, before the
stubs kept clear of the cells' own M2. Its ``routing`` check failed on the
28 end-of-line keep-outs, the end-of-line spacing and the two corner
spacings (an 18 by 18 nm pair that the stage's own check then passed). That
run was stopped, and the engine was built again in the working build with
the fixes.

Sign-off of E15
---------------

``make signoff-run LEVEL_CONFIG=smu_engine SIGNOFF_JOBS=4`` on E15 in the
working build at ``6bfa84f``: SIGNOFF PASS, 29 checks passed, 5 not
applicable.

.. list-table:: Before and after the land stage
   :header-rows: 1

   * - figure
     - E14 (release 1.0)
     - E15
     - cause
   * - setup slack SS, TT, FF
     - +27.1, +234.7, +287.5 ps
     - +27.1, +234.8, +286.8 ps
     - the nets routed again by the land stage (314 in its two steps)
       change their parasitics; the SS path is the same
   * - hold slack (FF)
     - +8.0 ps
     - +8.0 ps
     -
   * - clock slew (TT), port-register skew
     - 45.4 ps, 17.7 ps
     - 45.6 ps, 17.6 ps
     - clock leaves are not routed again, but nets beside them are
   * - IR drop VDD, VSS
     - 0.76%, 0.75%
     - 0.76%, 0.75%
     -
   * - power, sustained workload, TT
     - 64.9 mW
     - 64.9 mW
     -
   * - routed wire length
     - 161,998 um
     - 162,060 um
     - the 937 stubs (37 um) and the detours of the nets routed again
   * - die area goal (at most 13,078.3 um2)
     - not in the limits then
     - 13,078.26 um2, passes
     -

What failed or went unchecked
-----------------------------

The 17 spare outputs without a stub are left out of the spare pool, and the
22 spare flop clock pins keep their via as routed. The B engine on E15 did
not route (``engine_stub_tracks.rst``), so E15's landings were never
checked by ``frozen``.
