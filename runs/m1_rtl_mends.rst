M1: four RTL mends and their bench cases
========================================

M1 runs the bench of commit 8c01dc1 twice with ``signoff run --only design,bench``: on that commit's RTL, which
carries the four mends below, and on release 1.1's RTL (``rtl/`` of commit 125d042, copied outside the repository,
with a configuration that differs from ``signoff/adrastea_sre.toml`` only in its design file). The bench and the
macro models are the same in both runs. Release 1.1's base, ECO and fix revisions all have these faults, at
``HAZARD_DEPTH`` 4 and 16.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A double-bit error in a word rewritten since its patch is returned as corrected, and a repair writes the
       miscorrected data back as a clean codeword
     - A pending patch lived until a clean read of its codeword, and the second-upset row applied it to every later
       read. The hazard window's cancel settled it only for a word whose repair read was in flight.
     - One updated flag for each shadow set, set when a live update to the set is picked. A pending patch of a
       flagged set, or on a return read before the update, is decoded as stale and cleared. The flag clears on a
       return after which no other way of the set holds a pending patch (the plan, section Stale patches).
   * - An APB access set up just after a short core reset ends with ``apb_pslverr`` and is made
     - The APB side learned of the reset two or three ``apb_clk`` edges late, and abandoned an access that the core
       side had already taken as new.
     - The core side holds its reset state until the APB side's view of it, synchronized back, is set, and takes no
       request until that view has cleared. The APB side starts a request only after two clear views.
   * - A scrub re-push refused by the full queue clears the word's queued bit
     - ``new_queued = push ? push_accept : queued_now``
     - ``new_queued = push_accept | queued_now``, so a refused push leaves the queued bit as it was.
   * - A word with a failed patch and a second stuck bit in one codeword is repaired for ever
     - ``want_push`` took the second-upset row on every source, and a verify read that needed a patch in that row
       set no failed bit.
     - A verify read pushes nothing for a codeword that it decodes with a patch, and a pending patch that it needs in
       either row becomes failed.

Release 1.1's RTL
-----------------

Seven runs of eleven pass, as they do on the mended RTL; the four that hold the new cases fail, each on those cases
and on the scoreboard's own checks of the same responses and repair writes. The first lines of each case (a few
are cut at 200 characters):

.. code-block:: text

   test=errors: BENCH FAIL: 17 errors
   [cycle 2187] queued word after its update: ch0 read of 1050a gave codeword 0 data 0e7fb0fc108d26e2 corrected 1
     poisoned 0, read as 0e7fb0fc108d26e3, truth 0e7fb0fc108d26e5
   [cycle 2341] stale patch and repair: codeword 0 written back as 5993b7a30729ab0895 (syndrome 00), read as
     5893b7a30729ab0894, truth 5893b7a30729ab0892
   [cycle 23122] second stuck bit beside a failed patch: 800 repair reads, 800 repair writes and 800 verify reads in
     20000 cycles, expected one round
   [cycle 49993] second stuck bit beside a pending patch: 802 repair reads, 802 repair writes and 802 verify reads in
     20000 cycles, expected one round
   [cycle 50122] second stuck bit beside a pending patch: CNT_REPAIRED went up by 802 and CNT_FAILED by 0, expected
     0 and 1

   test=cancel: BENCH FAIL: 22 errors
   [cycle 2889] between the cancelled repair and its verify read: ch1 read of 114bc gave codeword 0 data
     2fd48000b4dd11c0 corrected 1 poisoned 0, read as 2fd48000b4dd11c1, truth 2fd48000b4dd1
   [cycle 3165] update picked 0 cycles after the patch-storing return: ch1 read of 11546 gave codeword 0 data
     42d44e198a977c3b corrected 1 poisoned 0, read as 42d44e198a977c3a, truth 42d44e19
   (the same for updates picked 1 to 5 cycles after the patch-storing return)

   test=full: BENCH FAIL: 4 errors
   [cycle 9732] refused word after its update: ch0 read of 123e4 gave codeword 0 data 08fc243fc7a4b96f corrected 1
     poisoned 0, read as 08fc243fc7a4b96e, truth 08fc243fc7a4b968
   [cycle 13693] CNT_QUEUE_DROP after four lookups of word 5: register 138 reads 00000005, expected 00000001 under
     mask 0000ffff

   test=core_reset: BENCH FAIL: 41 errors
   [cycle 3181] core reset sweep, core_rst_n low for 1 cycles, SCRUB_INTERVAL write sampled 11 cycles after it
     rose: ended with pslverr, and SCRUB_INTERVAL reads 00000294 after writing 00000294
   [cycle 4226] core reset sweep, core_rst_n low for 1 cycles, LOG_DATA_HI read sampled 11 cycles after it rose:
     ended with pslverr, and LOG_RD_PTR reads 1

The unit benches gained cases of their own. On release 1.1's RTL the return path's ``decisions`` case failed 8 of
78 checks (a verify read with a second upset pushed), its ``queue`` case reported ``re-push full: shadow written
with queued 0 pass 1, the entry must stay``, and the APB case reported ``step 16: SCRUB_INTERVAL write set up on edge
1 after the internal reset ended with pslverr, yet the core took it (effect 1)``. The return path's ``stale`` case
does not build there, since it drives the new update port. With the mend's stale term held at 0 in a copy of the
mended RTL, 27 of its 89 checks fail.

Mended RTL
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, 11 runs (``signoff run --only bench``)
     - BENCH PASS in every run, 15 of 15 items, 1,713 s (almost all of it the compilation); workload 1.0 requests
       and 1.0 returns per cycle
   * - Reference model tests
     - 97 passed
   * - Unit benches
     - 14, 17, 12 and 5 cases passed
   * - Fix revision's patches (``make fix-src``) and its bench
     - both patches apply; 11 of 11 runs pass
   * - ``make fix-bench-1.0``
     - every case of the fix revision fails on the base revision's RTL, and nothing else does
   * - Murphi models (``make model``, rumur v2025.02.02-1)
     - message model 2,098,176 states and cycle model 3,758,536 states, no error; 11 of the 12 failure cases fail as
       expected. ``murphi_cycle_cancel_not_sticky`` fails on another invariant of the same fault ("a repair write that
       can still issue holds the current value") instead of the one that it names, on 1, 2 and 3 threads. The
       models were not changed by the stale-patch or APB mends, and neither has stuck bits, so the endless repair is
       covered by the reference model and the benches only.

Placement of the mended RTL at 938 ps gave 62,138 cells (58,218 for release 1.1) and +50.1 ps at SS. A first form of
the stale decode, which muxed every choice of a codeword between its patched and raw-only results, gave +4.8 ps on
the path from ``c2_corrupt`` through the decision of one return into the patch choice of the next; release 1.1 had
+55 ps there. The stale test changes only the second-upset row and the by-patch row of a read older than the
update, so commit 778f581 changes only those terms and takes the severities and the need for an entry from the
registered choices, which gave the +50.1 ps.

Not run here: the sign-off's mutants, coverage and gate-level runs, which run in the revisions' full sign-offs.
