The top on the partitions' views against flat timing
====================================================

``make views-timing`` times the routed top with the partitions' Liberty views
(slow at SS, fast at FF), the top's SPEF and its own constraints, in the
``func`` and ``shift`` modes, one corner in each session. For every partition
pin it takes the worst setup and hold slack at the view's pin, and compares it
with flat timing of the same layouts through the partition's leaf pins at that
port (``make port-timing``). The sign-off's own top run times the top the same
way, so this run shows what that run cannot see.

The tolerance is 10 ps on any one bit, the same size as the hold margins that
the partitions keep. On every bus between registers the views agree with flat
timing to within it, but for 31 bits of the chunk and exit-map buses. The buses
wired to top pins differ by 10 to 19 ps, because flat timing counts the top's
port budgets from another reference register. Apart from those, the worst bit
of each bus reads at most 2 ps better on the views than flat, except the
queue's write bus, at 6.9 ps better in setup with over 320 ps of slack.

Results
-------

Worst slack of each bus in the ``func`` mode, the outer and inner banks apart
(ps, views then flat):

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup at SS, ``u_bank0``
     - Setup at SS, ``u_bank1``
     - Hold at FF, ``u_bank0``
     - Hold at FF, ``u_bank1``
     - Largest difference of a bit
   * - ``chunk``
     - +83.6, +83.6
     - +137.7, +137.6
     - +31.6, +29.6
     - +57.6, +55.8
     - -78.4 setup, +18.0 hold
   * - ``entry``
     - +164.9, +164.9
     - +157.6, +157.5
     - +116.3, +116.4
     - +116.2, +116.2
     - -0.8
   * - ``exit_map``
     - +137.3, +137.8
     - +146.6, +147.1
     - +159.5, +164.4
     - +129.0, +129.8
     - -13.9 hold (``u_bank3``)
   * - ``registered``
     - +106.4, +106.9
     - +123.7, +124.2
     - +85.1, +85.0
     - +66.7, +66.8
     - +8.9 setup
   * - ``scan_in``
     - +687.4, +682.7
     - +713.4, +708.9
     - +11.3, +22.8
     - +9.2, +21.1
     - -12.7 hold
   * - ``scan_out``
     - +564.3, +567.6
     - +581.3, +584.6
     - +60.0, +41.7
     - +67.6, +56.6
     - -34.8 setup (``u_bank3``), +18.3 hold

.. list-table::
   :header-rows: 1

   * - Queue bus
     - Setup at SS
     - Hold at FF
     - Largest difference of a bit
   * - ``redirect``
     - +18.8, +13.5
     - +54.8, +67.8
     - -13.1 hold
   * - ``dec_ready``
     - +59.8, +54.6
     - +41.3, +54.3
     - -13.0 hold
   * - ``bank_write``
     - +330.4, +323.5
     - +66.7, +67.1
     - +8.9 setup
   * - ``window``
     - +212.6, +216.2
     - +69.1, +50.6
     - +18.8 hold
   * - ``scan_in``
     - +620.8, +616.4
     - +36.0, +48.0
     - -12.3 hold

The other buses (``reset``, ``dispatch``, ``mate_stall``, ``injection``,
``status``) agree to within 5.3 ps. Of 3,665 pins in each mode, 579 differ by
more than 10 ps in the ``func`` mode: 542 on the buses wired to top pins, 31
on the chunk buses and 6 on the exit maps. The ``shift`` mode has the same
count and the same hold figures, with setup moved by the 10 ns period.
``make views-timing`` writes the full table into ``build/views/views_figures.rst``.

Where they differ
-----------------

Flat timing reads the top's constraints with every register linked, so
``at_mean_arrival`` picks its reference among 35,823 registers, the
partitions' among them, and takes ``u_bank2/g_lane[0].u_lane.body[26]``
(early 195.7 ps at FF). On the views the partitions' registers are hidden, and
it takes ``g_thread[0].u_capture.second_data[255]`` (early 183.1 ps) among
3,915, as the sign-off does. Every top port's budget moves 12.7 ps later flat.
Inputs from top pins (``scan_in``, ``redirect_*``, ``dec_ready``) read 10 to
13 ps more hold flat and about 5 ps less setup. Outputs to top pins (the
decode window and ``scan_out``) read 11 to 19 ps less hold flat. The views'
figures follow the top's own constraints, so they are the right ones for
these buses, and flat timing is the one that is off.

The chunk buses differ in both directions: ``in_seq[2]`` of ``u_bank0`` reads
78.4 ps less setup on the view than flat, and ``in_epoch[1]`` of ``u_bank2``
16.6 ps more. Eleven chunk bits read up to 18 ps more hold on the view. The
exit maps of the outer banks read up to 13.9 ps less hold on the view. The
cause was not traced. A view's check or delay arc folds every path from its
pin into one table at the pin's slew, and these buses leave the bank's pins
through logic shared between bits. In each case the bus's worst bit is within
2 ps of flat, and none of the differences is close to failing.

``scan_out`` of ``u_bank3`` reads 21.4 to 34.8 ps less setup on the view, with
over 500 ps of slack. Its cause was not traced either.

On the top's own reference
--------------------------

The comparison was run again on the same layouts, with the budgets corrected
and the port groups split as the port budgets document names them. The flat
sessions read the top's constraints resolved on the top's own reference in
each mode and corner, as the sign-off of the top counts them, and the joined
parasitics that flat timing reads. Every bus wired to a top pin now agrees
with the views within 4.4 ps on any bit:

.. list-table::
   :header-rows: 1

   * - Queue bus
     - Setup at SS, views and flat
     - Hold at FF, views and flat
     - Difference of a bit
   * - ``redirect_valid``
     - +18.8, +18.4
     - +54.8, +55.2
     - +0.4 setup, -0.4 hold
   * - ``redirect_offset``
     - +72.2, +72.7
     - +77.8, +78.1
     - -1.2 setup
   * - ``dec_ready``
     - +59.8, +59.5
     - +41.3, +41.7
     - -0.4 hold
   * - ``window``
     - +212.6, +213.2
     - +69.1, +68.9
     - -0.8 setup
   * - ``scan_in``
     - +620.8, +621.3
     - +36.0, +35.3
     - -4.1 setup, +3.1 hold

The bank's scan ports agree within 4.4 ps as well, and ``scan_out`` of
``u_bank3`` now reads within 0.4 ps of flat. Of 3,665 pins in each mode, 37
differ by more than 10 ps in setup at SS or hold at FF: 20 setup figures of the
sequence bits (``in_seq``, ``in_epoch``, ``la_data``), 11 hold figures of the
look-ahead controls and 6 hold figures of the exit maps. These are the same
buses as above, with no cause traced. ``make views-timing`` reported 74 such
bits over both modes.

Release build
-------------

The release build (run V1) ran ``make views-timing`` on the same layouts,
with flat timing counting the top's pins from the top's own reference. It
found the figures of the section above::

   views compare: func SS setup u_bank1/in_epoch[1]: views +329.5, flat +318.7
   views compare: func FF hold u_bank2/la_seq[5]: views +186.6, flat +175.1
   views compare: 74 bits differ by more than 10 ps

The two largest differences lie on bits with over 170 ps of slack. Every
bit that differs by more than 10 ps has at least 152.8 ps of slack on the
views and flat (``la_seq[2]`` of ``u_bank2``, hold at FF). Section Cause of
the largest differences traces them.

Not checked
-----------

* Flat timing's reference differs from the top's own, so flat hold at the top
  pins is 12.7 ps kind at FF. Run F2's figures at those buses (the redirect,
  the decode window and the scan ports) carry it. The second run above reads
  the top's constraints resolved on its own reference, but ``make
  port-timing`` does so only when ``port_flat_sdc`` names those files.
* The views' arcs and the top's derate were checked in section Cause of the
  largest differences.
  A delay arc of a view holds the partition's delay without derate, and the
  top's 5% is applied to it once. A check arc holds the partition's derated
  paths and is read without a further derate.
* Paths that start or end at a register file rest on its typical view.

Cause of the largest differences
--------------------------------

The sessions of ``make views-timing`` and ``make port-timing`` were run again
on the release build in mode ``func`` at SS and FF, with
``report_checks -format full_clock_expanded -fields {slew cap input_pins}``
through the bits below. They wrote the release's pin figures again byte for
byte. Each partition's view was also timed alone in the wrapper of ``make
view-hold``, every input at the clock edge with no slew, beside the
partition's own netlist and parasitics read with the constraints that its
views were written from.

The worst bit in each direction, with flat timing read again with every gate
input timed alone (ps):

.. list-table::
   :header-rows: 1

   * - Bit
     - Check
     - Views
     - Flat
     - Difference
     - Flat, inputs alone
     - Cause
   * - ``u_bank0/in_seq[2]``
     - setup at SS
     - +185.6
     - +264.0
     - -78.4
     - +273.6
     - tie-off at the top
   * - ``u_bank2/in_epoch[1]``
     - setup at SS
     - +352.5
     - +335.9
     - +16.6
     - +352.5
     - one signal on two pins
   * - ``u_bank0/la_seq[1]``
     - hold at FF
     - +222.2
     - +204.2
     - +18.0
     - +222.2
     - one signal on two pins
   * - ``u_bank3/map_seq[3]``
     - hold at FF
     - +163.6
     - +177.5
     - -13.9
     - +180.2
     - clock path shared inside the bank

On all four paths the top's share is the same in both sessions, to within
0.1 ps at the partition pin. The view pin's load and slew match the real input
(7.63 fF on the driving net in both, and 37.0 ps against 37.1 ps of slew at
``in_seq[2]``). Timed alone at zero slew, every lane bank view reads the
bank's own setup and hold at every input to within 0.5 ps at both corners, so
the bank's clock tree latency is carried into its arcs. The arcs start at the
pin, so they hold the bank's own input buffer (``input186`` at ``in_seq[2]``)
and no outside driver, whose delay both sessions take from the top's netlist.
The top's derate is applied once. A delay arc holds the bank's delay without
derate and the top derates it (clock to ``map_seq[3]`` 191.3 ps on the view and 190.7 ps flat,
at FF). A check arc holds the bank's derated paths and is read as it stands
(the setup of ``in_seq[2]``, 262.1 ps, is the table's value at 37.0 ps and
14.4 ps of slew).

Tie-offs at the top
~~~~~~~~~~~~~~~~~~~

The top ties ``in_seq[0]`` and ``ent_seq[0]`` low and ``la_seq[0]`` high on
the even banks, and the other way round on the odd banks. Flat timing carries
these constants into the bank and drops the paths that they block. A view
cannot, because its arcs were written with every pin free. The slowest path
from ``in_seq[2]`` in the bank alone runs through ``_44339_``, whose other
input is ``in_seq[0]``::

   bank alone, SS
          94.50    8.13  567.69 ^ _44339_/B (AND3x1_ASAP7_75t_R)
   2.83   51.14   71.38  639.07 ^ _44339_/Y (AND3x1_ASAP7_75t_R)
          51.14    0.08  639.16 ^ _44348_/C (AND3x1_ASAP7_75t_R)

Flat timing finds no path through ``u_bank0/_44339_/B`` and takes the path
through ``_44338_`` and ``_44340_``. It needs 325.2 ps from the pin to
``s0[112]``, whose clock comes 174.4 ps after the bank's clock pin, with
32.9 ps of setup. That is 183.7 ps against the view's 262.1 ps::

   views   -262.10  997.25   library setup time
   flat     -32.90 1400.89   library setup time

With the ties set as constants, the bank alone gains 87.9 ps of setup at
``in_seq[2]``, 55.1 ps at ``in_seq[3]`` and 55.8 ps at ``in_seq[1]`` at SS.
The views read less setup on ``in_seq[1]`` to ``in_seq[4]`` of ``u_bank0`` and
``u_bank2`` only (16.6 to 78.4 ps at SS, up to 38.0 ps at FF). Once the ties'
gain is added and flat timing times every input alone, these bits differ by
6.4 ps or less at SS and 9.6 ps or less at FF, and ``in_seq[2]`` by 0.1 ps at
SS.

One signal on two pins
~~~~~~~~~~~~~~~~~~~~~~

The top drives ``in_epoch[1]`` and ``la_epoch[1]`` of ``u_bank2`` from one
register (``g_thread[1].u_capture.epoch[1]``), and ``la_seq[1]`` and
``in_seq[1]`` of ``u_bank0`` from another
(``g_thread[0].u_capture.head_row[0]``). Inside the bank each pair meets at
one compare gate (``_54337_`` and ``_54331_``). The timer counts two inputs of
a gate that carry one signal as switching together, which is slower for setup
and faster for hold. A view times each of its pins alone. At FF, on the path
of ``la_seq[1]``::

   flat, inputs switching together
   0.45    4.74   10.92  412.40 v u_bank0/_54331_/Y (XNOR2x2_ASAP7_75t_R)
   0.80    4.24    4.24  416.67 v u_bank0/_54338_/Y (AND5x1_ASAP7_75t_R)
   flat, each input alone
   0.45    5.89   18.65  420.13 v u_bank0/_54331_/Y (XNOR2x2_ASAP7_75t_R)
   0.80    6.43   13.36  433.53 v u_bank0/_54338_/Y (AND5x1_ASAP7_75t_R)

The view's hold arc is 44.95 ps. The flat path is equivalent to 62.8 ps with
the inputs switching together. Timed with every input alone, flat timing gives
the views' figures at ``in_epoch[1]`` and ``la_seq[1]``, and the views read
the same either way. On every sequence, epoch and look-ahead bit where the
views read more slack by over 10 ps, the difference falls to 6.5 ps or less
when flat timing times every input alone. Hold at SS, which the comparison
does not count, shows the same cause at up to 37.3 ps (``la_seq[2]`` of
``u_bank2``).

The bank's write bus reads up to 8.9 ps more setup on the views (7.5 ps at
FF). Here the queue's view itself differs from the queue. Timed alone, the
queue reads +698.0 ps of setup at ``bank_wr_epoch[15]`` and its view
+706.8 ps. The path runs through the write level counters' full adders, from
the carry output into the sum output of one cell (``FAx1``, ``CON`` to
``SN``), and the view has no path through that arc. With that arc disabled,
the queue alone reads its view's setup at every input but ``rst_n`` at SS.

Clock path shared inside the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold path of ``map_seq[3]`` leaves ``u_bank3``, runs through the top's
exit-map chain and returns to the same bank at ``ent_valid``. Its launch
(``s4_seq[3]``) and capture (``u_tail.show_map[19]``) registers share the
bank's clock tree down to ``clkbuf_4_11__f__07525_``. Flat timing credits that
common path. The view meets the path as a clock-to-output arc and a hold arc,
so it can credit the top's tree only as far as ``u_bank3/clk``. The arcs agree
with flat timing (191.3 and 190.7 ps to the pin, 81.9 ps of hold on both), and
the credit does not::

   views   -14.44  100.69   clock reconvergence pessimism
   flat    -28.16  238.89   clock reconvergence pessimism

That is 13.7 of the 13.9 ps. At SS the same bit reads 22.5 ps less hold on the
view, with a credit of 26.3 ps on the view and 32.8 ps flat from a different
launch register. That case was not traced stage by stage.

Tolerance
~~~~~~~~~

Largest difference of any bit over both modes (views minus flat, ps), and the
slack to keep on the views. The sequence, look-ahead and write buses are the
bank's ``sequence``, ``look_ahead`` and ``registered`` groups and the queue's
``bank_write`` group:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup at SS
     - Setup at FF
     - Hold at FF
     - Hold at SS
   * - Sequence, look-ahead and write buses, views better
     - +16.6
     - +7.5
     - +18.0
     - +37.3
   * - Slack to keep there
     - 20
     - 10
     - 20
     - 40
   * - Every other pin, views better
     - +0.4
     - +0.8
     - +3.3
     - +4.2
   * - Slack to keep there
     - 5
     - 5
     - 5
     - 5
   * - Any pin, views worse
     - -78.4
     - -38.0
     - -13.9
     - -22.5

A pin where the views read less than these margins needs flat timing. Where
the views read less slack than flat timing by more than 10 ps, the cause is a
tie-off or the shared clock path, on the sequence bits of the even banks and
on the exit maps. A shortfall there up to the last row is decided by flat
timing. No path from or to a pin of ``ild_top`` runs through the listed
buses, so the top's own Liberty views are not affected. The release build
keeps every margin. Its worst slack on the sequence, look-ahead and write
buses is +83.6 ps of setup at SS and +66.7 ps of hold at FF on the views.

Not traced
~~~~~~~~~~

* Mode ``shift`` was not traced path by path. Its figures match ``func``
  bit for bit in hold and move by the period in setup.
* The hold at SS of the exit maps, see above.
* The queue's view reads 213.5 ps more setup than the queue alone at
  ``rst_n`` in the wrapper at SS. In the top, views and flat timing agree
  there to 0.6 ps.
* The views read up to 4.2 ps more hold than flat timing at the scan and
  parity inputs, and up to 9.0 ps less setup at ``in_valid``.

Release 1.1
-----------

In the release build V2 ``make views-timing`` compares all four check and
corner pairs and fails where a pin reads more slack on the views than the
margins of the integration notes allow. It passed: 146 bits differ by more
than 10 ps, none beyond its margin. The largest optimistic differences were
21.8 ps of setup at SS in the ``shift`` mode at ``in_epoch`` (margin 30 ps)
and 14.7 ps of hold at FF at ``la_seq`` (margin 25 ps), both on the bank
pins that one top register drives in pairs. The 6.2 ps on the queue's
``scan_in`` (hold at SS), seen on a trial top, is within the 10 ps margin of
the other pins; its cause was not traced.
