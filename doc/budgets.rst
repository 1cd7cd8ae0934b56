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
5% derate. In the queue at FF the reference is the read clock pin of the
register file ``u_set_t0_odd.u_macro2``, with an early arrival of 73.8 ps and
a late arrival of 85.2 ps. In synthesis the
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

The hold budget of a lane bank port is a minimum delay of 0 ps, in both modes
and at SS and FF, except at the two ports wired to the top's scan pins, where
the top delivers or takes the signal earlier: ``scan_in`` (-55 ps) and
``scan_out`` (-20 ps). These follow what the top delivered when it was
repaired on the partitions' real views (run V2), with a margin. The hold
budgets of the queue's inputs follow the earliest arrival that the top
delivers instead, and the section Queue hold budgets derives them. The top
is repaired against the budgets themselves, so it delivers every input no
earlier than its hold budget and its own hold margin of 12 ps allow (section
How the top keeps the budgets).

The needed hold budget is the largest minimum delay that the top keeps, and
the hold margin is the needed hold budget less the budget. A negative hold
margin means that the top delivers the input earlier than the partition alone
assumes. Every hold budget must keep a margin of 0 ps or more, at every
instance, in both modes and at SS and FF, and ``make budget-table`` fails
where one does not. The driver adds the most on the scan inputs, which see
the largest load. The views of the partitions are written without the driver,
and the section Partition inputs on the views gives what they meet without
it.

All four banks share one netlist and one pin plan, so one budget serves all
of them. The outer banks (``u_bank0`` and ``u_bank3``) are farthest from the
center column and from the capture registers of their mates, and they set the
setup budgets of most inputs. The inner banks (``u_bank1`` and ``u_bank2``)
set the budget of the chunk data. Each derivation below gives both, outer
first.

The figures in the derivations and the generated tables in the section
Budgets against flat timing come from ``make port-timing`` and
``make budget-table`` on the layouts of release 1.2, runs B21 (lane bank), Q27
(queue) and T27 (top), built by the release build V6. The top is repaired
against the budgets, and its pins are counted from the top's own reference.
Each derivation follows the bit with the least margin of its group. Figures
of release 1.1 are kept where they explain a budget, and name their run.
Times are in ps from the partition's reference register.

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
bank's inputs the needed budget lies between 17 ps below and 45 ps above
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
     - 39, 47
     - 233 (6), 129 (4)
     - 286, 189
     - 400
     - +114.2, +210.7
   * - Sequence
     - 73, 33
     - 319 (6), 320 (6)
     - 415, 398
     - 580
     - +164.8, +181.5
   * - Look-ahead
     - 54, 53
     - 374 (7), 376 (8)
     - 445, 447
     - 560
     - +115.2, +112.7
   * - Chunk
     - 26, 64
     - 213 (4), 204 (3)
     - 258, 286
     - 450
     - +191.9, +164.3
   * - Epoch
     - 58, 66
     - 94 (2), 94 (2)
     - 174, 183
     - 300
     - +126.0, +116.6
   * - Dispatch
     - 46, 96
     - 515 (9), 339 (8)
     - 582, 439
     - 800
     - +218.2, +361.1
   * - Mate stall
     - 78, 94
     - 64 (2), 64 (2)
     - 140, 155
     - 350
     - +209.6, +195.1
   * - Entry
     - 47, 78
     - 525 (12), 519 (10)
     - 578, 607
     - 730
     - +151.6, +122.8
   * - Exit map
     - 201, 186
     - 636 (15), 648 (16)
     - 714, 704
     - 820
     - +105.5, +115.9
   * - Registered
     - 154, 105
     - 659 (14), 656 (19)
     - 727, 723
     - 850
     - +123.2, +126.9
   * - Scan in
     - 72, 80
     - 64 (1), 46 (1)
     - 119, 114
     - 250
     - +131.4, +135.9
   * - Scan out
     - 140, 136
     - 71 (2), 119 (3)
     - 202, 247
     - 320
     - +118.0, +73.1

The sequence and epoch bits of a thread come from one set of registers that
feeds both banks of the thread, the carry decoder and the resolver through a
single buffer tree. On the inner banks the epoch bits set the group's figure.
``in_epoch[2]`` of ``u_bank2`` leaves its register at 33 ps and passes six
cells (320 ps), and those banks need 398 ps. On the outer banks the sequence
bits set it. ``in_seq[4]`` of ``u_bank3`` leaves ``head_row[3]`` of the
thread's capture FIFO at 73 ps and passes six cells (319 ps), so the outer
banks need 415 ps and 580 ps leaves 164.8 ps. The look-ahead bytes
(``la_data``) are the mate's head bytes and share the budget of the sequence
bits with less need. ``la_valid`` of ``u_bank2`` leaves the FIFO's
``head_chunk_valid[1]`` register at 53 ps and passes eight cells (376 ps).
The banks need 447 ps at most, so the look-ahead budget of 560 ps leaves
112.7 ps. In run V2 the outer banks needed 555 ps here and kept 4.9 ps.

The chunk data drops into the bank's north edge. ``in_data[127]`` of
``u_bank0`` leaves ``head_data[127]`` at 26 ps and passes four cells (213 ps),
and the outer banks need 258 ps. ``in_data[83]`` of ``u_bank2`` leaves
``head_data[83]`` at 64 ps and passes three cells (204 ps), and the inner
banks need 286 ps. The chunk budget of 450 ps was set by the inner banks of
run V2, which needed 389 ps. It now leaves 164.3 ps.

The reset comes from the synchronizer in the center column, 39 ps after the
reference, and runs through six cells to ``u_bank3``, 233 ps. The outer banks
need 286 ps, so the budget of 400 ps leaves 114.2 ps there, and the inner
banks keep 210.7 ps. ``epoch_now`` passes two cells and needs 183 ps at most,
and its budget of 300 ps keeps 116.6 ps.

The scan ports have no functional data. The top's own scan inputs take 100 ps
of the cycle, and the route from the east-edge pins through one cell brings
the bank's needed ``scan_in`` budget to 119 ps. A scan output must reach the
top pin 100 ps before the top's capture as well, so its outside share is the
route and those 100 ps, 202 ps from the outer banks and 247 ps from the inner
ones. The budgets of 250 and 320 ps leave 131.4 and 73.1 ps.

The registered outputs keep 123.2 ps or more. ``stop`` of ``u_bank0`` passes
14 cells on its way to the capture FIFO head of its thread, and
``wr_epoch[3]`` of ``u_bank1`` passes 19 cells to the queue's write level
register. The dispatch, the mate stall and the entry inputs keep 122.8 ps or
more over what the top needs.

The resolver round trip is the one path that crosses the top twice in a cycle.
The exit map leaves the driver of ``u_bank3`` at 201 ps, and the middle
channel and the carry decoder take 636 ps through 15 cells to the decoder's
register, an outside delay of 714 ps against the output budget of 820 ps.
This is the least setup margin of the bank, 105.5 ps. The entry inputs leave
the resolver's sequence registers at 47 to 79 ps and take up to 525 ps
through 9 to 12 cells back to the bank's pin, so the banks need 607 ps at
most against 730 ps.

Every bank hold budget keeps a margin of 0 ps or more. At FF the least are
those of the registered outputs (+11.1 ps on the inner banks, +11.2 ps on
the outer ones) and the chunk inputs (+13.4 ps and +13.6 ps), whose parity
bits reach the bank through a single cell. At SS every bank hold margin is
39.2 ps or more, except at ``scan_in``. The top delivers ``scan_in`` of the
outer banks up to 16 ps before the reference at FF and 13 ps before it at
SS, and at its budget of -55 ps it keeps 35.1 ps at FF and 21.3 ps at SS
there. The inner banks keep 45.7 ps and 38.4 ps. The section Budgets against
flat timing gives every hold margin.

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
     - 30
     - Reset synchronizer. It also gates the decode window on its way out.
   * - Bank write
     - ``bank_wr_*``
     - in
     - 400
     - 40
     - Write registers of the bank above
   * - Injection
     - ``inj_enable``, ``inj_thread``, ``inj_byte``
     - in
     - 400
     - 55
     - Synchronizers in the center column
   * - Redirect valid
     - ``redirect_valid``
     - in
     - 720
     - 0
     - West-edge pins, with the top's input budget of 600 ps
   * - Redirect offset
     - ``redirect_offset``
     - in
     - 830
     - 35
     - West-edge pins, with the top's input budget of 600 ps
   * - Decode ready
     - ``dec_ready``
     - in
     - 650
     - -10
     - South-edge pin, with the top's input budget of 560 ps
   * - Window
     - ``dec_valid``, ``dec_tid``, ``dec_count``, ``dec_data``,
       ``dec_parity``, ``dec_start``, ``dec_end``
     - out
     - 480
     - -10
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
     - 380
     - -10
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
     - 67
     - 26 (1)
     - 177
     - 250
     - +73.0
   * - Bank write
     - 116
     - 124 (3)
     - 246
     - 400
     - +153.7
   * - Injection
     - 119
     - 96 (2)
     - 231
     - 400
     - +168.9
   * - Redirect valid
     - 603
     - 82 (3)
     - 700
     - 720
     - +20.0
   * - Redirect offset
     - 604
     - 150 (4)
     - 774
     - 830
     - +56.3
   * - Decode ready
     - 574
     - 27 (1)
     - 614
     - 650
     - +35.9
   * - Window
     - 267
     - 193 (4)
     - 444
     - 480
     - +36.4
   * - Status
     - 148
     - 420 (12)
     - 455
     - 850
     - +394.9
   * - Scan in
     - 100
     - 52 (1)
     - 151
     - 250
     - +98.7
   * - Scan out
     - 272
     - 59 (1)
     - 168
     - 380
     - +212.0

The needed budget of the queue's inputs lies between 1 ps below and 20 ps
above P + C, for the reasons given for the bank. The reset is the exception,
84 ps above, because its worst path runs on through the reset gate to the
decode window outputs.

The redirect and ``dec_ready`` start at top pins, so their producer share is
the top's own input budget, counted from the top's reference and moved to the
queue's (600 ps becomes 603 to 604 ps, and 560 ps becomes 574 ps).
``redirect_valid`` passes three cells and needs 700 ps, so 720 ps leaves
20.0 ps. The section Queue budgets of release 1.2 gives the cause of the
720 ps. The offset bits pass four cells and need 774 ps, and 830 ps leaves
56.3 ps. ``dec_ready`` passes its port buffer alone and needs 614 ps against
650 ps.

The decode window leaves the queue through the reset gate, so ``rst_n``
reaches the window outputs without a register. That path keeps
1081 - 250 - 480 = 351 ps inside the queue. The window's outside share is the
route to the south-edge pins (193 ps through four cells) and the top's output
budget of 420 ps, which counts from the top's reference, and it needs 444 ps
of the 480 ps.

The queue's scan inputs come from the top's east-edge pins at 100 ps and need
52 ps of route through one cell. The scan outputs reach the queue's pins at
272 ps and take 59 ps through one cell to the top's pins, before the top's
own 100 ps. The scan input budget of 250 ps leaves 98.7 ps. The scan output
budget of 380 ps was set when the top of run V2 needed 327 ps, through four
cells. The top of release 1.2 needs 168 ps, so the budget leaves 212.0 ps,
and the queue alone keeps 400.6 ps at its scan outputs with it (run Q27).

In run V2 the top delivered ``dec_ready`` 34 ps before the reference at SS,
14 ps before its budget of -20 ps at the time. The section How the top keeps
the budgets gives the cause and the fix.

Queue budgets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the banks trimmed to the top's mean on the release 1.2 top, the budget
table still found three budgets of the queue kinder than flat timing (run C4
of the record Clock trims after the global route balance). The top delivered ``redirect_valid`` 5.9 ps later than
the setup budget of 710 ps allowed, and it took the decode window 3.2 ps and
``scan_out`` 0.8 ps earlier than their hold budget of 0 ps. A trim of the
queue's clock pin cannot close them, because the smallest trim moves the queue
26 ps at SS and 14 ps at FF, more than the hold margins of the banks' write
paths into the queue (run C3).

The budgets therefore follow the top. ``redirect_valid`` takes 720 ps, which
covers the 5.9 ps and leaves 4 ps for a rebuilt top. The decode window and
``scan_out`` take a hold budget of -10 ps in both modes, which covers the
3.2 ps and leaves 6.8 ps. The queue alone keeps 20.6 ps of setup at
``redirect_valid`` and 33.7 ps of hold at the window outputs at FF with these
budgets (run C5).

Queue hold budgets
~~~~~~~~~~~~~~~~~~

The register files need their write inputs held for 50 ps after the clock at
every corner, because their abstract model has one typical view. With a hold
budget of 0 ps the queue alone must assume that a write input changes right
after the clock. In release 1.1 the queue's layout therefore placed 2,832 hold
buffers, 1,851 of them on paths from the bank write ports (run V4). The
register files' clock cannot take that delay instead, because the bank write
ports keep only 32.0 ps of setup slack at SS in the queue alone (run Q27).

The top never delivers an input that early. Every input of the queue starts
at a register of the top or the banks, or at a top pin with a hold budget of
0 ps, and passes the top's cells and wires before it reaches the queue. Each
hold budget of the queue is therefore the earliest arrival that the top
delivers in flat timing, less a margin of 14 ps, rounded down to a multiple
of 5 ps. The margin covers the hold margin of 12 ps to which the top is
repaired on the budget views (section How the top keeps the budgets), so a
top that delivers its inputs as the release 1.1 top does needs no padding
for them, and 2 ps are left for a rebuilt top.

The arrivals below come from the port timing sessions of the release build
V4 (runs B19, Q20 and T22), at FF, where they are earliest. Each is the
needed hold budget of the group's earliest bit, the minimum input delay at
which the queue alone, with its driver, reads the same hold slack as flat
timing. The shift mode gives the same earliest arrivals as the functional
mode at FF, so both modes take the same budgets. At SS every arrival is
later, by 5 to 91 ps.

.. list-table:: Queue hold budgets, ``func`` and ``shift`` mode at FF
   :header-rows: 1

   * - Port group
     - Earliest bit
     - Earliest arrival (ps)
     - Earliest at SS (ps)
     - Budget before (ps)
     - Budget (ps)
   * - Reset
     - ``rst_n``
     - 47.2
     - 87.0
     - 0
     - 30
   * - Bank write, ``u_bank0``
     - ``bank_wr_seq[2]``
     - 56.6
     - 120.2
     - 0
     - 40
   * - Bank write, ``u_bank1``
     - ``bank_wr_data[150]``
     - 70.4
     - 160.9
     - 0
     - 40
   * - Bank write, ``u_bank2``
     - ``bank_wr_start[40]``
     - 66.8
     - 151.3
     - 0
     - 40
   * - Bank write, ``u_bank3``
     - ``bank_wr_start[48]``
     - 54.0
     - 108.1
     - 0
     - 40
   * - Injection
     - ``inj_byte[2]``
     - 72.5
     - 144.2
     - 0
     - 55
   * - Redirect valid
     - ``redirect_valid[1]``
     - 30.2
     - 35.5
     - 0
     - 0
   * - Redirect offset
     - ``redirect_offset[9]``
     - 51.2
     - 81.1
     - 0
     - 35
   * - Decode ready
     - ``dec_ready``
     - 7.3
     - 18.7
     - -20
     - -10
   * - Scan in
     - ``scan_in[4]``
     - 17.3
     - 29.4
     - -10
     - -10

Two groups keep their former budgets. A top rebuilt on a queue with
``redirect_valid`` at 15 ps delivered it at 13.5 ps at SS (run T23), 22 ps
earlier than the release 1.1 top, mostly because that top's clock tree clocks the queue
14 ps later against the top's own reference, from which the pin's budget
counts. Its budget stays at 0 ps. With ``scan_in`` at 0 ps, the same top's
hold repair after routing buffered all eight scan inputs, and each buffer was
placed at the centre of the queue's instance. The detour took them 590 ps past
their setup budget of 250 ps. Their budget stays at -10 ps, at which that
repair leaves them alone.

With these budgets the queue's layout places 1,925 hold buffers instead of
2,832 and 12,501 cells instead of 13,444 (run Q22), and a top rebuilt on it
keeps every budget (run T24). The record Queue hold budgets from flat timing
gives the figures, and the top's setup miss that is still open.

The write ports of all four banks take one budget, which is set by the outer
bank ``u_bank3``. In the release 1.2 layouts its ``bank_wr_epoch[15]`` leaves
its register 51 ps after the queue's reference and passes two cells (18 ps),
and it arrives at 62 ps at FF, a hold margin of 19.9 ps. ``u_bank0`` delivers
its write ports 10 ps later and the inner banks 19 ps later. The write registers of
the banks launch on the lane banks' clock, which the top's tree balances to
the queue's, so the arrival moves with that balance. If you rebuild the top
and its tree moves the banks' clock earlier than the queue's, check the
margins of the budget table before you rebuild the queue.

Partition inputs on the views
-----------------------------

The partitions' Liberty views hold each input's hold check against the clock
pin ``clk``. The check is the late clock latency to the capturing register
plus its hold time, less the early path from the pin, both derated. The views
are written without the outside driver, so a view timed alone sees its inputs
earlier than the partition's own sign-off does.

Timed alone with a minimum input delay of 0 ps from the reference register,
every input of both views met hold at FF and at SS on the layouts of
release 1.1 (``make view-hold-LEVEL-FF`` and ``-SS``, run V4). The least was
the queue's ``scan_in`` at FF (+8.0 ps), and on the lane bank's view the
entry inputs at FF (+10.7 ps). These checks were not run on the views of
release 1.2. In release 1.0 the queue's fast view missed
hold at ``scan_in`` by 8.6 ps at 0 ps, and this section gave minimum input
delays to time it against. The queue meets its hold budget of -10 ps at
``scan_in`` with its driver, and the view of run V4 met 0 ps without it.

The top never delivers an input at the reference. The table gives the
earliest arrival at each queue input group, counted like a hold budget (the
budget table's arrivals on the release 1.2 layouts), beside the worst hold of
the view of run V4 alone at 0 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Driven at the top by
     - Earliest arrival, FF
     - Fast view hold, run V4
     - Earliest arrival, SS
     - Slow view hold, run V4
   * - ``rst_n``
     - Reset synchronizer in the center column
     - 50
     - +22.5
     - 73
     - +40.2
   * - ``bank_wr_*``
     - Write registers of the bank above
     - 62
     - +17.7
     - 102
     - +58.2
   * - ``inj_*``
     - Synchronizers in the center column
     - 75
     - +87.7
     - 151
     - +247.4
   * - ``redirect_valid``
     - West-edge pins, port buffers and repeaters
     - 36
     - +24.5
     - 49
     - +47.3
   * - ``redirect_offset``
     - West-edge pins, port buffers and repeaters
     - 50
     - +13.5
     - 72
     - +41.5
   * - ``dec_ready``
     - South-edge pin and its port buffer
     - 14
     - +36.1
     - 19
     - +71.3
   * - ``scan_in``
     - East-edge pins, port buffers and repeaters
     - 19
     - +8.0
     - 32
     - +21.1

Times are in ps from the queue's reference register. If you time the views
against the earliest arrivals instead of 0 ps, every group gains the
difference.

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
sessions of ``make port-timing`` on the routed layouts of every level, run at 2026-12-22 16:43 UTC.
Slack is the worst of any path through a port's leaf pins, in ps. The budget is the setup and
the hold budget. The margin is flat slack less the partition's own, the least over the group's
bits, SS and FF and every instance, for setup and then for hold.

Lane bank, ``func`` mode:

==============  =============  ===============  ======  ======  ==============  ======  ======  =================
Port group      Budget (ps)    Setup SS, alone  Outer   Inner   Hold FF, alone  Outer   Inner   Margin
==============  =============  ===============  ======  ======  ==============  ======  ======  =================
``reset``       in 400 / 0     +145.0           +259.2  +355.7  +50.5           +172.4  +141.2  +114.2 and +90.7
``sequence``    in 580 / 0     +29.9            +217.2  +290.7  +19.3           +59.2   +80.5   +164.8 and +39.6
``look_ahead``  in 560 / 0     +94.0            +266.1  +272.2  +23.9           +125.5  +135.4  +112.7 and +86.0
``chunk``       in 450 / 0     +389.7           +616.2  +574.3  +17.9           +38.0   +34.5   +164.3 and +13.4
``epoch_now``   in 300 / 0     +34.1            +170.4  +161.0  +17.6           +48.5   +55.9   +116.6 and +25.9
``dispatch``    in 800 / 0     +20.6            +238.8  +381.7  +23.7           +224.3  +141.2  +218.2 and +117.5
``mate_stall``  in 350 / 0     +182.9           +392.5  +378.0  +44.8           +93.2   +110.8  +195.1 and +48.4
``entry``       in 730 / 0     +18.2            +178.2  +149.4  +10.4           +110.5  +111.5  +122.8 and +69.4
``exit_map``    out 820 / 0    +18.0            +155.6  +166.0  +39.4           +129.3  +112.3  +105.5 and +69.5
``registered``  out 850 / 0    +30.2            +174.2  +180.5  +29.4           +49.7   +62.7   +123.2 and +11.1
``scan_in``     in 250 / -55   +493.4           +626.0  +633.8  +16.6           +52.1   +62.8   +131.4 and +21.3
``scan_out``    out 320 / -20  +493.8           +631.4  +635.4  +27.0           +64.8   +82.1   +73.1 and +33.6
==============  =============  ===============  ======  ======  ==============  ======  ======  =================

Lane bank, ``shift`` mode:

==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================
Port group      Budget (ps)     Setup SS, alone  Outer    Inner    Hold FF, alone  Outer   Inner   Margin
==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================
``reset``       in 2000 / 0     +7434.0          +9148.1  +9244.7  +50.5           +172.4  +141.2  +1714.1 and +90.7
``sequence``    in 2000 / 0     +7498.9          +9106.2  +9179.7  +19.3           +59.2   +80.5   +1584.8 and +39.6
``look_ahead``  in 2000 / 0     +7543.0          +9155.1  +9161.2  +23.9           +125.5  +135.4  +1552.7 and +86.0
``chunk``       in 2000 / 0     +7728.7          +9505.2  +9463.3  +17.9           +38.0   +34.5   +1714.3 and +13.4
``epoch_now``   in 2000 / 0     +7223.1          +9059.4  +9050.0  +17.6           +48.5   +55.9   +1816.6 and +25.9
``dispatch``    in 2000 / 0     +7709.6          +9127.8  +9270.7  +23.7           +224.3  +141.2  +1418.2 and +117.5
``mate_stall``  in 2000 / 0     +7421.9          +9281.5  +9267.0  +44.8           +93.2   +110.8  +1845.1 and +48.4
``entry``       in 2000 / 0     +7637.2          +9067.2  +9038.4  +10.4           +110.5  +111.5  +1392.8 and +69.4
``exit_map``    out 2000 / 0    +7727.0          +9044.6  +9055.0  +39.4           +129.3  +112.3  +1285.5 and +69.5
``registered``  out 2000 / 0    +7769.2          +9063.2  +9069.5  +29.4           +49.7   +62.7   +1273.2 and +11.1
``scan_in``     in 2250 / -55   +7382.4          +7615.0  +7622.8  +16.6           +52.1   +62.8   +231.4 and +21.3
``scan_out``    out 2250 / -20  +7452.8          +7620.4  +7624.4  +27.0           +64.8   +82.1   +103.1 and +33.6
==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================

Queue, ``func`` mode:

===================  =============  ===============  ======  ==============  ======  ================
Port group           Budget (ps)    Setup SS, alone  Flat    Hold FF, alone  Flat    Margin
===================  =============  ===============  ======  ==============  ======  ================
``reset``            in 250 / 30    +105.4           +178.4  +54.3           +71.1   +73.0 and +16.8
``bank_write``       in 400 / 40    +32.0            +206.1  +18.1           +49.7   +153.7 and +19.9
``injection``        in 400 / 55    +124.7           +311.7  +93.2           +111.1  +168.9 and +17.9
``redirect_valid``   in 720 / 0     +20.6            +40.6   +29.3           +62.0   +20.0 and +32.7
``redirect_offset``  in 830 / 35    +48.5            +162.1  +38.9           +57.1   +56.3 and +13.6
``dec_ready``        in 650 / -10   +43.8            +79.7   +21.3           +42.7   +35.9 and +21.4
``window``           out 480 / -10  +105.4           +178.4  +33.7           +63.0   +36.4 and +25.6
``status``           out 850 / 0    +37.7            +449.2  +33.5           +55.0   +394.9 and +19.7
``scan_in``          in 250 / -10   +615.1           +713.8  +23.1           +42.9   +98.7 and +18.4
``scan_out``         out 380 / -10  +400.6           +618.8  +64.4           +86.6   +212.0 and +21.7
===================  =============  ===============  ======  ==============  ======  ================

Queue, ``shift`` mode:

===================  ==============  ===============  =======  ==============  ======  =================
Port group           Budget (ps)     Setup SS, alone  Flat     Hold FF, alone  Flat    Margin
===================  ==============  ===============  =======  ==============  ======  =================
``reset``            in 2000 / 30    +5724.4          +7487.4  +54.3           +71.1   +1763.0 and +16.8
``bank_write``       in 2000 / 40    +7321.0          +9095.1  +18.1           +49.7   +1753.7 and +19.9
``injection``        in 2000 / 55    +7413.7          +9200.7  +93.2           +111.1  +1768.9 and +17.9
``redirect_valid``   in 2250 / 0     +7379.6          +7529.6  +29.3           +62.0   +150.0 and +32.7
``redirect_offset``  in 2250 / 35    +7517.5          +7651.1  +38.9           +57.1   +76.3 and +13.6
``dec_ready``        in 2250 / -10   +7332.8          +7528.7  +21.3           +42.7   +195.9 and +21.4
``window``           out 2000 / -10  +5724.4          +7487.4  +33.7           +63.0   +1726.4 and +25.6
``status``           out 2000 / 0    +7776.7          +9338.2  +33.5           +55.0   +1544.9 and +19.7
``scan_in``          in 2250 / -10   +7504.1          +7702.8  +23.1           +42.9   +198.7 and +18.4
``scan_out``         out 2250 / -10  +7419.6          +7607.8  +64.4           +86.6   +182.0 and +21.7
===================  ==============  ===============  =======  ==============  ======  =================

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
``reset``       outer  in 400 / 0     39              233 (6)      286     +114.2  18             110 (6)      122     +121.9
``reset``       inner  in 400 / 0     47              129 (4)      189     +210.7  26             67 (4)       91      +90.7
``sequence``    outer  in 580 / 0     73              319 (6)      415     +164.8  15             23 (1)       40      +39.6
``sequence``    inner  in 580 / 0     33              320 (6)      398     +181.5  19             33 (2)       55      +55.1
``look_ahead``  outer  in 560 / 0     54              374 (7)      445     +115.2  9              92 (4)       86      +86.0
``look_ahead``  inner  in 560 / 0     53              376 (8)      447     +112.7  20             89 (4)       96      +95.6
``chunk``       outer  in 450 / 0     26              213 (4)      258     +191.9  11             7 (1)        13      +13.4
``chunk``       inner  in 450 / 0     64              204 (3)      286     +164.3  12             7 (1)        14      +13.6
``epoch_now``   outer  in 300 / 0     58              94 (2)       174     +126.0  11             16 (1)       26      +25.9
``epoch_now``   inner  in 300 / 0     66              94 (2)       183     +116.6  19             16 (1)       33      +32.8
``dispatch``    outer  in 800 / 0     46              515 (9)      582     +218.2  28             173 (8)      201     +200.6
``dispatch``    inner  in 800 / 0     96              339 (8)      439     +361.1  32             93 (5)       117     +117.5
``mate_stall``  outer  in 350 / 0     78              64 (2)       140     +209.6  29             28 (2)       48      +48.4
``mate_stall``  inner  in 350 / 0     94              64 (2)       155     +195.1  45             29 (2)       66      +66.0
``entry``       outer  in 730 / 0     47              525 (12)     578     +151.6  19             54 (2)       69      +69.4
``entry``       inner  in 730 / 0     78              519 (10)     607     +122.8  29             58 (3)       84      +83.6
``exit_map``    outer  out 820 / 0    201             636 (15)     714     +105.5  60             89 (6)       87      +87.4
``exit_map``    inner  out 820 / 0    186             648 (16)     704     +115.9  60             84 (6)       70      +69.5
``registered``  outer  out 850 / 0    154             659 (14)     727     +123.2  56             55 (2)       11      +11.2
``registered``  inner  out 850 / 0    105             656 (19)     723     +126.9  61             66 (2)       11      +11.1
``scan_in``     outer  in 250 / -55   72              64 (1)       119     +131.4  -18            25 (1)       -20     +35.1
``scan_in``     inner  in 250 / -55   80              46 (1)       114     +135.9  -10            13 (1)       -9      +45.7
``scan_out``    outer  out 320 / -20  140             71 (2)       202     +118.0  68             18 (1)       14      +33.6
``scan_out``    inner  out 320 / -20  136             119 (3)      247     +73.1   84             18 (1)       18      +37.5
==============  =====  =============  ==============  ===========  ======  ======  =============  ===========  ======  ======

Lane bank, ``shift`` mode, shares in ps:

==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======
Port group      Banks  Budget (ps)     Setup producer  Top (cells)  Needed  Left     Hold producer  Top (cells)  Needed  Left
==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======
``reset``       outer  in 2000 / 0     39              233 (6)      286     +1714.1  18             110 (6)      122     +121.9
``reset``       inner  in 2000 / 0     47              129 (4)      189     +1810.7  26             67 (4)       91      +90.7
``sequence``    outer  in 2000 / 0     73              319 (6)      415     +1584.8  15             23 (1)       40      +39.6
``sequence``    inner  in 2000 / 0     33              320 (6)      398     +1601.5  19             33 (2)       55      +55.1
``look_ahead``  outer  in 2000 / 0     54              374 (7)      445     +1555.2  9              92 (4)       86      +86.0
``look_ahead``  inner  in 2000 / 0     53              376 (8)      447     +1552.7  20             89 (4)       96      +95.6
``chunk``       outer  in 2000 / 0     26              213 (4)      258     +1741.9  11             7 (1)        13      +13.4
``chunk``       inner  in 2000 / 0     64              204 (3)      286     +1714.3  12             7 (1)        14      +13.6
``epoch_now``   outer  in 2000 / 0     58              94 (2)       174     +1826.0  11             16 (1)       26      +25.9
``epoch_now``   inner  in 2000 / 0     66              94 (2)       183     +1816.6  19             16 (1)       33      +32.8
``dispatch``    outer  in 2000 / 0     46              515 (9)      582     +1418.2  28             173 (8)      201     +200.6
``dispatch``    inner  in 2000 / 0     96              339 (8)      439     +1561.1  32             93 (5)       117     +117.5
``mate_stall``  outer  in 2000 / 0     78              64 (2)       140     +1859.6  29             28 (2)       48      +48.4
``mate_stall``  inner  in 2000 / 0     94              64 (2)       155     +1845.1  45             29 (2)       66      +66.0
``entry``       outer  in 2000 / 0     47              525 (12)     578     +1421.6  19             54 (2)       69      +69.4
``entry``       inner  in 2000 / 0     78              519 (10)     607     +1392.8  29             58 (3)       84      +83.6
``exit_map``    outer  out 2000 / 0    201             636 (15)     714     +1285.5  60             89 (6)       87      +87.4
``exit_map``    inner  out 2000 / 0    186             648 (16)     704     +1295.9  60             84 (6)       70      +69.5
``registered``  outer  out 2000 / 0    154             659 (14)     727     +1273.2  56             55 (2)       11      +11.2
``registered``  inner  out 2000 / 0    105             656 (19)     723     +1276.9  61             66 (2)       11      +11.1
``scan_in``     outer  in 2250 / -55   1972            64 (1)       2019    +231.4   -18            25 (1)       -20     +35.1
``scan_in``     inner  in 2250 / -55   1980            46 (1)       2014    +235.9   -10            13 (1)       -9      +45.7
``scan_out``    outer  out 2250 / -20  140             71 (2)       2102    +148.0   68             18 (1)       14      +33.6
``scan_out``    inner  out 2250 / -20  136             119 (3)      2147    +103.1   84             18 (1)       18      +37.5
==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======

Queue, ``func`` mode, shares in ps:

===================  =============  ==============  ===========  ======  ======  =============  ===========  ======  =====
Port group           Budget (ps)    Setup producer  Top (cells)  Needed  Left    Hold producer  Top (cells)  Needed  Left
===================  =============  ==============  ===========  ======  ======  =============  ===========  ======  =====
``reset``            in 250 / 30    67              26 (1)       177     +73.0   40             10 (1)       47      +16.8
``bank_write``       in 400 / 40    116             124 (3)      246     +153.7  51             18 (2)       60      +19.9
``injection``        in 400 / 55    119             96 (2)       231     +168.9  42             36 (2)       73      +17.9
``redirect_valid``   in 720 / 0     603             82 (3)       700     +20.0   5              38 (2)       33      +32.7
``redirect_offset``  in 830 / 35    604             150 (4)      774     +56.3   5              52 (3)       49      +13.6
``dec_ready``        in 650 / -10   574             27 (1)       614     +35.9   9              14 (1)       11      +21.4
``window``           out 480 / -10  267             193 (4)      444     +36.4   78             25 (1)       16      +25.6
``status``           out 850 / 0    148             420 (12)     455     +394.9  55             37 (2)       20      +19.7
``scan_in``          in 250 / -10   100             52 (1)       151     +98.7   4              22 (1)       9       +19.4
``scan_out``         out 380 / -10  272             59 (1)       168     +212.0  97             23 (1)       12      +21.7
===================  =============  ==============  ===========  ======  ======  =============  ===========  ======  =====

Queue, ``shift`` mode, shares in ps:

===================  ==============  ==============  ===========  ======  =======  =============  ===========  ======  =====
Port group           Budget (ps)     Setup producer  Top (cells)  Needed  Left     Hold producer  Top (cells)  Needed  Left
===================  ==============  ==============  ===========  ======  =======  =============  ===========  ======  =====
``reset``            in 2000 / 30    67              26 (1)       237     +1763.0  40             10 (1)       47      +16.8
``bank_write``       in 2000 / 40    116             124 (3)      246     +1753.7  51             18 (2)       60      +19.9
``injection``        in 2000 / 55    119             96 (2)       231     +1768.9  42             36 (2)       73      +17.9
``redirect_valid``   in 2250 / 0     2003            82 (3)       2100    +150.0   5              38 (2)       33      +32.7
``redirect_offset``  in 2250 / 35    2004            150 (4)      2174    +76.3    5              52 (3)       49      +13.6
``dec_ready``        in 2250 / -10   2014            27 (1)       2054    +195.9   9              14 (1)       11      +21.4
``window``           out 2000 / -10  267             193 (4)      274     +1726.4  78             25 (1)       16      +25.6
``status``           out 2000 / 0    148             420 (12)     455     +1544.9  55             37 (2)       20      +19.7
``scan_in``          in 2250 / -10   2000            52 (1)       2051    +198.7   4              22 (1)       9       +19.4
``scan_out``         out 2250 / -10  272             59 (1)       2068    +182.0   97             23 (1)       12      +21.7
===================  ==============  ==============  ===========  ======  =======  =============  ===========  ======  =====

The arrival that the top delivers at each partition pin, counted like a budget from the
partition's clock reference, follows from the same sessions. It is the budget moved by the
difference between flat slack and the slack of the partition alone without outside drivers.
For an input it is the latest arrival at SS and the earliest at FF and SS, and for an output the
delay of the path outside, as an output delay would give it.

Lane bank, ``func`` mode, arrivals in ps:

==============  =============  ==============  ===============  ===============  ==============  ===============  ===============
Port group      Budget (ps)    Late SS, outer  Early FF, outer  Early SS, outer  Late SS, inner  Early FF, inner  Early SS, inner
==============  =============  ==============  ===============  ===============  ==============  ===============  ===============
``reset``       in 400 / 0     294             124              220              197             92               153
``sequence``    in 580 / 0     423             41               111              407             57               136
``look_ahead``  in 560 / 0     453             88               197              456             97               208
``chunk``       in 450 / 0     267             15               64               295             15               60
``epoch_now``   in 300 / 0     182             27               68               191             34               72
``dispatch``    in 800 / 0     593             204              334              450             121              214
``mate_stall``  in 350 / 0     164             57               123              179             74               139
``entry``       in 730 / 0     586             71               142              615             85               171
``exit_map``    out 820 / 0    714             87               139              704             70               133
``registered``  out 850 / 0    727             11               49               723             11               58
``scan_in``     in 250 / -55   175             -16              -13              166             -6               -6
``scan_out``    out 320 / -20  202             14               19               247             18               23
==============  =============  ==============  ===============  ===============  ==============  ===============  ===============

Queue, ``func`` mode, arrivals in ps:

===================  =============  =======  ========  ========
Port group           Budget (ps)    Late SS  Early FF  Early SS
===================  =============  =======  ========  ========
``reset``            in 250 / 30    189      50        73
``bank_write``       in 400 / 40    263      62        102
``injection``        in 400 / 55    240      75        151
``redirect_valid``   in 720 / 0     712      36        49
``redirect_offset``  in 830 / 35    790      50        72
``dec_ready``        in 650 / -10   626      14        19
``window``           out 480 / -10  455      16        40
``status``           out 850 / 0    455      20        52
``scan_in``          in 250 / -10   192      19        32
``scan_out``         out 380 / -10  168      12        34
===================  =============  =======  ========  ========

.. budget table end

How the top keeps the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing view carries the partition's real timing, not its budget. A top
that is repaired on the views alone is free to use the slack that a
partition keeps beyond a budget, and flat timing is still met. On the
layouts of run V2 it did so at three queue budgets at SS: it delivered
``dec_ready`` 14 ps before its hold budget (margin -11.9 ps), ``scan_in``
with a margin of -9.2 ps, and it took 327 ps on the route from the queue's
``scan_out`` pins against a setup budget of 300 ps. On a rebuilt queue a top
repaired that way also took the lane banks' look-ahead inputs 27 ps past
their setup budget (run T19) and the queue's decode window 38 ps past its
own (run T21).

From its global route on, the top is therefore repaired on copies of the
views that stand at the budgets (``make budget-views``). Each partition is
timed alone against its budgets, with its outside drivers, in ``func`` mode
at SS and FF, and each input's setup and hold check and each output's late
clock-to-output delay is raised by the slack that the partition keeps at
that port. A top that meets these views with its own margins keeps every
input inside its budgets and every output inside its setup budget. The placement and the
clock tree are built on the real views. Output hold budgets are not raised,
because that would pad every path from a partition, and the table above
shows their margins. The ``scan_out`` setup budget of the queue was raised
to 380 ps instead, because the top's route to its own pins is set by the
floorplan (record Top repaired against the budgets).

If you rebuild the top, repair it on such views, or check the result with
``make budget-table``: every margin in the tables above must be 0 ps or
more.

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
controls has the same setup budget, ``rst_n`` included, with one exception.
The hold budgets are those of the functional mode, which the section Queue
hold budgets derives for the queue's inputs. A port
wired straight to a top pin (the scan ports of both partitions, and the
redirect and ``dec_ready`` of the queue) follows the top's own 2000 ps share
and the route from the pin, so its budget is 2250 ps. The route needs 14 to
174 ps, as the table below shows. The budget leaves 76.3 ps or more at every
such port, the least at the queue's ``redirect_offset``.

.. list-table:: Setup at SS, ``shift`` mode, ports wired to top pins
   :header-rows: 1

   * - Port
     - P
     - C (cells in series)
     - Needed
     - Budget
     - Left
   * - Bank ``scan_in``, outer and inner
     - 1972, 1980
     - 64 (1), 46 (1)
     - 2019, 2014
     - 2250
     - +231.4, +235.9
   * - Bank ``scan_out``, outer and inner
     - 140, 136
     - 71 (2), 119 (3)
     - 2102, 2147
     - 2250
     - +148.0, +103.1
   * - Queue ``redirect_valid``
     - 2003
     - 82 (3)
     - 2100
     - 2250
     - +150.0
   * - Queue ``redirect_offset``
     - 2004
     - 150 (4)
     - 2174
     - 2250
     - +76.3
   * - Queue ``dec_ready``
     - 2014
     - 27 (1)
     - 2054
     - 2250
     - +195.9
   * - Queue ``scan_in``
     - 2000
     - 52 (1)
     - 2051
     - 2250
     - +198.7
   * - Queue ``scan_out``
     - 272
     - 59 (1)
     - 2068
     - 2250
     - +182.0

Every other port between the partitions needs at most 727 ps in this mode, as
in the ``func`` mode, and keeps 1273.2 ps or more of its 2000 ps.
