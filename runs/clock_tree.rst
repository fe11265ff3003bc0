Clock tree settings (cts-trials, top-cts-early)
================================================

Partition tree
--------------

The first partition tree used clusters of 20 sinks within 40 um and the
buffers ``BUFx4`` to ``BUFx12f`` (LVT). After the tree and placement
estimates its worst register clock pin saw 128 ps of slew at SS, far above
the 80 ps that the constraints now allow on clock paths (and 60 ps at TT,
which sign-off holds every clock pin to). We built the tree three more times
on the same placed partition (``build/cts_try``, 3 threads each), changing
only the cluster size, the cluster diameter and the buffer list.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cluster size / diameter (um)
     - Buffers (LVT)
     - Worst clock slew (ps)
     - Register arrival min to max (ps)
     - Mean (ps)
     - Tree buffers
   * - first
     - 20 / 40
     - x4, x8, x12f
     - 128.0
     - 138 to 295 (clock gates included)
     - 238
     - not counted
   * - a
     - 10 / 20
     - x4, x8, x12f
     - 112.1
     - 232 to 314
     - 247
     - 486
   * - b
     - 12 / 20
     - x8, x12f, x16f
     - 66.0
     - 258 to 296
     - 249
     - 434
   * - c
     - 16 / 25
     - x12f, x16f
     - 72.1
     - 244 to 280
     - 242
     - 337

Trial b has the lowest slew and a 38 ps spread, so both levels use it. The
means here include the SDC's ``BUFx4`` driver on ``clk``. Without it, as the
views are written, the routed partition's mean is about 50 ps lower (202 ps
at SS in route-1). The slew that remained after routing came from the SRAM
clock pins sharing a leaf with its registers (``runs/first_route.rst``).

Top tree
--------

The top was tried on an early partition model (from the partition's
repaired tree, with placement parasitics) in ``build/top_early``. The first
version tapped the partitions off the builder's own tree near the centre.
The builder's tree reaches the centre only after about 180 ps, through its
own balancing buffers, while the top registers' mean was 303 ps. With 204 ps
of partition latency, the partition pins were wanted at about 100 ps, so no
tree buffer near the centre was early enough.

The second version built a trunk of ``BUFx24`` from the port to the centre
and moved the builder's tree onto its end. With the port driving only the
trunk, the tap arrives at 157 ps. The first balancing loop then chased
itself: a ``BUFx4`` delay on the register tree added 62 ps, the partitions
caught up in 25 ps steps and overshot, and the tree was delayed again. The
loop in ``flow/cts_group_switch.tcl`` now delays the register tree first and
then only the partitions, in ``BUFx2`` steps::

    clock: trunk of 4 buffers, tap at 157.0 ps, partition latency 203.8 ps
    clock: top registers 414.6 ps, latest partition registers 431.1 ps
    clock: top registers 426.6 ps, latest partition registers 413.0 ps
    clock: top registers at 422.8 ps
    clock: u_pair_global/clk at 230.3 ps, its registers at 434.1 ps
    clock: u_pair_term/clk at 217.9 ps, its registers at 421.7 ps

So the sinks of both levels sit at about 420 to 435 ps at SS with
placement parasitics, under the 595 ps cap. A flat preview of this early
tree (checks/flat_timing.tcl on an extracted estimate) gave 389.5 to 488.0 ps
and 98.5 ps of skew at SS. That is within the caps, but with only 1.5 ps to
spare on skew. The early route-table clock copies were also far from their
leaves (72 um for ``u_rt_east``), and their input pins broke the clock slew
limit in that preview. These figures rest on an early model and are
estimates.
