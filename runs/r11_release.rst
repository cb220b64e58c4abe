Run 11: the release rebuild again, and views measured on the layout
===================================================================

The build folder of run 10's release rebuild had not come back, so this run started the rebuild
again, first thing in the session: a fresh clone of commit f9c2f85 with an empty build folder,
``make release`` on the Makefile's eight threads from 05:12 UTC on 2026-12-26. Beside it, the
views were changed so that a top sees the wire to each output pin and the edge at each input, and
the new views were written and compared with flat timing on the base flow's layout of this
rebuild, read from its build folder without changing it.

The stage hashes are the same at f9c2f85 and at the commits of this run (``eco6``
4ef256f18def2564, ``eco900`` e8c120ae74eb53ed): the commits change the views, their checks and
the documents, and no stage's inputs.

Release rebuild
---------------

The base flow reached its GDS at 07:19, 2 h 7 min after the start as in run 10, with the same
figures as runs 3 to 10::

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

Round 1 reached its GDS at 09:48, 2 h 29 min after the base flow (1 h 58 min in run 10): CI, the
seven-thread route test below and the view sessions of this run shared the machine with it. Its
report (build/flow/eco.txt) has run 10's figures, and its route the same violations after each
iteration::

    ECO cells: 156 added, 4 resized, 0 removed
    worst slack max 19.23
    worst slack min 2.93
    [INFO DRT-0199]   Number of violations = 24224.
    [INFO DRT-0199]   Number of violations = 4118.
    [INFO DRT-0199]   Number of violations = 3219.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 0.

Round 2 started at 09:48 and was in its full route when this session landed, so the rebuild
stops in round 2 again, with every stage up to round 1 in its build folder
(/var/cache/hondo_pd/release/build). The clone was moved forward to the landing commit, whose stage
hashes are the same, so that ``make release`` can go on there from round 2 in the next session;
if the folder has not come back, the rebuild starts again.

Detailed route at seven threads
-------------------------------

A full rebuild takes longer than a session's landing window, mostly in its three full detailed
routes. To see whether the router gives the same result at another thread count, the base flow's
detailed route ran again from this rebuild's global route (``5_1_grt.odb``) in a scratch folder
at seven threads, beside the release rebuild. Through 70% of its first iteration its violation
counts were the eight-thread route's (0, 0, 5,719, 5,719, 5,719, 11,156, 11,156). It was stopped
after 31 min, when the two routes together left 4 GB of the machine's memory free and the
release rebuild's round 1 could have been killed. The question stays open, and every stage stays
at eight threads. The test and CI beside it slowed round 1 of the rebuild.

Views measured on the layout
----------------------------

``write_timing_model`` writes each clock-to-output table from the load curve of the cell that
drives the output, indexed by the total capacitance on the output's net, which a top counts as its
own load plus the pin's capacitance. The pin's capacitance is the wire inside the block, up to
27 fF at ``scan_out``, and its resistance does not enter the table: under the top's load the
output comes later at the pin than the table says. Its input checks are single figures taken with
an ideal edge at the pin.

``flow/views.tcl`` now keeps the model under ``raw/`` and measures, in the same one-corner session
without drivers, loads or derates:

- at every output, under each of the ten loads of the model's two templates (1.44 to 737.28 fF)
  and the geometric midpoints between them, 19 loads in all, on all outputs at once, the late and early arrival and transition at the pin, reading the SPEF
  again after each ``set_load`` (a load set after the SPEF is timed on the old reduction of the
  wire, which gives the model's own figures);
- at every input, under input transitions of 0 to 320 ps, the setup and hold slack of each edge.

``scripts/views_tables.py`` writes both libraries from the model and these figures: each output's
four tables are the measured late (``_max``) or early (``_min``) figures, indexed at the load plus
the pin's capacitance, and each input check becomes a table over the transition at the pin, the
model's figure plus how much the slack falls from the ideal edge. It stops where a measured
arrival lies more than 1 ps below the model's own figure at the same total load, and on missing
or cut figures (``ci-bad`` runs it on tests/cases/views with four bad inputs).

On the base layout::

    views_tables: .../hondo_pd_SS_max.lib and .../hondo_pd_SS_min.lib written, 1337 clocked outputs
      measured at 19 loads from 1.44 to 737.28 fF
    views_tables: 4076 input checks at 7 transitions from 0 to 320 ps
    views_tables: late arrival above the model's own at the same total load: 0.1 to 1770.5 ps
      (most scan_out[13] fall at 521.336 fF)
    views_tables: early arrival below the late one: 6.5 to 320.3 ps (most eng1_data[106] fall at 1.44 fF)
    views_tables: setup check above the ideal edge's: 0.0 to 64.0 ps (most l2_in_data[417] fall at 320 ps)
    views_tables: hold check above the ideal edge's: -64.0 to 0.0 ps (most scan_in[9] rise at 0 ps)
    check_views: 2682 delay arcs, fast over slow from 0.524 to 0.656
    check_views: 2682 delay arcs, fast over slow from 0.527 to 0.641

The FF library gave the same kind of figures (late arrival up to 1,811.9 ps above the model at
``scan_out[13]`` and 521.336 fF, setup check up to 44.9 ps above the ideal edge's). The first
version measured only the templates' ten loads; the midpoints were added after the check at four
times the SDC's loads below.

``make views-top`` now times each corner twice, with an ideal edge at every input and with the
SDC's ``BUFx2_ASAP7_75t_L`` on every input but the clocks. The bound is 1 ps for every port, where
it was 2 ps beside each output's wire growth, and 6 ps for the inputs under the driver. On the
base layout (the targets run with the base flow's results in place of the final ones), model minus
flat slack in ps over the 2,427 timed ports:

.. list-table::
   :header-rows: 1

   * - driver, corner
     - setup (min, median, max)
     - hold (min, median, max)
     - wire growth
   * - none, SS
     - -0.14, 0.00, +0.10
     - -0.08, 0.00, +0.10
     - up to 18.8
   * - none, FF
     - -0.14, 0.00, +0.12
     - -0.09, 0.00, +0.13
     - up to 18.3
   * - BUFx2, SS
     - -4.63, -0.01, +0.10
     - -0.08, +0.01, +4.94
     - up to 18.8
   * - BUFx2, FF
     - -4.49, -0.01, +0.12
     - -0.09, +0.01, +3.92
     - up to 18.3

::

    views_top WC: every port within 1.0 ps of flat timing
    views_top BC: every port within 1.0 ps of flat timing
    views_top WC: every output within 1.0 ps and every input within 6.0 ps of flat timing
    views_top BC: every output within 1.0 ps and every input within 6.0 ps of flat timing

Under the driver the inputs that differ most are ``eng*_ready`` (hold 4.9 ps optimistic through
the views at SS), ``prim_in_data[0]`` (2.9 ps) and ``l2_in_data[36]`` (2.1 ps). The top computes
the driver's delay and the pin's edge with the pin's whole capacitance as one lump, where flat
timing sees the wire's resistance shield part of it. With the model's scalar checks, the same
inputs were up to 13.2 ps optimistic for setup at SS (``l2_in_data[36]``).

``make views-top-bad`` failed on all four bad inputs::

    FAIL views_top: BC prim_in_data input setup: 450 of 512 ports outside the bound, worst
      prim_in_data[256] by -56.441 ps against -1.0 to 1.0 ps
    FAIL views_top: BC eng*_data output hold: 768 of 768 ports outside the bound, worst eng0_data[47]
      by 219.751 ps against -1.0 to 1.0 ps
    FAIL views_top: BC scan_out output setup: 16 of 16 ports outside the bound, worst scan_out[13]
      by 17.371 ps against -1.0 to 1.0 ps
    FAIL views_top: WC l2_in_data input setup: 328 of 512 ports outside the bound, worst
      l2_in_data[36] by 13.234 ps against -6.0 to 6.0 ps

They are the SS views read at FF, the late view read for early paths too, ``write_timing_model``'s
own view read as the late view, and that view again at SS under the driver.

A one-off pair of sessions with four times the SDC's loads (20 fF on every output, 40 fF on the
engine outputs, ideal input edges; ``scripts/views_top.tcl`` with those two lines changed, not
committed) put 35 engine outputs outside the 1 ps bound at both corners, the most
``eng4_data[37]``: 2.3 ps with the templates' ten loads, 1.7 ps with the midpoints (hold
optimistic, setup as much pessimistic). The wire growth there is up to 75 ps. Halving the
interpolation steps did not halve the error, so part of it has another cause, which was not
traced.

Clock edge at the clock pins
----------------------------

Every arc of the views is taken with an ideal edge at ``clk_core`` and ``clk_reg``. A one-off
session on the base layout set input transitions on the two clock ports and took the least and
most clock arrival at the registers' clock pins: at the ideal edge they equal the model's
``min_clock_tree_path`` and ``max_clock_tree_path`` (194.128 and 331.085 ps rising at SS), and a
slower edge moves every register alike, least and most latency within 0.1 ps of each other:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - 20 ps
     - 40 ps
     - 80 ps
   * - ``clk_core``, SS
     - +5.9 ps
     - +11.8 ps
     - +19.9 ps
   * - ``clk_reg``, SS
     - +5.8 ps
     - +11.9 ps
     - +20.3 ps
   * - ``clk_core``, FF
     - +4.5 ps
     - +7.8 ps
     - +12.2 ps
   * - ``clk_reg``, FF
     - +4.7 ps
     - +8.2 ps
     - +12.7 ps

The views do not follow this, since their output tables and input checks would need a second
axis over the clock's edge. ``flow/views.tcl`` now writes these shifts for edges of 0 to 320 ps
into ``clock_edge_SS.txt`` and ``clock_edge_FF.txt`` of the hand-off, and the integration notes
tell the top to add them to its clock at the pin.

CI
--

``.ci/run`` on a fresh clone of cff394a, with an empty HOME, passed in 814 s (13.6 min) while the
release rebuild ran its round 1 route on eight threads beside it. Its bad inputs now include the
four cases of ``scripts/views_tables.py`` in tests/cases/views.

Layout picture
--------------

.. image:: r10_units.png

No layout changed in this run; the picture is run 10's placement map of ``eco6``. The base flow and
round 1 of the rebuild are identical to runs 3 and 4, whose pictures are r03_route.png and
r04_eco.png.

Not run or unchecked
--------------------

- The views of the final layouts with the measured tables, and their comparisons, wait for the
  release rebuild.
- The view session now reads the SPEF 20 times and took about 6 min a corner on three threads
  beside the release rebuild, where it took 2.
- The 1 ps bound is not met at four times the SDC's loads (1.7 ps at ``eng4_data[37]``), and the
  part of that error which interpolation does not explain was not traced.
- The input bound of 6 ps holds for ``BUFx2``; no other driver was compared.
- Every arc of the views stays taken with an ideal clock edge; the shift for a slower edge is a
  separate file that the top must apply by hand, and the comparison does not test it.
