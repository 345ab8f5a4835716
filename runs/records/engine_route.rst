Engine routing and the timing ECO
=================================

Run E9 took run E8's placement through the clock tree, global and detailed
routing and the final report on 8 threads. The tree put the register clock
pins between 440 and 500 ps at SS with placement parasitics, and hold repair
after the tree inserted 5,754 buffers, most of them on shift paths between
chain neighbours on different leaves (``scan_en`` is left free in the flow so
that shift paths get hold repair).

Global routing had no overflow. Its repair took 39 minutes (22 of them in
``repair_design``) and left::

    final |  3 | 1586 | 317 | 19 | 162 | +0.3% | -36.551 | -10864.8 | -207.8 | 16 | .../product_high[26]
    [INFO RSZ-0032] Inserted 180 hold buffers.   (hold +15.0 ps)

Detailed routing took 69 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 275548 um.
    [INFO ANT-0002] Found 0 net violations.

The first sign-off run on that database passed placement, macros, grid,
routing, antenna, DRC, LVS, structure, crossings, electrical, parasitics,
corners, power, gatesim, bench, coverage and mutants. It failed on:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup/func/SS
     - -28.1 ps, 10 endpoints, TNS -87 ps
     - the pass-2 product registers, short after extraction with via
       resistance, which the flow's own extraction leaves out (it read
       +43.5 ps on the same database)
   * - clocks, slew at TT
     - 66.2 ps on 2 of 6,015 pins (at most 60)
     - one leaf of the ``u_row_seq`` scale-word registers
   * - ir
     - VDD 2.65%, VSS 1.81% (at most 1.0%)
     - the worst point is on the register file (``u_scales/u_macro``)
       on the south edge
   * - rtl
     - 969 of 6,034 registers differ or are unmatched
     - all in the pass-2 lanes' normalization stages, see below
   * - equiv
     - 20 spare flops undecided
     - spare scan flops that the synthesized netlist lacks

A repair inside the route stage was tried first: ``repair_timing`` on the
flow's extraction, incremental global routing of the 1,038 nets that the new
and resized cells touched, and detailed routing. Global routing reported
congestion (GRT-0115), and detailed routing of the ECO started at 568,011
violations. It was stopped, and the approach dropped.

A timing ECO by threshold voltage was tried next. It read the sign-off run's
SS and FF SPEF and let ``repair_timing`` swap cells only (``-sequence
vt_swap -skip_pin_swap``), since ASAP7's LVT, RVT and SLVT cells share their
footprint. It swapped 72 cells (two size-ups it also made were undone), the
cells left on paths within 5 ps went to SLVT (15, and 3 more undone because
they broke hold), and the leaf buffer of the worst clock pins went to SLVT.
On the sign-off parasitics its own timing went from -28.1 to +6.0 ps of setup,
with hold at +0.1 ps. The sign-off run on the result (TT clock slew 62.0 ps)
then found 232 nets open in routing, LVS and parasitics: ``dbInst::swapMaster``
on the routed database had changed the wires of the touched nets, in a
session with the router's incremental mode on (without it the swap crashed in
``GlobalRouter::addDirtyNet``) and in a plain session alike. The ECO was
dropped, and the routed database before it stays the engine's final one. A
swap that keeps the wires (in the DEF, from which the GDS is written) is the
next thing to try.

The IR drop needs more straps or vias at the register file, which is a change
of the floorplan stage and a new run; it was not made in this session. The
``rtl`` check finds 321 registers of the RTL unmatched (the ``align_*``
registers behind the ``clk_align`` gate, whose flops do carry those names in
the netlist) and 564 that differ downstream of them. The testbench passes on
both netlists and the final netlist equals the synthesized one, so the
difference lies between the check's reading of the RTL and Yosys's; it is not
diagnosed yet.

The routed engine's standard cells cover 8,736.3 um2, 56.0% of the core less
the macros (``make check-layout``), which is the target, so the outline of
178.2 by 108.0 um stands at RTL freeze.
