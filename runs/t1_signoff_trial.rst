T1: sign-off trial on a scratch layout
======================================

Before the full run R1, ``signoff run`` was tried on a layout that had been taken to GDS in a scratch build folder.
That layout is not reproducible from a commit: it was built from the working tree near commit 98f9e6f, with the
repair queue still off the M4 pin grid and moved onto it by an uncommitted step in the clock-tree script, and with
the fill change that R1 carries. Its sign-off configuration was an older copy without the ``[[inserted]]`` table,
so its ``equiv`` and ``rtl`` results (12,800 registers differing, all through the scan ports) say nothing about the
design. The run took 68 minutes beside two flow runs.

What it showed, and what was changed for R1:

.. list-table::
   :header-rows: 1

   * - Check
     - Trial result
     - Change
   * - electrical
     - 44 pins over the 320 ps slew limit at SS, worst 374 ps
     - the routed repair stage runs ``repair_design`` with a 15% slew margin first
   * - slack
     - SS setup -32.1 ps (132 endpoints), FF hold -12.4 ps (54 endpoints)
     - the routed repair stage repairs setup and hold on extracted parasitics
   * - slack (shift)
     - ``core_rst_n`` to ``lk0_req_ready`` -4.6 ns: with ``test_mode`` high the reset port reaches the ready outputs
     - ``shift.sdc`` holds both resets released, as the tester does
   * - exceptions
     - three exceptions in ``shift.sdc`` without a reason of their own
     - each exception line carries its reason
   * - structure
     - 15 unread inputs
     - listed under ``[[allow]]``: ``apb_paddr[1:0]``, ``apb_penable``, ``apb_pwdata[31:20]``
   * - crossings
     - 104 crossings with no entry
     - the handshake's synchronizers, its held data (qualified) and the reset synchronizers are listed
   * - ir
     - 3.26% on VDD, 3.34% on VSS, worst at channel 0's repair queue
     - none yet, see R1
   * - clocks
     - 80 clock pins over 60 ps at TT (worst 230 ps, behind the ``c3_clk`` gate); 19 port registers over 46.9 ps
       from the mean (worst +70 ps)
     - none yet, see R1
   * - routing
     - one corner-spacing marker on M3
     - none, the layout is not R1's

Passed in the trial, apart from their rows in ``signoff/pending``, which were still there: placement, macros,
grid, antenna, drc (on 54 of 266 windows, with 31,866 markers in rules that stock blocks break too), lvs, power
(121.7 mW), parasitics, corners, bench, coverage, mutants (six survivors within the allowed count), gatesim, size.
