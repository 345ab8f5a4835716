Runs
====

Every flow run that decided something, in order. Slack is at the slow corner
with the SDC's 5% derates and 27 ps uncertainty; placement runs use ideal
clocks and the clock-tree runs propagated ones. Hold at placement is before any
hold repair. Utilization is the standard-cell density of the specification
(every standard cell, spares and taps in, over the core less the macros). No
run has been routed in detail yet, so there are no DRC figures. The records in
``records/`` give the cause and fix of each step, and ``smu_*_place.txt`` and
``smu_*_cts.txt`` hold the latest reports.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - change
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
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
     - 70,092
     - 54.2%
     - 0%
   * - E2
     - engine
     - place
     - first pass-2 retiming
     - -368.8
     - -89.9
     -
     -
     -
     - 0%
   * - E3
     - engine
     - place
     - SLVT allowed
     - -210.3
     - -26.7
     -
     -
     -
     -
   * - E4
     - engine
     - place
     - shared unit and pass-2 changes
     - -193.1
     - -30.0
     - -4.4
     - 68,118
     - 52.7%
     - 20.8%
   * - E4
     - engine
     - clock tree
     -
     - -169.0
     - -23.8
     - +14.3
     - 74,944
     - 56.9%
     - 21.6%
   * - T1
     - top
     - place
     - engine model from its placement
     - -2,411.6
     -
     -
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
     - 62,293
     - 50.3%
     - 20.4%
   * - E5
     - engine
     - clock tree
     -
     - -4.8
     - -0.013
     - +14.7
     - 69,584
     - 54.7%
     - 19.6%
   * - T3
     - top
     - place
     - shared unit in a region
     - failed
     -
     -
     -
     -
     -
   * - E6
     - engine
     - place
     - factor copies per kind in the lane
     - -173.1
     - -11.5
     - -11.2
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
     - 62,293
     - 50.3%
     - 20.4%
   * - E7
     - engine
     - clock tree
     -
     - -4.8
     - -0.013
     - +14.7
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
     - 62,301
     - 50.3%
     - 20.6%

E7's clock-tree database also went through global routing with no overflow on
any layer (367,901 um of wire, M2 at 45% usage). The repair after global
routing (12 minutes) left -13.8 ps of setup on 9 endpoints (TNS -0.08 ns, all
in the pass-2 lanes) and inserted 161 hold buffers, after which hold was met
with +15.0 ps. Its detailed routing had 16,401 violations after the first
iteration (13 minutes on 8 threads, 18 GB) and 1,798 after the second, and had
not finished when these results were recorded, so no routed figures exist yet.

T3 stopped in detailed placement (DPL-0036 for 129 cells): a placement region
keeps every other cell out of its rows, so spares and repair buffers that
global placement had put there could not be legalized. The region was taken out.
E6 and T3 are in ``records/engine_timing.rst`` and ``records/top_abstract.rst``.
