Adrastea-SRE interface
======================

This document gives what you see at the ports and registers of ``adrastea_sre``. It is the reference for integration and
for verification. The internal design is in the plan.

Every signal is active high unless its name ends in ``_n``. All ports except ``apb_*``, ``irq``, ``apb_clk`` and
``apb_rst_n`` are in the ``core_clk`` domain. Cycle numbers count rising edges of ``core_clk``.

Revisions
---------

Three revisions share the ports, the latencies and every behaviour below, except where a section names the fix
revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ``core_clk``
     - Function
   * - Base
     - 1.0
     - 938 ps
     - as described
   * - Timing ECO revision
     - 1.0
     - 909 ps
     - as the base
   * - Fix revision (functional ECO of the timing ECO revision)
     - 1.1
     - 909 ps
     - ``CNT_REPEAT`` no longer counts a failing verify read, and ``IRQ_ENABLE`` resets to 0

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1,066 MHz (1,100 MHz for the ECO revision), taken from the memory interface clock.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released synchronously inside the block.
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low. Asserted asynchronously, released synchronously inside the block.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate. Hold at 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode. While high, ``core_rst_n`` and ``apb_rst_n`` drive the internal resets directly. Hold at 0 in
       functional mode.
   * - ``scan_in[16:0]``
     - in
     - 17
     - Scan chain inputs. Chains 0 to 15 are on ``core_clk``, chain 16 on ``apb_clk``.
   * - ``scan_out[16:0]``
     - out
     - 17
     - Scan chain outputs.

Lookup request (per channel, ``N`` = 0 or 1, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lkN_req_valid``
     - in
     - 1
     - A request is offered.
   * - ``lkN_req_ready``
     - out
     - 1
     - The block takes the request in this cycle if ``lkN_req_valid`` is high. Driven by a register.
   * - ``lkN_req_write``
     - in
     - 1
     - 1 for a table update (write), 0 for a lookup (read).
   * - ``lkN_req_addr[19:0]``
     - in
     - 20
     - Word address. One word is 256 data bits, stored as four 72-bit codewords.
   * - ``lkN_req_tag[11:0]``
     - in
     - 12
     - Tag, returned with the lookup response. Not used for writes.
   * - ``lkN_req_wdata[255:0]``
     - in
     - 256
     - Write data. Codeword ``i`` holds bits ``64*i+63:64*i``. Not used for reads.

Lookup response (per channel, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lkN_rsp_valid``
     - out
     - 1
     - A response is presented for one cycle. There is no ready: the lookup pipeline must take every response.
   * - ``lkN_rsp_tag[11:0]``
     - out
     - 12
     - The tag of the lookup, from ``mcN_rd_tag[11:0]``.
   * - ``lkN_rsp_data[255:0]``
     - out
     - 256
     - The corrected data. For a codeword that cannot be corrected, its 64 data bits as read.
   * - ``lkN_rsp_corrected``
     - out
     - 1
     - At least one codeword was corrected (by the decoder, a stored patch or both).
   * - ``lkN_rsp_poisoned``
     - out
     - 1
     - At least one codeword could not be corrected. Its data must not be used.

``lkN_rsp_tag``, ``lkN_rsp_data`` and the two flags change only in a cycle in which ``lkN_rsp_valid`` is high, and
hold their values otherwise. The two flags are 0 from the core reset until the first response.

Memory controller request (per channel, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mcN_req_valid``
     - out
     - 1
     - A request is offered. Driven by a register.
   * - ``mcN_req_ready``
     - in
     - 1
     - The controller takes the request in this cycle if ``mcN_req_valid`` is high.
   * - ``mcN_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read. 0 from the core reset until the first request.
   * - ``mcN_req_addr[19:0]``
     - out
     - 20
     - Word address.
   * - ``mcN_req_tag[13:0]``
     - out
     - 14
     - Source and tag, see the tag format below. The controller returns it with the read data.
   * - ``mcN_req_wdata[287:0]``
     - out
     - 288
     - Four codewords. Codeword ``i`` occupies bits ``72*i+71:72*i``, with its data in the low 64 bits and its check
       bits in the high 8 bits. Changes only when a write request is presented, or during the core reset.

The request fields are stable while ``mcN_req_valid`` is high and ``mcN_req_ready`` is low. The controller must execute
the requests of one channel to one address in the order in which it takes them. It may return reads in any order.

Memory controller return (per channel, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mcN_rd_valid``
     - in
     - 1
     - Read data is presented for one cycle. The block takes one return every cycle and never stalls the controller.
   * - ``mcN_rd_addr[19:0]``
     - in
     - 20
     - Address of the read.
   * - ``mcN_rd_tag[13:0]``
     - in
     - 14
     - Tag of the read, as the block issued it.
   * - ``mcN_rd_data[287:0]``
     - in
     - 288
     - Four codewords as stored, in the layout of ``mcN_req_wdata``.

Pass-through bus
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pt_in_valid``, ``pt_in_data[511:0]``
     - in
     - 1, 512
     - Header bus from the parser, south edge.
   * - ``pt_out_valid``, ``pt_out_data[511:0]``
     - out
     - 1, 512
     - Header bus to the match stage, north edge. A value presented at ``pt_in`` in cycle ``k`` appears at
       ``pt_out`` in cycle ``k+2``.

``pt_out_valid`` is 0 while the core reset is active (see Resets). ``pt_out_data`` carries no reset.

APB and interrupt (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB port is an APB3 slave on ``apb_clk`` with ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``. ``apb_paddr[1:0]`` are ignored. Every
register lies in the ``core_clk`` domain, so an access waits in the access phase until the core side has answered.
``apb_prdata`` is 0 except in the last cycle of a read.

The slave takes an access on the rising edge of ``apb_clk`` that samples its setup phase. Counting rising edges after
that one, it raises ``apb_pready`` on the third edge, and the master samples it on the fourth. An access therefore
takes 5 ``apb_clk`` cycles, from its setup phase to the cycle in which ``apb_pready`` is high. An access that follows
the previous one with no idle cycle between them is taken one edge later and takes 6 cycles. With the clocks at the
frequencies given above, these are the only lengths outside resets. Around a core reset an access takes up to 8
cycles. An access set up in the first cycle after ``apb_rst_n`` rises waits for the slave (see APB reset) and takes
12 cycles.

A read of ``LOG_DATA_HI`` advances ``LOG_RD_PTR`` on the fifth rising edge of ``core_clk`` after the rising edge of
``apb_clk`` that samples ``apb_psel`` of that access, when the access takes 5 ``apb_clk`` cycles. A log
write on the same edge takes the place that the advance frees, so the log stays full. A log write on a later edge
into a full log overwrites the oldest entry.

``irq`` is a level on ``apb_clk``: the OR of the bits of ``IRQ_STATUS`` that ``IRQ_ENABLE`` selects, synchronized into
the APB domain. In the fix revision ``IRQ_ENABLE`` resets to 0, so ``irq`` stays low after a core reset until
software enables its sources, even when ``IRQ_STATUS`` has bits set.

Controller tag format
---------------------

.. list-table::
   :header-rows: 1

   * - Source
     - ``tag[13:12]``
     - ``tag[11:0]``
   * - Live (lookup or update)
     - 00 or 01, with the reset epoch in bit 12
     - ``lkN_req_tag``
   * - Scrub read
     - 10
     - bit 11: 1, bit 4: reset epoch, bit 0: scrub pass bit, other bits 0
   * - Repair read or repair write
     - 10
     - bit 11: 0, bits 3:0: hazard entry index, bit 4: reset epoch, other bits 0
   * - Verify read
     - 11
     - bits 3:0: hazard entry index, bit 4: reset epoch, bits 11:5: 0

Writes return nothing. The block answers a lookup pipeline only for live returns. The reset epoch toggles at each
core reset, in the first cycle of the shadow clear.

(72,64) code
------------

Each 64-bit data word is stored with 8 check bits as a Hsiao SEC-DED codeword. The H-matrix column of data bit ``j``
(``j`` = 0 to 63) is the ``j``-th value, counting from 0, in the list made of the 56 bytes of weight 3 in ascending
order followed by the 8 smallest bytes of weight 5 in ascending order. The column of check bit ``k`` (codeword bit
``64+k``) is ``1 << k``. Check bit ``k`` is the XOR of the data bits whose column has bit ``k`` set. The syndrome of a
codeword is the XOR of the columns of its bits that are 1.

For example data bits 0, 1 and 2 have columns ``07``, ``0B`` and ``0D`` (hex), and data bit 56 has column ``1F``.

Behaviour
---------

Lookups and updates
~~~~~~~~~~~~~~~~~~~

A request taken in cycle ``k`` is presented at ``mcN_req`` no earlier than cycle ``k+3``. Live requests leave in the
order in which they were taken. A write is encoded into four codewords. Scrub, repair and verify requests use only
cycles in which no live request is waiting, so with ``mcN_req_ready`` held high, one live request leaves each cycle.

A return is answered with a fixed latency of 5 cycles: if ``mcN_rd_valid`` is high in cycle ``k`` for a live read,
``lkN_rsp_valid`` is high in cycle ``k+5``. Responses leave in return order.

Each codeword of a return is decoded with the shadow patch of its word, if any, unless a live update has made the
patch stale (see Stale patches):

.. list-table::
   :header-rows: 1

   * - Raw syndrome ``r``
     - Patched syndrome ``r ^ p`` (only with a patch ``p``)
     - Result
   * - 0
     - any
     - Clean. A pending patch is cleared.
   * - nonzero
     - 0
     - Corrected by the patch.
   * - odd, a column
     - even (or no patch)
     - Corrected at the bit that ``r`` names. A stale patch is replaced by that bit.
   * - even, nonzero
     - odd, a column
     - Corrected at the patch and at the bit that ``r ^ p`` names.
   * - any other
     - any other
     - Uncorrectable. The codeword's 72 bits are passed on as read.

The response data is the corrected data of each codeword. ``lkN_rsp_corrected`` is 1 if any codeword was corrected,
and ``lkN_rsp_poisoned`` is 1 if any codeword was uncorrectable. Both can be 1.

Stale patches
~~~~~~~~~~~~~

A live update writes fresh codewords, so a pending patch of its word no longer names a wrong bit. The controller
executes the requests to one address in the order in which it takes them, so a read holds the data from before an
update when the controller takes the read first. Reads can return in any order, so each channel counts the reads of
every source that the controller has taken since the last core reset and that have not returned, in 32 buckets by
``addr[4:0]``. In this section a request is taken in the cycle in which ``mcN_req_valid`` and ``mcN_req_ready`` are
both high, and ``count(c)`` is the number of reads of a bucket taken before cycle ``c`` that had not returned before
cycle ``c``. Every request carries the reset epoch in its tag (see Controller tag format), so a read taken before the
last core reset is known when it returns and is not counted. A count that reaches 31 stays at 31 until the next core
reset.

When the controller takes a live update in cycle ``u``, the block records its word. The record is open if
``count(u+1)`` of the word's bucket is nonzero, and it closes in the first cycle ``c > u`` with ``count(c) = 0``. A
further update of a recorded word renews its record. No record is made while the bucket has no read outstanding,
the word's shadow set (the words with the same ``addr[6:0]``) has no return in the read-check and no pending patch,
since nothing can be stale then. Each channel holds 8 records. An update that finds all 8 in use marks the word's
set instead, and every word of a marked set is then treated as recorded. A mark is open or closed by the same rule,
but its open state is kept for the bucket, so a mark also opens the other marked sets of its bucket until the count
next reaches zero.

A closed record is settled in a cycle in which ``mcN_rd_valid`` is low, one record at a time. The block passes its
word through the read-check as a clean read that answers, logs and counts nothing and keeps the word's logged
conditions. This clears the word's pending patches and ends the record, so a closed record stays only while returns
arrive in every cycle.

A repair or verify read is current if no live update of its word was taken after it and none is waiting to be
issued when it returns. It then holds the word's current data.

A return in cycle ``k`` sees the records of the updates taken before cycle ``k``. Each of its codewords with a
pending patch is decoded by the first row that applies:

.. list-table::
   :header-rows: 1

   * - Case
     - Decoding
   * - The read was taken before the last core reset
     - As if the codeword had no patch. The return changes no shadow entry and pushes nothing.
   * - The controller takes an update of the word in cycle ``k`` or ``k+1``, and the word had no record and its
       set no mark before it
     - With the patch, as in the table above, since the read holds the data that the patch was taken from
   * - The controller takes an update of the word in cycle ``k`` or ``k+1`` and the word was already recorded, or
       the read is not current and the word's record is open
     - As if the codeword had no patch. A patch equal to ``r`` is replaced by ``r`` as a new pending patch, so a
       verify read sets no failed bit. The record stays.
   * - The word is recorded and the read is current, or the word's record is closed
     - As if the codeword had no patch, and the patch is cleared. A patch equal to ``r`` names the bit that ``r``
       names, so it is kept and the codeword counts as corrected by the patch. A closed record ends, and an open
       one stays.
   * - The word has no record
     - With the patch

A second upset in a codeword that is decoded as if it had no patch is reported poisoned. Failed patches are always
applied. A closed record also ends at a return of its set after which no word of the set holds a pending patch and
no other return of the set is in the read-check. A set's mark ends at a return of the set that finds the mark
closed, after which no other word of the set holds a pending patch, unless an update marked the set again after the
return arrived.

Scrub and repair
~~~~~~~~~~~~~~~~

When ``SCRUB_EN`` is set, the channel reads one word every ``SCRUB_INTERVAL`` cycles, at ascending addresses, wrapping
at 2^20 and toggling the scrub pass bit at the wrap. A word with a correctable error is queued for repair. While
``REPAIR_EN`` is set, the channel reads each queued word again, writes back its corrected 288 bits (an uncorrectable
codeword is written back exactly as it was read, so it stays uncorrectable), and reads it once more to verify.

A queued word is not pushed again by its reads until its verify read, except by a scrub read of a later pass. A push
that finds the repair queue full is refused and leaves the word as it was. A word refused on its first push is
pushed by its next read, and a word whose scrub re-push is refused stays queued until the scrub of the next pass tries
again.

The verify read ends the repair of the word. A pending patch that the verify read still needs, alone or together with
a second corrected bit, becomes a failed patch, which is never cleared by the block. A verify read that needs only
failed patches queues nothing. A verify read corrected at its raw syndrome stores that bit as a new pending patch and
queues the word for one more repair.

A live update to a word whose repair has not yet written it cancels the repair write. The word is still verified.

Error log
~~~~~~~~~

Each channel logs error events into a circular log of 256 entries of 64 bits. An event is logged once for each
codeword condition. The first correction of a codeword, its first correction beyond a patch (a second upset) and its
first uncorrectable read are logged. Further reads of the same condition are not logged again and are counted in
``CNT_REPEAT``. A condition ends when the codeword is read clean.

.. list-table:: Log entry
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Word address
   * - 23:20
     - Mask of the codewords that start a new condition, and of those whose verify read failed
   * - 31:24
     - Raw syndrome of the lowest codeword in the mask (0 for kind 6)
   * - 34:32
     - Kind: 0 corrected, 1 second upset, 2 uncorrectable, 3 verify failed, 4 queue full, 5 shadow set full,
       6 queue word check error
   * - 35
     - 0
   * - 63:36
     - Bits 27:0 of the core cycle counter when the event was decided

One return gives at most one entry. Its kind is the highest of the kinds above that it shows, in the order 6, 2, 3, 5,
4, 1, 0. A return whose push into the full repair queue is refused shows kind 4 only if it also starts a new
condition. A return that finds its shadow set full is logged once for each address in a row, whatever its kind. A
repeat for the address of the last such return is counted in ``CNT_SET_DROP`` but not logged.

Registers
---------

Registers are 32 bits wide. An unmapped address reads 0 and ignores writes, and so do the bits that a register does
not name. All registers are reset by the core reset, except ``IRQ_ENABLE``, which is also in the core domain and
reset by it. Counters are 16 bits, saturate at ``0xFFFF``, and are cleared by a write of any value.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x53524501``
     - Block identifier.
   * - ``0x004``
     - ``STATUS``
     - RO
     - 0
     - Bit 0: channel 0 ready (shadow clear done). Bit 1: channel 1 ready.
   * - ``0x008``
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Sticky. Bit ``N``: channel ``N`` lost a log entry that the write FIFO could not take (``CNT_LOG_LOST``).
       Bit ``2+N``: uncorrectable codeword on channel ``N``. Bit ``4+N``: verify failed on channel ``N``.
   * - ``0x00C``
     - ``IRQ_ENABLE``
     - RW
     - ``0x3F`` (release 1.0), ``0x00`` (fix revision)
     - Bit mask over ``IRQ_STATUS``.
   * - ``0x010``
     - ``TIMESTAMP``
     - RO
     - 0
     - Core cycle counter, bits 31:0. It is 0 in the fourth cycle after ``core_rst_n`` rises, the first cycle
       after the core reset (see Resets), and counts up by one in every cycle after that.

Channel registers (channel ``N`` at base ``0x100 + 0x100*N``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - ``0x00``
     - ``CTRL``
     - RW
     - ``0x1``
     - Bit 0: ``REPAIR_EN``. Bit 1: ``SCRUB_EN``. Clearing ``SCRUB_EN`` withdraws a scrub read that has not been
       issued.
   * - ``0x04``
     - ``SCRUB_INTERVAL``
     - RW
     - ``0x0100``
     - Bits 15:0: cycles from one scrub read to the next. 0 and 1 both mean every cycle. A written interval counts
       from the last scrub read.
   * - ``0x08``
     - ``SCRUB_ADDR``
     - RW
     - 0
     - Bits 19:0: address of the next scrub read. Bit 31 (RO): scrub pass bit.
   * - ``0x0C``
     - ``LEVELS``
     - RO
     - 0
     - Bits 6:0: words in the repair queue. Bits 12:8: hazard entries in use.
   * - ``0x10``
     - ``LOG_WR_PTR``
     - RO
     - 0
     - Bits 7:0: index of the next log entry to be written. Bits 16:8: entries written and not yet read (0 to 256).
   * - ``0x14``
     - ``LOG_RD_PTR``
     - RW
     - 0
     - Bits 7:0: index of the next log entry to read.
   * - ``0x18``
     - ``LOG_DATA_LO``
     - RO
     - 0
     - Reading it reads the entry at ``LOG_RD_PTR`` and returns bits 31:0. Bits 63:32 are held for ``LOG_DATA_HI``.
   * - ``0x1C``
     - ``LOG_DATA_HI``
     - RO
     - 0
     - Bits 63:32 of the entry read by the last read of ``LOG_DATA_LO``. Reading it advances ``LOG_RD_PTR`` by one and
       lowers the count of unread entries by one (not below 0).
   * - ``0x20``
     - ``CNT_CORRECTED``
     - RC
     - 0
     - Returns with at least one corrected codeword.
   * - ``0x24``
     - ``CNT_UNCORRECTABLE``
     - RC
     - 0
     - Returns with at least one uncorrectable codeword.
   * - ``0x28``
     - ``CNT_REPEAT``
     - RC
     - 0
     - Returns with a nonzero raw syndrome in some codeword that start no new condition. In release 1.0 a failing
       verify read that starts none is counted here as well as in ``CNT_FAILED``. In the fix revision a failing
       verify read is counted in ``CNT_FAILED`` alone, and every other such return, a verify read that marks no
       patch failed included, is still counted here.
   * - ``0x2C``
     - ``CNT_REPAIRED``
     - RC
     - 0
     - Verify reads that marked no patch failed, those that needed only failed patches included.
   * - ``0x30``
     - ``CNT_FAILED``
     - RC
     - 0
     - Verify reads that marked at least one pending patch failed.
   * - ``0x34``
     - ``CNT_CANCELLED``
     - RC
     - 0
     - Live updates that cancel at least one repair not already cancelled, one count for each update.
   * - ``0x38``
     - ``CNT_QUEUE_DROP``
     - RC
     - 0
     - Pushes refused by the full repair queue.
   * - ``0x3C``
     - ``CNT_SET_DROP``
     - RC
     - 0
     - Returns that needed a shadow entry in a full set.
   * - ``0x40``
     - ``CNT_QUEUE_CHECK``
     - RC
     - 0
     - Repair queue words dropped for a check-bit error.
   * - ``0x44``
     - ``CNT_RETURN_DROP``
     - RC
     - 0
     - Repair or verify returns that no hazard entry was waiting for. A repair or verify return during the shadow
       clear is dropped and counted here. One during the core reset is not counted.
   * - ``0x48``
     - ``CNT_LOG_LOST``
     - RC
     - 0
     - Log entries that the write FIFO could not take: events that found it full, and queue word check events
       (kind 6) that arrived while the previous one still waited to enter it.
   * - ``0x4C``
     - ``CNT_LOG_OVERFLOW``
     - RC
     - 0
     - Log entries written over an unread entry.
   * - ``0x50``
     - ``CNT_PARITY``
     - RC
     - 0
     - Returns that found a shadow entry with a parity error in their set, or their word in more than one shadow
       way. Such an entry is not used.

RC means read-only, cleared by a write of any value. The error counters and the uncorrectable bit of ``IRQ_STATUS`` count
every return that the read-check handles: live, scrub, repair and verify. Writing ``LOG_RD_PTR`` leaves the count of
unread entries unchanged.

When the log holds 256 unread entries, a new entry overwrites the oldest one, ``LOG_RD_PTR`` advances by one, and
``CNT_LOG_OVERFLOW`` counts it.

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` is asserted asynchronously and reaches the core logic as a synchronous reset 2 or 3 cycles later, so
that no register sees it change inside its setup window. From then until 3 cycles after ``core_rst_n`` rises, the
channels and the core registers are in reset. A request taken in the 3 cycles before the internal reset is discarded
by it.

During the core reset and the shadow clear that follows it:

* ``lkN_req_ready`` is 0, so no lookup request is taken;
* ``mcN_req_valid`` is 0, so nothing is issued;
* returns are dropped and not answered (a live return is lost, and the lookup pipeline must time it out);
* ``lkN_rsp_valid`` is 0.

During the core reset alone, ``pt_out_valid`` is 0 (the pass-through has no clear phase).

The shadow clear writes all 128 sets of the four banks of each channel in parallel. It takes 128 cycles after the
internal reset ends. ``lkN_req_ready`` rises in the cycle after the clear ends, and a request offered in that cycle is
taken.

The APB slave sees the core reset through a synchronizer, and the core side takes no access until the slave has seen
the reset end, however short the reset. The table counts rising edges of ``apb_clk`` after the ``core_clk`` edge on
which the internal reset begins or ends, and the first row that applies gives the outcome.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - In flight when the internal reset begins
     - Served, or ends with ``apb_pslverr`` by the fourth edge after the internal reset begins
   * - Setup phase sampled on the first three edges after the internal reset begins
     - Ends with ``apb_pslverr`` by the fourth edge after the internal reset begins
   * - Setup phase sampled from the fourth edge after the internal reset begins until it ends
     - Ends at once with ``apb_pslverr``
   * - Setup phase sampled on the first four edges after the internal reset ends
     - Ends at once with ``apb_pslverr``, or served
   * - Setup phase sampled from the fifth edge after the internal reset ends
     - Served

An access set up before the slave has left its own reset waits for it and is then decided as one set up on the edge
on which the slave takes it.

An access that ends with ``apb_pslverr`` has ``apb_prdata`` 0 and leaves no effect. Either it was not made, or the
core side made it just before the internal reset began, which undoes it because the core reset clears every register
and both log pointers. A write served just before the reset is undone in the same way.

Returns of requests issued before the core reset may arrive after it. A live or scrub return that arrives after the
clear is handled as usual, and a live one is answered, but its codewords are decoded without pending patches and it
changes neither the shadow nor the repair queue (see Stale patches). A repair or verify return is taken only by a
hazard entry that is waiting for it, for the same address, with the reset epoch in ``tag[4]`` equal to the current
one. The epoch toggles at each core reset, so a
late return is never taken by an entry allocated after the reset. Any other repair or verify return is dropped and
counted in ``CNT_RETURN_DROP``.

The memory controller must return every read that it takes. It may drop a read only if a core reset has come since
the read was issued, because a hazard entry waits for its read until the read returns or a core reset. The epoch is
one bit, so it tells apart only the requests of the current reset period and of the one before. A read that the
controller holds across a core reset must therefore be returned or dropped before the end of the second core reset
after its issue. A repair read held across two resets could otherwise be taken by a new entry of the same index and
address, and its old data written back over a later update, and a live or scrub read would be counted against the
reads of its bucket.

APB reset
~~~~~~~~~

``apb_rst_n`` resets only the APB slave, and the core keeps running. Here cycles and edges count rising edges of
``apb_clk`` after the change of ``apb_rst_n``. The reset reaches the slave through a synchronizer of its own, as the
core reset reaches the core, so the slave is in reset from 2 or 3 cycles after ``apb_rst_n`` falls until 3 cycles
after it rises, however short the pulse.

An access in flight is abandoned. A register write that had already reached the core side completes there, and one
that had not is never made. The slave takes no access before the ninth edge after ``apb_rst_n`` rises, nor before the
core side has dropped its answer to the abandoned access.

``irq`` falls on the third or fourth edge after ``apb_rst_n`` falls, when the reset reaches the slave, and follows
``IRQ_STATUS`` again from the fifth edge after ``apb_rst_n`` rises. A pulse that falls and rises between two edges
therefore still holds ``irq`` low for two cycles.

Requests that meet
------------------

The block decides every case below in a fixed way. The Murphi models check these orders, except those of stale
patches, which the bench checks.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Live update issued while the word's hazard entry is in read issued
     - The entry is cancelled. Its read returns, it goes straight to verify due, and the repair write is never
       issued. The verify read sees the update.
   * - Live update issued while the entry is in data ready
     - The entry is cancelled and goes to verify due in the next cycle.
   * - Live update issued while the entry is in verify due or verify issued
     - No effect. The repair write was issued before the update and the controller executes them in order.
   * - Repair read return and live update to the same word in the same cycle
     - The cancel is kept in its own bit, so both take effect: the entry goes to data ready with the cancel set, and
       then to verify due.
   * - Live update of a word that holds a pending patch (queued with ``REPAIR_EN`` 0, refused by the full queue, or
       with its repair cancelled by the update), or while a read of its shadow set is outstanding
     - Decided as in Stale patches. A repair write of a codeword that is uncorrectable there sends it back as read.
   * - Two returns to one shadow set in consecutive cycles
     - The younger return sees the shadow state that the older return wrote, as if the returns were handled one at a
       time in return order.
   * - Two hazard entries for one address (a word pushed again by the scrub)
     - Both repair the word. Each writes back the same corrected data, and each is verified.
   * - Log write and APB read of the log in the same cycle
     - The APB read gets the log memory in the next cycle. Log writes wait in the 8-entry FIFO.
   * - Log entry read as two halves while new entries arrive
     - ``LOG_DATA_HI`` returns the high half of the entry read by ``LOG_DATA_LO``, whatever was written since.
   * - Lookup or return in the first cycle after the shadow clear
     - Taken and handled as usual.
   * - APB write to ``SCRUB_ADDR`` while a scrub read is waiting to issue
     - The waiting read is issued at the old address. The next scrub read uses the written address.
