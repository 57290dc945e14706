The base with spare cells
=========================

The base is the 150 MHz layout of release 1.1 with spare cells placed in every unit (design specification,
section Spare cells), the worst path of 1.1 fixed in the RTL, and the hand-off's timer corrected. Each run
below went from the RTL to GDS with eight threads in one build folder, and sign-off judged it with
``signoff run signoff/spd_150.toml -D build=FOLDER --only slack``. The flow's own figures come from its
final stage, whose extraction reads setup about 0.2 to 0.4 ns better than sign-off's on these layouts.

Worst path of 1.1
-----------------

Release 1.1 passed at 6.66 ns by +0.169 ns on one path from the BIST unit in the east street to the enables
of all eight SRAMs::

    u_mbist.enable_copy1 -> memory hold-off -> sg13g2_inv_1 (214 fF, 1.34 ns slew) -> g_lane[1] u_frame_ping A_MEN

The BIST unit now gives the hold-off of the next cycle from ``mbist_en`` and its first two copies, and each
lane registers it on the free-running clock beside its memories (commit ``8392a40``). The assertion
``hold_next_leads_hold`` checks in every bench run that the registered copies equal the old hold-off. The
path is gone from every report of the runs below.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Flow, final stage
     - Sign-off setup
     - Sign-off hold
   * - 1: 696 spares in 20 groups, two in each coherence test
     - -0.003 ns (-0.417 before the ECO's repair)
     - -0.413 ns
     - +0.093 ns
   * - 2: the ECO's repair sizes cells (``f777410``)
     - +0.089 ns
     - -0.029 ns
     - +0.093 ns
   * - 3: strong buffers behind weak SRAM output buffers
     - +0.285 ns
     - +0.108 ns
     - +0.093 ns
   * - 4: spare flops' reset from a core flop (``e96e29f``)
     - as run 3
     - not run alone
     - -
   * - 5: 716 spares in 22 groups, three in each coherence test (``cb5bcc2``)
     - +0.144 ns
     - +0.158 ns
     - +0.094 ns
   * - 6: a buffer takes the memory gates off a trunk over the fanout limit (``b3d0027``)
     - +0.143 ns
     - +0.076 ns
     - +0.055 ns

Run 1 missed on ``g_lane[1].u_lane.want_samples`` by 0.413 ns, through two inverters that repair had left
driving 197 and 201 fF. The routed-layout repair reported no change at all: it locked every cell before it
ran, so it could size none. Run 2 locks the cells only around the legalization, and the repair sized ten
cells. The last miss, -0.029 ns, was an accumulator read::

    g_lane[1].u_lane.u_acc_cross.u_macro/A_DOUT[1] -> rebuffer28982 (sg13g2_buf_1, 190 fF, 1.20 ns slew)
    -> g_lane[1].u_lane.cross_word[1]/D

An SRAM output pin takes only a small load, so repair keeps its first buffer weak and cannot size it up.
From run 3 the ECO stage puts an sg13g2_buf_4 behind each weak buffer of an SRAM output whose net spans
over 150 um (26 in run 3, 20 in run 5). Run 4 came from sign-off's crossing check on run 3: the spare flops
of the register port's group had taken the raw ``rst_n`` of a reset synchronizer's flop, and the check
took them for synchronizer first stages that fed nothing. They now take the core reset. Run 5 is the
spare plan that the metal-only change needed (record 12). Sign-off's electrical check on run 5's changed
layout then found the lane 1 clock trunk driving nine loads, over the library's limit of eight: the tree
builder had left five on it, and the four memory gates hung there made nine. Run 6 lets a buffer take
over the memory gates of such a trunk; it is the base.

The base
--------

Run 6, commit ``b3d0027``, is the base. Its routed DEF has sha256 ``119d0cc290a44e7f...``. Sign-off's
``--record`` runs in the work tree, with the checks that give the recorded figures and the electrical
check (commit ``34ca71a`` holds the figures), gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz grade
     - 133 MHz grade
   * - Setup slack, slow corner
     - +0.076 ns
     - +0.936 ns
   * - Hold slack, fast corner
     - +0.055 ns
     - +0.055 ns
   * - Workload power, typical corner
     - 47.18 mW
     - 41.85 mW
   * - Synthesized cells
     - 49,787
     - 49,787
   * - Wire length
     - 4,248,300 um
     - 4,248,300 um
   * - Electrical (slew, load, fanout)
     - 37 of 37 items
     - 37 of 37 items

The 150 MHz grade's worst setup path is no longer the BIST hold-off of release 1.1. ``make cell-count`` on
the final DEF of run 6 gave 59,994 placed standard cells, fillers and decaps apart, of which 716 are
spares and 202 tie cells of theirs (two of them tie-high cells that repair added for spare flops whose
neighbour has no reset). Spares by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares
   * - sg13g2_nand2_1
     - 120
   * - sg13g2_sdfrbpq_1
     - 92
   * - sg13g2_inv_1
     - 80
   * - sg13g2_mux2_1
     - 76
   * - sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1
     - 60 each
   * - sg13g2_xor2_1, sg13g2_antennanp
     - 40 each
   * - sg13g2_buf_4
     - 28
   * - sg13g2_xnor2_1, sg13g2_dlygate4sd3_1, sg13g2_buf_2
     - 20 each

The release runs of record 13 sign off the base at both grades from a clean checkout.

Not checked here
----------------

Runs 1 to 5 were judged by sign-off's slack check alone, and run 6 by the record runs' checks above; the
other checks of the base ran in the release runs. The hold slack of run 6 (+0.055 ns) is below that of
runs 1 to 5 (+0.093 ns); it was not looked into, as it meets the target. Eight spare flops took a tied-off
reset (design specification, Spare cells).
