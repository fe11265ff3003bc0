Partition timing views against the partition's own timing (views-1)
===================================================================

Question: why did the top's command, timed on the partition's Liberty view,
pass paths that flat timing failed by 48.9 ps (signoff-7), and fail paths
that flat timing passed by 12.5 ps?

Method: OpenROAD sessions on signoff-7's routed databases
(``build/port_pair/6_final.odb`` with its SPEF, and the top's
``6_final.odb`` with its SPEF), comparing what ``write_timing_model``
writes with what the same session times on the partition, then the top
timed on the old and the new view against signoff-7's flat figures
(``runs/model_compare_signoff-7.rst``). The sessions were scratch scripts,
not part of the flow; the flow's ``views.tcl`` at commit 6503354 made the
new views that were timed.

Findings
--------

``write_timing_model`` (OpenROAD 26Q2) has three properties that together
explain every difference in ``runs/model_compare_signoff-7.rst``:

1. An input's setup and hold constraint is one scalar, found at the
   session's input slew, which was ideal (0 ps). ``output_ready[5]``'s setup
   (rise) read 256.7 ps at 0 ps of input slew, 281.7 at 80, 296.7 at 160 and
   317.5 at 320. The top drove that pin at 241 ps in signoff-7.
2. It leaves out the timing derates. Views written with the SDC's derates,
   with ``unset_timing_derate`` and with a bare 5% derate were the same file
   but for the library's name. The constraint equals the period less the
   clock uncertainty less the port's slack without derates, to the
   hundredth of a picosecond (296.74 ps at 160 ps: 1000 - 30 - 673.26).
   With the derates, the partition needs 328.8 ps for that setup and
   -21.1 ps for its hold, where the view said 296.7 and -43.6 ps.
3. Every clock-to-output arc carries the latest clock latency of any
   register (the view's ``max_clock_tree_path``, 224.5 ps at SS) plus the
   path from the register, and the one table serves early and late
   arrivals. ``request_port[15]``, whose register is clocked at 197.9 ps,
   read 370.2 ps at 10 fF, where the partition times a late arrival of
   343.5 ps and an early one of 323.3 ps (no derates, as the view).
   ``set_load`` on the outputs does not change the view.

Changes (commits bae95a9, ebe4c69, 6503354)
-------------------------------------------

``views.tcl`` writes the model at input slews of 0, 80, 160 and 320 ps, and
``lib_slew_tables.py`` joins them into tables over the constrained pin's
transition. Each constraint is moved by the port's slack without derates
less its slack with them (input delay 0, same slew), and each
clock-to-output table by the port's arrival at 10 fF less the table's value
there: late arrivals in the SS and TT views, early ones in the FF view.
``make check-lib-tables`` runs the joiner on a small case and on bad input.

Before and after, on signoff-7's routed top at SS
-------------------------------------------------

============================================================ ========== ========== ==========
Path                                                          Old view   New view   Flat
============================================================ ========== ========== ==========
``ready_q[5]`` into ``u_pair_ring_b/output_ready[5]``           +34.1      -49.1      -48.9
``u_pair_term/request_port[15]`` into the allocator's count     -15.0      +13.1      +12.5
============================================================ ========== ========== ==========

The old view's figures and the flat ones are from
``runs/model_compare_signoff-7.rst``; the new view's are from the scratch
sessions above. On the same database at FF with the new FF view, the top's
worst hold was +4.9 ps (the crossbar's scan inputs, as in signoff-7), and
the link input ``global1_tx_ready`` into ``u_pair_global`` +11.3 ps.

What it costs: the SS view's hold and the FF view's setup through a
partition's output are optimistic by the spread between the output's early
and late arrival (about 20 ps at SS on ``request_port[15]``); the top's
hold is judged at FF and its setup at SS, and flat timing covers the rest.
The new views first went through a run in signoff-8.
