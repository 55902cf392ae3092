Tree, routing and ECO at the 52% outline (cts-04, route-02, eco-04, eco-05)
==========================================================================

These runs take the placement of place-05 through the committed tree stage,
global and detailed routing and both ECO rounds, at commit 8155f22 (the flow
scripts are those of 7f58a1b). The tree stage ran at four threads, the
routing and ECO stages at eight.

Clock tree (cts-04)
-------------------

The tree stage is the one of cts-03f with three changes. Only request
registers within 25 um of an SRAM clock pin join that SRAM's leaf (15 of
them, where cts-03f moved every ungated one), because the far ones stretched
the leaf to 300 ps edges at TT in signoff-03. Every net from the clock ports
to the clock pins is typed CLOCK and set dont_touch before repair, so that the
global router keeps the nets above the leaves on M6 and M7 and no repair
buffers them::

   request registers moved to an SRAM leaf: 15
   leaf delay cells: 1598
   clock nets typed CLOCK and dont_touch: 3895
   [INFO RSZ-0032] Inserted 1834 hold buffers.

Latency by sink class at placement parasitics (SS), after repair::

   sinks                   count      min     mean      max
   clk flops               12868    418.4    458.4    540.2
   clk clock gates           119    242.7    328.9    392.6
   clk SRAM clock pins        10    401.4    416.9    426.2
   clk_reg flops              92    484.7    487.0    489.1

The tree itself is still the stock builder's with the leaf balance of cts-03,
so the spread of the flops (122 ps) and the insertion delay (540 ps at these
estimates) stay over the specification's 80 ps and 350 ps. A designed tree
(trunk, balanced taps, clock gates as one level) was planned for this series
and not built.

Routing (route-02)
------------------

Global routing had no overflow on any layer (27.1% usage, 960,957 um). Its
repair added 847 hold buffers and left setup at +13.0 ps and hold at
-14.6 ps, just inside the stage's guard of -15 ps. Detailed routing reached 0
violations in 31 minutes (822,480 um, 870,743 vias), with no antenna faults.

ECO (eco-04, eco-05)
--------------------

The ECO now extracts with the kit's cut resistances, as sign-off does, and
reads the SPEF before the SDC. Before the first round::

   before   setup WNS    11.79 ps  TNS       0.00 ps   hold WNS    -7.10 ps  TNS     -22.57 ps
   ports without a buffer: 46
   [INFO RSZ-0038] Inserted 289 buffers in 197 nets.
   [INFO RSZ-0032] Inserted 167 hold buffers.
   nets rerouted: 906
   after    setup WNS     1.01 ps  TNS       0.00 ps   hold WNS   -12.48 ps  TNS     -12.48 ps

The second round stopped in detailed routing on a pin without an access
point, next to a new cell::

   [ERROR DRT-1231] Pin g_bank\[7\].u_bank.g_entry\[3\].data\[23\]$_DFF_P_/SI does not have access point

The ECO now catches that error, removes the wire of the pin's net and routes
again, up to three times. For this pin that was not enough: the pin itself
has no access point once the new cell sits beside the flop, so the net's
wire is not the cause. The next step is to move the new cell one site away or
to let the legalizer keep a site free beside every scan flop's SI pin. The run
was stopped there, and the first round's database (eco-04) stands in for the
final one in signoff-04.

Two other faults turned up in this series. Reading the first round's SPEF
warned on 473 nets: the ``scan_en`` tree names each buffer and its output net
alike, and a SPEF reader takes ``NAME:N`` for pin N of instance NAME, so those
nets lost their internal nodes. ``flow/net_names.tcl`` now renames such nets
before extraction and in the ECO session. A ``make gds`` started while the
chain was in its second ECO round started that round a second time; both
stopped on the pin above.

Results
-------

=================================  ============  ============  ============
Figure                             signoff-03    route-02      Target
=================================  ============  ============  ============
Die (um)                           210 x 235.4   217.6 x 235.4 52% outline
Tree buffers and delay cells       SLVT, 1,865   SLVT, 1,598
``clk`` flops at the tree (ps)     385 to 493    418 to 540    80 skew, 350
Hold buffers, tree stage           2,204         1,834
Global-route overflow              0             0             0
Detailed-route violations          0             0             0
Setup WNS after the first ECO      -6.4 ps       +1.0 ps       0
Hold WNS after the first ECO       -4.4 ps       -12.5 ps      0
=================================  ============  ============  ============

What failed or was not checked
------------------------------

The second ECO round did not finish, so hold is 12.5 ps short on the database
that sign-off judged (signoff-04). The designed clock tree was not built. The
hand-off views and the abstract acceptance were not run on this layout.

Sign-off on the first round's database (signoff-04)
---------------------------------------------------

``signoff run`` judged the eco-04 database with its GDS (SIGNOFF FAIL, 17
checks passed). DRC, routing, LVS, the grid, placement, macros, corners,
bench, coverage and mutants passed. The clock check improved on signoff-03::

   fail slew/func/TT: 111.69 ps (at most 60), u_ring.g_ahead[7].stored[3]$_DFF_P_/CLK; 34 of 12960 pins over

and port-register skew passed. Hold missed on one scan path::

   fail hold/func/FF: -0.012483 ns (at least 0), u_commit.append_slot[7]$_SDFF_PP0_/QN to g_bank[3].u_bank.request_read$_SDFF_PP0_/SI; 1 of 27237 endpoints miss

The netlist checks (rtl, structure, crossings, equivalence, gate-level
simulation), power and parasitics failed on the name clash of the ``scan_en``
tree::

   ERROR: Cannot add cell `\scan_en_tree_1_0' because a signal with the same name was already created
   fail SS: 473 of 65604 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_2_17, ...

The electrical check passed, but without full parasitics on those 473 nets,
so the scan-enable slew is not yet shown to meet 0.32 ns. A second run with
only power and IR on the same database with its nets renamed (signoff-04b)
passed power and read a static drop of 1.35% (9.47 mV) on the worst rail,
with 103.4 mW in all::

   ir_drop_pct 1.352, ir_drop_mv 9.466, power_mw 103.37 (report.json of signoff-04b)
