=========================
Washita-WCU specification
=========================

Washita-WCU is the write-cache lookup and dump-order unit of the SSD controller.
For each dirty page held in the controller's DRAM write cache, which capacitors
keep alive through a power loss, the block records the DRAM slot of the page's
latest copy. The front end asks it on each host read and tells it on each
commit. The block also passes pages to the flash back end in the order they were
committed, both for routine flushing and for the dump after power is lost, and
what a read returns has to match what the dump writes.

We build it as one flat level, ``wcu``, on ASAP7 at 800 MHz, with about 50,000
standard-cell instances and ten SRAM macros. The ports, the registers and the
outcomes that the testbench checks are specified in the Washita-WCU interface.
The chip owner's notes are in the integration notes, and the review of the plan
is in the design review.


Units
=====

The table maps a logical page number (LPN) to a bucket, which is one row of one
bank and holds two entries (ways). Four requesters share the banks: the two
read-lookup ports, the commit port and the retire requester. The ports hash the
LPN to find the bucket. The retire requester carries retire probes, flush
completions and the probes of the power-loss dump, and takes its bucket from the
ring or from the hash.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``wcu_port_buffer``
     - Skid buffer of two entries on each port, ready driven from a flop
   * - ``wcu_hash``
     - XOR fold of the LPN to bank and row
   * - ``wcu_arbiter``
     - Per bank and cycle, one grant or one drain, round robin among the four
       requesters, plus the credits, the commit hold behind waiting
       completions and the sweep after reset
   * - ``wcu_bank`` (one per bank)
     - Request register in front of the SRAM, six-entry write buffer,
       forwarding to reads
   * - ``wcu_response_crossbar``
     - Eight 128-bit bank outputs to the four paths (rd0, rd1, commit, retire)
   * - ``wcu_bucket_correct`` (four)
     - Decodes both ways with SEC-DED (64,56), corrects single errors and flags
       each way that cannot be corrected
   * - ``wcu_bucket_compare`` (four)
     - Picks the newest window record, compares the ways, gives hit and slot
   * - ``wcu_commit``
     - Window, bucket updates of the commit and retire paths, their encoding and
       write bus, commit response
   * - ``wcu_ring``
     - Ring of commit order over two SRAMs, with head, tail, reservations,
       append and read-ahead buffers and SEC-DED (39,32)
   * - ``wcu_retire``
     - Probe start, completion queue, live check, descriptor FIFO
   * - ``wcu_power_loss``
     - Freeze, drain, walk, sweep and end of the dump
   * - ``wcu_status``
     - Counters, sticky error bits and the injection arm, in the core domain
   * - ``wcu_registers``
     - AXI4-Lite slave on ``clk_reg``
   * - ``wcu_sram_bank``, ``wcu_sram_ring``, ``wcu_clock_gate``, ``wcu_sync``,
       ``wcu_reset_sync``
     - Wrappers for the SRAM macros, the ICG cells and the synchronizers

The parameter ``BANKS`` ranges from 4 to 8. The signed-off build uses 8, hence
the ten macros, and the RTL has to elaborate and pass the testbench with 4 as
well, where the table has half as many buckets.


Memories and word formats
=========================

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 1,404.5
     - One bank, 256 buckets of two ways
   * - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.6
     - 3,387.0
     - Ring entries, even entries in one macro and odd in the other

Eight banks of 256 buckets give the table 2,048 buckets of two ways (4,096
entries), and the two ring macros give 4,096 ring entries.

Both macros are single-port. The address is sampled at the rising clock edge,
read data follow 218 ps later, and all inputs need 50 ps of setup and hold. Only
a typical-corner Liberty exists for them, so figures here that rest on it are
estimates. The bank macro has no write mask, so a bucket write always carries
both ways. The kit's simulation model drives X on ``rd_out`` while ``ce_in`` is
low, so the RTL uses ``rd_out`` only in the cycle after it issued a read.

Bucket word
-----------

Way 0 sits in bits [63:0] of the bank word and way 1 in bits [127:64]. Each way
is one 64-bit entry.

========  ========  =====================================================
Bits      Field     Meaning
========  ========  =====================================================
[31:0]    lpn       Logical page number
[51:32]   slot      DRAM slot of the newest copy
[55:52]   state     See below
[63:56]   check     SEC-DED (64,56) check bits over [55:0]
========  ========  =====================================================

==========  ========  ================================================
state       Name      Meaning
==========  ========  ================================================
4'b0000     empty     Way free
4'b0001     VALID     Page dirty, no FLUSH issued yet
4'b0011     FLUSHING  FLUSH descriptor issued, completion not yet seen
==========  ========  ================================================

No other state value is ever written. The all-zero entry is a codeword of the
code, so the sweep after reset writes zeros and the empty bucket decodes clean.

Ring word
---------

Entry *i* of the ring is stored at row ``i[11:1]`` of macro ``i[0]``. Neighbouring
entries therefore alternate between the macros, and the read-ahead can fetch one
from each.

========  ========  =====================================================
Bits      Field     Meaning
========  ========  =====================================================
[19:0]    slot      Slot given by the commit
[22:20]   bank      Bank of the bucket (bit 22 is 0 when ``BANKS`` is 4)
[30:23]   row       Row of the bucket
[31]      way       Way written by the commit
[38:32]   check     SEC-DED (39,32) check bits over [31:0]
========  ========  =====================================================

The hash from LPN to bank and row is defined in the interface (Hash), since
the testbench needs it. It puts consecutive LPNs in consecutive banks, so a
sequential stream spreads over all of them.


Pipeline
========

We count edges from the one at which a port buffer accepts a request (edge 0).
The retire requester has no port buffer and presents its request in the cycle
after edge 0, so from edge 1 on all four requesters pass the same stages.

====  =============================================================  ===============
Edge  Register loaded at this edge                                   Place
====  =============================================================  ===============
0     Port buffer                                                    West zone
1     Grant and row (hash and arbitration done)                      West zone
2     Bank request register, driving the SRAM pins                   Bank channel
3     Address taken by the SRAM                                      Bank
4     Crossbar register (SRAM data via write-buffer forwarding and   Middle band
      the crossbar)
5     Corrected ways and a per-way uncorrectable flag                Middle band
6     Window select, way compare, update decision for commit and     Middle band
      retire
7     Response register of a read or commit, or encoded update on    West zone or
      the write bus, ring append, retire result                      middle band
8     Update written into the bank's write buffer                    Bank channel
====  =============================================================  ===============

A read or commit therefore answers seven cycles after acceptance when no other
request holds its bank, against the limit of eight. The SRAM data reach the
edge-4 register in the cycle after the address edge, through the forwarding
multiplexer and the crossbar, with no register of their own.

Write buffers, drain slots and credits
--------------------------------------

Each bank has a six-entry write buffer. An entry holds a whole bucket (128 bits)
and its row. It enters at edge 8 and remains in the buffer, visible to
forwarding, up to the edge where the SRAM stores it. The single-port SRAM cannot
read and write in one cycle, so the buffer drains only when the arbiter grants
it a drain slot. A bank gets one whenever it has buffered entries and no request
granted that cycle. When a bank has buffered entries but no free credit, the
arbiter grants no request there and drains instead. During the power-loss
drain, banks with buffered entries drain ahead of reads.

The bank request register holds the row, the read and write enables and a
one-hot select of the entry being drained, not a copy of the entry's data. The
SRAM write data come straight from the entry through that select. This saves
about 120 flops per bank, and it is safe because the entry stays unchanged in
the buffer until the SRAM has written it.

A read takes the newest buffered copy of its row in place of the SRAM word. We
make the forwarding compare a cycle early, between edges 2 and 3, on the buffer
as it will be at the SRAM edge (edge 3). An update that enters the buffer at
that edge is included, and an entry that it supersedes is left out. No entry
leaves the buffer at that edge, because the SRAM reads then. The compare result
is registered one-hot at edge 3, so only an AND-OR select lies between
``rd_out`` and the crossbar on the way to edge 4.

Credits guard the buffer. A bank has six, one per entry. A commit or retire-path
request that may write takes a credit of its bank at grant, and reads take none.
The credit returns at the edge where the SRAM stores that update from the
buffer. A decision that leaves the bucket unchanged returns its credit at
edge 7, from the edge-6 decision register, and not at edge 6 from the decision
logic itself. This keeps the output of the one-cycle decision loop off the long
wire to the arbiter in the west zone. The credit is held one cycle longer than
needed, which costs only throughput. Since a credit is held from grant until
the SRAM write, the updates in flight and in the buffer cannot outnumber the
entries.

For example, six commits granted to bank 0 in cycles 0 to 5 take all six
credits. If reads to bank 0 then arrive every cycle, the buffer fills from cycle
7, and from then on the bank has entries and no free credit, so the arbiter holds
the reads and drains. Each drain writes two edges after its slot and returns one
credit, and a seventh commit is granted only then. Had the credit come back when
the update entered the buffer, the full buffer would show six free credits, no
drain would be forced and the seventh update would have nowhere to go (DR-23).

Order and the window
--------------------

Requests are ordered by the cycle of their grant. A request sees the
updates of all earlier grants. It finds them in the SRAM, in the bank's write
buffer (forwarded into edge 4) or in the window (at edge 6).

Take a request granted at edge *g*. It reads the SRAM at edge *g*\+2, and the
forwarding compare that feeds edge *g*\+3 sees the buffer as loaded at edge
*g*\+2. An update granted at *g'* reaches the buffer at *g'*\+7, so the buffer
and the SRAM together cover the updates granted at *g*\-5 or earlier. The
request decides at edge *g*\+5 from window records loaded up to edge *g*\+4. A
decision is loaded at *g'*\+5, so the window must hold the decisions of grants
*g*\-4 to *g*\-1, which is four cycles. At most two decisions are made per cycle
(commit and retire, and only on different banks), so the window holds up to eight
records. Each record holds the bank, row and grant cycle, the new bucket before
encoding and the flag of each uncorrectable way, so a request served from the
window still sees such a way as uncorrectable.

The window is checked at edge 6 by all four paths, which pick the newest
matching record by grant cycle. A read granted the cycle after a commit to the
same bucket therefore still sees the commit's result (DR-1). The decision of grant *g*\-1 is loaded at edge
*g*\+4, one cycle before the decision of grant *g*, so the compare, the select
and the new-bucket logic form a loop of one cycle. The ECC encode is kept out of
that loop and runs between edges 6 and 7. The pipeline model checks the window
depth for these stage numbers (Ordering protocol models, Pipeline model).


Commits and the ring
====================

A commit of (lpn, slot) finds its bucket and decides at edge 6. The outcomes
(INSERTED, REPLACED, FULL and ERROR) and their order of precedence are given in
the interface (Outcomes). For INSERTED and REPLACED the commit unit writes (slot, bank,
row, way) at the tail of the ring, and the flush and the dump follow the ring.

Each accepted commit reserves one ring entry at acceptance. The decision turns
the reservation into an appended entry or, for FULL and ERROR, releases it. The
commit port's ready is low while the free entries (4,096 less the appended and
the reserved) do not cover a fixed margin of 16. This keeps an append from ever
finding the ring full (DR-4).

The reservation is taken at the port transfer, so the commits waiting in the
skid buffer already hold their entries. The margin only has to cover the
registers between the count and the port. The ring registers its room flag from
its counters, and the port buffer registers ready from that flag. A count taken
after edge *t* therefore reaches ready only after edge *t*\+2, and transfers at
edges *t*\+1, *t*\+2 and *t*\+3 can all follow it. At least three free entries
are needed, and the pipeline model fails with two. Each further register on the
path, such as a reserve pulse that reaches the ring a cycle late, adds one. We
use 16, which leaves 13 entries for such changes and costs 0.4% of the ring.

The ring is "short" when fewer than 64 entries are free, and a short ring runs
the retire probe whatever the control registers say.

Retire probe
------------

Until a power-loss freeze, the retire requester probes the ring head when the
ring is not empty and any of these holds:

* retirement is enabled and the ring count is at least the threshold register,
* the ring is short,
* a FULL response started a run that has not yet probed every ring entry that
  was present at the FULL (DR-27).

It starts a probe only while the descriptor FIFO has room for all probes in
flight. A probe pops the head and reads the bucket at (bank, row).

* The ring word is uncorrectable. It is not sent to a bank and takes no grant
  (GRANTS). An ERROR descriptor goes out, the sticky ring error bit and the
  sweep flag are set, and the head advances (DR-25).
* The way at the entry is uncorrectable. An ERROR descriptor carrying the ring
  slot goes out, the sticky bucket error bit is set, the head advances and
  nothing is written (DR-7).
* The way is VALID with the ring entry's slot. The entry is live, the way becomes
  FLUSHING and FLUSH (lpn, slot) is queued.
* Otherwise the entry is stale (the way is empty, holds another slot or is
  already FLUSHING) and it is dropped.

No entry is discarded without a descriptor unless it is proven stale. Advancing
the head after an ERROR keeps the ring moving, and the sweep before DUMP_END makes
up for the lost ring word if power fails later. A page whose ring word was lost
stays VALID with no ring entry. It is never flushed, and its way stays taken,
until the page is committed again and REPLACED appends a new entry. Until then
only the dump sweep finds it. Two such pages in one bucket leave the bucket
FULL for every other page, and no retry succeeds, so software has to act on the
sticky ring error bit (STATUS[4]).

Flush completion
----------------

A FLUSHING way still reads as a hit with its slot, because the newest copy is in
DRAM until the back end has programmed it (DR-24). The back end reports each
programmed page on the completion port as (lpn, slot). The completion is queued,
hashed and sent through the retire requester as a probe that may write. If a way
holds the LPN, is FLUSHING and holds that slot, the way becomes empty. Otherwise
nothing changes, which covers a page that was committed again after its FLUSH.
A commit of a FLUSHING page replaces it as usual and the way returns to VALID
with the new slot.

The retire requester issues a queued completion ahead of any ring probe. In
addition, the arbiter grants no commit to a bank while a completion for that
bank waits in the completion queue or in the requester's request queue. The
requester passes the banks of those completions to the arbiter as a registered
mask with one bit per bank. One bit per bank is enough, because a bucket lies
in exactly one bank.

The hold is needed because a completion (lpn, slot) cannot tell two flushes of
the same page and slot apart. Say page A is FLUSHING with slot s1, the back end
has programmed it and its completion (A, s1) has been accepted but still waits.
The front end may now reuse s1 and commit (A, s1) again, which returns the way to
VALID. A probe then flushes it again, either the probe of the new ring entry or
one already in flight for an older entry with the same slot and way. If the old
completion were applied only now, it would match A, s1 and FLUSHING and empty
the way while the new copy is still only in DRAM, and reads of A would miss.
Issuing completions ahead of probes does not help against the probe already in
flight. With the hold, every completion decides before any commit accepted after
it, so it finds the old FLUSHING copy or nothing.

The mask is registered from the queue contents. A completion accepted at edge
*t* therefore blocks commit grants to its bank from edge *t*\+2, the earliest
grant of a commit accepted after it, up to and including the edge after its own
grant. Commits accepted earlier may be held too, which is harmless. The hold
relies on the front end's slot reuse rule in the interface (Descriptors).


Power-loss sequence
===================

``pwr_fail`` is brought in through a two-flop synchronizer and held in a latch
flop. It has to stay high for three core cycles or more (DR-13). The sequence then runs
in five steps.

1. Freeze. The commit port and the completion port drop ready. Commits already
   accepted (the skid buffer included), queued completions and probes in flight
   run to their end.
2. Drain. Window records expire, the write buffers empty with priority over
   reads, and so does the ring append buffer (DR-15).
3. Walk. The ring is read from head to tail and each entry is popped and probed
   without an update, so RING_COUNT reads 0 after DUMP_END. A live entry gives DUMP (lpn, slot). Entries that are stale or
   FLUSHING give nothing, and uncorrectable ones give ERROR as in a retire
   probe. FLUSH descriptors queued before the freeze leave ahead of the first
   DUMP, since there is one FIFO.
4. Sweep. When the sweep flag is set, by a bad ring word before or during the
   dump, every bucket is read once for each way, which takes two grants per
   bucket. Each read counts the errors of both ways, so an uncorrectable way
   is counted twice. Each VALID way gives DUMP (lpn,
   slot), so a page whose ring word was lost is still dumped. An uncorrectable
   way gives ERROR, and FLUSHING ways are skipped because their FLUSH has left.
5. End. DUMP_END goes out, after which the sequencer remains done until the
   next core reset.

Reads are served throughout. The table does not change after the drain, so a
read during the dump returns what the dump writes out. During the freeze the
commits accepted before the power loss still decide, so a read answered before
the last of their responses may return a slot that one of them then replaces.
The read is ordered before that commit, and the dump carries only the newer
slot. Only reads answered after the last commit response have to agree with the
dump, as the interface (Power fail) states. A core reset during the dump ends it with
no DUMP_END.


Error correction
================

Both codes are Hsiao codes, whose check-matrix columns all have odd weight. A
zero syndrome means clean, an odd-weight syndrome that matches a column is
corrected, and any other syndrome is uncorrectable. The syndrome is the stored
check bits XOR the check bits recomputed from the stored data.

Bucket code
-----------

Data bit *i* of an entry (bits [55:0]) has as its column the *i*-th byte of
weight three in increasing order, and check bit *j* (entry bit 56 + *j*) has the
column 1 << *j*. There are exactly 56 bytes of weight three, so every one is
used. Check bit *j* is the XOR of the data bits whose column has bit *j* set.
The columns in hex:

=========  ====  ====  ====  ====  ====  ====  ====
Data bits  +0    +1    +2    +3    +4    +5    +6
=========  ====  ====  ====  ====  ====  ====  ====
0-6        07    0B    0D    0E    13    15    16
7-13       19    1A    1C    23    25    26    29
14-20      2A    2C    31    32    34    38    43
21-27      45    46    49    4A    4C    51    52
28-34      54    58    61    62    64    68    70
35-41      83    85    86    89    8A    8C    91
42-48      92    94    98    A1    A2    A4    A8
49-55      B0    C1    C2    C4    C8    D0    E0
=========  ====  ====  ====  ====  ====  ====  ====

For example, an entry with only ``lpn[0]`` set has check bits 8'h07, and one
with only ``state[0]`` (bit 52) set has 8'hC4. A syndrome of weight one is an
error in a check bit, and the data are used as stored. Every weight-three
syndrome names a data bit, which is flipped. Syndromes of weight 2, 4, 5, 6, 7
and 8 are uncorrectable.

Ring code
---------

Each data bit of the ring word (bits [31:0]) has a column of weight three, and
each check bit is the XOR of the data bits selected by its mask below. Each
mask covers 13 or 14 bits. Bit 0 of a mask is data bit 0.

=========  ==========  =============
Check bit  Word bit    Data mask
=========  ==========  =============
0          32          32'h00001fff
1          33          32'h007fe007
2          34          32'h1f81e078
3          35          32'h638e2389
4          36          32'hacb24c92
5          37          32'hd5549524
6          38          32'hfa691a40
=========  ==========  =============

Data bit 0 therefore has the column 7'h0B, and a word with only ``slot[0]`` set
has check bits 7'h0B. The check bits have the columns 1 << *j* as in the bucket
code. Of the 35 seven-bit values of weight three, 32 are columns, and a
syndrome equal to one of the other three (7'h07, 7'h38 and 7'h43) is
uncorrectable, as is any syndrome of weight 2, 4, 5, 6 or 7.

Both ways of a bucket are decoded on each of the four paths at edge 5. A corrected way
is used corrected, and an update writes it back with fresh check bits. An
uncorrectable way carries a flag to the compare and to the encoder. The encoder
does not give such a way fresh check bits. It inverts the check bits it computes
from the raw data instead (DR-6). The stored word then has the syndrome 8'hFF,
whose weight is even, so the decoder keeps reporting it as uncorrectable however
often the bucket is rewritten. The ring's 7-bit code could not do this, since an all-ones syndrome
there has odd weight, but ring words are never rewritten.

Ring words are decoded once, by the read-ahead, and each carries its error
flags to the head. A word's error is counted, and STATUS[4] set, when a probe
or the dump walk pops it, not when it is fetched. A corrected word is used, an
uncorrectable one is handled as described under the retire probe.

Error injection, armed from the INJECT register, flips one or two low bits of
the next bucket update on the write bus (way 0's entry) or of the next ring
append. The stored copy carries the error, while a request that takes the
bucket from the window sees the decision without it. The counters, the sticky bits
and the injection arm are kept in the core domain, so events in consecutive
cycles are each counted once (DR-9).


Clocks
======

=========  ============  ========  ==========================================
Clock      Port          Period    Source
=========  ============  ========  ==========================================
clk        ``clk``       1.25 ns   Core clock
clk_reg    ``clk_reg``   2.5 ns    Divided from ``clk`` by the chip's clock
                                   generator, rising edges aligned at the pins
=========  ============  ========  ==========================================

``clk_reg`` is a generated clock of ``clk``, so each crossing between the two
is a timed, synchronous path with one core period to settle. Values that the
register block reads from the core (counters, status, the injection arm) cross
this way with no synchronizer. Control values cross the other way the same
route. A register write that must act once in the core (arming an injection,
clearing sticky bits) is a strobe of one ``clk_reg`` cycle. The core sees it for
two ``clk`` cycles, so the core acts on its rising edge only.

``pwr_fail`` is the only asynchronous input besides the resets. It goes through
``wcu_sync``. Clock gates are ``ICGx1_ASAP7_75t_L`` cells inside
``wcu_clock_gate``, whose test enable is tied to ``scan_en``.


Resets
======

``rst_n`` resets the core domain and ``rst_reg_n`` the register domain. Each is
asynchronous at the pin, active low, and passes through its own
``wcu_reset_sync``, two flops with no asynchronous clear, so both the assertion
and the release are synchronized (DR-26). The active-high output of the
synchronizer resets the flops of its domain synchronously and masks the domain's
ready and valid outputs, so that no handshake completes into logic held in reset
(DR-8). The scan flops of the kit have no asynchronous reset, which
is why the resets in the design are synchronous.

Either reset may be asserted alone or with the other. The domain that is not
reset keeps running. The register domain samples the core reset on ``clk_reg``
with one flop and keeps awready, wready and arready low as long as that copy is
set (DR-28).

Minimum lengths
---------------

A reset input must stay low until its effect has reached all of its
domain. The first synchronizer flop may settle late at the falling edge, which
costs one cycle.

.. list-table:: ``rst_n``, in ``clk`` cycles
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - First synchronizer flop takes the low level, one cycle late at worst
     - 1
   * - Two-flop synchronizer
     - 2
   * - Synchronous reset clears the pipeline and the other core flops, and
       gates ready and valid
     - 1
   * - Register domain samples the core reset at its next ``clk_reg`` edge
     - 2
   * - That copy is held over one further ``clk_reg`` edge, so an AXI access
       accepted just before it is answered while the copy is set
     - 2
   * - Minimum low time of ``rst_n``
     - 8

.. list-table:: ``rst_reg_n``, in ``clk_reg`` cycles
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - First synchronizer flop takes the low level, one cycle late at worst
     - 1
   * - Two-flop synchronizer
     - 2
   * - Synchronous reset clears the register block, AXI ready and valid are
       gated, and the core sees the default control values at its next edge
     - 1
   * - Minimum low time of ``rst_reg_n``
     - 4

The testbench checks both at these lengths, separately and at once, from random
state and at each cycle of a transfer between the clocks.

What each reset clears
----------------------

``rst_n`` clears the core flops: port buffers, pipeline valids, write buffers,
credits, the window, the ring's head, tail, count and reservations, the retire
state, the completion queue, the descriptor FIFO, the power-loss sequencer, the
counters, the sticky bits and the injection arm. The SRAM contents are not
cleared. After the release the arbiter sweeps all banks in parallel, one row per
cycle for 256 cycles, writing empty buckets, and the core ports stay not ready until
the sweep has finished. The SRAM request registers are core flops too, so
every SRAM has its chip enable low from the first ``clk`` edge of the core
reset until the sweep starts, and no SRAM is read or written while the core is
in reset. The ring starts empty, so its old words are not read. A
core reset forgets all entries in the table. In the middle of a dump it stops
the dump, and no DUMP_END is sent.

``rst_reg_n`` clears the AXI state and the CONTROL and THRESHOLD registers. The
core keeps running with the default values (retirement enabled, threshold 1,024)
and keeps its counters, sticky bits and injection arm.


Scan and modes
==============

=====  ==============================  =========  ====================================
Mode   Clocks                          scan_en    Use
=====  ==============================  =========  ====================================
func   ``clk`` 1.25 ns, ``clk_reg``    0          Operation
       2.5 ns
shift  Both 10 ns from the tester      1          Scan shift
=====  ==============================  =========  ====================================

All flops except the synchronizer flops of ``wcu_sync`` and ``wcu_reset_sync``
are scan flops. The flops are stitched after global placement into 20 chains of
at most 800 flops, ordered by location. Flops on ``clk_reg`` go on separate
chains, and no chain has a synchronizer as its last element. ``scan_out`` is
tied low in the RTL and driven by the stitched chains in the netlist.


Floorplan
=========

The outline is fixed at RTL freeze (a3aa7cf) for 52% utilization, taken as
(synthesized cell area + macro area) / core area, with (0, 0) at the lower
left. The frozen netlist has 8,517 um2 of synthesized cells (run place-02c)
and the macros take 18,010 um2, so 52% is a core of 51,013 um2. We keep the
plan's height of 235.44 um (870 rows and one row of inset at each edge) and
round the core width up to whole sites: 4,022 sites, 217.188 um. With four
sites of inset at each side the die is 217.62 x 235.44 um (51,236 um2), the
core 51,017 um2, and the utilization 52.0%. The width is 0.92 times the height.

The floorplan script derives every macro position from the die and a few named
widths, so a later outline moves them with it. Each macro is then moved by less
than half a track, so that its pins lie on M4 tracks and under M5 tracks.

=========================  ========  =================================================
Width                      um        Use
=========================  ========  =================================================
West zone (from the core)  27.2      Port buffers, hash, arbiter, read response, and
                                     the register block in its southern part
Pair channel               21.5      Pins of two facing banks
Back gap                   4.12      Between bank pairs, back to back
Ring gap                   10.256    Middle band's east end to ring A
Ring channel               12.07     Pins of ring B, facing ring A
East channel               13.218    Descriptor FIFO, completion queue, flush pins
                                     (what is left of the die width)
=========================  ========  =================================================

The first outline (210 x 235.44 um) had a 23.8 um west zone and an 8 um east
channel. The first global route was most congested in the west half of the
middle band and along the west zone, so the west zone gets 3.4 um of the
7.6 um that the 52% outline adds. The rest goes to the east channel, which
held the worst IR drop of run signoff-03 and now has room for two M5 strap
pairs beside ring B. The pair channel is 21.5 um rather than the plan's 22 um,
because then every macro's pin edge falls within 0.24 um of one phase of the
5.376 um M5 strap pitch (Power grid below).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Object
     - x (um)
     - y (um)
     - Orientation
   * - West zone
     - 0 to 27.4
     - 0 to 235.44
     -
   * - Banks 0 to 3 (south row), facing pairs around a shared pin channel
     - 27.4 to 141.4
     - 2.0 to 86.0
     - R180, MX, R180, MX
   * - Middle band with crossbar, correction, compare, commit and retire logic
     - 27.4 to 141.4
     - 86.0 to 149.5
     -
   * - Banks 4 to 7 (north row), paired like the south row
     - 27.4 to 141.4
     - 149.5 to 233.5
     - MY, R0, MY, R0
   * - Ring macro A
     - 151.7 to 172.0
     - 4.0 to 170.6
     - R0
   * - Ring macro B, with the ring channel to macro A
     - 184.1 to 204.4
     - 4.0 to 170.6
     - R0
   * - East channel
     - 204.4 to 217.6
     - 0 to 205.2
     -
   * - Process-monitor keep-out (556 sites by 112 rows)
     - 187.596 to 217.62
     - 205.2 to 235.44
     -

With these orientations each bank's pins point into its shared channel, and
its ``rd_out`` pins are on the edge nearest the band (DR-11). The crossbar's
1,024 bits come out of the four pair channels into the band and run along it.
Over the banks it may also use M5 to M7, because the macros obstruct only up to
M4. Each cross-section of the band has to pass at least 512 crossbar bits plus
the 272-bit write bus, so the band is kept about 60 um tall.

The keep-out is a 30 x 30 um square at the north-east corner. Inside it there
are no rows and no cells, pins or shapes from M1 to M7.

=====================================================  =======
Interface                                              Side
=====================================================  =======
Read lookup (``rd0_*``, ``rd1_*``), commit (``cm_*``)  West
Flush descriptors and completions (``fd_*``)           East
AXI4-Lite, ``pwr_fail``, clocks, resets, scan          South
=====================================================  =======


Power grid
==========

The grid is made of followpin rails on M1 and M2, narrow M5 straps, and straps
on M8 and M9. The M9 straps are the block's power pins. Where an M5 strap
crosses an SRAM it connects to the macro's M4 rails. M5 reaches M8 through via
stacks, because a strap on M6 or M7 would not fit between the reserved tracks,
and the stacks' M6 and M7 landings sit between them. The keep-out holds no grid
shapes below M8. The static drop budget is 2% of the supply on each rail,
assuming 6 mW for each bank SRAM and 4 mW for each ring SRAM.

Each rail gets the 2% budget (14 mV at 0.7 V). The workload run of
signoff-03 drew 103.7 mW at TT, of which the specification assigns 56 mW to the
SRAMs, so the logic draws about 48 mW, or 0.93 mW for each 1,000 um2 of core.
The M8 and M9 straps are 1.6 um wide with 8.4 um between VDD and VSS and a pair
every 20 um, so every 20 x 20 um tile of the core has one VDD and one VSS
crossing of M8 and M9, and each crossing carries at most about 0.4 mA (0.37 mW
of logic at 0.7 V, plus a share of an SRAM). The M5 straps are 0.12 um wide on
M5 tracks, VDD and VSS six tracks apart, with a pair every 5.376 um, so no
standard cell is more than 2.7 um along its M1 and M2 rails from a strap, and a
strap carries about 50 uA between two M8 straps. Each crossing of an M5 strap
with an M8 strap of its net gets single-cut stacks on every free M6 track
inside the M8 strap (five or six stacks), with the M6 and M7 landings on the
nearest free tracks (*k* mod 4 = 0).

Two rules place the straps. The M5 offset is derived from the SRAM pin edges:
no strap runs within 1.9 um of a pin edge, so the router can still reach every
pin from M5, and the script stops if one does. The M8 and M9 straps run to the
die edge. Left to itself pdngen ended each net's M8 straps at the other net's
outer M9 straps, so in signoff-03 the east channel and the west edge had no
VDD stacks and were fed over the M1 and M2 rails alone, which gave the 66.6 mV
(9.5%) drop of that run. The grid is judged at placement with OpenROAD's own
analysis (``make ir-place``) against a goal of 1.6% on each rail, before the
clock tree, and sign-off's IR check judges the final layout.

Reserved tracks
---------------

A quarter of the M6 and M7 tracks are left to chip nets. M6 runs horizontally
with track *k* at y = 0.016 + 0.064\ *k* um, and M7 vertically with track *k* at
x = 0.016 + 0.064\ *k* um, both from the block origin. A track is reserved
when *k* mod 4 = 2. We count a block shape as occupying a reserved track if some
part of it comes within 0.048 um of the centre line, which is half the minimum
width (0.016 um) plus the minimum spacing (0.032 um).

Reserved tracks repeat every 0.256 um. A minimum-width wire (0.032 um) on any
free track is legal, since its edge lies 0.048 um from the nearest reserved
centre line. A wider shape, such as a via landing, fits only centred on a track
with *k* mod 4 = 0, and then up to 0.160 um wide. The floorplan puts routing
blockages on all reserved tracks, and the grid keeps its landings inside those
0.160 um bands.


Clock tree
==========

==========================================  ============================
Target                                      Value
==========================================  ============================
Skew, each clock                            80 ps
Insertion delay, ``clk``                    350 ps at most
Insertion delay, ``clk_reg``                420 ps at most, and balanced
                                            to ``clk`` within the skew
Port registers of one interface             Within 5% of the period of
                                            their mean arrival (62.5 ps
                                            on ``clk``, 125 ps on
                                            ``clk_reg``)
==========================================  ============================

The trees are built by ``flow/clock_tree.tcl`` from the sinks that it finds in
the placed database, and every register of ``clk`` sees the same six cells from
the port:

=========  ===================  ======================================  ===============================
Stage      Cell                 Placed at                               Drives
=========  ===================  ======================================  ===============================
Trunk      BUFx16f              2 um inside the ``clk`` pin             The root
Root       BUFx16f              Centre of all branch buffers            Four level-1 buffers
Level 1    BUFx16f              Centre of its quarter                   Four level-2 buffers
Level 2    BUFx16f              Centre of its quarter of the quarter    About 16 branch buffers
Branch     BUFx12               Centre of its leaf drivers              Up to 6 leaf drivers within
                                                                        40 um, and the SRAM clock pins
Leaf       BUFx12, or a copy    Centre of its registers                 Up to 24 clock pins within 30 um
           of the clock gate
=========  ===================  ======================================  ===============================

The quarters are cut at the medians of the branch buffers, so every branch of
the top levels carries about the same load. The spans are half perimeters of
the cluster's box.

Each clock gate is one level of the tree. Its registers are cut into leaf
clusters, and each cluster gets its own copy of the gate (ICGx8DC), which takes
the gate's enable and the test enable of the nearest leaf of the ``scan_en``
tree. A gated register therefore passes exactly as many cells as a free one,
and the balance between gated and free branches is structural. The 119 gates
of the netlist become about 1,200 leaf gates, about 840 um2 in all. Sign-off's
equivalence check proves the copies as enables.

The cluster sizes come from the buffer table that ``make clock-buffers``
writes: each cell drives N flop clock pins with 0.46 fF of wire for each pin,
from a 40 ps input edge. The clock-pin slew limit is 60 ps at TT, so the leaf
clusters stop at 24 pins, where both leaf cells stay near 25 ps before the
wire.

=====================  ======  ===============  ===============
Cell                   Pins    TT delay, slew   SS delay, slew
=====================  ======  ===============  ===============
BUFx12_ASAP7_75t_SL    24      27.4, 21.7 ps    35.2, 29.1 ps
BUFx12_ASAP7_75t_SL    48      33.7, 35.6 ps    43.9, 48.3 ps
ICGx8DC_ASAP7_75t_L    24      24.7, 24.9 ps    34.3, 36.8 ps
ICGx4_ASAP7_75t_L      24      39.5, 46.9 ps    54.8, 69.6 ps
=====================  ======  ===============  ===============

The SRAM clock pins hang on the branch nets, so an SRAM is clocked one leaf
stage (about 25 ps at SS) ahead of the registers around it. The offset is
inside the 80 ps skew budget. It gives the SRAM's 50 ps input hold a head
start against the request registers and gives the read data the same time
towards the crossbar register (DR-20). The request registers stay on ordinary
leaves.

``clk_reg`` has 92 registers at the south end of the west zone. Its tree has
the same stages on a short chain at the registers' centre, which arrives
about 170 ps before ``clk``. Delay cells at its port then bring its mean
arrival within 15 ps of ``clk``'s, because the two clocks exchange timed
paths.

At the clock-tree stage of run cts-05 (placement parasitics, clock nets
estimated on M5, SS) the ``clk`` flops arrive at 278 to 344 ps, the SRAM clock
pins at 283 to 308 ps and the ``clk_reg`` flops at 290 to 296 ps.
Routed and extracted (run route-04), the ``clk`` sinks arrive at 232.5 to
303.6 ps at SS, a skew of 71.1 ps (54.3 ps at FF, 60.0 ps at TT), and the
``clk_reg`` flops at 280.9 to 287.4 ps. The upper nets then lie on M6 and M7,
which the clock guides of the routing stage hold them to, and the leaf nets on
M2 and M3, so the tree stage's M5 estimate misjudges both levels. The earliest
registers are the ring's read-ahead buffers and the latest are in bank 6's
write buffer.

The trunk, top levels and branch nets are above the leaf level and run on M6
and M7 only. The leaf nets, from the leaf driver to the sinks, run lower. On a
net above the leaf level, pin access is the via stack over a pin and any wire
on M1 to M5 within 1 um of that pin. The layout report counts all other wire
below M6 on such nets as a fault. The port registers of one interface lie up to
200 um apart, so the project's clock-tree check holds them to 5% of the period
around their mean (DR-21).

The upper nets are routed before any other net, after global routing, in a
stage of their own. The detailed router routes them alone while M1 to M5 are
blocked everywhere except in a window 0.6 um around each of their pins, so
between the windows it has only M6 and M7 and changes track with an M7 jog. A
net that still drops below M6 in a window that is not its own is routed again
with only its own windows open. The router keeps off the reserved tracks, the
keep-out and the grid's landings, which are all blockages or special wires by
then. The wires are then written as FIXED, and the signal route and every ECO
round check that each of them is unchanged. The tree's cells on these nets are
fixed in place at the same time.

The upper nets use the default wire of M6 and M7 (0.032 um on a 0.064 um
pitch). A wider trunk wire would need the spacing of two tracks, and with one
track in four reserved, a run of two adjacent free tracks exists only between
each pair of reserved tracks, which the grid's landings already use inside
the M8 straps. The upper nets are driven by the clock ports and by BUFx12
and BUFx16f buffers, and the longest (a top-level net with five loads) has about 330 um of wire in the clock-only
route of run route-08. The clock-pin slew and skew checks judge the result on
the extracted layout.


Sizes and margins
=================

Stage budget
------------

At the slow corner (SS, 0.63 V, 100 C) roughly 1.0 ns of a core cycle remains
for logic and wire. The flop figures are from the kit's SS Liberty for
``DFFHQNx1_ASAP7_75t_L`` at a moderate load and slew.

==========================================  =========
Item                                        ps
==========================================  =========
Period                                      1,250
Setup uncertainty                           -35
Clock to output                             about -65
Setup                                       about -20
Skew, full tree target                      -80
5% late derate on a 1 ns data path          -50
Left for logic and wire                     about 1,000
==========================================  =========

The SRAM output path starts at the macro clock pin. With its 218 ps access time
and the constraints' 10% late derate on the macros, about 835 ps is left for the
forwarding multiplexer, the crossbar and the wire to the band (estimate). We
expect three paths to limit the clock: this one into edge 4, the one-cycle
update loop at edge 6, and the edge-2 path from the grant in the west zone to
the farthest bank channel.

The port budgets are external delays relative to the average clock arrival at
the port registers. Each input lands in a port register and each output leaves
from one, so the block's share is wire and buffers only.

==========================  ========  ========  ===================
Interface                   Period    External  Left inside
                            (ps)      (ps)      (ps, about)
==========================  ========  ========  ===================
Read and commit ports       1,250     500       690 in, 650 out
Flush and completion ports  1,250     680       510 in, 470 out
AXI4-Lite                   2,500     1,250     1,190 in, 1,150 out
==========================  ========  ========  ===================

Area and utilization
--------------------

The macros take 8 x 1,404.5 + 2 x 3,387.0 = 18,010 um2. In the first outline of
49,455 um2, 52% utilization is 25,717 um2, which leaves 7,707 um2 for
synthesized cells. The flops alone, about 15,200 at 0.2916 um2, take about
4,430 um2 of that, and the other 30,000 or so cells would have to average about
0.11 um2, close to a two-input gate (``NAND2x1`` is 0.087 um2). The first
outline is therefore tight. At freeze it is recomputed as (cell area + 18,010) /
0.52, and the widest allowed (1.4 x 235.5 = 329.7 um) gives 77,640 um2, room for
22,360 um2 of cells at the same height.

Scan flops and cells of four or more inputs are padded by one site (0.054 x
0.27 um) left and right, 0.029 um2 per cell. On the flops alone that is about
440 um2, nearly one point of utilization, before the wide gates are counted.

Flops and scan
--------------

The write buffers hold 8 banks x 6 entries x (128 + 8) bits = 6,528 flops. The
window, port buffers, pipeline registers, ring buffers, FIFOs and counters bring
the total to about 15,200. On 20 chains that is 760 flops per chain, within the
limit of 800. About 1,200 SRAM inputs need hold delay at the fast corner (8 x 138
bank inputs and 2 x 52 ring inputs), which is why the SRAMs are clocked one leaf
stage early.

Ring and descriptor FIFO
------------------------

The ring has one entry per table entry (4,096). Each VALID way has one live
ring entry, the one appended by its last commit, and the rest of the ring holds
stale entries waiting to be dropped. The probe pops the head whatever it finds,
so the ring cannot block for good while descriptors leave. At half load it has
2,048 entries for stale ones.

To sustain one probe per cycle with ``fd_ready`` high, the descriptor FIFO must
hold each probe from its grant until its descriptor is counted out of the FIFO
again. That is the six edges from grant to result plus the cycles in which a
freed place reaches the check before a probe (DR-19).

The FIFO has 16 entries behind one output register that drives the ``fd_*``
pins. A probe is issued only while the descriptors in the FIFO and the output
register, plus the probes issued and not yet answered, number fewer than 16,
so the FIFO cannot overflow. With ``fd_ready`` high a place is taken when the
probe enters the request queue (edge *e*). At best it is granted at *e*\+1,
answers at *e*\+7, enters the FIFO at *e*\+8, reaches the output register at
*e*\+9 and is taken at *e*\+10. The next probe sees the free place in the
following cycle, so a place is reused every 11 cycles, and 11 places sustain a
probe per cycle. The five further places keep probes issuing while some grants
wait for a busy bank.

Flush completions wait in a two-entry completion queue, and from there share
the retire requester's two-entry request queue with the probes.
``fd_done_ready`` is registered. It is low after an edge at which the
completion queue holds two completions, and from the freeze on.

Throughput
----------

We modelled four requesters that never idle, each write holding its credit from
grant to drain (about eight cycles). The model gives these bank requests per
cycle, against targets of 3.0 with eight banks and 1.5 with four.

========================  ==========  ==========
Write-buffer entries      8 banks     4 banks
========================  ==========  ==========
4                         3.09        2.33
6 (built)                 3.23        2.41
========================  ==========  ==========

The testbench measures the figure from the GRANTS counter in its workload run
(``+test=workload``), which is the sustained workload of the target. Both read
ports and the commit port offer a new request in every cycle, each for a page
drawn at random from a pool of 2,500 pages and each commit with a fresh slot.
CONTROL is 1 and THRESHOLD 2048. ``fd_ready`` is high in a random 90% of
cycles, and the back end completes each FLUSH 2 to 8 cycles after taking it.
After 3,000 cycles the window runs between the answers of two GRANTS reads
issued 5,000 cycles apart (5,008 cycles in the run). In that window of the
workload run with eight banks, 39.9% of 8,138 reads hit and the commits gave
1,909 INSERTED, 1,340 REPLACED and 191 FULL. With four banks, 14.6% of 6,007
reads hit and the commits gave 1,431 INSERTED, 260 REPLACED and 75 FULL.
The hold of commits behind waiting completions (see flush completion) lowered
it from 3.163 to 3.136 with eight banks and from 2.178 to 2.148 with four.

Power
-----

Logic is estimated at about 40 mW and the SRAMs at 56 mW (8 x 6 + 2 x 4), about
140 mA at the typical 0.7 V. The static drop limit is 2% of the supply on
each rail.


Planned size
============

Synthesis may come out off the plan at ``BANKS`` = 8. The planned size is then
corrected here, and no logic is added or removed to meet it.

The first synthesis of the full RTL gave 55,062 cells, and run place-02c
(RTL at commit abf031a) gave 55,556 cells with 12,952 flops. That is about 11%
over the plan's 50,000 instances, so the planned size is corrected to about
56,000 synthesized cells. Scaled by the plan's own ratio, that is about 64,000
instances after scan, tree, hold and repair (an estimate until the tree is
built). The flop count is about 2,200 below the plan's 15,200. The request
registers hold a one-hot buffer select instead of a copy of the write data,
which accounts for about 1,000 of them.

=============================================  ==============  ==========
Item                                           Plan            Measured
=============================================  ==============  ==========
Cells after synthesis                          about 56,000    55,556
Instances after scan, tree, hold and repair    about 64,000
Flops                                          about 15,200    12,952
Cell area that the first outline allows (um2)  7,707
Macros                                         10
=============================================  ==============  ==========


Models
======

The ordering rules are checked by two Murphi models, each at the smallest
configuration in which requests can collide. The message model treats a message
that arrives in a state not expecting it as an error. The pipeline model
advances one clock at a time through the stage table above, holding the table,
buffers, credits, window and ring, with no stall or bypass beyond those
described here. Together they check ownership, data, order and
freedom from deadlock. What each leaves out, what had to be decided while
writing them and the counterexamples they gave are in Ordering protocol models, and
each counterexample becomes a directed case of the testbench.

Findings
--------

The model runs changed this document in these places:

* A waiting flush completion could empty a page that the front end had
  committed again with the same slot and a probe had flushed again. Completions
  now go ahead of probes, and commits to the completion's bank are held until
  it is granted (flush completion). Completions ahead of probes alone failed,
  because of a probe already in flight.
* The front end may reuse a slot only after the block has accepted the
  completion of its FLUSH (interface, Descriptors).
* A read answered during the freeze, before the last commit response, may
  return a slot that a commit accepted before the power loss later replaces.
  Only reads after that response must agree with the dump (power-loss
  sequence).
* A page whose ring word was lost stays VALID with no ring entry until it is
  committed again, and two such pages in one bucket keep it FULL (retire probe).
* The commit margin has to be at least three, and we use 16 (commits and the
  ring).
