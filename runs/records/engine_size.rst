Engine size at first synthesis
==============================

The first synthesis of ``smu_engine`` at 909 ps (slow corner, LVT and RVT,
hierarchy kept) gave 59,586 cells with 5,565 flops and 7,320 um2 of standard
cells, against the plan's estimate of 24,000 cells and the locked figure of
48,000 (twice the estimate). The size check allows 1.5 times the locked figure
in the synthesized netlist, so 59,586 cells pass it. The top's own logic came to
23,680 cells with the engine as a black box, most of it the first, fully
pipelined shared unit (about 36,600 cells alone in a Yosys count), which was
then rewritten around one multiplier (about 9,500 cells).

``LANES`` sets the engine's size, but it also sets the slot width (``8*LANES +
12`` bits) of the 176-bit streams and the row period, so ``LANES = 2`` would
break the stream format and double the 1,040-cycle row period. It stays at 4.
The largest items are the eight exponent units (about 1,950 cells each) and the
pass-2 datapath with its block buffer (about 25,000 cells).

The engine's outline was therefore sized from the synthesized area for the
56% standard-cell density: 178.2 by 108.0 um (core 18,632 um2, macros
3,043 um2), in place of the plan's 135 by 82 um, which the synthesized cells
alone would have filled to 97%. The derivation is in the floorplan document.
The outline is to be set again at RTL freeze from the routed cell area.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2)
   * - smu_engine
     - 59,586
     - 5,565
     - 7,320
   * - smu_top (own logic)
     - 23,680
     - 3,742
     - 3,034
