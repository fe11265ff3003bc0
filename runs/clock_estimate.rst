Top clock tree: estimate against extraction (signoff-3)
=======================================================

In signoff-3 the top registers were clocked at 494.5 ps on average in flat
timing, against 427 to 432 ps in the partitions, although the tree stage had
balanced them within its 8 ps tolerance. The tree is balanced on placement
estimates, with every clock net estimated on M5 (``set_wire_rc -clock -layer
M5``). Before changing the tree we compared that estimate with sign-off's
extraction net by net.

How it was measured
-------------------

One OpenROAD session read signoff-3's routed top (``6_final.odb``, commit
a1ecb29), its SS views and the flow's constraints with propagated clocks. It
recorded the arrival and slew at every pin of every clock net twice: with
``estimate_parasitics -placement``, and after ``read_spef`` of the routed
top's SS extraction (``6_final_SS.spef``). The wire delay of a net is the
latest load arrival minus the driver's output arrival. The routed layers come
from the wires of the same nets in ``6_final.def``.

Results
-------

Arrivals are at the driver output, wire delays from it to the latest load,
both in ps at SS.

.. list-table::
   :header-rows: 1

   * - Net
     - Part of the tree
     - Driver arrival, estimate
     - Driver arrival, extracted
     - Wire, estimate
     - Wire, extracted
   * - ``clock_trunk_net_1``
     - trunk
     - 75.3
     - 76.9
     - 8.2
     - 11.4
   * - ``clock_trunk_net_3``
     - trunk, the tap
     - 156.6
     - 161.0
     - 11.0
     - 12.4
   * - ``clock_branch_net_u_pair_global``
     - branch
     - 227.7
     - 233.9
     - 2.2
     - 2.2
   * - ``clock_branch_net_u_pair_term``
     - branch
     - 234.1
     - 238.7
     - 2.4
     - 2.3
   * - ``net11355``
     - register tree, delay buffer at the tap
     - 192.7
     - 196.2
     - 23.1
     - 36.8
   * - ``net11354``
     - register tree, repair buffer
     - 241.9
     - 259.7
     - 15.8
     - 26.0
   * - ``clknet_0_clk``
     - register tree root
     - 292.5
     - 323.1
     - 5.7
     - 18.1
   * - ``clknet_0_clk_regs``
     - register tree, level 0
     - 355.4
     - 385.6
     - 4.8
     - 23.3
   * - ``clknet_3_0_0_clk_regs``
     - register tree, level 3
     - 436.4
     - 494.3
     - 14.4
     - 27.4
   * - ``clknet_0_u_crossbar.g_output[2].gated_clk``
     - crossbar clock gate, first buffer
     - 420.3
     - 466.9
     - 29.7
     - 39.4

The trunk and the branches agree within 7 ps at the partition pins. The
register tree does not: every one of its upper nets is 1.5 to 4 times slower
extracted than estimated, and the differences add up to about 58 ps at its
leaves. The routed wires explain it. Of the clock wire that the routed DEF
lists on the sampled nets, 337 um run on M2 and 369 um on M3, against 178 um
on M4, 5 um on M5 and 57 um on M6. ``clknet_0_clk``, the root of the
register tree, runs 62 um on M2 and 56 um on M3, and the repair buffer's net
``net11354`` 76 um on M2. M2 and M3 have 2.4 and 1.9 times the resistance per
um of M5 in the platform's figures, and the tree's nets, routed with double
spacing, took the low layers through the crowded strip where M4 and M6 carry
the crossbar buses. The trunk's long nets (``clock_trunk_net_2``, 54 um on
M6) match because they happened to go high.

Fix
---

The top's clock nets now route on M4 to M7 (``clock_min_routing_layer`` in
``flow/settings_group_switch.tcl``), so the M5 estimate that the tree is
balanced on describes the layers that the router uses. The partition's clock
is unchanged, since its published latency matched the flat figure within
2.3 ps in signoff-3.

The same data showed the register that the builder left on an upper net
(``u_crossbar.g_output[2].valid_q_reg`` on ``clknet_3_7_0_clk_regs`` with
eight buffers and a route-table leaf copy, 76.9 ps of slew extracted). The
tree stage now moves any register on a net that also feeds buffers onto the
nearest sibling leaf.

What was not checked here: the trees of the partitions, and hold and setup
on the new layers, which the next top run reports.
