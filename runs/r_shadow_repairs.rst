Comparison with release 1.2 after three RTL repairs
===================================================

The shadow targets drive release 1.2's lane bank, queue and top beside the
current RTL and require every output to agree in every cycle. Release 1.2 had
three defects that the RTL has since been repaired for:

- a z immediate under 66h was 2 bytes even when REX.W = 1 overrides 66h
  (commit ``210d484``, ``rtl/ild_length_decode.sv``),
- CHUNKS counted the chunks handshaken in their thread's redirect cycle
  (commit ``860493f``, ``rtl/ild_core_regs.sv``),
- a core reset that met a waiting core-domain APB access could go unseen
  by the APB side, or let it capture cleared data (commit ``7bc8cb7``,
  ``rtl/ild_apb_regs.sv`` and ``rtl/ild_core_regs.sv``).

The table of results comes from runs of the named targets on commit
``e450fad``, and the tracing of each difference from runs on commit
``141733e``, which has the same comparison script and patches. The simulator
ran at two threads with two runs side by side.

Cause
-----

After the repairs ``make shadow`` failed in all 36 runs at seeds 1 to 3. The
banks differed at ``map_exit``, ``wr_start`` and ``wr_end``, and the top at
``dec_start``, ``dec_end`` and, in three runs, ``apb_prdata``. The first
difference of ``workload`` at seed 1 is a start mark one byte apart::

   shadow: workload/1           PASS      1      2.8    2483      83       0      74  bank:map_exit,bank:wr_end,bank:wr_start,top:dec_end,top:dec_start
   shadow:     bank shadow ild_tb.dut.u_bank0.u_bank_shadow: port wr_start differs in cycle 70: design c030, release d030
   shadow:     bank shadow ild_tb.dut.u_bank0.u_bank_shadow: port wr_end differs in cycle 70: design 6018, release 6818

The ``apb_prdata`` differences were in ``apb`` at seed 3 (5 pclk cycles,
first 450), ``reset_apb`` at seed 2 (pclk cycle 215) and ``reset_core`` at
seed 1 (pclk cycle 326). The queue agreed in every run.

Each difference was traced to its repair by giving release 1.2 the repair
patches in every combination but one. With the z immediate patch alone, all
36 runs agreed, so every difference of the bench, the counter reads
included, comes from the z immediate. Without it, all 36 runs differed at
the same ports as before. No run of the bench reads PERRS0 or PERRS1, which
release 1.2 answers with an error, and no run differed at ``apb_pready`` or
``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Release 1.2 with
     - ``make shadow``, 36 runs
   * - no patch
     - FAIL in 36 runs
   * - all but the z immediate patch
     - FAIL in 36 runs
   * - all but the CHUNKS patch
     - PASS
   * - all but the core reset patch
     - PASS
   * - the z immediate patch alone
     - PASS
   * - all three patches
     - PASS

Fix
---

``scripts/shadow.py`` takes ``--reference-patch FILE``, repeatable. It
applies each patch, in order and without fuzz, to release 1.2's own files
before their modules are renamed, and a patch that does not apply stops the
check with an error. The three patches are in ``tests/cases/shadow_reference``
and bring one repair each, written in release 1.2's code. The make variable
``SHADOW_REFERENCE_PATCHES`` names them, and every shadow target passes
them. Set it empty to compare with release 1.2 as it was released.

The main bench never reaches the two register repairs, so their patches
would have gone unchecked. ``make register-repairs`` runs a directed top
bench through the top shadow. In ``redirect_chunks`` each thread is
redirected in 24 and 12 handshake cycles, and the bench checks CHUNKS and
REDIRECTS. In ``reset_access`` each of 120 reads of CHUNKS0 is met by a core
reset of 1, 3, 12 or 40 cycles at 0 to 29 cycles after penable. An access
must then read the count of before the reset, or end with an error and zero
data within three pclk cycles. 71 ended with an error and 49 with data.
``make register-repairs-case`` leaves out one patch at a time: without the
CHUNKS patch ``redirect_chunks`` differs at ``apb_prdata`` alone, and
without the core reset patch ``reset_access`` differs at ``apb_pready``
(241 pclk cycles), ``apb_pslverr`` (21) and ``apb_prdata`` (49). On the RTL
with either repair reverted, the bench's own checks fail as well (CHUNKS
read high, and reads answered with a cleared count such as 0 or 6 instead of
about 300 without an error).

``make top-shadow-case`` had stopped with an error, because its patch no
longer applied to the repaired read register. The patch now delays the
register's gate enable by one cycle in the repaired code, and the case again
differs at ``apb_prdata`` alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Before
     - After
     - Time after (s)
   * - ``shadow-ci``
     - FAIL
     - PASS
     - 10.3
   * - ``shadow``
     - FAIL
     - PASS
     - 31.4
   * - ``bank-shadow``
     - FAIL
     - PASS
     - 15.6
   * - ``queue-shadow``
     - PASS
     - PASS
     - 15.4
   * - ``top-shadow``
     - FAIL
     - PASS
     - 21.4
   * - ``tail-occupancy``
     - FAIL
     - PASS, largest tails 3, rewrites 5, outstanding 6 as before
     - 29.8
   * - ``tail-bound``
     - PASS
     - PASS
     - 4.4
   * - ``closed-exit``
     - PASS
     - PASS
     - 1.3
   * - ``carry-entry``
     - PASS
     - PASS
     - 1.0
   * - ``register-repairs``
     - (new)
     - PASS
     - 2.5
   * - ``bank-shadow-case``
     - FAIL, other ports differed too
     - passes, ``tail_count`` alone
     - 2.5
   * - ``queue-shadow-case``
     - passes
     - passes
     - 1.6
   * - ``top-shadow-case``
     - ERROR, patch did not apply
     - passes, ``apb_prdata`` alone
     - 2.1
   * - ``tail-bound-case``
     - passes
     - passes
     - 0.8
   * - ``closed-exit-case``
     - passes
     - passes
     - 1.6
   * - ``carry-entry-case``
     - passes
     - passes
     - 1.1
   * - ``register-repairs-case``
     - (new)
     - passes
     - 3.4

Unchecked
---------

The register patches are checked only by the directed bench at seed 1. The
reverted-repair runs were made once by hand and are not a target. The
specification's section Length rules still says that REX.W does not change
``z``.
