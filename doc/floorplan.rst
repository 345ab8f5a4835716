Quelea-SMU floorplan
====================

Both levels are laid out along the data flow, which runs from west to east.
Drain beats enter the top on its west edge, where the distributor, the
gamma/beta store and the shared unit feed the four engines standing in one
column. Each engine takes its row slot and gamma and beta on its west edge,
keeps the row in four banks along its north edge and the block scales in a
register file on its south edge, and sends the output slot out of its east
edge. The top merges the four output slots on its east edge into the
writeback stream. The register port is on the south edge of the top. The
scan ports stand on the edges nearest their flops: each engine's chains
enter on the west edge and leave on the east edge level with it, the top's
three ``clk`` chains have both pins on the west edge, and the register
port's chain is on the south edge (see the two Pins sections). No pin is on the north
edge.

The sizes below are those that the flow's layout settings and floorplan
scripts set. Both levels use the ASAP7 rows of 0.27 um and leave a margin of
1.08 um between die and core.

Engine
------

Outline
~~~~~~~

The engine is 140.4 by 93.15 um, with a core of 138.24 by 90.99 um (337 rows).
The plan's outline of about 135 by 82 um assumed 24,000 cells for the engine.
The first synthesis of the RTL, at four lanes, gave 59,586 cells (5,565 flops)
and 7,320 um2 at 909 ps in the slow corner, which in the plan's outline would
fill 97% of the area that the macros leave free. With the top's 23,680 cells the
unit would have about 4 x 59,586 + 23,680 = 262,000 cells against the plan's
110,000.

``LANES`` was therefore lowered to 2. Each engine now takes two elements a
cycle and the unit eight, so a 4,096-element row passes in about 2,080 cycles.
The 176-bit stream still carries four elements in each 44-bit slot, and each
engine takes its slot as two engine beats. Even if the engine shrank in
proportion to its lanes, the unit would have about 4 x 29,800 + 23,680 =
143,000 cells, at least 30% above the plan, so two lanes is the nearest value
in the range and not an exact fit.

The first synthesis at two lanes gave 34,264 cells (4,356 flops) and 4,311 um2
of standard cells. These figures are the engine's planned size from here on,
and the 24,000 cells stay as the original estimate. The record of both counts
is ``runs/records/engine_size.rst``.

The outline follows from the routed growth of run E9, the last four-lane
engine, which was placed at 50.3% and routed at 56.0%, so its cells grew by a
factor of 1.113 from placement to routing. A first placement of the two-lane
netlist on a core of 138.24 by 88.56 um came to 52.1%, which would have routed
at about 58%. The core was made 2.43 um taller, and run E10 placed the same
netlist at 50.3%. The width is 26 pitches of the 5.4 um straps, which leaves
room on the north edge for both bank pairs with 23.76 um between them.

.. list-table:: Engine area
   :header-rows: 1

   * - item
     - area (um2)
   * - core, 138.24 by 90.99 um
     - 12,578
   * - macros, 4 x 702.24 + 234.08
     - 3,043
   * - free area
     - 9,535
   * - standard cells after placement (run E10)
     - 4,798
   * - expected after routing, 1.113 x 4,798
     - 5,340 (56.0%)

Macros
~~~~~~

.. list-table:: Engine macros (lower-left corner of the placed macro)
   :header-rows: 1

   * - macro
     - size (um)
     - orientation
     - x (um)
     - y (um)
   * - ``fakeram_256x64``, west pair
     - 16.72 by 42.0
     - MY, R0
     - 14.08, 41.60
     - 64.872
   * - ``fakeram_256x64``, east pair
     - 16.72 by 42.0
     - MY, R0
     - 119.88, 147.40
     - 64.872
   * - ``fakeregfile_64x64``
     - 8.36 by 28.0
     - R0
     - 84.92
     - 1.08

The four row banks stand along the north edge in two pairs, 13 um in from the
west and east edges of the core. The west bank of each pair is flipped (MY),
so that the pin edges of both banks face the channel between them. The banks
end 0.048 um (one M4 pitch) below the core's north edge, because
``place_macro`` can lift a macro by half a pitch when it puts the pins on M4
tracks. The 61.56 um between the pairs is open for logic.

The register file is centred on the south edge with its pins facing west. It
stands between pass 1, which the west pins draw to the west half, and the
requantizer, which the east pins draw to the east half. No region is fenced.

Every macro has a keep-out of 1.08 um in which no row is cut. The channel of a
bank pair is 10.8 um wide and leaves 8.64 um of rows (363 um2). Each bank has
139 signal pins (75 inputs and 64 outputs). Five ``BUFx2`` of hold repair on
every input and a scan flop at every pin of both banks take about 156 um2,
43% of the channel.

Pins
~~~~

All signal pins are on M4, spread evenly over the west and east edges from
1.5 um above the south edge to 1.5 um below the north edge. They are laid out
in the order below, from south to north, with bus bits in order.

.. list-table:: Engine pins
   :header-rows: 1

   * - edge
     - pins, from south to north
   * - west
     - ``ctl_*``, ``st_valid``, ``st_kind``, ``st_nan``, ``st_blocks``,
       ``st_ref``, ``st_sum``, ``st_sumsq``, ``st_factor``, ``st_mean``,
       ``in_valid``, ``in_tag``, ``in_scale``, ``in_data``, ``gb_data``,
       ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
   * - east
     - ``out_valid``, ``out_tag``, ``out_scale``, ``out_data``, ``out_sat``,
       ``scan_out``, ``spare_out``

Signals route on M2 to M6, and the top crosses the engine on M7 only.

Power grid
~~~~~~~~~~

.. list-table:: Engine power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - north to south
     - 0.12
     - 5.4
     - straps, offset 0.3 um
   * - M6
     - west to east
     - 0.288
     - 5.4
     - straps, offset 0.513 um, supply pins

The pitch is that of one net, and VDD and VSS straps stand side by side. The
banks and the register file carry their supply on M4 stripes across the whole
macro, which the M5 straps above them reach through vias. The macro grid keeps
1.0 um clear around each macro.

The register file is only 8.36 um wide, so at the core's 5.4 um pitch one VDD
strap crossed it, and in run E9 that strap carried all 17 mA of the macro
(12 mW in sign-off's power). Its M4 stripes took the current 1.1 um sideways
to the macro's centre, and sign-off read 2.65% of drop there. The register
file now has M5 straps of its own at 1.08 um, four of each net over it, and
run E11 read 0.63% (VDD) and 0.67% (VSS) for the whole engine.

The engine's share of the static drop is 1.0% of the supply, 7.0 mV at the
typical corner's 0.70 V and 6.3 mV at the slow corner's 0.63 V. We take every
SRAM at 6 mW. The densest current is over a bank, 6 mW on 702 um2 at 0.70 V,
or 12.2 uA/um2, and we apply it everywhere. Fed from the M6 pins, the drop is
then as follows.

.. list-table:: Static drop of the engine at bank current density
   :header-rows: 1

   * - path
     - resistance
     - current
     - drop
   * - M1 and M2 rails in parallel, 5.4 um between M5 straps
     - 28 ohm/um
     - 36 uA
     - 0.7 mV
   * - M5 strap, 5.4 um between M6 straps
     - 3.9 ohm/um
     - 356 uA
     - 0.9 mV
   * - vias from M2 to M6
     -
     -
     - about 0.5 mV
   * - total
     -
     -
     - about 2.1 mV (0.33% of 0.63 V)

Scan and spares
~~~~~~~~~~~~~~~

Every flop is swapped for the ``SDFH`` or ``SDFL`` of the same drive and Vt
after the floorplan, with SE on ``scan_en``. After global placement the scan
flops are cut into four bands by height, and chain ``k`` of the engine takes
the ``k``-th band from the south. Each band is stitched in columns 6 um wide
from west to east, with a buffer of its own at either end. No chain ends on
the first stage of a synchronizer.

Spare groups are placed after global placement on a grid of at most 24 um,
without the points that fall on a macro, and a group is added for any flop
further than 21 um from one, so that every flop is within 25 um of a group.
Each group has rows of ``NAND2``, ``NOR2``, ``INV``, ``XOR2``, ``AOI21``,
``OAI21`` and ``BUF``, each row with its own ``TIELO``, and enough rows for
the spares to make up 2% of the cell area. The group's ``SDFHx1`` hangs on
the ungated clock, because a flop of the B stepping must capture in every
cycle, and is stitched into a chain. The logic spares and their ties are
dont_touch. The flop is not, because the clock tree builder stops on a
dont_touch sink.

A cluster of 30 logic spares, eight of them ``XOR2`` or ``XNOR2``, stands at
the centre of the requantizer's ``block_scale_q`` register, in rows of six
cells. It is kept for the B stepping, whose scale increment needs about nine
gate levels next to that register.

Clock
~~~~~

The engine's tree is built by the tree builder from the ``clk`` pin, with
BUFx12, BUFx8 and BUFx4 (LVT) and wires estimated on M5. The SRAM clock pins
are taken off before the tree and hung after it on a leaf buffer of their own,
fed from the net above the nearest register's leaf. The branches behind the
54 clock gates are then balanced to the mean arrival of all registers:
a gate whose registers arrive more than 14 ps early gets delay buffers at its
clock input, and one that is as late loses a buffer that drives only it.
A move trades setup between the paths that the gate's registers launch and
those they capture, so a gate is padded only while the worst slack it
launches stays at or above the worst slack it captures after the move and
50 ps, and it is shortened on the same rule the other way round. In run E12
the requantizer's control gate was padded by 55 ps, and the emit select
that it launches missed sign-off by 26.6 ps. In run E11 the registers arrive 0.39 ns after the pin at SS (the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` average 393.8 ps), and the
272 port registers within 17.3 ps of their mean.

The engine's port budgets follow that tree. Every port is registered at its
pin, and the SDC gives each side half a period from the mean arrival of the
engine's registers (``at_mean_arrival``), 454.5 ps of input and output delay.
The top balances its own registers to the engines' registers (see the top's
clock below), so a path across the boundary sees about the same clock at both
ends and the whole period less the two register delays.

The top reads the engine through timing views written from the routed
database, one corner a session, from a copy of the SDC without its driving
cells. The timing model counts an input's driving cell into every arc from
that input, so the BUFx2 on ``clk`` made E12's fast view read the engine's
outputs 24 ps late, which hid hold misses at the top. The model's setup and
hold values do not follow the input's transition either, so every input of
the view carries a ``max_transition`` of 150 ps, and the top's repairs keep
the engine's inputs near the 60 ps that its own BUFx2 drivers give. In T11
one long top wire reached ``u_engine3``'s gamma/beta inputs at 652 ps, where
the engine's first buffer took 122 ps instead of 31.

Top
---

Outline
~~~~~~~

The top is 188.46 by 395.28 um, with a core of 186.3 by 393.12 um. Its height
is set by the engine column. The east and south strips are made as thin as
their contents allow, and the west strip holds the store column and the top's
logic.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - size (um)
   * - engine column, 4 x 93.15 + 3 x 4.32
     - 385.56
   * - south strip
     - 5.4
   * - north margin
     - 2.16
   * - core height
     - 393.12
   * - west strip, 16.72 + 1.08 + 20.54 + 1.08
     - 39.42
   * - engine width
     - 140.4
   * - east strip
     - 6.48
   * - core width
     - 186.3

.. list-table:: Top area
   :header-rows: 1

   * - item
     - area (um2)
   * - core
     - 73,238
   * - engines, 4 x 140.4 x 93.15
     - 52,313
   * - gamma/beta store, 4 x 16.72 x 84.0
     - 5,618
   * - free area
     - 15,307

The top's own logic synthesized to 23,680 cells at four lanes. The two-lane
top adds the half-slot split, the writeback gather and the per-beat column
select, and a trial placement on the two-lane engine's views came to
3,555 um2 of cells, 23% of the free area.

Engine column
~~~~~~~~~~~~~

The four engines stand in one column, all R0, at x = 40.50 um. ``u_engine0``
is at the south end at y = 6.48 um and each engine above it is 97.47 um
higher. The channels between them are 4.32 um wide and leave 2.16 um of rows
inside the 1.08 um keep-outs. They carry the top's rails and the few nets that
cross from west to east.

West strip
~~~~~~~~~~

The four ``fakeram_256x128`` of the gamma/beta store stand in one column flush
with the west edge of the core, flipped (MY) so that their pins face east. The
column spans the height of the engine column with 16.52 um between the macros.
Between the keep-outs of the store and of the engines, 20.54 um of rows run
the height of the core. The drain pins are on M6, so their wires pass over
the store to the drain port.

East and south strips
~~~~~~~~~~~~~~~~~~~~~

The east strip holds the writeback merge and FIFO in 5.4 um of rows. The south
strip holds the register block and the reset synchronizers. It is 5.4 um high
across the whole core, which leaves 4.32 um of rows under the macros.

Pins
~~~~

.. list-table:: Top pins
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span along the edge (um)
   * - ``drn_data``
     - west
     - M6
     - 77.64 to 165.64
   * - ``drn_valid``, ``drn_ready``
     - west
     - M6
     - 167.64 to 171.64
   * - ``clk``, ``rst_n``
     - west
     - M6
     - 195.64 to 199.64
   * - ``scan_en``
     - west
     - M4
     - 201.64 to 203.64
   * - ``scan_in[4n+3:4n]`` of ``u_engine<n>``
     - west
     - M4
     - 12 um centred on the engine
   * - ``scan_out[4n+3:4n]`` of ``u_engine<n>``
     - east
     - M6
     - 12 um centred on the engine
   * - ``scan_in[16+k]``, ``scan_out[16+k]``, k = 0 to 2
     - west
     - M4
     - 4 um centred on a sixth, a half and five sixths of the height
   * - ``wb_data[87:0]``, ``wb_valid``, ``wb_ready``, ``wb_data[175:88]``
     - east
     - M4
     - 87.64 to 307.64
   * - ``reg_*``
     - south
     - M5
     - 56.54 to 178.46
   * - ``scan_in[19]``, ``scan_out[19]``
     - south
     - M5
     - 52.54 to 56.54

Spans on the west and east edges are measured from the south edge, and those
on the south edge from the west edge. Pins are spread evenly over their span
in the order given. ``clk`` and ``rst_n`` sit at the middle of the west edge.
The writeback pins form a band centred on the die with ``wb_valid`` and
``wb_ready`` at its middle, because ``wb_ready`` drives the enables of the
output registers and the FIFO from its pin and has only the 499 ps that its
input delay leaves.

Each scan chain's pins stand on the edge nearest its flops, so no scan wire
crosses the die: an engine's chains enter on the west edge level with it and
leave on the east edge level with it, the top's three ``clk`` chains, which
are cut into bands by height over the west strip, stay on the west edge, and
the register port's chain sits beside the register block. The north edge has
no pins. In run T8 the scan pins stood on the north edge, and ``scan_in[1]``
reached ``u_engine0`` over 400 um with 650 ps of slew.

Each port's buffer is moved to its pin after global placement, out of any
macro, and the resizer then buffers the net that runs on from it. Global
placement pulls a port buffer towards its loads, so in T11 the buffer of
``drn_data[147]`` stood 142 um from its pin, and the port net read 454 ps of
slew.

Power grid
~~~~~~~~~~

The top repeats the engine's M1, M2, M5 and M6 layers in the strips and
channels. One set of M7 straps, 0.544 um wide with each net at a pitch of
5.4 um (offset 2.0 um), runs north to south over the whole core and forms the
supply pins. The engine's own grid ends on M6. Over the engines the M7 straps
land on the engine's M6 straps through V6 arrays at a cut pitch of 0.34 um by
0.08 um, because the default arrays of pdngen break the V6 spacing rule. The
same arrays join the top's own M6 and M7. The store's M4 stripes are reached
from the M5 straps.

The static drop is shared out as 1.0% inside the engine and 2.0% at the top,
3.0% per rail in all. Sign-off loads each engine at the top at its M6 supply
pins with the power of the engine's own run, and feeds the top at its M7 pins,
so the top's figure ends at the engine's pins and the engine's own figure adds
to it. ``scripts/ir_total.py`` adds the two sign-off figures per rail. In run
T8, with each M7 net at 10.8 um over the engines, the top read 2.93% at the
engines' pins, because each engine's current ran up to 5.4 um along its M6
straps to the nearest M7 strap of its net. At the 5.4 um pitch that is built,
the run is at most 2.7 um.

Scan and spares
~~~~~~~~~~~~~~~

The top's flops are swapped for scan flops in the same way, except the reset
synchronizers, whose asynchronous reset no ASAP7 scan flop has. Chains 16 to
18 are stitched over the ``clk`` flops in three bands by height and chain 19
over the ``reg_clk`` flops. A ``clk`` band spans the die from the west strip
to the east strip, and its two pins stand on the west edge, so each of these
chains walks the southern half of its band from west to east and the
northern half back from east to west (``SMU_SCAN_RETURN`` in the top's
layout settings) and ends in the west strip by its ``scan_out`` pin. Chains 0 to 15 run through the engines, chains
``4n`` to ``4n+3`` through ``u_engine<n>``.

Spare groups follow the engine's rules. Grid points on the engines and the
store are dropped, so the groups stand in the strips. A group also stands
beside each engine's ``spare_out`` pin in the east strip, for the B stepping's
flag logic. A further cluster of 30 logic spares, eight of them ``XOR2`` or
``XNOR2``, stands at the register block (``u_regs``).

Clock
~~~~~

The engines' own trees put their registers about 0.39 ns after their
``clk`` pins, while the top's tree from the port reaches its registers in
about 0.42 ns at SS. The tree builder, given the engines as sinks with that
insertion delay, had put 20 delay buffers ahead of the top's tree and made it
about 1 ns deep (run T8). Now the engines' ``clk`` pins come off the tree
before it is built. After the tree each engine gets a branch of its own from
the port: a BUFx12 beside the port and a BUFx16f every 60 um to the pin. The
top's tree is then padded ahead of its root until its registers reach the
latest engine's registers (pin arrival plus the insertion of the engine's
slow view), and each engine's branch is padded up to the top's registers. The
top's SRAMs and clock gates are treated as in the engine, and early leaves of
the top are lifted to the registers' mean, because the writeback registers in
the thin east strip spread over 158 ps on a trial tree.

The tree is built on the placement estimate, which ignores the engines,
although they block M1 to M6 over most of the die. Branches that cross the
engine column therefore come out longer once routed: in T11 the root wire of
the gated branches grew from 17.8 fF to 44.2 fF and its buffer from 52 to
158 ps at SS, and the registers' skew from 93 ps after the tree to 184 ps at
global routing. Before the flow's own global routing and its hold repair, a
first global route is made, and the clock gates and early leaves are
balanced again on its parasitics.

The east strip is 6.5 um wide and about 300 um tall, and the tree builder
reached all of its registers from the west strip through the middle channel.
In T12 the writeback registers therefore arrived from 568 to 670 ps at SS,
the ends of the strip latest. From T13 on, every ungated leaf buffer in the
strip is driven from a branch of its own channel instead: a BUFx16f every
60 um from the register tree's root to the east mouth of each of the three
channels between the engines, with each leaf on the branch of its nearest
channel. Each branch is padded at its head (BUFx4) to the mean arrival of
the other registers, after the tree and again on the first global route.
Gated leaves stay behind their gates. The register block's leaves in the
south strip are handled the same way from T14 on. They had been clocked over
engine 0 from the channel above it, and hang now on a repeated trunk that
runs from the root down the west strip and along the south strip, each
cluster of leaves (at most 40 um wide) on a padded branch of its own. A
register that the tree builder hung straight on a branch above the leaves,
more than 15 um from its driver, gets a leaf buffer of its own beside it. On
the first global route a clock gate whose registers are still late by more
than 30 ps moves up the tree, its clock pin onto the net above its driver,
before the gate balance.

In run T9 the engines' registers arrive 4 to 12 ps before the top's, whose
mean is 0.64 ns at SS. Every top port that faces an engine is registered, so
these paths see the engines' half-period budgets with that much skew.

Utilization
-----------

Utilization is the area of every standard cell, taps and spares included and
fill and decap left out, over the core area less the macro footprints. The
floorplan check holds it to the bands below. The engine's band at placement
ends near the 56% target once routing has added its growth. The top's band
only guards against overfilled and oversized strips.

.. list-table:: Utilization bands of the floorplan check
   :header-rows: 1

   * - level
     - at placement
     - later stages
   * - engine
     - 48 to 60%
     - 50 to 64%
   * - top
     - 15 to 60%
     - 18 to 64%

After routing, the engine's standard-cell density must round to the 56%
target, that is lie from 55.5% to 56.5%. The outline was derived for 56%, and
the band stops a later run from filling the same outline further, because
the engine column of the top leaves no room for a larger engine.
``make check-layout`` holds the routed engine of both speed grades to this
band. E19 reads 55.9% (5,327 um2 over 9,535 um2) and GE4 55.9% (5,331 um2),
and both pass.

.. list-table:: Measured utilization
   :header-rows: 1

   * - level and stage
     - standard cells (um2)
     - utilization
     - report
   * - engine, placement
     - 7,843
     - 50.3%
     - ``runs/smu_engine_place.txt``
   * - engine, clock tree
     - 8,533
     - 54.7%
     - ``runs/smu_engine_cts.txt``
   * - top, placement, on a core 10.8 um narrower
     - 3,802
     - 27.3%
     - ``runs/smu_top_place.txt``
   * - engine, routed (run E9)
     - 8,736
     - 56.0%
     - ``make check-layout``
   * - top, routed (run T8)
     - 4,516
     - 24.0%
     - ``make check-layout``

Departures from the plan
------------------------

The engine is 140.4 by 93.15 um instead of about 135 by 82 um, because the RTL
has far more cells than the plan's 24,000, about 60,000 at four lanes and
34,264 at two (see the engine's outline above). The top follows it at 188.46
by 395.28 um, and its own logic had 23,680 cells at four lanes against the
plan's 14,000. The row banks, the register file, the engine column and the
strips stand where the plan put them.

The design review (fix of S3) asks for the top's grid to be sized for the four
engines at their measured power plus 30 mW of SRAM each. The engine's own
sign-off run (E9) gives 73.6 mW on the sustained workload, 48.5 mW of it in
its SRAMs, and a drop of 2.65% of VDD inside the engine, worst at the register
file, against its share of 1.0%. The top's run (T8), with each engine loaded
by that power, gives 2.93%, also worst inside an engine, so the engine's grid
at the register file is what has to change first.

1.2 GHz speed grade
-------------------

The 1.2 GHz grade (specification, section "1.2 GHz speed grade") keeps every
size in this document: the engine outline, the macros and their places, the
pins, the power grids, the spare groups, the scan chains, and the top's
column, strips and clock branches. The period falls to 833 ps, and the
engine's port budgets follow it at half the period (specification, section
"Timing budgets").

Closing the grade
~~~~~~~~~~~~~~~~~

At 833 ps both released levels miss setup (specification, section "Where
the released grade stands"). We close the gap in the layout, in this order of
preference:

- Threshold swaps first, because they keep each cell's footprint, so the
  placement and the density stay as they are.
- Upsizing on the critical cones, paid for by downsizing cells off them,
  because the outline is fixed and the density may not pass 56.5%.
- Timing-driven placement, which must keep pass 1, pass 2 and the
  requantizer in that order from west to east, as the pins and the register
  file draw them.
- Useful clock skew, only on paths that are not part of a loop. The
  realigning accumulate's shift and add feeds itself, so skew that helps its
  input takes the same time from its output.
- At the top, the leaf balance with a setup guard. A leaf is padded only on
  the rule of the engine's gate balance (section Clock of the engine), so a
  pad such as T17's 54.4 ps ``clk_leaf_pad_142`` on the drain's count is no
  longer put in against setup. The guard is a setting of the grade alone
  (``SMU_LEAF_SETUP_GUARD``), and the released top is built without it.

The grade builds in folders of its own, and every setting that only the grade
uses comes from its settings file, so that a rebuild of release 1.1 gives the
released sign-off figures (design review, section "1.2 GHz speed grade",
S3).

Physical limits
~~~~~~~~~~~~~~~

.. list-table:: Limits of the 1.2 GHz grade
   :header-rows: 1

   * - item
     - limit
     - the 1.1 GHz layout
   * - engine outline
     - exactly 140.4 by 93.15 um, held by goals on the die's width and
       height as well as its area
     - 140.4 by 93.15 um (E19)
   * - engine standard-cell density after routing
     - 55.5% to 56.5% (``make check-layout``)
     - 55.9% (E19)
   * - SLVT cells
     - at most 35% of the cells at each level
     - engine 15.1% (E19), top 16.9% (T18)
   * - static IR drop per rail
     - 1.0% in the engine, 2.0% at the top, 3.0% in all
     - engine 0.81% (E19), top 1.44% (T18)
   * - power of each active SRAM
     - 6.6 mW
     - 6 mW
   * - NaN flag hook
     - a top spare group, its scan flop on a ``clk`` leaf and in a chain,
       within 25 um of each engine's ``spare_out`` pin
     - a group beside each pin

Sign-off loads each SRAM at 6 x 1,200 / 1,100 = 6.55 mW, taken as 6.6 mW.
The current rises with the clock, so we expect the drops to grow to about
0.85% in the engine and 1.6% at the top, both within their shares. The
bank-density estimate of the engine's power grid (section Power grid of the
engine) becomes about 2.3 mV, 0.37% of 0.63 V.

The NaN flag hook is the spare group that already stands beside each
engine's ``spare_out`` pin in the east strip. Its flop hangs on the ungated
``clk`` and is stitched into a chain like every spare flop, and the grade
holds it within 25 um of the pin so that the B stepping can register the
flag there before the long run to the register block.
