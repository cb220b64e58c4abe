Runs
====

Every run that decided something, with the stage it reached. Setup figures are at SS in ``func``,
hold figures the worse of SS and FF. Figures before the detailed route rest on placement or global
route parasitics. Area is the standard-cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - trial
     - 01_trial_placement.rst
     - detailed placement (``WB_DEPTH`` 4, ideal clocks)
     - -9.3 ps
     - -9.3 ps
     - not run
     - 4.55% of tiles (placer estimate)
     - not reached
     - 52.0% before placement
   * - 1
     - r01_baseline_cts.rst
     - global route, stopped in antenna repair
     - +5.1 ps (tree)
     - 0 (tree)
     - +8.9 ps (tree)
     - 0
     - not reached
     - 55.4% before repair
   * - 2
     - r02_route.rst
     - GDS, partial sign-off
     - -8.1 ps (-31.3 ps at global route)
     - -8.1 ps (-31.3 ps at global route)
     - -40.5 ps FF (-35.3 ps at global route)
     - 0
     - 0 router markers; sign-off DRC: 174 M6.W.2 and 18 V7.M7.EN.1 markers in 50 of 247 windows
     - 58.3%
   * - 3
     - r03_route.rst
     - GDS (detailed route started again after the kernel ended the first)
     - -19.5 ps (-12.8 ps at global route)
     - -19.5 ps (-12.8 ps at global route)
     - -12.3 ps FF (-10.7 ps at global route)
     - 0
     - 0 router markers; sign-off DRC: the same via-stack markers as run 2
     - 58.1%
   * - 4
     - r04_eco.rst
     - GDS and full sign-off (ECO round 1 on run 3's layout: repair, full route, fill); SIGNOFF
       FAIL on 32 slew pins and on four stale pending rows
     - +18.3 ps (sign-off)
     - 0
     - +5.3 ps FF (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean in 50 of 247 windows
     - 58.2%
   * - 5
     - r05_eco2.rst
     - GDS and full sign-off at 870 MHz (ECO rounds 2 to 4: split and full route, one swap for
       setup, three driver swaps for slew): SIGNOFF OPEN on 1 slew pin; the 900 MHz round (two
       swaps): SIGNOFF OPEN on the same pin and the limit's setup uncertainty
     - +16.0 ps (sign-off); +7.2 ps at 1,111 ps
     - 0
     - +4.0 ps (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean in 50 of 247 windows
     - 58.2%
   * - 6
     - r06_eco5.rst
     - GDS and full sign-off at 870 MHz (ECO rounds 5 and 6: 16 slow nets split, 18 hold cells,
       only the changed nets routed with the others held): SIGNOFF PASS; the 900 MHz round (two
       swaps): SIGNOFF OPEN on the limit's setup uncertainty
     - +15.8 ps (sign-off); +7.2 ps at 1,111 ps
     - 0
     - +5.6 ps (sign-off)
     - 0 (round 2's global route)
     - 0 router markers; sign-off DRC clean in 50 of 247 windows
     - 58.2%
   * - 7
     - r07_rebuild.rst
     - No change to the layouts: rebuild from an empty build folder (identical to run 6's stages
       as far as it went), 20 more DRC draws, views without input drivers, two bench runs for
       mutant survivors; both sign-offs again at commit 43bbaf4: SIGNOFF PASS at 870 MHz,
       SIGNOFF OPEN at 900 MHz on the limit's setup uncertainty
     - +15.8 ps (sign-off); +7.2 ps at 1,111 ps
     - 0
     - +5.6 ps (sign-off)
     - 0 (round 2's global route)
     - 0 router markers; sign-off DRC clean in 21 draws of 50 windows, 98.8% of the rows' area
     - 58.2%
   * - 8
     - r08_eco900.rst
     - The 900 MHz round again with the limit's 34.5 ps setup uncertainty (the same two swaps):
       SIGNOFF PASS at 900 MHz, also with the release bars; FF views checked against SS
     - +6.1 ps at 1,111 ps (sign-off)
     - 0
     - +5.6 ps (sign-off)
     - 0 (round 2's global route)
     - 0 router markers; sign-off DRC clean in 50 of 247 windows
     - 58.2%
   * - 9
     - r09_new_machine.rst
     - No change to the layouts: rebuild on a new machine, identical to runs 3 to 6 through round 2
       and stopped there at the end of the session; views without output loads, compared with flat
       timing on the base layout; mutant draws at seeds 5 to 8 and a bench check for seed 7's survivor
     - not reached
     - not reached
     - not reached
     - 0 (base flow's global route)
     - 0 router markers after round 2's full route
     - 58.2%
   * - 10
     - r10_release.rst
     - No change to the layouts: rounds 3 to 6 and the 900 MHz round on run 9's folder, SIGNOFF
       PASS at both clocks at ec766e8 with the die-area goal; the hand-off set with early views,
       compared with flat timing for setup and hold; the release rebuild from an empty folder,
       not ended in the run
     - +15.8 ps (870 MHz), +6.1 ps (900 MHz), sign-off
     - 0
     - +5.6 ps
     - 0 (round 2)
     - 0 router markers; sign-off DRC clean in 50 windows at each clock
     - 58.2%
   * - 11
     - r11_release.rst
     - No change to the layouts: the release rebuild from an empty folder started again and reached
       round 1's GDS (identical to runs 4, 9 and 10), then stopped in round 2's route; views with
       output tables and input checks measured on the layout, compared with flat timing on the
       base layout within 1 ps (inputs under the BUFx2 driver within 6 ps)
     - +19.2 ps (round 1's report)
     - 0
     - +2.9 ps (round 1's report)
     - 0 (base flow's global route)
     - 0 router markers after round 1's full route
     - 58.2% (as run 4)
   * - 12
     - r12_signoff_recipe.rst
     - No change to the layouts: ``make signoff`` and ``signoff-900`` gain ``xcheck``,
       ``sim-depths`` (every ``WB_DEPTH`` from 2 to 6) and ``formal`` (with the register-bridge
       proof), which all passed on the frozen RTL; the limits plan 50,000 cells (size group
       passes at 48,369); the rebuild from an empty folder started again and reached round 1's
       GDS (as runs 4 and 9 to 11), then stopped in round 2's route
     - +19.2 ps (round 1's report)
     - 0
     - +2.9 ps (round 1's report)
     - 0 (base flow's global route)
     - 0 router markers after round 1's full route
     - 58.2% (as run 4)
   * - 13
     - r13_signoff_every_step.rst
     - No change to the layouts: the rebuild from an empty folder (started in run 12) reached both
       final layouts, and ``make signoff`` and ``make signoff-900`` passed with every step (the
       command, the final checks, the scan shifts, ``xcheck``, ``sim-depths`` and ``formal``);
       views of both final layouts within 1 ps of flat timing with ideal input edges, but
       ``prim_in_data[0]`` 7.2 ps off under the ``BUFx2`` driver, over the 6 ps bound
     - +15.8 ps; +6.1 ps at 900 MHz
     - 0
     - +5.6 ps
     - 0 (round 2)
     - 0 router markers; sign-off DRC clean in 50 windows at each clock
     - 58.2%
   * - 14
     - r14_port_buffer.rst
     - ECO round 7 on round 6's layout: a buffer 2.3 um from the ``prim_in_data[0]`` pin, whose
       net had run 93.5 um to its input buffer, routed with every other net held (0 violations);
       the 900 MHz round again (the same two swaps); ``make signoff`` and ``make signoff-900``
       passed with every step, and ``views-top`` and ``views-top-900`` pass, every driven input
       within 5.1 ps
     - +15.9 ps; +6.1 ps at 900 MHz
     - 0
     - +5.6 ps
     - 0 (round 2)
     - 0 router markers; sign-off DRC clean in 50 windows at each clock
     - 58.2%
   * - 15
     - r15_ready_buffer.rst
     - ECO round 8 on round 7's layout: a buffer 2.7 um from the ``eng2_ready`` pin, after a trial
       at the four long ready inputs in which only ``eng2_ready`` gained; the 900 MHz round with
       one swap; ``make signoff`` and ``make signoff-900`` passed with every step; every driven
       input within 2.2 ps of flat timing through the views
     - +19.1 ps; +8.4 ps at 900 MHz
     - 0
     - +5.6 ps
     - 0 (round 2)
     - 0 router markers; sign-off DRC clean in 50 windows at each clock
     - 58.2%
