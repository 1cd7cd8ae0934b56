Queue route, runs 7 to 9: a narrower queue with a routing band, routed to sign-off
==================================================================================

The queue could not simply trade width for height. Each outer macro set must
stay under its own bank, and bank 0's set can start no further east than
x = 66.2 um in the top, so the queue can lose at most 32.6 um of width
(``QUEUE_INSET`` 64.056 instead of 47.736). At that width the specification's
56% (plus or minus one point) allows a core of at most 19.98 um, which leaves
eight rows above the macros. The taller trial of r_queue_route_2 had twenty.

Floorplan
---------

The trials below were placed in scratch folders with the committed placement
settings and then routed globally on the placed database, at the platform's
25% reserve. The sets first stood at the mates' ends, as before, with the
outer banks' write buses moved inward. Overflow then gathered where the inner
banks' buses run 17 um sideways to their sets, so each set was centred under
its bank's write bus instead (macro ``m`` under bytes ``4m`` to ``4m+3``), and
an outer set is moved inward as a whole until it fits the core. The read data
of the outer sets still crosses the inner sets on M2, M4 and M6, and the eight
rows above the macros do not carry it. A band of 3.24 um above the core, with
no rows, does (``QUEUE_NORTH_MARGIN``). Utilization is counted over the core,
so the band costs die area but no utilization.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Sets
     - Placed utilization
     - Overflow at placement (tracks)
   * - Committed before
     - 324.65 x 19.98
     - mates' ends
     - 56.6%
     - 14,343
   * - a
     - 292.01 x 22.14
     - mates' ends
     - not measured
     - 2,381
   * - b
     - 292.01 x 22.14
     - under the write bus
     - 55.7%
     - 1,261
   * - b with north band 2.70
     - 292.01 x 23.76
     - under the write bus
     - 55.7%
     - 28
   * - b with north band 3.24 (kept)
     - 292.01 x 24.30
     - under the write bus
     - 55.7%
     - 17
   * - b with north band 3.78
     - 292.01 x 24.84
     - under the write bus
     - 55.7%
     - 9

The top grows by 4.32 um. The write buses of banks 0 and 3 now reach the queue
16.75 um further in, so the top has to jog them in the middle channel. The
other two buses still drop straight down.

Cause and fix
-------------

* Run 7 placed and routed the new floorplan with the core grid's M6 straps
  at half the pitch and about half the width (0.16 um every 2.7 um), and the
  macro grid's M5 straps every 1.2 um instead of 2.4. The macros' drop fell to
  0.54%. VSS still read 0.828% at a register file's clock buffer, a BUFx12f at
  the end of a short row beside ``u_set_t1_odd.u_macro3``, about 3 um of rail
  away from the nearest M5 strap. One hold buffer drove a byte mask of ten
  macro pins at 392 ps of slew, which extraction showed and the global route's
  repair had not.
* Run 8 put the core's M5 straps every 2.7 um, let the global route's repair
  work to a slew margin of 25%, and kept 15% of M2, M4 and M6 in reserve. The
  detailed router had routed run 7 clean at 1,310 tracks over the 25% reserve.
* Run 9 (kept) keeps 10% of M2, M4 and M6 in reserve. Reserves of 8% and 5%
  still left one to three tracks over, so they were not kept.

``dec_ready`` arrives 600 ps into the cycle, and the setup repair of placement
turns its port buffer into an inverter (``INVx4_ASAP7_75t_SL rebuffer2201`` in
run 9's placement). The clock tree hook now gives every port that does not
drive a single buffer one of its own (``dec_ready``, ``scan_en`` and
``test_mode`` in run 9) and holds all 1,183 port buffers and port nets from the
repairs that follow.

Report lines
------------

::

   run 7, global route:  1176 gcell edges exceed the adjusted capacity by 1310 tracks; all have free tracks.
   run 7, sign-off:      fail drop/VSS: 0.828 % (at most 0.8), 5.8 mV at queue_file_clock_3_62428 (258.336, 16.74)
   run 7, sign-off:      fail slew/func/SS: 1 pins over; worst hold5004/Y 0.3921 ns (at most 0.32)
   run 8, global route:  347 gcell edges exceed the adjusted capacity by 349 tracks; all have free tracks.
   run 9, global route:  2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   run 9, clock tree:    Queue ports: buffer added after dec_ready
   run 9, detailed route: Number of violations = 0.
   run 9, IR (VDD):      Worstcase IR drop: 3.78e-03 V, Percentage drop : 0.54 %

The two edges left in run 9 straddle the pin edges of ``u_set_t0_odd.u_macro0``
and ``u_set_t1_even.u_macro0``, where the macro leaves a gcell only its pin
column on M4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run, stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - 7, final, extracted
     - 0 (+15.2 worst)
     - 0
     - +11.1
     - 1,310 over the 25% reserve
     - 0
     - 3482 (60%)
   * - 8, final, extracted
     - 0 (+8.4 worst)
     - 0
     - +13.6
     - 349 over the 15% reserve
     - 0
     - 3485 (60%)
   * - 9, clock tree
     - 0
     - 0
     - +12.0
     - not routed
     - not routed
     - 3409 (59%)
   * - 9, final, extracted
     - 0 (+11.5 worst)
     - 0
     - +11.0
     - 2 over the 10% reserve, none over the tracks
     - 0
     - 3479 (60%)

Area is that of the cells and macros over the core, as the final report gives
it.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Trial strip (r_queue_route_2)
     - Run 9
   * - Die
     - 324.65 x 25.38 um
     - 292.01 x 24.30 um
   * - Core
     - 322.49 x 23.22 um
     - 289.82 x 19.98 um
   * - Placed utilization
     - 43%
     - 55.8%
   * - Global route
     - 495 over the 25% reserve
     - 2 over the 10% reserve
   * - Routing violations
     - 0
     - 0
   * - Static IR drop, VDD and VSS
     - 0.853% and 0.923%
     - 0.54% and 0.51%
   * - Port buffers
     - fail (``dec_ready``)
     - pass

Sign-off
--------

Run 9 went on to fill, the final report, GDS, the abstract LEF and the timing
view of each corner, each in a session of its own, and the picture. The whole
flow from the floorplan to GDS takes about four and a half minutes on four
threads.

The full sign-off of run 9 (both modes, 21 minutes on four cores) ended in
SIGNOFF FAIL, with 27 checks passed. The only failure is the pending row for
the queue's mutant draw, under which nothing fails any more. A second full run
with ``--record`` wrote the queue's row of ``runs/signoff.csv`` and gave the
same result.

::

   slack setup/func/SS pass 0.014355 ns, redirect_valid[1] to u_out.or_q[176]$_SDFFE_PP0P_/D
   slack hold/func/FF pass 0.012725 ns, u_out.w_q[300]$_DFF_P_/QN to u_out.b0_q[105]$_DFFE_PP_/SI
   clocks port_skew/func/SS/core_clk pass 0.010884 ns (at most 0.05555); 0 of 1430 port registers over
   clocks slew/func/TT pass 28.416 ps (at most 60)
   electrical slew/func/TT pass 0 pins over; worst hold7826/Y 0.1632 ns (at most 0.32)
   electrical port_buffers pass 0 ports meet logic with no buffer or pad between
   routing rules pass 0 violations; opens 0 of 15247 signal nets; shorts 0
   drc deck pass ran 258 rules (36 of the die's 90 windows)
   ir drop/VDD pass 0.53986 % (at most 0.8), 3.78 mV at u_set_t0_even.u_macro0
   ir drop/VSS pass 0.51171 % (at most 0.8), 3.58 mV at u_set_t0_even.u_macro0
   power total pass 107.2 mW on the run test=workload,seed=1, mode func, corner TT
   mutants all pass 93.333 % (at least 85), 28 of 30 caught
   fail pending/*: nothing fails under the pending row ild_queue:mutants: remove the row

The drop is taken with the supplies fed over the queue's own M6 pin shapes, as
sign-off does for a block, because the top's share covers its grid down to the
partition pins. Macro power is 99.8 mW of the 107.2 mW, from the macros' Liberty
and the specification's 1.2 mW each.

Not checked
-----------

* The top's timing and routing with the new outline. The write buses of banks
  0 and 3 must jog 16.75 um in the middle channel, and the top's M6 to M7
  connections must land on the narrower supply pins.
* Hold at the ports in the queue's own fast view reads -8.6 ps without the
  outside driver, as before, and is left to the top's flat timing.
* The global route ends two tracks over the 10% reserve, on two gcell edges
  with free tracks (see above). No edge is over its tracks.
* The DRC deck ran on 36 of the die's 90 windows, as sign-off draws them.
* Runs 7 and 8 were judged by sign-off's power, IR, electrical, slack and
  clock checks alone.
