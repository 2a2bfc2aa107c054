Placement of both levels at N = 5
=================================

Both levels were rebuilt from commit c37de8c with ``ANGLES = 5``, the
register file's access fix and the 4-bit ``slip_ref``:
``make -f flow/flow.mk synth-part place-part abstract-part synth-top place-top``
(8 threads, about 3 minutes in all).

==================  ============================  ============================
Item                Partition                     Top
==================  ============================  ============================
cells, synthesized  23,655 (SLVT 8.5%)            5,080 own (SLVT 5.2%)
cells, placed       28,718 without taps           8,346 own without taps
die                 134.41 x 79.38 um (1.69:1)    182.6 x 361.0 um
core                132.25 x 77.22 um             180.47 x 358.83 um
utilization         47.6%                         own cells 6.8% of free area
setup WNS, TNS      +13.2 ps, 0                   +30.8 ps, 0
hold WNS            -9.6 ps (ideal clocks)        -3.6 ps (ideal clocks)
placer overflow     0.099                         0.099
==================  ============================  ============================

The worst partition path runs from the refinement's coefficient register
``coef_cos`` through an 8x7 product and its sum into ``product_q`` (R2), as
at N = 4. The floorplan check passes at both levels (utilization band 45 to
55%, aspect, keep-outs, pin sides, macro orientation, layers M2 to M6 and M2
to M7, scan flops); the chains are not stitched yet, which it notes. The
placed partition is proved equal to the RTL with scan_en held low (mode
replace, registers free, 31 s).

The partition's hold misses come from ideal clocks and the memory inputs;
the clock tree and hold repair are the next stage. The tie cells (4,357 in
the partition, 1,917 in the top) stand on the unstitched scan inputs.

Pictures: ``pictures/jcpr_part.place.png`` and ``pictures/jcpr.place.png``.
In the partition the search lanes fill the west half in four clusters, one
per subcarrier, the refinement the east half, and the hatched box east of
the spine is the room kept for the pilot change.

Not run: clock tree, global and detailed routing, sign-off timing with
extracted parasitics.
