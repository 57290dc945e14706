Verification
============

The block is verified against the design and interface specifications by a self-checking testbench, a
bit-exact reference model in Python, and the sign-off command's function checks (bench, gate-level
simulation, coverage and mutants). The bench was written from the specifications by someone other than the
RTL's authors. The reference model writes the stimulus and the expected records of every case into
``tests/cases/``, and the bench compares each lane's records, in bin order, with them.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - both lanes at R = 8 with a sustained input; prints ``FIGURE frame_cycles N`` measured at the ports; no
       dropped frame over the register port, the programmed frame count in every record, no input pair refused
   * - ``idle``
     - no valid input, with and without a sweep waiting: no records, ``tready`` high and equal on both streams
   * - ``one_lane``
     - one offset at R = 8, only table index 0 appears
   * - ``regs``
     - reset values at all 256 addresses, widths and limits, read-only and write-one-to-clear bits, requests held
       late, and register accesses in test mode with ``cfg_clk`` stopped
   * - ``resets``, ``resets`` with another seed
     - each reset alone and both together in every cycle of a register write, each reset in mid-traffic, a core
       reset with records waiting, a register port reset during a sweep with exact records, an access in the
       first cycle after each reset, the minimum reset lengths from power-up, and ``spur_tvalid`` and
       ``spur_tlast`` low after a core reset
   * - ``sweep3``
     - three offsets on two lanes with every bin passing (768 records), ``spur_tready`` low for 4,000 cycles at the
       step boundary, settings rewritten during a step, ``ABORT`` with records waiting
   * - ``silent``
     - zero input and low-level independent noise: no records
   * - ``fractions``
     - fractions 0x7FFF, 0x8000, 0xC000 and 0xFFFF
   * - ``levels``
     - a bin at the smallest non-zero product level, and a clean tone with the threshold equal to the frame count
   * - ``mbist``
     - a march over all eight SRAMs straight after reset with no sweep programmed, the read latency, accesses in
       the hold window ignored, ``mbist_en`` raised in mid-transform
   * - ``decim``
     - decimation 64 and 13, with lone single-stream samples

All twelve runs take about 5 s in Verilator together. ``make long-sim`` runs a 4,096-frame average
(8,388,608 input pairs, 33.6 million cycles) outside CI and compares its records with the model. It passed
in 231 s of simulation.

Coverage
--------

Lines and branches are counted by the sign-off command over all runs. The saturating branches of the
accumulate unit, the 20-bit product limit, the 16-bit butterfly limit and the saturation of the dropped-frame
counter are excluded, each with its derivation in ``signoff/spd.toml``. With the exclusions, the whole
sign-off runs up to release 1.2 gave 100% of lines and branches. On release 1.3's RTL they give 100% of lines
and 99.8% of branches (runs/, record 15). The branch missed is the hold branch of the zoom unit's
``decim_count`` (``else if (start)`` without a load), which its group gate no longer clocks, since the gate
opens only for ``start`` or ``step_clear``.

The 150 MHz grade
-----------------

The grade's configuration runs the same bench at 6.66 ns (``design_150.json``). On the RTL of commit
``17bb0c8``, ``signoff run signoff/spd_150.toml --only lock,design,bench,coverage,mutants -j 3`` passed
every item: all twelve runs (16 items), 100% of lines and branches, and the default mutant draw caught 28 of
30 and 16 of 20 in control logic, as on the release's RTL. The workload's ``frame_cycles`` is 4,898, two
more than before, from the accumulate unit's extra write stage and the later announcement of every second
bin. ``make mutant-replay`` passed with all 13 patches. CI runs the grade's lock, design and bench checks
(``make signoff-function-150``).

The other two draws do not count for sign-off, which takes the default draw, and neither passes its bars.
They were run on the RTL of release 1.1 (commit ``bfe2a52``) with ``signoff run signoff/spd.toml --only
mutants --seed N -j 7``, and again on the present RTL, in which each lane registers the memory hold-off
beside its SRAMs, with this command::

    signoff run signoff/spd_150.toml --only mutants --seed N -j 4 --out DIR

.. list-table::
   :header-rows: 1

   * - Draw
     - RTL of ``2fdda47``
     - Release 1.1
     - Present RTL
   * - ``--seed 2``
     - 27 of 30, 13 of 20
     - 27 of 30, 13 of 20 (bar 14)
     - 27 of 30 (one set aside), 13 of 20 (bar 14)
   * - ``--seed 3``
     - 26 of 30, 16 of 20
     - 25 of 30 (bar 26), 15 of 20
     - 25 of 30 (bar 26), 15 of 20

Each figure gives the mutants caught over all modules and then in control logic. The default draw, run the
same way without ``--seed``, still passes on the present RTL with 28 of 30 and 16 of 20. The registered
hold-off moved no mutant of either draw, so the survivors are those of release 1.1. Each of the twenty was run
in all twelve runs with every output traced in every cycle, and the trace was compared with that of the
unmutated copy. Fifteen give the same trace. Four change only the cycle in which a record leaves, which the
interface specification leaves free. Seed 2 number 5 changes only ``mbist_rdata`` while ``mbist_rvalid`` is
low after a core reset in mid-transform, a value that the interface specification does not define. Every gate
is open in reset, so the lanes' capture registers then pass through the BIST read path. No test at the ports
can catch any of them, and all twenty stay listed.

.. list-table::
   :header-rows: 1

   * - Survivors (draw and number)
     - Change
     - Why no test at the ports shows it
   * - seed 2 2 and 92 (``rtl/spd_zoom.sv:99``), seed 2 91 and seed 3 29 (``rtl/spd_lane.sv:149``), seed 3
       5, 28 and 108 (``rtl/spd_lane.sv:139``), seed 2 93 and 108 (``rtl/spd_clock_gate.sv:14``), seed 2 98
       (``rtl/spd_regfile.sv:264``)
     - a zoom or lane gate held open, an SRAM gate open outside reset or closed in reset, the dropped-frame
       counter's gate open without a drop
     - power only, as under Mutants. Seed 3 28 also delays the start of the transform, and with it every
       record, by one cycle.
   * - seed 2 103 (``rtl/spd_cmul.sv:39``)
     - the lane multiplier's load stuck at 1 for ``b_im_q``
     - power only, as under Mutants
   * - seed 2 5 (``rtl/spd_fft.sv:240``)
     - the FFT's read of the drain period kept on
     - the extra reads change no memory word, and reach a port only through ``mbist_rdata`` in a core reset
   * - seed 2 19 and 94 (``rtl/spd_coherence.sv:75``), seed 3 99 (``rtl/spd_coherence.sv:100``)
     - the coherence test's issue and wait conditions
     - only the cycle in which a record leaves changes
   * - seed 3 6 (``rtl/spd_accum.sv:172``)
     - bit 30 of the registered magnitude sum (``u_accum.mag_din[30]``) stuck at 0
     - set only by a magnitude sum of at least ``2**30``. With each product part at most about ``2**18``, that
       takes 2,731 frames (22 million cycles at R = 8), far beyond a run's time. Only the 4,096-frame
       simulation comes near it.
   * - seed 3 10 (``rtl/spd_sram.sv:30``)
     - the read enable of ``u_frame_pong`` held high on writes
     - the memory keeps its contents, and the capture register is clocked only after a read, so the word at
       the output after a write is never used
   * - seed 3 92 (``rtl/spd_lane.sv:198``)
     - the lane's threshold latch loads in every lane clock cycle but the start
     - the sequencer changes the step's settings only after every lane is done, so the latch reloads the same
       value
   * - seed 3 97 (``rtl/spd_fft.sv:207``)
     - bit 0 of the slot counter's value after an abort
     - the engine is idle after an abort, and the next start clears the counter before it is used
   * - seed 3 98 (``rtl/spd_fft.sv:317``)
     - the load condition of the transform's product register held at 1
     - in the product pass the register then takes in slots 0 and 1 the same product that it held from slot 3,
       and outside that pass the accumulate unit does not read it

The power-only survivors can be seen only inside the block. The design specification (Clock gating) says
that with no valid input only the synchronizers, the sequencer's wait state and the clock tree up to the
gates toggle. A watch bound to the kit's clock gate cell, which counted the gated edges of ``clk`` in the
idle windows of the ``idle`` run, passed every run on the unmutated RTL. On the draws' own mutated copies it
caught seed 2 numbers 2, 91, 92 and 98 and seed 3 numbers 5, 28, 29 and 108, which would lift both draws to
28 of 30 and 16 of 20. The sign-off command's design check refuses such a bench, however (item
``bench/inside``), and it refuses a hierarchical reference into ``dut`` in the same way. The bench therefore
holds no watch. The RTL's assertions catch every power-only survivor in ``make mutant-replay``, which passes
with all 13 patches on the present RTL.

The assertion ``read_apart_from_write`` was seen to fail: a copy of the RTL with the transform's old
announcement (slots 1 and 2) fails the ``one_lane`` run in the simulator on that assertion, and the bench
reports two errors in its records.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench must catch
26 and 14 of them. Three draws were run on the RTL of commit ``2fdda47``, which holds the assertions below,
each with ``signoff run signoff/spd.toml --only mutants -j 4 --out DIR``, adding
``--seed 2`` or ``--seed 3`` for the other draws.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Verdict
   * - default
     - 28 of 30 (one more proved equivalent)
     - 16 of 20
     - pass
   * - ``--seed 2``
     - 27 of 30 (one set aside)
     - 13 of 20
     - fail, one below the control bar
   * - ``--seed 3``
     - 26 of 30
     - 16 of 20 (one set aside)
     - pass

The survivors are listed below with their places in ``mutants.csv``. None of them changes a port under inputs
that the interface specification allows. Most change only power. The sign-off command mutates a copy of the
RTL that it reads without assertions, so an assertion cannot catch a mutant there. For each power-only
survivor, ``make mutant-replay`` applies the same change to a copy of the RTL and shows which assertion fires.

.. list-table::
   :header-rows: 1

   * - Survivors (draw and number)
     - Change
     - Why no test at the ports shows it
   * - default 98 and 102, seed 2 2 and 92 (``rtl/spd_zoom.sv:99``), default 10 (``rtl/spd_clock_gate.sv:19``)
     - zoom unit gate enable: ``sum_valid`` stuck at 1 or inverted in ``gate_enable_next``, the whole enable
       stuck at 1, or the gate cell's GATE pin stuck at 1
     - the gate opens in more cycles, and every flop behind it has its own enable or reset, so only power
       changes. The replay shows ``zoom_clock_follows_work`` fire.
   * - default 95, seed 3 5, 27 and 107 (``rtl/spd_lane.sv:138``), seed 2 91 and seed 3 28
       (``rtl/spd_lane.sv:148``)
     - lane gate enable: ``test_start`` stuck at 1, ``take`` or ``test_busy`` inverted, or the first terms
       inverted in ``lane_work``, or ``~lane_done_next & lane_work`` stuck at 1
     - as above. The replay shows ``lane_clock_follows_work`` fire.
   * - seed 2 93 and 108 (``rtl/spd_clock_gate.sv:14``)
     - reset term of an SRAM clock gate inverted or stuck at 0
     - the SRAM gets clock edges without an enable outside reset, or none in reset, and it holds no state that
       reset clears. The replay shows ``gate_open_in_reset`` fire.
   * - seed 2 98 (``rtl/spd_regfile.sv:264``)
     - ``|frame_dropped`` inverted in the dropped-frame counter's gate enable
     - the counter is clocked in every cycle without a drop and reloads its own value. The replay shows
       ``dropped_clock_follows_drop`` fire.
   * - seed 2 103 (``rtl/spd_cmul.sv:25``)
     - the lane multiplier's load stuck at 1 for ``b_im_q``
     - every used result is taken three cycles after a cycle in which the load is high anyway. The replay
       shows ``product_follows_load`` fire.
   * - default 19 (``rtl/spd_regfile.sv:285``) and 91 (``rtl/spd_lane.sv:247``)
     - the dropped-frame counter and the drop condition
     - a frame is dropped only when one completes while the engine is busy, and the engine's 4,647 cycles per
       frame are below the shortest fill of 8,192 cycles, so no frame is ever dropped
   * - seed 2 5 (``rtl/spd_fft.sv:240``)
     - the FFT's read of the drain period kept on
     - the extra reads reach no written word and do not change the memory
   * - seed 2 19 and 94 (``rtl/spd_coherence.sv:76``), seed 3 98 (``rtl/spd_coherence.sv:101``)
     - the coherence test's issue and wait conditions
     - only the cycle in which a record leaves changes, and the interface gives no cycle for a record
   * - seed 3 92 (``rtl/spd_lane.sv:188``)
     - the lane's settings latch loads in every cycle but the start
     - the sequencer holds the step's settings for the whole step, so the latch reloads the same values
   * - seed 3 96 (``rtl/spd_fft.sv:207``)
     - a bit of the slot counter's value after an abort
     - the engine is idle after an abort, and the next start clears the counter before it is used
   * - seed 3 10 (``rtl/spd_sram.sv:30``)
     - the read enable of a frame buffer held high on writes
     - the memory keeps its contents, and the capture register is clocked only after a read, so the word at
       the output after a write is never used

The draw of ``--seed 2`` stays below the control bar, because six of its seven control survivors change only
power. The sign-off command sees neither the assertions that catch them nor a bench that looks inside the
block.

The checks added for the survivors of the first draws now catch the test-mode clock mux select, the reset of
``spur_tlast``, the BIST hold on reads, the reset of the register port's copy of the core reset, the clock
phase of the register port in test mode, a stuck bit of the coherence product at a fraction boundary, and
the sticky bit of the product's round-half-even.

Power assertions
~~~~~~~~~~~~~~~~

The clock-gating rules of the design specification stand as concurrent assertions in the RTL, beside the
gates they check. Every bench run evaluates them, in Verilator for the sign-off command and in the simulator.
A failing assertion reports its label and fails the run.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Unit
     - Rule
   * - ``zoom_clock_follows_work``
     - ``spd_zoom``
     - the zoom unit's clock runs only while a pair, a window product or a step restart is in flight
   * - ``lane_clock_follows_work``
     - ``spd_lane``
     - the lane clock stops at most one edge after the lane's last work: a step start or abort, a sample, the
       BIST and its hold window, a memory access or capture, a busy engine, a waiting or running test, or a
       dropped frame
   * - ``engine_clock_follows_work``
     - ``spd_lane``
     - the engine clock stops at most one edge after the last busy cycle of the transform, the accumulate unit
       or the test
   * - ``memory_clock_follows_access``
     - ``spd_lane``
     - each SRAM is clocked only for an access issued to it
   * - ``product_follows_load``
     - ``spd_lane``
     - a product of the lane multiplier changes only three engine cycles after an operand load
   * - ``register_clock_follows_write``
     - ``spd_regfile``
     - each register is clocked only at the end of the cycle that commits its own write
   * - ``dropped_clock_follows_drop``
     - ``spd_regfile``
     - the dropped-frame counter is clocked only for a drop or a write of ``DROPPED``
   * - ``group_clock_follows_work``
     - ``spd_zoom``
     - each of the 15 register groups behind the zoom unit's gate is clocked only in reset or in a cycle in
       which it loads or is cleared by ``step_clear`` (a copying stage: in the cycles after its source loads)
   * - ``group_work_finds_gate_open``
     - ``spd_zoom``
     - each group's load or clear finds both its own gate and the unit's gate open
   * - ``step_clock_follows_start``
     - ``spd_zoom``
     - the step settings are clocked only in reset or by ``step_start``
   * - ``gate_open_in_reset``
     - ``spd_clock_gate``
     - every clock gate is open in every cycle of reset
   * - ``read_apart_from_write``
     - ``spd_accum``
     - a read request of the accumulator banks never falls in the cycle of a write request (a schedule rule,
       not a power rule; added with the 150 MHz grade)

The clock rules also allow an edge in reset. They are clocked on the gated clock itself, so that a gate held
open anywhere (its enable logic, the wrapper or the cell's pin) is seen. They pass over an unknown state
before the first reset, which the four-state check starts from. With them, all twelve runs pass in Verilator
and in the simulator, and coverage stays at 100% of 977 lines and 456 branches. Synthesis ignores the
assertions, so the synthesized netlist is byte for byte that of the signed-off build, and the equivalence check
proves it equal to the RTL.

Note that an assertion with an action block that calls ``$error`` made Verilator drop 20 coverage points of
the zoom unit's continuous assignments. The assertions are therefore labelled and keep the default action,
which also fails the run.

``make mutant-replay`` applies each patch in ``tests/cases/mutants/`` to its own copy of the RTL. A patch
names the mutant, its draws, the bench runs and the assertion that must fire. The replay passes when the
unpatched RTL passes every named run and each patched copy fails every run it names with its assertion. A
patch that does not apply, a patched copy that passes, or one that fails without its assertion fails the
replay. Thirteen patches cover every power-only survivor of the three draws of release 1.0. Release 1.3 adds
seven for the zoom unit's group gates (a group enable held open, each group's pin held open, the step gate
held open, ``step_clear`` left out of the comb and integrator enables, a term left out of a copying stage's
enable) and two for the band mask, 22 in all, and the replay takes about 70 s. The two enables without
``step_clear`` also fail the bench in four states, because the groups then never leave their unknown
power-up state. From a random start state (``--two-state=random:N``), ``one_lane`` passes with either of
them and ``sweep3`` catches only the comb's, so the integrators' clear term rests on the assertion. The patches change a module, not one instance, so a change in the clock gate wrapper reaches every gate.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Seen to fail on
   * - ``make four-state``
     - a four-state simulation of the RTL from power-up: no control output unknown after both resets
     - a copy of the RTL with the reset of ``cfg_ack`` removed
   * - ``make scan-shift``
     - a pattern shifted through each of the eight chains of the final netlist arrives after exactly the chain's
       length
     - a netlist with two links of a chain swapped
   * - ``make power``
     - idle and one-lane standard-cell power as shares of full load, and the share of flops behind clock gates,
       on the routed layout with the sign-off extraction of exactly that layout
     - the idle share of the first routed layout (17.8%); a build without a routed layout, and a layout that
       no extraction was made from (``make power-selftest``)
   * - ``make ir-drop``
     - static drop per rail, fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps every 100 um
     - a limit below the result
   * - ``make check-top-metal``
     - no shape on TopMetal2 in the GDS
     - a GDS with a TopMetal2 square added
   * - ``make clock-report``
     - insertion delay, skew, SRAM clock pins against their capture registers, slew at every clock-tree pin
     - a DEF with one tree buffer's output cut, and a tightened slew limit
   * - ``make check-floorplan``
     - the core at the frozen outline and the die within the specification's area, keep-outs, pin sides, the
       south-edge order against the hub's list, macro orientations, chain balance, routing layers; it reports
       the utilization
     - a DEF with two south-edge pins swapped, and settings with the core one site wider
   * - ``make handoff``
     - every delivered file present, the sign-off verdict PASS on the layout delivered, slack on the delivered
       parasitics within 2% of the period of the sign-off figures
     - a sign-off report with another DEF hash, and one whose setup slack is 0.2 ns better
       (``make handoff-selftest``)
   * - ``make mutant-replay``
     - each power-only mutant in ``tests/cases/mutants/`` applied to a copy of the RTL fails its named bench
       runs in the simulator with its assertion, and the unpatched RTL passes them
     - a patch that holds the BIST bus gate open, which no assertion watches (the patched copy passes), and a
       patch that no longer applies
   * - ``make spare-resets``
     - every spare flop's reset traces back through buffers and inverter pairs to the synchronized core reset
     - the final layout with one spare flop's reset moved onto a tie-high net (``make spare-resets-selftest``),
       and release 1.2's layout, whose eight spare flops on tied-off resets it lists
   * - ``make power-breakdown``
     - sign-off's instance power summed by unit and by cell kind, to the total of the report
     - a table with a row removed, an unparsable row, an instance of no unit, a missing column, and a repair
       buffer on a clock net (``make power-breakdown-selftest``)
   * - ``make clock-edges``
     - the share of flop clock edges that the gates remove, per unit, in the workload dump of ``make power``
     - a dump without its window's end and a dump with a clock pin unknown (``make clock-edges-selftest``)

Band mask
---------

The band mask (design specification, section Band mask) is judged by the locked bench and its band cases.
Each band case holds its band limit in a file of its own, ``NAME.band.hex``, with one word for each step,
so that the settings file keeps its layout. A case without one runs with 128, which passes every bin. Every
case has two lanes at R = 8 and one frame, with the open coherence settings (``FRACTION``, ``THRESHOLD`` and
``FLOOR`` at 0) and an input in which every bin of both lanes passes without the band, so each edge of the
band has passing bins on both sides.

.. list-table::
   :header-rows: 1

   * - Case
     - ``BAND``
     - Records
   * - ``band_0``
     - 0
     - 2, bin 0 of each lane
   * - ``band_90``
     - 90
     - 362, bins 0 to 90 and 166 to 255
   * - ``band_127``
     - 127
     - 510, every bin but 128
   * - ``band_128``
     - 128
     - 512
   * - ``band_255``
     - 255
     - 512
   * - ``band_step``
     - 255 in step 0, 6 from step 1 on
     - 512 in step 0 and 26 in step 1, four offsets

The bench reads the band file with each case, writes ``BAND`` before the sweep and reads it back. The
``regs`` run reads 128 at 0x0A after reset with every other address, writes it with ones and with patterns
(bits 7:0 stored, bits 31:8 read zero), and checks that writes of ones to the eight addresses one bit away
from 0x0A leave it alone. It then runs the band cases: the five single-step cases from one reset with random
backpressure on the records, then ``band_step``, in which ``BAND`` is written 1,200 cycles into step 0, while
the lanes still collect that step's frame, and again during the last step, where the write must change
nothing. It ends with a core reset, after which ``BAND`` must read 128. The assertion ``band_masks_bin``
holds that no bin outside the band reaches stage 6, and ``band_pass_follows_bin`` that the test made a stage
ahead is that of the bin in stage 5. The replay cases ``band_mask_dropped`` and ``band_pass_wrong_stage``
show each fire.

In release 1.2 the mask was a metal-only ECO, verified on a patched copy of the frozen sources (runs/,
records 12 and 13, at commit ``76f8dd1``). From release 1.3 the bench, the cases and the model carry it
directly, and ``make model`` regenerates every locked case, the band cases among them, byte for byte.

Reference model
---------------

``model.write_register`` limits ``OFFSETS``, ``DECIM`` and ``FRAMES`` on the whole 32-bit written word, as
the register file does (0x25 written to ``OFFSETS`` gives 16). Until release 1.3 it masked the field first
and gave 5. The test ``test_register_limit_compares_whole_word`` has 18 cases on both sides of each limit,
and ten of them failed on the old function. No case changed with the fix: ``make model`` regenerates every
case byte for byte.

What was not run
----------------

On release 1.3's RTL the sign-off runs drew the default mutants only (28 of 30, and 15 of 20 in control
logic, at both grades). The draws of ``--seed 2`` and ``--seed 3`` were last run on release 1.2's RTL. The
long average was not run again. The default draw's survivors include ``u_zoom.delay1[79]`` inverted (bit 23
of a comb delay), which no bench run detects and which was not traced further, and ``u_lane.start`` stuck
at 1 for ``band_q``, which reloads the value that the sequencer holds for the whole step.
