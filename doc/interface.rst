Quelea-SMU interface
====================

This is what is seen at the ports and registers of ``smu_top``. The stream
layout, the arithmetic and the row timing are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``drn_valid``
     - in
     - 1
     - ``clk``
     - west
     - drain beat valid
   * - ``drn_ready``
     - out
     - 1
     - ``clk``
     - west
     - drain beat accepted when high with ``drn_valid``
   * - ``drn_data``
     - in
     - 176
     - ``clk``
     - west
     - drain beat
   * - ``wb_valid``
     - out
     - 1
     - ``clk``
     - east
     - writeback beat valid
   * - ``wb_ready``
     - in
     - 1
     - ``clk``
     - east
     - writeback beat taken when high with ``wb_valid``
   * - ``wb_data``
     - out
     - 176
     - ``clk``
     - east
     - writeback beat
   * - ``reg_clk``
     - in
     - 1
     - 
     - south
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - west, beside ``clk``
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``reg_clk``
     - west; bit 19 south
     - chain inputs, 16 through the engines (each level with its engine) and 4
       of the top
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``reg_clk``
     - east; bits 18:16 west, bit 19 south
     - chain outputs, bits 15:0 each level with its engine

Every input except the clocks, the resets and ``wb_ready`` is registered next to
its pin, and every output comes straight from a register. ``wb_ready`` drives
the enables of the writeback output registers and FIFO directly, because a
registered ready cannot sustain one transfer a cycle on a registered output.

Streams
-------

Both streams transfer a beat on a rising ``clk`` edge at which valid and ready
are both high. The drain keeps ``drn_valid`` and ``drn_data`` stable until the
transfer, and the unit does the same with ``wb_valid`` and ``wb_data``.

Each engine takes two elements a cycle, so a drain beat of four elements a slot
occupies the engines for two cycles. In steady state the unit therefore takes
at most one group beat every two cycles. A load beat is taken in one cycle.
``drn_ready`` is also low while pass 1 of a group would overtake pass 2 of the
group two before it in the same row buffer (at the start of a group, and in the
middle of one while the writeback port stalls), while a load beat waits for
earlier groups to finish, and in reset.

The unit gathers two cycles of engine output into each writeback beat, so
``wb_valid`` is high at most every other cycle in steady state. A beat is
offered only when both of its halves are complete, and it is always
transferred whole. If ``wb_ready`` falls after the first half of a beat has
been produced, nothing is sent until the second half is present as well and
``wb_ready`` is high. The gaps are not guaranteed, because complete beats held
during a stall may leave in consecutive cycles.

``wb_ready`` may be low for any number of cycles. The unit then holds its
output, stalls pass 2 and, once both row buffers are full, stops taking beats.
With ``wb_ready`` high and beats offered back to back, the unit sustains one
4,096-element group every 2,080 cycles or less, which is eight elements a
cycle. Shorter groups take the periods given in the specification.

Output beats leave in the order of the input groups, and within a group in
column order. A group's first output beat leaves after its last input beat.

Register port
-------------

Accesses use a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them until it sees ``reg_ack``.
2. The unit carries the access out in the ``clk`` domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid from the cycle ``reg_ack``
   rises until it falls.
3. The requester lowers ``reg_req``.
4. The unit lowers ``reg_ack`` within four ``reg_clk`` cycles. The next access
   may start in the following cycle.

The request and the acknowledge each pass a two-stage synchronizer. While
both clocks run, ``reg_ack`` rises at most ten ``reg_clk`` cycles after
``reg_req``, or after the release of either reset if that comes later. Either
clock may stop, and an access then completes once both run again, but ``clk``
must run while ``reg_rst_n`` is asserted.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x534D0102
     - unit code 0x534D in bits 31:16, revision in bits 15:8 (0x01), ``LANES``
       (2) in bits 7:0
   * - 0x0004
     - ``EPSILON``
     - RW
     - 0x3727C5AC
     - FP32 epsilon of LayerNorm and RMSNorm (1e-5). The sign is ignored, and an
       exponent field of 0 or 255 reads as zero in the arithmetic.
   * - 0x0008
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``LOAD_IN_GROUP``: a load beat arrived inside a group and was
       dropped. The bit is set once the beats ahead of the dropped beat have
       gone to the engines, at the latest when the group's first writeback
       beat is offered, so it can be set after a write of 1 that followed the
       load beat's transfer. Bit 1 is reserved and reads as zero. Other bits
       read as zero.
   * - 0x000C
     - ``SAT_BLOCKS``
     - RO, write clears
     - 0
     - output blocks whose maximum saturated to 448, saturating at 2^32 - 1
   * - 0x0010
     - ``GROUPS_DONE``
     - RO, write clears
     - 0
     - groups whose last beat has been transferred on the writeback port,
       wrapping at 2^32

Other addresses read as zero and ignore writes. Writes to read-only registers
are ignored, except as stated.

The revision field of ``ID`` is driven from tie cells that a metal-only change
on V1 and M2 can swap, so that a stepping made that way reads its own revision.
The base reads 0x01 and the B stepping reads 0x02 (``ID`` = 0x534D0202).

In the B stepping, bit 1 of ``STATUS`` is ``NAN_SCALE``, which is read-only.
Each engine keeps one flop with a sticky flag for its current row. The flag is
set when a beat of a non-empty slot arrives with block scale 0xFF, and it stays
set until the engine takes the first beat of its next row, which clears it
unless that beat has a NaN scale too. ``rst_n`` clears it as well. The bit
reads the OR of the four engines' flags, so after a group it tells whether any
row of that group had a NaN scale, until the next group starts. Writes leave it
unchanged. A read returns the flags as they stand in the ``clk`` cycle in which
the register block carries out the access. If an engine's port register holds
the first beat of a row in that cycle, the read still sees that engine's flag
for the previous row. Software that needs the flag of every group reads
``STATUS`` between groups, because a later row overwrites it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to ``EPSILON`` while a LayerNorm or RMSNorm row is in the unit
     - the shared unit reads ``EPSILON`` when it takes the row's statistics.
       A row whose statistics are taken after the write's ``clk``-domain update
       uses the new value, and one before uses the old. Which one a row in
       flight gets is not defined, so software writes ``EPSILON`` while no such
       row is in the unit.
   * - ``STATUS.LOAD_IN_GROUP`` set and a write of 1 to it in the same cycle
     - the bit stays set
   * - a block saturates in the cycle of a write to ``SAT_BLOCKS``
     - the write wins and that block is not counted
   * - a group completes in the cycle of a write to ``GROUPS_DONE``
     - the write wins and that group is not counted
   * - a load beat after a group whose pass 2 has not finished
     - the load is taken into the drain port's two-entry buffer and waits
       there, with ``drn_ready`` low once the buffer is full, until every
       earlier group has finished pass 2. It then writes the store, and rows
       after it use the new gamma and beta.
   * - a load beat inside a group
     - dropped, ``STATUS.LOAD_IN_GROUP`` set, and the group completes with the
       gamma and beta it started with
   * - ``wb_ready`` low in any cycle relative to the row-buffer, register-file
       or gamma/beta reads
     - no element, scale or gamma/beta word is lost or repeated

Resets
------

Each clock domain has its own reset. ``rst_n`` resets the ``clk`` domain: the
drain and writeback ports, the engines, the gamma/beta pipeline and all
registers of the register map. ``reg_rst_n`` resets only the ``reg_clk`` side of
the register port. The gamma and beta store is a memory and keeps its contents
through both resets. Both resets pass two-stage synchronizers, so a reset must be held for at least
three cycles of its clock with the clock running. A shorter ``rst_n`` pulse is
stretched inside, so that the register map is reset on every assertion. At
power-up ``rst_n`` must be held for at least 20 ``clk`` cycles, because the
stretching counter itself starts from an unknown state and settles in 17. ``rst_n`` must be held for
at least three ``reg_clk`` cycles as well, because the register port sees it
through a synchronizer of its own.

When ``rst_n`` is asserted, the unit first closes its ports and then resets the
logic behind them. ``drn_ready`` and ``wb_valid`` are driven from registers and
fall at the second ``clk`` edge after the assertion. The logic behind the ports
is reset from the third edge on. A drain beat that was transferred before
``drn_ready`` fell, and a writeback beat transferred before ``wb_valid`` fell,
count as transferred and are then lost with the rest of the unit's contents.
A load beat transferred before ``drn_ready`` fell is either written to the
store or lost. A transfer can still complete at the second edge, because both sides sample the
registers' old value there, and none completes from the third edge after the
assertion until the reset has been released. After ``rst_n`` is released, the logic leaves reset first and
the ports open two cycles later. ``drn_ready`` is then high as soon as a buffer
is free, so a drain beat offered in the first cycle after the release is taken
at the latest at the eighth ``clk`` edge after the release.

On the register port, ``reg_ack`` is driven from a ``reg_clk`` register.
``rst_n`` is also passed into the ``reg_clk`` domain through a two-stage
synchronizer, whose output holds ``reg_ack`` low and clears the acknowledge
synchronizer. That takes up to three ``reg_clk`` cycles, so the ``clk`` side of
the register block (the handshake and the register map) is reset 20 ``clk``
edges after ``rst_n`` is asserted, later than the rest of the core. Every
acknowledge that reaches ``reg_ack`` therefore belongs to an access that was
carried out before the register map was reset. An access whose acknowledge has
not reached ``reg_ack`` by then is not acknowledged, and if its requester keeps
``reg_req`` high it is carried out again once the core has left reset, on the
reset registers, and then acknowledged. An access acknowledged in the window
between the assertion and the register reset takes effect and is then reset
with the other registers.

When ``reg_rst_n`` alone is asserted, ``reg_ack`` falls at the next ``reg_clk``
edge and the request is withdrawn from the core. An access in progress is either
carried out or not, and in either case leaves the addressed register whole,
because the address and data registers of the port are not reset. The core,
its streams and its registers continue unchanged. After ``reg_rst_n`` is
released, the port accepts a request in the first cycle. Note that a requester
that is not itself reset and keeps ``reg_req`` high through ``reg_rst_n`` has
its access carried out twice. For the registers cleared by a write, counts made
between the two are lost.

An access made in the first ``reg_clk`` cycle after either reset is released
completes normally once the core is out of reset.
