Release 1.5
===========

Release 1.5 gates the lane engine's units on their own work and rebuilds the clock tree behind the gates,
on both blocks, with trial D of record 19 as its design. Its release run was one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit ``a20ebd5`` at ``/work/rel15``, with
the locked files beside it, so ``lock`` ran. ``make signoff`` ran the two blocks side by side, one make for
each block at eight threads, each rebuilding its layout from the RTL in a clean build folder and signing
off its 133 MHz grade and then its 150 MHz grade, each followed by the project's own checks at its period.
``make handoff handoff-selftest THREADS=8`` followed, which delivered both blocks one after the other. The
run started at 10:24 and ended at 12:43: the sign-off of both blocks took 2 h 06 min and the hand-off
13 min.

A first release run of commit ``19aa1dc`` was stopped in its layout stage after 12 minutes, because
``runs/signoff.csv`` still held release 1.4's figures, which the ``record`` check compares with. The
figure checks were then run with ``--record`` on trial D's layouts in the work tree (bench, size,
placement, routing, power, ir, corners, parasitics, slack, sdc, constrained and exceptions, all passing at
both grades of both blocks), and ``a20ebd5`` commits the file.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd: 22 passed, 0 failed
   SIGNOFF PASS spd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_150: 21 passed, 0 failed
   SIGNOFF PASS spd_one_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_one_lane: 22 passed, 0 failed
   SIGNOFF PASS spd_one_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_one_lane_150: 21 passed, 0 failed
   signoff: both blocks passed at both grades

Both blocks rebuilt record 19's trial D byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/spd/final/spd.def``
     - ``6cab7dab80335687...``
   * - ``build/spd_one_lane/final/spd_one_lane.def``
     - ``0266f28f0236ac96...``
   * - ``build/spd/synth/spd.v``
     - ``c1b91b8d8b1b64e0...``
   * - ``build/spd_one_lane/synth/spd_one_lane.v``
     - ``6d48cba7b660cc69...``

Power
-----

Sign-off's ``power_mw`` of the workload run at the typical corner, against the goals of the limits:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.4
     - Release 1.5
     - Goal
   * - ``spd`` (7.52 ns)
     - 36.785
     - 32.363
     - at most 34.2
   * - ``spd_150`` (6.66 ns)
     - 41.463
     - 36.476
     - at most 38.5
   * - ``spd_one_lane`` (7.52 ns)
     - 19.015
     - 16.173
     - at most 17.7
   * - ``spd_one_lane_150`` (6.66 ns)
     - 21.439
     - 18.231
     - at most 19.9

``make power-breakdown`` on the release run's tables gives the units and kinds of record 19's trial D to the
microwatt at both grades, since the layouts and the workload run are the same. Record 19 gives them beside
release 1.4's, with the power saved by change.

.. list-table::
   :header-rows: 1

   * - At 133 / 150 MHz, mW
     - ``spd``
     - ``spd_one_lane``
   * - zoom units
     - 11.227 / 12.661
     - 5.656 / 6.384
   * - FFT
     - 1.796 / 2.024
     - 0.925 / 1.044
   * - accumulate units
     - 0.324 / 0.366
     - 0.165 / 0.186
   * - coherence tests
     - 0.040 / 0.045
     - 0.019 / 0.021
   * - rest of the lanes
     - 6.438 / 7.259
     - 3.229 / 3.644
   * - shared units
     - 1.093 / 1.220
     - 0.520 / 0.571
   * - SRAMs
     - 2.903 / 3.272
     - 1.497 / 1.689
   * - spare cells
     - 0.527 / 0.595
     - 0.367 / 0.414
   * - clock tree
     - 6.197 / 6.984
     - 3.076 / 3.465
   * - repair and port buffers
     - 1.817 / 2.049
     - 0.719 / 0.811
   * - total
     - 32.363 / 36.476
     - 16.173 / 18.231
   * - of which flops (count)
     - 15.038 / 16.948 (7,246)
     - 7.553 / 8.511 (4,210)
   * - of which clock tree buffers (count)
     - 6.197 / 6.984 (1,508)
     - 3.076 / 3.465 (908)

The project's power check (``make power``) on the routed netlists, at each grade's period:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd`` 6.66 ns
     - ``spd`` 7.52 ns
     - ``spd_one_lane`` 6.66 ns
     - ``spd_one_lane`` 7.52 ns
     - Limit
   * - workload, standard cells (mW)
     - 35.348
     - 31.328
     - 17.365
     - 15.400
     -
   * - idle (mW)
     - 3.870
     - 3.449
     - 1.774
     - 1.592
     - not above release 1.4's (3.814, 1.949 at 6.66 ns)
   * - idle share
     - 10.9%
     - 11.0%
     - 10.2%
     - 10.3%
     - at most 15%
   * - one lane share
     - 49.7%
     - 49.7%
     - 88.6% (not judged)
     - 88.6% (not judged)
     - at most 60% at two lanes
   * - flops behind clock gates
     - 96.6%
     - 96.6%
     - 98.0%
     - 98.0%
     - at least 85%

Idle power rose 0.056 mW above release 1.4's on the two-lane block (3.814 mW at 6.66 ns) and fell 0.17 mW
on the one-lane block (1.949 mW), design review E-7.

Clock tree
----------

``make clock-report`` on sign-off's extraction, slow corner, mode ``func``, arrivals at the registers'
clock pins in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd``
     - ``spd_one_lane``
   * - clock sinks
     - 7,164
     - 4,128
   * - tree buffers, sinks per buffer
     - 1,484, 4.8
     - 884, 4.7
   * - clock gates
     - 97
     - 70
   * - insertion delay, least / mean / most
     - 2.434 / 2.663 / 3.326
     - 2.077 / 2.204 / 2.522
   * - spread of arrivals (skew)
     - 0.892
     - 0.445
   * - tree power at 133 MHz
     - 6.197 mW
     - 3.076 mW

Gating checks
-------------

``make gate-checks`` in the own checks of each grade, the worst check of each new gate over the four modes,
setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - Gate
     - ``spd``, 6.66 / 7.52 ns
     - ``spd_one_lane``, 6.66 / 7.52 ns
   * - ``u_fft_gate``
     - +0.801 / +1.661 (lane 1), from ``u_rst_sync_core.stage2$_DFF_PN0_``
     - +1.269 / +2.129, from ``u_rst_sync_core.stage2$_DFF_PN0_``
   * - ``u_accum_gate``
     - +1.883 / +2.743 (lane 0), from ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_``
     - +0.680 / +1.540, from ``u_rst_sync_core.stage2$_DFF_PN0_``
   * - ``u_test_gate``
     - +1.787 / +2.647 (lane 1), from ``u_rst_sync_core.stage2$_DFF_PN0_``
     - +1.210 / +2.070, from ``u_rst_sync_core.stage2$_DFF_PN0_``

The worst hold check at the fast corner is +0.592 ns at two lanes (``u_accum_gate`` of lane 1, from
``u_accum.capture_valid``) and +0.669 ns at one lane (``u_test_gate``, from ``test_start_q``), at both grades.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Block, grade, mode
     - Setup (slow corner)
     - Hold (fast corner)
   * - two-lane, 150 MHz, func
     - +0.106 ns, ``g_lane[0].u_lane.engine_sel$_DFFE_PN0P_/Q`` to ``g_lane[0].u_lane.u_fft.top_q[63]$_DFFE_PP_/D``
     - +0.087 ns, ``scan_in[0]`` to ``g_lane[1].u_zoom.delay1[58]$_DFFE_PP_/SCD``
   * - two-lane, 150 MHz, shift
     - +26.808 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[10]$_DFFE_PP_/D``
     - +0.086 ns, ``scan_in[0]`` to ``g_lane[1].u_zoom.delay1[58]$_DFFE_PP_/SCD``
   * - two-lane, 150 MHz, mbist
     - +0.106 ns, ``g_lane[0].u_lane.engine_sel$_DFFE_PN0P_/Q`` to ``g_lane[0].u_lane.u_fft.top_q[63]$_DFFE_PP_/D``
     - +0.087 ns, ``scan_in[0]`` to ``g_lane[1].u_zoom.delay1[58]$_DFFE_PP_/SCD``
   * - two-lane, 150 MHz, capture
     - +26.808 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[10]$_DFFE_PP_/D``
     - +0.086 ns, ``scan_in[0]`` to ``g_lane[1].u_zoom.delay1[58]$_DFFE_PP_/SCD``
   * - two-lane, 133 MHz, func
     - +0.966 ns, ``g_lane[0].u_lane.engine_sel$_DFFE_PN0P_/Q`` to ``g_lane[0].u_lane.u_fft.top_q[63]$_DFFE_PP_/D``
     - +0.087 ns, ``scan_in[0]`` to ``g_lane[1].u_zoom.delay1[58]$_DFFE_PP_/SCD``
   * - two-lane, 133 MHz, shift
     - +26.808 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[10]$_DFFE_PP_/D``
     - +0.086 ns, ``scan_in[0]`` to ``g_lane[1].u_zoom.delay1[58]$_DFFE_PP_/SCD``
   * - two-lane, 133 MHz, mbist
     - +0.966 ns, ``g_lane[0].u_lane.engine_sel$_DFFE_PN0P_/Q`` to ``g_lane[0].u_lane.u_fft.top_q[63]$_DFFE_PP_/D``
     - +0.087 ns, ``scan_in[0]`` to ``g_lane[1].u_zoom.delay1[58]$_DFFE_PP_/SCD``
   * - two-lane, 133 MHz, capture
     - +26.808 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[10]$_DFFE_PP_/D``
     - +0.086 ns, ``scan_in[0]`` to ``g_lane[1].u_zoom.delay1[58]$_DFFE_PP_/SCD``
   * - one-lane, 150 MHz, func
     - +0.147 ns, ``g_lane[0].u_lane.u_cmul.re[16]$_DFF_P_/Q`` to ``g_lane[0].u_lane.u_frame_pong.u_macro/A_DIN[32]``
     - +0.093 ns, ``mbist_wdata[14]`` to ``u_mbist.pattern[14]$_DFF_P_/D``
   * - one-lane, 150 MHz, shift
     - +28.415 ns, ``cfg_req`` to ``u_cfg_port.held_addr[0]$_DFFE_PP_/D``
     - +0.092 ns, ``mbist_wdata[14]`` to ``u_mbist.pattern[14]$_DFF_P_/D``
   * - one-lane, 150 MHz, mbist
     - +0.147 ns, ``g_lane[0].u_lane.u_cmul.re[16]$_DFF_P_/Q`` to ``g_lane[0].u_lane.u_frame_pong.u_macro/A_DIN[32]``
     - +0.093 ns, ``mbist_wdata[14]`` to ``u_mbist.pattern[14]$_DFF_P_/D``
   * - one-lane, 150 MHz, capture
     - +28.415 ns, ``cfg_req`` to ``u_cfg_port.held_addr[0]$_DFFE_PP_/D``
     - +0.092 ns, ``mbist_wdata[14]`` to ``u_mbist.pattern[14]$_DFF_P_/D``
   * - one-lane, 133 MHz, func
     - +1.007 ns, ``g_lane[0].u_lane.u_cmul.re[16]$_DFF_P_/Q`` to ``g_lane[0].u_lane.u_frame_pong.u_macro/A_DIN[32]``
     - +0.093 ns, ``mbist_wdata[14]`` to ``u_mbist.pattern[14]$_DFF_P_/D``
   * - one-lane, 133 MHz, shift
     - +28.415 ns, ``cfg_req`` to ``u_cfg_port.held_addr[0]$_DFFE_PP_/D``
     - +0.092 ns, ``mbist_wdata[14]`` to ``u_mbist.pattern[14]$_DFF_P_/D``
   * - one-lane, 133 MHz, mbist
     - +1.007 ns, ``g_lane[0].u_lane.u_cmul.re[16]$_DFF_P_/Q`` to ``g_lane[0].u_lane.u_frame_pong.u_macro/A_DIN[32]``
     - +0.093 ns, ``mbist_wdata[14]`` to ``u_mbist.pattern[14]$_DFF_P_/D``
   * - one-lane, 133 MHz, capture
     - +28.415 ns, ``cfg_req`` to ``u_cfg_port.held_addr[0]$_DFFE_PP_/D``
     - +0.092 ns, ``mbist_wdata[14]`` to ``u_mbist.pattern[14]$_DFF_P_/D``

Function and size
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd``
     - ``spd_one_lane``
   * - bench runs, ``bench_frame_cycles``
     - 12, all passing; 4,898
     - 12, all passing; 4,898
   * - coverage, lines and branches
     - 99.61%, 99.37%
     - 99.61%, 99.37%
   * - default mutant draw
     - 28 of 30, 15 of 20
     - 28 of 30, 18 of 20
   * - synthesized cells, registers
     - 50,055; 7,154
     - 26,702; 4,146
   * - placed standard cells, fillers and decaps apart
     - 60,684, of them 1,508 clock tree buffers, 99 clock gates, 716 spares and 200 their ties
     - 32,387, of them 908 clock tree buffers, 72 clock gates, 485 spares and 137 their ties
   * - die, utilization
     - 2,197.92 x 1,383.48 um, 3,040,778 um2
     - 1,633.92 x 1,031.94 um, 1,686,107 um2

Coverage misses three arms that their gates no longer clock: the hold arm of the zoom unit's
``decim_count`` (as in release 1.4), the transform's idle arm (``else if (busy)`` with the unit idle) and
the accumulate unit's abort arm, which needs an abort with a product in flight. The default draw holds the
survivors of the verification notes' section Survivors of release 1.5.

Hand-off
--------

``make handoff`` delivered each block into ``build/BLOCK/handoff/`` with 26 files and a manifest that
names the commit ``a20ebd5`` and a clean work tree. The one-lane block's views carry its own cell name
(the LEF macro, the netlist module, every Liberty cell and the GDS top cell are ``spd_one_lane``). Each
block's self-test refused its three bad reports (another DEF hash, a setup slack 0.2 ns off the delivered
parasitics' slack, and the 133 MHz grade's period against the 150 MHz grade's power runs).

Not checked
-----------

The kit's extra DRC rules were not run in the release run, as the release bars have it. They ran on the same layouts (record 19's trial D, byte for byte) in the
work tree, in one ``signoff run ... --only drc`` of each block at 150 MHz without the release bars: both
passed (0 markers), in 56 minutes at one lane and about 115 minutes at two lanes. The watch on
the netlists, the long average, the three mutant draws and the record arbiter's comparisons ran on the same
RTL outside the release run (verification notes, section Release 1.5 checks).
