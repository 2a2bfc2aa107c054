Floorplan, clocking and power
=============================

The data flows from west to east: 512 bits of symbols enter on the west edge,
fan out to four partitions, and leave on the east edge. The floorplan follows
that flow at both levels, and every step of it is a script in ``flow/`` that
finds its objects by query.

Partition
---------

The partition is a wide strip. Its input register and the search lanes fill
the west part, a spine of memories stands at 40% of the width, and the
refinement and output register fill the east part.

The spine holds the four 32x46 metric memories in one column, facing west
(orientation R0, pins on the left edge, toward the search lanes), and back to
back with them the two 128x64 symbol memories, mirrored (MY) to face east
toward the refinement. Each column is 67.2 um tall (four 16.8 um memories or
two 33.6 um ones). The 128-bit raw symbol bus crosses the spine on M6 above
the memories, whose obstructions end at M4. The spine's x position is
snapped to 0.432 um, the common multiple of the site and of the M3, M4 and
M5 pitches, so that the memories' pin edges always meet the routing tracks
in the same phase. At other phases the router can leave hundreds of M4
spacing violations along the symbol memories' pins.

The outline is set from the scan netlist for 50% utilization of the placed
partition, counted as the floorplan check counts it: cells, taps and
memories over the core. The growth from the scan netlist to placement is
the one measured on the placed partition, not an allowance, because an
allowance that did not come (1.15 in the first pass) left the partition at
47.4%.

========================================  =============================
Item                                      Value (N = 5)
========================================  =============================
standard cells, flops at their scan area  3,896.0 um2
growth to placement, measured             x 1.04 (3,879.8 um2 of scan
                                          cells gave 4,027.6 um2 of
                                          placed cells and taps)
memories                                  970.4 um2
target utilization                        50%
core area                                 (3,896.0 x 1.04 + 970.4) / 0.5
                                          = 10,044 um2
core height                               sqrt(core area / 2) x 1.08,
                                          at least 74 um for the spine
                                          with halos; 76.68 um
core width                                131.00 um
die, with 1.08 um margins                 133.16 x 78.84 um, 1.69:1,
                                          10,498 um2 (goal 10,500)
========================================  =============================

The die comes within 2 um2 of the goal, so any further growth of the
partition's logic must come out of its utilization, not its outline. The
factor 1.08 on the height keeps the aspect ratio below 2:1 with room to
spare, and the spine needs only 69.2 um (67.2 um of memories and 1 um
halos). Both speed grades keep this core, and the spare cells (below) come
on top of the cells that it was sized for. The placed utilization of each
grade is given in ``README.md``.

Rows stop 2 um from the memories' pin sides and 1 um above and below them.
No row segment beside the spine is shorter than 14 um, so every row gets tap
cells (every 25 um). A soft placement blockage of 6.5 x 7 um east of the
spine keeps room for a later change of up to 150 placed cells beside the
refinement. The pilot change needs none of it, since it is wired onto the
spare cells.

Pins: every input and ``metric_out``, the clock, reset and scan pins are on
the west edge; ``sym_out``, ``valid_out``, ``strobe_out`` and ``slip_out`` on
the east edge, on M4 and M5. Signals route on M2 to M6 (M1 holds the cells'
pins and rails).

Power grid: M1 and M2 rails, M5 straps (0.12 um every 5.4 um) and M6 straps
(0.288 um every 5.4 um), with the partition's supply pins on the M6 straps.
The memories draw most of the partition's current, so each memory type has
a grid of its own with 0.312 um M5 straps every 2.16 um over its M4 supply
stripes (five cuts a crossing). The memories in the spine abut, so each of
these grids keeps its halo on the pin side only; a halo on every side cut
each memory's straps away inside its neighbour's.

Spare cells
~~~~~~~~~~~

The base partition of both speed grades carries the same pool of spare
cells, so that the pilot revision is a change of metal and vias only (see
"Pilot revision", section "Metal-only ECO"). The pool lies in four clusters,
one in each subcarrier's refinement east of the spine, centred on that
subcarrier's slip-check registers (``g_refine[k].u_refine.slip_ref*``),
where the pilot change puts its multiplexers. The flow adds it after the
first global placement (``flow/lib/spares.tcl``), holds it in place through
the incremental placement, and lets the legalizer put it on free sites.
Every spare gate has its inputs on a tie cell (three spares share one), its
output open and ``dont_touch`` set, so the base's repair steps neither use
nor remove it. The spare flip-flops are scan flops with D tied low, on the
``clk`` port's own net before the tree is built, so they become leaves of
the ungated tree and join the scan chains by location like every other flop.
Each ``part_index`` pin, which has no other load in the base, drives a spare
buffer in every cluster, so the pilot change takes the partition's number
inside the refinement and needs no wire across the spine, which blocks M1 to
M4 over 67.2 um of the core's 76.68 um.

The pool is sized from the pilot change alone. The new logic is cut from the
pilot revision's synthesis at the base's register outputs and ports and
mapped onto the pool's types (``make spare-map``, or ``make
grade-spare-map`` for the 1.125 GHz grade), and the pool was sized so that
each class holds at least twice what that mapping took, so a second version
of the pilot logic can fit if the approved format differs. The change also
takes both ``part_index`` buffers and two taps as its sources. Within a
class, the types are dealt so that each cluster can hold its own share of
the change: a first pool with one NAND3 and two OAI22 a cluster sent the
pilot's paths from cluster to cluster, and its ECO missed setup by 23 ps
(record r25). Buffers and delay cells serve timing repair on the ECO's nets.

Two registers that the pilot change reads lie west of the spine: the strobe
entering R4 (``refine_strobe[3]``) and the partition's synchronized reset.
Each drives a spare buffer, a tap, in every cluster, so that the ECO reads
them inside the cluster. In the 1.125 GHz grade, repair after placement put
the reset's taps behind inverter pairs on a leaf of the reset tree, which
cost the pilot change 41 ps of setup, so that grade keeps the nets from
each tap back to its register out of repair once the partition is placed.

===========  ==========================================  ====  ========
Class        Types, per cluster                          Pool  Area
===========  ==========================================  ====  ========
NAND, NOR    NAND2x1 6, NOR2x1 8, NAND3x1 2, NOR3x1 2    72
AOI, OAI     AOI21x1 5, OAI21x1 8, AOI22x1 3, OAI22x1 6  88
XOR, XNOR    XOR2x1 2, XNOR2x1 1                         12
inverters    INVx1 18                                    72
buffers      BUFx2 4, 2 on ``part_index``, 2 taps        32
delay cells  HB1xp67 6                                   24
flip-flops   SDFHx1 8                                    32
tie cells    TIELOx1 27                                  108
all                                                      440   44.1 um2
===========  ==========================================  ====  ========

The number of spares that the pilot change uses in each grade is given in
``README.md``.

The pool's 44.1 um2 are 0.44% of the core, and the partition keeps its
outline with the pool in both grades. Once placed and legalized, the spares
are fixed, since later steps move cells off the most sagging rails and
buffers nearer to the pins that they serve, which took the taps up to 18 um
out of their clusters in a first layout. Each cluster's centre is the
centroid of its subcarrier's slip-check registers in each layout, and
``make checks`` holds every spare within 6 um of it. In the 1.125 GHz
grade the incremental placement once moved one cluster's four slip-check
registers 4.4 um from its pool, so that grade holds them in place with the
pool until both are legalized. The top has no pool,
because no change of its logic is foreseen.

Top
---

The four partitions are stacked north to south as strips, partition 0 at the
north, with 8 um channels between them (at most 10 um). The stack is
4 x 78.84 + 3 x 8 = 339.4 um tall.

A west column holds the top's input registers beside their pins, the metric
sum, the window logic with the two 64x64 history memories at mid height
facing west, and the ``eq_phase`` registers beside their pins, which sit at
mid height with ``eq_valid`` and ``eq_strobe``. An east column holds the
output registers. A north strip carries the APB, scan, clock and reset pins.
Each partition's 128 symbol bits enter and leave at the height of that
partition.

The widths come from what each column holds and routes. The routed top of
the first pass (columns of 30 and 16 um, a 16.2 um strip) used at most
7.5% of any layer's tracks in a column, and its cells filled 9.9% of the
west column and 8.1% of the east one, so neither cells nor wires set the
widths. The rules that do:

===========  ========  ===================================================
Region       Size      Reason
===========  ========  ===================================================
west column  25.38 um  a history memory (8.36 um) with its partition-side
                       halo (1 um) and pin halo (2 um), beside rows of at
                       least 14 um, the shortest row that gets a tap cell
east column  14.04 um  the shortest row that gets a tap cell; its 530
                       output registers fill under 10% of it
north strip  8.1 um    the 127 north pins' wires run west along it on M4
                       and M6 to the APB slave and register file at the top
                       of the west column; 30 rows give over 100 tracks on
                       those two layers
channels     8 um      clock, reset and scan to the east column, and the
                       supply straps between the partitions
===========  ========  ===================================================

The congestion map of the routed top at these widths (``scripts/column_usage.tcl``
on the routed DEF, routed length against track capacity, as a mean and in
the fullest 5.4 um square, run r12) confirms the choice:

===========  ======================  ======================================
Region       Cells                   Tracks used, mean / fullest square
===========  ======================  ======================================
west column  12.3% of the free area  at most 9.4% / 39.1% (M5)
east column  9.6%                    at most 4.8% / 16.8% (M4)
north strip  0.6%                    at most 3.9% / 10.7% (M6)
channels     under 1%                at most 1.0% / 4.6%
===========  ======================  ======================================

The top routes signals on M2 to M7. M7 is vertical, so the top crosses a
partition only on M7; clock, reset and scan reach the east column through the
channels.

Top power grid and bumps
------------------------

Power enters through a flip-chip bump array on M9 and runs down M9, M8 and M7
straps to the partitions' M6 supply pins. M8 and M9 carry no signals, so both
are filled with alternating VDD and VSS straps: M8 2.0 um wide (its maximum)
every 3 um, and M9 3.4 um wide every 4.4 um. M7 is 0.544 um wide, every
10.8 um over the columns. Over the partitions it is filled with pairs of
straps every 1.488 um, so that every M6 supply pin of a partition meets its
net's M7 every 1.488 um along its length: drop analysis draws a partition's
current at the middle of its pins, and a band of twelve M7 straps over that
line alone left the top at 1.55% (run r12). In the same way a pair of the
history memories' M5 straps straddles the middle of their M4 stripes, and M7
runs over the memories every 0.744 um.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, since the default arrays break the cut spacing rules.
M8 and M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3 ohm per
square), since the platform gives them none.

The bump array is the interface to the package:

==========  =================================================================
Item        Value
==========  =================================================================
array       5 columns by 8 rows, 20 bumps a net
pitch       30.8 um in x (seven M9 strap pitches); in y, two rows a
            partition, 16 um either side of its middle
columns     one on the partitions' middle, two either side of it:
            x = 31.442, 62.242, 93.042, 123.842 and 154.642 um
nets        a checkerboard, VDD where the row and column numbers (from 0 at
            the south-west) add up to an even number
pad         16.6 x 16.6 um on M9, centred on the bump
==========  =================================================================

The net of each bump, by row and by the column's x in um:

======  ========  =======  =======  =======  =======  =======
Row     y (um)    31.442   62.242   93.042   123.842  154.642
======  ========  =======  =======  =======  =======  =======
7       318.130   VSS      VDD      VSS      VDD      VSS
6       286.130   VDD      VSS      VDD      VSS      VDD
5       231.190   VSS      VDD      VSS      VDD      VSS
4       199.190   VDD      VSS      VDD      VSS      VDD
3       144.520   VSS      VDD      VSS      VDD      VSS
2       112.520   VDD      VSS      VDD      VSS      VDD
1       57.580    VSS      VDD      VSS      VDD      VSS
0       25.580    VDD      VSS      VDD      VSS      VDD
======  ========  =======  =======  =======  =======  =======

Each partition thus has a VDD and a VSS bump on its middle line, 16 um
either side of its centre, and its current reaches the pins along M9 and M7.
A column beside that line would make the current cross to it on M8, the only
horizontal layer above the partitions. The row offset and the column pitch
were chosen by sign-off's drop analysis on variants of the top (run r12):
rows at half the partition pitch gave 1.43%, rows 12 um off the middle
1.46%, rows 16 um off it 1.39%, and five columns instead of four 1.34%.

A pad is drawn over the four M9 straps under its bump. The other net's straps
are cut 1 um clear of the pad, together with their M8 vias, and bars of the
pad's net take their place. The M9 rules allow no shape wider than 4 um in
both directions, so the pad is slotted: four 3.4 um bars tied by three 2 um
rungs. Drop analysis feeds each pad at two points on each bar, midway
between the rungs. The floorplan lists these points, and
``scripts/power_sources.py`` writes them into the top's sign-off
configurations; ``make checks`` fails when the configurations and the
floorplan disagree.

Port budgets of the partition
-----------------------------

Every partition port is registered inside the partition next to its pin, and
again in the top next to the partition. The wire between the two registers
therefore has a whole period, 941 ps less 28 ps of setup uncertainty,
913 ps. It is split about evenly: the top keeps 470 ps (its register's
clock-to-output, the channel wire and repeaters, or the wire and its
register's setup), given to the partition as a 470 ps input and output
delay, and the partition keeps the remaining 443 ps between its pin and its
port register. Hold counts from 0 ps, because the top taps each partition's
clock pin early by the partition's insertion delay. In ``shift`` each side
keeps half of the 10 ns period.

The 1.125 GHz grade leaves 888 ps less 28 ps, 860 ps, for the same wire. Its
split was set again from placed timing of both levels at 888 ps (record r20,
ideal clocks, estimated wires), with the first split of 445 ps for the top
and 415 ps for the partition:

========================================  ============  =========================
Worst path through a partition port       Slack         Need
========================================  ============  =========================
partition, pin to port register           262 ps        153 ps of the 415 ps
partition, port register to pin           152 ps        263 ps of the 415 ps
top, register to partition pin            184 ps        timed through the view
top, partition metric into the top's sum  58 ps         timed through the view
========================================  ============  =========================

The top times its side through the partition's timing view, so the split is
the partition's promise to the top. The partition's ports need at most
263 ps, while the top's tightest class of partition-port paths is the
metric that enters its sum logic before the first top register. The
partition therefore keeps its largest need and about 100 ps for its clock
tree and routes, 370 ps, and the top gets the remaining 490 ps as the
partition's input and output delay.

The scan ports of the top carry no data in ``func``. A partition's chain
runs from a north port through the top straight into the partition, with no
top register on the way, so in the grade its port keeps the top's 490 ps less
the 150 ps that the repeated wire from the north edge to the southern
partition takes at SS, 340 ps. Half a period (444 ps) would leave the
southern partition's chain 2.2 ps short in ``func``. The 1.0625 GHz grade
derives its 320 ps the same way, from its 470 ps share.

Clocking
--------

``clk`` enters at the north. In the top it runs down a trunk in the west
column to the top's registers and to each partition's clock pin. Each
partition pin is tapped earlier than the top's own registers by that
partition's insertion delay, read from its routed timing view at each
corner, so that the registers on both ends of a top-to-partition wire are
clocked together and the roughly 650 top-to-partition bits need few hold
buffers. ``pclk`` reaches only the APB slave in the north strip.

Hold is repaired after the tree and on the global routes, and once more on
the detailed routes, whose wires come out faster than their global routes.
That last repair aims 10 ps past zero at the top, where the flow's extraction
reads the west inputs up to 8 ps better than sign-off's, and 5 ps in the
partition. A level that already meets the margin is left as routed. The
1.125 GHz grade's top repairs hold only there, on the extracted routes: the
global routes misread the clock at the west port registers by tens of ps,
and the hold cells added on them cost the west inputs more setup than the
grade's shorter period leaves.

Inside each level the memories' clock pins hang on the register tree, not on
a macro tree of their own, because a separate macro tree clocks them well
before the flops and costs hold buffers at every memory input. Clock wires
are estimated on M5. The tree is built with BUFx12, BUFx8 and BUFx4 and a
skew bound of 25 ps.

The clock gates (``jcpr_clock_gate``, the kit's ICG cell) gate the symbol path
and the refinement by valid, with ``scan_en`` as their test enable. The metric
path is never gated.

Flat timing
-----------

``make check-flat-timing`` links the final netlists of the top and of the four
partitions with their parasitics and times the whole hierarchy with the top's
functional constraints at the slow and fast corners. The check fails on
negative slack, and flat timing must keep at least 5 ps of setup and hold
slack at both corners, which you read from its PASS lines.

The constraints count the port budgets from the top register whose clock
arrival is nearest the mean over the top's own registers, because that is
the reference the top is signed off with, where the partitions are timing
views. Linked flat, the partitions' flops would join that mean at their own
insertion delay and move the reference, so the check picks the register from
the top's registers alone and times the design with a copy of the
constraints that names it. You will find the chosen pins and the copy in
``build/checks/flat`` beside the reports. ``make checks`` runs it on each
shipping revision, with the grade's own constraints for the 1.125 GHz grade,
into ``build/checks/flat-REVISION``.

Static IR drop
--------------

The block may drop 3% of the supply. Since the drops of the levels add, the
limit is shared: 1.5% inside each partition, measured from its M6 pins, and
1.5% in the top, from its M9 straps to the partitions' pins. The
specification takes each memory as 2.5 mW for drop analysis. Sign-off adds
these 2.5 mW to the memory's own power in the kit's typical view (5.85 mW),
so each memory counts 8.35 mW in the drop figures, which are therefore
conservative.

In the 1.125 GHz grade the kit's memory power and the cells' power rise with
the clock while the 2.5 mW do not, so each memory counts 8.7 mW and the
top's load, which is mostly memories, rises most. The top's grid is already
at its widest and the bumps stay, so the grade shares the 3% as 1.2% inside
each partition and 1.8% in the top. The project keeps 0.1% below each share.
The drop of each level in each grade is given in ``README.md``.
