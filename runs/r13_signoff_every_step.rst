Run 13: both sign-off targets with every step, on layouts rebuilt from an empty build folder
============================================================================================

``make signoff`` and ``make signoff-900`` now run the command, the layout scripts and the RTL
scripts (run 12). This run is the first in which each target ran with every step, on layouts that
a fresh clone built from committed files in an empty build folder. Both targets passed. Each step
printed its verdict line, and every figure equals that of run 10.

The RTL, the constraints and the flow are those of run 10 (stage hashes ``eco6``
4ef256f18def2564, ``eco900`` e8c120ae74eb53ed). The clone stood at commit 94064db, which is the
commit of run 12's record. The commits of this record change documents and comments only.

Rebuild
-------

The clone (/var/cache/hondo_pd/release) started from d149cba with an empty build folder at 16:10
UTC on 2026-12-26, on the Makefile's eight threads, and was moved forward to 94064db, with the
same stage hashes. Run 12 ended in round 2's route. The build folder came back, so ``make eco900``
went on from there at 22:00. The round's recipe removes its own results first, so round 2 ran
again from its start. Every other stage is the one that run 12 built. Round 2 onwards, all
times in UTC:

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - report
   * - round 2 (split of the slow nets, full route)
     - 00:01, 2026-12-27
     - ``ECO cells: 103 added``; route 24,339, 4,124, 2,930, 122, 0 violations; ``worst slack
       max -13.59``, ``worst slack min 3.97`` (as run 5)
   * - round 3 (one threshold-voltage swap)
     - 00:10
     - ``1 swapped``; ``worst slack max 14.07``
   * - round 4 (three driver swaps)
     - 00:18
     - ``3 swapped``; ``worst slack max 14.07``, ``worst slack min 3.97``
   * - round 5 (15 splits, hold repair, route of the changed nets)
     - 00:28
     - ``32 added``; route 92, 4, 4, 0; ``worst slack max 14.75``, ``worst slack min -4.19``
   * - round 6 (870 MHz final layout)
     - 00:36
     - ``2 added``; route 6, 0; ``worst slack max 14.76``, ``worst slack min 5.58``
   * - 900 MHz round
     - 00:42
     - ``2 swapped``; ``worst slack max 6.07``, ``worst slack min 5.58``

These are the ECO rounds' own reports, before sign-off. The placement map of the rebuilt
870 MHz layout (``make unit-picture``) is byte for byte the picture of run 10
(runs/r10_units.png, MD5 eaba4e1494250a7961509a80f40ae49a). That is why this record adds no new
picture.

make signoff
------------

The target ran from 00:43 to 01:27 (44 min). ``make views`` and ``make views-top`` ran beside it
on four threads each. The step verdicts, with the command's group lines shortened to the
last ones::

    PASS  gatesim      24 of 24 items passed, 861 s
    PASS  ir           2 of 2 items passed, 880 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hondo_pd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: signoff run signoff/hondo_pd.toml pass
    check_final: pass at WC
    check_final: pass at BC
    signoff: check-final pass
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked
    signoff: scan-shift pass
    xcheck: 258 core cycles checked, 0 unknown
    XCHECK PASS
    signoff: xcheck pass
    WB_DEPTH 2 prims_per_kcycle 2000
    WB_DEPTH 3 prims_per_kcycle 2000
    WB_DEPTH 4 prims_per_kcycle 2000
    WB_DEPTH 5 prims_per_kcycle 2000
    WB_DEPTH 6 prims_per_kcycle 2000
    signoff: sim-depths pass
    signoff: formal pass

Each depth's line was followed by ``THROUGHPUT PASS``. ``formal`` ran four tasks at a time. Every
task ended ``DONE (PASS, rc=0)``:

.. list-table::
   :header-rows: 1

   * - task
     - time
   * - safe_wb2, safe_wb6 (abc pdr)
     - 131 s, 351 s
   * - drain_wb2, drain_wb6
     - 323 s, 711 s
   * - bound_wb2, bound_wb6 (induction)
     - 3 s, 3 s
   * - cover_wb2, cover_wb6
     - 17 s, 34 s
   * - bridge_prove (abc pdr), bridge_cover
     - 6 s, 1,050 s

The final checks counted 4,324 SLVT cells of 59,502 (7.3%), 58.2% utilization, and at SS the
``clk_core`` port registers within +37.3 ps of the mean arrival (55 ps allowed).

The command reads the lock only beside the specification's folder, which the clone does not have,
so ``lock`` is not applicable there. Run 10's sign-offs ran in the checkout and counted it among
29 groups. ``signoff run signoff/hondo_pd.toml --only lock`` and the same for
signoff/hondo_pd_900.toml, each with its own ``--out``, passed in the checkout at the same
commit::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lock         1 of 1 items passed, 0 s

A second ``make signoff`` started in the checkout at 01:24, on the clone's layouts, so that one
run would show the lock group as well. Beside ``make signoff-900`` in the clone, the load reached
35 on the 15 cores. That run was stopped at 01:32, in its routing group, and it gave no verdict.

make signoff-900
----------------

The target ran from 01:27 to 02:09 (42 min) on ``eco900``::

    PASS  frozen       6 of 6 items passed, 475 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hondo_pd_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: signoff run signoff/hondo_pd_900.toml pass
    check_final: pass at WC
    check_final: pass at BC
    signoff: check-final-900 pass
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked
    signoff: scan-shift-900 pass
    xcheck: 258 core cycles checked, 0 unknown
    XCHECK PASS
    signoff: xcheck pass
    WB_DEPTH 2 prims_per_kcycle 2000
    ...
    WB_DEPTH 6 prims_per_kcycle 2000
    signoff: sim-depths pass
    signoff: formal pass

The RTL steps ran in full again, each depth followed by ``THROUGHPUT PASS``. The Verilator
builds of ``sim-depths`` were up to date from ``make signoff``, and only the runs were repeated.
Every ``formal`` task ended ``DONE (PASS, rc=0)`` again: safe_wb2 102 s, safe_wb6 306 s,
drain_wb2 288 s, drain_wb6 508 s, bound_wb2 1 s, bound_wb6 2 s, cover_wb2 11 s, cover_wb6 17 s,
bridge_prove 5 s and bridge_cover 683 s. The final checks counted 4,326 SLVT cells of 59,502
(7.3%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 870 MHz (``eco6``)
     - 900 MHz (``eco900``)
     - run 10
   * - setup slack, SS, ``func``
     - +15.8 ps (15.846) at 1,149 ps
     - +6.1 ps (6.071) at 1,111 ps
     - +15.8 ps, +6.1 ps
   * - hold slack (FF)
     - +5.6 ps (5.577)
     - +5.6 ps
     - +5.6 ps, +5.6 ps
   * - power
     - 71.98 mW, 53.23 mW of it in the SRAMs
     - 72.81 mW
     - 72.0 mW, 72.8 mW
   * - static IR drop
     - 1.318% (9.23 mV)
     - 1.356% (9.50 mV)
     - 1.318%, 1.356%
   * - wire length
     - 565,149 um
     - 565,149 um (swaps only)
     - the same
   * - placed cells, utilization
     - 59,502, 58.2%
     - 59,502, 58.2%
     - the same
   * - clock slew at the pins (TT), port skew
     - 39.1 ps, 37.2 ps
     - 39.1 ps, 37.2 ps
     - the same
   * - synthesis cells (size group)
     - 48,369
     - 48,369
     - 48,369 (run 12)

Hand-off views of the rebuilt layouts
-------------------------------------

``make views`` (870 MHz, 00:43 to 01:00) and ``make views-900`` (01:18 to 01:35) wrote each set
from its final database with the measured tables, one corner a session. Their own checks passed.
The figures are those of run 11's base-layout views, apart from the layouts' own arrivals::

    views_tables: 4076 input checks at 7 transitions from 0 to 320 ps
    views_tables: early arrival below the late one: 8.4 to 306.8 ps (most eng1_data[106] fall at 1.44 fF)
    check_views: 2682 delay arcs, fast over slow from 0.522 to 0.652
    check_views: pass
    sdc_view: .../views/hondo_pd_func.sdc stands alone, func at 1149 ps, 1093 set_driving_cell, 1337 set_load, ...
    check_pin_order: LEF .../views/hondo_pd.lef: 2430 signal pins in the order of flow/hondo_pd.pins
      (north 624, south 780, west 513, east 513), supply pins left out (2)

``make views-top`` compared a top that holds only the 870 MHz views with flat timing of the final
database. With an ideal edge at every input, every port was within 1 ps at both corners (worst
0.13 ps, ``l2_out_data[278]`` hold at FF). With the SDC's ``BUFx2`` on the inputs, one input
fell outside the 6 ps bound that the target sets for that case, so the target failed::

    hold  prim_in_data[0]        flat  -177.889 model  -170.732 difference    7.157
    setup prim_in_data[0]        flat   989.366 model   983.861 difference   -5.505
    hold  eng2_ready             flat  -114.021 model  -108.995 difference    5.026
    FAIL views_top: WC prim_in_data input hold: 1 of 512 ports outside the bound, worst prim_in_data[0] by 7.157 ps against -6.0 to 6.0 ps
    FAIL views_top: BC prim_in_data input hold: 1 of 512 ports outside the bound, worst prim_in_data[0] by 6.865 ps against -6.0 to 6.0 ps
    FAIL views_top: BC prim_in_data input setup: 1 of 512 ports outside the bound, worst prim_in_data[0] by -6.062 ps against -6.0 to 6.0 ps

The views are optimistic for hold at ``prim_in_data[0]`` by 7.2 ps under the ``BUFx2`` driver.
On the base layout the same port read 2.9 ps, and the worst was an ``eng*_ready`` input at
4.9 ps (run 11). The final layout was routed again in full in rounds 1 and 2. In its SPEF, the net from ``prim_in_data[0]`` to its one input buffer carries 16.3 fF,
9.6 fF of it coupled to one neighbouring net. The typical ``prim_in_data`` net carries under
1 fF. A top lumps the pin's capacitance on its driver, and flat timing sees the wire between
them, so the longest input wire differs most. The cause is read from the SPEF only. The views
were not changed, and the bound stays at 6 ps. This is a listed miss of the views, not of
sign-off.

``make views-top-900`` compared the 900 MHz views in the same way and gave the same differences to
0.01 ps. It failed on the same port::

    views_top WC: every port within 1.0 ps of flat timing
    views_top BC: every port within 1.0 ps of flat timing
    FAIL views_top: WC prim_in_data input hold: 1 of 512 ports outside the bound, worst prim_in_data[0] by 7.157 ps against -6.0 to 6.0 ps
    FAIL views_top: BC prim_in_data input hold: 1 of 512 ports outside the bound, worst prim_in_data[0] by 6.864 ps against -6.0 to 6.0 ps
    FAIL views_top: BC prim_in_data input setup: 1 of 512 ports outside the bound, worst prim_in_data[0] by -6.062 ps against -6.0 to 6.0 ps

doc/integration.rst gives the table of both corners and the margins that a top should leave.

Bad inputs of the views and CI
------------------------------

On the rebuilt layouts, from 02:09, each bad input of the views' checks failed as it must, so each
target passed. ``make pin-order-bad`` found the two swapped pins in the written pin file.
``make views-bad`` found the driving cells and the loads left in, and the SDC without its loads.
``make views-top-bad`` failed on all four bad inputs::

    FAIL views_top: BC prim_in_data input hold: 450 of 512 ports outside the bound, worst prim_in_data[0] by -86.774 ps against -1.0 to 1.0 ps
    FAIL views_top: BC eng*_data output hold: 768 of 768 ports outside the bound, worst eng1_data[106] by 208.803 ps against -1.0 to 1.0 ps
    FAIL views_top: BC scan_out output setup: 16 of 16 ports outside the bound, worst scan_out[9] by 15.759 ps against -1.0 to 1.0 ps
    FAIL views_top: WC l2_in_data input setup: 306 of 512 ports outside the bound, worst l2_in_data[213] by 11.974 ps against -6.0 to 6.0 ps

``.ci/run`` on a fresh clone of 8b5f641 (this record's first commit), with an empty HOME, passed
in 541 s.

Release bars
------------

``make release-bars`` ran both configurations again with ``--release``, each with its own
``--out``, on the rebuilt layouts in the clone at 94064db, from 02:23 to 02:54 (the commit of
this record changes no stage's input)::

    SIGNOFF PASS hondo_pd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hondo_pd_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

So every step of ``make release`` has now run on the rebuilt layouts, one target at a time. All of
them pass except ``views-top`` and ``views-top-900``, which fail on ``prim_in_data[0]`` as above.

Not run
-------

- ``make release`` as one target. It would fail on ``views-top`` and ``views-top-900``. Release
  1.0 is not made.
