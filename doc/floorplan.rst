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

The outline is set from the scan netlist:

========================================  =============================
Item                                      Value (N = 5, run r03)
========================================  =============================
standard cells, flops at their scan area  3,595.5 um2
growth to placement                       x 1.15 (repair, hold buffers
                                          at memory inputs, the pilot
                                          change)
memories                                  970.4 um2
target utilization                        50%
core area                                 (3,595.5 x 1.15 + 970.4) / 0.5
                                          = 10,210 um2
core height                               at least 74 um for the spine
                                          with halos; 77.22 um
core width                                132.25 um
die                                       134.41 x 79.38 um, 1.69:1
========================================  =============================

Rows stop 2 um from the memories' pin sides and 1 um above and below them.
No row segment beside the spine is shorter than 14 um, so every row gets tap
cells (every 25 um). A soft placement blockage of 6.5 x 7 um east of the
spine keeps room for the 150 cells of the pilot change beside the
refinement.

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

Top
---

The four partitions are stacked north to south as strips, partition 0 at the
north, with 8 um channels between them (at most 10 um). The stack is
4 x 79.38 + 3 x 8 = 341.5 um tall.

A west column of 30 um holds the top's input registers beside their pins,
the metric sum, the window logic with the two 64x64 history memories at mid
height facing west, and the ``eq_phase`` registers beside their pins, which
sit at mid height with ``eq_valid`` and ``eq_strobe``. An east column of
16 um holds the output registers; it is kept at 14 um or more so that its
rows get taps. A north strip of 16.2 um holds the APB slave, the register
file, the scan ports and the clock and reset inputs. Each partition's 128
symbol bits enter and leave at the height of that partition.

The top routes signals on M2 to M7. M7 is vertical, so the top crosses a
partition only on M7; clock, reset and scan reach the east column through the
channels.

Top power grid and bumps
------------------------

Power enters through a flip-chip bump array on M9 and runs down M9, M8 and M7
straps to the partitions' M6 supply pins. M8 and M9 carry no signals, so both
are filled with alternating VDD and VSS straps: M8 2.0 um wide (its maximum)
every 3 um, and M9 3.4 um wide every 4.4 um. M7 is 0.544 um wide, every
10.8 um over the columns and every 5.4 um over the partitions. Drop analysis
draws each partition's current at the middle of its M6 pins, so a band of
twelve M7 straps, the nets alternating every 0.744 um, covers that line and
feeds each pin from both sides. In the same way a pair of the history
memories' M5 straps straddles the middle of their M4 stripes, and M7 runs
over the memories every 0.744 um.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, since the default arrays break the cut spacing rules.
M8 and M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3 ohm per
square), since the platform gives them none.

The bump array is the interface to the package:

==========  =================================================================
Item        Value
==========  =================================================================
array       4 columns by 8 rows, 16 bumps a net
pitch       39.6 um in x, 43.65 um in y (two rows a partition)
columns     one on the partitions' middle, two west of it and one east:
            x = 19.107, 58.707, 98.307 and 137.907 um
rows        the first 21.825 um below the middle of the lowest partition:
            y = 20.025 + 43.65 n um, n = 0 to 7
nets        a checkerboard, VDD where the row and column numbers (from 0 at
            the south-west) add up to an even number
pad         16.6 x 16.6 um on M9, centred on the bump
==========  =================================================================

The net of each bump, by row and by the column's x in um:

======  ========  =======  =======  =======  =======
Row     y (um)    19.107   58.707   98.307   137.907
======  ========  =======  =======  =======  =======
7       325.575   VSS      VDD      VSS      VDD
6       281.925   VDD      VSS      VDD      VSS
5       238.275   VSS      VDD      VSS      VDD
4       194.625   VDD      VSS      VDD      VSS
3       150.975   VSS      VDD      VSS      VDD
2       107.325   VDD      VSS      VDD      VSS
1       63.675    VSS      VDD      VSS      VDD
0       20.025    VDD      VSS      VDD      VSS
======  ========  =======  =======  =======  =======

Each partition thus has a VDD and a VSS bump on its middle line, 21.8 um
either side of its centre, and its current reaches the pins along M9 and M7.
A column beside that line would make the current cross to it on M8, the only
horizontal layer above the partitions.

A pad is drawn over the four M9 straps under its bump. The other net's straps
are cut 1 um clear of the pad, together with their M8 vias, and bars of the
pad's net take their place. The M9 rules allow no shape wider than 4 um in
both directions, so the pad is slotted: four 3.4 um bars tied by three 2 um
rungs. Drop analysis feeds each pad at two points on each bar.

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
partition. A level that already meets the margin is left as routed.

Inside each level the memories' clock pins hang on the register tree, not on
a macro tree of their own, because a separate macro tree clocks them well
before the flops and costs hold buffers at every memory input. Clock wires
are estimated on M5. The tree is built with BUFx12, BUFx8 and BUFx4 and a
skew bound of 25 ps.

The clock gates (``jcpr_clock_gate``, the kit's ICG cell) gate the symbol path
and the refinement by valid, with ``scan_en`` as their test enable. The metric
path is never gated.

Static IR drop
--------------

The block may drop 3% of the supply. Since the drops of the levels add, the
limit is shared: 1.5% inside each partition, measured from its M6 pins, and
1.5% in the top, from its M9 straps to the partitions' pins. Each memory is
taken as 2.5 mW.
