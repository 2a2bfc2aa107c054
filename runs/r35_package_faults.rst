Faults of the package
=====================

With ``fine_sin(31)`` at 59 instead of 60 in ``rtl/jcpr_pkg.sv``, every
bench run and every step of CI passed at commit 38c52dc. The bench's model
imports the same package as the design, so it rotated by the same wrong
entry, and the comparison at the ports had nothing to find. No RTL changes
in this record, and the bench's own files stay as they are.

The probe
---------

Each of 30 one-line changes of the package (each of its 28 figures once,
and one entry of each angle table) ran in the 12 bench runs of
``design.json`` on the sources of commit 38c52dc, with ``make bench``'s
simulator command. Thirteen of them failed one run or more: ``ANGLES``,
``PHASE_FIELD_W``, ``EST_STEPS``, ``FINE_STEPS``, ``QUARTER_FINE``,
``TRACK_FRAC``, ``HALF_MAX``, ``DELAY_MAX``, ``THRESHOLD_MIN``,
``HALF_RESET``, ``SYMBOL_DELAY``, ``SETTLE_EDGES`` and ``BLOCK_LATENCY``.
The other 17 passed every run. They are the patches in ``tests/faults``.
The probe itself was a scratch script and is not kept. The 17 survivors,
which make the committed test, are.

The checks
----------

``tests/jcpr_spec_pkg.sv`` gives every figure of the package by the rule
for N in the specification (sections Notation, Phase feedback, Refinement
and Sizes and latencies) and in the interface (section Registers), and the
angle tables by their definition,
``round(64 cos(j * 90/(8N) degrees))`` and the same with sin. Two checks use
it (commits 4f89de2 and 3ba7dee):

* the package check (``tests/package_tb.sv``) compares the 28 figures and
  the 80 table entries of the design's package with it;
* the specification's model is a copy of the bench's model that imports it
  instead of the design's package, and ``make bench-spec-model`` runs every
  bench run of ``design.json`` on the RTL against that copy.

``make package-faults`` runs both on ``rtl/`` and then applies each fault
to a copy of the RTL. The package check must fail on each fault, and where
``tests/faults.mk`` names a bench run, that run on the specification's
model must fail with the named port error.

Results
-------

``make package-faults`` at commit 3ba7dee passed in 11 s. The RTL passed
the package check (108 of 108) and all 12 runs on the specification's
model. Each fault against the 12 runs on the two models:

=========================  ==============================  ===========  ============================================  ==============
Fault                      Change                          Own model    Specification's model                         Package check
=========================  ==============================  ===========  ============================================  ==============
``fine_sin_31``            59 instead of 60                12 pass      8 fail (``dm_sym``, slips from cycle 172)     FAIL
``fine_cos_12``            56 instead of 57                12 pass      9 fail (``dm_sym``, slips from cycle 549)     FAIL
``metric_w``               floor(48/N) instead of 44/N     12 pass      12 fail (``eq_phase``)                        FAIL
``metric_shift``           12 - M instead of 11 - M        12 pass      12 fail (``eq_phase``)                        FAIL
``phase_shift``            4 instead of 5                  12 pass      12 fail (``eq_phase``)                        FAIL
``threshold_max``          8N - 2 instead of 8N - 1        12 pass      1 fails (``prdata``, registers)               FAIL
``threshold_reset``        60N/10 instead of 56N/10        12 pass      4 fail (``prdata``, ``dm_slip``)              FAIL
``metric_max``             2^M - 2 instead of 2^M - 1      12 pass      12 pass                                       FAIL
``symbols_per_part``       9 instead of 8                  12 pass      12 pass                                       FAIL
``subcarriers_per_part``   5 instead of 4                  12 pass      12 pass                                       FAIL
``est_w``                  one bit wider                   12 pass      12 pass                                       FAIL
``fine_w``                 one bit wider                   12 pass      12 pass                                       FAIL
``part_sum_w``             M + 3 instead of M + 2          12 pass      12 pass                                       FAIL
``part_metric_w``          N (M + 2) + 2 instead of + 1    12 pass      12 pass                                       FAIL
``track_w``                12 instead of 11                12 pass      12 pass                                       FAIL
``joint_w``                M + 3 instead of M + 4          12 pass      12 pass                                       FAIL
``window_w``               M + 9 instead of M + 10         12 pass      12 pass                                       FAIL
=========================  ==============================  ===========  ============================================  ==============

From the run::

  PASS fault fine_cos_12: found by the package check and by dm_sym at the ports in +test=slips,+seed=3
  PASS fault fine_sin_31: found by the package check and by dm_sym at the ports in +test=slips,+seed=3
  PASS fault threshold_max: found by the package check and by prdata at the ports in +test=registers,+then=delay,+seed=5
  PASS fault window_w: found by the package check
  package-faults: verdicts of 17 faults

With the bench's own model put back in place of the specification's
(``SPEC_MODEL_FILES`` set on the command line), the verdict fails, as it
must::

  FAIL fault fine_sin_31: +test=slips,+seed=3 on the specification's model does not fail with dm_sym

What stays open
---------------

Ten faults show at no port in any bench run on either model. ``METRIC_MAX``
and ``SYMBOLS_PER_PART`` are read by no logic. ``SUBCARRIERS_PER_PART`` at
5 adds a fifth lane to each partition beyond its 128-bit symbol bus. Five
widen a register that already holds every value it takes. ``JOINT_W`` and
``WINDOW_W`` one bit narrower overflow only at joint sums above 2047 or
window sums above 131,071, which no bench run reaches. A run that drives
every subcarrier far from every test angle with large amplitudes could show
those two at the ports; none was written, since the package check finds
them. The columns of the two models were run for this record by the
scratch script, outside ``make``. The checks run on the 1.0625 GHz base's
sources. The pilot revision and the 1.125 GHz grade use the same package.
