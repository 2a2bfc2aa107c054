Own checks on the routed layouts
================================

``make -k checks`` ran on the layouts of ``r04_first_signoff.rst`` (flow
folder build/flow, sign-off runs jcpr_part.full and jcpr.full) at commit
12f9995. Each check was first seen to fail on a bad input of its own: a copy
of the RTL whose dm_valid register lost its reset (reset X), a netlist with
one SI rewired (scan), a widened die and an all-SLVT netlist (targets), and an
RTL whose unwrap took two cycles (targets).

=========================  ======  ==============================================
Check                      Result  Figure
=========================  ======  ==============================================
reset X                    PASS    no control output unknown after reset, 1,168
                                   clk and 108 pclk cycles
scan shift                 PASS    20 chains, 17,434 flops; 16 partition chains
                                   of 983, top chains of 548, 548, 550 (clk) and
                                   60 (pclk); 201 bits through each
flat timing, slow          FAIL    setup +23.7 ps; hold -12.2 ps on scan_in[19]
                                   to u_apb_slave.prdata[29] (SI)
flat timing, fast          FAIL    setup +163.3 ps; hold -10.7 ps, same path
utilization                PASS    47.5% of 10,212 um2
aspect ratio               PASS    1.69:1
channels                   PASS    8.12, 7.84, 8.08 um
SLVT share                 PASS    7.3% partition, 7.9% top
port-register clock, slow  FAIL    skew 28.5 ps over 1,104 port registers
                                   (the tree's bound is 25 ps), insertion 556 ps
port-register clock, fast  PASS    skew 16.3 ps, insertion 300 ps
phase feedback latency     PASS    24 cycles at h = 5, d = 7 (at most 30)
one-cycle unwrap           PASS    no error on a ramp of two steps a cycle
IR drop, partition         FAIL    2.52% (share 1.5%)
IR drop, top               FAIL    10.53% (share 1.5%)
=========================  ======  ==============================================

The hold miss on scan_in[19] is the one that the top's sign-off found too:
that layout was built while chain 19's ports still counted from clk, so its
hold repair did not see the path. The IR drops are those of the old grid;
``r05_power_grid.rst`` has the rework. The sign-off's own port-skew figure
(15.1 ps against its bound of 5% of the period or 30 ps) passes; the 28.5 ps
above is held to the tree's own bound of 25 ps.

The first runs of these checks failed for two faults of the checks
themselves, mended in commit 12f9995: flat timing looked for SPEF files
under the wrong corner names, and the IR item stopped on a recorded figure.

On the layouts of r07
---------------------

``make -k checks CHECK_FLOW_DIR=build/flow-ir PART_RUN=jcpr_part.grid2
TOP_RUN=jcpr.grid`` at commit 29ee27f:

=========================  ======  ==============================================
Check                      Result  Figure
=========================  ======  ==============================================
reset X                    PASS    as above
scan shift                 PASS    20 chains, 17,434 flops
flat timing, slow          PASS    setup +20.4 ps, hold +12.1 ps
flat timing, fast          FAIL    setup +159.5 ps; hold -2.7 ps (TNS -7.1 ps)
utilization, aspect        PASS    47.4%, 1.69:1
channels                   PASS    8.12, 7.84, 8.08 um
SLVT share                 PASS    7.4% partition, 16.0% top
port-register clock, slow  FAIL    skew 41.3 ps (the tree's bound 25 ps),
                                   insertion 576 ps
port-register clock, fast  FAIL    skew 33.1 ps, insertion 305 ps
phase feedback, unwrap     PASS    24 cycles at h = 5, d = 7; one cycle
IR drop                    FAIL    partition 0.78% (pass), top 2.78%
=========================  ======  ==============================================

The fast hold miss is the top's west inputs, which the top's own sign-off
shows at -4.4 ps. The port-register skew grew with the rebuilt top's hold
cells and tree; sign-off's own port skew (24.4 ps) is within its bound.
