Engine size at first synthesis, four and two lanes
==================================================

The first synthesis of ``smu_engine`` at four lanes (909 ps, slow corner,
hierarchy kept) gave 59,586 cells with 5,565 flops and 7,320 um2 of standard
cells, against the plan's estimate of 24,000 cells. The top's own logic came to
23,680 cells with the engine as a black box. The unit would have had about
4 x 59,586 + 23,680 = 262,000 cells against the planned 110,000.

We first kept four lanes on the reasoning that the slot width (``8*LANES + 12``
bits) followed ``LANES``. That was wrong: the 176-bit streams carry four
elements in each 44-bit slot whatever the engine's width, so an engine of two
lanes takes each slot as two engine beats. ``LANES`` is the parameter that sets
the size, its range is 2 to 8, and 2 is the value in the range nearest the
planned size. Even a linear scaling of every engine cell would give about
143,000 cells for the unit, so two lanes still leave it at least 30% above the
plan.

The first synthesis at two lanes (commit 0406974, the flow's synthesis in run
E10, same settings) gave 34,264 cells with 4,356 flops and 4,311 um2 of
standard cells, 57.5% of the four-lane count. The ratio is above one half
because the block buffer, the register file's port logic, the row sequencer and
the statistics registers do not scale with the lanes. The two-lane count is the
engine's planned size from here on, and 24,000 stays as the original estimate.
Nothing was added or removed to reach a count.

.. list-table::
   :header-rows: 1

   * - level
     - lanes
     - cells
     - flops
     - area (um2)
   * - smu_engine
     - 4
     - 59,586
     - 5,565
     - 7,320
   * - smu_engine
     - 2
     - 34,264
     - 4,356
     - 4,311
   * - smu_top (own logic, four-lane design)
     - 4
     - 23,680
     - 3,742
     - 3,034

The engine's outline was derived again from the two-lane netlist for 56%
standard-cell density after routing (140.4 by 93.15 um); the derivation is in
the floorplan document.
