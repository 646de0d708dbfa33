Timing ECO revision
===================

The ECO revision of Adrastea-SRE runs the core clock at 909 ps (1,100 MHz). It is closed by timing ECO on the
base revision's routed database, which is signed off at 938 ps. A round may resize cells, swap their Vt, add
buffers and move cells. The RTL, the flops, the clock latency, the macros and their places, the pins, the outline
and the scan chains with their order stay as in the base, and no pipeline stage is added.

Limits
------

The revision's own limits are those of ``signoff/adrastea_sre_eco.limits.toml``, which differ from the base's only
in the core clock. Two more come from the specification and are held by the own check ``eco_touched`` and by the
round reports.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - Core clock
     - 909 ps, setup uncertainty 27.3 ps, hold uncertainty 10 ps
   * - Instances changed by all rounds together (added, removed, resized, Vt-swapped or moved)
     - at most 5% of the base's instances, taps and fill aside
   * - SLVT share
     - at most 25% of the standard cells
   * - Macros, pins, scan connections
     - unchanged

Running the revision
--------------------

Every ECO target works in ``build/adrastea_sre_eco`` and starts from a copy of the base's final database and
netlist. No ECO target builds or writes the base, so you must build the base first (``make final``).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-base``
     - ``0_base.odb`` and ``0_base.v`` copied from the base, ``0_base.spef``, and the base's timing at 909 ps
   * - ``make eco-round1``, ``make eco-round2``
     - ``1_round1.odb`` or ``2_round2.odb``, its SPEF, its timing and its report ``reports/1_round1.txt`` or
       ``reports/2_round2.txt``
   * - ``make eco-final``
     - every round, then fill and ``6_final.odb``, ``6_final.v`` and ``6_final.gds`` by the base's finishing and
       streaming steps
   * - ``make eco-views``
     - the hand-off views in ``views/``
   * - ``make eco-touched``
     - the own check ``eco_touched`` on the latest ECO database
   * - ``make eco-touched-bad``
     - the same check on each bad input ``tests/cases/own_eco_touched_*``, each of which must fail

Sign-off runs with ``signoff run signoff/adrastea_sre_eco.toml`` once ``make eco-final`` has run. Its equivalence
check compares the final netlist with ``0_base.v``, and its ``frozen`` check compares the final layout with
``0_base.odb``.

``ECO_ROUNDS`` in ``flow/eco.mk`` lists the rounds in order (``1_round1 2_round2``). ``ECO_THREADS`` sets the
threads of the repair and extraction sessions (default ``THREADS``). The timing sessions use one thread each,
four at a time.

What a round does
-----------------

A round is four kinds of OpenROAD session. ``eco/round.tcl`` holds the steps that every round repeats and the
default settings. ``eco/roundN.tcl`` names the round's input and output databases and sets any value that differs
from a default before it sources ``eco/round.tcl``.

#. The repair session reads the previous database without its fill, estimates every net from the placement and
   reads the previous round's SPEF at SS and FF over the estimates, then the SDC. The nets that the round leaves
   alone keep their extracted parasitics, and every net that it changes is estimated again.
#. In the mode that the round names (``round_mode``, functional unless set), it may pull the cells of the critical
   paths together (see below) and repair slew and capacitance, then repairs setup with the moves that the round
   lists (``round_setup_moves``), then hold. SLVT is freed for the setup moves alone. Both rounds of the current
   plan leave out the pull and the slew repair.
#. It routes the changes with ``route_eco_changes`` of the base flow (``flow/eco_route.tcl``). Every cell that the
   round left alone or only swapped to another Vt is locked while the others are legalized. The nets whose pins
   changed or moved lose their wires and are routed again, with the untouched nets whose wire the router had cut
   on one of their own pins. The session writes the database, the list of rerouted nets and the list of changed
   cells.
#. The extraction session extracts the new database and writes its SPEF. It is a session of its own because
   ``extract_parasitics`` drops the router's patches from the database in memory.
#. The timing sessions time the new database in each mode (``func``, ``shift``) at SS and FF, one session for
   each, and the report session writes ``reports/roundname.txt`` with the figures before and after the round.

Pulling the critical paths together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pull step serves a path that crosses the block twice, which sizing and buffers cannot mend. The current rounds
do not use it (see the rounds on R3's database below). It reads the paths with less slack than
``round_pull_slack`` at SS and walks each of them back from its endpoint. A combinational cell whose one
load lies farther than ``round_pull_hop`` is placed next to that load. The wire that the cell drove then lies on
its inputs, and no path through the cell gets longer, since the direct way from an input's driver to the load is
never longer than the way through the old place of the cell. The walk stops at a driver of several loads. The
driver's other loads follow along their own chains of single loads, so that its net stays one group, and the
driver is then moved to the median of its loads and of its inputs' drivers. The slew repair that follows buffers
the long input wires, and the setup repair sizes the drivers.

The targets come from the timing alone, so the rounds work the same on a rebuilt base.

Timing against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing sessions give the sign-off's figures. On run R1's final database at 938 ps they read, as the sign-off
of R1 did, setup -18.1 ps at SS over 41 endpoints with a TNS of -268.0 ps. Three things are needed for that:

* The extraction gives each cut layer the kit's via resistance, which the technology LEF lacks.
* Each session times one corner.
* The SPEF is read before the SDC. The port budgets count from the registers' mean clock arrival, which the SDC
  measures when it is read.

The repair session times SS and FF together, so that a hold buffer never costs setup. Its port budgets come out
about 2 ps kinder at SS than a session of one corner, which the setup margin of 5 ps covers.

The base at 909 ps
------------------

``make eco-base`` times a copy of the base's final database at 909 ps with its own extraction. On run R10's final
database, the base that is signed off at 938 ps, it reads:

.. list-table::
   :header-rows: 1

   * - Figure (R10's database at 909 ps)
     - SS
     - FF
   * - Setup WNS (func)
     - -20.6 ps
     - +186.3 ps
   * - Setup TNS (func)
     - -451.9 ps
     - 0
   * - Failing setup endpoints (func)
     - 44
     - 0
   * - Hold WNS (func)
     - +11.7 ps
     - +2.6 ps
   * - Hold WNS (shift)
     - +8.9 ps
     - +4.1 ps
   * - SLVT share
     - 0.08% (55 of 64,722 cells)
     -

.. list-table::
   :header-rows: 1

   * - Start unit to end unit (func, SS)
     - Endpoints
     - TNS (ps)
     - WNS (ps)
   * - ``u_channel0`` to ``u_channel0.u_readcheck`` (the cycle-2 flags, level and patch)
     - 17
     - -203.4
     - -20.6
   * - ``u_channel0.u_request`` to ``u_channel0.u_request`` (the spare's write data)
     - 15
     - -144.1
     - -13.3
   * - ``u_channel0.u_readcheck`` to ``u_channel0.u_readcheck``
     - 4
     - -21.8
     - -13.8
   * - ``u_regs`` to the top (``ack_rdata``) and the top to ``u_regs``
     - 3
     - -36.4
     - -16.8
   * - ``u_channelN.u_readcheck`` to ``u_channelN.u_shadow`` (the write gates' enables)
     - 2
     - -34.3
     - -19.2
   * - ``u_channelN.u_readcheck`` to ``u_channelN``
     - 2
     - -8.9
     - -5.7
   * - ``u_core_reset`` to a port register of ``lk1``
     - 1
     - -3.0
     - -3.0

Every failing path misses by at most 2.3% of the period, so a Vt swap of its cells closes it without moving
anything. Hold meets in both modes at 909 ps on this base. On R7's base the shift mode had missed hold at FF by
4.6 ps on three port paths, which an earlier round 2 repaired with 9 delay cells (``runs/e3_eco_rounds_r7.rst``).

At 5% of the base's 64,734 instances (taps and fill aside), the rounds may change 3,236 instances together.

The rounds are:

#. Round 1 (``eco/round1.tcl``): setup at SS by Vt swap alone, to a 5 ps margin, then hold in the functional
   mode. A Vt swap keeps the footprint and every wire. On R10's base it swapped 52 cells and left one endpoint
   at -0.3 ps once extracted, since the repair times the nets that it changes by placement estimates.
#. Round 2 (``eco/round2.tcl``): the same Vt-swap repair on round 1's extraction, for what round 1 left.

Rounds on R3's database
-----------------------

An earlier plan pulled the failing paths of R3's database together before the repair. Neither trial of round 1
closed, and both left the block worse than the base. The record of the rounds is run E2.

.. list-table::
   :header-rows: 1

   * - Figure (909 ps, extracted)
     - Base (R3)
     - Round 1, paths under 25 ps pulled
     - Round 1, failing paths and their groups pulled
   * - Setup WNS at SS (func)
     - -56.5 ps
     - -230.2 ps
     - -298.7 ps
   * - Failing setup endpoints at SS (func)
     - 174
     - 543
     - 434
   * - Hold WNS at FF (func)
     - +1.7 ps
     - -5.9 ps
     - -33.9 ps
   * - Cells changed
     -
     - 694 (1.08%)
     - 772 (1.20%)
   * - Repair session's estimate before the route (SS setup, FF hold)
     -
     - +6.0 ps, +3.1 ps
     - +5.0 ps, +3.1 ps

The pull step does what it should in the placement estimate, but the routed wires near the output registers
carried far more capacitance than estimated, so the weak drivers of the mux's data inputs and the select buffers
were far over the slew limit. The router also changed the wires of untouched clock nets of channel 0's read-check
unit, where the hold misses at FF lie. Before the pull is used again, the repair must see the routed length of the nets
it creates (a global route of the changed nets before the slew repair) and the detailed route must keep the clock
nets' wires. Round 2 was not run.

Own check eco_touched
---------------------

``scripts/eco_touched BASE ECO [CASE]`` compares the ECO's database with the base's and prints a ``PASS
eco_touched`` or ``FAIL eco_touched`` line. It fails when:

* more than 5% of the base's instances (taps and fill aside) were added, removed, resized, Vt-swapped or moved,
  each instance counted once,
* a macro's master, place, orientation or placement status changed,
* a pin's shapes, layers or status changed, or a pin was added or removed,
* the source of a scan flop's SI or SE pin, or of a ``scan_out`` port, changed. The source is the flop pin or port
  found by following the net back through buffers, delay cells and inverters, with the number of inversions.

A case file edits the ECO's database in memory before the comparison and names the miss that the check must
report. ``make own-checks-bad`` runs the same cases with the base's own final database on both sides.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected miss
   * - ``own_eco_touched_macro_moved.tcl``: channel 1's error log moved one site west
     - macro changed
   * - ``own_eco_touched_scan_swapped.tcl``: the scan inputs of two flops swapped
     - scan connection changed at 2 pins
   * - ``own_eco_touched_vt_sweep.tcl``: one in twelve LVT cells swapped to SLVT (8.3%)
     - above 5.0%
