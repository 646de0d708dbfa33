R16: leaf buffers on legal sites, and a routed balance and leaf split
=====================================================================

R16 builds the base revision of the mended RTL with the write gate on the forward (the RTL of R15) with three
changes to the clock tree's flow, found one after another in this run. The placement stages are R15's, reused from
its build folder (same RTL, flow and settings up to detailed placement, so their inputs hash equal); the clock tree
and every later stage ran again at ``THREADS=8`` (``make final``).

Why leaf buffers ended across a macro (R14, R15)
------------------------------------------------

The clock-pin slew misses of R14 (139.29 ps at TT on 7 flops) and R15 (68.5 ps on 9 flops) came from the clock tree
stage itself, not from a later step. In R15's ``4_1_cts.odb`` the leaf buffer ``clkbuf_2_1__f_u_channel1.u_errlog.
hold_clk`` already stood at (79.1, 96.4) um, east of channel 1's repair-queue macro (x 69.6 to 77.9 um), with its
nine flops at x 59.1 to 65.4 um and a balancing load of the tree builder (``clkload79``) beside it. The tree builder
places buffers without regard to the macros, and the leaf split of ``flow/cts.tcl`` ran on those unlegalised
locations. Its macro check skips a macro that holds one of its two points, so a buffer left over a macro never
counted that macro as lying between it and its loads; the leaf was not split, and the next legalisation moved the
buffer off the macro to its far side. A reading of every leaf net (driver and loads on two sides of a macro by both
L-shaped routes, with the halo) gave:

.. list-table::
   :header-rows: 1

   * - Database
     - Leaf nets across a macro
     - Widest leaf net
   * - R14 ``6_final.odb``
     - 18
     - 106.1 um (``clknet_leaf_5_core_clk``, a register moved there by the global route's balance)
   * - R15 ``4_1_cts.odb`` / ``6_final.odb``
     - 10 / 10
     - 53.0 / 78.7 um
   * - R16 ``4_1_cts.odb``
     - 1
     - 77.6 um (``delaynet_0_core_clk``, which feeds two macro clock buffers and a clock gate, no flop)

Commit 4e4a9d9 legalises the tree before the split and repeats the split after each legalisation until no leaf net
spans more than 30 um or crosses a macro; the stage stops after four passes that leave one. In R16 the first pass
split 120 nets (170 driver copies), the second 1 (a buffer that legalisation had moved across a macro), the third
none. A copy of the stage limited to one pass stopped with ``leaf split: 120 leaf nets still span over 30.0 um or
cross a macro after 1 passes``, which shows the stop working. The global route's balance no longer counts a tap pin
across a macro from a register.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R16
     - R15
   * - Clock tree and hold repair
     - +9.5 ps at SS, hold +4.7 ps at FF, 2,780 hold buffers (476 s)
     - +14.5 ps, hold +5.0 ps, 2,793
   * - Global route, before its balance and repair
     - -102.0 ps at SS, hold -69.7 ps at FF; core_clk insertion mean 478.3 ps at SS
     - -63.2 ps, hold -41.7 ps; 408.8 ps
   * - Global route, after balance and repair
     - +2.7 ps at SS, hold +2.8 ps at FF; port registers -30.4 to +50.4 ps from the mean at SS, 3 over 46.9 ps
       (1,852 s)
     - +4.6 ps, hold +2.4 ps; -26.0 to +31.3 ps, none over (762 s)
   * - Detailed route
     - 0 router markers, 0 antenna violations (1,998 s)
     - 0, 0 (1,952 s)

By the placement estimates the two trees were alike after the clock tree stage (core_clk insertion mean 380.7 ps
at SS against R15's 381.6 ps, total clock-net half-perimeter 23,246 um against 23,481 um), but the global route
made R16's tree 70 ps slower on average against R15's 27 ps. Read from the global route's guides, the port net
``core_clk`` took 156.6 um of guides against 68.8 um in R15 for the same 35.6 um half-perimeter, and several level-5
nets of ``core_clk_regs`` took up to 115 um more after the balance. Why the root net detoured was not found in this
run. The balance then needed six rounds (87, 83, 92, 18, 12 and 3 changes) and still changed something in the last;
it moved five early leaves of the pass-through registers onto one level-5 net (``clknet_5_27__leaf_core_clk_regs``)
in turn, each move adding load that made the earlier ones later, and hung single registers on leaf nets beside them.

Routed repair: three attempts
-----------------------------

The routed repair (``5_3_eco``) starts at -6.2 ps at SS and hold -8.1 ps at FF by the extracted routes in each
attempt.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change to ``flow/route_eco.tcl``
     - Result after the repair's two passes
   * - a
     - none
     - +8.2 ps at SS, hold +3.0 ps at FF; one port register at +47.2 ps from the mean at SS (limit 46.9 ps, and
       45.5 ps at the ECO revision's 909 ps)
   * - b
     - move each port register more than the limit less 5 ps from the mean onto a nearby leaf net, one by one
     - 19 registers moved, worst +42.0 ps; +8.0 ps, hold +3.0 ps; clock-pin slew at TT 87.2 ps on 11 pins by the
       project's own reading (the moved registers and their new leaf neighbours)
   * - c
     - move the leaf above such registers instead (retap, as the global route's balance does), so that the
       registers keep their leaf's wiring
     - 2 leaves moved, worst +40.0 ps; +8.4 ps, hold +3.0 ps; clock-pin slew at TT 63.0 ps on 5 pins, all on
       leaf nets that the global route's balance had widened
   * - d
     - as c, then split each leaf net of the tree's buffers whose clock pins read over 60 ps at SS by the extracted
       routes: the loads farther from the buffer than the median get a copy of it at their centroid
     - 7 leaf nets split (61.8 to 77.7 ps at SS before); +8.5 ps at SS, hold +3.0 ps at FF; port registers -36.0 to
       +33.9 ps from the mean at SS; clock-pin slew at TT 48.2 ps at worst, at SS 59.2 ps (own reading); 0 router
       markers, 0 antenna violations (2,488 s)

The own reading of the clock-pin slew is an OpenROAD session with the corner's Liberty, the stage's SPEF and the
functional SDC, taking ``slew_max`` of every register clock pin; on R14's final database it gave R14's sign-off
figure, 139.29 ps. At SS, 75.1 ps went with 63.0 ps at TT in attempt c, so the split's 60 ps at SS stands at about
50 ps at TT. Attempt d is R16's layout; commits 4e4a9d9, fcc52a5 and the commit of this record hold its flow.

Base sign-off
-------------

``signoff run signoff/adrastea_sre.toml --record`` on 7 cores (7,460 s) ended ``SIGNOFF FAIL adrastea_sre (not
signed off): 28 passed; failed: clocks``. The one failed item is the pending row of R14's clock-pin slew miss, which
``signoff/pending`` still listed: ``fail pending/*: nothing fails under the pending row adrastea_sre:clocks: remove
the row``. The row was removed after the run (commit ea8a40a), and the base was not signed off again in this run.
Every other item passed:

.. code-block:: text

   slew/func/TT pass 48.239 ps (at most 60), pt_out_data[346]$_DFF_P_/CLK; 0 of 13099 pins over
   port_skew/func/SS/core_clk pass 0.035997 ns (at most 0.0469), pt_out_data[76]$_DFF_P_/CLK at 0.4192, mean 0.4552
   setup +8.5 ps, hold +3.0 ps, 57,672 timed endpoints; 54,501 synthesized cells, 10,483 um2 of cells
   94.7 mW at the workload (an estimate), ir passed, mutants 29 of 30 caught (20 of 20 in control logic)

Its 16 figures are in ``runs/signoff.csv``.

ECO revision
------------

On a copy of the base's final database at 909 ps (``make eco-final eco-views``, 8 threads) the base read -19.6 ps
at SS on 21 endpoints by the revision's own timing. Round 1 swapped 18 cells to SLVT and resized one (19 cells,
0.03% of the base's 68,446 instances): +4.1 ps. Round 2 swapped the cells of the paths that round 1 left nearest
to failing: +5.7 ps at SS, hold +8.4 ps (SS) and +3.0 ps (FF), SLVT 0.04%, 0 router markers. The write-gate path of
R14 (-8.7 ps) is gone. As in R14, the revision's own timing reads shift-mode hold at FF on input-port paths
(-6.5 ps on 45 endpoints, ``pt_in_data`` and ``lkN_req_wdata``), while the base's sign-off times shift hold on the
same paths at +3.0 ps; no round repairs it.

Fix revision
------------

The fix revision was built on a copy of the ECO revision's final database (``make fix-src fix-synth fix-final
fix-views``, 4 threads beside the two sign-offs); it was not signed off in this run. The planner copied 22 cells into
the cones of the eight changed registers and removed 15 left without a load; its self-check proved each changed
register's next state. After the patch: +5.0 ps at SS and hold +3.0 ps at FF at 909 ps, so no repair round follows
it; after the 54 spare groups (702 cells): +4.9 ps and +3.0 ps, 0 router markers, no start cell moved. The
revision's own timing reads the same shift-mode hold at FF on input-port paths as the ECO revision's (-6.4 ps) and
-0.5 ps at SS on one such path after the spares.

The ECO revision's sign-off (``signoff run signoff/adrastea_sre_eco.toml --record``, 7 cores) had not ended when
this record was written. Every check that had ended passed (lock, rebuilt, size, structure, design, equiv,
parasitics, electrical, placement, grid, corners, frozen, lvs, crossings, power, rtl, bench, exceptions, clocks,
constrained, sdc, coverage, macros, gatesim, drc; ir, routing and mutants had not ended) but slack, whose one failed
item was the stale pending row of R14's ECO setup miss (``nothing fails under the pending row
adrastea_sre_eco:slack: remove the row``); all 39 timing items passed. The row was removed in commit ea8a40a. The
ECO rows of ``runs/signoff.csv`` are still release 1.1's.
