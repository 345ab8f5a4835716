The land stage on the repaired RTL (GE4, T18)
=============================================

Three runs of the land stage failed on the layouts with the softmax repair,
two of them in the stub step and one at sign-off. None of them had been
seen on E15 to E19 or on T15 to T17.

The stub step stopped on the router
-----------------------------------

The stub step gives every open spare output an M2 stub and routes again the
nets in the stubs' way. On GE4, the 1.2 GHz engine, the router stopped in
that route::

    [ERROR DRT-0255] Maze Route cannot find path of net u_p1_accum/g_exp\[1\].u_exp/_0186_ in worker of routeBox ( 39900 7980 ) ( 43890 11970 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_p2_datapath/u_requant/net2968 in worker of routeBox ( 103740 31920 ) ( 107730 35910 ).
    Error: landings.tcl, 1107 DRT-0255

Both nets were in the way of one stub each (``land_spare_g1_2_NAND2x1_0_Y``
and ``land_spare_g10_2_NAND2x1_0_Y``). The second sits in spare group g10,
whose 40 stubs share a patch of about 4 by 4 um with ``u_requant``'s cells.
On T18, the released grade's top, the same step stopped on a net whose new
global route missed an SRAM pin::

    [WARNING DRT-0215] Pin u_gb_store/g_macro\[1\].u_sram/u_macro/wd_in[28] not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net u_gb_store/net5564

That net was in the way of ``land_spare_g25_0_NAND2x1_0_Y``.

A stub is only a landing for a spare that the respin may use, so we leave
out a stub whose net in the way cannot be routed again. The step now catches
the router's stop, reads the nets from the router's messages, writes the
stubs that made it route those nets again to a skip list, and fails. The
stage then runs the step again from the land step's database, up to four
tries (``1c769d3``). A stub left out leaves its spare output open, and the
check lists it as a MISS.

.. list-table::
   :header-rows: 1

   * - run
     - try
     - stop
     - stub left out
   * - GE4
     - 1
     - DRT-0255 on ``_0186_`` and ``net2968``
     - ``land_spare_g1_2_NAND2x1_0_Y``, ``land_spare_g10_2_NAND2x1_0_Y``
   * - GE4
     - 2
     - DRT-0255 on ``u_p1_accum/g_exp\[1\].u_exp/net3279``
     - ``land_spare_g3_0_NOR2x1_1_Y``
   * - GE4
     - 3
     - none, 126 nets routed in 8.2 minutes
     -
   * - T18
     - 1
     - DRT-0218 on ``u_gb_store/net5564``
     - ``land_spare_g25_0_NAND2x1_0_Y``
   * - T18
     - 2
     - DRT-0255 on ``u_regs/_0268_``
     - ``land_spare_g30_0_NAND2x1_0_Y``
   * - T18
     - 3
     - none, 58 nets routed in 6.8 minutes
     -

GE4's stage was completed by hand from its land step's database with the
steps of the stage (stub tries, passes, check, final report and GDS), because
the land step itself had already run. Its check passed with 2,959 of 2,974
pins landed and 15 spare outputs open, and its sign-off gave SIGNOFF PASS
(``../smu_engine_1200_ge4_signoff.txt``).

An M4 corner that the stage did not look for
--------------------------------------------

T18's stage then passed, and its sign-off failed ``routing`` on one rule::

    FAIL  routing      5 of 6 items passed, 1078 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: u_shared/_07892_ and u_shared/net5960 at 17.317 205.236 um

The stub step had routed ``u_shared/_07892_`` again for
``land_spare_g9_0_NAND2x1_0_Y``. The stage and the B stepping's ECO list
corner spacings only on M2 and M3 (0.020 um), so their passes never saw a
corner on M4, whose convex corners need 0.040 um in the technology LEF. M4
joined the list with its own spacing (``eco/spare_eco.tcl``). With it,
``eco/corner_check.tcl`` on T18's final database and the stage's 149 nets
reports exactly sign-off's corner::

    corners: M4, u_shared/_07892_ and u_shared/net5960 at 17.317 205.236 um, 24.0 nm
    corners: FAIL 1 corner spacings of 149 nets

On E19's final database and its stage's 221 nets, and on GE4's and its 220
nets, it reports none. Over every net of T18's database before its land
stage, M4 alone, it finds 268 corners, every one between an SRAM pin on the
macros' west edge and the VDD or VSS grid (34 nm), which sign-off does not
count. None is between two signal nets. A stage that routes a net on an
SRAM pin again would now list such a corner and could fail on it, since no
pass can move a macro pin. That has not happened in a run so far.

Stage hashes
------------

Both changes are inputs of the land stage, and the corner list is also an
input of the top's fix stage, so they change those stage hashes. E19's and
GE4's land stamps and T18's fix stamp were written again by hand rather than
running those stages again (T18's fix stage takes about 95 minutes). The retry acts only after a router
stop, and E19's stub step met none. The M4 list could change a pass only if
an M4 corner between signal nets stood among the stage's nets in some pass,
and the final databases have none (T18's fix stage output has none on any
net). A run of those stages with the new scripts was not made,
so this equivalence is argued, not shown. The top's land stage, the B
stepping's ECOs and their sign-off ran with the new scripts.
