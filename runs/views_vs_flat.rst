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

The two largest differences lie on bits with over 170 ps of slack. The other
bits that differ by more than 10 ps were not each checked for their slack,
and the cause of the differences on the chunk, look-ahead and exit-map bits
was not traced.

Not checked
-----------

* Flat timing's reference differs from the top's own, so flat hold at the top
  pins is 12.7 ps kind at FF. Run F2's figures at those buses (the redirect,
  the decode window and the scan ports) carry it. The second run above reads
  the top's constraints resolved on its own reference, but ``make
  port-timing`` does so only when ``port_flat_sdc`` names those files.
* The views are derated again by the top's constraints (5% on every cell,
  views included), which flat timing does not do to the same cells. No bus
  showed it beyond the figures above.
* Paths that start or end at a register file rest on its typical view.
