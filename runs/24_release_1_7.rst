Release 1.7
===========

Release 1.7 lays out both blocks from the RTL and constraints of record 23, with the one-lane block's
clock tree of trial D. Its release run started as one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
from a clean checkout of the release commit ``6589658`` at ``/work/rel17``, with the locked files beside
it, so ``lock`` ran. ``make signoff`` ran the two blocks side by side, one make for each block at eight
threads, each rebuilding its layout from the RTL in a clean build folder and signing off its 133 MHz grade
and then its 150 MHz grade, each followed by the project's own checks at its period. It started at 03:02.

Two things did not go as planned, and the run was completed by hand on its own build folder:

- A first release run of commit ``a1f61d7`` had been stopped soon after its start at 01:28 by ending its
  script and its top make. Its two per-block makes outlived them and went on in the same checkout and
  build folder. The second run's clean removed both at 03:02, and the one-lane make, then in its 150 MHz
  sign-off, wrote a failed report into the new run's ``build/signoff/spd_one_lane_150`` before it stopped
  at 03:08. When the release run reached that grade at 04:11, the sign-off command refused the folder
  (``SIGNOFF ERROR: ... holds files that signoff did not write; give another --out``) and judged nothing.
  The folder was removed, and the same command, ``signoff run signoff/spd_one_lane_150.toml -D
  build=build/spd_one_lane -j 8 --release --out build/signoff/spd_one_lane_150``, ran on the release
  run's own layout at 04:24. The own checks of that grade had run in the release run.
- To finish within the session, the two-lane block's 150 MHz grade was started at 04:25 by hand with
  ``make BLOCK=spd BUILD=build/spd signoff-150 THREADS=8 SIGNOFF_FLAGS=--release``, beside the own checks
  of its 133 MHz grade, instead of after them. The make that would have run it next was stopped first.

The script of the release run, which would have handed off after ``make signoff``, was stopped at 04:24,
before the 150 MHz sign-offs were complete, and each block was handed off by hand with ``make
BLOCK=BLOCK handoff handoff-selftest THREADS=8``: the one-lane block from 04:51 and the two-lane block
from 05:17. The two-lane block's 150 MHz own checks ran by hand in the recipe's order, each as ``make
BLOCK=spd BUILD=build/spd CHECK CHECKS_DIR=build/spd/checks_150`` with ``SPD_CORE_PERIOD=6.66``, since
its make had been stopped to let the sign-off run beside the 133 MHz checks; the make had already passed
its ``gds-views`` step. The last own check ended at about 05:30 and the last hand-off at 05:28.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd: 23 passed, 0 failed
   SIGNOFF PASS spd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_150: sign-off verdict PASS (build/signoff/spd_150/report.json)
   signoff: spd_150: 21 passed, 0 failed
   SIGNOFF PASS spd_one_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: spd_one_lane: 23 passed, 0 failed
   SIGNOFF ERROR: .../signoff/spd_one_lane_150 holds files that signoff did not write; give another --out
   signoff: spd_one_lane_150: 21 passed, 1 failed (failed: sign-off)
   SIGNOFF PASS spd_one_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   handoff: PASS, hand-off in build/spd/handoff (manifest: 26 files)
   handoff: PASS, hand-off in build/spd_one_lane/handoff (manifest: 26 files)
   handoff-selftest: refused as expected (each block)

The layouts and netlists of the run:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Equal to
   * - ``build/spd/final/spd.def``
     - ``cfa9fbf967519f61...``
     - record 23's two-lane layout
   * - ``build/spd_one_lane/final/spd_one_lane.def``
     - ``bd7c03bf95725c7c...``
     - record 23's trial D
   * - ``build/spd/synth/spd.v``
     - ``50e0f0b628cd0b84...``
     - record 23's
   * - ``build/spd_one_lane/synth/spd_one_lane.v``
     - ``991ae369222dcf41...``
     - record 23's

The path from ``mbist_en``
--------------------------

Sign-off's timing tables of the release run show the path from ``mbist_en`` into each lane's hold-off
register timed at each grade, setup at the slow corner and hold at the fast one, in ``func`` (``mbist``
gives the same lines). From ``build/signoff/CONFIGURATION/timing/func/CORNER/sta.tsv``:

.. code-block:: text

   spd_150, slow   slack max setup 0 0.901780 g_lane[1].u_lane.mem_hold$_DFF_PN0_/D mbist_en
   spd_150, fast   slack min hold  0 0.375405 g_lane[0].u_lane.mem_hold$_DFF_PN0_/D mbist_en
   spd, slow       slack max setup 0 1.761780 g_lane[1].u_lane.mem_hold$_DFF_PN0_/D mbist_en
   spd, fast       slack min hold  0 0.375405 g_lane[0].u_lane.mem_hold$_DFF_PN0_/D mbist_en
   spd_one_lane_150, slow   slack max setup 0 1.727248 g_lane[0].u_lane.mem_hold$_DFF_PN0_/D mbist_en
   spd_one_lane_150, fast   slack min hold  0 0.200207 g_lane[0].u_lane.mem_hold$_DFF_PN0_/D mbist_en
   spd_one_lane, slow       slack max setup 0 2.587248 g_lane[0].u_lane.mem_hold$_DFF_PN0_/D mbist_en
   spd_one_lane, fast       slack min hold  0 0.200207 g_lane[0].u_lane.mem_hold$_DFF_PN0_/D mbist_en

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spd_150``
     - ``spd``
     - ``spd_one_lane_150``
     - ``spd_one_lane``
   * - setup / hold (ns)
     - +0.071 / +0.097
     - +0.931 / +0.097
     - +0.494 / +0.071
     - +1.354 / +0.071
   * - ``power_mw`` (goal)
     - 36.225 (37.2)
     - 32.124 (33.0)
     - 18.269 (18.6)
     - 16.207 (16.5)
   * - sign-off ``ir``
     - 0.068%
     - 0.061%
     - 0.085%
     - 0.075%
   * - mutants, all modules / control
     - 28 of 30 / 15 of 20
     - 28 of 30 / 15 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.6% / 99.4%
     - 99.6% / 99.4%
     - 99.6% / 99.4%
     - 99.6% / 99.4%
   * - idle, share of workload, one lane, gated flops (``make power``)
     - 3.522 mW, 10.0%, 49.3%, 96.6%
     - 3.140 mW, 10.1%, 49.4%, 96.6%
     - 1.745 mW, 10.0%, 88.4% (not judged), 98.0%
     - 1.567 mW, 10.2%, 88.4% (not judged), 98.0%
   * - gating checks, worst setup / hold (ns)
     - +0.406 / +0.581
     - +1.266 / +0.581
     - +1.443 / +0.648
     - +2.303 / +0.648

The clock trees are those of record 23, whose clock reports the release run's own checks repeated on its
own extraction: two lanes 2.245 to 2.738 ns (spread 0.493 ns), one lane 1.849 to 2.222 ns (spread
0.373 ns). Both blocks' placed standard cells, fillers and decaps apart, are 60,835 and 32,197, with 1,559
and 890 clock tree buffers.

Not run
-------

The kit's extra DRC rules, which the release bars skip, were not run on either layout. No ECO stage ran.
