Runs
====

Every flow run that decided something, in order. Slack is at the slow corner
with the SDC's 5% derates and 27 ps uncertainty; placement runs use ideal
clocks and the clock-tree runs propagated ones with placement parasitics.
Routed runs (stage final) give the sign-off command's figures, with its own
extraction, at SS for setup and at the worst corner for hold. Hold at
placement is before any hold repair. Utilization is the standard-cell density
of the specification (every standard cell, spares and taps in, over the core
less the macros), and cells count every standard cell, taps and spares in, as
``make check-layout`` does. DRC counts the violations of the sign-off deck. The records
in ``records/`` give the cause and fix of each step, ``smu_*_place.txt`` and
``smu_*_cts.txt`` hold the latest placement and tree reports, and
``smu_*_route.png`` the routed layouts.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - change
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - density
     - SLVT
   * - E1
     - engine
     - place
     - first RTL, LVT and RVT
     - -400.9
     - -91.9
     - -4.5
     - -
     - -
     - 70,092
     - 54.2%
     - 0%
   * - E2
     - engine
     - place
     - first pass-2 retiming
     - -368.8
     - -89.9
     - -
     - -
     - -
     - -
     - -
     - 0%
   * - E3
     - engine
     - place
     - SLVT allowed
     - -210.3
     - -26.7
     - -
     - -
     - -
     - -
     - -
     - -
   * - E4
     - engine
     - place
     - shared unit and pass-2 changes
     - -193.1
     - -30.0
     - -4.4
     - -
     - -
     - 68,118
     - 52.7%
     - 20.8%
   * - E4
     - engine
     - clock tree
     - tree on the placement above
     - -169.0
     - -23.8
     - +14.3
     - -
     - -
     - 74,944
     - 56.9%
     - 21.6%
   * - T1
     - top
     - place
     - engine model from its placement
     - -2,411.6
     - -
     - -
     - -
     - -
     - 33,716
     - 27.9%
     - 23.2%
   * - T2
     - top
     - place
     - engine model from its clock tree
     - -273.1
     - -24.3
     - -109.9
     - -
     - -
     - 33,212
     - 27.3%
     - 20.2%
   * - E5
     - engine
     - place
     - pass-1 and pass-2 path fixes, engine reset registered
     - -50.2
     - -1.5
     - -10.3
     - -
     - -
     - 62,293
     - 50.3%
     - 20.4%
   * - E5
     - engine
     - clock tree
     - tree on the placement above
     - -4.8
     - -0.013
     - +14.7
     - -
     - -
     - 69,584
     - 54.7%
     - 19.6%
   * - T3
     - top
     - place
     - shared unit in a region
     - failed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - E6
     - engine
     - place
     - factor copies per kind in the lane
     - -173.1
     - -11.5
     - -11.2
     - -
     - -
     - 65,346
     - 52.8%
     - 20.1%
   * - E7
     - engine
     - place
     - E5 repeated
     - -50.2
     - -1.5
     - -10.3
     - -
     - -
     - 62,293
     - 50.3%
     - 20.4%
   * - E7
     - engine
     - clock tree
     - tree on the placement above
     - -4.8
     - -0.013
     - +14.7
     - -
     - -
     - 69,584
     - 54.7%
     - 19.6%
   * - T7
     - top
     - place
     - wider west strip, writeback pins centred, E7's model
     - -41.2
     - -0.083
     - -132.1
     - -
     - -
     - 31,177
     - 19.0%
     - 19.9%
   * - E8
     - engine
     - place
     - setup repair after detailed placement
     - -2.5
     - -0.007
     - -10.3
     - -
     - -
     - 62,301
     - 50.3%
     - 20.6%

   * - E9
     - engine
     - cts
     - E8's placement, SRAM clocks on register leaves
     - -5.7
     - -0.006
     - +15.0
     - -
     - -
     - -
     - 54.7%
     - 19.3%
   * - E9
     - engine
     - grt
     - repair after global routing
     - -36.6
     - -0.208
     - +15.0
     - 0
     - -
     - -
     - 56.1%
     - -
   * - E9
     - engine
     - final
     - detailed routing; sign-off parasitics
     - -28.1
     - -0.087
     - +2.6
     - 0
     - 0
     - 70,626
     - 56.0%
     - 20.8%
   * - T8
     - top
     - cts
     - engines as macro sinks of the tree, E9's tree views
     - -105.1
     - -9.571
     - -53.1
     - -
     - -
     - -
     - 22.6%
     - 16.2%
   * - T8
     - top
     - final
     - detailed routing; sign-off parasitics
     - -163.3
     - -13.110
     - -63.2
     - 0
     - 0
     - 41,621
     - 24.0%
     - 15.5%
   * - E10
     - engine
     - place
     - two lanes, outline 140.4 x 93.15 um
     - -1.8
     - -0.005
     - -4.1
     - -
     - -
     - 37,793
     - 50.3%
     - 20.3%
   * - E10
     - engine
     - clock tree
     - tree on the placement above
     - -47.0
     - -0.153
     - +15.0
     - -
     - -
     - -
     - -
     - -
   * - E10
     - engine
     - grt
     - repair after global routing; stopped in detailed routing
     - -64.5
     - -0.487
     - -
     - 0
     - -
     - -
     - -
     - -
   * - E10b
     - engine
     - clock tree
     - E10's placement, clock-gate branches balanced (4 threads)
     - -23.5
     - -0.089
     - +15.0
     - -
     - -
     - -
     - -
     - -
   * - E11
     - engine
     - place
     - Booth carry-save multiplies in the pass-2 lanes and the exponential unit
     - +39.0
     - 0.000
     - -14.7
     - -
     - -
     - 35,572
     - 48.9%
     - 17.5%
   * - E11
     - engine
     - clock tree
     - gate branches balanced, 4,674 hold buffers
     - +1.3
     - 0.000
     - +15.0
     - -
     - -
     - -
     - -
     - -
   * - E11
     - engine
     - grt
     - repair after global routing
     - +1.2
     - 0.000
     - -
     - 0
     - -
     - -
     - -
     - -
   * - E12
     - engine
     - clock tree
     - E11's placement, SRAM clock pins on leaf buffers of their own
     - +1.3
     - 0.000
     - +15.0
     - -
     - -
     - -
     - -
     - -
   * - E12
     - engine
     - grt
     - repair after global routing
     - +7.4
     - 0.000
     - -
     - 0
     - -
     - -
     - -
     - -
   * - E12
     - engine
     - final
     - detailed routing; sign-off parasitics
     - -26.6
     - -0.179
     - +9.3
     - 0
     - 0
     - 41,807
     - 55.8%
     - 15.3%
   * - T9
     - top
     - grt
     - E11's views, early engine branches; GRT-0228, then NDRs off
     - -11.3
     - -
     - +15.0
     - 0
     - -
     - -
     - -
     - -
   * - T10
     - top
     - clock tree
     - E12's views, early engine branches, leaves balanced
     - +0.6
     - 0.000
     - +15.0
     - -
     - -
     - -
     - -
     - -
   * - T10
     - top
     - grt
     - repair after global routing, NDRs off
     - -12.6
     - -0.079
     - +15.0
     - 0
     - -
     - -
     - -
     - -
   * - T10
     - top
     - final
     - routed with 0 violations; final report stopped (PSM-0069)
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - -
   * - T11
     - top
     - clock tree
     - T10 with M7 at 5.4 um over the core
     - +5.5
     - 0.000
     - +15.0
     - -
     - -
     - -
     - -
     - -
   * - T11
     - top
     - grt
     - repair after global routing, NDRs off
     - +0.0
     - 0.000
     - +15.0
     - 0
     - -
     - -
     - -
     - -
   * - T11
     - top
     - final
     - detailed routing; sign-off parasitics (DRC separately)
     - -48.8
     - -1.707
     - -22.5
     - 0
     - see README
     - 40,385
     - 28.8%
     - 15.2%
   * - E13
     - engine
     - clock tree
     - E12's placement, 20 ps setup and 10% slew margin in the repairs (7 threads)
     - +23.6
     - 0.000
     - +15.0
     - -
     - -
     - -
     - -
     - -
   * - E13
     - engine
     - grt
     - repair after global routing
     - +22.2
     - 0.000
     - +15.0
     - 0
     - -
     - -
     - -
     - -
   * - E13
     - engine
     - final
     - detailed routing; sign-off parasitics
     - -4.0
     - -0.012
     - -
     - 0
     - -
     - -
     - -
     - -
   * - E14
     - engine
     - grt
     - from the floorplan with E13's margins; gates padded only as setup allows
     - +25.4
     - 0.000
     - -
     - 0
     - -
     - -
     - -
     - -
   * - E14
     - engine
     - final
     - detailed routing; sign-off parasitics (SIGNOFF PASS)
     - +27.1
     - 0.000
     - +8.0
     - 0
     - 0
     - -
     - -
     - -
   * - T12
     - top
     - clock tree
     - E14's views without driving cells; port buffers at their pins
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - T12
     - top
     - grt
     - clock gates and leaves balanced again on a first global route
     - +3.1
     - 0.000
     - +15.0
     - 0
     - -
     - -
     - -
     - -
   * - T12
     - top
     - final
     - detailed routing; sign-off parasitics
     - -40.3
     - -1.649
     - -9.3
     - 0
     - 0
     - -
     - -
     - -

   * - T13
     - top
     - grt
     - east strip on branches of its own; late gates moved up the tree
     - -
     - -
     - -36.2
     - 0
     - -
     - -
     - -
     - -
   * - T13
     - top
     - final
     - routed; a timing report in the route stage dropped the router's patches
     - -14.6
     - -0.047
     - -27.5
     - 0
     - -
     - -
     - -
     - -
   * - T14
     - top
     - final
     - south strip trunk, own leaves for registers above the leaves, setup margin 20 ps, slew margin 40%
     - -4.8
     - -0.005
     - -4.7
     - 0
     - 0
     - 36,354
     - 26.8%
     - 16.9%
   * - T14
     - top
     - fix
     - delay buffers at 46 hold endpoints, 18 slew buffers, 2 SLVT swaps; 125 nets routed again (SIGNOFF PASS)
     - +14.1
     - 0.000
     - +6.0
     - 0
     - 0
     - -
     - -
     - -
   * - B-E14
     - engine
     - ECO
     - B stepping on E14: spare rewiring routed on access points that keep M1, with every untouched net held, three corner passes (SIGNOFF OPEN)
     - +27.1
     - 0.000
     - +8.0
     - 0
     - 0
     - -
     - -
     - -
   * - B-T14
     - top
     - ECO
     - B stepping on T14, on B-E14's views, the same scheme, two corner passes (SIGNOFF OPEN)
     - +11.3
     - 0.000
     - +6.1
     - 0
     - 1
     - -
     - -
     - -
   * - B-E14.2
     - engine
     - ECO
     - B-E14's first route; passes with each pin on its base V1 via, then two line ends extended at corner spacings (SIGNOFF OPEN on the frozen tool row alone)
     - +27.1
     - 0.000
     - +8.0
     - 0
     - 0
     - -
     - -
     - -
   * - B-T14.2
     - top
     - ECO
     - B-T14's first route on B-E14.2's views; the same passes, two line ends extended (SIGNOFF OPEN on the frozen tool row and the engine's verdict)
     - +11.2
     - 0.000
     - +6.1
     - 0
     - 0
     - -
     - -
     - -
   * - E15
     - engine
     - land
     - E14's flow, then the land stage: 648 pins landed again, 937 stubs, 17 outputs open (``records/landings.rst``); SIGNOFF PASS
     - +27.1
     - 0.000
     - +8.0
     - 0
     - 0
     - -
     - -
     - -
   * - E16
     - engine
     - land
     - E15's stage with stubs only on the M2 tracks (half of E15's stood between them); 938 stubs, check passed; its B engine routed at the first try but kept six violations at landings 26 nm apart on one tie net; not signed off
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - -
   * - E17
     - engine
     - land
     - each pin landed again on one point on a track, apart from the other landings of the respin's pins: 653 pins, 937 stubs, 17 outputs open; SIGNOFF PASS (``smu_engine_e17_signoff.txt``)
     - +27.0
     - 0.000
     - +8.0
     - 0
     - 0
     - -
     - -
     - -
   * - B-E17
     - engine
     - ECO
     - B stepping on E17: first route at the first try (96 nets, no violation, all 23 old landings back), passes, two line ends extended; ``frozen`` passes on M1; SIGNOFF PASS
     - +27.0
     - 0.000
     - +7.0
     - 0
     - 0
     - -
     - -
     - -
   * - T15
     - top
     - land
     - T14's flow with the scan chains' return walk on E16's views; fix stage with the gate balance on the routed parasitics (6 hold buffers); land stage: 2,067 of 2,072 pins landed, 585 stubs; SIGNOFF FAIL on hold in the gamma/beta store (``records/landings.rst``)
     - +4.1
     - 0.000
     - -41.7
     - 0
     - 0
     - -
     - -
     - -
   * - B-T15
     - top
     - ECO
     - B stepping on T15 with B-E17's views: first route at the first try, ``frozen`` passes on M1; misses T15's hold and setup by 15.8 ps on the NaN flag's read path
     - -15.8
     - -0.016
     - -41.7
     - 0
     - 0
     - -
     - -
     - -
   * - E18
     - engine
     - land
     - ``make signoff`` in a clean checkout at ``7e2262b`` (its inputs unchanged at ``fb0751e``), the whole engine flow from an empty build folder with the current land stage; 3,094 of 3,111 pins landed, 937 stubs, 17 outputs open; SIGNOFF PASS (``smu_engine_e18_signoff.txt``)
     - +27.0
     - 0.000
     - +8.0
     - 0
     - 0
     - -
     - -
     - -
   * - B-E18
     - engine
     - ECO
     - B stepping on E18 in the same run; ``frozen`` passes on M1; SIGNOFF PASS (``smu_engine_b_e18_signoff.txt``)
     - +27.0
     - 0.000
     - +7.0
     - 0
     - 0
     - -
     - -
     - -
   * - T16
     - top
     - land
     - the same run at ``fb0751e``: one more spare group in the west strip; fix stage with the gate balance one round a session on extracted parasitics (two rounds), 53 hold buffers; its land stage stopped in the stubs step (DRT-0218) and ran again at ``8d56811``: 2,113 of 2,121 pins landed, 596 stubs; SIGNOFF PASS (``smu_top_t16_signoff.txt``)
     - +2.5
     - 0.000
     - +10.4
     - 0
     - 0
     - -
     - -
     - -
   * - B-T16
     - top
     - ECO
     - B stepping on T16 with B-E18's views in the same run: 28 spares, 93 nets, all old landings back; ``frozen`` passes on M1; SIGNOFF OPEN on setup, -26.9 ps at SS on the NaN flag's read path (``smu_top_b_t16_signoff.txt``)
     - -26.9
     - -0.027
     - +10.4
     - 0
     - 0
     - -
     - -
     - -
   * - T17
     - top
     - land
     - ``make signoff`` in one piece in a clean checkout at ``8f5ebd7`` on E18 (built again in the same run, sign-off figures equal): T16's flow with the fix stage's port-path swap (6 cells on 26 paths from input ports to SLVT, worst such path +55.8 ps), 9 slew buffers, 53 delay buffers on 42 endpoints; 2,113 of 2,121 pins landed, 596 stubs; flat timing passes (SS func setup +2.5 ps); SIGNOFF PASS (``smu_top_t17_signoff.txt``)
     - +2.5
     - 0.000
     - +10.4
     - 0
     - 0
     - -
     - -
     - 16.8%
   * - B-T17
     - top
     - ECO
     - B stepping on T17 with B-E18's views in the same run: 28 spares, 93 nets (28 new), 8 guide stretches of the flag nets moved to M6 and M7, all 12 old landings back; NaN flag read path +15.7 ps in the ECO's notes; ``frozen`` passes on M1; SIGNOFF PASS (``smu_top_b_t17_signoff.txt``)
     - +2.5
     - 0.000
     - +10.4
     - 0
     - 0
     - -
     - -
     - -

E18, B-E18, T17 and B-T17 are the runs of the README's table (release 1.1),
all four from ``make signoff`` in one piece at ``8f5ebd7``, in which E18 and
B-E18 were built again with sign-off figures equal to their first runs'; T16
and B-T16 were the first top and B top of release 1.1;
E14 and T14 were those of release 1.0. The release run (``make
signoff`` in a clean checkout at ``fabbc29``) rebuilt both, with DEFs equal
byte for byte and the same sign-off figures, and made B-E14 and B-T14.
B-E14.2 and B-T14.2 come from ``make signoff`` at ``896e434`` on a copy of
the release run's build folder, whose base stages were up to date
(``records/b_step_eco.rst``). T12 and, before it, E12
and T11 were the runs of earlier tables; T11's database had its revision ties' supply pins
connected after the run. E13 is E12's placement routed again with 20 ps of
setup margin and 10% of slew margin in the flow's repairs. E14 ran the
committed flow from the floorplan on eight threads, with those margins and
the clock gates padded only as far as setup allows.

E7's clock-tree database also went through global routing with no overflow on
any layer (367,901 um of wire, M2 at 45% usage), and its detailed routing was
stopped unfinished at 1,798 violations when the session ended. E9 repeated the
route from E8's placement and is the engine's first routed run
(``records/engine_route.rst``). T8 built the top on E9's clock-tree views and
was routed with no violation (``records/top_clock_tree.rst``); its sign-off
run read the views of E9's final database. The T8 clock-tree figures come from
a timing session of our own on the tree database with placement parasitics.

T3 stopped in detailed placement (DPL-0036 for 129 cells): a placement region
keeps every other cell out of its rows, so spares and repair buffers that
global placement had put there could not be legalized. The region was taken out.
E6 and T3 are in ``records/engine_timing.rst`` and ``records/top_abstract.rst``.
