Routing ECO stage trials (eco-2 to eco-6)
=========================================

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

eco-4: the top, with estimates for repaired nets
------------------------------------------------

signoff-4's top missed setup by 63.9 ps at the command, 157 of its 173
endpoints on partition request paths into the allocator and 14 on AHB-Lite
inputs, and hold by 4.9 ps on four AHB-Lite inputs. The AHB-Lite setup paths
carried two HB4xp67 each (168 ps and 123 ps at SS). One of them came from
hold repair at global route and one from the routing ECO. The ECO read only
the extracted SPEF, so the net behind a new buffer had no wire at all
(OpenROAD warned ``EST-0027 no estimated parasitics``). A session on
signoff-4's routed top showed it::

    without an estimate:  0.5 fF  HB4xp67 111.0 ps  setup +20.4 ps
    placement estimate:  14.3 fF  HB4xp67 219.8 ps  setup -142.4 ps
    routed (signoff-4):   6.4 fF  HB4xp67 168.0 ps

On signoff-4's final database, the ECO's new swap step took eight HB4xp67
on failing setup paths to BUFx2 or HB1xp67, with 64 to 105 ps of setup left
on the AHB-Lite paths. A second session showed why the ECO's hold repair
missed at the command: with the same database and SPEF, the flow's
two-corner session and a session at FF alone both time the AHB-Lite inputs
against a reference register 7 to 17 ps later than the command's, so
``err_q[15]`` read +4.7 ps for the flow and -4.9 ps for the command.

eco-4 then ran the stage on signoff-4's routed top and partition views, at 8
threads, beside other runs. Three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair
     - Result
   * - hold margin 15 ps on every path
     - 268 hold buffers, mostly on the crossbar's scan inputs
     - incremental global route stopped with GRT-0116
   * - hold margin 5 ps, without the port step
     - 56 buffers from setup repair, 18 hold buffers
     - GRT-0116 again
   * - hold margin 5 ps, 15 ps at the inputs, ``-allow_congestion``
     - 116 cells added (20 behind input ports), 159 threshold swaps in place
     - routed: 2,748 markers after the 0th pass, 332, 220, 6, then 0, in
       3,071 s at 21.3 GB

Setup repair took the extracted -65.2 ps to +0.6 ps on its estimate. The
command's ``slack`` and ``electrical`` checks on the third attempt's final
database:

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - signoff-4
     - eco-4
   * - setup, func, SS
     - -63.9 ps, 173 endpoints
     - -32.6 ps, 120 endpoints, all partition requests into the allocator
   * - hold, func and shift, FF
     - -4.9 ps, 4 endpoints
     - -8.6 ps, 6 endpoints (``ahb_hwdata[16]`` into ``u_regs.err_q[16]``)
   * - slew, func and shift
     - 5 pins, 335 ps
     - none
   * - AHB-Lite setup
     - -63.9 ps
     - met

Of the 120 setup endpoints, 76 start in ``u_pair_ring_b`` and 38 in
``u_pair_term``. The branch balance had left those two partitions' registers
14 ps after the top registers' mean (469.4 ps against 455.4 ps) and the
other two 8 to 10 ps after it, because it added delay buffers until a
partition was within 4 ps below the mean. The routed request paths came out
33 ps slower than the repair's estimate, and ``ahb_hwdata[16]`` lost 14 ps
of hold between the ECO's estimate and the routed wires on top of the
command's earlier reference. The top therefore repairs setup with 20 ps to
spare, gives its inputs 25 ps of hold, and the balance now stops at the
buffer count nearest the mean.

eco-5: the top with those changes
---------------------------------

eco-5 ran the stage of commit e666e17 the same way as eco-4's third attempt,
on signoff-4's routed top. The tree stage and global route were not run
again, so only the ECO saw the 20 ps setup margin. The balance added four
delay buffers instead of eight and left every partition 4 to 11 ps before
the top registers' mean::

    5_3_eco clock: u_pair_ring_a registers at 444.3 ps, top registers at 455.4 ps
    5_3_eco clock: u_pair_ring_b registers at 450.8 ps, top registers at 455.4 ps
    5_3_eco: 50 delay cells behind input ports
    5_3_eco: 525 cells new, resized or moved (151 added, 0 removed, 271 threshold swaps in place)

Setup repair went from -46.6 ps to +13.2 ps on its estimate (the link
inputs of ``u_pair_global`` aside, which the top cannot change), and the
router's markers went 3,440, 351, 272, 3, 0 in 2,955 s. The command's
``slack`` and ``electrical`` checks on the final database:

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - signoff-4
     - eco-4
     - eco-5
   * - setup, func, SS
     - -63.9 ps, 173 endpoints
     - -32.6 ps, 120 endpoints
     - -5.4 ps, 3 endpoints (``u_pair_ring_b/request_port[3]`` into the
       allocator's input state)
   * - hold, func and shift, FF
     - -4.9 ps
     - -8.6 ps
     - +3.2 ps
   * - slew
     - 5 pins
     - none
     - none

So the routed request paths still came out about 18 ps slower than the
repair's estimate. The full flow also repairs with the 20 ps margin after
the tree and at global route, which eco-5 did not have.

eco-6: constraints read after the SPEF, port cells at their loads
-----------------------------------------------------------------

eco-6 ran ``eco.tcl`` of commit 47b1939 on signoff-6's routed top
(``5_2_route.odb`` and the extraction before the ECO), at 4 threads while
signoff-6's own checks ran. Two changes set it apart from signoff-6's ECO.
It reads the constraints again once the SPEF is in, so that the register
that the port budgets count from is the one nearest the extracted mean
(``u_regs.count_q[1][8]_reg`` in place of ``u_regs.stage_hi_q[14]_reg``),
and it puts each port delay cell at the centre of the loads that it serves.
A first start with only the second change was stopped once its log showed
the same swap as signoff-6 (``eco_port_hold12867`` from HB1xp67 to
HB2xp67 at -35.2 ps of setup).

.. list-table::
   :header-rows: 1

   * - Figure (before routing, flow's estimate)
     - signoff-6's ECO
     - eco-6
   * - hold before the ECO
     - -5.5 ps
     - -1.4 ps
   * - port delay cells
     - 33
     - 15
   * - hold buffers swapped on failing setup paths
     - 2
     - 0
   * - cells new, resized or moved
     - 123
     - 104

Its first detailed route stopped on the same pin as signoff-6's
(``u_crossbar.g_output[2].control_q[0]_reg/SE``, DRT-1231), and the second
one again began from a whole route of the top: 11,947 markers after its
first pass and 2,825 after its second, about 95 minutes in at 4 threads. It was
stopped in its third pass when the session's time ran out, so its routed
slack is not known, and the two changes are judged only by the figures
above.

eco-7: detailed routing in sessions of its own
----------------------------------------------

The routing ECO at 46df996 on signoff-6's routed top (``5_2_route.odb``,
with signoff-6's partition views), run by hand at 4 threads in a scratch
folder with the same commands as make's recipe: ``extract.tcl``,
``eco.tcl``, then ``eco_route.tcl`` sessions, and ``final.tcl`` for the
routed figures. The ECO now balances the partitions on their clock pins'
midway arrival (``runs/partition_branch_mid.rst``): the two partitions at
411 ps got one BUFx2 each ahead of the branch and came out at 435.9 ps,
9.4 ps after the top's 426.5 ps, since the buffer added 24 ps where 12 to
15 ps had been assumed.

A first start at f54b6ee stopped in the branch balance, before any repair::

    5_3_eco clock: top registers 426.5 ps, latest partition registers 426.3 ps
    Error: eco.tcl, 85 u_pair_global is still early after 20 delay buffers

The arrival helper reads the paths stored at the pin, which a netlist edit
leaves stale until timing is updated, so each delay buffer changed nothing
that the loop read. Commit 46df996 updates the arrivals before each read;
in a session on signoff-6's final top, one BUFx2 ahead of
``u_pair_global``'s branch then moved the reading from 211.3 to 234.5 ps.

The first routing session stopped on the same pin as signoff-6's ECO and
eco-6 (``u_crossbar.g_output[2].control_q[0]_reg/SE``, DRT-1231, 4 min
54 s into the 0th pass) and exited with code 3, naming ``net11485``. The
second session removed that net's wires and routed incrementally without
the error: 2,084 markers after the 0th pass, then 166, 108, 8 and 0, in
3,442 s at 4 threads. In the failed session's own retry (signoff-6), the
0th pass had left 12,322 markers.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6's ECO (flow's final report)
     - eco-7 (flow's final report)
   * - port delay cells
     - 33
     - 11
   * - cells new, resized or moved
     - 123
     - 338 (104 added, 153 threshold swaps)
   * - setup at SS
     - -105.6 ps (``ahb_haddr[2]`` behind an HB2xp67 driving 12 fF)
     - -4.1 ps (``ahb_haddr[2]`` into ``u_regs.write_q_reg``), -3.0 ps
       (``u_pair_ring_a`` into an allocator wait counter)
   * - hold at FF
     - +2.5 ps
     - +4.7 ps
   * - pins over the 320 ps slew limit
     - 4
     - 2 (``input77/Y`` 325.3 ps, ``input74/Y`` 322.2 ps)

The two slew pins are scan-input port buffers (BUFx2) driving about 39 fF
to a partition's scan input; their slew read the same before and after the
ECO's ``repair_design``, which resized 24 other drivers. They were listed
in signoff-6 too. The figures are the flow's, not the sign-off command's.
