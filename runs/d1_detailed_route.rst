D1: first detailed route, stopped at the repair queue's pins
=============================================================

``make route_detail`` (12 threads) on the global route G2 stopped in its first pass::

  [ERROR DRT-0255] Maze Route cannot find path of net u_channel0.u_queue.read_word\[22\] in worker of routeBox ( 67830 63840 ) ( 71820 67830 ).
  [ERROR DRT-0255] Maze Route cannot find path of net u_channel0.log_entry\[0\] in worker of routeBox ( 67830 71820 ) ( 71820 75810 ).
  [ERROR DRT-0255] Maze Route cannot find path of net u_channel0.u_queue.u_store.wr_addr\[1\] in worker of routeBox ( 67830 79800 ) ( 71820 83790 ).
  [ERROR DRT-0255] Maze Route cannot find path of net macro_clk_1 in worker of routeBox ( 67830 87780 ) ( 71820 91770 ).
      Completing 70% with 8854 violations.

Every failing box lies on the west pin face of channel 0's repair queue, which stood at y = 64.592 um. The
floorplan aligns that macro's top with the error log's, and the queue's height (28 um) is no multiple of the 0.048
um M4 pitch, so its pins fell between M4 tracks. Channel 1's queue is aligned by its bottom edge, on the grid, and
routed without a failure in the same pass.

Fix: ``flow/macros.tcl`` snaps the queue's place down onto the pin grid, and ``scripts/check_floorplan.tcl`` now
checks that every macro's M4 pin shapes lie on M4 tracks. On D1's placement the new check reports
``u_channel0.u_queue.u_store.u_macro has 206 pin shapes off the M4 tracks``; on the new floorplan it passes, and
``tests/cases/floorplan_macro_off_track.tcl`` makes it fail again. The flow is rerun from the floorplan.

The rerun from the floorplan (run G3, commit 98f9e6f) gave +50.7 ps at detailed placement, +5.2 ps setup and
+5.0 ps hold after the tree (2,872 hold buffers, 1,488 scan hops between leaf nets), and after the global route
and its repair +2.3 ps setup at SS and +4.6 ps hold at FF, with no overflow and 806 more hold buffers.

D2, the detailed route of G3 (12 threads, 43 min 45 s), completed: the router's marker count went from 23,220
after the first pass through 3,007 and 2,029 to 0, and the antenna check found no net. The extracted timing of the
routed design was not measured in this record; the finishing stage (fill, extraction, timing at both corners) had
only started, and GDS, the hand-off views and the full sign-off run have not been made.
