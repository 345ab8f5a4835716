The engine's stubs off the M2 tracks (E15, E16)
===============================================

``make eco-engine`` on E15 (four threads) planned every pin on its base
landing: 549 pins, 23 on vias whose pad reaches past the pin, 461 on vias
inside it, 65 on their own M2, none on a new point. The detailed router then
stopped in its first iteration with DRT-0255, no path between a pin and a
source point, first between ``spare_g16_4_NAND2x1_0/B`` and the landing of
``spare_g16_2_NOR2x1_1/Y`` at 3.915 59.805 um, in the crowded west edge by
the port registers, where an M3 wire runs over the stub.

The Makefile's ``eco_try`` then left out the spares of that connection (the
pin's cell and every spare within 1.5 um of the point) and ran the ECO again
from the base. Ten tries each stopped at a new place, most near the west
edge and two in the cluster by ``block_scale_q``, and with about 150 spares
left out the last one stopped in the router's second iteration. The cluster
has four XNOR2 cells, so an XNOR2 is now made of an XOR2 and an inverter
where none is free. No B database on E15 was written, and ``frozen`` was not
run on one. Our first guess at the cause, stubs without a way up to M3, was
wrong.

What the router reported
------------------------

One try with the router's maze log (``SMU_ECO_MAZE``, which passes
``-output_maze``) stopped at the same first place. The log lists the graph of
the worker. The landing of ``spare_g16_2_NOR2x1_1/Y`` at 3.915 59.805 um has
a V1 edge up to M2 and no M2 edge at all, and across the whole worker the M2
edges lie on y = 0, 45, 81, 117, 153, 189 and 225 nm modulo 270 only.

Cause
-----

Those are the platform's M2 tracks (``make_tracks.tcl``: seven a 270 nm row,
36 nm apart but for the rail's track), and 59.805 um is 135 nm into its
row. The stub placement took the first two entries of the track grid as one
36 nm pitch from 45 nm, which holds on every other row only. On the rows
between, every stub stood 18 nm off a track. The E15 check counts 467
landings off the tracks, all of them stubs on spare outputs, and every pin
in the ten tries' failures was one of them or sat beside one.

Fix
---

The land stage now places a stub only on a real M2 track, and its check fails
a landing off the tracks (``via off the M2 tracks``, seen failing on E15 with
467). E16 is the land stage again on E14's routed database with that fix.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - E15
     - E16
   * - landings off the M2 tracks
     - 467
     - 0 (check passed)
   * - pins landed, stubs, outputs open
     - 3,094 of 3,111, 937, 17
     - 3,095 of 3,111, 938, 16
   * - B engine's first route
     - DRT-0255 in the first iteration, ten tries with ``eco_try``
     - at the first try: 96 nets in 2.8 minutes, 5 router violations,
       every one of the 23 old landings back, no M1 change

What failed or went unchecked
-----------------------------

On E16 the B engine's passes left 6 violations on four nets
(``engine_landings_apart.rst``). E16 was not signed off.
