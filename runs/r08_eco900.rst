Run 8: the 900 MHz round at the limit's setup uncertainty
=========================================================

Runs 5 to 7 left the 900 MHz revision at SIGNOFF OPEN on one item. The limits file asks at
least 34.5 ps of ``clk_core`` setup uncertainty in ``func`` at any period, which is 3% of
1,149 ps, and the round's SDC had 33.4 ps, 3% of 1,111 ps rounded up. The specification's
budget table already counts 34.5 ps at 1,111 ps (1,076.5 ps for internal paths), so the SDC of
the round was the one out of line.

Fix
---

``constraints/hondo_pd_func_900.sdc`` sets 34.5 ps and is read after the functional constraints,
both by ``flow/eco_sdc.tcl`` when it resolves the round's SDC and by sign-off's ``func`` mode in
signoff/hondo_pd_900.toml. The 870 MHz constraints are untouched. Adding the file first changed
the floorplan's hash, which had globbed ``constraints/*.sdc``, and ``make eco900`` started the
base flow again; it was stopped in the floorplan's Liberty reading, before any stage's result was
written, and the hash now names the three SDC files that the floorplan reads.

``make eco900`` then ran the round again on ``eco6`` (6 minutes)::

    ECO before
    tns max -1.25
    worst slack max -1.25
    worst slack min 5.58
    ECO swap _61217_: OA222x2_ASAP7_75t_R to OA222x2_ASAP7_75t_SL
    ECO swap _72519_: NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL
    ECO after
    worst slack max 6.07

The swaps are the same two as in run 5, so the layout and the GDS's cells are unchanged. Only
the SDC differs, in the one line of the uncertainty.

Sign-off
--------

``make signoff-900`` at commit fd16f59::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  frozen       6 of 6 items passed, 244 s
    PASS  sdc          23 of 23 items passed, 1175 s
    SIGNOFF PASS hondo_pd_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked

The final checks passed at both corners. ``signoff run signoff/hondo_pd_900.toml --release``
gave SIGNOFF PASS as well (30 groups), and a run with ``--record`` (SIGNOFF PASS, 29 groups, the
record itself not judged) renewed the setup figure in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (33.4 ps)
     - run 8 (34.5 ps)
   * - verdict
     - SIGNOFF OPEN (sdc)
     - SIGNOFF PASS
   * - setup slack at SS, 1,111 ps
     - +7.2 ps
     - +6.1 ps
   * - hold slack, worst corner
     - +5.6 ps
     - +5.6 ps
   * - cells changed from ``eco6``
     - 2 swaps
     - the same 2 swaps
   * - power, IR drop
     - 72.8 mW, 1.36%
     - 72.8 mW, 1.36%

The row ``hondo_pd_900:sdc:uncertainty/func`` left signoff/pending. The limit still differs from
the requirement (3% of the period), so the row ``limits uncertainty`` records that, as
``limits cells`` does for the planned cell count.

Views
-----

``make views-900`` wrote the views again with the new SDC, whose setup uncertainty is 34.5 ps.
``scripts/check_views.py`` now stops the views targets if any delay arc of the FF view is not
shorter than the same arc of the SS view, which is what a fast view written with the slow corner
loaded would show. On both revisions the FF view's 2,682 delay arcs lie between 0.519 and 0.653
of the SS ones. The bad input in ``make ci-bad`` passes one view as both and must fail.

.. image:: r06_eco5.png

The 900 MHz layout is ``eco6`` with two cells swapped in threshold voltage, so the picture is
run 6's.

Not run or unchecked
--------------------

- The 870 MHz revision was not signed off again in this run. Its layout, constraints and
  configuration are those of run 7's sign-off at 43bbaf4.
