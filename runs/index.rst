Runs
====

One row per run that decided something. Setup figures are at SS in ``func``,
in ps: with ideal clocks and placement parasitics up to placement, and from
sign-off's own extraction with the tree for routed runs. Hold is the worst
hold slack at FF, overflow is the global router's, DRC the detailed router's
markers. Area is the placed standard-cell area without fill, taps and macros.
TNS is in ps. Runs that stopped at the tree give OpenROAD's figures after
the tree and its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells / area (um2)
     - Record
   * - place-125
     - 3508626
     - ``port_pair``
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 25,270 / 3,210
     - ``first_placement.rst``
   * - place-125
     - 3508626
     - ``group_switch``
     - placement
     - -7.3
     - -183.6
     - not run
     - not run
     - not run
     - not counted
     - ``first_placement.rst``
   * - qdepth-115
     - 3508626
     - ``port_pair``
     - placement
     - -0.4
     - -0.4
     - not run
     - not run
     - not run
     - 23,646 / 2,995
     - ``qdepth.rst``
   * - place-115
     - af8985c
     - ``port_pair``
     - placement
     - -0.4
     - -0.4
     - not run
     - not run
     - not run
     - 23,646 / 2,995
     - this table
   * - place-115
     - af8985c
     - ``group_switch``
     - placement
     - -7.6
     - -51.0
     - not run
     - not run
     - not run
     - 19,273 / 2,422
     - this table
   * - route-1
     - 0260195
     - ``port_pair``
     - GDS, sign-off
     - -15.2
     - -30.8
     - 2.7
     - 0
     - 0
     - 21,572 / 3,584 (cells as the size check counts them)
     - ``first_route.rst``
   * - route-2 (signoff-1)
     - 44e780d
     - ``port_pair``
     - GDS, sign-off
     - -1.0
     - -1.0
     - 7.3
     - 0
     - 0
     - 25,685 / 3,590
     - ``signoff.rst``
   * - signoff-1
     - e75aa4f
     - ``group_switch``
     - global route (detailed route stopped)
     - -303.9
     - -101,040
     - -12.9
     - 0
     - not reached
     - 20,821 / 2,813
     - ``signoff.rst``
   * - signoff-2
     - 2fd9cbc
     - ``port_pair``
     - GDS, sign-off OPEN
     - -1.0
     - -1.0
     - 7.3
     - 0
     - 0
     - 25,685 / 3,590
     - ``signoff.rst``
   * - signoff-2
     - 2fd9cbc
     - ``group_switch``
     - GDS, sign-off FAIL
     - -273.5
     - -85,007
     - -57.1
     - 0
     - 0
     - 20,821 / 2,813
     - ``signoff.rst``
   * - pins-1
     - a1ecb29 (partition part)
     - ``group_switch``
     - tree, on early views
     - -101.1
     - -14,565
     - not run
     - not run
     - not run
     - not counted
     - ``request_paths.rst``
   * - pins-2
     - a1ecb29
     - ``group_switch``
     - tree, on early views
     - -4.6
     - -6.7
     - not run
     - not run
     - not run
     - 20,542 cells
     - ``request_paths.rst``
   * - eco-1
     - 2fd9cbc, outside the flow
     - ``port_pair``
     - routing ECO, 18 markers left
     - 12.4
     - 0.0
     - 8.1
     - not run
     - 18
     - 25,693 cells
     - ``signoff.rst``
   * - signoff-3
     - a1ecb29
     - ``port_pair``
     - GDS, sign-off OPEN
     - -1.5
     - -1.8
     - -2.9
     - 0
     - 0
     - 25,977 / 3,623
     - ``signoff.rst``
   * - signoff-3
     - a1ecb29 to be9cca7 (top stages)
     - ``group_switch``
     - GDS, sign-off run
     - -65.4
     - -1,366
     - -23.0
     - 0
     - 0
     - 20,699 / 2,776
     - ``signoff.rst``
   * - clock-1
     - 138f8b4
     - ``group_switch``
     - global route (detailed route killed for memory)
     - -12.7
     - -100.5
     - not run
     - 0
     - not run
     - not counted
     - ``top_clock_layers.rst``
   * - clock-2
     - 96030c1 (tree script)
     - ``group_switch``
     - tree only, on clock-1's placement
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not counted
     - ``top_clock_layers.rst``
   * - eco-2
     - 9991279 (ECO without the hold fallback)
     - ``port_pair``
     - routing ECO on signoff-3's routed partition
     - +11.7 (repair estimate)
     - 0
     - -1.8
     - 0
     - 0
     - not counted
     - ``eco_trials.rst``
   * - eco-3
     - 96030c1
     - ``group_switch``
     - routing ECO on signoff-3's routed top, stopped in routing
     - +0.0 (repair estimate)
     - not measured
     - not measured
     - 0
     - 1,515 after the 0th pass
     - not counted
     - ``eco_trials.rst``
   * - signoff-4
     - 138f8b4 to f739c90, sign-off at 6f01b2f
     - ``port_pair``
     - GDS, SIGNOFF PASS
     - +15.0
     - 0
     - +8.2
     - 0
     - 0
     - 26,177 / 3,643
     - ``signoff.rst``
   * - signoff-4
     - f739c90
     - ``group_switch``
     - GDS, sign-off FAIL (slack, clocks, levels)
     - -63.9
     - -3,142
     - -4.9
     - 0
     - 0
     - 22,465 / 3,020
     - ``signoff.rst``
   * - clock-3
     - 2f27a7e (partition clock nets on M4 to M6)
     - ``port_pair``
     - global and detailed route and extraction on signoff-4's ``4_cts.odb``
     - +9.8 (global route), +4.4 (extracted)
     - 0
     - +8.6 (extracted, flow)
     - 0
     - 0
     - not counted
     - ``partition_clock_layers.rst``
   * - eco-4
     - 2f27a7e with three attempts
     - ``group_switch``
     - routing ECO on signoff-4's routed top, final
     - -32.6
     - not measured
     - -8.6
     - allowed in the ECO
     - 0
     - not counted
     - ``eco_trials.rst``
   * - eco-5
     - e666e17
     - ``group_switch``
     - routing ECO on signoff-4's routed top, final
     - -5.4
     - -14.7
     - +3.2
     - allowed in the ECO
     - 0
     - not counted
     - ``eco_trials.rst``
   * - signoff-5
     - 2f27a7e to 05056cb, sign-off at d92b9c9
     - ``port_pair``
     - GDS, SIGNOFF PASS
     - +16.1
     - 0
     - +9.3
     - 0
     - 0
     - 26,082 / 3,634
     - ``signoff.rst``
   * - signoff-5
     - d92b9c9
     - ``group_switch``
     - global route (stopped in detailed route)
     - -1.6 (global route)
     - -1.8
     - -39.2 (global route)
     - 0
     - not run
     - not counted
     - ``signoff.rst``
   * - clock-4
     - 8232ec2 (top tree balanced at global route)
     - ``group_switch``
     - tree, repair and global route on signoff-5's placement
     - +2.6 (global route)
     - 0
     - +5.2 (global route)
     - 0
     - not run
     - 22,600 cells
     - ``top_clock_route_balance.rst``
   * - signoff-6
     - signoff-5's partition stages (unchanged at 8232ec2), sign-off at 574aebb
     - ``port_pair``
     - GDS, SIGNOFF PASS
     - +16.1
     - 0
     - +9.3
     - 0
     - 0
     - 26,082 / 3,634
     - ``signoff.rst``
   * - signoff-6
     - 8232ec2, a29e1e3 (ECO), sign-off at 574aebb
     - ``group_switch``
     - GDS, SIGNOFF OPEN
     - -114.4
     - -614.2
     - +2.5
     - 0
     - 0
     - 22,681 / 3,067
     - ``signoff.rst``
   * - eco-6
     - 47b1939 (ECO reads the constraints after the SPEF, port cells at their loads)
     - ``group_switch``
     - routing ECO on signoff-6's routed top, stopped in detailed route
     - -4.6 before repair, routed not measured
     - -11.8 before repair
     - -1.4 before repair
     - allowed in the ECO
     - 2,825 after two passes (stopped)
     - not counted
     - ``eco_trials.rst``
   * - clock-5
     - f54b6ee (tree stage: midway pin arrival, BUFx8 leaves on wide nets, BUFx24 branches)
     - ``group_switch``
     - tree stage with its global-route balance, on signoff-6's placement
     - -520.5 before repair
     - not compared
     - not run
     - 0
     - not run
     - not counted
     - ``partition_branch_mid.rst``
   * - eco-7 (first start)
     - f54b6ee (partitions on the midway arrival, read without a timing update)
     - ``group_switch``
     - routing ECO on signoff-6's routed top, stopped in the branch balance
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not counted
     - ``eco_trials.rst``
   * - eco-7
     - 46df996 (ECO routing in sessions of its own, partitions on the midway arrival)
     - ``group_switch``
     - routing ECO and final stage on signoff-6's routed top
     - -4.1 (flow's final report)
     - -7.2
     - +4.7 (flow's final report)
     - allowed in the ECO
     - 0 (second session)
     - not counted
     - ``eco_trials.rst``
   * - signoff-7
     - signoff-6's partition to detailed route; ECO and final at f54b6ee; sign-off at 3cb87ea
     - ``port_pair``
     - GDS, SIGNOFF PASS
     - +16.1
     - 0
     - +9.3
     - 0
     - 0
     - 26,082 / 3,634
     - ``signoff.rst``
   * - signoff-7
     - 46df996 (from floorplan), sign-off at 3cb87ea
     - ``group_switch``
     - GDS, SIGNOFF OPEN
     - -15.0
     - -91.9
     - +4.9
     - 0
     - 0
     - 22,660 / 3,038
     - ``signoff.rst``
   * - clock-6
     - the route tables' leaf copies two thirds of the way to the leaf (committed with its record)
     - ``group_switch``
     - tree stage with its global-route balance, on signoff-7's placement
     - -520.8 before repair
     - not compared
     - not run
     - 0
     - not run
     - not counted
     - ``partition_branch_mid.rst``
   * - views-1
     - scratch sessions on signoff-7's databases; views.tcl at 6503354
     - ``port_pair`` views, ``group_switch`` timed on them
     - timing only
     - -49.1 (flat -48.9; old view +34.1)
     - not compared
     - +4.9
     - not run
     - not run
     - not counted
     - ``timing_views.rst``
   * - grt-probe-1
     - global route of signoff-8's tree database, setup repair without buffering or cloning, 6 threads
     - ``group_switch``
     - global route
     - -2.1 (from -102.9)
     - -2.1
     - +5.1
     - 0
     - not run
     - not counted
     - ``signoff.rst`` (signoff-8)
   * - place-probe-1
     - f372933's placement on signoff-8's power-grid database, 6 threads
     - ``group_switch``
     - placement
     - -6.7
     - -89.5
     - not run
     - not run
     - not run
     - not counted
     - ``signoff.rst`` (signoff-8)
   * - rel-1
     - 6503354, ``make signoff RECORD=1`` from a clean clone, 8 threads
     - both
     - stopped at the top's global route (session time), partition built
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - not counted
     - ``signoff.rst`` (signoff-8)
   * - signoff-8
     - 6503354 (views, top from floorplan; global route from grt-probe-1), command and own checks at 6503354
     - ``group_switch``
     - GDS, SIGNOFF OPEN
     - setup passes (flow +12.8; flat +11.9)
     - 0
     - passes (flat +4.0)
     - 0
     - 0
     - 22,516 cells
     - ``signoff.rst``
   * - signoff-9 (release 1.0)
     - b8a757f, ``make signoff RECORD=1`` from a clean clone, 8 threads
     - both
     - GDS; partition SIGNOFF PASS, top SIGNOFF FAIL (``ir``, ``electrical``)
     - partition +16.1, top +9.7 (command); flat +9.6
     - 0
     - partition +9.3, top +1.7; flat +1.7
     - 0
     - 0
     - top 22,525 cells
     - ``signoff.rst``
   * - signoff-10
     - 735a815, ``make signoff RECORD=1`` from a clean clone, 8 threads
     - both
     - GDS; partition SIGNOFF PASS, top SIGNOFF OPEN (``ir``, ``electrical`` on ``tool:`` rows)
     - partition +16.1, top +12.3 (command); flat +12.8
     - 0
     - partition +9.3, top +5.8; flat +5.8
     - 0
     - 0
     - top 22,511 cells
     - ``signoff.rst``
   * - signoff-11
     - 4a36e2e, ``make signoff RECORD=1`` from a clean clone, 8 threads
     - both
     - GDS; partition SIGNOFF PASS, top SIGNOFF OPEN (``ir``, ``electrical`` on ``tool:`` rows)
     - partition +16.1, top +8.9 (command); flat +8.5
     - 0
     - partition +9.3, top +6.0; flat +6.0
     - 0
     - 0
     - top 22,573 cells
     - ``signoff.rst``
   * - ir-straps-1
     - c217029's ``make check-ir-sum`` on signoff-10's layout and reports (again on signoff-11's, same figures)
     - both
     - IR mesh from M8 rows; fails at 50 um (12.0% summed), passes at 10.8 um (1.63% VDD, 1.82% VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - ``ir_straps.rst``
   * - table-chain-1
     - the route-table chains tried from every net up to the port, on signoff-11's placement, 4 threads
     - ``group_switch``
     - tree stage, stopped
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not counted
     - ``route_table_chains.rst``
   * - table-chain-2
     - 3c30b59's top tree stage on signoff-11's placement, 4 threads, then tree repair and global route
     - ``group_switch``
     - global route
     - +20.0 after the tree repair, +5.3 at global route
     - 0
     - not judged
     - 0
     - not run
     - not counted
     - ``route_table_chains.rst``
   * - signoff-12
     - 73ced65 and, from the top's first stage, 3c30b59; ``make signoff RECORD=1`` in a clean clone, 8 threads
     - both
     - GDS; partition SIGNOFF PASS, top SIGNOFF FAIL (``slack``: one hold path), own checks 12 of 16
     - partition +12.4, top +13.2 (command); flat +11.4
     - 0
     - partition +5.2, top -1.9; flat -1.9
     - 0
     - 0
     - top 22,546 cells
     - ``signoff.rst``
   * - signoff-13
     - 011d0bc and, from the partition's detailed route on (before the top's first stage), d43f253; ``make signoff RECORD=1`` in a clean clone, 8 threads
     - both
     - GDS; partition SIGNOFF PASS, top SIGNOFF FAIL only on two stale hold rows of ``signoff/pending`` (``slack`` alone passes once they are removed; OPEN on ``tool:`` rows), own checks all pass
     - partition +12.4, top +10.0 (command); flat +12.4
     - 0
     - partition +5.2, top +5.2; flat +5.2
     - 0
     - 0
     - top 22,552 cells
     - ``signoff.rst``
   * - signoff-14
     - 9fb9876, fast-forwarded to 1825a87 (testbench and documents only) during the top's detailed route and to 45fcb3d (the ECO's link-net skip) after its ECO stopped on RSZ-3017; ``make signoff RECORD=1`` in a clean clone, 8 threads
     - both
     - GDS; partition SIGNOFF PASS, top SIGNOFF FAIL on hold at two north-row link inputs (OPEN on its ``tool:`` rows), own checks fail on flat hold and port-register spread
     - partition +10.4, top +15.6 (command); flat +12.4
     - 0
     - partition +0.9, top -10.2; flat -6.4
     - 0
     - 0
     - top 22,924 cells
     - ``signoff.rst``
   * - signoff-15
     - 13168a9; ``make signoff RECORD=1 THREADS=8`` in a clean clone, 8 threads
     - both
     - GDS; partition SIGNOFF PASS, top SIGNOFF FAIL on slew (37 loads of ``net9263`` at up to 372.7 ps against 320) and on four stale hold rows of ``signoff/pending``, own checks all pass
     - partition +10.9, top +16.1 (command); flat +12.5
     - 0
     - partition +8.4, top +1.4; flat +1.4
     - 0
     - 0
     - top 23,056 cells, 3,057.7 um2
     - ``signoff.rst``
   * - signoff-16
     - f6eccd6 (the top's slew round), in signoff-15's clone and build folder, from the top's routing ECO; ``make signoff RECORD=1 THREADS=8``, 8 threads
     - both
     - GDS; partition SIGNOFF PASS, top SIGNOFF OPEN on its three ``tool:`` rows only, own checks all pass
     - partition +10.9, top +16.1 (command); flat +12.5
     - 0
     - partition +8.4, top +1.4; flat +1.4
     - 0
     - 0
     - top 23,061 cells, 3,058.3 um2
     - ``signoff.rst``
   * - signoff-17
     - 28bc052 (documents only after f6eccd6); ``make signoff RECORD=1 THREADS=8`` in a clean clone with an empty build folder, 8 threads
     - both
     - GDS; the same verdicts and recorded figures as signoff-16, DEFs and netlists equal byte for byte
     - partition +10.9, top +16.1 (command); flat +12.5
     - 0
     - partition +8.4, top +1.4; flat +1.4
     - 0
     - 0
     - top 23,061 cells, 3,058.3 um2
     - ``signoff.rst``
   * - probe-1
     - 2021dc4 with ``-skip_buffer_removal`` in ``eco.tcl`` (77d9969), 6 threads
     - ``port_pair``
     - final and views (the first ECO attempt crashed in OpenROAD's buffer removal)
     - +10.6 (OpenROAD, final)
     - 0.0
     - not run
     - 0
     - not counted
     - 26,848 synthesized / 4,780
     - ``ready_protocol.rst``
   * - probe-1
     - 2021dc4 with 77d9969, 6 threads, on probe-1's partition views
     - ``group_switch``
     - global route (detailed route stopped)
     - +15.6 (OpenROAD, global route)
     - 0.0
     - not run
     - 0
     - not run
     - 20,742 synthesized
     - ``ready_protocol.rst``
   * - hold-round-1
     - ``eco_hold.tcl`` (d43f253) on slew-probe-2's rerouted top, 4 threads, its routing at 6, final, flat checks
     - ``group_switch``
     - hold round, routing, final, flat checks
     - flow +6.5; flat +12.4
     - 0
     - flat +5.2
     - not run
     - 0
     - not counted
     - ``hold_round.rst``
   * - slew-probe-2
     - the routing ECO with the lone-far-load repeater rule on signoff-12's routed top, 4 and 6 threads, final, flat checks
     - ``group_switch``
     - ECO, final, flat checks
     - flow +6.5; flat +12.4
     - 0
     - flat -0.4
     - not run
     - 0
     - not counted
     - ``clock_slew_repeaters.rst``
   * - ir-wide-1
     - ``checks/ir_straps.py`` on signoff-11's shape dump with the M7 straps widened in the dump
     - ``group_switch``
     - IR estimate only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - ``ir_straps.rst``
   * - ir-probe-1
     - the top's ``ir`` group alone (``--only ir``) on signoff-8's build, at b8a757f and with landing-point sources
     - ``group_switch``
     - IR only, both runs fail
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - not counted
     - ``ir_partition_nodes.rst``
   * - slew-probe-1
     - a5ce541's routing ECO on signoff-8's routed top, 4 threads
     - ``group_switch``
     - ECO, final, flat checks
     - flow +9.1; flat +8.2
     - 0
     - flat +1.4
     - not run
     - 0
     - not counted
     - ``clock_slew_repeaters.rst``
   * - spread-probe-1
     - routing ECO delaying every early top leaf, on signoff-9's routed top, 4 threads
     - ``group_switch``
     - ECO, final, flat checks
     - flow -1.4; flat -1.8
     - -1.8
     - flat +3.3
     - not run
     - 0
     - not counted
     - ``port_register_leaves.rst``
   * - spread-probe-2
     - routing ECO delaying early leaves of port registers, on signoff-9's routed top, 4 threads
     - ``group_switch``
     - ECO, final, flat checks
     - flow +8.9; flat +8.5
     - 0
     - flat +6.0
     - not run
     - 0
     - not counted
     - ``port_register_leaves.rst``

place-115 is the same flow as place-125 with ``QUEUE_DEPTH`` at 115, run by
``make pp-place pp-views top-place`` at 6 threads. The partition's outline
follows its synthesized area: 158.1 x 49.7 um at 115 (54.6% placed), and the
die 330.8 x 172.0 um, with a 70.0 um strip and an 11.97 um channel. The top's
worst paths are still the allocator's grant loop (20 to 22 cells, -7.6 ps).

Other records: ``handoff_signoff-3.rst``, ``handoff_signoff-6.rst``, ``handoff_signoff-7.rst``, ``handoff_signoff-9.rst``, ``handoff_signoff-11.rst`` and ``handoff_signoff-13.rst`` (the hand-off views of those runs, the last three releases 1.0, 1.1 and 1.2), ``model_compare_signoff-3.rst``, ``model_compare_signoff-6.rst``, ``model_compare_signoff-7.rst``, ``model_compare_signoff-9.rst``, ``model_compare_signoff-11.rst``, ``model_compare_signoff-12.rst`` and ``model_compare_signoff-13.rst`` (the timing model against flat), ``mutants.rst`` (the bench's mutation score), ``ci_first.rst`` (the landing checks, failed and passed), ``coverage.rst`` (line and branch coverage), ``clock_tree.rst`` (tree settings and the top's balancing), ``entry_pause.rst`` (the entry pause and the allocator loop at synthesis), ``bench_pause_reset.rst`` (the starvation and reset runs), ``clock_estimate.rst`` (the top tree's estimate against extraction), ``top_clock_layers.rst`` (clock-1 and clock-2, the top tree on M4 to M7), ``eco_trials.rst`` (eco-2 to eco-7, the routing ECO on signoff-3's, signoff-4's and signoff-6's databases), ``partition_clock_layers.rst`` (clock-3, the partition's clock nets on M4 to M6), ``top_clock_route_balance.rst`` (clock-4, the top tree balanced at global route), ``ir_partition_nodes.rst`` (the top's IR rows behind the one-node partition loads, and ir-probe-1), ``ir_straps.rst`` (ir-straps-1, the drop along the top's M7 straps against the die's M8 row pitch), ``clock_slew_repeaters.rst`` (slew-probe-1, clock repeaters in the routing ECO), ``port_register_leaves.rst`` (spread-probe-1 and -2, delay ahead of early leaves of port registers), ``partition_branch_mid.rst`` (clock-5 and clock-6, why the partitions ran early flat in signoff-6, and the tree stage's clock slew), ``timing_views.rst`` (views-1, what the partition's Liberty view left out), ``route_table_chains.rst`` (table-chain-1 and -2, the route tables' own clock chains) ``hold_round.rst`` (hold-round-1, hold repaired once more after the ECO's routing, and the check of the shared ECO procedures) and ``ready_protocol.rst`` (the ready protocol and entry pause repair, and probe-1).
