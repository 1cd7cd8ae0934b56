Port budgets
============

Every path that leaves one level and ends in another is cut into shares at the
partition pins. The constraint files of each level hold these shares as input
and output delays, and each partition is signed off against them alone. This
document derives each share from the top's wiring and logic, gives the hold
budgets, and sets every budget beside the flat slack of the same port, so that
you can see where a partition alone has more margin than the assembled design.
The top-level budgets are the specification's and are only repeated here.

How a budget is counted
-----------------------

A budget counts from the mean arrival of the clock at the registers of the
level, not from the clock pin. The constraint files take that reference from
the sign-off procedure ``at_mean_arrival``, which names the register whose
clock arrives nearest the mean. The timer then counts a setup budget from that
register's late arrival and a hold budget from its early arrival, both with the
5% derate. In the queue at FF the reference is ``u_out.or_q[339]``, with an
early arrival of 89.3 ps and a late arrival of 104.1 ps. In synthesis the
estimate of the tree depth is set to zero for the same reason.

In functional mode the core clock period is 1111 ps and the setup uncertainty
is 30 ps, so a path between levels has 1081 ps. It is split into the
producer's share P, the wiring and logic between the partitions C, and the
consumer's share Q:

* the producer's output delay is 1081 - P,
* the consumer's input delay is P + C, and it keeps Q = 1081 - P - C.

Three shares recur:

* A register that drives a partition output gets P = 231 ps, which covers
  clock to output, a buffer tree and the route to the pin. Its output delay is
  850 ps.
* An output taken through a 2:1 multiplexer of registers gets P = 261 ps and an
  output delay of 820 ps.
* A top register that drives a partition input from the north strip, right
  above the bank, arrives by 300 ps.

Channels between partitions are at most 10 um wide and the longest top-level
route (the center column to the far edge of an outer bank) is about 130 um.
A route of that length, buffered, is taken at 120 ps.

The hold budget of every port is a minimum delay of 0 ps, in both modes and at
SS and FF. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 4 fF, as the specification asks of the top. Note that the timer
adds the driver's delay into its load to the input's arrival, so the
partitions meet hold at their inputs with that delay counted as part of the
outside path. It is 14 to 22 ps at FF on the scan inputs, which see the
largest load. The views of the partitions are written without the driver,
and the section Queue inputs on the fast view gives what the top guarantees
in its place.

All four banks share one netlist and one pin plan, so one budget serves all
of them. The outer banks (``u_bank0`` and ``u_bank3``) are farthest from the
center column and set the setup budgets of most inputs. The inner banks sit
closer to the top's logic and set the hold side of most outputs and the setup
of ``mate_stall`` and the entry offsets. The tables in the section Budgets
against flat timing give both.

Lane bank
---------

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Setup budget (ps)
     - Hold budget (ps)
     - Reason
   * - ``rst_n``
     - in
     - 250
     - 0
     - Output of the top's reset synchronizer, one buffered route to the
       bank. The bank builds its own reset tree.
   * - ``in_seq``, ``in_epoch``, ``in_data``, ``in_parity``, ``la_valid``,
       ``la_seq``, ``la_epoch``, ``la_data``, ``epoch_now``
     - in
     - 300
     - 0
     - Capture FIFO head and epoch registers in the north strip. The
       look-ahead bytes enter the prefix pass in the same cycle, so the bank
       needs most of the cycle for them.
   * - ``in_valid``
     - in
     - 800
     - 0
     - Dispatch waits for the redirect pins, which arrive at 600 ps at the top
       pins and cross the west half of the middle channel.
   * - ``mate_stall``
     - in
     - 350
     - 0
     - Stall register of the mate bank (231 ps) and the short route between
       neighbours.
   * - ``ent_valid``, ``ent_seq``, ``ent_offset``
     - in
     - 850
     - 0
     - Resolver round trip, below. The bank keeps 231 ps to match the
       sequence number and load the entry register.
   * - ``map_valid``, ``map_seq``, ``map_epoch``, ``map_exit``
     - out
     - 820
     - 0
     - Tail slot or S4, chosen by a 2:1 multiplexer of registers.
   * - ``stop``, ``stall``, ``rw_req``, ``tail_count``, ``wr_*``
     - out
     - 850
     - 0
     - Registers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100
     - 0
     - No functional data in this mode. The nominal budget keeps the ports
       timed.

The resolver round trip is the one path that crosses the top twice in a cycle.
The exit map leaves the bank at 261 ps and reaches the center column at
381 ps. The entry offset must be at the bank pin by 850 ps, so it leaves the
center by 730 ps, and the resolver has 349 ps for up to two chained look-ups.

Queue
-----

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Setup budget (ps)
     - Hold budget (ps)
     - Reason
   * - ``rst_n``
     - in
     - 250
     - 0
     - As for the bank. It also gates the decode window on its way out.
   * - ``bank_wr_*``
     - in
     - 400
     - 0
     - Write registers of the banks (231 ps) and the route down into the
       queue (up to 170 ps). The queue keeps 681 ps for the epoch check,
       parity injection and the macro write pins.
   * - ``inj_enable``, ``inj_thread``, ``inj_byte``
     - in
     - 400
     - 0
     - Synchronizer registers in the center column.
   * - ``redirect_valid``, ``redirect_offset``
     - in
     - 700
     - 0
     - Top pins at 600 ps and the route of about 200 um from the west edge,
       along the middle channel, to the queue's pins under the center column.
       They act on the read pointers and the output select in the same cycle,
       which keeps 381 ps inside the queue.
   * - ``dec_ready``
     - in
     - 600
     - 0
     - Top pin at 560 ps, just below the queue on the south edge.
   * - ``dec_valid``, ``dec_tid``, ``dec_count``, ``dec_data``,
       ``dec_parity``, ``dec_start``, ``dec_end``
     - out
     - 480
     - 0
     - Top port budget of 420 ps and 60 ps for the route and the port buffer
       on the south edge.
   * - ``credit_return``, ``level``, ``perr_*``, ``done_*``
     - out
     - 850
     - 0
     - Registers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100
     - 0
     - As for the bank.

The decode window is gated by ``rst_n`` inside the queue, so ``rst_n`` reaches
the window outputs without a register. That path keeps 1081 - 250 - 480 =
351 ps inside the queue.

Queue inputs on the fast view
-----------------------------

The queue's Liberty views hold each input's hold check against the clock pin
``clk``. The check is the late clock latency to the capturing register plus
its hold time, less the early path from the pin, both derated. The views are
written without the outside driver. If you time the fast view with the
budget's minimum of 0 ps from the reference register, ``scan_in[1]`` misses
hold by 8.7 ps and ``scan_in[0]`` by 6.3 ps, because each reaches the ``SI``
pin of a register in ``u_out`` (clocked 18 ps after the reference) through
the port buffer alone. The slow view misses by 14.9 ps on the same pins. The
routed netlist without the driver gives the same figures, so the views are
true to the layout.

The top never delivers an input at the reference. Every queue input is driven
by a register or a top pin through the top's own buffers, and the table gives
the earliest arrival that the top guarantees at each group, counted like a
hold budget. You time the queue's views against these minimum input delays,
not against 0 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Driven at the top by
     - Earliest arrival, FF
     - Minimum at FF
     - Fast view hold
     - Earliest arrival, SS
     - Minimum at SS
     - Slow view hold
   * - ``rst_n``
     - Reset synchronizer in the center column
     - 32.1
     - 20
     - +37.9
     - 51.3
     - 40
     - +72.4
   * - ``bank_wr_*``
     - Write registers of the bank above
     - 42.2
     - 30
     - +45.6
     - 83.1
     - 60
     - +131.2
   * - ``inj_*``
     - Synchronizers in the center column
     - 58.7
     - 40
     - +76.4
     - 128.8
     - 100
     - +229.0
   * - ``redirect_*``
     - West-edge pins, port buffers and repeaters
     - 24.7
     - 15
     - +26.0
     - 34.8
     - 25
     - +68.0
   * - ``dec_ready``
     - South-edge pin and its port buffer
     - -0.2
     - -10
     - +31.5
     - 8.1
     - 0
     - +72.3
   * - ``scan_in``
     - East-edge pins, port buffers and three repeaters
     - 17.1
     - 12
     - +3.3
     - 42.7
     - 30
     - +15.1

Times are in ps from the queue's reference register. The earliest arrival is
the smaller of two readings: flat timing, and the routed top timed on the
views, each against the view alone at 0 ps. The two agree within 0.5 ps for
inputs that a register drives. For inputs that a top pin drives, the
view-based reading is 2 to 13 ps earlier, because flat timing takes the top's
reference among the partitions' registers too (section Budgets against flat
timing). The fast view hold at ``dec_ready`` is +41.5 ps at 0 ps, so that pin
needs no minimum. In flat timing at FF the real hold at the queue inputs is
+48.0 ps or more, and +36.0 ps or more on the views.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Budget (ps)
     - Reason
   * - ``fetch_valid``, ``fetch_data``
     - in
     - 450
     - Specification, north edge.
   * - ``fetch_ready``
     - out
     - 500
     - Specification, north edge.
   * - ``redirect_valid``, ``redirect_offset``
     - in
     - 600
     - Specification, west edge.
   * - ``dec_*`` outputs
     - out
     - 420
     - Specification, south edge.
   * - ``dec_ready``
     - in
     - 560
     - Specification, south edge.
   * - ``apb_*``
     - in, out
     - 4000
     - Specification, on ``apb_clk``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100
     - As for the partitions. Chain 99 holds the APB domain and is timed on
       ``apb_clk``.

The hold budget of every top port is 0 ps.

Budgets against flat timing
---------------------------

``make port-timing`` times each partition alone with its own constraints
(with and without the outside drivers), and the routed top flat with both
partitions, in both modes at SS and FF, one corner in each session. For every
port bit it takes the worst slack through the partition's own leaf pins at
the port (the loads of an input, the driver of an output), so the same paths
are compared. ``make budget-table`` then sets each budget beside the flat
slack. The margin is the least of flat slack minus the partition's own slack,
over the bits of the group, both corners and every instance. A negative margin
means that the budget is kinder than the assembled design: the partition
alone has more slack on that port than the flat path through it.

Flat timing counts the top's port budgets from the mean over every register,
the partitions' among them, and the top's own constraints and the sign-off
count them from the top's registers. At FF the flat reference
(``u_bank2/g_lane[0].u_lane.body[26]``, early 195.7 ps) is 12.7 ps later than
the top's own (``g_thread[0].u_capture.second_data[255]``, early 183.1 ps).
This moves only the groups wired to top pins (``redirect_*``, ``dec_ready``,
the decode window and the scan ports): their flat hold reads about 12 ps
better, and their flat setup about 5 ps worse, than on the top's own
reference.

.. budget table begin

The tables below are written by ``make budget-table`` (``scripts/budget_table.py``) from the
sessions of ``make port-timing`` on the routed layouts of every level, run at 2026-12-21 18:00 UTC.
Slack is the worst of any path through a port's leaf pins, in ps. The budget is the setup and
the hold budget. The margin is flat slack less the partition's own, the least over the group's
bits, SS and FF and every instance, for setup and then for hold.

Lane bank, ``func`` mode:

==============  ===========  ===============  ======  ======  ==============  ======  ======  =================
Port group      Budget (ps)  Setup SS, alone  Outer   Inner   Hold FF, alone  Outer   Inner   Margin
==============  ===========  ===============  ======  ======  ==============  ======  ======  =================
``reset``       in 250 / 0   +191.3           +117.5  +151.2  +58.9           +189.0  +162.4  -73.8 and +103.5
``chunk``       in 300 / 0   +29.3            +83.6   +122.1  +16.1           +24.3   +42.9   -246.8 and +5.4
``dispatch``    in 800 / 0   +14.2            +158.0  +342.5  +31.5           +233.5  +142.3  +143.8 and +110.8
``mate_stall``  in 350 / 0   +177.3           +368.5  +342.8  +47.8           +90.7   +123.3  +165.5 and +42.9
``entry``       in 850 / 0   +2.3             +164.9  +157.5  +10.7           +101.2  +104.5  +151.5 and +88.8
``exit_map``    out 820 / 0  +8.7             +137.8  +147.1  +55.8           +152.2  +124.1  +115.6 and +61.0
``registered``  out 850 / 0  +29.7            +106.9  +124.2  +33.3           +85.0   +66.8   +34.3 and +24.6
``scan_in``     in 100 / 0   +775.8           +682.7  +708.9  +10.5           +22.8   +20.3   -118.0 and -0.4
``scan_out``    out 100 / 0  +642.6           +567.6  +578.3  +31.5           +41.7   +56.6   -128.9 and -10.2
==============  ===========  ===============  ======  ======  ==============  ======  ======  =================

Lane bank, ``shift`` mode:

==============  ============  ===============  =======  =======  ==============  ======  ======  ==================
Port group      Budget (ps)   Setup SS, alone  Outer    Inner    Hold FF, alone  Outer   Inner   Margin
==============  ============  ===============  =======  =======  ==============  ======  ======  ==================
``reset``       in 2000 / 0   +7330.3          +9006.5  +9040.2  +58.9           +189.0  +162.4  +1676.2 and +103.5
``chunk``       in 2000 / 0   +7218.3          +8972.6  +9011.1  +16.1           +24.3   +42.9   +1453.2 and +5.4
``dispatch``    in 2000 / 0   +7703.2          +9047.0  +9231.5  +31.5           +233.5  +142.3  +1343.8 and +110.8
``mate_stall``  in 2000 / 0   +7416.3          +9257.5  +9231.8  +47.8           +90.7   +123.3  +1815.5 and +42.9
``entry``       in 2000 / 0   +7741.3          +9053.9  +9046.5  +10.7           +101.2  +104.5  +1301.5 and +88.8
``exit_map``    out 2000 / 0  +7717.7          +9026.8  +9036.1  +55.8           +152.2  +124.1  +1295.6 and +61.0
``registered``  out 2000 / 0  +7768.7          +8995.9  +9013.2  +33.3           +85.0   +66.8   +1184.3 and +24.6
``scan_in``     in 2000 / 0   +7764.8          +7671.7  +7697.9  +10.5           +22.8   +20.3   -118.0 and -0.4
``scan_out``    out 2000 / 0  +7631.6          +7556.6  +7567.3  +31.5           +41.7   +56.6   -128.9 and -10.2
==============  ============  ===============  =======  =======  ==============  ======  ======  ==================

Queue, ``func`` mode:

==============  ===========  ===============  ======  ==============  ======  ================
Port group      Budget (ps)  Setup SS, alone  Flat    Hold FF, alone  Flat    Margin
==============  ===========  ===============  ======  ==============  ======  ================
``reset``       in 250 / 0   +93.3            +216.2  +21.2           +50.4   +122.9 and +29.2
``bank_write``  in 400 / 0   +75.2            +323.5  +17.7           +67.1   +105.1 and +40.8
``injection``   in 400 / 0   +87.0            +232.2  +37.2           +99.1   +116.3 and +58.3
``redirect``    in 700 / 0   +12.7            +13.5   +18.9           +67.8   -121.3 and +34.3
``dec_ready``   in 600 / 0   +77.3            +54.6   +44.1           +54.3   -22.7 and +7.7
``window``      out 480 / 0  +93.3            +216.2  +42.6           +50.6   +83.3 and +0.0
``status``      out 850 / 0  +34.4            +417.2  +33.3           +72.1   +356.9 and +38.8
``scan_in``     in 100 / 0   +720.8           +616.4  +13.6           +48.0   -130.0 and +16.9
``scan_out``    out 100 / 0  +556.3           +426.5  +90.0           +112.0  -165.3 and +15.0
==============  ===========  ===============  ======  ==============  ======  ================

Queue, ``shift`` mode:

==============  ============  ===============  =======  ==============  ======  =================
Port group      Budget (ps)   Setup SS, alone  Flat     Hold FF, alone  Flat    Margin
==============  ============  ===============  =======  ==============  ======  =================
``reset``       in 2000 / 0   +5712.3          +7525.2  +21.2           +50.4   +1812.9 and +29.2
``bank_write``  in 2000 / 0   +7364.2          +9212.5  +17.7           +67.1   +1705.1 and +40.8
``injection``   in 2000 / 0   +7376.0          +9121.2  +37.2           +99.1   +1716.3 and +58.3
``redirect``    in 2000 / 0   +7601.7          +7502.5  +18.9           +67.8   -221.3 and +34.3
``dec_ready``   in 2000 / 0   +7566.3          +7503.6  +44.1           +54.3   -62.7 and +7.7
``window``      out 2000 / 0  +5712.3          +7525.2  +42.6           +50.6   +1773.3 and +0.0
``status``      out 2000 / 0  +7773.4          +9306.2  +33.3           +72.1   +1506.9 and +38.8
``scan_in``     in 2000 / 0   +7709.8          +7605.4  +13.6           +48.0   -130.0 and +16.9
``scan_out``    out 2000 / 0  +7545.3          +7415.5  +90.0           +112.0  -165.2 and +15.0
==============  ============  ===============  =======  ==============  ======  =================

The arrival that the top delivers at each partition pin, counted like a budget from the
partition's clock reference, follows from the same sessions. It is the budget moved by the
difference between flat slack and the slack of the partition alone without outside drivers.
For an input it is the latest arrival at SS and the earliest at FF and SS, and for an output the
delay of the path outside, as an output delay would give it.

Lane bank, ``func`` mode, arrivals in ps:

==============  ===========  ==============  ===============  ===============  ==============  ===============  ===============
Port group      Budget (ps)  Late SS, outer  Early FF, outer  Early SS, outer  Late SS, inner  Early FF, inner  Early SS, inner
==============  ===========  ==============  ===============  ===============  ==============  ===============  ===============
``reset``       in 250 / 0   334             132              251              300             106              188
``chunk``       in 300 / 0   555             7                68               506             25               72
``dispatch``    in 800 / 0   667             204              380              482             113              214
``mate_stall``  in 350 / 0   177             48               118              202             80               144
``entry``       in 850 / 0   702             91               181              709             94               175
``exit_map``    out 820 / 0  704             95               152              698             61               112
``registered``  out 850 / 0  816             52               89               798             25               58
``scan_in``     in 100 / 0   263             4                28               244             7                11
``scan_out``    out 100 / 0  180             3                -8               229             -8               -10
==============  ===========  ==============  ===============  ===============  ==============  ===============  ===============

Queue, ``func`` mode, arrivals in ps:

==============  ===========  =======  ========  ========
Port group      Budget (ps)  Late SS  Early FF  Early SS
==============  ===========  =======  ========  ========
``reset``       in 250 / 0   143      32        52
``bank_write``  in 400 / 0   307      43        84
``injection``   in 400 / 0   295      59        129
``redirect``    in 700 / 0   833      38        38
``dec_ready``   in 600 / 0   637      13        12
``window``      out 480 / 0  413      0         37
``status``      out 850 / 0  493      39        66
``scan_in``     in 100 / 0   306      29        45
``scan_out``    out 100 / 0  265      15        52
==============  ===========  =======  ========  ========

.. budget table end

Where the budgets are kinder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``func`` mode every group meets setup and hold flat. Seven groups have
a setup budget that the top does not keep:

* ``in_epoch``, ``in_seq`` and the look-ahead bits of the chunk group reach
  the outer banks up to 555 ps after the reference, against 300 ps. The
  capture registers in the north strip drive them through chains of up to
  nine repeaters, and ``in_epoch[0]`` has 247 ps less slack in ``u_bank0``
  flat than in the bank alone. These bits have 259 ps or more of slack inside the bank, so the
  flat paths still meet by 83.6 ps or more.
* ``rst_n`` of the banks reaches the outer banks by 334 ps, against 250 ps.
* ``redirect_offset`` reaches the queue by up to 833 ps, against 700 ps, and
  ``dec_ready`` by 637 ps, against 600 ps. ``redirect_valid[1]``, the worst
  path of the queue, is on its budget (+12.7 ps alone, +13.5 ps flat).
* The scan ports have 100 ps, but the top's own scan ports already take
  100 ps, and the route to the partition pins adds up to 165 ps.

In the ``shift`` mode the same holds for the scan ports, ``redirect_*`` and
``dec_ready``. Each partition takes 2000 ps on the ports that come straight
from top pins, which have 2000 ps at the top already.

On the hold side, the bank's ``scan_in`` (0.4 ps, FF) and ``scan_out`` (up to
10.2 ps, SS and FF) read worse flat than alone. Both are wired to top pins,
and the top's later flat reference explains the ``scan_out`` figure.

Crossings and resets
--------------------

The core and APB clocks are asynchronous. Each crossing between them is bounded
by a maximum delay of 1000 ps without clock latency and has no hold check. The
bound keeps the skew of a synchronized handshake and its held data under one
core cycle. ``rst_n`` and ``presetn`` have no input delay and the same bound,
because they are asserted at any time and reach only reset synchronizers and
the port gates of ``fetch_ready``, ``dec_valid`` and ``apb_pready``.

Scan shift
----------

Both clocks run at 10 ns with ``scan_en`` and ``test_mode`` held high. Every
port of the top other than the clocks, resets and test controls has a budget
of 2000 ps, a fifth of the period, on the clock of its domain, and a hold
budget of 0 ps. In the partitions every port but the clock and the test
controls has the same budgets, ``rst_n`` included.
