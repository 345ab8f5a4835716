Nets to the engines' pins in the top's land stage (T16)
=======================================================

In release 1.1's first run, at ``fb0751e``, the top's land stage stopped in
its stubs step. Three nets in the way of stubs, ``st_sum[114]``,
``st_sum[116]`` and ``st_sumsq[105]``, all to ``u_engine3``'s pins, got no
guide onto the engine's pins from the incremental global route, and the
router stopped with DRT-0215 and DRT-0218.

Cause
-----

The stage routed again every net in the way of a stub, and the incremental
guides of those three nets missed the engine's pins.

Fix
---

A net with a pin on a hardened partition is now metal that stays, never a
net in a stub's or a landing's way (``8d56811``). The engine has no
partition, so its stage is unchanged. The land stage ran again on T16 at
``8d56811`` (``make smu_top-land`` in the same build).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - at ``fb0751e``
     - at ``8d56811``
   * - stubs step
     - stopped (DRT-0215, DRT-0218)
     - 604 stubs, 56 nets in their way routed again, two passes
   * - pins landed again
     - not recorded
     - 434 on 116 nets
   * - land check
     - not reached
     - pass, 2,113 of 2,121 pins landed, 596 stubs, 8 outputs open
   * - flow report
     - not reached
     - setup +2.5 ps, hold +8.7 ps

What failed or went unchecked
-----------------------------

``8d56811`` also changed an input of the engine's land stage, after release
1.1's first E18 had been built. The one-piece
run at ``8f5ebd7`` built E18 with it, and its sign-off figures equal those
of the first.
