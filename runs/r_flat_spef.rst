Flat timing with shared bank port nets
======================================

Flat timing reads the top's SPEF once and the lane bank's SPEF once for each
bank instance (``read_spef -path``). Each entry of the bank's file is placed on
the flat net that its port reaches. In run F2 every session warned that five
nets of the bank's file had several entries, and summed them. This record
traces the five nets, shows that the sum was right, and describes how flat
timing now reads each of these nets from one entry.

Cause
-----

The top drives every bank from the FIFO head of its thread, and the chunk and
look-ahead ports differ only in their parity bit. For every bank, so for both
parities, ``in_seq[5:1]`` and ``la_seq[5:1]`` carry ``head_row``, and
``in_epoch``, ``la_epoch`` and ``epoch_now`` carry ``epoch``. Synthesis gives
each of these groups one net, which makes nine shared groups per bank and 36 in
all. Placement then buffers each fanout tree for load and slew. In 31 groups
no leaf net reaches two pins of the same bank. In five, one leaf buffer drives
two pins of the same bank:

.. table:: Top nets that reach two ports of one bank

   ===========  ==========  ================================  ================  =============
   Instance     Top net     Ports                             Driver            Buffer depth
   ===========  ==========  ================================  ================  =============
   ``u_bank0``  net14053    ``in_seq[4]``, ``la_seq[4]``      load_slew14249    7
   ``u_bank1``  net13796    ``in_seq[4]``, ``la_seq[4]``      load_slew13992    4
   ``u_bank2``  net15675    ``in_epoch[0]``, ``la_epoch[0]``  load_slew15871    4
   ``u_bank3``  net13986    ``in_seq[2]``, ``la_seq[2]``      load_slew14182    6
   ``u_bank3``  net14225    ``in_seq[3]``, ``la_seq[3]``      load_slew14421    7
   ===========  ==========  ================================  ================  =============

Which groups end on a shared leaf is a result of the buffering, not of the
bank's parity. Two of the banks are odd, and one net carries an epoch bit. The
bank's file has one entry for each port, so a shared net gets two entries from
one file, and the timer warns. Seven more leaf nets reach ``epoch_now`` of both
banks of a thread, and 175 nets join a bank output to a queue input. Their
entries come from different files, so they give no warning.

Evidence
--------

For each of the five nets, the timer's wire capacitance is the sum of the top's
entry and both bank entries, to the last printed digit.

.. table:: Wire capacitance of the shared nets (fF, SS session)

   ==========  =========  ================  ==========  ================  =================
   Top net     Top entry  Bank entries      Hand sum    Timer, summed     Timer, one entry
   ==========  =========  ================  ==========  ================  =================
   net14053    7.33844    0.27908, 0.11970  7.73722     7.73722           7.73722
   net13796    11.77000   0.27908, 0.11970  12.16878    12.16876          12.16876
   net15675    17.92070   0.16131, 0.12209  18.20410    18.20406          18.20406
   net13986    6.90194    0.20023, 0.09698  7.19916     7.19916           7.19916
   net14225    5.41735    0.37367, 0.11138  5.90241     5.90240           5.90240
   ==========  =========  ================  ==========  ================  =================

``report_net`` also gives the pin capacitance. For net14053 the total is 8.75022
fF, which is the wire and the two ``BUFx2`` inputs at 0.5065 fF each. The
driver's pi model (C1 6.95887 fF, C2 1.79135 fF, Rpi 0.70452) adds up to the
same total. The same check over all 3,493 top nets that reach a partition pin
found no difference above 0.06 aF, in the summed reading and in the joined one.

Each load's wire delay agrees with an Elmore sum on the joined network of the
top's and the bank's resistors. The timer's delay is a little below the Elmore
sum, as for every other net.

.. table:: Driver and wire delays at SS (ps)

   ==========  ================  =============  ===========  ===========  =======
   Top net     Load              Driver, rise   Wire, timer  Elmore       After
   ==========  ================  =============  ===========  ===========  =======
   net14053    ``input188/A``    33.729         6.408        6.21-6.48    same
   net14053    ``input311/A``    33.729         1.435        1.32-1.38    same
   net13796    ``input311/A``    24.219         12.012       12.99-13.59  same
   net15675    ``input303/A``    21.429         23.139       27.56-28.27  same
   net13986    ``input186/A``    30.645         6.681        6.46-6.72    same
   net14225    ``input187/A``    30.848         5.596        5.39-5.67    same
   ==========  ================  =============  ===========  ===========  =======

The wire delay is on the edge of the worst setup path through the pin, and the
Elmore range spans the least and the greatest input capacitance of the load
pin. As a control, the bank entries of the five nets were left out. The
wire capacitance then fell to the top's entry alone (7.33844 fF for
net14053), and the wire delay to every bank pin read 0.000 ps. So the
comparison does see a missing entry. The sum counted no load twice and hid
none, and the figures of run F2 stand.

Fix
---

Flat timing no longer depends on how the timer sums several entries.
``scripts/join_spef.py`` finds every top net that reaches more than one port of
a bank instance in the top's netlist. It then writes three kinds of files to
``FLAT_DIR/spef``:

* ``top.spef``, a copy of the top's SPEF in which each such net's entry also
  holds the bank's wire to both pins, with the bank's nodes renumbered on the top
  net and its pins named through the instance (``u_bank0/input188:A``).
* ``u_bankN.spef``, one copy of the bank's SPEF for each instance, without the
  entries that were joined.
* ``joined.tsv``, the capacitance of each part and of each joined entry.

The script stops on any line it cannot read, on units or dividers that differ
between the files, on a shared net without a top entry or without the bank's
pins in it, and on a bank port without an entry. ``make flat-timing-MODE-CORNER``
builds these files once for all sessions. Each session reads ``top.spef``, then
each bank's copy, then the queue's SPEF. It then checks that the timer's wire
capacitance of every joined net equals ``joined.tsv`` within 1 aF, and fails
with FLW-0923 if it does not. The count of drivers without parasitics is
unchanged.

``make flat-case`` gained three cases, each of which failed as it must:

::

   join_spef: ERROR .../tests/cases/spef_join_bad/bank.spef:63: cannot read '1 la_seq[1] u3:A' in the entry for la_seq[1]
   [ERROR FLW-0923] Flat timing, func mode at SS: net14053 of u_bank0 has 8.13600 fF of wire and 7.73722 fF
     in its entries, so its parasitics were not read once and whole
   [ERROR FLW-0923] Flat timing, func mode at SS: net14053 of u_bank0 has 7.33844 fF of wire and 7.73722 fF
     in its entries, so its parasitics were not read once and whole

The first is a hand-made case with a resistor that has no value. The second
reads the joined top with the bank's full file, and the third reads the top's
own file with the bank copies. The earlier cases (no queue SPEF, half the
queue's SPEF, a DEF without nets and a feedthrough) still fail as before.

Before and after
----------------

Both runs used the same routed netlists and SPEF files as run F2, with 2
threads for each session. No session of the new run warned of summed entries,
where each session before had warned five times.

.. table:: Worst slack of each session (ps)

   ======  ======  ============  ============  ===========  ===========
   Mode    Corner  Setup before  Setup after   Hold before  Hold after
   ======  ======  ============  ============  ===========  ===========
   func    SS      +7.7          +7.7          +24.9        +24.9
   func    FF      +188.3        +188.3        +10.9        +10.9
   shift   SS      +180.5        +180.5        +24.9        +24.9
   shift   FF      +583.7        +583.7        +10.9        +10.9
   ======  ======  ============  ============  ===========  ===========

Every figure in the summary, path, bus and bus pin tables of the four sessions
is the same to 0.1 ps. The worst setup path through each shared pin moved by
0.0001 ps or less, which comes from the order in which the timer adds the
junction capacitance.

.. table:: Worst setup slack through each shared pin (ps)

   ============================  ==========  ==========  ==========  ==========
   Pin                           SS before   SS after    FF before   FF after
   ============================  ==========  ==========  ==========  ==========
   ``u_bank0/in_seq[4]``         249.64575   249.64575   643.11011   643.11005
   ``u_bank0/la_seq[4]``         202.84863   202.84863   618.97693   618.97687
   ``u_bank1/in_seq[4]``         365.95270   365.95270   711.48669   711.48663
   ``u_bank1/la_seq[4]``         313.70459   313.70459   671.12335   671.12329
   ``u_bank2/in_epoch[0]``       446.05493   446.05493   741.36688   741.36688
   ``u_bank2/la_epoch[0]``       277.62695   277.62695   646.37939   646.37939
   ``u_bank3/in_seq[2]``         246.75037   246.75037   629.61536   629.61536
   ``u_bank3/la_seq[2]``         231.99390   231.99390   618.91919   618.91919
   ``u_bank3/in_seq[3]``         247.83350   247.83350   632.31042   632.31042
   ``u_bank3/la_seq[3]``         211.50659   211.50659   613.75824   613.75824
   ============================  ==========  ==========  ==========  ==========

Not checked
-----------

* Hold through the shared pins was not reported on its own. It is covered only
  by the sessions' worst hold, which did not change.
* The driver count does not see a partition port whose entry is missing, as
  long as the top's entry reaches the port. With the bank entries of the five
  nets left out, the annotation report still found no driver with parasitics in
  part. The join checks that every bank port has an entry, and the joined
  nets are checked in every session, but the queue's ports are not checked.
* The nets that cross two files (``epoch_now`` of two banks, and bank outputs
  into the queue) are still joined by the timer. They were checked once, by the
  wire capacitance sum above, and not in every session.
* The copies take about 210 MB in ``FLAT_DIR/spef``.
