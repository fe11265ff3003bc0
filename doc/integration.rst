Integration notes
=================

The group switch tile is a hard block of 351.540 x 179.550 um in the ASAP7
kit. It routes on M2 to M7 and publishes its supplies on M7, with nothing
above M7. It has one clock, a synchronous reset, eight link ports on the
north and south edges, and an AHB-Lite configuration port and the scan ports
at mid-west. These notes give what the fabric die must provide and what it
can rely on. The signals and registers are specified in :doc:`interface`.
Every figure here is from run signoff-16 (``runs/signoff.rst``) unless
another run is named. A figure marked *estimate* rests on the partition's
abstract or timing views, or on the SRAMs' typical-only models.

Release 1.2 (signoff-13, ``runs/handoff_signoff-13.rst``) was the last
hand-off before signoff-16. It was built from the RTL before the ready
protocol repair (``runs/ready_protocol.rst``), with a partition of
168.912 x 53.460 um in a tile of 352.404 x 179.550 um, and its partition
publishes a clock latency of 206.2 ps at SS, 160.2 ps at TT and 134.6 ps at
FF. The link rules, the reset and the registers below are those of the
current RTL, which signoff-16 laid out.

Outline and pins
----------------

The four ``port_pair`` copies (168.480 x 53.460 um each) sit in two rows
against the north and south edges, 1.296 um in, with a 70.038 um strip
between the rows for the crossbar, the allocator and the two route tables,
and an 11.976 um channel between west and east
(``doc/images/group_switch_routed.png``). ``u_pair_global`` and
``u_pair_ring_a`` form the north row, ``u_pair_term`` and ``u_pair_ring_b``
the south row, each from west to east. Each link port is placed on the die
edge exactly opposite the partition pin that it is wired to, so its pins
follow the partition's own order. In ``u_pair_term`` and ``u_pair_global``
each port's pins run from west to east as ``rx_valid``, ``rx_vc``,
``rx_head``, ``rx_tail``, ``rx_data[0:127]``, ``tx_credit``,
``tx_credit_vc``, ``tx_ready``, ``rx_credit``, ``rx_credit_vc``,
``rx_ready``, ``tx_valid``, ``tx_vc``, ``tx_head``, ``tx_tail`` and
``tx_data[0:127]``, and the mirrored ``u_pair_ring_a`` and ``u_pair_ring_b``
run from east to west. The top's routed DEF gives every position.

.. list-table:: Pins by edge (x from the west edge, y from the south edge, um)
   :header-rows: 1
   :widths: 12 30 10 28 20

   * - Edge
     - Pins
     - Layer
     - Span
     - Pitch
   * - North
     - ``global0_*`` (274)
     - M5
     - x 2.460 to 84.396
     - 0.288 at least
   * - North
     - ``global1_*`` (274)
     - M5
     - x 86.700 to 168.636
     - 0.288 at least
   * - North
     - ``local_a1_*`` (274)
     - M5
     - x 182.892 to 264.828
     - 0.288 at least
   * - North
     - ``local_a0_*`` (274)
     - M5
     - x 267.132 to 349.068
     - 0.288 at least
   * - South
     - ``term0_*`` (274)
     - M5
     - x 2.460 to 84.396
     - 0.288 at least
   * - South
     - ``term1_*`` (274)
     - M5
     - x 86.700 to 168.636
     - 0.288 at least
   * - South
     - ``local_b1_*`` (274)
     - M5
     - x 182.892 to 264.828
     - 0.288 at least
   * - South
     - ``local_b0_*`` (274)
     - M5
     - x 267.132 to 349.068
     - 0.288 at least
   * - West
     - ``clk``
     - M4
     - y 65.004
     -
   * - West
     - ``ahb_*`` (97)
     - M4
     - y 65.292 to 92.940
     - 0.288
   * - West
     - ``rst_n``
     - M4
     - y 93.228
     -
   * - West
     - ``scan_en``
     - M4
     - y 93.516
     -
   * - West
     - ``scan_in[35:0]`` (36)
     - M4
     - y 93.804 to 103.884
     - 0.288
   * - West
     - ``scan_out[35:0]`` (36)
     - M4
     - y 104.172 to 114.252
     - 0.288
   * - Top
     - ``VDD``, ``VSS``
     - M7
     - 33 straps each, 0.544 wide, north to south over the whole die,
       ``VDD`` at x 4.320 to 349.920, ``VSS`` at x 3.296 to 348.896
     - 10.800 each net

Link pins are 0.024 x 0.192 um on M5 at the die edge, and the west pins
0.192 x 0.024 um on M4.

Clock
-----

``clk`` runs at 1.0 GHz in ``func`` and 100 MHz in ``shift``. It enters at
mid-west, runs along a trunk to a tap at the die centre and from there to the
four partition clock pins and the top's own tree. The table gives the flat
arrival of the rising edge at each sink from the ``clk`` pin, with extracted
parasitics, midway between the early and the late arrival
(``make check-clock-report``).

.. list-table:: Insertion from ``clk`` (ps)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - SS mean
     - SS max
     - SS skew
     - FF mean
     - FF max
     - FF skew
   * - ``u_pair_term`` registers
     - 446.2
     - 463.5
     - 30.3
     - 289.4
     - 307.3
     - 31.7
   * - ``u_pair_ring_a`` registers
     - 453.9
     - 471.2
     - 30.3
     - 297.9
     - 315.8
     - 31.7
   * - ``u_pair_ring_b`` registers
     - 445.8
     - 463.1
     - 30.3
     - 289.0
     - 307.0
     - 31.7
   * - ``u_pair_global`` registers
     - 453.4
     - 470.7
     - 30.3
     - 297.5
     - 315.4
     - 31.7
   * - ``u_pair_term`` queue SRAMs (*estimate*)
     - 455.8
     - 462.2
     - 13.4
     - 295.6
     - 300.3
     - 9.6
   * - ``u_pair_ring_a`` queue SRAMs (*estimate*)
     - 463.5
     - 469.8
     - 13.4
     - 304.1
     - 308.7
     - 9.6
   * - ``u_pair_ring_b`` queue SRAMs (*estimate*)
     - 455.4
     - 461.8
     - 13.4
     - 295.2
     - 299.9
     - 9.7
   * - ``u_pair_global`` queue SRAMs (*estimate*)
     - 463.0
     - 469.4
     - 13.4
     - 303.7
     - 308.4
     - 9.6
   * - Top registers
     - 447.9
     - 487.2
     - 64.2
     - 290.0
     - 323.0
     - 51.2
   * - Route tables (*estimate*)
     - 441.3
     - 443.1
     - 3.6
     - 289.1
     - 294.8
     - 11.3
   * - All 17,922 sinks
     - 449.6
     - 487.2
     - 64.2
     - 293.0
     - 323.0
     - 51.2

Every sink is within the specification's 595 ps and the skew over all sinks
within its 100 ps at both corners. The latest sink at both corners is a top
register in the allocator
(``u_allocator.g_output[7].u_input_arbiter.priority_mask_q[1]_reg``). The
two route tables' SRAMs are fed by buffer chains of their own
(``clock_table_*``), and at SS the west one sees the edge at 439.5 ps and
the east one at 443.1 ps.

The partition publishes its mean register arrival from its own ``clk`` pin as
its clock latency, 203.2 ps at SS, 157.3 ps at TT and 131.8 ps at FF. Timed
flat at SS, the edge reaches the clock pins of ``u_pair_term`` and
``u_pair_ring_b`` at 240.0 and 239.7 ps and those of the north row,
``u_pair_ring_a`` and ``u_pair_global``, at 247.7 and 247.4 ps. At FF the
south pins see 156.4 and 156.1 ps and the north ones 164.8 and 164.6 ps.
Each copy's registers and SRAMs then sit 206.1 to 206.2 ps after its pin at
SS and 133.0 to 133.1 ps at FF, within 3.0 ps and 1.3 ps of the published
figures. The partitions' register means lie 2.1 ps before to 5.9 ps after
the top registers' mean at SS, and the route tables come 6.6 ps before it
on average.

Every pin of the clock network meets the SDC's clock-path slew limit of
80 ps in both modes, at worst 70.1 ps at SS, 63.8 ps at TT and 62.1 ps at
FF (``make check-clock-slew``). The worst pin at every corner is the input
of the top's leaf buffer ``clkbuf_leaf_57_clk_regs``, with 9.9 ps of margin
at SS.

The link ports carry no skew budget against the neighbours, so the die must
align our mean sink arrival with theirs. The port budgets count from the
register nearest our mean, 449.6 ps at SS. With the neighbouring tiles and
PHY adapters at 595 ps mean insertion at SS, the die's tree must deliver
``clk`` to our pin 595 - 449.6 = 145.4 ps later than to the neighbours' clock
pins. At FF our mean is 293.0 ps, and the die's offset there must equal the
neighbours' FF mean less 293.0 ps. The link registers sit in the partitions,
whose register means lie 3.8 ps before to 4.3 ps after our mean at SS and
4.0 ps before to 4.8 ps after it at FF. The 2,590 port registers lie within
16.6 ps of our mean at SS and 17.5 ps at FF, inside the specification's
25 ps (``make check-port-registers``). Flat timing of the link ports
against their budgets counts each register's own arrival and passes (see
below).

Note that ``group_switch_func.sdc`` in the hand-off is written on the
partition's timing model, which has no registers of its own. Its reference
register is therefore the one nearest the mean of the top's registers
(*estimate*, 447.9 ps at SS and 290.0 ps at FF by the top's command),
1.7 ps before the flat mean at SS and 3.1 ps before it at FF. A die that
times the tile on the views must move the budgets' reference to the flat
mean.

Port budgets
------------

The budgets are external delays at SS against our mean clock arrival. An
input delay is the time the outside takes up to our pin, and an output delay
the time it needs after our pin. Every minimum is 0 ps. The SDCs in
``build/handoff`` hold them per mode with the reference register resolved.
Every link input and output is registered at the partition's edge. Between
pin and flop there is a port buffer and, on 111 of the partition's link
inputs, one or two delay cells that its routing ECO added for hold. Inputs
are driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and outputs see 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 46

   * - Ports
     - Budget
     - Modes
     - Assumed of the neighbour
   * - ``term0_*``, ``term1_*``
     - 400 ps
     - ``func``
     - the terminal adapter launches from and captures into registers at
       the same mean clock arrival as ours
   * - ``local_*``
     - 450 ps
     - ``func``
     - another group switch tile on the ring, with at most two register
       stages in each direction of the link
   * - ``global0_*``, ``global1_*``
     - 550 ps
     - ``func``
     - a PHY adapter, registered at its edge
   * - ``ahb_*``
     - 500 ps
     - ``func``
     - an AHB-Lite master on ``clk``, with ``ahb_hready`` from the die's
       own interconnect
   * - ``rst_n``, ``scan_en``
     - 500 ps
     - ``func`` and ``shift``
     - the die's reset synchronizer and test controller on ``clk`` at
       mid-west
   * - ``scan_in``, ``scan_out``
     - 400 ps
     - ``func`` and ``shift``
     - as above, with 100 ps less because the partitions' scan pins lie at
       the die centre, about 180 um from the pins

The minimum of 0 ps assumes that no neighbour's data reaches our pin before
our mean clock edge, and that the neighbour holds for itself against our
outputs, which change no earlier than that edge.

With these budgets the tile passes setup and hold in both modes at SS and
FF. The partition is timed by its own sign-off command, the top by its
command on the partition's timing views, and the tile flat on the routed
netlists and extracted parasitics of both levels
(``make check-flat-timing``).

.. list-table:: Worst slack in ``func`` (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Timing
     - Setup at SS
     - Hold at FF
   * - Partition, its own command
     - +10.9
     - +8.4
   * - Top on the partition's views (*estimate*)
     - +16.1
     - +1.4
   * - Tile, flat
     - +12.5
     - +1.4

On the views the worst setup path crosses from ``u_pair_global``'s
``request_port[13]`` register into the allocator's entry register
``u_allocator.g_output[4].g_region[1].g_entry.entry_taken_q_reg``, and flat
the same path reads +12.8 ps. The worst flat setup path is an AHB-Lite
input, from ``ahb_hwdata[14]`` into ``u_regs.stage_hi_q[14]_reg``. It reads
+17.5 ps on the views, because the views' reference register at SS
(``u_regs.err_q[15]_reg``, see Clock) sees its late edge 5.0 ps before the
flat one. The worst hold path is the same on both, a scan path from the
crossbar's ``u_crossbar.g_output[6].data_q[79]_reg`` into the scan input of
the west route table's ``u_rt_west.lookup_ack[0]_reg``.

Timing views against flat
-------------------------

The die will time the tile on the partition's Liberty views and the top's
netlist. The views changed after signoff-7 (``runs/timing_views.rst``). An
input's setup and hold constraints are now tables over the input slew with
the timing derates folded in, and each output arc carries its own register's
clock latency (late in the SS and TT views, early in the FF view). On
signoff-7's routed top the two crossing paths that had disagreed most with
flat timing read within 0.6 ps of it on the new views, where the old views
had been 27.5 and 83.0 ps off.

``runs/model_compare_signoff-16.rst`` times the top's worst crossing paths
of signoff-16 on the views and again flat, at SS and FF. Setup at SS reads
about 3 ps better on the views than flat on the paths into the top (the
worst, out of ``u_pair_global`` into the allocator, +16.1 ps on the views
and +12.8 ps flat) and about 3 ps worse on the paths out of it. Hold at FF
agrees within 4.3 ps. The views are optimistic in two places. Hold at SS on
the request paths out of a partition reads about 18 to 19 ps better on the
views than flat, and setup at FF on the request paths 14 to 15 ps better.
Both come from the spread between an output's early and late arrival, which
one table per arc cannot hold. Neither corner is the one that binds there
(hold binds at FF, setup at SS), but paths between the partitions and the
top's allocator and route tables should still be signed off flat, with the
partition's netlist and SPEF from the hand-off. ``runs/model_compare_signoff-7.rst``
compares the old views, which the die should no longer use.

Power
-----

The supply nets are ``VDD`` and ``VSS`` at 0.63 V at SS. The die's M8 grid
must run east and west with rows of each net at most 10.8 um apart, one for
each M7 strap pitch, landing on every M7 strap it crosses. The drop grows
steeply with that pitch. In the sweep of ``make check-ir-sum``, rows 21.6 um
apart leave the top's share at 1.97% on VDD against its 2.0%, and rows
50 um apart take the summed drop on VDD to 12.1%.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Partition power at SS on the ``workload`` run (*estimate*)
     - 40.90 mW, of which 30.11 mW is its four queue SRAMs
   * - Top's own cells and route tables (*estimate*)
     - 20.19 mW, of which 11.68 mW is the two route tables and 8.50 mW
       the top's own cells
   * - Tile, four partitions and the top (*estimate*)
     - 183.8 mW
   * - Current per rail (*estimate*)
     - 292 mA for the tile, 64.9 mA into each partition's M6 pins and
       32.0 mA for the top's own cells and route tables
   * - Static IR-drop limit per rail at SS
     - 3% (18.9 mV), shared as 1.0% inside a partition and 2.0% at the top
   * - Drop inside a partition (*estimate*)
     - 0.43% (VDD), 0.59% (VSS)
   * - Drop at the top, by its command (*estimate*)
     - 4.31% (VDD), 4.15% (VSS), at a partition's one-node load
   * - Drop at the top from M8 rows 10.8 um apart (``make check-ir-sum``,
       *estimate*)
     - 1.215% (VDD), 1.063% (VSS)
   * - Summed over both levels (``make check-ir-sum``, *estimate*)
     - 1.643% (VDD), 1.656% (VSS)

Power and current come from each level's sign-off command on the
``workload`` run, with the SRAMs' power from their typical-only models. The
top's command counts each partition copy with the 40.90 mW of the
partition's own run, so its total is the tile's.

The top's IR-drop analysis loads that current too, but it puts each copy's
whole current on one M1 node at the copy's centre, and the 4.31% and 4.15%
are the drop into those four nodes (``runs/ir_partition_nodes.rst``). A
partition draws its current through its M6 pins over its whole outline.
``make check-ir-sum`` therefore solves the top's M6 and M7 straps, the
partitions' M6 pins and the vias between them as one mesh fed from the M8
rows, with every cell's current at its place, and adds each level's own
drop below that mesh (``checks/README.rst``). The command's own analysis
takes the M7 straps as ideal sources over their whole length, which leaves
out the drop along them. With sources at assumed landing points of the
die's M8 rows, the command read 10.27% (VDD) and 24.60% (VSS) on
signoff-8's build (run ir-probe-1), a figure dominated by the one-node
loads. The die's drop up to the landing points is not part of the 3%. The
figures above are from signoff-16's layout.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It must be low for at
least 8 consecutive cycles and meet its 500 ps budget. It is registered once
in the top and once more in each partition, so the partitions leave reset one
cycle after the top. It may be asserted for one tile alone while its
neighbours run. The tile then loses the packets held in it and in flight to
it, and its neighbours recover through the ready rules below. The
four-state reset simulation (``make check-reset``) finds none of the tile's
60 control outputs X or Z in the 300 cycles after an 8-cycle reset.

Let edge R be the first rising edge that samples ``rst_n`` high. The AHB-Lite
port accepts an access in the first cycle after reset (edge R + 1). The tile
clears its route tables for 256 cycles and keeps every ``P_rx_ready`` low
until the tables are loaded and the port's ``CTRL`` bit is set, so a link
port accepts its first flit no earlier than about 258 cycles after edge R.

Configuration
-------------

The AHB-Lite slave takes 32-bit word accesses. Unmapped addresses (``0x01C``,
``0x040`` and above), misaligned addresses and other sizes get the two-cycle
ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4753_0100
   * - 0x004
     - ``CTRL``
     - RW
     - ``[7:0]`` port enable
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` table clear busy, ``[15:8]`` ``P_rx_ready``, ``[23:16]``
       ``P_tx_ready`` as the allocator sees it
   * - 0x00C
     - ``ERR``
     - RW1C
     - sticky framing, invalid route, input overflow and credit overflow
       bits, one byte each
   * - 0x010, 0x014
     - ``STAGE_LO``, ``STAGE_HI``
     - RW
     - 64-bit staging register for route entries
   * - 0x018
     - ``TABLE_CMD``
     - WO
     - ``[7:0]`` index, ``[8]`` table (west, east), ``[9]`` write
   * - 0x020 + 4p
     - ``COUNT[p]``
     - RO, a write clears
     - invalid-route packets and framing events of port p

A ``TABLE_CMD`` write holds ``ahb_hreadyout`` low for at least 3 wait states.
Inputs 0, 1, 6 and 7 look up ``u_rt_west`` and inputs 2 to 5 ``u_rt_east``.

Scan
----

Every register is on one of 36 chains, shifted at 100 MHz with ``scan_en``
at 1. Partition copy p (``u_pair_term``, ``u_pair_ring_a``,
``u_pair_ring_b``, ``u_pair_global`` for p = 0 to 3) has its chains on
``scan_in[8p+j]`` to ``scan_out[8p+j]``, and the top's own four chains are
bits 32 to 35. ``SDFHx1`` has only ``QN``, so the data inverts at every
stage, and a chain of odd length delivers its input inverted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops
     - Order file
   * - j = 0 to 6 of each copy
     - 488
     - ``scan_chains_port_pair.txt``
   * - j = 7 of each copy
     - 489
     - ``scan_chains_port_pair.txt``
   * - 32 to 35
     - 567
     - ``scan_chains_group_switch.txt``

The order files go out in ``build/handoff`` with the netlists they belong
to. Every chain shifts through the routed netlists of both levels
(``make check-scan``), with 22,752 bits compared and 0 failures.
``runs/scan_chains_*.txt`` are the copies from run signoff-1, with an older
order and the top's old length.

Link rules for a neighbour
--------------------------

A neighbour (another tile or a PHY adapter) must keep to these rules on each
link:

* Send packets of exactly five flits on one VC in five consecutive cycles,
  with head and tail marked and the destination in ``data[7:0]`` of the head.
* Keep three counters for our input, for VC1, VC3 and the shared pool of VC0
  and VC2. Start a packet only when its counter holds 5 flits (10 for a tile
  moving a packet onto a ring), take 5 per packet and add 1 for each credit.
* Hold the counters at 0 after its own reset. Load them to 10, 10 and 95
  only when its view of our ``P_rx_ready`` has been 0 at least once since
  the end of its own reset and then 1 for two consecutive cycles. A
  ``P_rx_ready`` that has stayed 1 since the end of its reset, or one that
  is 1 for a single cycle (our notice), loads nothing. Any cycle in which its view is 0 unloads the
  counters, and the next load needs a new 0 and two 1s.
* Start no packet while its counters are not loaded, finish a packet already
  begun, and ignore our credits while its counters are not loaded. A head
  must reach our pins no later than 11 cycles after our ``P_rx_ready`` fell
  at the pin, and its tail no later than 15, register stages and any
  serializer included, since we take flits for at least 16 cycles after a
  fall.
* Return one credit for every flit that leaves its own queue, with the VC the
  packet arrived on, and never more than one per cycle.
* Drive our ``P_tx_ready`` low in reset and while disabled, and also when its
  own view of our ``P_rx_ready`` falls, which includes the end of our
  notice. Raise it only when its queue is empty, every credit has been sent,
  it has been low for at least 16 cycles, and it has seen our
  ``P_rx_ready`` at 0 at least once since the end of its own reset.
* Accept our flits for at least 16 cycles after our ``P_tx_ready`` falls,
  as the tile does for its own inputs. The tile starts no packet after the second edge
  after the fall at its pin, so the last tail reaches the neighbour in the
  11th cycle after the fall, plus one cycle for each register stage.
* After its own reset, if its view of our ``P_rx_ready`` has been 1 in
  every cycle since the end of that reset, send a notice as the tile does:
  our ``P_tx_ready`` at 1 for exactly one cycle, once it has been low for 16
  cycles. Our ``P_rx_ready`` then falls and rises again once our queue holds
  none of its flits, which gives it the rise to load on. The load and the
  notice count the same cycles of the same view, so a 0 that stops the
  notice is also the 0 that allows the load.
* Put at most two register stages in each direction of the link. The 16
  cycles of low ready are sized for that.

A neighbour that breaks the framing rules loses the affected packets but not
the credit count, as given in :doc:`interface`.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases into
``build/handoff`` and writes ``MANIFEST.txt`` with each file's size, SHA-256
and source, the run name and the commit (``flow/README.rst``). It also runs
the abstract check (``make check-abstract``) on the LEF that goes out.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``port_pair.lef``
     - the partition's abstract, pins on M5 and M6, obstructions on M1 to M6
   * - ``port_pair_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the partition's timing model, one session a corner, from constraints
       without drivers, with its published clock latency (see Clock) in
       ``port_pair_clock_CORNER.txt``
   * - ``port_pair.v``, ``group_switch.v``
     - the routed netlists with scan stitched
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the sign-off command's extraction of each level, the same figures in
       all three files because the kit has one set of extraction rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each level and mode as sign-off reads them
   * - ``port_pair.gds``, ``group_switch.gds``, ``group_switch_flat.gds``
     - the partition, the top with the partitions as empty cells, and the
       tile with the partition's layout merged in, the SRAMs staying empty
       cells because the kit has no layout for them
   * - ``scan_chains_port_pair.txt``, ``scan_chains_group_switch.txt``
     - the chain order of each level

The views of signoff-16 were built by ``make handoff`` from that run's
build folder, and the abstract check passed on them. Read back from
``build/handoff`` alone (``make handoff-readback``), both levels gave the
sign-off command's setup and hold in ``func`` at SS. In ``shift`` the
top's setup read 2.7 ps less than the command's, and the partition's setup
and hold differed by 0.2 ps (``runs/handoff_signoff-16.rst``).

OpenSTA passes no clock through a clock gate whose ``SE`` is held at 1, so
a die that times ``shift`` must hold ``SE`` at 0 on the tile's clock gates
(as ``checks/flat_timing.tcl`` does), or the registers behind them go
untimed.

Open items
----------

In signoff-16 the partition's sign-off command passes. The top's command is
open only on the three ``tool:`` rows of ``signoff/pending``, where its
method does not fit this design:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Figure
     - Cause
   * - Top IR drop (``tool:`` rows, *estimate*)
     - 4.31% (VDD) and 4.15% (VSS) against the top's 2.0%
     - The top's command loads each partition copy's whole current on one
       M1 node at the copy's centre (``runs/ir_partition_nodes.rst``).
       ``make check-ir-sum`` stands in for it (see Power), and holds only
       with M8 rows of each net at most 10.8 um apart.
   * - Port buffers (``tool:`` row)
     - 2,192 link ports with no buffer at the top's level
     - The command looks for a port buffer at the top's own level. Each link
       port is wired straight to a partition pin and meets its port buffer
       inside the partition, whose own ``port_buffers`` item passes. The top
       has no row between a partition and the die edge to hold a second
       buffer.
