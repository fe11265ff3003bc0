IR drop along the top's M7 straps (ir-straps-1)
===============================================

The tile's supply comes from the die's M8 rows, which land on the top's M7
straps. The top's sign-off analysis instead takes the 33 M7 straps of each
net as ideal sources over their whole length, and the project's old stand-in
for the summed drop read that analysis without the partitions' one-node
loads. It read 0.91% on VDD and 1.24% on VSS in signoff-10, but it left out
the drop along the straps between the landing points, which had not been
measured.

``make check-ir-sum`` now measures it. ``checks/ir_straps.tcl`` writes the
supply shapes of the routed top and the outline of every cell, and
``checks/ir_straps.py`` solves one resistor mesh of each net: the M7
straps, the top's M6 straps, the partitions' M6 pins in every copy and the
V6 vias between them, with every cell drawing the current of the sign-off
command's own power figure at its place and the sources where the M8 rows
cross the straps. Each level's own figure below the mesh is added, as
described in ``checks/README.rst``.

ir-straps-1 ran it on signoff-10's routed layout and sign-off reports
(commit 735a815's build; the check itself is newer). Each net has 33 M7
straps 10.8 um apart, 33 M6 straps (13 across the strip, 20 in the
channel), 40 partition pins and 1,089 V6 vias of six cuts. The mesh draws
291.4 mA, the command's 183.6 mW at 0.63 V. Every pitch was tried at eight
row offsets within one pitch, and the worst is shown:

.. list-table:: Top's part and summed drop against the M8 row pitch of each net (ir-straps-1)
   :header-rows: 1

   * - M8 row pitch
     - VDD, top's part
     - VDD, summed
     - VSS, top's part
     - VSS, summed
   * - 5.4 um
     - 1.025%
     - 1.453%
     - 0.891%
     - 1.659%
   * - 10.8 um (judged)
     - 1.203%
     - 1.631%
     - 1.050%
     - 1.818%
   * - 16.2 um
     - 1.556%
     - 1.985%
     - 1.349%
     - 2.117%
   * - 21.6 um
     - 1.955%
     - 2.383%
     - 1.706%
     - 2.474%
   * - 32.4 um
     - 4.061%
     - 4.489%
     - 3.679%
     - 4.447%
   * - 50 um (the old assumption)
     - 11.576%
     - 12.005%
     - 10.515%
     - 11.283%

The limits are 2.0% for the top's part and 3.0% summed. At the 50 um pitch
that the integration notes used to assume, the tile fails by a factor of
four::

     VDD M8 pitch 50 um (worst row at 31.25 um): straps 68.99 mV at M7 (209.52, 166.02), partition pins 72.93 mV at M6 pin of u_pair_ring_a (236.62, 166.02); top 11.576% (at most 2), summed 12.005% (at most 3)
     VSS M8 pitch 50 um (worst row at 31.25 um): straps 62.88 mV at M7 (122.10, 177.20), partition pins 66.24 mV at M6 pin of u_pair_global (115.67, 166.40); top 10.515% (at most 2), summed 11.283% (at most 3)

The cause is the partitions' current density. A copy draws 64.9 mA over
169 x 53 um, about 4.1 mA for each M7 strap that crosses it, and an M7
strap of 0.544 um has 0.74 ohm/um. With 50 um between rows, the worst
offset (rows at 31.25, 81.25 and 131.25 um) leaves the north copies fed
from below only, over 47 um, and a strap fed from one end drops
``i r L^2 / 2``. The drop falls with the square of the pitch. 21.6 um still
passes, with 0.045% to spare at the top on VDD, which is too close for an
estimate, so the integration notes now ask for 10.8 um, one row for each
M7 strap pitch, which leaves 0.8%:

.. code-block:: text

   ok   VDD M8 pitch 10.8 um (worst row at 1.35 um): straps 2.91 mV at M6 strap (323.03, 104.58), partition pins 7.58 mV at M6 pin of u_pair_ring_b (323.02, 40.53); top 1.203% (at most 2), summed 1.631% (at most 3)
        VDD below the straps: top 3.04 mV at u_rt_east.u_store.u_sram, partition 0.4283%
   ok   VSS M8 pitch 10.8 um (worst row at 6.75 um): straps 2.86 mV at M6 strap (29.62, 87.99), partition pins 6.61 mV at M6 pin of u_pair_term (30.35, 45.55); top 1.050% (at most 2), summed 1.818% (at most 3)
        VSS below the straps: top 2.96 mV at u_rt_west.u_store.u_sram, partition 0.7681%

At that pitch the worst partition pins lie over the queue SRAMs, each
about 8.6 um wide and standing between two straps of the net, whose 12 mA
runs along the M6 pins to the vias on either side. Rows 1.08 um apart,
nearly ideal straps, still leave 5.70 mV there, so most of the 7.58 mV is
in the pins and vias and not in the straps.

.. list-table:: Summed drop before and after (signoff-10's layout)
   :header-rows: 1

   * - Check
     - Sources
     - VDD
     - VSS
   * - old ``check-ir-sum``
     - M7 straps, ideal over their length
     - 0.91%
     - 1.24%
   * - ``check-ir-sum`` (ir-straps-1)
     - M8 rows every 50 um
     - 12.005% (fail)
     - 11.283% (fail)
   * - ``check-ir-sum`` (ir-straps-1)
     - M8 rows every 10.8 um
     - 1.631%
     - 1.818%

The check was seen to fail on its bad case in ``tests/cases/ir_straps``, a
strap fed from one row 10.1 um below a partition via, where the copy's pin
reads 36.82 mV on VDD as worked by hand (7.478 ohm of strap, 1.367 ohm of
via and 0.063 ohm of pin at 4 mA, with the top cell's 0.16 mA in the shared
strap). With rows every 5 um the same case gives 6.13 mV, also as worked by
hand, and passes.

What the mesh leaves out, each on the safe side unless stated: the top's
M5 straps, which run north and south beside the M7 straps in the strip; the
partitions' own M5 straps, which join their M6 pins; via arrays are single
resistors at their centres; the two maxima that are added may lie in
different places. Row offsets between the eight that were tried were not
solved, and the worst may lie between two of them. The die's own drop up to
the landing points is outside the 3%. Nothing here changes the layout.
A coarser die grid would need wider M7 straps, whose drop falls with their
width; that means a new power grid for the top and a full top run, which
has not been tried.

ir-wide-1 is a what-if on the same inputs (signoff-11's shape dump and
reports), with every M7 strap in the dump widened about its centre before
the mesh is solved; the layout, its vias and the cells' currents are as
built. It only estimates what such a grid would give, and is not a check of
any layout. Signals use 4.45% of the top's M7 at global route
(table-chain-2's global route), against 10% that the two nets' straps take
at 0.544 um.

.. list-table:: Summed drop against the M7 strap width and the M8 row pitch (ir-wide-1, worst of eight offsets)
   :header-rows: 1

   * - M7 strap width
     - M8 pitch
     - VDD top / summed
     - VSS top / summed
   * - 0.544 um (as built)
     - 21.6 um
     - 1.955% / 2.383%
     - 1.706% / 2.474%
   * - 1.088 um
     - 21.6 um
     - 1.443% / 1.871%
     - 1.247% / 2.015%
   * - 1.088 um
     - 32.4 um
     - 2.555% / 2.983% (top over 2%)
     - 2.277% / 3.045% (fail)
   * - 1.6 um
     - 21.6 um
     - 1.269% / 1.697%
     - 1.091% / 1.859%
   * - 1.6 um
     - 32.4 um
     - 2.046% / 2.474% (top over 2%)
     - 1.802% / 2.570%
   * - 2.176 um
     - 32.4 um
     - 1.749% / 2.177%
     - 1.524% / 2.292%
   * - 2.176 um
     - 50 um
     - 3.840% / 4.268% (fail)
     - 3.436% / 4.204% (fail)

Straps of 2.176 um, 40% of M7, would let the die's rows stand 32.4 um
apart; no width tried here serves rows 50 um apart. The kit's deck, which
signoff runs, caps an M7 wire at 0.64 um wide (M7.W.2 in
``platforms/asap7/drc/asap7.lydrc``), so such metal would have to come as
more straps of at most that width, four of each net where one stands now,
which the widened straps of this estimate only approximate.
