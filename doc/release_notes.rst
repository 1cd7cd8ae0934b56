Release notes
=============

Mangawhai-ILD, the two-thread x86-64 instruction length decoder and
predecode queue, is released as a commit and a release build of it. A
release build starts from a fresh clone on an empty build folder, on a
machine with 15 cores, and runs the full sign-off, the release bars and the
hand-off views of every level. Each release below is named by its commit. A
clean clone holds no tags, so no command in these notes relies on one. In
every release so far the lane bank and the queue are signed off with their
release bars. The top stays open on the sign-off's static IR drop item alone,
because the sign-off puts each partition's whole power at one point of the
top's grid, as the sign-off's pending list records.

Release 1.5.2
-------------

Release 1.5.2 is commit ``da233cb``. Its release build is run V12 (record
`Release 1.5.2 build, run V12 <../runs/r_release_9.rst>`__), which rebuilt the
layouts B35, Q35 and T42 byte for byte and left the checkout unchanged.

Release 1.5.2 keeps every repair of release 1.5.1 and mends two figures that
release 1.5.1 had made worse (record `Repairs of release 1.5.2, runs B35 and
T42 <../runs/r_repair_152.rst>`__):

- A core-domain APB access completed with an error up to 4.1 ``pclk`` cycles
  after ``rst_n`` rose, because the APB side took the core's release through
  four ``pclk`` flops. It now sees the core out of reset at the second
  ``pclk`` edge after the core's reset synchronizer releases, so such an
  access completes with an error only up to three ``pclk`` cycles after the
  rise, as in release 1.5. A short core reset is still caught (specification,
  section APB block). The own bench's test ``reset_release`` checks it at 80
  rise times.
- The lane bank's clock skew at SS read 35.6 ps, because one register,
  ``stop``, was given a later clock at the tree stage although setup repair
  closed its path. The tree stage now repairs setup before it picks such
  registers, and layout B35 reads 18.3 ps.

The top laid out on the new bank left the budget table's least margin at
-9.3 ps. Its hold repair on the routed layout now pads the bank outputs into
the queue whose margin would fall under 5 ps, and the least margin is
+5.1 ps.

The lane bank and the queue give SIGNOFF PASS with their release bars. The
top gives SIGNOFF OPEN on the static drop item alone, tried again on layout
T42 with the same reading (pending row ``ild_top:ir``). ``make ir-top`` reads
0.447% on VDD and 0.575% on VSS.

.. list-table:: Release 1.5.1 (run V11) and release 1.5.2 (run V12)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5.1, run V11
     - Release 1.5.2, run V12
   * - Setup at SS / hold at FF of the lane bank (ps)
     - +12.7 / +10.8
     - +20.0 / +9.7
   * - Setup at SS / hold at FF of the top, ``func`` (ps)
     - +48.0 / +10.5
     - +35.9 / +10.9
   * - Setup at SS of the top, ``shift`` (ps)
     - +204.5
     - +211.4
   * - Flat timing, ``func`` setup at SS / hold at FF (ps)
     - +14.6 / +10.3
     - +16.4 / +10.7
   * - Least margin of the budget table (ps)
     - +1.3
     - +5.1
   * - Clock skew at SS, lane bank / top (ps)
     - 35.6 / 43.3
     - 18.3 / 27.4
   * - Clock insertion at SS, lane bank / top (ps)
     - 154.1 / 256.4
     - 154.3 / 277.3
   * - Placed cells, lane bank / top / all instances
     - 22,888 / 24,399 / 128,481
     - 22,899 / 24,532 / 128,658
   * - Hold buffers, lane bank / top (fetch inputs)
     - 671 / 2,434 (1,426)
     - 716 / 2,553 (1,680)
   * - Power of the lane bank (mW)
     - 7.864
     - 7.905
   * - Power of the top with every partition / its logic (mW)
     - 143.696 / 44.00
     - 143.975 / 44.28
   * - Wire of the top (um)
     - 286,253
     - 286,999

Known weaknesses:

- The lane bank's and the queue's clock skew at SS stay above release 1.2's
  (18.3 ps against 8.5 ps, 24.0 ps against 19.1 ps). The top's insertion
  delay at SS rose from 256.4 ps to 277.3 ps. The top has no insertion target.
- The budget table's margin keeps its cause (record `Least hold margin of the
  budget table, run M2 <../runs/budget_margin.rst>`__). The padding is
  judged on the partitions' port timing at FF, and on the new top it agreed
  with the budget table within 0.1 ps.
- ``reset_release`` runs at seed 1 only. The simulator resolves each
  synchronizer at once, so the extra cycle that a metastable first stage can
  add is not exercised.
- Mutant survivors are those of release 1.5.1.

Release 1.5.1
-------------

Release 1.5.1 is commit ``da173af``. Its release build is run V11 (record
`Release 1.5.1 build, run V11 <../runs/r_release_8.rst>`__), which took 35
minutes for ``make signoff``, left the checkout unchanged, and rebuilt the
layouts B34, Q35 and T40 byte for byte.

Release 1.5.1 repairs three defects of release 1.5 (record
`RTL repairs of release 1.5.1, runs B34 and T40 <../runs/r_repair_151.rst>`__):

- A z immediate behind 66h was 2 bytes long even where REX.W = 1 overrides
  66h, so legal 64-bit code such as ``66 48 05 imm32`` got wrong marks. It is
  now 4 bytes there, in every lane of the lane bank and in the top's carry
  decoder (specification, section Length rules). The locked testbench's
  reference model and length table carry the corrected rule.
- CHUNKS counted the chunks handshaken in their thread's redirect cycle,
  which are discarded. It now counts only chunks captured outside it.
- A core reset that met a waiting core-domain APB access could go unseen by
  the APB side, or let it capture data that the core was clearing. Every core
  reset of at least four ``clk`` cycles now ends such an access with an error
  within three ``pclk`` cycles, or, where the core had answered before the
  reset, with exactly the value that it read (interface document, section
  Where requests meet).

The parity error counters are part of ``rtl/``, so all three levels are laid
out by the normal flow, and the top is one layout run. The queue's RTL did not
change, and its layout is release 1.4's. The ECO of release 1.5 (``eco/`` and
``signoff/ild_top_eco.toml``) stays in the tree, outside the build and CI, and
runs at commit ``e199001``. The counters' bench moved to
``tests/bench/ild_perrs_tb.sv``. The top's own bench,
``tests/bench/ild_own_tb.sv``, has a test for each repair, and
``make own-bench-case`` shows each test failing with its repair undone. Both
benches run as extra benches of the top's sign-off. The comparison with
release 1.2 gives release 1.2 the three repairs as patches, and
``make register-repairs`` compares the two register repairs on directed
cases.

The lane bank and the queue give SIGNOFF PASS with their release bars. The
top gives SIGNOFF OPEN on the static drop item alone, tried again on layout
T40 with the same reading, 23.4% through the sign-off's one node for each
partition (pending row ``ild_top:ir``). ``make ir-top`` reads 0.433% on VDD
and 0.528% on VSS. The flat timing's join of the partitions' port wires now
takes every pin of a net that reaches two banks, since the new top drives pins
of banks 0 and 1 from one net.

.. list-table:: Release 1.5 (run V9) and release 1.5.1 (run V11)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5, run V9
     - Release 1.5.1, run V11
   * - Setup at SS / hold at FF of the lane bank (ps)
     - +12.0 / +11.5
     - +12.7 / +10.8
   * - Setup at SS / hold at FF of the top, ``func`` (ps)
     - +48.5 / +12.4
     - +48.0 / +10.5
   * - Setup at SS of the top, ``shift`` (ps)
     - +91.6
     - +204.5
   * - Flat timing, ``func`` setup at SS / hold at FF (ps)
     - +19.9 / +11.4
     - +14.6 / +10.3
   * - Least margin of the budget table (ps)
     - +3.9
     - +1.3
   * - Clock skew at SS, lane bank / top (ps)
     - 22.9 / 30.8
     - 35.6 / 43.3
   * - Placed cells, lane bank / top / all instances
     - 22,849 / 24,545 / 128,471
     - 22,888 / 24,399 / 128,481
   * - Hold buffers, lane bank / top (fetch inputs)
     - 742 / 2,609 (1,973)
     - 671 / 2,434 (1,426)
   * - Power of the lane bank (mW)
     - 8.097
     - 7.864
   * - Power of the top with every partition / its logic (mW)
     - 144.708 / 45.014
     - 143.696 / 44.00
   * - Wire of the top (um)
     - 296,227
     - 286,253

Known weaknesses:

- The budget table's least margin fell from +3.9 ps to +1.3 ps on the banks'
  registered outputs into the queue (u_bank1 ``wr_data[32]``, hold at FF).
  It is still positive, and its cause is release 1.4's (record
  `Least hold margin of the budget table, run M2 <../runs/budget_margin.rst>`__).
- The clock skew at SS rose in the lane bank (35.6 ps) and at the top
  (43.3 ps), and stays above release 1.2's in both partitions.
- Lane bank mutant 91 survives: no sequence at the top's ports shows it,
  and its proof did not show it equivalent. The top's own bench, now also an
  extra bench of the lane bank's and the queue's sign-off, catches lane bank
  25, queue 21 and top 109, which the locked testbench's changed stimulus had
  left (record `Mutant survivors of release 1.5.1
  <../runs/r_mutants_151.rst>`__). Queue 1 and 28 and the top's 10, 20, 28
  and 105 survive as in release 1.4, and the release bars count the locked
  testbench alone.
- The counters' bench runs on the RTL only. The ECO's check of it on the
  routed netlist is not run any more.

Release 1.5
-----------

Release 1.5 is commit ``e199001``. Its release build is run V9 (record
`Release 1.5 build, run V9 <../runs/r_release_7.rst>`__), which took 44
minutes for ``make signoff`` and 29 minutes for ``make release``, left the
checkout unchanged, and rebuilt release 1.4's layouts and the ECO'd top byte
for byte.

Release 1.5 adds two read-only core-domain registers, PERRS0 at 0x020 and
PERRS1 at 0x024, which count the windows of each thread whose parity check
on read finds a mismatch (interface document, section Parity error
counters, review rows E1 to E5). The change lies in the top's APB decode and
register block, and it is made as a functional ECO on release 1.4's routed
top (record
`Parity counter ECO of release 1.5, runs X1 to X9 <../runs/r_eco_counters.rst>`__).
``rtl/``, the locked testbench and every script of release 1.4 are unchanged
since commit ``d5f2c55``, so ``make signoff`` rebuilds release 1.4's layouts
first. The RTL change is ``eco/rtl.patch``, which ``make eco-rtl`` applies to
a copy in ``build/eco/rtl``. The patched copy is synthesized with the top's
settings, its new and changed cones are joined to the routed top, and the ECO
stage places, clocks, stitches and routes only the new cells and the touched
nets, with every start cell locked. The ECO'd top has its own sign-off
configuration, ``signoff/ild_top_eco.toml``, with the top's limits and a
frozen table on release 1.4's layout.

The ECO added 854 cells and removed 439, all of them in the superseded cones
(325 in the core read select into ``read_data`` and 114 in the APB decode
behind ``request``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``). It
moved and resized no start cell and routed 2,261 nets again. The new logic
synthesizes to 628 cells: 66 flops, 2 clock gates and 560 logic cells. The
stage added 22 scan link buffers, one clock buffer on the gates' leaf, 89
buffers where a start net is joined more than 20 um from its own pins, and
114 buffers of electrical repair (112 on the placement's estimate and 2 on
the extracted wires), and no delay cell. For setup, 46 new cells took their
SLVT flavour on the placement and 21 more on the extracted wires. In run V9
the ECO's script on the routed database took 11 s at 8 threads, its final
report and GDS 12 s, and the whole of ``make eco-layout`` (synthesis of the
patched copy, both netlist dumps, the join, the stage, the report, the GDS,
the views and the pictures) 59 s, against 3 min 21 s for release 1.4's whole
top layout (``make layout-ild_top``, from synthesis to GDS).

The lane bank and the queue give SIGNOFF PASS with their release bars on
layouts rebuilt byte for byte from release 1.4. Release 1.4's top and the
ECO'd top give SIGNOFF OPEN on the static drop item alone, as pending rows
``ild_top:ir`` and ``ild_top_eco:ir``. The ECO'd top passes the other 30
items, ``frozen``, ``equiv``, ``clocks``, ``goals`` and ``levels`` among
them. Every own check of the ECO'd top passes (``make eco-own-checks``): the
scan shift of 12 of 12 chains, the four-state check of 6 of 6 control
outputs, the latency of 14 cycles at seeds 1 to 6, and the counters' bench
on the routed netlist, 13 of 13 runs, which release 1.4's routed top fails.
``make eco-compare`` ran the 12 runs of the locked testbench on release
1.4's and release 1.5's routed tops and compared 68,718 ``clk`` and 7,639
``pclk`` cycles. No compared output differs. One ``pclk`` cycle that ends on
the words 0x020 to 0x027 is set aside, as review row E2 asks.

.. list-table:: Release 1.4 (run V8) and release 1.5 (run V9)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4, run V8
     - Release 1.5, run V9
   * - Setup at SS / hold at FF of the top, ``func`` (ps)
     - +49.0 / +12.4
     - +48.5 / +12.4
   * - Setup at SS of the top, ``shift`` (ps)
     - +213.1
     - +91.6
   * - Flat timing, ``func`` setup at SS / hold at FF (ps)
     - +19.9 / +11.4
     - +19.9 / +11.4
   * - Flat timing, ``shift`` setup at SS / hold at FF (ps)
     - +193.0 / +11.4
     - +44.3 / +11.4
   * - Least margin of the budget table (ps)
     - +3.9
     - +3.9
   * - Clock skew / insertion at SS of the top, sign-off (ps)
     - 30.3 / 269.3
     - 30.8 / 269.7
   * - Worst clock slew of the top (ps)
     - 32.7
     - 36.4
   * - Registers of the top
     - 3,910
     - 3,976
   * - Placed cells of the top
     - 24,130
     - 24,545
   * - Placed cells over all instances
     - 128,056
     - 128,471
   * - Hold buffers of the top
     - 2,609
     - 2,609
   * - SLVT share of the top
     - 6.5%
     - 6.7%
   * - Longest scan chain of the top
     - 351
     - 357
   * - Wire of the top (um)
     - 284,089
     - 296,227
   * - Power of the top with every partition (mW)
     - 144.660
     - 144.708
   * - Logic power of the top with every partition (mW)
     - 44.967
     - 45.014
   * - Top's own cells: clock, sequential, combinational, leakage (mW)
     - 1.067, 1.173, 3.397, 0.030
     - 1.091, 1.177, 3.418, 0.031
   * - Static drop of the top, own check, VDD / VSS
     - 0.427% / 0.533%
     - 0.429% / 0.535%
   * - The same with the queue's own drop, VDD / VSS
     - 0.967% / 1.071%
     - 0.969% / 1.073%

The counters themselves take 740 cells and 0.037 mW, and 0.046 mW with
their share of the clock tree above them, 0.10% of the logic power with
every partition (record
`Power breakdown by component, partition and register group, release 1.5
<../runs/power_breakdown_v15.rst>`__). The
logic power stays within the ECO's bound of 45.02 mW. The new registers
arrive at 276.7 to 292.6 ps at SS and 171.2 to 188.2 ps at FF, within the
range of the top's own registers (264.9 to 299.3 ps and 164.9 to 191.3 ps),
and no start register's clock moved by more than 4.6 ps.

Known weaknesses of release 1.5:

- The least margin of the budget table stays at +3.9 ps, hold at FF on
  ``wr_data[104]`` of ``u_bank3``, and it is not fixed at its cause. The
  margin is the queue's own hold slack at its write pin plus a gap of -5.8
  to -22.9 ps between the locked output budget of the banks (0 ps) and the
  queue's input budget (40 ps), and the top's clock arrivals at the banks'
  and the queue's pins move it one for one (record
  `Least hold margin of the budget table, run M2 <../runs/budget_margin.rst>`__).
  The locked budgets and release 1.4's frozen layout set it. A delay cell on
  the top's net of the 14 to 54 weakest bits would give +7.3 to +10.0 ps but
  would still follow the top's clock, and the ECO repairs only new paths, so
  none was added.
- Flat timing's ``shift`` setup fell from +193.0 to +44.3 ps. In ``shift``
  both clocks run at 10 ns, and the path from ``u_apb.request_address[0]``
  into ``u_core_regs.read_data`` is timed. It now passes the new read select,
  which takes PERRS of the thread that this address bit gives.
- The top's sign-off skew rose from 30.3 to 30.8 ps and its insertion delay
  from 269.3 to 269.7 ps, so release 1.4's own figures are not held exactly.
  The partitions' skew and insertion delay stay as in release 1.4, above
  their targets.
- Each ``clk`` chain takes six new flops where it passes nearest the new
  registers, so the leaves of the two counters are split over the 11 chains,
  the stated exception to one run a leaf (review row E3). The chains hold
  356 and 357 flops.
- The comparison with release 1.4 sets aside every ``pclk`` cycle that ends
  on the words 0x020 to 0x027, so the new words are checked by the counters'
  bench alone.
- A PERRS counter also counts a window that a redirect drops before decode
  takes it, as ERR records it, because the queue is frozen and no flag at the
  decode handshake tells the two apart (review row E1).
- The ECO starts from release 1.4's routed top as ``make signoff`` rebuilds
  it. A start layout that differs changes the join's list, and
  ``make eco-frozen-check`` then fails until the frozen table is written
  again.
- Mutants 10, 20, 28 and 105 of the top's draw survive, the same four as in
  release 1.4's draw, and none of them lies in the new logic. The locked
  testbench alone covers 99.8% of lines and branches of the patched RTL, and
  the counters' bench brings both to 100%.
- The design holds 128,471 placed cells over all instances, against the
  estimate of about 120,000 (pending row ``placed_cells``).

Release 1.4
-----------

Release 1.4 is commit ``d5f2c55``. Its release build is run
V8 (record `Release 1.4 build, run V8 <../runs/r_release_6.rst>`__).

Release 1.4 keeps the RTL, the function, every clock gate and the outline of
release 1.3, and takes most of the hold buffers out of the layout (review
rows H1 to H5, record
`Hold recovery of release 1.4 <../runs/r_hold_recovery.rst>`__). The scan
chains are stitched again after the clock tree, so that the flops of one
clock leaf stand in one run, and the routed checks, the scan shift check and
the hand-off read the chain order of that stage. Hold repair at every level
may use the kit's delay cells. Each level's hold margin is derived from its
last repair stage's estimate against the sign-off's extraction (record
`Hold margin of each level <../runs/hold_margin.rst>`__): 12 ps in the lane
bank, 16 ps in the queue, and 12 ps at the top with 7 ps in its routed
repair. The top trims a bank's clock pin on its global routes only when the
bank stands 20 ps before the top's mean there. ``make hold-causes`` sorts
every level's hold buffers by cause, and a directed case (``make
carry-entry``) kills the top's carry entry survivor at its ports.

Run V8 took 31 minutes for ``make signoff``, then ran ``make release`` and
``make handoff``, and left the checkout unchanged. It rebuilt the layouts of
runs B33, Q35 and T39 byte for byte. The lane bank and the queue give SIGNOFF
PASS with their release bars, and the top gives SIGNOFF OPEN on the static
drop item alone.

.. list-table:: Release 1.3 (run V7) and release 1.4 (run V8)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3, run V7
     - Release 1.4, run V8
   * - Hold buffers, lane bank / queue / top
     - 1,862 / 1,084 / 5,150
     - 742 / 943 / 2,609
   * - Hold buffers over all instances
     - 13,682
     - 6,520
   * - Hold buffers on the top's fetch inputs
     - 2,670
     - 1,973
   * - Hold buffers on the lane bank's scan shift paths
     - 1,003
     - 86
   * - Placed cells, lane bank / queue / top
     - 24,139 / 12,583 / 26,884
     - 22,849 / 12,530 / 24,130
   * - Placed cells over all instances
     - 136,023
     - 128,056
   * - Setup at SS, lane bank / queue / top (ps)
     - +18.6 / +18.6 / +45.3
     - +12.0 / +18.9 / +49.0
   * - Hold at FF, lane bank / queue / top (ps)
     - +9.0 / +11.0 / +6.7
     - +11.5 / +12.7 / +12.4
   * - Flat timing, ``func`` setup at SS / hold at FF (ps)
     - +14.7 / +9.4
     - +19.9 / +11.4
   * - Least margin of the budget table (ps)
     - +5.6
     - +3.9
   * - Clock skew at SS, lane bank / queue (ps)
     - 23.2 / 20.9
     - 22.9 / 24.0
   * - Insertion delay at SS / FF, lane bank (ps)
     - 169.4 / 105.1
     - 169.5 / 105.2
   * - Insertion delay at SS / FF, queue (ps)
     - 123.3 / 77.5
     - 124.1 / 78.4
   * - Power, lane bank / queue / top with every partition (mW)
     - 8.16 / 106.64 / 145.61
     - 8.10 / 106.64 / 144.66
   * - Logic power of the top with every partition (mW)
     - 45.92
     - 44.97
   * - SLVT, lane bank / queue / top
     - 5.9% / 18.1% / 5.6%
     - 5.8% / 18.2% / 6.5%
   * - Static drop of the top, own check, VDD / VSS
     - 0.40% / 0.53%
     - 0.43% / 0.53%

Known weaknesses of release 1.4:

- The partitions' clock skew at SS stays above release 1.2's, and their
  insertion delay is up to 0.9 ps above release 1.3's. A bounded lane bank
  tree met both but cost 0.3 mW of clock power a bank.
- The margin of the banks' registered outputs in the budget table is +3.9 ps,
  and moved between -3.9 and +6.6 ps over the runs of this release with the
  top's layout (runs T33 to T39).
- The top's global route still reads the banks 5 to 10 ps earlier against the
  top's mean than extraction does, so its trims are made only past 20 ps.
- Surviving mutants (record
  `Mutant survivors: cases, proofs and what stays open <../runs/r_mutants_closure.rst>`__): top
  20 is not equivalent only at a status bit that no port reads; top 28 and
  queue 1 stayed undecided after 1,800 s each; top 10 stays a survivor of the
  sign-off's draw, whose bench is locked, and is killed by ``make
  carry-entry``.
- The tail queue keeps eight entries, as in release 1.3.

Release 1.3
-----------

Release 1.3 is commit ``746c8ec``. Its release build is run
V7 (record `Release 1.3 build, run V7 <../runs/r_release_5.rst>`__).

Release 1.3 gates the clock of every register group of 16 flops or more that
holds its value under one load enable (specification, section Clock gating,
review rows G1 to G5, record
`Clock gating of release 1.3 <../runs/r_power_gating.rst>`__). The lane bank
has 43 gates, the queue 1 and the top 32. Each gate sits on its level's
ungated clock, and each enable is formed from registers, with the domain's
reset folded in, and is opened by ``test_mode`` in scan shift. At placement,
layout copies each gate to groups of at most 32 registers. The copies take
the SLVT threshold voltage of the clock trees and are open to sizing. The
function and every cycle at the ports are those of release 1.2. The outline
is redrawn from the gated bank's area, with banks of 78.57 um square and a
die of 349.92 x 123.12 um.

Run V7 took 27 minutes for ``make signoff`` and 21 minutes for
``make release``, then ran ``make handoff``, and left the checkout unchanged.
It rebuilt the layouts of runs B24, Q31 and T32 byte for byte. The verdicts
are those of release 1.2: the lane bank and the queue give SIGNOFF PASS with
their release bars, and the top gives SIGNOFF OPEN on the static drop item
alone, so its release run ends SIGNOFF FAIL on that item.

The table gives the figures of release 1.3 that moved against release 1.2.

.. list-table:: Release 1.2 (run V6) and release 1.3 (run V7)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, run V6
     - Release 1.3, run V7
   * - Setup at SS, lane bank / queue / top (ps)
     - +21.4 / +21.6 / +30.8
     - +18.6 / +18.6 / +45.3
   * - Hold at FF, lane bank / queue / top (ps)
     - +9.0 / +11.5 / +10.3
     - +9.0 / +11.0 / +6.7
   * - Flat timing, ``func`` setup at SS / hold at FF (ps)
     - +21.3 / +10.3
     - +14.7 / +9.4
   * - Flat timing, ``shift`` setup / hold (ps)
     - +179.1 / +10.3
     - +225.5 / +9.4
   * - SLVT share, lane bank / queue / top
     - 2.9% / 15.3% / 5.7%
     - 5.9% / 18.1% / 5.6%
   * - Static drop of the top, own check, VDD / VSS
     - 0.47% / 0.57%
     - 0.40% / 0.53%
   * - The same with the queue's own drop, VDD / VSS
     - 1.01% / 1.08%
     - 0.94% / 1.06%
   * - Die and lane bank outline (um2)
     - 47,509 and 7,005.7
     - 43,082 and 6,173.2
   * - Clock gates, lane bank / queue / top
     - 1 / 1 / 4
     - 43 / 1 / 32
   * - Cells of the lane bank, synthesized / placed
     - 24,397 / 27,913
     - 19,976 / 24,139
   * - Cells of the queue, synthesized / placed
     - 9,000 / 12,371
     - 9,259 / 12,583
   * - Cells of the top's own logic, synthesized / placed
     - 18,010 / 25,541
     - 16,737 / 26,884
   * - Cells over all instances, synthesized / placed
     - 124,598 / 149,564
     - 105,900 / 136,023
   * - Hold buffers at the top / of them on the fetch inputs
     - 2,808 / 2,054
     - 5,150 / 2,670
   * - Clock insertion at SS / FF, lane bank (ps)
     - 181.2 / 113.5
     - 169.4 / 105.1
   * - Clock insertion at SS / FF, queue (ps)
     - 129.7 / 78.3
     - 123.3 / 77.5
   * - Power at TT on the workload, lane bank / queue / top with every
       partition (mW)
     - 13.38 / 106.68 / 169.27
     - 8.16 / 106.64 / 145.61
   * - Logic power of the top with every partition (mW)
     - 69.6
     - 45.9 (34.0% less)
   * - ``make signoff`` / ``make release`` (minutes)
     - 27 / 19
     - 27 / 21

Release 1.3 thus takes 34% less logic power on the workload than release
1.2, in 9% fewer placed cells and a 9% smaller die. The fetch inputs need
more hold buffers than in release 1.2, which review row G2 asks to avoid, so
that row is not met.

The continuous integration of commit ``746c8ec`` failed two of the project's
own steps, which ``make signoff`` does not run. The equivalence check of the
placed lane bank gave no verdict, because layout had copied the clock gates.
The failing case of the top's comparison with release 1.2 applied its patch
to the ungated read register of the core-side APB block, which release 1.3
gates. Both checks were mended after that
commit, without a change to the RTL, the flow or a layout, and a CI run of
commit ``24491ae`` from a clean clone passed all 31 steps. Since then, the
sign-off's outline goals for the lane bank and the die are those of the
release 1.3 outline (6,173.3 and 43,082.2 um2), where run V7 was checked
against release 1.2's 7,005.7 and 47,509.0 um2.

Known weaknesses of release 1.3, each in its run record:

- Mutants of the sign-off's draw survive: lane bank 25 and 91, queue 1 and
  28, and at the top 10, 20, 28 and 105 (record
  `Mutant survivors: cases, proofs and what stays open
  <../runs/r_mutants_closure.rst>`__). Lane bank 25 is the exit map's
  open-chain join, which ``make closed-exit-case`` catches at the bank's
  ports. Lane bank 91 is a term of the coarse gate's enable that now matters
  only for a stale chunk in the write register. Top 105 is proved equivalent
  at its block. Top 10 is a real gap, which needs a thread 1 carry in entry 1
  with a prefix at byte 2, and the locked testbench never produces one.
- The queue's B1 gate was taken out for placement, so the queue's logic power
  hardly moves.
- Copying each gate to groups of 32 registers costs the lane bank about
  0.5 mW of clock power against one gate each.
- The tail queue's own bound is not proved below 8 entries, and no run has
  held more than 3 tails. The tail-stop case checks only a lower bound on the
  latency behind a tail.
- The fetch capture registers are not clocked early (record
  `Area recovery of release 1.2 <../runs/r_area_recovery.rst>`__).
- The flow repairs the top against the partitions' input budgets and their
  outputs' setup budgets. It leaves their output hold budgets to
  ``make budget-table``.
- The queue's timing view lacks the carry-to-sum arcs of its full adders.
- The comparisons with release 1.2 never raise ``test_mode`` or ``scan_en``,
  so the gates opened for scan are compared only by the scan shift checks.
- The sign-off's testbench runs seed 1 only, and the DRC deck samples the die
  in windows.

Release 1.2
-----------

Release 1.2 is commit ``e2cd159``. Its release build is run
V6 (record `Release 1.2 build, runs V5 and V6 <../runs/r_release_4.rst>`__).

Release 1.2 recovers area from release 1.1 without a change at the ports
(record `Area recovery of release 1.2 <../runs/r_area_recovery.rst>`__). The
changes are these:

- The lane bank keeps each lane's end code in place of the 16-row mark table
  in S4, S5, the tail store and the resolved chunk, and forms the marks when
  the entry is known.
- The lane bank's stores are sized to their proven bounds.
- The top's repair no longer buffers against crosstalk, which no limit asks
  for.
- Every clock tree is built of SLVT buffers.
- The queue's input hold budgets follow the earliest arrivals that the top
  delivers.
- The outline is redrawn from the smaller bank.

Run V6 took 27 minutes for ``make signoff`` and 19 minutes for
``make release``, then ran ``make handoff``, and left the checkout unchanged.
The verdicts are those of release 1.1: the lane bank and the queue give
SIGNOFF PASS with their release bars, and the top gives SIGNOFF OPEN on the
static drop item alone.

Release 1.1
-----------

Release 1.1 is commit ``7d95adb``. Its release build is run
V4 (record `Release 1.1 build, runs V3 and V4 <../runs/r_release_3.rst>`__).

Run V4 took 64 minutes for ``make signoff`` and 52 minutes for
``make release``, then ran ``make handoff``, and left the checkout unchanged.
The lane bank and the queue give SIGNOFF PASS, release bars included, on
layouts built with the budgets that they are signed off and handed off
against. The top gives SIGNOFF OPEN with the static drop item alone open, and
its release run ends SIGNOFF FAIL on that item. Every own check passes,
``make budget-table`` included. From its global route on, the top is repaired
on views that stand at the partitions' budgets, and the queue's ``scan_out``
setup budget is 380 ps (runs T18 to T22).

.. list-table:: Release 1.0 (run V1) and release 1.1 (run V4)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0, run V1
     - Release 1.1, run V4
   * - Setup at SS, lane bank / queue / top (ps)
     - +14.4 / +14.4 / +14.6
     - +16.2 / +16.0 / +15.7
   * - Hold buffers at the top
     - about 4,500
     - 5,846

Two earlier builds of release 1.1 did not pass. Run V2 (commit ``8c1b68a``)
failed ``make budget-table`` on three queue budgets
(record `Release 1.1 build, run V2 <../runs/r_release_2.rst>`__). Run V3
(commit ``d5ed176``) failed the top's record check, because the repair
against the budgets had moved its setup slack from +51.5 to +15.7 ps (record
`Release 1.1 build, runs V3 and V4 <../runs/r_release_3.rst>`__).

Release 1.0
-----------

Release 1.0 is commit ``e16efc0``. Its release build is run
V1 (record `Release 1.0 build, run V1 <../runs/r_release_1.rst>`__).

Run V1 took 108 minutes for ``make signoff``, with the release bars run
beside it. Its partitions were built with earlier and less strict budgets
than those they were signed off against.

.. list-table:: Release 1.0, run V1
   :header-rows: 1

   * - Figure
     - Lane bank
     - Queue
     - Top
   * - Setup at SS (ps)
     - +14.4
     - +14.4
     - +14.6
   * - Hold at FF (ps)
     - +10.1
     - +12.7
     - +10.6

The lane bank and the queue pass the release bars. The top's release run ends
SIGNOFF FAIL on the static drop item alone. ``make handoff`` writes the
hand-off views of every level, and they are not committed.
