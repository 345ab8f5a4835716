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
