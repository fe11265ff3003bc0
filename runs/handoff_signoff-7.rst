Hand-off views of signoff-7
===========================

``make handoff RUN=signoff-7 COMMIT=46df996 THREADS=8 -j2`` ran in
signoff-7's clone (checkout at 3cb87ea, the ``-dirty`` being the records
that the run had written) on its build folder, once the sign-off run had
ended. No stage was rebuilt. The partition's stages up to detailed routing
are signoff-6's (signoff-5's build), its ECO and final stages were built at
f54b6ee, and the top at 46df996. The manifest lists 24 views:

.. code-block:: text

   # Hand-off views of group_switch, written by flow/handoff.py (make handoff)
   run signoff-7
   commit 46df996
   handoff_commit 3cb87ea-dirty
   # FILE SIZE SHA256 SOURCE
   port_pair.lef                    204826 bc030d885e0c75da6922a9cf48a55e122d2cfe4cdb84e1685f7033460ae41da6 build/port_pair/port_pair.lef
   port_pair_SS.lib                1049203 261ebc54584b43797f350dc7fdb4e0e8db4165a97a917a2059fa6d7f54b87bbb build/port_pair/port_pair_SS.lib
   port_pair_clock_SS.txt               23 4bf773eeb5bc8c8bf5a7f20db560eac8ae5d65c3f6ca008dfb22463ab213b275 build/port_pair/port_pair_clock_SS.txt
   port_pair_TT.lib                1047880 5025b4818b0f39b706a9ff6206cdce35b2307834fbcb606439c3f985988bf90d build/port_pair/port_pair_TT.lib
   port_pair_clock_TT.txt               23 6b62c84a68f17650057b392c47871a22e1dbaeaf5fdc43e7fc2a5f9c882ca837 build/port_pair/port_pair_clock_TT.txt
   port_pair_FF.lib                1046637 5387b11a8ecb5881707b658c6e63c35450313a7d4a14bcc2014a72d235fc6bce build/port_pair/port_pair_FF.lib
   port_pair_clock_FF.txt               23 abeaa32e39c7de216696aa4a653ac771d30d564894e67194f5929d3629d36e6b build/port_pair/port_pair_clock_FF.txt
   port_pair.v                     7666851 1add4a50bd2df8f128925c558674117dfc5670d20985798c3277b24b6a3ead6c build/port_pair/6_final.v
   group_switch.v                 30231649 8284f21e0c0109be0009b293e35aeb2f568126f4ab0087059279effdd558e6e2 build/group_switch/6_final.v
   port_pair_SS.spef              46113062 404c9a1a139ce1056f5f4e3ac5e826fa0dd6efbeadbfbe701a8fc454dc3c2a10 build/signoff/port_pair/parasitics/SS.spef, sign-off extraction
   port_pair_TT.spef              46113062 404c9a1a139ce1056f5f4e3ac5e826fa0dd6efbeadbfbe701a8fc454dc3c2a10 build/signoff/port_pair/parasitics/TT.spef, sign-off extraction
   port_pair_FF.spef              46113062 404c9a1a139ce1056f5f4e3ac5e826fa0dd6efbeadbfbe701a8fc454dc3c2a10 build/signoff/port_pair/parasitics/FF.spef, sign-off extraction
   group_switch_SS.spef           72586508 7d36089fa9b2af1c7f727486d4e4a2f0453208983c7e73e4561e06a500dc55ec build/signoff/group_switch/parasitics/SS.spef, sign-off extraction
   group_switch_TT.spef           72586508 7d36089fa9b2af1c7f727486d4e4a2f0453208983c7e73e4561e06a500dc55ec build/signoff/group_switch/parasitics/TT.spef, sign-off extraction
   group_switch_FF.spef           72586508 7d36089fa9b2af1c7f727486d4e4a2f0453208983c7e73e4561e06a500dc55ec build/signoff/group_switch/parasitics/FF.spef, sign-off extraction
   port_pair_func.sdc               556383 7be3aa7638a7f8051b52f8cb3e22d04227ead0d0d63942e607c321c0dde9f58d flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   port_pair_shift.sdc              551240 03df0dbb9e35903ffa0aa12795da5c415da901e56ac187a0126a398cfc3fb23a flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   group_switch_func.sdc           1043094 6ba4080aa4b43e7e96e78416892d1111e0edbd425c4936b04e9f87e95f5f262c flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   group_switch_shift.sdc          1113985 c4679dde21ac6120ce38f67285aadbe59f34e92ab38999eca8435c4213ed6853 flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   port_pair.gds                  44499110 8945956b592f4fe2159ef6b63f3abecf8b039d143c9a54066161e099284b56e3 build/port_pair/6_final.gds
   group_switch.gds               93536102 b6d4d770f38aa5eaf647ad3115134c7fb558ee2867bfac6a7be0784013c30cac build/group_switch/6_final.gds
   group_switch_flat.gds         138242860 9953a49c465d212573a92406a29b07ee3d0a92925302ebcad96505334357c55c build/group_switch/6_flat.gds
   scan_chains_port_pair.txt        165500 e04182885e6786d0b7feb11584f2263aed7ef9850b079ff0f4e7a618a33b9347 build/port_pair/scan_chains.txt
   scan_chains_group_switch.txt      94819 41cb7df367e56adb99425b78d508214ff7f5fe64d8f72e65e580058a547bb6a5 build/group_switch/scan_chains.txt

The SPEFs are the sign-off command's own extraction, since its report named
the same ``6_final.odb`` of both levels. The abstract check passed: the
outline, supply pins on M6, obstructions on M1 to M6 over the partition's
metal, nothing above M6, every pin group on its side, and the four copies
at their floorplan orientations, with every ``clk`` 1.48 um from its
corner nearest the die centre.

``make handoff-readback RUN=signoff-7 COMMIT=46df996`` then timed each
level and mode at SS from ``build/handoff`` alone, and ``make handoff``
wrote the manifest once more with the run's name.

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
     - -15.0
     - -15.0
     - 19.6
     - 19.6
   * - ``group_switch`` ``shift``
     - 8985.0
     - 8985.0
     - 19.6
     - 19.6

In ``func`` the read-back gives the command's figures. In the partition's
``shift`` setup differs by 2.0 ps, for the reason given in
``handoff_signoff-3.rst`` (no clock through a gate whose ``SE`` is held
at 1 in a plain read-back).

Not run: ``make handoff`` from a clean checkout, and the abstract's bad
case (``make check-abstract-bad``) on these views.
