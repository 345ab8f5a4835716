Softmax rows of values beyond 45,426
=====================================

A softmax row whose values lie beyond 45,426 in magnitude came out wrong.
With 65,536 (0x68 at block scale 137) in column 0 and 61,440 (0x67) in the
other 31 columns, every column read 1/32 (scale 114, code 0x78), where
column 0 should carry the whole row and the others zero. Negative rows did
the same (-65,536 over 31 elements of -73,728).

Cause
-----

Pass 1 formed ``U = x * log2(e)`` with 16 fraction bits and clamped its
magnitude at 2^32 - 1 before the difference to the reference was taken. In
the RTL the clamp was the ``over`` saturation of ``smu_exp_unit`` and
``key_clamp``/``max_clamp`` of ``smu_running_max``, which saturated ``R``
with it, and the model's ``softmax_u`` did the same. Every element of 45,426
or more then had the same ``U``, so all of them got the maximum's term, and a
rise of the maximum between two such values did not clear the sum. Pass 2
recomputed ``t`` through the same unit.

Fix
---

From 2^32 up, ``U`` is now ``2^32 + key * 2^22``, where the key is the
element's level (``mexp + 137``) and the three bits below its leading one,
the order the running maximum already keeps. A value of 45,426 or more lies
at least 4,096 from every other E4M3 value, so beside such a maximum every
other term is 2^-5909 or less, which is zero in 19 fraction bits. The key
keeps equal values (normal or subnormal codes, any block scale) at one ``U``,
puts every other value 64 integer units or more below ``R``, and makes a
rise of ``R`` between two such maxima 64 or more, which clears the sum. ``R``
grows from 18 to 19 bits signed and the exponent unit's integer part from 18
to 20. The exponent unit normalizes the significand beside its product
lookup, and the running maximum forms ``key + 1024`` beside its compare.

The engine's synthesis grew from 33,252 to 33,505 cells.

Test
----

``v1_row`` holds four more groups in its first output phase: the row above
alone in slot 0 with three empty slots, the negative row, 81,920 over 73,728,
448 x 2^20 over 416 x 2^20, maxima that rise at every engine beat, the
largest level under the limit beside the smallest above it, a maximum below
the limit among negative elements above it, all-equal rows at scale 254, and
two-block rows whose maximum comes once as a normal code and once as a
subnormal code at another scale. The generator checks on the model that
every column holding the row's maximum reads its share (within the
requantizer's 0.875 for a value just under a power of two) and every other
column zero, and stops otherwise.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``signoff run signoff/smu_top.toml --only design,bench``
   * - before the fix (``rtl/`` of ``969aa98``, new cases)
     - bench fails 4 of 16 runs: ``v1_row`` at writeback beat 56 (the first
       wide row: 0x78 in every column at scale 114), and ``mixed``,
       ``stall`` and ``short``, whose softmax rows at scale 254 read
       differently now
   * - after the fix (``cd710a0``)
     - bench passes 16 of 16

Column 0 of the row above reads 0.875 (code 0x7E at scale 118), not 1.0. Its
term is exactly 2^19, so the sum is 1.0, and the reciprocal of 1.0 is
1 - 2^-23; a block maximum just below 1.0 takes scale 118 under the OCP rule
and saturates to 448. The same happens to any row whose maximum alone carries
the sum, and ``v1_row``'s row of 448 and 31 ones already reads 0.875 for that
reason.
