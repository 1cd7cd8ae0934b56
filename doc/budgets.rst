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
clock arrives nearest the mean. At an input the timer counts a setup budget
from that register's late arrival and a hold budget from its early arrival. At
an output it counts the setup budget from the early arrival and the hold budget
from the late one, and takes out the pessimism that the reference shares with
the launching flop inside the partition. Every arrival takes the 5% derate.
In the queue of run Q35 at FF the reference is the clock pin of the window
register bit ``u_out.w_q[6]``, with an early arrival of 71.6 ps and a late
arrival of 84.0 ps (in run Q27 of release 1.2 it was a register file's read
clock pin). In synthesis the estimate of the tree depth is set to zero for the
same reason.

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
earlier than its hold budget and its own hold margin allow (sections How the
top keeps the budgets and Hold margins).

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

The figures in the derivations come from ``make port-timing`` and
``make budget-table`` on the release 1.4 layouts, runs B33 (lane bank), Q35
(queue) and T39 (top), as the release build V8 measured them. The generated
tables in the section Budgets against flat timing are written by
``make budget-table`` and copied by ``make doc-figures``, and they give the
time of their run. Releases 1.4 to 1.5.2 keep every budget of release 1.3, so
a figure named after run V7 is the release 1.3 figure of the same budget. On
the release 1.5.2 layouts (runs B35, Q35 and T42) ``make budget-table`` finds
no budget kinder than flat timing, and the least margin is +5.1 ps (section
Registered outputs into the queue). The top is repaired against the budgets,
and its pins are counted from the top's own reference.
Each derivation follows the bit with the least margin of its group. Figures
of earlier releases are kept where they explain a budget, and name their run.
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
     - Top scan pins on the north edge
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
bank's inputs the needed budget lies between 4 ps and 46 ps above P + C. The
difference was not broken down further.

.. list-table:: Setup at SS, ``func`` mode, outer and inner banks
   :header-rows: 1

   * - Port group
     - P
     - C (cells in series)
     - Needed
     - Budget
     - Left
   * - Reset
     - 27, 27
     - 267 (4), 177 (3)
     - 307, 223
     - 400
     - +92.9, +176.9
   * - Sequence
     - 67, 79
     - 358 (6), 287 (4)
     - 461, 395
     - 580
     - +119.2, +184.9
   * - Look-ahead
     - 70, 66
     - 367 (8), 381 (8)
     - 483, 478
     - 560
     - +77.0, +81.6
   * - Chunk
     - 88, 101
     - 194 (3), 172 (2)
     - 306, 306
     - 450
     - +143.6, +143.9
   * - Epoch
     - 39, 39
     - 154 (3), 153 (3)
     - 207, 206
     - 300
     - +92.9, +93.6
   * - Dispatch
     - --, 63
     - --, 436 (8)
     - 601, 503
     - 800
     - +198.8, +296.8
   * - Mate stall
     - 92, 94
     - 51 (2), 51 (2)
     - 153, 156
     - 350
     - +196.5, +194.3
   * - Entry
     - 21, 23
     - 565 (11), 548 (11)
     - 597, 581
     - 730
     - +133.4, +148.6
   * - Exit map
     - 197, 201
     - 658 (18), 609 (13)
     - 710, 706
     - 820
     - +109.8, +114.5
   * - Registered
     - 114, 127
     - 698 (11), 656 (11)
     - 752, 721
     - 850
     - +98.1, +128.9
   * - Scan in
     - 86, 87
     - 26 (1), 28 (1)
     - 124, 125
     - 250
     - +126.1, +125.3
   * - Scan out
     - 160, 143
     - 46 (1), 72 (1)
     - 178, 199
     - 320
     - +142.0, +120.6

The sequence and epoch bits of a thread come from one set of registers that
feeds both banks of the thread, the carry decoder and the resolver through a
single buffer tree. On the outer banks the epoch bits set the group's figure.
``in_epoch[2]`` of ``u_bank3`` leaves the thread's epoch register at 67 ps and
passes six cells (358 ps), so the outer banks need 461 ps and 580 ps leaves
119.2 ps. On the inner banks the look-ahead bytes set it. ``la_data[2]`` of
``u_bank2`` leaves ``head_data[130]`` of the thread's capture FIFO at 79 ps
and passes four cells (287 ps), and those banks need 395 ps. The look-ahead
bytes (``la_data``) are the mate's head bytes and share the budget of the
sequence bits. ``la_valid`` leaves the FIFO's ``head_chunk_valid`` registers
at 70 ps (``u_bank0``) and 66 ps (``u_bank1``) and passes eight cells on
either side (367 and 381 ps). The outer banks need 483 ps and the inner ones
478 ps, so the look-ahead budget of 560 ps leaves 77.0 ps (103.7 ps in run
V7), the least setup margin of the bank. In run V2 the outer banks needed
555 ps here and kept 4.9 ps.

The chunk data drops into the bank's north edge. ``in_data[127]`` of
``u_bank0`` leaves ``head_data[127]`` at 88 ps and passes three cells
(194 ps), and the outer banks need 306 ps. ``in_data[33]`` of ``u_bank1``
leaves ``head_data[161]`` at 101 ps and passes two cells (172 ps), and the
inner banks need 306 ps as well. The chunk budget of 450 ps was set by the
inner banks of run V2, which needed 389 ps. It now leaves 143.6 ps.

The reset comes from the synchronizer in the center column, 27 ps after the
reference, and runs through four cells to ``u_bank3``, 267 ps. The outer
banks need 307 ps, so the budget of 400 ps leaves 92.9 ps there. The inner
banks take it through three cells (177 ps) and keep 176.9 ps. ``epoch_now``
passes three cells and needs 206 to 207 ps, and its budget of 300 ps keeps
92.9 ps.

The scan ports have no functional data. The top's own scan inputs take 100 ps
of the cycle, and the route from the north-edge pins through one cell brings
the bank's needed ``scan_in`` budget to 125 ps. A scan output must reach the
top pin 100 ps before the top's capture as well, so its outside share is the
route and those 100 ps, 178 ps from the outer banks and 199 ps from the inner
ones. The budgets of 250 and 320 ps leave 120.6 ps or more.

The registered outputs keep 98.1 ps or more. ``stop`` of ``u_bank0`` and of
``u_bank1`` passes 11 cells of the top on its way to the entry register
``g_entry[0].bytes[140]`` of thread 0's carry decoder. The dispatch and the
mate stall inputs keep 194.3 ps or more over what the top needs. The worst
dispatch path of the outer and of the inner banks starts at the ``stop``
register of ``u_bank0`` and passes the dispatch logic, eight cells (436 ps) on
its way to ``in_valid`` of ``u_bank1``. On ``u_bank0`` the same path leaves
and enters the same bank, so the split at the first partition pin gives it no
top share, and the table gives only its needed budget of 601 ps.

The resolver round trip is the one path that crosses the top twice in a cycle.
The exit map leaves the driver of ``u_bank3`` at 197 ps, and the middle
channel and the resolver take 658 ps through 18 cells to the resolver's
``carry_value[3]`` register, an outside delay of 710 ps against the output
budget of 820 ps, so 109.8 ps are left (116.0 ps in run V7). The entry inputs
leave the resolver's sequence registers at 21 to 23 ps and take up to 565 ps
through 11 cells back to the bank's pin. ``ent_valid`` of ``u_bank0`` needs
597 ps against 730 ps, which leaves 133.4 ps (122.1 ps in run V7).

Every bank hold budget keeps a margin of 0 ps or more. At FF the least are
those of the registered outputs (+3.9 ps on the outer banks, +5.1 ps on the
inner ones), which the next section derives again, and the chunk inputs
(+26.5 ps and +31.5 ps), whose bits reach the bank through a single cell. At
SS every bank hold margin is 54.0 ps or more, except at the scan ports. The
top delivers ``scan_in`` of the banks up to 11 ps before the reference at FF
and 17 ps before it at SS, and at its budget of -55 ps it keeps 42.3 ps at FF
and 26.2 ps at SS. ``scan_out`` keeps 27.2 ps or more. The section Budgets
against flat timing gives every hold margin.

Registered outputs into the queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold budget of the registered outputs is 0 ps. On the release 1.5.2
layouts its margin is +5.1 ps at FF in mode ``func``, at ``wr_data[41]`` of
``u_bank1``, the least margin in the budget table. On the release 1.4 layouts
it was +3.9 ps, against +5.6 ps in run V7 and +11.1 ps in run V6 (+2.2 ps on
the layouts of runs Q34 and T37). The terms below are those of the release
1.4 layouts, whose bit with the least margin is ``wr_data[104]`` of
``u_bank3``. It leaves the bank's port buffer 56 ps after the bank's
reference and crosses the middle channel on a net of the top that holds no
cell. It enters the queue at ``bank_wr_data[488]`` and passes the queue's port
buffer and one of its hold buffers (61 ps) to a register file's write input
(``u_set_t1_odd.u_macro3``), which must hold for 50 ps after the file's clock.
The 54 bits under 10 ps all take such a path, 32 of them from ``u_bank3``.

The margin is the hold slack that flat timing reads at the bank's pin less
the slack that the bank alone reads there with its budget: +46.2 ps against
+42.3 ps. It says how much earlier than now the bank's output could change
before flat timing read as little hold as the bank's own sign-off, not how
close the bit is to failing hold. Flat timing meets hold at every registered
output by 40.5 ps or more at FF, and the queue keeps a margin of 16.5 ps on its
``bank_wr_*`` hold budget of 40 ps. A negative margin would mean that the bank
is signed off against a kinder budget than the assembled design gives it, and
``make budget-table`` would fail.

Because the flat path runs on into the queue, the margin holds the queue's own
layout. It is the hold slack that the queue alone keeps at the pin that the bit
reaches, plus a gap that the two budgets and the top leave between them. For
``wr_data[104]`` these are +23.1 ps and -19.1 ps. The queue's slack is what its
repair to a hold margin of 16 ps left on its write inputs, and over the 14
least bits it lies between 19.6 and 27.6 ps. The gap is negative on every
write bit without a top cell (-5.8 to -22.9 ps), because the bank promises its
writes no earlier than 0 ps after its reference, the queue assumes them no
earlier than 40 ps after its own, and the top adds only a bare wire and the
offset of its clock between the two pins. The top's hold repair meets the
queue's budget, which does not show the gap. After routing it therefore
estimates the margin at every queue pin that a bank output reaches through
the top's wires and buffers. The estimate is the pin's hold slack on the
budget views, plus the queue's own slack at that input, less the bank's own
slack at its output, both from the partitions' port timing at FF. Where it is
under 5 ps (``TOP_ECO_BUDGET_MARGIN`` in ``flow/ild_top/route.mk``), the
repair puts a delay cell or a ``BUFx2`` at the queue pin, provided that the
pin keeps 60 ps of setup slack. In run T42 it padded 26 bits.

Besides these cells, the top moves the margin through its clock alone: the
early arrival at the bank's ``clk`` pin against the late arrival at the
queue's, one for one for every bit of a bank. At FF on run V8 the banks'
pins stand at 63.3 to 71.7 ps and the queue's at 96.5 ps. The queue's pin hangs behind ``clkbuf_1_0__f_clk``,
which also drives three subtrees of the top's registers, and two trims. Each
bank's pin has a leaf of its own and one or two trims. A trim adds 12 to 17 ps
at FF and is chosen at SS, so a trim more or less at either pin, or a leaf that
placement moves, moves the margin by as much. Over runs T33 to T39, which
changed the top's trims and placement as well as both partitions, it read
between -3.9 and +6.6 ps. It reacts to the partitions as well. A queue
repaired to a smaller hold margin keeps less slack on its write inputs: at
15 ps (run Q34) one bit read 1.0 ps less hold in flat timing than alone (run
T38), which is why the queue repairs to 16 ps. A bank repaired to a larger hold
margin lowered it too: at 13 ps (run B31) the top rebuilt on that bank read
these outputs 2.1 ps worse in flat timing than alone (run T35), which is why
the bank keeps 12 ps (section Hold margins). The record Least hold margin of
the budget table, run M2, gives every term.

The margin is not negative, so the budget stays at 0 ps. A hold budget of
-10 ps would give the registered outputs 10 ps more margin, and the bank alone
keeps 25.6 ps of hold at them, so it would need no more hold buffers. If you
change the top, run ``make budget-table`` and then ``make budget-trace``, which
splits every registered output's margin into the top's clock at both pins, the
top's path, the queue's own path and clock and the bank's reference, and gives
the queue's slack and the gap of each bit (``build/ports/trace``). An ECO of the
top that must keep its cells in place can add one delay cell on the top's net
of each weak bit, in the middle channel under the bank's write pins, where the
rows hold filler almost alone. A ``BUFx2`` adds 12 to 17 ps at FF, and the
weakest bits keep over 650 ps of flat setup slack at SS. Padding the 14 bits
under 7 ps would leave +7.3 ps, and the 54 under 10 ps +10.0 ps. The margin
still moves with the top's clock afterwards. A new clock sink or buffer under
``clkbuf_1_0__f_clk`` delays the queue's pin and takes as much off every bank's
margin.

Release 1.5.2 does not fix this margin at its cause, and it stays an open
item. The cause is the gap between the banks' locked output budget and the
queue's input budget, with the top's clock at both pins on top of it. The
top's routed repair pads the bits whose estimated margin is under 5 ps, and
the margin still follows the top's clock and the partitions' own slack, so
run ``make budget-table`` on every rebuilt top.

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
     - 38
     - 39 (1)
     - 133
     - 250
     - +117.3
   * - Bank write
     - 113
     - 124 (3)
     - 253
     - 400
     - +146.6
   * - Injection
     - 74
     - 182 (3)
     - 279
     - 400
     - +121.3
   * - Redirect valid
     - 600
     - 66 (3)
     - 684
     - 720
     - +36.5
   * - Redirect offset
     - 598
     - 125 (3)
     - 754
     - 830
     - +75.6
   * - Decode ready
     - 570
     - 27 (1)
     - 612
     - 650
     - +38.1
   * - Window
     - 296
     - 139 (1)
     - 421
     - 480
     - +59.4
   * - Status
     - 139
     - 425 (8)
     - 499
     - 850
     - +350.8
   * - Scan in
     - 97
     - 62 (1)
     - 160
     - 250
     - +90.0
   * - Scan out
     - 271
     - 66 (1)
     - 176
     - 380
     - +204.0

The needed budget of the queue's inputs lies between 1 ps and 31 ps above
P + C, for the reasons given for the bank. The reset is the exception, 56 ps
above, because its worst path runs on through the reset gate to the decode
window outputs.

The redirect and ``dec_ready`` start at top pins, so their producer share is
the top's own input budget, counted from the top's reference and moved to the
queue's (600 ps becomes 598 to 600 ps, and 560 ps becomes 570 ps).
``redirect_valid`` passes three cells and needs 684 ps, so 720 ps leaves
36.5 ps (30.5 ps in run V7), the least setup margin of the queue's inputs and
of the budget table. The top delivers it at 698 ps at the latest, 22 ps
inside the budget, and the queue alone keeps 17.7 ps of setup at these pins
with the budget. The section Queue budgets of release 1.2 gives the cause of
the 720 ps. The offset bits pass three cells and need 754 ps, and 830 ps
leaves 75.6 ps. ``dec_ready`` passes its port buffer alone and needs 612 ps
against 650 ps, which leaves 38.1 ps.

The decode window leaves the queue through the reset gate, so ``rst_n``
reaches the window outputs without a register. That path keeps
1081 - 250 - 480 = 351 ps inside the queue. The window's outside share is the
route to the south-edge pins and the top's output budget of 420 ps, which
counts from the top's reference. On the release 1.4 layouts the window's worst
bit, ``dec_data[213]``, takes that reset path in both sessions, with a route
of 139 ps through its port buffer. Flat timing reads +189.9 ps there and the
queue alone +130.5 ps, so its setup margin is +59.4 ps (36.2 ps in run V7). At
FF the same bit's margin is 177.1 ps. On the layouts of runs Q34 and T37 the
same path read a margin of +0.0 ps, where the reset and window budgets
together were exactly as strict as the assembled design. A top that delivers
the reset later, or routes a window bit to its pin more slowly, lowers the
margin, and ``make budget-table`` fails below 0 ps.

The queue's scan inputs come from the top's east-edge pins at 97 ps and need
62 ps of route through one cell. The scan outputs leave the queue's pins and
take 66 ps through one cell to the top's pins, before the top's own 100 ps.
The scan input budget of 250 ps leaves 90.0 ps. The scan output budget of
380 ps was set when the top of run V2 needed 327 ps, through four cells. The
top of release 1.4 needs 176 ps, so the budget leaves 204.0 ps, and the queue
alone keeps 343.1 ps at its scan outputs with it (run Q35).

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

Since release 1.3 the queue's output buffer entries, whose load needs
``redirect_valid`` in its own cycle, keep their hold multiplexers on the
ungated clock (design review, row G1), and the queue's worst setup path in
its sign-off still runs from ``redirect_valid[0]`` to the output buffer
(``u_out.b0_q`` with 18.6 ps in run V7, ``u_out.b1_q[87]`` with 18.9 ps in
run Q35). The top of run T39 delivers ``redirect_valid`` at 698 ps, 22 ps
inside the budget, so the budget keeps 720 ps and needs no new derivation.

Queue hold budgets
~~~~~~~~~~~~~~~~~~

The register files need their write inputs held for 50 ps after the clock at
every corner, because their abstract model has one typical view. With a hold
budget of 0 ps the queue alone must assume that a write input changes right
after the clock. In release 1.1 the queue's layout therefore placed 2,832 hold
buffers, 1,851 of them on paths from the bank write ports (run V4). The
register files' clock cannot take that delay instead, because the bank write
ports kept only 13.5 ps of setup slack at SS in the queue alone on run Q34
(52.4 ps on run Q35).

The top never delivers an input that early. Every input of the queue starts
at a register of the top or the banks, or at a top pin with a hold budget of
0 ps, and passes the top's cells and wires before it reaches the queue. Each
hold budget of the queue is therefore the earliest arrival that the top
delivers in flat timing, less a margin of 14 ps, rounded down to a multiple
of 5 ps. The margin covers the hold margin of 12 ps to which the top is
repaired on the budget views at its global route (sections How the top keeps
the budgets and Hold margins), so a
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
bank ``u_bank3`` on the release 1.4 layouts, as in run V7. Its ``wr_start[1]``
leaves its register 46 ps after the queue's reference and passes two cells
(19 ps) to ``bank_wr_start[49]``, and the group arrives at 58 ps at FF at the
earliest, a hold margin of 16.5 ps (30.5 ps in run V7). The write
registers of the banks launch on the lane banks' clock, which the top's tree
balances to the queue's, so the arrival moves with that balance. If you
rebuild the top and its tree moves the banks' clock earlier than the queue's,
check the margins of the budget table before you rebuild the queue.

Partition inputs on the views
-----------------------------

The partitions' Liberty views hold each input's hold check against the clock
pin ``clk``. The check is the late clock latency to the capturing register
plus its hold time, less the early path from the pin, both derated. The views
are written without the outside driver, so a view timed alone sees its inputs
earlier than the partition's own sign-off does.

Timed alone with a minimum input delay of 0 ps from the reference register
(``make view-hold-LEVEL-FF`` and ``-SS`` on the views of runs B33 and Q35),
every input of the lane bank's view meets hold at FF and at SS. The least are
the entry inputs at FF (+9.0 ps), the sequence inputs (+11.1 ps) and the chunk
inputs (+12.4 ps), against +6.0 ps at the entry inputs on the views of run V7.
The queue's view misses at its bank write inputs by 29.0 ps at FF and by
0.6 ps at SS (-30.7 ps and -0.7 ps in run V7). Since release 1.2 the
queue is laid out against a hold budget of 40 ps at these inputs (section
Queue hold budgets), so it no longer pads them for an input that arrives at
the reference. Every other queue input meets at 0 ps, the least being
``redirect_offset`` at FF (+0.2 ps). With each group's hold budget as its
minimum input delay (``VIEW_MIN_INPUT``), every input of the queue's view
meets, the least being the bank write inputs (+11.0 ps) and ``scan_in``
(+11.2 ps) at FF. In release 1.0 the queue's fast view missed hold at
``scan_in`` by 8.6 ps at 0 ps, and this section gave minimum input delays to
time it against.

The top never delivers an input at the reference. The table gives the
earliest arrival at each queue input group, counted like a hold budget (the
budget table's arrivals on the release 1.4 layouts), beside the worst hold of
the queue's view of run Q35 alone at 0 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Driven at the top by
     - Earliest arrival, FF
     - Fast view hold, run Q35
     - Earliest arrival, SS
     - Slow view hold, run Q35
   * - ``rst_n``
     - Reset synchronizer in the center column
     - 51
     - +45.9
     - 60
     - +82.6
   * - ``bank_wr_*``
     - Write registers of the bank above
     - 58
     - -29.0
     - 108
     - -0.6
   * - ``inj_*``
     - Synchronizers in the center column
     - 65
     - +39.9
     - 133
     - +121.4
   * - ``redirect_valid``
     - West-edge pins, port buffers and repeaters
     - 32
     - +28.0
     - 37
     - +52.5
   * - ``redirect_offset``
     - West-edge pins, port buffers and repeaters
     - 58
     - +0.2
     - 87
     - +11.7
   * - ``dec_ready``
     - South-edge pin and its port buffer
     - 12
     - +39.8
     - 12
     - +77.7
   * - ``scan_in``
     - East-edge pins, port buffers and repeaters
     - 16
     - +21.2
     - 23
     - +40.3

Times are in ps from the queue's reference register. If you time the views
against the earliest arrivals instead of 0 ps, every group gains the
difference, and the bank write inputs meet by 29.0 ps at FF.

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
sessions of ``make port-timing`` on the routed layouts of every level, run at 2026-12-23 23:03 UTC.
Slack is the worst of any path through a port's leaf pins, in ps. The budget is the setup and
the hold budget. The margin is flat slack less the partition's own, the least over the group's
bits, SS and FF and every instance, for setup and then for hold.

Lane bank, ``func`` mode:

==============  =============  ===============  ======  ======  ==============  ======  ======  =================
Port group      Budget (ps)    Setup SS, alone  Outer   Inner   Hold FF, alone  Outer   Inner   Margin
==============  =============  ===============  ======  ======  ==============  ======  ======  =================
``reset``       in 400 / 0     +163.4           +264.3  +379.7  +46.3           +187.9  +136.7  +100.9 and +90.4
``sequence``    in 580 / 0     +73.2            +221.9  +357.3  +15.0           +65.0   +89.3   +143.2 and +44.9
``look_ahead``  in 560 / 0     +116.8           +268.4  +277.4  +25.8           +178.6  +146.4  +100.1 and +103.0
``chunk``       in 450 / 0     +390.6           +644.9  +541.5  +14.1           +39.5   +51.3   +119.1 and +19.5
``epoch_now``   in 300 / 0     +44.1            +94.9   +101.5  +27.5           +95.6   +100.9  +49.7 and +62.7
``dispatch``    in 800 / 0     +16.6            +224.2  +346.0  +18.9           +227.8  +163.7  +207.6 and +144.8
``mate_stall``  in 350 / 0     +167.4           +355.8  +349.1  +19.9           +76.7   +78.8   +181.7 and +56.8
``entry``       in 730 / 0     +28.3            +159.8  +183.8  +14.6           +129.6  +121.7  +119.2 and +94.2
``exit_map``    out 820 / 0    +16.3            +136.0  +144.0  +41.2           +123.6  +114.9  +98.2 and +58.5
``registered``  out 850 / 0    +33.1            +167.4  +151.9  +27.9           +50.2   +52.1   +102.1 and +5.1
``scan_in``     in 250 / -55   +472.4           +596.0  +600.2  +14.7           +59.7   +66.1   +122.3 and +36.4
``scan_out``    out 320 / -20  +484.4           +629.3  +622.3  +28.4           +52.2   +52.6   +137.9 and +21.8
==============  =============  ===============  ======  ======  ==============  ======  ======  =================

Lane bank, ``shift`` mode:

==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================
Port group      Budget (ps)     Setup SS, alone  Outer    Inner    Hold FF, alone  Outer   Inner   Margin
==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================
``reset``       in 2000 / 0     +7452.4          +9153.3  +9268.7  +46.3           +187.9  +136.7  +1700.9 and +90.4
``sequence``    in 2000 / 0     +7542.2          +9110.9  +9246.3  +15.0           +65.0   +89.3   +1563.2 and +44.9
``look_ahead``  in 2000 / 0     +7565.8          +9157.4  +9166.4  +25.8           +178.6  +146.4  +1540.1 and +103.0
``chunk``       in 2000 / 0     +7729.6          +9533.9  +9430.5  +14.1           +39.5   +51.3   +1669.1 and +19.5
``epoch_now``   in 2000 / 0     +7233.1          +8983.9  +8990.5  +27.5           +95.6   +100.9  +1749.7 and +62.7
``dispatch``    in 2000 / 0     +7705.6          +9113.2  +9235.0  +18.9           +227.8  +163.7  +1407.6 and +144.8
``mate_stall``  in 2000 / 0     +7406.4          +9244.8  +9238.1  +19.9           +76.7   +78.8   +1831.7 and +56.8
``entry``       in 2000 / 0     +7647.3          +9048.8  +9072.8  +14.6           +129.6  +121.7  +1389.2 and +94.2
``exit_map``    out 2000 / 0    +7725.3          +9025.0  +9033.0  +41.2           +123.6  +114.9  +1278.2 and +58.5
``registered``  out 2000 / 0    +7772.1          +9056.4  +9040.9  +27.9           +50.2   +52.1   +1252.1 and +5.1
``scan_in``     in 2250 / -55   +7361.4          +7585.0  +7589.2  +14.7           +59.7   +66.1   +222.3 and +36.4
``scan_out``    out 2250 / -20  +7443.4          +7618.3  +7611.3  +28.4           +52.2   +52.6   +167.9 and +21.8
==============  ==============  ===============  =======  =======  ==============  ======  ======  ==================

Queue, ``func`` mode:

===================  =============  ===============  ======  ==============  ======  ================
Port group           Budget (ps)    Setup SS, alone  Flat    Hold FF, alone  Flat    Margin
===================  =============  ===============  ======  ==============  ======  ================
``reset``            in 250 / 30    +55.3            +142.3  +69.2           +95.0   +87.0 and +25.8
``bank_write``       in 400 / 40    +52.4            +238.0  +14.0           +50.2   +129.8 and +27.5
``injection``        in 400 / 55    +126.4           +270.4  +96.2           +123.0  +141.7 and +25.5
``redirect_valid``   in 720 / 0     +17.7            +44.0   +30.6           +76.0   +24.5 and +42.5
``redirect_offset``  in 830 / 35    +69.7            +160.1  +40.6           +70.4   +68.8 and +27.7
``dec_ready``        in 650 / -10   +31.3            +67.2   +32.3           +57.9   +35.9 and +23.9
``window``           out 480 / -10  +55.3            +142.3  +30.3           +49.7   +55.2 and +11.3
``status``           out 850 / 0    +26.4            +370.2  +34.0           +46.4   +322.6 and +7.3
``scan_in``          in 250 / -10   +542.3           +608.4  +23.3           +47.4   +66.1 and +23.3
``scan_out``         out 380 / -10  +343.1           +557.0  +55.3           +68.8   +199.5 and +8.7
===================  =============  ===============  ======  ==============  ======  ================

Queue, ``shift`` mode:

===================  ==============  ===============  =======  ==============  ======  =================
Port group           Budget (ps)     Setup SS, alone  Flat     Hold FF, alone  Flat    Margin
===================  ==============  ===============  =======  ==============  ======  =================
``reset``            in 2000 / 30    +5674.3          +7451.3  +69.2           +95.0   +1777.0 and +25.8
``bank_write``       in 2000 / 40    +7341.4          +9127.0  +14.0           +50.2   +1729.8 and +27.5
``injection``        in 2000 / 55    +7415.4          +9159.4  +96.2           +123.0  +1741.7 and +25.5
``redirect_valid``   in 2250 / 0     +7376.7          +7533.0  +30.6           +76.0   +154.5 and +42.5
``redirect_offset``  in 2250 / 35    +7538.7          +7649.1  +40.6           +70.4   +88.8 and +27.7
``dec_ready``        in 2250 / -10   +7320.3          +7516.2  +32.3           +57.9   +195.9 and +23.9
``window``           out 2000 / -10  +5674.3          +7451.3  +30.3           +49.7   +1745.2 and +11.3
``status``           out 2000 / 0    +7765.4          +9259.2  +34.0           +46.4   +1472.6 and +7.3
``scan_in``          in 2250 / -10   +7431.3          +7597.4  +23.3           +47.4   +166.1 and +23.3
``scan_out``         out 2250 / -10  +7362.1          +7546.0  +55.3           +68.8   +169.5 and +8.7
===================  ==============  ===============  =======  ==============  ======  =================

The shares below split the path through the bit with the least margin, setup at SS and hold at FF,
at the partition pin. The producer share is the arrival at the output of the register or top pin
that starts the path, and the top share is the delay of the top's cells (counted) and wires from
there to the first cell inside the partition. For an output the partition's own share ends at
its driver, and the top share runs from there to the top's register or pin. A path from one
partition into the other, such as the banks' write bus into the queue, runs on to a register of
the other partition, so its top share also holds that partition's own cells and wires.
``make budget-trace`` splits the banks' registered outputs at both pins. The needed setup
budget is the budget less the margin, at which the partition alone would read its flat slack.
The needed hold budget is the budget plus the margin, the largest minimum delay that the top
keeps. All figures are in ps from the partition's clock reference.

Lane bank, ``func`` mode, shares in ps:

==============  =====  =============  ==============  ===========  ======  ======  =============  ===========  ======  ======
Port group      Banks  Budget (ps)    Setup producer  Top (cells)  Needed  Left    Hold producer  Top (cells)  Needed  Left
==============  =====  =============  ==============  ===========  ======  ======  =============  ===========  ======  ======
``reset``       outer  in 400 / 0     39              251 (6)      299     +100.9  25             121 (6)      142     +141.6
``reset``       inner  in 400 / 0     32              141 (4)      184     +216.3  25             69 (4)       90      +90.4
``sequence``    outer  in 580 / 0     45              374 (6)      437     +143.2  23             21 (1)       45      +44.9
``sequence``    inner  in 580 / 0     80              285 (4)      386     +194.3  25             40 (2)       70      +70.2
``look_ahead``  outer  in 560 / 0     73              371 (7)      460     +100.1  33             117 (5)      135     +135.2
``look_ahead``  inner  in 560 / 0     55              370 (6)      451     +109.1  38             80 (4)       103     +103.0
``chunk``       outer  in 450 / 0     114             70 (1)       210     +239.9  17             8 (1)        20      +19.5
``chunk``       inner  in 450 / 0     89              202 (3)      331     +119.1  28             8 (1)        32      +32.0
``epoch_now``   outer  in 300 / 0     72              158 (2)      250     +49.7   29             36 (2)       63      +62.7
``epoch_now``   inner  in 300 / 0     66              158 (2)      244     +56.3   34             36 (2)       68      +68.1
``dispatch``    outer  in 800 / 0     63              525 (11)     592     +207.6  37             177 (8)      209     +208.9
``dispatch``    inner  in 800 / 0     61              404 (7)      471     +329.4  34             115 (4)      145     +144.8
``mate_stall``  outer  in 350 / 0     95              54 (2)       162     +188.4  34             27 (2)       57      +56.8
``mate_stall``  inner  in 350 / 0     103             54 (2)       168     +181.7  40             23 (2)       59      +58.9
``entry``       outer  in 730 / 0     67              531 (13)     611     +119.2  39             58 (2)       94      +94.2
``entry``       inner  in 730 / 0     36              592 (9)      599     +131.1  27             74 (2)       101     +101.5
``exit_map``    outer  out 820 / 0    191             648 (16)     722     +98.2   67             85 (5)       77      +76.8
``exit_map``    inner  out 820 / 0    219             625 (15)     698     +122.5  72             66 (5)       59      +58.5
``registered``  outer  out 850 / 0    163             697 (16)     732     +117.6  65             65 (2)       5       +5.3
``registered``  inner  out 850 / 0    158             711 (16)     748     +102.1  54             72 (2)       5       +5.1
``scan_in``     outer  in 250 / -55   93              39 (1)       128     +122.3  -8             11 (1)       -10     +44.8
``scan_in``     inner  in 250 / -55   87              39 (1)       123     +126.6  -3             11 (1)       -4      +51.3
``scan_out``    outer  out 320 / -20  200             64 (1)       180     +139.7  74             26 (1)       2       +21.8
``scan_out``    inner  out 320 / -20  240             69 (1)       182     +137.9  97             24 (1)       2       +21.8
==============  =====  =============  ==============  ===========  ======  ======  =============  ===========  ======  ======

Lane bank, ``shift`` mode, shares in ps:

==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======
Port group      Banks  Budget (ps)     Setup producer  Top (cells)  Needed  Left     Hold producer  Top (cells)  Needed  Left
==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======
``reset``       outer  in 2000 / 0     39              251 (6)      299     +1700.9  25             121 (6)      142     +141.6
``reset``       inner  in 2000 / 0     32              141 (4)      184     +1816.3  25             69 (4)       90      +90.4
``sequence``    outer  in 2000 / 0     45              374 (6)      437     +1563.2  23             21 (1)       45      +44.9
``sequence``    inner  in 2000 / 0     80              285 (4)      386     +1614.3  25             40 (2)       70      +70.2
``look_ahead``  outer  in 2000 / 0     73              371 (7)      460     +1540.1  33             117 (5)      135     +135.2
``look_ahead``  inner  in 2000 / 0     55              370 (6)      451     +1549.1  38             80 (4)       103     +103.0
``chunk``       outer  in 2000 / 0     114             70 (1)       210     +1789.9  17             8 (1)        20      +19.5
``chunk``       inner  in 2000 / 0     89              202 (3)      331     +1669.1  28             8 (1)        32      +32.0
``epoch_now``   outer  in 2000 / 0     72              158 (2)      250     +1749.7  29             36 (2)       63      +62.7
``epoch_now``   inner  in 2000 / 0     66              158 (2)      244     +1756.3  34             36 (2)       68      +68.1
``dispatch``    outer  in 2000 / 0     63              525 (11)     592     +1407.6  37             177 (8)      209     +208.9
``dispatch``    inner  in 2000 / 0     61              404 (7)      471     +1529.4  34             115 (4)      145     +144.8
``mate_stall``  outer  in 2000 / 0     95              54 (2)       162     +1838.4  34             27 (2)       57      +56.8
``mate_stall``  inner  in 2000 / 0     103             54 (2)       168     +1831.7  40             23 (2)       59      +58.9
``entry``       outer  in 2000 / 0     67              531 (13)     611     +1389.2  39             58 (2)       94      +94.2
``entry``       inner  in 2000 / 0     36              592 (9)      599     +1401.1  27             74 (2)       101     +101.5
``exit_map``    outer  out 2000 / 0    191             648 (16)     722     +1278.2  67             85 (5)       77      +76.8
``exit_map``    inner  out 2000 / 0    219             625 (15)     698     +1302.5  72             66 (5)       59      +58.5
``registered``  outer  out 2000 / 0    163             697 (16)     732     +1267.6  65             65 (2)       5       +5.3
``registered``  inner  out 2000 / 0    158             711 (16)     748     +1252.1  54             72 (2)       5       +5.1
``scan_in``     outer  in 2250 / -55   1993            39 (1)       2028    +222.3   -8             11 (1)       -10     +44.8
``scan_in``     inner  in 2250 / -55   1987            39 (1)       2023    +226.6   -3             11 (1)       -4      +51.3
``scan_out``    outer  out 2250 / -20  200             64 (1)       2080    +169.7   74             26 (1)       2       +21.8
``scan_out``    inner  out 2250 / -20  240             69 (1)       2082    +167.9   97             24 (1)       2       +21.8
==============  =====  ==============  ==============  ===========  ======  =======  =============  ===========  ======  ======

Queue, ``func`` mode, shares in ps:

===================  =============  ==============  ===========  ======  ======  =============  ===========  ======  =====
Port group           Budget (ps)    Setup producer  Top (cells)  Needed  Left    Hold producer  Top (cells)  Needed  Left
===================  =============  ==============  ===========  ======  ======  =============  ===========  ======  =====
``reset``            in 250 / 30    42              47 (2)       163     +87.0   33             22 (2)       56      +25.8
``bank_write``       in 400 / 40    109             149 (3)      270     +129.8  38             36 (3)       68      +27.5
``injection``        in 400 / 55    85              147 (2)      258     +141.7  56             25 (1)       80      +25.5
``redirect_valid``   in 720 / 0     600             83 (3)       696     +24.5   9              44 (2)       42      +42.5
``redirect_offset``  in 830 / 35    598             139 (3)      761     +68.8   7              64 (3)       63      +27.7
``dec_ready``        in 650 / -10   570             29 (1)       614     +35.9   13             15 (1)       16      +25.6
``window``           out 480 / -10  330             127 (1)      425     +55.2   75             26 (1)       1       +11.3
``status``           out 850 / 0    148             484 (12)     527     +322.6  62             33 (1)       7       +7.3
``scan_in``          in 250 / -10   97              86 (2)       184     +66.1   7              24 (1)       13      +23.3
``scan_out``         out 380 / -10  270             66 (1)       180     +199.5  138            20 (1)       -1      +8.7
===================  =============  ==============  ===========  ======  ======  =============  ===========  ======  =====

Queue, ``shift`` mode, shares in ps:

===================  ==============  ==============  ===========  ======  =======  =============  ===========  ======  =====
Port group           Budget (ps)     Setup producer  Top (cells)  Needed  Left     Hold producer  Top (cells)  Needed  Left
===================  ==============  ==============  ===========  ======  =======  =============  ===========  ======  =====
``reset``            in 2000 / 30    42              47 (2)       223     +1777.0  33             22 (2)       56      +25.8
``bank_write``       in 2000 / 40    109             149 (3)      270     +1729.8  38             36 (3)       68      +27.5
``injection``        in 2000 / 55    85              147 (2)      258     +1741.7  56             25 (1)       80      +25.5
``redirect_valid``   in 2250 / 0     2000            83 (3)       2096    +154.5   9              44 (2)       42      +42.5
``redirect_offset``  in 2250 / 35    1998            139 (3)      2161    +88.8    7              64 (3)       63      +27.7
``dec_ready``        in 2250 / -10   2010            29 (1)       2054    +195.9   13             15 (1)       16      +25.6
``window``           out 2000 / -10  330             127 (1)      255     +1745.2  75             26 (1)       1       +11.3
``status``           out 2000 / 0    148             484 (12)     527     +1472.6  62             33 (1)       7       +7.3
``scan_in``          in 2250 / -10   1997            86 (2)       2084    +166.1   7              24 (1)       13      +23.3
``scan_out``         out 2250 / -10  270             66 (1)       2080    +169.5   138            20 (1)       -1      +8.7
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
``reset``       in 400 / 0     309             144              249              194             93               148
``sequence``    in 580 / 0     446             46               117              394             72               156
``look_ahead``  in 560 / 0     469             136              260              460             104              204
``chunk``       in 450 / 0     218             21               67               339             34               82
``epoch_now``   in 300 / 0     259             64               128              252             69               131
``dispatch``    in 800 / 0     604             212              407              482             148              277
``mate_stall``  in 350 / 0     172             59               140              179             61               129
``entry``       in 730 / 0     655             96               182              658             103              159
``exit_map``    out 820 / 0    722             77               155              698             59               122
``registered``  out 850 / 0    732             5                46               748             5                52
``scan_in``     in 250 / -55   176             -7               -9               172             -1               -4
``scan_out``    out 320 / -20  180             2                4                182             2                12
==============  =============  ==============  ===============  ===============  ==============  ===============  ===============

Queue, ``func`` mode, arrivals in ps:

===================  =============  =======  ========  ========
Port group           Budget (ps)    Late SS  Early FF  Early SS
===================  =============  =======  ========  ========
``reset``            in 250 / 30    174      57        66
``bank_write``       in 400 / 40    314      71        118
``injection``        in 400 / 55    271      82        152
``redirect_valid``   in 720 / 0     710      45        49
``redirect_offset``  in 830 / 35    782      67        99
``dec_ready``        in 650 / -10   628      18        17
``window``           out 480 / -10  436      1         27
``status``           out 850 / 0    528      7         44
``scan_in``          in 250 / -10   217      24        37
``scan_out``         out 380 / -10  181      -1        22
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

Hold margins
------------

Every level repairs hold past the 8 ps hold uncertainty by a margin of its
own. The margin must cover what the last repair stage's timing reads better
than the sign-off's extraction on a hold path, so that a path repaired to the
margin still meets hold at sign-off. In a partition it must also cover what
flat timing reads worse than the partition alone. At the top it sets how early
the top may deliver an input against the input's hold budget.

The margins were derived as run M1 (record Hold margin of each level) on the
layouts of releases 1.2 and 1.3. For every hold endpoint at FF, the slack that
the last repair stage estimated is set against the slack on the sign-off's
extracted parasitics, and the endpoints are classed as scan shift, port, or
register to register. A level takes the larger of the 95th percentile
difference of its worst class, with that class's flat difference added for a
partition, and the need of its worst single endpoint, rounded up to a whole
picosecond. ``make hold-margin-LEVEL`` repeats the derivation on a build.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Derived (ps)
     - Used (ps)
     - Reason
   * - Lane bank, clock tree and global route
     - 3.25, and 12.24 at the worst endpoint
     - 12
     - 12 ps covers every endpoint of release 1.3. At 13 ps (run B31) the
       top's budget table failed by 2.1 ps on the registered outputs
       (run T35)
   * - Queue, clock tree and global route
     - 14.33, and 15.17 at the worst endpoint
     - 16
     - The global routes read the register files' read address pins up to
       14 ps better than extraction. 16 ps covers the worst endpoint, and at
       15 ps (run Q34) the budget table failed by 1.0 ps on the registered
       outputs (run T38)
   * - Top, clock tree and global route
     - not derived
     - 12
     - The global routes read scan paths up to 23 ps better than extraction
   * - Top, routed repair (``TOP_ECO_HOLD_MARGIN``)
     - 5.05, and 6.23 at the worst endpoint
     - 7
     - Reads extracted wires. It added one buffer in run T39, at a scan
       input of the fetch capture whose hold slack read 5.0 ps, and none in the earlier
       runs of release 1.4

The sign-off confirms the margins on the release 1.5.2 layouts. Hold at FF
is met by 9.7 ps in the lane bank (run B35), by 12.7 ps in the queue (run
Q35) and by 10.9 ps at the top (run T42), and flat timing meets it by
10.7 ps. On the release 1.4 layouts (run V8) the same figures were 11.5 ps,
12.7 ps, 12.4 ps and 11.4 ps. The record Hold recovery of release 1.4, runs B25 to T39, gives the
runs that tried other margins. If you change a level's margin, derive it again and run
``make budget-table`` on the rebuilt top.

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
and the route from the pin, so its budget is 2250 ps. The route takes 26 to
125 ps through one to three cells, as the table below shows. The budget leaves
95.6 ps or more at every such port, the least at the queue's
``redirect_offset``.

.. list-table:: Setup at SS, ``shift`` mode, ports wired to top pins
   :header-rows: 1

   * - Port
     - P
     - C (cells in series)
     - Needed
     - Budget
     - Left
   * - Bank ``scan_in``, outer and inner
     - 1986, 1987
     - 26 (1), 28 (1)
     - 2024, 2025
     - 2250
     - +226.1, +225.3
   * - Bank ``scan_out``, outer and inner
     - 160, 143
     - 46 (1), 72 (1)
     - 2078, 2099
     - 2250
     - +172.0, +150.6
   * - Queue ``redirect_valid``
     - 2000
     - 66 (3)
     - 2084
     - 2250
     - +166.5
   * - Queue ``redirect_offset``
     - 1998
     - 125 (3)
     - 2154
     - 2250
     - +95.6
   * - Queue ``dec_ready``
     - 2010
     - 27 (1)
     - 2052
     - 2250
     - +198.1
   * - Queue ``scan_in``
     - 1997
     - 62 (1)
     - 2060
     - 2250
     - +190.0
   * - Queue ``scan_out``
     - 271
     - 66 (1)
     - 2076
     - 2250
     - +174.0

Every other port between the partitions needs at most 752 ps in this mode, as
in the ``func`` mode, and keeps 1248.1 ps or more of its 2000 ps.
