Pilot revision
==============

The pilot revision uses known pilot symbols in the refinement's slip check.
It is made as an ECO on the base revision's routed partition, after the
netlist freeze, and both revisions ship. Only the partition changes, and it
keeps its pins, macros, power grid and clock tree. The base revision treats
pilots as data. In release 1.1 the base revision is itself the follow ECO on
release 1.0's partition, and the pilot ECO runs on it, so the pilot revision
carries the follow change as well (``doc/handoff.rst``, section
"Revisions").

Pilot positions
---------------

Pilots fall on every 32nd symbol of each subcarrier, staggered by two
symbols per subcarrier from the frame strobe. The position ``p`` of a valid
symbol is the number of valid symbols since the last valid symbol with the
strobe bit, counted modulo 32, so the strobe's own symbol has ``p = 0``. For
subcarrier ``k`` (0 to 15) the symbol at ``p = 2k`` is a pilot in both
polarizations. A strobe on an invalid cycle has no effect, and before the
first strobe after a core reset no symbol is a pilot.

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
point for both polarizations, and on every other symbol the decision of
``r`` as in the base revision. The rest of the refinement is unchanged: the
quadrant error ``qe`` between the derotated symbol and the pilot point
turns the subcarrier by one, two or three quarter turns, raises its slip
flag with that symbol, and steps its reference quarter ``rq`` (see the
specification, section "Refinement (edges 64 to 70)").

A subcarrier that is locked a quarter turn off the transmitted phase, and
whose tracked offset from the common estimate is small, shows no slip to the
base revision's threshold check. Its first pilot turns it back.

ECO limits
----------

==========================  ==================================================
Item                        Limit
==========================  ==================================================
cells added                 at most 150 per partition, against the ECO's start
cells moved                 at most 1% of the partition's cells, against the
                            ECO's start
frozen                      macros, pins, power grid, clock tree
new flip-flops              on existing clock leaf nets and scan chains
==========================  ==================================================
