Floorplan
=========

Mangawhai-ILD is laid out as a strip about three times as wide as it is high.
Fetch enters on the north edge and decode leaves on the south edge. The four
lane banks stand in one row under a thin north strip of top logic, with the
center column of the top between the two threads' pairs. The queue runs along
the middle of the south edge, and the top's own rows fill the two ends of the
south band. The middle channel between the banks and the queue carries the exit
maps, entry offsets, redirect and APB wires to the center.

.. figure:: images/ild_top_routed.png

   The routed top of run T42. The two dark vertical stripes between
   ``u_bank0`` and ``u_bank1`` and between ``u_bank2`` and ``u_bank3`` are
   the placement blockages over the 2.100 um and 2.148 um gaps between the
   mates.

Each chunk moves straight down: from its fetch slot on the north edge, through
the fetch capture above its bank, into the bank, and from the bank's south edge
into the macro set right below it. Thread ``t`` owns banks ``2t`` (even chunks)
and ``2t+1`` (odd chunks). The odd banks are mirrored (``MY``), so each pair
faces its own mate, and the look-ahead bytes and the stall link stay short.

Release 1.5.2 lays out every level again with the outline of release 1.4, as
runs B35 (lane bank), Q35 (queue, release 1.4's layout byte for byte) and T42
(top). Its flow is that of release 1.4 except in the lane bank's clock tree
stage and the top's hold repair after routing (section Clock tree and hold
repair). Each number below names its run, and where a section has no
figure of these runs it gives that of the release 1.4 layouts, runs B33 and
T39, as the release build V8 measured them, and of the placements under them.
Release 1.3 gates the clock of every register group at its load enable, which
removed the hold multiplexers of the gated groups, so the lane bank shrank and
the outline was drawn again at the release 1.3 RTL freeze. Release 1.4 keeps
that RTL, the outline and the partitions' placements, and changes the flow
from the clock tree on: the chains are stitched again by clock leaf, hold
repair may take delay cells, and each level repairs hold to a margin of its
own (section Clock tree and hold repair). A figure of an earlier release is
kept only where it explains a decision or compares releases, and it names its
run (V7 for release 1.3, V6 for release 1.2, V4 for release 1.1). You change
the outline in ``flow/floorplan.mk``, and every level and hook reads it from
there.

Strip
-----

.. table:: Regions of the top (microns, lower left corner of the die at 0, 0)

   ===================  ==========================  ====================  ==========================================
   Region               Place                       Size                  Contents
   ===================  ==========================  ====================  ==========================================
   north strip          above the banks             347.76 x 8.10         fetch capture, look-ahead
   ``u_bank0``          x 1.104, R0                 78.57 x 78.57         lane bank, thread 0 even chunks
   ``u_bank1``          x 81.774, MY                78.57 x 78.57         lane bank, thread 0 odd chunks
   center column        x 160.344                   29.21 x 78.57         carry decoders, resolvers
   ``u_bank2``          x 189.552, R0               78.57 x 78.57         lane bank, thread 1 even chunks
   ``u_bank3``          x 270.270, MY               78.57 x 78.57         lane bank, thread 1 odd chunks
   middle channel       y 25.40 to 35.37            347.76 x 9.97         dispatch, core and APB registers,
                                                                          buses to the center, repeaters
   ``u_queue``          x 28.944, y 1.104, R0       292.01 x 24.30        queue and its 16 macros
   west of the queue    x 1.08 to 28.944            27.86 x 24.32         rows of the top
   east of the queue    x 320.952 to 348.84         27.89 x 24.32         rows of the top
   ===================  ==========================  ====================  ==========================================

The die is 349.92 x 123.12 um (43,082 um2, 2.84 to 1), with a margin of
1.08 um all round for the top's pins. Its height is the sum of the two
margins, the queue (24.30 um), the middle channel (9.99 um), a bank
(78.57 um) and the north strip (8.10 um). Release 1.2 had a die of
370.44 x 128.25 um (47,509 um2, run V6), and release 1.1 one of
422.28 x 141.21 um (run V4). The clock gating of release 1.3 shrank the bank
from 83.70 to 78.57 um on a side, and the die shrank with the row of banks,
by 9.3% in area. The channels, the north strip and the queue kept their
sizes. The banks stand at y 35.37. The queue sits 0.024 um high for its pins
(see below), so the middle channel is 9.966 um as placed. Each partition
stands on the pin grid (see below), so the gap between mates is 2.100 um in
thread 0 and 2.148 um in thread 1 as placed, against the 2.16 um of the
outline. A gap carries only power and the mate wires. It has no rows, and a
placement blockage covers it, so that no cell is trapped there. Both gaps
between mates and the middle channel stay under the 10 um limit for plain
channels (``make check-routed``). The center column holds logic and is not a
channel.

Each thread's carry decoder and resolver form one loop with the exit maps of
its two banks, and their paths run up to 28 gates deep. Placed freely, they
spread along the north strip, where the fetch capture feeds the carry buffer,
and along the middle channel, where the exit maps arrive, and their paths
crossed the banks up to four times. ``flow/fence_ild_top.tcl`` therefore holds
them in the center column, from the middle channel to the north edge, during
global placement (a fence of 27.96 x 96.04 um, with 10,708 cells and
1,646.7 um2 in it in run T39). The fence takes their registers and every cell
whose loads lie only among them. It is released after global placement
(``flow/fence_release.tcl``), so that repair and legalization move cells
freely.

Each partition is placed where its own pin tracks meet the top's M4 and M5
tracks (pitch 0.048 um), so that it needs no shift. An even bank's west edge
lies on a multiple of the pitch. A mirrored bank's pins lie at its width less
their offset, so its east edge takes the half pitch instead. The queue sits
0.024 um above the core edge for its scan pins on M4.

The two regions beside the queue, each 27.876 um wide from the end of the row
of banks plus the 1.08 um edge, are filled by the top's own rows (design
review, row A5). The queue keeps the width of 292.008 um, because its cells
and 16 macros need that width at 56% over its 74 rows, and its macro sets stay
centred under their banks' write buses. Spread over the die's width, the
queue would need a core of only 15.8 um at 56%, lower than its 16.8 um macros,
and at its present height it would fall to about 44%, outside the one point
that the floorplan check allows. On the release 1.2 outline the outer macro
sets reached within 0.25 um of the queue's core edge. The release 1.3 row of
banks is 20.52 um shorter, so the queue starts 10.26 um less far in from each
end (27.876 um instead of 38.136 um), and the outer sets now stand about
7.1 um from the core edge. Release 1.2 took its die area from the smaller
banks, and release 1.3 does the same. On the release 1.2 outline the queue
alone overflowed by 856 tracks on the release 1.1 budgets (run Q23) and
routed clean with the raised hold budgets (run Q25). A bank of
89.964 x 78.03 um routed on the former budgets (run Q24), but a wider bank
lengthens every bus to the center, so the bank stays square (record Area
recovery, section Outline).

Partition sizes
---------------

A partition's core is its placed cell area over its target utilization.
Placed area is the synthesized area, plus the scan flops' growth, the tap and
end cells, and what placement repair adds. The placed figures are those of
runs B33 and Q35 (``make check-routed-placed``), whose placements are those of
release 1.3. The scan twin of a plain flop (``SDFHx1`` for
``DFFHQNx1``) is 0.0729 um2 larger.

.. table:: Core of each partition from its cell area

   =========================  ==================  ======================
   Figure                     ``ild_lane_bank``   ``ild_queue``
   =========================  ==================  ======================
   cells after synthesis      19,976              9,259
   cell area after synthesis  3,054.3 um2         1,285.8 um2
   flops swapped for scan     5,270 (+384.2 um2)  1,801 (+131.3 um2)
   tap and end cells          993 (29.0 um2)      836 (24.4 um2)
   placed cells (with taps)   23,034              12,189 and 16 macros
   placed cell area           3,652.8 um2         1,606.5 um2
   macro area                 none                1,634.3 um2
   target utilization         62%                 56%
   core                       76.41 x 76.41       289.82 x 19.98
   core area                  5,838.5 um2         5,790.6 um2
   utilization as placed      62.6%               56.0%
   die                        78.57 x 78.57       292.01 x 24.30
   =========================  ==================  ======================

The core's width and height are whole numbers of sites (0.054 um) and rows
(0.27 um). The architecture's first floorplan (section Floorplan) assumed
0.09 um2 a cell and a bank of 56 x 57 um. Synthesis gives 0.153 um2 a cell in
the bank. In release 1.1 the bank had 30,936 cells and was 96.66 um on a side
(run V4), and in release 1.2 it had 24,397 cells and was 83.70 um on a side
(run V6). Release 1.3 clocks each holding register group through a gate at
its load enable and drops the group's hold multiplexers (specification,
section Clock gating), which leaves 19,976 cells and 5,270 flops. Placed on
the release 1.2 outline (core 81.54 um, placement run P1), the gated bank
took 3,618 um2 of cells (54%). At 62% that asks for a core of 5,835 um2, or
76.39 um on a side, and the next whole row gives 283 rows and 1,415 sites,
76.41 um on a side, so the bank is 78.57 um square with its 1.08 um margins.
The bank of run B33 places 3,652.8 um2 in that core (62.6%). The bank of run
B35 synthesizes to 20,140 cells with the z immediate repair of release 1.5.1,
places 3,651.7 um2 (62.5%) and keeps the core. The outline is fixed at the
release 1.3 RTL (specification, section Outline at RTL freeze).

With one outline for all four banks, the strip's width follows from the bank
(4 x 78.57 + 2 x 2.16 + 29.16 + 2 x 1.08 = 349.92). The bank is kept square,
because a taller bank would lower the strip's ratio further, and a wider one
would lengthen every bus to the center.

The queue starts 27.876 um in from each end of the row of banks
(``QUEUE_INSET``) and is 292.008 um wide
(4 x 78.57 + 2 x 2.16 + 29.16 - 2 x 27.876). At 56% that width allows a core
of at most 19.98 um (74 rows), which leaves eight rows above the macros. The
same width stood 38.136 um in from the ends of the row of banks in release 1.2
and 64.056 um in release 1.1. The height follows from the strip
(2 x 1.08 + 24.30 + 9.99 + 78.57 + 8.10 = 123.12). Above the core lies a band of 3.24 um without rows
(``QUEUE_NORTH_MARGIN``). It carries the write buses and the outer sets' read
data over the inner sets, which the eight rows cannot. With the 1.08 um margin
below, the queue is 24.30 um high. Utilization is counted over the core, so
the band costs die area but no utilization. The top grows by 4.32 um for it.

The first queue was 324.65 x 19.98 um, 47.74 um in from each end, with its
sets at the mates' ends. Its global route overflowed by 35,952 tracks
(run Q6), because it left no rows beside the macros. A trial 5.4 um taller at
the same width routed, but at 45% utilization (run QT). The outline of
292.008 x 24.30 um routed with no track over the 10% reserve (run Q17). Hold
repair padded the lower pins of a register file from rows beyond its
neighbour, so each padded pin crossed the neighbour twice, where the file
blocks M1 to M4 and only M6 runs horizontally. After the clock tree,
``flow/cts_ild_queue.tcl`` moves every such hold buffer into the rows above
its pin's own register file. ``flow/mask_buffers_ild_queue.tcl`` then sizes
the hold buffers that drive a register file's byte mask up to ``BUFx4f``,
after the clock tree and again after global route, because one ``BUFx2``
drove ten mask pins at 0.40 ns of slew against the 0.32 ns limit.

Pins
----

One pin plan serves all four banks. Every pin lies on the north or south edge
on M5, on its own track, and is placed by ``flow/pins_ild_lane_bank.tcl`` in
the order below (west to east in the bank's own coordinates).

.. table:: Lane bank pins

   ======  =====================================================  =============================
   Edge    Pins, in order                                         Span of the edge
   ======  =====================================================  =============================
   north   clock, reset, test and scan pins                       first 8%
   north   ``in_valid``, ``in_seq``, ``in_epoch``, then per byte  next 50%
           ``in_data`` and ``in_parity``
   north   ``la_valid``, ``la_seq``, ``la_epoch``, ``la_data``    last 42%, toward the mate
   south   none                                                   first 50%
   south   ``wr_*``: control, then per byte data, parity, start,  next 32%
           end
   south   ``map_*``, ``ent_*``, ``epoch_now``, ``stall``,        last 18%, toward the mate
           ``stop``, ``mate_stall``, ``rw_req``, ``tail_count``
   ======  =====================================================  =============================

The exit-map pins sit at the mate's end of the south edge. An outer bank then
has them on the side of the center, and an inner bank on the far side of its
own width. On the release 1.1 outline (run T15) the longest exit-map wire (an
outer bank's) ran about 117 um to the center column, against 95 um for an
inner bank, and with the pins in the middle of the edge the outer banks' wires
would have been 147 um long. The wire lengths were not measured again on the
outlines of release 1.2 and 1.3.

The write bus lies next to the exit-map pins, toward the middle of the strip.
The queue takes the write bus of every bank at exactly the x of the bank's own
pins, on its north edge, so each bus drops straight down through the middle
channel. ``flow/pins_ild_queue.tcl`` moves a bus inward by whole M5 tracks
where the queue's outline cuts it. In release 1.1 about half of an outer
bank's write pins lay beyond the end of the queue, and the buses of
``u_bank0`` and ``u_bank3`` came in 16.752 um further and jogged in the middle
channel. On the shorter rows of banks of release 1.2 and 1.3 every bus lies
within the queue, and no bus is moved. The redirect, control and status pins of the queue
lie on its north edge under the center column, the decode window on its south
edge (byte by byte, 90 um around the middle), and its scan pins on its east
edge.

.. table:: Queue pins in run Q35 (queue coordinates, add 28.944 um for the top)

   =================================  =====  =====  ====================  ===============================
   Pins                               Edge   Layer  Place                 Note
   =================================  =====  =====  ====================  ===============================
   ``bank_wr_*`` of bank 0 (189)      north  M5     x 11.532 to 35.820    under bank 0's pins
   ``bank_wr_*`` of bank 1 (189)      north  M5     x 67.740 to 92.028    under bank 1's pins
   ``bank_wr_*`` of bank 2 (189)      north  M5     x 199.980 to 224.268  under bank 2's pins
   ``bank_wr_*`` of bank 3 (189)      north  M5     x 256.236 to 280.524  under bank 3's pins
   redirect, control and status (55)  north  M5     x 132.636 to 159.324  under the center column
   ``dec_*`` (361)                    south  M5     x 101.148 to 190.860  under the top's decode ports
   ``scan_in``, ``scan_out`` (16)     east   M4     y 1.788 to 22.524
   =================================  =====  =====  ====================  ===============================

At the queue, bit ``i`` of a write-bus field ``w`` bits wide from bank ``b`` is
``bank_wr_FIELD[w*b+i]``.

.. table:: Top ports

   =========================================  =======  ==========================================
   Ports                                      Edge     Place
   =========================================  =======  ==========================================
   ``fetch_valid[s]``, ``fetch_data`` slot s  north    above ``in_valid`` and ``in_data`` of bank s
   ``fetch_ready``, ``clk``, ``rst_n``        north    above the center column
   ``scan_in``, ``scan_out`` of bank b        north    above bank b's scan pins
   ``redirect_*``, ``apb_*``, ``pclk``,       west     at the height of the middle channel
   ``presetn``
   ``dec_*``                                  south    under the queue's own decode pins
   ``scan_*[87:80]``                          east     beside the queue's scan pins
   ``scan_*[99:88]``, ``scan_en``,            east     at the height of the middle channel
   ``test_mode``
   =========================================  =======  ==========================================

Macros
------

Each thread's even and odd macro sets (four ``fakeregfile_32x46`` of
6.08 x 16.8 um each, at a pitch of 8.28 um) sit flush with the south edge of
the queue's core, under the bank that writes them. Each set is centred under
its bank's write bus, so that macro ``m``, which holds bytes ``4m`` to
``4m+3``, lies under those bytes' pins. Macro 0 stands farthest from the mate.
The 2.2 um beside each macro holds its pins and the write logic. Where the
core cuts an outer set, ``flow/macros_ild_queue.tcl`` moves the set inward as
a whole until it fits, so it ends flush with the core, under the moved bus.

.. table:: Macro sets in run Q35 (queue coordinates, add 28.944 um for the top)

   =================  ===========  ===================  ===========  ==============
   Set                Bank         x                    Orientation  Moved
   =================  ===========  ===================  ===========  ==============
   ``u_set_t0_even``  ``u_bank0``  8.216 to 39.136      MY           none
   ``u_set_t0_odd``   ``u_bank1``  64.424 to 95.344     MY           none
   ``u_set_t1_even``  ``u_bank2``  196.664 to 227.584   R0           none
   ``u_set_t1_odd``   ``u_bank3``  252.920 to 283.840   R0           none
   =================  ===========  ===================  ===========  ==============

Every macro stands at y 1.104 um in the queue.

A thread's two sets lie on either side of the gap between its banks, 25.3 um
apart, and the region between the threads' sets is 101.3 um wide (108 um in
release 1.2, and 125 um in release 1.1, where the outer sets had to move
17 um inward). On the outlines of release 1.2 and 1.3 no set is moved. The read side, which aligns the window from both sets, lies toward the strip's
center, as does the decode output. All pins of the macro are on one edge (M4),
so ``flow/macros_ild_queue.tcl`` turns them toward the center: ``MY`` for
thread 0 and ``R0`` for thread 1.

Channels and buses
------------------

The middle channel is 9.97 um high. Across it run M2 (7 tracks a row),
M4 (0.048 um) and M6 (0.064 um), 622 tracks in all. At the global router's
25% reduction, 466 of them are usable. If M2 is left to the repeaters, M4 and
M6 give 273.

.. table:: Buses between the levels

   =========================  ====  ==========================  ==========  ==============================
   Bus                        Bits  Route                       Layers      Tracks at the busiest cut
   =========================  ====  ==========================  ==========  ==============================
   exit map, entry, stall     112   south edge to the center,   M2, M4, M6  224 for banks 0 and 1, west of
   of a bank                        middle channel                          the center
   redirect and APB           95    west edge to the center,    M2, M4, M6  95, west of the center
                                    middle channel
   look-ahead of a bank       123   mate's fetch capture to     M2, M4, M6  246 of 378 (65%) in the north
                                    the north edge                          strip between mates
   write bus of a bank        189   south edge to the queue's   M5, M7      189 of 946 over the 26.0 um
                                    north edge, straight down               span
   chunk of a bank            155   fetch pins to the capture   M5, M7      straight down
                                    and the north edge
   =========================  ====  ==========================  ==========  ==============================

West of the center the middle channel carries 319 wires (224 from banks 0 and
1 and 95 for redirect and APB) on 466 usable tracks (68%). East of the center
it carries the 224 of banks 2 and 3. These are the planned counts. On the
routed top of run T39 the busiest cut of the middle channel, at the east edge
of the center column, uses 355 of its 564 tracks free of power (63%, against
349 in run T32 of release 1.3 and 314 in run T27 of release 1.2), and the
north strip over the mate gap of thread 0 uses 265 of 452 (59%). Every write
bus crosses the middle channel straight down, 77% to 89% of its wire on M5,
and the outer banks' buses no longer take the
horizontal layers as they did in release 1.1 (``make bus-tracks`` on the
release 1.4 layouts). The bus table gives every bus's figures and names the
layouts that they come from.

Power grid
----------

.. table:: Supply straps (microns, pitch from one strap of a net to the next)

   ===========  =======  =======  ======  ================================================
   Level        Layer    Width    Pitch   Use
   ===========  =======  =======  ======  ================================================
   all          M1, M2   0.018    0.54    rails on the rows
   bank, top    M5       0.12     5.4     vertical straps
   bank, top    M6       0.288    5.4     horizontal straps, the bank's supply pins
   queue        M5       0.12     2.7     vertical straps
   queue        M6       0.16     2.7     horizontal straps, the queue's supply pins
   queue        M5       0.12     1.2     over the macros, joined to their M4 supply pins
   top          M7       0.288    10.8    vertical, joined to the partitions' M6 pins
   top          M8       0.8      10.8    horizontal mesh over the die
   top          M9       0.8      10.8    vertical mesh, the top's supply pins
   ===========  =======  =======  ======  ================================================

The queue's straps stand at half the bank's pitch. The register files' clock
buffers sit at the ends of short rows beside the macros, and with the M5 straps
5.4 um apart one of them, about 3 um of rail from the nearest strap, dropped
0.828% on VSS (run Q7). The M6 straps are about half as wide, so they take
little more of M6. At its full sign-off the bank of run B33 drops 0.232%
(VDD) and 0.241% (VSS), against the partitions' 0.8% (0.236% and 0.252% in
run V7). The queue of run Q35 drops 0.540% and 0.538% (0.540% and 0.536% in
run V7).

The top of run T39 has 32 M9 straps of ``VDD`` and 33 of ``VSS`` (34 of each
in release 1.2 and 39 on the wider die of release 1.1), which run the height
of the die and are its supply pins. A partition's M6 pins meet the top's M7
straps in via arrays. On the top of run T39 each bank has 98 landings on
``VDD`` and 105 on ``VSS`` (120 in ``u_bank0``), and the queue 216 on each
(``make ir-top``). The larger banks of release 1.1 had 144 to 162
(run T15).

The partitions route signals and supplies on M1 to M6. The top's signals stay
on M7 and below, and M8 and M9 carry power only. The cuts from M6 to M7 are
spaced at 0.34 by 0.08 um and those from M8 to M9 at 0.114 um, because the
tool's default spacing breaks the kit's rules on V6 and V8.

The top's sign-off draws each partition's whole current at the middle of its
instance and reads 23.4% (VDD) and 14.0% (VSS) at the queue in run T42, as in
runs T32, T37, T39 and T40 (25.0% and 16.5% in run V6), which stays open as a
limitation of the sign-off command. ``make ir-top`` spreads each partition's
current evenly over its landings and takes the register files at the
specification's 1.2 mW. On the release 1.5.2 layouts it reads 0.447% on VDD
and 0.575% on VSS against the top's 1.2%, and 0.986% and 1.113% with the
queue's own drop, against 2% (0.427%, 0.533%, 0.967% and 1.071% on the
release 1.4 layouts, 0.402%, 0.527%, 0.941% and 1.063% in run V7,
0.471%, 0.568%, 1.010% and 1.080% in run V6, and 0.712%, 0.852%, 1.252% and
1.364% in run V4). In run T39 the worst points of both rails lay in the
middle channel just above the queue, about 155 um from the west edge, that of
VSS at an output port buffer. The release 1.3 die has one strap fewer of
``VSS`` and two fewer of ``VDD`` than that of release 1.2, and its partitions
draw less current. At the sign-off's register file power the same check read
1.634% on VDD on the layout of run T4 (record Top IR, run 1), with the worst
landings along the queue's VDD pin strap.
Every drop figure that includes the register files is an estimate, because
the register file has an abstract model with a typical view only. No change
to the grid has been tried, and releases 1.2 to 1.5.2 keep the grid of
release 1.1 at its pitch on the smaller dies.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every plain flop by its
scan twin of the same drive and threshold voltage. A flop with ``Q``
(``DFFHQx4``) stops the swap, because its twin has only ``QN`` and synthesis
must not use it. The four flops of the two reset synchronizers and the APB
block's core reset flag (``u_apb.core_reset_flag``) have an asynchronous reset
or set and no scan twin, and stay off the chains.

After a first global placement, ``flow/scan_stitch.tcl`` sorts each clock
domain's flops into as many bands from south to north as the domain has
chains, and walks each band out on its lower half and back on its upper half,
so that a chain starts and ends on the side of its ports. A chain never ends
on a flop fed from another clock domain within two gates (a synchronizer's
first stage). ``SCAN_CHAIN_PORTS`` in each level's ``config.mk`` names the
ports of each domain. Each flop feeds the next one's ``SI`` from ``QN``, the
only output of ``SDFH``, so the shifted data inverts at every flop. The
placement's repair builds the buffer tree of ``scan_en``
(``flow/scan_tree.tcl`` lifts its case analysis for that step).

The bands take no account of the clock tree, which does not exist yet, so
most links of a chain join flops on different clock leaves, and each such
link needs hold padding. After the clock tree, ``flow/scan_restitch.tcl`` therefore takes the
chains apart and stitches them again on the same ports. It groups the flops
of each domain by the cell that drives their clock pin, fills the chains in
turn with whole leaves from south to north, splits a leaf only where a chain
is full, and goes to the nearest flop inside each leaf. The buffers and nets
that fed the old links alone are removed. The top stitches once more after
the clock balance on its global routes, which moves flops between leaves.
No stitch ends a chain on a synchronizer's first stage. Each looks through
buffers and inverters for one, because hold repair may stand there, and
counts a flop fed within two gates from any flop of another clock. On the top
of run T37 the third stitch ended the APB chain (``scan_out[99]``) on
``u_apb.u_core_alive_sync.stage1``, the first stage of a synchronizer whose
input comes from the core reset synchronizer. The reset synchronizer's flop
is no scan flop, and the stitch then looked only for scan flops of another
clock, so the top's sign-off failed its crossings item. Since run T38 the
stitch takes any flop, and the APB chain of run T39 ends on
``u_apb.request_address[3]``.

.. table:: Chains stitched again on the release 1.4 layouts

   ==================  ========================  ================
   Level               Links between leaves      Buffers removed
   ==================  ========================  ================
   ``ild_lane_bank``   228                       121
   ``ild_queue``       58                        13
   ``ild_top``         213, then 215             40, then 56
   ==================  ========================  ================

The stage that stitches last writes the order of each chain to
``scan_chains.txt`` in ``build/LEVEL/route/reports/asap7/LEVEL/base``, and
the routed checks, the scan shift check and the hand-off read that report.
Placement's report in ``build/LEVEL/pnr/reports/asap7/LEVEL/base`` keeps the
order before the tree, and ``make check-routed`` holds the routed chains to
its ports, flops and counts.

.. table:: Scan chains

   ==================  ==================  ======  ============  ==============
   Level               Domain              Chains  Flops         Longest chain
   ==================  ==================  ======  ============  ==============
   ``ild_lane_bank``   ``clk``             20      5,270         264
   ``ild_queue``       ``clk``             8       1,801         226
   ``ild_top``         ``clk``             11      3,921         357
   ``ild_top``         ``pclk``            1       54            54
   ==================  ==================  ======  ============  ==============

The chains are those of runs B35, Q35 and T42. The second stitch splits each
domain's flops evenly over its chains, as the first does. The partitions'
lengths are those of release 1.3, and the top's ``clk`` chains hold six or
seven flops more than in release 1.4, because the parity error counters add
66 flops and the repaired register block one (``request_armed``). The
``pclk`` chain holds the two flops of ``u_apb.u_core_reset_flag_sync``, which
release 1.5.2 adds. The lane bank's chains are shorter than in release 1.1
(377 flops), because the bank of release 1.2 lost 2,255 flops with the mark
table and the smaller stores, and it keeps its 20 chains and their ports.
The clock gating of release 1.3 added one flop to the bank (the S2 pass
prediction), so ten of its chains now hold 264 flops. Every
clock gate opens while ``test_mode`` is high, so each chain shifts with every
gate open. Every chain holds at most 400 flops, and each domain's chains differ by one
flop at most. The chain counts come from the RTL's parameter package
(``BANK_SCAN_CHAINS``, ``QUEUE_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS``), which
the pin scripts and the floorplan check read too.

Placement results
-----------------

The tables below record the placement runs P3 and P4 on the first queue
outline and are kept as their history. The placements under the routed
layouts are given after them.

Placement is timing driven at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, 5% on-chip variation and 30 ps of setup uncertainty,
under ideal clocks. Synthesis buffers are removed at the floorplan
(``REMOVE_ABC_BUFFERS``), because a repair by wire-load models there upsized
and swapped cells for delays that placement never showed. In the queue and at
the top, a setup repair follows the placement's own repair and comes before
legalization (``flow/place_repair.tcl``). Their long routes, from the banks'
write pins in the queue and from the west edge at the top, are otherwise left
with the placer's first buffers.

.. table:: Placed timing in runs P3 (lane bank) and P4 (slow corner, ideal clocks)

   ==================  ======  ============  ===========  ===========  ======================
   Level               Cells   Utilization   WNS (ns)     TNS (ns)     Stages (s)
   ==================  ======  ============  ===========  ===========  ======================
   ``ild_lane_bank``   35,277  61.8%         -0.020       -0.70        30
   ``ild_queue``       11,703  56.6%         0.000        0.00         49
   ``ild_top``         24,401  (no target)   0.000        0.00         45
   ==================  ======  ============  ===========  ===========  ======================

Every level is within the 0.055 ns that placement may miss by: the queue's
worst path meets by 45 ps and the top's by 8 ps. The cells are
those of the level itself, tap cells included. The stages run from the
synthesized netlist to the detailed placement, on seven threads for the bank
and eight for the queue and the top. The exports, the checks,
the timing report and the views take about a minute more a level.

.. table:: Worst placed paths in runs P3 and P4

   ==================  ======================================  =========  =====  ==========================
   Level               Start and end                           Missed     Cells  Cause
   ==================  ======================================  =========  =====  ==========================
   ``ild_lane_bank``   ``ent_seq`` to the tail FIFO's map      76         9      entry offset budget of
                       register ``u_tail.show_map``                              0.85 ns, 231 ps inside
   ``ild_queue``       ``redirect_valid[0]`` to the read       0          12     redirect budget of
                       side's ``u_read.outstanding_q``                           0.70 ns, 381 ps inside
   ``ild_top``         ``redirect_valid[0]`` to ``u_queue``    0          4      route of about 200 um
                                                                                 from the west edge
   ==================  ======================================  =========  =====  ==========================

The redirect pins lie on the west edge, as the requirements place them, and
the queue takes them under the center column, about 200 um away. In run P4
the queue's budget for ``redirect_valid`` was 700 ps, which left the top
100 ps for that route. The queue's view asked less, and the route met it by
8 ps. Release 1.1 gave the queue 710 ps there, which left the top 110 ps.
Release 1.2 gives it 720 ps, which leaves the top 120 ps, because the top
rebuilt on the shorter clock trees delivered ``redirect_valid`` 6 ps late
against 710 ps (budget document, section Queue budgets of release 1.2).
In the placement of run T39 the deepest paths of the decode loop, from a
resolver's carry value to the carry decoder's stage register (23 cells), meet
by 96.9 ps. At 350 um the strip is still
wider than the 261 um of the architecture's first floorplan, because the banks
grew, although releases 1.2 and 1.3 took back 72 um of it.

The lane bank of run B33 places at 62.6% and meets by 31.2 ps, from
``ent_seq[0]`` to ``u_tail.show_map[42]``. The queue of run Q35 places at
56.0% with its worst path 30.6 ps inside the clock (``redirect_valid[0]`` to
``u_out.b0_q[38]``). Both placements are those of release 1.3. The top of run
T39 places 24,070 cells of its own, taps included, and its worst path meets
by 42.0 ps (``redirect_valid[0]`` to the queue's pin of the same name).

.. table:: Routed layouts of release 1.5.2 (setup at SS and hold at FF, mode ``func``)

   ==================  =====  ==========  =========  ==============================
   Level               Run    Setup (ps)  Hold (ps)  Sign-off
   ==================  =====  ==========  =========  ==============================
   ``ild_lane_bank``   B35    +20.0       +9.7       pass, 28 items
   ``ild_queue``       Q35    +18.9       +12.7      pass, 29 items
   ``ild_top``         T42    +35.9       +10.9      29 items pass, static drop open
   ==================  =====  ==========  =========  ==============================

Slack is that of each level's full sign-off, the top's on the partitions'
views. Every level passes the sign-off's DRC item.

.. table:: Routed layouts of release 1.4 (setup at SS and hold at FF)

   ==================  =====  ===================  ==========  =========  =====
   Level               Run    Utilization          Setup (ps)  Hold (ps)  DRC
   ==================  =====  ===================  ==========  =========  =====
   ``ild_lane_bank``   B33    64%                  +12.0       +11.5      0
   ``ild_queue``       Q35    58%                  +18.9       +12.7      0
   ``ild_top``         T39    84% (partitions      +49.0       +12.4      0
                              included)
   ==================  =====  ===================  ==========  =========  =====

Slack and utilization are those of each level's full sign-off in run V8 (the
top's on the partitions' views). In run V7 the utilization was
66%, 58% and 84%, with more than twice the hold buffers, and the slack was
+18.6 ps and +9.0 ps for the lane bank, +18.6 ps and +11.0 ps for the queue
and +45.3 ps and +6.7 ps for the top. The timing of the queue and of the top
is an estimate, because the register file has an abstract model with a
typical view
only. Detailed routing ends with no violation on every level. The global
routers' overflow was not read again for releases 1.3 and 1.4 (run T27 of
release 1.2 ended 75 tracks over the reserve, none of them over the tracks).

Clock tree and hold repair
--------------------------

Each level builds its clock tree on placement estimates, and the lane bank's
and the queue's trees have no skew bound. ``make clock-skew`` reads the
spread of the derated late arrivals over every flop of a level, with the
register files and partitions left out.

.. table:: Clock arrivals at the flops of the release 1.4 layouts (ps)

   ==================  ==========  ===========  ==========  ===========
   Level               Mean, SS    Spread, SS   Mean, FF    Spread, FF
   ==================  ==========  ===========  ==========  ===========
   ``ild_lane_bank``   184.5       27.3         113.3       21.0
   ``ild_queue``       135.0       24.3         84.2        24.6
   ``ild_top``         285.7       34.4         177.9       26.4
   ==================  ==========  ===========  ==========  ===========

On the release 1.5.2 layouts the sign-off reads a skew at SS of 18.3 ps in
the lane bank (run B35), 24.0 ps in the queue (run Q35) and 27.4 ps at the top
(run T42), against 22.9 ps in the lane bank and 30.3 ps at the top on the
release 1.4 layouts. The lane bank's tree is built as in release 1.3, without
a bound on its skew, which was tried and left out, because it drew 2,200 um
more clock wire and raised the bank's clock power from 1.66 to 2.13 mW
(record Hold recovery of release 1.4, runs B25 to T39). Its clock tree stage
gives an entry-port register whose path setup repair cannot close a clock two
buffers later, about 35 ps at SS, and repairs setup once before it picks
these registers. Such a register would set the bank's skew, and run B35 has
none.

The chains of placement run in location bands, before any clock gate copy,
leaf buffer or tree exists, so most links of a chain crossed between clock
leaves, and hold repair padded them. After its tree, each level stitches its
chains again by clock leaf (section Scan). Hold repair at every stage of
every level may then take the kit's delay cells (``HOLD_DELAY_CELLS``,
``HB1xp67`` to ``HB4xp67``), which setup repair and synthesis leave out. The
lane bank and the queue repair timing on their global routes in their own
hooks, so that the delay cells reach that stage too. Each level repairs hold
to its own margin past the 8 ps hold uncertainty, derived from how much
better its last repair stage reads hold than the sign-off's extraction: 12 ps
in the lane bank, 16 ps in the queue, and at the top 12 ps up to its global
route and 7 ps in its routed repair (``TOP_ECO_HOLD_MARGIN``). The port
budgets document, section Hold margins, gives the derivation.

The top's clock tree is balanced on placement estimates, and its long trunks
route slower on some branches than on others. The top's flow therefore
balances the tree again on the global routes, stitches the chains once more,
because the balance moves flops between leaves, reads the constraints again
there, so that the port budgets count from the mean arrival on those routes,
and repairs timing before detailed routing. From the global route on, the top
is repaired on views that stand at the partitions' port budgets (port budgets
document, section How the top keeps the budgets). Before the repair on the
global routes, the flow trims a bank's clock pin once more against the top's
mean arrival there, with one SLVT buffer on each bank that stands more than
20 ps early at SS (record Clock trims after the global route balance). The
global routes read a bank 5 to 10 ps earlier against the mean than extraction
does, and at a threshold of 10 ps two such trims moved their banks about
15 ps past the mean once extracted. In run T39 no bank stands that early
there (``u_bank1`` stands earliest, at -12.3 ps), and none is trimmed there.
After detailed routing, ``flow/eco_ild_top.tcl`` puts a hold buffer before
each endpoint under the routed repair's margin whose setup slack is 60 ps or
more. It added one in run T39, at a scan input of the fetch capture whose
hold slack read 5.0 ps (none in run T37, and 9 in run T32 of release 1.3, at
12 ps), and none in run T42. It then pads the queue pins that the banks'
outputs reach where the hold margin of the budget table would fall under
5 ps (port budgets document, section Registered outputs into the queue),
which took 26 cells in run T42.

.. table:: Hold buffers by level (``make hold-causes``, counted once a level)

   ==================  =====  ==========  ========  =======  ==============
   Level               Run    Scan shift  Inputs    Others   All
   ==================  =====  ==========  ========  =======  ==============
   ``ild_lane_bank``   B33    86          631       25       742 (1,862)
   ``ild_queue``       Q35    24          899       20       943 (1,084)
   ``ild_top``         T39    96          1,973     540      2,609 (5,150)
   ==================  =====  ==========  ========  =======  ==============

The figures in brackets are those of release 1.3 (runs B24, Q31 and T32).
Over all instances the release 1.4 layouts hold 6,520 hold buffers against
13,682, and 128,056 placed cells against 136,023. The top's inputs are its
fetch inputs alone, with 1,973 buffers against 2,670 in run T32, 2,054 in run
T27 of release 1.2 and 4,639 in run V4, so the layouts meet review row G2,
which asks for at most 2,054. The lane bank's scan shift paths hold 86
buffers against 1,003 in release 1.3.

In release 1.5.2 each lane bank holds 716 hold buffers (run B35), 81 of them
on scan shift paths, 593 on inputs and 42 others. The queue holds 943, and
the top 2,553 (run T42), 76 on scan shift paths, 1,681 on inputs and 796
others. That makes 6,360 over all instances, with 128,658 placed cells. The
top's fetch inputs hold 1,680 of its buffers, so release 1.5.2 meets review
row G2 too.

Running the flow
----------------

.. table:: Make targets

   ==========================  ==========================================================
   Target                      Result
   ==========================  ==========================================================
   ``floorplan-LEVEL``         floorplan, macros, taps, power grid and scan swap
   ``place-LEVEL``             placement with stitching, placed DEF and netlist, placed
                               checks, timing, and for a partition its views
   ``check-placed-LEVEL``      the placed checks in the functional and shift modes
   ``timing-LEVEL``            ``LEVEL.placed_timing.rpt`` at the slow corner
   ``views-LEVEL``             abstract LEF and Liberty at slow, typical and fast
   ``picture-LEVEL``           ``doc/images/LEVEL_placed.png``
   ``check-floorplan``         every level against the targets; one not placed fails
   ``check-floorplan-case``    the check run on a wrong floorplan, which it must reject
   ``place-views-ild_top``     the top placed on the partitions' routed views
   ``route-LEVEL``             clock tree, routing, fill and final report
   ``gds-LEVEL``               GDS, the routed picture, and for a partition its routed
                               views
   ``clocks-ild_top``          clock arrivals of the partitions against the top's own
   ``check-routed``            threshold voltage share, channels and scan chains of the
                               routed layouts
   ``check-routed-placed``     the same and the utilization, on the placed layouts
   ``ir-top``                  static drop of the top's grid with spread partition loads
   ``handoff``                 the routed views of every level in ``build/handoff/LEVEL``
   ``hold-causes``             every level's hold buffers by the cause of their worst path
   ``clock-skew``              clock arrivals at every level's flops at SS and FF
   ``cell-breakdown``          every level's cells by module and by the cause that added them
   ==========================  ==========================================================

``LEVEL`` is ``ild_lane_bank``, ``ild_queue`` or ``ild_top``. The flow reads
the synthesized netlist ``build/LEVEL/synth/LEVEL.v`` and the constraints
``constraints/LEVEL.func.sdc``, and works in ``build/LEVEL/pnr``, where it
saves a database after each stage. The placed layout is
``build/LEVEL/pnr/LEVEL.placed.def`` and the netlist for the equivalence check
``build/LEVEL/pnr/LEVEL.placed.v``. The routed layout is in
``build/LEVEL/route/results/asap7/LEVEL/base`` (``6_final.def`` and
``6_final.gds``). A partition's routed views are in ``build/LEVEL/route/views``,
each corner written in a session of its own from the constraints without
outside drivers. ``make place-views-ild_top`` places the top on these views
(``TOP_VIEWS=pnr`` takes the placed views in ``build/LEVEL/pnr/views``), and
the top's GDS merges the partitions' routed layouts. ``THREADS`` sets the
threads of a run. The tools that run each step are listed in ``tools/``.

Checks
------

After placement, ``flow/check_placed.tcl`` reads the placed database with the
constraints of each mode, and fails the level, and so ``place-LEVEL``, when

* a constraint names a port, pin, cell or clock that the layout does not have,
* a path end is not timed,
* a register has no clock,
* a cell or macro is placed illegally, off its site, overlapping or outside
  the core,
* a supply pin is on no net.

Its log and record are ``check_func.log`` and ``check_shift.log`` in
``build/LEVEL/pnr``.

``scripts/check_floorplan.py`` reads each placed DEF, the cells' LEF, the
flow's settings and the chain report, and fails a level when:

* its utilization (cells, taps and macros over the core) is more than one
  point from 62% (bank) or 56% (queue),
* a port lies off its planned edge,
* the routing or the supply pins go above the level's layers (M6 in a
  partition, M7 at the top, with straps on M8 and M9),
* a macro is not under its bank or not turned toward the strip's center, a
  bank is not in the row with its planned orientation, or a channel between
  partitions is wider than 10 um,
* the level has not the number of chains that ``rtl/ild_pkg.sv`` gives it, a
  chain holds more than 400 flops, or a domain's chains differ by more than
  one flop.

``tests/cases/floorplan_bad`` holds a small wrong queue layout, which the
check must reject.
