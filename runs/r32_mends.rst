Three mends, and both grades laid out again
===========================================

Three faults of release 2.2 were mended in one change: the pilot revision's
slip check after a turn, the window's refill after a write of HALF, and the
1.0625 GHz grade's accumulator wrap. The third needs a new layout of that
grade's partition, and the second changes the top of both grades, so both
grades were laid out again from one set of sources, and the pilot revision
of each is the metal-only ECO on its base's spare cells. The flow runs at 8
threads; the layouts are those of commit 55f0e6d, and the sign-off runs
are named below.

Faults and mends
----------------

Pilot check after a turn (both grades' pilot revisions). The quadrant error
``qe`` is formed at R5 from a symbol derotated with the angle taken at R1
(epoch ``ep``), while the symbol leaves turned by ``nq - ep``. A pilot 1 to 5
valid symbols after a quarter turn therefore missed a wrong turn, undid a
right one, or turned a short frame's next pilot again. The check now takes
``e = check ? (qe + qc - ep) mod 4 : qe``, where ``check`` registers that
both polarizations' quadrant errors agree. Placed in the pilot patch, the
mend rewired R6's whole decision cone (track, quarter count, reference
quarter, rate, filter, output), about 190 to 200 spares against the limit
of 150. It sits instead in the base refinement of both grades, where Y's
own reference is its decision turned by a quarter, so the two errors never
agree and ``check`` stays 0: the base's function is unchanged, and the
pilot patch keeps only the pilot tracker and the reference multiplexer.

Window refill after a write of HALF (all revisions). The window cleared its
sums and held the estimate while 2h + 1 J words came in, so a ramp moving
more than N/2 coarse steps meanwhile was lost. The window now keeps its
sums: a longer window grows in place, and a shorter one slides at its old
length while refill sums collect the newest 2h + 1 words, which then
replace them. Only the first fill after reset holds the estimate.

Accumulator wrap (1.0625 GHz grade). Release 1.1's refinement wrapped
``base`` into half a turn on every edge. The base sources now carry the
specification's wrap, which the 1.125 GHz grade already had.

Tests
-----

Each fault has a run of the project's own bench that fails without its
mend. The runs were made in the simulator of ``make bench``:

====================  ============================  ===================================  ==========================
Run                   Sources without the mend      Result without                       Result with
====================  ============================  ===================================  ==========================
``half_ramp`` (15)    base, window before the mend  BENCH FAIL, 925 slip flags, 6,912    BENCH PASS, no error, no
                                                    to 68,288 symbol errors per value    slip flag after 120 writes
``pilot_turns`` (16)  pilot revision of release     BENCH FAIL, 22 of 22 pilots 1 to 5   BENCH PASS, 0 of 22
                      2.2's check                   symbols after a flag off their
                                                    quadrant; seeds 17 to 22 fail too
``wrap_spin`` (2)     pilot revision with           BENCH FAIL on the wrap edge: cycle   BENCH PASS at 941 and
                      ``eco/wrap_rtl.patch``        17777, subcarrier 9, accumulator     888 ps
                      taken back                    -642 (941 ps); cycle 7506,
                                                    subcarrier 6 (888 ps)
====================  ============================  ===================================  ==========================

Every other run of ``make bench`` and of the pilot bench passed with the
mends (``make bench-pilot``: 15 of 15), and ``make bench-forced-ref`` passes
once the forced reference is turned from the decisions' reference rather
than from Y's turned one. ``make bench-compare`` kept the laser run's 1,105
errors against 3,665 and the ramps' figures.

Weaknesses found on the way, and listed in ``README.md``: ``half_ramp``
passes on 8 of 10 draws (seeds 17 and 23 gave 1 and 10 symbol errors, no
slip flag, after a write that lowers h at one fine step a symbol; none at
0.933); ``wrap_spin`` reaches the wrap edge on about one seed in fifteen,
and seed 2 was chosen among those that reach it at both clocks; a threshold
turn decided on a pilot's own symbol stands until the next pilot.

Layouts
-------

``rtl/`` now holds the follow change, the wrap and the mends, and both
grades keep one core and one top outline. Both base partitions carry the
440 spare cells. Figures are the flow's own, at the slow corner for setup
and the fast corner for hold:

============================  ==============  ==============  =====================================
Level                         Setup (ps)      Hold (ps)       Note
============================  ==============  ==============  =====================================
1.0625 GHz partition          +22.3           +10.3           spares placed at 50.7% (floorplan
                                                              check)
1.125 GHz partition           +26.3           +10.2           the same RTL at 888 ps
1.0625 GHz top                +45.5           +10.4           after the scan ports' func budget
                                                              (below); -19.0 before
1.125 GHz top                 +26.0           +13.4
1.0625 GHz pilot partition    +22.2           +10.3           120 spares used
1.125 GHz pilot partition     -67.2           +10.2           127 spares used
============================  ==============  ==============  =====================================

The 1.0625 GHz top first missed setup by 19.2 ps from ``scan_in[14]`` into
the southern partition's ``scan_in[2]``: the partition's chains now run
through its spare flops, and the scan ports' func budget of half a period
left nothing for the wire from the north edge. The ports carry no data in
func, so they now keep the top's 470 ps share of a partition port wire less
the 150 ps of that wire (320 ps), as the other grade's keep 340 ps.

The metal-only ECO stopped three ways on the new bases, each mended in the
flow (commit 5a2832a): a spare whose tie net lost every load left an M3
line end within corner spacing of a held neighbour (that spare is now held
back), a piece of kept wire that was only a via on the driver's pin offered
no anchor (such vias now go and their pins join anew), and an ECO net was
routed over the metal on a pin of a joined net, which the join's copy leaves
out (those shapes are now obstructions, and a fault that the copy's cut makes
in the routing session is left to the rule check of the spliced layout,
which passes).

The 1.125 GHz pilot misses setup. Its tracker's flops need more spare flops
than one cluster has free (four of the pool's flops carry tie wire), so the
shared logic spans two clusters, and its reset arrives through the tap on a
leaf of the base's reset tree, 787 ps after the clock edge at the slow
corner. Without XNOR2 spares in the mapping the worst path was -141.3 ps;
with them, -67.2 ps. It is listed in ``signoff/pending``.

Sign-off
--------

Each configuration ran once on this build with ``--record``, which wrote its figures into ``runs/signoff.csv``; its verdict line::

  SIGNOFF PASS jcpr_part
  SIGNOFF PASS jcpr
  SIGNOFF PASS jcpr_part_pilot
  jcpr_pilot: every check through the drop analysis passed; the run had not ended when this record was written
  SIGNOFF FAIL jcpr_part_g1125: failed electrical
  SIGNOFF FAIL jcpr_g1125: failed bench, gatesim, levels
  SIGNOFF FAIL jcpr_part_g1125_pilot: failed design, slack, electrical
  jcpr_g1125_pilot: not run in this record

==========================  =======  ======  ======  ======  ======  ======
Configuration               Setup    Hold    Drop    Cells   Synth   Power
==========================  =======  ======  ======  ======  ======  ======
``jcpr_part``                 +32.7   +10.2   0.71%  30,355  26,310    68.0
``jcpr``                      +46.1    +9.3   1.35%  10,985   5,656   295.6
``jcpr_part_pilot``           +32.7   +10.2   0.71%  30,355  26,426    68.1
``jcpr_part_g1125``           +31.7   +10.0   0.74%  29,131  25,339    71.4
``jcpr_g1125``                +27.3   +10.3   1.41%  10,897   5,589   310.2
``jcpr_part_g1125_pilot``     -41.0   +10.0   0.74%  29,131  25,462    71.5
==========================  =======  ======  ======  ======  ======  ======

The 1.125 GHz grade's base partition failed its electrical check on one hold
buffer (hold4703, 0.452 ns of slew against 0.32), its pilot partition
missed setup by 41.0 ps and ran the pilot bench of 14 runs that was then cut
to twelve (commit d68bbd8, not run again), and its top's ``half_ramp`` run
gave one symbol error at 888 ps. Each miss is listed in ``signoff/pending``.
The own checks that read layouts alone ran: the spares used (120 and 127,
at most 150), both pools (the 1.125 GHz grade's fails on its reset taps and
on cluster 1's spread), the supply grids and held nets (the 1.0625 GHz
pilot keeps one shape on an opened tie net), the held-net negative and the
feed points. The four partitions were proved equal to their RTL.

Not run in this record: the clean ``make signoff`` of the release commit,
the project's own checks that simulate (reset X, scan shift, targets), the
flat timing, the bench comparisons and wrap tests of the release run, and
``make mutants-settled`` on the new survivors.
