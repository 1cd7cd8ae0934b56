Four-state reset
================

``tb/ild_xstate_tb.sv`` drives ild_top in the simulator, four-state: clk at
1.111 ns and pclk at 10 ns, both starting at 0. rst_n and presetn are held low
for eight pclk cycles and released together at 80.3 ns. Every other input is
idle: no fetch or redirect, dec_ready high, no APB access, and scan_en and
test_mode low. The bench samples at every falling clk edge. From 20 ns until
release, fetch_ready, dec_valid and apb_pready must be 0. For 400 clk cycles
after release, none of fetch_ready, dec_valid, dec_tid, dec_count, apb_pready
or apb_pslverr may be X or Z.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Result
     - Run (s)
   * - ``xstate-top``
     - RTL of ``rtl/`` with the clock gate and register file models
     - pass: 55 samples in reset, 400 after, no X or Z; fetch_ready high in
       396 and apb_pready in 387 after release
     - 0.2
   * - ``xstate-placed``
     - placed netlists of the top and both partitions (2026-12-21, 09:06 to
       09:08), kit cell models mapped to every flavour, from X
     - pass, with the same counts as the RTL
     - 2.1
   * - ``xstate-case``
     - RTL with ``tests/cases/xstate_no_reset/no_credit_reset.patch``
       applied in ``build/dft/xstate``, so that the dispatch credit has no reset
     - fetch_ready is X in 396 of 400 samples after release, from 85.6 ns.
       Every other output passes, which is the failure the target requires
     - 0.4
