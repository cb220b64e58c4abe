Run 4: the scripted ECO on run 3's routed layout
=================================================

This run is ``make eco`` (``flow/eco.tcl``) on run 3's filled and routed database, timed with
run 3's extracted parasitics at both corners. Nothing before the ECO was built again: the stamps
of synthesis to GDS matched their inputs.

.. image:: r04_eco.png

The picture shows attempt 4's final database (``6_final.def`` of the variant ``eco``, cells,
macros and wires), drawn by ``scripts/layout_png.py`` at 600 pixels.

Targets
-------

The ECO's targets were run 3's sign-off misses::

    hondo_pd:clocks:slew/*        64.4 ps at TT against 60 on l2_pipe.stage_a_valid$_DFF_P_/CLK
    hondo_pd:electrical:slew/*    101 pins over 320 ps at SS, worst 416 ps (L2 stage B D pins)
    hondo_pd:slack:*              setup -19.4 ps (throttle margin), hold -12.3 ps at FF
    hondo_pd:drc:rule/M6.W.2      174 markers at the M5-to-M8 supply via stacks
    hondo_pd:drc:rule/V7.M7.EN.1  18 markers at the same via stacks

The clock pin
-------------

The one slow clock pin was read on run 3's layout at SS: 70.9 ps, against 45.9 ps for the next
register. The flop is a port register at (8.4, 28.4) um, west of column 0's low SRAM half
(13.2 to 21.6 um by 15.1 to 48.7 um), and its leaf buffer ``clkbuf_leaf_113`` stands at
(24.4, 30.2) um on the far side of the macro. The routed net, from the DEF, climbs to M6 east of
the macro, runs north on M5 to 53 um, west on M4 above the macro to the die's edge, and south on
M3 to the flop: about 100 um for 18 um of distance::

    NEW M5 ( 33084 36496 ) ( * 53292 )
    NEW M4 ( 549 54156 ) ( 18261 * )
    NEW M3 ( 549 39036 ) ( * 54156 )
    NEW M3 ( 8469 28431 ) ( * 39036 )

``flow/eco.tcl`` now moves any register clock pin over 55 ps at SS to the nearest leaf buffer of
the same tree whose straight box to the register crosses no macro, and routes both leaf nets
again::

    ECO clock sink l2_pipe.stage_a_valid$_DFF_P_/CLK: 70.9 ps, from clkbuf_leaf_113_clk_core_regs to clkbuf_leaf_112_clk_core_regs, 21.3 um away

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
     - cause and change
   * - 1
     - 109 hold buffers and nothing else; the incremental global route then stopped with
       ``GRT-0116`` (congestion)
     - ``pdngen`` drops the parasitics read from the SPEF (101 slew violations before it, 0
       after, read in a separate session), and the repair, with no parasitic source set, warned
       ``EST-0027`` and sized against wires of no length. The SPEF is now read again after the
       grid, and ``est::set_parasitics_src placement`` keeps the extracted parasitics of every
       untouched net while the changed nets are estimated from Steiner trees. The incremental
       global route has no routes for the nets that keep their wires, so it may now report
       congestion (``-allow_congestion``); the detailed router sees those wires.
   * - 2
     - 79 slew violations buffered, the setup path repaired by two VT swaps, 83 hold buffers,
       the clock sink moved; the detailed route stopped in its third iteration (1,437
       violations left) with ``DRT-1231``: no access point on the scan-enable pin of
       ``column[1].slice.write_buffer.slot[1].data_group[0].stored[24]``
     - taken at first for cells legalized against their neighbours with no gap, so the changed
       cells got a site of padding on each side and the database is now written before the
       route (``6_0_eco_placed.odb``)
   * - 3
     - 156 cells added and 4 resized; with the padding, one resized L2 stage A flop moved
       23.1 um. The detailed route stopped at the same pin in the same iteration (3,746
       violations after the first iteration, 1,448 after the second)
     - the padding was not the cause: that flop and its neighbours stand exactly where they
       stood in run 3, and its scan-enable net was not touched by the repair. The router had
       ripped up a net that had kept its wires, and had no access point for one of its pins.
       That such pins get no access point in a route of the changed nets, as the comment in
       ``flow/eco.tcl`` says, is inferred from the two stops, not read in the router's source.
       The padding is taken out again, and the ECO now routes every signal and clock net anew
       after the repair: pin access, a full global route and a detailed route as in the
       flow's route stage (run 3's took about 125 minutes on eight threads)
   * - 4
     - started on 2026-12-24 at 23:15 UTC with the flow of commit 33f5133 and finished at
       01:19 UTC: the repair, a full global and detailed route with no violations left, fill,
       extraction, the flow's final report and the GDS (below)
     - the incremental global route is no longer used

Attempts 2 and 3 ended at the same place::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin column\[1\].slice.write_buffer.slot\[1\].data_group\[0\].stored\[24\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 212 DRT-1231

A trial of the repair alone, in a separate session on run 3's database at SS only, showed what
the parasitic source changes::

    before slew viol 101
    worst slack max -19.45
    [INFO RSZ-0034] Found 78 slew violations.
    [INFO RSZ-0038] Inserted 72 buffers in 78 nets.
    after repair slew viol 38
    worst slack max 8.40
    [INFO RSZ-0032] Inserted 1 hold buffers.
    worst slack min 8.64

Attempt 3's repair, at both corners, in the flow::

    ECO before
    tns max -19.45
    worst slack max -19.45
    worst slack min -12.29
    max slew violation count 104
    ECO clock sink l2_pipe.stage_a_valid$_DFF_P_/CLK: 70.9 ps, from clkbuf_leaf_113_clk_core_regs to clkbuf_leaf_112_clk_core_regs, 21.3 um away
    [INFO RSZ-0034] Found 79 slew violations.
    [INFO RSZ-0038] Inserted 73 buffers in 79 nets.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 83 hold buffers.
    ECO cells: 156 added, 4 resized, 0 removed

The slow pins before the repair were the L2 stage B inputs, as in run 3::

    _59710_/B                             320.00  420.12 -100.12 (VIOLATED)
    l2_pipe.data_group[0].stage_b_data[39]$_DFF_P_/D  320.00  416.05  -96.05 (VIOLATED)

Attempt 4
---------

The same repair as attempt 3, legalized without padding, then every signal and clock wire taken
out and the block routed again::

    ECO cells: 156 added, 4 resized, 0 removed
    max displacement           14.8 u
    ECO nets: 59832 wires removed
    Total          2984025        988501           33.13%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 674363 um

The global route had no overflow, at 33.1% of the derated resources (run 3: 33.7%). The detailed
route took 108 minutes on eight threads (peak 23.9 GB) and ended with no violations::

    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 565740 um.

Timed again on its own extraction, at both corners (``6_0_eco.log``)::

    ECO after
    tns max 0.00
    worst slack max 19.23
    worst slack min 2.93
    max slew violation count 34
    ECO clock sink l2_pipe.stage_a_valid$_DFF_P_/CLK after: 22.9 ps

Sign-off on attempt 4
---------------------

``make signoff SIGNOFF_ARGS=--record`` at commit af24f63 with this layout under
``build/flow/results/asap7/hondo_pd/eco``, both modes and every corner; it wrote
``runs/signoff.csv``::

    FAIL  drc          3 of 5 items passed, 622 s
            fail pending/rule/M6.W.2: nothing fails under the pending row hondo_pd:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row hondo_pd:drc:rule/V7.M7.EN.1: remove the row
    FAIL  slack        36 of 37 items passed, 173 s
            fail pending/*: nothing fails under the pending row hondo_pd:slack:*: remove the row
    FAIL  clocks       16 of 17 items passed, 957 s
            fail pending/slew/*: nothing fails under the pending row hondo_pd:clocks:slew/*: remove the row
    OPEN  electrical   7 of 13 items passed, 168 s
            fail slew/func/SS: 32 pins over; worst l2_pipe.data_group[0].stage_b_data[5]$_DFF_P_/D 0.4487 ns (at most 0.32), bridge.port_wdata[22]$_DFF_P_/SI 0.3855 ns (at most 0.32)
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row hondo_pd:record: remove the row
    figures: ... period_ns=1.149 setup_slack_ns=0.018293 hold_slack_ns=0.005253 ... power_mw=71.98 ...
    SIGNOFF FAIL hondo_pd (not signed off): 24 passed; failed: drc, slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed (lock, placement, size, grid, structure, design, macros, crossings,
equiv, parasitics, corners, rtl, lvs, bench, coverage, power, routing, gatesim, mutants, ir,
constrained, exceptions, sdc, goals). So the via stacks of ``flow/eco_pdn.tcl`` cleared both DRC
rules in the 50 windows that the deck ran on, the moved clock sink met the clock-pin slew, and
setup (+18.3 ps, ``eng2_ready`` to ``throttle.engine[2].held[4]``) and hold (+5.3 ps at FF) were
met. IR drop was 1.28% (8.99 mV). The four failed groups failed only on pending rows that
nothing failed under any more; those rows are gone from ``signoff/pending``.

Worst paths in sign-off's reports (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``)::

    setup SS  +18.3 ps  eng2_ready -> throttle.engine[2].held[4]$_SDFF_PN0_
    setup SS  +21.7 ps  eng2_ready -> throttle.engine[2].held[3]$_SDFF_PN0_
    setup SS  +22.8 ps  column[1].slice.output_stage.read_select[0]$_SDFFE_PN1P_ -> eng1_data[123]
    hold  FF   +5.3 ps  column[5].slice.lane_record[1].data_group[1].stored[41]$_DFF_P_ -> lane1.b1_x0_quotient[6]$_DFF_P_
    hold  FF   +6.0 ps  column[0].slice.output_stage.taken_last$_SDFF_PN0_ -> lane0.b1_culled$_DFF_P_

The project's own checks in the same target passed::

    slvt 4320 of 59365 cells, 7.3%
    utilization 58.2% of the core
    clk_core WC: insertion 308.3 ps over 11503 registers, 3986 port registers, worst +43.4 ps (l2_pipe.data_group\[7\].stage_a_data\[34\]$_DFF_P_)
    clk_core BC: insertion 181.2 ps over 11503 registers, 3986 port registers, worst +23.5 ps (l2_pipe.data_group\[7\].stage_a_data\[34\]$_DFF_P_)
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked

The slow pins that are left
---------------------------

The 32 pins at SS lie on seven nets. Read on the final database with its SPEF, and again with
the repair's own estimate (``estimate_parasitics -placement`` with the kit's wire RC) in a
separate session at SS::

    net           driver           loads   box (um)   estimated   extracted
    net9552       BUFx3 (place)        1      156.4    214 ps      449 ps   stage_b_data[5]/D
    scan_in_15    BUFx4 (port)         1      151.5    188 ps      386 ps   port_wdata[22]/SI
    net9199       BUFx10 (place)      57       45.1    103 ps      385 ps   _59710_/B

The extracted net9552 has 5.7 kOhm and 35 fF against about 5.0 kOhm and 27 fF estimated, and
``place9553/Y`` (144 ps) reaches the D pin at 449 ps after 146 ps of wire delay. The repair
judges a net that it has buffered by the estimate, under which these nets met the limit, so
they were left. Round 2 (``flow/eco_round.tcl``, ``make eco2``) splits every load pin above
280 ps of extracted slew behind a buffer halfway between the driver and those pins. A trial of
it on this layout (``make eco2-trial``, no route) split 30 nets and reported 103 cells added,
while ``RSZ-0032`` reported 34 hold buffers; ``repair_design`` repaired no net and
``repair_timing`` found no setup violation. The instance lists of round 2's input and of its
legalized database (``6_0_eco_placed.odb``), compared by name, give the 103: 30 ``eco_split_*``
(``BUFx4f_ASAP7_75t_L``) and 73 ``hold*`` (``HB4xp67_ASAP7_75t_R``). Why the hold repair
reports 34 for 73 cells was not read in its source.

Own checks on bad inputs
------------------------

``make check-final-bad`` on this layout, at commit 9a9c082::

    FAIL slvt: 38.2% of the cells are SLVT, above 28%                                     (slvt_heavy)
    FAIL skew: l2_pipe.data_group\[0\].stage_a_data\[0\]$_DFF_P_ at WC is -287.3 ps from the mean, beyond the tree's 55 ps
    FAIL utilization: 74.7% of the core, above 70%                                        (cell_bloat_8000)
    FAIL period: clk_core has 1149.0 ps, not 1111                                         (fixed_period)
    SCAN FAIL: 422 of 14007 bits wrong                                                    (scan_chain_cut)
    utilization 64.4% of the core                                                         (cell_bloat)
    cell_bloat passed, but must fail

Every case failed as it must except ``cell_bloat``, the listed miss, so the target ended in an
error as intended. Before, on run 3's layout:

``make -o eco check-final-bad ECO_RESULTS=<run 3's results>`` was run on run 3's final layout
before the ECO's existed. The chain-cut case had never run: the shift simulation's recipe
spans several lines and broke inside the shell's ``if``, so it now has a one-line form. Results::

    FAIL slvt: 38.2% of the cells are SLVT, above 28%
    FAIL skew: l2_pipe.data_group\[0\].stage_a_data\[0\]$_DFF_P_ at WC is -289.8 ps from the mean, beyond the tree's 55 ps
    FAIL utilization: 74.6% of the core, above 70%            (cell_bloat_8000)
    SCAN FAIL: 422 of 14007 bits wrong                         (scan_chain_cut)
    utilization 64.3% of the core                              (cell_bloat: passed, a listed miss)

What is open
------------

Slew on the seven nets above (round 2). ``make views`` has not run on this layout.
