Softmax keys 128 units apart
============================

The repair of rows beyond 45,426 (``records/softmax_wide_rows.rst``) left one
case wrong. In a 64-element softmax row at block scale 137 with 65,536 (0x68)
in column 0 and 61,440 (0x67) in the other 63 columns, block 0 came out right,
but block 1, which holds only 61,440, read scale 54 with every code 0x7E
(0.875 x 2^-64) in the base revision, and scale 55 with codes 0x78 (2^-64)
in the B revision, where every column should read zero. The same happened
to -65,536 over -73,728, to 81,920 over 73,728 and to 448 x 2^20 over
416 x 2^20: to any element that is the next E4M3 value below a maximum of
49,152 or more in magnitude, wherever its output block holds no element
equal to the maximum.

Cause
-----

From 2^32 up the softmax magnitude was ``2^32 + (key << 22)``, so adjacent
keys lay exactly 64 integer units apart. The next value below a keyed
maximum had ``t = -64 x 2^16``, so ``i = -64`` and ``F = 0``. Pass 1 drops a
term with ``-i > 31``, but pass 2 zeroes only ``i < -64``, so that element
gave ``y = (2^15, -64) x factor``. The RTL did the same: ``smu_exp_unit``
formed ``{key_rise[11:0], 6'd0}`` with ``key_rise = key + 1024``,
``smu_running_max`` formed ``R`` from ``{max_rise, 6'd0}``, and
``smu_p2_lane`` sets ``operand_zero`` for ``exp_int < -64``. The model's
``softmax_u`` and its pass 2 agreed with the RTL, so the cases did too. The
wide rows of ``v1_row`` were one-block rows, where 2^-64 rounds to zero under
the scale of the block's maximum.

Fix
---

``mag = 2^32 + ((key - 1024) << 23)``: 128 integer units a key, so every
element other than one equal to a keyed maximum lies 128 or more below
``R`` and gives zero in pass 1 and in pass 2, and a rise of ``R`` between
two keyed maxima (128 or more) still clears the sum. Keyed elements run from
key 1,220 (49,152 at level 152) to 2,182 (448 at scale 254), so ``U`` stays
below 2^32 + 2^34 and ``R`` at most 213,760, within its 19 bits. In the RTL
``key_rise`` is ``key + 1536`` modulo 2^11, which is ``key - 512`` over that
range, and both units shift it left by 7. Pass 2's rule and the sizes of
``R``, ``U`` and the exponent unit's integer part are unchanged
(``doc/spec.rst``, sections "Pass 1 statistics" and "Main sizes").

Test
----

``v1_row``'s wide rows gain two groups: the 64-element row above in slot 0
with three empty slots, and its negative twin (-65,536 over 63 elements of
-73,728), both at scale 137 in both blocks. The bench is at sign-off's limit
of twelve runs, so the rows join ``v1_row`` rather than a run of their own.
The generator's own check (every column that holds the row's maximum reads
its share, every other column zero) stops on the old model at the first new
row, with 4.7 x 10^-20 in columns 32 to 63. ``mixed`` and ``stall`` change
as well: some of their random softmax rows, at scales of 134 and up, held
such elements.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``signoff run signoff/smu_top.toml --only design,bench`` with the new cases
   * - before the fix (``rtl/`` of ``ec63746``)
     - bench fails 3 of 16 items: ``v1_row`` at writeback beat 104 (slot 0
       scale 54, codes 0x7E, where the model has zero), ``mixed`` at beat
       1320 (slot 2 scale 54 where the model has 0) and ``stall`` at beat
       10328
   * - after the fix (``b5a806a``)
     - bench passes 16 of 16; ``smu_top_b``'s bench on the B sources
       (``make eco-sources``) passes 16 of 16
