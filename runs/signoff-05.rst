Second ECO round and sign-off of the stock tree at the 52% outline (eco-06, signoff-05)
=======================================================================================

The second ECO round of eco-05 had stopped three times on DRT-1231, a pin
without an access point. Run eco-06 repeats it on the eco-04 database with the
ECO script of commit 7bc2664, and signoff-05 judges the result. The tree is
still the stock one of cts-04, so these runs close the ECO and the netlist
names, not the clock targets.

DRT-1231
--------

The failing pin lies nowhere near the cells of the round. Printing the row
around it after legalization showed no new or moved cell within 2 um::

   FLOP 151038 191700 SDFHx1_ASAP7_75t_L MX PLACED
   NEIGHBOUR clkload568 INVx2_ASAP7_75t_L 150768 150984 changed=0
   NEIGHBOUR _65977_ OAI22x1_ASAP7_75t_L 152496 153036 changed=0

The detailed router searches pin access again around the wires already in
place, and a wire of another net over the SI pin left it without a point.
Removing only the pin's own net, as eco-05 did, did not help. The retry now
also removes the wires of every net with a guide over the pin's cell below M5,
and after two such attempts it routes the whole block again from its guides::

   [ERROR DRT-1231] Pin g_bank\[7\].u_bank.g_entry\[3\].data\[23\]$_DFF_P_/SI does not hav...
   pin without access point: g_bank\[7\].u_bank.g_entry\[3\].data\[23\]$_DFF_P_/SI
   wires removed around those pins: 50
   before   setup WNS     2.39 ps  TNS       0.00 ps   hold WNS   -12.48 ps
   after    setup WNS     2.40 ps  TNS       0.00 ps   hold WNS     4.00 ps

The second attempt routed clean in 9 minutes at eight threads.

Sign-off (signoff-05)
---------------------

The database of eco-06 was streamed and judged whole. With the ``scan_en``
tree nets renamed apart from their buffers, every netlist check passes, and so
do power, parasitics and slack::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row wcu:slack: remove the row
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 111.69 ps (at most 60), u_ring.g_ahead[7].stored[3]$_DFF_P_/CLK; 34 of 12960 pins over
   FAIL  record       16 of 18 items passed
           fail die_area_um2: 51236, recorded as 49444 (within 989)
   SIGNOFF FAIL wcu (not signed off)

The failures of structure, crossings, equiv, gatesim, rtl, power, parasitics
and slack are all the same one: their pending rows had nothing left to fail,
and the rows were removed. The record check fails because runs/signoff.csv
still holds the first outline's figures. Sign-off's figures: setup +2.4 ps,
hold +4.0 ps, power 103.4 mW, 0 DRC and router violations.

============================  ==============  ==============
Item                          signoff-04      signoff-05
============================  ==============  ==============
Setup slack                   +1.0 ps         +2.4 ps
Hold slack                    -12.5 ps        +4.0 ps
Netlist checks, power         fail (names)    pass
Clock-pin slew at TT          111.7 ps        111.7 ps
============================  ==============  ==============

Clock-tree check against sign-off
---------------------------------

On this database the project's clock-tree check read a ``clk`` sink mean
about 100 ps under sign-off's clock arrival, as it had on signoff-03. The
cause: ``extract_parasitics`` does not annotate the timer by itself, so the
check timed the tree on pin loads alone. With the extraction written and read
back as SPEF (commit dfa17e6), it gives the registers of sign-off's port-skew
items the same midway arrivals at SS:

=====================================  ===========  ===========
Figure                                 Check        Sign-off
=====================================  ===========  ===========
``u_commit.read_slot[24]``, ``clk``    432.2 ps     432.3 ps
``u_registers.s_axil_rdata[0]``        436.2 ps     436.2 ps
``clk_reg`` port-register mean         433.9 ps     433.7 ps
``clk`` port-register mean             408.6 ps     401.5 ps
=====================================  ===========  ===========

The ``clk`` means differ because the check finds 499 port registers and
sign-off 534. The check's late arrivals on this database are 365.7 to
535.2 ps for ``clk`` at SS (skew 169.5 ps).
