Mangawhai-ILD integration notes
===============================

Mangawhai-ILD is delivered as one hard macro, ``ild_top``, with the four lane
banks and the queue hardened inside it. You place one instance in each core,
with fetch on its north edge and decode on its south edge. The outline is
fixed at RTL freeze.

Each figure below names the run that made it, by its name in the table of
runs (B19 for the lane bank, Q20 for the queue, T22 for the top). The release
build V4 rebuilt those three layouts byte for byte from commit ``7d95adb``,
so their figures are the release's. Timing, power and drop figures below are
those of run V4. The top is not signed off, because its static IR drop item
stays open (see Known limitations). Figures that include the register files
are estimates, because the register file has an abstract model with a typical
view only.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 422.28 x 141.21 um (59,630 um2), lower left corner at 0, 0
   * - Orientation
     - R0 as delivered. Every pin place below is given in R0
   * - Layers used inside the outline
     - M1 to M7 for signals, M8 and M9 for the macro's power mesh
   * - Signal pins
     - M5 on the north and south edges (0.024 x 0.192 um), M4 on the west
       and east edges (0.192 x 0.024 um), centres on the 0.048 um track grid
   * - Supply pins
     - ``VDD`` and ``VSS``, 39 vertical M9 straps each

The macro uses every layer up to M9 inside its outline, so route none of
your wiring across it. The places of the partitions inside it are given in the
specification, section Outline at RTL freeze.

Pins
----

The pin places come from the routed layout of run T22, where they are the
same as in run T15. Coordinates are pin centres in microns. Within a group
the pins follow the order given, and a bus runs from its lowest bit up unless
the table says otherwise.

.. list-table:: North edge (M5, y = 141.114)
   :header-rows: 1

   * - Ports
     - x
     - Order, west to east
   * - ``scan_in[19:0]``, ``scan_out[19:0]`` (bank 0)
     - 2.940 to 9.660
     - ``scan_in`` from bit 0, then ``scan_out`` from bit 0
   * - ``fetch_valid[0]``, ``fetch_data[127:0]``
     - 9.900, then 13.260 to 56.556
     - valid, then data from bit 0, byte by byte
   * - ``fetch_data[255:128]``, ``fetch_valid[1]``
     - 141.084 to 184.380, then 187.740
     - data from bit 255 down to 128, then valid
   * - ``scan_out[39:20]``, ``scan_in[39:20]`` (bank 1)
     - 187.980 to 194.700
     - ``scan_out`` from bit 39 down, then ``scan_in`` from bit 39 down
   * - ``fetch_ready[0]``, ``rst_n``, ``clk``, ``fetch_ready[1]``
     - 200.940, 207.708, 214.524, 221.292
     - as listed
   * - ``scan_in[59:40]``, ``scan_out[59:40]`` (bank 2)
     - 227.580 to 234.300
     - as bank 0
   * - ``fetch_valid[2]``, ``fetch_data[383:256]``
     - 234.540, then 237.900 to 281.196
     - as slot 0
   * - ``fetch_data[511:384]``, ``fetch_valid[3]``
     - 365.724 to 409.020, then 412.380
     - as slot 1
   * - ``scan_out[79:60]``, ``scan_in[79:60]`` (bank 3)
     - 412.620 to 419.340
     - as bank 1

Each fetch slot lies right above the bank that takes it. The odd banks are
mirrored, so their slots and scan pins run in the opposite direction.

.. list-table:: South edge (M5, y = 0.096)
   :header-rows: 1

   * - Ports
     - x
     - Order, west to east
   * - Decode window and ``dec_ready``
     - 166.284 to 255.996
     - ``dec_valid``, ``dec_tid``, ``dec_count[5:0]``, then for each byte
       ``k`` from 0 to 31 ``dec_data[8k+7:8k]``, ``dec_parity[k]``,
       ``dec_start[k]`` and ``dec_end[k]``, then ``dec_ready``

.. list-table:: West edge (M4, x = 0.096)
   :header-rows: 1

   * - Ports
     - y
     - Order, south to north
   * - Redirect
     - 25.740 to 26.844
     - ``redirect_valid[1:0]``, ``redirect_offset[9:0]``
   * - APB
     - 26.940 to 35.004
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``

.. list-table:: East edge (M4, x = 422.184)
   :header-rows: 1

   * - Ports
     - y
     - Order, south to north
   * - Queue chains
     - 2.892 to 23.628
     - ``scan_in[87:80]``, then ``scan_out[87:80]``
   * - Test controls and the top's chains
     - 25.884 to 34.908
     - ``scan_en``, ``test_mode``, then ``scan_in[c]`` and ``scan_out[c]``
       in pairs for ``c`` from 88 to 99

Power
-----

The supply pins are the top's M9 straps, which run the height of the macro.
Your grid must connect to every strap of both nets, because the drop figures
below take each of the 39 straps of a net as a supply source.

.. list-table:: Top grid in run T22 (microns)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Centres
   * - M9, supply pins
     - vertical
     - 0.8
     - 10.8
     - ``VDD`` at x = 4.38 + 10.8k, ``VSS`` at x = 3.08 + 10.8k
       (k = 0 to 38), from y = 1.071 to 140.139
   * - M8
     - horizontal
     - 0.8
     - 10.8
     - ``VDD`` at y = 4.38 + 10.8k (k = 0 to 12), from x = 3.416 to
       415.180, ``VSS`` at y = 3.08 + 10.8k, from x = 2.680 to 413.880
   * - M7
     - vertical
     - 0.288
     - 10.8
     - joined to the partitions' M6 supply pins

The specification (section Layers and power) limits static IR drop to 2% of
the supply on each rail. It gives 1.2% to the top's grid, from the M9 pins
down to the partitions' pins, and 0.8% to each partition, and the worst path
through the top and one partition must stay within 2%. The top's checks
take the M9 pins as the supply, and a partition's sign-off its own M6 supply
pins. The table gives the drop of each level in percent of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - Lane bank, from its own supply pins
     - 0.8%
     - 0.288%
     - 0.274%
     - V4, sign-off
   * - Queue, from its own supply pins
     - 0.8%
     - 0.540%
     - 0.512%
     - V4, sign-off
   * - Top grid, from the M9 pins to the partition pins
     - 1.2%
     - 0.712%
     - 0.852%
     - V4, ``make ir-top``
   * - Top and queue, the worst path
     - 2.0%
     - 1.252%
     - 1.364%
     - the two rows above added

The shares use the whole 2%, so the specification leaves nothing inside it
for your grid. Your grid's drop to the M9 pins adds to the macro's. If your
rail budget holds the macro's cells to 2% of the supply with your grid
included, your grid may add at most 0.748% on ``VDD`` (5.2 mV) and 0.636% on
``VSS`` (4.5 mV) at the M9 pins. This margin is an estimate, because the top's
figure takes each register file at the specification's 1.2 mW. With the
register files at their abstract Liberty's power (run 1 of the same check, on
the layout of run T4), the top's grid alone drops 1.634% on ``VDD``, and
nothing is left. Note that the queue's own drop comes from its sign-off at
the higher power, and that the drops of two levels are added at their worst
points, so the sum is an upper bound.

The sign-off of the top in run V4 reads 186.5 mW at TT on the testbench's
workload run. The queue takes 107.2 mW of it, of which 99.8 mW are its 16
register files, and each lane bank takes 17.00 mW. With the register files at
1.2 mW each, the queue draws 26.6 mW and the macro about 106 mW. Both totals
are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Mode ``func``
     - Mode ``shift``
     - Arrival at the top's registers, SS
     - Arrival at the top's registers, FF
   * - ``clk``
     - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 387.1 ps (360.3 to 408.7)
     - 228.2 ps (217.0 to 251.9)
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - 109.8 ps (108.8 to 110.8)
     - 63.1 ps (61.8 to 64.3)

The arrivals are the mean, least and greatest late arrival at the top's own
registers in the clock report of run T22 (``make clocks-ild_top``). The
partitions' registers are clocked up to 27.4 ps after the top's mean at SS
(in ``u_bank1``) and 9.0 ps at FF (in ``u_bank0``). You balance your tree to the ``clk`` and ``pclk``
pins with these insertion delays.

The two clocks are asynchronous. Every crossing between them inside the macro
goes through a synchronizer or is data held under a synchronized handshake,
so you need no timing relation between them. Setup uncertainty is 30 ps and
hold uncertainty 8 ps on both.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously at the pin and released through a
two-flop synchronizer in their own domain, so you can drive them from
unsynchronized sources. Hold ``rst_n`` low for at least four ``clk`` cycles
and ``presetn`` for at least two ``pclk`` cycles. The clocks must run while a
reset is asserted, because every register behind the synchronizers resets
synchronously. Either reset can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Case
     - ``rst_n`` alone
     - ``presetn`` alone
   * - During reset
     - ``fetch_ready`` and ``dec_valid`` are 0 from the cycle in which
       ``rst_n`` falls. Queue, credits, epochs and counters return to their
       reset values, and chunks in flight are lost. The APB domain keeps
       CTRL, and a core-domain access completes with ``apb_pslverr`` high
     - ``apb_pready`` is 0 from the cycle in which ``presetn`` falls. CTRL
       returns to 0x00000003, and an access in progress is abandoned and
       must be started again. Fetch and decode traffic goes on, and once
       the new CTRL value has crossed, both threads are enabled and
       injection is off
   * - First access after the reset ends
     - ``fetch_ready[t]`` rises once the thread's enable has crossed,
       typically at the fifth ``clk`` edge. Drive ``fetch_valid`` from the
       first cycle and expect no handshake before ``fetch_ready`` is high.
       ID and CTRL work normally. A core-domain access within three ``pclk``
       cycles after ``rst_n`` rises can still complete with an error, and
       you must accept either outcome
     - An access that starts in the first cycle waits with ``apb_pready``
       low until the synchronizer releases, then completes normally. A
       core-domain access can also wait for the acknowledge of an abandoned
       access to fall

The interface document, sections Resets and Where requests meet, gives the
full behaviour of each reset.

Port budgets
------------

The macro meets these external delays in mode ``func`` with a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output. They are
the specification's I/O budgets. Your wiring and logic outside must fit in
them. A budget counts from the mean clock arrival at the macro's registers,
not from the clock pin, and hold is checked with an external delay of 0 on
every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - External delay
     - Left inside
   * - Fetch
     - ``fetch_valid``, ``fetch_data``
     - north
     - 450 ps input
     - 631 ps
   * - Fetch
     - ``fetch_ready``
     - north
     - 500 ps output
     - 581 ps
   * - Redirect
     - ``redirect_valid``, ``redirect_offset``
     - west
     - 600 ps input
     - 481 ps
   * - Decode
     - ``dec_*`` outputs
     - south
     - 420 ps output
     - 661 ps
   * - Decode
     - ``dec_ready``
     - south
     - 560 ps input
     - 521 ps
   * - APB
     - ``apb_*``
     - west
     - 4.0 ns input and output on ``pclk``
     - 5.97 ns
   * - Scan, mode ``shift``
     - ``scan_in``, ``scan_out``
     - north, east
     - 2.0 ns input and output
     - 7.97 ns

``rst_n`` and ``presetn`` have no clock budget. Their paths are bounded to
1 ns inside the macro. ``scan_en`` and ``test_mode`` are static.

The sign-off of the top in the release build (run V4) meets setup by 15.7 ps
at SS, on the path from ``redirect_valid[0]`` into the queue, and hold by
11.2 ps at FF, on a scan shift path of the fetch capture. Flat timing of the
routed top with both partitions (run V4) meets setup by 9.7 ps at SS and
hold by 11.0 ps at FF in mode ``func``, and by 180.7 ps and 11.0 ps in mode
``shift``, with the top's pins counted from the top's own reference. The budgets at the partitions' pins are
derived in the port budgets document, sections Lane bank and Queue.

Scan
----

The macro has 100 scan chains, each within one level and one clock domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Flops a chain
     - ``scan_out`` against ``scan_in``
   * - Bank ``b``
     - ``[20b+3:20b]``
     - ``clk``
     - 377
     - inverted
   * - Bank ``b``
     - ``[20b+19:20b+4]``
     - ``clk``
     - 376
     - direct
   * - Queue
     - ``[80]``
     - ``clk``
     - 226
     - direct
   * - Queue
     - ``[87:81]``
     - ``clk``
     - 225
     - inverted
   * - Top
     - ``[91:88]``
     - ``clk``
     - 351
     - inverted
   * - Top
     - ``[98:92]``
     - ``clk``
     - 350
     - direct
   * - Top
     - ``[99]``
     - ``pclk``
     - 52
     - direct

For shift, run ``clk`` and ``pclk`` at 100 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` opens every clock gate. Hold both low in
mode ``func``. A full load takes 377 shift cycles. The constraints cover only
the ``func`` and ``shift`` modes.

The chains are stitched after placement by location. Each flop feeds the next
one's scan input from its inverted output, so the data inverts at every flop,
and a chain of odd length inverts from ``scan_in`` to ``scan_out``. Repair
inverters on the bank and queue chains come in pairs. The four flops of the
two reset synchronizers stay off the chains. The order of each chain is
written to ``scan_chains.txt`` in ``build/LEVEL/pnr/reports/asap7/LEVEL/base``,
and ``make handoff`` copies it as ``LEVEL.scan_chains.txt``. The scan shift
check measured each length and inversion as listed on the placed netlists, and
passed on every chain of the routed netlists of runs B19, Q20 and T22 in run
V4.

Hand-off views
--------------

``make handoff`` copies the views of every level into ``build/handoff/LEVEL``
and fails when one of them is missing. The release build (run V4) rebuilt the
layouts of runs B19, Q20 and T22 byte for byte and wrote these views.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - ``make gds-LEVEL``
     - Routed layout. The top's GDS merges both partitions' layouts. The
       register files (``fakeregfile_32x46``) are empty cells, which your
       library must fill
   * - LEF
     - ``LEVEL.lef``
     - ``make gds-LEVEL``, through ``views-route-LEVEL``
     - Abstract with pins and blockages, written in the SS session. The
       top's abstract is the macro that you place
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make gds-LEVEL``, through ``views-route-LEVEL``
     - Timing model at SS, TT and FF, each corner written in a session of
       its own from the routed layout and its parasitics, from constraints
       without outside drivers. The top's model reads the partitions' views
       of the same corner
   * - Netlist
     - ``LEVEL.v``
     - ``make route-LEVEL``
     - Routed gate netlist
   * - SPEF
     - ``LEVEL.spef``
     - ``make route-LEVEL``
     - Extracted parasitics. The kit's extraction rules hold one set of wire
       parasitics, so one file serves SS, TT and FF, as in flat timing. The
       sign-off of the top finds 59.63 pF of wire capacitance at each
       corner
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``make handoff``
     - Constraints of each mode, read on the routed layout and written out
       with every value, the clock reference resolved to a register's clock
       pin, so that they read without the project's procedures. The
       partitions' files carry the port budgets with which their layouts
       were built
   * - Scan chains
     - ``LEVEL.scan_chains.txt``
     - ``make place-LEVEL``
     - Order of the flops in each chain

You can time the macro with its own Liberty views, or flat from the netlists
and SPEF of all three levels, as ``make flat-timing`` does. The record "The top
on the partitions' views against flat timing" compares the two.

Timing on the views
~~~~~~~~~~~~~~~~~~~

When you time the inside of the macro on the partitions' Liberty views, as
the top's own model and the sign-off of the top do, some partition pins read
differently from flat timing of the same layouts. Keep at least the slack
below at each partition pin on the views. A pin that reads less must be
checked with flat timing (``make flat-timing``) before you change the design.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup at SS
     - Hold at FF
     - Setup at FF
     - Hold at SS
   * - Lane bank inputs ``in_seq``, ``in_epoch``, ``la_data``, ``la_valid``,
       ``la_seq`` and ``la_epoch``
     - 30 ps
     - 25 ps
     - 15 ps
     - 45 ps
   * - Lane bank outputs ``wr_*``, ``stop``, ``stall``, ``rw_req`` and
       ``tail_count``, and the queue's inputs ``bank_wr_*``
     - 30 ps
     - 25 ps
     - 15 ps
     - 45 ps
   * - Every other partition pin
     - 10 ps
     - 10 ps
     - 10 ps
     - 10 ps

The margins cover the pins where the views read more slack than flat timing.
The top drives two pins of a lane bank from one register (``in_seq`` with
``la_seq``, and ``in_epoch`` with ``la_epoch``), and inside the bank the two
meet at one compare gate. Flat timing counts that gate's inputs as switching
together, which cost up to 16.6 ps of setup at SS and 18.0 ps of hold at FF
(37.3 ps at SS) in release 1.0, and up to 21.8 ps of setup at SS and 10.5 ps
at FF in the ``shift`` mode of release 1.1. A view times each of its pins
alone, so it cannot show this.
The queue's view also has no path through the carry-to-sum arc of the full
adders in its write level counters, and reads up to 8.9 ps more setup at
``bank_wr_*`` than the queue itself. On every other pin the views read at
most 4.2 ps more than flat timing in release 1.0 (run V1) and 6.2 ps in
release 1.1 (the queue's ``scan_in``, hold at SS, cause not traced). Each
margin is the largest of these figures over every pin, in both modes,
rounded up, and ``make views-timing`` fails where a pin reads more.

On two groups of pins the views read less slack than flat timing. This costs
no margin, but it can fail a pin that flat timing passes. The top ties
``in_seq[0]``, ``ent_seq[0]`` and ``la_seq[0]`` of every bank, and flat
timing drops the bank's paths that these constants block, which the views
keep. The views read up to 78.4 ps less setup at ``in_seq`` of ``u_bank0``
and ``u_bank2`` for this reason. A hold path that leaves a bank at its exit map
and returns to the same bank at ``ent_valid`` has its launch and capture
registers on one branch of the bank's clock tree, which a view cannot credit.
The exit maps read up to 13.9 ps less hold at FF (22.5 ps at SS) for this
reason. A shortfall of up to these figures on those pins is decided by flat
timing.

``make views-timing`` writes the slack of every partition pin on the views
into ``build/views/top_MODE_CORNER.tsv``, one line a pin, and ``make
port-timing`` writes flat timing's into ``build/ports/flat_MODE_CORNER.tsv``.
Compare each figure on the views with the table. No path from or to a pin of
the macro runs through the pins of the first two rows, so you need no margin
when you time your chip on the macro's own Liberty views.

The top of this release is repaired, from its global route on, on copies of
the partitions' views whose input checks and late clock-to-output delays
stand at the port budgets (``make budget-views``), so that it keeps every
budget that ``make budget-table`` checks. The copies serve the top's repair
alone. Time the macro on the real views handed off with it.

The margins hold for the delivered layouts and the way the top connects the
banks. If you change the top, its tie-offs or which register drives a bank
pin, run ``make views-timing`` after ``make port-timing`` on your layouts and
take the largest differences again. The causes are traced in the record "The
top on the partitions' views against flat timing", section Cause of the
largest differences.

Known limitations
-----------------

- The top's static IR drop is judged by the project's own check (``make
  ir-top``). The sign-off gives each partition its whole power as one load at
  the centre of its instance, so the queue's current enters the top's grid
  through one via stack and reads 26.2% on ``VDD`` and 21.0% on ``VSS`` in
  run V4, with sign-off 1.6d as with earlier versions. The own check spreads each partition's current over the via
  landings on its supply pins and gives the figures under Power. The run
  record Top IR, run 1, describes both.
- Figures that rest on the register file's abstract, typical-only model are
  estimates: the queue's and the top's timing, the power, and the IR drop.
  The queue's constraints and flat timing derate the register files by 10%,
  and the top's constraints do not.
- The design is larger than the estimate of about 120,000 placed cells. As
  synthesized, all instances hold 150,155 cells (sign-off of the top in run
  V4), 25% over. Placed and routed, with clock trees, scan, repair and hold
  buffers, they hold 192,814 (sign-off of runs B19, Q20 and T22 in run V4,
  without fill, decap and tap cells). Most of the excess is the lane bank's
  tail and rewrite queues, which are eight entries deep so that they can never
  overflow (design review, row R17).
- Dynamic drop, current density and the package outside the M9 pins are not
  judged.
