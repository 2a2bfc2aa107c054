Joint carrier phase recovery: specification
===========================================

The block recovers the carrier phase of a 16-subcarrier, dual-polarization
16QAM signal. In every core clock cycle it takes one symbol of each
subcarrier in each polarization (32 symbols, 512 bits) from the equalizer,
finds one common phase for all subcarriers by a blind phase search, corrects
subcarriers that slipped by a quarter turn, and passes all 32 derotated
symbols to the demapper. It is built in ASAP7 as a top level (``jcpr``) with
four hardened copies of one partition (``jcpr_part``).

The algorithms follow three published descriptions:

* the joint blind phase search of "Joint Carrier-Phase Estimation for Digital
  Subcarrier Multiplexing Systems With Symbol-Rate Optimization", Section II-B,
* the walk-off alignment of "Maximizing the Performance of Digital
  Multi-Carrier Systems with Transmission-Aware Joint Carrier Phase Recovery",
  section "Algorithm Description",
* the slip correction (J-CPR) of "Laser Phase Noise Effects and Joint Carrier
  Phase Recovery in Coherent Optical Transmissions With Digital Subcarrier
  Multiplexing", section "DEPN and J-CPR".

This document gives the function to the register, so that a reference model
built from it is exact at the ports in every cycle. The ports, the registers
and the outcome of every reset and access are in ``interface.rst``. The
floorplan and clocking are in ``floorplan.rst``.

Clocks, resets and modes
------------------------

=============  ======  ==============================  ============================
Clock          Port    Frequency                       Use
=============  ======  ==============================  ============================
core clock     clk     1.0625 GHz (941 ps)             all data paths, register file
APB clock      pclk    100 MHz, asynchronous to clk    APB slave only
=============  ======  ==============================  ============================

The core clock is the 34 GS/s ADC rate divided by 32. Each clock has its own
active-low reset, ``rst_n`` and ``presetn``. Each reset is asserted
asynchronously into a two-flop reset synchronizer in its own domain and
released through it. The synchronized core reset then passes through a
register pipeline, so that every core register that takes the reset, in the
top and in the partitions, sees it from a register three edges behind the
synchronizer (see `Reset timing`_). ASAP7 has no scan flip-flop with an
asynchronous reset, so all registers other than the synchronizers use a
synchronous reset.

There are two modes. In ``func`` both clocks run at speed, with ``scan_en``
and ``scan_mode`` at 0. In ``shift`` the tester drives ``clk`` and ``pclk`` at
100 MHz with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` forces both
reset synchronizers' outputs inactive, ahead of the core reset pipeline.
``pclk`` may stop between transfers, or stay off from power-up; the core runs
without it.

Notation
--------

Registers capture on rising edges of ``clk``. ``R(e)`` is the value that
register R holds after edge ``e``, so a register R fed by a function f of
other registers obeys ``R(e) = f(values at e-1)``. For a symbol, edge 0 is the
edge at which the top's west input register captures it (``a`` below is the
arrival edge of a particular symbol). ``>>>`` is an arithmetic right shift
(floor division by a power of two), ``sat`` saturates to the stated range,
``mod`` gives a result in ``0 .. m-1``.

``N`` is the number of coarse test angles, the package parameter ``ANGLES``
(5 as built; 3 to 6 are accepted, see ``runs/``). Derived sizes:

=========================  ==================  ========  =====================================
Name                       Value               At N = 5  Meaning
=========================  ==================  ========  =====================================
``METRIC_W`` (M)           floor(44 / N)       8         per-subcarrier metric, saturating
``METRIC_SHIFT``           max(0, 11 - M)      3         right shift before saturation
``PART_SUM_W``             M + 2               10        partition sum per angle
``PART_METRIC_W``          N (M + 2) + 1       51        ``metric_out`` width
``JOINT_W``                M + 4               12        joint metric J per angle
``WINDOW_W``               M + 10              18        window sum S per angle
``PHASE_FIELD_W`` (F)      60 / N              12        ``eq_phase`` field per angle
``EST_W``                  ceil(log2(4N))      5         common estimate u
``FINE_STEPS``             32 N                160       fine angles per turn
``QUARTER_FINE``           8 N                 40        fine angles per quarter turn
``TRACK_W``                11                  11        tracking accumulator
``SYMBOL_DELAY`` (D)       64                  64        refinement input edge
=========================  ==================  ========  =====================================

A coarse step is 90/N degrees. A fine step is one eighth of a coarse step,
90/(8N) degrees. The angle table holds, for ``j = 0 .. 8N-1``,
``C(j) = round(64 cos(j * 90/(8N) degrees))`` and
``S(j) = round(64 sin(j * 90/(8N) degrees))``, values 0 to 64. The package
``jcpr_pkg`` holds it as ``fine_cos`` and ``fine_sin``. At N = 5:

.. code-block:: text

   C: 64 64 64 64 63 63 62 62 61 60 59 58 57 56 55 53 52 50 49 47
      45 43 42 40 38 36 33 31 29 27 24 22 20 17 15 12 10  8  5  3
   S:  0  3  5  8 10 12 15 17 20 22 24 27 29 31 33 36 38 40 42 43
      45 47 49 50 52 53 55 56 57 58 59 60 61 62 62 63 63 64 64 64

Data format
-----------

Symbol ``s`` of a 512-bit bus occupies bits ``16s+15`` to ``16s``, with
``s = 2k + p`` for subcarrier ``k`` (0 to 15) and polarization ``p`` (0 for X,
1 for Y). I is the upper byte and Q the lower byte, both two's complement.
Partition ``n`` serves subcarriers ``4n`` to ``4n+3``, so it owns bits
``128n+127`` to ``128n`` of both buses. Inside a partition, local symbol
``s' = 2k' + p`` with local subcarrier ``k' = k - 4n``.

The nominal 16QAM levels are -96, -32, 32 and 96 on the 8-bit scale, and -24,
-8, 8 and 24 on the 6-bit scale (the top six bits, ``x >>> 2``).

Two slicers are used:

* ``slice6(x)`` on a 6-bit-scale value: -24 if x < -16, -8 if -16 <= x < 0,
  8 if 0 <= x < 16, 24 if x >= 16.
* ``level8(x)`` on an 8-bit value gives a level index 0 to 3: 0 if x < -64,
  1 if -64 <= x < 0, 2 if 0 <= x < 64, 3 if x >= 64. Its upper bit is the sign
  bit of x inverted.

A point's quadrant, from the signs of I and Q (a value >= 0 counts as
positive): 0 for (+,+), 1 for (-,+), 2 for (-,-), 3 for (+,-).

``rotq(I, Q, r)`` turns an 8-bit point by ``r`` quarter turns
counterclockwise: r = 0 gives (I, Q), 1 gives (-Q, I), 2 gives (-I, -Q),
3 gives (Q, -I). Negation saturates: -(-128) is 127.

Pipeline overview
-----------------

=================  =========  ==============================================================
Edge (from a)      Level      Stage
=================  =========  ==============================================================
0                  top        west input register (512 bits, valid, strobe)
1                  partition  partition input register
2 to 4             partition  search lanes: rotate, slice and square, sum to a metric
5 to 7 + d         partition  metric alignment through one 32x46 memory per subcarrier
8 + d              partition  partition sum (``metric_out``)
9 to 10 + d        top        joint metric J of the four partitions
11 + d + h         top        window sum S complete for the window centred on the symbol
12 + d + h         top        phase feedback register ``eq_phase``; pairwise comparison
13 + d + h         top        minimum mask
14 + d + h         top        quadrant unwrap, common estimate u
32 + d             top        estimate register ``est`` (u delayed by 18 - c)
33 + d             partition  estimate input register
64                 partition  refinement input (symbol delay line, estimate delay line)
65 to 69           partition  refinement
70                 partition  partition output register (``sym_out``)
71                 top        east output register (``dm_sym``)
=================  =========  ==============================================================

Here ``d`` is the alignment delay of the symbol's subcarrier (0 to 30) and
``h`` the half-length of the window (0 to 16). Every symbol leaves exactly 71
edges after it arrived, with its valid and strobe bits.

Top west register
-----------------

At every edge, ``sym_w`` takes ``eq_sym`` (no reset, no enable), ``valid_w``
takes ``eq_valid`` and ``strobe_w`` takes ``eq_strobe`` (both reset to 0).
``sym_w``, ``valid_w`` and ``strobe_w`` drive the partitions' ``sym_in``,
``valid_in`` and ``strobe_in`` (128 bits each).

Partition input register
------------------------

``sym_p`` takes ``sym_in`` at an edge where ``valid_in`` is 1 and holds
otherwise (clock gated). ``valid_p`` and ``strobe_p`` take ``valid_in`` and
``strobe_in`` at every edge (reset 0). ``delay_p[k']`` takes the 5-bit field
``align_delay[5k'+4 : 5k']``, ``threshold_p`` takes ``threshold`` and
``est_p`` takes ``est_in`` at every edge (no reset).

Search lanes (edges 2 to 4)
---------------------------

Each of the eight local symbols is tested at each angle ``i = 0 .. N-1``
with ``c = C(8i)``, ``s = S(8i)``. With ``I6 = I >>> 2`` and ``Q6 = Q >>> 2``
taken from ``sym_p``:

* edge 2: ``x(i) = (I6 c + Q6 s) >>> 6`` and ``y(i) = (Q6 c - I6 s) >>> 6``
  (7-bit signed, -45 to 45), and ``v2 = valid_p`` (reset 0);
* edge 3: ``eI(i) = (x - slice6(x))^2`` and ``eQ(i) = (y - slice6(y))^2``
  (at most 441), and ``v3 = v2`` (reset 0);
* edge 4: per local subcarrier ``k'`` and angle ``i``,
  ``m(k', i) = v3 ? min((eI_X + eQ_X + eI_Y + eQ_Y) >> METRIC_SHIFT, 2^M - 1) : 0``,
  and ``mv = v3`` (reset 0). An invalid symbol gives zero metrics.

None of these registers is clock gated, because an invalid symbol must enter
the window as a zero metric and the window steps every cycle.

Metric alignment (edges 5 to 7 + d)
-----------------------------------

Each local subcarrier has one 32x46 memory. Its word holds the N metrics in
bits ``iM + M - 1 .. iM`` and the valid flag ``mv`` in bit ``NM``; the other
bits are 0. Per subcarrier:

* ``wp`` is a 5-bit write pointer, reset 0, that increments at every edge.
  At every edge the memory stores the edge-4 word at address ``wp`` (its value
  before the edge). The memory is written during reset as well.
* ``written`` counts the edges since reset at which a word was stored,
  saturating at 31 (reset 0).
* ``ra(e) = (wp(e-1) - delay_p(e-1)) mod 32`` is the read address register.
  The memory is read at every edge at address ``ra``.
* The aligned register ``am`` takes the word read at edge ``e-1`` if
  ``written(e-2) >= delay_p(e-3) + 1``, else zero. Reset 0.

So, with a constant delay d, ``am(e)`` is the metric word of edge ``e-3-d``,
and a word that was not written since reset reads as zero. When d changes, the
read address moves at once: words are skipped or repeated for that
subcarrier, for at most 31 cycles. d above 30 cannot reach the partition (see
``interface.rst``), so a read never meets a write to the same address.

Partition sum (edge 8 + d)
--------------------------

At every edge the register ``metric_out`` takes, for each angle i, the sum of
the four aligned metrics in bits ``i(M+2) + M + 1 .. i(M+2)``, and the OR of
the four aligned valid flags in bit ``N(M+2)``. Reset 0.

Joint metric (edges 9 and 10 + d)
---------------------------------

The top adds the four ``metric_out`` buses in two registered steps: at edge 9,
partitions 0 + 1 and 2 + 3 per angle, and the ORs of their valid flags; at
edge 10, the joint metric ``J(i)`` (``JOINT_W`` bits) and ``Jv``, the OR of
all valid flags. Both reset 0. ``Jv`` is 1 when any subcarrier contributed a
valid symbol to that J word.

Window (edge 11 + d + h)
------------------------

The window is centred and holds ``2h + 1`` J words. Its state, all reset 0:
the sums ``S(i)`` (``WINDOW_W`` bits), the fill count ``fill`` (0 to 33), the
valid count ``vcount`` (0 to 33), the hold flag ``H`` (reset 1), the flag
``filled``, and the refill sums ``R(i)`` (``WINDOW_W`` bits) with their own
counts ``rfill`` and ``rvcount``. The sums always hold the newest ``fill`` J
words. At an edge ``e`` with ``L = 2h + 1``, where ``h`` is the register
file's value before the edge, with the refill length ``K = fill - 2`` if
``fill > L + 2`` and ``K = L`` otherwise, and with every value taken before
the edge:

.. code-block:: text

   old(i)    = J(i) of edge e-1-fill          (the oldest word in S)
   oldv      = Jv   of edge e-1-fill
   if fill > L and rfill + 1 == K:            (refill complete)
     S(i)   <= R(i) + J(i)
     vcount <= rvcount + Jv
     fill   <= K
   elif fill < L:                             (growing)
     S(i)   <= S(i) + J(i)
     vcount <= vcount + Jv
     fill   <= fill + 1
   else:                                      (sliding)
     S(i)   <= S(i) + J(i) - old(i)
     vcount <= vcount + Jv - oldv
   H        <= (next fill < L and not filled) or (next vcount == 0)
   filled   <= filled or (next fill >= L)
   if fill > L and rfill + 1 < K:
     R(i) <= R(i) + J(i);  rfill <= rfill + 1;  rvcount <= rvcount + Jv
   else:
     R(i), rfill, rvcount <= 0

A write of ``h`` never clears the window. When ``h`` grows, no word leaves
until the sums hold the new ``2h + 1`` words, so the middle of the window
moves back by half a word an edge. When ``h`` shrinks, the window keeps
sliding at its length while the refill sums take the newest ``fill - 2`` J
words, from the edge after the write on. At the edge at which they hold
them they replace the sums, which drops the two oldest words, and the next
refill starts, until the window holds ``2h + 1`` words. The middle of the
window thus moves forward one word at each step. A refill that finds ``K``
lowered below its count starts again from 0. The estimate therefore keeps
following the phase across every write of HALF, and only the first fill
after reset holds it.

The window's middle ``c`` is ``floor(fill / 2)`` words behind the newest
word once ``filled`` is set, and ``h`` until then. The estimate delay
carries it beside each estimate.

The history of J words is kept in the two 64x64 memories (angles
``0 .. ceil(N/2)-1`` and ``Jv`` in the first, the rest in the second). They
are never reset, and the fill count keeps unwritten words out of every sum.
Every word is read back between 1 and 33 cycles after it is written.

Phase feedback (edge 12 + d + h)
--------------------------------

``eq_phase`` is a register beside its pins (reset 0). At every edge, field i
(bits ``(i+1)F - 1 .. iF``) takes ``min(S(i) >> 5, 2^F - 1)``. The equalizer
takes the phase modulo a quadrant from these sums. Feedback for a symbol thus
leaves 12 + d + h edges after its arrival, within the 18 + h + d allowed.

Minimum search (edges 12 and 13 + d + h)
----------------------------------------

At edge 12 the comparisons ``S(a) < S(b)`` for every pair are registered with
``H2 = H``; at edge 13 the minimum mask ``Mk(i) = 1`` where ``S(i) <= S(b)``
for every b is registered with ``H3 = H2``. All reset 0, ``H2`` and ``H3``
reset 1. On a tie the mask has several bits.

Quadrant unwrap (edge 14 + d + h)
---------------------------------

The unwrap holds the index ``idx`` (0 to N-1) and the quadrant count ``quad``
(2 bits), both reset 0. In one cycle, at every edge:

.. code-block:: text

   if H3:            idx, quad hold
   else:
     new  = Mk(idx) ? idx : lowest i with Mk(i)
     diff = new - idx
     if 2*diff >  N: quad <= quad - 1 (mod 4)
     if 2*diff < -N: quad <= quad + 1 (mod 4)
     idx <= new

The common estimate is ``u = quad * N + idx`` (mod 4N) in coarse steps, and
is held while the window has no valid word or is not yet full after reset.
A jump of more than N/2 steps is a quadrant slip, so the count moves the other
way. A jump of exactly N/2 is not.

Estimate delay (edge 32 + d)
----------------------------

The estimate register ``est`` drives every partition's ``est_in``. A shift
register of 17 stages behind ``u`` (no reset) provides the taps. Beside it,
the window's middle ``c`` passes three stages that match the minimum search
and the unwrap, then a line of 17 stages, so that each stage holds the middle
of its own estimate's window (all reset to 8). A tap register ``T`` (reset
8) names the stage ``17 - T`` that ``est`` reads. At every edge, with ``C``
the middle held at stage ``17 - T`` before the edge:

.. code-block:: text

   T'   = T - 1 if C < T,  T + 1 if C > T,  T otherwise
   T   <= T'
   est <= stage 17 - T' of the estimate line

While ``c`` stands at ``h``, ``est`` takes at edge e the ``u`` of edge
``e - 18 + h``. For the window centred on the J word of edge ``t``, the
estimate then arrives on the pins at edge ``t + 22``, which is ``a + 32 + d``
for every symbol in that word, whatever ``h`` is. When the middle moves
forward one word, ``est`` keeps its value for one edge, and when it moves
back, one estimate is passed, so every later estimate again arrives at
``t + 22``.

Symbol and estimate delay lines (edge 64)
-----------------------------------------

The two 128x64 memories hold ``sym_p`` (local subcarriers 0 and 1 in the
first, 2 and 3 in the second). A 7-bit write pointer (reset 0) advances every
edge, the memories are written at every edge, and each word is read 61 edges
after it was written, so that the refinement input register takes at edge
``a + 64`` the ``sym_p`` value of edge ``a + 1``.

Valid and strobe follow through a register delay line of their own (63
stages, reset 0), so that the refinement input sees ``valid_p`` and
``strobe_p`` of edge ``a + 1`` at edge ``a + 64``.

The estimate delay line is a shift register of 30 stages behind ``est_p``
(no reset). Subcarrier ``k'`` takes at edge e the value ``est_p`` of edge
``e - 31 + d``, with ``d = delay_p[k']`` before the edge (d = 30 takes
``est_p`` itself). With a constant d the refinement input of a symbol thus
holds the estimate whose window is centred on that symbol's own J word.

Refinement (edges 64 to 70)
---------------------------

Each local subcarrier has its own refinement, which works on both
polarizations together. Its state, all reset 0: the tracking accumulator
``track`` (``TRACK_W``-bit two's complement in eighths of a fine step), the
quarter count ``qc`` (2 bits), the reference quarter ``rq`` (2 bits), the
last estimate ``ue`` (``EST_W`` bits), the step store ``acc`` (8 bits,
-127 to 127 eighths), the pending adjustment ``pend`` (6 bits, eighths), the
rate ``rate`` (10 bits, -511 to 511, in 64ths of an eighth a symbol) and the
filtered offset ``fo`` (``TRACK_W`` bits, eighths). The tracked offset is
``off = track >>> 3`` fine steps, the subcarrier's deviation from the common
estimate. ``rq`` holds the quarter turns that the slip check's reference has
ordered, and ``ue`` the estimate of the last valid symbol that entered R1.
``acc`` holds the estimate steps that were removed and not yet given back,
``rate`` the phase slope that the tracking loop has learnt, and ``fo`` a
low-pass copy of ``track`` that the pull toward the estimate watches (see
`Phase following`_).

A data register of a refinement stage loads only when the valid bit entering
that stage is 1, and holds otherwise (clock gated). The valid and strobe bits
(reset 0) move every edge.

* Edge 64 (R0): raw symbols ``rx``, ``ry`` (8-bit I and Q), estimate ``uk``,
  valid ``v0``, strobe ``s0``, and the estimate step
  ``du = (uk - u_prev) mod 4N``, taken in ``-2N .. 2N-1``, where ``u_prev``
  is the ``uk`` of R0 if ``v0 = 1`` before the edge, else ``ue``: the step
  from the last valid symbol to this one. ``du`` loads with the symbol.
* Edge 65 (R1): for a valid symbol (``v0 = 1``) while steps are removed
  (``remove``, below), ``du`` is removed from the accumulator in the same
  edge, together with the adjustments of `Phase following`_ decided on the
  previous valid symbol (``pend``), which gives ``base``. The angle is
  ``theta = (8 ua + (track >>> 3) + 8N rq) mod 32N``, with ``ua = ue``
  while steps are removed and ``ua = uk`` otherwise, so it takes the
  accumulator before this edge's step and adjustments. Registered: the angle's quadrant
  ``tq = theta div 8N``, the coefficients ``C(j)`` and ``S(j)`` for
  ``j = theta mod 8N``, the raw symbols, and the epoch ``ep = qc``; and
  ``ue`` takes ``uk``.
* Edge 66 (R2): per polarization, ``PI = I C + Q S`` and ``PQ = Q C - I S``.
* Edge 67 (R3): per polarization, the derotated point
  ``r = sat8(rotq9(PI >>> 6, PQ >>> 6, (4 - tq) mod 4))``, where ``rotq9`` is
  ``rotq`` on the 9-bit values and ``sat8`` saturates each part to -128..127.
* Edge 68 (R4): per polarization and candidate ``c`` in (-3, -1, +1, +3)
  (candidate index 0 to 3), with ``I6 = rI >>> 2``, ``Q6 = rQ >>> 2``,
  ``g = C(|c|)``, ``t = S(|c|)`` and ``sg`` the sign of c:
  ``tx = (I6 g + sg Q6 t) >>> 6`` and ``ty = (Q6 g - sg I6 t) >>> 6``.
  Also registered: ``r`` itself, and the slip-check reference ``slip_ref``
  (4 bits, a point's quadrant; bit ``2p+1`` is I and bit ``2p`` is Q of
  polarization p, 1 for a non-negative part). For X it is the decided
  point's quadrant, the upper bits of ``level8(rI)`` and ``level8(rQ)``.
  For Y it is the decided point's quadrant turned by a quarter: bit 3 is 1
  where Y's ``rQ`` is negative, and bit 2 where Y's ``rI`` is not.
  ``slip_ref`` is a dedicated register that only the slip check reads.
* Edge 69 (R5): per candidate, the distance
  ``dist(c) = sum over X, Y of (tx - slice6(tx))^2 + (ty - slice6(ty))^2``.
  Per polarization, the quadrant error
  ``qe_p = (quadrant(r) - quadrant of the slip_ref point) mod 4``;
  registered ``qe = qe_X`` if ``qe_X == qe_Y``, else 0. Also ``r``. At every
  edge, on the free clock and without reset, ``check = (qe_X == qe_Y)`` is
  registered. The stages move together, so ``check`` belongs to the symbol
  at R6 at every edge that takes a decision.
* Edge 70 (R6, partition output register): see below.

The quadrant error is exact over the whole circle for any 16QAM or QPSK
reference, because it compares quadrants and no amplitudes. In the base
revision ``qe_X`` is always 0 and ``qe_Y`` never is, so ``check`` and ``qe``
are always 0 and ``rq`` stays 0. The pilot revision sets ``slip_ref`` to the
known pilot point for both polarizations on pilot positions, where the two
errors can agree, and the refinement then turns the subcarrier by the
quarter turns that the pilot shows, in either direction or by half a turn.
The symbol's angle was taken at R1 (epoch ``ep``), and the quarter turns
decided for the symbols ahead of it since then (``qc - ep``) turn it again
when it leaves, so a checked reference's error counts them:
``e = check ? (qe + qc - ep) mod 4 : qe``. Where ``e`` is not 0 the symbol
leaves in the quadrant of the reference.

At every edge, the accumulator and the slip decision follow, with every
value taken before the edge (``tz(x, n)`` divides by ``2^n`` rounding toward
zero, ``clamp(x, m)`` limits x to ``-m .. m``, and ``min`` takes the
smaller magnitude):

.. code-block:: text

   if v0 and remove:
     base  = wrap(track - 64 du + pend)
     give  = acc > 0 and base < -33 ?  min(acc, 8, -base - 33)
           : acc < 0 and base >  33 ? -min(-acc, 8, base - 33)
           : 0
     drift = tz(rate, 6)
     pull  = fo > 33 ? -2 : (fo < -33 ? 2 : 0)
     against = du > 0 and acc < 0  or  du < 0 and acc > 0
     acc  <= against ? 64 sign(du) : clamp(acc - give + 64 du, 127)
     pend <= give + drift + pull
     fo   <= fo + ((track - fo) >>> 2)
   else:
     base  = track
   if v5 (a valid symbol at R6):
     best  = candidate with the least dist (the lowest index on a tie)
     nt    = base + c(best)                  (c in eighths of a fine step)
     no    = nt >>> 3
     if   e != 0:             nq = qc - e;   rq <= rq + e (mod 4);  slip = 1
     elif no >  threshold:    nt = nt - 64N; nq = qc + 1; slip = 1
     elif no < -threshold:    nt = nt + 64N; nq = qc - 1; slip = 1
     else:                    nq = qc;       slip = 0
     track <= nt;  qc <= nq (mod 4)
     if remove: rate <= clamp(rate + c(best), 511)
     if the threshold turned nt: fo <= 0; rate <= 0   (these take priority)
     sym_out (this subcarrier, X and Y) <= rotq(r, (nq - ep) mod 4)
     slip_out (this subcarrier) <= slip
   else:
     track <= base;  qc, rq and the subcarrier's sym_out hold;  slip_out <= 0

``wrap`` adds or subtracts a full turn (256N eighths) to bring the value
into ``-128N .. 128N-1``, which changes no angle.

The partition is settled once its counter ``settle`` (reset 0, shared by the
four subcarriers) has counted 100 edges after its reset, and it then holds.
Before that, an estimate can still be the hold value 0 of a window that is
not yet full. With the reset timing below, every symbol that arrived at edge
41 or later reaches R1 settled, and every window is full by then, whatever
``h`` and ``d`` are. The flag ``ready`` (reset 0, shared) takes ``settled``
at every edge with ``v0 = 1``, and ``remove = settled and ready``: steps are
removed only against an ``ue`` that a settled symbol loaded. Otherwise no
step is removed and the angle follows the estimate, so the first valid
symbol after reset, or after traffic that ended before the partition
settled, takes its angle from its own estimate. ``threshold`` is
``threshold_p`` before the edge. ``valid_out`` and ``strobe_out`` take ``v5``
and ``s5`` (reset 0); ``slip_out`` resets to 0.

The loop is a delayed decision loop: the decision on a symbol changes the
angle of the symbol six valid symbols later. The decisions still in the
pipeline when the common estimate steps are increments, so they apply to the
accumulator after the step as they would have before it. A turn back of the
accumulator by 64N eighths is a quarter turn of the derotation angle, and so
is a step of ``rq``. The symbols already in the pipeline were derotated with
the old angle, so the output turns each symbol by the quarter turns decided
since its angle was taken (``nq - ep``). The slip flag is raised with the
symbol on which the turn is decided, and that symbol already leaves turned.
After a step of the estimate by a quarter turn or more, which only a gap in
valid or a change of ``d`` can cause (the unwrap moves ``u`` by at most N/2
coarse steps an edge), the subcarrier may turn on each of up to two valid
symbols in a row until its offset is back within the threshold.

Phase following
~~~~~~~~~~~~~~~

The common estimate carries the laser phase, which every subcarrier shares,
and the tracking loop carries only what one subcarrier adds to it. Three
adjustments of ``track`` make the angle follow the estimate without taking
its steps whole. They act only while steps are removed, so before the
partition has settled the angle follows the estimate as it comes, and each
joins the accumulator with the next valid symbol (``pend``).

* Steps given back. A step ``du`` of the estimate is removed from the
  accumulator, so it does not move the angle of the symbol on which it
  arrives, and is kept in ``acc``. It is given back only while the offset
  lies beyond a dead zone of 33 eighths (4 1/8 fine steps, just over half a
  coarse step) on the side that the step left it, at most one fine step a
  symbol, at most what is stored, and no further than the dead zone's edge.
  When the phase lies halfway between two test angles, the estimate toggles
  between them and leaves the offset within half a coarse step of either,
  so a toggle moves the angle not at all. When the phase really moves by a
  coarse step, the offset leaves the dead zone and the angle follows at up
  to one fine step a symbol. A step against the sign of what is stored
  starts the store again at one coarse step in that step's direction. What
  was stored came from earlier steps that the loop has since followed by its
  own moves, or that the walk took back, and netting the new step against it
  would leave too little to give back when the walk turns fast. The angle
  would then follow at the loop's 3/8 of a fine step a symbol while the rate
  still pushed the old way, as the run record "Follow: bursts of the laser
  walk" shows.
* Learnt rate. ``rate`` sums the loop's own steps, and ``tz(rate, 6)``, at
  most 7 eighths, joins the accumulator with every valid symbol. A phase
  ramp, such as a frequency offset left by the equalizer, is thus followed
  without a standing lag once learnt. Under a random walk the loop's steps
  cancel and ``rate`` stays near 0.
* Pull toward the estimate. ``fo`` follows ``track`` with a time constant of
  four symbols. While ``fo`` lies beyond the dead zone, the accumulator
  moves 2 eighths a symbol toward 0, whatever put the offset there. A
  tracker that has settled in a decision-directed false lock (about
  29 degrees, 13 fine steps, off) is drawn out of it and follows the
  estimate again. The pull acts on the accumulator only, never on ``rq``, so
  an estimate a quarter turn off that a pilot has corrected through ``rq``
  stays corrected. It is weaker than the loop (3 eighths a symbol), so a
  subcarrier's own deviation from the estimate, up to the threshold, is
  still followed and held, and a subcarrier that strays beyond the threshold
  is turned back and flagged once. The filter and the rate restart from 0
  on such a turn: the filter's old value would start the pull the wrong way,
  and a rate learnt while the subcarrier strayed would carry it on past its
  new offset, against the loop, so that it never turned back.

The bounds that the testbench holds the design to:

=========================================  ===============================================
Case                                       Bound
=========================================  ===============================================
settled estimate step                      moves no symbol's angle by more than one fine
                                           step, and none while the offset stays within
                                           the dead zone
halfway phase                              no symbol errors
false lock after the phase is lost         no symbol errors from 400 valid symbols after
                                           the phase holds again
phase ramp                                 followed without symbol errors up to one fine
                                           step a symbol (2.25 degrees, 6.6 MHz of
                                           offset at N = 5 and 1.0625 GBd), with h at
                                           most 12
phase ramp with writes of HALF (h from 8   no slip flag and no symbol errors after
to 12, at random moments)                  any write, up to one fine step a symbol
laser phase walk (200 kHz)                 on each draw (seeds 13 and 21 to 25, and the
                                           burst case) and over the seven together, no
                                           more symbol errors than the
                                           estimate-following refinement of the first
                                           freeze (commit 9f23bdd, this refinement with
                                           remove held at 0) on the same draw, and no
                                           slip flag
subcarrier strayed beyond the threshold    turned back and flagged exactly once
=========================================  ===============================================

The partition output register's symbol layout is that of ``sym_in``.

Top east register (edge 71)
---------------------------

At every edge ``dm_sym`` takes the four ``sym_out`` buses (no reset),
``dm_valid`` and ``dm_strobe`` take partition 0's ``valid_out`` and
``strobe_out``, and ``dm_slip[4n+k']`` takes partition n's ``slip_out[k']``
(all reset 0).

Reset timing
------------

``rst_n`` is synchronized by two flip-flops; the synchronized reset then
passes through two top registers, whose output drives every partition's
``rst_n``, and one more register at each level (the top's own and each
partition's input), which resets the logic. If ``rst_n`` rises between edges
0 and 1 (with setup time before edge 1), the logic's reset is last active at
edge 5, and the first edge of normal operation is edge 6. ``eq_valid`` and
``eq_strobe`` are therefore taken from the sixth rising edge of ``clk`` after
``rst_n`` rises. ``rst_n`` must be held low for at least 8 rising edges of
``clk``. If ``rst_n`` falls between edges 0 and 1, the logic's reset is
first active at edge 4.

Registers without a reset (the symbol data path, the estimate shift registers
and the memories) keep running during reset. At an edge where the reset is
active, such a register loads exactly as it would outside reset, from values
that may themselves be reset values, while every register with a reset
takes its reset value. The refinement's state (accumulator, quarter count,
reference quarter and last estimate) is clocked by the free clock and
holds by an enable, so that its reset acts during a gap in valid too. ``dm_sym`` is therefore known
from the first valid symbol after power-up on. While ``dm_valid`` is 0 it holds
its value, except at the first two edges at which a core reset acts, where its
value is free.

Sizes and latencies
-------------------

==================================  ==========================================
Item                                Value
==================================  ==========================================
throughput                          32 symbols every cycle, at every N
latency, ``eq_sym`` to ``dm_sym``   71 cycles
phase feedback                      12 + d + h cycles after arrival
quadrant unwrap                     one cycle, in a loop of one register
window                              2h + 1 J words, h = 0 to 16
alignment delay                     d = 0 to 30 per subcarrier
memory read-after-write distance    alignment 1 + d, history 1 to 33,
                                    symbol delay line 61
==================================  ==========================================

Each partition thus uses two 128x64 and four 32x46 memories, and the top two
64x64, 26 in all.

RTL freezes
-----------

The RTL was frozen at commit 9f23bdd, and again at commit 42486b1 after the
cases of the plan's second review. It was reopened once more, for the
refinement alone, because its angle then moved only by the tracking loop:
after the ``feedback`` run's phase ramp, a tracker sat in a false lock
about 29 degrees off, with a symbol error rate of 0.32 over 300 cycles while
the phase held, and the common estimate no longer carried the laser phase.
The change is `Phase following`_ (record ``runs/r14_refinement.rst``), and
no other module changed. The RTL was frozen again at commit 0d7ae9e, and
reopened for three changes that both speed grades share: the restart of the
refinement's store on a step against it (`Phase following`_), the
accumulator wrap only on an edge that takes a new estimate and removes its
step (`Refinement (edges 64 to 70)`_), and the window's sums kept across a
write of HALF (`Window (edge 11 + d + h)`_). The pilot revision's change
stays the patch ``eco/pilot_rtl.patch``.
