First full pass: routing, GDS and sign-off of both levels
=========================================================

Both levels went from placement through scan stitching, clock tree, global
and detailed routing, fill and the GDS merge (flow at commit 711ec73, the
partition's layout from the same scripts), and the whole sign-off ran on
each: the partition in 39 minutes, the top in 53, one at a time on 8 cores.

Partition
---------

=========================  ==============================================
Item                       Result
=========================  ==============================================
verdict                    SIGNOFF FAIL: coverage, ir, record
cells                      23,655 synthesized, 26,686 placed (no taps)
die, utilization           134.41 x 79.38 um, 47.5%
setup slack                +33.4 ps (SS), +224 ps (TT), +286 ps (FF)
hold slack                 +22.1 ps (SS), +17.6 ps (TT), +10.9 ps (FF)
clock                      latency 298 ps, skew 19.1 ps, port skew
                           11.1 ps, clock-pin slew 27.8 ps (TT)
routing                    105,645 um of wire, 222,647 vias, 0 router
                           violations, 0 DRC (11,657 stock markers)
power                      67.5 mW on the workload (memories 50.1 mW)
ir                         VDD 2.06%, VSS 2.52% (limit 1.5%), worst at
                           g_subcarrier[1].u_align.u_memory.u_macro
=========================  ==============================================

Report lines::

  FAIL  coverage  branches: 85.915 % (at least 90), 61 of 71 covered;
        not rtl/jcpr_pkg.sv:57 (case), rtl/jcpr_pkg.sv:58 (case) ...
  FAIL  ir        drop/VDD: 2.0624 % (at most 1.5), 14.4 mV at
        g_subcarrier[1].u_align.u_memory.u_macro (57.04, 48.384)
                  drop/VSS: 2.5224 % (at most 1.5), 17.7 mV at
        g_subcarrier[1].u_align.u_memory.u_macro (57.04, 47.616)
  ERROR record    runs/signoff.csv has no row for jcpr_part

The first run had also failed on the bench build (the top's history memory
had no model entry in the partition's configuration), on clock-pin slew
(165 ps where the two memory clock pins shared a register leaf) and on two
unbuffered inputs (valid_in, strobe_in); all three were fixed before this
run. Coverage counted the package's angle functions because the reference
model called them while running; the model now builds its tables once and
both levels reach 100% (commit 25b79a8). The drop builds up at the memory
spine, whose M4 supply stripes are fed only through M5 straps.

Top
---

=========================  ==============================================
Item                       Result
=========================  ==============================================
verdict                    SIGNOFF FAIL: gatesim, structure, crossings,
                           ir, slack, levels, record
cells                      5,080 synthesized, 11,261 placed (no taps);
                           99,654 logic cells over all levels
die, utilization           182.63 x 360.99 um, 69% with the partitions
setup slack                -128.5 ps (SS, func), +45.5 ps (TT), +146.5 ps
                           (FF); -4.66 ns in shift
hold slack                 +15.9 ps (SS), +10.7 ps (TT), +8.1 ps (FF)
clock                      latency 530 ps, skew 29.2 ps, port skew
                           15.1 ps, clock-pin slew 24.0 ps
routing                    87,260 um of wire, 0 router violations, 0 DRC
power                      293 mW
ir                         VDD 10.57%, VSS 10.26% (limit 1.5%), at the
                           partitions
=========================  ==============================================

Report lines::

  FAIL  slack      setup/func/SS: -0.12851 ns, scan_in[19] to
                   u_apb_slave.prdata[29]$_DFFE_PP_/SI
                   setup/shift/SS: -4.6585 ns, scan_in[19] to
                   u_apb_slave.prdata[29]$_DFFE_PP_/SI
  FAIL  gatesim    synth/test=workload,seed=1: fails from ones ...
                   cycle 19: pready 0, model 1
  FAIL  structure  27 unread inputs not listed: paddr[0], paddr[1],
                   pwdata[10] ...
  FAIL  crossings  4 crossings with no [[crossing]] entry: presetn to
                   u_apb_reset_sync.reset_second, rst_n to
                   u_core_reset.u_sync.reset_second
  FAIL  ir         drop/VDD: 10.572 % (at most 1.5), 74 mV at u_part3
  FAIL  levels     jcpr_part: report says FAIL

Causes and fixes, all in commits 711ec73 and 22cf409:

- slack: chain 19 holds the pclk domain, but its scan ports counted from
  clk, so the crossing bound of 941 ps applied to them. They now count from
  pclk in both modes. The 68 eq_sym inputs that missed setup by 24 ps
  belonged to a build that repaired hold twice; hold is now repaired once,
  on the global routes.
- gatesim: the bench compared the APB outputs one pclk edge before the
  reset had passed the register behind its synchronizer; from an all-ones
  start the model still held ones. It now waits one more edge.
- structure and crossings: the ignored APB bits are listed with their
  reason, and the resets have entries of scheme reset.
- ir: not fixed here; see the following record.

A quick rerun on the current top build (slack, clocks, electrical,
crossings, structure) passed all but slack, whose only misses were chain 19's
ports, before their constraints changed.

Not rerun: the top's whole sign-off after these fixes.
