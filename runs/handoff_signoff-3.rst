Hand-off trial on signoff-3
===========================

``make handoff`` ran at the commit that is 0aca08b in this history (its manifest names it e9fcf3f), into an empty ``build/handoff``, on
signoff-3's build folder, with ``HANDOFF_PP``, ``HANDOFF_TOP`` and
``SIGNOFF_OUT`` pointing at its level folders and its sign-off output,
``RUN=signoff-3``, ``COMMIT=be9cca7`` (the commit that built those stages)
and ``THREADS=1``, at ``-j2``. The ``-dirty`` in the manifest is an edit of
``runs/index.rst`` that was not committed yet. No stage was rebuilt. The
copies, the four SDC sessions (about a minute each), the abstract facts and
check took 2 min 12 s, and the manifest listed 24 views:

.. code-block:: text

   # Hand-off views of group_switch, written by flow/handoff.py (make handoff)
   run signoff-3
   commit be9cca7
   handoff_commit e9fcf3f-dirty
   # FILE SIZE SHA256 SOURCE
   port_pair.lef                    204853 690b6ea156aaf1c872cd0f9bbb48d45031ce9a9532c9d046446ef7d14c71303e build/port_pair/port_pair.lef
   port_pair_SS.lib                1049042 b3f2204ca3ca7c725b43ad457190c19d50f1038adb2cc03a61223855d046af60 build/port_pair/port_pair_SS.lib
   port_pair_clock_SS.txt               23 262d9bd8aff1b0147898a71d5931ae3861084eb5a74f395f730f588d98f2e02d build/port_pair/port_pair_clock_SS.txt
   port_pair_TT.lib                1048116 8d27633989d91923aab1b0d745886015bac3e06648abbdf12ec7df20bd174042 build/port_pair/port_pair_TT.lib
   port_pair_clock_TT.txt               23 007b033372149eb77e3215a82f627c356a0cd7ac143758a64476a8412ff32141 build/port_pair/port_pair_clock_TT.txt
   port_pair_FF.lib                1046919 0f0c872b1c20c598134852e5210590fd009232b78ab61801540fefd26c7134db build/port_pair/port_pair_FF.lib
   port_pair_clock_FF.txt               23 a621dc008f221a8f7cf6f51120fbb67d3f6c8507deba9d018613efabdf3e3087 build/port_pair/port_pair_clock_FF.txt
   port_pair.v                     7637678 43f18d00a8f0fc03198cade70fe4cddd5f37791efd10dda0cf56c9641f88331f build/port_pair/6_final.v
   group_switch.v                 30558138 ccfd6d5b940c6a02287eda4c5110f49f9c7cecd95ffb4ff1d5838c607a476ebe build/group_switch/6_final.v
   port_pair_SS.spef              45602673 7c79fc5f7f5b13d2f14f5c8c8b0e9b62d87d143c03e757affb142bb4ebc43db8 build/signoff/port_pair/parasitics/SS.spef, sign-off extraction
   port_pair_TT.spef              45602673 7c79fc5f7f5b13d2f14f5c8c8b0e9b62d87d143c03e757affb142bb4ebc43db8 build/signoff/port_pair/parasitics/TT.spef, sign-off extraction
   port_pair_FF.spef              45602673 7c79fc5f7f5b13d2f14f5c8c8b0e9b62d87d143c03e757affb142bb4ebc43db8 build/signoff/port_pair/parasitics/FF.spef, sign-off extraction
   group_switch_SS.spef           66102588 7cb35b8a7d53ffab12765b3b39cf2732afcfef37a14556b6d7cd5ae4cc275530 build/signoff/group_switch/parasitics/SS.spef, sign-off extraction
   group_switch_TT.spef           66102588 7cb35b8a7d53ffab12765b3b39cf2732afcfef37a14556b6d7cd5ae4cc275530 build/signoff/group_switch/parasitics/TT.spef, sign-off extraction
   group_switch_FF.spef           66102588 7cb35b8a7d53ffab12765b3b39cf2732afcfef37a14556b6d7cd5ae4cc275530 build/signoff/group_switch/parasitics/FF.spef, sign-off extraction
   port_pair_func.sdc               594963 ee0e1b5a747b0741495bbfd21587a3885b32e20fb05990cdd1079e4f2e567aa5 flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   port_pair_shift.sdc              546096 7f1adcc4644462fe3bdff799703040b658d47635074e87eae39e154df40e4e57 flow/handoff_sdc.tcl on build/port_pair/6_final.odb at SS
   group_switch_func.sdc           1010012 9fb88114161a6e0fa24ba7baca8df43a6b2624c23f5663baebe2c153445af50d flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   group_switch_shift.sdc           991109 fa40ea7b11124ec16eaf19139df90c0eecbb732c0a243a662d2133eb951c389a flow/handoff_sdc.tcl on build/group_switch/6_final.odb at SS
   port_pair.gds                  44078832 45417fc3ab69fd2eb6290f5a9c01fbe7fe97af632d939166cf55a2a97031e197 build/port_pair/6_final.gds
   group_switch.gds               90436516 5ec064ff1162e652fd5da20a80ace0fe54595a9554c8be89c0dfb188958b41ac build/group_switch/6_final.gds
   group_switch_flat.gds         134801806 e33caeadf791bb661da7889bf0162a4bca96330935ede0bed3ac4a6670558d12 build/group_switch/6_flat.gds
   scan_chains_port_pair.txt        165520 9511eff47222d9f6e1204d1b4d74e7fd079a176e0a3c967c614230f099f6f04b build/port_pair/scan_chains.txt
   scan_chains_group_switch.txt      66865 4b3fc68553f5c18fea8583d06ecd131acfc51924f46f9982ea4b8a72ec4f4d80 build/group_switch/scan_chains.txt

The sign-off run's report named the same ``6_final.odb`` of both levels, so
the SPEFs are the command's own extraction. The partition's GDS, LEF and
Liberty files and the flat GDS have the digests that the sign-off report
lists for its inputs. ``make check-abstract`` passed on the LEF that went
out: pins, supply pins on M6, obstructions on M1 to M6 over the partition's
metal, and the four copies in place, with every ``clk`` 1.48 um from its
corner nearest the die centre. ``make check-abstract-bad`` failed its bad
case as expected, with nine FAIL lines. The four SDCs came out with the
same digests as in the run before, once ``handoff_sdc.tcl`` dropped the
date that ``write_sdc`` puts in the header.

``make handoff-readback`` then timed each level and mode at SS from
``build/handoff`` alone, with the partition's Liberty under the top. In
``func`` it gives the sign-off command's figures exactly. In ``shift`` it
differs by 1.2 to 15.1 ps. One known cause is that OpenSTA passes no clock
through a clock gate whose ``SE`` is held at 1, so the registers behind the
gates go untimed in a plain read-back (``checks/flat_timing.tcl`` releases
``SE`` on the gates for that reason). The partition's hold, which comes out
worse in the read-back, is not explained by that alone, and the difference
was not traced further. The command gives the same hold in ``shift`` as in
``func`` at both levels.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup, read-back (ps)
     - Setup, sign-off (ps)
     - Hold, read-back (ps)
     - Hold, sign-off (ps)
   * - ``port_pair`` ``func``
     - -1.5
     - -1.5
     - 26.7
     - 26.7
   * - ``port_pair`` ``shift``
     - 8998.5
     - 8998.5
     - 25.5
     - 26.7
   * - ``group_switch`` ``func``
     - -65.4
     - -65.4
     - 17.7
     - 17.7
   * - ``group_switch`` ``shift``
     - 8949.7
     - 8934.6
     - 29.4
     - 17.7

``make model-compare`` and ``make clock-report-doc`` ran on the same build
folder with ``RUN=signoff-3`` and wrote ``model_compare_signoff-3.rst`` and
``doc/clock_report.rst``. The clock page's figures equal
``clock_report_signoff-3.rst`` and ``clock_latency_signoff-3.rst``.

Not run: ``make handoff`` from a clean checkout, which ``make -n handoff``
shows to start at synthesis of both levels. The flow-extraction branch of
the SPEF copy ran by hand on one file only. The hand-off views were not given to a
die-level run, and the shift read-back was not repeated with the gates
released.
