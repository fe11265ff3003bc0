Routing ECO stage trials (eco-2, eco-3)
=======================================

The routing ECO (``flow/eco.tcl``, stage ``5_3_eco``) was tried on
signoff-3's routed databases before it ran in a full rebuild. eco-1, the
first trial, is described in ``signoff.rst``.

eco-2: the partition
--------------------

eco-2 ran ``extract.tcl`` and ``eco.tcl`` (commit 9991279's first version,
without the hold fallback) on signoff-3's routed partition, at 8 threads.
Extraction in a session of its own left the router's patches in place: the
router started from 0 markers on the untouched wires, the 0th pass found 351
markers around the new and resized cells, and the fourth pass 0. The 18
clock-net markers of eco-1 did not come back::

    5_3_before_eco: setup -1.4679368890249682 hold -1.8475776538125102 slew 0 cap 0 fanout 0
    5_3_eco: 28 cells new, resized or moved (16 added, 0 removed)
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0199]   Number of violations = 0.
    5_3_eco: 2034 s from the routed database to the routed ECO

Setup was repaired to +11.7 ps by 12 threshold swaps. Hold repair inserted
16 buffers but stopped on the link input ``credit_vc[1]_reg`` at -1.8 ps
(RSZ-0064), although that path has 195 ps of setup slack. The stage now puts
a hold buffer in front of each endpoint that hold repair leaves, in up to
four rounds; a session on the same database took that endpoint to +8.9 ps.

The log also said that no net lost its wires. Repair had already dropped the
wires of the nets that it changed, so the count now reports those nets too.

eco-3: the top
--------------

eco-3 ran the stage (commit 96030c1) on signoff-3's routed top with
signoff-3's partition views, at 6 threads, to try the balance on extracted
parasitics (``flow/eco_clock_group_switch.tcl``)::

    5_3_before_eco: setup -53.264726176066624 hold -32.28975433279716 slew 37 cap 0 fanout 0
    5_3_eco clock: top registers 494.5 ps, latest partition registers 448.2 ps
    5_3_eco clock: u_pair_global registers at 498.5 ps, top registers at 494.5 ps
    5_3_eco clock: u_pair_term registers at 503.0 ps, top registers at 494.5 ps
    5_3_eco clock: 12 delay buffers added

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew and capacitance repair (5% margins)
     - 44 slew violations, 18 cells resized and 2 buffers
   * - setup repair
     - -72.4 ps after the balance (the allocator loop) to +0.0 ps, 272 cells
       resized (207 threshold swaps), 3 buffers
   * - hold repair
     - one buffer, then RSZ-0064 at -39.9 ps on ``u_regs.write_q_reg``
   * - hold fallback
     - 13 buffers in four rounds on seven AHB-Lite endpoints
       (``write_q_reg`` took four)
   * - rerouting
     - 335 cells new, resized or moved, 61 nets without wires and 835 more
       freed; 1,515 markers after the router's 0th pass

The run was stopped in the router's first pass, at 18.7 GB, when signoff-4's
top reached detailed routing on the same machine, after clock-1's route had
been killed for memory. So it has no result after routing. Two changes
followed, after signoff-4 had started: threshold swaps in place keep their
nets' wires (207 of the 335 cells here), and the hold fallback was left at
four rounds, which ``write_q_reg`` needed in full.
