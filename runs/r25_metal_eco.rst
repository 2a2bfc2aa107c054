Metal-only pilot revision of the 1.125 GHz grade
================================================

The grade's pilot revision is made on the spare cells of its base partition
(record r24) with metal and vias alone: every cell of the base's final
layout, fill included, keeps its place, and only connections and the wires
of the nets whose pins change are new. This record follows the ECO from its
first form to the one that ships, and names the masks that it changes. The
flow runs at 8 threads; figures are from commits 207047b and cf1e401 unless
a step names another (the last step is commit 6e09c07), and from the
sign-off runs named below.

Method
------

``make grade-pilot`` runs the ECO (``eco/eco.mk``):

1. The pilot revision's RTL is synthesized as usual, building its operators
   as the base did (the base's choices are read back), and that netlist is
   the reference of the proof.
2. The logic that changes is cut from it at the base's register outputs and
   ports, mapped onto the spare types alone, and proved equal to the cut.
3. Each mapped gate takes a free spare of its type; spare flops take the new
   registers; the ``part_index`` buffers and the taps give the signals from
   west of the spine. The gates then move between spares while an estimate
   of the latest arrivals and of slew falls.
4. The ECO's nets are routed on M2 and M3 in a session in which every other
   net is held as special wiring. A changed net keeps its wire above M3;
   the router joins new pins, and pieces that a cut pin split, to it.
5. The final stage reads the routed layout, adds no fill, and writes the
   netlist, parasitics and views; the top is the base's top, merged with the
   new partition's GDS.

Steps to closure
----------------

==  ==================================================  ============================================
#   Change                                               Result in the flow (slow setup, fast hold)
==  ==================================================  ============================================
1   ECO nets destroyed and routed anew                   +28.1 ps; routed clean, but V3 to M6 shapes
                                                         of 13 nets or more changed, which the frozen
                                                         layers forbid
2   changed nets keep their wire above M3; mapping at    -144.0 ps; slew 436 ps at 15 loads of one
    700 ps, spares chosen by wire length                 register through four clusters
3   mapping at 550 ps                                    -94.6 ps: paths cross from cluster to cluster
4   spares chosen by estimated arrival                   +19.7 ps, hold unchanged
5   base with fixed spares: a wire split where a cut     routed after the router joined the pieces, an
    pin lay on it; a stub anchor left open; a given-     open anchor gave way to the next segment, and
    back via left M2 under its least area                a via gives back only its metal as a patch
6   sign-off: slew 0.326 ns on 9 pins of one x1 net      estimate counts slew: -23.1 ps, with one
    over 56 um                                           NAND3 and two OAI22 a cluster
7   pool dealt for each cluster's share (record r24)     +18.0 ps setup, +10.5 ps hold, no slew or
                                                         capacitance miss
8   sign-off: 20 cells removed, the tie cells whose      nets without a load stay on their drivers:
    spares were all used having lost their nets          +18.1 ps setup, +10.5 ps hold
==  ==================================================  ============================================

Steps 1 to 4 ran on an earlier base of this release; steps 5 to 8 on the
base that ships. Step 6's sign-off run (``jcpr_part_g1125_pilot``, stopped
after its electrical check) read the slew miss that the flow's final stage
had reported but not judged. Step 8's came from a whole sign-off run of the
pilot partition, whose frozen check passed on every held layer::

  fail cells_removed: 20 (at most 0)

Sign-off's netlist of the pilot
-------------------------------

That run also failed its equivalence check against the revision's normal
synthesis::

  error registers: 27 of 4165 registers' next states are undecided: g_refine[1].u_refine.product_i[0], ...

The normal synthesis builds its operators as the base's did, by the base's
record of them, for 321 of 325 operators; the four that differ are the
multipliers of subcarrier 1, whose product bits the proof could not settle
against the base's gates, also with three times the patience (run
``build/try/equiv_p3``, the equivalence check alone). The ECO's netlist
before layout is the base's synthesis with the mapped logic spliced in under
its spares' names (``scripts/spare_synth_netlist.py``), and against it the
equivalence check passes in 52 s. It is the pilot configuration's
synthesized netlist, and sign-off's rtl check proves the layout against the
pilot RTL.

The ECO that ships
------------------

``reports/eco_changes.txt`` of the pilot partition::

  spares_used_all 137
  spare_limit 150
  cells_added 0
  cells_removed 0
  cells_moved 0
  nets_new 118
  nets_changed 237
  nets_opened 22
  wire_shapes_cut 1398

The 133 mapped cells take 69 spares in cluster 0 (the shared logic and the
new flops), 42 in cluster 1, 20 in cluster 2 and 6 in cluster 3, and the
change reads four more spares as sources (both ``part_index`` buffers and
two taps). Of the 237 nets, 19 keep their wire as it is, 12 have new pins
joined to their kept wire, 186 are routed whole, and 20 tie nets whose
spares were all used stay on their tie cells without wire::

  eco_route: 237 ECO nets: 19 keep their wire, 12 join new pins or pieces to it (0 in pieces), 186 are routed whole on M2 to M3
  eco_route: 72 dead ends, all on stubs of kept wire
  eco_route: 237 ECO nets whole with 341 kept shapes above M3, 32546 held nets unchanged, no violations (15.3 s)

The 72 dead ends are stubs of kept wire above M3 that led to a pin which
left its net; they stay, because those layers must not change, and each
is metal of its own net, wired to nothing else.

Masks
-----

The ECO's new wire is 786.2 um on M2 and 1,379.0 um on M3, with 576 new
VIA12 and 1,636 new VIA23. The project's comparison of the two final
partitions (``make check-supply-grid``) counts the shapes of the ECO's nets
by layer, and finds every other net, clock nets included, unchanged::

  PASS held_nets jcpr_part: 32693 nets outside the ECO's 237 compared (474987 shapes, 245544 pins), 0 differences
  eco layer jcpr_part: M1-M2 445 shapes added, 346 removed
  eco layer jcpr_part: M2 1122 shapes added, 407 removed
  eco layer jcpr_part: M2-M3 1578 shapes added, 210 removed
  eco layer jcpr_part: M3 856 shapes added, 119 removed

===========  ==============================  ==================================
Mask         Changes                         Why
===========  ==============================  ==================================
M1           yes                             VIA12's landing pads on the pins
V1           yes                             VIA12
M2           yes                             new wire
V2           yes                             VIA23
M3           yes                             new wire
V3 to M9     no                              held; frozen in both pilot
                                             configurations
base layers  no                              no cell added, removed or moved
===========  ==============================  ==================================

The pilot revision therefore needs five new masks on the base's set: M1,
V1, M2, V2 and M3. The top changes no shape of its own; its GDS holds the
new partition's.

Sign-off
--------

``jcpr_part_g1125_pilot`` on commit 6e09c07 (``--record``, since the
configuration's figures changed with its goals)::

  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  SIGNOFF PASS jcpr_part_g1125_pilot: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``jcpr_g1125_pilot`` on commit ea35686 (``--record``) ended SIGNOFF PASS
with 30 checks passed. Its frozen check held every metal and via layer from
M1 to M9, the placement, pins, pin order, outline, ports and clock tree to
the base top before fill (23 items, 0 changes, 0 nets rerouted), since
sign-off refuses the final layout itself as a start and the pilot top's
final layout is the base top's; setup is +27.3 ps, hold +9.8 ps and the
drop 1.41%, as in the base top.

The partition's frozen check holds ports, pins, pin order, outline,
placement, clock tree, base layers and every shape on V3 to M6 to the base's
final layout,
with 0 cells added, removed, moved and resized and 237 nets rerouted.
Setup is +24.3 ps and hold +10.4 ps, the worst slew 0.256 ns on a spare
(at most 0.32), and the drop 0.74%, as in the base. The rtl check proves
2,993 of the 4,165 registers' next states and all 185 outputs equal to the
pilot RTL, and the rest over random cycles.

The proof tool's own run (``make equivalence-grade-pilot``, the ECO
partition against the pilot RTL, with the normal synthesis's stages as
hints) ended INCONCLUSIVE at 900 s and again at 2,700 s. Its diagnosis
named registers of the layout with no partner, the first of them
``spare_c0_SDFHx1_7``, and runs that made paired registers differ without
any port showing it (its lines are in ``tools/pilot_proof_lines.txt``).

The partnerless registers are the 17 spare flops that the ECO left unused,
whose outputs reach only the scan chains. Adding the base synthesis's
stages as hints gave the same verdict in 1,800 s, and the setting for
unread spare registers needs resets on every register, which this design
does not have. The miss is listed in ``signoff/pending``.
