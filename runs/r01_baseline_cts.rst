Run 1: first clock tree and global route
========================================

This was the first run past placement, on the RTL before the eng_ready timing fix, at
``WB_DEPTH`` = 6 (51,211 cells after synthesis, 13.0% SLVT). It went through the clock tree and
the first global route, and was stopped in the global route's antenna repair.

Clock tree
----------

The first attempt stopped in our own hook::

    clk_core mean register arrival 326.9 ps, SRAM target 276.9 ps
    Error: cts.tcl, 90 can't use empty string as operand of "+"

The SRAM clock pins had no arrival because the timer had not been updated after the gate was
connected. With that fixed, the SRAM gates still came out 70 ps late even when hung on the root
buffer, because an ``ICGx1`` takes about 290 ps at SS to drive the two 25 fF SRAM clock pins::

    ICGx1_ASAP7_75t_L column\[0\].slice.fifo.ram.write_gate.gate CLK 130.6 GCLK 423.9 SRAM 430.9
    ICGx4_ASAP7_75t_L column\[0\].slice.fifo.ram.write_gate.gate CLK 130.5 GCLK 232.1 SRAM 239.2

We now swap the twelve SRAM gates to ``ICGx4`` before the tree is built. The builder also puts
every clock gate on a macro tree of its own (``Clock net "clk_core" for macros has 166 sinks``),
balanced against the 909 free registers through the gates' insertion delay. The gates' clock pins
then arrive about 200 ps before their flops, which the gate enable paths pay for::

     383.57 source latency column[5].slice.fifo.read_enable$_SDFF_PN0_/CLK ^
    -175.36 target latency column[5].slice.fifo.ram.read_gate.gate/CLK ^

Timing repair after the tree closed setup but needed 10,376 hold buffers on 7,036 endpoints. Of
their loads, 5,821 were scan inputs: the chains had been stitched by placement before the tree
existed, so neighbours hung on different leaves and each shift path saw the skew between them
with 5% derates on 330 ps of insertion delay.

The global route had no overflow (31.8% of the derated resources). Its repair added 1,014 more
hold buffers, and the antenna repair that followed ran for over ten minutes without a result on a
kit that has no antenna rules, so the run was stopped there.

A second problem showed in the router's log: ``Net scan_en has a large fanout of 11704
terminals``. The functional constraints hold ``scan_en`` by case analysis, so the placement
repairs never buffered it.

Fixes for run 2
---------------

- SRAM clock gates are ``ICGx4`` (``flow/pre_cts.tcl``).
- Each chain is put in order of clock leaf after the tree (``flow/scan_reorder.tcl``).
- ``scan_en`` is buffered before the tree with its case analysis lifted.
- Antenna repair is skipped (``SKIP_ANTENNA_REPAIR``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
   * - setup WNS at SS after the tree, before / after repair
     - -131.3 / +5.1 ps
   * - hold WNS after the tree, before / after repair
     - -66.6 / +8.9 ps
   * - hold buffers after the tree
     - 10,376
   * - cells after the tree
     - 65,695
   * - SRAM clock pins ahead of the register mean
     - 19 to 64 ps
   * - global route overflow
     - 0

Not checked: detailed route, sign-off.
