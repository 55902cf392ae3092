Clock tree, third attempt (cts-03)
==================================

``cts-02h`` left hold at -38.6 ps after 17,950 hold buffers. This series
found two causes and fixed both: scan chains that crossed clock-gate branches
at every step, and gated branches whose mean latencies the tree builder left
up to 100 ps apart. Every run starts from the committed placement of its
commit. Figures are at placement parasitics, latencies at the slow corner
unless marked.

Scan chains by clock branch (cts-03a)
-------------------------------------

We counted what each of the 17,950 hold buffers of ``cts-02h`` drove. About
12,000 sat on scan paths (SI pins), 1,553 on SRAM inputs and the rest on
functional paths. A chain that takes the flops of a vertical stripe in order
moves from one gate's subtree to another at almost every step, and each such
step is a hold path across two subtrees. ``flow/scan_chains.tcl`` now groups
the flops by the net on their clock pin, cuts large groups into pieces of at
most 200 flops, and visits the pieces column by column::

   clock branches: 120, pieces: 126
   branch changes along chains: 124

With the tree of ``cts-02h`` unchanged, hold buffers fell from 17,950 to
8,534 and hold TNS from -2.05 ns to -0.05 ns. Of the 8,534, only about 360
still drove SI pins.

Leaf balance (cts-03b, cts-03c)
-------------------------------

The remaining hold buffers sat between branches. Grouped by clock gate, the
flops of one gate lie within about 10 ps of each other, but the gate means
spread from 399 ps (``u_commit.u_commit_gate``) to 500 ps (bank 7's entry
gates), and the ungated flops from 423 to 515 ps. ``flow/cts.tcl`` now puts
delay cells in front of every leaf driver (a buffer or a clock gate that
drives sinks) whose sinks arrive more than 15 ps before the leaf at the 90th
percentile, in four passes::

   leaf means, pass 0: 1514 leaves, 345.1 to 514.7 ps, target 436.6 ps
   leaf means, pass 3: 1514 leaves, 425.8 to 535.8 ps, target 445.5 ps
   leaf delay cells: 1865

``cts-03b`` built the tree from LVT buffers and ``cts-03c`` from SLVT
buffers. The SLVT tree is about 55 ps shorter at every level and needed fewer
hold buffers. Both also moved each SRAM's ungated request registers onto the
net that clocks the SRAM, and those leaves stayed late (up to 536 ps),
because the moved registers lengthened them.

SRAM leaf buffer (cts-03d, cts-03e, cts-03f)
--------------------------------------------

``cts-03d`` gave each SRAM and its request registers a buffer of their own,
placed at the centre of its sinks. Hold repair then inserted 20,742 buffers,
almost all on the SRAM write-data pins. ``cts-03e`` moved that buffer two
levels up the tree and balanced the SRAM leaves to 40 ps ahead of the flops,
and the first hold path still failed by 135 ps at the fast corner. The
report shows why: the buffer sat among the registers, and the wire to the
SRAM clock pin added 119 ps::

   sram_leaf10333/Y (BUFx8_ASAP7_75t_SL)          59.8  272.0 ^
   g_bank[1].u_bank.u_sram.u_macro/clk           118.6  390.6 ^
   -135.1   slack (VIOLATED)

``cts-03f`` places the buffer at the SRAM clock pin, as a BUFx12. The SRAM
clock pins now arrive at 362 to 430 ps, ahead of the flop mean of 438 ps, and
before repair hold failed at 1,191 endpoints for -14.7 ns of TNS (1,761 and
-26.7 ns in ``cts-03c``). Repair needed 2,204 hold buffers::

   [INFO RSZ-0032] Inserted 2204 hold buffers.
   worst slack max 1.99
   worst slack min -8.71
   hold buffers: 2204
   Design area 28892 um^2 59% utilization.

The latency by sink class after repair (``cts_sinks.rpt``)::

   sinks                   count      min     mean      max
   clk flops               12868    384.9    437.6    492.9
   clk clock gates           119    234.1    306.0    378.6
   clk SRAM clock pins        10    361.8    386.0    429.6
   clk_reg flops              92    461.2    463.3    465.1

``flow/cts.tcl`` builds the tree of ``cts-03f``, and routing starts from it.

Results
-------

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                 cts-03a     cts-03b     cts-03c     cts-03d     cts-03f     Target
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Tree buffers                           LVT         LVT         SLVT        SLVT        SLVT
``clk`` flops (ps)                     393 to 518  469 to 667  409 to 547  not kept    385 to 493  350
``clk`` SRAM clock pins (ps)           423 to 515  456 to 572  394 to 468  not kept    362 to 430  with flops
``clk_reg`` flops (ps)                 488 to 491  519 to 523  461 to 465  not kept    461 to 465  420
Setup WNS at SS after repair (ps)      -7.9        -3.3        +2.0        +2.0        +2.0        0
Hold WNS after repair (ps)             -19.8       -35.2       -9.8        -4.5        -8.7        0
Hold TNS after repair (ns)             -0.05       -0.49       -0.47       -0.01       -0.03       0
Hold buffers                           8,534       7,191       5,634       20,742      2,204
Design area (um2)                      29,200      29,278      29,140      30,243      28,892
Utilization                            59%         59%         59%         61%         59%         52%
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

What failed or was not checked
------------------------------

Insertion delay misses 350 ps in every run, and the flop spread of
``cts-03f`` (108 ps) is over the 80 ps skew target, with the tail above the
90th percentile. The clock reports here are at placement parasitics with
clock wires on M5. ``cts-03b`` to ``cts-03f`` ran at four threads, the count
that the flow now pins for this stage. ``cts-03a`` to ``cts-03e`` ran from
working-tree versions of ``flow/cts.tcl`` on commit 0be4b9e, and only the
script of ``cts-03f`` is committed (f9dc301). The balance pads early leaves up
to the 90th percentile, so it trades insertion for skew and hold. Hold after
repair is slightly negative in every run because ``detailed_placement`` moves
the new buffers after the repair. The remaining violations are left to the
routing stage's repair and the ECO stage.
