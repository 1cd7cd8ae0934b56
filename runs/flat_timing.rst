Flat timing of the routed top, run F2
=====================================

Run F2 times the routed top with both partitions as one design, in the
``func`` and ``shift`` modes at SS and FF. Each partition was closed against
port budgets, and the top against the partitions' timing views. This run
replaces both by the real paths, with every level's extracted parasitics. It
met setup and hold in every mode and corner. The worst setup is +7.7 ps at SS,
inside each lane bank (``g_lane[4].u_lane.body[13]`` to
``g_lane[4].u_lane.end_position[0]``). The worst path across a partition edge
is ``redirect_valid[1]`` into the queue at +13.5 ps (SS), and the worst hold
is +10.9 ps (a scan path in the top's fetch capture, FF). These figures count
the top's port budgets from a lane bank register. The section "Reference
register of the top's budgets" gives them against the top's own reference, with
a worst hold of +7.6 ps.

How it was run
--------------

``make flat-timing`` ran four sessions of the place-and-route tool, one for
each mode and corner, on 2 threads each. A session links the top's final
netlist with one copy of the lane bank's final netlist (instantiated as
``u_bank0`` to ``u_bank3``) and the queue's. That makes 189,873 instances in
all (34,174 in the top, 35,518 in each bank and 13,627 in the queue, which
holds the 16 register files). It reads the top's SPEF and each partition's SPEF
into its own instance (``read_spef -path``), the constraints of the mode with
``::clock_tree_built`` set, and propagates the clocks. The cells are timed
with the SS or FF libraries of all three threshold voltages, and the register
files with their typical view. Each session took 25 to 27 s.

The inputs were each level's ``6_final.v`` and ``6_final.spef`` under
``build/LEVEL/route``, all of them final layouts. The top was routed at
15:35 UTC, the queue at 13:15 and the lane bank at 12:26. The same SPEF of a
level serves both corners, because the flow extracts one set of parasitics.

Two points needed a decision:

* The top's constraints do not derate the register files, which have a
  typical view alone. The queue's constraints derate them by 10%, so
  ``flow/flat_timing.tcl`` sets the same derate after reading the top's
  constraints. The top's own constraints should carry it too.
* 324 drivers have no parasitics: the unused ``CON`` output of 292 full adders
  and ``rdata_out[45:44]`` of each register file. They drive nothing, so the
  extraction writes no net for them. The script counts them apart and fails
  the run on any driver with loads and no parasitics. No driver had
  parasitics in part, so every net that crosses a partition edge was joined
  from the top's SPEF and the partition's.

Results
-------

.. table:: Flat timing, run F2 (slack in ps, TNS in ns)

   ======  ======  ============  ===========  =====  ==========  ============
   Mode    Corner  Worst setup   Worst hold   TNS    Hold TNS    Untimed
   ======  ======  ============  ===========  =====  ==========  ============
   func    SS      +7.7          +24.9        0      0           16 tied bits
   func    FF      +188.3        +10.9        0      0           16 tied bits
   shift   SS      +180.5        +24.9        0      0           16 tied bits
   shift   FF      +583.7        +10.9        0      0           16 tied bits
   ======  ======  ============  ===========  =====  ==========  ============

Every register has a clock in both modes. The 16 untimed bits are
``in_seq[0]``, ``la_seq[0]``, ``ent_seq[0]`` and ``wr_seq[0]`` of each bank,
which hold the bank's parity and are tied.

.. table:: Each level alone against flat timing (worst slack, ps)

   ==================  =====================  ==========  ==========
   Level               Alone, from            Setup       Hold
   ==================  =====================  ==========  ==========
   ``ild_lane_bank``   its final report       +1.4        +11.2
   ``ild_queue``       its final report       +11.5       +11.0
   ``ild_top``         its final report       +19.5       +8.3
   flat                run F2, SS and FF      +7.7        +10.9
   ==================  =====================  ==========  ==========

The bank's worst internal path, ``body[13]`` to ``end_position[0]`` of lane 4,
reads +7.7 ps alone and flat, and it is now the worst setup path of the
design. The bank's own worst path (+1.4 ps) starts at ``ent_seq[1]`` on its
port budget, and the entry offsets meet by 157.5 ps or more in flat timing.
The queue's own worst path, ``redirect_valid[1]`` to ``u_out.b0_q[250]``,
reads +11.5 ps on its port budget and +13.5 ps flat. The top's own figures
rest on the partitions' views. Its worst setup (+19.5 ps) is the same redirect
path against the queue's view, and its worst hold (+8.3 ps) is ``scan_in[49]``
into the view of ``u_bank2``. Flat hold is +10.9 ps.

Run F1 timed an earlier layout of the top. Its headline figures were:

.. table:: Run F1 against run F2 (worst slack, ps)

   ==============================================  ======  ======
   Figure                                          F1      F2
   ==============================================  ======  ======
   Setup, ``func`` at SS                           +6.0    +7.7
   Setup across a partition edge, ``func`` at SS   +6.0    +13.5
   Hold, ``func`` at FF                            +9.0    +10.9
   Hold of a bus, ``func`` at FF                   +35.3   +24.3
   Setup, ``shift`` at SS                          +155.9  +180.5
   ``ild_top`` alone, setup                        +21.4   +19.5
   ``ild_top`` alone, hold                         +9.0    +8.3
   ==============================================  ======  ======

In F1 the redirect into the queue was the worst path of the design, and the
bank's internal path at +7.7 ps came seventh.

Worst paths
-----------

The ten worst setup paths at SS are four inside the banks, the same path in
each bank, and six from ``redirect_valid[1]`` into the queue's output
registers (+13.5 to +14.2 ps):

::

   setup 1   7.7 ps u_bank1/g_lane[4].u_lane.body[13]$_DFFE_PP_/QN
                    to u_bank1/g_lane[4].u_lane.end_position[0]$_DFFE_PP_/D (u_bank1)
   setup 5  13.5 ps redirect_valid[1] to u_queue/u_out.b0_q[250]$_DFFE_PP_/D (top > u_queue)
   setup 10 14.2 ps redirect_valid[1] to u_queue/u_out.b0_q[234]$_DFFE_PP_/D (top > u_queue)

The ten worst hold paths at FF are scan paths into ``SI`` pins, within one
level each:

::

   hold 1  10.9 ps g_thread[1].u_capture.head_data[229]$_DFF_P_/QN
                   to g_thread[1].u_capture.second_data[227]$_DFF_P_/SI (top)
   hold 2  11.3 ps u_bank0/g_lane[15].u_lane.body[11]$_DFFE_PP_/QN
                   to u_bank0/g_lane[15].u_lane.body[15]$_DFFE_PP_/SI (u_bank0)
   hold 9  11.7 ps u_bank0/wr_data[91]$_SDFF_PP0_/QN to u_bank0/u_tail.tails[7][15]$_DFFE_PP_/SI (u_bank0)

In the shift mode the worst setup paths are the APB crossings from
``u_apb.request_address`` to ``u_core_regs.read_data`` (+180.5 ps at SS
against the 1000 ps bound). Every path of the four runs, with its start, end
and the levels it passes, is in ``build/flat/MODE_CORNER/paths.tsv``.

Buses
-----

The worst slack of every bus between the levels, with its layers, repeaters
and channel tracks, is in the bus table (``make bus-tracks``). In the
``func`` mode the tightest are the redirect into the queue (+13.5 ps setup at
SS) and the chunk into ``u_bank3`` (+24.3 ps hold at FF, from
``g_thread[1].u_capture.head_parity[20]`` to ``u_bank3/skid[117]``). The
write buses' hold paths end at register file pins, so their hold figures are
estimates. In the ``shift`` mode every bus has 7.5 ns of setup slack or more
at SS and 24.3 ps of hold slack or more at FF.

Reference register of the top's budgets
---------------------------------------

The top's constraints count each port budget from the register whose clock
arrival is nearest the mean (``at_mean_arrival``). The top's sign-off times the
top with the partitions as Liberty views, one corner at a time, so the mean is
taken over the top's own 3,915 registers. Flat timing read the same constraints
with all 35,823 registers linked, and the mean moved into the lane banks. At FF
it took ``u_bank2/g_lane[0].u_lane.body[26]``, 12.7 ps later than the top's own
reference (the record "The top on the partitions' views against flat timing"
traces it). Every input budget of the top therefore started late and every
output budget ended late. Its inputs read more hold and less setup than the
top's own constraints define, and its outputs the reverse.

Flat timing now reads constraints that were resolved for the top alone.
``make flat-timing-MODE-CORNER`` first runs ``flow/flat_sdc.tcl`` on the top's
``6_final.odb`` and ``6_final.spef`` with the corner's cell libraries and the
partitions' views of that corner (slow at SS, fast at FF). The script reads the
mode's constraints with ``::clock_tree_built`` set and writes them out with
``write_sdc``, so every delay names its reference pin. It stops if a clock has
no reference pin, or more than one, or one inside a partition. The flat session
then reads that file. It stops with FLW-0924 before the constraints are read
if a reference pin is missing from the flat netlist, and with FLW-0925 after
its figures are written if a clock has no reference pin at all. The resolved
files are in ``FLAT_DIR/sdc``. Read back on the top with the views, the
resolved FF file gave the same worst slacks and the same sum of every port's
setup and hold slack, to 0.1 fs, as the original constraints.

.. table:: Reference registers of the top, both modes (arrival midway between early and late, ps)

   ======  ===========================================  =======  =====  ==================================
   Corner  ``core_clk`` reference                       Arrival  Mean   ``apb_clk`` reference, arrival
   ======  ===========================================  =======  =====  ==================================
   SS      ``g_thread[1].u_capture.second_parity[30]``  360.2    360.3  ``u_apb.response_data[10]``, 112.0
   FF      ``g_thread[0].u_capture.second_data[255]``   197.8    197.8  ``u_apb.response_data[10]``, 62.2
   ======  ===========================================  =======  =====  ==================================

The APB budgets were already counted from ``u_apb.response_data[10]`` in flat
timing, so their figures did not move. The last full sign-off run of the top
chose other registers for ``core_clk`` (``g_thread[0].u_carry.scan_66[10]`` at
SS, ``g_thread[0].u_carry.last_data[90]`` at FF) and ``u_apb.response_data[1]``
at FF. The sign-off extracts its own parasitics. In the resolving session its
registers arrive 1.9 ps earlier at SS and 0.2 ps later at FF than the ones
chosen here.

Both runs used the routed layouts of run F2 and 2 threads for each session.
Worst slack of each session (ps):

.. table:: Worst slack before and after the top's reference (ps)

   ======  ======  ============  ============  ===========  ===========
   Mode    Corner  Setup before  Setup after   Hold before  Hold after
   ======  ======  ============  ============  ===========  ===========
   func    SS      +7.7          +7.7          +24.9        +24.9
   func    FF      +188.3        +202.8        +10.9        +7.6
   shift   SS      +180.5        +180.5        +24.9        +24.9
   shift   FF      +583.7        +583.7        +10.9        +7.6
   ======  ======  ============  ============  ===========  ===========

The worst hold at FF is now ``scan_in[49]`` to ``u_bank2/s4_starts[225]``
(``SI``). The top timed alone on the partitions' fast views, with the same
constraints, reads a worst hold of +8.1 ps. The nine next hold paths are scan
inputs into the banks as well, from +7.7 to +10.2 ps. The session writes the
worst slack of each group of top ports into ``ports.tsv``:

.. table:: Top ports in the ``func`` mode, worst slack before and after (ps)

   ==========  =========  =================  =================  =================  =================
   Interface   Direction  Setup at SS        Hold at SS         Setup at FF        Hold at FF
   ==========  =========  =================  =================  =================  =================
   fetch       in         +61.0, +65.9       +52.6, +49.6       +287.7, +302.2     +27.4, +14.7
   fetch       out        +186.1, +183.1     +196.9, +201.7     +370.7, +361.8     +90.5, +108.8
   redirect    in         +13.5, +18.4       +88.7, +85.7       +188.3, +202.8     +67.8, +55.2
   decode      out        +216.2, +213.2     +149.6, +154.5     +420.6, +411.7     +50.6, +68.9
   decode      in         +54.6, +59.5       +83.9, +80.9       +245.9, +260.4     +54.3, +41.7
   APB         in         +1275.1, +1275.1   +69.1, +69.1       +1633.6, +1633.6   +28.8, +28.8
   APB         out        +1275.1, +1275.1   +179.7, +179.7     +1633.6, +1633.6   +83.0, +83.0
   scan        in         +464.6, +469.5     +59.8, +56.8       +712.3, +726.8     +20.3, +7.6
   scan        out        +331.1, +343.3     +94.3, +99.2       +677.8, +661.7     +28.7, +39.8
   ==========  =========  =================  =================  =================  =================

The ``shift`` mode has the same hold figures, 7.2 ns of setup slack or more
at every core port group and 5.3 ns at the APB ports. Of the buses at the
partitions' pins, only the redirect into the queue moved. It reads +18.4 ps
setup at SS (from +13.5) and +55.2 ps hold at FF (from +67.8). Every other bus pin reads the same to 0.1 ps. Paths
that neither start nor end at a top port keep their slack, and only move in the
lists of the ten worst as port paths leave or join them.

``make flat-case`` gained two cases, and every earlier case still failed as it
must. The first renames every reference pin of the resolved ``func`` SS file
with ``tests/cases/flat_reference_bad/missing_pin.sed``, and the second reads
the top's own constraints unresolved:

::

   [ERROR FLW-0924] Flat timing, func mode at SS: the budgets of apb_clk count from
     u_apb.response_data[10]$_DFFE_PP__missing/CLK, which the flat netlist does not hold
   [ERROR FLW-0925] Flat timing, func mode at SS: the constraints give core_clk, apb_clk no
     reference pin, so the budgets count from the flat design's registers

Not checked
-----------

* A new netlist or layout of any level needs a new run
  (``make flat-timing bus-tracks``, about two minutes).
* Every session of run F2 warned that the lane bank's parasitics held
  several entries for five nets (``net13796`` among them) and summed them.
  The record "Flat timing with shared bank port nets" traces the cause (two
  bank pins on one top net), shows that the sum was exact, and joins those
  entries before the sessions read them.
* Crosstalk is not counted, and no on-chip variation beyond the constraints'
  5% is applied.
* Paths that start or end at a register file rest on its typical view and are
  estimates.
* ``make port-timing`` still times its flat sessions on the top's own
  constraints, so its flat figures at the top's ports count from the lane
  bank register.
* The reference registers are chosen with the route's parasitics, not the
  sign-off's own extraction, so they can differ from the sign-off's choice by
  a few picoseconds of arrival.
* This run is not sign-off. The sign-off of the same top layout is in
  "Top route, run 1", section Sign-off.
* ``make flat-case`` sees flat timing fail without the queue's SPEF and with
  every other net of it removed, and the bus figures fail on a DEF without
  its nets, and the feedthrough count finds a buffer added from a bank input
  to a bank output. It was run again on the inputs of run F2 and passed.
