First routing (route-01)
========================

The tree of ``cts-03f`` was routed with signals on M2 to M7, the nets above
the clock leaves on M6 and M7, and a global-route layer adjustment of 0.25.

Global route and repair (route-01b)
-----------------------------------

Global routing ended without overflow, with M6 the most used of the upper
layers because the band over the banks runs there::

   M2              781347        302157           38.67%             0 /  0 /  0
   M3             1050919        482337           45.90%             0 /  0 /  0
   M6              675286        193993           28.73%             0 /  0 /  0
   M7              678423         32931            4.85%             0 /  0 /  0
   Total          4971162       1429529           28.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 971177 um

On global-route parasitics setup was -13.1 ps and hold -41.0 ps. Repair
buffered 60 nets for slew and capacitance, fixed six setup endpoints and put
785 hold buffers on 651 endpoints, which left setup at +7.3 ps and hold at
+4.3 ps, so detailed routing started.

Detailed route
--------------

The router converged in five passes and 28 minutes on eight threads::

   [INFO DRT-0199]   Number of violations = 23155.
   [INFO DRT-0199]   Number of violations = 3929.
   [INFO DRT-0199]   Number of violations = 3084.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 831669 um.

Antenna checking found nothing, as expected on a kit with no antenna rules.
The stage then stopped in fill::

   [ERROR DPL-0050] No fillers found for SLVTN.

The filler list held only the LVT fillers, and the SLVT cells of the tree
need their own. Because the stage wrote its database only at the end, the
routing was lost. The flow now writes the global route to ``groute.odb`` in a
stage of its own, starts detailed routing from the guides stored there
(``route-01c``), and places fill of both flavours last, in the ECO stage.

Detailed route again (route-01c)
--------------------------------

From the stored guides the router repeated the same five passes, ending with
0 violations in 27 minutes, 831,669 um of wire and 875,354 vias.

Timing ECO (eco-01)
-------------------

The routed database was extracted with the kit's rules in a session of its
own. On those parasitics setup missed by 42.9 ps on six bits of
``u_commit.retire_slot_decided`` and hold by 5.0 ps, with 230 slew and
capacitance violations::

   before   setup WNS   -42.89 ps  TNS     -94.49 ps   hold WNS    -4.95 ps  TNS     -61.10 ps

The ECO stage buffered 41 nets for slew, swapped 12 cells to SLVT on the
failing setup paths and put 140 hold buffers on 123 endpoints, with the old
cells locked. Legalization moved only the new and resized cells, their 402
nets lost their wires, and the incremental route converged in six passes
(2,202, 72, 3, 2, 2 and 0 violations, ten minutes). After fill, the same
extraction gave::

   after    setup WNS    12.81 ps  TNS       0.00 ps   hold WNS     2.25 ps  TNS       0.00 ps

These are the flow's own figures at SS and FF with one set of extraction
rules. Sign-off extracted again (run ``signoff-01``) and read the same setup
and hold slack, +12.8 ps and +2.2 ps.

Second ECO (eco-02)
-------------------

``signoff-01`` left 18 to 31 pins over the 0.32 ns slew limit per corner,
most of them scan-enable pins, and 20 ports that meet logic without a buffer::

   fail slew/func/FF: 31 pins over; worst u_commit.g_window[1].g_source[1].bucket[2]$_DFF_P_/SE 0.3488 ns (at most 0.32)
   fail port_buffers: 20 ports meet logic with no buffer or pad between: cm_req_ready, cm_req_valid, fd_done_valid, fd_ready, pwr_fail and 15 more

The ECO stage now puts a BUFx4 between each such port and its logic (50
ports, counting every port whose net reaches a cell other than a buffer or an
inverter) and repairs slew and capacitance with margins of 20% and 10%. That
round buffered 223 nets and added 148 hold buffers, and the rerouting of 904
nets cost the setup margin::

   after    setup WNS    -6.41 ps  TNS     -28.26 ps   hold WNS    -4.39 ps  TNS      -4.39 ps

The stage therefore runs twice. The second round starts from the first
round's database, extracts it in its own session and mends what the
rerouting moved (``eco-03``). It added 17 hold buffers, rerouted 59 nets in
six passes and ended with::

   after    setup WNS    18.64 ps  TNS       0.00 ps   hold WNS     4.01 ps  TNS       0.00 ps

The worst setup path is now the flush-ready input into the enable of the
descriptor output's clock gate, which uses the 680 ps input budget::

   680.0 1094.4 ^ input external delay
    36.6 1174.5 ^ fd_ready_port_buffer/Y (BUFx4_ASAP7_75t_L)
     7.0 1407.9 ^ u_retire.u_out_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
   -56.4 1426.5   library setup time

Both rounds were run again at bdf6dcd, with port-buffer names free of bus
brackets, and gave the same figures.

Pictures
--------

``make pictures`` draws the final database (``runs/layout.png``), its clock
nets (``runs/clock.png``) and the congestion of a global route from the
guides of ``groute.odb`` (``runs/congestion.png``). The congestion is highest
in the band between the bank rows, where the crossbar runs, and over the
macros, whose obstructions take M1 to M4.

Figures
-------

=====================================  ===========  ===========  ==========
Figure                                 route-01c    eco-01       Target
=====================================  ===========  ===========  ==========
Setup WNS at SS, extracted (ps)        -42.9        +12.8        0
Setup TNS (ps)                         -94.5        0            0
Hold WNS, worst corner (ps)            -5.0         +2.3         0
Router violations                      0            0            0
Wire length (um)                       831,669      not read
=====================================  ===========  ===========  ==========

What failed or was not checked
------------------------------

The layout report fails the clock layer rule on both databases: 1,836 um of
wire on 155 nets above the leaf level runs below M6 outside pin access. The
largest share is on nets that ``repair_design`` buffered during the tree
stage (``net10315``, driven by ``wire10331``, carries 48 um), which the global
router treats as signal nets, and on short jogs of the trunk. Reserved
tracks and the keep-out hold no block shape.
