Run 14: a buffer at the prim_in_data[0] pin (ECO round 7), both revisions signed off again
==========================================================================================

Run 13 left ``make views-top`` and ``make views-top-900`` failing on one port. Under the SDC's
``BUFx2`` driver the views read the hold of ``prim_in_data[0]`` 7.2 ps optimistic at SS, over
the comparison's 6 ps bound. This run found the cause in the layout, mended it with a scripted
ECO round on the routed database, and ran every step of a release on the new layouts. Every step
that ended passed. The 900 MHz release bars were stopped by mistake before their verdict, and
round 8 (run 15) then changed the layouts again.

All times are UTC on 2026-12-27. The build folder is the one that run 13 rebuilt from an empty
folder (rounds 1 to 6 and the 900 MHz round). Round 7 and the new 900 MHz round ran in it from
committed files, at commit 684d5f7 (stage hashes ``eco7`` 65817550864a4b33, ``eco900``
0d26a6c5fa03b41d), on the Makefile's eight threads.

Cause
-----

In round 6's final database the input buffer of ``prim_in_data[0]`` (``input1304``,
``BUFx2_ASAP7_75t_L``) stood at (94.2, 108.3) um, 93.5 um from its pin at (14.8, 122.2) um on
the north edge. The port is the valid bit of slot 0. It feeds the slot's four clock gates, the
slot-valid register and the ready logic beside the input stage, and the placer had drawn the
buffer to them. The SPEF gave the port's net 16.3 fF, 9.6 fF of it coupled. A top that reads the
views lumps that capacitance on its driver, where the block's own timing sees the wire's
resistance shield part of it (doc/integration.rst, Limits of the views), so the longest input
wire differs most.

A scan of every port's net by the distance from its pin to its farthest cell pin found five
inputs beyond 30 um: ``prim_in_data[0]`` (93.5 um), ``eng1_ready`` (60.5), ``eng0_ready``
(52.7), ``eng2_ready`` (50.8) and ``eng4_ready`` (32.7). The ready inputs carry the worst setup
paths at 1,111 ps (``eng2_ready`` +6.1 ps, ``eng0_ready``, ``eng1_ready`` and ``eng4_ready``
+21 to +23 ps in run 13's sign-off at SS), where a buffer would add its delay, and the views
read them within 5.1 ps. ``prim_in_data[0]`` had +130.6 ps of setup at 1,111 ps. Only it got a
buffer.

Round 7
-------

``flow/eco_port.tcl`` puts a ``BUFx4f_ASAP7_75t_L`` beside each input pin of
``ECO7_PORT_BUFFERS`` and lets it drive the port's old loads. ``flow/eco_route_changed.tcl`` then
legalizes the new cell with every other cell locked and routes only the changed nets, with every
other net held as fixed special wiring. These are the steps of ``flow/eco_slew.tcl`` after its
hold repair, which stays as rounds 5 and 6 ran it so that their stage hashes hold. The round's
report (build/flow/eco7.txt)::

    ECO before
    worst slack max 14.76
    worst slack min 5.58
    ECO port prim_in_data[0]: 1 loads, the farthest 93.5 um from the pin, buffer at (14.8, 120.0) um
    ECO cells: 1 added, 0 resized, 0 removed
    ECO port prim_in_data[0]: buffer eco7_port_017432 2.3 um from the pin
    ECO nets: 2 to route again
    ECO held nets: 60124 (1188158 shapes, 0 widened by one unit)
    ECO route violations: 0
    ECO after
    worst slack max 14.76
    worst slack min 5.58
    ECO complete

After extraction the port's net holds 1.22 fF (0.22 fF of wire), and the buffer's output net
14.7 fF up to ``input1304``. The first attempt stopped at the script's last report, after the
layout had been written: ``report_net`` was given a net object where it takes a name. The
script was mended and the round ran again from its start, ending at 03:53 with the report
above.

``make eco-port-bad`` ran the round's checks on five bad inputs, on copies of round 6's layout
in the variant ``ecoportbad``, on four threads beside the first attempt (03:42 to 03:50). Each
stopped the round as it must::

    no_report: stopped on FLW-0062, as it must
    violation: stopped on FLW-0061, as it must
    unwired: stopped on FLW-0051, as it must
    far: stopped on FLW-0064, as it must
    output: stopped on FLW-0065, as it must

The first three break the shared route steps through ``flow/eco_slew_bad.tcl``. ``far`` asks
for the buffer within 0 um of its pin, and ``output`` names ``eng0_valid``. The first three
cases ran before the last report was mended, which comes after every check.

The 900 MHz round (03:54 to 04:00) chose the same two swaps as in runs 8 and 13 (``_61217_`` to
``OA222x2_ASAP7_75t_SL``, ``_72519_`` to ``NOR2x1_ASAP7_75t_SL``), and its report gave
``worst slack max 6.14`` and ``worst slack min 5.58``.

make signoff
------------

The target ran in the checkout from 04:00 to 04:31 (31 min), with ``make views`` and then
``make views-top`` beside it on four threads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 619 s
    PASS  drc          3 of 3 items passed, 729 s
    PASS  ir           2 of 2 items passed, 801 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hondo_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: signoff run signoff/hondo_pd.toml pass
    check_final: pass at WC
    check_final: pass at BC
    signoff: check-final pass
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked
    signoff: scan-shift pass
    xcheck: 258 core cycles checked, 0 unknown
    signoff: xcheck pass
    WB_DEPTH 2 prims_per_kcycle 2000
    ...
    WB_DEPTH 6 prims_per_kcycle 2000
    signoff: sim-depths pass
    signoff: formal pass

Every ``formal`` task ended ``DONE (PASS, rc=0)``: safe_wb2 127 s, safe_wb6 211 s, drain_wb2
232 s, drain_wb6 404 s, bound_wb2 1 s, bound_wb6 2 s, cover_wb2 9 s, cover_wb6 15 s,
bridge_prove 5 s and bridge_cover 563 s. The final checks counted 4,324 SLVT cells of 59,503
(7.3%), 58.2% utilization, and the ``clk_core`` port registers within +37.3 ps (SS) and +25.2 ps
(FF) of the mean arrival.

make signoff-900
----------------

From 04:31 to 05:03 (32 min), with ``make views-900`` and then ``make views-top-900`` beside
it::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 175 s
    SIGNOFF PASS hondo_pd_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: signoff run signoff/hondo_pd_900.toml pass
    signoff: check-final-900 pass
    signoff: scan-shift-900 pass
    signoff: xcheck pass
    signoff: sim-depths pass
    signoff: formal pass

``[frozen]`` now starts from ``eco7``. The ``formal`` tasks passed again: safe_wb2 108 s,
safe_wb6 235 s, drain_wb2 230 s, drain_wb6 421 s, bound_wb2 1 s, bound_wb6 2 s, cover_wb2 9 s,
cover_wb6 18 s, bridge_prove 4 s and bridge_cover 594 s. The final checks counted 4,326 SLVT
cells of 59,503.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 870 MHz (``eco7``)
     - 900 MHz (``eco900``)
     - run 13
   * - setup slack, SS, ``func``
     - +15.9 ps (15.916) at 1,149 ps
     - +6.1 ps (6.138) at 1,111 ps
     - +15.846 ps, +6.071 ps
   * - hold slack (FF)
     - +5.6 ps (5.577)
     - +5.6 ps (5.577)
     - the same
   * - power
     - 71.98 mW, 53.23 mW of it in the SRAMs
     - 72.81 mW
     - the same
   * - static IR drop
     - 1.318% (9.23 mV)
     - 1.356% (9.50 mV)
     - the same
   * - wire length
     - 565,149 um
     - 565,149 um
     - the same to the um
   * - placed cells, utilization
     - 59,503, 58.2%
     - 59,503, 58.2%
     - 59,502
   * - clock slew at the pins (TT), port skew
     - 39.1 ps, 37.2 ps
     - 39.1 ps, 37.2 ps
     - the same

Setup improved by 0.07 ps at each clock. The worst paths did not change, and the cause was not
traced further. The ``record`` group found the figures within 2% of runs/signoff.csv, which was
not renewed.

Views
-----

``make views`` (03:54 to 04:10) and ``make views-900`` (04:31 to 04:48) wrote both sets from the
new layouts, one corner a session, and their own checks passed::

    check_views: 2682 delay arcs, fast over slow from 0.522 to 0.652
    check_views: 2682 delay arcs, fast over slow from 0.527 to 0.646
    sdc_view: .../views/hondo_pd_func.sdc stands alone, func at 1149 ps, 1093 set_driving_cell,
      1337 set_load, 6 set_timing_derate, 2178 set_input_delay, 2674 set_output_delay
    check_pin_order: LEF .../views/hondo_pd.lef: 2430 signal pins in the order of
      flow/hondo_pd.pins (north 624, south 780, west 513, east 513), supply pins left out (2)

The 900 MHz set gave 0.522 to 0.659 for the late arcs and the same pin order. The clock-tree arcs
are unchanged (``clk_core`` 194.5 / 318.4 ps at SS).

``make views-top`` (04:10 to 04:14) and ``make views-top-900`` (04:48 to 04:51) passed in all
four cases each. Model minus flat slack in ps over the 2,427 timed ports of the 870 MHz views,
with the classes that bound each case:

.. list-table::
   :header-rows: 1

   * - case
     - setup (min, max)
     - hold (min, max)
     - worst input
     - ``prim_in_data`` (hold, max)
   * - SS, ideal edges
     - -0.08, +0.07
     - -0.08, +0.08
     - within 0.01
     - 0.00
   * - FF, ideal edges
     - -0.11, +0.12
     - -0.09, +0.13
     - within 0.01
     - 0.00
   * - SS, ``BUFx2``
     - -4.71, +0.07
     - -0.08, +5.03
     - ``eng2_ready``, hold +5.03
     - +1.63
   * - FF, ``BUFx2``
     - -4.59, +0.12
     - -0.09, +4.71
     - ``eng2_ready``, hold +4.71
     - +0.75

``prim_in_data[0]`` itself now reads +1.12 ps for hold at SS and +0.53 ps at FF under the
driver, where run 13 read +7.16 and +6.87 ps. The worst inputs other than the ready ones are
``l2_in_data[437]`` (+1.74 ps, SS) and ``prim_in_data[391]`` (+1.64 ps). The 900 MHz views gave
the same to 0.01 ps, except the setup of ``eng2_ready`` under the driver at SS, -3.62 ps there
against -4.71 ps. Which of that port's paths the views and flat timing each took at the two
clocks was not read.

Bad inputs
----------

``make views-bad``, ``make views-top-bad`` and ``make pin-order-bad`` (04:51 to 04:53) failed
each bad input as they must::

    views: FAIL 1093 set_driving_cell commands left on the inputs
    views: FAIL 1337 set_load commands left on the outputs
    FAIL views_top: BC prim_in_data input hold: 450 of 512 ports outside the bound, worst
      prim_in_data[0] by -68.447 ps against -1.0 to 1.0 ps
    FAIL views_top: BC eng*_data output hold: 768 of 768 ports outside the bound, worst
      eng1_data[106] by 208.803 ps against -1.0 to 1.0 ps
    FAIL views_top: BC scan_out output setup: 16 of 16 ports outside the bound, worst
      scan_out[9] by 15.759 ps against -1.0 to 1.0 ps
    FAIL views_top: WC l2_in_data input setup: 306 of 512 ports outside the bound, worst
      l2_in_data[213] by 11.974 ps against -6.0 to 6.0 ps
    FAIL pin_order: written .../pins_bad/swapped.pins: north edge: 2 pins out of place, ...

The functional SDC without its loads failed its own check too.

Release bars
------------

``make release-bars`` started at 05:03. The 870 MHz run with ``--release`` ended at 05:18::

    SIGNOFF PASS hondo_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 900 MHz run with ``--release`` was stopped at about 05:25, after 18 of its groups had
reported with none failed, and gave no verdict.
It had been started in one shell job with the DRC draws below, and stopping those draws by
their process group stopped it too. Run 15 ran the release bars again on its own layouts.

DRC over more of the die
------------------------

``make -j2 drc-coverage`` started at 05:03 on ``eco7``'s GDS, two draws at a time on three
threads each. Seeds 1 to 4 passed (``PASS  drc  3 of 3 items passed``, 580 to 625 s each).
The target was stopped at about 05:25 in seeds 5 and 6, because round 8 (run 15) was to change the
final layout again, and no coverage tally was made.

Layout picture
--------------

.. image:: r14_units.png

``make unit-picture`` (04:11) drew ``eco7`` as a placement map, with the legend of run 10's
record. It differs from run 10's map by the one new buffer, at the north-west corner.

Not run
-------

- ``make release`` as one target, and a rebuild of round 7 from a fresh clone. Rounds 1 to 6 of
  this build folder were rebuilt from empty in runs 12 and 13.
- ``make drc-coverage`` past seed 4 and ``make drc-coverage-900``. Each layout's own sign-off
  draw passed.
- The 900 MHz release bars (stopped, above).
- ``make eco-slew-bad``, whose script did not change.
