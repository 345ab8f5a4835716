Quelea-SMU integration
======================

``smu_top`` is a hard macro of 188.46 by 395.28 um in ASAP7 that normalizes
rows of MXFP8 matrix-engine output by softmax, LayerNorm or RMSNorm. It takes
a 176-bit drain stream and returns a 176-bit writeback stream on ``clk`` at
1.1 GHz, and it has a 32-bit register port on a clock of its own. It contains
four hardened ``smu_engine`` blocks and 24 SRAM macros in all, uses M1 to M7,
and leaves M8 and above to the chip. The behaviour of every port, the register
map and the reset sequence are described in the Quelea-SMU interface, and the
layout in the Quelea-SMU floorplan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - edge
     - layer
   * - core clock and reset
     - ``clk``, ``rst_n``
     -
     - west, at the middle
     - M6
   * - drain stream
     - ``drn_valid``, ``drn_ready``, ``drn_data[175:0]``
     - ``clk``
     - west
     - M6
   * - writeback stream
     - ``wb_valid``, ``wb_ready``, ``wb_data[175:0]``
     - ``clk``
     - east
     - M4
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - ``reg_clk``
     - south
     - M5
   * - scan enable
     - ``scan_en``
     -
     - west, beside ``clk``
     - M4
   * - scan chains of ``u_engine<n>``
     - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``
     - ``clk``
     - in on the west and out on the east edge, level with the engine
     - M4 (in), M6 (out)
   * - scan chains of the top
     - ``scan_in[18:16]``, ``scan_out[18:16]``; ``scan_in[19]``, ``scan_out[19]``
     - ``clk``; ``reg_clk``
     - west; south, beside the register port
     - M4; M5
   * - supply
     - ``VDD``, ``VSS``
     -
     - straps over the core
     - M7

The pin spans along each edge are listed in the Quelea-SMU floorplan, section
Pins of the top.

Clocks and resets
-----------------

``clk`` has a period of 909 ps and ``reg_clk`` one of 5 ns. The two are
asynchronous. Every path between them is bounded at one ``clk`` period
(909 ps, clock latency ignored) and has no hold check, in both modes. The
block's own clock trees are inside it, and its timing views include their
latency.

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port. Both
are asserted asynchronously and released through two-stage synchronizers, and
their paths from the pin are bounded at 909 ps instead of being given a
budget. ``rst_n`` must be held for at least three ``reg_clk`` cycles (15 ns)
with both clocks running, and ``reg_rst_n`` for at least three ``reg_clk``
cycles with ``reg_clk`` running. The interface sets no order between the two
resets.

Timing at the boundary
----------------------

The budgets below are the delays outside the block, measured from the mean
arrival of the clock at the block's registers. Minimum delays are zero. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - func
     - shift
   * - ``drn_valid``, ``drn_data``, ``wb_ready``
     - ``clk``
     - in
     - 410 ps
     - 2 ns
   * - ``drn_ready``, ``wb_valid``, ``wb_data``
     - ``clk``
     - out
     - 360 ps
     - 2 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - in
     - 2.5 ns
     - 2.5 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - out
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in[18:0]``
     - ``clk``
     - in
     - 410 ps
     - 2 ns
   * - ``scan_out[18:0]``
     - ``clk``
     - out
     - 360 ps
     - 2 ns
   * - ``scan_in[19]``
     - ``reg_clk``
     - in
     - 410 ps
     - 2 ns
   * - ``scan_out[19]``
     - ``reg_clk``
     - out
     - 360 ps
     - 2 ns

Note that ``wb_ready`` is the one stream input that is not registered at its
pin. It drives the enables of the writeback output registers and FIFO
directly, and that logic has only the 499 ps that its budget leaves.

Modes and scan
--------------

Two modes are constrained. In ``func`` the scan enable is 0, ``clk`` runs at
1.1 GHz and ``reg_clk`` at 200 MHz. In ``shift`` the scan enable is 1 and both
clocks run at 100 MHz. ``scan_en`` is a constant in the constraints of each
mode and is not timed as a signal.

.. list-table::
   :header-rows: 1

   * - chains
     - flops (runs E14 and T14)
     - clock
   * - 0 to 15
     - ``u_engine<n>`` holds chains ``4n`` to ``4n+3``, 1,119 flops each
     - ``clk``
   * - 16 to 18
     - the top's ``clk`` flops, 1,178, 1,178 and 1,176
     - ``clk``
   * - 19
     - the top's ``reg_clk`` flops, 86
     - ``reg_clk``

No chain crosses between the clocks. The flops of the reset synchronizers have
an asynchronous reset, which no ASAP7 scan flop has, so they are on no chain.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The supply pins are the M7
straps, 0.544 um wide, which run north to south over the whole core with each
net at a pitch of 5.4 um. The chip's grid must connect to them from M8.

The static drop inside the block is budgeted at 3.0% of the supply per rail,
counted from the M7 pins, of which 1.0% falls in the engines and 2.0% at the
top. The plan takes each of the 24 SRAMs at 6 mW. Sign-off's power run on the
sustained workload at TT read 314.4 mW for the block (run T14), 64.9 mW of it
in each engine (run E14, 48.4 mW of that in the engine's SRAMs, whose Liberty
gives more than the plan's 6 mW). The top's drop (T14) is 1.44% (VDD) and
1.07% (VSS) at the engines' pins, and with the engine's own 0.76% and 0.75%
it comes to 2.20% and 1.82% in all. These figures rest on the SRAMs'
typical-only views and are estimates.

Spares
------

Each engine has 22 spare groups and the top 40, each with NAND, NOR, INV,
XOR, AOI, OAI and BUF cells and one scan flop on the ungated clock, so that
a metal-only respin can add logic near any flop (every flop within 25 um of
a group). The engine's spares are 2.06% of its standard-cell area and the
top's 1.89% (runs E14 and T14). The ECO scripts report 954 free logic spares
in the engine and 590 at the top. The B stepping uses 52 spare cells in each
engine (45 logic cells, the NaN flag's flop among them, and seven buffers)
and 28 at the top, about one in twenty of the free spares at each level, so
the rest stay free for a later respin.

A respin that uses a spare must not add a V1 via, since ``frozen`` counts a
V1 via at a new place as a change on M1. From release 1.1 the base's last
flow stage (the land stage) lands every signal pin of the spare cells, the
revision tie cells and the tie cells that drive a port on one V1 via inside
the pin, on one of the platform's M2 tracks, and apart from the other such
landings by the spacings of different nets, since a respin gives pins that
share a tie net in the base nets of their own. Each open spare output gets a
net of its own, ``land_<cell>_<pin>``, with that via and a 40 nm M2 stub. A
respin's ECO takes such an output off its landing net and lands on the same
via, and every other pin it rewires on its base via alone. In the current
layout 12 spare outputs of the engine (E19) and 13 of the top (T18) have no
stub and stay open; the ECO scripts leave those spares unused. The stubs are
one-pin nets in the netlist, each driven by its spare and loading nothing.
The B steppings built so (B-E19, B-T18) pass ``frozen`` on M1 with no
exception.

Hand-off views
--------------

``make handoff`` builds both levels through their final stage and writes
the views of both revisions to ``build/flow/handoff/base`` and
``build/flow/handoff/b_step``, one folder for each level. The B stepping's
views come from the ECO's databases, so its B sign-off runs must have run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``6_final.gds``
     - the kit's SRAMs have no GDS and are left as empty cells
   * - abstract
     - ``smu_top.lef``
     - M1 to M7 over the block are obstructed
   * - timing
     - ``smu_top_slow.lib``, ``smu_top_typ.lib``, ``smu_top_fast.lib``
     - ASAP7 SS, TT and FF, the SRAMs with their typical view in each
   * - netlist
     - ``6_final.v``
     -
   * - parasitics
     - ``smu_top_SS.spef``, ``smu_top_TT.spef``, ``smu_top_FF.spef``
     - the sign-off run's extraction at each corner
   * - constraints
     - ``smu_top.sdc``, ``smu_top_shift.sdc``
     - ``func`` and ``shift`` modes. Both read the sign-off tool's SDC
       procedures and set the port budgets from the mean clock arrival at the
       port registers (``at_mean_arrival``).

The engine's folder holds the same views under the engine's name. Each
Liberty corner is written in a session of its own, because with both
corners loaded the fast view would get the slow clock-to-output. The models
are written without driving cells on their inputs, because the timing model
counts an input's driving cell into every arc from it, so the chip's timing
must include its own drivers. The models' setup and hold values do not follow
the input transition, so every input carries a ``max_transition`` of 150 ps.

The 1.2 GHz speed grade
-----------------------

The grade is the same block for the accelerator's 9.6 Gb/s part, with
``clk`` at 833 ps. It has the same ports, pin places, footprint
(188.46 by 395.28 um at the top, 140.4 by 93.15 um for each engine),
layers, supply pins, scan chains and register map, and a row takes the
same cycles, so an integrator changes only the timing views, the clock and
the power figures. ``make handoff GRADE=1200`` writes the grade's views to
``build/flow_1200/handoff/base``, with the period written into the SDC
copies. The grade's B stepping is not in its first release, so there are
no B views.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz
     - 1.2 GHz grade
   * - core clock
     - 909 ps
     - 833 ps
   * - drain input, writeback output budgets outside the block
     - 410 ps, 360 ps
     - 410 ps, 360 ps
   * - crossings and asynchronous resets bounded at
     - 909 ps
     - 833 ps
   * - SRAM power in the plan
     - 6 mW each
     - 6.6 mW each
   * - engine power at TT, workload
     - 64.8 mW (E19)
     - 71.0 mW (GE4)
   * - engine IR drop (VDD, VSS)
     - 0.81%, 0.73% (E19)
     - 0.99%, 0.93% (GE4)
   * - engine sign-off
     - SIGNOFF PASS (E19)
     - SIGNOFF PASS (GE4)
   * - top sign-off
     - SIGNOFF PASS (T18)
     - not signed off (GT2, on the engine before the softmax repair, misses setup by 21.3 ps; see the README)

The grade's engine keeps the spare groups, landings and the scale stage's
margin for a metal-only respin (+574.4 ps at SS on GE4), and the top keeps
a spare group whose scan flop is on a ``clk`` leaf and in a chain within
25 um of each engine's ``spare_out`` pin. The grade's B stepping would
register each engine's NaN flag in that flop before its run to the register
block. Its two parts and the B rule's scale stage are estimated by
``make flag-hook-report`` and ``make scale-stage-report`` on the grade's
routed base; the estimates are in the README.

Releases
--------

The RTL in this checkout carries both softmax repairs, ``cd710a0`` (rows
beyond 45,426) and ``b5a806a`` (keys 128 units apart, so that the next value
below such a maximum reads zero), and no layout of it is signed off yet (see
the README). The last signed-off layout, engine E19, top T18 and their B
steppings B-E19 and B-T18, is of the RTL of ``cd710a0``: they give SIGNOFF
PASS in ``make signoff GRADES=1100`` at ``72224a5``, the B steppings with M1
frozen and no exception, ``make eco-xor`` is empty on M1 and below at both
levels, and ``make flat-timing`` passes on both revisions at SS and FF in
both modes (SS func setup +6.4 ps, hold +21.4 ps on the base). That run was
started again on one build folder rather than run once from a clean
checkout, and its figures in the tables here are those of that layout. The
base's views are for use once a layout of this RTL is signed off; the B
views are the respin's, for checking it against the base.

Release 1.1 (tag ``v1.1``, runs E18, T17, B-E18 and B-T17) was signed off at
both levels and both revisions from one run in one piece at ``8f5ebd7``, and
carries the softmax errors that ``cd710a0`` and ``b5a806a`` repair. Release 1.0 (tag
``v1.0``, runs E14 and T14) is the earlier signed-off base; its B stepping
fails ``frozen`` on M1.

The engine's outline is set at RTL freeze (commit ``628cbad``): its routed
standard cells fill 55.9% of the core less the macros (E19), so it stays at 140.4 by
93.15 um, and the top's 188.46 by 395.28 um follows from it.
