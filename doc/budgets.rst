Port budgets
============

Every path that leaves one level and ends in another is cut into shares at the
partition pins. The constraint files of each level hold these shares as input
and output delays, and each partition is signed off against them alone. A
budget is therefore only safe if the assembled design never delivers an input
later, or takes an output earlier, than the budget says. This document derives
each share from the top's wiring and logic between the partitions and the
top's ports, as flat timing of the routed top measures them, and sets every
budget beside the flat slack of the same port. The top-level budgets are the
specification's and are only repeated here.

How a budget is counted
-----------------------

A budget counts from the mean arrival of the clock at the registers of the
level, not from the clock pin. The constraint files take that reference from
the sign-off procedure ``at_mean_arrival``, which names the register whose
clock arrives nearest the mean. The timer then counts a setup budget from that
register's late arrival and a hold budget from its early arrival, both with the
5% derate. In the queue at FF the reference is ``u_out.or_q[278]``, with an
early arrival of 90.8 ps and a late arrival of 107.9 ps. In synthesis the
estimate of the tree depth is set to zero for the same reason.

In functional mode the core clock period is 1111 ps and the setup uncertainty
is 30 ps, so a path between levels has 1081 ps. It is split into the
producer's share P, the wiring and logic of the top between the partitions C,
and the consumer's share Q:

* the producer's output delay is 1081 - P,
* the consumer's input delay is P + C plus a margin, and it keeps the rest.

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with
4 fF, as the specification asks of the top. The timer adds the driver's delay
into the pin's load to the input's arrival, so the partition alone sees its
input a little after the budget. In the assembled design the top's last cell
drives the same load, and its delay is part of C. The figure that a budget
must cover is therefore the needed budget: the input delay at which the
partition alone, with its driver, reads the same slack as flat timing on its
worst bit. It is the budget less the margin, where the margin is flat slack
less the partition's own slack. Raising a budget lowers the partition's own
setup slack by the same amount, so the needed budget does not depend on the
budget that was timed.

The hold budget of a port is a minimum delay of 0 ps, in both modes and at SS
and FF, except at four ports wired to the top's pins, where the top delivers
or takes the signal earlier: the lane bank's ``scan_in`` (-55 ps) and
``scan_out`` (-20 ps), and the queue's ``dec_ready`` (-20 ps) and ``scan_in``
(-10 ps). The top pads such a port for hold against the partition's timing
view and stops at its own hold margin of 12 ps. It therefore delivers the
input at about the budget less the partition's own hold slack above those
12 ps. That slack is largest at SS, which is why the SS figures set these hold
budgets.

The needed hold budget is the largest minimum delay that the top keeps, and
the hold margin is the needed hold budget less the budget. A negative hold
margin means that the top delivers the input earlier than the partition alone
assumes. Every hold budget must keep a margin of 0 ps or more, at every
instance, in both modes and at SS and FF, and ``make budget-table`` fails
where one does not. The driver adds the most on the scan inputs, which see
the largest load. The views of the partitions are written without the driver,
and the section Queue inputs on the fast view gives what the top guarantees
in its place.

All four banks share one netlist and one pin plan, so one budget serves all
of them. The outer banks (``u_bank0`` and ``u_bank3``) are farthest from the
center column and from the capture registers of their mates, and they set the
setup budgets of most inputs. The inner banks (``u_bank1`` and ``u_bank2``)
set the budget of the chunk data. Each derivation below gives both, outer
first.

The figures in the derivations come from ``make port-timing`` on the layouts
of release 1.1 (runs B19, Q17 and T15), which are built and timed with the
budgets given here. The same run of ``make budget-table`` writes the generated
tables in the section Budgets against flat timing, with the top's pins counted
from the top's own reference. Times are in ps from the partition's reference
register.

Lane bank
---------

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Direction
     - Setup budget (ps)
     - Hold budget (ps)
     - Driven or taken at the top by
   * - Reset
     - ``rst_n``
     - in
     - 400
     - 0
     - Reset synchronizer in the center column. The bank builds its own
       reset tree.
   * - Sequence
     - ``in_seq``, ``in_epoch``, ``la_data``
     - in
     - 580
     - 0
     - Capture FIFO head and epoch registers in the north strip, through
       the buffer tree shared by all four banks, and the mate's head bytes
       across the pair
   * - Look-ahead
     - ``la_valid``, ``la_seq``, ``la_epoch``
     - in
     - 560
     - 0
     - FIFO head of the thread, across the pair
   * - Chunk
     - ``in_data``, ``in_parity``
     - in
     - 450
     - 0
     - FIFO head bytes, dropped into the bank's north edge
   * - Epoch
     - ``epoch_now``
     - in
     - 300
     - 0
     - Epoch register of the thread
   * - Dispatch
     - ``in_valid``
     - in
     - 800
     - 0
     - Dispatch, which waits for the redirect pins
   * - Mate stall
     - ``mate_stall``
     - in
     - 350
     - 0
     - Stall register of the mate bank
   * - Entry
     - ``ent_valid``, ``ent_seq``, ``ent_offset``
     - in
     - 730
     - 0
     - Resolver in the center column
   * - Exit map
     - ``map_valid``, ``map_seq``, ``map_epoch``, ``map_exit``
     - out
     - 820
     - 0
     - Carry decoder and resolver in the center column
   * - Registered
     - ``stop``, ``stall``, ``rw_req``, ``tail_count``, ``wr_*``
     - out
     - 850
     - 0
     - Top registers, the mate bank and the queue's write pins
   * - Scan in
     - ``scan_in``
     - in
     - 250
     - -55
     - Top scan pins on the east edge
   * - Scan out
     - ``scan_out``
     - out
     - 320
     - -20
     - Top scan pins, with the top's own output budget of 100 ps

For an input, the producer share is the arrival at the output of the top
register or pin that starts the worst path, and C is the delay of the top's
cells and wires from there to the first cell inside the bank. For an output,
the bank's own share ends at its driver and C runs from there to the register
or pin at the top. The needed budget is not exactly P + C, because the two
sessions count the clock and the driver differently. The bank alone adds the
driver's delay and counts from its reference register, while flat timing
follows the whole launch and capture clock paths with their derates. On the
bank's inputs the needed budget lies between 14 ps below and 43 ps above
P + C. The difference was not broken down further.

.. list-table:: Setup at SS, ``func`` mode, outer and inner banks
   :header-rows: 1

   * - Port group
     - P
     - C (cells in series)
     - Needed
     - Budget
     - Left
   * - Reset
     - 19, 24
     - 314 (10), 212 (6)
     - 336, 240
     - 400
     - +64.4, +160.5
   * - Sequence
     - 47, 50
     - 436 (9), 339 (7)
     - 493, 432
     - 580
     - +87.1, +147.8
   * - Look-ahead
     - 76, 72
     - 464 (10), 335 (7)
     - 555, 422
     - 560
     - +4.9, +138.5
   * - Chunk
     - 54, 45
     - 73 (2), 326 (7)
     - 140, 389
     - 450
     - +309.7, +61.0
   * - Epoch
     - 39, 18
     - 131 (4), 147 (4)
     - 179, 177
     - 300
     - +120.6, +123.0
   * - Dispatch
     - 84, 81
     - 523 (14), 385 (12)
     - 605, 464
     - 800
     - +194.9, +336.1
   * - Mate stall
     - 99, 91
     - 53 (2), 49 (2)
     - 152, 142
     - 350
     - +197.5, +208.2
   * - Entry
     - 42, 32
     - 584 (12), 575 (13)
     - 612, 616
     - 730
     - +117.5, +113.8
   * - Exit map
     - 194, 210
     - 675 (17), 641 (19)
     - 729, 718
     - 820
     - +90.7, +101.7
   * - Registered
     - 151, 151
     - 746 (21), 778 (22)
     - 786, 824
     - 850
     - +63.9, +26.2
   * - Scan in
     - 73, 68
     - 47 (1), 47 (1)
     - 117, 113
     - 250
     - +133.0, +136.5
   * - Scan out
     - 165, 167
     - 71 (2), 101 (3)
     - 208, 248
     - 320
     - +112.2, +72.1

The sequence and epoch bits of a thread come from one set of registers that
feeds both banks of the thread, the carry decoder and the resolver through a
single buffer tree. On the inner banks they set the group's figure.
``in_epoch[2]`` of ``u_bank2`` leaves its register at 50 ps and passes seven
cells (338 ps), and those banks need 432 ps. The look-ahead bytes
(``la_data``) are the mate's head bytes and share the budget of the sequence
bits. On the outer banks they set the group's figure. ``la_data[104]`` of
``u_bank0`` leaves ``head_data[232]`` of the thread's capture FIFO at 47 ps and
passes nine cells (436 ps), so the outer banks need 493 ps and 580 ps leaves
87.1 ps. ``la_valid`` of ``u_bank3`` leaves the FIFO's count register at
76 ps and passes ten cells (464 ps). The outer banks need 555 ps, so the
look-ahead budget of 560 ps leaves 4.9 ps.

The chunk data of the outer banks drops straight into the north edge through
two cells and needs 140 ps. The inner banks need more. ``in_data[104]`` of
``u_bank1`` leaves the same ``head_data[232]`` at 45 ps and passes seven cells
(326 ps) to its pin. The cause of the longer route was not traced. The inner
banks need 389 ps, so the chunk budget of 450 ps is set by them and leaves
61.0 ps.

The reset comes from the synchronizer in the center column, 19 ps after the
reference, and runs through ten cells to ``u_bank0``, 314 ps. The outer banks
need 336 ps, so the budget of 400 ps leaves 64.4 ps there, and the inner banks
keep 160.5 ps. ``epoch_now`` passes four cells and needs 179 ps, and its
budget of 300 ps keeps 120.6 ps.

The scan ports have no functional data. The top's own scan inputs take 100 ps
of the cycle, and the route from the east-edge pins through one cell brings
the bank's needed ``scan_in`` budget to 117 ps. A scan output must reach the
top pin 100 ps before the top's capture as well, so its outside share is the
route and those 100 ps, 208 ps from the outer banks and 248 ps from the inner
ones. The budgets of 250 and 320 ps leave 133.0 and 72.1 ps.

The registered outputs of the inner banks keep 26.2 ps. ``stop`` of
``u_bank2`` passes 22 cells on its way to the capture FIFO head of its thread.
The dispatch, the mate stall, the entry offsets and the exit maps keep 90.7 ps
or more over what the top needs.

The resolver round trip is the one path that crosses the top twice in a cycle.
The exit map leaves the outer bank's driver at 194 ps, and the middle channel
and the carry decoder take 675 ps through 17 cells to the decoder's register,
an outside delay of 729 ps against the output budget of 820 ps. The entry
offset leaves the resolver at 32 to 42 ps and takes up to 584 ps through 12
to 13 cells back to the bank's pin, so the banks need 616 ps at most against
730 ps.

Every bank hold budget keeps a margin of 0 ps or more, and the least are at FF.
They are those of the outer banks' chunk inputs (+17.8 ps), the inner banks'
registered outputs (+18.4 ps) and ``scan_out`` (+21.0 ps). At SS every bank
hold margin is 44.0 ps or more. ``scan_in`` keeps 39.7 ps at FF and 44.0 ps
at SS at its budget of -55 ps, and the top delivers it up to 14 ps before the
reference at FF and 9 ps before it at SS. The section Budgets against flat
timing gives every hold margin.

Queue
-----

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Direction
     - Setup budget (ps)
     - Hold budget (ps)
     - Driven or taken at the top by
   * - Reset
     - ``rst_n``
     - in
     - 250
     - 0
     - Reset synchronizer. It also gates the decode window on its way out.
   * - Bank write
     - ``bank_wr_*``
     - in
     - 400
     - 0
     - Write registers of the bank above
   * - Injection
     - ``inj_enable``, ``inj_thread``, ``inj_byte``
     - in
     - 400
     - 0
     - Synchronizers in the center column
   * - Redirect valid
     - ``redirect_valid``
     - in
     - 710
     - 0
     - West-edge pins, with the top's input budget of 600 ps
   * - Redirect offset
     - ``redirect_offset``
     - in
     - 830
     - 0
     - West-edge pins, with the top's input budget of 600 ps
   * - Decode ready
     - ``dec_ready``
     - in
     - 650
     - -20
     - South-edge pin, with the top's input budget of 560 ps
   * - Window
     - ``dec_valid``, ``dec_tid``, ``dec_count``, ``dec_data``,
       ``dec_parity``, ``dec_start``, ``dec_end``
     - out
     - 480
     - 0
     - South-edge pins, with the top's output budget of 420 ps
   * - Status
     - ``credit_return``, ``level``, ``perr_*``, ``done_*``
     - out
     - 850
     - 0
     - Dispatch and core registers in the middle channel
   * - Scan in
     - ``scan_in``
     - in
     - 250
     - -10
     - Top scan pins on the east edge
   * - Scan out
     - ``scan_out``
     - out
     - 300
     - 0
     - Top scan pins, with the top's own output budget of 100 ps

.. list-table:: Setup at SS, ``func`` mode
   :header-rows: 1

   * - Port group
     - P
     - C (cells in series)
     - Needed
     - Budget
     - Left
   * - Reset
     - 2
     - 40 (2)
     - 168
     - 250
     - +82.0
   * - Bank write
     - 51
     - 215 (5)
     - 284
     - 400
     - +116.4
   * - Injection
     - 35
     - 232 (5)
     - 278
     - 400
     - +122.3
   * - Redirect valid
     - 546
     - 102 (4)
     - 670
     - 710
     - +40.0
   * - Redirect offset
     - 545
     - 202 (5)
     - 770
     - 830
     - +60.2
   * - Decode ready
     - 514
     - 36 (1)
     - 576
     - 650
     - +74.2
   * - Window
     - 222
     - 196 (5)
     - 465
     - 480
     - +15.2
   * - Status
     - 147
     - 513 (15)
     - 585
     - 850
     - +265.2
   * - Scan in
     - 44
     - 166 (4)
     - 171
     - 250
     - +78.9
   * - Scan out
     - 270
     - 172 (4)
     - 327
     - 300
     - -26.9

The needed budget of the queue's inputs lies between 39 ps below and 26 ps
above P + C, for the reasons given for the bank. The reset is the exception,
126 ps above, because its worst path runs on through the reset gate to the
decode window outputs.

The redirect and ``dec_ready`` start at top pins, so their producer share is
the top's own input budget, counted from the top's reference and moved to the
queue's (600 ps becomes 545 to 546 ps, and 560 ps becomes 514 ps).
``redirect_valid`` passes four cells and needs 670 ps, so 710 ps leaves
40.0 ps. The offset bits pass five cells and need 770 ps, and 830 ps leaves
60.2 ps. ``dec_ready`` passes its port buffer alone and needs 576 ps against
650 ps.

The decode window leaves the queue through the reset gate, so ``rst_n``
reaches the window outputs without a register. That path keeps
1081 - 250 - 480 = 351 ps inside the queue. The window's outside share is the
route to the south-edge pins (196 ps through five cells) and the top's output
budget of 420 ps, which counts from the top's reference, and it needs 465 ps
of the 480 ps.

The queue's scan inputs come from the top's east-edge pins at 44 ps and need
166 ps of route through four cells. The scan outputs reach the queue's pins at
270 ps and take 172 ps through four cells to the top's pins, before the top's
own 100 ps. The scan input budget of 250 ps leaves 78.9 ps. The scan output
needs 327 ps, so its budget of 300 ps is 26.9 ps short.

The least hold margins of the queue are those of ``dec_ready`` (-11.9 ps at
SS, +10.8 ps at FF), ``scan_in`` (-9.2 ps at SS, +6.0 ps at FF) and
``redirect_valid`` (+8.6 ps at SS, +23.4 ps at FF). The top delivers
``dec_ready`` 34 ps before the reference at SS, 14 ps before its budget of
-20 ps. The section Where the budgets are kinder lists every negative margin.

Queue inputs on the fast view
-----------------------------

The queue's Liberty views hold each input's hold check against the clock pin
``clk``. The check is the late clock latency to the capturing register plus
its hold time, less the early path from the pin, both derated. The views are
written without the outside driver. If you time the fast view with a
minimum of 0 ps from the reference register, ``scan_in[1]`` misses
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
   * - ``redirect_valid``
     - West-edge pins, port buffers and repeaters
     - 24.7
     - 15
     - +45.1
     - 34.8
     - 25
     - +75.4
   * - ``redirect_offset``
     - West-edge pins, port buffers and repeaters
     - 60.3
     - 15
     - +26.0
     - 105.4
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
     - 16.4
     - 12
     - +3.3
     - 42.1
     - 30
     - +15.1

Times are in ps from the queue's reference register. The earliest arrival is
the smaller of two readings, each against the view alone at 0 ps: flat timing
with the top's constraints resolved on the top's own reference register (as
the sign-off of the top counts them), and the routed top timed on the views.
The two agree within 0.7 ps. The view hold is the worst hold of the group on
the view alone with the minimums of the table (``make view-hold-ild_queue-FF``
and ``-SS`` with ``VIEW_MIN_INPUT``). Every minimum lies below the earliest
arrival. The least room is at ``scan_in`` at FF, where the earliest arrival
is 4.4 ps above its minimum and the fast view 3.3 ps above hold. The fast view
hold at ``dec_ready`` is +41.5 ps at 0 ps, so that pin needs no minimum. The
figures of this section come from the layouts of run F2 and were not taken
again on the layouts of release 1.1.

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
partitions, in both modes at SS and FF, one corner in each session. The flat
sessions read the top's and the banks' parasitics as flat timing joins them,
and check that every joined net carries its wire once. For every port bit it
takes the worst slack through the partition's own leaf pins at the port (the
loads of an input, the driver of an output), so the same paths are compared,
and splits the worst path through each bit at the partition pin.
``make budget-table`` then sets each budget beside the flat slack and fails if
any margin is negative.

Flat timing alone would count the top's port budgets from the mean over every
register, the partitions' among them, while the top's own constraints and the
sign-off count them from the top's registers. This moves only the groups
wired to top pins (``redirect_*``, ``dec_ready``, the decode window and the
scan ports). The flat sessions therefore read the top's constraints resolved
on the top's own reference register, as the sign-off of the top counts them.
You can give them other constraints by setting ``port_flat_sdc`` (a function
of the mode and the corner) on the make command line.

.. budget table begin

The tables below are written by ``make budget-table`` (``scripts/budget_table.py``) from the
sessions of ``make port-timing`` on the routed layouts of every level, run at 2026-12-22 01:43 UTC.
Slack is the worst of any path through a port's leaf pins, in ps. The budget is the setup and
the hold budget. The margin is flat slack less the partition's own, the least over the group's
bits, SS and FF and every instance, for setup and then for hold.

Lane bank, ``func`` mode:

==============  =============  ===============  ======  ======  ==============  ======  ======  =================
Port group      Budget (ps)    Setup SS, alone  Outer   Inner   Hold FF, alone  Outer   Inner   Margin
==============  =============  ===============  ======  ======  ==============  ======  ======  =================
``reset``       in 400 / 0     +166.5           +230.9  +327.0  +25.0           +173.7  +142.9  +64.4 and +117.9
``sequence``    in 580 / 0     +24.1            +163.0  +203.9  +22.2           +104.3  +101.1  +87.1 and +68.3
``look_ahead``  in 560 / 0     +129.2           +186.0  +307.1  +29.6           +151.3  +114.0  +4.9 and +84.2
``chunk``       in 450 / 0     +277.1           +607.9  +409.2  +24.0           +44.4   +53.3   +61.0 and +17.8
``epoch_now``   in 300 / 0     +17.1            +142.5  +144.9  +30.8           +62.1   +78.8   +120.6 and +21.2
``dispatch``    in 800 / 0     +11.9            +206.8  +348.0  +21.3           +204.1  +153.0  +194.9 and +131.7
``mate_stall``  in 350 / 0     +131.0           +328.5  +339.2  +42.0           +83.2   +101.8  +197.5 and +41.2
``entry``       in 730 / 0     +13.7            +148.0  +137.1  +19.5           +114.0  +127.6  +113.8 and +82.3
``exit_map``    out 820 / 0    +21.8            +119.7  +133.1  +33.5           +148.5  +114.0  +90.7 and +73.8
``registered``  out 850 / 0    +28.3            +103.6  +65.9   +31.0           +66.5   +55.9   +26.2 and +18.4
``scan_in``     in 250 / -55   +433.6           +567.5  +570.3  +18.4           +58.6   +71.2   +133.0 and +39.7
``scan_out``    out 320 / -20  +404.2           +539.6  +535.7  +26.9           +65.6   +66.5   +72.1 and +21.0
==============  =============  ===============  ======  ======  ==============  ======  ======  =================

Lane bank, ``shift`` mode:

==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================
Port group      Budget (ps)     Setup SS, alone  Outer    Inner    Hold FF, alone  Outer   Inner   Margin
==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================
``reset``       in 2000 / 0     +7455.5          +9119.9  +9216.0  +25.0           +173.7  +142.9  +1664.4 and +117.9
``sequence``    in 2000 / 0     +7493.1          +9052.0  +9092.9  +22.2           +104.3  +101.1  +1507.1 and +68.3
``look_ahead``  in 2000 / 0     +7578.2          +9075.0  +9196.1  +29.6           +151.3  +114.0  +1444.9 and +84.2
``chunk``       in 2000 / 0     +7616.1          +9496.9  +9298.2  +24.0           +44.4   +53.3   +1611.0 and +17.8
``epoch_now``   in 2000 / 0     +7206.1          +9031.5  +9033.9  +30.8           +62.1   +78.8   +1820.6 and +21.2
``dispatch``    in 2000 / 0     +7700.9          +9095.8  +9237.0  +21.3           +204.1  +153.0  +1394.9 and +131.7
``mate_stall``  in 2000 / 0     +7370.0          +9217.5  +9228.2  +42.0           +83.2   +101.8  +1847.5 and +41.2
``entry``       in 2000 / 0     +7632.7          +9037.0  +9026.1  +19.5           +114.0  +127.6  +1383.8 and +82.3
``exit_map``    out 2000 / 0    +7730.8          +9008.7  +9022.1  +33.5           +148.5  +114.0  +1270.7 and +73.8
``registered``  out 2000 / 0    +7767.3          +8992.6  +8954.9  +31.0           +66.5   +55.9   +1176.2 and +18.4
``scan_in``     in 2250 / -55   +7322.6          +7556.5  +7559.3  +18.4           +58.6   +71.2   +233.0 and +39.7
``scan_out``    out 2250 / -20  +7363.2          +7528.6  +7524.7  +26.9           +65.6   +66.5   +102.1 and +21.0
==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================

Queue, ``func`` mode:

===================  ============  ===============  ======  ==============  ======  ================
Port group           Budget (ps)   Setup SS, alone  Flat    Hold FF, alone  Flat    Margin
===================  ============  ===============  ======  ==============  ======  ================
``reset``            in 250 / 0    +77.6            +159.6  +20.1           +45.9   +82.0 and +25.8
``bank_write``       in 400 / 0    +71.6            +317.6  +17.9           +55.9   +116.4 and +33.6
``injection``        in 400 / 0    +90.6            +214.5  +73.1           +176.7  +122.3 and +95.8
``redirect_valid``   in 710 / 0    +20.8            +60.8   +28.3           +52.3   +40.0 and +8.6
``redirect_offset``  in 830 / 0    +45.6            +122.9  +12.5           +65.0   +60.2 and +45.0
``dec_ready``        in 650 / -20  +35.6            +109.8  +18.1           +28.9   +68.8 and -11.9
``window``           out 480 / 0   +77.6            +151.0  +38.7           +88.5   +15.2 and +32.1
``status``           out 850 / 0   +27.0            +321.2  +40.1           +84.3   +265.2 and +44.2
``scan_in``          in 250 / -10  +548.2           +642.4  +14.8           +27.6   +78.9 and -9.2
``scan_out``         out 300 / 0   +349.7           +385.1  +93.3           +142.1  -26.9 and +46.0
===================  ============  ===============  ======  ==============  ======  ================

Queue, ``shift`` mode:

===================  =============  ===============  =======  ==============  ======  =================
Port group           Budget (ps)    Setup SS, alone  Flat     Hold FF, alone  Flat    Margin
===================  =============  ===============  =======  ==============  ======  =================
``reset``            in 2000 / 0    +5696.6          +7468.6  +20.1           +45.9   +1772.0 and +25.8
``bank_write``       in 2000 / 0    +7360.6          +9206.6  +17.9           +55.9   +1716.4 and +33.6
``injection``        in 2000 / 0    +7379.6          +9103.5  +73.1           +176.7  +1722.3 and +95.8
``redirect_valid``   in 2250 / 0    +7369.8          +7549.8  +28.3           +52.3   +180.0 and +8.6
``redirect_offset``  in 2250 / 0    +7514.6          +7611.9  +12.5           +65.0   +80.2 and +45.0
``dec_ready``        in 2250 / -20  +7324.6          +7558.8  +18.1           +28.9   +228.8 and -11.9
``window``           out 2000 / 0   +5696.6          +7460.0  +38.7           +88.5   +1705.2 and +32.1
``status``           out 2000 / 0   +7766.0          +9210.2  +40.1           +84.3   +1415.2 and +44.2
``scan_in``          in 2250 / -10  +7437.2          +7631.4  +14.8           +27.6   +178.9 and -9.2
``scan_out``         out 2250 / 0   +7288.7          +7374.1  +93.3           +142.1  +23.1 and +46.0
===================  =============  ===============  =======  ==============  ======  =================

The shares below split the path through the bit with the least margin, setup at SS and hold at FF,
at the partition pin. The producer share is the arrival at the output of the register or top pin
that starts the path, and the top share is the delay of the top's cells (counted) and wires from
there to the first cell inside the partition. For an output the partition's own share ends at
its driver, and the top share runs from there to the top's register or pin. The needed setup
budget is the budget less the margin, at which the partition alone would read its flat slack.
The needed hold budget is the budget plus the margin, the largest minimum delay that the top
keeps. All figures are in ps from the partition's clock reference.

Lane bank, ``func`` mode, shares in ps:

==============  =====  =============  ==============  ===========  ======  ======  =============  ===========  ======  ======
Port group      Banks  Budget (ps)    Setup producer  Top (cells)  Needed  Left    Hold producer  Top (cells)  Needed  Left
==============  =====  =============  ==============  ===========  ======  ======  =============  ===========  ======  ======
``reset``       outer  in 400 / 0     19              314 (10)     336     +64.4   19             137 (8)      149     +148.7
``reset``       inner  in 400 / 0     24              212 (6)      240     +160.5  18             104 (6)      118     +117.9
``sequence``    outer  in 580 / 0     47              436 (9)      493     +87.1   27             43 (2)       68      +68.3
``sequence``    inner  in 580 / 0     50              339 (7)      432     +147.8  21             50 (3)       70      +69.7
``look_ahead``  outer  in 560 / 0     76              464 (10)     555     +4.9    27             110 (6)      122     +121.7
``look_ahead``  inner  in 560 / 0     72              335 (7)      422     +138.5  21             68 (4)       84      +84.2
``chunk``       outer  in 450 / 0     54              73 (2)       140     +309.7  14             8 (1)        18      +17.8
``chunk``       inner  in 450 / 0     45              326 (7)      389     +61.0   24             8 (1)        27      +26.8
``epoch_now``   outer  in 300 / 0     39              131 (4)      179     +120.6  4              21 (2)       21      +21.2
``epoch_now``   inner  in 300 / 0     18              147 (4)      177     +123.0  20             21 (2)       38      +37.9
``dispatch``    outer  in 800 / 0     84              523 (14)     605     +194.9  43             148 (8)      183     +182.8
``dispatch``    inner  in 800 / 0     81              385 (12)     464     +336.1  26             112 (6)      132     +131.7
``mate_stall``  outer  in 350 / 0     99              53 (2)       152     +197.5  26             20 (2)       41      +41.2
``mate_stall``  inner  in 350 / 0     91              49 (2)       142     +208.2  41             21 (2)       60      +59.8
``entry``       outer  in 730 / 0     42              584 (12)     612     +117.5  12             75 (6)       82      +82.3
``entry``       inner  in 730 / 0     32              575 (13)     616     +113.8  21             80 (5)       96      +95.9
``exit_map``    outer  out 820 / 0    194             675 (17)     729     +90.7   72             112 (7)      103     +102.9
``exit_map``    inner  out 820 / 0    210             641 (19)     718     +101.7  62             119 (12)     74      +73.8
``registered``  outer  out 850 / 0    151             746 (21)     786     +63.9   60             102 (7)      29      +29.0
``registered``  inner  out 850 / 0    151             778 (22)     824     +26.2   58             61 (4)       18      +18.4
``scan_in``     outer  in 250 / -55   73              47 (1)       117     +133.0  -18            13 (1)       -15     +39.7
``scan_in``     inner  in 250 / -55   68              47 (1)       113     +136.5  -8             16 (1)       -3      +52.3
``scan_out``    outer  out 320 / -20  165             71 (2)       208     +112.2  75             18 (1)       2       +22.2
``scan_out``    inner  out 320 / -20  167             101 (3)      248     +72.1   100            18 (1)       1       +21.0
==============  =====  =============  ==============  ===========  ======  ======  =============  ===========  ======  ======

Lane bank, ``shift`` mode, shares in ps:

==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======
Port group      Banks  Budget (ps)     Setup producer  Top (cells)  Needed  Left     Hold producer  Top (cells)  Needed  Left
==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======
``reset``       outer  in 2000 / 0     19              314 (10)     336     +1664.4  19             137 (8)      149     +148.7
``reset``       inner  in 2000 / 0     24              212 (6)      240     +1760.5  18             104 (6)      118     +117.9
``sequence``    outer  in 2000 / 0     47              436 (9)      493     +1507.1  27             43 (2)       68      +68.3
``sequence``    inner  in 2000 / 0     50              339 (7)      432     +1567.8  21             50 (3)       70      +69.7
``look_ahead``  outer  in 2000 / 0     76              464 (10)     555     +1444.9  27             110 (6)      122     +121.7
``look_ahead``  inner  in 2000 / 0     72              335 (7)      422     +1578.5  21             68 (4)       84      +84.2
``chunk``       outer  in 2000 / 0     54              73 (2)       140     +1859.7  14             8 (1)        18      +17.8
``chunk``       inner  in 2000 / 0     45              326 (7)      389     +1611.0  24             8 (1)        27      +26.8
``epoch_now``   outer  in 2000 / 0     39              131 (4)      179     +1820.6  4              21 (2)       21      +21.2
``epoch_now``   inner  in 2000 / 0     18              147 (4)      177     +1823.0  20             21 (2)       38      +37.9
``dispatch``    outer  in 2000 / 0     84              523 (14)     605     +1394.9  43             148 (8)      183     +182.8
``dispatch``    inner  in 2000 / 0     81              385 (12)     464     +1536.1  26             112 (6)      132     +131.7
``mate_stall``  outer  in 2000 / 0     99              53 (2)       152     +1847.5  26             20 (2)       41      +41.2
``mate_stall``  inner  in 2000 / 0     91              49 (2)       142     +1858.2  41             21 (2)       60      +59.8
``entry``       outer  in 2000 / 0     42              584 (12)     613     +1387.5  12             75 (6)       82      +82.3
``entry``       inner  in 2000 / 0     32              575 (13)     616     +1383.8  21             80 (5)       96      +95.9
``exit_map``    outer  out 2000 / 0    194             675 (17)     729     +1270.7  72             112 (7)      103     +102.9
``exit_map``    inner  out 2000 / 0    210             641 (19)     718     +1281.7  62             119 (12)     74      +73.8
``registered``  outer  out 2000 / 0    151             746 (21)     786     +1213.9  60             102 (7)      29      +29.0
``registered``  inner  out 2000 / 0    151             778 (22)     824     +1176.2  58             61 (4)       18      +18.4
``scan_in``     outer  in 2250 / -55   1973            47 (1)       2017    +233.0   -18            13 (1)       -15     +39.7
``scan_in``     inner  in 2250 / -55   1968            47 (1)       2014    +236.5   -8             16 (1)       -3      +52.3
``scan_out``    outer  out 2250 / -20  165             71 (2)       2108    +142.2   75             18 (1)       2       +22.2
``scan_out``    inner  out 2250 / -20  167             101 (3)      2148    +102.1   100            18 (1)       1       +21.0
==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======

Queue, ``func`` mode, shares in ps:

===================  ============  ==============  ===========  ======  ======  =============  ===========  ======  =====
Port group           Budget (ps)   Setup producer  Top (cells)  Needed  Left    Hold producer  Top (cells)  Needed  Left
===================  ============  ==============  ===========  ======  ======  =============  ===========  ======  =====
``reset``            in 250 / 0    2               40 (2)       168     +82.0   11             20 (2)       26      +25.8
``bank_write``       in 400 / 0    51              215 (5)      284     +116.4  24             21 (2)       34      +33.6
``injection``        in 400 / 0    35              232 (5)      278     +122.3  20             78 (4)       96      +95.8
``redirect_valid``   in 710 / 0    546             102 (4)      670     +40.0   -15            57 (4)       23      +23.4
``redirect_offset``  in 830 / 0    545             202 (5)      770     +60.2   -16            78 (4)       45      +45.0
``dec_ready``        in 650 / -20  514             36 (1)       576     +74.2   -12            19 (1)       -9      +10.8
``window``           out 480 / 0   222             196 (5)      465     +15.2   74             24 (1)       32      +32.1
``status``           out 850 / 0   147             513 (15)     585     +265.2  52             46 (2)       44      +44.2
``scan_in``          in 250 / -10  44              166 (4)      171     +78.9   -16            39 (2)       -4      +6.0
``scan_out``         out 300 / 0   270             172 (4)      327     -26.9   120            38 (2)       46      +46.0
===================  ============  ==============  ===========  ======  ======  =============  ===========  ======  =====

Queue, ``shift`` mode, shares in ps:

===================  =============  ==============  ===========  ======  =======  =============  ===========  ======  =====
Port group           Budget (ps)    Setup producer  Top (cells)  Needed  Left     Hold producer  Top (cells)  Needed  Left
===================  =============  ==============  ===========  ======  =======  =============  ===========  ======  =====
``reset``            in 2000 / 0    2               40 (2)       228     +1772.0  11             20 (2)       26      +25.8
``bank_write``       in 2000 / 0    51              215 (5)      284     +1716.4  24             21 (2)       34      +33.6
``injection``        in 2000 / 0    35              232 (5)      278     +1722.3  20             78 (4)       96      +95.8
``redirect_valid``   in 2250 / 0    1946            102 (4)      2070    +180.0   -15            57 (4)       23      +23.4
``redirect_offset``  in 2250 / 0    1945            202 (5)      2170    +80.2    -16            78 (4)       45      +45.0
``dec_ready``        in 2250 / -20  1954            36 (1)       2016    +234.2   -12            19 (1)       -9      +10.8
``window``           out 2000 / 0   222             196 (5)      295     +1705.2  74             24 (1)       32      +32.1
``status``           out 2000 / 0   147             513 (15)     585     +1415.2  52             46 (2)       44      +44.2
``scan_in``          in 2250 / -10  1944            166 (4)      2071    +178.9   -16            39 (2)       -4      +6.0
``scan_out``         out 2250 / 0   270             172 (4)      2227    +23.1    120            38 (2)       46      +46.0
===================  =============  ==============  ===========  ======  =======  =============  ===========  ======  =====

The arrival that the top delivers at each partition pin, counted like a budget from the
partition's clock reference, follows from the same sessions. It is the budget moved by the
difference between flat slack and the slack of the partition alone without outside drivers.
For an input it is the latest arrival at SS and the earliest at FF and SS, and for an output the
delay of the path outside, as an output delay would give it.

Lane bank, ``func`` mode, arrivals in ps:

==============  =============  ==============  ===============  ===============  ==============  ===============  ===============
Port group      Budget (ps)    Late SS, outer  Early FF, outer  Early SS, outer  Late SS, inner  Early FF, inner  Early SS, inner
==============  =============  ==============  ===============  ===============  ==============  ===============  ===============
``reset``       in 400 / 0     350             150              240              254             120              214
``sequence``    in 580 / 0     505             69               150              445             70               143
``look_ahead``  in 560 / 0     568             122              221              434             84               155
``chunk``       in 450 / 0     151             19               60               400             28               56
``epoch_now``   in 300 / 0     190             22               56               188             38               54
``dispatch``    in 800 / 0     625             186              315              484             135              246
``mate_stall``  in 350 / 0     166             43               123              155             62               121
``entry``       in 730 / 0     647             83               184              638             96               174
``exit_map``    out 820 / 0    729             103              193              718             74               154
``registered``  out 850 / 0    786             29               93               824             18               48
``scan_in``     in 250 / -55   150             -14              -9               146             -2               -6
``scan_out``    out 320 / -20  208             2                25               248             1                34
==============  =============  ==============  ===============  ===============  ==============  ===============  ===============

Queue, ``func`` mode, arrivals in ps:

===================  ============  =======  ========  ========
Port group           Budget (ps)   Late SS  Early FF  Early SS
===================  ============  =======  ========  ========
``reset``            in 250 / 0    188      26        27
``bank_write``       in 400 / 0    301      33        70
``injection``        in 400 / 0    295      95        172
``redirect_valid``   in 710 / 0    691      24        7
``redirect_offset``  in 830 / 0    795      46        63
``dec_ready``        in 650 / -20  597      -9        -34
``window``           out 480 / 0   485      33        71
``status``           out 850 / 0   586      45        113
``scan_in``          in 250 / -10  268      6         2
``scan_out``         out 300 / 0   328      46        103
===================  ============  =======  ========  ========

.. budget table end

Where the budgets are kinder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layouts of release 1.1 three budgets of the queue are kinder than flat
timing, and ``make budget-table`` fails on them:

* ``dec_ready``, hold -11.9 ps at SS in both modes, where the top delivers the
  input 34 ps before the reference against the budget of -20 ps,
* ``scan_in``, hold -9.2 ps at SS in both modes. The top delivers it 2 ps
  after the reference, later than the budget of -10 ps, but the driver with
  which the queue is timed alone adds 20.8 ps to its hold slack there,
* ``scan_out``, setup -26.9 ps at SS in ``func`` mode, where the top needs
  327 ps against the budget of 300 ps. In ``shift`` mode it keeps 23.1 ps.

At FF ``dec_ready`` and ``scan_in`` keep +10.8 and +6.0 ps of hold. Every
other margin is 0 ps or more. The least other setup margins are those of the
bank's look-ahead controls (+4.9 ps, outer banks) and of the queue's decode
window (+15.2 ps). The least other hold margins are those of the queue's
``redirect_valid`` (+8.6 ps at SS) and of the bank's chunk inputs (+17.8 ps at
FF).

The top is built and its hold repaired on the partitions' timing views, and a
view carries the partition's real timing, not its budget. Where a partition
keeps slack beyond its budget, most of all at SS for hold, the top is free to
deliver a signal past the budget while flat timing is met. Widening these
budgets to what the top delivers moved the top's placement and broke its setup
in a trial (record Hold buffers of the top, run T16), so they stay listed as
open. A flow that times the top's paths into the partition pins against the
budgets would close them, and it was not built.

Budgets of the layouts
~~~~~~~~~~~~~~~~~~~~~~

Synthesis, placement, the clock tree's repair, routing and the timing views
of each partition read the budgets of this document, in
``constraints/LEVEL.func.sdc``, and its sign-off and hand-off read the same
file and ``constraints/LEVEL.shift.sdc``. Every layout is built with these
budgets.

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
controls has the same budgets, ``rst_n`` included, with one exception. A port
wired straight to a top pin (the scan ports of both partitions, and the
redirect and ``dec_ready`` of the queue) follows the top's own 2000 ps share
and the route from the pin, so its budget is 2250 ps. The route needs 14 to
227 ps, as the table below shows. The budget leaves 23.1 ps at the queue's
``scan_out`` and 80.2 ps or more at every other port.

.. list-table:: Setup at SS, ``shift`` mode, ports wired to top pins
   :header-rows: 1

   * - Port
     - P
     - C (cells in series)
     - Needed
     - Budget
     - Left
   * - Bank ``scan_in``, outer and inner
     - 1973, 1968
     - 47 (1), 47 (1)
     - 2017, 2014
     - 2250
     - +233.0, +236.5
   * - Bank ``scan_out``, outer and inner
     - 165, 167
     - 71 (2), 101 (3)
     - 2108, 2148
     - 2250
     - +142.2, +102.1
   * - Queue ``redirect_valid``
     - 1946
     - 102 (4)
     - 2070
     - 2250
     - +180.0
   * - Queue ``redirect_offset``
     - 1945
     - 202 (5)
     - 2170
     - 2250
     - +80.2
   * - Queue ``dec_ready``
     - 1954
     - 36 (1)
     - 2016
     - 2250
     - +234.2
   * - Queue ``scan_in``
     - 1944
     - 166 (4)
     - 2071
     - 2250
     - +178.9
   * - Queue ``scan_out``
     - 270
     - 172 (4)
     - 2227
     - 2250
     - +23.1

Every other port between the partitions needs at most 824 ps in this mode, as
in the ``func`` mode, and keeps 1176.2 ps or more of its 2000 ps.
