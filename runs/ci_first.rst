First landing checks from a clean checkout
==========================================

``.ci/run`` was run on a fresh clone of commit e36f2ff (with
``QUEUE_DEPTH`` at 115). Two of nine checks failed::

    FAIL  bench        13 of 14 items passed, 67 s
            fail run/test=bubble,seed=1: BENCH FAIL at cycle 982: adaptive packet fell back to escape with room in the shared pool
    FAIL  sdc          18 of 20 items passed, 45 s
            fail input_delay/func: port_enable[0], port_enable[1]: [0, 0.3] ns as written at SS (min at most 0, max at least 0.58)
    ci: 7 passed, 2 failed

The bubble case filled the shared pool with a fixed 20 packets, which was
right for a 105-slot pool but overfills the 95-slot pool at depth 115, so
later packets fell back to escape as the specification requires. The fill is
now sized from ``QUEUE_DEPTH``. The partition's link budget was named
``port*_*`` in ``signoff/port_pair.toml``, which also caught ``port_enable``;
the entries now name ``port0_*`` and ``port1_*``.

The same script on a fresh clone of commit 746c8ff passed every check in
about 15 minutes (mutants 462 s of it)::

    PASS function_top (465 s)
    PASS flow_partition (295 s)
    PASS early_pair (54 s)
    PASS early_top (67 s)
    ci: 9 passed, 0 failed
