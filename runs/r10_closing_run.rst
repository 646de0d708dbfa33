R10: the base signed off
========================

R10 is a clean checkout of a681fba built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in an empty build
folder. Its base flow files are those of every later commit up to the release, which changed only the ECO's
scripts, the committed views and the documents.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 10 min
     - 58,218 placed cells, none SLVT
   * - Clock tree
     - 734 s
     - SS setup +5.9 ps, FF hold +5.0 ps (placement parasitics)
   * - Global route with the port registers' balance
     - 1,395 s
     - balance as in trial T11 (40 changes in two rounds): port registers from -24.4 to +30.5 ps at SS; after
       repair SS setup +4.6 ps, FF hold +3.3 ps, no overflow
   * - Detailed route
     - 3,025 s
     - 0 router markers, 0 antenna violations
   * - Routed repair
     - 3,324 s
     - SS setup +7.5 ps, FF hold +3.0 ps
   * - Final, flow's extraction
     - 168 s
     - port registers -29.9 to +31.8 ps at SS, -21.9 to +29.1 ps at FF, none over 46.9 ps
   * - Views, one session a corner
     - 392 s
     -

The detailed route and the routed repair took about 20 minutes longer than in R7, as the project's CI ran on the
same machine meanwhile.

Sign-off of the base
--------------------

The first sign-off of R10 passed 27 checks and failed one, rebuilt, because the committed timing views were R7's
(about 11,000 entries differ per corner; the abstract matched). The figures of that run::

    setup_slack_ns=0.007503 hold_slack_ns=0.002571 power_mw=93.091 synth_cells=51130 cell_area_um2=10063
    wire_length_um=6.8002e+05 die_area_um2=24788 core_area_um2=23427 timed_endpoints=56503
    SIGNOFF FAIL adrastea_sre (not signed off): 27 passed; failed: rebuilt

Clocks, electrical, slack, ir and rtl, the classes that R1 failed, all passed. Commit cfb4938 took R10's views
into ``views/adrastea_sre``, and the base's sign-off ran again on R10's build folder with ``--record``, from
942a977 (which adds the ECO revision's views):

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed
    clocks: port skew 31.8 ps at SS, 30.1 ps at TT, 29.1 ps at FF (at most 46.9), 0 of 4,042 port registers over;
            clock-pin slew 34.7 ps at TT (at most 60), 0 of 12,807 pins over
    ir:     1.22% on VDD (8.56 mV), 1.02% on VSS (7.12 mV), at most 2%
    SIGNOFF PASS adrastea_sre: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its figures equal the first run's. Lock was not applicable because the build's checkout had no specification lock
beside it; ``signoff lock`` passes in the project's own checkout.

Own checks
----------

``make own-checks`` on R10's final database, after the first sign-off::

    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.1%, 64722 cells (1.38 of the estimate), pins on their edges, flat
    PASS ir_macro_powers: worst drop within 2.0% on VDD and VSS with the specified macro powers
    OWN CHECKS PASS

The IR check with the specification's macro powers read 1.22% on VDD (8.6 mV) and 1.02% on VSS (7.1 mV). The
SLVT share is 55 of 64,722 cells (0.08%). Chains 0 to 6 and 8 to 14 hold 795 flops, chains 7 and 15 hold 796 and
chain 16 holds 81.

The ECO from R10's base
-----------------------

The ECO started in the same ``make signoff``. At 909 ps R10's base failed setup at SS on 44 endpoints by at most
20.6 ps (TNS -451.9 ps); hold met in both modes (func +2.6 ps, shift +4.1 ps at FF). Round 1 swapped 52 cells to
SLVT and left one endpoint at -0.3 ps once extracted (22 nets rerouted, 0 router markers). Round 2, then shift-mode
hold alone, changed nothing, and its report stopped because a round without changes had no cell list; the ECO
stopped there. Commit cfb4938 fixed the report and made round 2 a second Vt-swap round on round 1's extraction.

``make eco-final eco-views THREADS=8`` then ran from cfb4938 in R10's build; round 1 was kept by its stamps and
round 2 ran again.

.. list-table::
   :header-rows: 1

   * - Figure at 909 ps (the ECO's timing sessions)
     - Base (R10)
     - Round 1
     - Round 2
   * - Setup WNS at SS (func)
     - -20.6 ps
     - -0.3 ps
     - +5.1 ps
   * - Setup TNS at SS, failing endpoints (func)
     - -451.9 ps, 44
     - -0.3 ps, 1
     - 0, 0
   * - Hold WNS at FF (func)
     - +2.6 ps
     - +3.0 ps
     - +1.9 ps
   * - Hold WNS at FF (shift)
     - +4.1 ps
     - +4.1 ps
     - +4.1 ps
   * - Cells changed
     -
     - 52 swapped to SLVT
     - 2 swapped to SLVT
   * - Instances touched by the rounds together
     -
     - 52 (0.08% of 64,734)
     - 54 (0.08%)
   * - Nets rerouted, router markers
     -
     - 22, 0
     - 19, 0
   * - SLVT share
     - 0.08%
     - 0.17%
     - 0.17%
   * - Session time (repair and route)
     -
     - 1,693 s
     - 1,551 s

The views of both revisions were committed from R10 (cfb4938 for the base, 942a977 for the ECO revision), and
both sign-offs ran again from 942a977 on R10's build, with ``--record``.

``make own-checks-eco`` on the ECO revision's final database, from 942a977::

    PASS eco_touched: 54 instances changed (0.08% of the base), macros, pins and scan connections unchanged
    PASS scan_shift: 17 chains shift their length and content
    PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
    PASS placed_figures: SLVT 0.2%, 64722 cells (1.38 of the estimate), pins on their edges, flat
    OWN CHECKS PASS

Sign-off of the ECO revision, ``signoff run signoff/adrastea_sre_eco.toml -j 8 --record`` from 942a977 on R10's
build:

.. code-block:: text

    figures: synth_cells=64722 cell_area_um2=10063 wire_length_um=6.8003e+05 power_mw=95.855 period_ns=0.909
             setup_slack_ns=0.005061 hold_slack_ns=0.001898 timed_endpoints=56503
    clocks: port skew 31.8 ps at SS (at most 45.45), clock-pin slew 34.7 ps at TT
    ir:     1.26% on VDD (8.85 mV), 1.05% on VSS (7.35 mV)
    SIGNOFF PASS adrastea_sre_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Not run: one ``make signoff`` of 942a977 or later from an empty build folder, which would give both passes in one
command, and ``signoff run --release`` on either configuration.
