Hondo-PD interface
==================

Hondo-PD takes pairs of screen-space primitives from the geometry front end,
bins each one into 32x32-pixel tiles, and sends one 128-bit record to every
shader engine whose tiles it touches. A 512-bit L2 return bus passes through
the block with a fixed latency of two cycles. This document gives what is
seen at the ports and registers, which is what the testbench and the
reference model check.

All ports are synchronous to ``clk_core`` except the register port and
``rst_reg_n``, which belong to ``clk_reg``, and the two resets, which are
asynchronous at the pins. A cycle is a ``clk_core`` cycle unless stated.
Either clock may run at any frequency up to its rated one, in any relation
to the other. The acknowledge bound of 10 ``clk_reg`` cycles holds at the
rated clocks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 870 MHz (900 MHz part)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``prim_in_valid``
     - in
     - 1
     - ``clk_core``
     - a pair is offered
   * - ``prim_in_ready``
     - out
     - 1
     - ``clk_core``
     - the pair is taken in this cycle if valid
   * - ``prim_in_data``
     - in
     - 512
     - ``clk_core``
     - slot 0 in bits 255:0, slot 1 in bits 511:256
   * - ``eng0_valid`` .. ``eng5_valid``
     - out
     - 1
     - ``clk_core``
     - a record is offered to the engine
   * - ``eng0_ready`` .. ``eng5_ready``
     - in
     - 1
     - ``clk_core``
     - the engine takes the record in this cycle if valid
   * - ``eng0_data`` .. ``eng5_data``
     - out
     - 128
     - ``clk_core``
     - record
   * - ``l2_in_valid``
     - in
     - 1
     - ``clk_core``
     - L2 return beat, west edge
   * - ``l2_in_data``
     - in
     - 512
     - ``clk_core``
     - L2 return data
   * - ``l2_out_valid``
     - out
     - 1
     - ``clk_core``
     - the beat two cycles later, east edge
   * - ``l2_out_data``
     - out
     - 512
     - ``clk_core``
     - L2 return data
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

Primitive input
---------------

A pair is transferred in a cycle where ``prim_in_valid`` and
``prim_in_ready`` are both high. Slot 0 is older than slot 1. Each slot
carries its own valid bit, so a pair may hold zero, one or two primitives,
and a slot whose valid bit is 0 is ignored entirely. A pair that has not
been taken may be changed or withdrawn.

The fields of a slot, with bit 0 the lowest bit of the slot:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 15:1
     - reserved, ignored
   * - 31:16
     - state word
   * - 63:32
     - primitive id
   * - 95:64
     - attribute pointer
   * - 119:96
     - vertex 0 x
   * - 143:120
     - vertex 0 y
   * - 167:144
     - vertex 1 x
   * - 191:168
     - vertex 1 y
   * - 215:192
     - vertex 2 x
   * - 239:216
     - vertex 2 y
   * - 255:240
     - reserved, ignored

Vertex coordinates are 24-bit two's complement numbers in 1/256 pixel. A
tile is 32 by 32 pixels, so the tile of a coordinate is the coordinate
shifted right arithmetically by 13 bits.

Binning
-------

Each valid primitive is binned with the setup registers in force when it is
binned (see register access below) as follows.

1. ``xmin``, ``xmax``, ``ymin`` and ``ymax`` are the signed minimum and
   maximum of the three vertices.
2. The primitive is culled if ``xmin`` equals ``xmax`` or ``ymin`` equals
   ``ymax``.
3. The tile box is ``tx0 = xmin >>> 13``, ``tx1 = xmax >>> 13``,
   ``ty0 = ymin >>> 13`` and ``ty1 = ymax >>> 13``, inclusive.
4. The primitive is culled if ``tx1 < 0``, ``ty1 < 0``, ``tx0 > LAST_COL``
   or ``ty0 > LAST_ROW``.
5. Otherwise the box is clipped to the screen: ``cx0 = max(tx0, 0)``,
   ``cx1 = min(tx1, LAST_COL)``, ``cy0 = max(ty0, 0)``,
   ``cy1 = min(ty1, LAST_ROW)``.
6. Tile class (c, r), with c in 0 to 2 and r in 0 or 1, is covered when some
   column in ``cx0..cx1`` equals c mod 3 and some row in ``cy0..cy1`` equals
   r mod 2.
7. Engine ``MAP[c + 3r]`` owns class (c, r). For every covered class, the
   owning engine receives one record whose range is the class's tiles in the
   engine's own lattice: ``lx0 = ceil((cx0 - c) / 3)``,
   ``lx1 = floor((cx1 - c) / 3)``, ``ly0 = ceil((cy0 - r) / 2)`` and
   ``ly1 = floor((cy1 - r) / 2)``.

Since ``MAP`` is always a permutation, an engine receives at most one record
for each primitive. A primitive that is not culled touches at least one
engine and is given the next 16-bit sequence number, slot 0 before slot 1.
A culled primitive gives no record, takes no sequence number and is counted
in ``CULL_COUNT``. The sequence number is 0 for the first primitive after a
core reset and wraps from 65,535 to 0.

Records
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - attribute pointer
   * - 63:32
     - primitive id
   * - 79:64
     - sequence number
   * - 95:80
     - state word
   * - 103:96
     - ``lx0``
   * - 111:104
     - ``lx1``
   * - 119:112
     - ``ly0``
   * - 127:120
     - ``ly1``

A record is transferred in a cycle where ``engN_valid`` and ``engN_ready``
are both high. Once ``engN_valid`` is high, it stays high and ``engN_data``
stays unchanged until the record is taken. Each engine receives its records
in sequence-number order. The order between engines is free.

Throughput and latency
----------------------

With every engine ready, the block takes one pair in every cycle for as long
as each primitive of the pair touches one engine and the two touch
different engines. This holds at every write-buffer depth and every skew
threshold of 64 or more.

A pair transferred at clock edge 0 into an empty block with every engine
ready gives its records with ``engN_valid`` high after edge 7.

Skew throttle
-------------

The position of an engine is the sequence number of its oldest record that
has not been taken at its output, or the next sequence number to be given
if it has none outstanding. The skew limit stops binning, not the input.
A primitive takes its number as it enters the last binning stage (B3 in
*Hondo-PD specification*). The limit holds primitives back from B3 once
the next number would be more than ``SKEW`` ahead of the slowest engine's
position, counting each primitive in the input register and the first two
binning stages (IN to B2) as if it took a number. The input goes on taking
pairs until IN to B2 are full. The limit acts with a delay (*Hondo-PD
specification*, Engine positions and skew), so, while the slowest engine
stays at position P:

- the block takes no primitive that would be numbered more than
  ``SKEW`` + 7 past P, or 15 past P where that is larger. After a write
  lowers ``SKEW`` below the lag, up to four more pairs that touch an
  engine are taken whatever their numbers, and they wait in IN to B3
  until the lag is within the new limit;
- no record is written for an engine whose sequence number is more than
  ``SKEW`` + 1 ahead of the position of the slowest engine at that time,
  or more than 7 ahead where that is larger;
- while no setup write waits and no engine holds 128 + ``WB_DEPTH``
  records or more, the block goes on taking the pairs offered until every
  number up to P + ``SKEW`` - 8 has been given and its records written.

Nor does the block stop early. While one engine holds a record that it does
not take, every other engine is ready, no setup write waits, every
primitive taken touches exactly one engine and at most 128 + ``WB_DEPTH``
primitives are taken for the held engine, the block keeps taking pairs
until it has taken a primitive ``SKEW`` sequence numbers ahead of that
engine's position. A primitive for an engine that holds 128 + ``WB_DEPTH``
records or more, three short of its storage, can wait in B3 and stop every
pair behind it until that engine takes records again.

The block also stops taking pairs before any engine's storage would
overflow. No sequence of inputs and ready patterns loses, duplicates or
reorders a record, and with every engine ready ``prim_in_ready`` rises
again.

Register port
-------------

The register port is a four-phase handshake in ``clk_reg``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay unchanged while ``reg_req`` is high.
2. The block does the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the value read while ``reg_ack`` is high. After a
   write, ``reg_rdata`` is 0.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the second rising ``clk_reg`` edge after
   ``reg_req`` falls. The host may raise ``reg_req`` again in the cycle
   after it sees ``reg_ack`` low.

Reads, and writes that are not setup writes, are acknowledged within 10
``clk_reg`` cycles of ``reg_req`` at the rated clocks, outside resets.

``reg_rdata`` changes only in the ``clk_reg`` cycle in which ``reg_ack``
rises or in which a register-port reset takes effect. It holds its value at
every other time, through a core reset as well.

Registers
---------

Addresses are word addresses. Bits that are not listed read as 0 and are
ignored on a write. Addresses that are not listed read as 0, and writes to
them are ignored and acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x48504401
     - block identifier
   * - 0x01
     - ``STATUS``
     - RW1C
     - 0x00000000
     - bit 0 ``MAP_ERROR``, set by a refused ``MAP`` write, cleared by
       writing 1
   * - 0x02
     - ``SCREEN``
     - RW
     - 0x01FF01FF
     - bits 8:0 ``LAST_COL``, bits 24:16 ``LAST_ROW``, the last tile column
       and row on the screen
   * - 0x03
     - ``MAP``
     - RW
     - 0x00543210
     - bits 4k+2:4k give ``MAP[k]``, the engine of class k, for k = 0 to 5
   * - 0x04
     - ``SKEW``
     - RW
     - 0x00000040
     - bits 13:0, the skew threshold in sequence numbers
   * - 0x08
     - ``PRIM_COUNT``
     - RO
     - 0
     - valid primitives taken at the input
   * - 0x09
     - ``CULL_COUNT``
     - RO
     - 0
     - culled primitives
   * - 0x0A
     - ``STALL_COUNT``
     - RO
     - 0
     - cycles with ``prim_in_valid`` high and ``prim_in_ready`` low,
       counted from the last cycle of a core reset on
   * - 0x10 to 0x15
     - ``RECORD_COUNT0`` to ``RECORD_COUNT5``
     - RO
     - 0
     - records taken at engine output 0 to 5

The counters are 32 bits wide and wrap. A counter read returns the count at
one cycle between the rise of ``reg_req`` and the rise of ``reg_ack``.

Setup writes
~~~~~~~~~~~~

Writes to ``SCREEN``, ``MAP`` and ``SKEW`` are setup writes. Once the
request reaches ``clk_core``, ``prim_in_ready`` is held low, the pairs already
taken are binned with the old setup, and the write is applied in the first
cycle in which the input register and the binning stages hold no valid
primitive. Only then is it acknowledged, and ``prim_in_ready`` is released.
So every primitive is binned under one setup: pairs taken before ``reg_req``
rose use the old setup, pairs taken after ``reg_ack`` rose use the new one,
and in between the change falls at one pair boundary. With every engine
ready, and no engine more than ``SKEW`` + 8 numbers behind the next number
when ``reg_req`` rises, ``reg_ack`` rises within 10 ``clk_reg`` cycles of
``reg_req``. If an engine is further behind, the write also waits while it
drains to the limit, one record per cycle. If the binning stages hold a
primitive for an engine that is stopped holding 128 + ``WB_DEPTH`` records
or more, the write waits until that engine takes records again. The write
also waits while the block is stopped on the skew limit, until the slowest
engine takes records again. A write that raises ``SKEW`` cannot release
that stop.

A ``MAP`` write whose six fields are not a permutation of 0 to 5 waits and
holds ``prim_in_ready`` like any setup write. It is then not applied: it
sets ``MAP_ERROR`` and is acknowledged. A change of ``SKEW`` acts on the
flags from the cycle after it is applied. Writes to ``STATUS``,
to read-only registers and to unlisted addresses, and reads of any register,
are applied without waiting for the binning stages and leave
``prim_in_ready`` alone.

L2 return bus
-------------

``l2_out_valid`` equals ``l2_in_valid`` two cycles earlier. When
``l2_out_valid`` is high, ``l2_out_data`` equals ``l2_in_data`` two cycles
earlier. When it is low, ``l2_out_data`` holds the last beat. Neither reset
acts on the L2 stages, so beats pass through a reset unchanged, and
``l2_out_valid`` is known two cycles after ``l2_in_valid`` is known.

Resets
------

Both resets are asynchronous at the pins and synchronized in their own
clock domains, assertion included, so a reset takes effect from the third
rising edge of its clock after the pin falls, and ends on the third rising
edge after the pin rises, the first at which the logic runs normally. Both
resets must be applied at power-up, each with its clock running. After
that, ``clk_reg`` may stop while ``reg_req`` and ``reg_ack`` are low.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - during reset
   * - ``rst_core_n``
     - input register, binning stages, write buffers, FIFO pointers, output
       stages, throttle, setup registers, ``STATUS``, counters, sequence
       number, core side of the register bridge
     - ``prim_in_ready`` and every ``engN_valid`` are low. Records in flight
       are lost.
   * - ``rst_reg_n``
     - ``clk_reg`` side of the register bridge
     - ``reg_ack`` is low. An access that ``clk_core`` has not applied is
       dropped.

A core reset alone leaves the ``clk_reg`` side as it is. An access that has
not been acknowledged and whose request is high when the core reset ends
is applied afresh. One that was acknowledged is not applied again, and one
whose request fell less than one ``clk_reg`` cycle plus three ``clk_core``
cycles before the end may be applied or not. An access that was completed
before the core reset may still be acknowledged,
with its data, in the first ``clk_reg`` cycles of that reset, because the
read value that is held for ``reg_rdata`` is not cleared by the core reset.

A register-port reset alone leaves the core as it is. A setup write that was
already applied stays applied, and one that was not is dropped. The first
access after the reset is answered with its own acknowledge and data.

Each reset must be held low for at least 5 ``clk_reg`` cycles plus 3
``clk_core`` cycles (54 ns at the nominal clocks). That covers the
synchronizer of its own domain and the crossing of the request and the
completion into the other domain.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to
14 are clocked by ``clk_core`` and chain 15 by ``clk_reg``. Every flop of the
block is on a chain. ``scan_en`` must be 0 in functional use.
