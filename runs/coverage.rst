Bench coverage
==============

Sign-off's coverage check runs the twelve bench runs with Verilator's line
coverage and asks for 90% of the RTL's lines and of its branches at each level.
The top-level figure counts every module under ``group_switch``, the
partition's modules included, and the partition's figure counts the modules
under ``port_pair``, with the four instances taken as one.

First run
---------

``signoff run signoff/group_switch.toml --only lock,design,bench,coverage`` and
the same on ``signoff/port_pair.toml`` on commit bd6f813 found nothing
uncovered. Both ``coverage/uncovered.txt`` files were empty::

    PASS  coverage     3 of 3 items passed, 136 s      (group_switch)
    PASS  coverage     3 of 3 items passed, 126 s      (port_pair)

So no run had to be added for the bar, and no ``[[coverage.exclude]]`` entry
was written. Every line and branch is reached, so none is unreachable either.
The figure says that code ran, not that its outcome was checked, so we went
through the register map and the table of requests that meet in the interface
specification for rules that no run checked, and widened four runs.

Checks added
------------

============== ==========================================================================
run            added check
============== ==========================================================================
every run      ``ahb_hrdata`` is 0 outside the data phase of a read, and a transfer
               sampled in reset or at edge R completes with OKAY and read data 0
``reset``      a read and an unmapped read inside reset answered with OKAY and data 0
``ahb``        exactly 3 wait states for ``TABLE_CMD`` reads and writes on a free
               table; unlisted ``CTRL`` and ``STATUS`` bits read 0; writes to ``ID``
               and ``STATUS`` ignored
``framing``    an ``ERR`` write and a ``COUNT`` write placed from 2 cycles before to
               2 cycles after a framing event, on two ports
``ready``      credits on every output while ``tx_ready`` is low are ignored and set
               no credit-overflow bit
============== ==========================================================================

The register writes that meet an event are placed from delays measured at the
pins, because the specification does not give the delay from a link flit to
``ERR``. Reads in every cycle show the event 2 cycles after the stray flit is
sampled and the write 1 cycle after its address phase::

    ERR of port 5: a framing event shows 2 cycles after its flit, a write 1 cycles after its address phase
    COUNT of port 5: a framing event shows 2 cycles after its flit, a write 1 cycles after its address phase

Before each ``COUNT`` case two more stray flits are sent, so that a clear lost
to the event shows as 3 and not as 1.

Each new check was seen to fail once. We planted one fault at a time in a
scratch copy of the RTL and ran the run that should catch it:

=============================================== ============= ===================================================================
planted fault                                   run           first failure
=============================================== ============= ===================================================================
read data not gated by the read data phase      ``ahb``       read data 47530100 outside the data phase of a read
``STATUS`` bit 1 reads 1                        ``ahb``       STATUS: read 00ff0003, expected 00ff0001
``CTRL`` bit 8 reads 1                          ``ahb``       CTRL with unlisted bits written: read 000001a5
a ``STATUS`` write also loads ``CTRL``          ``ahb``       rx_ready rose with the port disabled
one more wait state on ``u_rt_east``            ``ahb``       TABLE_CMD write on a free table took 4 wait states
read-phase flag not reset                       ``reset``     transfer to 0000 sampled in reset answered with read data
credits counted while ready is low              ``ready``     ERR reads ff000052, expected 00000052
``ERR`` write wins over an event                ``framing``   ERR write 0 cycles after a framing event of port 5 left the field at 0
``COUNT`` clear lost to an event                ``framing``   COUNT write 0 cycles after a framing event of port 5 left the field at 4
``COUNT`` event lost to a clear                 ``framing``   COUNT write 0 cycles after a framing event of port 5 left the field at 0
=============================================== ============= ===================================================================

The RTL passes every added check. The runs also passed with four more seeds
of ``framing`` and two more of ``reset``, ``ahb`` and ``ready``, from random
initial register values (``+verilator+rand+reset+2``).

Figures
-------

The second column is commit bd6f813. The third has the widened runs on the RTL
of commit 0260195, whose ``STATUS`` read takes the ready bits from a register,
which adds 5 lines and 2 branches at the top.

================================ ================ ================
level and figure                 before           after
================================ ================ ================
``group_switch`` lines           474 of 474       479 of 479
``group_switch`` branches        228 of 228       230 of 230
``port_pair`` lines              271 of 271       271 of 271
``port_pair`` branches           129 of 129       129 of 129
mutants, all                     27 of 30         27 of 30
mutants, control                 17 of 20         17 of 20
================================ ================ ================

The mutants are the same six survivors as in ``mutants.rst``. The workload's
throughput moved from 0.7959 to 0.8024, because the edit to the AHB-Lite master
changed the order in which Verilator runs the bench processes that share one
random generator, and so the traffic drawn. The same RTL with the old master
gives 0.7959 again.

CI
--

The top-level function step of ``tests/run_ci.sh`` now runs
``lock,design,bench,coverage,mutants``, and the partition step
``lock,design,coverage``. The partition step is needed because its modules
could fall below 90% while the top's figure stays above it. Wall times, with
``-j 4`` on a machine shared with other jobs (load 5 to 12)::

    signoff run signoff/group_switch.toml --only lock,design,bench,coverage,mutants -j 4
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  bench        15 of 15 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 1011 s
    real    16m54.125s

    signoff run signoff/port_pair.toml --only lock,design,coverage -j 4
    PASS  coverage     3 of 3 items passed, 136 s
    real    2m18.620s

Coverage runs beside the bench and the mutants, so at the top it adds little
wall time. The landing run on commit 746c8ff took 465 s for the top step with
the default core count, and about 15 minutes in all. With the partition's
coverage we expect about 17 to 18 minutes, which was not measured as a whole
landing run.

Not covered or not checked
--------------------------

- The ``COUNT`` fields' saturation at 0xFFFF is never reached. Its branch is
  still counted as covered, because the saturating compare sits in one
  ``?:`` with the increment.
- The check counts lines and branches only. Toggles and conditions inside an
  expression are not measured.
- A credit that meets the reload of a rising registered ``tx_ready`` is not
  aimed at (see the testbench's limits).

The partition's own mutation draw is not in CI. Run once with the widened
runs, it caught 29 of 30 and 19 of 20 in 206 s::

    PASS  mutants      2 of 2 items passed, 206 s
        note: survivor 5 (all): rtl/gsw_clock_gate.sv:9: u_port0.u_input.u_data_gate.test_enable stuck at 1 at pin SE of u_port0.u_input.u_data_gate.u_icg
        note: survivor 101 (control): rtl/gsw_queue.sv:65: u_port1.u_queue.read_enable stuck at 1 as the condition of 'read_slot_q <= read_slot;', in the logic of u_port1.u_queue.read_slot_q

Both survivors make a register load in more cycles than it needs to (the link
input data register and the queue's read slot), and we found no output that
shows it. They are probably equivalent, but the tool's proof did not finish.
