=========================
Washita-WCU design review
=========================

The plan was reviewed against the requirements before design work began. Each
finding was shown with a concrete case worked through the plan, and the plan was
then fixed. DR-1 to DR-22 come from that review. A second review of the plan
against the requirements gave six more cases, numbered DR-23 to DR-28 here. A
finding is serious when it loses or corrupts data, breaks the order of reads
and dump, hangs the block or misses a target, and lesser otherwise.

The last column names what fails without the fix. Testbench runs are given by
their ``+test`` argument, the models are described in Ordering protocol models, and
flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A commit to a bucket, then a read of that bucket granted one cycle later.
       The read checked the window one stage before the commit had decided, so
       it gave back the slot the commit had just replaced, although the commit's
       response already said REPLACED.
     - Serious
     - The window is checked at edge 6 by all four paths. It holds four cycles
       of decisions, the previous cycle's included, and the newest matching
       record by grant cycle wins.
     - ``test=order`` (read 1 to 8 cycles after a commit, commit 0 to 20
       cycles after a probe of the bucket, reads in every cycle around a
       completion), pipeline model (order)
   * - DR-2
     - The stage table left out the edge at which the SRAM takes its address, so
       reads needed eight cycles with nothing to spare. A buffered update was
       also removed from the buffer one cycle ahead of its SRAM write, and a
       read in that cycle saw neither copy.
     - Serious
     - Stages are counted by edge, and SRAM data pass forwarding and the
       crossbar into the edge-4 register directly, so reads take seven cycles. A
       buffer entry is kept, and compared, until its SRAM write.
     - ``test=order`` (latency, reads and commits beside forced drains),
       pipeline model (order)
   * - DR-3
     - With four-entry write buffers and credits held until the drain, the model
       reached only 2.98 to 3.09 bank requests per cycle with eight banks, too
       close to the 3.0 target.
     - Serious
     - Six entries per bank, which gives 3.23 with eight banks and 2.41 with
       four.
     - ``test=workload`` (``FIGURE bank_requests_per_cycle``), and the project's
       four-bank run under the pending key ``banks4_throughput``
   * - DR-4
     - The ring one entry short of full, ``fd_ready`` low so nothing retired,
       and nine commits already taken. The registered ready dropped too late,
       eight appends had no ring entry, and their pages could then be neither
       flushed nor dumped.
     - Serious
     - A ring entry is reserved when a commit is accepted and given back on FULL
       or ERROR. The commit port drops ready once the free entries no longer
       cover the reservations plus a margin, and a short ring forces the retire
       probe.
     - ``test=ring_full``, message model (reservations fit the ring)
   * - DR-5
     - Reads hitting one bank in each cycle left its write buffer no free slot.
       Commits to that bank stalled for as long as the reads lasted, and the
       power-loss drain could not finish.
     - Serious
     - The arbiter hands out drain slots and forces one when a bank has buffered
       entries and no credit left. During the power-loss drain, drains win over
       reads.
     - ``test=order`` (commits to one bank under reads on both ports),
       ``test=power_fail`` (commits waiting behind such reads at the power
       fail), pipeline model (drain)
   * - DR-6
     - A double error in way 1, then a commit that replaces the page in way 0.
       The update encoded way 1's raw bits afresh, so way 1 later decoded clean
       as the wrong page or slot.
     - Serious
     - A flag for each uncorrectable way reaches the encoder, which stores that
       way with its check bits inverted, so the error stays detectable.
     - ``test=ecc`` (double injection, REPLACED on the other way, reads then
       give error)
   * - DR-7
     - When the ring word at the head, or the bucket way it points to, could not
       be corrected, the retire and the dump found no slot to match and dropped
       the entry, though the page still read as a hit.
     - Serious
     - Such an entry produces an ERROR descriptor and a sticky status bit. It is
       not dropped without a trace.
     - ``test=ecc``
   * - DR-8
     - ``rst_n`` fell partway through a cycle in which valid and ready were both
       high. The ready register stayed high until the next edge, so the front
       end saw a transfer complete that the reset then discarded.
     - Serious
     - The domain's reset masks all ready and valid outputs, now using the
       synchronized reset (DR-26).
     - ``test=resets`` (reset in mid-transfer), four-state reset simulation
   * - DR-9
     - Two correctable errors in consecutive core cycles landed in one
       ``clk_reg`` period and counted as one. An injection armed from the
       register domain could also corrupt two writes in a row.
     - Serious
     - Counters and the injection arm were moved into the core domain, and the
       register block reads them over the timed path.
     - ``test=ecc`` (errors in consecutive cycles count twice, one injection per
       arm)
   * - DR-10
     - The middle band was 39 um tall, yet any cross-section of it had to pass
       at least 512 crossbar bits and the 272-bit write bus, and the plan sized
       it only after RTL freeze had already fixed the outline.
     - Serious
     - The outline became about 210 x 235.5 um, with a 59.5 um band and a 22 um
       west zone. The first global route sets the band and channel sizes before
       freeze.
     - Flow run: first global route and its congestion map
   * - DR-11
     - MY and R0 in the south row placed each macro's ``rd_out`` pins on the
       side away from the band, 50 to 86 um off, which cost about 35 mm of extra
       crossbar wire.
     - Serious
     - The south row uses R180, MX, R180, MX.
     - Floorplan check in CI (macro orientation)
   * - DR-12
     - The port pattern that sets the AXI budget also caught an AXI-style reset
       name, which would have held the reset to a 1.25 ns synchronous input
       budget.
     - Serious
     - The register reset is called ``rst_reg_n``.
     - Sign-off lock and design stages (port budgets by pattern)
   * - DR-13
     - A ``pwr_fail`` pulse of less than one cycle may slip past the
       synchronizer.
     - Lesser
     - The pulse must last at least three core cycles, and the sequencer latches
       it.
     - ``test=power_fail`` (three-cycle pulse), sign-off crossing check
   * - DR-14
     - Reusing a slot at one location makes an old ring entry appear live, so a
       page may be flushed ahead of its turn or dumped twice.
     - Lesser
     - Both outcomes are specified in the interface (Order), and neither loses a
       page.
     - Message model (no live page missing from the dump), ``test=order``
       (slot reused by one page, flushed once and dumped twice)
   * - DR-15
     - The drain ahead of the dump did not include the ring's append buffer.
     - Lesser
     - The append buffer is drained too.
     - ``test=power_fail`` (commits accepted up to the freeze edge), pipeline
       model
   * - DR-16
     - The kit's SRAM model puts X on ``rd_out`` in cycles with ``ce_in`` low.
     - Lesser
     - Bank data are used only in the cycle after a read.
     - Four-state reset simulation
   * - DR-17
     - With the threshold at 0 the probe would run on an empty ring.
     - Lesser
     - An empty ring blocks the probe.
     - ``test=order`` (threshold 0 on an empty ring, no descriptor and the
       count stays 0)
   * - DR-18
     - The first chain plan, 16 chains of 900 flops, left only 10% margin.
     - Lesser
     - 20 chains of at most 800 flops.
     - Scan shift simulation, CI scan check
   * - DR-19
     - To run one probe per cycle, the descriptor FIFO needs depth for the probe
       latency plus the ``fd_ready`` round trip.
     - Lesser
     - The depth rule is in the specification (Ring and descriptor FIFO).
     - ``test=workload``, ``test=ring_full`` (descriptor FIFO full while
       ``fd_ready`` is low)
   * - DR-20
     - At the fast corner about 1,200 SRAM input pins need roughly 25 ps of
       added hold delay.
     - Lesser
     - The SRAM clock pins hang on the tree's branch level, one leaf stage
       (about 25 ps at SS) ahead of the registers, and hold repair pads the
       rest. Run cts-05 needed 2,880 hold buffers in all.
     - Sign-off hold at FF, run cts-05
   * - DR-21
     - An interface's port registers can be 200 um apart, yet their clock
       arrivals must stay within 5% of the period of their mean.
     - Lesser
     - This is a clock-tree target.
     - Project clock-tree script
   * - DR-22
     - Some coordinates did not sit on the grid, and ring macro B was 0.03 um
       too narrow in the drawing.
     - Lesser
     - Coordinates are given before snapping, and the ring figures are
       corrected.
     - CI floorplan check
   * - DR-23
     - Six commits to bank 0 in cycles 0 to 5, then reads of bank 0 in each
       cycle. A credit came back as its update entered the buffer, so the full
       buffer showed six free credits and no drain was forced. A seventh commit,
       already answered, then had an update with no place to go.
     - Serious
     - A credit returns at the edge at which the SRAM stores the update, or at
       edge 7 from the decision register if nothing is written.
     - ``test=order`` (this sequence), pipeline model
   * - DR-24
     - The retire removed page A's entry as soon as it queued FLUSH (A, 5), and
       the back end held ``fd_ready`` low. Reads of A then missed and the host
       got the older copy from NAND. A dump at that moment also disagreed with
       the reads.
     - Serious
     - The way turns FLUSHING and keeps answering reads. The back end reports
       the page programmed on the new completion port, and the way is emptied
       only if its slot still matches. A waiting completion holds commits to
       its bank until it is granted, which the message model showed to be
       needed once a slot can be reused.
     - ``test=order`` (reads of FLUSHING pages, a completion held behind
       reads of its bank and the slot committed again), message model (reads
       agree with the dump, data)
   * - DR-25
     - A double error in the ring word at the head. Keeping the head in place
       repeated the ERROR and stopped retirement until the ring filled. Moving
       on left a live page with no ring entry, so neither the flush nor the dump
       would reach it.
     - Serious
     - The head moves on after one ERROR and sets the sweep flag. The dump then
       reads all buckets before DUMP_END and dumps each VALID way.
     - ``test=power_fail_ring_error``, message model (every valid way has a
       ring entry)
   * - DR-26
     - ``rst_reg_n`` asserted just before a ``clk_reg`` edge. A synchronizer
       with an asynchronous clear switched control flops within their setup
       window, and core logic that reads them on a timed path could see two
       different values. Asserting ``rst_n`` disturbed ready and valid at the
       neighbouring blocks in the same way.
     - Serious
     - Both resets pass through a two-flop synchronizer on assertion as well as
       release. That one signal resets the flops and masks ready and valid, and
       the minimum lengths count its cycles.
     - ``test=resets`` (minimum length in each phase of a transfer), sign-off
       crossing check
   * - DR-27
     - Threshold at 64, two pages filling a bucket, and only their two ring
       entries. A third page for that bucket got FULL, each retry gave its
       reservation back, the ring count stayed under the threshold, and nothing
       ever emptied the bucket.
     - Serious
     - A FULL keeps the retire probe running, regardless of the enable bit and
       threshold, until all ring entries that existed at the FULL have been
       probed. The front end is expected to retry FULL.
     - ``test=ring_full`` (FULL with the retire disabled, also right behind
       the commit that filled the bucket), message model (deadlock)
   * - DR-28
     - With only ``rst_n`` held low, a write that armed an injection was
       accepted and answered OKAY, but the core's arm was in reset and no error
       was ever injected. A counter read also completed.
     - Serious
     - awready, wready and arready stay low while the register domain's copy of
       the core reset is set. Accesses accepted before it and answered during it
       get SLVERR.
     - ``test=axi`` (access during a core reset)


Raised and not changed
======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Reason
   * - The cell limit of 100,000 allows a netlist three times the plan.
     - The limit only catches a synthesis that runs away, since the settings
       alone can shift the count by half. The project's own count holds the size
       to about 50,000 instances against the specification (Planned size).
   * - The limits set no goal on clock skew or insertion.
     - The command's figures cover the registers of one level and leave the
       macro clock pins out. A project script checks skew and insertion for each
       clock against 80, 350 and 420 ps.
   * - The limits list no crossing for ``pwr_fail``.
     - Crossings are named after the registers of the implementation, so the
       project's sign-off configuration declares ``pwr_fail`` as a synchronizer
       crossing.
   * - 1.5 requests per cycle at four banks is not locked.
     - The sign-off testbench runs only the default ``BANKS``. A separate four-
       bank run of the project tracks the figure under a pending key until it
       passes.
   * - Alignment of ``clk_reg`` at the boundary, given its 420 ps insertion
       target.
     - Dividing ``clk`` and aligning the edges at the pins is the job of the
       chip's clock generator, as the integration notes (Clocks) say. 420 ps remains
       an upper bound, and the register tree is balanced to the core tree.
