E3: ECO rounds on R7's database at 909 ps
=========================================

E3 ran the timing ECO's rounds on a copy of run R7's final database (``make eco-base`` and the two round targets
of ``flow/eco.mk`` at ``THREADS=4``, in a build folder of its own). R7's base is not the one that ships, because
R7 missed the port_buffers item of the electrical check (``runs/r6_r7_port_registers.rst``), but its timing at
909 ps planned the rounds.

The base at 909 ps
------------------

R7's database at 909 ps failed setup at SS on 45 endpoints by at most 21.2 ps (TNS -402.2 ps), in four classes:
channel 0's cycle-2 read-check flags (23 endpoints), channel 0's spare write data (20), and the write-gate enables
of both shadows (1 each). The controller-ready paths that failed R3's base by 56.5 ps were not among them. Hold
met in the functional mode, but the shift mode missed hold at FF by 4.6 ps on three port paths, whose budgets scale
with the period (``scan_in`` to ``mc1_req_wdata[283]``, and ``pt_in_data`` to the pass-through's first stage).

Rounds
------

Round 1 repairs setup with Vt swaps alone (``round_setup_moves {vt_swap}``, no pull, no slew repair). Round 2
repairs hold in the shift mode alone (``round_mode shift``, no setup moves). Both figures columns below come from
the ECO's timing sessions, one per mode and corner on the round's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure at 909 ps
     - Base (R7)
     - Round 1
     - Round 2
   * - Setup WNS at SS (func)
     - -21.2 ps
     - +5.5 ps
     - +5.5 ps
   * - Setup TNS at SS, failing endpoints (func)
     - -402.2 ps, 45
     - 0, 0
     - 0, 0
   * - Hold WNS at FF (func)
     - +3.0 ps
     - +2.9 ps
     - +2.9 ps
   * - Hold WNS at FF (shift)
     - -4.6 ps, 3 endpoints
     - -4.6 ps, 3 endpoints
     - +3.0 ps
   * - Cells changed
     -
     - 71 swapped to SLVT
     - 9 delay cells added
   * - Nets rerouted, router markers
     -
     - 13, 0
     - 31, 0
   * - SLVT share
     - 0.20%
     - 0.31%
     - 0.31%
   * - Session time (repair and route)
     -
     - 1,440 s
     - 1,283 s

The two rounds changed 80 instances together, 0.12% of the base's 65,039 (limit 5%). The 13 nets that round 1
rerouted are nets whose wire the router had cut on a pin of a swapped cell. The round report's last line was
``No miss of the revision's limits``.

Not run on E3: fill, GDS, views, the touched-instance check on the round database, and the sign-off of the ECO
revision. The rounds have to run again on the base that ships, whose clock tree and port buffers differ from R7's.
