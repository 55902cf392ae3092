Clock tree, second attempt (cts-02)
===================================

In ``cts-01`` the ten SRAM clock pins were taken off ``clk`` for the tree
build and hung on distant flop leaves afterwards, which clocked the ring
macros up to 1.8 ns late. In this attempt the SRAM clock pins stay on ``clk``
throughout, and ``clock_tree_synthesis`` treats them as it treats the clock
gates. Every run starts from the same ``placed.odb`` of the committed
placement. Figures are at placement parasitics, with clock wires estimated on
M5.

SRAM clock pins on the tree
---------------------------

The tool puts the SRAMs in the macro sink group with the 119 clock gates and
then pads the group to the flop latency with delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 129 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1403 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 77 delay buffers

The SRAM clock pins land inside the flop range, so no balancing step of our
own was needed. The SRAM read paths, which failed by 611 ps in ``cts-01d``,
now have at least 600 ps of slack, and the SRAM inputs keep 561 ps. The
latency by sink class as built (``cts_sinks_built.rpt``, slow corner, ps):

========================  ======  ======  ======  ======
Sinks                     Count   Min     Mean    Max
========================  ======  ======  ======  ======
``clk`` flops             12,868  394.0   464.4   523.6
``clk`` clock gates       119     259.2   345.4   409.7
``clk`` SRAM clock pins   10      432.6   466.7   513.1
``clk_reg`` flops         92      95.3    97.4    98.6
========================  ======  ======  ======  ======

The tree-only trials ``cts-02a`` to ``cts-02f`` varied the options.
``-balance_levels`` and ``-delay_buffer_derate 0`` gave the identical tree.
Sink clusters of 30 within 100 um, or of 12 within 40 um with a buffer every
40 um, moved the flop range by less than 11 ps. Without sink clustering the
mean flop latency rose to 499 ps.

The gated flops set the insertion delay. One branch, for example, has the
port and its driving cell (56 ps), three trunk levels (124 ps), a leaf buffer
(80 ps), the clock gate (42 ps) and two levels under the gate (93 ps), about
395 ps before any delay buffer. We found no option that reaches the 350 ps
target while single clock gates drive up to 212 flops through two buffer
levels.

Register clock
--------------

``clk_reg`` comes out 367 ps shorter than ``clk``. The script still closes the
gap at the ``clk_reg`` port, but it now takes coarse steps with
``HB4xp67_ASAP7_75t_L`` while the gap is 60 ps or more and finishes with
``BUFx2_ASAP7_75t_L``. Six cells replace the seventeen BUFx2 of ``cts-01``::

   clk minus clk_reg mean latency: 367.0 ps
   clk minus clk_reg mean latency: 228.7 ps
   ...
   clk minus clk_reg mean latency: -3.5 ps
   clk_reg delay buffers: 6

The hold cells are barred from repair by the don't-use list, and
``insert_buffer`` places them by name.

Hold repair
-----------

Setup was within 2 ps before repair, with one endpoint failing. Hold was not.
The delay buffers of the latency balancer sit on some gate branches and not on
others, so neighbouring flops on different gates differ by up to 80 ps at the
fast corner. The scan chains cross those branches everywhere::

   u_commit.commit_bucket_decided[64]$_DFF_P_/CLK   214.86 (launch, fast corner)
   u_commit.g_window[3].g_source[0].bucket[71]$_DFF_P_/CLK   296.19 (capture)
   -58.59   slack (VIOLATED)

Before repair, 8,614 endpoints failed hold, 3,271 of them scan inputs at the
fast corner alone. The ring SRAM ``u_sram_even`` is clocked 150 ps after its
write-data registers, so its inputs need hold buffers too::

   365.73 source latency u_ring.macro_data[25]$_DFF_P_/CLK ^
  -514.98 target latency u_ring.u_sram_even.u_macro/clk ^
  -180.54 hold skew

``cts-02g`` stopped on the resizer's buffer limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13603 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

``cts-02h`` raised the limit to 40% and wrote ``cts.odb``, but the repair
still ended outside its 10 ps margin, after 17,950 hold buffers.

Tree without delay buffers
--------------------------

With ``-no_insertion_delay`` the tool adds no delay buffers. In ``cts-02k``
the flops spread from 319 to 539 ps and the SRAM clock pins moved about
100 ps ahead of the flop mean (306 to 391 ps). Repair needed 12,086 hold
buffers instead of 17,950, but the scan inputs in bank 1 stayed far short and
the ring counters lost setup::

   g_bank[1].u_bank.g_entry[1].row[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  533.38  413.91 -119.48 (VIOLATED)
   u_ring.ahead_count[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1471.99 1489.23  -17.24 (VIOLATED)

We kept the tree of ``cts-02h``, so ``flow/cts.tcl`` builds that one.

Results
-------

=====================================  ===========  ===========  ===========  ==========
Figure                                 cts-01d      cts-02h      cts-02k      Target
=====================================  ===========  ===========  ===========  ==========
``clk`` latency, flops (ps)            211 to 460   393 to 518   319 to 539   350
``clk`` latency, SRAM clock pins (ps)  up to 1,825  423 to 515   306 to 391   with flops
``clk`` latency, clock gates (ps)                   258 to 410   288 to 396
``clk_reg`` latency, flops (ps)        48 to 99     488 to 491   469 to 472   420
``clk_reg`` skew (ps)                  51           3            3            80
Mean ``clk`` minus ``clk_reg`` (ps)    11           -31          -12          within 80
Setup WNS at SS, before repair (ps)    -611         -2           -96          0
Setup WNS at SS, after repair (ps)     -569         -7.8         -17.2        0
Hold WNS at FF, after repair (ps)      not reached  -38.6        -100.3       0
Hold TNS, worst corner (ns)            not reached  -2.05        -8.41        0
Hold buffers                           not reached  17,950       12,086
Design area (um2)                      not reached  29,886       29,440
Utilization                            not reached  61%          60%          52%
=====================================  ===========  ===========  ===========  ==========

The final figures are after ``detailed_placement``. In ``cts-02h`` setup
after repair was +10.7 ps, and the hold buffers moved
``u_ring.ahead_count[2]`` back to -7.8 ps. The ``clk_reg`` mean moved 22 ps
later during repair, and the script does not balance it again afterwards. The
tool's own setup skew report compares flops with clock gate pins (274.9 ps on
``clk``, 44.8 ps on ``clk_reg``), so the flop spread is given here as latency
ranges.

What failed or was not checked
------------------------------

Insertion delay on both clocks, hold at both corners, setup after detailed
placement and utilization all miss in ``cts-02h``. Hold is still below zero
at both corners, worst at scan inputs. Four pins break the 320 ps slew limit,
two of them the enable pins of clock gates. The tree is not fit to route with
this many hold buffers, so global and detailed routing were not started.

The flop skew between gate branches has to come down first. ``cts-02k`` shows
that dropping the delay buffers alone does not do it. Scan chains ordered by
clock gate, so that a shift path stays on one branch, would remove most of the
scan-input hold misses, and that has not been tried.

The runs used the ``placed.odb`` of the committed placement and called the
stage's command line directly, because a changed ``flow/place.tcl`` in the
working tree made make want to place again. Hold at the SRAM inputs was not
broken out after repair.
