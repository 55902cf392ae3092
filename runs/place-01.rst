Placement bring-up on the full RTL
==================================

The first placements of the full eight-bank RTL stopped in our own checks,
one after another, before any timing report was written. Each stop is listed
with its cause and the change that followed. Synthesis gave 55,062 cells
(26,179 um2 with the macros) on the first drop.

Scan chain grouping
-------------------

The run stopped right after global placement, while the chains were grouped
by clock::

   [INFO GPL-1014] Final placement area: 12048.20 (+0.90%)
   Error: place.tcl, 124 can't read "scanindex": no such variable

The error came from the clock trace that sorts scan flops by clock, which
then only followed clock gates. We did not pin the cause down further. The
trace was rewritten to follow clock gates and buffers alike and to name the
cell where it stops, and the message no longer formats an instance name. The
next run grouped every flop (90 on ``clk_reg``, 12,857 on ``clk``).

Supply check under the keep-out
-------------------------------

::

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_758_5_8856/VDD at location (190.998um, 205.200um).
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_758_5_Right_5203/VDD at location (209.736um, 205.200um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The row directly below the keep-out ran under it at full width. Its top rail
lies on the keep-out's lower edge, so pdngen dropped the vias there, and the
tap and end cap of that row were left without a supply. The rail also reached
9 nm into the box. The floorplan now cuts that row at the keep-out's west
edge as well, and the floorplan check keeps cells 0.05 um from the box. The
next run read ``All shapes on net VDD are connected`` on both nets.

Unconstrained endpoints
-----------------------

::

   Warning: There are 3 unconstrained endpoints.
     u_core_reset.meta$_DFF_P_/D
     u_pwr_fail_sync.meta$_DFF_P_/D
     u_register_reset.meta$_DFF_P_/D

These are the first stages behind ``rst_n``, ``rst_reg_n`` and ``pwr_fail``,
which the SDC bounds with ``set_max_delay`` only. OpenSTA's ``check_setup``
counts them as unconstrained, while sign-off's early run accepts them. The
flow now sets the inputs of the plain (synchronizer) flops aside and fails
on anything else that ``check_setup`` reports. A first version of that filter
used ``all_fanout``, which OpenROAD does not have.

What was not checked
--------------------

None of these runs reached timing, the global route or the floorplan check.
