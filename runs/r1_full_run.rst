R1: first full run to GDS and full sign-off
===========================================

``make final THREADS=10`` rebuilt every stage from synthesis, since the flow's settings had changed, then the
sign-off command ran on the result with every check, both modes (``func``, ``shift``) and the three corners. The
flow's files are those of commit 8d9499e (the stage stamps of that checkout match the build), and ``signoff run``
ran from a clean checkout of 8d9499e. The own checks ran with ``make own-checks`` on ``6_final.odb``.

.. image:: img/r1_final.png
   :width: 300
   :alt: Routed layout of run R1

The picture is the routed layout of R1 (``make layout_image_final``): cells, macros and the signal and clock wires
on M2 to M7, without fill and supply straps.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 110 s
     - 50,321 cells, 7,582 um2
   * - Floorplan to detailed placement
     - 10 min
     - 56,845 placed cells, SS setup WNS +50.7 ps with placement parasitics
   * - Clock tree
     - 628 s
     - SS setup +5.2 ps, FF hold +5.0 ps; 2,872 hold buffers, none at a macro input; macro clock pins 36.7 to
       44.6 ps ahead of the register mean at FF
   * - Global route
     - 1,084 s
     - no overflow, 36.96% usage; before repair SS setup -168.2 ps, FF hold -66.7 ps; after repair and legalization
       SS setup -94.8 ps, FF hold +3.4 ps
   * - Detailed route
     - 2,812 s
     - 0 router markers (22,115 after the first pass), 0 antenna nets, 676,855 um of wire, 719,861 vias
   * - Routed repair
     - 3,602 s
     - extracted before repair: SS setup -124.0 ps, FF hold -9.2 ps; 137 slew buffers, 108 resized (102 to SLVT),
       202 hold buffers; rerouted from the guides with 0 markers, 670,298 um, 716,131 vias
   * - Fill, final database, GDS, views
     - 173 s, 14 s, 3 x 2.5 min
     - 289,317 fill cells; SS setup -7.5 ps, FF hold -34.1 ps with the flow's own extraction

The setup loss at global route happened after the stage's repair, which had reached +6.0 ps: the legalization and
incremental route that follow moved cells by up to 9.6 um and left SS setup at -94.8 ps. Runs G2 and G3 had lost
nothing there. The routed repair then mended it with extracted parasitics.

Sign-off
--------

``signoff run signoff/adrastea_sre.toml`` took 52 minutes. Every failed check other than those below failed only
because ``signoff/pending`` still held its row from before the layout existed; those rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -18.1 ps at SS (41 of 26,494 endpoints), hold -34.1 ps at FF (6 endpoints), -31.5 at SS, -32.8 at TT
   * - clocks
     - 106 clock pins over 60 ps at TT (worst 276.4 ps); 175 port registers over 46.9 ps (worst +65.5 ps at SS)
   * - electrical
     - 4 pins over the 320 ps slew limit at SS, worst 330.6 ps
   * - ir
     - 3.26% on VDD, 3.32% on VSS, at channel 0's repair queue
   * - rtl
     - 104 register next states differ from the RTL, 3 macro inputs undecided
   * - passed
     - lock, design, bench, coverage, mutants (27 of 30 and 17 of 20), gatesim, size, equiv, structure, crossings,
       placement, macros, grid, routing, antenna, power (121.5 mW), drc (54 of 266 windows), lvs, corners,
       parasitics, sdc, constrained, exceptions, goals

The worst setup path runs from ``lk0_req_valid`` through a buffer with 150 loads into
``u_channel0.u_request.skid0_addr[12]``::

  0.8509 v input external delay
  1.0338 v wire15478/Y (BUFx24_ASAP7_75t_L)        fanout 150
  1.2418 v _61687_/Y (OA211x2_ASAP7_75t_SL)        0.2080
  1.2614 ^ u_channel0.u_request.skid0_addr[12]$_DFFE_PP_/D
  1.2433   data required time

The six hold misses appeared after the routed repair, whose full reroute changes the clock wires as well: before it
the flow's extraction showed FF hold at -9.2 ps, and the repair brought it to +3.0 ps.

The IR drop follows from the macro powers. The sign-off power table gives each fakeregfile 5.86 mW and each fakeram
3.00 mW from their Liberty views at the workload, and the IR analysis adds the specified 3 or 1.5 mW to that. The
own check ``ir_macro_powers`` loads each macro with the specified power alone, and each cell with its power from
the sign-off's table (26.9 mW of logic), and reads 0.98% on VDD and 1.01% on VSS, worst near channel 0's shadow
banks.

Own checks
----------

::

  PASS scan_shift: 17 chains shift their length and content
  PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
  PASS placed_figures: SLVT 0.3%, 62707 cells (1.33 of the estimate), pins on their edges, flat
  PASS ir_macro_powers: worst drop within 2.0% on VDD and VSS with the specified macro powers

The final core utilization is 59.6% (54% at the start), with 185 SLVT cells (0.3%).

The ``rtl`` comparison leaves the RTL register ``u_hazard.verify_select[0]`` of each channel without a partner.
Synthesis merged it into ``verify_due[0]``: both load ``verify_due_next`` bit 0 (the lowest-set-bit select passes
bit 0 through) and reset to 0. The own check ``merged_registers`` proves the two equal in every cycle by induction
on the RTL, with free inputs. That all 104 reported registers follow from this was not shown.

A second full sign-off run, with ``--record``, from a clean checkout of commit 093eb5e on the same layout wrote
``runs/signoff.csv`` (generated by that command) and ended::

  SIGNOFF OPEN adrastea_sre (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

with the stale pending rows gone and the bench's new checks in (mutants 27 of 30 and 20 of 20).

Not done in R1: the clock leaf split (runs C3 and G4) came after it.
