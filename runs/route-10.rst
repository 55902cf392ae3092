Release 1.2 attempt 2 (route-10, eco-24 to eco-26, signoff-11)
==============================================================

Commit 60838b7 runs the ECO's detailed route in OpenROAD sessions of its
own, which run eco-23 had tried on the first ECO round of route-09.
``make signoff`` ran on a fresh clone of it with an empty build folder,
started at 21:06 on the 15-core machine. While the first ECO round ran, the
clone was fast-forwarded to 0625966. The commits in between emptied
``signoff/pending`` and added the ``clock-route-tracks`` report, and they
change no input of the flow. A clone of 6d21adf, stopped in its ECO, and
the clean clone of 0625966 (route-11) ran beside it.

Sign-off failed again on the same M2 short, so release 1.2 is not declared.
The slew and the supply misses of run route-09 are gone, and every project
check passes.

===============================  ==========  ========
Step                             Ended       Time
===============================  ==========  ========
Synthesis to placement           21:16       10 min
Clock tree                       21:18       3 min
Global route and repair          21:44       26 min
Clock-only route, 3 passes       22:00       15 min
Signal route                     22:25       25 min
ECO rounds 1 to 3                23:12       47 min
GDS and views                    23:20       8 min
``signoff run`` and project      23:48       28 min
checks side by side
===============================  ==========  ========

``make signoff`` took 2 h 43 min (9,758 s) on 15 cores. ``signoff run``
took 1,377 s and ``acceptance-bad``, the longest project check, 1,720 s on
4 threads. The global-route, clock-only route and signal-route databases are
byte for byte those of the 6d21adf clone.

ECO
---

The first round stopped on the same pin as in route-09. The next session
started again from the repaired database and routed clean::

   eco-24  before   setup WNS     7.05 ps  TNS       0.00 ps   hold WNS   -27.53 ps
   eco-24  [INFO RSZ-0038] Inserted 252 buffers in 166 nets.
   eco-24  [INFO RSZ-0098] No setup violations found
   eco-24  [INFO RSZ-0032] Inserted 120 hold buffers.
   eco-24  nets rerouted: 754
   eco-24  [ERROR DRT-1231] Pin g_bank\[6\].u_bank.g_entry\[5\].data\[109\]$_DFF_P_/SI does not have access point
   eco-24  route attempt 1: pins without access point, 57 nets listed for the next attempt
   eco-24  route attempt 2: 55 wires taken out before routing
   eco-24  [INFO DRT-0199]   Number of violations = 0.
   eco-24  after    setup WNS    28.19 ps  TNS       0.00 ps   hold WNS    -1.40 ps
   eco-25  [INFO RSZ-0038] Inserted 7 buffers in 10 nets.
   eco-25  [INFO RSZ-0032] Inserted 5 hold buffers.
   eco-25  [INFO DRT-0199]   Number of violations = 0.
   eco-25  after    setup WNS    29.27 ps  TNS       0.00 ps   hold WNS     4.25 ps
   eco-26  slew, capacitance and fanout violations: 0
   eco-26  no violations, so the routing is left as it is

Every round kept the 275 fixed upper clock wires. The driver buffer for a
net that repair cannot mend was not used (0 nets in the first two rounds),
and at sign-off no pin is over the slew limit (worst 0.2815 ns at SS).

Sign-off
--------

::

   FAIL  lvs          6 of 7 items passed, 387 s
           fail shorts: 1 shorts: clock_tree_branch_236_net to net9195
   PASS  grid         7 of 7 items passed, 461 s
   PASS  electrical   13 of 13 items passed, 590 s
   PASS  ir           2 of 2 items passed, 1086 s
   FAIL  routing      4 of 6 items passed, 1370 s
           fail rules/Short/M2: 1 in build/signoff/wcu/routing/violations.txt: clock_tree_branch_236_net and net9195 at 142.601 99.711 um
           fail shorts: 1 shorts: clock_tree_branch_236_net to net9195 on M2 at 142.594 99.711 um
   SIGNOFF FAIL wcu (not signed off): 27 passed; failed: routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

The short is the one of route-09, at the same place, so the ECO's stalled
route did not cause it. A probe of this run's databases found it first in the
signal route's output:

=======================  ==============================================
Database                 ``net9195`` on the clock net's M2 wire
=======================  ==============================================
clock_route.odb          no overlap
route.odb                a via and a patch, x 142.618 to 142.655 um
eco1.odb                 rerouted: a wire and two vias, x 142.555 to
                         142.619 um
final.odb                a via and a patch, x 142.582 to 142.619 um
=======================  ==============================================

The clock-only route gave ``clock_tree_branch_236_net`` a 0.5 um M2 pin
access at y = 99.711 um (x 142.524 to 143.046 um), inside its pin window and
over the XOR2x2 ``_57763_``. The signal route then reached that cell's pin
on ``net9195`` with a via stack on the same M2 track and reported 0
violations, and every ECO round that rerouted the net did the same. The
router's own ``check_drc``, run on route.odb round that point with the wires
as the database holds them, does report it::

   violation type: Short
       srcs: net:net9195 net:clock_tree_branch_236_net
       bbox = (142.6180, 99.7020) - (142.6550, 99.7200) on Layer M2

So the router's checker finds the short, but its iterations do not count it,
and its pin access for ``_57763_`` keeps choosing that track.

A trial on this run's final database (eco-27, not part of the flow) put an M2
to M5 obstruction over every shape of the upper nets below M6 (18,961
shapes), took out the wire of ``net9195`` and routed again. The router still
took the same access via, now against the obstruction, and ended its 64
iterations on that one short::

   violation type: Short
       srcs: obstruction:  obstruction:  net:net9195
       bbox = (142.5910, 99.7020) - (142.6280, 99.7200) on Layer M2

The obstructions also made it move neighbouring wires for spacing (70
violations after the first iteration). The access point is therefore not
chosen with the wires or obstructions round the instance in view, and an
obstruction at route time does not fix it. No fix is in the flow yet.

A second probe counted where the upper nets' M2 and M3 pin access passes over
an M1 pin shape of another net in this run's final database: 1,292 pin
shapes, 439 of them under M2. Only the one above became a short, since most
of those pins have their access point on another track. The next attempt
keeps the clock-only route's M2 off the pins of other cells inside its
windows, so that every signal pin keeps its access tracks free, and runs
again from the clock-only route.

A first try of that (route-10b, not committed) blocked M2 and M3 over every
M1 pin shape of another net inside the first pass's windows, 36 nm wider on
each side: 290,566 obstructions. The pass ran its iterations at 474, 100, 97,
88 and 88 violations (231 and then 3 without them), grew to 45 GB and was
stopped by the kernel's out-of-memory killer. A smaller set, such as only the
pins under the M2 that the first clock route drew, is the next step.

Figures against release 1.1 and route-09
----------------------------------------

===============================  ============  ============  ============
Item                             Release 1.1   route-09      This run
===============================  ============  ============  ============
Setup slack (SS)                 +49.99 ps     +25.98 ps     +29.27 ps
Hold slack (FF)                  +4.02 ps      +4.22 ps      +4.20 ps
``clk`` skew (SS)                72.3 ps       72.4 ps       72.4 ps
``clk`` insertion (SS)           304.9 ps      311.5 ps      311.4 ps
``clk_reg`` insertion (SS)       287.6 ps      287.5 ps      287.5 ps
Clock-pin slew (TT)              50.8 ps       53.5 ps       53.5 ps
Port-register skew (SS)          33.7 ps       28.7 ps       28.7 ps
Upper clock wire below M6        18.960 um     0.000 um      0.000 um
Worst slew (SS)                  0.282 ns      0.3206 ns     0.2815 ns
IR drop                          1.31%         no result     1.31%
Power                            104.05 mW     104.02 mW     104.01 mW
Wire                             815,206 um    812,634 um    812,576 um
===============================  ============  ============  ============

Setup and hold are positive in both modes at every corner. The worst setup
path is still ``g_stage[5].g_path[2].row[2]`` to
``u_commit.commit_bucket_decided[6]``. The worst hold path at FF is the input
``fd_done_lpn[18]`` to ``u_retire.g_done[1].stored_lpn[18]`` (+4.2 ps).

The setup margin of release 1.1 was not lost in routing. The routed databases
are close (+7.1 ps here and +6.7 ps in route-09, against -1.8 ps in release
1.1), and the difference comes from the ECO. Its setup repair acts only below
a 2 ps margin. In release 1.1 it found the paths that missed and gained
42 ps in the first round. Here and in route-09 it found no setup violation
(``RSZ-0098``), and the rest came from slew repair and hold buffers.

Clock-only route and the global router
--------------------------------------

The upper nets are drawn after global routing, so the global router counted
their tracks only where the drawn wire stays inside the net's own
global-route guides. ``make clock-route-tracks`` on this run's databases::

   upper clock nets: 275, 232 with wire outside their global-route guides
   layer      drawn um      outside guides um
   M2             80.9            50.4 (62.3%)
   M3            397.4           136.2 (34.3%)
   M4             93.4            16.7 (17.8%)
   M5             69.1            16.1 (23.3%)
   M6           2946.2           227.5 ( 7.7%)
   M7           4183.3           244.5 ( 5.8%)
   all          7770.3           691.3 ( 8.9%)

On M6 and M7, 472 um of the 7,130 um that these nets take lie outside the
tracks that the global router gave them, against 191,087 and 22,393 units of
demand on those layers (27.3% and 3.2% of capacity, with no overflow). The
signal route met that extra demand with 0 violations. Below M6 the figures
are pin access, which the global router plans per gcell and not per track.

Clean clone of the pending-list commit (route-11)
-------------------------------------------------

``make signoff`` on a fresh clone of 0625966, started at 22:38 beside
route-10 and the trials above, took 2 h 49 min (10,138 s) on 15 cores. Its
routed, ECO and final databases are byte for byte those of route-10. Its GDS
has the same size, with 992 bytes that differ, the first in the library's
time stamp. Sign-off gave the same verdict on the same short (``SIGNOFF FAIL
wcu (not signed off): 27 passed; failed: routing, lvs``; ``signoff run``
1,041 s), with setup +29.27 ps and hold +4.20 ps, and all 20 project checks
passed.

Project checks
--------------

Every project check passed, each bad case included: check-floorplan-final,
scan-shift-final (20 chains), reset-x, clock-tree (figures above),
clock-tree-preroute (``clk`` skew 67.5 ps at SS, insertion 285.6 ps),
clock-wires, vt-mix (6.7% SLVT, 4,318 of 64,330 logic cells), layout-report
(0.000 um below M6 outside pin access, 0 reserved-track and keep-out shapes),
acceptance, and acceptance-timing (412 of 439 ports within 4.2 ps, 11.9 ps
on the scan ports).
