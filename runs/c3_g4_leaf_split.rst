C3 and G4: clock leaf nets split by span and by macro side
==========================================================

The sign-off trial T1 failed the clock checks: 80 register clock pins over the 60 ps slew limit at TT (worst 230 ps)
and 19 port registers clocked more than 46.9 ps (5% of the period) from the register mean. R1's own global route
showed the same pattern, with 114 clock pins over 60 ps and 175 port registers over the limit, with global-route
parasitics.

Two causes were found by comparing the estimated clock-pin slews with the routed ones of T1:

* The global router routes a net that reaches a register clock pin as a signal net, mostly on M2 and M3, with
  detours. Leaf nets up to 35 um wide came out at most 1.45 times their placement estimate; wider ones came out up
  to 6.4 times it. The tree builder leaves 131 leaf nets wider than 30 um, most of them behind clock gates, which it
  builds as a shallow tree without sink clustering.
* The controller's port registers on the east strip were fed from tree buffers west of the error log and shadow
  bank 3. The macros block M1 to M4, so the router took those nets around the macro column, which added about 85 ps
  at TT.

Fix, in ``flow/cts.tcl``: right after the tree is built, every leaf net wider than 30 um, or with loads on both sides
of a macro, is split into clusters of at most 30 um and 20 loads (divided at macros first, then in halves). Each
cluster gets a copy of the leaf driver at its centroid, fed from the same parent net, so the tree keeps its depth.
The macro clock buffers only use taps on the macro's own side.

Both runs were made outside ``make`` on a copy of R1's placement (commit 8d9499e) with the new script, 4 threads.

.. list-table::
   :header-rows: 1

   * - After the clock tree (placement parasitics)
     - R1
     - C3
   * - Worst TT clock-pin slew, pins over 40 ps
     - 51.2 ps, 101
     - 28.7 ps, 0
   * - Worst port-register offset SS / TT / FF
     - +24.4 / +17.0 / +12.7 ps
     - +18.0 / -13.5 / -11.5 ps
   * - Macro clock lead at FF
     - 36.8 to 44.5 ps
     - 37.4 to 44.7 ps
   * - Hold buffers (at macro inputs)
     - 2,872 (0)
     - 2,804 (0)
   * - Setup WNS SS, hold WNS FF
     - +5.2, +5.0 ps
     - +5.2, +4.9 ps

.. list-table::
   :header-rows: 1

   * - After global route and its repair
     - R1
     - G4
   * - Worst TT clock-pin slew, pins over 60 ps
     - 294.0 ps, 114
     - 43.9 ps, 0
   * - Port registers over 46.9 ps
     - 175
     - 1 (+85.8 ps at SS), the next worst +30 ps
   * - Setup WNS SS; hold WNS SS / FF
     - -94.8; +10.8 / +3.4 ps
     - +5.5; +7.2 / +3.9 ps

The spread of ``core_clk`` arrivals at SS widened from 64.8 to 89.1 ps, and the scan hops between leaf nets after
reordering rose from 1,488 to 1,660.

Still open: the one port register over the limit is ``u_channel0.u_errlog.hold_time[8]``. The first level of that
gate's tree crosses the error log macro (its driver is west of the macro, its split copies east of it), so seven
registers there are 70 to 85 ps late. Splitting the gate's first-level net by macro side as well has not been tried.
Neither run was routed in detail or signed off; the next full run does that.
