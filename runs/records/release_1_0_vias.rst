V1 vias of release 1.0's B stepping
===================================

Release 1.0 signed off the base at both levels, but its B stepping failed
``frozen`` on M1 at both levels, because the respin put V1 vias where the
base had none. We built both levels again to sort those vias.

What the check reported
-----------------------

The engine was built again from a clean flow folder. Its flow then differed
from release 1.0's only in a removed supply connection after the floorplan,
which did nothing, and in the scan stitcher's new mode for the top, which
the engine does not use. The B ECO ran with the scripts of commit
``2a2d0f4`` on a copy of that engine before its land stage.
``signoff run signoff/smu_engine_b.toml --only frozen`` (signoff 1.6d) on it
gives what release 1.0 gave: layer/M1 with 91 changes, the same first five
items (``_005_`` at 3.753 60.093, ``_173_`` at 1.809 60.057, ``_176_``,
``_177_``, ``_179_``), and ``cells_removed`` 1.

The top's B database was built later, together with the engine's. A clone
at tag ``v1.0`` (``3c3f103``) with an empty build folder ran ``make engine``
and ``make top`` on 8 threads. Checked out at ``896e434``, whose base stages
are those of ``v1.0`` so that only the ECOs ran, it then ran
``make eco-engine`` and ``make eco-top``, which gave release 1.0's B-E14.2 and
B-T14.2. ``signoff run signoff/smu_top_b.toml --only frozen`` (signoff 1.6d)
on the top: layer/M1 open with 55 changes (``eco_b_at_status`` at 131.409
4.977, ``eco_b_at_status_n`` at 130.005 4.977, ``eco_b_f0_b``, ``eco_b_f2_b``,
``eco_b_none01`` first), every other item passing, ``cells_removed`` 0. The
engine's run on the same build gave 91 changes and ``cells_removed`` 1 as
before.

Cause
-----

The check prints only five items. ``scripts/frozen_vias.tcl`` compares the V1
vias of the two databases (by place and via definition) and sorts every one
that differs by the pin it stands on. On the engine it finds 155 vias in the
B database that the base did not have and 66 of the base's that are gone,
on 91 nets. That is the check's count, because the check counts one change
a net.

.. list-table:: V1 vias that differ, release 1.0's B engine against its base
   :header-rows: 1

   * - pin the via stands on
     - pin had a base V1 via
     - new vias
     - vias gone
   * - spare output
     - no (the output had no net)
     - 52
     - 0
   * - spare input
     - yes: the via came back at another point of the same pin
     - 48
     - 48
   * - spare input
     - no: an XOR2 or XNOR2 input, which has an M2 shape of its own and was
       reached on M2 in the base
     - 27
     - 0
   * - spare flop pin
     - yes (moved within the pin)
     - 1
     - 1
   * - spare flop pin
     - no (SI, on M2 in the base)
     - 2
     - 0
   * - tie cell output
     - yes: three spare tie cells whose via moved within the pin, the tie
       cell of cluster row ``spare_c_r4``, left alone on its net once all
       its spares were used, and the tie cell of the port ``spare_out``,
       whose net the ECO destroyed
     - 3
     - 5
   * - pin of a functional cell that the ECO rewires
     - yes (moved within the pin: a QN feeding new logic, a D pin moved to
       a new net)
     - 12
     - 12
   * - pin of a functional cell that the ECO rewires
     - no: the scan flops' SI and the ``block_scale_q`` and ``block_sat_q``
       D pins, which have M2 shapes of their own and were reached on M2 in
       the base
     - 10
     - 0
   * - all
     -
     - 155
     - 66

The two examples of the review are among them. ``spare_g16_4_AOI21x1_4``
pins A1 and A2, now on ``_005_``, stand at 3.753 60.093 and 3.826 60.093,
36 nm above their base vias on ``spare_g16_4_low``. On ``_173_`` the QN of
``beat_scale[6]``, whose base via stood at 2.889 59.823, came back at 2.889
59.715.

So the engine's vias had four causes:

- the first route let a pin whose old via lay inside it take any point
  inside it (64 pins);
- the spares' outputs had no V1 via in the base (52);
- pins with an M2 shape of their own, reached on M2 in the base, were given
  a V1 via (39);
- two tie cells lost their via with their load (two vias gone).

On the top, ``scripts/frozen_vias.tcl`` (the B database against the base)
finds 112 new vias and 52 gone on 55 nets, again the check's count.

.. list-table:: V1 vias that differ, release 1.0's B top against its base
   :header-rows: 1

   * - pin the via stands on
     - pin had a base V1 via
     - new vias
     - vias gone
   * - spare output
     - no (the output had no net)
     - 28
     - 0
   * - spare input
     - yes: the via came back at another point of the same pin
     - 40
     - 40
   * - spare input
     - no: XOR2 and XNOR2 inputs (15 and 1), which have M2 shapes of their
       own and were reached on M2 in the base
     - 16
     - 0
   * - spare flop pin
     - no: the D pins of four spare flops (``spare_g19_flop`` to
       ``spare_g21_flop``, ``spare_g28_flop``), on M2 in the base
     - 4
     - 0
   * - tie cell output
     - yes: the cluster tie ``spare_c_r3_tie``, its via moved within the pin
     - 1
     - 1
   * - pin of a functional cell that the ECO rewires
     - yes (moved within the pin: QN outputs of ``access_index`` feeding new
       logic, and inputs such as ``u_regs/_0884_/A`` and ``hold8419/A`` moved
       to new nets)
     - 11
     - 11
   * - pin of a functional cell that the ECO rewires
     - no: the SI pins of eleven register-port and register flops, and the D
       pin of ``u_regs/read_data[1]``, which have M2 shapes of their own and
       were reached on M2 in the base
     - 12
     - 0
   * - all
     -
     - 112
     - 52

The top's vias had the engine's causes less one: pins that took another
point of a pin whose base via lay inside it (52 pins), spare outputs with no
V1 via in the base (28), and pins with M2 shapes of their own given a V1 via
(32). No tie cell lost its via with its load.

Fix
---

Release 1.1 covers each class in two places.

- The base: every level ends with a land stage (``flow/common/landings.tcl``,
  ``eco/README.rst`` section "Landings in the base") that lands every signal
  pin of the spare cells, the revision tie cells and the tie cells that
  drive a port on one V1 via inside the pin, or on its own M2 where the pin
  has an M2 shape, and gives each open spare output a net and a 40 nm M2
  stub. The spare flops' clock pins stay on their one via as routed.
- The B stepping: every pin that had a V1 via in the base lands on that via
  alone in every routing pass, the first included. A pin with an M2 shape
  and no V1 via keeps to its M2 (its old V2 via, else its preferred point on
  M2). A net left with one pin keeps its via on a stub, and the tie cell of
  the engine's ``spare_out`` keeps its net.

The land stage took several runs to get right on the engine
(``engine_land_stage.rst``, ``engine_stub_tracks.rst``,
``engine_landings_apart.rst``) and on the top (``top_land_stage.rst``).

.. list-table:: Before and after
   :header-rows: 1

   * - level
     - release 1.0 (B-E14.2, B-T14.2)
     - release 1.1 (B-E18, B-T17)
   * - engine, ``frozen`` on M1
     - 91 changes (155 vias new, 66 gone)
     - passes, 0 changes, no ``except``
   * - top, ``frozen`` on M1
     - 55 changes (112 vias new, 52 gone)
     - passes, 0 changes, no ``except``

What failed or went unchecked
-----------------------------

The sort is our script's, not the check's, because the check prints five
items only. It matches the check's count of nets at both levels. The
engine's ``cells_removed`` of 1 is not a via and is traced separately
(``release_1_0_removed_cell.rst``).
