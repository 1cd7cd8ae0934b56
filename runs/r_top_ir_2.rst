Top IR, run 3: the drop check on the sign-off run that it follows
=================================================================

The project's own drop check of the top (``make ir-top``) takes the power of
every instance from a sign-off run of the top, and each partition's power and
own drop from the partitions' sign-off runs. Run 1 read a copy of an older top
run, and the log of run 2 did not name the files that it read. This record
describes how the check now finds and judges its inputs, and its run on the
current build. The method and runs 1 and 2 are described in "Top IR, run 1".

Inputs
------

The check reads the top's full sign-off run in ``build/signoff-ild_top-full``
(``IR_TOP_SIGNOFF``), and nothing is copied. The partitions' runs are the ones
that the top's sign-off named in its ``levels`` check, so the make include no
longer names them.

=============================================  =========================================
File                                           Read for
=============================================  =========================================
``report.json`` of the top's run               verdict, version, recorded inputs, the
                                               partitions' runs, ``drop/NET`` (point loads)
``power/instances.tsv`` of the top's run       ``total_w`` of every instance
``6_final.def`` of the top's route             the layout and its supply grid
technology, cell, register file LEFs           layers and cells
partitions' routed LEFs                        supply pins of the partitions
``report.json`` of each partition's run        ``power_mw``, ``macro_power_mw``, own drop
``power/instances.tsv`` of each partition      count of register files
=============================================  =========================================

Before the layout is read, each session prints every input with its size and
time (UTC), and the verdict and version of each run. A missing input fails the
check. So does a sign-off report that is older than the DEF, and a power list
that was not written between the DEF and the report. The sign-off records a
SHA-256 hash of each file that it read. The DEF and each partition's report
must be among them with the same hash, and so must the partitions' LEFs where
they are recorded. A layout routed again after the sign-off, or a partition run
repeated after the top's, therefore fails the check.

The copy of run 1 (``build/ir_top/signoff_inputs``) now fails, since its report
(15:30) is older than the DEF (15:35). It also names the queue's run
``build/signoff-ild_queue-record`` (verdict FAIL), where runs 1 and 2 took
the queue's figures from ``build/signoff-ild_queue-full``.

::

   FAIL: build/ir_top/signoff_inputs/report.json (2026-12-21 15:30:08 UTC) is older than the layout
         .../build/ild_top/route/results/asap7/ild_top/base/6_final.def (2026-12-21 15:35:39 UTC)

Run 3
-----

``make ir-top`` ran on the current build with 2 threads at 17:52 to 17:54 UTC,
and again at 17:57 to 17:59 after the last change to the make include, with the
same figures. It read the top's run in ``build/signoff-ild_top-full``, whose report
was written at 17:14:33 UTC by sign-off version 1.6d with the verdict FAIL (the
static drop item, which this check stands in for). Its power list dates from
16:23:33, and the DEF that it judged from 15:35:39.

::

   input: build/signoff-ild_top-full/report.json, 61695 bytes, 2026-12-21 17:14:33 UTC
   input: build/signoff-ild_top-full/power/instances.tsv, 6138538 bytes, 2026-12-21 16:23:33 UTC
   input: .../build/ild_top/route/results/asap7/ild_top/base/6_final.def, 41026626 bytes, 2026-12-21 15:35:39 UTC
   run: build/signoff-ild_top-full, ild_top verdict FAIL, version 1.6d, report of 2026-12-21 17:14:33 UTC
   input: build/signoff-ild_lane_bank-full/report.json, 52370 bytes, 2026-12-21 16:09:52 UTC
   input: build/signoff-ild_queue-full/report.json, 55071 bytes, 2026-12-21 15:59:34 UTC
   run: build/signoff-ild_lane_bank-full, ild_lane_bank verdict PASS, version 1.6d, report of 2026-12-21 16:09:52 UTC
   run: build/signoff-ild_queue-full, ild_queue verdict PASS, version 1.6d, report of 2026-12-21 15:59:34 UTC
   input: .../6_final.def is the one that the sign-off read
   input: build/signoff-ild_queue-full/report.json is the one that the sign-off read
   power: 82248 instances matched, top cells 11.22 mW
   PASS top drop/VDD: 4.94 mV, 0.706 % of 0.7 V (at most 1.2 %) at clkbuf_1_1__f_clk (254.3940, 133.1100)
   PASS top and partition drop/VDD: 0.706 + 0.540 = 1.246 % (at most 2.0 %)
   PASS top drop/VSS: 5.36 mV, 0.766 % of 0.7 V (at most 1.2 %) at clkbuf_2_2_0_clk (256.7700, 132.8400)
   PASS top and partition drop/VSS: 0.766 + 0.512 = 1.278 % (at most 2.0 %)
   ir-top: passed

The figures equal those of run 2, which read an earlier run of the same layout.

====  ================  =================  =========  ======  =======
Net   Run               Spread loads       Partition  Sum     Verdict
                                           own drop
====  ================  =================  =========  ======  =======
VDD   2                 4.94 mV, 0.706%    0.540%     1.246%  PASS
VDD   3                 4.94 mV, 0.706%    0.540%     1.246%  PASS
VSS   2                 5.36 mV, 0.766%    0.512%     1.278%  PASS
VSS   3                 5.36 mV, 0.766%    0.512%     1.278%  PASS
====  ================  =================  =========  ======  =======

Failing cases
-------------

``make ir-top-case`` passes only when every bad input fails, each for its own
reason. The runs of the last four cases are built in ``build/ir_top/cases`` from
the real run's report and power list, with the files' times kept unless the case
changes them.

=============  ===============================================  ====================================================
Case           Input                                            Message
=============  ===============================================  ====================================================
point loads    each partition's power at its own instance       ``FAIL top drop/VDD: 183.16 mV``, and
                                                                ``MATCH point loads on VDD: 183.16 mV here and 183 mV
                                                                at sign-off, 0.1 % apart``
unmatched      the power list without its first row             ``FAIL: instance FILLER_0_1014 has no power``
missing        a run folder that does not exist                 ``FAIL: 2 inputs are missing, the sign-off report
                                                                among them``
stale          the report dated an hour before the DEF          ``FAIL: .../report.json (2026-12-21 14:35:39 UTC) is
                                                                older than the layout``
other          the DEF's recorded hash replaced by zeros        ``FAIL: .../6_final.def has changed since the
                                                                sign-off run ... read it``
=============  ===============================================  ====================================================

The point loads failed on VSS as well (147.28 against 147 mV, 0.2% apart). The
last run of the cases (18:00 to 18:01 UTC) ended with ``ir-top-case: every bad
input was rejected, as it must be``.

What the check leaves out
-------------------------

- The times of the files are taken as written. A file copied without its time,
  or touched, can pass the time checks, and only the DEF, the partitions'
  reports and LEFs are compared by hash. The power lists have no recorded hash.
- The bad runs are made at run time from the current sign-off run, because the
  power list (6 MB) follows the layout. None of them is kept in ``tests/cases``.
- The verdicts of the runs are printed, not judged. The top's own verdict is FAIL
  while its static drop item stays open.
- The figures and limits are those of "Top IR, run 1", with the queue's own drop
  from its sign-off at 107 mW.
