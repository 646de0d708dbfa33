R12: the release run of all three revisions
===========================================

R12 is a clean clone of commit 25872f6 in an empty build folder, built by one ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` with an empty home folder and only the tools' variables set, on this machine's
15 cores. In that one command it rebuilt the base revision to GDS and its views, built the 1,100 MHz ECO revision
from a copy of the base's final database, built the fix revision from a copy of the ECO revision's final database,
ran ``signoff run --release`` on all three configurations and every own check of each revision.

The command started at 08:42 and the sign-off command found no ``../shared/lock`` next to the clone, so the base's
``lock`` check had nothing to compare (N/A). A link to the specification's lock was placed next to the clone at
11:33, before the ECO and fix revisions' sign-offs began, and their ``lock`` checks compared and passed;
``signoff lock`` in the clone then also gave ``LOCK PASS`` (0 of 3 locked files missing or changed).

Reproduction
------------

Every stage log of R12 equals the matching log of the earlier builds, once the lines with times, memory and paths
are left out (compared with ``diff``): the base's 16 stage logs and the ECO revision's 24 round, extraction, timing
and view logs equal release run R11's, and the fix revision's 15 logs and its patch plan equal run F1's. The final
netlists and DEFs are the same files; the GDS files differ only in the dates of their library and structure records
(compared record by record with the dates left out). The fix revision's rebuilt LEF and Liberty views equal the
committed ones in ``views/adrastea_sre_fix``. The figures of R10 (base and ECO) and F1 (fix) are therefore R12's too.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result (equal to the earlier run)
   * - Base: synthesis to GDS and views
     - 08:42 to 11:22 (2 h 40 min)
     - 51,130 synthesized cells, 64,722 in the final layout; SS setup +7.5 ps, FF hold +2.6 ps at 938 ps
   * - Base sign-off, in the background (7 cores)
     - 11:22 to 12:40
     - SIGNOFF PASS with the release bars
   * - ECO revision: base timing at 909 ps, two rounds, GDS and views
     - 11:22 to 12:31
     - -20.6 ps on 44 endpoints before; 54 Vt swaps; +5.1 ps at SS, hold +1.9 ps at FF after
   * - ECO sign-off, in the background (7 cores)
     - 12:40 to 13:45
     - SIGNOFF PASS with the release bars
   * - Fix revision: patched sources, synthesis, plan, patch, GDS and views
     - 12:40 to 13:23
     - 50,864 synthesized cells; 8 registers changed, 24 cells added, 19 removed; 43 instances touched (0.07%)
   * - Base and ECO own checks
     - 13:23 to 13:45
     - OWN CHECKS PASS on both
   * - Fix sign-off (all cores), then its own checks
     - 13:48 to 14:34
     - SIGNOFF FAIL with the release bars (30 passed, equiv open); OWN CHECKS PASS

``make signoff`` awaits the base's sign-off before it starts the ECO revision's sign-off and the fix revision's
build, so the fix build began at 12:40, nine minutes after the ECO revision's views.

Sign-off with the release bars
------------------------------

``signoff run signoff/adrastea_sre.toml --release`` (from ``make signoff``, 7 cores, 4,637 s):

.. code-block:: text

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  slack        39 of 39 items passed, 1304 s
    PASS  ir           2 of 2 items passed, 3807 s
    PASS  clocks       16 of 16 items passed, 4630 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_cycle=1 bench_returns_per_cycle=1 bench_cycles=2702 synth_cells=51130 die_area_um2=24788
             core_area_um2=23427 cell_area_um2=10063 wire_length_um=6.8002e+05 power_mw=93.091 period_ns=0.938
             setup_slack_ns=0.007503 hold_slack_ns=0.002571 timed_endpoints=56503 exceptions=15
             excepted_endpoints=282 max_delays_ns=0.9
    SIGNOFF PASS adrastea_sre: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Port registers within 31.8 ps of the mean at SS, clock-pin slew 34.7 ps at TT, IR drop 1.22% on VDD.

``signoff run signoff/adrastea_sre_eco.toml --release`` (from ``make signoff``, 7 cores, 3,835 s):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  slack        39 of 39 items passed, 290 s
    PASS  frozen       6 of 6 items passed, 350 s
    PASS  ir           2 of 2 items passed, 3478 s
    PASS  clocks       16 of 16 items passed, 3827 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_cycle=1 bench_returns_per_cycle=1 bench_cycles=2702 synth_cells=64722 die_area_um2=24788
             core_area_um2=23427 cell_area_um2=10063 wire_length_um=6.8003e+05 power_mw=95.855 period_ns=0.909
             setup_slack_ns=0.005061 hold_slack_ns=0.001898 timed_endpoints=56503 exceptions=15
             excepted_endpoints=282 max_delays_ns=0.9
    SIGNOFF PASS adrastea_sre_eco: 31 passed; not applicable: antenna, levels, faults

Both revisions of release 1.0 pass again with the bench's new case on the log's time carry, which the sign-offs of
R11 did not have; the bench figures equal the record.

``signoff run signoff/adrastea_sre_fix.toml --release`` (from ``make signoff``, all cores, 2,314 s):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  slack        39 of 39 items passed, 310 s
    PASS  frozen       7 of 7 items passed, 383 s
            note: placement: frozen.except allows 19 changes
    ERROR equiv        5 of 6 items passed, 838 s
            error registers: 19 of 12807 registers' next states are undecided: u_channel0.sh_update_way[0],
            u_channel0.sh_update_way[1], u_channel0.u_readcheck.c2_corrupt, u_channel0.u_readcheck.c2_free,
            u_channel0.u_readcheck.c2_full and 14 more [open: tool: run F1, ...]
    PASS  mutants      2 of 2 items passed, 2184 s
            note: survivor 3 (all): ... 'state == IDLE' stuck at 1 in '(state == IDLE) && apb_psel', in the logic of u_apb.start
    PASS  rtl          7 of 7 items passed, 2190 s
            note: not a full proof: 172 of 41774 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2314 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_cycle=1 bench_returns_per_cycle=1 bench_cycles=2821 synth_cells=50864 die_area_um2=24788
             core_area_um2=23427 cell_area_um2=10063 wire_length_um=6.8001e+05 power_mw=95.697 period_ns=0.909
             setup_slack_ns=0.005058 hold_slack_ns=0.00301 ...
    SIGNOFF FAIL adrastea_sre_fix (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

With the release bars an item on the pending list fails, so the equiv row that gives SIGNOFF OPEN in a plain run
fails here; the same 19 registers as in F1 are undecided. Every other check passes: setup +5.1 ps at SS and hold
+3.0 ps at FF at 909 ps, port registers within 31.8 ps of the mean, clock-pin slew 34.7 ps, IR drop 1.26% on VDD,
95.7 mW (an estimate), 29 of 30 mutants caught, and the record's 18 figures equal F1's. ``make signoff`` therefore
ended with exit status 2 at 14:34 (``make signoff failed, see above``), after every step had run: 5 h 52 min in all.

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

    PASS fix_equiv: all 16223 compare points proved equal (registers' next states, clock-gate and macro inputs, outputs)
    PASS fix_touched: 43 instances changed (0.07% of the base), macros, pins and scan connections unchanged
    PASS eco_touched: 97 instances changed (0.15% of the base), macros, pins and scan connections unchanged
    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.2%, 64727 cells (1.38 of the estimate), pins on their edges, flat
    PASS ir_macro_powers: worst drop within 2.0% on VDD and VSS with the specified macro powers
    OWN CHECKS PASS

``fix_touched`` counts against the fix's start (the ECO revision's final database) and ``eco_touched`` against the
base; the wording "of the base" in both lines is the shared script's.

Record
------

A release run compares its figures with ``runs/signoff.csv``. The base and ECO rows hold R10's figures, and the
fix rows F1's, which F1's ``--record`` run wrote from the same build that R12 reproduced. ``--record`` was not run
on R12's build: its figures equal those rows, and the record check of all three sign-offs passed.

Release 1.1
-----------

Release 1.1 is not released. Its candidate, commit 25872f6, builds in one command from a clean checkout and
reproduces every earlier figure, and the base and ECO revisions stay signed off with the release bars, but the fix
revision is not signed off while the sign-off's equiv leaves 19 registers undecided (the 'tool:' row in
``signoff/pending``, with ``fix_equiv`` standing in).
