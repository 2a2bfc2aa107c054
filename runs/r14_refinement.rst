Refinement: following the common estimate again
===============================================

The refinement of commit 42486b1 removed every step of the common estimate
from the tracked offset, so its angle moved only by the tracking loop (at
most 3/8 of a fine step a symbol). After the ``feedback`` run's fast phase
ramp a tracker could sit in a decision-directed false lock about 29 degrees
off for 900 cycles or more, under the slip threshold, with a symbol error
rate of 0.32 over 300 cycles of held phase. The RTL freeze was reopened for
the refinement alone; the specification's section "Phase following" states
the design and its bounds. Figures are from the bench in the simulator of
``make bench`` unless marked sign-off (the other simulator, whose random
draws differ).

First version: steps given back within a few symbols
----------------------------------------------------

Commit 6371621 gave every removed step back through a store, a quarter of
the outstanding amount a symbol, at most one fine step, with a learnt rate
and a pull toward the estimate. Sign-off's bench (run jcpr_part.full)::

  fail run/test=steps,seed=10: BENCH FAIL, after: phase: symbol error rate
       0.00069 over 48000 symbols

This is the halfway case of the second review: the phase lies between two
test angles and the estimate toggles between them, here in dwells of about
50 symbols, each of which the store followed in full. Commit b8bb49f gives a
stored step back only while the offset lies beyond the dead zone (33
eighths, just over half a coarse step) on the side that the step left it,
at most one fine step a symbol. A toggle leaves the offset within half a
coarse step of either angle, so it moves the angle not at all, and the
halfway case returned to 0 errors. The adjustments of a symbol now join the
accumulator with the next one, which keeps them off the R6 path (synthesis
estimate 6 ps to spare, as before the change).

Second version: the learnt rate carried a turned subcarrier on
--------------------------------------------------------------

With b8bb49f the ``slips`` run failed: subcarriers 0, 1, 2, 6 and 9 flagged
one slip instead of two, and 15 flagged two of four. A subcarrier held off
the estimate learnt a rate that cancelled the pull; after its turn the rate
and the pull pushed the same way against the loop, at 5 eighths a symbol
against 3, so it lost its new offset and never turned back. Commit 0d7ae9e
restarts the rate from 0 on a threshold turn, as the pull's filter already
did, and ``slips`` passes.

Results
-------

Laser phase walks at h = 5 (``laser``; 200 kHz and 2 MHz combined linewidth
after "Laser Phase Noise Effects and Joint Carrier Phase Recovery in
Coherent Optical Transmissions With Digital Subcarrier Multiplexing",
section "DEPN and J-CPR"), errors in 128,000 symbols on the same draws
(``make bench-compare``):

======  ================  ================  ================  ================
Seed    200 kHz, new      200 kHz, 9f23bdd  2 MHz, new        2 MHz, 9f23bdd
======  ================  ================  ================  ================
13      670               539               58,819            43,732
21      538               611               69,026            58,260
22      92                706               27,577            3,425
23      238               592               26,584            2,599
24      122               506               78,162            66,319
25      267               480               76,002            61,031
total   1,927             3,434             336,170           235,366
======  ================  ================  ================  ================

In sign-off's simulator seed 13 gave 146 errors (SER 0.00114) against the
earlier refinement's 536. Over the six seeds the new refinement makes 44%
fewer errors at 200 kHz; on seed 13 of this simulator it makes 24% more,
in two bursts where the walk moved faster than stored steps come back (one
fine step a symbol) and the loop's 3/8, and the angle error reached about
28 degrees. At 2 MHz neither design follows the walk, and the new one is
worse in total (SER 0.438 against 0.306).

Phase ramps (``ramp``, seed 14, 2,200 counted symbols a segment):

=======================  =============  =============
Ramp                     0d7ae9e        9f23bdd
=======================  =============  =============
1 fine step a symbol     0              59
1.25                     1              2,790
1.5                      1,320          7,972
=======================  =============  =============

The largest ramp with no errors on eight seeds is 9 eighths of a fine step a
symbol (2.53 degrees, about 7.5 MHz of offset); the specification states one
fine step a symbol (6.6 MHz).

Other bounds, sign-off run jcpr_part.full:

===========================================  ========================
Case                                         Figure
===========================================  ========================
last error after the feedback ramp's hold    2 symbols (bound 400)
halfway case (``steps``)                     0 errors
last error after a reset in traffic, phase   35 symbols (bound 72)
0.4 to 0.6 of a coarse step off an angle
``delay`` at h = 0, phase 0.4 of a coarse    0 errors
step off an angle (seed 5)
0.02 rad a symbol walk                       0 errors
===========================================  ========================

Seen to fail on commit 42486b1's refinement: the laser limit on five of six
seeds, with slip flags on two; every ramp segment (35,269 errors at one fine
step a symbol); the hold bound (7,119 errors after it). The reset run fails
on commit 9f23bdd and on a copy that never settles; the model's one-step
check fired on two altered copies of the model.

What stays open
---------------

- In the simulator of ``make bench`` the ``laser`` run (seed 13) fails its
  limit, SER 0.00523 (670 errors) against 0.00447, the earlier refinement's
  mean over six seeds; it passes in sign-off's simulator. The run stays in
  as a miss.
- The 2 MHz walk is worse than with the estimate-following refinement.
- The same-draws comparison runs only in ``make bench-compare``, not in
  sign-off or CI.
