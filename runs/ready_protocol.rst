Ready protocol and entry pause repair
=====================================

Four faults were found at the tile's pins with neighbours that kept every
link rule of the integration notes. Three of them lost packets or stopped
ring traffic.

* A reset that began while our ``P_rx_ready`` was already low gave the
  neighbour no fall to see. Our counters then loaded full at edge R + 1 from
  a ready that had stayed high, while the neighbour still held our flits:
  its VC1 region took its 11th to 15th flit. The same happened with the port
  disabled in ``CTRL`` (VC3 region at 11 of 10), and from the other side a
  neighbour reset while its ready was low loaded full counters on our high
  ready and sent a head that we dropped for lack of room (``ERR`` bit 22).
* An entering request at a busy output counted as waiting whatever the
  room, because the wait was qualified with the registered 10-flit flag that
  also carries the busy window. With 84 free flits a pause began, and
  ``local_a1`` got no grant for 600 cycles.
* A pause ended only after 8 idle cycles or 64 cycles without a credit.
  Three entering streams kept it alive, and a continuing packet waited over
  1,500 cycles.
* A partner's fall in the cycle in which our ready rose was lost.

The Murphi ring model, extended so that a reset or disable can begin in any
ready state, found the first fault in every form with the old rules switched
in (overrun, and a credit landing on a full counter), always through a tile
whose own ready was low when it was reset.

Fix
---

Commit 2021dc4 changes ``gsw_rx_ready`` and ``gsw_allocator``, and the
specification, interface and integration notes state the new rules:

* An output's counters load only after its registered ready has been seen
  low since reset and then high for two samples. A port whose partner's
  ready has never been low since reset sends a one-cycle notice, whose end
  makes the partner lower its ready until it holds none of our flits.
* Our ready rises only after the partner's ready has been seen low since
  reset. A partner's fall wins over a rise and restarts the quiet time.
* Flits are still taken for the 16 quiet cycles after a fall. A reading of
  the repaired rules showed that a partner which clears its own input
  enable otherwise had its own packets cut at our input.
* A request waits only while a registered flag of the count alone is below
  10, the idle counter looks at whether an entering request is present, a
  pause ends at the edge after an entering grant, and a turn is then owed to
  continuing traffic.

The review of the repaired rules (R31 to R40 in ``doc/design_review.rst``)
also led to the idle rule above and to several sentences of the link rules.

Layout probe
------------

probe-1 took commit 2021dc4 with the ECO change below through the partition
to GDS and views and the top through global route, at 6 threads, in a clean
clone. The partition's routing ECO first crashed in OpenROAD's buffer
removal::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  9.255 |  -25798.6 |  0.0 |  1 | request_port[22]
   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

``flow/eco.tcl`` now passes ``-skip_buffer_removal`` to the ECO's setup
repair, and the stage ran through. Its figures, against signoff-13 (the
last clean run on the old RTL):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13
     - probe-1
   * - Partition cells, synthesized
     - 26,803
     - 26,848
   * - Partition setup, routed (OpenROAD)
     - see ``runs/signoff.rst``
     - +10.6 ps at ``6_final``
   * - Partition published latency, SS / TT / FF
     - 206.2 / 160.2 / 134.6 ps
     - 203.2 / 157.3 / 131.8 ps
   * - Top cells, synthesized
     - 20,215
     - 20,742
   * - Top setup at global route (OpenROAD)
     - see ``runs/signoff.rst``
     - +15.6 ps, 0 overflow

The top's worst paths at placement run from the partitions' request ports
into the allocator's counters, as before, with the new ``room_two_q`` flags
among them (−6.9 ps with ideal clocks, closed by the repairs after the tree).

Not done: the top's detailed route, ECO and hold round, sign-off of either
level, and the own checks. No figure here is a sign-off figure.
