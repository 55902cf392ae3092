Placement at the 52% outline (place-05)
=======================================

This run moves the block to the outline fixed at RTL freeze and rebuilds the
power grid, so that the grid is judged before the clock tree. It ran from
commit 7f58a1b at seven threads (floorplan and grid 15 s, placement 9.6
minutes).

Outline
-------

The die is 217.62 x 235.44 um, with a core of 4,022 sites by 870 rows. The
floorplan check reads::

   PASS  utilization   52.00% (cells 8517 um2, macros 18010 um2, core 51017 um2; target 52 +- 0.25)

The macro columns follow from the die and the named widths of the
specification (Floorplan). The east channel comes out at 13.218 um::

   east channel: 13.218 um
   macro g_bank\[0\].u_bank.u_sram.u_macro          27.416    1.992 R180
   macro u_ring.u_sram_odd.u_macro                 184.080    3.984 R0

Power grid
----------

Run signoff-03 read 66.6 mV (9.5%) on VDD in the east channel. Reading the
grid of that run showed the cause. Every VDD M8 strap ran from x = 14.4 to
196.0 um only, while the VSS straps ran from 4.4 to 206.0 um, because pdngen
ends each net's M8 straps at the other net's outer M9 straps. No VDD M5 strap
east of x = 196 um or west of 14.4 um had a stack to M8, so the east channel
and the west edge were fed over the M1 and M2 rails::

   VDD M8 14416-196016       (signoff-03 grid, every VDD strap)
   VSS M8 4416-206016

The grid stage now runs M8 and M9 to the die edge, and it derives the M5
offset from the SRAM pin edges (all six lie within 0.24 um of one phase of the
strap pitch). ``flow/ir_place.tcl`` (``make ir-place``) judges the grid on the
placed database with OpenROAD's own solver, the SRAMs at the specification's
6 and 4 mW, and the logic scaled to the workload run's 48 mW::

   logic power 48.0 mW (0.08 mW leakage) at a density of 0.000301
   IR VDD   11.00 mV  1.57% (goal 1.6%, limit 2.0%) PASS
   IR VSS    9.17 mV  1.31% (goal 1.6%, limit 2.0%) PASS

The drop map of VDD is ``runs/ir_vdd_place.png``. The worst VDD drop is now in
the 1.7 um strip of cells between the north banks and the core's top edge,
20 um from the nearest VDD M8 strap, and the east channel is among the lowest
regions. A first trial scaled the power once and came out at 61.8 mW, with
VDD at 1.95%. The map spreads the logic's power by a single toggle density, so
it shows where the grid is weak and not the workload's own hot spots.
Sign-off's IR check on the routed layout remains the judge.

Scan enable
-----------

``flow/fanout_trees.tcl`` replaces repair's buffering of ``scan_en`` with a
tree of compact regions, a leaf buffer for each 32 SE pins, and dont_touch
nets::

   fanout tree scan_en: 13073 sinks, 5 levels, 473 buffers, worst slew 132.6 ps at SS

The synchronized resets reach fewer than 1,000 sinks in this netlist, so they
get no tree.

Results
-------

=================================  ==============  ==============  =========
Figure                             signoff-03      place-05        Target
=================================  ==============  ==============  =========
Die (um)                           210.0 x 235.4   217.6 x 235.4
Utilization (specification)        53.9%           52.00%          52 +- 0.25
Placed design area (um2)           27,958          27,886
Global-route overflow              0               0               0
Setup WNS at global route (ps)     +69 (place-04)  +47.3
VDD drop                           9.5% (routed)   1.57% (placed)  2%
VSS drop                           under 2%        1.31% (placed)  2%
scan_en worst slew at SS (ps)      342 (routed)    132.6 (placed)  320
=================================  ==============  ==============  =========

What was not checked
--------------------

The drop and slew figures here are at placement, without the clock tree and
with estimated wires. Hold from the ``scan_en`` port through the new tree in
shift mode was not checked at this stage. The VDD straps on M8 still leave the
top and bottom strips 20 um from a VDD strap; a smaller VDD to VSS spacing on
M8 would halve that and was not tried.
