Accumulator wrap of the refinement
==================================

The refinement's RTL wrapped the accumulator base into half a turn on every
edge, while the specification (section "Refinement") and the partition model
wrap it only on an edge that takes a new estimate and removes its step. The
difference was found with the mutant work (record r21) and left open there.
This record shows the case with firmware-legal settings, the change that
the 1.125 GHz grade takes, and why the 1.0625 GHz grade keeps its RTL.

The case
--------

``tests/wrap_edge_tb.sv`` drives one partition beside the partition model
of the same revision and compares every output in every cycle. With the
pilot revision at threshold 39, it walks subcarrier 2 of partition 1 to a
tracked offset of +317 eighths, lets an estimate step of -5 (a quarter
turn) enter R1 while a pilot with quadrant error 1 and candidate +3 leaves
R6, so that the accumulator reaches +640 eighths with no threshold turn.
On the next edge a valid symbol is at R6 and none enters R1. The RTL takes
-640 and the model +640, and the symbol turns the other way::

  phase: cycle 217: offset 317 eighths, a step of -5 entering R1 and the pilot leaving R6 with quadrant error 1 and candidate 3: base 637
  phase: wrap edge at cycle 218, subcarrier 2: accumulator 640 eighths, a symbol at R6 and none entering R1
  ERROR: cycle 218: subcarrier 2: sym_out 9bf49bf4, model 650c650c
  phase: first mismatch at cycle 218, subcarrier 2
  phase: 85 errors
  WRAP EDGE FAIL

In the base revision the pilots are data and the quadrant error is always
0, so the same edge needs a threshold of 80 or more, which only the
partition's port takes (the register file clamps to 20 to 39). At 80 the
symbol is turned by a quarter and flagged where the model does not turn it
(``sym_out`` 0c9b against 650c, ``slip_out`` 1 against 0), also at cycle
218. At 100 and 127 the first mismatch comes at cycle 227.

The change
----------

``eco/wrap_rtl.patch`` adds ``angle_valid && remove_steps`` to both wrap
conditions, so any other edge takes the accumulator as it is. It applies
after the follow patches and before the pilot patches, which apply after it
unchanged (offset 17 lines). The 1.125 GHz grade's sources of both
revisions carry it.

Gating the wrap changes the next state of ``track``, ``qc`` and every bit of
``sym_out`` through the R1 and R6 logic, several hundred cells, so it
cannot be an ECO within the 150 cells of release 1.1's partitions. Release
1.1 keeps its RTL, and the two runs that fail on it are listed in
``signoff/pending`` (``wrap_edge_1_1_pilot``, ``wrap_edge_1_1_base``).

``make test-wrap``, run on commit bdb34f8:

===========================  ==========  =====================================
Sources                      Threshold   Result
===========================  ==========  =====================================
1.125 GHz base               39          pass
1.125 GHz base               80          pass
1.125 GHz pilot              39          pass
release 1.1 pilot            39          fails at cycle 218, subcarrier 2
                                         (listed)
release 1.1 base             80          fails at cycle 218, subcarrier 2
                                         (listed)
===========================  ==========  =====================================

The target passes only when the three grade runs pass and both release 1.1
runs fail on the wrap edge that the testbench reports. It failed with grade
sources that lack the patch (the runs at 80 and the pilot run) and gave "no
verdict" on every run with a testbench that does not compile.
``make test-wrap-netlist`` runs the same test on a partition netlist with
the kit's cell models: the grade's final base netlist passes at 39 and 80,
and its metal-only pilot netlist passes at 39.

The grade's comparison at 941 ps
--------------------------------

With the patch, the grade's sources still give release 1.1's ``FIGURE``
lines, cycle count and stimulus checksum included, in all 23 bench runs
(11 base, 12 pilot), because no bench run reaches the wrap edge. The wrap
test is the one place where the grades differ.

Area and the worst placed path
------------------------------

A first form of the patch, which nested the whole wrap under the condition
and assigned ``base`` twice, synthesized 28.9 um2 larger than release 2.0
(4,450.4 against 4,421.5 um2) and placed the partition with its spares at
50.17%. The form above synthesizes to 4,431.6 um2, and the partition places
at 49.97% with the pool (record r24). The worst placed path through
``pending`` into ``sym_out``, release 2.0's worst at +5.3 ps, is at
+20.0 ps with the patch, so the implementation needed no change for it.
