Release 1.1 run (route-07, eco-16 to eco-18, signoff-09)
========================================================

Release 1.1 is commit 4e7dc63. Its database comes from ``make signoff`` on a
fresh clone of commit 76296eb with an empty build folder, started at 05:12.
The commits after 76296eb changed the clock guides and set them back
(fb3b985, 456d799, so ``flow/clock_guides.tcl`` has the content of 76296eb)
and removed the ``scan_en`` slew row from the pending list (4e7dc63). The
clone was fast-forwarded to 4e7dc63 once ``make signoff`` had ended, and
sign-off ran again on the same database. For most of the run the clean clone
of fb3b985 (route-06d) and a few clock-only routes (route-06a to 06c) ran
beside it on the 15 cores.

===============================  ==========  ========
Step                             Ended       Time
===============================  ==========  ========
Synthesis to placement           05:22       10 min
Clock tree                       05:28       6 min
Global route and repair          05:56       28 min
Detailed route                   06:22       26 min
ECO rounds 1 to 3                06:57       35 min
GDS and views                    07:05       8 min
``signoff run``                  07:18       13 min
Project checks                   07:53       35 min
===============================  ==========  ========

``make signoff`` took 2 h 41 min (9,653 s), 1 h 47 min of it to the GDS.

Route and ECO
-------------

::

   [INFO DRT-0199]   Number of violations = 0.
   eco-16  before   setup WNS    -1.77 ps  TNS      -1.77 ps   hold WNS   -21.30 ps
   eco-16  tree nets opened for slew repair: 2 scan_en_tree_3_1_net scan_en_tree_1_402_net
   eco-16  [INFO RSZ-0038] Inserted 266 buffers in 176 nets.
   eco-16  tree nets split at their far loads: 1
   eco-16  [INFO RSZ-0032] Inserted 96 hold buffers.
   eco-16  after    setup WNS    40.66 ps  TNS       0.00 ps   hold WNS    -3.75 ps
   eco-17  [INFO RSZ-0038] Inserted 8 buffers in 10 nets.
   eco-17  [INFO RSZ-0032] Inserted 6 hold buffers.
   eco-17  after    setup WNS    49.99 ps  TNS       0.00 ps   hold WNS     4.02 ps
   eco-18  slew, capacitance and fanout violations: 0
   eco-18  no violations, so the routing is left as it is

The route was the same as in release 1.0 (route-05), since the stages before
the ECO had the same inputs. The difference is in the first ECO round: repair
again left ``scan_en_tree_3_1_net`` over the limit, and the ECO split it, with
a buffer of the tree's own cell driving the far loads from their centre. The
third round had nothing left to do.

Sign-off
--------

The run inside ``make signoff`` (signoff-09), on the list of 76296eb::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row wcu:electrical: remove the row
   SIGNOFF FAIL wcu (not signed off): 28 passed; failed: electrical

Every electrical item passed (worst slew 0.282 ns at SS, 0.299 ns at FF, at
``_54412_/B``; worst capacitance 18.98 fF against 23.04 fF), and the stale
pending row failed the check. With the row removed (4e7dc63),
``signoff run signoff/wcu.toml`` on the same database (signoff-09b)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS wcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup slack +49.99 ps and hold slack +4.02 ps in both modes at
every corner, port-register skew 33.7 ps on ``clk`` (3.0 ps on
``clk_reg``), clock-pin slew 50.8 ps at TT, IR drop 1.31% (VSS, 9.15 mV;
VDD 1.21%), power 104.05 mW, 815,206 um of wire. ``--record`` on that
database (signoff-09r) wrote runs/signoff.csv and passed (28 checks, record
not applicable). ``signoff run signoff/wcu.toml --release`` then read the
recorded figures back under the release bars (signoff-09x)::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS wcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks
--------------

::

   check-floorplan-final        PASS     utilization 52.00%, 445 pins, 0 off their side
   check-floorplan-final-bad    PASS
   scan-shift-final             PASS     20 chains, 1420 shift cycles
   scan-shift-final-bad         PASS
   reset-x                      PASS
   reset-x-bad                  PASS
   reset-x-sram-bad             PASS
   clock-tree                   PASS     clk skew 72.3 ps SS, 60.9 ps TT, 55.3 ps FF; insertion 304.9 ps
   clock-tree-bad               PASS
   vt-mix                       PASS     SLVT 6.7% (4,330 of 64,323 logic cells)
   vt-mix-bad                   PASS
   layout-report                FAIL     18.96 um of upper clock wire below M6
   layout-report-bad            PASS
   acceptance                   PASS     31 track nets and the placeholder net, 0 violations
   acceptance-bad               PASS     both bad abstracts fail on their own net
   acceptance-timing            PASS     412 of 439 ports, largest difference 4.2 ps (11.9 ps on scan ports)
   acceptance-timing-bad        PASS     the FF view as SS fails by 290.9 ps at rd0_rsp_valid

The clock tree at SS: ``clk_reg`` insertion 287.6 ps, its mean 13.1 ps from
the ``clk`` mean, and the ``fd_`` port registers 39.3 ps from the clock mean.
The acceptance timing counts ``clk`` budgets from 259.1 ps and ``clk_reg``
budgets from 272.1 ps.

The layout report is the release 1.0 figure again, since the clock nets were
routed the same way::

     above the leaf level below M6: 863.967 um, of which 845.007 um pin access and 18.960 um outside it, on 36 nets
   FAIL  non-leaf clock below M6        18.960 um outside pin access, 36 nets clock_tree_top_396_net (2.256 um, 25 landings or patches), ...
   PASS  reserved M6 shapes             0 of 45882 M6 shapes
   PASS  reserved M7 shapes             0 of 19642 M7 shapes
   PASS  keep-out shapes M1-M7          0 shapes

A fourth attempt on it during this run (route-06) did not close it, so it
stays in the pending list, and the block is not signed off although
sign-off itself passes.
