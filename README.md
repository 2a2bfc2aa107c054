# Joint carrier phase recovery (jcpr)

This block recovers the carrier phase of a 100G digital-subcarrier coherent
receiver: 16 subcarriers in two polarizations, one DP-16QAM symbol each per
cycle (512 bits), at 1.0625 GHz in ASAP7. A joint blind phase search over all
subcarriers, aligned for dispersion walk-off, gives one common phase; a
refinement per subcarrier tracks its own offset from it, turns back and flags
a subcarrier that slipped by a quarter turn, and derotates all 32 symbols.
The top level `jcpr` holds four hardened copies of the partition `jcpr_part`,
26 SRAM macros in all. Two revisions ship: the base revision, and the pilot
revision, an ECO on the base's routed partition that uses known pilot
symbols in the slip check (`doc/pilot_revision.rst`).

![Routed partition: search lanes west, memory spine, refinement east](runs/pictures/jcpr_part.final.png)

Both revisions are **signed off** at both levels: the four configurations
of `make signoff` (`jcpr_part`, `jcpr`, `jcpr_part_pilot`, `jcpr_pilot`) each
gave SIGNOFF PASS on one clean rebuild (runs r11, `runs/r11_signoff.rst`).
The project's own checks pass but for one bound of its own: the clock skew
over the top's port registers is 46.7 ps (slow) against the clock tree's
25 ps bound, while sign-off's port skew check passes; `signoff/pending` lists
it. The pilot revision is the ECO on the base's routed partition, 99 cells
added, 2 removed and none moved.

The RTL changed after the first freeze (commit 9f23bdd) for the cases of a
second review of the plan (`runs/r08_review_cases.rst`): the refinement now
removes each step of the common estimate from its tracked offset, and a
quadrant error of the slip check's reference steps a reference quarter.
The RTL is frozen again at commit 42486b1; the pilot revision's change is
the patch `eco/pilot_rtl.patch`.

## Targets and results

Figures name their run record under `runs/` and the commit of the layouts
they were measured on. Timing is sign-off's, with extracted parasitics, 5%
OCV (10% on the memories) and the specification's uncertainty, at SS 0.63 V
100 C and at the fast corner. Runs r11 are the whole sign-off runs of
`make signoff`'s four configurations on one clean rebuild.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 941 ps, setup and hold at every corner | +28.9 ps setup (SS), +6.8 ps hold (FF) | r11, ac2187b |
| Core clock, top | 941 ps, setup and hold at every corner | +9.5 ps setup (SS), +12.2 ps hold (FF) | r11, ac2187b |
| Scan shift | 100 MHz | met: +137.3 ps setup at the top, +4.7 ns in the partition (SS) | r11, ac2187b |
| Flat timing across the levels | no miss | +16.5 ps setup (SS), +10.4 ps hold (FF) | r11 layouts, own check |
| Throughput | 32 symbols per cycle | 32 (`FIGURE symbols_per_cycle`) | r11, ac2187b |
| Test angles | 3 to 6, 4 planned | 5 | r01, 9f23bdd |
| Partition size | about 30,000 cells | 24,203 synthesized, 27,214 placed | r11, ac2187b |
| Top size, own | about 9,000 cells | 5,080 synthesized, 11,693 placed | r11, ac2187b |
| All placed cells | about 129,000 | 120,549 (four partitions and the top) | r11, ac2187b |
| Partition utilization | 50% | 47.4% | r11, ac2187b |
| Partition aspect | at most 2:1 | 1.69:1 (135.2 x 80.2 um) | r11, ac2187b |
| Channels | at most 10 um | 7.8 to 8.1 um | r11 layouts, own check |
| SLVT share | at most 35% | 9.4% partition, 7.3% top | r11 layouts, own check |
| Static IR drop | 1.5% per level, 3% in all | partition 0.77%, top 1.43% (pilot 1.44%) | r11, ac2187b |
| Phase feedback latency | 18 + h + d cycles | 12 + h + d (24 at h = 5, d = 7) | r11 layouts, own check |
| Quadrant unwrap | one cycle | 0 steps off after 30 turns at two steps a cycle | own check, 18f85c5 |
| DRC, LVS, routing | clean | clean at both levels, both revisions | r11, ac2187b |
| Memories | 26 | 26 (6 per partition, 2 in the top) | r11, ac2187b |
| Scan | 20 chains, full scan | 20 chains, 17,578 flops (pilot 17,638), shift simulation passes | r11 layouts, own check |
| Coverage, mutants | 90%; 85% and 70% | 100% at both levels; partition 86.7% and 90%, top 96.7% and 100% | r11, ac2187b |
| ECO cells added | at most 150 per partition | 99 | r11, ac2187b |
| ECO cells moved | at most 1% | 0 | r11, ac2187b |
| ECO frozen items | macros, pins, grid, clock tree | ports, pins, pin order, outline, placement and clock tree unchanged | r11, ac2187b |
| Pilot cases | pass on the ECO netlist | 12 runs pass on the ECO netlists (gate simulation) | r11, ac2187b |

## Known limits

- The refinement's angle moves only by its tracking loop (at most 3/8 of a
  fine step, 0.84 degrees, per symbol) and by quarter turns, since estimate
  steps are removed from the tracked offset. A phase ramp faster than that,
  for example a residual frequency offset above about 2.5 MHz at 1.0625 GBd
  per subcarrier, is not followed. Under a random walk of 0.02 rad per symbol the
  bench measures no symbol errors (six seeds: 0 to 2.1e-4).
- Once a tracker has lost the phase, for example under a ramp of two
  coarse steps per symbol, it can settle in a false lock of the decision
  loop about 29 degrees (13 fine steps) off and stay there for 900 cycles or
  more, until its offset crosses the slip threshold: after such a ramp the
  `feedback` test measured a symbol error rate of 0.32 for 300 cycles with
  the phase held. The refinement of commit 9f23bdd followed the estimate and
  re-acquired at once; a pull of the offset back toward the estimate would
  close this, and was not built.
- The first 100 edges after a core reset, and traffic that stopped before
  then, leave the angle following the estimate as it comes, so a subcarrier
  can start up to half a coarse step off and slew in.
- At N = 6 the error rate rose to 0.28 to 0.54% on three of five seeds; the
  block is built at N = 5 (`runs/r01_angles.rst`). This was measured with
  the refinement of commit 9f23bdd and not repeated.
- With a window of one symbol (h = 0) the common estimate is noisy when the
  phase sits between two test angles. With the old refinement the `delay` run
  ended at 1.75% errors there (seed 5, commit b5aeb03); the bench still
  draws that run's phase near an angle, and the case was not rerun with the
  new refinement.
- With pilot traffic, the `gaps` run's bursts in which one partition is
  alone in the window made the estimate unwrap a quarter off on 2 of 12
  seeds, in both revisions, when the pilot symbols replaced the random data
  draw. The pilot bench draws the data anyway, and the runs pass; the
  weakness is in the common estimate with few subcarriers, not in the ECO.
- The partition's mutant check passes at 26 of 30 and 18 of 20. Of the
  survivors, four (a reset of `strobe_p`, two saturation bits and a
  distance bit) and two control mutants are equivalent by our own analysis;
  sign-off did not prove them so.
- The top's static drop on VDD is 0.07 mV inside its share.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it step by step): lint, function sign-off (lock, design, bench, coverage, mutants) of both levels, the partition through placement with its floorplan and equivalence checks, and the early sign-off of both levels |
| `make bench` | every testbench run in the simulator |
| `make bench-forced-ref` | the partition with forced slip references |
| `make gds-part abstract-part gds-top` | the base revision's two levels to GDS, with the partition's views |
| `make eco-part eco-top` | the pilot revision: the ECO on the base's routed partition, its GDS and views, and the top's GDS with it |
| `make bench-pilot` | the pilot revision's testbench runs |
| `make checks` | the project's own checks: reset X, scan shift, flat timing, targets |
| `make signoff` | both revisions of both levels from a clean checkout to GDS, the whole sign-off of each, and the own checks (outside CI) |

`build/` holds every result and can be a link to a cache folder. The flow
needs the installed ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator and the `signoff` command; the synthesis, layout, simulation and
equivalence tools are described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the function to the register, clocks, pipeline.
- `doc/interface.rst`: ports, registers, the APB crossing, resets.
- `doc/floorplan.rst`: floorplan, clocking, power grid, bumps and budgets.
- `doc/pilot_revision.rst`: the pilot revision and its ECO limits.
- `doc/design_review.rst`: the plan's reviews and what covers each finding.
- `runs/runs.rst`: every run that decided something.
