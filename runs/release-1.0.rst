Release 1.0 run (route-05, eco-12 to eco-14, signoff-08)
========================================================

Release 1.0 is commit e716825. Its run is ``make signoff`` on a fresh clone
with an empty build folder, started at 00:38 on commit 1a8cf00. The clone was
fast-forwarded to e451b84 during global routing and to e716825 during
detailed routing, before the first ECO round. The commits in between changed
only the ECO script, the abstract, the acceptance checks, the timing view
script and a test case, all of which are read when their stage starts, so the
stages before the ECO ran on the same input content as e716825 would give
them. It ran beside other jobs on the 15 cores.

===============================  ==========  ========
Step                             Ended       Time
===============================  ==========  ========
Synthesis to placement           00:48       10 min
Clock tree                       00:55       7 min
Global route and repair          01:38       43 min
Detailed route                   02:11       33 min
ECO rounds 1 to 3                03:02       51 min
GDS and views                    03:10       8 min
``signoff run``                  03:28       18 min
Project checks                   04:18       50 min
===============================  ==========  ========

Route and ECO
-------------

::

   [INFO DRT-0199]   Number of violations = 0.
   eco-12  before   setup WNS    -1.77 ps  TNS      -1.77 ps   hold WNS   -21.30 ps
   eco-12  tree nets opened for slew repair: 2 scan_en_tree_3_1_net scan_en_tree_1_402_net
   eco-12  [INFO RSZ-0038] Inserted 266 buffers in 176 nets.
   eco-12  [INFO RSZ-0032] Inserted 96 hold buffers.
   eco-12  after    setup WNS    45.06 ps  TNS       0.00 ps   hold WNS    -2.14 ps
   eco-13  [INFO RSZ-0038] Inserted 5 buffers in 9 nets.
   eco-13  [INFO RSZ-0032] Inserted 6 hold buffers.
   eco-13  after    setup WNS    44.76 ps  TNS       0.00 ps   hold WNS     4.01 ps
   eco-14  tree nets opened for slew repair: 1 scan_en_tree_3_1_net
   eco-14  [INFO RSZ-0034] Found 5 slew violations.
   eco-14  nets rerouted: 0
   eco-14  scan_en_tree_2_2/A   320.00  340.88  -20.88 (VIOLATED)
   eco-14  scan_en_tree_2_5/A   320.00  321.40   -1.40 (VIOLATED)

Route-05 gave the same result as route-04, since the stages before the ECO
had the same inputs. The third round found the ``scan_en`` tree net over the
limit again, opened it, and repair inserted nothing on it.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst scan_en_tree_2_2/A 0.338 ns (at most 0.32), scan_en_tree_2_5/A 0.3201 ns
           fail slew/func/FF: 2 pins over; worst scan_en_tree_2_2/A 0.3409 ns (at most 0.32), scan_en_tree_2_5/A 0.3214 ns
   FAIL  record       17 of 18 items passed
           fail setup_slack_ns: 0.044758, recorded as 0.012525 (within 0.025)
   SIGNOFF FAIL wcu (not signed off): 27 passed; failed: record; open: electrical

The record held signoff-06's figures. ``signoff run signoff/wcu.toml
--record`` on the same database (signoff-08r) wrote the release figures to
runs/signoff.csv and ended with SIGNOFF OPEN (27 passed, open: electrical).
That file was committed after the release commit, and the release run below
read it from the clone's working tree.
``signoff run signoff/wcu.toml --release`` then gave (signoff-08x)::

   FAIL  electrical   7 of 13 items passed
   SIGNOFF FAIL wcu (not signed off): 28 passed; failed: electrical

The release bars count the open electrical row as a failure. Every other
check passed, the record included.

Project checks
--------------

``make signoff`` took 3 h 35 min (12,875 s) and ended with this summary::

   signoff run                  FAIL (exit 1)
   check-floorplan-final        PASS     utilization 52.00%, 445 pins, 0 off their side
   check-floorplan-final-bad    PASS
   scan-shift-final             PASS     20 chains, 1420 shift cycles
   scan-shift-final-bad         PASS
   reset-x                      PASS
   reset-x-bad                  PASS
   reset-x-sram-bad             PASS
   clock-tree                   PASS     clk skew 72.3 ps SS, 60.9 ps TT, 55.3 ps FF; insertion 305.0 ps
   clock-tree-bad               PASS
   vt-mix                       PASS     SLVT 6.7% of 64,319 logic cells
   vt-mix-bad                   PASS
   layout-report                FAIL     18.96 um of upper clock wire below M6
   layout-report-bad            PASS
   acceptance                   PASS     31 track nets and the placeholder net, 0 violations
   acceptance-bad               PASS     both bad abstracts fail on their own net
   acceptance-timing            PASS     412 of 439 ports, largest difference 4.2 ps (11.9 ps on scan ports)
   acceptance-timing-bad        PASS     the FF view as SS fails by 291.7 ps at rd0_rsp_valid

The bad abstracts failed as follows::

   acceptance: chip_M6_258_w leaves reserved M6 track 258 (block y = 16.528 um) at block x = 0.000 um
   acceptance: Short on M4 at block (202.517, 220.672) to (202.601, 220.696) um, inst:u_wcu net:monitor_sense

The 27 ports without a timed path on either side have no load inside the
block (the low address bits, the upper write-data and strobe bits, and two
constant response bits). The budgets of ``clk`` count from a register clock
arrival of 259.2 ps and those of ``clk_reg`` from 272.1 ps at SS, without
derates.

Layout report (``build/wcu/reports/layout_report.rpt``)::

   Clock wire length (um)
     layer          leaf     above leaf
     M2        11019.942         94.680
     M3        18860.295        530.910
     M4         2896.548        146.649
     M5          100.488         91.728
     M6          687.456       2885.728
     M7            0.000       4013.504
     total     33564.729       7763.199
     above the leaf level below M6: 863.967 um, of which 845.007 um pin access and 18.960 um outside it, on 36 nets
   M6: 45867 shapes, 0 on a reserved track
   M7: 19642 shapes, 0 on a reserved track
   keep-out (187.620 205.440 217.620 235.440): 0 shapes on M1 to M7
   FAIL  non-leaf clock below M6        18.960 um outside pin access, 36 nets clock_tree_top_396_net (2.256 um, 25 landings or patches), ...

After the release
-----------------

Repair leaves the long ``scan_en`` net alone because it finds no buffer
position that helps, so the ECO now splits such a net: a buffer of the tree's
own cell drives the loads over the margin from their centre. One more round
with that code on the eco-14 database (run eco-15, commit 9f6d0a4) split the
net, rerouted two nets with no violation, and kept the slack (setup +44.76 ps,
hold +4.01 ps). ``signoff run --only electrical`` on its database passed all
13 electrical items. This is not part of release 1.0, and a clean-checkout run
with it has not been made.
