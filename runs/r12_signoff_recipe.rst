Run 12: the sign-off recipe with its RTL scripts, and the rebuild again
=======================================================================

``make signoff`` and ``make signoff-900`` ran the command, ``check-final`` and the scan shift, but
not the four-state simulation, the throughput at other write-buffer depths or the proofs, which
the requirements count among the scripts that sign-off is defined by. Both targets now run
``xcheck``, ``sim-depths`` and ``formal`` as well, each step with its own verdict line
(commits 837a419 and the one that adds this record). This run ran those three steps on the frozen
RTL, checked the limits' new cell plan against this run's synthesis, and started the rebuild that
the full recipe needs, from a fresh clone with an empty build folder, since run 11's folder had not
come back.

The RTL is unchanged since the freeze at dc1afe4 (``git diff dc1afe4 -- rtl/`` is empty; only the
bench list in design.json has grown since).

RTL scripts
-----------

``make xcheck`` and ``make sim-depths`` ran at 16:11 UTC on 2026-12-26 from the working tree of
837a419 before it was committed, with the same RTL and the same targets; ``make formal`` ran
again at 16:59 on the commit itself. Every step passed.

``make xcheck`` (Icarus, under a second)::

    xcheck: 258 core cycles checked, 0 unknown
    XCHECK PASS

``make sim-depths`` (Verilator, each depth built on its own, 103 s in all)::

    WB_DEPTH 2 prims_per_kcycle 2000
    WB_DEPTH 3 prims_per_kcycle 2000
    WB_DEPTH 4 prims_per_kcycle 2000
    WB_DEPTH 5 prims_per_kcycle 2000
    WB_DEPTH 6 prims_per_kcycle 2000

each followed by ``THROUGHPUT PASS``. Depths 3, 4 and 5 are new: the target ran 2 and 6 only.

``make formal``, one task at a time beside the rebuild (1,754 s in all)::

    safe_wb2       DONE (PASS)   114 s   abc pdr
    safe_wb6       DONE (PASS)   293 s   abc pdr
    drain_wb2      DONE (PASS)   183 s   smtbmc z3
    drain_wb6      DONE (PASS)   472 s   smtbmc z3
    bound_wb2      DONE (PASS)     1 s   smtbmc z3, induction
    bound_wb6      DONE (PASS)     1 s   smtbmc z3, induction
    cover_wb2      DONE (PASS)    11 s   smtbmc z3, cover
    cover_wb6      DONE (PASS)    21 s   smtbmc z3, cover
    bridge prove   DONE (PASS)     6 s   abc pdr
    bridge cover   DONE (PASS)   646 s   smtbmc z3, cover

The two bridge tasks (formal/hondo_reg_bridge.sby) had no make target before this run; they are
``make formal-bridge`` now, and ``formal`` includes them. An earlier pass of the same tasks with
``make -j4``, beside the rebuild, gave the same verdicts, with the bridge cover the longest task
there too, at 454 s. ``make signoff`` runs ``formal`` four tasks at a time.

That earlier pass also ran the stall file's ``trace_wb2`` task, a bounded search of 24 cycles
that formal-bad runs on patched copies, where it must find the failure. On the design itself it
ended ``DONE (TIMEOUT, rc=8)`` at the file's 2,400 s limit, in step 17 of 24, having found
nothing. A bounded search is no proof, and its timeout would fail every sign-off, so ``formal``
leaves it out, and mk/verify.mk says why. formal-bad still runs it on its four patched copies.

Limits and the size group
-------------------------

signoff/hondo_pd.limits.toml now plans 50,000 cells, as the requirements give (copied unchanged
from the specification's file). ``signoff run --only lock`` passed in the checkout. On this run's
synthesis, in the rebuild's clone::

    PASS  size         2 of 2 items passed, 20 s
    figures: synth_cells=48369

against sign-off's bound of 1.5 times the plan, 75,000 cells.

Rebuild
-------

A fresh clone of d149cba with an empty build folder (/var/cache/hondo_pd/release) started
``make eco900`` at 16:10 UTC on the Makefile's eight threads: the base flow, ECO rounds 1 to 6 and
the 900 MHz round, after which ``make signoff`` and ``make signoff-900`` with every step are to run
on the same folder. The clone was moved forward with the commits of this run; the stage hashes
are the same (``eco6`` 4ef256f18def2564, ``eco900`` e8c120ae74eb53ed), since the commits of this
run change the documents, the limits and the sign-off recipe only. The base flow's global route gave the figures
of runs 3 to 11 (``tns max -12.79``, ``worst slack max -12.79``, ``worst slack min -10.74``) and
its detailed route the same 25,672 violations after the first iteration.

Where the rebuild stood when this run ended is at the end of this record.

Not run
-------

- ``make signoff`` and ``make signoff-900`` with every step: the layouts they judge come from the
  rebuild above.
- No layout changed, so there is no new picture; the final layouts are those of run 10
  (runs/r10_units.png).

Where the rebuild stood at the end of the run
---------------------------------------------

Each stage gave the figures of the earlier rebuilds:

- Base flow: synthesis to global route in 15 min, the detailed route from 16:24 to 18:11 with the
  violation counts of runs 3 to 11 (25,672, 4,415, 3,278, 145, 2, 1, 0), GDS at 18:15.
- Round 1: report ``ECO cells: 156 added, 4 resized, 0 removed``, ``worst slack max 19.23``,
  ``worst slack min 2.93``, route counts 24,224, 4,118, 3,219, 156, 0, GDS at 20:11 (1 h 56 min).
- Round 2: 103 cells added by the split of the slow nets, as in run 5; its full route had given
  24,339, 4,124 and 2,930 violations after its first three iterations (run 5's counts) and was
  in its fourth when this run ended at about 21:50, with about 20 min of the route still to go.

So the rebuild stops in round 2's route, as in run 11. Its build folder
(/var/cache/hondo_pd/release/build, in the clone moved forward to the landing commit) holds every
stage up to round 1. If it comes back, ``make eco900`` there goes on from round 2 (about 1 h 45
min, then rounds 3 to 6 in about 2 h and the 900 MHz round), followed by ``make signoff`` and
``make signoff-900``; if not, the rebuild starts again.
