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
