Power spin of release 1.3
=========================

Release 1.3 recovers workload power with the band mask in the RTL. The sign-off goals are ``power_mw`` at
most 43.4 mW at 6.66 ns and 38.5 mW at 7.52 ns, 8% below release 1.2. This record first splits the power
of release 1.2 by unit and by cell kind at both speed grades and counts the flop clock edges that the clock
gates remove in the workload run, then gives the changes and the same tables after them.

The breakdown of release 1.2 covers the release's base layout (routed DEF sha256 ``119d0cc290a44e7f...``),
which the sign-off runs of both grades read.

Reports read
------------

The power figures are the sign-off runs' tables of instance power, at the typical corner with the activity
of sign-off's own workload run. Both come from the build folder of the release runs:

- ``build/signoff/spd/power/instances.tsv``, 133 MHz grade (core clock 7.52 ns)
- ``build/signoff/spd_150/power/instances.tsv``, 150 MHz grade (core clock 6.66 ns)

The clock edges are counted in the gate-level workload dumps that ``make power`` wrote on the same layout,
``build/spd/checks/power/workload.vcd`` (7.52 ns) and ``build/spd/checks_150/power/workload.vcd``
(6.66 ns). The power harness dumps everything below the bench's design instance, cell ports included, so
these dumps hold every flop's ``CLK`` pin and nothing was simulated again. With ``REL`` for the release
runs' build folder, the commands were:

.. code-block:: text

   make power-breakdown POWER_BREAKDOWN_TSV=REL/signoff/spd/power/instances.tsv POWER_BREAKDOWN_EXPECT_MW=41.85
   make power-breakdown POWER_BREAKDOWN_TSV=REL/signoff/spd_150/power/instances.tsv \
        POWER_BREAKDOWN_LABEL="150 MHz grade" POWER_BREAKDOWN_EXPECT_MW=47.17
   make clock-edges CLOCK_EDGES_VCD=REL/spd/checks/power/workload.vcd
   make clock-edges CLOCK_EDGES_VCD=REL/spd/checks_150/power/workload.vcd

Without these settings, ``make power-breakdown`` reads the work tree's 133 MHz sign-off run and
``make clock-edges`` the work tree's own workload dump. Both tables add up to the release's figures:

.. code-block:: text

   power_breakdown: 133 MHz grade: 147025 instances, 41.8486 mW
   power_breakdown: 133 MHz grade: total matches 41.85 mW
   power_breakdown: 150 MHz grade: 147025 instances, 47.1747 mW
   power_breakdown: 150 MHz grade: total matches 47.17 mW

They also agree with sign-off's own split at 133 MHz. Its sequential power (21.70 mW) is the flops' row,
its clock power (9.26 mW) is the clock tree and the clock gates together, and its macro power (2.91 mW) is
the SRAMs' row.

Assigning instances
-------------------

``scripts/power_breakdown.py`` gives each instance the unit of the first pattern in an ordered list that
matches it. The SRAMs go by cell. Spare cells (``spare_*``), the clock tree, and filler and antenna cells
go by name. The units go by path, each lane's FFT, accumulate and coherence units ahead of the rest of that
lane. The top level rest holds the reset synchronizers, the configuration clock mux and the synthesis names
of the top level (such as ``_1864_``). The last groups are the scan enable tree (``scan_en_buf_*``) and the
buffers that timing repair, hold fixing, port buffering and the SRAM output drive of the flow's ECO stage
added (``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``hold``, ``input``, ``output``,
``memory_drive``, each with a counter). Gates that timing repair remapped (``remap*``) are in that group as
well. An instance that no pattern matches stops the script, so when you add a unit or a flow step that
names new cells, add its pattern to the list.

The tree builder names its buffers ``clkbuf_*``, and the clock tree script adds ``lane1_memory_trunk``
ahead of a lane's memory gates. The script holds this rule to the layout that the sign-off run read. The
1613 buffers of the clock tree are exactly the buffers and inverters whose output net the DEF marks
``USE CLOCK``.

The kind goes by cell. Clock tree buffers are the buffers of the clock tree unit, and tie cells count as
physical cells. Other logic lists the library's combinational families, so a latch or an unlisted cell
stops the script too.

Power by unit
-------------

=======================  ============  =====  ============  =====
Unit                     133 MHz (mW)      %  150 MHz (mW)      %
=======================  ============  =====  ============  =====
lane 0 zoom                     7.298   17.4         8.230   17.4
lane 1 zoom                     7.280   17.4         8.210   17.4
lane 0 FFT                      0.910    2.2         1.027    2.2
lane 0 accumulate               0.763    1.8         0.861    1.8
lane 0 coherence                1.048    2.5         1.182    2.5
lane 0 rest                     3.156    7.5         3.559    7.5
lane 1 FFT                      0.924    2.2         1.042    2.2
lane 1 accumulate               0.771    1.8         0.869    1.8
lane 1 coherence                1.055    2.5         1.190    2.5
lane 1 rest                     3.210    7.7         3.620    7.7
register file                   0.289    0.7         0.327    0.7
sequencer                       0.095    0.2         0.107    0.2
record arbiter                  0.122    0.3         0.137    0.3
input stage                     0.249    0.6         0.281    0.6
BIST unit                       0.199    0.5         0.225    0.5
register port                   0.107    0.3         0.107    0.2
top level rest                  0.020    0.0         0.022    0.0
SRAMs                           2.908    6.9         3.278    6.9
spare cells                     0.527    1.3         0.595    1.3
clock tree                      9.123   21.8        10.283   21.8
scan enable tree                0.000    0.0         0.000    0.0
repair and port buffers         1.794    4.3         2.023    4.3
physical cells                  0.000    0.0         0.000    0.0
total                          41.849  100.0        47.175  100.0
=======================  ============  =====  ============  =====

Power by cell kind
------------------

==================  ======  ============  =====  ============  =====
Kind                 Cells  133 MHz (mW)      %  150 MHz (mW)      %
==================  ======  ============  =====  ============  =====
flops                 7211        21.702   51.9        24.465   51.9
clock gates             60         0.136    0.3         0.153    0.3
clock tree buffers    1613         9.123   21.8        10.283   21.8
other buffers        13815         2.955    7.1         3.332    7.1
delay cells            626         0.175    0.4         0.197    0.4
other logic          34620         4.849   11.6         5.467   11.6
SRAMs                    8         2.908    6.9         3.278    6.9
physical cells       89072         0.000    0.0         0.000    0.0
total               147025        41.849  100.0        47.175  100.0
==================  ======  ============  =====  ============  =====

Power by unit and kind
----------------------

The tables give mW per unit and kind. The last column is the unit's whole power over its flops, in uW.

133 MHz grade:

=======================  ======  =====  =====  =======  =====  =====  =====  ========  ==========  ===========
unit                      flops  gates   tree  buffers  delay  logic  SRAMs  physical  flop count  uW per flop
=======================  ======  =====  =====  =======  =====  =====  =====  ========  ==========  ===========
lane 0 zoom               5.610  0.007  0.000    0.339  0.000  1.342  0.000     0.000         957         7.63
lane 1 zoom               5.594  0.007  0.000    0.355  0.000  1.324  0.000     0.000         957         7.61
lane 0 FFT                0.727  0.000  0.000    0.058  0.000  0.125  0.000     0.000         250         3.64
lane 0 accumulate         0.661  0.000  0.000    0.025  0.000  0.077  0.000     0.000         224         3.41
lane 0 coherence          1.048  0.000  0.000    0.000  0.000  0.000  0.000     0.000         382         2.74
lane 0 rest               2.082  0.024  0.000    0.220  0.000  0.830  0.000     0.000         816         3.87
lane 1 FFT                0.736  0.000  0.000    0.059  0.000  0.129  0.000     0.000         250         3.70
lane 1 accumulate         0.663  0.000  0.000    0.025  0.000  0.083  0.000     0.000         224         3.44
lane 1 coherence          1.055  0.000  0.000    0.000  0.000  0.000  0.000     0.000         382         2.76
lane 1 rest               2.050  0.023  0.000    0.263  0.000  0.874  0.000     0.000         816         3.93
register file             0.239  0.050  0.000    0.000  0.000  0.000  0.000     0.000         728         0.40
sequencer                 0.093  0.002  0.000    0.000  0.000  0.000  0.000     0.000         171         0.56
record arbiter            0.111  0.010  0.000    0.000  0.000  0.000  0.000     0.000         596         0.20
input stage               0.231  0.000  0.000    0.013  0.000  0.006  0.000     0.000          36         6.93
BIST unit                 0.158  0.010  0.000    0.000  0.000  0.031  0.000     0.000         246         0.81
register port             0.102  0.004  0.000    0.001  0.000  0.001  0.000     0.000          80         1.34
top level rest            0.016  0.000  0.000    0.001  0.000  0.003  0.000     0.000           4         5.02
SRAMs                     0.000  0.000  0.000    0.000  0.000  0.000  2.908     0.000           0
spare cells               0.527  0.000  0.000    0.000  0.000  0.000  0.000     0.000          92         5.73
clock tree                0.000  0.000  9.123    0.000  0.000  0.000  0.000     0.000           0
scan enable tree          0.000  0.000  0.000    0.000  0.000  0.000  0.000     0.000           0
repair and port buffers   0.000  0.000  0.000    1.596  0.175  0.023  0.000     0.000           0
physical cells            0.000  0.000  0.000    0.000  0.000  0.000  0.000     0.000           0
total                    21.702  0.136  9.123    2.955  0.175  4.849  2.908     0.000        7211         5.80
=======================  ======  =====  =====  =======  =====  =====  =====  ========  ==========  ===========

150 MHz grade:

=======================  ======  =====  ======  =======  =====  =====  =====  ========  ==========  ===========
unit                      flops  gates    tree  buffers  delay  logic  SRAMs  physical  flop count  uW per flop
=======================  ======  =====  ======  =======  =====  =====  =====  ========  ==========  ===========
lane 0 zoom               6.327  0.008   0.000    0.382  0.000  1.514  0.000     0.000         957         8.60
lane 1 zoom               6.309  0.007   0.000    0.400  0.000  1.493  0.000     0.000         957         8.58
lane 0 FFT                0.820  0.000   0.000    0.066  0.000  0.141  0.000     0.000         250         4.11
lane 0 accumulate         0.745  0.000   0.000    0.029  0.000  0.087  0.000     0.000         224         3.84
lane 0 coherence          1.181  0.000   0.000    0.000  0.000  0.000  0.000     0.000         382         3.09
lane 0 rest               2.349  0.027   0.000    0.249  0.000  0.935  0.000     0.000         816         4.36
lane 1 FFT                0.830  0.000   0.000    0.066  0.000  0.146  0.000     0.000         250         4.17
lane 1 accumulate         0.748  0.000   0.000    0.028  0.000  0.093  0.000     0.000         224         3.88
lane 1 coherence          1.189  0.000   0.000    0.000  0.000  0.000  0.000     0.000         382         3.11
lane 1 rest               2.312  0.026   0.000    0.296  0.000  0.985  0.000     0.000         816         4.44
register file             0.270  0.056   0.000    0.000  0.000  0.000  0.000     0.000         728         0.45
sequencer                 0.105  0.002   0.000    0.000  0.000  0.000  0.000     0.000         171         0.63
record arbiter            0.126  0.011   0.000    0.000  0.000  0.000  0.000     0.000         596         0.23
input stage               0.261  0.000   0.000    0.015  0.000  0.006  0.000     0.000          36         7.82
BIST unit                 0.179  0.011   0.000    0.000  0.000  0.035  0.000     0.000         246         0.91
register port             0.102  0.004   0.000    0.001  0.000  0.001  0.000     0.000          80         1.34
top level rest            0.018  0.000   0.000    0.001  0.000  0.003  0.000     0.000           4         5.43
SRAMs                     0.000  0.000   0.000    0.000  0.000  0.000  3.278     0.000           0
spare cells               0.595  0.000   0.000    0.000  0.000  0.000  0.000     0.000          92         6.46
clock tree                0.000  0.000  10.283    0.000  0.000  0.000  0.000     0.000           0
scan enable tree          0.000  0.000   0.000    0.000  0.000  0.000  0.000     0.000           0
repair and port buffers   0.000  0.000   0.000    1.799  0.197  0.026  0.000     0.000           0
physical cells            0.000  0.000   0.000    0.000  0.000  0.000  0.000     0.000           0
total                    24.465  0.153  10.283    3.332  0.197  5.467  3.278     0.000        7211         6.54
=======================  ======  =====  ======  =======  =====  =====  =====  ========  ==========  ===========

Clock edges removed by the gates
--------------------------------

``scripts/clock_edges.py`` counts the rising edges at every flop's ``CLK`` pin over the dump's window and
divides them by the rising edges of the clock port that the flop's clock net leads back to in the netlist. The
trace passes buffers, clock gates and the configuration clock mux, whose select stays at 0 through the window.
The register port's flops and the configuration reset synchronizer count against ``cfg_clk``, all others
against ``clk``. Edges removed is one minus that share. "No gate" counts the flops without a clock gate on
their path, "no edge" those that see no edge in the window. The script tallies the value lines of the 1252
nets concerned in four processes, which takes about 35 s for the 3.5 GB dump. It refuses a net that goes
unknown or whose 0 and 1 lines do not alternate.

.. code-block:: text

   clock_edges: clock mux u_cfg_clock_mux.u_cell holds its select at 0
   clock_edges: window 7414.1 to 253807.5 ns, rising edges: cfg_clk 12320, clk 32765

=================  ===========  =====  ============  ===============  =======  =======
unit                     clock  flops  edges seen %  edges removed %  no gate  no edge
=================  ===========  =====  ============  ===============  =======  =======
lane 0 zoom                clk    957         100.0              0.0       42        0
lane 1 zoom                clk    957         100.0              0.0       42        0
lane 0 FFT                 clk    250          42.6             57.4        0        0
lane 0 accumulate          clk    224          42.6             57.4        0        0
lane 0 coherence           clk    382          42.6             57.4        0        0
lane 0 rest                clk    816          32.8             67.2        2        0
lane 1 FFT                 clk    250          42.6             57.4        0        0
lane 1 accumulate          clk    224          42.6             57.4        0        0
lane 1 coherence           clk    382          42.6             57.4        0        0
lane 1 rest                clk    816          32.8             67.2        2        0
register file              clk    728           5.6             94.4       41      687
sequencer                  clk    171           9.4             90.6       16      155
record arbiter             clk    596           3.2             96.8       19      577
input stage                clk     36         100.0              0.0       36        0
BIST unit                  clk    246           8.1             91.9       20      226
register port          cfg_clk     80          60.0             40.0        7       32
top level rest     cfg_clk clk      4         100.0              0.0        4        0
spare cells                clk     92         100.0              0.0       92        0
all flops          cfg_clk clk   7211          47.8             52.2      323     1677
=================  ===========  =====  ============  ===============  =======  =======

The 6.66 ns dump gives the same table to the last digit, over 32766 edges of ``clk`` and 10911 of
``cfg_clk`` from 6874.1 to 225094.7 ns.

The dump's window is the bench's streaming window, from the first pair to the last. Sign-off's activity,
which the power tables rest on, averages over the whole bench run instead (39393 cycles of ``clk`` up to
296.2 us), which goes on for about 42 us after the last pair while the records drain. Read once from that
run's pin activity (not a project script), the zoom units' flops see 84.0% of the edges of ``clk``, the lane
engines' flops 48.0% and all flops 45.7%. The zoom units' gates therefore stay open from the first pair to
the last.

Findings on release 1.2
-----------------------

Flops (51.9%) and the clock tree (21.8%) take almost three quarters of the workload power at both grades.
The two zoom units take 14.6 mW of 41.85 mW at 133 MHz, with 1914 flops at 7.6 uW each. Their gate
(``u_zoom_gate``) passes every edge of the streaming window, so it removes nothing while the block works,
and 42 flops of each zoom unit have no gate at all. Each lane's FFT, accumulate and coherence units sit
behind the lane's engine gate, which removes 57.4% of their edges. The 92 spare flops run on the free clock
and take 0.53 mW. The 36 flops of the input stage have no gate and take 6.9 uW each.

Changes
-------

Each change was judged on a routed layout by sign-off's power check (``signoff run ... --only power``), at
both grades. The band mask alone was measured on a layout built from the commit that adds it to the RTL
(``2b79d4c``), before the zoom unit's gates; the last column's layout holds every change of the spin
(the work tree's trial build, whose layout inputs are those of commit ``930919c``; its sign-off is in record
15).

============================================  ===========  ===========  ===========  ===========
Layout                                        133 MHz, mW  saved, mW    150 MHz, mW  saved, mW
============================================  ===========  ===========  ===========  ===========
release 1.2 base                                   41.849                    47.175
band mask in the RTL                               41.590        0.259       46.883        0.292
zoom unit group gates, spare flop resets           36.785        4.805       41.463        5.420
============================================  ===========  ===========  ===========  ===========

The band mask adds 34 flops (``band``, ``set_band``, each lane's ``band_q`` and ``band_pass``) and one
clock gate, which take a few microwatts. The layout built from it came out 0.26 mW lower, mostly in the clock tree (9.12 to 8.79 mW at
133 MHz) and in hold and repair buffers, which differ from layout to layout. That is placement and repair
noise, not a saving of the mask.

The zoom unit's group gates (design specification, section Clock gating) took the two units from 14.55 to
11.26 mW at 133 MHz and the clock tree from 8.79 to 7.38 mW, since the leaf buffers behind a closed group
gate stop too. The step settings behind their own gate take 39 flops of each unit off the free clock. The
spare flop resets changed nothing measurable. Against the goals, the spin leaves 1.72 mW at 133 MHz (36.785
against 38.5) and 1.94 mW at 150 MHz (41.463 against 43.4).

After the changes
-----------------

The tables below come from the same sign-off power runs of the spin's layout (``build/signoff/p13a_133``
and ``build/signoff/p13a_150``, routed DEF of the trial build), by ``make power-breakdown``.

=======================  ============  =====  ============  =====
Unit                     133 MHz (mW)      %  150 MHz (mW)      %
=======================  ============  =====  ============  =====
lane 0 zoom                     5.645   15.3         6.365   15.4
lane 1 zoom                     5.613   15.3         6.330   15.3
lane 0 FFT                      0.895    2.4         1.009    2.4
lane 0 accumulate               0.761    2.1         0.858    2.1
lane 0 coherence                1.055    2.9         1.190    2.9
lane 0 rest                     3.177    8.6         3.583    8.6
lane 1 FFT                      0.917    2.5         1.034    2.5
lane 1 accumulate               0.764    2.1         0.862    2.1
lane 1 coherence                1.053    2.9         1.188    2.9
lane 1 rest                     3.256    8.9         3.672    8.9
register file                   0.298    0.8         0.337    0.8
sequencer                       0.095    0.3         0.107    0.3
record arbiter                  0.122    0.3         0.138    0.3
input stage                     0.255    0.7         0.288    0.7
BIST unit                       0.200    0.5         0.225    0.5
register port                   0.107    0.3         0.107    0.3
top level rest                  0.020    0.1         0.021    0.1
SRAMs                           2.904    7.9         3.273    7.9
spare cells                     0.527    1.4         0.595    1.4
clock tree                      7.381   20.1         8.320   20.1
scan enable tree                0.000    0.0         0.000    0.0
repair and port buffers         1.739    4.7         1.961    4.7
physical cells                  0.000    0.0         0.000    0.0
total                          36.785  100.0        41.463  100.0
=======================  ============  =====  ============  =====

==================  ======  ============  =====  ============  =====
Kind                 Cells  133 MHz (mW)      %  150 MHz (mW)      %
==================  ======  ============  =====  ============  =====
flops                 7246        18.277   49.7        20.600   49.7
clock gates             93         0.291    0.8         0.328    0.8
clock tree buffers    1625         7.381   20.1         8.320   20.1
other buffers        14157         3.035    8.2         3.422    8.3
delay cells            314         0.025    0.1         0.028    0.1
other logic          34668         4.872   13.2         5.492   13.2
SRAMs                    8         2.904    7.9         3.273    7.9
physical cells       89165         0.000    0.0         0.000    0.0
total               147276        36.785  100.0        41.463  100.0
==================  ======  ============  =====  ============  =====

The clock edges removed by the gates, from the 6.66 ns workload dump of ``make power`` on the same layout:

=================  ===========  =====  ============  ===============  =======  =======
unit                     clock  flops  edges seen %  edges removed %  no gate  no edge
=================  ===========  =====  ============  ===============  =======  =======
lane 0 zoom                clk    957          52.2             47.8        3       39
lane 1 zoom                clk    957          52.2             47.8        3       39
lane 0 FFT                 clk    250          42.6             57.4        0        0
lane 0 accumulate          clk    224          42.6             57.4        0        0
lane 0 coherence           clk    383          42.6             57.4        0        0
lane 0 rest                clk    824          32.9             67.1        2        0
lane 1 FFT                 clk    250          42.6             57.4        0        0
lane 1 accumulate          clk    224          42.6             57.4        0        0
lane 1 coherence           clk    383          42.6             57.4        0        0
lane 1 rest                clk    824          32.9             67.1        2        0
register file              clk    737           5.7             94.3       42      695
sequencer                  clk    179           8.9             91.1       16      163
record arbiter             clk    596           3.2             96.8       19      577
input stage                clk     36         100.0              0.0       36        0
BIST unit                  clk    246           8.1             91.9       20      226
register port          cfg_clk     80          60.0             40.0        7       32
top level rest     cfg_clk clk      4         100.0              0.0        4        0
spare cells                clk     92         100.0              0.0       92        0
all flops          cfg_clk clk   7246          35.0             65.0      246     1771
=================  ===========  =====  ============  ===============  =======  =======


The zoom units now remove 47.8% of their flops' edges (none in release 1.2). Their three flops without a
gate are ``start``, ``step_clear`` and ``gate_enable``, and the 39 that see no edge are the step settings,
which load only at a step start, outside the streaming window. Across all flops the gates remove 65.0% of
the edges, against 52.2% in release 1.2.

The own power check (``make power`` at 6.66 ns on the routed netlist, typical corner) gives:

.. code-block:: text

   power: workload: standard cells 39.833 mW (clock tree 8.919), SRAMs 2.999 mW, total 42.831 mW
   power: idle: standard cells 3.814 mW (clock tree 2.164), SRAMs 0.002 mW, total 3.816 mW
   power: one_lane: standard cells 19.061 mW (clock tree 4.999), SRAMs 1.105 mW, total 20.166 mW
   idle_pct 9.6 PASS (limit <= 15)
   one_lane_pct 47.9 PASS (limit <= 60)
   gated_flops_pct 96.6 PASS (limit >= 85)

Idle power is 3.82 mW, below release 1.2's 4.51 mW from the same check (the own target is at most 4.6 mW).

What comes next
---------------

The clock tree still takes 20% (7.38 mW at 133 MHz), and the flops half. The next items the breakdown names
were not done in this spin, because both goals were met with the zoom units alone:

- The lane engines' gate removes 57.4% of the FFT, accumulate and coherence flops' edges. Gating each unit
  on its own busy term within a frame is the next step; the three units take 5.6 mW at 133 MHz.
- The tree's leaf buffers behind a gate switch only while it is open, and the trunk above the gates always
  does (2.16 mW of the idle 3.81 mW at 6.66 ns is tree). Placing the gates by their loads, with the master
  gate above any clone, would move more of the tree behind them.
- The 92 spare flops stay on the free clock by design (0.53 mW at 133 MHz).

Checks and what was not done
----------------------------

``make power-breakdown-selftest`` passes a five-row table that sums to 5.40 mW and sees the script refuse
it with a row removed, with an unparsable row, with an instance of no unit, without the ``leakage_w``
column, and with a repair buffer on a clock net of its DEF:

.. code-block:: text

   power_breakdown: FAIL .../row_removed.tsv sums to 5.2001 mW, not the expected 5.40 mW
   power_breakdown: FAIL .../unparsable.tsv line 7: unparsed row, a power figure of hold7 is not a number
   power_breakdown: FAIL no unit rule matches instance u_filter._1_ (sg13g2_nand2_1)
   power_breakdown: FAIL .../no_leakage.tsv lacks the column(s) leakage_w
   power_breakdown: FAIL 1 buffer(s) drive a clock net of .../repair_on_clock.def outside the clock tree rule, such as rebuffer12

``make clock-edges-selftest`` runs the count on a three-flop netlist and dump in ``tests/cases/power``. It
gives 50% to the flop whose gate opens for two of four edges, and refuses a dump without its window's end
and a dump in which a clock pin goes unknown.

The block tally was compared once with a plain line-by-line count of the 7.52 ns dump, which follows every
value change of the same nets (a throwaway script, 20 minutes against 35 s). Both gave the same rising
edges of both ports and the same edge sum for every unit.

The dumps come from a zero-delay simulation of the routed netlist, so the counts hold no glitch on a gated
clock. The breakdown of release 1.2 read reports only. The ECO's changed layout of release 1.2 was not
broken down.
