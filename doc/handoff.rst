Joint carrier phase recovery: hand-off
======================================

``jcpr`` recovers the carrier phase of 16 subcarriers in two polarizations,
32 symbols a cycle, in ASAP7. It is a hardened top level that holds four
copies of the hardened partition ``jcpr_part`` and 26 memory macros. You
receive both levels as layouts, netlists, parasitics and constraints, in two
speed grades (1.0625 GHz and 1.125 GHz) of two revisions each. The function
is described in the specification, and the ports, registers and resets in
the interface description.

Revisions
---------

Each speed grade ships two revisions, and they differ only inside the
partition. In the base revision the refinement checks each subcarrier for a
quarter-turn slip against its own decisions, and pilot symbols, if the
transmitter sends any, are treated as data. In the pilot revision the slip
check compares with the known QPSK pilot points on the pilot positions, so a
subcarrier that is locked a quarter turn off is turned back at its first
pilot (see "Pilot revision").

The base partition of each grade carries 440 spare cells in four clusters
beside the slip-check registers, and the pilot revision is a metal-only ECO
on them. The pilot logic is cut from the pilot revision's synthesis, mapped
onto the spare types, proved equal to the cut and wired onto free spares.
No cell is added, removed or moved, and the pilot revision needs new M1, V1,
M2, V2 and M3 masks only, on the base's set. Each pilot top is its base
top's layout with the pilot partition's GDS merged in. All revisions of a
grade therefore have the same ports, register map, outline, pins, bumps and
clock tree, and any one drops into the same place in the chip. You can
approve the pilot format after the base's masks are made, at the price of
those five masks. The number of spares that the pilot uses in each grade is
in ``README.md``.

Speed grades
------------

The 1.0625 GHz grade (941 ps) is meant for 34 GS/s converters and the
1.125 GHz grade (888 ps) for 36 GS/s converters. Both are laid out in the
same way from the same sources, and their RTL and cycle behaviour are the
same. Both keep the same partition core (131.004 x 76.68 um) and the same
top columns, so the grades share one outline, pins, bumps and supply grid,
and the chip can take either grade in one footprint. The grades differ only
in clock period, port budgets, drop shares, constraints and the layouts that
follow from them:

=================================  ========================  ========================
Item                               1.0625 GHz grade          1.125 GHz grade
=================================  ========================  ========================
core clock                         941 ps                    888 ps
west edge delay, in and out        612 ps                    578 ps
east edge delay                    425 ps                    402 ps
crossings and reset pins bound     941 ps                    888 ps
partition port wire, top's share   470 ps                    490 ps
partition port wire, partition's   443 ps                    370 ps
scan ports in func                 320 ps                    340 ps
static drop, partition and top     1.5% and 1.5%             1.2% and 1.8%
accumulator wrap                   only on an edge that      the same
                                   takes a new estimate and
                                   removes its step
spare cells                        440 in four clusters of   the same
                                   the base partition
pilot revision                     metal-only ECO: new M1,   the same
                                   V1, M2, V2 and M3 masks
sign-off configurations            ``jcpr_part``,            ``jcpr_part_g1125``,
                                   ``jcpr``,                 ``jcpr_g1125``,
                                   ``jcpr_part_pilot``,      ``jcpr_part_g1125_pilot``,
                                   ``jcpr_pilot``            ``jcpr_g1125_pilot``
constraints                        ``constraints/jcpr.*``,   ``constraints/jcpr_g1125.*``,
                                   ``jcpr_part.*``           ``jcpr_part_g1125.func.sdc``,
                                                             ``jcpr_part.shift.sdc``
=================================  ========================  ========================

Cells placed, the share of SLVT cells and every other figure of the layouts
are given for each grade in ``README.md``.

The port budgets of the equalizer and the demapper keep their share of the
period. The grades' partitions are different layouts, so their views,
insertion delays and chains differ, and each grade's top is built around its
own partition. Never mix a partition of one grade with the top of the
other. The 1.125 GHz grade takes more power, because it switches faster and
its memories' power in the kit scales with the clock. The split of the port
wire and of the drop are derived in "Floorplan, clocking and power",
sections "Port budgets of the partition" and "Static IR drop".

Use the base revision unless the transmitter inserts pilots exactly as
"Pilot revision" defines them. The pilot format awaits the customer's
approval, so plan on the base revision until it is approved. In the pilot
revision ``eq_strobe`` sets the pilot positions and must mark the first
symbol of each frame, and data on a pilot position can turn its subcarrier
by a false quarter turn. In the base revision ``eq_strobe`` has no effect on
the function. Software cannot tell the revisions apart, because the register
map, ``INFO`` included, is the same in all of them.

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

The partition's outline is derived in "Floorplan, clocking and power",
section "Partition", and the top's follows from the column widths and the
north strip given there. The LEF and DEF in the hand-off are the reference
for both. Over the partitions the top's M7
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

The coordinates and nets of the bumps are in the bump table of "Floorplan,
clocking and power", section "Top power grid and bumps", in the top's die
coordinates from its south-west corner. All bumps must be connected in the
package, because drop analysis feeds each pad at two points on each of its
bars.

The block may lose 3% of the supply in static IR drop, shared between the
levels. In the 1.0625 GHz grade each partition may drop 1.5% from its M6
pins, and the top 1.5% from its M9 straps at the bumps to the partitions'
pins. In the 1.125 GHz grade the top's load rises most with the clock, so
the shares are 1.2% for each partition and 1.8% for the top. The drop of
each level in each grade is in ``README.md``. Any drop ahead of the bumps,
in the package and the chip, is yours to budget. The specification assumes
2.5 mW a memory for drop analysis. Sign-off's power and drop analysis add
these 2.5 mW to each memory's own power in the kit's typical view (5.85 mW
at 1.0625 GHz), so each memory counts 8.35 mW and the drop figures are
conservative.

Power
-----

Sign-off estimates the power of each level at the typical corner (TT
libraries, 0.7 V, 25 C, with the parasitics extracted at that corner), with
the switching activity of the bench's sustained workload run, each grade at
its own clock. The figures are estimates, because the memories have a
typical view only and the kit gives them no real power model. The power of
the partition, of the top's own logic and of the block, for both revisions
of both grades, is in ``README.md``, with the run that gave it.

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
alone, and the interface description gives the outcome of each.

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

The clock's insertion delay from the ``clk`` pin to the top's port
registers, and their skew against the tree's 25 ps bound, are given for
each grade at the slow and the fast corner in ``README.md``.

==========================================  =====  ==========  ==========  ===============================
Ports                                       Mode   1.0625 GHz  1.125 GHz   Clock
==========================================  =====  ==========  ==========  ===============================
``eq_sym``, ``eq_valid``, ``eq_strobe`` in  func   612 ps      578 ps      ``clk``
``eq_phase`` out                            func   612 ps      578 ps      ``clk``
``dm_sym``, ``dm_valid``, ``dm_strobe``,    func   425 ps      402 ps      ``clk``
``dm_slip`` out
APB ports                                   func   5 ns        5 ns        ``pclk``
``scan_in``, ``scan_out``, no data          func   320 ps      340 ps      ``clk``, chain 19 on ``pclk``
partition ports, outside the partition      func   470 ps      490 ps      ``clk``
partition ports, pin to port register       func   443 ps      370 ps      ``clk``
all ports of both levels                    shift  5 ns        5 ns        ``clk``, APB and chain 19 on
                                                                           ``pclk``
==========================================  =====  ==========  ==========  ===============================

The two partition figures split the period less the setup uncertainty
(913 or 860 ps) between a partition's port register and the top's, as
"Floorplan, clocking and power" derives in its section "Port budgets of
the partition".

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
  corner ("Design review", row 20).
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
prints its length, its clock and whether it inverts
(``build/checks/scan-REVISION/``). The base partition's spare flip-flops are
already links of the chains, and the pilot revision's new flops are spare
flip-flops, so both revisions of a grade have the same chains. Their logic
differs, so each revision needs its own patterns.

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
The sources that this note describes are not yet a release: their clean
``make signoff`` has not run, and the 1.125 GHz grade's pilot top is not
signed off (``README.md`` and ``signoff/pending`` say what is open). Build
a hand-off from a clean checkout of a release commit, as described under
"Rebuilding and signing off", and check that ``MANIFEST.txt`` names that
commit and a clean working tree.

The releases are built from their own commits, and their layouts carry the
faults that these sources mend:

=======  =======
Release  Commit
=======  =======
2.2      e4a6276
2.1      c506ac4
2.0      c51c063
1.1      5a9eb73
1.0      0060a20
=======  =======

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
* A 2 MHz combined laser linewidth is followed worse than by the
  estimate-following refinement of the first freeze, in the base revision.
  The pilot revision follows it much better, since each pilot corrects the
  quarter.
* A ramp of 12 eighths of a fine step a symbol, beyond the bound, makes more
  errors than release 1.0's refinement did (1,469 against 1,131 on the same
  draw), and far fewer than the first freeze.

For phase ramps and for the recovery after a lost phase, the bounds that
the testbench holds the design to are in the specification, section "Phase
following". The ramp bound of one fine step a symbol holds for h at most 12.

Rebuilding and signing off
--------------------------

You need the installed ASAP7 platform (``$FLOW_HOME``), OpenROAD, KLayout,
Verilator, the ``signoff`` command, and the tools that ``tools/README.rst``
lists. All results go under ``build/``, which is never committed and can be
a symbolic link to a cache folder on a local disk. From a clean checkout,
run ``make signoff``, which builds every level of every revision, and then
``make handoff``.

The base revision's sources of both grades are ``rtl/``, ``tb/`` and the
specification as they stand in the tree. The 1.125 GHz grade is built from
a copy of them whose bench runs at 888 ps (``build/grade/src/``), with its
own constraints and settings (``flow/g1125/``). Each pilot revision is
built from a copy with ``eco/pilot_rtl.patch`` and ``eco/pilot_bench.patch``
applied. The spare pool of both grades is set in
``flow/jcpr_part/setup.tcl``.

=========================  ===================================  ==============================================
Target                     Writes                               Contents
=========================  ===================================  ==============================================
``make gds-part``          ``build/flow/jcpr_part/``            the 1.0625 GHz base partition with its spare
                                                                cells, from synthesis to routed DEF and GDS
``make abstract-part``     ``build/flow/jcpr_part/views/``      its LEF and slow, fast and typical views
``make gds-top``           ``build/flow/jcpr/``                 the top to routed DEF, GDS with partitions
``make eco-part``          ``build/eco/src/``,                  1.0625 GHz pilot: patched sources, the
                           ``build/flow-pilot/jcpr_part/``      metal-only ECO on the base partition's
                                                                spares, its GDS and views
``make eco-top``           ``build/flow-pilot/jcpr/``           the base top with the pilot partition merged
``make grade-part``        ``build/grade/src/``,                1.125 GHz base: sources with the bench at
                           ``build/flow-g1125/jcpr_part/``      888 ps, the partition to GDS and views
``make grade-top``         ``build/flow-g1125/jcpr/``           the grade's top to routed DEF and GDS
``make grade-pilot``       ``build/grade/pilot-src/``,          1.125 GHz pilot: the metal-only ECO on the
                           ``build/flow-g1125-pilot/``          grade's spares, the top's GDS with it
``make checks``            ``build/checks/``                    the project's own checks, listed below
``make signoff``           ``build/signoff-runs/*.full/``       all of the above, the eight sign-off runs,
                                                                the tests and the proofs
``make handoff``           ``build/handoff/``                   the hand-off and its ``MANIFEST.txt``
=========================  ===================================  ==============================================

``make signoff`` builds both grades side by side and then runs the whole
sign-off of the eight configurations one at a time, the partitions before
the tops, because each top reads its partition's report. Then come these
steps:

* the project's own checks (``make checks``): reset X, scan shift, flat
  timing and targets of the four shipping revisions (base, pilot, g1125 and
  g1125-pilot), both spare pools, the supply grids and held nets of both
  metal-only ECOs, the spares used (``make check-spares-used``, at most 150)
  and the feed points,
* the same-draws comparison of the refinement with those of commit 9f23bdd
  and release 1.0 (``make bench-compare-release``),
* the 1.125 GHz grade's bench at 888 ps in both simulators (``make
  bench-grade``),
* the wrap test on the sources of both revisions, with negative runs on the
  same sources with ``eco/wrap_rtl.patch`` taken back (``make test-wrap``),
  and on the four final netlists (``make test-wrap-final-netlists``),
* the mutant survivors (``make mutants-settled`` and ``make
  mutants-formal-negative``),
* the one-line faults of the package (``make package-faults``),
* the proofs of the four partitions (``make equivalence-base``, ``make
  equivalence-pilot``, ``make equivalence-grade`` and ``make
  equivalence-grade-pilot``),
* last, the pilot proof on a copy with one base gate changed (``make
  equivalence-grade-pilot-negative-base``).

It runs each step even when an earlier one fails, and fails if any did.
``make eco-top`` and ``make grade-pilot`` stop if the pilot partition's LEF
differs from its base's. Run nothing else beside ``make signoff``. Two whole
sign-off runs side by side left one of them unable to start a bench script.

The patches and scripts that built the earlier releases' 1.0625 GHz layouts
stay in the tree, outside the build and CI, and run at commit 612102a:
``eco/follow_rtl.patch``, ``eco/follow_bench.patch``,
``eco/wrap_rtl.patch``, ``flow/eco/follow*``, ``flow/lib/eco.tcl`` (the
placement ECO), ``scripts/eco_splice.py``, ``scripts/release_digest.py``
and ``runs/r19_digests.txt``. Of these, only ``make test-wrap`` still reads
``eco/wrap_rtl.patch``, which it takes back for its negative runs.

``make handoff`` builds nothing. It stops if a layout is older than its
sources or a SPEF is older than its DEF, then copies the listed files,
writes the final netlists from each DEF, and writes ``MANIFEST.txt`` with the
SHA-256, size and source of each file, the commit, and whether the working
tree was clean. Hand off only from a clean working tree.

===============================  ===============================================
Folder in ``build/handoff/``     Contents
===============================  ===============================================
``base/jcpr_part``,              the 1.0625 GHz grade's two revisions, from
``pilot/jcpr_part``              ``build/flow`` and ``build/flow-pilot``: GDS,
                                 DEF, synthesized netlist, final netlists with
                                 and without physical-only cells, func and
                                 shift SDC, SPEF at SS, TT and FF, LEF and
                                 timing views
``base/jcpr``, ``pilot/jcpr``    the same without LEF and timing views
``g1125-base/*``,                the same for both revisions of the 1.125 GHz
``g1125-pilot/*``                grade, from ``build/flow-g1125`` and
                                 ``build/flow-g1125-pilot``
``eco``                          the metal-only ECO's scripts and the pilot
                                 patches
``records``                      runs table, sign-off figures, pending items
``logs``                         logs of the netlist writing
===============================  ===============================================

The partitions' timing views in the hand-off are those that each top's
sign-off reads: written from the SPEF of the partition's own sign-off run,
one corner a session, with no driving cell on the ports. The flow writes a
second set from its own extraction (``views/`` beside each partition's
layout), which the top's layout reads; it reads a long path of the
1.125 GHz pilot partition 28.5 ps slower at SS (record r34), and is not
handed off.
The hand-off holds no LEF abstract or timing view of ``jcpr`` itself. The
figures of the last sign-off are in ``README.md`` and ``runs/runs.rst``.
