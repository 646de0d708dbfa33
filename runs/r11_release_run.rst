R11: the release run of 1.0
===========================

R11 is a clean checkout of f9fce36 in an empty build folder, built by one ``make signoff THREADS=8`` with an empty
home folder and only the tools' variables set. It rebuilt the base revision to GDS and its views, built the ECO
revision from a copy of the base's final database, and ran every own script. Both of its ``signoff run`` steps
stopped at once, because ``SIGNOFF_FLAGS`` gave ``--release --record`` together, which the sign-off command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``); the make run
therefore ended as failed. The two sign-offs then ran with ``--release`` alone on R11's build folder, from the same
checkout, each with its own ``--out``, and the base's one own check that reads the sign-off's power table,
``ir_macro_powers``, ran again on that table. Commit 80b0e3c makes ``make signoff`` refuse the pair before the flow.

Reproduction of R10
-------------------

Every stage log of the base flow, from synthesis to the final report, equals run R10's line for line once the
lines with times and memory are left out (compared with ``diff`` on both build folders). The ECO's round reports
equal R10's as well. The rebuilt abstract and the three timing models of both revisions equal the committed ones
(``views/adrastea_sre`` and ``views/adrastea_sre_eco``), and the sign-off's rebuilt check passed on both. R10's
figures in ``runs/r10_closing_run.rst`` are therefore R11's too; only the times differ.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (equal to R10)
   * - Synthesis to detailed placement
     - 832 s
     - 51,130 synthesized, 58,218 placed cells, none SLVT
   * - Clock tree
     - 829 s
     - SS setup +5.9 ps, FF hold +5.0 ps (placement parasitics)
   * - Global route with the port registers' balance
     - 1,733 s
     - SS setup +4.6 ps, FF hold +3.3 ps after repair, no overflow
   * - Detailed route
     - 2,786 s
     - 0 router markers, 0 antenna violations
   * - Routed repair
     - 3,217 s
     - SS setup +7.5 ps, FF hold +3.0 ps
   * - Final report, GDS, views one session a corner
     - 719 s
     - 64,722 cells
   * - ECO base timing at 909 ps
     - 152 s
     - -20.6 ps on 44 endpoints at SS, TNS -451.9 ps
   * - ECO round 1
     - 1,661 s, then 127 s of extraction and timing
     - 52 Vt swaps, -0.3 ps on 1 endpoint, 22 nets rerouted, 0 router markers
   * - ECO round 2
     - 1,736 s, then 141 s of extraction and timing
     - 2 Vt swaps, +5.1 ps at SS, hold +1.9 ps at FF (func) and +4.1 ps (shift), 19 nets rerouted, 0 markers
   * - ECO final report, GDS, views
     - 865 s
     - 54 instances touched (0.08% of 64,734), SLVT 0.17%

For about 30 minutes during ECO round 2, a second flow that was started by mistake shared the machine, which
lengthened round 2 and the base's sign-off; it wrote to another build folder and was stopped.

Own checks
----------

From the ``make signoff`` run, on the base's final database::

    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.1%, 64722 cells (1.38 of the estimate), pins on their edges, flat
    FAIL ir_macro_powers: build/signoff/adrastea_sre/power/instances.tsv is missing

The last one failed because the base's sign-off had not run and so wrote no power table. Run again on the
release sign-off's power table (``make own-checks OWN_DB=build/adrastea_sre/6_final.odb
OWN_POWER=build/signoff/release_adrastea_sre/power/instances.tsv``)::

    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.1%, 64722 cells (1.38 of the estimate), pins on their edges, flat
    PASS ir_macro_powers: worst drop within 2.0% on VDD and VSS with the specified macro powers
    OWN CHECKS PASS

With the specification's macro powers the drop read 1.22% on VDD (8.6 mV) and 1.02% on VSS (7.1 mV).

On the ECO revision's final database, from the ``make signoff`` run::

    PASS eco_touched: 54 instances changed (0.08% of the base), macros, pins and scan connections unchanged
    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.2%, 64722 cells (1.38 of the estimate), pins on their edges, flat
    OWN CHECKS PASS

Release sign-off
----------------

``signoff run signoff/adrastea_sre.toml --release --out build/signoff/release_adrastea_sre -j 7``:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       18 of 18 items passed
    figures: synth_cells=51130 cell_area_um2=10063 wire_length_um=6.8002e+05 power_mw=93.091 period_ns=0.938
             setup_slack_ns=0.007503 hold_slack_ns=0.002571 timed_endpoints=56503
    clocks: port skew 31.8 ps at SS, 30.1 ps at TT, 29.1 ps at FF (at most 46.9); clock-pin slew 34.7 ps at TT
    ir:     1.22% on VDD (8.56 mV), 1.02% on VSS (7.12 mV), at most 2%
    SIGNOFF PASS adrastea_sre: 30 passed; not applicable: frozen, antenna, levels, faults

It took 4,241 s on 7 cores. Lock and record, not applicable in R10's build folder, passed here.

``signoff run signoff/adrastea_sre_eco.toml --release --out build/signoff/release_adrastea_sre_eco -j 7``:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       18 of 18 items passed
    figures: synth_cells=64722 cell_area_um2=10063 wire_length_um=6.8003e+05 power_mw=95.855 period_ns=0.909
             setup_slack_ns=0.005061 hold_slack_ns=0.001898 timed_endpoints=56503
    clocks: port skew 31.8 ps at SS, 30.1 ps at TT, 29.1 ps at FF (at most 45.45); clock-pin slew 34.7 ps at TT
    ir:     1.26% on VDD (8.85 mV), 1.05% on VSS (7.35 mV), at most 2%
    SIGNOFF PASS adrastea_sre_eco: 31 passed; not applicable: antenna, levels, faults

It took 4,145 s on 7 cores, partly beside the base's sign-off.

A release run compares its figures with ``runs/signoff.csv``, which holds R10's figures (recorded from 942a977 on
R10's build); ``--record`` was not run again, since R11's figures equal R10's.
