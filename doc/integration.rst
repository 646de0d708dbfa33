Adrastea-SRE integration
========================

Adrastea-SRE is delivered as one hard block, ``adrastea_sre``, of 133.056 by 186.300 um with 12 SRAM macros inside.
Signal pins sit on M4 to M7 along all four edges, and the supplies come in on M9 straps. The block runs
``core_clk`` at 938 ps (1,066 MHz) in the base revision and at 909 ps (1,100 MHz) in the ECO revision, with
``apb_clk`` at 10 ns. The fix revision runs at 909 ps too and changes two register behaviours (section Fix
revision). This guide gives what you need to place, power, clock, time and test four instances in a chip.

The figures come from run R17 (``runs/r17_word_records.rst``), its final databases, timing views and sign-offs,
unless stated. R17 lays out the RTL after release 1.1, which mends six behaviours as the interface document now
gives them and writes each revision's constraints view with its own period and budgets (section Views). Its
sign-offs ran without the release bars: the base and ECO revisions gave SIGNOFF PASS, and the fix revision is not
signed off (section Open items). Release 1.1 (commit 8c8a2f1, release run R13) remains the released design until a
release run has rebuilt and signed off this one. The views committed under ``views/`` are those of run R19
(``runs/r19_mended_layout.rst``), the layout of the current RTL with the stale-patch mends of run M2. R19's
sign-offs with these views had not ended when this was written, and the figures in this guide were not measured
again on R19.

Outline and pins
----------------

The origin is the lower-left corner of the die. Positions are pin centres, in um along the edge (y on the west and
east edges, x on the south and north edges), as placed in run R17's routed database (the pins are placed by
``flow/pins.tcl`` and have not moved since run R3).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span (um)
     - Layers
   * - West
     - ``lk0_*``
     - 562
     - 2.172 to 90.896
     - M4, M6
   * - West
     - ``lk1_*``
     - 562
     - 95.196 to 183.952
     - M4, M6
   * - East
     - ``mc0_*``
     - 648
     - 2.172 to 90.896
     - M4, M6
   * - East
     - ``core_rst_n``
     - 1
     - 92.028
     - M4
   * - East
     - ``core_clk``
     - 1
     - 93.072
     - M6
   * - East
     - ``mc1_*``
     - 648
     - 95.196 to 183.952
     - M4, M6
   * - South
     - ``pt_in_data[511:0]``, ``pt_in_valid``
     - 513
     - 26.640 to 106.384
     - M5, M7
   * - North
     - ``apb_clk``, ``apb_rst_n``, ``apb_p*``, ``irq``
     - 84
     - 2.172 to 24.336
     - M5, M7
   * - North
     - ``pt_out_data[511:0]``, ``pt_out_valid``
     - 513
     - 26.640 to 106.384
     - M5, M7
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 36
     - 108.560 to 130.192
     - M5, M7

Channel 0 is the south half and channel 1 the north half, so each lookup group faces the controller group of the
same channel across the block. ``core_clk`` and ``core_rst_n`` enter at the middle of the east edge, in the 4.3 um
gap between the two controller groups.

Within a group the pins are sorted by name with bus bits in ascending order, and they run from the south or west
end. The west edge of channel 0 therefore reads, from the south, ``lk0_req_addr``, ``lk0_req_ready``,
``lk0_req_tag``, ``lk0_req_valid``, ``lk0_req_wdata``, ``lk0_req_write``, ``lk0_rsp_corrected``, ``lk0_rsp_data``,
``lk0_rsp_poisoned``, ``lk0_rsp_tag`` and ``lk0_rsp_valid``. The east edge of channel 0 reads ``mc0_rd_addr``,
``mc0_rd_data``, ``mc0_rd_tag``, ``mc0_rd_valid``, ``mc0_req_addr``, ``mc0_req_ready``, ``mc0_req_tag``,
``mc0_req_valid``, ``mc0_req_wdata`` and ``mc0_req_write``. Channel 1 repeats both orders in the north half. Bit
``i`` of ``pt_out`` stands at exactly the x position and on the layer of bit ``i`` of ``pt_in``, with bit 0 at the
west end and the valid at the east end.

The flow offers a pin site on every third track of M4 and M5 (0.144 um) and on every second track of M6 and M7
(0.128 um). The sites of the two layers of an edge are merged in position order, and the pins of a group are spread
evenly over the sites of its span. Neighbouring pins therefore change layer irregularly and stand 0.128 to 0.144 um
apart in the wide groups, about 0.26 to 0.29 um apart in the APB group and about 0.6 um apart in the scan group.
Each pin is 0.216 um deep from the die edge and as wide as the layer's minimum wire (0.024 um on M4 and M5,
0.032 um on M6 and M7).

Supply pins
~~~~~~~~~~~

VDD and VSS each have 12 pins, which are the grid's own M9 straps. Every strap is 1.6 um wide and runs from
y = 2.151 to 184.149 um. The pairs repeat every 10.8 um, starting with VSS at x = 7.36 to 8.96 um and VDD at
x = 9.96 to 11.56 um, and ending with VSS at 126.16 to 127.76 um and VDD at 128.76 to 130.36 um. M8 and M9 carry
power only inside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Clock tree path in the timing models, minimum to maximum, SS / TT / FF
     - Pin capacitance (TT model)
   * - ``core_clk``, base
     - 938 ps
     - 28.2 ps (3%)
     - 10 ps
     - 237 to 421 / 180 to 332 / 147 to 278 ps
     - 27.7 fF
   * - ``core_clk``, ECO revision
     - 909 ps
     - 27.3 ps (3%)
     - 10 ps
     - 237 to 421 / 180 to 332 / 147 to 278 ps, the base's tree
     - 27.7 fF
   * - ``apb_clk``
     - 10 ns
     - 300 ps
     - 10 ps
     - 74 to 103 / 56 to 81 / 47 to 69 ps
     - 13.6 fF

The two clocks are asynchronous to each other. Every crossing inside the block goes through a two-flop synchronizer
or is held stable under one, and each crossing path is bounded by 900 ps with ``set_max_delay
-ignore_clock_latency``. The block needs nothing from you to make the crossings safe.

Your clock's jitter and the skew between blocks must fit in the uncertainties above, which are all that the block's
timing leaves for them. The timing uses 5% OCV derates on cells and wires, and 10% on the macros, which have a
typical view only.

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin, as the sign-off's
timing help describes. Balance your clock tree to the block's registers. ``core_clk`` must reach the block's clock
pin earlier than the registers of the neighbouring blocks by the block's own insertion delay (the mean arrival in
the table above), and the same holds for ``apb_clk``. The insertion delays were measured with
``BUFx2_ASAP7_75t_R`` driving the clock pins. The mean ``core_clk`` arrival at the registers is 429.7 ps at SS and
239.9 ps at FF by the flow's extraction of R17. The ``core_clk`` registers on port paths stand from -30.7 to
+26.0 ps of the mean at SS and from -21.8 to +21.8 ps at FF (the limit is 46.9 ps). The base sign-off's clocks
check of R17 read the same means and passed at every corner, with no port register more than 30.7 ps from the
mean at SS, 24.1 ps at TT and 21.8 ps at FF.

Resets and test pins
--------------------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous. You can assert them at any time and release them
at any time, and they need no synchronizer outside the block. Each passes through its own reset synchronizer (two
flops with asynchronous clear, then two flops without reset), which makes both edges synchronous to its clock.
Every register of the domain sees the reset as a synchronous reset, so the clock must run while the reset is
asserted. The path from each reset pin to its synchronizer is bounded by 900 ps, and no hold check applies to it.

The cycles that the core reset takes and what the block does in them are given in the interface document
(Resets). In the sign-off bench of run R17, ``lkN_req_ready`` rose 132 cycles after ``core_rst_n`` was released,
after the 128-cycle shadow clear. The memory controller must return every read that it takes, and may drop a read
only if a core reset has come since the read was issued. A read held across a core reset must be returned or dropped
before the end of the second core reset after its issue. The same section gives the reasons.

``scan_en`` and ``test_mode`` must be held at 0 in functional operation, where the constraints set both by case
analysis. ``scan_en`` is also the test enable of every clock gate. While ``test_mode`` is high, each reset pin
drives the synchronous reset of its domain directly.

Port budgets
------------

The table gives the external delay that the constraints allow outside the block on each side of a port, as the
maximum input and output delay. Every minimum delay is 0, so hold is met inside the block for an outside path of
zero delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Base, 938 ps
     - ECO, 909 ps
   * - ``mc0_*``, ``mc1_*``
     - ``core_clk``
     - 35%
     - 328.3 ps
     - 318.2 ps
   * - ``lk0_*``, ``lk1_*``
     - ``core_clk``
     - 45%
     - 422.1 ps
     - 409.1 ps
   * - ``pt_in_*``, ``pt_out_*``
     - ``core_clk``
     - 50%
     - 469.0 ps
     - 454.5 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 50%
     - 469.0 ps
     - 454.5 ps
   * - ``apb_p*``, ``irq``
     - ``apb_clk``
     -
     - 4 ns
     - 4 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``apb_clk``
     - 50%
     - 5 ns
     - 5 ns

In the shift mode every port has 5 ns, half the 10 ns shift period, against the clock of its domain.

Each input is driven by ``BUFx2_ASAP7_75t_R`` (``set_driving_cell``), clock and reset pins included, and every
port carries 5 fF (``set_load``). A weaker driver or a heavier load at a pin takes its delay out of the share above.
Every output leaves the block from its own buffer, and every data input that the block reads goes into a single
cell input.

Latency
-------

Cycles count rising edges of ``core_clk``. The interface document gives the behaviour behind each figure.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - ``mcN_rd_valid`` to ``lkN_rsp_valid`` (live read)
     - 5 cycles, fixed
   * - Lookup request taken to ``mcN_req_valid``
     - at least 3 cycles
   * - ``pt_in`` to ``pt_out``
     - 2 cycles
   * - APB access, from the setup phase to the cycle with ``apb_pready`` high
     - 5 ``apb_clk`` cycles, 6 with no idle cycle after the previous access, up to 8 around a core reset, 12 when
       set up in the first cycle after ``apb_rst_n`` rises

Scan
----

Every flop of the block is an ``SDFHx1_ASAP7_75t_L`` scan flop on one of 17 chains, except the four
asynchronous-clear flops of the two reset synchronizers. The clock gates are not on the chains. No chain mixes the
two clocks, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each (R17)
     - ``scan_out`` against ``scan_in``
   * - 0 to 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``core_clk``
     - 880
     - not inverted
   * - 3, 6, 9, 12, 15
     - ``core_clk``
     - 881
     - inverted
   * - 16
     - ``apb_clk``
     - 82
     - not inverted

``SDFHx1`` has only an inverted output (``QN``), and each flop's ``QN`` feeds the next flop's scan input, so every
cell of a chain inverts. A chain of odd length delivers its scan input inverted at its scan output, and your test
patterns must carry the polarity of each cell.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets released (high), and clock both domains at up to
100 MHz. One tester clock can drive both clock pins. The longest chain needs 881 shift cycles to load. The chains
are stitched by location after global placement and reordered along the clock tree's leaf nets when the tree is
built, so take the order of each chain from the final netlist. The project's scan shift simulation, which drives
both clock pins from one 100 MHz clock, traces the chains in the final database and shifts a random stream through
all 17. It passed on run R17's final database.

Only the functional and shift modes are constrained, and ``scan_en`` and ``test_mode`` are constants in both. No
path from either pin is timed, and no capture at the functional clock is timed.

Power and IR drop
-----------------

The power and IR figures below are estimates. About 65 mW of each power figure is the macros' Liberty power, and
the fakeram and fakeregfile models that give it have a typical view only, which is also the only source of the
drop that the macros cause. Every timing path through a macro rests on the same typical view, derated by 10% at
the slow and fast corners, so the slack of those paths is an estimate too.

The block draws 96.5 mW at the bench's workload in run R17 (typical corner, 938 ps), of which 64.6 mW is the
macros' Liberty power.

The specification allows a static drop of 2% of the 0.7 V supply (14 mV) on each rail inside the block. The base
sign-off of run R17 passed its ir check with every macro at its Liberty power (an estimate, as above), with 0.97% on
VDD (6.8 mV, at channel 0's repair queue) and 1.09% on VSS (7.6 mV). The own check with the specification's 3 and
1.5 mW a macro read 0.79% on VDD (5.5 mV) and 1.09% on VSS (7.6 mV) on the same database. The
analysis holds all 12 M9 straps of each net at the supply, so you must connect every strap to your grid, and the
drop of your grid down to the straps comes on top of these figures. The plan (section Power grid) derives the grid
and its drop.

Views
-----

``make views`` writes the base revision's views to ``build/adrastea_sre/views`` from its final database, and
``make gds`` writes ``build/adrastea_sre/6_final.gds``. ``make eco-views`` and ``make eco-final`` do the same for
the ECO revision under ``build/adrastea_sre_eco``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``6_final.gds``
     - Chip assembly, DRC and LVS
   * - Abstract
     - ``adrastea_sre.lef``
     - Chip floorplan, placement and routing
   * - Timing models
     - ``adrastea_sre_SS.lib``, ``adrastea_sre_TT.lib``, ``adrastea_sre_FF.lib``
     - Chip timing with the block as one cell
   * - Netlist
     - ``adrastea_sre.v``
     - Flat chip timing, gate-level simulation
   * - Parasitics
     - ``adrastea_sre_SS.spef``, ``adrastea_sre_TT.spef``, ``adrastea_sre_FF.spef``
     - Flat chip timing with the netlist
   * - Constraints
     - ``adrastea_sre.sdc`` (functional mode), ``constraints/shift.sdc`` in the repository (shift mode)
     - Timing of the block on its own

The GDS holds the three memory masters (``fakeregfile_128x64``, ``fakeregfile_64x64`` and ``fakeram_256x64``) as
empty cells, because the PDK has no layout for them. The abstract is class ``BLOCK`` and blocks M1 to M9 and the
threshold-voltage layers over the whole outline, so no chip wire can cross the block.

Each timing model is written in an OpenROAD session of its own corner, because a session with several corners
gives the fast model the slow corner's clock-to-output. The constraints for the models are read without
``set_driving_cell``, which would otherwise be counted into every arc, so the models carry no port driver and your
own driver timing applies. The clock pins carry the tree's minimum and maximum insertion delay with no source
latency. The models are written in functional mode, so ``scan_en`` and ``test_mode`` have no arcs. For the shift
mode, time the netlist with its parasitics.

The three SPEF files hold the same parasitics, because the PDK has one set of extraction rules. When you time the
chip flat, read each instance's SPEF with ``read_spef -path`` and the instance name. The netlist leaves out fill
and tap cells.

Each revision's ``adrastea_sre.sdc`` holds the constraints that its sign-off timed, written out by the timer from
its final database: the revision's own ``core_clk`` period, uncertainties, derates and port budgets as numbers. The
port delays name the register nearest the mean clock arrival at SS, TT and FF as their reference pin, so the file
reads on its own with the netlist and SPEF in any SDC reader, in ps and fF.

ECO revision
------------

The ECO revision runs ``core_clk`` at 909 ps by timing ECO on a copy of the base's final database. It keeps the
base's ports, logic, clock tree, pins, pin order and outline, so the pin tables, supply pins, scan chains and
latencies above hold for it, and only the timing figures and the models change. Its two rounds swapped 110 cells to
SLVT and resized one, 111 instances in all (0.15%, own check ``eco_touched``). It draws 99.3 mW at the workload,
and its sign-off of run R17 read 1.00% of drop on VDD and 1.12% on VSS.

Fix revision
------------

The fix revision changes two behaviours of the 1,100 MHz revision, as the interface document gives
them: ``CNT_REPEAT`` no longer counts a failing verify read, and ``IRQ_ENABLE`` resets to 0, so ``irq`` stays low
after a core reset until your software writes ``IRQ_ENABLE``. Enable the interrupt sources that you use after every
core reset. Nothing else changes at the ports: the pins, pin order, outline, clock tree, scan chains, latencies and
port budgets of the ECO revision hold for it, and it runs ``core_clk`` at 909 ps.

The change is a functional ECO on a copy of the ECO revision's routed database. ``make fix-src`` applies
``eco/fix/rtl.patch`` and ``eco/fix/bench.patch`` to a copy of the RTL, bench and reference model in the build
folder, and ``make fix-final fix-views`` synthesizes the patched RTL, plans the patch (``eco/fix/plan.py``), applies
it to the database, adds the spare cells (``eco/fix/spares.tcl``), and writes the GDS and the views under
``build/adrastea_sre_fix``. The committed LEF and Liberty
are under ``views/adrastea_sre_fix``.

Spare cells
~~~~~~~~~~~

The layouts of release 1.0 hold no spare cells, so a functional change of either of them adds cells in the rows and
routes their nets on every layer, as the fix revision does, which needs new masks for every layer.

The fix revision carries 54 groups of spare cells, 702 cells in all, so that a later change of the
1,100 MHz stepping can be made in metal only, as long as the gates of the groups near the logic that it changes are
enough for it. Each group holds two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an XOR2, a buffer, two scan
flip-flops and a tie cell, each of the LVT master of its function that the design uses most (the plan, section
Spare cells). The groups stand on a grid of 6 by 9 points at a pitch of 21.456 by 20.220 um over the core, and
every standard cell lies within 21.97 um (Manhattan) of a group's centre (own check ``spare_cells``, run R17).

Every name starts with ``spare_`` and gives the group's grid row and column, then the kind and its index, for
example ``spare_r03c02_nand21``. The group's tie cell is ``spare_r03c02_tie_lo`` and drives the net
``spare_r03c02_low``.

.. list-table::
   :header-rows: 1

   * - Pins
     - State in the fix revision
   * - Gate and flip-flop inputs
     - Tied low by the group's ``TIELOx1``
   * - Flip-flop clock, scan input and scan enable
     - Tied low as well: the flops are on no clock tree and in no scan chain
   * - Outputs
     - Open
   * - Supplies
     - On ``VDD`` and ``VSS``, as every cell

The gates, the tie cells and the tie nets are marked dont_touch in the database, so no repair removes or resizes
them. The flops are left free, because a dont_touch flop stops the clock tree builder.

A metal-only change of the fix revision is made on a copy of its final database, with every cell where it is:

1. Clear dont_touch on each spare that you use and on its group's tie net (``setDoNotTouch 0``).
2. Start the incremental route (``global_route -start_incremental``), disconnect the spare's inputs from the tie
   net and connect them and its output to the nets of the change. A flop takes the clock net of a register beside
   it, and keeps its scan enable low unless you stitch it into a chain.
3. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``), end the incremental route
   (``global_route -end_incremental``) and run ``detailed_route``. Run no placement step, and leave the fill in
   place.
4. Sign the change off with a configuration whose ``[frozen]`` table keeps ``base_layers`` with ``ports``,
   ``pins``, ``pin_order``, ``outline`` and ``placement``, which holds every cell and fill cell in its place, so
   only the metal and via layers can differ from the fix revision's masks.

The router can also move wires of untouched nets near the change, which stays a metal-only change. No metal-only
change has been made on this layout yet.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - State
   * - ECO revision at 909 ps
     - run R17: base at 909 ps -27.5 ps on 184 endpoints at SS, hold met in both modes; after two Vt-swap rounds
       (111 instances), setup +5.1 ps at SS and hold +3.2 ps at FF by the ECO's own timing
     - SIGNOFF PASS of ``adrastea_sre_eco`` on R17's build with ``--record`` (setup +5.1 ps, hold +3.2 ps, port
       skew 30.7 ps at SS), views committed under ``views/adrastea_sre_eco``; not yet signed off with the release
       bars
   * - Release 1.0
     - run R11: ``make signoff`` of f9fce36 from an empty build folder, then ``signoff run --release`` on both
       configurations
     - Closed: SIGNOFF PASS of both with the release bars; no row in ``signoff/pending``
   * - Fix revision at 909 ps
     - run R17 on its ECO revision: setup +5.6 ps at SS and hold +3.2 ps at FF by the sign-off, 44 instances
       touched by the fix (0.06%), every own check passes
     - Open: the sign-off's equiv leaves 196 registers undecided and reports 8 in the logic of ``IRQ_ENABLE`` as
       differing ('tool:' row in ``signoff/pending``; the own check ``fix_equiv`` proves all 17,587 points);
       SIGNOFF OPEN with equiv its only open item; not signed off
   * - Spare cells of the fix revision
     - run R17: 54 groups, 702 cells (0.92%), every standard cell within 21.97 um of a group, 0 router markers
     - Closed: own check ``spare_cells`` passes; no metal-only change made yet
   * - Release 1.1
     - run R13: one ``make signoff SIGNOFF_FLAGS=--release`` of 8c8a2f1 from a clean clone, empty build folder,
       6 h 09 min, exit status 0
     - Released: base and ECO SIGNOFF PASS with the release bars; fix revision SIGNOFF OPEN with equiv its only
       open item (not signed off, the row above); OWN CHECKS PASS on all three
