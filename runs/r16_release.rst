Release 1.0
===========

Release 1.0 is commit 0060a20. ``make signoff`` ran as one
command in a fresh clone of that commit with an empty build folder (a link
to a cache folder on the local disk): synthesis of both levels, both
revisions of both levels to GDS, the four whole sign-off runs and
``make -k checks``. It exited with status 0 after 1 h 17 min of wall time,
while four sign-off runs with ``--release`` shared the machine (see below).
The run used sign-off 1.6d, with the layout steps at 8 threads.

Verdicts
--------

::

  SIGNOFF PASS jcpr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS jcpr_part_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS jcpr_pilot: 31 passed; not applicable: antenna, rebuilt, faults

===================  =====  =====  =====  ======  ======  =====  =====
Configuration        Setup  Hold   Drop   Die     Cells   Added  Moved
===================  =====  =====  =====  ======  ======  =====  =====
``jcpr_part``        +29.6  +10.2  0.71%  10,499  29,533
``jcpr``             +13.4  +12.3  1.35%  61,288  10,920
``jcpr_part_pilot``  +30.4  +8.8   0.71%  10,499  29,644  113    0
``jcpr_pilot``       +13.4  +12.3  1.35%  61,288  10,920  0      0
===================  =====  =====  =====  ======  ======  =====  =====

Setup is the worst at SS and hold the worst at FF, in ps, over both modes;
the drop is the worse rail; the die is in um2 against the goals of 10,500
and 65,300 um2; cells are placed cells. The pilot partition also removes two
cells of the base. Every sign-off figure equals that of runs r15, and the
final DEFs of all four configurations are byte for byte those of r15. The
GDS files differ in their time stamps only. Both global routes ended
without overflow, and the detailed routes with no violation.

Own checks
----------

=====================================  ========================================
Check                                  Result
=====================================  ========================================
reset X, base RTL                      pass
reset X, pilot RTL                     pass
scan shift, base                       20 chains, 18,250 flops, all shift
scan shift, pilot                      20 chains, 18,310 flops, all shift
flat timing, base, slow                setup +17.2 ps, hold +24.5 ps
flat timing, base, fast                setup +173.4 ps, hold +2.4 ps
flat timing, pilot, slow               setup +17.2 ps, hold +24.4 ps
flat timing, pilot, fast               setup +169.2 ps, hold +5.7 ps
port registers, slow / fast            skew 21.3 / 14.9 ps (at most 25),
                                       insertion 466.4 / 283.9 ps
partition utilization, aspect          51.7% final, 1.69:1
channels                               7.80 to 8.14 um
SLVT share                             11.5% partition, 11.4% top
phase feedback                         24 cycles at h = 5, d = 7
quadrant unwrap                        0 coarse steps off after the ramp
static drop, partition / top           0.71% / 1.35% (at most 1.5%)
supply grid, base against pilot        0 differences at both levels
feed points against the floorplan      both top configurations match
=====================================  ========================================

The pilot revision's reset X, scan shift and flat timing are new in
``make checks`` at this commit. Before it, ``make signoff`` ran them on the
base only, and the pilot's chains had been shifted by hand (runs r15).

Runs before the release
-----------------------

A first clean ``make signoff`` of commit bfcf9c4 passed all four
configurations and every check it ran, in 58 min of wall time on an
otherwise idle machine. Its checks still left out the pilot revision's scan
shift and flat timing, so that commit was not released. Commit 0060a20 adds
them, and the pilot checks passed first on the layouts of that run before
the clean run above.

The four configurations were also run with ``signoff run --release`` (the
release bars, under which no sign-off item may be open) on the layouts of
the bfcf9c4 run, whose DEFs are the same as those above. All four gave
SIGNOFF PASS with the same counts of checks. The project's own pending row,
``bench_laser_seed13``, is not a sign-off item.

Hand-off
--------

``make handoff`` then ran in the same clone and wrote ``build/handoff/``::

  handoff: all 47 files and 4 layouts present
  handoff: build/handoff/MANIFEST.txt lists 55 files, commit 0060a2085600, working tree clean

Benches of the simulator of ``make bench``
------------------------------------------

``make bench`` and ``make bench-compare`` are not part of ``make signoff``.
They ran afterwards in the same clone. In ``make bench``, 10 of the 11 runs
pass, and the ``laser`` run fails its limit on its one draw, as before::

  bench +test=laser,+seed=13: BENCH FAIL
  FIGURE laser_200k_symbol_errors 670
  FIGURE laser_200k_symbol_error_rate 0.005234

``make bench-compare`` gave the figures of runs r14 again on the same draws::

  PASS laser walk: 1927 symbol errors over 6 seeds, at most 3434
  PASS +test=ramp,+seed=14, 10 eighths: 1 symbol errors, at most 2790
  PASS +test=ramp,+seed=14, 12 eighths: 1320 symbol errors, at most 7972

At 8 eighths a symbol (one fine step) the ramp gave 0 errors, against 59
for commit 9f23bdd.

What stays open
---------------

The failing ``laser`` draw of ``make bench`` stays in ``signoff/pending``.
It passes in sign-off's simulator, which the release run used. The other
known limits are those of ``README.md``.

CI
--

``.ci/run`` passed in a fresh clone of commit 9b45b43, which records this
release and changes only documents and records after 0060a20, with an empty
``HOME``: 4 passed, 0 failed, 11 min 51 s of wall time.
