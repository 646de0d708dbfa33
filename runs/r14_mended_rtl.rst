R14: the mended RTL's base and ECO layouts
==========================================

R14 builds the base revision of the mended RTL (commit e38aaa5, the RTL of run M1) in an empty build folder at
``THREADS=8`` (``make final``), signs it off with ``--record``, and builds the 1,100 MHz ECO revision on a copy of its
final database (``make eco-final eco-views``). The flow, floorplan, outline and pins are release 1.1's; only the RTL
and the hand-off constraints (``flow/views_sdc.tcl``) changed.

Base revision at 938 ps
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R14
     - Release 1.1 (R10, R13)
   * - Synthesis
     - 54,743 cells
     - 51,130
   * - Detailed placement
     - 62,138 cells, +50.1 ps at SS, 59%
     - 58,218 cells, +32.0 ps
   * - Clock tree and hold repair
     - +13.2 ps at SS, hold +7.6 (SS) and +4.2 ps (FF), 2,591 hold buffers
     - +5.9 ps, hold +13.7 and +5.0 ps, 2,962 hold buffers
   * - Global route and repair
     - +6.0 ps, hold +2.8 ps at FF, no overflow on M2 to M7 (38.2% of the resources)
     - +4.6 ps, hold +3.3 ps, no overflow
   * - Detailed route
     - 0 router markers, 0 antenna violations (1,887 s)
     -
   * - Routed repair (extracted)
     - from -33.8 ps at SS to +5.8 ps, hold +11.4 (SS) and +3.0 ps (FF); 63% of the core
     - from -43.3 ps to +7.5 ps, hold +2.6 ps

The hand-off abstract is unchanged (same outline, pins and blockages), and the timing models follow the new
netlist (``views/adrastea_sre``, commit e27b7bd). The sign-off (``signoff run --record``, 7 cores, 7,158 s) ended
``SIGNOFF FAIL adrastea_sre (not signed off): 28 passed; failed: clocks``. It measured setup +5.8 ps and hold
+3.0 ps on 57,672 timed endpoints, 54,731 synthesized cells, 10,492 um2 of cells and 94.4 mW at the workload (an
estimate), passed ir, and its mutants left one survivor, ``u_apb.start`` without its idle term, as before. Its record
was not kept, since the layout is not a release candidate. The one failure:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 5871 s
           fail slew/func/TT: 139.29 ps (at most 60), u_channel0.log_entry[27]$_DFF_P_/CLK; 7 of 13099 pins over
           fail slew/shift/TT: 139.29 ps (at most 60), u_channel0.log_entry[27]$_DFF_P_/CLK; 7 of 13099 pins over

The seven pins are the loads of one leaf net of ``u_channel0.u_readcheck.c3_clk``: its buffer
``clkbuf_3_4__f_u_channel0.u_readcheck.c3_clk`` stands at (92.1, 53.2) um beside a balancing load, and the seven
flops at x 112.0 to 114.9 um, y 46.2 to 50.8 um, east of channel 0's fourth shadow bank (x 102.5 to 110.9 um, top
at y 49.5 um) and of its error-log macro (bottom at y 50.6 um). Between the buffer and its flops the two macros leave
a gap of 1.1 um, so the route goes through the gap or around one of them. The clock tree step splits a leaf net
that spans more than 30 um or that a macro lies across (``flow/cts.tcl``), and both of its L-shaped runs here meet a
macro, so the buffer was not where it is now when the tree was built. Which later step moved it was not read out
in this run. The release 1.1 layout met this limit with 34.7 ps.

ECO revision at 909 ps
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Changes
   * - Base at 909 ps
     - -22.3 ps, 18 endpoints
     -
   * - Round 1 (Vt swaps, ``eco/round1.tcl``)
     - -17.1 ps, 1 endpoint
     - 84 swapped, 2 resized
   * - Round 2 (Vt swaps, ``eco/round2.tcl``)
     - -8.7 ps, 1 endpoint in each channel
     - 1 swapped, 2 resized; 89 instances in all (0.13%), SLVT 0.26%
   * - Trial round 3: size up and pin swap
     - -19.7 ps once routed (the repair's estimate: +5.5 ps)
     - 2 resized
   * - Trial round 3: pull onto loads, then size up
     - -16.9 ps once routed (estimate +5.5 ps)
     - 1 cell pulled

Every failing path ends at the enable of ``u_channelN.u_shadow.u_write_gate.u_icg``, which gates the clock of the
shadow's write register:

.. code-block:: text

   Startpoint: u_channel0.u_readcheck.c2_corrupt$_DFF_P_
   Endpoint: u_channel0.u_shadow.u_write_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
                         442.4  442.4   clock network delay (propagated)
       63   57.6   47.7   38.8  610.6 v place10792/Y (BUFx10_ASAP7_75t_SL)
        3    2.8   21.8  111.6  722.2 v _53436_/Y (AND2x4_ASAP7_75t_SL)
        ...
        1    5.9   32.9   31.2 1131.2 v _88057_/Y (AND2x2_ASAP7_75t_SL)
                         277.7 1186.7   clock network delay (propagated)
                         -53.1 1125.0   library setup time
                                 -8.7   slack (VIOLATED)

The enable was ``sh_update_write``, which waits for the compare of the new shadow entry with the old one
(``entry_changed``, after the push decision), and the gate's clock arrives 165 ps ahead of the launching flop's. Its
16 cells are SLVT already and run from x 51 um to 92 um and back to 63 um across channel 0's half, so neither swaps
nor sizing could close it, and the two trial rounds were dropped. Commit 7b7118a enables the gate with the forward
(``sh_update_forward``), a superset of the write that is decided before the compare, and keeps ``write_valid`` as
the write flag, which every reader of the register already takes. The shadow's behaviour is unchanged.

The ECO's own timing also reads -4.7 ps of hold at FF in the shift mode, on four input-port paths of
``lkN_req_wdata`` and ``pt_in_data``, in the base and in every round. The base's sign-off, which times the ports from
its own choice of reference register, passed shift hold at FF (slack 39 of 39).

The ECO revision was built to its views from round 2 (-8.7 ps), without a sign-off. Run R15 rebuilds the base with
that change. R14 is not a release candidate.

Fix revision on R14's ECO database
----------------------------------

To try the patch planner and the spare stage on the new netlist, the fix revision was built on R14's ECO database
(``make fix-src fix-synth fix-final fix-views``), without a sign-off. The planner's plan has 37 new cells, 39 cut
points and 16 dead cells (release 1.1: 24 added, 19 removed), and its self-checks passed. The patch rerouted 95 nets
and the spare stage 67, both with 0 router markers. Timing at SS after the spares reads -8.8 ps: the ECO
revision's -8.7 ps path, and -1.9 ps on ``u_channel0.u_readcheck.c2_uncorrectable[0]`` and -0.7 ps on
``u_channel0.log_entry[26]``, which the patch's reroute slowed. On release 1.1's layout the patch met timing with
26 ps to spare, so the revision has no repair round after the patch; on the new layout it may need one.
