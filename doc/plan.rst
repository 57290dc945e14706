Luzonite-SPD design specification
=================================

Luzonite-SPD is the cross-correlation spur discriminator of a dual-channel phase noise analyzer.
It takes two phase streams of the same device under test, mixes both down at a candidate spur
offset, transforms 256-sample frames, and averages the conjugate product of channel A with channel B
over up to 4,096 frames. A bin whose averaged product stays coherent leaves the block as a spur
record. The block is hardened as one flat level, ``spd``, on IHP SG13G2 with the kit's standard
cells and eight RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs. It has two speed grades of one layout, which
close at 133 MHz and at 150 MHz at the slow corner (section Speed grades).

The ports, registers and transfer rules are given in the interface specification.
This document gives the function, the number formats, the clocking, the floorplan and the budgets.
Every arithmetic rule here is bit-exact and is implemented in the same form by the reference model
in ``model/spd_model.py``.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input stage
     - ``spd_input``
     - joins the two phase streams into pairs, at most one pair every four cycles
   * - Zoom unit (one per lane)
     - ``spd_zoom``
     - NCO, mixer, second-order CIC decimator, Hann window
   * - Lane (one per offset held)
     - ``spd_lane``
     - two frame buffers, FFT and product engine, accumulate unit, coherence test
   * - FFT and product engine
     - ``spd_fft``, ``spd_cmul``
     - in-place 256-point radix-2 transform of both channels, then A x conj(B) per bin
   * - Accumulate unit
     - ``spd_accum``
     - read-modify-write of the two accumulator banks, one bin every two cycles
   * - Coherence test
     - ``spd_coherence``
     - one pass over the 256 bins after the last frame of an average
   * - Record output
     - ``spd_records``
     - per-lane record buffer, round-robin arbiter, two-beat AXI4-Stream
   * - Sequencer
     - ``spd_sequencer``
     - sweep steps, lane enables and restarts
   * - Register file and port
     - ``spd_regfile``, ``spd_cfg_port``
     - settings and status in the ``clk`` domain, request/acknowledge port in the ``cfg_clk`` domain
   * - BIST bus
     - ``spd_mbist``
     - registers the memory BIST bus and returns read data at a fixed latency

Kit cells are used only through wrappers: ``spd_sram`` (the SRAM, with A_DLY tied to 1 and the bit
masks to ones), ``spd_clock_gate`` (sg13g2_slgcp_1, test enable on ``scan_en``), ``spd_clock_mux``,
``spd_sync`` and ``spd_reset_sync``.

The block holds ``LANES`` = 2 lanes. A sweep walks the offset table two entries at a time, one entry
for each lane.

Input stage
-----------

The hub presents the two samples of one sampling instant in the same cycle, on both streams, and
holds them until they are accepted or drops both together. Both ``tready`` outputs are driven by one
common ready signal. A pair is accepted on a rising edge of ``clk`` at which both ``tvalid`` inputs
and the common ready are high. After an accepted pair, ready stays low for the next three cycles, so
pairs are accepted at most once every four cycles. Ready is low while the core is in reset. A sample
that arrives on one stream alone is never accepted.

Every accepted pair goes to both zoom units. A zoom unit uses a pair only while its lane is collecting
frames.

Zoom unit
---------

The zoom unit of a lane restarts at the start of each step. From then on it counts the accepted pairs
``n = 0, 1, 2 ...`` and processes each as follows. ``A[n]`` and ``B[n]`` are the signed 16-bit
samples.

NCO
~~~

The 32-bit phase of pair ``n`` is ``p(n) = n * F mod 2**32``, where ``F`` is the lane's offset word
from the offset table. The phase starts at 0 at the step's first pair.

Sine and cosine come from one quarter-wave table of 65 signed 16-bit entries::

    T[k] = round(32767 * sin(pi * k / 128)),   k = 0 .. 64

``sin32(p)`` is computed as follows, with ``q = p[31:30]`` and ``x = p[29:14]`` (16 bits):

1. If ``q`` is odd, ``x`` is replaced by its bitwise complement (``65535 - x``).
2. ``i = x[15:10]`` and ``f = x[9:0]``.
3. ``s = T[i] + (((T[i+1] - T[i]) * f + 512) >> 10)``, with an arithmetic shift.
4. If ``q`` is 2 or 3, ``s`` is negated.

``cos32(p) = sin32(p + 2**30 mod 2**32)``. Both results lie in -32767 .. 32767.

Mixer
~~~~~

Each channel ``X`` (A or B) is mixed with ``exp(-j p)``::

    Xre[n] = (X[n] * cos32(p(n)) + 2**14) >> 15
    Xim[n] = (X[n] * -sin32(p(n)) + 2**14) >> 15

The shift is arithmetic. Both results fit 16 bits, because the table's magnitude is at most 32767.

CIC decimator
~~~~~~~~~~~~~

Each of the four mixer outputs (A re, A im, B re, B im) passes through its own second-order CIC
decimator with decimation ``R`` (8 .. 64, any integer). The integrators and combs are 28 bits wide and
wrap modulo ``2**28``. All state is zero at the step start. For every pair::

    i1 = i1 + x
    i2 = i2 + i1          (i2 adds the new value of i1)

On the pair ``n`` for which ``(n + 1) mod R == 0``, the decimator also computes::

    c1 = i2 - d1;  d1 = i2
    c2 = c1 - d2;  d2 = c1
    y  = c2 >> S

with ``S = ceil(log2(R * R))`` and an arithmetic shift of the 28-bit value (rounding towards minus
infinity). The table gives ``S`` for every ``R``:

.. list-table::
   :header-rows: 1

   * - R
     - S
   * - 8
     - 6
   * - 9 .. 11
     - 7
   * - 12 .. 16
     - 8
   * - 17 .. 22
     - 9
   * - 23 .. 32
     - 10
   * - 33 .. 45
     - 11
   * - 46 .. 64
     - 12

The gain ``R * R / 2**S`` lies between one half and one, so ``y`` fits 16 bits. The largest value of
``c2`` is ``4096 * 32767``, which fits the 28-bit register. The output of decimator step
``m = (n + 1) / R - 1`` is decimated sample ``m``. The first two samples of a step include the filter's
start-up transient. They are processed like any other sample.

Hann window
~~~~~~~~~~~

Decimated sample ``m`` belongs to frame ``m div 256`` at position ``t = m mod 256``. The window uses the
same table with no interpolation. ``C(t)``, the cosine of ``2 pi t / 256``, is:

.. list-table::
   :header-rows: 1

   * - t
     - C(t)
   * - 0 .. 64
     - T[64 - t]
   * - 65 .. 128
     - -T[t - 64]
   * - 129 .. 192
     - -T[192 - t]
   * - 193 .. 255
     - T[t - 192]

The window is ``W(t) = (32768 - C(t)) >> 1`` (0 .. 32767), and each of the four components ``y`` of the
sample becomes::

    w = (y * W(t) + 2**14) >> 15

which fits 16 bits. The four windowed values form the frame word at address ``t``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - A real
   * - [31:16]
     - A imaginary
   * - [47:32]
     - B real
   * - [63:48]
     - B imaginary

A frame fills in ``256 * R`` pairs, or ``1024 * R`` cycles (8,192 at R = 8).

Frame buffers and frame acceptance
----------------------------------

Each lane has two frame buffers, ``u_frame_ping`` and ``u_frame_pong``, used as a ping-pong pair. The
zoom unit writes one while the engine transforms the other. The first frame of a step goes to
``u_frame_ping``. When a frame is complete and the engine is idle, the engine takes that buffer and the
next frame fills the other one. When a frame is complete while the engine is still busy with the
previous frame, the completed frame is dropped: it is not averaged, ``STATUS.DROP`` is set, the
dropped-frame counter increments, and the next frame overwrites the same buffer. At every decimation
from 8 up, the engine's time per frame (about 4,730 cycles) is shorter than the fill time, so no frame
is dropped in normal operation.

A lane takes exactly the programmed number of frames ``N`` (register ``FRAMES``) for its average.
Once the ``N``-th frame is taken, the zoom unit stops and later pairs are ignored by that lane.

FFT
---

The engine transforms both channels of a frame in place, with one complex multiplier shared by both.
The transform is a radix-2 decimation-in-frequency FFT of 256 points with natural-order input and
bit-reversed output. Stage ``s`` (0 .. 7) has span ``h = 128 >> s``. For each group ``g`` and each
``j`` in ``0 .. h-1``, the butterfly takes the words at ``i0 = 2 h g + j`` and ``i1 = i0 + h``, with
twiddle index ``k = j << s`` (0 .. 127). The same butterfly is applied to channel A and channel B::

    d  = a - b                                       (components 17 bits)
    wr = C(k),   wi = -S(k)
    Pr = dr * wr - di * wi
    Pi = dr * wi + di * wr
    a' = (rhe((ar + br), 1), rhe((ai + bi), 1))
    b' = (sat16(rhe(Pr, 16)), sat16(rhe(Pi, 16)))

``S(k)``, the sine of ``2 pi k / 256``, is ``T[k]`` for ``k`` up to 64 and ``T[128 - k]`` above.
``rhe(v, n)`` divides by ``2**n`` and rounds half to even: with ``q = v >> n`` and ``r = v mod 2**n``,
the result is ``q + 1`` when ``r > 2**(n-1)``, or when ``r == 2**(n-1)`` and ``q`` is odd, and ``q``
otherwise. ``sat16`` limits to -32768 .. 32767. The sum ``a'`` never needs saturation.

Each stage scales by one half, so a transformed sample ``X[k]`` is ``(1/256)`` of the DFT of the
windowed frame, apart from rounding. If each input sample's magnitude is at most ``2**15``, each
butterfly output's magnitude is at most ``2**15`` plus one rounding step per stage. This is the bound
from which the product's kept bits below are chosen. After the last stage, bin ``k`` (natural order)
is at address ``bitrev8(k)``.

The lane's complex multiplier has three register stages, the operands, the partial products and the
sums, and a product changes only three cycles after its operands are loaded. Each of its four 17 x 17
products is formed in the second stage as two partial products, of the second operand's upper nine bits
(signed) and of its lower eight bits (unsigned), and the third stage adds the first shifted by eight bits
to the second, which gives the exact product. Splitting the products so shortens the multiplier's
longest path, which the speed grades' timing asked for (section Speed grades).

Cross product and magnitude
---------------------------

For each bin ``k`` the engine forms the conjugate product of channel A with channel B::

    Xr = Ar * Br + Ai * Bi
    Xi = Ai * Br - Ar * Bi
    P  = (sat20(rhe(Xr, 12)), sat20(rhe(Xi, 12)))

``sat20`` limits to -524288 .. 524287. With both magnitudes at most ``2**15``, ``|X|`` is at most
``2**30`` and each kept component is at most ``2**18``, so 20 bits leave a bit of margin and the
saturation is never reached from the bound. Dropping 12 bits keeps the smallest bins. A component of
``P`` is non-zero exactly when its own part of ``X`` exceeds 2,048 in magnitude: a bin with ``A = B = 46`` (real) gives
``Xr = 2116`` and ``P = (1, 0)``, while ``A = B = 45`` gives ``Xr = 2025`` and ``P = (0, 0)``.

The magnitude of a product or of a sum is the larger absolute part plus half the smaller, with the
half rounded down::

    mag(u, v) = max(|u|, |v|) + (min(|u|, |v|) >> 1)

Octant rule
-----------

The octant of a vector ``(x, y)`` is the index of the 45-degree sector that holds its angle, counted
from the positive real axis. Each sector holds its lower bound. The vector (0, 0) is in octant 0.

.. list-table::
   :header-rows: 1

   * - Quadrant condition
     - Octant when the second condition holds
     - Octant otherwise
   * - x > 0 and y >= 0, or x = y = 0
     - 1 if y >= x and y > 0
     - 0
   * - x <= 0 and y > 0
     - 3 if -x >= y
     - 2
   * - x < 0 and y <= 0
     - 5 if -y >= -x
     - 4
   * - x >= 0 and y < 0
     - 7 if x >= -y
     - 6

For example (1, 1) is octant 1, (-1, 1) octant 3, (-1, 0) octant 4 and (1, -1) octant 7. Two
octants ``o1`` and ``o2`` are adjacent when ``(o1 - o2) mod 8`` is 0, 1 or 7.

Accumulate unit
---------------

Two banks hold the running sums of bin ``k`` at address ``k`` (natural order):

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - ``u_acc_cross``
     - [31:0]
     - real sum, signed
   * - ``u_acc_cross``
     - [63:32]
     - imaginary sum, signed
   * - ``u_acc_mag``
     - [31:0]
     - magnitude sum, unsigned
   * - ``u_acc_mag``
     - [44:32]
     - consistency count
   * - ``u_acc_mag``
     - [63:45]
     - zero

For the first frame of an average the unit writes, for every bin::

    cross = P (sign-extended)
    msum  = mag(P)
    count = 1 if P != 0 else 0

so the banks are never cleared by a separate pass. For every later frame::

    consistent = P != 0 and octant(P) adjacent to octant(cross)
    cross      = sat32(cross + P)          (each part)
    msum       = usat32(msum + mag(P))
    count      = count + consistent

where ``cross`` is the value read from the bank before the update. The banks are single-port, so each
bin is a read followed by a write, and two bins share four cycles. The transform announces a bin in
every other cycle (slots 1 and 3 of its four-slot period), two cycles before its product is registered.
A bin's read request goes to both banks in the cycle of its announcement, the SRAMs read in the next
cycle, and the read words are registered at the SRAMs' pins one cycle later. In the following cycle the
saturating adds and the octant compare form the updated words, which are registered together with the
write request, and the SRAMs write them in the cycle after. A write therefore comes three cycles after
its read, and with bins two cycles apart the read and write requests of the four-slot period fall in
four different cycles (reads in slots 1 and 3, writes in slots 0 and 2). The assertion
``read_apart_from_write`` in ``spd_accum`` holds this in every bench run.

The updated words are registered before they reach the SRAMs' data inputs so that the paths from the
update logic end at flops. The SRAM's data-input hold at the fast corner needs delay cells on every path
into those pins; on a path from a register alone they cost nothing, while behind the update logic they
added their delay to the longest path of the block. The consistency test takes the term's octant as a
mask of its three adjacent octants, formed when the term is registered, so that the octant of the sum
selects one bit of it, and the count's increment is formed beside it and only selected.

Bound on the sums. Each product component is at most ``2**18`` and each magnitude at most
``1.5 * 2**18``. After 4,096 frames the cross sums are at most ``2**30`` and the magnitude sum at most
``1.5 * 2**30``, below the 32-bit limits (``2**31 - 1`` signed, ``2**32 - 1`` unsigned). The count is at
most 4,096, which fits 13 bits. The saturating branches of the accumulate unit can therefore not be
reached from any input, and they are excluded from coverage with this derivation.

Coherence test
--------------

After the last frame of an average the coherence test reads both banks for bins 0 to 255 in order.
For each bin::

    amag = mag(real sum, imaginary sum)
    pass = msum > FLOOR
           and amag * 2**16 >= FRACTION * msum          (48-bit unsigned compare)
           and count >= THRESHOLD

A bin is read from the magnitude bank in the cycle after its issue and from the cross bank one cycle
later. ``amag`` takes two cycles, the absolute values of both parts and then their combination, so
that it reaches the compare with the fraction product of the same bin.

``FRACTION`` is unsigned Q0.16, so a fraction of 0xC000 means 0.75. The product ``FRACTION * msum``
uses two multipliers of the lane's complex multiplier: ``msum`` is split into two 16-bit halves, each
half and the fraction are zero-extended to 17 bits, and the two partial products are added with the
upper one shifted by 16 bits. ``amag`` is at most ``3 * 2**30`` even for saturated sums, so it fits 32
bits. Without the floor, a
silent input would give ``msum = 0`` and pass every bin. Every passing bin becomes one spur record, in
ascending bin order for a lane.

Spur record
-----------

A record is two 64-bit beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [7:0]
     - bin ``k``, natural order; bins 128 to 255 are the negative frequencies ``k - 256``
   * - 0
     - [11:8]
     - offset table index of the lane's offset
   * - 0
     - [15:12]
     - zero
   * - 0
     - [28:16]
     - consistency count
   * - 0
     - [31:29]
     - zero
   * - 0
     - [44:32]
     - frames averaged (the ``FRAMES`` setting of the step)
   * - 0
     - [63:45]
     - zero
   * - 1
     - [31:0]
     - ``amag``, the magnitude of the cross sum
   * - 1
     - [63:32]
     - ``msum``, the magnitude sum

Beat 1 carries ``spur_tlast``.

Sweeps and steps
----------------

A write of 1 to ``CTRL.START`` starts a sweep over the first ``OFFSETS`` entries of the offset table.
Step ``s`` gives lane 0 the entry ``2s`` and lane 1 the entry ``2s + 1``. A lane with no entry in a
step (lane 1 in the last step of an odd count) is disabled for that step and its clock is stopped. At
the start of each step every enabled lane latches its table index, offset word, decimation, frame
count, fraction, threshold and floor, and restarts its zoom unit. Register writes during a step
therefore take effect at the next step.

A step ends when every enabled lane has finished its average, its coherence pass, and has handed its
last record to the record buffer. The next step starts only then. ``STATUS.STEP`` shows the index of
the step in progress. The sweep ends after its last step, and ``STATUS.DONE`` is set once every record
of the sweep has left the block (the last beat is accepted). ``STATUS.BUSY`` is high from the start
write until then.

Because a step restarts its zoom units, a test that needs exact results for a later step stops its
input before the step boundary and resumes once ``STATUS.STEP`` shows the new step.

Cycle budget
------------

At R = 8 a frame fills in 8,192 cycles, and the lane must finish the transform, the product and the
accumulation of the previous frame in that time.

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
   * - FFT: 8 stages of 128 butterflies, 4 SRAM accesses each, plus a pipeline drain per stage
     - about 4,200
   * - Product and accumulation: 256 bins at 2 cycles, plus drain
     - about 530
   * - Total per frame
     - about 4,730

The coherence pass takes about 270 cycles, or up to about 1,030 when every bin of both lanes passes and
the output port limits it. It runs after the average and is not part of the frame budget.

The bench's workload run prints ``FIGURE frame_cycles N``. ``N`` is measured at the ports, from the
accepted input pair that completes an average's final frame to that average's first record beat, and
must be at most 8,192. The same run reads the dropped-frame counter over the register port, requires
zero, and requires the programmed frame count in every record.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 6.66 ns (150 MHz grade), 7.52 ns (133 MHz grade)
     - every unit, the register file and the SRAMs
   * - ``cfg_clk``
     - 20 ns
     - the register port's interface only, asynchronous to ``clk``
   * - both, in shift mode
     - 40 ns
     - scan shift at 25 MHz

In test mode (``test_mode`` = 1) the clock mux ``u_cfg_clock_mux`` clocks the register port's flops
from ``clk``, so the eight scan chains are balanced across the whole block without lockup latches.

Clock gating
~~~~~~~~~~~~

Every gate's enable follows work: an accepted input pair, a busy engine, an SRAM access or a register
write. The enable of each gate in the table comes from a flop beside its gate and is computed a cycle ahead.
The zoom unit's group gates are the exception described below.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - lane gate (one per lane)
     - the lane is enabled in the step in progress, or the memory BIST is on
   * - zoom unit gate
     - a pair is being processed by an active zoom unit
   * - zoom group gates (15 a unit, below the zoom unit gate)
     - the group loads or is cleared by the step restart (table below)
   * - zoom step settings gate
     - ``step_start``, on the free-running clock
   * - engine gate
     - the engine transforms, multiplies, accumulates or tests, or a frame take or test start comes without
       an abort
   * - transform, accumulate unit and coherence test gates (below the engine gate)
     - the unit is busy or starts (table below)
   * - SRAM gate (one per SRAM)
     - an access to that SRAM is issued
   * - capture register gate (one per SRAM)
     - read data is due at the SRAM's output
   * - register gates (one per register of the register file)
     - that register is written
   * - register port's held-word gate, on ``cfg_clk``
     - no request is held (``~req_level``), so it runs in every ``cfg_clk`` cycle between requests and
       stops while the core reads the held words

Inside the zoom unit, the unit's gate is the master of 15 group gates. Each group gate opens only in the
cycles in which its registers load or are cleared by ``step_clear``, the cycle after ``step_start``. Pairs
arrive at most one every four cycles, so most groups load in one or two slots of four, and the CIC combs
and the window once per decimated sample. The enable of a group that ``step_clear`` resets must hold the
clear term, because the input stops before a step boundary and a gate opened by the load alone would keep
the old step's state. The registers that load in every cycle while pairs stream (``pipe``, ``decim_pipe``,
``mixer_a`` and the mixer multiplier's stages) stay on the unit's clock. A copying stage (the base and sign
delays and the stages of the interpolation and window multiplier) is clocked in the cycles after the
register it copies has loaded, and its copy is read only then.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Enable
   * - count
     - ``decim_count``
     - ``start | step_clear``
   * - phase
     - ``phase``
     - ``pipe[1] | step_clear``
   * - lookup
     - ``aux_a``, ``aux_b``, ``base_early``, ``negate_early``
     - ``start | pipe[1] | window_load``
   * - base middle, base late
     - ``base_middle``, ``negate_middle``; ``base_late``, ``negate_late``
     - ``pipe[1] | pipe[2]``; ``pipe[2] | pipe[3]``
   * - aux partial, aux product
     - the interpolation and window multiplier's two stages
     - ``pipe[1] | pipe[2] | mul_valid``; ``pipe[2] | pipe[3] | sum_valid``
   * - held
     - ``held_a``, ``held_b``
     - ``pipe[2]``
   * - mixer B, cosine
     - ``mixer_b``; ``cosine``
     - ``pipe[3] | pipe[5]``; ``pipe[4]``
   * - integrators
     - ``integ1``, ``integ2``
     - ``pipe[6..10] | step_clear``
   * - combs
     - ``delay1``, ``comb_diff``, ``delay2``
     - ``decim_pipe[8..12] | step_clear``
   * - gain
     - ``window_gain``
     - ``decim_pipe[2]``
   * - window
     - the window control, ``sample_valid_q`` and ``index``
     - ``decim_pipe[9] | window_load | mul_valid | sum_valid | product_valid | sample_valid_q | step_clear``
   * - frame
     - ``frame``
     - ``decim_pipe[9..12] | product_valid``

The step settings ``offset`` and ``decim`` load at ``step_start``, when the unit's gate is still closed, so
they sit behind a gate of their own on the free-running clock, opened by ``step_start``. Each group enable
is combinational from registers of the unit and reaches its gate within the cycle, and the sign-off timing
checks it against the early clock at the gate.

The engine gate is the master of three unit gates. The transform runs for about 4,650 cycles of a frame
pair, the accumulate unit for about 516 of them and the coherence test for one pass at the end of an
average, so each unit is clocked only for its own work. Each enable is the unit's busy term or its start
term, which for these units is also the clear. An abort clears a unit's state only while it is busy, when
its gate is open. The coherence test's busy term includes ``record_valid``, so its gate stays open while
the record buffer holds a record back.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_fft_gate``
     - the transform (``u_fft``)
     - ``fft_busy | engine_start_q``
   * - ``u_accum_gate``
     - the accumulate unit (``u_accum``)
     - ``accum_busy | product_ahead``
   * - ``u_test_gate``
     - the coherence test (``u_coherence``)
     - ``test_busy | test_start_q``

The lane's other registers stay on the lane clock. The frame-word capture registers have their own capture
gates and take every BIST read, the frame buffers' address and write registers are also loaded by the zoom
unit's writes, the accumulator banks' addresses are shared by the accumulate unit and the coherence test,
and ``zoom_word`` loads on an accepted sample. The multiplier stays on the engine clock. Its operand
registers load only on a load. Its two product stages were tried behind gates of their own, enabled by the
load registered once and twice, but a fourth level of gates below the lane gate made the tree delay every
free-running sink to match it, and idle power rose above release 1.4's (design review E-3).

In ``mbist`` mode the registered ``mbist_en`` opens the lane, SRAM and capture gates, so the BIST works
with no sweep programmed. Multiplier operands come from registers that hold while their gate is off.
With no valid input, only the synchronizers, the sequencer's wait state and the clock tree up to the
gates toggle.

Clock tree clusters
~~~~~~~~~~~~~~~~~~~

The tree builder groups the registers behind each clock gate into clusters and drives every cluster from
one leaf buffer. A cluster holds at most eight sinks, the library's fanout limit, which sign-off also
applies to clock nets. The cluster diameter and the leaf cell are derived from the Liberty tables, the
skew budget and the clock slew limit, and ``make clock-cluster`` repeats the derivation
(``scripts/clock_cluster.py``).

A cluster is taken as a square of side D with the leaf buffer at its centre. Its net is 1.4 times the
half-perimeter long (2.8 D), the usual Steiner factor for a net of nine pins. The nearest sink sits at
the buffer and the farthest one lies D away along the wire. The eight sinks and all of the net's wire are
hung evenly along the path to the farthest sink. This overstates that sink's Elmore delay, because the
branches to the nearer sinks leave the path early. The spread of clock arrival within the cluster is
then r D (c 2.8 D + 8 C\ :sub:`pin`) / 2. The slew at the farthest sink is the leaf's table slew at the
cluster's load, combined by root sum of squares with ln 4 times that delay (the library measures slew
from 20% to 80%). The inputs are listed below.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
     - Source
   * - clock wire
     - 2.486 ohm/um, 0.1448 fF/um
     - ``set_wire_rc -clock`` in the platform's ``setRC.tcl``
   * - sink clock pin
     - 5.04 fF
     - ``sg13g2_slgcp_1`` CLK; the scan flop ``sg13g2_sdfrbpq_1`` has 2.98 fF
   * - leaf input slew
     - 150 ps
     - the sign-off limit; the output tables hardly depend on it
   * - candidate leaves
     - ``sg13g2_buf_2``, ``_4``, ``_8``, ``_16``
     - ``cts_buffers``

Every sink is counted at the clock gate's pin, because a master gate can drive up to 15 gates (the zoom
unit) and they can fill a cluster of their own.

Three limits apply:

- The spread within a cluster must stay within a quarter of ``cts_max_skew``, 37.5 ps. The builder
  balances the latency from leaf to leaf but cannot balance the sinks of one leaf, so this spread remains
  after balancing. The other three quarters are left for the balance error between clusters of unequal
  load and wire, for the branches behind the clock gates and for the change that routing makes to the
  estimated wires.
- The slew at the farthest sink must stay 15% below its limit, the margin that timing repair keeps. The
  limit is 150 ps at the typical corner (sign-off's clock-pin limit) and the pin's Liberty limit of
  2.507 ns at the slow corner.
- The cluster's load must stay 10% below the leaf's ``max_capacitance``.

The table gives the slew at the farthest sink in ps, at the typical and the slow corner. A star marks a
leaf that meets all three limits.

.. list-table::
   :header-rows: 1

   * - D (um)
     - Load (fF)
     - Spread (ps)
     - ``buf_2``
     - ``buf_4``
     - ``buf_8``
     - ``buf_16``
   * - 100
     - 80.9
     - 10.1
     - 174 / 267
     - 98 / 149 \*
     - 59 / 87 \*
     - 42 / 59 \*
   * - 150
     - 101.2
     - 18.9
     - 216 / 331
     - 119 / 180 \*
     - 72 / 104 \*
     - 51 / 70 \*
   * - 200
     - 121.4
     - 30.2
     - 259 / 396
     - 142 / 213
     - 87 / 122 \*
     - 64 / 83 \*
   * - 220
     - 129.5
     - 35.4
     - 276 / 422
     - 152 / 227
     - 93 / 130 \*
     - 71 / 89 \*
   * - 250
     - 141.7
     - 44.0
     - 302 / 461
     - 167 / 247
     - 105 / 143
     - 81 / 100

``sg13g2_buf_2`` exceeds the slew limit at every diameter, and ``sg13g2_buf_4`` holds it up to about
165 um. The derivation takes the smallest leaf that holds the slew first, and then the widest cluster at
which it still does, so the diameter is 160 um with ``sg13g2_buf_4`` leaves. The spread there is about
21 ps, well inside the 37.5 ps share, which is reached only at D = 228 um. A first derivation took the
widest cluster within the share (220 um) with the ``sg13g2_buf_8`` leaves that it needs, and raised the
tree's power by 1.5 mW at two lanes (design review, E-4). The leaf cell is named to the tree builder
with ``-sink_clustering_buffer``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``cts_cluster_size``
     - 8
   * - ``cts_cluster_diameter``
     - 160 um
   * - leaf cell
     - ``sg13g2_buf_4``

A timing run on the same cluster of 220 um (the kit's tables, the wire as above) gave 92 ps and 123 ps at
the farthest sink and a spread of 28 ps, so the model's bound is about 25% high on the spread and 1 to
7 ps high on the slew.

If the builder measures a cluster's diameter corner to corner rather than as the side of the square,
the spread at 160 um is about a third of the figure above.

Clock tree balance
~~~~~~~~~~~~~~~~~~

The tree builder balances every branch of ``clk`` against the deepest one, the branches behind one, two or
three clock gates and the 237 free-running registers alike (spare flops, synchronizers, gate enables). It
delays an early branch with a chain of buffers of one load each. After the builder, the flow makes changes
that it cannot see. Each lane's memory gates are hung on the lane's trunk, so that the SRAMs are clocked
early (Clock gating), and the clock gates already stand at their registers' centre. The steps below keep
the tree balanced after these changes. ``make clock-report`` measures the result on sign-off's extraction:
arrivals by gate level, unit and lane, the delay of the latest branches by wire, buffers and gates, each
SRAM's clock against the registers at its inputs and outputs, and the ungated tree's buffers and power.

.. list-table::
   :header-rows: 1

   * - Step
     - Blocks
     - Why
   * - size each lane trunk's driver for the lane's latest register, from the tree cells
     - both
     - the memory gates load the trunk with wire to both SRAM columns of the lane; in release 1.5 the
       two-lane block's lane 0 trunk stayed an ``sg13g2_buf_2`` with a 0.73 ns slew
   * - route the tree's nets above the leaves on Metal4 and Metal5, and estimate them there
     - ``spd``
     - the lane engines lie up to 2 mm from the clock pin, and on Metal2 and Metal3 the wire set the
       tree's depth
   * - move each gate's enable cell beside the gate, with the gate, before the tree
     - ``spd``
     - a lane gate's ``sg13g2_nand4_1`` drove 400 um of wire, and the gating check from the reset
       synchronizer had the worst setup slack
   * - size down every buffer before the gates whose sinks all keep their arrival within 10 ps and their
       slew within 150 ps
     - ``spd``
     - the builder's delay chains before the gates clock in idle too

The one-lane block takes only the first step, and it keeps its trunk driver, an ``sg13g2_buf_16``
already, so its layout is release 1.5's byte for byte. Its registers spread over 0.445 ns, with the latest
at 2.522 ns (runs/, record 21).

In the two-lane block the steps took the spread from 0.892 to 0.468 ns and the latest arrival from 3.326 to
2.746 ns, against targets of 0.45 and 2.7 ns, with the ungated tree at 1.825 mW against release 1.4's
1.974 mW. The builder's latency moves by up to 0.17 ns with the placement around the gates (design review,
T-3), which is as much as the margins that are missing.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register port's interface. Each is asserted
asynchronously and released through a two-stage reset synchronizer of its own domain. The register
port also holds a synchronized copy of the core reset in the ``cfg_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 60 ns (3 ``cfg_clk`` cycles, 8 ``clk`` cycles at 7.52 ns, 9 at 6.66 ns)
     - Every unit of the core returns to idle, a running sweep ends without its records, ``tready`` is low,
       the register file returns to its reset values. The register port withdraws a request in progress and
       gives no ``cfg_ack`` while the core is in reset. A request that is still held high after the reset is
       captured again and served once.
   * - ``cfg_rst_n`` alone
     - 60 ns (3 ``cfg_clk`` cycles, 8 ``clk`` cycles at 7.52 ns, 9 at 6.66 ns)
     - The register port returns to idle and gives no ``cfg_ack``. The core, its register file and the lanes
       keep running, so a sweep in progress completes with correct records. A write whose request had
       already reached the core is completed by the core with the held address and data, which are not reset.
   * - both together
     - 60 ns
     - both of the above

The minimum length lets the other domain's synchronizers see the reset: the core reset reaches the
``cfg_clk`` domain within two ``cfg_clk`` cycles (40 ns), and the port's withdrawn request reaches the
core within two ``clk`` cycles, with one cycle of margin on each side.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Use
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 0
     - normal operation
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift at 25 MHz through eight chains
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - scan capture, both domains on ``clk``
   * - ``mbist``
     - ``mbist_en`` = 1, ``test_mode`` = 0, ``scan_en`` = 0
     - at-speed memory BIST from the hub's bus, with ``clk`` at the grade's period

The kit allows no SRAM access in the cycle before or after A_BIST_EN changes. A_BIST_EN therefore comes
from a second register stage of ``mbist_en``, and both the functional and the BIST memory enables are
held low while any of three delayed copies of ``mbist_en`` differ. Each lane registers that hold-off
beside its memories, from ``mbist_en`` and the first two copies a cycle ahead, so the enables of the eight
SRAMs see a local flop rather than one signal from the BIST unit in the east street. A rise of ``mbist_en`` aborts a
running sweep, discards its records that are not yet in the record buffer, and sets
``STATUS.MBIST_ABORT``. While ``mbist_en`` is high a write to ``CTRL.START`` is ignored.

The SDCs set case analysis on ``test_mode`` and ``scan_en`` only. ``mbist_en`` is left free in ``func`` and
``mbist``, because it changes while ``clk`` runs. Its path from the pin through the BIST unit's hold-off
term into each lane's hold-off register is timed at the grade's period with the BIST bus's 3.4 ns input
delay, setup at the slow corner and hold at the fast one.

Scan
----

Every flop except the SRAMs' is a muxed-D scan flop (sg13g2_sdfrbpq_1) after the floorplan. The flops
are stitched by location into eight chains of equal length within 2%, from ``scan_in[i]`` to
``scan_out[i]``. The scan ports stand in the RTL with the outputs tied low. The clock gates pass the
clock in shift through their test enable. No chain ends on a synchronizer's first stage. In test mode
the reset synchronizers are bypassed, so ``rst_n`` and ``cfg_rst_n`` are controllable.

Size
----

The first plan estimated about 32,000 cells. At two lanes, which the eight SRAMs and the one-lane power
target need, the routed block of release 1.1 holds about 59,000 placed standard cells, fillers and decaps
apart. The lanes and the zoom units hold about 90% of its logic and flops, and about 73% of all placed
cells, since the buffers that timing repair, the clock tree and the scan enable tree add carry no unit in
their names. ``make cell-count`` reports the count of the final DEF by kind and by unit. For the routed
block of commit ``bfe2a52`` it gives:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - logic and flops
     - 48,119
   * - repair buffers and resized gates
     - 5,600
   * - tie cells
     - 1,788
   * - clock tree buffers
     - 1,482
   * - hold buffers
     - 858
   * - scan enable tree
     - 815
   * - port buffers
     - 271
   * - clock gates
     - 60
   * - antenna diodes
     - 19
   * - all standard cells
     - 59,012

Of the logic and flops, the two lanes hold 14,689 and 14,645 cells and the two zoom units 6,999 and
7,011, together 43,344. The register file, record arbiter, BIST unit, sequencer, register port, input
stage and top level hold the other 4,775. Synthesis gives 49,740 cells, which the sign-off size check
compares with the specification's ceiling. Release 1.0 held 56,022 placed cells and 47,517 synthesized;
the 150 MHz grade's added registers and partial products account for most of the difference.

Floorplan
---------

The outline is a rectangle with an aspect ratio of 1.6:1, its long edge south against the hub. It was
sized once, at the RTL freeze, for a starting utilization of 52%, counting the eight SRAMs and the
synthesized cells with scan flops. The derivation is given at the end of this section. The core is fixed
at those figures in the floorplan settings (``core_width``, ``core_height``), so a later netlist moves
neither the outline nor the pins that the chip places against it. The floorplan stage and the floorplan
check report the utilization that the fixed outline gives the netlist at hand.

The lane stack sits against the north edge and leaves a south band of about 300 um. Each lane is one
horizontal row pair. Its lower row holds ``u_frame_ping`` and ``u_acc_cross`` flipped (MX) with their
pins facing north, and its upper row holds ``u_frame_pong`` and ``u_acc_mag`` unflipped, with pins
facing south. The channel between the rows, about 250 um tall, is the lane's pipeline from west to
east: the engine and its multiplier between the frame buffers, then the accumulate unit and the
coherence test between the accumulator banks. Data never crosses an SRAM, since Metal1 to Metal4 are
blocked over it and Metal5 runs east-west only.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South band, about 300 um
     - input stage and both zoom units in the west and middle part, the record buffers and arbiter in the
       east part
   * - Lane 0
     - row pair above the south band
   * - Lane 1
     - row pair above lane 0, about 50 um apart, against the north edge
   * - West street, about 275 um
     - register port, register file, sequencer, clock and reset entry
   * - Middle street, about 100 um
     - between the frame buffer and accumulator columns; the lanes' frame words and the zoom outputs pass
       here
   * - East street, about 230 um
     - the BIST bus unit, and the records from both lanes south to the arbiter

The first guided placement with the BIST unit in the south band and a middle street of 70 um overflowed
global routing by 5,548 tracks in the middle street, where the BIST buses and the zoom units' frame words
met. The BIST unit therefore sits in the east street, next to the memories' pins it drives, and the middle
street is 100 um wide. The overflow then fell to between 40 and 69 tracks over three placement seeds.

The frozen synthesis gives 795,834 um2 of cells with scan flops counted, and the eight SRAMs take
745,444 um2, together 1,541,278 um2. At 52% the core needs 2,963,996 um2. At 1.6:1 that is
2,177.70 x 1,361.06 um, which the site grid (0.48 um columns, 3.78 um rows) rounds to
2,177.76 x 1,360.80 um, or 2,963,496 um2 at 52.01%. A margin of 10 um, rounded up to the grid
(10.08 um and 11.34 um), gives a die of 2,197.92 x 1,383.48 um, 3,040,778 um2, within the
specification's limit of 3,041,000 um2. Two SRAMs side by side take 1,569 um of the core's width, and
the rest is shared by the streets. Two row pairs of 2 x 118.78 um plus a
channel of about 260 um each, the 50 um gap and a south band of about 310 um fill the height. The SRAMs keep a halo of at least 20 um. On the south edge, from west to east, the pins are:
phase stream A, phase stream B, the BIST bus and the spur records, in the order of the hub's pin list
that the project keeps. The register port, clocks, reset and scan pins are on the west edge.

Power grid
----------

The standard-cell rails run on Metal1. Metal5 straps run east-west and cross each SRAM's Metal4 supply
pins (VDD!, VDDARRAY!, VSS!), and TopMetal1 straps run north-south over the whole core. The block's
supply pins are its TopMetal1 straps. TopMetal2 belongs to the chip, which draws its straps across the
block at a pitch of 100 um or finer. The static drop limit is 3% per rail.

Spare cells
-----------

The layout holds spare cells, so that a late change can be made in the metal layers alone once the base
layers are taped out. About 1% of the placed standard cells are spares, in groups of mixed kinds spread
over every unit. Each group is placed among its unit's cells as global placement left them, and is then
legalized with the rest. ``flow/spares.tcl`` holds the plan.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Placed by
   * - each lane's engine
     - 3 a lane
     - k-means over the lane's cells
   * - each lane's coherence test
     - 3 a lane
     - k-means over the unit's flops
   * - each zoom unit
     - 1 a unit
     - centre of the unit's cells
   * - input stage, record arbiter, BIST unit, register port
     - 1 each
     - centre of the unit's cells
   * - register file, sequencer
     - 1 each, larger
     - centre of the unit's cells

A plain group holds 33 cells: four reset flops (sg13g2_sdfrbpq_1), four inverters, six 2-input NAND
gates, three each of 2-input NOR, AOI21 and OAI21, two each of XOR2 and MUX2, one XNOR2, a buffer of each
of two strengths (sg13g2_buf_2, sg13g2_buf_4), a delay cell (sg13g2_dlygate4sd3_1) for hold fixes, and
two antenna diodes (sg13g2_antennanp), since a change in the metal layers cannot add a diode. NAND2 is the
most common gate of a mapped change, so a group holds more of it than of the others. The groups
beside the register file and the sequencer also hold six more flops, 18 more multiplexers and four more
strong buffers, since a late register takes a flop and a hold multiplexer a bit, its read takes another
multiplexer, and settings cross the die to the lanes. The coherence test decides which bins leave, so a
late change of the record rule lands there, and each lane's coherence unit has three groups of its own.
They are placed among the unit's registers, which such a change uses, and not among all of its cells. In
release 1.2 they were placed by all of the unit's cells, up to 560 um from its pipeline registers at the
unit's west end, and the band mask met 6.66 ns by only 0.080 ns.
The 22 groups hold 716 spares, about 1.2% of the placed cells, with 200 tie cells beside them.

Every input of a spare is tied low through a tie cell of its group (sg13g2_tielo, at most eight inputs
each, the library's fanout limit), and every output is open. Gates, ties and tie nets are kept from
timing repair by dont_touch. The flops stay free so that the clock tree builder can take them as sinks.

Spare flops are clocked, reset and scanned as follows:

- Each spare flop takes the core clock ``clk`` from the clock tree, so a used spare is a balanced sink.
- Each takes the synchronized core reset, on the reset net of the nearest core flop on ``clk`` that takes
  it. The flow finds the core reset's nets from the synchronizer's output stage through the test-mode
  bypass and the buffers and inverter pairs behind it, so no spare flop takes a tied-off reset pin, the
  raw reset or the register port's reset. ``clk`` and the core reset always come as a pair, because a
  reset released asynchronously to a flop's clock would need a synchronizer in that domain. This holds in
  the register port's group too, where no spare flop takes ``cfg_clk`` or ``cfg_rst_n``, so the ``cfg_clk``
  segment of the scan chain stays whole.
- The spare flops are scan flops with their scan enable and scan data tied low, and they are not on a
  chain. A used spare flop therefore works in functional and capture modes but is not scan-tested; a
  change that needs it tested can stitch it into the nearest chain in the metal layers.

In release 1.2, eight spare flops (the input stage's group and lane 0's first group) took the tied-off reset
pin of a neighbour without reset. The search above replaced the nearest-flop rule in release 1.3.

The spare flops stay on the free-running core clock, so a change can use them with no clock wiring. They
and their leaf buffers take about 0.7 mW of workload power and count towards the idle power (runs/,
record 14).

Speed grades
------------

The block has two speed grades, which share one RTL and one layout. The layout is built for the faster
grade, and each grade's sign-off judges it with its own core period.

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz grade (``spd``)
     - 150 MHz grade (``spd_150``)
   * - ``clk`` in ``func`` and ``mbist``, slow corner 1.08 V 125 C, 5% OCV, setup uncertainty 225 ps
     - 7.52 ns
     - 6.66 ns
   * - Hold at the fast corner 1.32 V -40 C, uncertainty 50 ps
     - no negative slack
     - no negative slack
   * - ``cfg_clk``, asynchronous to ``clk``
     - 20 ns
     - 20 ns
   * - Scan shift and capture
     - 40 ns
     - 40 ns
   * - Port budgets: phase streams and records, BIST bus, register port
     - 3.0, 3.4 and 9.0 ns
     - 3.0, 3.4 and 9.0 ns
   * - Core, aspect ratio, pins
     - 2,177.76 x 1,360.80 um, 1.6:1, the south and west pin order of the floorplan
     - the same
   * - Die
     - at most 3,041,000 um2
     - at most 3,041,000 um2
   * - Idle power, one lane at R = 8, flops behind clock gates
     - at most 15% and 60% of full load, at least 85%, from power runs at 7.52 ns
     - at most 15% and 60% of full load, at least 85%, from power runs at 6.66 ns
   * - Static IR drop
     - 3% per rail
     - 3% per rail
   * - Signal layers
     - Metal1 to Metal5
     - Metal1 to Metal5
   * - Throughput at R = 8
     - at most 8,192 cycles a frame
     - at most 8,192 cycles a frame

The function at the ports is the same in both grades, cycle for cycle. The constraints take the core
period from ``SPD_CORE_PERIOD`` and give 6.66 ns when it is unset, so the flow builds the 150 MHz grade,
and the 133 MHz grade's sign-off sets 7.52 ns. Every other constraint is the same in both grades. One
layout serves both because a layout that meets 6.66 ns meets 7.52 ns with the same hold, since hold does
not depend on the period, and the outline, pins, grid and power shares are those of the one layout. Two
layouts would double the closure and sign-off work for no gain in either grade.

The 150 MHz grade asked for four changes to the RTL, each from a path of the 133 MHz release's sign-off
report (design review, section Speed-grade findings): the accumulate unit registers its updated words
before the SRAMs' data inputs and the transform announces a bin every other cycle (section Accumulate
unit), the coherence test forms ``amag`` in two cycles (section Coherence test), and the complex
multiplier splits each product in two (section FFT). Together they add two cycles to a frame's
processing; the bench's workload run measures 4,898 cycles a frame.

RTL freeze
----------

The RTL is frozen at commit ``05bf242``, the state that the sign-off runs of the routed block were made
from. Commit ``2fdda47`` added the power assertions of the verification notes and nothing else. Synthesis
ignores them, and its netlist is byte for byte that of the frozen RTL. A later RTL change needs a reason from a report, a review or a failing test, given in its commit
message, and the same review as the first design.

The 150 MHz grade changed the RTL once more, in the accumulate unit, the transform's bin announcement, the
coherence test and the complex multiplier (section Speed grades), each for a path of the 133 MHz release's
sign-off report. Both grades are built from that RTL. The function at the ports is unchanged apart from two
more cycles of latency per frame, which the bench's limits allow.

Release 1.3 is an all-layer spin. It folds the band mask into the RTL (section Band mask) and gates the zoom
units' register groups (section Clock gating), for the workload power of release 1.2's breakdown. Its
function at the ports equals that of release 1.2's changed layout, cycle for cycle, as the locked bench
checks.

Release 1.7 changes the RTL of both blocks in two places. The register file loads the read word at the end
of the commit cycle, the edge at which a write's status clears and the reset of ``DROPPED`` take effect, so
that a write returns exactly the value it replaces. Each lane's engine gate takes a frame take or a test
start only without an abort, since the abort clears both start registers at that edge. The directed
testbench of the verification notes checks both, and the locked bench's cases are unchanged.

Band mask
---------

The band mask drops the records of bins far from the zoom centre, under the register ``BAND`` (interface
specification, section Band mask). Release 1.2 made it as a metal-only ECO on spare cells of the frozen
layout. From release 1.3 it is part of the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic
   * - Register file
     - ``band``, eight flops that reset to 128 behind a write gate of their own (``G_BAND``), loaded from
       ``command_wdata[7:0]`` like the other settings. The read multiplexer returns ``band`` at 0x0A, with
       bits 31:8 zero.
   * - Sequencer
     - ``set_band``, latched with the other step settings behind the settings gate
   * - Lane
     - ``band_q``, copied at the lane's start with the other step settings
   * - Coherence test
     - ``band_pass``, one flop on the engine clock that holds whether the bin in stage 5 lies within
       ``band_q``. Its distance (``bin[7] ? -bin : bin`` in 8 bits, so bin 128 gives 128) is compared a
       stage ahead, from ``bin[4]``. A bin outside the band enters stage 6 with its valid bit cleared.

A bin cleared at stage 6 never raises ``pass``, so it gives no record and never stalls the pass on a full
output slot. Its issue and its bank reads still take place, so a pass never takes longer than without the
mask, and it is shorter where a dropped bin would have waited for the output slot. The test is made a stage
ahead and the mask replaces ``valid[5]`` only at the input of ``valid[6]``, because the stall that also
clears ``valid[6]`` is the slowest path of the lane. The behaviour at the ports is that of the ECO of
release 1.2, which the same bench runs and cases judge. The assertions ``band_pass_follows_bin`` and
``band_masks_bin`` in ``spd_coherence`` check in every bench run that ``band_pass`` is the test of the bin
in stage 5 and that no bin outside the band reaches stage 6.

One-lane block
--------------

``spd_one_lane`` is the same RTL at ``LANES = 1``: lane 0 with its zoom unit and its four SRAMs, for a chip
that measures one offset at a time. Its top, ``rtl/spd_one_lane.sv``, is generated from ``rtl/spd.sv`` by
``scripts/one_lane_top.py``, which renames the module and sets the lane count, so every instance inside keeps
the two-lane block's name and one set of constraints and layout scripts serves both blocks. The interface
specification lists what you see differently at the ports (section One-lane block). Logic that only the
one-lane block needs is switched by the lane count, and is constant at two lanes, so the two-lane netlist
is release 1.3's to the byte.

.. list-table::
   :header-rows: 1

   * - Unit
     - At one lane
   * - Register file
     - ``ID`` reads 0x53504411
   * - Sequencer
     - step ``s`` gives lane 0 the table entry ``s``
   * - BIST unit
     - a read of select 4 to 7 carries an absent-memory flag through the read pipeline and loads zero into
       ``mbist_rdata``, so ``mbist_rvalid`` comes in the usual cycle
   * - Record arbiter
     - the grant index is one bit wide, so the head and pop arrays have two entries and the second reads
       zero
   * - Input stage, register file, sequencer, record arbiter, BIST unit
     - their free-clocked flops sit behind gates of their own (``IDLE_GATES``, table below)

Idle power
~~~~~~~~~~

At two lanes, with no valid input, the clock tree up to the gates and about 150 free-clocked flops take most
of the idle power, and removing lane 1 takes only its branch, so one lane would idle at about 16% of its full
load. The one-lane block therefore also gates the flops of the shared units that need no free-running clock.
Each gate's enable is a function of the unit's own flops and inputs, and two assertions beside each gate check
that the gated clock edges follow work and that work finds the gate open.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - input stage, hold-off
     - a pair is accepted, or ``tready`` is low
   * - input stage, pair register
     - a pair is accepted
   * - register file, access pipeline
     - a request level moves through the pipeline, the acknowledge falls, or a status event (done, BIST
       abort, frame drop) arrives
   * - sequencer
     - a sweep is busy, or ``START`` is written
   * - record arbiter
     - a record is offered, held or sent
   * - BIST unit
     - a delayed copy of ``mbist_en`` is high, or a read is in flight

The input stage's enables come from the stream ports within the cycle, so the gate's setup is part of those
ports' 3.0 ns budget. The first copy of ``mbist_en``, the request synchronizer, the register port, the reset
synchronizers, the lane's memory hold-off registers, the zoom unit's step settings and the spare flops stay
on the free-running clock: 19 flops of 4,146 in the synthesized netlist, against 135 without these gates.

Outline
~~~~~~~

The outline follows the block's rules: a 1.6:1 rectangle with its long edge south against the hub, sized
for a starting utilization of 52% counting the four SRAMs and the synthesized cells with scan flops, with the
same margin of 10 um to the die. The first synthesis of the one-lane RTL (commit ``efe5d62``, 26,663 cells
and 4,146 flops) gives 473,851 um2 of cells with scan flops counted, and the four SRAMs take 372,722 um2,
together 846,573 um2. At 52% the core needs 1,628,025 um2, which at 1.6:1 is 1,613.95 x 1,008.72 um. The
site grid rounds that to 1,613.76 x 1,009.26 um, or 1,628,712 um2 at 51.98%. With the margins of 10.08 um
and 11.34 um the die is 1,633.92 x 1,031.94 um, 1,686,087 um2, against the specification's limit of
1,780,000 um2. The floorplan settings fix the core at these figures.

Floorplan
~~~~~~~~~

Neither two-lane arrangement fits this outline. Two SRAMs side by side would take 1,569 um of the 1,614 um
core width, and two row pairs with the two-lane channels fill the core height. The four SRAMs therefore
stand in one column against the east edge, as two facing pairs. The accumulator pair sits above the south
band (``u_acc_cross`` flipped, ``u_acc_mag`` upright), and the frame pair against the north edge
(``u_frame_ping`` flipped, ``u_frame_pong`` upright). Every SRAM keeps R0 or MX, so the east-west Metal5
straps cross its Metal4 supply pins. Each pair's pins face its channel, which holds the SRAM input and
capture registers along the pins. The lane's engine, multiplier, accumulate unit, coherence test and the
BIST unit stand in a strip beside the column, where both channels open. The zoom unit, input stage,
register file, sequencer and register port fill the west part, and the record buffers and arbiter the south
band under the strip and the column, above the spur pins.

.. list-table::
   :header-rows: 1

   * - Vertical budget, from the north edge
     - Height (um)
   * - ``u_frame_pong``
     - 118.78
   * - frame channel
     - 150
   * - ``u_frame_ping``
     - 118.78
   * - gap between the pairs (two halos)
     - 40
   * - ``u_acc_mag``
     - 118.78
   * - accumulator channel
     - 150
   * - ``u_acc_cross``
     - 118.78
   * - south band (the rest, on the row grid)
     - 181.44

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Contents
   * - west part, full height
     - 419
     - zoom unit, input stage, register file, sequencer, register port, reset synchronizers, clock mux
   * - engine strip beside the column, above the band, and both channels
     - 340
     - lane 0 (engine, multiplier, accumulate unit, coherence test, SRAM registers), BIST unit
   * - column with its west halo and the east street
     - 855
     - the four SRAMs; the east street of 50 um takes the routes round the column's east end
   * - south band under the strip and the column
     - 1,195
     - record buffers and arbiter

The BIST unit first stood in the south band beside the record arbiter, and its buses to the accumulator
channel overflowed the east street (record 16). Beside the channels' mouths it is next to both its bus pins
and the memories it drives. The south pins keep the hub's order on the shorter edge, at 7.75 um pitch, and
the west edge holds the same pins as the two-lane block. The power grid, scan plan (eight chains within 2%)
and spare plan are the two-lane block's, and the spare groups of lane 1 and its zoom unit are left out.
