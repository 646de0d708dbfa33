R20: the read-check without set marks, base revision only; the RTL withdrawn
===========================================================================

R20 lays out the RTL of commit fb3ed51, in which an update that finds the eight word records of its channel in use
is left unrecorded instead of marking its shadow set. It is a clean clone in an empty build folder, run by one
``make signoff THREADS=8`` with an empty home folder and without ``--record`` or ``--release``. The RTL was
withdrawn by commit edfd6d7 after the bench's ``test=full`` failed on it (below), so nothing of R20 is committed
except this record.

Clock tree
----------

The first attempt, a clone of fb3ed51 started at 05:46, stopped in the clock-tree stage:

.. code-block:: text

   Leaf split pass 4: 4 nets over 30.0 um or across a macro

The four nets (``clknet_leaf_2_u_channel0.u_readcheck.c1_clk``, ``delaynet_3_core_clk``, ``clknet_split_47`` and
``clknet_split_146``) each had their loads in one cluster, and the driver placed at the loads' centroid was routed
across the end or halo of a macro. Commit 54b42d2 split such a net at the load nearest its centroid and placed the
drivers at their nearest loads. On the same placement the split then ended in pass 3, and the clock-tree stage gave
setup +7.1 ps at SS and hold +5.0 ps at FF. The second attempt, a clone of 54b42d2, started at 06:23. Commit
e2a76ab takes this change back with the RTL, since R19's placement needs none of it (pass 3 ends with 0 nets there
too) and the committed views are R19's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - R19 (set marks)
     - R20 (no set marks)
   * - Synthesized cells
     - 63,043
     - 60,792
   * - Placed cells
     - 70,286
     - 68,021
   * - Leaf split
     - 140, 1, 0 nets in passes 1 to 3
     - 166, 5, 0 nets in passes 1 to 3
   * - Base setup and hold at 938 ps (flow's final timing)
     - +6.1 ps at SS, +3.1 ps at FF
     - -14.5 ps (TNS -26.7 ps) at SS, +1.1 ps at FF
   * - Base build time
     - 2 h 50 min
     - 2 h 46 min (06:23 to 09:09)

The base's sign-off, started at 09:09, had passed size, placement, structure, grid, design, crossings, equiv (6 of
6) and lvs when the run was stopped at 09:24, in the ECO revision's first round, with the end of the working
session that had started it. Its ``rebuilt`` check failed on the committed views, which are R19's. No other check
ended, and the ECO and fix revisions were not laid out.

Bench result on the RTL
-----------------------

The sign-off's ``test=full`` fails on this RTL. The case ``saturated_buckets`` leaves every bucket count of
channel 0 at 31 until the next core reset, so the word records that are open then never close and the later
updates find none free. In the case ``lookups across an update`` the 32 lookups held across the update of their
word then return older than the update with the upset at bit 0 of the old data, and the read after the update
with upsets at bits 1 and 2 of the new data is corrected through the stale patch into a third wrong bit:

.. code-block:: text

   BENCH FAIL: [cycle 23361] ch0 response tag a95 (16740, returned in cycle 23356): codeword 0 with two wrong bits
   gives dffc825b8fdaf553: neither the truth dffc825b8fdaf554 nor as read dffc825b8fdaf552
   BENCH FAIL: [cycle 23362] bucket 0, lookups held across the update, upsets at bits 1 and 2 of the new data: ch0
   read of 16740 gave codeword 0 data dffc825b8fdaf553 corrected 1 poisoned 0, read as dffc825b8fdaf552, truth
   dffc825b8fdaf554

The run here gave the same lines, and buckets 1 to 12 failed the same way before the bench stopped after 42 errors.
With set marks the same reads are poisoned with the data as read, which the case expects. On commit 54b42d2 CI's
model tests and unit benches passed, and the full bench, first run there, failed as above. A word without a record
cannot be told from the other words of its set at a return, so keeping their patches this way lets a stale patch of
the updated word correct two new upsets wrongly, and the RTL was taken back to the set marks.
