S1 and S2: first synthesis and the hazard window depth
======================================================

The first synthesis of the full RTL (``make synth``, Yosys with ``read_slang``, flat, LVT, ABC mapped for delay at
938 ps) gave the figures below. The size estimate in the requirements is about 47,000 cells, and
``HAZARD_DEPTH`` may be set from 4 to 16 to come near it.

.. list-table::
   :header-rows: 1

   * - Run
     - ``HAZARD_DEPTH``
     - Cells
     - Flops
     - Cell area (um2)
   * - S1
     - 8
     - 54,717
     - 15,309
     - 8,511
   * - S2
     - 4
     - 51,110
     - 12,781
     - 7,658

Each hazard entry holds a 288-bit codeword, its address and state, so four entries fewer per channel remove 2,528
flops and about 3,600 cells. Both depths lie above the estimate, and the smallest accepted depth comes nearest, so
``HAZARD_DEPTH`` is 4 from commit aaa06df on. The flops exceed the 11,500 of the first estimate mainly because the
read-check pipeline carries the 288-bit return through four stages in each channel.

The floorplan derives the outline from this netlist: with scan flops (932 um2 more than the plain flops) and the
macros (4,120 um2) at 54% starting utilization and a height of 1.4 times the width, the S2 netlist gives a die of
133.4 by 186.8 um. The outline is fixed at RTL freeze, from the netlist of that commit.
