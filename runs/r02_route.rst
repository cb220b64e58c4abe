Run 2: eng_ready fix, scan order by leaf, global route without repair
=====================================================================

This run took the RTL with the eng_ready timing fix (48,369 cells after synthesis, 13.5% SLVT),
which gave a larger outline of 183.6 by 122.6 um at 52%. It carried the fixes from run 1:
``ICGx4`` SRAM gates, chains in order of clock leaf, a buffered ``scan_en`` and no antenna
repair.

.. image:: r02_route.png

The picture shows the database after the tree (cells and M1 to M4).

Clock tree
----------

The buffered scan enable took 850 buffers (``Inserted 850 buffers in 1 nets``). The reorder moved
10,675 scan inputs and cut the hold work after the tree by more than half::

    [INFO RSZ-0046] Found 2624 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5970 hold buffers.

Of the hold buffers' loads, 1,439 are now scan inputs (5,821 in run 1). About 1,000 are output
port buffers, since the outputs' -min 0 counts from the mean arrival and the 5% derates on the
tree leave the port registers 20 to 30 ps of pessimism. Setup before repair was -49.5 ps, against
-131.3 ps in run 1, and +9.8 ps after it.

The SRAM gates landed on branches that put the SRAM pins 21 to 54 ps ahead of the register mean::

    column\[2\].slice.fifo.ram.write_gate.gate on clkbuf_regs_0_clk_core: SRAM clock 273.8 ps, 53.2 ps before the register mean
    column\[5\].slice.fifo.ram.read_gate.gate on clkbuf_2_2__f_clk_core: SRAM clock 305.6 ps, 21.3 ps before the register mean

Column 0, 1, 4 and 5 have no branch nearer the target within 40 um, so their lead is 21 to 36 ps.

Global route
------------

The first global route had no overflow (33.9% of the derated resources). Its timing repair
inserted 211 hold buffers, and the detailed placement after it moved cells a long way::

    total displacement      51214.5 u
    max displacement           42.7 u
    delta HPWL                    6 %

The incremental route that followed then worked on congestion for over 20 minutes
(``Disabled NDR (to reduce congestion) for net: clknet_0_column\[0\]...``) and was stopped. We
now repair only after the tree (``SKIP_INCREMENTAL_REPAIR``), with its 10 ps hold margin. The
second global route had no overflow and read at SS and FF::

    tns max -31.28
    worst slack max -31.28
    worst slack min -35.31
    regs.skew[1]$_SDFFE_PN0P_/QN ... throttle.engine[1].margin[15]$_SDFF_PN0_/D ... -31.28
    l2_pipe.data_group[1].stage_a_data[4]$_DFF_P_/D ... 289.39  254.08  -35.31 (VIOLATED)

One setup endpoint fails (the skew threshold into an engine's margin), and hold fails on L2
stage A inputs at FF. We judged that near enough to start the detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells after synthesis
     - 51,211
     - 48,369
   * - setup WNS after the tree, before repair
     - -131.3 ps
     - -49.5 ps
   * - hold buffers after the tree
     - 10,376
     - 5,970
   * - cells after the tree
     - 65,695
     - 60,012
   * - utilization after the tree
     - 55.4% (before repair)
     - 58.3%
   * - port-register skew, WC / BC (placement wires)
     - +27.8 ps / not read
     - +31.0 / +26.3 ps
   * - clk_core insertion delay, WC / BC
     - 326.9 ps / not read
     - 331.6 / 191.2 ps
   * - global route overflow
     - 0
     - 0
   * - setup WNS / TNS at global route
     - not reached
     - -31.3 / -31.3 ps
   * - hold WNS at global route
     - not reached
     - -35.3 ps (FF)

Detailed route and final report
-------------------------------

The detailed route took 89 minutes on eight threads and converged in five passes::

    [INFO DRT-0199]   Number of violations = 24746.
    [INFO DRT-0199]   Number of violations = 4517.
    [INFO DRT-0199]   Number of violations = 3422.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 576070 um.

The final report, with the extracted parasitics read for each corner, gave::

    tns max -8.12
    worst slack max -8.12
    worst slack min -40.54
    eng5_data[72] (output)                814.62  822.73   -8.12 (VIOLATED)
    l2_pipe.data_group[7].stage_a_data[52]$_DFF_P_/SI ... 266.79  226.25  -40.54 (VIOLATED)

Setup misses on one engine output bit. Hold misses at FF on the shift paths through L2 stage A.
The flow's static drop was 6.7 mV on VDD and 11.7 mV on VSS at the platform's estimate.

Port-register skew
------------------

The project's check on the final layout failed where the placement estimate had passed::

    clk_core WC: insertion 313.9 ps over 11503 registers, 3986 port registers, worst +80.4 ps (l2_pipe.data_group\[4\].stage_a_data\[1\]$_DFF_P_)
    clk_core BC: insertion 185.4 ps over 11503 registers, 3986 port registers, worst +63.8 ps (l2_pipe.data_group\[4\].stage_a_data\[1\]$_DFF_P_)

The late registers are the L2 stage A flops. Their clock gates drive 64 flops each with no leaf
buffer (``Leaf buffers 0`` in the tree's report), spread over the height of the SRAM band, where
the clock wires cannot use M1 to M4 over the macros. The M5 estimate under which the tree was
balanced did not hold for these nets after routing. The same late clock is behind the hold misses
on the stage A shift paths. We have not yet tested a fix. The candidates are a leaf buffer in each
L2 group (a smaller CTS_CLUSTER_DIAMETER, or splitting the gated nets) and clock routing from M5
up.

.. list-table::
   :header-rows: 1

   * - figure (final layout, extracted)
     - WC (SS)
     - BC (FF)
   * - setup WNS / TNS
     - -8.1 / -8.1 ps
     - +180.9 ps
   * - hold WNS
     - -16.1 ps
     - -40.5 ps
   * - clk_core insertion delay (register mean)
     - 313.9 ps
     - 185.4 ps
   * - worst port register from the mean
     - +80.4 ps
     - +63.8 ps
   * - SLVT share
     - 7.1% (4,271 of 60,012 cells)
     -
   * - utilization
     - 58.3%
     -
   * - router violations
     - 0
     -

Sign-off
--------

``signoff run signoff/hondo_pd.toml --only timing,placement,macros,grid,routing`` on this layout
passed placement, grid, macros, parasitics, corners, routing, constrained, exceptions and sdc,
and failed three checks::

    fail output_setup/func/SS: -0.002297 ns (at least 0), ... to eng5_data[72]; 1 of 1337 endpoints miss
    fail hold/func/FF: -0.040539 ns (at least 0), ... to l2_pipe.data_group[7].stage_a_data[52]$_DFF_P_/SI; 411 of 24256 endpoints miss
    fail port_skew/func/SS/clk_core: 0.080315 ns (at most 0.05745), l2_pipe.data_group[4].stage_a_data[1]$_DFF_P_/CLK at 0.3943, mean 0.314; 448 of 3986 port registers over
    fail slew/func/SS: 104 pins over; worst _68982_/A 0.517 ns (at most 0.32)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[11], ...

Clock slew read 38 ps at typical (limit 60), clock latency 314 ps and the sign-off port skew
agreed with ours to 0.1 ps. The scan shift simulation passed on the final netlist (16 chains,
longest 767 flops, 14,007 bits checked). The cause of the port-buffer miss on the scan inputs is not found yet. The reorder keeps each
chain's first flop, so the timing repair's buffer removal is the first suspect.

Not run on this layout: the function and logic groups, power, ir, drc and lvs.
