Release 1.3
===========

Release 1.3 is the all-layer spin with the band mask in the RTL and the zoom units' register groups gated
(record 14). Its release run was one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit ``28d685d``, with the locked files beside it, so ``lock`` ran. It rebuilt the
layout from the RTL, signed off the 133 MHz grade and then the 150 MHz grade on it, each followed by the
project's own checks at its period, and ``make handoff handoff-selftest`` followed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd: 20 passed, 0 failed
   SIGNOFF PASS spd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_150: 19 passed, 0 failed
   signoff: both grades passed
   handoff: PASS, hand-off in build/spd/handoff (manifest: 26 files); handoff-selftest: refused as expected

The checkout built the layout of the work tree byte for byte: the routed DEF has sha256
``79607c8253c89c61...`` in both. Before the release run, the work tree's whole sign-off runs of both grades
(``--record``, with the kit's extra DRC rules) passed on the same layout and wrote ``runs/signoff.csv``,
which the release run's ``record`` check compared with:

.. code-block:: text

   SIGNOFF PASS spd_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: spd_150: 19 passed, 0 failed
   SIGNOFF PASS spd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: spd: 19 passed, 0 failed

The rows of ``spd_eco`` and ``spd_150_eco`` in ``runs/signoff.csv`` are release 1.2's; those
configurations are no longer on main.

Worst paths
-----------

The worst setup path at the slow corner and the worst hold path at the fast corner of each mode, from the
release run's timing tables (``build/signoff/NAME/timing/MODE/CORNER/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - Setup (slow corner)
     - Hold (fast corner)
   * - 150 MHz, func
     - +0.143 ns, ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.want_samples$_DFFE_PN0P_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - 150 MHz, shift
     - +27.525 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[20]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - 150 MHz, mbist
     - +0.143 ns, ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.want_samples$_DFFE_PN0P_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - 150 MHz, capture
     - +27.525 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[20]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - 133 MHz, func
     - +1.003 ns, ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.want_samples$_DFFE_PN0P_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - 133 MHz, shift
     - +27.525 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[20]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - 133 MHz, mbist
     - +1.003 ns, ``g_lane[0].u_lane.u_accum.write_valid$_DFF_PN0_/Q`` to ``g_lane[0].u_lane.want_samples$_DFFE_PN0P_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``
   * - 133 MHz, capture
     - +27.525 ns, ``cfg_req`` to ``u_cfg_port.held_wdata[20]$_DFFE_PP_/D``
     - +0.094 ns, ``g_lane[1].u_lane.u_coherence.count[3][4]$_DFF_P_/Q`` to ``g_lane[1].u_lane.mag_word[56]$_DFF_P_/SCD``

The worst setup path at both grades runs from lane 0's accumulate unit (``u_accum.write_valid``) to the
lane's ``want_samples``. The worst hold path is a scan link inside lane 1, from the coherence test's
``count[3][4]`` to the scan input of ``mag_word[56]``. Hold at the fast corner is the same at both grades,
since it does not depend on the period. Release 1.2's worst hold path (+0.055 ns, from ``scan_in[7]``) is
discussed in the design review, Z-6; here every ``scan_in`` port has +0.099 ns or more.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz (6.66 ns)
     - 133 MHz (7.52 ns)
   * - ``power_mw``, workload run, typical corner
     - 41.463 mW (goal at most 43.4)
     - 36.785 mW (goal at most 38.5)
   * - release 1.2's base
     - 47.175 mW
     - 41.849 mW
   * - own check: workload, standard cells and SRAMs
     - 39.833 + 2.999 = 42.831 mW
     - 35.299 + 2.656 = 37.955 mW
   * - own check: idle, one lane, gated flops
     - 9.6%, 47.9%, 96.6%; idle 3.816 mW
     - 9.6%, 47.9%, 96.6%; idle 3.401 mW

``make power-breakdown`` on the release run's power reports gives record 14's tables after the changes to
the last digit, since the layout and the bench runs are the same. The own check's idle limit of release
1.2 (4.6 mW at 6.66 ns) is met with 3.816 mW.

The 133 MHz grade's own checks count 20 steps and the 150 MHz grade's 19, since the first also holds the
clean build. The hand-off self-test refused a report with another DEF hash, one with the setup slack 0.2 ns
better, and one at the 133 MHz grade's period against the 150 MHz power runs.

Cells and layout
----------------

Synthesis gives 50,041 cells (sign-off ``size``). The layout holds 60,149 placed standard cells, fillers
and decaps apart: 47,939 logic and flops, 5,819 repair buffers and resized gates, 1,790 tie cells, 1,625
clock tree buffers, 716 spare cells with 200 ties, 861 scan enable buffers, 818 hold buffers, 272 port
buffers, 93 clock gates and 16 antenna diodes (``make cell-count``). The die, core and pins are those of
release 1.0. DRC has no marker with the release bars, which leave out the kit's extra rules above 10,000
cells; the extra rules passed in both work-tree record runs above.

Not run
-------

The mutant draws of seeds 2 and 3 were not run on release 1.3's RTL. The ECO stage was not run on this
layout.
