Spare cells in the 1.125 GHz grade's base
=========================================

This record covers the grade's base partition of release 2.1: the
specification's accumulator wrap (record r23), a pool of spare cells for a
metal-only pilot revision, and the fixes to the flow that the new base
called for. Figures are from the flow at 8 threads on commit cf1e401 and
later, from ``make check-spares`` and ``make grade-place-classes``, and from
the sign-off runs named below.

The pool
--------

The pilot change (position counter, PRBS-7 generator, strobe-seen flag and
the ``slip_ref`` multiplexers) was cut from the pilot revision's synthesis at
the base's register outputs and ports and mapped onto the spare types
(``make grade-spare-map``): 118 gates and 15 flops, plus two ``part_index``
buffers and two taps as its sources. The pool holds at least twice each
class of that, in four clusters of 110 cells beside each subcarrier's
slip-check registers, with 27 tie cells each; the floorplan document gives
the table. ``make check-spares`` on the placed and the final partition::

  PASS pool_0                 cluster 0: 110 cells, every type and count as the pool, inputs tied, outputs open
  PASS spread_0               cluster 0 centred at (110.62, 59.60) um: mean 2.21 um, farthest 4.13 um (at most 6.0)
  ...
  PASS spread_3               cluster 3 centred at (102.57, 8.84) um: mean 2.33 um, farthest 4.20 um (at most 6.0)
  spares: 332 cells and 108 tie cells, 44.1 um2, 0.44% of the 10045 um2 core; utilization 50.00% with the pool
  spares: cluster 0 flops clocked from clk through 5 buffers

The partition keeps its outline and places at 50.00% with the pool, the
specification's 50%. Its spare flops are leaves of the ungated tree and
links of the scan chains, and no repair step used or removed a spare.

Three changes to the base came from reading its layouts:

- The first pool left the spares free after legalization, and the final
  layout had the reset taps 12 to 18 um from their clusters (``check-spares``
  failed with the farthest cells at 9.0, 9.5, 14.4 and 18.4 um): the tree
  stage moves cells off the most sagging rails and buffers nearer to the
  pins that they serve. The spares are now fixed once legalized, and none
  moves between placement and the final layout (commit cf1e401).
- The first pool, one NAND3 and two OAI22 a cluster, held each class twice
  over but not each cluster's share of the change. The ECO then sent the
  pilot's paths from cluster to cluster and missed setup by 23 ps (record
  r25). The pool was dealt again, with the same classes at least twice the
  change and each cluster able to hold its share (commit cf1e401).
- With the wrap patch, the slew repair on the extracted routes sized seven
  weak hold cells up at the metric memories' write data, and fast-corner
  hold fell from +9.7 to -1.3 ps in the flow. The hold stage now judges hold
  again after the slew repair and repairs it where it lies under the margin
  (commit 6db891a). At the grade's top, rebuilt around the partition with
  spares, setup repair took out ``penable``'s only buffer, and sign-off's
  port buffer check failed; a buffer is now put back at such a port
  (commit 1e61794). Release 1.1 takes neither step, and its files still
  equal run r19's (``make check-release-digests``, 20 of 20).

Worst placed paths
------------------

``make grade-place-classes`` reads the placed partition with ideal clocks
and estimated wires at the slow corner. "Before" is release 2.0's base
(commit c51c063, rebuilt to placement on this machine), "after" is this
release's base with the wrap patch and the pool::

  before: jcpr_part: worst 100 setup paths by class
  before: refinement         100 paths, worst     5.3 ps, g_refine[2].u_refine.pending[0]$_SDFFE_PP0P_/QN to g_refine[2].u_refine.sym_out[18]$_DFF_P_/D
  before: slack of the 100 paths from 5.3 to 27.3 ps
  after:  jcpr_part: worst 100 setup paths by class
  after:  refinement         100 paths, worst     3.3 ps, g_refine[3].u_refine.raw[17]$_DFF_P_/QN to g_refine[3].u_refine.product_i[17]$_DFF_P_/D
  after:  slack of the 100 paths from 3.3 to 31.3 ps
  after:  worst path from g_refine*.u_refine.pending* to g_refine*.u_refine.sym_out*: 19.3 ps

All hundred stay in the refinement. The path from ``pending`` into
``sym_out``, release 2.0's worst at +5.3 ps, moved to +19.3 ps with the
wrap patch, so it needed no change; the worst is now a multiplier's
``raw`` to ``product_i`` at +3.3 ps, 2.0 ps below release 2.0's worst, with
the slack range otherwise as before. The worst path of each class among
all 8,781 placed paths:

==================  ==============  ==============
Class               2.0 (ps)        2.1 (ps)
==================  ==============  ==============
refinement          +5.3            +3.3
search lanes        +35.3           +35.2
metric alignment    +68.0           +77.0
memories            +140.1          +134.4
==================  ==============  ==============

The routed base meets +24.5 ps of setup and +10.5 ps of hold in the flow's
final stage (slow and fast corners).

Sign-off
--------

The grade's base partition and top, on commit 6e09c07 (the base is that of
cf1e401), from ``build/signoff-runs``:

===================  ==============  ============  ============  ===========
Configuration        Verdict         Setup (SS)    Hold          Drop
===================  ==============  ============  ============  ===========
``jcpr_part_g1125``  SIGNOFF PASS    +30.9 ps      +10.4 ps      0.74%
``jcpr_g1125``       SIGNOFF PASS    +27.3 ps      +9.8 ps       1.41%
===================  ==============  ============  ============  ===========

The partition places 29,060 cells (25,194 synthesized), and the top's run
wrote its new figures to ``runs/signoff.csv`` (``--record``), since the
top's wire length moved by 3.6% with the new partition.
