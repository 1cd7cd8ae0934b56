Queue fast view hold
====================

The queue's fast Liberty view reads -8.7 ps of hold at ``scan_in[1]`` and
-6.3 ps at ``scan_in[0]`` when it is timed with the budget's minimum input
delay of 0 ps and no outside driver. The slow view reads -14.9 ps on the same
pins. The view is true to the layout, and the miss comes from the minimum
delay, not from the view. The top delivers these inputs at least 17.1 ps
after the queue's clock reference at FF, and the port budgets document now
gives the minimum input delay of every queue input for timing on the views.
No layout changes.

Cause
-----

The views were checked first. ``make views-route-ild_queue`` writes each
corner in a session of its own, and ``fast.log`` shows only the FF libraries
and the register file's view loaded. The session reads the queue's
constraints with ``ild_no_port_drivers`` set, so no ``set_driving_cell``
reaches any input, the clock port included. The session's own report already
showed the miss:

::

   worst slack max 133.43
   worst slack min -8.74

The view's hold arcs are referenced to the pin ``clk``. Each arc holds the
late clock latency to the capturing register plus its hold time, less the
early path from the pin, with the constraints' derates. For ``scan_in[1]`` the
fall arc at zero slews is 90.02 ps, which is the routed path exactly:

::

   89.28   u_out.or_q[339]$_SDFFE_PP0P_/CLK     reference register, early
    0.00   input external delay
  115.95   u_out.b0_q[236]$_DFFE_PP_/SI         through input954 (BUFx2) alone
  107.90   u_out.b0_q[236]$_DFFE_PP_/CLK        late
    8.00   clock uncertainty
    8.78   library hold time
   -8.74   slack (VIOLATED)

``scan_in[0]`` and ``scan_in[1]`` reach the ``SI`` pins of two output
registers, clocked 18.6 ps after the reference register, through the port
buffer alone. The queue's flow and its sign-off read the same constraints with
a ``BUFx2_ASAP7_75t_R`` driving each input, and the timer adds that driver's
delay into the pin's 16.5 fF to the arrival (22.3 ps at FF). With it the pins
meet hold by +13.6 ps, so hold repair left them alone. The view leaves the
driver out, as it must, because the top drives the pin with its own cells.

The fix
-------

The top never delivers an input at the reference register's arrival. The
earliest arrival at each queue input was read in two ways, against the view
alone at 0 ps: flat timing (``make port-timing``) and the routed top timed on
the views (``make views-timing``). Both agree within 0.5 ps for inputs that a
register drives. For inputs that a top pin drives, the view-based figure is up
to 13 ps earlier, because flat timing takes the top's reference among the
partitions' registers too. The smaller figure is taken. The port budgets
document, section Queue inputs on the fast view, gives a minimum below it for
each group and corner. ``make view-hold-ild_queue-FF`` (and ``-SS``) times the
view alone with those minimums:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Earliest, FF
     - Minimum, FF
     - Fast view, at 0
     - Fast view, at minimum
     - Earliest, SS
     - Minimum, SS
     - Slow view, at 0
     - Slow view, at minimum
   * - ``rst_n``
     - 32.1
     - 20
     - +17.9
     - +37.9
     - 51.3
     - 40
     - +32.4
     - +72.4
   * - ``bank_wr_*``
     - 42.2
     - 30
     - +15.6
     - +45.6
     - 83.1
     - 60
     - +71.2
     - +131.2
   * - ``inj_*``
     - 58.7
     - 40
     - +36.4
     - +76.4
     - 128.8
     - 100
     - +129.0
     - +229.0
   * - ``redirect_*``
     - 24.7
     - 15
     - +11.0
     - +26.0
     - 34.8
     - 25
     - +43.0
     - +68.0
   * - ``dec_ready``
     - -0.2
     - -10
     - +41.5
     - +31.5
     - 8.1
     - 0
     - +72.3
     - +72.3
   * - ``scan_in``
     - 17.1
     - 12
     - -8.7
     - +3.3
     - 42.7
     - 30
     - -14.9
     - +15.1

All figures are in ps. The real hold at these inputs, from flat timing at FF,
is +48.0 ps or more (``scan_in[6]`` is the least), and +36.0 ps or more with
the top on the views. The earliest flat path into ``scan_in[1]`` runs from the
east-edge pin through the port buffer ``input664`` and three repeaters:

::

   196.5 v scan_in[81] (in)
   210.0 v input664/Y (BUFx2_ASAP7_75t_R)
   227.1 v load_slew9262/Y (BUFx2_ASAP7_75t_R)
   245.5 v rebuffer2050/Y (BUFx2_ASAP7_75t_R)
   265.9 v load_slew9309/Y (BUFx5_ASAP7_75t_R)
   298.9 v u_queue/input954/Y (BUFx2_ASAP7_75t_R)
    54.4   slack (MET)

A fix at the cause would be hold repair in the queue's flow with the outside
driver left out, which puts delay cells on ``scan_in[0]`` and ``scan_in[1]``.
That is a layout change and a new sign-off of the queue, and it was not done.

Check with the corrected budgets
--------------------------------

The queue's budgets of ``redirect_offset``, ``dec_ready`` and the scan ports
were raised, and the redirect group was split into ``redirect_valid`` and
``redirect_offset``. The budgets set no minimum delay above 0 ps, and the
queue's layout and views are unchanged, so the views read the same holds. The
earliest arrivals were read again on the layouts of run F2, with flat timing
counting the top's budgets from the top's own reference and the top timed on
the views. The two readings now agree within 0.7 ps, also for the inputs that
a top pin drives:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Earliest, FF (flat, views)
     - Minimum, FF
     - Fast view, at minimum
     - Earliest, SS (flat, views)
     - Minimum, SS
     - Slow view, at minimum
   * - ``rst_n``
     - 32.5, 32.1
     - 20
     - +37.9
     - 51.8, 51.3
     - 40
     - +72.4
   * - ``bank_wr_*``
     - 42.5, 42.2
     - 30
     - +45.6
     - 83.6, 83.1
     - 60
     - +131.2
   * - ``inj_*``
     - 59.1, 58.7
     - 40
     - +76.4
     - 129.4, 128.8
     - 100
     - +229.0
   * - ``redirect_valid``
     - 25.1, 24.7
     - 15
     - +45.1
     - 35.3, 34.8
     - 25
     - +75.4
   * - ``redirect_offset``
     - 60.6, 60.3
     - 15
     - +26.0
     - 105.9, 105.4
     - 25
     - +68.0
   * - ``dec_ready``
     - 0.2, -0.2
     - -10
     - +31.5
     - 8.6, 8.1
     - 0
     - +72.3
   * - ``scan_in``
     - 16.4, 17.1
     - 12
     - +3.3
     - 42.1, 42.7
     - 30
     - +15.1

Every minimum still lies below the earliest arrival, so the statement in the
port budgets document holds. ``scan_in`` at FF now keeps 4.4 ps between its
earliest flat arrival and its minimum, where it kept 5.1 ps. The minimums were
passed as ``VIEW_MIN_INPUT``, for example at FF:

::

   make view-hold-ild_queue-FF VIEW_MIN_INPUT="reset 20 bank_write 30 injection 40 \
     redirect_valid 15 redirect_offset 15 dec_ready -10 scan_in 12"

Not checked
-----------

* The minimums hold for the current layouts of the top and the queue. A new
  top layout can move them, and ``make port-timing views-timing`` reads them
  again.
* ``scan_in`` at FF keeps 5.1 ps between the earliest arrival and its
  minimum, and the fast view 3.3 ps above it. A stronger or shorter scan route
  at the top would use that up.
* The lane bank's fast view reads -3.4 ps at ``scan_in`` on the same terms, and
  the top delivers those pins 4 ps after the bank's reference at the earliest
  (outer banks, flat). Flat hold there is +20.3 ps or more. No minimum is
  stated for the bank's inputs.
* The constraint files and sign-off configurations still give 0 ps as the
  minimum delay behind the outside driver. They were not changed.
