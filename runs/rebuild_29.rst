Run 29: both levels rebuilt, the partition signed off, the top's routed ECO stopped
==================================================================================

The build folder of run 28 was lost with its machine, so both levels were built
again from the committed flow (commit 5f0a931) in an empty build folder:

.. code-block:: text

    make THREADS=8 abstract-pr_bank gds-pr_bank views-pr_bank
    make -f flow/pr_engine/stages.mk THREADS=7 ENGINE_CPUS=8-14 BANK_VIEWS=build/pr_bank report-pr_engine
    make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank \
        BANK_LATE_VIEWS=build/pr_bank/views route-pr_engine

The top's tree and routing ran at 10 threads, not the 14 of ``scripts/signoff.sh``,
because the partition's sign-off shared the machine. A router's result depends on
its thread count, so this top is a build of its own, not a repeat of run 28.

Partition
---------

The partition took 49 minutes to its views (detailed route 21 minutes).
``signoff run signoff/pr_bank.toml -j 4 --record`` ended in ``SIGNOFF PASS``::

    figures: ... synth_cells=24764 die_area_um2=32256 power_mw=125.89
      setup_slack_ns=0.020368 hold_slack_ns=0.011058 timed_endpoints=20334
    SIGNOFF PASS pr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

These equal run 28's figures in runs/signoff.csv. The project's own checks were
not run on run 29's partition.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - run 28
     - run 29
   * - global route, worst setup (flow margins)
     - -38.0 ps
     - -38.0 ps
   * - global route, worst hold
     - not kept
     - +8.7 ps
   * - detailed route
     - 76 min at 14 threads, 0 violations
     - 92 min at 10 threads, 0 violations, 29.2 GB peak
   * - routed, before the ECO (SS setup, worst hold)
     - -27.1 ps, -35.0 ps
     - -27.1 ps, -35.0 ps

The routed ECO (``top_eco.tcl`` at commit 221d181, which picked up the port
register step while the stage was waiting on its extraction) balanced axi_aclk
(9 buffers faster, worst crossing check from -40.0 to -5.8 ps), mended setup
(28 cells) and hold at FF (73 cells slower, 9 leaf buffers faster). The port
register step found 14 registers on port paths and moved the two that were late::

    u_hit_filter/input_eoe    clk  +98.9 ps  ->  +6.2 ps  (before route)
    u_hit_filter/input_valid  clk  +75.4 ps  -> +26.8 ps

The hold-buffer route that followed ended with 0 violations after its second
iteration, and the stage then stopped with ``some nets are left unrouted after
the hold buffers``. The nets were not listed. The session ended before the cause
was found, so the final stage, GDS, sign-off, flat timing and the own checks were
not run on run 29's top.

What is wrong
-------------

- The step counts 14 port registers, where sign-off counted 64 on run 28 (22 of
  them more than 44.4 ps after the mean, among them ``u_hit_filter/input_superstrip``
  and ``input_layer``). Its search of port paths misses the bus inputs, so the
  step does not yet move the registers that failed sign-off's ``clocks`` check.
- The ECO's new nets time without wires until they are routed, and the route
  session did not finish, so the offsets above are estimates.
