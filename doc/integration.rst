==============================
Washita-WCU integration notes
==============================

``wcu`` is a flat hard block on ASAP7. It holds the write-cache map of the
controller, answers the host read and commit ports of the front end, and passes
pages to the flash back end for flushing and for the power-loss dump. These
notes give what the chip must provide and what it receives. The port behaviour
itself is in the Washita-WCU interface.


Clocks
======

The block takes two clocks and generates none.

============  =========  ============================================================
Clock         Period     Requirement
============  =========  ============================================================
``clk``       1.25 ns    Core clock from the chip's clock generator
``clk_reg``   2.5 ns     ``clk`` divided by two in the chip's clock generator, with
                         its rising edges aligned to those of ``clk`` at the pins
============  =========  ============================================================

The block times every path between the two clocks as synchronous, with
``clk_reg`` a generated clock of ``clk`` and no offset between them. The chip
balances its ``clk`` tree to the block's ``clk`` arrival, which the Liberty
views carry, and delivers ``clk_reg`` in phase with ``clk`` at the pins, not
balanced to the block's own ``clk_reg`` arrival. Inside the block the register
tree is balanced to the core tree. The rising edges of the two pins must be
aligned within the offsets below, which the hand-off views cannot show,
because they hide the paths between the two clocks.

An offset at the pins moves one check of these paths against the other. With
``clk_reg`` early, the hold check from ``clk_reg`` to ``clk`` and the setup
check from ``clk`` to ``clk_reg`` lose it. With ``clk_reg`` late, the hold
check from ``clk`` to ``clk_reg`` and the setup check back lose it. The worst
slack of the register-to-register paths between the clocks on the run route-12
database (``make clock-pairs``, signed-off constraints with their uncertainty
and derates) is:

=======  ==============================  ==============================
Corner   ``clk`` to ``clk_reg`` (ps)     ``clk_reg`` to ``clk`` (ps)
         setup / hold                    setup / hold
=======  ==============================  ==============================
SS       690.9 / 60.9                    259.9 / 115.5
TT       825.1 / 51.1                    528.0 / 61.0
FF       892.0 / 44.8                    680.8 / 28.3
=======  ==============================  ==============================

So ``clk_reg`` may lead ``clk`` at the pins by at most 28.3 ps and lag it by at
most 44.8 ps, both set by the fast corner. The chip should hold the two edges
within 28 ps of each other.

The specification's insertion targets are 350 ps on ``clk`` and 420 ps on
``clk_reg``, and the README states whether they are met. On the run route-12
database the port registers arrive on average 248.9 ps after the ``clk`` pin
and 264.7 ps after the ``clk_reg`` pin at SS, as sign-off counts them
(199.0 ps and 196.7 ps at TT, 172.7 ps and 160.2 ps at FF). The ``clk`` tree
has 65.8 ps of skew and 303.1 ps of insertion at SS, and the ``clk_reg`` tree
289.1 ps of insertion.

In scan shift both clocks come from the tester at 100 MHz with ``scan_en`` high.
In operation ``scan_en`` must be held low.


Resets and power fail
=====================

==============  ================================================================
Input           Requirement
==============  ================================================================
``rst_n``       Active low, asynchronous. Low for at least 8 ``clk`` cycles with
                ``clk`` running
``rst_reg_n``   Active low, asynchronous. Low for at least 4 ``clk_reg`` cycles
                with ``clk_reg`` running
``pwr_fail``    Active high, asynchronous. High for at least 3 ``clk`` cycles
                with ``clk`` running
==============  ================================================================

Both resets are synchronized inside on assertion and on release, so the chip's
reset controller needs no timing relation to the clocks and no order between the
two. Either can be applied alone. Because the assertion is synchronized too,
the outputs of a domain are undefined at power-up until its clock has run for
three cycles with its reset low. A core reset forgets every page in the table,
so the chip applies it only at power-up or when the write cache itself is
discarded. After the core reset the block sweeps its banks for 256 cycles and
raises its ready outputs when done.

``pwr_fail`` is latched. Once seen, the block freezes commits, dumps and then
stays done until the next core reset, even if ``pwr_fail`` falls again.


Port budgets
============

The budgets are external delays with 0 ps minimum delay. Each counts from the
late clock arrival at one port register of its interface, which the hand-off
SDC names with ``-reference_pin``. The chip's timing uses the block's Liberty
view, which carries the inside part and the block's own clock insertion.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Interface
     - Clock
     - Budget
     - Driving cell
     - Load
   * - Read lookup and commit (``rd0_*``, ``rd1_*``, ``cm_*``)
     - ``clk``
     - 500 ps
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - Flush descriptors and completions (``fd_*``)
     - ``clk``
     - 680 ps
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - AXI4-Lite (``s_axil_*``)
     - ``clk_reg``
     - 1.25 ns
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF

The resets and ``pwr_fail`` are asynchronous and carry no budget. The scan ports
are timed only in shift mode.

At the top level the view is timed with propagated clocks, since it holds the
block's clock tree as clock tree paths. An input then gets the budget plus the
reference register's clock arrival as its external delay, and an output the
budget minus that arrival. On the run route-12 database every ``clk`` budget
counts from an arrival of 256.9 ps and every ``clk_reg`` budget from 272.6 ps
at SS, without derates. Timed so at SS, the view gives the block's own port
slacks within 5.9 ps on the functional ports and 12.8 ps on the scan ports, whose 100 um port
nets the view can only hold as a pin load (``make acceptance-timing``).

The views carry no derate, because ``write_timing_model`` sets the SDC's
derates aside, and each setup margin is one number that a derate at the top
cannot split again. A chip that applies its own 5% OCV to the view therefore
reads input slacks more optimistic than the block's signed-off ones, by about
5% of the inside data delay and the capture latency. The signed-off slacks are
the block's.


Physical interface
==================

Outline and pins
----------------

The outline was fixed at RTL freeze. The die is 217.62 x 235.44 um with its
origin at the lower-left corner, and the core is inset by four sites (0.216 um)
at each side and one row (0.27 um) at top and bottom. Each pin is a 0.024 um
wide shape on its own track, and each interface is spread evenly over its
stretch of edge in name order, so buses keep their bit order.

=====================================  ======  =====  =================  =====
Pins                                   Side    Layer  Stretch (um)       Count
=====================================  ======  =====  =================  =====
``rd0_*``                              West    M4     y 8 to 78          57
``rd1_*``                              West    M4     y 82 to 152        57
``cm_*``                               West    M4     y 156 to 230       77
``fd_valid``, ``fd_ready``,            East    M4     y 4 to 100         56
``fd_kind*``, ``fd_lpn*``,
``fd_slot*``
``fd_done_*``                          East    M4     y 104 to 200       54
``s_axil_*``                           South   M5     x 2 to 36          98
``clk_reg``, ``rst_reg_n``             South   M5     x 37 to 39         2
``rst_n``, ``pwr_fail``, ``scan_en``   South   M5     x 42 to 44         3
``clk``                                South   M5     x 81 to 82         1
``scan_in[i]``, ``scan_out[i]``        South   M5     x 46 + 8i, 1 um    40
=====================================  ======  =====  =================  =====

Keep-out
--------

A 30.024 x 30.24 um box at the north-east corner (x from 187.596 to 217.62 um,
y from 205.2 to 235.44 um) is left for the chip's process monitor. It is the
30 x 30 um area of the specification widened to whole sites and rows. The
block places nothing there on M1 to M7, neither rows nor cells, pins or shapes.
Its M8 and M9 straps run over it.

Reserved tracks
---------------

The block routes signals on M1 to M7 and leaves a quarter of the M6 and M7
tracks free for chip nets. Counted from the block origin, M6 track *k* lies at
y = 0.016 + 0.064\ *k* um and M7 track *k* at x = 0.016 + 0.064\ *k* um, and a
track is reserved when *k* mod 4 = 2. No block shape comes closer than 0.048 um
to a reserved track's centre line. The pattern repeats every 0.256 um, so the
tracks line up with the chip's when the block is placed in R0 with its origin at
a multiple of 0.256 um from the chip's track origin. Another orientation must
be checked against the pattern first.

Power
-----

The block's power pins are its VDD and VSS straps on M9, 1.6 um wide, VDD and
VSS 8.4 um apart, with a pair every 20 um, across the whole die. Below them
the block has M8 straps of the same size, M5 straps every 5.376 um, and M1 and
M2 rails. The chip connects its grid to the M9 straps.

The static drop limit of 2% per rail is shared between the block and the chip,
since the drops add. The block's own drop is measured with every M9 strap as a
source, the SRAMs at 6 mW for each bank SRAM and 4 mW for each ring SRAM, and
the logic at the workload's activity. The chip's own drop up to the M9 straps
must stay within what the block leaves of the 2%, given with the figures in
the README. The SRAM power is the specification's assumption, because the
fakeram views carry no power data that can be trusted, so the block's drop is
an estimate.

Abstract
========

The LEF abstract gives the outline, the signal pins with their layers, and the
VDD and VSS pins on M9. It marks as obstruction everything the block uses on M1
to M9, except the reserved tracks on M6 and M7, which stay open for chip nets,
and the keep-out on M1 to M7, which stays open for the process monitor. The
chip's router may use those openings and nothing else over the block.

``make acceptance`` uses the abstract as a chip owner would. It places ``wcu``
in a small top die, routes a chip net along every 64th reserved track of M6
and M7 (the first and last included) right across the block, places a 30 x 30
um placeholder in the keep-out and routes a net to its M1 pin down through
every layer from M7, and passes only with no routing violation, every chip net
on its own track and the placeholder net on M1 to M7 inside the keep-out.
``make acceptance-bad`` shows it failing on an abstract with an obstruction
over reserved M6 track 258 and on one with an M4 obstruction over the keep-out.


Hand-off views
==============

Every view is built from the checkout by ``make``. None is kept in the
repository. ``make views`` writes into ``build/wcu/views``: ``wcu.gds`` (the
final layout with fill, as sign-off judged it), ``wcu.odb`` and ``wcu.def``
(the routed database), ``wcu.v`` (the netlist without fill, decap and tap
cells) and ``wcu_phys.v`` (every instance with its supply pins), ``wcu.lef``,
``wcu_func.sdc`` and ``wcu_shift.sdc``, ``wcu_SS.spef``, ``wcu_TT.spef`` and
``wcu_FF.spef``, and ``wcu_SS.lib``, ``wcu_TT.lib`` and ``wcu_FF.lib``. Each
view is read back once by the tool that uses it (OpenROAD for the LEF, DEF and
database, KLayout for the GDS, OpenSTA for the netlist, SPEF, SDC and Liberty),
and ``make views`` fails on a view that does not load. ``make layout-report``
writes the layout report to ``build/wcu/reports/layout_report.rpt``.

In ``wcu.odb`` and ``wcu.def`` the wires of the 277 clock nets above the leaf
level are FIXED, as are the 1,632 buffers and clock gates on those nets (the
SRAMs are fixed from the floorplan on). The wires were routed before the
signal nets, on M6 and M7 apart from the via stacks over their pins, and an
ECO at the chip level should leave them as they are.

Sign-off proves ``wcu.v`` equal to the synthesized netlist at every output,
register and macro input, with ``scan_en`` at 0. The synthesized netlist is
compared with the RTL in the same way, but on the run route-12 database 693
of those 40,299 compare points (the next states of registers in the
correction paths, the ring's read-ahead and the commit unit's write bus, such
as ``g_path[0].u_correct.corrected_event[0]``) are only simulated, in 64
random runs of 20,000 cycles without a difference, and not proved.

The kit has no layout for the fakeram macros, so the ten SRAMs are empty cells
in the GDS and must be treated as black boxes. The GDS is kept only if it holds
every instance and every via cut of the database.

OpenROAD would copy the floorplan's routing blockages into the abstract and
close the reserved tracks and the keep-out, so the flow keeps its pins and
writes the obstructions itself. Each layer from M1 to M9 is covered to the die
edge, except the keep-out on M1 to M7, a band 0.048 um to either side of each
reserved track on M6 and M7, and one routing pitch around each pin. The M6 and
M7 obstructions carry a design-rule width of 0.032 um, so a chip wire on a
reserved track needs only the minimum spacing to them. They are also written
as abutting rectangles no wider than a wire, because the kit's technology LEF
sets USEMINSPACING OBS OFF, and OpenROAD's router then spaces a wire from an
obstruction by its drawn width and would see every reserved track as closed.

The committed SDC files take their port budgets from sign-off helpers that an
integrator does not have. The hand-off SDC files are the same constraints
written back out from the final database, each budget given against a named
register clock pin (``-reference_pin``), in ps and fF. They read in any STA
session that has ``wcu.v``. The kit has one RC model, so the three SPEF files
hold the same extraction, made with the same rules and cut resistances as
sign-off's.

Each Liberty view is written in a session with only its corner loaded, because
with both loaded the fast view would get the slow clock-to-output. The views
come from the functional constraints without driving cells, since the chip
times its own drivers, and each input keeps the transition that its driving
cell gives, as a set_input_transition. ``scan_en`` is left free, so the views
carry the checks of the scan flops and clock gates, and the chip's case
analysis on ``scan_en`` turns them off. The supplies are pg_pins. The SRAM views are typical only, so every arc that
passes an SRAM is an estimate at SS and FF. ``make views PARASITICS=estimated`` gives views from an
unrouted database, for early top-level work only.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Final layout with fill
   * - LEF
     - Abstract, as above
   * - Liberty
     - Timing view of the block, one file per corner
   * - Netlist
     - Verilog of the routed block, scan chains included
   * - SPEF
     - Extracted parasitics, one file per corner
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
   * - Routed database
     - OpenROAD database of the final block
   * - Layout report
     - Clock wirelength by layer and the count of shapes on reserved tracks
       and in the keep-out

Whether the block has signed off, and the figures it reached, are stated in the
README.


Flush completion
================

The back end must follow these rules, or pages are lost or the block stalls.

1. Descriptors are offered in order, each held until ``fd_ready``. The block
   makes no progress on commits for long if descriptors are not taken, because
   the ring only drains through them.
2. For a FLUSH (lpn, slot) the back end programs the page from that DRAM slot.
   Once the page is safe in NAND, it sends one completion with the same lpn and
   slot on ``fd_done_*``. Completions may come in any order.
3. Until its completion arrives the page still reads as a hit with that slot, so
   the host keeps reading the DRAM copy. The front end must not reuse the slot
   before then.
4. A completion for a page that has since been committed again has no effect.
   It is harmless and needs no special handling.
5. After a power fail the completion port stops taking completions. Every FLUSH
   that the back end has taken, including those offered after the power fail,
   must still be programmed, because those pages are left out of the dump.
6. The dump follows as DUMP descriptors and ends with DUMP_END. A page can
   appear in more than one DUMP, always with the same slot, and the back end
   must accept the repeat.
7. An ERROR descriptor reports a ring entry or a bucket way that could not be
   read. It carries lpn 0, and the slot of the entry where that was readable.
   The back end passes it to firmware and goes on.
8. A core reset can withdraw a descriptor that was offered and not yet taken.
   After the reset the block has forgotten every page, and completions for
   earlier FLUSH descriptors have no effect.
