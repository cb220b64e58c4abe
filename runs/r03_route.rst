Run 3: gate leaves of 20 um, scan port buffers, routed-database ECO
===================================================================

This run took the frozen RTL (dc1afe4, 48,369 cells after synthesis) again from the floorplan,
with the fixes that run 2's final layout called for. Synthesis and the outline were reused, since
their inputs had not changed.

.. image:: r03_route.png

The picture shows the database after the global route (cells, macros and M1 to M4 special wires).

Clock tree experiment
---------------------

Run 2's port registers were +72.3 ps from the mean at global route and +80.4 ps once extracted.
The late ones were the L2 stage A flops, and their clock path showed the cause::

    12   51.8   67.8   39.8 1287.3 ^ clkbuf_2_0__f_clk_core/Y (BUFx12_ASAP7_75t_L)
               105.8   26.3 1313.5 ^ delaybuf_14_clk_core/A (BUFx12_ASAP7_75t_L)
     3   29.2   41.3   46.0 1359.5 ^ delaybuf_14_clk_core/Y (BUFx12_ASAP7_75t_L)
               112.2   31.9 1391.4 ^ clkbuf_leaf_0_clk_core/A (BUFx12_ASAP7_75t_L)
     4    9.3   23.5   44.9 1436.3 ^ clkbuf_leaf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
                23.7    1.2 1437.5 ^ l2_pipe.data_group[4].stage_a_gate.gate/CLK (ICGx1_ASAP7_75t_L)

The builder puts every clock gate on its macro tree, and clusters those sinks in groups of up to
four within 67.2 um (``CTS-0029``). One leaf branch ran from (49.9, 41.6) um through a delay
buffer at (28.0, 34.0) to the west edge, and the placement estimate gave its last net 16.9 fF
where the global route gave 29.3 fF. The gated nets themselves have two levels of buffers, so
the earlier reading of "no leaf buffer" was wrong.

Three variants of the tree were built from run 2's placement, each taken through the global
route and read by ``scripts/check_final.tcl`` on global-route parasitics at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - worst port register
     - setup WNS
     - hold WNS
     - hold buffers
   * - run 2 (macro leaves up to 67.2 um)
     - +72.3 ps
     - -31.3 ps
     - -35.3 ps
     - 5,970
   * - A: ``-macro_clustering_max_diameter 20 -macro_clustering_size 4``
     - +33.3 ps
     - -18.2 ps
     - -13.3 ps
     - 5,430
   * - B: A and ``-distance_between_buffers 40``
     - -40.5 ps
     - -7.4 ps
     - -15.6 ps
     - 5,966
   * - C: A and ``-balance_levels``
     - +33.3 ps
     - -18.2 ps
     - -13.3 ps
     - 5,430

C built the same tree as A. B put the port registers early by about as much as run 2 had them
late. We took A.

Other changes
-------------

- Scan ports. The scan inputs and the scan enable had no load when the flow buffered the ports,
  and sign-off found six of them meeting flops directly. ``flow/scan_stitch.tcl`` now puts a
  ``BUFx4`` beside each such pin after stitching (17 in this run). ``insert_buffer`` stopped there
  with ``EST-0104``, so the buffers are made in the database.
- Slew. ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20, and ``repair_design`` again after the scan
  reorder, which gives flops new, sometimes distant, scan neighbours after the last repair. In
  run 2 an L2 stage A output that also fed a distant scan input reached 462 ps against 320.
- Margins. Setup is repaired after the tree with 30 ps of margin (5 before). A hold margin of
  20 ps was tried first and stopped the resizer::

      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      [INFO RSZ-0032] Inserted 11474 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

  so hold keeps 10 ps and what is left after routing goes to the ECO.

Clock tree and global route
---------------------------

::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 20.0 um.
    [INFO RSZ-0094] Found 81 endpoints with setup violations.
    [INFO RSZ-0046] Found 2761 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5749 hold buffers.
    worst slack max 31.79
    worst slack min 9.97

The global route had no overflow (33.7% of the derated resources) and read::

    tns max -12.79
    worst slack max -12.79
    worst slack min -10.74
    throttle.engine[1].margin[15]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1436.62 1449.40  -12.79 (VIOLATED)

    clk_core WC: insertion 341.7 ps over 11503 registers, 3986 port registers, worst +51.2 ps (l2_pipe.stage_a_valid$_DFF_P_)
    clk_core BC: insertion 198.8 ps over 11503 registers, 3986 port registers, worst +39.5 ps (l2_pipe.stage_a_valid$_DFF_P_)

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - run 2
     - run 3
   * - setup WNS / TNS at SS
     - -31.3 / -31.3 ps
     - -12.8 / -12.8 ps
   * - hold WNS
     - -35.3 ps
     - -10.7 ps
   * - worst port register, SS / FF
     - +72.3 ps / not read
     - +51.2 / +39.5 ps
   * - hold buffers after the tree
     - 5,970
     - 5,749
   * - overflow
     - 0
     - 0

The one setup miss is the known skew-threshold path into an engine's margin register. We judged
this near enough to start the detailed route; it is the ECO's first target.

Detailed route
--------------

The first detailed route of this run was ended by the kernel after 53 minutes (``Command
terminated by signal 9``, 22.8 GB peak), while a trial of the ECO stage on run 2's layout
(20 GB) and a CI run from a fresh clone shared the machine's 47 GB. The trial was stopped and the
detailed route started again at 15:57 on its own. Two detailed routes, or one beside an ECO, do
not fit in this machine's memory.

The second detailed route repeated the first's counts exactly, as a fixed thread count should::

    [INFO DRT-0199]   Number of violations = 25672.
    [INFO DRT-0199]   Number of violations = 4415.
    [INFO DRT-0199]   Number of violations = 3278.

    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

It converged to no violations after about 125 minutes on eight threads.

Final report
------------

The flow's final report, with the extracted parasitics read for each corner, gave::

    tns max -19.45
    worst slack max -19.45
    worst slack min -12.29
    throttle.engine[1].margin[15]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1404.25 1423.69  -19.45 (VIOLATED)
    input_stage.slot_store[1].field_group[1].stored[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  367.63  366.60   -1.03 (VIOLATED)
    l2_pipe.data_group[3].stage_b_data[33]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  221.09  208.80  -12.29 (VIOLATED)

and the project's check on the routed layout passed at both corners::

    slvt 4318 of 59209 cells, 7.3%
    utilization 58.1% of the core
    clk_core WC: insertion 311.3 ps over 11503 registers, 3986 port registers, worst +51.7 ps (l2_pipe.stage_a_valid$_DFF_P_)
    clk_core BC: insertion 182.8 ps over 11503 registers, 3986 port registers, worst +41.0 ps (l2_pipe.stage_a_valid$_DFF_P_)
    check_final: pass at WC
    check_final: pass at BC

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted)
     - run 2
     - run 3
   * - setup WNS at SS
     - -8.1 ps (``eng5_data[72]``)
     - -19.5 ps (throttle margin, the known path)
   * - hold WNS, SS / FF
     - -16.1 / -40.5 ps
     - -1.0 / -12.3 ps
   * - worst port register, WC / BC
     - +80.4 / +63.8 ps
     - +51.7 / +41.0 ps
   * - clk_core insertion delay, WC / BC
     - 313.9 / 185.4 ps
     - 311.3 / 182.8 ps
   * - SLVT share
     - 7.1%
     - 7.3%
   * - utilization
     - 58.3%
     - 58.1%
   * - router violations
     - 0
     - 0

The port-register window is now met on the routed layout, within the tree's 55 ps and 5% of both
periods. Setup is 6.7 ps worse than at global route on the throttle margin path, which the tree
change did not touch and the ECO stage is to repair. The hold misses are on scan shift paths.

ECO trial on run 2's layout
---------------------------

``flow/eco.tcl`` (before the supply rebuild was added) ran on a copy of run 2's final database
with its extracted parasitics, on four threads::

    ECO before
    tns max -8.12
    worst slack max -8.12
    worst slack min -40.54
    max slew violation count 113
    [INFO RSZ-0034] Found 90 slew violations.
    [INFO RSZ-0038] Inserted 82 buffers in 90 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0046] Found 553 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 567 hold buffers.
    ECO cells: 649 added, 11 resized, 0 removed
    max displacement           27.3 u
    ECO nets: 1330 touched, 681 wires removed

Its first attempt stopped on its own check: the fill cells counted as removed cells, so the cell
list is now taken after the fill is gone. The incremental global route took about 12 minutes on
one thread (``GRT-0273``: non-default rules dropped on the L2 stage A clock nets to reduce
congestion). The detailed route's first pass had reached 20% after 12.6 minutes when the trial
was stopped for memory, so the ECO's routed result and its timing are not known. At that pace the
ECO costs about an hour on eight threads, close to a full detailed route.

The M6 via stacks
-----------------

Sign-off's DRC on run 2's GDS (50 of 247 windows) found 174 markers of ``M6.W.2`` (maximum
vertical width of M6, 0.64 um) and 18 of ``V7.M7.EN.1``, both at the via stacks from the M5 straps
to the 1.6 um M8 straps. A floorplan-stage copy of the grid, streamed and clipped to a 25 um
window, held 28 such M6 pads of 0.054 by 1.536 um. With ``-max_rows 4`` on those connections the
window had none, and the deck reported no ``M6.W.2`` there. This run was floorplanned before the
finding, so its grid still has the tall pads; the ECO stage rips the grid up and builds it with
``flow/eco_pdn.tcl``, which on run 2's routed database gave back all 57,850 grid shapes with both
nets connected.

Sign-off on the routed layout
-----------------------------

``signoff run`` with the configuration of this commit, its [files] pointed at run 3's base
variant (before any ECO), and ``--only timing,placement,macros,grid,routing,drc,lvs,structure,
crossings,equiv``::

    PASS  placement    4 of 4 items passed, 33 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  macros       7 of 7 items passed, 65 s
    PASS  crossings    7 of 7 items passed, 85 s
    FAIL  electrical   7 of 14 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 154 s
    OPEN  slack        29 of 36 items passed, 156 s
    PASS  corners      11 of 11 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  routing      6 of 6 items passed, 404 s
    OPEN  drc          3 of 5 items passed, 521 s

- The scan port buffers closed the port-buffer miss (``nothing fails under the pending row``; the
  row is removed).
- Slew: 101 pins over 320 ps at SS, worst 416 ps, on L2 stage B D pins (run 2: 104, worst 517).
  The 20% margin at placement did not hold for the 170 um L2 stage A to B wires.
- Slack: setup -19.4 ps on one endpoint; hold -12.3 ps at FF on five scan shift endpoints, and
  -2.8 ps at SS from ``scan_in[10]``.
- DRC: the same 174 ``M6.W.2`` and 18 ``V7.M7.EN.1`` markers as run 2, since this run's grid was
  built before the finding.

The other four groups reported later::

    PASS  exceptions   3 of 3 items passed, 895 s
    FAIL  clocks       14 of 17 items passed, 895 s
    PASS  constrained  19 of 19 items passed, 895 s
    PASS  sdc          23 of 23 items passed, 898 s
    SIGNOFF FAIL hondo_pd (not signed off): 13 passed; failed: clocks, electrical; open: drc, slack

The port-register window passed in sign-off too (its pending row is removed). The clocks group
failed on one clock pin: ``l2_pipe.stage_a_valid$_DFF_P_/CLK`` at 64.4 ps of slew at TT against
60, the same flop that is the latest port register.

Own checks on the same layout: ``check_final`` passed at both corners (above); the scan shift
simulation passed (``SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked``). Of the bad
inputs of ``make check-final-bad``, ``slvt_heavy`` and ``port_skew`` failed their checks as they
must, and ``cell_bloat`` did not: 3,000 ``BUFx24`` took utilization only to 64.3%, under the 70%
limit. That case is a listed miss in signoff/pending; the chain-cut case did not run after it.
