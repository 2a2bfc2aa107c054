Proof of the metal-only pilot partition
=======================================

The 1.125 GHz grade's pilot partition is the base's final layout with 137
spare cells wired into the pilot logic (record r25). Until this record, the
proof tool's run of that layout against the pilot RTL (``make
equivalence-grade-pilot``) ended INCONCLUSIVE, at 900 s and at 2,700 s and
with the base synthesis's stages as extra hints. Its diagnosis named 17
registers of the layout with no partner: the spare flops that the ECO left
unused. This record decides the proof with three changes aimed at that
cause, and then tries the proof on copies with one mapped gate changed.

Every run below reads the same inputs: the netlist of the final layout
``build/flow-g1125-pilot/jcpr_part/final.odb`` with each used spare flop
named after the register it holds, and the reference and synthesis stages
of the pilot RTL, all from the build of run r26 (commit c506ac4). Runs 2
to 6 went at 4 threads, with another proof beside them, and run 7 by the
make rule at 8 threads, beside the runs on changed copies (3 threads
each).

Attempts
--------

==  ===========================================  ================================================  =======
#   Change                                       Verdict                                           Time
==  ===========================================  ================================================  =======
1   registers free (record r25)                  INCONCLUSIVE, no relation between the registers   900 s
2   the proof's setting for unread spare         refused before the search, with the reset         0 s
    registers                                    named and registers free, in each of three
                                                 modes: it needs a reset on every register,
                                                 which the data path's registers lack
3   registers compared one to one, each may      INCONCLUSIVE: "a port or a register's pin rests   104 s
    hold its partner's complement                on a register that has no partner", the 17
                                                 unused spare flops
4   the 17 unused spare flops taken out of a     INCONCLUSIVE, 70 points undecided                 892 s
    copy, registers free
5   3 on the copy of 4                           INCONCLUSIVE: the control rule saw a register     275 s
                                                 whose output reaches a scan input, a reader that
                                                 the RTL lacks
6   5 with the control rule off                  EQUIVALENT                                        268 s
7   6 by ``make equivalence-grade-pilot``        EQUIVALENT                                        305 s
==  ===========================================  ================================================  =======

Run 6 ended EQUIVALENT, its certificate checked, register by register, with
``scan_en`` held at 0, the control rule off, either polarity allowed for a
register, the 6 memory boxes compared at their pins, and 35,307 instances
of the candidate dropped (its verdict line is in
``tools/pilot_proof_lines.txt``).

The 35,307 dropped instances are the layout's fill and decap cells
(FILLER, FILLERxp5 and DECAPx1 to DECAPx10), which have no pins but supply.
Both designs hold 4,159 registers, every one of them paired, and all 185
outputs and 716 memory pins are compared.

Why the unused spare flops can go
---------------------------------

An unused spare flop has its D input tied low, and its output reaches,
through buffers, inverters and hold cells, only the SI input of the next
flop in its scan chain. With ``scan_en`` at 0, as in the functional mode and
in the proof, every scan flop loads D and reads nothing at SI, so such a
flop cannot change a register or an output. ``scripts/drop_unused_spares.py``
checks this for every flop that still bears a spare name, follows each
output through single-input cells, and fails if it reaches any pin other
than SI or the ``scan_out`` bus. It then drives each removed flop's output
net from a tie cell. The make rule also holds the count to 17, the pool's
32 spare flops less the 15 that the ECO takes. On a copy in which one spare
output also drives an AND gate, the script stops::

  spare_c0_SDFHx1_7: output reaches probe_reader/A (AND2x2_ASAP7_75t_R)
  1 spare flip-flops cannot be dropped: a functional pin reads them

The control rule is off in runs 6 and 7, so the proof does not look for
glitches on clocks and resets that the layout adds. The layout's clock gates
are the library's ICG cells, and sign-off times the clock and reset nets of
the same layout. The proofs of the other partitions keep the rule as a
best-effort guard in their free-register mode.

Copies with one mapped gate changed
-----------------------------------

The same job ran on copies of the netlist of run 6 with one gate of the
mapped logic turned into another type (``scripts/swap_mapped_gate.py``). In
each run the proof found the copy different at register inputs and named
the changed gate, but ended INCONCLUSIVE, not NOT EQUIVALENT, each in 120
to 191 s:

==================================  ============================  ===============================================
Gate                                Change                        Verdict, first suspect
==================================  ============================  ===============================================
``spare_c0_NAND2x1_0``              NAND2 to NOR2                 INCONCLUSIVE; the gate, as one
                                                                  that should give the complement
                                                                  of ``u_pilot.symbol_position[3]``
``spare_c1_INVx1_0``                INV to BUF (D of              INCONCLUSIVE, the inverter's neighbours in the
                                    ``u_pilot.position[2]``)      position logic
``spare_c0_AOI21x1_0``              AOI21 to OAI21 (D of          INCONCLUSIVE, the gate and
                                    ``u_pilot.framed``)           ``u_pilot.framed``'s data
``spare_c0_XNOR2x1_0``              XNOR2 to XOR2                 INCONCLUSIVE; the gate, as one
                                                                  that should give the complement
                                                                  of the RTL's ``_390_[4]``
==================================  ============================  ===============================================

Each ended INCONCLUSIVE: no run from reset was found that reaches a case
in which the two designs part, and time ran out early
(``tools/pilot_proof_lines.txt`` holds the lines).

For ``u_pilot.framed`` the difference needs the registered reset, the
valid bit and the strobe bit of the refinement's entry stage, all three at
1. These arrive from the ports through the 63-edge valid and strobe delay
line, and the symbols through the memories, so no run that the proof tool
tries reaches them. Naming the reset, a budget of 3,600 s, and a step budget
gave the same verdict. ``make equivalence-grade-pilot-negative`` requires
NOT EQUIVALENT on the first of these copies and fails, as
``signoff/pending`` lists.

Not checked
-----------

* The copies were not tried in the proof's free-register mode, since the
  unchanged netlist is undecided there.
* No run of the layout through the 63-edge delay line with a changed gate
  was simulated here.
