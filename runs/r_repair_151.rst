RTL repairs of release 1.5.1, runs B34 and T40
==============================================

Release 1.5.1 mends three defects of release 1.5 in the RTL and lays the
lane bank and the top out again from it. The queue's RTL did not change, and
its layout Q35 was rebuilt byte for byte. The parity error counters, which
release 1.5 added by an ECO on the routed top, are now part of ``rtl/``
(``eco/rtl.patch`` as it was), so the top is one layout run from synthesis
to GDS.

Defects and fixes
-----------------

**z immediate under REX.W.** A chunk ``66 48 05 01 02 03 04 90 ...`` (add
rax, imm32) was marked 5 bytes long, with its end on byte 4 and the next
start inside the immediate. With REX.W = 1 a 66h prefix is ignored
(Intel 64 and IA-32 Architectures Software Developer's Manual, Volume 2,
section 2.2.1.2), so the operand size is 64 bits and an Iz immediate is 4
bytes. ``ild_length_decode`` formed ``imm_z`` from the 66h prefix alone. It
now gives 2 bytes only when the run holds 66h and REX.W is clear. The module
serves every lane of the lane bank and the carry decoder of each thread, so
both paths are mended by the one line. The reference model of the locked
bench had the same rule and now has the corrected one, with six new
encodings in ``tests/cases/x86_lengths.hex``.

**CHUNKS in a redirect cycle.** A chunk handshaken in its thread's redirect
cycle is discarded, but CHUNKS counted it: ten redirects with chunks
presented in the redirect cycle read 15 in CHUNKS0 where 0 is right. The
core register block counted the ``take`` bits of fetch capture, which ignore
the redirect. It now counts a chunk only when its thread's ``redirect_valid``
is low. The other users of ``take`` were read: the sequence number and the
credit load their redirect values in that cycle, and the slot loads write a
FIFO that the redirect empties, so none of them counts a discarded chunk.

**Core reset against a waiting APB access.** The APB side saw the core reset
only through a two-flop synchronizer of the core reset, which a reset of four
``clk`` cycles could pass unseen, and the core cleared ``read_data`` and its
acknowledge at its first edge in reset while the APB side could be capturing
under an acknowledge it had already synchronized. After a short reset the
core answered the still raised request a second time. Three changes mend it:

- The core reset clears a reset synchronizer on ``pclk``
  (``u_apb.u_core_reset_seen``) at once, and ``core_alive`` follows it
  through the two-flop ``u_core_alive_sync``, so every core reset of at least
  four ``clk`` cycles reaches ``core_alive`` within three ``pclk`` cycles.
- ``read_data`` loads only on a start and is kept out of the core reset, so
  it holds the value read from the start through the acknowledge.
- The core's request synchronizer has no reset, and after its reset the core
  starts a request only once it has seen the request low
  (``request_armed``), so it never answers or reloads ``read_data`` under a
  request raised before the reset.

The top's crossing list gives the new reset crossing (scheme ``reset``, from
``u_core_reset.rst_out_n``) and a reason for ``read_data`` that is true of
the repaired block.

Tests
-----

The top's own bench, ``tests/bench/ild_own_tb.sv``, has a test for each
defect (``z_immediate``, ``z_immediate_split``, ``chunks_redirect``,
``reset_long``, ``reset_short``), and ``make own-bench-case`` undoes each
repair on a copy of the RTL (``tests/cases/own_bench``) and passes only if
that defect's tests fail with its own symptom. Lines from that run::

   z_immediate: stream byte 4 (chunk 0 byte 4, byte 4 of 66 48 05 01 02 03 04): data 02 start 0 end 1, expected 02 start 0 end 0
   z_immediate_split: stream byte 19 (chunk 1 byte 3, byte 4 of 66 | 48 05 01 02 03 04): data 02 start 0 end 1, expected 02 start 0 end 0
   chunks_redirect: CHUNKS0 at 100: read 15 (0000000f) pslverr 0, expected 0
   reset_long: completed without an error and data 0, neither an error nor the 38 read before the reset
   reset_short: completed 6 pclk edges after rst_n fell

The reset tests sweep the fall of ``rst_n`` over 280 points, 0.125 to
69.875 ns after the access's setup edge in steps of 0.25 ns, with ``rst_n``
held low 50 ns or 4.444 ns. On the repaired RTL every access completes within
three ``pclk`` cycles of the fall, either with an error and 0 or, where the
core had answered before the reset, with the value it read (120 of the 280
points). Both the own bench and the counters' bench
(``tests/bench/ild_perrs_tb.sv``) run as extra benches of the top's
sign-off, in its coverage and mutant checks. The comparison with release 1.2
(``make shadow``) now gives release 1.2 the three repairs as patches
(record `Comparison with release 1.2 after three RTL repairs
<r_shadow_repairs.rst>`__).

Layouts
-------

Every stage ran with the recorded thread counts (lane bank 4 and 8, queue 4
and 4, top 8 and 8). The layout scripts, settings and constraints are those of
release 1.4 (``git diff d5f2c55 -- constraints tools/synth.tcl`` is empty, and
in ``flow/`` only check and picture scripts changed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (B33, Q35, X9)
     - Release 1.5.1 (B34, Q35, T40)
   * - Lane bank setup and hold, sign-off
     - +12.0 ps (SS), +11.5 ps (FF)
     - +12.7 ps, +10.8 ps
   * - Top setup and hold, sign-off, ``func``
     - +48.5 ps, +12.4 ps
     - +48.0 ps, +10.5 ps
   * - Top setup, sign-off, ``shift``
     - +91.6 ps
     - +204.5 ps
   * - Flat timing, ``func``
     - +19.9 ps, +11.4 ps
     - +14.6 ps, +10.3 ps
   * - Least margin of the budget table
     - +3.9 ps (u_bank3 wr_data[104])
     - +1.3 ps (u_bank1 wr_data[32]), hold at FF
   * - Synthesized cells, bank / top
     - 19,976 / 17,081
     - 20,140 / 17,142
   * - Placed cells, bank / top / all instances
     - 22,849 / 24,545 / 128,471
     - 22,888 / 24,399 / 128,481
   * - Hold buffers, bank / top (fetch inputs)
     - 742 / 2,609 (1,973)
     - 671 / 2,434 (1,426)
   * - Power, lane bank / top with every partition (TT, workload)
     - 8.097 / 144.708 mW
     - 7.864 / 143.696 mW
   * - Clock skew at SS, bank / top
     - 22.9 / 30.8 ps
     - 35.6 / 43.3 ps
   * - Top wire
     - 296,227 um
     - 286,253 um

The DEFs have the MD5 sums ``97f456284837`` (lane bank), ``d9bd7fb33cc8``
(queue, as in runs V8 and V9) and ``ff0dd3de739b`` (top). The lane bank and
the queue give SIGNOFF PASS. The top gives SIGNOFF OPEN on the static IR drop
alone, tried again on this layout with the same reading as before (23.445 %
on VDD and 14.029 % on VSS at ``u_queue``); ``make ir-top`` reads 0.433 % and
0.528 %, and 0.973 % and 1.066 % with the queue's own drop. The top's mutant
survivors are 10, 20, 28 and 105, as in release 1.4.

What failed on the way
----------------------

The first ``make flat-timing`` on T40 stopped on its own check of the joined
nets::

   [ERROR FLW-0923] Flat timing, shift mode at FF: net2750 of u_bank0 has 28.46535 fF of wire and 28.28476 fF in its entries, so its parasitics were not read once and whole

The new top drives bank 0's ``in_seq[1]`` and ``la_seq[1]`` and bank 1's
``la_seq[1]`` from one net. ``scripts/join_spef.py`` joined only the two pins
of bank 0 into the top's entry and left bank 1's port wire to its own copy,
so the check's expectation missed 0.181 fF that the timing read. The join
now takes into a shared net's entry every partition pin that the net
reaches, those of other instances included, and drops them from each
instance's copy. The four sessions then passed, and so did ``make
flat-case``.

Not run
-------

The counters' bench on the routed netlist (the ECO's ``perrs-routed`` check)
is no longer run. The sign-off's gate-level simulation runs the locked
bench's twelve runs on the synthesized and routed netlists, and the two extra
benches run on the RTL only.
