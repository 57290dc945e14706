Clock trees balanced across the gate levels
===========================================

Release 1.5's two-lane clock tree spread its register arrivals over 0.892 ns, six times the builder's skew
bound of 0.15 ns, while the one-lane block with the same three gate levels kept 0.445 ns. This record
measures releases 1.4 and 1.5 on sign-off's extraction, finds the cause, and gives every trial layout of
the two-lane block and the tree chosen for release 1.6. Every figure of a tree comes from ``make
clock-report`` with ``CLOCK_EXTRACTION=signoff``: the parasitics of a sign-off run on exactly that DEF, at
the slow corner in mode ``func`` unless a row says otherwise, arrivals with the 5% derate. The skews are
the worst path of ``report_clock_skew``, which gives one path a check. Power of the tree's parts is the
report's, at the typical corner and 6.66 ns from the clock's activity, so the gated part is an upper
bound. Slack and ``power_mw`` come from sign-off's ``slack``, ``power``, ``electrical`` and ``clocks``
checks (``signoff run ... --only``) at both grades, and idle power from the project's power check
(``make power``) at 6.66 ns.

Releases 1.4 and 1.5 on sign-off's extraction
---------------------------------------------

Release 1.4's layouts are record 19's rebuild from a clean checkout of ``a24c25a`` (routed DEFs equal to
record 18's, ``79607c82...`` and ``44be00e2...``). Sign-off's parasitics check was run on each of them for
this record, and the clock report read its extraction. Release 1.5's layouts are record 20's release run.
Slack, ``power_mw`` and idle power of release 1.4 are record 18's and record 19's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd`` 1.4
     - ``spd`` 1.5
     - ``spd_one_lane`` 1.4
     - ``spd_one_lane`` 1.5 and 1.6
   * - Register arrivals, least / mean / most (ns)
     - 1.999 / 2.184 / 2.477
     - 2.434 / 2.663 / 3.326
     - 1.944 / 2.057 / 2.426
     - 2.077 / 2.204 / 2.522
   * - Spread of register arrivals (ns)
     - 0.478
     - 0.892
     - 0.482
     - 0.445
   * - Worst setup / hold skew, slow (ns)
     - 1.651 / -1.155
     - 2.174 / 1.451
     - 1.686 / 1.163
     - 1.833 / -1.299
   * - Spread / worst hold skew, fast (ns)
     - 0.186 / -0.514
     - 0.301 / -0.638
     - 0.249 / -0.549
     - 0.264 / -0.578
   * - SRAM A_CLK arrivals (ns)
     - 1.639-1.688
     - 2.022-2.459
     - 1.502-1.520
     - 1.389-1.519
   * - Input registers minus A_CLK (ns)
     - +0.477..+0.758
     - +0.140..+0.885
     - +0.449..+0.924
     - +0.603..+0.969
   * - Output registers minus A_CLK (ns)
     - +0.694..+0.818
     - +0.786..+0.920
     - +0.776..+0.827
     - +0.832..+1.003
   * - Hold delay cells, SRAM inputs / block
     - 285 / 314
     - 337 / 512
     - 149 / 262
     - 75 / 120
   * - Tree buffers, ungated / gated
     - 152 / 1451
     - 129 / 1355
     - 96 / 883
     - 42 / 842
   * - Ungated tree power, typical, 6.66 ns (mW)
     - 1.9737
     - 2.0259
     - 0.9773
     - 0.8670
   * - Gated tree power at full activity (mW)
     - 18.4182
     - 17.1126
     - 10.5538
     - 10.6283
   * - Worst register or SRAM clock-pin slew, typical (ns)
     - 0.096
     - 0.094
     - 0.085
     - 0.086
   * - Setup / hold at 6.66 ns (ns)
     - +0.143 / +0.094
     - +0.106 / +0.086
     - +0.438 / +0.087
     - +0.147 / +0.092
   * - Setup / hold at 7.52 ns (ns)
     - +1.003 / +0.094
     - +0.966 / +0.086
     - +1.298 / +0.087
     - +1.007 / +0.092
   * - power_mw at 7.52 / 6.66 ns
     - 36.785 / 41.463
     - 32.363 / 36.476
     - 19.015 / 21.439
     - 16.173 / 18.231
   * - Idle power at 6.66 ns (mW, share)
     - 3.814
     - 3.8703 (10.9%)
     - 1.949
     - 1.7745 (10.2%)


Cause
-----

The clock report's table by gate level on release 1.5's two-lane layout shows where the spread lies. The
registers behind three gates, the deepest branches, are balanced within 0.087 ns, and so are the
free-running registers within 0.231 ns. The late ones are behind one or two gates:

.. code-block:: text

   By gate level                 count     min    mean     max  spread
   0                               237   2.449   2.536   2.680   0.231
   1                              2371   2.434   2.669   3.326   0.892
   2                              2842   2.495   2.681   3.295   0.800
   3                              1714   2.606   2.645   2.694   0.087
   By lane
   lane 0                         2638   2.530   2.731   3.326   0.797
   lane 1                         2638   2.455   2.663   3.018   0.563
   shared                         1888   2.434   2.570   2.697   0.263

The five latest registers all lie in lane 0 behind the lane's trunk, the net of the one buffer after the
lane gate, where the flow hangs the lane's four memory gates after the tree is built (design
specification, Clock gating). The builder had sized that buffer for its own branch:

.. code-block:: text

   latest of gate level 1: g_lane[0].u_lane.frame_dropped$_DFF_PN0_/CLK, 3.326 ns
       instance                                 cell              wire  delay   slew fanout
       g_lane[0].u_lane.u_lane_gate.u_cell      sg13g2_slgcp_1   0.054  0.236  0.093      2
       clkbuf_0_g_lane_0__u_lane__0824_         sg13g2_buf_2     0.001  0.630  0.729      5
       clkbuf_leaf_0_g_lane_0__u_lane__0824_    sg13g2_buf_16    0.042  0.380  0.144      7

The memory gates stand at the two SRAM columns of the lane, 900 um apart, so the trunk's ``sg13g2_buf_2``
drove 0.229 pF with a 0.73 ns slew, and the buffer after it lost another 0.2 ns to that edge. Lane 1's
trunk was an ``sg13g2_buf_4`` with a 0.36 ns slew. Before the memory gates were hung, the builder's own
report gave the tree 2.257 to 2.441 ns and a skew of 184 ps on the flow's estimate. The cause is the
load added after the builder, not the third gate level, to which the growth had been put down. The level
table above contradicts that.

Each figure of the job points to one cause:

- Spread and latest arrival (0.892 and 3.326 ns): the trunk drivers, as above.
- Setup at 6.66 ns (+0.106 ns, ``engine_sel`` into ``u_fft.top_q`` in lane 0): a late level-1 register of
  lane 0 launching into the transform's level-3 registers, the same cause.
- Idle power 0.056 mW above release 1.4's: the ungated part of the tree, 2.026 mW against 1.974 mW in the
  clock report. The builder balances the free-running registers against the gated branches with chains of
  buffers that drive one load each, 46 of them before the gates in release 1.5 (62 in release 1.4).
- The one-lane block's setup at 6.66 ns (+0.147 ns, the multiplier into a frame SRAM): the SRAM's early
  clock, which is meant (its input registers come 0.60 to 0.97 ns after ``A_CLK``).

The one-lane block shows the same mechanism on a smaller scale. Its trunk driver is an ``sg13g2_buf_16``
with a 0.087 ns slew, and only the branch to its two far memory gates reaches 0.32 ns. Its registers
behind the trunk reach 2.473 and 2.522 ns at levels 1 and 2 against 2.288 ns at level 3, and its spread,
0.445 ns, meets the target. The trunk cause as found at two lanes, a driver too small for the memory gates,
is not there, so the one-lane block keeps its layout (design review, K-1).

Release 1.4 itself spreads over 0.478 ns on sign-off's extraction, above the target of 0.45 ns; the
flow's extraction had read 0.449 ns.

The tree builder's options were read (its help for ``clock_tree_synthesis`` and ``repair_clock_tree``)
before a fix was chosen. Balancing behind clock gates is always on (``-balance_levels`` is the default),
and the level table confirms that the builder balances the gated subtrees against each other and against
the free-running sinks. ``-no_insertion_delay`` would leave out the time behind the design's own gates,
which is the opposite of what is wanted. ``-max_skew`` bounds the builder's own estimate, which the builder reported as met (CTS-0912).
``repair_clock_tree`` evens out a standing tree, routed or not. It was not tried, because none of its
options exempts the SRAMs' early clocks. No option makes the builder see changes made after it, so the fixes
below are flow steps after the builder.

Trials
------

Each trial changed only the clock tree stage and the stages after it. It was built with ``make BLOCK=spd
gds THREADS=8`` in a clean clone whose build folder held copies of release 1.5's stages up to detailed
placement, so the synthesized netlist (``c1b91b8d8b1b64e0...``) and the placement were release 1.5's.
Each was judged first on the flow's estimate after the tree (the builder's report and the tree stage's latency report). The clock report's placement mode reads
the platform's clock wire, not the layers that trial B routes the tree on, so the stage's own report was
used. The routed trials were measured as above.

The routed trials that were measured, on the rows of the table above:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - A
     - B
     - C
     - D
     - J
   * - Register arrivals, least / mean / most (ns)
     - 2.434 / 2.663 / 3.326
     - 2.491 / 2.700 / 2.867
     - 2.296 / 2.443 / 2.668
     - 2.277 / 2.500 / 2.746
     - 2.334 / 2.532 / 2.722
     - 2.235 / 2.431 / 2.690
   * - Spread of register arrivals (ns)
     - 0.892
     - 0.376
     - 0.372
     - 0.468
     - 0.388
     - 0.454
   * - Worst setup / hold skew, slow (ns)
     - 2.174 / 1.451
     - 1.728 / -1.287
     - 1.942 / 1.332
     - 1.865 / -1.302
     - 1.889 / 1.279
     - 1.934 / 1.325
   * - Spread / worst hold skew, fast (ns)
     - 0.301 / -0.638
     - 0.172 / -0.622
     - 0.149 / -0.569
     - 0.194 / -0.615
     - 0.147 / 0.487
     - 0.194 / -0.572
   * - SRAM A_CLK arrivals (ns)
     - 2.022-2.459
     - 1.883-2.009
     - 1.634-1.755
     - 1.705-1.902
     - 1.972-1.985
     - 1.637-1.764
   * - Input registers minus A_CLK (ns)
     - +0.140..+0.885
     - +0.628..+0.927
     - +0.627..+0.949
     - +0.552..+0.940
     - +0.519..+0.718
     - +0.601..+0.945
   * - Output registers minus A_CLK (ns)
     - +0.786..+0.920
     - +0.744..+0.900
     - +0.829..+0.934
     - +0.738..+0.953
     - +0.550..+0.672
     - +0.816..+0.946
   * - Hold delay cells, SRAM inputs / block
     - 337 / 512
     - 73 / 98
     - 116 / 145
     - 114 / 166
     - 384 / 411
     - 119 / 172
   * - Tree buffers, ungated / gated
     - 129 / 1355
     - 129 / 1355
     - 133 / 1335
     - 132 / 1349
     - 132 / 1351
     - 133 / 1335
   * - Ungated tree power, typical, 6.66 ns (mW)
     - 2.0259
     - 2.0010
     - 2.2409
     - 1.8253
     - 1.8276
     - 2.0489
   * - Gated tree power at full activity (mW)
     - 17.1126
     - 16.9798
     - 17.2769
     - 17.1123
     - 17.2252
     - 17.2687
   * - Worst register or SRAM clock-pin slew, typical (ns)
     - 0.094
     - 0.086
     - 0.086
     - 0.091
     - 0.084
     - 0.088
   * - Setup / hold at 6.66 ns (ns)
     - +0.106 / +0.086
     - +0.133 / +0.095
     - +0.086 / +0.099
     - +0.162 / +0.094
     - +0.155 / +0.098
     - +0.121 / +0.094
   * - Setup / hold at 7.52 ns (ns)
     - +0.966 / +0.086
     - +0.993 / +0.095
     - +0.946 / +0.099
     - +1.022 / +0.094
     - +1.015 / +0.098
     - +0.981 / +0.094
   * - power_mw at 7.52 / 6.66 ns
     - 32.363 / 36.476
     - 32.218 / 36.313
     - 32.503 / 36.635
     - 32.018 / 36.087
     - 32.106 / 36.186
     - 32.303 / 36.409
   * - Idle power at 6.66 ns (mW, share)
     - 3.8703 (10.9%)
     - 3.8456 (10.9%)
     - 4.0862 (11.5%)
     - 3.6611 (10.5%)
     - 3.6634 (10.4%)
     - 3.8855 (11.0%)


A. Trunk drivers sized for the memory gates
    After the memory gates are hung, each lane trunk's driver takes the tree cell that gives the earliest
    latest arrival at the outputs of the trunk's loads: ``sg13g2_buf_16`` in both lanes. The spread fell to
    0.376 ns, but the latest arrival stayed at 2.867 ns. The larger driver loads the lane gate, an
    ``sg13g2_slgcp_1``, whose delay rose from 0.26 to 0.43 ns on an OpenROAD estimate of the tree stage's
    DEF, and that delays the engine gate's branches. Setup at 6.66 ns was +0.133 ns, and sign-off's ``electrical`` check failed on
    four SRAM outputs (up to 91 fF against 64 fF), where the repair after the tree had moved the first
    buffer behind ``A_DOUT`` about 550 um toward its loads.

B. The tree's upper nets on Metal4 and Metal5, trunk drivers sized for the lane's latest register
    The lanes lie up to 2 mm from the clock pin on the west edge. The kit's clock estimate takes
    2.5 ohm/um (Metal2 and Metal3), and the tree spent four buffers between the pin and each lane gate.
    The nets above the leaves are routed on Metal4 and Metal5 (``set_routing_layers -clock``) and
    estimated there (``set_wire_rc -clock -layers``). Each trunk driver takes the cell that gives the
    lane's latest register the earliest clock: ``sg13g2_buf_8`` in both lanes. The builder's tree came out
    at 1.981 to 2.128 ns with a skew of 147 ps, and three buffers reach each lane gate. On sign-off's
    extraction the spread was 0.372 ns and the latest arrival 2.668 ns, but the ungated part of the tree
    rose to 2.241 mW (idle 4.086 mW), with larger buffers before the gates (25 ``sg13g2_buf_8``
    against 15). Setup at 6.66 ns was +0.086 ns, on the gating check from the core reset synchronizer into
    lane 1's gate, whose enable cell (``sg13g2_nand4_1``) drove 77 fF of wire with a 1.41 ns slew: the
    gate had moved to its registers' centre and its enable cell had not. Global routing overflowed 409
    tracks on 374 edges over the derated capacity (release 1.5: 30), none over the raw capacity, and
    detailed routing was clean.

C. As B, with enable cells beside their gates and the ungated tree sized down
    Every gate's enable cell that drives only the gate moves beside it before the tree. Every buffer
    before the gates then takes the smallest tree cell that keeps every sink below it within 10 ps of its
    arrival in the built tree and within 150 ps of slew: 44 of 132 buffers, each one size down. The
    ungated tree fell to 1.825 mW and idle power to 3.661 mW, setup at 6.66 ns rose to +0.162 ns, and
    ``power_mw`` fell to 32.018 and 36.087 mW. The builder's tree came out 0.056 ns later than in B
    (1.998 to 2.184 ns), since the enable cells had changed the placement around the gates, and routing
    added more: the latest arrival was 2.746 ns and the spread 0.468 ns, lane 0's registers behind the
    trunk again the latest.

D. As C, with each lane's memory gates on a buffer of their own
    A buffer at the centre of the four memory gates, on the trunk, sized for the earliest SRAM clock
    (``sg13g2_buf_16``), left the trunk with the builder's own load. The spread fell to 0.388 ns and the
    latest arrival to 2.722 ns, but the SRAMs' clocks came 0.08 to 0.27 ns later, and hold repair put 384
    delay cells on the SRAM inputs against release 1.5's 337 (design review, K-3). Rejected.

E. As C, with the builder's delay buffers taken out of the latest branches
    While the latest register's path held a buffer of one load close by whose removal left every
    register below it 20 ps above the earliest, the buffer was to be taken out. On the flow's estimate after
    the tree the registers lay within 2.174 to 2.343 ns, so no buffer qualified. The trial stopped after
    the tree stage; the step was taken out again.

F. As C, with only single-load buffers within 50 um sized down
    Meant to keep the sizing off the nets whose wires routing changes most. Only one buffer qualified,
    so the trial is C without the sizing. It was stopped after detailed routing, where the flow read the
    latest arrival as 2.535 ns (C: 2.524 ns, B: 2.471 ns): the sizing did not cause C's later tree.

G. As C, with each buffer sized down one step at most
    The routed DEF equals C's byte for byte, since every buffer that C sized down went one step.

H. As C, with only enable cells more than 100 um from their gate moved (63 of 93)
    The builder's tree came out at 1.955 to 2.137 ns, and detailed routing read 2.537 ns. Stopped
    there, as no better than C.

I. As C, with only enable cells more than 300 um from their gate moved (20)
    The builder's tree came out at 2.115 to 2.304 ns, 0.17 ns later than B's. Stopped after the tree stage.
    Trials C, H and I show that any change of the placement around the gates moves the builder's latency
    by up to 0.17 ns.

J. As B, with the enable cells moved after the tree is built, and the ungated tree sized down
    The builder sees exactly B's placement and builds B's tree (1.981 to 2.128 ns, 147 ps). The trunk
    drivers take ``sg13g2_buf_8`` as in B. Then the 67 enable cells more than 100 um from their gates move
    beside them, and 52 of 133 buffers before the gates take a smaller cell.
    On sign-off's extraction the latest arrival was 2.690 ns, but the spread 0.454 ns (the earliest
    register at 2.235 ns), setup at 6.66 ns +0.121 ns (``engine_sel`` into the multiplier's operand in
    lane 0), and the ungated tree 2.049 mW, since B's larger tree before the gates kept more of its
    power: idle 3.886 mW.

The chosen tree
---------------

Release 1.6 takes trial C. It meets every target but two: its spread misses by 0.018 ns and its latest
arrival by 0.046 ns. Trials B and J met the latest arrival with the builder's best draw of the tree, but
each missed setup at 6.66 ns, and B the idle power, J the spread, the ungated budget and idle power too.
The three recorded attempts at the two missed figures, each with its cause, are trials C (the tree
perturbed by the moved enable cells, T-3), D (the memory gates' own buffer, which costs SRAM hold cells,
T-4) and J (the enable cells moved after the tree, which keeps B's tree but not its setup). The two
figures stay open in the README.

The one-lane block keeps release 1.5's layout. Its build with trial C's flow, which release 1.6 takes, gave
the routed DEF ``0266f28f0236ac96...``, release 1.5's, and so did its builds with the flows of trials A,
B, D and J. Its figures are
those of the table above, release 1.5's column.

Two-lane block, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
     - 1.6 (trial C)
   * - Register arrivals, least / mean / most (ns)
     - 1.999 / 2.184 / 2.477
     - 2.434 / 2.663 / 3.326
     - 2.277 / 2.500 / 2.746
   * - Spread of register arrivals (ns)
     - 0.478
     - 0.892
     - 0.468
   * - Worst setup / hold skew, slow (ns)
     - 1.651 / -1.155
     - 2.174 / 1.451
     - 1.865 / -1.302
   * - Spread / worst hold skew, fast (ns)
     - 0.186 / -0.514
     - 0.301 / -0.638
     - 0.194 / -0.615
   * - SRAM A_CLK arrivals (ns)
     - 1.639-1.688
     - 2.022-2.459
     - 1.705-1.902
   * - Input registers minus A_CLK (ns)
     - +0.477..+0.758
     - +0.140..+0.885
     - +0.552..+0.940
   * - Output registers minus A_CLK (ns)
     - +0.694..+0.818
     - +0.786..+0.920
     - +0.738..+0.953
   * - Hold delay cells, SRAM inputs / block
     - 285 / 314
     - 337 / 512
     - 114 / 166
   * - Tree buffers, ungated / gated
     - 152 / 1451
     - 129 / 1355
     - 132 / 1349
   * - Ungated tree power, typical, 6.66 ns (mW)
     - 1.9737
     - 2.0259
     - 1.8253
   * - Gated tree power at full activity (mW)
     - 18.4182
     - 17.1126
     - 17.1123
   * - Worst register or SRAM clock-pin slew, typical (ns)
     - 0.096
     - 0.094
     - 0.091
   * - Setup / hold at 6.66 ns (ns)
     - +0.143 / +0.094
     - +0.106 / +0.086
     - +0.162 / +0.094
   * - Setup / hold at 7.52 ns (ns)
     - +1.003 / +0.094
     - +0.966 / +0.086
     - +1.022 / +0.094
   * - power_mw at 7.52 / 6.66 ns
     - 36.785 / 41.463
     - 32.363 / 36.476
     - 32.018 / 36.087
   * - Idle power at 6.66 ns (mW, share)
     - 3.814
     - 3.8703 (10.9%)
     - 3.6611 (10.5%)


Not done
--------

- Sign-off's ``slack`` and ``power`` checks ran at both grades of every measured trial, and its
  ``electrical`` and ``clocks`` checks at 6.66 ns only (``clocks`` passed on all, ``electrical`` on all
  but A). Its routing, DRC, LVS and antenna checks did not run on the trials. The figure runs of trial C's layout (with ``--record``)
  and the release run make them on the chosen layout (record 22).
- Trials E, F, H and I were stopped before sign-off's checks, and G equals C. The gating checks of the
  gates (``make gate-checks``) were not run on the trials; the release run makes them at both grades.
- The one-lane block was not measured again beyond its clock report, since its layout is release 1.5's.
- No trial tried ``repair_clock_tree``, or a second draw of the builder's tree for one setting: the
  builder has no seed of its own.
