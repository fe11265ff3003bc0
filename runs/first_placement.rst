First placement of both levels
==============================

Both levels were synthesized, floorplanned, given their grids and placed with
the flow of commit 3508626 (``make pp-place pp-views top-place``, 6 threads),
at SS in ``func`` with ideal clocks, placement parasitics, 5% derates and 10%
on the SRAMs, whose views are typical only. These figures are estimates until
the clock tree and routing exist.

Partition link budgets
----------------------

The first constraints took the terminal budget (400 ps) as the tightest link
class and gave the partition's link ports 430 ps. An input delay is the part
of the cycle spent outside, so the global class (550 ps) is the tightest. The
early sign-off run also failed its ``sdc`` check on every partition port,
because ``signoff/port_pair.toml`` carried no budgets yet::

    FAIL  sdc          12 of 20 items passed, 47 s
            fail input_delay/func: grant_valid[0], grant_valid[1], grant_vc[0] and 296 more:
            no [[timing.port]] gives input_ns (the SDC has [0, 0.3] ns as written at SS)

The partition's link budget is now 550 + 10 + 20 = 580 ps (constraints
README), and both configurations list the partition's and the top's own
budgets. The partition had no negative slack before or after the change, because the link registers sit at the pins with only the port buffer
between.

Worst paths
-----------

At the top the allocator's grant loop is the longest logic, 19 to 22 cells
from a registered room flag through both round-robin stages to the counters::

    slack_ps  depth  startpoint                              endpoint
    -7.3      21     u_allocator.fit_one_q[0][8]_reg/QN      u_allocator.g_output[7].g_region[0].count_q[2]_reg/D
    -5.7      22     u_allocator.fit_two_q[0][16]_reg/QN     u_allocator.input_hold_q[1][1]_reg/D

In the partition the worst paths come from ``grant_valid`` into the per-VC
flit counts and from the read slot into the SRAM read address, with 30 to
50 ps to spare.

.. list-table::
   :header-rows: 1

   * - Level
     - Before repair WNS / TNS (ps)
     - Placed WNS / TNS (ps)
   * - ``port_pair`` (``QUEUE_DEPTH`` 125)
     - not recorded
     - no negative slack (worst +41.0)
   * - ``group_switch``
     - -184 / not recorded
     - -7.3 / -183.6

Not run here: clock tree, hold repair, scan insertion, routing. The top is
timed against the partition's SS timing model from its placement, so paths
inside the partition are not in the top's figures.
