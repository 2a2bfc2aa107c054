Closing the top: hold after routing, LVS, IR drop
=================================================

Run r07 left the top open on three items: hold at the fast corner, LVS of
the partition cell, and the static IR drop. Each was worked on a copy of the
r07 layouts in a scratch flow folder, then the whole design was rebuilt from
the committed scripts (``make gds-part abstract-part gds-top eco-part
eco-top`` in an empty ``build/flow``).

Hold after detailed routing
---------------------------

Report line (r07)::

  FAIL  slack  hold/func/FF: -0.004409 ns (at least 0), eq_sym[470] to
               sym_w[470]$_DFF_P_/D; 9 of 4169 endpoints miss

Hold was repaired on the global routes only, and the routed wires of the
west inputs came out faster. A new stage after detailed routing
(``flow/lib/hold_repair.tcl``, commit 772aba6) times the routed layout with
the SPEF read once per corner, repairs hold with a margin (10 ps at the top,
where the flow's extraction reads the west inputs up to 8 ps better than
sign-off's, 5 ps in the partition), legalizes only the new cells and
reroutes only their nets. A level that meets the margin is left as routed.
On the r07 top: hold at FF -4.4 ps to +6.9 ps in both modes, setup
unchanged (+15.3 ps), 281 buffers, router clean (run hold.top).

LVS of the partition cell
-------------------------

Report line (r07)::

  FAIL  lvs  gds/cells: 1 cells differ between the GDS and the database:
             jcpr_part is not drawn as in its library

Both DEFs define a via named ``VIA45_1_5_58_58``, with M4 enclosures of 48 nm
at the top and 36 nm in the partition. Reading the partition's GDS into the
top's layout joined both into one cell, so every such via in the four
partition copies was drawn 24 nm taller in M4 than in the partition's own
GDS. The merge (commit 970c24e) now gives the design's vias the design's
name, overwrites kit cells already present instead of drawing them twice,
and passes LEF paths in full. LVS then passed all seven items (run
lvs.top). No via was lost against the DEFs (242,731 in the partition,
126,153 in the top).

Static IR drop of the top
-------------------------

The feed points stood in for bumps every 40 um on every M9 strap, with a
VDD point 2.6 um from a VSS point. About 10 mV of the 19.4 mV crossed the
grid sideways on M8 above the partitions, and about 5 mV ran along the M6
pins. The top now draws a 4 x 8 checkerboard bump array (39.6 x 43.65 um,
16 bumps a net) with one column on the partitions' middle line; each bump is
a 16.6 um M9 pad slotted into 3.4 um bars (M9 allows no wider shape), fed by
sign-off at two points on each bar. M8 and M9 are filled with straps, and a
band of M7 straps covers each partition's middle line (commit 77b2d34).

=====================================  ==============  ==============  ==========
Layout                                 VDD             VSS             Run
=====================================  ==============  ==============  ==========
r07: feed points every 40 um           2.77%           2.78%           ir.top2
columns 22 um either side of the line  2.82%           2.77%           overwritten
one column on the middle line          1.79%           1.80%           overwritten
wider M9 (3.0 um), M7 band             1.69%           1.64%           overwritten
16.6 um pads, memory M5 straps         1.52%           1.53%           overwritten
final                                  1.49%           1.42%           ir2.top
=====================================  ==============  ==============  ==========

The VDD figure is 0.07 mV inside the share, so any growth of the top's
current or loss of straps will show here first. The worst nodes are the
outer partitions, which have a bump of one net only on their outer side.
Top DRC passed on this grid (run ir2.drc, 141 of 703 windows sampled, and a
full-die check of the M8, M9 and V8 rules with no marker).

Partition rebuilt from new RTL
------------------------------

The first partition built from the RTL of commit 42486b1 got a slightly
different outline, and the memory spine landed at x = 54.270 um. The router
left 751 violations (M4 spacing and end of line) along the symbol memories'
pin edge, all at x = 68.66 um, and gave up. At 54.000 and 54.378 um it had
routed clean. The spine is now snapped to 0.432 um, the common multiple of
the site and of the M3, M4 and M5 pitches, so that the pin edges meet the
tracks in one phase (commit e6c7249); the rebuild routed with 0 violations.
