CI: landing checks in three lanes
=================================

The landing checks (``make test``) took 28 minutes on a clean checkout,
against an aim of 20. They ran one after another, and the two sign-off
function checks took 26 of the 28 minutes between them. Their logs showed
where that time went: the bench check spent five of its six minutes
compiling one C++ file, and the mutant check ten of its fourteen compiling
the mutated bench, while the runs and proofs took the rest. The file was
the bench's initial block, 54 MB of C++, because the simulator inlines each
task at every call and every run task called the session loop itself.

Two changes followed. The bench calls its long tasks from one place (run
record ``bench_04_review_cases``), which brings the bench's build to about
two minutes. ``tests/ci.sh`` runs three lanes side by side: the top's
function checks with eight threads, the partition's with five, and the
flows with their equivalence, floorplan and early checks at the Makefile's
four. The top's mutant proofs come last, once the partition's lane has
ended, so the proof of the top's mutant 15, which needs a lightly loaded
machine (run record ``bench_02_mutant_draw``), still finishes.

Both runs are ``.ci/run`` on a clean clone, with an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before, commit ``53bbd76`` (s)
     - After, commit ``5e115c5`` (s)
   * - Function checks of the partition
     - 731
     - 269, beside the others
   * - Function checks of the top
     - 856
     - 407, beside the others
   * - Partition flow to global placement, equivalence, floorplan and early checks
     - 23
     - 23
   * - Partition views, top placement, floorplan and early checks
     - 77
     - 64
   * - Whole run
     - 1,687 (1,648 in the CI of commit ``f969146``)
     - 407

.. code-block:: text

   ci: function_trg_channel passed in 269 s
   ci: function_snowpack_trg passed in 407 s
   ci: took 407 s
   10 passed, 0 failed

A second run on commit ``592706d``, which has the same bench and flows,
took 554 s (partition lane 403 s, top lane 554 s) and passed the same ten
checks. The cause of the difference was not looked into; both runs are well
under 20 minutes.

The checks and their verdicts are the same as before: lock (now compared
with the locked limits beside the checkout), design, bench, coverage and
mutants at both levels, with the same survivors (top 18, 20, 27 and 32 over
all modules, 91, 102 and 107 in control logic; partition 10, 14 and 23,
and 95, 104 and 111). The top's placement and the routed partition stay in
CI, since it has time for them.

The ``+test`` runs take about 15 s together, under the command's 40 s.
A run of the same checks with the lanes loaded by another sign-off run was
not tried, and a fully loaded machine can still leave the top's mutant 15
undecided.
