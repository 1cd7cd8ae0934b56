Shorter clock trees, runs C1 and C2
===================================

The top of release 1.1 (run V4) holds 5,846 hold buffers, 4,639 of them on
the paths from the fetch inputs. A fetch input's hold budget counts from the
reference register at the top's mean clock arrival, and the 5% early and late
derates count on the whole clock latency at both ends of the path. At FF the
top's registers were clocked 228 ps after the clock pin, level with the
partitions' registers behind their insertion delays, and the derates alone
cost about 23 ps at every fetch input (record Hold buffers of the top,
section Cause).

Cause of the long latency
-------------------------

Every tree was built of RVT buffers. The lane bank's tree has six or seven
cells from its clock pin to a register, one of them the bank's clock gate,
and reached its registers 254 to 311 ps after the pin at SS. The top's own
tree has up to eleven cells from the clock pin to its registers across the
die and took 387 ps at SS. The bank's depth did not come down with larger
clusters, a higher slew aim or larger buffers, but every stage is about 30%
faster in SLVT.

Change
------

* Run C1 builds the partitions' trees of SLVT buffers (``CTS_BUF_LIST`` in
  each partition's route settings) and keeps their trunks on M5 and M6. The
  partitions' placement is unchanged. The top was rebuilt on them as it was.
* Run C2 also builds the top's tree of SLVT buffers, with its trunks on M5 to
  M7.

The routing layers of the trunks are set in the hooks before the tree, not in
the floorplan settings, because the placer reads those and a lane bank placed
with them came out different.

.. list-table:: Insertion delay of the partitions' routed views, ps, at the slew that the top delivers
   :header-rows: 1

   * - View
     - V4
     - C1 and C2
   * - Lane bank, SS
     - 254 to 311
     - 177 to 227
   * - Lane bank, FF
     - 141 to 172
     - 108 to 143
   * - Queue, SS
     - 133 to 181
     - 97 to 133
   * - Queue, FF
     - 69 to 103
     - 54 to 85

.. list-table:: The top (``make clocks-ild_top``, ``make hold-causes`` and the flow's final report)
   :header-rows: 1

   * - Figure
     - V4
     - C1
     - C2
   * - Top registers, mean arrival at SS (ps)
     - 387.1
     - 391.1
     - 309.2
   * - Top registers, mean arrival at FF (ps)
     - 228.2
     - 213.2
     - 197.6
   * - Partition farthest from the top's mean, SS (ps)
     - +27.4
     - -31.9
     - +8.0
   * - Partition farthest from the top's mean, FF (ps)
     - +9.0
     - +16.9
     - -14.9
   * - Hold buffers, fetch inputs
     - 4,639
     - 3,113
     - 3,152
   * - Hold buffers, other top inputs
     - 19
     - 9
     - 2
   * - Hold buffers, partition pins to top registers and outputs
     - 444
     - 24
     - 55
   * - Hold buffers, top registers to partition pins
     - 0
     - 61
     - 0
   * - Hold buffers, top register to top register
     - 744
     - 760
     - 190
   * - Hold buffers in all
     - 5,846
     - 3,967
     - 3,399
   * - Setup, flow's final report (ps)
     - +3.6
     - -47.1
     - -3.4
   * - Hold, flow's final report (ps)
     - +12.0
     - +12.1
     - +12.1

In run C1 the top's own tree stayed as long as before at SS, so the banks
stood up to 32 ps before the top's mean, and ``redirect_valid`` missed its
setup into the queue by 47 ps. In run C2 the top's registers come down with
the partitions, by 78 ps at SS and 31 ps at FF.

Checks of run C2
----------------

``make flat-timing`` and ``make port-timing`` pass. ``make budget-table``
fails on three budgets of the queue, by small margins::

   budget table: budget kinder than flat timing: ild_queue redirect_valid func setup at SS in u_queue: flat -1.0 ps against alone
   budget table: budget kinder than flat timing: ild_queue window func hold at FF in u_queue: flat -2.6 ps against alone
   budget table: budget kinder than flat timing: ild_queue window shift hold at FF in u_queue: flat -2.6 ps against alone

The queue's registers stand 7.5 ps before the top's mean at SS and 14.9 ps
before it at FF. At the end of the clock tree stage they stood 4.4 ps after
it at SS, with one trim buffer at its clock pin, and the balance on the
global routes moved them. The trims read SS alone.

The sign-off's ``slack`` and ``clocks`` items pass on the top: setup
+8.5 ps at SS (V4: +15.7 ps), hold +11.7 ps at FF (V4: +11.2 ps), a
mean latency of 293.5 ps at SS and 189.4 ps at FF, clock skew 27.0 ps and
port skew 19.6 ps. They pass on the partitions of run C1 too: the lane bank
meets setup by 25.0 ps and hold by 10.4 ps, with a mean latency of 192.5 ps
at SS, and the queue meets setup by 18.3 ps and hold by 10.9 ps.

Not done
--------

The fetch capture registers were not clocked early. The top was not rebuilt
a second time to see how far the count moves between rebuilds, and no full
sign-off was run.
