R6 and R7: port registers against the clock mean
===============================================

R5 missed the sign-off's clocks check. Its port registers stood up to 74.1 ps from the core_clk register mean at
SS against 5% of the period (46.9 ps), with 428 of 4,042 over. R3 had passed the same check at 41.5 ps, and the
clock tree stage had not changed since. R5 also missed the electrical check on one net, whose fix (commit 925b040)
had not yet run.

R6: R5's flow once more
-----------------------

R6 is a clean checkout of 0d5b999 (R5's flow with the electrical fix) built by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in an empty build folder on a new machine. Every stage up to the global route gave R5's
figures to the digit, and the finished database read +4.9 ps of setup at SS and +3.0 ps of hold at FF.

The sign-off gave 25 passes. Electrical passed, so the fix holds, and failed only on its pending row, which had
nothing left to cover. Clocks gave R5's figures exactly::

    fail port_skew/func/SS/core_clk: 0.074096 ns (at most 0.0469), u_channel0.u_readcheck.c0_data[10]$_DFF_P_/CLK
      at 0.4816, mean 0.4075; 428 of 4042 port registers over

Rebuilt failed because R6's timing views differ from R5's committed ones in the setup and hold constraints of
``pt_in_data[381]`` (up to 1.9 ps).

Diagnosis
---------

A report of the port registers' arrivals against the mean (``flow/clock_tree.tcl``) was run on R6's clock tree
database, first with placement parasitics and then after a global route.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - SS mean
     - Port registers at SS
     - Port registers at FF
   * - placement (clock tree stage)
     - 382.3 ps
     - -29.1 to +20.3 ps, none over
     - -20.1 to +21.1 ps, none over
   * - global route
     - 417.1 ps
     - -37.3 to +58.3 ps, 321 over
     - -34.0 to +45.7 ps, none over

Every register over the limit at the global route was one of the 322 port registers behind channel 0's
``u_c0_gate`` (the read data ``c0_data`` and ``sh_lookup_set``). The full clock path of ``c0_data[10]`` showed
where the time went::

    placement:     clkbuf_1_0__f_core_clk/Y   34.1 fF   41.4 ps    clkbuf_split_3/Y   54.1 ps
    global route:  clkbuf_1_0__f_core_clk/Y   54.4 fF   37.2 ps    clkbuf_split_3/Y  103.1 ps

``clkbuf_split_3`` is a copy of a leaf driver that the tree stage placed at the centroid of its loads, 33 um east
and 16 um south of its parent. The routed estimate of that branch adds 49 ps, which the placement estimate at M5's
resistance does not see. Worse, the tree stage had judged the branch early by the same placement estimate and had
put two delay buffers above the clock gate to hold it back: ``delaybuf_12_core_clk`` (from the tree builder) and
``gate_delay_4`` (from the stage's own gate balance), 56 ps at SS between them.

With the c0 branch taken out, the next registers over were the output registers of controller 0
(``mc0_req_wdata``) at up to +48 ps, on six leaves 35 um east of their parent ``clkbuf_5_14__f_core_clk_regs``.

Fix
---

The clock balance now runs again after the global route, on the routed estimates (``flow/clock_balance.tcl``,
called from ``flow/route_global.tcl``). It aims 15 ps inside the limit, because R5's worst port register read
15.8 ps later at the sign-off than by the global route's estimate. For each late port register it removes the
nearest inserted delay buffer above it, where no port register below would then arrive early, and otherwise feeds
its leaf from a nearer net of the same tree behind the same clock gate.

Trial T4 ran the new global route stage on R6's clock tree database:

.. code-block:: text

    round 1: remove gate_delay_4 (BUFx4_ASAP7_75t_L) above 322 port registers: shift SS -26.2, FF -15.2 to 32.1 ps at worst
    round 1: retap clkbuf_leaf_224_core_clk_regs (BUFx8_ASAP7_75t_L) above 20 port registers: shift SS -47.0,
             FF -47.3 to 6.8 ps at worst from clknet_5_26__leaf_core_clk_regs
    round 2: remove delaybuf_12_core_clk (BUFx12_ASAP7_75t_L) above 322 port registers: shift SS -29.7, FF -17.0
             to 15.9 ps at worst

Three delay buffers were removed and six leaves moved. The port registers then stood from -34.3 to +29.4 ps at
SS and from -31.5 to +26.2 ps at FF. After the stage's repairs the global route read +2.7 ps of setup at SS (R6:
+4.6 ps) and -27.9 ps of hold at FF on ``u_channel0.u_errlog.fifo_entry[159]``, the endpoint that R5 and R6 also
left to the routed repair (-28.5 ps there).

Two earlier versions of the step failed and were not kept. Moving a leaf one level up saved 80 ps and left every
candidate early. Letting early registers move too, onto any tree net, hung two leaves on each other's outputs and
put 20 leaves on one net below the c0 gate, which read 65 ps late afterwards. The step now moves only late
registers, only onto nets that drive no register, and puts at most one leaf on a net in each round. Removing a
buffer through odb left the estimator with edited nets and stopped the next ``repair_design`` with EST-0104. The
step now removes buffers with ``remove_buffers`` and estimates from the placement before the global route.

R7
--

R7 is a clean checkout of e2da765 built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Every stage to the
clock tree gave R6's figures, and the global route's balance made exactly T4's changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - R6
     - R7
   * - Global route, after repair
     - SS setup +4.6 ps, FF hold -28.5 ps (one path), 923 s
     - SS setup +2.7 ps, FF hold -27.9 ps (the same path), 1,427 s
   * - Detailed route
     - 0 markers
     - 0 markers, 686,352 um, 29 min
   * - Routed repair
     - 2 passes, 1,047 nets rerouted; SS +4.9, FF hold +3.0 ps
     - 2 passes, 806 nets rerouted; SS +6.9, FF hold +3.0 ps
   * - Final, flow's extraction
     - port registers not reported
     - port registers -39.5 to +33.6 ps at SS, -31.4 to +32.7 ps at FF
   * - Sign-off clocks
     - 74.1 ps at SS, 428 of 4,042 over
     - 39.5 ps at SS, 35.2 at TT, 32.7 at FF, none over; clock-pin slew 34.4 ps at TT

The global route's hold repair took 500 s longer than in R6, on the same endpoint that it cannot mend
(``u_channel0.u_errlog.fifo_entry[159]``); the routed repair mends it.

R7's sign-off passed every check but three. Clocks failed only on its pending row, which had nothing left to cover,
and rebuilt on the timing views that R7 itself was to renew. Electrical failed on a fault of its own::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: mc0_req_ready

The detailed placement's ``pull_port_cones`` had removed every buffer of the ready's cone, the port's own input
buffer too, so that ``mc0_req_ready`` drove an OA21 and a NOR2 directly. In R5 and R6 the hold repairs had put
delay cells in front of both gates and hidden the fault. Commit ad90b08 keeps the port's own buffer. R8, a clean
run of 7b47053 (R7's flow with R7's views), was stopped in global placement, since it would have repeated the
fault.

The own checks passed on R7's final database: scan shift through all 17 chains, reset X check, SLVT 0.2% of 65,027
cells, and the IR drop with the specified macro powers.

R9
--

R9 is a clean checkout of ad90b08 built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Keeping the ready's
port buffer changed the placement, and with it the clock tree: detailed placement gave 58,218 cells at +32.0 ps
of setup, and the tree stage another tree than R7's. The global route's balance (e2da765) then left the port
registers from -45.8 to +54.7 ps at SS, with ``u_channel1.u_readcheck.c2_data[207]`` late on
``clkbuf_leaf_13_u_channel1.u_readcheck.c2_clk``. That leaf hangs on ``clkbuf_1_1__f`` of channel 1's cycle-2
read-check gate, whose 18 leaves all read about 50 ps late, so no leaf of the gate could take it, and the step
could only move whole leaves. R9 was stopped in the detailed route, since its sign-off would have failed clocks.

Trials T6 to T11
----------------

T6 to T10 ran changed versions of the balance step on R9's clock tree database, T11 the committed version on a
rebuild of that database (a681fba; its flow files equal R9's but for the balance step). The figures of T7 to T9,
intermediate versions, were not kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port registers at SS after the balance
   * - T6
     - taps only from the tree builder's buffers (``clkbuf*``), which keeps leaves off delay buffers' nets
     - -23.9 to +54.9 ps; ``c2_data[207]`` still late
   * - T10
     - each register out of the goal whose leaf cannot move is moved alone onto a leaf or inner net of its gate,
       predicted by the arrival at the target net's nearest pin
     - ``c2_data[207]`` within the goal, but registers moved onto inner nets came out early
       (``mc0_req_wdata[115]`` at -57.3 ps, ``[117]`` at -47.0 ps) and stayed there, since a register on an inner
       net has no leaf to move
   * - T11
     - as T10, with leaf nets tried before inner nets, and a register on a net with other loads moved alone in
       the next round
     - from -26.8 to +63.6 ps (113 late) before, to -24.4 to +30.5 ps at SS and -21.0 to +27.8 ps at FF after
       two rounds and 40 changes, inside the 31.9 ps goal

In T11 the moves onto inner nets overshot again: ``mc0_req_wdata[120]``, ``[124]`` and ``[263]`` and
``c2_data[207]`` were predicted to move by -56 to -65 ps at SS and came out about twice as far, early by up to
57 ps. The second round moved each onto a leaf net, predicted from a register pin, and the result met the goal.
The prediction for inner nets is therefore coarse, and the step relies on the next measurement. After its
repairs, T11's global route read +4.6 ps of setup at SS and +3.3 ps of hold at FF (1,479 s); the FF hold miss
that R5 to R7 left to the routed repair was gone. R10 is a clean run of a681fba.
