ECOs of release 1.1
===================

Release 1.1 carries the follow change (record r17) in both revisions. It is
made as two ECOs in a chain: the follow ECO on release 1.0's routed partition
gives the base revision, and the pilot ECO on the follow partition gives the
pilot revision. Release 1.0's RTL and scripts stay as they are, so that make
rebuilds the start of the chain.

Counting the cone first
-----------------------

The pilot ECO's script copies every gate in the fan-in of each changed
register down to registers and ports. The follow change alters the store
(8 bits) of each of the four refinements. ``make follow-cone`` synthesizes
the patched RTL and walks back from the stores' data inputs, taking a base
net wherever an SMT solver proves it equal to the new netlist's net
(``scripts/eco_match.py``)::

   eco_match: 32 changed registers, 281 nets taken from the base,
              415 gate outputs to copy, 36 candidates not proven

Synthesis had folded the new multiplexer into the store's adder and
saturation, so nearly the whole give-back cone would have been copied, far
over the 150 cells allowed.

Spliced logic
-------------

The store's new data input equals the base's own wherever the store does not
restart: ``d_new = (load and against) ? restart : d_base``. The follow ECO
therefore synthesizes this restart logic alone (``flow/eco/follow_logic.sv``),
from the QN outputs of the stores, the steps, the settle counter and the
valid and reset registers, and splices it in front of each store's existing
data input (``scripts/eco_splice.py``, port map
``flow/eco/follow_ports.txt``). The ECO script takes every gate of the
spliced netlist that the layout holds by name from the layout, so only the
restart logic is placed and routed. Every base gate is kept.

A first version restarted at ``clamp(64 du, 127)`` and was synthesized with
a tight delay on the data path: 100 cells, and the ECO's setup repair added
59 more (159, over the limit). Restarting at one coarse step gave the same
laser figures (record r17), and built for area the logic has 74 cells, with
one AND, OR or AO gate between each base data input and its flop.

=======================================  ============  ============
Stage (flow figures)                     Follow ECO    Pilot ECO
=======================================  ============  ============
start                                    1.0 hold      follow hold
gates of the new logic                   74            80
new flops                                0             15
port and scan buffers                    0             3
cells added by the ECO's repair          35            0
cells added by the hold stage            0             8
cells added in all (sign-off)            109           106
base cells removed                       0             2
base cells moved                         0             0
nets rerouted                            228           144
slow setup WNS after the ECO (flow)      12.8 ps       12.4 ps
fast hold WNS after the ECO (flow)       10.5 ps       10.5 ps
=======================================  ============  ============

The release 1.0 partition reads 22.8 ps of setup in the flow's own timing.
The restart gate sits on the store's path, which was among the slower ones,
so the ECO's repair sized and buffered the new cells (the base's are held)
until the estimated slack was met. The hold stage after the pilot ECO may touch only
the ECO's own cells and nets, and it sized or added 11 there to hold its
8 ps margin, 8 of them new. The pilot revision's total against the 1.0 base
is 215 cells added, 2 removed and none moved; each stage is held to 150
cells and 1% moved against its own start.

Sign-off of the ECO layouts before the release run, with
``--only`` of the logic and timing checks (runs ``try_follow_part`` and
``try_pilot_part``, not kept):

================================  ==================  ==================
Check                             jcpr_part_follow    jcpr_part_pilot
================================  ==================  ==================
equiv, rtl, structure, frozen     pass                pass
slack: setup, hold                +21.2 ps, +10.2 ps  +21.1 ps, +10.2 ps
electrical, clocks, ir            pass                pass (ir not run)
================================  ==================  ==================

The whole sign-off of every configuration is in the release run's record,
r19.

What stays open
---------------

- The store restart throws away what was stored, up to 127 eighths, and a
  step of two or more coarse steps against the store restarts at one. No
  bench figure reports how often a restart happens; the model's
  symbol-by-symbol comparison fails in seven runs when either the RTL or the
  model lacks the change, which shows that the runs reach it.
- The ramp of 12 eighths of a fine step a symbol, beyond the specification's
  bound, makes 1,469 errors against release 1.0's 1,131 on the same draw
  (commit 9f23bdd: 8,055).
