Partition die shape
===================

The first placement of ``wce_position`` sized its core at 53% from the synthesized cell area, with the width held at the plan's 1,390 um. It came out 1,389.6 x 899.6 um, against the plan's 715 um height, because the RTL needs about 0.46 mm2 of cells where the plan assumed 0.35 mm2.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cell area
     - 335,571 um2, plus 55,666 um2 for the scan flip-flops
   * - allowance for the tree and repair
     - 1.18 times, 461,660 um2
   * - memories
     - 172,562 um2
   * - core at 53%
     - 1,196,645 um2
   * - setup at placement, slow corner
     - +0.476 ns, TNS 0
   * - global placement overflow
     - 0.0997

Four partitions of 900 um with three 40 um channels need 3,720 um of height, which no longer fits a top of about 1.3:1 with the east region the banks need. The partition's height is therefore fixed at 780 um and its width follows from the 53% rule. The top is then 45 + W + 40 + 885 um wide and 2 x 45 + 4 x 780 + 3 x 40 = 3,330 um tall. With today's cell area W is 1,605 um, so the top is about 2,575 x 3,330 um, or 1.29:1. The rings still sit in one row along the north edge, since three of them take 1,260 um.
