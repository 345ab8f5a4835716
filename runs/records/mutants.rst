Mutant runs
===========

The first mutant run of the top's testbench (``signoff run signoff/smu_top.toml
--only mutants``) caught 22 of 30 mutants drawn over all modules, against 26
needed, and 18 of 20 in control logic. Before that, every run failed with no
mutant inserted, because Yosys read the register file's byte mask, written as a
variable part-select in an ``always_comb`` block, as a different mask, and every
LayerNorm and RMSNorm block after the first read a zero scale. Simulating
Yosys's reading of single modules against the RTL of the rest found the
module, and the mask is now a shift.

The survivors pointed at inputs the testbench never made: block scales one bit
away from NaN, small element codes in every lane of every slot, long stalls
over full pass-2 pipelines, one- and two-block rows with a new scale in every
block, inverse-square-root seed errors that the Newton steps do not hide, and
the order of ``reg_ack`` after ``reg_req``. With rows for each, the run caught 26
of 30 and 18 of 20 and passed (364 s on four threads).

Still surviving: the test enable of one pass-2 clock gate inverted, the register
file's write clock inverted in one engine, the ``GROUPS_DONE`` counter's bit 14
(beyond 16,384 groups), the acknowledge's request term, a pass-2 read enable
stuck on while idle, and one valid bit in the norm operand select.

Two lanes
---------

The first mutant run at ``LANES = 2`` (``signoff run signoff/smu_top.toml
--only lock,design,bench,mutants``, 417 s on four threads) caught 26 of 30
mutants over all modules and 19 of 20 in control logic, and passed. The draw
is not the same as before, because the RTL changed.

.. list-table::
   :header-rows: 1

   * - draw
     - last four-lane run
     - two-lane run
   * - all (at least 85%)
     - 26 of 30
     - 26 of 30
   * - control (at least 70%)
     - 17 of 20
     - 19 of 20

The last four-lane run left the writeback port's reset term inverted in the
``wb_ready``-low half of its next-state logic (``port_rst_n & (~wb_valid |
ready[0])``). That mutant only stops ``wb_valid`` from rising while
``wb_ready`` is low, so every beat still arrives, one cycle late, and every
run passed. ``v1_row`` now has a phase for a sink that raises ``wb_ready``
only after it has seen ``wb_valid``, which the usual stream rules allow. The
mutant, drawn again as number 98, stalls that phase and is caught:

::

    98,control,caught,test=v1_row,"rtl/smu_wb_port.sv:127: u_reset.port_rst_n inverted in
    'port_rst_n & (~wb_valid | ready[0])', in the logic of u_wb.advance"

The one control survivor is ``valid_a`` stuck at 1 in the update of
``level_step`` in ``smu_running_max``. We could not find a test for it:
``level_step`` is registered in every cycle and goes down the pass-1 pipeline
beside its valid bit with no enable, and each stage uses it only with its own
valid beat, so a value taken in a bubble travels with the bubble. Pass 1 never
stalls, so we take the mutant as equivalent. It has not been proved. The
survivors of the wider draw are the same kinds as before: the test enable of a
kind-qualified pass-2 clock gate inverted, the register file's write clock
inverted in one engine, ``GROUPS_DONE`` bit 14, and the request term of
``reg_ack``, which still lowers the acknowledge within the four ``reg_clk``
cycles that the interface allows.

Hand-made faults in a scratch copy of the RTL, each built with the current
testbench, show which runs see the two-lane hazards.

.. list-table::
   :header-rows: 1

   * - change
     - runs that fail
   * - ``first`` on both halves of a split slot
     - ``v1_row``, ``short`` and ``mixed`` at beat 0 (``v1_row`` reads code 0x79 at scale 114, about 1/28,
       in column 0 of the row of 448 and 31 ones)
   * - ``last`` on both halves of a split slot
     - ``v1_row``, ``short``, ``mixed``
   * - the other column pair taken from the gamma/beta word
     - ``r3_r10``, ``stall``, ``v1_row``
   * - the gamma/beta hold register skipped under a stall
     - ``stall``, ``r3_r10``, ``mixed``, ``short``, ``v1_row`` (``load`` passes)
   * - the writeback port waiting for ``wb_ready`` before it raises ``wb_valid``
     - ``v1_row`` only
   * - pass 1 trailing pass 2 by one beat instead of ``READ_LAG + 2``
     - ``stall`` only
   * - the trailing compare in 11 bits, wrapping at 2,048 engine beats
     - none

The 11-bit compare lets beats 2,043 to 2,047 of a row past at once. In the
``stall`` run pass 1 does wait right behind pass 2 at each of the last 48 engine
beats of a row (for 44 cycles at each). By the time it reaches beat 2,043,
however, the old group has taken at least 2,047 of its issues, so the wrap only
gives up the margin after the last issue. This RTL reads the last word soon
enough that no run saw a difference. Coverage was not run with the new runs.
