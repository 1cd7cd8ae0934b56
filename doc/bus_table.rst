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

The figures below come from the release run V2 (commit ``8c1b68a``, the record
"Release 1.1 build"), on the final layouts of the top, queue and lane bank,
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

   ========  ===========  ====  ==============================================  =========  =========  ============  ============================================================  =============  ============
   Bus       Instance     Bits  Layers                                          In series  Repeaters  Feedthroughs  Tracks at each cut                                            Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ==============================================  =========  =========  ============  ============================================================  =============  ============
   ``in_*``  ``u_bank0``  155   M4 27%, M6 21%, M2 17%, M3 12%, M5 12%, M7 11%  0 to 10    110        0             down 1: 3, middle W: 9, north 0: 8, center S: 6, center N: 6  +180.1         +44.4
   ``in_*``  ``u_bank1``  155   M4 26%, M6 17%, M2 17%, M5 16%, M3 15%, M7 10%  0 to 8     151        0             down 1: 3, middle W: 9, north 0: 2, center S: 6, center N: 7  +213.4         +61.9
   ``in_*``  ``u_bank2``  155   M4 28%, M6 17%, M2 17%, M5 15%, M3 14%, M7 8%   1 to 6     147        0             middle E: 12, north 1: 1, center S: 11, center N: 14          +235.6         +53.3
   ``in_*``  ``u_bank3``  155   M4 28%, M2 19%, M6 18%, M3 13%, M5 12%, M7 10%  0 to 9     89         0             middle E: 12, north 1: 10, center S: 11, center N: 6          +175.1         +49.3
   ========  ===========  ====  ==============================================  =========  =========  ============  ============================================================  =============  ============

A chunk is ``in_valid``, ``in_seq`` (6), ``in_epoch`` (4), ``in_data`` (128)
and ``in_parity`` (16). The data bits drop from the fetch capture straight
into the bank's north edge, with one repeater or none. The sequence and epoch
bits come from registers that also feed both banks of the thread and the
carry decoder and resolver in the center column, through one buffer tree. Their
worst bits pass up to ten repeaters, and the tree accounts for the few wires
of the bus that cross the middle channel and the center column.

Look-ahead bytes from the mate slot
-----------------------------------

.. table:: Look-ahead bytes from the mate slot

   ========  ===========  ====  ======================================  =========  =========  ============  ==============================================================  =============  ============
   Bus       Instance     Bits  Layers                                  In series  Repeaters  Feedthroughs  Tracks at each cut                                              Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ======================================  =========  =========  ============  ==============================================================  =============  ============
   ``la_*``  ``u_bank0``  123   M4 31%, M6 21%, M2 21%, M3 12%, M5 11%  5 to 9     586        0             down 1: 3, middle W: 9, north 0: 121, center S: 6, center N: 7  +163.0         +113.1
   ``la_*``  ``u_bank1``  123   M4 34%, M6 23%, M2 22%, M3 10%, M5 7%   4 to 7     482        0             down 1: 3, middle W: 9, north 0: 111, center S: 6, center N: 6  +203.9         +112.1
   ``la_*``  ``u_bank2``  123   M4 36%, M2 22%, M6 22%, M3 10%, M5 6%   4 to 7     488        0             middle E: 12, north 1: 118, center S: 11, center N: 6           +230.4         +101.1
   ``la_*``  ``u_bank3``  123   M4 33%, M6 22%, M2 21%, M3 10%, M5 10%  4 to 8     478        0             middle E: 12, north 1: 121, center S: 11, center N: 8           +186.0         +104.3
   ========  ===========  ====  ======================================  =========  =========  ============  ==============================================================  =============  ============

The look-ahead bytes of a bank are the first 112 bits of its mate's chunk,
taken from the capture FIFO head of the thread, with ``la_valid``, ``la_seq``
(6) and ``la_epoch`` (4). They cross the north strip over the gap between the
mates (cuts north 0 and north 1), where the two look-ahead buses of a thread
take 232 of the 273 tracks in use for thread 0 and 239 of the 274 for
thread 1. They carry the most repeaters of any bus, about four to a bit.

Exit maps, bank to resolver
---------------------------

.. table:: Exit maps, bank to resolver

   =========  ===========  ====  ====================================  =========  =========  ============  ===================================================  =============  ============
   Bus        Instance     Bits  Layers                                In series  Repeaters  Feedthroughs  Tracks at each cut                                   Setup SS (ps)  Hold FF (ps)
   =========  ===========  ====  ====================================  =========  =========  ============  ===================================================  =============  ============
   ``map_*``  ``u_bank0``  91    M4 42%, M6 28%, M2 18%, M3 6%, M5 5%  3 to 6     254        0             middle 1: 64, down 0: 2, down 1: 156, middle W: 57   +125.2         +159.6
   ``map_*``  ``u_bank1``  91    M4 44%, M2 24%, M6 21%, M3 5%         3 to 5     224        0             middle 1: 64, down 1: 29, middle W: 49, center S: 9  +133.1         +114.0
   ``map_*``  ``u_bank2``  91    M4 47%, M2 23%, M6 22%                3 to 5     224        0             middle 2: 64, down 2: 37, middle E: 62               +145.6         +132.7
   ``map_*``  ``u_bank3``  91    M4 45%, M2 25%, M6 21%                3 to 6     258        0             middle 2: 64, down 2: 53, middle E: 64               +119.7         +148.5
   =========  ===========  ====  ====================================  =========  =========  ============  ===================================================  =============  ============

The exit map is ``map_valid``, ``map_seq`` (6), ``map_epoch`` (4) and
``map_exit`` (80). It runs from the bank's south edge along the middle
channel, mostly on M4, then M2 and M6, to the carry decoder and resolver of
its thread in the center column. The outer banks' maps are the longest, 8.6
and 8.4 mm of wire in all, against 6.3 and 6.2 mm for the inner banks. The
worst setup paths end at the resolver's ``carry_open`` register in thread 0
and at ``entry_valid[0]`` of the carry decoder in thread 1.

Entry offsets, resolver to bank
-------------------------------

.. table:: Entry offsets, resolver to bank

   =========  ===========  ====  =====================================  =========  =========  ============  =================================================  =============  ============
   Bus        Instance     Bits  Layers                                 In series  Repeaters  Feedthroughs  Tracks at each cut                                 Setup SS (ps)  Hold FF (ps)
   =========  ===========  ====  =====================================  =========  =========  ============  =================================================  =============  ============
   ``ent_*``  ``u_bank0``  11    M4 35%, M6 29%, M2 23%, M3 7%          1 to 3     16         0             middle 1: 5, down 0: 2, down 1: 13, middle W: 5    +148.0         +114.0
   ``ent_*``  ``u_bank1``  11    M4 37%, M6 31%, M2 18%, M3 8%          1 to 6     29         0             middle 1: 5, down 1: 11, middle W: 5, middle E: 2  +137.1         +135.4
   ``ent_*``  ``u_bank2``  11    M6 32%, M4 31%, M2 24%, M3 9%          1 to 4     16         0             middle 2: 5, down 2: 1, middle E: 5, center S: 3   +140.8         +127.6
   ``ent_*``  ``u_bank3``  11    M2 35%, M4 29%, M6 17%, M3 12%, M5 6%  1 to 5     25         0             middle 2: 5, middle E: 11, center S: 10            +167.7         +133.0
   =========  ===========  ====  =====================================  =========  =========  ============  =================================================  =============  ============

The entry offset is ``ent_valid``, ``ent_seq`` (6) and ``ent_offset`` (4).
It starts at the resolver's registers in the center column, and its worst
setup path meets by 137.1 ps (``u_bank1``).

Write buses, bank to queue
--------------------------

.. table:: Write buses, bank to queue

   ========  ===========  ====  ======================================  =========  =========  ============  ==================  =============  ============
   Bus       Instance     Bits  Layers                                  In series  Repeaters  Feedthroughs  Tracks at each cut  Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ======================================  =========  =========  ============  ==================  =============  ============
   ``wr_*``  ``u_bank0``  189   M4 35%, M5 21%, M3 15%, M2 14%, M6 12%  2 to 3     327        0             down 0: 189         +331.2         +80.8 (est.)
   ``wr_*``  ``u_bank1``  189   M5 68%, M3 24%                          1 to 2     198        0             down 1: 189         +366.5         +55.9
   ``wr_*``  ``u_bank2``  189   M5 48%, M3 46%                          1 to 2     201        0             down 2: 189         +363.9         +63.5 (est.)
   ``wr_*``  ``u_bank3``  189   M4 33%, M3 20%, M6 17%, M5 16%, M2 12%  2 to 3     328        0             down 3: 189         +317.6         +66.5 (est.)
   ========  ===========  ====  ======================================  =========  =========  ============  ==================  =============  ============

A write bus is ``wr_valid``, ``wr_rewrite``, ``wr_pending``, ``wr_seq`` (6),
``wr_epoch`` (4), ``wr_data`` (128) and ``wr_parity``, ``wr_start`` and
``wr_end`` (16 each). Every bit crosses the middle channel under its own bank,
on 189 tracks. The inner banks' buses drop straight down on M5 and M3, 2.1 and
2.0 mm of wire. The queue starts 64 um in from each end of the row of banks,
so about half of an outer bank's write pins lie beyond its end. The outer
banks' buses therefore run 5.2 and 5.3 mm, more than half of it on the
horizontal layers of the middle channel. The worst hold paths of ``u_bank0``,
``u_bank2`` and ``u_bank3`` end at a register file pin, so those hold figures
are estimates. That of ``u_bank1`` ends at the queue's ``pending_q`` register
of thread 0.

Redirect to the banks and the queue
-----------------------------------

.. table:: Redirect to the banks and the queue

   ==============  ===========  ====  ==============================  =========  =========  ============  ================================================================  =============  ============
   Bus             Instance     Bits  Layers                          In series  Repeaters  Feedthroughs  Tracks at each cut                                                Setup SS (ps)  Hold FF (ps)
   ==============  ===========  ====  ==============================  =========  =========  ============  ================================================================  =============  ============
   ``epoch_now``   ``u_bank0``  4     M2 32%, M4 32%, M6 18%, M3 15%  1 to 3     6          0             middle 1: 1, down 1: 4                                            +145.2         +62.1
   ``epoch_now``   ``u_bank1``  4     M4 35%, M2 30%, M3 16%, M6 16%  1 to 3     5          0             middle 1: 1, down 1: 4                                            +144.9         +78.8
   ``epoch_now``   ``u_bank2``  4     M6 33%, M4 31%, M2 24%, M3 6%   1 to 3     6          0             middle 2: 1, middle E: 1                                          +148.4         +82.6
   ``epoch_now``   ``u_bank3``  4     M6 33%, M4 31%, M2 24%, M3 6%   1 to 3     6          0             middle 2: 1, middle E: 1                                          +142.5         +83.2
   ``redirect_*``  ``u_queue``  12    M6 69%, M4 21%, M2 6%           5 to 6     57         0             middle 0: 12, middle 1: 12, down 1: 2, middle W: 12, middle E: 1  +60.8          +52.3
   ==============  ===========  ====  ==============================  =========  =========  ============  ================================================================  =============  ============

A redirect reaches a bank as a new epoch (``epoch_now``) from the fetch
capture of its thread. The queue takes ``redirect_valid`` (2) and
``redirect_offset`` (10) straight from the top pins on the west edge, along
the west half of the middle channel, mostly on M6. Its worst path,
``redirect_valid[0]`` to the queue's output registers at +60.8 ps, is the
tightest of every bus in these tables. Tighter paths lie inside the lane
banks, where the flat run finds its worst path (+9.7 ps, alike in all four),
and in the top's own logic behind the ``redirect_valid[0]`` port (+51.7 ps).

Credits, stalls and status
--------------------------

.. table:: Credits, stalls and status

   =================================  ===========  ====  =============================  =========  =========  ============  ================================================  =============  =============
   Bus                                Instance     Bits  Layers                         In series  Repeaters  Feedthroughs  Tracks at each cut                                Setup SS (ps)  Hold FF (ps)
   =================================  ===========  ====  =============================  =========  =========  ============  ================================================  =============  =============
   ``stall`` group                    ``u_bank0``  6     M2 47%, M4 32%, M6 13%         0 to 3     5          0             middle 1: 2                                       +162.2         +83.2
   ``stall`` group                    ``u_bank1``  6     M2 43%, M4 39%, M6 9%          0 to 3     4          0             middle 1: 2                                       +169.2         +74.6
   ``stall`` group                    ``u_bank2``  6     M4 51%, M6 25%, M2 18%         3 to 6     15         0             middle 2: 4, down 2: 3, middle W: 2, middle E: 2  +65.9          +79.7
   ``stall`` group                    ``u_bank3``  6     M6 46%, M4 33%, M2 12%         3 to 5     14         0             middle 2: 4, down 3: 1, middle W: 2, middle E: 2  +103.6         +79.6
   ``credit_return``                  ``u_queue``  4     M6 38%, M4 35%, M2 16%, M5 7%  0 to 1     1          0             middle W: 2, middle E: 2                          +321.2         +88.4
   ``level``, ``perr_*``, ``done_*``  ``u_queue``  29    M4 48%, M2 35%, M6 10%         1 to 3     42         0             middle W: 27, middle E: 2                         +456.6         +84.3
   ``inj_*``                          ``u_queue``  6     M4 52%, M2 24%, M6 19%         4 to 4     23         0             middle 1: 2, middle W: 6, middle E: 12            +214.5 (est.)  +176.7 (est.)
   =================================  ===========  ====  =============================  =========  =========  ============  ================================================  =============  =============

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
   middle 0  middle channel under bank 0                   M2 M4 M6  621     562            76    14%
   middle 1  middle channel under bank 1                   M2 M4 M6  621     564            297   53%
   middle 2  middle channel under bank 2                   M2 M4 M6  621     564            198   35%
   middle 3  middle channel under bank 3                   M2 M4 M6  621     562            17    3%
   down 0    down through the middle channel under bank 0  M3 M5 M7  6209    5975           331   6%
   down 1    down through the middle channel under bank 1  M3 M5 M7  6209    5975           818   14%
   down 2    down through the middle channel under bank 2  M3 M5 M7  6209    5975           406   7%
   down 3    down through the middle channel under bank 3  M3 M5 M7  6209    5975           193   3%
   middle W  middle channel, west edge of the center       M2 M4 M6  621     564            308   55%
   middle E  middle channel, east edge of the center       M2 M4 M6  621     564            307   54%
   gap 0     mate gap of thread 0                          M3 M5 M7  136     118            0     0%
   north 0   north strip over the mate gap of thread 0     M2 M4 M6  505     465            273   59%
   gap 1     mate gap of thread 1                          M3 M5 M7  136     136            0     0%
   north 1   north strip over the mate gap of thread 1     M2 M4 M6  505     465            274   59%
   center S  center column, south edge                     M3 M5 M7  1875    1805           425   24%
   center N  center column, north edge                     M3 M5 M7  1875    1805           746   41%
   ========  ============================================  ========  ======  =============  ====  =============

The north strip over the mate gaps is the busiest cut, at 59% of its free
tracks over either gap. The specification (section Channel tracks) expected
the 246 look-ahead wires of a thread there on 384 usable tracks. The router
uses 273 and 274 tracks, 232 and 239 of them for the look-ahead buses, out of
465 free. The middle channel is busiest under bank 1 and at the edges of the
center column, where the exit maps, entry offsets, redirect and status meet,
at 53 to 55%. The specification planned 315 signals on 480 usable tracks west
of the center. The router uses 308 tracks there, the local wiring of the
channel's own cells included, out of 564 free. The mate gaps carry no signal
wire. The top routes over the banks on M7 alone, 284 um per bank for each
chunk and look-ahead bus.
