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
the memories, whose obstructions end at M4.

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

The top routes signals on M2 to M7 and carries power on M7 to M9 straps,
which land on the partitions' M6 supply pins: M7 every 5.4 um over the
partitions with a pair over each partition's middle, where the partition's
current enters, M8 2.0 um wide every 10 um with a pair on each bump row, and
M9 1.6 um wide every 10.8 um. The bumps are taken every 40 um. M7 is vertical, so the top
crosses a partition only on M7; clock, reset and scan reach the east column
through the channels. The vias between M6 and M7 use a cut pitch of 0.078 um
and those between M8 and M9 one of 0.114 um, since the default arrays break
the cut spacing rules. M8 and M9 get the extraction rules' resistance
(8.4e-3 and 8.9e-3 ohm per square), since the platform gives them none.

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
