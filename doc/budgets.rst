Port budgets
============

Every path that leaves one level and ends in another is cut into shares at the
partition pins. The constraint files of each level hold these shares as input
and output delays, and this document gives the reason for each of them. The
top-level budgets are the specification's and are only repeated here.

How a budget is counted
-----------------------

A budget counts from the mean arrival of the clock at the registers of the
level, not from the clock pin. The constraint files take that reference from
the sign-off procedure ``at_mean_arrival``, so a budget stays the same when the
clock tree of a level grows or shrinks. In synthesis the estimate of the tree
depth is set to zero for the same reason.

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

Lane bank
---------

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Budget (ps)
     - Reason
   * - ``rst_n``
     - in
     - 250
     - Output of the top's reset synchronizer, one buffered route to the
       bank. The bank builds its own reset tree.
   * - ``in_seq``, ``in_epoch``, ``in_data``, ``in_parity``, ``la_valid``,
       ``la_seq``, ``la_epoch``, ``la_data``, ``epoch_now``
     - in
     - 300
     - Capture FIFO head and epoch registers in the north strip. The
       look-ahead bytes enter the prefix pass in the same cycle, so the bank
       needs most of the cycle for them.
   * - ``in_valid``
     - in
     - 800
     - Dispatch waits for the redirect pins, which arrive at 600 ps at the top
       pins and cross the west half of the middle channel.
   * - ``mate_stall``
     - in
     - 350
     - Stall register of the mate bank (231 ps) and the short route between
       neighbours.
   * - ``ent_valid``, ``ent_seq``, ``ent_offset``
     - in
     - 850
     - Resolver round trip, below. The bank keeps 231 ps to match the
       sequence number and load the entry register.
   * - ``map_valid``, ``map_seq``, ``map_epoch``, ``map_exit``
     - out
     - 820
     - Tail slot or S4, chosen by a 2:1 multiplexer of registers.
   * - ``stop``, ``stall``, ``rw_req``, ``tail_count``, ``wr_*``
     - out
     - 850
     - Registers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100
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
     - Budget (ps)
     - Reason
   * - ``rst_n``
     - in
     - 250
     - As for the bank. It also gates the decode window on its way out.
   * - ``bank_wr_*``
     - in
     - 400
     - Write registers of the banks (231 ps) and the route down into the
       queue (up to 170 ps). The queue keeps 681 ps for the epoch check,
       parity injection and the macro write pins.
   * - ``inj_enable``, ``inj_thread``, ``inj_byte``
     - in
     - 400
     - Synchronizer registers in the center column.
   * - ``redirect_valid``, ``redirect_offset``
     - in
     - 700
     - Top pins at 600 ps and the route of about 200 um from the west edge,
       along the middle channel, to the queue's pins under the center column.
       They act on the read pointers and the output select in the same cycle,
       which keeps 381 ps inside the queue.
   * - ``dec_ready``
     - in
     - 600
     - Top pin at 560 ps, just below the queue on the south edge.
   * - ``dec_valid``, ``dec_tid``, ``dec_count``, ``dec_data``,
       ``dec_parity``, ``dec_start``, ``dec_end``
     - out
     - 480
     - Top port budget of 420 ps and 60 ps for the route and the port buffer
       on the south edge.
   * - ``credit_return``, ``level``, ``perr_*``, ``done_*``
     - out
     - 850
     - Registers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100
     - As for the bank.

The decode window is gated by ``rst_n`` inside the queue, so ``rst_n`` reaches
the window outputs without a register. That path keeps 1081 - 250 - 480 =
351 ps inside the queue.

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

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF at every
level, as the specification asks of the top.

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
port other than the clocks, resets and test controls has a budget of 2000 ps,
a fifth of the period, on the clock of its domain.
