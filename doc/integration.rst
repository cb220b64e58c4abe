Hondo-PD integration
====================

Hondo-PD is delivered to the top as one hard block, ``hondo_pd``, built in
ASAP7 on a die of 183.600 x 122.580 um with its long edges north and south
(*Hondo-PD specification*, Floorplan). It holds 48,369 cells after
synthesis (run 2) and twelve ``fakeregfile_128x64`` SRAMs. There are two
revisions. The 900 MHz revision is the routed 870 MHz layout with one
cell, ``_61217_``, swapped to SLVT (run 15). Both have the same pins, macro
placement, clock tree, supply grid and wires, and the top can plan one
footprint and pick the views of the part it builds.

========================  ============================  ====================================
item                      870 MHz revision              900 MHz revision
========================  ============================  ====================================
layout variant            ``eco8``                      ``eco900``
``clk_core`` period       1,149 ps                      1,111 ps
views                     ``make views``, build/views/  ``make views-900``, build/views_900/
sign-off configuration    signoff/hondo_pd.toml         signoff/hondo_pd_900.toml
setup slack at SS         +19.1 ps (run 15)             +8.4 ps (run 15)
hold slack, worst corner  +5.6 ps (run 15)              +5.6 ps (run 15)
power, static IR drop     72.0 mW, 1.31% (run 15)       72.8 mW, 1.35% (run 15)
========================  ============================  ====================================

Hand-off views
--------------

Both targets write the same set of files from the final layout of their
revision. Each timing view is written in a session for its corner alone,
from the final database and its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``hondo_pd.gds``
     - The final layout with fill. The twelve SRAMs are empty cells, since
       the kit's ``fakeregfile_128x64`` has no layout.
   * - ``hondo_pd.lef``
     - The abstract: signal pins on the edges and layers of the pin-order
       file, the VDD and VSS pins on M9, and obstructions.
   * - ``hondo_pd_SS_max.lib``, ``hondo_pd_SS_min.lib``
     - Timing views at SS (0.63 V, 100 C) with the late and the early
       clock-to-output arrivals.
   * - ``hondo_pd_FF_max.lib``, ``hondo_pd_FF_min.lib``
     - The same at FF.
   * - ``hondo_pd.v``
     - The netlist without fill, tap and decap cells.
   * - ``hondo_pd.spef``
     - Parasitics of the one extraction corner. The kit has one rule set,
       and the same SPEF serves both timing corners.
   * - ``hondo_pd_func.sdc``, ``hondo_pd_shift.sdc``
     - The constraints of each mode, standing alone. They source no other
       file and keep the specified input drivers, output loads and
       derates.
   * - ``hondo_pd.pins``
     - The pin placement written from the layout, one line a pin with its
       edge, layer and centre, in order along each edge.
   * - ``clock_edge_SS.txt``, ``clock_edge_FF.txt``
     - How much later the registers see each clock for a given edge at
       its pin than with the ideal edge of the timing views.

The timing model of each corner comes from ``write_timing_model``, whose
clock-to-output tables follow only the load curve of the cell that drives
each output. The wire from that cell to the pin has resistance, and under
the top's load its delay grows, which such a table leaves out. Every
output's four tables (delay and transition, rising and falling) in both
libraries are therefore measured on the layout: the late and early arrival
and transition at the pin, with the extracted parasitics, under external
loads of 1.44 to 737.28 fF (the ten loads of the model's two templates and
the geometric midpoints between them, 19 in all).
Each table is indexed at the external load plus the pin's capacitance,
since a top counts that capacitance, which is the wire inside the block
(up to 27 fF at ``scan_out``), into the total load of the net.

The model's setup and hold check at each input is one figure, taken with
an ideal edge at the pin. A top's driver gives a slower edge, which delays
the paths inside the block. Each check in both libraries is therefore a
table over the transition at the pin (0 to 320 ps): the model's figure
plus how much the slack of that check falls on the layout from the ideal
edge to that transition. The clock-tree paths are the model's own
(flow/views.tcl, scripts/views_tables.py).

A top reads the ``_max`` and ``_min`` library of one corner together and
times each corner in a separate session, as ``make views-top`` does. In
OpenSTA the SS session reads::

    read_liberty -max hondo_pd_SS_max.lib
    read_liberty -min hondo_pd_SS_min.lib

and the FF session the FF pair. Setup is then taken from the late view and
hold from the early one.

The timing views leave out the SDC's driving cells, output loads and
derates. The top sets its drivers and loads at the block's pins and
applies its derates, which then count once. The clock tree of the block is
inside the views as the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of ``clk_core`` and ``clk_reg``, and the top must time the block with
propagated clocks. With an ideal clock the tool would take that insertion
off the required times, as if the block's registers were clocked at the
pin. The views hold no arc from an input to an output, since each port
meets or leaves a register.

``scripts/check_views.py`` stops either target if any delay of the FF view
is not shorter than the same arc at SS. On the base layout in run 11 the
2,682 delay arcs of the FF views lay between 0.524 and 0.656 of the SS
ones (late), and 0.527 and 0.641 (early). The early arrivals lie 6.5 to
320.3 ps before the late ones at SS and 3.4 to 220.0 ps at FF, the most at
``eng*_data``, whose skid buffer selects among three entries on the way to
the pin.

The two SDC files are for timing the block alone, with ``hondo_pd.v``,
``hondo_pd.spef`` and the cell libraries. Their port delays name a register
inside the block as the reference pin, and a top does not read them. It
takes the budgets below into its constraints instead. In build/views_900 the
functional SDC is resolved at 1,111 ps, with
constraints/hondo_pd_func_900.sdc read after the functional constraints.

Pins
----

flow/hondo_pd.pins is the pin-order file. Each line places its pins in the
order listed, evenly over a span of one edge, alternating between the two
layers named and starting with the first. Pins run west to east on the
north and south edges and south to north on the west and east edges. Each
pin is 0.4 um deep from the die edge and as wide as its layer's wire.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - layers
     - pins in order
     - count
   * - north
     - 1.8 to 12.9
     - M5, M7
     - ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - 33
   * - north
     - 14.7 to 89.0
     - M5, M7
     - ``prim_in_data[0:255]`` (slot 0)
     - 256
   * - north
     - 89.6 to 94.0
     - M5, M7
     - ``prim_in_valid``, ``clk_core``, ``rst_core_n``, ``prim_in_ready``
     - 4
   * - north
     - 94.6 to 168.9
     - M5, M7
     - ``prim_in_data[256:511]`` (slot 1)
     - 256
   * - north
     - 169.8 to 182.7
     - M5, M7
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[0:5]``, ``reg_wdata[0:31]``, ``reg_ack``,
       ``reg_rdata[0:31]``
     - 75
   * - south
     - 13.23 + 26.19 N to 39.42 + 26.19 N
     - M5, M7
     - ``engN_valid``, ``engN_ready``, ``engN_data[0:127]``, engine N
       under its own column, engine 0 at the west
     - 6 x 130
   * - west
     - 12.96 to 51.84 (SRAM band)
     - M4, M6
     - ``l2_in_valid``, ``l2_in_data[0:511]``
     - 513
   * - east
     - 12.96 to 51.84 (SRAM band)
     - M4, M6
     - ``l2_out_valid``, ``l2_out_data[0:511]``
     - 513

Spans are measured from the die's lower left corner. The north spans are
the fractions in the pin-order file times the die width. The column and
band positions are those that flow/outline.tcl derives from the
synthesized netlist (run 2, again in runs 9 and 10). The block has 2,430
signal pins, 624 north, 780 south and 513 on each of the west and east
edges. The abstracts and the written pin-order files of both final layouts
have every pin on its edge and layer and in its order (runs 10, 14 and 15).

flow/hondo_pd.pins is the source, and ``hondo_pd.pins`` in the views is
what the layout holds. A check in the views targets compares the LEF and
the written file with flow/hondo_pd.pins, pin by pin, in edge, layer and
order. The pins are frozen for the 900 MHz revision, and its sign-off
checks them against ``eco8`` (the ``[frozen]`` table of
signoff/hondo_pd_900.toml).

Port budgets
------------

Each port's outside delay is a share of its clock's period
(constraints/hondo_pd_func.sdc, and constraints/hondo_pd_shift.sdc in
``shift``). It is counted from the mean clock arrival at the block's
registers, not from the clock pin. The ``-min`` delays are 0, and hold
assumes that data may change at that arrival. The budgets assume
``BUFx2_ASAP7_75t_L`` driving each input, 5 fF on each output and 10 fF on
``eng*_valid`` and ``eng*_data``. The block keeps the period less the
outside delay and the setup uncertainty.

=========================================================  ==============  =====  ===========  ===========
ports                                                      clock           share  at 1,149 ps  at 1,111 ps
=========================================================  ==============  =====  ===========  ===========
``prim_in_*`` in, ``prim_in_ready`` out                    ``clk_core``    45%    517.05 ps    499.95 ps
``eng*_ready`` in, ``eng*_valid``, ``eng*_data`` out       ``clk_core``    55%    631.95 ps    611.05 ps
``l2_in_*`` in, ``l2_out_*`` out                           ``clk_core``    40%    459.60 ps    444.40 ps
``scan_en``, ``scan_in[0:14]`` in, ``scan_out[0:14]`` out  ``clk_core``    40%    459.60 ps    444.40 ps
``reg_*`` in and out                                       ``clk_reg``     50%    5,000 ps     5,000 ps
``scan_in[15]`` in, ``scan_out[15]`` out                   ``clk_reg``     40%    4,000 ps     4,000 ps
all ports in ``shift``                                     each at 10 ns   40%    4,000 ps     4,000 ps
=========================================================  ==============  =====  ===========  ===========

Clocks
------

============  ==================  =========  ====================  =================  ================
clock         pin                 mode       period                setup uncertainty  hold uncertainty
============  ==================  =========  ====================  =================  ================
``clk_core``  north centre, M7    ``func``   1,149 ps or 1,111 ps  34.5 ps            8 ps
``clk_core``  north centre, M7    ``shift``  10 ns                 300 ps             8 ps
``clk_reg``   north east end, M5  both       10 ns                 300 ps             8 ps
============  ==================  =========  ====================  =================  ================

The two clocks are asynchronous. Only the register port crosses between
them, through two-flop synchronizers and qualified data bounded at 1.0 ns
inside the block (constraints/hondo_pd_common.sdc). The top needs no
relation between them: either clock may run at any frequency up to its
rated one, in any relation to the other, and the register port's
acknowledge bound of 10 ``clk_reg`` cycles holds at the rated clocks
(*Hondo-PD interface*). The setup uncertainty of ``clk_core`` is 3% of
1,149 ps rounded up, and the 900 MHz revision keeps the same 34.5 ps
because the limits file asks for it at any period
(constraints/hondo_pd_func_900.sdc).

``clk_core`` drives one balanced tree of LVT buffers. Its mean arrival at
the 11,503 registers is 308.6 ps after the pin at SS and 181.5 ps at FF,
and the 3,986 port registers lie within +37.3 ps (SS) and +25.2 ps (FF) of
it. The mean arrival of ``clk_reg`` at its 70 registers is 62.0 ps at SS
and 36.6 ps at FF, with its 66 port registers within 0.9 ps (``make
check-final`` on ``eco8`` and ``eco900``, run 15). The tree is
frozen between the revisions, and these figures hold for both. The
views' clock-tree arcs give the spread of the insertion from the pin to
every clock sink, SRAMs and clock gates included (run 15, ``eco8``):

============  ==================  ==================
clock         SS, rise (min/max)  FF, rise (min/max)
============  ==================  ==================
``clk_core``  194.5 / 318.4 ps    109.7 / 193.7 ps
``clk_reg``   51.7 / 56.1 ps      31.1 / 34.1 ps
============  ==================  ==================

The port budgets assume that the neighbours' registers see the clock at the
block's mean register arrival. The top must balance to it, which means its
tree reaches the block's ``clk_core`` pin earlier than the neighbours'
registers by the block's insertion delay, at each corner. Whatever the top
misses comes off the port budgets one for one. The clock-tree arcs of the
views carry the insertion, and a top timed with propagated clocks shows the
result. The same holds for ``clk_reg``, whose 5 ns budgets leave ample room.

Resets
------

Both resets are asynchronous at the pins and active low. Each passes a
two-flop synchronizer in the domain of its clock, assertion included, which
lets the flops be scan flops with a synchronous reset. A reset takes effect
from the third rising edge of its clock after the pin falls and ends on the
third rising edge after the pin rises, the first at which the logic runs
normally (*Hondo-PD interface*, Resets). Its clock must therefore run
during the reset. Both resets must be applied at power-up, each with its
clock running. After that, ``clk_reg`` may stop while ``reg_req`` and
``reg_ack`` are low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - clears
     - outputs during reset
   * - ``rst_core_n``
     - ``clk_core``
     - the binning pipeline, write buffers, FIFO pointers, output stages,
       throttle, setup registers, ``STATUS``, counters, sequence number and
       the core side of the register bridge
     - ``prim_in_ready`` and all ``engN_valid`` low
   * - ``rst_reg_n``
     - ``clk_reg``
     - the ``clk_reg`` side of the register bridge
     - ``reg_ack`` low

Each reset must be held low for at least 5 ``clk_reg`` cycles plus 3
``clk_core`` cycles, 54 ns at the nominal clocks of either revision. That
covers the reset's synchronizer and the crossing of the request and the
completion into the other domain (*Hondo-PD specification*, Reset). Inside
the block each reset pin is bounded at 1.0 ns to its synchronizer with no
hold check (constraints/hondo_pd_common.sdc). Neither reset acts on the L2
stages.

Scan
----

All flops are on 16 chains. Chains 0 to 14 are clocked by ``clk_core``
and chain 15 by ``clk_reg``, and no chain changes clock. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en``
must be 0 in functional use, where it is timed as a ``clk_core`` input with
the 40% budget above.

=======  ============  ==========  =================================
chains   clock         flops each  pins
=======  ============  ==========  =================================
0 to 13  ``clk_core``  766         ``scan_in[N]``, ``scan_out[N]``
14       ``clk_core``  767         ``scan_in[14]``, ``scan_out[14]``
15       ``clk_reg``   70          ``scan_in[15]``, ``scan_out[15]``
=======  ============  ==========  =================================

The lengths are those that ``make scan-shift`` traced on the final
layouts (build/scan/chains.txt, run 10). The chains hold 11,561 flops in
all, and the shift checked 14,007 bits through them (runs 6, 8, 10, 14
and 15). A full load takes 767 cycles, 7.67 us at 100 MHz.

The ASAP7 scan flop ``SDFH`` has only an inverted output (``QN``), and
each flop inverts the stream. A chain inverts when its flops and inverters
are odd in number. With no inverter on a chain, chain 14 inverts and the
others do not, which the trace of run 10 confirms. ``make scan-shift``
shifts a stream through all 16 chains with these polarities, and the test
program must use the same.

L2 return bus
-------------

The 512-bit L2 return bus enters on the west edge and leaves on the east
edge in the same bit order, and each bit runs straight across over the SRAM
band. ``l2_out_valid`` equals ``l2_in_valid`` two ``clk_core`` cycles
earlier, and the data follow with it. Between beats ``l2_out_data`` holds
the last beat. The latency is fixed at two cycles, and the bus has no
ready. Neither reset acts on the two stages, and beats pass through a reset
of the block unchanged (*Hondo-PD interface*, L2 return bus). Both sides have the 40%
budget, 459.60 ps at 870 MHz and 444.40 ps at 900 MHz.

Power
-----

VDD and VSS enter on M9. The upper straps are those of flow/pdn.tcl, which
the first ECO round built again with the same straps and smaller via stacks
(flow/eco_pdn.tcl):

=====  ==========  ======  =======  ===========  ====================================
layer  direction   width   spacing  pitch a net  use
=====  ==========  ======  =======  ===========  ====================================
M9     vertical    1.6 um  1.2 um   10.8 um      supply pins, VDD and VSS alternating
M8     horizontal  1.6 um  1.2 um   10.8 um      straps inside the block, no pins
=====  ==========  ======  =======  ===========  ====================================

The abstracts of both final layouts (run 10) have 18 M9 pin shapes a net,
each running over the core height from y = 2.15 um to 120.43 um. Below M8 the grid has
M5 straps over the core and over the SRAMs, and M1 and M2 followpins.

Static IR drop is at most 3% per rail for the chip, 21 mV at the 0.7 V of
the typical corner where sign-off takes power. The drops of the block and
of the top add, and the 3% is shared between the levels. Sign-off feeds
each net of the block at its M9 pins. The top may drop the rest between
its supply and those pins.

=======================  ===================================  ================
figure                   870 MHz                              900 MHz
=======================  ===================================  ================
power (run 6)            72.0 mW, 53.2 mW of it in the SRAMs  72.8 mW
block's IR drop (run 6)  1.32% (9.23 mV)                      1.36% (9.50 mV)
left for the top         1.68% (11.77 mV)                     1.64% (11.50 mV)
=======================  ===================================  ================

A top that may carry either revision plans with 1.64%. The power includes
3 mW for each SRAM on top of the switching power in its Liberty
(signoff/hondo_pd.limits.toml), and a chip-level IR analysis must use the
same 3 mW a macro to agree with the block's figure.

Routing over the block
----------------------

Inside the block signals use M2 to M7 (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER`` in flow/config.mk), M1 carries cell pins and
followpins, and M8 and M9 carry power. The abstract is written with its
occupied layers bloated, and it obstructs M1 to M9 over the whole outline.
The top therefore routes no signal over the block and goes around it. The
L2 bus crosses the block through its own pins. The top reaches the supply
at the M9 pins.

Limits of the views
-------------------

``make views-top`` and ``make views-top-900`` time a top that holds the
block as its views alone against flat timing of the final database, one
corner a session at SS and at FF, with the same clocks, zero port delays,
the SDC's output loads and propagated clocks (scripts/views_top.tcl). Each
corner is timed twice, once with an ideal edge at every input and once
with the SDC's ``BUFx2_ASAP7_75t_L`` driving every input but the clocks.
scripts/views_top_compare.py then requires every port's setup and hold
slack through the views to lie within 1 ps of flat timing, on either side,
except the inputs under the driver, which must lie within 6 ps.

The wider bound at the inputs has this cause. The top computes the
driver's delay and the edge at the pin with the pin's whole capacitance
as one lump, where flat timing sees the resistance of the wire inside the
block shield part of it, so the top reads the pin's edge slower than it
is. The views cannot carry the wire's resistance at an input.

On the final layouts in run 15 the comparison gave these differences,
model minus flat slack in ps, over all 2,427 timed ports of the 870 MHz
views. The 900 MHz views gave the same to 0.01 ps:

=======  ======  ==================  ==================  ==============
driver   corner  setup (min, max)    hold (min, max)     wire growth
=======  ======  ==================  ==================  ==============
none     SS      -0.08 to +0.07      -0.08 to +0.08      up to 17.2 ps
none     FF      -0.11 to +0.12      -0.09 to +0.13      up to 16.7 ps
BUFx2    SS      -1.52 to +0.07      -0.08 to +2.18      up to 17.2 ps
BUFx2    FF      -1.87 to +0.12      -0.09 to +2.20      up to 16.7 ps
=======  ======  ==================  ==================  ==============

With an ideal edge at the inputs, every port lies within 1 ps. Under the
driver the ready inputs differ most. Through the views the hold of
``eng0_ready`` is 2.2 ps optimistic at SS and at FF, and that of
``eng1_ready`` 1.9 ps at SS. Every other input lies within 1.8 ps.
``eng0_ready``, ``eng1_ready`` and ``eng4_ready`` run 33 to 61 um from
their pins to their input buffers, the longest input wires of the block.
A top should leave 2.2 ps of hold margin at the ``eng*_ready`` inputs and
1.8 ps at the others.

Two inputs had read more. On round 6's layout ``prim_in_data[0]``, the
valid bit of slot 0, ran 93.5 um from its pin to its one input buffer,
with 16.3 fF on its net, and its hold read 7.2 ps optimistic at SS, over
the 6 ps bound, so ``make views-top`` failed (run 13). ``eng2_ready``,
51 um from its buffer with 11.8 fF, read 5.0 ps (run 14). ECO rounds 7 and
8 (flow/eco_port.tcl) put a buffer 2.3 and 2.7 um from these pins, which
now drives the long wire inside the block. The ports' nets carry 1.2 and
1.4 fF, and the views read them within 1.2 ps (run 15). The buffers also
gave both ports setup, since they drive the wire faster than the SDC's
``BUFx2`` at the pin. At ``eng1_ready`` and ``eng4_ready`` a trial buffer
cost about 11 ps of setup at 1,149 ps (run 15), so those inputs keep their
wires.

The wire growth is how much later the top's load makes an output at the
pin than at its driving cell. ``write_timing_model``'s own view leaves out
both that growth and the edge at each input: read in place of the late view, it makes the comparison fail at
``scan_out`` by 17.4 ps at FF, and under the driver at ``l2_in_data`` by
13.2 ps at SS (``make views-top-bad``, base layout, run 11).

The views of run 10 were written before the tables were measured. Their
setup slack exceeded flat timing by up to 15.8 ps at ``scan_out``, 4.6 ps
at ``l2_out_data`` and 3.3 ps at ``eng*_data``, which the comparison then
allowed beside a 2 ps bound, and it used no driver. Those views must not
be used. The comparison of both final layouts with the measured tables is
in run 15's record (runs/r15_ready_buffer.rst).

The views have these limits:

- Between two of the 19 loads and of the seven input transitions a table
  is interpolated linearly. Beyond 737.28 fF and 320 ps the tool
  extrapolates.
- At four times the SDC's loads (20 fF on every output, 40 fF on the
  engine outputs) the outputs read up to 1.7 ps off flat timing, the most
  at ``eng4_data[37]`` (setup 1.6 ps pessimistic, hold 1.7 ps
  optimistic; base layout, run 11, a one-off session with those loads).
  With the templates' ten loads alone it was 2.3 ps, so the interpolation
  explains only part of it; the rest was not traced.
- The output tables were measured with every output loaded at once, and
  the input tables with every input at the same transition.
- The input bound above holds for ``BUFx2``. The error depends on the
  driver, and it was not measured with any other.
- Every arc of the views is taken with an ideal clock edge at
  ``clk_core`` and ``clk_reg``. The top's clock tree drives those pins,
  and a slower edge there delays every register of the block alike,
  which the views do not follow. The top must add that delay to the
  block's clock at the pin. ``clock_edge_SS.txt`` and
  ``clock_edge_FF.txt`` in the views give it for edges of 10 to 320 ps.
  On the base layout in run 11 (rising edge, least and most latency of
  the registers alike within 0.1 ps):

  =================  ==========  ==========  ==========
  edge at pin        20 ps       40 ps       80 ps
  =================  ==========  ==========  ==========
  ``clk_core`` SS    +5.9 ps     +11.8 ps    +19.9 ps
  ``clk_reg`` SS     +5.8 ps     +11.9 ps    +20.3 ps
  ``clk_core`` FF    +4.5 ps     +7.8 ps     +12.2 ps
  ``clk_reg`` FF     +4.7 ps     +8.2 ps     +12.7 ps
  =================  ==========  ==========  ==========

- The SRAM has a typical-only model, which the block's constraints derate
  by 10% at every corner. No port path passes through an SRAM, since the
  engine outputs come from the skid flops, but the block's internal
  figures that rest on the SRAM are estimates, and so are the power and
  IR-drop figures.
- DRC ran on windows that cover 98.8% of the rows' area of the layouts
  before rounds 7 and 8, in 21 draws of 50 windows (run 7 at 870 MHz,
  run 10 at 900 MHz). The final layouts differ from them by two buffers
  and four nets at the north and south edges, and were checked in
  sign-off's own 50 windows at each clock, and the 870 MHz layout in four
  more draws at seeds 1 to 4 (run 15). The SRAMs are black boxes in the
  GDS.
- The views written before the early libraries had one clock-to-output
  table for each edge, filled with the late arrival. A top took it for hold
  as well, which was optimistic by up to 305.6 ps at SS and 219.8 ps at FF
  at ``eng*_data`` (base layout, run 9). The ``_min`` libraries remove that
  error, and views from those earlier runs must not be used. Read for early
  paths too, the late view still fails the comparison by up to 219.8 ps at
  ``eng*_data`` at FF (``make views-top-bad``, base layout, run 11).
