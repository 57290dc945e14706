Status clears, stops at a frame take, and the path from mbist_en
================================================================

Three faults of release 1.6 change the RTL or the constraints of both blocks, so both were laid out once
more from the RTL, at commit ``cdff634`` with ``THREADS=8``, and judged by sign-off's figure checks at
both grades. The one-lane block's workload power then missed its goals, and its clock tree took the
two-lane block's layer and sizing settings. This record gives the causes, the directed tests,
the layout run and the one-lane trials. Release 1.7's release run is record 24.

W1C writes against a hardware set
---------------------------------

The register file loaded the read word at the end of the access cycle, while a write's status clear and
the reset of ``DROPPED`` took effect a cycle later, at the end of the commit cycle. A ``DONE``,
``MBIST_ABORT`` or ``DROP`` set at the edge that ends the access cycle was neither in the returned word nor
kept, and a frame dropped there was neither returned nor counted. The read word is now loaded at the commit
edge (``u_rdata_gate`` enabled by ``commit``), so the returned value and the clear refer to the same edge.
The read word and ``ack_level`` now change at one edge. The port side takes ``cfg_rdata`` only after the
acknowledge has passed its two-stage synchronizer, at least one ``cfg_clk`` period later, and the crossing
keeps its bound of one core period.

Stops at a frame take or a coherence pass start
-----------------------------------------------

Each lane registered ``engine_gate_enable <= take | test_start | ...`` without the abort, while the abort
clears ``engine_start_q``, ``test_start_q`` and ``test_pending`` at that same edge. An ABORT or a rise of
``mbist_en`` that reached the lanes in the cycle of a take or of the test start opened the engine clock for
one edge with no work, and ``engine_clock_follows_work`` fired. Both start terms are now qualified by the
abort. The other registered gate enables were read for the same form. The lane gate's enable already goes
through ``lane_done_next``, which an abort sets. The enables of the capture registers, the zoom unit, the
sequencer and the register file's counter take no start that an abort cancels. The transform, accumulate
and coherence gates below the engine gate open for their start register in the abort cycle, and the unit
takes the abort on that edge, which the gate watch counts as the unit's work. They were left as they are.

The path from mbist_en into the hold-off registers
--------------------------------------------------

``spd_mbist`` forms ``mem_hold_next`` from the ``mbist_en`` pin and each lane registers it into
``mem_hold``. The ``func`` SDC held ``mbist_en`` at 0 and the ``mbist`` SDC at 1 by case analysis, so no
path started at the pin in either at-speed mode, and the 3.4 ns budget of the BIST bus was never checked
on it. Both SDCs now leave ``mbist_en`` free. The SRAMs take their BIST ports from registered copies of
``mbist_en``, which case analysis never reached, so nothing else changes in the timing graph. The layout
flow times the path from placement on, and the views and the hand-off constraints carry no case analysis on
it either.

Directed tests
--------------

``make directed`` (verification notes, Release 1.7 checks), 336 runs a block at 6.66 and 7.52 ns:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``spd``
     - ``spd_one_lane``
   * - release 1.6 (``70d8ec1``)
     - FAIL, 32 of 336 runs
     - FAIL, 20 of 336 runs
   * - release 1.6's register file line alone (``make directed-selftest``)
     - FAIL, 8 of 168 runs, ``(an event was lost)``
     - FAIL, 8 of 168 runs
   * - release 1.6's engine gate line alone (``make directed-selftest``)
     - FAIL, 24 of 172 runs, ``engine_clock_follows_work``
     - FAIL, 12 runs
   * - ``2ebc438``
     - PASS, 336 runs, every window covered
     - PASS, 336 runs, every window covered

On release 1.6 each register case loses the event in exactly one position, the hardware set at the edge
that ends the access cycle. The assertion fires only for a stop in the cycle of the take or of the pass
start, in each of the six stop cases at both periods. The locked bench passes on the new RTL on both
blocks (sign-off ``bench``, 16 of 16 items, at both grades).

Layout run
----------

``make final THREADS=8`` for each block from an empty build folder, side by side. The flow's own timing
after each stage, slow corner setup and fast corner hold at 6.66 ns, on the router's extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``spd`` setup / hold (ns)
     - ``spd_one_lane`` setup / hold (ns)
   * - clock tree
     - +0.336 / +0.044
     - +0.774 / +0.047
   * - global route
     - +0.196 / +0.085
     - +0.709 / +0.061
   * - detailed route
     - -0.064 / +0.059
     - +0.618 / +0.066
   * - ECO
     - +0.133 / +0.098
     - +0.619 / +0.080

Sign-off's figure checks (bench, size, placement, routing, power, ir, corners, parasitics, slack, sdc,
constrained and exceptions) with ``--record`` at both grades, and ``clocks`` and ``electrical`` at 6.66 ns,
all passed on both layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd`` 1.6
     - ``spd`` new
     - ``spd_one_lane`` 1.6
     - ``spd_one_lane`` first layout
   * - setup at 6.66 / 7.52 ns (ns)
     - +0.162 / +1.022
     - +0.071 / +0.931
     - +0.147 / +1.007
     - +0.260 / +1.120
   * - hold, fast corner (ns)
     - +0.094
     - +0.097
     - +0.092
     - +0.096
   * - ``power_mw`` at 6.66 / 7.52 ns
     - 36.087 / 32.018
     - 36.225 / 32.124
     - 18.231 / 16.173
     - 18.650 / 16.544
   * - goal at 6.66 / 7.52 ns
     - 37.2 / 33.0
     - 37.2 / 33.0
     - 18.6 / 16.5
     - 18.6 / 16.5

The two-lane block's worst setup path at 6.66 ns is now in lane 1's complex multiplier
(``u_cmul.b_re_q[10]`` to ``u_cmul.ir_hi_q[20]``), a datapath path of the new placement. Its clock report on
sign-off's extraction gives register arrivals of 2.245 to 2.738 ns (spread 0.493 ns, release 1.6 0.468 ns),
27 hold delay cells on the SRAM inputs and 1.691 mW in the ungated tree at 6.66 ns.

The path from ``mbist_en``
--------------------------

From sign-off's timing tables (``timing/MODE/CORNER/sta.tsv`` of each run), mode ``func``; ``mbist``
gives the same figures. Setup is at the slow corner and hold at the fast one. The one-lane figures are
those of its final layout (trial D below).

.. list-table::
   :header-rows: 1

   * - Path from ``mbist_en``
     - ``spd`` 6.66 ns
     - ``spd`` 7.52 ns
     - ``spd_one_lane`` 6.66 ns
     - ``spd_one_lane`` 7.52 ns
   * - to the lanes' ``mem_hold``, setup / hold (ns)
     - +0.902 / +0.375
     - +1.762 / +0.375
     - +1.727 / +0.200
     - +2.587 / +0.200
   * - to ``u_mbist.enable_copy1``, setup / hold (ns)
     - +1.696 / +0.183
     - +2.556 / +0.183
     - +2.022 / +0.119
     - +2.882 / +0.119

The worst of the two-lane block's paths ends at lane 1's ``mem_hold``. The lines of sign-off's table for
it, ``timing/func/slow_1p08V_125C/sta.tsv`` and ``timing/func/fast_1p32V_m40C/sta.tsv`` at 6.66 ns:

.. code-block:: text

   slack  max  setup  0  0.901780  g_lane[1].u_lane.mem_hold$_DFF_PN0_/D  mbist_en
   slack  max  setup  0  0.975734  g_lane[0].u_lane.mem_hold$_DFF_PN0_/D  mbist_en
   slack  min  hold   0  0.375405  g_lane[0].u_lane.mem_hold$_DFF_PN0_/D  mbist_en
   slack  min  hold   0  0.418314  g_lane[1].u_lane.mem_hold$_DFF_PN0_/D  mbist_en

With the lanes' ``mem_hold`` registers now on a port path, sign-off's ``clocks`` check holds them within
its bound of the mean clock arrival too, and it passed on both blocks at 6.66 ns.

One-lane power
--------------

The first one-lane layout missed both workload power goals, by 0.050 mW at 6.66 ns and 0.044 mW at
7.52 ns. Release 1.6's one-lane layout was rebuilt from a clean checkout of ``70d8ec1`` on this machine
(routed DEF ``0266f28f0236ac96...``, release 1.6's byte for byte, ``power_mw`` 18.231 mW), and
``scripts/power_breakdown.py`` compared the two instance power tables of sign-off at 6.66 ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.6 (mW)
     - first layout (mW)
     - change (mW)
   * - clock tree
     - 3.465
     - 3.813
     - +0.348
   * - lane 0 rest
     - 3.644
     - 3.716
     - +0.072
   * - repair and port buffers
     - 0.811
     - 0.785
     - -0.026
   * - the other units
     - 10.311
     - 10.336
     - +0.025
   * - total
     - 18.231
     - 18.650
     - +0.419

The tree builder made 982 buffers for the new netlist against 907 for release 1.6's, with a path depth of
9 to 11 against 9 to 10, and 93 buffers before the gates against 42. The tree of the mended RTL differs
from release 1.6's only by the placement that the two changed lines moved. Four trials rebuilt the
one-lane block from its placement with the two-lane block's tree settings (``flow/backend_settings.tcl``),
each measured by sign-off's ``power`` and ``slack`` at 6.66 ns:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Tree buffers
     - ``power_mw`` at 6.66 ns
     - Setup / hold (ns)
   * - first layout
     - as release 1.6
     - 982
     - 18.650
     - +0.260 / +0.096
   * - A
     - buffers before the gates sized down within 10 ps
     - 982 (10 of 93 smaller)
     - 18.584
     - +0.144 / +0.073
   * - B
     - A, and enable cells beside their gates
     - 968 (18 of 93 smaller)
     - 18.701
     - +0.202 / +0.083
   * - E
     - A within 30 ps
     - 982 (32 of 93 smaller)
     - 18.505
     - +0.161 / +0.091
   * - D (chosen)
     - A, and the tree's upper nets on Metal4 and Metal5
     - 889 (12 of 52 smaller)
     - 18.269
     - +0.494 / +0.071

Trial D's upper nets on Metal4 and Metal5 let the builder reach the registers with 93 fewer buffers and
latencies of 1.65 to 1.85 ns in its own estimate, against 2.00 to 2.12 ns. The one-lane block now takes
the two-lane block's clock layers and its sizing of the buffers before the gates, and not the move of the
enable cells (trial B).

Trial D's clock report on sign-off's extraction, slow corner, mode ``func``, against release 1.6's
one-lane tree (record 22):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd_one_lane`` 1.6
     - trial D
   * - register arrivals, least / mean / most (ns)
     - 2.077 / 2.204 / 2.522
     - 1.849 / 1.991 / 2.222
   * - spread (ns)
     - 0.445
     - 0.373
   * - hold delay cells on the SRAM inputs / in the block
     - 75 / 120
     - 128 / 146
   * - ungated tree buffers, and their power at 6.66 ns, typical (mW)
     - 42, 0.867
     - 52, 0.803

A rebuild of the one-lane block in the work tree with the committed settings gave a clock tree stage
database equal to trial D's byte for byte.

Not checked
-----------

The trials ran no DRC, LVS, antenna or IR check, and trials A, B and E no ``clocks`` or ``electrical``
check. Only the release run made those. The two-lane block was not laid out again in the work tree for
the one-lane settings, which it does not read; the release run rebuilt it.
