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

The first engine with this margin, E21 (``make signoff GRADES=1100
SIGNOFF_FLOW_CORES=14`` at ``b4955f1``, placed and routed at 14 threads, so
not E20's placement), ended its repair after global routing at +60.3 ps
estimated (205 cells resized, 79 buffers inserted, 2 gates cloned, +0.1% of
area, against 126, 3 and 0 on E20). Its detailed routing had not ended
when the session closed, so whether the path holds after it is not yet
shown.
