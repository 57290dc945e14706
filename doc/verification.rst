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
``bench/inside``), and it refuses a hierarchical reference into ``dut`` in the same way. The sign-off bench
therefore holds no watch, and the clock-gate watch (section Clock-gate watch) runs in the project's own
targets. The RTL's assertions catch every power-only survivor in ``make mutant-replay``, which passes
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

Clock-gate watch
~~~~~~~~~~~~~~~~

The sign-off command's mutant runs read the RTL without its assertions, and its design check refuses a
bench that looks inside the block, so neither sees a fault that changes only power. The clock-gate watch
(``tb/spd_gate_watch.sv``) is plain procedural code that the simulator binds into the block for the
project's own runs only, and it fails a run with ``$error``. It marks a window as quiet from 64 cycles after
the last activity at the ports with no valid input since the last core reset. In such a window no gated clock
may toggle, except the register port's held-word gate and the sequencer's gate while a started sweep waits.
It also checks that every gate passes its clock in reset, that a multiplier's product changes only three
edges after a load, that an SRAM is not read twice without a write between, that a memory test access
follows a port request, and that the transform loads its multiplier at most twice in four engine cycles.
The transform's loads are counted on the engine clock, because the transform's own clock stops between
transforms.

Quiet windows cannot see the gates below the engine gate, because the engine clock runs for one unit's work
while another unit's gate may be held open. The watch therefore judges each of these gates at every edge of
its parent clock against its own unit's work, as seen at the unit's ports. The unit clock must pass the edge
that follows a cycle of work and stop at every other edge. An edge in reset, the first edge after a reset
and every edge while ``scan_en`` is high are not judged, because the gates open then by design. The watch
also checks that the multiplier's held operands (``a_re_q`` to ``b_im_q``) change only at an edge with a
load, and that the transform's product register changes only at an edge that ends slot 2 or 3.

.. list-table::
   :header-rows: 1

   * - Gate
     - Parent clock
     - Work in the cycle before the edge
   * - ``u_fft_gate``
     - ``engine_clk``
     - ``busy`` or ``start`` of ``u_fft``
   * - ``u_accum_gate``
     - ``engine_clk``
     - ``busy`` or ``product_ahead`` of ``u_accum``
   * - ``u_test_gate``
     - ``engine_clk``
     - ``busy`` or ``start`` of ``u_coherence``

These rules bind to the lane and the multiplier, so they run on the RTL only. The netlist watch binds to
the kit's gate cell and judges the new gate cells against quiet windows and reset, like every other gate.

.. list-table::
   :header-rows: 1

   * - Target
     - Where it runs
   * - ``make gate-watch``
     - the twelve bench runs on the RTL, in the simulator
   * - ``make gate-watch-netlist``
     - the twelve runs on the synthesized and the final netlist, bound to the kit's gate cell and the SRAM
       macro by their instance names; the multiplier rule has no module to bind to there
   * - ``make gate-watch-replay``
     - each power-only survivor's patch in ``tests/cases/mutants/watch`` (and ``watch_one_lane`` at one
       lane), and the patches of the gates below the engine gate, run without assertions: the watch must fail
       every one, and the unpatched RTL must pass

Each target takes ``BLOCK``. Each has a self-test that feeds it a bad input: a netlist with lane 0's zoom
gate tied open, a patch that the watch cannot see, and at one lane a top without its idle gates.
``make gate-watch-unit-selftest`` runs the ``workload`` run without assertions on a copy of the RTL with the
transform's gate held open, which only the unit rule can see, and passes when the watch fails it.

Nine patches in ``tests/cases/mutants`` cover the gates below the engine gate. Each names the
``workload`` run for both replays. With the assertions on, each fires the assertion below. With them left
out, the watch fails each one. The patches that drop a term also fail the bench, since the unit then
misses its start or stops in mid-work.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Assertion
   * - ``fft_gate_pin_stuck_high.patch``
     - enable of ``u_fft_gate`` stuck at 1
     - ``fft_clock_follows_work``
   * - ``accum_gate_pin_stuck_high.patch``
     - enable of ``u_accum_gate`` stuck at 1
     - ``accum_clock_follows_work``
   * - ``test_gate_pin_stuck_high.patch``
     - enable of ``u_test_gate`` stuck at 1
     - ``test_clock_follows_work``
   * - ``fft_gate_busy_dropped.patch``, ``fft_gate_start_dropped.patch``
     - ``fft_busy`` or ``engine_start_q`` left out of ``fft_gate_enable``
     - ``fft_work_finds_gate_open``
   * - ``accum_gate_busy_dropped.patch``, ``accum_gate_start_dropped.patch``
     - ``accum_busy`` or ``product_ahead`` left out of ``accum_gate_enable``
     - ``accum_work_finds_gate_open``
   * - ``test_gate_busy_dropped.patch``, ``test_gate_start_dropped.patch``
     - ``test_busy`` or ``test_start_q`` left out of ``test_gate_enable``
     - ``test_work_finds_gate_open``

While the multiplier's product stages had gates of their own (record 19, trial A),
``multiplier_load_stuck_high.patch`` (``b_im_q`` loaded in every cycle) no longer fired
``product_follows_load``, because the partial-product stage took the operands only one edge after a load.
The multiplier therefore has a third assertion, ``operands_follow_load``, which the patch names, and the
watch's operand rule catches the same patch in ``make gate-watch-replay``. The stage gates were taken out
again, and the assertion and the rule stay.

One-lane block
--------------

The same bench serves both blocks. ``design_one_lane.json`` gives it the define ``SPD_TB_LANES`` = 1, with
which it instantiates ``spd_one_lane`` as ``dut``, selects the one-lane cases (``tests/cases/single_*``,
which the model writes with one offset per step) and applies the one-lane rules. It runs the same twelve
runs as the two-lane block, in about 16 s of simulation at either grade.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - What it checks at one lane
   * - ``ID``
     - ``regs``
     - 0x53504411 after reset, after writes, with late requests and in test mode
   * - steps
     - ``sweep3``
     - a sweep of 16 entries takes 16 steps, and ``STEP`` shows each step
   * - ``bist_absent``
     - ``mbist``
     - a read of each present memory followed by each absent one (select 4 to 7): zero with ``mbist_rvalid``
       at edge ``t + 4``, 28 reads; writes to absent memories change nothing and ``mbist_all`` writes four
   * - record order
     - every run
     - records leave in table order, each entry's bins in order, with the two-beat format
   * - ``one_lane``
     - ``one_lane``
     - runs as at two lanes; the bench notes that the one-lane power share does not apply
   * - ``frame_cycles``
     - ``workload``
     - 4,898 cycles a frame pair at R = 8 (two steps of one offset)

Each new check was seen to fail on a broken copy of the RTL, run without assertions: an ``ID`` of two
lanes, a sequencer that takes two entries a step, a BIST unit that drops absent reads (21 errors) or keeps
the old word (20), absent writes that land on memories 0 to 3 (8), and a record pick that does not wrap (18).

Restart case
~~~~~~~~~~~~

The ``sweep3`` run ends with ``restart``: one offset in all 16 table entries, the same near-full-scale
multitone in every step, every bin passing, so that each step's records are compared with the model after
a restart of the zoom unit (16 steps at one lane, 8 at two). An integrator enable without ``step_clear``
keeps the last step's state into the next one. It failed ``sweep3`` at both lane counts, from zero and from
random start states, in the simulator and in Verilator without assertions, with 3 to 9 record errors. The
fault moves only the second windowed sample of a step, so each step flips a record with a probability of
about 0.2 to 0.5, and a run of 15 or 16 restarts can miss it, at a rate estimated at 1 to 3%.

Mutant draws of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three draws ran on both blocks on the RTL and bench of commit ``6ddef1f``. Every input that the
sign-off command lists in the draws' ``report.json`` has the same hash as at that commit. The RTL of the
later commit ``ee428a0`` differs only in the assertion ``grant_names_lane`` of ``spd_records.sv``, which
the mutant runs leave out, so the draws hold for it too. The watch and replay results below were taken on
``ee428a0``. Each draw used
this command, with ``--seed 2`` or ``--seed 3`` added for the other draws, and two draws ran at a time::

    signoff run signoff/spd.toml --only mutants -j 4 --out build/mut15/two_d0
    signoff run signoff/spd_one_lane.toml --only mutants -j 4 --out build/mut15/one_d0

.. list-table::
   :header-rows: 1

   * - Draw
     - Block
     - All modules
     - Control logic
     - Proved equivalent
     - Set aside
     - Verdict
     - Wall time
   * - default
     - ``spd``
     - 27 of 30
     - 15 of 20
     - 2 and 1
     - none
     - pass
     - 6 min 40 s
   * - ``--seed 2``
     - ``spd``
     - 26 of 30
     - 14 of 20
     - 1 and 1
     - 1 (all modules)
     - pass
     - 5 min 30 s
   * - ``--seed 3``
     - ``spd``
     - 25 of 30
     - 14 of 20
     - 1 and 1
     - none
     - fail, one below the bar of 26
     - 6 min 3 s
   * - default
     - ``spd_one_lane``
     - 27 of 30
     - 18 of 20
     - 2 and 1
     - none
     - pass
     - 5 min 22 s
   * - ``--seed 2``
     - ``spd_one_lane``
     - 26 of 30
     - 18 of 20
     - 0 and 2
     - 1 (all modules)
     - pass
     - 3 min 8 s
   * - ``--seed 3``
     - ``spd_one_lane``
     - 25 of 30
     - 13 of 20
     - 1 and 0
     - none
     - fail, one below both bars (26 and 14)
     - 5 min 41 s

The equivalents are given for all modules and then for control logic. Both set-aside mutants are number 4,
the SCE pin of a capture gate stuck at 0, which shows only in scan mode. The logs of the ``--seed 2`` draws
also say that four mutants were set aside by rule and redrawn, while ``mutants.csv`` and the items list one.

On the two-lane block the ``--seed 2`` and ``--seed 3`` draws are those of the previous run, mutant for
mutant. The default draw moved. ``u_zoom.delay1[79]`` inverted (number 22) is now caught by the ``decim``
run, in the ``decim17_pair`` case. The draw now also holds two survivors that it did not hold before:
``set_threshold[3]`` stuck at 0 and a BIST access term, so it ends one lower over all modules (27 of 30).

Survivors of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^

Every power-only survivor has a patch in ``tests/cases/mutants`` that ``make gate-watch-replay`` runs, and
the clock gate watch fails each of them with the RTL's assertions left out. The functional survivors are
reached by inputs that the interface allows. Tests that would catch the others are described
below the table.

.. list-table::
   :header-rows: 1

   * - Draw
     - Class
     - Survivors (number, place, change)
   * - ``spd`` default
     - power only
     - 9 (``spd_mbist.sv:126``, ``mbist_wen`` stuck at 1 in the BIST access term: the selected SRAM is
       enabled in every BIST cycle, caught by the watch's memory test rule), 96 (``spd_lane.sv:141``,
       ``test_start`` stuck at 1 in ``lane_work``, lane gate), 100 and 105 (``spd_zoom.sv:122``,
       ``sum_valid`` stuck at 1 or inverted, zoom gate)
   * - ``spd`` default
     - functional
     - 10 (``spd_sequencer.sv:167``, ``set_threshold[3]`` stuck at 0): no run sets bit 3 of ``THRESHOLD``
   * - ``spd`` default
     - invisible
     - 1 (``spd_regfile.sv:335``, ``dropped[5]`` stuck at 0) and 91 (``spd_lane.sv:260``, ``~engine_idle``
       stuck at 0 in ``frame_dropped``): no frame is ever dropped, because the engine's frame takes fewer
       cycles than the shortest fill. 101 (``spd_lane.sv:200``, ``start`` stuck at 1 for ``band_q``): the
       lane reloads the band that the sequencer holds for the whole step.
   * - ``spd`` ``--seed 2``
     - power only
     - 2 and 92 (``spd_zoom.sv:122``, ``sum_valid`` or the whole enable stuck at 1, zoom gate), 5
       (``spd_fft.sv:240``, the drain period's read kept, frame word read twice), 91 (``spd_lane.sv:151``,
       lane gate enable stuck at 1), 95 (``spd_clock_gate.sv:14``, reset term inverted, gate closed in
       reset), 100 (``spd_regfile.sv:314``, ``|frame_dropped`` inverted, dropped-frame gate), 104
       (``spd_cmul.sv:39``, multiplier load stuck at 1 for ``b_im_q``, product without a load)
   * - ``spd`` ``--seed 2``
     - invisible
     - 6 (``spd_regfile.sv:302``, ``dropped_enable`` stuck at 0): the counter is zero from reset, no frame is
       dropped, and a write of ``DROPPED`` only clears it
   * - ``spd`` ``--seed 2``
     - record timing only
     - 19 and 93 (``spd_coherence.sv:84``, the issue condition)
   * - ``spd`` ``--seed 3``
     - power only
     - 5, 29 and 108 (``spd_lane.sv:141``, ``take``, the first terms or the test's ``busy`` inverted in
       ``lane_work``, lane gate), 30 (``spd_lane.sv:151``, lane gate enable stuck at 1), 10
       (``spd_sram.sv:30``, read enable high on writes), 97 (``spd_zoom.sv:445``, ``sum_valid`` never reset,
       zoom gate clock unknown after reset)
   * - ``spd`` ``--seed 3``
     - functional
     - 6 (``spd_accum.sv:172``, ``mag_din[30]`` stuck at 0): only a bin summed to ``2**30``, after about
       2,731 frames of a full-scale tone, reaches it
   * - ``spd`` ``--seed 3``
     - invisible
     - 92 (``spd_lane.sv:200``, ``start`` inverted for ``threshold_q``): the lane reloads the threshold that
       the sequencer holds for the whole step. 98 (``spd_fft.sv:207``, the slot counter's value after an
       abort): the engine is idle after an abort and the next start clears the counter. 99
       (``spd_fft.sv:317``, ``product_re`` and ``product_im`` loaded in every slot): in the product pass the
       multiplier's output holds from slot 3 to slot 1, so the extra loads take the same product, and in
       the butterfly passes nothing reads the register.
   * - ``spd`` ``--seed 3``
     - record timing only
     - 101 (``spd_coherence.sv:109``, the wait condition)
   * - ``spd_one_lane`` default
     - power only
     - 93 (``spd_zoom.sv:122``, ``sum_valid`` stuck at 1, zoom gate), 110 (``spd_lane.sv:141``, the first four
       terms of ``lane_work`` stuck at 1, lane gate)
   * - ``spd_one_lane`` default
     - functional
     - 8 (``spd_sequencer.sv:167``, ``set_threshold[3]`` stuck at 0): no run sets bit 3 of ``THRESHOLD``.
       29 (``spd_lane.sv:240``, bit 2 of ``frames_taken + 1`` stuck at 0): no case has more than four frames.
   * - ``spd_one_lane`` default
     - invisible
     - 1 (``spd_regfile.sv:335``, ``dropped[5]`` stuck at 0): no frame is ever dropped
   * - ``spd_one_lane`` ``--seed 2``
     - power only
     - 0 (``spd_zoom.sv:122``, ``sum_valid`` stuck at 1, zoom gate), 3 (``spd_fft.sv:240``, drain read kept),
       91 (``spd_lane.sv:151``, lane gate enable stuck at 1)
   * - ``spd_one_lane`` ``--seed 2``
     - functional
     - 28 (``spd_lane.sv:242``, bit 7 of ``frames_taken + 1`` stuck at 0): no case has more than 127 frames
   * - ``spd_one_lane`` ``--seed 2``
     - invisible
     - 5 (``spd_regfile.sv:302``, ``dropped_enable`` stuck at 0), as on the two-lane block
   * - ``spd_one_lane`` ``--seed 2``
     - record timing only
     - 93 (``spd_coherence.sv:84``, the issue condition)
   * - ``spd_one_lane`` ``--seed 3``
     - power only
     - 5, 23 and 100 (``spd_lane.sv:141``, ``take``, the first terms or the test's ``busy`` inverted in
       ``lane_work``, lane gate), 9 (``spd_sram.sv:30``, read enable high on writes), 95
       (``spd_zoom.sv:445``, ``sum_valid`` never reset), 108 (``spd_fft.sv:298``, ``~slot_q[1]`` stuck at 1
       in the transform's multiplier load, caught by the watch's rule of two loads in four engine cycles)
   * - ``spd_one_lane`` ``--seed 3``
     - functional
     - 2 (``spd_records.sv:87``, ``fill[1]`` stuck at 0 in ``waiting``): a buffer of two records counts as
       empty, and the sweep hangs if the port holds ``spur_tready`` low behind a second beat while the lane
       pushes its second record. 6 (``spd_accum.sv:172``, ``mag_din[30]`` stuck at 0), as on the two-lane
       block.
   * - ``spd_one_lane`` ``--seed 3``
     - invisible
     - 91 (``spd_lane.sv:200``, ``start`` inverted for ``threshold_q``) and 96 (``spd_fft.sv:207``), as on
       the two-lane block. 99 (``spd_regfile.sv:127``, ``req_seen`` never reset): its gate is open in
       reset, so the flop loads the synchronizer's reset value at the first edge of every reset.
   * - ``spd_one_lane`` ``--seed 3``
     - record timing only
     - 97 (``spd_coherence.sv:109``, the wait condition)

Counting the power-only survivors as caught, as the watch does in the simulator, gives the figures below.
The sign-off command cannot count them, because its design check refuses a bench that looks inside the
block, so the verdicts above stand.

.. list-table::
   :header-rows: 1

   * - Draw
     - ``spd``
     - ``spd_one_lane``
   * - default
     - 28 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - ``--seed 2``
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``--seed 3``
     - 29 of 30, 16 of 20
     - 28 of 30, 16 of 20

Gate watch at one lane
^^^^^^^^^^^^^^^^^^^^^^

``make gate-watch BLOCK=spd_one_lane`` passes all twelve runs on the one-lane RTL. It watches 69 gates,
six of them the one-lane block's own idle gates (two in the input stage, one each in the register file,
the sequencer, the record arbiter and the BIST unit), and in the ``idle`` run judges 46,924 edges of
those six in quiet windows. The sequencer's idle gate stays open while a started sweep waits for input
(5,936 edges in the ``idle`` run), which the clock-gating rules allow as the sequencer's wait state. The
watch therefore follows the sweep from the writes of ``CTRL`` and lets that gate run only then.

``make gate-watch-replay BLOCK=spd_one_lane`` passes with 23 patches: the 17 of the two-lane replay, which
all apply to the shared RTL, and six that hold each idle gate open. On the two-lane block the replay passes
with 17 patches, and ``make gate-watch`` still passes with the figures of the previous run (93 gates,
382,143 edges checked quiet in the ``idle`` run). ``make mutant-replay`` passes with all 22 patches on
both blocks.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen to fail on
   * - the watch's count of idle gates (``make gate-watch-idle-selftest BLOCK=spd_one_lane``)
     - the one-lane top with ``IDLE_GATES`` set to 0: "found 0 idle gates of 6"
   * - the idle gates in quiet windows
     - each of the six gates held open (``tests/cases/mutants/watch_one_lane``), the sequencer's with
       2,874 faults outside the waiting sweep
   * - memory test accesses only after a port request
     - ``mbist_request_write_stuck_high.patch`` (two-lane default 9), 186 faults in the ``mbist`` run
   * - at most two transform loads in four engine cycles
     - ``transform_load_slot_stuck_high.patch`` (one-lane ``--seed 3`` 108), 8,254 faults in the
       ``one_lane`` run
   * - the one-lane replay
     - ``make gate-watch-replay-selftest BLOCK=spd_one_lane``: the comb delay bit, which the watch does not
       see

After these draws, the ``levels`` run gained a check of the threshold's bit 3 (commit ``fb4adee``),
which fails the ``set_threshold[3]`` survivor at both lane counts, so the release run's default draw is
expected to catch it. The other functional survivors have no test in the bench. Bits 2 and 7 of the frame
counter need a case of more than 4 or 127 frames, which ``make long-sim`` (4,096 frames) would give, but it
was not run on release 1.4. The record buffer survivor needs ``spur_tready`` held low behind a second beat
while the lane pushes its second record, and ``mag_din[30]`` needs about 2,731 frames of a full-scale tone.
The netlist watch was not run at one lane.

Record hand-over after an abort
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At one lane the record arbiter's control gate opens for ``holding``, ``record_valid`` and ``record_ready``.
The last term matters only when an abort reaches the lane in the first cycle of a hand-over while the
arbiter holds nothing. ``record_valid`` then falls as ``record_ready`` rises, and only that term opens the
gate once more, so that ``record_ready`` falls. Without it ``record_ready`` and a slot gate's enable stay
high until the next record, which is pushed in its first cycle, and the 128-bit slot is clocked in every
cycle meanwhile. ``make records-proof`` compares the arbiter
from reset, with ``scan_en`` and every other input free, against a copy without the term, and finds
``record_ready`` different two cycles after a one-cycle offer. The same comparison proves a copy with the
enable's terms reordered equal, which ``make records-proof-selftest`` requires. Run on the whole one-lane
block, the comparison gave no answer in 1,218 s, because the two designs part only after a sweep's transform.

No bench run aborts in that cycle, so neither the bench nor the watch replay can see the change, and the
patch lies in ``tests/cases/mutants/records_abort`` rather than with the replay's cases. ``make
records-abort BLOCK=spd_one_lane`` runs a directed testbench on the one-lane block instead. It finds the
abort delay that meets the first hand-over of a sweep (4,694 cycles after the last pair) and runs a second
sweep, with the record hand-over watch bound. The watch requires each lane's ``record_ready`` to fall in
the cycle after its ``record_valid`` was low. The RTL passes. The copy without the term fails the watch
and the RTL's assertion ``control_work_finds_gate_open``, and the second sweep's records leave the port a cycle early (the same 126 records in the same order), as
the table shows. Each pair of values is the RTL's and then the copy's.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lane abort
     - ``record_valid``
     - ``record_ready``
     - Gate enable
     - ``spur_tvalid``
   * - 13,026
     - 1
     - 1, 1
     - 0, 0
     - 1, 1
     - 0, 0
   * - 13,027
     - 0
     - 0, 0
     - 1, 1
     - 1, 0
     - 0, 0
   * - 13,028 to 28,973
     - 0
     - 0, 0
     - 0, 1
     - 0, 0
     - 0, 0
   * - 28,974
     - 0
     - 1, 1
     - 0, 1
     - 1, 1
     - 0, 0
   * - 28,975
     - 0
     - 1, 1
     - 1, 0
     - 1, 1
     - 0, 0
   * - 28,976
     - 0
     - 0, 1
     - 0, 1
     - 1, 1
     - 0, 1
   * - 28,977
     - 0
     - 0, 0
     - 0, 0
     - 1, 1
     - 1, 1

With the watch added to the bench runs, ``make gate-watch BLOCK=spd_one_lane`` passes all twelve runs on
the RTL. In the ``idle``, ``regs``, ``sweep3`` and ``mbist`` runs, the four that abort, and in the
``one_lane`` run the watch finds no cycle of ``record_ready`` without ``record_valid`` to judge (``sweep3``
has 4,866 hand-overs). The copy without the term passes these five runs, with both watches bound and the
RTL's assertions left out.

Release 1.5 checks
------------------

Mutant draws of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three draws ran on both blocks on the RTL and bench of commit ``d91e8af``, whose RTL is that of
``a618dd9`` (record 19, trial A, with the multiplier's stage gates). Every input that the draws' ``report.json`` lists has the same hash as in that commit. The
``--seed 3`` draw of ``spd`` used this command, and the others ran in the same way, without ``--seed`` for
the default draw and with ``signoff/spd_one_lane.toml`` for the one-lane block::

    signoff run signoff/spd.toml --only mutants --seed 3 -j 3 --out build/draws/spd_3

.. list-table::
   :header-rows: 1

   * - Draw
     - Block
     - All modules
     - Control logic
     - Proved equivalent
     - Set aside
     - Verdict
     - Wall time
   * - default
     - ``spd``
     - 28 of 30
     - 15 of 20
     - 2 and 1
     - none
     - pass
     - 9 min 40 s
   * - ``--seed 2``
     - ``spd``
     - 26 of 30
     - 14 of 20
     - 1 and 0
     - 1 (all modules)
     - pass
     - 9 min 31 s
   * - ``--seed 3``
     - ``spd``
     - 25 of 30
     - 14 of 20
     - 1 and 1
     - none
     - fail, one below the bar of 26
     - 9 min 59 s
   * - default
     - ``spd_one_lane``
     - 28 of 30
     - 18 of 20
     - 2 and 1
     - none
     - pass
     - 8 min 9 s
   * - ``--seed 2``
     - ``spd_one_lane``
     - 26 of 30
     - 18 of 20
     - 0 and 2
     - 1 (all modules)
     - pass
     - 6 min 22 s
   * - ``--seed 3``
     - ``spd_one_lane``
     - 25 of 30
     - 13 of 20
     - 1 and 0
     - none
     - fail, one below both bars (26 and 14)
     - 9 min 39 s

The equivalents are given for all modules and then for control logic. Both set-aside mutants are the SCE
pin of a capture gate stuck at 0 (number 5 at two lanes, 4 at one lane), which shows only in scan mode.
Against the draws of release 1.4, the default draw gains one mutant over all modules on both blocks:
``set_threshold[3]`` stuck at 0, which the ``levels`` run now checks, is caught. The other draws hold the
same survivors, some under new numbers, with their places moved by the RTL's later edits.

All six draws were run again on the release RTL (commit ``fa25eb4``, without the stage gates) into
``build/draws2``. They gave the same figures and the same survivors. Only the numbers moved in the
``--seed 2`` draws: on ``spd`` numbers 105, 3, 6 and 7 became 104, 2, 5 and 6, and on ``spd_one_lane``
number 27 became 28. The table below gives the first run's numbers.

Survivors of release 1.5
^^^^^^^^^^^^^^^^^^^^^^^^

A power-only survivor changes no port value, only clock edges or the activity of SRAMs and flip-flops. Each
has a patch in ``tests/cases/mutants`` that ``make gate-watch-replay`` runs with the RTL's assertions left
out, and the clock-gate watch fails every one. A patch changes a module rather than one instance, so the
patch for a mutant in one lane or one SRAM applies it to all of them. A functional survivor changes a port
in a case that no bench run holds. Where no input that the interface allows reaches the change, the table
says why. The places are files in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Number
     - Place
     - Change
     - Class
     - Patch, or the case that would reach it
   * - ``spd`` default
     - 1
     - ``spd_regfile.sv:335``
     - ``dropped[5]`` stuck at 0
     - functional, no allowed input found
     - needs a dropped frame. None can occur, because the engine's frame (4,647 cycles) is shorter than the
       shortest fill (8,192 cycles at R = 8)
   * - ``spd`` default
     - 9
     - ``spd_mbist.sv:126``
     - ``mbist_wen`` stuck at 1 in ``mbist_wen | mbist_ren``
     - power only
     - ``watch/mbist_request_write_stuck_high.patch`` (the same term)
   * - ``spd`` default
     - 91
     - ``spd_lane.sv:266``
     - ``~engine_idle`` stuck at 0 in ``frame_dropped`` (lane 1)
     - functional, no allowed input found
     - needs a dropped frame. None can occur, because the engine's frame (4,647 cycles) is shorter than the
       shortest fill (8,192 cycles at R = 8)
   * - ``spd`` default
     - 96
     - ``spd_lane.sv:147``
     - ``test_start`` stuck at 1 in ``lane_work`` (lane 1)
     - power only
     - ``lane_test_start_stuck_high.patch``
   * - ``spd`` default
     - 100
     - ``spd_zoom.sv:122``
     - ``sum_valid`` stuck at 1 in ``gate_enable_next`` (lane 0)
     - power only
     - ``zoom_sum_valid_stuck_high.patch``
   * - ``spd`` default
     - 101
     - ``spd_lane.sv:206``
     - ``start`` stuck at 1 as the load of ``band_q`` (lane 1)
     - functional, no allowed input found
     - the sequencer holds the step's settings for the whole step, so the latch reloads the same value
   * - ``spd`` default
     - 105
     - ``spd_zoom.sv:122``
     - ``sum_valid`` inverted in ``gate_enable_next`` (lane 1)
     - power only
     - ``zoom_sum_valid_inverted.patch``
   * - ``spd`` ``--seed 2``
     - 3
     - ``spd_zoom.sv:122``
     - ``sum_valid`` stuck at 1 in ``gate_enable_next`` (lane 0)
     - power only
     - ``zoom_sum_valid_stuck_high.patch``
   * - ``spd`` ``--seed 2``
     - 6
     - ``spd_fft.sv:240``
     - ``last_period`` stuck at 0 in ``reading`` (lane 0)
     - power only
     - ``watch/fft_drain_read_kept.patch``
   * - ``spd`` ``--seed 2``
     - 7
     - ``spd_regfile.sv:302``
     - ``dropped_enable`` stuck at 0
     - functional, no allowed input found
     - the counter is zero from reset and a write only clears it, so it needs a dropped frame. None can occur,
       because the engine's frame (4,647 cycles) is shorter than the shortest fill (8,192 cycles at R = 8)
   * - ``spd`` ``--seed 2``
     - 19
     - ``spd_coherence.sv:84``
     - ``slot_free`` stuck at 1 in ``issue`` (lane 1)
     - functional, record timing only
     - only the cycle in which a record leaves while ``spur_tready`` holds it back, which the bench does not
       judge and the interface leaves free
   * - ``spd`` ``--seed 2``
     - 91
     - ``spd_lane.sv:157``
     - ``~lane_done_next & lane_work`` stuck at 1 (lane 0)
     - power only
     - ``lane_gate_work_stuck_high.patch``
   * - ``spd`` ``--seed 2``
     - 92
     - ``spd_zoom.sv:122``
     - ``gate_enable_next`` stuck at 1 (lane 1)
     - power only
     - ``zoom_gate_enable_stuck_high.patch``
   * - ``spd`` ``--seed 2``
     - 93
     - ``spd_coherence.sv:84``
     - ``waiting`` stuck at 1 in ``~waiting`` (lane 0)
     - functional, record timing only
     - only the cycle in which a record leaves while ``spur_tready`` holds it back, which the bench does not
       judge and the interface leaves free
   * - ``spd`` ``--seed 2``
     - 95
     - ``spd_clock_gate.sv:14``
     - ``~rst_n`` inverted in one SRAM gate (lane 1, memory 1)
     - power only
     - ``gate_reset_term_inverted.patch``, which inverts the term in every gate
   * - ``spd`` ``--seed 2``
     - 100
     - ``spd_regfile.sv:314``
     - ``|frame_dropped`` inverted in ``dropped_enable``
     - power only
     - ``dropped_enable_inverted.patch``
   * - ``spd`` ``--seed 2``
     - 105
     - ``spd_cmul.sv:45``
     - ``load`` stuck at 1 as the load of ``b_im_q`` (lane 1)
     - power only
     - ``multiplier_load_stuck_high.patch`` (``b_im_q`` moved out of the load)
   * - ``spd`` ``--seed 3``
     - 5
     - ``spd_lane.sv:147``
     - ``take`` inverted in ``lane_work`` (lane 0)
     - power only
     - ``lane_take_inverted.patch``
   * - ``spd`` ``--seed 3``
     - 6
     - ``spd_accum.sv:172``
     - ``mag_din[30]`` stuck at 0 (lane 0)
     - functional
     - a bin summed to ``2**30``, about 2,731 frames of a full-scale tone
   * - ``spd`` ``--seed 3``
     - 10
     - ``spd_sram.sv:30``
     - ``~wen`` stuck at 1 at ``A_REN`` of ``u_frame_pong`` (lane 0)
     - power only
     - ``watch/frame_read_on_write.patch``, which holds ``A_REN`` high in every SRAM
   * - ``spd`` ``--seed 3``
     - 29
     - ``spd_lane.sv:147``
     - the first seven terms of ``lane_work`` inverted (lane 0)
     - power only
     - ``lane_work_inverted.patch``
   * - ``spd`` ``--seed 3``
     - 30
     - ``spd_lane.sv:157``
     - ``~lane_done_next & lane_work`` stuck at 1 (lane 1)
     - power only
     - ``lane_gate_work_stuck_high.patch``
   * - ``spd`` ``--seed 3``
     - 92
     - ``spd_lane.sv:206``
     - ``start`` inverted as the load of ``threshold_q`` (lane 0)
     - functional, no allowed input found
     - the sequencer holds the step's settings for the whole step, so the latch reloads the same value in
       every lane clock cycle after the start
   * - ``spd`` ``--seed 3``
     - 97
     - ``spd_zoom.sv:445``
     - ``sum_valid`` never reset (lane 0)
     - power only
     - ``watch/zoom_sum_valid_reset_dropped.patch``
   * - ``spd`` ``--seed 3``
     - 98
     - ``spd_fft.sv:207``
     - bit 0 of the slot counter's value after an abort (lane 0)
     - functional, no allowed input found
     - the engine is idle after an abort, and the next start clears the counter
   * - ``spd`` ``--seed 3``
     - 99
     - ``spd_fft.sv:317``
     - ``slot_q[1]`` stuck at 1 as the load of ``product_im`` (lane 1)
     - power only, new patch
     - ``watch/transform_product_load_stuck_high.patch``, with the watch's new product register rule. The
       register takes the multiplier's output in every slot of the butterfly passes, which nothing reads
   * - ``spd`` ``--seed 3``
     - 101
     - ``spd_coherence.sv:109``
     - ``slot_free`` stuck at 1 as the clear of ``waiting`` (lane 0)
     - functional, record timing only
     - only the cycle in which a record leaves while ``spur_tready`` holds it back, which the bench does not
       judge and the interface leaves free
   * - ``spd`` ``--seed 3``
     - 108
     - ``spd_lane.sv:147``
     - the coherence test's ``busy`` inverted in ``lane_work`` (lane 0)
     - power only
     - ``lane_test_busy_inverted.patch``
   * - ``spd_one_lane`` default
     - 1
     - ``spd_regfile.sv:335``
     - ``dropped[5]`` stuck at 0
     - functional, no allowed input found
     - needs a dropped frame. None can occur, because the engine's frame (4,647 cycles) is shorter than the
       shortest fill (8,192 cycles at R = 8)
   * - ``spd_one_lane`` default
     - 30
     - ``spd_lane.sv:246``
     - bit 2 of ``frames_taken + 1`` stuck at 0
     - functional
     - a step of five frames or more, which never ends. No bench case has more than four. The 4,096-frame
       average of ``make long-sim`` would reach it, but was not run
   * - ``spd_one_lane`` default
     - 93
     - ``spd_zoom.sv:122``
     - ``sum_valid`` stuck at 1 in ``gate_enable_next``
     - power only
     - ``zoom_sum_valid_stuck_high.patch``
   * - ``spd_one_lane`` default
     - 110
     - ``spd_lane.sv:147``
     - the first four terms of ``lane_work`` stuck at 1
     - power only
     - ``watch/lane_work_request_terms_stuck_high.patch``
   * - ``spd_one_lane`` ``--seed 2``
     - 0
     - ``spd_zoom.sv:122``
     - ``sum_valid`` stuck at 1 in ``gate_enable_next``
     - power only
     - ``zoom_sum_valid_stuck_high.patch``
   * - ``spd_one_lane`` ``--seed 2``
     - 3
     - ``spd_fft.sv:240``
     - ``last_period`` stuck at 0 in ``reading``
     - power only
     - ``watch/fft_drain_read_kept.patch``
   * - ``spd_one_lane`` ``--seed 2``
     - 5
     - ``spd_regfile.sv:302``
     - ``dropped_enable`` stuck at 0
     - functional, no allowed input found
     - as ``spd`` ``--seed 2`` number 7
   * - ``spd_one_lane`` ``--seed 2``
     - 27
     - ``spd_lane.sv:248``
     - bit 7 of ``frames_taken + 1`` stuck at 0
     - functional
     - a step of 129 frames or more, which never ends, as in ``make long-sim`` (not run)
   * - ``spd_one_lane`` ``--seed 2``
     - 91
     - ``spd_lane.sv:157``
     - ``~lane_done_next & lane_work`` stuck at 1
     - power only
     - ``lane_gate_work_stuck_high.patch``
   * - ``spd_one_lane`` ``--seed 2``
     - 93
     - ``spd_coherence.sv:84``
     - ``waiting`` stuck at 1 in ``~waiting``
     - functional, record timing only
     - only the cycle in which a record leaves while ``spur_tready`` holds it back, which the bench does not
       judge and the interface leaves free
   * - ``spd_one_lane`` ``--seed 3``
     - 2
     - ``spd_records.sv:87``
     - ``fill[1]`` stuck at 0 in ``waiting``
     - functional
     - ``spur_tready`` held low behind a second beat while the lane pushes its second record: a full buffer
       counts as empty and the sweep hangs
   * - ``spd_one_lane`` ``--seed 3``
     - 5
     - ``spd_lane.sv:147``
     - ``take`` inverted in ``lane_work``
     - power only
     - ``lane_take_inverted.patch``
   * - ``spd_one_lane`` ``--seed 3``
     - 6
     - ``spd_accum.sv:172``
     - ``mag_din[30]`` stuck at 0
     - functional
     - as ``spd`` ``--seed 3`` number 6
   * - ``spd_one_lane`` ``--seed 3``
     - 9
     - ``spd_sram.sv:30``
     - ``~wen`` stuck at 1 at ``A_REN`` of ``u_frame_pong``
     - power only
     - ``watch/frame_read_on_write.patch``
   * - ``spd_one_lane`` ``--seed 3``
     - 23
     - ``spd_lane.sv:147``
     - the first seven terms of ``lane_work`` inverted
     - power only
     - ``lane_work_inverted.patch``
   * - ``spd_one_lane`` ``--seed 3``
     - 91
     - ``spd_lane.sv:206``
     - ``start`` inverted as the load of ``threshold_q``
     - functional, no allowed input found
     - as ``spd`` ``--seed 3`` number 92
   * - ``spd_one_lane`` ``--seed 3``
     - 95
     - ``spd_zoom.sv:445``
     - ``sum_valid`` never reset
     - power only
     - ``watch/zoom_sum_valid_reset_dropped.patch``
   * - ``spd_one_lane`` ``--seed 3``
     - 96
     - ``spd_fft.sv:207``
     - bit 0 of the slot counter's value after an abort
     - functional, no allowed input found
     - as ``spd`` ``--seed 3`` number 98
   * - ``spd_one_lane`` ``--seed 3``
     - 97
     - ``spd_coherence.sv:109``
     - ``slot_free`` stuck at 1 as the clear of ``waiting``
     - functional, record timing only
     - only the cycle in which a record leaves while ``spur_tready`` holds it back, which the bench does not
       judge and the interface leaves free
   * - ``spd_one_lane`` ``--seed 3``
     - 99
     - ``spd_regfile.sv:127``
     - ``req_seen`` never reset
     - functional, no allowed input found
     - its gate is open in reset and ``req_sync`` is reset, so the flop takes 0 at the first edge of a reset.
       Only a core reset with no clock edge in it would differ. The same mutant is proved equivalent at two
       lanes (``--seed 3`` number 102)
   * - ``spd_one_lane`` ``--seed 3``
     - 100
     - ``spd_lane.sv:147``
     - the coherence test's ``busy`` inverted in ``lane_work``
     - power only
     - ``lane_test_busy_inverted.patch``
   * - ``spd_one_lane`` ``--seed 3``
     - 108
     - ``spd_fft.sv:298``
     - ``~slot_q[1]`` stuck at 1 in ``mul_load``
     - power only
     - ``watch/transform_load_slot_stuck_high.patch``

Only ``--seed 3`` number 99 of the two-lane block needed a new patch. The transform's product register
(``product_re`` and ``product_im``) loads in slots 2 and 3 of each period. With the load stuck at 1 for
``product_im``, the register also takes the multiplier's output in slots 0 and 1. In the cross-product pass
the output holds from slot 3 to slot 1, so the register takes the same value, and in the butterfly passes
nothing reads it. The ports do not change and no gate opens in another cycle, so no rule of the watch could
see it. The transform watch now also requires that the product register change only at an edge that ends
slot 2 or 3. The patch (``watch/transform_product_load_stuck_high.patch``) fails the ``one_lane`` run on
this rule with 2,036 faults at either lane count while the bench passes, and ``make
gate-watch-product-selftest`` shows the rule refusing the same copy. With the RTL's assertions on, the
patched copy passes the ``one_lane`` and ``workload`` runs, so the patch has no assertion replay.

Counting the power-only survivors as caught, as the watch does in the simulator, gives the figures below.
The sign-off command cannot count them, so the verdicts above stand.

.. list-table::
   :header-rows: 1

   * - Draw
     - ``spd``
     - ``spd_one_lane``
   * - default
     - 29 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - ``--seed 2``
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``--seed 3``
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20

On the release RTL (commit ``fa25eb4`` with the self-tests' fix of ``bd3b99e``) the replays, the watch
and their self-tests passed on both blocks, with ``THREADS=3``.

.. list-table::
   :header-rows: 1

   * - Target
     - ``spd``
     - ``spd_one_lane``
   * - ``make mutant-replay``
     - pass, 31 patches
     - pass, 31 patches
   * - ``make gate-watch``
     - pass, 12 runs, 99 gates
     - pass, 12 runs, 72 gates, 6 of them idle gates
   * - ``make gate-watch-replay``
     - pass, 26 patches and the multiplier's operand load
     - pass, 32 patches and the multiplier's operand load
   * - self-tests
     - ``mutant-replay-selftest``, ``gate-watch-replay-selftest``, ``gate-watch-unit-selftest`` and
       ``gate-watch-product-selftest`` refused their bad inputs
     - ``gate-watch-idle-selftest`` refused its bad input

Clock-gate watch on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-watch-netlist`` passed all twelve runs on the synthesized and the routed netlists of both
blocks, on the layouts of record 19's trial D, which the release run rebuilds from the same inputs. On the
routed netlists it watched 99 gate cells at two lanes and 72 at one lane, 6 of them idle gates. The unit,
multiplier and transform rules bind to RTL modules and did not run there. ``make
gate-watch-netlist-selftest`` refused a copy of each block's synthesized netlist of trial A with lane 0's zoom gate tied
open.

Long average
~~~~~~~~~~~~

You run the 4,096-frame average with ``make long-sim`` (``BLOCK=spd_one_lane`` for the one-lane block). It
builds the bench in Verilator with two monitors bound into every lane (``tb/spd_long_monitor.sv``). The frame
monitor records the highest value of the lane's ``frames_taken`` and which of its 13 bits rose and fell. The
sum monitor takes every magnitude sum that the accumulate unit registers into ``mag_din[31:0]`` and records
the highest, its bin, and which bits were ever set. Both print one line per lane after the bench's verdict,
and the run fails when a lane takes no frame or its accumulate unit writes no sum. ``make long-sim-selftest``
runs the idle run, which passes the bench without a frame, through the same build and passes only if the
monitors refuse it. It passes on both blocks.

On ``spd`` the run passes on the RTL of commit ``d91e8af`` (trial A, whose lanes differ from the release
only in the multiplier's stage gates) in 533 s of simulation (252 ms of simulated time, 8,388,608 input
pairs), and the 6 records equal the model's. It was run again on the release RTL (commit ``19aa1dc``) with the same figures: 33,560,521 checks, no
error, 6 records, in 552 s of simulation. The model
writes the one-lane block's long case with ``gen_cases.py --long --lanes 1``: the same input pairs and the
same floor and threshold rule, with the first offset alone, so that it runs as one step at one lane. ``make
BLOCK=spd_one_lane long-sim`` reads it from ``build/model/one_lane_long`` and passes on the release RTL in
398 s of simulation, and its 3 records equal the model's. The two-lane long case and the cases in
``tests/cases`` are unchanged byte for byte.

.. list-table::
   :header-rows: 1

   * - Block and lane
     - Highest ``frames_taken``
     - Bits that rose
     - Bits that fell
     - Highest magnitude sum (bin)
     - Bits 24 to 31 set
   * - ``spd``, lane 0
     - 4,096
     - 0 to 12
     - 0 to 11
     - 1,954,357 (21)
     - none
   * - ``spd``, lane 1
     - 4,096
     - 0 to 12
     - 0 to 11
     - 2,370,638 (219)
     - none
   * - ``spd_one_lane``, lane 0
     - 4,096
     - 0 to 12
     - 0 to 11
     - 1,954,357 (21)
     - none

Every lane writes 1,048,576 sums (256 bins in each of 4,096 frames). Bit 12 of ``frames_taken`` rises at the
last frame and stays set until the next start, which this run does not have. The highest sums equal the
model's records for bins 21 and 219. No written sum sets a bit above 21, so ``mag_din[30]`` (a sum of 2**30,
about 450 times the highest here) is out of the long average's reach. The case's tones lie well below full
scale. Catching that survivor needs a case with a full-scale tone over at least 2,731 frames.

Bits 2 and 7 of ``frames_taken`` both rise and fall, so the run reaches the two frame counter survivors. To
see whether it also catches them, each one was written by hand into a copy of ``rtl/spd_lane.sv``, with that
bit of the counter's increment held at 0, and run through ``make long-sim`` on ``spd``. This follows the
draw's description and is not the sign-off command's own mutant. Both copies fail. The counter wraps at 4 or
at 128 frames, ``take_last`` never comes, and the bench reports no ``DONE`` 400 us after the last pair, with 0
of 6 records out. The monitors show the wrap.

.. list-table::
   :header-rows: 1

   * - Copy of ``spd``
     - Bench
     - Highest ``frames_taken``
     - Highest magnitude sum (bin)
   * - release RTL
     - pass, 6 of 6 records
     - 4,096
     - 2,370,638 (219)
   * - bit 2 of the increment at 0
     - fail, no ``DONE``, 7 errors
     - 3
     - 2,367 (219)
   * - bit 7 of the increment at 0
     - fail, no ``DONE``, 7 errors
     - 127
     - 74,263 (219)

Each run takes about 9 minutes of simulation and about 4.5 minutes to build on a loaded machine. The sign-off
command's own mutants were not run through the long average, and ``mag_din[30]`` was not tried, since no sum
in this case comes near it.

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
     - insertion delay and skew, register arrivals by gate level, unit and lane, where the latest branches
       spend their delay, each SRAM's clock against the registers that drive its inputs and capture its
       outputs with the hold delay cells on its inputs, the ungated tree's buffers and power at the typical
       corner, slew at every clock-tree pin against its Liberty limit; the extraction it used is named, and
       sign-off's is required unless another is asked for
     - a DEF with one tree buffer's output cut, a tightened slew limit, and a folder of sign-off runs that
       holds no extraction of the layout (``make clock-report-selftest``)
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
   * - ``make records-proof``
     - the one-lane record arbiter from reset: equal to its own copy, and different at ``record_ready`` from a
       copy without the gate's ``record_ready`` term
     - a copy with the gate enable's terms reordered, which it proves equal (``make records-proof-selftest``)
   * - ``make records-abort BLOCK=spd_one_lane``
     - an abort in the first hand-over of a sweep: the record hand-over watch passes the RTL and fails the
       copy without the gate's ``record_ready`` term
     - the record arbiter's gate held open, which changes nothing that the watch sees
       (``make records-abort-selftest``)
   * - ``make directed``
     - writes of one to ``DONE``, ``MBIST_ABORT`` and ``DROP`` and writes to ``DROPPED`` in each cycle from
       before the request to after ``cfg_ack`` against the hardware event, and ABORT or a rise of
       ``mbist_en`` in each cycle from six before to six after a lane's frame take and coherence pass start,
       with the design's assertions on, at 6.66 and 7.52 ns; it fails where an event is lost, an assertion
       fires, or the window misses a cycle
     - the register file's read word loaded at the access edge, and the engine gate's start terms without
       the abort (``make directed-selftest``), both lines as in release 1.6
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

On release 1.5 the three draws ran on both blocks on the release RTL, and the ``--seed 3`` draw misses its
bars on both blocks in the sign-off command's count, as it did on release 1.4. The functional survivors in
section Survivors of release 1.5 have no test in the locked bench: ``mag_din[30]`` needs a full-scale tone
over about 2,731 frames, which the long average does not reach, and the record timing survivors need
back-pressure on the record port, which the bench does not judge. The frame counter survivors are reached
and caught by ``make long-sim`` on hand-written copies, not by the sign-off command's own mutants. The long
average and the netlist watch stay out of CI for time. The watch's unit, multiplier and transform rules bind to RTL modules
and do not run on netlists.

Release 1.6 checks
------------------

Release 1.6 changes the two-lane block's clock tree and no RTL, bench or case, so the locked bench, the
watch, the draws and the long average stand as in release 1.5. The clock report is the check that changed.
On a layout it needs the parasitics of a sign-off run on exactly that DEF, and without them it stops at
each corner with a message that names the runs it searched (``make clock-report-selftest``, run on trial
C's layout and in the release run). Asked for ``CLOCK_EXTRACTION=flow`` or ``placement`` it extracts or
estimates the parasitics itself and says so on its parasitics line, and record 21 uses neither for a
figure. The report fails where a register of ``clk`` is not reached by its tree walk, where a
register's delays by wire, buffer and gate do not add up to its arrival, or where an instance matches no
unit rule of ``scripts/power_breakdown.py``. The last two were not seen to fail on a bad input.

Release 1.7 checks
------------------

Release 1.7 changes two lines of RTL and the constraints of ``mbist_en``. The locked bench and its cases
are unchanged. ``make directed`` runs a directed testbench (``tb/spd_directed_tb.sv``) beside the locked one,
on each block at both periods, 336 runs a block. Each run compiles once for its copy of the RTL and reuses
the image.

For the register port, the bench moves the hardware event one ``clk`` edge at a time against a write made
at a fixed time: the last record beat accepted (``DONE``), a rise of ``mbist_en`` in a sweep with no input
(``MBIST_ABORT``), and a forced pulse of the lanes' dropped-frame input of the register file (``DROP`` and
``DROPPED``), since no legal input drops a frame at R = 8. At every position the value returned plus the
value left must equal the number of events. The runner requires the event in every cycle from the one
before the access to the one after the commit, from the register file's strobes.

For the lanes, the bench stops a one-step sweep at R = 8 with FRAMES = 1 or 2 by ABORT or by a rise of
``mbist_en`` at a fixed edge and moves the input stream one cycle a run, so that the stop reaches each lane
in every cycle from six before to six after its frame take and its coherence pass start, as the lanes'
probes show. Every assertion of the RTL is on. After each stop it requires ``BUSY`` and ``DONE`` low,
``MBIST_ABORT`` set only for a rise of ``mbist_en``, and the same records from the next sweep as from a sweep
without a stop.

On release 1.6's RTL the bench fails 32 of 336 runs on the two-lane block and 20 on the one-lane block: the
write loses the event in exactly one position of each register case, and ``engine_clock_follows_work``
fires for a stop in the cycle of the take or of the pass start. ``make directed-selftest`` restores each of
the two lines in a copy and requires that fault's own message. Only one phase of ``cfg_clk`` against
``clk`` was run, and saturation of ``DROPPED`` was not tested.

