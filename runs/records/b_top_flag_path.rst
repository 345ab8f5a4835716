The B top's NaN flag path on the upper layers (B-T15 to B-T17)
==============================================================

In the B stepping each engine's NaN flag leaves ``spare_out`` and runs through
eight spare cells at the top, some 530 um, to the status register's read
data. The path must make it in one cycle after the engine's own delay from
its clock pin to ``spare_out``.

What the runs reported
----------------------

``make eco-top`` on T15 (the B top, 28 spares, 01:15 to 01:26 UTC): the first
route went through at the first try (64 nets, no router violation, all 21 old
landings back, no M1 change). Pass 3 was dropped as no better and one line
end was extended. ``signoff run signoff/smu_top_b.toml --only frozen``
passes on M1 (the check reported nothing under the pending row, which was
then removed), and ``scripts/frozen_vias.tcl`` finds no V1 via that differs
from T15's. ``make eco-xor`` and ``make eco-untouched`` pass at both levels
(39,329 and 31,588 nets compared). The whole B top run is in
``runs/smu_top_b_t15_signoff.txt``. Besides T15's hold misses it misses setup
by 15.8 ps at SS on the NaN flag's read path, ``u_engine3/spare_out`` to
``u_regs/read_data[1]``, which B-T14.2 had met by 11.2 ps.

B-T16 missed the same path by 26.9 ps at SS (SIGNOFF OPEN,
``runs/smu_top_b_t16_signoff.txt``). The probe that reads the B top's final
SPEF gives the path as the engine's own 504.9 ps from its clock pin to
``spare_out``, then ``f0_b`` 64.9, ``none01`` 80.8, three buffers on the runs
past the other engines' pins 63.5, 112.4 and 88.6, the register block's NAND
130.5 (behind the 145 um run from the last pin), and two gates of the read,
35.3 and 41.7 ps.

Cause
-----

The same probe with wire delays apart (``-fields {input_pin cap slew}``)
shows where B-T16's path went. 124.5 ps of it lay on the four long runs'
wires, and each run's slew at its end (120 to 162 ps) slowed the next spare.
The platform gives M2 and M3 46 and 36 ohm/um, against 19.3 on M5, 11.9 on M6
and 12.5 on M7, and the global router had laid the runs where the held
wiring left room.

.. list-table:: Wire delay of the long runs at SS
   :header-rows: 1

   * - net
     - B-T16
     - test with the guides
   * - ``eco_b_f0_b``
     - 34.8 ps, 97 um on M3
     - 7.7 ps, on M7
   * - ``eco_b_none01_b1``
     - 28.8 ps, 96 um on M3
     - 7.3 ps, on M7
   * - ``eco_b_none01_b2``
     - 15.4 ps, 98 um on M5 (11.7 fF)
     - 19.7 ps, on M7 (18.0 fF)
   * - ``eco_b_none01_b3``
     - 45.5 ps, 53 um on M2 and 89 um on M3
     - 49.5 ps, 63.6 um of M3, 25.4 um of M5 and 51.5 um of M6

Fix
---

``eco/b_guides.tcl`` moves every straight stretch of the flag nets' route
guides longer than 20 um to M7 (vertical) or M6 (horizontal) after the ECO's
incremental global route, with via guides stacked at both ends of each
stretch (``c2f2e58``). The detailed router follows the guides stored with
each net, and so do the passes after the first route.

We tested it on a copy of release 1.1's B top ECO folder (T16's routed base,
B-E18's views, ``make eco-top`` with ``c2f2e58``'s scripts, eight threads).
Eight stretches on six nets moved, the first route left no router violation,
all 12 old landings came back with no M1 change, and the passes cleared the
four corner spacings as on B-T16. The flow's final SPEF gives the flag's read
path +15.8 ps at SS. The same probe had given B-T16's -26.9 ps from the same
kind of SPEF, equal to its sign-off figure. ``signoff run
signoff/smu_top_b.toml`` on that test (four threads, the run's B engine
verdict copied beside it) passed 29 checks, ``frozen``, ``drc``, ``lvs`` and
``routing`` among them, with setup +2.5 ps at SS (T16's own worst path, in
``u_drain``) and hold +10.4 ps. It failed only ``slack`` and ``record``, each
on a row of ``signoff/pending`` under which nothing failed any more, and the
two rows of B-T16's miss were removed.

.. list-table:: The flag's read path at SS
   :header-rows: 1

   * - run
     - change
     - slack
   * - B-T14.2
     - release 1.0's B top
     - +11.2 ps
   * - B-T15
     - B stepping on T15
     - -15.8 ps
   * - B-T15, restructured flag (dropped)
     - each pair's NOR inverted at its pin, one NOR at the register block
       and an OAI21 for the read
     - -66.0 ps (probe)
   * - B-T16
     - B stepping on T16
     - -26.9 ps
   * - B-T16, one more buffer (dropped)
     - ``spare_g31_1`` where the last run turns
     - -53.2 ps (probe)
   * - test on B-T16's copy
     - long stretches on M6 and M7
     - +15.8 ps (final SPEF)
   * - B-T17
     - the same, in the one-piece run
     - +15.7 ps (the ECO's notes), SIGNOFF PASS

What failed or went unchecked
-----------------------------

Two other changes were tried and dropped. A restructured flag path on B-T15
used each pair's NOR inverted at its pin, one NOR at the register block and
an OAI21 for the read, one gate fewer after the last buffer. The x1 inverter
and NOR drove the long runs more slowly than the buffers and NAND2 cells they
replaced, and the path went from -15.8 ps to -66.0 ps at SS, in a probe with
the extracted SPEF that gave B-T15's sign-off figure exactly. On B-T16 one
more buffer where the last run turns (``spare_g31_1``, at (171.1, 2.8) um) was
tried in a copy of the ECO folder: the NAND fell to 59.3 ps, but the new
buffer took 104.1 ps and the path went to -53.2 ps.

``eco_b_none01_b3`` left its M7 guide for M3, M5 and M6, because its M7 column
was the one that ``eco_b_none23_b`` took. ``eco/b_guides.tcl`` hooks into the B
top's ECO by renaming OpenROAD's ``global_route`` command inside that session.
The path meets only because of the guides. A flag trunk of stronger spare
buffers laid in the base along the engines' east edge would leave more
margin, and was not tried. At 833 ps the path would miss by about 60 ps, so
the 1.2 GHz grade's base splits it with a spare flop beside each engine's
``spare_out`` (design review, section "1.2 GHz speed grade", S1).
