Ring error mend layout (route-12, eco-28 to eco-30, signoff-12)
===============================================================

Commit 046d62d changes the ring's read-ahead: a ring word's corrected or
uncorrectable event is now raised when a probe or the dump walk pops it,
not when the read-ahead decodes it. That needs a new layout, so
``make signoff`` ran on a fresh clone of 0ae9850 (the RTL change, the
summary that passes only SIGNOFF PASS, and an empty pending list) with an
empty build folder, started at 10:45 on the 15-core machine.

The run ended with every sign-off check passing except ``record`` (the
wire length moved by more than 2% from release 1.1), and all 20 project
checks pass on the final database. The ``--record`` run on the same
database gave SIGNOFF PASS.

==================================  ======  ========  =======================
Step                                Ended   Time      Commit
==================================  ======  ========  =======================
Synthesis to placement              10:55   10 min    0ae9850
Clock tree                          10:59   4 min
Global route and repair             11:06   7 min
Clock-only route, 4 passes          11:33   27 min    stopped, see below
Clock-only route, 4 passes          12:02   27 min    6c46d2e
Signal route                        12:30   28 min
ECO rounds 1 to 3                   13:02   32 min    1c1ce4d
GDS and views                       13:13   11 min
``signoff run``                     14:06   53 min
Project checks, again (see below)   14:17   29 min    1c1ce4d
==================================  ======  ========  =======================

The first ``make signoff`` stopped after 2,867 s. The second ran the same
build folder from the clock-only route on, after the clone was
fast-forwarded to 6c46d2e, and took 9,070 s. The stages before the
clock-only route were kept, since none of their inputs changed. During the
signal route the clone was fast-forwarded again to 1c1ce4d, which changes
only the ECO, before the ECO started.

Clock-only route
----------------

With the new placement the first pass left 27 of the 277 upper nets below M6
outside their windows, and passes 3 and 4 left the same six::

   clock route 4: 6 nets, 49 pin windows, 495 blockages on M1 to M5
     clock_tree_branch_183_net: 1 points below M6 outside its windows, M3 (144801 9333)
     clock_tree_branch_182_net: 2 points below M6 outside its windows, M3 (144549 8253), M3 (144549 10143)
   clock route 4: 6 nets left for the next pass
   upper clock nets still below M6 outside their windows after 4 passes

A probe of the pass-3 database showed that they are three pairs
(``clock_tree_branch_124_net`` and ``clock_tree_top_367_net``, 182 and 183,
138 and 139) whose windows touch, and that each net's stray point lies in
the open window of its partner. Routed together, each dropped through the
other's window in every pass. From the second pass on, a net whose windows
come within 2 um of those of a net already taken in the pass now waits for the
next pass (6c46d2e)::

   clock route 2: 12 nets near another one wait for the next pass
   clock route 3: 3 nets near another one wait for the next pass
   clock route 4: 3 nets, 21 pin windows, 270 blockages on M1 to M5
   clock route 4 kept 274 fixed clock wires, 0 written back as ROUTED and fixed again
   clock route 4: every upper net drawn

The same four passes, run from the first pass's database at 6 threads in a
scratch folder before the restart, gave the same counts.

Signal route and ECO
--------------------

The signal route ended at 0 violations with the 277 fixed clock wires kept.
Each ECO round now runs the router's ``check_drc`` on its input database and
moves the cell under any short between a fixed clock wire and another net
(1c1ce4d). It found none in any round::

   eco-28  before   setup WNS    46.53 ps  TNS       0.00 ps   hold WNS    -9.11 ps  TNS     -14.27 ps
   eco-28  ports without a buffer: 24
   eco-28  slew, capacitance and fanout violations: 106
   eco-28  shorts between fixed clock wires and other nets: 0
   eco-28  nets rerouted: 533
   eco-28  [INFO DRT-0199]   Number of violations = 3606.   (then 163, 84, 0)
   eco-29  before   setup WNS    49.55 ps  TNS       0.00 ps   hold WNS     1.70 ps  TNS       0.00 ps
   eco-29  shorts between fixed clock wires and other nets: 0
   eco-30  shorts between fixed clock wires and other nets: 0

Rounds 2 and 3 found no violation and left the routing as it was. The
checker's reports list 408 to 417 markers of other kinds on each input
(``Lef58EolKeepOut`` 255 to 259, ``Metal Spacing`` 59 to 60,
``Lef58SpacingEndOfLine`` 45 to 46, ``Corner Spacing`` 35 to 39, ``Min
Width`` 12 to 13) where the router reported 0. Sign-off's routing and DRC
checks below find no violation on the final database, and no short.

Sign-off
--------

::

   PASS  placement    4 of 4 items passed, 952 s
   PASS  grid         7 of 7 items passed, 1055 s
   PASS  lvs          7 of 7 items passed, 1084 s
   PASS  electrical   13 of 13 items passed, 2257 s
   PASS  slack        36 of 36 items passed, 2264 s
   PASS  power        4 of 4 items passed, 2422 s
   PASS  drc          3 of 3 items passed, 2792 s
   PASS  ir           2 of 2 items passed, 2937 s
   PASS  clocks       16 of 16 items passed, 2996 s
   PASS  routing      6 of 6 items passed, 3142 s
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 7.944e+05, recorded as 8.1521e+05 (within 1.63e+04)
   SIGNOFF FAIL wcu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The summary of ``make signoff`` now shows that verdict as a failure::

   signoff run                  FAIL (exit 1)

Setup is +49.15 ps at SS and hold +1.70 ps at FF. Routing has 0 violations,
0 shorts and 0 open nets, DRC 0 judged markers (36,917 lie in rules that stock
blocks break too), the worst slew is 0.2872 ns at SS, and the IR drop 1.21% on
VDD and 1.31% on VSS.

The record check compares the figures with ``runs/signoff.csv``, written in
release 1.1; only the wire length (794,400 um against 815,206 um) moved by
more than 2%. The run with ``--record`` on the same database is signoff-12r
below.

Record run (signoff-12r)
------------------------

``signoff run signoff/wcu.toml --record`` on the same database, after the
project checks below, took 1,199 s and wrote the 16 figures of this run to
``runs/signoff.csv``::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks
--------------

In the ``make signoff`` run, the five project checks that started first
failed, and the rest did not run. Their makes had read the new ``route.mk``
of 1c1ce4d, whose ECO hash also covers ``flow/access_shorts.tcl``, found the
ECO hash of round 1 changed and started rebuilding that round, three of them
side by side, while ``signoff run`` read the final database. They were
stopped. The final database, its GDS and the views kept their time stamps
(13:02 to 13:12), but ``eco1.odb`` and the first round's route log were
removed by the rebuild; the ECO lines above were read before that. The
fast-forward of a running clone is what caused it. A build folder must be
brought to a new commit with no make running, or not at all.

The 20 checks then ran again in their five groups on the same final
database, with ``make -o`` holding every flow database as it was, and all
passed:

===========================  ======  ===========================================
Check                        Result  Figure
===========================  ======  ===========================================
check-floorplan-final        PASS    utilization 52.05%, 445 pins on their sides
vt-mix                       PASS    SLVT 7.6% (4,726 of 62,316 logic cells)
layout-report                PASS    0.000 um of upper clock wire below M6
                                     outside pin access; 0 shapes on reserved
                                     tracks or in the keep-out
clock-wires                  PASS    277 of 277 upper nets as drawn, FIXED
reset-x                      PASS
scan-shift-final             PASS    20 chains, longest 678 flops
clock-tree                   PASS    ``clk`` skew 65.8 ps and insertion
                                     303.1 ps at SS; ``clk_reg`` 289.1 ps
clock-tree-preroute          PASS
acceptance                   PASS    31 track nets and the placeholder net,
                                     0 violations
acceptance-timing            PASS    largest difference 5.9 ps (12.8 ps on
                                     scan ports)
===========================  ======  ===========================================

Each of the ten ``-bad`` twins failed on its broken item, as it must.

Figures against release 1.1 and route-10
----------------------------------------

===============================  ============  ============  ============
Item                             Release 1.1   route-10      This run
===============================  ============  ============  ============
Setup slack (SS)                 +49.99 ps     +29.27 ps     +49.15 ps
Hold slack (FF)                  +4.02 ps      +4.20 ps      +1.70 ps
``clk`` skew (SS)                72.3 ps       72.4 ps       65.8 ps
``clk`` insertion (SS)           304.9 ps      311.4 ps      303.1 ps
``clk_reg`` insertion (SS)       287.6 ps      287.5 ps      289.1 ps
Clock-pin slew (TT)              50.8 ps       53.5 ps       46.3 ps
Port-register skew (SS)          33.7 ps       28.7 ps       21.8 ps
Upper clock wire below M6        18.960 um     0.000 um      0.000 um
Worst slew (SS)                  0.282 ns      0.2815 ns     0.2872 ns
IR drop                          1.31%         1.31%         1.31%
Power                            104.05 mW     104.01 mW     103.69 mW
Wire                             815,206 um    812,576 um    794,400 um
Sign-off                         PASS          FAIL (short)  PASS (12r)
===============================  ============  ============  ============

Setup and hold are positive in both modes at every corner. The worst setup
path is ``fd_done_valid`` to ``u_retire.done_open`` at SS. The worst hold
path is the scan hop ``g_stage[4].g_path[3].bank[0]`` to
``g_stage[4].g_path[3].row[6]`` at FF (+1.7 ps), which the ECO's hold repair
left above 0 but below its 4 ps margin.

Between ``clk`` and ``clk_reg`` (``make clock-pairs`` on the hand-off SPEF),
the worst register-to-register slack is 28.3 ps of hold from ``clk_reg`` to
``clk`` at FF and 44.8 ps of hold from ``clk`` to ``clk_reg`` at FF. The
integration notes give the table.

What went unchecked
-------------------

- Sign-off's comparison of the synthesized netlist with the RTL left 693 of
  40,299 compare points undecided (release 1.1: 82 of 40,275), which 64
  random runs of 20,000 cycles found equal: the entries and event flags of
  the four correction paths (436 and 24), the ring's read-ahead entries
  (194), the commit unit's write-bus data (32), the ring's write word (6)
  and one bit of ``u_status.corrected_step``. The final netlist is proved equal to the synthesized one at every
  point.
- The ECO's short check ran on each round's input database, not on the
  final one, which round 3 left as round 2 wrote it.
- No clean clone of the last commit ran ``make signoff`` in one piece. The
  stages before the clock-only route come from 0ae9850, whose flow inputs
  are those of 456a210.
