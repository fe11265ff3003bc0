Bench mutation score
====================

The sign-off tool's mutation check draws 30 mutants over all modules and 20
more in control logic, and the bench must catch 26 and 14 of them.

First run
---------

``signoff run signoff/group_switch.toml --only mutants,coverage -j 6`` on
commit 41d6aca caught 20 of 30 (2 more proved equivalent) and 16 of 20 in
control logic, with coverage passing (3 of 3 items)::

    FAIL  mutants      1 of 2 items passed, 764 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)

Most survivors sat in one port and VC of one partition copy: an escape VC3
request on ``local_b0``, a second queued VC0 packet on ``local_a1``, an
invalid-entry drain on ``local_a1``, the rotating choice among several minimal
candidates on ``term1``, the VC3 region room on ``local_b0`` and the overflow
event on ``local_b1``. The directed cases ran on a few ports only, and no
route entry had more than one minimal candidate.

Fix
---

The directed cases now run on every port and every VC that they apply to,
several packets queue on one VC of each input, the fault cases check exact
ERR and COUNT values, and a new ``routing`` run uses entries with several
minimal candidates and checks the output that the selection rule gives, not
only an allowed one. The RTL was not changed.

Second run
----------

The same check with the twelve runs caught 27 of 30 (2 equivalent) and 17 of
20 in control logic, and passed::

    PASS  bench        15 of 15 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 622 s

Six survivors are left, each with the reason the bench does not see it:

- 5, an escape request reloaded one cycle after its grant: the input is busy
  for five cycles then, so the request can never be granted. Probably
  equivalent, but the tool's proof did not finish.
- 11, a stuck drop select in ``local_a1``'s read sequencer: the drained flits
  reach ``xbar_in``, but no output selects that input then.
- 24, the VC3 room flag on ``local_b0`` in the one cycle where the region goes
  from 6 to 5 flits: the specification does not state in which cycle a freed
  slot counts as room, so a bench written from it cannot catch this.
- 95, the AHB-Lite command index capture: it shows only if ``ahb_hwdata``
  changes during wait states, which AHB-Lite forbids.
- 103, the allocator's reset into one crossbar clock-gate enable: it changes
  ``tx_head``, ``tx_tail`` and ``tx_vc`` only while ``tx_valid`` is 0, where
  the specification leaves them undefined.
- 108, a route-FIFO write while popping at 16 or more queued packets on
  ``global0`` VC2: the fill run does not reach that timing yet.

Third run, both levels
----------------------

``signoff run signoff/group_switch.toml --only lock,design,bench,mutants -j 4``
and the same for ``signoff/port_pair.toml``, on the bench and RTL of commit
b512db0, both passed::

    group_switch  PASS  mutants  all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                                 control: 85 % (at least 70), 17 of 20 caught
    port_pair     PASS  mutants  all: 96.667 % (at least 85), 29 of 30 caught
                                 control: 95 % (at least 70), 19 of 20 caught

The top's survivors were the six of the second run (5, 11, 24, 95, 103 and
108). The partition's two are new, since its draw is made over its own
modules:

- 5 (all), ``scan_en`` stuck at 1 on the clock gate of ``u_port0``'s link
  input data register, so the register loads in every cycle. The register is
  read only in a cycle after ``rx_valid`` was high, when it loads anyway, and
  otherwise only as ``lookup_dest`` while ``lookup_valid`` is low, which the
  route table ignores. Not observable at the tile's ports.
- 101 (control), ``read_slot_q`` of ``u_port1``'s queue loaded in every
  cycle. It is read only in the cycle after a read (to follow a packet, to
  chain a packet that directly follows a tail of the same VC, and to free the
  slot), and it holds the same value then either way. Equivalent, but the
  tool's proof did not finish.

Of the top's survivors, 108 can be reached from the pins. The fill run now
ends with a case per input and adaptive VC in which 19 packets fill the
shared region and two slow outputs take them while the upstream sends at
random moments, so that a route FIFO push meets a pop with 16 to 19 packets
queued. A copy of the RTL with mutant 108 made by hand in
``u_pair_global.u_port0.g_vc[2].g_adaptive.u_fifo`` fails the fill run on
seeds 1 to 3, for example::

    BENCH FAIL at cycle 13992: port 7: packet 1725 from port 6 VC2 left on VC3, not allowed by its entry ...

A first version of the case, whose slow outputs held back the shared pool, let the same copy pass, because the outputs drained the queue before they slowed down. The other five keep the
reasons given above (5 and 11 equivalent at the ports, 24, 95 and 103 outside
what the specification defines).

Fourth run, with the new runs
-----------------------------

The same commands on the bench with the deep route-FIFO case and the
``reset_start`` and ``reset_flit`` runs as extra entries, and with the
``starvation`` entry left out for the run (it failed on the RTL before the
entry pause, see
``runs/bench_pause_reset.rst``)::

    group_switch  PASS  mutants  all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                                 control: 90 % (at least 70), 18 of 20 caught
    port_pair     PASS  mutants  all: 96.667 % (at least 85), 29 of 30 caught
                                 control: 95 % (at least 70), 19 of 20 caught

Mutant 108 is now caught by ``test=fill,seed=1``.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Third run
     - Fourth run
   * - ``group_switch``, all
     - 27 of 30
     - 27 of 30
   * - ``group_switch``, control
     - 17 of 20
     - 18 of 20
   * - ``port_pair``, all
     - 29 of 30
     - 29 of 30
   * - ``port_pair``, control
     - 19 of 20
     - 19 of 20

Survivors left: 5, 11, 24, 95 and 103 at the top, 5 and 101 in the
partition, each with its reason above. None of them changes a port that the
specification defines, so no test was added for them. With the ``starvation``
entry in the list, the check stopped before drawing anything while the
allocator had no entry pause.

Fifth run, with the entry pause
-------------------------------

With the entry pause in the allocator and the ``starvation`` entry back in the
list, the same ``group_switch`` command on commit c8dc426 passed, with four
survivors in control logic and three over all modules::

    PASS  mutants  all: 90 % (at least 85), 27 of 30 caught
                   control: 80 % (at least 70), 16 of 20 caught

Two of the control survivors were in the entry pause, on outputs and regions
that the ``starvation`` run did not use:

- 94, the idle count compare of ``local_b1``'s VC1 region inverted, so that a
  pause ends in the first cycle without a waiting request, not after 8.
- 95, the wait count compare of ``local_a1``'s VC3 region stuck at 1, so that
  a pause begins as soon as a request waits, not after 32 cycles.

The run now has an entering packet on every ring output and escape region,
and it also checks that continuing traffic resumes at least 7 cycles after
the entering packet, which only the 8-cycle idle rule gives
(``tb/README.rst``). On the RTL every case resumes after 10 cycles and the
entering packet leaves 56 to 63 cycles after it arrived.

The same command on commit 1bd842e (``-j 4``) passed, and 94 and 95 are no
longer among the survivors::

    PASS  bench     15 of 15 items passed, 402 s
    PASS  mutants   2 of 2 items passed, 1094 s
      survivors: 5, 11, 25 (all), 97, 106 (control)

The tool's notes give 90 % and 80 % for the design's own twelve runs, which
do not include ``starvation``, so the two new catches come from the extra
entry. The bench time grew by less than a second, and no entry was added.

The other survivors keep the reasons given above, after a new reading of
``doc/interface.rst``:

- 97 (the earlier 95), ``capture_q`` stuck at 1 in the AHB-Lite slave, so
  that the ``TABLE_CMD`` index follows ``ahb_hwdata`` in every cycle. The
  index is used inside the data phase of the write, where AHB-Lite keeps
  ``ahb_hwdata`` stable through the wait states, so only a master that breaks
  the protocol can see it.
- 106 (the earlier 103), the reset term of a crossbar output clock gate
  inverted. It changes only ``tx_head``, ``tx_tail``, ``tx_vc`` and
  ``tx_data`` of ``local_b1`` while ``tx_valid`` is low, where the
  specification leaves them open.
- 25 (the earlier 24), the VC3 room flag of ``local_b0``'s input queue in
  the cycle in which a slot is both freed and taken. The specification does
  not state in which cycle a freed slot counts as room.
- 5 and 11, equivalent at the ports as described above.

signoff-14, the repaired ready protocol and entry pause
-------------------------------------------------------

The top's command in signoff-14 (bench of 1825a87, RTL of 2021dc4) drew a
new set of mutants over the changed RTL and passed, with 27 of 30 and 15 of
20 control mutants caught (85% and 70% needed). The partition's caught 29 of
30 and 19 of 20::

    PASS  mutants      2 of 2 items passed, 1086 s
      survivors: 5, 11, 25 (all), 95, 97, 99, 104, 109 (control)

5, 11 and 25 are the survivors described above, and 99 and 109 are the
earlier 97 and 106 (the AHB-Lite command capture and a crossbar gate's
reset term). Three survivors are new, all in the entry pause:

- 95, the idle counter's end inverted in ``local_b1``'s VC1 region
  (``g_output[5].g_region[1].g_entry.idle_done``).
- 97, the two-packet room flag of the same region stuck at 1
  (``room_two_q``), so that an entering request there never counts as
  waiting.
- 104, ``!pause_next`` inverted in the continuing turn of ``local_b0``'s
  VC0 region (``g_output[4].g_region[0].g_entry.continuing_owed_q``).

None of them is argued equivalent. The pause runs (``starvation``,
``pause_room``, ``pause_continuing``, ``pause_round_robin``) do not catch
them, and which run should has not been worked out yet. They need better
tests, which are open.

Tests for the entry-pause survivors
-----------------------------------

The three entry-pause survivors of signoff-14 were worked out against the
specification's entry pause rules. Two of them change the order of grants at
the pins, and the bench now has a check for each. The third is equivalent.

- 95 ends a pause in ``local_b1``'s VC1 region in the first cycle without an
  entering request, not after 8. While an entering request is present every
  cycle this changes nothing, and the entering grant ends a pause at the next
  edge anyway. So the mutant only shows when the entering request goes away
  without a grant in the region. The new ``pause_idle`` run does this with an
  adaptive packet from ``term0`` that falls back to the escape VC of a ring
  output, pauses the continuing stream there, and then leaves on ``term1``
  once that output's full shared pool frees one packet. The next continuing
  head must follow it by 8 cycles (``tb/README.rst``).
- 97 does not count the cycle after a grant into ``local_b1``'s VC1 region
  as waiting, so a pause begins one cycle later for each continuing packet
  granted during the wait (about four cycles in these runs). ``starvation``
  failed a continuing head only from 45 cycles after the entering head,
  where the rules make 39 the last, and the late pause fitted inside that
  slack. The limit is now the exact 39 cycles, and the ``local_b1`` case is
  repeated with the entering packet sent at each of the 8 offsets from a
  continuing head.
- 104 sets the continuing turn bit of ``local_b0``'s shared pool at every
  edge at which a pause goes on, instead of at the edge where it ends. The
  turn bit is read only while no pause is on. A pause never ends in its
  first cycle (its timer and idle counter are 0 then, and no entering grant
  can meet its start), so the mutant has set the bit by the time the pause
  ends. The only continuing grant that can meet a pause is one at the edge
  where it begins, and the set wins over that grant's clear, so nothing
  clears the bit before the pause ends. The bit is therefore the same as in
  the RTL whenever it is read, and no test was added. A SymbiYosys proof on a
  scratch copy of ``gsw_allocator`` alone, with the mutant's turn bit kept
  beside the real one for that region, passed by k-induction (depth 2,
  yices). Note that no bench run pauses the shared pool (see
  ``tb/README.rst``).

The mutants were applied by hand, each to its own scratch copy of the RTL and
only in the named generate instance (``o == 5 && c == 1`` or
``o == 4 && c == 0``). All 31 runs of ``design.json`` and ``[[extra_bench]]``
were then run on each copy and on the RTL, with the bench built from the
working tree at commit 792808b plus these edits:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail
     - First failure
   * - none (RTL)
     - none, 31 of 31 pass
     -
   * - 95
     - ``pause_idle``
     - ``port 0 VC0 falling back to port 5 VC1 behind port 4: continuing
       packets resumed 1 cycles after it, before 8 cycles without an entering
       request``
   * - 97
     - ``starvation``, ``pause_idle``
     - ``port 7 VC1 entering port 5 behind port 4: 1 continuing packets
       overtook it after 32 cycles of waiting``, then four of the eight
       offsets, for example ``sent 2 cycles after a continuing head: a
       continuing packet left 43 cycles after it arrived``
   * - 104
     - none, 31 of 31 pass
     - equivalent, see above

On the RTL the last continuing head before the entering packet comes 32 to
39 cycles after it across the offsets, and in ``pause_idle`` the continuing
stream resumes exactly 8 cycles after the adaptive packet's head on every
output and region. ``pause_idle`` also fails 95 with seeds 2 to 4, and
``starvation`` fails 97 with seeds 2 to 4. ``starvation`` now takes about
6,000 cycles (4,000 before) and ``pause_idle`` about 3,000.

The top's command ran its mutation check on this bench in signoff-15 and
again in signoff-16 (bench of 13168a9), with the same draw and result. It
caught 27 of 30 (2 more judged equivalent) and 17 of 20 control mutants
(1 more judged equivalent). 95 and 97 are caught by ``pause_idle``, which
runs as an ``[[extra_bench]]``, so the command counts 90% and 75% by the
design's own bench alone, against 85% and 70% needed::

    PASS  mutants      2 of 2 items passed, 1200 s
      survivors: 5, 11, 25 (all), 99, 104, 109 (control)

104 is the mutant argued equivalent above. The command does not prove it
equivalent and counts it as a survivor. 99 (the AHB-Lite command capture,
the earlier 97) and 109 (a crossbar gate's reset term, the earlier 106)
keep the reasons given above: the first shows only to a master that
changes ``ahb_hwdata`` during wait states, and the second only on outputs
that the specification leaves open while ``tx_valid`` is low. The
partition's command caught 29 of 30 and 19 of 20, with 6 (a clock gate's
test enable) and 102 (a queue's read-slot enable) surviving.
