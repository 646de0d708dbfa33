Runs
====

Every run of the flow that decided something is listed here, failed ones too. Slack is at the slow corner (SS,
LVT and SLVT views, 5% OCV, 28.2 ps setup uncertainty) against the 938 ps base period, with placement parasitics
until the clock tree is built. Hold, overflow and DRC columns stay empty until the stages that give them have run.
Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - S1
     - e585d76
     - synthesis, ``HAZARD_DEPTH`` 8
     - 54,717
     -
     -
     -
     -
     -
     - 8,511
     - ``s1_s2_first_synthesis.rst``
   * - S2
     - aaa06df
     - synthesis, ``HAZARD_DEPTH`` 4
     - 51,110
     -
     -
     -
     -
     -
     - 7,658
     - ``s1_s2_first_synthesis.rst``
   * - P1
     - e585d76 with the flow of d8dea63
     - detailed placement, ``HAZARD_DEPTH`` 8
     - 61,813
     - -28.7
     - -347.0
     -
     -
     -
     - 14,471 with macros
     - ``p1_p3_first_placements.rst``
   * - P2
     - d8dea63
     - detailed placement, ``HAZARD_DEPTH`` 4
     - 58,429
     - -28.2
     - -259.9
     -
     -
     -
     - not recorded
     - ``p1_p3_first_placements.rst``
   * - P3
     - d778c96
     - detailed placement
     - 58,324
     - -65.3 (-44.1 after setup repair)
     - -950.2 (-352.5)
     -
     -
     -
     - 13,415 with macros, after repair
     - ``p1_p3_first_placements.rst``
   * - P4
     - 0a6144e
     - detailed placement
     - 56,864 (50,321 synthesized)
     - +51.9
     - 0
     -
     -
     -
     - 13,329 with macros
     - ``p4_parity_off_hit_path.rst``
   * - C1
     - 71aeec6
     - clock tree on P4
     - not recorded (6,652 hold buffers)
     - +5.6
     - 0
     - +4.4 (FF)
     -
     -
     -
     - ``c1_c2_clock_tree.rst``
   * - G1
     - 71aeec6
     - global route on C1, stopped by a script error after repair
     - 69,003
     - -353.5 before repair, -172.2 after
     - -118,960 before repair
     - -0.9 (FF) after repair
     - 0
     -
     - 14,667 with macros
     - ``c1_c2_clock_tree.rst``
   * - C2
     - 8530400
     - clock tree on P4 with scan reordering
     - 61,101 legalized instances (2,719 hold buffers)
     - +5.1
     - 0
     - +5.0 (FF)
     -
     -
     -
     - ``c1_c2_clock_tree.rst``
   * - G2
     - 8530400
     - global route on C2, with repair
     - 62,618 legalized instances
     - +2.3 (-323.1 before repair)
     - 0
     - +3.5 (FF)
     - 0
     -
     - 14,126 with macros
     - ``g2_global_route.rst``
   * - D1
     - 8530400 and later
     - detailed route on G2, stopped by DRT-0255
     -
     -
     -
     -
     -
     - 8,854 markers at 70% of the first pass
     -
     - ``d1_detailed_route.rst``
   * - G3
     - 98f9e6f
     - floorplan to global route with the queue on the pin grid
     - 56,845 placed; 62,442 legalized after routing repair
     - +50.7 placed; +5.2 after the tree; +2.3 routed (-272.0 before repair)
     - 0
     - +5.0 (FF) after the tree; +4.6 (FF) routed
     - 0
     -
     - 14,101 with macros
     - ``d1_detailed_route.rst``
   * - D2
     - 98f9e6f
     - detailed route on G3
     - 62,442 legalized instances
     - see record
     -
     -
     -
     - 0 router markers, 0 antenna nets
     - 14,101 with macros
     - ``d1_detailed_route.rst``
   * - E1
     - 98f9e6f with the repair stage of 054b192, then R1's database
     - routed repair trials, all stopped in the first routing pass
     - 120 and 270 cells changed
     - -17.8 before repair
     -
     - -6.5 (FF) before repair
     -
     - 1,054,562 markers at 30% of the first pass when only the touched nets were rerouted
     -
     - ``e1_routed_repair_trial.rst``
   * - T1
     - working tree near 98f9e6f, not reproducible
     - sign-off trial on a scratch layout taken to GDS
     -
     - -32.1
     - -195.2
     - -12.4 (FF)
     -
     - 1 routing marker
     -
     - ``t1_signoff_trial.rst``
   * - C3
     - 8d9499e with the clock-tree script of the next commit
     - clock tree on R1's placement with the leaf nets split
     - 2,804 hold buffers
     - +5.2
     - 0
     - +4.9 (FF)
     -
     -
     -
     - ``c3_g4_leaf_split.rst``
   * - G4
     - as C3
     - global route on C3, with repair
     -
     - +5.5
     -
     - +3.9 (FF)
     - 0
     -
     -
     - ``c3_g4_leaf_split.rst``
   * - R1
     - 8d9499e
     - synthesis to GDS and views, then the full sign-off
     - 50,321 synthesized; 56,845 placed; 62,707 final
     - -18.1 signed off (SS)
     - -268 (signed off)
     - -34.1 (FF, signed off)
     - 0
     - 0 router markers; sign-off drc and routing pass
     - 14,128 with macros
     - ``r1_full_run.rst``
   * - R2
     - c1ac5d9
     - synthesis to global route, with R1's power grid
     - 50,451 synthesized; 56,963 placed
     - +5.3 (global route)
     - 0
     - +4.7 (FF)
     - 0
     -
     -
     - ``r2_r3_closure_runs.rst``
   * - R3
     - 73192b2, then 582fd8e from the routed repair
     - synthesis to GDS and views, then the full sign-off
     - 50,451 synthesized; 56,974 placed; 64,325 final
     - -38.5 signed off (SS)
     - -175.7 (signed off)
     - +1.7 (FF, signed off)
     - 0
     - 0 router markers
     - 14,162 with macros
     - ``r2_r3_closure_runs.rst``
   * - T2
     - R3's netlist with the flow of 0d8caec
     - detailed placement to global route on R3's scan-stitched database
     - 57,023 placed
     - +36.0 (placement)
     - 0
     -
     - stopped after 39 extra iterations
     -
     -
     - ``r4_r5_closure_runs.rst``
   * - R4
     - 0d8caec
     - synthesis to global route (stopped), from ``make signoff``
     - 50,451 synthesized; 57,023 placed
     - +19.3 (clock tree)
     - 0
     - +4.2 (FF, clock tree)
     -
     -
     -
     - ``r4_r5_closure_runs.rst``
   * - T3
     - 43209af
     - synthesis to global route
     - 51,142 synthesized; 58,216 placed
     - +4.6 (global route)
     - 0
     - -28.5 (FF, one path)
     - 0
     -
     -
     - ``r4_r5_closure_runs.rst``
   * - E2
     - ECO rounds on R3's final database at 909 ps
     - round 1 in two trials, fill, GDS and views
     - 64,632 final
     - -298.7 (909 ps, SS)
     - -29,688.3
     - -33.9 (FF)
     -
     - 0 router markers
     -
     - ``e2_eco_rounds_r3.rst``
   * - R5
     - 43209af, then 8812b77 from the routed repair
     - synthesis to GDS and views, then the full sign-off
     - 51,142 synthesized; 58,216 placed; 65,073 final
     - +5.0 signed off (SS)
     - 0
     - +3.0 (FF, signed off)
     - 0
     - 0 router markers; sign-off drc and routing pass
     - 10,102 cells
     - ``r4_r5_closure_runs.rst``
   * - R6
     - 0d5b999
     - synthesis to GDS and views, then the full sign-off, from ``make signoff`` on a new machine
     - as R5 to the global route
     - +4.9 (flow, final)
     - 0
     - +3.0 (FF, flow, final)
     - 0
     - 0 router markers
     -
     - ``r6_r7_port_registers.rst``
   * - T4
     - e2da765 on R6's clock tree database
     - global route with the port registers' clock balance
     - as R6
     - +2.7 (global route)
     - 0
     - -27.9 (FF, one path)
     - 0
     -
     -
     - ``r6_r7_port_registers.rst``
   * - R7
     - e2da765
     - synthesis to GDS and views, then the full sign-off, from ``make signoff``
     - 51,130 synthesized (sign-off's count); 65,027 final
     - +6.9 signed off (SS)
     - 0
     - +3.0 (FF, signed off)
     - 0
     - 0 router markers
     -
     - ``r6_r7_port_registers.rst``
   * - E3
     - ECO rounds of 6212057 on R7's final database at 909 ps
     - base timing, round 1 (Vt swaps) and round 2 (shift-mode hold)
     - 80 instances touched (0.12%)
     - +5.5 (909 ps, SS; base -21.2)
     - 0 (base -402.2)
     - +2.9 (FF, func); +3.0 (FF, shift)
     -
     - 0 router markers
     -
     - ``e3_eco_rounds_r7.rst``
   * - R8
     - 7b47053
     - stopped in global placement, since it would have repeated R7's electrical miss
     -
     -
     -
     -
     -
     -
     -
     - ``r6_r7_port_registers.rst``
   * - R9
     - ad90b08
     - synthesis to detailed route (stopped)
     - 58,218 placed
     - +32.0 (placement)
     - 0
     -
     - 0
     -
     -
     - ``r6_r7_port_registers.rst``
   * - T6 to T11
     - R9's flow with the clock balance of the working tree, on R9's clock tree database (T6 to T10) and on a
       rebuilt one (T11)
     - global route with the port registers' clock balance
     - as R9
     - see the record
     -
     -
     -
     -
     -
     - ``r6_r7_port_registers.rst``
   * - R10
     - a681fba (base, from ``make signoff``); cfb4938 for ECO round 2 and the second sign-off
     - synthesis to GDS and views, the full sign-off, own checks, ECO round 1
     - 51,130 synthesized (sign-off's count); 58,218 placed; 64,722 final
     - +7.5 signed off (SS)
     - 0
     - +2.6 (signed off)
     - 0
     - 0 router markers; sign-off drc and routing pass
     - 10,063 cells
     - ``r10_closing_run.rst``
   * - R11
     - f9fce36 (release 1.0, from ``make signoff`` in an empty build folder)
     - synthesis to GDS and views of both revisions, own checks, then ``signoff run --release`` on both
     - as R10 (every stage log equal)
     - +7.5 signed off (SS)
     - 0
     - +2.6 (signed off)
     - 0
     - 0 router markers; sign-off drc and routing pass
     - 10,063 cells
     - ``r11_release_run.rst``
   * - F1
     - 94a6ca6 (fix revision on a copy of R11's 1,100 MHz database)
     - functional patch (24 cells added, 19 removed, 72 nets rerouted), GDS and views, sign-off and own checks
     - 64,727
     - +5.1 at 909 ps (SS)
     - 0
     - +3.0 (FF)
     - 0
     - 0 router markers; sign-off drc and routing pass; equiv leaves 19 registers undecided
     - 10,063 cells
     - ``f1_fix_revision.rst``
   * - R12
     - 25872f6 (release 1.1 candidate, from ``make signoff SIGNOFF_FLAGS=--release`` in an empty build folder)
     - synthesis to GDS and views of all three revisions, ``signoff run --release`` on each, own checks
     - as R10 and F1 (every stage log equal)
     - +7.5 (base, SS), +5.1 (ECO and fix, SS)
     - 0
     - +2.6 (base), +1.9 (ECO), +3.0 (fix)
     - 0
     - 0 router markers; base and ECO SIGNOFF PASS; fix not signed off (equiv open)
     - 10,063 cells
     - ``r12_release_run.rst``
   * - F2
     - 84bafca (fix revision with spare cells, on a copy of R12's build)
     - functional patch again (byte-identical), 54 spare groups (702 cells, 73 nets rerouted), GDS and views,
       sign-off with ``--record`` and own checks
     - 65,429
     - +5.0 at 909 ps (SS)
     - 0
     - +2.9 (FF)
     - 0
     - 0 router markers, no antenna violation; equiv leaves 19 registers undecided
     - 10,157 cells (702 spare cells added)
     - ``f2_spare_cells.rst``
   * - R13
     - 8c8a2f1 (release 1.1, from ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in an empty build folder)
     - synthesis to GDS and views of all three revisions with the spare cells, ``signoff run`` on each, own checks;
       6 h 09 min, exit status 0
     - as R10 and F2 (every stage log equal)
     - +7.5 (base, SS), +5.1 (ECO, SS), +5.0 (fix, SS)
     - 0
     - +2.6 (base), +1.9 (ECO), +2.9 (fix)
     - 0
     - 0 router markers; base and ECO SIGNOFF PASS with the release bars; fix SIGNOFF OPEN (equiv, 'tool:' row)
     - 10,063 cells (base, ECO), 10,157 (fix)
     - ``r13_release_run.rst``
   * - M1
     - 8c01dc1 (four RTL mends), and release 1.1's RTL under the same bench
     - bench on both RTL versions; placement of the mended RTL
     - 62,138 placed
     - +50.1 (placement, SS)
     - 0
     -
     -
     - mended RTL: 11 of 11 bench runs pass; release 1.1's RTL: the four runs with the new cases fail on them
     - 13,889 with macros
     - ``m1_rtl_mends.rst``
   * - R14
     - e38aaa5 (mended RTL), ``make final``, ``signoff run --record``, ``make eco-final eco-views``
     - base: GDS, views, sign-off; ECO revision: two Vt-swap rounds and two trial third rounds, views
     - 54,743 synthesized, 62,138 placed, 68,450 in the final layout
     - +5.8 (base, SS); -8.7 at 909 ps (ECO, SS)
     - 0 (base); -8.7 (ECO)
     - +3.0 (base, FF)
     - 0
     - 0 router markers; base SIGNOFF FAIL on clocks alone (139.29 ps clock-pin slew at TT on 7 pins, at most 60)
     - 14,766 with macros (63%)
     - ``r14_mended_rtl.rst``
   * - R15
     - 2becd2a (write gate on the forward), ``make final``
     - base through the routed repair and the final database; no sign-off
     - 54,513 synthesized, 61,846 placed
     - +9.8 (base, SS)
     - 0
     - +3.0 (FF)
     - 0
     - 0 router markers, 0 antenna violations; clock-pin slew 68.5 ps at TT on 9 pins by the project's own reading
       (at most 60)
     -
     - ``r15_write_gate.rst``
   * - R16
     - 554ab11 (R15's RTL; leaf split on legal sites, routed port-register balance by leaf and slow-leaf split),
       ``make final``, ``signoff run --record``, ``make eco-final eco-views``
     - base: GDS, views, sign-off; ECO revision: two Vt-swap rounds, views
     - 54,513 synthesized, 61,846 placed
     - +8.5 (base, SS)
     - 0
     - +3.0 (base, FF)
     - 0
     - 0 router markers, 0 antenna violations; clock-pin slew 48.2 ps at TT by the project's own reading
     -
     - ``r16_leaf_split.rst``
   * - R17
     - 24f1532 (RTL with word records), a228406 (scan chains end on port registers), ``make final``, ``make
       eco-final eco-views``, ``signoff run --record``
     - base: GDS, views, sign-off; ECO revision: two Vt-swap rounds, views
     - 63,353 synthesized, 70,352 placed, 75,674 final
     - +0.6 (base, SS); +5.1 (ECO, 909 ps)
     - 0
     - +3.2 (base, FF)
     - 0
     - 0 router markers, 0 antenna violations
     -
     - ``r17_word_records.rst``
   * - M2
     - cae0dc6 (three stale-patch mends), and 0f6e50d's RTL with the new cases in a scratch copy
     - bench on both; placement of a943644 and of 724b279
     - 63,043 synthesized, 70,286 placed (724b279)
     - +24.6 (a943644), +36.9 (724b279), placement, SS
     - 0
     -
     -
     - mended RTL: 11 of 11 bench runs pass; 0f6e50d: the three runs with the new cases fail on them
     -
     - ``m2_stale_mends.rst``
   * - R18
     - 0f6e50d, clean clone, ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
     - base to views and part of its sign-off; stopped in the ECO revision's first round
     - same netlist as R17 (views equal)
     -
     -
     -
     -
     - no verdict; base views equal R17's committed views
     -
     - ``r18_release_attempt.rst``
   * - R19
     - db79ee3, clean clone, ``make signoff THREADS=8``
     - all three revisions to views; sign-offs in the background; ``rebuilt`` failed on the stale committed views;
       the fix revision's ``frozen`` passes with the new list (``--only``)
     - 63,043 synthesized, 70,286 placed, 76,144 final
     - +6.1 (base, SS, flow); +5.2 (ECO, 909 ps, flow)
     - 0
     - +3.1 (base, FF, flow)
     - 0
     - 0 router markers, 0 antenna violations
     -
     - ``r19_mended_layout.rst``
   * - R20
     - 54b42d2 (RTL of fb3ed51, withdrawn), clean clone, ``make signoff THREADS=8``
     - base to views; first attempt stopped in the clock tree (leaf split, mended by 54b42d2, taken back by e2a76ab);
       stopped in the ECO revision's first round
     - 60,792 synthesized, 68,021 placed
     - -14.5 (base, SS, flow)
     - -26.7
     - +1.1 (base, FF, flow)
     - 0
     - 0 router markers
     -
     - ``r20_unmarked_sets.rst``
