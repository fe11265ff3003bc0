Top tree balanced at global route (clock-4)
===========================================

signoff-5's top reached global route with setup at -1.6 ps, but hold at
the AHB-Lite inputs was -39.2 ps at FF (``u_regs.write_q_reg``), and hold
repair stopped with RSZ-0064. We read that top's tree at global route in
an OpenROAD session on its ``5_1_grt.odb`` with both corners loaded, with
the registers grouped by the tap's subtree or by the clock gate above them. The register
tree (1,088 registers) sat 22 ps after the top's mean at SS and every gated
group 8 to 33 ps before it, so the top alone spread over 77.5 ps at SS and
71 ps at FF, with the write register among the latest (+37 ps at SS).

Cause
-----

Two faults added up.

* The builder grows the register tree from the ``clk`` port at mid-west,
  and its delay buffers between the root and the first split stood on the
  way from the port (``delaybuf_1_clk`` at x 105 um, ``delaybuf_2_clk`` at
  130 um, ``clkbuf_regs_0_clk`` at 154 um). Moved onto the tap at 176 um,
  that chain became a zig-zag. The tap's net (``net11624``) spanned 80 um and
  was routed in 148 um.
* The strip's centre rows carry the crossbar's horizontal buses, and the
  router took the tree's upper nets about 20 um aside on M4 and back again.
  ``clknet_0_clk_regs`` has 70 um between its pins and 134 um of route,
  against 12.0 fF of wire at the placement estimate and 23.8 fF routed.
  Between the placement estimate that the tree stage balanced on and global
  route, the top's registers moved 68 ps and the partitions' branches 10 ps.

.. code-block:: text

   buffer (SS, late)         placement   global route
   delaybuf_1_clk/Y              255.4          297.4
   clkbuf_1_0_0_clk_regs/Y       363.4          438.2
   clkbuf_1_0__f_clk/Y           284.0          334.8
   clock_branch_u_pair_term/Y    215.8          225.9

Fix
---

``flow/cts_group_switch.tcl`` (commit 8232ec2) now spreads each chain of
single-load buffers below the tap along the straight line from the die
centre to the buffer where the chain ends. After the placement balance it
routes the whole design globally (pin access and ``global_route``, 7
minutes) and balances the tree again on those wires, with an incremental
route after each round of delay buffers: the tap's subtrees against each
other, the register tree against the latest partition, then each partition
against the top's mean. The stage took 612 s instead of 122 s.

The stage's log at global route::

   clock: global route, subtree means delaybuf_1_clk 475.0 clkbuf_0_clk 469.2
   clock: global route, top registers 438.1 ps, latest partition registers 423.1 ps
   clock: global route, top registers at 435.7 ps
   clock: global route, u_pair_global registers at 435.1 ps
   clock: global route, u_pair_term registers at 441.6 ps

The subtrees were within half a delay buffer of each other, so only the
partitions got delay (four ``BUFx2`` cells ahead of the branch buffers).

Result
------

clock-4 is the top's tree, repair and global route of the signoff-5 clone
at commit 8232ec2, on signoff-5's partition, at 8 threads. The figures are
OpenROAD's at global route with both corners loaded. The offsets are from
the top registers' mean at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - clock-4
   * - Top register mean, SS / FF (ps)
     - 474.4 / 319.0
     - 447.3 / 294.7
   * - Register tree offset, SS / FF (ps)
     - +21.9 / +19.1
     - +2.8 / +3.1
   * - Gated groups' offsets, SS (ps)
     - -7.5 to -33.0
     - -13.0 to +6.1
   * - Top register spread, SS / FF (ps)
     - 77.5 / 71.3
     - 37.5 / 37.6
   * - ``u_regs.write_q_reg`` offset, SS / FF (ps)
     - +36.9 / +33.1
     - +17.2 / +16.6
   * - Setup at SS before repair (ps)
     - -124.0
     - -98.5
   * - Setup at SS after repair (ps)
     - -1.6
     - +2.6
   * - Hold at FF after repair (ps)
     - -39.2
     - +5.2
   * - Hold at ``u_regs.write_q_reg``, FF (ps)
     - -39.1
     - +11.6
   * - Global route overflow
     - 0
     - 0

The worst setup path is now the AHB-Lite input into ``u_regs.write_q_reg``
(+2.6 ps), and the worst hold a crossbar scan input (+5.2 ps). The flow's
two-corner session still takes ``u_regs.stage_hi_q[14]_reg``, behind the
stage clock gate, as the register that the port budgets count from, while
the sign-off command takes the register nearest the mean at each corner.
Routing, the ECO and the sign-off of this top follow in signoff-6.
