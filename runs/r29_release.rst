Release run of commit 9177a92
=============================

The first release run for 2.2: ``make signoff`` of commit 9177a92, which
holds the proofs of mutants 16 and 110 (record r28) and runs them in the
release run. It ran as one command in a fresh clone with an empty build
folder (a link to a cache folder on the local disk), from 21:35 to 23:37
(2 h 2 min), with nothing else running beside it: the whole sign-off runs
one at a time (``SIGNOFF_JOBS`` = 1), partitions first, and then the
followers two at a time. The run used sign-off 1.6d, with the layout steps
at 8 threads. It exited with status 2, for one failure of an own check,
named below. ``make handoff`` in the same clone then exited 0 from the
release commit itself::

  handoff: build/handoff/MANIFEST.txt lists 112 files, commit 9177a920d8aa, working tree clean

Sign-off
--------

Every shipping configuration passed in its first run::

  SIGNOFF PASS jcpr_part_follow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_g1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_g1125_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_follow: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS jcpr_pilot: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS jcpr_g1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS jcpr_g1125_pilot: 31 passed; not applicable: antenna, rebuilt, faults

Setup and hold slack, drop, die, placed cells, cells added and moved and
power of all eight equal those of run r26 to the last digit given there
(the table of ``runs/r26_release.rst``). Release 1.1's 20 files equalled
the digests of run r19, and the own checks, the bench comparisons, the wrap
test, the four proofs of the partitions and ``make mutants-settled`` passed
as in that run.

The failure
-----------

``make mutants-formal-negative`` failed on mutant 16 although its false
invariant was refuted in 4 s::

  summary: engine_0 (smtbmc yices) returned FAIL for basecase
  summary:   failed assertion jcpr_part._witness_.check_2798 at mutant_16_check.sv:58.7-58.126 step 3
  summary: engine_1 (abc pdr) did not return a status
  DONE (FAIL, rc=2)
  SBY ---- Keyboard interrupt or external termination signal ----
  sby exit status 124
  FAIL mutant 16 negative: the false invariant was not refuted (DONE (FAIL, rc=2) sby exit status 124)

After its answer, sby had to stop the task's induction process and its PDR
process, both started 5 s earlier and neither with a line in its log. It
did not exit, and the make rule's 1,800 s budget ended it, so its status
was 124 and not 2; only a status of 2 counts as a refutation. The same
task had exited in seconds in each earlier run (record r28), and so did
the three other tasks here. Commit 275141b runs the proofs with
k-induction alone and the false invariants with bounded model checking
alone, so that no process is left to stop after an answer, and cuts the
budget to 600 s; five runs of all four tasks in a row then ended in
seconds each. The release run was repeated on the next commit (record
r31).
