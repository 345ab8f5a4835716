Top placement and the engine abstract
=====================================

The first placement of ``smu_top`` read the engine's timing model written from
its placed database, with ideal clocks. That model carried 2.4 ns of clock
latency at the engine's pins, and the top read -2,411.6 ps at every engine input
(``scan_in``, ``rst_n``, ``in_valid``, ``ctl_issue``). With the model written
from the engine's clock-tree database, each corner in a session of its own, the
top read -273.1 ps (TNS -24.3 ns, 492 failing endpoints, hold -110 ps with the
top's clocks still ideal).

The worst paths then lay in the shared unit's multiplier ring (-273 ps), whose
cells had spread over the west strip, the east strip and the channels between
the engines, on the ``wb_ready`` input to the writeback registers (-70 ps), whose
pin stood at the south end of the east edge, and on two scan outputs in the
functional mode (-188 and -104 ps), whose chains end far from the north edge.

Fix. The engine abstract is written from the clock-tree database. The west strip
was widened by 10.8 um, and the shared unit's cells are held to a region of
160 um of rows in its middle. The writeback pins form a band in the middle of
the east edge with ``wb_valid`` and ``wb_ready`` at its centre, and the
writeback port selects with ``wb_ready`` last. The scan outputs are not yet
fixed.

Result. With the wider strip, the centred writeback pins and the engine model of
run E7, the top placed at -41.2 ps (TNS -0.08 ns, 18 failing endpoints, run T7).
The worst paths left are the scan outputs in the functional mode (-41.2 and
-20.2 ps), one carry of the shared unit's multiplier (-5.1 ps) and the stall
into the drain port (-2.3 ps). Hold reads -132.1 ps because the top's clocks are
still ideal while the engine model carries its tree's latency. The top's own
tree has not been built yet.
