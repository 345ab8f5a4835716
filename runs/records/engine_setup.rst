Engine setup at two lanes: the pass-2 multiply and the gated branches
=====================================================================

Run E9, the last four-lane engine, missed setup by 28.1 ps at sign-off on
``u_p2_datapath/g_lane[0].u_lane`` from ``operand_softmax`` to
``product_high``. The first two-lane netlist took the operand select out of
the multiply's cycle, and run E10 placed it at -1.8 ps with ideal clocks. After
the clock tree it read -47.0 ps, and global routing ended at -64.5 ps with the
repair stuck on the same register, so E10 was stopped in detailed routing.

Diagnosis
---------

The path after the tree, slow corner (E10, placement parasitics)::

    446.1 ^ u_p2_datapath/g_lane[1].u_lane/operand_factor[15]$_DFF_P_/CLK
   1299.6 v u_p2_datapath/g_lane[1].u_lane/product_high[26]$_DFF_P_/D   (26 cells)
   1274.3 ^ u_p2_datapath/g_lane[1].u_lane/product_high[26]$_DFF_P_/CLK (909 + 365.3)
    -48.4   slack (VIOLATED)

Two causes add up. The logic is a 16 by 12 array multiply of 26 cells, about
784 ps at SS, because synthesis turns an array multiply into chains of
majority cells. And the clock reaches the launch register 81 ps after the
capture register at the two corners of OCV: the registers behind the stage-4
gate arrived 26 ps after those behind the stage-5 gate on average (445.6
against 419.2 ps), because the tree builder balanced the gated branches
coarsely, and the 5% derate on some 250 ps of unshared tree gives the rest.

Fixes
-----

The multiply was rewritten in the RTL. The row's factor is constant for a
whole row, so its radix-4 Booth digits are recoded a stage earlier, and the
product stage selects the partial products and reduces them in an explicit
carry-save tree, registered as a sum and a carry. The next stage, which adds
the two halves anyway, does one two-operand add. The gamma multiply and the
exponential unit's quadratic were built the same way. Latency is unchanged
and every bench run stays bit-exact. On the synthesized netlist (SS, no
wires), the product stage went from 138.4 and -17.9 ps to 290.7 and 292.8 ps
in the two lanes, and no lane stage got worse. The engine has 33,257 cells
after the change against 34,269 before.

The clock-gate branches are now balanced after the tree
(``flow/common/gate_balance.tcl``). Each gate's registers are brought to the
mean arrival of all registers: an early gate gets delay buffers at its clock
input and a late one loses a buffer that drives only it. On E10's repaired
tree alone this took the worst path from -48.4 to -29.3 ps, and a clock-tree
run on E10's placement with the balance (E10b) ended its repair at -23.5 ps
against E10's -47.0 ps.

.. list-table:: Worst setup slack at SS (ps)
   :header-rows: 1

   * - run
     - change
     - placement
     - clock tree
     - global route
   * - E10
     - two lanes, operand select a stage earlier
     - -1.8
     - -47.0
     - -64.5
   * - E10b
     - E10's placement, gate branches balanced
     - -1.8
     - -23.5
     - not run
   * - E11
     - Booth carry-save multiplies, gate branches balanced
     - +39.0
     - +1.3
     - +1.2

E10b's tree was built on four threads, E10's and E11's on eight, so their
trees differ in more than the balance.

After routing
-------------

Sign-off read E11 at +6.4 ps. E12 repeated E11 from its placement with the
SRAMs' clock pins on leaf buffers of their own, and sign-off read -26.6 ps on
8 endpoints, all from ``u_requant/emit_slot_q`` through the select of the
emitted slot to ``out_data``, where it also read 328 ps of slew against 320 on
the select's net, which the flow had estimated below the limit. The two runs
differ only in their clock trees and what followed them, so the flow's own
slack is not a safe guide to sign-off's there. E13 repeated E12 from its
placement with 20 ps of setup margin and 10% of slew margin in the flow's
repairs (on seven threads): global routing ended at +22.2 ps, and sign-off read
-4.0 ps on 5 endpoints with the slew within its limit.

.. list-table:: Sign-off setup at SS after routing (ps)
   :header-rows: 1

   * - run
     - setup
     - failing endpoints
     - slew on the emit select (limit 320 ps)
   * - E11
     - +6.4
     - 0
     - within the limit
   * - E12
     - -26.6
     - 8
     - 328
   * - E13
     - -4.0
     - 5
     - within the limit

E13's emit select was launched late. Its register ``emit_slot_q`` hangs
behind the requantizer's control gate, which the gate balance had padded by
two buffers (55 ps) to bring its registers to the mean, while the
``out_data`` registers that capture the select sit on the early side. The
balance looked only at arrival times, so it traded the select's setup for a
tidier spread. It now weighs setup as well: a gate is padded only while the
worst slack its registers launch stays at or above both the worst slack they
capture after the move and 50 ps, and a late gate is shortened on the mirror
rule. In E14 the control gate was held (it launched at +49.9 ps against
+388.1 ps captured, before repair), and every other gate moved as before.

E14 ran the committed flow from the floorplan on eight threads with E13's
margins. Global routing ended at +25.4 ps, and the whole sign-off run passed
(SIGNOFF PASS): setup +27.1 ps at SS on the same emit select, hold +8.0 ps,
the worst slew 286 ps against 320, clock slew 45.4 ps at TT and port-register
skew 17.7 ps. The held gate leaves its registers early, so the spread of
all the engine's registers grew from 38.5 ps (E12) to 69.5 ps at SS
(``make clock-report``); hold still passes at every corner (+8.0 ps at FF).

.. list-table:: Sign-off setup at SS after routing (ps)
   :header-rows: 1

   * - run
     - setup
     - failing endpoints
     - slew on the emit select (limit 320 ps)
   * - E13
     - -4.0
     - 5
     - within the limit
   * - E14
     - +27.1
     - 0
     - within the limit (worst pin of the engine 286 ps)

E14's clock-tree database in the build cache is not the one E14 routed: the
tree step was run once more on four threads after the balance script gained
the hook that the top uses, and was stopped at global routing. The routed
database, its views and the sign-off run are E14's own. The select itself
was left as it is; registering the selected slot a cycle earlier, or
splitting the select by lane, remains open if the margin is wanted back.
