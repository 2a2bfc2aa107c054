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

![Placed partition of the 1.0625 GHz grade: search lanes west, memory spine, refinement east, with the four clusters of spare cells in green](runs/pictures/jcpr_part.place.png)

The sources at this commit mend three faults of release 2.2 and lay both
grades out again. The clean `make signoff` of commit 74075ca (record r34)
gave SIGNOFF PASS for all eight configurations, and every own check, bench
comparison, wrap test and proof passed but its last step, a negative proof
that named its gate by a stale instance name. That step is mended in commit
ca96f76 and passed alone on the same build. The sources are therefore
**not a release** until a clean `make signoff` of the mended commit has
run. `signoff/pending` lists what is open. The latest release is 2.2
(commit e4a6276), whose layouts carry the faults below. Since r34 the tests
also hold the package to the specification (`make package-faults`, record
r35); no RTL or layout changed.

Both grades are laid out from the same sources (`rtl/`), each at its own
clock: the 1.0625 GHz grade at 941 ps, the 1.125 GHz grade at 888 ps with
its own constraints and settings. Both keep one core and one top outline,
and both base partitions carry the same 440 spare cells in four clusters
beside the slip-check registers (the picture shows them in green). In both
grades the pilot revision is a **metal-only ECO** on those spares: no cell
is added, removed or moved, and only the M1, V1, M2, V2 and M3 masks change,
so approving the pilot format after the base's masks are made costs those
five masks (`doc/pilot_revision.rst`).

The change mends three faults of release 2.2 (records `runs/r32_mends.rst`
and `runs/r33_window_taps.rst`):

- A pilot within five symbols after a quarter turn was checked against a
  symbol derotated before that turn. The slip check now counts the quarter
  turns decided since the symbol's angle was taken. The logic sits in the
  base refinement, where it never acts, so the pilot ECO does not grow.
- A write of HALF while the phase ramped cleared the window and held the
  estimate while it refilled, and every subcarrier could end a quarter turn
  off. The window now keeps its sums across the write, shrinks by two words
  at a time, and the estimate delay taps each estimate by its own window's
  middle (records r32 and r33).
- The 1.0625 GHz grade wrapped the refinement's accumulator on every edge.
  It now wraps only on an edge that removes a step, as the specification
  and the 1.125 GHz grade do, so that grade's partition is a new layout.

Each fault has a bench run that fails without its mend: `half_ramp` in the
main bench, and `pilot_turns` and `wrap_spin` in the pilot bench. The
release 1.0 and 1.1 ECO chain that the 1.0625 GHz grade used until release
2.2 (the follow ECO, the placement pilot ECO, `eco/follow_*.patch`,
`eco/wrap_rtl.patch`, `flow/eco/follow*`, `flow/lib/eco.tcl`,
`scripts/eco_splice.py`, `scripts/release_digest.py`) is no longer built.
It stays in the tree and runs at commit 612102a.

| Release | Commit | Revisions | Record |
|---|---|---|---|
| 2.2 | e4a6276 | as 2.1, with every proof of the release run decided | `runs/r31_release.rst` |
| 2.1 | c506ac4 | 1.0625 GHz: release 1.1; 1.125 GHz: own layout with spare cells, metal-only pilot ECO | `runs/r26_release.rst` |
| 2.0 | c51c063 | 1.0625 GHz: release 1.1; 1.125 GHz: own layout, pilot ECO on it | `runs/r22_release.rst` |
| 1.1 | 5a9eb73 | base (follow ECO on 1.0), pilot (pilot ECO on the follow partition) | `runs/r19_release.rst` |
| 1.0 | 0060a20 | base, pilot (ECO on the base) | `runs/r16_release.rst` |

Releases are named by commit.

## Targets and results

Figures name their run record under `runs/` and the commit they come from.
Runs r34 are the clean `make signoff` of commit 74075ca in a fresh clone,
whose partition layouts equal those of record r33 (commit 42907e3); the
project's own checks ran in the same command. The phase ramp's draws with
writes of HALF come from record r33.
"Base" and "pilot" are each grade's revisions: `jcpr_part` and `jcpr` and
their pilot configurations `jcpr_part_pilot` and `jcpr_pilot` in the
1.0625 GHz grade, `jcpr_part_g1125`, `jcpr_g1125`, `jcpr_part_g1125_pilot`
and `jcpr_g1125_pilot` in the 1.125 GHz grade. Timing is sign-off's, with
extracted parasitics, 5% OCV (10% on the memories, whose views are typical
only, so figures through them are estimates) and the specification's
uncertainty, at SS 0.63 V 100 C and at the fast corner, in both modes, each
grade at its own period.

| Target | Specification | 1.0625 GHz grade | 1.125 GHz grade | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels of both revisions | SIGNOFF PASS: base partition, base top, pilot partition, pilot top | SIGNOFF PASS: base partition, base top, pilot partition, pilot top | r34, 74075ca |
| Core clock, partition | 941 ps or 888 ps, setup and hold at every corner; +5 ps kept | base +32.7 ps setup (SS), +10.2 ps hold (FF); pilot +32.7 and +10.2 ps | base +38.5 ps setup (SS), +10.0 ps hold (FF); pilot +12.8 and +10.0 ps | r34, 74075ca |
| Core clock, top | as above | base +24.9 ps setup (SS), +14.8 ps hold (FF); pilot the same | base +14.3 ps setup (SS), +9.8 ps hold (FF); pilot the same | r34, 74075ca |
| Flat timing across the levels | no miss; +5 ps kept | +24.9 ps setup and +26.9 ps hold (SS), +161.8 and +10.2 ps (FF); pilot the same | base +14.3 ps setup and +27.3 ps hold (SS), +151.2 ps and +9.8 ps (FF); pilot +12.8 ps setup (SS), the rest the same | r34, 74075ca, own check |
| Port-register clock skew | the tree's own 25 ps bound | 18.4 ps (SS), 9.3 ps (FF); pilot the same | 22.4 ps (SS), 13.7 ps (FF) | r34, 74075ca, own check |
| Scan shift | 100 MHz | met in shift mode at both levels (sign-off timing); every chain shifts in simulation (20 chains) | met in shift mode at both levels (sign-off timing); every chain shifts in simulation | r34, 74075ca |
| Throughput | 32 symbols per cycle | 32 (`FIGURE symbols_per_cycle`) | 32 | r34, 74075ca |
| Test angles | 3 to 6, 4 planned | 5 | 5 | r01, 9f23bdd |
| Partition size | about 30,000 cells (plan at N = 5: about 27,000) | base 26,310 synthesized, 30,355 placed with 440 spare cells; pilot the same cells | base 25,339 synthesized, 29,628 placed with 440 spare cells; pilot the same cells | r34, 74075ca |
| Top size, own | about 9,000 cells (plan at N = 5: about 11,700) | 5,954 synthesized | 5,919 synthesized | r34, 74075ca |
| Partition utilization | 50% | 50.7% placed with the spares (floorplan check); 52.4% final | 50.1% placed; 52.1% final | r34, 74075ca |
| Partition outline | at most 2:1; die at most 10,500 um2 | 133.16 x 78.84 um, 1.69:1, 10,499 um2 | the same | r34, 74075ca |
| Top outline | die at most 65,300 um2 | 61,288 um2 | 61,288 um2 | r34, 74075ca |
| SLVT share | at most 35% | final: partition 10.3%, top 8.9% | final: partition 11.5%, top 12.8% | r34, 74075ca, own check |
| Static IR drop | 3% in all; shared 1.5% and 1.5% (1.0625 GHz), 1.2% and 1.8% (1.125 GHz) | partition 0.71%, top 1.35% | partition 0.74%, top 1.42% | r34, 74075ca |
| Power (estimate) | none stated | base 68.0 mW a partition, 295.8 mW the block (typical corner, workload activity) | base 71.5 mW a partition, 311.0 mW the block | r34, 74075ca |
| Phase feedback latency | 18 + h + d cycles | 12 + h + d (24 at h = 5, d = 7) | the same | r34, 74075ca, own check |
| Laser phase walk, 200 kHz combined | on each draw and in total, no more errors than the first freeze's refinement (9f23bdd) on the same draw | base 1,105 errors over seven draws (commit 9f23bdd: 3,665; `make bench-compare`) | the same RTL | r34, 74075ca |
| Phase ramp | followed without errors, at least one fine step a symbol, with h at most 12 | 0 errors at 1 fine step a symbol (0 at 8 eighths); with writes of HALF from 8 to 12, 0 errors at 0.933 and 1 fine step a symbol on the bench's draw (seed 12) and on 24 other draws | the same at 888 ps | r33, 42907e3 |
| False lock after a lost phase | ends within the stated bound (400 symbols) | last error 26 symbols after the hold | the same RTL | r34, 74075ca |
| DRC, LVS, routing | clean | clean at both levels of both revisions | clean at both levels of both revisions | r34, 74075ca |
| Memories | 26 | 26 (6 per partition, 2 in the top) | the same | r34, 74075ca |
| Coverage, mutants | 90%; 85% and 70% | partition 99.5% lines, 99.2% branches, mutants 86.7% and 90%; top 99.7%, 99.6%, 100% and 95% | the same RTL: partition 99.5%, 99.2%, 86.7% and 90% | r34, 74075ca |
| ECO cells added, moved | at most 150 per partition; at most 1% | metal-only: 0 added, removed, moved or resized; 120 of the 440 spares used (own check) | 0; 127 spares used (own check) | r34, 74075ca |
| ECO frozen items | macros, pins, grid, clock tree | cells, pins, outline, clock tree and V3 to M6 unchanged (sign-off); supply grid and every net outside the ECO unchanged (own check) | the same | r34, 74075ca |
| ECO equivalence | proved to the changed RTL | both partitions proved equal to their RTL (EQUIVALENT, `make equivalence-base`, `make equivalence-pilot`) | both partitions proved equal to their RTL (EQUIVALENT) | r34, 74075ca |
| Pilot cases | pass on the ECO netlist | pass on the pilot ECO's netlists (sign-off gate simulation) | pass on the pilot ECO's netlists (sign-off gate simulation) | r34, 74075ca |

## Known limits

- The flow's own extraction reads a partition's paths slower at SS than
  sign-off's, by 28.5 ps on the longest path of the 1.125 GHz pilot
  partition. Each top's sign-off therefore reads partition timing views
  written from the partition's sign-off parasitics, and the hand-off ships
  those. The flow's views guide only the top's layout.
- The phase ramp bound holds with h at most 12. At one fine step a symbol
  HALF 14 and 16 gave tens of thousands of symbol errors.
- A threshold turn decided on a pilot's own symbol, where the pilot's
  quarter error is 0, stands until the next pilot.
- A walk of 2 MHz combined linewidth is followed worse than by the
  estimate-following refinement in the base revision (67,261 errors against
  56,237 on seed 13); neither follows it. The pilot revision does far
  better.
- The ramp of 12 eighths of a fine step a symbol, beyond the bound, makes
  1,469 errors against release 1.0's 1,131 on the same draw (commit
  9f23bdd: 8,055).
- Each laser draw is held to the first freeze's count on that same draw. A
  single draw is noisy: with other symbol and noise draws over the same
  burst walk, release 1.0's refinement made between 556 and 783 errors.
- The store restart drops what was stored, and no bench figure counts how
  often it acts.
- The first 100 edges after a core reset, and traffic that stopped before
  then, leave the angle following the estimate as it comes, so a subcarrier
  can start up to half a coarse step off.
- At N = 6 the error rate rose to 0.28 to 0.54% on three of five seeds; the
  block is built at N = 5 (`runs/r01_angles.rst`).
- With pilot traffic, the `gaps` run's bursts in which one partition is
  alone in the window made the estimate unwrap a quarter off on 2 of 12
  seeds, in both revisions, when the pilot symbols replaced the random data
  draw. The pilot bench draws the data anyway.
- The `wrap_spin` run reaches the wrap edge on about one seed in fifteen,
  and its seed (2) was chosen among those that reach it at both clocks.
- The base partition's mutant run leaves survivors 11, 12, 15, 29, 91 and
  112 (86.7% and 90%); `make mutants-settled` kills 11 and 91 by tests and
  proves the other four equal to the RTL. The top's run leaves survivor 102
  (100% and 95%), `filled` stuck at 1 in the window's hold flag, which lets
  the estimate move during the first fill after a reset. No bench run
  rotates the symbols within the first fill, so the testbench
  `tests/first_fill_tb.sv` does, and `make mutants-settled` kills 102 with
  it.
- The bench's model imports `rtl/jcpr_pkg.sv`, as the design does, so a
  wrong figure or angle table entry there changes both alike and the bench
  passes. `make package-faults` holds every figure and table entry of the
  package to `tests/jcpr_spec_pkg.sv`, the specification's rules for them,
  and runs every bench run against a copy of the model that imports that
  package instead. It kills the 17 one-line faults of the package in
  `tests/faults/`, each of which passed every bench run on the bench's own
  model (`runs/r35_package_faults.rst`). Seven of them also show at the
  ports on the specification's model: with `fine_sin(31)` at 59 instead of
  60, the `slips` run's `dm_sym` differs from cycle 172. The other ten show
  at no port in any bench run on either model. Two change a figure that no
  logic uses, one adds a fifth subcarrier lane to each partition beyond its
  symbol bus, five widen a register, and two narrow the joint or window sum
  by a bit, and no bench run reaches the sums at which that would change an
  output. The package check finds all of them.
- Sign-off measures no figure of spares used, so the pilot configurations
  carry goals of 0 cells added, removed, moved and resized but not the goal
  of at most 150 spares; `make check-spares-used` stands in, as
  `signoff/pending` lists under a 'tool:' reason.
- The proof of each pilot partition pairs the registers one to one, with
  the control rule off, on a copy without the spare flops that the ECO left
  unused; a script checks that each of them reaches only scan inputs. On
  copies with one gate of the ECO's own logic changed the proof names the
  gate but ends INCONCLUSIVE, since it finds no run through the 63-edge
  delay line to a port, so `make equivalence-grade-pilot-negative` fails, as
  `signoff/pending` lists; on a copy with one gate of the base logic
  changed, two register stages from the ports, it ends NOT EQUIVALENT.
- Each pilot is signed off against its own netlist before layout, the
  base's synthesis with the mapped logic spliced in. Sign-off's rtl check
  proves the layout against the pilot RTL.
- The metal-only ECO leaves stubs of kept wire above M3 that led to pins
  which left their nets; each stays on its own net, since the layers above
  M3 are frozen.
- The scan ports keep 320 ps (1.0625 GHz) and 340 ps (1.125 GHz) in
  `func`. They carry no data there, and the specification
  budgets them in `shift` only (`doc/floorplan.rst`).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it step by step): lint, function sign-off (lock, design, bench, coverage, mutants) of the 1.0625 GHz base at both levels, the package faults, its partition through placement with its floorplan and equivalence checks, and the early sign-off of both levels |
| `make bench` | every testbench run in the simulator, on `rtl/` |
| `make bench-pilot` | every testbench run of the pilot revision |
| `make bench-forced-ref` | the partition with forced slip references |
| `make bench-compare` | the laser and ramp runs on the present RTL (or `COMPARE_SOURCE`) and on an earlier commit's (9f23bdd by default), on the same draws |
| `make bench-compare-release` | the same against 9f23bdd (held) and release 1.0 (recorded) |
| `make laser-burst-case` | writes the laser run's burst case once, from release 1.0's draw |
| `make gds-part abstract-part gds-top` | the 1.0625 GHz base at both levels to GDS, with the partition's views and spare cells |
| `make eco-part eco-top` | the 1.0625 GHz pilot: the metal-only ECO on the base's spares, and the top's GDS with it |
| `make grade-part`, `make grade-top`, `make grade-pilot` | the same for the 1.125 GHz grade, with the bench at 888 ps |
| `make grade-spare-map` | cuts the 1.125 GHz pilot logic from the pilot synthesis, maps it onto the spare types, proves the mapping and counts the spares it needs (`make spare-map` for the 1.0625 GHz grade) |
| `make test-wrap`, `make test-wrap-final-netlists` | the accumulator wrap test beside the partition model, on both revisions' sources and, with `eco/wrap_rtl.patch` taken back, failing as it must; and the same on the four final netlists |
| `make bench-grade` | every bench run of both 1.125 GHz revisions at 888 ps, the partitions' own runs included, each configuration held to sign-off's figures of its own runs |
| `make equivalence-base`, `make equivalence-pilot`, `make equivalence-grade`, `make equivalence-grade-pilot` | proves each final partition equal to its revision's RTL; the pilots' proofs pair the registers one to one, on a copy without the spare flops that the ECO left unused |
| `make equivalence-grade-pilot-negative`, `make equivalence-grade-pilot-negative-base` | the 1.125 GHz pilot's proof on a copy with one gate of the ECO's logic or of the base logic changed, which must end NOT EQUIVALENT |
| `make mutants-settled`, `make mutants-formal-negative` | proves or kills each mutant survivor of the partition and the top; runs the proofs of mutants 15 and 112 with a false invariant, which must fail |
| `make package-faults` | checks `rtl/jcpr_pkg.sv` against the specification's figures, runs every bench run against the model on those figures, and settles each one-line fault in `tests/faults/`, which the package check, and where `tests/faults.mk` names a run, that run at the ports, must find |
| `make checks` | the project's own checks of the four shipping revisions: reset X, scan shift, flat timing and targets of each, both spare pools, the supply grids and held nets of both metal-only ECOs, the spares they used, the feed points against the floorplans |
| `make check-eco-nets-negative`, `make check-opened-nets-negative`, `make check-spares-used-negative` | show the net comparison failing on one moved clock wire and on one moved patch of a net that the ECO opened, and the spares count failing on a record one spare too long or naming a cell outside the pool |
| `make handoff` | the hand-off views of both revisions of both grades under `build/handoff/`, with a manifest (`doc/handoff.rst`) |
| `make signoff` | every level of every configuration of both grades from a clean checkout to GDS, the whole sign-off of each, one at a time, the own checks, the bench comparisons, the wrap tests, the proofs and the mutant survivors, and last the pilot proof on a copy with a changed base gate (outside CI); run nothing beside it |

`build/` holds every result and can be a link to a cache folder. The flow
needs the installed ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, SymbiYosys (`sby`, with Yosys and yices, for mutants 15 and 112)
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
