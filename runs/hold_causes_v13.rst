Hold buffers by cause, release 1.3
===================================

This record sorts the hold buffers of the release 1.3 layouts by the cause of
the path that each one pads. The layouts are those of the release build V7
(runs B24, Q31 and T32), copied unchanged from that build into an empty build
folder, with the partitions' routed views beside them. Their databases are
byte for byte those of the release build. Every figure below comes from one
run of ``make hold-causes`` (run H1), and you can read the same tables in
``build/hold_causes/LEVEL.txt`` and ``LEVEL.tsv`` after the run.

How the buffers are sorted
--------------------------

Each level is loaded at SS and FF with its extracted parasitics and its
functional constraints, and the scan enable is left free, as the flow's repair
leaves it. Every cell named ``hold*`` is given the worst hold path through it at
FF, and the start and end of that path give its cause. The causes are tried in
this order:

- Scan shift path, which ends at the scan input of a scan flop or at
  ``scan_out``, or starts or ends at a partition's scan pin
- Input port, which starts at an input of the level
- Partition pin (top only), which starts or ends at a pin of ``u_bank*`` or
  ``u_queue``
- Output port, which ends at an output of the level
- Register to register, every other path

Each cause lists its endpoints once. For each endpoint the worst of its
buffers' paths is taken apart into the hold delay that the endpoint needs at
FF, which is the delay that the hold buffers must supply::

   need = capture clock - launch clock + uncertainty + CRPR + hold time + margin - path delay

The launch clock is the arrival at the launching register's clock pin, or at
an input port the port's own arrival (the mean clock arrival that the
constraints refer to, plus the minimum input delay). The capture clock is the
arrival at the capturing clock pin. Both carry the 5% derates, and the
derate columns give the part of each arrival that the derate adds (5/95 of
the early launch and 5/105 of the late capture). CRPR is the pessimism that
the timer takes back on the common clock path, the uncertainty is 8 ps, the
hold time is the library's, and the margin is the flow's 12 ps. The path
delay is the launching register's clock to output delay and the logic, without
the hold buffers. The hold buffers column is the buffers' own cell delay on the
path. For every endpoint, the hold buffers less the need equal the slack less
the margin to within 0.05 ps, or the reader fails. A negative need means that
the path meets hold at FF with the margin even without its buffers.

The clock pin at each end of a path is driven by a leaf, which is named by
the cell that drives the pin. A leaf is counted as a gate copy, a clock gate,
a late leaf (``bank_late_leaf_*``) or an ungated leaf buffer, by the nearest of
these above the pin, and a partition pin or a port stands for the other ends.
The release 1.3 lane bank has no ``bank_late_leaf_*`` cells, so that kind is
empty at every level. A path between two different leaves is counted in the
last table of each level, with the mean of its capture clock less its launch
clock.

Lane bank, run B24
------------------

.. list-table:: Hold buffers of ``ild_lane_bank`` by cause, run B24, hold at FF
   :header-rows: 1

   * - Cause
     - Buffers
     - Endpoints
     - Need, mean (ps)
     - Need, most (ps)
   * - Scan shift path
     - 1,003
     - 865
     - 7.9
     - 93.2
   * -  scan flop to scan flop
     - 859
     - 844
     - 6.2
     - 22.6
   * -  scan_in port to scan flop
     - 143
     - 20
     - 81.6
     - 93.2
   * -  to scan_out port
     - 1
     - 1
     - -0.5
     - -0.5
   * - Input port
     - 808
     - 558
     - 13.2
     - 26.6
   * -  ent_offset
     - 8
     - 4
     - 18.7
     - 20.2
   * -  in_data
     - 337
     - 219
     - 19.5
     - 26.2
   * -  in_epoch
     - 10
     - 7
     - 6.9
     - 14.9
   * -  in_parity
     - 45
     - 29
     - 22.8
     - 26.6
   * -  in_seq
     - 11
     - 5
     - 9.7
     - 16.9
   * -  la_data
     - 397
     - 294
     - 7.6
     - 26.3
   * - Register to register
     - 51
     - 51
     - 0.4
     - 9.3
   * -  register to register
     - 51
     - 51
     - 0.4
     - 9.3
   * - Total
     - 1,862
     - 
     - 
     -

.. list-table:: Parts of the need of ``ild_lane_bank``'s endpoints at FF (ps, means)
   :header-rows: 1

   * - Cause
     - Launch clock (least)
     - Launch derate
     - Capture clock (most)
     - Capture derate
     - CRPR
     - Uncertainty
     - Hold time
     - Margin
     - Path delay
     - Hold buffers
     - Least slack
   * - Scan shift path
     - 92.4 (42.4)
     - 4.9
     - 115.8 (120.9)
     - 5.5
     - -6.7
     - 8.0
     - 9.7
     - 12.0
     - 38.4
     - 18.0
     - 14.1
   * - Input port
     - 97.4 (97.2)
     - 5.1
     - 114.0 (119.2)
     - 5.4
     - 0.0
     - 8.0
     - 7.6
     - 12.0
     - 31.1
     - 27.6
     - 13.3
   * - Register to register
     - 89.6 (86.6)
     - 4.7
     - 115.0 (120.9)
     - 5.5
     - -5.8
     - 8.0
     - 8.0
     - 12.0
     - 47.1
     - 12.9
     - 16.5

.. list-table:: Worst paths of ``ild_lane_bank`` between two clock leaves
   :header-rows: 1

   * - Cause
     - Endpoints
     - Between two leaves
     - Mean skew (ps)
   * - Scan shift path
     - 865
     - 844
     - 22.3
   * - Input port
     - 558
     - 0
     - n/a
   * - Register to register
     - 51
     - 51
     - 25.3

More than half of the lane bank's buffers pad scan shift paths, and 859 of
them pad single hops between neighbouring scan flops. These hops need only
6.2 ps on average, because the launching flop's clock to output and the wire
give 38.4 ps, but 844 of the 865 endpoints are clocked from another leaf than
their launching flop and see 22.3 ps of skew. Most leaves are clock gate
copies, which the release 1.3 clock gating added. The 143 buffers on the 20
``scan_in`` paths come from the scan input's early arrival (42.4 ps against a
capture at 120 ps). The input ports need 13.2 ps on average: their reference
arrival of 97.4 ps is 16.6 ps before the capture clock of the entry
registers, and the ports' input buffers give 31.1 ps of it back.

Queue, run Q31
--------------

.. list-table:: Hold buffers of ``ild_queue`` by cause, run Q31, hold at FF
   :header-rows: 1

   * - Cause
     - Buffers
     - Endpoints
     - Need, mean (ps)
     - Need, most (ps)
   * - Scan shift path
     - 63
     - 55
     - 7.0
     - 33.4
   * -  scan flop to scan flop
     - 47
     - 47
     - 3.1
     - 9.8
   * -  scan_in port to scan flop
     - 16
     - 8
     - 30.0
     - 33.4
   * - Input port
     - 1,002
     - 753
     - 20.7
     - 31.3
   * -  bank_wr_data
     - 697
     - 512
     - 22.3
     - 31.3
   * -  bank_wr_end
     - 88
     - 64
     - 23.1
     - 31.1
   * -  bank_wr_epoch
     - 23
     - 16
     - 23.8
     - 29.9
   * -  bank_wr_parity
     - 48
     - 48
     - 7.8
     - 14.2
   * -  bank_wr_pending
     - 1
     - 1
     - 4.1
     - 4.1
   * -  bank_wr_rewrite
     - 8
     - 7
     - 9.0
     - 25.1
   * -  bank_wr_seq
     - 46
     - 39
     - 10.8
     - 30.2
   * -  bank_wr_start
     - 89
     - 64
     - 23.0
     - 31.1
   * -  bank_wr_valid
     - 2
     - 2
     - -10.2
     - -8.1
   * - Register to register
     - 19
     - 19
     - 0.7
     - 15.7
   * -  register to register
     - 19
     - 19
     - 0.7
     - 15.7
   * - Total
     - 1,084
     - 
     - 
     -

.. list-table:: Parts of the need of ``ild_queue``'s endpoints at FF (ps, means)
   :header-rows: 1

   * - Cause
     - Launch clock (least)
     - Launch derate
     - Capture clock (most)
     - Capture derate
     - CRPR
     - Uncertainty
     - Hold time
     - Margin
     - Path delay
     - Hold buffers
     - Least slack
   * - Scan shift path
     - 67.3 (61.1)
     - 3.5
     - 85.6 (92.3)
     - 4.1
     - -4.7
     - 8.0
     - 9.3
     - 12.0
     - 35.9
     - 20.4
     - 17.4
   * - Input port
     - 113.0 (112.2)
     - 5.9
     - 82.7 (88.2)
     - 3.9
     - 0.0
     - 8.0
     - 50.0
     - 12.0
     - 19.0
     - 39.1
     - 13.5
   * - Register to register
     - 76.8 (73.3)
     - 4.0
     - 84.3 (88.3)
     - 4.0
     - -2.9
     - 8.0
     - 50.0
     - 12.0
     - 73.9
     - 32.4
     - 26.4

.. list-table:: Worst paths of ``ild_queue`` between two clock leaves
   :header-rows: 1

   * - Cause
     - Endpoints
     - Between two leaves
     - Mean skew (ps)
   * - Scan shift path
     - 55
     - 47
     - 17.5
   * - Input port
     - 753
     - 0
     - n/a
   * - Register to register
     - 19
     - 19
     - 7.5

The queue's buffers are almost all on its bank write inputs, which end at the
register file macros. The macro's hold time of 50 ps is the largest part of
the need. The capture clock of the macros (82.7 ps) comes before the inputs'
reference arrival (113.0 ps), so the clocks reduce the need by 30 ps.

Top, run T32
------------

.. list-table:: Hold buffers of ``ild_top`` by cause, run T32, hold at FF
   :header-rows: 1

   * - Cause
     - Buffers
     - Endpoints
     - Need, mean (ps)
     - Need, most (ps)
   * - Scan shift path
     - 884
     - 574
     - 3.3
     - 28.5
   * -  partition scan pin
     - 7
     - 7
     - -21.1
     - -15.0
   * -  scan flop to scan flop
     - 822
     - 531
     - 5.9
     - 28.5
   * -  scan_in port to scan flop
     - 5
     - 5
     - 8.6
     - 14.6
   * -  to scan_out port
     - 50
     - 31
     - -37.9
     - -31.0
   * - Input port
     - 2,670
     - 1,049
     - 26.2
     - 43.2
   * -  fetch inputs
     - 2,670
     - 1,049
     - 26.2
     - 43.2
   * - Partition pin
     - 1,516
     - 727
     - -27.8
     - -0.5
   * -  partition pin to partition pin
     - 1,509
     - 723
     - -27.7
     - -0.5
   * -  partition pin to top register
     - 5
     - 2
     - -34.1
     - -33.3
   * -  top register to partition pin
     - 2
     - 2
     - -73.2
     - -61.6
   * - Register to register
     - 80
     - 67
     - -10.4
     - 3.4
   * -  register to register
     - 80
     - 67
     - -10.4
     - 3.4
   * - Total
     - 5,150
     - 
     - 
     -

.. list-table:: Parts of the need of ``ild_top``'s endpoints at FF (ps, means)
   :header-rows: 1

   * - Cause
     - Launch clock (least)
     - Launch derate
     - Capture clock (most)
     - Capture derate
     - CRPR
     - Uncertainty
     - Hold time
     - Margin
     - Path delay
     - Hold buffers
     - Least slack
   * - Scan shift path
     - 145.8 (60.1)
     - 7.7
     - 177.0 (189.3)
     - 8.4
     - -10.2
     - 8.0
     - 8.9
     - 12.0
     - 46.6
     - 23.8
     - 12.6
   * - Input port
     - 153.3 (153.1)
     - 8.1
     - 176.0 (189.3)
     - 8.4
     - 0.0
     - 8.0
     - 6.9
     - 12.0
     - 23.4
     - 43.6
     - 14.5
   * - Partition pin
     - 64.2 (60.1)
     - 3.4
     - 102.0 (171.0)
     - 4.9
     - -3.5
     - 8.0
     - 68.6
     - 12.0
     - 150.7
     - 33.1
     - 45.4
   * - Register to register
     - 149.8 (144.1)
     - 7.9
     - 183.5 (189.2)
     - 8.7
     - -9.7
     - 8.0
     - 5.9
     - 12.0
     - 60.3
     - 15.6
     - 27.9

.. list-table:: Worst paths of ``ild_top`` between two clock leaves
   :header-rows: 1

   * - Cause
     - Endpoints
     - Between two leaves
     - Mean skew (ps)
   * - Scan shift path
     - 574
     - 529
     - 27.4
   * - Input port
     - 1,049
     - 0
     - n/a
   * - Partition pin
     - 727
     - 0
     - n/a
   * - Register to register
     - 67
     - 67
     - 33.8

The fetch inputs need 26.2 ps on average. Their reference arrival of 153.3 ps
lies 22.7 ps before the capture registers' clocks, which are clock gate copies
of the fetch capture gates for 936 of the 1,049 endpoints. The derates add
8.1 ps to the launch side and 8.4 ps to the capture side of that gap, and with
the uncertainty, hold time and margin the path delay of 23.4 ps is too short.
Their buffers give 43.6 ps, which is 17.4 ps more than the need on average.

Of the 902 buffers that the earlier attribution counted as register to
register, 822 pad scan shift paths between two top flops. With the scan
enable free, the worst path through these buffers ends at a scan input, and
529 of the 574 scan endpoints are clocked from another leaf than their
launching flop, 27.4 ps apart on average.

The 1,509 buffers on partition pin to partition pin paths sit on the lane
banks' write buses into the queue (``u_bankN/wr_*`` to ``u_queue/bank_wr_*``).
The earlier attribution named them partition pin to top register. On the
partitions' routed views these paths need -27.7 ps on average and -0.5 ps at
most, so at FF not one of them needs its buffers. The top is repaired on the
views at the port budgets (Port budgets, section How the top keeps the
budgets). There the banks' registered outputs can change at their hold budget
of 0 ps and the queue's write inputs must hold until their budget of 40 ps, so
the top pads these buses for the whole budget and its margin. On the routed
views the banks' own clock to output delay already covers it. The scan outputs, the partition scan pins and the
register to register rows also show a negative mean need. This run does not
say whether those buffers serve hold at SS, where the flow repairs hold too.

Fetch inputs
------------

Each fetch input bit (``fetch_valid*`` and ``fetch_data*``, 516 bits) is timed
for setup at SS in a session with the slow corner alone, and for hold at FF in
the attribution's session. The table ``build/hold_causes/ild_top.fetch.tsv``
gives each bit's setup slack, hold slack, the hold buffers on its worst hold
path and whether its setup slack holds one delay cell.

The delay of the delay cell was measured in the SS session: an
``HB1xp67_ASAP7_75t_R`` is put before each bit's worst hold endpoint, as the
repair after routing puts its cells, and it drives the endpoint's pin with the
wire load of the net that reaches it now. Its delay at SS, derated, is 31.7 ps
on average and 27.3 to 47.6 ps. This is less than the 69 ps that the cell
takes in its SS table at about 5.8 fF and a fast input slope, because a
register's data pin is a small load. The count is also given against 69 ps.

.. list-table:: Fetch inputs of run T32
   :header-rows: 1

   * - Figure
     - Value
   * - Bits
     - 516
   * - Bits with hold buffers on the worst hold path at FF
     - 495 (1,329 buffers on those paths)
   * - Hold buffers on the worst path, bits with 0, 1, 2, 3, 4, 5
     - 21, 36, 189, 168, 99, 3
   * - Setup slack at SS, least and mean
     - 77.7 ps (``fetch_valid[0]``), 265.2 ps
   * - Bits whose setup slack holds the measured delay cell
     - 516 of 516
   * - Bits whose setup slack holds 69 ps
     - 516 of 516

Every fetch bit keeps setup slack for one delay cell, so setup does not stop
a repair that puts one delay cell where the fetch paths now take two to four
buffers. This run did not try such a repair.

What was run and what was not
-----------------------------

``make hold-causes`` ran the three levels side by side, one thread each, and
took 6 s in all. The reader found every section, no unparsed line, no buffer
on an untimed path, and causes and rows that add up to 1,862, 1,084 and 5,150
buffers. ``make hold-causes-case`` accepted the small good report and rejected
the report with an unparsed line, the one whose buffers miss its total and the
one without its margin.

Not checked here: hold at SS, which the flow also repairs, so the buffers
whose paths need nothing at FF are not traced to an SS path; the shift mode
constraints, since the attribution reads the functional ones with the scan
enable free; and the top on the views at the port budgets, on which it was
repaired. For an input port the launch derate column counts the derate over
the whole arrival, which overstates it by the derate of the minimum input
delay where that is not 0 ps.
