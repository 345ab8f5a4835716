B stepping
==========

The B stepping is a metal-only respin of the two-lane base. It changes the
requantizer's scale rule, adds a NaN-scale flag to ``STATUS`` and reads
revision 0x02 in ``ID``. Every change is wired from cells that the base layout
already holds, so only V1 and M2 upwards differ. No instance is added, moved
or resized, new flops are spare flops that already sit on clock leaves and in
scan chains, and the base RTL, flow and databases stay as they are.

Where the cells come from
-------------------------

The base flow places its spares after global placement (``flow/spares``).

.. list-table::
   :header-rows: 1

   * - cells
     - where
     - used by
   * - groups ``spare_g*`` of NAND2, NOR2, INV, XOR2, AOI21, OAI21 and BUF,
       each copy with its own TIELO, and one scan flop a group
     - on a grid about 24 um apart in both levels, and at the top also just
       outside each engine's ``spare_out`` pin. The flop's clock pin is on
       the ungated core clock.
     - the NaN-scale flag, and the OR of the engines' flags
   * - cluster ``spare_c_*`` of 30 cells, eight of them XOR2 or XNOR2
     - by ``block_scale_q`` in the engine and by ``u_regs`` at the top
     - the scale rule, and the ``STATUS`` read at the top
   * - a TIEHI and a TIELO for each revision bit (``smu_revision``)
     - inside the register block, kept by the floorplan step
     - the revision swap

A spare is free while its inputs sit on its tie net and its output is open.
The scripts take for every gate the nearest free spare that makes its
function. A NAND can also come from an OAI21 and a NOR from an AOI21 with two
inputs joined, and an inverter from a NAND or NOR, each at a cost of 3 um.

Scale rule
----------

In the base, a block whose largest value would round above 448 under the
OCP MX scale keeps that scale and its maximum saturates to ±448. The B
stepping raises the scale by one instead, so the block keeps its precision
(an RMSNorm row of equal elements of 0.125 then reads 1.0, not 0.875). The
rule of the specification's requantizer section is used as it stands::

    X_out = clamp(e_max - 8 + 127, 0, 254)
    X_out + 1      where r_max == 8, ovf and X_out < 254
    saturated = r_max > 8 or (r_max == 8 and ovf and X_out == 254)

The element rounding is unchanged, since it reads the scale register. The
change sits in the scale stage of ``smu_requant`` (``block_max_q`` to
``block_scale_q``). The clamped scale on the D pins of ``block_scale_q`` is
incremented by an 8-bit ripple of alternating NAND and NOR stages whose
carry-in is ``block_ovf_q`` for a maximum of at least 0 with a clamped scale
below 254. The same carry-in clears ``block_sat_q``, so a raised block is not
counted in ``SAT_BLOCKS``. This takes 29 cells. On the placed two-lane engine,
28 came from the cluster and one inverter from the spare group next to it.

A block can still saturate at scale 254, where r_max is above 8, or is 8
with ``ovf`` set, and it is then counted in ``SAT_BLOCKS``. A LayerNorm row
whose variance comes out zero reaches it when ``EPSILON`` is zero, which is
legal, because its factor is then (2^24 - 1, 255). The B cases hold such a
row in the ``raise`` run:

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - kind
     - LayerNorm, with ``EPSILON`` 0
   * - elements
     - 4,096 of 64 (E4M3 0x68 at block scale 127), and 60 (0x67) in column 100
   * - gamma
     - 0x0569 in column 100 and 0x0080 (2^-126) in every other column
   * - beta
     - 0 in every column

Block 3 takes e_max 135, scale 254 and r_max 8 with ``ovf``, and column 100
reads -448 at that scale (code 0xFE). Every other block is raised, so
``SAT_BLOCKS`` reads 1 after the row. Under the base rule all 128 blocks
saturate and it reads 128.

NaN-scale flag
--------------

Each engine keeps a sticky flag for the row in pass 1 in one flop on the
ungated clock, because pass 1 takes beats while pass 2 is stalled. The flag is
set by a row beat of a non-empty slot whose scale is 0xFF, held to the end of
the row and cleared by the first beat of the next row, and the engine drives
it on ``spare_out``. The top ORs the four flags into bit 1 of ``STATUS``.

.. list-table:: STATUS in the B stepping
   :header-rows: 1

   * - bit
     - name
     - access
     - description
   * - 0
     - ``LOAD_IN_GROUP``
     - RW1C
     - as in the base
   * - 1
     - ``NAN_SCALE``
     - RO
     - a row now held in some engine's flag had a NaN block scale. Writes
       leave it unchanged, and the next row of that engine clears it.

In the engine the flag is::

    flag' = nan | (flag & keep)
    nan   = reset_n & beat_valid & beat_tag[1:0] != 0 & beat_scale == 0xFF
    keep  = reset_n & !(beat_valid & beat_tag[2])

Both terms are formed from the port registers' QN outputs with 13 cells of the
spare group by ``beat_scale``, and travel to the spare flop nearest to the pin,
where three more cells close the loop. On E14 that run is about 135 um, which
a x1 gate drives with 376 ps of slew at SS, so each term is repeated by a
spare buffer every 40 um (three each). The flop holds the complement, so
that its QN is the flag. Its QN feeds the next flop of its scan chain and a
spare buffer that drives the pin, because sign-off wants a buffer at every
port that switches. The pin's own tie cell is left without a load.

At the top, the engines stand in a column about 100 um apart, and the
register block lies at the south end, up to 420 um from the farthest
``spare_out``. Each pair of engines is ORed beside its nearer engine's pin,
and the far pair's result is buffered again at every pin it passes, so that
no spare drives more than the run from one engine to the next. With the x1
gates alone the slews on those runs reached 300 ps. A NAND by the register
block joins the pairs, a decode of the ``STATUS`` access takes 16 cells, and
three more cells OR the flag into the D pin of ``read_data[1]`` where
``STATUS`` is read. That is 28 cells at the top and no flop.

The runs from one engine's pin to the next, and the last one to the register
block, are each about 100 um long, and the flag has to cross all of them in
one cycle after the engine's own 505 ps from its clock pin to ``spare_out``
(at SS). Where the global router laid them on M2 and M3 (B-T16), their wires
alone took 124.5 ps and the path missed setup by 26.9 ps. Since then
``eco/b_guides.tcl`` moves every straight stretch of the flag nets' route
guides longer than 20 um to M7 (vertical) or M6 (horizontal) right after the
incremental global route, with via guides stacked at both ends, and the
detailed router and the later passes follow the guides stored with each net
(``runs/records/b_top_flag_path.rst``). On B-T17 the ECO moved 8 stretches and its notes give the path
+15.7 ps at SS; B-T17 is signed off.

Revision
--------

``smu_revision`` gives each bit of the revision field a TIEHI and a TIELO, and
the base wires each bit to the cell of its value. For 0x02 each load of bits
0 and 1 moves to the nearest revision tie cell of its new value. A bit's
unloaded cell can lie anywhere, because the placer had nothing to pull it
(on T12 bit 0's TIELO sits about 370 um from ``u_regs``, and wiring the load
there gave 978 ps of slew). The cells that carried a value in the base sit
by the register block, so on T12 bit 1 takes bit 0's TIEHI and bit 0 takes
the TIELO of bit 3, each within 1.3 um of its load. No cell changes.

Applying it
-----------

``eco/b_step.patch`` holds the change to the RTL (``smu_requant``,
``smu_engine``, ``smu_reg_block``, ``smu_revision`` and ``smu_top``), the
reference model, its unit tests, the case generator, the testbench and the
bench of the four-state reset check. It applies with ``patch -p1`` to a copy of ``rtl``, ``tb``, ``tests`` and
``model``. The testbench takes the folder of its cases from ``+cases=``, so
that the patched copy runs with its own cases. ``eco/smu_engine_b.json`` and
``eco/smu_top_b.json`` describe the patched design for sign-off. Their runs
are the base runs with ``raise`` in place of ``saturate``, because the bench
allows twelve. ``raise`` repeats the saturate traffic, whose blocks are
raised, with the LayerNorm row of the scale rule above at the end of its last
phase, so that phase runs with ``EPSILON`` at 0. It then loads gamma so that
RMSNorm and softmax rows raise the scale at every value from 1 to 253. The
generator stops if a value is missed or if any block but that row's block 3
saturates. The ``mixed`` run ends with three groups that set the
flag in a middle block, clear it with a row whose only NaN scale is in an
empty slot, and set it from a row's first beat.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make eco-sources``
     - copies the sources to ``build/eco/sources``, applies the patch and
       generates the cases again
   * - ``make eco-engine``
     - synthesizes the patched engine for the equivalence proof, runs
       ``eco/smu_engine_b.tcl`` on a copy of the routed base database and
       writes the final database and GDS of the ``b_step`` variant under
       ``build/eco/orfs``
   * - ``make eco-top``
     - writes views of the B engine, synthesizes the patched top against
       them and runs ``eco/smu_top_b.tcl`` on the routed base top
   * - ``make eco-xor``
     - XOR of the base and B GDS of both levels on every layer but V1 and
       M2 upwards (``eco/gds_xor.py``), which must be empty
   * - ``make eco-xor-selftest``
     - the XOR must pass on the base against itself and fail on a copy with
       one standard cell moved by a site (``eco/gds_move_cell.py``)
   * - ``make eco-untouched``
     - every net whose pins the ECO left alone must have the base DEF's
       routing text in the B DEF, byte for byte, and the base's via
       definitions and special nets must stand (``eco/untouched_nets.py``)
   * - ``make eco-untouched-selftest``
     - the check must fail on a copy of the B engine's DEF in which one such
       net's first point is moved by a database unit
   * - ``make eco-corners``
     - no net that the ECO routed may have a corner closer than 20 nm to
       other metal on M2 or M3 (``eco/corner_check.tcl``, see below)
   * - ``make reset-xcheck REVISION=b``
     - the four-state reset check on the patched RTL, with the patched
       check bench, which reads ``ID`` as 0x534D0202 and ``STATUS`` as 0
   * - ``make scan-sim REVISION=b``, ``make flat-timing REVISION=b``
     - the scan shift simulation and flat timing on the B final netlists and
       the SPEF of the ECO's final report, in ``build/scan_sim_b`` and
       ``build/flat_b``

``ECO=`` moves the whole ECO folder. The base databases are those of
``FLOW_smu_engine`` and ``FLOW_smu_top``. Each script finds its registers,
spares and tie cells by name, moves the spares' inputs from their tie nets to
the logic and the changed D pins to the new nets. On a routed database only
the touched nets are routed again (see below). On a placed one the script
times from placement. The database is written as ``6_1_fill.odb`` of the
variant, from which the flow's final report and GDS steps run.

Routing the change
------------------

The routing step is ``eco_route`` in ``eco/spare_eco.tcl``, and both levels
use it. The global router's incremental mode is opened before the edits, and
every net that the ECO touched (the new ``eco_b_*`` nets, the spares' old
tie nets and the nets that gained or lost a pin) loses its wires. The
incremental global route then gives guides to those nets only.

For the detailed route, every other routed net is held. Its wire is set
aside, its shapes are copied into special wiring of the same net, its guides
are saved and its instance pins leave the net. The router treats special
wiring as fixed metal, so it routes the touched nets around the base's wires
and never rips one of them up. After the route we attach each held net's own
wire object again, with its pins, guides and ``dont_touch`` flags. The wire
is never decoded and encoded again, so the DEF writer gives exactly the
base's text for it. Two things in the router force the detour through the
pins. It stops with DRT-0218 on the guides of a special net, and it crashes
while writing the access points of an instance pin on a special net. A port
left without a net crashes it as well, so the ports stay on their held nets.

Corner spacing
--------------

M2 and M3 carry a rule of 20 nm between convex corners whose edges do not
face each other (``M2.S.6`` and ``M3.S.6`` of the deck). Two line ends on
neighbouring tracks are 18 nm apart, so they break it unless they overlap
along the track or end at least 20 nm apart along it (the rule's reach is a
square about the corner, as the router and sign-off's routing check take
it; up to release 1.0 the ECO's own check measured it as a circle, which
let an 18 by 18 nm pair through that sign-off flags). The detailed router keeps
the rule between the nets it routes, but it flags none against the held
special wiring. On E14 the first route of the ECO left no router violation
and nine such corners, each at 18.1 or 18.2 nm.

After the route, ``eco_corners`` in ``eco/spare_eco.tcl`` measures every M2
and M3 shape of the routed nets (wires, via pads, patches and pins) against
all other metal of the block, power included, but not against obstructions
inside cells and macros. A pair counts when the two
shapes overlap in neither direction and lie closer than 20 nm in both
directions, and both
corners are convex corners of their own net's metal. The pairs go to
``eco_engine_corners.txt`` (``eco_top_corners.txt`` at the top) in the
reports folder. A pass of ``eco/b_pass.tcl`` then routes only the nets named
there again, with every other net held, and puts a blockage over the 20 by
20 nm square beyond the other net's corner on that layer. The blockage also
shuts that piece of the neighbouring track to wires that would pass the
corner legally, which costs little for a handful of nets. Nets with router
violations left (other than those against the pass's own blockages) are
routed again in the same way, under a blockage over the violation grown by
20 nm. Blockages of the earlier passes stay, the database is written without
them, and the check runs again. The Makefile repeats this up to pass 5. A
pass that leaves no fewer corner spacings and violations than it found is
dropped with its lists, and the passes stop there.

In these passes a pin that had a V1 via in the base lands on that via and
nowhere else. The points are read from the routed base database, because
the wires of the route before are those of the first route, which may have
taken another point inside the pin. On T14 it did so at pin A1 of
``u_regs/_0853_``, a load of revision bit 1 that moves from the net
``u_regs/revision[1]`` to ``u_regs/revision[0]`` (its base via stands at
141.021 3.357): the point it took, 36 nm higher, left a line end 26 nm from
the end of ``u_regs/_0365_`` on the same track, three end-of-line
violations that the release run's passes did not clear.

A corner spacing that the passes leave sits where a line end of one net and
a line end of another meet on neighbouring tracks, 3 nm short of passing
each other along the track. On E14 the ECO net ``_176_`` ends at the M2
pad of a base via that must stay (18.2 nm from ``net2136``), so no route
can move that end. The last step (``SMU_ECO_STEP=extend``) lengthens such a
line end along its own track by a patch of the track's width, to one wire
width past the other corner, so that the two wires run side by side at the
track spacing as elsewhere in the block. A patch is drawn only where no
metal of another net (or a blockage) lies on the track within the 31 nm
end-to-end spacing ahead of the new end, or closer than the spacing beside
the patch; the net's own line end is tried first, then the other's if that
net was routed by the ECO too. Held nets are never patched. The patch joins
the wire as a ``RECT`` of its own, as the router writes its patches. It
adds no V1 via, so M1 stays as it is.

The base top's fix stage (``flow/smu_top/fix.tcl``) routes its own corner
passes with ``eco/corner_route.tcl`` and the procedures of
``eco/spare_eco.tcl``. Both are inputs of that stage's stamp, so the B
stepping's own passes and line-end step live in ``eco/b_pass.tcl`` and
``eco/b_route.tcl``, and the base stays as it was signed off.

Each pass runs in a process of its own. A second ``detailed_route`` in the
same session ignores blockages created after the first one (on E14 it put
the same wires back through them), and it still routes nets of its first
call that were held since. On E14 such a second pass started from 991
violations and stayed above 900. In a smaller trial most of the second
call's violations lay on nets that it had routed first and that were held
for the second.

The database is written before the script extracts parasitics for its own
timing report. The extraction fills the database's RC networks but does not
annotate the timer, so ``eco/b_parasitics.tcl`` writes the result to SPEF and
reads it back before the notes are timed; until release 1.1's second run the
notes timed each net by its pins alone. Extraction orders every wire of the block again (odb's
``orderWires``), and that drops the router's patches (the ``RECT`` entries of
the DEF) and moves wire ends. This was why the first B databases of E14 and
T12 read thousands of corner-spacing, minimum-area and V1 enclosure
violations on nets that the ECO never touched, and why some M2 shapes were
missing from their GDS. On E14 the base DEF holds 60,679 patches, and after
extraction 297 were left. The flow's own final report writes its DEF before
it extracts, which is why the base was clean. ``make eco-untouched`` now
compares every untouched net of both levels with the base DEF.

Keeping M1
----------

The M1 mask is the base's, so a V1 via on the new wiring must not add M1 and
an old one must not take any away. Each V1 via has an M1 pad of 18 by 22 nm.
Where the via sits at the end of a pin bar, or centred on the edge of an
18 nm stub, the pad reaches up to 11 nm past the pin. The base router landed
a third of the old vias on the touched nets that way (108 of 329 on E14), and
they vanish with their nets' wires.

We keep M1 by steering the detailed router's pin access. The router lands a
pin on one of the access points of the pin's class, which every instance of
a master with the same orientation and track offset shares, and the V1 pad
goes wherever that point lies. Before the route, ``eco_access_plan`` in
``eco/spare_eco.tcl`` picks the points of every pin on M1 of the nets to
route:

.. list-table::
   :header-rows: 1

   * - pin
     - access points
   * - it had an old V1 via
     - that via's point and via definition, and no other, whether its pad
       lies inside the pin or reaches past it
   * - no old V1 via
     - its own preferred point if the pad stays inside the pin or the point
       lies above M1, then every point inside the pin

Since release 1.1 every pin that the B stepping rewires had a V1 via in the
base: the base's land stage gives one to every pin of the spare and revision
tie cells (below, "Landings in the base"), and the functional pins on the
touched nets were routed in the base. So the first route, like the passes
after it, lands every pin on its base via alone, and no V1 via moves. On
E15 the plan did so for all 549 pins, but the detailed router found no path
out of spare outputs whose stubs stood between M2 tracks (DRT-0255); the
Makefile's ``eco_try`` leaves the spares of such a connection out and runs
the ECO again, and ten tries did not converge. With the landings on the
tracks and apart (E17), the first try routed (``runs/records/engine_stub_tracks.rst`` and
``engine_landings_apart.rst``). Up to
release 1.0 a pin whose old via lay inside it could take any other point
inside it in the first route, and the spares' outputs, which had no net in
the base, took new points; ``frozen`` counted both as changes on M1.

A point inside the pin lies on the centre line of a bar at least 18 nm wide,
on an M2 track or half track, where the whole pad is covered by the pin's M1
shapes. The old via is the one of the base route, whatever net held the pin
then, so a spare input whose tie net is gone keeps the tie net's via.

``eco_access_set`` then gives each instance with such a pin a class of its
own, numbered above the flow's classes, with exactly these points, and
``detailed_route`` runs with ``-no_pin_access`` so that it reads them from
the database. Afterwards the flow's classes and preferred points are put
back and the points made for the route are removed. The router keeps to the
class but not to the preferred point within it. In a trial that routed
E14's 46 old nets again on the flow's own classes, 192 of 331 V1 vias landed
on other points than the preferred ones. With a class per instance and one
point a pin (its old via, or its preferred point where it had none), all 364
V1 vias of the same nets landed on their points. Held nets need no points of their own, because their pins
leave their nets for the route.

A net left with one pin, such as a tie net whose spares are all used, is
not routed, and its wires would go with the via on that pin. ``eco_stubs``
keeps that via on a short M2 stub (up to release 1.0 only where its pad
reached past the pin): 40 nm of the M2 segment it stood on in the base, about
the via, or 40 nm along the track where the base stacked a V2 on it (M2's
minimum area is 666 nm2 and the via's own pad has 504). The whole segment
was kept up to E16, where a tie net's 108 nm segment reached the landing of
a pin that the respin had moved to another net. The stubs are written after the incremental global route,
which drops the wires of every net it was told of. On E14 the tie cells of
cluster rows r0 and r1 keep their vias this way.

Note that ``dbAccessPoint_create`` cannot take a plain number from Tcl. It is
overloaded, and SWIG checks its index as a pointer but converts it as an
integer. ``eco_index`` defines a command named after the number, which
passes both, because SWIG asks a command for its pointer.

Three earlier ways to keep M1 were tried on E14 and dropped:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - writing the old pads back as short M1 wires on the net now holding
       their pin
     - the XOR then differs only at the new pads (27), but the database gains
       M1 wires, which ``frozen`` counts as changes (86 in all)
   * - V1 blockages over the ends of the pin bars and along the stubs, and
       over each pin with an old landing but for that landing
     - the router's pin access ignores design blockages, so its vias stayed
       where they were and 234 V1 spacings and shorts against the blockages
       were left after ten passes
   * - the same shapes as V1 obstructions inside a copy of each touched
       cell's master, swapped in for the route
     - 47 of 229 cells found no access point on some pin and went back to
       their own master. The rest came out with 93 of 108 old landings back
       and 38 M1 changes, but six M2 shorts against held nets stayed for
       the last five passes.

We hold the other nets because a plain ``detailed_route`` after the
incremental global route works on the whole block. On E12 its first pass cost
as much as the base route's first pass (47 against 45 CPU minutes) and it did
not converge (497 violations after the first pass, 417 after the second),
and in the third it stopped with DRT-1231 on a pin of an untouched net. Of
the 417, 394 were on M1 and M2 of nets that the ECO never touched, mostly
clock-tree roots against VDD and VSS, and only 14 involved an ECO net.
Rerouting every signal net from its guides would also converge, but it takes
about as long as the base route and moves every V1 via.

``signoff/smu_engine_b.toml`` and ``signoff/smu_top_b.toml`` include the
locked limits of the base levels, take the patched RTL and its synthesized
netlist as the reference, and name the base database under ``[frozen]``.
The equivalence proof is ``signoff run signoff/smu_engine_b.toml --only
equiv,rtl``.

Landings in the base
--------------------

A metal-only respin keeps M1 and every layer below, and ``frozen`` reads a
V1 via at a new place (or a via gone) as a change on M1, one change a net.
So the base is laid out for the respin: its last flow stage at each level,
the land stage (``flow/common/landings.tcl``, after the engine's final stage
and after the top's fix stage), finds by name every cell that a respin may
rewire, the spare cells (``spare_*``: logic, flops and the tie cells of
their groups and clusters), the revision tie cells and tie cells that drive
a port, and lands every signal pin of them on exactly one V1 via whose M1
pad lies inside the pin:

.. list-table::
   :header-rows: 1

   * - pin as routed
     - what the stage does
   * - one V1 via, pad inside the pin
     - nothing
   * - an M2 shape of its own and no V1 via (XOR2 and XNOR2 inputs, some
       scan flop pins: their V1 is inside the cell)
     - nothing; the router reached it on M2, and a respin does the same
   * - a spare flop's clock pin on one V1 via
     - nothing, wherever its pad lies: a respin never moves a spare flop
       off its clock leaf, and routing a clock leaf again among the held
       nets stopped the detailed router (DRT-0255) in a trial
   * - a via pad past the pin, no via, or more than one via
     - step ``land``: its net is routed again with that pin on one point
       inside it, and every other pin of the net on its own via
   * - one V1 via inside the pin, but too close to the landing of another of
       the respin's pins on the same net (a spare's inputs and its tie cell's
       output share the tie net in the base, and a respin gives them nets of
       their own)
     - step ``land``, as above, for the later pin of the pair by name (never
       a spare flop's clock pin)
   * - an output without a net (a spare's output), or alone on a net without
       a wire (the top's unused revision ties)
     - step ``stubs``: a net of its own, ``land_<cell>_<pin>`` (or the
       one-pin net it has), whose wire is one V1 via on a point inside the
       pin on an M2 track and a 40 nm M2 stub along that track (720 nm2,
       above M2's minimum area of 666 nm2)

Every landing stands on one of the platform's M2 tracks, which repeat with
the row (seven a 270 nm row, 36 nm apart but for the rail's), so every other
row's tracks are not on one 36 nm grid. The detailed router moves on M2
along tracks only, and a landing between them is a dead end for a respin:
on E15, whose stubs were placed on a single 36 nm grid, the B stepping's
router found no path out of them (DRT-0255), as its maze log showed.

In step ``land`` each pin gets exactly one point, taken in order of the
pins' names: on an M2 track, apart from every landing of the respin's pins
on the nets routed in the step (those that stay and those taken before it)
by the spacings of different nets, and clear of the metal that stays. Where
no point is clear, the point with the fewest nets in the way (none of them
fixed metal or a landing of the respin's pins) is taken, and those nets are
routed again with it. Left to choose among several points, the router put
70 of E17's first landings too close to another on their net.

The stubs go on in a process of their own, on the metal that the first step
left. A stub goes to the first point inside the pin, nearest the pin's
centre, where no metal of another net stands closer than 36 nm end to end on
the same track (the rule's 31 nm and a margin), 25 nm line end to line end
on the neighbouring tracks (the end-of-line spacing, which also keeps the
20 nm corner rule), or 18 nm from its V1 cut to another cut. Supply rails,
pin shapes, ports, clock nets and obstructions are never moved. Where every
place is taken, the stub takes the one with the fewest signal nets in the
way, and those nets are routed again around it, their pins on the respin's
cells on their landings and their other pins on any point inside the pin
clear of the stub. A stub takes the landing of another of the respin's pins
only where nothing else will do and every such pin of that net still has a
clear point inside it; that net's pins then land again.

Each step routes only the nets it changed, with every other net held, as
the B stepping does. The corner passes follow, and in this stage a pass
first extends a line end at each corner spacing where there is room (the
B stepping's line-end step) and routes only the nets that are left. The
stage ends with its check: every such pin landed as above, no corner
spacing at a stub, and no corner spacing or router violation left on the
nets routed again. ``make check-landings`` runs the same check on the final
databases of both levels, and its self-test must fail on the engine's
database from before the stage.

The B stepping then finds a spare free when its inputs sit on its tie net
and its output is open or on its landing net. The output leaves the landing
net for the new net, which lands on the landing's via, and the landing net,
left without a pin, goes.

What was run
------------

On the two-lane base, with the patch applied to a copy of the sources:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - model unit tests, patched
     - 45 pass
   * - ``signoff run`` of both B configurations, ``--only lock,design,bench``
     - pass, every run of the bench (``bench_row_cycles`` 2,049,
       ``bench_row_cycles_32`` 59, ``bench_row_cycles_256`` 129)
   * - the B bench on the base RTL, and on two wrong flags (not sticky, and
       set by an empty slot)
     - the base fails all twelve runs, and ``mixed`` fails on each flag
   * - ``eco/smu_engine_b.tcl`` on the placed engine (``3_place``, unrouted)
     - 45 spares and one flop used. From placement at the slow corner with
       ideal clocks, the scale stage keeps +118.7 ps, the flag's flop
       +282.7 ps and ``spare_out`` +251.3 ps. Hold at the fast corner
       +42.6 ps and +85.5 ps.
   * - ``equiv``, ``rtl`` and ``frozen`` on that ECO database, against the
       patched engine's own synthesis and the placed start
     - pass
   * - ``eco/smu_top_b.tcl`` on a placed two-lane top, with views written
       from the placed B engine
     - 28 spares used, both revision bits moved (one load each)
   * - ``equiv`` and ``frozen`` on that ECO database, against the patched
       top synthesized on those views
     - pass

On the routed base databases (E12 and T11), with ``make eco-engine`` and
``make eco-top`` on four threads:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ECO of E12
     - 45 spares used and 85 nets routed, 45 of them new. 38,365 nets held
       (706,178 shapes). Detailed routing took 4.3 minutes with its pin
       access, with 72, 7, 1 and 0 violations after its four passes. 251 M1
       pads of old vias kept.
   * - patched paths of the B engine, extracted, propagated clocks
     - scale stage +191.9 ps at SS (the same through the carry-in), hold
       +31.8 ps at FF. NaN flag +607.8 ps at SS, hold +40.8 ps at FF.
       ``spare_out`` +250.8 ps at SS.
   * - final report of the B engine
     - worst setup slack -26.59 ps, TNS -179.01 ps, which are E12's own
       figures
   * - ``make eco-xor``, engine
     - every layer up to M1 equal but M1 itself, where 23 new V1 pads of
       18 by 11 nm reach past the end of an output pin bar
   * - ECO of T11
     - 28 spares used and 65 nets routed, 28 of them new. 34,747 nets held
       (628,456 shapes). 77, 13 and then 1 violation for 44 passes
       (24.9 minutes), an M2 short of ``eco_b_read_bit_n`` against a held
       clock leaf (``clknet_3_7__leaf_reg_clk``), the only way to the pin of
       its spare. 203 M1 pads of old vias kept.
       ``NAN_SCALE`` +396.2 ps and the read data +468.3 ps at SS, hold
       +38.1 ps at FF. The final report reads -50.79 ps of setup, TNS
       -577.26 ps.
   * - ``make eco-xor``, top
     - every layer up to M1 equal but M1, with 110 differences: the 18 new
       pads of the top and the engine's 23 in each of its four instances

The same scripts were then run on the signed-off engine E14 and on T12,
with ``make eco-engine``, ``make eco-top`` and ``make eco-xor`` on four
threads:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ECO of E14
     - 45 spares used and 85 nets routed, 45 of them new; detailed routing
       4.7 minutes, no violation left. Scale stage +191.9 ps at SS, hold
       +31.8 ps at FF; NaN flag +607.8 ps at SS, hold +40.8 ps at FF.
       27 new V1 pads reach past their pins.
   * - ECO of T12
     - 28 spares used and 65 nets routed, 28 of them new; the revision bits
       0 and 1 moved to the other tie cell. Detailed routing 7.9 minutes
       (168, 20, 4 and 0 violations). ``NAN_SCALE`` +372.8 ps and read data
       +458.0 ps at SS, hold +33.5 ps at FF. 21 new V1 pads.
   * - ``make eco-xor``
     - fails: 27 polygons on M1 in the engine, 129 at the top (its own 21
       and the engine's 27 in each of the four instances)
   * - B sign-off of the engine
     - equiv against the patched RTL, the testbench's B runs, slack at SS,
       TT and FF in both modes (36 of 36), clocks, grid and crossings pass.
       ``frozen`` fails on M1 (86 changes: the new V1 pads and the old pads
       written back as M1 wires), ``lvs`` finds 7 M2 shapes of the database
       missing from the GDS, ``routing`` reads some 3,100 corner-spacing
       and 8,700 minimum-area violations on M2 to M6 of nets that the ECO
       did not touch, and ``electrical`` one spare input at 376 ps and
       ``spare_out`` driven without a buffer. The deck (36 of 150 windows)
       reads 10,253 V1 enclosures by M2 too short, 772 M3 and 96 M2
       corner spacings and 2 M4 spacings. The verdict is SIGNOFF FAIL (23 checks passed; frozen, routing,
       drc, lvs, electrical and record failed).

The violations on the held nets came from the script's own extraction, which
re-encoded every wire before the database was written (see above), not from
the route itself.

The B sign-off of the top (on T12's ECO, a whole run) passes equiv and rtl
against the patched RTL, the B testbench runs, gate-level simulation,
crossings and power. It fails on what the ECO started from (T12's setup,
hold and port skew, and its revision ties' open supplies for grid and IR),
on the held nets as in the engine (about 2,800 corner-spacing and 14,000
minimum-area violations, 32,749 V1 enclosures by M2 in the deck, 3 M2 shapes
missing from the GDS), on 65 M1 changes, on slew up to 978 ps at ``u_regs``
inputs that the new status wiring drives, and on mutants (25 of 30 caught on
the patched RTL, against 85%).

With the database written before extraction, the repeated flag terms, the
buffer at ``spare_out`` and the revision loads on the nearest tie cells, the
scripts were run again on E14 and T12 (``make eco-engine`` with four
threads, ``make eco-top`` with two):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ECO of E14
     - 52 spares used (45 and seven buffers) and 98 nets routed, 52 of them
       new. 38,434 nets held (705,038 shapes). Detailed routing took 6.5
       minutes, with 84, 12, 17 and 0 violations. Scale stage +191.9 ps at
       SS, hold +31.8 ps at FF. NaN flag +548.1 ps at SS, hold +45.0 ps at
       FF. ``spare_out`` +250.6 ps at SS.
   * - M1 of the E14 ECO
     - 34 of 108 old landings past their pins came back, 105 M1 changes in
       all (74 old landings gone, 31 new pads past their pins)
   * - ``make eco-untouched``, engine
     - pass: 38,445 nets routed exactly as in the base, 47 with other pins,
       52 new. The selftest fails on a copy with one point moved by a unit.
   * - XOR of the engine's GDS (``eco/gds_xor.py``)
     - every layer up to M1 equal but M1 (19/0), with 105 polygons
   * - B sign-off of the engine, ``--only routing,frozen,lvs,slack,electrical``
     - ``slack`` passes (36 of 36; setup +27.1 ps at SS, hold +8.0 ps at
       FF). ``lvs`` and ``electrical`` pass every item (worst slew 286 ps
       at SS, every switching port buffered) and fail only on their pending
       rows, which nothing fails under now. ``routing`` has no open and no
       short, and 9 corner spacings (5 on M2, 4 on M3) between rerouted and
       held nets. ``frozen`` reads 98 changes on M1. ``drc`` was not run.
   * - ECO of T12
     - 28 spares used and 64 nets routed, 28 of them new. The loads of
       revision bits 0 and 1 moved to tie cells 0.8 and 1.3 um away.
       32,687 nets held (610,962 shapes). Detailed routing took 8.0 minutes
       on two threads and left no violation. ``NAN_SCALE`` +347.2 ps and read
       data +458.0 ps at SS, hold +33.5 ps at FF.
   * - M1 of the T12 ECO
     - 31 of 75 old landings came back, 65 M1 changes
   * - ``make eco-untouched``, top
     - pass: 32,707 nets routed exactly as in the base, 36 with other pins,
       30 new. The supply nets' wiring is equal, and their pin lists differ
       because T12's database had the revision ties' supply pins connected
       after its DEF was written.
   * - ``make eco-xor``
     - fails on M1 only: 105 polygons in the engine, 485 at the top (its own
       65 and the engine's 105 in each of the four instances)
   * - B sign-off of the top, ``--only frozen,lvs,electrical,routing``
     - ``lvs`` passes every item and fails only on its pending row.
       ``electrical`` reads 14 pins at SS, the worst 408.5 ps in
       ``u_shared``, which are T12's own. The revision wiring is no longer
       among them. ``routing`` has one M3 corner spacing between a rerouted
       net (``u_regs/u_port/_079_``) and a held clock leaf. ``frozen`` reads
       61 changes on M1. Timing, ``drc`` and the rest were not run.

With the corner passes, the engine's ECO was run again on E14 (``make
eco-engine`` on four threads, 17.1 minutes in all with synthesis, the final
report and the GDS):

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed
     - blockages
     - detailed routing
     - router violations by iteration
     - corner spacings after it
   * - 1
     - 98
     - 0
     - 5.2 min
     - 84, 12, 17, 0
     - 9 (5 on M2, 4 on M3), the nine of sign-off
   * - 2
     - 8
     - 9
     - 1.7 min
     - 54, 6, 10, 0
     - 1 (``eco_b_c2`` against ``u_requant/_0121_`` on M3, one track
       from its first place)
   * - 3
     - 1
     - 10
     - 0.4 min
     - 1, 0
     - 0

Each check takes about 20 seconds. Pass 1 found the same nine corners on
two runs. The script's path slacks (scale stage +191.9 ps, NaN flag
+548.1 ps, ``spare_out`` +250.6 ps at SS) and its list of M1 changes are
taken after pass 1, before the nine nets were routed again.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``eco/corner_check.tcl`` on the earlier B database of E14, with the
       same 98 nets
     - fails with the nine corners of sign-off, at the same places
   * - ``eco/untouched_nets.py``, engine
     - pass: 38,445 nets routed exactly as in the base, 47 with other pins,
       52 new
   * - ``make eco-corners``
     - the engine passes (98 nets). The top was not run.
   * - B sign-off of the engine, ``--only
       routing,drc,lvs,slack,electrical,frozen``
     - ``routing`` has no violation left (no open, no short, 0 corner
       spacings) and ``drc`` none on its 36 windows, and both fail only on
       their pending rows. ``slack`` passes (36 of 36, setup +27.1 ps at SS,
       hold +8.0 ps at FF), as do ``lvs`` and ``electrical``. ``frozen``
       reads 98 changes on M1, as before.

With the steered pin access (see Keeping M1), the engine's ECO was run again
on E14 (the ECO script and the corner passes on four threads, from the
synthesis of the run before):

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed
     - access points
     - detailed routing
     - router violations by iteration
     - corner spacings after it
   * - 1
     - 96, and two tie nets kept as stubs
     - 436 pins: 108 on their old via past the pin, 221 from their old via
       inside it, 49 from their own point, 58 from points inside the pin.
       227 instances in classes of their own, 3,206 points.
     - 4.6 min
     - 88, 15, 17, 3, 3, 0
     - 9 (4 on M2, 5 on M3)
   * - 2
     - 8
     - 70 pins, 17 fixed
     - 2.0 min
     - 3 left, all on ``_176_``
     - 2
   * - 3 to 5
     - 2, then 1
     - 8 pins, then 1 net
     - 1.2 min each
     - 6 to 12 left on ``_176_``, against the blockages
     - 1

All 108 old landings past their pins came back and no new pad reaches past
its pin, so ``eco_m1_changes`` lists no M1 change. The script's path slacks
are those of the run before (scale stage +191.9 ps, NaN flag +548.1 ps,
``spare_out`` +250.6 ps at SS, hold +31.8 ps and +45.0 ps at FF).

One corner spacing is left on M2: ``_176_`` against ``net2136`` at 2.688
51.093 um, 18.2 nm. It is the M2 pad of the old via on
``beat_scale[3]$_DFF_P_/QN`` at 2.709 51.075 um, whose M1 pad reaches 11 nm
past the pin, so it must stay where it is. The base left that via westwards
on M2, which covers the corner. The new route leaves it another way, and a
blockage cannot help because the pad itself lies in the blocked square. A
fix would keep the base's M2 piece next to such a via on the routed net, or
block the track on the far side of the pad so that the router leaves it
towards the other net. Neither was tried.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make eco-xor``, engine
     - pass: every layer up to M1 equal, M1 (19/0) included
   * - ``make eco-untouched``, engine
     - pass: 38,445 nets routed exactly as in the base, 47 with other pins,
       52 new
   * - B sign-off of the engine, ``--only frozen,routing,lvs``
     - ``lvs`` passes (7 of 7). ``frozen`` still fails on M1 with 91
       changes, every one a V1 via (for example ``_005_``, VIA12 new at
       3.753 60.093). The check counts V1 vias as M1 objects, so a via at a
       new place counts even where its pad lies wholly inside the pin and
       the M1 mask is unchanged. ``routing`` passes 5 of 6 items (no open,
       no short) and fails on the one M2 corner spacing of ``_176_``.

``frozen`` can pass on M1 only if every V1 via of the B stepping stands where
a V1 via stood in the base. That cannot hold for the outputs of the spares,
which had no net in the base. The check counts a V1 via as an object on M1,
so this item stood in ``signoff/pending`` as a ``tool:`` row, and ``make
eco-xor``, which compares the masks of every layer up to M1, stood in for
it. That row was wrong in calling it a fault of the check: a base laid out
for a metal-only change gives every pin that the change may use a V1 via of
its own, which release 1.1's land stage does (above), and the row now gives
that cause.

The scheme then went into ``make eco-engine`` and ``make eco-top``, only for
the B stepping (``SMU_ECO_KEEP_M1``, set by the Makefile's ECO calls), so
that the top's fix stage on the base routes as before. A corner pass whose
corner spacings and router violations (those against its own blockages left
out) are no fewer than it found is dropped, and the passes stop there. On
eight threads, on E14 and T14:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ECO of E14
     - 96 nets routed and two tie nets kept as stubs, 108 of 108 old
       landings back, 0 M1 changes. Corner spacings 9, 2, then 1 after
       passes 1 to 3; pass 4 left as many and was dropped.
   * - ECO of T14
     - 28 spares used, 63 nets routed (the fix stage's nets held), 94 of 94
       old landings back, 0 M1 changes. 7 corner spacings after pass 1; pass
       2 left one corner spacing and three M2 end-of-line violations of
       ``u_regs/revision[0]`` against ``u_regs/_0365_``; pass 3 left more
       and was dropped.
   * - ``make eco-xor``
     - pass at both levels: no difference on M1 and below
   * - ``make eco-untouched``
     - pass at both levels (engine 38,445 nets, top 30,779)
   * - B engine, ``--only frozen,routing,drc``
     - ``drc`` passes (36 of 150 windows). ``frozen`` fails only on its
       ``tool:`` row (layer/M1) and ``routing`` only on the corner spacing
       of ``_176_``.

The end-of-line violations at the top sit on the new load of revision bit
1, pin A1 of ``u_regs/_0853_``, which lies between that cell's A2
(``_0280_``) and C (``_0365_``). (This run's record first said that the
route kept the pin's old via there. It did not: it landed on another point
inside the pin; see below.)

The final databases keep the router's preferred points only on the nets it
routed, as before.

Base landings in the passes and the line-end step
-------------------------------------------------

Two causes were read from the release run's databases. At the top, pin A1
of ``u_regs/_0853_`` did not land on its base via (141.021 3.357) but on
another point inside the pin, 36 nm higher, because the passes took their
"old" vias from the first route's wires; its line end then stood 26 nm from
the end of ``u_regs/_0365_`` on the same track. In the base, the net on that
pin left the via along the lower track. The corner spacings that stayed (of
``_176_`` in the engine and of ``spare_g19_0_low`` at the top) were line ends
3 nm short of passing a neighbour's end on the next track; the base route
had run ``_176_`` on past ``net2136`` from the same via. The passes now read
each pin's base via from the base database, and the line-end step extends
such ends (see Corner spacing). On eight threads, with the first route as in
the release run:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - trial on the release run's B databases (a copy): the line-end step on
       the B engine; one pass on the base landings and the line-end step on
       the B top
     - ``_176_`` extended by 21 nm, and ``u_regs/_0853_/A1`` back on its base
       via, ``spare_g19_0_low`` extended by 21 nm. ``routing`` passes at both
       levels, ``drc`` at both (the top's M2.S.6 marker gone), ``lvs`` at both
   * - ECO of E14
     - first route as before (9 corner spacings). Pass 2 on the base landings
       (41 pins on their base via alone, 20 of them moved back from the
       first route): 4; pass 3: 2; pass 4 left 2 and was dropped. The line
       ends of ``_176_`` and ``spare_g13_5_low`` were extended, 0 corner
       spacings left
   * - ECO of T14
     - first route as before (7 corner spacings, 3 router violations on
       ``u_regs/revision[0]``). Pass 2 (14 pins on their base via alone, 6
       moved back, ``u_regs/_0853_/A1`` among them): 2 corner spacings and
       no router violation on a routed net; pass 3 left 2 and was dropped.
       The line ends of ``spare_g19_0_low`` and ``u_regs/revision[0]`` were
       extended, 0 corner spacings left
   * - ``--only routing`` on both B levels
     - no violation at either level
   * - ``make eco-xor``, ``make eco-untouched``, ``make eco-corners``
     - pass at both levels

Before the routed runs, neither database was routed, so ``frozen`` had no
wiring to compare. On the placed top the OR of the flags takes 701 ps from the farthest engine's pin to
the D pin of ``read_data[1]``, against 839.5 ps required with ideal clocks.
The engine's own clock-to-output (about 160 ps in the base views) comes on
top of that, so this path is tight and must be timed on the routed top. More
spare buffers at the grid groups between the engines can be added if it
fails. The B engine's views were written from a database without a clock tree and
give ``spare_out`` a clock-to-output of about -4.6 ns, so the script's hold
figure for that path (-1,877.5 ps) means nothing here.

Not run yet: the top's ``rtl`` proof, gate-level simulation, power and the
rest of sign-off on the routed B databases.
