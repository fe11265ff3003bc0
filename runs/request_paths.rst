Top request paths (pins-1, pins-2)
==================================

In signoff-1 the top missed setup by 313 ps at placement and 248 ps after
its tree, every worst path running from a partition's ``request_port`` into
the allocator. Reading the worst path after the tree gave three causes:

.. list-table::
   :header-rows: 1

   * - Part of the path (signoff-1, after the tree, SS)
     - ps
   * - Partition clock pin to ``request_port`` (the view's arc), of which
       about 200 ps is the partition's own tree
     - 463
   * - Three buffers over about 150 um of the strip
     - 191
   * - 17 allocator cells, mostly RVT and LVT
     - 728

The request pins were spread along each partition's north edge, with port 0's
at the master's west end, which is the die's outer edge in every placement.
Inside the partition the request left its register through an ``INVx1`` and
a ``BUFx2`` with 35 ps of slack against its 700 ps output budget, so nothing
made it faster.

Changes
-------

pins-1 (the partition changes of commit a1ecb29, top on views written from the
partition at global route, 6 threads):

* The allocator's pins of both ports and the room and ready broadcasts sit
  in a 24 um span beside the clock pin, at the die centre for all four
  copies.
* The request outputs' budget went from 700 to 800 ps, so the partition has
  170 ps to its pin and sizes the path for it.
* The link ports take ``-min -20`` for hold (constraints README).

pins-2 adds:

* SLVT for the top's logic, next to LVT and RVT. The top is a sixth of the
  tile, so the tile stays far below the 32% cap.
* The tile's scan data ports at 400 ps and the partition's ``scan_out`` at
  700 ps. In pins-1 the scan outputs, from the partitions' centre corner to
  mid-west, became the worst paths (-91.4 ps at placement).

Results
-------

.. list-table::
   :header-rows: 1

   * - Top, setup WNS / TNS at SS (ps / ns)
     - signoff-1
     - pins-1
     - pins-2
   * - Placement, ideal clocks
     - -313.0 / -98.3
     - -91.4 / -6.9
     - -5.6 / -0.08
   * - After the tree and repair
     - -248.3 / -79.8
     - -101.1 / -14.6
     - -4.6 / -0.007
   * - Partition at global route
     - +11.2
     - +10.1
     - +10.1

After the tree in pins-2 the view's arc from the partition's clock pin to
``request_port`` is 391.5 ps (463 ps in signoff-1), 182 ps beyond the
partition's 209 ps latency. The top's part is 742 ps through 24 cells, most
of them SLVT, with almost no wire left in it::

     5   14.2   44.6  391.5  630.8 ^ u_pair_term/request_port[6] (port_pair)
     8    7.6   19.7   38.5  669.2 ^ clone11329/Y (BUFx6f_ASAP7_75t_SL)
     ...
     1    0.6   20.5   49.7 1373.0 v _28635_/Y (OA211x2_ASAP7_75t_R)
                                 -0.4   slack (VIOLATED)

The worst path left is an AHB-Lite input into the
register read mux (-4.6 ps), then request paths within a picosecond of zero.
The top has 2,205 SLVT cells of 20,542 after the tree (10.7%), which is 1.8%
of the tile's cells.

These runs stopped after the top's tree and used partition views from the
partition at global route, so their figures are estimates. The full flow
with these changes is run by ``make signoff`` from a clean checkout of
commit a1ecb29 (signoff-3).
