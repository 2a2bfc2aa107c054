# Joint carrier phase recovery (jcpr)

This block recovers the carrier phase of a 100G digital-subcarrier coherent
receiver: 16 subcarriers in two polarizations, one DP-16QAM symbol each per
cycle (512 bits), in ASAP7. A joint blind phase search over all subcarriers,
aligned for dispersion walk-off, gives one common phase; a refinement per
subcarrier tracks its own offset from it, turns back and flags a subcarrier
that slipped by a quarter turn, and derotates all 32 symbols. The top level
`jcpr` holds four hardened copies of the partition `jcpr_part`, 26 SRAM
macros in all. It comes in two speed grades with the same outline, pins and
bumps: 1.0625 GHz (34 GS/s converters) and 1.125 GHz (36 GS/s). Two
revisions of each ship: the base revision, and the pilot revision, which
uses known pilot symbols in the slip check (`doc/pilot_revision.rst`).

![Routed partition of the 1.125 GHz grade: search lanes west, memory spine, refinement east](runs/pictures/jcpr_part_g1125.final.png)

**Release 2.0** is commit c51c063. It holds two speed grades of both
revisions, and all of them are **signed off** at both levels: one clean
`make signoff` of that commit, from an empty build folder, gave SIGNOFF PASS
for the 1.0625 GHz grade's `jcpr_part_follow`, `jcpr_follow`,
`jcpr_part_pilot` and `jcpr_pilot` and for the 1.125 GHz grade's
`jcpr_part_g1125`, `jcpr_g1125`, `jcpr_part_g1125_pilot` and
`jcpr_g1125_pilot`. Every one of the project's own checks on the four
shipping revisions passed, the grade's sources at 941 ps gave release 1.1's
figures in every bench run, all four partitions were proved equal to their
RTL, and release 1.1's layouts and netlists came out as in its own release
run (runs r22, `runs/r22_release.rst`).

The 1.0625 GHz grade is release 1.1 (commit 5a9eb73). It carries the follow
change: a step of the common estimate against the steps still stored in a
refinement starts the store again, so the angle follows fast turns of the
laser phase (`runs/r17_follow.rst`). It is an ECO on release 1.0's routed
partition (109 cells added, none moved), and the pilot revision is an ECO
on that one (106 added, 2 removed, none moved), so release 1.0's sources and
scripts still build the start of both (`runs/r18_eco.rst`). Release 1.0's
own configurations, `jcpr_part` and `jcpr`, stay in `make signoff` as that
start and end SIGNOFF OPEN on the laser run that its refinement fails, as
`signoff/pending` lists.

The 1.125 GHz grade is a new layout of release 1.1's base sources at 888 ps,
in the same outline, with the pilot ECO of release 1.1 on its routed
partition (93 cells added, 1 removed, none moved; `runs/r20_grade.rst`).
`make handoff` wrote the hand-off of all four revisions from the release
run, and CI (`.ci/run`, which runs the test command `make ci`) passed in a
fresh clone of the same commit.

| Release | Commit | Revisions | Record |
|---|---|---|---|
| 2.0 | c51c063 | 1.0625 GHz: release 1.1's base and pilot; 1.125 GHz: base (own layout at 888 ps), pilot (pilot ECO on it) | `runs/r22_release.rst` |
| 1.1 | 5a9eb73 | base (follow ECO on 1.0), pilot (pilot ECO on the follow partition) | `runs/r19_release.rst` |
| 1.0 | 0060a20 | base, pilot (ECO on the base) | `runs/r16_release.rst` |

Releases are named by commit. The change of 1.1 is the patch pair
`eco/follow_rtl.patch` (RTL and specification) and `eco/follow_bench.patch`
(reference model), applied to a copy; `rtl/` is release 1.0's RTL, frozen at
commit 0d7ae9e.

## Targets and results

Figures name their run record under `runs/` and the commit they come from.
Runs r22 are the release run of 2.0, the clean `make signoff` of commit
c51c063, and every figure marked r22 comes from it; it gave every figure of
the 1.0625 GHz grade exactly as release 1.1's own release run (r19) did.
The few other rows name the run that made them. "Base" and "pilot" are each
grade's revisions: in the 1.0625 GHz grade the follow ECO
(`jcpr_part_follow`, `jcpr_follow`) and the pilot ECO on it, in the
1.125 GHz grade its own layout (`jcpr_part_g1125`, `jcpr_g1125`) and the
pilot ECO on it. Timing is sign-off's, with extracted parasitics, 5% OCV
(10% on the memories, whose views are typical only, so figures through them
are estimates) and the specification's uncertainty, at SS 0.63 V 100 C and
at the fast corner, in both modes, each grade at its own period.

| Target | Specification | 1.0625 GHz grade (release 1.1) | 1.125 GHz grade | Run, commit |
|---|---|---|---|---|
| Core clock, partition | 941 ps or 888 ps, setup and hold at every corner; +5 ps kept | base +21.2 ps setup (SS), +10.2 ps hold (FF); pilot +21.1 and +10.2 ps | base +34.7 ps setup (SS), +9.3 ps hold (FF); pilot +34.1 and +9.4 ps | r22, c51c063 |
| Core clock, top | as above | +13.4 ps setup (SS), +12.3 ps hold (FF), both revisions | +28.5 ps setup (SS), +11.0 ps hold (FF), both revisions | r22, c51c063 |
| Flat timing across the levels | no miss; +5 ps kept | base +13.4 ps setup (SS), +10.2 ps hold (FF); pilot the same | base +28.5 ps setup (SS), +9.3 ps hold (FF); pilot +28.5 and +9.4 ps | r22, c51c063, own check |
| Port-register clock skew | the tree's own 25 ps bound | 21.3 ps (SS), 14.9 ps (FF) over 1,104 registers, 466 and 284 ps insertion | 24.5 ps (SS), 18.0 ps (FF) over 1,104 registers, 446 and 275 ps insertion | r22, c51c063, own check |
| Scan shift | 100 MHz | met in both levels' shift mode; 20 chains of 18,250 flops (pilot 18,310) shift through | met in both levels' shift mode; 20 chains shift through in both revisions | r22, c51c063, own check |
| Throughput | 32 symbols per cycle | 32 (`FIGURE symbols_per_cycle`) | 32 | r22, c51c063 |
| Test angles | 3 to 6, 4 planned | 5 | 5 | r01, 9f23bdd |
| Partition size | about 30,000 cells (plan at N = 5: about 27,000) | base 26,060 synthesized, 29,642 placed; pilot 26,306 and 29,746 | base 25,096 synthesized, 28,509 placed; pilot 25,274 and 28,601 | r22, c51c063 |
| Top size, own | about 9,000 cells (plan at N = 5: about 11,700) | 5,080 synthesized, 10,920 placed | 5,100 synthesized, 10,916 placed | r22, c51c063 |
| All placed cells | about 129,000 (plan at N = 5: about 121,000) | base 129,488, pilot 129,904 | base 124,952, pilot 125,320 | r22, c51c063 |
| Partition utilization | 50% | 50.0% placed (release 1.0's placement, which the ECOs keep); 51.7% final (pilot 51.9%) | 49.4% placed; 51.2% final (pilot 51.3%) | r22, c51c063, own check |
| Partition outline | at most 2:1; die at most 10,500 um2 | 133.16 x 78.84 um, 1.69:1, 10,499 um2 | the same | r22, c51c063 |
| Top outline | die at most 65,300 um2 | 174.74 x 350.73 um, 61,288 um2 | the same | r22, c51c063 |
| Channels | at most 10 um | 7.80 to 8.14 um | the same | r22, c51c063, own check |
| SLVT share | at most 35% | partition 11.6% in both revisions; top 11.4% | partition 13.1% (pilot 13.0%); top 10.0% | r22, c51c063, own check |
| Static IR drop | 3% in all; shared 1.5% and 1.5% (1.0625 GHz), 1.2% and 1.8% (1.125 GHz); 0.1% kept below each share | partition 0.71%, top 1.35% (pilot 1.35%) | partition 0.74%, top 1.41% (pilot 1.42%) | r22, c51c063 |
| Power (estimate) | none stated | base 68.2 mW a partition, 296.4 mW the block (typical corner, workload activity); 144.2 mW with the memories at 2.5 mW | base 71.4 mW a partition, 310.0 mW the block; 148.9 mW with the memories at 2.5 mW (`doc/handoff.rst`) | r22, c51c063 |
| Phase feedback latency | 18 + h + d cycles | 12 + h + d (24 at h = 5, d = 7) | the same | r22, c51c063, own check |
| Quadrant unwrap | one cycle | 0 steps off after 30 turns at two steps a cycle | the same | r22, c51c063, own check |
| Laser phase walk, 200 kHz combined | on each draw and in total, no more errors than the first freeze's refinement (9f23bdd) on the same draw | base 1,105 errors over seven draws against 3,665, every draw below its own count (burst case 286 against 584); pilot 1,185; release 1.0 2,411, over on seed 21 and the burst case | base 1,105, pilot 1,185, as in release 1.1 | r22, c51c063 |
| Same draws in both simulators | identical stimulus and figures | stimulus checksum and all FIGURE lines identical in the simulator of `make bench` and sign-off's | the same at 888 ps, every run of both revisions at both levels (`make bench-grade`) | r19, 5a9eb73 (1.0625 GHz); r22, c51c063 |
| Cycle behaviour of the grade | equal to release 1.1 at every port | the reference | every run of both revisions at 941 ps gives release 1.1's FIGURE lines, cycle count and stimulus checksum included (`make bench-compare-grade`); both partitions proved equal to their RTL | r22, c51c063 |
| Phase ramp | followed without errors, at least one fine step a symbol | 0 errors at 1 fine step a symbol (6.6 MHz); largest without errors on eight seeds 9 eighths (7.5 MHz) | 0 errors at 1 fine step a symbol | r22, c51c063; r17 |
| False lock after a lost phase | ends within the stated bound (400 symbols) | last error 26 symbols after the hold (pilot 30) | 25 (pilot 36) | r22, c51c063 |
| DRC, LVS, routing | clean | clean at both levels of both revisions | the same | r22, c51c063 |
| Memories | 26 | 26 (6 per partition, 2 in the top) | the same | r22, c51c063 |
| Coverage, mutants | 90%; 85% and 70% | base partition 99.5% lines, 99.2% branches, mutants 86.7% and 90%; top 99.7%, 99.5%, 100% and 100%; pilot partition 99.5%, 99.2%, 90% and 95% | base partition 99.5%, 99.2%, 86.7% and 90%; top 99.7%, 99.5%, 100% and 100%; pilot partition 99.5%, 99.2%, 90% and 95% | r22, c51c063 |
| ECO cells added | at most 150 per partition and stage | follow ECO 109; pilot ECO 106 on the follow partition (2 cells of the base removed); pilot against release 1.0: 215 | pilot ECO 93 on the grade's partition (1 cell of the base removed) | r22, c51c063 |
| ECO cells moved | at most 1% | 0 in both stages | 0 | r22, c51c063 |
| ECO frozen items | macros, pins, grid, clock tree | ports, pins, pin order, outline, placement and clock tree unchanged in both stages at both levels (sign-off); supply wires and vias of both levels identical to each stage's start (own check, seen to fail on a moved strap) | the same for the grade's pilot ECO | r22, c51c063 |
| ECO equivalence | proved to the changed RTL | both ECO partitions proved equal to their RTL (EQUIVALENT), and sign-off's equivalence checks pass | the grade's base and pilot partitions proved equal to their RTL | r22, c51c063 |
| Pilot cases | pass on the ECO netlist | pass on the pilot ECO's netlists (gate simulation); `pilots` fails on the base RTL (r15, 75eebb2) | pass on the grade's pilot netlists (gate simulation) | r22, c51c063; r15 |

## Known limits

- Release 1.0's refinement, the start of both ECOs, fails the laser run on
  seed 21 (782 errors against 516) and on the burst case (676 against 584).
  Its configurations `jcpr_part` and `jcpr` end SIGNOFF OPEN with that run,
  and the coverage, mutant and gate-level runs that it stops, listed in
  `signoff/pending`. The shipping revisions pass it.
- Each laser draw is held to the first freeze's count on that same draw. A
  single draw is noisy: with other symbol and noise draws over the same
  burst walk, release 1.0's refinement made between 556 and 783 errors.
- A walk of 2 MHz combined linewidth is followed worse than by the
  estimate-following refinement in the base revision (67,261 errors against
  56,237 on seed 13; release 1.0 70,274); neither follows it. The pilot
  revision makes 23,436.
- The ramp of 12 eighths of a fine step a symbol, beyond the bound, makes
  1,469 errors against release 1.0's 1,131 on the same draw (commit
  9f23bdd: 8,055), and release 1.1's largest ramp without errors stays at 9
  eighths.
- The store restart drops what was stored, and no bench figure counts how
  often it acts; the model comparison fails in seven runs when either the
  RTL or the model lacks the change.
- The first 100 edges after a core reset, and traffic that stopped before
  then, leave the angle following the estimate as it comes, so a subcarrier
  can start up to half a coarse step off.
- At N = 6 the error rate rose to 0.28 to 0.54% on three of five seeds; the
  block is built at N = 5 (`runs/r01_angles.rst`).
- With pilot traffic, the `gaps` run's bursts in which one partition is
  alone in the window made the estimate unwrap a quarter off on 2 of 12
  seeds, in both revisions, when the pilot symbols replaced the random data
  draw. The pilot bench draws the data anyway.
- The partition's mutant check passes at 26 of 30 and 18 of 20. Of the six
  survivors, `make mutants-settled` proves 12 and 30 equal to the RTL and
  kills 11 and 108 by tests of their own (`tests/reset_strobe_tb.sv`,
  `tests/track_wrap_tb.sv`), which drive the partition's ports beyond what
  the top gives them. Mutants 16 and 110 stay open: they are equal from
  reset by argument, and the proof tool found no answer (record r21,
  `signoff/pending`).
- The refinement wraps its accumulator into half a turn on every edge,
  while the specification and the partition model wrap it only on an edge
  that takes and removes a symbol. They differ when a symbol leaves beyond
  half a turn with no symbol behind it, which needs a threshold of 80 or
  more at the partition's port (the register file allows at most 39) or a
  quarter turn from a pilot. No bench run of either revision reaches it;
  whether pilot traffic can was not checked (record r21).
- The partition's die is within 2 um2 of its goal, so further logic must
  come out of its utilization. The 1.125 GHz grade keeps the die and places
  at 49.4%, because it is synthesized at high effort (record r20).
- In the 1.125 GHz grade the skew at the top's port registers is 24.5 ps at
  SS against the tree's 25 ps bound, and the partition's hold at FF is
  +9.3 ps against the 5 ps kept; little is left for a change of the top's
  tree.
- The 1.125 GHz grade's scan ports keep 340 ps in `func`, where the other
  grade keeps 470 ps. They carry no data there, and the specification
  budgets them in `shift` only (`doc/floorplan.rst`).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it step by step): lint, function sign-off (lock, design, bench, coverage, mutants) of the 1.1 base revision at both levels, release 1.0's partition through placement with its floorplan and equivalence checks, and the early sign-off of both levels |
| `make bench` | every testbench run in the simulator, on `rtl/` (release 1.0) |
| `make bench-follow`, `make bench-pilot` | every testbench run of the 1.1 base and pilot revisions |
| `make bench-forced-ref` | the partition with forced slip references |
| `make bench-compare` | the laser and ramp runs on the present RTL (or `COMPARE_SOURCE`) and on an earlier commit's (9f23bdd by default), on the same draws |
| `make bench-compare-release` | the same for the 1.1 base revision, against 9f23bdd (held) and release 1.0 (recorded) |
| `make laser-burst-case` | writes the laser run's burst case once, from release 1.0's draw |
| `make gds-part abstract-part gds-top` | release 1.0's two levels to GDS, with the partition's views: the start of the ECOs |
| `make follow-part follow-top` | the 1.1 base revision: the follow ECO on release 1.0's routed partition, its GDS and views, and the top's GDS with it |
| `make eco-part eco-top` | the 1.1 pilot revision: the pilot ECO on the follow partition, and the top's GDS with it |
| `make follow-cone` | counts the follow change's cone as a whole-cone ECO would copy it |
| `make equivalence-follow`, `make equivalence-pilot` | proves each ECO partition equal to its revision's RTL |
| `make grade-part`, `make grade-top`, `make grade-pilot` | the 1.125 GHz grade: its sources with the bench at 888 ps, both levels to GDS with the partition's views, and the pilot ECO on its partition with both tops |
| `make bench-grade` | every bench run of both grade revisions at 888 ps, held to sign-off's figures of the same runs |
| `make bench-compare-grade` | every bench run of the grade's sources and of release 1.1's at 941 ps, held to equal figures |
| `make equivalence-grade`, `make equivalence-grade-pilot` | proves each grade partition equal to its revision's RTL |
| `make mutants-settled` | proves or kills each of the partition's six mutant survivors; fails while two stay open (record r21) |
| `make check-release-digests` | holds release 1.1's DEFs, netlists and GDS (without dates) to its release run |
| `make checks` | the project's own checks of the four shipping revisions: reset X, scan shift, flat timing and targets of each, the supply grids of the three ECO stages, the feed points against the floorplans |
| `make handoff` | the hand-off views of both revisions of both grades under `build/handoff/`, with a manifest (`doc/handoff.rst`) |
| `make signoff` | every level of every configuration of both grades from a clean checkout to GDS, the whole sign-off of each, the own checks, the bench comparisons, release 1.1's digests and the proofs (outside CI) |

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
