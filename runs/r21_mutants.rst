Surviving mutants of the partition
==================================

The full sign-off run of the shipping base revision (``jcpr_part_follow``,
release 1.1's RTL with the follow patch) left six mutants of the partition
alive, since no bench run told them from the RTL. Each mutant is rebuilt
from its patch in ``tests/mutants`` on a copy of that revision's RTL, and is
then either proved equal to the RTL or killed by a test of its own. Four of
the six are settled, and two stay open. You can run all six with::

  make -f Makefile -f tools/mutants.mk -f tests/mutants.mk mutants-settled

or ``make mutants-settled`` once both files are included. The run takes
about 11 minutes at 4 threads, and the target fails while a mutant is open.

How a mutant is settled
-----------------------

A proof synthesizes the mutated partition and compares it with the
unmutated RTL after ``rst_n`` is held low for three edges. Registers are
not paired, each design may power up in any state, and the search gets 300 s.
Only a proof that ends equivalent settles a mutant. A test runs on the
partition beside the partition model, ``tb/jcpr_model_part.sv`` of the
revision, and compares every output in every cycle. It has to pass on the
RTL and fail on the mutant.

=======  =============================================================  ==========================
Mutant   Change                                                         Verdict
=======  =============================================================  ==========================
11       ``strobe_p`` is not reset (``jcpr_part.sv`` line 62)           killed by reset_strobe_tb
12       bit 0 of ``-part_i`` stuck at 1 in ``value > 10'sd127``,       proved equal
         subcarrier 0
16       bit 8 of ``-part_i`` stuck at 0 in ``value > 10'sd127``,       open
         subcarrier 2
30       bit 4 of ``distance[2]`` stuck at 0 against ``distance[1]``,   proved equal
         subcarrier 1
108      ``track <= base`` on every edge without a valid symbol at R6,  killed by track_wrap_tb
         subcarrier 3
110      bit 2 of ``settle_count`` inverted into its increment          open
=======  =============================================================  ==========================

Proofs
------

Mutants 12 and 30 are equal in every state, not only from reset. A compare
``x > 127`` does not read bit 0 of ``x``, and a false ``closest[2]`` can turn
true only where ``distance[2]`` is the least or ties with a lower index,
which then wins. Both proofs ended equivalent with exit status 0, in about
20 s each. The same proof, run once on mutant 11, ended not equivalent
(exit status 1) and named ``strobe_p``. The proof tool's own lines of these
runs are in ``tools/mutant_verdicts.txt``.

Killing tests
-------------

``tests/reset_strobe_tb.sv`` resets the partition eight times with
``strobe_in`` and ``valid_in`` held high through the reset and through the
edge that releases the registered reset. Mutant 11 loads the strobe of that
edge and lets it out of the partition with none sent, once after each reset,
so its run ends with 17 errors, while the RTL passes with 98 strobes out for
98 sent. The
earlier analysis holds that the top's reset pipeline keeps ``strobe_in`` low
in reset, and this was not checked here. At the partition's port the
difference is real.

``tests/track_wrap_tb.sv`` turns every subcarrier by a ramp of one eighth
of a fine step a symbol, with the threshold at 100, so that no subcarrier
ever turns and each accumulator runs past half a turn. In 6,000 symbols
each subcarrier has two to four symbols that leave R6 beyond half a turn
with an empty edge behind them. Symbols come in three slots of every five
edges. Mutant 108 wraps subcarrier 3's accumulator on the empty edge after
such a symbol, the filter then takes an offset a whole turn away, and the
outputs of subcarrier 3 leave the model's from edge 3282 on. The RTL passes.
At the top, the register file limits the threshold to 39, and in the base
revision the quadrant error is always 0. An accumulator then stays within
half a turn after a valid symbol, and the mutant is equal to the RTL there.
The test drives the partition's threshold port beyond the firmware's range.

Open mutants
------------

Mutant 16 changes the saturation only for ``product_i = -256``. That value
needs coefficients whose sum is at least 128, while the largest sum in the
fine table is 91 (49 and 42), and R2 only loads ``product_i`` after R1 has
loaded the coefficients from the table. Mutant 110 counts through each group
of eight in another order (0, 5, 2, 7, 4, 1, 6, 3, 8), holds the RTL's
count with bit 2 replaced by bit 2 xor bit 0, and reaches 100 first on edge
100 as the RTL does. Both mutants are therefore equal from reset and no test
can kill them. Both proofs ended after 300 s with no answer (exit status 2),
because the search found no relation between the registers. Mutant 16 needs
an invariant on the coefficient registers behind the clock gates of R1 and
R2, and mutant 110 needs a relation of two counters that is no pairing of
registers. A relation for mutant 110 written by hand in the proof tool's hint
format proved every step of the counter, but the proof of the mutated RTL
against its netlist stayed open. It is not part of the target, which prints
FAIL for both mutants.

Difference between the RTL and the specification
-------------------------------------------------

The RTL wraps ``base`` into half a turn at every edge, while the
specification (section "Refinement") and the partition model wrap it only on
an edge with ``v0`` and ``remove``. The two differ when a symbol leaves R6
with its accumulator beyond half a turn and no symbol enters R1 on that edge.
The RTL then takes a value a whole turn from the model's, and the filter
follows a different offset. This needs a threshold of 80 or more at the
partition's port, or a quarter turn from the quadrant error as in the pilot
revision. A first version of ``track_wrap_tb`` with random gaps failed on the
RTL itself for this reason (subcarrier 1 from edge 1361), which is why the
test keeps to a pattern of five edges. Neither the RTL nor the specification
was changed.

Not checked
-----------

* The top's hold of ``strobe_in`` in reset, on which the earlier analysis
  of mutant 11 rests.
* The mutants of the top's configuration (``jcpr_follow``).
* The proofs of mutants 16 and 110 with a longer budget than 600 s.
