The band mask as a metal-only change
====================================

The band mask (design specification, section Band mask (ECO)) was made on the base's spare cells in the
metal layers only. ``make eco-gds`` synthesizes the change's logic at the base's register boundary
(``eco/layout/band_patch.sv``) onto the spare kinds, maps it onto spares with ``eco/layout/map_patch.py``,
connects them and reroutes the touched nets in the stage ``11_metal_eco``, and times the change in
``12_eco_check`` on an extraction made as sign-off makes it. Each attempt below is one spare plan of the
base and one mapping, judged first by the check stage's figures and then by sign-off.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Attempt
     - Patch setup, flow
     - Patch setup, sign-off
     - Limits
   * - 1: 622 spares, six groups a lane; mask at ``valid[6]``'s D pin, test from ``bin[5]`` in the same
       cycle
     - -10.1 ns
     - not run
     - X1 gates on 200 fF
   * - 2: 656 spares; a stage-ahead test from ``bin[4]``, cells given a home by the ports they drive
     - -6.1 ns
     - not run
     - -
   * - 3: 716 spares (two groups in each coherence test); mask at the gate that feeds ``valid[6]`` alone,
       spares only from the groups nearest each home's ports
     - +0.82 ns
     - -0.108 ns
     - fanout 10 on ``latch_enable``
   * - 4: 716 spares in 22 groups (three in each coherence test, six NAND2 a group); buffers on frozen
       nets near the fanout limit; joined inputs; check on the sign-off-like extraction (base ``cb5bcc2``)
     - +0.257 ns
     - not run
     - none at the change's cells
   * - 5: the mapping of attempt 4 on the base with the trunk fix (``b3d0027``)
     - -0.725 ns
     - not run
     - none
   * - 6: a two-stage test (distance, then compare), nine flops a lane
     - -8.06 ns
     - not run
     - slew 2.63 ns at two cells
   * - 7: frozen nets weighted fourfold in the mapping
     - -1.437 ns
     - not run
     - none
   * - 8: attempt 5 with a spare buffer at the driver of each net over 200 um (``83867c2``)
     - +0.080 ns
     - record 13
     - none

From attempt 4 on, "flow" is the change's own check (``make eco-check``), on an OpenROAD extraction made as
sign-off makes it; before, it was the router's extraction, which read the patch 0.4 ns better.

Attempt 1 mixed the two lanes' gates: the mapping placed each patch gate at the mean of its neighbours,
so the lanes' tests, which share the step's band, were pulled to the middle of the die, and X1 spares drove
200 fF between them. It also put a gate on ``valid[6]``'s D pin, whose net carries the coherence test's
stall, the slowest path of the lane. Attempt 2 gave each cell a home, a lane if everything it drives ends
in that lane's port, and a buffer to every net from the register file's side into a lane. The mapping read
an XOR2's output pin as an input at first (it is X, not Y), which sent half of each test to the register
file's side; with the pin names read from the library abstract, the test stayed in its lane but still
spread over groups 300 um apart.

Attempt 3 moved the mask off the stall path: the change's AND takes the place of ``valid[5]`` at the one
gate that feeds ``valid[6]`` alone (a NOR2B whose other input is the stall). The router's extraction then
read +0.82 ns, but sign-off read -0.108 ns on lane 1's test, whose gates alternated between a coherence
group and a lane group 260 um away, and ``latch_enable`` drove its two frozen loads and the eight step
multiplexers, over the fanout limit of eight. The test needs about 45 gates a lane, 15 of them NAND2, and
two groups in the coherence test held only 12.

Attempt 4 changed the base's spare plan to three groups in each coherence test and six NAND2 gates a group,
and the mapping: a frozen net within two loads of the limit feeds the patch through a buffer, an OAI21 or
AOI21 with both first inputs joined may stand in for a NAND2 or NOR2, and the check times the change on an
OpenROAD extraction. It met 6.66 ns by 0.257 ns. The base then changed once more (record 11, the lane
trunk's fanout), lane 1's coherence registers moved, and the same mapping missed by 0.725 ns (attempt 5):
its test drew on groups 560 um apart, and frozen X1 flops and spare X1 gates drove 100 to 160 fF::

    g_lane[1].u_lane.u_coherence.bin[4][1]/Q (143 fF) -> spare_lane1_1_nand2_1_3 (156 fF)
    -> spare_lane1_2_nor2_1_2 -> spare_lane1_2_o21ai_1_0 -> spare_coherence1_0_o21ai_1_1
    -> spare_lane1_2_inv_1_1 (148 fF) -> band_pass flop                          -0.725 ns

A test in two stages (attempt 6) needed nine flops a lane beside the coherence test, drew the record
arbiter's group 400 um south into lane 0's test, and missed by 8 ns; weighting the frozen nets (attempt 7)
pulled gates to the frozen flops and lengthened the patch's own nets. Attempt 8 keeps attempt 5's
assignment and then gives each patch net longer than 200 um a free spare buffer within 80 um of its driver,
longest first: eight nets, lane 1's test among them. The check then read +0.080 ns.

The change on the base
----------------------

The patch of attempt 8 on the base of commit ``b3d0027`` uses 171 of the 716 spares and feeds 10 frozen
pins: the D pins of ``u_regfile.held_rdata[7:0]`` and, in each lane, the ``valid[5]`` input of the gate
before ``valid[6]``.

.. list-table::
   :header-rows: 1

   * - Region
     - Spares
     - Used
   * - register file
     - 61
     - 45
   * - sequencer
     - 61
     - 27
   * - register port
     - 33
     - 2
   * - lane 0: coherence test, rest of the lane
     - 99, 99
     - 28, 19
   * - lane 1: coherence test, rest of the lane
     - 99, 99
     - 17, 33
   * - zoom units, input stage, record arbiter, BIST unit
     - 33 each
     - 0

By kind it uses 35 NAND2, 22 MUX2, 19 flops, 19 AOI21, 19 NOR2, 15 OAI21, 10 inverters, 13 sg13g2_buf_4,
8 sg13g2_buf_2, 6 XNOR2 and 5 XOR2. Left are 85 NAND2, 73 flops, 70 inverters, 54 MUX2, 45 OAI21, 41 NOR2,
41 AOI21, 35 XOR2, 14 XNOR2, 15 sg13g2_buf_4, 12 sg13g2_buf_2, 20 delay cells and all 40 diodes. No diode
was needed: the router's antenna check found none after the reroute.

Stage ``11_metal_eco``: 171 spares connected, the wires of the touched nets cleared and rerouted, no
routing or antenna violation, and every cell of the base, fillers included, unchanged in master, place,
orientation and status. ``make eco-check`` at 6.66 ns:

.. code-block:: text

   eco_check: patch slow setup: worst 0.080 ns
   eco_check: patch slow hold: worst 0.691 ns
   eco_check: patch fast setup: worst 4.115 ns
   eco_check: patch fast hold: worst 0.220 ns
   eco_check: 0 slew, load or fanout violations at the change's cells

Sign-off's ``--record`` runs of the changed layout in the work tree (commit ``83867c2``, checks bench, size,
placement, exceptions, slack, power, routing, constrained, electrical, frozen, goals, equiv, structure,
crossings and antenna) passed every check they ran, at both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz grade (``spd_150_eco``)
     - 133 MHz grade (``spd_eco``)
   * - ``frozen``: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``frozen``: nets rerouted
     - 327
     - 327
   * - Worst setup through the change (lane 1's band test, ``bin[4][1]`` to its spare flop)
     - +0.082 ns
     - +0.942 ns
   * - Worst setup of the layout
     - +0.075 ns
     - +0.935 ns
   * - Worst hold
     - +0.055 ns
     - +0.055 ns
   * - Workload power
     - 47.14 mW
     - 41.82 mW
   * - Synthesized cells of the patched copy
     - 49,972
     - 49,972

The release runs, record 13, give the rest of the changed layout's checks (rtl, gatesim, DRC, LVS, the
drop and the own checks) from a clean checkout.

Not checked here
----------------

The change's flops are spare flops off the scan chains, so they are not scan-tested (design
specification, Spare cells). Eight spare flops of two groups, in the input stage and in lane 0's first
group, took the tied-off reset of a neighbour without a reset; this change uses none of them, and a change
that does must connect their reset to the core reset in the metal layers.
