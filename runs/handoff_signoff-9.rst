Hand-off views of signoff-9 (release 1.0)
=========================================

``make handoff RUN=signoff-9 COMMIT=b8a757f THREADS=8 -j2`` ran in the
release run's clone (a clean checkout of b8a757f, the ``-dirty`` being the
``runs/signoff.csv`` that ``make signoff RECORD=1`` had written) on its
build folder, right after ``make signoff``. Every view therefore comes from
one clean build of the release commit, and no stage was rebuilt. The
manifest lists 24 views:

.. code-block:: text

   # Hand-off views of group_switch, written by flow/handoff.py (make handoff)
   run signoff-9
   commit b8a757f
   handoff_commit b8a757f-dirty
   # FILE SIZE SHA256 SOURCE
   port_pair.lef                    204826 bc030d885e0c75da6922a9cf48a55e122d2cfe4cdb84e1685f7033460ae41da6 build/port_pair/port_pair.lef
   port_pair_SS.lib                1161721 e900b725c5e30ad0be5c70d03d3566fdbd0969c55fe5148a529341c064b65648 build/port_pair/port_pair_SS.lib
   port_pair_clock_SS.txt               23 4bf773eeb5bc8c8bf5a7f20db560eac8ae5d65c3f6ca008dfb22463ab213b275 build/port_pair/port_pair_clock_SS.txt
   port_pair_TT.lib                1158507 8e4c2977344a24c6543799ad08dee7a12398f312f23e037fb043d64a27a6fb77 build/port_pair/port_pair_TT.lib
   port_pair_clock_TT.txt               23 6b62c84a68f17650057b392c47871a22e1dbaeaf5fdc43e7fc2a5f9c882ca837 build/port_pair/port_pair_clock_TT.txt
   port_pair_FF.lib                1155756 de7b07d92dc92b2930679d237895d649c0e7b7dd4b716011e052e1c6116992b2 build/port_pair/port_pair_FF.lib
   port_pair_clock_FF.txt               23 abeaa32e39c7de216696aa4a653ac771d30d564894e67194f5929d3629d36e6b build/port_pair/port_pair_clock_FF.txt
   port_pair.v                     7666851 1add4a50bd2df8f128925c558674117dfc5670d20985798c3277b24b6a3ead6c build/port_pair/6_final.v
   group_switch.v                 30240201 b251b19d11b0f4635f6727472f93491e0f003c91201db0403eab5ad013321e99 build/group_switch/6_final.v
   port_pair_SS.spef              46113062 7e15513d19e5cd04f1d7ba867d3664710d3a1f67c737cf61e6b3b470d03df919 build/signoff/port_pair/parasitics/SS.spef, sign-off extraction
   port_pair_TT.spef              46113062 7e15513d19e5cd04f1d7ba867d3664710d3a1f67c737cf61e6b3b470d03df919 build/signoff/port_pair/parasitics/TT.spef, sign-off extraction
   port_pair_FF.spef              46113062 7e15513d19e5cd04f1d7ba867d3664710d3a1f67c737cf61e6b3b470d03df919 build/signoff/port_pair/parasitics/FF.spef, sign-off extraction
   group_switch_SS.spef           72113275 77e89da0c6d78b3232dcfd9190f54f5f69bd6edd6950532daaf4a3e2e531817f build/signoff/group_switch/parasitics/SS.spef, sign-off extraction
   group_switch_TT.spef           72113275 77e89da0c6d78b3232dcfd9190f54f5f69bd6edd6950532daaf4a3e2e531817f build/signoff/group_switch/parasitics/TT.spef, sign-off extraction
   group_switch_FF.spef           72113275 77e89da0c6d78b3232dcfd9190f54f5f69bd6edd6950532daaf4a3e2e531817f build/signoff/group_switch/parasitics/FF.spef, sign-off extraction
   port_pair_func.sdc               556383 7be3aa7638a7f8051b52f8cb3e22d04227ead0d0d63942e607c321c0dde9f58d flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   port_pair_shift.sdc              551240 03df0dbb9e35903ffa0aa12795da5c415da901e56ac187a0126a398cfc3fb23a flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   group_switch_func.sdc           1057272 337fb482fcbc455c32867c8d8ebad5da8cb29200c69a1d061e910bd957181b87 flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   group_switch_shift.sdc          1170697 35188829514a70411d9406773bd2f744d2cea9afd3ed4a002cb8cefb7ff97ecb flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   port_pair.gds                  44499110 c40e64f13f4c587cea6dc8c9b4fa395f6f213f228d517438bd16e2b863b72e28 build/port_pair/6_final.gds
   group_switch.gds               93414204 a690a7c131dab2fbf2d73c5eae8206ba6e30a254cf8c74a640a99896c1df0b67 build/group_switch/6_final.gds
   group_switch_flat.gds         138091728 217096c3ef95c18ff2a3afd7ab9f6d6fad7564c859ddf422732a995a43f38a23 build/group_switch/6_flat.gds
   scan_chains_port_pair.txt        165500 e04182885e6786d0b7feb11584f2263aed7ef9850b079ff0f4e7a618a33b9347 build/port_pair/scan_chains.txt
   scan_chains_group_switch.txt      94819 2aed3d9d9a02dee6f9c11024d4ff82fd238450b239abc6878d0e0144a33e2588 build/group_switch/scan_chains.txt

The SPEFs are the sign-off command's own extraction, since its reports named
the same ``6_final.odb`` of both levels. The abstract check passed on the
LEF that goes out: the outline (168.912 x 53.460 um), 10 supply shapes a
net on M6, the 548 link pins each in its port's half, the crossbar,
allocator, control and clock pins on the north edge, obstructions on M1 to
M6 over the partition's metal, nothing above M6, and the four copies at
their floorplan orientations (``u_pair_term`` R0, ``u_pair_ring_b`` MY,
``u_pair_global`` MX, ``u_pair_ring_a`` R180), each ``clk`` 1.48 um from
its corner nearest the die centre.

``make handoff-readback RUN=signoff-9 COMMIT=b8a757f`` then timed each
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
     - 9.7
     - 9.7
     - 23.9
     - 23.9
   * - ``group_switch`` ``shift``
     - 9009.7
     - 9009.7
     - 23.9
     - 23.9

In ``func`` the read-back gives the command's figures at both levels. In
the partition's ``shift`` setup differs by 2.0 ps, for the reason given in
``handoff_signoff-3.rst`` (no clock through a gate whose ``SE`` is held at
1 in a plain read-back).

Not run on these views: the abstract's bad case (``make
check-abstract-bad``, which CI runs on its own input), and a read-back at
FF.
