Adrastea-SRE plan
=================

Adrastea-SRE sits between the lookup pipeline and the memory controller of a router forwarding ASIC. It protects two
external lookup SRAM devices with (72,64) SEC-DED, scrubs them in idle request slots, repairs correctable errors by
read-modify-write, and patches words whose repair is pending or has failed. The 512-bit parser header bus passes
through it on the way north. It is one flat ASAP7 block of about 70,400 placed cells (the requirements estimate
47,000, see Size) and 12 SRAM macros, signed off at 1,066 MHz (938 ps) and closed at 1,100 MHz (909 ps) by timing ECO
on the routed database.

What you see at the ports and registers is specified in the interface document. This plan gives the design behind it.

Block diagram
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
     - Storage
   * - ``sre_channel``
     - ``u_channel0``, ``u_channel1``
     - One channel, holding the units below
     -
   * - ``sre_request``
     - ``u_request``
     - 2-entry skid on the lookup request, encoder, strict-priority pick, 2-entry output register toward the controller
     - flops
   * - ``sre_hazard``
     - ``u_hazard``
     - ``HAZARD_DEPTH`` entries of repair state, address, cancel bit and 288-bit codeword
     - flops, one clock gate per entry
   * - ``sre_repair_queue``
     - ``u_queue``
     - FIFO of 64 word addresses with their own check bits
     - ``fakeregfile_64x64``
   * - ``sre_scrub``
     - ``u_scrub``
     - Scrub address counter, interval counter and pass bit
     - flops
   * - ``sre_readcheck``
     - ``u_readcheck``
     - Fixed-latency return path: syndromes, patch choice, correction, decisions
     - flops
   * - ``sre_shadow``
     - ``u_shadow``
     - Four ways of 128 sets, write forwarding, shadow clear after reset
     - 4 x ``fakeregfile_128x64``
   * - ``sre_errlog``
     - ``u_errlog``
     - 8-entry write FIFO and circular log of 256 entries
     - ``fakeram_256x64``
   * - ``sre_passthru``
     - ``u_passthru``
     - Two register stages of the header bus
     - flops
   * - ``sre_apb``
     - ``u_apb``
     - APB slave in the ``apb_clk`` domain, request/acknowledge handshake to the core
     - flops
   * - ``sre_regs``
     - ``u_regs``
     - Registers, counters and log window in the ``core_clk`` domain
     - flops

Wrappers keep the kit's cells out of the units: ``sre_sram_1r1w_128x64``, ``sre_sram_1r1w_64x64`` and
``sre_sram_sp_256x64`` for the macros, ``sre_clock_gate`` for ``ICGx1_ASAP7_75t_R``, ``sre_sync2`` for data
synchronizers and ``sre_reset_sync`` for the reset synchronizers.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Note
   * - ``HAZARD_DEPTH``
     - 4
     - Hazard entries per channel, 4 to 16. Set from the cell count of the first synthesis: 54,717 cells at 8
       entries and 51,110 at 4, both above the 47,000 estimate, so the smallest accepted depth is used.
   * - Read-check latency
     - 5 cycles
     - From ``mcN_rd_valid`` to ``lkN_rsp_valid``. At most 6 by the requirements.
   * - Repair queue depth
     - 64
     - One ``fakeregfile_64x64``.
   * - Log FIFO depth
     - 8
     -

Request path
------------

``sre_request`` takes lookup requests into a 2-entry skid buffer, so that ``lkN_req_ready`` is a register output:
``lkN_req_ready`` is 1 when the skid will have a free entry in the next cycle and the channel is out of reset and
clear. The head of the skid is encoded into four codewords and registered in the encode stage (E). In each cycle in
which the output register can take a request, the pick chooses one source in strict priority:

#. the live request in E,
#. a repair write for a hazard entry in data ready without cancel,
#. a repair read for the head of the repair queue, if a hazard entry is free and ``REPAIR_EN`` is set,
#. a verify read for a hazard entry in verify due,
#. a scrub read, if the scrub unit offers one.

Picking a request is issuing it. The output register toward the controller has two entries (an output register and a
skid register), and the pick sees a registered count of free entries, so no path runs from ``mcN_req_ready`` to the
pick. Requests leave in pick order.

Among hazard entries, the lowest index in the needed state is chosen.

Hazard window
~~~~~~~~~~~~~

Each entry holds a state, a cancel bit, the word address and the 288-bit codeword for the repair write.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - reset, or the verify read returns
     - a repair read is picked for this entry (the entry is allocated in the pick cycle)
   * - read issued
     - allocation
     - the repair read returns: its corrected 288 bits are stored, next state data ready
   * - data ready
     - the repair read returned
     - the repair write is picked (next state verify due), or the cancel bit is set (next state verify due)
   * - verify due
     - repair write picked, or cancelled after the read returned
     - the verify read is picked (next state verify issued)
   * - verify issued
     - verify read picked
     - the verify read returns (next state free)

A live write that is picked compares its address with every entry in read issued or data ready, in the pick cycle,
and sets the cancel bit of each that matches. Only the request side writes the cancel bit, and only the return side
writes the state on a return, so a return and a cancel in one cycle both take effect. The cancel bit is cleared when
the entry is allocated. Entries in verify due or verify issued are not cancelled, because their repair write was
picked before the live write.

Only one request is picked per cycle, so an allocation, a repair write and a live write never meet in one cycle. The
next pick sees every state change of the previous cycle.

The codeword register of each entry is loaded only when its repair read returns, through its own clock gate.

Repair queue
~~~~~~~~~~~~

The queue is a 64-entry FIFO in one ``fakeregfile_64x64``. A word holds the address in bits 19:0 and, in bits 27:20,
the Hsiao check bits of the address extended with zeros to 64 bits. Bits 63:28 are 0. The head is read ahead into a
register. A popped word whose check bits do not match is dropped, counted in ``CNT_QUEUE_CHECK`` and logged with kind
6. The shadow entry then stays queued, and the scrub pushes the word again in its next pass.

Only the read-check pushes, at most one word per cycle. It decides a push in cycle 3 of a return from the registered
count of queued words and the push still in flight, so a push that it decides is never refused later. A refused push
leaves the entry's queued bit and pass bit as they were.

Scrub
~~~~~

The scrub unit holds the next scrub address, the pass bit and an interval counter. When ``SCRUB_EN`` is set and the
interval has passed since the last scrub read, it offers a read. When the pick takes it, the address advances, and at
the wrap from ``0xFFFFF`` to 0 the pass bit toggles. The scrub read carries the pass bit in ``tag[0]``.

Return path
-----------

Count cycle 0 as the cycle in which ``mcN_rd_valid`` is high at the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at its end
   * - 0
     - Return at the east edge
     - C0: valid, address, tag, 288 bits
   * - 1
     - Raw syndrome of each codeword from C0. Shadow banks take the read address ``addr[6:0]``. Hazard match of a
       repair or verify return. Record compare, count and flags of the set.
     - C1: C0 and the four raw syndromes, match and entry index, the record and set flags, older than an update.
       Banks: the set.
   * - 2
     - Ways leave the banks. Tag compare, hit select, forwarding of older shadow writes. Patched syndrome ``r ^ p``
       and the choice of syndrome for each codeword. Parity check of each way, in parallel.
     - C2: C1, hit way or free way, the entry, the chosen syndromes, the choices without a patch, the corrupt-entry
       flags, which ways hold a pending patch
   * - 3
     - Correction of each codeword. Decisions: new shadow entry, queue push, hazard fill or free, log event,
       counters, end of a record or mark. The choices of a corrupt entry and of a stale patch are replaced by those
       without a patch.
     - C3: corrected 288 bits, flags, shadow write, push, hazard command, log event
   * - 4
     - Shadow write, push and hazard update take effect at the end of this cycle. Data crosses to the west edge.
     - Response register
   * - 5
     - ``lkN_rsp_valid`` is high
     -

The path has no stall. It drops every return while the core is in reset or clearing the shadow.

Shadow entry
~~~~~~~~~~~~

Each of the four ways of a set is one 64-bit word of one bank. The patch of a codeword is stored as the H-matrix
column of its bit position, which names the position exactly. A zero column means no patch, so the patched syndrome
is ``r ^ p`` with no table lookup on the bank read path.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - queued: the word is in the repair queue or the hazard window
   * - 2
     - scrub pass bit when the word was queued
   * - 15:3
     - tag, ``addr[19:7]``
   * - 47:16
     - patch column of codeword ``i`` in bits ``16+8*i+7:16+8*i``
   * - 51:48
     - failed bit of codeword ``i`` in bit ``48+i``
   * - 59:52
     - log level of codeword ``i`` in bits ``52+2*i+1:52+2*i`` (0 none, 1 correction logged, 2 second upset or
       uncorrectable logged)
   * - 62:60
     - 0
   * - 63
     - even parity over bits 62:0

An entry that is left with no patch, no queued bit and all log levels 0 is written back invalid.

Corrupt entries
~~~~~~~~~~~~~~~

A way matches a return when its valid bit is set and its tag equals ``addr[19:7]``. The parity bit takes no part
in the match. Each way's parity is checked in parallel with the tag compare, hit select and patch choice of cycle 2,
and its result goes only into flags of the C2 register. Cycle 3 then replaces the choices of a corrupt entry by the
choices that the raw syndromes give without a patch. This keeps the 64-bit parity tree off the path from the bank
read into the choice.

The hit select assumes that at most one way matches, so it has no priority and ORs the matching ways. A word never
has two valid entries in its set except by corruption, for these reasons:

* a return allocates a way only when no way matches its word,
* forwarding gives each return the shadow state that older returns wrote, so two returns in flight never both
  allocate for one word, and
* a return that finds its word in a way with a parity error writes its new entry into that same way.

A corrupt entry reads as a free way. The entry is corrupt when the matching way has a parity error, or when more
than one way matches. Such a return is decided as if its word had no entry. It is counted in ``CNT_PARITY``, as is
every return that sees a parity error in any way of its set.

.. list-table::
   :header-rows: 1

   * - Ways that match the word
     - Shadow write of the return
   * - One, with a parity error
     - If the return needs an entry, the entry is allocated in the matching way. Otherwise the way is left as it
       is.
   * - Two or more
     - The return keeps no entry, so it makes no push and no set-full event. It writes the lowest matching way with
       a parity error invalid, or the lowest matching way if none has a parity error.
   * - None
     - If the return needs an entry, the lowest free way is allocated. A way with a parity error counts as free.

Compared with simply skipping a way that has a parity error, these rules change the outcome in two corner cases.
The reference model follows them:

* A word whose matching way has a parity error now gets its new entry in that way instead of in the lowest free
  way. The damaged word is overwritten, so later returns to the set no longer count it in ``CNT_PARITY``. The
  decisions and the number of free ways are the same.
* A word found in two ways (a valid entry and a damaged copy, or two copies with good parity, which takes an
  even number of upsets) is decided for one return without its entry. A pending or failed patch is then not
  applied. A second upset is therefore reported as uncorrectable, a correction is logged as a new condition, and
  no push is made. The next return finds one way less. Before, the valid entry was used and the damaged copy was
  skipped, and two copies with good parity went unnoticed.

Patch choice and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

For codeword ``i`` with raw syndrome ``r`` and patch ``p`` of the hit entry (0 without a hit), the choice in cycle 2 is:

#. ``r == 0``: clean.
#. ``p != 0`` and ``r ^ p == 0``: corrected by the patch.
#. ``r`` odd and a column: corrected at ``r``. If ``p != 0`` the patch is stale.
#. ``p != 0``, ``r ^ p`` odd and a column: corrected at ``p`` and at ``r ^ p`` (second upset).
#. otherwise uncorrectable.

``r`` and ``r ^ p`` differ by a column of odd weight, so at most one of them is odd. The zero syndrome is chosen first
and then the odd one.

The decisions in cycle 3 apply to every return that is handled (live, scrub, repair and verify), per codeword:

.. list-table::
   :header-rows: 1

   * - Choice
     - Patch
     - Push wanted
     - Severity
   * - clean
     - a pending patch (failed bit 0) is cleared, a failed patch is kept
     - no
     - 0 (the log level is cleared)
   * - uncorrectable with a stale patch (see Stale patches)
     - cleared
     - no
     - 2
   * - corrected by the patch
     - kept
     - yes if the patch is pending (the word still needs its repair), except on a verify read
     - 1
   * - corrected at ``r``, no patch
     - ``r`` is stored, pending
     - yes
     - 1
   * - corrected at ``r``, stale patch
     - replaced by ``r``, pending (failed bit cleared)
     - yes
     - 1
   * - second upset
     - kept
     - yes, except on a verify read
     - 2
   * - uncorrectable
     - kept, never stored new
     - no
     - 2

A push is made if any codeword wants one and the entry is not queued, or, on a scrub return, if the entry is queued
with a pass bit other than the return's. An accepted push sets the queued bit and the pass bit to the current scrub
pass. A refused push (full queue) is counted. For a word not yet queued it leaves the queued bit clear, so the next
read of the word pushes again. A refused scrub re-push leaves the queued bit set with the old pass bit, so the scrub of
the next pass tries again.

A codeword whose severity is above its log level starts a new condition: its bit is set in the event mask and its
log level is raised to the severity. A return with an error in some codeword and no new condition is counted as a
repeat.

A return that needs an entry (a patch to store, or a new condition to record) and finds no hit allocates the lowest
free way. With no free way, nothing is stored, and the return counts as a shadow set full event, logged as the
interface document's Error log section states.

A few cases follow from these rules and are stated here so that the RTL, the reference model and the testbench
agree. A return that finds a full set makes no push, because no entry can hold the queued bit. The scrub re-push of a
word queued in an earlier pass needs no other reason to push. A verify return makes no push for a codeword that it
decodes with a patch, so a stuck bit is not repaired again and again. The log entry carries the raw syndrome of the
lowest codeword in its mask.

Verify returns are decided as above with the queued bit taken as 0 (the repair round is over). In addition, a
codeword with a pending patch whose verify read is corrected by the patch, or by the patch and a second bit, gets its
failed bit set and is added to the event mask, and the event ``verify failed`` is logged. A verify read with no such
codeword counts as repaired, also when it needs failed patches. In both cases the hazard entry is freed. A codeword
that a verify read corrects at ``r`` stores ``r`` as a pending patch and pushes the word, as on any other return.
Unless the word changes in between, the verify read of that next round either reads the codeword clean or marks the
new patch failed, and the repair ends.

A repair read return stores its corrected 288 bits into its hazard entry. Each corrected codeword is the raw
codeword with the patch bit and the decoded bit flipped, so its check bits stay those of the stored word, not a fresh
encoding. An uncorrectable codeword is stored exactly as read. No patch is ever stored for an uncorrectable
codeword, so the word stays poisoned until a live update rewrites it.

Stale patches
~~~~~~~~~~~~~

A live update writes fresh codewords, so a pending patch of its word no longer names a wrong bit. Settling the
word's entry at the update would need a bank read and write, and the bank read port serves a return in every cycle
of the sustained workload. A read returns the data from before the update when the controller took it first, and
reads can return in any order, while a live read's tag has room only for the reset epoch, not for its age. The
read-check therefore decides each return against the updates of its own word from three pieces of state, all
cleared by the core reset.

* Outstanding reads. A 5-bit count of the reads that the controller has taken and that have not returned, for
  each of 32 buckets of four sets (``addr[4:0]``). The request stage registers each take (``mcN_req_valid`` and
  ``mcN_req_ready``) and the count rises in the next cycle. A return lowers it in C0, unless its tag holds the
  other reset epoch: that read was taken before the core reset, whose count the reset cleared. A count of 31 stays
  there until the reset, so that it never counts too few, and its bucket's records then stay open. A count for each
  of the 128 sets would cost about 6,000 more cells a channel, where the buckets only keep a record open a few
  cycles longer under load.
* Records. Eight entries of a word address and an open bit. A live update that the controller takes records its
  word, or renews the word's record. The record is open while its bucket's count is above zero, since a read of
  the word taken before the update may still return, and closes when the count first reaches zero. A closed record
  means that every later return of the word is newer than the update. No record is made while the bucket has no
  read outstanding and the set has no return in the read-check and no pending patch.
* Set flags. A marked flag for each set, with an open flag for each bucket, takes an update that finds all eight
  records in use. A pending flag for each set, written from each return's decision one cycle after it, says
  whether any way of the set holds a pending patch.

In C0 a return compares its address with the eight records and reads its bucket's count and its set's flags. A repair
or verify return also reads the updated bit of its hazard entry, which a live update of the entry's word picked after
the entry's repair or verify read sets, and which that read's pick clears. Picks reach the controller in order, so a
return whose bit is clear holds the word's current data. An update taken in the return's cycle or the next one, seen
in C0 or C1, makes it older than that update. Cycle 3 then places the return in one of five classes and decides a
codeword with a pending patch accordingly:

.. list-table::
   :header-rows: 1

   * - Class
     - When
     - Decision
   * - early
     - A read taken before the core reset (the other epoch)
     - Without the patch. The return writes no entry, pushes nothing and leaves the pending flags as they are. It is
       answered and logged as usual.
   * - older, first update
     - Older than an update of a word that had no record and an unmarked set
     - With the patch, since the read holds the data that the patch was taken from
   * - maybe older
     - Older than an update of a recorded word, or an open record or mark, for a return that is not current
     - Without the patch. A patch equal to ``r`` is decided at ``r`` and stored again as a new patch. The record
       stays, so what the return stores is stale for the next newer read.
   * - current
     - A repair or verify return with its updated bit clear, not older
     - As newer, but an open record or mark stays open, since older live reads may still return.
   * - newer
     - A closed record or mark
     - Without the patch, which is cleared, except that a patch equal to ``r`` names the decoder's own bit and is kept
       as corrected by the patch, so a verify read of a stuck bit still marks it failed. The record ends.

The decisions reuse the corrupt entry's choices without a patch, so only the second-upset row and a patch equal to
``r`` change. Failed patches are applied as before. A newer return ends its word's record in cycle 3, and a newer
return after which no other way of its set holds a pending patch ends the set's mark, unless an update marked the
set again after the return's C0. An update taken in the same cycle keeps the record. The younger returns in C0 and
C1 take the end with the forwarded entry. A closed record also ends once its set's pending flag falls and no return
of the set is left in the read-check.

A closed record is settled without waiting for a read of its word. In a cycle in which ``mcN_rd_valid`` is low, C0
loads the address of the lowest closed record instead of a return, flagged as a settle, and C1 loads zero raw
syndromes for it. Cycle 3 decides it as a clean newer read that keeps the levels: the word's pending patches are
cleared, failed patches, levels and the queued bit stay, and the record ends. A settle sends no response, no event,
no push and no hazard fill. It writes only if its record is still closed and valid in cycle 3, so a record renewed
or ended on the way is left alone. One settle is in the pipeline at a time, and a return always takes C0 first.

The counts, records and flags cost about 650 flops and 3,500 other cells a channel. Besides an updated word's own
reads, only the words of a marked set lose the correction of a second upset through a pending patch, which is then
reported poisoned. A set is marked only when eight records are in use, either open, or closed and waiting for a
cycle without a return, as in a burst in which the controller returns a read in every cycle.

The mark cannot be narrowed to the updated word with this state. At a return, a word without a record cannot be
told from the other words of its set, so an update left unrecorded would let a stale patch of that word turn two
new upsets into a wrong correction, which the bench's ``test=full`` catches (run R20). Telling the words apart at
the update would take a copy of the tag of every shadow way in flops (512 ways of 13 bits, about 6,700 flops a
channel), and holding updates back while the records are in use would take the live stream below one request a
cycle.

Forwarding
~~~~~~~~~~

The shadow write of a return takes effect at the end of its cycle 4, and the banks are read at the end of cycle 1. A
return one, two or three cycles younger in the same set would therefore miss it. In cycle 2 the younger return takes
each way from the youngest older write to that way of its set instead of from the bank, so two older writes to
different ways of one set are both seen: from the decision of the return in cycle
3 (one ahead), from the C3 write register (two ahead), or from a register that holds the write of the previous cycle
(three ahead). A forwarded way skips the parity check. The path from the C2 register through the decision into the
younger return's choice is the longest of the forwarding paths, and is timed. To keep it short, the shadow
classifies the patch of each source (the bank word of each way and the three writes) against the younger return's
raw syndromes before the forward mux, so the late forward select passes through the mux of the classes alone.

The C3 write register loads with every forwarded entry, and a flag beside it marks the entries that are written. Only
a changed entry is written to its bank, but the compare of the new entry with the old comes late in cycle 3, and the
write register's clock gate takes its clock from early in the tree, so the gate is enabled by the forward and the
compare only sets the flag.

Shadow clear
~~~~~~~~~~~~

After the core reset ends, ``sre_shadow`` writes 0 into set 0 to 127 of all four banks, one set per cycle. The reset
epoch bit toggles in the first cycle of the clear. Until the clear ends, ``lkN_req_ready`` stays 0 and returns are
dropped. The epoch register has no reset, so it keeps its value across the reset.

Error log
~~~~~~~~~

The read-check sends at most one event per return to ``sre_errlog``, with the entry already built. Events wait in an
8-entry FIFO. The log memory is single port. An APB read of the log, requested by ``sre_regs``, gets the port in the
core cycle after it is asked for, and the FIFO writes in all other cycles. A queue word check event of the repair
queue waits in a holding register for a cycle in which the read-check sends no event and the FIFO has room. An event
that finds the FIFO full, or a queue word check event that arrives while the previous one still waits, is counted in
``CNT_LOG_LOST`` and sets the lost bit of ``IRQ_STATUS``.

Registers and APB
-----------------

``sre_apb`` runs on ``apb_clk`` and turns each access into a four-phase request and acknowledge with ``sre_regs`` on
``core_clk``. The request carries the address, direction and write data, held stable while the request is high. Each
side synchronizes the other's level through ``sre_sync2``. The core side acts on the rising edge of the synchronized
request, holds the read data with its acknowledge, and drops the acknowledge when the request falls.

The core reset state crosses into the APB domain as a four-phase handshake of its own. ``sre_regs`` sets
``core_in_reset`` in the internal reset and clears it after the reset once the APB side's view of it
(``core_reset_sync``), synchronized back, is set, so no reset is lost in a pulse too short for ``apb_clk``. ``sre_apb``
ends an access at once with ``apb_pslverr`` while its view is set, and abandons a request that waits when it becomes
set. ``sre_regs`` holds its record of the last request level at 1 from the internal reset until the view it sees has
cleared, so it never takes a request that the APB side may still abandon, and a request still high then is never
taken as new. ``sre_apb`` starts a request only when its view has been clear on two edges in a row, because a core
reset that closely follows another can clear the view for a single cycle. The view is set by the third ``apb_clk``
edge after the internal reset begins, so accesses sampled from the fourth end at once. It clears by the fourth edge
after the internal reset ends, so accesses sampled from the fifth are served.

After its own reset, ``sre_apb`` waits 4 cycles and then until the synchronized acknowledge is 0 before it takes an
access.

Clocks and resets
-----------------

``core_clk`` clocks both channels, the pass-through, ``sre_regs`` and the core side of the handshake. ``apb_clk``
clocks ``sre_apb`` only. Every crossing is a ``sre_sync2`` or data held stable and qualified by one, bounded by
``set_max_delay`` of 0.9 ns. The core reset reaches the APB domain only through the handshake of ``core_in_reset``
and ``core_reset_sync`` (see Registers and APB), which refuses APB accesses from the fourth ``apb_clk`` edge after the
internal reset begins and serves them again from the fifth edge after it ends. Section Resets of the interface
document gives the accesses in between.

Each reset passes through ``sre_reset_sync``: two flops with asynchronous clear (asynchronous assertion, synchronous
release), then two flops with no reset, whose output is the synchronous reset of the domain. The extra flops make the
assertion synchronous as well, so no register samples a reset that changes inside its setup window. While
``test_mode`` is high, the port drives the synchronous reset directly. The four asynchronous-clear flops are the only
ones that do not map to a scan flop.

Every register that drives a control output has the synchronous reset, so no control output is unknown after reset.
This includes the registers that load only with a transfer: ``lkN_rsp_corrected`` and ``lkN_rsp_poisoned`` load with
a response and ``mcN_req_write`` loads with a request, and all three are 0 until then.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``sre_clock_gate``, with the test enable on ``scan_en``. In the
``shift`` mode both clocks run at 10 ns, and 17 chains (16 on ``core_clk``, 1 on ``apb_clk``) are stitched by location
after global placement. No chain mixes clocks, and none ends on a synchronizer's first stage.

Budgets
-------

The RTL is pipelined for 909 ps, so the base clock of 938 ps keeps about 29 ps for the ECO. Setup uncertainty is 3%
(28 ps at 938 ps) and OCV derates are 5%. At SS a flop's clock-to-output and setup take about 80 ps, which leaves
about 750 ps of logic and wire between registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - Shadow bank read, tag compare, patched syndrome classes, way select, choice (cycle 2)
     - 240 ps macro clock-to-output with 10% derate, about 430 ps of logic
   * - Shadow bank read, parity check, corrupt-entry flags (cycle 2)
     - 240 ps macro clock-to-output with 10% derate, about 410 ps of logic
   * - Forwarding from the C2 register through the older decision into the younger choice
     - about 640 ps
   * - Hazard codeword mux and pick into the output register
     - about 300 ps, plus the wire from the west-middle to the east strip
   * - Pass-through stage to stage (about 180 um)
     - about 150 ps buffered

The port budgets at 1,066 MHz leave 555 ps for controller ports, 460 ps for lookup ports and 410 ps for the
pass-through, so port registers stand within 20 um of their pins.

Size
~~~~

The requirements estimate about 47,000 placed cells. At ``HAZARD_DEPTH`` 4, the smallest depth that they accept, the
design synthesizes to 63,353 cells and is placed at 70,352 (run R17), so 70,400 placed cells is the planned size.
About 8,800 of the synthesized cells are the read-check's stale-patch state (bucket counts, word records and set
flags), which decides each return against the updates of its own word. Without it the design synthesized to 54,513
cells and placed at 61,846 (run R16), and up to run R3 it placed at about 57,000 (56,845 in R1, 56,974 in R3). About
7,000 cells are added between synthesis and the end of placement (scan muxes do not add cells, since each flop is
swapped for its scan twin, but port and repair buffers, taps and the tie cells do), and the clock tree, hold buffers
and the routed repair bring the final layout to 75,674. The design holds exactly the specified function at that
size: no logic is added to reach an estimate or removed to meet one.

The table gives each unit's cells from ``make size-by-unit``, which synthesizes the RTL as the flow does but keeps
the hierarchy. The units then add up to 63,386 cells, against 63,353 for the flat synthesis of the same RTL, because
flat synthesis shares logic across unit boundaries. Every flop is mapped to ``DFFHQNx1``, whose only output is
inverted, so most flops come with an inverter that the flat synthesis can fold into the logic it drives.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Flops each
     - Other cells each
     - Main content
   * - ``sre_request``
     - 2
     - 1,573
     - 5,700
     - Skid (578 flops), encoder of four codewords, encode stage, pick, spare and output register (about 640 flops)
   * - ``sre_readcheck``
     - 2
     - 2,457
     - 10,304
     - Stages C0 to C3 with 288-bit data each, raw and patched syndromes, four decoders and correctors, read counts
       and mark-open flags of 32 buckets, 8 word records, and a marked and a pending flag per set
   * - ``sre_hazard``
     - 2
     - 1,272
     - 1,189
     - Four entries of 288 data and 20 address bits, write-data and verify-address muxes, address compare
   * - ``sre_shadow``
     - 2
     - 150
     - 3,490
     - Tag compare of four ways, hit select, entry update, forwarding of writes in flight, clear counter
   * - ``sre_errlog``
     - 2
     - 600
     - 927
     - Eight-entry write FIFO of 64-bit entries, log pointer and counters
   * - ``sre_repair_queue``
     - 2
     - 90
     - 553
     - Queue pointers, check bits of each queue word
   * - ``sre_scrub``
     - 2
     - 59
     - 347
     - Address counter and interval
   * - ``sre_passthru``
     - 1
     - 1,026
     - 1,028
     - Two stages of 513 flops and their output inverters
   * - ``sre_regs``, ``sre_apb``, synchronizers
     - 1
     - 773
     - 3,085
     - Control and status registers, counters, log window, handshake
   * - Clock gates, macros
     -
     -
     - 54
     - 42 clock gates (21 per channel), 12 macros
   * - Total
     -
     - 14,201
     - 49,185
     -

The datapath logic inside these units is dominated by a few structures, estimated from the H-matrix and the data
widths rather than counted, in two-input gate equivalents:

.. list-table::
   :header-rows: 1

   * - Structure
     - Per channel
     - Estimate
   * - Encoders (``sre_request``)
     - 4 codewords x 8 rows of 26 data bits
     - about 800 XOR2
   * - Decoders (``sre_readcheck``)
     - 4 x (8 syndrome rows of 27 bits, 72-column match, 64 correcting XORs)
     - about 1,900
   * - Hazard window (``sre_hazard``)
     - 288-bit 4-to-1 write-data mux, 20-bit compares of 4 entries
     - about 1,000
   * - Request muxes (``sre_request``)
     - 288-bit skid, pick, spare and output selection
     - about 1,200

Compared with the first estimate of 11,500 flops and 31,000 other cells, the flop count is 23% higher, mostly the
pass-through (1,026 flops), the 288-bit pipeline stages of the return path and the stale-patch state, and the other
cells are 59% higher, mostly the flop output inverters, the muxes of the request and hazard paths, and the counts,
records and set flags of the read-check (about 4,400 cells a channel).

Floorplan
---------

Channel 0 occupies the south half and channel 1 the north half. Lookup pins are on the west edge and controller pins
on the east edge of each half, so each datapath runs west to east and back. The request and response registers stand
along the west edge, the encoder and hazard storage in the west-middle, the read-check stages in the middle and the
controller registers in a strip along the east edge. Per channel, the four shadow banks stand in one row, in R0 with
their pins facing west, east of the middle, and the repair queue and the error log in a second row beside them.
Every pin face opens onto a cell channel at least 10 um wide. The pass-through pins take the middle 80 um of the south
and north edges in the same bit order. APB and scan pins take the ends of the north edge, and ``core_clk`` enters at
the middle of the east edge.

The outline is sized from the synthesis of the frozen RTL: synthesized standard-cell area with scan flops, plus macro
area, divided by the starting utilization of 54%, with height 1.4 times width. The figures of each synthesis are
recorded in the run records.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0a6144e. From then on every RTL change needs a reason from a report, a review or a
failing test, written in its commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Read-return latency
     - 5 cycles
   * - ``HAZARD_DEPTH``
     - 4
   * - Synthesized standard cells
     - 7,592.6 um2, of which 12,803 flops, plus 933.3 um2 as scan flops
   * - Macros
     - 4,119.8 um2
   * - Die
     - 133.056 um wide, 186.300 um high (height 1.4002 times width)
   * - Core
     - 128.736 by 181.980 um, with a 2.16 um margin, at 54.0% starting utilization

Spare cells
~~~~~~~~~~~

The fix revision carries groups of spare cells, so that a later change of the 1,100 MHz stepping can be made in
metal only. Release 1.0's revisions have none. Each group holds the cells below, each of the LVT master of its
function that the design uses most, and one ``TIELOx1`` that ties every input of the group low.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - In a group
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - Inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
   * - AOI22
     - ``AOI22x1_ASAP7_75t_L``
     - 1
   * - OAI22
     - ``OAI22x1_ASAP7_75t_L``
     - 1
   * - XOR2
     - ``XOR2x2_ASAP7_75t_L``
     - 1
   * - Buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - Scan flip-flop
     - ``SDFHx1_ASAP7_75t_L`` (the scan swap's twin of ``DFFHQNx1``)
     - 2
   * - Tie cell
     - ``TIELOx1_ASAP7_75t_L``
     - 1

The groups stand on a grid over the core. Along each side the core is split into the whole number of grid cells
nearest to a 20 um pitch: 128.736 / 20 gives 6 columns of 21.456 um, and 181.980 / 20 gives 9 rows of 20.220 um.
A group stands at the middle of each grid cell, so on a full grid no point of the core is more than half a pitch
from a group along each axis, which is (21.456 + 20.220) / 2 = 20.8 um Manhattan, the core edges included.
Fourteen of the 54 points fall on a shadow bank, a repair queue, an error log or the halo around one. Those groups
take the free sites nearest to their point, along the macro's edge, so the cell channels beside the macros are
served as well, and a cell there can be somewhat farther from its group than the full-grid bound. The
specification's reach is about 25 um, which leaves about 4 um for that. The own check ``spare_cells`` measures the
reach on the final layout: 21.92 um in run F2.

The 54 groups hold 702 cells with their tie cells, 1.07% of the instances. A pitch of 18.4 um (7 by 10 points) with
the points on macros dropped was tried first: it gave 54 groups too, but the channel between the third and fourth
shadow bank of each half lost both of its neighbouring groups, and 1,020 cells there lay up to 36.3 um from a group.

Power grid
----------

The block is fed over its M9 pins, which are the grid's own M9 straps. VDD and VSS each have a pair of M9 and M8
straps every 10.8 um (1.6 um wide), M7 straps every 10.8 um and an M5 and M6 mesh every 5.4 um. The cell rails on
M1 and M2 join the M5 straps by stacked vias. M8 and M9 carry power only, so their density costs no signal track.

Over each macro the core mesh is replaced by the macro's own straps: M5 pairs every 2.16 um across the macro's M4
supply bars, M6 at the core pitch, and M7 pairs every 4.18 um that run up to the M8 straps. Every M5 strap lies
inside the span of the bars, so that each crossing takes a via, and every macro has its own M7 straps, so that its
current reaches M8 over its own box. The straps are placed by a macro grid that finds the macros by their masters.

Limit and loads
~~~~~~~~~~~~~~~

The static drop must stay within 2% of 0.7 V (14 mV) on each rail. The sign-off's analysis loads every macro with
its Liberty power at the workload, 5.86 mW for a fakeregfile (8.37 mA) and 3.00 mW for the error log (4.28 mA), and
uses the sheet and cut resistances of the kit. You should aim for at most 1.6% in your own estimate, because the
estimate on a placed database sees no clock tree or repair buffers.

A repair queue (fakeregfile_64x64) is the worst load. It draws as much as a shadow bank from 18 VDD bars at
1.536 um pitch, where a bank has 44 at 0.768 um, so each of its bars carries 0.47 mA against 0.19 mA. The analysis
injects a macro's current at the middle of each bar.

Resistance of the path
~~~~~~~~~~~~~~~~~~~~~~

The table gives each element of the path from a macro's bar to an M9 pin with the kit's values, and the drop that a
repair queue sees there, estimated by hand for the former grid and for the present one. The former grid had one
core M5 strap pair across each macro (5.4 um pitch), so every bar had a single via, and one M5 strap had to carry
the whole macro into five M6 crossings.

.. list-table::
   :header-rows: 1

   * - Element
     - Resistance
     - Former grid
     - Present grid
   * - M4 bar (0.096 um)
     - 5.07 ohm/um
     - 0.88 um to one strap
     - 0.8 to 3.5 um to four straps
   * - V4, bar to M5 (2 cuts)
     - 5.9 ohm
     - 4.8 mV
     - 1.7 mV (with the bar)
   * - M5 strap (0.12 um)
     - 3.86 ohm/um
     - 4.3 mV
     - 1.1 mV
   * - V5, M5 to M6 (2 bar cuts)
     - 5.9 ohm
     - 9.9 mV (5 vias)
     - 2.5 mV (20 vias)
   * - M6 strap (0.288 um) and V6 (28 cuts)
     - 1.32 ohm/um, 0.29 ohm
     - 2 to 4 mV
     - about 1 mV
   * - M7 strap (0.544 um) and V7 (147 cuts)
     - 0.74 ohm/um, 0.056 ohm
     - 1 to 2 mV
     - 1.3 mV
   * - M8 and M9 straps (1.6 um) and V8 (196 cuts)
     - 0.25 ohm/um, 0.032 ohm
     - 2 to 3 mV
     - 1.5 mV

For the former grid the hand estimate gives about 25 mV, and the analysis read 17.9 mV, because part of the current
spreads to neighbouring straps. The estimate shows where the drop came from: about three quarters of it lay between
the bars and the M6 straps, in the single via of each bar and the five M5 to M6 vias under each macro. Four M5 pairs
across each macro give each bar four vias and the macro 20 M5 to M6 vias, which removes most of that part. Doubling
the M8 and M9 straps halves the run along M7 and M8 to a feed point, which also lowers the drop in the logic.

Estimate and calibration
~~~~~~~~~~~~~~~~~~~~~~~~

You can estimate the drop on a placed database with ``analyze_power_grid``, feeding each net over its M9 pins, with
each cell at its power from the sign-off's power table where the name matches and each macro at its Liberty power.
On R1's final database with the sign-off's loads this estimate read 3.26% on VDD, exactly the sign-off's figure, so
the analysis is the same. The estimate on a placed database reads about 0.05 points below the final one, because
the placed database lacks about 8 mW of clock tree and buffers.

.. list-table::
   :header-rows: 1

   * - Database and grid
     - Loads
     - VDD
     - VSS
   * - R1 final, former grid
     - Liberty plus 3 mW a shadow bank and 1.5 mW for each other macro
     - 3.26%
     - 3.32% (sign-off)
   * - R1 final, former grid
     - Liberty
     - 2.60%
     - 2.65%
   * - placed, former grid
     - Liberty
     - 2.55%
     - 2.60%
   * - placed, present grid
     - Liberty
     - 0.97%
     - 0.96%

The worst point is still a repair queue (6.8 mV), then a shadow bank of the same half (4.5 mV) and the logic
(2.5 mV on VDD, 3.5 mV on VSS). With M6 pairs every 2.7 um over the macros as well, the estimate read 0.72% and
0.71%, but that costs half the M6 tracks over the macros, so the core pitch is kept there.
