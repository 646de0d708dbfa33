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

R7 is a clean checkout of e2da765 built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.
