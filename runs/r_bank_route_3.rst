Lane bank route, run 5: two-stage late clock, first full route
===============================================================

The 106 tail registers that miss from the entry ports get SLVT scan flops and a
clock two buffers later: a BUFx2 SLVT ahead of a leaf buffer sized to their
count, both held from repair, about 35 ps at SS. After the tree the miss was
down to 1.7 ps, and global route kept it near that with no overflow, so the
run went on through detailed route, fill and the final report. Detailed route
closed with no violations, and no net broke an antenna rule (ASAP7 has none).

The final report, with the extracted parasitics read into each corner, missed
setup by 4.4 ps and met hold by 0.1 ps. A sign-off check of slack, clocks and
electrical rules on the same DEF agreed within 2.3 ps:

* setup: the repair had turned the SLVT flop of ``u_tail.tails_held[0]`` back
  into an SDFHx3 RVT for area, when its path met on the estimate; the RVT
  setup (36 ps against 22) then missed after extraction;
* hold: ``scan_in[3]`` to the SI pin of ``u_tail.tails[2][195]`` through the
  port buffer alone, 6 ps below the global route's estimate after extraction,
  at the margin of 6 ps that the repair aimed for.

Report lines
------------

::

   fail setup/func/SS: -0.0021 ns (at least 0), ent_seq[2] to u_tail.tails_held[0]$_SDFF_PP0_/D
   fail hold/func/FF: -0.000635 ns (at least 0), scan_in[3] to u_tail.tails[2][195]$_DFFE_PP_/SI
   fail hold/shift/FF: -0.000635 ns (at least 0), scan_in[3] to u_tail.tails[2][195]$_DFFE_PP_/SI
   PASS  electrical   13 of 13 items passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Clock tree
     - -1.7
     - -3.1
     - +6.1
     - not routed
     - not routed
     - 5631 (63%)
   * - Global route
     - -2.1
     - -10.6
     - +7.1
     - 0
     - not routed
     - 5668 (63%)
   * - Final, extracted
     - -4.4
     - -4.4
     - +0.1
     - 0
     - 0
     - 5668 (63%)
   * - Sign-off slack
     - -2.1
     - -2.1
     - -0.6
     - 
     - 
     - 

Stage times: clock tree 50 s, global route 24 s, detailed route 8 s, fill 3 s,
final report 8 s.

Next: keep the late registers' SLVT flops from repair, and raise the hold
margin to 12 ps: extraction reads the scan-port hold 6 ps below the global
route, and the top's flat timing reads hold inside a block 4 to 6 ps below the
block's own. Not checked here: GDS, views, the rest of sign-off.
