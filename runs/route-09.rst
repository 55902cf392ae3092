Release 1.2 attempt (route-09, eco-20 to eco-22, signoff-10)
=============================================================

Commit 3c38553 puts the clock-only route of the upper clock nets into the
flow (run route-08). ``make signoff`` ran on a fresh clone of it with an
empty build folder, started at 16:21 on the 15-core machine. The trial ECO
of run eco-19b and two short ECO replays (below) ran beside it for part of
the time. The run closed the clock layers, but sign-off failed on a short, a
slew and two cells without supplies, so release 1.2 is not declared.

===============================  ==========  ========
Step                             Ended       Time
===============================  ==========  ========
Synthesis to placement           16:31       10 min
Clock tree                       16:34       3 min
Global route and repair          17:01       27 min
Clock-only route, 3 passes       17:18       17 min
Signal route                     17:45       27 min
ECO rounds 1 to 3                18:47       62 min
GDS and views                    18:53       6 min
``signoff run`` and project      19:21       28 min
checks side by side
===============================  ==========  ========

``make signoff`` took 2 h 58 min (10,692 s) on 15 cores. Beside
``signoff run`` (1,094 s), the project checks ran in five groups at one to
four threads each. The longest group was ``acceptance-bad`` (1,535 s on 4
threads), against 35 min for all checks one after another in release 1.1.

Clock layers
------------

The clock-only route drew every upper net in three passes, as in run
route-08c (275, 17 and 2 nets, 0 router violations). The signal route and
every ECO round kept the 275 fixed wires::

   the signal route kept 275 fixed clock wires, 0 written back as ROUTED and fixed again
   the ECO kept 275 fixed clock wires, 0 written back as ROUTED and fixed again

``make clock-wires`` found the 275 nets with their recorded 7,115 segments
and lengths, all FIXED, in the routed database and in the final one. The
layout report on the final database::

     above the leaf level below M6: 640.783 um, of which 640.783 um pin access and 0.000 um outside it, on 0 nets
   PASS  clock nets routed              1607 nets, 0 without a wire
   PASS  non-leaf clock below M6        0.000 um outside pin access, 0 nets
   PASS  reserved M6 shapes             0 of 44449 M6 shapes
   PASS  reserved M7 shapes             0 of 20002 M7 shapes
   PASS  keep-out shapes M1-M7          0 shapes

Sign-off
--------

::

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: clock_tree_branch_236_net to net9195
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst wire16808/A 0.3206 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst wire16808/A 0.3206 ns (at most 0.32)
   FAIL  grid         6 of 7 items passed
           fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late):
             clk_reg_delay_110296/VDD, clk_reg_delay_110296/VSS, clk_reg_delay_010295/VDD, clk_reg_delay_010295/VSS
   FAIL  routing      4 of 6 items passed
           fail shorts: 1 shorts: clock_tree_branch_236_net to net9195 on M2 at 142.594 99.711 um
   SIGNOFF FAIL wcu (not signed off): 24 passed; failed: grid, routing, ir, lvs, electrical

The IR check could not count the current of the two delay cells without
supplies and gave no result. DRC, slack, clocks, equivalence, gate-level
simulation, power and the rest passed.

**Short.** The first ECO round rerouted 753 nets, and its detailed route
stopped at the iteration limit with violations left::

   [INFO DRT-0199]   Number of violations = 5785.
   [INFO DRT-0199]   Number of violations = 215.
   [INFO DRT-0199]   Number of violations = 6191.
   [INFO DRT-0199]   Number of violations = 445.
   ...
   [INFO DRT-0199]   Number of violations = 223.    (the 65th and last iteration)

Of the 223, two involved a clock net and 33 the grid; the rest were between
signal nets (78 shorts on M2). The router raised no error, the ECO did not
read the count, and the second and third rounds reported 0 violations in the
regions that they rerouted. One short survived: the M2 pin access of
``clock_tree_branch_236_net`` over the pin of ``_57763_`` on ``net9195``.
The round's first detailed route had stopped in its second iteration on a
pin without an access point::

   [ERROR DRT-1231] Pin g_bank\[6\].u_bank.g_entry\[5\].data\[109\]$_DFF_P_/SI does not have access point
   pin without access point: g_bank\[6\].u_bank.g_entry\[5\].data\[109\]$_DFF_P_/SI
   wires removed around those pins: 54

The ECO's rescue then removed the wires around that pin and called the
router again in the same OpenROAD session, and it was this second route that
stalled at 223. Release 1.1 never took that path. A replay of the round on
this run's routed database with the upper clock wires written as ROUTED for
the route (eco-20r) hit the same pin, stalled at 223 in the same way, and
changed one of the upper wires, so the fixed wires are not the cause. Run
route-08b showed the same behaviour in the clock-only route: a second
``detailed_route`` in one session works on the router's copy of the design
from the first, wires removed since included. The rescue therefore has to
route again in a session of its own, as the clock-only route's passes do;
that change is not made yet. Until it is, the ECO reads the router's
violation report after each route and stops on any violation (on this run's
first-round report it gives ``detailed route left 223 violations``).

**Slew.** ``wire16808/A`` sits 33 um from the scan flop that drives it
(``u_commit.g_window[2].g_source[0].bucket[54]``, an SDFHx1). Repair may not
resize scan flops and did not buffer the net, so all three ECO rounds left it
at 320.6 ps. The ECO now gives a signal net that stays over the limit after
repair a BUFx4 beside its driver, which takes the loads over the margin. A
replay of the third round on this run's input found this one net and
rerouted 2 nets; it has not run in a full flow yet.

**Supplies.** The two ``clk_reg`` delay cells are made at the tree stage, and
the ECO's ``global_connect`` connected them in earlier runs. The clock-only
route now marks the tree's buffers dont-touch, and ``global_connect`` skips
dont-touch cells. The stage now runs ``global_connect`` before it marks them.

**vt-mix-bad.** The bad case swapped masters without looking at dont-touch
cells and stopped on ``ODB-0368`` at a delay cell, so the check did not run.
The case now leaves dont-touch cells alone, and on this run's final database
the check fails on the SLVT share (30.0%) as it must.

Figures against release 1.1
---------------------------

===============================  ============  ============
Item                             Release 1.1   This run
===============================  ============  ============
Setup slack (SS)                 +49.99 ps     +25.98 ps
Hold slack (FF)                  +4.02 ps      +4.22 ps
``clk`` skew SS / TT / FF        72.3 / 60.9   72.4 / 61.0
                                 / 55.3 ps     / 55.6 ps
``clk`` insertion (SS)           304.9 ps      311.5 ps
``clk_reg`` insertion (SS)       287.6 ps      287.5 ps
Clock-pin slew (TT)              50.8 ps       53.5 ps
Port-register skew (SS)          33.7 ps       28.7 ps
Upper clock wire below M6        18.960 um     0.000 um
Power                            104.05 mW     104.02 mW
Wire                             815,206 um    812,634 um
===============================  ============  ============

Setup and hold stay positive in both modes at every corner. The setup
margin halved: the worst path now ends at
``u_commit.commit_bucket_decided[6]`` (+26.0 ps). The port registers' mean
``clk`` arrival moved from 251.7 to 254.3 ps at SS; why the worst path lost
24 ps was not examined. The worst hold path at FF is now the input
``fd_done_lpn[16]`` to ``u_retire.g_done[1].stored_lpn[16]`` (+4.2 ps). The
scan hops that cross leaf clusters stay next in line: the worst hop of
release 1.1, ``g_bank[1].u_bank.g_entry[3].data[23]`` to ``data[17]``, has
+4.9 ps at FF (+4.0 ps before), and ``g_entry[4].data[23]`` to ``data[20]``
+4.3 ps, from sign-off's FF path table.

The clock tree before any signal route (``make clock-tree-preroute``, upper
nets extracted, the rest estimated from placement): ``clk`` skew 67.5 ps at
SS, 56.0 ps at TT and 50.2 ps at FF, insertion 285.6 ps, ``clk_reg``
283.5 ps. The clock picture of this run is runs/clock-route-09.png.

Project checks
--------------

Every project check passed apart from ``vt-mix-bad`` (above):
check-floorplan-final and its bad case, scan-shift-final (20 chains) and
its bad case, reset-x and its two bad cases, clock-tree (figures above) and
its bad case, clock-tree-preroute, vt-mix (6.7% SLVT, 4,319 of 64,331 logic
cells), layout-report and its bad case, clock-wires and its bad case,
acceptance and its bad case, and acceptance-timing (412 of 439 ports within
4.2 ps, 11.9 ps on the scan ports) and its bad case.
