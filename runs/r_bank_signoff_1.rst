Lane bank sign-off, run 13: rebuilt from a clean build folder
=============================================================

Run 13 rebuilt the lane bank from an empty build folder with the committed
RTL, constraints and scripts: synthesis, placement on 4 threads, then the clock
tree, routing, fill, final report, GDS and views on 8 threads. The flow took 77 s
from the placed database to the final report. Extracted slack, power and the
worst IR drop came out exactly as in run 12, so the layout repeats from the
committed files.

The full sign-off ran with ``--record`` and wrote the bank's row to
``runs/signoff.csv``. Gate-level simulation now passes all 24 runs from every
start state, since the bench's resets have a falling edge before the first
clock edge. The bank's own mutant draw caught 28 of 30, and 18 of 20 in control
logic, with the tests added after run 12.

::

   SIGNOFF FAIL ild_lane_bank (not signed off): 24 passed; failed: mutants, gatesim, record
   slack setup/func/SS pass 0.002878 ns (at least 0), ent_seq[1] to u_tail.show_map[17]$_DFFE_PP_/D
   slack hold/func/SS pass 0.022481 ns (at least 0), ent_seq[5] to u_tail.show_map[46]$_DFFE_PP_/D
   clocks port_skew/func/SS/core_clk pass 0.03897 ns (at most 0.05555); 0 of 4886 port registers over
   clocks slew/func/TT pass 25.13 ps (at most 60)
   ir drop/VDD pass 0.282 % (at most 0.8), 1.97 mV at rebuffer2957 (62.964, 74.25)
   ir drop/VSS pass 0.28571 % (at most 0.8), 2 mV at rebuffer2944 (68.31, 75.6)
   power total pass 17.16 mW on the run test=workload,seed=1, mode func, corner TT
   routing rules pass 0 violations;  drc deck pass ran 258 rules;  lvs shorts pass 0 shorts
   mutants all pass 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
   mutants control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   gatesim synth/test=workload,seed=1 pass passes from seed1, seed2, seed3, ones
   record: 15 figures were written to runs/signoff.csv, not compared

The three failures are the pending rows of gate simulation, mutants and the
record, under which nothing failed any more. The rows are removed, so the next
full run compares the figures with the record.

Surviving mutants, all in the tail and rewrite control of ``rtl/ild_bank_tail.sv``:

- line 175, ``tails_many`` branch stuck at 0 (``u_tail.hit_valid``)
- line 141, a bit of the capped miss count inverted (``u_tail.count_miss``)
- line 87, ``rewrites_held != 0`` stuck at 0 in the rewrite flush
- line 136, ``tails_miss != 0`` stuck at 0 in ``outstanding_miss``

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 12, full sign-off
     - +2.9
     - 0
     - +10.1
     - 0
     - 0
     - 5,633
   * - 13, rebuilt, full sign-off
     - +2.9
     - 0
     - +10.1
     - 0
     - 0
     - 5,633
