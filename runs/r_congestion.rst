Congestion at global route: the top and the queue
==================================================

The global route of the top ends its first pass 28 tracks over the reserve, and
the queue's ends 2 tracks over. Detailed routing is clean at both levels. This
record locates both, gives their causes, and reports the trials made at the
top's global route.

The figures come from the routed build (``5_1_grt.log`` and the congestion
reports of each level) and from scratch runs. The scratch runs repeat the flow's
global route on a copy of the top's ``4_cts.odb`` with the committed settings,
and change one setting at a time. The repeat of the committed settings gave a
``5_1_grt.odb`` with the same SHA-256 hash as the build's, and its detailed
route gave the build's 327,034 um of wire and 335,104 vias. Usage and capacity
of each gcell were read from the saved gcell grid of ``5_1_grt.odb``, and from
plain sessions that run the first route alone and write its guides. Such a
session gives 29 tracks where the flow gives 28, at the same place.

Where the top's overflow lies
-----------------------------

The router reports two figures. The first route ends 28 tracks over, and these
lie wholly in the 1.08 um margin under the queue (y = 0 to 1.14 um, two rows of
gcells), at the two ends of the decode window. After repair, the incremental
route reroutes the nets around congestion and clears the margin. It ends 16
tracks over, in the north strip. Detailed routing receives that second route.

::

   [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 28 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (254.2, 0.0) (256.5, 2.3) um: 121% of what detailed routing can fill
   M2   453953  112577  24.80%   2 / 0 / 19
   M4   434274  147762  34.03%   1 / 0 /  8
   M6   271904   90216  33.18%   1 / 0 /  1
   [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks (after repair_design)
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks (after repair_timing, final)

=====================  ==============================  ==================  =======================
Stage                  Region (um)                     Layers              Tracks over
=====================  ==============================  ==================  =======================
first route            x 165.9 to 172.1, y 0 to 1.14   M2, M4, M6          8
first route            x 252.5 to 256.5, y 0 to 1.14   M2, M4, M6          20
after repair (final)   x 141 to 326, y 132.2 to 141.2  M2 (6), M6 (7),     16
                                                       M4 (2), M3 (1)
=====================  ==============================  ==================  =======================

The decode window's top ports stand on the south edge at y = 0.096 um, under
the queue's own pins, from x = 166.3 to 255.8 um. The congestion report names
the window's nets in the margin, for example:

::

   violation type: Horizontal congestion
     srcs: net:dec_data[186] net:dec_data[210] ... net:net838 net:net843 ...
     comment: capacity:28 usage:30 congestion:2
     bbox = (254.2200, 0.0000) - (254.7900, 0.5700)

Cause in the margin
-------------------

Each port of the decode window has a buffer, and the buffer cannot stand under
the queue, which leaves no rows below it. The port buffer placement puts each
one straight above its port in the first rows over the queue (y = 26.19 to
27.0 um, at most 1.04 um off the port in x). Each of the 360 output bits
therefore crosses the queue twice on M7, from the queue's pin up to the buffer
and from the buffer down to the port. The queue blocks M1 to M6, so M7 is the
only layer over it. The routed DEF shows this path for ``dec_data[186]``
(port at x = 231.852 um):

::

   net820:         M5 pin (231.852, 1.116) -> M6 -> M7 (231.824) from y 0.656 to 26.128 -> output820/A
   dec_data[186]:  output820/Y -> M7 (234.704) from y 25.936 to 0.464 -> M4 jog at y 0.396 -> M5 port at 231.852

The first route carries 722 M7 wires across the queue, 614 of them within the
window and 108 outside it, at x = 140 to 166 and 256 to 280 um. Nets reach
those crossings along the margin, and 223 nets hold more than 5 um of
horizontal guide in it (``dec_end[8]`` runs 42 um on M2, from x = 151 to
193 um). Horizontal usage of the margin, the reserve included, therefore rises
from the middle of the window to its ends:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
x, um  140    150    160    170    180    200    210    230    240    250    260    270
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
row 0  0.21   0.52   0.97   0.90   0.79   0.58   0.58   0.77   0.89   0.98   0.64   0.24
row 1  0.33   0.53   0.97   0.91   0.78   0.63   0.57   0.76   0.91   0.99   0.64   0.34
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

M7 over the window is not what sends them out. With the M7 reserve lowered
from 25% to 15%, 10% and 0%, the first route still put 108 or 109 crossings
outside the window and ended 32, 40 and 37 tracks over (29 with the committed
settings, in the same sessions). Sixty congestion passes instead of thirty left
25 tracks after the first route and 20 at the end.

Cause in the north strip
------------------------

The 16 tracks left after repair lie on single edges, each one track over, in
the 8.1 um north strip. They gather at x = 249 to 255 um over the fetch slot of
``u_bank2`` (``fetch_data[289]`` to ``fetch_data[292]``) and the clock trunk
that leaves the center column (``clknet_0_clk``, ``clknet_1_1__f_clk``), with
single edges above ``u_bank1`` (x = 141.4 um) and at the look-ahead between
``u_bank2`` and ``u_bank3`` (x = 282.2 and 324.9 um). The strip carries the
fetch capture rows and the look-ahead buses on M2, M4 and M6 alone, which is
why its reserve was lowered to 15% in "Top route, run 1".

Trial at the top
----------------

The one cheap change that moved the figures is a reserve of 10% on M2, M4 and
M6, as the queue keeps. The scratch run changed the value in a copy of the
global route hook and routed the result in detail as well.

=====================  ============  ============  ============  ==========  ====================  ==========  =======
Reserve on M2, M4, M6  First route   After repair  Setup at      Hold at     Detailed route,       Wire (um)   Vias
                       (tracks)      (tracks)      global route  global      violations by pass
                                                   (ps)          route (ps)
=====================  ============  ============  ============  ==========  ====================  ==========  =======
15% (committed)        28            16            +6.96         +12.11      3016, 0 after pass 7  327,034     335,104
10%                    15            4             +9.93         +12.01      4828, 0 after pass 5  325,067     339,179
=====================  ============  ============  ============  ==========  ====================  ==========  =======

At 10% the first route still ends 15 tracks over in the margin at the window's
ends (M2 9, M4 4, M6 2). Four tracks are left after repair, in the north strip
(x = 178.98, 281.58 and 324.90 um). The lower figures come partly from the
larger capacity that the router counts, and the detailed router took 4,828
violations into its first pass against 3,016. The 3 ps of setup at global route
lies within the spread between route variants (the run with sixty passes gave
+14.53 ps on the same placement), so it is not counted as a gain.

Decision
--------

The margin under the queue stays over the reserve. Its cause is the double
crossing of the decode window, which only a change of structure removes: a
decode window without the top's own port buffers (the queue's port buffers then
drive the ports across 1 um), or a wider window in both the queue's and the
top's pin plans, which means routing the queue and signing it off again. No
reserve or pass count cleared it, the incremental route clears it before
detailed routing, and the detailed router leaves no violation.

The change to 10% is cheap (``0.15`` to ``0.10`` in the pre-route branch of
``flow/route_ild_top.tcl``, and its comment) and was seen to route clean.
It changes no result that sign-off judges, so it is worth taking only when the
top is routed again for another reason.

Queue
-----

The queue's route ends 2 tracks over the 10% reserve, on M6, one track on each
of two gcell edges. Each edge lies where the pin edge of a register file cuts a
gcell: at x = 83.42 um (the east edge of ``u_set_t0_odd.u_macro0``, placed FN)
and at x = 208.59 um (the west edge of ``u_set_t1_even.u_macro0``, placed N),
in queue coordinates. The macros block M1 to M4, and the queue routes up to M6,
so M6 is the only horizontal layer over them.

::

   Horizontal (82.6500, 5.7000) (83.2200, 6.2700)   capacity:8 usage:9 congestion:1
   Horizontal (208.0500, 6.2700) (208.6200, 6.8400) capacity:8 usage:9 congestion:1
   gcell (82650, 5700):  M2 15/15 M4 12/12 M5 11/12 M6 10/9
   gcell (208050, 6270): M2 15/15 M4 12/12 M5 7/11  M6 10/9

"Queue route, runs 7 to 9" found that reserves of 8% and 5% still left one to three
tracks, and the detailed route and the queue's sign-off are clean, so these two
tracks stay. No trial was run on the queue.

What was not checked
--------------------

- The 10% reserve was taken to detailed route only. Fill, extraction, the final
  report and sign-off were not run on it.
- The cause of the detours to the window's ends is shown by the guides and the
  usage, not by the router's own cost figures, which it does not report.
- Whether sign-off's port buffer rule accepts a top port driven straight by the
  queue's pin was not looked into.
- The build's ``4_cts.odb``, ``5_1_grt.odb`` and ``5_1_grt.log`` of the top were
  written again at 17:57 to 17:59 UTC by another run, during this work. The
  ``5_1_grt.odb`` has the same hash as the scratch repeat, and its figures are
  those above.
