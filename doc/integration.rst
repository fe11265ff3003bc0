Integration notes
=================

The group switch tile is a hard block of about 368 x 182 um (an estimate until
the outline is fixed at RTL freeze) that uses the ASAP7 layers up to M7. It
has one clock, a synchronous reset, eight link ports on the north and south
edges and an AHB-Lite configuration port at mid-west. These notes give what
the fabric die must provide and what it can rely on. The signals and
registers are specified in :doc:`interface`.

Clock
-----

``clk`` enters at mid-west and runs at 1.0 GHz in ``func`` and 100 MHz in
``shift``. Inside the tile every flop and SRAM clock pin is at most 595 ps from
the ``clk`` pin at SS, with at most 100 ps of skew. Our target is 370 ps +-
40 ps for every sink, so the tile's mean insertion is well below the 595 ps at
which the neighbouring tiles and PHY adapters sit.

The link ports carry no skew budget, so the die must align the mean clock
arrival at our sinks with the mean arrival at the neighbours' sinks. The
tile publishes its mean insertion from its ``clk`` pin in the clock report.
The die's tree then delivers ``clk`` to our pin later than to the neighbours'
pins by the difference. For example, if the neighbours' mean sink arrival is
595 ps after a common die point and our mean insertion is 370 ps, our pin
must see the clock 225 ps after that point.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Mean insertion from ``clk`` at SS
     - target 370 ps, measured figure from the clock report (see ``runs/``)
   * - Spread of all sinks
     - target +- 40 ps
   * - Port registers
     - within 25 ps of the mean
   * - Published partition latency against flat
     - within 20 ps

Power
-----

The supply nets are ``VDD`` and ``VSS``. The tile publishes them on M7
straps that run north and south across the whole tile and route nothing above
M7. We assume that the die's M8 grid runs east and west at a pitch of 50 um
and lands on every M7 strap it crosses, which gives three or four landing rows
over the tile. Those landing points are the sources of our IR-drop analysis.
If the die's pitch is coarser, the tile's drop must be checked again.

The static IR-drop limit of 3% per rail at SS (18.9 mV at 0.63 V) covers the
tile from the landing points down, shared as 2.0% for the top and 1.0% inside
each partition. The die's drop up to the landing points is not part of it.
The analysis counts 2 mW for each of the 16 queue SRAMs and 3 mW for each of
the two route-table SRAMs, 38 mW in all, plus the logic power from the
``workload`` run.

Pins and sides
--------------

Each partition puts its link pins on the die edge next to it. Within a
partition the pins of its two ports lie in its west and east halves, and the
mirrored instances put them in the order below, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - West half of the die
     - East half of the die
   * - North
     - ``global0_``, ``global1_`` (``u_pair_global``)
     - ``local_a1_``, ``local_a0_`` (``u_pair_ring_a``)
   * - South
     - ``term0_``, ``term1_`` (``u_pair_term``)
     - ``local_b1_``, ``local_b0_`` (``u_pair_ring_b``)
   * - West, middle
     - ``clk``, ``rst_n``, ``ahb_*``, ``scan_*``
     -

Port budgets
------------

The budgets below are external delays at SS against the tile's mean clock
arrival, with a minimum of 0 ps. The die may use the whole budget outside the
tile, because every link input and output is registered at the tile's edge
with only a port buffer between pin and flop. Inputs are driven by the
equivalent of ``BUFx4_ASAP7_75t_R`` and outputs see a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Mode
   * - ``term0_*``, ``term1_*``
     - 400 ps
     - ``func``
   * - ``local_*``
     - 450 ps
     - ``func``
   * - ``global0_*``, ``global1_*``
     - 550 ps
     - ``func``
   * - ``ahb_*``
     - 500 ps
     - ``func``
   * - ``rst_n``
     - 500 ps
     - ``func`` and ``shift``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 500 ps
     - ``func`` and ``shift``

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It must be low for at least
8 consecutive cycles and meet its 500 ps budget. It may be asserted for one
tile alone while its neighbours run. The tile then loses the packets held in
it and in flight to it, and its neighbours recover on their own through the
ready rules below. After reset the tile clears its route tables for 256
cycles and keeps every ``P_rx_ready`` low until software has loaded the tables
and set the port's ``CTRL`` bit.

Link rules for a neighbour
--------------------------

A neighbour (another tile or a PHY adapter) must keep to these rules on each
link:

* Send packets of exactly five flits on one VC in five consecutive cycles,
  with head and tail marked and the destination in ``data[7:0]`` of the head.
* Keep three counters for our input, for VC1, VC3 and the shared pool of VC0
  and VC2, loaded to 10, 10 and 95 flits. Start a packet only when its
  counter holds 5 flits (10 for a tile moving a packet onto a ring), take 5
  per packet and add 1 for each credit.
* Start no packet while our ``P_rx_ready`` is 0, finish a packet already
  begun, and reload the three counters to full when ``P_rx_ready`` rises.
* Return one credit for every flit that leaves its own queue, with the VC the
  packet arrived on, and never more than one per cycle.
* Drive our ``P_tx_ready`` low in reset and while disabled, and also when its
  own view of our ``P_rx_ready`` falls. Raise it only when its queue is
  empty, every credit has been sent and it has been low for at least 16
  cycles.
* Put at most two register stages in each direction of the link. The 8-cycle
  reset and the 16 cycles of low ready are sized for that.

A neighbour that breaks the framing rules loses the affected packets but not
the credit count, as given in :doc:`interface`.

Hand-off views
--------------

The Makefile builds every view from a clean checkout (``make pp-views
top-final``). The partition's views lie in ``build/port_pair`` and the
top's in ``build/group_switch``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - ``6_final.gds`` of the top with the partitions as empty cells,
       ``6_flat.gds`` of the tile with the partition's layout merged in, and
       the partition's own ``6_final.gds``
   * - LEF
     - ``port_pair.lef``, the partition's abstract
   * - Liberty
     - ``port_pair_SS.lib``, ``port_pair_TT.lib`` and ``port_pair_FF.lib``,
       each written in a session of its own from constraints without drivers;
       ``port_pair_clock_CORNER.txt`` holds the published clock latency
   * - Netlist
     - ``6_final.v`` of each level after routing, with scan stitched
       (``port_pair.v`` for the partition)
   * - SPEF
     - ``6_final.spef`` of each level; the kit has one set of extraction rules,
       so one file serves every corner
   * - SDC
     - ``constraints/group_switch.sdc`` and ``constraints/port_pair.sdc`` for
       ``func`` and ``shift``, and ``port_pair.sdc`` as written from the routed
       partition with the reference pins resolved
   * - Clock report
     - insertion and skew per partition, per macro group and for the top
       register group
