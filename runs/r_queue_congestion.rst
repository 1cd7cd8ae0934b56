Queue congestion at two register files, runs Q13 to Q15
=======================================================

Built with the port budgets that it is signed off against, the queue's
global route ended 237 tracks over the reserve (run Q13, the same layout as
run Q12), against 3 in the signed-off run Q9. Detailed routing was clean,
but the overflow made the layout fragile. Every overflowing gcell edge is
horizontal, in one column through ``u_set_t1_even.u_macro0`` (pin edge at
x = 208.6 um), from the south margin over the register file to the north
margin::

   comment: capacity:30 usage:33 congestion:3   bbox = (209.7600, 21.0900) - (210.3300, 21.6600)
   [WARNING GRT-9012] ... up to 134% near (209.8, 18.2) um

``u_set_t0_odd.u_macro0`` has the same arrangement and showed a few edges
in the router's early passes.

Cause
-----

A register file's pins are all on its west edge, on M4, and each input
needs hold delay at every corner. In each set, one register file has rows
beside its pins, and the others face 2.2 um gaps without rows. Hold repair
padded the lower pins of the next register file from the rows beyond the
first one, so each padded pin crossed that register file twice, where the
file blocks M1 to M4 and only M6 runs horizontally. The inner sets' columns
also carry all four register files' read data to the central read logic,
so only they overflowed.

The padding was there in run Q9 too, and that column was already full. The
new budgets changed the synthesized netlist (8,720 cells in Q9, 9,132 in
Q12 and Q13), and timing-driven placement packed the rows above the inner
sets' first two register files harder (229 cells in Q9, 331 in Q13), which
took the column over.

.. list-table:: Horizontal crossings at a cut through each register file, from the route guides
   :header-rows: 1

   * - Cut
     - Q9
     - Q13
     - Q15
   * - x = 211 um (``u_set_t1_even.u_macro0``), all nets
     - 608
     - 676
     - 552
   * - x = 211 um, hold padding nets
     - 168
     - 130
     - 20
   * - x = 80 um (``u_set_t0_odd.u_macro0``), all nets
     - 562
     - 557
     - 476
   * - x = 80 um, hold padding nets
     - 162
     - 125
     - 45

Fix
---

Run Q14 capped the placement density within 6 um of each set's pin edge
and above the register file. It ended global route 188 tracks over and
added hold buffers (675 at global route instead of 425), so it was not
kept.

Run Q15 moves each hold buffer that stands with another register file
between it and its pin into the rows above the pin's own register file,
after hold repair at the clock tree stage (``flow/cts_ild_queue.tcl``). It
moved 343 cells, and legalization displaced cells by 4.4 um at most. Chains
padded across another register file fell from 46, 47, 42 and 45 to 1, 0, 0
and 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route, first pass and after repair (tracks)
     - Detailed route violations
     - Setup (ps)
     - Hold (ps)
   * - Q9
     - 3, 2
     - 0
     - +11.5
     - +11.0
   * - Q13
     - 237, 266
     - 0
     - +22.6
     - +11.5
   * - Q15
     - 0, 1
     - 0
     - +20.9
     - +10.7

Slack is from the flow's final report. The remaining track lies near the
center (x = 110 um), away from the register files. A scratch build of run
Q15 from an empty build folder wrote the same DEF twice, and the sign-off's
timing and electrical groups passed on it (setup +21.3 ps, hold +10.9 ps).

The step finds the hold buffers by the names that repair gives them
(``hold*``). With another naming it would move nothing, and only its count
("Queue hold padding: 0 cells moved") would show it. Chains that reach
beyond their own register file into the space between sets stay where they
are, since that area is not congested.
