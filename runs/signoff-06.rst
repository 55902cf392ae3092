Second ECO round and sign-off of the built tree (eco-08, signoff-06)
====================================================================

Run eco-08 is the second ECO round on eco-07 (route-03's database, built
clock tree, commit abab4d7 for the ECO script), and signoff-06 judges its
result whole. The project's own checks ran on the same database.

ECO
---

The round reads the extraction again after starting the incremental router.
Its repair still found no setup violation after the slew repair, but the
slew repair went through the commit decision loop (an OR4x1 at 320 ps of slew
on it in eco-07), and the routed result met timing::

   before   setup WNS   -45.10 ps  TNS   -1104.75 ps   hold WNS     1.25 ps
   [INFO RSZ-0038] Inserted 15 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   nets rerouted: 45
   after    setup WNS    12.53 ps  TNS       0.00 ps   hold WNS     3.98 ps

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst wire16807/A 0.34 ns (at most 0.32),
                wire16823/A 0.3219 ns (at most 0.32)
   OPEN  record       13 of 18 items passed
   SIGNOFF FAIL wcu (not signed off): 27 passed; failed: electrical; open: record

The equivalence check proves the 1,075 clock-gate copies. The clock-pin slew
at TT is 50.5 ps (limit 60, at g_bank[2] entry 5), and port-register skew is
56.6 ps against 62.5 ps (u_retire.fifo_read[0]). The two slew misses are
repair buffers of the ECO itself, on nets that it rerouted. The record is
open because runs/signoff.csv holds the first outline's figures.

==============================  ==============  ==============
Item                            signoff-05      signoff-06
                                (stock tree)    (built tree)
==============================  ==============  ==============
Setup slack                     +2.4 ps         +12.5 ps
Hold slack                      +4.0 ps         +4.0 ps
Clock-pin slew at TT            111.7 ps        50.5 ps
Port-register skew              30.8 ps         56.6 ps
Mean clock arrival (port regs)  401.5 ps        273.6 ps
Power                           103.4 mW        104.1 mW
IR drop, worst rail             1.35%           1.31%
Cell area                       10,685 um2      11,063 um2
Slew over 0.32 ns               0 pins          2 pins
==============================  ==============  ==============

Project checks on the same database
-----------------------------------

=======================  ======  =========================================================
Check                    Result  Figure
=======================  ======  =========================================================
vt-mix                   pass    SLVT 6.7% of 64,632 logic cells
check-floorplan-final    pass
scan-shift-final         pass    20 chains, longest 678 flops, after a model of ICGx8DC
                                 was added to the testbench's cell models
clock-tree               fail    ``clk`` skew 119.6 ps at SS, 98.2 ps at FF, 105.2 ps at
                                 TT; insertion 349.2 ps at SS; ``fd_`` registers 63.8 ps
                                 from the clock mean (limit 62.5)
layout-report            fail    279.5 um below M6 on 44 nets; this database comes from
                                 route-03, before the clock guides
=======================  ======  =========================================================

The scan-shift check first stopped on the new gate cell, which had no model
in the testbench's cell models. The hand-off views stopped in their read-back:
the M8 straps reach the die edge, and OpenROAD gave each supply pin M8 edge
stubs, where the integration notes promise M9 supply pins. The abstract now
leaves those stubs out and obstructs M8.
