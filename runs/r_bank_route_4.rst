Lane bank route, runs 6 to 10: hold at the late registers and the crowded corner
=================================================================================

Run 6 holds the late registers' SLVT flops from repair and aims hold repair at
12 ps: setup +1.7 ps and hold +5.9 ps after extraction, but the incremental
routes after repair ended two tracks over the global router's capacity.

The late registers then set their own window. Their entry-port paths run from
a minimum input delay of 0 to a maximum of 850 ps, and the 5% OCV counts on the
whole tree at both ends of a port path, once for setup and once for hold
(early and late arrival of the same register clock 41 ps apart at SS). At
``u_tail.show_map[74]`` setup and hold together had 10 ps at SS. A later clock
moves slack from one to the other one for one, and each picosecond of it costs
hold buffers on the entry nets in the south-east corner.

* Run 7: an RVT delay stage, 10 ps later. Setup +7.1, hold +1.6 at SS: hold
  repair cannot put a buffer at the D pin of a flop held from repair.
* Run 8: the flops are held through setup repair only, and freed for hold
  repair, after the tree and again after global route. Hold +0.9 at SS: the
  remaining D pins share their last gate with setup paths of 9 ps.
* Run 9: an LVT delay stage, about 4 ps later than SLVT. Setup +4.7, hold +5.5.
* Run 10: a free site on each side of the 322 cells in rows placed over 85%
  full, set before the tree. The legalizer left every legal cell where it
  stood (no displacement), so nothing changed but the draw.

The global route overflowed in runs 7 to 10 by one to four tracks on one to
four gcell edges, all at the south-east corner (88.9, 19.4)-(91.2, 21.7), on
the vertical layers M3 and M5. There the 110 entry and exit-map pins meet the
tail logic, which placement left at 94-95% of the rows in 3 um bins, and the
tree, the hold buffers (about 100 in that corner) and repair filled to 100%.
Every one of these runs routed in detail with no violation.

Report lines
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              323529        108874           33.65%             0 /  1 /  3
   M5              230016         70087           30.47%             0 /  1 /  1
   bin x 84-93 um, y 12-15 um: 94-95% of the rows after placement, 100-107% after repair

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - 6, flops held, hold margin 12
     - final
     - +1.7
     - 0
     - +5.9
     - 2
     - 0
     - 5671 (63%)
   * - 7, RVT delay stage
     - final
     - +7.1
     - 0
     - +1.6
     - 1
     - 0
     - 5692 (64%)
   * - 8, flops freed for hold
     - final
     - +5.9
     - 0
     - +0.9
     - 4
     - 0
     - 5702 (64%)
   * - 9, LVT delay stage
     - final
     - +4.7
     - 0
     - +5.5
     - 1
     - 0
     - 5684 (64%)
   * - 10, padding in full rows
     - final
     - +3.6
     - 0
     - +7.1
     - 3
     - 0
     - 5696 (64%)

Each run took 73 to 146 s from the tree to the final report. Not checked: GDS,
views, sign-off of these layouts.
