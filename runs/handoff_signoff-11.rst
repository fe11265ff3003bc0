Hand-off views of signoff-11 (release 1.1)
==========================================

``make handoff RUN=signoff-11 COMMIT=4a36e2e THREADS=8 -j2`` ran in the
release run's clone (a clean checkout of 4a36e2e, the ``-dirty`` being the
``runs/signoff.csv`` that ``make signoff RECORD=1`` had written) on its
build folder, right after ``make signoff``. Every view therefore comes from
one clean build of the release commit, and no stage was rebuilt. The
manifest lists 24 views:

.. code-block:: text

   # Hand-off views of group_switch, written by flow/handoff.py (make handoff)
   run signoff-11
   commit 4a36e2e
   handoff_commit 4a36e2e-dirty
   # FILE SIZE SHA256 SOURCE
   port_pair.lef                    204826 bc030d885e0c75da6922a9cf48a55e122d2cfe4cdb84e1685f7033460ae41da6 build/port_pair/port_pair.lef
   port_pair_SS.lib                1161721 e900b725c5e30ad0be5c70d03d3566fdbd0969c55fe5148a529341c064b65648 build/port_pair/port_pair_SS.lib
   port_pair_clock_SS.txt               23 4bf773eeb5bc8c8bf5a7f20db560eac8ae5d65c3f6ca008dfb22463ab213b275 build/port_pair/port_pair_clock_SS.txt
   port_pair_TT.lib                1158507 8e4c2977344a24c6543799ad08dee7a12398f312f23e037fb043d64a27a6fb77 build/port_pair/port_pair_TT.lib
   port_pair_clock_TT.txt               23 6b62c84a68f17650057b392c47871a22e1dbaeaf5fdc43e7fc2a5f9c882ca837 build/port_pair/port_pair_clock_TT.txt
   port_pair_FF.lib                1155756 de7b07d92dc92b2930679d237895d649c0e7b7dd4b716011e052e1c6116992b2 build/port_pair/port_pair_FF.lib
   port_pair_clock_FF.txt               23 abeaa32e39c7de216696aa4a653ac771d30d564894e67194f5929d3629d36e6b build/port_pair/port_pair_clock_FF.txt
   port_pair.v                     7666851 1add4a50bd2df8f128925c558674117dfc5670d20985798c3277b24b6a3ead6c build/port_pair/6_final.v
   group_switch.v                 30240427 b9ee607f589bc8b19a5cedd5fd2462b120ddbf20951db7fd9ea20ab72e7b5aae build/group_switch/6_final.v
   port_pair_SS.spef              46113060 056a7dc8a1fe499b849339b2636a0e2f52ce7113d51d2886cb874a5b73e3dce8 build/signoff/port_pair/parasitics/SS.spef, sign-off extraction
   port_pair_TT.spef              46113060 056a7dc8a1fe499b849339b2636a0e2f52ce7113d51d2886cb874a5b73e3dce8 build/signoff/port_pair/parasitics/TT.spef, sign-off extraction
   port_pair_FF.spef              46113060 056a7dc8a1fe499b849339b2636a0e2f52ce7113d51d2886cb874a5b73e3dce8 build/signoff/port_pair/parasitics/FF.spef, sign-off extraction
   group_switch_SS.spef           72156012 9ea78b9737c68345cad8769f1c83a930e289d0972f9a6ae0dbb029d20f415df3 build/signoff/group_switch/parasitics/SS.spef, sign-off extraction
   group_switch_TT.spef           72156012 9ea78b9737c68345cad8769f1c83a930e289d0972f9a6ae0dbb029d20f415df3 build/signoff/group_switch/parasitics/TT.spef, sign-off extraction
   group_switch_FF.spef           72156012 9ea78b9737c68345cad8769f1c83a930e289d0972f9a6ae0dbb029d20f415df3 build/signoff/group_switch/parasitics/FF.spef, sign-off extraction
   port_pair_func.sdc               556383 7be3aa7638a7f8051b52f8cb3e22d04227ead0d0d63942e607c321c0dde9f58d flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   port_pair_shift.sdc              551240 03df0dbb9e35903ffa0aa12795da5c415da901e56ac187a0126a398cfc3fb23a flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   group_switch_func.sdc           1038368 40fa4a1cc0547e089a3ce6aa4f5ec2ef111f1289c5735a83aa11916f78b1b57b flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   group_switch_shift.sdc           972205 33d9b51953295d6bdc487b02b866eef1027a867ec021a4fdbda013cd95785b98 flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   port_pair.gds                  44499110 0fc2c4e52c9ba900ce9be6069c6725f5b1a7546df1705fe0f96197a5e289c594 build/port_pair/6_final.gds
   group_switch.gds               93409858 675bf7e9b567ab4be3e595e515944355c9d882df8403a2b39d1cf19cc7550ce4 build/group_switch/6_final.gds
   group_switch_flat.gds         138087382 3d392ff3c91842e3c08bcdf06b9db5821dfeccc6043e48d1f17ae57fa24983eb build/group_switch/6_flat.gds
   scan_chains_port_pair.txt        165500 e04182885e6786d0b7feb11584f2263aed7ef9850b079ff0f4e7a618a33b9347 build/port_pair/scan_chains.txt
   scan_chains_group_switch.txt      94819 2aed3d9d9a02dee6f9c11024d4ff82fd238450b239abc6878d0e0144a33e2588 build/group_switch/scan_chains.txt

The partition's LEF, Liberty views, latencies and netlist are those of
release 1.0 byte for byte, since the partition's flow repeated exactly.
Its SPEFs differ from release 1.0's in their header only. The top's
netlist, SPEFs, SDCs and GDS are new, with the port-register leaves' delay
cells and the clock repeaters of the routing ECO.

The SPEFs are the sign-off command's own extraction, since its reports named
the same ``6_final.odb`` of both levels. The abstract check passed on the
LEF that goes out: the outline (168.912 x 53.460 um), 10 supply shapes a
net on M6, the 548 link pins each in its port's half, the crossbar,
allocator, control and clock pins on the north edge, obstructions on M1 to
M6 over the partition's metal, nothing above M6, and the four copies at
their floorplan orientations (``u_pair_term`` R0, ``u_pair_ring_b`` MY,
``u_pair_global`` MX, ``u_pair_ring_a`` R180), each ``clk`` 1.48 um from
its corner nearest the die centre.

``make handoff-readback RUN=signoff-11 COMMIT=4a36e2e`` then timed each
level and mode at SS from ``build/handoff`` alone, and ``make handoff``
wrote the manifest once more.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup, read-back (ps)
     - Setup, sign-off (ps)
     - Hold at SS, read-back (ps)
     - Hold at SS, sign-off (ps)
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
     - 8.9
     - 8.9
     - 24.5
     - 24.5
   * - ``group_switch`` ``shift``
     - 9008.9
     - 9008.9
     - 24.5
     - 24.5

In ``func`` the read-back gives the command's figures at both levels. In
the partition's ``shift`` setup differs by 2.0 ps, for the reason given in
``handoff_signoff-3.rst`` (no clock through a gate whose ``SE`` is held at
1 in a plain read-back).

Not run on these views: the abstract's bad case (``make
check-abstract-bad``, which CI runs on its own input), and a read-back at
FF.
