Window steps, spare taps and the slew repair
============================================

Record r32 left four things open that this run closes or narrows: a write
of HALF that lowered h on a ramp of one fine step a symbol still gave
symbol errors on some draws, the 1.125 GHz base partition had one slew
miss, its spare taps for the reset hung on a leaf of the reset tree and one
of its clusters was spread to 7.12 um, and its pilot missed setup by 41.0
ps. The flow runs at 8 threads. The layouts are those of commit 42907e3,
and the sign-off runs use the configurations and pending list of commit
59fee15.

Window after a write that lowers h
----------------------------------

The window's refill sums replaced the old sums once they held the new
``2h + 1`` words, so the middle of the window jumped forward by the change
of h. The estimate delay had taken its new tap at the write, so for the
``2h + 1`` edges between, every partition received estimates centred up to
four symbols late. On the ramp of one fine step a symbol that is 3.7 fine
steps, and the 12-to-8 writes of the ``half_ramp`` run gave symbol errors on
some draws (seed 15 at 888 ps: one error at the first symbol after the
write).

The window now shrinks by two words per refill, so its middle moves forward
one word at a time, and the estimate delay carries each estimate's window
middle beside it through the minimum search, the unwrap and its 17 stages.
Its tap moves one stage an edge toward the stage of the estimate that it
would read, so that an estimate is held for one edge where the middle moves
forward and one is passed where it moves back (commit 1bb64a3). The
specification's sections "Window" and "Estimate delay" and the interface's
HALF rows state the new rule, and the top's model follows it.

``half_ramp`` over 24 draws (seeds 1 to 24), each with 120 writes of HALF,
in the simulator of ``make bench``:

========================  ============  ============
Window                    941 ps        888 ps
========================  ============  ============
before (commit 736b603)   9 of 24 fail  10 of 24 fail
after (commit 1bb64a3)    0 of 24 fail  0 of 24 fail
========================  ============  ============

Every failure came at a write from 12 to 8, within 28 symbols of it, with
1 to 42 symbol errors at one write and no slip flag. The bench's
``half_ramp`` run now takes seed 12, which fails on the earlier window at
both periods in both revisions (BENCH FAIL, 2 to 6 errors after writes of 8
and 12) and passes on the new one. Seed 15, which the bench ran before,
passed on the earlier window at 941 ps. Both benches pass at 941 and 888 ps
(12 of 12 runs each), ``make bench-forced-ref`` and the four-state reset run
pass.

1.125 GHz base partition
------------------------

The slew miss was hold4703, an HB1xp67 that the second hold repair on the
routed wires put in front of three alignment memories' ``wdata_in[40]``,
34 um apart, after the slew repair had run. The hold stage now repairs slew
again after every hold repair (commit 7bd3fa7). Levels whose hold is met
after the first slew repair run the same commands as before, so the
1.0625 GHz partition, rebuilt from scratch, came out byte for byte as in
r32.

The reset taps were put on the register's output net at global placement,
and repair at placement already put a buffer in front of them; later
repair then put inverter pairs between the register and that buffer. The
grade's settings now keep the nets from each tap back to its register out
of repair once the partition is placed. Cluster 1's spread came from its
four slip-check registers, which the incremental placement after the pool
was placed moved 4.4 um, from (107.87, 68.80) to (111.94, 70.54) um, while
the pool stayed around the first point. The grade now holds those
registers in place with the pool until both are legalized.

======================================  ================  ================
1.125 GHz base partition (flow)         r32               r33
======================================  ================  ================
setup, slow corner                      +26.2 ps          +31.3 ps
hold, fast corner                       +10.2 ps          +6.0 ps
slew violators                          1 (0.452 ns)      0
reset taps on the register's QN net     0 of 4            4 of 4
farthest spare from its centre          7.12 um           4.01 um
======================================  ================  ================

A parity fallback for crowded clusters was tried first and left out: it
never acted, since the centre that the check measures had moved after the
pool was placed.

Hold margin of the 1.125 GHz partition
--------------------------------------

The first new layout met the hold stage's 5 ps margin with 6.0 ps after the
slew repair had sped a hold cell on subcarrier 1's ``wdata_in[40]``, and
sign-off and the flat check read that path at +4.7 ps at FF, under the 5 ps
that the project keeps. The grade's partition now repairs hold on the
routed wires to 7 ps (commit 42907e3): the second hold repair changed 391
cells, and the partition's sign-off reads +10.0 ps of hold and +38.5 ps of
setup.

Pilot ECOs
----------

The 1.0625 GHz pilot partition came out byte for byte as in r32 (120
spares used). The 1.125 GHz pilot used 127 spares. With the taps on their
register, its sign-off reads +12.8 ps of setup at SS, against -41.0 ps in
r32, but the flow reads the same path at -15.7 ps, and the partition's
timing view, which the flow writes with its own parasitics, carries that
figure to the top: ``jcpr_g1125_pilot`` fails ``min_period`` at -16.1 ps on
``u_part0/clk``. The path runs from ``refine_strobe[3]`` through the strobe
tap of cluster 0 and the shared tracker logic there, through cluster 2,
into subcarrier 3's ``slip_ref[3]`` in cluster 3, about 47 um south. The
flow's cells on it are each 5 to 9 ps slower than sign-off's:

==============================  ========  ========
Arrival at SS (ps)              flow      sign-off
==============================  ========  ========
``spare_c0_NAND3x1_0/Y``        780.8     771.6
``spare_c2_NOR2x1_5/Y``         889.4     874.0
``spare_c3_INVx1_11/Y``         1010.0    987.7
``slip_ref[3]/D``               1113.9    1087.8
slack                           -15.7     +12.8
==============================  ========  ========

A further attempt put the shared logic in the cluster whose farthest load
is nearest (cluster 2) instead of the least sum of distances (cluster 0).
The swaps then spread subcarrier 2's logic over clusters 3, 2 and 0, and
the flow read -36.0 ps, so that change was taken back and the layout
above kept. With the two attempts of r32 these are four, and the miss
stays listed with its figure.

Held-net check
--------------

The held-net comparison failed the 1.0625 GHz pilot on the tie net
``spare_c0_tie_21_low``: the ECO cut a VIA23 whose M3 landing kept the
net's remaining M3 wire at its least area, and wrote that landing back as a
patch inside the via's own M3. The check now takes a patch within a base
via's landing as that via's metal (commit 0ac027f); any other new shape on
an opened net still fails. ``make check-opened-nets-negative`` moves one
such patch by 0.1 um and must see that net reported alone; it passes.

Sign-off
--------

Each configuration ran once on this build with ``--record``, which wrote
its figures into ``runs/signoff.csv``. A run of a top must follow its
partition's, whose report it reads; runs beside it that empty that folder
end in ERROR, as a first run of ``jcpr`` did here. Verdicts::

  SIGNOFF PASS jcpr_part
  SIGNOFF PASS jcpr
  SIGNOFF PASS jcpr_part_pilot
  SIGNOFF PASS jcpr_pilot
  SIGNOFF PASS jcpr_part_g1125
  SIGNOFF PASS jcpr_g1125
  SIGNOFF PASS jcpr_part_g1125_pilot
  SIGNOFF FAIL jcpr_g1125_pilot: failed slack (min_period/func/SS -0.01612 ns, u_part0/clk)
  SIGNOFF OPEN jcpr_g1125_pilot: open slack (the same run again, with the miss listed)

The first runs of ``jcpr_part_g1125`` and ``jcpr_part_g1125_pilot`` failed
only on pending rows under which nothing failed any more; the rows went,
and the runs above are those that followed.

==========================  =======  ======  ======  ======  ======  ======
Configuration               Setup    Hold    Drop    Cells   Synth   Power
==========================  =======  ======  ======  ======  ======  ======
``jcpr_part``                 +32.7   +10.2   0.71%  30,355  26,310    68.0
``jcpr``                      +24.9   +14.8   1.35%  11,725   5,954   295.8
``jcpr_part_pilot``           +32.7   +10.2   0.71%  30,355  26,426    68.1
``jcpr_pilot``                +24.9   +14.8   1.35%  11,725   5,954   296.0
``jcpr_part_g1125``           +38.5   +10.0   0.74%  29,628  25,339    71.5
``jcpr_g1125``                +27.8    +5.0   1.42%  11,265   5,919   311.0
``jcpr_part_g1125_pilot``     +12.8   +10.0   0.74%  29,628  25,462    71.6
``jcpr_g1125_pilot``          +27.8    +5.0   1.42%  11,265   5,919   311.2
==========================  =======  ======  ======  ======  ======  ======

The 1.0625 GHz top lost setup to the estimate delay's new tap logic (+46.1
ps in r32, +24.9 ps now). The 1.125 GHz top keeps +4.96 ps of hold at FF
from ``eq_sym[163]`` to its port register, which meets sign-off but not the
5 ps that the project keeps. Sign-off's mutant run of the top leaves
survivor 102 (``filled`` stuck at 1 in the window's hold flag), which no
bench run reads within the first 2h + 1 edges after a core reset.

Own checks
----------

======================================  ==============================================
Check                                   Result
======================================  ==============================================
``make checks``, 1.0625 GHz both        PASS: reset X, 20 scan chains, flat timing
revisions                               (+24.9 / +26.9 ps SS, +161.8 / +10.2 ps FF),
                                        targets, spares, supply grids and held nets,
                                        spares used (120, 127), feed points
``make checks-g1125``                   FAIL on flat hold at FF, +4.96 ps against 5
                                        (listed); every target passes, skew 22.4 ps
``make checks-g1125-pilot``             FAIL on the same flat hold (listed); flat
                                        setup across the levels +12.8 ps (SS), so the
                                        pilot top meets setup when timed flat; every
                                        target passes
``make mutants-settled``                PASS, 6 of 6; the false invariants fail
``make check-opened-nets-negative``,    PASS
``make check-eco-nets-negative``
``make test-wrap``,                     PASS
``make test-wrap-final-netlists``
``make bench-compare-release``          PASS: laser 1,105 against 3,665 and 2,411
four equivalence proofs                 EQUIVALENT
``make bench-grade``                    PASS once each configuration is held to its
                                        own design file's runs and the pilot
                                        partition's own ``stress`` run is simulated
                                        too (commit d157954 and the next): 25 runs,
                                        47 comparisons of FIGURE lines equal
CI in a fresh clone (``.ci/run``)       4 passed, 0 failed (commit 59fee15)
======================================  ==============================================

Not run in this record: the clean ``make signoff`` of the commit.
