Top tree on M4 to M7, to global route (clock-1, clock-2)
========================================================

Two top runs judged the changes that ``clock_estimate.rst`` called for,
against signoff-3. Both used signoff-3's partition views and the commit's
top RTL before the entry pause (commit 138f8b4 for clock-1, 96030c1's tree
script for clock-2), at 8 threads (clock-1) and 4 threads (clock-2).

clock-1: clock layers, sinks on upper nets and a slew margin
------------------------------------------------------------

clock-1 ran the top from synthesis to global route with the clock nets on M4
to M7, the register moved off an upper tree net, and a 25% slew margin for
repair at global route. The tree stage moved one register and two route-table
leaf copies::

    clock: u_crossbar.g_output\[6\].valid_q_reg moved from clknet_3_2_0_clk_regs to the leaf clkbuf_leaf_18_clk_regs, 20.4 um away
    clock: top registers at 425.9 ps
    clock: u_pair_global/clk at 230.0 ps, its registers at 437.2 ps

.. list-table::
   :header-rows: 1

   * - Figure (top, SS, ps)
     - signoff-3
     - clock-1
   * - setup after the tree's repair
     - -4.5
     - -0.1
   * - setup at global route, before repair
     - -120.5
     - -62.0
   * - setup at global route, repaired
     - -55.3 (TNS -4,275.9)
     - -12.7 (TNS -100.5)
   * - hold buffers from the tree's repair
     - 14
     - 160
   * - slew violations found at global route (25% margin in clock-1)
     - 18
     - 226, 96 buffers inserted

The worst path at global route is no longer the allocator but a link input
into ``u_pair_global``, whose budget counts from a top register while the
partition's clock pin is 60 ps earlier in the routed estimate. The
placement-estimate balance does not hold at global route. ``make
clock-estimate`` on clock-1's global route (``estimate_parasitics
-global_routing`` in place of the SPEF) put the 79 register leaves of the top
at 507.8 ps on average against 456.5 ps estimated, with the same spread (45
ps). Part of it is the root of the register tree: the builder had built the
tree from the ``clk`` port at mid-west and put a repeater (``wire11065``) on
the port's wire at x 73 um. Once the tree hung on the tap at x 177 um, its
root net ran to that repeater and back to the root buffer at x 139 um.

Four register nets still over 320 ps at global route after repair are the
``P_rx_ready`` outputs of the partitions, which also feed the top's status
logic 58 to 118 um away over the partition. They are link nets, which the
flow does not buffer. Signoff-3's extraction put them under the limit.

The detailed route of clock-1 was killed by the kernel's out-of-memory
handler after 36 minutes (16.7 GB), while a partition ECO, a landing-check run
and bench builds shared the machine. It did not reach extraction.

clock-2: the repeater removed
-----------------------------

clock-2 re-ran only the tree stage on clock-1's placement with the repeater
removed once the tree hangs on the tap::

    clock: repeater wire11065 removed, 2 loads on the tap
    clock: top registers 364.6 ps, latest partition registers 427.2 ps

The register tree starts 36 ps earlier than in clock-1 (400.8 ps), and the
balance then delays it by three buffers at the tap to 408.8 ps.

What followed
-------------

The remaining offset between the top's registers and the partitions, which
the placement estimate does not see, is now removed on extracted parasitics
in the routing ECO: ``flow/eco_clock_group_switch.tcl`` brings each
partition's registers to the top registers' mean at SS with delay buffers
ahead of its branch buffer (or delays the register tree when the partitions
are late). On signoff-3's routed top it added 12 buffers and brought the
partitions from 448.2 to between 498.3 and 503.0 ps against 494.5 ps.
