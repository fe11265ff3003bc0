Entry pause and the allocator loop
==================================

Two allocator changes were made together. The first fixes R17 of the design
review. An entering packet needs 10 free flits in its region and a continuing
packet 5, so a steady stream of continuing packets takes each freed packet's
room and the entering packet waits without bound. The ring model showed it as
a loop (``ring_starvation``), and the design had no fix. The second concerns
the allocator's one-cycle loop, which missed setup at SS in signoff-3
(``flat_setup`` in ``signoff/pending``, -50.3 ps). The round-robin pointers
were loaded from this cycle's grant, at the very end of that loop.

Fix
---

The allocator now has the entry pause of the specification. Each ring output
and region has a wait counter, an idle counter, a pause bit and a pause timer
(16 flops, 192 in all), fed only by registers, the registered requests and
the registered credits. The pause reaches the continuing requests through
the next state of ``fit_one_q``, so the loop from the room flags through both
arbiters to the counters gains no gate.

Both arbiter stages use ``gsw_round_robin_late``. Its pointer is loaded in the
cycle after a grant, from the registered grant (``grant_valid`` and
``grant_vc`` for the VC arbiters, ``granted_1_q`` and ``input_1_q`` for the
input arbiters). A granted input is not free and a granted output is closed
in that cycle, so no arbiter has a request then, and the grant order is
unchanged. An assertion in the module checks this in every simulation. The
route tables keep ``gsw_round_robin``, because their arbiter can grant in
consecutive cycles.

Model results
-------------

``make -C model model`` at commit 42c0902 (rumur 2025.02.02, two threads):

.. code-block:: text

   PASS allocator: no error, 215335 states, 9960597 rules fired, 20s
   PASS ring_starvation: no error, 161863 states, 1193118 rules fired, 9s
   PASS ring_starvation_late: no error, 209085 states, 1552986 rules fired, 12s
   PASS ring_no_entry_pause: reports "entering packet starves behind continuing traffic" as expected
   13 passed, 0 failed

The starvation check had to change. The old one saved a copy of the state
and looked for a loop back to it. Without an error to stop it, it did not
finish in five minutes (12 million states and growing). The new check bounds
the continuing packets that pass a waiting packet without room, which rules
out every such loop. The model pauses at one tile and on VC1 only (see
``model/murphi/README.rst``).

Bench results
-------------

``signoff run signoff/group_switch.toml --only lock,design,bench`` passes all
12 runs before (b512db0) and after (74990de, and again at 3b4cc6c, which
only names a constant), with ``design`` 14 of 14 and ``bench`` 15 of 15
items. The ``starvation`` run is not in this tree yet. Model tests:
``python3 -m pytest -q model`` gives 7 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - b512db0
     - 74990de
   * - ``bench_uniform_throughput``
     - 0.8024
     - 0.7924
   * - ``bench_permutation_throughput``
     - 1
     - 1
   * - ``bench_head_latency_cycles``
     - 11
     - 11

Uniform traffic now pauses continuing packets now and then. Under load, the
wait counter only returns to 0 after 8 cycles with no waiting request, so it
adds up over several entering grants and a pause can begin with no packet
starving. The figure stays above the 0.7 that the tile must carry.

``tests/gsw_allocator_pause_tb.sv`` drives the allocator alone. ``term0`` VC1
enters ``local_a0`` behind a stream of ``local_a1`` VC1 packets, whose
credits return a set delay after each grant, and ``+busy`` keeps ``term0``
sending VC0 packets to ``term1`` as well. We built it with
``verilator --binary --timing`` on ``gsw_pkg.sv``, the arbiter and
``gsw_allocator.sv``:

.. list-table::
   :header-rows: 1

   * - Allocator
     - ``+credit_delay=4``
     - ``+credit_delay=12``
     - ``+credit_delay=12 +busy``
   * - b512db0
     - never granted, FAIL
     - never granted, FAIL
     - never granted, FAIL
   * - 74990de
     - granted after 38 cycles, PASS
     - granted after 42 cycles, PASS
     - granted after 45 cycles, PASS

A local variant that counted waiting only on free inputs, as the first
version of the rule did, also never granted the packet with ``+busy``.

Loop depth
----------

``make top-synth`` at b512db0 and 74990de, then OpenSTA on
``build/group_switch/1_synth.v`` with ``constraints/group_switch.sdc`` and
the kit's SS Liberty of the SLVT, LVT and RVT cells and the SRAMs (ideal
clock, no wires, port_pair as a black box). Paths start at every
``fit_one_q`` and ``fit_two_q`` register.

.. list-table::
   :header-rows: 1

   * - Worst path from the room flags to
     - b512db0
     - 74990de
   * - any allocator register
     - 21 cells, 1049.8 ps, -118.8 ps (``count_q``)
     - 21 cells, 1026.9 ps, -95.9 ps (``count_q``)
   * - ``fit_one_q``, ``fit_two_q``
     - 21 cells, 943.8 ps, -12.8 ps
     - 19 cells, 926.3 ps, +4.6 ps
   * - pointer (``priority_mask_q``)
     - 19 cells, 1000.6 ps, -69.8 ps
     - no path
   * - busy windows (``input_hold_q``)
     - 20 cells, 1005.0 ps, -74.1 ps
     - 19 cells, 943.4 ps, -12.4 ps
   * - entry pause registers
     - none
     - 10 cells, 488.2 ps, +442.8 ps
   * - design WNS / TNS
     - -118.8 / -11,201.2 ps
     - -95.9 / -7,235.8 ps
   * - failing allocator endpoints
     - 191
     - 142
   * - flops / cells / area with macros
     - 2,016 / 18,727 / 3,818 um2
     - 2,208 / 20,215 / 4,002 um2

The pointer registers are off the loop, and the worst path still ends at a
credit counter, the decrement that must close in the cycle. It lost 23 ps,
probably because the grant nets no longer drive the pointer logic, but ABC
moves this path by about as much from one netlist to the next. Unsized
synthesis gives larger misses than signoff-3's flat timing, so these figures
compare the two netlists only.

Not run
-------

``signoff run ... --only coverage`` at 74990de gives 100% of lines (518 of
518) and of branches (247 of 247), so the existing runs already reach every
branch of the pause. Mutants were not run. The ``starvation`` bench run is
not in this tree yet. The physical flow was not run beyond ``top-synth``, so
the effect on ``flat_setup`` is unknown.
