Top sign-off, run T4 again: every check but the drop
====================================================

The layout of run T4 was signed off a second time in both modes, after the
partitions' own runs had passed and with the APB bits that no register reads
listed under ``[[allow]]``. The run took 62 minutes on 8 cores, most of it in
the deck, and wrote the top's row of ``runs/signoff.csv``. Structure and the
level check, which failed in the first run, now pass. Only the static drop
fails, as in the first run, because the sign-off draws each partition's power
at the centre of its instance (``runs/r_top_ir_1.rst``). The item stands in the
pending list, and ``make ir-top`` stands in for it.

::

   SIGNOFF FAIL ild_top (not signed off): 28 passed; failed: ir
   slack setup/func/SS pass 0.014613 ns (at least 0), redirect_valid[1] to u_queue/redirect_valid[1]
   slack hold/func/FF 0.010598 ns; hold/func/SS pass 0.0242 ns
   clocks port_skew/func/SS/core_clk pass 0.034188 ns (at most 0.05555); 0 of 1259 port registers over
   clocks slew/func/TT pass 27.807 ps (at most 60)
   routing opens pass 0 of 36711 signal nets open;  routing rules pass 0 violations
   drc deck pass ran 258 rules;  lvs gds/wires pass 0 wires, vias or pins missing
   levels ild_lane_bank pass build/signoff-ild_lane_bank-full/report.json says PASS
   levels ild_queue pass build/signoff-ild_queue-full/report.json says PASS
   mutants all pass 90 % (at least 85), 27 of 30 caught
   mutants control pass 95 % (at least 70), 19 of 20 caught
   coverage lines pass 100 % (at least 90), 1041 of 1041 covered
   structure unread_input pass 0 unlisted unread inputs
   power total pass 187.1 mW on the run test=workload,seed=1, mode func, corner TT
   ir drop/VDD fail 26.166 % (at most 1.2), 183 mV at u_queue (211.125, 12.403)
   ir drop/VSS fail 21.04 % (at most 1.2), 147 mV at u_queue (211.125, 12.147)

Figures of the run: 150,950 cells over all levels, 34,174 placed cells of the
top's own and 4,232.5 um2 of their area, 83.5% of the core with the partitions,
327 mm of wire and no router or deck violation.

.. list-table::
   :header-rows: 1

   * - Sign-off of T4
     - Passed
     - Failed
     - Setup (ps)
     - Hold (ps)
     - Drop, VDD
   * - First run
     - 26
     - ir, structure, levels, record
     - +14.6
     - +10.6
     - 26.2%
   * - Second run
     - 28
     - ir
     - +14.6
     - +10.6
     - 26.2%
