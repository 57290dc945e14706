Power assertions and three mutant draws
=======================================

The mutants that survived the bench of commit ``593f030`` were mostly clock-gate enables and the multiplier's
operand load, which change only power, and the draw of ``--seed 2`` missed the control bar. The rules that
they break stood in the design specification and were checked by nothing. Commit ``2fdda47`` states them as
eight concurrent assertions in the units (verification notes, section Power assertions).

Effect on the tools
-------------------

Run on the RTL of ``2fdda47``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/spd.toml --only design,bench,coverage``
     - pass, 16 of 16 bench items, 100% of 977 lines and 456 branches, as before
   * - the twelve bench runs in the simulator, ``make four-state``
     - pass
   * - ``make synth``
     - netlist sha256 ``527032fa...653c``, byte for byte that of the frozen RTL, no new warning
   * - ``make equivalence`` of that netlist against the RTL
     - equivalent

A first version with ``else $error(...)`` action blocks cost 20 coverage points of the zoom unit's
continuous assignments in Verilator (977 lines became 965). The assertions therefore keep the default action,
which fails the run as well.

Mutant draws
------------

``signoff run signoff/spd.toml --only mutants -j 4``, with ``--seed 2`` or ``--seed 3`` for the other draws:

.. code-block:: text

   default  PASS  mutants      2 of 2 items passed, 200 s
   seed 2   FAIL  mutants      1 of 2 items passed, 239 s
                  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   seed 3   PASS  mutants      2 of 2 items passed, 237 s

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26)
     - Control logic (bar 14)
   * - default
     - 28 of 30
     - 16 of 20
   * - ``--seed 2``
     - 27 of 30
     - 13 of 20
   * - ``--seed 3``
     - 26 of 30
     - 16 of 20

The figures are those of the bench of ``593f030``. The sign-off command reads the RTL for its mutants with
assertions ignored and removed, and simulates the mutated copy alone, so no assertion can catch a mutant
there. ``make mutant-replay`` applies each of the thirteen power-only survivors of the three draws to a copy
of the RTL and shows its assertion fire in the simulator, in about 18 s. Its self-test refuses a patch that
holds the BIST bus gate open, which no assertion watches. Six of the seven control survivors of ``--seed 2``
are caught by the replay, so the draw stays one below its bar only in the sign-off command's count. The
survivors and their reasons are listed in the verification notes, section Mutants.
