Least hold margin of the budget table, run M2
=============================================

The least margin of ``make budget-table`` is the hold margin of the lane banks'
registered outputs at FF. It reads +3.9 ps on the release 1.4 layouts (runs
B33, Q35 and T39, as run V8 built them) and read between -3.9 and +6.6 ps over
runs T33 to T39. Run M2 traces it to its bits and terms. It ran
``make port-timing`` again on copies of run V8's layouts, which gave every
port figure of run V8 again, and the new ``make budget-trace``, which times the
hold path of every registered output flat, the bank alone at the port and the
queue alone at the write pin that the bit reaches, in the ``func`` mode at FF
and SS, with 4 threads (15 s). The trace checks every report's times against
its increments, and its 772 margins at each corner agree with those of
``make port-timing`` within 0.1 ps.

What the table compares
-----------------------

For each bit the margin is the hold slack that flat timing reads through the
bank's output driver, less the slack that the bank alone reads at the port,
with its outside drivers, against its hold budget of 0 ps. Alone, the timer
counts that budget from the late arrival of the reference register
``buffer[115]``, less the pessimism that the register shares with the
launching flop inside the bank, and adds the 8 ps uncertainty. Flat, the path
does not stop at the queue's pin. It runs on through the queue's port buffer
and hold buffers to a register file's write data pin, whose clock comes through
the queue's own tree and whose hold time is 50 ps. The queue's layout is
therefore part of the figure, and the queue's own write budget of 40 ps is not.

The bits
--------

The 54 bits that read less than 10 ps at FF all end at a register file's write
data pin, and none of them passes a cell of the top (``make budget-trace``,
FF)::

   Bit                       Margin  Consumer alone  Gap    Bank clock pin  Consumer clock pin  Top path (cells)
   ``u_bank3/wr_data[104]``  +3.9    +23.1           -19.1  65.3            96.5                5.6 (0)
   ``u_bank3/wr_data[110]``  +4.4    +24.2           -19.8  65.3            96.5                3.6 (0)
   ``u_bank0/wr_start[14]``  +4.6    +20.8           -16.2  71.7            96.5                0.7 (0)
   ``u_bank3/wr_data[75]``   +4.6    +22.8           -18.2  65.3            96.5                4.0 (0)
   ``u_bank3/wr_data[99]``   +4.6    +23.1           -18.4  65.3            96.5                6.0 (0)
   ``u_bank2/wr_data[111]``  +5.1    +25.0           -20.0  63.3            96.5                5.0 (0)

``u_bank3`` holds 32 of them, ``u_bank2`` 11, ``u_bank0`` 9 and ``u_bank1`` 2.
Most write bits of ``u_bank1`` (174 of 188 with a path) and ``u_bank2`` (122)
pass one of the top's hold buffers and read far more. At SS the least margin is +54.0 ps
(``stall`` of ``u_bank2`` into a top register), and ``wr_data[104]`` of
``u_bank3`` reads +71.3 ps there, because the register file's 50 ps hold time
is the same at every corner, while the queue's port and hold buffers take
132.7 ps at SS against 61.1 ps at FF.

The path of the least bit
-------------------------

``wr_data[104]`` of ``u_bank3`` leaves its flop through ``_20395_`` and the port
buffer ``output458``, crosses the middle channel on the top's net without a cell,
and enters the queue at ``bank_wr_data[488]``, through the queue's port buffer
``input611`` and its hold buffer ``hold2971`` to ``u_set_t1_odd.u_macro3``.
Flat, at FF (ps)::

   14.499   64.886 ^ top_clock_trim_u_bank3_06919/Y (BUFx2_ASAP7_75t_R)
    0.368   65.254 ^ u_bank3/clkbuf_0_clk/A (BUFx4f_ASAP7_75t_SL)
    2.009  161.252 ^ u_bank3/wr_data[104]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   16.658  215.033 ^ u_bank3/output458/Y (BUFx2_ASAP7_75t_L)
    5.589  220.621 ^ u_queue/input611/A (BUFx2_ASAP7_75t_R)
   39.716  281.269 ^ u_queue/hold2971/Y (HB2xp67_ASAP7_75t_R)
   12.253   78.848 ^ top_clock_trim_u_queue_06920/Y (BUFx2_ASAP7_75t_R)
   16.710   95.602 ^ top_clock_trim_u_queue_16921/Y (BUFx2_ASAP7_75t_R)
    0.939   96.542 ^ u_queue/clkbuf_0_clk/A (BUFx12f_ASAP7_75t_SL)
    1.875  180.802 ^ u_queue/u_set_t1_odd.u_macro3/wclk (fakeregfile_32x46)
   -3.273  185.529   clock reconvergence pessimism
   50.000  235.529   library hold time
           46.230   slack (MET)

The bank alone at the port, and the queue alone at its pin::

    2.009   98.516 ^ wr_data[104]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    5.411  158.088 v wr_data[104] (out)
    2.634  113.237 ^ buffer[115]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -5.437  115.799   clock reconvergence pessimism
           42.289   slack (MET)
   40.000  111.633 ^ input external delay
    1.875   90.129 ^ u_set_t1_odd.u_macro3/wclk (fakeregfile_32x46)
           23.085   slack (MET)

The launch clock reaches the bank's pin from the top's root ``clkbuf_0_clk``
through ``clkbuf_leaf_3_clk`` and one trim, and the bank's own tree adds 96.0 ps
to the flop. The capture clock reaches the queue's pin through
``clkbuf_1_0__f_clk``, ``clkbuf_leaf_4_clk`` and two trims, and the queue's
register file branch adds 84.3 ps. The two paths share the root alone, so flat
timing removes 3.3 ps of pessimism, against 5.4 ps inside the bank alone.

.. list-table:: Terms of the margin of ``u_bank3/wr_data[104]`` at FF
   :header-rows: 1

   * - Term
     - Owner
     - ps
   * - Clock to the bank's pin, early, less the queue's pin, late, with the
       shared pessimism (65.25 - 96.54 + 3.27)
     - top
     - -28.02
   * - Wire from the bank's driver to the queue's port buffer, beyond the bank's
       own port wire
     - top
     - +0.18
   * - Reference alone, late, less its shared pessimism, from the bank's pin
       (115.80 - 8.00 - 2.60), and the flat launch and data against alone
       (-0.30)
     - bank
     - +104.90
   * - Port buffer and hold buffer, less the file branch and the file's hold
       time (61.14 - 84.26 - 50.00)
     - queue
     - -73.12
   * - Margin (the 8 ps uncertainty counts in both sessions)
     -
     - +3.94

Cause
-----

The margin is the queue alone's own hold slack at the pin that the bit
reaches, plus a gap that the two budgets and the top leave between them: 23.1
and -19.1 ps for the least bit, and 19.6 to 27.6 ps and -13.5 to -22.2 ps
over the 14 least. The queue's slack is what its hold repair to a margin of
16 ps left on its write inputs, on top of its budget of 40 ps. The gap is
negative because the bank promises its write outputs no earlier than 0 ps
after its reference, the queue assumes them no earlier than 40 ps after its
own, and the top adds only a bare wire and the offset of its clock between the
two pins. The table passes only while the queue's own slack covers the gap.
The top's repair does not look after this: it is repaired against the queue's
write budget on the banks' real views, which it meets by 16.5 ps or more.

The top's layout moves the figure through one term, its clock: the early
arrival at the bank's pin against the late arrival at the queue's pin. It
enters every bit of a bank one for one. On run V8 the banks' pins stand at
71.7, 65.9, 63.3 and 65.3 ps at FF and the queue's at 96.5 ps. The queue is
reached through ``clkbuf_1_0__f_clk``, which also drives three subtrees of the
top's own registers, then ``clkbuf_leaf_4_clk`` and the trims
``top_clock_trim_u_queue_06920`` and ``top_clock_trim_u_queue_16921`` (29.0 ps
at FF). ``u_bank3`` is reached through ``clkbuf_leaf_3_clk``, 130 um of wire
from the root (16.1 ps), and ``top_clock_trim_u_bank3_06919`` (14.5 ps). A trim
adds 12 to 17 ps at FF and is chosen at SS on each partition's mean arrival,
so a trim more or less at either pin, or a leaf moved by placement, moves the
figure by as much. Within a bank the order of the bits follows the queue's own
slack (4.5 ps standard deviation over the 132 bits of ``u_bank3`` without a top
cell, against 2.0 ps for the gap), and 54 bits lie within 6.1 ps of the least,
so any such move changes the least as well.

The figure is not mismeasured. It says how much earlier than now the bank's
output could change before flat hold at the register file read as little as
the bank's own sign-off against 0 ps. Two statements of the port budgets were
wrong and are corrected there. The shares gave the least bit two cells of the
top (67 ps): they are the queue's port buffer and hold buffer, because a path
between the two partitions runs on to the other partition's register (the
table's text now says so). The 56 ps at which the bit leaves count from the
bank's reference, not the queue's. The budgets document also said that a hold
budget counts from the reference's early arrival; that holds for inputs, and
an output's hold budget counts from its late arrival less the pessimism shared
with the launching flop.

Fix
---

The margin's measurement stays as it is. Counting the queue at its budget
instead of its layout would read the gap itself, and fail on all 349 write
bits without a top cell (-5.8 to -22.9 ps), and the port budgets are locked. The
cause lies in the top's clock, which the layout scripts of release 1.4 set and
which stay unchanged, so no layout was changed.

An ECO stage of the top that may not move or resize a cell of the start layout
could add one delay cell on the top's net of each weak bit, in the middle
channel under the bank's write pins. The rows there hold filler almost alone
(3.3 um2 of logic in 243 um2 under ``u_bank3``'s write pins). A ``BUFx2`` adds 12
to 17 ps at FF, and the 54 weakest bits keep 658 to 714 ps of flat setup slack
at SS.
Padding does not take the figure off the top's clock, because every unpadded
bit of a bank still moves with its pin:

.. list-table:: Bits padded for a guard, FF, on run V8's layouts
   :header-rows: 1

   * - Guard (ps)
     - Bits under it
     - Least margin after, bit
   * - 7
     - 14
     - +7.3, ``u_bank2/wr_data[86]``
   * - 10
     - 54
     - +10.0, ``u_bank3/wr_data[23]``
   * - 12
     - 114 (3 already behind a top cell)
     - +12.1, ``u_bank0/wr_data[111]``

Such a stage could not move the partitions' clocks. The trims and leaf
buffers cannot be moved, resized or taken out, and a new trim at a bank's pin
moves the whole bank by about 26 ps at SS, past the 20 ps window of
``make clocks-ild_top``, and costs every input of that bank about 14 ps of
hold at FF (its chunk inputs keep 26.5 ps). It cannot change the queue's hold buffers
either. The counters that release 1.5 adds clock 66 new flops through two new
gates at the top. A sink or buffer added under ``clkbuf_1_0__f_clk`` delays the
queue's pin and takes as much off every bank's margin, so run
``make budget-table`` and ``make budget-trace`` on the top after that ECO.

.. list-table:: Before and after, run V8's layouts at FF
   :header-rows: 1

   * - Figure
     - Port budgets before
     - Run M2
   * - Least hold margin and its bit
     - +3.9 ps, ``u_bank3/wr_data[104]``
     - +3.9 ps, ``u_bank3/wr_data[104]``, unchanged
   * - Top cells on its path
     - two, 67 ps
     - none: 5.6 ps of wire from the bank's driver to the queue's port buffer
   * - What the figure holds
     - the queue's clock against the banks'
     - the queue's own slack (+23.1) and the gap (-19.1), which moves with the
       top's clock at both pins
   * - Bits within 6.1 ps of the least
     - not given
     - 54

What was not run
----------------

No ECO was made and no layout changed, so the least margin after this run is
the one before. Runs T33 to T38 were not kept, so the range of -3.9 to +6.6 ps
is not split into terms run by run. The ``shift`` mode was not traced. The
sign-off was not run.
