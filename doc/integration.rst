Mangawhai-ILD integration notes
===============================

Mangawhai-ILD is delivered as one hard macro, ``ild_top``, with the lane bank
and the queue hardened inside it. You place one instance per core, 64 on the
die, next to fetch on its north edge and decode on its south edge. The
outline is 422.28 x 141.21 um (run T4) and is fixed at RTL freeze. The ports,
their protocols and the registers are specified in the interface document, and
the regions and pin places inside the outline in the floorplan document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz
     - Core clock, from the core's clock tree
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - APB clock, asynchronous to ``clk``

Every crossing between the two clocks inside the macro goes through a
synchronizer, so you need no timing relation between them. The port
registers of each interface are clocked by the clock of that interface, and
the internal clock tree is balanced to the ``clk`` and ``pclk`` pins. In run T4
the ``clk`` tree reaches the top's registers at 388.6 ps on average at SS
(377.0 to 427.4 ps) and at 212.7 ps at FF (196.9 to 242.6 ps). You match this
insertion delay in the core's tree.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted
asynchronously and released inside through a two-flop synchronizer in their
own domain. You can drive them from unsynchronized sources and assert either
one alone. Hold ``rst_n`` low for at least four ``clk`` cycles and
``presetn`` for at least two ``pclk`` cycles. The clocks must run while a
reset is asserted, because the registers behind the synchronizers reset
synchronously.

Port timing
-----------

The macro meets these external delays in mode ``func``, with a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output. Your
wiring and logic outside must fit in them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - External delay
   * - Fetch inputs (``fetch_valid``, ``fetch_data``)
     - north
     - 450 ps input
   * - ``fetch_ready``
     - north
     - 500 ps output
   * - Redirect (``redirect_valid``, ``redirect_offset``)
     - west
     - 600 ps input
   * - Decode outputs (``dec_*``)
     - south
     - 420 ps output
   * - ``dec_ready``
     - south
     - 560 ps input
   * - APB
     - west
     - 4.0 ns input and output on ``pclk``

The fetch and decode outputs come straight from registers, and
``fetch_ready`` and ``dec_valid`` are also gated by the asynchronously
asserted core reset. The APB outputs can follow the APB inputs of the same
cycle within their budget, and ``apb_pready`` is gated by the APB reset.

Scan
----

The macro has 100 scan chains of at most 400 flops each. Bits
``[20b+19:20b]`` belong to bank ``b`` and lie on the north edge, above the
end of the bank away from its mate. Bits ``[87:80]`` belong to the queue and
``[99:88]`` to the top, and both lie on the east edge with ``scan_en`` and
``test_mode``. A chain stays
within one level and one clock domain, and chain 99 is the one on ``pclk``.
The chain ports have 2.0 ns in and out at the 10 ns shift period. For shift, run both clocks at 100 MHz
with ``scan_en`` and ``test_mode`` high. ``test_mode`` opens every clock gate.
Hold both low in functional mode.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top's vertical M9 straps, 39 for
each net, 0.8 um wide at a pitch of 10.8 um and running from y 1.071 to
140.139 um. ``VDD`` straps are centred at x = 4.38 + 10.8k um and ``VSS``
straps at x = 3.08 + 10.8k um (k = 0 to 38). M8 and M9 inside the outline
carry only the macro's power, so your grid connects on M9 and your signals
must not cross the macro on M8 or M9.

The specification limits the macro's static IR drop to 2% of the supply,
measured from the M9 pins and shared out as 1.2% in the top grid and 0.8%
inside each partition. The drop of your grid adds to that. The partitions meet
their share (0.540% on VDD and 0.512% on VSS in the queue, run Q9, and 0.282%
and 0.286% in the lane bank, run B13). The top's grid of run T4 meets its own
share when the register files are taken at the specification's 1.2 mW each:

.. list-table::
   :header-rows: 1

   * - Net
     - Top grid
     - Top and queue
     - Result
   * - ``VDD``
     - 0.706% (at most 1.2%)
     - 1.246% (at most 2%)
     - passes
   * - ``VSS``
     - 0.766%
     - 1.278%
     - passes

These figures come from run 2 of ``make ir-top``, which spreads each
partition's current evenly over the vias where the top's M7 straps land on its
M6 pins. Run 1 of the same check took the register files at the sign-off's
power, about 6.2 mW each (the abstract Liberty's 5.0 mW and the specification's
1.2 mW added), and read 1.634% on VDD in the top grid, over the share. The full
sign-off of run T4, which draws each partition's current at one point, reads
26.2% and 21.0% and fails. Note that the queue's own drop comes from its
sign-off at the higher power, so the sums are conservative.

The macro draws 187.1 mW at TT in the sign-off's workload run (run T4), of
which the queue takes 107.2 mW and each lane bank 17.16 mW. Of the queue's
figure, 99.8 mW is its 16 register files at the sign-off's 6.2 mW each. At the
specification's 1.2 mW each the queue draws 26.6 mW and the macro about
106 mW. Every figure that includes the register files is an estimate, because
their model is abstract.

Views delivered
---------------

``make handoff`` copies the views of every level from its routed layout into
``build/handoff/LEVEL``, and fails when one of them is missing. The current
views are those of runs B13 (lane bank), Q9 (queue) and T4 (top).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - Routed layout. The top's GDS contains both partitions' layouts, and the
       SRAM macros have no layout of their own
   * - LEF
     - ``LEVEL.lef``
     - Abstract with pins and blockages, for the lane bank and the queue
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model at the SS, TT and FF corners, for the lane bank and the
       queue
   * - Netlist
     - ``LEVEL.v``
     - Routed Verilog netlist
   * - SPEF
     - ``LEVEL.spef``
     - Extracted parasitics of the routed layout
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.sdc``
     - Constraints of modes ``func`` and ``shift``, and the constraints as
       written out with the final layout

The partitions' LEF and Liberty views are written from their routed layouts
into ``build/LEVEL/route/views``, one corner in each session, and the top is
placed and routed on them. No abstract LEF or Liberty view of ``ild_top`` is
built yet, so until it is, the top is delivered as its GDS, netlist, SPEF and
constraints. Timing that involves the SRAM macros
rests on a typical-only, abstract model, so those figures are estimates.
