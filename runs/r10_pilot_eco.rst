Pilot revision by ECO
=====================

The pilot revision (``doc/pilot_revision.rst``) is made as an ECO on the
base's routed partition. The RTL change is ``eco/pilot_rtl.patch``: a pilot
tracker of 15 registers (position since the strobe, PRBS-7, the flag that a
strobe was seen, the registered partition number) and a multiplexer in
front of each of the 16 slip reference registers. ``make eco-part`` applies
the patch to a copy, synthesizes it, and runs ``flow/lib/eco.tcl`` on the
base's ``hold.odb``: it copies the fan-in cones of the changed registers from
the new netlist into the database, removes the base logic left without
loads, hangs the new flops on existing clock leaf nets and puts them into
an existing scan chain, legalizes them with every other cell locked, and
reroutes the touched nets. The base's hold, final, GDS and view steps
follow. The pilot top is the base top merged with the pilot partition's GDS.

First trial
-----------

The first trial left the partition number unregistered from its port to the
slip references, six gate levels. Setup missed by 137 ps before repair, and
sign-off's equivalence of the layout to the resynthesized RTL ended
undecided on nine bits of an untouched multiplier
(``g_refine[2].u_refine.product_q[9..17]``), which the new synthesis had
built differently from the base's. Registering the partition number in the
pilot tracker (two flops) took the new logic off the critical path; the
resynthesis then built the multipliers as in the base, and equivalence was
proved.

Hold and the cell budget
------------------------

On the clean rebuild, the two new port registers missed hold by 9.4 ps
(slow) and 4.4 ps (fast) after routing, and the base's hold stage then added
199 cells, most on base paths that it pads below its margin: sign-off's
goal read ``cells_added: 280 (at most 150)``. After an ECO the hold stage now
marks every cell and net outside the ECO dont_touch, and its repair added 6
delay cells on the two new nets.

===============================  ===========  ==========
Figure                           Limit        Result
===============================  ===========  ==========
cells added                      150          101
cells removed                    n/a          2 inverters
cells moved                      1%           0
nets rerouted                    n/a          144 + 8
router violations                0            0
setup, slow (flow report)        0            +23.0 ps
hold, fast (flow report)         0            +8.6 ps
===============================  ===========  ==========

The pilot bench (``eco/pilot_bench.patch``, ``make bench-pilot``) adds the
pilot points to every frame and the run ``pilots``, which passes on the
pilot RTL and fails on the base RTL (subcarriers not flagged at their first
pilot, error rate 0.94 against the transmitted quadrants). Sign-off figures
of both pilot configurations are in ``r11_signoff.rst``.
