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

**Release 1.0** is commit 0060a20 (tag `v1.0`). Both revisions are
**signed off** at both levels: one clean `make signoff` of that commit,
from an empty build folder, gave SIGNOFF PASS for `jcpr_part`, `jcpr`,
`jcpr_part_pilot` and `jcpr_pilot`, and every one of the project's own
checks passed, those of the pilot revision included (runs r16,
`runs/r16_release.rst`). The pilot revision is the ECO on the base's routed
partition (113 cells added, none moved), and `make handoff` wrote the
hand-off of both revisions from that run. One bench run fails in the
simulator of `make bench` and passes in sign-off's; `signoff/pending` lists
it, and "Known limits" below lists the rest that is open. CI (`.ci/run`),
which runs the test command `make ci`, passed in a fresh clone of commit
9b45b43, the record of the release.

The RTL was reopened after the first pass for the refinement alone, whose
angle no longer followed the common estimate and could sit in a false lock
after a lost phase (`runs/r14_refinement.rst`). It now gives estimate steps
back beyond a dead zone, learns a phase slope and pulls a straying offset
back toward the estimate; the specification's section "Phase following"
states the bounds. The RTL is frozen again at commit 0d7ae9e; the pilot
revision's change is the patch `eco/pilot_rtl.patch`.

## Targets and results

Figures name their run record under `runs/` and the commit they come from.
Runs r16 are the release run, the clean `make signoff` of commit 0060a20,
and every figure marked r16 comes from it; the few other rows name the run
that made them. Timing is sign-off's, with extracted parasitics, 5% OCV
(10% on the memories, whose views are typical only, so figures through
them are estimates) and the specification's uncertainty, at SS 0.63 V
100 C and at the fast corner, in both modes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 941 ps, setup and hold at every corner | +29.6 ps setup (SS), +10.2 ps hold (FF), both modes | r16, 0060a20 |
| Core clock, top | 941 ps, setup and hold at every corner | +13.4 ps setup (SS), +12.3 ps hold (FF), both modes | r16, 0060a20 |
| Flat timing across the levels | no miss | base +17.2 ps setup (SS), +2.4 ps hold (FF); pilot +17.2 ps and +5.7 ps | r16, own check |
| Port-register clock skew | the tree's own 25 ps bound | 21.3 ps (SS), 14.9 ps (FF) over 1,104 registers, 466 and 284 ps insertion; sign-off's port skew 10.1 ps | r16, own check |
| Scan shift | 100 MHz | met in both levels' shift mode; 20 chains of 18,250 flops (pilot 18,310) shift through | r16, own check |
| Throughput | 32 symbols per cycle | 32 (`FIGURE symbols_per_cycle`) | r16, 0060a20 |
| Test angles | 3 to 6, 4 planned | 5 | r01, 9f23bdd |
| Partition size | about 30,000 cells (plan at N = 5: about 27,000) | 26,016 synthesized, 29,533 placed | r16, 0060a20 |
| Top size, own | about 9,000 cells (plan at N = 5: about 11,700) | 5,080 synthesized, 10,920 placed | r16, 0060a20 |
| All placed cells | about 129,000 (plan at N = 5: about 121,000) | 129,052 (four partitions and the top) | r16, 0060a20 |
| Partition utilization | 50% | 50.0% placed (51.7% final) | r16, 0060a20 |
| Partition outline | at most 2:1; die at most 10,500 um2 | 133.16 x 78.84 um, 1.69:1, 10,499 um2 | r16, 0060a20 |
| Top outline | die at most 65,300 um2 | 174.74 x 350.73 um, 61,288 um2 | r16, 0060a20 |
| Channels | at most 10 um | 7.80 to 8.14 um | r16, own check |
| SLVT share | at most 35% | 11.5% partition, 11.4% top | r16, own check |
| Static IR drop | 1.5% per level, 3% in all; at most 1.4% per level for margin | partition 0.71%, top 1.35% (VDD) and 1.34% (VSS) | r16, 0060a20 |
| Phase feedback latency | 18 + h + d cycles | 12 + h + d (24 at h = 5, d = 7) | r16, own check |
| Quadrant unwrap | one cycle | 0 steps off after 30 turns at two steps a cycle | r16, own check |
| Laser phase walk, 200 kHz combined | no worse than the estimate-following refinement (9f23bdd) on the same draws | 1,927 errors against 3,434 over six seeds; seed 13 alone 670 against 539 | r16 (`make bench-compare`), 0060a20 |
| Phase ramp | followed without errors, at least one fine step a symbol | 0 errors at 1 fine step a symbol (6.6 MHz); 9f23bdd 59 | r16 (`make bench-compare`), 0060a20 |
| False lock after a lost phase | ends within the stated bound (400 symbols) | last error 2 symbols after the hold | r16, 0060a20 |
| DRC, LVS, routing | clean | clean at both levels | r16, 0060a20 |
| Memories | 26 | 26 (6 per partition, 2 in the top) | r16, 0060a20 |
| Coverage, mutants | 90%; 85% and 70% | partition 99.5% lines, 99.2% branches, mutants 86.7% and 90%; top 99.7%, 99.5%, 100% and 100% | r16, 0060a20 |
| ECO cells added | at most 150 per partition | 113 (2 dead hold cells of the base removed) | r16, 0060a20 |
| ECO cells moved | at most 1% | 0 | r16, 0060a20 |
| ECO frozen items | macros, pins, grid, clock tree | ports, pins, pin order, outline, placement and clock tree unchanged (sign-off); supply wires and vias of both levels identical to the base's (own check, seen to fail on a moved strap) | r16, 0060a20 |
| Pilot partition timing | as the base | +30.4 ps setup (SS), +8.8 ps hold (FF) | r16, 0060a20 |
| Pilot cases | pass on the ECO netlist | pass on the ECO netlists (gate simulation, r16, 0060a20); `pilots` fails on the base RTL (r15, 75eebb2) | r16, r15 |

## Known limits

- In the simulator of `make bench` the `laser` run fails its limit on its
  one draw (seed 13: 670 errors against the earlier refinement's 539 on the
  same draw, above the six-seed mean it is held to). Bursts of the walk
  outrun the angle, which takes back a stored estimate step at one fine
  step a symbol. Over six seeds it makes 44% fewer errors, and in
  sign-off's simulator it passes.
- A walk of 2 MHz combined linewidth is followed worse than by the
  estimate-following refinement (SER 0.44 against 0.31 over six seeds);
  neither follows it.
- The largest ramp followed without errors is about 9 eighths of a fine
  step a symbol (7.5 MHz); the specification states one fine step.
- The first 100 edges after a core reset, and traffic that stopped before
  then, leave the angle following the estimate as it comes, so a subcarrier
  can start up to half a coarse step off.
- At N = 6 the error rate rose to 0.28 to 0.54% on three of five seeds; the
  block is built at N = 5 (`runs/r01_angles.rst`).
- With pilot traffic, the `gaps` run's bursts in which one partition is
  alone in the window made the estimate unwrap a quarter off on 2 of 12
  seeds, in both revisions, when the pilot symbols replaced the random data
  draw. The pilot bench draws the data anyway.
- The partition's mutant check passes at 26 of 30 and 18 of 20. Of the
  survivors, six change nothing at the outputs by our own analysis
  (`runs/r15_signoff.rst`); sign-off did not prove them so.
- The partition's die is within 2 um2 of its goal, so further logic must
  come out of its utilization.
- Flat timing's fast-corner hold is +2.4 ps on the west inputs, where the
  top's own sign-off reads +12.3 ps against its port budget.
- The same-draws comparison with the earlier refinement runs only in
  `make bench-compare`, not in sign-off or CI.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it step by step): lint, function sign-off (lock, design, bench, coverage, mutants) of both levels, the partition through placement with its floorplan and equivalence checks, and the early sign-off of both levels |
| `make bench` | every testbench run in the simulator |
| `make bench-forced-ref` | the partition with forced slip references |
| `make bench-compare` | the laser and ramp runs on the present RTL and on an earlier commit's (9f23bdd by default), on the same draws |
| `make gds-part abstract-part gds-top` | the base revision's two levels to GDS, with the partition's views |
| `make eco-part eco-top` | the pilot revision: the ECO on the base's routed partition, its GDS and views, and the top's GDS with it |
| `make bench-pilot` | the pilot revision's testbench runs |
| `make checks` | the project's own checks: reset X, scan shift, flat timing, targets, the supply grids of both revisions, the feed points against the floorplan, and reset X, scan shift and flat timing of the pilot revision (`make checks-pilot`) |
| `make handoff` | the hand-off views of both revisions under `build/handoff/`, with a manifest (`doc/handoff.rst`) |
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
- `doc/handoff.rst`: the hand-off note for the chip's integrators.
- `doc/design_review.rst`: the plan's reviews and what covers each finding.
- `runs/runs.rst`: every run that decided something.
