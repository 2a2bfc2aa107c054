Sign-off of both revisions on one clean rebuild
===============================================

``build/flow`` and ``build/flow-eco`` were emptied and rebuilt by ``make
gds-part abstract-part gds-top eco-part eco-top`` from the scripts of commit
d34ebd8 (RTL of commit 42486b1; nothing under ``flow/``, ``rtl/`` or
``constraints/`` changed after it). Each configuration then ran whole, with
``--record``, at commit ac2187b.

Report lines::

  SIGNOFF PASS jcpr_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS jcpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS jcpr_part_pilot: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS jcpr_pilot: 30 passed; not applicable: antenna, rebuilt, faults, record

The first whole runs of the two tops were started while their partitions'
runs were still writing, and failed power, ir and levels with "macro.report:
there is no file build/signoff-runs/jcpr_part.full/report.json"; the pilot
top's configuration also still fed the old M9 points and refused the base
top's final layout as its frozen start. Both tops were run whole again after
the fixes (commits 5f02f44 and ac2187b).

================================  ==============  ==============  ==============  ==============
Figure                            jcpr_part       jcpr            jcpr_part       jcpr
                                  (base)          (base)          (pilot)         (pilot)
================================  ==============  ==============  ==============  ==============
setup slack, SS (func)            +28.9 ps        +9.5 ps         +28.9 ps        +9.5 ps
hold slack, FF                    +6.8 ps         +12.2 ps        +6.9 ps         +12.2 ps
setup slack, SS (shift)           +4704 ps        +137.3 ps       +4704 ps        +137.3 ps
static IR drop (worst net)        0.77%           1.43%           0.77%           1.44%
power on the workload             67.3 mW         292.5 mW        67.4 mW         292.8 mW
clock latency, skew               268 ps, 18 ps   537 ps, 45 ps   268 ps, 18 ps   537 ps, 45 ps
synthesized cells                 24,203          5,080           24,524          5,080
placed cells                      27,214          11,693          27,311          11,693
router violations, DRC, LVS       0, clean        0, clean        0, clean        0, clean
coverage (lines, branches)        100%, 100%      100%, 100%      100%, 100%      100%, 100%
mutants (all, control)            86.7%, 90%      96.7%, 100%     90%, 90%        96.7%, 100%
ECO: added, removed, moved        n/a             n/a             99, 2, 0        0, 0, 0
================================  ==============  ==============  ==============  ==============

The project's own checks on the same layouts (``make checks``): reset X
PASS; scan shift PASS on both revisions (20 chains, 17,578 scan flops in the
base and 17,638 in the pilot revision); flat timing PASS at both corners
(slow +16.5 ps setup and +27.8 ps hold, fast +151.7 ps setup and +10.4 ps
hold, down from -2.7 ps in r06); targets PASS but for the port registers'
clock skew against the tree's own 25 ps bound (46.7 ps slow, 27.6 ps fast),
which stays on the pending list. Sign-off's own port skew check passes at
both levels (top 27.9 ps against 47 ps).

The top's setup slack is held by the west inputs (``eq_sym[336]`` to
``sym_w[336]``), whose hold buffers from the routed repair stand in the
612 ps input budget's path.
