Run 01: trial netlist through placement
=======================================

The first full-size netlist (commit 9ec5be3's flow on the RTL of 51cd636,
``WB_DEPTH`` 4) was synthesized, floorplanned and placed to see whether
the outline, the bands and the stall loop hold at 1,149 ps before the
clock tree is built.

.. image:: 01_trial_placement.png

Synthesis and outline
---------------------

::

   cells 41973 (flops 9977, clock gates 154, buffers and ties 3699), macros 12
   cell area 5766.1 um2
   cells 6493.4 um2 (scan 727.3 um2 for 9977 flops), macros 3370.8 um2
   die 174.096 x 116.100 um, core 169.776 x 111.780 um, utilization 0.520
   north band 59.94 um (area 11.07, 885 wires 49.17), south band 12.96 um, column band 38.88 um, paired

The north band is set by the 885 lane-to-column wires, not by its area, so
the column band is left with 38.9 um. A stack of two SRAMs with both halos
needs 71.2 um, so each engine's pair is placed side by side (DR-10). A
write-buffer entry costs about 4,760 cells, twice the plan's figure, and a
trial synthesis at depth 6 gave 51,529 cells. We set ``WB_DEPTH`` to 6,
the depth nearest 50,000 cells.

Timing after placement
----------------------

SS, ``func``, placement parasitics, ideal clocks.

.. list-table::
   :header-rows: 1

   * - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - first version
     - global placement
     - -30.1
     - -991
     - ``eng3_ready`` to ``throttle.engine[3].held``
   * - after the two fixes below
     - global placement
     - -13.9
     - -13.9
     - ``eng5_ready`` to a skid entry of engine 5
   * - after the two fixes below
     - detailed placement
     - -9.3
     - -9.3
     - the same

The first version had two causes. The engine's take, which comes from the
``eng_ready`` pin 632 ps into the cycle, went through the adder of the
occupancy count, and ``prim_in_valid`` reached the setup registers through
``bin_idle``. The take now only selects between two sums formed ahead, and
``bin_idle`` uses the ready register, which is low while a setup write
waits. The remaining path::

   632.0  632.0 ^ input external delay
    36.2  668.2 ^ eng5_ready (in)
   ...
    53.5  948.8 v place9445/Y (BUFx6f_ASAP7_75t_L)      fanout 38
    61.8 1092.7 ^ _35928_/Y (AO21x1_ASAP7_75t_R)
         1093.1   data arrival time
         1079.2   data required time
          -13.9   slack (VIOLATED)

It is the shifting skid buffer, whose take steers the load and data
selects of all three entries. The fix that follows is a circular skid
buffer, in which a take only moves a read select.

Congestion
----------

The global placer's routability estimate at its last iteration gave 4.55%
of tiles over capacity and a total overflow of 203. No global route was
run on this database, so the figure is only an estimate.

Not checked
-----------

No clock tree, routing, hold repair or IR analysis was run. Hold after
placement (-8.7 ps with ideal clocks) means nothing yet.
