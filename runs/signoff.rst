Sign-off runs
=============

Partitions on the midway arrival, ECO routing in its own sessions (signoff-7)
-----------------------------------------------------------------------------

signoff-7 ran in a new clone whose build folder was a copy of signoff-6's.
Its checkout moved to commit f54b6ee, where the routing ECO's detailed
route had moved into sessions of its own (``eco_route.tcl``), so the
partition was rebuilt from its ECO stage; its views changed with it, so
the top was rebuilt from its floorplan at commit 46df996 (tree stage:
partitions balanced on their clock pins' midway arrival, BUFx8 leaf
buffers on wide clock nets, BUFx24 branch buffers; ECO: the same midway
arrival at SS; ``partition_branch_mid.rst``). Both at 8 threads.
``make signoff RECORD=1`` then ran at commit 3cb87ea, which changed only
records and ``signoff/pending``, and rebuilt nothing.

Partition build
~~~~~~~~~~~~~~~

The partition's ECO changed two cells (one added, one threshold swap) and
seven nets, and its first routing session routed them in 969 s (20 markers
after the 0th pass, 0 after the first).

Top build
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's reports, SS setup, FF hold)
   * - tree (``4_1_cts``)
     - 533 s
     - at global route: top registers 446.8 ps, partitions 448.1 to 453.8 ps
   * - repair (``4_cts``)
     - 499 s
     - setup -18.5 ps
   * - global route
     - 997 s
     - setup -10.4 ps (``u_pair_term`` into the allocator), 1 hold buffer
   * - detailed route
     - 3,812 s, 20.4 GB
     - 0 markers after the 4th pass
   * - ECO repair (``eco.tcl``)
     - 161 s
     - before: setup -21.7 ps, hold +0.5 ps, 22 slew pins
   * - ECO routing (``eco_route.tcl``, one session)
     - 1,798 s, 20.2 GB
     - markers 1,835, 123, 77, 0; no DRT-1231
   * - final
     - 92 s
     - setup -15.0 ps (5 endpoints, ``u_pair_term`` into the allocator's
       count and input-hold registers), hold +4.9 ps, 2 slew pins

On the extracted tree, the top's registers came out 21.9 ps earlier than
the tree stage's global-route estimate (424.9 against 446.8 ps), the
opposite sign of signoff-5's error. The ECO put two BUFx12f at the tap
(top registers 454.4 ps) and one BUFx2 ahead of each partition's branch
(454.3 to 461.5 ps on the partition's view). Timed flat (OpenSTA session
on the flow's netlists and SPEF, the linking of ``check-flat-timing``),
the top's registers sat at 455.8 ps and the partitions' at 454.6 to
463.6 ps: within 2.1 ps of the ECO's figures, where signoff-6's were
22 to 34 ps early.

Sign-off command
~~~~~~~~~~~~~~~~

The partition passed again (SIGNOFF PASS, 27 checks; setup +16.1 ps at SS,
hold +9.3 ps at FF, clock latency 233.4 ps and skew 26.4 ps with the SDC's
driver on ``clk``). The top read SIGNOFF OPEN, 25 checks passed, with
``ir``, ``slack`` and ``electrical`` open on their ``signoff/pending``
rows::

    OPEN  electrical   10 of 13 items passed, 287 s
            fail slew/func/SS: 2 pins over; worst _25646_/Y 0.3254 ns (at most 0.32), place10243/A 0.3246 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst _25646_/Y 0.3254 ns (at most 0.32), place10243/A 0.3246 ns (at most 0.32)
            fail port_buffers: 2192 ports meet logic with no buffer or pad between: ...
    OPEN  slack        35 of 36 items passed, 288 s
            fail setup/func/SS: -0.014982 ns (at least 0), u_pair_term/request_port[15] to u_allocator.g_output[0].g_region[0].count_q[6]_reg/D; 14 of 6981 endpoints miss, by 0.09191 ns in all
    PASS  clocks       10 of 10 items passed, 926 s
    OPEN  ir           0 of 2 items passed, 981 s

.. list-table::
   :header-rows: 1

   * - Figure (top, command)
     - signoff-6
     - signoff-7
   * - setup at SS, ``func``
     - -114.4 ps, 7 endpoints (one AHB-Lite input)
     - -15.0 ps, 14 endpoints (``u_pair_term`` into the allocator)
   * - setup at TT and FF
     - +81.9 ps, +188.6 ps
     - +143.0 ps, +201.6 ps
   * - hold at FF
     - +2.5 ps
     - +4.9 ps
   * - clock latency, skew, port skew
     - 442.8 ps, 40.9 ps, 16.8 ps
     - 455.8 ps, 31.8 ps, 18.0 ps
   * - slew over the limit
     - 4 pins (330.6 ps)
     - 2 pins (325.4 ps)
   * - IR drop, VDD / VSS (``tool:`` rows)
     - 4.30% / 4.15%
     - 4.30% / 4.15%
   * - cell area
     - 3,066.6 um2
     - 3,037.7 um2
   * - power at SS
     - 184.2 mW
     - 183.7 mW

The AHB-Lite inputs now meet setup and hold in the command. The setup
miss is the partitions' request outputs into the allocator's grant and
count loop, which the balance now clocks on time: ``u_pair_term`` sits
7.1 ps after the top's mean on the partition's view, and the routing ECO's
setup repair (20 ps margin) could not take those paths back.

Own checks
~~~~~~~~~~

``make signoff`` ended with ``signoff: 12 passed, 3 failed`` (the top's
command, flat timing and clock slew) in 60 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-6
     - signoff-7
   * - flat setup at SS, ``func``
     - -89.3 ps, 35 endpoints
     - -48.9 ps, 21 endpoints
   * - flat hold at FF
     - -3.4 ps, 3 endpoints
     - +4.9 ps
   * - insertion, latest sink at SS
     - 480.2 ps (route tables)
     - 489.3 ps (route tables)
   * - skew at SS, FF
     - 80.4 ps, 60.3 ps
     - 45.6 ps, 43.4 ps
   * - published partition latency against flat
     - +3.1 ps SS, +1.1 ps FF
     - +2.4 ps SS, +0.9 ps FF
   * - clock-network slew (SDC 80 ps)
     - 110.2 ps, 31 pins at SS
     - 84.3 ps, 1 pin at SS (``clock_macro_1/A``); 78.4 ps TT, 80.0 ps FF
   * - scan shift
     - 36 chains pass (22,212 bits)
     - 36 chains pass (22,212 bits)
   * - hold buffers, summed
     - 3.56%
     - 3.49%
   * - SLVT, flat
     - 2.25%
     - 2.81%
   * - IR drop summed, VDD and VSS
     - 0.91%, 1.24%
     - 0.91%, 1.24%

The partitions are now clocked with the top when timed flat::

    u_pair_ring_a registers   SS      3899  445.9   454.6  472.3    26.4
    u_pair_ring_b registers   SS      3899  454.9   463.6  481.3    26.4
    top registers             SS      2208  443.8   455.8  475.6    31.8
    route-table SRAMs         SS         2  474.5   481.9  489.3    14.9
    all sinks                 SS     17838  443.8   458.7  489.3    45.6

Flat hold passes, and skew over all 17,838 sinks fell from 80.4 to 45.6 ps
at SS. Flat setup still misses on crossing paths that the top's command
times on the partition's model: the allocator's ``ready_q[5]`` and
``ready_q[6]`` into the partitions' request registers (to -48.9 ps) and
``scan_in[19]`` into ``u_pair_ring_b``'s chain (-30.1 ps). On the worst
one the top drives the partition's pin through a BUFx2 (``place9224``)
that carries 33.6 fF, so the pin sees 221 ps of slew and the partition's
input buffer then takes 114.2 ps::

    _22378_/Y (INVx2_ASAP7_75t_R)               17.3  165.7  157.7  793.7
    place9224/Y (BUFx2_ASAP7_75t_L)             33.6  221.1  115.6  909.4
    u_pair_ring_b/input37/Y (BUFx2_ASAP7_75t_R)  2.1   29.3  114.2 1023.6
    ...
    slack (VIOLATED)                                                -48.9

The top's command passes these paths, so the partition's model does not
charge the slew at its input pins as flat timing does. The one clock pin
over 80 ps is ``clock_macro_1/A``, the east route table's copy of its leaf
buffer, which the tree stage moves halfway along the 75 um to that leaf.

Top tree balanced at global route (signoff-6)
---------------------------------------------

signoff-6 reused signoff-5's clone and build folder. Its checkout moved to
commit 8232ec2, which changed only the top's tree stage and the partition's
view script. Every partition stage hashed the same, and the views were
written once more with the same content, so the partition of signoff-6 is
signoff-5's. The top was rebuilt from its tree stage (clock-4,
``top_clock_route_balance.rst``) at 8 threads. ``make signoff RECORD=1``
then ran at commit 574aebb, rebuilt nothing and ran the command on both
levels and the project's own checks.

Top build
~~~~~~~~~

The tree stage balanced the top on its own global route and left the
subtrees 5.8 ps apart, the top registers at 435.7 ps and the partitions at
435.0 to 441.6 ps at SS. Repair at global route ended at +2.6 ps setup and
+5.2 ps hold. Detailed routing took 63 minutes (20.2 GB) and ended with no
marker.

The routing ECO stopped at once::

    5_3_eco clock: top registers 426.5 ps, latest partition registers 441.8 ps
    5_3_eco clock: register tree delayed, top registers at 426.5 ps
    ...
    Error: eco.tcl, 71 the register tree is still early after 10 delay buffers

Every partition's branch now has delay buffers ahead of its branch buffer,
and the ECO took the net at the first branch buffer's input for the tap, so
that each delay buffer went onto that branch's own net with no load.
Commit a29e1e3 walks up from the branch buffer to the trunk, and the stage
ran again: one tree delay buffer put the top registers at 442.3 ps and the
partitions at 436.4 to 444.1 ps. Its first detailed route then stopped::

    [ERROR DRT-1231] Pin u_crossbar.g_output\[2\].control_q\[0\]_reg/SE does not have access point
    5_3_eco: net11485 is routed afresh (attempt 1)
    [INFO DRT-0199]   Number of violations = 12322.

``net11485`` is a 47-pin scan-enable net. No cell within 4 um of that
register was added, moved or resized by the ECO, so the stop does not come
from a new neighbour. The second call of the router
routed the whole top again (12,322 markers after its first pass, 0 at the
end), and the stage took 3,523 s. That route undid the ECO's estimates. The
final report read -105.6 ps setup at SS, all on AHB-Lite inputs behind one
delay cell::

    ahb_haddr[2] (in)                                5.4  979.8
    input9/Y (BUFx2_ASAP7_75t_R)                    57.0 1036.8
    eco_port_hold12867/Y (HB2xp67_ASAP7_75t_R)     191.4 1228.2
    ...
    ahb_hreadyout_reg/D                                  1472.2
    slack (VIOLATED)                                     -105.6

The ECO had put an HB1xp67 behind the port buffer for the inputs' 25 ps
hold margin, at the port buffer's place, and its hold-buffer swap had
turned it into an HB2xp67 on the estimate of its new net. Rerouted, the
cell drives 12 fF to two loads 60 um away, at 276 ps of slew.

Sign-off command
~~~~~~~~~~~~~~~~

The partition passed again with the figures of signoff-5 (SIGNOFF PASS, 27
checks). The top read SIGNOFF OPEN, 25 checks passed, with ``ir``,
``slack`` and ``electrical`` open on their ``signoff/pending`` rows::

    OPEN  slack        35 of 36 items passed, 569 s
            fail setup/func/SS: -0.11443 ns (at least 0), ahb_haddr[2] to ahb_hreadyout_reg/D; 7 of 6981 endpoints miss, by 0.6142 ns in all
    OPEN  electrical   10 of 13 items passed, 568 s
            fail slew/func/SS: 4 pins over; worst _25622_/Y 0.3306 ns (at most 0.32), input77/Y 0.3253 ns (at most 0.32)
    PASS  clocks       10 of 10 items passed, 1348 s
    OPEN  ir           0 of 2 items passed, 1342 s

For the first time the top meets hold in the command, at every corner and
in both modes, and every setup miss is one AHB-Lite input.

.. list-table::
   :header-rows: 1

   * - Figure (top, command)
     - signoff-4
     - signoff-6
   * - setup at SS, ``func``
     - -63.9 ps, 173 endpoints
     - -114.4 ps, 7 endpoints (one input)
   * - setup at TT and FF
     - not in its record
     - +81.9 ps, +188.6 ps
   * - hold at FF
     - -4.9 ps
     - +2.5 ps
   * - clock latency, skew, port skew
     - not in its record
     - 442.8 ps, 40.9 ps, 16.8 ps
   * - slew over the limit
     - 5 pins
     - 4 pins
   * - cell area
     - 3,020.1 um2
     - 3,066.6 um2
   * - power at SS
     - 184.2 mW
     - 184.2 mW

The flow had chosen the register that the port budgets count from when it
read the constraints, before any parasitics were loaded. On the routed top
that choice is ``u_regs.stage_hi_q[14]_reg``, while with the extracted
parasitics the register nearest the mean is ``u_regs.count_q[1][8]_reg``.
Read again after the SPEF in a session on signoff-6's final database, the
constraints give the AHB-Lite inputs 9.6 ps more hold at FF (+25.1 to
+34.7 ps) and 5.6 ps less setup at SS. The ECO now reads the constraints
again after the SPEF and puts each port delay cell at the centre of its
loads (eco-6, ``eco_trials.rst``).

Own checks
~~~~~~~~~~

``make signoff`` ended with ``signoff: 12 passed, 3 failed`` (the top's
command, flat timing and clock slew) in 76 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-4
     - signoff-6
   * - flat setup at SS, ``func``
     - -66.4 ps, 90 endpoints
     - -89.3 ps, 35 endpoints
   * - flat hold at FF
     - -3.5 ps, 3 endpoints
     - -3.4 ps, 3 endpoints
   * - insertion, latest sink at SS
     - 495.6 ps
     - 480.2 ps (route tables)
   * - skew at SS, FF
     - 76.3 ps, 73.2 ps
     - 80.4 ps, 60.3 ps
   * - published partition latency against flat
     - +2.5 ps SS, +0.7 ps FF
     - +3.1 ps SS, +1.1 ps FF
   * - clock-network slew (SDC 80 ps)
     - 101.0 ps, in the partition
     - 110.2 ps, below the crossbar's gates
   * - scan shift
     - 36 chains pass
     - 36 chains pass (22,212 bits)
   * - hold buffers, summed
     - 3.80%
     - 3.56%
   * - SLVT, flat
     - 1.69%
     - 2.25%
   * - IR drop summed, VDD and VSS
     - 1.24% (VSS)
     - 0.91%, 1.24%

Flat setup misses the AHB-Lite input of the top's own command, and two
kinds of crossing path that the command times on the partition's model:
``scan_in[27]`` and ``scan_in[4]`` into partition chains (-40.7 and
-38.9 ps) and the allocator's ready registers into ``u_pair_ring_a``'s
request registers (-35.3 ps). Flat hold misses three paths from
``u_pair_ring_a``'s ``pending_dest`` registers into the east route table
(-3.4 ps). The clock report gives the reason for both::

    u_pair_ring_a registers   SS      3899  399.8   408.6  426.3    26.4
    u_pair_ring_b registers   SS      3899  412.3   421.0  438.7    26.4
    top registers             SS      2208  422.4   442.8  461.8    39.4
    route-table SRAMs         SS         2  475.3   477.8  480.2     4.9

The ECO balanced each partition's clock pin plus its published latency
against the top's mean on the partition's view, and read the partitions at
436.4 to 444.1 ps. Timed flat, their registers are 22 to 34 ps earlier than
the top's. The route tables hang on leaf copies and come 35 ps after the
top's mean. Of the 31 pins over 80 ps of clock slew at SS, 23 are in the top, and the
ten worst are the second-level buffers below the crossbar's output clock
gates, where one buffer drives 16 others over up to 81 um. Each partition
copy has two, at most 83.8 ps at the input of its root buffer
(``u_pair_term/clkbuf_0_clk/A``), against 101.0 ps in signoff-4.

The hand-off views, their read-back and the model comparison ran on the
same build after the run (``handoff_signoff-6.rst``).

Partition clocks on M4, routing ECO with estimates (signoff-5)
--------------------------------------------------------------

signoff-5 is a ``make pp-final pp-views`` from a fresh clone with an empty
build folder, started on commit 2f27a7e at 8 threads. Four commits that
changed only ``flow/eco.tcl`` (2c0df84, 50e715a, 0532ecc, 05056cb) were
pulled into the clone while the partition ran, and every stage before the
ECO hashed the same on them. The ECO stopped once, as described below, and
ran again from its own stage on 05056cb. ``make signoff RECORD=1`` then
started on d92b9c9, rebuilt no partition stage, and ran the command on the
partition while the top was built.

Partition
~~~~~~~~~

The partition routed in 44 minutes with its clock nets on M4 to M6
(clock-3, ``partition_clock_layers.rst``), to 0 markers. Before the ECO its
setup was +4.4 ps and hold +8.6 ps on the flow's extraction, so the ECO,
which now repairs to the level's 10 ps margins, resized one cell and added
one. Its first detailed route stopped twice::

    [ERROR DRT-1231] Pin xbar_in\[100\]_reg/SI does not have access point
    5_3_eco: _00234_ is routed afresh (attempt 1)
    ...
    [INFO DRT-0199]   Number of violations = 64.
    Error: eco.tcl, 341 detailed_route left DRC markers that rerouting cannot clear (attempt 3)

The 64 markers were all ``Metal Spacing`` on M1 and M2 between the tree's
root and gated-root nets (``clk``, ``clknet_0_*``, ``u_port*.*.data_clk``)
and the rails or a neighbour. Those nets carry the tree builder's
double-spacing rule, and the routed pin-access shapes keep the LEF's 18 nm,
so no pass could clear them. The ECO now takes that rule off before it
routes (the command's ``routing`` check holds those nets to the LEF's
spacing anyway). A trial of that on the same routed database went from 20
markers to 0 in two passes, and the stage then ran in 872 s with the same
result byte for byte.

The command gave SIGNOFF PASS, 27 checks:

.. list-table::
   :header-rows: 1

   * - Figure (partition)
     - signoff-4
     - signoff-5
   * - setup, worst mode and corner
     - +15.0 ps
     - +16.1 ps
   * - hold
     - +8.2 ps
     - +9.3 ps
   * - clock latency at SS (command)
     - 237.8 ps
     - 233.4 ps
   * - clock skew, port skew
     - 29.9 ps, 19.3 ps
     - 26.4 ps, 17.7 ps
   * - utilization
     - 54.7%
     - 54.6%
   * - placed cells, cell area
     - 26,177, 3,643.3 um2
     - 26,082, 3,633.5 um2
   * - IR drop
     - 0.77%
     - 0.77%
   * - worst clock-buffer input slew, SS, partition alone (flow's extraction)
     - 100.9 ps
     - 70.0 ps

Top
~~~

The top was built on the new partition views with the 20 ps setup margin,
and the run was stopped in the top's detailed route when the session's time
ran out, so signoff-5 has no routed top, flat or own-check result. Up to
global route:

.. list-table::
   :header-rows: 1

   * - Figure (top, flow's estimate)
     - signoff-4
     - signoff-5
   * - setup before and after the tree's repair
     - -55.3 ps, -9.1 ps
     - -39.2 ps, -5.1 ps
   * - setup at global route, before and after repair
     - -125.0 ps, -25.7 ps (TNS -161.1 ps)
     - -124.0 ps, -1.6 ps (TNS -1.8 ps)
   * - worst setup paths after repair
     - link inputs of ``u_pair_global``
     - route-table read data into ``u_pair_ring_a``, a link input
   * - hold at FF after global route's repair
     - +5.1 ps
     - -39.2 ps (TNS -138.5 ps) at ``u_regs.write_q_reg``
   * - global-route overflow
     - 0
     - 0

The allocator's request paths no longer lead at global route. Hold did:
repair found 295 endpoints after the tree and 213 at global route and
inserted 299 and 164 delay cells (a count of the HB cells in ``4_cts.odb``
and ``5_1_grt.odb``, since its progress table printed 0), then stopped with
RSZ-0064 at -39.2 ps. A session on the global route shows why. The command's port
budgets count from the register nearest the mean arrival, which is now
``u_regs.stage_hi_q[14]`` behind the configuration block's stage clock gate.
At FF it is clocked 107 ps before ``u_regs.write_q_reg``, and at SS 7 ps
after it, because ``delaybuf_1_clk`` ahead of the register tree drives a
long M4 wire whose delay (60.2 ps at FF, 68.0 ps at SS) hardly scales with
the corner. The write register's worst input already carries one HB4xp67
and keeps 62.3 ps of setup at SS. The 39 ps missing at FF would take about
95 ps more at SS at the delay cells' ratio of corners, which is an estimate,
so repair stopped there. The top tree's register branch needs balancing across the
corners (or the stage gate's registers moved off the mean) before the
routing ECO can close the configuration inputs.

The routing ECO's changes for the top were tried on signoff-4's routed top
(eco-4 and eco-5 in ``eco_trials.rst``): the command's setup went from
-63.9 ps to -5.4 ps on three endpoints, hold from -4.9 ps to +3.2 ps, and the
slew misses went.

``doc/images/port_pair_routed.png`` is signoff-5's routed partition. The
top's pictures are still signoff-4's.

Entry pause, tree on extraction and routing ECO (signoff-4)
-----------------------------------------------------------

``make signoff RECORD=1`` ran on a fresh clone with an empty build folder, at
8 threads. The partition was built first, with ``make pp-views`` started on
commit 138f8b4 while the allocator's entry pause was still being written.
Two commits that changed only the ECO stage (a51eccc, 9991279) were pulled
into the clone before the partition reached that stage. ``make signoff``
then started on f739c90 and rebuilt no partition stage, because every
partition stage's inputs hash the same there (the synthesized partition is
byte-identical, since the pause is in the top).

Partition
~~~~~~~~~

The partition reached GDS with the new routing ECO. Its routed database was
11.9 ps short on setup inside the queue, and the ECO closed it with three
resized cells and four hold buffers, then rerouted 20 nets to 0 markers in
29 minutes::

    5_3_before_eco: setup -11.946332859609262 hold 8.485018277480297 slew 0 cap 0 fanout 0
    5_3_eco: 8 cells new, resized or moved (5 added, 0 removed)

The command's first run inside ``make signoff`` failed two checks, neither
of them in the layout. ``slack`` failed on the three partition rows of
``signoff/pending``, under which nothing failed any more. ``gatesim`` failed
all 24 runs at the first clock edge, on the arbiter assertion that the entry
pause work added, because the gate-level runs start every register with an
arbitrary value and the assertion did not wait for a reset::

    %Error: gsw_round_robin_late.sv:46: Assertion failed in group_switch_tb.dut.u_allocator.g_input[2].u_vc_arbiter.no_request_after_grant: 'assert' failed.

The assertion now waits for a reset (a simulation-only change; the
synthesized top is byte-identical), and the pending rows were removed. The
command then ran once more on the same partition databases at commit
6f01b2f, with ``--record``::

    SIGNOFF PASS port_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Partition figure
     - signoff-3
     - signoff-4
   * - setup at SS, func (ps)
     - -1.5
     - +15.0
   * - hold at FF, func (ps)
     - -2.9
     - +8.2
   * - utilization (cells and macros over the core)
     - 54.6%
     - 54.7%
   * - placed cells
     - 25,977
     - 26,177
   * - IR drop (command, worst rail)
     - 0.52%
     - 0.77%
   * - port-register skew at SS
     - 22.9 ps
     - 19.3 ps
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The partition's stages took 58 minutes in detailed routing and 29 in the
ECO, out of about two hours.

Top
~~~

The top was synthesized with the entry pause (20,215 cells against 18,727
before it) and built on the partition's views. Its tree stage removed the
builder's repeater behind the tap and balanced on placement estimates::

    clock: repeater wire11667 removed, 2 loads on the tap
    clock: top registers at 408.6 ps
    clock: u_pair_global/clk at 206.9 ps, its registers at 411.2 ps
    clock: u_pair_term/clk at 218.0 ps, its registers at 422.3 ps

Detailed routing took 65 minutes (19.7 GB) and ended with no marker. On the
extracted routed top the registers were 47 ps later than the tree had
estimated, less than signoff-3's 65 ps but not gone, and the routing ECO
balanced the partitions to them before repairing::

    5_3_before_eco: setup -50.061066603407085 hold -1.7784940258291653 slew 29 cap 0 fanout 0
    5_3_eco clock: top registers 455.4 ps, latest partition registers 432.8 ps
    5_3_eco clock: u_pair_global registers at 466.0 ps, top registers at 455.4 ps
    5_3_eco clock: u_pair_term registers at 468.2 ps, top registers at 455.4 ps
    5_3_eco clock: 10 delay buffers added
    5_3_eco: 413 cells new, resized or moved (52 added, 0 removed)

Repair then fixed 44 slew violations and took setup to +0.1 ps (379 cells
resized, 286 of them threshold swaps) and hold to +5.0 ps (21 buffers), on
its estimate of the changed nets. 1,136 nets were routed again, the router
ended at 0 markers, and the stage took 41 minutes. The final stage read -68.3 ps at SS, at AHB-Lite
write data.

.. list-table::
   :header-rows: 1

   * - Top, OpenROAD on the partition's SS view (ps)
     - signoff-3
     - signoff-4
   * - tree built and repaired
     - -4.5
     - -9.1
   * - global route, before repair
     - -120.5
     - -125.0
   * - global route, repaired
     - -55.3
     - -25.7
   * - routed, extracted, before the ECO
     - not measured
     - -50.1
   * - final, extracted
     - -53.3
     - -68.3

The command on the routed top (commit bf15d74, the same databases, with
``--record``) is summarized below. Its setup and hold misses are all at the
AHB-Lite inputs. The worst setup path carries two ``HB4xp67`` hold buffers,
168 and 123 ps at SS, which hold repair added for the FF corner; with the
500 ps input budget and the 5% derate on both sides of about 450 ps of
insertion, the path has about 380 ps at SS, and the hold buffers alone take
290 of it::

    ahb_hwdata[3] (in)               1011.9
    hold12509/Y (HB4xp67_ASAP7_75t_R) 1179.9
    input48/Y (BUFx2_ASAP7_75t_R)     1261.0
    hold12422/Y (HB4xp67_ASAP7_75t_R) 1383.6
    u_regs.command_index[3]_reg/D     1441.5   slack -68.3

The fix is to bound hold repair on those inputs by their setup slack at SS
and to move the AHB-Lite registers nearer the mean arrival so that
both checks have room; neither was tried in this run.

The command's run on the top inside ``make signoff`` (f739c90) ended::

    SIGNOFF FAIL group_switch (not signed off): 23 passed; failed: slack, clocks, levels; open: ir, electrical

Its failures, with their causes:

* ``slack``: setup -63.9 ps at SS (173 endpoints, all AHB-Lite inputs) and
  hold -4.9 ps at FF (4 endpoints, AHB-Lite inputs), both in
  ``signoff/pending``. The two TT hold rows of the pending list no longer
  failed and were removed.
* ``clocks``: only the two TT clock-pin slew rows of the pending list,
  which no longer failed (the register moved off the upper net in the tree
  stage). Port-register skew passes.
* ``electrical``: 5 pins over 320 ps, worst 335 ps (37 pins and 400 ps in
  signoff-3), and the ``tool:`` item ``port_buffers``.
* ``ir``: 4.30% (VDD) and 4.15% (VSS) at the four one-node partition loads;
  every other node is within 0.48% and 0.47% (``ir_partition_nodes.rst``).
* ``levels``: the partition's first report, which had failed as described
  above. The second report replaced it in the build's sign-off folder.

The top is 63,274 um2 (goal 63,600), 22,465 cells routed, 184 mW at the
command's corner. A second run of the command on the same databases with
the corrected pending list and ``--record`` was started at commit bf15d74
and had not finished when these records were written, so
``runs/signoff.csv`` holds the partition's recorded figures and the top's
from signoff-3.

Own checks
~~~~~~~~~~

``make signoff`` ended with ``signoff: 9 passed, 6 failed``. Two of its own
checks (``flat_timing``, ``clock_report``) failed because a manual start of
the same flat sessions ran beside them and the two makes moved each other's
session files. Both were run again alone on the same databases, with the
figures below. The reset X-check failed on f739c90 because Icarus could not
compile the arbiter's new concurrent assertion; it passes from 3d9b24d on.

.. list-table::
   :header-rows: 1

   * - Own check
     - signoff-3
     - signoff-4
   * - flat setup at SS, func
     - -50.3 ps (allocator loop, ``ahb_hrdata``)
     - -66.4 ps, 90 endpoints (AHB-Lite inputs)
   * - flat hold at FF, func
     - -69.4 ps, 100 endpoints
     - -3.5 ps, 3 endpoints
   * - insertion, every sink (595 ps)
     - 544.5 ps SS
     - 495.6 ps SS, 340.3 ps FF
   * - skew, every sink (100 ps)
     - 135.0 ps SS, 118.2 ps FF
     - 76.3 ps SS, 73.2 ps FF
   * - published latency against flat (20 ps)
     - +2.3 ps SS
     - +2.5 ps SS, +0.7 ps FF
   * - clock-pin slew on every tree pin (80 ps)
     - 122.4 ps, a top crossbar gate's branch
     - 101.0 ps SS, a partition input-stage gate's branch
   * - scan flush
     - 36 chains
     - 36 chains, 22,212 bits
   * - hold buffers (10%)
     - 3.86%
     - 3.80%
   * - SLVT (32%)
     - 1.71%
     - 1.69%
   * - IR summed (3%)
     - 1.00% VSS
     - 1.24% VSS, 0.91% VDD

The flat clock report and latency match are ``clock_report_signoff-4.rst``
and ``clock_latency_signoff-4.rst``. The top registers spread over 63.8 ps at
SS (419.3 to 483.1 ps) and set the skew; the partitions sit at 452 to 464 ps
mean.

What was not run: the hand-off views and their read-back on signoff-4, and
the timing model against flat on signoff-4 (the integration notes keep
signoff-3's comparison and say so).

Allocator pins at the centre (signoff-3)
----------------------------------------

``make signoff RECORD=1`` started on a fresh clone of commit a1ecb29 with
an empty build folder, at 8 threads. The partition was built from scratch
on that commit. Later commits that change only top-level scripts were
pulled into the clone before the top reached the stage they act on: the
tied scan outputs (ed4c73f) before the top's floorplan, and the tree
(0315816, run from 6a044dc) by stopping the run at the top's tree and
starting ``make signoff`` again, which reused every partition stage and the
top's first stages by their hashes. The top's final stage then stopped::

    [ERROR DPL-0050] No fillers found for SLVTN.

The fill listed only RVT and LVT fillers, and the top now has SLVT cells.
It now takes the fillers of each flavour that the level uses (be9cca7).
The third start re-ran the partition's final stage, whose views came out
byte-identical, so the top went on from its routed database. The own checks
ran on be9cca7.

The partition passes 25 checks and is OPEN on two small misses, both in
``signoff/pending``: setup -1.5 ps (2 endpoints inside the queue) and hold
-2.9 ps at FF at one link input, under the new -20 ps hold budget of the
link ports. The scan net whose slew was over in signoff-2 now meets it.
Utilization is 54.6%, IR drop 0.52% (VSS), port-register skew 22.9 ps at
SS and clock slew 49.4 ps at TT.

.. list-table::
   :header-rows: 1

   * - Top, OpenROAD on the partition's SS view
     - Setup WNS (ps)
     - Setup TNS (ns)
     - signoff-2 WNS (ps)
   * - placement, ideal clocks
     - -4.5
     - -0.06
     - -313.0
   * - tree built and repaired
     - -4.5
     - -0.005
     - -248.3
   * - global route, before repair
     - -120.5
     - -8.5
     - -303.9
   * - global route, repaired
     - -55.3
     - -4.3
     - -303.9
   * - final, extracted
     - -53.3
     - -0.93
     - -273.5

The top's detailed route took 69 minutes and ended with no marker. The
worst paths left in the final stage are AHB-Lite write data into the
staging register (``ahb_hwdata[21]`` to ``command_data[21]_reg``, 5
cells, -53.3 ps) and the allocator's own loop from a room register through
the input arbiter (``fit_two_q`` to ``beaten_by``, 22 cells, -50.3 ps).

The last start took 48 minutes and ended with ``signoff: 10 passed, 5
failed``. The top's sign-off run said ``SIGNOFF FAIL`` (23 passed), because
its slack, clocks and electrical misses had no rows yet. They are listed in
``signoff/pending`` now. The top's own sign-off run (on the partition's
views, not flat) passed
``structure``, ``equiv`` and ``rtl`` now that the scan tie is gone, and
port skew now that the route tables' leaf copies sit halfway. It left:

* ``slack``: setup -65.4 ps at SS on 60 endpoints, all AHB-Lite write data
  into the staging register, and hold -23.0 ps at FF on 5 AHB-Lite inputs.
* ``electrical``: 37 pins over the 320 ps slew limit (91 in signoff-2),
  worst 400 ps, all crossbar outputs to ``xbar_out`` pins, and the
  ``port_buffers`` item under its ``tool:`` row.
* ``clocks``: one register clock pin at 69.5 ps at TT (limit 60),
  ``u_crossbar.g_output[2].valid_q_reg``, which the tree builder hung on an
  upper net of the register tree.
* ``ir``: 4.31% (VDD) and 4.27% (VSS) at the four partition nodes, under
  the ``tool:`` rows.

The own checks that read both levels flat gave:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figure
   * - flat timing, setup
     - FAIL
     - -50.3 ps at SS, 112 endpoints (``fit_two_q`` to ``beaten_by`` in the
       allocator, then ``u_regs.word_q`` to ``ahb_hrdata``); FF meets
   * - flat timing, hold
     - FAIL
     - -28.8 ps at SS, -69.4 ps at FF on 100 endpoints, all AHB-Lite inputs
       into ``u_regs`` and ``ahb_hresp_reg``
   * - clock insertion, at most 595 ps
     - PASS
     - latest sink 544.5 ps at SS (``u_rt_east``), 388.9 ps at FF
   * - clock skew, at most 100 ps
     - FAIL
     - 135.0 ps at SS, 118.2 ps at FF
   * - latency match, within 20 ps
     - PASS
     - every copy +2.3 ps at SS and +0.7 ps at FF
   * - clock-pin slew, 80 ps from the SDC
     - FAIL
     - 122.4 ps at SS at the input of a buffer below a crossbar clock gate
   * - scan shift
     - PASS
     - all 36 chains of 487 to 504 flops, 20,484 bits compared
   * - reset four-state check
     - PASS
     - no control output X or Z in 300 cycles after reset
   * - hold-buffer area, SLVT share
     - PASS
     - 3.86% summed; 2,127 SLVT cells, 1.71% of the tile
   * - IR drop summed over the levels
     - PASS
     - 0.48% + 0.46% (VDD), 0.52% + 0.47% (VSS), the top's part read from
       its node voltages without the partitions' nodes

Both the skew and the AHB-Lite misses come from one cause. The top's
registers sit at 494.5 ps mean at SS flat, 65 ps after the partitions'
registers (427 to 432 ps), while the tree stage balanced them to within
8 ps on placement estimates (440.6 ps against 437 to 444 ps). The routed
tree of the top is that much slower than its estimate, so the AHB-Lite
registers, which count their port budgets from the flat mean, capture late
(hold) and launch late (``ahb_hrdata`` setup). The next tree must be
balanced on routed parasitics, or its estimate set to the layers that the
router gives the tree.

Clean rebuild (signoff-2)
-------------------------

``make signoff RECORD=1`` ran on a fresh clone of commit 2fd9cbc with an
empty build folder, at 8 threads, in 214 minutes: partition to views in 48,
top to GDS in 89 (58 of them in detailed route, 19 GB), the top's sign-off
run in 54 while the partition's ran beside the top build, then the own
checks. It reached GDS at both levels and ran the command and every own
script. The partition repeated signoff-1 exactly (same stage figures, same
two misses). The command's lock check read N/A in the clone, because it
compares against a lock that only the main checkout can see.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Result
     - Figure or cause
   * - ``signoff run`` port_pair
     - OPEN
     - 24 passed; setup -1.0 ps and one SI pin at 326 ps, both pending
   * - ``signoff run`` group_switch
     - FAIL
     - 20 passed; failed: structure, equiv, rtl, slack, clocks, electrical,
       ir (details below)
   * - floorplan checks, both levels
     - PASS
     - on 6_final
   * - flat timing (sta, both netlists and SPEFs)
     - FAIL
     - setup -262.9 ps SS; hold -28.4 ps SS and -75.4 ps FF (229 endpoints);
       one driver without parasitics (``scan_out[32]``)
   * - clock report, latency match, clock slew
     - FAIL
     - no figures: the same unannotated driver stops each session's figures
   * - scan shift
     - FAIL
     - partition chains pass; top chain 32 differs after 39 of 65 shifts
   * - reset four-state check
     - PASS
     - no control output X or Z in 300 cycles after reset
   * - hold-buffer area, SLVT share
     - PASS
     - 3.22% summed over the tile; 0 SLVT cells
   * - IR drop summed over the levels
     - FAIL
     - 0.54% + 4.26% (VSS) from the reports; see below

The top's failures and their causes:

* ``structure``, ``equiv``, scan chain 32 and the flat sessions' missing
  parasitics have one cause. The RTL ties the scan outputs low, and once the
  floorplan removed the mapping buffers they shared the tie net of the strap
  pins that are tied low, which kept the name ``scan_out[32]``. The stitched
  chain then drove the port while the netlist also showed the tie on it
  (``TIELOx1 _32842_ (.L(scan_out[32]))``). The stitch's own tie release
  renamed such a net only when it carried the name of the last port taken
  off it. signoff-3 ran with a workaround in the top floorplan (commit
  ed4c73f). The release now renames a tie net that carries any scan port's
  name and the workaround is gone; a top placement with it gave
  ``TIELOx1 _32836_ (.L(scan_tie_32))`` and ``assign scan_out[32] =
  scan_chain_32_out``, and the partition's chains came out as in signoff-3.
* ``rtl``: 278 of 1,806 registers differ from the RTL. Synthesis widens the
  allocator's arrays that are written per element in generate loops
  (``memory_share`` and ``opt_mem_widen`` pack four words into one), so
  ``input_hold_q[3][1]`` comes out as ``input_hold_q[0][10]_reg``, and
  ``opt -purge`` names each round-robin mask register after its alias
  ``beaten_by``. The check then falls back to an optimised reading of the
  RTL, which widens the same way, but only if every point is proved, and
  the four strap inputs on the tie net above stopped that. A trial outside
  the flow (``proc`` and ``memory -nordff -nowiden`` ahead of ``synth``, and
  the register outputs' names kept through ``opt -purge``) passed the check
  on the synthesized netlists of both levels by name alone, for 60 more top
  cells and 199 more partition cells. It changes both levels' netlists, so
  it waits for the next full rebuild.
* ``slack``: setup -273.5 ps on the request paths (fixed since, see
  ``request_paths.rst``), output setup at ``ahb_hrdata`` -253 ps, and hold
  at ``ahb_hready`` into ``u_regs.read_q_reg`` -57 ps at FF. That register's
  leaf buffer is 100 ps later than the mean at FF.
* ``clocks``: port skew 79 ps at SS (limit 50) at the east route table's
  registers, and clock slew 144 ps at TT (limit 60) at two crossbar
  registers. The east table's copy of its leaf buffer sat at the table, 80 um
  from the leaf, and loaded the net that feeds the leaves. The tree now has
  a buffer every 40 um and the copies sit halfway (commit 0315816); at the
  tree, with placement parasitics, that brought the worst register clock
  slew from 132 to 83 ps and the spread from 62 to 47 ps at SS.
* ``electrical``: 91 pins over the 320 ps slew limit (worst 433 ps). The
  worst are crossbar outputs, an ``INVx1`` or ``BUFx2`` after a
  ``u_crossbar.flit_out`` register driving 90 to 180 um of wire to a
  partition's ``xbar_out`` pin, which repair at global route left alone
  because its estimate stayed under the limit. Not fixed yet. Also
  ``port_buffers`` for the 2,192 link ports, which are wired straight to
  partition pins whose buffers are inside the partition. The command checks
  for a buffer at the top's level only, so this item stays open with a
  ``tool:`` reason in ``signoff/pending``.
* ``ir``: 4.30% (VDD), 4.26% (VSS) against the top's 2%. The node voltages
  (``ir/VDD.voltage.csv``) show the cause. Each partition appears as one
  node that carries its whole 65 mA, and only those four nodes are below
  0.627 V. Every other node of the top is within 0.46% (VDD) and 0.47% (VSS).
  The own IR sum now reads the top's drop from those voltages without the
  partitions' nodes, which gives 0.42% + 0.46% (VDD) and 0.54% + 0.47% (VSS)
  on this run, and the command's figure stays open with a ``tool:`` reason.

Two runs on the way decided changes: ``pins-1`` and ``pins-2``
(``request_paths.rst``).

Routing ECO trial (eco-1)
~~~~~~~~~~~~~~~~~~~~~~~~~

A routing ECO stage between detailed route and fill was tried outside the
flow on signoff-2's routed partition, with the partition SDC of that commit,
at 4 threads. It extracts the routed database, repairs slew, setup and hold
at SS and FF, legalizes only the new and resized cells, frees the wires of
the nets whose pins changed and routes again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS
     - -1.0 ps
     - +12.4 ps
   * - Hold at FF
     - +7.3 ps
     - +8.1 ps
   * - Slew over 320 ps
     - 1 pin
     - 0
   * - Router markers
     - 0
     - 18 (6 M1, 12 M2 spacing)

Eight buffers were added and one cell changed flavour, but the stage is not
in the flow yet, for three reasons. ``extract_parasitics`` rewrites every
wire and drops the router's patches, so the stage has to set the wires
aside during extraction. The router's first route stopped with
``[ERROR DRT-1231] Pin u_port0.g_vc\[2\].g_adaptive.u_fifo.entry_q\[1\]\[5\]_reg/SI
does not have access point`` on a net that was not touched, and only a
second route with that net freed finished. And the 18 markers remaining
lie between untouched clock nets (the tree's roots, which carry a wider
spacing rule) and the supply rails, where the first detailed route reported
none. Each route covers the whole partition, 75 minutes in all here.

First make signoff (signoff-1)
------------------------------

``make signoff RECORD=1`` ran at commit e75aa4f and 8 threads, on a build
folder whose stages were reused by their content hashes: the partition's
from route-2 and the top's up to its tree. It builds both levels to GDS, runs
``signoff run`` on each level (the partition while the top is built) and then
the project's own checks under ``checks/``. The run table holds its rows.
``runs/signoff.csv`` is written by ``signoff run --record`` in this run and
holds the partition's figures, against which later runs are compared.

Some of the reused stages were not rebuilt after edits to shared scripts
and settings that only act on the other level (the top's held link nets, its
repair settings and a scan tie rename that applies to no partition net):
their input hashes were renewed by hand instead. A clean checkout rebuilds
every stage and should give the same figures, but that rebuild has not been
run.

Partition
~~~~~~~~~

The partition passes 25 checks, and two stay open in ``signoff/pending``::

    OPEN  electrical   fail slew/func/SS: 1 pins over; worst
                       u_port0.g_vc[0].g_adaptive.u_fifo.entry_q[0][6]_reg/SI 0.3262 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.001001 ns (at least 0), u_port0.u_queue.read_slot_q[0]_reg/QN
                       to u_port0.u_queue.u_store.u_sram_hi/raddr_in[2]; 1 of 8124 endpoints miss
    SIGNOFF OPEN port_pair (not signed off): 25 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - signoff-1
   * - Setup WNS at SS (ps)
     - -15.2
     - -1.0
   * - Hold WNS at FF (ps)
     - 2.7
     - 7.3
   * - Worst clock-pin slew at TT over 60 ps
     - 9 pins, 99.5 ps
     - none
   * - IR drop, worst rail (limit 1.0%)
     - 1.13% (VSS)
     - 0.54%
   * - Utilization (cells, taps and macros over the core)
     - 57.6%
     - 54.3%
   * - Placed cells
     - not in its record
     - 25,685
   * - Mean register arrival at SS, with the SDC's driver (ps)
     - not in its record
     - 233.9
   * - Register skew / port-register skew (ps)
     - not in its record
     - 33.9 / 20.3
   * - Power at SS (mW, with 2 mW per queue SRAM)
     - 40.8
     - 40.8

The partition's own scan check passes (8 chains of 487 to 488 flops, 4,424
bits compared) and so does the floorplan check on the routed database.

Top
~~~

The top was built on the partition's routed views. Its detailed route was
still in its third iteration (2,775 markers) when the run was stopped at the
end of the session, so the top's sign-off run, its GDS and the flat checks
did not run, and none of their figures exist. The next ``make signoff``
redoes every stage, since the flow changed after this run (commit 84a7f70).
What the top reached:

.. list-table::
   :header-rows: 1

   * - Stage (OpenROAD, top alone on the partition's SS model)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Notes
   * - placement, ideal clocks
     - -313.0
     - -98.3
     - 1,298 cells swapped to LVT, no gain on the worst paths
   * - tree built and repaired
     - -248.3
     - -79.8
     - top registers 423.8 ps, partition registers 421.7 to 428.0 ps at SS
   * - global route
     - -303.9
     - -101.0
     - no overflow, hold -12.9 ps, 20,821 cells, 545 hold buffers

Every one of the 30 worst paths runs from a partition's ``request_port``
output (mostly ``u_pair_ring_a``, the north-east copy) through 20 to 22
cells of the allocator into its counters, grant registers or room bits::

    -248.3    22     u_pair_ring_a/request_port[7]   u_allocator.g_output[1].g_region[0].count_q[0]_reg/D
    -246.1    22     u_pair_ring_a/request_port[7]   room_two[1]_reg/D

The request leaves the partition 230 ps after its clock (the model's arc at
SS). Three buffers then carry it about 150 um to the allocator, which costs
about 200 ps, and the allocation logic takes about 700 ps after repair. The
plan gave the top about 700 ps for all of it. The placement picture shows why
the wire is long: the top's cells crowd west of the strip's centre, while
the north-east partition's request pins lie at its east end. The fixes
belong to the next work: keep the allocator at the die centre with a region,
and let each partition send requests already filtered by the room and
readiness bits that the top broadcasts to it, which takes the first levels
of the allocation into the partition's cycle. Both change the design and
will be reviewed first.

The worst hold at global route is at the link outputs that pass straight
from a partition pin to a top port (``term0_tx_data[108]``, -12.9 ps). The
partition launches them on its own tree, whose earliest registers come
before the top's mean, and the port's minimum output delay is 0 against the
top's mean.

Run by hand on the routed partition and the top at global route (not the
final top), ``checks/metrics.py`` gave::

    PASS port_pair: 1217 hold buffers, 124.21 of 3589.70 um2 of cells, 3.46% (under 10%)
    PASS group_switch: 545 hold buffers, 55.62 of 2812.77 um2 of cells, 1.98% (under 10%)
    PASS summed: 552.45 of 17171.57 um2, 3.22% (under 10%)
    PASS flat: 0 of 123561 cells, 0.00% (at most 32%)

These stand until the final top exists.

Runs that stopped
~~~~~~~~~~~~~~~~~

Four runs on the way stopped with an error. Each decided a change in the
flow.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Tool line
     - Cause and fix
   * - first fill of route-1
     - ``[ERROR DPL-0050] No fillers found for LVTN.``
     - Repair had swapped cells to LVT, and only RVT fillers were listed.
       The fill now lists both flavours.
   * - partition placement for route-2
     - ``Error: place.tcl, 83 Ambiguous command name "ge"``
     - ``flow/place.tcl`` was edited while OpenROAD was reading it. No fix in
       the flow; the stage was run again untouched.
   * - top global route (early model)
     - ``[INFO DPL-0035]  wire11869`` ``[ERROR DPL-0036] Detailed placement failed.``
     - ``repair_design`` put a wire buffer in the crowded strip centre, and
       its own legalization found no site within reach. Global-route repair
       at the top now runs with ``-max_wire_length 200``, and the top's
       legalization after repair reaches 1000 by 300 um.
   * - first top build of signoff-1
     - ``[ERROR ODB-0372] Attempt to disconnect iterm place10510/VSS of dont_touch net VSS``
     - The pass that holds the link nets also held ``VDD`` and ``VSS``. It now
       takes only the link ports.
