E2: timing ECO rounds on R3's database at 909 ps
================================================

The ECO revision's rounds ran on a copy of run R3's final database (``build/adrastea_sre/6_final.odb``), with 6
threads for the repair and extraction sessions and four timing sessions of one thread side by side. The figures
come from the rounds' own timing sessions, one session for each mode and corner with the round's own extraction,
and are in ``build/adrastea_sre_eco/reports``.

R3's database at 909 ps
-----------------------

``make eco-base`` read setup -56.5 ps at SS over 174 endpoints (TNS -1,510.7 ps). FF setup, hold in both modes
and the slew, capacitance and fanout limits were met. Of the failing endpoints, 84 are the ``mc0_req_wdata``
registers behind ``mc0_req_ready``, 60 lie inside channel 0's request unit (at most -8.0 ps) and 21 end in channel
0's read-check unit (at most -22.9 ps). The worst path crosses the block twice::

  0.7676 v input external delay               mc0_req_ready at x 130 um
  1.0396 v place8837/Y (BUFx10_ASAP7_75t_SL)  fanout 78, x 34 um
  1.1878 v _65045_/Y (OA211x2_ASAP7_75t_SL)   x 26 um, 148 ps into 100 um of wire
  1.2596 v wire14347/Y (BUFx12_ASAP7_75t_L)
  1.3120 ^ mc0_req_wdata[266]$_DFFE_PP_/D     x 127 um, slack -0.0565

Sizing and buffers cannot recover a crossing of that length. The rounds therefore pull the cells of the failing
paths onto their loads, as ``eco/plan.rst`` describes, before the usual slew, setup and hold repair.

Round 1, first trial
--------------------

The first trial stopped twice before its route. The fill, removed after the parasitics were read, left the
supply nets marked for a new estimate, and the slew repair stopped with EST-0104. The fill is now removed right
after the database is read. Then the setup repair stopped with GRT-0703 when it removed a buffer that the pull
had moved, since buffer removal merges the global routes of the two nets at the buffer's old pin. Buffer removal
is left out of the setup moves.

The trial that ran pulled every path under 25 ps of slack. It moved 381 cells (358 onto their loads and 23
drivers of several loads to their median), added 230 buffers and changed 694 cells in all (1.08%). The repair
session's estimate read +6.0 ps of setup at SS and +3.1 ps of hold at FF before the route. Routed and extracted,
the round read -230.2 ps at SS over 543 endpoints, with 0 router markers and 0 antenna violations:

* The pulled mux bits of each controller left their select buffer with loads on both sides of the block. The
  routed net of ``place8837`` (BUFx10, 78 loads, 78 fF) took 270 ps to its far load.
* A pulled cell whose path ran through one input left the driver of another input behind. ``_59659_`` (NAND2x1)
  then drove a 31 fF route of 378 nodes to the OA21 that had moved 26 um away.
* The mux of controller 1, which had passed in the base, was pulled as well and failed by 205 ps.

Round 1 now pulls only the failing paths. When a walk reaches a driver of several loads, the driver's other loads
follow along their own chains of single loads to the cell where the chain ends, and the driver moves to the
median of its loads.

Round 1
-------

Round 1 (``make eco-round1``) pulled 413 cells onto their loads (303 of them following their drivers' other loads)
and moved 14 drivers to their median. The slew repair then added 288 buffers on 148 nets, and the setup repair
resized 41 cells, added 18 buffers and swapped pins on 1 cell. Its estimate before the route read +5.0 ps of
setup at SS and +3.1 ps of hold at FF.

Routed and extracted, round 1 read -298.7 ps at SS over 434 endpoints and -33.9 ps of hold at FF over 164
endpoints. The round's session took 4,236 s, and its route ended with 0 router markers and 0 antenna violations. It routed 1,548 nets
again and changed the wires of 619 untouched nets. The round changed 772 cells (1.20% of the base), and the SLVT
share went from 0.20% to 0.25%. The worst path shows the cause::

  0.8383 v place10415/Y (BUFx5_ASAP7_75t_L)    fanout 43, 269 ps
  1.0381 v _65033_/Y (OA22x2_ASAP7_75t_L)
  1.1932 v _65036_/Y (AO21x1_ASAP7_75t_L)      52.1 fF, slew 505.6 ps
  1.5469 v _65038_/Y (OA211x2_ASAP7_75t_L)     354 ps with its input wire
  1.5667 ^ mc0_req_wdata[267]$_DFFE_PP_/D      slack -0.2987

The pull moved the long wire of each mux bit from the OA211's output to its data inputs, as intended, and the
slew repair judged those inputs by the placement estimate, which met timing on these paths. Routed, the wires
carried far more capacitance than that (52 fF on ``_65036_``, and 31 fF on a net of 30 um between pins in the
first trial), so the weak AO21x1 and BUFx5 drivers that the repair had left in place were far over the slew
limit. The likely cause is detours around the pulled cells and new buffers that crowd the area of the output
registers, which a placement estimate cannot show. The per-net estimates were not written out, so the ratio was
not measured.

The hold misses at FF lie in channel 0's read-check unit (107 endpoints, up to -33.6 ps) and between it and the
channel (22 endpoints). The worst end on scan inputs (SI of ``u_channel0.u_readcheck.c1_tag[4]``). Among the 619
untouched nets that the router changed are clock nets of that unit
(``clknet_1_1__leaf_u_channel0.u_readcheck.c1_clk``, ``clknet_1_1__leaf_u_channel0.u_readcheck.c2_clk`` and
others). The router thus moved wires of the frozen clock tree, which most likely changed the skew between those
registers. The clock arrivals of the base and the round were not compared register by register.
``route_eco_changes`` keeps the guides of the untouched nets, so the router may reroute any of them, clock nets
included.

Round 2
-------

Round 2 was not run. Its route would have taken another 70 minutes, and round 1 had not left a database that a
repair on extracted parasitics could close: its misses come from the routed wires of the pulled groups, which a
second round would pull and route in the same way.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (909 ps, extracted)
     - R3's database
     - Round 1, first trial
     - Round 1
   * - Setup WNS at SS (func)
     - -56.5 ps
     - -230.2 ps
     - -298.7 ps
   * - Setup TNS at SS (func)
     - -1,510.7 ps
     - -42,237.5 ps
     - -29,688.3 ps
   * - Failing setup endpoints at SS (func)
     - 174
     - 543
     - 434
   * - Setup WNS at FF (func)
     - +137.5 ps
     - -14.9 ps (6 endpoints)
     - +44.1 ps
   * - Hold WNS at FF (func)
     - +1.7 ps
     - -5.9 ps (18 endpoints)
     - -33.9 ps (164 endpoints)
   * - Hold WNS at FF (shift)
     - +1.7 ps
     - +1.6 ps
     - +0.8 ps
   * - Cells changed against the base
     -
     - 694 (1.08%)
     - 772 (1.20%)
   * - SLVT share
     - 0.20%
     - 0.33%
     - 0.25%
   * - Nets rerouted, router markers, antenna nets
     -
     - 1,329, 0, 0
     - 1,548, 0, 0

Final database and checks
-------------------------

``make eco-final ECO_ROUNDS=1_round1`` filled and streamed round 1's database, and ``make eco-views`` wrote the
views (one thread, 185 to 209 s a corner). On that final database:

* ``make eco-touched`` passed: 772 of the base's 64,337 instances changed (1.20%), 12 macros, 3,570 pins and
  25,623 scan inputs, enables and outputs unchanged.
* ``make eco-touched-bad`` failed on each of the three bad inputs for the reason it names (macro changed, scan
  connection changed at 2 pins, 9.45% above 5.0%).
* ``scripts/scan_shift_sim`` passed: 17 chains shift their length and content. Its chain list is the same as the
  base's, byte for byte.
* ``scripts/placed_figures.tcl`` passed: SLVT 0.2%, 64,632 cells, pins on their edges, flat.
* ``scripts/reset_xcheck`` simulates the RTL and takes no database, so it was not run on the ECO.

Sign-off
--------

``signoff validate signoff/adrastea_sre_eco.toml`` passed. ``signoff run signoff/adrastea_sre_eco.toml -j 6`` ran
on the final database into a folder of its own and was stopped before it finished, so the run has no verdict. The items that had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, size, structure, design, crossings, frozen, lvs, equiv, grid, parasitics, corners
     - passed (``frozen``: ports, logic, clock tree, pins, pin order and outline kept)
   * - slack
     - failed: setup -298.7 ps at SS in func (434 endpoints, TNS -29.69 ns) and -80.5 ps at TT (10 endpoints);
       hold -33.9 ps at FF (164 endpoints) and -17.3 ps at TT (6 endpoints), the same in func and shift
   * - electrical
     - failed: 616 pins over the 320 ps slew limit at SS (worst ``_65878_/A2``, 1,093 ps) and 15 over the 46.08 fF
       capacitance limit (worst ``_65876_/Y``, 59.73 fF), in both modes
   * - rebuilt, lock, antenna
     - not applicable (no rebuilt view, no lock to compare, no antenna rules in the kit)

The rounds' own shift timing read +0.8 ps of hold at FF, where the sign-off reads -33.9 ps in shift as in func.
That gap was not looked into.

Since this trial, the base has been rebuilt as run R5, in which the output register's enable gates sit beside their
registers (``runs/r4_r5_closure_runs.rst``). The crossing that these rounds tried to undo is gone there, so the
rounds must be planned again from R5's timing at 909 ps.
