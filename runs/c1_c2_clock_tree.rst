C1, G1 and C2: the first clock trees and global route
=====================================================

The clock-tree stage (``flow/cts.tcl``) builds both trees with BUFx12 and BUFx8 on M5 wire estimates, delays the
gated branches ahead of their clock gates, hangs the macros' clock pins on the register tree about 40 ps ahead of
the registers' mean arrival at the fast corner, reads the constraints again so that port delays count from the
built tree, and repairs setup (SLVT allowed) and hold (LVT and the kit's delay cells). All three runs start from
run P4's placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - core_clk insertion at SS, mean and spread (ps)
   * - C1
     - 6,652
     - +5.6
     - +4.4
     - 379.3, 91.5
   * - C2
     - 2,719
     - +5.1
     - +5.0
     - 379.3, 91.5

Every macro's clock pin arrives 35 to 48 ps ahead of the register mean at FF (58 to 80 ps at SS), and no hold
buffer stands at a macro input in either run.

In C1 most hold buffers sat on scan hops. The chains are stitched by location before the tree exists, so 9,349
of their 12,803 hops joined registers on different clock leaf nets, where the tree's spread and the 5% derates
leave less than the hold time. C2 reorders each chain after the tree is built (``flow/scan_reorder.tcl``): flops
on one leaf net follow each other, nearest first, and each chain keeps its flops, ports and length. The stage's
log::

  scan hops between clock leaf nets: 9349 before reordering, 1506 after
  Hold buffers: 2719, of which 0 at macro inputs

G1, the global route of C1, ended without congestion overflow, but the timing with global-route parasitics was
much worse than the placement estimate::

  SS  setup WNS  -353.5  TNS -118959.9  hold WNS   -54.0
  FF  setup WNS    85.7  TNS       0.0  hold WNS   -62.3

The worst path ran from ``u_channel0.repair_en`` through the request pick into ``mc0_req_wdata[42]``, with cells of
130 to 210 ps on long nets (an AO21x1 at 177.5 ps, a BUFx5 at 209.7 ps). Setup repair recovered it (86 cells
upsized, 29 buffers), but 3,178 hold buffers and the rerouting that followed left -172.2 ps at SS, and the stage
stopped on an error in its own reporting before it wrote a database. The global-route stage now legalizes and
reroutes after slew repair, repairs setup with SLVT freed, and then hold.

Not checked in these runs: detailed routing, the shift mode and any corner but SS and FF.
