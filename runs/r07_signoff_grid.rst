Sign-off of both levels with the reworked grid
==============================================

Both levels were rebuilt from the committed scripts (grid of commit
5b96fbe) in a scratch flow folder, and signed off with copies of the
configurations whose ``[files]`` point at that folder (the top's partition
macro also names the partition run's report). Sources at commit 1a418ff.

Partition: run jcpr_part.grid2, whole, 6 cores
----------------------------------------------

``SIGNOFF PASS jcpr_part: 28 passed``.

=========================  ==============================================
Item                       Result
=========================  ==============================================
setup slack                +29.3 ps (SS)
hold slack                 +10.4 ps (FF)
IR drop                    VDD 0.55%, VSS 0.78% (share 1.5%)
power                      67.2 mW on the workload
clock                      latency 299 ps, skew 17.9 ps, port skew 9.9 ps,
                           clock-pin slew 27.7 ps
cells, utilization         26,600 placed, 47.4%
routing, DRC, LVS          104,550 um, 0 violations, clean
coverage, mutants          100% lines and branches; 86.7% and 95%
=========================  ==============================================

Top: run jcpr.grid, all checks but drc, coverage and mutants, 12 cores
----------------------------------------------------------------------

``SIGNOFF FAIL jcpr (not signed off): 23 passed; failed: ir, lvs, slack``.
levels passes on the partition run above; gatesim passes all 18 runs with
the bench fix of commit 1a418ff. Left out for time: drc (29 minutes on the
r04 layout, where it passed), coverage and mutants (passed in CI's runs).

Report lines::

  FAIL  slack  hold/func/FF: -0.004409 ns (at least 0), eq_sym[470] to
               sym_w[470]$_DFF_P_/D; 9 of 4169 endpoints miss, by
               0.01841 ns in all
  FAIL  lvs    gds/cells: 1 cells differ between the GDS and the database:
               jcpr_part is not drawn as in its library
  FAIL  ir     drop/VDD: 2.7729 % (at most 1.5), 19.4 mV at u_part1
               drop/VSS: 2.7779 % (at most 1.5), 19.4 mV at u_part1

=========================  ==============================================
Item                       Result
=========================  ==============================================
setup slack                +15.3 ps (SS, func), +173.6 ps (shift)
hold slack                 -4.4 ps (FF) on nine eq_sym inputs,
                           +21.2 ps (SS)
clock                      latency 541 ps, skew 40.7 ps, port skew
                           24.4 ps, clock-pin slew 24.9 ps
power                      292 mW
cells                      11,000 placed; 99,654 logic cells over all
                           levels
=========================  ==============================================

Diagnosis so far:

- hold: the west inputs' hold is repaired on the global routes with a 5 ps
  margin, and their routed wires come out faster; a 10 ps margin did not
  help (``r05_power_grid.rst``). A hold repair after detailed routing, as a
  scripted stage on the routed database, is the next step.
- lvs: the partition cell in the top's GDS differs from the partition's own
  GDS. The partition's GDS in the scratch folder was streamed again after
  the top had been built there; on the r04 layouts, from the same scripts in
  one pass, the check passed. Not yet diagnosed.
- ir: the remaining drop and what would close it are in
  ``r05_power_grid.rst``.
