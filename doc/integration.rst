Mangawhai-ILD integration notes
===============================

Mangawhai-ILD is delivered as one hard macro, ``ild_top``, with the lane bank
and the queue hardened inside it. You place one instance per core, 64 on the
die, next to fetch on its north edge and decode on its south edge. The
outline is about 261 x 99 um and is fixed at RTL freeze. The ports, their
protocols and the registers are specified in the interface document.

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
the internal clock tree is balanced to the ``clk`` and ``pclk`` pins. The
Liberty view gives the insertion delay that you match in the core's tree.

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

The macro has 100 scan chains of at most 400 flops each, with the chain
inputs and outputs on the east edge. Bits ``[20b+19:20b]`` belong to bank
``b``, ``[87:80]`` to the queue and ``[99:88]`` to the top. A chain stays
within one level and one clock domain, and chain 99 is the one on ``pclk``.
The chain ports have 2.0 ns in and out at the 10 ns shift period. For shift, run both clocks at 100 MHz
with ``scan_en`` and ``test_mode`` high. ``test_mode`` opens every clock gate.
Hold both low in functional mode.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on the top's M9 grid. M8 and M9
inside the outline carry only the macro's power, so your grid connects on M9
and your signals must not cross the macro on M8 or M9. The macro's static IR drop is
within 2% of the supply, shared out as 1.2% in the top grid and 0.8% inside
each partition, measured from the M9 pins. The drop of your grid adds to
that. The 16 SRAM macros are taken at 1.2 mW each, an estimate, because the
SRAM model is abstract.

Views delivered
---------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Assembled top and both partitions
   * - LEF
     - Abstract of ``ild_top`` with pins and blockages
   * - Liberty
     - Timing model of ``ild_top`` at the SS, TT and FF corners
   * - Netlist
     - Verilog netlist of the top and the partitions
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints of modes ``func`` and ``shift``

The Makefile builds every view from a clean checkout. Timing that involves
the SRAM macros rests on a typical-only, abstract model, so those figures are
estimates.
