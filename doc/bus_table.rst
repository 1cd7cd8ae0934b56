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
are the redirect into the queue (+44.0 ps setup) and the chunk into
``u_bank3`` (+39.5 ps hold). No partition has a feedthrough, and the busiest
cut of a channel uses 64% of its free tracks.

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

The figures below come from the release 1.5.2 layouts of runs B35, Q35 and
T42, and the tables were written by ``make bus-tracks`` on them and copied by
``make doc-figures``. The row of banks, unchanged since release 1.3, is
20.52 um shorter than that of release 1.2 and 72.36 um shorter than that of
release 1.1, so every bus to the center is shorter. Flat timing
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

   ========  ===========  ====  ==============================================  =========  =========  ============  =========================================================================================  =============  ============
   Bus       Instance     Bits  Layers                                          In series  Repeaters  Feedthroughs  Tracks at each cut                                                                         Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ==============================================  =========  =========  ============  =========================================================================================  =============  ============
   ``in_*``  ``u_bank0``  155   M4 41%, M2 18%, M6 17%, M5 12%, M3 10%          0 to 6     47         0             middle 1: 1, down 1: 4, middle W: 9, middle E: 4, north 0: 16, center S: 11, center N: 9   +224.2         +53.2
   ``in_*``  ``u_bank1``  155   M4 34%, M2 18%, M6 17%, M5 16%, M3 12%          0 to 3     95         0             middle 1: 1, down 1: 4, middle W: 9, middle E: 4, north 0: 25, center S: 11, center N: 61  +390.9         +58.5
   ``in_*``  ``u_bank2``  155   M4 32%, M6 19%, M2 14%, M5 13%, M3 11%, M7 11%  0 to 4     93         0             middle 2: 4, middle 3: 2, down 2: 4, middle E: 13, north 1: 25, center S: 7, center N: 40  +346.0         +51.3
   ``in_*``  ``u_bank3``  155   M4 41%, M2 17%, M6 17%, M3 10%, M7 7%, M5 7%    0 to 7     65         0             middle 2: 4, middle 3: 1, down 2: 4, middle E: 12, north 1: 24, center S: 6, center N: 6   +221.9         +39.5
   ========  ===========  ====  ==============================================  =========  =========  ============  =========================================================================================  =============  ============

A chunk is ``in_valid``, ``in_seq`` (6), ``in_epoch`` (4), ``in_data`` (128)
and ``in_parity`` (16). The data bits drop from the fetch capture straight
into the bank's north edge, and the median bit of every bank passes no
repeater. The sequence and epoch bits come from registers that also feed both
banks of the thread and the carry decoder and resolver in the center column,
through one buffer tree. Their worst bits pass up to seven repeaters,
and the tree accounts for the few wires of the bus that cross the middle
channel.

Look-ahead bytes from the mate slot
-----------------------------------

.. table:: Look-ahead bytes from the mate slot

   ========  ===========  ====  =============================================  =========  =========  ============  ==========================================================================================  =============  ============
   Bus       Instance     Bits  Layers                                         In series  Repeaters  Feedthroughs  Tracks at each cut                                                                          Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  =============================================  =========  =========  ============  ==========================================================================================  =============  ============
   ``la_*``  ``u_bank0``  123   M4 33%, M2 22%, M6 21%, M5 12%, M3 10%         1 to 5     186        0             middle 1: 1, down 1: 4, middle W: 9, middle E: 4, north 0: 117, center S: 11, center N: 45  +268.4         +95.5
   ``la_*``  ``u_bank1``  123   M4 41%, M6 20%, M2 20%, M5 9%, M3 8%           1 to 4     171        0             middle 1: 1, down 1: 4, middle W: 9, middle E: 4, north 0: 116, center S: 11, center N: 21  +277.4         +105.6
   ``la_*``  ``u_bank2``  123   M4 41%, M2 21%, M6 20%, M3 8%, M5 7%           2 to 5     208        0             middle 2: 4, middle 3: 1, down 2: 5, middle E: 12, north 1: 120, center S: 6, center N: 7   +312.0         +89.3
   ``la_*``  ``u_bank3``  123   M4 33%, M6 20%, M2 20%, M3 10%, M5 10%, M7 6%  1 to 6     167        0             middle 2: 4, middle 3: 1, down 2: 4, middle E: 12, north 1: 101, center S: 6, center N: 18  +288.2         +65.0
   ========  ===========  ====  =============================================  =========  =========  ============  ==========================================================================================  =============  ============

The look-ahead bytes of a bank are the first 112 bits of its mate's chunk,
taken from the capture FIFO head of the thread, with ``la_valid``, ``la_seq``
(6) and ``la_epoch`` (4). They cross the north strip over the gap between the
mates (cuts north 0 and north 1), where the look-ahead buses of the two mates
cross on 117 and 116 of the 268 tracks in use for thread 0 and on 120 and 101
of the 254 for thread 1. They carry 167 to 208 repeaters a bank, 1.4 to 1.7
for every bit.

Exit maps, bank to resolver
---------------------------

.. table:: Exit maps, bank to resolver

   =========  ===========  ====  =====================================  =========  =========  ============  ===================================================  =============  ============
   Bus        Instance     Bits  Layers                                 In series  Repeaters  Feedthroughs  Tracks at each cut                                   Setup SS (ps)  Hold FF (ps)
   =========  ===========  ====  =====================================  =========  =========  ============  ===================================================  =============  ============
   ``map_*``  ``u_bank0``  91    M4 31%, M2 29%, M6 24%, M3 7%, M5 6%   1 to 2     66         0             middle 1: 64, down 0: 11, down 1: 134, middle W: 58  +136.0         +123.6
   ``map_*``  ``u_bank1``  91    M4 41%, M6 25%, M2 17%, M5 10%, M3 6%  1 to 1     64         0             middle 1: 62, down 1: 113, middle W: 37              +144.0         +124.6
   ``map_*``  ``u_bank2``  91    M4 53%, M6 20%, M2 19%                 1 to 1     64         0             middle 2: 64, down 2: 5, middle E: 59, center S: 8   +188.2         +114.9
   ``map_*``  ``u_bank3``  91    M4 41%, M6 26%, M2 26%                 1 to 1     64         0             middle 2: 64, down 2: 25, middle E: 64               +161.6         +132.9
   =========  ===========  ====  =====================================  =========  =========  ============  ===================================================  =============  ============

The exit map is ``map_valid``, ``map_seq`` (6), ``map_epoch`` (4) and
``map_exit`` (80). It runs from the bank's south edge along the middle
channel, mostly on M4, M6 and M2, to the carry decoder and resolver of its
thread in the center column. The outer banks' maps are the longest, 7.9 and
6.7 mm of wire, against 6.0 and 5.0 mm for the inner banks. The worst setup
path of every bank ends at ``entry_valid[0]`` of its thread's carry decoder.

Entry offsets, resolver to bank
-------------------------------

.. table:: Entry offsets, resolver to bank

   =========  ===========  ====  ============================================  =========  =========  ============  ====================================================================================  =============  ============
   Bus        Instance     Bits  Layers                                        In series  Repeaters  Feedthroughs  Tracks at each cut                                                                    Setup SS (ps)  Hold FF (ps)
   =========  ===========  ====  ============================================  =========  =========  ============  ====================================================================================  =============  ============
   ``ent_*``  ``u_bank0``  11    M6 48%, M7 17%, M2 11%, M4 11%, M3 7%, M5 6%  1 to 2     11         0             middle 1: 8, down 0: 4, down 1: 16, down 2: 1, middle W: 5, middle E: 3, center S: 6  +159.8         +142.2
   ``ent_*``  ``u_bank1``  11    M4 30%, M6 25%, M2 21%, M3 13%, M5 9%         1 to 3     16         0             middle 1: 9, down 1: 14, down 2: 1, middle W: 5, middle E: 6, center S: 11            +188.1         +139.7
   ``ent_*``  ``u_bank2``  11    M6 42%, M4 25%, M2 17%, M3 9%, M5 6%          1 to 1     8          0             middle 2: 5, down 2: 6, middle E: 5                                                   +183.8         +121.7
   ``ent_*``  ``u_bank3``  11    M4 51%, M6 20%, M2 15%, M3 9%                 1 to 3     14         0             middle 2: 5, down 2: 2, down 3: 5, middle E: 11                                       +188.3         +129.6
   =========  ===========  ====  ============================================  =========  =========  ============  ====================================================================================  =============  ============

The entry offset is ``ent_valid``, ``ent_seq`` (6) and ``ent_offset`` (4).
It starts at the resolver's registers in the center column, and its worst
setup path meets by 159.8 ps (``u_bank0``).

Write buses, bank to queue
--------------------------

.. table:: Write buses, bank to queue

   ========  ===========  ====  ==============  =========  =========  ============  ========================  =============  ============
   Bus       Instance     Bits  Layers          In series  Repeaters  Feedthroughs  Tracks at each cut        Setup SS (ps)  Hold FF (ps)
   ========  ===========  ====  ==============  =========  =========  ============  ========================  =============  ============
   ``wr_*``  ``u_bank0``  189   M5 80%, M3 12%  1 to 2     162        0             middle 0: 3, down 0: 189  +336.1         +50.2 (est.)
   ``wr_*``  ``u_bank1``  189   M5 73%, M3 22%  1 to 2     171        0             middle 1: 2, down 1: 189  +325.0         +52.1 (est.)
   ``wr_*``  ``u_bank2``  189   M5 84%, M3 14%  1 to 2     191        0             middle 2: 4, down 2: 189  +238.0         +56.9 (est.)
   ``wr_*``  ``u_bank3``  189   M5 86%, M3 10%  1 to 2     125        0             middle 3: 2, down 3: 189  +247.0         +56.0 (est.)
   ========  ===========  ====  ==============  =========  =========  ============  ========================  =============  ============

A write bus is ``wr_valid``, ``wr_rewrite``, ``wr_pending``, ``wr_seq`` (6),
``wr_epoch`` (4), ``wr_data`` (128) and ``wr_parity``, ``wr_start`` and
``wr_end`` (16 each). Every bit crosses the middle channel under its own bank,
on 189 tracks, one a bit. Every write pin of an outer bank lies 11.4 um or
more inside the end of the queue, so every bus drops straight down, 73% to 86%
of its wire on M5. The buses take 1.9 to 2.0 mm of wire each. The outer banks'
buses have 162 (``u_bank0``) and 125 (``u_bank3``) repeaters, and the inner
banks' 171 and 191, against 10 and none for the outer banks in release 1.2
(run V6). The repeaters were not traced to their cause. Unlike release 1.1,
no outer bank's bus runs along the middle channel, and only 2 to 4 wires of
each write bus cross the cut under its bank (middle 0 to middle 3). The worst
hold path of every write bus ends at a register file pin, so the hold figures
are estimates.

Redirect to the banks and the queue
-----------------------------------

.. table:: Redirect to the banks and the queue

   ==============  ===========  ====  =============================  =========  =========  ============  ================================================================  =============  ============
   Bus             Instance     Bits  Layers                         In series  Repeaters  Feedthroughs  Tracks at each cut                                                Setup SS (ps)  Hold FF (ps)
   ==============  ===========  ====  =============================  =========  =========  ============  ================================================================  =============  ============
   ``epoch_now``   ``u_bank0``  4     M4 35%, M6 33%, M2 18%, M3 8%  1 to 2     5          0             middle 1: 4, down 1: 1, middle W: 3                               +94.9          +123.6
   ``epoch_now``   ``u_bank1``  4     M4 35%, M6 33%, M2 18%, M3 8%  1 to 2     5          0             middle 1: 4, down 1: 1, middle W: 3                               +101.5         +123.8
   ``epoch_now``   ``u_bank2``  4     M6 35%, M4 32%, M2 24%, M3 6%  1 to 2     5          0             middle 2: 3                                                       +136.5         +100.9
   ``epoch_now``   ``u_bank3``  4     M6 35%, M4 32%, M2 24%, M3 6%  1 to 2     5          0             middle 2: 3                                                       +139.6         +95.6
   ``redirect_*``  ``u_queue``  12    M6 62%, M4 27%                 3 to 3     35         0             middle 0: 12, middle 1: 12, down 1: 1, middle W: 12, middle E: 1  +44.0          +70.4
   ==============  ===========  ====  =============================  =========  =========  ============  ================================================================  =============  ============

A redirect reaches a bank as a new epoch (``epoch_now``) from the fetch
capture of its thread. The queue takes ``redirect_valid`` (2) and
``redirect_offset`` (10) straight from the top pins on the west edge, along
the west half of the middle channel, mostly on M6. Its worst path, from
``redirect_valid[0]`` to ``u_out.b1_q[87]`` of the queue at +44.0 ps, is the
tightest setup of every bus in these tables. Tighter paths lie inside the
lane banks, where the flat run finds its worst path, alike in all four.

Credits, stalls and status
--------------------------

.. table:: Credits, stalls and status

   =================================  ===========  ====  =====================================  =========  =========  ============  =================================  =============  =============
   Bus                                Instance     Bits  Layers                                 In series  Repeaters  Feedthroughs  Tracks at each cut                 Setup SS (ps)  Hold FF (ps)
   =================================  ===========  ====  =====================================  =========  =========  ============  =================================  =============  =============
   ``stall`` group                    ``u_bank0``  6     M4 43%, M6 23%, M2 16%, M3 11%, M5 6%  0 to 1     2          0             middle 1: 2, down 0: 1, down 1: 3  +167.4         +57.3
   ``stall`` group                    ``u_bank1``  6     M6 37%, M7 27%, M4 22%, M5 8%          0 to 1     2          0             middle 1: 2, down 1: 4             +151.9         +57.8
   ``stall`` group                    ``u_bank2``  6     M4 37%, M6 37%, M2 15%, M3 5%, M5 5%   0 to 1     1          0             middle 2: 3                        +186.6         +63.8
   ``stall`` group                    ``u_bank3``  6     M4 39%, M6 39%, M2 12%                 0 to 1     1          0             middle 2: 3                        +184.0         +69.2
   ``credit_return``                  ``u_queue``  4     M4 47%, M2 33%, M6 13%, M5 5%          0 to 0     0          0             middle W: 2, middle E: 2           +370.2         +89.2
   ``level``, ``perr_*``, ``done_*``  ``u_queue``  29    M4 42%, M2 29%, M6 22%                 0 to 1     1          0             middle W: 27, middle E: 3          +622.5         +46.4
   ``inj_*``                          ``u_queue``  6     M2 46%, M4 36%, M6 10%                 1 to 1     5          0             middle 1: 4, middle W: 6           +270.4 (est.)  +123.0 (est.)
   =================================  ===========  ====  =====================================  =========  =========  ============  =================================  =============  =============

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
   middle 0  middle channel under bank 0                   M2 M4 M6  621     564            82    15%
   middle 1  middle channel under bank 1                   M2 M4 M6  621     564            359   64%
   middle 2  middle channel under bank 2                   M2 M4 M6  621     564            229   41%
   middle 3  middle channel under bank 3                   M2 M4 M6  621     564            21    4%
   down 0    down through the middle channel under bank 0  M3 M5 M7  5046    4844           398   8%
   down 1    down through the middle channel under bank 1  M3 M5 M7  5047    4859           977   20%
   down 2    down through the middle channel under bank 2  M3 M5 M7  5047    4859           387   8%
   down 3    down through the middle channel under bank 3  M3 M5 M7  5047    4851           198   4%
   middle W  middle channel, west edge of the center       M2 M4 M6  621     564            322   57%
   middle E  middle channel, east edge of the center       M2 M4 M6  621     564            334   59%
   gap 0     mate gap of thread 0                          M3 M5 M7  136     136            1     1%
   north 0   north strip over the mate gap of thread 0     M2 M4 M6  504     452            268   59%
   gap 1     mate gap of thread 1                          M3 M5 M7  138     138            0     0%
   north 1   north strip over the mate gap of thread 1     M2 M4 M6  504     452            254   56%
   center S  center column, south edge                     M3 M5 M7  1876    1804           469   26%
   center N  center column, north edge                     M3 M5 M7  1876    1804           789   44%
   ========  ============================================  ========  ======  =============  ====  =============

The middle channel under bank 1 is the busiest cut, at 64% of its free
tracks. The middle channel is busy there and at both edges of the center
column, where the exit maps, entry offsets, redirect and status meet, at 57%
to 64%. The specification planned 315 signals on 480 usable tracks west of
the center and 222 east of it. The router uses 322 tracks at the west edge of
the center column, 334 at its east edge and 359 under bank 1, the local wiring
of the channel's own cells included, out of 564 free. The north strip over
the mate gaps is at 59% (thread 0) and 56% (thread 1). The specification
(section Channel tracks) expected the 246 look-ahead wires of a thread there
on 384 usable tracks. The router uses 268 and 254 tracks out of 452 free. The
mate gap of thread 0 carries one wire, and that of thread 1 none. The top
routes over the partitions on M7. The chunk and look-ahead buses of thread 0
have no wire over them. Of thread 1, the chunk of ``u_bank2`` has 459.4 um
over the partitions, and the chunk of ``u_bank3`` and the look-ahead bytes of
both banks 306.3 um each.
