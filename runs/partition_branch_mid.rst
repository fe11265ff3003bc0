Partitions early when timed flat, and the clock-slew misses (clock-5)
=====================================================================

signoff-6 timed the partitions' registers flat 22 to 34 ps before the top's
at SS (408.6 to 421.3 ps against 442.8 ps), though the tree stage and the
routing ECO had balanced each partition against the top's mean on the
partition's timing model. This record reads why, on signoff-6's routed
databases, and the trial of the fix on signoff-6's placement (clock-5).

Measurements on signoff-6
-------------------------

Three sessions read the same routed top (``6_final.odb`` and its SPEF at
SS): OpenSTA flat, the way ``make check-flat-timing`` links both levels;
OpenSTA on the partition alone without drivers, the way ``views.tcl``
publishes its latency; and OpenROAD on the top with the partition's SS
Liberty, the way the tree stage and the ECO balance. Arrivals are in ps
at SS, early / late / midway between them.

.. list-table::
   :header-rows: 1

   * - Point
     - Session
     - ``u_pair_term``
     - ``u_pair_ring_a``
   * - partition ``clk`` pin
     - top on the model
     - 208.5 / 239.1 / 223.8
     - 196.8 / 225.7 / 211.3
   * - ``clkbuf_0_clk/A`` (root buffer input)
     - flat
     - 222.6 / 257.2 / 239.9
     - 210.8 / 243.7 / 227.3
   * - ``clkbuf_0_clk/A``
     - partition alone, ideal ``clk``
     - 17.6 / 21.4 / 19.5 (slew 64.7)
     - same
   * - registers' mean
     - partition alone (published latency)
     - 197.9
     - 197.9
   * - registers' mean
     - flat
     - 421.3
     - 408.6
   * - registers' mean as the flow balanced it
     - top on the model, late pin arrival + 197.9
     - 437.0
     - 423.6
   * - registers' mean, midway pin arrival + 197.9
     - top on the model
     - 421.7
     - 409.2

The published latency and the top's mean are both taken midway between
the early and late arrival (the arrival helper that the SDC sources). The
tree stage and the ECO added the published latency to the clock pin's
*late* arrival, which carries the 5% late derate of the top's trunk and
branch: 15.3 ps at ``u_pair_term``, 14.4 ps at ``u_pair_ring_a``. The
midway pin arrival plus the published latency gives flat's figure within
0.6 ps. The rest of the gap (up to 19 ps at ``u_pair_ring_a``) was the
ECO's balance, made before its detailed route restarted after DRT-1231
and rerouted the whole top, which moved the branches.

The partition's own wire from its ``clk`` pin to its root buffers gives
64.7 ps of slew at the root buffer's input from an ideal source; behind the
top's BUFx12f branch buffer, flat timing read 83.8 ps there (SDC limit
80 ps). Below the crossbar's output clock gates, the builder let one BUFx16f
drive all 16 leaf buffers (BUFx16f, 2.26 fF input each) over up to 81 um,
and those inputs read 110.2 ps.

Fixes (commits f54b6ee, 46df996)
--------------------------------

* ``cts_group_switch.tcl`` takes a pin's arrival midway between early and
  late, for the partitions' clock pins and the top's subtrees alike.
  ``eco_clock_group_switch.tcl`` reads the partition's clock pin midway at
  SS from the two-corner session (through the arrival helper, after
  bringing the arrivals up to date; without the update, the helper read
  stale paths and 20 delay buffers on ``u_pair_global`` changed nothing in
  a trial on signoff-6's routed top).
* Where a clock buffer drives eight or more buffers over more than 40 um,
  its leaf buffers (those that drive only registers and the builder's
  dummy loads) take BUFx8, whose input is 0.82 fF.
* The partitions' branch buffers are BUFx24, as the trunk's.

clock-5: the tree stage on signoff-6's placement
------------------------------------------------

``cts_group_switch.tcl`` at 46df996's content (the tree stage has not
changed since f54b6ee) run on signoff-6's ``3_place.odb`` with signoff-6's
partition views, at 4 threads, outside make (``/var/cache`` scratch
folder). Leaf buffers were swapped on seven crossbar gate nets (16 each) and
eight upper nets of the register tree (9 to 15 each; ``clknet_3_7_0_clk_regs``
spans 156.5 um). Worst clock-pin slew on the placement estimate at SS, read
in a separate session on each stage's ``4_1_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Worst clock slew (ps)
     - Pins over 60 ps
     - Worst pins
   * - signoff-6
     - 100.5
     - 84
     - ``clkbuf_4_*_0_u_crossbar.g_output[0].gated_clk/A``
   * - clock-5
     - 72.8
     - 14
     - ``clock_macro_1/A`` (the east route table's leaf copy)

At global route, the top's registers came out at 446.8 ps (435.7 in
signoff-6's tree stage) and the partitions, now on the midway arrival,
at 448.1 to 453.8 ps (435.0 to 441.6 ps on the late arrival in signoff-6).
The stage's setup figure before repair (-520.5 ps, the AHB-Lite outputs on
their budget before any repair) compares with signoff-6's -547.3 ps.

clock-6: the route tables' leaf copies two thirds of the way to the leaf
------------------------------------------------------------------------

signoff-7's one clock-slew miss was ``clock_macro_1/A`` (84.3 ps flat at
SS), the input of the east route table's copy of its leaf buffer, which the
tree stage had put halfway between the table and the leaf (37.4 um from
each), at the far end of ``clknet_3_7_0_clk_regs``; the table's own clock
pin read 48.0 ps. The copy now goes two thirds of the way to the leaf
(uncommitted at the time of the trial, then committed with this record). The tree stage ran twice on signoff-7's
``3_place.odb`` with signoff-7's partition views, outside make, and each
session read the slews at the end of the stage on its global-route
parasitics (late arrival, SS):

.. list-table::
   :header-rows: 1

   * - Pin
     - copy halfway (ps)
     - copy two thirds of the way (ps)
   * - ``clock_macro_1/A``
     - 86.0
     - 76.2
   * - ``u_rt_east.u_store.u_sram/clk``
     - 58.7
     - 74.7
   * - ``clkbuf_leaf_45_clk_regs/A``
     - 77.7
     - 71.8
   * - ``clock_macro_2/A``
     - 55.2
     - 50.2
   * - ``u_rt_west.u_store.u_sram/clk``
     - 61.2
     - 67.7

The global-route figure of ``clock_macro_1/A`` (86.0 ps) is close to the
flat one (84.3 ps), while the table's pin read 58.7 ps against 48.0 ps
flat. The east table's clock arrives 3.4 ps later (517.9 against
514.5 ps, late). The change has not been through detailed routing or a
sign-off run.
