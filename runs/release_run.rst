Run 36: make signoff from a clean checkout
==========================================

``make signoff`` had never run in one piece. Run from a clean checkout of
commit 13b3b00, it built the partition and then stopped the top at
synthesis::

    make[1]: *** No rule to make target 'abstract-pr_bank', needed by 'synth-pr_engine'.  Stop.

The Makefile exports ``BANK_DIR``, and ``flow/pr_engine/stages.mk`` took a
defined ``BANK_DIR`` to mean that it was read through the Makefile. The
release script reads ``stages.mk`` on its own, with ``BANK_DIR`` in the
environment, so the top's placement asked for a target that only the Makefile
has. Every later step of the top failed after it (15 of 28). The prerequisite
now sits in the Makefile, after the include (commit 37605f4).

The four sign-off runs took about 50 minutes each, one after another after
every build, which would have run well past a working session. The script
now builds the revised partition, signs off both partitions and runs their
own checks on cores 10 to 14 while the top is built on cores 0 to 9, and then
signs off the two tops side by side (commit f064a52). The build steps keep
their thread counts: 8 for the partition, 7 for the top's placement beside
it, 10 for the top after it and 4 for the revised partition.

The run
-------

Commit f064a52 was checked out into a new worktree with an empty build folder,
and ``make signoff`` ran there once. No shared lock lies beside that
worktree, so the ``lock`` check of each sign-off run had nothing to compare
(``N/A``). ``make check``, through ``.ci/run`` with an empty ``HOME``, ran
in a second new worktree of the same commit beside the first 25 minutes of it,
on cores 8 to 14, and passed 7 of 7 in 26 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - cores
     - time
   * - partition to its routed views (synthesis to views)
     - 0 to 7
     - 55 min
   * - top placement, beside it
     - 8 to 14
     - 9 min
   * - top from its tree to its final reports
     - 0 to 9
     - 3 h 1 min (detailed route 1 h 30 min, routed ECO 48 min, ``eco_ports`` 17 min)
   * - revised partition, beside the top
     - 11 to 14
     - 33 min
   * - both partitions' sign-off runs and own checks, beside the top
     - 10 to 14
     - 49 min
   * - both tops' sign-off runs, side by side
     - 0 to 5 and 6 to 11
     - 1 h 13 min
   * - hand-off, beside them
     - 12 to 14
     - 21 min
   * - the top's own checks, after the hand-off
     - 12 to 14
     - 2 h 18 min, of which the two netlist rate checks took 1 h 4 min and the bad-input test 40 min
   * - whole run
     -
     - 6 hours 36 minutes

Results
-------

Each sign-off run ends in ``SIGNOFF PASS``::

    SIGNOFF PASS pr_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pr_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pr_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pr_engine_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks read::

    PASS flat_timing bank: worst setup +20.4 ps (func slow), worst hold +11.1 ps (func fast), 99 s
    PASS flat_timing engine: worst setup +5.0 ps (func slow), worst hold +4.3 ps (func fast), 587 s; clk/axi_aclk crossings worst +5.5 ps (clk to axi_aclk hold at slow)
    PASS scan_shift engine: 17 chains, 35269 flops, lengths 136 to 2197, every chain exact (389 s)
    PASS slvt_share engine: pr_bank 8.3% (2892 of 34753), pr_engine own 4.1% (1021 of 25149), full design 8.0% (24157 of 303173), limit 25%
    PASS netlist_rate: latency 13 cycles (limit 13), rate 1.000 hits per cycle (limit 1.0), build 2297 s, total 2300 s

The last line is the revised partition's top.
The base top's ``netlist_rate`` passed with the same latency and rate, and
every other own check passed. ``own_checks_bad`` saw each own check fail on
its bad input, as it must. The script ended with ``29 passed, 0 failed``.

Every figure that the sign-off runs record equals run 35's in
``runs/signoff.csv``, and each run's ``record`` check passed. The top's
delay-line stage drew the same two lines as run 35 (16 delay-line buffers, 5
hold buffers, 27 nets routed again), and the hand-off's constraint check read
run 35's slacks at the top (setup +5.040 ps at SS, hold +4.308 ps at FF).

Not checked
-----------

- The ``lock`` check, as above.
- The GDS and databases were compared with run 35's by their figures only,
  since run 35's build folder is not on this machine.
