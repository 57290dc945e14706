Luzonite-SPD integration notes
==============================

``spd`` is delivered as one hardened block on IHP SG13G2 with eight RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMs inside. You place it with its long south edge against the hub, join its supply pins from TopMetal2,
and time it at the chip level from its Liberty models, one for each mode and corner, or flat from its
routed netlist and parasitics. The function, the ports and the register map are in the design
specification and the interface specification.

Every figure below comes from the release run of release 1.0 (runs/, record 08): ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``ddc1afc``, which ended with ``SIGNOFF
PASS``, followed by ``make handoff handoff-selftest``. That run's routed DEF is byte for byte that of the
earlier clean-checkout run of ``108ff70`` (record 06), whose figures are the same. The session logs stand
under ``build/spd/views/work/`` and ``build/spd/handoff_checks/`` of that run.

Deliverables
------------

``make handoff`` collects the delivery into ``build/spd/handoff/``. It makes the views first
(``make views``, which runs the layout stages too if they are not up to date), times the block on them,
then copies the files, writes the figures and the comparisons, and lists every file with its sha256 and
size in ``manifest.txt``, together with the commit and whether the work tree was clean. ``make signoff``
rebuilds everything from an empty build folder, runs the sign-off command and the project's own checks,
and ends with a line ``signoff: N passed, N failed``. ``SIGNOFF_FLAGS`` passes options to the sign-off
command, for example ``make signoff SIGNOFF_FLAGS=--release`` for the release bars. Run ``make handoff``
after it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``spd.gds``
     - layout
     - a copy of ``build/spd/final/spd.gds``
   * - ``spd.lef``
     - abstract
     - ``make views``
   * - ``spd.v``
     - routed netlist without filler cells
     - ``make views``
   * - ``spd_<mode>_<corner>.lib``
     - timing model of one mode at one corner, twelve in all
     - ``make views``, one session each
   * - ``spd_<corner>.spef``
     - parasitics of one corner, three in all
     - ``make views``, from one extraction
   * - ``spd_<mode>.sdc``
     - constraints of one mode as the timer holds them
     - ``make views``, after reading ``constraints/`` on the slow corner's parasitics
   * - ``pins.csv``
     - every pin shape with its direction, edge, layer, centre and size
     - ``make handoff``, from the final DEF
   * - ``power.rst``
     - power figures with the run that made each
     - ``make handoff``, from the sign-off report and ``make power``
   * - ``slack_comparison.rst``
     - slack on the delivered parasitics against the sign-off figures
     - ``make handoff``
   * - ``model_comparison.rst``
     - timing models against flat timing at the ports
     - ``make handoff``
   * - ``manifest.txt``
     - commit, work tree, result, and sha256 and size of every file
     - ``make handoff``

The target fails, after it has written all that it can, when a file is missing, when the sign-off report
``build/signoff/spd/report.json`` is missing or its verdict is not PASS, when the final DEF or GDS
differs from the one whose sha256 the report holds, when a file that the views were made from changed
since (the views' stamp names the scripts, settings, constraints and the final DEF), when a mode's
constraints differ from those that sign-off read, when the power figures come from another layout or
miss a bar of their own, when the corner SPEF files differ in more than their capacitance unit, or when
a slack on the delivered parasitics lies more than 2% of the 7.52 ns period (0.150 ns) from the sign-off
figure. ``make handoff-selftest`` shows it refuse a report whose DEF hash is another and a report whose
setup slack is 0.2 ns better than the delivered parasitics give.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only the corner's libraries loaded (the SRAM's fast
view is its m55C one), the mode's constraints without the ``set_driving_cell`` line, and the corner's
delivered SPEF. The library is named like the file.

.. list-table::
   :header-rows: 1

   * - Mode
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``func``
     - ``spd_func_slow_1p08V_125C.lib``
     - ``spd_func_typ_1p20V_25C.lib``
     - ``spd_func_fast_1p32V_m40C.lib``
   * - ``shift``
     - ``spd_shift_slow_1p08V_125C.lib``
     - ``spd_shift_typ_1p20V_25C.lib``
     - ``spd_shift_fast_1p32V_m40C.lib``
   * - ``mbist``
     - ``spd_mbist_slow_1p08V_125C.lib``
     - ``spd_mbist_typ_1p20V_25C.lib``
     - ``spd_mbist_fast_1p32V_m40C.lib``
   * - ``capture``
     - ``spd_capture_slow_1p08V_125C.lib``
     - ``spd_capture_typ_1p20V_25C.lib``
     - ``spd_capture_fast_1p32V_m40C.lib``

Use the model of the mode that your chip runs, and hold ``scan_en``, ``test_mode`` and ``mbist_en`` as the
table under Modes gives, since the models carry no arcs from a port that their mode holds constant. The
port drivers of the project's constraints are left out, because a driver on a clock port would count into
every arc and your own drivers take their place. At the ports the ``mbist`` models equal the ``func``
ones, because the BIST bus is registered in the BIST unit in both modes.

The models' delay arcs, clock-to-output among them, are nominal delays of the block, while their setup and
hold values already hold the block's derate. Give the block's instance the derate of 5% early and late on
cell delays that the block's constraints set, and no derate on checks. Without it, clock-to-output reads
about 5% short on the late side and 5% long on the early side.

The router leaves path exceptions with ``-through`` or ``-to`` out of a model. In ``func`` and ``mbist``
the models therefore give ``scan_in[4]``, whose chain starts in the register port, a setup and hold check
against ``cfg_clk``, where the block bounds that scan link by a maximum delay. ``scan_en`` holds the link
idle in both modes, so time it as a crossing between asynchronous clocks or leave it out.

Parasitics
~~~~~~~~~~

The three SPEF files come from one extraction of the final DEF in OpenROAD with the kit's nominal rules
(``IHP_rcx_patterns.rules``, first model) and the resistance of each cut from the technology LEF (Cont 22
ohms, Via1 to Via4 20, TopVia1 4, TopVia2 2.2), as sign-off extracts. They differ only in the header's
capacitance unit, which scales every capacitance as the sign-off command scales its corners:

.. list-table::
   :header-rows: 1

   * - File
     - ``*C_UNIT``
     - Sign-off corner
   * - ``spd_slow_1p08V_125C.spef``
     - 1.12 PF
     - slow, maximum RC
   * - ``spd_typ_1p20V_25C.spef``
     - 1 PF
     - typical
   * - ``spd_fast_1p32V_m40C.spef``
     - 0.88 PF
     - fast, minimum RC

Resistance is nominal in all three. A SPEF reader applies the scale when it reads the unit, so do not
scale the files again. The views are extracted from the DEF and not from the layout database, because the
database keeps the via resistance of the platform's RC script, a tenth of the LEF's. The layout tool's own
extractor gave 1.7% more capacitance than the sign-off command's on the same DEF (7.2% on the median net)
and 0.085 ns less setup slack at the slow corner, so the extraction runs in OpenROAD, whose result equals
the sign-off extraction.

The delivered typical file holds the same capacitance and resistance on every one of the 56,634 nets as the
sign-off command's typical extraction. The slack on the delivered files, timed flat with each mode's
constraints as signed off (drivers included) and one corner's libraries, lies within 0.001 ns of the
sign-off figures in every mode and corner, against a bar of 2% of the period (0.150 ns). ``mbist`` equals
``func`` and ``capture`` equals ``shift`` in every figure.

.. list-table::
   :header-rows: 1

   * - Modes
     - Corner
     - Setup (ns)
     - Sign-off setup (ns)
     - Hold (ns)
     - Sign-off hold (ns)
   * - ``func``, ``mbist``
     - slow_1p08V_125C
     - 0.233
     - 0.233
     - 0.287
     - 0.287
   * - ``func``, ``mbist``
     - typ_1p20V_25C
     - 2.429
     - 2.429
     - 0.157
     - 0.157
   * - ``func``, ``mbist``
     - fast_1p32V_m40C
     - 2.949
     - 2.949
     - 0.072
     - 0.072
   * - ``shift``, ``capture``
     - slow_1p08V_125C
     - 28.305
     - 28.305
     - 0.286
     - 0.286
   * - ``shift``, ``capture``
     - typ_1p20V_25C
     - 29.287
     - 29.286
     - 0.157
     - 0.157
   * - ``shift``, ``capture``
     - fast_1p32V_m40C
     - 29.811
     - 29.811
     - 0.072
     - 0.072

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model_comparison.rst`` compares each model with the routed block at its ports, for the port groups
``phase_*``, ``spur_*``, ``mbist_*``, ``cfg_*`` and ``scan_*``: the worst setup and hold time at an input
against the edge at the block's clock pin, and the worst clock-to-output time into the 10 fF load of the
constraints. The model is read back under a top of its own with the mode's derates, as a chip reads it.
The flat block is timed on the same parasitics and constraints without drivers, as the model was written,
and again with the constraints' sg13g2_buf_2 on every input, the clock pins included.

.. list-table::
   :header-rows: 1

   * - Check
     - Largest model - flat (ns)
     - Largest change from the drivers (ns)
   * - input setup
     - +0.003 (``mbist_*``, typ_1p20V_25C)
     - +0.389 (``mbist_*``, slow_1p08V_125C)
   * - input hold
     - -0.001 (``mbist_*``, slow_1p08V_125C)
     - +0.094 (``spur_*``, slow_1p08V_125C)
   * - clock to output, late
     - +0.002 (``mbist_*``, slow_1p08V_125C)
     - +0.120 (``mbist_*``, slow_1p08V_125C)
   * - clock to output, early
     - -0.001 (``phase_*`` in ``shift``, slow_1p08V_125C)
     - +0.108 (``mbist_*``, slow_1p08V_125C)

The models follow the flat block to within 3 ps over every group, mode and corner. The drivers move the
flat figures by up to 0.39 ns, because the constraints' buffer drives the port's wire and, on the clock
pins, delays the whole tree. That share of the sign-off timing belongs to your drivers and wires. The
worst figures of the ``func`` models are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow (ns)
     - Clock to output, slow (ns)
     - Hold, fast (ns)
     - Clock to output, early, fast (ns)
   * - ``phase_*``
     - 0.227
     - 2.923
     - 0.654
     - 1.060
   * - ``spur_*``
     - 0.681
     - 3.014
     - 0.512
     - 0.996
   * - ``mbist_*``
     - -0.137
     - 4.192
     - 0.626
     - 1.175
   * - ``cfg_*``, on ``cfg_clk``
     - 1.409
     - 1.854
     - 0.157
     - 0.537
   * - ``scan_*``, on ``clk``
     - -0.753
     - 3.105
     - 0.678
     - 1.002

In ``shift`` and ``capture`` the other groups read the same, and ``cfg_*`` runs on ``clk`` with a setup of
0.403 ns and a clock-to-output of 2.966 ns at slow_1p08V_125C. The reset ports were left out of the
comparison.

Constraints
~~~~~~~~~~~

The SDC files were written on the slow corner's parasitics. Their port budgets are counted from the mean
clock arrival at the block's registers, so each ``set_input_delay`` and ``set_output_delay`` names a
register clock pin inside the block with ``-reference_pin``, and the files apply to the flat netlist.

Outline and pins
----------------

The outline is 2,197.92 x 1,383.48 um, with the origin at the south-west corner. The block has 296 signal
pins and two supply pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Order
   * - South
     - 199, from x = 49.82 to 2,147.90 um, about 10.56 um apart
     - Metal2
     - west to east in the hub's order of ``flow/hub_pin_order.txt``: phase stream A, phase stream B, the BIST
       bus, the spur records
   * - West
     - 97, from y = 53.66 to 1,329.62 um
     - Metal3
     - ``clk``, ``rst_n``, ``cfg_clk``, ``test_mode``, ``cfg_rst_n`` and the register port between y = 465 and
       585 um, ``scan_en`` at 593.36 um, the scan ports spread along the edge next to their chains
   * - North, east
     - none
     -
     -

The LEF and ``pins.csv`` in the hand-off give the exact position of every pin. The LEF also blocks Metal1
to TopMetal1 over the whole outline, so you route no signal over the block.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They run north-south over the full
height of the block, 29 for each net, 2.2 um wide, at a pitch of 75.6 um for each net with the two nets
interleaved. ``VSS`` has four more TopMetal1 pieces at x = 1,105.16 um, each 145 to 168 um long, between
y = 290.43 and 1,372.77 um. The block has nothing on TopMetal2.

You are asked to draw TopMetal2 straps east-west across the block at a pitch of 100 um or finer for each
net, and to join them to the TopMetal1 straps with TopVia2 at every crossing. The block's own drop check
(``make ir-drop``) feeds each rail at those crossings, with the VSS straps midway between the VDD straps
and four phases of the grid against the block, and holds the static drop within 3% of the supply per rail.
Feed your own drop analysis at the same crossings. A grid that is coarser than 100 um is outside what the
block was checked for.

The power figures come from ``make power`` on the routed layout at the typical corner with the sign-off
run's typical parasitics, and land in ``build/spd/checks/power/power.txt``. ``power.rst`` in the hand-off
collects them with the sign-off command's own figures and names the run of each. In the release run the workload drew 37.57 mW of standard-cell power, idle 7.6% and one lane 48.1%
of that, and 96.5% of the flops sit behind a clock gate. The sign-off command's own power run of the workload gave
38.39 mW in all, of which 3.21 mW in the SRAMs. The drop fed at the TopMetal2 crossings was 0.077% on VDD
and 0.085% on VSS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - core clock
     - ``clk``
     - 7.52 ns
     - ``func``, ``mbist``
   * - register port clock
     - ``cfg_clk``
     - 20 ns, asynchronous to ``clk``
     - ``func``, ``mbist``
   * - both, at the shift clock
     - ``clk``, ``cfg_clk``
     - 40 ns
     - ``shift``
   * - capture clock
     - ``clk``, which also clocks the register port through ``u_cfg_clock_mux``
     - 40 ns
     - ``capture``

Every mode carries a clock uncertainty of 0.225 ns for setup and 0.05 ns for hold, and a derate of 5%
early and late on cells and nets. The clocks are propagated through the block's own trees, whose insertion
delay the timing models give as the clock tree path of each clock pin. For a rising edge at the smallest
clock transition of the tables, the ``func`` models give the figures below. The ``mbist``, ``shift`` and
``capture`` models give the same for ``clk``, and in the test modes ``cfg_clk`` clocks nothing.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - slow_1p08V_125C (ns)
     - typ_1p20V_25C (ns)
     - fast_1p32V_m40C (ns)
   * - ``clk``, late
     - 2.013
     - 1.286
     - 0.867
   * - ``clk``, early
     - 1.775
     - 1.139
     - 0.769
   * - ``cfg_clk``, late
     - 0.831
     - 0.529
     - 0.354
   * - ``cfg_clk``, early
     - 0.746
     - 0.462
     - 0.305

Your clock tree must allow for these latencies at the block's clock pins.

Modes
-----

Every mode needs its case analysis on the three mode ports. The SDC of each mode sets it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Use
   * - ``func``
     - 0
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - free
     - scan shift at 25 MHz
   * - ``capture``
     - 1
     - 0
     - free
     - scan capture, both domains on ``clk``
   * - ``mbist``
     - 0
     - 0
     - 1
     - at-speed memory BIST from the hub's bus

``test_mode`` is static. In test mode the reset synchronizers are bypassed and the register port is
clocked from ``clk``, so that the scan chains see one clock.

Port budgets
------------

Each budget is the share of the clock period that the block takes at its ports, counted from the mean clock
arrival at its registers. The minimum delay is 0 at every port. Every port was closed with an sg13g2_buf_2
driving each input and a load of 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ns)
   * - ``phase_a_*``, ``phase_b_*``, ``spur_*``
     - ``clk``
     - 3.0
   * - ``mbist_*``
     - ``clk``
     - 3.4
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 3.0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``, and ``clk`` in ``shift`` and ``capture``
     - 9.0
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous in ``func`` and ``mbist``, ``clk`` in ``shift`` and ``capture``
     - one ``clk`` period in ``func`` and ``mbist``, 3.0 in test modes

In the layout run, after the ECO stage and on the router's own extraction, the worst setup slack was
0.332 ns at slow_1p08V_125C and the worst hold slack 0.085 ns at fast_1p32V_m40C, in ``func`` and
``mbist`` (``build/spd/10_eco/spd_corners.rpt``).

Scan chains
-----------

The block holds eight scan chains of muxed-D flops (sg13g2_sdfrbpq_1), 6,563 flops in all. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. No lockup latch is needed, because the register port runs on
``clk`` in test mode. The lengths are from the scan stitching of the layout run
(``build/spd/05_scan_stitch/spd.log``):

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops
     - 820
     - 820
     - 821
     - 820
     - 820
     - 821
     - 820
     - 821

The 82 flops of the register port stand at the head of chain 4. Shift with ``test_mode`` and ``scan_en``
at 1 and both clocks at 40 ns. ``make scan-shift`` passes a pattern through each chain of the routed
netlist.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register port. Both are asserted
asynchronously and released through two-stage reset synchronizers of their own domain, so you need not
time their release against either clock in ``func`` or ``mbist``. In test mode the synchronizers are
bypassed and the tester drives both resets as inputs on ``clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n`` alone
     - 60 ns (3 ``cfg_clk`` cycles, 8 ``clk`` cycles)
   * - ``cfg_rst_n`` alone
     - 60 ns
   * - both together
     - 60 ns

The minimum lets each domain's synchronizers see the other domain's reset. The effect of each reset is
given in the design specification, section Resets.

Not verified yet
----------------

* The models were compared with flat timing at ideal input and clock transitions and the 10 fF load, for
  the five port groups. Other slews and loads, the reset ports, and timing inside a chip across the
  block's edge have not been compared.
* The delivered parasitics were compared with the sign-off command's extraction of the typical corner
  only, net by net. The slow and fast files differ from it in the capacitance unit alone, as the sign-off
  command's own corner files do.
* Path exceptions with ``-through`` or ``-to`` are missing from the models, as described under Timing
  models. No other exception was looked for in the models.
* ``make power`` does not record its commit. The hand-off ties its figures to the signed-off layout by
  the DEF's sha256, and the sign-off figures to the commits whose files equal the report's inputs.
* ``constraints/spd_common.sdc`` is not among the sign-off report's inputs. The hand-off covers it only
  through the views' stamp.
* The abstract was read back in OpenROAD and matches the DEF in size, pins and pin shapes. Routing a chip
  over it and joining its TopMetal1 straps from TopMetal2 has not been tried.
* No chip-level drop analysis with your grid has been made. The block's figure assumes the grid described
  under Power.
