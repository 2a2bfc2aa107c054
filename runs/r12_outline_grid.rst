Second pass: partition outline, top columns and top grid
=========================================================

The first pass left the partition at 47.4% utilization and the top's
static drop on VDD 0.07 mV inside its share. Both levels now carry a goal on
their die area (10,500 um2 and 65,300 um2). The layouts below were built
from the committed scripts in ``build/flow``; drop figures are sign-off's
static analysis, read with its own script (``ir/NET.tcl`` of a sign-off
run) on variants of the top in scratch folders.

Partition outline
-----------------

The outline counted a growth of 1.15 from the scan netlist to placement,
which did not come: the placed partition measured 4% (3,879.8 um2 of scan
cells gave 4,027.6 um2 of cells and taps). With the measured factor the
outline follows the placed design (commit 032ef6f):

==========================  ======================  ======================
Item                        r11                     this pass
==========================  ======================  ======================
scan cell area              3,667.8 um2             3,896.0 um2
growth factor               1.15                    1.04
die                         135.2 x 80.2 um         133.16 x 78.84 um
die area (goal 10,500)      10,843 um2              10,498 um2
utilization (floorplan      47.4%                   50.0%
check)
==========================  ======================  ======================

The scan cell area grew 6.2% with the refinement's phase following (record
r14), more than the 2.5% that the goal allowed for, so the die lands within
2 um2 of the goal.

Top columns
-----------

``scripts/column_usage.tcl`` reads the routed top's DEF and reports, per
region, the cells placed there and the routed length on each layer against
its track capacity, as a mean and in the fullest 5.4 um square. On the
first pass's routed top (west column 30 um, east 16 um, north strip
16.2 um), no region used more than 7.5% of any layer on average, and the
cells filled 9.9% and 8.1% of the columns. The widths were therefore set by
their own rules (commit e951ce7): the west column holds a history memory
with its halos beside rows long enough for taps (25.38 um), the east column
is the shortest row with taps (14.04 um), and the north strip keeps 30 rows
for the north pins' wires (8.1 um). On the new top:

===========  =======  ======================  ==========================
Region       Width    Cells (of free area)    Tracks used, mean / fullest
===========  =======  ======================  ==========================
west column  25.38    12.3%                   9.4% / 39.1% (M5)
east column  14.04    9.6%                    4.8% / 16.8% (M4)
north strip  8.06     0.6%                    3.9% / 10.7% (M6)
channels     8        under 1%                1.0% / 4.6%
===========  =======  ======================  ==========================

The top's die went from 183.38 x 364.23 um (66,794 um2) to 174.74 x
350.73 um (61,286 um2, goal 65,300).

Top grid and bumps
------------------

Report line of the first sign-off of the new outline (run jcpr.full)::

  FAIL  ir  drop/VSS: 1.5543 % (at most 1.5), 10.9 mV at u_part3 (92.659, 42.368)

VDD read 10.3 mV (1.47%). All four partitions sat within 1 mV of each
other, at the point where drop analysis draws a partition's current (the
middle of its M6 pins), so the cause was the delivery to that point, not
one partition's place in the array. Each variant below was built from the
floorplan script with one change and read with sign-off's script and the
feed points that its floorplan listed:

=====================================================  =======  =======
Top grid                                               VDD      VSS
=====================================================  =======  =======
band of 12 M7 straps over the middle, 4 x 8 bumps,     1.47%    1.55%
rows at half the partition pitch
M7 pairs every 2.976 um over the partitions, no band   n/a      1.74%
M7 pairs every 1.488 um over the partitions            n/a      1.43%
the same, bump rows 12 um either side of the middle    1.42%    1.46%
the same, bump rows 16 um either side of the middle    1.39%    1.39%
the same, five bump columns 30.8 um apart              1.35%    1.34%
five columns, rows at half the partition pitch         1.37%    1.36%
=====================================================  =======  =======

The last but one is the committed grid (commit 3bfe73d): M7 filled over the
partitions, 40 bumps in a 5 x 8 checkerboard with rows 16 um either side of
each partition's middle. Rows 12 um off the middle lowered the centre's drop
but raised that of the partitions' outer halves. The figures rest on the
memories' 2.5 mW and the partition's own power run, and are estimates.
