Queue route, runs 1 to 6: the register files on the register tree
===================================================================

Placed database of the queue (16 register files, 57% of the core, setup met by
45 ps at SS with an ideal clock), clock tree by the stock step with its repair
skipped, then the functional constraints read again, the scan enable freed, and
one repair of setup and then hold with the slow and fast libraries loaded
together, aimed at a hold margin of 12 ps as in the lane bank.

Before the tree, the files' 32 clock pins leave the clock net, so that the tree
builder puts them on no macro tree of their own; after it they hang on the
register tree. The files' write ports (88 of each file's 94 timed inputs, 1,408
in all) come straight from the ports with a minimum input delay of 0 against the
registers' mean arrival, and each wants 50 ps of hold at every corner, so the
files' clock decides how much hold padding the queue needs. No rows reach the
files' pin edges (the channels between them are 2.2 um, the row halo 1 um), so
every clock buffer of a file stands 10 to 20 um from its pin.

Cause and fix
-------------

* Run 1: each file on a BUFx4f from the net above its nearest register leaf. The
  buffer drove both pins (50 fF) at 150 ps of slew, 83 ps, so the files were
  clocked about 90 ps after the registers at SS, and hold missed by 111 ps at the
  write ports; repair stopped at -101.6 ps after 1,166 buffers, with slews up to
  659 ps on its own buffers.
* Run 2: a BUFx4f SLVT branch for each set of four, from the root net, and a
  BUFx12f SLVT for each file. The files came within 10 ps of the mean at SS but
  20 to 40 ps after it at FF, since the wire from buffer to pin (16 to 33 ps)
  does not scale with the corner. Hold stopped at -60.9 ps (1,666 buffers).
* Run 3: the files' buffers straight on the root net. Its load rose from 33 to
  118 fF over the whole strip, the tree's mean arrival went from 204 to 229 ps at
  SS, and the files came no earlier: hold -73.6 ps.
* Run 4: a trunk for each half from the clock port's net. The port's outside
  driver (BUFx2) then drove 42 fF at 140 ps of slew, and the mean arrival went to
  334 ps at SS, far past the 5% of the period that port registers may stand off
  the mean. Dropped.
* Run 5 (kept): the branch of run 2 with a buffer of its own for each clock pin,
  so that each drives 25 fF. The files reach their pins at 195 to 210 ps at SS
  (mean 204) and 111 to 126 ps at FF (mean 107). Each write port still needs
  about 70 ps of padding at FF, and the rows near the files are packed, so hold
  repair may use the delay cells HB1 to HB4 (HB4xp67 about 35 ps at FF in the
  room of a BUFx2 of 13 ps). Hold then closed at +1.7 ps with setup met.

Report lines
------------

::

   run 1:  2  52.3  152.5  83.0  250.2 ^ queue_macro_clock_142707/Y (BUFx4f_ASAP7_75t_SL)
   run 2:  u_set_t1_odd.u_macro1/wclk 144.9 at FF, mean 106.5; hold -62.3 before repair
   run 4:  4  41.6  140.4  45.3  45.3 ^ clk (in); corner slow mean 334.0
   run 5:  u_set_t0_even.u_macro0/wclk 204.1 at SS (mean 204.1), 120.3 at FF (mean 106.6)
   run 5:  worst slack min 1.67, wns max 0.00, tns max 0.00

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - Placed
     - placement (ideal clock, SS)
     - +45.0
     - 0
     - not timed
     - not routed
     - not routed
     - 3252 (57%)
   * - 1, leaf-level BUFx4f a file
     - clock tree
     - -0.4
     - -1.8
     - -101.6
     - not routed
     - not routed
     - 3376 (59%)
   * - 2, set branch, BUFx12f a file
     - clock tree
     - 0
     - 0
     - -60.9
     - not routed
     - not routed
     - 3396 (59%)
   * - 3, buffers on the root net
     - clock tree
     - 0
     - 0
     - -73.6
     - not routed
     - not routed
     - 3459 (60%)
   * - 4, trunk from the port net
     - clock tree
     - -0.1
     - -0.2
     - -37.4
     - not routed
     - not routed
     - 3444 (60%)
   * - 5, a buffer a pin, delay cells
     - clock tree
     - 0
     - 0
     - +1.7
     - not routed
     - not routed
     - 3411 (59%)
   * - 6, run 5 with the port nets held
     - clock tree
     - 0
     - 0
     - +1.8
     - not routed
     - not routed
     - 3403 (59%)

Run 6 is run 5 with the nets at the ports held from repair, so that each port
keeps the buffer that sign-off asks for (in a trial floorplan, r_queue_route_2,
setup repair had taken out the cell at ``dec_ready``); it is the committed hook.
Each clock tree stage took 25 to 32 s. One hold buffer is left at 414 ps (run 5)
and 497 ps (run 6) of slew, for the global route's repair of slew to take.

Not checked here: routing (see r_queue_route_2), and whether the delay cells,
barred from the placement with the other weak cells, pass sign-off's electrical
checks on this floorplan.
