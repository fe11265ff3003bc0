First routed partition (route-1)
================================

The partition went through the whole flow for the first time: scan swap in
synthesis, chains stitched after global placement, the clock tree with the
queue SRAMs hung on it, repair at SS and FF, global and detailed route, fill,
extraction, GDS and the hand-off views. The flow was that of commit 0260195
with the filler list of both flavours (``FILLER*_R`` alone stopped fill with
``DPL-0050 No fillers found for LVTN``), run at 8 threads. ``signoff run
signoff/port_pair.toml`` then ran in full on the result.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Notes
   * - placement (ideal clock)
     - 10.4
     - 0.0
     - 55% utilization, 8 chains of 487 or 488 flops
   * - after the tree, before repair
     - -8.9
     - -26.9
     - mean register arrival 238 ps with the SDC's driver on ``clk``
   * - after the tree, repaired
     - 5.9
     - 0.0
     - 229 hold buffers in this step
   * - global route, repaired
     - 0.4
     - 0.0
     - no overflow, 220,074 um of wire
   * - detailed route
     -
     -
     - 0 violations after 64 iterations at most, 41 minutes
   * - final, extracted
     - -15.2
     - -30.8
     - hold 6.3 ps, 1,208 hold buffers in all

The sign-off command failed five checks::

    FAIL  structure    fail unread_input: 45 unread inputs not listed under [[allow]]
    FAIL  slack        fail setup/func/SS: -0.015208 ns, u_port0.u_queue.read_slot_q[0]_reg/QN
                       to u_port0.u_queue.u_store.u_sram_lo/raddr_in[1]; 3 of 8124 endpoints miss
    FAIL  clocks       fail slew/func/TT: 99.488 ps (at most 60), u_port1.u_queue.next_slot[2][2]_reg/CLK;
                       9 of 3899 pins over
    FAIL  ir           fail drop/VSS: 1.1276 % (at most 1), 7.1 mV at clkbuf_leaf_46_clk_regs (33.75, 40.5)
    ERROR record       runs/signoff.csv has no row for port_pair

Everything else passed, among them bench, coverage, mutants, equivalence,
gate-level simulation, DRC, LVS, routing, crossings, hold at both corners and
every port budget.

Causes and fixes:

* The unread inputs are the route entry's reserved bits (11 to 15 and 27 to
  62) and ``room_two`` of the terminal and global outputs, which no packet
  enters a ring through. They are listed under ``[[allow]]`` with that reason.
* The clock slew: each queue SRAM's two clock pins sat on the register leaf
  next to them, and that leaf also drove its 12 registers. Each SRAM clock
  pin now gets a copy of its nearest leaf buffer, on the same input net.
* The IR drop: the worst point lies on the M1 and M2 rails halfway between
  M5 straps 5.4 um apart, under a leaf clock buffer. The M5 straps now
  stand 2.7 um apart.
* The setup miss is on the queue's read address into the SRAM, which takes a
  10% derate. Repair now keeps 10 ps of setup margin in the partition.
* The routed partition filled 57.6% of its core against the specification's
  54%, because the floorplan allowed only 6% of growth from synthesis. The
  growth is now 16%, which gives a 170.208 x 52.920 um partition.

The published clock latency, the mean register arrival from ``clk`` with no
driver, came out at 202.3 ps at SS, 160.8 ps at TT and 138.0 ps at FF.
