Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. R1 to
R15 are their findings. A second reading of the plan found R16 to R20. R27
to R30 are faults of the ready protocol and the entry pause found at the
tile's pins with neighbours that kept every link rule, and R31 to R40 come
from a reading of the repaired rules by a reader who had only the
requirements and the changed specification. R41 was found by the testbench's
window run. Every fix below is part of the
specification, and no requirement was eased.

Bench runs are named by their testbench run (``workload``, ``permutation``,
``reset``, ``ahb``, ``bubble``, ``fill``, ``framing``, ``enable``,
``ready``, ``starvation`` and the runs listed in ``tb/README.rst``). The
Murphi models are ``ring``, ``allocator`` and ``pause``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Escape regions on ring A all full, one queue with 10 shared slots free.
       A terminal packet enters on VC1 against that shared room, then a VC0
       grant takes the last shared slots, and no escape head can move.
     - Serious
     - Each escape VC has a private region of 10 slots, never shared, and is
       compared against that region only.
     - ``ring`` model, ``bubble`` at exactly 9 and 10 free escape slots
   * - R2
     - 15 escape packets on a ring of 16 packet buffers. A VC0 packet from
       ``local_a1`` falls back to VC1 on ``local_a0``, is judged continuing by
       port alone, and takes the last bubble.
     - Serious
     - Continuing means the same ring, direction and VC. The allocator
       request carries the input VC.
     - ``ring`` model, ``bubble`` with a VC0 to VC1 change on one ring
   * - R3
     - With one request per input, a head blocked on a busy output holds up
       the other VCs, and uniform random traffic stalls near 0.62.
     - Serious
     - A route entry and a request per VC, and a two-stage allocator that
       picks a VC per input, then an input per output.
     - reference model prediction, ``workload`` (``uniform_throughput``)
   * - R4
     - Four heads meet on ``u_rt_west`` under permutation traffic and wait 0
       to 3 cycles on a 10-cycle path, so the last leaves at 13.
     - Serious
     - An 8-cycle path (lookup driven from the input register, selection on
       the read data), so the worst head leaves at 11.
     - ``permutation`` (``head_latency_cycles``, four heads on one table)
   * - R5
     - A granted head followed by a five-cycle gap. The fixed read schedule
       reads body 1 at the edge it is written, through an unset pointer.
     - Serious
     - A packet's flits must come in five consecutive cycles. A gap is filled
       with filler and flagged.
     - ``framing``
   * - R6
     - Head, three bodies, then a head in the tail slot. The fifth read
       follows an unwritten pointer, frees a live slot and returns a surplus
       credit.
     - Serious
     - The open packet is completed with filler and flagged, the early head's
       packet is dropped with its five credits owed, and the list is never
       read past a written slot.
     - ``framing`` (early head, missing tail, body without head, slot count
       checked afterwards)
   * - R7
     - A tile is reset alone. Its held flits never return credits, and its
       counters restart full while the downstream still holds its flits, so
       a later credit overflows.
     - Serious
     - A ready bit in each direction. The upstream stops granting while it is
       low and reloads on its rise, counters clamp, and reset lasts at least
       8 cycles. Each port's first accepted cycle is specified.
     - ``reset`` (mid-traffic, minimum length, access in the first cycle
       after reset), ``ring`` model
   * - R8
     - A configured neighbour sends before software has written the route
       tables, and the entries still hold power-up bits, since reset does not
       clear an SRAM.
     - Serious
     - Both tables are cleared in 256 cycles after reset, entries carry a
       valid bit, ``P_rx_ready`` stays low until the port is enabled, and an
       invalid entry is drained and counted.
     - ``enable`` (traffic before enable), ``ahb`` (invalid entry)
   * - R9
     - A 48 um strip has 1,312 usable M4 and M6 tracks against about 1,250
       crossbar wires (95%), with route tables under the bus blocking M4.
     - Serious
     - A strip of about 70 um (about 70% load), route tables at its ends.
     - first top-level global route and its congestion map
   * - R10
     - The partition's 4,323 um2 in 8,505 um2 gives 50.8%, and port and hold
       buffers, taps and the tree bring it to 54.3 to 55.1%.
     - Serious
     - About 5,100 um2 placed in 9,500 um2 of core (176 x 54 um), die about
       368 x 182 um, buffers carried in the cell estimate.
     - cell count at first synthesis, utilization at first placement
   * - R11
     - The register-to-register budget was about 85 ps too generous.
     - Minor
     - 766 ps inside a level and 690 ps between levels.
     - flat timing at sign-off
   * - R12
     - A partition view written with ``set_driving_cell`` on ``clk`` adds
       about 25 ps per arc, more than the 20 ps latency match.
     - Minor
     - Views are written without it, one corner per session.
     - published latency against the flat figure
   * - R13
     - With ``scan_en`` held at 1 in the flow, clock gates pass no clock in
       timing and hold repair misses gated scan paths.
     - Minor
     - The flow leaves ``scan_en`` free, and only sign-off's ``shift`` mode
       holds it.
     - ``shift`` hold at sign-off, scan shift simulation
   * - R14
     - A spread of 370 +- 40 ps can put a port register more than 50 ps from
       the mean.
     - Minor
     - Port registers are placed within 25 ps of the mean.
     - ``make check-port-registers`` (flat, SS and FF), port budgets at sign-off
   * - R15
     - Two packets of room were asked only of escape VCs entering a ring, while
       the requirement asks it of every entering packet.
     - Minor
     - The rule applies to every VC.
     - ``ring`` model, ``bubble``
   * - R16
     - A tile reset alone reloads full credits while its neighbour's queue
       still holds the tile's old flits.
     - Serious
     - When a port's registered ``P_tx_ready`` falls, its ``P_rx_ready`` is
       held low until its queue is empty, all credits are sent and 16 cycles
       have passed.
     - ``ready``
   * - R17
     - A packet entering a ring needs 10 free flits, but continuing packets
       keep taking each freed 5, so the entering packet can wait without
       bound.
     - Serious
     - An entry pause. Once entering requests for a ring output and region
       have waited 32 cycles, continuing requests into that region are held
       until no entering request has waited for 8 cycles, or until 64 cycles
       pass without a credit for the region. Waiting counts whether or not
       the input is busy.
     - ``ring`` model (``ring_starvation``, ``ring_starvation_late``, and
       ``ring_no_entry_pause``, which still finds the unbounded wait),
       ``starvation``
   * - R18
     - The 370 ps insertion target does not match neighbours near 595 ps, and
       link ports have no skew budget, so links between tiles see the
       difference as skew.
     - Serious
     - The die delivers ``clk`` to the tile's pin so that the tile's mean sink
       arrival matches the neighbours'. The tile publishes its mean insertion
       from its ``clk`` pin, and the die adds the difference ahead of the pin.
     - clock report
   * - R19
     - A port disabled and quickly re-enabled reloads the upstream's credits
       while a granted packet is still on its way.
     - Serious
     - The rule of R16. ``P_rx_ready`` stays low at least 16 cycles, longer
       than a granted packet takes to arrive, and until the queue is empty.
     - ``ready``
   * - R20
     - A packet with a gap returns more credits than it was charged.
     - Serious
     - A malformed packet is completed with filler, and its flits beyond the
       fifth position are dropped without credit up to the next head, so
       exactly five credits return per packet.
     - ``framing``

The entry pause was read once more, against the requirements and the
changed specification only, by a reader who tried to break it. R21 to R26
are the findings, each worked cycle by cycle on the first version of the
rule, and the specification now carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R21
     - ``term0`` VC1 waits to enter ``local_a0`` while ``term0`` VC0 sends
       back to back to ``global0``. The input is busy four cycles in five,
       and a wait counter that counted only for a free input returned to 0
       each time, so no pause began.
     - Serious
     - A request counts as waiting whether its input is free or busy.
     - ``starvation``
   * - R22
     - The downstream returns a burst of 5 credits every 80 cycles. A pause
       of at most 64 cycles gains 5 flits and never 10, so the entering
       packet is never granted.
     - Serious
     - The pause timer restarts at each credit for the region and the pause
       ends only after 64 cycles without one. After such an end the next
       pause can begin after 8 more waiting cycles.
     - ``ring`` model, configuration ``ring_starvation_late``
   * - R23
     - A VC0 head at ``term0`` alternates its request between the shared
       pool of ``local_b0`` and the VC1 region of ``local_a0``. Each change
       cleared the other region's counter, so neither reached 32.
     - Serious
     - An idle counter. The wait counter returns to 0 only after 8 cycles in
       a row with no waiting request, so both regions keep counting.
     - reasoning only; no bench case alternates candidates this way
   * - R24
     - Adaptive requests for a shared pool exist only when its room flag was
       high, so without R23's fix the pool counters could never pass 1.
     - Minor
     - Settled by R23's idle counter.
     - reasoning only
   * - R25
     - Every tile of a ring holds one continuing packet per region and an
       entering packet. All tiles pause, nothing drains, and the first text
       claimed the ring lost at most 64 cycles, while pauses recur.
     - Minor
     - The specification states the real case, one hop in about every 72
       cycles until the continuing packets leave the ring.
     - ``ring`` model
   * - R26
     - The rule left open whether a busy input's request counts, the effect
       of a ready drop, reset values, disable and drains, and the edges on
       which counters start and end.
     - Minor
     - Each is stated in the specification's table of events.
     - ``starvation``, ``reset``
   * - R27
     - Our queue holds a packet for a blocked output, so our ready is low
       while the partner keeps 10 of our flits in its VC1 region. The tile
       is reset. The partner sees no fall and keeps its ready high, and our
       counters loaded 10 at edge R + 1, so the next VC1 packet put 11 to 15
       flits into a 10-slot region. The same with our port disabled.
     - Serious
     - Counters load only after the partner's ready has been seen low since
       our reset and then high for two samples. A port whose partner's ready
       stays high sends a one-cycle notice, whose end makes the partner
       lower its ready until it holds none of our flits.
     - ``reset_low``, ``reset_disabled``, ``reset_input_off``, ``reset_quiet``, ``reset_queued``, ``reset_twice``, ``reset_grant``; ``ring`` model (reset configurations)
   * - R28
     - The partner is reset while its ready is already low and ours is high
       with its flits in our queue. It loaded full counters on our high
       ready and sent a packet into a full region, which was dropped.
     - Serious
     - As R27, on the partner's side: its notice makes our ready fall, and
       it loads only on our next rise, which waits for an empty queue.
     - ``neighbour_reset``; ``ring`` model
   * - R29
     - An entering request at a busy output counted as waiting whatever the
       room, so with 84 free flits a pause began and the continuing input
       got no grant for 600 cycles. Uniform random traffic paused too.
     - Serious
     - A request waits only while a registered flag of the count alone shows
       fewer than 10 free flits.
     - ``pause_room``; ``workload`` (``uniform_throughput``)
   * - R30
     - Three entering VC1 streams keep a pause alive on ``local_a0``, since
       each entering grant leaves the region short again and credits keep
       coming. A continuing packet waited over 1,500 cycles.
     - Serious
     - A pause ends at the edge after an entering grant into the region,
       and a turn is then owed to continuing traffic. Both bounds are stated
       in the specification.
     - ``pause_continuing``; ``pause`` and ``ring`` models
   * - R31
     - Our port's ready rises in the same cycle as the partner's ready
       falls. The rise won and the fall was never seen.
     - Minor
     - The partner's fall wins and restarts the quiet time.
     - ``ready_race``
   * - R32
     - A partner that reloaded on a one-cycle notice could start a packet
       that our input then ignores.
     - Serious
     - Any low sample unloads the counters, and a load needs two high
       samples, so a notice never loads. Stated for neighbours as well.
     - ``neighbour_reset``; ``allocator`` model
   * - R33
     - A partner clears its own input enable. Our ready follows its fall,
       and the packets that it had already started towards us were cut
       with filler.
     - Serious
     - Flits are accepted for the 16 quiet cycles after a fall, so a
       packet started before the fall arrives whole.
     - ``accept_window``, ``ready_race``
   * - R34
     - A neighbour with a slow serializer starts a packet just before it
       sees our fall, and its head arrives after our ready rose again.
     - Serious
     - The link rules bound the neighbour: a head no later than 11 cycles
       and a tail no later than 15 after our fall, stages included.
     - link rules in the integration notes; no bench case
   * - R35
     - A reset value of the second ready register could be taken for a low
       sample after reset, which would allow a load without a real rise.
     - Serious
     - Only samples of the pin count, and the first register is not reset.
     - ``reset_credit``; ``allocator`` model
   * - R36
     - A neighbour that raises its ready after its own reset without having
       seen ours low never gives us a reason to fall, so its counters never
       load.
     - Serious
     - The link rules add that condition for neighbours, as the tile has it.
     - link rules in the integration notes
   * - R37
     - An entering request with 10 free flits that only loses the round robin
       stopped counting as waiting, the idle counter ended the pause after 8
       cycles, and continuing traffic took the room again.
     - Serious
     - The idle counter looks only at whether an entering request is
       present, with or without room.
     - ``pause_round_robin``
   * - R38
     - The continuing bound ignored that VC0 and VC2 of one input both
       continue into the shared pool, and gave no length for a pause.
     - Minor
     - The bound allows two pauses for the shared pool and states a pause's
       length (about 640 cycles at most, 25 with a draining downstream).
     - ``ring`` model
   * - R39
     - Folding the pause into the broadcast room level would move continuing
       adaptive packets to an escape VC.
     - Minor
     - The pause acts on the allocator's own eligibility flag, and the text
       says so.
     - ``starvation``
   * - R40
     - The interface said ready is 0 in reset, while it is 0 from the third
       edge of reset. The edge that clears the continuing turn was not given.
     - Minor
     - Both stated. The turn is cleared from the registered grant, so the
       one-cycle loop gains nothing.
     - ``reset``
   * - R41
     - The interface took flits for 16 cycles after a fall. The input stage
       ends its window with the quiet time, which a fall of the partner's
       ready restarts, and took a late tail 19 cycles after our fall.
     - Minor
     - The window lasts until the quiet time has passed, as the
       specification and interface now state. It only admits flits that a
       neighbour keeping the link rules never sends, and they are queued
       and credited as usual. The link rules ask for at least 16 cycles.
     - ``ready_race``, ``accept_window``
