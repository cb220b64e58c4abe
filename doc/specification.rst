Hondo-PD specification
======================

Hondo-PD is the primitive distributor of a six-engine desktop GPU. It takes
a pair of screen-space primitives per cycle from the geometry front end,
bins each primitive into 32x32-pixel tiles and writes a 128-bit record into
the FIFO of each shader engine whose tiles it touches. An engine owns a
fixed class of a 3x2 checkerboard of tiles, so its records arrive in
primitive order and no reorder storage is needed. Six 128-bit valid/ready
outputs drain the FIFOs. A 512-bit L2 return bus of the command processor
passes through the block with a latency of two cycles.

The block is built in ASAP7 as one flat level of about 50,000 cells and
twelve ``fakeregfile_128x64`` macros. The base revision closes at 870 MHz
and a timing ECO on the routed database takes it to 900 MHz for the faster
part. A flat run keeps the stall loop, the clock tree and the port registers
in one timing view with no budgets between levels.

The ports, the record and slot formats, the register map and the behaviour
in reset are specified in *Hondo-PD interface*, which the testbench and the
reference model check. This document describes the structure behind them
and derives the main sizes and margins.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off configuration
     - ``hondo_pd``, ``signoff/hondo_pd.toml``
   * - 900 MHz ECO configuration
     - ``signoff/hondo_pd_900.toml``, on the same locked limits
   * - clocks
     - ``clk_core`` (1,149 ps, 1,111 ps after the ECO), ``clk_reg``
       (10 ns, asynchronous to ``clk_core``)
   * - resets
     - ``rst_core_n``, ``rst_reg_n``, active low, asynchronous at the pins
   * - modes
     - ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` high)
   * - sizing parameter
     - ``WB_DEPTH``, write-buffer entries per engine, 2 to 6

Units and pipeline
------------------

A pair moves through the stages below. The edge column counts rising edges
of ``clk_core`` from the edge that takes the pair at the input, with every
engine ready and no contention.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
     - work
   * - 0
     - IN
     - ``hondo_input``
     - input register for the pair, registered ``prim_in_ready``
   * - 1
     - B1
     - ``hondo_bin_lane`` (two)
     - bounding box of the three vertices, tile box, cull, clip to the
       screen
   * - 2
     - B2
     - ``hondo_bin_lane``
     - column classes (mod 3) and row classes (mod 2) covered, engine mask,
       each class's range in its own lattice
   * - 3
     - B3
     - ``hondo_engine_slice`` (six)
     - each engine's records from both lanes, sequence numbers
   * - 4
     - FW
     - ``hondo_write_buffer``, ``hondo_fifo``
     - ordered merge (lane 0 before lane 1), bypass when empty, SRAM write
   * - 5
     - FR
     - ``hondo_fifo``
     - registered read enable, one cycle after the write
   * - 6
     - FR
     - ``hondo_fifo``
     - SRAM read
   * - 7
     - OUT
     - ``hondo_output``
     - read data enter the three-entry skid buffer, ``engN_valid`` rises

The remaining units have no stage of their own:

- ``hondo_throttle`` holds the sequence counter, the engine positions and
  the stall flags.
- ``hondo_l2_pipe`` holds the two stages of the L2 bus.
- ``hondo_reg_bridge`` holds the port registers in ``clk_reg`` and the
  crossing into ``clk_core``, and ``hondo_regs`` the setup registers and
  counters.
- ``hondo_fifo_ram``, ``hondo_clock_gate`` and ``hondo_sync`` wrap the SRAM
  pair with its two clock gates, the ICG cell, and the two-flop
  synchronizers.

A pair taken at edge 0 gives its records with ``engN_valid`` high after
edge 7, against the limit of 11 cycles. We keep the four spare cycles for
repeater stages in case placement asks for them, for example on the B2 to
B3 broadcast or on the way from the columns to the south band.

Binning
~~~~~~~

The lanes compute the rule of *Hondo-PD interface*, Binning, without
approximation. B1 takes the signed minimum and maximum of three 24-bit
values, shifts them to 11-bit tile numbers, culls and clips to ``LAST_COL``
and ``LAST_ROW``. B2 finds the covered classes and the local ranges. The
division by 3 is of 9-bit values only, so it is done as three base-8 digit
steps of small tables and not with a divider. ``hondo_regs`` keeps the
inverse of ``MAP`` (each engine's column class and row class), so B2 forms
the engine mask directly and B3 selects each engine's range by its own
class.

Sequence numbers are given in B3, in stream order and slot 0 first, to
primitives that touch at least one engine. A culled primitive takes no
number and is only counted.

The stall loop
--------------

One registered accept advances or holds IN, B1, B2 and B3 together, so no
record is in flight between the stall decision and the write buffers. Its
next value is computed for the pair that will stand in B3 in the next
cycle. That is B2's pair while the pipeline advances and B3's own pair
while it holds. The pair may enter when no engine that either of its
primitives touches has its stall flag set.

``prim_in_ready`` is a second register loaded from the same next-state
logic at the north edge. In every cycle it equals the accept, or is high
while IN is empty, so no pair is taken that IN cannot hold. While a setup
write waits, ``prim_in_ready`` is held low and the pipeline drains under its
normal flags (see the register port below).

The loop starts at the six flag registers next to the FIFOs, is gated by
both lanes' engine masks at the head of the columns, and ends at the accept
register and at the ``prim_in_ready`` register at the north edge. From the
accept it continues to the enables of IN, B1, B2 and B3. IN and the lane
stages are held by clock gates of about 64 flops each, so the accept drives
about 40 gate enables and not 3,000 mux selects. The enable setup is taken
at the gates' clock pins, which see the clock earlier than the flops, and
that difference is part of the loop's budget.

Stall flags
~~~~~~~~~~~

Each engine has one registered flag in ``hondo_throttle``. It is set when
any of these holds:

- the write buffer will hold ``WB_DEPTH`` - 1 records or more after the
  coming edge,
- the records held for the engine after the coming edge leave fewer than
  four free places out of its capacity,
- the slowest engine trails the next sequence number by more than
  ``SKEW``.

The first two rules count with next-state values, that is, the counts
loaded at the same edge as the flag, including the records written and
drained at that edge. The third rule sets all six flags at once. A new
record for any engine carries the next number, and an engine with nothing
outstanding stands level with it, so the distance from the next number to
the slowest engine is the skew that a new record would create. A flag may
stall early but never late.

Capacity and flag thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The records of one engine sit in its write buffer, its FIFO and its skid
buffer, so its capacity is

    C = 128 + ``WB_DEPTH`` + 3

which is 135 at ``WB_DEPTH`` = 4.

The thresholds follow from the delay round the loop. A flag loaded at edge
n is used for the accept loaded at edge n + 1, and the pair that this
accept admits enters the write buffer at edge n + 2. The pair that enters
at edge n + 1 was admitted by the flag of edge n - 1 and is not in the
counts of edge n. After a clear flag, two more pairs can therefore arrive,
which for one engine is at most four records.

- Room. The flag is set when T\ :sub:`n` > C - 4, that is, when the held
  records reach 128 + ``WB_DEPTH``. A clear flag means T\ :sub:`n` <= C - 4,
  and the two pairs bring T to C at most. With present-state counts three
  pairs would be unseen and the reserve would have to be six records.
- Write buffer. The write buffer writes one record into the FIFO in every
  cycle in which it holds one and the FIFO has a free entry, and a single
  record for an empty buffer passes through the bypass. While the FIFO has
  room, a pair that hits the engine twice grows the buffer by one record and
  any other pair does not grow it. A clear flag means W\ :sub:`n` <=
  ``WB_DEPTH`` - 2, so the two pairs leave W <= ``WB_DEPTH``. At depth 2 the
  flag is set by a single held record.
- Full FIFO. The output stage reads ahead whenever the FIFO holds a record
  and a skid entry is free, counting reads in flight, so the FIFO fills only
  behind a full skid buffer. The write buffer then stops draining, and the
  room rule alone keeps it within ``WB_DEPTH``, since T <= C leaves
  C - 131 = ``WB_DEPTH`` places for it.

.. list-table::
   :header-rows: 1

   * - ``WB_DEPTH``
     - capacity C
     - room flag at T >=
     - write-buffer flag at W >=
   * - 2
     - 133
     - 130
     - 1
   * - 3
     - 134
     - 131
     - 2
   * - 4
     - 135
     - 132
     - 3
   * - 5
     - 136
     - 133
     - 4
   * - 6
     - 137
     - 134
     - 5

As an example, take ``WB_DEPTH`` = 4 with engine 0 stopped at 131 records,
and back-to-back pairs that both hit engine 0. The flag loaded with 131 is
clear. The next two edges bring 133 and 135 records, and the flag loaded
with 133 is set and stops the third pair. Engine 0 then holds exactly its
capacity and no record is lost.

Engine positions and skew
~~~~~~~~~~~~~~~~~~~~~~~~~

Positions are counted in sequence numbers. The position of an engine is
the number of its oldest record that has not left its output. An engine
with nothing outstanding stands level with the next number to be given.
The throttle tracks positions as follows:

- While the oldest record is in the skid buffer, its number is read there
  and the position is exact.
- When a record reaches an engine with nothing outstanding, its number is
  latched as the position.
- Only when the skid buffer has just drained and the next record is still
  being read does the position fall back to the last drained number plus
  one. This lasts at most two cycles and can only make the engine look
  slower.

Latching matters for engines that are used rarely. Were positions taken
from the last drained record alone, a rare engine's new record would sit
in the FIFO looking about a hundred numbers behind, and the block would
stall one or two cycles in fifty.

The skew flags would act late by four edges if they judged the lag alone.
The lag is registered from the positions, the flags from the lag and the
accept from the flags, and the admitted pair takes its numbers as it enters
B3. So the registered margin (position plus threshold less the next
number) is compared live with the numbers given since and the primitives
still in IN to B2, which may take numbers. A record is then written at
most ``SKEW`` + 1 numbers ahead of the slowest engine, or 7 ahead where
that is larger, since at small thresholds the primitives already in IN to
B2 carry the lead that far. Culled primitives count as pending until B2,
so the block may stop a few numbers early, never late. Positions only move
forward, which can only shorten the lag.

The flags stop entry to B3 and not the input, since ``prim_in_ready`` stays
high while IN is empty. Let P be the slowest position and S the numbers
given plus the primitives in IN to B2. When a flag first acts on the lag,
S was at most P + ``SKEW`` a cycle earlier and has grown by one pair at
most, so S <= P + ``SKEW`` + 2. From then on numbers go only to primitives
already counted in S: the pairs in B2 and B1 enter B3 before the flag
reaches the accept, and the pair in IN follows only behind an empty one.
IN to B2 then fill with at most six more primitives, so the last
primitive taken is numbered at most P + ``SKEW`` + 7. A flag sees an
engine's first record four edges after it takes its number; four more
pairs can take numbers in that time and six primitives wait behind them,
which gives P + 15 at small thresholds. While the block is stopped on the
limit, S > P + ``SKEW`` with at most six primitives in IN to B2 and two
numbered ones in B3, so every number up to P + ``SKEW`` - 8 has been
written.

The starting point S <= P + ``SKEW`` holds unless a write has lowered
``SKEW`` below the lag. Such a write is applied with IN to B3 empty, and
the new threshold reaches the flags two edges later, before the first pair
taken after the write reaches B2 four edges after it. The accept judges a
pair only once it stands in B2, so the first pair that touches an engine
still enters B3 and takes its numbers, and the three pairs behind it wait
in IN to B2: up to four such pairs whatever their numbers. No record of
them is written until the lag is within the new limit. *Hondo-PD
interface*, Skew throttle, states these bounds.

The threshold field is 14 bits wide. Culled primitives take no number,
which is what bounds the lag. Otherwise a stopped engine followed by 65,536
off-screen primitives (which no flag stops, since their masks are empty)
would wrap the 16-bit positions. With numbers only on primitives that touch
an engine, the next number stays within 16,383 + 2 = 16,385 of the slowest
position (above), under half the 16-bit range, so lags taken modulo
2\ :sup:`16` are exact with a wide margin whether they are compared signed
or unsigned.

The reset threshold of 64 lies above the steady skew of the throughput
pattern. There a record is outstanding from B3 to its output for four
cycles, or eight if the four spare cycles are used, and at most two numbers
are given per cycle. The slowest position therefore trails the next number
by about 16, and the short fall-back after a skid buffer drains adds a few
more, which is well under 64.

FIFOs and outputs
-----------------

Each engine's FIFO is two ``fakeregfile_128x64`` used side by side, bits
63:0 in one and 127:64 in the other, with one write and one read per cycle
and the write masks tied high. Two 7-bit pointers and a count of stored
records address the 128 entries. A record written at one edge can be read
from the next, so a location is never read at the edge that writes it.

The output stage reads ahead into a skid buffer of three 128-bit entries,
kept as a ring. A landing read loads the entry at a one-hot write select,
and a take only rotates a one-hot read select. ``engN_valid`` is a register
and ``engN_data`` is a 3:1 AND-OR mux of the entries by the read select, so
a record offered to an engine stays unchanged until it is taken.

The ring keeps ``engN_ready`` off the entries. Its input delay is 55% of the
period, and in a shifting buffer the take steered the load and data selects
of 384 flops and six clock gates, which missed by 13.9 ps after placement
(run 01). Now it reaches only the selects, the count and the throttle.

Skid depth
~~~~~~~~~~

The read enable is a register, and the SRAM data land in the skid buffer two
cycles after the enable. A read is allowed only when a skid entry is free
for its data, counting the reads in flight and the record that the engine
takes in the same cycle. In a stream of one record per cycle, three records
are committed in every cycle: the one offered to the engine, the read that
the SRAM samples at the end of the cycle, and the read whose data enter the
skid buffer at the end of the cycle. The engine can stop in any cycle, and
both reads in flight must then still find an entry, so three entries are the
fewest that sustain the stream.

With two entries the reads go in cycles 0, 1, 3, 4, 6 and so on, so an
engine gets two records every three cycles. Pairs for (e0, e1) in every
cycle would then settle at 4/3 primitives per cycle.

Clock gating
~~~~~~~~~~~~

``wclk`` and ``rclk`` of each macro are gated by the write and read enables
inside ``hondo_fifo_ram``. The macros' Liberty gives 1.345 pJ for each
rising and each falling edge of ``wclk`` and ``rclk``, which is 4.7 mW per
macro with both clocks running at 870 MHz. In the throughput pattern an
engine gets one record every three cycles on average, so gating cuts that
to 1.6 mW.

Throughput
----------

With every engine ready, take pairs whose two primitives each touch one
engine, and different ones. Each write buffer then receives at most one
record per cycle, which it passes through the bypass, so no buffer grows
and the write-buffer flag stays clear at any ``WB_DEPTH``. Each FIFO drains
one record per cycle through the three skid entries, so the room flag stays
clear. The engines stay within the steady skew derived above, which is
under the reset threshold, and rarely used engines do not look behind
because their positions are latched. The accept therefore stays high and
the block takes two primitives per cycle, 1.8 G primitives/s at 900 MHz.

Register port and reset
-----------------------

The register port is a four-phase handshake in ``clk_reg``. Every
``reg_*`` input is captured in a ``clk_reg`` register at the east end of the
north edge, and ``reg_ack`` and ``reg_rdata`` come from ``clk_reg``
registers, so the port budgets are met inside ``clk_reg``. The path of an
access is:

1. The registered request passes a two-flop synchronizer into
   ``clk_core``.
2. When the core side first sees it, it copies the write flag, the address
   and the write data into ``clk_core`` registers. The access is done from
   this copy only, never from the ``clk_reg`` registers afterwards, so a
   reset of the register port cannot change an access that is already
   under way.
3. Reads and writes of ``STATUS`` are applied at once. A setup write
   (``SCREEN``, ``MAP``, ``SKEW``) holds ``prim_in_ready`` low and is
   applied in the first cycle in which IN, B1, B2 and B3 hold no valid slot
   and no pair is taken. Every primitive is thereby binned under one setup.
4. The core holds the value read (0 after a write) and raises its
   completion, which passes a two-flop synchronizer into ``clk_reg``.
   ``reg_ack`` rises and ``reg_rdata`` is loaded from the held value at the
   same edge.
5. When the synchronized request falls, the core side lowers the
   completion and drops any access that it has not applied yet.

A setup write does not touch the flags. Were it to set them until B1 to B3
are empty, the flags would hold B1 to B3 and the write would wait forever.
While the block is stopped on the skew limit, IN to B3 cannot empty until
the slowest engine takes records again, so a setup write waits for that
engine too. A write that raises ``SKEW`` cannot release the stop, since it
is applied only after they have drained.

The held read value is not cleared by the core reset. An access completed
just before a core reset can still be acknowledged in the first
``clk_reg`` cycles of that reset, and it then carries its correct data.

Crossings
~~~~~~~~~

The request and the completion are the only signals that pass a
synchronizer. The write flag, the address, the write data and the read
data are held by the handshake and cross register to register as qualified
data, bounded by ``set_max_delay`` at 1.0 ns. The core copies the address
two edges after the first synchronizer stage could have seen the request,
so the data have at least 2 x 1,111 ps to settle and the bound leaves more
than half of it. The read data have two ``clk_reg`` cycles, 20 ns. The
reset pins are bounded in the same way into their synchronizers.

Acknowledge time
~~~~~~~~~~~~~~~~

*Hondo-PD interface* allows a setup write 10 ``clk_reg`` cycles from the
rise of ``reg_req`` to the rise of ``reg_ack`` with every engine ready and
no engine more than ``SKEW`` + 8 numbers behind the next number. The sum in
the worst phase is:

- one ``clk_reg`` cycle into the port register and at most three
  ``clk_core`` cycles through the request synchronizer,
- one cycle for the copy, and at most five cycles to empty IN to B3 (four
  stages and the pair taken in the cycle the hold starts), plus the few
  cycles in which a write-buffer or room flag can still hold B3 while the
  buffers drain,
- one cycle to apply, then at most three ``clk_reg`` cycles through the
  completion synchronizer and the ``reg_ack`` register.

This comes to about 4 ``clk_reg`` cycles plus 15 ``clk_core`` cycles, some
6 ``clk_reg`` cycles in all. Right after a stopped engine is released, the
flags clear within about ten cycles, since the lag is at most eight numbers
over ``SKEW`` and the room flag needs only four records to drain. That
stays inside the bound of 10 ``clk_reg`` cycles. While ``SKEW`` has not
been lowered, the lag stays within ``SKEW`` + 2, or 10 where that is larger
(Engine positions and skew: numbers go only to primitives counted in S,
and to at most P + 10 at small thresholds), so the condition holds at every
threshold of 2 or more. After ``SKEW`` has been lowered an engine can lag
by up to 16,384 numbers, and a write then waits while that engine drains
to the new limit, one record per cycle.

Reset
~~~~~

Each reset is synchronized in its own domain by two plain flops, assertion
included, so that every flop of the design can be a scan flop with a
synchronous reset. ``rst_core_n`` clears the binning pipeline, the write
buffers, the FIFO pointers, the skid buffers, the throttle, the setup
registers, ``STATUS``, the counters, the sequence number and the core side of the
bridge. ``rst_reg_n`` clears the ``clk_reg`` side of the bridge. The
observable behaviour of each reset alone and of both is given in
*Hondo-PD interface*, Resets.

The minimum length of 5 ``clk_reg`` cycles plus 3 ``clk_core`` cycles (54 ns
at the nominal clocks) comes from the register-port reset, which has the
longest chain:

- three ``clk_reg`` edges until the synchronized reset clears the request
  register,
- three ``clk_core`` edges until the falling request has passed the request
  synchronizer and the core has dropped an access that it has not applied,
- two ``clk_reg`` edges until the falling completion has passed back through
  the completion synchronizer.

The core reset needs three ``clk_core`` edges to act and then three
``clk_reg`` edges for the falling completion to pass the synchronizer and
the ``reg_ack`` register, which fits in the same length. The pipeline,
the buffers and the counters are cleared at the first edge of the
synchronized reset, so a longer pipeline would not lengthen it.

L2 return bus
-------------

``hondo_l2_pipe`` holds two register stages of 513 flops each, with no
reset. The data flops are clock-gated by the valid bit in groups of about
64, so the data hold the last beat between beats, and the valid bit is
staged plainly. The bus has no ready, and the command processor cannot be
told to wait, so the stages keep their two-cycle latency through a reset of
Hondo-PD. They are known two cycles after ``l2_in_valid`` is.

Clocking and scan
-----------------

``clk_core`` enters at the north centre and is built as one balanced tree of
LVT buffers. Clock wires are estimated on M5 (19 ohm/um) and not with the
platform's 51 ohm/um, and we expect an insertion delay near 300 ps at this
size.

Port registers
~~~~~~~~~~~~~~

Sign-off holds every register on a port path within 5% of the period of
the mean clock arrival. That is 57.5 ps at 1,149 ps and 55.6 ps at
1,111 ps. The tree is frozen for the ECO, so we build it to 55 ps at
870 MHz, and it then passes at both periods. The port registers sit on all
four edges, so this is a tree-wide requirement and not a local one.

SRAM clocks
~~~~~~~~~~~

The macro clock pins are taken off the macro tree that the tree builder
would make, and hung on the register tree about 50 ps early. The macros'
inputs need 50 ps of hold, and the early clock pays most of it without
buffer chains, while the read path gains the same 50 ps.

Clock gates
~~~~~~~~~~~

Clock gates are ``ICGx1_ASAP7_75t_L`` behind ``hondo_clock_gate``, with the
test enable on ``scan_en``. They cover the L2 data stages, IN and the lane
stages, the write-buffer entries, the skid entries and the SRAM clocks.

Scan
~~~~

Every flop is on a chain. Yosys maps the flops to ``DFFHQN``, and a script
swaps them for ``SDFH`` and stitches 16 chains by placement. Chains 0 to 14
are on ``clk_core`` and chain 15 is on ``clk_reg``, so no chain changes
clock and no chain ends on the first stage of a synchronizer. The core
chains hold about 670 flops each at 10,000 flops. The ``clk_reg`` chain is
much shorter, since that domain has only the port registers and its
synchronizers. Shift runs at 100 MHz on both clocks, about 6.7 us per load.

Floorplan
---------

The outline is a 3:2 rectangle with its long edges north and south. It is
sized from the first synthesis at 52% utilization and fixed at RTL freeze.
With A\ :sub:`std` the standard-cell area after the scan swap and twelve
macros of 8.36 x 33.6 um (3,370.8 um\ :sup:`2`), the core is

    A\ :sub:`core` = (A\ :sub:`std` + 3,370.8 um\ :sup:`2`) / 0.52

    W = sqrt(1.5 A\ :sub:`core`), H = W / 1.5

The die adds a margin of 2.16 um on each side (a multiple of the row, the
site and the M4 pitch) and is kept at 3:2. The figures below are for the
core.

Before synthesis we estimated about 10,000 scan flops and 30,000 other
cells at ``WB_DEPTH`` = 4, and about 2,300 cells (768 of them flops) for
each further entry. With ``SDFHx1`` at 0.3645 um\ :sup:`2` and other cells
at 0.09 to 0.11 um\ :sup:`2`, this gives:

.. list-table::
   :header-rows: 1

   * - ``WB_DEPTH``
     - A\ :sub:`std` (um\ :sup:`2`)
     - A\ :sub:`core` (um\ :sup:`2`)
     - W x H (um)
   * - 4
     - 6,345 to 6,945
     - 18,684 to 19,838
     - 167 x 112 to 173 x 115
   * - 6
     - 7,181 to 7,842
     - 20,291 to 21,563
     - 174 x 116 to 180 x 120

The outline thus lies near 170 to 180 by 113 to 120 um. The figures counted
in the first synthesis replace this estimate and set the outline.

The first synthesis counted 41,973 cells at ``WB_DEPTH`` 4, and each
further entry costs about 4,760 cells, twice the estimate, since every
entry brings its load steering as well as its 768 flops. Depth 6 comes
nearest 50,000 cells, and ``flow/outline.tcl`` sizes the outline from the
netlist of the frozen RTL:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells at ``WB_DEPTH`` 6
     - 48,369, of them 11,561 flops and 178 clock gates
   * - A\ :sub:`std` after the scan swap
     - 7,633.5 um\ :sup:`2`
   * - core
     - 179.280 x 118.260 um at 51.9%
   * - die
     - 183.600 x 122.580 um (22,506 um\ :sup:`2`)
   * - north, column and south bands
     - 68.58, 38.88 and 10.80 um, SRAMs side by side

These figures come from the synthesis of run 2 (see the run records), on
the RTL of commit dc1afe4.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit dc1afe4 with ``WB_DEPTH`` = 6, and with it the
outline of 183.600 x 122.580 um. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in the run records.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - north band
     - top 30 to 36 um
     - IN under the primitive pins, lane 0 in the west half and lane 1 in the
       east half, bridge and registers at the east end
   * - engine columns
     - six columns of about 28 um, engine 0 at the west, about 6 um clear of
       the west and east edges
     - the two SRAMs of the engine side by side, the low word mirrored (MY)
       at the west side and the high word (R0) at the east side, pins facing
       the channel between them, with B3, the write buffer and the FIFO
       control in and above the channel
   * - south band
     - bottom 10 to 12 um
     - each engine's output stage over its own pins
   * - L2 stages
     - stage A in the western half, stage B in the eastern half
     - 513 flops each, spread in bit order over the height of the SRAM band

The L2 wires cross the columns at right angles to the primitive flow. Over
a macro they must use M6, since the macros block M1 to M4. The 67.2 um stack
offers some 1,050 M6 tracks for the 513 wires.

Macro placement, pin placement and placement guides are scripts that find
their objects by query. CI checks them against this table, including that
the column band holds the stack and both halos.

Band heights
~~~~~~~~~~~~

The outline height must hold the three bands:

    H >= H\ :sub:`north` + (2 x 33.6 um + 2 h) + H\ :sub:`south`

with h the macro halo of about 2 um.

- North band. Its height is set by the horizontal wires from B2 to the six
  columns, more than by its cells. B2 sends 167 signals per lane (valid,
  engine mask, 80 payload bits, 48 bits of column-class ranges and 32 of
  row-class ranges), and each reaches all six columns, so 334 cross the
  middle of the band. We reserve tracks for 600 wires to leave room for the
  setup fan-out, the flags, the accept and the band's own wiring. With M4
  (48 nm) and M6 (64 nm) half used, a band carries about 18 wires per um of
  height, so 600 wires need 33 um. The floorplan script counts the nets
  between the north units and the columns in the synthesized netlist and
  sizes the band from that count.
- South band. Each output stage holds three 128-bit skid entries, 2,304
  flops for six engines, or 840 um\ :sup:`2` of ``SDFHx1``. With their
  steering the band holds roughly 1,100 um\ :sup:`2` of cells, which fills
  10 to 12 um across 175 um at 52 to 60%.
- Column band. 67.2 um of stacked macros and two halos give about 71 um.

The sum is 111 to 119 um, which is at or just above the estimated outline
height. The synthesized netlist settles it: 911 wires cross from the north
units to the columns, so the north band needs about 69 um, and the stack no
longer fits. The north and south heights are therefore derived again from the
synthesized cell area and the wires that cross each band. If the stack
still does not fit, each engine's two macros go side by side with their
pins facing a common channel, the column band shrinks to about 38 um, and
the L2 pins close up into a 34 um band on M4 and M6.

Pins
~~~~

The pins per edge follow from the port list:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - north
     - ``prim_in_valid``, ``prim_in_ready``, ``prim_in_data[511:0]``, slot 0
       in the west half and slot 1 in the east half, in bit order
     - 514
     - M5, M7
   * - north
     - ``clk_core`` and ``rst_core_n`` at the centre, ``clk_reg`` and
       ``rst_reg_n`` by the register port
     - 4
     - M5, M7
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]`` at the east end
     - 73
     - M5, M7
   * - north
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` at the west end
     - 33
     - M5, M7
   * - south
     - ``eng0_*`` to ``eng5_*`` (valid, ready, 128 data), engine 0 at the
       west
     - 6 x 130 = 780
     - M5, M7
   * - west
     - ``l2_in_valid``, ``l2_in_data[511:0]``, within the SRAM band
     - 513
     - M4, M6
   * - east
     - ``l2_out_valid``, ``l2_out_data[511:0]``, in the same bit order as
       the west edge
     - 513
     - M4, M6

The L2 pins keep the same bit order on both edges, so each bit runs
straight across. The block has 2,430 pins in all. On the north edge the 624
pins take about 10% of the M5 and M7 tracks. In the 67.2 um SRAM band the
L2 pins take about a fifth of the M4 and M6 tracks, and in the 34 um
fallback band about two fifths.

Power grid
----------

The grid has M1 and M2 followpins, M5 straps over the core and the macros
(whose supply pins are on M4), stacked vias up to horizontal M8 and
vertical M9 straps, and the block supply pins on M9. Signals use M2 to M7.

Static IR drop is at most 3% per rail, 21 mV at the 0.7 V of the typical
corner at which sign-off takes power. Sign-off adds the specified 3 mW to
each SRAM on top of the switching power that its Liberty gives, so each
macro is judged at more than the 3 mW basis:

.. list-table::
   :header-rows: 1

   * - case at 870 MHz
     - clocks (mW)
     - leakage (mW)
     - added (mW)
     - total (mW)
     - current at 0.7 V (mA)
   * - both clocks in every cycle
     - 4.68
     - 0.13
     - 3.0
     - 7.8
     - 11.2
   * - throughput pattern, gated
     - 1.56
     - 0.13
     - 3.0
     - 4.7
     - 6.7

A stacked pair running at full rate draws about 22 mA through the one or
two M5 straps over it. At 900 MHz the clock terms grow by 3.4% and a macro
at full rate draws 11.4 mA. We size the M5 straps over the macros and the
via stacks above them for about 12 mA a macro, which covers that case.

Timing budgets
--------------

Both revisions are timed at SS, 0.63 V, 100 C with 5% OCV derates on cells
and nets and 10% on the SRAM, which has only a typical view. Hold is also
checked at FF. The setup uncertainty is 3% of the period and the hold
uncertainty 8 ps. The locked limits set 34.5 ps of setup uncertainty on
``clk_core`` as a floor, which is 3% of 1,149 ps rounded up. The 900 MHz
configuration includes the same limits, so the ECO keeps 34.5 ps, 1.2 ps
more than 3% of 1,111 ps.

Port delays count from the mean clock arrival at the registers. The
``-min`` delays are 0, so hold at a port assumes that data can change at
that arrival. Every input is driven by ``BUFx2_ASAP7_75t_L``, and every
output carries 5 fF, the engine outputs 10 fF. The time left inside the
block is the period less the outside delay and the uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - outside / inside at 1,149 ps
     - outside / inside at 1,111 ps
   * - ``prim_in_valid``, ``prim_in_data`` in, ``prim_in_ready`` out
     - 45%
     - 517 / 597
     - 500 / 577
   * - ``engN_ready`` in, ``engN_valid``, ``engN_data`` out
     - 55%
     - 632 / 483
     - 611 / 465
   * - ``l2_in_*`` in, ``l2_out_*`` out
     - 40%
     - 460 / 655
     - 444 / 632
   * - ``reg_*``
     - 50% of ``clk_reg``
     - 5,000 / 4,700
     - 5,000 / 4,700
   * - every port in ``shift``
     - 40% of 10 ns
     - 4,000 / 5,700
     - 4,000 / 5,700

Internal paths have 1,114.5 ps at 1,149 ps and 1,076.5 ps at 1,111 ps. The
estimates below were made before placement and exclude the derates, which
add 5% to each.

.. list-table::
   :header-rows: 1

   * - path
     - estimate (ps)
     - available at 1,149 / 1,111 (ps)
   * - ``prim_in_data`` pin to IN
     - 150
     - 597 / 577
   * - ``reg_*`` pins to ``clk_reg`` registers
     - 200
     - 4,700 / 4,700
   * - IN to B1, three-way min and max of 24-bit values, shift and clamp
     - 550
     - 1,115 / 1,077
   * - B1 to B2, class cover, division by 3, map
     - 450
     - 1,115 / 1,077
   * - B2 to B3, broadcast over up to 200 um
     - 300
     - 1,115 / 1,077
   * - flags and masks to the accept and ``prim_in_ready``, accept to about
       40 gate enables
     - 600
     - 1,115 / 1,077, less the gates' early clock
   * - write buffer to SRAM write pins through a 3:1 mux (SRAM setup 55 ps
       with the derate, SRAM clock 50 ps early)
     - 300
     - 1,010 / 972
   * - SRAM read (218 ps plus 10%) to the skid buffer, SRAM clock 50 ps
       early
     - 450
     - 1,165 / 1,127
   * - skid entry through the 3:1 read mux to ``engN_data`` pin
     - 150
     - 483 / 465
   * - L2 pin to stage A, stage A to B, stage B to pin
     - 200 each
     - 655, 1,115, 655 / 632, 1,077, 632

Every figure that rests on the SRAM is an estimate, since its view is
typical only.

Size
----

The planned size is about 10,000 scan flops and 30,000 other cells at
``WB_DEPTH`` = 4, with roughly 2,300 cells for each further entry. The
first synthesis is counted, and ``WB_DEPTH`` is then set within 2 to 6 to
come nearest 50,000 cells. The estimate reaches about 44,600 cells at
depth 6. If the count stays far from 50,000, the planned size is corrected
and the design is not padded. Throughput holds at every depth in the range.

The first synthesis corrected the estimate: 41,973 cells at depth 4 and
51,211 at depth 6, so ``WB_DEPTH`` is 6. The ring skid buffer then brought
depth 6 to 48,369 cells (see Floorplan).

Targets and who measures them
-----------------------------

.. list-table::
   :header-rows: 1

   * - target
     - measured by
   * - 870 MHz at SS with OCV, hold at FF, port budgets, IR 3%, M7 top
       signal layer, port-register window
     - ``signoff run`` against the locked limits
   * - two primitives per cycle
     - the testbench's sustained workload (``+test=workload``),
       ``FIGURE prims_per_kcycle`` (2000 is two per cycle)
   * - latency of 11 cycles or less
     - the testbench's uncontended run, ``FIGURE latency_cycles``
   * - SLVT at most 28% of cells, in both revisions
     - own script on each final netlist
   * - utilization, 3:2 outline, pin sides, macro orientation, halos, column
       band, scan chains, routing layers
     - own script in CI on the placed design and the flow settings
   * - port-register spread at both periods, insertion delay, clock-pin
       slew if the SDC limits it
     - own script on the final layout
   * - shift through every scan chain
     - own scan shift simulation
   * - no control output unknown after reset
     - own four-state simulation in Icarus
   * - 900 MHz within three ECO rounds, at most 5% of instances changed,
       each round equivalent
     - ``signoff/hondo_pd_900.toml`` with its ``[frozen]`` table, and own
       counts per round

The 900 MHz revision starts from the routed 870 MHz database. RTL, netlist
function, pins, macro placement and the clock tree are frozen. Cells may be
resized, swapped in Vt, buffered or moved. Across all rounds at most 5% of
the instances may change, about 2,500 at 50,000 cells. Each round is proved
equivalent to the frozen netlist, and its changed-instance count and SLVT
share are reported. The 870 MHz closure should therefore keep SLVT well
under 28% and leave whitespace near the worst paths.
