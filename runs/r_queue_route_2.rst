Queue route, runs 5 and 6 at global route: the strip has no room for the files' nets
=====================================================================================

The clock trees of runs 5 and 6 (r_queue_route_1) went on to global route, which
ended 35,321 and 35,952 tracks over capacity on about 16,000 gcell edges after 30
rounds, with M6 at 102 to 103% and M4 at 83% of their tracks, and stopped the
flow (GRT-0116). The placed database alone, before the tree and the hold padding,
already overflows by 14,343 tracks with the platform's 25% reserve and by 5,553
with 5%, so neither the tree nor a reserve setting is the cause.

Cause
-----

The files block M1 to M4 over their whole outline, and their sets stand in two
rows of eight (x 17.5 to 82.5 um and 242.1 to 307.2 um) across 16.8 of the strip's
19.98 um, with no rows above them and none in the 2.2 um channels at their pin
edges. Every net of a file therefore leaves the span of the eight files toward
the logic in the middle on M6 alone over the files, or on M2 and M4 in the 1.1
um below and 2.1 um above them. A cut through the inner set of the
west row (x 65 um) crosses about 400 signal nets: 220 carry read data from the
files to the read logic in the middle, 84 carry write data from their buffers
beyond the span back to the files' pins, and 66 run from ports above the files to
those buffers. Across the same cut there are about 260 M6 tracks over the files,
less the supply straps and the reserve, and about 140 M2 and M4 tracks above and
below them. Placement cannot help: the buffers go to the nearest rows, which lie
outside the span.

A taller strip gives the nets those rows and tracks. In a trial floorplan 5.4 um
taller (20 rows above the files; the middle channel 5.4 um narrower, so that the
top keeps its height), run in a scratch folder with the same placement and
routing settings, the placed database overflowed by 3 tracks, and the run went
on through the clock tree, global route, detailed route, fill, the final report
and GDS. Global route there ended 495 tracks over the 25% reserve on 483 edges,
all with free tracks, and detailed route finished with no violation; with a 20%
reserve on M2, M4 and M6 the same global route was 40 tracks over. The trial is
no layout of the project: the height is a floorplan setting that the top shares.

Report lines
------------

::

   run 5, global route:
   M4              126051        104405           82.83%             6 /  0 / 8886
   M6              100569        102369          101.79%             7 /  0 / 17232
   [INFO GRT-9011] Tightest area (242.8, 11.4) (245.1, 13.7) um: 401% of what detailed routing can fill
   [WARNING GRT-1285] 1077 nets must cross the edge of the area from (51.9, 0.0) to (254.8, 20.0) um,
     but at these settings the router counts 562 tracks across it
   placed database, nets across x = 65 um:  read 220, write 84, port 66, other 29
   placed database, nets across x = 258 um: read 264, write 44, port 77, other 36
   trial, final:     worst slack max 21.99, worst slack min 1.85 (u_set_t0_odd.u_macro1/wdata_in[37] at FF)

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
   * - 5, placed database, 25% reserve
     - not timed
     - 
     - 
     - 14,343
     - not routed
     - 3252 (57%)
   * - 5, placed database, 5% reserve
     - not timed
     - 
     - 
     - 5,553
     - not routed
     - 3252 (57%)
   * - 5, clock tree
     - 0
     - 0
     - +1.7
     - not routed
     - not routed
     - 3411 (59%)
   * - 5, global route
     - stopped
     - 
     - 
     - 35,321
     - not routed
     - 3411 (59%)
   * - 6, global route
     - stopped
     - 
     - 
     - 35,952
     - not routed
     - 3403 (59%)
   * - Trial strip, placed
     - not timed
     - 
     - 
     - 3
     - not routed
     - 3247 (43%)
   * - Trial strip, clock tree
     - 0
     - 0
     - +12.1
     - not routed
     - not routed
     - 3336 (45%)
   * - Trial strip, global route
     - 0 (+11.4 worst)
     - 0
     - not reported
     - 495 over the reserve, none over the tracks
     - not routed
     - 3360 (45%)
   * - Trial strip, final, extracted
     - 0 (+22.0 worst)
     - 0
     - +1.9
     - 495 over the reserve
     - 0
     - 3360 (45%)

The trial took 83 s from the floorplan to GDS. In its final layout 756 of the
1,132 hold cells are delay cells (HB1 to HB4). Sign-off of the trial layout (run
5's hook, 14 minutes) failed, but routing, the deck, slack, clocks, corners, lvs,
equivalence and gate simulation passed:

::

   slack setup/func/SS pass 0.023696 ns, redirect_valid[0] to u_out.b0_q[152]$_DFFE_PP_/D
   slack hold/func/FF pass 0.00029 ns, bank_wr_start[21] to u_set_t0_odd.u_macro1/wdata_in[37]
   clocks port_skew/func/SS/core_clk pass 0.0070305 ns (at most 0.05555); 0 of 1430 port registers over
   clocks slew/func/TT pass 31.127 ps (at most 60)
   routing rules pass 0 violations;  drc deck pass ran 258 rules
   fail electrical port_buffers: dec_ready meets logic with no buffer (the trial's placement
     had made its buffer an inverter, and setup repair after the tree took that out)
   fail ir drop/VDD 0.853 %, drop/VSS 0.923 % (at most 0.8), at u_set_t0_even.u_macro0
     and at a file's clock buffer, over 5 supply pin shapes on M6
   fail structure unread_input: bank_wr_seq[0], [6], [12], [18];  error record: no row for ild_queue

Next: the floorplan of the queue needs rows and tracks beside its files, by a
taller strip or another arrangement of the sets. Not checked: the routed queue
itself (it has no layout past the clock tree), its GDS, views and sign-off; run
6's held port nets past the clock tree. The views and picture targets ran on the
trial layout (39 s); its fast view reads hold at -7.5 ps on a port path without
the outside driver, which the top's timing has to supply. In the
trial, extraction read the files' write-port hold 10 ps below the clock tree's
estimate, and sign-off another 1.6 ps below, which leaves no margin for the top's
flat timing; the supply drop of a taller strip needs its own look.
