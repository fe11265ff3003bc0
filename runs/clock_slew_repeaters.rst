Clock repeaters in the routing ECO (slew-probe-1)
=================================================

The flat clock-slew check failed in signoff-8 at 92.5 ps (SS) against the
SDC's 80 ps on five pins of the top's tree. All five sat at the far end of
two long upper nets that the tree stage had judged on the placement
estimate:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Loads
     - Span
     - Far loads at SS (signoff-8)
   * - ``clknet_3_7_0_clk_regs`` (BUFx16f at x 197.6 um)
     - 13
     - to x 273.8 um
     - ``clock_macro_1/A`` 92.5 ps, ``clkbuf_leaf_41_clk_regs/A`` 87.5 ps,
       ``clkbuf_leaf_40_clk_regs/A`` 80.2 ps
   * - ``clknet_1_1__leaf_clk`` (BUFx16f at 190.2, 92.3 um)
     - 5
     - about 85 um of M4 and M5, routed north first and then back south
     - ``u_crossbar.g_output[5]`` and ``[4]`` clock gates 88.4 and 87.7 ps

The driver's own output slew was 34 to 49 ps on both nets, so the slew came
from the wire and a larger driver would not have helped. The ECO's clock
step (``flow/eco_clock_group_switch.tcl``) now moves the far loads of any
clock net over 78 ps on its extracted wires to a repeater of the root
buffer's size at their centre, and judges the repeater's own nets, which
are still estimated, against 62 ps. The tree is balanced again afterwards,
as before.

slew-probe-1 ran the ECO stage of this commit on signoff-8's routed top
(its ``5_2_route.odb`` and the extraction before the ECO, with signoff-8's
partition), at 4 threads in a folder of its own. It added the two
repeaters and otherwise did what signoff-8's ECO had done (46 delay cells
behind input ports, 130 new cells against 140). The ECO's detailed route
ended clean in one session (3,651 s), and the flat checks then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - slew-probe-1
   * - Worst clock-pin slew, SS (80 ps)
     - 92.5 ps at ``clock_macro_1/A`` (fail)
     - 79.3 ps at ``u_pair_ring_b/clkbuf_0_clk/A`` (pass)
   * - Worst clock-pin slew, TT and FF
     - 85.9 and 85.0 ps
     - 78.4 and 80.0 ps at the same partition pin (pass)
   * - Former far loads at SS
     - 80.2 to 92.5 ps
     - 23.5 to 27.9 ps, the repeaters' inputs 27.9 and 62.9 ps
   * - Skew over all sinks, SS and FF (100 ps)
     - 72.5 and 68.3 ps
     - 88.2 and 74.8 ps
   * - Latest sink, SS (595 ps)
     - 477.6 ps (east route table)
     - 493.2 ps (east route table)
   * - Flat setup SS, hold FF
     - +11.9 and +4.0 ps
     - +8.2 and +1.4 ps
   * - Published latency against flat
     - +2.4 ps SS, +0.9 ps FF
     - +2.4 ps SS, +0.9 ps FF

The repeater adds about 15 ps to the east route table and to the
registers of leaves 40 and 41, which are the latest sinks, so skew rises by
16 ps and stays under the specification's 100 ps but over the 80 ps that
leaves room for hold ECOs. The worst pin is now the partitions' own root
buffer input, which the top's branch buffer drives through the partition
pin, at 79.3 ps (SS) and 80.0 ps (FF), with no margin left. The link-net
slew pins of signoff-8 stay as they were, since the probe kept signoff-8's
placement. No clean run has this commit yet.

The probe placed each repeater from its loads' cell centres. The committed
script reads each pin's own shape instead, because a partition's clock pin
lies 108 um from the centre of its outline; for the standard cells of the
probe's two nets the two differ by under 1 um.

A lone far load (slew-probe-2)
------------------------------

In signoff-12 the rule failed on ``clknet_3_4_0_clk_regs`` (17 loads,
88.0 ps at its far load): the one far load was a leaf, the repeater stood
at the centre of the far loads, which is that leaf, and the long wire stayed
on the driver's net. Each of three rounds then put another repeater at the
same place in front of the last (``runs/signoff.rst``), and the first read
93.9 ps at SS.

The rule now puts the repeater halfway between the driver and the far loads
where every load is far, as before, and also where the far loads lie within
half their distance from the driver of their own centre. slew-probe-2 ran
the routing ECO with that rule on signoff-12's routed top (its
``5_2_route.odb`` and ``5_3_before_eco.spef``, with signoff-12's partition),
at 4 threads for the ECO and 6 for its routing, then the final stage and the
flat checks:

.. list-table:: signoff-12 against slew-probe-2 (flat, own checks)
   :header-rows: 1

   * - Figure
     - signoff-12
     - slew-probe-2
   * - Clock repeaters (rounds)
     - 5 (3 rounds on one net)
     - 3 (one round), estimated after them at 44.0, 32.6 and 51.9 ps
   * - Worst clock-pin slew SS, TT, FF (80 ps)
     - 93.9, 89.7, 90.0 ps
     - 76.3, 70.1, 70.6 ps (a partition's gated-clock buffer)
   * - Skew over all sinks SS, FF (100 ps, 80 aimed at)
     - 97.9, 76.9 ps
     - 56.1, 47.9 ps
   * - Latest sink at SS
     - 538.8 ps (``u_crossbar.g_output[1].valid_q_reg``)
     - 495.3 ps (the same register)
   * - Port registers from the mean, SS and FF (25 ps)
     - 26.1, 19.1 ps
     - 20.8, 15.8 ps
   * - Flat setup SS, hold FF
     - +11.4, -1.9 ps
     - +12.4, -0.4 ps

Hold still misses on one scan path, now
``u_crossbar.g_output[1].data_q[127]_reg`` to ``u_regs.port_enable[4]_reg``
(SI), which the flow's final report shows too: the ECO's rerouting moves
hold after its repair, and the flow has no later round. That is the next
work. The latency match and scan checks were not run in this probe.
