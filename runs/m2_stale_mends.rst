M2: three mends of the stale-patch state
========================================

M2 runs the bench on the RTL with the three mends below and on the RTL of commit 0f6e50d (the design that R17
laid out), with the new cases ported to that commit's bench in a scratch copy outside the repository. It also
places the mended RTL once. No layout of the mended RTL has gone past placement yet. All three faults are in R17's
base, ECO and fix revisions, at ``HAZARD_DEPTH`` 4 and 16.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A read held across a core reset lets a word's record close while an older read of the word is still out. A
       double-bit error is then returned corrected with wrong data, and repaired into a clean codeword.
     - The core reset clears the bucket counts, and a return lowered its bucket's count whenever the count was above
       zero, so a read taken before the reset was counted against a read taken after it.
     - Every controller tag carries the reset epoch: a live request has bit 13 clear and the epoch in bit 12, the
       block's own requests keep it in bit 4, and the scrub read moves to source 10 with bit 11 set. A return of
       the other epoch is not counted, is decided without pending patches, writes no shadow entry and pushes
       nothing. No return marks its set any more.
   * - An update that finds the eight records in use marks its whole set, and a second upset beside the pending
       patch of a word that no update rewrote is reported poisoned and repaired back uncorrectable.
     - A closed record stayed while its set held a pending patch, so eight updates in sets with pending patches
       filled the records, and the ninth and tenth marked their sets.
     - A closed record is settled in a cycle without a return. Its address enters C0 as a settle with zero raw
       syndromes, which cycle 3 decides as a clean newer read that keeps the levels, the queued bit and failed
       patches. It clears the word's pending patches and ends the record, and answers, logs, counts and pushes
       nothing.
   * - While an updated word's record or its set's mark is open, a stuck bit of the word is repaired again and
       again (1,052 repair writes in 20,000 cycles).
     - A repair or verify return of such a word was placed as maybe older, so its pending patch equal to ``r`` was
       stored again as a new pending patch, and the verify read set no failed bit.
     - Each hazard entry has an updated bit, set by a live update of its word picked after its repair or verify
       read and cleared at that read's pick. A repair or verify return whose bit is clear is current and is decided
       as newer, but leaves an open record or mark open.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Checks
   * - read across a core reset (lookup, lookup then repair, scrub read)
     - ``test=core_reset``
     - After bits 1 and 2 of codeword 0 flip, the lookup is poisoned with the codeword as read, and the repair
       writes it back as read.
   * - updates beside pending patches
     - ``test=errors``
     - Ten patched words in ten sets, ten updates of other words of those sets 18 cycles apart. P9's second upset is
       corrected, and P10 is repaired clean.
   * - stuck bit in a busy bucket, stuck bit in a saturated bucket
     - ``test=full``
     - One repair read, one repair write and one verify read in 4,000 cycles, ``CNT_FAILED`` up by 1.
   * - lookups across an update
     - ``test=full``
     - Lookups held across an update in every bucket. It catches a frozen or wrapping bucket count, which the
       saturated-bucket case no longer does once returns of the current epoch are no longer marked.

Results, bench built with Verilator at -O0:

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - Mended RTL (commit cae0dc6)
     - 11 of 11 bench runs pass
   * - RTL of 0f6e50d, cases ported (scratch copy)
     - ``core_reset``, ``errors`` and ``full`` fail on the new cases, with the figures of the faults above
   * - ``tests/cases/bench_early_return_counted.patch``
     - ``core_reset`` fails: the lookup is corrected with three wrong bits, and the repair writes syndrome 00
   * - ``tests/cases/bench_records_never_settled.patch``
     - ``errors`` fails: P9 is poisoned, P10 is written back with syndrome 48
   * - ``tests/cases/bench_repair_read_never_current.patch``
     - ``full`` fails: 65 repair rounds in the busy bucket and 400 in the saturated one, ``CNT_FAILED`` unchanged
   * - ``bench_bucket_count_stuck.patch``, ``bench_bucket_count_wraps.patch``
     - ``full`` fails on lookups across an update, for bucket 7 or 19

The reference model follows the three rules (112 model tests pass), and the directed vectors that it writes are
unchanged. The request unit bench expects the new tags.

What stays open
---------------

A probe in a scratch copy of the read-check counted the updates that mark a set. Before the mends, the random
runs of the bench marked 199 sets (seed 1) and 36 (seed 2) over both channels, and ``test=full`` 51. After them,
the random runs mark none and ``test=full`` 48. The workload run marks 315 and 328 sets, before and after alike.
There the controller returns a read in every cycle from a backlog of about 300 reads, so no bucket drains in the
measured window, every record stays open, and no cycle is free for a settle. A bench case in a scratch copy,
``updates beside pending patches`` after every bucket was saturated, failed as before the mends. A set mark
therefore still drops the pending patches of words that no update rewrote, whenever more than eight updated words
wait for their buckets to drain. Holding every such word would take state without a bound, since the block cannot
tell a live read's age from its tag, and holding back the updates would stop the live stream below one request a
cycle in that workload.

Placement
---------

``make place_dp`` of commit a943644 (before the store term was registered): 63,077 synthesized cells, 70,394
placed at 64% of the core, worst setup slack +24.6 ps at SS against +36.4 ps in R17's placement. The worst path
runs from ``u_channel0.u_readcheck.c2_corrupt`` through the decision and the forward into the younger return's
``c2_parity_error``, and the settle's store term was one more gate on it. With that term registered in C2
(commit 724b279), ``make place_dp`` gave 63,043 synthesized cells, 70,286 placed at 64%, and +36.9 ps at SS. The
floorplan check passes with its one listed miss. The clock tree, routing and sign-off have not run on the mended
RTL.
