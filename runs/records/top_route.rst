Top routing on the engine's clock-tree views
============================================

Run T8 placed and routed the top on the views that ``flow/common/abstract.tcl``
wrote from run E9's clock-tree database, so that the top could start while the
engine routed. Global routing needed 18 extra iterations to clear its overflow,
and its repair inserted 1,941 hold buffers and left 383 setup endpoints.
Detailed routing took 80 minutes on 4 threads and ended with no violation.
The GDS holds E9's final engine GDS four times.

The sign-off run read the views of E9's final database instead, and found:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - lvs
     - 3 shorts into ``u_engine0``, ``u_engine2`` and ``u_engine3``
     - the clock-tree abstract's LEF lacks the obstructions of the routed
       engine (12 layers differ, check ``macros``), so the top routed where
       the engine has wires
   * - slack, setup
     - -163.3 ps at SS, 217 endpoints
     - ``scan_in`` pins on the north edge drive the scan inputs of
       ``u_engine0`` 400 um south within the functional port budget; slews of
       up to 650 ps on those wires (check ``electrical``)
   * - slack, hold
     - -63.2 ps at SS, -35.2 ps at FF
     - engine outputs into ``u_p2_ctrl``, repaired against the clock-tree
       views, whose latency is some tens of ps off the routed engine's
   * - clocks
     - port skew 63.6 ps (at most 45.5), clock slew 202 ps at TT
     - the writeback registers behind their clock gate
   * - ir
     - VDD 2.93%, VSS 2.73% (at most 2.0%)
     - worst inside ``u_engine3``, the engine's own drop
   * - crossings
     - 1,937 unlisted
     - the configuration named ``u_regs.request`` where the netlist has
       ``u_regs.u_port.request``; corrected

DRC, antennas, routing, grid, placement, structure, ``equiv``, ``rtl``,
gatesim, power, corners and parasitics pass.

Flat timing (``make flat-timing`` on E9's and T8's final netlists and SPEF)
agrees inside the engine with the engine's own run (-28.1 ps at SS) and reads
-173.9 ps of setup and -127.5 ps of hold across the engine boundary at SS in
the functional mode, worse than the top's run on the engine's views.

The next top run starts from synthesis on the views of E9's final database.
The scan pins would move next to the engines' scan pins, and the writeback
clock branch needs balancing by hand; neither has been tried yet.

Two-lane top: global routing stopped by GRT-0228 (T9)
-----------------------------------------------------

Run T9, the first top on the two-lane engine (E11's views), stopped in the
repair after global routing, at the first incremental route of the repaired
nets::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (20, 365) usage=65535 limit=3300

The edge lies by the clock port, in the gap between the second and third
gamma/beta macros, where the tree's root buffers, the engines' branch roots
and the padding buffers of the tree stand among some 1,200 cells. The tree's
22 root and trunk nets carry the tree builder's double-spacing rule, and a
usage of 65535 is a counter that has wrapped. With the rules taken off those
nets before global routing (``flow/smu_top/pre_global_route.tcl``), the same
clock-tree database routed globally with no overflow, its setup repair ended
at -11.3 ps (27 endpoints in the writeback registers) and its hold repair at
+15.0 ps with 3,831 hold buffers. We did not find what in the rules makes the
router wrap, so the rules stay off at the top. The clock nets then route at
normal spacing, which the sign-off run's clock-slew and timing checks judge.

Two-lane top: the engines cut off the supply (T10)
--------------------------------------------------

To shorten the current's run along the engines' M6 straps, T10 gave the
engines' grid M7 straps of its own at 2.7 um. pdngen then cut the core's M7
straps, which are the supply pins, over the engines, and the engines' straps
touched no pin. T10 routed with no violation, but the flow's final report
stopped on the supply check::

    [WARNING PSM-0039] Unconnected instance u_engine0/VDD at location (110.700um, 51.657um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The engines' grid now only connects its M6 pins to the core's M7 straps, as
in T8, and the core's M7 pitch is 5.4 um everywhere, which halves the run
along the M6 straps against T8. A grid check on T10's floorplan with that
script found every shape of both nets connected. pdngen does not take
``-pins`` for a macro grid, so the finer pitch over the engines alone was not
kept. T11 repeats T10 from the floorplan with this grid.
