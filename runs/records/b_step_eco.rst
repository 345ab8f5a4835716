First tries of the B-stepping ECOs
==================================

The two B-stepping changes are written as ``eco/b_step.patch`` (RTL, model,
testbench and case generator) and as the spare-cell scripts
``eco/smu_engine_b.tcl`` and ``eco/smu_top_b.tcl`` (``eco/README.rst``). With
the patch applied to a copy of the sources, all eleven testbench runs pass
(1,025 and 70 row cycles) and the model's 40 unit tests pass. The base RTL
fails ``rms_small``, ``mixed`` and ``saturate`` against the B cases, so the
testbench does see the B behaviour.

Engine, on E9's clock-tree database with placement parasitics. The scale rule
takes 29 spares, 22 of them from the cluster at ``block_scale_q`` and 7 from the
group next to it, all within 3.2 um. The NaN flag takes 11 gates and the spare
flop ``spare_g28_flop`` on the ungated clock, 62 um from ``spare_out``.

.. list-table:: Patched paths at SS (setup) and FF (hold), placement parasitics
   :header-rows: 1

   * - path
     - setup (ps)
     - hold (ps)
   * - scale stage, ``block_max_q`` to ``block_scale_q``
     - +127.4
     - +35.2
   * - NaN flag
     - +168.1
     - +173.7
   * - ``spare_out``
     - +176.9
     -

The routed base keeps 542.1 ps on the scale stage, and with the increment
127.4 ps remain on placement parasitics, so the base's reserve of at least
500 ps holds the change; the routed figure is still to come. The ``frozen``
check passes (8 of 8 items). ``equiv`` proves ``block_scale_q``,
``block_sat_q`` and the flag's flop against the patched RTL; its register
item fails on the same 20 unused spare flops as the base, and ``rtl`` on the
same 969 pass-2 registers as the base, so neither comes from the ECO.

Top, on T7's placed database with ideal clocks. The flag's OR into
``STATUS`` bit 1 takes 29 spares and ``spare_g24_flop``. Setup slack is
+181.1 ps on ``NAN_SCALE`` and +132.2 ps on its read path, and ``equiv`` and
``rtl`` pass. The ECO'd top against the base netlist fails on
``u_regs.read_data[1]``, so the proof sees a missing change.

On E9's final database the ECO used the same 40 spares and rewired 81 nets,
40 of them new. With the new nets on global routes and the rest estimated the
same way (``SMU_ECO_GLOBAL_ONLY=1``, no detailed routing), the patched paths
read:

.. list-table:: Patched paths on the routed engine, global-route parasitics
   :header-rows: 1

   * - path
     - setup at SS (ps)
     - hold at FF (ps)
   * - scale stage, through the carry-in
     - +104.0
     - +35.5
   * - NaN flag into ``spare_g28_flop``
     - +209.2
     - +157.7
   * - ``spare_out``
     - +172.7
     -

A run with detailed routing, on E9's ``5_route.odb`` and two threads, spent
85 minutes on its first iteration (408 violations) and was stopped at the
end of the session in its second (351), so no B GDS or XOR exists yet. On a small test block the same sequence let the
detailed router move vias on nets that the ECO did not touch, which makes V1
landing pads stick out of M1 pins and would break the XOR on M1. Holding every
other net as fixed wiring while the ECO nets are routed is the likely fix and
has not been written.

Open points: the spare flops take the clock of their nearest flop, often a
gated leaf, so the unused ones stay undecided in ``equiv``; no spares stand
near the engines' east pins at the top (one OR gate is 52 um from its
anchor); under the B rule no legal input saturates, so ``SAT_BLOCKS`` stays 0;
and the ID register keeps revision 0x01 in the B stepping.

On the two-lane engine (E12)
----------------------------

The patch and the scripts were brought to the two-lane base: the scale rule,
the sticky per-row NaN flag on the ungated clock, the top's OR of the four
flags into ``STATUS`` bit 1 and the revision moved from 0x01 to 0x02 by two
tie-cell swaps. Both B benches pass on the patched sources, and on placed
databases the scripts' netlists pass ``equiv``, ``rtl`` and ``frozen`` against
the patched RTL (``eco/README.rst``). On E12's routed database ``make
eco-engine`` used 45 spares and routed 85 nets (45 of them new); the scale
stage's cells came from the cluster within 2.7 um of ``block_scale_q``. The
detailed router again worked on the whole block: 497 violations after its
first iteration and 417 after its second, about 10 minutes each on three
threads, and the run was stopped there. No B GDS, XOR or B sign-off exists
for the two-lane design.

The spare flops now hang on the ungated clock and the top has spare groups
beside the engines' ``spare_out`` pins, which closes three of the open points
above; the revision now moves by metal. What stays open is the ECO's detailed
routing, with its risk to the vias of untouched nets.

On the signed-off bases (E14 and T14), release run
--------------------------------------------------

``make signoff`` ran ``make eco-engine`` and ``make eco-top`` on its own
rebuilt bases, whose DEFs are identical to E14's and T14's, on eight
threads. The ECO routes with every untouched net held, on access points that
put each V1 via either on its base landing or wholly inside its pin
(``eco/README.rst``, Keeping M1), and then runs corner passes.

.. list-table:: B stepping, release run
   :header-rows: 1

   * - figure
     - engine (ECO of E14)
     - top (ECO of T14)
   * - spare cells used
     - 52 (45 logic, seven buffers), 954 free before
     - 28, 590 free before
   * - nets rewired
     - 98, 52 of them new
     - 65, 28 of them new
   * - old V1 landings past their pins kept
     - 108 of 108
     - 94 of 94
   * - M1 changes listed by the script
     - 0
     - 0
   * - setup at SS, routed parasitics
     - scale stage +191.9 ps, NaN flag +548.1 ps, ``spare_out`` +250.6 ps
     - ``NAN_SCALE`` to the read data +347.6 ps, read data +458.5 ps
   * - hold at FF, routed parasitics
     - scale stage +31.8 ps, NaN flag +45.0 ps
     - read data +28.8 ps
   * - corner passes
     - 9, 2, then 1 corner spacing; pass 4 dropped
     - 7 corner spacings, then 1 and three end-of-line spacings; pass 3
       dropped
   * - ``make eco-xor``
     - pass, no difference on M1 and below
     - pass, no difference on M1 and below
   * - ``make eco-untouched``
     - pass, 38,445 nets
     - pass, 30,779 nets

The script's slacks are taken after the first pass. The scale stage keeps
+191.9 ps at SS after the rule's increment, which is the 500 ps reserve of
the base at work.

The B engine's whole sign-off run is SIGNOFF OPEN: 26 checks pass, among
them equiv and rtl against the patched RTL, slack at every corner in both
modes, clocks, electrical, IR, DRC, LVS, the B testbench runs, gate-level
simulation and mutants. ``frozen`` fails only on layer M1, which counts each
of the 91 V1 vias at a new place as a change on M1 although every pad lies
inside its pin (a ``tool:`` row, with the XOR standing in), and ``routing``
on one M2 corner spacing of ``_176_``, at the M2 pad of a kept landing.

The B top's whole run is SIGNOFF OPEN as well: 26 checks pass, with slack
at every corner (setup +11.3 ps at SS on ``u_engine3/spare_out`` into
``u_regs/read_data[1]``, hold +6.1 ps), electrical, IR, LVS, equiv and rtl
against the patched RTL and mutants (27 of 30). Open are ``frozen`` on the
same ``tool:`` row (57 V1 vias at new places), ``routing`` and ``drc`` on
one M2 corner spacing between the spare tie nets ``spare_g19_0_low`` and
``spare_g19_1_low``, ``routing`` on three M2 end-of-line spacings of
``u_regs/revision[0]`` against the untouched ``u_regs/_0365_``, and
``levels`` on the B engine's verdict. (The run summaries of this run were
replaced by those of the run below.)

Base landings and line ends (B-E14.2 and B-T14.2)
-------------------------------------------------

The routing misses of the release run were read on its databases: at the
top, a pin that the passes should have landed on its base via had taken
another point inside it, and the corner spacings left were line ends 3 nm
short of passing a neighbour's end on the next track. The passes after the
first route now land every pin that had a V1 via in the base on that via
alone, read from the base database, and a last step extends a line end left
at a corner spacing along its own track past the other end
(``eco/README.rst``, Corner spacing). The first route is unchanged.

``make signoff`` ran at commit ``896e434`` in a clean checkout whose
``build/`` was a copy of the release run's build folder: the base stages were
up to date by their stamps and did not run again, and every other step ran,
the four sign-off runs on eight threads each. The B DEFs of both levels are the
same byte for byte as those of the same ECO runs in the working build. The run took
56 minutes (03:43 to 04:39 UTC on 22 December). Its base sign-off runs gave
the same verdicts and figures as the release run's (``runs/signoff.csv``
changed only in its B rows).

.. list-table:: B stepping, B-E14.2 and B-T14.2
   :header-rows: 1

   * - figure
     - engine (ECO of E14)
     - top (ECO of T14)
   * - spares and nets
     - as in the release run (52 spares, 98 nets)
     - as in the release run (28 spares, 65 nets)
   * - passes
     - 9 corner spacings after the first route; 4 after pass 2 (41 pins on
       their base via alone, 20 of them moved back), 2 after pass 3; pass 4
       dropped
     - 7 corner spacings and three router violations after the first route;
       2 corner spacings and no violation after pass 2 (14 pins on their
       base via alone, 6 moved back); pass 3 dropped
   * - line ends extended
     - ``_176_`` and ``spare_g13_5_low``, 21 nm each; 0 corner spacings left
     - ``spare_g19_0_low`` and ``u_regs/revision[0]``, 21 nm each; 0 left
   * - V1 vias at new places (``frozen`` layer/M1)
     - 91
     - 55 (57 in the release run)
   * - ``make eco-xor``, ``make eco-untouched``
     - pass (38,445 nets as in the base)
     - pass (30,779 nets as in the base)
   * - sign-off
     - SIGNOFF OPEN, 27 checks passed; open: ``frozen`` (its ``tool:`` row)
       alone. Setup +27.1 ps at SS, hold +8.0 ps at FF; routing, DRC and LVS
       clean
     - SIGNOFF OPEN, 28 checks passed; open: ``frozen`` (its ``tool:`` row)
       and ``levels``, which reads the B engine's open verdict. Setup
       +11.2 ps at SS (``u_engine3/spare_out`` into
       ``u_regs/read_data[1]``), hold +6.1 ps at FF; routing, DRC (the
       deck's M2.S.6 included) and LVS clean

Run summaries: ``runs/smu_engine_b_signoff.txt`` and
``runs/smu_top_b_signoff.txt``.
