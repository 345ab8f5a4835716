Landings for the respin (release 1.1)
=====================================

Release 1.0 signed off the base at both levels, but its B stepping failed
``frozen`` on M1 at both levels, because the respin put V1 vias where the
base had none. This record sorts those vias, and gives the land stage that
the base now ends with and what it did.

Which V1 vias were new in release 1.0
-------------------------------------

The release's engine and its B stepping were built again in this session:
the engine from a clean flow folder (its flow differs from release 1.0's
only in a removed no-op supply connection after the floorplan and in the
scan stitcher's new mode for the top, which the engine does not use), and
the B ECO with the scripts of commit ``2a2d0f4`` on a copy of that engine
before its land stage. ``signoff run signoff/smu_engine_b.toml --only
frozen`` (signoff 1.6d) on it gives what release 1.0 gave: layer/M1 with 91
changes, the same first five items (``_005_`` at 3.753 60.093, ``_173_`` at
1.809 60.057, ``_176_``, ``_177_``, ``_179_``), and ``cells_removed`` 1.

The check prints only five items. ``scripts/frozen_vias.tcl`` compares the
V1 vias of the two databases (by place and via definition) and sorts every
one that differs by the pin it stands on. It finds 155 vias in the B
database that the base did not have and 66 of the base's that are gone, on
91 nets, which is the check's count: it counts one change a net.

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

The two examples of the review are among them: ``spare_g16_4_AOI21x1_4``
pins A1 and A2 (now on ``_005_``) at 3.753 60.093 and 3.826 60.093, 36 nm
above their base vias on ``spare_g16_4_low``, and on ``_173_`` the QN of
``beat_scale[6]``, whose base via at 2.889 59.823 came back at 2.889
59.715. So the vias had four causes: the first route let a pin whose old via
lay inside it take any point inside it (64 pins); the spares' outputs had
no V1 via in the base (52); pins with an M2 shape of their own, reached on
M2 in the base, were given a V1 via (39); and two tie cells lost their
via with their load (two vias gone).

The top's B database was built again later, with the engine's: a clone at
tag ``v1.0`` (``3c3f103``) with an empty build folder ran ``make engine``
and ``make top`` on 8 threads, then, checked out at ``896e434`` (whose base
stages are those of ``v1.0``, so only the ECOs ran), ``make eco-engine`` and
``make eco-top``, which gave release 1.0's B-E14.2 and B-T14.2. ``signoff run
signoff/smu_top_b.toml --only frozen`` (signoff 1.6d) on it: layer/M1 open
with 55 changes (``eco_b_at_status`` at 131.409 4.977, ``eco_b_at_status_n``
at 130.005 4.977, ``eco_b_f0_b``, ``eco_b_f2_b``, ``eco_b_none01`` first),
every other item passing, ``cells_removed`` 0; the engine's run on the same
build gave 91 changes and ``cells_removed`` 1 as before.
``scripts/frozen_vias.tcl`` on the top (the B database against the base)
finds 112 new vias and 52 gone on 55 nets, the check's count.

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

So the top's vias had the engine's causes less one: pins that took another
point of a pin whose base via lay inside it (52 pins), spare outputs with no
V1 via in the base (28), and pins with M2 shapes of their own given a V1
via (32); no tie cell lost its via with its load. The land stage and the B
stepping of release 1.1 cover each class (section "What changed"), and
B-T17's ``frozen`` passes on M1 with no ``except``.

What changed
------------

- The base: every level ends with a land stage (``flow/common/landings.tcl``,
  ``eco/README.rst`` section "Landings in the base") that lands every
  signal pin of the spare cells, the revision tie cells and the tie cells
  that drive a port on one V1 via inside the pin, or on its own M2 where the
  pin has an M2 shape, and gives each open spare output a net and a 40 nm
  M2 stub. The spare flops' clock pins stay on their one via as routed.
- The B stepping: every pin that had a V1 via in the base lands on that via
  alone in every routing pass, the first included; a pin with an M2 shape
  and no V1 via keeps to its M2 (its old V2 via, else its preferred point on
  M2); a net left with one pin keeps its via on a stub; the tie cell of the
  engine's ``spare_out`` keeps its net.

The land stage on the engine (run E15)
--------------------------------------

E15 is the engine of this session: the flow of E14 (its database up to the
final stage is E14's, worst setup slack +27.1 ps in the flow's own report)
followed by the land stage. It ran in the working build on eight threads,
after four trials that shaped it (below).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - survey before
     - 3,111 signal pins on 1,114 cells: 1,233 on one V1 via inside the
       pin, 254 on their own M2, 22 spare flop clock pins, 954 open outputs,
       648 with a via pad past the pin
   * - ``land``
     - 648 pins landed again on 144 nets, routed with every other net held
       in 2.5 minutes, no router violation left
   * - ``stubs``
     - 937 stubs; 170 nets in their way routed again in 3.3 minutes, no
       router violation left; 75 corner spacings on M2 and M3
   * - passes
     - pass 2 extended 74 line ends and routed one net again, pass 3
       extended the last two; no corner spacing and no violation left
   * - check
     - pass: 3,094 of 3,111 pins landed, 17 spare outputs open (no place
       for a stub within the rules; the B stepping leaves those spares
       unused)
   * - final report
     - worst setup slack +27.1 ps (flow's report, SS)

Trials on the way, each on E15's database before the stage:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - stubs first, then every net in the way and every pin to land again
       in one route
     - 92 router violations after ten iterations, nearly all between tie
       nets and their own spare's stub; the router's later iterations grew
       to 25 GB and were stopped
   * - pins landed on clear points on full M2 tracks alone
     - the router found no path for tie nets (DRT-0255); a spare flop's
       clock leaf failed in the same way, so those pins stay as routed
   * - stubs after the landings, a stub taking a landing of another
       respin pin where nothing else would do
     - one tie net kept its violations through four passes; such places are
       no longer taken
   * - stubs without the cells' own M2 in view
     - sign-off's ``routing`` (this session's first E15 in the clean
       checkout) read 28 end-of-line keep-out and one end-of-line spacing
       between stubs and scan flops' internal M2, and two corner spacings
       that the stage's check, which took the rule as a circle of 20 nm,
       had passed; both are fixed
   * - stubs only where a respin can leave them upwards on M3
     - 534 of 954 outputs found no place; now a preference

Sign-off of E15
---------------

``make signoff-run LEVEL_CONFIG=smu_engine SIGNOFF_JOBS=4`` on E15 in the
working build at ``6bfa84f``: SIGNOFF PASS, 29 checks passed, 5 not
applicable. Against E14 (release 1.0):

.. list-table::
   :header-rows: 1

   * - figure
     - E14
     - E15
     - cause
   * - setup slack SS, TT, FF
     - +27.1, +234.7, +287.5 ps
     - +27.1, +234.8, +286.8 ps
     - the nets routed again by the land stage (314 in its two steps)
       change their parasitics; the SS path is the same
   * - hold slack (FF)
     - +8.0 ps
     - +8.0 ps
     -
   * - clock slew (TT), port-register skew
     - 45.4 ps, 17.7 ps
     - 45.6 ps, 17.6 ps
     - clock leaves are not routed again, but nets beside them are
   * - IR drop VDD, VSS
     - 0.76%, 0.75%
     - 0.76%, 0.75%
     -
   * - power, sustained workload, TT
     - 64.9 mW
     - 64.9 mW
     -
   * - routed wire length
     - 161,998 um
     - 162,060 um
     - the 937 stubs (37 um) and the detours of the nets routed again
   * - die area goal (at most 13,078.3 um2)
     - not in the limits then
     - 13,078.26 um2, passes
     -

An earlier E15, in the clean checkout of ``make signoff`` (before the stubs
kept clear of the cells' own M2), failed ``routing`` there with 28
end-of-line keep-outs and one end-of-line spacing between stubs and scan
flops' internal M2, and two corner spacings (an 18 by 18 nm pair that the
stage's own check then passed); that run was stopped and the engine built
again in the working build with the fixes.

The B engine on E15
-------------------

``make eco-engine`` on E15 (four threads): the plan puts every pin on its
base landing (549 pins: 23 on vias whose pad reaches past the pin, 461 on
vias inside it, 65 on their own M2, none on a new point). The detailed
router then stops in its first iteration with DRT-0255, no path between a
pin and a source point, first between ``spare_g16_4_NAND2x1_0/B`` and the
landing of ``spare_g16_2_NOR2x1_1/Y`` at 3.915 59.805 um, in the crowded
west edge by the port registers, where an M3 wire runs over the stub. The
Makefile's ``eco_try`` then leaves out the spares of that connection (the
pin's cell and every spare within 1.5 um of the point) and runs the ECO
again from the base. Ten tries each stopped at a new place (most near the
west edge, two in the cluster by ``block_scale_q``), and with about 150
spares left out the last one stopped in the router's second iteration. The
cluster has four XNOR2 cells, so an XNOR2 is now made of an XOR2 and an
inverter where none is free. No B database on E15 was written, and
``frozen`` was not run on one.

That paragraph's guess at the cause (stubs without a way up to M3) was
wrong; the next section gives the cause that the router's maze log showed.

Why the router found no path: stubs off the M2 tracks (E16)
-----------------------------------------------------------

One try of the B engine on E15 with the router's maze log
(``SMU_ECO_MAZE``, which passes ``-output_maze``) stopped at the same first
place. The log lists the graph of the worker: the landing of
``spare_g16_2_NOR2x1_1/Y`` at 3.915 59.805 um has a V1 edge up to M2 and no
M2 edge at all, and across the whole worker the M2 edges lie on y = 0, 45,
81, 117, 153, 189 and 225 nm modulo 270 only. Those are the platform's M2
tracks (``make_tracks.tcl``: seven a 270 nm row, 36 nm apart but for the
rail's track), and 59.805 um is 135 nm into its row. The stub placement
took the first two entries of the track grid as one 36 nm pitch from
45 nm, which holds on every other row only; on the rows between, every
stub stood 18 nm off a track. The E15 check counts 467 landings off the
tracks, all of them stubs on spare outputs; every pin in the ten tries'
failures was one of them, or sat beside one.

The land stage now places a stub only on a real M2 track, and its check
fails a landing off the tracks (``via off the M2 tracks``; seen failing on
E15 with 467). E16, the land stage again on E14's routed database with
that fix: 3,095 of 3,111 pins landed, 938 stubs, 16 outputs open, check
passed. On E16 the B engine's first route went through at the first try
(96 nets in 2.8 minutes, 5 router violations, every one of the 23 old
landings back, no M1 change), but the passes left 6 violations on four
nets, of two kinds:

- ``spare_g16_4_AOI21x1_4`` A1 and A2, now on ``_005_`` and ``_192_``:
  their base landings stood 26 nm apart on one M2 track, which is legal
  while both pins are on one tie net and a short once a respin gives them
  nets of their own. The E16 check, run again with a rule for it, counts
  75 such pins (``too close to a landing of its net``); it fails on E16.
- ``eco_b_n45`` against the tie net ``spare_c_r4_low``: a tie net left with
  one pin kept the whole M2 segment its via stood on, 108 nm, whose far end
  was the landing of the pin that ``eco_b_n45`` now drives.

The land stage now takes the later pin of each such pair (never a spare
flop's clock pin) as a pin to land again, and gives every pin that it lands
again exactly one point: on an M2 track, apart from every landing of the
nets it routes (theirs and those picked before it, by name), and clear of
the metal that stays where there is such a point. Its first version looked
at the pin's own net only, and on E17's first try neighbouring tie nets met
(four pairs of ``spare_g*_low`` nets kept shorts and end-of-line keep-outs
through the passes; stopped). A net left with one pin in the ECO keeps 40 nm
of its old segment about its via.

E17: the land stage and the B engine on it
------------------------------------------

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
Setup +27.0 ps at SS, +236.2 ps at TT and +287.3 ps at FF; hold +8.0 ps at FF;
clock slew 45.6 ps and port-register skew 17.8 ps; IR 0.76%; 64.9 mW; routed
wire 162,084 um (E14 161,998 um: the stubs and the nets routed again); the
die-area goal passes at 13,078.26 um2.

``make eco-engine`` on E17 (the B stepping, eight threads, 23:17 to 23:32):
the first route went through at the first try, 96 nets in 1.6 minutes with
no router violation, and all 23 old landings came back with no M1 change.
Its passes then cleared the corner spacings, pass 5 was dropped as no
better, and two line ends were extended. ``scripts/frozen_vias.tcl`` on
the B database against E17 finds no V1 via that differs. ``make
signoff-run LEVEL_CONFIG=smu_engine_b``: its first run reported
``frozen`` layer/M1 with 0 changes and failed only on the pending row,
which said the check should fail ("nothing fails under the pending row:
remove the row"); the row was removed and the whole run repeated: SIGNOFF
PASS, 30 checks passed (``runs/smu_engine_b_e17_signoff.txt``). Its
``frozen`` figures: no cell added, removed, resized or moved, 153 nets
routed again. Setup +27.0 ps (SS), hold +7.0 ps (FF), clock slew 45.6 ps,
IR 0.76%, routed wire 162,686 um.

``cells_removed`` was 1 in release 1.0's B engine and is 0 here. One change
between the two that bears on a cell's connections: the tie cell of
``spare_out`` now keeps its net (``spare_out_tie``, with its via on a stub),
where release 1.0 left it without a net. That this was the cell the check
counted is likely but not shown.

E17 was built by the land stage of ``383fdc2``. Later commits changed the
land step's choice of points (the stubs' rules for a clear point; the other
net of a violation routed in the passes) for the top; E17 was not built again
with them in the working build.

The top
-------

The test top of the previous session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built once, stage by stage, in a clean checkout from an empty
build folder, on an earlier E15 (before the stubs kept clear of the cells'
own M2). Its floorplan check passes on its placement, with chains 16 to 18
of 1,179 flops each ending in the west strip. Its first land stage crashed
in ``dbWire::destroy`` on a net without a wire, fixed in ``1312141``. Its
fix stage, run again, started at setup -9.1 ps and hold -22.4 ps, placed
1,158 delay buffers (T14: 46), and its passes left 52 router violations; it
was stopped.

That fix stage was traced on the test top's routed database (OpenROAD
sessions of the fix stage's start with reports between its steps):

.. list-table::
   :header-rows: 1

   * - step
     - worst hold (FF)
     - endpoints below 10 ps of hold
   * - routed database, flow's SPEF
     - -22.4 ps
     - 360
   * - after the clock gates are balanced again on that SPEF
     - -0.8 ps (setup -9.1 ps became +13.0 ps)
     - 22
   * - after the slew step
     - -49.4 ps
     - 204

On the routed parasitics the writeback gate's 254 registers reached their
clock at 505.7 ps at SS against 555.5 ps for the top's registers as a whole,
every other group being within 17 ps of that mean: the gate balance before
global routing (``balance_route.tcl``) had hoisted the gate on the first
global route, where it read 107 ps late, and the routed tree came out 50 ps
early. Merged writeback data then raced the port registers on the east
spine (``u_wb/merged[77]`` to ``u_wb/wb_data[77]``, -13.0 ps) and the scan
path ``u_wb/first_data[7]`` to ``u_shared/epsilon_mant[2]`` (-22.4 ps). The
fix stage now runs the same gate balance on the flow's SPEF first
(``flow/smu_top/fix.tcl``). The balance leaves the nets it changes without
routed parasitics until they are routed, and the slew step's report then put
the root net's two loads (``clkbuf_0_clk/A``, ``clk_gate_pad_0/A``) over the
limit; buffers there undid the balance (the third row). The slew step now
leaves clock pins to the tree, and the hold after it stays at -0.8 ps on 22
endpoints. So the hold was the routed tree's, not the chains' order or the
corner rule.

T15 in the working build
~~~~~~~~~~~~~~~~~~~~~~~~

T15 is the top's flow from synthesis on eight threads in the working build,
laid out against E16's views (the engine's views were written once, from
E16, when ``make top`` started; E16 and E17 differ only in landings inside
the engine) and merged with E17's GDS. Its fix stage (last run at
``2beb908``): start setup +16.0 ps and hold -14.7 ps, after the gate balance
hold +1.4 ps; 8 load pins over their slew limit buffered, none of them a
clock pin; 6 hold endpoints below 10 ps, 6 delay buffers; 68 nets routed
again with no router violation; one corner spacing, which pass 2 did not
take away (dropped) and a line-end extension did. Its first run, before the
passes could be dropped and line ends extended, ended after pass 5 with one
corner spacing left.

T15's land stage, after four tries in the working build that each left
router violations (the fixes are in the commits between ``383fdc2`` and
``e22af99``; the last try at ``e22af99`` ran 00:57 to 01:15 UTC):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - survey before
     - 2,072 signal pins on 731 cells: 802 on one V1 via inside the pin,
       235 on their own M2, 40 spare flop clock pins, 590 open outputs, 391
       with a via pad past the pin, 8 unused revision tie outputs on nets of
       their own without a wire, 6 too close to another landing of their net
   * - ``land``
     - 405 pins landed again, each on one point apart from the other
       landings, on 116 nets routed in 2.6 minutes; 4 router violations
       (``u_regs/revision[4]`` against ``u_regs/_0355_``)
   * - ``stubs``
     - 594 stubs (the 8 revision tie outputs among them, on their own
       nets); 66 nets in their way routed again in 5.3 minutes; 3 router
       violations, 36 corner spacings
   * - passes
     - pass 2 dropped the stub of ``spare_g36_1_INVx1_2/Y`` (the tie net of
       its group could leave that cell's A landing only along the track
       through the stub), extended 35 line ends and routed 8 nets again,
       both nets of each violation, with no violation left; pass 3 extended
       the last 7
   * - check
     - pass: 2,067 of 2,072 pins landed, 585 stubs on ``land_*`` nets, 5
       spare outputs open
   * - final report
     - no setup violation (``report_wns``, worst +8.4 ps); its hold path,
       which the last session's record had missed, shows -42.3 ps at the
       fast corner on ``u_gb_store/gb_data[19]``, the same path and figure
       as sign-off's

The tries before it failed as follows: points clear by the plain spacing
test alone left a line-end conflict at ``u_regs/revision[4]``; passes that
routed only the stage's own net of a violation, with a blockage on it, grew
the violations from 21 to 66 over four passes; the other net of a violation
was at first the stub itself, which lost its via when routed again; and the
stub of ``spare_g36_1_INVx1_2/Y`` kept a short with its group's tie net
through every pass.

Sign-off of T15 and its B stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-run LEVEL_CONFIG=smu_top SIGNOFF_JOBS=4`` on T15 (started at
``e22af99``, 01:15 UTC): SIGNOFF FAIL, 28 checks passed; ``slack`` fails on
hold at every corner and ``record`` on the hold figure that follows it
(``runs/smu_top_t15_signoff.txt``). Routing, DRC and LVS are clean, setup is
+4.1 ps at SS (T14 +14.1 ps), clock slew 47.0 ps, port-register skew
21.8 ps, IR 1.44% at the top, 314.6 mW, routed wire 321,228 um.

The hold misses, -41.7 ps at FF on 126 endpoints, all lie in the gamma/beta
store (``gb_data`` 116, ``read_beat`` 9, ``read_pending`` 1). In the worst
path the capture clock of ``u_gb_store/gb_data[19]`` comes through five
delay buffers ahead of the store's gate (``clk_gate_pad_3`` to ``_9``) that
the fix stage's gate balance added, and the first of them takes 90.6 ps at
FF, most of it the wire of its input net ``net6571``, which runs from
``wire6572`` at (95.6, 198.5) um to ``clkbuf_0_clk`` and to the pads of the
two gates hoisted onto it, at (182.6, 190.9) and (27.5, 151.7) um. The
balance replaced the gates' clock pins on that net by its pads, after which
the flow's SPEF no longer matched the net's pins, and the fix stage read
hold +1.4 ps after the balance. A probe of the same balance on T15's routed
database, which estimated every net from placement and then read the SPEF
again, made the same choices (two gates padded, one shortened, 10.9 ps off
at the end) and read the same +1.4 ps, so it took that net from the stale
SPEF too. A probe with only the changed nets estimated was not run; that
the stale net is the whole 40 ps is likely, not shown. ``make flat-timing``
gives the same hold misses, and a setup miss of -14.9 ps at SS on 45
endpoints from the port ``wb_ready`` into the writeback registers, which
sign-off's ``slack`` passes with the port's budget; that one was not traced.
``make check-layout`` fails the west strip's spare reach on T15 (the
port-side buffer ``wire6509``, 33.8 um from a group, against 25 um). The
floorplan, landings, scan-shift and reset checks pass
(``runs/project_checks_t15.txt``).

``make eco-top`` on T15 (the B top, 28 spares, 01:15 to 01:26 UTC): the
first route went through at the first try (64 nets, no router violation, all
21 old landings back, no M1 change); pass 3 was dropped as no better and one
line end was extended. ``signoff run signoff/smu_top_b.toml --only frozen``
passes on M1 (the check reported nothing under the pending row, which was
then removed), and ``scripts/frozen_vias.tcl`` finds no V1 via that differs
from T15's. ``make eco-xor`` and ``make eco-untouched`` pass at both levels
(39,329 and 31,588 nets compared). The whole B top run is in
``runs/smu_top_b_t15_signoff.txt``: besides T15's hold misses it misses setup
by 15.8 ps at SS on the NaN flag's read path, ``u_engine3/spare_out`` to
``u_regs/read_data[1]`` (B-T14.2 met it by 11.2 ps), which was not traced.

T15's hold miss traced, and the fix stage's balance on extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T15's fix stage ran four rounds of the gate balance in one session on the
routed SPEF. A pad takes the gate's place on the gate's input net, and that
net's SPEF names the gate's pin, not the pad's, so from the second round on
the pad's input was timed without its wire: the store's gate looked early
again and got more pads (seven in all, ``clk_gate_pad_3`` to ``_9``), and
the leaves under it too. The flow's own final report of T15 (its extraction
of the routed result) shows the miss that sign-off gives, -42.3 ps at the
fast corner on ``u_gb_store/gb_data[19]``, so the stale SPEF inside the
session, not the extraction, made the gap.

The fix stage now balances one round a session (``flow/smu_top/fix_balance.tcl``),
routes what the round changed, passes over its corners, extracts the result
(``flow/smu_top/fix_extract.tcl``, as the final report does) and runs the
next round on that SPEF, two rounds in all; leaves under a gate changed in
the same round wait for the next. Its corner passes
(``flow/smu_top/fix_pass.tcl``) route both nets of each router violation
again, without a blockage on it. It was tried on a copy of T15's routed
database (``/var/cache`` folder of its own, six threads, scripts of
``5126f06`` to ``fb0751e``, 02:48 to 04:37 UTC; T16 is the name of the
whole rebuild):

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - balance, round 1
     - start: setup +16.0 ps, hold -14.7 ps (as T15); two gates padded
       (65.6 ps off at worst), 16 leaves padded, 38 nets routed, no router
       violation; one pass and one line end for a corner
   * - balance, round 2
     - on the extracted SPEF: setup +15.0 ps, hold -11.8 ps; 20.4 ps off at
       worst, one gate padded and one shortened, 31 leaves padded, 44 nets
   * - fix
     - on the extracted SPEF: setup +16.6 ps, hold -1.7 ps (T15's session
       read +1.4 ps); the hold buffer ``hold10821`` taken off port
       ``wb_ready`` (below); 8 slew buffers; 53 endpoints below 10 ps of
       hold, 58 delay buffers; 130 nets routed
   * - passes
     - first try: the passes of ``eco/corner_route.tcl``, which route only
       the stage's own net of a violation around a blocked box, left M2
       shorts of ``clk_east_2_5_out`` and ``clknet_5_6_0_clk_regs`` (two
       clock nets that the balance's second round had left to the fix
       session) through passes 2 to 4, and the stage failed; with both nets
       routed again (``fix_pass.tcl``) one pass cleared them. In the last
       try pass 2 left three corners, pass 3 was dropped as no better, and
       three line ends were extended
   * - final report
     - setup +20.5 ps (worst slack), hold +5.4 ps at the fast corner
       (T15: -42.3 ps)
   * - flat timing
     - slow func: setup +14.8 ps (``wb_ready`` to ``u_wb/wb_data[151]``),
       hold +9.4 ps; fast func: setup +181.3 ps, hold +8.0 ps (inside an
       engine); both pass (T15: -14.9 ps and -41.7 ps). Shift mode was not
       run on the test

The wb_ready miss of flat timing: the top's SDC takes its port budgets from
the mean clock arrival of the registers (``at_mean_arrival``). Timed flat,
that mean takes in the engines' registers too, 608.8 ps at SS on the test
top, against 577.3 ps (``u_shared/product[15]``) for the top alone, so a port
path needs about 31 ps here to pass there. ``wb_ready``'s paths into the
writeback registers met by 16.6 ps at the top and missed flat timing by
14.8 ps; 28.6 ps of the path was ``hold10821``, a delay buffer that the
flow's hold repair had put on the port's net, where it delays every path
from the port. The fix stage now takes hold buffers off the net of an input
port that has a path within 50 ps of setup, and its hold step then buffers
only the endpoints that need it (53 endpoints, the same count as without
the change). The test's slow func slack went from -14.8 ps to +14.8 ps.

A restructured flag path for the B top was tried on B-T15 and dropped: each
pair's NOR inverted at its pin, one NOR at the register block and an OAI21
for the read, one gate fewer after the last buffer. The x1 inverter and NOR
drove the long runs more slowly than the buffers and NAND2 cells they
replaced, and the path went from -15.8 ps to -66.0 ps at SS (a probe with
the extracted SPEF, which gave B-T15's sign-off figure exactly).

Release 1.1's run (E18, T16 and their B steppings)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean checkout (build/ a link to an empty cache
folder), started at ``7e2262b`` at 02:38 UTC; ``5126f06``, ``46d4cd4`` and
``fb0751e`` (the top's fix stage and documents only) were pulled into it
before ``make top`` started at 03:57.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make engine`` (E18)
     - 77 minutes; land stage: 3,094 of 3,111 pins landed, 937 stubs, 17
       outputs open (E17's counts); flow report setup +27.0 ps
   * - engine sign-off
     - SIGNOFF PASS, 29 checks passed (``runs/smu_engine_e18_signoff.txt``)
   * - ``make eco-engine``, B engine sign-off (B-E18)
     - 52 spares, 152 nets, all 23 old landings back, no M1 change; SIGNOFF
       PASS, 30 checks passed, ``frozen`` with M1 frozen and no ``except``
       (``runs/smu_engine_b_e18_signoff.txt``)
   * - ``make top`` (T16)
     - 41 spare groups (one more in the west strip). Fix stage: balance
       round 1 from setup -0.8 ps and hold -7.9 ps, two gates padded (68.4 ps
       off at worst), 18 leaves padded; round 2 on the extracted SPEF from
       setup +16.9 ps and hold -5.1 ps, one gate shortened, 48 leaves
       padded; fix session from setup +2.8 ps and hold -3.8 ps, no hold
       buffer on an input port, 9 slew buffers, 53 delay buffers on 42
       endpoints; passes: one dropped, three line ends extended. The land
       stage's stubs step then stopped: three nets in the way of stubs
       (``st_sum[114]``, ``st_sum[116]``, ``st_sumsq[105]``, to
       ``u_engine3``'s pins) got no guide onto the engine's pins from the
       incremental global route (DRT-0215, DRT-0218)
   * - land stage again (``8d56811``, ``make smu_top-land`` in the same build)
     - a net with a pin on a hardened partition is now metal that stays:
       434 pins landed again on 116 nets, 604 stubs with 56 nets in their
       way routed again, two passes; check: 2,113 of 2,121 pins landed, 596
       stubs, 8 outputs open; flow report setup +2.5 ps, hold +8.7 ps
   * - top sign-off
     - first run, stopped after its ``slack`` check: that check failed only
       on the pending row of T15's hold, under which nothing failed; with
       the row removed (``12b0ca7``), the whole run: SIGNOFF PASS,
       30 checks passed: setup +2.5 ps at SS, hold +10.4 ps at FF
       (``runs/smu_top_t16_signoff.txt``)
   * - ``make eco-top``, B top sign-off (B-T16)
     - 28 spares, 93 nets, all old landings back, no M1 change; SIGNOFF OPEN:
       setup -26.9 ps at SS on ``u_engine3/spare_out`` to
       ``u_regs/read_data[1]`` under its pending row
       (``runs/smu_top_b_t16_signoff.txt``)
   * - project checks
     - floorplan, landings, layout (west strip 21.6 um), clock report,
       scan shift (20 of 20 chains), reset, ``eco-xor`` and
       ``eco-untouched`` pass; flat timing misses setup by 4.3 ps at SS on
       two ``wb_ready`` endpoints (``runs/project_checks_t16.txt``)

The steps after the land stage ran from a driver of their own with
``scripts/signoff_all.sh``'s steps, the two top sign-off runs side by side.
A kill of mine by the driver's process group, meant for the first top
sign-off run (stopped once its ``slack`` check had failed only on the stale
row), also ended ``eco-xor`` and flat timing while they ran, before
``eco-untouched`` and the B top's sign-off had started; the four ran from a
second driver.

B-T16's flag path at SS, from the probe that reads the B top's final SPEF:
the engine's own 504.9 ps from its clock pin to ``spare_out``, then
``f0_b`` 64.9, ``none01`` 80.8, three buffers on the runs past the other
engines' pins 63.5, 112.4 and 88.6, the register block's NAND 130.5 (behind
the 145 um run from the last pin), and two gates of the read, 35.3 and
41.7 ps. One more buffer where the last run turns (``spare_g31_1``, at
(171.1, 2.8) um) was tried in a copy of the ECO folder: the NAND fell to
59.3 ps but the new buffer took 104.1 ps, and the path went to -53.2 ps,
so the change was dropped.

The B top's flag runs on the upper layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same probe with wire delays apart (``-fields {input_pin cap slew}``)
shows where B-T16's path went: 124.5 ps of it lay on the four long runs'
wires, 34.8 ps on ``eco_b_f0_b`` (97 um on M3), 28.8 ps on
``eco_b_none01_b1`` (96 um on M3), 15.4 ps on ``eco_b_none01_b2`` (98 um
on M5) and 45.5 ps on ``eco_b_none01_b3`` (53 um on M2 and 89 um on M3),
and each run's slew at its end (120 to 162 ps) slowed the next spare. The
platform gives M2 and M3 46 and 36 ohm/um against 19.3 on M5, 11.9 on M6
and 12.5 on M7; the global router had laid the runs where the held wiring
left room. ``eco/b_guides.tcl`` now moves every straight stretch of the
flag nets' route guides longer than 20 um to M7 (vertical) or M6
(horizontal) after the ECO's incremental global route, with via guides
stacked at both ends of each stretch; the detailed router follows the
guides stored with each net, and so do the passes after the first route.

Test on a copy of release 1.1's B top ECO folder (T16's routed base, B-E18's
views, ``make eco-top`` at ``c2f2e58``'s scripts, eight threads): eight
stretches on six nets moved, the first route left no router violation,
all 12 old landings came back with no M1 change, and the passes cleared the
four corner spacings as on B-T16. The flow's final SPEF gives the flag's
read path +15.8 ps at SS (the same probe gave B-T16's -26.9 ps from the
same kind of SPEF, equal to its sign-off figure): ``eco_b_f0_b`` and
``eco_b_none01_b1`` went to M7 (7.7 and 7.3 ps of wire), ``eco_b_none01_b2``
from M5 to M7 (19.7 ps, its capacitance up from 11.7 to 18.0 fF), and
``eco_b_none01_b3`` left the guide for 63.6 um of M3 beside 25.4 um of M5
and 51.5 um of M6 (49.5 ps), its M7 column being the one that
``eco_b_none23_b`` took. ``signoff run signoff/smu_top_b.toml`` on that
test (four threads, the run's B engine verdict copied beside it) passed 29
checks, ``frozen``, ``drc``, ``lvs`` and ``routing`` among them, with setup
+2.5 ps at SS (T16's own worst path, ``u_drain``) and hold +10.4 ps; it
failed only ``slack`` and ``record``, each on a row of ``signoff/pending``
under which nothing failed any more, and the two rows of B-T16's miss were
removed.

The B scripts' own timing notes had read no wire parasitics: ``eco_extract``
extracts into the database but does not annotate the timer, which the
flow's final report does by writing the SPEF and reading it back. So the
notes of every B run so far timed each net by its pins alone (0.5 to 0.9 fF
on the 100 um runs) and gave the flag's read path +361.0 ps on B-T16.
``eco/b_parasitics.tcl`` now writes and reads the SPEF for the notes at
both B levels; on the test it gives +15.8 ps, the final SPEF's figure.

Flat timing's port paths in the fix stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T16 missed ``make flat-timing`` by 4.3 ps at SS on ``wb_ready`` to
``u_wb/wb_data[81]`` and ``[82]``, which met by 24.8 ps at the top (a
probe on T16's database with its sign-off SPEF). The writeback leaves lie
within 19 ps of the register mean (``clknet_leaf_187`` to ``_230``, 548.6
to 575.6 ps late at SS against the input reference's 567.0 ps), so the
clock was not the cause; the flat view's reference lies 29 ps later than
the top's, and the path runs 345 ps from the port through ``input256``,
``u_wb/_3224_``, two BUFx5 cells of the enable's fan-out and the bit's mux.
The fix stage now swaps every cell on a path from ``drn_valid``,
``drn_data`` or ``wb_ready`` within 40 ps of setup to the SLVT flavor of
its footprint, on the database before it takes the nets' signatures; the
flavors differ only in the implant, so no wire changes and nothing is routed
again for it.

Test on a copy of T16's balanced database (the fix session, its passes and
the final report, three threads): 6 cells on 26 paths swapped
(``input256``, ``u_wb/_3224_``, ``place4494``, ``place4493``, ``_3752_``,
``_3753_``), the worst port path +55.8 ps, the DEF routes of their nets
equal to T16's but for the order of the pins; the rest of the session as on
T16 (9 slew buffers, 53 delay buffers on 42 endpoints, 113 nets routed), its
final report +2.6 ps. ``make flat-timing`` on the result (engine E18,
without the land stage): slow func setup +2.6 ps and hold +4.4 ps, slow
shift, fast func and fast shift pass as on T16.

Release 1.1's run in one piece (E18, T17, B-E18, B-T17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ALL_JOBS=6`` in a fresh clone of ``8f5ebd7``, build/
a link to an empty cache folder, 12:20:52 to 15:33:02 UTC on 23 December;
nothing was pulled into it or run again, and every step passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make engine`` (E18), 64 minutes
     - land stage as in E18's first build: 3,094 of 3,111 pins landed, 937
       stubs, 17 outputs open
   * - engine sign-off, 9 minutes
     - SIGNOFF PASS, 29 checks passed, figures equal to E18's first run
       (``runs/smu_engine_e18_signoff.txt``)
   * - ``make eco-engine``, B engine sign-off (B-E18), 12 and 8 minutes
     - 52 spares, 152 nets to route (52 new), 23 of 23 old landings back, no
       M1 change. The ECO's notes, now on its extracted SPEF: scale stage
       +78.9 ps at SS (hold 34.0 ps at FF), NaN flag into its flop +323.1 ps
       (hold 49.3 ps), ``spare_out`` +237.8 ps. SIGNOFF PASS, 30 checks
       passed, ``frozen`` with M1 frozen and no ``except``: no cell added,
       removed, resized or moved, 153 nets routed again, layer/M1 0 changes
       (``runs/smu_engine_b_e18_signoff.txt``)
   * - ``make top`` (T17), 78 minutes
     - fix stage: balance round 1 from setup -0.8 ps and hold -7.9 ps (36
       nets changed), round 2 from +16.9 ps and -5.1 ps (70 nets); fix
       session from +2.8 ps and -3.8 ps: 6 cells on 26 paths from input ports
       within 40 ps of setup swapped to SLVT (worst such path then +55.8 ps),
       no hold buffer taken off an input port, 9 slew buffers, 53 delay
       buffers on 42 endpoints. Land stage: 604 stubs, 56 nets in their way
       routed again; check: 2,113 of 2,121 pins landed, 596 stubs, 8 outputs
       open
   * - top sign-off, 23 minutes
     - SIGNOFF PASS, 30 checks passed: setup +2.5 ps at SS, hold +10.4 ps at
       FF, TT setup +136.5 ps, FF setup +183.5 ps
       (``runs/smu_top_t17_signoff.txt``)
   * - ``make eco-top``, B top sign-off (B-T17), 9 and 30 minutes
     - 28 spares, 93 nets to route (28 new), 8 stretches of the flag nets'
       guides moved to M6 and M7, 12 of 12 old landings back, no M1 change;
       NaN flag from the engines to ``read_data`` +15.7 ps at SS in the ECO's
       notes. SIGNOFF PASS, 31 checks passed, ``frozen`` with M1 frozen and
       no ``except``: no cell added, removed, resized or moved, 93 nets
       routed again, layer/M1 0 changes; setup +2.5 ps and hold +10.4 ps,
       T17's own paths (``runs/smu_top_b_t17_signoff.txt``)
   * - project checks
     - floorplan, landings, layout, clock report, scan shift (4 of 4 and 20
       of 20 chains), reset, ``eco-xor`` (empty at both levels),
       ``eco-untouched`` and flat timing (SS func setup +2.5 ps, hold
       +4.5 ps) pass (``runs/project_checks_t17.txt``)

``make handoff`` in the same checkout afterwards (15:34 to 15:38) found every
stage up to date and wrote the 44 views. A probe of T17's worst setup path
on its sign-off database and SS SPEF (OpenROAD, the func SDC, propagated
clocks; not a project script) gives the same +2.5 ps: the launch flop
``u_drain/count[1]`` is clocked at 574.5 ps, 54.4 ps of it in the leaf pad
``clk_leaf_pad_142``, the capture flop ``u_drain/entry[1][172]`` at 486.1 ps
(its leaf pad ``clk_leaf_pad_75`` 30.6 ps), and 38.2 ps come back as
reconvergence pessimism. The same kind of probe on E18's sign-off database
gives the requantizer's scale stage +543.3 ps at SS on ``block_sat_q`` and
+567.1 ps on ``block_scale_q[0]`` in the base.

An earlier run of the same kind at ``24f9d64`` passed every step up to the
B top's sign-off, whose result was lost when the machine was replaced; its
figures up to there equalled these.

Release 1.0 built again from its tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clone checked out at ``v1.0`` (``3c3f103``), with an empty build folder,
ran ``make engine`` and ``make eco-engine`` on 8 threads, and ``signoff run
signoff/smu_engine_b.toml --only frozen -v`` (signoff 1.6d) on the result.
It gives what release 1.0 gave: ``frozen`` open on layer/M1 with 91
changes, the same first five items (``_005_`` at 3.753 60.093, ``_173_`` at
1.809 60.057, ``_176_`` at 2.349 51.417, ``_177_`` at 3.645 59.823,
``_179_`` at 3.645 56.817), every other item passing, and
``cells_removed`` 1.

The check names no removed cell, even with ``-v``. Its start and final cell
lists (``frozen/start.txt`` and ``final.txt`` of the run's folder) hold
80,010 instances each. 373 names differ only in the escaped separator of
clock-tree buffers (``clkbuf_0_u_p2_datapath\/u_requant\/clk_scale`` in the
start, ``clkbuf_0_u_p2_datapath/u_requant/clk_scale`` in the final); read
alike, the two lists hold the same names with the same masters, places and
orientations, so no clock-tree cell was removed, and a count of the escaped
names would be 373, not 1. The netlists it writes (``start.v``,
``final.v``) hold the same instances with the same masters. Leaving out
fill and decap cells, one instance has pins connected in the start and none
in the final: ``_404__5``, the TIELOx1 whose output drove the port
``spare_out`` in the base; the B ECO gave ``spare_out`` the spare buffer's
net and left the tie cell in place with no net. That cell is the only
candidate found for the count; the check does not print it, so this is not
shown from its output. Release 1.1 keeps that tie cell on a net of its own
(``spare_out_tie``, with its V1 via on a stub), and B-E17 and B-E18 count 0.
