Design review
=============

The plan was reviewed against the requirements before the RTL was written, and a second set of cases was
worked through the plan afterwards. Each finding below was shown with a concrete failing case. The fix is in
the design specification or the interface specification, and the last
column names the bench run (``+test=NAME``) or flow run that exercises it. The status of each run is in the
README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Silent or independent low-level input gave zero or tiny products, a magnitude sum of zero and a
       coherence test that always passed, so every bin of both lanes left as a record.
     - high
     - A bin passes only when its magnitude sum is above the programmed floor. A zero product never counts as
       consistent.
     - ``silent`` (silent_zero and silent_noise cases, no record expected)
   * - DR-2
     - With overlapping steps, a lane was disabled before its last frame was transformed, and its records carried
       the next step's table index.
     - high
     - Steps run one after another. A lane stays enabled until its last record is in the record buffer, and it
       latches its table index and frame count at the step start.
     - ``sweep3`` (three offsets, every bin passing, ``spur_tready`` low for 4,000 cycles at a step boundary)
   * - DR-3
     - After reset the lane, SRAM and capture gates were closed, so a BIST march wrote nothing.
     - high
     - The registered ``mbist_en`` opens those gates.
     - ``mbist`` (march over all eight SRAMs straight after reset)
   * - DR-4
     - At one lane the core is narrower than a row of two SRAMs, and the one-lane power run becomes the full load.
     - high
     - Two lanes stay unless trial synthesis exceeds 1.5 times the planned cells.
     - trial synthesis record in runs/
   * - DR-5
     - Four mixer products, two interpolation products and the window products did not fit four slots of one
       multiplier.
     - medium
     - A second multiplier in each zoom unit takes the interpolation and the window.
     - ``workload`` (no input pair refused in steady state)
   * - DR-6
     - Signed multipliers read a fraction of 0xC000 as negative, so every bin passed.
     - medium
     - 17x17 signed multipliers with unsigned operands zero-extended, and a 48-bit compare.
     - ``fractions`` (0x7FFF, 0x8000, 0xC000, 0xFFFF against the model)
   * - DR-7
     - Dropping 13 bits of the product zeroed most noise-level bins.
     - medium
     - The product keeps ``rhe(X, 12)`` in 20 bits, derived from the bound of ``2**15`` on a transformed sample.
       The smallest non-zero level is stated.
     - ``levels`` (smallest case) and the model's self-checks
   * - DR-8
     - ``frame_cycles`` was defined on internal events, and a design that dropped frames would still meet it.
     - medium
     - Measured at the ports, with zero dropped frames and the programmed frame count in every record required.
     - ``workload``
   * - DR-9
     - The core reset fell after the port had seen the acknowledge, and the port returned ``cfg_ack`` during the
       core reset.
     - medium
     - The port's acknowledge path is also cleared by the core reset, synchronized into ``cfg_clk``.
     - ``resets`` (core reset in each cycle of a register transfer)
   * - DR-10
     - A register port reset held the phase streams off, and the hub's backlog never drained.
     - medium
     - ``tready`` follows the core reset only.
     - ``resets`` (register port reset during a sweep, records against the model)
   * - DR-11
     - ``mbist_en`` rising mid-transform switched A_BIST_EN during an access, and the average went on with lost
       accesses.
     - medium
     - A_BIST_EN from a second register stage, memory enables held low while delayed copies differ, and the sweep
       is aborted with a status bit.
     - ``mbist`` (``mbist_en`` raised in mid-transform)
   * - DR-12
     - The south band was too full after repair while the area above lane 1 was empty.
     - medium
     - The lane stack sits against the north edge and the south band is about 300 um.
     - placement density map in runs/
   * - DR-13
     - The first frame's consistency compared against stale bank contents.
     - low
     - The first frame writes a count of one for a non-zero product.
     - ``levels`` (threshold case: a clean tone with the threshold equal to the frame count)
   * - DR-14
     - A request held high after ``cfg_ack`` was served twice.
     - low
     - The port takes a new request only after it has seen ``cfg_req`` low.
     - ``regs`` (request held late)
   * - DR-15
     - The saturating branches cannot be reached within 4,096 frames.
     - low
     - The bound is derived in the design specification, and the branches are coverage exclusions.
     - the longer simulation (``make long-sim``)
   * - DR-16
     - The west edge count was wrong.
     - low
     - Corrected to 97 pins.
     - floorplan check of pin sides
   * - DR-17
     - A core reset between the port's ``cfg_ack`` cycle and the master's sampling edge cleared ``cfg_ack``. The
       master kept ``cfg_req`` high while the port waited for it to fall, so the port hung until its own reset.
     - medium
     - The core reset, synchronized into ``cfg_clk``, also clears the port's request level and its wait-for-low
       state. A request still held after the reset is captured again and served once.
     - ``resets`` (core reset in each cycle of a register transfer)
   * - DR-18
     - The hub presented the two streams' samples in different cycles. After a reset release one stream's sample
       was dropped and the other accepted, so every later pair was one sample apart.
     - medium
     - The hub presents both samples of an instant in the same cycle, and the input stage accepts both or neither
       with one common ready.
     - ``resets`` (core reset in mid-traffic, records against the model) and ``workload``
   * - DR-19
     - In scan capture the register port's flops run from ``clk`` through the mux, but no mode timed them there,
       so hold between the two domains was unchecked.
     - medium
     - A ``capture`` mode (``test_mode`` 1, ``scan_en`` 0, both domains on ``clk`` at 40 ns) is timed for setup
       and hold at both corners without the functional crossing exceptions.
     - sign-off timing, mode ``capture``
   * - DR-20
     - A register port reset at the clock edge where the core performs a write cleared the held address and data
       bits while the core sampled them, so the core could write a wrong value or another register.
     - medium
     - The held address, write flag and write data have no reset and change only when a new request is captured.
     - ``resets`` (register port reset during a write)

Hand-over findings
------------------

A read of the signed-off project as a whole found the faults below in its checks and deliverables, not in the
design's function. Each was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Shown by
   * - R-1
     - The gating and operand-load rules of the design specification were checked by nothing. The mutants
       that survive the bench are mostly clock-gate enables, whose only effect is power, and the draw of
       ``--seed 2`` misses the control bar.
     - The rules stand as concurrent assertions in the units, beside the gates and operand registers, and are
       evaluated in every bench run. Synthesis ignores them (the netlist is unchanged) and the equivalence
       check passes.
     - ``make mutant-replay`` (each power-only survivor of three draws fires its assertion); the draws are in
       the verification notes, section Mutants
   * - R-2
     - The size was given as synthesized cells against the first plan's estimate, which counts placed cells.
     - The design specification gives the placed standard cells of the routed block by kind and by unit,
       section Size.
     - ``make cell-count``
   * - R-3
     - The power check fell back to the placed layout, or to estimated parasitics, when the routed layout or
       its extraction was missing, and could still pass.
     - ``make power`` fails without the routed DEF and the sign-off extraction of exactly that DEF. The
       placed estimate has its own target, which never passes.
     - ``make power-selftest``
   * - R-4
     - The README's picture was overdrawn by routing, so the memories and units could not be read.
     - A floorplan picture without routing, with the memories named by lane and role, the cells coloured by
       unit and the pins by interface.
     - ``make floorplan-picture``
   * - R-5
     - The floorplan sized the core from each netlist's area, so a later netlist would move the outline and
       the pins.
     - The core is fixed at the frozen figures in the floorplan settings, and the check holds it there.
     - ``make check-floorplan``, ``make check-floorplan-selftest``

   * - R-6
     - The timing models covered ``func`` only, although ``mbist`` runs at 133 MHz across the hub's BIST
       bus and the chip must close it from the block's views.
     - A model of every mode at every corner, each written in a session with one corner and one mode loaded,
       compared with flat timing at the ports.
     - ``make handoff`` (``model_comparison.rst``)
   * - R-7
     - The three SPEF files were equal, while sign-off times the slow corner with maximum and the fast one
       with minimum RC. They were also extracted from the database, which holds the platform's via
       resistance, about a quarter of the resistance that sign-off extracts.
     - One extraction of the final DEF with the technology's via resistance, written with the capacitance
       scale of each sign-off corner. The layout tool's own extractor gave 1.7% more capacitance than the
       sign-off extraction, so the extraction runs in OpenROAD, whose result equals it.
     - ``make handoff`` (``slack_comparison.rst``, bar 2% of the period)
   * - R-8
     - Nothing collected the delivery or tied it to the layout that sign-off judged.
     - ``make handoff`` collects views, constraints, pins and power figures with a manifest, and fails on a
       missing file, a verdict other than PASS or another layout.
     - ``make handoff-selftest``

Speed-grade findings
--------------------

The 133 MHz release's sign-off report, read for a grade at 6.66 ns, gave the findings below. Each was fixed
where its cause lay, or left with its figure. The runs are in runs/, record 09 (attempts A to D).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Shown by
   * - S-1
     - The worst path, ``cross_word`` through the magnitude and saturating add into ``u_acc_mag``
       ``A_DIN[35]``, carried two delay cells (1.33 ns) of the SRAM's data-input hold repair, placed on the
       pin that it shares with short paths.
     - The accumulate unit registers its updated words before the SRAMs, and the transform announces a bin
       every other cycle, so that a write three cycles after its read keeps to its own cycle (design
       specification, Accumulate unit). The consistency test uses a mask of the term's adjacent octants.
     - Record 09, attempt C: no accumulator SRAM data input below 1.2 ns, the new registers at +0.664 ns;
       assertion ``read_apart_from_write`` in every bench run
   * - S-2
     - The SRAMs were clocked with their capture registers, 5.2 ns of access left little of the period, and
       every SRAM data input needed hold repair. In attempt B the same repair made the transform's write of
       a rounded product into ``u_frame_ping`` ``A_DIN[61]`` miss by 0.223 ns.
     - The clock-tree stage hangs each memory gate on its lane's trunk, about 0.6 ns earlier at the slow
       corner, and takes out the buffer behind it.
     - Record 09, attempts B and C: hold at the tree -0.699 to -0.061 ns, delay cells 891 to 149, detailed
       route -0.223 to +0.651 ns
   * - S-3
     - ``u_coherence.amag`` from ``cross_word`` (19 endpoints below 1.0 ns at 7.52 ns).
     - The cross bank is read one cycle earlier, and ``amag`` takes two cycles.
     - Record 09, attempt C: +1.004 ns
   * - S-4
     - ``u_cmul.ir_q`` from ``a_im_q`` (14 endpoints).
     - Each product is formed as two partial products, added in the last stage.
     - Record 09, attempt C: partial products at +0.525 ns
   * - S-5
     - ``u_fft.top_q`` and ``u_cmul.a_re_q`` from ``engine_sel``.
     - None in the RTL: the flow at 6.66 ns buffers the select.
     - Record 09, attempt C: +0.498 and +0.615 ns
   * - S-6
     - The frame SRAM read path, ``ping_word`` from ``u_frame_ping`` ``A_DOUT`` (+0.854 ns at 7.52 ns).
     - The earlier SRAM clock of S-2. Capture registers at the ``A_DOUT`` pins were not needed.
     - Record 09, attempt C: read words at +0.628 ns
   * - S-7
     - The router's extractor read the first 150 MHz layout 0.48 ns better than sign-off, so the ECO did
       not see the paths that sign-off sees.
     - The ECO times the routed layout on an OpenROAD extraction of its DEF, made as sign-off makes it.
     - Record 09, attempt D: +0.177 ns before the ECO against sign-off's +0.174 ns
   * - S-8
     - Guided placement costs about 15% wire length, and lane 0's channel keeps global-route edges over
       their derated capacity.
     - Open: the channels were not changed. All such edges have free raw tracks, and detailed routing ends
       without violations.
     - Record 09, attempts A to C (26, 16 edges)

Spare-cell and metal-only-change findings
-----------------------------------------

The plan for spare cells and a metal-only change was reviewed before the work, by reading, against the
requirements and release 1.1 (E-1 to E-4). The other findings came from the review of release 1.1 (F) and
from the base's and the change's own runs (B and M), records 11 and 12 in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Shown by
   * - E-1
     - Changing ``rtl/``, the model and the bench in place and pointing both grades' configurations at the
       changed layout would leave nothing that signs off the base, whose netlist lacks ``BAND``.
     - The base's RTL, scripts, model and bench stay frozen. The change is a patch set in ``eco/`` that make
       applies to a copy, and each grade has a configuration of the changed layout (``spd_eco``,
       ``spd_150_eco``) with its locked limits, a ``[frozen]`` table and goals of its own.
     - The release run signs off all four configurations from a clean checkout
   * - E-2
     - A metal-only change can add no cell, so the flow's antenna repair (diodes, with fillers taken out and
       put back) and hold repair would break the base layers.
     - The spare groups hold diodes, buffers and delay cells. The change's stage calls no filler, placement,
       antenna or timing repair, and fails if any cell differs from the base.
     - ``frozen`` (base layers kept) and ``antenna`` on the changed layout
   * - E-3
     - A ``BAND`` word among the settings would move every later word of the locked case files.
     - The ECO's cases carry ``BAND`` in a file of their own (``NAME.band.hex``), 128 where none is given.
     - ``lock``, and ``make eco-model`` regenerating every locked case byte for byte
   * - E-4
     - A spare flop of the register port's group on the wrong clock and reset pair would split the scan
       segment of the ``cfg_clk`` flops.
     - Every spare flop takes ``clk`` and the core reset (design specification, Spare cells).
     - ``crossings`` and the scan shift check, on the base and the changed layout
   * - F-1
     - The mutant draws of ``--seed 2`` and ``--seed 3`` miss their bars on the 1.1 RTL.
     - Each survivor was run through all twelve runs with every output traced. None changes a port under the
       inputs that the interface specification allows, and a bench check inside the block, which would
       catch the power-only survivors, is refused by the sign-off command. They stay listed with reasons
       (verification notes, section Mutants).
     - ``signoff run ... --only mutants --seed 2`` and ``--seed 3`` on the base's RTL
   * - F-2
     - The hand-off's slow-corner hold on the delivered parasitics read up to 0.083 ns below sign-off's in
       shift and capture.
     - The cause was the timer: the router's timer takes an output delay's reference register pin at its
       late clock arrival on hold paths, sign-off's OpenROAD at its early one. The hand-off's slack sessions
       now run in OpenROAD.
     - All 24 hand-off figures equal sign-off's on the base layout
   * - F-3
     - Record 10 said that the draws of seeds 2 and 3 were not run on the 1.1 RTL, though a later commit
       ran them.
     - Record 10 now says so.
     - runs/, record 10
   * - B-1
     - The worst path of release 1.1 at 6.66 ns (+0.169 ns) ran from the BIST unit's enable copies through
       the combined hold-off to all eight SRAM enables, through an inverter left by repair.
     - Each lane registers the hold-off beside its memories, a cycle ahead, on the free-running clock.
     - Assertion ``hold_next_leads_hold``; record 11, the path is gone from the worst list
   * - B-2
     - The repair on the routed layout locked every cell first, so it could size none and left -0.417 ns.
     - The cells are locked only around the legalization.
     - Record 11: -0.417 to -0.029 ns at sign-off
   * - B-3
     - An SRAM output pin takes only a small load, so its first buffer stays weak, and a capture register far
       away missed setup behind it (``cross_word[1]``, -0.029 ns).
     - A strong buffer follows each weak buffer behind an SRAM output that spans over 150 um.
     - Record 11: +0.108 ns at sign-off
   * - B-4
     - The register port group's spare flops took the raw ``rst_n`` from a reset synchronizer's flop, and
       ``crossings`` took them for synchronizer first stages.
     - Spare flops take their reset from a core flop other than the synchronizers'.
     - ``crossings`` passes on the base
   * - B-5
     - With the memory gates hung on it, lane 1's clock trunk drove nine loads, over the library's fanout
       limit of eight.
     - Where a trunk would pass the limit, a buffer takes over its memory gates.
     - ``electrical``, 37 of 37 items on the base (record 11, run 6)
   * - B-6
     - The project's scan shift check counted the 92 spare flops, which stay off the chains, as scan flops
       that no chain reaches, and failed every layout with spares.
     - The check reports spare flops apart and still fails on any other flop off the chains.
     - ``make scan-shift`` on the base and the changed layout; ``make scan-shift-selftest``
   * - M-1
     - The first mappings strayed: cells of one lane's test took spares of the other lane, and the test's
       gates alternated between groups 300 um apart.
     - Each patch cell gets a home (a lane, or the register file's side) from the ports it drives, takes
       spares only from the groups nearest its home's ports, and nets into a lane get a buffer at the
       register file. The coherence test holds three spare groups a lane, with more NAND2 gates.
     - Record 12, attempts 1 to 4
   * - M-2
     - Masking the bin at the input of ``valid[6]`` put a gate on the coherence test's stall path, the
       slowest in the lane.
     - The mask takes the place of ``valid[5]`` at the one gate that feeds ``valid[6]`` alone, off that
       path, and the band test is made a stage ahead from ``bin[4]``.
     - Record 12
   * - M-3
     - ``latch_enable`` fed its eight patch multiplexers with its two frozen loads, over the fanout limit of
       eight.
     - A frozen net that would pass the limit feeds the patch through a buffer.
     - ``electrical`` on the changed layout
   * - M-4
     - On the final base, lane 1's band test drew on spare groups 560 um apart, and frozen and spare X1
       drivers on 100 to 160 fF left it 0.725 ns short of 6.66 ns.
     - Each patch net over 200 um gets a free spare buffer within 80 um of its driver.
     - Record 12, attempt 8: +0.080 ns in the change's own check; sign-off in record 13

Power-spin findings
-------------------

The plan for release 1.3 (the band mask in the RTL and the workload power recovered) was reviewed by
reading before the work, against the requirements, release 1.2 and its power breakdown at 133 MHz (P-1 to
P-5). The other findings came from that breakdown and from the spin's own runs (Z), records 14 and 15 in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Shown by
   * - P-1
     - The zoom unit's multiplier pipelines, ``pipe``, ``decim_pipe``, ``mixer_a`` and both integrators load
       in every cycle while pairs stream (about 5.2 of the units' 11.2 mW of flop power), so gating the
       other groups saves about 4.3 mW at 133 MHz, short of a 13% goal.
     - The power goal is 8% below release 1.2 at each grade (43.4 and 38.5 mW). A goal missed after three
       recorded attempts would be left open in ``signoff/pending``.
     - Sign-off ``power`` and ``goals`` at both grades; the breakdown before and after in record 14
   * - P-2
     - A group gate enabled by its load term alone misses the synchronous ``step_clear`` of ``integ``,
       ``delay``, ``phase``, ``decim_count`` and the window control, because inputs stop before a step
       boundary, so every later step would be wrong.
     - Each group's enable is its load term OR its clear term. The step settings sit behind a gate opened
       by ``step_start``. Each group has the assertion that its work finds its gate and the unit's gate open.
     - The locked bench's sweep3, band_step and decim runs; mutant replay cases
       ``zoom_comb_step_clear_dropped`` and ``zoom_integ_step_clear_dropped``
   * - P-3
     - Stopping the spare flops' clock would break the ECO stage, which maps patch flops onto spare flops
       and never rewires a clock.
     - The spare flops stay balanced sinks on the core clock. Their power is recorded.
     - Spare plan in the design specification; record 14
   * - P-4
     - A spare flop on the core clock that took the register port's reset would be released asynchronously
       to its clock.
     - Every spare flop takes the synchronized core reset, the register port's group too.
     - ``make spare-resets``; ``crossings``
   * - P-5
     - An idle target below release 1.2 did not follow from the breakdown, since the hold-off registers take
       0.01 mW, the spare flops stay clocked, and cloned gates leave the trunk above them running.
     - Idle is held at release 1.2's 4.6 mW at 6.66 ns at most. The hold-off registers stay on the free
       clock.
     - The own power check's idle run on the routed netlist at both grades
   * - Z-1
     - The zoom units took 14.6 mW of release 1.2's 41.85 mW at 133 MHz. Their one gate stays open while any
       pair is in flight, so it passed every clock edge of the streaming window to 915 flops, most of which
       load once in four cycles or once a decimated sample.
     - Fifteen group gates below the unit's gate, each enabled by its group's load OR clear term; the step
       settings behind a gate opened by ``step_start`` (design specification, section Clock gating).
     - Record 14: the units 14.55 to 11.26 mW at 133 MHz, 47.8% of their flop edges removed (none before);
       the assertions ``group_clock_follows_work`` and ``group_work_finds_gate_open`` in every bench run
   * - Z-2
     - The clock tree took 9.1 mW (21.8%) at 133 MHz, and the tree's trunk above the gates runs in every
       cycle.
     - Partly: the leaf buffers behind the new group gates stop with them (tree 8.79 to 7.38 mW). Placing
       gates by their loads was not done, since both goals were met.
     - Record 14, tables after the changes; open item in the README
   * - Z-3
     - Eight spare flops of release 1.2 (the input stage's group and lane 0's first group) took the
       tied-off reset of a neighbour without reset.
     - The spare stage traces the core reset's nets from the synchronizer and picks the nearest flop on one
       of them.
     - ``make spare-resets``: 92 of 92 on the core reset; it lists the eight on release 1.2's layout
   * - Z-4
     - The coherence test's spare groups were placed by k-means over all of its cells, up to 560 um from the
       pipeline registers that a change of the record rule uses, and the band mask met 6.66 ns by 0.080 ns.
     - The groups are placed by k-means over the unit's flops.
     - The spare plan in the design specification. No change was mapped onto the new groups, so their
       margin is not measured.
   * - Z-5
     - ``model.write_register`` masked a written word before it limited it (0x25 to ``OFFSETS`` gave 5, the
       RTL and the interface specification give 16).
     - The model limits the whole 32-bit word.
     - ``test_register_limit_compares_whole_word``, ten of whose cases fail on the old function
   * - Z-6
     - The base's hold slack fell from +0.093 ns (release 1.1) to +0.055 ns (release 1.2).
     - None needed. Release 1.2's worst hold path ran from ``scan_in[7]`` to the first flop of its chain,
       ``g_lane[1].u_lane.u_cmul.ri_lo_q[1]`` (SCD), behind the lane and engine gates. The port's delay is
       referred to a flop behind a capture gate, clocked 0.08 ns earlier, and the flow repairs hold to a
       margin of 0.03 ns, so the path ended near that margin. It is not a defect.
     - On the release 1.3 layout the worst hold is +0.094 ns at the fast corner, a scan link from
       ``g_lane[1].u_lane.u_coherence.count[3][4]`` to ``g_lane[1].u_lane.mag_word[56]`` (SCD), and every
       ``scan_in`` port has +0.099 ns or more (record 15)
   * - Z-7
     - With a random start state in place of unknowns, the locked bench's ``one_lane`` and ``sweep3`` runs
       pass when the integrators' enable lacks ``step_clear``. In four states they fail only because the
       integrators then stay unknown from power-up.
     - None in the bench, which is locked. The assertion ``group_work_finds_gate_open`` catches it in every
       run.
     - Mutant replay case ``zoom_integ_step_clear_dropped``

One-lane block findings
-----------------------

The plan for release 1.4 (the one-lane block beside the two-lane block) was reviewed by reading before the
work, against the requirements, release 1.3's synthesis, records 14 and 15, and the plan (D-1 to D-5). The
other findings came from the review of release 1.3 and from the work's own runs (L), records 16 and 17 in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Shown by
   * - D-1
     - Neither two-lane arrangement fits the one-lane outline. Two SRAMs side by side leave about 70 um of
       width for every wire between the south band and the row pair's channel, and two facing pairs with
       the two-lane channels take the whole core height.
     - One column of two facing pairs against the east edge, with 150 um channels that hold the SRAM input
       and capture registers, and the engine, multiplier, accumulate unit, coherence test and BIST unit in
       a strip beside the column. The design specification derives the vertical budget and the regions.
     - Record 16: three trial placements judged by global route and placed timing, the last with 10 edges
       over derated capacity and none over raw capacity; the floorplan check at 52%; the ``die_area_um2``
       goal
   * - D-2
     - With the two-lane gating, one lane's idle would come to about 16% of its full load, since lane 1
       and its zoom unit hold only 5 of the free-clocked flops.
     - At one lane the input stage, register file, sequencer, record arbiter and BIST unit gate their
       flops (``IDLE_GATES``), leaving 19 of 4,146 flops on the free-running clock, and each clock gate is
       placed at the centre of its registers before the tree is built.
     - The power estimate of the first guided placement (idle 5.4%, no tree yet) and the power check of
       the routed block at both grades (record 17)
   * - D-3
     - At one lane a BIST read of select 4 to 7 gave no ``mbist_rvalid`` and kept the last word.
     - An absent-memory flag travels with the read select and loads zero. It is constant at two lanes.
     - Bench task ``bist_absent`` in the ``mbist`` run at one lane: a read of each memory followed by each
       absent one, checking the word and the ``mbist_rvalid`` cycle. It fails on a BIST unit that drops
       the read (21 errors) or keeps the old word (20 errors).
   * - D-4
     - The plan said the same hub abuts either block, but the south pins of the two blocks line up only at
       the first pin.
     - The pin order is shared and the positions are each block's own. The integration notes give each
       block's pin table.
     - ``make check-floorplan`` checks the hub's order on both blocks; the integration notes
   * - D-5
     - The work's RTL changes reach the two-lane netlist, so release 1.3's layout could not survive unseen.
     - Logic that only the one-lane block needs is switched by the lane count and constant at two lanes.
       The record arbiter's index at two lanes keeps release 1.3's form, with the reason and an assertion
       (``grant_names_lane``) beside it, since the in-range rewrite changed the netlist.
     - The two-lane netlist is byte for byte release 1.3's (sha256 ``32d2bcec...``), equivalence proves it
       equal to release 1.3's RTL, and its routed DEF is release 1.3's (sha256 ``79607c82...``)
   * - L-1
     - On release 1.2's RTL the mutant draws of ``--seed 2`` and ``--seed 3`` missed their bars, and most
       of their survivors change only power, which only RTL assertions caught.
     - A gate watch in plain procedural code (``tb/spd_gate_watch.sv``) counts gated clock edges in quiet
       windows, products without a load and SRAM reads without a write between. It is bound in the
       simulator on the RTL and on netlists, since the sign-off bench may not look inside the block.
     - ``make gate-watch``, ``gate-watch-netlist`` and ``gate-watch-replay``, which needs the watch to fail
       every power-only survivor's patch with the assertions off. The draws are in record 17.
   * - L-2
     - The default draw's survivor, bit 23 of lane 1's first comb delay inverted, changed no record.
     - It is reached only at a decimation of 17 or more, where the output keeps bit 24 of the comb, and no
       case ran lane 1 there. The ``decim`` run adds a pair of offsets at R = 17.
     - Case ``decim17_pair``: the mutated lane gives 248 record errors; ``scripts/comb_delay_case.py``
       replays every case through the model with the bit inverted
   * - L-3
     - Design review Z-7: the bench did not see the integrators' enable lose ``step_clear``.
     - A restart case in the ``sweep3`` run measures one offset in 16 steps (8 at two lanes) with the same
       input, and compares every step's records with the model.
     - The mutated RTL without assertions fails ``sweep3`` at both lane counts, from zero and random start
       states. Each step fails with a probability of about 0.2 to 0.5, so a run can still miss it, at a
       rate of about 1 to 3%.
   * - L-4
     - Synthesis reads the crossing bounds and the register port's clock mux arc with names that match
       nothing (SDC-002).
     - None: synthesis names the kept units' cells with a slash, and times those crossings tighter than
       the bounds, which costs area at most. The reason stands in the synthesis script. Layout and sign-off
       apply the bounds.
     - The two-lane netlist unchanged; sign-off's ``exceptions`` check on both blocks
   * - L-5
     - The new grant check failed the four-state run, since the grant is unknown until the first record.
     - It fails only on a known grant out of range.
     - ``make four-state`` on both blocks
   * - L-6
     - The register port's held-word gate runs in every ``cfg_clk`` cycle between requests and was missing
       from the clock-gating table.
     - Listed in the design specification's table. The gate watch allows it by name.
     - ``make gate-watch``
   * - L-7
     - Global placement leaves each clock gate by its enable logic, a median of 123 um from the centre of
       its registers and up to 603 um (the one-lane trial placement).
     - At one lane the tree stage first moves each gate of registers to their centre and legalizes.
     - Record 17: setup slack after the tree rose from +0.651 to +0.935 ns on the same placement
   * - L-8
     - Dropping ``record_ready`` from the one-lane record arbiter's gate enable passes every bench run.
     - None, because the term is needed. An abort that reaches the lane in the first cycle of a hand-over,
       with nothing held, clears ``record_valid`` as ``record_ready`` rises. Without the term the gate then
       stays closed, and ``record_ready`` and a slot gate's enable stay high until the next record, which is
       taken a cycle early. No bench run aborts in that cycle.
     - ``make records-proof``: the arbiter's ports differ from reset (``record_ready``, two cycles after a one-cycle offer).
       ``make BLOCK=spd_one_lane records-abort``: the next sweep's records leave a cycle early, and the
       record hand-over watch fails the copy without the term.

Lane engine gating findings
---------------------------

The plan for release 1.5 (the lane engine's units gated on their own work, and the clock tree behind the
gates) was reviewed by reading before the work, against the requirements, release 1.4's RTL, its clock tree
settings and records 14, 17 and 18 (G-1 to G-3). The other findings came from the work's own runs (E),
record 19 in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Shown by
   * - G-1
     - The plan put the lane's frame-word capture registers and the frame buffers' address and write
       registers behind the gate of the unit that loads them, but none of them has one loader. The capture
       registers take every BIST read, the address register also loads on the zoom unit's writes, and the
       accumulator banks' addresses are shared by the accumulate unit and the coherence test.
     - The item was dropped. The capture gates and the lane's address, write and ``zoom_word`` registers
       stay on the lane clock.
     - The locked bench's ``mbist``, ``workload``, sweep and ``decim`` runs, and sign-off ``bench`` and
       ``gatesim`` on both blocks
   * - G-2
     - The plan derived sinks per leaf buffer from drive, slew and skew, but the library's fanout limit of
       8, which sign-off holds on clock nets, already sets the cluster size.
     - The cluster size stays 8. Only the diameter and the leaf cell are derived (``make clock-cluster``,
       design specification, Clock tree clusters).
     - Sign-off ``electrical`` and ``clocks``; buffers per sink, tree power, skew and insertion delay before
       and after in record 19
   * - G-3
     - Enabling the multiplier's product stages by its load would break the butterfly's slot timing, and a
       gate enabled from ``mul_load`` would put the coherence test's ``valid[3]`` on a gate's early clock.
     - The operand registers stay as they are. The product stages were tried behind gates enabled by the
       load registered once and twice, and then taken out again (E-3).
     - Record 19, trials A and D
   * - E-1
     - The gate watch counted the transform's multiplier loads on the transform's own clock, which now
       stops between transforms, so the last loads of one transform crowded the first of the next (six
       faults in the ``workload`` run on correct RTL).
     - The watch counts them on the engine clock.
     - ``make gate-watch`` on both blocks
   * - E-2
     - With the product stages behind their own gates, a multiplier operand loaded in every cycle no longer
       changed the product outside the load's slots, so ``product_follows_load`` missed it.
     - A third assertion, ``operands_follow_load``, and a watch rule on the held operands.
     - ``make mutant-replay`` and ``make gate-watch-replay`` (``multiplier_load_stuck_high.patch``)
   * - E-3
     - The stage gates made a fourth gate level below the lane gate. The tree builder balances every sink
       against the deepest branch, so the free-running sinks were delayed with more buffers on the ungated
       tree, and idle power rose above release 1.4's. The stage-to-stage path of the multiplier also ran
       between two gated subtrees, 0.225 ns apart at one lane.
     - The stage gates were taken out. The saving of the unit gates alone meets every power goal.
     - Record 19: idle power at one lane 2.042 mW with the stage gates and 1.775 mW without, on the same
       tree settings
   * - E-4
     - The first derivation took the widest cluster within the skew share (220 um) and the smallest leaf
       that held the slew there (``sg13g2_buf_8``). It filled the clusters but raised the tree's power by
       0.55 mW at one lane and 1.5 mW at two lanes.
     - The derivation takes the smallest leaf that holds the slew first, at the widest cluster where it
       still does: ``sg13g2_buf_4`` at 160 um.
     - ``make clock-cluster``; record 19, trials B and C
   * - E-5
     - The netlist watch's self-test could not find the gate cell in a synthesized netlist, which writes a
       cell's pins on separate lines.
     - The self-test edits the cell's whole instance.
     - ``make gate-watch-netlist-selftest`` on both blocks' synthesized netlists
   * - E-6
     - The seed-3 draw on ``spd`` left one power-only survivor with no replay patch: the transform's
       ``product_im`` loaded in every slot, which nothing reads in the butterfly passes.
     - A watch rule that the product register changes only at an edge that ends slot 2 or 3, with a patch
       and ``make gate-watch-product-selftest``.
     - ``make gate-watch-replay`` on both blocks
   * - E-7
     - Every trial raised the two-lane block's idle power a little above release 1.4's 3.814 mW; the best,
       trial D, reaches 3.870 mW at 6.66 ns. The ungated part of its tree takes 2.053 mW against 2.002 mW,
       with ``sg13g2_buf_4`` leaves on the sparse clusters of free-running sinks. The trials' idle figures
       spread over 0.5 mW with the tree alone.
     - Open. The idle share stays within the specification (10.9% at 6.66 ns). The shared units' idle gates,
       which the one-lane block has and the two-lane block switches off, would remove about 0.9 mW of idle
       flops; they were left off at two lanes, as in release 1.4, for lack of time to verify them there.
     - Record 19, trials A to F; record 20

Clock tree balance findings
---------------------------

The plan for release 1.6 (the clock trees balanced across the gate levels) was reviewed by reading before
the work, against the requirements, release 1.5's flow, the clock report and records 17 to 20 (K-1 to
K-5). The other findings came from the work's own runs (T), record 21 in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Shown by
   * - K-1
     - The one-lane targets sat on release 1.5's own figures, and both blocks share the tree settings, so a
       fix aimed at two lanes would rebuild the one-lane block too.
     - The one-lane block keeps release 1.5's layout unless the cause is found there too. The steps that
       the cause at two lanes needs are set for the two-lane block alone, and the trunk sizing keeps the
       one-lane block's ``sg13g2_buf_16``.
     - The one-lane routed DEF's hash against release 1.5's
   * - K-2
     - Release 1.4's figures came from the flow's extraction, and the clock report fell back to it
       without a sign-off run on the same DEF.
     - ``make clock-report`` takes sign-off's extraction unless ``CLOCK_EXTRACTION`` asks for another,
       names it, and fails without it. Release 1.4 and 1.5 were measured again on it.
     - ``make clock-report-selftest``; the parasitics line of every report in record 21
   * - K-3
     - Shortening the lanes' branches moves the SRAMs' input registers but not the SRAMs, so hold into the
       SRAMs could need repair again.
     - The clock report gives each SRAM's clock against its input and output registers and counts the
       delay cells on its inputs.
     - Record 21's memory figures; trial D was rejected on them
   * - K-4
     - Balancing by delaying the free-running sinks adds buffers that idle never stops.
     - The spread is met by sizing the trunk drivers and routing the upper nets on Metal4 and Metal5, and the
       ungated buffers are sized down where every sink keeps its arrival.
     - The ungated tree's buffers and power in record 21; the project's idle power
   * - K-5
     - The clock report judged slew against the slow library's limit, which no clock pin nears.
     - The report gives the typical corner's worst clock-pin slew against sign-off's 150 ps and names
       sign-off's ``clocks`` and ``electrical`` checks as the judges.
     - Sign-off ``clocks`` and ``electrical`` at 6.66 ns on every measured trial and at both grades in the
       release run (record 22)
   * - T-1
     - The memory gates hung on each lane trunk after the tree add wire to both SRAM columns, and the
       builder had sized the trunk's driver for its own branch. Lane 0's ``sg13g2_buf_2`` drove 0.229 pF
       with a 0.73 ns slew, and every register behind it came up to 0.6 ns late. The third gate level
       was not the cause: the registers behind three gates spread over 0.087 ns.
     - Each trunk's driver takes the tree cell that gives the lane's latest register the earliest clock.
     - Record 21, release 1.5's table by gate level and trials A and B
   * - T-2
     - With the gates at their registers' centre, a gate's enable cell stays by its inputs. A lane gate's
       ``sg13g2_nand4_1`` drove 77 fF of wire with a 1.41 ns slew and gave the worst setup at 6.66 ns, from
       the reset synchronizer, once the tree's upper nets ran on Metal4 and Metal5.
     - Each enable cell that drives only its gate moves beside it with the gate, before the tree.
     - Record 21, trials B and C
   * - T-3
     - The builder's tree moves by up to 0.17 ns of latency with small changes of the placement around
       the gates, such as the moved enable cells. Trial C's tree came out 0.056 ns later than B's, and its
       latest arrival (2.746 ns) and spread (0.468 ns) miss their targets by about that much.
     - Open. Moving the enable cells after the tree kept B's tree (trial J, latest 2.690 ns), but its
       spread (0.454 ns), setup at 6.66 ns (+0.121 ns) and ungated tree (2.049 mW) missed instead, so
       release 1.6 takes trial C.
     - Record 21, trials C, H, I and J
   * - T-4
     - A buffer of their own for the memory gates unloads the trunk, but clocks the SRAMs later, and hold
       repair then put 384 delay cells on their inputs against 337.
     - Not taken. The memory gates stay on the trunk.
     - Record 21, trial D
   * - T-5
     - Routing the upper nets on Metal4 and Metal5 makes the free-running branches faster, and the builder
       balances them with larger buffers: the ungated tree rose from 2.026 to 2.241 mW.
     - The buffers before the gates are sized down where every sink below keeps its arrival within 10 ps
       and its slew within 150 ps. The ungated tree came to 1.825 mW and idle power at 6.66 ns to 3.661 mW,
       below release 1.4's 3.814 mW, which closes E-7.
     - Record 21, trials B, C and J; the project's idle power
   * - T-6
     - With the first trunk sizing, the repair after the tree moved the first buffer behind four SRAM
       outputs far toward its loads, and sign-off's ``electrical`` check failed on their load (up to 91 fF
       against 64 fF).
     - No step of the flow prevents it. It did not come back in trials B to J, and sign-off's
       ``electrical`` check judges it in every release run.
     - Sign-off ``electrical`` in record 21, trials A to J
