First clock trees
=================

These runs built the two clock trees on the ``place-02c`` placement (RTL of
abf031a, flow through placement of cbb71d6) with ``flow/cts.tcl``. None of
them reached routing. The tree is not yet fit to route, because the SRAM clock
pins end up on the wrong leaves.

How the tree is built
---------------------

The ten SRAM clock pins are taken off ``clk`` before ``clock_tree_synthesis``
and put back on a flop leaf afterwards. Clock wires are estimated on M5, the
tree uses BUFx4, BUFx8 and BUFx12 (LVT), and no non-default rule is applied.
The tool splits the core clock into a sink group for the 119 clock gates and
one for the 1,403 flops that sit on ``clk`` directly, then evens the two out
with delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 119 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1403 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 31 delay buffers

``clk_reg`` comes out far shorter than ``clk`` (99 sinks, two levels), so
the script puts BUFx2 cells in at its port until the mean arrivals agree.
Seventeen were needed::

   clk minus clk_reg mean latency: 342.2 ps
   ...
   clk minus clk_reg mean latency: 11.0 ps
   clk_reg delay buffers: 17

SRAM clock pins on distant leaves
---------------------------------

The SRAM clock must stay on ungated ``clk``, but the request registers in
front of each bank are behind clock gates, so no bank found a leaf of its own
request registers. The fallback took the nearest leaf that is fed through
buffers only. Few such leaves exist and none lies near most banks, so six
macros hung on one leaf net that spans the die::

   SRAM clock g_bank\[2\].u_bank.u_sram.u_macro   on clknet_leaf_27_clk_regs (nearest buffer, 149.8 um)

   1825.01 source latency u_ring.u_sram_odd.u_macro/clk ^
   -373.70 target latency u_ring.raw_word[1]$_DFF_P_/CLK ^

The ring read data then arrives 1.5 ns late, and setup repair started from
-611 ps on 551 endpoints, all behind SRAM outputs. Repair only reached -569 ps
in 1,195 iterations and was stopped.

The next fix, not yet written, is a buffer of its own for each SRAM clock pin, placed
at the pin and driven from the ungated trunk at the flops' leaf depth, so that
the macro sees the flop latency without a long leaf wire. With only one leaf
for each macro, the last attempt also ran out of leaves after the third bank
(``expected floating-point number but got ""``).

Results
-------

Figures are at placement parasitics with M5 clock wire RC, before any repair.

=====================================  ================  =================
Figure                                 cts-01d           Target
=====================================  ================  =================
``clk`` latency, flops (ps)            211 to about 460  350 at most
``clk`` latency, SRAM clock pins (ps)  up to 1,825       with the flops
``clk_reg`` latency (ps)               48 to 99          420 at most
``clk_reg`` skew (ps)                  51                80
Mean ``clk`` minus ``clk_reg`` (ps)    342, then 11      within 80
Setup WNS at SS (ps)                   -611              0 or more
Setup TNS at SS (ns)                   -276.8            0
Hold at FF                             not reached
Hold buffers                           not reached
=====================================  ================  =================

The ``clk`` flop range comes from the reports of two runs with different
SRAM leaves (``cts-01c`` gave 459.5 ps at
``g_bank[2].u_bank.g_entry[0].data[12]``, ``cts-01d`` 211.1 ps at
``g_bank[7].u_bank.g_entry[0].data[75]``). Even without the SRAM problem the
core tree's insertion is over the 350 ps target, largely from the 31 delay
buffers that match the flops on ``clk`` to the gated branches.

What was not checked
--------------------

Hold at either corner, the hold buffer count, and the tree after repair were
not reached. Global and detailed routing, the antenna check and filling in
``flow/route.tcl`` have not run at all. The clock routing layers
(``set_routing_layers -clock M6-M7``) are therefore unproven, and so is the
assumption that the global router keeps leaf nets on the signal range.
