F1: the fix revision on R11's database
======================================

F1 builds the fix revision (release 1.1 candidate) from a copy of the 1,100 MHz revision's final database of run
R11, in a build folder that links R11's base and ECO folders, with the flow of commits 88e4666 to 94a6ca6
(``make fix-src fix-synth fix-final fix-views``, ``THREADS=8``). It is not yet a clean ``make signoff``: the base and
ECO revisions were not rebuilt in the same command.

Change and bench
----------------

``eco/fix/rtl.patch`` changes two lines. ``ev_repeat`` of each read-check unit no longer rises on a verify read with
``verify_fail`` set, and ``irq_enable`` resets to 0. ``eco/fix/bench.patch`` moves the bench and the reference
model to the new behaviour and adds three cases: a failing verify read that starts no new condition, with all 13
counters of the channel checked; an uncorrectable return after a core reset with ``irq`` low until ``IRQ_ENABLE`` is
written; and ``IRQ_ENABLE`` read as 0 in the first access after each reset. At 909 ps the log burst of the log run
can end with 255 unread entries and ``LOG_RD_PTR`` one ahead of ``LOG_WR_PTR``, when a ``LOG_DATA_HI`` read lands
after the last write, which the interface allows. The patched bench accepts 255 or 256 with the pointers
consistent, where 1.0's bench, run at 938 ps, accepts 256 only.

``make fix-bench-1.0`` runs the patched bench on release 1.0's RTL. Every run ends in BENCH FAIL, and every
failure belongs to a new case or to a check that the new behaviour changes:

.. code-block:: text

   BENCH FAIL: [cycle 214] IRQ_ENABLE reads 0000003f in the first access after the initial reset, expected 00000000
   BENCH FAIL: [cycle 1435] failing verify read: ch0 CNT_REPEAT 2, expected 1
   BENCH FAIL: [cycle 4588] errors: irq high with IRQ_STATUS set and IRQ_ENABLE not written since the core reset

On the patched RTL all 11 runs pass (6.3 s together), and the model tests pass (88).

The bench of every revision also gained two log entries on either side of the carry into bit 27 of the entry time.
The bench may not reach into the design, and the gate-level runs have no RTL names, so the error-log model writes
the times 0x7FFFFFF and 0x8000000 into the two entries through a hook of its own, and the bench reads both back
through APB. On the RTL with ``u_regs.log_high[31]`` stuck at 0 (``tests/cases/bench_log_time_bit27_lost.patch``,
and the sign-off's mutant 4) the log run fails with ``log: ch0 entry 1 across the time carry reads
000000004011015b, expected 800000004011015b``. The fix revision's mutant check caught 29 of 30 (the survivor is
``u_apb.start``, as before) and 20 of 20 in control logic.

Patch
-----

The patched RTL was synthesized by the base's script at the base's settings (50,864 cells, against 1.0's 51,130).
The planner compared it with the start netlist over 16,223 compare points and proved all but 8 equal. The 8 are
the registers of the change, each with a counterexample:

.. list-table::
   :header-rows: 1

   * - Register
     - Cone in the new netlist (gates)
     - Gates copied
     - Inverters added
   * - ``u_channel0.ev_repeat``, ``u_channel1.ev_repeat``
     - 47 each
     - 1 each (AND4x1)
     - 2 each
   * - ``u_regs.irq_enable[0]`` to ``[5]``
     - 11 each
     - 1 each (OA211x2)
     - 2 each

The rest of each cone was found in the start netlist, proved equal (or complement, which takes one inverter), so
the patch copies 24 cells and leaves 19 without a load: the old ``OR3`` and inverters of each ``ev_repeat`` and the
``OR4``, ``AO21`` and ``NAND2`` of the ``irq_enable`` reset. A first plan held ``test_mode`` at 0 like ``scan_en``
and took the synchronized reset flop's output as the reset term, which dropped the register's reset bypass in test
mode; the planner now holds ``scan_en`` alone, and the reset term comes from the existing reset nets (22 equivalent
copies, the nearest taken).

``eco/fix/patch.tcl`` added the cells on the registers they feed, moved each to the middle of its drivers and loads,
legalized them with every other cell locked (largest move 0.7 um), and routed the changed nets again:

.. code-block:: text

   Added 24 cells, reconnected 8 register inputs, removed 19 cells left without a load
   ECO: 24 instances added, resized or moved, 0 swapped to another Vt, 19 nets removed, 72 nets to route again (19 for a cut wire on a pin)
   Router violations: 0
   ECO: 72 nets routed again, 4 untouched nets changed by the router

The worst ``ev_repeat`` path now starts at the core reset synchronizer and has 91.7 ps of setup slack at SS, and the
``irq_enable`` paths have at least 156 ps. Their hold slack at FF is at least 26 ps. The C2 paths of the read-check
unit, where 1.0's worst 909 ps paths lie, are untouched, because the planner reused their existing nets. Setup and
hold were met in both modes, so no repair round followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (1,100 MHz revision)
     - After the patch
   * - Setup WNS, func, SS
     - +5.1 ps
     - +5.1 ps
   * - Setup TNS, failing endpoints
     - 0, 0
     - 0, 0
   * - Hold WNS, func, FF
     - +1.9 ps
     - +3.0 ps
   * - Hold WNS, shift, FF
     - +4.1 ps
     - +4.1 ps
   * - Cells
     - 64,722
     - 64,727
   * - Instances touched by the fix
     -
     - 43 (0.07%, limit 0.5%)
   * - Instances touched since the base
     - 54
     - 97 (0.15%, limit 5%)
   * - SLVT share
     - 0.17%
     - 0.17%
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0

Sign-off
--------

``signoff run signoff/adrastea_sre_fix.toml --record`` on F1's build passed 29 checks and failed one, equiv:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2126 s
           error registers: 19 of 12807 registers' next states are undecided: u_channel0.sh_update_way[0], ...
   SIGNOFF FAIL adrastea_sre_fix (not signed off): 29 passed; failed: equiv

Setup +5.1 ps at SS and hold +3.0 ps at FF at 909 ps, port registers within 31.8 ps of the mean, clock slew 34.7 ps,
IR drop 1.26% (8.9 mV) at the macros' Liberty power, 95.7 mW at the workload (66.6 mW of it the macros' typical
Liberty power, so an estimate), DRC and LVS clean, rtl proved but for 179 of 41,774 points that rest on random
cycles, frozen passed with the 19 removed gates as its exceptions (24 added, 0 moved, 81 nets rerouted by its
count). The figures are in ``runs/signoff.csv``.

The 19 undecided registers are the tag compare, hit, parity and way choice of both read-check units, four queue
check address bits and one shadow write bit. Their cones hold wide XOR trees, which the resynthesis mapped with other
groupings than 1.0's netlist, because ABC maps the whole flat design at once and the two-line change moves its
choices far from the changed registers (2,747 registers' cones differ in structure from 1.0's synthesis). The
sign-off proves them by ABC's ``&fraig`` and ``&sat`` at 50,000 conflicts. Attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ``patience = 16`` in a probe configuration
     - the same 19 undecided in 620 s; the conflict limit stays at 50,000
   * - The undecided miter alone in ``yosys-abc`` at 400,000 conflicts
     - no result after 35 minutes, stopped
   * - Three equivalent forms of the ``ev_repeat`` line (``& ~(source_verify & |verify_fail)``,
       ``& ~|(new_condition | verify_fail)`` and ``& ~(|new_condition | |verify_fail)``), each synthesized by the
       base's script and compared by the sign-off's equiv with F1's final netlist
     - 16 and 15 registers undecided in the same units for the first and third; the second left 157 undecided
       (the queue check addresses of channel 0 among them) and reported 9 registers different, because that
       synthesis merged ``irq_enable[4]`` with another register and the proof found no partner for it
   * - The sign-off's equiv alone again on F1's build (``--only equiv``, signoff 1.6d, a session later)
     - the same 19 registers undecided, in 650 s

The project's own check ``fix_equiv`` (the planner's SAT sweep, test_mode free) proves all 16,223 compare points
of F1's final netlist against the synthesized patched RTL in 35 s, and fails on its bad input
(``tests/cases/own_fix_equiv_repeat_or.sed``). The item stands in ``signoff/pending`` as a 'tool:' row. A second
sign-off of F1's build with that row in place (commit 49cc9e5) ended ``SIGNOFF OPEN adrastea_sre_fix (not signed
off): 30 passed; open: equiv``, its record check within 2% of ``runs/signoff.csv`` on all 18 figures. Every other own check passes on F1's final database
(``make own-checks-fix``): fix_touched (43 instances, 0.07%), eco_touched (97, 0.15%), scan_shift (17 chains),
reset_xcheck on the patched RTL (33 control bits known), placed_figures (SLVT 0.2%, 64,727 cells) and
ir_macro_powers (1.26% on VDD, 1.05% on VSS with the specified macro powers).

Not done in F1: the clean ``make signoff`` of all three revisions that release 1.1 needs, with ``--record`` and then
``--release`` on each configuration.
