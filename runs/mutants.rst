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
