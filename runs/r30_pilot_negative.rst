The pilot proof on a copy with a gate of the base logic changed
===============================================================

Record r27 proved the 1.125 GHz grade's metal-only pilot partition equal to
the pilot RTL (``make equivalence-grade-pilot``), but the same proof on
copies with one gate of the ECO's mapped logic changed ended INCONCLUSIVE,
not NOT EQUIVALENT, for each of four gates: the ECO's logic acts only on
symbols that have passed the 63-edge valid and strobe delay line and the
symbol memories, and the proof tool finds no run from reset that reaches
them. This record asks whether the same proof can end NOT EQUIVALENT at all,
on a change that a short run from reset shows.

The copy
--------

``make equivalence-grade-pilot-negative-base`` takes the proof's own copy of
the final netlist (the unused spare flops out, as in record r27) and turns
one gate of the base logic into another type with
``scripts/swap_mapped_gate.py --base-logic``: the AND2 ``_36503_`` of the
input symbol register bits ``sym_p[31]`` and ``sym_p[23]``, which feeds
search lane 0's register ``x[55]`` through one more gate, becomes an OR2
with the same pins. The gate was found by a search of the final netlist for
two-input gates whose inputs come straight from input registers and whose
output reaches a register within two gates; it is two register stages from
the ports. The same proof then runs, registers paired, at 8 threads and a
budget of 900 s.

The result
----------

Run on the build of release run r29 (commit 9177a92), with the files of
commit e4a6276, it ended NOT EQUIVALENT, and the target passed, in 79 s in
all. The proof found 7 register inputs that differ, among them lane 0's
``x[54]``, ``x[55]``, ``x[61]`` and ``x[62]``, named the changed gate
``_36503_`` as the one change that mends them all, and found a run that
differs whatever the designs power up in (its lines are in
``tools/pilot_proof_lines.txt``)::

  PASS equivalence_grade_pilot_negative_base: the copy with one gate of the base logic changed is proved not equal

The target passes only on the proof's exit status 1; an undecided proof
(status 2), an error or a missing gate fails it. ``make signoff`` runs it
after the other proofs, since both read the same netlist copy.

What it shows and what it does not
----------------------------------

The proof of the metal-only partition can end NOT EQUIVALENT, and does on a
change that an input symbol shows one edge after it is taken. A change in
the ECO's own logic, behind the delay line, still ends INCONCLUSIVE
(``make equivalence-grade-pilot-negative``, record r27), which stays listed
in ``signoff/pending``: for a wrong gate there, the proof gives no verdict
rather than a wrong one, and sign-off's bench and gate-level runs of the
pilot partition are what would show it.
