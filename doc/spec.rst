Quelea-SMU specification
========================

Quelea-SMU normalizes rows of MXFP8 matrix-engine output by softmax, LayerNorm or
RMSNorm and returns MXFP8. It runs on the core clock ``clk`` at 1.1 GHz (the
8.8 Gb/s HBM3E pin rate divided by eight, a 909 ps period) in ASAP7. Four
hardened row engines (``smu_engine``) work in lockstep, one row each, under the
top level ``smu_top``, which feeds them, holds gamma and beta, computes the
shared reciprocals and merges their outputs. Each engine takes two elements a
cycle, so the unit sustains eight elements a cycle.

This document is the reference for the RTL, the reference model
(``model/smu_model.py``) and the testbench. Where it gives an algorithm as code,
the code is exact: every shift truncates toward minus infinity unless it says
otherwise, and every width is the one given. Port-level behaviour, the register
map and resets are in the interface document.

The sizing parameter is ``LANES`` (elements per engine per cycle, package
``smu_pkg``). It is 2 in this revision and may be set from 2 to 8, with the
throughput in proportion. Figures below are for ``LANES = 2`` unless a formula
is given. The widths that the ports and the gamma/beta store fix do not follow
``LANES``: the stream slot is 44 bits, the stream beat 176 bits, and the load
beat and the store word carry 128 bits of gamma and beta.

Formats
-------

Elements are OCP E4M3: sign, four exponent bits ``e`` (bias 7) and three
mantissa bits ``m``. The codes S.1111.111 are NaN, there is no infinity, and the
largest magnitude is 448 (S.1111.110). A block is 32 consecutive elements of a
row that share one E8M0 scale ``X`` (value 2^(X-127), ``X = 0xFF`` is NaN).
A row holds 1 to 128 whole blocks (32 to 4,096 elements).

For arithmetic we write an element as an integer significand and a shift::

    M = 8 + m, E = e       if e >= 1   (normal)
    M = m,     E = 1       if e == 0   (subnormal or zero)
    |x| = M * 2^(E + X - 137)

so ``k = E + X - 137`` lies in [-136, 132]. The magnitude exponent of a
non-zero element is ``mexp = floor(log2 |x|) = k + msb(M)``, where ``msb`` is
the position of the leading one (3 for a normal element).

Gamma and beta are BF16. An exponent field of 0 is read as zero (subnormals are
flushed). An exponent field of 255 in the gamma of any column of a LayerNorm or
RMSNorm row, or in the beta of any column of a LayerNorm row, makes the output
block that holds the column NaN, whatever the element. Softmax rows read
neither.

The stream
----------

The drain and writeback streams are 176 bits wide and carry four row slots of
44 bits, one for each engine. Slot ``s`` is ``data[44*s +: 44]``. A slot always
holds four elements, whatever ``LANES`` is.

.. list-table:: Row slot
   :header-rows: 1

   * - bits of the slot
     - field
   * - ``[31:0]``
     - elements, element ``j`` in ``[8*j +: 8]`` at column ``c + j``
   * - ``[39:32]``
     - block scale (E8M0)
   * - ``[43:40]``
     - tag

.. list-table:: Tag
   :header-rows: 1

   * - tag bits
     - meaning
   * - ``[1:0]``
     - kind: 0 empty slot, 1 softmax, 2 LayerNorm, 3 RMSNorm
   * - ``[2]``
     - first beat of the row
   * - ``[3]``
     - last beat of the row

A beat group is the run of beats that carries four rows, one per slot, from the
beat with ``first`` set to the beat with ``last`` set. All slots of a beat are
at the same column, so the four rows of a group have the same length, and every
slot carries the same ``first`` and ``last`` bits, empty slots included. A
slot's kind is constant through the group. A row of ``n`` elements takes
``n / 4`` beats (eight beats per block), and ``first`` and ``last`` are
never set on one row beat.

A beat whose slot 0 tag has both ``first`` and ``last`` set is a load beat. Its
128 element bits (the element fields of slots 0 to 3, in order) hold the BF16
gamma and beta of four columns, and the scale fields give the word address
``w = {scale1[1:0], scale0}`` of columns ``4w`` to ``4w+3``. Column ``4w + j``
takes gamma from bits ``[32*j+31:32*j+16]`` of the 128 and beta from bits
``[32*j+15:32*j]``. Other slots' tags of a load beat are not read. A load beat
is legal only between groups. One that arrives after a group's first beat and
before its last is dropped and sets ``STATUS.LOAD_IN_GROUP`` (see
the interface document). A legal load applies to every row after it in the stream and
to none before it.

The writeback stream has the same layout. Each output slot carries its row's
tag unchanged, the output elements of its columns and the E8M0 scale of the
output block that those elements belong to. An empty slot is returned with
elements and scale zero. No load beat is ever written back.

Engine beats
~~~~~~~~~~~~

An engine takes ``LANES`` elements a cycle, so the distributor issues each
slot to its engine as two engine beats, elements 0 and 1 first and then 2 and
3. Both halves carry the slot's scale and kind. The row's ``first`` mark goes
on the first half only and its ``last`` mark on the second half only, so that
the engine sees the row start once and end once. A ``first`` on both halves
would restart the row at the second half and drop elements 0 and 1 from its
statistics (a softmax row of 448 followed by 31 ones would then be normalized
without its maximum), and a ``last`` on both would send the statistics twice
and swap the buffers twice. An ``n``-element row is ``n / LANES`` engine beats,
a block is 16 and a 4,096-element row 2,048. Beat counts in the engines and the
top are 12 bits wide, and block and word positions are taken from the beats per
block (16) and per bank word (4).

The split row keeps its marks as follows, for a row of eight stream beats.

.. list-table::
   :header-rows: 1

   * - stream beat
     - tag of the slot
     - first half
     - second half
   * - 0
     - ``first``
     - ``first``
     - none
   * - 1 to 6
     - none
     - none
     - none
   * - 7
     - ``last``
     - none
     - ``last``

Because an engine beat takes a cycle, the drain port accepts at most one
stream beat every two cycles in steady state. On the way out the writeback port
gathers two consecutive output half slots of every engine into one 176-bit
beat, so ``wb_valid`` is high at most every other cycle in steady state. A
writeback beat is offered only once both of its halves are present, and it is
taken whole, so ``wb_ready`` falling between the two halves delays the beat and
never splits it. Load beats are not split. Each is taken in one cycle between groups.

Operation
---------

Each row passes its engine twice. Pass 1 takes the row as it arrives, stores it
in a row buffer and reduces its statistics. Pass 2 reads it back, normalizes,
applies gamma and beta, requantizes and emits it. Pass 1 of one group runs at the
same time as pass 2 of the group before it. The shared unit at the top turns
each engine's statistics into a scale factor (and for LayerNorm a mean) between
the two passes.

All four engines see the same beats, the same start strobe and the same stall,
so they stay in lockstep and their output slots leave in the same cycle. An
engine with an empty slot runs through the same steps and emits empty slots.

Pass 1 statistics
-----------------

Softmax works in the base-2 domain. For each element

::

    L   = 94548                         # round(log2(e) * 2^16)
    P   = M * L                         # 21 bits
    mag = P << k  if k >= 0 else P >> -k
    if mag >= 2^32:                     # |x| of 45,426 and more
        mag = 2^32 + ((key - 1024) << 23)
    U   = -mag if sign else mag         # x * log2(e) with 16 fraction bits

Here ``key = (mexp + 137) * 8 + f``, with ``f`` the three bits below the
leading one of ``M``, is the element's magnitude as the running maximum orders
it. From 2^32 up the format no longer holds ``x * log2(e)``, and it need not.
A value of 45,426 or more in magnitude lies at least 4,096 from every other
E4M3 value, so next to such a maximum every other element has an exact output
of 2^-5909 or less, which is zero here. The key keeps equal values at one
``U`` and puts every other value at least 128 integer units below the
reference, beyond the 64 within which pass 2 forms a term, so in pass 1 and in
pass 2 their terms come out zero, and a rise of ``R`` between two such maxima
clears the sum (``d`` of 32 or more). Such keys run from 1,220 to 2,182, so
``U`` stays below 2^32 + 2^34 and ``R`` within 19 bits. An element equal to
such a maximum has ``t = 0`` and a term of exactly 2^19.

A NaN element or an element of a NaN block counts as zero here and in every sum
below, and sets the row's NaN flag.

Every formula below that works "for each beat" takes one engine beat of
``LANES`` elements (two consecutive columns) at a time, not a stream beat. The
truncations of the realigning sums depend on this grouping, so another value
of ``LANES`` gives slightly different sums.

The running maximum is kept as an element and its block scale, compared without
dequantizing: two non-zero elements are ordered by sign, then by ``mexp``, then
by the three bits below the leading one. The reference is

::

    R = ceil(U_max / 2^16)              # (U_max + 0xFFFF) >> 16, arithmetic

so ``R`` is the smallest integer at or above ``x_max * log2(e)`` in this format.
For every element ``t = U - (R << 16) <= 0``, with integer part
``i = t >> 16`` and fraction ``F = (t & 0xFFFF) >> 6`` (ten bits). Its
exponential is

::

    if F < 512:
        P12 = (14 * F * (F + 3376)) >> 14               # alpha * f * (f + gamma1)
    else:
        G   = 1024 - F
        P12 = 4096 - ((28 * G * (F + 2224)) >> 14)      # 1 - beta * (1 - f) * (f + gamma2)
    E12  = 4096 + P12                                    # 2^f with 12 fraction bits
    term = (E12 << 7) >> -i    if -i <= 31 else 0       # 2^t with 19 fraction bits

The constants are the SoftEx coefficients (alpha = 0.21875, beta = 0.4375,
gamma1 = 3.296875, gamma2 = 2.171875, from "A Flexible Template for Edge
Generative AI with High-Accuracy Accelerated Softmax & GELU", Section IV) held
with six fractional bits as 14/64, 28/64, 211/64 and 139/64, so all four are
exact. 3376 and 2224 are gamma1 and gamma2 in units of 2^-10.

The sum of exponentials is 32 bits with 19 fraction bits. Each term is at most
2^19 and a row has at most 4,096 elements, so the sum is at most 2^31 (an
all-zero row reaches it) and is read as unsigned. It is
kept in carry-save form ``(A, B)``. For each beat, with ``d = R_beat - R_prev``
the increase of the reference that the beat caused and ``T`` the beat's terms
added in a carry-propagate adder::

    a  = A >> d if d < 32 else 0
    b  = B >> d if d < 32 else 0
    A' = a ^ b ^ T
    B' = ((a & b) | (a & T) | (b & T)) << 1   (mod 2^32)

``R_beat`` is the reference after the beat's own elements have entered the
maximum, and the beat's terms use ``R_beat``. The first beat of a row starts
from ``A = B = 0``. Shifting the two halves apart truncates each, so the sum can
read up to one unit low per realignment, and the model does exactly the same.
The statistic is ``S = (A + B) mod 2^32`` after the last beat.

LayerNorm and RMSNorm align to the largest magnitude so far, not to the block
scale, so that a row of small elements keeps its precision. ``Q`` is the largest
``mexp`` of the row's non-zero elements so far, starting at -137. Each element is
taken at ``x' = x * 2^-Q``, which is below 2 in magnitude::

    j   = k - Q
    xa  = sign * ((M << (j + 18)) if j + 18 >= 0 else (M >> -(j + 18)))
    sq  = (M*M << (2*j + 18))     if 2*j + 18 >= 0 else (M*M >> -(2*j + 18))

``xa`` truncates the magnitude toward zero before the sign is applied.
``|xa| < 2^19`` and ``sq < 2^20``, so the signed sum of 4,096 values fits in 32
bits, and so does the unsigned sum of squares. For each beat, with
``d = Q_beat - Q_prev``::

    SUM'   = (SUM >> d if d < 32 else (-1 if SUM < 0 else 0)) + xa0 + xa1
    SUMSQ  = carry-save as above, shifted by 2*d (zero when 2*d >= 32), T = sq0 + sq1

The sums keep 18 fraction bits of ``x'``, so the variance of a row whose values
share a large common offset and spread by less than about 2^-7 of its maximum
comes out with a relative error that can exceed the output's half unit (for
example 4,095 elements of 64 and one of 60 give a variance of zero). This is a
property of the 32-bit accumulators.

The signed sum is resolved by a carry-propagate add in every cycle. A carry-save
pair of a signed sum can wrap while its value is small, and shifting the wrapped
halves apart would corrupt it, so only the unsigned sums are kept in carry-save
form. Zero elements take no part in ``Q``. A row with no non-zero element keeps
``Q = -137`` and sums of zero.

At the end of pass 1 an engine reports its kind, the NaN flag, ``S`` (the sum of
exponentials for softmax, ``SUM`` for LayerNorm, zero for RMSNorm), ``SUMSQ``,
``Q`` and the number of blocks ``B``.

Shared reciprocal unit
----------------------

The top holds one reciprocal and inverse-square-root unit that serves the four
engines in turn. Its results are floats with a 24-bit significand and a 10-bit
signed exponent, ``(mant, exp)`` with value ``mant * 2^(exp - 23)`` and ``mant``
in [2^23, 2^24), or zero when ``mant`` is 0. The exponent is wider than FP32's
because MX scales reach 2^±127 and ``eps'`` below lies beyond FP32's range.
On the engine port the factor is ``{exp[9:0], mant[23:0]}``. Every step
truncates.

::

    def renorm(y, E):                 # y > 0 in units of 2^-23, times 2^E
        p = msb(y)
        mant = y << (23 - p) if p <= 23 else y >> (p - 23)
        return mant, E + p - 23

    RECIP_SEED[i] = 131072 // (257 + 2*i)                    # i = 0..127, 1/m at mid-interval, units 2^-9
    RSQRT_SEED[o][i] = isqrt(2**25 // ((129 + 2*i) << o))    # o = 0, 1; i = 0..63, units 2^-9

    def recip(mant, e):               # 1 / (mant * 2^(e - 23))
        y0 = RECIP_SEED[(mant >> 16) & 0x7F]
        t  = (mant * y0) >> 9
        y1 = (y0 * ((1 << 24) - t)) >> 9
        t  = (mant * y1) >> 23
        y2 = (y1 * ((1 << 24) - t)) >> 23
        return renorm(y2, -e)

    def rsqrt(mant, e):               # 1 / sqrt(mant * 2^(e - 23))
        o  = e & 1
        W  = mant << o
        y  = RSQRT_SEED[o][(mant >> 17) & 0x3F] << 14
        for _ in range(2):
            y2 = (y * y) >> 23
            h  = (W * y2) >> 23
            y  = (y * ((3 << 23) - h)) >> 24
        return renorm(y, -((e - o) >> 1))

``recip`` and ``rsqrt`` of zero give ``(2^24 - 1, 255)``. The seed tables are
ROMs in the RTL, generated from these formulas by ``model/gen_tables.py``.

For each engine the unit computes a mean (a signed 32-bit integer in units of
2^-18 of ``x'``) and a factor. ``INVB[B] = 2^30 // B`` for ``B`` = 1 to 128
is a table. ``EPSILON`` is the FP32 register of the interface document, read when the
unit takes the engine's statistics. Its sign is ignored, and an exponent field
of 0 or 255 reads as zero. Float addition of two positive values aligns the
smaller significand to the larger exponent with truncation (``>> d``, zero when
``d >= 32``), adds, and shifts right by one when the sum reaches 2^24.

::

    softmax:    factor = recip(*renorm(S, 4))                  # S * 2^-19 = S * 2^-23 * 2^4
                mean = 0
    LayerNorm:  mean = (SUM * INVB[B]) >> 35                  # floor, SUM / (32 * B)
                ms   = (SUMSQ * INVB[B]) >> 35
                var  = max(ms - ((mean * mean) >> 18), 0)     # 18 fraction bits
                factor = rsqrt(var' + eps')
    RMSNorm:    ms   = (SUMSQ * INVB[B]) >> 35
                mean = 0
                factor = rsqrt(ms' + eps')

Here ``var'`` is ``renorm(var, 5)`` (18 fraction bits, ``ms'`` likewise), zero when ``var`` is 0,
and ``eps' = ((1 << 23) | fraction, exponent - 127 - 2*Q)``. A row with its NaN
flag set, and an empty slot, get a mean and a factor of zero.

Pass 2
------

Pass 2 recomputes each element's ``U``, ``t`` or ``xa`` exactly as pass 1 did,
with the row's final ``R`` or ``Q``. It forms a value ``y`` with a sign, a
16-bit significand ``m`` in [2^15, 2^16) and a signed exponent ``e`` (value
``m * 2^(e - 15)``), or zero, and a NaN flag. The exponent stays within
[-600, 400] (an RMSNorm element 2^-271 below the row maximum with the smallest
factor and gamma, or a factor of 2^255 from a zero variance with a zero
epsilon), so 12 bits signed hold it.

A product of ``(m1, e1)`` with a significand of ``w`` bits whose leading one is
at bit ``w - 1``, ``(mant, exp)`` from the shared unit or a gamma value, keeps
the top 16 bits::

    def mul(m1, e1, m2, e2, w2):      # m2 has w2 bits, leading one at w2 - 1
        q = m1 * m2
        top = 15 + w2
        if q >> top:  return q >> (top - 15), e1 + e2 + 1
        else:         return q >> (top - 16), e1 + e2

Per kind:

* softmax: with ``E12`` and ``i`` from the element's ``t``, an element with
  ``i < -64`` gives zero. Otherwise ``y = (E12 << 3, i) * factor``, that is
  ``mul(E12 << 3, i, mant, exp, 24)``.
* RMSNorm: ``y = x' * factor * gamma``. A zero element gives zero. ``x'`` is
  ``(M << (15 - msb(M)), j + msb(M))`` with the element's sign.
* LayerNorm: ``c = xa - mean`` (21 bits, signed). ``c = 0`` gives zero before
  beta is added. Otherwise ``|c|`` is normalized to 16 bits (``<< (15 - p)`` or
  ``>> (p - 15)`` with ``p = msb(|c|)``, truncating) with exponent ``p - 18``.
  Then ``y = c' * factor * gamma + beta``.

Gamma is ``mul(y, (128 + fraction), exponent - 127, 8)`` with the signs
multiplied. A gamma of zero gives zero. A zero factor gives zero.

Beta ``(128 + fraction) << 8`` with exponent ``exponent - 127`` is added to
``y`` as follows. When either operand is zero the result is the other. The
operand with the larger ``(e, m)`` is ``big`` (``y`` on a tie), and
``d = e_big - e_small``::

    A = m_big << 3
    b = (m_small << 3) >> d   if d < 19 else 0
    s = A + b   if the signs agree else A - b
    s == 0:  zero
    p = msb(s);  m = s >> (p - 15) if p >= 15 else s << (15 - p);  e = e_big + p - 18
    sign = sign of big

Requantizer
-----------

Output values are collected a block (32 elements, 16 engine beats) at a time in
a block buffer, while the block before is rounded and emitted. The block's largest
non-zero ``|y|`` by ``(e, m)`` sets its E8M0 scale by the OCP MX rule, and each
element is rounded to E4M3 under it::

    X_out = clamp(e_max - 8 + 127, 0, 254);  se = X_out - 127

    def e4m3(sign, e, m):
        r = e - se
        if r >= -6:                               # normal
            q, g, st = m >> 12, (m >> 11) & 1, (m & 0x7FF) != 0
            q += g & (st | (q & 1))
            f = r + 7
            if q == 16: q, f = 8, f + 1
            if f > 15 or (f == 15 and q == 15): return sign << 7 | 0x7E   # saturate to 448
            return sign << 7 | f << 3 | (q & 7)
        sh = 6 - r                                # subnormal, unit 2^-9 of the scale
        q  = m >> sh
        g  = (m >> (sh - 1)) & 1
        st = (m & ((1 << (sh - 1)) - 1)) != 0
        q += g & (st | (q & 1))
        return (sign << 7 | q) if q else 0

A zero value gives 0x00, and a value that rounds to zero gives +0. A block with
no non-zero value has scale 0 and zero elements. A NaN row, or such a block,
gives scale 0xFF and elements 0x7F.

The block maximum carries an overflow bit, set when the maximum would round above
448 under the scale just chosen::

    r_max = e_max - se
    ovf   = (m_max >> 12 == 15) or (m_max >> 12 == 14 and (m_max >> 11) & 1 and (m_max & 0x7FF) != 0)
    saturated = r_max > 8 or (r_max == 8 and ovf)

In this revision a saturated block keeps its scale and its maximum rounds to
±448. This is common: any block whose largest value lies above 1.8125 and
below 2 times a power of two saturates. For example an RMSNorm row of equal elements
gives values of 0.9997 before rounding, the scale is 2^-9, and every element
reads 448 * 2^-9 = 0.875. A softmax row of 448 followed by 31 ones does the
same in column 0, which reads 0.875 and not 1.0. The engine pulses ``out_sat``
with the first output beat of every saturated block (not of NaN or zero blocks), which the top counts in
``SAT_BLOCKS``. The scale is computed in a pipeline stage of its own, from the
registered block maximum and overflow bit to the scale register, which the
element rounding then reads. The B stepping will raise the scale by one instead
of saturating (``X_out + ovf`` where ``r_max == 8`` and ``X_out < 254``), and
needs no other change to the element rounding. A block raised this way no
longer saturates, so the B stepping also narrows ``saturated`` to
``r_max > 8 or (r_max == 8 and ovf and X_out == 254)``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - level
     - macro
     - wrapper
     - count
     - use
   * - engine
     - ``fakeram_256x64``
     - ``smu_sram_256x64``
     - 4
     - two row buffers of two banks, 4,096 E4M3 elements each
   * - engine
     - ``fakeregfile_64x64``
     - ``smu_rf_64x64``
     - 1
     - block scales, eight to a word, 16 words a buffer
   * - top
     - ``fakeram_256x128``
     - ``smu_sram_256x128``
     - 4
     - gamma and beta of 4,096 columns, four columns a word

Pass 1 packs ``8 / LANES`` engine beats (four) into one 64-bit word of eight
elements and writes it when the word is full, so each bank port sees a pass-1
write at most every fourth cycle. Word ``w`` of buffer ``b`` lies in bank
``2*b + w[8]`` at address ``w[7:0]``, and engine beat ``i`` of a row falls in
word ``i / 4``. Pass 2 reads one word every four beats. Because pass 1 of a
later group trails pass 2 in the same buffer (see "Timing of a row"), a bank can
be asked for a pass-1 write and a pass-2 read in the same cycle. The write then
waits one cycle in a one-word write buffer. Reads and writes each come at most
every fourth cycle, so the cycle after is always free. Scale writes to the
register file wait the same way when they meet a read of the same word. The scale of block ``k`` of buffer ``b``
is byte ``k % 8`` of register-file word ``16*b + k / 8``, written under its byte
mask at the block's first engine beat (beat ``16*k`` of the row). The plan also
kept each block's maximum in the register file. Pass 2 has no use for it, so it is not stored.

Read data of these macros is valid for one cycle after the read. The register
after each macro loads in the cycle after every read and is never stalled, and a
one-word hold register behind it keeps a word whose consumer is stalled.

Timing of a row
---------------

Two groups share each row buffer, so pass 1 of a group writes the buffer that
pass 2 of the group two before it is still reading. The top lets pass 1 trail
pass 2 in that buffer: it sends beat ``n`` of the new group to the engines only
when the engines have taken issue ``n + READ_LAG + 1`` of the old group, or all
of the old group's issues and ``READ_LAG + 1`` unfrozen edges since. Every word
and scale is then read before it is written again, whatever the stall does,
because issues come at most one per unfrozen edge and each read follows its
issue within ``READ_LAG`` unfrozen edges.

Let ``T = n / LANES`` be the engine beats of an ``n``-element row (``n / 2``),
``Rt`` the turnaround from the last input beat of a group at the engines to its
first pass-2 issue, ``m`` the few cycles from an issue to the first pass-1
beat that it releases (about six), and ``Rs`` the cycles from one group's
statistics to the next at the shared unit. The top holds one set of
shared-unit results, so a group cannot finish its turnaround before the group
ahead of it has started pass 2, and the shared unit takes a group's statistics
only once the results of the group before have been handed over. Each group
boundary costs the engines one cycle. In steady state a group then takes

::

    period = max(T + 1, (T + Rt + m) / 2, Rs)   cycles

The turnaround ``Rt`` is about 9 cycles for the pass-1 pipeline to drain, 2 for
the statistics to reach the top, the shared unit's latency for four engines
(53 cycles, one multiplier serving the engines in turn) and 4 to return the
results and start pass 2, about 68 cycles in all. ``Rs`` is the shared unit's
53 cycles and the hand-over of results and statistics, 59 cycles. With ``m``
about 6 this gives the following periods, which are bounds of the design.

.. list-table::
   :header-rows: 1

   * - row
     - ``T``
     - period (cycles)
     - set by
   * - 32 elements
     - 16
     - 59
     - ``Rs``
   * - 64 elements
     - 32
     - 59
     - ``Rs``
   * - 128 elements
     - 64
     - at most 70 on average, single periods up to 74
     - ``(T + Rt + m) / 2``
   * - 256 elements
     - 128
     - 129
     - ``T + 1``
   * - 4,096 elements
     - 2,048
     - 2,049
     - ``T + 1``

Rows of 256 elements and more therefore run one cycle a group short of eight
elements a cycle, and shorter rows run below it. The unit must sustain
4,096-element rows in 2,080 cycles or less, and it takes 2,049. The
testbench's workload run measures the period of 4,096-element rows and prints
it as ``FIGURE row_cycles``, which must be at most 2,080. The short run prints
the periods of 32- and 256-element rows as ``FIGURE row_cycles_32`` and
``FIGURE row_cycles_256``.

Gamma and beta
--------------

The store holds 1,024 words of four columns. Word ``w`` lies in macro ``w[9:8]``
at address ``w[7:0]``. One word serves two engine beats, and it is read again
for each of them: engine beat ``i`` of a row reads word ``i / 2`` and takes
columns ``4*(i/2) + 2*(i%2)`` and the one after. In pass 2 the controller issues
the gamma/beta address of each beat a fixed number of cycles after the beat's
element read (the element path's depth to the gamma stage less the gamma/beta
path's depth), so gamma and beta reach the lanes in the same cycle as their
elements without extra storage. The store has no other traffic in pass 2, so
the second read of a word costs nothing.

Every beat takes the same path, four cycles from the gamma/beta address
register to the engine's ``gb_data`` port register (``GB_PATH`` in
``smu_pkg``), within the limit of five from address to lane. The top selects
the beat's column pair from the 128-bit word on that path and broadcasts the
pair to all four engines. A word must not be read once and held for both
beats, because one beat of each pair would then be six cycles from its
address.

Stall
-----

``wb_ready`` low fills the writeback skid FIFO. When the FIFO is near full the
top raises a registered stall, which freezes the pass-2 controller, the
gamma/beta pipeline and the pass-2 pipeline of every engine in the same cycle.
Pass 1 never stalls. The drain port stops accepting group beats only when no
buffer is free. No beat is lost or repeated, and with ``wb_ready`` high the unit
never stalls itself.

Engine ports
------------

Every engine port is registered inside the engine next to its pin, so the top
sees only register-to-pin and pin-to-register paths. The port budgets are half a
period on each side of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and a registered copy of the top's synchronized core reset
       (synchronous, active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains, stitched by the flow
   * - ``in_valid``, ``in_tag``, ``in_scale``, ``in_data``
     - in
     - 1, 4, 8, ``8*LANES``
     - half a row slot from the distributor (``in_data[15:0]``, scale and
       tag), one engine beat a cycle at most
   * - ``gb_data``
     - in
     - ``32*LANES``
     - gamma (bits ``[32*j+31:32*j+16]``) and beta (``[32*j+15:32*j]``) of
       lane ``j``, the beat's column pair
   * - ``st_valid``
     - out
     - 1
     - one-cycle pulse: the statistics of the row just finished in pass 1
   * - ``st_kind``, ``st_nan``, ``st_sum``, ``st_sumsq``, ``st_ref``, ``st_blocks``
     - out
     - 2, 1, 32, 32, 10, 8
     - kind, NaN flag, ``S`` or ``SUM``, ``SUMSQ``, ``Q`` (two's complement)
       and ``B``, valid with ``st_valid``
   * - ``st_factor``, ``st_mean``
     - in
     - 34, 32
     - factor ``{exp, mant}`` and mean from the shared unit
   * - ``ctl_start``
     - in
     - 1
     - pulse: take ``st_factor`` and ``st_mean`` and start pass 2 of the next
       row in order
   * - ``ctl_issue``
     - in
     - 1
     - pulse: issue the next pass-2 beat
   * - ``ctl_stall``
     - in
     - 1
     - registered stall, freezes pass 2
   * - ``out_valid``, ``out_tag``, ``out_scale``, ``out_data``
     - out
     - 1, 4, 8, ``8*LANES``
     - half an output slot (``out_data[15:0]``), with the row marks of
       ``in_tag``
   * - ``out_sat``
     - out
     - 1
     - with the first beat of a saturated output block
   * - ``spare_out``
     - out
     - 1
     - reserved for the B stepping, low in this revision

Pass 1 follows ``in_valid``. The engine counts the engine beats of the row in
12 bits, takes the block scale at each block's first beat (every 16th), writes
the row buffer and register file of its current pass-1 buffer and swaps buffers
after the last beat. ``st_valid`` follows the last beat after the pass-1
pipeline has drained.

Pass 2 is driven by the top, and every pass-2 register in both levels is frozen
in the cycles in which the registered stall (``ctl_stall`` after the engine's
port register, and the top's equal copy) is high. Below, "edges" count only the
unfrozen ones. The top holds ``st_factor`` and ``st_mean`` stable from two cycles
before it raises ``ctl_start`` until two cycles after. ``ctl_start`` comes at
least one cycle before the row's first ``ctl_issue``. It may come while the
previous row's beats are still in the engine, so the engine keeps the
constants of two rows (factor, mean, ``R``, ``Q``, kind, NaN flag) and sends
each beat into the pass-2 datapath with its own row's. The top sends exactly
as many ``ctl_issue`` pulses as the row had engine beats. The engine reads its
row buffer and register file for a beat at most ``READ_LAG`` (3) edges after its
``ctl_issue`` port register takes the beat, and its ``gb_data`` port register
takes that beat's gamma and beta exactly ``GB_LAG`` edges after. The top uses
``READ_LAG`` to let pass 1 of a later group trail pass 2 in the same buffer
(see "Timing of a row"). Both figures live in ``smu_pkg``. The engines emit the
row's output half slots in order, each beat with its row's kind and the
``first`` and ``last`` marks of its half.

In the B stepping ``spare_out`` carries the engine's NaN-scale flag, one flop
on the ungated clock that holds a sticky flag for the row in pass 1. It is set
by any beat of a non-empty slot whose scale is 0xFF, stays set to the end of the
row, and is cleared by the first beat of the next row (set again if that beat
has a NaN scale) and by reset. The flop is loaded from the port register, so
in the cycle in which the port register holds a row's first beat
``spare_out`` still shows the previous row's flag. The top's ``STATUS``
bit 1 (``NAN_SCALE``) reads the OR of the four engines' flags, and the B
stepping's ``ID`` register reads revision 0x02.

Floorplan and clocking
----------------------

The engine is a rectangle of 140.4 by 93.15 um with its pins on
the west (``in_``, ``gb_``, ``st_``, ``ctl_``) and east (``out_``) edges. The
four row banks stand along the north edge in two mirrored pairs, pin edges
facing a shared channel. The register file stands next to the pass-1 logic and
the requantizer. Signals and supplies stay on M1 to M6. The plan's 135 by 82 um
assumed 24,000 cells. The four-lane RTL synthesized to 59,586 cells, which is
why ``LANES`` is 2, and the outline is sized for the 56% standard-cell density
from the two-lane netlist's area. At RTL freeze the routed engine filled 55.8%.

The top stacks the four engines in one column, all in the same orientation, with
channels of at most 10 um. A west strip holds the drain port, the distributor,
the gamma/beta store and the shared unit, an east strip the writeback merge and
FIFO, and a south strip the register block and the reset synchronizers. The top
routes on M1 to M7 and crosses the engines on M7 only.

``clk`` and ``reg_clk`` are asynchronous. In the ``shift`` mode ``scan_en`` is 1
and both clocks run at 100 MHz. The floorplan's sizes are derived in the floorplan document.

Each engine has its own ``clk`` tree, about 390 ps deep at SS, and its SRAM
clock pins hang on leaf buffers of their own beside that tree's leaves. At the
top each engine's ``clk`` pin has a branch of its own from the port, and the
top's tree and the branches are padded so that the registers of both levels
are clocked together, at about 0.63 ns at SS. The gamma/beta store's clock
pins are treated as the engine's SRAMs. The floorplan document gives the
figures.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - exponential sum
     - 32 bits, 19 fraction bits
     - 4,096 terms of at most 1.0
   * - LayerNorm sum
     - 32 bits signed, 18 fraction bits of ``x'``
     - 4,096 values below 2
   * - sum of squares
     - 32 bits, 18 fraction bits of ``x'^2``
     - 4,096 squares below 4
   * - softmax reference
     - ``R`` of 19 bits signed
     - ``|U| < 2^32 + 2^34``, from keys of 1,220 to 2,182
   * - factor
     - 24-bit significand, 10-bit exponent
     - ``eps'`` spans 2^-396 to 2^401
   * - engine beat
     - ``LANES`` = 2 elements
     - 2,080 cycles for 4,096 elements
   * - beat counts
     - 12 bits
     - 2,048 engine beats in a 4,096-element row
   * - boundary bubbles
     - at most 32 cycles a group
     - 2,080 less 2,048 cycles

1.2 GHz speed grade
-------------------

The accelerator's faster part runs its HBM3E pins at 9.6 Gb/s, so the unit
in that part runs ``clk`` at 1.2 GHz. The period of 833.3 ps is held to
833 ps. The speed grade is this design closed at the shorter period, as the
levels ``smu_engine_1200`` and ``smu_top_1200``. The RTL at ``LANES = 2``,
the engine outline of 140.4 by 93.15 um, the top floorplan, the macros, the
pin places and the scan chains are those of the 1.1 GHz grade, and so is
every algorithm and port in this document. A 4,096-element row still takes
at most 2,080 cycles, so the grade moves about 9% more rows a second
(1,200 / 1,100 = 1.09).

The grade is closed in the layout, not in the RTL. The floorplan document
gives the order of the measures and the physical limits. An RTL change for
the grade is a last resort. It would be a patch applied to a copy of the
sources, as the B stepping is, so the released RTL stays the same for both
grades.

Timing budgets
~~~~~~~~~~~~~~

Setup is timed at SS (0.63 V, 100 C) with 27 ps of uncertainty, 5% OCV and a
10% derate on the SRAM views, which exist at the typical corner only. A path
between registers therefore has 833 - 27 = 806 ps. The stream ports keep the
delays outside the block that the integration notes give for 1.1 GHz, so the
part inside shrinks by the whole 76 ps.

.. list-table:: Budgets at 833 ps
   :header-rows: 1

   * - item
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
     - derivation at 833 ps
   * - register to register, SS
     - 882 ps
     - 806 ps
     - 833 - 27
   * - ``drn_valid``, ``drn_data``, ``wb_ready``: pin to first register,
       less its setup
     - 472 ps
     - 396 ps
     - 833 - 410 outside - 27
   * - ``drn_ready``, ``wb_valid``, ``wb_data``: last register's clock to
       pin
     - 522 ps
     - 446 ps
     - 833 - 360 outside - 27
   * - engine ports, each side of the boundary
     - 454.5 ps
     - 416.5 ps
     - 833 / 2, from the mean clock arrival of the engine's registers
   * - crossings between ``reg_clk`` and ``clk``, asynchronous resets
     - 909 ps
     - 833 ps
     - one core period, no hold check
   * - realigning accumulate
     - one cycle
     - one cycle
     - the shift and add of each beat feeds the next beat
   * - gamma/beta, SRAM address to lane
     - at most five cycles
     - at most five cycles
     - ``GB_PATH`` unchanged
   * - requantizer scale stage in the base, SS
     - at least 500 ps of slack
     - at least 500 ps of slack
     - room for the B rule's increment
   * - 4,096-element row
     - at most 2,080 cycles
     - at most 2,080 cycles
     - unchanged
   * - NaN flag in the B stepping, each of its two parts (see below)
     -
     - at least 50 ps of slack
     - margin for a metal-only route

Where the released grade stands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released runs were signed off at 909 ps. Read at 833 ps, every setup
slack falls by 76 ps, if the paths stay as they are.

.. list-table:: Release 1.1 at 833 ps
   :header-rows: 1

   * - path
     - at 909 ps
     - at 833 ps
     - run
   * - engine, worst path (``u_requant``'s emit select)
     - +27.0 ps
     - about -49 ps, some 6% of its delay
     - E18
   * - top, worst path (``u_drain/count[1]`` to ``u_drain/entry[1][172]``)
     - +2.5 ps
     - about -73.5 ps
     - T17
   * - scale stage after the B rule's change
     - +78.9 ps
     - about +3 ps
     - B-E18 (the ECO's notes)
   * - NaN flag read path, ``u_engine3/spare_out`` to ``u_regs/read_data[1]``
     - +15.7 ps
     - about -60.3 ps
     - B-T17 (the ECO's notes)

The engine has to gain about 49 ps on its worst cone. On the top's worst path
54.4 ps of the launch clock is the leaf pad ``clk_leaf_pad_142``, which the
top's leaf balance put in without looking at setup. The base's scale stage,
which had +543.3 ps at 909 ps in E18 (a probe on its sign-off SPEF), must
keep at least 500 ps at 833 ps as well. The floorplan document (section
"Closing the grade") gives the measures.

B stepping of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade's first release signs off the base revision only. Its base must
still be able to take the B stepping, so the spares, the landings and the
scale stage's 500 ps stay as in the 1.1 GHz grade.

The NaN flag does not fit as released. It runs some 530 um of the top
through eight spare cells in one cycle, and a metal-only change cannot add a
flop to break the run. The grade's base therefore keeps a flag hook: a top
spare group whose scan flop is on a ``clk`` leaf and in a chain stands within
25 um of each engine's ``spare_out`` pin. The grade's B stepping would
register each engine's flag in the spare flop next to its pin and run from
there to the status register, so the register block would see each flag one
cycle later. The flag is sticky for the whole row, so a read of ``STATUS``
between groups, as the interface asks software to make it, returns the same
value. Each of the two parts, from the engine's clock pin to the spare flop
and from the spare flop to ``u_regs/read_data[1]``, must keep at least 50 ps
of setup slack at 833 ps.
