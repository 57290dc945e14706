Release 1.4
===========

Release 1.4 adds the one-lane block ``spd_one_lane`` beside the two-lane block ``spd``, whose layout is
release 1.3's. Its release run was one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit ``a24c25a`` at ``/work/rel14``, with the locked files beside it, so ``lock``
ran. ``make signoff`` ran the two blocks side by side, one make for each block at eight threads, each
rebuilding its layout from the RTL in a clean build folder and signing off its 133 MHz grade and then its
150 MHz grade, each followed by the project's own checks at its period. This is the one run in which two
sign-offs ran at once; the machine has 15 cores and 48 GB. ``make handoff handoff-selftest THREADS=8``
followed, which delivered both blocks one after the other. The run started at 03:31 and ended at 05:22, after 1 h 51 min: the sign-off of both blocks took 1 h 42 min and the hand-off 9 min.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd: 20 passed, 0 failed
   SIGNOFF PASS spd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_150: 19 passed, 0 failed
   SIGNOFF PASS spd_one_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_one_lane: 20 passed, 0 failed
   SIGNOFF PASS spd_one_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_one_lane_150: 19 passed, 0 failed
   signoff: both blocks passed at both grades
   handoff: PASS, hand-off in build/spd/handoff (manifest: 26 files)
   handoff: PASS, hand-off in build/spd_one_lane/handoff (manifest: 26 files)
   handoff-selftest: refused as expected (each block)

Both blocks rebuilt the work tree's layouts byte for byte. The two-lane block's synthesized netlist and
routed DEF are release 1.3's:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/spd/synth/spd.v``
     - ``32d2bcece4809921...``, as in release 1.3
   * - ``build/spd/final/spd.def``
     - ``79607c8253c89c61...``, as in release 1.3
   * - ``build/spd_one_lane/final/spd_one_lane.def``
     - ``44be00e2eab99a44...``, as in the work tree's record runs (record 17)

Before the release run the one-lane block's figures were written into ``runs/signoff.csv`` by the work
tree's ``--record`` runs (record 17), which the ``record`` check of all four configurations compared with.
The two-lane rows are release 1.3's, since its layout and the workload run are unchanged. Equivalence
proved the two-lane netlist equal to release 1.3's RTL (commit ``28d685d``):

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 8

That proof ran on the synthesized netlist of the one-lane RTL's first commit, ``efe5d62``, with
``FILE_LIST`` pointing at an archive of release 1.3's ``rtl/``. The release's synthesized netlist has the
same sha256, so the proof holds for it. The one-lane netlist was proved equal to its own RTL in the same
way, and the sign-off ``equiv`` and ``rtl`` checks passed on both blocks in the release run.

Worst paths
-----------

The worst setup path at the slow corner and the worst hold path at the fast corner of each mode, from the
release run's timing tables (``build/signoff/NAME/timing/MODE/CORNER/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Block, grade, mode
     - Setup (slow corner)
     - Hold (fast corner)
   * - two-lane, 150 MHz, func
     - +0.143 ns, ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.want_samples$_DFFE_PN0P_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - two-lane, 150 MHz, shift
     - +27.525 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[20]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - two-lane, 150 MHz, mbist
     - +0.143 ns, ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.want_samples$_DFFE_PN0P_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - two-lane, 150 MHz, capture
     - +27.525 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[20]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - two-lane, 133 MHz, func
     - +1.003 ns, ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.want_samples$_DFFE_PN0P_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - two-lane, 133 MHz, shift
     - +27.525 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[20]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - two-lane, 133 MHz, mbist
     - +1.003 ns, ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.want_samples$_DFFE_PN0P_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - two-lane, 133 MHz, capture
     - +27.525 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[20]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - one-lane, 150 MHz, func
     - +0.438 ns, ``g_lane[0].u_lane.u_coherence.valid[3]$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.u_cmul.a_im_q[0]$_DFFE_PP_/D``
     - +0.089 ns, ``mbist_wdata[9]`` to ``u_mbist.pattern[9]$_DFF_P_/D``
   * - one-lane, 150 MHz, shift
     - +28.240 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[13]$_DFFE_PP_/D``
     - +0.087 ns, ``cfg_wdata[17]`` to ``u_cfg_port.held_wdata[17]$_DFFE_PP_/D``
   * - one-lane, 150 MHz, mbist
     - +0.438 ns, ``g_lane[0].u_lane.u_coherence.valid[3]$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.u_cmul.a_im_q[0]$_DFFE_PP_/D``
     - +0.089 ns, ``mbist_wdata[9]`` to ``u_mbist.pattern[9]$_DFF_P_/D``
   * - one-lane, 150 MHz, capture
     - +28.240 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[13]$_DFFE_PP_/D``
     - +0.087 ns, ``cfg_wdata[17]`` to ``u_cfg_port.held_wdata[17]$_DFFE_PP_/D``
   * - one-lane, 133 MHz, func
     - +1.298 ns, ``g_lane[0].u_lane.u_coherence.valid[3]$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.u_cmul.a_im_q[0]$_DFFE_PP_/D``
     - +0.089 ns, ``mbist_wdata[9]`` to ``u_mbist.pattern[9]$_DFF_P_/D``
   * - one-lane, 133 MHz, shift
     - +28.240 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[13]$_DFFE_PP_/D``
     - +0.087 ns, ``cfg_wdata[17]`` to ``u_cfg_port.held_wdata[17]$_DFFE_PP_/D``
   * - one-lane, 133 MHz, mbist
     - +1.298 ns, ``g_lane[0].u_lane.u_coherence.valid[3]$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.u_cmul.a_im_q[0]$_DFFE_PP_/D``
     - +0.089 ns, ``mbist_wdata[9]`` to ``u_mbist.pattern[9]$_DFF_P_/D``
   * - one-lane, 133 MHz, capture
     - +28.240 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[13]$_DFFE_PP_/D``
     - +0.087 ns, ``cfg_wdata[17]`` to ``u_cfg_port.held_wdata[17]$_DFFE_PP_/D``

Function
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd``
     - ``spd_one_lane``
   * - bench runs
     - 12, all passing
     - 12, all passing
   * - ``bench_frame_cycles``
     - 4,898
     - 4,898
   * - coverage, lines and branches
     - 100%, 99.79% (the hold branch of ``decim_count``)
     - 100%, 99.79% (the same branch)
   * - default mutant draw
     - 28 of 30, 15 of 20
     - 28 of 30, 18 of 20

The default draw's survivors: on ``spd`` the drop counter's bit 5 and the drop condition (no frame is ever
dropped), a BIST access term, the zoom gate's ``sum_valid`` stuck or inverted, the lane gate's
``test_start`` and the lane's band copy at every start. All but the drop counter, the drop condition and
the band copy change only power, and the clock-gate watch fails each of them. On ``spd_one_lane`` the drop
counter's bit 5, bit 2 of the frame counter (no case has more than four frames), the zoom gate's
``sum_valid`` and four terms of ``lane_work`` stuck at 1. The other draws are in the verification notes
(section Mutant draws of release 1.4).

One-lane block
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133 MHz
   * - die, core utilization
     - 1,633.92 x 1,031.94 um, 1,686,107 um2; 52.0%
     - same layout
   * - placed standard cells (fillers and decaps apart)
     - 32,548
     - same layout
   * - setup, hold
     - +0.438 ns, +0.087 ns
     - +1.298 ns, +0.087 ns
   * - ``power_mw``
     - 21.439
     - 19.015
   * - idle, one lane, gated flops (own power check)
     - 9.6%, 86.2% (not judged), 98.0%
     - 9.7%, 86.3% (not judged), 98.0%
   * - static IR drop (own, sign-off)
     - 0.084% VDD, 0.072% VSS; 0.071%
     - 0.074% VDD, 0.064% VSS; 0.063%

Hand-off
--------

``make handoff`` delivered each block into ``build/BLOCK/handoff/`` with 26 files and a manifest that
names the commit ``a24c25a`` and a clean work tree. The one-lane block's views carry its own cell name: the
LEF macro, the netlist module, every Liberty cell and the GDS top cell are ``spd_one_lane``, and its files
are named after it. Each block's self-test refused its three bad reports (another DEF hash, a setup slack
0.2 ns off the delivered parasitics' slack, and the 133 MHz grade's period against the 150 MHz grade's power
runs).

Not checked
-----------

The kit's extra DRC rules were not run in the release run, as the release bars have it; they passed in the
work tree's whole ``--record`` run of the one-lane block at 150 MHz (record 17) and in release 1.3's record
runs of the two-lane layout. The one-lane block's 133 MHz grade had no whole ``--record`` run, only the
figure checks, so its extra DRC rules ran nowhere; the layout is the one that passed them at 150 MHz.
