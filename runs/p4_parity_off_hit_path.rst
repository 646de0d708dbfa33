P4: entry parity taken off the shadow hit path
==============================================

Runs P1 to P3 failed only on paths from a shadow bank's read data through the 64-bit entry parity, the tag hit,
the lowest-hit priority and the way select into the C2 choice registers of ``sre_readcheck``
(``p1_p3_first_placements.rst``). The ECO revision must reach 909 ps with no new stage, so the path was shortened
in the RTL (commit 0a6144e):

- a way hits on its valid bit and tag alone, and the hit is one-hot by construction, so the priority is gone;
- the parity of each way is registered in C2 as a flag, together with the choice decoded without a patch;
- cycle 3 uses that second choice, and treats the entry as absent, when the hit way's parity fails.

The plan's section on corrupt entries gives the rules and the two cases that differ at the ports. Synthesis timing
at the slow corner without wires (a script on ``1_synth.v``) put the bank read to C2 path at 905.8 ps before and
672.5 ps after.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ps)
   * - P3 (d778c96)
     - 50,911
     - 58,324
     - -65.3 (-44.1 after setup repair)
     - -950.2
   * - P4 (0a6144e)
     - 50,321
     - 56,864
     - +51.9
     - 0

P4's worst path now starts at the port ``lk0_req_valid`` (422 ps of external delay at 45% of the period) and ends at
the load enable of the 290-bit request skid register, through one BUFx24 driving 148 loads::

  lk0_req_valid (in)                 440.8
  input832/Y (BUFx2)                 482.9
  _61657_/Y (AOI21x1)                604.6
  place8944/Y (BUFx24, fanout 148)   672.5
  u_channel0.u_request.skid0_addr[5]/D   825.9   slack +51.9

At 909 ps the same placement would keep about +23 ps. These figures use placement parasitics and ideal clocks.
The picture ``runs/img/p4_place_dp.png`` is this run's detailed placement.
