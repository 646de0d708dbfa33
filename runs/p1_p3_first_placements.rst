P1 to P3: first placements of the full design
=============================================

``make place_dp`` ran synthesis, floorplan, power grid, scan flop swap, global placement (timing and
routability driven, target density 0.62), scan stitching of 17 chains and detailed placement with slew and
capacitance repair. The flow had stopped at the floorplan before P1, because macros were grouped by channel from
the wrong end of the netlist; they are now grouped by the lookup and controller ports in their fan-in.

.. list-table::
   :header-rows: 1

   * - Run
     - ``HAZARD_DEPTH``
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - Weighted routing congestion at global placement
   * - P1
     - 8
     - 61,813
     - -28.7
     - -347.0
     - 1.14
   * - P2
     - 4
     - 58,429
     - -28.2
     - -259.9
     - 1.16
   * - P3
     - 4
     - 58,324
     - -65.3
     - -950.2
     - 1.16

The placed cells include 3,517 port buffers (one at each switching port) and about 2,200 repair buffers. Taps
and end caps are not counted.

Every failing path in all three runs ends at the C2 registers of ``sre_readcheck`` and starts at a shadow bank's
read data. P3's worst path, from the timing report of the detailed placement::

  u_channel0.u_shadow.g_bank[0].u_bank.u_macro/rdata_out[58]   239.8  macro clock to output, derated
  _47625_ ... _47641_ (six XOR2/XNOR2 levels)                  488.9  entry parity
  _47660_ ... _47762_ (OR4, OA211, AO32, AND3)                 674.9  tag hit and lowest hit way
  _49303_ ... _49897_ (AND5, AOI211x1 at 183 ps slew, AND4)     944.0  way select and choice
  u_channel0.u_readcheck.c2_second[1]/D                        -65.3  slack

P3 differs from P2 by a small change in the repeat counter of ``sre_readcheck``. The path itself is the same,
so the 37 ps between them is placement and sizing, not logic: P3 left an AOI211x1 driving 9.9 fF. A setup
repair in LVT on P3's database (``repair_timing -setup``, 47 cells upsized, 13 buffers) reached -44.1 ps, within
the 47 ps that the trial placement allows, so detailed placement now ends with a setup repair.

Two fixes follow. The clock tree takes the macros' clock pins about 40 ps ahead of the registers, as the plan
already states for hold, which gives this path the same 40 ps. The entry parity, about 250 ps, is taken off the
hit path in the RTL, since the ECO revision must reach 909 ps with no new stage.

Not checked in these runs: hold, global routing overflow and the shift mode.
