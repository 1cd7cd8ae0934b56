Bus table
=========

Every bus between the levels runs on the top's own wiring, from a partition
pin to the top's logic or to another partition. The four lane banks take
their chunks, look-ahead bytes and epoch from the fetch capture in the north
strip, send their exit maps along the middle channel to the carry decoders
and resolvers in the center column and get their entry offsets back the same
way, and drop their write buses down into the queue. The queue takes
the redirect from the west edge and returns credits and status to the
dispatch and core registers in the middle channel.

Every bus meets setup at SS and hold at FF in the ``func`` mode. The tightest
are the redirect into the queue (+60.8 ps setup) and the chunk into
``u_bank0`` (+44.4 ps hold). No partition has a feedthrough, and the busiest
cut of a channel uses 59% of its free tracks.

How the figures are made
------------------------

You make the figures with two make targets, in this order:

* ``make flat-timing`` times the routed top flat with both partitions, in the
  ``func`` and ``shift`` modes at SS and FF, one corner in each session. The
  slack of a bus bit is the worst slack of any path through its partition
  pin.
* ``make bus-tracks`` reads the top's routed DEF. It follows each bus bit from
  its partition pin through the top's buffers and inverters and counts as
  repeaters those that synthesis did not make. It adds up the wire of every
  net on the way by layer, and counts the tracks that cross each cut of the
  channels, all nets together, leaving out the tracks that power straps and
  rails cover.

The figures below come from the release run V4 (commit ``7d95adb``, the record
"Release 1.1 build, runs V3 and V4"), on the final layouts of the top, queue and lane bank,
and the tables were written by ``make bus-tracks`` in that run. Flat timing
counts the top's pins from the reference register that the top's own
constraints choose, as its sign-off does. The setup column is the ``func`` run
at SS and the hold column the ``func`` run at FF, in ps. A figure marked
(est.) has a register file at one end of its worst path. The register file has
a typical view alone, derated by 10%, so such a figure is an estimate.

The columns are:

* Layers, each layer that carries 5% or more of the bus's top-level wire,
  with its share.
* In series, the repeaters between the partition pin and the logic at the
  other end, for the median bit and for the worst bit.
* Repeaters, all repeaters of the bus. A repeater that drives bits of several
  buses counts in each.
* Feedthroughs, partition outputs that the partition's netlist drives from one
  of its inputs through buffers or wire alone.
* Tracks at each cut, the bus's wires across each cut of the channels, named
  as in the last table.

A pin that is tied has no timing path and is left out of the slack. These are
``in_seq[0]``, ``la_seq[0]``, ``ent_seq[0]`` and ``wr_seq[0]`` of each bank,
which hold the bank's parity.

Fetch chunks into the banks
---------------------------

.. table:: Fetch chunks into the banks

   ========  ===========  ====  ==============================================  =========  =========  ============  =========================================================================  =============  ============
   Bus       Instance     Bits  Layers                                          In series  Repeaters  Feedthroughs  Tracks at each cut                                                         Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ==============================================  =========  =========  ============  =========================================================================  =============  ============
   ``in_*``  ``u_bank0``  155   M4 25%, M6 25%, M2 17%, M7 13%, M3 11%, M5 9%   0 to 9     103        0             middle 1: 1, middle W: 6, north 0: 8, center S: 6, center N: 7             +189.7         +50.4
   ``in_*``  ``u_bank1``  155   M4 25%, M6 18%, M5 16%, M2 16%, M3 15%, M7 11%  1 to 8     155        0             middle 1: 1, down 1: 1, middle W: 6, north 0: 2, center S: 6, center N: 7  +235.9         +65.4
   ``in_*``  ``u_bank2``  155   M4 27%, M5 17%, M6 17%, M2 16%, M3 15%, M7 7%   1 to 6     163        0             middle 2: 1, middle E: 8, center S: 8, center N: 17                        +251.3         +65.2
   ``in_*``  ``u_bank3``  155   M4 28%, M2 20%, M6 19%, M3 12%, M5 12%, M7 8%   0 to 8     93         0             middle 2: 1, middle E: 8, north 1: 6, center S: 8, center N: 6             +193.9         +58.4
   ========  ===========  ====  ==============================================  =========  =========  ============  =========================================================================  =============  ============

A chunk is ``in_valid``, ``in_seq`` (6), ``in_epoch`` (4), ``in_data`` (128)
and ``in_parity`` (16). The data bits drop from the fetch capture straight
into the bank's north edge, with one repeater or none. The sequence and epoch
bits come from registers that also feed both banks of the thread and the
carry decoder and resolver in the center column, through one buffer tree. Their
worst bits pass up to nine repeaters, and the tree accounts for the few wires
of the bus that cross the middle channel and the center column.

Look-ahead bytes from the mate slot
-----------------------------------

.. table:: Look-ahead bytes from the mate slot

   ========  ===========  ====  ======================================  =========  =========  ============  ===========================================================================  =============  ============
   Bus       Instance     Bits  Layers                                  In series  Repeaters  Feedthroughs  Tracks at each cut                                                           Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ======================================  =========  =========  ============  ===========================================================================  =============  ============
   ``la_*``  ``u_bank0``  123   M4 28%, M6 24%, M2 21%, M3 11%, M5 11%  4 to 9     537        0             middle 1: 1, middle W: 6, north 0: 120, center S: 6, center N: 7             +231.0         +105.2
   ``la_*``  ``u_bank1``  123   M4 34%, M6 23%, M2 21%, M3 10%, M5 6%   4 to 6     471        0             middle 1: 1, down 1: 1, middle W: 6, north 0: 114, center S: 6, center N: 7  +239.0         +118.0
   ``la_*``  ``u_bank2``  123   M4 36%, M6 22%, M2 22%, M3 10%, M5 7%   4 to 6     465        0             middle 2: 1, middle E: 8, north 1: 113, center S: 8, center N: 6             +229.2         +124.3
   ``la_*``  ``u_bank3``  123   M4 30%, M2 23%, M6 21%, M3 12%, M5 11%  4 to 8     506        0             middle 2: 1, middle E: 8, north 1: 115, center S: 8, center N: 9             +216.0         +96.4
   ========  ===========  ====  ======================================  =========  =========  ============  ===========================================================================  =============  ============

The look-ahead bytes of a bank are the first 112 bits of its mate's chunk,
taken from the capture FIFO head of the thread, with ``la_valid``, ``la_seq``
(6) and ``la_epoch`` (4). They cross the north strip over the gap between the
mates (cuts north 0 and north 1), where the two look-ahead buses of a thread
take 234 of the 270 tracks in use for thread 0 and 228 of the 269 for
thread 1. They carry the most repeaters of any bus, about four to a bit.

Exit maps, bank to resolver
---------------------------

.. table:: Exit maps, bank to resolver

   =========  ===========  ====  ====================================  =========  =========  ============  ====================================================  =============  ============
   Bus        Instance     Bits  Layers                                In series  Repeaters  Feedthroughs  Tracks at each cut                                    Setup SS (ps)  Hold FF (ps)
   =========  ===========  ====  ====================================  =========  =========  ============  ====================================================  =============  ============
   ``map_*``  ``u_bank0``  91    M4 43%, M6 28%, M2 19%, M5 5%         4 to 6     268        0             middle 1: 64, down 0: 3, down 1: 97, middle W: 30     +145.2         +141.0
   ``map_*``  ``u_bank1``  91    M4 42%, M6 24%, M2 24%, M3 5%, M5 5%  3 to 6     231        0             middle 1: 64, down 1: 39, middle W: 43, center S: 16  +166.3         +113.7
   ``map_*``  ``u_bank2``  91    M4 48%, M2 26%, M6 18%                3 to 4     210        0             middle 2: 63, down 2: 62, middle E: 61                +231.9         +121.6
   ``map_*``  ``u_bank3``  91    M4 44%, M2 29%, M6 20%                4 to 6     275        0             middle 2: 64, down 2: 13, middle E: 64                +177.8         +142.9
   =========  ===========  ====  ====================================  =========  =========  ============  ====================================================  =============  ============

The exit map is ``map_valid``, ``map_seq`` (6), ``map_epoch`` (4) and
``map_exit`` (80). It runs from the bank's south edge along the middle
channel, mostly on M4, then M2 and M6, to the carry decoder and resolver of
its thread in the center column. The outer banks' maps are the longest, 8.3
mm of wire each, against 6.3 and 6.2 mm for the inner banks. The worst setup
paths end at ``entry_valid[0]`` of each thread's carry decoder.

Entry offsets, resolver to bank
-------------------------------

.. table:: Entry offsets, resolver to bank

   =========  ===========  ====  =====================================  =========  =========  ============  ===========================================================  =============  ============
   Bus        Instance     Bits  Layers                                 In series  Repeaters  Feedthroughs  Tracks at each cut                                           Setup SS (ps)  Hold FF (ps)
   =========  ===========  ====  =====================================  =========  =========  ============  ===========================================================  =============  ============
   ``ent_*``  ``u_bank0``  11    M6 42%, M4 39%, M2 8%                  1 to 3     17         0             middle 1: 5, down 0: 4, down 1: 4, middle W: 5               +136.9         +128.6
   ``ent_*``  ``u_bank1``  11    M4 40%, M6 25%, M2 22%, M3 9%          1 to 5     27         0             middle 1: 5, down 1: 9, down 2: 1, middle W: 5, middle E: 2  +142.8         +122.4
   ``ent_*``  ``u_bank2``  11    M4 32%, M6 31%, M2 26%, M3 8%          1 to 3     17         0             middle 2: 5, middle E: 2, center S: 2                        +169.0         +141.2
   ``ent_*``  ``u_bank3``  11    M4 35%, M2 33%, M6 15%, M3 10%, M5 6%  1 to 5     26         0             middle 2: 5, down 2: 1, middle E: 10, center S: 7            +201.1         +137.7
   =========  ===========  ====  =====================================  =========  =========  ============  ===========================================================  =============  ============

The entry offset is ``ent_valid``, ``ent_seq`` (6) and ``ent_offset`` (4).
It starts at the resolver's registers in the center column, and its worst
setup path meets by 136.9 ps (``u_bank0``).

Write buses, bank to queue
--------------------------

.. table:: Write buses, bank to queue

   ========  ===========  ====  ======================================  =========  =========  ============  ========================  =============  ============
   Bus       Instance     Bits  Layers                                  In series  Repeaters  Feedthroughs  Tracks at each cut        Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ======================================  =========  =========  ============  ========================  =============  ============
   ``wr_*``  ``u_bank0``  189   M4 36%, M5 20%, M3 16%, M2 13%, M6 13%  1 to 2     235        0             down 0: 193               +240.0         +81.0 (est.)
   ``wr_*``  ``u_bank1``  189   M5 58%, M3 34%                          2 to 3     292        0             middle 1: 7, down 1: 189  +208.1         +90.4 (est.)
   ``wr_*``  ``u_bank2``  189   M3 47%, M5 44%, M2 6%                   2 to 3     469        0             middle 2: 4, down 2: 189  +215.9         +93.9 (est.)
   ``wr_*``  ``u_bank3``  189   M4 34%, M5 18%, M3 17%, M6 16%, M2 12%  2 to 2     276        0             down 3: 189               +235.1         +89.5 (est.)
   ========  ===========  ====  ======================================  =========  =========  ============  ========================  =============  ============

A write bus is ``wr_valid``, ``wr_rewrite``, ``wr_pending``, ``wr_seq`` (6),
``wr_epoch`` (4), ``wr_data`` (128) and ``wr_parity``, ``wr_start`` and
``wr_end`` (16 each). Every bit crosses the middle channel under its own bank,
on 189 to 193 tracks. The inner banks' buses drop straight down on M5 and M3,
2.1 and 2.2 mm of wire. The queue starts 64 um in from each end of the row of banks,
so about half of an outer bank's write pins lie beyond its end. The outer
banks' buses therefore run 5.1 and 5.2 mm, more than half of it on the
horizontal layers of the middle channel. The worst hold path of every write
bus ends at a register file pin, so the hold figures are estimates.

Redirect to the banks and the queue
-----------------------------------

.. table:: Redirect to the banks and the queue

   ==============  ===========  ====  ====================================  =========  =========  ============  ===================================================  =============  ============
   Bus             Instance     Bits  Layers                                In series  Repeaters  Feedthroughs  Tracks at each cut                                   Setup SS (ps)  Hold FF (ps)
   ==============  ===========  ====  ====================================  =========  =========  ============  ===================================================  =============  ============
   ``epoch_now``   ``u_bank0``  4     M6 40%, M4 24%, M2 20%, M3 8%, M5 5%  2 to 2     6          0             middle 1: 1, down 1: 1                               +190.1         +84.5
   ``epoch_now``   ``u_bank1``  4     M6 40%, M4 24%, M2 20%, M3 8%, M5 5%  2 to 2     6          0             middle 1: 1, down 1: 1                               +199.6         +92.6
   ``epoch_now``   ``u_bank2``  4     M6 37%, M4 34%, M2 19%, M3 5%         1 to 2     4          0             middle 2: 1, middle E: 1                             +110.6         +86.6
   ``epoch_now``   ``u_bank3``  4     M6 34%, M4 31%, M2 24%, M3 5%         1 to 2     5          0             middle 2: 1, middle E: 1                             +112.7         +84.4
   ``redirect_*``  ``u_queue``  12    M6 76%, M4 18%                        3 to 4     41         0             middle 0: 12, middle 1: 12, down 1: 1, middle W: 12  +20.3          +54.9
   ==============  ===========  ====  ====================================  =========  =========  ============  ===================================================  =============  ============

A redirect reaches a bank as a new epoch (``epoch_now``) from the fetch
capture of its thread. The queue takes ``redirect_valid`` (2) and
``redirect_offset`` (10) straight from the top pins on the west edge, along
the west half of the middle channel, mostly on M6. Its worst path,
``redirect_valid[0]`` to the queue's output registers at +20.3 ps, is the
tightest of every bus in these tables, and the top's sign-off, on the queue's
view, reads its own worst path there too (+15.7 ps). Tighter paths lie inside
the lane banks, where the flat run finds its worst path (+9.7 ps, alike in
all four).

Credits, stalls and status
--------------------------

.. table:: Credits, stalls and status

   =================================  ===========  ====  ====================================  =========  =========  ============  ==================================================  =============  =============
   Bus                                Instance     Bits  Layers                                In series  Repeaters  Feedthroughs  Tracks at each cut                                  Setup SS (ps)  Hold FF (ps)
   =================================  ===========  ====  ====================================  =========  =========  ============  ==================================================  =============  =============
   ``stall`` group                    ``u_bank0``  6     M4 44%, M6 30%, M2 15%, M5 7%         0 to 3     5          0             middle 1: 2                                         +115.7         +91.2
   ``stall`` group                    ``u_bank1``  6     M6 32%, M4 31%, M2 25%, M5 7%, M3 5%  0 to 2     3          0             middle 1: 2                                         +113.0         +88.7
   ``stall`` group                    ``u_bank2``  6     M4 36%, M6 36%, M2 21%                3 to 7     15         0             middle 1: 1, middle 2: 4, middle W: 2, middle E: 2  +124.8         +70.1
   ``stall`` group                    ``u_bank3``  6     M4 36%, M6 35%, M2 22%                3 to 7     16         0             middle 1: 1, middle 2: 4, middle W: 2, middle E: 2  +122.3         +81.4
   ``credit_return``                  ``u_queue``  4     M4 64%, M6 19%, M5 8%, M2 7%          0 to 0     0          0             middle W: 2, middle E: 2                            +443.7         +81.1
   ``level``, ``perr_*``, ``done_*``  ``u_queue``  29    M4 49%, M2 32%, M6 12%                1 to 3     39         0             middle W: 28, middle E: 2                           +533.8         +89.5
   ``inj_*``                          ``u_queue``  6     M4 39%, M2 31%, M6 24%                3 to 4     17         0             middle 1: 2, middle W: 6, middle E: 6               +228.4 (est.)  +164.0 (est.)
   =================================  ===========  ====  ====================================  =========  =========  ============  ==================================================  =============  =============

The ``stall`` group of a bank is ``stall``, ``stop``, ``rw_req``,
``tail_count`` (2) and ``mate_stall``, which is the ``stall`` output of the
other bank of the thread. The status of the queue is ``level`` (14),
``perr_valid``, ``perr_thread``, ``perr_byte`` (5), ``done_valid``,
``done_tid`` and ``done_count`` (6), all read by the core registers. The
parity injection controls (``inj_*``) come from synchronizers in the core
registers and end at the register files' write data, so both their figures
are estimates.

Channels
--------

Each cut is a line across a channel. A cut across the middle channel or the
north strip counts the horizontal layers, and a cut along the mate gaps, down
through the middle channel or into the center column counts the vertical
ones. Tracks are those of the top's routing grid within the channel, and the
free ones are those that no power strap or rail covers.

.. table:: Tracks across the channels

   ========  ============================================  ========  ======  =============  ====  =============
   Cut       Place                                         Layers    Tracks  Free of power  Used  Share of free
   ========  ============================================  ========  ======  =============  ====  =============
   middle 0  middle channel under bank 0                   M2 M4 M6  621     562            84    15%
   middle 1  middle channel under bank 1                   M2 M4 M6  621     564            312   55%
   middle 2  middle channel under bank 2                   M2 M4 M6  621     564            201   36%
   middle 3  middle channel under bank 3                   M2 M4 M6  621     562            17    3%
   down 0    down through the middle channel under bank 0  M3 M5 M7  6209    5975           302   5%
   down 1    down through the middle channel under bank 1  M3 M5 M7  6209    5975           752   13%
   down 2    down through the middle channel under bank 2  M3 M5 M7  6209    5975           386   6%
   down 3    down through the middle channel under bank 3  M3 M5 M7  6209    5975           192   3%
   middle W  middle channel, west edge of the center       M2 M4 M6  621     564            271   48%
   middle E  middle channel, east edge of the center       M2 M4 M6  621     564            293   52%
   gap 0     mate gap of thread 0                          M3 M5 M7  136     118            0     0%
   north 0   north strip over the mate gap of thread 0     M2 M4 M6  505     465            270   58%
   gap 1     mate gap of thread 1                          M3 M5 M7  136     136            0     0%
   north 1   north strip over the mate gap of thread 1     M2 M4 M6  505     465            269   58%
   center S  center column, south edge                     M3 M5 M7  1875    1805           422   23%
   center N  center column, north edge                     M3 M5 M7  1875    1805           754   42%
   ========  ============================================  ========  ======  =============  ====  =============

The north strip over the mate gaps is the busiest cut, at 58% of its free
tracks over either gap. The specification (section Channel tracks) expected
the 246 look-ahead wires of a thread there on 384 usable tracks. The router
uses 270 and 269 tracks, 234 and 228 of them for the look-ahead buses, out of
465 free. The middle channel is busiest under bank 1 and at the edges of the
center column, where the exit maps, entry offsets, redirect and status meet,
at 48 to 55%. The specification planned 315 signals on 480 usable tracks west
of the center. The router uses 271 tracks at the west edge of the center
column and 312 under bank 1, the local wiring of the channel's own cells
included, out of 564 free. The mate gaps carry no signal
wire. The top routes over the banks on M7 alone, 284 um per bank for each
chunk and look-ahead bus.
