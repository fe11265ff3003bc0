Partition clock nets on M4 to M6 (clock-3)
==========================================

signoff-4's flat clock-slew check failed at 101.0 ps (SS) and 102.2 ps
(FF) against the SDC's 80 ps, at the inputs of the 16 buffers below the
input stage's data clock gate in port 1 (``clkbuf_4_*_0_u_port1.u_input.data_clk``),
in every copy. The tree builder drives those 16 buffers straight from the
gate's root buffer, on one net of about 80 um. The router put most of it on
M2 and M3 (25 um and 34 um), where the tree's estimate (M5) does not hold,
and the slew was the same at SS and FF, which marks a wire-dominated net.

clock-3 took signoff-4's partition after the tree's repair (``4_cts.odb``)
and ran global route, detailed route and extraction again with the clock
nets on M4 to M6 (``clock_min_routing_layer``), as the top already does. It
ran the stage scripts directly at 8 threads, so its figures are a trial and
not a sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure (partition alone)
     - signoff-4
     - clock-3
   * - worst clock-buffer input slew, global-route estimate, SS
     - 112.0 ps
     - 78.1 ps
   * - worst clock-buffer input slew, extracted, SS
     - 100.9 ps
     - 70.0 ps
   * - worst clock-buffer input slew, extracted, FF
     - 102.0 ps
     - 62.3 ps
   * - clock pins over 60 ps, extracted, SS
     - 30
     - 20
   * - setup after global route's repair
     - +8.9 ps
     - +9.8 ps
   * - global-route overflow
     - 0
     - 0
   * - detailed route
     - 58 min, 0 markers
     - 34 min, 0 markers
   * - setup and hold before the ECO, extracted
     - not recorded
     - +4.4 ps, +8.6 ps

The extracted figures come from a short OpenSTA session on each routed
database and its SPEF, one corner at a time, over every input pin on a
``clknet_*`` net (4,509 pins). The flat check reads the same pins in each
copy. The detailed route took less time, since the clock nets no longer
compete for M2 and M3 with the queue logic. With 4.4 ps of setup before the
ECO, under the partition's 10 ps margin, the ECO now repairs to the margin
instead of only to zero (commit 50e715a).
