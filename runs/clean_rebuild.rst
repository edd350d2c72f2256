Both levels rebuilt from a fresh clone
======================================

Run 27 was built stage by stage in a build folder that had grown with the
work. To see that the committed files alone give the signed-off design, we
cloned the repository at commit 77e0633 into a new folder, with an empty build
folder and no shared lock beside it, and ran the build steps of ``make
signoff`` there:

.. code-block:: text

    make THREADS=8 abstract-pr_bank
    make THREADS=8 gds-pr_bank views-pr_bank
    make -f flow/pr_engine/stages.mk report-pr_engine BANK_VIEWS=build/pr_bank THREADS=7 ENGINE_CPUS=8-14
    make -f flow/pr_engine/stages.mk final-report-pr_engine BANK_VIEWS=build/pr_bank \
        BANK_LATE_VIEWS=build/pr_bank/views THREADS=14 ENGINE_CPUS=0-13

The thread counts are run 27's. ``scripts/signoff.sh`` then gave both levels
one count (8 by default). A router's result depends on its thread count, so
such a release run would have been a new build rather than a repeat, and the
script now runs the four steps above at these counts.

Results
-------

.. list-table::
   :header-rows: 1

   * - output
     - against run 27
   * - partition placed DEF, placed views
     - identical
   * - partition routed netlist, DEF, LEF and the six Liberty views
     - identical
   * - partition SPEF
     - identical apart from its date line
   * - partition GDS
     - identical apart from the library and structure dates
   * - top synthesized netlist, placed DEF
     - identical
   * - top routed netlist and DEF, after the ECO
     - identical
   * - top GDS
     - identical apart from the library and structure dates
   * - top final reports, both modes
     - identical
   * - top ECO's list of threshold-voltage swaps
     - the same 169 swaps, listed in another order
   * - top SPEF
     - identical apart from its date line

The partition took 46 minutes to its views, with the top's placement beside
it. The top's tree, global route, detailed route, ECO and final stages took
1 hour 26 minutes, 63 minutes of it in detailed routing (88 in run 27, when
another build shared the machine). The tree stage's log differs from run 27's
in one line, the count of cells that detailed placement mirrored (12,342
against 12,344), and in the paths of the views it read. The routed result is
the same.

The partition's sign-off run in the clone (``signoff run signoff/pr_bank.toml
-j 14``) ended in ``SIGNOFF PASS``, 27 checks passed, with all 18 figures of
``record`` equal to runs/signoff.csv. Its ``lock`` check was not applicable,
because the clone has no shared lock beside it. A first attempt at ``-j 1``
had passed 27 checks in 53 minutes and was stopped during the gate-level
simulation to free the machine.

The top's run after it (``signoff run signoff/pr_engine.toml -D
bank_views=build/pr_bank/views -j 14``, 51 minutes) ended in the same verdict
as run 27b::

    PASS  record       18 of 18 items passed
    figures: ... wire_length_um=3.9721e+05 power_mw=1012.7 period_ns=0.88889
      setup_slack_ns=0.00016 hold_slack_ns=0.005131 ...
    SIGNOFF PASS pr_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Not run
-------

``scripts/signoff.sh`` itself was not run, and neither were the project's own
checks on the clone's build. Their inputs are the files found identical above.
