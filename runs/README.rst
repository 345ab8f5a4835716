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
     - E14's flow, then the land stage: 648 pins landed again, 937 stubs, 17 outputs open (``records/engine_land_stage.rst``); SIGNOFF PASS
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
     - T14's flow with the scan chains' return walk on E16's views; fix stage with the gate balance on the routed parasitics (6 hold buffers); land stage: 2,067 of 2,072 pins landed, 585 stubs; SIGNOFF FAIL on hold in the gamma/beta store (``records/top_balance_rounds.rst``)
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
   * - GE1
     - engine 1.2 GHz
     - land
     - E18's flow at 833 ps with the scale stage held to 540 ps in the repairs (``records/grade_1200_engine.rst``); placement +1.8 ps with ideal clocks; 2,966 of 2,974 pins landed; SIGNOFF FAIL on clock slew at TT, 63.2 ps on one leaf (``smu_engine_1200_ge1_signoff.txt``)
     - +24.2
     - 0.000
     - +2.1
     - 0
     - 0
     - 42,251
     - 56.1%
     - 15.7%
   * - GE2
     - engine 1.2 GHz
     - land
     - GE1 with the land stage's clock-leaf step (one BUFx8 leaf driver to BUFx12 SLVT, routed again) at ``8b7ffe3``; SIGNOFF PASS, clock slew 58.5 ps at TT (``smu_engine_1200_ge2_signoff.txt``)
     - +24.2
     - 0.000
     - +2.1
     - 0
     - 0
     - 42,251
     - 56.1%
     - 15.7%
   * - GT1
     - top 1.2 GHz
     - final
     - T17's flow at 833 ps with the leaf balance's setup guard, on GE1's views (``records/grade_1200_top.rst``); placement of a trial top -1.4 ps with ideal clocks; global route -69.2 ps setup, -109.0 ps hold; the fix stage did not converge and was stopped; sign-off's slack and clocks on the final stage's database fail (``smu_top_1200_gt1_timing.txt``)
     - -202.7
     - -
     - -48.2
     - -
     - -
     - 47,288
     - 32.8%
     - 14.7%
   * - GE3
     - engine 1.2 GHz
     - land
     - GE2's flow rebuilt on this machine from an empty build folder at ``2746053`` (``make engine GRADE=1200``, 8 threads); the same leaf step, final report +24.12 ps; SIGNOFF PASS, 29 checks passed with ``record`` (figures equal to GE2's)
     - +24.2
     - 0.000
     - +2.1
     - 0
     - 0
     - 42,251
     - 56.1%
     - 15.7%
   * - GT2
     - top 1.2 GHz
     - land
     - GT1's flow with the engines' early branches balanced again on the first global route, at ``7580da3``, on GE3's views (``records/grade_1200_top.rst``); global route -22.1 ps setup after its repair, final report -64.8 ps and -19.0 ps; fix and land stages completed; SIGNOFF FAIL, 26 checks passed, slack, clocks and electrical miss (``smu_top_1200_gt2_signoff.txt``, ``smu_top_1200_gt2_checks.txt``)
     - -21.3
     - -0.109
     - +8.0
     - 0
     - 0
     - 43,979
     - 31.3%
     - 18.3%
   * - GT3
     - top 1.2 GHz
     - global route
     - GT2 with the clock tree's long hops split before the balances, at ``02cebd5``, from GT2's clock-tree stage in a folder of its own; global route -86.0 ps after its repair (report -111.6 ps), leaves under ``clkbuf_5_11_0_clk_regs`` 94 to 115 ps late; stopped
     - -111.6
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - E19
     - engine
     - land
     - the softmax repair (``cd710a0``), ``make signoff GRADES=1100`` at ``0007964`` on an empty build folder; the land stage failed once on one M2 corner beside a clock leaf and passed when it also routed that leaf (``0007964``); 3,099 of 3,111 pins landed, 942 stubs, 12 outputs open; SIGNOFF PASS, 29 checks passed (``smu_engine_e19_signoff.txt``)
     - +18.2
     - 0.000
     - +7.9
     - 0
     - 0
     - -
     - -
     - -
   * - B-E19
     - engine
     - ECO
     - the B stepping's ECO on E19 (``make eco-engine`` in the same run): 52 spares, 154 nets (52 new); ``frozen`` passes with M1 frozen and no ``except``; first sign-off run fails only ``record`` (33,670 cells against the 32,999 recorded), the run again with ``--record`` gives SIGNOFF PASS, 29 checks passed (``smu_engine_b_e19_signoff.txt``)
     - +13.9
     - 0.000
     - +7.9
     - 0
     - 0
     - -
     - -
     - -

E19 and B-E19 are the engine and B engine of the layout with the softmax repair (section "Softmax
repair layout").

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
was routed with no violation (``records/top_clock_engine_sinks.rst``); its sign-off
run read the views of E9's final database. The T8 clock-tree figures come from
a timing session of our own on the tree database with placement parasitics.

T3 stopped in detailed placement (DPL-0036 for 129 cells): a placement region
keeps every other cell out of its rows, so spares and repair buffers that
global placement had put there could not be legalized. The region was taken out.
E6 and T3 are in ``records/engine_timing.rst`` and ``records/top_abstract.rst``.

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - runs
     - decision
   * - ``records/engine_size.rst``
     - first syntheses
     - two lanes an engine
   * - ``records/softmax_wide_rows.rst``
     - E19
     - ``U`` beyond 2^32 from the element's key
   * - ``records/engine_timing.rst``
     - E5 to E7
     - pass-1 and pass-2 path fixes, factor copies
   * - ``records/engine_route.rst``
     - E9
     - the engine's first route
   * - ``records/engine_setup.rst``
     - E10 to E14
     - Booth carry-save multiplies, gate balance that weighs setup, repair
       margins
   * - ``records/engine_ir.rst``
     - E9, E11
     - straps of its own over the register file
   * - ``records/engine_proofs.rst``
     -
     - spare flops on the ungated clock for ``equiv`` and ``rtl``
   * - ``records/top_abstract.rst``
     - T1 to T3
     - the engine's model at the top
   * - ``records/top_route.rst``
     - T8 to T10
     - views of the final engine, clock rules off at global routing, the
       engines' supply
   * - ``records/top_clock_engine_sinks.rst``
     - T8
     - engines as sinks of the top's tree
   * - ``records/top_clock_early_branches.rst``
     - T9, T10
     - early branches for the engines
   * - ``records/top_clock_route_balance.rst``
     - T11, T12
     - gate balance on a first global route
   * - ``records/top_clock_east_strip.rst``
     - T13
     - branches of their own for the east strip
   * - ``records/top_route_timing_hook.rst``
     - T13
     - no timing hook after detailed routing
   * - ``records/top_clock_south_trunk.rst``
     - T14
     - the south strip trunk, repair margins
   * - ``records/top_fix_stage.rst``
     - T14
     - the fix stage on the routed top
   * - ``records/b_step_eco.rst``
     - E9, T7
     - first tries of the B-stepping ECOs
   * - ``records/release_1_0_vias.rst``
     - B-E14.2, B-T14.2
     - the land stage, and landings that the B stepping keeps
   * - ``records/release_1_0_removed_cell.rst``
     - release 1.0's B engine, B-E17
     - ``spare_out``'s tie cell keeps a net
   * - ``records/engine_land_stage.rst``
     - E15
     - the engine's land stage
   * - ``records/engine_stub_tracks.rst``
     - E15, E16
     - stubs only on M2 tracks
   * - ``records/engine_landings_apart.rst``
     - E16, E17, B-E17
     - each landing on one point apart from the others
   * - ``records/top_fix_balance_spef.rst``
     - a test top before T15
     - gate balance on the routed SPEF first, clock pins left to the tree
   * - ``records/top_land_stage.rst``
     - T15
     - the top's land stage and its passes
   * - ``records/top_balance_rounds.rst``
     - T15, T16
     - one gate-balance round a session on extracted parasitics
   * - ``records/top_port_hold_buffer.rst``
     - T15, T16
     - no hold buffer on an input port's net near setup
   * - ``records/top_land_partition_nets.rst``
     - T16
     - nets to the engines' pins are metal that stays
   * - ``records/top_port_path_swap.rst``
     - T16, T17
     - SLVT on input-port paths near setup
   * - ``records/b_top_flag_path.rst``
     - B-T15 to B-T17
     - the NaN flag's long runs on M6 and M7
   * - ``records/b_timing_notes.rst``
     - B-T16, B-E18, B-T17
     - the B scripts' notes on extracted parasitics
   * - ``records/mutants.rst``
     - E14, T14
     - surviving mutants

Softmax repair layout
---------------------

A softmax row of values beyond 45,426 in magnitude came out uniform in the
released design (``records/softmax_wide_rows.rst``). The repair changes the
engine's RTL, so both levels are laid out again from an empty build folder,
the B stepping's ECO is made again on the new base, and all four levels are
signed off again with the project's checks, which now also run on the B
revision. ``make signoff GRADES=1100`` (``scripts/signoff_all.sh``, 8
threads for each flow step, 4 for each sign-off run) ran first at
``cd710a0``. Its engine land stage failed on one corner spacing, so the run
was stopped, the land stage was mended (``0007964``, section "Runs", row
E19) and the stage run again, and the release run was started again at
``0007964``, where the engine's stages up to its views were up to date::

    == 21:01:28 make engine: passed (0 min)
    == 21:01:29 make engine-abstract: passed (0 min)
    == 21:01:29 make signoff-run LEVEL_CONFIG=smu_engine
    == 21:01:29 make top
    == 21:35:02 make signoff-run LEVEL_CONFIG=smu_engine: passed (33 min)
    == 21:35:02 make eco-engine
    == 22:13:40 make eco-engine: passed (38 min)
    == 22:13:40 make signoff-run LEVEL_CONFIG=smu_engine_b
    == 22:45:34 make signoff-run LEVEL_CONFIG=smu_engine_b: FAILED (31 min)

The B engine's run failed ``record`` alone, on the synthesized cell count of
the repaired RTL (33,670 against 32,999 within 660), and was run again on the
same databases with ``SIGNOFF_ARGS=--record`` (SIGNOFF PASS, 29 checks). The
top was in its fix stage when this was written.

The 1.2 GHz grade's engine was started beside it (``make engine GRADE=1200``)
and held part of the time while the released grade's steps ran. Its land
stage stopped in the stub step on DRT-0255 (no path for
``u_p2_datapath/u_requant/net2968``), so GE4 has no final database.

Release 1.1
-----------

Release 1.1 (tag ``v1.1``) lays the base out for its metal-only change. Its
figures in the README's table come from one run of ``make signoff`` in one
piece at ``8f5ebd7``, which gave E18, T17, B-E18 and B-T17.

The run in one piece
~~~~~~~~~~~~~~~~~~~~

We made a fresh clone of ``8f5ebd7`` with build/ a link to an empty cache
folder and ran ``make signoff SIGNOFF_ALL_JOBS=6``, with 8 threads for each
flow step and 6 for each sign-off run, on 15 cores. It started at 12:20:52 UTC
on 23 December and ended at 15:33:02 with "every step passed", 3 hours 12
minutes in all (log of each step under ``build/signoff/steps/``). Nothing was
pulled into it or run again.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make engine`` (E18)
     - 64 minutes (land stage included)
     - land stage as in E18's first build: 3,094 of 3,111 pins landed, 937
       stubs, 17 outputs open, every landing on an M2 track and apart from
       the others; the open outputs have no place for a stub
   * - engine views
     - 1 minute
     -
   * - engine sign-off
     - 9 minutes
     - SIGNOFF PASS, 29 checks passed, figures equal to E18's first run
       (``smu_engine_e18_signoff.txt``)
   * - ``make eco-engine``, B engine sign-off (B-E18)
     - 12 and 8 minutes
     - 52 spares, 152 nets to route (52 new), 23 of 23 old landings back, no
       M1 change. The ECO's notes, now on its extracted SPEF: scale stage
       +78.9 ps at SS (hold 34.0 ps at FF), NaN flag into its flop +323.1 ps
       (hold 49.3 ps), ``spare_out`` +237.8 ps. SIGNOFF PASS, 30 checks
       passed, ``frozen`` with M1 frozen and no ``except``: 0 changes to
       ports, clock tree, placement and base layers, no cell added, removed,
       resized or moved, 153 nets routed again, layer/M1 0 changes
       (``smu_engine_b_e18_signoff.txt``)
   * - ``make top`` (T17)
     - 78 minutes (fix and land stages included)
     - fix stage: balance round 1 from setup -0.8 ps and hold -7.9 ps (36
       nets changed), round 2 from +16.9 ps and -5.1 ps (70 nets); fix
       session from +2.8 ps and -3.8 ps: 6 cells on 26 paths from input ports
       within 40 ps of setup swapped to SLVT (worst such path then +55.8 ps),
       no hold buffer taken off an input port, 9 slew buffers, 53 delay
       buffers on 42 endpoints. Land stage: 604 stubs, 56 nets in their way
       routed again; check: 2,113 of 2,121 pins landed, 596 stubs, 8 outputs
       open
   * - scan shift
     - 5 minutes
     - 4 of 4 and 20 of 20 chains
   * - flat timing
     - 8 minutes
     - passes; SS func setup +2.5 ps, hold +4.5 ps
   * - top sign-off
     - 23 minutes
     - SIGNOFF PASS, 30 checks passed: setup +2.5 ps at SS, hold +10.4 ps at
       FF, TT setup +136.5 ps, FF setup +183.5 ps
       (``smu_top_t17_signoff.txt``)
   * - ``make eco-xor``
     - 9 minutes
     - empty on M1 and below at both levels
   * - ``make eco-top``, B top sign-off (B-T17)
     - 9 and 30 minutes (5 of the 30 waiting for the top's sign-off run)
     - 28 spares, 93 nets to route (28 new), 8 stretches of the flag nets'
       guides moved to M6 and M7, 12 of 12 old landings back, no M1 change;
       NaN flag from the engines to ``read_data`` (``u_engine3/spare_out`` to
       ``u_regs/read_data[1]``) +15.7 ps at SS in the ECO's notes on its
       extracted SPEF. SIGNOFF PASS, 31 checks passed, ``frozen`` with M1
       frozen and no ``except``: 0 changes to ports, clock tree, placement
       and base layers, no cell added, removed, resized or moved, 93 nets
       routed again, layer/M1 0 changes; setup +2.5 ps and hold +10.4 ps,
       T17's own paths (``smu_top_b_t17_signoff.txt``)
   * - other project checks
     - under a minute each
     - floorplan, landings, layout, clock report, reset and
       ``eco-untouched`` pass (``project_checks_t17.txt``)

The sign-off runs take turns, and their times include their deck runs.
E18 and B-E18 came out as in the earlier runs of those names, with equal
sign-off figures. T17 is T16's flow with the fix stage's port-path swap
(``df37068``, ``24f9d64``, ``records/top_port_path_swap.rst``). B-T17 is the
B stepping on it with the flag nets' upper-layer guides and the B scripts'
timing notes on extracted parasitics (``c2f2e58``,
``records/b_top_flag_path.rst``, ``records/b_timing_notes.rst``).

``make handoff`` in the same checkout afterwards (15:34 to 15:38, 4.5 minutes)
found every flow stage up to date by its stamps and wrote the 44 views from
the run's databases. ``make ci`` passed in a fresh clone with an empty HOME at
``8f5ebd7`` (12 passed, 0 failed, 13 minutes, beside other runs). Up to the
release only documents, run excerpts and pictures changed after it.

Two probes on the run's sign-off databases (OpenROAD, the func SDC,
propagated clocks, each database's SS SPEF; not a project script) give the
following. T17's worst setup path gives the same +2.5 ps: the launch flop
``u_drain/count[1]`` is clocked at 574.5 ps, 54.4 ps of it in the leaf pad
``clk_leaf_pad_142`` that the fix stage's leaf balance put ahead of
``clkbuf_leaf_38_clk_regs``, and the capture flop ``u_drain/entry[1][172]`` at
486.1 ps (its leaf pad ``clk_leaf_pad_75`` 30.6 ps), 88.4 ps earlier, of which
38.2 ps come back as reconvergence pessimism. The leaf balance pads without a
setup guard. A setup guard in the balance, or a leaf of its own for the
drain's count, was not tried in release 1.1. On E18, the requantizer's scale
stage has +543.3 ps at SS on ``block_sat_q`` and +567.1 ps on
``block_scale_q[0]`` in the base.

An earlier run of the same kind at ``24f9d64`` passed every step up to the B
top's sign-off, whose result was lost when the machine was replaced, so it is
not quoted. Its figures up to there equalled these. Its first three starts
had been stopped by their own process group and started again.

The first run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's first run gave E18, B-E18, T16 and B-T16. It was ``make
signoff`` in a clean checkout (build/ a link to an empty cache folder),
started at ``7e2262b`` at 02:38 UTC. ``5126f06``, ``46d4cd4`` and ``fb0751e``,
which changed the top's fix stage and documents only, were pulled into it
before ``make top`` started at 03:57.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make engine`` (E18)
     - 77 minutes; land stage: 3,094 of 3,111 pins landed, 937 stubs, 17
       outputs open (E17's counts); flow report setup +27.0 ps
   * - engine sign-off
     - SIGNOFF PASS, 29 checks passed (``smu_engine_e18_signoff.txt``)
   * - ``make eco-engine``, B engine sign-off (B-E18)
     - 52 spares, 152 nets, all 23 old landings back, no M1 change; SIGNOFF
       PASS, 30 checks passed, ``frozen`` with M1 frozen and no ``except``
       (``smu_engine_b_e18_signoff.txt``)
   * - ``make top`` (T16)
     - 41 spare groups (one more in the west strip). Fix stage: balance
       round 1 from setup -0.8 ps and hold -7.9 ps, two gates padded (68.4 ps
       off at worst), 18 leaves padded; round 2 on the extracted SPEF from
       setup +16.9 ps and hold -5.1 ps, one gate shortened, 48 leaves
       padded; fix session from setup +2.8 ps and hold -3.8 ps, no hold
       buffer on an input port, 9 slew buffers, 53 delay buffers on 42
       endpoints; passes: one dropped, three line ends extended. The land
       stage's stubs step then stopped (DRT-0215, DRT-0218,
       ``records/top_land_partition_nets.rst``)
   * - land stage again (``8d56811``, ``make smu_top-land`` in the same build)
     - 434 pins landed again on 116 nets, 604 stubs with 56 nets in their
       way routed again, two passes; check: 2,113 of 2,121 pins landed, 596
       stubs, 8 outputs open; flow report setup +2.5 ps, hold +8.7 ps
   * - top sign-off
     - first run, stopped after its ``slack`` check: that check failed only
       on the pending row of T15's hold, under which nothing failed; with
       the row removed (``12b0ca7``), the whole run: SIGNOFF PASS,
       30 checks passed: setup +2.5 ps at SS, hold +10.4 ps at FF
       (``smu_top_t16_signoff.txt``)
   * - ``make eco-top``, B top sign-off (B-T16)
     - 28 spares, 93 nets, all old landings back, no M1 change; SIGNOFF OPEN:
       setup -26.9 ps at SS on ``u_engine3/spare_out`` to
       ``u_regs/read_data[1]`` under its pending row
       (``smu_top_b_t16_signoff.txt``)
   * - project checks
     - floorplan, landings, layout (west strip 21.6 um), clock report,
       scan shift (20 of 20 chains), reset, ``eco-xor`` and
       ``eco-untouched`` pass; flat timing misses setup by 4.3 ps at SS on
       two ``wb_ready`` endpoints (``project_checks_t16.txt``)

The steps after the land stage ran from a driver of their own with
``scripts/signoff_all.sh``'s steps, the two top sign-off runs side by side.
A kill sent to the driver's process group, meant for the first top sign-off
run once its ``slack`` check had failed only on the stale row, also ended
``eco-xor`` and flat timing while they ran, before ``eco-untouched`` and the
B top's sign-off had started. The four ran from a second driver.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``, runs E14 and T14) stays signed off at the base
revision from ``make signoff`` in one piece from a clean checkout. Its B
stepping failed ``frozen`` on M1 (``records/release_1_0_vias.rst``). Its
figures are the E14 and T14 rows above and the release's own README. The
release run took about four hours, with 4 threads for each sign-off run.

RTL freeze
----------

The two-lane RTL is frozen at commit ``628cbad``. The routed engine's standard
cells cover 55.8% of its core less the macros (runs E12 and E14), against the
56% the floorplan asks for, so the outline of 140.4 by 93.15 um (13,078 um2)
stands. Later RTL changes need a reason from a report, a review or a failing
test.

Closed items
------------

- Release 1.1 at both levels and both revisions, from ``make signoff`` in
  one piece from a clean checkout at ``8f5ebd7`` (section "Release 1.1"):
  E18, T17, B-E18 and B-T17 give SIGNOFF PASS, ``make eco-xor`` is empty on
  M1 and below at both levels, ``make eco-untouched`` passes, and flat
  timing, scan shift, layout, floorplan, landings and reset checks pass on
  the run's databases (``project_checks_t17.txt``); ``make handoff`` wrote
  the 44 views from them. Every signal pin of the spare cells, the revision
  tie cells and the tie cells that drive a port lands on one V1 via inside
  the pin, on an M2 track and apart from the other such landings, and each
  open spare output has a net and a 40 nm M2 stub
  (``flow/common/landings.tcl``, ``eco/README.rst`` section "Landings in the
  base").
- Release 1.0's base revision at both levels, from ``make signoff`` in one
  piece from a clean checkout (tag ``v1.0``).
- The B engine on the landed base (B-E18): ``frozen`` passes with M1 frozen
  and no ``except``, no cell added, removed, resized or moved; every pin
  that had a V1 via in the base lands on it alone.
- The B top (B-T17): ``frozen`` passes on M1 with no ``except``. Its NaN flag
  read path, which missed by 26.9 ps on B-T16, has +15.7 ps in the ECO's
  notes: ``eco/b_guides.tcl`` moves every straight stretch of the flag nets'
  route guides longer than 20 um to M7 or M6 (19.3 and 36 ohm/um on M5 and
  M3 against 11.9 to 12.5 on M6 and M7), and the B scripts' timing notes
  now read the extracted SPEF back (``eco/b_parasitics.tcl``;
  ``records/b_top_flag_path.rst``, ``records/b_timing_notes.rst``).
- Flat timing at SS in func (T16 -4.3 ps on two ``wb_ready`` endpoints): the
  top's fix stage swaps to the SLVT flavor every cell on a path from
  ``drn_valid``, ``drn_data`` or ``wb_ready`` within 40 ps of setup (6 cells
  on 26 paths in T17, worst such path then +55.8 ps), with no wire changed;
  flat timing on T17 passes with setup +2.5 ps and hold +4.5 ps at SS
  (``records/top_port_path_swap.rst``).
- Release 1.0's B vias sorted at both levels: its base and B databases were
  built again from tag ``v1.0`` (the B ECOs with the scripts of ``896e434``),
  ``frozen`` gives the same 91 and 55 changes, and ``scripts/frozen_vias.tcl``
  sorts every differing via by the pin it stands on
  (``records/release_1_0_vias.rst``): at the top 112 new and 52 gone on 55
  nets, of them 52 pins that took another point of their base via's pin, 28
  spare outputs with no base via and 32 pins with M2 shapes of their own
  given a V1 via.
- ``cells_removed = 1`` in release 1.0's B engine: release 1.0's engine and B
  engine were built again from tag ``v1.0`` (same ``frozen`` figures: 91 M1
  changes with the same first five, ``cells_removed`` 1). The start and
  final cell lists that ``frozen`` writes hold the same 80,010 instances at
  the same places once the escaped separator of 373 clock-tree names is read
  alike, and no clock-tree cell differs otherwise. The one instance whose
  state changes is ``_404__5``, the TIELOx1 that drove ``spare_out`` in the
  base: the B netlist keeps it with no pin connected. The check names no
  cell, so this is the only candidate found, not its printed item. Release
  1.1 keeps that tie on a net of its own (``spare_out_tie``), and B-E18
  counts 0 (``records/release_1_0_removed_cell.rst``).
- T15's hold miss (-41.7 ps at FF in the gamma/beta store): traced to the fix
  stage's gate balance, whose second and later rounds in one session timed
  each new pad without the wire of its input net (the net's SPEF named the
  gate's pin), so the store's gate got seven pads. The fix stage now
  balances one round a session, routes and extracts the result
  (``flow/smu_top/fix_balance.tcl``, ``fix_extract.tcl``) before the next,
  and its corner passes route both nets of a router violation
  (``flow/smu_top/fix_pass.tcl``); T17's hold at sign-off is +10.4 ps
  (``records/top_balance_rounds.rst``, which also gives the test on a copy
  of T15's routed top).
- The top's west strip spare reach (T15: ``wire6509`` 33.8 um from a group):
  the top's spares now cover every free place of the strip
  (``SMU_SPARE_COVER_WEST``, one group more); T17's worst cell is 21.6 um
  from one.
- The top's land stage on nets to the engines' pins: such a net is metal that
  stays, never a net in a stub's way (``8d56811``, after an earlier run's
  stop on DRT-0218; ``records/top_land_partition_nets.rst``).
- The engine's figures (``records/engine_setup.rst``), two lanes per engine
  with the review rows V1 to V4, and the cell counts at four and two lanes
  (``records/engine_size.rst``).
- Engine IR at its cause (register-file straps, ``records/engine_ir.rst``),
  equiv and rtl (spare flops on the ungated clock,
  ``records/engine_proofs.rst``), and clock slew.
- Views and build order: the top is laid out and signed off on the final
  engine's views by make dependency, each corner's view written in a session
  of its own, without driving cells and with a 150 ps transition limit on
  every input.
- Top port-register skew and clock slew (``records/top_clock_east_strip.rst``,
  ``records/top_clock_south_trunk.rst``): the writeback registers in the east
  strip and the register block's clk leaves in the south strip hang on
  repeated branches of their own, padded to the other registers' mean, and
  late clock gates move up the tree on the first global route.
- The B stepping's M1 scheme, held nets and routing: each touched instance
  routes on access points of its own, every untouched net is routed as in
  the base (``make eco-untouched``), and a last step extends a line end left
  at a corner spacing (``eco/README.rst``).
- Mutants: the survivors are listed with their reasons in ``tb/README.rst``.
- The top's scan chains 16 to 18 walk out and back and end in the west strip
  by their ``scan_out`` pins (``SMU_SCAN_RETURN``); the floorplan check passes
  on T17 and fails a chain that ends more than half the die from its pin
  (self-test). The scan-shift simulation passes 20 of 20 chains on T17.
- The supply connection after the floorplan that did nothing is gone; the
  floorplan document names the scan pins' edges as laid.
- The runs table renders, and CI renders every document with docutils.
- The project's own checks, each with a self-test on a damaged input:
  ``make scan-sim``, ``make check-layout``, ``make clock-report``,
  ``make flat-timing``, ``make eco-untouched``, ``make eco-xor``, the
  floorplan check, the land stage's check, the four-state reset check and
  ``scripts/ir_total.py``.

Open items
----------

- T17's setup slack at SS is +2.5 ps (T14 +14.1 ps), on ``u_drain/count[1]``
  to ``u_drain/entry[1][172]``, and 54.4 ps of its launch clock is the leaf
  pad ``clk_leaf_pad_142`` (section "The run in one piece"). The 1.2 GHz
  grade's top balances its leaves with a setup guard, set for that grade
  alone.
- 17 spare outputs of E18 and 8 of T17 have no stub (no place within the
  spacing rules), and those spares are left out of the pool.
- The spare flops' clock pins stay on their via as routed, whose pad may
  reach past the pin (22 in E18, 41 in T17). Routing a clock leaf again
  among the held nets stopped the router (DRT-0255). A respin never moves a
  spare flop off its clock, so these vias stay.
- Functional pins that a respin rewires (D pins, QN outputs feeding new
  logic) keep the base router's via wherever its pad lies. The B stepping
  lands them on that via alone, so M1 and V1 stay.
- The NaN flag of the B stepping crosses some 530 um of the top through
  eight spare cells, and its read path has +15.7 ps at SS in B-T17's ECO
  notes. It meets only because ``eco/b_guides.tcl`` moves the flag nets' long
  stretches to M6 and M7. A flag trunk of stronger spare buffers laid in the
  base along the engines' east edge would leave more margin (not tried).

Weaknesses
----------

- ``eco/b_guides.tcl`` hooks into the B top's ECO by renaming OpenROAD's
  ``global_route`` command inside that session.
- One flag net (``eco_b_none01_b3``) left its M7 guide for M3, M5 and M6, its
  M7 column being the one another flag net took.
- The B scripts' timing notes before ``c2f2e58`` read no wire parasitics
  (``eco_extract`` does not annotate the timer), so the B figures of earlier
  runs in ``records/`` from those notes are optimistic.
- The scale stage's base figure comes from a probe, not a project script.
- The engine's land-stage input changed after release 1.1's first E18
  (``8d56811``). The one-piece run built E18 with it, and its sign-off
  figures equal those of the first.
- The fix stage's leaf balance pads without a setup guard in release 1.1.
- The fix stage swaps threshold flavors, which rewrites the cells' wires in
  this OpenROAD, so their nets are routed again. It leaves out cells on nets
  of more than eight pins.
- The global route's repairs run at a 20% slew margin (GRT-0228 at 40%).
- The register port runs slow ``clk`` below its rating, because the
  interface bounds ``reg_ack`` in ``reg_clk`` cycles alone.
- The top clock nets route without the tree builder's double-spacing rule
  (GRT-0228 with it).
- The access-point scheme gives ``dbAccessPoint_create`` its index through a
  Tcl command named after the number.
- The line-end step does not look at obstructions inside cells or macros.
- The land stage overrides ``eco_violation_list`` inside
  ``flow/common/landings.tcl``, and its passes route nets that the stage had
  not routed, so it can move functional nets beside the respin's cells.
- ``duplicates --change --base 41d3961`` on an earlier change pairs the
  opening lines of ``flow/smu_top/fix_balance.tcl`` and ``fix.tcl``, and the
  end of ``flow/smu_top/fix_pass.tcl`` with ``eco/corner_route.tcl``. The
  pass-dropping loop of the ``Makefile`` now serves both fix sessions from
  one macro, but the land stage's and the B stepping's rules keep copies of
  it. ``duplicates`` also lists repeats between
  ``flow/smu_top/cts/east_spine.tcl``, ``flow/common/early_branch.tcl`` and
  ``gate_balance.tcl``, inside ``eco/spare_eco.tcl``, and between
  ``eco/b_pass.tcl`` and ``eco/corner_route.tcl``. They were left as they
  are. ``duplicates --change --base ac4f2de`` found no repeat added since.
- ``duplicates --change --base aea35e6`` on the speed grade's change pairs
  the opening and closing lines of ``flow/common/leaf_slew.tcl`` with those
  of ``flow/smu_top/fix.tcl`` and ``fix_balance.tcl``, the leaf balance's
  setup guard with the gate balance's slack gathering in
  ``flow/common/gate_balance.tcl``, and the nearest-flop search of
  ``flow/smu_top/report_flag_hook.tcl`` with ``scripts/check_cells.tcl``.
  The gate balance was left as it was so that the released levels' flow
  stays byte for byte as rebuilt; the others were left too.
- The leaf step's pass loop in the ``Makefile`` is a fourth copy of the
  pass-dropping loop. The grade's settings files are hashed with the
  synthesis stage, so a change to them reruns the level from synthesis even
  where a setting acts at a later stage.
- The scale stage's max delay for the grade stays in the routed database's
  SDC (``6_final.sdc``), which the land stage and the views read; it is
  tighter than the clock's and sign-off reads only the committed SDC.
