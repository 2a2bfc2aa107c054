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

![Placed partition of the 1.125 GHz grade: search lanes west, memory spine, refinement east, with the four clusters of spare cells in green](runs/pictures/jcpr_part_g1125.place.png)

**Release 2.2** is commit e4a6276. It holds two speed grades of both
revisions, all of them **signed off** at both levels: one clean `make
signoff` of that commit, in a fresh clone from an empty build folder with
nothing beside it, **exited 0** and gave SIGNOFF PASS in their first run
for the 1.0625 GHz grade's `jcpr_part_follow`, `jcpr_follow`,
`jcpr_part_pilot` and `jcpr_pilot` and for the 1.125 GHz grade's
`jcpr_part_g1125`, `jcpr_g1125`, `jcpr_part_g1125_pilot` and
`jcpr_g1125_pilot` (run r31, `runs/r31_release.rst`). Every one of the
project's own checks in it passed, and so did the bench comparisons, the wrap
test and release 1.1's digests (20 of 20 files as in run r19). Every proof
of the release run is decided: the four partitions are proved equal to
their RTL, the metal-only pilot register by register (record r27), the six
mutant survivors are proved or killed (records r21 and r28), and the pilot
proof ends NOT EQUIVALENT on a copy with one base gate changed (record r30).
On copies with one gate of the ECO's own logic changed, which `make
signoff` does not run, that proof still ends INCONCLUSIVE, as
`signoff/pending` lists.
`make handoff` built the hand-off from the release commit itself. The
layouts, netlists and figures are those of release 2.1; the 1.0625 GHz
grade is release 1.1 unchanged. Release 1.0's two sign-off runs, the start
of the ECOs, left `make signoff` for `make signoff-1-0` and were not run
for this release.

Since 2.1 the 1.125 GHz grade's base partition carries 440 spare cells in four
clusters beside the slip-check registers (the picture shows them in
green), and its pilot revision is a **metal-only ECO** on them: no cell is
added, removed or moved, 137 spares are used, and only the M1, V1, M2, V2
and M3 masks change, so approving the pilot format after the base's masks
are made costs those five masks (`runs/r25_metal_eco.rst`). The grade's base
also takes the specification's accumulator wrap (`eco/wrap_rtl.patch`): the
accumulator wraps only on an edge that removes a step. That is the one place
where the grades differ: every bench run gives the same figures in both, and
the partition test `make test-wrap` passes on both grade revisions and fails
on release 1.1's, which keeps its wrap on every edge (listed in
`signoff/pending`; `runs/r23_wrap.rst`).

The 1.0625 GHz grade is release 1.1 (commit 5a9eb73). It carries the follow
change: a step of the common estimate against the steps still stored in a
refinement starts the store again, so the angle follows fast turns of the
laser phase (`runs/r17_follow.rst`). It is an ECO on release 1.0's routed
partition (109 cells added, none moved), and the pilot revision is an ECO
on that one (106 added, 2 removed, none moved), so release 1.0's sources and
scripts still build the start of both (`runs/r18_eco.rst`). `make signoff`
builds release 1.0's layouts as that start. Their sign-off runs (`jcpr_part`
and `jcpr`) end SIGNOFF OPEN on the laser run that its refinement fails, as
`signoff/pending` lists, and run after it with `make signoff-1-0`.

The 1.125 GHz grade is a new layout of release 1.1's base sources with the
wrap patch at 888 ps, in the same outline (`runs/r20_grade.rst`,
`runs/r24_spares.rst`). `make handoff` wrote the hand-off of all four
revisions from the release run's build, in the same clone; CI (`.ci/run`,
which runs the test command `make ci`) passed, 4 of 4, in a fresh clone
of commit e4a6276 with an empty `HOME`.

| Release | Commit | Revisions | Record |
|---|---|---|---|
| 2.2 | e4a6276 | as 2.1, with every proof of the release run decided and one clean `make signoff` that exits 0 | `runs/r31_release.rst` |
| 2.1 | c506ac4 | 1.0625 GHz: release 1.1's base and pilot; 1.125 GHz: base (own layout at 888 ps with the specification's wrap and spare cells), pilot (metal-only ECO on its spares) | `runs/r26_release.rst` |
| 2.0 | c51c063 | 1.0625 GHz: release 1.1's base and pilot; 1.125 GHz: base (own layout at 888 ps), pilot (pilot ECO on it) | `runs/r22_release.rst` |
| 1.1 | 5a9eb73 | base (follow ECO on 1.0), pilot (pilot ECO on the follow partition) | `runs/r19_release.rst` |
| 1.0 | 0060a20 | base, pilot (ECO on the base) | `runs/r16_release.rst` |

Releases are named by commit. The change of 1.1 is the patch pair
`eco/follow_rtl.patch` (RTL and specification) and `eco/follow_bench.patch`
(reference model), applied to a copy; `rtl/` is release 1.0's RTL, frozen at
commit 0d7ae9e.

## Targets and results

Figures name their run record under `runs/` and the commit they come from.
Runs r31 are the release run of 2.2, the clean `make signoff` of commit
e4a6276, and every figure marked r31 comes from it; it gave every figure of
release 2.1's release run (r26), and those of the 1.0625 GHz grade exactly
as release 1.1's own release run (r19) did.
The few other rows name the run that made them. "Base" and "pilot" are each
grade's revisions: in the 1.0625 GHz grade the follow ECO
(`jcpr_part_follow`, `jcpr_follow`) and the pilot ECO on it, in the
1.125 GHz grade its own layout with spare cells (`jcpr_part_g1125`,
`jcpr_g1125`) and the metal-only pilot ECO on it. Timing is sign-off's, with extracted parasitics, 5% OCV
(10% on the memories, whose views are typical only, so figures through them
are estimates) and the specification's uncertainty, at SS 0.63 V 100 C and
at the fast corner, in both modes, each grade at its own period.

| Target | Specification | 1.0625 GHz grade (release 1.1) | 1.125 GHz grade | Run, commit |
|---|---|---|---|---|
| Core clock, partition | 941 ps or 888 ps, setup and hold at every corner; +5 ps kept | base +21.2 ps setup (SS), +10.2 ps hold (FF); pilot +21.1 and +10.2 ps | base +30.9 ps setup (SS), +10.4 ps hold (FF); pilot +24.3 and +10.4 ps | r31, e4a6276 |
| Core clock, top | as above | +13.4 ps setup (SS), +12.3 ps hold (FF), both revisions | +27.3 ps setup (SS), +9.8 ps hold (FF), both revisions | r31, e4a6276 |
| Flat timing across the levels | no miss; +5 ps kept | base +13.4 ps setup (SS), +10.2 ps hold (FF); pilot the same | base +27.3 ps setup (SS), +9.8 ps hold (FF); pilot +24.3 and +9.8 ps | r31, e4a6276, own check |
| Port-register clock skew | the tree's own 25 ps bound | 21.3 ps (SS), 14.9 ps (FF) over 1,104 registers, 466 and 284 ps insertion | 23.1 ps (SS), 13.5 ps (FF) over 1,104 registers, 446 and 275 ps insertion | r31, e4a6276, own check |
| Scan shift | 100 MHz | met in both levels' shift mode; 20 chains of 18,250 flops (pilot 18,310) shift through | met in both levels' shift mode; 20 chains shift through in both revisions, the spare flops in them | r31, e4a6276, own check |
| Throughput | 32 symbols per cycle | 32 (`FIGURE symbols_per_cycle`) | 32 | r31, e4a6276 |
| Test angles | 3 to 6, 4 planned | 5 | 5 | r01, 9f23bdd |
| Partition size | about 30,000 cells (plan at N = 5: about 27,000) | base 26,060 synthesized, 29,642 placed; pilot 26,306 and 29,746 | base 25,194 synthesized, 29,060 placed with 440 spare cells; pilot 25,327 (the base's synthesis with the pilot logic on 133 spares) and 29,060 | r31, e4a6276 |
| Top size, own | about 9,000 cells (plan at N = 5: about 11,700) | 5,080 synthesized, 10,920 placed | 5,100 synthesized, 10,612 placed | r31, e4a6276 |
| All placed cells | about 129,000 (plan at N = 5: about 121,000) | base 129,488, pilot 129,904 | base 126,852, pilot 126,852 | r31, e4a6276 |
| Partition utilization | 50% | 50.0% placed (release 1.0's placement, which the ECOs keep); 51.7% final (pilot 51.9%) | 50.0% placed with the spares (50.00% by the spare check); 51.6% final, both revisions | r31, e4a6276, own check |
| Partition outline | at most 2:1; die at most 10,500 um2 | 133.16 x 78.84 um, 1.69:1, 10,499 um2 | the same | r31, e4a6276 |
| Top outline | die at most 65,300 um2 | 174.74 x 350.73 um, 61,288 um2 | the same | r31, e4a6276 |
| Channels | at most 10 um | 7.80 to 8.14 um | the same | r31, e4a6276, own check |
| SLVT share | at most 35% | partition 11.6% in both revisions; top 11.4% | partition 13.8% in both revisions; top 9.8% | r31, e4a6276, own check |
| Static IR drop | 3% in all; shared 1.5% and 1.5% (1.0625 GHz), 1.2% and 1.8% (1.125 GHz); 0.1% kept below each share | partition 0.71%, top 1.35% (pilot 1.35%) | partition 0.74% in both revisions, top 1.41% (pilot 1.41%) | r31, e4a6276 |
| Power (estimate) | none stated | base 68.2 mW a partition, 296.4 mW the block (typical corner, workload activity); 144.2 mW with the memories at 2.5 mW | base 71.3 mW a partition, 309.5 mW the block; 148.4 mW with the memories at 2.5 mW (`doc/handoff.rst`) | r31, e4a6276 |
| Phase feedback latency | 18 + h + d cycles | 12 + h + d (24 at h = 5, d = 7) | the same | r31, e4a6276, own check |
| Quadrant unwrap | one cycle | 0 steps off after 30 turns at two steps a cycle | the same | r31, e4a6276, own check |
| Laser phase walk, 200 kHz combined | on each draw and in total, no more errors than the first freeze's refinement (9f23bdd) on the same draw | base 1,105 errors over seven draws against 3,665, every draw below its own count (burst case 286 against 584); pilot 1,185; release 1.0 2,411, over on seed 21 and the burst case | base 1,105, pilot 1,185, as in release 1.1 | r31, e4a6276 |
| Same draws in both simulators | identical stimulus and figures | stimulus checksum and all FIGURE lines identical in the simulator of `make bench` and sign-off's | the same at 888 ps, every run of both revisions at both levels (`make bench-grade`) | r19, 5a9eb73 (1.0625 GHz); r31, e4a6276 |
| Cycle behaviour of the grade | equal to release 1.1 at every port | the reference | every bench run of both revisions at 941 ps gives release 1.1's FIGURE lines, cycle count and stimulus checksum included (`make bench-compare-grade`); they differ only on the wrap edge that no bench run reaches, where the grade wraps as the specification does (`make test-wrap`) | r31, e4a6276 |
| Accumulator wrap | the specification's refinement: only on an edge that takes a new estimate and removes its step | fails `make test-wrap` (pilot at threshold 39, base at 80 at the port), listed | passes in both revisions, sources and final netlists | r31, e4a6276; r23 |
| Phase ramp | followed without errors, at least one fine step a symbol | 0 errors at 1 fine step a symbol (6.6 MHz); largest without errors on eight seeds 9 eighths (7.5 MHz) | 0 errors at 1 fine step a symbol | r31, e4a6276; r17 |
| False lock after a lost phase | ends within the stated bound (400 symbols) | last error 26 symbols after the hold (pilot 30) | 25 (pilot 36) | r31, e4a6276 |
| DRC, LVS, routing | clean | clean at both levels of both revisions | the same | r31, e4a6276 |
| Memories | 26 | 26 (6 per partition, 2 in the top) | the same | r31, e4a6276 |
| Coverage, mutants | 90%; 85% and 70% | base partition 99.5% lines, 99.2% branches, mutants 86.7% and 90%; top 99.7%, 99.5%, 100% and 100%; pilot partition 99.5%, 99.2%, 90% and 95% | base partition 99.5%, 99.2%, 86.7% and 95%; top 99.7%, 99.5%, 100% and 100%; pilot partition 99.5%, 99.2%, 90% and 100% | r31, e4a6276 |
| ECO cells added | at most 150 per partition and stage | follow ECO 109; pilot ECO 106 on the follow partition (2 cells of the base removed); pilot against release 1.0: 215 | pilot: a metal-only ECO on the base's spare cells, 0 cells added or removed, 137 of the 440 spares used (at most 150, own check) | r31, e4a6276 |
| ECO cells moved | at most 1% | 0 in both stages | 0 | r31, e4a6276 |
| ECO frozen items | macros, pins, grid, clock tree | ports, pins, pin order, outline, placement and clock tree unchanged in both stages at both levels (sign-off); supply wires and vias of both levels identical to each stage's start (own check, seen to fail on a moved strap) | partition: ports, pins, pin order, outline, placement, clock tree, base layers and every shape on V3 to M6 unchanged against the base's final layout, 0 cells resized; top: every layer M1 to M9 unchanged (sign-off); every net outside the ECO, clock nets included, unchanged (own check, seen to fail on one moved clock wire); masks changed M1, V1, M2, V2, M3 | r31, e4a6276 |
| ECO equivalence | proved to the changed RTL | both ECO partitions proved equal to their RTL (EQUIVALENT), and sign-off's equivalence checks pass | base partition proved equal to its RTL (EQUIVALENT); pilot partition proved equal to the pilot RTL register by register (EQUIVALENT, 4,159 registers paired, the 17 unused spare flops out of the proof's copy), and sign-off's equivalence against the ECO's own netlist and its rtl check against the pilot RTL pass; a copy with one gate of the base logic changed ends NOT EQUIVALENT; copies with one gate of the ECO's own logic changed end INCONCLUSIVE, not NOT EQUIVALENT, listed | r31, e4a6276; r27, b0b831e; r30, e4a6276 |
| Pilot cases | pass on the ECO netlist | pass on the pilot ECO's netlists (gate simulation); `pilots` fails on the base RTL (r15, 75eebb2) | pass on the grade's pilot netlists (gate simulation); the wrap test passes on both grade netlists | r31, e4a6276; r15 |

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
  the top gives them. Mutants 16 and 110 are equal only from reset: the
  proof tool found no answer on them (record r21), and SymbiYosys proves
  them by k-induction on invariants bound into the RTL
  (`tests/formal`), each seen to fail on a false invariant (record r28).
- Release 1.1's refinement (the 1.0625 GHz grade) wraps its accumulator
  into half a turn on every edge, while the specification and the partition
  model wrap it only on an edge that takes a new estimate and removes its
  step. `make test-wrap` shows the case with firmware-legal settings: the
  pilot revision at threshold 39 turns a symbol of subcarrier 2 by half a
  turn at cycle 218, and the base revision does so only at a threshold of
  80 or more at the partition's port. Gating the wrap would change a cone of
  several hundred cells, beyond the 150 of an ECO, so the 1.0625 GHz grade
  keeps it, listed in `signoff/pending`; the 1.125 GHz grade takes the
  specification's wrap (record r23). No bench run of either grade reaches
  that edge.
- The partition's die is within 2 um2 of its goal, so further logic must
  come out of its utilization. The 1.125 GHz grade keeps the die and places
  at 50.00% with its 440 spare cells counted (record r24).
- Sign-off measures no figure of spares used, so the grade's pilot
  configurations carry goals of 0 cells added, removed, moved and resized
  but not the goal of at most 150 spares; `make check-spares-used` stands
  in (137), as `signoff/pending` lists under a 'tool:' reason.
- The proof of the grade's pilot partition pairs the registers one to one,
  with the control rule off, on a copy without the 17 spare flops that the
  ECO left unused; a script checks that each of them reaches only scan
  inputs. On copies with one gate of the ECO's own logic changed the proof
  names the gate but ends INCONCLUSIVE, since it finds no run through the
  63-edge delay line to a port, so `make equivalence-grade-pilot-negative`
  fails, as `signoff/pending` lists (record r27); on a copy with one gate of
  the base logic changed, two register stages from the ports, it ends NOT
  EQUIVALENT (record r30).
- The grade's pilot is signed off against its own netlist before layout,
  the base's synthesis with the mapped logic spliced in: against the
  revision's normal synthesis, sign-off's equivalence left 27 product bits
  of subcarrier 1's multipliers undecided, since that synthesis builds them
  otherwise than the base. Sign-off's rtl check proves the layout against
  the pilot RTL.
- The metal-only ECO leaves 72 stubs of kept wire above M3 that led to pins
  which left their nets; each stays on its own net, since the layers above
  M3 are frozen (record r25).
- In the 1.125 GHz grade the skew at the top's port registers is 23.1 ps at
  SS against the tree's 25 ps bound, and the top's hold at FF is +9.8 ps
  against the 5 ps kept; little is left for a change of the top's tree.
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
| `make grade-part`, `make grade-top`, `make grade-pilot` | the 1.125 GHz grade: its sources (with the wrap patch) with the bench at 888 ps, both levels to GDS with the partition's views and spare cells, and the metal-only pilot ECO on the spares of its final partition with both tops |
| `make grade-spare-map` | cuts the pilot logic from the pilot synthesis, maps it onto the spare types, proves the mapping and counts the spares it needs |
| `make grade-place-classes` | the grade partition's worst hundred placed paths by class, and its worst placed path from `pending` into `sym_out` |
| `make test-wrap`, `make test-wrap-grade-netlists` | the accumulator wrap test beside the partition model: passes on both grade revisions, fails as listed on release 1.1's; and the same on the grade's two final netlists |
| `make bench-grade` | every bench run of both grade revisions at 888 ps, held to sign-off's figures of the same runs |
| `make bench-compare-grade` | every bench run of the grade's sources and of release 1.1's at 941 ps, held to equal figures |
| `make equivalence-grade`, `make equivalence-grade-pilot` | proves each grade partition equal to its revision's RTL; the pilot's proof pairs the registers one to one, on a copy without the spare flops that the ECO left unused |
| `make equivalence-grade-pilot-negative` | the pilot's proof on a copy with one gate of the ECO's mapped logic changed, which must end NOT EQUIVALENT; fails as listed (record r27) |
| `make equivalence-grade-pilot-negative-base` | the same proof on a copy with one gate of the base logic changed, two register stages from the ports, which must end NOT EQUIVALENT (record r30) |
| `make mutants-settled`, `make mutants-formal-negative` | proves or kills each of the partition's six mutant survivors (records r21 and r28); runs the proofs of mutants 16 and 110 with a false invariant, which must fail |
| `make check-release-digests` | holds release 1.1's DEFs, netlists and GDS (without dates) to its release run |
| `make checks` | the project's own checks of the four shipping revisions: reset X, scan shift, flat timing and targets of each, the spare pool of the grade's base, the supply grids of the three ECO stages (and every net outside the metal-only ECO), the spares it used, the feed points against the floorplans |
| `make check-eco-nets-negative`, `make check-spares-used-negative` | show the net comparison failing on one moved clock wire, and the spares count failing on a record one spare too long or naming a cell outside the pool |
| `make handoff` | the hand-off views of both revisions of both grades under `build/handoff/`, with a manifest (`doc/handoff.rst`) |
| `make signoff` | every level of every configuration of both grades from a clean checkout to GDS, the whole sign-off of each shipping configuration, one at a time, the own checks, the bench comparisons, the wrap test, release 1.1's digests, the proofs and the mutant survivors, and last the pilot proof on a copy with a changed base gate (outside CI); run nothing beside it |
| `make signoff-1-0` | after `make signoff`, in the same build folder: release 1.0's two sign-off runs, which end OPEN as listed, and its own checks |

`build/` holds every result and can be a link to a cache folder. The flow
needs the installed ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, SymbiYosys (`sby`, with Yosys and yices, for mutants 16 and 110)
and the `signoff` command; the synthesis, layout, simulation and
equivalence tools are described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the function to the register, clocks, pipeline.
- `doc/interface.rst`: ports, registers, the APB crossing, resets.
- `doc/floorplan.rst`: floorplan, clocking, power grid, bumps and budgets.
- `doc/pilot_revision.rst`: the pilot revision and its ECO limits.
- `doc/handoff.rst`: the hand-off note for the chip's integrators.
- `doc/design_review.rst`: the plan's reviews and what covers each finding.
- `runs/runs.rst`: every run that decided something.
