Lane bank route, runs 2 to 4: faster scan flops and a later clock
==================================================================

Run 2 frees the scan flops for sizing after placement. All flops are scan flops
by then, so sizing stays within ``SDFH``; ``SDFL`` stays barred with the other
limits of the placement. The repair moved the worst capture flop to SDFHx2 RVT
and no further, and the slack got worse (-33.3 ps), since the reference
register of the input delays landed on a slower leaf. SDFHx1 SLVT would have
given 20 ps of setup against 35 and a clock-to-output of about 55 ps against 90.

Runs 3 and 4 take the tail registers that miss from the entry ports (106 of
them, on 11 leaf nets), swap them to SLVT, and clock them later through one
buffer per leaf net. In run 3 every buffer was a BUFx2: on the leaf with 32
of these registers it drove them at 121 ps of slew and 67 ps of delay, which
made the setup look nearly closed (-8.2 ps) but broke hold by 6 ps and would
break the clock slew limit of 60 ps at TT. Run 4 sizes each buffer to its
registers, up to BUFx12f: slews are the leaves' again, but one stage adds only
about 18 ps and the setup miss comes back to -17.9 ps.

Report lines
------------

::

   run 3:  32   22.7  121.5   66.6  282.1 ^ bank_late_clock_03287/Y (BUFx2_ASAP7_75t_SL)
   run 3:  u_tail.show_map[57] capture -14.1, launch to map_seq -14.1 (ps, SS)
   run 4:  wns max -17.90   tns max -936.41

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 1, flops barred
     - clock tree
     - -29.1
     - -2114
     - +6.1
     - not routed
     - not routed
     - 5635 (63%)
   * - 2, flops free
     - clock tree
     - -33.3
     - -2280
     - +6.2
     - not routed
     - not routed
     - 5611 (63%)
   * - 3, one BUFx2 a leaf net
     - clock tree
     - -8.2
     - -52
     - -6.1
     - not routed
     - not routed
     - 5643 (63%)
   * - 4, one sized buffer a leaf net
     - clock tree
     - -17.9
     - -936
     - +6.2
     - not routed
     - not routed
     - 5608 (63%)

Next: two buffer stages, a BUFx2 ahead of the sized one. The exit-map paths
from the same registers had 18 to 25 ps to give. Not checked: routing, sign-off.
