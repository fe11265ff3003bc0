Route tables on chains of their own (table-chain-1 and -2)
==========================================================

Cause
-----

In signoff-11 the east route table's clock pin was the latest sink of the
tile: 501.5 ps at SS in flat timing, 58.2 ps after the top registers' mean
(443.3 ps), which took the skew over all sinks to 86.1 ps against the 80 ps
aimed at (``doc/clock_report.rst`` of that run). The table stands at the
strip's east end, 73.6 um from the nearest leaf of the register tree. The
tree stage hung it on a copy of that leaf, on the leaf's own input net,
with the copy moved a third of the way from the leaf to the table. The flat
clock path of signoff-11 at SS (an OpenSTA session of
``checks/flat_timing.tcl`` with a ``report_checks -format
full_clock_expanded`` to the table's ``ce_in``) shows where the time went:

- ``clkbuf_3_7_0_clk_regs`` at (197.6, 96.7) um drives 12 loads over a net
  that spans 163.5 um, and its output reads 38.4 ps of slew;
- the routing ECO's ``eco_clock_repeater12371`` at (250.7, 108.8) um took
  that net's far loads, the copy among them, and adds 29.8 ps;
- the copy ``clock_macro_1`` at (273.8, 103.7) um drives 49 um of wire to
  the table's clock pin (315.7, 110.8) um, which loads it with 30.9 fF:
  22.5 ps in the copy, 28.5 ps in the wire, 74.0 ps of slew at the pin.

The west table, 26 um from its leaf, was at 434.3 ps, 9 ps before the mean.
At global route (the same OpenROAD session of the tree stage's database,
routed globally again and estimated, at SS) signoff-11's tree already gave
the east table 59.5 ps after the mean and 103.4 ps of clock slew at its pin.

Change
------

``flow/cts_group_switch.tcl`` (commit 3c30b59) gives each table a chain
of ``BUFx16f`` buffers of its own: the first 2 um beside the driver of a
tree net, so that the shared net carries no long wire, the last 3 um in
front of the table's clock pin, and at most 60 um (the trunk step) between
buffers. The stage builds the chain from each net on the way up from the
nearest leaf, estimates it on the placement, and keeps it on the lowest net
from which the table is no later than the registers' mean; with none, on
the net that gives the earliest table. Early tables then get ``BUFx2``
delay buffers ahead of their chain, on the placement estimate and again at
global route, as the partitions' branches do.

Trials
------

Both trials ran the top's tree stage on signoff-11's placed database
(``3_place.odb``) and partition views, at 4 threads, in a scratch folder.

table-chain-1 tried every net on the way up to the port. The east table's
best net was then ``net11581``, the builder's own repeater output next to
the port at mid-west, with 6 buffers over 271.8 um; the trunk replaces that
part of the tree, so the trial was stopped and the candidates were limited
to nets that the builder's tree buffers (``clkbuf_*``) drive.

table-chain-2 is the committed stage. The arrivals right after the builder,
before the trunk, on the placement estimate at SS, in ps:

.. list-table:: Table arrival against the registers' mean for each net tried (table-chain-2)
   :header-rows: 1

   * - Table
     - Net
     - Chain buffers
     - Length (um)
     - Table (ps)
     - Registers' mean (ps)
   * - east
     - ``clknet_3_7_0_clk_regs``
     - 4
     - 127.0
     - 374.9
     - 280.9
   * - east
     - ``clknet_1_1_0_clk_regs``
     - 4
     - 151.6
     - 332.5
     - 281.3
   * - east
     - ``clknet_0_clk_regs``
     - 5
     - 186.7
     - 326.7
     - 281.5
   * - east
     - ``clk_regs`` (kept, none was on time)
     - 5
     - 195.4
     - 301.3
     - 281.5
   * - west
     - ``clknet_3_0_0_clk_regs``
     - 2
     - 50.4
     - 321.9
     - 281.6
   * - west
     - ``clknet_1_0_0_clk_regs``
     - 3
     - 88.9
     - 302.0
     - 281.7
   * - west
     - ``clknet_0_clk_regs``
     - 4
     - 124.0
     - 296.4
     - 282.2
   * - west
     - ``clk_regs`` (kept)
     - 3
     - 115.9
     - 250.5
     - 282.4

At the same point, the old copies read 340.5 ps (east) and 306.3 ps (west)
against a mean of 281.1 ps.

Before and after
----------------

.. list-table:: The old and the new tree stage on signoff-11's placement, SS
   :header-rows: 1

   * - Figure
     - signoff-11's stage
     - table-chain-2
   * - End of the placement balance: top registers, east, west (ps)
     - 404.8, 452.5, 417.1
     - 401.5, 428.5, 400.2
   * - Global route: top registers, east, west (ps)
     - 446.0, 505.5, 449.3
     - 452.1, 466.8, 440.9
   * - Global route: east table after the mean (ps)
     - +59.5
     - +14.7
   * - Global route: clock slew at the east and west table pins (ps)
     - 103.4, 49.2
     - 23.5, 23.7
   * - Tree repair stage (``4_cts``) WNS (ps)
     - +17.7
     - +20.0
   * - Global route stage (``5_1_grt``): WNS before and after repair (ps)
     - -118.4, +1.6
     - -80.3, +5.3
   * - Global route overflow
     - 0
     - 0

The table-chain-2 figures at global route come from a separate session on
its tree stage's database (the trial's own stage log reads 449.5, 469.7
and 442.1 ps at the end of its global-route balance). The change was not
judged further than global route in these trials. signoff-11's columns come
from its own run at 8 threads, and the trials ran at 4, so the timing rows
compare runs at different thread counts. signoff-12 is the first full run
with the change (``runs/signoff.rst``).

In signoff-12
-------------

signoff-12 (``runs/signoff.rst``) ran the chains on its own placement,
which differs from signoff-11's since the partition's views changed. The
east table's chain hung on ``clk_regs`` (5 buffers over 202.8 um) and the
west table's on ``clknet_0_clk_regs`` (3 buffers over 103.5 um). At SS in
flat timing the east table came 31.9 ps after the top registers' mean (58.2
in signoff-11) and the west table 0.6 ps after it, with 22.0 and 24.2 ps of
slew at their clock pins (74.0 ps at the east pin in signoff-11). The run
fails on other causes, in the routing ECO's clock repeaters and a hold
path, which the record gives.
