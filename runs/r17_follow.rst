Follow: bursts of the laser walk
================================

In the simulator of ``make bench`` the ``laser`` run of release 1.0 (commit
0060a20) made 670 symbol errors on its one draw (seed 13) against 539 for the
refinement of commit 9f23bdd on the same draw. This record finds the cause in
a trace of that draw and compares the fixes that were tried. The change that
was taken is the follow ECO of release 1.1 (record r18).

Cause
-----

A copy of the release 1.0 testbench printed, for subcarrier 0 of partition
0, the phase that each symbol was sent with and the refinement's state when
the symbol reached R1. Errors come in two bursts, around cycles 1,380 and
3,357 of the walk. Angles are taken modulo a quarter turn, in degrees;
``track`` is in fine steps and ``acc`` (the store) in eighths::

   cycle  phase  estimate  angle  error  track  acc  give  rate
    1373  293.4     18      24.8   -1.4   3.50   54     0    73
    1379  284.3     18      27.0  -12.7   4.50   54     0    75
    1381  277.5      0      27.0  -19.5   4.25   54     0    71
    1383  273.5      0      27.0  -23.5  12.00   -2    -2    67
    1389  260.7      0      18.0  -27.3   8.38    0     0    55
    1405  261.3      0       4.5  -13.2   2.62    0     0    41
    1409  270.1      0       0.0    0.1   0.62    0     0    29

Before the burst the store held 54 eighths from an earlier upward step of the
estimate. The walk had since risen by itself, and the loop had followed it
with its own moves, so the angle no longer needed that step. When the walk
then fell by 30 degrees in 15 symbols, the estimate stepped down by one coarse
step (64 eighths) and the step was netted against the stale 54. Only 10
eighths were left to give back, so the angle moved by the loop alone (3/8 of
a fine step a symbol) while the learnt rate still pushed the old way, and the
error reached 27 degrees. The second burst is the same case the other way:
the store held -117 eighths of downward steps that the loop had followed, and
an upward step left -53, which gives nothing back while the offset lies below
the dead zone.

Fixes tried
-----------

Each was run on the release 1.0 testbench's draws in the simulator of ``make
bench``, with the model off (it follows release 1.0), on the laser seeds of
``make bench-compare`` and the runs ``steps``, ``slips``, ``ramp``,
``half``/``feedback``, ``core_reset``/``settle``, ``registers``/``delay``,
``workload``, ``gaps`` and ``stress``. Every run's own bounds passed in all
four; the table gives the symbol errors of the 200 kHz walk.

=================================================  =====  =====  ====  =====  ====  =====  =====  ============
Refinement                                         13     21     22    23     24    25     total  2 MHz total
=================================================  =====  =====  ====  =====  ====  =====  =====  ============
commit 9f23bdd (record r14)                        539    611    706   592    506   480    3,434  235,366
release 1.0                                        670    538    92    238    122   267    1,927  336,170
store drained by the loop's own moves              410    351    78    176    95    173    1,283  323,981
the same, giving back two fine steps a symbol      280    310    84    162    83    151    1,070  299,303
store restarted on a step against it               305    246    61    139    77    157    985    315,521
the same, restarted at one coarse step             305    246    61    139    77    157    985    316,466
=================================================  =====  =====  ====  =====  ====  =====  =====  ============

Draining the store by the loop's moves needs a register of the loop's last
move and an adder on the store in each refinement. The restart needs neither:
the store takes one coarse step in the new step's direction instead of the
netted sum, which costs a multiplexer in front of each store bit. It is also
the better follower here, and it keeps the give-back at one fine step a
symbol, so the specification's one-step bound and the model's check stay as
they are. The restart at one coarse step, rather than at the clamped step,
gave the same 200 kHz counts (a double step of the estimate is rare) and fits
the ECO with fewer cells, so it was taken. The 2 MHz walk stays worse than
with commit 9f23bdd's refinement; neither follows it.

What stays open
---------------

- These figures use the release 1.0 testbench's draws, which depend on the
  simulator. The figures of release 1.1 on the testbench's own generator, in
  both simulators, are in record r19.
