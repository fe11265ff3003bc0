Hand-off views of signoff-16
============================

``make handoff RUN=signoff-16 COMMIT=f6eccd6 THREADS=8 -j2`` ran in
signoff-16's clone on its build folder after ``make signoff``, ``make
pictures`` and ``make clock-report-doc``. The last two write only files
under ``doc/``, which were taken into the repository and reset in the clone
before the manifest was written, so the manifest names f6eccd6 without
``-dirty``. Every view therefore comes from the run's one
build, and no stage was rebuilt. The partition and the top's stages up to
its detailed route were built in signoff-15 at 13168a9, whose inputs to
those stages are the same (``runs/signoff.rst``). The manifest lists 24
views:

.. code-block:: text

   # Hand-off views of group_switch, written by flow/handoff.py (make handoff)
   run signoff-16
   commit f6eccd6
   handoff_commit f6eccd6
   # FILE SIZE SHA256 SOURCE
   port_pair.lef                    204859 e831d7227f00671c2bf9d0980e2a71acafddbb26abd5f8ccc8cb36c687b91bb1 build/port_pair/port_pair.lef
   port_pair_SS.lib                1160490 62ccda58aaf104f42599348e4650e9ca8b4aa795d0a3fc72a851081c83f5df96 build/port_pair/port_pair_SS.lib
   port_pair_clock_SS.txt               23 f8bc98a76b3cab901d3694f18c1181886cc03f18f163dd9f286860ca07cba47a build/port_pair/port_pair_clock_SS.txt
   port_pair_TT.lib                1158116 e26e9a054e2029890693c5ebfa3d4606f3ca20fa6db5ee98ca047cb83ed0039e build/port_pair/port_pair_TT.lib
   port_pair_clock_TT.txt               23 f7c222367ee7f85d6322469ebc3f75d98bf3bfdd3c8af0442144fe074a36ed3f build/port_pair/port_pair_clock_TT.txt
   port_pair_FF.lib                1155570 8ca8376a23097588747efc317624f66174abe45e54ac38ee05dc867b17959e0e build/port_pair/port_pair_FF.lib
   port_pair_clock_FF.txt               23 dccca8e7b5a662e9115e49881526e6a2422b683b50fe7ec3a457e468c09f8694 build/port_pair/port_pair_clock_FF.txt
   port_pair.v                     7659318 3ad076aaa5a3c660ef7c13877a301a1faddbd5f6ec08da48e07acb264ee8b9db build/port_pair/6_final.v
   group_switch.v                 30167797 66a571662dd8d2dc9e88efcd9e8078491e3d300ff07ddabfa30af8bcd8413ab4 build/group_switch/6_final.v
   port_pair_SS.spef              45877627 644f421cddd9ea532b042062f3657ba810c9a7f87d61a63b676f05547405e54c build/signoff/port_pair/parasitics/SS.spef, sign-off extraction
   port_pair_TT.spef              45877627 644f421cddd9ea532b042062f3657ba810c9a7f87d61a63b676f05547405e54c build/signoff/port_pair/parasitics/TT.spef, sign-off extraction
   port_pair_FF.spef              45877627 644f421cddd9ea532b042062f3657ba810c9a7f87d61a63b676f05547405e54c build/signoff/port_pair/parasitics/FF.spef, sign-off extraction
   group_switch_SS.spef           73435688 5c730e79323d9e352db09548e73fdc7c4e57b2d7dfcd6569c4567746610ac57b build/signoff/group_switch/parasitics/SS.spef, sign-off extraction
   group_switch_TT.spef           73435688 5c730e79323d9e352db09548e73fdc7c4e57b2d7dfcd6569c4567746610ac57b build/signoff/group_switch/parasitics/TT.spef, sign-off extraction
   group_switch_FF.spef           73435688 5c730e79323d9e352db09548e73fdc7c4e57b2d7dfcd6569c4567746610ac57b build/signoff/group_switch/parasitics/FF.spef, sign-off extraction
   port_pair_func.sdc               594963 5372539dfda48ea77d68b63b734bf6891f1b247222c5efa37b03a2b11beece84 flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   port_pair_shift.sdc              600108 60b1fef1f56b777eb8d8193e7604d2305b012d9d51f5073476d6a43d16e4fc67 flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   group_switch_func.sdc            972204 69f8cb1d46a192cf0584bc3645e232ded1286ca9536d37ae5eb0f4d833681ddb flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   group_switch_shift.sdc          1043095 3937b7752f9e481bc8973608cb69c109fb36ab6eaad72cba344cd0a0090037fc flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   port_pair.gds                  44309064 e11f12d1ddeb7aaa9aa78e1ab2c9f5ac16dbe06233c9cab9e4fa8fda63fa9ad7 build/port_pair/6_final.gds
   group_switch.gds               93900002 0d49a0acbda158b8cdc8e9761d8acd548ca5d0aa702e43b9943410426166282c build/group_switch/6_final.gds
   group_switch_flat.gds         138426958 bef8e57f56ee615d06de8e1ae70c8fc31b61340f1db6f283f53eb823b333c142 build/group_switch/6_flat.gds
   scan_chains_port_pair.txt        165694 616292a0db2f0cd968a56f264b8daca1a3f058d10b9c37a9d546c34aa37b03e3 build/port_pair/scan_chains.txt
   scan_chains_group_switch.txt      98315 856a815c67ea07106751fa9cc412e58fa4dc1cd10ee0d7ec5509bfc8b7e9125d build/group_switch/scan_chains.txt

The partition's views carry the repaired ready protocol and entry pause,
the link inputs' delay cells from its routing ECO and a published latency
of 203.2 ps at SS, 157.3 ps at TT and 131.8 ps at FF. The top's netlist,
SPEFs, SDCs and GDS include the slew round's five ``BUFx4f`` on
``net9263``.

The SPEFs are the sign-off command's own extraction, since its reports named
the same ``6_final.odb`` of both levels. The abstract check passed on the
LEF that goes out::

    PASS outline 168.480 x 53.460 um
    PASS supply pin VSS: 10 shapes on M6
    PASS supply pin VDD: 10 shapes on M6
    PASS link pins: 548, each in its port's half
    PASS crossbar pins: 616 from 1.116 to 136.428 um
    PASS allocator pins: 102 from 136.620 to 160.380 um
    PASS control pins: 20 from 160.620 to 166.332 um
    PASS clock pins: 1 from 166.956 to 166.956 um
    PASS M1 obstruction covers the partition's metal
    PASS M2 obstruction covers the partition's metal
    PASS M3 obstruction covers the partition's metal
    PASS M4 obstruction covers the partition's metal
    PASS M5 obstruction covers the partition's metal
    PASS M6 obstruction covers the partition's metal
    PASS nothing above M6
    PASS u_pair_term R0 at (1.296, 1.296) um, clk 1.53 um from its centre corner
    PASS u_pair_ring_b MY at (181.752, 1.296) um, clk 1.53 um from its centre corner
    PASS u_pair_global MX at (1.296, 124.794) um, clk 1.53 um from its centre corner
    PASS u_pair_ring_a R180 at (181.752, 124.794) um, clk 1.53 um from its centre corner
    abstract: PASS

``make handoff-readback`` then timed each level and mode at SS from
``build/handoff`` alone. It ran without ``RUN``, so the manifest was
written again as ``run local``, and ``make handoff RUN=signoff-16
COMMIT=f6eccd6 THREADS=8`` wrote it once more with the run's name (the
listing above).

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup, read-back (ps)
     - Setup, sign-off (ps)
     - Hold at SS, read-back (ps)
     - Hold at SS, sign-off (ps)
   * - ``port_pair`` ``func``
     - 10.9
     - 10.9
     - 30.7
     - 30.7
   * - ``port_pair`` ``shift``
     - 9010.7
     - 9010.9
     - 30.9
     - 30.7
   * - ``group_switch`` ``func``
     - 16.1
     - 16.1
     - 22.1
     - 22.1
   * - ``group_switch`` ``shift``
     - 9013.4
     - 9016.1
     - 22.1
     - 22.1

In ``func`` the read-back gives the command's figures at both levels. In
``shift`` the top's setup reads 2.7 ps less than the command's and the
partition's differs by 0.2 ps. The cause was not looked into here
(``handoff_signoff-3.rst`` gives the earlier shift differences, from a
clock gate whose ``SE`` is held at 1 in a plain read-back).

``make model-compare RUN=signoff-16 THREADS=8`` then timed the top's worst
crossing paths on the views and flat (``model_compare_signoff-16.rst``).

Not run on these views: the abstract's bad case (``make
check-abstract-bad``, which CI runs on its own input), and a read-back at
FF.
