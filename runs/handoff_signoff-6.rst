Hand-off views of signoff-6
===========================

``make handoff RUN=signoff-6 COMMIT=a29e1e3 THREADS=8 -j2`` ran in
signoff-6's clone (checkout at 574aebb, the ``-dirty`` being the records
that the run had written) on its build folder, once the sign-off run had
ended. No stage was rebuilt. The partition's stages were built at signoff-5's
commits and hashed the same at a29e1e3, which built the top. The views,
the four SDC sessions and the abstract check took about four minutes, and
the manifest listed 24 views:

.. code-block:: text

   # Hand-off views of group_switch, written by flow/handoff.py (make handoff)
   run signoff-6
   commit a29e1e3
   handoff_commit 574aebb-dirty
   # FILE SIZE SHA256 SOURCE
   port_pair.lef                    204826 bc030d885e0c75da6922a9cf48a55e122d2cfe4cdb84e1685f7033460ae41da6 build/port_pair/port_pair.lef
   port_pair_SS.lib                1049203 8998b3a50f9dd37445e6e87117767260861df6af5b17786766c7748ef7197261 build/port_pair/port_pair_SS.lib
   port_pair_clock_SS.txt               23 4bf773eeb5bc8c8bf5a7f20db560eac8ae5d65c3f6ca008dfb22463ab213b275 build/port_pair/port_pair_clock_SS.txt
   port_pair_TT.lib                1047880 4d9909277a61a97b8b8a59a62d2c911c211d0e6c8cea7b283700f58752d9441a build/port_pair/port_pair_TT.lib
   port_pair_clock_TT.txt               23 6b62c84a68f17650057b392c47871a22e1dbaeaf5fdc43e7fc2a5f9c882ca837 build/port_pair/port_pair_clock_TT.txt
   port_pair_FF.lib                1046637 5b8f11a69c809fd6699bdd7f415a626ce7d3452ca2f70a841a53e8372221108d build/port_pair/port_pair_FF.lib
   port_pair_clock_FF.txt               23 abeaa32e39c7de216696aa4a653ac771d30d564894e67194f5929d3629d36e6b build/port_pair/port_pair_clock_FF.txt
   port_pair.v                     7666851 1add4a50bd2df8f128925c558674117dfc5670d20985798c3277b24b6a3ead6c build/port_pair/6_final.v
   group_switch.v                 30190179 9aa3c0fb9932c284997038ee369ce1cf6f2c20c40833fc1e87b19f691e83bc37 build/group_switch/6_final.v
   port_pair_SS.spef              46112674 99bfc23cfc2c7c8262215d5ff081cbab5d69834b5c104e37473596124b88bf08 build/signoff/port_pair/parasitics/SS.spef, sign-off extraction
   port_pair_TT.spef              46112674 99bfc23cfc2c7c8262215d5ff081cbab5d69834b5c104e37473596124b88bf08 build/signoff/port_pair/parasitics/TT.spef, sign-off extraction
   port_pair_FF.spef              46112674 99bfc23cfc2c7c8262215d5ff081cbab5d69834b5c104e37473596124b88bf08 build/signoff/port_pair/parasitics/FF.spef, sign-off extraction
   group_switch_SS.spef           72709538 6dc03d175a8343ce6a821d7124eba05e0517ec36cab4dd75ebb6d1c004472525 build/signoff/group_switch/parasitics/SS.spef, sign-off extraction
   group_switch_TT.spef           72709538 6dc03d175a8343ce6a821d7124eba05e0517ec36cab4dd75ebb6d1c004472525 build/signoff/group_switch/parasitics/TT.spef, sign-off extraction
   group_switch_FF.spef           72709538 6dc03d175a8343ce6a821d7124eba05e0517ec36cab4dd75ebb6d1c004472525 build/signoff/group_switch/parasitics/FF.spef, sign-off extraction
   port_pair_func.sdc               556383 7be3aa7638a7f8051b52f8cb3e22d04227ead0d0d63942e607c321c0dde9f58d flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   port_pair_shift.sdc              551240 03df0dbb9e35903ffa0aa12795da5c415da901e56ac187a0126a398cfc3fb23a flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   group_switch_func.sdc           1052546 2a48b027213a43e1fd900b40a62494e14210c915088d8b752b90f8e4f4c2a606 flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   group_switch_shift.sdc          1175423 9ddd1e43231d94bca5e61843b854a94cdf942cf16130ec2831aacb8bd0c11469 flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   port_pair.gds                  44498580 970b8d71dbd1370653d0d79cb8e710e969c4f16544615f526524bda1f2c25784 build/port_pair/6_final.gds
   group_switch.gds               93596172 e41b0047268cccdec1506e51d305c7b76f56f9939902258b158a009434c19245 build/group_switch/6_final.gds
   group_switch_flat.gds         138251422 6c6975e9fb1c4d69de560e1c9b1d3bd0103a2d51f2ef59426dbd1c972ea065c2 build/group_switch/6_flat.gds
   scan_chains_port_pair.txt        165500 e04182885e6786d0b7feb11584f2263aed7ef9850b079ff0f4e7a618a33b9347 build/port_pair/scan_chains.txt
   scan_chains_group_switch.txt      94819 41cb7df367e56adb99425b78d508214ff7f5fe64d8f72e65e580058a547bb6a5 build/group_switch/scan_chains.txt

The SPEFs are the sign-off command's own extraction, since its report named
the same ``6_final.odb`` of both levels. The abstract check passed: the
outline, supply pins on M6, obstructions on M1 to M6 over the partition's
metal, nothing above M6, every pin group on its side, and the four copies
at their floorplan orientations, with every ``clk`` 1.48 um from its
corner nearest the die centre.

``make handoff-readback`` then timed each level and mode at SS from
``build/handoff`` alone. It rewrote the manifest with ``RUN=local``, since
its own call was not given the run's name, and ``make handoff`` with the
run's name wrote it again as above.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup, read-back (ps)
     - Setup, sign-off (ps)
     - Hold, read-back (ps)
     - Hold, sign-off (ps)
   * - ``port_pair`` ``func``
     - 16.1
     - 16.1
     - 38.1
     - 38.1
   * - ``port_pair`` ``shift``
     - 9014.1
     - 9016.1
     - 38.1
     - 38.1
   * - ``group_switch`` ``func``
     - -114.4
     - -114.4
     - 21.2
     - 21.2
   * - ``group_switch`` ``shift``
     - 8885.1
     - 8885.6
     - 21.2
     - 21.2

In ``func`` the read-back gives the command's figures exactly. In ``shift``
setup differs by 2.0 and 0.5 ps, for the reason given in
``handoff_signoff-3.rst`` (no clock through a gate whose ``SE`` is held at
1 in a plain read-back).

Not run: ``make handoff`` from a clean checkout, and the abstract's bad
case (``make check-abstract-bad``) on these views.
