The 150 MHz grade: three layouts to closure
============================================

The 150 MHz grade times the block with ``clk`` at 6.66 ns in ``func`` and ``mbist``. The flow builds the
layout for that period (the constraints' default), and both grades are judged on that one layout. Each
attempt below was taken through the whole flow to GDS with eight threads and judged by the sign-off
command's timing checks (``signoff run signoff/spd_150.toml -D build=FOLDER --only slack,clocks,electrical``).
The stage figures are the flow's own reports at the slow corner (setup) and the fast corner (hold); the
sign-off figures are those of the command.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Attempt
     - clock tree
     - global route
     - detailed route
     - ECO
     - sign-off setup
     - sign-off hold
   * - A: RTL of release 1.0, flow at 6.66 ns (commit ``41e4829``)
     - -0.001
     - +0.072
     - +0.014
     - +0.030
     - -0.036
     - +0.087
   * - B: RTL for 150 MHz (commit ``17bb0c8``)
     - +0.185
     - +0.300
     - -0.223
     - -0.221
     - not run
     - -
   * - C: B with the SRAMs clocked from their lane's trunk
     - +0.328
     - +0.839
     - +0.651
     - +0.651
     - +0.174
     - +0.079
   * - D: C with the ECO on an OpenROAD extraction (commits ``d15ae19``, ``b521925``)
     - +0.316
     - +0.839
     - +0.651
     - +0.177 before repair
     - +0.169
     - +0.093

Figures in ns. The flow's detailed-route and ECO figures of A to C come from the router's own extractor; the
ECO of D times an OpenROAD extraction made as sign-off makes it.

A: the release's RTL
--------------------

Rebuilt at 6.66 ns, the netlist and repair worked harder than at 7.52 ns, and only one endpoint missed at
sign-off: ``g_lane[0].u_lane.cross_word[32]`` to ``u_acc_cross`` ``A_DIN[35]``, by 0.036 ns. The path is the
one the release's report named: the saturating add and the octant compare of the accumulate unit, into the
SRAM's data input behind the delay cells of its hold repair. Global routing left 26 edges over their derated
capacity, none over the raw capacity. The layout was not tried further, since the cause lies in the RTL.

B: the RTL for 150 MHz
----------------------

The accumulate unit registers its updated words before the SRAMs, the transform announces a bin every other
cycle, the coherence test forms ``amag`` in two cycles and the complex multiplier splits its products
(design specification, section Speed grades). The accumulator paths left the top of the report: at the clock
tree the worst were the SRAM read paths, ``ping_word`` and ``cross_word`` from ``A_DOUT`` at +0.185 ns.
Detailed routing then read -0.223 ns (TNS -1.456 ns) on ``u_cmul.im[20]`` into ``u_frame_ping`` ``A_DIN[61]``:
the transform's write of a rounded product, behind two ``sg13g2_dlygate4sd3_1`` of 0.61 and 0.65 ns from
the hold repair. The same fault as in A, on another SRAM: the hold repair of every SRAM data input sat on
the pin that long and short paths share. The repair put 891 delay cells into the layout at the clock tree.
The ECO, which keeps the routed cells locked, could not take them out (-0.221 ns). No sign-off run was made.

C: the SRAMs clocked from their lane's trunk
--------------------------------------------

The tree builder balanced each memory gate with the lane's flops, so each SRAM was clocked as late as the
registers that capture its read word (1.96 ns against 1.88 ns at the slow corner in B), while its access
takes 5.2 to 5.4 ns. The clock-tree stage now hangs each memory gate on the trunk of its lane's tree, the net
behind the first buffer after the lane gate, and lets it drive its SRAM's two clock pins without the buffer
that the builder put behind it. The SRAMs then clock about 0.6 ns earlier at the slow corner. Before repair,
hold at the clock tree went from -0.699 ns (TNS -165 ns) to -0.061 ns (TNS -1.2 ns), and the repair placed
149 delay cells instead of 891.

Sign-off passed slack, clocks and electrical: setup +0.174 ns, hold +0.079 ns. The worst setup path is
``u_mbist.enable_copy1`` through the memory hold-off (``mem_hold``) into ``g_lane[1].u_lane.u_frame_ping``
``A_MEN``, where an ``sg13g2_inv_1`` left by repair drives 213 fF at a slew of 1.34 ns. Eight endpoints lie
below 0.5 ns and 371 below 0.86 ns. The flow's own extraction read this layout at +0.651 ns, 0.48 ns
better than sign-off.

Endpoints of C at sign-off, by the groups that the release's report named (slack in ns, and the number of
endpoints of the group below 1.0 ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack
     - Below 1.0 ns
   * - accumulator SRAM data inputs
     - above 1.2
     - 0
   * - the accumulate unit's new data registers (``cross_din``, ``mag_din``)
     - +0.664
     - 66
   * - ``u_coherence`` ``amag`` and its absolute values
     - +1.004
     - 0
   * - ``u_cmul`` partial products
     - +0.525
     - 105
   * - ``u_fft.top_q`` from ``engine_sel``
     - +0.498
     - 14
   * - ``u_cmul.a_re_q`` from ``engine_sel``
     - +0.615
     - 13
   * - read words captured from ``A_DOUT``
     - +0.628
     - 12
   * - frame SRAM data inputs
     - +0.481
     - 59
   * - ``u_coherence`` record registers
     - +0.508
     - 168

D: the ECO on sign-off's kind of extraction
-------------------------------------------

The ECO stage now first extracts the routed DEF in OpenROAD, as the hand-off's parasitics session does, and
writes it with sign-off's capacitance scales for the slow and fast corners. Its timing before repair read
+0.177 ns on C's layout, against sign-off's +0.174 ns. With that correlation the ECO's setup margin of
0.1 ns is a real margin, and no setup path of C lies below it, so the ECO repaired load, slew and hold only.
The stages before the ECO gave C's figures again, byte for byte in their reports (the clock-tree figure of
+0.316 ns is the one before repair in both).

``make signoff-150 THREADS=8 SIGNOFF_FLAGS=--record`` on the work tree of commit ``b521925`` (the RTL
still with the first form of the new assertion) judged D's layout whole:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 441 s
   PASS  drc          3 of 3 items passed, 2832 s
   PASS  mutants      2 of 2 items passed, 1170 s
   figures: ... synth_cells=49740 ... power_mw=45.466 period_ns=6.66 setup_slack_ns=0.16869 hold_slack_ns=0.093489
   SIGNOFF PASS spd_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC of that run included the kit's extra rules. The own checks at 6.66 ns passed but one: the
four-state reset check failed, because the new assertion ``read_apart_from_write`` fired on unknown request
bits at power-up, before either reset. The assertion now passes over an unknown state, as the lane's do
(commit ``0fad421``), and the four-state check passes. Power at 6.66 ns on this layout: idle 7.0%, one lane
47.3%, gated flops 96.8%. The placed standard cells, fillers and decaps apart, are 59,012.

``make signoff-133 THREADS=8 SIGNOFF_FLAGS=--record`` then judged the same layout as the 133 MHz grade, on
the work tree of commit ``b521925`` with the assertion fixed:

.. code-block:: text

   figures: ... power_mw=40.334 period_ns=7.52 setup_slack_ns=1.0287 hold_slack_ns=0.093489 ...
   SIGNOFF PASS spd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: spd: 17 passed, 0 failed

Power at 7.52 ns: idle 7.1%, one lane 47.3%, gated flops 96.8%. Both runs wrote their figures to
runs/signoff.csv, which the release runs compare against.

Not tried
---------

Capture registers placed at the ``A_DOUT`` pins: after C the read paths have +0.628 ns, so they were left to
the placer. The memory hold-off was not registered in the RTL: its path passes at +0.174 ns. Global routing
still leaves edges over their derated capacity in lane 0's channel (16 in C, all with free raw tracks), and
detailed routing ends without violations; the channels were not changed.
