Misses of the clean run at 4d877b5
==================================

A run of ``make signoff`` from a clean checkout of ``4d877b5`` (both grades,
eight threads for the flow) failed on items that ``signoff/pending`` did not
cover:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - figure
   * - smu_engine_1200
     - clocks
     - 70.55 ps of slew at TT on ``u_p2_datapath/g_lane[0].u_lane/scaled_gamma``,
       9 of 4,515 pins over 60 ps
   * - smu_top, smu_top-b
     - electrical
     - 12 pins over at SS, worst ``u_shared/_12752_/B2`` 363.9 ps (320) and
       ``u_engine3/gb_data[60]`` 173.5 ps (150)
   * - smu_top, smu_top-b
     - slack
     - hold -10.4 ps at FF, ``u_wb/merged[35]`` to ``u_wb/entry[0][38]``'s
       scan input, 9 endpoints
   * - smu_top, smu_top-b
     - clocks
     - 271.95 ps of slew at TT on ``spare_g33_flop/CLK``, one pin
   * - smu_top-b
     - frozen
     - 28 new V1 vias, one on each new net of the ECO (``eco_b_at_status``
       and 27 more)

What the top's sign-off read
----------------------------

We cloned ``4d877b5`` and built the engine and the top again on eight
threads. The engine (E23) came out as E22: 2,963 of 2,974 pins landed and
901 stubs. Its land stage ran with the leaf step of this work, which found
no leaf over the limit (41.2 ps at TT), so the database is the same. The top
T22 on E23's views is the clean run's top up to its final stage, since no
input of those stages has changed.

A timing session of ours on T22's final-stage database and SPEF reads the
sign-off run's figures to the tenth of a picosecond: 271.9 ps on
``spare_g33_flop/CLK`` at TT, 173.5 ps on ``u_engine3/gb_data[60]`` and
363.9 ps on ``u_shared/_12752_/B2`` at SS, and the same 12 pins over. So the
sign-off runs read the final stage's database. The fix stage, which buffers
such pins, did not end, and neither did the land stage after it. The B ECO
then ran on a base without landings, where every spare output was open, and
each of its 28 new nets took a new V1 via on its driving spare's output.

Causes and fixes
----------------

The fix stage stops when router violations or corner spacings are left
after its passes, and each pass routed again only the two nets of a
violation with every other net held. Around the short in ``u_drain`` the
pins of the new delay buffers left those two nets no other way. From the
third pass on, the nets of every cell within 1.5 um of a violation are now
routed again with them (``flow/smu_top/fix_pass.tcl``), and the stage runs
up to six passes.

The clock tree put ``spare_g33_flop`` (109.5, 101.8 um) on a leaf whose
driver and two other registers stand 97 um south of it, at the core's south
edge. The land stage's leaf step would only have made that driver a
BUFx12 SLVT, which a wire of that length does not notice. The 1.2 GHz
engine's leaf of ``clk_stage[6]`` in lane 0 read 65.6 ps at TT before the
step and 70.55 ps at sign-off after it. The leaf step now splits a leaf that
is still over the limit with the strongest driver, along its longer side
where the wider part is narrowest: the far part gets a BUFx12 SLVT of its
own on the same input net (``flow/common/leaf_slew.tcl``). The top's fix
stage runs the step after its balance rounds, so that its hold repair sees
the new leaves.

The fix session compared the engines' inputs with their views' 150 ps
without margin, and nothing looked at its result. It now buffers an engine
input over 90% of 150 ps, makes the tree buffer that drives a clock pin over
its share a BUFx16f SLVT, leaves the constant scan enable out, and runs in
up to three rounds, each on the extracted result of the one before
(``flow/smu_top/fix.tcl``).

T22 showed three more causes in that stage, each fixed at ``3b21955`` and
``2e04d49``:

- Slew buffers stood at the straight midpoint between a driver and each
  load pin over its share, one buffer a pin. Drivers of ``u_regs`` at the
  core's south edge (y 5 um) feed ``u_shared`` gates in the channel above
  ``u_engine0`` (y 101 um); the midpoint lies on the engine, and
  legalisation put the buffers at one end of the run, 47.6 um from it.
  The route of such a net (``u_shared/net5130``, 223 um) runs along the
  lower channel, up the engine's west edge and back along the upper
  channel. The pins of one net now share one buffer, placed at the sample
  of the net's routed wires, off every macro, whose longer distance along
  the route to the driver or to the farthest load is least
  (``fix_slew_spot``).
- The third round buffered pins at 288.5 ps, under the 320 ps limit, and no
  session timed its result. Each round now records its misses against the
  limits themselves (setup or hold below zero, pins over the limit); the
  next session compares, and a round that left more is dropped, the stage
  going on from that round's start. A session after the last round times
  it so. A round with nothing to mend still runs where the round before
  left corner spacings or router violations, and routes both nets of each
  again; corners or violations left no longer stop the stage, which is
  what left ``4d877b5``'s run without its land stage; sign-off's routing
  check reads them.
- The line-end step lengthened ``u_drain/net5466`` on M2 to 18 nm,
  diagonally, from an M2 obstruction of the register
  ``u_drain/entry[0][140]``: it compared a patch with other nets' wires
  only. It now takes the cells' pins and obstructions too, and refuses a
  patch with a cell shape diagonally within the corner spacing
  (``eco/b_route.tcl``). In the fix stage it may lengthen a held net's end
  as well; the B stepping keeps its base nets as they are. From the third
  pass, a fix pass routes both nets of a corner and the nets of the cells
  within 1.5 um of it, and a dropped second pass goes on to the third
  (``flow/smu_top/fix_pass.tcl``).

The B ECO now stops on a base without landing nets, before it wires a
spare, and its passes route the held base net of a violation with the ECO's
own, each base pin on its base via (``eco/b_pass.tcl``).

Results
-------

On a copy of T22's final-stage database, the fix stage of ``4d877b5`` stopped
after its fifth pass with the M3 short between ``u_drain/_0894_`` and
``u_drain/net4314`` (28.9, 286.1 um), which every pass had routed again. On
T22 itself the new stage ran to the same point, and one pass that also
routed the 67 nets of the cells around the short left no router violation:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - 1.2 GHz engine clock slew at TT (sign-off)
     - 70.55 ps, 9 pins over (clean run)
     - 55.4 ps, GE5, SIGNOFF PASS
   * - ``spare_g33_flop`` clock slew at TT (flow)
     - 271.9 ps (T22 final stage)
     - leaf split 2/1, the step's estimate 44.7 ps
   * - top hold (flow, worst corner)
     - -22.2 ps (T22 final stage)
     - +10.2 ps after the first fix round
   * - top setup at SS (flow)
     - +29.7 ps
     - +29.6 ps at the third round's start
   * - load pins over their share (flow)
     - 14
     - 3 at the third round's start, each given a buffer there
   * - B top on T22's landed copy
     - four router violations left
     - ``frozen`` and ``routing`` pass

T22 then went through the land stage of ``57a1602`` (2,457 of 2,464 pins
landed, 695 stubs; its leaf step read 43.4 ps at TT), and
``signoff run signoff/smu_top.toml --only electrical,clocks,slack,routing``
on it gave:

.. list-table::
   :header-rows: 1

   * - group
     - clean run at ``4d877b5``
     - T22
   * - clocks
     - fail, 271.95 ps at TT on ``spare_g33_flop``
     - pass, 44.0 ps at TT (``spare_g32_flop``)
   * - slack, hold
     - fail, -10.4 ps at FF
     - pass, +10.3 ps at FF
   * - slack, setup
     - pass
     - fail, -5.7 ps at SS on 5 endpoints (``u_regs/epsilon[26]`` to
       ``u_shared/epsilon_mant[10]``)
   * - electrical
     - fail, 12 pins over at SS
     - fail, one pin: 342.9 ps at SS on
       ``u_shared/eco_b_fix2_slew_012604/A``
   * - routing
     - pass
     - fail, one M2 corner spacing between ``u_drain/entry[0][140]`` and
       ``u_drain/net5466``

The electrical and setup misses come from the same nets. Drivers of
``u_regs`` at the core's south edge (y 5 um) feed ``u_shared`` gates in the
channel above ``u_engine0`` (y 101 um), runs of some 120 um. The midpoint of
each run lies on ``u_engine0``, so legalisation put every slew buffer at one
end of its run, 48 um from where it was meant to stand. Rounds 2 and 3 then
buffered the same runs again from the other end, the last of them with no
round after it to time the result. The worst setup path runs through two of
these buffers (``eco_b_fix3_slew_012609`` at y 5 um and
``eco_b_fix2_slew_012604`` at y 101 um), and the wire between them takes
107 ps at SS. The flow's own SPEF gives that path the sign-off run's
-5.7 ps. The corner spacing is a line end that the stage's
extension step lengthened towards a cell pin; that step checks corners
against the wires of other nets only.

The B ECO on T22 itself (B-T22) wired the same 28 spares with all 18 old
landings back. The same sign-off groups with ``frozen`` pass ``frozen`` and
``clocks``, and fail setup (-8.5 ps at SS), the same slew pin and the same
corner spacing as T22.

``make check-layout`` passes on E23 and T22 (the top's west strip
21.4 um from a spare group).

The run at 2e04d49
------------------

The fix, land and B stages and every sign-off run then ran at ``2e04d49`` in
the build folder of the rebuild, whose stages up to the top's final stage
carry the hashes of ``2e04d49`` (``runs/README.rst``, section "Run at
2e04d49"). T23 is T22's final stage through the new fix and land stages:

.. list-table::
   :header-rows: 1

   * - item
     - clean run at ``4d877b5``
     - T22, fix stage by hand
     - T23, run at ``2e04d49``
   * - fix stage
     - stopped on a short
     - finished by hand
     - ran through, three rounds and a check session; round 1 gave 14
       slew buffers, each within 1.3 um of its spot
   * - clocks
     - fail, 271.95 ps at TT
     - pass
     - pass
   * - hold at FF
     - -10.4 ps
     - +10.3 ps
     - pass, +10.0 ps
   * - setup at SS
     - pass
     - -5.7 ps
     - pass, +25.5 ps
   * - electrical
     - 12 pins over
     - one pin at 342.9 ps
     - pass
   * - routing
     - pass
     - one M2 corner spacing
     - pass
   * - B top ``frozen``
     - 28 new V1 vias
     - pass (B-T22)
     - pass (B-T23)

The run found two new misses, both in the project's own checks:
``make flat-timing`` misses hold by 2.2 ps at SS in func, on one path across
an engine boundary (``u_engine3/out_scale[2]`` to ``u_wb/merged[166]``),
which the top's fix stage, timing against the engines' views, does not see
(2.3 ps on the B top);
and ``make eco-untouched`` finds the base net ``net9867`` routed again by the
B top's ECO, whose passes route a violation's held base net too since
``57a1602``. Both stand in ``signoff/pending``.

What failed or went unchecked
-----------------------------

No run of ``make signoff`` from a clean checkout has been made with these
changes: the run at ``2e04d49`` took the stages up to the top's final stage
from the rebuild. T23 and GT4 give SIGNOFF PASS there. The 1.2 GHz grade's
branch ran from a copy of its part of ``scripts/signoff_all.sh``, and its
project checks did not run. B-T23's sign-off run had not ended when the
session closed (``runs/README.rst``, section "Run at 2e04d49"). The flat-timing hold miss and the B top's
rerouted base net are open. A dropped fix pass now restores the list of the
session's nets too, a change made after the run and not run. The balance
rounds still cost setup: T22 and T23 went from +29.7 ps to +4.9 ps in
their first round and back to +29.7 ps after the second, and the trial top
T21, on E23's clock-tree views, from +2.8 ps to -69.7 ps.
