Second pass sign-off
====================

The base revision's layouts were rebuilt from the committed scripts
(``make gds-part abstract-part gds-top`` and then ``make eco-part eco-top``
for the pilot revision) and signed off in the four configurations of
``make signoff``, each with ``--record``. The base layouts were built at
commit 9be1279; the rebuild that followed the ECO's later changes gave
byte-identical DEFs of both base levels. The pilot revision is the ECO of
commit 75eebb2 on that base.

Results
-------

===================  ===============  =====  =====  =====  ======  ======
Configuration        Verdict          Setup  Hold   Drop   Die     Cells
===================  ===============  =====  =====  =====  ======  ======
``jcpr_part``        PASS, 28 checks  +29.6  +10.2  0.71%  10,499  29,533
``jcpr``             PASS, 29 checks  +13.4  +12.3  1.35%  61,288  10,920
``jcpr_part_pilot``  PASS, 29 checks  +30.4  +8.8   0.71%  10,499  29,644
``jcpr_pilot``       PASS, 30 checks  +13.4  +12.3  1.35%  61,288  10,920
===================  ===============  =====  =====  =====  ======  ======

Setup is the worst at SS and hold the worst at FF, in ps, over both modes;
the drop is the worse rail; the die is in um2 against the goals of 10,500
and 65,300 um2; cells are placed cells. Report lines::

  PASS  slack    setup/func/SS 0.029645 ns, g_refine[1].u_refine.raw[25] to
                 g_refine[1].u_refine.product_q[17]
  PASS  slack    hold/func/FF 0.010229 ns (partition)
  PASS  ir       drop/VDD 0.56671 %, drop/VSS 0.71429 % (partition)
  PASS  goals    die_area_um2 10499 (at most 10500)
  PASS  slack    setup/func/SS 0.013422 ns, eq_sym[46] to sym_w[46] (top)
  PASS  ir       drop/VDD 1.3483 %, drop/VSS 1.3431 % (at most 1.5)
  PASS  clocks   port_skew/func/SS/clk 0.010105 ns, 0 of 1107 port registers over
  PASS  goals    die_area_um2 61288 (at most 65300)
  PASS  mutants  all 86.667 %, control 90 % (partition); 100 % and 100 % (top)
  PASS  coverage lines 99.454 %, branches 99.153 % (partition)

The partition's surviving mutants (3, 11, 15, 28, 108, 110) change nothing
at the block's outputs by our own analysis: two saturation compares that
cannot be crossed, a tie rule that keeps the lower index, a base that
equals the accumulator when no valid symbol enters, a settle counter that
still reaches 100 on edge 100, and the reset of an input register that the
top's own reset pipeline already holds at 0.

Pilot revision
--------------

The ECO adds 113 cells to the routed partition (107 from the patch's cones,
the scan buffer and the repairs, and the hold stage's cells at the ECO's own
8 ps margin), removes the base's two hold cells that fed slip reference
registers and drive nothing behind the pilot multiplexer, and moves none.
Sign-off's frozen check finds no change to ports, pins, pin order, outline,
placement or clock tree at either level, and the project's supply-grid check
finds the supply wires and vias of both levels identical to the base's.

Two rounds came before this one. The first ECO on the new base left the new
scan path into ``u_pilot.framed`` at +2.9 ps of hold (FF), because its scan
input sat on a base net that the hold stage may not touch; the chain now
enters the new flops through a buffer of the ECO's own (commit a441b85). The
second named that buffer as its net, and sign-off's netlist reader stopped
on it::

  ERROR rtl  yosys exited with 1: ... ERROR: Cannot add cell
             `\pilot_scan_link' because a signal with the same name was
             already created

Commit 75eebb2 names the cell apart; the pilot partition then gave hold
+8.8 ps on a path of the base.

The ``pilots`` run passes on the ECO's netlists in sign-off's gate
simulation, and fails on the base RTL (three subcarriers not flagged at
their first pilot and not turned by pilots).

Own checks
----------

``make checks`` steps on these layouts, with the sign-off parasitics of the
runs above:

=====================================  ========================================
Check                                  Result
=====================================  ========================================
reset X (four-state, RTL)              pass
scan shift, base                       20 chains, 18,250 flops, all shift
scan shift, pilot partition            20 chains, 18,310 flops, all shift
flat timing, slow                      setup +17.2 ps, hold +24.5 ps
flat timing, fast                      setup +173.4 ps, hold +2.4 ps
port registers, slow / fast            skew 21.3 / 14.9 ps (at most 25),
                                       insertion 466.4 / 283.9 ps
channels                               7.80 to 8.14 um
SLVT share                             11.5% partition, 11.4% top
phase feedback                         24 cycles at h = 5, d = 7
supply grid, base against pilot        0 differences at both levels
feed points against the floorplan      both top configurations match
=====================================  ========================================

The flat fast-corner hold's worst paths are the west inputs
(``eq_sym`` to ``sym_w``), where flat timing takes the port budget from the
mean clock arrival over the whole hierarchy and the top's own sign-off reads
+12.3 ps.

Clean rebuild
-------------

``make signoff`` ran as one command in a fresh clone of commit 75eebb2 with
an empty build folder: synthesis, both levels of both revisions to GDS, the
four whole sign-off runs and ``make -k checks``. ``jcpr_part``, ``jcpr`` and
``jcpr_part_pilot`` gave SIGNOFF PASS, and every own check passed with the
figures above. ``jcpr_pilot`` failed one check alone::

  FAIL  record  cell_area_um2: 1344.2, recorded as 1375.9 (within 27.5)
                die_area_um2: 61288, recorded as 66794 (within 1.34e+03)

Its rows of ``runs/signoff.csv`` at that commit were still those of runs
r11, since the pilot top had not yet been recorded on the new layouts. The
commits after it record them and change only documents and records; in the
same clone, brought up to commit ebdcf91, the run of ``jcpr_pilot`` alone
gave SIGNOFF PASS (31 checks, record included), and ``make handoff`` then
wrote the hand-off of both revisions (55 files, manifest at commit ebdcf91,
working tree clean). The clean rebuild's DEFs of the base partition, the
base top and the pilot partition are byte for byte those signed off above.
Release 1.0 still needs one clean ``make signoff`` of a single commit with
all four configurations passing; it was not run again.
