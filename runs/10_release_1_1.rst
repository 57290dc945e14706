Release 1.1
===========

On a clean clone of commit ``bfe2a52``, with an empty build folder:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make signoff-150 THREADS=8 SIGNOFF_FLAGS=--release
   make handoff handoff-selftest THREADS=8

The first target rebuilt the block from the RTL to GDS and its views, signed off the 133 MHz grade and ran
the project's own checks at 7.52 ns. The second signed off the 150 MHz grade on the same layout and ran the
own checks at 6.66 ns. The third collected the 150 MHz grade's hand-off. The routed DEF has the sha256
``c2d37aae...``, byte for byte that of the work-tree runs of record 09 (attempt D).

The first target took 39 minutes with eight threads (05:44 to 06:23), the second 26 minutes (to 06:49), and the
hand-off half a minute, since the first target had made the views.

Sign-off
--------

.. code-block:: text

   133 MHz grade (signoff/spd.toml)
   PASS  slack        84 of 84 items passed, 264 s
   PASS  drc          3 of 3 items passed, 835 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 899 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=40.334 period_ns=7.52 setup_slack_ns=1.0287 hold_slack_ns=0.093489 ...
   SIGNOFF PASS spd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd: 18 passed, 0 failed

   150 MHz grade (signoff/spd_150.toml)
   PASS  slack        84 of 84 items passed, 242 s
   PASS  drc          3 of 3 items passed, 844 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=45.466 period_ns=6.66 setup_slack_ns=0.16869 hold_slack_ns=0.093489 ...
   SIGNOFF PASS spd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_150: 17 passed, 0 failed

Both reports hold ``"release": true``. The release bars leave out the kit's extra DRC rules on a block of
over 10,000 cells, so DRC ran the main rules only. The extra rules passed on the same layout in both
work-tree runs of record 09. ``make cell-count`` gave 59,012 placed standard cells, fillers and decaps apart.

Power from the grades' own runs:

.. list-table::
   :header-rows: 1

   * - Grade
     - Core period
     - Workload, standard cells
     - Idle
     - One lane at R = 8
     - Gated flops
   * - 150 MHz
     - 6.66 ns
     - 44.69 mW
     - 7.0%
     - 47.3%
     - 96.8%
   * - 133 MHz
     - 7.52 ns
     - 39.61 mW
     - 7.1%
     - 47.3%
     - 96.8%

Worst paths of the 150 MHz grade
--------------------------------

Setup is at slow_1p08V_125C and hold at fast_1p32V_m40C, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the 150 MHz grade's sign-off report.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ns)
     - Path
     - What limits it
   * - ``func``, ``mbist`` setup
     - +0.169
     - ``u_mbist.enable_copy1`` to ``g_lane[1].u_lane.u_frame_ping.u_macro/A_MEN``
     - the memory hold-off, decoded in the BIST unit in the east street and fanned out to the enables of all
       eight SRAMs; an ``sg13g2_inv_1`` left by repair drives 214 fF at a slew of 1.34 ns, and the SRAM's
       clock comes early (setup time 0.45 ns)
   * - ``func``, ``mbist`` hold
     - +0.093
     - ``g_lane[0].u_lane.addr_q[3][6]`` to the scan input of ``g_lane[0].u_lane.u_accum.term_re[3]``
     - a scan link between neighbouring flops of one chain, which keeps its hold check in every mode
   * - ``shift``, ``capture`` setup
     - +27.840
     - ``cfg_req`` to ``u_cfg_port.held_wdata[0]``
     - the register port's 9 ns input budget at the 40 ns test clock
   * - ``shift``, ``capture`` hold
     - +0.093
     - ``g_lane[0].u_lane.addr_q[3][6]`` to the scan input of ``g_lane[0].u_lane.u_accum.term_re[3]``
     - as in ``func``

Hand-off
--------

``make handoff`` passed with 26 files in ``build/spd/handoff/``, and ``make handoff-selftest`` refused a
report with another DEF hash, one with a setup slack 0.2 ns better than the delivered parasitics give, and
one at the 133 MHz grade's period against the 150 MHz grade's power runs. The manifest gives the commit
``bfe2a52`` and a clean work tree.

.. code-block:: text

   handoff: slack_comparison.rst: largest difference 0.083 ns against a bar of 0.133 ns
   handoff: model_comparison.rst: clock to output, late, largest model-flat difference +0.002 ns (phase_* on clk, func, slow_1p08V_125C)
   handoff: manifest.txt: 26 files
   handoff: PASS, hand-off in build/spd/handoff

The largest slack difference is hold at the slow corner in ``shift`` and ``capture`` (0.250 ns on the
delivered files, 0.333 ns at sign-off). Setup at every corner and hold at the fast corner agree within
0.002 ns. The comparison and model files equal those of the work-tree hand-off that the integration notes
were written from.

Not run or not checked
----------------------

The kit's extra DRC rules were not run in these release runs (see above). The sign-off command's ``rtl``
check passed in both runs with the note that it is not a full proof: 604 of 23,783 compare points, the
lanes' ``addr_q`` registers among them, rest on 20,000 random cycles. The equivalence check
(``make equivalence``, in CI) proves the scan-stitched netlist of placement equal to the RTL as a whole, but
was not run on the routed netlist. The mutant draws of ``--seed 2`` and ``--seed 3`` were not part of
these release runs; they were run on the 1.1 RTL after the release, in commit ``ac839d6`` (verification
notes, section The 150 MHz grade). The cause of the slow-corner hold difference between the delivered
parasitics and sign-off was not looked for here; record 11 gives it.
