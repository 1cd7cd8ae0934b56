Mangawhai-ILD integration notes
===============================

Mangawhai-ILD is delivered as one hard macro, ``ild_top``, with the four lane
banks and the queue hardened inside it. You place one instance in each core,
with fetch on its north edge and decode on its south edge. The outline is
fixed at RTL freeze.

Release 1.5.2 lays out every level from the RTL with the constraints and
outline of release 1.4. Its flow is that of release 1.4, except that the lane
bank's clock tree stage repairs setup before it gives any register a later
clock, and the top's hold repair after routing also pads the banks' outputs
into the queue (floorplan document, section Clock tree and hold repair). Its
APB side sees the core out of reset up to three ``pclk`` cycles after
``rst_n`` rises, as in release 1.5 (interface document, section Where
requests meet). It holds the parity error counters PERRS0 at 0x020 and
PERRS1 at 0x024 of release 1.5 (interface document, section Parity error
counters) and keeps the repairs of release 1.5.1 to three defects that show
at the ports:

- An instruction with a z immediate behind 66h and REX.W = 1 has a 4-byte
  immediate, so its end mark and the next start mark move two bytes later
  (specification, section Length rules).
- CHUNKS no longer counts a chunk handshaken in its thread's redirect cycle,
  which is discarded.
- An access to a core-domain register that a core reset meets completes with
  an error within three ``pclk`` cycles of the fall of ``rst_n``, or with
  exactly the value that the core read (interface document, section Where
  requests meet).

The pins, modes and port budgets are those of release 1.4, and you take the
views of every level from ``build/handoff/LEVEL``. Release 1.5 was built as
an ECO, whose files (``eco/``, ``signoff/ild_top_eco.toml``) stay in the
tree and run at commit ``e199001``.

Release 1.4 takes out most of the hold buffers of release 1.3. It keeps the
RTL, the outline, the pin places and the port budgets of release 1.3 and
changes only the layout flow. The scan chains are stitched again by clock
leaf after the clock tree and end on no synchronizer's first stage, hold
repair may take the kit's delay cells at every level, each level repairs hold
to a margin derived for it, and the top trims a bank's clock pin on its
global routes only when the bank stands 20 ps before the top's mean there.
The macro holds 6,520 hold buffers over all instances instead of 13,682, and
128,056 placed cells instead of 136,023. Its
ports, modes and behaviour at every port and in every cycle are those of
release 1.3. Its scan chain order, hold buffers, clock arrivals and clock
pin trims are new.

Release 1.3 recovered power. Every register group of 16 flops or more that
holds its value is clocked through a clock gate at its load enable, and the
hold multiplexers in front of those groups are gone. The lane bank therefore
synthesizes to 19,976 cells instead of 24,397, the banks are 78.57 um square,
and the macro is 9.3% smaller than in release 1.2. Each lane bank, the queue
and the top were run beside their release 1.2 modules on the testbench's
tests, the redirect, reset-alone and back-pressure runs among them, and gave
the same outputs in every cycle (``make bank-shadow``, ``make queue-shadow``,
``make top-shadow``). Since release 1.5.1 release 1.2 is compared with the
three repairs applied to it as patches, and ``make register-repairs`` adds a
bench that reaches both register repairs at the top's ports.

Each figure below names the run that made it, by its name in the table of
runs. The release 1.5.2 layouts are runs B35 (lane bank), Q35 (queue, release
1.4's layout byte for byte, since its RTL is unchanged) and T42 (top). Where a
section has no figure of these runs, it gives that of the release 1.4
layouts, runs B33 and T39, as the release build V8 measured them. Where a
figure of release 1.3, 1.2 or 1.1 is kept for comparison, it is named as run
V7's, V6's or V4's. The lane bank and the queue pass their full sign-offs on
runs B35 and Q35. The top's full sign-off on run T42 passes every item but
the static drop, which stays open as in every release since 1.3, and the
project's own check ``make ir-top`` judges it instead (see Known
limitations). Figures that include the register files are estimates, because
the register file has an abstract model with a typical view only.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 349.92 x 123.12 um (43,082 um2), lower left corner at 0, 0
   * - Orientation
     - R0 as delivered. Every pin place below is given in R0
   * - Layers used inside the outline
     - M1 to M7 for signals, M8 and M9 for the macro's power mesh
   * - Signal pins
     - M5 on the north and south edges (0.024 x 0.192 um), M4 on the west
       and east edges (0.192 x 0.024 um), centres on the 0.048 um track grid
   * - Supply pins
     - ``VDD`` and ``VSS``, 32 and 33 vertical M9 straps

The macro uses every layer up to M9 inside its outline, so route none of
your wiring across it. Release 1.2 was 370.44 x 128.25 um (run V6) and
release 1.1 422.28 x 141.21 um (run V4). The die shrank with the lane bank,
and the queue kept its width, so the regions beside the queue, filled by the
top's own rows, are narrower.

The partitions are placed as in the specification, section Outline at RTL
freeze. Cells are the standard cells of each routed layout without fill,
decap and tap cells (``make check-routed`` on runs B35, Q35 and T42).

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Size (um)
     - Cells
   * - ``u_bank0``
     - 1.104, 35.370
     - R0
     - 78.57 x 78.57
     - 22,899
   * - ``u_bank1``
     - 81.774, 35.370
     - MY
     - 78.57 x 78.57
     - 22,899
   * - ``u_bank2``
     - 189.552, 35.370
     - R0
     - 78.57 x 78.57
     - 22,899
   * - ``u_bank3``
     - 270.270, 35.370
     - MY
     - 78.57 x 78.57
     - 22,899
   * - ``u_queue``
     - 28.944, 1.104
     - R0
     - 292.008 x 24.30
     - 12,530 and 16 register files
   * - Top's own cells
     - center column (29.208 um wide), north strip and channels
     -
     -
     - 24,532

At placement the lane bank of run B33 fills 62.6% of its core and the queue
of run Q35 56.0%, register files included (``make check-routed-placed``).

Pins
----

The pin places are those of release 1.3, as the routed layout of run T39
gives them, and releases 1.5.1 and 1.5.2 place the pins with the same scripts
on the same outline. Every pin keeps its layer, edge and order from release
1.1, but its coordinate moved with the outline of release 1.3. Coordinates are pin centres in microns. Within a group
the pins follow the order given, and a bus runs from its lowest bit up unless
the table says otherwise.

.. list-table:: North edge (M5, y = 123.024)
   :header-rows: 1

   * - Ports
     - x
     - Order, west to east
   * - ``scan_in[19:0]``, ``scan_out[19:0]`` (bank 0)
     - 2.796 to 8.220
     - ``scan_in`` from bit 0, then ``scan_out`` from bit 0
   * - ``fetch_valid[0]``, ``fetch_data[127:0]``
     - 8.412, then 11.148 to 46.140
     - valid, then data from bit 0, byte by byte
   * - ``fetch_data[255:128]``, ``fetch_valid[1]``
     - 115.308 to 150.300, then 153.036
     - data from bit 255 down to 128, then valid
   * - ``scan_out[39:20]``, ``scan_in[39:20]`` (bank 1)
     - 153.228 to 158.652
     - ``scan_out`` from bit 39 down, then ``scan_in`` from bit 39 down
   * - ``fetch_ready[0]``, ``rst_n``, ``clk``, ``fetch_ready[1]``
     - 164.748, 171.516, 178.332, 185.100
     - as listed
   * - ``scan_in[59:40]``, ``scan_out[59:40]`` (bank 2)
     - 191.244 to 196.668
     - as bank 0
   * - ``fetch_valid[2]``, ``fetch_data[383:256]``
     - 196.860, then 199.596 to 234.588
     - as slot 0
   * - ``fetch_data[511:384]``, ``fetch_valid[3]``
     - 303.804 to 338.796, then 341.532
     - as slot 1
   * - ``scan_out[79:60]``, ``scan_in[79:60]`` (bank 3)
     - 341.724 to 347.148
     - as bank 1

Each fetch slot lies right above the bank that takes it. The odd banks are
mirrored, so their slots and scan pins run in the opposite direction.

.. list-table:: South edge (M5, y = 0.096)
   :header-rows: 1

   * - Ports
     - x
     - Order, west to east
   * - Decode window and ``dec_ready``
     - 130.092 to 219.804
     - ``dec_valid``, ``dec_tid``, ``dec_count[5:0]``, then for each byte
       ``k`` from 0 to 31 ``dec_data[8k+7:8k]``, ``dec_parity[k]``,
       ``dec_start[k]`` and ``dec_end[k]``, then ``dec_ready``

.. list-table:: West edge (M4, x = 0.096)
   :header-rows: 1

   * - Ports
     - y
     - Order, south to north
   * - Redirect
     - 25.740 to 26.844
     - ``redirect_valid[1:0]``, ``redirect_offset[9:0]``
   * - APB
     - 26.940 to 35.004
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``

.. list-table:: East edge (M4, x = 349.824)
   :header-rows: 1

   * - Ports
     - y
     - Order, south to north
   * - Queue chains
     - 2.892 to 23.628
     - ``scan_in[87:80]``, then ``scan_out[87:80]``
   * - Test controls and the top's chains
     - 25.884 to 34.908
     - ``scan_en``, ``test_mode``, then ``scan_in[c]`` and ``scan_out[c]``
       in pairs for ``c`` from 88 to 99

Power
-----

The supply pins are the top's M9 straps, which run the height of the macro.
Your grid must connect to every strap of both nets, because the drop figures
below take each of the straps of a net as a supply source.

.. list-table:: Top grid in run T39 (microns)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Centres
   * - M9, supply pins
     - vertical
     - 0.8
     - 10.8
     - ``VDD`` at x = 4.38 + 10.8k (k = 0 to 31), ``VSS`` at
       x = 3.08 + 10.8k (k = 0 to 32), from y = 1.071 to 122.049
   * - M8
     - horizontal
     - 0.8
     - 10.8
     - ``VDD`` at y = 4.38 + 10.8k (k = 0 to 10), from x = 3.416 to
       339.580, ``VSS`` at y = 3.08 + 10.8k (k = 0 to 11), from x = 2.680 to
       348.840
   * - M7
     - vertical
     - 0.288
     - 10.8
     - joined to the partitions' M6 supply pins

The specification (section Layers and power) limits static IR drop to 2% of
the supply on each rail. It gives 1.2% to the top's grid, from the M9 pins
down to the partitions' pins, and 0.8% to each partition, and the worst path
through the top and one partition must stay within 2%. The top's checks
take the M9 pins as the supply, and a partition's sign-off its own M6 supply
pins. The table gives the drop of each level in percent of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - Lane bank, from its own supply pins
     - 0.8%
     - 0.232%
     - 0.241%
     - B33, sign-off (release 1.4)
   * - Queue, from its own supply pins
     - 0.8%
     - 0.540%
     - 0.538%
     - Q35, sign-off
   * - Top grid, from the M9 pins to the partition pins
     - 1.2%
     - 0.447%
     - 0.575%
     - T42, ``make ir-top``

The shares use the whole 2%, so the specification leaves nothing inside it
for your grid, and your grid's drop to the M9 pins adds to the macro's.
On the release 1.5.2 layouts the worst path through the top and the queue
comes to 0.986% on ``VDD`` and 1.113% on ``VSS``, which leaves your grid at
most 1.014% on ``VDD`` (7.1 mV) and 0.887% on ``VSS`` (6.2 mV). Those figures
take each register file at the specification's 1.2 mW. The top's grid
dropped 0.427% and 0.533% in run T39, 0.402% and 0.527% in run V7, 0.471% and
0.568% in run V6, with 34 straps of each net and larger banks, and 0.712% and
0.852% in run V4. With the register files at their abstract Liberty's power
(run 1 of the same check, on the layout of run T4), the top's grid alone
dropped 1.634% on ``VDD``, and nothing was left. Note that the drops of two
levels are added at their worst points, so their sum is an upper bound.

The sign-offs read their power at TT on the testbench's workload run. Each
lane bank draws 7.91 mW in run B35, against 8.10 mW in run B33, 8.16 mW in run
V7 and 13.38 mW in run V6. The queue draws 106.6 mW in run Q35, as in run V7,
of which 99.7 mW are its 16 register files at their abstract Liberty's power,
so it draws about 26.2 mW with the register files at 1.2 mW each. The top's
sign-off counts the macro at 144.0 mW in run T42, and about 63.5 mW with the
register files at 1.2 mW each (144.7 mW and about 64.2 mW in run T39, 145.6 mW
and about 65.1 mW in run V7). Without the register files the macro's logic
draws 44.3 mW, against 45.0 mW in release 1.4, 45.9 mW in release 1.3 and
69.6 mW in release 1.2, of which the four lane banks take 31.6 mW (32.4 mW in
release 1.4). The queue's and the macro's figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - 10 ns

You balance your tree to the ``clk`` pin with the macro's insertion delay.
The top's sign-off of run T42 reads the latency of ``core_clk`` at a mean of
277.3 ps at SS and 180.2 ps at FF, with a clock skew of 27.4 ps and a port
skew of 15.0 ps at SS. On release 1.4's top it read 269.3 ps and 169.3 ps,
with a skew of 30.3 ps (run T39), and on release 1.3's 262.7 ps and 167.7 ps
(run V7). Every tree of the three levels is built of SLVT buffers, with the
partitions' trunks on M5 and M6 and the top's on M5 to M7.

The clock report (``make clocks-ild_top``) gives the late arrivals at the
top's own registers. In run T39 ``clk`` arrived at a mean of 285.7 ps (264.9
to 299.3 ps) at SS and 177.9 ps (164.9 to 191.3 ps) at FF, about 101 ps and
50 ps earlier than in release 1.1 (run V4: 387.1 ps and 228.2 ps), and
``pclk`` at 102.4 ps (99.8 to 103.5 ps) and 63.1 ps (61.1 to 63.8 ps). The
spread at the top's registers was 34.4 ps at SS and 26.4 ps at FF.

The partitions' own trees hang from their ``clk`` pins. The table gives each
partition's insertion delay on its routed view at the slew that the top
delivers, and where its registers stand against the mean of the top's own
registers.

.. list-table:: Partitions' clocks in run T39, ``core_clk``
   :header-rows: 1

   * - Partition
     - Insertion delay, SS (ps)
     - Insertion delay, FF (ps)
     - Registers against the top's mean, SS (ps)
     - Registers against the top's mean, FF (ps)
   * - ``u_bank0``
     - 144.9 to 179.2
     - 88.3 to 112.3
     - +9.3
     - +4.0
   * - ``u_bank1``
     - 145.0 to 179.3
     - 88.3 to 112.3
     - +7.6
     - -2.3
   * - ``u_bank2``
     - 145.0 to 179.4
     - 88.3 to 112.4
     - -1.2
     - -5.5
   * - ``u_bank3``
     - 144.8 to 179.2
     - 88.2 to 112.3
     - -1.3
     - -3.2
   * - ``u_queue``
     - 101.0 to 130.9
     - 59.6 to 86.3
     - -3.4
     - -8.7

The partitions' sign-offs read the lane bank's insertion delay at 154.3 ps
at SS and 99.9 ps at FF, with a clock skew of 18.3 ps at SS (run B35, against
169.5 ps, 105.2 ps and 22.9 ps in run B33), and the queue's at 124.1 ps and
78.4 ps, with 24.0 ps (run Q35). The spread of the arrivals at the flops, as
``make clock-skew`` reads it, is 24.3 ps at SS and 24.6 ps at FF in the queue
of run Q35, and was 27.3 ps and 21.0 ps in the lane bank of run B33.

The top's tree is balanced to the partitions' pins with trim buffers at their
``clk`` pins. At the clock tree stage a partition more than 15 ps before the
top's mean at SS gets up to four RVT ``BUFx2``. In run T39 ``u_bank0``,
``u_bank2`` and ``u_bank3`` took one each there, and ``u_bank1`` and the
queue two each. The balance on the global
routes then moves the partitions again, and the banks' registered outputs
into the queue's write pins can lose their hold margin at FF. The route stage
therefore trims each bank that stands more than 20 ps before the top's mean
at SS on the global routes with one SLVT ``BUFx2``, which adds about 26 ps at
SS and 14 ps at FF once extracted. The global routes read a bank 5 to 10 ps
earlier against the mean than extraction does, so a lower threshold trims
banks that stand only a little early, and two such trims moved their banks
15 ps past the mean once extracted (record Hold recovery of release 1.4,
runs B25 to T39). In run T39 no bank stood that early on the global routes
(``u_bank1`` stood earliest, at -12.3 ps), and none took that trim. There
every partition stood within 20 ps of the top's mean at SS and FF, and without
its trims ``u_bank0`` would have stood 26.8 ps, ``u_bank1`` 46.4 ps, ``u_bank2``
36.6 ps, ``u_bank3`` 34.1 ps and the queue 61.5 ps before the mean at SS. No trim is
made for hold (design review, row H4). The route stage leaves the queue as it
is, because one more buffer moves it further than the banks' write paths can
follow at FF. If you rebuild the top, check its budgets with
``make budget-table`` (record Clock trims after the global route balance).

The two clocks are asynchronous. Every crossing between them inside the macro
goes through a synchronizer or is data held under a synchronized handshake,
so you need no timing relation between them. Setup uncertainty is 30 ps and
hold uncertainty 8 ps on both.

Clock gates
~~~~~~~~~~~

Inside the macro most registers are clocked through clock gates. Each gate is
one ``ICGx1_ASAP7_75t_SL`` cell in the wrapper ``ild_clock_gate``, of the
trees' threshold voltage, which layout may size up and copies at placement so
that each copy sits near its registers. The RTL holds 43 gates in each lane
bank, one in the queue and 34 at the top (specification, section Clock
gating). No register sits behind two gates, and every gate hangs on the
ungated tree of ``clk`` or ``pclk``, so the macro's clock pins and their
insertion delays are all you balance to. The gated subtrees are balanced with
the ungated registers of their level, and the arrivals above include them.

.. list-table::
   :header-rows: 1

   * - Condition
     - What the gates do
     - What you must provide
   * - Mode ``func``
     - Each gate opens in the cycles in which its registers load, and its
       enable includes its domain's reset
     - Keep ``test_mode`` low, and keep the clocks running while a reset is
       asserted, as before
   * - Mode ``shift``
     - Every gate is held open by ``test_mode``, so every chain shifts with
       every flop clocked
     - Hold ``test_mode`` high for the whole shift and capture sequence
   * - Register files
     - The 32 clock pins of the queue's register files stay on ungated
       branches, through buffers and inverters alone
     - Nothing. ``make check-routed`` traces them (32 of 32 pins at both
       levels in runs Q35 and T39)

The gates change no cycle at the macro's ports, so your timing model of the
macro and your testbench stay those of release 1.2.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously at the pin and released through a
two-flop synchronizer in their own domain, so you can drive them from
unsynchronized sources. Hold ``rst_n`` low for at least four ``clk`` cycles
and ``presetn`` for at least two ``pclk`` cycles. The clocks must run while a
reset is asserted, because every register behind the synchronizers resets
synchronously. Either reset can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Case
     - ``rst_n`` alone
     - ``presetn`` alone
   * - During reset
     - ``fetch_ready`` and ``dec_valid`` are 0 from the cycle in which
       ``rst_n`` falls. Queue, credits, epochs and counters return to their
       reset values, and chunks in flight are lost. The APB domain keeps
       CTRL, and a core-domain access completes with ``apb_pslverr`` high.
       An access already waiting when ``rst_n`` falls completes so within
       three ``pclk`` cycles, or with exactly the value read if the core
       had just answered it
     - ``apb_pready`` is 0 from the cycle in which ``presetn`` falls. CTRL
       returns to 0x00000003, and an access in progress is abandoned and
       must be started again. Fetch and decode traffic goes on, and once
       the new CTRL value has crossed, both threads are enabled and
       injection is off
   * - First access after the reset ends
     - ``fetch_ready[t]`` rises once the thread's enable has crossed,
       typically at the fifth ``clk`` edge. Drive ``fetch_valid`` from the
       first cycle and expect no handshake before ``fetch_ready`` is high.
       ID and CTRL work normally. A core-domain access up to three ``pclk``
       cycles after ``rst_n`` rises can still complete with an error, and
       you must accept either outcome
     - An access that starts in the first cycle waits with ``apb_pready``
       low until the synchronizer releases, then completes normally. A
       core-domain access can also wait for the acknowledge of an abandoned
       access to fall

The interface document, sections Resets and Where requests meet, gives the
full behaviour of each reset.

Port budgets
------------

The macro meets these external delays in mode ``func`` with a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output. They are
the specification's I/O budgets. Your wiring and logic outside must fit in
them. A budget counts from the mean clock arrival at the macro's registers,
not from the clock pin, and hold is checked with an external delay of 0 on
every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - External delay
     - Left inside
   * - Fetch
     - ``fetch_valid``, ``fetch_data``
     - north
     - 450 ps input
     - 631 ps
   * - Fetch
     - ``fetch_ready``
     - north
     - 500 ps output
     - 581 ps
   * - Redirect
     - ``redirect_valid``, ``redirect_offset``
     - west
     - 600 ps input
     - 481 ps
   * - Decode
     - ``dec_*`` outputs
     - south
     - 420 ps output
     - 661 ps
   * - Decode
     - ``dec_ready``
     - south
     - 560 ps input
     - 521 ps
   * - APB
     - ``apb_*``
     - west
     - 4.0 ns input and output on ``pclk``
     - 5.97 ns
   * - Scan, mode ``shift``
     - ``scan_in``, ``scan_out``
     - north, east
     - 2.0 ns input and output
     - 7.97 ns

``rst_n`` and ``presetn`` have no clock budget. Their paths are bounded to
1 ns inside the macro. ``scan_en`` and ``test_mode`` are static.

Flat timing of the release 1.5.2 layouts with both partitions (``make
flat-timing``) meets setup by 16.4 ps at SS and hold by 10.7 ps at FF in mode
``func``, and by 184.4 ps and 10.7 ps in mode ``shift``, with the top's pins
counted from the top's own reference. No path has negative slack. The top's
sign-off on the partitions' views meets setup by 35.9 ps and hold by 10.9 ps
in mode ``func``, and by 211.4 ps and 10.9 ps in mode ``shift``. On the
release 1.4 layouts flat timing met 19.9 ps and 11.4 ps in mode ``func`` and
193.0 ps and 11.4 ps in mode ``shift``, and the top's sign-off 49.0 ps and
12.4 ps (45.3 ps and 6.7 ps in run V7). At the macro's pins the release 1.4
layouts met setup at SS by 54.2 ps at least, at ``redirect_valid[0]``, and
hold at FF by 15.0 ps, at ``fetch_data[231]``, and 19.9 ps at
``apb_pwdata[17]``.

The budgets at the partitions' pins are derived in the port budgets document,
sections Lane bank and Queue. Releases 1.3 to 1.5.2 changed none of them.
Release 1.2 changed only the queue's:

.. list-table:: Queue budgets changed in release 1.2 (ps)
   :header-rows: 1

   * - Port group
     - Budget
     - Release 1.1
     - Release 1.2
   * - Bank write, ``bank_wr_*``
     - input hold
     - 0
     - 40
   * - Reset, ``rst_n``
     - input hold
     - 0
     - 30
   * - Injection, ``inj_*``
     - input hold
     - 0
     - 55
   * - ``redirect_offset``
     - input hold
     - 0
     - 35
   * - ``dec_ready``
     - input hold
     - -20
     - -10
   * - ``redirect_valid``
     - input setup
     - 710
     - 720
   * - Decode window and ``scan_out``
     - output hold, both modes
     - 0
     - -10

The input hold budgets are the earliest arrivals that the top delivered at FF
in run V4, less 14 ps, so the queue no longer pads its register files' write
inputs against inputs that never arrive that early. ``redirect_valid`` and
``scan_in`` keep their hold budgets of 0 and -10 ps, because a top rebuilt on
higher ones delivered ``redirect_valid`` early and detoured ``scan_in``
through its hold repair (record Queue hold budgets from flat timing). The
``redirect_valid`` setup and the window and ``scan_out`` hold budgets follow
the top of release 1.2, which delivered ``redirect_valid`` 5.9 ps late and
took the window 3.2 ps and ``scan_out`` 0.8 ps early against the former
budgets. A trim at the queue's clock pin could not close them, as the section
Clocks explains. On the release 1.5.2 layouts ``make budget-table`` finds no
budget kinder than flat timing. The least margin is 5.1 ps, hold at FF in
mode ``func``, on the lane banks' registered outputs into the queue
(``wr_data[41]`` of ``u_bank1``), against 3.9 ps on the release 1.4 layouts,
5.6 ps in run V7 and 11.1 ps in run V6. The top's hold repair after routing
pads each queue pin where it estimates this margin under 5 ps, 26 of them in
run T42. On the release 1.4 layouts the least setup margin was 36.5 ps, at
the queue's ``redirect_valid``, and the decode window's setup margin, on a
reset path through the queue's reset gate, 59.4 ps (36.2 ps in run V7, and
0.0 ps on the layouts of runs Q34 and T37). The port budgets document,
sections Registered outputs into the queue and Queue, gives the causes. If
you rebuild the top, run ``make budget-table`` before anything else.

Hold buffers
~~~~~~~~~~~~

The top of run T42 holds 2,553 hold buffers, against 2,609 in run T39, 5,150
in run V7, 2,808 in run V6 and 5,846 in run V4. Most of them sit on the fetch
inputs, 1,680 in run T42 and 1,973 in run T39. A fetch input's hold budget
counts from the register nearest the mean arrival at the top's registers, and
the 5% early and late derates count on the whole clock latency at both ends of
the path. The table gives the cause of each buffer of run T42, traced from the
endpoint that it pads (``make hold-causes``), beside the figures of runs T39
and V7 (record Hold buffers by cause, release 1.3).

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers, run T42
     - Endpoints, run T42
     - Buffers, run T39
     - Buffers, run V7
   * - Scan shift paths
     - 76
     - 56
     - 96
     - 884
   * - Fetch inputs
     - 1,680
     - 1,034
     - 1,973
     - 2,670
   * - APB inputs
     - 1
     - 1
     - none
     - none
   * - Partition pins, to and from top registers and between partitions
     - 651
     - 590
     - 436
     - 1,516
   * - Top registers to top registers
     - 145
     - 107
     - 104
     - 80
   * - All
     - 2,553
     -
     - 2,609
     - 5,150

Review row G2 asks for at most 2,054 buffers on the fetch inputs, and release
1.5.2 meets it with 1,680. The delay cells, which hold repair may take since
release 1.4, brought most of the fall, and the fetch capture registers keep
their clock (design review, row H3). In run T42 every one of the 516 fetch
bits has the setup slack at SS for one more delay cell. The chains stitched by
clock leaf took most of the scan shift buffers out. The buffers cost area and
leakage only, and every path they pad meets setup. Each lane bank holds 716
hold buffers in run B35 (742 in run B33) and the queue 943, against 1,862 and
1,084 in run V7 and 1,890 and 2,832 in run V4 (``make hold-causes``).

Scan
----

The macro has 100 scan chains, each within one level and one clock domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Flops a chain
     - ``scan_out`` against ``scan_in``
   * - Bank ``b``
     - ``[20b+9:20b]``
     - ``clk``
     - 264
     - direct
   * - Bank ``b``
     - ``[20b+19:20b+10]``
     - ``clk``
     - 263
     - inverted
   * - Queue
     - ``[80]``
     - ``clk``
     - 226
     - direct
   * - Queue
     - ``[87:81]``
     - ``clk``
     - 225
     - inverted
   * - Top
     - ``[92:88]``
     - ``clk``
     - 357
     - inverted
   * - Top
     - ``[98:93]``
     - ``clk``
     - 356
     - direct
   * - Top
     - ``[99]``
     - ``pclk``
     - 54
     - direct

For shift, run ``clk`` and ``pclk`` at 100 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` opens every clock gate. Hold both low in
mode ``func``. A full load takes 357 shift cycles, set by the top's own
chains, since the lane bank holds 5,270 flops (7,524 in release 1.1). The
bank's one new flop of release 1.3 moved one chain of each bank from 263 to
264 flops. The constraints cover only the ``func`` and ``shift`` modes.

The chains are stitched after placement by location, and again after the
clock tree by clock leaf, on the same ports and with the same lengths. The top
stitches a third time after the clock balance on its global routes. No
stitch ends a chain on the first stage of a synchronizer, because that stage
would then feed the chain's ``scan_out`` as well as its second stage, which
the sign-off's crossings item fails. A first stage is a flop fed within two
gates from a flop of the other clock, and the stitch looks through buffers
and inverters, since hold repair may stand there. On the top of run T37 the
third stitch ended the APB chain (``scan_out[99]``) on
``u_apb.u_core_alive_sync.stage1``, because its input comes from the core
reset synchronizer, which is no scan flop, and the stitch then looked only
for scan flops of the other clock. It now takes any flop of the other clock
(run T38), and the APB chain of run T39 ends on
``u_apb.request_address[3]``. Each flop
feeds the next one's scan input from its inverted output, so the data inverts
at every flop, and a chain of odd length inverts from ``scan_in`` to
``scan_out``. Repair inverters on the bank and queue chains come in pairs.
The four flops of the two reset synchronizers and the APB block's core reset
flag (``u_apb.core_reset_flag``), which have an asynchronous reset or set,
stay off the chains. The order
of each chain is written by the stage that stitched it last, to
``scan_chains.txt`` in ``build/LEVEL/route/reports/asap7/LEVEL/base``, and
``make handoff`` copies that report as ``LEVEL.scan_chains.txt``. Placement's
report in ``build/LEVEL/pnr`` holds the order before the tree and no longer
describes the routed netlist. The lengths above are those of the chain
reports of runs B35, Q35 and T42. The top's chains hold the 67 flops that
release 1.5.1 adds to its ``clk`` domain, six or seven more a chain than in
run T39, and its ``pclk`` chain the two flops of
``u_apb.u_core_reset_flag_sync`` that release 1.5.2 adds. The scan shift
check (``make scan-shift-routed``) traced and shifted every chain of the
routed netlists of runs B35, Q35 and T42 against their reports, and all 100
chains passed. It fails a chain
whose traced order differs from its report.

Hand-off views
--------------

``make handoff`` copies the views of every level into ``build/handoff/LEVEL``
and fails when one of them is missing. It collects the GDS, LEF, Liberty,
netlist, SPEF and scan chain files of each level and writes the constraints
of each mode. The release 1.5.2 hand-off holds the views of runs B35, Q35 and
T42.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - ``make gds-LEVEL``
     - Routed layout. The top's GDS merges both partitions' layouts. The
       register files (``fakeregfile_32x46``) are empty cells, which your
       library must fill
   * - LEF
     - ``LEVEL.lef``
     - ``make gds-LEVEL``, through ``views-route-LEVEL``
     - Abstract with pins and blockages, written in the SS session. The
       top's abstract is the macro that you place
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make gds-LEVEL``, through ``views-route-LEVEL``
     - Timing model at SS, TT and FF, each corner written in a session of
       its own from the routed layout and its parasitics, from constraints
       without outside drivers. The top's model reads the partitions' views
       of the same corner
   * - Netlist
     - ``LEVEL.v``
     - ``make route-LEVEL``
     - Routed gate netlist
   * - SPEF
     - ``LEVEL.spef``
     - ``make route-LEVEL``
     - Extracted parasitics. The kit's extraction rules hold one set of wire
       parasitics, so one file serves SS, TT and FF, as in flat timing
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``make handoff``
     - Constraints of each mode, read on the routed layout and written out
       with every value, the clock reference resolved to a register's clock
       pin, so that they read without the project's procedures. The
       partitions' files carry the port budgets with which their layouts
       were built
   * - Scan chains
     - ``LEVEL.scan_chains.txt``
     - ``make route-LEVEL``, at the clock tree stage (the top's at its global
       route)
     - Order of the flops in each chain of the routed netlist

You can time the macro with its own Liberty views, or flat from the netlists
and SPEF of all three levels, as ``make flat-timing`` does. The record "The top
on the partitions' views against flat timing" compares the two.

Timing on the views
~~~~~~~~~~~~~~~~~~~

When you time the inside of the macro on the partitions' Liberty views, as
the top's own model and the sign-off of the top do, some partition pins read
differently from flat timing of the same layouts. Keep at least the slack
below at each partition pin on the views. A pin that reads less must be
checked with flat timing (``make flat-timing``) before you change the design.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup at SS
     - Hold at FF
     - Setup at FF
     - Hold at SS
   * - Lane bank inputs ``in_seq``, ``in_epoch``, ``la_data``, ``la_valid``,
       ``la_seq`` and ``la_epoch``
     - 30 ps
     - 25 ps
     - 15 ps
     - 45 ps
   * - Lane bank outputs ``wr_*``, ``stop``, ``stall``, ``rw_req`` and
       ``tail_count``, and the queue's inputs ``bank_wr_*``
     - 30 ps
     - 25 ps
     - 15 ps
     - 45 ps
   * - Every other partition pin
     - 10 ps
     - 10 ps
     - 10 ps
     - 10 ps

The margins cover the pins where the views read more slack than flat timing.
The top drives two pins of a lane bank from one register (``in_seq`` with
``la_seq``, and ``in_epoch`` with ``la_epoch``), and inside the bank the two
meet at one compare gate. Flat timing counts that gate's inputs as switching
together, which cost up to 16.6 ps of setup at SS and 18.0 ps of hold at FF
(37.3 ps at SS) in release 1.0, and up to 21.8 ps of setup at SS and 10.5 ps
at FF in the ``shift`` mode of release 1.1. A view times each of its pins
alone, so it cannot show this.
The queue's view also has no path through the carry-to-sum arc of the full
adders in its write level counters, and reads up to 8.9 ps more setup at
``bank_wr_*`` than the queue itself. On every other pin the views read at
most 4.2 ps more than flat timing in release 1.0 (run V1) and 6.2 ps in
release 1.1 (the queue's ``scan_in``, hold at SS, cause not traced). Each
margin is the largest of these figures over every pin, in both modes,
rounded up, and ``make views-timing`` fails where a pin reads more. On the
release 1.4 layouts the views read at most 20.4 ps more setup at SS and
15.1 ps more hold at FF (31.1 ps at SS) than flat timing, at the banks'
look-ahead pins, and 18.4 ps more setup at SS at the banks' registered
outputs. Every other pin reads at most 4.9 ps more (setup at FF, at an exit
map pin), and no pin reads more than its margin (22.2 ps, 14.4 ps, 29.4 ps and
19.1 ps in run V7).

On two groups of pins the views read less slack than flat timing. This costs
no margin, but it can fail a pin that flat timing passes. The top ties
``in_seq[0]``, ``ent_seq[0]`` and ``la_seq[0]`` of every bank, and flat
timing drops the bank's paths that these constants block, which the views
keep. The views read up to 72.9 ps less setup at ``in_seq`` for this reason
on the release 1.4 layouts (73.2 ps in run V7, 44.1 ps in run V6, and up to
78.4 ps in earlier builds). A hold path
that leaves a bank at its exit map and returns to the same bank at
``ent_valid`` has its launch and capture registers on one branch of the
bank's clock tree, which a view cannot credit. For this reason the exit maps
read up to 2.6 ps less hold at FF and 0.3 ps less at SS on the release 1.4
layouts, and the entry inputs up to 8.7 ps and 15.1 ps (1.1 ps, 15.4 ps,
10.2 ps and 12.5 ps in run V7, and up to 13.9 ps at FF and 22.5 ps at SS in
earlier builds). A shortfall of up to these figures on those pins is decided
by flat timing.

``make views-timing`` writes the slack of every partition pin on the views
into ``build/views/top_MODE_CORNER.tsv``, one line a pin, and ``make
port-timing`` writes flat timing's into ``build/ports/flat_MODE_CORNER.tsv``.
Compare each figure on the views with the table. No path from or to a pin of
the macro runs through the pins of the first two rows, so you need no margin
when you time your chip on the macro's own Liberty views.

The top of this release is repaired, from its global route on, on copies of
the partitions' views whose input checks and late clock-to-output delays
stand at the port budgets (``make budget-views``), so that it keeps every
budget that ``make budget-table`` checks. The copies serve the top's repair
alone. Time the macro on the real views handed off with it.

The margins hold for the delivered layouts and the way the top connects the
banks. If you change the top, its tie-offs or which register drives a bank
pin, run ``make views-timing`` after ``make port-timing`` on your layouts and
take the largest differences again. The causes are traced in the record "The
top on the partitions' views against flat timing", section Cause of the
largest differences.

Known limitations
-----------------

- The static drop item stays open at the top's sign-off. The sign-off gives
  each partition its whole power as one load at the centre of its instance,
  so the queue's current enters the top's grid through one via stack, and it
  reads 23.4% on ``VDD`` and 14.0% on ``VSS`` (run T42, as in runs T32,
  T37, T39 and T40, against 25.0% and 16.5% in run V6). The project's own check
  (``make ir-top``) spreads each partition's current over the via landings on
  its supply pins and judges the top's drop in its place. It reads 0.447% and
  0.575% on run T42, 0.427% and 0.533% on run T39, and 0.402% and 0.527% in
  run V7. The run record Top IR, run 1, describes both.
- The hold margin of the lane banks' registered outputs into the queue is
  5.1 ps at FF on the release 1.5.2 layouts (3.9 ps on the release 1.4
  layouts), the least margin of the budget table. Release 1.5.2 leaves its
  cause as it is, and the top's hold repair after routing pads each bank
  output whose estimated margin falls under 5 ps (port budgets document,
  section Registered outputs into the queue). The margin still follows the
  top's clock at both pins and the partitions' own hold slack, so run ``make
  budget-table`` whenever you rebuild a level.
- Figures that rest on the register file's abstract, typical-only model are
  estimates: the queue's and the top's timing, the power, and the IR drop.
  The queue's constraints and flat timing derate the register files by 10%,
  and the top's constraints do not.
- The design is still larger than the estimate of about 120,000 placed cells.
  As synthesized, all instances hold 106,985 cells, under the estimate, and
  placed and routed, with clock trees, scan, repair and hold buffers, they
  hold 128,658, 7% over (``make check-routed`` on runs B35, Q35 and T42,
  without fill, decap and tap cells), and under the 130,057 that review row
  H5 allows. Release 1.4 placed 128,056 (runs B33, Q35 and T39), release 1.3
  136,023 (run V7), release 1.2 149,564 (run V6) and release 1.1 192,814
  (run V4). The tail store keeps 8 entries and the rewrite store 7,
  the bounds proved in the specification, section Tails and rewrites, with an
  assertion at each bound. The directed cases of ``make tail-bound`` reach 8
  outstanding chunks and 7 rewrites. No bound below 8 is proved for the tail
  store alone, so it stays at 8 entries although no run has seen more than 3
  tails at once.
- Dynamic drop, current density and the package outside the M9 pins are not
  judged.
