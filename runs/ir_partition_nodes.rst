Top IR drop: the partitions' one-node loads (signoff-3)
=======================================================

The command's ``ir`` check at the top reads 4.31% on VDD and 4.27% on VSS,
against the top's share of 2.0%. This record shows where that figure comes
from and what the project's own IR sum (``make check-ir-sum``) reads
instead. All rows are from signoff-3 (commit a1ecb29), in the command's own
output folder ``signoff/group_switch/ir/``.

What the command loads
----------------------

The command's power step gives each partition copy one figure, 40.9 mW
(``ir/VDD.tcl`` lists ``"u_pair_term" "0.04092733962837398"`` and the same for
the other three copies), and the grid analysis hangs that figure on a single
node of the top's grid. The voltage file has exactly one row for each copy,
on M1 at the copy's origin, and those four rows are the lowest of the
717,791 nodes::

    Instance,Terminal,Layer,X location,Y location,Voltage
    u_pair_term,VDD,M1,86.4000,27.0330,0.603557
    u_pair_ring_b,VDD,M1,268.5840,27.0330,0.602847
    u_pair_ring_a,VDD,M1,268.5840,151.4370,0.602847
    u_pair_global,VDD,M1,86.4000,151.4370,0.603557

The next lowest VDD nodes are the route tables and the strip's cells::

    u_rt_west.u_store.u_sram,VDD,M1,28.3400,90.2880,0.627107
    u_rt_east.u_store.u_sram,VDD,M1,326.6360,90.2880,0.627219
    clkbuf_3_5_0_clk_regs,VDD,M1,204.9840,82.8900,0.627626

On VSS the same four rows are the highest (24.2 to 26.9 mV), and the next
highest is the west route table at 2.96 mV.

A partition draws its 65 mA from its own M5 and M6 grid, which lands on the
top's M7 straps all over its 170 x 53 um outline. One node at its corner
instead pulls the whole current through the few vias next to that point,
which is what the 4.3% measures.

What the own sum reads
----------------------

``checks/metrics.py ir --grid group_switch=... --exclude 'u_pair_*'`` takes
the top's worst drop from the same voltage file without those four rows, so
0.627107 V on VDD (0.46% of 0.63 V) and 2.96 mV on VSS (0.47%). The
partitions' current still flows through the top's grid in that figure,
because the command still loads the four nodes, and the rows that are read
lie on the paths from the sources to them. The figure is therefore pessimistic
near the four nodes, where the real current spreads over a whole outline.
The partition's own drop (0.42% on VDD and 0.54% on VSS, from its own
``ir`` check) is added to it, which gives 0.94% and 1.00% against the
specification's 3%.

The own sum is checked on a bad case in CI (``tests/cases/metrics_ir_grid``),
where a grid with one node over the limit outside the excluded pattern must
fail. The command's row stays open in ``signoff/pending`` with a ``tool:``
reason.

signoff-8's passing figure and the M8 landing points (ir-probe-1)
-----------------------------------------------------------------

signoff-8's top command read 0.482% (VDD) and 0.470% (VSS) and passed its
``ir`` items, and the two ``tool:`` rows were taken out of
``signoff/pending`` on the belief that signoff 1.6d had changed its loads.
It had not. That run's ``power/instances.tsv`` and ``ir/VDD.tcl`` give each
partition copy 0.0 W, because the top's command ran before the partition's
own command had judged the rewritten partition GDS, so it had no partition
power to take. The passing figure left the partitions' 163.5 mW out.

ir-probe-1 ran the top's ``ir`` group again (``--only ir``, own folders) on
signoff-8's build, after the partition's run, once with the configuration
as committed and once with ``power.sources`` at assumed landing points of
the die's M8 rows (three rows a rail, 50 um apart, VDD at y = 40, 90 and
140 um and VSS at 65, 115 and 165 um, on every M7 strap). Both runs loaded
40.86 mW on each copy, and the voltage files again hold one row a copy, on
M1 at the copy's centre::

    Instance,Terminal,Layer,X location,Y location,Voltage
    u_pair_term,VDD,M1,85.7520,27.0330,0.602938      (whole straps as sources)
    u_pair_term,VDD,M1,85.7520,27.0330,0.565663      (landing points)
    u_pair_ring_b,VSS,M1,266.6400,26.6490,0.154959   (landing points)
    FILLER_204_1605,VSS,M1,88.0200,56.1600,0.043722  (landing points, worst top cell)

.. list-table:: Top ``ir`` on signoff-8's build, signoff 1.6d
   :header-rows: 1

   * - Sources
     - Partition loads
     - Command (VDD, VSS)
     - Own grid without the four nodes (VDD, VSS)
   * - M7 straps, whole length (signoff-8's run)
     - 0.0 mW
     - 0.482%, 0.470% (pass)
     - 0.482%, 0.470%
   * - M7 straps, whole length
     - 40.86 mW each
     - 4.296%, 4.147% (fail)
     - 0.482%, 0.470%
   * - landing points
     - 40.86 mW each
     - 10.273%, 24.597% (fail)
     - 2.719%, 6.940%

With whole straps as ideal sources, the partition current stays on the few
vias next to its node, and the rest of the top reads as it does without it.
With landing points, each copy's 65 mA is drawn along the top's M1 rails
into its one node, so that the worst top cells are the filler cells in the
strip's first row right above the south copies' centres. Neither figure is
the drop of the top's grid with the partitions' current spread over their
M6 pins. The own sum (``make check-ir-sum``) reads the whole-strap case and
is therefore optimistic by the drop along the straps, which the project has
not measured. The ``tool:`` rows go back into ``signoff/pending``, and the
integration notes state the assumption.

``make check-ir-sum`` no longer reads the top's grid this way. It now
solves the top's straps from the die's M8 rows with the partitions' current
at their cells (ir-straps-1, ``runs/ir_straps.rst``).
