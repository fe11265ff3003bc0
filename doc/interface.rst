Interface
=========

This is what the tile ``group_switch`` shows at its pins and registers. Every
input is sampled and every output changes at the rising edge of ``clk``.
Edges are counted from a reference edge named in each rule, and "cycle n"
is the cycle that ends at edge n.

Ports
-----

Timing budgets are external delays at SS against the mean clock arrival, with
a minimum of 0 ps, a ``BUFx4_ASAP7_75t_R`` driver on inputs and a 10 fF load
on outputs.

.. list-table:: Budget classes
   :header-rows: 1
   :widths: 20 20 60

   * - Class
     - Budget
     - Ports
   * - terminal
     - 400 ps
     - ``term0_*``, ``term1_*``
   * - local
     - 450 ps
     - ``local_a0_*``, ``local_a1_*``, ``local_b0_*``, ``local_b1_*``
   * - global
     - 550 ps
     - ``global0_*``, ``global1_*``
   * - AHB-Lite
     - 500 ps
     - ``ahb_*``
   * - reset
     - 500 ps
     - ``rst_n``, in both modes
   * - scan
     - 500 ps
     - ``scan_in``, ``scan_out``, ``scan_en``, in both modes
   * - clock
     -
     - ``clk``

.. list-table:: Clock, reset and scan
   :header-rows: 1
   :widths: 18 8 8 50 16

   * - Name
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered on entry
     - reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in ``func`` and 1 in ``shift``
     - shift
   * - ``scan_in``
     - in
     - 36
     - chain inputs, ``[8k+7:8k]`` for partitions ``u_pair_term``,
       ``u_pair_ring_a``, ``u_pair_ring_b``, ``u_pair_global`` (k = 0 to 3),
       ``[35:32]`` for the top
     - shift
   * - ``scan_out``
     - out
     - 36
     - chain outputs, same order
     - shift

Each of the eight link ports has the signals below, with ``P`` one of the
prefixes ``term0``, ``term1``, ``local_a0``, ``local_a1``, ``local_b0``,
``local_b1``, ``global0``, ``global1`` (port numbers 0 to 7 in that order).
The budget class is the one of the prefix.

.. list-table:: Link port signals
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``P_rx_valid``
     - in
     - 1
     - a flit is presented
   * - ``P_rx_vc``
     - in
     - 2
     - VC of the flit
   * - ``P_rx_head``
     - in
     - 1
     - first flit of a packet
   * - ``P_rx_tail``
     - in
     - 1
     - last flit of a packet
   * - ``P_rx_data``
     - in
     - 128
     - flit data, destination in ``[7:0]`` of a head
   * - ``P_rx_credit``
     - out
     - 1
     - one slot of this input's queue was freed
   * - ``P_rx_credit_vc``
     - out
     - 2
     - VC of the freed slot's packet
   * - ``P_rx_ready``
     - out
     - 1
     - this input accepts flits (rules below)
   * - ``P_tx_valid``
     - out
     - 1
     - a flit is sent
   * - ``P_tx_vc``
     - out
     - 2
     - out VC of the packet
   * - ``P_tx_head``
     - out
     - 1
     - first flit of a packet
   * - ``P_tx_tail``
     - out
     - 1
     - last flit of a packet
   * - ``P_tx_data``
     - out
     - 128
     - flit data
   * - ``P_tx_credit``
     - in
     - 1
     - one downstream slot was freed
   * - ``P_tx_credit_vc``
     - in
     - 2
     - VC of the freed slot's packet
   * - ``P_tx_ready``
     - in
     - 1
     - the downstream input accepts flits

.. list-table:: AHB-Lite slave
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type, bit 1 marks a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - must be 2 (32 bits)
   * - ``ahb_hburst``
     - in
     - 3
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - the bus's previous transfer has completed
   * - ``ahb_hrdata``
     - out
     - 32
     - read data in the data phase of a read, 0 otherwise
   * - ``ahb_hreadyout``
     - out
     - 1
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

Link protocol
-------------

Packets and flits
~~~~~~~~~~~~~~~~~

A packet is five flits on one VC in five consecutive cycles, with
``P_rx_head`` on the first and ``P_rx_tail`` on the last. A flit is
presented when ``P_rx_valid`` is 1, and accepted only when ``P_rx_ready`` is
1 in the same cycle. A presented flit that is not accepted is ignored
completely (no write, no credit, no event).

A head is accepted with room when its VC's region of the queue has room for
five more flits. The regions are 10 slots for VC1, 10 for VC3 and 95 shared
by VC0 and VC2. A packet so opened is written in full, and its flits go out
as one packet on the output chosen by its route entry. The tile sends every
packet as five flits in five consecutive cycles with head and tail marked, on
the out VC that route selection chose, and may send packets back to back.

Credits
~~~~~~~

Every flit read out of an input queue returns one credit on ``P_rx_credit``,
with ``P_rx_credit_vc`` set to the VC the packet arrived on. The credit is on
the pins in the cycle after the flit's queue read, three cycles before the
flit leaves on its output. A port returns at most one credit per cycle. Exactly five credits return for every head
accepted with room, whatever happens to the packet afterwards. The cases are
listed under framing below.

On the send side the tile keeps three counters per output (VC1, VC3, and the
shared pool of VC0 and VC2), loaded to 10, 10 and 95 when the downstream's
ready rises (see Ready for the exact condition). A credit at the ``P_tx_credit`` pin reaches its counter two
cycles later. The tile starts a packet that enters a ring only when its
counter holds 10 flits, and every other packet when it holds 5, so seen from
the pins no region of the downstream ever holds more than its size.

Ready
~~~~~

``P_rx_ready`` follows these rules:

* It is 0 from the third edge of reset and for at least 16 cycles after
  reset ends.
* It falls at the second edge after the data phase of a ``CTRL`` write that
  clears the port's bit, and at the edge after the port's registered
  ``P_tx_ready`` falls (the link partner was reset or disabled, or ended a
  notice). A fall of the registered ``P_tx_ready`` in a cycle in which
  ``P_rx_ready`` would rise keeps it at 0.
* It rises at the next edge once all of these hold, whatever the port's own
  ``P_tx_ready``: the port is enabled, at least 16 cycles have passed since it
  fell, since the registered ``P_tx_ready`` last fell, since a notice or since
  reset ended, the registered ``P_tx_ready`` has been 0 at least once since
  reset, the port's queue is empty with no packet open, and every credit owed
  to the upstream has been sent. A ``CTRL`` write that sets the port's bit
  takes effect at the second edge after its data phase, so with the other
  conditions met ``P_rx_ready`` is 1 from the third cycle after the data
  phase.
* It is 1 for exactly one cycle, a notice, when it is 0, the 16 cycles have
  passed and the registered ``P_tx_ready`` has been 1 in every sample since
  reset. A notice is sent whether or not the port is enabled, repeats every
  17 cycles until the registered ``P_tx_ready`` is seen at 0, and accepts no
  flit.
* After a fall, other than the end of a notice, a flit presented while it
  is 0 is still accepted until the 16 cycles of the rise rule have passed.
  That is 16 cycles after the fall, or 17 after a later fall of the
  registered ``P_tx_ready`` that comes in any but the last cycle of the
  window. A packet that the upstream started before it saw the fall
  therefore arrives whole. Outside that window a flit presented while it is
  0 is ignored and an open packet is completed with filler. Queued packets
  still drain and return their credits.

An upstream must stop starting packets while ``P_rx_ready`` is 0, finish a
packet it has begun, and reload its counters to 10, 10 and 95 when
``P_rx_ready`` has been 1 for two consecutive cycles after a 0 seen since
its own reset. It must treat a notice (1 for one cycle) as a fall and never
reload on it. Credits sent while ``P_rx_ready`` is 0 belong to flits sent
before it fell.

On the send side, ``P_tx_ready`` is registered twice before the allocator
sees it, one register more than a credit. After reset the counters of every
output are 0, and they load to full only when the registered ``P_tx_ready``
has been 0 at least once since reset and then 1 in two consecutive samples.
Until then nothing is granted to the output and its credits are ignored.
Only samples of the pin count, since the first register is not reset, and
any sample at 0 unloads the counters again until the next 0 and two 1s. A
packet that is being sent when ``P_tx_ready`` falls is finished (all five
flits go out).

For a ``P_tx_ready`` that rises at the pin in cycle n and stays 1, the
counters load at the edge that ends cycle n + 2, so a waiting head can be on
the ``P_tx`` pins in cycle n + 8. A credit at the pin in cycle n + 1 or
earlier is ignored, and one in cycle n + 2 counts.

Framing and overflow
~~~~~~~~~~~~~~~~~~~~

The input stage writes every packet that it opens as exactly five flits. A
missing or foreign flit becomes a filler flit (data 0) at its position, and
the completed packet is routed and sent like any other. A framing event is
counted once for each malformed packet, at its first fault, and once for each
stray flit, except for the flits of a dropped packet, which are discarded
silently. In the examples H is a head, B a body, T a tail, and ``-`` a cycle
with no accepted flit.

.. list-table:: Framing outcomes for one input
   :header-rows: 1
   :widths: 18 22 36 10 14

   * - Case
     - Flits
     - Outcome
     - Credits
     - Events
   * - well formed
     - H B B B T
     - stored and sent
     - 5
     - none
   * - gap
     - H B - B B T
     - positions 0 to 4 are H, B, filler, B, B, and the late T is
       dropped as a stray
     - 5
     - 2 framing
   * - early head
     - H B B H' B B B T
     - first packet completed with filler at positions 3 and 4, and the
       packet of H' dropped whole up to the next head
     - 5 + 5 on the VC of H'
     - 1 framing
   * - missing tail
     - H B B B B
     - stored and sent as received, with the tail marked on output
     - 5
     - 1 framing
   * - early tail
     - H B T - -
     - filler at positions 3 and 4
     - 5
     - 1 framing
   * - body without head
     - B (no packet open)
     - dropped
     - 0
     - 1 framing per flit
   * - wrong VC
     - H on VC0, B on VC2, B B T
     - the body is written into the VC0 packet
     - 5 on VC0
     - 1 framing
   * - ready falls mid-packet, upstream finishes it
     - H B, then ``P_rx_ready`` 0, then B B T within 16 cycles of the fall
     - stored and sent
     - 5
     - none
   * - packet still open 16 cycles after ready fell
     - H B, then ``P_rx_ready`` 0 and no more flits
     - filler at positions 2 to 4, and flits presented after the 16
       cycles while ready is 0 are ignored
     - 5
     - 1 framing
   * - no room
     - H whose region lacks 5 slots
     - head and every non-head flit up to the next head are dropped
     - 0
     - 1 overflow
   * - invalid route
     - H whose route entry has bit 63 clear
     - the packet is read out and not sent
     - 5
     - 1 invalid route

The five credits of a dropped early head are owed and returned in cycles in
which no queue read returns a credit. A head dropped for lack of room returns
none, since an upstream that sent it without room already has a wrong count.
Because a head is only accepted with room for all five flits, a body flit
never finds the queue full.

Events set the port's bit in ``ERR`` and, for framing and invalid route,
increment the port's ``COUNT`` field. A framing, overflow or credit-overflow
event shows in ``ERR`` and ``COUNT`` from the second edge after the flit or
credit that causes it is sampled at the pins, and an invalid route from the
edge that ends the cycle of the packet's first credit.

Reset
-----

``rst_n`` must be held low for at least 8 consecutive cycles, synchronous to
``clk``. Let edge R be the first edge that samples ``rst_n`` high after a
reset.

* From the third edge of reset on, every ``P_tx_valid``, ``P_rx_credit`` and
  ``P_rx_ready`` is 0, and ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the
  second edge.
* Flits presented during reset are ignored and return no credit.
* An AHB-Lite address phase sampled at edge R or earlier is ignored (it
  completes with OKAY and has no effect, and read data is 0). An address phase
  sampled at edge R + 1, that is an access in the first cycle after reset,
  is accepted and completes normally.
* The route tables are cleared from edge R + 1 to edge R + 256, and
  ``STATUS[0]`` reads 1 until then.
* A link port accepts its first flit in the first cycle, other than a notice, in which its
  ``P_rx_ready`` is 1. That is never before the clear has ended and ``CTRL``
  enables the port, and never within 16 cycles of edge R.
* Counters for every output are 0 after reset and load to full only after
  the registered ``P_tx_ready`` has been seen at 0 and then at 1 in two
  consecutive samples (see Ready). A ``P_tx_ready`` that stays 1 through our
  reset loads nothing; the port's notice then makes the neighbour lower it.

Registers
---------

The slave accepts 32-bit accesses (``ahb_hsize`` 2) at word-aligned addresses.
An address phase is sampled when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are all 1. Sequential and non-sequential transfers are treated
alike. Every mapped access completes with OKAY and no wait state, except a
``TABLE_CMD`` write. An unmapped address (``0x01C``, or ``0x040`` and above),
a misaligned address or another size gets the two-cycle ERROR response
(``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 with
``ahb_hresp`` 1) and changes nothing. A write to a read-only register is
ignored with OKAY.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 14 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4753_0100
     - tile identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[7:0]`` port enable, bit p for port p. It opens and closes input p
       only, and output p keeps sending while its counters are loaded.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0001
     - ``[0]`` table clear busy, ``[15:8]`` ``P_rx_ready`` per port as it
       was one cycle earlier,
       ``[23:16]`` ``P_tx_ready`` per port as it was at the pin two cycles
       earlier, also in the first access after reset, since the first of
       its two registers is not reset
   * - 0x00C
     - ``ERR``
     - RW1C
     - 0
     - sticky per port: ``[7:0]`` framing, ``[15:8]`` invalid route,
       ``[23:16]`` input overflow, ``[31:24]`` credit overflow (by output)
   * - 0x010
     - ``STAGE_LO``
     - RW
     - 0
     - staging register ``[31:0]``
   * - 0x014
     - ``STAGE_HI``
     - RW
     - 0
     - staging register ``[63:32]``
   * - 0x018
     - ``TABLE_CMD``
     - WO, reads 0
     - 0
     - ``[7:0]`` index, ``[8]`` table (0 ``u_rt_west``, 1 ``u_rt_east``),
       ``[9]`` 1 write, 0 read
   * - 0x020 + 4p
     - ``COUNT[p]``
     - RO, a write clears
     - 0
     - ``[15:0]`` invalid-route packets, ``[31:16]`` framing events, each
       saturating at 0xFFFF

Unlisted bits read 0 and ignore writes. A port is enabled when its ``CTRL``
bit is 1 and the table clear has ended.

Route tables
~~~~~~~~~~~~

A ``TABLE_CMD`` write with bit 9 set writes ``STAGE_HI:STAGE_LO`` into the
entry. With bit 9 clear it reads the entry into ``STAGE_HI:STAGE_LO``. The
data phase of a ``TABLE_CMD`` write holds ``ahb_hreadyout`` at 0 until the
table access is done. That is at least 3 wait states, plus one for every
cycle in which the table is taken by its clear or by a lookup. For an address
phase sampled at edge A on a free table, the access is made at edge A + 2,
the staging register of a read is loaded at edge A + 3, and the transfer
completes at edge A + 4.

Inputs 0, 1, 6 and 7 look up ``u_rt_west`` and inputs 2 to 5 look up
``u_rt_east``. The table index is the head's ``data[7:0]``.

.. list-table:: Route entry (64 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[7:0]``
     - phase-0 minimal candidates, bit o for output port o
   * - ``[10:8]``
     - phase-0 escape output
   * - ``[23:16]``
     - phase-1 minimal candidates
   * - ``[26:24]``
     - phase-1 escape output
   * - ``[63]``
     - valid
   * - others
     - reserved, written as 0 and ignored

A packet on an escape VC goes to the escape output of its phase. An adaptive
packet goes to a candidate whose output is ready and has room, or else falls
back to the escape output on the escape VC of its phase. The out phase is 1
when the packet arrived in phase 1 or leaves on a global port. A packet whose
escape output is never ready waits at the head of its VC.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Four heads look up one route table in one cycle
     - Served one per cycle in round-robin order from a rotating pointer (table
       order 0, 1, 6, 7 for ``u_rt_west`` and 2, 3, 4, 5 for ``u_rt_east``).
       The waits are 0, 1, 2 and 3 cycles and the heads leave after 8, 9, 10
       and 11 cycles. Which head takes which wait depends on the pointer.
   * - A lookup and a ``TABLE_CMD`` access on one table
     - The lookup goes first. The command takes the table in the first cycle
       with no eligible lookup, and the AHB-Lite data phase waits.
   * - A ``TABLE_CMD`` access during the table clear
     - The command waits until the clear ends, then proceeds as above.
   * - A table write and a lookup of the same index
     - The table does one access per cycle. A lookup launched before the write
       reads the old entry, one launched after reads the new entry, and a
       packet keeps the entry it read.
   * - A grant and a credit on one counter in one cycle
     - Both apply: the counter changes by -5 + 1.
   * - A credit at a full counter, without a grant
     - The counter stays full and the output's credit-overflow bit in
       ``ERR`` is set.
   * - A credit while the output's counters are not loaded (registered ready
       0, or not yet loaded since reset)
     - Ignored, no error.
   * - The counters' load and a credit in one cycle
     - The counters load to full, and the credit is not added.
   * - Several inputs request one output, or one input has several eligible
       VCs
     - Round robin per input among its VCs, then round robin per output among
       the inputs.
   * - A queue read credit and an owed credit in one cycle
     - The read credit goes out, and the owed credit waits for a cycle without
       one.
   * - An ``ERR`` write of 1 and an event on the same bit
     - The bit stays set.
   * - A ``COUNT`` write and an event of that port in one cycle
     - The field reads 1 afterwards.
   * - A ``CTRL`` enable during the table clear
     - The port is enabled when the clear ends.
   * - A staging write and a ``TABLE_CMD`` read
     - They cannot meet, since the bus waits until the read has loaded the
       staging register.
