Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults below, each with its failing case. Every row was checked against
the plan and the ASAP7 views, and the plan was changed as the fix column says.
The last column names the test or run that shows the fix; ``runs/`` and the
testbench hold the results, and ``README.md`` says which of them have run.
A second review of the plan, after the RTL freeze, worked the cases in rows
14 to 18. Where the design already handled a case, the fix column says so,
and the test was added all the same. After the first full pass, the plan's
second-pass decisions (refinement, outline, top clock, margins) were read
against the requirements, the specification, the floorplan and the run
records, and rows 19 to 23 hold what that reading found. The plan of
release 1.1 (the follow ECO) was read the same way against the testbench and
the ECO scripts, and rows 24 to 28 hold what that reading found. The plan of
release 2.0 (the 1.125 GHz grade) was read against the requirements, the
grade's limits, the testbench, the constraints, the ECO scripts and the run
records of release 1.1, with its figures computed again, and rows 29 to 34
hold what that reading found. The plan of release 2.1 (spare cells and a
metal-only pilot revision of the 1.125 GHz grade) was read against the
specification's refinement, the pilot revision's document, the grade's ECO
and scan scripts, its pilot configuration and the records of release 2.0 and
the mutant work, with the pool's cost computed again, and rows 35 to 40 hold
what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The memory spine does not fit a 60 um partition: four 32x46 memories
       or two 128x64 memories stand 67.2 um tall with their pin edge
       vertical, and turning them by 90 degrees points the M4 pins away from
       the logic. 120 x 60 um also gives 60% utilization, not 50%.
     - serious
     - Partition core at least about 74 um tall, first outline about
       125 x 74 um, then set from the scan netlist's area plus growth. Stack
       about 320 um plus the north strip.
     - First placement of the partition with the floorplan check
       (utilization, aspect ratio, macro orientation); the layout picture.
   * - 2
     - Clock gating by valid freezes the metric registers and the window sum
       on an invalid cycle. With h = 1 and a gap at cycle 4, S stays 100 too
       high for good, and each gap adds another error.
     - serious
     - The metric path is never gated. Invalid symbols enter it as zero
       metrics and the window steps every cycle. Only the symbol path and the
       refinement are gated.
     - Bench run ``gaps`` against the model; the review of clock gates in the
       netlist.
   * - 3
     - The window sum is an integrator with no reset, and the first 2h+1
       history reads return unwritten words. A random start, four-state X, or
       a core reset alone in mid-traffic leaves S with a fixed error per
       angle. The same holds for alignment reads in the first d+1 cycles.
     - serious
     - Reset on S, the quadrant count, the previous index, the refinement
       state, counters and pointers. Fill counts make unwritten history and
       alignment words read as zero.
     - Gate-level simulation from random and all-ones starts (sign-off
       gatesim); the four-state reset simulation; bench run ``core_reset``.
   * - 4
     - A write of h in traffic (16 to 0) leaves 32 stale terms in S for good,
       and 0 to 16 subtracts terms twice, so S wraps.
     - serious
     - A write of h restarts the window: sums clear, the fill count restarts,
       and the estimate holds until the window is full. A write of d gives a
       transient of at most 31 cycles.
     - Bench runs ``half`` (16 to 0, 0 to 16, 9) and ``delay``.
   * - 5
     - A valid gap of 2h+1 cycles makes every sum zero. The tie gives index
       0, the unwrap reads 3 to 0 as a slip and 0 to 2 as none, so all 16
       subcarriers end 90 degrees off with no slip flag.
     - serious
     - The window counts its valid words. With none, the minimum and the
       unwrap hold. On a tie the previous index is kept if it is among the
       minima.
     - Bench run ``gaps`` with gaps of 1, 2h+1 and 40 cycles at h = 0 and
       h = 16.
   * - 6
     - The partition's estimate hold was D - d - h - 16, but h is not on its
       pins, and the ECO freezes pins.
     - serious
     - The top delays the estimate by 18 - h, so every partition receives it
       at a fixed 32 + d edges and holds it 31 - d edges.
     - Bench runs ``half`` and ``delay`` with h = 0, 9 and 16 and a
       different d per subcarrier, exact against the model.
   * - 7
     - The reset reaches a partition two edges after the top's west
       register, so a symbol taken in the first cycle after reset is lost.
     - serious
     - All core registers that take the reset leave it on the same edge. The
       specification states that ``eq_valid`` is taken from the sixth edge
       after ``rst_n`` rises.
     - Bench run ``core_reset`` with a symbol in each of the first cycles
       after ``rst_n`` rises.
   * - 8
     - An APB access waiting when the core enters reset hangs with PREADY low
       for the whole reset, and when the core leaves reset it still sees the
       request and writes into the fresh register file.
     - serious
     - A waiting access ends with PSLVERR once the synchronized status shows
       the core reset, and the request is withdrawn. The core takes a request
       only after seeing it low since its reset ended. An APB reset alone
       clears only the APB side.
     - Bench runs ``core_reset`` (a reset in each phase of the handshake, an
       access in the first cycle after) and ``apb_reset``.
   * - 9
     - d = 31 reads the address being written, and h above 16 makes the
       estimate hold negative.
     - minor
     - Writes beyond the range are clamped and read back clamped.
     - Bench run ``registers`` writing h = 17 and 31 and d = 31.
   * - 10
     - One clock trunk for the top registers and the partitions' clock pins
       clocks the partition flops about 85 ps late, so each of about 640
       top-to-partition bits fails hold by about 48 ps at the fast corner and
       needs three buffers.
     - minor
     - Each partition clock pin is tapped earlier by its insertion delay,
       taken from its routed timing view.
     - Flat timing across the hierarchy at the fast corner; the hold buffer
       count in the run record.
   * - 11
     - The memories have only a typical view, so sign-off derates them by
       10%, not 5%: 218 ps clock-to-output becomes 240 ps.
     - minor
     - The budget uses 10% on the memories, and figures that rest on their
       view are marked as estimates.
     - The derates in the constraints; sign-off's sdc check.
   * - 12
     - Valid and strobe cannot pass through the full 64-bit symbol memory
       words.
     - minor
     - A register delay line of their own, aligned with the slip check.
     - Bench checks of ``dm_valid`` and ``dm_strobe`` against the model; the
       pilot revision's tests.
   * - 13
     - The slip check's reference register equals the sliced decision in the
       base revision, so synthesis may merge it away, and a wide multiplexer
       would exceed the ECO's 150 cells.
     - minor
     - A dedicated register of decided level indices (``slip_ref``) that only
       the slip check reads, kept by name through synthesis and checked in
       the base netlist.
     - A check of the base netlist for the named registers; the ECO's cell
       count.
   * - 14
     - A core reset of 3 ns during a waiting APB write starts and ends
       between two ``pclk`` edges, so a status taken straight from the reset
       never shows it. The APB side keeps waiting for an acknowledge and the
       core side waits for the request to go low.
     - serious
     - None needed: the core status rises only 32 ``clk`` edges after the
       core reset ends, three ``pclk`` periods, so the APB side always sees
       it, ends the access with PSLVERR and withdraws the request.
     - Bench run ``core_reset``: a 3 ns ``rst_n`` pulse during a waiting
       write, and an access right after such a pulse.
   * - 15
     - Each step of the common estimate moves every subcarrier's angle by a
       coarse step, and the tracking loop slews back at most 3/8 of a fine
       step per symbol. Near the middle between two angles the estimate
       toggles and decisions fail on all subcarriers.
     - serious
     - The refinement removes each estimate step from its accumulator in
       the edge that takes the new estimate, so the angle stays where it
       was. The accumulator is wrapped into half a turn. No step is removed
       in the first 100 edges after reset, while an estimate can still be
       the hold value of a window that is not full.
     - Bench run ``steps``: an estimate toggling between two angles without
       decision errors, and a free random walk of 0.02 rad per symbol.
   * - 16
     - With a pilot as the slip check's reference, a quadrant error moved the
       accumulator by a quarter turn, and the offset threshold turned it
       back on the next symbol, so the pilot's correction was lost. A half
       turn was ignored.
     - serious
     - The slip check compares quadrants, which is exact over the whole
       circle for any reference point. A quadrant error of one, two or
       three quarters now steps a reference quarter that adds to the angle
       and that the threshold does not see.
     - Forced-reference test (``make bench-forced-ref``): references one,
       two and three quarters away, and a subcarrier locked 90 degrees off.
   * - 17
     - If the tracking state were clocked through the refinement's clock
       gate, a core reset during a gap in valid would never reach it, and
       the first symbols after reset would be derotated with the old offset.
     - serious
     - None needed: the tracking state is clocked by the free clock and
       loads by an enable, so its synchronous reset always acts.
     - Bench run ``core_reset``: a core reset inside a 100-cycle gap after a
       subcarrier tracked a 30 degree offset.
   * - 18
     - A slip threshold below 45 degrees turns a subcarrier back and forth
       on every symbol, and a reset value of 0 would start the block so.
     - minor
     - None needed: writes are clamped to ``4N`` .. ``8N - 1`` fine steps
       (45 to 87.75 degrees at N = 5) and read back clamped, and the reset
       value is ``floor(56 N / 10)``. A turn starts one fine step beyond the
       threshold, so one turn always brings the offset back within it.
     - Bench runs ``registers`` and ``slips``: writes of 0 and 10, and a
       subcarrier held 50 to 85 degrees off.
   * - 19
     - A top area goal of 64,500 um2 cannot be met: the top adds 48.2 um of
       width and 43.4 um of height to the partition stack, so four
       partitions at their goal give 64,965 um2 at the present height and
       64,549 um2 even at the spine's minimum height.
     - serious
     - Partition goal at most 10,500 um2 (50% of the placed area with about
       2.5% growth), top goal at most 65,300 um2, which holds for partition
       heights up to about 80.5 um. The top's columns were then sized by
       what they hold (``floorplan.rst``).
     - Sign-off's goals check at both levels; the outline derivation in
       ``floorplan.rst``.
   * - 20
     - Balancing the partitions' clock pins with the top's port registers
       removes the early tap: the partition flops then clock about 268 ps
       late, about 640 top-to-partition bits fail hold at the fast corner,
       and the partition-to-top wires lose 268 ps of the top's 470 ps share.
     - serious
     - The port registers are balanced among themselves on the trunk's
       taps; each partition pin stays tapped early by its insertion delay.
     - Flat timing at both corners; the port-register skew check; the hold
       cell count on the west inputs in the run record.
   * - 21
     - A pull of the whole angle toward the estimate fights the reference
       quarter: with the estimate a quarter off and a pilot setting ``rq``,
       the output is right but the angle is 40 fine steps from the
       estimate, the pull drives the offset to the threshold, a flagged turn
       follows, and the pull starts again.
     - serious
     - The pull acts on the tracked offset only, never on ``rq``.
     - The forced-reference test and the pilot runs with the pull on,
       including the gaps case whose estimate unwraps a quarter off.
   * - 22
     - Limiting every estimate step to one fine step contradicts the settle
       rule: after a core reset with the phase at 50 degrees the estimate
       steps from its hold value 0 to 54 degrees, one fine step would reach
       the angle and the rest would stay in the offset past a 50 degree
       threshold, so every reset would end in a flagged turn or a slow lone
       acquisition.
     - serious
     - The one-step property and every phase-following adjustment hold for
       settled symbols only, under the same settle rule as the step
       removal.
     - Bench run ``core_reset``: resets in traffic with the phase away from
       a test angle.
   * - 23
     - A dead zone of one coarse step keeps the estimate from following a
       ramp: at one fine step a symbol the estimate steps every 8 symbols,
       and with one fine step followed a step and 3/8 from the loop the
       angle error sits between 9 and 27 degrees, beyond a corner point's
       16.9 degrees.
     - serious
     - The dead zone is just over half a coarse step (33 eighths), stored
       steps are given back beyond it at up to one fine step a symbol, and a
       rate learnt from the loop follows the ramp; the specification states
       the largest ramp followed without errors.
     - Bench runs ``ramp`` and ``laser``, against the refinement of commit
       9f23bdd on the same draws (``make bench-compare``).
   * - 24
     - Each laser draw was held to 0.00447 (572 errors in 128,000 symbols),
       the first freeze's mean over six draws. The first freeze itself made
       611, 706 and 592 errors on three of those draws, so a design equal to
       it fails a single draw about half the time, and seven draws pass
       together only about 6% of the time.
     - serious
     - Each draw, the burst case included, is held to the first freeze's
       count on the same draw, and the set to its total. The counts are
       measured on the testbench's own generator and typed in with the run
       that gave them.
     - Bench run ``laser`` over six seeds and the burst case, in both
       simulators (record r19); the burst case fails on the refinement of
       release 1.0.
   * - 25
     - A fix at the cause might give back more than one fine step a symbol,
       or give back inside the dead zone. The specification's one-step bound
       and the model's per-symbol check would then fail every laser, ramp
       and halfway run; giving back inside the dead zone already failed the
       halfway case once (SER 0.00069).
     - serious
     - If needed, the bound becomes at most two fine steps a symbol, still
       none inside the dead zone, with the specification and the model's
       check changed together. The fix that was taken (a store that starts
       again on a step against it) gives back at one fine step a symbol, so
       the bound and the check stay as they are.
     - The model's per-symbol check in every bench run of the 1.1 revisions;
       the halfway case ``steps`` at 0 errors.
   * - 26
     - The ECO script copied the whole fan-in cone of each changed register.
       A change to the give-back touches the stores of four refinements,
       about 212 cells a partition against 150, before repair cells.
     - serious
     - The changed cone was synthesized and counted first (415 gates to
       copy, 281 nets found in the base). The follow ECO therefore splices a
       small synthesized restart logic in front of each store's existing
       data input and keeps every base gate. Each stage is held to 150 cells
       and 1% moved against its own start, and the pilot revision's total
       against 1.0 is reported.
     - Goals ``cells_added`` and ``cells_moved_pct`` of both ECO
       configurations; equivalence of each stage (record r18).
   * - 27
     - The follow refinement exists only in the patched copy, while the
       same-draws comparison and the own checks read ``rtl/`` and
       ``build/flow/``, so a clean ``make signoff`` of 1.1 would judge release
       1.0.
     - serious
     - ``make signoff`` runs the own checks on the 1.1 revisions' sources
       and layouts, and the same-draws comparison on the patched copy
       against the refinements of release 1.0 and commit 9f23bdd.
     - The release run's record, which lists the sources and layouts that
       each check read.
   * - 28
     - The pilot bench patch had ``$urandom`` lines as context and drew values
       of its own, so a new generator breaks it and leaves the pilot runs
       simulator-dependent. Two draws in one expression have no fixed
       order. The flat hold miss lies on west-port-to-top-register paths,
       where the partition's view plays no part. An ECO top folder holds no
       ``hold.def`` to start from.
     - minor
     - The pilot bench patch is rebased and draws from the generator, one
       draw per statement, with a stimulus checksum printed in both
       simulators. The flat check takes the constraints' clock reference and
       keeps +5 ps. Both 1.1 tops start from the 1.0 top's ``hold.def``.
     - Identical ``FIGURE`` lines and checksum in both simulators (record
       r19); flat timing at both corners; the frozen check of both 1.1
       tops.
   * - 29
     - Sign-off runs the bench at the configuration's period, while ``pclk``
       keeps 10 ns and power-up and the APB transfers wait on ``pclk`` edges.
       At 888 ps a ``pclk`` period is 11.26 core cycles instead of 10.63, so
       every run reaches its test at another cycle count, and the cycle
       count and stimulus checksum differ from release 1.1's. A gate of
       identical figures would fail a design equal to release 1.1, and a
       bench at 941 ps would never run the APB crossing at the grade's ratio
       and would give power an activity about 4.5% low.
     - serious
     - The grade's bench runs at 888 ps, passes its own limits there, and
       prints the same figures in both simulators. The cycle behaviour is
       shown by running the grade's sources at 941 ps against release 1.1's
       figures, checksum included, and by equivalence of the grade's
       netlists.
     - Sign-off's bench of the four grade configurations; ``make bench-grade``
       (both simulators at 888 ps); ``make bench-compare-grade`` (941 ps);
       the proofs of the grade's partition netlists.
   * - 30
     - The pilot ECO script repairs setup over the whole partition when its
       slack on placement wires is below zero, and buffers base nets then.
       The flow reads 7 to 9 ps worse than sign-off (22.8 against 29.6 ps,
       12.8 against 21.2, 12.4 against 21.1), so a grade base closed at
       +5 ps in sign-off would start the ECO at about -2 to -4 ps. The pilot
       change used 106 of the 150 cells in release 1.1 without any repair,
       and the follow ECO's repair alone added 35.
     - serious
     - The grade's pilot stage judges setup only on paths that end at or
       pass through its own cells and holds every base net. The ECO was
       counted on the grade's placed base before the base's closure margin
       was settled.
     - Goals ``cells_added`` and ``cells_moved_pct`` of both grade pilot
       configurations; the ECO's change list.
   * - 31
     - The top's +13.4 ps is on the west inputs (``eq_sym`` to the top's
       symbol register), and its worst hold (+12.3 ps at FF) is on the same
       paths, which carry about 1,100 hold cells. With 310 ps inside instead
       of 329 they start at about -6 ps, and a faster cell wins at FF about
       half of what it wins at SS, so setup bought there is paid in hold. The
       plan's -40 ps for the top's register paths was not a measured figure.
     - minor
     - The top's starting slack is read from its reports by class. The west
       inputs are budgeted as a setup and hold window at both corners.
     - The grade top's sign-off at SS and FF in both modes; flat timing; the
       record of the top's paths at placement and after each fix.
   * - 32
     - The drop analysis counts each memory at its kit power plus 2.5 mW.
       The kit power and the cells scale with the clock and the 2.5 mW does
       not, so the top's load rises 4.7% and its drop from 1.35% to about
       1.41%, above the 1.4% kept as margin. The grid is already at its
       widest and the bumps stay, and the best grid-only change tried before
       gave 1.43%.
     - minor
     - The grade shares the block's 3% as 1.2% for the partition (0.71% in
       release 1.1) and 1.8% for the top, as its limits state, and keeps
       0.1% below each share.
     - Sign-off's static drop at both levels of both grade revisions; the
       targets check of each shipping revision.
   * - 33
     - Rebuilt GDS files differ in their time stamps, as release 1.0's
       rebuilds showed, so release 1.1's layouts cannot come out byte for
       byte.
     - minor
     - Release 1.1's DEFs and netlists are compared byte for byte with its
       release run, and its GDS files apart from time stamps.
     - The record of the release run of 2.0.
   * - 34
     - The pilot sources are the follow patches plus the pilot patches. A
       timing patch after the follow patch would be missing from the netlist
       that the pilot ECO copies logic from and proves against, and the pilot
       patch edits the refinement's slip reference, one of the named
       critical classes, so it might no longer apply.
     - minor
     - The grade's pilot sources are built as follow, timing, then pilot
       patches, with the pilot patch rebased if it no longer applies. The
       grade closed without a timing patch, so the pilot patch applies as
       it is.
     - Equivalence of the grade's pilot partition to its RTL; the pilot
       cases on its netlist in sign-off's gate-level runs.
   * - 35
     - Threshold 39, tracked offset +317 eighths, a symbol entering R1 with
       an estimate step of -5 while a pilot with ``qe != 0`` and ``c = +3``
       leaves R6: ``base = 637`` and ``nt = 640`` with no threshold turn. On
       the next edge a valid symbol is at R6 and none enters R1, so the RTL
       wraps ``base`` to -640 where the specification keeps +640, and the
       symbol leaves half a turn from the model's. Gating the wrap changes
       ``track``, ``qc`` and all of ``sym_out`` through R1 and R6, several
       hundred cells, so no ECO within 150 cells can make it on release
       1.1's partitions.
     - serious
     - The grade's base takes the specification's wrap as an RTL patch of
       its own (``eco/wrap_rtl.patch``), after the follow patch and before
       the pilot patch. The 1.0625 GHz grade keeps the RTL's behaviour,
       listed in ``signoff/pending`` with the test's figures. The pool is
       sized for the pilot change alone.
     - ``make test-wrap``: the partition test ``tests/wrap_edge_tb.sv``
       beside the pilot revision's model fails on release 1.1 and passes
       on both grade revisions; the grade's 941 ps comparison on every
       bench run (``make bench-compare-grade``).
   * - 36
     - The ECO reroutes the routed database with an incremental global
       route and a detailed route over M2 to M6. The router moves
       neighbouring nets and clock trunks whatever their wire type or
       ``dont_touch`` say, and a rip-up on DRT-1231 destroys wires of
       untouched nets. Held layers then fail sign-off's frozen check, or
       clock wires move unseen, since the clock-tree check compares cells,
       places and sinks only.
     - serious
     - Only the ECO's nets are routed, in a session in which every other
       net, clock nets included, is held as fixed special wiring. The
       project's comparison of the supply grid is extended to every net
       outside the ECO, clock nets included.
     - Sign-off's frozen check (base layers, held layers, clock tree) of
       the grade's pilot configurations; ``make check-supply-grid`` on every
       net outside the ECO, seen to fail on one moved clock wire
       (``make check-eco-nets-negative``).
   * - 37
     - The pilot tracker needs ``part_index[1:0]``, whose pins lie on the
       west edge on M4 with no load in the base, while the refinement's
       spares lie east of the memory spine, which blocks M1 to M4 over 67.2
       of the core's 76.68 um. A metal-only ECO must then draw M4 and its
       vias across the spine, so most metal masks change, or it cannot
       route with M4 held.
     - serious
     - In the grade's base each ``part_index`` pin drives a spare buffer in
       every refinement cluster, so the ECO needs no wire across the spine.
       The ECO's record names the masks that change, with M1 to M3 and
       their vias as the aim.
     - The pilot configuration's held layers; the ECO record's table of
       changed layers.
   * - 38
     - The pilot configuration's frozen start is the base's ``hold.def``,
       which has no fill, while a comparison of base layers counts fill.
       Its ``except`` entries then match nothing, which sign-off fails.
     - minor
     - The metal-only ECO starts from the base's final database, and the
       frozen start is that database's DEF, with no ``except`` list.
     - Sign-off's frozen check of the grade's pilot partition.
   * - 39
     - Synthesizing the whole pilot RTL onto the pool's cell types and
       using it as the proof's reference rebuilds every unchanged multiplier
       differently, and the proof leaves multiplier bits undecided, which
       fails.
     - minor
     - The normal synthesis of the pilot RTL stays the reference of the
       mapping: the new logic is cut from it, mapped onto the pool's types,
       proved equal to the cut and spliced in by register names. Sign-off's
       equivalence check takes the ECO's own netlist (the base's synthesis
       with the mapped logic spliced in), since the normal synthesis builds
       subcarrier 1's four multipliers otherwise than the base did and left
       27 of their product bits undecided against the base's gates.
     - The mapping's proof (``make grade-spare-map``); sign-off's
       equivalence check against the ECO's own netlist and its rtl check
       against the pilot RTL; the proof tool's run on the ECO partition
       against the pilot RTL (``make equivalence-grade-pilot``).
   * - 40
     - A pool in the top, or a grid of spares for fixes not yet known,
       serves no change that the plan names, and the top's spare flip-flops
       would add leaves to a tree that keeps 0.5 ps of its port-register
       skew bound.
     - minor
     - No pool in the top. The partition's pool lies in the refinement
       clusters only, sized at twice the pilot change so that a second
       version of the pilot logic fits if the approved format differs.
     - The top's port-register skew in the targets check; the pool table in
       the floorplan document.
