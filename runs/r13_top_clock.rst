Top clock: an own trunk with balanced port registers
====================================================

The first pass built the top's tree with one tree-builder call over every
sink. Each partition's clock pin carries the partition's insertion delay in
its timing view, so the builder balanced the top's registers behind it:
568 ps of insertion delay at the port registers (slow corner), and a skew
over the 1,104 core port registers of 46.7 ps (slow) and 27.6 ps (fast)
against the tree's own 25 ps bound (``signoff/pending`` of runs r11). The
5% derate on that latency cost the west inputs hold cells inside their
612 ps budget, and those cells held the top's setup slack to +9.5 ps.

The tree now has a trunk of its own (``flow/jcpr/clock_trunk.tcl``, commit
92e3380). An SLVT buffer at the ``clk`` pin drives one span down the west
edge of the partition stack to a centre buffer in the middle channel; a
repeater on that span made it slower. The centre feeds two SLVT buffers,
each midway between a pair of partition clock pins, so that the four pins
sit behind equal branches. It also feeds a register root and, through a
crossing buffer in the channel, the roots of the west and east columns on
equal branches. Each column is split three times by register count into
taps of about 70 registers (16 west, 8 east), and the tree builder makes
only the leaves below the listed tap nets. The registers are aimed at each
partition pin's latency plus the partition's insertion delay, read from its
timing view at each corner as the midpoint of its shortest and longest
clock paths at the pin's slew. The aim and the trims use global routes
made inside the tree stage, since the placement estimate was up to 20 ps
off in the west column; the lowest tree nodes and the leaf roots are then
resized to land within 2 ps of the aim at both corners. The partition pins
stay early by the partition's insertion delay, since balancing them with
the port registers fails hold on every top-to-partition wire (review row
20).

First trial, on the first pass's layouts
-----------------------------------------

Built in a scratch folder on copies of the r11 layouts, read with the
flow's own parasitics unless marked sign-off:

===============================================  ==============  ==============
Figure                                           r11             trunk
===============================================  ==============  ==============
port registers, insertion / skew, slow           568.0 / 35.8    427.2 / 15.6
port registers, insertion / skew, fast           303.8 / 20.7    262.1 / 6.6
port-register skew, sign-off parasitics          46.7 / 27.6     14.0 / 7.0
sign-off setup / hold (ps)                       +9.5 / +12.2    +16.7 / +12.2
hold cells on the 514 west-input paths           1,240           1,027
===============================================  ==============  ==============

Partition pins against their insertion delay (slow): 139.6 to 140.6 ps at
the pins plus 275 ps inside, 415 ps, against 400 ps at the top's registers;
flat timing put the partitions' input registers at 396 to 397 ps and the
top's west input registers at 396.9 ps.

On the second pass's layouts
----------------------------

Sign-off run jcpr.full of the rebuilt top (commit 3bfe73d and later):

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
port-register skew, slow / typical / fast  10.1 / 8.0 / 7.2 ps
mean port-register arrival, slow / fast    438.4 / 267.2 ps
setup, worst                               +13.4 ps (SS, eq_sym[46])
hold, worst                                +12.3 ps (FF)
hold cells (named hold*) on the 514        1,142
west-input paths
=========================================  ==========================

The hold cells were counted forward from each west input port through
buffers to its register. The count moved between 1,027 and 1,142 over the
rebuilds with the trunk (first trial 1,027, a grid variant 1,048, second
pass rebuilds 1,062 and 1,142), against 1,240 in r11, so the trunk's own
effect on it is within the spread of a rebuild. The lower insertion delay
shows in the skew and in the setup slack of the west inputs.
