The 1.125 GHz grade
===================

The grade lays out release 1.1's base sources (release 1.0's RTL with the
follow patch) at 888 ps from synthesis on, in the outline, macro places,
pins, bumps and supply grid of release 1.1. Its pilot revision is the pilot
ECO of release 1.1 on the grade's routed partition. Four steps decided the
result, each judged at placement or in a sign-off run of the timing checks
before the next layout. All figures are from commits a9ea25b to f12025e and
the runs named below; the flow runs at 8 threads.

Synthesis at 888 ps
-------------------

The first grade netlist, built at the default effort, met 888 ps by
synthesis's own estimate with 4,492 um2 of cells, 0.4% more than at 941 ps.
The partition then placed at 50.2% of the outline's core, over the
specification's 50%, so faster gates had to be paid for elsewhere::

  synthesis: 26,284 cells, 4,136 of them registers, 4,492.1 um2, the 888 ps clock met with 2 ps to spare
  PASS utilization    50.2% of 10045 um2 (band 45 to 55%)

The cause is the harder clock, not the layout, so the fix went into
synthesis: a grade other than 1.0625 GHz synthesizes at high effort, which
searches further for the same clock (``tools/synth.tcl``, commit f9a41ac).
The netlist shrank by 1.6% with the clock still met, and the partition
placed at 49.4%. The worst path at placement of each class, from the
placement report ``place_classes.rpt`` (20,000 paths, one an endpoint, the
final port split of 490 and 370 ps; "before" is the default effort on the
same split, which placed at 50.0%):

==================  ==============  ==============  ==========================================
Class               Before (ps)     After (ps)      Worst path after
==================  ==============  ==============  ==========================================
refinement          +9.9            +5.3            ``u_refine.pending[0]`` to ``sym_out[18]``
search lanes        +33.1           +35.3           ``sym_p[109]`` to ``u_lane.y[26]``
metric alignment    +146.6          +68.0           ``u_align.aligned[10]`` to ``metric_out[18]``
symbol bus          +176.6          +101.8          ``u_symbol_delay.wp[0]`` to ``wp[5]``
memories            +168.8          +140.1          ``wp[0]`` to a symbol memory's ``raddr_in``
ports               +164.8          +164.1          ``strobe_out`` register to its pin
==================  ==============  ==============  ==========================================

The worst hundred paths at placement are all in the refinement, between the
macro columns, with ideal clocks and estimated wires. The high-effort
netlist gives up 4.6 ps there, and the layout wins it back: the routed
partition signs off at +34.7 ps of setup.

West inputs of the top
----------------------

The first grade top signed off with one miss, a west input, while its hold
stood far above the margin (run ``jcpr_g1125.slack1``)::

  fail setup/func/SS: -0.012144 ns (at least 0), eq_sym[361] to sym_w[361]$_DFF_P_/D
  figures: period_ns=0.888 setup_slack_ns=-0.012144 hold_slack_ns=0.012109

The path held three hold cells (HB3xp67 and two HB1xp67, 147 ps at SS),
and sign-off read its hold at +32.0 ps at FF. Across the 514 west inputs the
worst hold was +14.5 ps, so the window between setup and hold was wide
enough, and the hold cells were too many. They came from the hold repair on
the global routes, where the clock wires at the west port registers read
tens of ps off their extracted value (the top's clock settings already say
so for the repair behind the tree). In the other grade the 19 ps that the
west inputs have in addition hid this.

The grade's top therefore repairs hold only once, in the hold stage on the
detailed, extracted routes (``flow/g1125/jcpr_clock.tcl``). That stage adds
3,307 cells instead of 1,187, and the global route stage none. Run
``jcpr_g1125.slack2`` then read the west inputs at +10.3 ps of setup (the
worst of the class, ``eq_sym[182]``) and the top's hold at +12.7 ps at FF::

  fail setup/func/SS: -0.00224 ns (at least 0), scan_in[14] to u_part3/scan_in[2]
  figures: period_ns=0.888 setup_slack_ns=-0.00224 hold_slack_ns=0.012744

==============================  ================  ================
West inputs, sign-off           Before            After
==============================  ================  ================
worst setup (SS)                -12.1 ps          +10.3 ps
worst hold (FF), top            +12.1 ps          +12.7 ps
hold cells in the hold stage    1,187             3,307
==============================  ================  ================

The top's classes at placement did not move with this fix, which acts after
the clock tree. Its placement report, with ideal clocks and estimated wires::

  memories           152 paths, worst    -5.6 ps, u_window.u_hist0.u_macro/rdata_out[24] to u_window.window_sum[53]$_SDFF_PP0_/D
  west_inputs        514 paths, worst   150.2 ps, eq_strobe to strobe_w$_SDFF_PP0_/D
  east_outputs      1590 paths, worst   219.9 ps, dm_valid$_SDFF_PP0_/QN to dm_valid
  metric_sum         367 paths, worst    34.2 ps, u_part0/metric_out[30] to u_joint_sum.pair_sum[42]$_SDFF_PP0_/D
  window             279 paths, worst   105.6 ps, u_apb_slave.address[8]$_DFFE_PP_/QN to u_window.window_sum[66]$_SDFF_PP0_/D
  minimum_unwrap     238 paths, worst    42.8 ps, u_unwrap.idx[2]$_SDFFE_PP0P_/QN to u_unwrap.quad[1]$_SDFFE_PP0P_/D

The history memory's read into the window sum is the only class below zero
there, by 5.6 ps with the memory's 10% derate; the tree and the repair
behind it closed it, and it is not among sign-off's worst paths. The west
inputs, the worst class in sign-off, stand at +150 ps at placement, since
their window is set by the clock tree and the hold cells, not by the
placement.

No shorter insertion delay at the port registers was needed. The top's
registers stay clocked the partition's insertion delay after the partition
pins, as in the other grade.

Scan chains in func
-------------------

The remaining miss was a partition's scan chain, which runs from a north
port straight into the southern partition. In ``func`` the scan ports carry
no data and are timed only so that no path is left untimed, at half a
period in the other grade (444 ps here). The wire from the north edge to
the southern partition takes four BUFx12f repeaters and about 150 ps at SS,
and the partition's timing view asks for the rest. The grade's constraints
now give a scan port the top's share of a partition port wire less that
wire, 340 ps, as ``doc/floorplan.rst`` derives. The specification budgets
scan ports in ``shift`` only, where they keep 5 ns.

Port wire split
---------------

The 860 ps between a top port register and a partition port register were
first split 445 and 415 ps, in proportion to the other grade. Placed timing
of both levels showed the partition needing at most 263 ps of its 415 ps,
while the top's tightest partition-port paths are the metrics that enter
its sum logic (+58 ps at placement). The split is now 490 ps for the top and
370 ps for the partition (``doc/floorplan.rst``).

Pilot ECO
---------

The pilot ECO of release 1.1 runs on the grade's routed partition from its
``hold.def``, with its setup repair held to paths through its own cells and
every base net untouched (``flow/g1125/eco_pilot.tcl``). On the first grade
base, before the base's margin was settled, it added 93 cells. On the final
base::

  eco: worst setup slack 37.0 ps through the new cells on estimated wires, base nets held
  eco: 92 cells added, 1 removed, 132 nets rerouted

The removed cell is the base's hold cell in front of a slip reference
register (``hold3914`` before ``g_refine[2].u_refine.slip_ref[1]``), which
drives nothing once the pilot multiplexer takes its place. Sign-off counts
93 cells added (with the scan link buffer of the hold stage), 1 removed and
none moved.

Result
------

Whole sign-off runs of the final layouts, with ``--record``:

===========================  =======  ======  ======  ======  ======  =====  =====
Configuration                Setup    Hold    Drop    Die     Cells   Added  Moved
===========================  =======  ======  ======  ======  ======  =====  =====
``jcpr_part_g1125``          +34.7    +9.3    0.74%   10,499  28,509
``jcpr_part_g1125_pilot``    +34.1    +9.4    0.74%   10,499  28,601  93     0
``jcpr_g1125``               +28.5    +11.0   1.41%   61,288  10,916
``jcpr_g1125_pilot``         +28.5    +11.0   1.42%   61,288  10,916  0      0
===========================  =======  ======  ======  ======  ======  =====  =====

Setup is the worst at SS and hold the worst at FF, in ps, over both modes;
the drop is the worse rail against the grade's 1.2% and 1.8% shares; the
die is in um2 against the goals of 10,500 and 65,300 um2; cells are placed
cells. All four ended SIGNOFF PASS. With the final split the tops' worst
paths are still west inputs (``eq_sym[58]`` to ``sym_w[58]``, +28.5 ps),
and the top's hold is +11.0 ps at FF.

Not done: no timing patch of the RTL was needed, so none was made, and the
pilot patch applies as it is. The port registers' insertion delay was not
shortened, since the west inputs closed without it.
