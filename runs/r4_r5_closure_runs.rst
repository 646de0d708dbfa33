R4 and R5: the controller ready, and the closure run of the base revision
==========================================================================

R3 missed setup by 38.5 ps at SS on 16 endpoints, every one from ``mc0_req_ready`` into the output register of
channel 0 (``runs/r2_r3_closure_runs.rst``). The enable gates of the 325 output registers sat up to 100 um west of
them, among their data sources, so the late ready ran west to the gates and each gate's output ran back east. In
R3's database the OA211 gate on the worst path was at x = 25.9 um and its register at x = 126.9 um, 6 um from the
east edge. The routed repair cannot move a placed gate, and its two passes left the path at -19.8 and -23.6 ps by
the flow's extraction.

.. image:: img/r5_floorplan.png
   :width: 270
   :alt: Placed design of run R5, cells coloured by unit

The picture is R5's placed design (``make floorplan_image``). The green strip along the east edge is the request
units' output registers with their enable gates.

Fixes
-----

Three changes went in, each at a cause found in R3's reports.

1. ``flow/port_cones.tcl``, called from the detailed placement stage, moves every gate of the fan-out cone of
   ``mc0_req_ready`` and ``mc1_req_ready`` that loads one or two registers to those registers, removes the cone's
   buffers, and buffers each remaining net of the cone with more than 16 loads by a planned tree of ``BUFx6f``
   cells along the registers (46 buffers a channel).
2. The SDC's port budgets count from the register at the mean clock arrival when the SDC is read. The global route,
   the routed repair, the finishing report and the views read the SDC again after their parasitics. On R1's
   database, reading it before the parasitics had read port paths 10.6 ps optimistic against the sign-off.
3. Synthesis merged the ready-derived enable into each register's data mux (an OA211 with two data inputs and an
   AOI21 a bit). Moving those gates to the registers would pull two data wires a bit across the block. The RTL now
   keeps the output register's next request (``out_wdata_next``, ``out_addr_next``, ``out_tag_next``) as nets of
   their own, so that each bit ends in a NAND2 and an OA21 with one data input (commit 43209af). Synthesis grew
   from 50,451 to 51,142 cells.

Trials and runs
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - T2
     - Fix 1 alone, detailed placement to global route on R3's scan-stitched database (R3's netlist)
     - With the cone's buffers kept, a 78-load buffer stayed in the west and the worst path read +6.9 ps at
       placement. With them removed and the tree built, the ready paths left the 20 worst (+36.0 ps overall, as
       R3). Global routing then needed more than 39 extra iterations against R3's 13 and was stopped.
   * - R4
     - Clean checkout of 0d8caec (fixes 1 and 2), ``make signoff``
     - Reproduced T2 with R3's RTL: 57,023 placed cells, +36.0 ps, clock tree +19.3 ps setup and +4.2 ps hold.
       Stopped in global routing, which would have repeated T2.
   * - T3
     - 43209af (all three fixes), synthesis to global route
     - 58,216 placed cells, +32.0 ps; global route with 16 extra iterations and no overflow. The ready paths were
       not among the 10 worst.
   * - R5
     - Clean checkout of 43209af, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - Same figures as T3 up to global routing. Detailed routing clean. The routed repair stopped with GRT-0703, see
       below; the repair and the later stages were run again at 8812b77 in the same build with ``make final``.

R5 flow
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - R5
     - R3, for comparison
   * - Synthesis
     - 51,142 cells, 118 s
     - 50,451 cells
   * - Detailed placement (SS, placement parasitics)
     - 58,216 cells, WNS +32.0 ps, 57% utilization
     - 56,974 cells, WNS +36.0 ps
   * - Clock tree, after repair
     - SS setup +5.9, FF hold +5.0 ps, 2,962 hold buffers, none at a macro input; macro clock pins 34.3 to
       45.1 ps ahead of the register mean at FF
     - SS setup +19.3, FF hold +4.2 ps, 3,136 hold buffers
   * - Global route, after repair
     - no overflow (37.61%), 16 extra iterations; SS setup +4.6 ps, hold +8.6 (SS) and -28.5 ps (FF, TNS -31.8 ps,
       ``u_channel0.u_errlog.fifo_entry[159]`` behind a slot clock gate)
     - no overflow (37.29%); SS setup +0.8, FF hold +2.9 ps
   * - Detailed route
     - 0 router markers, 0 antenna nets, 688,521 um of wire, 744,598 vias, 53 min at 8 threads
     - 0 and 0, 684,593 um, 71 min at 6 threads

The worst setup endpoints after the global route's repair are the read-check's C2 stage and the shadow write gate
of channel 0 (+4.6 to +5.5 ps), as in R3 where they stood behind the ready paths.

The routed repair and GRT-0703
------------------------------

R5's routed repair first stopped in ``repair_timing`` with ``GRT-0703`` (no segment connects to the pin position).
It had been given an estimate of every net from the placement before the extraction was read, so that nets it
changed would be timed again rather than keep their old extracted wire. Two trials on R5's routed database, each
from the same inputs, decided it: with the estimate and without reading the SDC again, the repair stopped with the
same error at its fifth iteration; without the estimate, the repair ran through. The estimate was removed (commit
8812b77), which leaves the repair as in R3, and ``make final`` ran again from the routed repair in R5's build.

R5 routed repair and sign-off
-----------------------------

The routed repair took two passes (68 min): pass 1 changed 479 instances and rerouted 999 nets, pass 2 changed 14
and rerouted 48, each with 0 router markers and 0 antenna nets. By the flow's extraction the repaired layout read
+5.0 ps of setup at SS and +3.0 ps of hold at FF, the same figures as the sign-off.

``signoff run signoff/adrastea_sre.toml --record`` on R5's final database (65,073 cells, SLVT 0.1%): 24 checks
passed, among them drc, routing, lvs, equiv, rtl, gatesim, bench, mutants, power (93.3 mW) and ir. Setup and hold
are met in every mode and corner (setup +5.0 ps at SS, hold +3.0 ps at FF); the slack check failed only on its
stale pending row, now removed. Two checks failed:

* electrical: 403.1 ps and 395.8 ps of slew at SS on one net (``wire17186`` to ``_69090_/A1``), against 320 ps.
  The repeater is HB1xp67, a delay cell that the first pass's hold repair had freed and left free for the second
  pass's ``repair_design``. Fixed in commit 925b040, not yet run.
* clocks: port registers up to 74.1 ps from the mean clock arrival at SS (limit 46.9 ps), 428 of 4,042 over, worst
  ``u_channel0.u_readcheck.c0_data[10]``. Not yet analysed.

The own checks passed on R5's final database (scan_shift, reset_xcheck, placed_figures, ir_macro_powers).
