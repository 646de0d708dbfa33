E1: trials of the routed timing repair
======================================

The repair stage (``flow/route_eco.tcl``, database ``5_3_eco.odb``) extracts the routed layout, repairs setup and
hold at SS and FF with those parasitics, legalizes only new and resized cells, and routes again. It was first tried
on a copy of run D2's routed database (commit 98f9e6f), outside ``make``, with 5 and then 4 threads.

Both trials started from the same extracted timing::

  SS  setup WNS   -17.8  TNS     -92.4  hold WNS     4.1  TNS       0.0 ps
  FF  setup WNS   153.7  TNS       0.0  hold WNS    -6.5  TNS     -56.1 ps

In the first trial the repair was small: 41 cells resized (all by a swap to SLVT), pins swapped on 2, and 79 hold
buffers. The legalizer moved 120 cells by 1.3 um at most, since every unchanged cell was locked while it ran.

First trial: only the nets on the 120 changed cells (283 nets) lost their wires. The router then routed every net
that has a guide again, on top of its old wires::

  [INFO DRT-0184] Done with 299784 vertical wires in 5 frboxes and 226152 horizontal wires in 7 frboxes.
      Completing 30% with 1054562 violations.

It was stopped there. In the second trial, slew repair came first (146 buffers on 172 nets), then the same setup
and hold repair (41 resized, 80 hold buffers), and every signal and clock wire was dropped after the incremental
global route, so that the block was routed again from the updated guides. Its first pass behaved like a fresh route (4,206 markers at 50%,
22,552 after the pass, against 23,220 in D2), and the trial was stopped there to free the cores, since the full run
R1 repeats the stage from the start. The stage keeps the second method. The slew repair answers the sign-off trial
T1.

Not measured in E1: the routed result of the repair, its markers and its timing. Run R1 gives them.

Later trials on R1's routed database
------------------------------------

Two more trials ran outside ``make`` on a copy of R1's ``5_2_route.odb``, with R1's repair (449 cells added or
changed, 1,008 nets touched).

In the first, every untouched net kept its wires and lost its guides, so that the router had only the touched nets
to route (17,227 guides, 12,783 wires in track assignment). The first pass still stood at 1,005,014 markers at 30%.
Since the untouched nets were no longer routed, those markers came from the existing wires. The stage extracts the
layout in the same session, and ``extract_parasitics`` drops the router's patches from the database in memory, so
every patched wire then breaks a rule.

In the second, the extraction ran in a session of its own and the repair session read its SPEF, so the patches
stayed. The first pass then stood at 2,008 markers at 30%, but the router stopped at 40% with::

  [ERROR DRT-1231] Pin u_channel1.u_errlog.fifo_entry\[222\]$_DFF_P_/D does not have access point

Whether that pin's net was one of the touched nets was not checked. Once the untouched nets have no guides, the
stage cannot recover by dropping their wires, as the error asks, because nothing would route them again. The stage therefore keeps R1's method, which drops every wire and routes the block again, and the
incremental method with the extraction moved to its own session stays to be finished.
