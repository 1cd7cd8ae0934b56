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
are the redirect into the queue (+40.6 ps setup) and the chunk into
``u_bank2`` (+34.5 ps hold). No partition has a feedthrough, and the busiest
cut of a channel uses 60% of its free tracks.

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

The figures below come from the release 1.2 layouts of runs B21, Q27 and T27,
which the release build V6 (commit ``e2cd159``, the record "Release 1.2
build, run V6") rebuilt byte for byte, and the tables were written by
``make bus-tracks`` on them and copied by ``make doc-figures``. The outline
of release 1.2 is narrower by 51.84 um, so every bus to the center is
shorter than in release 1.1. Flat timing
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

   ========  ===========  ====  ============================================  =========  =========  ============  ===============================================================  =============  ============
   Bus       Instance     Bits  Layers                                        In series  Repeaters  Feedthroughs  Tracks at each cut                                               Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ============================================  =========  =========  ============  ===============================================================  =============  ============
   ``in_*``  ``u_bank0``  155   M4 39%, M6 23%, M2 14%, M5 9%, M3 8%, M7 6%   0 to 6     54         0             down 1: 2, middle W: 12, north 0: 41, center S: 6, center N: 6   +217.2         +38.0
   ``in_*``  ``u_bank1``  155   M4 37%, M6 21%, M5 14%, M2 13%, M3 9%, M7 6%  1 to 4     124        0             down 1: 2, middle W: 12, north 0: 24, center S: 6, center N: 24  +322.3         +45.2
   ``in_*``  ``u_bank2``  155   M4 35%, M6 20%, M5 16%, M2 16%, M3 9%         1 to 5     120        0             middle E: 9, north 1: 26, center S: 9, center N: 72              +290.7         +34.5
   ``in_*``  ``u_bank3``  155   M4 40%, M6 19%, M2 16%, M5 9%, M3 9%, M7 7%   0 to 5     59         0             middle E: 9, north 1: 24, center S: 9, center N: 6               +226.3         +42.6
   ========  ===========  ====  ============================================  =========  =========  ============  ===============================================================  =============  ============

A chunk is ``in_valid``, ``in_seq`` (6), ``in_epoch`` (4), ``in_data`` (128)
and ``in_parity`` (16). The data bits drop from the fetch capture straight
into the bank's north edge, and 486 of the 512 data bits of the four banks
pass one repeater or none. The sequence and epoch bits come from registers
that also feed both banks of the thread and the carry decoder and resolver in
the center column, through one buffer tree. Their worst bits pass up to six repeaters, and the tree accounts
for the few wires of the bus that cross the middle channel and the center
column.

Look-ahead bytes from the mate slot
-----------------------------------

.. table:: Look-ahead bytes from the mate slot

   ========  ===========  ====  =====================================  =========  =========  ============  ================================================================  =============  ============
   Bus       Instance     Bits  Layers                                 In series  Repeaters  Feedthroughs  Tracks at each cut                                                Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  =====================================  =========  =========  ============  ================================================================  =============  ============
   ``la_*``  ``u_bank0``  123   M4 36%, M6 23%, M2 18%, M5 12%, M3 7%  2 to 5     217        0             down 1: 2, middle W: 12, north 0: 119, center S: 6, center N: 22  +266.1         +69.6
   ``la_*``  ``u_bank1``  123   M4 40%, M2 21%, M6 21%, M5 7%, M3 7%   1 to 4     185        0             down 1: 2, middle W: 12, north 0: 117, center S: 6, center N: 6   +298.4         +80.5
   ``la_*``  ``u_bank2``  123   M4 39%, M2 23%, M6 19%, M5 8%, M3 7%   1 to 5     193        0             middle E: 9, north 1: 120, center S: 9, center N: 19              +272.2         +102.6
   ``la_*``  ``u_bank3``  123   M4 37%, M6 22%, M2 19%, M5 12%, M3 8%  1 to 5     160        0             middle E: 9, north 1: 102, center S: 9, center N: 34              +274.7         +59.2
   ========  ===========  ====  =====================================  =========  =========  ============  ================================================================  =============  ============

The look-ahead bytes of a bank are the first 112 bits of its mate's chunk,
taken from the capture FIFO head of the thread, with ``la_valid``, ``la_seq``
(6) and ``la_epoch`` (4). They cross the north strip over the gap between the
mates (cuts north 0 and north 1), where the two look-ahead buses of a thread
take 236 of the 269 tracks in use for thread 0 and 222 of the 251 for
thread 1. They carry the most repeaters of any bus, 160 to 217 a bank, or
about three for every two bits.

Exit maps, bank to resolver
---------------------------

.. table:: Exit maps, bank to resolver

   =========  ===========  ====  =============================  =========  =========  ============  ===================================================  =============  ============
   Bus        Instance     Bits  Layers                         In series  Repeaters  Feedthroughs  Tracks at each cut                                   Setup SS (ps)  Hold FF (ps)
   =========  ===========  ====  =============================  =========  =========  ============  ===================================================  =============  ============
   ``map_*``  ``u_bank0``  91    M4 34%, M2 28%, M6 27%, M3 5%  1 to 1     64         0             middle 1: 64, down 1: 76, middle W: 47               +193.2         +129.3
   ``map_*``  ``u_bank1``  91    M4 51%, M6 22%, M2 19%, M5 5%  1 to 1     64         0             middle 1: 62, down 1: 18, middle W: 40, center S: 6  +226.1         +112.3
   ``map_*``  ``u_bank2``  91    M4 54%, M2 19%, M6 17%, M5 5%  1 to 1     64         0             middle 2: 64, down 2: 49, middle E: 58               +166.0         +127.7
   ``map_*``  ``u_bank3``  91    M4 40%, M2 28%, M6 26%         1 to 1     64         0             middle 2: 64, down 2: 17, down 3: 8, middle E: 64    +155.6         +133.3
   =========  ===========  ====  =============================  =========  =========  ============  ===================================================  =============  ============

The exit map is ``map_valid``, ``map_seq`` (6), ``map_epoch`` (4) and
``map_exit`` (80). It runs from the bank's south edge along the middle
channel, mostly on M4, then M2 and M6, to the carry decoder and resolver of
its thread in the center column. The outer banks' maps are the longest, 7.3
and 7.2 mm of wire, against 5.3 and 5.4 mm for the inner banks. The worst
setup paths of thread 0 end at ``carry_open`` of its resolver, and those of
thread 1 at ``entry_valid[0]`` of its carry decoder.

Entry offsets, resolver to bank
-------------------------------

.. table:: Entry offsets, resolver to bank

   =========  ===========  ====  ====================================  =========  =========  ============  ===========================================================  =============  ============
   Bus        Instance     Bits  Layers                                In series  Repeaters  Feedthroughs  Tracks at each cut                                           Setup SS (ps)  Hold FF (ps)
   =========  ===========  ====  ====================================  =========  =========  ============  ===========================================================  =============  ============
   ``ent_*``  ``u_bank0``  11    M6 57%, M4 29%                        1 to 2     11         0             middle 1: 5, down 0: 2, down 1: 2, middle W: 5, middle E: 4  +178.2         +119.0
   ``ent_*``  ``u_bank1``  11    M6 43%, M4 31%, M2 14%, M5 6%, M3 6%  1 to 3     15         0             middle 1: 5, down 1: 7, middle W: 7, middle E: 5             +168.8         +122.4
   ``ent_*``  ``u_bank2``  11    M6 39%, M4 38%, M2 10%, M3 8%, M5 5%  1 to 1     8          0             middle 2: 5, middle E: 6, center S: 7                        +149.4         +111.5
   ``ent_*``  ``u_bank3``  11    M2 32%, M4 31%, M6 23%, M3 9%         1 to 3     12         0             middle 2: 5, middle E: 10, center S: 9                       +182.5         +110.5
   =========  ===========  ====  ====================================  =========  =========  ============  ===========================================================  =============  ============

The entry offset is ``ent_valid``, ``ent_seq`` (6) and ``ent_offset`` (4).
It starts at the resolver's registers in the center column, and its worst
setup path meets by 149.4 ps (``u_bank2``).

Write buses, bank to queue
--------------------------

.. table:: Write buses, bank to queue

   ========  ===========  ====  ==============  =========  =========  ============  ========================  =============  ============
   Bus       Instance     Bits  Layers          In series  Repeaters  Feedthroughs  Tracks at each cut        Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ==============  =========  =========  ============  ========================  =============  ============
   ``wr_*``  ``u_bank0``  189   M5 89%, M7 8%   0 to 1     10         0             down 0: 189               +263.2         +53.5 (est.)
   ``wr_*``  ``u_bank1``  189   M5 81%, M3 14%  1 to 2     188        0             middle 1: 5, down 1: 189  +206.1         +62.7 (est.)
   ``wr_*``  ``u_bank2``  189   M5 82%, M3 13%  1 to 3     193        0             middle 2: 6, down 2: 189  +286.9         +66.1 (est.)
   ``wr_*``  ``u_bank3``  189   M5 92%, M7 8%   0 to 0     0          0             down 3: 189               +267.5         +49.7 (est.)
   ========  ===========  ====  ==============  =========  =========  ============  ========================  =============  ============

A write bus is ``wr_valid``, ``wr_rewrite``, ``wr_pending``, ``wr_seq`` (6),
``wr_epoch`` (4), ``wr_data`` (128) and ``wr_parity``, ``wr_start`` and
``wr_end`` (16 each). Every bit crosses the middle channel under its own bank,
on 189 tracks, one a bit. The queue starts 38.136 um in from each end of the
row of banks, and every write pin of an outer bank lies 3.8 um or more inside
that end, so every bus drops straight down, mostly on M5. The outer banks'
buses take 1.9 mm of wire each, with 10 repeaters for ``u_bank0`` and none for
``u_bank3``, and the inner banks' buses 2.0 mm each, with about one repeater a
bit. Unlike release 1.1, no outer bank's bus runs along the middle channel. The worst hold path of every
write bus ends at a register file pin, so the hold figures are estimates.

Redirect to the banks and the queue
-----------------------------------

.. table:: Redirect to the banks and the queue

   ==============  ===========  ====  =====================================  =========  =========  ============  ================================================================  =============  ============
   Bus             Instance     Bits  Layers                                 In series  Repeaters  Feedthroughs  Tracks at each cut                                                Setup SS (ps)  Hold FF (ps)
   ==============  ===========  ====  =====================================  =========  =========  ============  ================================================================  =============  ============
   ``epoch_now``   ``u_bank0``  4     M4 37%, M6 30%, M2 14%, M3 11%, M5 7%  1 to 1     2          0             middle 1: 1, down 1: 2                                            +170.4         +49.0
   ``epoch_now``   ``u_bank1``  4     M4 37%, M6 30%, M2 14%, M3 11%, M5 7%  1 to 1     2          0             middle 1: 1, down 1: 2                                            +161.0         +55.9
   ``epoch_now``   ``u_bank2``  4     M4 34%, M2 26%, M6 19%, M5 11%, M3 9%  1 to 1     2          0             middle 2: 1, middle E: 1, center S: 1                             +169.2         +57.1
   ``epoch_now``   ``u_bank3``  4     M4 47%, M2 22%, M6 13%, M3 8%, M5 8%   1 to 2     4          0             middle 2: 1, middle E: 1, center S: 1                             +175.3         +48.5
   ``redirect_*``  ``u_queue``  12    M6 69%, M4 25%                         3 to 4     36         0             middle 0: 12, middle 1: 12, down 1: 2, middle W: 12, middle E: 1  +40.6          +57.1
   ==============  ===========  ====  =====================================  =========  =========  ============  ================================================================  =============  ============

A redirect reaches a bank as a new epoch (``epoch_now``) from the fetch
capture of its thread. The queue takes ``redirect_valid`` (2) and
``redirect_offset`` (10) straight from the top pins on the west edge, along
the west half of the middle channel, mostly on M6. Its worst path, from
``redirect_valid[0]`` to ``u_read.outstanding_q[0]`` of the queue at +40.6
ps, is the tightest setup of every bus in these tables, and the top's
sign-off, on the queue's view, reads its own worst path there too (+30.8 ps).
Tighter paths lie inside the lane banks, where the flat run finds its worst
path (+21.3 ps, alike in all four).

Credits, stalls and status
--------------------------

.. table:: Credits, stalls and status

   =================================  ===========  ====  =============================  =========  =========  ============  ==================================================  =============  =============
   Bus                                Instance     Bits  Layers                         In series  Repeaters  Feedthroughs  Tracks at each cut                                  Setup SS (ps)  Hold FF (ps)
   =================================  ===========  ====  =============================  =========  =========  ============  ==================================================  =============  =============
   ``stall`` group                    ``u_bank0``  6     M6 57%, M4 28%, M2 8%, M5 6%   0 to 1     2          0             middle 1: 2                                         +174.2         +89.2
   ``stall`` group                    ``u_bank1``  6     M4 51%, M6 28%, M2 13%, M5 5%  0 to 1     2          0             middle 1: 2                                         +180.5         +81.7
   ``stall`` group                    ``u_bank2``  6     M4 39%, M6 36%, M2 20%         1 to 2     5          0             middle 1: 1, middle 2: 4, middle W: 2, middle E: 2  +225.1         +86.4
   ``stall`` group                    ``u_bank3``  6     M4 45%, M6 35%, M2 15%         1 to 2     5          0             middle 1: 1, middle 2: 3, middle W: 2, middle E: 2  +219.9         +93.2
   ``credit_return``                  ``u_queue``  4     M4 76%, M2 12%, M5 6%          0 to 0     0          0             middle W: 2, middle E: 2                            +449.2         +87.5
   ``level``, ``perr_*``, ``done_*``  ``u_queue``  29    M4 44%, M6 25%, M2 23%, M5 5%  0 to 1     3          0             middle W: 27, middle E: 2                           +606.9         +55.0
   ``inj_*``                          ``u_queue``  6     M2 52%, M4 41%                 1 to 2     7          0             middle 1: 2, middle W: 5, middle E: 1               +311.7 (est.)  +111.1 (est.)
   =================================  ===========  ====  =============================  =========  =========  ============  ==================================================  =============  =============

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
   middle 0  middle channel under bank 0                   M2 M4 M6  621     564            76    13%
   middle 1  middle channel under bank 1                   M2 M4 M6  621     564            300   53%
   middle 2  middle channel under bank 2                   M2 M4 M6  621     564            219   39%
   middle 3  middle channel under bank 3                   M2 M4 M6  621     564            18    3%
   down 0    down through the middle channel under bank 0  M3 M5 M7  5376    5168           328   6%
   down 1    down through the middle channel under bank 1  M3 M5 M7  5377    5169           651   13%
   down 2    down through the middle channel under bank 2  M3 M5 M7  5376    5180           339   7%
   down 3    down through the middle channel under bank 3  M3 M5 M7  5377    5181           204   4%
   middle W  middle channel, west edge of the center       M2 M4 M6  621     564            295   52%
   middle E  middle channel, east edge of the center       M2 M4 M6  621     564            314   56%
   gap 0     mate gap of thread 0                          M3 M5 M7  136     136            0     0%
   north 0   north strip over the mate gap of thread 0     M2 M4 M6  504     452            269   60%
   gap 1     mate gap of thread 1                          M3 M5 M7  136     124            0     0%
   north 1   north strip over the mate gap of thread 1     M2 M4 M6  504     452            251   56%
   center S  center column, south edge                     M3 M5 M7  1875    1803           442   25%
   center N  center column, north edge                     M3 M5 M7  1875    1803           745   41%
   ========  ============================================  ========  ======  =============  ====  =============

The north strip over the mate gap of thread 0 is the busiest cut, at 60% of
its free tracks, and over the gap of thread 1 it is at 56%. The specification
(section Channel tracks) expected the 246 look-ahead wires of a thread there
on 384 usable tracks. The router uses 269 and 251 tracks, 236 and 222 of them
for the look-ahead buses, out of 452 free. The middle channel is busiest under
bank 1 and at the edges of the center column, where the exit maps, entry
offsets, redirect and status meet, at 52 to 56%. The specification planned
315 signals on 480 usable tracks west of the center and 222 east of it. The
router uses 295 tracks at the west edge of the center column, 314 at its east
edge and 300 under bank 1, the local wiring of the channel's own cells
included, out of 564 free. The mate gaps carry no signal wire. The top routes
over the banks on M7 alone. Each chunk and look-ahead bus has 245.1 um of
wire there, three straight runs across the width of a bank, except the chunk
of ``u_bank3`` and the look-ahead bytes of ``u_bank2``, whose shared sequence
and epoch wires make five such runs (408.5 um).
