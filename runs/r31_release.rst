Release 2.2
===========

Release 2.2 is commit e4a6276: the same two speed grades and four shipping
revisions as release 2.1, with no change to the RTL, the layouts or the
locked files, and with every proof of the release decided. Against 2.1 it
adds the proof of the 1.125 GHz grade's metal-only pilot partition register
by register (record r27), the proofs of the partition's last two mutant
survivors (record r28), and a copy with one changed base gate on which the
pilot proof ends NOT EQUIVALENT (record r30).

``make signoff`` ran as one command in a fresh clone of commit e4a6276 with
an empty build folder (a link to a cache folder on the local disk), from
23:47 to 01:24 (1 h 37 min), with nothing else running beside it. It built
both chains of layouts side by side, ran the eight whole sign-off runs one
at a time (``SIGNOFF_JOBS`` = 1), partitions first, then the own checks,
the bench comparisons, the wrap test, release 1.1's digests, the proofs and
the mutant survivors two at a time, and last the pilot proof on the copy
with a changed base gate. Release 1.0's two sign-off runs are not part of
it (``make signoff-1-0``) and were not run here. The run used sign-off 1.6d,
with the layout steps at 8 threads. It **exited with status 0**.

Verdicts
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

===========================  =======  ======  ======  ======  ======  =====  =====  ======
Configuration                Setup    Hold    Drop    Die     Cells   Added  Moved  Power
===========================  =======  ======  ======  ======  ======  =====  =====  ======
``jcpr_part_follow``         +21.2    +10.2   0.71%   10,499  29,642  109    0      68.2
``jcpr_follow``              +13.4    +12.3   1.35%   61,288  10,920  0      0      296.4
``jcpr_part_pilot``          +21.1    +10.2   0.71%   10,499  29,746  106    0      68.3
``jcpr_pilot``               +13.4    +12.3   1.35%   61,288  10,920  0      0      296.6
``jcpr_part_g1125``          +30.9    +10.4   0.74%   10,499  29,060                71.3
``jcpr_g1125``               +27.3    +9.8    1.41%   61,288  10,612                309.5
``jcpr_part_g1125_pilot``    +24.3    +10.4   0.74%   10,499  29,060  0      0      71.3
``jcpr_g1125_pilot``         +27.3    +9.8    1.41%   61,288  10,612  0      0      309.7
===========================  =======  ======  ======  ======  ======  =====  =====  ======

Setup is the worst at SS and hold the worst at FF, in ps, over both modes,
each grade at its own period (941 and 888 ps); the drop is the worse rail;
the die is in um2; cells are placed cells; power is sign-off's estimate in
mW at the typical corner with the workload's activity. Every figure of
``report.json`` of each of the eight runs equals that of run r29 (commit
9177a92) but the simulation's run time, and the table equals run r26's; the
record check of each run held them to ``runs/signoff.csv``. The margins are
those of release 2.1: every slack at least +9.8 ps against the +5 ps kept,
and every drop below its share less the 0.1% kept (the closest, the
1.0625 GHz top, 1.35% against 1.4%).

Release 1.1 against its release run
-----------------------------------

::

  release digest: 20 of 20 files equal the release run

Own checks
----------

No own check printed a FAIL line but the one that the negative check of the
held nets expects (``FAIL held_nets jcpr_part_moved``, the moved clock wire
found). The flat timing, port-register skew, utilization, SLVT share, phase
feedback, unwrap, drop, supply grid, spare pool, spares used (137 of at
most 150) and feed point checks gave the figures of record r26, among them:

====================================  ========================  ========================
Check                                 follow, pilot             g1125, g1125-pilot
====================================  ========================  ========================
flat timing, slow setup / hold        +13.4 / +24.5 ps,         +27.3 / +27.6 ps,
                                      +13.4 / +24.4 ps          +24.3 / +27.6 ps
flat timing, fast setup / hold        +157.2 / +10.2 ps, same   +154.2 / +9.8 ps, same
port registers, skew slow / fast      21.3 / 14.9 ps, 466.4     23.1 / 13.5 ps, 445.8
                                      and 283.9 ps insertion    and 275.3 ps insertion
====================================  ========================  ========================

Bench and the wrap test
-----------------------

``make bench-compare-release``, ``make bench-grade`` (46 runs held to
sign-off's FIGURE lines), ``make bench-compare-grade`` (23 runs at 941 ps
equal to release 1.1's) and ``make test-wrap`` with ``make
test-wrap-grade-netlists`` passed; the wrap test saw release 1.1's pilot at
39 and base at 80 fail at the wrap edge, as listed in ``signoff/pending``.

Proofs
------

==================================================  ======================  =======
Proof                                               Verdict                 Time
==================================================  ======================  =======
follow partition against its RTL                    EQUIVALENT              15 s
1.0625 GHz pilot partition against its RTL          EQUIVALENT              15 s
1.125 GHz base partition against its RTL            EQUIVALENT              13 s
1.125 GHz metal-only pilot against the pilot RTL,   EQUIVALENT              207 s
registers paired (``equivalence-grade-pilot``)
the same on a copy with one base gate changed       NOT EQUIVALENT, as      59 s
(``equivalence-grade-pilot-negative-base``)         required
mutants 12 and 30 against the RTL                   EQUIVALENT              not timed
mutants 16 and 110, k-induction                     PASS                    1 s each
mutants 16 and 110, false invariants                FAIL, as required       1 s each
mutants 11 and 108                                  killed by their tests   not timed
==================================================  ======================  =======

Times are the proof tool's call alone, from its job file to its status.
The log holds one ``make[2]: *** ... spare-equivalence-swapped Error 1``
line: the inner proof of the changed copy exits 1 on NOT EQUIVALENT, and
the outer target reads that status and passes.

After the run
-------------

``make handoff`` in the same clone exited 0 from the release commit
itself::

  handoff: build/handoff/MANIFEST.txt lists 112 files, commit e4a6276d95cf, working tree clean

CI (``.ci/run``, the test command ``make ci``) ran afterwards, alone, in
another fresh clone of commit e4a6276 with an empty ``HOME``::

  ci: 4 passed, 0 failed

A first start of CI a minute earlier, with the whole environment cleared
rather than ``HOME`` alone, was stopped in its first minutes and is not
counted: its steps failed without the kit's paths, and its clone was
removed while it ran.

What stays open
---------------

- The proof of the metal-only pilot on a copy with one gate of the ECO's
  own logic changed ends INCONCLUSIVE, not NOT EQUIVALENT (record r27),
  listed in ``signoff/pending``; it is not part of ``make signoff``.
- Sign-off has no figure of spares used, and refuses the pilot top's final
  layout as its own frozen start; both stay listed with 'tool:' reasons.
  Both were tried again on this run's build with sign-off 1.6d: the pilot
  partition's report holds 190 figures and none of spares, and a copy of
  ``jcpr_g1125_pilot``'s configuration with the base top's ``final.def`` as
  its start, run with ``--only frozen`` into its own folder, stopped in
  2 s::

    ERROR frozen       0 of 1 items passed, 2 s
            error run: frozen.start is the final layout itself
- Release 1.1 keeps its accumulator wrap on every edge (the two wrap rows
  of ``signoff/pending``), and release 1.0's configurations stay OPEN on the
  listed laser run; they were not run here.
- The 1.125 GHz grade keeps 1.9 ps of the port-register skew bound and
  +9.8 ps of top hold.
