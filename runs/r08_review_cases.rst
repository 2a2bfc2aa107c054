Second review cases and the refinement's estimate steps
=======================================================

A second review of the plan worked five cases through it (rows 14 to 18 of
``doc/design_review.rst``). Each got a directed test, run on the design as
it stood (RTL of commit 2580468), and each test was seen to fail on a
deliberately broken copy of the RTL or the model.

=====  ==========================================  ==========================  ===========================
Case   Test                                        Design as it stood          Outcome
=====  ==========================================  ==========================  ===========================
14     3 ns core reset during a waiting write      passed                      already handled
15     estimate toggling between two angles        failed: 1.1% and 2.2% SER   fixed (commit 42486b1)
16     forced references 1, 2, 3 quarters away     failed: turn undone         fixed (commit 42486b1)
17     core reset inside a 100-cycle valid gap     passed                      already handled
18     threshold writes of 0 and 10, 50 to 85 deg  passed                      already handled
=====  ==========================================  ==========================  ===========================

Estimate steps
--------------

The refinement derotated each symbol by the common estimate plus its own
tracked offset. A step of the estimate moved the angle by a coarse step
(18 degrees at N = 5), and the delayed decision loop slews back at most 3/8
of a fine step (0.84 degrees) per symbol. With the phase halfway between two
test angles the estimate toggled, and the bench's halfway case gave symbol
error rates of 1.1% and 2.2% in the two simulators. Under a free random walk
of 0.02 rad per symbol the rate was 3.4e-3 and 6.5e-3.

Fix: the refinement removes the step from its accumulator in the edge that
takes the new estimate, so the angle stays where it was, and wraps the
accumulator into half a turn. With that alone three runs failed their
error-rate checks (workload 3.1%, slips 2.6%, apb_reset 39%): the last
estimate resets to 0, so the first valid symbol after reset removed its whole
estimate, and the tracker had to acquire on its own and locked up to 36
degrees off for over 1,000 symbols. The first estimates after reset can
also be a window's hold value. Steps are therefore removed only once the
partition has counted 100 edges after reset and the previous valid symbol
came after that, so the first estimates set the angle as before.

==============================================  ============  ============
Figure                                          Before        After
==============================================  ============  ============
halfway case, symbol error rate                 1.1%, 2.2%    0
random walk 0.02 rad/symbol, error rate         3.4e-3        0 (seed 10)
random walk, six seeds                          n/a           0 to 2.1e-4
bench runs passing                              9 of 9        11 of 11
partition cells, synthesized                    23,655        24,209
==============================================  ============  ============

Slip references
---------------

A quadrant error from the slip check's reference moved the accumulator by a
quarter turn. With a subcarrier locked a quarter turn off and its offset near
0, that put the offset beyond the threshold, and the next symbol turned it
back, so a pilot's correction would have been lost; a half turn was ignored.
A quadrant error of one, two or three quarters now steps a reference quarter
that adds to the angle and that the threshold does not see. The forced
reference test (``make bench-forced-ref``) passes; on the old RTL its turn
and flag checks failed.

Not settled
-----------

The partition's mutant check fell to 25 of 30 caught (bar 85%) with the new
RTL's draw; see ``r09_closure.rst`` for the survivors and what followed.
