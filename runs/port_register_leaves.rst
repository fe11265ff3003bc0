Port-register leaves in the routing ECO (spread-probe-1 and -2)
================================================================

The plan keeps every register on a link or AHB-Lite port path within 25 ps
of the mean clock arrival of all sinks. signoff-9 missed that at both
corners, which ``make check-port-registers`` now shows:

.. code-block:: text

   FAIL SS_func: 216 port registers lie more than 25 ps from the mean of all sinks (442.1 ps), the farthest -31.8 ps at u_regs.count_q[5][11]_reg/CLK
   FAIL FF_func: 95 port registers lie more than 25 ps from the mean of all sinks (286.7 ps), the farthest -28.7 ps at u_regs.count_q[5][11]_reg/CLK

All but one of the 216 are configuration registers (``u_regs``). Their 25
leaf buffers sit at mid-west, nearest the clock's entry, and their
registers arrive 410.3 to 421.7 ps at SS, 20 to 32 ps before the mean. The
one late register is ``u_rt_east.clear_busy`` at +26.0 ps, on a leaf that
it shares with allocator registers at the east route table.

The tree stage balances the register tree as a whole, and the routing ECO
then moves the whole tree against the partitions. Neither looks at single
leaves. The ECO's clock step (``flow/eco_clock_group_switch.tcl``) now
gives an early leaf a BUFx2 ahead of its buffer, about 17 ps at SS, in up
to three rounds.

Both probes ran the ECO stage on signoff-9's routed top (its
``5_2_route.odb`` and the extraction before the ECO, with signoff-9's
partition), at 4 threads in folders of their own, then the ECO's detailed
route, the final stage and the flat checks. signoff-9's commit and main up
to this change give the same routed top, since the flow repeats exactly at
a fixed thread count, so both probes also carry the clock repeaters of
a5ce541.

spread-probe-1 delayed every leaf whose registers lay on average more than
12 ps before the top registers' mean: 69 leaves, among them the allocator's
and 40 of the crossbar's gated leaves, which the repeater on
``clknet_1_1__leaf_clk`` had made 5 ps earlier. The top's mean rose by
6 ps, and two partitions then took a branch delay of 17.7 ps where the
script expects 12, which left them 10 ps after the top. The ECO's setup
repair stopped at +14.9 ps against its 20 ps margin (RSZ-0062), and
routing took the worst request path, ``u_pair_ring_a`` to
``u_allocator.fit_one_q[1][2]``, to -1.8 ps flat: one AO21 on it stayed RVT
where signoff-9's repair had made it SLVT.

spread-probe-2 delays only leaves whose registers are mostly port
registers, found as the flat check finds them (fan-in and fan-out of the
tile's link and AHB-Lite ports). That gave 402 port registers and 38 such
leaves at the top, of which 28 were early and took 33 delay cells in three
rounds. The top's mean rose by 3 ps, the partitions kept their branches,
and the ECO's setup repair met its margin (+20.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - spread-probe-1
     - spread-probe-2
   * - Clock cells added by the ECO's clock step
     - 3
     - 90
     - 38
   * - Port registers from the mean, SS (25 ps)
     - -31.8 ps, 216 outside
     - +23.2 ps, none outside
     - +21.3 ps, none outside
   * - Port registers from the mean, FF (25 ps)
     - -28.7 ps, 95 outside
     - -18.1 ps, none outside
     - -19.2 ps, none outside
   * - Skew over all sinks, SS and FF (100 ps)
     - 78.8 and 72.3 ps
     - 72.5 and 64.0 ps
     - 86.1 and 69.5 ps
   * - Latest sink, SS (595 ps)
     - 489.2 ps
     - 506.1 ps
     - 501.5 ps
   * - Worst clock-pin slew, SS and FF (80 ps)
     - 88.9 and 85.3 ps
     - 78.7 and 79.3 ps
     - 78.7 and 79.3 ps
   * - Flat setup SS, hold FF
     - +9.6 and +1.7 ps
     - -1.8 and +3.3 ps
     - +8.5 and +6.0 ps
   * - Top's own final setup, SS
     - +8.8 ps
     - -1.4 ps
     - +8.9 ps
   * - Published latency against flat, SS and FF
     - +2.3 and +0.9 ps
     - +2.3 and +0.9 ps
     - +2.3 and +0.9 ps

The ECO's detailed route ended with no marker in one session in both
probes. Every flat check passed on spread-probe-2: setup in both modes at SS and
FF, hold (+6.0 ps at FF against +1.7 ps in signoff-9), insertion and skew,
the published latencies, clock-pin slew and the port registers. Skew at SS
rises to 86.1 ps, since the route-table repeater of a5ce541 makes the east
route table 12 ps later, and the earliest sink is now
``u_regs.port_enable[5]`` at 415.3 ps, a configuration register that is no
port register. The worst clock-pin slew is the partitions' root buffer input
behind the top's branch, at 79.3 ps at FF, 0.7 ps under the limit.

signoff-11, a clean run from commit 4a36e2e, carries spread-probe-2's
script and repeats its figures exactly: 402 port registers, 38 leaves
mostly of port registers, 33 delay cells, and the port registers within
+21.3 ps at SS and -19.2 ps at FF with none outside the band
(``runs/signoff.rst``).
