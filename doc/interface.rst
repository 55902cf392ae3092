=============================
Washita-WCU interface
=============================

This is what the front end, the flash back end and software see of ``wcu``. It
is written so that the testbench can check each response, descriptor and
register value from it. The internal design is in the Washita-WCU specification.

The front end commits pages and looks them up on three ports. The back end
receives FLUSH descriptors in commit order, programs the pages and reports each
one back on the completion port. After a power loss it receives the dump, one
DUMP descriptor per live page, closed by DUMP_END. Software reads counters and
status and sets a few controls over AXI4-Lite.


Ports
=====

Budgets are the external input and output delays, relative to the average
clock arrival at the block's port registers, with 0 ps minimum. Request and
completion inputs land in port registers, and outputs leave from them.

Read lookup and commit (west)
-----------------------------

===================  ===  =====  =====  ======  =====================================================
Port                 Dir  Width  Clock  Budget  Meaning
===================  ===  =====  =====  ======  =====================================================
``rd0_req_valid``    in   1      clk    500 ps  Lookup request
``rd0_req_ready``    out  1      clk    500 ps  Request accepted at this edge if valid is high
``rd0_req_lpn``      in   32     clk    500 ps  Logical page number to look up
``rd0_rsp_valid``    out  1      clk    500 ps  Response, high for one cycle
``rd0_rsp_hit``      out  1      clk    500 ps  Page found
``rd0_rsp_error``    out  1      clk    500 ps  Page not found and an uncorrectable way in the bucket
``rd0_rsp_slot``     out  20     clk    500 ps  Slot of the page when hit, else 0
``rd1_*``                        clk    500 ps  Second read port, the same seven signals
``cm_req_valid``     in   1      clk    500 ps  Commit request
``cm_req_ready``     out  1      clk    500 ps  Commit accepted at this edge if valid is high
``cm_req_lpn``       in   32     clk    500 ps  Page written
``cm_req_slot``      in   20     clk    500 ps  DRAM slot now holding the page
``cm_rsp_valid``     out  1      clk    500 ps  Response, high for one cycle
``cm_rsp_status``    out  2      clk    500 ps  Outcome (see encodings)
``cm_rsp_old_slot``  out  20     clk    500 ps  Previous slot for REPLACED, else 0
===================  ===  =====  =====  ======  =====================================================


Flush descriptors and completions (east)
----------------------------------------

=================  ===  =====  =====  ======  =================================================
Port               Dir  Width  Clock  Budget  Meaning
=================  ===  =====  =====  ======  =================================================
``fd_valid``       out  1      clk    680 ps  Descriptor offered
``fd_ready``       in   1      clk    680 ps  Back end takes the descriptor at this edge
``fd_kind``        out  2      clk    680 ps  FLUSH, DUMP, DUMP_END or ERROR
``fd_lpn``         out  32     clk    680 ps  Page
``fd_slot``        out  20     clk    680 ps  Slot holding the page
``fd_done_valid``  in   1      clk    680 ps  Completion: the page of a FLUSH is programmed
``fd_done_ready``  out  1      clk    680 ps  Completion accepted at this edge if valid is high
``fd_done_lpn``    in   32     clk    680 ps  Page of the FLUSH
``fd_done_slot``   in   20     clk    680 ps  Slot of the FLUSH
=================  ===  =====  =====  ======  =================================================


AXI4-Lite (south)
-----------------

AXI4-Lite without PROT signals, with an 8-bit byte address and 32-bit data.

==================  ===  =====  =======  =======  ======================
Port                Dir  Width  Clock    Budget   Meaning
==================  ===  =====  =======  =======  ======================
``s_axil_awvalid``  in   1      clk_reg  1.25 ns  Write address valid
``s_axil_awready``  out  1      clk_reg  1.25 ns  Write address accepted
``s_axil_awaddr``   in   8      clk_reg  1.25 ns  Write byte address
``s_axil_wvalid``   in   1      clk_reg  1.25 ns  Write data valid
``s_axil_wready``   out  1      clk_reg  1.25 ns  Write data accepted
``s_axil_wdata``    in   32     clk_reg  1.25 ns  Write data
``s_axil_wstrb``    in   4      clk_reg  1.25 ns  Byte strobes
``s_axil_bvalid``   out  1      clk_reg  1.25 ns  Write response valid
``s_axil_bready``   in   1      clk_reg  1.25 ns  Write response taken
``s_axil_bresp``    out  2      clk_reg  1.25 ns  OKAY (0) or SLVERR (2)
``s_axil_arvalid``  in   1      clk_reg  1.25 ns  Read address valid
``s_axil_arready``  out  1      clk_reg  1.25 ns  Read address accepted
``s_axil_araddr``   in   8      clk_reg  1.25 ns  Read byte address
``s_axil_rvalid``   out  1      clk_reg  1.25 ns  Read data valid
``s_axil_rready``   in   1      clk_reg  1.25 ns  Read data taken
``s_axil_rdata``    out  32     clk_reg  1.25 ns  Read data
``s_axil_rresp``    out  2      clk_reg  1.25 ns  OKAY (0) or SLVERR (2)
==================  ===  =====  =======  =======  ======================

Clocks, resets, power fail and scan (south)
-------------------------------------------

=============  ===  =====  =====  ======  ==============================================================================
Port           Dir  Width  Clock  Budget  Meaning
=============  ===  =====  =====  ======  ==============================================================================
``clk``        in   1                     Core clock, 1.25 ns
``clk_reg``    in   1                     Register clock, 2.5 ns, divided from ``clk``, rising edges aligned at the pins
``rst_n``      in   1      none   async   Core reset, active low, at least 8 ``clk`` cycles
``rst_reg_n``  in   1      none   async   Register reset, active low, at least 4 ``clk_reg`` cycles
``pwr_fail``   in   1      none   async   Power loss, active high, at least 3 ``clk`` cycles
``scan_en``    in   1                     Scan shift enable and clock-gate test enable, 0 in operation
``scan_in``    in   20     clk    shift   Scan chain inputs
``scan_out``   out  20     clk    shift   Scan chain outputs, 0 in the RTL, driven by the chains in the netlist
=============  ===  =====  =====  ======  ==============================================================================

The scan ports are timed only in the ``shift`` mode.


Handshakes
==========

A request, a descriptor and a completion move at a rising ``clk`` edge at which
valid and ready are both high. The sender keeps valid and the data steady until
that edge. The only exception is the block's own reset, which drops its valid
outputs at once (see resets). The block's ready outputs are registered and
do not wait for valid.

Each request port holds up to two requests in its skid buffer. Without back
pressure a port takes one request per cycle. Ready is low on all core ports
during a core reset and the bank sweep that follows it. The commit port also
drops ready when the ring has no room, and from the power-loss freeze on. The
completion port drops ready when its queue is full, and from the freeze on.

Responses have no ready. Each response port answers its own requests in order,
with valid high for one cycle per response, and its data bits are meaningful
only with valid. A request accepted at edge 0 is answered in the cycle after
edge 7, that is seven cycles later, when no other request holds its bank. Bank
contention here means another request granted to the same bank in the cycle
this one would be granted, a drain forced on that bank, or, for a commit, no
free write-buffer credit or a completion for that bank still waiting in the
block. Responses of different ports keep no fixed order relative to each other.

The block offers descriptors in the order of its descriptor FIFO and holds each
until ``fd_ready``. Data outputs of all ports read 0 after a core reset until
their first response or descriptor.

AXI4-Lite follows the usual rules. The block handles one write and one read at a
time, may accept the address and the data of a write in either order or
together, and answers after it has both. Byte strobes select the bytes
written, so a field changes only when the strobe of its byte is set (THRESHOLD
bits [12:8] need ``wstrb[1]``, all other fields ``wstrb[0]``). Address bits
[1:0] are ignored.


Encodings
=========

=================  =====  ==========  ==================================================
Signal             Value  Name        Meaning
=================  =====  ==========  ==================================================
``cm_rsp_status``  0      INSERTED    Page put in an empty way
``cm_rsp_status``  1      REPLACED    Page found, its slot replaced, old slot returned
``cm_rsp_status``  2      FULL        Both ways hold other pages, nothing changed
``cm_rsp_status``  3      ERROR       Uncorrectable way and no match, nothing changed
``fd_kind``        0      FLUSH       Write (lpn, slot) to NAND, then report completion
``fd_kind``        1      DUMP        Write (lpn, slot) to NAND during the dump
``fd_kind``        2      DUMP_END    Last descriptor of the dump, lpn 0 and slot 0
``fd_kind``        3      ERROR       An entry that could not be checked, see below
=================  =====  ==========  ==================================================

An ERROR descriptor has lpn 0. Its slot is the ring entry's slot when the ring
word decoded, and 0 when the ring word was uncorrectable or the error was found
by the dump sweep.


Hash
====

A page's bucket comes from an XOR fold of the LPN in chunks of L bits, where
L = log2(``BANKS``) + 8 and the last chunk is zero-extended. The low log2(``BANKS``)
bits of the fold select the bank and the upper 8 bits the row.

=========  ==  ===============================================================
``BANKS``  L   Fold
=========  ==  ===============================================================
8          11  ``lpn[10:0] ^ lpn[21:11] ^ {1'b0, lpn[31:22]}``
4          10  ``lpn[9:0] ^ lpn[19:10] ^ lpn[29:20] ^ {8'b0, lpn[31:30]}``
=========  ==  ===============================================================

==============  ===============  ===============
LPN             8 banks          4 banks
                (bank, row)      (bank, row)
==============  ===============  ===============
0x00000007      7, 0             3, 1
0x00000008      0, 1             0, 2
0x00000800      1, 0             2, 0
0x12345678      2, 23            2, 147
0xC0000000      0, 96            3, 0
==============  ===============  ===============


Outcomes
========

Read
----

A way matches when it is VALID or FLUSHING, decodes clean or corrected, and
holds the LPN.

================================================  =====  =====  ===========
Bucket                                            hit    error  slot
================================================  =====  =====  ===========
A way matches                                     1      0      its slot
No match, and a way is uncorrectable              0      1      0
No match, both ways decode                        0      0      0
================================================  =====  =====  ===========

Commit
------

The first row that applies gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Bucket
     - Status
     - Effect
   * - A way matches the LPN (VALID or FLUSHING)
     - REPLACED
     - old_slot is that way's slot, the way takes the new slot and becomes
       VALID, a ring entry is appended
   * - Otherwise, a way is uncorrectable
     - ERROR
     - Nothing written, ring reservation released
   * - Otherwise, a way is empty
     - INSERTED
     - The page goes to way 0 if empty, else way 1, state VALID, a ring entry
       is appended
   * - Otherwise
     - FULL
     - Nothing written, ring reservation released, a retire run starts

An update rewrites the whole bucket. A correctable error in the other way is
written back corrected, and an uncorrectable way is written back so that it
stays uncorrectable.

The front end retries a FULL commit. A FULL starts a retire run, whatever the
CONTROL and THRESHOLD registers say, until every ring entry present at the FULL
has been probed. The bucket's pages are then FLUSHING, and their completions
empty the ways, so a retry succeeds once the back end has taken the FLUSH
descriptors and reported the pages programmed. ERROR is final for that bucket
until a core reset, because nothing repairs an uncorrectable way, so the front
end does not retry it.

Descriptors
-----------

The retire probe walks the ring in commit order, and FLUSH descriptors leave in
that order. A FLUSH sets the page's way to FLUSHING. The page still reads as a
hit with the same slot until its completion arrives. A completion (lpn, slot)
empties the way only when the way holds that LPN, is FLUSHING and holds that
slot. Otherwise it has no effect and nothing reports it. A completion has no
response.

A slot named by a FLUSH may be given to a new commit only after the block has
accepted the completion of that FLUSH. A completion cannot tell two flushes of
one page with the same slot apart, so one sent after the slot was reused could
empty the newer copy.

The old slot that REPLACED returns may already be named by a queued FLUSH that
the front end cannot see (see the commit and retire probe case under Order).
It is free after the completion of a FLUSH (A, old slot), or once the back end
has taken a FLUSH or DUMP of a later commit of A with no FLUSH (A, old slot)
before it.


Order
=====

Inside the block, requests take effect in the order of their grants. At the
ports the testbench can rely on this rule:

* A read sees each commit whose response came before the read was accepted.
* A read sees no commit or completion accepted after the read's response.
* A commit accepted between those two points may or may not be seen, and both
  values are correct.
* Reads do not go back in time. A read accepted after another read's response,
  on either port, sees at least the updates that read saw.

A retire probe changes no read result, since a FLUSHING page still hits. A
completion has no response, and every accepted completion is applied. With no
other request for its bank, a read accepted two cycles after the completion
sees it, while one accepted the cycle after may still hit. Once a read has seen
it, later reads see it too, until the page is committed again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read of page A accepted 1 to 8 cycles after a commit of A
     - When the commit meets no contention at its bank, it is granted in the
       cycle after its acceptance, ahead of the read, and the read returns the
       new slot however close the two are. When the commit waits for its bank,
       the order is free until the commit's response.
   * - Read accepted after the commit's response
     - Returns the commit's slot, or that of a later update.
   * - Read and commit of A accepted in the same cycle
     - Order free. The read returns the old or the new value.
   * - Consecutive commits to one bucket
     - The second sees the first. A page may have more than one commit
       outstanding, and they take effect in acceptance order. A then A again gives INSERTED then REPLACED
       with the first slot as old_slot. A then B into a bucket with one free way
       gives INSERTED then FULL. Both append in commit order.
   * - Commit of A and a retire probe of A's ring entry
     - Order free. If the probe is first, FLUSH (A, old slot) goes out and the
       commit returns REPLACED with that slot. If the commit is first, the
       probe finds another slot and drops the entry with no descriptor.
   * - Commit of A accepted after the completion of A's FLUSH
     - The completion takes effect first. If A was still FLUSHING with that
       slot, the way empties before the commit decides, and the commit finds
       no copy of A (INSERTED in a bucket with no bad way).
   * - Commit of A accepted in the same cycle as the completion of A's FLUSH,
       or before it
     - Order free. If the completion is first, the way empties and the commit
       returns INSERTED. If the commit is first, it returns REPLACED with the
       flushing slot and the completion has no effect.
   * - Completion after a REPLACED
     - No effect. A stays VALID with its new slot, and its new ring entry
       gives a FLUSH later.
   * - Read of a FLUSHING page
     - Hit with the slot of the FLUSH, until the completion is applied.
   * - Read during the dump
     - Served as usual. The table no longer changes once the accepted
       commits have been answered and the queued completions applied, so such
       a read returns what the dump carries (see power fail).
   * - Commit when the ring is nearly full
     - ``cm_req_ready`` falls before the ring could overflow, and the retire
       probe runs by itself. No commit is accepted without a ring entry.
       While ``fd_ready`` stays low and the descriptor FIFO is full, no probe
       runs, so the port stays not ready until the back end takes descriptors.
   * - FULL, then retries of the same commit
     - FULL until a way of the bucket is emptied by a completion, then
       INSERTED. Each FULL starts or extends the retire run.
   * - ERROR
     - ERROR on each retry, until a core reset.
   * - Both read ports on one bucket in the same cycle
     - One is granted first. With no update between them both return the same
       value.
   * - Slot reused at one location
     - If the front end gives a page a slot that an older ring entry at the
       same bank, row and way also names, that older entry looks live when
       probed. The page is then flushed at the older entry's turn (early), and
       its own entry is dropped later as stale. During a dump the walk gives
       DUMP for both entries, so the page is dumped twice with the same slot.
       The back end must accept both.

Resets
======

The two resets are independent and either can come alone. Each is synchronized
on assertion and on release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_n`` falls
     - Within three ``clk`` edges the core is in reset, and from then all core
       ready and valid outputs are low (``rd*_req_ready``, ``rd*_rsp_valid``,
       ``cm_req_ready``, ``cm_rsp_valid``, ``fd_valid``, ``fd_done_ready``).
       Transfers in the cycles before that still complete at the port. Requests
       and completions that were accepted and not yet answered are lost with no
       response, and an offered descriptor is withdrawn without being taken.
   * - ``rst_n`` held low
     - Nothing moves on the core ports. Every SRAM is held idle, with its chip enable
       low. The register domain runs, and its AXI
       ready outputs for address and write data are low once it has seen the
       core reset (AXI access below).
   * - ``rst_n`` rises
     - The core leaves reset within three ``clk`` edges and sweeps the banks
       for 256 cycles. No core port is ready before the sweep ends, and
       STATUS[0] reads 1 from then on. The first request accepted after that
       sees an empty table, the ring is empty and the counters read 0.
   * - ``rst_reg_n`` falls
     - Within three ``clk_reg`` edges the register block is in reset and its
       AXI ready and valid outputs are low. An access in progress is dropped
       with no response. A write whose strobe already reached the core
       (INJECT, the STATUS clear) has taken effect whole or not at all. CONTROL and THRESHOLD return to their reset values and
       the core runs on with those. The core ports, counters, sticky bits and
       injection arm are not affected.
   * - ``rst_reg_n`` rises
     - The register block leaves reset within three ``clk_reg`` edges and
       accepts accesses from then on, unless the core is in reset. The first
       access reads CONTROL as 1 and THRESHOLD as 0x400.
   * - Both together
     - Each domain behaves as above, whatever the order of release.

We count the first rising ``clk`` edge after ``rst_n`` rises as edge 1. The
reset synchronizer releases the core at edge 2, the sweep writes its 256 rows,
and ``rd0_req_ready``, ``rd1_req_ready``, ``cm_req_ready`` and
``fd_done_ready`` are high from edge 259. The first transfer can therefore
happen at edge 260. When ``rst_n`` rises within the setup or hold window of
edge 1, each of these edges may come one later.

Before the sweep ends the block accepts nothing on the core ports, so the first
request a testbench can send after a core reset is in the first cycle in which
ready is high.

AXI access while the core is in reset
-------------------------------------

The register domain samples the core reset at each ``clk_reg`` edge. While that
copy is set, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are
low. An access accepted before the copy was set and answered while it is set
gets SLVERR. A read with SLVERR returns 0, and a write with SLVERR has no
effect on any register. A write answered OKAY has taken effect.

Transfers between the clocks
----------------------------

A write that acts in the core becomes a strobe of one ``clk_reg`` cycle, which
the core acts on at its first ``clk`` edge. For a core reset that falls anywhere
in that transfer, the response tells the testbench whether the write took
effect, as given above. Counter and status values cross the other way on each
core edge. The value a read returns was sampled in the ``clk_reg`` cycle of its
response, so events of the last few core cycles may be missing. The testbench
compares counters while the block is quiet.


Power fail
==========

``pwr_fail`` is latched after its synchronizer. The power-loss sequence is
described in the specification (Power-loss sequence). Consider a read answered after the response of
the last commit accepted before the freeze. If it returns a hit with slot s for
page A, then either the dump carries DUMP (A, s) or FLUSH (A, s) was offered
before the first DUMP. Every DUMP (A, s) names a page that such a read finds
with slot s. The dump may name a page more than once.

A read answered earlier in the freeze need not agree with the dump. It can be
ordered before a commit that was accepted before the power loss and is still
waiting, so it returns the old slot while the dump carries only the commit's
new slot.

The descriptors leave in this order:

1. FLUSH descriptors queued before the freeze, and those of probes in flight.
2. DUMP and ERROR descriptors of the walk, in ring order.
3. After a bad ring word (STATUS[5] set), DUMP and ERROR descriptors of the
   sweep, for each VALID or uncorrectable way, in an order left to the
   design.
4. DUMP_END.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``pwr_fail`` rises during
     - Outcome
   * - Idle or traffic
     - Within a few ``clk`` edges ``cm_req_ready`` and ``fd_done_ready`` fall.
       Each commit accepted before that is answered, and a page it inserts or
       replaces is in the dump. Reads go on as usual.
   * - A commit offered but not accepted
     - It is not accepted. The front end keeps the page.
   * - A retire probe in flight
     - It finishes. Its FLUSH, if any, leaves before the first DUMP.
   * - A completion queued or in flight
     - It finishes and may empty its way. A completion offered but not yet
       accepted is refused, and its page stays FLUSHING and out of the dump.
   * - A full ring, or ``fd_ready`` held low
     - The dump waits for the back end and loses nothing.
   * - A FULL retire run
     - Probes in flight finish, and the walk covers the rest of the ring.
   * - Retirement disabled
     - No effect on the dump, which walks the whole ring.
   * - The bank sweep after a core reset
     - The dump starts when the sweep ends. The ring is empty, so DUMP_END
       follows at once.
   * - A core reset
     - The sequencer is held in reset. If ``pwr_fail`` is still high after the
       release, the dump starts after the sweep and gives DUMP_END alone.
   * - The dump
     - No effect.
   * - ``pwr_fail`` falls again
     - No effect. The block stays frozen, then done, until a core reset.
   * - A register reset
     - No effect on the dump.

We count the first rising ``clk`` edge after ``pwr_fail`` rises as edge 1. The
synchronizer output is set at edge 2, the sequencer freezes at edge 3, and
``cm_req_ready`` and ``fd_done_ready`` are low from edge 4. Ready was still high
in the cycle before edge 4, so a commit or completion can be accepted up to and
including edge 4. When ``pwr_fail`` rises within the setup or hold window of
edge 1, each of these edges may come one later.

A high pulse shorter than three ``clk`` cycles may or may not start the
sequence. STATUS[1] reads 1 from the freeze and STATUS[2] from DUMP_END.


Registers
=========

All registers are 32 bits at word addresses. Unused bits read 0. Addresses not
listed read 0 and ignore writes, with an OKAY response. Counters are 32 bits
wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x57435501
     - Constant
   * - 0x04
     - CONTROL
     - RW
     - 0x00000001
     - [0] retire enable
   * - 0x08
     - THRESHOLD
     - RW
     - 0x00000400
     - [12:0] ring count at which the retire probe runs while enabled
   * - 0x0C
     - INJECT
     - RW
     - 0
     - Write: [1:0] bits to flip (1 or 2 arms, 0 or 3 disarms), [4] target
       (0 next bucket update, 1 next ring append). Read: [1:0] bits still
       armed (0 once taken), [4] target
   * - 0x10
     - STATUS
     - RO, W1C [5:3]
     - 0
     - [0] ready (sweep done), [1] frozen, [2] dump done, [3] bucket
       uncorrectable (sticky), [4] ring word uncorrectable (sticky), [5]
       sweep flag (sticky)
   * - 0x14
     - RING_COUNT
     - RO
     - 0
     - [12:0] ring entries appended and not yet popped
   * - 0x18
     - CORRECTED
     - RO
     - 0
     - Corrected errors, one per bucket way corrected on any of the four paths
       and one per ring word corrected when a probe or the dump walk takes it
       from the head
   * - 0x1C
     - UNCORRECTABLE
     - RO
     - 0
     - Uncorrectable errors, counted like CORRECTED
   * - 0x20
     - GRANTS
     - RO
     - 0
     - Bank grants of all four requesters, 0 to 4 per cycle, drains not
       counted
   * - 0x24
     - COMMITS
     - RO
     - 0
     - Commit responses
   * - 0x28
     - FULLS
     - RO
     - 0
     - FULL responses
   * - 0x2C
     - DESCRIPTORS
     - RO
     - 0
     - Descriptors taken by the back end

CONTROL and THRESHOLD live in the register domain and are reset by
``rst_reg_n``. INJECT, STATUS and the counters live in the core domain and are
reset by ``rst_n``.

The testbench measures bank requests per cycle as the change in GRANTS over a
window divided by its length in ``clk`` cycles.

STATUS[3] is set whenever one of the four paths finds an uncorrectable bucket
way.
STATUS[4] and STATUS[5] are set by an uncorrectable ring word, at a probe or
during the dump walk. Writing 1 to STATUS[5] clears the sweep flag, and a later
dump then skips the sweep, so software clears it only once it has dealt with the
lost ring entry.

Error injection
---------------

A write of INJECT arms the injection. For target 0 the next bucket update
leaving on the write bus has bit 0 of way 0's entry flipped, and bit 1 as well
when two bits are armed. Those are ``lpn[0]`` and ``lpn[1]`` of way 0. For
target 1 the next ring append has bit 0 of its word flipped (``slot[0]``), and
bit 1 (``slot[1]``) as well when two bits are armed. The arm is then spent.
The bank sweep after a core reset takes no injection. An arm written during
the sweep, while AXI is already open, waits for the first bucket update or ring
append. When
a commit update and a retire update leave on the same cycle, which one takes the
error is left to the design, so a test that needs a known target stops
retirement first.

One flipped bit is corrected on each later decode of that word and counted
each time. Each of the four paths counts the ways that it decodes from the SRAM
or the write buffer, also when the window then gives it a newer bucket, and
STATUS[3] follows the same decodes. Two flipped bits make the way or the ring word uncorrectable. A read
that takes its bucket from the window within four cycles of the update sees the
value without the injected error, and that error is not counted for it.
