Adrastea-SRE protocol models
============================

Two Murphi models check the orders in which requests of one channel can meet. The message model
(``model/murphi/messages.m``) follows live, scrub, repair and verify requests through an in-order memory
controller and treats every message that a state does not expect as an error. The cycle model
(``model/murphi/cycle.m``) follows the request stage, the hazard window, the shadow set and the read-check one
core cycle at a time, with the tables, stalls and bypasses that the plan gives and no others. Both are checked
with Rumur, an explicit-state checker for the Murphi language.

Running the models
------------------

The models run outside CI. Install the checker once with ``apt-get install -y rumur``, then run:

.. code-block:: sh

   make model BUILD=/var/cache/adrastea/murphi

``make model`` checks both models and then runs every case ``tests/cases/murphi_*.case``, each of which must
fail. The targets ``model-messages``, ``model-cycle`` and ``model-cases`` run one part. Each verifier is generated
with 4 threads (``MODEL_THREADS``), compiled with ``-O2 -mcx16`` and stopped after 300 s (``MODEL_TIME_LIMIT``).
A run that reaches the limit or crashes fails, and so does a missing ``rumur``. Logs and counterexample traces are
written to ``$(BUILD)/model``. The whole of ``make model`` took 9 minutes 40 seconds.

A counterexample is printed as a list of rule firings, each with the state variables that changed. In the cycle
model every firing of the rule ``cycle`` is one core clock edge, and its parameters are the inputs of that cycle:
the lookup request (``op``, ``a``), ``mcN_req_ready`` (``ready``) and the return presented (``deliver``, ``s``).

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Message model
     - Cycle model
   * - Ownership
     - A current repair or verify return is taken only by the entry that waits for it, for its address. A waiting
       entry has exactly one current return. A late return of an earlier epoch is dropped. Any other internal
       return is an error.
     - A return matched in cycle 1 finds its entry in read issued or verify issued for its address. No shadow set
       holds two lines of one word.
   * - Data
     - No repair write overwrites a live update: an entry in data ready without cancel holds the value of the
       word, and the controller executes no repair write over a newer value. No read is corrected at a wrong bit.
     - The same, at the controller port. Every shadow write and push of the read-check equals that of the returns
       handled one at a time in return order, recomputed at cycle 4.
   * - Order
     - Each entry sees its repair return and then its verify return. The controller executes the requests to one
       word in issue order.
     - Live requests leave in the order in which they were taken. No push enters a full repair queue and no pick
       enters a full output register.
   * - Deadlock
     - From every state, once lookups, upsets, resets and queue faults stop, a state is reachable in which the
       queue and the hazard window are empty, no read is outstanding, no word is queued and every patch is
       cleared or failed.
     - From every state, once lookups and upsets stop and the controller takes every request and returns every
       read at once, the same state is reached, with scrub reads still running.

Both models also carry cover properties for the meetings they are built for, for example a live update
picked in the cycle in which the repair read of its word fills the hazard entry, a return that takes forwarded
writes to both ways, or a push held back by the queue level. A cover that is never reached fails the run, so
a cut that hides a meeting is noticed.

Model sizes
-----------

The sizes are the smallest at which the requests collide: two words, two hazard entries, one queue slot,
and two of everything the plan places in front of the controller.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Cycle model
   * - Words
     - 2 (upsets in word 0 only)
     - 2, both in the one shadow set
   * - Shadow
     - one entry per word
     - one set of 2 ways
   * - Hazard entries
     - 2
     - 2
   * - Repair queue
     - 1 word
     - 1 word
   * - Reads outstanding at the controller
     - 2, returned in any order
     - 1
   * - Skid, output register
     - not modelled
     - 2 and 2 entries
   * - Codeword
     - one codeword, one upset position
     - one codeword, one upset position
   * - Environment
     - any number of lookups, updates, upsets, core resets and queue word errors
     - 1 lookup, 1 update and 2 upsets per run, one scrub read in flight at a time
   * - Late returns
     - a read outlives at most one core reset
     - no core reset

Message model
~~~~~~~~~~~~~

Because the controller executes the requests to one word in the order in which it takes them, a request is
executed when it is picked: a read takes its data and a write updates the word. Only the return order is left
free. Any enabled request may issue next, so the model also covers every order that the strict-priority pick
allows. A core reset clears the hazard window, queue and shadow in one step and ages every internal read in
flight. A return that arrives during the reset or the shadow clear is dropped, which leaves the same state as a
read never issued.

Every live update writes the other data value and clears the upset, so a repair write that overwrites an update
always shows.

Cycle model
~~~~~~~~~~~

Each firing of the rule ``cycle`` computes the next value of every register from the registered values, as in
the plan:

* The pick uses the registered free count of the output register, the registered hazard states and cancel
  bits, and the queue head, and picks in the plan's priority.
* A picked live update sets the cancel bit of each entry in read issued or data ready for its word. A repair
  return changes only the state, at the end of its cycle 4.
* The banks take the set at the end of cycle 1, before the shadow write of the same edge. In cycle 2 each way is
  taken from the youngest older write to that way: the decision in cycle 3, the C3 register, or the write of the
  previous cycle.
* The push is decided in cycle 3 from the registered queue level and the push in flight.

Upsets and the end of a scrub interval happen between two clock edges. An upset lands ahead of the controller's
execution in the next cycle.

What the models leave out
-------------------------

Both models hold one codeword with one upset position. Second upsets and uncorrectable codewords were
checked only in a message model run with two positions and no deadlock check, and the codec cases of design
review S1 and S2, which need three positions in one codeword, are left to the reference model and its scenarios.
The error log, the counters, parity errors, ``REPAIR_EN`` and ``SCRUB_EN`` cleared, and full shadow sets are not
modelled. Nor are the updated flags of the shadow sets: with one upset position a stale patch can only name the raw
syndrome's own bit, so it never turns a double upset into a wrong correction. The reference model's tests and the
bench's cases of design review R2 cover them.

Neither model has stuck bits, so a verify read never finds an upset that the repair write could not remove. The
repair of stuck bits, one or two in a codeword, is checked by the reference model and ``test=errors``.

The message model does not repair word 1. With upsets in both words the state count passed 67 million
without an end in 10 minutes. Word 1 still takes lookups, updates and scrub reads, so the scrub pass wraps.
An upset flips a position that holds its written value, in both models.

The cycle model was cut down to fit the time limit. Left out are:

* reads returned out of order (one read outstanding at the controller),
* a full skid, so ``lkN_req_ready`` is never low, because two lookups never fill it,
* core resets, the shadow clear and the epoch (the message model covers late returns),
* queue word check errors,
* more than one scrub read in flight, which stands for a scrub interval longer than a read takes,
* a bubble after a pop of the repair queue, which the plan does not give.

Larger sizes were run without the deadlock check for at most 10 minutes each. The results are in the table
below. Three of these runs found no error but did not finish, so they are a search, not a proof.

Results
-------

Measured with ``make model`` and, for the larger sizes, with the same models and one constant changed, on 4
threads of the shared build machine. The state counts of the cycle model include the quiet states of its
deadlock check.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Message model
     - 2,098,176
     - 55 s
     - no error, every cover reached
   * - Cycle model
     - 3,758,536
     - 114 s
     - no error, every cover reached
   * - Cycle model, 2 reads outstanding, no deadlock check
     - 46.7 million explored
     - stopped at 600 s
     - no error found so far
   * - Cycle model, 2 lookups and 2 updates, no deadlock check
     - 72.4 million explored
     - stopped at 600 s
     - no error found so far
   * - Message model, upsets in both words, no deadlock check
     - 67.2 million explored
     - stopped at 600 s
     - no error found so far
   * - Message model, two upset positions, no deadlock check
     - 45,414,784
     - 482 s
     - no error, every cover reached

Findings
--------

The models found two faults in the plan and the interface as written. Both runs are kept as cases that must
fail.

Late return after two resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset epoch is one bit, so a repair read issued before two core resets returns with the current epoch. If
the entry of its tag index has been allocated for the same word since the second reset, the stale return is
taken as that entry's repair read, and its data is written back. A live update that went between the two reads
is then lost. The trace of ``murphi_messages_two_resets`` is a lookup that queues
word 0, a repair read into entry 0, two core resets with the read still at the controller, a second lookup
that returns after the resets and queues word 0 again, a repair read into entry 0, and the stale return, which
entry 0 takes. With the ownership checks taken out, the model goes on to the data check: a live update issued
between the first repair read and the resets is overwritten by the stale data that entry 0 now holds.

The interface states that the epoch keeps every late return out of later entries. That holds only if the
controller returns or drops every read before the second core reset after its issue. The message model assumes
this (``RESETS_OUTLIVED`` is 1), and the interface needs to state the bound or the epoch needs more bits.

Forwarding of one way
~~~~~~~~~~~~~~~~~~~~~

The plan says that a younger return takes the way from the youngest older write to its set. Read as one way,
this leaves the other way to the bank when two older writes to different ways are in flight. In the trace of
``murphi_cycle_forward_one_way``, the verify return of word 1 frees way 0, the repair return of word 0 follows two
cycles later and writes way 1, and a scrub return of word 1 follows one cycle after that. Its banks were read in
the edge of the verify write, so way 0 must come from the register of the previous write, but the scrub return
takes only way 1, from the decision one ahead of it. It finds word 1's old line, still queued, and writes it
back, so word 1 stays marked queued with nothing in the queue until a scrub pass pushes it again.

The cycle model therefore forwards each way from the youngest older write to that way, and with that reading it
finds no error. The same three returns, handled one at a time, are replayed through the reference model by
``model/tests/test_murphi_cases.py`` from ``tests/cases/murphi_forward_two_ways.scn``, which fixes the shadow
contents that the read-check must leave.

Decisions taken in the models
-----------------------------

* The scrub re-push of a word queued in an earlier pass needs no other reason, as the plan states. A refused
  re-push leaves the queued bit set with the old pass bit, as in the reference model, so the next pass tries
  again.
* A verify read with a second upset beyond a pending patch marks the patch failed and pushes nothing, as the plan
  states. Only the message model has second upsets, and only a run with two upset positions reaches this case.
* ``lkN_req_ready`` is the registered condition that the skid holds fewer than two requests. A request taken in
  cycle ``k`` is in the skid in ``k+1``, in E in ``k+2`` and at the port no earlier than ``k+3``.
* A cancelled entry in data ready moves to verify due in the next cycle. The repair write cannot be picked in
  that cycle, because the pick sees the registered cancel bit.
* The deadlock check of the cycle model uses a controller that takes every request and returns every read at
  once. A controller that stalls for ever is not counted as a deadlock of the block.

Showing that the checks can fail
--------------------------------

Each case runs a model with one constant changed. ``FAULT`` selects a deliberate fault. A case file holds the
model, one ``set:`` line per constant and the text that the failing check must print, for example::

   model: cycle
   set: FAULT 1
   expect: repair write overwrites a live update

A case passes only if the model fails with that text. A case that finds no error, fails on another check, names
a constant that the model does not have, or runs past the limit fails. Counts up to the error vary from run to
run, because 4 threads share the search.

.. list-table::
   :header-rows: 1
   :widths: 30 35 20 15

   * - Case
     - Change
     - Check that failed
     - States, time
   * - ``murphi_cycle_cancel_not_sticky``
     - The repair return writes the cancel bit with the state (design review R1)
     - repair write overwrites a live update
     - 56,557, 0 s
   * - ``murphi_cycle_no_forward_three``
     - No forwarding from the write of the previous cycle
     - read-check differs from returns handled one at a time
     - 3,620, 0 s
   * - ``murphi_cycle_push_in_flight``
     - The push decision leaves out the push in flight
     - push into a full repair queue
     - 31,625, 0 s
   * - ``murphi_cycle_output_order``
     - The output register offers its newest entry first
     - live requests leave out of order
     - 335, 0 s
   * - ``murphi_cycle_cancel_stuck``
     - A cancelled entry stays in data ready
     - deadlock (liveness)
     - 3,541,810, 202 s
   * - ``murphi_cycle_forward_one_way``
     - Forwarding of one way, as the plan reads
     - read-check differs from returns handled one at a time
     - 25,573, 0 s
   * - ``murphi_messages_cancel_dropped``
     - The repair return clears the cancel bit
     - a repair write that can still issue holds the current value
     - 1,368, 0 s
   * - ``murphi_messages_no_epoch``
     - No epoch compare on internal returns
     - return taken by an entry allocated after a core reset
     - 9,713, 0 s
   * - ``murphi_messages_free_at_write``
     - The entry is freed at its repair write (design review R3)
     - a waiting entry has exactly one current return
     - 1,148, 0 s
   * - ``murphi_messages_cancel_stuck``
     - A cancelled entry stays in data ready
     - deadlock (liveness)
     - 1,423,520, 56 s
   * - ``murphi_messages_controller_order``
     - The controller executes a repair write after a later live update
     - repair write overwrites a live update
     - 4,813, 0 s
   * - ``murphi_messages_two_resets``
     - A read outlives two core resets
     - return taken by an entry allocated after a core reset
     - 21,206, 0 s
