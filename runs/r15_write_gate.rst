R15: the base with the shadow write gate on the forward
======================================================

R15 builds the base revision of commit 2becd2a (the mended RTL with ``u_shadow.u_write_gate`` enabled by the
forward, merged as af4d373) in an empty build folder at ``THREADS=8`` (``make final``). The session ended while its
views were written, so no sign-off and no ECO round ran on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - R15
     - R14
   * - Synthesis and detailed placement
     - 54,513 and 61,846 cells
     - 54,743 and 62,138
   * - Clock tree and hold repair
     - +14.5 ps at SS, hold +5.0 ps at FF
     - +13.2 ps, +4.2 ps
   * - Global route and repair
     - +4.6 ps at SS, hold +2.4 ps at FF
     - +6.0 ps, +2.8 ps
   * - Detailed route
     - 0 router markers, 0 antenna violations (1,952 s)
     - 0 router markers, 0 antenna violations
   * - Routed repair (extracted)
     - from +4.8 ps to +9.8 ps at SS, hold +14.2 (SS) and +3.0 ps (FF)
     - +5.8 ps, hold +11.4 and +3.0 ps

The clock-pin slew at TT was read in an OpenROAD session of the project's own on the final database with the
routed repair's SPEF (the same script gives R14's 139.29 ps on ``u_channel0.log_entry[27]``, the sign-off's figure).
R14's slow leaf is gone, but another leaf is over the limit of 60 ps: the nine flops of
``clknet_2_1__leaf_u_channel1.u_errlog.hold_clk`` read 66.3 to 68.5 ps (``u_channel1.u_errlog.hold_addr[15]``). Its
buffer stands at (79.1, 106.4) um and its flops at x 59.1 to 65.5 um, y 103.7 to 106.9 um, with channel 1's repair
queue macro (x 69.6 to 77.9 um, y 93.7 to 121.7 um) between them. In both runs the leaf buffer ends on the far side
of a macro from its flops, which the tree step's split check would not have allowed, so a step after the tree
moves leaf buffers across macros. That step has not been found yet.

Run R16 (``r16_leaf_split.rst``) found the cause: no later step moved the buffer. It already stood there in R15's
``4_1_cts.odb``, since the clock tree stage split the leaf nets on the tree builder's unlegalised locations, and a
buffer left over a macro was legalised to the macro's far side after the split.
