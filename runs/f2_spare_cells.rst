F2: spare cells in the fix revision
===================================

F2 adds the spare groups to the fix revision (``make fix-final fix-views fix-spare-image``, ``THREADS=8``) in a
copy of release run R12's build folder, with the flow of commits 3931394 to 84bafca. The base and 1,100 MHz
revisions were not rebuilt, and their databases are R12's. The functional patch (stage ``1_patch``) ran again,
because its script now shares its change list with the spare stage, and wrote a database byte-identical to R12's.

Grid and groups
---------------

``eco/fix/spares.tcl`` splits the core into 6 columns of 21.456 um and 9 rows of 20.220 um (the plan, section
Spare cells) and builds a group at the middle of each grid cell. Each cell of a group takes the free site nearest
the grid point, found from the rows and the spans that placed cells take, with the flops first and every start cell
left where it is. Fourteen points fall on a macro or its halo (the first and second shadow banks, the halos of the
third, both repair queues and both error logs), and those groups stand beside the macro, up to 6.8 um from their
point. The other 40 groups lie within 1.4 um of theirs.

.. code-block:: text

   Spare flop: 2 x SDFHx1_ASAP7_75t_L (12803 in the design)
   Spare aoi22: 1 x AOI22x1_ASAP7_75t_L (45 in the design)
   Spare oai22: 1 x OAI22x1_ASAP7_75t_L (97 in the design)
   Spare xor2: 1 x XOR2x2_ASAP7_75t_L (1191 in the design)
   Spare nand2: 2 x NAND2x1_ASAP7_75t_L (3551 in the design)
   Spare nor2: 2 x NOR2x1_ASAP7_75t_L (1323 in the design)
   Spare buf: 1 x BUFx2_ASAP7_75t_L (4541 in the design)
   Spare inv: 2 x INVx1_ASAP7_75t_L (5709 in the design)
   Spare grid: 6 columns of 21.456 um, 9 rows of 20.220 um
   Spare groups: 54 placed, 702 cells
   ECO: 702 instances added, resized or moved, 0 swapped to another Vt, 0 nets removed, 73 nets to route again (19 for a cut wire on a pin)
   Router violations: 0
   ECO: 73 nets routed again, 347 untouched nets changed by the router

The legalization that follows the placement moved no cell (total displacement 0.0 um). The router started from 672
markers where the new cells stand under wires of the start database, and cleared them in five passes, changing the
wires of 347 untouched nets on the way. The 73 rerouted nets are the 54 tie nets and 19 nets whose wire was cut on a
pin. No antenna violation was found. The stage took 27 minutes, most of it in detailed routing.

.. image:: img/f2_spares.png
   :width: 400
   :alt: Final layout of run F2 with the spare cells in red and each group's centre ringed in yellow

The picture (``make fix-spare-image``, run F2) shows the final layout with the spare cells in red and a yellow ring
at each group's centre.

Two earlier trials on the same start decided the grid and the names. A grid of 7 by 10 points (18.4 um) that
dropped the points on macros also gave 54 groups, but the channel between the third and fourth shadow bank of each
half had no group beside it, and ``spare_cells`` read 1,020 cells beyond 25 um, the farthest at 36.3 um. The first
full build named each tie net after its tie cell. The SPEF reader then took the net's nodes for pins of the cell
(STA-1652), and Verilator refused the netlist of ``scan_shift`` (an instance with the name of a net), so the tie
nets are now named ``spare_rNNcNN_low``.

Timing and checks
-----------------

Timing of each stage is extracted and read in its own session for each mode and corner, as in F1
(``make fix-report``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (1,100 MHz revision)
     - After the patch
     - After the spares
   * - Setup WNS, func, SS
     - +5.1 ps
     - +5.1 ps
     - +5.0 ps
   * - Hold WNS, func, FF
     - +1.9 ps
     - +3.0 ps
     - +2.9 ps
   * - Hold WNS, shift, FF
     - +4.1 ps
     - +4.1 ps
     - +4.1 ps
   * - Failing endpoints, both modes, SS and FF
     - 0
     - 0
     - 0
   * - Cells
     - 64,722
     - 64,727
     - 65,429
   * - SLVT share
     - 0.17%
     - 0.17%
     - 0.17%
   * - Router markers, antenna violations
     -
     - 0, 0
     - 0, 0

The spares change no timed path. The 0.1 ps moves come from the wires of untouched nets that the router changed.

The own checks on F2's final database (``make own-checks-fix``):

.. code-block:: text

   PASS fix_equiv: all 16223 compare points proved equal (registers' next states, clock-gate and macro inputs, outputs), 108 added registers without a load not compared
   PASS fix_touched: 43 instances changed (0.07% of the 1,100 MHz revision's final database), 702 spare cells apart, macros, pins and scan connections unchanged
   PASS eco_touched: 799 instances changed (1.23% of the base), 702 spare cells included, macros, pins and scan connections unchanged
   PASS spare_cells: 54 groups of 13 cells (1.07% of the instances), every cell within 21.92 um of a group, inputs tied, outputs open
   PASS placed_figures: SLVT 0.2%, 65429 cells (1.39 of the estimate), pins on their edges, flat
   PASS scan_shift: 17 chains shift their length and content
   PASS reset_xcheck: 33 control bits known over 4264 core and 400 APB cycles after reset
   PASS ir_macro_powers: worst drop within 2.0% on VDD and VSS with the specified macro powers
   OWN CHECKS PASS

``make own-checks-bad`` then showed every own check failing on its bad inputs, the three new ones among them:
``spare_cells`` on a spare NAND2 driving its group's inverter (``spare outputs connected``) and on the groups of
one grid column removed (1,774 cells over 25 um, the farthest at 32.5 um), and ``fix_equiv`` on an added register
that drives a buffer (``register probe_register (next state) is only in FINAL``), which the spare flops' rule must
not let through.

The farthest standard cell from a group is a tie cell at the pin face of channel 0's repair queue, 21.92 um
from the nearest group, within the 25 um that the specification asks for.

Sign-off
--------

``signoff run signoff/adrastea_sre_fix.toml --record`` on F2's build (12 cores, 3,760 s for its longest check):

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 8 s
           fail views/adrastea_sre_fix/adrastea_sre_SS.lib: 7 entries differ from build/adrastea_sre_fix/views/adrastea_sre_SS.lib: adrastea_sre/core_clk/capacitance (18.3552 against 18.5816), ...
   PASS  frozen       7 of 7 items passed, 465 s
           note: clock_tree: frozen.except allows 108 changes
           note: placement: frozen.except allows 19 changes
   PASS  electrical   13 of 13 items passed, 557 s
   PASS  slack        39 of 39 items passed, 560 s
   PASS  lvs          7 of 7 items passed, 608 s
   PASS  ir           2 of 2 items passed, 2905 s
   PASS  drc          3 of 3 items passed, 2957 s
   PASS  mutants      2 of 2 items passed, 3036 s
   OPEN  equiv        5 of 6 items passed, 3212 s
           error registers: 19 of 12807 registers' next states are undecided: u_channel0.sh_update_way[0], ...
   PASS  clocks       16 of 16 items passed, 3753 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL adrastea_sre_fix (not signed off): 28 passed; failed: rebuilt; open: equiv; not applicable: antenna, levels, faults, record

The committed Liberty views were F1's, and the spares' wiring changed the clock pin's capacitance and a few port
arcs by up to 2 ps. The views that ``make fix-views`` wrote on F2 are now committed under
``views/adrastea_sre_fix``. A second full sign-off of F2's build with them (commit d90b39f, 14 cores, 3,590 s for
its longest check) passed every check but the equiv row, and its record check compared the 18 figures with the
renewed rows of ``runs/signoff.csv``::

   PASS  rebuilt      4 of 4 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN adrastea_sre_fix (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

This is the verdict that ``make signoff`` expects of the fix revision. The equiv item is the same 'tool:' row as in F1, with the same 19 registers undecided, and
neither the spare gates nor the 108 spare flops gave it a new item.

A first sign-off of F2 failed frozen on clock_tree, which counted the 108 spare flops as added flops although their
clock pins are tied low and no clock net reaches them. The fix revision's ``[frozen]`` table now lists ``spare_*``
among its exceptions with that reason, and frozen passes. The spares needed no other entry: the crossings, structure
and electrical checks passed with them, and the sign-off's own notes say that neither Liberty nor the SDC limits
fanout, so the tie nets of 29 loads each are within every limit that applies.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - F1
     - F2
   * - Setup slack, SS, 909 ps
     - +5.1 ps
     - +5.0 ps
   * - Hold slack, FF
     - +3.0 ps
     - +2.9 ps
   * - Port registers from the mean, SS
     - 31.8 ps
     - 31.8 ps
   * - Clock-pin slew, TT
     - 34.7 ps
     - 34.7 ps
   * - IR drop, VDD and VSS (macros at their Liberty power, an estimate)
     - 1.26%, 1.05%
     - 1.26% (8.85 mV), 1.05% (7.36 mV)
   * - Power at the workload, TT (an estimate)
     - 95.7 mW
     - 95.7 mW
   * - Standard-cell area
     - 10,063 um2
     - 10,157 um2
   * - Wire length
     - 680,013 um
     - 680,531 um
   * - Mutants caught
     - 29 of 30
     - 29 of 30 (the survivor is ``u_apb.start``, as before)

The sign-offs' bench, gate-level runs, mutants and coverage ran with the fix bench's new log burst check, which
expects 255 unread entries at 909 ps, and passed.

Not done in F2: the clean ``make signoff`` of all three revisions from an empty build folder, which makes release
1.1.
