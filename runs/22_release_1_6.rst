Release 1.6
===========

Release 1.6 rebuilds the two-lane block's clock tree from release 1.5's RTL with record 21's trial C as its
design, and keeps the one-lane block's layout. Its release run was one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit ``6ba53fb`` at ``/work/rel16``, with
the locked files beside it, so ``lock`` ran. ``make signoff`` ran the two blocks side by side, one make for
each block at eight threads, each rebuilding its layout from the RTL in a clean build folder and signing
off its 133 MHz grade and then its 150 MHz grade, each followed by the project's own checks at its period.
``make handoff handoff-selftest THREADS=8`` followed. The run started at 16:05 and ended at 18:03: the sign-off of both blocks took 1 h 48 min and the hand-off 9 min.

Before the run, the figure checks (bench, size, placement, routing, power, ir, corners, parasitics, slack,
sdc, constrained and exceptions) ran with ``--record`` on trial C's layout in the work tree at both grades,
all passing, and ``6ba53fb`` commits ``runs/signoff.csv`` with their figures. The one-lane rows were left
as release 1.5 wrote them, since its layout is the same.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd: 23 passed, 0 failed
   SIGNOFF PASS spd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_150: 22 passed, 0 failed
   SIGNOFF PASS spd_one_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_one_lane: 23 passed, 0 failed
   SIGNOFF PASS spd_one_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_one_lane_150: 22 passed, 0 failed
   signoff: both blocks passed at both grades
   handoff: PASS, hand-off in build/spd/handoff (manifest: 26 files)
   handoff: PASS, hand-off in build/spd_one_lane/handoff (manifest: 26 files)
   handoff-selftest: refused as expected (each block)

The layouts and netlists of the run:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Equal to
   * - ``build/spd/final/spd.def``
     - ``9f80dd216dc1cd64...``
     - record 21's trial C
   * - ``build/spd_one_lane/final/spd_one_lane.def``
     - ``0266f28f0236ac96...``
     - release 1.5's
   * - ``build/spd/synth/spd.v``
     - ``c1b91b8d8b1b64e0...``
     - release 1.5's
   * - ``build/spd_one_lane/synth/spd_one_lane.v``
     - ``6d48cba7b660cc69...``
     - release 1.5's

Clock trees
-----------

``make clock-report`` in the own checks of each grade, on sign-off's extraction of the run's own layouts,
slow corner, mode ``func``. The power of the ungated tree is at the typical corner and the grade's period,
from the clock's activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd`` 1.5
     - ``spd`` 1.6
     - ``spd_one_lane`` 1.5 and 1.6
     - Target (``spd``)
   * - register arrivals, least / mean / most (ns)
     - 2.434 / 2.663 / 3.326
     - 2.277 / 2.500 / 2.746
     - 2.077 / 2.204 / 2.522
     - most at most 2.7 (one lane 2.522)
   * - spread (ns)
     - 0.892
     - 0.468
     - 0.445
     - at most 0.45
   * - worst setup / hold skew (ns)
     - 2.174 / 1.451
     - 1.865 / -1.302
     - 1.833 / -1.299
     -
   * - hold delay cells on the SRAM inputs / in the block
     - 337 / 512
     - 114 / 166
     - 75 / 120
     - at most 337 on the SRAM inputs
   * - SRAM ``A_CLK`` arrivals (ns)
     - 2.022 to 2.459
     - 1.705 to 1.902
     - 1.389 to 1.519
     -
   * - input registers minus ``A_CLK`` (ns)
     - +0.140 to +0.885
     - +0.552 to +0.940
     - +0.603 to +0.969
     -
   * - output registers minus ``A_CLK`` (ns)
     - +0.786 to +0.920
     - +0.738 to +0.953
     - +0.832 to +1.003
     -
   * - tree buffers, ungated / gated
     - 129 / 1,355
     - 132 / 1,349
     - 42 / 842
     -
   * - ungated tree at 6.66 / 7.52 ns (mW)
     - 2.026 / not measured
     - 1.825 / 1.617
     - 0.867 / 0.768
     - at most 2.002 at 6.66 ns
   * - worst register or SRAM clock-pin slew, typical (ns)
     - 0.094
     - 0.091
     - 0.086
     - sign-off ``clocks``: at most 0.150

Sign-off's ``clocks`` and ``electrical`` checks passed at both grades of both blocks.


Power
-----

Sign-off's ``power_mw``, the locked bench's workload run at the typical corner:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.5
     - Release 1.6
     - Goal
   * - ``spd`` (7.52 ns)
     - 32.363
     - 32.018
     - at most 33.0
   * - ``spd_150`` (6.66 ns)
     - 36.476
     - 36.087
     - at most 37.2
   * - ``spd_one_lane`` (7.52 ns)
     - 16.173
     - 16.173
     - at most 16.5
   * - ``spd_one_lane_150`` (6.66 ns)
     - 18.231
     - 18.231
     - at most 18.6

The project's power check (``make power``) on the routed netlists, at each grade's period:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd`` 6.66 ns
     - ``spd`` 7.52 ns
     - ``spd_one_lane`` 6.66 ns
     - ``spd_one_lane`` 7.52 ns
     - Limit
   * - workload, standard cells
     - 34.966 mW
     - 30.989 mW
     - 17.365 mW
     - 15.400 mW
     -
   * - idle
     - 3.661 mW (10.5%)
     - 3.264 mW (10.5%)
     - 1.775 mW (10.2%)
     - 1.592 mW (10.3%)
     - at most 15%; at 6.66 ns at most 3.814 mW (two lanes) and 1.774 mW (one lane)
   * - one lane
     - 49.3%
     - 49.4%
     - 88.6% (not judged)
     - 88.6% (not judged)
     - at most 60% at two lanes
   * - flops behind gates
     - 96.6%
     - 96.6%
     - 98.0%
     - 98.0%
     - at least 85%

The one-lane idle figure at 6.66 ns is 1.7745 mW, release 1.5's to the tenth of a microwatt, against the
target of 1.774 mW read to three places.

Gating checks
-------------

``make gate-checks`` passed at both grades of both blocks. At two lanes the worst setup of the transform,
accumulate and coherence gates at 6.66 ns is +0.958 ns (``u_test_gate`` of lane 0, from
``u_rst_sync_core.stage2``), and the worst hold at the fast corner +0.591 ns (``u_fft_gate`` of lane 1,
from ``engine_start_q``).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Block, grade, mode
     - Setup (slow corner)
     - Hold (fast corner)
   * - two-lane, 150 MHz, func
     - +0.162 ns, ``g_lane[1].u_lane.ping_word[10]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_fft.top_q[15]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.addr_q[1][7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_cmul.ri_hi_q[21]$_DFF_P_/SCD``
   * - two-lane, 150 MHz, shift
     - +26.803 ns, ``cfg_req`` to ``u_cfg_port.held_addr[2]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.addr_q[1][7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_cmul.ri_hi_q[21]$_DFF_P_/SCD``
   * - two-lane, 150 MHz, mbist
     - +0.162 ns, ``g_lane[1].u_lane.ping_word[10]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_fft.top_q[15]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.addr_q[1][7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_cmul.ri_hi_q[21]$_DFF_P_/SCD``
   * - two-lane, 150 MHz, capture
     - +26.803 ns, ``cfg_req`` to ``u_cfg_port.held_addr[2]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.addr_q[1][7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_cmul.ri_hi_q[21]$_DFF_P_/SCD``
   * - two-lane, 133 MHz, func
     - +1.022 ns, ``g_lane[1].u_lane.ping_word[10]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_fft.top_q[15]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.addr_q[1][7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_cmul.ri_hi_q[21]$_DFF_P_/SCD``
   * - two-lane, 133 MHz, shift
     - +26.803 ns, ``cfg_req`` to ``u_cfg_port.held_addr[2]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.addr_q[1][7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_cmul.ri_hi_q[21]$_DFF_P_/SCD``
   * - two-lane, 133 MHz, mbist
     - +1.022 ns, ``g_lane[1].u_lane.ping_word[10]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_fft.top_q[15]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.addr_q[1][7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_cmul.ri_hi_q[21]$_DFF_P_/SCD``
   * - two-lane, 133 MHz, capture
     - +26.803 ns, ``cfg_req`` to ``u_cfg_port.held_addr[2]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.addr_q[1][7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.u_cmul.ri_hi_q[21]$_DFF_P_/SCD``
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


Size and drop
-------------

The two-lane block has 60,215 placed standard cells (fillers and decaps apart), 1,505 of them clock tree
buffers, 914 hold buffers and 916 spares with their ties, in 947,015 um2 of cells (release 1.5: 60,684
and 955,133 um2). Static drop at 6.66 ns is 0.092% on VDD and 0.085% on VSS (``make ir-drop``) and 0.082%
by sign-off's ``ir``. The scan chains hold 7,154 flops in eight chains of 894 and 895.

Sign-off's own mutant draw in the release run caught 28 of 30 over all modules and 15 of 20 in control
logic on the two-lane block, and 28 of 30 and 18 of 20 on the one-lane block (bars 26 and 14). Coverage
stayed at 99.6% of lines and 99.4% of branches on both blocks.

Hand-off
--------

``make handoff`` delivered each block into ``build/BLOCK/handoff/`` with 26 files and a manifest that names
the commit ``6ba53fb`` and a clean work tree, and each block's self-test refused its three bad reports.

Not done
--------

- The kit's extra DRC rules were skipped by the release bars, and were not run on the new two-lane layout
  apart from them (the one-lane layout passed them in release 1.5's separate run).
- The two-lane block's spread (0.468 ns) and latest arrival (2.746 ns) miss their targets (record 21).
- The mutant draws other than the default were not made again; the RTL and bench are release 1.5's.
