Engine timing at placement
==========================

Four placements of ``smu_engine`` led to the present RTL and settings. All
figures are at the slow corner with the SDC's 5% derates and 27 ps uncertainty,
ideal clocks, from ``runs/smu_engine_place.txt`` of each run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - E1
     - first RTL, LVT and RVT
     - -400.9
     - -91.9
     - 599
   * - E3
     - SLVT allowed
     - -210.3
     - -26.7
     - 262
   * - E4
     - first pass-2 retiming
     - -193.1
     - -30.0
     - 286
   * - E5
     - pass-1 and pass-2 RTL fixes, engine reset registered
     - -50.2
     - -1.5
     - 81

Cause. The worst paths of E1 to E4 were 27 to 31 cells deep and held long runs
of ``MAJx2`` cells, that is ripple carries, in the gamma and factor multiply
stages, the centring subtraction, the four-term sums of pass 1 and the input
stage's compare tree. One tag register also fanned out to every lane.

Fix. Pass 1 compresses its four-term sums 4:2 into carry-save pairs, ranks the
lanes on their element codes beside the scale add, and registers each lane's
distance to ``Q`` before alignment. Pass 2 keeps per-lane copies of the kind
decisions and the factor, splits the factor and gamma multiplies over two
stages, and forms ``|xa - mean|`` from two parallel subtractions. The SLVT
share stayed near 20% (limit 35%).

A tighter ABC target (750 ps in place of 909 ps) was set for E5 as well, but
the flow took the target from a ``clock_period.txt`` left by the first run, so
E5 was mapped at 909 ps. A fresh checkout mapped at 750 ps gave the same
56,734 cells, so the setting was dropped again.

A further change to the pass-2 lane (the factor copied once for softmax and
once for the norms, so that the operand select becomes one gate in front of
the partial products) looked 85 ps faster in a placement of the lane alone,
but the engine then placed at -173.1 ps (TNS -11.5 ns) in run E6, and the
change was taken back. Run E7 repeats E5 on the same RTL and settings.

After the clock tree and the post-tree repair, E5 reads -4.8 ps with 11
failing endpoints and +14.7 ps of hold (``runs/smu_engine_cts.txt``). At
placement it missed the -45 ps target by 5 ps, on the operand select in front
of the factor multiply and the gamma multiply, because the flow repaired setup
only after the clock tree. Run E8 adds a setup repair with ideal clocks after
detailed placement (182 cells resized, most of them to a lower threshold, and
7 buffers), and places at -2.5 ps with 6 failing endpoints and SLVT at 20.6%.

The requantizer's scale stage, which the B stepping lengthens, has 570 ps of
setup slack after the tree (``make scale-stage-report``, at least 500 kept).
