Runs
====

Each row is a run that decided something; its record is the file named in
the first column. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, 10% on the memories and 28 ps of setup uncertainty, against the 941 ps
clock, and from record r20 on against the 888 ps clock where the level is
the 1.125 GHz grade's. Before the clock tree is built, clocks are ideal and hold is shown only
for reference. Cells exclude taps; area is the core.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - ``r01_angles.rst``
     - 9f23bdd
     - partition
     - synthesis, N = 3 to 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,532 to 25,163
     - n/a
   * - ``r02_first_placement.rst``
     - 620d85c
     - partition
     - placement, N = 4
     - -0.35
     - -0.35
     - -7.7
     - 0.18 (placer)
     - not run
     - 27,632
     - 129.4 x 75.9
   * - ``r02_first_placement.rst``
     - 620d85c
     - top
     - placement, N = 4
     - +65.9
     - 0
     - -4.6
     - 0.18 (placer)
     - not run
     - 8,520
     - 177.6 x 353.4
   * - ``r03_placement.rst``
     - c37de8c
     - partition
     - placement, N = 5
     - +13.2
     - 0
     - -9.6
     - 0.099 (placer)
     - not run
     - 28,718
     - 132.2 x 77.2
   * - ``r03_placement.rst``
     - c37de8c
     - top
     - placement, N = 5
     - +30.8
     - 0
     - -3.6
     - 0.099 (placer)
     - not run
     - 8,346
     - 180.5 x 358.8

   * - ``r04_first_signoff.rst``
     - 711ec73
     - partition
     - sign-off (FAIL: coverage, ir, record)
     - +33.4
     - 0
     - +10.9
     - 0 (global route)
     - 0
     - 26,686
     - 132.2 x 77.2
   * - ``r04_first_signoff.rst``
     - 711ec73
     - top
     - sign-off (FAIL: slack, gatesim, structure, crossings, ir, levels, record)
     - -128.5
     - n/a
     - +8.1
     - 0 (global route)
     - 0
     - 11,261
     - 180.5 x 358.8
   * - ``r05_power_grid.rst``
     - 5b96fbe
     - partition
     - power and ir (scratch layout)
     - +21.5 (flow)
     - 0
     - +10.5 (flow, FF)
     - 0 (global route)
     - 0 (router)
     - 26,686
     - 132.2 x 77.2
   * - ``r05_power_grid.rst``
     - 5b96fbe
     - top
     - power and ir (scratch layout)
     - +17.2 (flow)
     - 0
     - -1.3 (flow, FF)
     - 0 (global route)
     - 0 (router)
     - 11,261
     - 180.5 x 358.8
   * - ``r07_signoff_grid.rst``
     - 1a418ff
     - partition
     - sign-off: PASS
     - +29.3
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 26,600
     - 132.2 x 77.2
   * - ``r07_signoff_grid.rst``
     - 1a418ff
     - top
     - sign-off without drc (FAIL: ir, lvs, slack)
     - +15.3
     - 0
     - -4.4
     - 0 (global route)
     - 0 (router)
     - 11,000
     - 180.5 x 358.8
   * - ``r08_review_cases.rst``
     - 42486b1
     - both
     - bench: 11 runs, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,209 (partition, synthesized)
     - n/a
   * - ``r09_closure.rst``
     - 772aba6
     - top
     - hold stage on the r07 layout (slack check)
     - +15.3
     - 0
     - +6.9
     - 0 (global route)
     - 0 (router)
     - 11,281
     - 180.5 x 358.8
   * - ``r09_closure.rst``
     - 77b2d34
     - top
     - bump array (power, ir, drc)
     - n/a
     - n/a
     - n/a
     - 0 (global route)
     - 0 (router)
     - n/a
     - 180.5 x 358.8
   * - ``r10_pilot_eco.rst``
     - d34ebd8
     - partition (pilot)
     - ECO to GDS (flow reports)
     - +23.0 (flow)
     - 0
     - +8.6 (flow, FF)
     - 0 (incremental)
     - 0 (router)
     - 27,311
     - 133.0 x 78.0
   * - ``r11_signoff.rst``
     - ac2187b
     - partition
     - sign-off: PASS
     - +28.9
     - 0
     - +6.8
     - 0 (global route)
     - 0
     - 27,214
     - 133.0 x 78.0
   * - ``r11_signoff.rst``
     - ac2187b
     - top
     - sign-off: PASS
     - +9.5
     - 0
     - +12.2
     - 0 (global route)
     - 0
     - 11,693
     - 181.2 x 362.1
   * - ``r11_signoff.rst``
     - ac2187b
     - partition (pilot)
     - sign-off: PASS
     - +28.9
     - 0
     - +6.9
     - 0 (global route)
     - 0
     - 27,311
     - 133.0 x 78.0
   * - ``r11_signoff.rst``
     - ac2187b
     - top (pilot)
     - sign-off: PASS
     - +9.5
     - 0
     - +12.2
     - 0 (global route)
     - 0
     - 11,693
     - 181.2 x 362.1
   * - ``r12_outline_grid.rst``
     - 616c6a4
     - top
     - sign-off: FAIL (static drop on VSS 1.55%)
     - +19.7
     - 0
     - +12.1
     - 0 (global route)
     - 0
     - n/a
     - 172.6 x 348.2
   * - ``r13_top_clock.rst``
     - 92e3380
     - top, r11 layouts
     - routed; sign-off timing and clocks only
     - +16.7
     - 0
     - +12.2
     - 0 (global route)
     - 0
     - n/a
     - 181.2 x 362.1
   * - ``r14_refinement.rst``
     - 0d7ae9e
     - partition
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r15_signoff.rst``
     - 9be1279
     - partition
     - sign-off: PASS
     - +29.6
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,533
     - 131.0 x 76.7
   * - ``r15_signoff.rst``
     - 9be1279
     - top
     - sign-off: PASS
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r15_signoff.rst``
     - 75eebb2
     - partition (pilot)
     - sign-off: PASS
     - +30.4
     - 0
     - +8.8
     - 0 (global route)
     - 0
     - 29,644
     - 131.0 x 76.7
   * - ``r15_signoff.rst``
     - 75eebb2
     - top (pilot)
     - sign-off: PASS
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r16_release.rst``
     - 0060a20
     - partition
     - make signoff: PASS
     - +29.6
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,533
     - 131.0 x 76.7
   * - ``r16_release.rst``
     - 0060a20
     - top
     - make signoff: PASS
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r16_release.rst``
     - 0060a20
     - partition (pilot)
     - make signoff: PASS
     - +30.4
     - 0
     - +8.8
     - 0 (global route)
     - 0
     - 29,644
     - 131.0 x 76.7
   * - ``r16_release.rst``
     - 0060a20
     - top (pilot)
     - make signoff: PASS
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r17_follow.rst``
     - 0060a20, altered copies
     - refinement (bench)
     - laser bursts: cause and four fixes on release 1.0's draws
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r18_eco.rst``
     - ec55d37
     - partition (follow ECO)
     - ECO on 1.0's routed partition, flow timing
     - +12.8
     - 0
     - +10.5
     - n/a (incremental)
     - 0
     - 29,642
     - 131.0 x 76.7
   * - ``r18_eco.rst``
     - ec55d37
     - partition (pilot ECO)
     - ECO on the follow partition, flow timing
     - +12.4
     - 0
     - +10.5
     - n/a (incremental)
     - 0
     - 29,746
     - 131.0 x 76.7
   * - ``r19_release.rst``
     - 5a9eb73
     - partition (1.0)
     - make signoff: OPEN (listed laser run)
     - +29.6
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,533
     - 131.0 x 76.7
   * - ``r19_release.rst``
     - 5a9eb73
     - top (1.0)
     - make signoff: OPEN (listed laser run)
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r19_release.rst``
     - 5a9eb73
     - partition (1.1 base)
     - make signoff: PASS
     - +21.2
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,642
     - 131.0 x 76.7
   * - ``r19_release.rst``
     - 5a9eb73
     - top (1.1 base)
     - make signoff: PASS
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r19_release.rst``
     - 5a9eb73
     - partition (1.1 pilot)
     - make signoff: PASS
     - +21.1
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,746
     - 131.0 x 76.7
   * - ``r19_release.rst``
     - 5a9eb73
     - top (1.1 pilot)
     - make signoff: PASS
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6

   * - ``r20_grade.rst``
     - f9a41ac
     - partition (1.125 GHz)
     - placement, default and high effort
     - +9.9, +5.3
     - 0
     - n/a
     - n/a
     - n/a
     - 28,509
     - 131.0 x 76.7
   * - ``r20_grade.rst``
     - f9a41ac
     - top (1.125 GHz)
     - sign-off slack only: FAIL
     - -12.1
     - -12.1
     - +12.1
     - 0 (global route)
     - n/a
     - n/a
     - 172.6 x 348.6
   * - ``r20_grade.rst``
     - f12025e
     - top (1.125 GHz)
     - sign-off slack only: FAIL
     - -2.2
     - -2.2
     - +12.7
     - 0 (global route)
     - n/a
     - n/a
     - 172.6 x 348.6
   * - ``r20_grade.rst``
     - cc8d178
     - partition (1.125 GHz)
     - sign-off: PASS
     - +34.7
     - 0
     - +9.3
     - 0 (global route)
     - 0
     - 28,509
     - 131.0 x 76.7
   * - ``r20_grade.rst``
     - cc8d178
     - partition (1.125 GHz pilot)
     - sign-off: PASS
     - +34.1
     - 0
     - +9.4
     - 0 (global route)
     - 0
     - 28,601
     - 131.0 x 76.7
   * - ``r20_grade.rst``
     - cc8d178
     - top (1.125 GHz)
     - sign-off: PASS
     - +28.5
     - 0
     - +11.0
     - 0 (global route)
     - 0
     - 10,916
     - 172.6 x 348.6
   * - ``r20_grade.rst``
     - cc8d178
     - top (1.125 GHz pilot)
     - sign-off: PASS
     - +28.5
     - 0
     - +11.0
     - 0 (global route)
     - 0
     - 10,916
     - 172.6 x 348.6
   * - ``r21_mutants.rst``
     - ec9b2be
     - partition mutants (1.1 base)
     - proofs and tests: 4 of 6 settled
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r22_release.rst``
     - c51c063
     - partition (1.1 base)
     - make signoff: PASS
     - +21.2
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,642
     - 131.0 x 76.7
   * - ``r22_release.rst``
     - c51c063
     - top (1.1 base)
     - make signoff: PASS
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r22_release.rst``
     - c51c063
     - partition (1.1 pilot)
     - make signoff: PASS
     - +21.1
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,746
     - 131.0 x 76.7
   * - ``r22_release.rst``
     - c51c063
     - top (1.1 pilot)
     - make signoff: PASS
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r22_release.rst``
     - c51c063
     - partition (1.125 GHz)
     - make signoff: PASS
     - +34.7
     - 0
     - +9.3
     - 0 (global route)
     - 0
     - 28,509
     - 131.0 x 76.7
   * - ``r22_release.rst``
     - c51c063
     - top (1.125 GHz)
     - make signoff: PASS
     - +28.5
     - 0
     - +11.0
     - 0 (global route)
     - 0
     - 10,916
     - 172.6 x 348.6
   * - ``r22_release.rst``
     - c51c063
     - partition (1.125 GHz pilot)
     - make signoff: PASS
     - +34.1
     - 0
     - +9.4
     - 0 (global route)
     - 0
     - 28,601
     - 131.0 x 76.7
   * - ``r22_release.rst``
     - c51c063
     - top (1.125 GHz pilot)
     - make signoff: PASS
     - +28.5
     - 0
     - +11.0
     - 0 (global route)
     - 0
     - 10,916
     - 172.6 x 348.6
   * - ``r23_wrap.rst``
     - bdb34f8
     - partition RTL (both grades)
     - make test-wrap: 5 of 5 runs as listed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r24_spares.rst``
     - 832e590
     - partition (1.125 GHz base with spares)
     - placement, worst 100 paths
     - +3.3
     - 0
     - n/a
     - n/a
     - n/a
     - 27,362
     - 131.0 x 76.7
   * - ``r24_spares.rst``
     - 6e09c07
     - partition (1.125 GHz base with spares)
     - sign-off: PASS
     - +30.9
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 29,060
     - 131.0 x 76.7
   * - ``r24_spares.rst``
     - 6e09c07
     - top (1.125 GHz base)
     - sign-off: PASS
     - +27.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 10,612
     - 172.6 x 348.6
   * - ``r25_metal_eco.rst``
     - 6e09c07
     - partition (1.125 GHz metal-only pilot)
     - sign-off: PASS
     - +24.3
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 29,060
     - 131.0 x 76.7
   * - ``r25_metal_eco.rst``
     - ea35686
     - top (1.125 GHz metal-only pilot)
     - sign-off: PASS
     - +27.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 10,612
     - 172.6 x 348.6
   * - ``r26_release.rst``
     - c506ac4
     - partition (1.125 GHz base)
     - make signoff: PASS
     - +30.9
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 29,060
     - 131.0 x 76.7
   * - ``r26_release.rst``
     - c506ac4
     - top (1.125 GHz base)
     - make signoff: PASS
     - +27.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 10,612
     - 172.6 x 348.6
   * - ``r26_release.rst``
     - c506ac4
     - partition (1.125 GHz metal-only pilot)
     - make signoff: PASS
     - +24.3
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 29,060
     - 131.0 x 76.7
   * - ``r26_release.rst``
     - c506ac4
     - top (1.125 GHz metal-only pilot)
     - make signoff: PASS
     - +27.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 10,612
     - 172.6 x 348.6
   * - ``r27_pilot_proof.rst``
     - b0b831e
     - partition proof (1.125 GHz metal-only pilot)
     - make equivalence-grade-pilot: EQUIVALENT (7 attempts); negative copies: INCONCLUSIVE (4 gates)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r28_mutants.rst``
     - 4cb82cb
     - partition mutants 16 and 110 (1.0625 GHz base RTL)
     - make mutants-settled: PASS, 6 of 6 (16 and 110 by k-induction, 4 attempts); false invariants: FAIL as required
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r29_release.rst``
     - 9177a92
     - partition (1.0625 GHz base)
     - sign-off: PASS in its first run; make signoff exit 2 (an own check)
     - +21.2
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,642
     - 131.0 x 76.7
   * - ``r29_release.rst``
     - 9177a92
     - top (1.0625 GHz base)
     - sign-off: PASS in its first run; make signoff exit 2 (an own check)
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r29_release.rst``
     - 9177a92
     - partition (1.0625 GHz pilot)
     - sign-off: PASS in its first run; make signoff exit 2 (an own check)
     - +21.1
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,746
     - 131.0 x 76.7
   * - ``r29_release.rst``
     - 9177a92
     - top (1.0625 GHz pilot)
     - sign-off: PASS in its first run; make signoff exit 2 (an own check)
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r29_release.rst``
     - 9177a92
     - partition (1.125 GHz base)
     - sign-off: PASS in its first run; make signoff exit 2 (an own check)
     - +30.9
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 29,060
     - 131.0 x 76.7
   * - ``r29_release.rst``
     - 9177a92
     - top (1.125 GHz base)
     - sign-off: PASS in its first run; make signoff exit 2 (an own check)
     - +27.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 10,612
     - 172.6 x 348.6
   * - ``r29_release.rst``
     - 9177a92
     - partition (1.125 GHz metal-only pilot)
     - sign-off: PASS in its first run; make signoff exit 2 (an own check)
     - +24.3
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 29,060
     - 131.0 x 76.7
   * - ``r29_release.rst``
     - 9177a92
     - top (1.125 GHz metal-only pilot)
     - sign-off: PASS in its first run; make signoff exit 2 (an own check)
     - +27.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 10,612
     - 172.6 x 348.6
   * - ``r30_pilot_negative.rst``
     - e4a6276
     - partition proof (1.125 GHz metal-only pilot), copy with a base-logic gate changed
     - make equivalence-grade-pilot-negative-base: NOT EQUIVALENT, as required
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r31_release.rst``
     - e4a6276
     - partition (1.0625 GHz base)
     - make signoff: PASS (exit 0)
     - +21.2
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,642
     - 131.0 x 76.7
   * - ``r31_release.rst``
     - e4a6276
     - top (1.0625 GHz base)
     - make signoff: PASS (exit 0)
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r31_release.rst``
     - e4a6276
     - partition (1.0625 GHz pilot)
     - make signoff: PASS (exit 0)
     - +21.1
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 29,746
     - 131.0 x 76.7
   * - ``r31_release.rst``
     - e4a6276
     - top (1.0625 GHz pilot)
     - make signoff: PASS (exit 0)
     - +13.4
     - 0
     - +12.3
     - 0 (global route)
     - 0
     - 10,920
     - 172.6 x 348.6
   * - ``r31_release.rst``
     - e4a6276
     - partition (1.125 GHz base)
     - make signoff: PASS (exit 0)
     - +30.9
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 29,060
     - 131.0 x 76.7
   * - ``r31_release.rst``
     - e4a6276
     - top (1.125 GHz base)
     - make signoff: PASS (exit 0)
     - +27.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 10,612
     - 172.6 x 348.6
   * - ``r31_release.rst``
     - e4a6276
     - partition (1.125 GHz metal-only pilot)
     - make signoff: PASS (exit 0)
     - +24.3
     - 0
     - +10.4
     - 0 (global route)
     - 0
     - 29,060
     - 131.0 x 76.7
   * - ``r31_release.rst``
     - e4a6276
     - top (1.125 GHz metal-only pilot)
     - make signoff: PASS (exit 0)
     - +27.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 10,612
     - 172.6 x 348.6
   * - ``r32_mends.rst``
     - 55f0e6d
     - partition (1.0625 GHz base)
     - sign-off: PASS
     - +32.7
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 30,355
     - 131.0 x 76.7
   * - ``r32_mends.rst``
     - 55f0e6d
     - top (1.0625 GHz base)
     - sign-off: PASS
     - +46.1
     - 0
     - +9.3
     - 0 (global route)
     - 0
     - 10,985
     - 172.6 x 348.6
   * - ``r32_mends.rst``
     - 55f0e6d
     - partition (1.0625 GHz metal-only pilot)
     - sign-off: PASS
     - +32.7
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 30,355
     - 131.0 x 76.7
   * - ``r32_mends.rst``
     - 55f0e6d
     - partition (1.125 GHz base)
     - sign-off: FAIL
     - +31.7
     - 0
     - +10.0
     - 0 (global route)
     - 0
     - 29,131
     - 131.0 x 76.7
   * - ``r32_mends.rst``
     - 55f0e6d
     - top (1.125 GHz base)
     - sign-off: FAIL
     - +27.3
     - 0
     - +10.3
     - 0 (global route)
     - 0
     - 10,897
     - 172.6 x 348.6
   * - ``r32_mends.rst``
     - 55f0e6d
     - partition (1.125 GHz metal-only pilot)
     - sign-off: FAIL
     - -41.0
     - -101.1
     - +10.0
     - 0 (global route)
     - 0
     - 29,131
     - 131.0 x 76.7
   * - ``r33_window_taps.rst``
     - 42907e3
     - partition (1.0625 GHz base)
     - sign-off: PASS
     - +32.7
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 30,355
     - 131.0 x 76.7
   * - ``r33_window_taps.rst``
     - 42907e3
     - top (1.0625 GHz base)
     - sign-off: PASS
     - +24.9
     - 0
     - +14.8
     - 0 (global route)
     - 0
     - 11,725
     - 172.6 x 348.6
   * - ``r33_window_taps.rst``
     - 42907e3
     - partition (1.0625 GHz metal-only pilot)
     - sign-off: PASS
     - +32.7
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 30,355
     - 131.0 x 76.7
   * - ``r33_window_taps.rst``
     - 42907e3
     - top (1.0625 GHz pilot)
     - sign-off: PASS
     - +24.9
     - 0
     - +14.8
     - 0 (global route)
     - 0
     - 11,725
     - 172.6 x 348.6
   * - ``r33_window_taps.rst``
     - 42907e3
     - partition (1.125 GHz base)
     - sign-off: PASS
     - +38.5
     - 0
     - +10.0
     - 0 (global route)
     - 0
     - 29,628
     - 131.0 x 76.7
   * - ``r33_window_taps.rst``
     - 42907e3
     - top (1.125 GHz base)
     - sign-off: PASS
     - +27.8
     - 0
     - +5.0
     - 0 (global route)
     - 0
     - 11,265
     - 172.6 x 348.6
   * - ``r33_window_taps.rst``
     - 42907e3
     - partition (1.125 GHz metal-only pilot)
     - sign-off: PASS
     - +12.8
     - 0
     - +10.0
     - 0 (global route)
     - 0
     - 29,628
     - 131.0 x 76.7
   * - ``r33_window_taps.rst``
     - 42907e3
     - top (1.125 GHz pilot)
     - sign-off: FAIL
     - -16.1 (view)
     - -64.5
     - +5.0
     - 0 (global route)
     - 0
     - 11,265
     - 172.6 x 348.6
   * - ``r34_release.rst``
     - 74075ca
     - partition (1.0625 GHz base)
     - sign-off: PASS
     - +32.7
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 30,355
     - 131.0 x 76.7
   * - ``r34_release.rst``
     - 74075ca
     - top (1.0625 GHz base)
     - sign-off: PASS
     - +24.9
     - 0
     - +14.8
     - 0 (global route)
     - 0
     - 11,725
     - 172.6 x 348.6
   * - ``r34_release.rst``
     - 74075ca
     - partition (1.0625 GHz metal-only pilot)
     - sign-off: PASS
     - +32.7
     - 0
     - +10.2
     - 0 (global route)
     - 0
     - 30,355
     - 131.0 x 76.7
   * - ``r34_release.rst``
     - 74075ca
     - top (1.0625 GHz pilot)
     - sign-off: PASS
     - +24.9
     - 0
     - +14.8
     - 0 (global route)
     - 0
     - 11,725
     - 172.6 x 348.6
   * - ``r34_release.rst``
     - 74075ca
     - partition (1.125 GHz base)
     - sign-off: PASS
     - +38.5
     - 0
     - +10.0
     - 0 (global route)
     - 0
     - 29,628
     - 131.0 x 76.7
   * - ``r34_release.rst``
     - 74075ca
     - top (1.125 GHz base)
     - sign-off: PASS
     - +14.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 11,359
     - 172.6 x 348.6
   * - ``r34_release.rst``
     - 74075ca
     - partition (1.125 GHz metal-only pilot)
     - sign-off: PASS
     - +12.8
     - 0
     - +10.0
     - 0 (global route)
     - 0
     - 29,628
     - 131.0 x 76.7
   * - ``r34_release.rst``
     - 74075ca
     - top (1.125 GHz pilot)
     - sign-off: PASS
     - +14.3
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 11,359
     - 172.6 x 348.6
   * - ``r35_package_faults.rst``
     - 3ba7dee
     - package (1.0625 GHz base RTL)
     - make package-faults: PASS, 17 of 17 one-line faults found; the RTL passes the package check and the 12 bench runs on the specification's model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Rows r01 to r03 stop before global routing; their overflow column holds the
placer's final density overflow. From r04 on, timing is the sign-off's, with
extracted parasitics, at the worst corner.

