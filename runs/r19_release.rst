Release 1.1
===========

Release 1.1 is commit 5a9eb73. ``make signoff`` ran as one command in a
fresh clone of that commit with an empty build folder (a link to a cache
folder on the local disk): release 1.0's partition and top from synthesis to
GDS, the follow ECO and the pilot ECO with their GDS and views, the six whole
sign-off runs, ``make -k checks``, the same-draws comparison and the proofs
of both ECO partitions. It exited with status 0 after 1 h 40 min of
wall time, while CI ran beside it for part of the time. The run used
sign-off 1.6d, with the layout steps at 8 threads.

Verdicts
--------

::

  SIGNOFF OPEN jcpr_part (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN jcpr (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS jcpr_part_follow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_follow: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS jcpr_part_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_pilot: 31 passed; not applicable: antenna, rebuilt, faults

=======================  =====  =====  =====  ======  ======  =====  =====
Configuration            Setup  Hold   Drop   Die     Cells   Added  Moved
=======================  =====  =====  =====  ======  ======  =====  =====
``jcpr_part`` (1.0)      +29.6  +10.2  0.71%  10,499  29,533
``jcpr`` (1.0)           +13.4  +12.3  1.35%  61,288  10,920
``jcpr_part_follow``     +21.2  +10.2  0.71%  10,499  29,642  109    0
``jcpr_follow``          +13.4  +12.3  1.35%  61,288  10,920  0      0
``jcpr_part_pilot``      +21.1  +10.2  0.71%  10,499  29,746  106    0
``jcpr_pilot``           +13.4  +12.3  1.35%  61,288  10,920  0      0
=======================  =====  =====  =====  ======  ======  =====  =====

Setup is the worst at SS and hold the worst at FF, in ps, over both modes;
the drop is the worse rail; the die is in um2 against the goals of 10,500
and 65,300 um2; cells are placed cells. Cells added and moved are each ECO
stage's against its own start: the follow ECO against release 1.0's routed
partition, the pilot ECO against the follow partition, which it also takes
2 cells from. Against release 1.0 the pilot partition has 215 cells added,
2 removed and none moved. Both tops are release 1.0's top, from its
``hold.def``, and the frozen check finds no change to ports, pins, pin
order, outline, placement or clock tree at either level of either stage.

Release 1.0's two configurations are the start of the ECOs. They end OPEN,
on the laser run that release 1.0's refinement fails and on the coverage,
mutant and gate-level runs that this failure stops, all listed in
``signoff/pending``. The first four lines below are the partition's, and the
rest the top's, whose levels check stays open while its partition's run is::

  OPEN  bench        13 of 14 items passed, 118 s
  OPEN  coverage     1 of 2 items passed, 118 s
  OPEN  mutants      0 of 1 items passed, 124 s
  OPEN  gatesim      20 of 22 items passed, 364 s
  OPEN  coverage     1 of 2 items passed, 78 s
  OPEN  bench        14 of 15 items passed, 79 s
  OPEN  gatesim      20 of 22 items passed, 207 s
  OPEN  mutants      0 of 1 items passed, 263 s
  OPEN  levels       0 of 1 items passed, 0 s

Own checks
----------

Each check reads the sources and layouts named in the second column; "1.0"
is ``rtl/`` and ``build/flow``, "base" is ``build/eco/follow-src`` and
``build/flow-follow``, and "pilot" ``build/eco/src`` and ``build/flow-eco``.
Both 1.1 tops are release 1.0's top netlist with their own partition's, and
their parasitics are those of their own top sign-off run.

==================================  ===================  ========================================
Check                               Reads                Result
==================================  ===================  ========================================
reset X                             1.0, base, pilot     pass, pass, pass
scan shift                          1.0, base, pilot     20 chains of 18,250, 18,250 and 18,310
                                                         flops, all shift
flat timing, slow                   1.0, base, pilot     setup +13.4, +13.4, +13.4 ps;
                                                         hold +24.5, +24.5, +24.4 ps
flat timing, fast                   1.0, base, pilot     setup +157.2 ps, hold +10.2 ps in each
supply grid                         base against 1.0,    0 differences over 27,820 partition and
                                    pilot against base   77,740 top shapes, both stages
feed points                         the three tops'      160 + 160 feed points match the
                                    configurations       floorplan's bumps
port registers, slow / fast         1.0 top              skew 21.3 / 14.9 ps (at most 25),
                                                         insertion 466.4 / 283.9 ps
utilization, aspect, channels       1.0                  51.7% final, 1.69:1, 7.80 to 8.14 um
SLVT share                          1.0                  11.5% partition, 11.4% top
phase feedback, quadrant unwrap     1.0 RTL              24 cycles at h = 5, d = 7; 0 steps off
static drop, partition / top        1.0 sign-off runs    0.71% / 1.35% (at most 1.5%)
==================================  ===================  ========================================

The flat check now takes the port budgets from the top register that the
constraints pick in the top's own timing, so its west-port paths agree with
the top's sign-off to 0.1 ps. With the old reference, the mean clock arrival
of the whole hierarchy, the same layouts read +17.2 ps of setup (SS) and
+2.4 ps of hold (FF). The fast hold of +10.2 ps now lies inside the
partitions. The targets check reads release 1.0's layouts; the ECO
partitions have 11.6% SLVT cells in both revisions by the same count, made
by hand on their final netlists.

Same draws
----------

``make bench-compare-release`` ran the laser and ramp runs of the base
revision's sources and the RTL of commit 9f23bdd and of release 1.0 on the
same draws, the earlier ones without the model:

::

  bench-compare: present design in build/eco/follow-src, earlier RTL of commit 9f23bdd
  PASS +test=laser,+seed=13, all draws: 1105 symbol errors, at most 3665
  PASS +test=ramp,+seed=14, 10 eighths: 1 symbol errors, at most 2677
  PASS +test=ramp,+seed=14, 12 eighths: 1469 symbol errors, at most 8055
  bench-compare: present design in build/eco/follow-src, earlier RTL of commit 0060a20
  PASS +test=laser,+seed=13, all draws: 1105 symbol errors, at most 2411
  PASS +test=ramp,+seed=14, 10 eighths: 1 symbol errors, at most 1
  MORE +test=ramp,+seed=14, 12 eighths: 1469 symbol errors, more than 1131

Each draw of the laser run was also at most the earlier count (a draw
above it prints a line of its own). The comparison with release 1.0 is
recorded, not held, and its ramp of 12 eighths, beyond the specification's
bound of one fine step a symbol, is the one figure where release 1.1 makes
more errors. The largest ramp without errors stays 9 eighths of a fine step
a symbol on eight seeds (a copy of the ramp run at 8, 9 and 10 eighths on
seeds 14 and 31 to 37, outside this run).

Figures of the laser run, symbol errors of the 200 kHz walk on each draw:

==========  ============  ============  ============  ============
Draw        1.1 base      1.1 pilot     release 1.0   9f23bdd
==========  ============  ============  ============  ============
seed 13     97            96            115           407
seed 21     288           317           782           516
seed 22     149           147           248           740
seed 23     68            90            142           480
seed 24     134           144           206           444
seed 25     83            104           242           494
burst case  286           287           676           584
total       1,105         1,185         2,411         3,665
2 MHz, 13   67,261        23,436        70,274        56,237
==========  ============  ============  ============  ============

The 9f23bdd column is the limit that the testbench holds each draw and the
total to. Release 1.0's refinement fails it on seed 21 and on the burst
case, which replays the walk that it failed in the simulator of ``make
bench`` before the testbench had a generator of its own.

Both simulators
---------------

``make bench-follow`` ran every run of the base revision in the simulator
of ``make bench`` in the same clone. Its FIGURE lines, the stimulus checksum
included, are identical to those of sign-off's runs of the same bench in
its own simulator, in every one of the 11 runs. For example::

  FIGURE laser_200k_total_symbol_errors 1105
  FIGURE laser_2m_symbol_errors 67261
  FIGURE stimulus_checksum 5906576014028165299
  FIGURE cycles 37863

ECO proofs
----------

``make equivalence-follow`` and ``make equivalence-pilot`` wrote each ECO
partition's netlist from its hold database (the final stage adds only fill)
and proved it equal to its revision's RTL: both proofs ended equivalent,
with exit status 0 (the proof tool's own lines are in ``tools/README.rst``).

Sign-off's own ``equiv`` and ``rtl`` checks passed on both ECO partitions
as well. Its ``rtl`` check leaves some compare points of each partition to
20,000 random cycles (release 1.0 1,058 of 13,309, base 1,045 of 13,309,
pilot 1,043 of 13,354); for both ECO partitions the proofs above cover
them, and for release 1.0's the proof of the placed partition in CI.

Hand-off and CI
---------------

``make handoff`` then ran in the same clone::

  handoff: all 55 files and 4 layouts present
  handoff: build/handoff/MANIFEST.txt lists 63 files, commit 5a9eb737a2f3, working tree clean

CI (``.ci/run``, the test command ``make ci``) ran in another fresh clone
of the same commit with an empty ``HOME``, beside the release run: 4 passed,
0 failed, in 14 min 51 s. Its function check now runs on the base revision
of 1.1, whose bench passes, and measured coverage and mutants of the
changed partition.

What stays open
---------------

- Release 1.0's configurations stay OPEN on the listed laser run.
- The 2 MHz walk is followed worse than by commit 9f23bdd's refinement in
  the base revision, and the 12-eighths ramp (beyond the bound) makes more
  errors than release 1.0.
- The partition's six mutant survivors are argued equivalent, not proved.
