Clock-only route of the upper clock nets (route-08a to route-08c)
=================================================================

Four attempts at the clock layers left the upper clock nets to the detailed
router among the signal nets and steered it with guides. The best gave
18.96 um of wire below M6 outside pin access (release 1.1), and run route-06
showed that the router jogs to M5 between M6 tracks wherever a guide lets it.
Guides are soft in the detailed router, so no guide can forbid M5.

This attempt takes the upper nets out of the shared route. A stage after
global routing (``flow/clock_route.tcl``) routes the 275 nets above the leaf
level alone, with every other net held back as special and its guides saved
and restored afterwards. For that route, M1 to M5 carry blockages over the
whole die except a window 0.6 um round each pin of the upper nets. Blockages
are hard for the router, so between the windows it has only M6 and M7. The
wires are then written as FIXED, and the cells on the upper nets are fixed in
place. All three runs started from the global route of the release 1.1 run
(76296eb), on 8 threads.

Runs
----

``route-08a``, one route with all windows open, took 5 min 54 s::

   [INFO DRT-0199]   Number of violations = 231.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   above the leaf level below M6: 657.394 um, of which 655.899 um pin access
     and 1.495 um outside it, on 5 nets

Every remaining M5 hop and M3 walk lay inside the window of another upper net
(``clock_tree_top_396_net`` jogged to M5 at x = 107.772 um inside a window of
``clock_tree_branch_277_net``). The stage therefore checks each net against its
own windows: every wire end and midpoint, via landing and patch below M6 must
lie in a window of the net's own pins. Seventeen nets failed that test, six
top-level nets with M5 hops and eleven branch nets whose M3 ran from one gate's
pin to the next through the gap between their windows.

``route-08b`` routed those 17 nets again in the same OpenROAD session, with
only their own windows open. The router did not read the design again for
the second ``detailed_route``, and the 17 nets came back with the same faults
(more points on two of them). The stage stopped on its own check::

   clock route 2 kept 258 fixed clock wires, 258 written back as ROUTED and fixed again
     clock_tree_top_396_net: 60 points below M6 outside its windows
   Error: clock_route.tcl, clock route 2 ...

The router also writes every wire back as ROUTED, the fixed ones included,
with unchanged shapes. The stage now compares each fixed wire with its record
after every router run and writes it as FIXED again.

``route-08c`` runs each pass in a session of its own, as the Makefile does. A
pass routes the upper nets that have no wire yet, with only their windows
open, fixes the nets that stay inside their own windows and removes the
wires of the others for the next pass::

   clock route 1: 275 nets, 1886 pin windows, 14515 blockages on M1 to M5
   clock route 1: 17 nets left for the next pass
   clock route 2: 17 nets, 156 pin windows, 1980 blockages on M1 to M5
   clock route 2 kept 258 fixed clock wires, 0 written back as ROUTED and fixed again
   clock route 2: 2 nets left for the next pass
   clock route 3: 2 nets, 23 pin windows, 330 blockages on M1 to M5
   clock route 3 kept 273 fixed clock wires, 0 written back as ROUTED and fixed again
   clock route 3: every upper net drawn

Each pass ended with 0 router violations, and the three took 19 min. On the
result the layout report gives::

   M6      2946.196 um above the leaf level
   M7      4183.296 um
   above the leaf level below M6: 640.783 um, of which 640.783 um pin access
     and 0.000 um outside it, on 0 nets
   PASS  non-leaf clock below M6        0.000 um outside pin access, 0 nets
   PASS  reserved M6 shapes             0 of 20264 M6 shapes
   PASS  reserved M7 shapes             0 of 18007 M7 shapes
   PASS  keep-out shapes M1-M7          0 shapes

Its other item fails there as expected, since the leaf and signal nets have
no wire yet.

=================================  ==========  ==========  ==========
Upper clock nets                   release 1.1  route-08a   route-08c
=================================  ==========  ==========  ==========
Below M6 outside pin access        18.960 um   1.495 um    0.000 um
Nets with such wire                36          5           0
Pin access below M6                845.0 um    655.9 um    640.8 um
M6 and M7                          6,899 um    7,107 um    7,129 um
=================================  ==========  ==========  ==========

Tree on the pre-routed wires
----------------------------

``make clock-tree-preroute`` runs the clock-tree check on the stage's
database, with the upper nets extracted and every other net estimated from
placement (clock nets on M5, as at the tree stage). On the route-08a database
at SS::

   PASS  clk skew         69.0 ps, flops alone 62.8 ps (limit 80)
   PASS  clk insertion    287.3 ps, mean 253.0 (limit 350)
   PASS  clk_reg insertion  283.5 ps, mean 282.1 (limit 420)
   PASS  clk_reg balance  mean 282.1 ps against 253.0 ps on clk, +29.1 ps (limit 80)

The release run (route-09) gives the figures of the route-08c wires at every
corner. The leaf nets are estimated there, so these are not sign-off figures;
sign-off's clock-pin slew comes from the release run's final layout.

Signal route and ECO on fixed wires (route-08d, eco-19)
-------------------------------------------------------

The route-08a database (its 17 faulty nets included, all fixed) went through
the signal route and the ECO as trials, on 6 threads, to see whether the
router and the ECO leave fixed wires alone. The signal route took 33 min 52 s
and ended with 0 violations::

   [INFO DRT-0199]   Number of violations = 25049.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   the signal route kept 275 fixed clock wires, 0 written back as ROUTED and fixed again

The first ECO round (eco-19) stopped in hold repair::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_retire.g_fifo\[13\].u_gate.enable

The stage had kept the clock gates from repair along with the buffers, and
the hold repair must buffer the gates' enable inputs. The stage now keeps
only the buffers from repair. The gates cannot change cell in repair anyway,
since ICG cells are barred from sizing, and they stay fixed in place. With
the gates opened on the same database (eco-19b) the round passed::

   before   setup WNS    10.87 ps  TNS       0.00 ps   hold WNS   -28.80 ps
   nets rerouted: 760
   the ECO kept 275 fixed clock wires, 0 written back as ROUTED and fixed again
   after    setup WNS    33.27 ps  TNS       0.00 ps   hold WNS    -1.89 ps

The second round was stopped to give its cores to the release run. The leaf
nets were not routed alone after the clock-only route, as the first step of
the plan had it; the full route came next instead.

What was not tried
------------------

The upper nets keep the default wire (0.032 um). The stage uses the router
for the wires instead of drawing them from its own track search, because the
kit's end-of-line, minimum-area and via enclosure rules make hand-drawn via
stacks over the cell pins the hard part, and the router meets them.
