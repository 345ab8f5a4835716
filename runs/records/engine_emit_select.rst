Engine setup on the emit select
===============================

The engine's worst setup path at SS runs from ``u_requant``'s emit select
(``emit_slot_q[0]``) through the buffer tree that carries it to the 32-way
select of the block buffer (an INVx8 with 83 loads and a BUFx12f with 64,
147 ps), then through the element rounding to ``out_data``. The same path
limited E11 to E13 and E19, and GE4 at 833 ps.

At ``b5a806a`` (the softmax key step), with the repair after global routing
keeping 20 ps of setup in hand, E20 read:

.. list-table::
   :header-rows: 1

   * - where
     - worst setup at SS, func
   * - the flow's repair after global routing (estimate)
     - +20.3 ps (``u_requant/out_data[1]``)
   * - the flow's final report after detailed routing
     - -17.5 ps
   * - sign-off (``make signoff-run LEVEL_CONFIG=smu_engine``)
     - -17.5 ps, ``emit_slot_q[0]`` to ``out_data[0]``, 15 of 9,499
       endpoints, SIGNOFF FAIL on ``slack`` (and ``record``)

Detailed routing thus cost this path about 38 ps against the global route's
estimate; on E19 it cost about 7 ps (+25.6 ps to +18.2 ps). GE4, laid out at
833 ps with the same 20 ps, kept +23.3 ps on the same path, so the repair can
carry it far beyond what 909 ps needs when it is asked to. The repair after
global routing now keeps 60 ps of setup in hand (``flow/smu_engine/layout.mk``,
``SETUP_SLACK_MARGIN``).

E21, the first engine with this margin (``make signoff GRADES=1100
SIGNOFF_FLOW_CORES=14`` at ``b4955f1``), ended its repair after global
routing at +60.3 ps estimated (205 cells resized, 79 buffers inserted, 2
gates cloned, +0.1% of area, against 126, 3 and 0 on E20). It was stopped in
detailed routing at the end of its session.

E22 (``make signoff GRADES=1100 SIGNOFF_FLOW_CORES=8 ... SIGNOFF_ARGS=--record``
at ``93490eb``, whose engine flow is that of ``b4955f1``) shows that the
margin holds:

.. list-table::
   :header-rows: 1

   * - where
     - E20 (20 ps kept)
     - E22 (60 ps kept)
   * - repair after global routing (estimate)
     - +20.3 ps
     - +60.3 ps (``u_requant/out_data[3]``)
   * - flow's final report after detailed routing
     - -17.5 ps
     - +18.8 ps (``emit_slot_q[0]`` to ``out_data[3]``)
   * - sign-off, setup at SS
     - -17.5 ps, SIGNOFF FAIL
     - +19.4 ps, SIGNOFF PASS (28 checks passed)
   * - hold at FF
     - +8.0 ps
     - +9.6 ps
   * - cell area
     - 5,263.2 um2
     - 5,272.2 um2

Detailed routing again cost the path about 40 ps. The extra 9 um2 is the
repair's buffers and upsizing. The layout check's script on E22's final
database, run by hand beside the release run, reads a density of 56.1%
(55.5% to 56.5%), SLVT 15.6% and spares 1.96% with every flop within 20.7 um
(``runs/smu_engine_e22_signoff.txt``, ``runs/README.rst``, section "Key step
layout").
