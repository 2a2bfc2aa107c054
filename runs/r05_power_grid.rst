Power grid rework for the IR drop
=================================

The first whole sign-off (``r04_first_signoff.rst``) found the static drop
over the specification's share at both levels: the partition at VDD 2.06%
and VSS 2.52%, the top at VDD 10.57% and VSS 10.26%, against 1.5% each.

Cause
-----

Partition: the logic cells dropped only 0.4%. The rest built up in the vias
from the M6 pins down to the metric memories' M4 supply stripes. The spine's
memories abut, and each memory's grid lost its straps inside its
neighbour's halo, which left the worst memory (``g_subcarrier[1]``) with two
short 0.12 um M5 straps on VDD: 4 M5-M6 vias with 8 cuts, and 36 cuts down
to M4. The memories draw 50 of the partition's 67.5 mW.

Top: the drop analysis draws each partition's current at the middle of its
M6 pins. That current ran along the thin 0.288 um pins to M7 straps up to
2.7 um away (about 18 mV), and along M9 (0.4 ohm a square) to M8 straps up
to 10.8 um away. The history memories had the partition's strap loss too.

Fix (commit 5b96fbe)
--------------------

- Partition: one grid per memory type, each keeping its halo on the pin side
  only, with 0.312 um M5 straps over the memories (five cuts a crossing).
  The worst memory now has 9 M5-M6 vias with 45 cuts and 165 cuts to M4.
- Top: M7 every 5.4 um over the partitions, with a pair over each
  partition's middle; M8 2.0 um wide every 10 um with a pair on each bump
  row; M9 every 10.8 um, so every feed point stays on a strap; the history
  memories' M5 straps as in the partition.

Results
-------

Layouts rebuilt in a scratch flow folder from the same netlists, measured by
``signoff --only power,ir`` with copies of the configurations that point at
that folder.

=================  =================  =================  ======================
Level, net         Before             After              Runs
=================  =================  =================  ======================
partition VDD      2.06% (14.4 mV)    0.55% (3.86 mV)    ir.part-base, ir.part
partition VSS      2.52% (17.7 mV)    0.78% (5.46 mV)    ir.part-base, ir.part
top VDD            10.57%             2.77% (19.4 mV)    jcpr.full, ir.top2
top VSS            10.26%             2.78% (19.4 mV)    jcpr.full, ir.top2
=================  =================  =================  ======================

Routing stayed clean at both levels (no global-route overflow, no router
DRC). Partition slack after the rebuild: +21.5 ps setup and +23.3 ps hold
at the slow corner, +10.5 ps hold at the fast corner. The top's fast-corner
hold missed by 1.3 ps on ``eq_sym[471]`` to ``sym_w``; a control rebuild
with the old grid and the same netlist missed by 0.6 ps on ``eq_sym[479]``,
so the miss does not come from the grid but from the hold repair of a
rebuild after the constraint change of commit 711ec73. A trial with the
top's hold margin at 10 ps in place of 5 left the fast hold at +5.2 ps on
the global routes and -1.5 ps after detailed routing (``eq_sym[365]`` to
``sym_w[365]``), so the margin was left at 5 ps: the routed wires of the
west inputs come out faster than their global routes, and no hold repair
runs after detailed routing yet.

The top still misses its share. The remaining 19 mV is about 7 mV on M8
between the bump column and the partition's middle, 4 mV on the short M6
run to the pin's middle, 3 to 4 mV on M7, and the rest on M9. The feed
points (81 a net, every 40 um) stand in for bumps; a VDD point is only
2.6 um from a VSS point, which a real bump array cannot do, so even this
figure is optimistic. Closing the top needs bump columns over the
partitions' middles or wider M9, which are package decisions.

Not run on the new layouts yet: the whole sign-off of the top.
