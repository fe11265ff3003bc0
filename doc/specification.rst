Group switch tile
=================

The group switch tile is an eight-port virtual cut-through switch for one
Dragonfly group of the fabric die. Eight tiles form a group on two
bidirectional rings of local links (ring A and ring B). Each tile has two
terminal ports, four local ports (one to each ring neighbour) and two global
ports to other groups. Every port moves one 128-bit flit per cycle in each
direction at 1.0 GHz, with credit return and a ready bit.

We build the tile in the ASAP7 PDK as four instances of one hardened two-port
partition around a top level. The partition holds the input stages, the input
queues, route selection and the link output registers of its two ports. The
top holds the crossbar, the virtual-channel and switch allocator with the
credit counters, the two route tables and the AHB-Lite configuration port.
There is one clock and no asynchronous input.

.. list-table:: Design names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``group_switch``
   * - Partition
     - ``port_pair``, instances ``u_pair_term`` (SW), ``u_pair_ring_a`` (NE),
       ``u_pair_ring_b`` (SE), ``u_pair_global`` (NW)
   * - Clock
     - ``clk``, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - Reset
     - ``rst_n``, synchronous, active low
   * - Queue SRAM
     - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um), four per partition
   * - Route-table SRAM
     - ``fakeram_256x64`` (1RW, 16.72 x 42.0 um), ``u_rt_west`` and
       ``u_rt_east``
   * - Shared constants
     - ``rtl/gsw_pkg.sv``

Ports
-----

The tile has a clock, a reset, the scan ports, eight link ports and one
AHB-Lite slave port. Every signal, register and protocol rule is given in
:doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Number
     - Link port (prefix)
     - Partition
     - Die edge
   * - 0, 1
     - ``term0_``, ``term1_``
     - ``u_pair_term``
     - south
   * - 2, 3
     - ``local_a0_``, ``local_a1_``
     - ``u_pair_ring_a``
     - north
   * - 4, 5
     - ``local_b0_``, ``local_b1_``
     - ``u_pair_ring_b``
     - south
   * - 6, 7
     - ``global0_``, ``global1_``
     - ``u_pair_global``
     - north

The port number is used by the route entries, the allocator and the status
registers. Ports ``local_a0`` and ``local_b0`` face the clockwise neighbour on
their ring and ``local_a1`` and ``local_b1`` the counter-clockwise one. Each
link port has 137 input and 137 output pins, 2,192 link pins in all.
A partition learns which pair it serves from its ``strap_pair`` input, tied at
the top, because a hardened block is instantiated without parameter overrides.
Its ports are ``2 * strap_pair`` and ``2 * strap_pair + 1``.

Packets, virtual channels and credits
-------------------------------------

A packet is exactly five flits (head, three bodies, tail), sent on one VC in
five consecutive cycles. The head carries the destination in ``data[7:0]``,
which indexes the route table. Each input has four VCs. Bit 1 of the VC number
is the phase (before or after the global hop) and bit 0 marks the escape VC.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - VC
     - Use
     - Credit region at the downstream queue
   * - 0
     - adaptive, phase 0
     - shared pool, ``QUEUE_DEPTH - 20`` slots
   * - 1
     - escape, phase 0
     - private, 10 slots
   * - 2
     - adaptive, phase 1
     - shared pool, ``QUEUE_DEPTH - 20`` slots
   * - 3
     - escape, phase 1
     - private, 10 slots

A packet leaves in phase 1 when it arrived in phase 1 or leaves on a global
port. It leaves on an escape VC when it arrived on one or when its adaptive
candidates have no room. An escape packet never returns to an adaptive VC.

Credits are counted in flits, per output, in the allocator. Each output has
three counters of free downstream room: VC1, VC3 and the shared pool. A grant
takes five flits at once, and every flit that leaves the downstream queue
returns one credit.

Bubble rule
~~~~~~~~~~~

Bubble flow control replaces hop-numbered VCs on the rings. A packet entering
a ring needs room for two packets (10 flits) in the counter of its out VC, and
a packet already on the ring needs room for one (5 flits). A packet continues
on a ring only when it arrived on that ring, leaves through the opposite port
of the same ring (``local_a1`` to ``local_a0``, for example) and keeps its VC.
Every other packet that leaves on a ring port is entering, and packets to a
terminal or global port need 5 flits. The rule is ``needs_two_packets`` in
``gsw_pkg``.

Some examples:

* ``local_a1`` VC1 to ``local_a0`` VC1 continues and needs 5 in the VC1
  counter.
* ``local_a1`` VC0 falling back to ``local_a0`` VC1 changes VC. It enters
  the escape ring and needs all 10 slots of the VC1 region.
* ``term0`` VC0 to ``local_b0`` VC0 enters ring B and needs 10 in the shared
  pool.
* ``local_a1`` VC1 to ``local_b0`` VC1 changes rings and needs 10.

Each escape region holds exactly two packets and is never shared, so an
entering escape packet needs the whole region free and always leaves room for
one packet behind it. That free packet is the bubble that keeps the escape
ring moving.

Entry pause
~~~~~~~~~~~

The bubble rule alone lets an entering packet starve. When continuing packets
keep arriving for the same out VC, each packet's worth of freed room (5 flits)
is taken by the next continuing packet, and the region never shows the 10 free
flits that the entering packet waits for. The allocator therefore pauses
continuing traffic into a region once an entering packet has waited too long.

For each ring output (``local_a0``, ``local_a1``, ``local_b0``, ``local_b1``)
and each of its three regions, the allocator keeps an entry wait counter, an
idle counter, a pause bit, a pause timer and a turn bit for continuing
traffic. A request is waiting to enter the region when it is valid, is not a
drain, goes to that output on a VC of that region, is entering by the bubble
rule, and the region's counter held fewer than 10 flits at the last edge.
That last condition is a registered flag of the count alone, so an entering
request at an output that is only busy with another grant, or closed for one
cycle after it, is not waiting and takes its turn in the round robin. Whether
the request's input is free or busy does not matter.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event, at a clock edge
     - Effect
   * - a request of any input was waiting to enter in the cycle
     - the wait counter counts up, stopping at 32
   * - an entering request for the region was present in the cycle, with
       or without room
     - the idle counter returns to 0
   * - no entering request for the region was present, 8 cycles in a row
       (``ENTRY_IDLE_LIMIT``)
     - the wait counter returns to 0 and a pause ends
   * - a request is waiting, the wait counter has reached 31 or more, and
       no turn is owed to continuing traffic
     - the pause begins (the 32nd waiting cycle, ``ENTRY_WAIT_LIMIT``) and
       its timer starts from 0
   * - an entering packet was granted into the region at the previous edge
     - the pause ends and the wait counter returns to 0
   * - during a pause, a credit for the region is counted
     - the pause timer returns to 0
   * - during a pause, 64 cycles (``ENTRY_PAUSE_LIMIT``) pass without such a credit
     - the pause ends and the wait counter restarts at 24
   * - a pause ends, for any of the reasons above
     - a turn is owed to continuing traffic, and no pause begins until a
       continuing packet has been granted into the region (seen at the edge
       after its grant, from the registered grant)
   * - the output's counters are not loaded (Ready protocol)
     - every counter, the pause and the turn of that output return to 0

While a pause lasts, a continuing request for that output and region is not
eligible, even when the region has room, so the next 10 free flits go to an
entering packet. An entering request that has its 10 flits but loses the
round robin for a while is not waiting, yet it keeps the pause alive, since
the idle counter looks only at whether such a request is present. The pause
acts on the allocator's own eligibility flag, not on the room levels
broadcast to route selection, so it never moves a packet to another VC. Drains are never paused and never counted. Reset clears all
counters, pause bits and turns. Packets queued at a port that is disabled in
``CTRL`` still drain and request like any others, so they wait and pause as
entering or continuing packets do.

For example, ``term0`` VC1 waits to enter ring A on ``local_a0`` behind a
stream of ``local_a1`` VC1 packets that continue on ``local_a0``. After 32
waiting cycles the continuing stream is held. The downstream tile drains the
two packets that it holds in about 25 cycles (two packets and the credit
return), the region shows 10 free flits, and the ``term0`` packet is granted.
The pause ends at the next edge, and the next continuing packet goes as soon
as the region has 5 free flits. A second entering packet starts its wait
from 0 and can pause the stream again only after that continuing packet has
been granted. A downstream that drains slowly keeps the pause alive with each
credit, however slow, until the 10 flits are free.

Both kinds of traffic therefore have a bound:

* An entering packet at the head of its VC waits at most 32 waiting cycles,
  then at most one continuing packet's grant, and then the time for the
  downstream to free 10 flits of the region. Each pause admits one entering
  packet, so with several entering inputs each waits at most one pause per
  input ahead of it in the round robin.
* A continuing packet whose region has room is held by at most one pause for
  each continuing VC into the region: one for an escape region, and two for
  the shared pool, where VC0 and VC2 of the same input both continue. A pause
  lasts until the region has 10 free flits and an entering packet is granted,
  or until 64 cycles pass without a credit. The count only rises during a
  pause, so a pause lasts at most 10 credit gaps of up to 63 cycles each plus
  the grant, about 640 cycles, and much less with a downstream that drains
  (about 25 cycles in the example above). Between pauses the continuing
  packet competes only in the ordinary round robin of its input (at most
  three other VCs) and its output (at most seven other inputs), each of
  which takes one packet (5 cycles) ahead of it.

The idle counter is there for adaptive packets. A VC0 head whose candidates
alternate between a shared pool and an escape region requests each of them
only in some cycles, and without it each gap would clear the other region's
wait counter. With it, both regions keep counting and both can pause.

A pause cannot deadlock a ring. It ends once 64 cycles pass without a credit
for its region, which is what a region that can no longer drain looks like,
and the continuing traffic then has its turn before the next pause. If every
tile of a ring holds one continuing packet in each region and has an
entering packet waiting, every tile pauses, nothing drains, and after 64
cycles every tile forwards one continuing packet. The ring then moves one hop
in about every 72 cycles until continuing packets leave it, which is slow but
never stops. The pause state is held in registers and reaches the
continuing-room flag through its next-state logic, and the entering grant
that ends a pause is taken from the registered grant, so grant, decrement and
bubble compare still close in one cycle and that loop gains no gate. The
pause is not visible at the tile's ports or registers, apart from the order
of grants that it changes.

Route entries and route selection
---------------------------------

A route entry is a 64-bit word with a valid bit and, for each phase, a mask of
minimal candidate outputs and one escape output. The bit layout is in
:doc:`interface`.

Each head does exactly one lookup, when it arrives. The entry's fields for the
packet's phase (valid, candidate mask, escape port) are kept with the packet
in its VC's route FIFO. Route selection runs every cycle on the FIFO head and
the room levels that the top broadcasts, and the result is registered in the
VC's request register:

* A packet on an escape VC goes to the escape output of its phase.
* A packet on an adaptive VC may take any candidate whose output is ready and
  whose shared pool covers the need (``room_two`` when the move enters a
  ring, otherwise ``room_one``). Among the eligible candidates we take the
  lowest port number at or after a rotating pointer of the VC, and the
  pointer moves past the port after each grant of that VC.
* When no candidate is eligible, or the mask is empty, the packet falls back
  to the escape output and escape VC of its phase.
* A packet whose entry has the valid bit clear raises a drain request. The
  allocator grants it without an output, the queue reads it out and returns
  its five credits, nothing is sent, and the event is counted.

Since selection is redone every cycle, an adaptive packet that lost
arbitration can move to another candidate or to escape in the next cycle.

Head-flit pipeline
------------------

The table counts clock edges from the one that captures the head in the link
input register.

.. list-table::
   :header-rows: 1
   :widths: 8 17 75

   * - Edge
     - Level
     - Action
   * - 1
     - partition
     - Head captured in the link input register. If its region has room, the
       register drives ``lookup_valid`` and ``lookup_dest`` to the top in the
       same cycle.
   * - 2
     - top, partition
     - Route-table arbiter launches the SRAM read and registers
       ``lookup_ack``. The partition writes the head into the queue and links
       it into its VC list. A head that lost arbitration waits in the
       input's pending lookup register.
   * - 3
     - partition
     - Route selection on the table's read data, result in the VC's request
       register.
   * - 4
     - top
     - Allocation, counter decrement and room compare. Grant registered.
   * - 5
     - partition
     - Queue read launched from the granted VC's head pointer.
   * - 6
     - partition
     - Flit registered at the crossbar-facing edge (``xbar_in``).
   * - 7
     - top
     - Crossbar output register (``xbar_out``).
   * - 8
     - partition
     - Link output register drives the ``tx`` pins.

Without contention a head leaves eight cycles after it arrived. Four heads
that meet on one route table in one cycle are served in round-robin order
with waits of 0, 1, 2 and 3 cycles. The last one leaves after 11 cycles,
which is the limit. Body flits follow one per cycle. Reads trail writes by at
least three cycles because the five flits arrive in consecutive cycles, and
this lead is why a packet must not have gaps (see the input queue below).

Allocator
---------

The allocator closes grant, counter decrement and the bubble compare for
every output in one cycle, because a count that lags by a cycle could let two
grants take the same bubble. Each input VC with a packet at its head raises
its own request (out port, out VC, or drain). A single request per input
would stall behind a blocked head and cap uniform random traffic near 0.62,
below the 0.7 that the tile must carry.

A request is eligible when its input is free and, unless it is a drain, its
output is free, ready, and the out VC's counter holds 10 flits (entering a
ring) or 5 (otherwise). Stage 1 picks one eligible VC per input, round robin.
Stage 2 picks, for each output, one of the inputs whose stage 1 pick targets
it, round robin. A drain pick is granted directly.

A grant is registered together with the decrement of 5, and the next cycle's
compare sees the new count. The input and the output stay busy for five
cycles. Each round-robin pointer moves past its winner one cycle after the
grant, loaded from the registered grant (``grant_valid`` and ``grant_vc`` for
an input's VC arbiter, the registered winner for an output's input arbiter),
so the pointer update is not part of the one-cycle loop. The order of grants
is the same as with an update at the grant edge, because in the cycle after a
grant the input is not free and the output is closed, and neither arbiter sees
a request. An input's next packet can be granted at the edge that launches the
current tail's read, and back-to-back packets leave no gap on the output.
Credit returns reach their counter two cycles after the ``P_tx_credit`` pin,
and a counter that is full clamps and sets a sticky error bit. The
``room_one``, ``room_two`` and ``output_ready`` flags of each output are
registered and broadcast to all four partitions for route selection.

Input queue
-----------

Each input has one queue of ``QUEUE_DEPTH`` flit slots in two
``fakeregfile_128x64`` SRAMs side by side (128 bits wide). Packets are held as
flit-granular linked lists. Every slot has a next pointer in flops, each VC
has a head, a tail and a count, and free slots form a free list through the
same pointers. At most one slot is taken and one released per cycle. Head and
tail bits are not stored, because the position in the packet gives them, and
the list gives the VC.

The queue is split into the same three regions as the upstream counters: 10
slots for VC1, 10 for VC3 and ``QUEUE_DEPTH - 20`` shared by VC0 and VC2. The
input stage opens a packet only when the head's region has room for all five
flits. A body flit therefore always finds a slot, and the queue holds at most
``QUEUE_DEPTH`` flits.

``QUEUE_DEPTH`` is 115. The SRAMs have 128 rows and the requirement allows
64 to 128 flits. The depth must be a multiple of 5 because grants take room in
steps of 5, and any remainder in the shared pool could not be granted, so the
legal range is 65 to 125. The depth was chosen to bring the placed partition
nearest to its planned 24,000 cells: 125 placed 25,270 cells and 115 placed
23,646 (runs/qdepth.rst). 115 gives a shared pool of 95 slots (19 packets).

The input stage also checks framing. A malformed packet is completed to five
flits with zero filler so that the linked list is never read past a written
slot, and exactly five credits return for every head accepted with room. The
exact outcome of each framing fault is in :doc:`interface`.

Route FIFOs
-----------

The result of each lookup is stored per packet in a FIFO for its VC: a valid
bit, the 8-bit candidate mask and the 3-bit escape port of the packet's phase.
The FIFOs are 19 deep for VC0 and VC2 (the shared region holds at most 19
packets, all possibly on one VC) and 2 deep for VC1 and VC3. When a FIFO is
empty, the table's read data bypasses it into route selection.

Crossbar
--------

The crossbar is eight 8:1 multiplexers of 133 bits (valid, head, tail, VC and
128 data bits) with a registered output. An output's select is its grant
delayed by two cycles and held for five. An output with no select sends
``valid`` 0. The link output register regenerates head and tail from the
position in the packet and sends the granted out VC.

Route tables
------------

``u_rt_west`` serves inputs 0, 1, 6 and 7 (terminal and global pairs) and
``u_rt_east`` serves inputs 2 to 5 (ring A and ring B). Each table is one
``fakeram_256x64`` and does one access per cycle. The order of use is fixed:

#. After reset both tables write zero to entries 0 to 255, one per cycle, for
   256 cycles. Lookups and configuration commands wait.
#. Lookups, round robin among the table's four inputs. An input acknowledged
   at the last edge is skipped for one cycle.
#. A configuration command (read or write through ``TABLE_CMD``) takes the
   table in a cycle with no eligible lookup.

Read data is valid in the cycle after the launch. An SRAM keeps its contents
through reset. The clear makes every entry invalid before the ports can be
enabled.

Reset
-----

``rst_n`` is synchronous and active low. The top registers it once and every
partition registers that copy once more. The partitions leave reset one
cycle after the top. No register has an asynchronous reset, since the ASAP7
scan flops have none. Reset empties every queue, clears the counters, enables,
error bits, event counts, staging register and pointers, and drops every flit
presented during it without a credit. The route tables are not reset but
cleared afterwards.

The tile has one clock domain and ``rst_n`` is its only reset. There is
therefore no reset of one domain alone and no transfer between clocks to test
a reset against. The testbench resets the tile in mid-traffic, at the minimum
length from a random start state, and in each cycle of a packet's transfer on
a link.

The minimum reset length is 8 cycles low at the pin. Our registers need 3
(two reset register stages and the edge that clears them), and our
``P_rx_ready`` is low from the third edge of reset. A tile can be reset alone
while its neighbours run. The neighbours learn of it through the ready
protocol below, whatever state either ready bit is in when the reset begins,
so the length is not what protects their queues. After reset our counters for
an output stay at 0 until the neighbour has shown an empty queue with a rise
of its ready, so we never count on room that the neighbour may still fill
with our old flits.

A reset of the tile alone loses the packets held in it and in flight to it.
The neighbours stop sending while our ready is low, reload their counters when
it rises, and keep their own ready low until their queues have drained.

Let edge R be the first rising edge that samples ``rst_n`` high. The AHB-Lite
port accepts an address phase sampled at edge R + 1, which is an access in the
first cycle after reset. A link port accepts its first flit in the first cycle
in which its ``P_rx_ready`` is 1, other than a notice. That needs the table clear to have ended
(256 cycles) and the port to be enabled, so with ``CTRL`` written early a link
port accepts no earlier than about 258 cycles after edge R.

Ready protocol
--------------

Each direction of a link has a ready bit. Our ``P_rx_ready`` tells the
upstream that this input is enabled, holds none of its flits and owes it no
credit, so the upstream may load its three counters for our input to full.
The upstream stops granting to the link while our ready is low. Two things
must hold for the counters to stay exact:

* Every rise of ``P_rx_ready`` comes after every flit that the upstream sent
  before it, with our queue empty and every credit sent.
* An upstream loads full counters only on a rise that came after its own last
  reset, so it never counts on room that may still hold flits it sent
  before that reset.

The first is the quiet time and the empty condition. For the second, an
upstream loads its counters only when its registered ready has been low at
least once since its reset and has then been high for two consecutive
samples. Only samples of the pin count, and the first register is not reset,
so a register's reset value is never taken for a low. Any low sample unloads
the counters again, and the next load needs a new low and two high
samples. A neighbour that was reset must therefore see our ready fall and
rise again. Our reset lowers our ready, which reaches the neighbour as a fall
when our ready was high. When it was already low (our queue still held the
neighbour's flits, the quiet time ran, or the port was disabled), there is no
fall to see, so we send a notice instead: ready high for exactly one cycle.
The fall that ends the notice makes the neighbour lower its own ready, and it
raises it again once its queue holds none of our flits. The upstream never
loads on a notice, because a notice is high for one sample only.

Our ``P_rx_ready`` follows these rules:

* It falls when the port is disabled, and at the edge after the port's
  registered ``P_tx_ready`` falls, which includes the fall at the end of a
  neighbour's notice. A fall of the registered ``P_tx_ready`` also restarts
  the quiet time when our ready is already low, and it wins over a rise in
  the same cycle.
* It rises when the port is enabled, at least 16 cycles
  (``READY_QUIET_CYCLES``) have passed since it fell, since the registered
  ``P_tx_ready`` last fell, since a notice or since reset, the registered
  ``P_tx_ready`` has been low at least once since reset, the queue is empty
  with no packet open in the input stage, and every credit has been sent.
* It pulses high for one cycle as a notice when it is low, the quiet time has
  passed, and the registered ``P_tx_ready`` has been high in every sample
  since reset. This does not depend on the port's enable. A notice repeats
  every 17 cycles until the registered ``P_tx_ready`` is seen low, and no
  flit is accepted in its cycle.
* Flits are still accepted after a fall until the quiet time has passed, so
  a packet that the upstream started before it saw the fall is stored whole.
  A fall of the registered ``P_tx_ready`` during the quiet time restarts it,
  and one in any but its last cycle also moves the window's end. A
  neighbour that lowers its ready on seeing ours fall does exactly that,
  which keeps the window open a few cycles longer. The link rules need only the first 16.
  Outside that window, while it is low (in reset, after reset until the
  first rise, after a notice), presented flits are ignored and an open packet
  is completed with filler. Queued packets drain normally with their credits.

The 16 cycles cover a packet that the upstream granted just before it saw our
ready fall. Its ``P_tx_ready`` register pair passes the fall to the allocator
at the second edge after our pin, the last grant can be registered at that
same edge, and the tail reaches our pins 8 edges later, in the 11th cycle
after our ready fell. Two register stages in each direction of the link add
4 cycles, which still fits in 16, so that packet is taken in the window and
the rise that follows waits until it has drained. The condition on an empty queue and sent
credits makes the reload exact, because the upstream then has no flits in
our queue and no credit on the way.

On the sending side, ``P_tx_ready`` is registered at the partition's link
edge and again in the allocator, one register more than the credit path.
After reset an output's counters are 0. They load to full at the edge at
which the registered ready has been high for two samples after a low one
since reset, so a rising ready reloads the counters after every credit sent
before it, and neither a notice nor a ready that stayed high through our
reset loads them. Credits for an output count only while its counters are
loaded, and nothing is granted to it while they are not or while its
registered ready is low. A packet that is being sent when ready falls is
finished.

``CTRL`` opens and closes a port's input only. Output p keeps sending while
its counters are loaded, also while input p is disabled. After a reset with
port p disabled, output p loads its counters as any output does, through the
notice of a disabled port if the neighbour's ready stayed high.

Some cases that the ring model and the testbench cover:

* We are reset while our ready is low because our queue holds packets for a
  blocked output, and the neighbour holds 10 of our flits in its VC1 region.
  Its ready stays high, so 16 cycles after reset we send a notice. The
  neighbour lowers its ready and keeps it low until its VC1 region has
  drained, and only then do our counters load.
* The neighbour is reset while its ready is already low and ours is high
  with its flits in our queue. The neighbour sends a notice, our ready falls,
  and it rises again only when our queue is empty. The neighbour loads its
  counters on that rise and sends nothing before it.
* The neighbour lowers its ready in the cycle in which ours would rise. Ours
  stays low and waits 16 more cycles.

Clocking and test
-----------------

``clk`` runs at 1.0 GHz in ``func`` and 100 MHz in ``shift``. The wide data
registers (link input data, ``xbar_in``, ``xbar_out``, link output data and
the staging register) are clocked through ``gsw_clock_gate``, a wrapper of
``ICGx1_ASAP7_75t_R`` whose enable is the register's load condition and whose
test enable is ``scan_en``.

Every register is scanned. Each partition has 8 chains and the top 4 of its
own, each at most about 650 flops and each inside one level. That makes 36
chains at the tile's scan ports. Partition k's chains are on bits
``[8k+7:8k]`` in the order ``u_pair_term``, ``u_pair_ring_a``,
``u_pair_ring_b``, ``u_pair_global``, and the top's on ``[35:32]``. A chain
of 650 flops shifts in 6.5 us at 100 MHz. Sign-off holds ``scan_en`` at 0 in
``func`` and at 1 in ``shift``. The flow leaves it free so that hold repair
sees the scan paths through the clock gates.

Synthesis maps every register to ``SDFHx1`` with ``SE`` and ``SI`` tied low,
so its netlist equals the RTL. The floorplan moves ``SE`` to ``scan_en``.
After global placement each level's flops are cut into vertical stripes of
equal count, one chain a stripe, and each stripe is walked from north to
south in bands of 2.16 um, west to east and back. Every scan port gets a
buffer of its own. ``SDFHx1`` has only ``QN``, so the data inverts at every
stage of a chain. The chain order is written to ``scan_chains.txt`` in each
level's build folder. The copies in ``runs/scan_chains_port_pair.txt`` and
``runs/scan_chains_group_switch.txt`` come from run signoff-1.

Floorplan and clocking
----------------------

Every figure in this section is an estimate from the planning numbers. The
first synthesis and placement replace them.

Measured at first synthesis and placement: see ``runs/``.

Partition outline
~~~~~~~~~~~~~~~~~

.. list-table:: Partition area (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Content
     - Area (um2)
   * - 3,700 flops as ``SDFHx1`` (1.35 x 0.27 um)
     - 1,350
   * - 20,000 other cells
     - 1,850
   * - Four ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 1,124
   * - Port buffers, hold buffers, taps and clock tree
     - 800
   * - Placed total
     - about 5,100

At 54% utilization the core needs 5,100 / 0.54 = 9,450 um2, so we plan about
9,500 um2. A height of 200 rows of 0.27 um (54 um) gives a width of about
176 um, long enough for the 548 link pins on one edge and about 800
crossbar-facing pins on the other. With the port and hold buffers the
partition is nearer 27,000 cells than 24,000. ``QUEUE_DEPTH`` is the knob
that trims it, and the outline becomes fixed at RTL freeze.

In the master, link pins lie on the south edge and crossbar-facing pins on
the north edge in M5, with port 0 in the west half and port 1 in the east
half. Each queue pair sits in the middle band of its half, the two SRAMs
facing each other (MY and R0) across the queue logic, with the input
registers below and the crossbar registers above. The clock pin is on the
north edge at the east corner. After mirroring, the four partition clock
pins meet near the die centre.

The allocator's pins of both ports (requests, grants, credits, ready and
events) and the broadcast room and ready bits sit at the same east corner,
in a 24 um span beside the clock pin, so that they too meet at the die
centre, where the allocator is placed. The first top placement, with the
requests spread along each partition's edge, missed setup by 313 ps on
request paths that crossed up to 170 um of the strip. The route-table
read data stays at the middle of the north edge, and each port's lookup
pins and crossbar bits follow in its own half.

Strip height
~~~~~~~~~~~~

The partitions own M1 to M6 and the top's M7 runs north and south, so every
east-west top wire in the strip between the partition rows runs on M4
(0.048 um pitch) or M6 (0.064 um pitch). That gives 20.8 + 15.6 = 36.5
tracks per um of strip height, of which 75% are usable after the global
router's 0.25 layer adjustment.

The wire count at the crossbar's west face comes from the two west
partitions (four ports):

.. list-table:: Wires at the crossbar's west face (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Wires
   * - ``xbar_in`` and ``xbar_out``, 4 ports x 266
     - 1,064
   * - Requests, grants, credits and ready, 4 ports x 35
     - 140
   * - ``room_one``, ``room_two``, ``output_ready``, 2 partitions x 24
     - 48
   * - Total
     - about 1,250

A 48 um strip has 1,312 usable tracks, a 95% load that would not route. A
70 um strip has 2,552 tracks and 1,914 usable, a 65% load, or about 70% once
the top's own supply straps and the pin access near the partition edges are
taken off. We plan 70 um. The route tables sit at the strip's west and east
ends, clear of the crossbar buses, next to the partitions they serve, and the
crossbar and allocator sit at the centre.

Die outline
~~~~~~~~~~~

.. list-table:: Die size (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Contribution
     - Width (um)
     - Height (um)
   * - Two partitions
     - 2 x 176
     - 2 x 54
   * - Channel between west and east partitions
     - 12
     -
   * - Strip between the rows
     -
     - 70
   * - Margins to the die edge, 2 um each side
     - 4
     - 4
   * - Die
     - 368
     - 182

The die is about twice as wide as tall, as required. The instances are placed
as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Instance
     - Place
     - Orientation of the master
   * - ``u_pair_term``
     - SW
     - R0 (link edge south)
   * - ``u_pair_ring_b``
     - SE
     - MY
   * - ``u_pair_global``
     - NW
     - MX
   * - ``u_pair_ring_a``
     - NE
     - R180

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from commit 44e780d on. It last changed in commit 0260195,
where the configuration port's ``STATUS`` read started sampling ``rx_ready``
in a register. From here on an RTL change needs a reason from a report, a
review or a failing test, and is recorded with it in ``runs/``.

The outlines below are the goals that the flow now builds to. The partition
core is sized from the synthesized area with 16% of growth, which is what the
first routed partition grew by (``runs/first_route.rst``), so the routed
partition fills 54% of its core.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size (um)
     - Area (um2)
   * - Partition die (``port_pair``)
     - 170.208 x 52.920
     - 9,007
   * - Partition core
     - 169.344 x 51.840
     - 8,779
   * - Tile die (``group_switch``)
     - 354.996 x 178.470
     - 63,356
   * - Strip between the partition rows
     - 70.0 high
     -
   * - Channel between west and east partitions
     - 11.952 wide
     -

The tile is 1.99 times as wide as it is tall. The four partitions take
36,030 um2, or 57% of the die.

Clock insertion and OCV
~~~~~~~~~~~~~~~~~~~~~~~

The top trunk runs from ``clk`` at mid-west along the strip's centre to a tap
near the die centre, then in four equal branches to the partition clock pins.
The top's own tree starts at the same tap. Partition flops, queue SRAMs, and
top registers with the route tables would sit at three tree depths. To keep
them within one spread, the SRAM clock pins are hung on the register tree
rather than on a separate macro tree.

As built, the partition's tree is made by the tree builder from the clock pin
(clusters of 12 sinks within 20 um, LVT buffers ``BUFx8`` to ``BUFx16f``).
The queue SRAMs' clock pins are taken off before the build, and each then
gets a copy of the nearest ungated leaf buffer, placed beside the pin on the
leaf's own input net. The builder takes the pin as its root and places its
root buffers near the middle, about 120 um of wire from the pin at the north
edge's east corner, so a ``BUFx16f`` entry buffer goes midway between the pin
and those roots and splits the wire in two. The partition publishes its mean
register arrival from ``clk``, measured with no driver on the pin, as its
clock latency.

At the top, the builder first makes the register tree from the ``clk`` port.
Each route table lies up to 100 um beyond the nearest leaf, at the strip's
end, and gets a chain of ``BUFx16f`` buffers of its own, at most 60 um
apart, the first beside a tree buffer and the last 3 um in front of the
table's clock pin. The chain is tried from each tree net on the way up from
the nearest leaf to the tree's root and kept on the lowest one from which
the table is no later than the registers' mean, or else on the one that
gives the earliest table. A trunk of ``BUFx24``
buffers 60 um apart then runs from the port to a tap at the die centre, and
the register tree's roots move onto the tap. Where a clock buffer drives
eight or more buffers over more than 40 um, its leaf buffers take
``BUFx8``, so that the wide net sees a small load. Each partition clock pin
gets a ``BUFx24`` branch from the tap, since the pin carries up to 60 um of
the partition's own wire to its entry buffer. Delay buffers then balance
the two sides. A partition's registers are taken
at its clock pin's arrival, midway between early and late as the top's mean
and the published latency are, plus that latency. While the top registers'
mean arrival is more than 8 ps under the latest partition, a ``BUFx12f`` goes between
the tap and the register tree. Then each partition that is more than 8 ps
early gets ``BUFx2`` buffers ahead of its branch buffer, and each route
table that is more than 6 ps early gets them ahead of its chain. Neither
side is revisited, so the two never chase each other. The builder's repeater on the
old wire from the port to the tree's root is removed once the root hangs on
the tap, since it would send the root's wire back towards the port. The
top's clock nets route on M4 to M7, where the tree's estimate (M5) holds.

The placement estimate still misses part of the routed tree (about 50 ps at
the top's register leaves at global route). So the routing ECO balances once
more on the extracted parasitics, with the same rule: ``BUFx12f`` buffers at
the tap when the top registers are early, ``BUFx2`` buffers ahead of a branch
buffer when a partition is early, to within 4 ps at SS. The partition's timing model
carries its insertion delay as a clock tree path on ``clk``, which counts
only once clocks are propagated, so before the tree both levels are timed
with ideal clocks on equal terms.

.. list-table:: Clock targets at SS (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Target
   * - ``clk`` pin to partition clock pins
     - about 150 ps
   * - Inside a partition
     - about 220 ps
   * - Every sink
     - 370 ps +- 40 ps
   * - Port registers
     - within 25 ps of the mean
   * - Insertion cap
     - 595 ps
   * - Skew cap
     - 100 ps

The latest sink at 410 ps leaves 185 ps under the cap, and the 80 ps spread
leaves 20 ps under the skew cap. The insertion cap matches the neighbouring
tiles, but our insertion is lower, and the die aligns the mean arrivals
(see :doc:`integration`). The 5% derate acts on the clock paths below their
common point. For a path between levels the common point is the tap, and
about 250 ps lies below it on each side, so OCV costs about
0.05 x (250 + 250) = 25 ps.

Timing budgets
~~~~~~~~~~~~~~

At SS, ``SDFHx1`` takes about 104 ps from clock to output and 37 ps of setup.

.. list-table:: Path budgets at SS (estimate)
   :header-rows: 1
   :widths: 55 15 15 15

   * - Term
     - Inside a level (ps)
     - Between levels (ps)
     - From a route table (ps)
   * - Period
     - 1,000
     - 1,000
     - 1,000
   * - Launch (clock to output or SRAM read)
     - -104
     - -104
     - -240
   * - Capture setup
     - -37
     - -37
     - -37
   * - Setup uncertainty
     - -30
     - -30
     - -30
   * - OCV
     - -25
     - -25
     - -25
   * - Planned spread of the sink groups
     -
     - -80
     - -80
   * - Left before the 5% data derate
     - 804
     - 724
     - 588
   * - Logic and wire (divided by 1.05)
     - 766
     - 690
     - 560

The SRAMs have typical views only, so they take a 10% derate (read data in
240 ps, setup and hold 55 ps). Route selection on the route table's read data
is the tightest path, estimated at about 710 ps from the SRAM clock pin, or
470 ps after the read, which leaves about 90 ps against its 560 ps. The SRAM
inputs need about 60 to 100 ps of added delay at FF to meet the SRAM hold,
since a flop's clock to output at FF does not cover 55 ps of hold plus 10 ps
of uncertainty and the spread between sink groups.

A link input has 1,000 - 550 - 37 - 30 = 383 ps inside the tile after the
global budget, less the derates. The link input register therefore sits at
the link edge with only the port buffer in front of it. The route request and the
allocator request feed top logic in the cycle they leave the partition, and
every other crossing runs flop to flop.

``rst_n`` and the scan ports get the AHB-Lite budget of 500 ps, because they
come from the same die logic at mid-west (the reset synchronizer and the test
controller, both on ``clk``) and ``rst_n`` is registered on entry next to its
pin. The same budgets are kept in ``shift``, where they are small beside the
10 ns period. ``scan_en`` is held by case analysis in both sign-off modes and
is left free in the flow.

IR drop
~~~~~~~

The static IR-drop limit is 3% per rail at SS, 18.9 mV at 0.63 V. The drops
of the two levels add, so we share the limit out as 1.0% (6.3 mV) inside a
partition and 2.0% (12.6 mV) at the top. The top takes the larger share
because it carries the current of the whole tile from the M8 landing points
along the M7 straps to the partitions' M6 supply pins, while a partition's
current runs only from its M6 pins through M5 and M6 straps to the M1 and M2
rails over a 54 um high block.

.. list-table:: SRAM power at SS (as required)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - SRAM
     - Each (mW)
     - Count
     - Total (mW)
     - Current (mA)
   * - ``fakeregfile_128x64``
     - 2
     - 16
     - 32
     - 50.8
   * - ``fakeram_256x64``
     - 3
     - 2
     - 6
     - 9.5

A partition draws 8 mW (12.7 mA) for its four SRAMs. The logic power comes
from the ``workload`` run's activity and is added when that run exists. The
tile is fed where the die's M8 rows cross its M7 straps, and
:doc:`integration` asks for rows of each net at most 10.8 um apart. The M7
straps then carry the tile's current at most 5.4 um to the nearest row,
which keeps the top's share of the drop near 1.2%.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

One hardened partition serves terminal, local and global ports, so its link
ports take the class that leaves the least time inside, the global one
(550 ps of external delay), plus under 10 ps of top wiring from the die edge
to the partition pin and 20 ps for the partition's own mean arrival, which may
sit that far from the flat mean. That gives 580 ps on every link input and
output. The top's own link budgets are those of each class (400, 450 and
550 ps).

The crossbar-facing ports are budgeted from the top's launch and capture. An
input delay is the top's launch (clock to output or SRAM read) plus its logic
and wire up to the partition pin. An output delay is the top's wire and logic
after the pin plus the capture setup. The derivation of each figure is kept
with the constraints (``constraints/README.rst``).

.. list-table:: Partition port budgets at SS (derived, not yet measured flat)
   :header-rows: 1
   :widths: 35 15 15 35

   * - Ports
     - Input (ps)
     - Output (ps)
     - Top side of the path
   * - Link ports, both ports of every instance
     - 580
     - 580
     - global class, the tightest, plus top wiring and latency spread
   * - ``xbar_out``, ``grant_*``, ``lookup_ack``, ``room_*``,
       ``output_ready``, ``port_enable``, ``rst_n``, ``strap_pair``
     - 300
     -
     - top flop (about 120) and up to 180 um of buffered wire
   * - ``lookup_entry``
     - 330
     -
     - SRAM read (240 with the derate) and about 90 of wire
   * - ``lookup_valid``, ``lookup_dest``
     -
     - 450
     - wire to the table, arbiter and index multiplexer, SRAM setup (55)
   * - ``request_*``
     -
     - 700
     - up to 170 um of wire, both round-robin stages, the credit compare and
       the grant register's setup
   * - ``xbar_in``, ``credit_*``, ``downstream_ready``, ``event_*``
     -
     - 600
     - wire to the strip centre, crossbar multiplexer or counter update, setup
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 600
     - 600
     - the tile's 500 and about 100 of wire from mid-west

The request and lookup budgets split one cycle of logic between the levels,
so they are the first to be checked by the flat timing run.

Reference model and protocol models
-----------------------------------

The Python reference model (``model/gsw_model.py``) runs the tile cycle by
cycle at the level of this specification: the head-flit pipeline, route-table
arbitration, route selection, the allocator with its counters, and a credit
and ready loop per output. It predicts the uniform random and permutation
throughput and the worst head latency, and its rules are the testbench's
scoreboard rules. Its own short tests check the sizes against ``gsw_pkg``
and the 8-cycle latency without contention.

Three Murphi models, run by ``make model``, check the credit, ready and
bubble protocol:

* The ring model holds tiles on one direction of one ring, with room counted
  in whole packets, a terminal input and output at every tile and a global
  loop-back at one tile. It checks that no counter exceeds the free room, no
  region overflows, packets of one flow stay in order and the ring does not
  deadlock. In its reset configurations every link also carries its other
  direction, a tile can be reset and a port disabled or enabled in any ready
  state, and a liveness property checks that every link can return to idle
  with loaded counters. Switches turn off the bubble rule, the quiet time,
  the two-sample load, the low seen since reset and the notice to show each
  check failing without them. It leaves out flit timing, the second ring and
  direction, and the other adaptive candidates.
* The allocator model runs one output's grant, decrement, credit return,
  counter load and notice cycle by cycle with the pipeline delays above, and
  checks that the count never exceeds the free room and never lags a grant.
* The pause model runs one ring-output region with one or two continuing VCs
  and checks the continuing bound of the entry pause.

.. list-table:: Model and bench results
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Required
     - Result
   * - Uniform random throughput (flits per port per cycle)
     - at least 0.7
     - see ``runs/``
   * - Permutation throughput
     - 1.0
     - see ``runs/``
   * - Worst head latency (cycles)
     - at most 11
     - see ``runs/``
   * - Ring model
     - no error
     - see ``runs/``
   * - Allocator model
     - no error
     - see ``runs/``

Open items
----------

None in the function of the tile. Entering packets were able to starve behind
continuing traffic before the entry pause was added (see the bubble rule).
