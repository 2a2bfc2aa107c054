Release run of the mends
========================

Commit 74075ca holds the two speed grades and four shipping revisions of
release 2.2, with the three mends of records r32 and r33 (the window's step
on a write of HALF, the slip check's reset taps and the 1.125 GHz
partition's slew repair), both grades laid out again, and three changes of
this record. Each top's sign-off now reads partition timing views written
from the partition's own sign-off parasitics, the 1.125 GHz top repairs
hold on its west inputs 5 ps higher, and a new testbench kills the top's
mutant survivor 102. Its clean ``make signoff`` signed off all eight
configurations and passed every own check, bench comparison, wrap test and
proof, but its last step stopped on a stale gate name and the command
exited with status 2. It is therefore **not a release**. The step is
mended in commit ca96f76 and passed alone on the same build.

Timing views from the sign-off parasitics
-----------------------------------------

The flow wrote each partition's timing views from its own extraction
(``final.spef``), and the 1.125 GHz pilot top failed ``min_period`` at SS
by 16.1 ps through its partition's view (record r33). That extraction reads
more capacitance than sign-off's on the same wires: the spare NOR2 output
on the ECO's longest path carries 5.48 fF in the flow and 4.89 fF in
sign-off's SPEF, with the same resistance. The views that the tops' sign-off
reads are now written from the SS, FF and TT SPEF of the partition's own
sign-off run, one corner a session and without the driving cell, as the
flow's views are (commit faaa9b3). ``make`` writes them ahead of each top's
run. The flow's views still guide the top's layout, so no layout changes.

Minimum period in the slow view of each partition (ps):

==============================  ==============  ===================
Partition                       flow's views    sign-off's views
==============================  ==============  ===================
1.0625 GHz base                 918.8           913.0
1.0625 GHz pilot                918.8           913.0
1.125 GHz base                  857.8           853.5
1.125 GHz pilot                 904.1           875.7
==============================  ==============  ===================

The fast views' figures move by 1.6 to 3.6 ps the same way. On the
development build, with the layouts of record r33, the timing groups of
all four tops passed with the new views, and the setup and hold figures of
the 1.0625 GHz tops were those of record r33 to the femtosecond (+24.9 and
+14.8 ps). The pending row of the pilot view miss is dropped.

Hold of the 1.125 GHz top's west inputs
---------------------------------------

The 1.125 GHz top kept +4.96 ps of hold at FF from ``eq_sym[163]`` to its
port register, under the 5 ps that the project keeps, while the flow's
routed hold repair read +9.3 ps over the whole top. The five worst hold
paths of the top were all west inputs into their port registers (+5.0 to
+6.3 ps), and the next were APB paths at +12.9 ps. The routed hold repair
can now ask more hold of named inputs by lowering their minimum input
delay in that stage alone, and the grade's top asks 5 ps more of
``eq_sym``, ``eq_valid`` and ``eq_strobe`` (commit ebbbe28). A first try
that raised the margin of the whole top from 10 to 14 ps inserted 911 more
hold buffers and was not kept.

Sign-off timing of the 1.125 GHz top on the development build (``--only
timing``):

==============================  ==============  ==============
Figure                          before          after
==============================  ==============  ==============
setup at SS                     +27.8 ps        +14.3 ps
hold at FF                      +4.96 ps        +9.8 ps
hold buffers of the top         2,633           2,727
top cells                       11,265          11,359
==============================  ==============  ==============

The same west paths bind setup, so the 4.8 ps of hold gained cost 13.5 ps
of setup, and both are now above the 5 ps kept. The flat check across the
levels read the same +14.3 and +9.8 ps.

First fill after a core reset
-----------------------------

The top's mutant survivor 102 holds the window's hold flag low during the
first fill after a core reset, so that the unwrap follows the partial
windows. No bench run turned the symbols within the first fill. The new
testbench ``tests/first_fill_tb.sv`` resets the core and sends one or two
words at one coarse index and the rest at another two indices away,
compares every output with the top's model from the reset on, and reads
ESTIMATE after 150 edges (commit f7168a9):

==================================  ================  ================
Case                                RTL and model     mutant 102
==================================  ================  ================
2 words at +2 steps, then +4        0x013             0x004
1 word at +2 steps, then +4         0x013             0x004
2 words at +3 steps, then +1        0x001             0x010
==================================  ================  ================

The RTL takes the first full window as one jump of four indices, a
quarter-turn slip (0x013), and the mutant steps through the partial windows
with no slip (0x004). Every output symbol of the mutant is then a quarter
turn off. ``make mutants-settled`` settles seven mutants.

The 'tool:' rows
----------------

Both were tried again with sign-off 1.6d. The pilot partition's report
holds 202 figures, and none counts spares (the ECO figures are
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``).
A copy of ``jcpr_g1125_pilot``'s configuration with the base top's
``final.def`` as its frozen start, run with ``--only frozen`` into its own
folder, stopped at once::

  ERROR frozen       0 of 1 items passed, 6 s
          error run: frozen.start is the final layout itself

Both rows stand.

The release run
---------------

``make signoff`` ran as one command in a fresh clone of commit 74075ca
with an empty build folder (a link to a cache folder on the local disk),
from 07:37 to 10:12 (2 h 35 min), with nothing else running beside it. It
used sign-off 1.6d and the layout steps at 8 threads. The layouts of both
grades were built in 6 minutes. Every DEF equals the development build's
of the same commit, and every partition's is that of record r33. A first
start in a clone outside the project's parent folder was stopped after 25
minutes, since sign-off found no locked files to compare there (lock
N/A); it is not counted.

Every configuration passed in its first run::

  SIGNOFF PASS jcpr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_g1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_part_g1125_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS jcpr_pilot: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS jcpr_g1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS jcpr_g1125_pilot: 31 passed; not applicable: antenna, rebuilt, faults

===========================  =======  ======  ======  ======  ======  =====  =====  ======
Configuration                Setup    Hold    Drop    Die     Cells   Added  Moved  Power
===========================  =======  ======  ======  ======  ======  =====  =====  ======
``jcpr_part``                +32.7    +10.2   0.71%   10,499  30,355                68.0
``jcpr``                     +24.9    +14.8   1.35%   61,288  11,725                295.8
``jcpr_part_pilot``          +32.7    +10.2   0.71%   10,499  30,355  0      0      68.1
``jcpr_pilot``               +24.9    +14.8   1.35%   61,288  11,725  0      0      296.0
``jcpr_part_g1125``          +38.5    +10.0   0.74%   10,499  29,628                71.5
``jcpr_g1125``               +14.3    +9.8    1.42%   61,288  11,359                311.0
``jcpr_part_g1125_pilot``    +12.8    +10.0   0.74%   10,499  29,628  0      0      71.6
``jcpr_g1125_pilot``         +14.3    +9.8    1.42%   61,288  11,359  0      0      311.2
===========================  =======  ======  ======  ======  ======  =====  =====  ======

Setup is the worst at SS and hold the worst at FF, in ps, over both modes,
each grade at its own period (941 and 888 ps); the drop is the worse rail;
the die is in um2; cells are placed cells; power is sign-off's estimate in
mW at the typical corner with the workload's activity. The partitions'
figures equal those of record r33 but the simulation's run time. The
1.0625 GHz tops' power moved by less than 0.01 mW with the new views, and
the 1.125 GHz tops' figures are those of the development build above. The
record check of each run held them to ``runs/signoff.csv``. That file now
carries the 1.125 GHz tops' new timing, placement, routing and power
figures, from runs with ``--only timing,placement,routing,power
--record`` on the development build, whose layouts equal the release
run's.

Own checks, benches and proofs
------------------------------

No own check printed a FAIL line but the two that the negative checks of
the held nets expect (``held_nets jcpr_part_moved``, the moved clock wire,
and ``held_nets jcpr_part`` on the shifted patch of
``spare_c0_tie_15_low``). Among the figures:

====================================  ========================  ========================
Check                                 base, pilot               g1125, g1125-pilot
====================================  ========================  ========================
flat timing, slow setup / hold        +24.9 / +26.9 ps, same    +14.3 / +27.3 ps,
                                                                +12.8 / +27.3 ps
flat timing, fast setup / hold        +161.8 / +10.2 ps, same   +151.2 / +9.8 ps, same
port registers, skew slow / fast      18.4 / 9.3 ps             22.4 / 13.7 ps
spares used (at most 150)             120                       127
====================================  ========================  ========================

The 47 bench runs of ``make bench-grade`` printed the FIGURE lines of
sign-off's runs, ``make bench-compare-release`` and the wrap tests on the
sources and on the final netlists passed, and the wrap test saw release
1.1's revisions fail at the wrap edge, as listed. The four partition proofs
ended EQUIVALENT, mutants 12, 15, 29 and 112 were proved equal, 11, 91 and
102 were killed by their testbenches, and the false invariants of 15 and
112 failed, as required.

The last step, the 1.125 GHz pilot's proof on a copy with one gate of the
base logic changed, stopped before its proof::

  no AND2x2_ASAP7_75t_R of the mapped logic in build/eq-g1125/jcpr_part.paired.v
  FAIL equivalence_grade_pilot_negative_base: the copy with one gate of the base logic changed was not proved different

The copy named its gate by instance (``_36503_``), and the new synthesis of
records r32 and r33 gave that name to an inverter. The copy now changes the
first AO21 that reads the input symbol register ``sym_p[31]``, found through
at most one inverter or buffer (commit ca96f76). The script stops when no
such register or gate exists, as a copy asking for an AND2 there showed.
Run alone on the release run's build, from commit ca96f76, the step ended
as required::

  swap_mapped_gate: _36445_ (_13150_) turned from AO21x1_ASAP7_75t_R into OA21x2_ASAP7_75t_R
  Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers no polarity was found under which the registers pair, ...
  PASS equivalence_grade_pilot_negative_base: the copy with one gate of the base logic changed is proved not equal

Commit c61642b also makes the sign-off view rules name the configurations'
folders, so that a grade's inner make no longer warns of overriding
recipes. The picture of the 1.125 GHz top's routed layout is drawn again
from the release run's build (``make grade-pictures``).

What stays open
---------------

- The clean ``make signoff`` of commit ca96f76, or a later one, has not run.
- The proof of the metal-only pilot on a copy with one gate of the ECO's
  own logic changed ends INCONCLUSIVE, not NOT EQUIVALENT (record r27).
- Sign-off has no figure of spares used, and refuses the pilot top's final
  layout as its own frozen start; both stay listed with 'tool:' reasons.
- The 1.125 GHz top's setup fell to +14.3 ps, the lowest slack of the eight
  configurations, and its port registers keep 2.6 ps of the 25 ps skew
  bound.
