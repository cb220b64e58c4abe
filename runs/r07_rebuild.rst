Run 7: rebuild from an empty build folder, DRC over more of the die, views without drivers
===========================================================================================

Run 6 signed off the 870 MHz revision on a layout that was built stage by stage over runs 3 to 6.
This run checks what it left for review, with no change to the design or the flow's results:

- ``make signoff`` and ``make signoff-900`` from a fresh clone of commit 4a788af with an empty
  build folder, on eight threads as the Makefile pins them;
- sign-off's DRC on more of the die than its own draw of 50 windows;
- the hand-off views, which had kept the SDC's input driving cell;
- the bench against other draws of mutants than the one that sign-off judges.

Rebuild from an empty build folder
----------------------------------

The clone's build folder is a link to an empty folder, as in CI. ``make signoff`` started at
09:10 UTC on 2026-12-25 on the Makefile's eight threads, while the other work of this run
(DRC draws, mutant draws, sign-offs) used the other cores. The base flow reached its GDS at
11:22 (route stage 09:25 to 11:18), round 1 with its full route at 13:11, round 2 with the
third full route at 14:58, and rounds 3 to 6 at 15:04, 15:10, 15:21 and 15:28. Sign-off and
the project's checks followed::

    SIGNOFF PASS hondo_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_final: pass at WC
    check_final: pass at BC
    signoff rc=0 2026-12-25T15:43:56Z

That is ``make signoff`` end to end from an empty build folder in 6 h 34 min, with setup
+15.8 ps, hold +5.6 ps, 72.0 mW and 1.32% IR drop, and the record check within 2% of
runs/signoff.csv. ``make signoff-900`` followed in the same clone::

    SIGNOFF OPEN hondo_pd_900 (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults
    signoff-900 rc=0 2026-12-25T16:06:52Z

Its final checks and scan shift passed too.

Each stage was compared with the one under the working build folder as it finished. Apart from
the source paths in the netlist's attributes and the dates in the GDS and SPEF headers, they are
the same:

.. list-table::
   :header-rows: 1

   * - stage
     - compared
     - result
   * - synthesis
     - ``1_2_yosys.v`` without its ``src`` attributes
     - identical
   * - floorplan, placement, clock tree
     - every figure in the stage logs
     - identical
   * - global route
     - ``grt_timing.txt`` (worst paths before the detailed route)
     - identical
   * - detailed route
     - violations after each iteration (25,672, 4,415, 3,278, 145, 2, 1, 0)
     - identical
   * - base GDS
     - ``6_final.def``; ``6_final.spef`` without its date
     - identical
   * - round 1 (``eco``)
     - router violations after each iteration (24,224, 4,118, 3,219, 156, 0), ``6_final.def``,
       ``6_final.spef`` without its date, the round's report (``eco.txt``)
     - identical
   * - round 2 (``eco2``)
     - ``6_final.def``, the round's report (``eco2.txt``)
     - identical
   * - rounds 3 to 6
     - ``6_final.def``
     - identical

DRC over more of the die
------------------------

The deck runs on 50 windows of about 10 um, a fifth of the die, and ``--seed`` draws another 50.
We ran seeds 1 to 20 on ``eco6``'s GDS (``make -j2 drc-coverage``, two at a time on three cores,
about 12 minutes a pair), and ``scripts/drc_coverage.py`` measured the area that the windows of
these 20 runs and of run 6's sign-off cover together. Every run passed, with 19,366 to 21,081
markers in the 16 or 17 rules that stock blocks break too, which sign-off does not judge::

    /work/main/build/signoff/drc_seed19/: 50 windows, 5750 um2, 73 um2 not seen before, drc pass
    /work/main/build/signoff/drc_seed20/: 50 windows, 6402 um2, 0 um2 not seen before, drc pass
    drc_coverage: 17196 of 22506 um2 of the die (76.4%) lie in windows that these runs checked
    drc_coverage: 16128 of 16327 um2 of the rows (98.8%) lie in windows that these runs checked

The rows are the merged boundaries of every cell in the final GDS, fill included. The rest of
the die is the twelve SRAMs (3,371 um2), which are black boxes without layout, and the margin
between core and die. After seed 12 each draw added less than 120 um2, so the last 199 um2 of
the rows would take many more draws. The 900 MHz layout, which differs by two swapped cells,
was checked only by its own sign-off's draw.

Views
-----

``flow/views.tcl`` called ``set_drive 0`` on the inputs to take the SDC's ``BUFx2`` driving
cell out of the timing views. In OpenSTA that sets a drive resistance beside the cell, which
stays in use: on a small test netlist the input's slew stayed at 8.8 ps after ``set_drive 0``
and fell to 0 only when ``set_driving_cell`` was never applied. The session now reads the SDC
with ``set_driving_cell`` made a no-op and stops if the SDC that it writes still names one
(``make views-bad`` keeps the drivers, and the session stops with 1,093 commands left). In the
new FF view of ``eco6``:

.. list-table::
   :header-rows: 1

   * - arc
     - before
     - after
   * - ``clk_core`` minimum clock-tree path, rise
     - 124.8 ps
     - 109.7 ps
   * - ``clk_core`` maximum clock-tree path, rise
     - 209.6 ps
     - 193.7 ps
   * - ``eng0_valid`` clock to output, first table entry
     - 258.3 ps
     - 242.4 ps

With the old views a top would have read every arc from the block about 16 ps late at FF,
which hides hold misses at the top. No top has read either set.

Sign-offs at commit 43bbaf4
---------------------------

Both sign-offs ran again on the unchanged layouts at the commit with the new bench runs
(``make signoff`` and ``make signoff-900`` with ``-j 6``)::

    SIGNOFF PASS hondo_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hondo_pd_900 (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

Setup +15.8 ps and +7.2 ps, hold +5.6 ps, power 72.0 mW and 72.8 mW, IR drop 1.32% and
1.36%, as in run 6. Gate simulation passed 24 runs on each netlist, the two new bench runs
among them, the record check passed its 18 figures, and the final checks and the scan shift
passed on both layouts. The 900 MHz item that stays open is the limit's setup uncertainty, in
signoff/pending.

Mutant draws
------------

Sign-off's default draw of 30 + 20 mutants was all caught. Draws at seeds 1 to 4
(``--only mutants --seed N``) left nine survivors, counting a mutant drawn twice once, and three
more in seed 2. Two new bench runs catch four of the nine and one of the three, and
``doc/verification.rst`` gives the reasoning for the seven that no stimulus allowed at the ports
shows. The design is unchanged.

.. list-table::
   :header-rows: 1

   * - draw
     - before (bench of 4a788af)
     - after (``+test=capacity``, ``+test=regwait``)
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (``tb_mut_default``)
   * - seed 1
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - seed 2
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - seed 3
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - seed 4
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The bars are 85% and 70%. With the 12 runs the bench took 22.1 s of simulation against the
40 s budget (``tb_bench``, with a mutant run beside it), and line and branch coverage stayed at
100%.

.. image:: r06_eco5.png

The layout is run 6's (``eco6``), unchanged, so the picture is run 6's.

Not run or unchecked
--------------------


- The DRC seeds ran on the 870 MHz layout only.
- No top-level timing has read the views.
- Seven mutants of the review draws survive (``doc/verification.rst``): a FIFO write enable that
  only scan mode reaches, a skew fall-back that stays within the limit, a read enable cleared by
  any legal reset, loads of an invalid input slot, a skid gate whose early load shows only under
  a low ``eng3_valid``, a write flag that a port reset may drop anyway, and a stall counter bit
  that needs 2^28 stalls. The last two are the seed 2 extras.
