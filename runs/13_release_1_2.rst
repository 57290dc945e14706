Release 1.2
===========

Release 1.2 holds the base with spare cells (record 11) and the band mask made on it as a metal-only ECO
(record 12). The release runs were made in two clean checkouts with the release bars and eight threads,
one whole sign-off at a time:

- The base, from a clean checkout of commit ``34ca71a``: ``make signoff-clean-133`` (clean build from the
  RTL to GDS, then the 133 MHz grade's sign-off and own checks), ``make signoff-150`` and ``make handoff``.
- The changed layout, from a clean checkout of the release commit ``76f8dd1``, which differs from
  ``34ca71a`` in the record of the changed layout's figures, the scan shift check, the picture script and
  documents: the base's
  build folder of the first checkout was copied in, the ECO was built on it (``make eco-sources eco-synth
  eco-gds eco-check``), and ``make eco-signoff-150``, ``make eco-handoff`` and ``make eco-signoff-133``
  followed. No stage of the base ran again there, since its inputs' content was unchanged.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: spd: 17 passed, 1 failed (failed: scan-shift)
   SIGNOFF PASS spd_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: spd_150: 16 passed, 1 failed (failed: scan-shift)
   SIGNOFF PASS spd_150_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: spd_150_eco: 10 passed, 0 failed
   SIGNOFF PASS spd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: spd_eco: 10 passed, 0 failed
   handoff: PASS, hand-off in build/spd_eco/handoff (manifest: 26 files); handoff-selftest: refused as expected

``lock`` is not applicable in a clean checkout, which has no locked files beside it; the work tree's runs
compare the lock. The base's scan shift check failed at commit ``34ca71a`` on the 92 spare flops, which it
counted as scan flops that no chain reaches (design review, B-6). Commit ``76f8dd1`` reports them apart, and
``make scan-shift scan-shift-selftest`` on the same base build then passed: all eight chains shift (889 and
890 flops) and the self-test refused its bad netlist. Every other own check of the base passed at both
grades.

Both checkouts built the same layouts as the work tree: the base's routed DEF has sha256
``119d0cc290a44e7f...`` and the changed layout's ``b0cf48adb2a6560a...``, as in records 11 and 12. In the
second checkout only the ECO's stages ran (``11_metal_eco``, ``final``, ``12_eco_check``).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Layout, grade
     - Setup (slow corner, func and mbist)
     - Hold (fast corner)
   * - Base, 150 MHz
     - +0.076 ns
     - +0.055 ns
   * - Base, 133 MHz
     - +0.936 ns
     - +0.055 ns
   * - Changed layout, 150 MHz
     - +0.075 ns; the change's own paths +0.082 ns (lane 1's band test, ``bin[4][1]`` to its spare flop)
     - +0.055 ns
   * - Changed layout, 133 MHz
     - +0.935 ns; the change's own paths +0.942 ns
     - +0.055 ns

In the test modes, setup in shift and capture is +26.33 ns at 40 ns and hold +0.055 ns at the fast corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 150 MHz
     - Base, 133 MHz
     - Changed layout, 150 MHz
   * - Workload power, typical corner
     - 47.17 mW
     - 41.85 mW
     - 47.14 mW
   * - Idle, one lane, gated flops (own check)
     - 9.7%, 49.1%, 95.5%
     - 9.8%, 49.1%, 95.5%
     - 9.7%, 49.1%, 95.5%
   * - Static drop, own check
     - 0.100% VDD, 0.090% VSS
     - 0.088% VDD, 0.080% VSS
     - 0.100% VDD, 0.090% VSS
   * - Static drop, sign-off
     - 0.078%
     - 0.069%
     - 0.078%
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - -
     - -
     - 0, 0, 0, 0; 327
   * - Mutants (default draw)
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100% (1,027), 100% (475)
   * - DRC markers (590 rules), LVS opens and shorts, antenna faults
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Against release 1.1, idle power rose from 7.0% to 9.7% of full load at 6.66 ns: the 92 spare flops and the
lanes' hold-off registers run on the free clock. The share of gated flops fell from 96.8% to 95.5% for the
same reason. Both stay within the specification's limits.

Hand-off
--------

``make eco-handoff`` collected the changed layout's delivery at 150 MHz in ``build/spd_eco/handoff``: GDS,
LEF, routed netlist, twelve Liberty models, three SPEF files, four SDC files, pins, power and the
comparisons, with a manifest of 26 files naming commit ``76f8dd1`` and a clean tree. The slack on the
delivered parasitics equals sign-off's in all 24 figures (largest difference 0.000 ns against the bar of
0.133 ns), and the models lie within 0.003 ns of flat timing at the ports. The self-test refused a report of
another layout, one with a setup slack 0.2 ns better, and one of the 133 MHz grade's period.

Not run or not checked
----------------------

The kit's extra DRC rules were not run in these release runs, as the release bars leave them out at this
size. The base's hand-off (``make handoff``) was stopped to give the changed layout's runs the machine; the
release delivers the changed layout's hand-off. The mutant draws of other seeds were not rerun on the ECO's
RTL.

