Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later reading
of the same two documents. Each row below is a fault that was shown with a
concrete case, the fix now in the specification, and the test or run that
covers it. Test names are the testbench runs (``+test=NAME``) listed in
``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The B-stepping rule raises the E8M0 scale when the block maximum would
       round above 448. That needs the maximum's significand and an 8-bit
       increment of about nine gate levels, which the base neither registers
       nor leaves room for, and spare groups of mixed cells give too few XORs
       near the requantizer.
     - serious
     - The block maximum carries an overflow bit, which the base uses to count
       saturated blocks. The scale is computed in a stage of its own with at
       least 500 ps of setup slack at SS, and a cluster of at least 30 logic
       spares (eight or more XOR/XNOR) stands within 10 um of the scale
       register.
     - ``saturate``; the scale stage's slack (570 ps placed, 542 ps routed);
       ``eco/smu_engine_b.tcl``, which builds the increment from 29 spares
       within 3.2 um and keeps +104.0 ps at SS on the routed database with
       global-route parasitics; its detailed routing has not finished
   * - R2
     - Pass 2 reads a bank, ``wb_ready`` falls and the registered stall
       freezes the register after the bank one cycle later. The macro drives
       X after an edge without enable, so the word is lost when the stall ends.
       The register file and the gamma/beta store fail the same way.
     - serious
     - The register after each macro loads in the cycle after every read and is
       never stalled, and a one-word hold register behind it keeps the word.
     - ``stall`` on RTL and, through gate-level simulation, on the synthesized
       and final netlists
   * - R3
     - A LayerNorm beat of +2^-9, -2^-9, +448 and -448 leaves a carry-save
       pair at 0x8000_0000 twice with a true sum of zero. Shifting the halves
       apart at the next realignment reads -2^31.
     - serious
     - Only the unsigned sums (exponentials, squares) are kept in carry-save
       form. The signed LayerNorm sum is resolved by a carry-propagate add in
       every cycle, so it is never realigned as a pair.
     - ``r3_r10``; the model's unit test of the accumulator rule
   * - R4
     - ``rst_n`` falls 200 ps after an edge. At the next edge the drain still
       sees ``drn_ready`` high and retires a beat while the same edge resets
       the skid buffer that should hold it. ``wb_valid`` and ``reg_ack`` behave
       alike.
     - serious
     - Replaced by the fix of S1: the ports close from their registers before
       the logic behind them is reset.
     - ``reset_core``, ``reset_reg``
   * - R5
     - With 64-element rows the drain sends half a group, a load beat, then the
       rest. The load waits for the group to finish, the group waits behind the
       load, and the unit hangs.
     - serious
     - Load beats are legal only between groups. One inside a group is dropped
       and sets ``STATUS.LOAD_IN_GROUP``.
     - ``load``
   * - R6
     - Cells at 56% of the core less the macros read 69% in sign-off's
       utilization, which counts macros, and an outline sized from the netlist
       misses the 8 to 24% that scan, repair and hold buffers add.
     - serious
     - The 56% is standard-cell density over the core less the macro
       footprints, measured by the project's floorplan check. The outline is set
       at RTL freeze from the routed cell area of the first full pass.
     - the floorplan check in CI; the outline derivation in the floorplan document
   * - R7
     - At ``LANES = 8`` a 176-bit beat still carries four elements a row, so
       the unit cannot go faster.
     - minor
     - A slot is ``8*LANES + 12`` bits and the gamma/beta broadcast
       ``32*LANES`` bits.
     - the stream tables of the specification
   * - R8
     - A 256-element row takes 80 cycles at a turnaround of 32 (12.8 elements
       a cycle), below the stated 16.
     - minor
     - None to the design, because the stated rate is for 4,096-element rows.
       The specification gives the period for every row length.
     - ``workload`` (``row_cycles``) and ``short`` (``row_cycles_256``)
   * - R9
     - The kit's model of ``fakeregfile_64x64`` has single-port pins without a
       mask, while its LEF and Liberty have separate ports and ``wmask_in``, so
       no netlist simulation elaborates.
     - minor
     - The project's own model has the Liberty's pins, masked writes and read
       data unknown when not enabled.
     - every testbench run, and gate-level simulation
   * - R10
     - An element reaches its lane eight or more cycles after its read, while
       gamma and beta arrive within five cycles of their address. Issued
       together they arrive early and need 1,536 holding flops.
     - minor
     - The gamma/beta address is issued a fixed number of cycles after the
       element read (``GB_LAG + 1 - GB_PATH``), so both meet at the lane.
     - ``r3_r10`` and ``stall`` with a distinct gamma and beta in every column
   * - S1
     - Gating ``reg_ack`` with the asynchronously asserted core reset drops it
       inside the requester's input window, so some of its flops see the
       acknowledge and others do not. An acknowledge that was in its
       synchronizer when the reset began can also rise after the reset for a
       write that the reset erased. ``drn_ready`` and ``wb_valid`` can fall
       anywhere in the neighbours' cycle.
     - serious
     - All three outputs come straight from registers. The core closes its
       ports at the second edge after ``rst_n`` and resets the logic behind
       them from the third. ``rst_n`` is also synchronized into ``reg_clk``,
       where it holds ``reg_ack`` low and clears the acknowledge synchronizer,
       and an open access is carried out again after the reset.
     - ``reset_core``, ``reset_reg``
   * - S2
     - Squares aligned to the block scale need a least bit of 0.25 to fit 32
       bits. A legal RMSNorm row of 0.125 at scale 1.0 then sums to zero and
       returns 39.5 instead of 1.0.
     - serious
     - LayerNorm and RMSNorm sums are aligned to the largest magnitude so far
       (``Q``, scale plus element exponent, zeros ignored), with 18 fraction
       bits of ``x * 2^-Q``.
     - ``rms_small``; the model's unit test of the same row
   * - S3
     - The top's 2.0% IR share must carry the engines' current on its M7
       straps, but the top's power table lists only its own SRAMs, so 120 mW
       of engine SRAM power and the engines' logic could be left out.
     - serious
     - Sign-off loads a hardened block at the top with its own run's power by
       default. The top's grid is sized for four engines at their measured
       power plus 30 mW of SRAM each.
     - the top's IR drop at sign-off with the engines' own power: 1.44%
       (VDD) on T17

Changes to the plan
-------------------

The specification departs from the plan in the fixes of S1 and S2 and in three
further places: the register file holds only the block scales (pass 2 has no
use for the block maxima), the shared unit returns a 24-bit significand with a
10-bit exponent in place of FP32 (``EPSILON * 2^-2Q`` spans 2^-396 to 2^401),
and pass 2 at both levels is frozen as a whole by one registered stall. These
changes were reviewed in the same way, by a reviewer who had only the
requirements, the plan and the specification. The register file and the
result format held. The faults found are below, each now fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The core's register map is reset at the third ``clk`` edge after
       ``rst_n``, but the ``reg_clk`` side learns of the reset only two or three
       ``reg_clk`` cycles later. An acknowledge already in the synchronizer
       then rises at about 4 ns for a write to ``EPSILON`` that the reset erased
       at 2.7 ns.
     - serious
     - The ``clk`` side of the register block is reset 20 ``clk`` edges after
       the assertion, after the ``reg_clk`` side has closed the port. ``rst_n``
       reaches ``reg_clk`` through a plain two-stage synchronizer, so
       ``reg_ack``'s register never samples an asynchronous edge.
     - ``reset_core`` (an access in flight at the assertion)
   * - C2
     - With a buffer freed only ``READ_LAG + 1`` edges after its last issue, a
       registered ``drn_ready`` and two distributor stages, two groups take
       ``2T + Rt + 3`` cycles at best, a period of 1,041.5 for 4,096-element
       rows against the 1,040 promised.
     - serious
     - Pass 1 of a new group trails pass 2 of the old group in the same buffer,
       beat ``n`` released once issue ``n + READ_LAG + 1`` has been taken. The
       period becomes ``max(T, (T + Rt + m) / 2)``, 1,024 cycles for
       4,096-element rows.
     - ``workload`` (``row_cycles``), ``short``, ``stall``
   * - C3
     - Groups sent back to back let ``ctl_start`` of group 1 arrive while group
       0's last beats are still before the multiplier. With one factor register
       the last 16 to 20 elements of group 0 are scaled by group 1's factor.
     - serious
     - The engine keeps the constants of two rows and sends each beat into the
       pass-2 datapath with its own row's.
     - ``workload``, ``mixed``, ``short``
   * - C4
     - 4,095 elements of 64 and one of 60 give a computed variance of zero, so
       the factor is ``rsqrt(eps')`` alone and the outputs are far off.
     - minor
     - None, because the requirement fixes 32-bit accumulators. The
       specification states the bound (a common offset with a spread below
       about 2^-7 of the maximum).
     - stated in the specification
   * - C5
     - In the B stepping a raised block would still be counted in
       ``SAT_BLOCKS``, and the specification's example range of saturation
       (from 1.75) was wrong.
     - minor
     - The B stepping narrows ``saturated`` to blocks that cannot be raised,
       and the range now reads above 1.8125.
     - the B-stepping ECO with its own sign-off configuration
   * - C6
     - "No beat is transferred from the second edge" contradicted ports that
       fall at the second edge, where both sides still sample the old value.
     - minor
     - The interface now says that a transfer can complete at the second edge
       and none from the third.
     - ``reset_core``
   * - C7
     - ``U`` needs 33 bits signed, the exponential sum reaches exactly 2^31 for
       an all-zero row, and the range of ``eps'`` was misstated.
     - minor
     - The sizes table and the accumulator text were corrected.
     - the model's unit tests; ``mixed``

Two lanes
---------

The first synthesis put the unit at about 262,000 cells against the planned
110,000, so ``LANES`` went from 4 to 2 with the stream format unchanged. This
change was reviewed in the same way, by a reviewer who had the requirements,
the plan with the two-lane revision, and the specification and interface of the
four-lane design. The faults found are below, each fixed before the two-lane
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A 32-element softmax row with element 0 at 448 and the rest at 1.0. If
       both engine beats of the first slot carried ``first``, the second would
       restart the row, drop x0 and x1 and give column 0 about 1/30. If both
       halves of the last slot carried ``last``, the statistics would be sent
       twice and the row buffers would swap twice.
     - serious
     - ``first`` goes on the first half of a split slot only and ``last`` on
       the second half only.
     - ``v1_row`` (this row in every slot and with the 448 at every position
       of the first and last beat; column 0 reads 0.875, since the base
       saturates it), and the bench's check that each writeback slot starts
       and ends a row once. Both halves marked was seen to fail ``v1_row``,
       ``short`` and ``mixed`` on a scratch copy of the RTL.
   * - V2
     - Reading one gamma/beta word for two engine beats puts the second beat
       six cycles from its address, so the two beats of a pair see different
       path lengths.
     - serious
     - The store reads the word again for each engine beat with the beat's
       column pair selected, four edges from the address register to the
       engine's ``gb_data`` register and five to the lane (``GB_PATH`` in the
       package).
     - ``r3_r10`` and ``stall`` with 4,096 distinct gamma and beta pairs. The
       other column pair, or a skipped hold register under a stall, was seen
       to fail ``r3_r10``, ``stall`` and ``v1_row`` on a scratch copy.
   * - V3
     - At ``LANES = 2`` the four-lane package gave a 28-bit slot and a 64-bit
       store word, 11-bit beat counts wrapped at 2,048 engine beats, and the
       row sequencer took a block as eight beats.
     - serious
     - Interface widths no longer follow ``LANES``, beat counts are 12 bits,
       and block and word positions come from 16 beats per block and four per
       bank word.
     - the whole bench at two lanes, with ``stall`` holding ``wb_ready`` low
       over the last writeback beats of 4,096-element rows; the two-lane
       count in ``runs/records/engine_size.rst``. An 11-bit trailing compare
       put back on a scratch copy was not caught by any run, because pass 2
       of the old group is always at least four issues ahead there. It is
       listed as a weakness.
   * - V4
     - Four times 59,586 plus 23,700 is about 262,000 cells, not 250,000, and
       even a linear scaling gives about 143,000 at two lanes.
     - minor
     - The floorplan document gives both figures and says that two lanes is
       the nearest value in the range, not an exact fit.
     - ``runs/records/engine_size.rst``

1.2 GHz speed grade
-------------------

The speed grade's revision was read for what a shorter period at a fixed
outline breaks, in the base and in the B stepping that the base must still
take. The faults found are below. None of the grade's runs has been made
yet at the time, and the rows name the runs that have covered them since.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The NaN flag's read path has no budget in the grade's base. Release
       1.1's B top kept +15.7 ps on it at 909 ps, so it would miss by
       60.3 ps at 833 ps. A respin may not add, move or resize an instance,
       so a metal-only B stepping gets that time back only if the base
       already holds a flop that splits the path.
     - serious
     - The grade's base keeps a top spare group, its scan flop on a ``clk``
       leaf and in a chain, within 25 um of each engine's ``spare_out`` pin.
       The B stepping registers the sticky flag there before the long run,
       and each of the two parts keeps at least 50 ps of setup slack at
       833 ps.
     - an estimate of both parts on the grade's routed base
       (``make flag-hook-report``): on GT2 part A +492.1 ps and part B
       -12.8 ps, short of the aim (GT1 +6.5 ps); the scale stage about
       +39 ps, estimated on GE4 from B-E19's increment
   * - S2
     - The standard-cell density rises past 56% at the fixed outline. The
       outline was set so that the released engine sits at 55.8%
       (5,316 um2 of cells). With the outline and the macros fixed, 2% more
       cell area from upsizing, repair and hold buffers gives about
       5,422 um2, or 56.9%.
     - serious
     - The density is held at 56% to the nearest percent (55.5% to 56.5%)
       by the project's layout check. Threshold swaps come first, and
       upsizing is paid for by downsizing off the critical cones. If three
       attempts fail, the outline is derived again as a reviewed change.
     - ``make check-layout GRADE=1200`` on the grade's routed engine:
       56.1% on GE2 and 55.9% on GE4, which pass
   * - S3
     - A setup guard added to the shared leaf balance changes the released
       top. T17's worst path (+2.5 ps) carries the 54.4 ps leaf pad
       ``clk_leaf_pad_142``. With the guard in the shared balance script a
       rebuild of the released top loses that pad, so its worst path moves,
       and the released B top's frozen start and XOR reference change.
     - serious
     - Settings used by the grade alone come from the grade's own settings
       file. After any change to a shared script the released levels are
       rebuilt and must give their released sign-off figures.
     - ``make signoff GRADES=1100`` in a fresh clone of ``99bc360``: E18,
       B-E18, T17 and B-T17 gave SIGNOFF PASS with their released figures
   * - S4
     - The outline is held only as a maximum area. An engine of 118.0 by
       110.8 um (13,074 um2) passes a goal of at most 13,078.3 um2, but four
       of them with three 10 um channels need 4 x 110.8 + 3 x 10 =
       473.2 um of column against 4 x 93.15 + 3 x 10 = 402.6 um.
     - minor
     - The grade engine's sign-off has goals on ``die_width_um`` (140.4 um)
       and ``die_height_um`` (93.15 um) as well.
     - the grade engine's sign-off goals, which pass on GE2
