Run 15: a buffer at the eng2_ready pin (ECO round 8), both revisions signed off again
=====================================================================================

Run 14's buffer at ``prim_in_data[0]`` gave that port 11.6 ps more setup at 1,111 ps in
sign-off (+130.6 to +142.2 ps), against the delay of the added stage that the Makefile had
expected. The buffer drives the long wire inside the block faster than the SDC's ``BUFx2`` at
the pin did. ``eng2_ready``, whose paths are the worst at 1,111 ps (+6.1 ps in run 14), runs
50.8 um from its pin to its input buffer. This run tried buffers at the four ready inputs that
run over 30 um, kept the one that helped, and signed off both revisions on the new layouts.

All times are UTC on 2026-12-27, in the build folder of runs 13 and 14, on the inputs of commit 15c3abc,
which were committed while the sign-offs ran (stage hashes ``eco8`` 6d0a69080450e8d0, ``eco900`` 7a3ee736f35da97e), on the Makefile's eight
threads unless given.

Trial
-----

The port round ran on round 7's layout in the scratch variant ``eco8trial`` (05:15 to 05:19,
three threads, no GDS), with ``HONDO_ECO_PORT_BUFFERS`` set to ``eng0_ready eng1_ready
eng2_ready eng4_ready``. Each buffer landed 2.2 to 3.0 um from its pin, and the route of the
eight nets left 0 violations. Each port's worst setup slack at 1,149 ps, timed in a plain
OpenROAD session at SS with the round's SDC and the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - port
     - from its pin to its buffer
     - round 7
     - trial
   * - ``eng0_ready``
     - 52.7 um
     - +43.32 ps
     - +43.38 ps
   * - ``eng1_ready``
     - 60.5 um
     - +44.30 ps
     - +33.95 ps
   * - ``eng2_ready``
     - 50.8 um
     - +20.25 ps
     - +30.97 ps
   * - ``eng4_ready``
     - 32.7 um
     - +42.50 ps
     - +31.42 ps

The same session read ``prim_in_data[0]`` +155.86 ps on round 6's layout and +167.42 ps on
round 7's, the 11.6 ps that sign-off had seen. The buffers cost ``eng1_ready`` and
``eng4_ready`` about 11 ps each, and did nothing for ``eng0_ready``. ``eng1_ready`` already has
an SLVT ``BUFx3`` as its input buffer. Why ``eng4_ready`` lost was not traced. Only
``eng2_ready`` went into round 8.

Round 8
-------

``make eco8`` (05:27 to 05:33) ran the port round on round 7's layout with ``eng2_ready``
(build/flow/eco8.txt)::

    ECO before
    worst slack max 14.76
    worst slack min 5.58
    ECO port eng2_ready: 1 loads, the farthest 50.8 um from the pin, buffer at (65.9, 2.0) um
    ECO cells: 1 added, 0 resized, 0 removed
    ECO port eng2_ready: buffer eco8_port_017433 2.7 um from the pin
    ECO nets: 2 to route again
    ECO route violations: 0
    ECO after
    worst slack max 14.76
    worst slack min 5.58
    ECO complete

The port's net fell from 11.8 fF to 1.4 fF, and the buffer's output net holds 5.3 fF. The same
plain session read ``eng2_ready`` +30.97 ps at 1,149 ps, and every other ready input as on
round 7.

The 900 MHz round (06:21 to 06:29, after the tomls moved to ``eco8``) started from
``worst slack max 1.99`` at 1,111 ps, where round 7's layout had given -1.18, and made one
swap, ``_61217_`` to ``OA222x2_ASAP7_75t_SL``, for ``worst slack max 8.37`` in its own report.
``_72519_``, the second swap of the earlier 900 MHz rounds, is no longer needed. The 900 MHz revision is
now round 8's layout with one cell swapped.

The 900 MHz round could start only at 06:21: a wait in the run's own script read for the end
of run 14's release bars, which had been stopped (run 14's record), and sat idle from 05:33 to
06:21 until that was seen.

make signoff
------------

The target ran in the checkout from 06:29 to 07:02 (33 min)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 787 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  drc          3 of 3 items passed, 960 s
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

Every ``formal`` task ended ``DONE (PASS, rc=0)``: safe_wb2 121 s, safe_wb6 213 s, drain_wb2
213 s, drain_wb6 405 s, bound_wb2 1 s, bound_wb6 2 s, cover_wb2 9 s, cover_wb6 18 s,
bridge_prove 5 s and bridge_cover 619 s. The final checks counted 4,324 SLVT cells of 59,504
(7.3%), 58.2% utilization, and the ``clk_core`` port registers within +37.3 ps (SS) and +25.2 ps
(FF) of the mean arrival. Setup at 1,149 ps rose from +15.9 to +19.1 ps. The worst path of
run 14 was not read, so which change moved it is not known; the worst path from ``eng2_ready``
now has +26.6 ps at SS.

make signoff-900
----------------

From 07:02 to 07:38 (36 min), with ``make views-900``, ``make views-top-900`` and CI beside
it::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 171 s
    SIGNOFF PASS hondo_pd_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: signoff run signoff/hondo_pd_900.toml pass
    signoff: check-final-900 pass
    signoff: scan-shift-900 pass
    signoff: xcheck pass
    signoff: sim-depths pass
    signoff: formal pass

``[frozen]`` now starts from ``eco8``. The ``formal`` tasks passed again: safe_wb2 80 s, safe_wb6
232 s, drain_wb2 228 s, drain_wb6 389 s, bound_wb2 1 s, bound_wb6 2 s, cover_wb2 8 s, cover_wb6
18 s, bridge_prove 5 s and bridge_cover 560 s. The final checks counted 4,325 SLVT cells of
59,504. Setup at 1,111 ps rose from +6.1 to +8.4 ps. The worst path from ``eng2_ready`` now has
+9.5 ps at SS, and the revision's worst path lies elsewhere; the round's own report had given
8.37 ps, as sign-off did.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 870 MHz (``eco8``)
     - 900 MHz (``eco900``)
     - run 14
   * - setup slack, SS, ``func``
     - +19.1 ps (19.091) at 1,149 ps
     - +8.4 ps (8.367) at 1,111 ps
     - +15.916 ps, +6.138 ps
   * - hold slack (FF)
     - +5.6 ps (5.577)
     - +5.6 ps (5.577)
     - the same
   * - power
     - 71.98 mW, 53.23 mW of it in the SRAMs
     - 72.81 mW
     - the same
   * - static IR drop
     - 1.311% (9.18 mV)
     - 1.350% (9.45 mV)
     - 1.318%, 1.356%
   * - wire length
     - 565,148 um
     - 565,148 um
     - 565,149 um
   * - placed cells, utilization
     - 59,504, 58.2%
     - 59,504, 58.2%
     - 59,503
   * - SLVT cells
     - 4,324
     - 4,325
     - 4,324, 4,326
   * - clock slew at the pins (TT), port skew
     - 39.1 ps, 37.2 ps
     - 39.1 ps, 37.2 ps
     - the same

The ``record`` group found the figures within 2% of runs/signoff.csv, which was not renewed.

Views
-----

``make views`` (05:33 to 05:52) wrote the 870 MHz set from round 8's layout, and its own checks
passed as in run 14 (2,682 delay arcs, fast over slow 0.522 to 0.652 late and 0.527 to 0.646
early; both SDCs stand alone; the LEF and the written pin file in the order of
flow/hondo_pd.pins). ``make views-top`` (05:52 to 05:55) passed in all four cases. Model minus
flat slack in ps over the 2,427 timed ports:

.. list-table::
   :header-rows: 1

   * - case
     - setup (min, max)
     - hold (min, max)
     - worst input
   * - SS, ideal edges
     - -0.08, +0.07
     - -0.08, +0.08
     - within 0.01
   * - FF, ideal edges
     - -0.11, +0.12
     - -0.09, +0.13
     - within 0.01
   * - SS, ``BUFx2``
     - -1.52, +0.07
     - -0.08, +2.18
     - ``eng0_ready``, hold +2.18
   * - FF, ``BUFx2``
     - -1.87, +0.12
     - -0.09, +2.20
     - ``eng0_ready``, hold +2.20

``eng2_ready`` now reads +1.15 ps for hold at SS and +0.54 ps at FF under the driver, where run
14 read +5.03 and +4.71 ps. Its setup through a top with zero port delays is 989.5 ps by flat
timing, 10.2 ps more than on round 7's layout. The worst inputs under the driver are now
``eng0_ready`` (+2.18 ps), ``eng1_ready`` (+1.93 ps) and ``l2_in_data[437]`` (+1.74 ps), all at
SS.

``make views-900`` (07:02 to 07:23) wrote the 900 MHz set, and its checks passed as the 870 MHz
set's did. ``make views-top-900`` (07:23 to 07:28) passed in all four cases, and every class of
ports gave the same minimum, median and maximum as the 870 MHz comparison to 0.01 ps.

Bad inputs
----------

``make views-bad``, ``make views-top-bad`` and ``make pin-order-bad`` (07:28 to 07:29) failed each
bad input as they must, with the same lines as in run 14 (the driving cells and loads kept, the
SS views at FF, the late view for hold, ``write_timing_model``'s own view with and without the
driver, two pins swapped). ``make eco-port-bad`` was not run again: round 8 ran the script that
it had broken in run 14, unchanged.

CI
--

``.ci/run`` on a fresh clone of 15c3abc, with an empty environment but ``PATH`` and an empty
``HOME``, passed in 660 s (07:19 to 07:30), beside ``make signoff-900`` and ``make views-900``.

Release bars
------------

``make release-bars`` ran from 07:38 to 08:12, both sign-offs with ``--release``::

    SIGNOFF PASS hondo_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hondo_pd_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC over more of the die
------------------------

Seeds 1 to 4 of ``make drc-coverage`` ran on ``eco8``'s GDS, two at a time on three threads
each, beside the release bars (07:53 to 08:11; the four report targets named by hand, so no
coverage tally was made). Each passed, with 20,298 to 20,869 markers in the 16 or 17 rules that
stock blocks break too, which sign-off does not judge::

    PASS  drc          3 of 3 items passed, 547 s
    PASS  drc          3 of 3 items passed, 530 s
    PASS  drc          3 of 3 items passed, 538 s
    PASS  drc          3 of 3 items passed, 501 s

Layout picture
--------------

``make unit-picture`` (05:55) drew round 8's layout. The map is byte for byte run 14's
(runs/r14_units.png, MD5 c1233f41512705b6006f7356c33116b1): at 900 pixels neither buffer shows,
so this record adds no picture.

Not run
-------

- ``make release`` as one target, and a rebuild of rounds 7 and 8 from a fresh clone.
- ``make drc-coverage`` past seed 4 and ``make drc-coverage-900`` on the final layouts. Each
  layout's own sign-off draw passed.
- ``make eco-slew-bad`` and ``make eco-port-bad``, whose scripts did not change.
