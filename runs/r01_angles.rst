Number of test angles
=====================

The specification plans 4 coarse test angles and accepts 3 to 6, with a
partition of about 30,000 cells. The partition was synthesized at each
accepted value from the same RTL (commit 28305cd with ``ANGLES`` changed in a
scratch copy), with the flow's synthesis script at the slow corner.

=====  ======  =========  =====  ==============================
N      Cells   Registers  SLVT   Estimated slack at 941 ps (ps)
=====  ======  =========  =====  ==============================
3      20,532  3,399      8.1%   +8
4      22,766  3,675      8.2%   +3
5      23,613  3,932      8.6%   +3
6      25,163  4,208      7.1%   +7
=====  ======  =========  =====  ==============================

Six comes nearest 30,000. The bench was then built at N = 5 and N = 6 (the
RTL and model take N from the package):

- N = 6: the RTL and the model agreed in every cycle, but the workload's
  symbol error rate against the sent symbols was 0.28% with seeds 1 and 3,
  0.54% with seed 5 and 0 with seeds 2 and 7, against 0 at N = 4. The metric is only 7 bits wide at N = 6
  (``floor(44/N)``, shifted right by 4), and the fine steps of 1.9 degrees
  are barely resolved by the refinement's 6-bit fine test.
- N = 5: error rate 0 on the workload with seeds 1, 2, 3 and 5, and every
  other run passed except the slip run, whose threshold the bench had set in
  fine steps of N = 4; it now sets it from N.

N = 5 is therefore built: the nearest value to the planned size that keeps
the error rate at zero. After placement (``r03_placement.rst``) the partition
has 28,718 cells without taps and the top 8,346 of its own, 123,218 in all
against the 129,000 estimated; about 4,300 of each partition's cells are
tie cells on the unstitched scan inputs, which stitching removes.

Not run: N = 3 in the bench, and any seed beyond those above.
