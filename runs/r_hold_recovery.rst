Hold recovery of release 1.4, runs B25 to T39
==============================================

Release 1.3 (build V7) holds 13,682 hold buffers over all instances: 1,862
in each lane bank, 1,084 in the queue and 5,150 at the top. The record of run
H1 (``hold_causes_v13.rst``) sorts them by cause. In the lane bank 1,003 pad
scan shift paths, 844 of whose worst paths cross between two clock leaves
with 22.3 ps of skew on average, and 808 pad input ports. At the top, 2,670
pad the fetch inputs, 1,516 the write buses from the banks to the queue and
884 scan shift paths. Every level but the queue repaired hold with plain
buffers of about 13 ps at FF. Release 1.4 keeps the RTL of release 1.3 and
changes only the layout flow. Each run below was judged at the clock tree or
global route stage, and then routed, since a whole level routes in under four
minutes.

Chains stitched again by clock leaf
-----------------------------------

The chains of placement run in location bands, before any gate copy, leaf
buffer or clock tree exists. ``flow/scan_restitch.tcl`` now takes them apart
after the tree, groups the flops of each domain by the cell that drives their
clock pin, fills the chains in turn with whole leaves from south to north,
splits a leaf only where a chain is full, walks the runs away from the chain's
ports and back, and goes to the nearest flop inside each run. Each chain ends
on a flop that is no synchronizer's first stage, keeps its scan ports, and
the buffers and nets that fed the old links alone are removed. The stage
writes the chain report, which ``make scan-shift-routed``, ``make
check-routed`` (chain count, length, balance, ports and flops against
placement's) and ``make handoff`` now read. The lane bank, the queue and the
top stitch again after their trees; the top stitches once more after its
clock balance on the global routes, which moved flops between leaves (54
buffers of old links removed in run T33).

::

   Scan restitch: chain 19  clk    263 flops on  13 leaves
   Scan restitch: longest chain 264 flops, 228 links between leaves, 121 buffers and 121 nets removed

The scan shift check on a routed netlist had passed with a stale chain
report, because it judged the shifted patterns and only noted that the traced
order differed. It now fails such a chain, and ``make scan-shift-case`` shows
it with a report whose order the netlist does not follow.

Delay cells in hold repair
--------------------------

Hold repair at every stage and level may now take the kit's delay cells
(``HOLD_DELAY_CELLS``), which setup repair and synthesis keep out. The lane
bank and the queue had repaired hold on their global routes inside the flow's
own repair, which reads the cell limits again just before it, so their global
route repair moved into their hooks (``SKIP_INCREMENTAL_REPAIR = 1``): limits,
then setup, then hold with the delay cells. The queue's repair after the tree
already used them.

Clock tree balance
------------------

The skew of the lane bank's tree was the cause of most of its scan padding,
and five levers were tried on it. None reached release 1.2's 8.5 ps at SS
without a cost that a target forbids, so the release keeps the unbounded tree.

.. list-table:: Lane bank trees (skew at SS by the sign-off's ``clocks`` item; ``make clock-skew``'s derated spread over every flop at SS and FF in brackets)
   :header-rows: 1

   * - Run
     - Tree
     - Hold buffers
     - Skew at SS / FF (ps)
     - Insertion at SS / FF (ps)
     - Power (mW)
   * - B25
     - release 1.3's, chains and delay cells
     - 742
     - 22.9 (27.3 / 21.0)
     - 169.5 / 105.2
     - 8.10 (run B33)
   * - B26
     - ``-max_skew 8``
     - 551
     - 13.2 (15.1 / 12.8)
     - 160.9 / 103.6
     - 8.48 (clock 2.13)
   * - B26b
     - ``-max_skew 4``, and with ``-useful_skew 0 -no_timing``
     - 551
     - same tree as B26
     - same
     - same
   * - B27
     - B26 and a balance on the global routes (``-max_skew 6``)
     - 672
     - (16.1 / -)
     - mean +10.5 ps
     - not run
   * - B28
     - B26 and a balance after the tree on placement estimates
     - 551
     - round undone
     - same
     - same
   * - B29
     - leaf drivers sized down on placement estimates
     - 639
     - (18.4 / 15.6)
     - mean +1.7 ps
     - not run
   * - B30
     - leaf drivers sized down on the global routes
     - 706
     - (16.6 / 14.4)
     - mean +2.3 ps
     - not run
   * - B32
     - ``-max_skew 15``
     - 604
     - same tree as B26
     - same
     - not run

The tree builder keeps 31 ps back for routing and reaches about 10 ps at
placement with any bound (CTS-0911), and that bound drew 2,200 um more clock
wire: the bank's clock power rose from 1.66 to 2.13 mW, and the four banks
together would have put the top's logic power 0.6 mW over release 1.3's
(pre-release build of commit ``41c6909``). The balance on the global routes
counts the derates' spread as skew and made the tree 10 ps later. Sizing the
leaf drivers followed the global routes well (their leaf arrivals stand within
1.0 ps of extraction, less a common 10.3 ps), but the early leaves are
``BUFx6f`` with 23 to 29 registers at the slew bound, and the late ones
overshot. Run B25's tree therefore stays: its skew is that of release 1.3, and
its insertion delay is 0.1 ps above release 1.3's at both corners.

The queue with ``-max_skew 8`` (run Q32) read 17.9 ps of skew at SS by the
own check against 21.6 ps unbounded, but its tree came 9 ps later at the
clock tree stage and took 1,112 hold buffers against the target of 1,084; it
was not taken.

Hold margins
------------

Run M1 (``hold_margin.rst``) compares the last repair stage's hold estimate
with the sign-off's extraction on the layouts of releases 1.2 and 1.3. The
queue's register paths read up to 14.3 ps better on the global routes than
extracted (95th percentile) and 15.2 ps at worst. At 15 ps (run Q34) the
queue took 990 hold buffers against 1,028 at 12 ps, and at 16 ps (run Q35),
which covers the worst endpoint, 943. On run Q34 one bit of the banks'
registered outputs read 1.0 ps less hold in flat timing than alone (run T38),
and on run Q35 the least of them reads 3.9 ps more (run T39).
The top's routed repair reads extracted wires within 6.2 ps of the sign-off
and keeps 7 ps; its global route repair keeps 12 ps, because the global
routes read scan paths up to 23 ps better than extraction. The routed repair
added one buffer in run T39 and none in runs T33 to T37. The lane bank keeps 12 ps: its
register paths need 3.3 ps, but one port endpoint of release 1.2 read 12.2 ps
below its estimate. At 13 ps (run B31) the lane bank took 711 hold buffers,
and on it the top's budget table read the banks' registered outputs' hold
2.1 ps worse in flat timing than alone (run T35), so it was not taken.

The top's trims on the global routes
------------------------------------

The top trims a bank's clock pin on its global routes when the bank stands
early against the top's mean there. On the new bank views, this trim moved
``u_bank3`` (run T34) and then ``u_bank0`` (run T36) from 4 to 5 ps before the
mean, once extracted, to 15 to 16 ps after it at SS and 10 to 15 ps after it at
FF, and ``make clocks-ild_top`` failed. The global routes read each bank 5 to
10 ps earlier against the mean than extraction does, and a buffer of 26 ps at
SS only helps a bank more than 13 ps early. A bank is now trimmed there only
when it stands 20 ps before the mean (run T37: ``u_bank3`` at -31.0 ps is
trimmed, ``u_bank0`` and ``u_bank2`` at -16.4 and -18.1 ps are not).

The second stitch ended the top's APB chain on the first stage of the
core-alive synchronizer in run T37, and the sign-off's ``crossings`` item
failed (pre-release build of commit ``ec10763``). The stitch looked only for
first stages fed from another domain's scan flop, and this stage is fed from
the core reset synchronizer's output, which is no scan flop. It now takes any
flop of another clock, and looks through buffers and inverters (run T38).

Runs
----

.. list-table:: Hold buffers by level and run
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Hold buffers
     - Result
   * - B25
     - lane bank
     - chains by leaf, delay cells
     - 742
     - sign-off setup +12.0, hold +11.5 ps
   * - B26
     - lane bank
     - tree with ``-max_skew 8``
     - 551
     - setup +19.1, hold +12.3 ps; clock power 2.13 mW, not taken
   * - B31
     - lane bank
     - margin 13 ps
     - 711
     - setup +7.9, hold +9.9 ps; 8.05 mW; not taken
   * - B33
     - lane bank
     - B25 again, the release layout
     - 742
     - setup +12.0, hold +11.5 ps, 8.10 mW
   * - Q32
     - queue
     - chains, delay cells, ``-max_skew 8``
     - 1,112
     - not taken
   * - Q33
     - queue
     - chains, delay cells
     - 1,028
     - setup +17.6, hold +11.5 ps
   * - Q34
     - queue
     - margin 15 ps
     - 990
     - setup +18.9, hold +11.8 ps, 106.65 mW
   * - Q35
     - queue
     - margin 16 ps, the release layout
     - 943
     - see the release record
   * - T33
     - top
     - chains twice, delay cells, on B26 and Q33
     - 2,639 (fetch 2,025)
     - budget table least hold margin +0.4 ps
   * - T34
     - top
     - on B31 and Q34, routed repair at 7 ps
     - 1,727 (fetch 1,369)
     - ``clocks-ild_top`` and the budget table fail
   * - T35
     - top
     - trims at -13 ps
     - 1,894
     - budget table fails by 2.1 ps
   * - T36
     - top
     - on B33 and Q34
     - 2,115
     - ``clocks-ild_top`` fails on ``u_bank0``'s trim
   * - T37
     - top
     - trims at -20 ps
     - 2,242 (fetch 1,644)
     - own checks pass; the sign-off's ``crossings`` fails
   * - T38
     - top
     - no chain ends on a synchronizer's first stage
     - 1,970 (fetch 1,456)
     - budget table fails by 1.0 ps
   * - T39
     - top
     - on runs B33 and Q35, the release layout
     - 2,609 (fetch 1,973)
     - every own check passes

The levels of runs B33, Q35 and T39 hold 742, 943 and 2,609 hold buffers,
6,520 over all instances against 13,682, and 128,056 placed cells against
136,023. The fetch inputs need 1,973 against 2,054. By the own check, the
lane bank's scan shift paths hold 86 buffers against 1,003.

The fetch capture registers were not clocked earlier (review row H3): the
delay cells alone brought the fetch inputs under their target, and every fetch
bit's setup slack at SS holds one delay cell (``make hold-causes-ild_top``).

What was not run
----------------

The lane bank's skew was not brought to 8.5 ps at SS, and the queue's not to
release 1.2's 19.1 ps (21.5 ps in run Q34, and run Q35's figure in the release record). No bank tree was built with
delay buffers on the early leaves, and no run balanced a routed tree by ECO.
