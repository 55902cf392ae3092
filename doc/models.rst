======================
Ordering protocol models
======================

Two Murphi models check the ordering and replay rules of the block: which slot
is newest for a page, what the flush and the power-loss dump send to the back
end, and that reads agree with the dump. The message model follows the protocol
one transaction at a time. The pipeline model follows one bank clock by clock,
with the stage numbers, write buffer, credits and window of the specification.
Both are kept at the smallest size at which requests collide.

``make model`` runs both. It needs ``rumur`` (Debian package ``rumur``) and a C
compiler, installs nothing, and writes into ``$BUILD_DIR`` (``build/model`` by
default). Each model is translated to C, compiled with ``-O2 -mcx16`` and run
on two threads. The run fails on a failed property, a deadlock, a cover that is
never reached, or a model still running after five minutes.


Message model
=============

The model holds the table, the ring, the commit queue, the ring append buffer,
the descriptor FIFO, the completion queue and the power-loss sequencer, with the
front end and the back end around them. A commit decision, a retire probe and a
completion each act on the table in one step. Port transfers, the ring append
and each step of the power-loss sequence are separate steps, so any of them can
come between the others.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Item
     - Size
     - Note
   * - Pages
     - 3
     - All hash to one bucket, so FULL occurs
   * - Ways
     - 2
     - Way 0 is filled first
   * - Slots
     - 3
     - Pages and slots are symmetric, which the checker exploits
   * - Ring
     - 3 entries
     - Enough for an old entry, a newer one and a reused slot
   * - Commit queue
     - 2
     - The skid buffer
   * - Descriptor FIFO
     - 2
     -
   * - Completion queue
     - 1
     -
   * - Read ports
     - 1
     - Stands for both ports

The front end commits any page with any free slot and retries every FULL. A
slot is free when no VALID way, queued commit, retry, undelivered FLUSH or
FLUSH without an accepted completion refers to it. This lets the front end reuse
a slot at the same location, which gives the early flush and the double dump of
the design review (DR-14). Each page has at most one commit outstanding, a retry
included. The back end takes descriptors when it likes and completes flushes in
any order. One ring word can turn uncorrectable at any time, and a power loss
can come at any time.

There are two start states. In the first the retire probe may run whenever the
ring is not empty, which covers every threshold, and power may fail. In the
second the probe is disabled, so only a FULL or a short ring starts it, and
power does not fail. The second exists for the FULL retries, because a power
loss would end them on its own.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - No two ways hold the same page.
   * - Data
     - A read returns the slot (or miss) that the table held when the read was
       accepted, or one written by a commit or completion accepted before the
       read was answered.
   * - Order
     - At DUMP_END every VALID way has been dumped, and every page that a read
       answered after the power loss as a VALID hit has been dumped with that
       slot. No FLUSH follows a DUMP, no DUMP comes without a power loss, and
       nothing follows DUMP_END. Before the dump, every VALID way has a ring
       entry, or a bad ring word or the sweep flag accounts for it.
   * - Ring room
     - Appended and reserved entries never exceed the ring, and every append
       finds an entry.
   * - Deadlock
     - From every state with power loss allowed, a state after DUMP_END can be
       reached, which needs every accepted commit answered. From every state
       of the second start, a state can be reached with no commit queued and no
       FULL waiting for a retry.

The deadlock check is the checker's liveness property, which asks that the goal
can be reached from every state. It finds traps, but it does not force any
requester to be fair. Covers confirm that the model reaches FULL, an early
flush, a double dump, an ERROR descriptor and a dump with a sweep.

The message model leaves out the second read port, which at this level shares
only the table and multiplied the states by about six, pushing the run past five
minutes. A four-entry ring ran past five minutes too. It has no second bucket,
no uncorrectable bucket way, only one bad ring word per run, and no reset. The
threshold and the FIFO room rule appear only as "the probe may run".


Pipeline model
==============

The model takes one rule per clock edge. It holds the stage registers from the
grant (edge 1) to the corrected entries (edge 5), the decision at edge 6, the
window of the last four decisions, the write buffer with forwarding into edge 4,
the credits, the round-robin arbiter over the four requesters with forced drains
and power-loss drain priority, the commit port with its skid buffer and
registered ready, and the ring with reservations. Stalls and bypasses are only
those that the specification gives. The arbiter and the ready logic read the
registers as they were before the edge, so a credit cannot be reused in the
cycle it returns.

One bank with one bucket stands for every bank, because banks share no buffer,
credit or window record, and with one bucket every request collides. The bucket
contents are reduced to one bit that tells whether a copy includes a marked
update. Any single write may be the marked one (a rule parameter), and every
request that decides after it must see the bit set. A request that misses any
update granted before it therefore sees the bit clear for some choice of mark.
Whether a commit or retire writes is picked at its decision.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Item
     - Size
     - Note
   * - Write buffer
     - 2 entries
     - Two credits. The credit rule does not depend on the depth.
   * - Window
     - 4 records
     - One decision a cycle on one bank
   * - Ring
     - 4 entries
     - Short below one free entry
   * - Commit margin
     - 3
     - Free entries needed for ready
   * - Skid buffer
     - 2
     -

Three start modes set the environment. In FREE, reads come at will and power
may fail. In STREAM, both read ports request the bank in every cycle and power
does not fail. STREAM_POWER_LOSS is STREAM with a power loss.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Order
     - Every request that decides at edge 6 sees every update granted before it,
       from the SRAM, the buffer or the window (DR-1, DR-2).
   * - Credits
     - The buffer never holds more entries than credits in use, and no update
       enters a full buffer (DR-23).
   * - Ring room
     - A commit is accepted only with a free ring entry, and every append finds
       one (DR-4).
   * - Drain
     - In STREAM a commit in the skid buffer is always granted in the end. After
       a power loss the buffer, the window and the pipeline always empty while
       reads go on (DR-5).

The pipeline model leaves out the bucket data, the second bucket (so the row
compare of forwarding and window is left to the testbench), ECC, the descriptor
FIFO and its room rule, which the message model has, and BANKS above one.


Results
=======

Runs on this machine with two threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``wcu_messages``
     - 3,918,858
     - 16,997,899
     - 105
     - Pass
   * - ``wcu_pipeline``
     - 2,571,318
     - 16,094,650
     - 75
     - Pass

Each property was shown to fail by running a changed copy of a model once. The
copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Change
     - Caught by
     - Counterexample
   * - Window compare skips the decision of the cycle before
     - Order (pipeline)
     - A read granted one cycle after a retire that wrote the bucket returns
       the old bucket (DR-1).
   * - Window of three records
     - Order (pipeline)
     - A read granted four cycles after a commit misses it.
   * - Buffer entry removed when the drain loads the bank request register
     - Order (pipeline)
     - A commit reads the SRAM one edge before the drain writes it, and the
       forwarding compare no longer has the entry (DR-2).
   * - Credit returned when the update enters the buffer
     - Credits (pipeline)
     - A commit and a retire fill the buffer and return their credits, reads
       on both ports take every grant so no drain is forced, and the next
       commit's update finds the buffer full (DR-23).
   * - Commit margin of 2
     - Ring room (pipeline)
     - With two entries free, three commits in consecutive cycles are
       accepted, because ready falls two edges after the count.
   * - No forced drain
     - Drain (pipeline, STREAM)
     - A commit and a completion hold both credits, the reads take every
       grant, and the next commit never gets a credit (DR-5).
   * - No drain priority after a power loss
     - Drain (pipeline, STREAM_POWER_LOSS)
     - Buffered updates with a credit to spare stay in the buffer under the
       read stream.
   * - Probe allowed while a completion is queued
     - Data (message)
     - See the first finding below.
   * - Walk starts before the ring append buffer is empty
     - Order (message)
     - A commit decided just before the power loss is missing from the dump
       (DR-15).
   * - No sweep after a bad ring word
     - Order (message)
     - The page behind the bad word is missing from the dump (DR-25).
   * - Freeze ends before accepted commits decide
     - Order (message)
     - A commit decided during the walk is missing from the dump.
   * - Ready ignores reservations
     - Ring room (message)
     - Two commits are accepted for the last free entry (DR-4).
   * - A commit matches only VALID ways
     - Ownership (message)
     - A commit of a FLUSHING page inserts a second copy in the other way.
   * - FULL does not start the probe
     - Deadlock (message, probe disabled)
     - Two VALID pages fill the bucket, and the third page gets FULL on every
       retry (DR-27).


Findings
========

The first run of the message model failed on data. Commit (A, s0) is flushed,
so A is FLUSHING with s0. Commit (A, s1) replaces it and is flushed too. The
back end finishes the first flush, and its completion (A, s0) is accepted but
waits in the queue. The front end now reuses s0 for A, the commit replaces
s1, and a probe flushes (A, s0) again. Only then is the waiting completion
applied. It matches page, slot and FLUSHING, so it empties the way while the
second flush of s0 is still in the FIFO, and a read of A misses. A completion
cannot tell two flushes of the same page and slot apart. We resolved it by
ordering: the retire requester issues every queued completion before any probe
issued after that completion was accepted, and the front end reuses a slot only
after the block has accepted its completion. The model blocks probes while a
completion is queued.

A read answered during the freeze can return a slot that a commit accepted
before the power loss then replaces, and the dump carries only the newer slot.
The order rule allows it, because the read is ordered before that commit. Only
reads answered after the last commit response of the freeze must agree with the
dump.

A page behind an uncorrectable ring word stays VALID with no ring entry. It is
never flushed, and its way stays taken until the page is committed again. The
dump sweep finds it. Two such pages in one bucket would keep the bucket FULL
for ever, which the model does not reach with one bad word per run.

The commit port takes the ring reservation at the transfer, the ring registers
its room flag from its counters, and the port registers ready from that flag.
Three transfers can therefore follow one count, so ready needs at least three
free entries beyond the reservations, and one more for each further register
on that path. The margin of the RTL is well above this.

While writing the models we also fixed these points, which the testbench
follows: the slot reuse rule and the one outstanding commit per page given
above, completions in any order, a FULL run that also counts an append still
buffered, a probe that pops the ring head when it is issued, and completions
that take a credit like any retire request.
