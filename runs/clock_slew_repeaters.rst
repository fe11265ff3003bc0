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
