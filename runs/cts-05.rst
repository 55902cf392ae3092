Clock tree built from the sinks (cts-05)
========================================

Run cts-05 replaces the stock tree builder with ``flow/clock_tree.tcl`` on
the placement of place-05 (commit 7bc2664, four threads). Before it, the
stock tree with delay cells on early leaves (cts-04) gave flop arrivals of
418 to 540 ps at SS on placement parasitics, 122 ps of spread, and 1,598 delay
cells.

Cause
-----

The stock builder balances branches behind clock gates only coarsely. The
ICGx1 gates of the netlist each drove up to 183 registers over boxes up to
130 um wide, through a tree of their own below the gate, so gated branches had
more stages than free ones and the leaf delay cells had to pad the rest.

Fix
---

The tree is built level by level from the sinks: leaf clusters of at most 24
clock pins within 30 um (half perimeter), branch clusters of at most 6 leaf
drivers within 40 um, and a root with two levels of quarter splits at the
medians, from a trunk buffer at the pin. A gated cluster's leaf driver is a
copy of its clock gate (ICGx8DC), so every register passes six cells. The
SRAM clock pins hang on the branch nets. The leaf delay cells and the SRAM
leaves are gone. ::

   clk tree: 119 clock gates with 1075 copies, 1332 leaf drivers and SRAM pins, 248 branches, 398 buffers
   clk_reg delay buffers: 2
   clock nets typed CLOCK and dont_touch: 1607
   [INFO RSZ-0032] Inserted 2880 hold buffers.
   worst slack max 9.91
   worst slack min 1.41

The cluster sizes were chosen from six builds judged at this stage, all on
place-05 (late arrivals of the ``clk`` flops at SS, placement parasitics):

================================================  ==========  ==========
Build                                             Flops (ps)  Spread
================================================  ==========  ==========
One gate per group, ICGx4 driving leaf buffers    298 - 501   203 ps
Gate copies, leaf 30 um, branch 8 within 40 um    276 - 341   65 ps
Gate copies, leaf 40 um, four top levels          287 - 379   92 ps
Gate copies, leaf 40 um, branch 16 within 60 um   278 - 388   110 ps
Gate copies, leaf 30 um, branch 8 within 30 um    287 - 351   64 ps
Gate copies, leaf 30 um, branch 6 within 40 um    279 - 344   65 ps
================================================  ==========  ==========

The first build kept one gate per group. Its ICGx4 outputs reached 284 ps of
slew at SS on the wide groups, which is why each cluster got its own gate.
The last build is the committed one. Placing each top buffer at the middle of
its children's box instead of at the centroid of its nodes changed nothing
(82 against 84 ps on the 40 um leaves).

After repair, by sink class (SS, placement parasitics)::

   sinks                   count      min     mean      max
   clk flops               12868    278.3    315.2    343.5
   clk clock gates          1194    260.9    285.0    307.3
   clk SRAM clock pins        10    283.2    297.7    308.2
   clk_reg flops              92    289.6    294.1    295.8

=====================================  ==========  ==========
Item                                   cts-04      cts-05
=====================================  ==========  ==========
``clk`` flop arrivals at SS            418 - 540   278 - 344
Spread of the ``clk`` flops            122 ps      65 ps
Delay cells in the tree                1,598       2 (port of ``clk_reg``)
Clock gates (leaf drivers)             119         1,194
Hold buffers                           1,834       2,880
Clock nets                             3,895       1,607
=====================================  ==========  ==========

What is not yet known
---------------------

These figures rest on placement parasitics with the clock nets estimated on
M5. The routed tree is judged by ``make clock-tree`` on the final database.
The hold buffers grew by a thousand, mostly on SRAM write-data pins, since the
SRAM clock is now only one leaf stage early and the request registers no
longer share its leaf.
