Run 6: slew and hold rounds with a route of the changed nets only
==================================================================

Run 5 left one pin over the 320 ps slew limit at SS on the 870 MHz layout,
``l2_pipe.data_group[1].stage_b_data[9]$_DFF_P_/D`` at 335 ps, at the far end of a 146 um net
(``net9619``) from ``place9620`` that runs down to the die's bottom edge on M5 and along it on
M4 (runs/r05_eco2.rst). A swap round cannot buffer it, and a route of the changed nets that kept
the other wires routable had taken 25 minutes an iteration. This run is two rounds of
``flow/eco_slew.tcl`` (commit f955b09) on round 4's layout, each in its own flow variant:

- round 5, ``make eco5``, on round 4's layout (``eco4``);
- round 6, ``make eco6``, on round 5's layout; its layout is the 870 MHz revision's final one;
- the 900 MHz round, ``make eco900``, again on the new final layout.

Each round splits every net with a load pin over 280 ps (``HONDO_ECO_SPLIT_SLEW``) behind a
``BUFx4f`` at the midpoint of driver and loads, gives the endpoints under the 8 ps hold margin
delay cells (``repair_timing -hold``), legalizes the new cells alone, and routes only the nets of
new and changed cells. Every other net is held for the route: its wire is detached, its shapes
are copied into a special wire, its route guides go, and the net is marked special, which the
detailed router reads as fixed metal. After the route each held net gets its own wire object
back, and the script stops if a net with two pins or more has no wire (FLW-0051), if the
router's violation report is missing (FLW-0062) or lists a violation (FLW-0061).

.. image:: r06_eco5.png

The picture is round 6's final database (``6_final.def`` of the variant ``eco6``), drawn by
``scripts/layout_png.py`` at 600 pixels. At this size the rounds' 34 new cells and 68 net routes
are not visible; the placement and the other wires are run 5's.

Getting the held route to run
-----------------------------

Three tries of round 5 stopped before the version that the rounds use, from 06:55 UTC:

1. The router read the held nets' route guides and stopped with ``DRT-0218`` (guide not connected
   to design): a special net has no pins for its guides to join. The script now clears them.
2. The route itself converged (59 violations after the first iteration, none after the second,
   2 minutes 18 s on eight threads), and the router then stopped with signal 11 in
   ``dbITerm::setAccessPoint`` while writing its result. Its pin access had run only for the
   pins of the nets that it routes, against the access points that the database stored from the
   earlier routes. The script now removes the stored access points (31,432) before the route; the
   router writes new ones for the pins that it routes.
3. The round then ran through, with splits only, and timed on its own extraction it left hold at
   -4.2 ps at SS (below). The hold repair was added, and round 6 was added to repair what round
   5's route changes in turn.

Round 5
-------

From 07:09 UTC on eight threads, about 12 minutes with the final report and GDS. The split took
15 nets, 14 of them single-load nets into L2 stage B (``stage_b_data``) in a column near
x = 100 um, the 15th ``scan_in_12__buffered``::

    ECO split net9619: 1 of 1 loads, worst 335.3 ps, buffer at (101.2, 17.8) um
    ECO split scan_in_12__buffered: 1 of 1 loads, worst 318.1 ps, buffer at (78.5, 119.3) um
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    ECO cells: 32 added (15 splits), 0 resized, 0 removed
    ECO nets: 64 to route again
    ECO held nets: 60057 (1186513 shapes, 0 widened by one unit)
    ECO stored access points removed: 31432
    ECO route violations: 0

The detailed route took 3 minutes 9 s (92, 4, 4 and then 0 violations). ``check_antennas``
found no net or pin violation. Timed on the round's extraction::

    ECO after
    worst slack max 14.75
    worst slack min -4.19
    max slew violation count 0

The hold miss is at SS, from ``scan_in[14]`` through ``scan_in_14__port_buffer`` to
``regs.read_value[3]$_SDFFCE_PP0P_/SI``. That net's wire did not change, but in round 4's
extraction it had 13.7 fF of coupling to ``scan_in_12__buffered``, which ran beside it; the split
rerouted that net, and the coupling fell to 5.4 fF, the net from 23.0 to 15.4 fF, and the SI
slew at SS from 245 to 148 ps. The arrival came 29 ps earlier, and hold went from +24.2 to -4.2 ps.

Round 6
-------

Round 6 ran the same script on round 5's layout, from 07:22 UTC::

    ECO split net9675: 1 of 1 loads, worst 283.2 ps, buffer at (100.1, 22.4) um
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    ECO cells: 2 added (1 splits), 0 resized, 0 removed
    ECO nets: 4 to route again
    ECO held nets: 60119 (1188016 shapes, 0 widened by one unit)
    ECO route violations: 0
    ECO after
    worst slack max 14.76
    worst slack min 5.58
    max slew violation count 0

``net9675`` was at 283.2 ps after round 5's route, over the 280 ps split threshold. The hold
repair added one cell and left the three endpoints above zero but under its 8 ps margin. Across
both rounds the layout gained 16 ``BUFx4f_ASAP7_75t_L`` and 18 ``HB4xp67_ASAP7_75t_R`` cells
(59,468 to 59,502 cells); the other cells were locked while the new ones were legalized, and
the two rounds routed 64 and 4 nets. Timed on the
flow's extraction of round 6, the slowest input pin is ``place10129/A`` at 280.0 ps at SS.

The 900 MHz round
-----------------

``make eco900`` on round 6's layout (07:28 to 07:34 UTC) chose the same two swaps as on round 4's,
``_61217_`` (OA222x2) and ``_72519_`` (NOR2x1) to SL, and read +7.17 ps of setup at 1,111 ps
and +5.58 ps of hold on its own extraction.

Sign-off
--------

The first runs of both configurations, from 07:35 UTC with ``--record`` (seven cores each, side
by side), failed electrical only because their pending rows for slew had nothing left under
them::

    fail pending/slew/*: nothing fails under the pending row hondo_pd:electrical:slew/*: remove the row

The two rows were removed from signoff/pending, and both ran again from 07:56 UTC with
``--record``::

    SIGNOFF PASS hondo_pd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hondo_pd_900 (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

============================  =========================  =========================
figure                        870 MHz (``eco6``)         900 MHz (``eco900``)
============================  =========================  =========================
setup slack, SS, ``func``     +15.8 ps at 1,149 ps       +7.2 ps at 1,111 ps
hold slack, worst corner      +5.6 ps                    +5.6 ps
slew                          no pin over 320 ps         no pin over 320 ps
power                         72.0 mW                    72.8 mW
IR drop                       1.32% (9.23 mV)            1.36% (9.50 mV)
clock-pin slew                39.1 ps                    39.1 ps
[frozen] against ``eco6``     not applicable             2 cells resized, none
                                                         added, removed or moved,
                                                         no net rerouted
============================  =========================  =========================

The 900 MHz configuration stays open on the setup uncertainty alone: the limits file asks at
least 34.5 ps in ``func`` at any period, and the requirements give 3% of the period, 33.3 ps at
1.111 ns (signoff/pending). DRC ran on 50 of the die's 247 windows in both runs, as before.

``make signoff`` then ran ``check-final`` and ``scan-shift`` on round 6's layout and netlist:
SLVT 4,324 of 59,502 cells (7.3%), utilization 58.2%, port registers within +37.3 ps (WC) and
+25.2 ps (FF) of the mean, and ``SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked``.

``make check-final-900 scan-shift-900`` (the rest of ``make signoff-900``, run after the 870 MHz
scan shift, since both benches read ``build/scan/chains.txt``) passed on the 900 MHz layout and
netlist: SLVT 4,326 of 59,502 cells (7.3%), port registers within +37.3 ps (WC) and +25.2 ps (FF)
with the 1,111 ps SDC, and the same ``SCAN PASS`` line; this is the first scan shift on a
900 MHz netlist.

Release run
-----------

``signoff run signoff/hondo_pd.toml --release -j 7 --out build/signoff/release`` at commit
37114fd, from 08:38 UTC beside ``make views views-900``, without ``--record``, so that its
figures were compared with runs/signoff.csv::

    SIGNOFF PASS hondo_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` and ``make views-900`` wrote both revisions' LEF, Liberty at SS and FF, netlist,
SDC, GDS and SPEF under build/views and build/views_900 in the same window.

Bad inputs for the round
------------------------

``make eco-slew-bad`` ran the round on copies of round 6's layout, in the variant ``ecoslewbad``,
with each case of ``flow/eco_slew_bad.tcl`` (08:17 to 08:22 UTC, eight threads). Each
stopped on its check, and none printed ``ECO complete``::

    [ERROR FLW-0062] the detailed router wrote no violation report
    [ERROR FLW-0061] the route of the changed nets left 1 violations (6_0_eco_drc.rpt)
    ECO bad input: the wire of _00000_ is not attached again
    [ERROR FLW-0051] the ECO left 1 nets without wires: _00000_

The check FLW-0060 (a held via with no definition) has no bad input: the held wires of this
layout use only the kit's vias, and no case here builds one without a definition.
