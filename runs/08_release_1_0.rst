Release 1.0
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit ``ddc1afc``, followed by
``make handoff handoff-selftest THREADS=8``. The outline was fixed at the frozen figures, the RTL carried the
power assertions, and the flow, views and checks were those of the hand-over fixes. Synthesis gave the
frozen netlist byte for byte, so the floorplan, placement and routing came out as in the run of ``108ff70``
(record 06): the routed DEF has the same sha256 (``b1361cde...``). The whole target took 35 minutes with
eight threads, and the hand-off half a minute more, since ``make signoff`` had already written the views.

A first release run, on commit ``d67933c``, passed the same way, but its hand-off showed the delivered
SPEF files 1.7% heavier in capacitance than the sign-off extraction of the same DEF (7.2% on the median
net), and the slack on them 0.085 ns below sign-off's at the slow corner, inside the bar of 0.150 ns. The
layout tool's own extractor, which the parasitics session used, handles coupling differently from the
OpenROAD extractor that sign-off runs. The session now runs in OpenROAD with the rules' first model as the
process corner (commit ``fe11dda``). Its typical file then equals the sign-off command's on every net, and
the slack on the delivered files lies within 0.001 ns of the sign-off figures. The sign-off figures of both
runs are the same.

.. list-table::
   :header-rows: 1

   * - Hand-off figure
     - ``d67933c``
     - ``ddc1afc``
   * - capacitance against the sign-off extraction, all nets
     - +1.7%
     - +0.0%
   * - largest slack difference from sign-off
     - 0.085 ns
     - 0.001 ns
   * - largest model - flat difference at the ports
     - 3 ps
     - 3 ps

Sign-off
--------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 237 s
   PASS  drc          3 of 3 items passed, 557 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 708 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report holds ``"release": true``. The goals are the bench's frame cycles (4,896, at most 8,192) and the
die area (3,040,778 um2, at most 3,041,000). The release bars leave out the kit's extra DRC rules on a block
of over 10,000 cells, so DRC ran the main rules only. The extra rules passed on the same layout in the run of
``108ff70``.

The project's own checks ended with ``signoff: 18 passed, 0 failed``. ``make cell-count`` gave 56,022 placed
standard cells, fillers and decaps apart.

Worst paths
-----------

Setup is at slow_1p08V_125C and hold at fast_1p32V_m40C, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the sign-off report. ``mbist`` has the same worst paths as ``func``, and ``capture`` the same
as ``shift``.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ns)
     - Path
     - What limits it
   * - ``func``, ``mbist`` setup
     - +0.233
     - ``g_lane[0].u_lane.cross_word[1]`` to ``g_lane[0].u_lane.u_acc_mag.u_macro/A_DIN[35]``
     - the accumulate unit's magnitude adder into the SRAM's data input, through two hold delay cells
       (1.33 ns) that keep the SRAM's hold at the fast corner, against a setup time of 0.73 ns at the SRAM
   * - ``func``, ``mbist`` hold
     - +0.072
     - ``scan_in[3]`` to the scan input of ``g_lane[1].u_zoom.offset[1]``
     - the port's minimum input delay of 0 ns against the late clock at the flop; the scan input keeps its
       hold check in every mode
   * - ``shift``, ``capture`` setup
     - +28.305
     - ``cfg_req`` to ``u_cfg_port.held_wdata[12]``
     - the register port's 9 ns input budget at the 40 ns test clock
   * - ``shift``, ``capture`` hold
     - +0.072
     - ``scan_in[3]`` to the scan input of ``g_lane[1].u_zoom.offset[1]``
     - as in ``func``

.. code-block:: text

   func setup, slow_1p08V_125C
     9.8012 v hold29397/X (sg13g2_dlygate4sd3_1)
     9.8018 v g_lane[0].u_lane.u_acc_mag.u_macro/A_DIN[35] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                9.8018   data arrival time
      -0.2250   9.1751   clock uncertainty
       0.1276   9.3027   clock reconvergence pessimism
       0.7323  10.0350   library setup time
                0.2331   slack (MET)

   func hold, fast_1p32V_m40C
       0.0000   0.8332 v input external delay
                0.9136   data arrival time
       0.0500   0.9412   clock uncertainty
      -0.0996   0.8416   library hold time
                0.0720   slack (MET)

Hand-off
--------

``make handoff`` passed with 26 files in ``build/spd/handoff/``, and ``make handoff-selftest`` refused a
report with another DEF hash and one with a setup slack 0.2 ns better than the delivered parasitics give.
The manifest gives the commit ``ddc1afc`` and a clean work tree. The integration notes give the figures of
this run.

Not run or not checked
----------------------

The kit's extra DRC rules were not run in this release run (see above). The mutant draws of ``--seed 2``
and ``--seed 3`` were not repeated here; record 07 holds them.
