Top setup margin after global routing
=====================================

The top's worst setup path at SS runs from the drain's head counter
(``u_drain/count[0]``) through the distributor's ``head_pop`` and a buffer
tree of 41, 14, 18 and 16 loads to the enables of the drain entries
(``u_drain/entry[1][*]``). It limited T18 (+6.4 ps). The fix stage's setup
step leaves cells on nets of more than eight pins alone, so it cannot repair
this path.

With the repair after global routing keeping 20 ps of setup, three tops of
the same flow read:

.. list-table::
   :header-rows: 1

   * - top
     - after the repair (estimate)
     - after detailed routing
     - at the start of the fix session
   * - T18 (on E19)
     - +20.8 ps
     - -0.2 ps
     - +6.4 ps
   * - T19 (on E20, trial)
     - +20.1 ps
     - -28.5 ps
     - -42.3 ps
   * - T20 (on E22, release run at ``93490eb``)
     - +0.4 ps (94 endpoints short of the margin)
     - +1.7 ps
     - -18.8 ps

On T20 the second balance round took setup from +2.1 ps to -18.8 ps, and the
fix session swapped 6 cells on failing paths. The session ended before T20's
sign-off.

We ran T19's global and detailed routing again from its clock-tree database
with ``SETUP_SLACK_MARGIN=60`` on the command line (``make smu_top-route``
and ``make smu_top-final``, 5 threads). The repair ended at +55.7 ps
estimated and detailed routing left +5.2 ps of setup, against -28.5 ps with
20 ps kept. Hold read -19.2 ps on 28 endpoints, which the fix stage's delay
buffers cover (T18 started it from -34.8 ps). The repair took 820 s instead
of 703 s and inserted 39 buffers and resized 227 cells.

The top now keeps 60 ps (``flow/smu_top/layout.mk``), as the engine does.
No whole top has been built with it yet, so its effect through the balance
rounds and the fix session is not shown.
The 1.2 GHz grade's top takes the same setting, since its own settings do
not set this one.
