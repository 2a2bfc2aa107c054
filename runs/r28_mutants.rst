Proofs of mutants 16 and 110
============================

Mutants 16 and 110 of the partition survive every bench run and, as record
r21 argues, are equal to the RTL from reset: the proof tool found no answer
on either in 300 s. This record proves both by k-induction on the RTL, with
the invariant of each written as assertions bound into the partition
(``tests/formal``), and shows each proof failing on a false invariant.
Both run on the 1.0625 GHz base revision's RTL, from which the mutants
were drawn, through ``make mutants-settled``.

Tools: SymbiYosys 0.68, Yosys 0.69 with its built-in SystemVerilog reader,
yices 2.7.0 and ABC's PDR. In this record each task ran two engines side by
side, k-induction (smtbmc with yices) and PDR, and ended on the first
answer. After release run r29, in which sby stayed on for its whole budget
after an answer while it stopped the other processes, the proofs run
k-induction alone and the false invariants bounded model checking alone
(commit 275141b); the lines below are from the two-engine setting.

The invariants
--------------

Mutant 16 clears bit 8 of the value in the upper compare of the
saturation, on lane 0 of subcarrier 2 in quarter case 3, where the value
is ``-part_i`` and ``part_i`` is the 9-bit product ``product_i[0]``
sign-extended. Over the product's range, -256 to +255, the two functions
differ only for a product of -256 (``-part_i`` = +256). The products come
from table coefficients whose sum is at most 91 (49 and 42), which keeps
them off -256. The harness asserts, from the first edge with the
registered reset low:

- on every edge of R3's clock, ``saturate_mutated(-part_i)`` equals
  ``saturate(-part_i)``, both copied word for word from the two sources
  by the make rule;
- while R1's output is valid, the sum of subcarrier 2's coefficients is
  at most 91;
- while R2's output is valid, ``product_i[0]`` is not -256.

``scan_en`` is held low: with scan enabled every stage clock runs and R2
can load coefficients that R1 did not take from the table.

Mutant 110 counts ``settle_count`` with bit 2 inverted into each
increment. A ghost register beside the RTL counts by the mutant's rule.
The harness asserts that the ghost holds the RTL's count with bit 2
replaced by bit 2 xor bit 0, a map that is its own inverse and fixes 100
(``SETTLE_EDGES``), and that the two compares with 100 agree. The make
rule checks that ``settle_count`` has no reader in the RTL but its own
update and ``settled``, so equal ``settled`` flags make the two designs
equal at every port.

The search lanes, the metric alignment and the three delay lines are
black boxes whose outputs take any value on every step; the stage clocks
come from the revision's clock gate and cell model, with multiclock on.
After the cone of the assertions is kept, the model of mutant 16 holds
563 cells and that of mutant 110 holds 31.

Attempts
--------

==  ============================================  ==========================================  ==========
#   Method                                        Verdict                                     Time
==  ============================================  ==========================================  ==========
1   the proof tool, registers free, from reset    INCONCLUSIVE for both (record r21)          300 s each
    (record r21)
2   RTL and mutant side by side in one            no answer; stopped                          20 min
    harness, ports compared, PDR on the whole
    partition
3   2 by k-induction at depth 6                   base case passed in 5 min 17 s; the         over 15 min
                                                  induction step had no answer; stopped
4   one design with the invariants above bound    PASS for both, by k-induction at depth 4    4 s and 1 s
    into it (``make mutants-settled``)
==  ============================================  ==========================================  ==========

Attempts 2 and 3 ran on an earlier machine; their logs went with it, and
their figures are those noted at the time. Attempt 4's lines, from ``make
-j4 mutants-settled mutants-formal-negative`` at commit 4cb82cb with the
files of this record::

  PASS mutant 11: killed by reset_strobe_tb
  PASS mutant 12: proved equal
  PASS mutant 16: proved equal from reset by k-induction (smtbmc yices, 4 s)
  PASS mutant 30: proved equal
  PASS mutant 108: killed by track_wrap_tb
  PASS mutant 110: proved equal from reset by k-induction (smtbmc yices, 1 s)

  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  summary: successful proof by k-induction.
  DONE (PASS, rc=0)

The whole target took 19 s.

False invariants
----------------

``make mutants-formal-negative`` runs each proof with one invariant made
false (``WRONG_INVARIANT``): for mutant 16 a coefficient sum of at most 80,
which table index 16 breaks (52 and 38); for mutant 110 a ghost that holds
the RTL's count itself. It passes only where the run ends FAIL with a
counterexample from reset, not from an induction step, on the assertion
marked in the harness::

  summary: engine_0 (smtbmc yices) returned FAIL for basecase
  summary:   failed assertion jcpr_part._witness_.check_2798 at mutant_16_check.sv:58.7-58.126 step 3
  PASS mutant 16 negative: the false invariant fails with a counterexample (smtbmc yices, 4 s)
  summary:   failed assertion jcpr_part._witness_.check_2776 at mutant_110_check.sv:52.7-52.45 step 3
  PASS mutant 110 negative: the false invariant fails with a counterexample (smtbmc yices, 1 s)

One more probe, run by hand and not kept as a target, asked whether R3's
clock ever runs in the model of mutant 16, since an assertion on an edge
that never comes would hold for nothing. With the first assertion comparing
``saturate(part_i)`` against ``saturate(-part_i)``, which differ for most
products, the same task ended FAIL: PDR found a counterexample from reset at
step 7, in 7 s. R3's clock runs, and the comparison is live.

What stays open
---------------

- The proofs hold for the 1.0625 GHz base revision's RTL, where the
  mutants were drawn. The pilot and wrap patches leave the saturation and
  the settle counter as they are, but no mutant of those revisions was
  drawn or proved here.
- The harness of mutant 16 assumes ``scan_en`` low, as the proof tool's
  runs of record r21 did; in scan mode the stage clocks all run and the
  function is not defined.
