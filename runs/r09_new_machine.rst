Run 9: rebuild on a new machine, views against flat timing, more mutant draws
=============================================================================

Run 8 left both revisions signed off on layouts under a build folder that did not survive, and
this run started on a new machine with an empty ``/var/cache``. It rebuilt from committed files as
far as the session allowed, checked the hand-off views against flat timing at a top for the first
time, and drew more mutants. The design and the flow's settings are unchanged.

Rebuild
-------

``make signoff`` and then ``make signoff-900`` started at 17:28 UTC on 2026-12-25 on the Makefile's
eight threads, from commit d1b67b1 with an empty build folder. Commits 2732cdd and 35c19e6 landed
while it ran. They change the bench, the views and the Makefile's views targets, none of which
enters a stage hash, so the run went on. Each stage was compared with the figures of runs 3 to 6
as it finished:

.. list-table::
   :header-rows: 1

   * - stage
     - compared
     - result
   * - synthesis
     - ``cell_count.txt``: 48,369 cells, 11,561 flops, 178 clock gates
     - as in run 4
   * - clock tree
     - 81 setup and 2,761 hold endpoints repaired, worst slack +31.79 ps and +9.97 ps after
     - as in run 3
   * - global route
     - ``grt_timing.txt``: setup -12.79 ps at ``throttle.engine[1].margin[15]``, hold -10.74 ps
     - as in run 3
   * - detailed route
     - violations after each iteration (25,672, 4,415, 3,278, 145, 2, 1, 0)
     - as in run 3
   * - round 1 (``eco``)
     - the round's report (``eco.txt``: 156 cells added, 4 resized, setup +19.23 ps and hold
       +2.93 ps after the repair); router violations after each iteration (24,224, 4,118, 3,219,
       156, 0)
     - as in runs 4 and 7
   * - round 2 (``eco2``)
     - the round's report (``eco2.txt``: 30 nets split, 103 cells added, setup -13.59 ps and hold
       +3.97 ps after); router violations after each iteration (24,339, 4,124, 2,930, 122, 0)
     - as in run 5

The base flow reached its GDS at 19:16, 1 h 48 min after the start, against 2 h 12 min in run 7,
round 1 its GDS at 21:13 and round 2 its stamp at 22:57.

Rounds 3 to 6, sign-off and the 900 MHz round were still to come when the session had to end, so
this run gives no sign-off and no final layout. Run 7 took 25 minutes for rounds 3 to 6 and 15 for
the sign-off after round 2.

Views against flat timing
-------------------------

No top had read the views before. ``make views-top`` builds a top that holds the block as its
Liberty view and LEF abstract alone (``scripts/views_top_wrapper.py`` writes the wrapper from the
views' netlist), and times it and the flat final database in separate sessions, one corner each
(``scripts/views_top.tcl``). Both get the same clocks, zero port delays, the SDC's loads at the
top's ports and propagated clocks. ``scripts/views_top_compare.py`` then compares the worst setup
and hold slack of every port. At an input the view's checks are the flat margins. At an output the
view's single clock-to-output table is compared with the late arrival, since the top takes that
table for hold too, and the wire from the driving cell to the pin, which the table cannot follow,
widens the bound on the side to which it moves the view. The bound is 2 ps beyond that.

We ran it on the base flow's final layout, the first one that this run had, with the views written
by ``flow/views.tcl`` in a scratch folder and the targets pointed at them
(``make views-top VIEWS=build/views_base FINAL_RESULTS=build/flow/results/asap7/hondo_pd/base
VIEWS_TOP=build/views_top_base``). The inputs agreed to the rounding, and every output of the
view read late, in proportion to its load::

    FAIL views_top: WC eng*_data output setup: 768 of 768 ports outside the bound, worst eng2_data[77] by -27.831 ps against -2.0 to 3.1 ps
    FAIL views_top: WC l2_out_data output setup: 512 of 512 ports outside the bound, worst l2_out_data[204] by -13.887 ps against -2.0 to 2.7 ps

In sessions of their own at FF, ``write_timing_model`` wrote the same ``reg_ack`` table with and
without the SDC's derates, with a ``set_load`` of 20 fF applied after a first timing update, and
with a ``set_load`` of 0 applied after the SDC was read. A session that never set a load wrote a
table 6.9 ps lower at every index, which matches flat timing. The model appears to keep the load
that was on the port when the delays were first calculated in every clock-to-output entry, and the
top then adds its own. ``flow/views.tcl`` now reads the SDC with
``set_load`` made a no-op, as it already did for ``set_driving_cell``, and stops if the SDC that it
writes still has a load (``make views-bad`` keeps the loads, and the session stops with 1,337
commands left). The same views then passed:

.. list-table::
   :header-rows: 1

   * - outputs, model minus flat setup slack
     - SS, loads in the view
     - SS, no loads
     - FF, loads in the view
     - FF, no loads
   * - ``eng*_data`` (10 fF)
     - -27.8 to -20.6 ps
     - +0.4 to +3.9 ps
     - -12.7 to -10.4 ps
     - +0.4 to +3.0 ps
   * - ``l2_out_data`` (5 fF)
     - -13.9 to -12.5 ps
     - +0.3 to +5.3 ps
     - -6.3 to -5.3 ps
     - +0.3 to +6.6 ps
   * - ``scan_out`` (5 fF, up to 18.8 ps of wire)
     - -2.6 to -1.9 ps
     - +3.1 to +16.7 ps
     - -1.3 to -1.0 ps
     - +3.9 to +17.4 ps
   * - inputs
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps

::

    views_top WC: every port within 2.0 ps of flat timing, beside its wire
    views_top BC: every port within 2.0 ps of flat timing, beside its wire

``make views-top-bad`` reads the SS view in the FF session and fails on the primitive inputs, as
it must (450 of 512 ports, worst by -88.0 ps). The views of runs 7 and 8 had the loads in them.

The comparison also prints how much earlier the early arrival comes at each output than the late
one. That spread reaches 305.6 ps at SS and 219.8 ps at FF on ``eng*_data``. A top that checks hold at these outputs through a
view reads the late arrival and is optimistic by up to the spread. ``write_timing_model`` writes
no separate early table.

Mutant draws
------------

Review draws at seeds 5 to 8 (``--only mutants --seed N``, three cores each) caught every mutant
at seeds 5 and 6. Seed 7 left #8, the bridge's ``pending`` set instead of cleared when the access
is done. The core then starts the same access again every other cycle until the synchronized
request falls, and a setup write holds the input once more at each new start. ``+test=workload``
now counts the low runs of ``prim_in_ready`` for each ``SKEW`` and ``MAP`` write, which the
interface allows once, and catches it (each write gave five). Seed 8 left a fall-back position bit
stuck at 1 and the write flag copy loaded in every cycle, which match seed 1 #27 and seed 2 #6 of
run 7. doc/verification.rst has the table and the reasoning.

.. list-table::
   :header-rows: 1

   * - draw
     - bench of d1b67b1
     - bench of 2732cdd
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 7
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 8
     - 29 of 30, 19 of 20
     - not run

The 12 bench runs took 13.47 s of simulation with the check and 13.48 s without, and coverage
stayed at 100% of lines and branches. ``bench_cycles`` is unchanged at 9,868.

CI
--

``.ci/run`` on fresh clones of d1b67b1 and 35c19e6, with an empty HOME and the PATH alone, passed
in 8.5 min and 10.5 min.

.. image:: r06_eco5.png

The run reached no final layout, so the picture is run 6's.

Not run or unchecked
--------------------

- The DRC draws of run 7 were not repeated, and the 900 MHz layout has had only its own
  sign-off's draw.
- No sign-off ran at the commits of this run (2732cdd, 35c19e6 and the record's), so the new
  ``+test=workload`` check has not run in gate simulation.
- The views of the signed-off layouts were not written again, so the views without loads and
  ``make views-top`` have run on the base layout only, and ``make views-bad`` has not run with its
  new case. Its load check was seen to stop a BC session on the base layout by hand
  (``HONDO_VIEWS_LOAD=keep``, 1,337 commands left).
- Seed 8 was not drawn again with the new bench check.
