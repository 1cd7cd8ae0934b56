Queue hold budgets from flat timing, runs Q21 to T24
====================================================

The queue's layout in release 1.1 (run Q20) added 4,935 cells to its 8,509
synthesized ones, and 2,832 of the cells it placed were hold buffers. The
register files need their write inputs held for 50 ps after the clock at
every corner, and the queue's hold budgets of 0 ps let every write input
change right after the clock, so the repair padded each of them. Flat timing
of the release build V4 shows that the top never delivers a queue input that
early. The bank write ports arrive 54.0 ps after the queue's reference at FF
at the earliest, and every other group except ``dec_ready`` 17 ps or more
after it.

Change
------

Each input group's hold budget was set to its earliest arrival at FF in run
V4, less 14 ps, rounded down to 5 ps (run Q21). The budget document derives
the figures in its section Queue hold budgets. The lane bank and the top's
own constraints did not change, and the lane bank rebuilt byte for byte as
run B19. The top was rebuilt on each queue with ``make layout-ild_top``, and
``make flat-timing port-timing budget-table`` was run on it.

Every run here was built with four threads at each stage, against eight for
the top in run V4. Rebuilt with the release constraints at four threads, the
queue and the top gave the layouts of runs Q20 and T22 byte for byte, so the
differences below come from the budgets alone.

The top of run T23 failed the budget table at two queue budgets::

   budget table: budget kinder than flat timing: ild_queue redirect_valid func hold at SS in u_queue: flat -1.5 ps against alone
   budget table: budget kinder than flat timing: ild_queue scan_in func setup at SS in u_queue: flat -590.0 ps against alone

On the views at the new budget of 0 ps, the top's hold repair after routing
found the eight ``scan_in`` pins of the queue with hold slack of -3.8 to
+6.8 ps, under its margin of 12 ps. It places each buffer at the centre of
the cell that it feeds, here the queue's whole instance, and the detour took
``scan_in[0]`` through 704 ps of the top's wire and cells at SS. The top of
run T23 clocks the queue 14 ps later against its own reference than run T22
does, so ``redirect_valid`` reached the queue 1.5 ps before its budget of
15 ps at SS. Both went back to their former budgets (-10 and 0 ps) in
run Q22, and the top of run T24 passed the budget table. Runs Q22 and T24
were built twice and gave the same layouts byte for byte.

Results
-------

.. list-table:: Queue, sign-off ``--only slack,electrical``
   :header-rows: 1

   * - Figure
     - Q20 (V4)
     - Q21
     - Q22
   * - Hold budgets, bank write, reset, injection (ps)
     - 0, 0, 0
     - 40, 30, 55
     - 40, 30, 55
   * - Hold budgets, redirect valid and offset, ``dec_ready``, ``scan_in`` (ps)
     - 0, 0, -20, -10
     - 15, 35, -10, 0
     - 0, 35, -10, -10
   * - Cells placed, without the 16 macros
     - 13,444
     - 11,732
     - 12,501
   * - Hold buffers (``hold*``)
     - 2,832
     - 1,152
     - 1,925
   * - Of them with a bank write port in their input cone
     - 1,851
     - 959
     - 1,054
   * - Cell area (um2, utilization)
     - 3,486 (60%)
     - 3,343 (58%)
     - 3,392 (59%)
   * - Setup and hold slack (ps)
     - +16.0, +12.8
     - +22.9, +7.4
     - +17.1, +13.6
   * - Global route over capacity
     - 1 edge by 1 track
     - 1 edge by 1 track
     - 2 edges by 2 tracks
   * - Detailed route violations
     - 0
     - 0
     - 0

Every global route over capacity ended with free tracks on the edge
("all have free tracks"). The hold buffers were counted by instance name in
the routed DEF, and traced back through the netlist to the queue's ports.
Run Q22 differs from run Q21 only in the ``redirect_valid`` and ``scan_in``
budgets and places 773 more hold buffers, 224 of them on paths from
``redirect_valid`` and ``dec_ready`` and most of the rest on paths between
registers.

.. list-table:: Top on each queue
   :header-rows: 1

   * - Figure
     - T22 (V4)
     - T23 (on Q21)
     - T24 (on Q22)
   * - Budget table
     - passes
     - fails, ``scan_in`` and ``redirect_valid``
     - passes
   * - Flat setup at SS, ``func`` (ps)
     - +9.7
     - +9.7
     - -28.4 (TNS -0.070 ns)
   * - Flat hold at FF (ps)
     - +11.0
     - +11.0
     - +11.0
   * - Hold buffers at the top
     - 5,846
     - 5,279
     - 7,227
   * - Of them from partition pins to top registers
     - 415
     - 1,361
     - 2,782
   * - Cell area (um2, utilization)
     - 48,808 (84%)
     - 48,777 (83%)
     - 48,947 (84%)

The least queue hold margins in the budget table of run T24 are those of
``injection`` (+14.6 ps), ``redirect_valid`` (+17.5 ps) and ``redirect_offset``
(+19.3 ps), and ``bank_write`` keeps +54.0 ps. The lane bank's hold margins
are +14.1 ps or more.

Open
----

The top of run T24 misses flat setup at SS by 28.4 ps, on its own paths from
the carry decoder to the resolver (``g_thread[0].u_carry.stage_body[13]`` to
``g_thread[0].u_resolver.carry_value[3]``), and places 1,381 more hold
buffers than run T22, most of them from partition pins to top registers.
The top of run T23, on a queue with nearly the same budgets, met setup with
the margin of run T22. The cause was not traced. Until it is, the queue of
run Q22 saves 943 cells at the queue and costs more at the top. No full
sign-off, release bars or hand-off views were run on these layouts.
