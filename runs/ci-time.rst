CI time
=======

CI runs ``make ci`` from ``.ci/run`` on every landing. Its steps used to run one
after another, and a clean run of commit ``3817d62`` took 34.7 minutes on the
15-core machine, close to the 34 minutes that the landing itself recorded. Two
groups that do not depend on each other took nearly all of it. The function
checks of both levels (18.4 minutes) read only the sources, and the flow of
both levels with the checks on its layouts took 16.2 minutes.

The CI rule now runs these groups side by side. The function checks start as
soon as the lock, the model self-tests and the regenerated test cases have
passed. The checks on a level's layouts (early sign-off, floorplan rules, flow
slack, routed layout, equivalence) start as soon as that level's flow has
finished, so the slice is checked while the top is being built. Every required
step is still there with the same inputs and bars, and no step was found that
rebuilds another's work. On the same commit the run took 11.9 minutes.

Step times
----------

Both runs are from a fresh clone of ``3817d62`` with an empty build folder
(run ``ci-before`` with the old rule, run ``ci-after`` with the new one). The
locked limits changed after ``3817d62``, so both runs used the later limits
files that match them. For the new rule the table gives when each step started
and ended, counted from the start of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Jobs
     - Before (min)
     - After, start to end (min)
   * - Lock, model self-tests, test cases
     - 1
     - 0.1
     - 0.0 to 0.1
   * - Function checks, slice
     - 4
     - 5.2
     - 0.1 to 5.5
   * - Function checks, top
     - 4 before, 6 after
     - 13.2
     - 0.1 to 11.9
   * - Flow, slice to GDS, and its views
     - 8 threads
     - 1.9
     - 0.1 to 2.6
   * - Flow, top to GDS
     - 4 threads
     - 4.9
     - 2.6 to 8.7
   * - Early sign-off, slice
     - 4
     - 1.7
     - 5.5 to 7.6
   * - Early sign-off, top
     - 4
     - 3.0
     - 8.7 to 11.7
   * - Floorplan rules and feed points, both levels
     - 4 threads
     - 0.0
     - 6.5 and 8.7, under 0.1 each
   * - Flow slack with its reports, both levels
     - 4 threads
     - 0.2
     - 6.5 to 6.6 and 8.7 to 8.9
   * - Routed layouts, slice (with sign-off's layout checks)
     - 4
     - 3.9
     - 2.6 to 6.5
   * - Routed layouts, top
     - 4 threads
     - 0.0
     - 8.7, under 0.1
   * - Equivalence, slice and top
     - 4 threads
     - 0.6
     - 6.6 to 7.0 and 8.8 to 9.1
   * - Whole run
     -
     - 34.7
     - 11.9

The top's function checks (11.8 minutes, nearly all of it mutants) and the chain
of slice flow, top flow and top early sign-off, which ends at 11.7 minutes, now
finish within seconds of each other, so the run takes as long as the longer of
the two. Side by side the flow ran slower than alone (slice 2.5 against 1.9
minutes, top 6.2 against 4.9), because the function checks ran up to ten jobs
beside it.

Load
----

The machine was shared with other work in both runs, so the figures are noisy.
The one-minute load average, sampled every 30 s, had a median of 7.2 (2.9 to
11.4) during ``ci-before``. During ``ci-after``, sampled every 15 s, it had a
median of 12.5 (4.5 to 16.7). Memory in use on the whole machine peaked at 29 GB
in the first run and at 40.6 GB in the second. In the second run the resident
sizes of the CI's own processes added up to 35 GB at most, while the mutants of
both levels ran beside the slice's layout checks. The machine has 47 GB.

The new rule
------------

``make ci`` calls make again with ``-j $(CI_PARALLEL)`` (4 recipes at a time)
and ``--output-sync=recurse``, so the log shows each step as one block when it
ends. The flow runs in make calls with ``-j1``, and its stages run one at a time
at their own thread counts, exactly as in ``make signoff``. The layout checks
run in make calls of their own, so that each reads the files that the flow has
just written. A step that fails stops make from starting further steps. The
steps already running finish, and ``make ci`` exits with an error. We saw this
with a line added to the slice's route violation report, where ``make`` ended
with exit status 2.

The top's function checks run six jobs instead of four because they are the
longest step. Every other step keeps its job count.

Open points
-----------

The run with the new rule on commit ``5e125b3`` did not pass, and its time was
not measured to the end. The floorplan rules failed on the placed slice with
``7 of 8 chains traced to their own scan_out (scan_in[3] after 1331 flops at no
end)``. Placement repair put a ``CKINVDCx20_ASAP7_75t_L`` into the link after
the reset flop of ``u_ingress``, and the tracer goes only through BUF, INV and
HB cells. The same failure came from a plain ``make place-slice`` run alone,
and the final layout passes the rule. On that commit the top's global route
ended with an overflow of 2580 against 426 on ``3817d62`` and took 2.9 minutes
against 0.5. Its detailed route was still running after 13.2 minutes (0.6
minutes on ``3817d62``) when the run was stopped, so on that commit the top's
route is likely to set the CI time.

The ``ci-after`` figures come from a run in which make's shell was a small
wrapper that logged when each recipe line started and ended. It changes no
command. A first attempt of that run stopped when the machine's disk filled up,
and the run above was started again from an empty build folder.

Later runs
----------

``.ci/run`` on a fresh clone of ``26e6a7d`` (release 1.1), with an empty home
folder and no environment beyond ``PATH``, passed in 12.8 minutes.

``.ci/run`` on a fresh clone of ``5221cb9`` (release 1.2), with an empty home
folder and no environment beyond ``PATH``, passed in 12.5 minutes. Its lock
check had nothing to compare in that clone's folder.

``.ci/run`` on a fresh clone of ``eb87fc9`` (release 1.3), with an empty home
folder and no environment beyond ``PATH``, passed in 11.8 minutes. Its lock
check had nothing to compare in that clone's folder. A run on ``dd0b348``, the
design commit, had failed on the slice's flow slack before the open items
listed it.
The same on ``5b8ee18``, which adds the slice's floorplan rebuild rule, passed
in 12.8 minutes.

``.ci/run`` on a fresh clone of ``4fbaccc`` (release 1.4), with an empty home
folder and no environment beyond ``PATH``, passed in 15.5 minutes on an idle
machine. A run on ``fdc4cc4`` beside the slice's sign-off run of release-5
had passed in 18.2 minutes. The top's flow now also writes the slice's budget
models and repairs against them, and its flow slack passed (+0.66 ps at SS
after the ECO).

``.ci/run`` on a fresh clone of ``35bd2eb`` (release 1.5), with an empty home
folder and no environment beyond ``PATH``, passed in 37.1 minutes on an idle
machine, over the 30 minutes that CI aims at. The top's flow now runs the last
ECO round, which asks sign-off for its extraction of the routed slice (5
minutes) and of the routed top once a round, three times in this build
(about 6 minutes each, of which the SPEF takes 1.5 and the rest is sign-off's
own timing of the parasitics check). Its three rounds gave release-6's
figures to the last digit (balance +2.8 ps at both corners in the round's
view). The slice's extraction could run beside the top's stages instead of
ahead of the round, which would take about 5 minutes off; that was not tried.

``.ci/run`` on a fresh clone of ``df6b870`` (release 1.6's design with its review documents), with
an empty home folder and no environment beyond ``PATH``, passed in 42.7 minutes, over the 30
minutes that CI aims at. For its first ten minutes the hand-off of release-7 (two threads) and the
flow report of its top (four threads) ran beside it. The flow-slack checks read the two pending
rows as pending, with their figures and ends (-18.37 ps on the routed slice, -10.46 ps on the
placed top), and passed the rest.

``.ci/run`` was not run whole on release 1.7's commits. On the build of run write-check-2 (commit
``4f97238`` checked out, the same final DEF as release-8) the top's CI steps ran one after another:
early sign-off on the placed DEF, the floorplan and don't-use rules, the feed points against
``signoff/tbu_power.toml``, both flow-slack checks (the routed top's -1.52 ps read as pending), the
router's violation report and equivalence of the final netlist, and the function checks with
mutants and coverage on the bench of ``021453a``. All passed, in 28 minutes beside the slice's
sign-off run of release-8. The slice's CI steps, the model self-tests and the regenerated cases were
not run again, since neither changed.
