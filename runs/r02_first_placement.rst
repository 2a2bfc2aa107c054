First placement of both levels (N = 4)
======================================

The first full-size run took both levels from synthesis through floorplan,
scan flop swap and placement, with the RTL as it stood while its units were
being finished (commit 620d85c for the flow). It decided the floorplan: the
outline from the scan netlist's area, the memory spine at 40% of the width,
and the column widths of the top.

============  ==========================  ==========================
Item          Partition                   Top
============  ==========================  ==========================
cells         22,772 synthesized          5,048 own, synthesized
die           131.5 x 78.0 um             179.8 x 355.6 um
utilization   47.6% placed                own cells 7% of free area
setup WNS     -0.35 ps                    +65.9 ps
hold WNS      -7.7 ps (ideal clocks)      -4.6 ps (ideal clocks)
============  ==========================  ==========================

The worst partition path ran from the refinement's raw symbol register
through the 8x7 products of R2 (873 ps arrival). The worst top path ran from
the history memory ``u_window.u_hist1`` into the window sum. No unconstrained
endpoint and no unmatched constraint was reported.

The placed partition had 3,744 tie cells, one on each unstitched scan input,
and an inverter behind most of the 3,675 scan flops, since ASAP7's scan flop
has only an inverted output.

Not run: clock tree, global route, equivalence (added afterwards).
