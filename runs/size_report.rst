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
     - 23150
     - 12
     - 7524
     - 1
     - 30687
     - 5.1
     - none
   * - 4
     - ild_queue
     - 7164
     - 8
     - 1801
     - 2
     - 8975
     - 1.2
     - 16 fakeregfile_32x46
   * - 4
     - ild_top
     - 14062
     - 8
     - 3910
     - 2
     - 17982
     - 2.1
     - 4 ild_lane_bank, 1 ild_queue
   * - 3
     - ild_lane_bank
     - 23255
     - 22
     - 7524
     - 1
     - 30802
     - 5.3
     - none
   * - 3
     - ild_queue
     - 7164
     - 8
     - 1801
     - 2
     - 8975
     - 1.2
     - 16 fakeregfile_32x46
   * - 3
     - ild_top
     - 14062
     - 8
     - 3910
     - 2
     - 17982
     - 2.1
     - 4 ild_lane_bank, 1 ild_queue
   * - 2
     - ild_lane_bank
     - 22299
     - 12
     - 7524
     - 1
     - 29836
     - 4.6
     - none
   * - 2
     - ild_queue
     - 7164
     - 8
     - 1801
     - 2
     - 8975
     - 1.2
     - 16 fakeregfile_32x46
   * - 2
     - ild_top
     - 14062
     - 8
     - 3910
     - 2
     - 17982
     - 2.1
     - 4 ild_lane_bank, 1 ild_queue

.. list-table::
   :header-rows: 1

   * - Prefixes per pass
     - Placed cells
     - Unique cells
     - Distance from 120,000
   * - 4
     - 149,705
     - 57,644
     - +29,705
   * - 3
     - 150,165
     - 57,759
     - +30,165
   * - 2
     - 146,301
     - 56,793
     - +26,301

The placed total nearest 120,000 cells is the one at 2 prefixes per pass.
The placed totals lie within 2.6% of each other.
