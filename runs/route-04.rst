Clean-checkout run of bc2c1e3 (route-04, eco-09, eco-10, signoff-07)
=====================================================================

``make signoff`` ran from an empty build folder on a fresh clone of commit
bc2c1e3, the first such run to reach sign-off since the tree was built from
the sinks. It took 2 h 01 min from synthesis to the GDS (22:44 to 00:45,
8 threads for routing, other jobs beside it) and 24 min for the sign-off run.
The project's checks ran until the abstract acceptance, which was stopped: its
old abstract could not route in reasonable time (see below).

Route and clock tree
--------------------

Global route had no overflow and detailed route ended with no violation::

   [INFO GRT-0096] Final congestion report: ... Total  5202310  1393304  26.78%  0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.
   before   setup WNS    -1.77 ps  TNS      -1.77 ps   hold WNS   -21.30 ps  TNS     -46.50 ps

With the clock guides of route-03b in the flow, the routed tree meets the
specification at every corner. The project's clock-tree check on the routed
database (route-04) and on the final one (eco-10)::

   route-04 slow  PASS  clk skew       71.1 ps, from u_ring.g_ahead[6].stored[30] to g_bank[6] ... data[118] (limit 80)
   route-04 slow  PASS  clk insertion  303.6 ps, mean 271.9 (limit 350)
   eco-10   slow  PASS  clk skew       72.5 ps          eco-10 fast  PASS  clk skew  55.5 ps
   eco-10   slow  PASS  clk insertion  305.4 ps         eco-10 typical  PASS  clk skew  61.1 ps
   eco-10   slow  PASS  fd_ to clk mean 39.4 ps (limit 62.5)

The 119.6 ps of eco-07 therefore came from route-03, whose upper clock nets
were partly routed on M2 to M5 (279.5 um below M6) before the guides were
added. The ECO rounds move the clock arrivals by less than 2 ps. A trim of
early leaves on the routed database (LVT twins of the leaf buffers, then delay
buffers at their inputs) was written and tried on route-04. It narrowed the
planned spread to 50 ps, but its extra clock delay at the early registers
needed 822 hold buffers in the first ECO round against 96 without it, and
the tree met its targets without it, so it was dropped.

ECO and sign-off
----------------

::

   eco-09  after    setup WNS    41.15 ps  TNS       0.00 ps   hold WNS    -0.10 ps
   eco-10  slew, capacitance and fanout violations: 6
   eco-10  [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
   eco-10  after    setup WNS    49.21 ps  TNS       0.00 ps   hold WNS     4.03 ps

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst scan_en_tree_2_2/A 0.3369 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst scan_en_tree_2_2/A 0.3399 ns, scan_en_tree_2_5/A 0.3204 ns
   FAIL  record       17 of 18 items passed
           fail setup_slack_ns: 0.049213, recorded as 0.012525 (within 0.025)
   SIGNOFF FAIL wcu (not signed off): 26 passed; failed: record; open: electrical

Every other check passed: equivalence, gate-level simulation, slack in both
modes at every corner (setup +49.2 ps, hold +4.0 ps), clocks (clock-pin slew
50.8 ps at TT, port-register skew 33.8 ps), DRC, LVS, the grid and IR drop
(1.31%) and power (104.1 mW). The record fails because runs/signoff.csv holds
signoff-06's setup slack.

The two slew misses are on the ``scan_en`` tree: one BUFx12f drives eight
level-2 buffers spread over 60 x 90 um, and the routed net gives 337 ps at the
far end. The tree's nets are dont_touch, so the ECO's repair could not touch
them. The ECO now opens a tree net that is over the slew limit for its repair
alone, and runs a third round. That round on the eco-10 database (run eco-11)
opened two nets and left no violation::

   tree nets opened for slew repair: 2 scan_en_tree_3_1_net scan_en_tree_1_402_net, 0 tree pins not found by the timer
   [INFO RSZ-0038] Inserted 3 buffers in 6 nets.
   after    setup WNS    48.38 ps  TNS       0.00 ps   hold WNS     4.03 ps  TNS       0.00 ps

Project checks
--------------

=========================  ======  ===================================================
Check                      Result  Figure
=========================  ======  ===================================================
check-floorplan-final      pass    utilization 52.00%, 445 pins on their sides
scan-shift-final           pass    20 chains, longest 678 flops
reset-x                    pass
clock-tree                 pass    see above
clock-tree-bad             fail    the bad case stopped on RSZ-3017, because the
                                   leaf net is dont_touch; fixed in the case, which
                                   then fails on skew 279.3 ps and the rd0_ spread
vt-mix                     pass    SLVT 6.7% of 64,324 logic cells
layout-report              fail    18.96 um of upper clock wire below M6 on 36 nets
acceptance and later       not run stopped; the old abstract's reserved-track strips
                                   made the router see every reserved track as closed
=========================  ======  ===================================================

The abstract acceptance was fixed beside this run. OpenROAD's router spaces a
wire from an obstruction by the rectangle's drawn width, because the kit's
technology LEF sets USEMINSPACING OBS OFF, and only its final check reads
DESIGNRULEWIDTH. The 0.16 um strips between reserved tracks then asked for the
wide-metal spacing, so the good case had 11,896 violations after its first pass.
The abstract now writes those strips as abutting rectangles no wider than a
wire. On the abstract of this run's final database the good case routed 31
chip nets and the keep-out net with no violation in 522 s, and both bad cases
failed on their own net. The port-slack comparison was rewritten as well (see
the release run's record).
