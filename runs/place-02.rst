First timing at placement
=========================

These runs reached the end of the placement stage with the full RTL: scan
flops swapped in, 20 chains stitched, repair, legalization, a timing report
at the slow corner with ideal clocks, and a first global route for the
congestion map.

Scan enable in the flow's view
------------------------------

The first complete run reported a slack that made no sense for the logic::

   worst slack max -1685.69
   tns max -9429351.00

   u_retire.g_done[1].stored_slot[18]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1157.31 2843.00 -1685.69 (VIOLATED)

The flow leaves ``scan_en`` free so that repair buffers its fanout of about
13,000 scan and clock-gate pins. We had also given it the scan ports' input
delay, which timed that whole tree into every scan flop at 800 MHz. Sign-off
holds ``scan_en`` at 0 in the functional mode, where none of these paths
exist. The same database read with the committed SDC alone gave +93.4 ps.
The flow now frees ``scan_en`` for repair only and restores the case
analysis before ``check_setup`` and the reports.

Keep-out check
--------------

The next run passed every floorplan item except the keep-out::

   FAIL  keep-out cells               111 inside PHY_EDGE_ROW_759_5_Right_5204 ...

The check had widened the whole box by 0.05 um to allow for rail overhang,
so the end caps that abut its west edge counted as inside. Rails overhang a
cell only above and below, so the check now reads the metal of every cell
within 1 um of the box and tests that against the box itself.

Results
-------

Run ``place-02a`` used the RTL of eeb32ce and ``place-02c`` that of abf031a,
which holds commits to a bank while a flush completion for it waits. The
reports are read with the committed SDC (``scan_en`` at 0), at SS, with
placement parasitics unless noted.

=============================  ==============  ==============
Figure                         place-02a       place-02c
=============================  ==============  ==============
WNS (ps)                       +93.4           +70.8
TNS (ps)                       0               0
Hold WNS, ideal clocks (ps)    -2.3            -4.5
WNS after global route (ps)    +94.6           +116.0
Global route overflow          0               0
Global route wirelength (um)   813,066         833,413
Cells and macros (um2)         27,945          27,959
SLVT share of cells            5.7%            5.7%
Floorplan check                not run         every item passed
=============================  ==============  ==============

The worst path in ``place-02c`` runs from ``u_registers.threshold[10]`` on
``clk_reg`` to ``u_ring.ahead_count[2]`` on ``clk``, across the die from the
register block to the ring, with six repeaters on it. The edge-6 window
compare (``u_commit.window_valid[6]`` to ``retire_lpn_decided``) follows at
+155 ps, and the SRAM paths have more than 600 ps. Every layer of the global
route has spare capacity (M2 34%, M3 43%, M6 22%), and the heat map is
hottest in the middle of the band, so the 59.5 um band and the 22 um pair
channels stay as planned.

``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions, constrained and sdc once the configuration listed the scan,
clock and shift-mode ports. With the committed configuration its sdc check
fails on exactly those ports.

What was not checked
--------------------

Hold is shown with ideal clocks and no repair. The shift mode was not timed
here. The global placer reported ``Timing-driven: worst slack -1.25e-09``
while it weighted nets, a figure that matches no path in the finished
placement; we did not trace it. The picture ``place.png`` was saved at 360
pixels from the ``place-02c`` database with the flow's display settings.
