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

Bench runs against the RTL before the repair
--------------------------------------------

Commit cc70a83 added twelve bench runs and states that each fails on the RTL
before commit 2021dc4. We built the bench from the working tree at commit
818440d (``tb/``, ``sim/`` and ``design.json`` unchanged) together with the
RTL of ab29a02, the parent of 2021dc4, and ran each run once. A second build
of the same bench with the RTL of 818440d gives the comparison. Both were made
by Verilator 5.046 (``--binary --timing``, ``-O1``, 3 threads each, two
builds side by side) and took 3,398 s and 3,411 s, nearly all of it in one
23 MB C++ file.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 10 10

   * - Run
     - ab29a02
     - First failure line (shortened)
     - Own fault
     - 818440d
   * - ``reset_low``
     - FAIL
     - cycle 708, port 0: no notice although ``tx_ready`` high since reset
     - yes
     - PASS
   * - ``reset_disabled``
     - FAIL
     - cycle 661, port 1: no notice although ``tx_ready`` high since reset
     - yes
     - PASS
   * - ``neighbour_reset``
     - FAIL
     - cycle 643, port 6: packet 1 granted while the counters were not loaded
     - yes
     - PASS
   * - ``pause_room``
     - FAIL
     - cycle 1328, VC0 into port 2: port 3 got 0 of 120 grants
     - yes
     - PASS
   * - ``pause_continuing``
     - FAIL
     - cycle 942, port 3 VC1 continuing on port 2: not delivered within 162 cycles
     - yes
     - PASS
   * - ``ready_race``
     - FAIL
     - cycle 762, port 1, partner falling 0 cycles after the enable: ``rx_ready`` 1 in the third cycle
     - yes
     - PASS
   * - ``reset_input_off``
     - FAIL
     - cycle 670, port 2: no notice although ``tx_ready`` high since reset
     - yes
     - PASS
   * - ``reset_quiet``
     - FAIL
     - cycle 630, port 2: no notice although ``tx_ready`` high since reset
     - yes
     - PASS
   * - ``reset_queued``
     - FAIL
     - cycle 691, port 2: no notice although ``tx_ready`` high since reset
     - yes
     - PASS
   * - ``reset_twice``
     - FAIL
     - cycle 1208, ports 1 to 7: no notice although ``tx_ready`` high since reset
     - yes
     - PASS
   * - ``reset_credit``
     - FAIL
     - cycle 656, port 2: no notice although ``tx_ready`` high since reset
     - yes
     - PASS
   * - ``reset_grant``
     - FAIL
     - cycle 691, port 2: no notice although ``tx_ready`` high since reset
     - yes
     - PASS

Eight runs first fail on the missing notice, which is part of the repair for
the same fault, since the old RTL has no notice at all. Each of them goes on
to show the fault it was written for: the neighbour's region overrun with 11
to 15 flits in ``reset_low``, ``reset_disabled``, ``reset_input_off``,
``reset_queued``, ``reset_twice`` and ``reset_grant``, a grant while the
counters should not have been loaded in ``reset_quiet`` (cycle 1195), and
the late credits counted as a credit overflow in ``reset_credit`` (``ERR``
reads 04000000 at cycle 1215). No run fails only for an unrelated reason. On
the RTL of 818440d all 28 runs of ``design.json`` and ``[[extra_bench]]``
pass with that build.

Two runs were missing for R33 and R37. ``accept_window`` lowers a
neighbour's ready while its upstream half, which sees our ``rx_ready`` up to
10 cycles late, still has packets under way, so heads arrive up to the 11th
cycle and tails up to the 15th cycle after the fall. A probe then starts in
the last cycle of the window and in the cycle after it. ``pause_round_robin``
frees an entering packet's region during its pause while three other inputs
keep the output busy, so the packet holds its 10 free flits behind the round
robin for up to 13 cycles. Both runs were shown to fail on scratch copies of
the RTL with one fault each, which were never committed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Scratch fault
     - Run
     - First failure line
   * - ``gsw_rx_ready``: ``accept_ready`` without ``window_q``
     - ``accept_window`` FAIL
     - cycle 696, port 2: ``rx_ready`` rose with 10 credits still owed
   * - ``gsw_allocator``: idle counter cleared by a waiting request instead of a present one (two lines)
     - ``pause_round_robin`` FAIL
     - cycle 1255, port 6 VC1 entering port 2: 2 continuing packets left during the pause

With the window fault ``ready`` and ``ready_race`` fail as well (packets cut
with filler). With the idle fault ``starvation``, ``pause_room`` and
``pause_continuing`` still pass, which is the gap that R37 names.

While adding ``accept_window`` we changed the bench's model of the input
stage to close the window exactly 16 cycles after a fall, which is how the
interface then read ("a flit presented in the 16 cycles after a fall"). The
model had kept the window open for as long as the quiet time ran, so that a
fall of the partner's ready after ours lengthened it. With the 16-cycle model
``ready_race`` failed on the RTL of 818440d. In its disable cases the
neighbour follows our fall with its own, which restarts the quiet time, and
the RTL still took a late tail in the 17th to 19th cycle after the fall
(gaps of 13 to 15 cycles)::

   BENCH FAIL at cycle 1988: COUNT[6] framing field 2, expected 1
   BENCH FAIL at cycle 2081: COUNT[6] framing field 2, expected 1
   BENCH FAIL at cycle 2175: COUNT[6] framing field 2, expected 1
   late tails after a fall: 2 taken as stray flits, 5 ignored

``gsw_rx_ready`` clears ``window_q`` on ``quiet_done``, and ``quiet_q`` is
cleared by ``partner_fall``. The specification's own sentence ("the 16 quiet
cycles that follow a fall") and the interface's disagreed on this case. We
kept the RTL, which signoff-14 lays out, and made the documents exact: flits
are accepted after a fall until the quiet time has passed, which is 16 cycles
after the fall or 17 after a later fall of the registered ``P_tx_ready``.
The longer window takes only flits that a neighbour keeping the link rules
never sends (its tail comes by the 15th cycle), and a flit taken late is
queued, drained and credited like any other, so the ready still rises only
on an empty queue. The link rules now say "at least 16 cycles". The bench
model follows the documents again, and ``ready_race`` passes with both
outcomes seen (gaps 11 to 15 taken as stray flits, 16 and 17 ignored)::

   late tails after a fall: 5 taken as stray flits, 2 ignored

The bench built from the working tree at commit 818440d plus these edits
gives these results on the RTL of 818440d:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Runs
     - Result
     - Note
   * - the 12 runs of ``design.json``
     - PASS
     - ``uniform_throughput`` 0.7991, ``permutation_throughput`` 1.0000, ``head_latency_cycles`` 11, as before
   * - 18 runs of ``[[extra_bench]]`` besides ``ready_race``
     - PASS
     - the 16 older ones print the same lines as the bench before the edits
   * - ``ready_race``
     - PASS
     - with the window as the documents now state it (above); FAIL with the 16-cycle model

The later builds (the edited bench, the two scratch faults and the bench with
the old window model) added ``--output-split-cfuncs 500`` and used ``-O0``, which builds in about 150 s at 3
threads. Its runs print the same lines as the ``-O1`` build. The neighbour
models still count a low ``rx_ready`` seen during their own reset towards the
load, while the link rules of 818440d count from the end of that reset. No
run resets a neighbour for longer than our 16 quiet cycles, so no run tells
the two apart, and that case was not checked.
