Entry pause and reset runs
==========================

Three bench runs were added with the entry pause of the specification
(``Bubble rule``, ``Entry pause``) and the reset rules of the interface:
``starvation``, ``reset_start`` (two seeds) and ``reset_flit``. Their checks
and bounds are described in ``tb/README.rst``. They were run with the bench
built by Verilator 5.046 from the bench's ``tb/``, once on the RTL before the entry pause (commit b512db0)
and once on the allocator with the entry pause (commit e7fc9a9, rule as revised
in 46a3690).

Results
-------

On the RTL before the entry pause, the starvation run fails as
expected. The entering packet waits until the continuing stream stops::

    port 0 VC1 entering port 2 behind port 3: left 483 cycles after it arrived (bound 120), the last continuing packet before it after 469, continuing packets at most 8 cycles apart before
    BENCH FAIL at cycle 1278: port 0 VC1 entering port 2 behind port 3: waited 483 cycles, more than 120
    BENCH FAIL at cycle 1278: port 0 VC1 entering port 2 behind port 3: 54 continuing packets overtook it after 32 cycles of waiting
    BENCH FAIL at cycle 1278: port 0 VC1 entering port 2 behind port 3: continuing packets did not resume within 60 cycles
    port 6 VC3 entering port 5 behind port 4: left 484 cycles after it arrived (bound 120), the last continuing packet before it after 470, continuing packets at most 8 cycles apart before
    BENCH FAIL at cycle 1930: port 6 VC3 entering port 5 behind port 4: waited 484 cycles, more than 120
    BENCH FAIL at cycle 1930: port 6 VC3 entering port 5 behind port 4: 54 continuing packets overtook it after 32 cycles of waiting
    BENCH FAIL at cycle 1930: port 6 VC3 entering port 5 behind port 4: continuing packets did not resume within 60 cycles
    port 1 VC1 entering port 3 behind port 2, region never free: 0 pauses in 400 cycles, continuing packets at most 8 cycles apart (8 before)
    BENCH FAIL at cycle 2582: port 1 VC1 entering port 3 behind port 2: 0 pauses of continuing traffic in 400 cycles of waiting
    BENCH FAIL

On the allocator with the pause it passes::

    port 0 VC1 entering port 2 behind port 3: left 63 cycles after it arrived (bound 120), the last continuing packet before it after 39, continuing packets at most 8 cycles apart before
    port 6 VC3 entering port 5 behind port 4: left 56 cycles after it arrived (bound 120), the last continuing packet before it after 32, continuing packets at most 8 cycles apart before
    port 1 VC1 entering port 3 behind port 2, region never free: 4 pauses in 400 cycles, continuing packets at most 77 cycles apart (8 before)
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Run
     - This branch's RTL
     - Allocator with the pause
   * - ``+test=starvation +seed=1``
     - FAIL (expected)
     - PASS
   * - ``+test=reset_start +seed=1``, ``+seed=2`` (``+verilator+rand+reset+2``)
     - PASS
     - PASS
   * - ``+test=reset_flit +seed=1``
     - PASS
     - PASS
   * - the twelve runs of ``design.json``
     - PASS
     - PASS

The starvation checks were seen to fail on copies of the allocator with the
pause where one constant was changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - wait limit 24
     - ``continuing packets held before it had waited 32 cycles`` on
       ``local_b1``, and one pause in 400 cycles on ``local_a1``
   * - pause limit 50
     - ``continuing traffic resumed 58 cycles after the region's last credit``
   * - wait restart 0 after a timed-out pause, in place of 24
     - ``a pause began 24 cycles after the last one ended, expected within 8 waiting cycles``

With the wait limit at 24 the ``local_a0`` case still passed, because the last
continuing packet before the pause came 31 cycles after the entering one
against the 29 allowed. The check sees a pause that begins early only by more
than the spacing of the continuing stream (8 cycles here).

Sign-off list
-------------

The new runs are ``[[extra_bench]]`` entries in ``signoff/group_switch.toml``,
because ``design.json`` holds at most twelve. Sign-off's bench check runs only
the twelve. Its mutants and coverage checks run the extra entries too and stop
when a run fails with no mutant in place::

    ERROR mutants      0 of 1 items passed, 456 s
            error run: with no mutant on, run test=starvation,seed=1 of group_switch_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at cycle 1279: ...

The coverage check stops the same way (``ERROR coverage 1 of 2 items
passed``, item ``run``). The starvation entry therefore stops both checks
while the allocator had no pause, and both were listed in ``signoff/pending``
until the pause came in (commit 74990de).

Not checked
-----------

The starvation run covers the VC1 and VC3 regions of ``local_a0``,
``local_a1`` and ``local_b1``, and never the shared pool, where an entering
adaptive packet without room falls back to its escape VC. The end of a pause
on a falling ``P_tx_ready``, the idle counter of adaptive heads that alternate
between regions, and several tiles pausing at once are not exercised.
