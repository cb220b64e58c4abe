Run 10: the hand-off set of both revisions, and the release rebuild
====================================================================

This run had two builds on one machine. The build folder of run 9 had come back, and rounds 3 to 6
and the 900 MHz round ran on it to the two final layouts, which were signed off again at commit
ec766e8 and gave the views of both revisions. Beside it, the release rebuild started from a fresh
clone of commit 4bf5372 with an empty build folder, ``make signoff`` and then ``make
signoff-900``, on eight threads from 23:18 UTC on 2026-12-25.

The stage hashes are the same at 4bf5372, at ec766e8 and at the commit of this record (``eco6``
4ef256f18def2564, ``eco900`` e8c120ae74eb53ed), since the commits between them change the
limits file, the views, their checks and the documents, and no stage's inputs. Both builds
therefore rebuild the same layouts.

Sign-off of both revisions at ec766e8
--------------------------------------

On run 9's folder, ``make final`` ran rounds 3 to 6 from 23:18 to 23:51 and ``make eco900`` ended
at 23:57. ``make signoff`` at ec766e8 took 23 min, with the limits' new goal on the die area::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1124 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hondo_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_final: pass at WC
    check_final: pass at BC
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked

``make signoff-900`` on ``eco900`` at the same commit took 24 min::

    PASS  frozen       6 of 6 items passed, 306 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hondo_pd_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_final: pass at WC
    check_final: pass at BC
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked

The final checks counted 4,324 SLVT cells of 59,502 (7.3%) on ``eco6`` and 4,326 on ``eco900``.
With the release bars (``signoff run ... --release``, each with its own ``--out``), both passed
again, in 20 min each::

    SIGNOFF PASS hondo_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hondo_pd_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 870 MHz (``eco6``)
     - 900 MHz (``eco900``)
     - runs 6 and 8
   * - setup slack, SS
     - +15.8 ps
     - +6.1 ps
     - +15.8 ps, +6.1 ps
   * - hold slack
     - +5.6 ps
     - +5.6 ps
     - +5.6 ps, +5.6 ps
   * - power
     - 72.0 mW
     - 72.8 mW
     - 72.0 mW, 72.8 mW
   * - static IR drop
     - 1.318% (9.23 mV)
     - 1.356% (9.50 mV)
     - 1.32%, 1.36%
   * - die area
     - 22,505.688 um2
     - 22,505.688 um2
     - not a goal then
   * - mean ``clk_core`` arrival, SS
     - 308.6 ps
     - 308.6 ps
     -

Every figure is that of runs 6 and 8. The gate simulation of both netlists now includes the
setup-write check that commit 2732cdd added to ``+test=workload``, and it passed.

Hand-off set
------------

``make views`` and ``make views-900`` wrote the new set from the two final layouts, each in
4 min. The early (``_min``) Liberty views are the late views with each clock-to-output table moved
down by the late arrival less the early one, measured on the layout in the same session, without
derates, drivers or loads, the way ``write_timing_model`` takes the late one
(``scripts/views_min.py``)::

    views_min: .../views/hondo_pd_SS_min.lib written, 1337 clocked outputs, early tables 8.4 to 306.8 ps
      below the late ones (least scan_out[15] fall, most eng1_data[106] fall)
    views_min: .../views/hondo_pd_FF_min.lib written, 1337 clocked outputs, early tables 3.8 to 208.8 ps
      below the late ones (least reg_rdata[3] fall, most eng1_data[106] fall)
    check_views: 2682 delay arcs, fast over slow from 0.522 to 0.652
    sdc_view: .../views/hondo_pd_func.sdc stands alone, func at 1149 ps, 1093 set_driving_cell,
      1337 set_load, 6 set_timing_derate, 2178 set_input_delay, 2674 set_output_delay
    sdc_view: .../views_900/hondo_pd_func.sdc stands alone, func at 1111 ps, ...
    check_pin_order: LEF .../views/hondo_pd.lef: 2430 signal pins in the order of flow/hondo_pd.pins
      (north 624, south 780, west 513, east 513), supply pins left out (2)
    check_pin_order: written .../views/hondo_pd.pins: 2430 signal pins in the order of flow/hondo_pd.pins ...

The SDC of each mode is written in a session with both corners loaded, so that each port budget's
reference pin is the register nearest the mean clock arrival at both corners, as sign-off picks
it. It keeps the specified drivers, loads and derates, and sources no file. The 900 MHz SDC is
resolved from the functional constraints at 1,111 ps with its own uncertainty file, as sign-off
reads them.

Timing through the views
------------------------

``make views-top`` and ``make views-top-900`` compared the top that holds only the views with
flat timing of each final database, port by port, for setup and now for hold, with the early view
for early paths. Model minus flat slack in ps:

.. list-table::
   :header-rows: 1

   * - revision, corner
     - setup (min, median, max)
     - hold (min, median, max)
     - early spread at ``eng*_data``
     - wire growth
   * - 870 MHz, SS
     - -0.00, +0.44, +15.32
     - -15.12, -0.42, +0.36
     - 102.4 to 291.7
     - up to 17.2
   * - 870 MHz, FF
     - -0.00, +0.45, +15.76
     - -15.72, -0.46, +0.00
     - 47.5 to 208.8
     - up to 16.7
   * - 900 MHz, SS
     - -0.00, +0.44, +15.32
     - -15.12, -0.42, +0.36
     - 102.4 to 291.8
     - up to 17.2
   * - 900 MHz, FF
     - -0.00, +0.45, +15.76
     - -15.72, -0.46, +0.00
     - 47.5 to 209.0
     - up to 16.7

Every port lies within 2 ps of flat timing beside its wire, at both corners of both revisions::

    views_top WC: every port within 2.0 ps of flat timing, beside its wire
    views_top BC: every port within 2.0 ps of flat timing, beside its wire

The largest differences are at ``scan_out`` (15.8 ps), whose long wires to the north edge grow
most under the top's 5 fF. The bad inputs fail as they must. With the late view also read for
early paths, as a top with one library a corner would, hold at the engine outputs reads up to
208 ps better than flat timing::

    FAIL views_top: BC eng*_data output hold: 768 of 768 ports outside the bound, worst eng1_data[106]
      by 208.009 ps against -4.1 to 2.0 ps
    FAIL views_top: BC prim_in_data input hold: 450 of 512 ports outside the bound, worst
      prim_in_data[0] by -86.774 ps against -2.0 to 2.0 ps

The second line is the SS views read at FF. ``make views-bad`` stopped the views session with the
SDC's driving cells kept and with its loads kept, and failed the functional SDC without its loads.
``make pin-order-bad`` failed on two swapped bits of slot 0::

    FAIL pin_order: written .../pins_bad/swapped.pins: north edge: 2 pins out of place, first
      prim_in_data[4] at 37 where prim_in_data[3] belongs, ...

The same comparison on the base flow's layout, run by hand before the final layouts were ready,
also passed at both corners, and the late view read for early paths failed it by up to 219 ps.

DRC of the 900 MHz layout
-------------------------

``make -j2 drc-coverage-900`` ran sign-off's deck at seeds 1 to 20 on ``eco900``'s GDS, two at a
time on three cores, in 1 h 47 min. Every draw passed, with 19,366 to 21,081 markers in the 16 or
17 rules that stock blocks break too, which sign-off does not judge. With the window of this run's
own sign-off they cover the same area as run 7's draws on ``eco6``::

    drc_coverage: 17196 of 22506 um2 of the die (76.4%) lie in windows that these runs checked
    drc_coverage: 16128 of 16327 um2 of the rows (98.8%) lie in windows that these runs checked

Layout picture
--------------

.. image:: r10_units.png

``make unit-picture`` draws the final database of ``eco6`` as a placement map at 900 pixels
(``scripts/unit_map.tcl``, ``scripts/unit_picture.py``). Cells that synthesis left without a unit
name take the unit of most of their neighbours (``flow/units.tcl``), so the borders between units
are approximate. The 900 MHz layout gives the same picture.

.. list-table::
   :header-rows: 1

   * - unit
     - colour
     - cells
   * - input stage
     - dark blue
     - 4,597
   * - binning lanes 0 and 1
     - mid and light blue
     - 1,261 and 1,340
   * - register bridge and registers
     - purple
     - 2,754
   * - skew throttle
     - black
     - 2,140
   * - clock tree
     - grey
     - 2,874
   * - L2 stage A (west) and stage B (east)
     - red and dark red
     - 3,697 and 2,085
   * - engine columns 0 to 5
     - light green, yellow, light teal, tan, light orange, pink
     - 5,399 to 5,747 each
   * - engine output stages 0 to 5
     - the darker shade of their column
     - 929 to 981 each
   * - fill, taps and decaps
     - light grey
     - 75,741

The twelve SRAMs are outlined and named by engine and half, and the bars on the edges are the pin
groups in the colour of the unit that they serve.

Release rebuild
---------------

The release rebuild runs in its own clone under /var/cache, so that its build folder can come back
to a later session. By 01:00 UTC it had reached the base flow's detailed route, whose first
iterations gave the same violation counts as run 9's. The base flow reached its GDS at 01:25,
2 h 7 min after the start (1 h 48 min in run 9, with the sign-offs of this run beside it this
time), with the same figures as runs 3 to 9::

    tns max -12.79
    worst slack max -12.79
    worst slack min -10.74
    [INFO DRT-0199]   Number of violations = 25672.
    [INFO DRT-0199]   Number of violations = 4415.
    [INFO DRT-0199]   Number of violations = 3278.
    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The first lines are the global route's timing (build/flow/grt_timing.txt).

Round 1 reached its GDS at 03:23, 1 h 58 min after the base flow (1 h 57 min in run 9), and its
report (build/flow/eco.txt) is byte for byte run 9's::

    ECO cells: 156 added, 4 resized, 0 removed
    worst slack max 19.23
    worst slack min 2.93
    [INFO DRT-0199]   Number of violations = 24224.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Round 2's full route had given 24,339, 4,124 and 2,930 violations in its first three
iterations, as in run 9, and was in its fourth when the session ended at about 05:10, so the
release rebuild stopped in round 2. Its build folder holds every stage up to round 1, and its
clone was moved forward to 97498b2, whose stage hashes are the same, so that ``make release`` can
go on there from round 2.

CI
--

``.ci/run`` on a fresh clone of 2828079, with an empty HOME and the PATH alone, passed in
10.3 min while the release rebuild ran beside it. Its bad-input cases now include the 14-pin
pin-order case (``make pin-order-cases``).

Not run or unchecked
--------------------

- The release rebuild had not ended when this record was written, so there is no sign-off from a
  clean build folder at the commits of this run.
- DRC has not run on the last 1.2% of the rows' area of either layout.
- The early views' transition tables are the late ones, and the early shift is measured at the
  wire load of the layout, with no load on the port. The comparison shows the resulting error within
  the bound at both corners, and was not made at other loads than 5 fF and 10 fF.
