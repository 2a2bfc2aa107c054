Pilot revision
==============

The pilot revision uses known pilot symbols in the refinement's slip check.
It is made as a metal-only ECO on the base revision's final partition, after
the netlist freeze, in both speed grades, and both revisions ship. Only the
partition changes, and it keeps every cell in its place, its pins, macros,
power grid and clock tree. The base revision treats pilots as data.

Pilot positions
---------------

Pilots fall on every 32nd symbol of each subcarrier, staggered by two
symbols per subcarrier from the frame strobe. The position ``p`` of a valid
symbol is the number of valid symbols since the last valid symbol with the
strobe bit, counted modulo 32, so the strobe's own symbol has ``p = 0``. For
subcarrier ``k`` (0 to 15) the symbol at ``p = 2k`` is a pilot in both
polarizations. A frame may hold any number of valid symbols. A strobe on an
invalid cycle has no effect, and before the first strobe after a core reset
no symbol is a pilot.

Each pilot is a QPSK point on the outer 16QAM levels, ``(+-96, +-96)`` on
the 8-bit scale, taken from two bits of a PRBS-7 that restarts at every
strobe:

* The generator's state ``g`` (7 bits) takes ``1111111`` at a valid symbol
  with the strobe bit, and ``{g[5:0], g[6] xor g[5]}`` (the polynomial
  x^7 + x^6 + 1) at every other valid symbol.
* The pilot's I is -96 if ``g[0]`` is 1, else +96. Its Q is -96 if ``g[1]``
  is 1, else +96. Here ``g`` is the state that belongs to the pilot's own
  symbol.

Refinement with pilots
----------------------

The partition tracks the position and the generator in the refinement's
timeline, at edge 68 after arrival (R4), from the valid and strobe bits that
enter R4. All three registers reset to 0 (the position, the generator, and
the flag that a strobe has been seen since reset). On a pilot position of a
local subcarrier, its ``slip_ref`` register takes the quadrant of the pilot
point for both polarizations, and on every other symbol the base
revision's reference. The rest of the refinement is the base revision's
(see the specification, section "Refinement (edges 64 to 70)"). On a pilot
the two quadrant errors agree, so the check counts the quarter turns
decided since the pilot's angle was taken, and the quarter error ``e``
turns the subcarrier by one, two or three quarter turns, raises its slip
flag with that symbol, and steps its reference quarter ``rq``. The pilot
then leaves in the quadrant of the pilot point.

A subcarrier that is locked a quarter turn off the transmitted phase, and
whose tracked offset from the common estimate is small, shows no slip to the
base revision's threshold check. Its first pilot turns it back, however few
symbols after a turn it comes. A threshold turn that was right is kept by a
pilot that follows it, and a pilot that follows another pilot of its
subcarrier by 1 to 5 valid symbols (in frames of ``32 n + 1`` to
``32 n + 5`` valid symbols) counts the first pilot's turn. Note that a
threshold turn decided on the pilot's own symbol, where ``e`` is 0, stands
until the next pilot.

Metal-only ECO
--------------

The base partition of each grade carries spare cells beside each
subcarrier's slip-check registers ("Floorplan, clocking and power", section
"Spare cells"), and the pilot revision is made on them with metal and vias
alone. The base's final layout, fill included, keeps every cell in its
place, and you can approve the pilot format after the base's masks are made
at the price of the metal masks that the change needs. Both grades take the
same ECO, each on its own base layout: ``make eco-part eco-top`` for the
1.0625 GHz grade and ``make grade-pilot`` for the 1.125 GHz grade.

The pilot revision's RTL is synthesized with the base's choices of
structure, and that netlist stays the reference of the proof. The logic that
changes (the pilot tracker and the multiplexers in front of ``slip_ref``) is
cut from it at the base's register outputs and ports, mapped onto the pool's
cell types alone, and proved equal to the cut. Each mapped gate takes the
nearest free spare of its type, and the ECO connects it by the names of the
registers, so that only connections change. The new flip-flops are spare
flip-flops, already leaves of the clock tree and links of the scan chains.
The partition number comes from the spare buffers that the ``part_index``
pins drive in the base. A base cell that the change leaves without a load
stays in place with its output open. The spares are chosen for timing: each
mapped gate first takes the nearest free spare of its type, and then gates
move to other spares or trade places while an estimate of the latest
arrivals falls (35 ps a driver, 5 ps a load and 1.8 ps an um of net, as the
x1 spares drive at the slow corner). The mapping itself is built for 550 ps,
well below either grade's clock, since the logic that the subcarriers share
sits in one cluster and reaches the others over up to 60 um.

Only the nets whose pins changed are routed, on M2 and M3, in a session in
which every other net, clock nets included, is held as fixed special wiring.
A changed net keeps every shape of its wire that reaches above M3: the
shapes on a pin that left it are cut off, and so is each shape up to M3 that
then leads nowhere, while the vias up to M4 and their landings stay. A new
pin of such a net is joined to the kept wire on M2 or M3, and a net without
kept wire is routed whole. The ECO's wiring is then spliced into the patched
layout line by line, and the stage fails unless every held net has its old
shapes, every kept wire its shapes, every ECO net is one piece on all of its
pins, no new shape lies above M3, and the rule check of the result is clean.
Each pilot top is its base top's layout with the pilot partition's GDS
merged in, and the stage stops if the pilot partition's abstract differs
from the base's.

The ECO's netlist before layout is the base's synthesis with the mapped
logic spliced in under the names of its spares, and sign-off proves the
final layout equal to it and, by its rtl check, to the pilot RTL. Without
the base's choices, synthesis can build multipliers otherwise than the base
did (subcarrier 1's four in the 1.125 GHz grade), and their product bits
then stay undecided against the base's gates. The number of spares that the
ECO uses in each grade is measured by ``make check-spares-used`` and given
in ``README.md``.

ECO limits
----------

==========================  ==================================================
Item                        Limit
==========================  ==================================================
cells added, removed,       none, against the base's final layout
moved or resized
spares used                 at most 150 per partition
frozen                      cells and fill in their places, pins, ports,
                            outline, clock tree, and every shape on V3 to M6
layers that change          M1 (via landing pads only), V1, M2, V2 and M3
==========================  ==================================================
