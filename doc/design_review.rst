Mangawhai-ILD design review
===========================

The architecture plan was checked against the requirements before design work
began, by working concrete cases through it. Each row is a fault shown with
such a case, the fix now in the design, and the bench run or flow run that
must show it. Rows R1 to R11 come from that first pass. Rows R12 to R16 were
found afterwards in the corrected architecture plan, and each of them changed
the specification. Rows R17 and R18 came from the first integration runs and
changed the design again, rows R19 and R20 from the first routing of the queue
and the top, row R21 from the queue's mutant draw, and row R22 from flat
timing of the assembled design. Rows A1 to A5 come from the review of the area
recovery of release 1.2, rows G1 to G5 from the review of the clock gating of
release 1.3, rows H1 to H5 from the review of the hold recovery of release
1.4, and rows E1 to E5 from the review of the parity counter ECO of release
1.5. Rows E2 to E5 concern that ECO alone, whose files stay in ``eco/`` and
run at commit ``e199001``. Runs are named by their ``+test`` name in the
verification plan of the specification. "Passes" means seeds 1 to 6 of the
bench at commit ``af5248b``, or the named flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 18 12

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
     - Run passes
   * - R1
     - high
     - Look-ahead passed from bank to mate through registered ports, so an
       odd chunk whose successor came a cycle later saw its bytes only after
       lane decode began. Pair streams ran at half rate or took 15 cycles.
     - Look-ahead comes from the mate slot's capture FIFO head into the
       bank's north edge, and can load until the chunk enters S2 (see R14).
     - ``latency``, ``workload`` (burst figure)
     - passes
   * - R2
     - high
     - After a one-cycle fetch gap the carry decoder had one cycle, so an
       open chunk's successor became a tail, the rewrite skip made the next
       odd chunk open, and the thread locked at 16 bytes a cycle. One extra
       prefix pass started the same loop.
     - The carry decoder sits beside fetch capture and has two cycles.
       Spacing after an open chunk now follows from dispatch (R13), and the
       fetch-side hold of the first fix is removed (R14).
     - ``bubble``, ``prefix``
     - passes
   * - R3
     - medium
     - The read side served only threads with 32 bytes ready, so a lone
       16-byte chunk could wait without bound beside a streaming thread.
     - A thread waiting four cycles goes next with a partial window, and a
       partial window goes at once when no thread is full (R15).
     - ``lone``
     - passes
   * - R4
     - high
     - The latency table crossed the top-to-bank entry path and the mate
       link without registers. Counted properly, odd chunks took 15 cycles.
     - A register at every partition boundary, and the resolver loads the
       entry register inside the bank. The design spends exactly 14 cycles.
     - ``latency`` (``FIGURE latency_cycles``)
     - passes
   * - R5
     - medium
     - The 6 um middle channel west of the center carried about 263 signals
       over about 280 usable tracks.
     - The channel is 10 um (about 480 usable tracks). The specification
       counts tracks per cross-section, and the bus table records the
       routed figures.
     - Global route of the top, overflow report in runs/
     - not run yet for the top; the routed lane bank had no overflow
   * - R6
     - medium
     - A registered ``dec_ready`` let a window leave only every second
       cycle. A stall that reached the top a cycle late pushed a chunk into
       a frozen bank, where it was lost.
     - ``dec_ready`` drives the output register's select, with a two-entry
       buffer behind it. Each bank has a one-chunk skid reported by
       ``stop``, and the capture FIFO holds two groups.
     - ``backpressure``, ``workload`` (decode figure), ``prefix``
     - passes
   * - R7
     - medium
     - The ``cells`` limits are twice the estimates, and synthesis may reach
       1.5 times the limit, so a bank three times its estimate would pass.
     - None to the limits, which are ceilings set wide because synthesis
       settings alone move the count by half. The size report holds each
       level to its estimate, and the floorplan check holds 62% and 56%.
       The size report gives the totals for ``PREFIXES_PER_PASS`` 2, 3
       and 4.
     - Size report at the first synthesis, floorplan check in CI
     - run: every level is under its limit but over its estimate
       (bank 30,687 cells against 22,000); see R18
   * - R8
     - high
     - A redirect registered in the center and again in the queue let two
       or three old windows reach decode after the redirect cycle.
     - The queue also takes the redirect straight from the pins and drops
       the thread's windows from the next cycle. Only the window shown in
       the redirect cycle may be old.
     - ``redirect``, also under back-pressure
     - passes
   * - R9
     - medium
     - With synchronous resets, ``fetch_ready``, ``dec_valid`` and
       ``apb_pready`` stayed high in the cycle a reset was asserted, so a
       transfer completed into logic in reset.
     - The three outputs are ANDed at the port with their domain's
       asynchronously asserted reset.
     - ``reset_core``, ``reset_apb`` (asserted in mid-transfer)
     - passes
   * - R10
     - medium
     - Registers behind a closed clock gate missed their synchronous reset,
       so a window from before a core reset stayed on the port.
     - The enable of every clock gate whose registers reset includes its
       domain's reset.
     - ``reset_core`` under decode back-pressure
     - passes
   * - R11
     - medium
     - A parity error lasts one core cycle, and a sticky record in the APB
       domain caught it about one time in nine.
     - The record lives in the core domain and is read through the request
       and acknowledge handshake.
     - ``parity``
     - passes
   * - R12
     - high
     - An open instruction with more prefixes than one pass resolves (four
       66h at the end of chunk N, the successor starting 66h 90h after a
       fetch bubble) needed an extra pass in the carry decoder, which had no
       cycle for it.
     - The carry decoder skips a prefix run of any length in its first
       cycle, using run data computed while the bytes wait in its buffer.
     - ``prefix`` (carry-decoder case), ``random``
     - passes
   * - R13
     - high
     - A one-cycle dispatch delay after a lone chunk (a stall or a rewrite
       skip) defeated the fetch-side hold, so the successor's entry offset
       came late.
     - Spacing follows from dispatch: look-ahead loads until S2, an open
       chunk's successor enters its bank at least three edges later, and a
       late entry offset only makes a tail chunk.
     - ``prefix``, ``redirect``
     - passes
   * - R14
     - high
     - With fetch alternating threads one pair a cycle, every gap triggered
       the hold rule and throughput fell to 21.3 bytes a cycle.
     - Look-ahead loads until edge 4, which spends the fourteenth cycle of
       the latency bound, and the hold rule is removed.
     - ``bubble`` (alternating threads)
     - passes
   * - R15
     - high
     - A lone chunk waited for the four-cycle age rule and missed the
       14-cycle bound.
     - A partial window is issued at once when no thread has 32 bytes
       ready. The age rule stays for a thread competing with full windows.
     - ``lone``, ``latency``
     - passes
   * - R16
     - high
     - A bank that froze at once took look-ahead bytes from a later chunk,
       because the successor had moved on before the frozen stage loaded.
     - Look-ahead registers load while frozen, matched by sequence number.
     - ``prefix``
     - passes
   * - R17
     - high
     - With both threads streaming and prefix runs stalling a bank, the
       resolver (two chunks a cycle, one map a bank) fell a cycle behind.
       Every following chunk of that bank then missed its entry, became a
       tail, and the two-entry tail store overflowed.
     - A bank shows S5's map when S5 waits for its entry, so a late chunk
       is resolved a cycle later and only its marks are kept for a rewrite.
       ``stop`` pauses dispatch while any tail or rewrite is outstanding, so
       the resolver catches up. Both queues hold eight entries, the most a
       bank can hold when dispatch pauses.
     - ``prefix``, ``random``, ``workload``, bank assertions on overflow
     - passes
   * - R18
     - medium
     - The plan's sizing rule picks ``PREFIXES_PER_PASS`` 2 (146,301 placed
       cells, nearest 120,000, against 149,705 at 4). At 2 the workload
       gives 29.92 bytes a cycle to decode, under the required 32, because
       runs of three or four prefix or REX bytes anywhere in a chunk stall
       a bank, and the latency run fails.
     - The requirements hold over the plan: the parameter stays at 4 and
       the deviation is listed. The size differs by 2.3% only.
     - ``workload``, ``latency`` with the parameter at 2 (bench on a scratch
       copy)
     - fails at 2, passes at 4

   * - R19
     - high
     - The queue's first strip, as high as its macros need, left no rows
       above or beside the macro sets, so every read and write net of a far
       macro crossed the near ones on M6 alone. Global route ended 35,952
       tracks over capacity (runs Q5 and Q6).
     - The queue is narrower, as far as the outer sets can stay under their
       banks, with a band of 3.24 um without rows above its core, and each
       set is centred under its bank's write bus. The core keeps 56%, and the
       top grows by 4.32 um. The top jogs the outer banks' write buses by
       16.75 um in the middle channel.
     - runs Q7 to Q9, T4, F2
     - passes, with no DRC violation
   * - R20
     - medium
     - The top's sign-off of static drop puts each partition's whole power
       at the centre of its instance, and counts each register file at its
       abstract Liberty's 5.0 mW plus 1.2 mW. The queue's 153 mA then
       enters through one via stack, and the top reads 26.2% against 1.2%.
     - No change to the design. The item stays open as a limitation of the
       sign-off command, and the project's own check spreads each
       partition's current over its supply pins, with the register files at
       the specification's 1.2 mW.
     - T4 sign-off, ``make ir-top`` and ``make ir-top-case``
     - sign-off fails, own check passes (0.77%, 1.28% with the queue)
   * - R21
     - low
     - A mutant that inverts the pending bit of the queue's status byte,
       stored in macro bits 45 and 44, survives every run, because the read
       side never reads those bits. The epoch and pending state live in the
       write side's registers, so the stored copy serves no function.
     - No change. In the synthesized queue no cell drives those pins alone
       (the epoch bits come from the ports, the pending bit from a gate that
       also drives the write side), and the macros' spare pins need drivers
       in any case. Writing the bits as 0 put 20 more tie cells at the
       macros' pin edges and moved the queue's routing: global route ended
       154 tracks over the reserve (run Q10, 3 before), and 891 with the
       corrected port budgets, where detailed routing kept 116 violations
       (run Q11). With the status byte kept and the same budgets, the queue
       routes clean (run Q12). The specification says why the copy is
       stored.
     - ``redirect``, ``random``, ``workload``; runs Q10 to Q12
     - passes
   * - R22
     - medium
     - Flat timing of the routed top showed partition budgets kinder than the
       assembled design: the outer banks' sequence and epoch bits arrive up
       to 555 ps after the clock reference against a budget of 300 ps, the
       queue's ``redirect_offset`` at 833 ps against 700 ps, and scan ports
       and pins wired to the top's pins later or earlier than their budgets.
       Each partition met its budgets alone and the assembled design met
       timing, so no path failed, but a budget no longer guarded it.
     - Every budget is derived from the producer's share and the top's cells
       and wire on the way (budget document). From release 1.1 each
       partition's synthesis, layout, sign-off and hand-off read the same
       budgets, with margins over what the rebuilt top delivers, and the
       bank's ``scan_in`` hold budget is -55 ps, which the bank meets. The
       top was repaired against the partitions' real timing on their views
       and delivered three queue ports past their budgets (run V2), so from
       its global route on it is now repaired on views that stand at the
       budgets, and the queue's ``scan_out`` setup budget is 380 ps
       (runs T18 to T22).
     - ``make port-timing budget-table``, the release 1.1 build's sign-off
       (run V4)
     - passes
   * - A1
     - high
     - Clocking the fetch capture registers early to remove their hold
       buffers: the derated part of the top's latency is about 24 ps at FF,
       the capture gates' branches stood up to 27 ps apart, and the sign-off
       allows a port register 55.5 ps off the mean. The gates' enables lose
       the same setup, and the capture head feeds the banks' chunk bits and
       the carry registers, so the buffers would move there.
     - The partitions' and the top's clock trees are built of SLVT buffers
       with their trunks on M5 to M7, which shortens the insertion delay and
       the derated part with it (runs C1 and C2). The early capture clock was
       tried outside the flow and not taken: the budget reference moves with
       the advanced registers, and the outer banks' chunk hold leaves about
       6 ps of advance (record Area recovery).
     - ``make hold-causes``, the top's sign-off ``clocks`` item,
       ``make budget-table``; run V6
     - passes
   * - A2
     - medium
     - Moving the register files' clock to remove their write-input hold
       padding: each of the 1,408 inputs needed about 70 ps at FF, and the
       window and the ``bank_write`` setup let the file clock move only
       about 28 ps.
     - The queue's input hold budgets are the earliest arrivals that the top
       and the banks deliver in flat timing at FF, less 14 ps, which covers
       the top's own hold repair margin of 12 ps (budget document, section
       Queue hold budgets).
     - The queue's cells by cause, ``make budget-table``, flat hold at FF;
       runs Q21, Q22 and V6
     - passes
   * - A3
     - medium
     - A tail store depth proved on the plan's earlier arbiter text (tails
       only behind a stall, a fetch-side hold) would give the two-entry store
       that overflowed in R17.
     - The bounds are proved cycle by cycle from the specification's
       sections on dispatch, tails and rewrites: at most 8 outstanding after
       the first late chunk and at most 7 rewrites. Each store is sized to
       its bound, with an assertion at each bound in the RTL. No bound below
       8 is proved for the tail store alone.
     - ``make tail-bound`` (directed open-chunk cases reaching 8 outstanding
       and 7 rewrites), ``make tail-bound-case``, ``make bank-shadow``, the
       locked bench
     - passes
   * - A4
     - medium
     - Cutting the bank's pipeline registers: at the 64-byte burst S0 to S6
       hold eight different chunks, whose data and parity are written to the
       queue at S6.
     - Only stored tables and copies are cut: S4, S5, the tail store and the
       resolved chunk keep 80 bits of lane end codes in place of the 272-bit
       mark table, and the rewrite store keeps 23 bits in place of 38. The
       copied fields ``seq_next`` and the lanes' capped and open registers
       cost more logic than they save and stay.
     - Bank synthesis by module before and after (run S3), the burst figure
       of the bench, ``make bank-shadow``
     - passes
   * - A5
     - medium
     - Recovering the empty regions beside the queue: the queue is as wide
       as its macro sets under the banks, and a queue spread to the die's
       width at 56% would be lower than its macros.
     - The regions stay, 38.136 um wide in release 1.2 and 27.876 um in
       release 1.3, because the queue keeps the width that its cells and
       macros need at 56% and its sets stay under their banks' write buses.
       Die area comes from the smaller banks (floorplan document, section
       Strip).
     - ``make check-floorplan``, the queue's and the top's global route on
       the new outline (runs Q23 to Q25 and V6)
     - passes
   * - G1
     - high
     - Gating the queue's two-entry output buffer (``b0_q``, ``b1_q``), which
       loads only under back-pressure: its load enable holds
       ``redirect_valid`` and ``dec_ready`` of the same cycle, the queue's
       worst setup path ends on ``b0_q``, and a gate's clock pin stands
       about 68 ps ahead of its flops at SS. The entry valid and pending bits,
       cleared by ``redirect_valid``, are the same case.
     - B0, OR and the entry valid and pending bits stay on ``clk`` with their
       multiplexers. A gate on B1 with a registered superset enable was built
       and taken out again, because the queue's placement then grew 22% in
       wire length and its global route overflowed (run Q28). Every gate
       enable of the three levels is formed from registers, and none needs
       an input of the same cycle from outside its level but the top's
       ``dispatch``, which reads the banks' registered ``stop``.
     - The sign-off's ``slack`` item of each level, which times every gate
       enable pin at SS with the full uncertainty; the ``redirect_valid`` row
       of ``make budget-table``
     - passes
   * - G2
     - medium
     - Fine gates behind the lane bank's coarse gate put two gates in
       series, and a bank balanced with its ungated flops then stands later,
       the top's tree follows it, and the fetch hold buffers come back.
     - Every gate hangs on the ungated ``clk``. The coarse gate keeps only
       the write register and the store epochs, and the fine gates' enables
       stand in its place. Each gate is copied at placement to groups of at
       most 32 registers, so that it drives its registers as a leaf of the
       tree. The insertion delays of the partitions at SS and FF are given
       before and after in the release record.
     - ``make clocks-ild_top``, ``make hold-causes`` (fetch inputs at most
       2,054), ``make budget-table``, the sign-off's ``clocks`` item
     - fails in run V7: the insertion delays, clocks and budgets pass, but
       2,670 hold buffers pad the fetch inputs
   * - G3
     - medium
     - The queue's tree hangs each set of register files on the net two
       levels above its nearest register leaf. With registers gated, that net
       can lie below a gate, and a set's clock then follows another group's
       enable, which simulation of the RTL cannot see.
     - The queue's clock tree hook takes only leaves whose path from the
       clock port holds buffers and inverters alone. The routed check traces
       every register file clock pin to the clock port through buffers and
       inverters alone, in the queue and at the top.
     - ``make check-routed`` (``macroclock``), ``make macro-clock-case``,
       equivalence of the routed queue in its sign-off,
       ``make latency-seeds-routed``
     - passes
   * - G4
     - medium
     - Groups of eight to ten flops make gated clocks that the tree builder
       may leave without a tree, which the sign-off fails, and save little.
     - The smallest gated group has 16 flops (the top's ``stage`` registers
       of 59, the bank's rewrite entries of 23). Smaller groups stay on
       their level's clock or share a gate with a neighbour of the same
       enable (the lanes' end registers share one gate).
     - The sign-off's ``clocks`` item at every level
     - passes
   * - G5
     - medium
     - Only the lane bank and the queue were to be compared with release
       1.2, and the locked bench accepts any latency outside its latency
       runs, so a one-cycle shift at the top's ports would pass.
     - The top joins the comparison: release 1.2's whole top runs beside
       the design on the bench's traffic, redirect, reset and back-pressure
       runs included, and every output is compared in every cycle.
     - ``make shadow`` (all three levels), ``make top-shadow-case``
     - passes
   * - H1
     - high
     - Ordering the chains by clock leaf where they were stitched: the chains
       are stitched after global placement, before any gate copy, leaf buffer
       or tree exists, and chains stitched again after the tree would leave
       the scan shift check and the hand-off reading placement's stale report.
     - The chains are stitched again after the tree, and at the top again
       after the clock balance on the global routes, before hold repair. That
       stage writes the chain report that the routed checks, the scan shift
       check and the hand-off read, and the scan shift check now fails a
       chain whose traced order differs from its report.
     - ``make scan-shift-routed``, ``make check-routed`` (chains),
       ``make scan-shift-case``, ``make check-routed-case``; scan path hold
       buffers by ``make hold-causes``
     - passes; the lane bank's scan path buffers fall from 1,003 to 86
   * - H2
     - high
     - Deriving the hold margin from the flow's final hold against the
       sign-off's: the lane bank repairs hold last on global-route estimates,
       which read some port paths several ps better than extraction, so a
       bank margin of 5 ps would fail at the bank's sign-off.
     - The margin of each level is derived from the last repair stage's
       estimate against the sign-off's extraction by endpoint class on the
       layouts of releases 1.2 and 1.3, with the flat difference for the
       partitions (run M1): lane bank 12 ps, queue 16 ps, top 12 ps at global
       route and 7 ps in the routed repair.
     - ``make hold-margin-ild_lane_bank`` and the other levels,
       ``make hold-margin-case``; sign-off hold at FF; ``make flat-timing``
     - passes
   * - H3
     - high
     - Clocking the fetch capture registers early: the port budgets count from
       the mean of the top's registers, which follows a part of the shift, so
       the fetch inputs gain only the rest while every other core port loses
       it.
     - The capture registers keep their clock. The fetch target rests on the
       delay cells, which brought the fetch inputs' hold buffers from 2,670
       to 1,973, and each fetch bit's setup slack at SS is measured to hold
       one delay cell (all 516 do).
     - ``make hold-causes-ild_top``; the top's sign-off ``clocks`` item;
       ``make clocks-ild_top``; ``make budget-table``
     - passes
   * - H4
     - high
     - Trading the top's setup slack for hold by partition clock pin trims:
       a trim moves its partition away from the top's mean and takes its
       delay from every budget across its pins.
     - No trim is made for hold. The trims of release 1.3 that balance the
       partitions stay, and the global route's trim is made only for a bank
       20 ps before the mean there, since two trims made at 10 to 14 ps moved
       their banks 15 ps past the mean once extracted (runs T34 and T36).
     - ``make clocks-ild_top``; ``make budget-table``
     - passes
   * - H5
     - medium
     - The targets disagree: release 1.3's placed cells less the hold buffers
       that the targets remove give 130,057, above the placed total of
       130,000 that the plan also set.
     - The placed total must fall by at least the hold buffers removed, less
       the clock cells that the balance adds: at most 130,057 cells.
     - ``make cell-breakdown`` before and after
     - passes; 128,658 cells placed in release 1.5.2 (runs B35, Q35 and T42)
   * - E1
     - high
     - PERRS defined as windows delivered to decode: with injection on for
       thread 0 and ``dec_ready`` low, four windows with the flipped byte
       wait in the output stage when ``redirect_valid[0]`` rises. All four
       are dropped without a handshake, but ``perr_valid`` pulsed as each
       entered the stage, so a counter fed by ``perr_valid`` reads 4 where
       "delivered" gives 0. The queue is frozen, so no flag can be added at
       the handshake.
     - PERRS counts the windows whose parity check on read finds a mismatch,
       dropped ones included, as ERR records them (interface document,
       section Parity error counters).
     - ``make perrs-bench``, test ``dropped``
     - passes
   * - E2
     - high
     - Release 1.5's ECO. Comparing the ECO'd top with release 1.4 with only
       APB reads of the new words set aside: the locked bench leaves a random
       address on the idle bus after each transfer, about one in 512 falls in
       0x020 to 0x027, and there release 1.4 drives ``apb_pready`` high
       (unmapped) where the ECO'd top drives it low until the core answers.
     - Every ``pclk`` cycle with ``apb_paddr[11:2]`` at 0x008 or 0x009 is
       set aside, idle or not.
     - ``make eco-compare``, and ``make eco-compare-case``, which must fail
       without the set-aside window and with a wider decode, at commit
       ``e199001``
     - passed in build V9
   * - E3
     - high
     - Release 1.5's ECO. Joining the 66 new flops by location: all on the
       nearest chain gives 417 flops, over the 400 limit, and one leaf on each
       of two chains gives 383 against 350, outside the routed check's one
       flop of balance.
     - Six new flops on each of the 11 ``clk`` chains, joined where each
       chain passes nearest the new flops; the split leaves are the stated
       exception to one run a leaf, and the new shift links get delay cells
       in hold repair, and a buffer beside their driver where they run
       longer than 20 um.
     - ``make check-routed`` and ``make scan-shift-routed`` on the ECO'd
       netlist at commit ``e199001``; the chain lengths in the release record
     - passed in build V9; chains of 356 and 357 flops
   * - E4
     - medium
     - Release 1.5's ECO. Copying the changed cones (core read mux into
       ``read_data``, APB decode behind ``request``, ``apb_pready``,
       ``apb_pslverr``, ``apb_prdata``) from the patched synthesis leaves the
       start cones dead, since names do not match; removing them breaks a
       target of no removed cell, and keeping them leaves dead logic.
     - The superseded cones are removed exactly, listed under [frozen]
       ``except`` with the reason, and counted in ``cells_removed``.
     - The sign-off's ``frozen`` and ``structure`` items of the ECO
       configuration; the join's list, which ``make eco-frozen-check``
       holds the configuration to, at commit ``e199001``
     - passed in build V9; 439 cells removed
   * - E5
     - medium
     - Release 1.5's ECO. Repairing after detailed route and fill: the delay
       cells find no free site and their nets are never detailed-routed, and a
       resized start cell moves when legalized.
     - Fill removed, global route started, repair by delay cells and sizing
       of new cells only, new cells legalized alone with start cells locked,
       touched wires destroyed, global route ended, detailed route, then
       fill.
     - The sign-off's ``routing``, ``drc``, ``lvs`` and ``frozen`` items of
       the ECO configuration, at commit ``e199001``; ``cells_moved`` 0
     - passed in build V9; no start cell moved or resized
