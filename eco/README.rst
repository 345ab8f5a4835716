B stepping
==========

The B stepping adds two changes that wait for the customer's model sign-off.
Both are wired from spare cells that the base layout already holds, so the
respin changes only V1 and M2 upwards. No instance is added, moved or
resized, and the base RTL, flow and databases stay as they are.

Scale rule
----------

In the base, a block whose largest value would round above 448 under the
OCP MX scale keeps that scale and its maximum saturates to ±448. The B
stepping raises the scale by one instead, so the block keeps its precision
(an RMSNorm row of equal elements of 0.125 then reads 1.0, not 0.875). The
rule of the specification's requantizer section is used as it stands::

    X_out = clamp(e_max - 8 + 127, 0, 254)
    X_out + 1      where r_max == 8, ovf and X_out < 254
    saturated = r_max > 8 or (r_max == 8 and ovf and X_out == 254)

The element rounding is unchanged, since it reads the scale register. The
change sits in the scale stage of ``smu_requant`` (``block_max_q`` to
``block_scale_q``). The clamped scale on the D pins of ``block_scale_q`` is
incremented by an 8-bit ripple of alternating NAND and NOR stages whose
carry-in is ``block_ovf_q`` for a maximum of at least 0 with a clamped scale
below 254. The same carry-in clears ``block_sat_q``, so a raised block is not
counted in ``SAT_BLOCKS``. This takes 29 cells, 22 of them from the cluster
by the scale register and seven from the spare group next to it.

Note that by the arithmetic of the specification no legal input saturates
under this rule. The largest output value stays below 2^134 (a LayerNorm or
RMSNorm row with one large element reaches 64 times the largest gamma), so
no block needs a scale above 253 and ``SAT_BLOCKS`` stays at zero.

NaN-scale flag
--------------

Each engine registers, on the ungated clock, whether the row beat that its
port register holds has a NaN block scale (0xFF) in a non-empty slot, and
drives it on ``spare_out``. The flop runs on the ungated clock because pass 1
takes beats while pass 2 is stalled. The top ORs the four engines' flags into
bit 1 of ``STATUS``.

.. list-table:: STATUS in the B stepping
   :header-rows: 1

   * - bit
     - name
     - access
     - description
   * - 0
     - ``LOAD_IN_GROUP``
     - RW1C
     - as in the base
   * - 1
     - ``NAN_SCALE``
     - RW1C
     - a row beat of some engine had a NaN block scale. A flag that arrives
       in the cycle of a write of 1 keeps the bit set.

In the engine the flag takes ten spare cells by the ``beat_scale`` registers,
and an inverter and a spare scan flop of the ungated clock tree 62 um from
the pin. The flop's QN drives the pin and the next flop of its scan chain. The pin's tie cell is
left without a load. At the top, two NOR gates next to the engines, a
decode of the ``STATUS`` access and the sticky bit take 29 spare cells and
one spare flop by the register block, and ``read_data[1]`` of the register
block takes the bit where ``STATUS`` is read.

Applying it
-----------

``eco/b_step.patch`` holds the change to the RTL, the reference model, its
unit tests, the case generator and the testbench. It applies with
``patch -p1`` to a copy of ``rtl``, ``tb``, ``tests`` and ``model``. The
testbench takes the folder of its cases from ``+cases=``, so that the
patched copy runs with its own cases. ``eco/smu_engine_b.json`` and
``eco/smu_top_b.json`` describe the patched design for sign-off.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make eco-sources``
     - copies the sources to ``build/eco/sources``, applies the patch and
       generates the cases again
   * - ``make eco-engine``
     - synthesizes the patched engine for the equivalence proof, runs
       ``eco/smu_engine_b.tcl`` on a copy of the routed base database and
       writes the final database and GDS of the ``b_step`` variant under
       ``build/eco/orfs``
   * - ``make eco-top``
     - writes views of the B engine, synthesizes the patched top against
       them and runs ``eco/smu_top_b.tcl`` on the routed base top
   * - ``make eco-xor``
     - XOR of the base and B GDS of both levels on every layer but V1 and
       M2 upwards (``eco/gds_xor.py``), which must be empty
   * - ``make eco-xor-selftest``
     - the XOR must pass on the base against itself and fail on a copy with
       one standard cell moved by a site (``eco/gds_move_cell.py``)

The base databases are those of ``FLOW_smu_engine`` and ``FLOW_smu_top``.
Each ECO script finds its registers and spares by name, takes for every gate
the nearest free spare that makes its function (a NAND from an OAI21 with
two inputs joined, a NOR from an AOI21, at a cost of 3 um), moves the spare's
inputs from its tie net to the logic, and moves the D pins of the changed
registers to the new nets. The global router's incremental mode is opened
before the edits, every touched net loses its wires, and the global and
detailed routers then route only those. The database is written as
``6_1_fill.odb`` of the variant, from which the flow's final report and GDS
steps run.

``signoff/smu_engine_b.toml`` and ``signoff/smu_top_b.toml`` include the
locked limits of the base levels, take the patched RTL and its synthesized
netlist as the reference, and name the base database under ``[frozen]``.
The equivalence proof is ``signoff run signoff/smu_engine_b.toml --only
equiv,rtl``.
