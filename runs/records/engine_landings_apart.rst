The engine's landings apart from each other (E16, E17)
======================================================

On E16 the B engine's first route went through at the first try
(``engine_stub_tracks.rst``), but its passes left 6 violations on four nets,
of two kinds.

What the checks reported
------------------------

- ``spare_g16_4_AOI21x1_4`` A1 and A2, now on ``_005_`` and ``_192_``: the E16
  check, run again with a rule for this case, counts 75 such pins
  (``too close to a landing of its net``) and fails on E16.
- ``eco_b_n45`` against the tie net ``spare_c_r4_low``.

Cause
-----

The base landings of A1 and A2 stood 26 nm apart on one M2 track. That is
legal while both pins are on one tie net, and a short once a respin gives
them nets of their own. A tie net left with one pin kept the whole M2
segment its via stood on, 108 nm, whose far end was the landing of the pin
that ``eco_b_n45`` now drives.

Fix
---

The land stage now takes the later pin of each such pair (never a spare
flop's clock pin) as a pin to land again, and gives every pin that it lands
again exactly one point. The point is on an M2 track, apart from every
landing of the nets it routes (theirs and those picked before it, by name),
and clear of the metal that stays where there is such a point. A net left
with one pin in the ECO keeps 40 nm of its old segment about its via.

E17 is the land stage of commit ``383fdc2`` on E14's routed database, in the
working build on eight threads (22:58 to 23:15 UTC).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - survey before
     - 3,111 signal pins on 1,114 cells: 1,228 on one V1 via inside the
       pin, 254 on their own M2, 22 spare flop clock pins, 954 open
       outputs, 648 with a via pad past the pin, 5 too close to another
       landing of their net
   * - ``land``
     - 653 pins landed again, each on one point apart from the other
       landings, on 144 nets routed in 2.7 minutes; one router violation
   * - ``stubs``
     - 937 stubs; 133 nets in their way routed again in 3.4 minutes, no
       router violation; 82 corner spacings
   * - passes
     - pass 2 extended 82 line ends and routed one net again (six corners
       left), passes 3 and 4 extended the rest; no corner and no violation
       left
   * - check
     - pass: 3,094 of 3,111 pins landed, 17 spare outputs open
   * - final report
     - worst setup slack +27.0 ps (flow's report, SS)

``make signoff-run LEVEL_CONFIG=smu_engine SIGNOFF_JOBS=4`` on E17: SIGNOFF
PASS, 29 checks passed, 5 not applicable (``runs/smu_engine_e17_signoff.txt``).
Setup +27.0 ps at SS, +236.2 ps at TT and +287.3 ps at FF; hold +8.0 ps at
FF; clock slew 45.6 ps and port-register skew 17.8 ps; IR 0.76%; 64.9 mW;
routed wire 162,084 um (E14 161,998 um, the difference being the stubs and
the nets routed again); the die-area goal passes at 13,078.26 um2.

``make eco-engine`` on E17 (the B stepping, eight threads, 23:17 to 23:32
UTC): the first route went through at the first try, 96 nets in 1.6 minutes
with no router violation, and all 23 old landings came back with no M1
change. Its passes then cleared the corner spacings, pass 5 was dropped as
no better, and two line ends were extended. ``scripts/frozen_vias.tcl`` on
the B database against E17 finds no V1 via that differs. The first run of
``make signoff-run LEVEL_CONFIG=smu_engine_b`` reported ``frozen`` layer/M1
with 0 changes and failed only on the pending row, which said that the
check should fail:

.. code-block:: text

   nothing fails under the pending row: remove the row

The row was removed and the whole run repeated: SIGNOFF PASS, 30 checks
passed (``runs/smu_engine_b_e17_signoff.txt``). Its ``frozen`` figures: no
cell added, removed, resized or moved (``cells_removed`` 0, against 1 in
release 1.0's B engine), 153 nets routed again. Setup
+27.0 ps (SS), hold +7.0 ps (FF), clock slew 45.6 ps, IR 0.76%, routed wire
162,686 um.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - E16 and its B engine
     - E17 and B-E17
   * - pins too close to a landing of their net
     - 75 (check fails)
     - 0 (check passes)
   * - B engine after its passes
     - 6 violations on four nets
     - no violation, ``frozen`` 0 changes on M1

What failed or went unchecked
-----------------------------

The first version of the fix looked at the pin's own net only. On E17's
first try neighbouring tie nets met: four pairs of ``spare_g*_low`` nets kept
shorts and end-of-line keep-outs through the passes, and the try was
stopped.

E17 was built by the land stage of ``383fdc2``. Later commits changed the
land step's choice of points for the top (the stubs' rules for a clear
point, the other net of a violation routed in the passes), and E17 was not
built again with them in the working build. E18, in release 1.1's run, was.
The tie cell that gave release 1.0's ``cells_removed`` is traced in
``release_1_0_removed_cell.rst``.
