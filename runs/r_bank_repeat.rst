Lane bank rebuilt from a fresh clone, run B14
=============================================

Run B14 checks that the lane bank's layout and its setup margin of +2.9 ps
repeat from the committed files. A fresh clone of commit ``aa9c586`` was built
on an empty build folder with ``make layout-ild_lane_bank``: synthesis,
placement on 4 threads, then the clock tree, routing, fill, final report, GDS
and views on 8 threads, the counts at which run B13 was made. The bank's RTL,
constraints and scripts had not changed since run B13.

.. list-table::
   :header-rows: 1

   * - File
     - Run B13
     - Run B14
   * - ``6_final.v``
     - ``45446f0f52a0``
     - ``45446f0f52a0``
   * - ``6_final.def``
     - ``3ef27e46cbea``
     - ``3ef27e46cbea``
   * - ``6_final.spef``
     - ``4c944dfd1804``
     - ``4c944dfd1804``
   * - ``6_final.odb``
     - ``7b2dbd31af45``
     - ``7b2dbd31af45``
   * - ``6_final.gds``
     - ``9a0629059039``
     - ``4f64ca9032ed``
   * - LEF and Liberty views
     - 
     - equal byte for byte

The first 12 hex digits of each file's MD5 sum are given. The two GDS files
differ in 1,416 bytes, all in the date fields of the library and structure
headers, at a distance of 12 bytes from each other, so the shapes are the
same.

The sign-off's timing group then ran on the rebuilt layout
(``signoff run signoff/ild_lane_bank.toml --only slack -j 4``, 7.5 minutes)::

   PASS  slack        30 of 30 items passed, 447 s
   figures: period_ns=1.111 setup_slack_ns=0.002878 hold_slack_ns=0.010127

Setup (+2.878 ps) and hold (+10.127 ps) equal run B13's to the last digit.
Only the timing group was run on B14. The other checks read the same files,
so they were not repeated.

The release build that follows uses corrected port budgets (see the record
of the release run), so its lane bank is a new layout with figures of its
own.
