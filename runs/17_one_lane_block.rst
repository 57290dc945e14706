One-lane block: layout, sign-off and power
==========================================

The one-lane block was built with ``make BLOCK=spd_one_lane final THREADS=8`` on the arrangement of record
16 and signed off in the work tree at both grades before the release run. The 150 MHz grade ran whole with
``make BLOCK=spd_one_lane signoff-150 THREADS=8 SIGNOFF_FLAGS=--record``, which also ran the project's own
checks at 6.66 ns. The 133 MHz grade ran the checks that give the recorded figures (bench, size, placement,
routing, power, ir, corners, parasitics, slack, sdc, constrained, exceptions) with ``--record``, and its own
checks ran one by one with ``SPD_CORE_PERIOD=7.52``. Both wrote their figures into runs/signoff.csv, which
the release run's ``record`` check compares with.

Layout
------

Every stage took under two minutes at eight threads; the clock tree, global route and ECO stages took 71,
67 and 55 s, and detailed routing ended with no violation after 36 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 1,633.92 x 1,031.94 um, 1,686,107 um2 (goal at most 1,780,000)
   * - core utilization of the synthesized cells with scan flops and the SRAMs
     - 52.0%
   * - synthesized cells
     - 26,663 (4,146 flops)
   * - placed standard cells, fillers and decaps apart
     - 32,548, of them 485 spare cells and 137 of their ties in 9 groups, 69 clock gates, 998 clock tree
       buffers and 805 hold buffers
   * - logic and flops by unit
     - lane 0 14,532, zoom unit 6,944, register file 1,544, record arbiter 702, sequencer 680, BIST unit
       478, register port 333, input stage 112
   * - global-route wire length
     - 1.87 m

Clock gates by their registers
------------------------------

Global placement leaves a clock gate by its enable logic, since the placer leaves the clock nets out. On
the trial placement of record 16 (attempt C), the 69 gates stood a median of 123 um from the centre of
their registers, and the engine gate 426 um from its 1,203. The tree stage now moves each gate of
registers to their centre first (65 gates; the four SRAM gates are hung on the lane's trunk as before).
On the same placement the gates at their registers gave 0.30 ns more setup slack at sign-off and left the
idle share at 9.6%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates by their enables
     - Gates at their registers
   * - setup after the clock tree (flow, 6.66 ns)
     - +0.651 ns
     - +0.935 ns
   * - setup after the ECO stage (flow, extracted)
     - +0.510 ns
     - +0.801 ns
   * - sign-off setup at 6.66 ns
     - +0.139 ns (a partial trial run)
     - +0.438 ns
   * - idle share at 6.66 ns (own power check)
     - 9.6%
     - 9.6%

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz (``spd_one_lane_150``)
     - 133 MHz (``spd_one_lane``)
   * - setup slack, slow corner, func and mbist
     - +0.438 ns
     - +1.298 ns
   * - hold slack, fast corner
     - +0.087 ns (shift and capture), +0.089 ns (func and mbist)
     - +0.087 ns, +0.089 ns
   * - ``power_mw`` (workload, typical corner)
     - 21.439
     - 19.015
   * - ``bench_frame_cycles``
     - 4,898
     - 4,898

The worst setup path at both grades runs from ``g_lane[0].u_lane.u_coherence.valid[3]`` to
``g_lane[0].u_lane.u_cmul.a_im_q[0]``, the stall of the coherence test into the multiplier's operand
enable. The worst hold is a port path, ``cfg_wdata[17]`` to ``u_cfg_port.held_wdata[17]`` in the test
modes and ``mbist_wdata[9]`` to ``u_mbist.pattern[9]`` in the functional modes.

Power
-----

At 133 MHz sign-off's workload power is 19.015 mW, of which 1.497 mW in the SRAMs and 4.075 mW (21%) in
the clock tree (``make power-breakdown``). The zoom unit takes 5.73 mW and the rest of the lane 6.03 mW. The shared units
that the idle gates now clock take under 0.3 mW together. The 64 spare flops stay on the free-running clock
and take 0.37 mW.

The project's power check (``make power``) on the routed netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133 MHz
     - Limit
   * - workload, standard cells
     - 20.305 mW
     - 18.004 mW
     -
   * - idle
     - 1.949 mW, 9.6%
     - 1.747 mW, 9.7%
     - at most 15%
   * - one lane
     - 17.512 mW, 86.2%
     - 15.530 mW, 86.3%
     - not applicable: one lane is the block's full load
   * - flops behind clock gates
     - 98.0%
     - 98.0%
     - at least 85%

The first guided placement gave an estimate of 5.4% idle (0.834 against 15.381 mW) with no clock tree
yet built (``make power-estimate``); the idle budget was judged on that total. It was not split by unit.
