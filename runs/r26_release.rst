Release 2.1
===========

Release 2.1 is commit c506ac4: release 1.1's two revisions at 1.0625 GHz,
and the 1.125 GHz grade's two revisions, whose base now carries the
specification's accumulator wrap and a pool of spare cells and whose pilot
is a metal-only ECO on them. ``make signoff`` ran as one command in a fresh
clone of that commit with an empty build folder (a link to a cache folder
on the local disk), from 12:30 to 16:19 (3 h 49 min), with CI beside it for
about its first 40 minutes. It built both chains of layouts side by side, ran the ten
whole sign-off runs two at a time, partitions first, and then the own
checks of the four shipping revisions, the negative check of the held nets,
the bench comparisons, the wrap test on the sources and on the grade's final
netlists, release 1.1's digests and the proofs. The run used sign-off 1.6d,
with the layout steps at 8 threads. It exited with status 2, for two
failures named below: one sign-off run that could not start a bench script,
and the proof tool's run on the grade's pilot partition, which ended
without a verdict.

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
  SIGNOFF FAIL jcpr_pilot (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS jcpr_g1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS jcpr_g1125_pilot: 31 passed; not applicable: antenna, rebuilt, faults

The run of ``jcpr_pilot`` failed its mutant check before any mutant ran::

  ERROR mutants      0 of 1 items passed
  the bench did not start: prlimit: failed to execute .../mutants/bench0/test=half,then=feedback,seed=4.sh: Text file busy

The operating system refused to start a bench script that was still open
for writing, under the load of the release run; every other check of that
run passed, and so did the same configuration in runs r19 and r22. A second
run of ``jcpr_pilot`` in the same clone, right after (``--out
build/signoff-runs/jcpr_pilot.rerun``), ended::

  SIGNOFF PASS jcpr_pilot: 31 passed; not applicable: antenna, rebuilt, faults

===========================  =======  ======  ======  ======  ======  =====  =====  ======
Configuration                Setup    Hold    Drop    Die     Cells   Added  Moved  Power
===========================  =======  ======  ======  ======  ======  =====  =====  ======
``jcpr_part`` (1.0)          +29.6    +10.2   0.71%   10,499  29,533                68.2
``jcpr`` (1.0)               +13.4    +12.3   1.35%   61,288  10,920                296.4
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
mW at the typical corner with the workload's activity, the memories at
their kit power plus 2.5 mW. Cells added and moved are each ECO stage's
against its own start; the grade's pilot partition also has 0 cells removed
and resized, and its top 0 nets rerouted. Every figure of the 1.0625 GHz
configurations equals that of run r19, and every figure of the grade's
those of its runs in records r24 and r25; the record check of each run held
them to ``runs/signoff.csv``.

Release 1.0's two configurations are the start of the 1.1 ECOs and end OPEN
on the laser run that release 1.0's refinement fails, and on the coverage,
mutant and gate-level runs that this failure stops, as ``signoff/pending``
lists.

Release 1.1 against its release run
-----------------------------------

``make check-release-digests`` held the DEFs, netlists and GDS files of
release 1.1's chain to the digests of run r19, the GDS files without their
dates::

  release digest: 20 of 20 files equal the release run

Own checks
----------

No own check printed a FAIL line but the one that the negative check of the
held nets expects.

====================================  ========================  ========================
Check                                 follow, pilot             g1125, g1125-pilot
====================================  ========================  ========================
reset X                               pass, pass                pass, pass
scan shift, 20 chains                 pass                      pass, spare flops in
                                                                the chains
flat timing, slow setup / hold        +13.4 / +24.5 ps,         +27.3 / +27.6 ps,
                                      +13.4 / +24.4 ps          +24.3 / +27.6 ps
flat timing, fast setup / hold        +157.2 / +10.2 ps, same   +154.2 / +9.8 ps, same
port registers, skew slow / fast      21.3 / 14.9 ps, 466.4     23.1 / 13.5 ps, 445.8
                                      and 283.9 ps insertion    and 275.3 ps insertion
utilization                           51.7% and 51.9% final     50.0% placed with the
                                                                spares, 51.6% final
SLVT share, partition / top           11.6% / 11.4%             13.8% / 9.8%
phase feedback, unwrap                24 cycles at h = 5,       the same, at 888 ps
                                      d = 7; 0 steps off
static drop, partition / top          0.71% / 1.35%             0.74% / 1.41%
supply grid against the ECO's start   0 differences             0 differences, and 0 on
                                                                the 32,693 nets outside
                                                                the metal-only ECO
spare pool (placed and final)         n/a                       4 clusters of 110 cells,
                                                                within 5.5 um, flops on
                                                                the ungated tree
spares used                           n/a                       137 of at most 150, 0
                                                                cells added, removed,
                                                                moved or resized
feed points                           against 1.0's floorplan   against the grade's
====================================  ========================  ========================

``make check-eco-nets-negative`` moved one clock leaf wire and one listed
net's wire in a copy of the grade's base and saw the comparison fail on the
clock net alone::

  FAIL held_nets jcpr_part_moved: 32811 nets outside the ECO's 1 compared (477463 shapes, 246254 pins), 1 with differences (2 shapes, 0 pins): clknet_leaf_0__04449_
  PASS eco_nets_negative: the moved wire of clknet_leaf_0__04449_ was found, and the listed net's was not reported

Bench and the wrap test
-----------------------

``make bench-compare-release`` gave run r19's figures (laser 1,105 symbol
errors against at most 3,665; the 12-eighths ramp 1,469, more than release
1.0's 1,131, as listed). ``make bench-grade`` held all 46 of its runs'
FIGURE lines equal to sign-off's, and ``make bench-compare-grade`` all 23
runs of the grade's sources at 941 ps equal to release 1.1's, cycle count
and stimulus checksum included. ``make test-wrap`` passed the grade's base
at 39 and 80 and its pilot at 39, and saw release 1.1's pilot at 39 and base
at 80 fail at cycle 218, subcarrier 2, the wrap edge, as listed; ``make
test-wrap-grade-netlists`` passed on both grade final netlists.

Proofs
------

``make equivalence-follow``, ``equivalence-pilot`` and ``equivalence-grade``
proved the follow, pilot and grade base partitions equal to their RTL
(EQUIVALENT). ``make equivalence-grade-pilot`` proved nothing in its 900 s:
it ended INCONCLUSIVE, finding no relation between the registers
(``tools/pilot_proof_lines.txt``), as in record r25, and listed in ``signoff/pending``. Sign-off's equivalence
check of that partition against the ECO's own netlist and its rtl check
against the pilot RTL passed.

After the run
-------------

``make handoff`` in the same clone stopped at its check that the layouts are
up to date: a make rule of commit c506ac4 left the grade's pilot looking
out of date to ``make -q`` (the base's synthesis writes its operator record
half a second before its netlist). Commit 36cc1be changes only that rule;
the clone was moved to it, without building anything, and ``make handoff``
then found every layout up to date::

  handoff: all 96 files and 8 layouts present
  handoff: build/handoff/MANIFEST.txt lists 112 files, commit 36cc1be4f86d, working tree clean

CI (``.ci/run``, the test command ``make ci``) ran in another fresh clone
of commit c506ac4 with an empty ``HOME``: 4 passed, 0 failed. It passed
again, 4 of 4, on commit abeeaa7, which holds this release's records and
the make rule of 36cc1be.

What stays open
---------------

- The proof tool's run on the grade's metal-only pilot partition ends
  INCONCLUSIVE (record r25).
- Sign-off has no figure of spares used, and refuses the pilot top's final
  layout as its own frozen start; both are listed with 'tool:' reasons.
- Release 1.1 keeps its accumulator wrap on every edge (the two wrap rows
  of ``signoff/pending``), and release 1.0's configurations stay OPEN on the
  listed laser run.
- Mutants 16 and 110 of the partition are equal from reset by argument but
  not proved (record r21).
- The 1.125 GHz grade keeps 1.9 ps of the port-register skew bound and
  +9.8 ps of top hold.
