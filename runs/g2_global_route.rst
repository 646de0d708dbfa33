G2: global route with repair
============================

``make route_global`` on run C2's clock tree. The router used M2 to M7 with a 0.25 adjustment, needed a dozen of
its extra congestion rounds, and ended with no overflow::

  Total          3140911       1164965           37.09%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 801830 um

As in G1, the timing with global-route parasitics was far worse than after the tree, because long data nets and the
tree's upper stages grow against the placement estimate::

  before repair   SS  setup WNS  -323.1  TNS -136008.4  hold WNS   -49.2
                  FF  setup WNS    56.9  TNS       0.0  hold WNS   -70.2
  after repair    SS  setup WNS     2.3  TNS       0.0  hold WNS    11.6
                  FF  setup WNS   151.5  TNS       0.0  hold WNS     3.5

The worst path before repair again ran from ``u_channel0.repair_en`` through the request pick into
``mc0_req_wdata[48]``. Slew repair added 197 buffers on 103 nets. Setup repair resized 177 cells, 138 of them by a
swap to SLVT, and added 14 buffers. Hold repair added 741 buffers, against 3,178 in G1, since the scan chains now
follow the clock leaves. The stage then legalized the new cells and rerouted the changed nets.

The 138 SLVT cells are 0.2% of the cells, well under the plan's 10% for the base revision.

Not checked: timing with extracted parasitics, which follows detailed routing, and the shift mode.
