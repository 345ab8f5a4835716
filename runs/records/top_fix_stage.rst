Top fix stage on the routed database (T14)
==========================================

T14's sign-off run failed on its last misses, setup -4.8 ps at SS, hold
-4.7 ps at FF and 175 ps of slew at ``u_engine3/gb_data[48]`` against the
engines' 150 ps (``top_clock_south_trunk.rst``). They are for
``flow/smu_top/fix.tcl``, a stage on the routed database that puts delay
buffers at hold endpoints, a buffer beside each pin over its slew limit and
SLVT flavors on failing setup paths, and routes only the nets whose pins
changed, holding every other net as the B stepping's ECO does.

Its first run on T14 met setup (+13.9 ps), hold (+6.0 ps) and every slew
limit in a partial sign-off run, but the routing check found 41 corner
spacings and 5 spacing violations in ``u_shared`` and beside ``u_engine0``.

Cause
-----

The threshold swap rewrites a cell's wires in this OpenROAD, and the swapped
cells' nets had been held. The slew buffer at an engine pin crowded the
engine's obstruction, and beside the pin its own input read 331 ps.

Fix
---

The nets of swapped cells are now routed again, cells on nets of more than
eight pins are not swapped, and each slew buffer stands halfway between
driver and pin. That run routed 125 nets with no violation left (corner
passes 4, then 0), and the top passes its whole sign-off run.

.. list-table:: T14 after the fix stage, whole sign-off run
   :header-rows: 1

   * - figure
     - before the fix
     - after
   * - setup at SS
     - -4.8 ps
     - +14.1 ps
   * - hold at FF
     - -4.7 ps
     - +6.0 ps
   * - worst slew at the engines' inputs (SS)
     - 175 ps
     - 146.5 ps
   * - port-register skew at SS
     - 16.5 ps
     - 17.1 ps
   * - verdict
     - SIGNOFF FAIL (slack, electrical)
     - SIGNOFF PASS

What failed or went unchecked
-----------------------------

The stage leaves out cells on nets of more than eight pins, so paths through
them keep their flavor. T14 as fixed here is release 1.0's top.
