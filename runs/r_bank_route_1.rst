Lane bank route, run 1: clock tree and repair at SS and FF
===========================================================

Placed database of the current netlist (20 scan chains of 377 flops, 62%
utilization; the placement of 09:05 and its rerun of 09:37 are identical), clock
tree by the stock step with its repair skipped, then the functional constraints
read again so that port budgets count from the mean clock arrival, the scan
enable freed so that shift paths get hold repair, and one repair of setup and
hold with the slow and fast libraries loaded together.

Cause
-----

Setup misses by 29 ps on 105 endpoints, all from the resolver's entry ports
(``ent_seq``, ``ent_valid``) into the tail registers (``u_tail.show_map``,
``show_seq``, ``show_epoch``, ``tail_*``, ``stop``). The bank keeps 261 ps of
the period for them. The port buffer and seven SLVT gates of the sequence match
take 186 ps, the SDFHx1 RVT flop 35 ps of setup, the uncertainty 30 ps, and the
clock 27 ps: the input delay counts from the late arrival at the reference
register and the capture from the early arrival at the tail register, and a
port path gets no common-path credit, so 21 ps of it is the 5% OCV on a tree of
215 ps. OpenROAD on a DEF of the same database reads the same path at -28.8 ps,
so sign-off would too.

The scan flops are barred from repair with the rest of ``SDF*``, so their
setup and clock-to-output (115 ps at SS) stay. The same registers drive the
exit map, whose worst path met by 2.4 ps, so a later clock alone cannot close
both sides.

Report lines
------------

::

   850.0 1072.9 v input external delay
    19.9 1097.8 v input21/Y (BUFx6f_ASAP7_75t_SL)
    ... six gates ...
    10.2 1270.6 ^ _46122_/Y (OAI21x1_ASAP7_75t_SL)
                  u_tail.show_map[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   -34.9 1241.5   library setup time
         -29.1   slack (VIOLATED)

   u_tail.show_seq[4]$_DFFE_PP_/QN -> map_seq[4]      2.4   slack (MET)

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
   * - Placed (ideal clock, SS)
     - -20.1
     - -695
     - not timed
     - not routed
     - not routed
     - 5516 (62%)
   * - After the tree and repair
     - -29.1
     - -2114
     - +6.1
     - not routed
     - not routed
     - 5635 (63%)

Next: free the scan flops for sizing. Not checked here: routing, sign-off.
