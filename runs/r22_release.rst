Release 2.0
===========

Release 2.0 is commit c51c063: release 1.1's two revisions at 1.0625 GHz
and the 1.125 GHz grade's two revisions. ``make signoff`` ran as one command
in a fresh clone of that commit with an empty build folder (a link to a
cache folder on the local disk). It built release 1.1's chain of layouts
(release 1.0's partition and top, the follow ECO and the pilot ECO) and the
grade's (its partition and top, and the pilot ECO on its partition) side by
side, ran the ten whole sign-off runs two at a time, partitions first, and
then the own checks of the four shipping revisions, the bench comparisons,
release 1.1's digests and the proofs of the four ECO and grade partitions.
It exited with status 0 after 1 h 50 min of wall time (02:00 to 03:51),
with CI beside it for the first 20 minutes. The run used sign-off 1.6d, with
the layout steps at 8 threads.

A first start of the same run, at commit aa73159, stopped at once: with both
chains built side by side, make reached the follow top's copy of release
1.0's top DEF before that DEF existed and found no rule for it. Commit
c51c063 makes a stage's DEF depend on its database, and the run was started
again from an empty folder.

Verdicts
--------

::

  SIGNOFF OPEN jcpr_part (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_follow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_g1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_g1125_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN jcpr (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS jcpr_follow: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS jcpr_pilot: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS jcpr_g1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS jcpr_g1125_pilot: 31 passed; not applicable: antenna, rebuilt, faults

===========================  =======  ======  ======  ======  ======  =====  =====  ======
Configuration                Setup    Hold    Drop    Die     Cells   Added  Moved  Power
===========================  =======  ======  ======  ======  ======  =====  =====  ======
``jcpr_part`` (1.0)          +29.6    +10.2   0.71%   10,499  29,533                68.2
``jcpr`` (1.0)               +13.4    +12.3   1.35%   61,288  10,920                296.4
``jcpr_part_follow``         +21.2    +10.2   0.71%   10,499  29,642  109    0      68.2
``jcpr_follow``              +13.4    +12.3   1.35%   61,288  10,920  0      0      296.4
``jcpr_part_pilot``          +21.1    +10.2   0.71%   10,499  29,746  106    0      68.3
``jcpr_pilot``               +13.4    +12.3   1.35%   61,288  10,920  0      0      296.6
``jcpr_part_g1125``          +34.7    +9.3    0.74%   10,499  28,509                71.4
``jcpr_g1125``               +28.5    +11.0   1.41%   61,288  10,916                310.0
``jcpr_part_g1125_pilot``    +34.1    +9.4    0.74%   10,499  28,601  93     0      71.4
``jcpr_g1125_pilot``         +28.5    +11.0   1.42%   61,288  10,916  0      0      310.2
===========================  =======  ======  ======  ======  ======  =====  =====  ======

Setup is the worst at SS and hold the worst at FF, in ps, over both modes,
each grade at its own period (941 and 888 ps); the drop is the worse rail;
the die is in um2; cells are placed cells; power is sign-off's estimate in
mW at the typical corner with the workload's activity, the memories at
their kit power plus 2.5 mW. Cells added and moved are each ECO stage's
against its own start. Every figure of the 1.0625 GHz configurations equals
that of run r19, and every figure of the grade's those of its runs in record
r20; the record check of each run held them to ``runs/signoff.csv``.

Release 1.0's two configurations are the start of the 1.1 ECOs and end OPEN
on the laser run that release 1.0's refinement fails, and on the coverage,
mutant and gate-level runs that this failure stops, as ``signoff/pending``
lists.

Release 1.1 against its release run
-----------------------------------

``make check-release-digests`` held the DEFs, netlists and GDS files of
release 1.1's chain (release 1.0's two levels, both ECO partitions and both
ECO tops) to the digests of run r19, the GDS files without their dates::

  release digest: 20 of 20 files equal the release run

Own checks
----------

Each check read the revision's own sources, final netlists, constraints and
sign-off runs: "follow" and "pilot" are release 1.1's revisions
(``build/eco/follow-src``, ``build/flow-follow``; ``build/eco/src``,
``build/flow-eco``; top netlist release 1.0's), "g1125" and "g1125-pilot" the
grade's (``build/grade/src``, ``build/flow-g1125``; ``build/grade/pilot-src``,
``build/flow-g1125-pilot``; top netlist the grade's). Release 1.0 kept its
own reset X, scan and flat checks. No check printed a FAIL line.

====================================  ========================  ========================
Check                                 follow, pilot             g1125, g1125-pilot
====================================  ========================  ========================
reset X                               pass, pass                pass, pass
scan shift, 20 chains                 pass (1,234 and 1,249     pass (1,234 and 1,249
                                      cycles)                   cycles)
flat timing, slow setup / hold        +13.4 / +24.5 ps,         +28.5 / +24.4 ps,
                                      +13.4 / +24.4 ps          +28.5 / +24.5 ps
flat timing, fast setup / hold        +157.2 / +10.2 ps, same   +155.5 / +9.3 ps,
                                                                +155.5 / +9.4 ps
port registers, skew slow / fast      21.3 / 14.9 ps, 466.4     24.5 / 18.0 ps, 445.6
                                      and 283.9 ps insertion    and 275.2 ps insertion
utilization                           51.7% and 51.9% final     49.4% placed, 51.2% and
                                                                51.3% final
aspect, channels                      1.69:1, 7.80 to 8.14 um   the same
SLVT share, partition / top           11.6% / 11.4%             13.1% (pilot 13.0%) /
                                                                10.0%
phase feedback, unwrap                24 cycles at h = 5,       the same, at 888 ps
                                      d = 7; 0 steps off,
                                      at 941 ps
static drop, partition / top          0.71% / 1.35% (at most    0.74% / 1.41% (pilot
                                      1.4%)                     1.42%) (at most 1.1% and
                                                                1.7%)
supply grid against the ECO's start   0 differences, both       0 differences, both
                                      stages                    levels (27,820 and
                                                                77,740 shapes)
feed points                           three 1.0625 GHz tops     both grade tops against
                                      against 1.0's floorplan   the grade's floorplan
====================================  ========================  ========================

The grade's port-register skew of 24.5 ps is 0.5 ps inside the tree's bound.

Bench
-----

``make bench-compare-release`` ran the laser and ramp runs of release 1.1's
base sources against commit 9f23bdd's refinement (held) and release 1.0's
(recorded) on the same draws, with the figures of run r19::

  PASS +test=laser,+seed=13, all draws: 1105 symbol errors, at most 3665
  PASS +test=ramp,+seed=14, 12 eighths: 1469 symbol errors, at most 8055
  MORE +test=ramp,+seed=14, 12 eighths: 1469 symbol errors, more than 1131

``make bench-grade`` ran every run of both grade revisions at 888 ps in the
simulator of ``make bench``. Every run passed, and all FIGURE lines, the
stimulus checksum included, equal those of sign-off's runs of the same
revision at both levels in its own simulator: 46 comparisons of a run's
lines, all equal. ``make bench-compare-grade`` ran every run of the grade's
sources and of release 1.1's at 941 ps: 23 runs of the two revisions, every
run passing and every FIGURE line equal, the cycle count and stimulus
checksum included. The cycle behaviour at the ports is therefore release
1.1's.

Proofs
------

``make equivalence-follow``, ``equivalence-pilot``, ``equivalence-grade`` and
``equivalence-grade-pilot`` wrote each partition's netlist from its hold
database and proved it equal to its revision's RTL with the scan enable held
low: all four ended equivalent, with exit status 0.

After the run
-------------

``make handoff`` ran in the same clone::

  handoff: all 96 files and 8 layouts present
  handoff: build/handoff/MANIFEST.txt lists 112 files, commit c51c06354174, working tree clean

``make mutants-settled``, which is not part of ``make signoff``, ran in the
same clone afterwards with the result of record r21: mutants 12 and 30
proved equal, 11 and 108 killed by their tests, 16 and 110 open.

CI (``.ci/run``, the test command ``make ci``) ran in another fresh clone of
commit c51c063 with an empty ``HOME``, beside the release run: 4 passed,
0 failed, in 19 min 45 s.

What stays open
---------------

- Release 1.0's configurations stay OPEN on the listed laser run.
- Mutants 16 and 110 of the partition are equal from reset by argument but
  not proved (record r21), and the refinement's accumulator wrap differs
  from the specification's beyond the register file's threshold range.
- The 2 MHz walk is followed worse than by commit 9f23bdd's refinement in
  the base revisions, and the 12-eighths ramp (beyond the bound) makes more
  errors than release 1.0, in both grades.
- The 1.125 GHz grade keeps 0.5 ps of the port-register skew bound and
  +9.3 ps of partition hold.
