Hold buffers of the top, runs T6 to T17
=======================================

Run T5 put the top on partitions rebuilt with their sign-off budgets and
missed setup by 1 ps after routing, on ``fetch_data[219]`` into the fetch
capture's ``head_parity[27]`` through seven hold buffers. It held 6,273
hold buffers against 4,500 in run T4. Run T6 repeated it with the committed
flow on the partitions of runs B17 and Q13: 6,342 hold buffers, setup
-9.2 ps and hold +8.0 ps at the flow's final report.

Hold buffers by cause
---------------------

Each hold buffer was attributed to the worst hold path through its input,
with the flow's final constraints and parasitics at SS and FF. A buffer on a
path from a top input counts under that input.

.. list-table:: Hold buffers, with the endpoints they serve in parentheses
   :header-rows: 1

   * - Cause
     - T4
     - T5
     - T6
     - T8
   * - Top inputs, fetch
     - 3,310 (906)
     - 4,364 (913)
     - 4,934 (1,076)
     - 4,092 (1,059)
   * - Top inputs, redirect
     - 7
     - 43
     - 43
     - 16
   * - Top inputs, ``scan_in``, into top registers and partition pins
     - 88
     - 21
     - 12
     - 5
   * - Top inputs, ``dec_ready`` and APB
     - 0
     - 0
     - 0
     - 0
   * - Partition pins into top registers
     - 6
     - 24
     - 160
     - 14
   * - Partition pins to ``scan_out`` ports
     - 15
     - 132
     - 78
     - 82
   * - Top registers into partition pins
     - 0
     - 0
     - 0
     - 0
   * - Top register to top register
     - 1,074
     - 1,689
     - 1,115
     - 664
   * - Total
     - 4,500
     - 6,273
     - 6,342
     - 4,873
   * - Inserted at the clock tree, at global route
     - 2,852, 1,648
     - 3,435, 2,838
     - 3,802, 2,540
     - 3,791, 1,082

Cause
-----

A fetch input's hold budget is a minimum delay of 0 ps from the reference
register that the constraints pick nearest the mean clock arrival. Its data
leaves at that register's early arrival, and the capture register checks it
at its own late arrival, with 8 ps of uncertainty, about 8 ps of library
hold and the flow's 12 ps margin. The two clock paths share no credit, so the
5% early and late derates of the whole clock latency count against every
fetch input. At FF the top's registers are clocked about 243 ps after the
clock pin, because the tree keeps them level with the partitions' registers
behind their insertion delays, and the derates alone cost about 24 ps. That
part, about four buffers a fetch bit, is structural.

Two further causes appeared on the global routes, where the flow repairs
again:

* The tree is balanced on placement estimates, and its long trunk wires
  route slower on some branches than on others. The branches of the fetch
  capture's clock gates stood 13 ps apart on the estimates and up to 90 ps
  apart on the global routes of run T6 (46 ps in T4, 65 ps in T5), and
  repair padded each fetch input for the latest branch.
* The reference register is fixed when the constraints are read after the
  tree. On the global routes it stood 9 ps (T4), 16.5 ps (T5) and 19.6 ps
  (T6) before the mean of the top's registers, and repair padded every port
  path for that.

Run T5 needed more than T4 because the rebuilt bank views carry about 80 ps
more insertion delay at SS, so the top's latency rose from 198 to 243 ps at
FF and the derates with it, and because the gate branches spread further on
its global routes.

Fix
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
   * - T6
     - committed flow
     - 6,342
     - -9.2
     - +8.0
   * - T7
     - constraints read again at global route
     - 4,603
     - -9.3
     - -1.2
   * - T8
     - the tree balanced again on the global routes, the constraints read
       again, and timing repaired in the global route hook
     - 4,873
     - +22.8
     - +3.8
   * - T9
     - T8 without hold repair at the clock tree
     - 5,169
     - +26.6
     - +4.7
   * - T10
     - T8 with a timing-driven balance
     - 5,059
     - +13.7
     - +4.8
   * - T11
     - T8's flow on the partitions of runs B17 and Q15
     - 4,841
     - +22.6
     - +8.7

Slack is from the flow's final report. Runs T6 to T10 were built on the
partitions of runs B17 and Q13, and run T11 on those of B17 and Q15, the
partitions of release 1.1. In run T11, ``make hold-causes`` attributes 3,806
buffers to the fetch inputs (1,079 endpoints), 19 to ``scan_in``, 11 to
partition pins into top registers, 143 to partition pins to the top's scan
outputs and 862 to paths between top registers; 3,166 of them were inserted
at the clock tree stage. The top's flow now runs run T8's steps: after
global routing it balances the tree again on the routes, reads the
constraints again, repairs limits, setup and hold, and routes the changed
nets again. In run T8 the branches of the fetch gates stand 27 ps apart after
extraction, and the farthest port register stands 28.5 ps from the mean at
SS, against 53.0 ps in run T6 and 55.6 ps allowed.

The fetch inputs still take about 3.9 buffers each, the structural part
above. Clocking the fetch capture registers earlier, within the sign-off's
window around the mean, would take some of it, at the cost of hold at the
lane banks' chunk inputs and setup at the capture's clock-gate enables. It
was not tried.

Hold repair on the routed layout
--------------------------------

Run T12 put run T11's flow on the partitions rebuilt with the budgets'
margins (runs B18 and Q16). The flow's final report read one scan shift
path at -6.6 ps at SS: ``g_thread[0].u_carry.entry_bytes[0][54]`` drives
the scan input of ``entry_bytes[1][49]`` directly, and the two flops hang on
clock branches that reach them 80 ps apart after extraction::

   g_thread[0].u_carry.entry_bytes[1][49]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  419.5  412.9   -6.6 (VIOLATED)

Twenty-two endpoints read less than the 12 ps margin. The top's detailed
route stage now ends with a repair on the routed layout
(``flow/eco_ild_top.tcl``): it extracts the wires, reads the constraints,
puts a delay cell before each endpoint under the margin whose setup slack
is 60 ps or more, places the new cells with every other cell locked, and
routes their nets again. The flow's own hold repair at that point added 839
buffers for the same 22 endpoints, so it is not used.

.. list-table::
   :header-rows: 1

   * - Run
     - Partitions
     - Buffers added after routing
     - Setup (ps)
     - Hold (ps)
     - Hold buffers in all
   * - T12
     - B18, Q16
     - none
     - +28.0
     - -6.6
     - not counted
   * - T13
     - B18, Q16
     - 22
     - +28.0
     - +12.1
     - not counted
   * - T14
     - B18, Q17
     - 4
     - +14.9
     - +12.0
     - 5,281
   * - T15
     - B19, Q17
     - 12
     - +48.5
     - +12.0
     - 4,448
   * - T16
     - B20, Q18
     - 8
     - -256.3
     - +12.2
     - not counted
   * - T17
     - B20, Q18, balance judged by slack
     - 2
     - +22.6
     - +12.0
     - 6,061

Slack is from the flow's final report, and the hold buffers are counted by
``make hold-causes``.

The balance and the fetch capture gates
---------------------------------------

Runs B20 and Q18 widened a few partition budgets further, and the top on
them (run T16) missed setup by 256 ps at the flow's final report, from
``fetch_valid[0]`` into the enable of
``g_thread[0].u_capture.u_head_gate.u_icg_copy4``. The enable logic sits in
the center column in every run, so the path crosses the die twice, but here
the balance on the global routes had moved the gate copy up the tree: it was
clocked 216 ps after the clock pin at SS, 155 ps before the port's reference
register. Judged by skew alone, the balance kept a round in which the
estimated worst setup slack went from -8.3 ps to -69.3 ps. Judged by the
total slack of the failing ends (run T17), it kept no round of the core
clock, and the top closed at +22.6 ps with 6,061 hold buffers, as many as
before the fix.

The release keeps the partitions of runs B19 and Q17 and the balance judged
by skew, which gives run T15: 4,448 hold buffers (3,725 on the fetch inputs),
setup +48.5 ps and hold +12.0 ps. The balance stays a weakness: a change to
the partitions' views can move the top's placement and the gate copies'
clocks, and the setup check of the fetch gates' enables then decides. A top
that keeps the gate copies of each capture bank at one depth of the tree
would remove it, and was not tried.
