Synthesis size
==============

Cell counts of the synthesized netlists at the slow corner, before scan
insertion, placement and repair. Macros and hardened blocks are not
counted as cells. The placed total counts the lane bank four times.

.. list-table::
   :header-rows: 1

   * - Prefixes per pass
     - Level
     - Logic
     - Buffers
     - Flops
     - Ties
     - Cells
     - SLVT (%)
     - Macros and blocks
   * - 4
     - ild_lane_bank
     - 23541
     - 20
     - 7524
     - 1
     - 31086
     - 4.8
     - none
   * - 4
     - ild_queue
     - 6893
     - 8
     - 1801
     - 2
     - 8704
     - 4.8
     - 16 fakeregfile_32x46
   * - 4
     - ild_top
     - 14086
     - 12
     - 3910
     - 2
     - 18010
     - 1.1
     - 4 ild_lane_bank, 1 ild_queue
   * - 3
     - ild_lane_bank
     - 22806
     - 20
     - 7524
     - 1
     - 30351
     - 5.4
     - none
   * - 3
     - ild_queue
     - 6893
     - 8
     - 1801
     - 2
     - 8704
     - 4.8
     - 16 fakeregfile_32x46
   * - 3
     - ild_top
     - 14086
     - 12
     - 3910
     - 2
     - 18010
     - 1.1
     - 4 ild_lane_bank, 1 ild_queue
   * - 2
     - ild_lane_bank
     - 22476
     - 20
     - 7524
     - 1
     - 30021
     - 4.7
     - none
   * - 2
     - ild_queue
     - 6893
     - 8
     - 1801
     - 2
     - 8704
     - 4.8
     - 16 fakeregfile_32x46
   * - 2
     - ild_top
     - 14086
     - 12
     - 3910
     - 2
     - 18010
     - 1.1
     - 4 ild_lane_bank, 1 ild_queue

.. list-table::
   :header-rows: 1

   * - Prefixes per pass
     - Placed cells
     - Unique cells
     - Distance from 120,000
   * - 4
     - 151,058
     - 57,800
     - +31,058
   * - 3
     - 148,118
     - 57,065
     - +28,118
   * - 2
     - 146,798
     - 56,735
     - +26,798

The placed total nearest 120,000 cells is the one at 2 prefixes per pass,
146,798 cells (+26,798).
Every placed total is over the estimate of 120,000 cells: 151,058 at 4 (+31,058), 148,118 at 3 (+28,118) and 146,798 at 2 (+26,798) prefixes per pass.
The placed totals lie within 2.9% of each other.
