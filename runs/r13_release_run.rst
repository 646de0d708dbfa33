R13: the release run of release 1.1
===================================

R13 is a clean clone of commit 8c8a2f1 in an empty build folder, built by one ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` with an empty home folder and only the tools' variables set (``PATH``,
``FLOW_HOME``, ``PYTHON_EXE``, ``LANG``, ``TERM``), on this machine's 15 cores. A copy of the specification's lock
stood next to the clone before the command started (``signoff lock`` in the clone: ``LOCK PASS``, 0 of 3 locked
files missing or changed), so every revision's ``lock`` check compared and passed; in R12 the base's had nothing
to compare. In that one command the build rebuilt the base revision to GDS and its views, built the 1,100 MHz ECO
revision from a copy of the base's final database, built the fix revision with its spare cells from a copy of the
ECO revision's final database, ran ``signoff run`` on all three configurations (``--release`` for the base and
ECO revisions, the same flags without it for the fix revision) and every own check of each revision.

Schedule
--------

Times are wall-clock times of this run (start 22:04:48), read from the log of ``make signoff`` and the dates of the
files it wrote.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Base: synthesis to GDS and views (8 threads)
     - 22:04 to 00:37 (2 h 33 min)
     - 51,130 synthesized cells, 64,722 in the final layout; SS setup +7.5 ps, FF hold +2.6 ps at 938 ps
   * - Base sign-off with the release bars, in the background (7 cores)
     - 00:37 to 01:48 (4,236 s)
     - SIGNOFF PASS, 30 passed
   * - ECO revision: base timing at 909 ps, two rounds, GDS and views, beside the base's sign-off
     - 00:37 to 01:47 (1 h 10 min)
     - 54 Vt swaps; +5.1 ps at SS, hold +1.9 ps at FF
   * - ECO sign-off with the release bars, in the background once the base's ended (7 cores)
     - 01:48 to 02:54 (3,977 s)
     - SIGNOFF PASS, 31 passed
   * - Fix revision: patched sources, synthesis, plan, patch, spare cells, GDS and views, beside the ECO's sign-off
     - 01:47 to 03:06 (1 h 19 min; patch 1,604 s, spares 1,852 s)
     - 50,864 synthesized cells; 8 registers changed, 24 cells added, 19 removed; 702 spare cells in 54 groups
   * - Base and ECO own checks, beside the fix sign-off
     - 03:06 to 03:17
     - OWN CHECKS PASS on both
   * - Fix sign-off without the release bars, in the background (10 cores)
     - 03:06 to 04:04 (3,490 s)
     - SIGNOFF OPEN, 30 passed, equiv the only open item
   * - Fix own checks
     - 04:04 to 04:13
     - OWN CHECKS PASS, ``fix_equiv`` and ``spare_cells`` included
   * - ``make signoff`` ends
     - 04:13:54 (6 h 09 min in all)
     - exit status 0: "every sign-off gave its expected verdict and every own check passed"

The fix build started when the ECO revision's views were written (01:47), one minute before the base's sign-off
ended, and ran beside the ECO's sign-off; in R12 it waited nine minutes for the base's sign-off. The run took
6 h 09 min, 17 minutes more than R12's 5 h 52 min: the spare stage adds 31 minutes (27 in F2, alone on the
machine), the base build took 2 h 33 min against R12's 2 h 40 min, and the remaining 7 minutes are the new
order's gain together with the other steps' spread. Two stretches left cores idle or shared: from the ECO sign-off's end
(02:54) to the fix views (03:06) only the fix build's view writing ran, and the base and ECO own checks (8 threads
in their scan simulations) shared the cores with the first ten minutes of the fix sign-off, whose slack check took
1,369 s against 310 s in R12. Both lie in the last hour of the run, and neither was changed for this release.

Reproduction
------------

Every stage log of R13 equals the matching log of the builds it repeats, once the lines with times, memory and
paths are left out (compared with ``diff``): the base's 19 stage logs and the ECO revision's 24 round, extraction,
timing and view logs equal R12's, and the fix revision's 24 logs and its patch plan equal run F2's. The GDS logs
differ only in the order of two warning lines on the DEF's units, and the plan's log only in its times. The final
netlists and DEFs of all three revisions are the same files as R12's (base, ECO) and F2's (fix), and the rebuilt
LEF and Liberty views of each equal the committed ones under ``views/``. The figures of R10 (base and ECO) and F2
(fix) are therefore R13's too.

Sign-off
--------

``signoff run signoff/adrastea_sre.toml --release`` (from ``make signoff``, 7 cores, 4,225 s):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  slack        39 of 39 items passed, 546 s
    PASS  clocks       16 of 16 items passed, 4188 s
    PASS  ir           2 of 2 items passed, 4225 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_cycle=1 bench_returns_per_cycle=1 bench_cycles=2702 synth_cells=51130 die_area_um2=24788
             core_area_um2=23427 cell_area_um2=10063 wire_length_um=6.8002e+05 power_mw=93.091 period_ns=0.938
             setup_slack_ns=0.007503 hold_slack_ns=0.002571 timed_endpoints=56503 exceptions=15
             excepted_endpoints=282 max_delays_ns=0.9
    SIGNOFF PASS adrastea_sre: 30 passed; not applicable: frozen, antenna, levels, faults

Port registers within 31.8 ps of the mean at SS, clock-pin slew 34.7 ps at TT, IR drop 1.22% on VDD.

``signoff run signoff/adrastea_sre_eco.toml --release`` (from ``make signoff``, 7 cores, 3,960 s):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  slack        39 of 39 items passed, 337 s
    PASS  frozen       6 of 6 items passed, 399 s
    PASS  ir           2 of 2 items passed, 3041 s
    PASS  clocks       16 of 16 items passed, 3193 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_cycle=1 bench_returns_per_cycle=1 bench_cycles=2702 synth_cells=64722 die_area_um2=24788
             core_area_um2=23427 cell_area_um2=10063 wire_length_um=6.8003e+05 power_mw=95.855 period_ns=0.909
             setup_slack_ns=0.005061 hold_slack_ns=0.001898 timed_endpoints=56503 exceptions=15
             excepted_endpoints=282 max_delays_ns=0.9
    SIGNOFF PASS adrastea_sre_eco: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/adrastea_sre_fix.toml`` (from ``make signoff``, 10 cores, 3,480 s; without ``--release``):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  frozen       7 of 7 items passed, 383 s
            note: clock_tree: frozen.except allows 108 changes
            note: placement: frozen.except allows 19 changes
    PASS  slack        39 of 39 items passed, 1369 s
    OPEN  equiv        5 of 6 items passed, 1918 s
            error registers: 19 of 12807 registers' next states are undecided: u_channel0.sh_update_way[0],
            u_channel0.sh_update_way[1], u_channel0.u_readcheck.c2_corrupt, u_channel0.u_readcheck.c2_free,
            u_channel0.u_readcheck.c2_full and 14 more [open: tool: run F1, ...]
    PASS  mutants      2 of 2 items passed, 2971 s
            note: survivor 3 (all): ... 'state == IDLE' stuck at 1 in '(state == IDLE) && apb_psel', in the logic of u_apb.start
    PASS  rtl          7 of 7 items passed, 3038 s
            note: not a full proof: 179 of 41774 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 3063 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_cycle=1 bench_returns_per_cycle=1 bench_cycles=2821 synth_cells=50864 die_area_um2=24788
             core_area_um2=23427 cell_area_um2=10157 wire_length_um=6.8053e+05 power_mw=95.701 period_ns=0.909
             setup_slack_ns=0.005016 hold_slack_ns=0.002921 timed_endpoints=56503 exceptions=15
             excepted_endpoints=282 max_delays_ns=0.9
    SIGNOFF OPEN adrastea_sre_fix (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

This is the verdict that ``make signoff`` expects of the fix revision: every check passes but equiv, whose row in
``signoff/pending`` is a 'tool:' row. The run tried that row again, on the same command (signoff 1.6d): the same 19
registers stay undecided, as in F1, R12 and F2. The figures equal F2's: setup +5.0 ps at SS and hold +2.9 ps at FF
at 909 ps, port registers within 31.8 ps of the mean, clock-pin slew 34.7 ps, IR drop 1.26% on VDD (8.9 mV),
95.7 mW (an estimate), 65,429 cells in the layout with the 702 spare cells, 29 of 30 mutants caught. ``frozen``
passes with the 108 spare flops and the 19 cells that the functional patch removed as its listed exceptions.

Own checks
----------

From the ``make signoff`` run, on the base's final database, after the base's sign-off wrote its power table::

    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.1%, 64722 cells (1.38 of the estimate), pins on their edges, flat
    PASS ir_macro_powers: worst drop within 2.0% on VDD and VSS with the specified macro powers
    OWN CHECKS PASS

On the ECO revision's final database::

    PASS eco_touched: 54 instances changed (0.08% of the base), macros, pins and scan connections unchanged
    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.2%, 64722 cells (1.38 of the estimate), pins on their edges, flat
    OWN CHECKS PASS

On the fix revision's final database, with its patched RTL and its sign-off's power table::

    PASS fix_equiv: all 16223 compare points proved equal (registers' next states, clock-gate and macro inputs,
         outputs), 108 added registers without a load not compared
    PASS fix_touched: 43 instances changed (0.07% of the 1,100 MHz revision's final database), 702 spare cells
         apart, macros, pins and scan connections unchanged
    PASS eco_touched: 799 instances changed (1.23% of the base), 702 spare cells included, macros, pins and scan
         connections unchanged
    PASS spare_cells: 54 groups of 13 cells (1.07% of the instances), every cell within 21.92 um of a group,
         inputs tied, outputs open
    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.2%, 65429 cells (1.39 of the estimate), pins on their edges, flat
    PASS ir_macro_powers: worst drop within 2.0% on VDD and VSS with the specified macro powers
    OWN CHECKS PASS

The 108 registers that ``fix_equiv`` leaves out are the spare flops, which drive nothing. ``make own-checks-bad``
was not part of this run; it passed on F2's build.

Record
------

The release bars compare the base and ECO figures with ``runs/signoff.csv`` (R10's rows), and the fix revision's
sign-off compares its figures with the rows that F2's ``--record`` run wrote after the spare cells; all three
record checks passed on 18 of 18 figures. ``--record`` was not run on R13's build.

Release 1.1
-----------

R13 is release 1.1's release run: ``make signoff`` reached exactly the verdicts it requires and ended with status
0. Release 1.1 is commit 8c8a2f1. Its base and ECO revisions are signed off (SIGNOFF PASS with the release bars).
Its fix revision, which carries the spare cells, is not signed off by the command, for the one 'tool:' row of
equiv in ``signoff/pending``; the own check ``fix_equiv`` stands in for it. The layout of the fix revision is F2's
(the same DEF), shown in ``runs/img/f2_spares.png``.
