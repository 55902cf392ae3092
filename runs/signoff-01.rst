First whole sign-off runs (signoff-01 to signoff-03)
===================================================

``signoff run signoff/wcu.toml`` ran whole, in both modes and at SS, TT and
FF, on the final database of each ECO. A run takes about 13 minutes on this
machine. Most of the checks that the pending list still named as open
passed, and the list now holds only what fails.

signoff-01 (final database of eco-01)
-------------------------------------

Timing with extracted parasitics passed in both modes at every corner, with
setup +12.8 ps at SS and hold +2.2 ps at FF, the same figures as the ECO
stage's own extraction. DRC passed with 0 judged markers (40,854 markers in 15
rules that stock blocks break too), the trace of the GDS against the cells'
pins passed, and equivalence, gate-level simulation, coverage (100% of lines
and branches) and mutants passed. The misses::

   fail drop/VDD: 9.4967 % (at most 2), 66.5 mV at clkload127 (204.309, 98.28)
   fail slew/func/TT: 298.69 ps (at most 60), g_bank[6].u_bank.request_read$_SDFF_PP0_/CLK; 227 of 12960 pins over
   fail port_skew/func/SS/clk: 0.068425 ns (at most 0.0625), g_bank[1].u_bank.forward_select[1]$_SDFF_PP0_/CLK at 0.4593, mean 0.3909
   fail slew/func/FF: 31 pins over; worst u_commit.g_window[1].g_source[1].bucket[2]$_DFF_P_/SE 0.3488 ns (at most 0.32)
   fail port_buffers: 20 ports meet logic with no buffer or pad between: cm_req_ready, cm_req_valid, fd_done_valid, fd_ready, pwr_fail and 15 more

The structure check also listed the unused AXI4-Lite inputs and the constant
response bits, and the crossing check the two reset synchronizers. Both are
now listed in the configuration with their reasons.

The drop map, binned from ``ir/VDD.voltage.csv``, puts the whole problem in
the east channel between ring SRAM B and the die edge (worst drop in mV per
15 x 20 um bin, columns by x)::

   y\x     0    15    30  ...   165   180   195
   100  12.5   9.8   6.0  ...   3.1     -  65.7
    80  12.5  11.0   6.5  ...   3.6   3.8  66.5
    60  12.4  10.0   2.0  ...   2.4     -  65.4

The M5 straps stop at the macro and the keep-out holds no grid below M8, so
the channel is fed through the M1 and M2 rails alone. The west edge is also
close to the limit (12.5 mV against 14 mV).

The clock-pin slew misses come from the SRAM leaves. Each leaf buffer stands
at the SRAM clock pin, and some request registers (the drain pointer and the
write selects, which feed the write-data multiplexer) lie far enough from it
to give 300 ps edges at TT.

signoff-02 (final database of eco-03)
-------------------------------------

With the port buffers and the slew margin of the ECO stage, the port-buffer
item passed and the slew misses fell to 1, 9 and 14 pins at SS, TT and FF,
all scan-enable pins of one window in ``u_commit``. Setup was +13.7 ps and
hold +4.0 ps. The new buffers had names with bus brackets, and the power run
stopped on them::

   error run: the parasitics do not fit the layout (instance scan_out\[0\]_port_buffer:Y not found)

and 66 nets were reported without full parasitics. The ECO stage now writes
those names without brackets (signoff-03).

signoff-03 (final database of the same ECO rounds, plain names)
---------------------------------------------------------------

With the pending list reduced to what fails, the verdict is::

   SIGNOFF OPEN wcu (not signed off): 25 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power came to 103.7 mW, 79.0 mW of it the SRAMs at the specification's 6 and
4 mW. Parasitics were complete on every loaded net. The figures were written
to ``runs/signoff.csv`` with ``--record``.

=====================================  ===========  ===========  ===========  ==========
Figure                                 signoff-01   signoff-02   signoff-03   Target
=====================================  ===========  ===========  ===========  ==========
Setup slack, worst corner (ps)         +12.8        +13.7        +13.7        0
Hold slack, worst corner (ps)          +2.2         +4.0         +4.0         0
Port-register skew (ps)                68.4         69.6         69.6         62.5
Clock-pin slew at TT (ps)              299          300          300          60
Slew violations, worst corner (pins)   31           14           14           0
Unbuffered ports                       20           0            0            0
Static IR drop, VDD                    9.5%         not run      9.5%         2%
Power (mW)                             103.6        not run      103.7
Utilization                            58.9%        58.9%        58.9%        52%
=====================================  ===========  ===========  ===========  ==========

What was not run
----------------

``make signoff`` was not run end to end. Its parts were: the sign-off run
above by the same command line, and each project check on the same final
database (layout report, clock tree, Vt mix, floorplan, scan shift, reset
simulation and their failing cases). ``make views`` built every hand-off view
from this final database and read them back in OpenSTA.
