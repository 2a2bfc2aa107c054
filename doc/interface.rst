Joint carrier phase recovery: interface
=======================================

This document gives what you see at the ports and registers of ``jcpr``: the
port list with budgets, the register map, the APB crossing to the core
domain, what each reset does, and the outcome wherever two requests meet. The
function behind the ports is in ``specification.rst``.

Ports
-----

=====================  =====  ======  =====================================================
Port                   Dir    Edge    Use
=====================  =====  ======  =====================================================
``clk``                in     north   core clock, 1.0625 GHz or 1.125 GHz by speed grade
``rst_n``              in     north   core reset, active low, asynchronous assertion
``pclk``               in     north   APB clock, 100 MHz, asynchronous to ``clk``
``presetn``            in     north   APB reset, active low, asynchronous assertion
``eq_sym[511:0]``      in     west    32 symbols from the equalizer
``eq_valid``           in     west    the 32 symbols are valid
``eq_strobe``          in     west    frame strobe, with the first symbol of a frame
``eq_phase[59:0]``     out    west    phase feedback: N window sums
``dm_sym[511:0]``      out    east    32 derotated symbols to the demapper
``dm_valid``           out    east    ``dm_sym`` is valid
``dm_strobe``          out    east    frame strobe, as it arrived
``dm_slip[15:0]``      out    east    slip flag per subcarrier, with the turned symbol
``psel``               in     north   APB select
``penable``            in     north   APB enable
``pwrite``             in     north   APB write
``paddr[11:0]``        in     north   APB byte address; bits 1:0 are ignored
``pwdata[31:0]``       in     north   APB write data
``prdata[31:0]``       out    north   APB read data
``pready``             out    north   APB ready
``pslverr``            out    north   APB error
``scan_en``            in     north   scan shift enable; 0 in ``func``
``scan_mode``          in     north   test mode: reset bypass, scan outputs on; 0 in ``func``
``scan_in[19:0]``      in     north   scan chain inputs
``scan_out[19:0]``     out    north   scan chain outputs, 0 while ``scan_mode`` is 0
=====================  =====  ======  =====================================================

Port budgets in ``func``, against the mean clock arrival at the port
registers: west inputs 612 ps input delay, ``eq_phase`` 612 ps output delay,
east outputs 425 ps output delay, APB ports 5 ns against ``pclk``. The
1.125 GHz grade keeps the same shares of its 888 ps period: 578 ps at the
west edge and 402 ps at the east edge. In
``shift``, the scan ports have 5 ns against the 100 MHz clocks. Every data
port is registered in the top close to its pin. ``eq_phase`` leaves a
register directly, so the equalizer's update loop can cross the boundary
unregistered at a fixed cycle count.

Data ports
----------

The bus format and the function are in ``specification.rst``. In summary:

* ``dm_sym``, ``dm_valid``, ``dm_strobe`` show the input of 71 edges earlier
  (``dm_valid`` and ``dm_strobe`` exactly; ``dm_sym`` derotated).
* ``dm_sym`` holds its value while ``dm_valid`` is 0, except at the first
  two edges at which a core reset acts, where its value is free. It is
  unknown only before the first valid symbol after power-up.
* ``dm_slip[k]`` is 1 for one valid symbol of subcarrier k on which the
  refinement turned the subcarrier by a quarter turn; it is 0 whenever
  ``dm_valid`` is 0.
* ``eq_strobe`` has no effect on the base revision's function. It travels with
  its symbol; a strobe with ``eq_valid`` at 0 travels as well.
* ``eq_phase`` field i (bits ``(i+1)60/N - 1 .. i 60/N``) is
  ``min(S(i) >> 5, 2^(60/N) - 1)``, unsigned.

Registers
---------

The register file lives in the core domain and is reached over APB. Word
addresses are ``paddr[11:2]``. Fields not shown read as 0 and ignore writes.

=========  ============  ====  ======================  =========  =======================================
Address    Name          Type  Field                   Reset      Meaning
=========  ============  ====  ======================  =========  =======================================
0x000      INFO          RO    [7:0] angles            N          number of coarse test angles
                               [15:8] delay            64         refinement input edge
                               [31:16] id              0x4A43     block identifier
0x004      HALF          RW    [4:0] h                 8          window half-length, 0 to 16
0x008      THRESHOLD     RW    [6:0] threshold         28         slip threshold in fine steps
0x00C      ESTIMATE      RO    [4:0] u                 0          common estimate, coarse steps
                               [8] hold                1          no valid word in the window, or
                                                                  the window filling after reset
0x040+4k   DELAY k       RW    [4:0] d                 0          alignment delay of subcarrier k,
                                                                  k = 0 to 15
=========  ============  ====  ======================  =========  =======================================

A field takes its bits of the write data, and a value beyond the range is
clamped when written and reads back clamped: h above 16 is stored as 16, d
above 30 as 30, and the threshold is held to ``4N`` .. ``8N - 1`` (20 .. 39
at N = 5). Below ``4N`` a quarter turn would carry the offset past the
opposite threshold, and the subcarrier would turn on every symbol. The
threshold's reset value is ``floor(56 N / 10)``, 0.35 pi in fine steps.

A write of HALF takes effect in the window one edge after the register file
takes it, and the window keeps its sums. A longer window grows to its new
length. A shorter one drops its two oldest words at a time: it keeps sliding
until its newest words less two are in new sums, then takes them alone, and
again until it holds 2h + 1 words. The estimate keeps following the phase
throughout, and reaches the partitions at a fixed delay from the middle of
its window. A write of the value already held changes nothing.
A write of DELAY k changes the read address of subcarrier k's alignment memory
one edge later (the partition registers its pins), and that subcarrier's
metrics are skipped or repeated for at most 31 cycles. A write of THRESHOLD
takes effect in the partitions two edges after the register file takes it.
ESTIMATE shows ``u`` and ``H`` as they are just before the edge at which the
core takes the read.

An access to an address not in the table, or a write to INFO or ESTIMATE,
completes with PSLVERR at 1 and has no effect; such a read returns 0.

APB transfers and the crossing
------------------------------

The slave follows APB3: a transfer starts with ``psel`` at 1 and ``penable``
at 0, and completes at the first rising edge of ``pclk`` in its access phase
(``psel`` and ``penable`` at 1) at which ``pready`` is 1. ``pready``,
``pslverr`` and ``prdata`` are registers. ``pready`` is 1 for exactly one
cycle per transfer. ``pslverr`` is 1 only in that cycle and only for an error.
``prdata`` takes the read data at completion (0 for a write or an error) and
holds it until the next completion. All three reset to 0.

An access crosses to the core by a four-phase handshake. The APB side holds
the word address, write data and direction in registers and raises ``req``;
the core side sees ``req`` through a two-flop synchronizer, carries out the
access and raises ``ack``, holding the read data and error flag; the APB side
sees ``ack`` through a two-flop synchronizer, drops ``req`` and completes the
transfer; the core drops ``ack`` when it sees ``req`` low. The held values are
stable whenever the signal that qualifies them is high.

The APB side, at each rising edge of ``pclk`` outside its reset (``pready``
and ``pslverr`` default to 0):

.. code-block:: text

   if pready:                                (the transfer completes at this edge)
     nothing else
   elif req and ack_s:
     req <= 0; pready <= 1; pslverr <= error; prdata <= read data
   elif req and not up_s:
     req <= 0; pready <= 1; pslverr <= 1; prdata <= 0
   elif psel and penable and settled and not ack_s:
     if not up_s: pready <= 1; pslverr <= 1; prdata <= 0
     else:        req <= 1; hold address, data and direction

``ack_s`` and ``up_s`` are the synchronized ``ack`` and core status, both
reset to 0. ``settled`` is the output of a two-stage shift register that
shifts in 1 from reset, so the APB side starts nothing until both
synchronizers show the core side.

The core side, at each rising edge of ``clk`` outside its reset (``ack``,
``armed`` and the status count reset to 0):

.. code-block:: text

   count <= count + 1, until it reaches 32; up = (count == 32)
   armed <= armed or not req_s
   if armed and req_s and not ack and up:
     carry out the access (a write takes effect at this edge); ack <= 1;
     hold error and read data
   elif ack and not req_s:
     ack <= 0

``req_s`` is ``req`` through the core's synchronizer, which resets to 1. A
request already high when the core leaves reset is never carried out, because
``armed`` needs ``req_s`` low first, and no access is carried out before the
status is up, because the APB side may still be completing the transfer with
PSLVERR. The status ``up`` rises only 32 ``clk``
edges after the core reset ends, three ``pclk`` periods, so the APB side sees
even the shortest core reset, completes a waiting transfer with PSLVERR and
withdraws its request. A transfer takes about six ``pclk`` cycles.

``presetn`` is synchronized by two flip-flops and one more register, which
resets the APB side. If ``presetn`` rises between ``pclk`` edges 0 and 1, the
APB side's reset is last active at edge 3, and edge 4 is its first edge of
normal operation. ``presetn`` must be held low for at least two rising edges
of ``pclk``.

Resets
------

=============================  ===============================================================
Event                          Outcome
=============================  ===============================================================
``rst_n`` low (core reset)     If ``rst_n`` falls between edges 0 and 1, the core logic
                               resets from edge 4 on:
                               register file to its reset values, window and estimate
                               restart, tracking state, pointers and counts cleared, every
                               valid bit in flight dropped, ``dm_valid``, ``dm_strobe``,
                               ``dm_slip`` and ``eq_phase`` at 0. Symbols in flight are
                               lost. Memories keep their contents but are never read
                               before they are written again.
core reset, APB side           Once the synchronized status shows the core in reset, a
                               waiting transfer completes with PSLVERR and its request is
                               withdrawn, and every new transfer completes at once with
                               PSLVERR and no effect. Register contents are lost.
``rst_n`` rises                ``eq_valid`` is taken from the sixth rising ``clk`` edge
                               after ``rst_n`` rises. A transfer that starts after the
                               status shows the core out of reset (32 edges later)
                               completes normally; the core ignores a request that was
                               high when it left reset.
``presetn`` low (APB reset)    The APB side clears (``req``, ``pready``, ``pslverr``,
                               ``prdata``). The core and its traffic are not disturbed.
                               The core completes an access already in flight (a write
                               may take effect) and drops ``ack`` when it sees ``req``
                               low. The APB side starts no request until the
                               synchronized ``ack`` is low.
``presetn`` rises              A transfer may start in the first cycle. It waits with
                               ``pready`` low for at most a few cycles until the
                               synchronizers settle, and then proceeds normally.
=============================  ===============================================================

Where requests meet
-------------------

=================================================  ====================================================
Case                                               Outcome
=================================================  ====================================================
APB write of HALF while symbols flow               The window grows, or shrinks two words at a
                                                   time, and the estimate keeps following the
                                                   phase.
APB write of DELAY k while symbols flow            Subcarrier k's metrics jump to the new alignment
                                                   one edge later; no other subcarrier changes.
APB read of ESTIMATE while it changes              Returns the value as it is just before the edge at
                                                   which the core takes the read.
Transfer during a core reset                       Completes with PSLVERR, no effect.
Core reset while a transfer waits                  Completes with PSLVERR once the status shows the
                                                   reset. If the core carried it out before the
                                                   reset, it may instead complete normally, with
                                                   that access's error flag and read data. A write
                                                   that the core carried out before the reset is
                                                   cleared by it; the core carries out nothing
                                                   between the reset and its status rising.
APB reset during a transfer                        The transfer is abandoned on the bus; the core
                                                   may still carry it out.
Valid gap of any length                            Invalid symbols enter the window as zero metrics.
                                                   With no valid word in the window, the estimate
                                                   holds its index and quadrant.
Tie between window sums                            The previous index is kept if it is among the
                                                   minima, else the lowest index is taken.
``eq_valid`` during the first five edges after     Ignored (the west valid register is in reset).
``rst_n`` rises
=================================================  ====================================================

Scan
----

There are 20 scan chains: four in each partition and four in the top, one of
them for the ``pclk`` domain. ``scan_out`` is 0 while ``scan_mode`` is 0.
Every flip-flop is on a chain except the two reset synchronizers. In ``shift``
mode the clock gates are open (their test enable is ``scan_en``) and the
resets are held inactive.
