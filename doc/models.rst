========================
Ordering protocol models
========================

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
the retire requester, the completion buffer, the descriptor FIFO and the
power-loss sequencer, with the front end and the back end around them. A
commit decides in one step. A retire probe or a completion is first issued to
the retire requester and decides in a later step, so commits can decide in
between, as they can between a grant and edge 6. Port transfers, the ring
append and each step of the power-loss sequence are separate steps too.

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
     - 4 entries
     - Short when no entry is free
   * - Commit queue
     - 2
     - The skid buffer
   * - Retire requester
     - 1
     - One probe or completion between issue and decision
   * - Completion buffer
     - 1
     -
   * - Descriptor FIFO
     - 2
     -

A read is a single lookup, taken at any point between its request and its
response, so the number of read ports does not matter here. The front end
commits any page with any free slot and retries every FULL. A slot is free when
no VALID way, queued commit, retry, undelivered FLUSH or FLUSH without an
accepted completion refers to it. This lets the front end reuse a slot at the
same location, which gives the early flush and the double dump of DR-14 in the
design review. Each page has at most one commit outstanding, a retry included.
This is a limit of the model's front end, not of the block, which takes several
commits of one page in acceptance order.
The back end takes descriptors when it likes and completes flushes in any
order. One ring word can turn uncorrectable at any time, and a power loss can
come at any time.

There are two start states. In the first the retire probe may run whenever the
ring is not empty, which covers every threshold, and power may fail. In the
second the probe is disabled, so only a FULL or a short ring starts it, power
does not fail, and the front end sends nothing but the retry while a FULL is
outstanding. The second exists for DR-27, because a power loss or another
commit that fills the ring would end the retries by itself.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - No two ways hold the same page.
   * - Data
     - A hit returns the slot of the newest committed copy of the page. A miss
       is allowed only for a page never committed or whose newest copy has
       been reported programmed on the completion port.
   * - Order
     - At DUMP_END every VALID way has been dumped, and every page that a read
       found VALID after the power loss has been dumped or flushed with that
       slot. No FLUSH follows a DUMP, no DUMP comes without a power loss, and
       nothing follows DUMP_END. Before the dump, every VALID way has a ring
       entry, or a bad ring word or the sweep flag accounts for it.
   * - Ring room
     - Appended and reserved entries never exceed the ring, and every append
       finds an entry.
   * - Deadlock
     - In the first start state, the end of a dump can be reached from every
       state after a power loss, which needs every accepted commit answered.
       In the second, a state with no commit queued and no FULL waiting for a
       retry can be reached from every state.

The deadlock check is the checker's liveness property, which asks that the goal
can be reached from every state. It finds traps, but it does not force any
requester to be fair. Covers confirm that the model reaches FULL, an early
flush, a double dump, an ERROR descriptor and a dump with a sweep.

The message model leaves out a second bucket, uncorrectable bucket ways, more
than one bad ring word in a run, and resets. The retire requester and the
completion buffer have one entry each, where the RTL has two. The threshold and
the FIFO room rule appear only as "the probe may run".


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
request that decides after it must see the bit set. A request that misses an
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
     - Short when no entry is free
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
     - In STREAM a commit in the skid buffer can always still be granted. After
       a power loss the buffer, the window and the pipeline can always empty
       while reads go on (DR-5).

The pipeline model leaves out the bucket data, the second bucket (so the row
compare of forwarding and window is left to the testbench), ECC, the descriptor
FIFO and its room rule, which the message model has, and more than one bank.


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
     - 4,343,919
     - 27,581,322
     - 150
     - Pass
   * - ``wcu_pipeline``
     - 2,571,318
     - 16,094,650
     - 68
     - Pass

Most of the message model's time goes to the liveness proof. With a ring of
three entries it ran in 42 s, but one reservation then makes the ring short,
which starts the probe and hides the case of DR-27, so we kept four.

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
   * - No commit hold while a completion waits
     - Data (message)
     - See the first finding below.
   * - Same, with completions issued ahead of probes instead
     - Data (message)
     - A probe already in flight for an older ring entry of the same slot
       flushes the recommitted page, and the old completion then empties it.
   * - FLUSH empties the way at once
     - Data (message)
     - A read misses a page whose FLUSH is still queued (DR-24).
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
     - The bucket holds two VALID pages, their ring entries do not make the
       ring short, and the third page gets FULL on every retry (DR-27).


Findings
========

The message model found that a completion can empty a page that has been
committed again with the same slot. Commit (A, s1) is flushed, so A is FLUSHING
with s1. The back end programs it, and the completion (A, s1) is accepted but
waits. The front end may now reuse s1, and commits (A, s1) again, which returns
the way to VALID. A probe of the new ring entry flushes it again. Then the
waiting completion is applied. It matches page, slot and FLUSHING, so it empties
the way while the second FLUSH is still queued, and a read of A misses. A
completion cannot tell two flushes of one page and slot apart. Issuing
completions ahead of later probes is not enough, because a probe of an older
ring entry with the same slot and way may already be in flight. The model
passes with this rule: a commit does not decide while a completion waits. In
the RTL the arbiter grants no commit to a bank while a completion for that bank
waits in the retire requester, so every completion decides before any commit
accepted after it. The front end may reuse a slot once the block has accepted
its completion.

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
on that path. The RTL's margin of 16 covers this.

While writing the models we also fixed these points, which the testbench
follows: the slot reuse rule given above, completions in any order, a FULL run that also counts an append still
buffered, a probe that pops the ring head when it is issued, and completions
that take a credit like any retire request.
