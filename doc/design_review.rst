Design review
=============

The plan was reviewed before design work began, by reading it against the requirements and working concrete cases
through it. A second review of the plan added five cases (S1 to S5). This table keeps each finding with its failing
case, its severity, the fix that the specification now carries, and the test or run that covers it. Bench runs are
named as ``signoff`` names them (``test=NAME``), model runs by their file under ``model/murphi``, and flow runs by
their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A repair read returns into an entry in the cycle in which a live update to the same word issues. With one state
       field written by both, either the cancel is lost and the repair write later overwrites the update, or the entry
       never frees.
     - serious
     - The cancel is a separate sticky bit that only the request side sets. The return writes only the state.
     - ``test=cancel`` (update swept from 3 cycles before to 3 after the return), ``cycle.m``
   * - R2
     - A cancelled repair leaves its pending patch for ever, and a stale patch with two new upsets can be miscorrected.
       Any word whose patch waits (queued with ``REPAIR_EN`` 0, refused, or between a cancelled repair and its
       verify read) returns two new upsets after an update as corrected with three wrong bits, and its repair writes
       them back as a clean codeword.
     - serious
     - A cancelled entry goes to verify due once its read has returned, so the word is read after the update and the
       patch is settled. Each channel records the words of the live updates that the controller takes and counts the
       reads outstanding in each bucket of four sets, so a return is placed before or after the updates of its own
       word. A pending patch taken from data before an update is decided without, except where it equals ``r`` (plan,
       Stale patches). Tags carry the reset epoch, closed records are settled in cycles without a return, and repair
       and verify reads with no later update are current.
     - ``test=cancel`` (cancel in each hazard state, shadow settled, upsets read before the verify read of a
       cancelled repair, update picked 0 to 5 cycles after the patch-storing return, lookup, scrub and verify reads
       taken before an update and returned 1 to 31 cycles after its take, returns in the cycle of an update's take),
       ``test=errors`` (queued word, repair after the upsets, update of another word of the set, updates beside pending
       patches), ``test=full``
       (refused word, stuck bit in a busy or saturated bucket, lookups across an update), ``test=core_reset`` (read
       across a core reset), unit benches ``stale``, ``early``, ``settle`` and ``current``, ``messages.m``
   * - R3
     - Freeing an entry at the repair write loses the verify address when the window is full and the entry is reused.
     - serious
     - The entry is kept through verify due and verify issued and freed when the verify read returns.
     - ``test=full`` (full window with a queue backlog, each verify read checked against its write), ``messages.m``
   * - R4
     - A push refused by a full queue, or a queue word corrupted in the macro, leaves a word marked queued with nothing
       queued, so it is never repaired.
     - serious
     - A refused push of a word not yet queued leaves its queued bit clear. Queue words carry check bits, and a
       failing word is dropped and counted. A scrub read that finds a word queued in the previous pass pushes it
       again, and a refused re-push leaves the word queued for the next pass.
     - ``test=full`` (queue full with errors arriving), ``test=scrub`` (queue word corrupted through the macro model)
   * - R5
     - The single-port log cannot take a write every cycle and APB reads, and a 64-bit entry read as two words can
       tear.
     - serious
     - Only new conditions are logged, one entry per return, through an 8-entry FIFO. APB gets the port in the next
       cycle. A refused entry is counted and raises ``irq``. The entry is captured at the low-word read.
     - ``test=log``
   * - R6
     - In a word with a failed patch, a new upset in another codeword is corrected on every read but never patched or
       queued, and a second upset there makes the word uncorrectable.
     - serious
     - Decisions are made per codeword. A nonzero chosen syndrome fills an empty slot and pushes the word, whatever
       the entry's state.
     - ``test=errors``, ``test=vectors`` (scenario ``stuck``)
   * - R7
     - The shadow banks hold random bits after power-up and after scan shift, so false entries block repairs and fill
       sets.
     - serious
     - All 128 sets of the four banks are cleared after each core reset, with ``lkN_req_ready`` low and returns
       dropped meanwhile.
     - ``test=core_reset``, and every gate-level run, which starts from random memory contents
   * - R8
     - A repair read issued before a core reset returns after it into a reused entry, writing one word's data into
       another with valid check bits.
     - serious
     - An internal return is taken only by an entry waiting for it, with the same address and reset epoch.
     - ``test=core_reset`` (late returns after the reset and after reuse), ``messages.m``
   * - R9
     - A 2 by 2 bank block per channel does not fit the half height, and pin faces open onto other macros.
     - serious
     - The macro plan is drawn to scale, and every pin face opens onto a cell channel at least 10 um wide.
     - Runs P1 to P3 (``runs/p1_p3_first_placements.rst``, layout picture ``runs/img/p2_place_dp.png``) and
       ``scripts/check_floorplan.tcl`` in CI, which checks every pin face's channel
   * - R10
     - The core was sized from the area after repair, so utilization started at 49.6%.
     - serious
     - The core is sized from the synthesized cells with scan flops and the macros at 54%.
     - Runs S1 and S2 (``runs/s1_s2_first_synthesis.rst``), the outline derived in ``flow/floorplan.tcl`` from the
       synthesized netlist, and the utilization check of ``scripts/check_floorplan.tcl``
   * - R11
     - Hold buffers at macro inputs were missing from the cell and area budgets.
     - medium
     - Macro clock pins are taken from an earlier point of the tree, write masks are tied off, and hold buffers are
       budgeted near each pin face.
     - Runs C1 and C2 (``runs/c1_c2_clock_tree.rst``): macro clock pins 35 to 48 ps ahead of the register mean at
       FF, no hold buffer at a macro input, hold buffers counted in ``reports/4_1_cts_hold_buffers.txt``
   * - R12
     - The stages as first planned answered in cycle 6.
     - medium
     - The raw syndrome is computed during the bank read and the patch choice is merged into the tag-compare stage,
       giving 5 cycles.
     - Every bench run asserts the 5-cycle latency on every response
   * - S1
     - A word with one correctable and one uncorrectable codeword is repaired. Writing the repair through the encoder
       puts valid check bits on the wrong data, and later reads return it unflagged.
     - serious
     - The repair write sends the stored 288 bits without encoding. An uncorrectable codeword is written back as it
       was read, and no patch is stored for it.
     - ``test=errors``, ``test=vectors`` (scenario ``partial``)
   * - S2
     - A stale patch is kept when a new upset is corrected from the raw syndrome, so a further upset is decoded
       through the patch and returned wrong but marked corrected.
     - serious
     - When the raw syndrome is chosen while a patch is stored, the patch is replaced by the raw syndrome's column.
     - ``test=errors``, ``test=vectors`` (scenario ``stale``)
   * - S3
     - The reset synchronizer's output falls asynchronously into the synchronous reset logic, so flops can sample it
       inside their setup window and disagree on a handshake.
     - serious
     - Two more flops without reset follow each reset synchronizer, and their output drives the synchronous resets.
     - ``test=core_reset``, ``test=apb_reset`` (assertion just before a clock edge mid-traffic), unit test of
       ``sre_reset_sync``
   * - S4
     - A word whose push was refused by a full queue is never pushed again, because its patch explains the raw
       syndrome and the chosen syndrome is zero.
     - serious
     - A word is also pushed when a pending patch explains a nonzero raw syndrome and the word is not queued.
     - ``test=full``, ``test=vectors`` (scenario ``refused``)
   * - S5
     - New upsets in a queued word are never logged, and one uncorrectable word read repeatedly overwrites the whole
       log.
     - serious
     - Each codeword keeps a log level in its shadow entry, and only a new condition is logged. Repeats are counted.
     - ``test=log``, ``test=vectors`` (scenario ``log``)

Findings from the first full run
--------------------------------

Run R1 was the first to reach GDS and a full sign-off. Reading its reports gave ten further findings, each fixed at
its cause. They are numbered F1 to F10.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``lk0_req_valid`` drives 150 skid data enables through one buffer after the 45% input budget, and fails setup
       by 18 ps. ``mc0_req_ready`` reaches 646 enables with 9.7 ps to spare.
     - serious
     - The skid and spare data registers load whenever their entry is free, and only the valid flags see the port.
       Each ``mcN_req_ready`` now reaches the 325 registers of the output stage alone, which must hold its request
       while the controller stalls. Every other ``lk``, ``mc`` and ``pt`` input reaches at most three registers or
       clock gates (count of the placed design of run R3).
     - Runs R2 and R3 (``runs/r2_r3_closure_runs.rst``), runs R4 and R5 for ``mcN_req_ready``
       (``runs/r4_r5_closure_runs.rst``), the sign-off's slack check of run R10, and every bench run
   * - F2
     - The routed repair drops every wire and routes the block again, which moved hold by up to 37 ps and cannot serve
       an ECO round.
     - serious
     - The repair reroutes only the nets that it touched, with the extraction in a session of its own, and reports
       the nets rerouted.
     - Runs R3 and R10, ``reports/5_3_eco_rerouted.txt``
   * - F3
     - 106 clock pins over 60 ps at TT and 175 port registers more than 46.9 ps from the mean.
     - serious
     - Leaf nets wider than 30 um or crossing a macro are split after the tree is built. After the global route,
       the port registers' branches are balanced again by the routed estimates: inserted delay buffers above late
       port registers go, leaves out of the goal are fed from a nearer net of the same tree, and a port register
       whose leaf cannot move is moved alone onto another net of its clock gate.
     - Runs R2 and R3 at global route, the sign-off's clocks check of R3, runs R6 to R9 and trials T4, T6 to T11
       (``runs/r6_r7_port_registers.rst``), and the sign-off's clocks check of run R10
   * - F4
     - Four pins over the 320 ps slew limit after the routed repair.
     - medium
     - Loads still over the limit by the extracted wires, less a 15% margin, get a buffer beside their driver in the
       routed repair, since repair_design sizes its buffering from a Steiner estimate and passes nets that detour
       around the macros.
     - The sign-off's electrical check of R3 (no violation). In R5 a hold repair freed the delay cells for a later
       slew repair, which used one as a repeater (403 ps); they are barred again after each hold repair, and the
       electrical checks of runs R6 and R10 pass
   * - F5
     - With the macros at their own Liberty power, the grid of R1 drops about 2.6%.
     - serious
     - Each macro has its own M5 to M7 straps, and the M8 and M9 pairs are twice as dense. The grid is derived in the
       plan (Power grid).
     - The sign-off's ir checks of R3 and run R10, and the own check ``ir_macro_powers`` (R10: 1.22% on VDD)
   * - F6
     - The sign-off's RTL comparison leaves ``u_hazard.verify_select[0]`` without a partner, because synthesis merged
       it into its exact copy ``verify_due[0]``.
     - medium
     - The copy is removed from the RTL.
     - The sign-off's rtl checks of R3 and run R10
   * - F7
     - The mutant that makes ``old_pass`` ignore ``c2_corrupt`` survives, because no bench run can damage a shadow
       entry.
     - medium
     - The shadow bank model has a fault hook, and a bench case damages an entry and then gives the word a second
       upset.
     - ``test=errors`` (damaged shadow entry), the sign-off's mutants check
   * - F8
     - The plan's size of about 47,000 cells is below the design's at the smallest accepted ``HAZARD_DEPTH``.
     - medium
     - The plan states 58,200 placed cells with a breakdown by unit (Size).
     - ``make size-by-unit``, own check ``placed_figures``
   * - F9
     - The README's picture draws every wire, so the floorplan cannot be read from it.
     - low
     - A picture of the placed design names the macros, colours the cells by unit and marks the pin groups.
     - ``make floorplan_image``, ``runs/img/r10_floorplan.png``
   * - F10
     - A stage stamp named its built inputs by path, so the same build reached by another path reran every stage.
     - medium
     - Stamps hash each input's content and name built files from the build folder down. The views rule touches its
       outputs, because the netlist and SDC views are copied with their old dates and made the views rebuild on
       every call.
     - ``make final`` on R3's build after the sign-off, with the build given by its absolute path and then as
       ``build``, ran no stage (after the views were touched once by hand, as the fixed rule now does)
