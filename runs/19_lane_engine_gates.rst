Lane engine gates and the clock tree behind them
================================================

Release 1.4 clocked the lane's transform, accumulate unit and coherence test from one engine gate. This
record measures release 1.4's layouts, then gives the trial layouts that gated each unit on its own work
and rebuilt the clock tree behind the gates, and the figures that chose release 1.5's design. Every trial
was built from a clean build folder with ``make gds views THREADS=8`` (both blocks) and measured with
sign-off's power check (``signoff run ... --only power``) at both grades, sign-off's ``slack`` check at
6.66 ns, ``make power-breakdown``, the project's power check (``make power``) and ``make clock-report``.

Release 1.4, measured again
---------------------------

Both blocks were rebuilt from a clean checkout of release 1.4 (a24c25a). The routed DEFs equal record
18's (sha256 ``79607c82...`` and ``44be00e2...``), and sign-off's workload power came out as in record 18:
36.785 and 41.463 mW on the two-lane block and 19.015 and 21.439 mW on the one-lane block at 7.52 and
6.66 ns. The tables give ``make power-breakdown`` by unit in mW, beside release 1.5's design (trial D
below) and the saving at 133 MHz.

Two-lane block (``spd``):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.4, 133 MHz
     - 1.4, 150 MHz
     - 1.5, 133 MHz
     - 1.5, 150 MHz
     - Saved at 133 MHz
   * - zoom units (both lanes)
     - 11.258
     - 12.695
     - 11.227
     - 12.661
     - 0.031
   * - FFT (both lanes)
     - 1.812
     - 2.043
     - 1.796
     - 2.024
     - 0.016
   * - accumulate units
     - 1.525
     - 1.720
     - 0.324
     - 0.366
     - 1.201
   * - coherence tests
     - 2.108
     - 2.378
     - 0.040
     - 0.045
     - 2.068
   * - rest of the lanes (multiplier, memories' registers, control)
     - 6.433
     - 7.255
     - 6.438
     - 7.259
     - -0.005
   * - shared units (register file, sequencer, records, input, BIST, port, top)
     - 1.097
     - 1.223
     - 1.093
     - 1.220
     - 0.004
   * - SRAMs
     - 2.904
     - 3.273
     - 2.903
     - 3.272
     - 0.001
   * - spare cells
     - 0.527
     - 0.595
     - 0.527
     - 0.595
     - 0.000
   * - clock tree
     - 7.381
     - 8.320
     - 6.197
     - 6.984
     - 1.184
   * - repair and port buffers
     - 1.739
     - 1.961
     - 1.817
     - 2.049
     - -0.078
   * - total
     - 36.785
     - 41.463
     - 32.363
     - 36.476
     - 4.422

One-lane block (``spd_one_lane``):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.4, 133 MHz
     - 1.4, 150 MHz
     - 1.5, 133 MHz
     - 1.5, 150 MHz
     - Saved at 133 MHz
   * - zoom unit
     - 5.727
     - 6.464
     - 5.656
     - 6.384
     - 0.071
   * - FFT
     - 0.935
     - 1.055
     - 0.925
     - 1.044
     - 0.010
   * - accumulate unit
     - 0.787
     - 0.888
     - 0.165
     - 0.186
     - 0.622
   * - coherence test
     - 1.064
     - 1.201
     - 0.019
     - 0.021
     - 1.045
   * - rest of the lane
     - 3.243
     - 3.660
     - 3.229
     - 3.644
     - 0.014
   * - shared units
     - 0.518
     - 0.569
     - 0.520
     - 0.571
     - -0.002
   * - SRAMs
     - 1.497
     - 1.689
     - 1.497
     - 1.689
     - 0.000
   * - spare cells
     - 0.366
     - 0.413
     - 0.367
     - 0.414
     - -0.001
   * - clock tree
     - 4.075
     - 4.592
     - 3.076
     - 3.465
     - 0.999
   * - repair and port buffers
     - 0.803
     - 0.907
     - 0.719
     - 0.811
     - 0.084
   * - total
     - 19.015
     - 21.439
     - 16.173
     - 18.231
     - 2.842

By kind at 133 MHz, the two-lane block's flops fell from 18.277 to 15.038 mW with the same 7,246 flops,
and its tree buffers from 1,625 (7.381 mW) to 1,508 (6.197 mW).

Idle budget on the first guided placement
-----------------------------------------

Before the flow was built on the new RTL, ``make power-estimate`` split the idle power by unit on the
legalized placement of trial A and of release 1.4, at 6.66 ns and with no clock tree. Every unit's idle
power was the same on both placements to within 0.001 mW, since the new gates sit below the engine gate,
which idle never opens. The spare cells are the largest unit (a third of idle on the two-lane block and
half on the one-lane block), then the register file, the input stage, the BIST unit and the record
arbiter, which only the one-lane block gates.

.. list-table::
   :header-rows: 1

   * - Idle at placement, mW (share of workload)
     - ``spd``, 1.4
     - ``spd``, trial A
     - ``spd_one_lane``, 1.4
     - ``spd_one_lane``, trial A
   * - spare cells
     - 0.604
     - 0.604
     - 0.420
     - 0.420
   * - register file
     - 0.336
     - 0.336
     - 0.076
     - 0.076
   * - input stage, BIST unit, record arbiter, sequencer
     - 0.624
     - 0.624
     - 0.155
     - 0.155
   * - register port, lanes and the rest
     - 0.226
     - 0.226
     - 0.183
     - 0.183
   * - idle, standard cells
     - 1.790 (5.8%)
     - 1.790 (6.2%)
     - 0.834 (5.4%)
     - 0.834 (5.9%)

Trials
------

Each trial changed one thing against the one before, for a reason the one before gave.

- A: each unit gated on its own work below the engine gate, the multiplier's two product stages behind
  gates enabled by the load registered once and twice, and every gate placed at the centre of its
  registers in both blocks (the one-lane block did that already). Tree settings of release 1.4: clusters
  of 8 within 100 um, leaf cells chosen by the tree builder.
- B: the clusters from the first derivation, 220 um with ``sg13g2_buf_8`` leaves (design review G-2).
- C: the derivation's rule changed to the smallest leaf first, ``sg13g2_buf_4`` at 160 um (E-4).
- D: as C, with the product stages back on the engine clock (E-3).
- E: as D, with release 1.4's tree settings, to tell the tree settings' share from the stage gates'.
- F: as D, with the 160 um clusters but the leaf cells left to the tree builder.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``power_mw`` 133 / 150 MHz, ``spd``
     - ``power_mw`` 133 / 150 MHz, ``spd_one_lane``
     - Idle at 6.66 ns, ``spd`` / ``spd_one_lane``
     - Setup / hold at 6.66 ns, ``spd``
     - Setup / hold at 6.66 ns, ``spd_one_lane``
     - Tree buffers, ``spd`` / ``spd_one_lane``
   * - 1.4
     - 36.785 / 41.463
     - 19.015 / 21.439
     - 3.814 / 1.949 mW
     - +0.143 / +0.094
     - +0.438 / +0.087
     - 1,603 / 979
   * - A
     - 31.636 / 35.658
     - 16.298 / 18.373
     - 3.933 / 1.955 mW
     - +0.058 / +0.100
     - +0.154 / +0.089
     - 1,601 / 1,055
   * - B
     - 33.135 / 37.345
     - 16.847 / 18.989
     - 4.196 / 2.040 mW
     - +0.017 / +0.094
     - +0.228 / +0.067
     - 1,360 / 821
   * - C
     - 32.153 / 36.240
     - 16.234 / 18.300
     - 4.371 / 2.042 mW
     - +0.183 / +0.079
     - +0.140 / +0.071
     - 1,597 / 944
   * - D
     - 32.363 / 36.476
     - 16.173 / 18.231
     - 3.870 / 1.775 mW
     - +0.106 / +0.086
     - +0.147 / +0.092
     - 1,484 / 884
   * - E
     - 32.922 / 37.108
     - 16.471 / 18.568
     - 4.265 / 1.981 mW
     - +0.121 / +0.101
     - +0.158 / +0.094
     - not run (1,690 at the tree stage) / 1,068
   * - F
     - 32.901 / 37.081
     - 16.651 / 18.770
     - 3.982 / 1.841 mW
     - +0.101 / +0.101
     - +0.134 / +0.062
     - 1,385 / 828

The tree buffer counts are those of ``make clock-report`` on the routed layout, which counts every buffer
between the clock port and a register. Trial E's two-lane clock report was stopped when the release run
began. Idle is the project's power check at 6.66 ns.

Trial A met every power goal by far but raised idle power above release 1.4's on the two-lane block, and
its slack at 6.66 ns fell to +0.058 ns. Its tree's arrivals spread over 0.97 ns against 0.45 ns in release
1.4, with the latest register at 3.23 ns against 2.38 ns. The stage gates made a fourth gate level below
the lane gate (lane, engine, multiplier stage), and the path from the partial products to their combination
ran between two gated subtrees that arrived 0.225 ns apart at one lane after the tree stage.

Trial B filled the clusters (1,360 tree buffers at two lanes against 1,601) but its ``sg13g2_buf_8`` leaves
cost 1.5 mW at two lanes and 0.55 mW at one lane, so the derivation now takes the smallest leaf that holds
the slew. Trial C, with ``sg13g2_buf_4`` leaves at 160 um, took the least workload power with the stage
gates, and trial D, without them, the least idle power: 0.50 mW less than C at two lanes and 0.27 mW at one
lane, while the workload figures moved by +0.21 and -0.06 mW. Trial E, with release 1.4's tree settings and
no stage gates, took 0.56 and 0.30 mW more workload power than D and more idle power at both lane counts,
so the derived settings, not the removal of the stage gates alone, gave D its figures. Trial F, with the
derived diameter and the builder's own leaf cells, took 0.54 and 0.48 mW more workload power than D and
0.11 and 0.07 mW more idle power.

Trial D is release 1.5's design. It meets every ``power_mw`` goal with 1.8 to 2.0 mW to spare at two lanes
and 1.5 to 1.7 mW at one lane, and its idle power is 0.17 mW below release 1.4's at one lane and 0.056 mW
above it at two lanes (design review, E-7).

Clock tree before and after
---------------------------

From ``make clock-report`` at the slow corner in mode ``func`` (arrivals of the rising edge at the
registers' clock pins, in ns) and ``make power-breakdown`` at 133 MHz. Both reports used an extraction
made with the flow's rules, since the power runs extract only the typical corner. Record 20 gives the
release run's reports, on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd`` 1.4
     - ``spd`` 1.5 (D)
     - ``spd_one_lane`` 1.4
     - ``spd_one_lane`` 1.5 (D)
   * - clock sinks (registers, gates and SRAM pins)
     - 7,164
     - 7,164
     - 4,128
     - 4,128
   * - tree buffers
     - 1,603
     - 1,484
     - 979
     - 884
   * - sinks per buffer
     - 4.5
     - 4.8
     - 4.2
     - 4.7
   * - tree power at 133 MHz
     - 7.381 mW
     - 6.197 mW
     - 4.075 mW
     - 3.076 mW
   * - insertion delay, least / mean / most
     - 1.930 / 2.108 / 2.378
     - 2.342 / 2.557 / 3.151
     - 1.876 / 1.990 / 2.299
     - 2.001 / 2.128 / 2.427
   * - spread of arrivals (skew)
     - 0.449
     - 0.809
     - 0.424
     - 0.426

Gating checks
-------------

``make gate-checks`` times the enable of each new gate against the clock at its gate cell in every mode
at both corners, on sign-off's extraction of the layout. On trial D the worst setup check of every gate
ends at the gate's reset term, from the core reset synchronizer (``u_rst_sync_core.stage2``), except the
accumulate gate of lane 0 at two lanes, whose worst path starts at ``u_accum.write_valid``:

.. list-table::
   :header-rows: 1

   * - Gate
     - ``spd``, 6.66 / 7.52 ns
     - ``spd_one_lane``, 6.66 / 7.52 ns
   * - ``u_fft_gate``
     - +0.801 / +1.661 (lane 1)
     - +1.269 / +2.129
   * - ``u_accum_gate``
     - +1.883 / +2.743 (lane 0)
     - +0.680 / +1.540
   * - ``u_test_gate``
     - +1.787 / +2.647 (lane 1)
     - +1.210 / +2.070
   * - worst hold, fast corner
     - +0.592, ``u_accum_gate`` of lane 1 from ``u_accum.capture_valid``
     - +0.669, ``u_test_gate`` from ``test_start_q``

The release run repeats these checks on its own layouts (record 20).

Not done
--------

- The product stages stay on the engine clock. Behind their own gates they saved about 0.27 mW a lane,
  which no goal needed.
- The idle power of the two-lane block in trial D is 3.870 mW, 0.056 mW above release 1.4's, against the
  target of no rise. The ungated part of its tree (129 buffers for 255 free-running sinks) takes 2.053 mW
  against 2.002 mW in 1.4, with ``sg13g2_buf_4`` leaves where the builder had chosen ``sg13g2_buf_2`` for
  the sparse free-running clusters. Trial F, with the builder's own leaves, gave 3.982 mW. The shared
  units' idle gates of the one-lane block were not tried at two lanes (design review, E-7).
- The trials' slack was judged with sign-off's ``slack`` check alone. Their electrical, routing and DRC
  checks ran only in the figure runs of trial D and in the release run (record 20).
