Luzonite-SPD integration notes
==============================

``spd`` is delivered as one hardened block on IHP SG13G2 with eight RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMs inside. You place it with its long south edge against the hub, join its supply pins from TopMetal2,
and time it at the chip level from its Liberty models, one for each mode and corner, or flat from its
routed netlist and parasitics. The function, the ports and the register map are in the design
specification and the interface specification.

The block has two speed grades, 150 MHz and 133 MHz, which share one RTL and one layout (design
specification, section Speed grades). The layout is built for the 150 MHz grade, and the hand-off is of
that grade, with ``clk`` at 6.66 ns. A chip that runs the block at 133 MHz uses the same views with ``clk``
at 7.52 ns.

Release 1.3 is an all-layer spin of the same outline and pins. It holds the band mask (register ``BAND``,
interface specification, section Band mask) in the RTL and gates the zoom units' register groups, which
lowers the workload power. ``make handoff`` collects its delivery into ``build/spd/handoff/`` with the rules
below, from the layout and its 150 MHz sign-off report. Release 1.3's own hand-off figures are in runs/,
record 15, and release 1.2's, of the band mask ECO's changed layout, in record 13.

Release 1.5 is an all-layer spin of both blocks with the same outlines, pins, supply straps and
constraints. It gates the lane's transform, accumulate unit and coherence test each on its own work and
rebuilds the clock tree behind the gates, which lowers the workload power by 12% on the two-lane block and
15% on the one-lane block. The clock tree's insertion delay grew (runs/, record 20), and the views carry
it. Its hand-off figures are in record 20.

Release 1.6 rebuilds the two-lane block's clock tree from the same RTL, with the same outline, pins,
supply straps and constraints. Its registers' clock arrivals at the slow corner fell from 2.434 to
3.326 ns to 2.277 to 2.746 ns, and its views carry the new tree, so a top level that balanced its own
clock against release 1.5's views must take the new ones. The one-lane block is release 1.5's layout byte
for byte. The hand-off figures are in record 22.

Release 1.7 lays out both blocks again, with the same outlines, pins and supply straps, from RTL that mends
the register file's read word and the engine gate under an abort. Its constraints leave ``mbist_en`` free
in every mode (section Modes), so the views time it like the other BIST bus inputs and your chip's timing
must meet its 3.4 ns budget in ``func`` and ``mbist`` too. The clock arrivals changed with the new trees:
at the slow corner the two-lane block's registers see ``clk`` from 2.245 to 2.738 ns and the one-lane block's
from 1.849 to 2.222 ns, and the views carry both. The hand-off figures are in record 24.

Every figure below comes from the sign-off and hand-off runs of release 1.1 (runs/, record 10), made on the
layout built for the 150 MHz grade at commit ``bfe2a52``, unless a row says otherwise. The outline, the pins,
the supply straps and the constraints are unchanged since, and the timing and power figures of later
releases are in their records. The sign-off
run judged that layout with the 150 MHz grade's configuration (``signoff/spd_150.toml``) and ended with
``SIGNOFF PASS``, and ``make handoff handoff-selftest`` followed. The session logs stand under
``build/spd/views/work/`` and ``build/spd/handoff_checks/`` of that run.

Deliverables
------------

``make handoff`` collects the delivery into ``build/spd/handoff/``. It makes the views first
(``make views``, which runs the layout stages too if they are not up to date), times the block on them,
then copies the files, writes the figures and the comparisons, and lists every file with its sha256 and
size in ``manifest.txt``, together with the commit and whether the work tree was clean.

``make signoff-150`` signs off the 150 MHz grade on the layout in the build folder and builds the layout
first if it is missing. It runs the sign-off command with ``signoff/spd_150.toml`` and then the project's
own checks at 6.66 ns, which write to ``build/spd/checks_150/``, and ends with a line
``signoff: spd_150: N passed, N failed``. ``SIGNOFF_FLAGS`` passes options to the sign-off command, for
example ``make signoff-150 SIGNOFF_FLAGS=--release`` for the release bars. Run ``make handoff`` after it.
``make signoff`` does the same for the 133 MHz grade from an empty build folder, and the hand-off reads
nothing of it.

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
     - ``make handoff``, from the sign-off report and ``make power`` at 6.66 ns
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
``build/signoff/spd_150/report.json`` is missing or its verdict is not PASS, when the final DEF or GDS
differs from the one whose sha256 the report holds, when a file that the views were made from changed
since (the views' stamp names the scripts, settings, constraints and the final DEF), when a mode's
constraints differ from those that sign-off read, when the power figures of
``build/spd/checks_150/power/`` come from another layout or another core period than the report's or miss
a bar of their own, when the corner SPEF files differ in more than their capacitance unit, or when a slack
on the delivered parasitics lies more than 2% of the 6.66 ns period (0.133 ns) from the sign-off figure.
``make handoff-selftest`` shows it refuse a report whose DEF hash is another, a report whose setup slack is
0.2 ns better than the delivered parasitics give, and a report at the 133 MHz grade's period against the
150 MHz grade's power runs.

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

Use the model of the mode that your chip runs, and hold ``scan_en`` and ``test_mode`` as the table under
Modes gives, since the models carry no arcs from a port that their mode holds constant. ``mbist_en`` has its
setup and hold arcs in every model, because no mode holds it constant. The
port drivers of the project's constraints are left out, because a driver on a clock port would count into
every arc and your own drivers take their place. At the ports the ``mbist`` models equal the ``func``
ones, because the two modes' constraints differ only in their comments.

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
extractor is optimistic on this layout. After the ECO it gave a worst setup slack of 0.651 ns at the slow
corner, against 0.169 ns at sign-off, so the extraction runs in OpenROAD, whose result equals the sign-off
extraction.

The delivered typical file matches the sign-off command's typical extraction over all 59,627 nets. The
total capacitance, the total resistance and the capacitance of the median net each differ by less than
0.05%. The slack on the delivered files was timed flat with each mode's constraints as signed off (drivers
included) and one corner's libraries. Setup at every corner and hold at the typical and fast corners agree
with the sign-off figures within 0.002 ns. Hold at the slow corner reads lower on the delivered files than
sign-off's figure, by 0.055 ns in ``func`` and ``mbist`` and by 0.083 ns in ``shift`` and ``capture``. Both
lie within the hand-off's bar, and the binding hold corner is the fast one, where the two agree. The cause
was the timer of those sessions, not the files: the constraints count every output delay from a register
clock pin inside the block, and the router's timer took that pin's late arrival less reconvergence
pessimism on hold paths, where sign-off's OpenROAD takes its early arrival (``cfg_rdata[9]`` in ``shift``:
0.250 against 0.392 ns). From release 1.2 the hand-off times in OpenROAD, and all 24 figures equal
sign-off's. A chip-level timer that takes the late arrival reads output hold and setup about 0.14 ns lower
at the slow corner. ``mbist``
equals ``func`` and ``capture`` equals ``shift`` in every figure.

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
     - 0.167
     - 0.169
     - 0.279
     - 0.333
   * - ``func``, ``mbist``
     - typ_1p20V_25C
     - 1.620
     - 1.619
     - 0.177
     - 0.177
   * - ``func``, ``mbist``
     - fast_1p32V_m40C
     - 2.123
     - 2.122
     - 0.094
     - 0.093
   * - ``shift``, ``capture``
     - slow_1p08V_125C
     - 27.841
     - 27.840
     - 0.250
     - 0.333
   * - ``shift``, ``capture``
     - typ_1p20V_25C
     - 29.002
     - 29.000
     - 0.177
     - 0.177
   * - ``shift``, ``capture``
     - fast_1p32V_m40C
     - 29.652
     - 29.651
     - 0.094
     - 0.093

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
     - +0.001 (``phase_*``, fast_1p32V_m40C)
     - -0.093 (``scan_*``, slow_1p08V_125C)
   * - input hold
     - -0.001 (``scan_*``, typ_1p20V_25C)
     - +0.108 (``scan_*``, slow_1p08V_125C)
   * - clock to output, late
     - +0.002 (``phase_*``, slow_1p08V_125C)
     - +0.128 (``mbist_*``, slow_1p08V_125C)
   * - clock to output, early
     - -0.001 (``cfg_*`` on ``cfg_clk``, slow_1p08V_125C)
     - +0.116 (``mbist_*``, slow_1p08V_125C)

The models follow the flat block to within 2 ps over every group, mode and corner. The drivers move the
flat figures by up to 0.13 ns, because the constraints' buffer drives the port's wire and, on the clock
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
     - 0.207
     - 2.891
     - 0.628
     - 1.053
   * - ``spur_*``
     - 0.553
     - 2.998
     - 0.489
     - 0.996
   * - ``mbist_*``
     - 0.245
     - 3.759
     - 0.571
     - 1.067
   * - ``cfg_*``, on ``cfg_clk``
     - 1.833
     - 1.811
     - 0.101
     - 0.536
   * - ``scan_*``, on ``clk``
     - -0.676
     - 3.372
     - 0.623
     - 1.005

In ``shift`` and ``capture`` the other groups read the same, and ``cfg_*`` runs on ``clk`` with a setup of
0.839 ns and a clock-to-output of 2.910 ns at slow_1p08V_125C. The reset ports were left out of the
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
     - 199, centres from x = 49.92 to 2,148.00 um, about 10.56 um apart
     - Metal2
     - west to east in the hub's order of ``flow/hub_pin_order.txt``: phase stream A, phase stream B, the BIST
       bus, the spur records
   * - West
     - 97, centres from y = 53.76 to 1,329.72 um
     - Metal3
     - ``clk`` at y = 454.02 um, ``rst_n``, ``cfg_clk``, ``test_mode``, ``cfg_rst_n`` and the register port
       between y = 501 and 584 um, ``scan_en`` at 587.58 um, the scan ports spread along the edge next to
       their chains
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
and four phases of the grid against the block, and holds the static drop within the specification's limit
of 3% of the supply per rail. Feed your own drop analysis at the same crossings. A grid that is coarser
than 100 um is outside what the block was checked for.

The power figures come from ``make power`` with ``clk`` at 6.66 ns, on the routed layout at the typical
corner with the 150 MHz sign-off run's typical parasitics, and land in
``build/spd/checks_150/power/power.txt``. ``power.rst`` in the hand-off collects them with the sign-off
command's own figures and names the run of each. In release 1.5's power run the workload drew 35.35 mW
of standard-cell power, idle 10.9% and one lane 49.7% of that, and 96.6% of the flops sit behind a
clock gate. The sign-off command's own power run of the workload gave 36.48 mW in all, of which 3.27 mW
in the SRAMs. The drop fed at the TopMetal2 crossings was 0.102% on VDD and 0.080% on VSS.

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
     - 6.66 ns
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
     - 2.067
     - 1.315
     - 0.876
   * - ``clk``, early
     - 1.194
     - 0.759
     - 0.504
   * - ``cfg_clk``, late
     - 0.853
     - 0.540
     - 0.360
   * - ``cfg_clk``, early
     - 0.795
     - 0.492
     - 0.327

Your clock tree must allow for these latencies at the block's clock pins. The early figure of ``clk`` is
that of the SRAMs' clock pins, not of any register. Each SRAM is clocked from the trunk of its lane's tree,
ahead of the registers, so that its 5.2 ns read leaves room in the period (design review, S-2).

Modes
-----

Each mode's SDC sets case analysis on ``test_mode`` and ``scan_en`` as the table gives. ``mbist_en`` is
left free in every mode. It changes while ``clk`` runs, since a rise during a sweep aborts it, and it feeds
the memory hold-off register beside each lane's SRAMs through the BIST unit, so that path is timed with the
BIST bus budget at the grade's period. The ``mbist_en`` column gives its level while the mode runs.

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

The block meets these budgets in every mode at sign-off, with the slacks of the table under Parasitics.
Use those figures rather than the layout run's own report after the ECO
(``build/spd/10_eco/spd_corners.rpt``), because that report comes from the layout tool's extractor.

Scan chains
-----------

The block holds eight scan chains of muxed-D flops (sg13g2_sdfrbpq_1, and sg13g2_sdfrbpq_2 for 374 of
them), 7,117 flops in all. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. No lockup latch is
needed, because the register port runs on ``clk`` in test mode. The lengths are from the scan stitching of
the layout run (``build/spd/05_scan_stitch/spd.log``):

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
     - 889
     - 890
     - 889
     - 890
     - 890
     - 889
     - 890
     - 890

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
     - 60 ns (3 ``cfg_clk`` cycles, 9 ``clk`` cycles at 6.66 ns)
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
  only, in total and on the median net. The slow and fast files differ from it in the capacitance unit
  alone, as the sign-off command's own corner files do.
* The hand-off's slack and model comparisons were made at the 150 MHz grade's period only.
* Path exceptions with ``-through`` or ``-to`` are missing from the models, as described under Timing
  models. No other exception was looked for in the models.
* The model comparison leaves ``mbist_en`` out with the other mode ports. The ``func`` and ``mbist`` models
  carry its arcs, but they have not been compared with flat timing.
* ``make power`` does not record its commit. The hand-off ties its figures to the signed-off layout by
  the DEF's sha256 and to the grade by the core period, and the sign-off figures to the commits whose
  files equal the report's inputs.
* ``constraints/spd_common.sdc`` is not among the sign-off report's inputs. The hand-off covers it only
  through the views' stamp.
* The abstract of release 1.0 was read back in OpenROAD and matched its DEF in size, pins and pin shapes.
  That of this release, written by the same views session, was not read back. Routing a chip over it and
  joining its TopMetal1 straps from TopMetal2 has not been tried.
* No chip-level drop analysis with your grid has been made. The block's figure assumes the grid described
  under Power.

One-lane block
--------------

``spd_one_lane`` is delivered like ``spd``, with the same ports, modes, clocks, port budgets, supply scheme
and rules, under its own cell name: the LEF macro, the GDS top cell, the netlist module and every Liberty
cell are ``spd_one_lane``, so a chip cannot take one block for the other. ``make BLOCK=spd_one_lane
handoff`` collects its delivery into ``build/spd_one_lane/handoff/`` from its layout and its 150 MHz sign-off
report (``signoff/spd_one_lane_150.toml``), with its own manifest. The interface specification lists what
differs at the ports (section One-lane block).

Its outline is 1,633.92 x 1,031.94 um, with the origin at the south-west corner. The south pins keep the
hub's order of ``flow/hub_pin_order.txt``, but their positions are the block's own: a hub that abuts the
one-lane block is laid out against these pins, not against those of ``spd``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Order
   * - South
     - 199, centres from x = 49.92 to 1,584.00 um, about 7.75 um apart
     - Metal2
     - the hub's order, as for ``spd``
   * - West
     - 97, centres from y = 42.84 to 989.10 um
     - Metal3
     - ``clk`` at y = 206.22 um, ``cfg_rst_n``, ``cfg_clk``, ``test_mode`` and ``rst_n`` between y = 208 and
       218 um, the register port between y = 100 and 211 um, ``scan_en`` at 251.58 um, the scan ports
       spread along the edge next to their chains
   * - North, east
     - none
     -
     -

The supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps, north-south over the full height, 2.2 um wide
at a pitch of 75.6 um for each net, as in ``spd``, and you join them from TopMetal2 in the same way. The
LEF and ``pins.csv`` of its hand-off give the exact position of every pin and strap. The figures of its
sign-off, hand-off and power runs are in runs/, record 17.
