Joint carrier phase recovery: hand-off
======================================

``jcpr`` recovers the carrier phase of 16 subcarriers in two polarizations,
32 symbols a cycle, in ASAP7. It is a hardened top level that holds four
copies of the hardened partition ``jcpr_part`` and 26 memory macros. You
receive both levels as layouts, netlists, parasitics and constraints, in two
speed grades (1.0625 GHz and 1.125 GHz) of two revisions each. The function is described in
``doc/specification.rst``, and the ports, registers and resets in
``doc/interface.rst``.

Revisions
---------

Release 1.1 ships two revisions, and they differ only inside the partition.
In the base revision the refinement checks each subcarrier for a
quarter-turn slip against its own decisions, and pilot symbols, if the
transmitter sends any, are treated as data. In the pilot revision the slip
check compares with the known QPSK pilot points on the pilot positions, so a
subcarrier that is locked a quarter turn off is turned back at its first
pilot (``doc/pilot_revision.rst``).

Both revisions of 1.1 carry the follow change over release 1.0. In release
1.0 a step of the common estimate against the steps still stored in a
refinement was netted against them, and the stored steps had often been
followed already by the tracking loop. When the laser phase turned fast, too
little was then left to give back, and the angle lagged by up to 27 degrees
(``runs/r17_follow.rst``). In 1.1 such a step starts the store again at one
coarse step in its direction, so the angle follows the estimate through the
turn. The change is an ECO on release 1.0's routed partition (the follow
ECO), and the pilot revision is a second ECO on that one. Each keeps the
pins, outline, macros, power grid, placement and clock tree of its start,
and both tops are the 1.0 top merged with their partition's GDS
(``runs/r18_eco.rst``). All revisions therefore have the same ports,
register map, outline, pins, bumps and clock tree, and any one drops into
the same place in the chip. Release 1.0's base revision stays buildable from
the sources as they are, since it is the start of both ECOs.

Speed grades
------------

The 1.0625 GHz grade (941 ps, for 34 GS/s converters) is release 1.1's
layout. The 1.125 GHz grade (888 ps, for 36 GS/s converters) is a layout of
its own, synthesized and placed at its own clock from the same base sources
(release 1.0's RTL with the follow change) and the specification's
accumulator wrap (``eco/wrap_rtl.patch``). Its base partition carries spare
cells beside each subcarrier's slip-check registers, and its pilot revision
is a metal-only ECO on them: every cell of the base's final layout keeps its
place, and the pilot revision needs new M1, V1, M2, V2 and M3 masks only, on
the base's set (``runs/r25_metal_eco.rst``). Both grades have the same
register map, memories, outline, pins, bumps and supply grid, so the chip
can take either grade in one footprint, and the same cycle behaviour at
every port in every bench run. They differ on one edge that no bench run
reaches: where the accumulator of a refinement stands at exactly half a turn
on an edge without a new estimate, the 1.0625 GHz grade wraps it and turns
the subcarrier's symbols by half a turn, while the 1.125 GHz grade keeps it,
as the specification's refinement does (``make test-wrap``; in the base
revision only a threshold of 80 or more at the partition's port reaches it,
which the register file does not give). They differ as follows:

=================================  ========================  ========================
Item                               1.0625 GHz grade          1.125 GHz grade
=================================  ========================  ========================
core clock                         941 ps                    888 ps
west edge delay, in and out        612 ps                    578 ps
east edge delay                    425 ps                    402 ps
crossings and reset pins bound     941 ps                    888 ps
partition port wire, top's share   470 ps                    490 ps
partition port wire, partition's   443 ps                    370 ps
scan ports in func                 470 ps                    340 ps
static drop, partition and top     1.5% and 1.5%             1.2% and 1.8%
partition cells placed             29,642 (base)             29,060 (base and pilot)
SLVT share, partition and top      11.6% and 11.4%           13.8% and 9.8%
accumulator wrap                   on every edge             only on an edge that
                                                             removes a step
spare cells                        none                      440 in four clusters of
                                                             the partition, 137 used
                                                             by the pilot revision
pilot revision                     placement ECO (106 cells  metal-only ECO: new M1,
                                   added, 2 removed)         V1, M2, V2 and M3 masks
sign-off configurations            ``jcpr_part_follow``,     ``jcpr_part_g1125``,
                                   ``jcpr_follow``,          ``jcpr_g1125``,
                                   ``jcpr_part_pilot``,      ``jcpr_part_g1125_pilot``,
                                   ``jcpr_pilot``            ``jcpr_g1125_pilot``
constraints                        ``constraints/jcpr.*``,   ``constraints/jcpr_g1125.*``,
                                   ``jcpr_part.*``           ``jcpr_part_g1125.func.sdc``,
                                                             ``jcpr_part.shift.sdc``
=================================  ========================  ========================

The port budgets of the equalizer and the demapper keep their share of the
period. The grades' partitions are different layouts, so their views,
insertion delays and chains differ, and each grade's top is built around its
own partition: never mix a partition of one grade with the top of the
other. The 1.125 GHz grade takes more power, because it switches faster and
its memories' power in the kit scales with the clock. The split of the
port wire and of the drop are derived in ``doc/floorplan.rst`` and
``runs/r20_grade.rst``.

Use the base revision unless the transmitter inserts pilots exactly as
``doc/pilot_revision.rst`` defines them. The pilot format awaits the
customer's approval, so plan on the base revision until it is approved. In
the pilot revision ``eq_strobe`` sets the pilot positions and must mark the
first symbol of each frame, and data on a pilot position can turn its
subcarrier by a false quarter turn. In the base revision ``eq_strobe`` has no
effect on the function. Software cannot tell the revisions apart, because
the register map, ``INFO`` included, is the same in all of them.

Outline, pins and layers
------------------------

The four partitions are stacked north to south, partition 0 at the north,
with 8 um channels between them. A west column holds the top's input
registers, window logic and two history memories, an east column holds the
output registers, and a north strip carries the APB, scan, clock and reset
pins. Both levels keep 1.08 um between die and core.

=============  ===================  =========================================
Level          Die (um)             Metal layers
=============  ===================  =========================================
``jcpr_part``  133.16 x 78.84       M1 to M6, signals on M2 to M6, supply
                                    pins on M6
``jcpr``       174.74 x 350.73      M1 to M9, signals on M2 to M7, supply
                                    only on M8 and M9
=============  ===================  =========================================

The partition's outline is derived in ``doc/floorplan.rst``, and the top's
follows from the column widths and the north strip given there. The LEF and
DEF in the hand-off are the reference for both. Over the partitions the top's M7
is filled with supply straps, so no top signal crosses a partition, and M8
and M9 hold supply straps over the whole top, so the chip can route nothing
over ``jcpr``. The pins on the west and
east edges are on M4, and the top's north pins on M5.

=====  ================================================  ==========================
Edge   ``jcpr``                                          ``jcpr_part``
=====  ================================================  ==========================
west   ``eq_sym``, each partition's 128 bits level with  all inputs,
       that partition, and ``eq_valid``, ``eq_strobe``   ``metric_out``,
       and ``eq_phase`` near the stack's middle          ``scan_out``
east   ``dm_sym`` and ``dm_slip`` level with their       ``sym_out``,
       partition, ``dm_valid`` and ``dm_strobe`` level   ``valid_out``,
       with partition 0                                  ``strobe_out``,
                                                         ``slip_out``
north  clocks, resets, APB and scan, 127 pins            none
=====  ================================================  ==========================

Bumps and supply
----------------

Power enters through a flip-chip bump array on M9 and reaches the
partitions' M6 supply pins through M9, M8 and M7 straps. There is one
voltage domain, with the nets ``VDD`` and ``VSS``. The array has 5 columns
and 8 rows, 20 bumps a net in a checkerboard. The columns are 30.8 um apart,
the middle one on the partitions' middle, and each partition has two rows,
16 um either side of its middle. Each pad is 16.6 x 16.6 um on M9, slotted
into four 3.4 um bars tied by three 2 um rungs.

The coordinates and nets of the bumps are in the bump table of
``doc/floorplan.rst``, in the top's die coordinates from its south-west
corner. All bumps must be connected in the package, because drop analysis
feeds each pad at two points on each of its bars.

The block may lose 3% of the supply in static IR drop, shared between the
levels. In the 1.0625 GHz grade each partition may drop 1.5% from its M6
pins, and the top 1.5% from its M9 straps at the bumps to the partitions'
pins. In the 1.125 GHz grade the top's load rises most with the clock, so
the shares are 1.2% for each partition and 1.8% for the top. The grade
drops 0.74% in the partition and 1.41% in the top (run r26). Any drop
ahead of the bumps, in the package and the chip, is yours to budget. The
specification assumes 2.5 mW a memory for drop analysis. Sign-off's power and
drop analysis add these 2.5 mW to each memory's own power in the kit's
typical view (5.85 mW), so each memory counts 8.35 mW and the drop figures
are conservative.

Power
-----

Sign-off estimates the power of each level at the typical corner (TT
libraries, 0.7 V, 25 C, with the parasitics extracted at that corner), with
the switching activity of the bench's sustained workload run. The figures
below are estimates, because the memories have a typical view only and the
kit gives them no real power model. The first column counts each memory as
sign-off does (8.35 mW), and the second at the specification's 2.5 mW.

=============================  =========  =========  ===========  =========  =========  ===========
Level                          1.0625     1.0625     1.0625 GHz   1.125      1.125      1.125 GHz
                               GHz base   GHz pilot  base, at     GHz base   GHz pilot  base, at
                               (mW)       (mW)       2.5 mW (mW)  (mW)       (mW)       2.5 mW (mW)
=============================  =========  =========  ===========  =========  =========  ===========
partition ``jcpr_part``        68.2       68.3       33.1         71.3       71.3       34.1
its logic                      18.1       18.2       18.1         19.1       19.2       19.1
top's own logic                6.7        6.7        6.7          7.1        7.1        7.1
block, with four partitions    296.4      296.6      144.2        309.5      309.7      148.4
=============================  =========  =========  ===========  =========  =========  ===========

The columns "at 2.5 mW" count each memory at the specification's 2.5 mW.
The 1.0625 GHz figures are those of the release run of 1.1 (run r19), and
the 1.125 GHz figures those of the release run of 2.1 (run r26), each at
its own clock and with its own bench's workload. At 1.0625 GHz each
partition's six memories count 50.1 mW as sign-off takes them, and the
top's two 16.7 mW; at 1.125 GHz the kit's memory power rises with the clock
to 52.2 and 17.4 mW. Release 1.0 gave 68.1 mW a partition and 295.7 mW for the block
(run r16), on the workload of its own testbench.

Clocks, resets and modes
------------------------

``clk`` runs at 1.0625 GHz (941 ps) or 1.125 GHz (888 ps), by grade, and clocks the data path and the
register file, with the reset ``rst_n``. ``pclk`` runs at 100 MHz,
asynchronous to ``clk``, and clocks only the APB slave, with the reset
``presetn``. Both resets are active low. Each is asserted asynchronously
into a two-flop synchronizer in its own domain and released through it, and
the core reset then passes through a register pipeline to the core
registers of both levels. ``eq_valid`` and ``eq_strobe`` are taken from the
sixth rising edge of ``clk`` after ``rst_n`` rises. Hold ``rst_n`` low for at
least 8 rising edges of ``clk``, and ``presetn`` for at least 2 of ``pclk``.
APB transfers complete with PSLVERR until the core shows itself out of
reset, 32 ``clk`` edges after its reset ends. Either reset can be applied
alone, and ``doc/interface.rst`` gives the outcome of each.

The two modes are set by ``scan_en`` and ``scan_mode``:

=====  ===========  =====================  ======================================
Mode   Scan pins    Clocks                 Constraints
=====  ===========  =====================  ======================================
func   both at 0    ``clk`` 941 ps or      ``constraints/jcpr.func.sdc``,
                    888 ps, ``pclk``       ``constraints/jcpr_part.func.sdc``
                    10 ns                  (1.125 GHz: ``jcpr_g1125.func.sdc``,
                                           ``jcpr_part_g1125.func.sdc``)
shift  both at 1    both 10 ns             ``constraints/jcpr.shift.sdc``,
                                           ``constraints/jcpr_part.shift.sdc``
                                           (1.125 GHz: ``jcpr_g1125.shift.sdc``,
                                           ``jcpr_part.shift.sdc``)
=====  ===========  =====================  ======================================

Both modes set 28 ps of setup and 8 ps of hold uncertainty, 5% derates on
cells and wires (10% on the memories), and a BUFx4 driver and a 4 fF load on
each port. Paths between ``clk`` and ``pclk``, and from the reset pins, are
bounded to one core period (941 or 888 ps) without clock latency, and their
hold is not timed.

The port delays count from the mean clock arrival at the port registers,
not from the clock pin. The constraints take that reference from the
sign-off command's SDC procedure ``at_mean_arrival``, which your timing tool
needs as well, or you must give the same reference another way. Your clock
must reach the equalizer's and the demapper's registers at the same time as
the port registers of ``jcpr``, or the difference comes out of the budgets
below. The minimum delay of all ports is 0.

In the 1.0625 GHz grade the clock reaches the top's port registers 466 ps
(slow corner) and 284 ps (fast corner) after the ``clk`` pin, with a skew of
21.3 and 14.9 ps over the 1,104 core port registers (flat timing of runs
r15). In the 1.125 GHz grade the clock reaches them 446 ps and 275 ps after
the pin, with a skew of 23.1 and 13.5 ps, within the tree's 25 ps bound
(own checks of run r26).

==========================================  =====  ==========  ==========  ===============================
Ports                                       Mode   1.0625 GHz  1.125 GHz   Clock
==========================================  =====  ==========  ==========  ===============================
``eq_sym``, ``eq_valid``, ``eq_strobe`` in  func   612 ps      578 ps      ``clk``
``eq_phase`` out                            func   612 ps      578 ps      ``clk``
``dm_sym``, ``dm_valid``, ``dm_strobe``,    func   425 ps      402 ps      ``clk``
``dm_slip`` out
APB ports                                   func   5 ns        5 ns        ``pclk``
``scan_in``, ``scan_out``, no data          func   470 ps      340 ps      ``clk``, chain 19 on ``pclk``
partition ports, outside the partition      func   470 ps      490 ps      ``clk``
partition ports, pin to port register       func   443 ps      370 ps      ``clk``
all ports of both levels                    shift  5 ns        5 ns        ``clk``, APB and chain 19 on
                                                                           ``pclk``
==========================================  =====  ==========  ==========  ===============================

The two partition figures split the period less the setup uncertainty
(913 or 860 ps) between a partition's port register and the top's, as
``doc/floorplan.rst`` derives.

Partition clock pins
--------------------

In the top, ``clk`` runs from its north pin down a trunk of placed buffers
beside the partition stack to the channel nearest its middle. There one
branch feeds the four partition clock pins through branches of equal
length, and the other feeds a tree in each column for the top's registers.
The register branch is padded and its lower nodes resized so that the top's
registers are clocked later than the partition pins by the partition's
insertion delay, aiming within 2 ps at the slow and the fast corner. That
delay is read from the partition's timing view at each corner, as the
midpoint of its shortest and longest clock paths at the pin's slew. The
flops at both ends of a top-to-partition wire are therefore clocked
together, which the split of the port wire and the hold budget of 0 at the
partition ports assume. Each grade's top is aimed at its own partition's
insertion delay.

If you re-time or rebuild the top, keep the following:

* The partition clock pins stay on their own early branch. A tree builder
  that balances them with the top's registers clocks the partition flops
  late, and about 640 top-to-partition bits then fail hold at the fast
  corner (row 20 of ``doc/design_review.rst``).
* Time the top with propagated clocks and the partitions' timing views,
  which carry the insertion delay at the clock pin, or flat across both
  levels.
* If the partition is rebuilt and its insertion delay changes, the trunk
  must be aimed again. The pilot partition keeps the base's clock tree, so
  the base top serves both revisions.
* The trunk's buffers (``clktrunk_*``) are kept out of repair, since a
  resized trunk buffer moves all the top's registers.

Scan
----

There are 20 scan chains, and each stays within one clock domain. At each
level, the flops of a clock are split into chains of equal length.

==========  ==================================================  ========
Chains      Flops                                               Clock
==========  ==================================================  ========
0 to 15     partition n, from ``scan_in[4n+c]`` to              ``clk``
            ``scan_out[4n+c]`` through the top (c = 0 to 3)
16 to 18    the top's core flops                                ``clk``
19          the top's APB flops                                 ``pclk``
==========  ==================================================  ========

``scan_en`` selects shift at the scan flops and is the test enable of the
clock gates, which are open while it is 1. ``scan_mode`` bypasses both reset
synchronizers, holds the resets inactive and enables the scan outputs, so
``scan_out`` is 0 while ``scan_mode`` is 0. All flops are on a chain except
those of the two reset synchronizers, because ASAP7 has no scan flop with an
asynchronous reset.

ASAP7's scan flops have an inverting output only, and each chain runs from
one flop's QN to the next flop's SI. Each flop therefore passes on the
complement of what it holds, and a chain with an odd number of inversions
inverts from ``scan_in`` to ``scan_out``. Your patterns must follow this. The
scan check of ``make checks`` traces each chain in the final netlists and
prints its length, its clock and whether it inverts (``build/checks/scan/``).
The pilot revision adds the 15 new flops of each partition to an existing
chain, so its chain lengths differ from the base's and each revision needs
its own patterns.

Memories
--------

Each partition holds four ``fakeregfile_32x46`` for the metric alignment and
two ``fakeregfile_128x64`` for the symbol delay line, and the top two
``fakeregfile_64x64`` for the window history. The kit gives these macros a
typical timing view only, so sign-off derates their delays by 10% rather
than the 5% of the cells. A 218 ps clock-to-output, for example, is timed as
240 ps. Figures that rest on their views (timing through a memory, power,
and IR drop) are estimates. The kit has no layout for
these macros, so their cells in the GDS are empty. The chip needs real
memories of the same outline and pins in their place, with matching views.
For simulation, the project's models of the memories and of the clock gate
cell are in ``models/``.

Release
-------

Releases are named by commit, since a tag does not travel with the branch.
Release 2.2 is commit e4a6276: a clean ``make signoff`` of that commit
exited 0, with SIGNOFF PASS for both levels of both revisions of both speed
grades in their first run, the project's own checks passing on all four
shipping revisions and every proof of the run decided
(``runs/r31_release.rst``). Its layouts are those of release 2.1, commit
c506ac4 (``runs/r26_release.rst``). Its 1.125 GHz grade's pilot revision is
the metal-only ECO, which needs new M1, V1, M2, V2 and M3 masks on the
base's set. Its 1.0625 GHz grade is release 1.1, commit 5a9eb73
(``runs/r19_release.rst``),
rebuilt byte for byte; release 2.0 is commit c51c063
(``runs/r22_release.rst``) and release 1.0 commit 0060a20
(``runs/r16_release.rst``). Build the hand-off from a clean
checkout of the release commit, as described under "Rebuilding and signing
off", and check that ``MANIFEST.txt`` names that commit and a clean working
tree.

Known limits and open items
---------------------------

``README.md`` keeps the current list under "Known limits", and
``signoff/pending`` the open sign-off items. They include the following:

* The block is built with 5 coarse test angles. With 6, the error rate rose
  to 0.28 to 0.54% on three of five seeds.
* With a window of one symbol (h = 0), the common estimate is noisy while
  the phase lies between two test angles.
* For 100 edges after a core reset, the angle follows the common estimate
  as it comes, so a subcarrier can start up to half a coarse step off.
* With pilot traffic, bursts in which one partition alone fills the window
  made the estimate unwrap a quarter turn off on 2 of 12 seeds, in both
  revisions.
* Of the partition's six surviving mutants, two are proved equal to the
  RTL, two are killed by tests of the project's own, and two are equal to
  the RTL only from reset, proved by k-induction on invariants bound into
  the RTL (``runs/r21_mutants.rst``, ``runs/r28_mutants.rst``).
* The refinement wraps its accumulator on every edge, while the
  specification and the model wrap it only on an edge that takes and
  removes a symbol; they differ only beyond the register file's threshold
  range or after a quarter turn from a pilot.
* Release 1.0's refinement fails the laser run on two of its seven draws.
  It stays in the project as the start of both ECOs, and its sign-off lists
  that run as open.
* A 2 MHz combined laser linewidth is followed worse than by the
  estimate-following refinement of the first freeze, in the base revision.
  The pilot revision follows it much better, since each pilot corrects the
  quarter.
* A ramp of 12 eighths of a fine step a symbol, beyond the bound, makes more
  errors in release 1.1 than in release 1.0 (1,469 against 1,131 on the same
  draw), and far fewer than the first freeze.

For phase ramps and for the recovery after a lost phase, the bounds that
the testbench holds the design to are in the section "Phase following" of
``doc/specification.rst``.

Rebuilding and signing off
--------------------------

You need the installed ASAP7 platform (``$FLOW_HOME``), OpenROAD, KLayout,
Verilator, the ``signoff`` command, and the tools that ``tools/README.rst``
lists. All results go under ``build/``, which is never committed and can be
a symbolic link to a cache folder on a local disk. From a clean checkout,
run ``make signoff``, which builds every level of every revision, and then
``make handoff``.

=========================  ===================================  ==============================================
Target                     Writes                               Contents
=========================  ===================================  ==============================================
``make gds-part``          ``build/flow/jcpr_part/``            release 1.0's partition from synthesis to
                                                                routed DEF and GDS, the start of the ECOs
``make abstract-part``     ``build/flow/jcpr_part/views/``      its LEF and slow, fast and typical views
``make gds-top``           ``build/flow/jcpr/``                 the top to routed DEF, GDS with partitions
``make follow-part``       ``build/eco/follow-src/``,           1.1 base: patched sources, the follow ECO on
                           ``build/flow-follow/jcpr_part/``     1.0's routed partition, its GDS and views
``make follow-top``        ``build/flow-follow/jcpr/``          1.0's top with the follow partition merged
``make eco-part``          ``build/eco/src/``,                  1.1 pilot: patched sources, the pilot ECO on
                           ``build/flow-eco/jcpr_part/``        the follow partition, its GDS and views
``make eco-top``           ``build/flow-eco/jcpr/``             1.0's top with the pilot partition merged
``make grade-part``        ``build/grade/src/``,                1.125 GHz base: sources with the bench at
                           ``build/flow-g1125/jcpr_part/``      888 ps, the partition to GDS and views
``make grade-top``         ``build/flow-g1125/jcpr/``           the grade's top to routed DEF and GDS
``make grade-pilot``       ``build/grade/pilot-src/``,          1.125 GHz pilot: the metal-only ECO on the
                           ``build/flow-g1125-pilot/``          grade's spare cells, the top's GDS with it
``make signoff``           ``build/signoff-runs/*.full/``       all of the above, eight sign-off runs, checks,
                                                                the bench comparisons, the proofs
``make signoff-1-0``       ``build/signoff-runs/jcpr*.full/``   release 1.0's two sign-off runs and its own
                                                                checks
``make checks``            ``build/checks/``                    reset X, scan shift, flat timing and targets
                                                                of each shipping revision, supply grids of
                                                                the ECO stages, feed points
``make handoff``           ``build/handoff/``                   the hand-off and its ``MANIFEST.txt``
=========================  ===================================  ==============================================

``make signoff`` builds release 1.1's chain of layouts and the 1.125 GHz
grade's side by side, then runs the whole sign-off of the eight shipping
configurations one at a time, the partitions before the tops, because each
top reads its partition's report. Then come the own checks of the four
shipping revisions (``make checks``), the same-draws comparison of the 1.1
refinement with commit 9f23bdd's and release 1.0's (``make
bench-compare-release``), the grade's bench at 888 ps in both simulators
(``make bench-grade``), the grade's sources at 941 ps against release
1.1's (``make bench-compare-grade``), release 1.1's layouts and netlists
against its release run (``make check-release-digests``), and the proofs of
the ECO and grade partitions against their RTL. It runs each step even when
an earlier one fails, and fails if any did. ``make follow-top`` and ``make
eco-top`` stop if the partition's LEF differs from its start's.

Run nothing else beside ``make signoff``. Two whole sign-off runs side by
side left one of them unable to start a bench script. Release 1.0's
``jcpr_part`` and ``jcpr`` are the start of the 1.1 ECOs, and ``make
signoff`` builds their layouts but does not sign them off. Their runs, which
end OPEN on the listed laser run, and release 1.0's own checks (reset X, scan
shift and flat timing) come after it with ``make signoff-1-0``, in
the same build folder.

``make handoff`` builds nothing. It stops if a layout is older than its
sources or a SPEF is older than its DEF, then copies the listed files,
writes the final netlists from each DEF, and writes ``MANIFEST.txt`` with the
SHA-256, size and source of each file, the commit, and whether the working
tree was clean. Hand off only from a clean working tree.

===============================  ===============================================
Folder in ``build/handoff/``     Contents
===============================  ===============================================
``base/jcpr_part``,              release 1.1's two revisions: GDS, DEF,
``pilot/jcpr_part``              synthesized netlist, final netlists with and
                                 without physical-only cells, func and shift
                                 SDC, SPEF at SS, TT and FF, LEF and timing views
``base/jcpr``, ``pilot/jcpr``    the same without LEF and timing views
``g1125-base/*``,                the same for both revisions of the 1.125 GHz
``g1125-pilot/*``                grade
``eco``                          both ECOs' scripts, logic, port map and patches
``records``                      runs table, sign-off figures, pending items
``logs``                         logs of the netlist writing
===============================  ===============================================

The hand-off holds no LEF abstract or timing view of ``jcpr`` itself. The
figures of the last sign-off are in ``README.md`` and ``runs/runs.rst``.
