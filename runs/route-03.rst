Routing and ECO of the built clock tree (route-03, eco-07, eco-08)
==================================================================

Run route-03 is the clean-checkout ``make signoff`` of commit dfa17e6 (empty
build folder, started 17:59), which rebuilt synthesis, floorplan, grid and
placement, built the tree of cts-05, routed, and stopped in the first ECO
round. The later runs continue from its routed database in a scratch folder.

Global and detailed routing
---------------------------

Global routing ended with no overflow (951,330 um), and repair on its
parasitics left setup +7.5 ps and hold +4.3 ps with 2,113 hold buffers. The
detailed router reached 0 violations in 34 minutes at eight threads
(812,740 um, 869,587 vias).

Clock wire below M6 above the leaves
------------------------------------

The stock tree's 1,802 um (eco-04) came from 158 buffer-to-buffer nets. With
the built tree the layout report reads::

   1607 nets from clk and clk_reg through 411 buffers and inverters and 1194 clock gates
   1332 leaf nets, 275 above the leaf level
   above the leaf level below M6: 1175.357 um, of which 895.814 um pin access
     and 279.543 um outside it, on 44 nets
   FAIL  non-leaf clock below M6  279.543 um outside pin access, 44 nets
     clock_tree_top_396_net (59.436 um, 81 landings or patches),
     clock_tree_top_390_net (104.723 um, 57 landings or patches), ...

``clock_tree_top_396`` is the root and ``top_390`` a level-1 buffer. A fresh
global route of the cts database showed the same: most upper nets stay within
M6 and M7, and a few long ones get guides on M3 and M5. The new stage
``flow/clock_guides.tcl`` gives those nets guides of their own (an M6 run on
the driver's row, M7 runs up the sinks' columns, via stacks at the pins).
Routed again in the project's build folder:

=========================================  ============  ==============
Guides                                     Outside pin   Nets
                                           access
=========================================  ============  ==============
Global router's (route-03)                 279.5 um      44
Own guides on the 12 nets it left low      19.0 um       36
Own guides one track wide on all 277 nets  88.9 um       75
=========================================  ============  ==============

The second row is committed. What remains are M5 jogs of the detailed router
between M6 tracks (via landings at y = 110.5 um along the root's M6 run, for
example) on nets whose guides span a few tracks. Forcing one track made the
router jog more.

ECO rounds
----------

The first round stopped in legalization::

   [WARNING DPL-0005] Overlap check failed (2).
   [WARNING DPL-0011] Padding check failed (2).
    _51731_
    u_core_reset.reset$_DFF_P_
   [ERROR DPL-0033] detailed placement checks failed.

Repair had resized a locked cell in place, and the larger cell overlapped its
neighbour. Resized cells are now free to move in legalization, and the round
went through (eco-07, on route-03's database)::

   before   setup WNS   -49.69 ps  TNS   -1339.55 ps   hold WNS   -15.87 ps
   ports without a buffer: 52
   [INFO RSZ-0038] Inserted 264 buffers in 179 nets.
   [INFO RSZ-0032] Inserted 398 hold buffers.
   resized cells free to move: 5
   after    setup WNS   -45.10 ps  TNS   -1104.75 ps   hold WNS     1.25 ps

The setup repair reported +9.4 ps after four resizes, but the routed and
extracted result is -45.1 ps. Starting the incremental global router drops
the extracted parasitics, and the repair estimates the nets it touches, so it
judged the binding paths met. The second round now reads the extraction again
before repair and starts from -45.1 ps, yet still finds no setup violation
after its slew repair.

The failing paths are the commit decision loop of edge 6, launched by
``g_stage[5].g_path[2].row[0]`` at 321.0 ps and captured by
``u_commit.commit_bucket_decided[6]`` at 228.3 ps (SS). The 93 ps of skew
between them is the cause.

Clock tree, routed and extracted (``make clock-tree`` on eco-07, SS)
--------------------------------------------------------------------

::

   clock     flops  srams    min     mean      max     skew
   clk       12868     10  229.5    295.8    349.2    119.6
   clk_reg      92      0  280.9    285.3    287.4      6.5
   FAIL  clk skew        119.6 ps, from u_ring.g_ahead[6].stored[30]$_DFF_P_/CLK
                         to g_bank[6].u_bank.g_entry[2].row[2]$_DFF_P_/CLK (limit 80)
   PASS  clk insertion   349.2 ps at g_bank[6].u_bank.g_entry[2].row[2]$_DFF_P_/CLK
   PASS  clk_reg balance mean 285.3 ps against 295.8 ps on clk, -10.5 ps (limit 80)
   FAIL  fd_ to clk mean 63.8 ps from the clock mean at u_retire.fifo_read[0] (limit 62.5)

==============================  ===============  ===============
Item (SS, extracted)            Stock tree       Built tree
                                (signoff-05)     (eco-07)
==============================  ===============  ===============
``clk`` skew                    169.5 ps         119.6 ps
``clk`` insertion               535.2 ps         349.2 ps
``clk_reg`` insertion           469.3 ps         287.4 ps
``clk_reg`` to ``clk`` mean     +37.4 ps         -10.5 ps
Setup slack after ECO           +2.4 ps          -45.1 ps
Hold slack after ECO            +4.0 ps          +1.25 ps
==============================  ===============  ===============

At the tree stage the same tree read 65 ps of skew on placement parasitics
with the clock nets on M5. The routed upper nets lie on M6 and M7, which have
about 60% of M5's resistance, and the leaves on M2 and M3, which have about
twice it, so the tree stage misjudges both. Balancing at the tree stage
against a closer estimate, or trimming early leaves on the routed database,
is the next step.

Not done
--------

The second ECO round on eco-07 (eco-08) and a sign-off run of it had not
finished when this record was written. The clean-checkout run of 989f860,
which carries the legalization fix and the clock guides, was still running.
